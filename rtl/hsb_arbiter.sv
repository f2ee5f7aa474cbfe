module hsb_arbiter #(
  parameter int WIDTH = 7
) (
  input  logic             clk,
  // the checks read the reset on the clock edge, to stay quiet in reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] preferred,
  output logic [WIDTH-1:0] grant,
  output logic [WIDTH-1:0] above_last
);

  logic [WIDTH-1:0][WIDTH-1:0] beats;
  logic [WIDTH-1:0]            above_grant;
  logic [WIDTH-1:0]            class_granted;

  // Priority order: the preferred class first, then round robin from above the last grant, then
  // the lower index. The order depends on flops alone, so it is settled before the requests arrive
  // and each grant is one AND-OR deep behind them.
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      for (int j = 0; j < WIDTH; j++) begin
        if (preferred[j] != preferred[i]) begin
          beats[i][j] = preferred[j];
        end else if (above_last[j] != above_last[i]) begin
          beats[i][j] = above_last[j];
        end else begin
          beats[i][j] = j < i;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      grant[i] = request[i] && !(|(request & beats[i]));
    end
  end

  // round-robin position
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      above_grant[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        above_grant[i] = above_grant[i] || grant[j];
      end
    end
  end

  // A grant moves the round-robin position of its own priority class alone. Reads and write-backs
  // never share a class, so a write-back grant leaves the reads' turn where it was, and a read that
  // stays eligible cannot be passed over by reads and write-backs taking turns.
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      class_granted[i] = |(grant & ~(preferred ^ {WIDTH{preferred[i]}}));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_last <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (class_granted[i]) begin
          above_last[i] <= above_grant[i];
        end
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((grant & (grant - WIDTH'(1))) == '0);
    end
  end

endmodule
