module hsb_ingress (
  input  logic        clk,
  input  logic        rst_n,
  output logic        clock_enable,

  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic [95:0] llr_data,
  input  logic [3:0]  llr_process,
  input  logic [1:0]  llr_rv,
  input  logic        llr_first,
  input  logic        llr_sop,

  output logic        beat_valid,
  output logic [95:0] beat_data,
  output logic [3:0]  beat_process,
  output logic [1:0]  beat_rv,
  output logic        beat_first,
  output logic        beat_sop,
  input  logic        beat_take,

  output logic [4:0]  accept_count
);

  localparam int BEAT_BITS = 104;

  logic [BEAT_BITS-1:0] pin_beat;
  logic [BEAT_BITS-1:0] main_beat;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 skid_valid;
  logic                 skid_next;
  logic                 accept;
  logic                 main_load;

  assign pin_beat = {llr_sop, llr_first, llr_rv, llr_process, llr_data};
  assign accept = llr_valid && llr_ready;
  assign main_load = !beat_valid || beat_take;
  assign skid_next = main_load ? 1'b0 : (skid_valid || accept);

  // ready rises once after reset, so the gate runs while it is low
  assign clock_enable = llr_valid || beat_valid || !llr_ready;

  // skid buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      llr_ready <= 1'b0;
      accept_count <= '0;
    end else begin
      if (main_load) begin
        beat_valid <= skid_valid || accept;
      end
      skid_valid <= skid_next;
      llr_ready <= !skid_next;
      if (accept) begin
        accept_count <= accept_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_load && (skid_valid || accept)) begin
      main_beat <= skid_valid ? skid_beat : pin_beat;
    end
    if (accept && !main_load) begin
      skid_beat <= pin_beat;
    end
  end

  assign beat_data = main_beat[95:0];
  assign beat_process = main_beat[99:96];
  assign beat_rv = main_beat[101:100];
  assign beat_first = main_beat[102];
  assign beat_sop = main_beat[103];

endmodule
