module hsb_divider #(
  parameter int BANKS = 10,
  parameter int LANES = 2,
  parameter int WIDTH = 13
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        start,
  input  logic [LANES-1:0][WIDTH-1:0] dividend,

  // one cycle, with bank and row of every lane final
  output logic                        done,
  output logic [LANES-1:0][8:0]       row,
  output logic [LANES-1:0][3:0]       bank
);

  localparam int REMAINDER_BITS = $clog2(BANKS);
  localparam int COUNT_BITS = $clog2(WIDTH + 1);
  localparam logic [REMAINDER_BITS:0] DIVISOR = (REMAINDER_BITS + 1)'(BANKS);

  // restoring division, one quotient bit per cycle
  // Each lane shifts its dividend out at the top and the quotient in at the bottom.
  logic [COUNT_BITS-1:0]                 count;
  logic [LANES-1:0][WIDTH-1:0]           shift;
  logic [LANES-1:0][REMAINDER_BITS-1:0]  remainder;
  logic [LANES-1:0][REMAINDER_BITS:0]    trial;
  logic [LANES-1:0]                      fits;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      trial[lane] = {remainder[lane], shift[lane][WIDTH-1]};
      fits[lane] = trial[lane] >= DIVISOR;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      done <= 1'b0;
    end else begin
      if (start) begin
        count <= COUNT_BITS'(WIDTH);
      end else if (count != '0) begin
        count <= count - 1'b1;
      end
      done <= !start && (count == COUNT_BITS'(1));
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (start) begin
        shift[lane] <= dividend[lane];
        remainder[lane] <= '0;
      end else if (count != '0) begin
        shift[lane] <= {shift[lane][WIDTH-2:0], fits[lane]};
        remainder[lane] <= fits[lane] ? REMAINDER_BITS'(trial[lane] - DIVISOR) : trial[lane][REMAINDER_BITS-1:0];
      end
    end
  end

  // rows wrap at 512, like the words beyond the capacity
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      row[lane] = shift[lane][8:0];
      bank[lane] = 4'(remainder[lane]);
    end
  end

endmodule
