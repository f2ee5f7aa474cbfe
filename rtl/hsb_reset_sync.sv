module hsb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stages <= '0;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan controls the reset directly in test mode. A single AND-OR takes the place of a mux to
  // avoid a glitch on the reset. It equals the mux because stages[1] is cleared whenever rst_n_in is low.
  assign rst_n_out = stages[1] | (test_mode & rst_n_in);

endmodule
