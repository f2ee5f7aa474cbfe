module hsb_dec_port_bank_code #(
  parameter int BANKS     = `HSB_BANKS,
  parameter int ADDR_BITS = $clog2(BANKS * 512)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cmd_valid,
  input  logic [3:0]           cmd_process,
  input  logic [ADDR_BITS-1:0] cmd_start,
  input  logic [12:0]          cmd_length,
  input  logic                 out_ready,
  input  logic [12:0]          table_base,
  input  logic [12:0]          table_size,
  input  logic [12:0]          table_base_position,
  input  logic [1:0][4:0]      accept_count,
  input  logic [1:0][4:0]      combine_next_tag,
  input  logic [4:0]           next_tag,
  input  logic                 ret_valid,
  input  logic [63:0]          ret_data
);

  logic        clock_enable;
  logic        cmd_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic [3:0]  table_process;
  logic        rd_valid;
  logic [3:0]  rd_bank;
  logic [8:0]  rd_row;
  logic [4:0]  rd_tag;

  hsb_dec_port #(
    .BANKS (BANKS)
  ) u_dec_port (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clock_enable        (clock_enable),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_process         (cmd_process),
    .cmd_start           (cmd_start),
    .cmd_length          (cmd_length),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_data            (out_data),
    .out_last            (out_last),
    .table_process       (table_process),
    .table_base          (table_base),
    .table_size          (table_size),
    .table_base_position (table_base_position),
    .accept_count        (accept_count),
    .combine_next_tag    (combine_next_tag),
    .rd_valid            (rd_valid),
    .rd_bank             (rd_bank),
    .rd_row              (rd_row),
    .rd_tag              (rd_tag),
    .next_tag            (next_tag),
    .ret_valid           (ret_valid),
    .ret_data            (ret_data)
  );

  // reset in the first cycle, free afterwards
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // split of the process base from the register file
  always_comb begin
    assume (table_base_position[3:0] < 4'(BANKS));
  end

  // bank codes
  // rd_bank is the address generator's bank, which also indexes bank_reads.
  always_comb begin
    assert (rd_bank < 4'(BANKS));
    assert (u_dec_port.u_addr_gen.wrap_bank < 4'(BANKS));
    if (u_dec_port.held_valid && !u_dec_port.held_fresh) begin
      assert (u_dec_port.held_base_position_kept[3:0] < 4'(BANKS));
    end
    if (u_dec_port.pending_valid) begin
      assert (u_dec_port.g_split.pending_base_position[3:0] < 4'(BANKS));
      assert (u_dec_port.g_split.pending_start_position[3:0] < 4'(BANKS));
    end
  end

endmodule
