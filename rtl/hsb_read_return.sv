module hsb_read_return #(
  parameter int BANKS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [BANKS-1:0][6:0]   grant_onehot,
  input  logic [BANKS-1:0]        cap_valid,
  input  logic [BANKS-1:0][2:0]   cap_req,
  input  logic [BANKS-1:0][63:0]  cap_data,

  // tag counters: 0 = CR0, 1 = CR1, 2 = DR0, 3 = DR1
  output logic [3:0][4:0]         next_tag,

  // returns: 0 = CR0, 1 = CR1, 2 = DR0, 3 = DR1, 4 = DBG
  output logic [4:0]              ret_valid,
  output logic [4:0][63:0]        ret_data
);

  logic [3:0][BANKS-1:0] granted;
  logic [3:0]            advance;
  logic [4:0][BANKS-1:0] select;
  logic [4:0][63:0]      selected_data;

  // tag counters
  // The grants come straight from the arbiters, and every bank sees the new tag in the cycle after
  // a grant. This is the one-cycle path across the die, so each requester's grants meet in a single
  // reduction that synthesis can balance.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      granted[0][b] = grant_onehot[b][0];
      granted[1][b] = grant_onehot[b][1];
      granted[2][b] = grant_onehot[b][4];
      granted[3][b] = grant_onehot[b][5];
    end
    for (int r = 0; r < 4; r++) begin
      advance[r] = |granted[r];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_tag <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (advance[r]) begin
          next_tag[r] <= next_tag[r] + 5'd1;
        end
      end
    end
  end

  // return muxes
  always_comb begin
    for (int q = 0; q < 5; q++) begin
      selected_data[q] = '0;
      for (int b = 0; b < BANKS; b++) begin
        select[q][b] = cap_valid[b] && (cap_req[b] == 3'(q));
        selected_data[q] = selected_data[q] | ({64{select[q][b]}} & cap_data[b]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid <= '0;
    end else begin
      for (int q = 0; q < 5; q++) begin
        ret_valid[q] <= |select[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 5; q++) begin
      if (|select[q]) begin
        ret_data[q] <= selected_data[q];
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int q = 0; q < 5; q++) begin
        assert ((select[q] & (select[q] - BANKS'(1))) == '0);
      end
    end
  end

endmodule
