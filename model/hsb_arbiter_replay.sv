module hsb_arbiter_replay;

  localparam int ROUNDS = 100;
  localparam int CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic [3:0]       rd_valid = '0;
  logic [3:0][8:0]  rd_row = '0;
  logic [3:0][4:0]  rd_tag = '0;
  logic [3:0][4:0]  next_tag = '0;
  logic [1:0]       wb_valid;
  logic [1:0][8:0]  wb_row;
  logic             dbg_granted;
  logic [6:0]       grant;
  logic             cap_valid;
  logic [2:0]       cap_req;
  logic [63:0]      cap_data;
  logic             conflict_wait;

  hsb_bank #(
    .BANK_INDEX (0),
    .BANKS      (8)
  ) u_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .rd_valid      (rd_valid),
    .rd_bank       ('0),
    .rd_row        (rd_row),
    .rd_tag        (rd_tag),
    .rd_first      ('0),
    .next_tag      (next_tag),
    .dbg_valid     (1'b0),
    .dbg_write     (1'b0),
    .dbg_bank      ('0),
    .dbg_row       ('0),
    .dbg_wdata     ('0),
    .dbg_granted   (dbg_granted),
    .wb_valid      (wb_valid),
    .wb_bank       ('0),
    .wb_row        (wb_row),
    .wb_data       ('0),
    .grant_onehot  (grant),
    .cap_valid     (cap_valid),
    .cap_req       (cap_req),
    .cap_data      (cap_data),
    .conflict_wait (conflict_wait)
  );

  // write-backs follow their grant by 4 cycles, as on the combine path
  logic [1:0][8:0]      held_row = '0;
  logic [3:0][1:0]      pipe_valid = '0;
  logic [3:0][1:0][8:0] pipe_row = '0;

  always @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      pipe_valid[0][e] <= rst_n && grant[e];
      pipe_row[0][e] <= held_row[e];
      if (rd_valid[e]) begin
        held_row[e] <= rd_row[e];
      end
      for (int k = 1; k < 4; k++) begin
        pipe_valid[k][e] <= pipe_valid[k - 1][e];
        pipe_row[k][e] <= pipe_row[k - 1][e];
      end
    end
    for (int r = 0; r < 2; r++) begin
      if (grant[r]) begin
        next_tag[r] <= next_tag[r] + 5'd1;
      end
    end
  end

  assign wb_valid = pipe_valid[3];
  assign wb_row = pipe_row[3];

  // traffic
  // Engine 0 reads rows 10, 11 and 12 in turn and reloads in each grant cycle. Engine 1 reads row 20
  // twice, so that its second read takes over the entry of its first.
  int engine0_reads = 0;
  int engine1_reads = 0;

  always @(negedge clk) begin
    rd_valid = '0;
    if (rst_n) begin
      if (!u_bank.req_valid[0] || grant[0]) begin
        rd_valid[0] = 1'b1;
        rd_row[0] = 9'(10 + engine0_reads % 3);
        rd_tag[0] = 5'(engine0_reads);
        engine0_reads++;
      end
      if (engine1_reads < 2 && (!u_bank.req_valid[1] || grant[1])) begin
        rd_valid[1] = 1'b1;
        rd_row[1] = 9'd20;
        rd_tag[1] = 5'(engine1_reads);
        engine1_reads++;
      end
    end
  end

  // wait of the second read of engine 1
  // With REPLAY_BOUND defined the replay checks the arbiter of hsb_feco, which must grant that read
  // within the bound, instead of showing the starvation.
  int cycle = 0;
  int engine1_grants = 0;
  int waited = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (grant[1]) begin
        engine1_grants <= engine1_grants + 1;
        if (engine1_grants == 1) begin
`ifdef REPLAY_BOUND
          $display("REPLAY PASS CR1 granted after %0d lost grants in cycle %0d, bound %0d", waited, cycle,
                   `REPLAY_BOUND);
`else
          $error("REPLAY FAIL CR1 granted after %0d lost grants in cycle %0d", waited, cycle);
`endif
          $finish;
        end
      end
      if (u_bank.request[1] && !grant[1]) begin
        waited <= waited + 1;
      end else begin
        waited <= 0;
      end
`ifdef REPLAY_BOUND
      if (waited > `REPLAY_BOUND) begin
        $error("REPLAY FAIL CR1 eligible and not granted for %0d grants in cycle %0d, bound %0d", waited, cycle,
               `REPLAY_BOUND);
        $finish;
      end
`else
      if (waited == ROUNDS) begin
        $display("REPLAY PASS CR1 eligible and not granted for %0d grants up to cycle %0d", waited, cycle);
        $finish;
      end
`endif
      if (cycle == CYCLES) begin
        $error("REPLAY FAIL CR1 waited only %0d grants in %0d cycles", waited, cycle);
        $finish;
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
  end

endmodule
