`timescale 1ns / 1ps

`ifndef HSB_BANKS
`define HSB_BANKS 8
`endif
`ifndef HSB_SCAN_CHAINS
`define HSB_SCAN_CHAINS 27
`endif

module reset_x_tb;

  localparam int CHAINS = `HSB_SCAN_CHAINS;
  localparam int BANKS = `HSB_BANKS;
  localparam real CORE_PERIOD_NS = BANKS == 8 ? 8.695 : 8.333;
  localparam real REG_PERIOD_NS = 25.0;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(REG_PERIOD_NS / 2) clk_reg = ~clk_reg;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  wire         llr0_ready;
  wire         llr1_ready;
  wire         dec0_cmd_ready;
  wire         dec1_cmd_ready;
  wire         dec0_out_valid;
  wire         dec1_out_valid;
  wire         dec0_out_last;
  wire         dec1_out_last;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  hsb dut (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ({CHAINS{1'b0}}),
    .scan_out         (),
    .llr0_valid       (1'b0),
    .llr0_data        ('0),
    .llr0_process     ('0),
    .llr0_rv          ('0),
    .llr0_first       (1'b0),
    .llr0_sop         (1'b0),
    .llr0_ready       (llr0_ready),
    .llr1_valid       (1'b0),
    .llr1_data        ('0),
    .llr1_process     ('0),
    .llr1_rv          ('0),
    .llr1_first       (1'b0),
    .llr1_sop         (1'b0),
    .llr1_ready       (llr1_ready),
    .dec0_cmd_valid   (1'b0),
    .dec0_cmd_process ('0),
    .dec0_cmd_start   ('0),
    .dec0_cmd_length  ('0),
    .dec0_cmd_ready   (dec0_cmd_ready),
    .dec0_out_ready   (1'b1),
    .dec0_out_valid   (dec0_out_valid),
    .dec0_out_data    (),
    .dec0_out_last    (dec0_out_last),
    .dec1_cmd_valid   (1'b0),
    .dec1_cmd_process ('0),
    .dec1_cmd_start   ('0),
    .dec1_cmd_length  ('0),
    .dec1_cmd_ready   (dec1_cmd_ready),
    .dec1_out_ready   (1'b1),
    .dec1_out_valid   (dec1_out_valid),
    .dec1_out_data    (),
    .dec1_out_last    (dec1_out_last),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  // control outputs
  wire [8:0] control = {llr0_ready, llr1_ready, dec0_cmd_ready, dec1_cmd_ready, dec0_out_valid,
                        dec1_out_valid, dec0_out_last, dec1_out_last, reg_ack};
  localparam string NAMES[9] = '{"llr0_ready", "llr1_ready", "dec0_cmd_ready", "dec1_cmd_ready",
                                 "dec0_out_valid", "dec1_out_valid", "dec0_out_last", "dec1_out_last",
                                 "reg_ack"};

  logic checking = 1'b0;
  int   samples = 0;
  int   unknowns = 0;
  int   errors = 0;
  bit   reported[9];

  task automatic sample();
    if (checking) begin
      samples++;
      for (int i = 0; i < 9; i++) begin
        if ($isunknown(control[8 - i])) begin
          unknowns++;
          if (!reported[i]) begin
            reported[i] = 1'b1;
            $display("RESET X FAIL %s is %b at %0.3f ns", NAMES[i], control[8 - i], $realtime);
          end
        end
      end
    end
  endtask

  always @(negedge clk_core) sample();
  always @(negedge clk_reg) sample();

  // register access on the pins
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited = 0;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge clk_reg);
      #1;
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $display("RESET X FAIL no acknowledge of address %h", address);
      errors++;
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_write = 1'b0;
    repeat (2) @(negedge clk_reg);
  endtask

  logic [31:0] value;

  initial begin
    // reset applied from power-up, released at the falling edges
    repeat (10) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    checking = 1'b1;

    repeat (200) @(negedge clk_core);

    access(1'b1, 8'h03, 32'h0000_0123, value);
    access(1'b0, 8'h03, 32'h0, value);
    if (value !== 32'h0000_0123) begin
      $display("RESET X FAIL PROC_BASE[3] reads %h", value);
      errors++;
    end
    access(1'b0, 8'h57, 32'h0, value);
    if (value !== {10'd0, 6'(CHAINS), 4'd0, 4'(BANKS), 8'd1}) begin
      $display("RESET X FAIL STATUS reads %h", value);
      errors++;
    end

    repeat (200) @(negedge clk_core);

    if (unknowns > 0 || errors > 0) begin
      $error("RESET X FAIL %0d unknown control outputs in %0d samples, %0d other errors", unknowns, samples, errors);
    end else begin
      $display("RESET X PASS %0d samples of %0d control outputs", samples, 9);
    end
    $finish;
  end

endmodule
