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

  // process table, looked up for the last sop accepted
  output logic [3:0]  table_process,
  output logic [1:0]  table_rv,
  input  logic [64:0] table_entry,

  output logic        beat_valid,
  output logic [95:0] beat_data,
  output logic        beat_first,
  output logic        beat_sop,
  output logic [64:0] beat_entry,
  input  logic        beat_take,

  output logic [4:0]  accept_count
);

  localparam int BEAT_BITS = 99;

  logic [BEAT_BITS-1:0] pin_beat;
  logic [BEAT_BITS-1:0] main_beat;
  logic [BEAT_BITS-1:0] skid_beat;
  logic [1:0][64:0]     entry;
  logic                 entry_write;
  logic                 lookup;
  logic                 lookup_index;
  logic                 skid_valid;
  logic                 skid_next;
  logic                 accept;
  logic                 main_load;

  assign pin_beat = {entry_write, llr_sop, llr_first, llr_data};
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

  // process entry of each sop
  // A sop reads its entry in the cycle after its accept and keeps it, so a register write that is
  // requested after the accept can't reach it. The ingress holds at most two sops, so two entry
  // registers taken in turn serve them. A sop that the engine takes in its first cycle gets the
  // entry straight from the lookup.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_write <= 1'b0;
      lookup <= 1'b0;
    end else begin
      if (accept && llr_sop) begin
        entry_write <= !entry_write;
      end
      lookup <= accept && llr_sop;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && llr_sop) begin
      table_process <= llr_process;
      table_rv <= llr_rv;
      lookup_index <= entry_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (lookup && (lookup_index == 1'(k))) begin
        entry[k] <= table_entry;
      end
    end
  end

  assign beat_data = main_beat[95:0];
  assign beat_first = main_beat[96];
  assign beat_sop = main_beat[97];
  assign beat_entry = (lookup && (lookup_index == main_beat[98])) ? table_entry : entry[main_beat[98]];

endmodule
