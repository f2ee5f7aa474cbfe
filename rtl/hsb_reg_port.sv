module hsb_reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        core_reset_pin_n,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  output logic        core_request,
  output logic        core_write,
  output logic [7:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  logic        pin_req;
  logic        pin_write;
  logic [7:0]  pin_addr;
  logic [31:0] pin_wdata;

  logic        request;
  logic        armed;
  logic        busy_seen;
  logic        done_seen;
  logic        start;
  logic        finish;
  logic        core_reset_n;
  logic        port_rst_n;

  // The core reset also clears the request and the status on this side, asserted with the pin and
  // released on clk_reg, so that a completion already in the synchronizer is never acknowledged in or
  // after it. A request that still stands then starts again against the reset values. An acknowledge
  // already registered stays, so the host still sees it.
  hsb_reset_sync u_core_reset (
    .clk       (clk_reg),
    .rst_n_in  (core_reset_pin_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  assign port_rst_n = rst_reg_n & core_reset_n;

  // pin registers
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      pin_req <= 1'b0;
    end else begin
      pin_req <= reg_req;
    end
  end

  always_ff @(posedge clk_reg) begin
    pin_write <= reg_write;
    pin_addr <= reg_addr;
    pin_wdata <= reg_wdata;
  end

  // busy and done from the core
  // Both read as set until the core's real levels have crossed, so that an access cut off by a
  // reset can't complete into the first access after it.
  hsb_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_status_sync (
    .clk   (clk_reg),
    .rst_n (port_rst_n),
    .d     ({core_busy, core_done}),
    .q     ({busy_seen, done_seen})
  );

  // A new access starts only when the core shows neither busy nor done, so a completion that
  // was in flight across a reset is never taken for a later access.
  assign start = armed && pin_req && !request && !busy_seen && !done_seen;
  assign finish = request && done_seen;

  always_ff @(posedge clk_reg or negedge port_rst_n) begin
    if (!port_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // One access per request. The port disarms on its own acknowledge, so the two can't disagree when
  // a core reset cuts the completion off at a clock edge.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      armed <= 1'b1;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (reg_ack) begin
        armed <= 1'b0;
      end else if (!pin_req) begin
        armed <= 1'b1;
      end
      reg_ack <= finish;
      reg_rdata <= finish ? core_rdata : 32'd0;
    end
  end

  // payload, held for the core while the request stands
  always_ff @(posedge clk_reg) begin
    if (start) begin
      core_write <= pin_write;
      core_addr <= pin_addr;
      core_wdata <= pin_wdata;
    end
  end

  // request to the core
  hsb_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (core_request)
  );

endmodule
