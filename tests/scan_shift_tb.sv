`timescale 1ns / 1ps

`ifndef HSB_BANKS
`define HSB_BANKS 8
`endif
`ifndef HSB_SCAN_CHAINS
`define HSB_SCAN_CHAINS 27
`endif

module scan_shift_tb;

  localparam int CHAINS = `HSB_SCAN_CHAINS;
  localparam int CYCLES = 1100;
  localparam real PERIOD_NS = 40.0;

  // one tester source for both clocks
  logic tester_clk = 1'b0;

  always #(PERIOD_NS / 2) tester_clk = ~tester_clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  hsb dut (
    .clk_core         (tester_clk),
    .clk_reg          (tester_clk),
    .rst_core_n       (1'b1),
    .rst_reg_n        (1'b1),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .llr0_valid       (1'b0),
    .llr0_data        ('0),
    .llr0_process     ('0),
    .llr0_rv          ('0),
    .llr0_first       (1'b0),
    .llr0_sop         (1'b0),
    .llr0_ready       (),
    .llr1_valid       (1'b0),
    .llr1_data        ('0),
    .llr1_process     ('0),
    .llr1_rv          ('0),
    .llr1_first       (1'b0),
    .llr1_sop         (1'b0),
    .llr1_ready       (),
    .dec0_cmd_valid   (1'b0),
    .dec0_cmd_process ('0),
    .dec0_cmd_start   ('0),
    .dec0_cmd_length  ('0),
    .dec0_cmd_ready   (),
    .dec0_out_ready   (1'b0),
    .dec0_out_valid   (),
    .dec0_out_data    (),
    .dec0_out_last    (),
    .dec1_cmd_valid   (1'b0),
    .dec1_cmd_process ('0),
    .dec1_cmd_start   ('0),
    .dec1_cmd_length  ('0),
    .dec1_cmd_ready   (),
    .dec1_out_ready   (1'b0),
    .dec1_out_valid   (),
    .dec1_out_data    (),
    .dec1_out_last    (),
    .reg_req          (1'b0),
    .reg_write        (1'b0),
    .reg_addr         ('0),
    .reg_wdata        ('0),
    .reg_ack          (),
    .reg_rdata        ()
  );

  // The pins are sampled and driven at the falling edge, half a period away from the shift edge.
  // Line k gives the bits that the k-th rising edge shifts in and what the chains showed before it,
  // so a chain of L flops shows in line k the bit that went in on line k - L.
  initial begin
    for (int k = 0; k < CYCLES; k++) begin
      @(negedge tester_clk);
      scan_in = CHAINS'({$urandom, $urandom});
      $display("SHIFT %0d %b %b", k, scan_in, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
