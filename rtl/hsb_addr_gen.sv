module hsb_addr_gen #(
  parameter int BANKS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        advance,
  input  logic        load,
  // base and start, or for a bank count that is not a power of two, {row, bank} of the base and of the
  // first word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] base,
  input  logic [12:0] base_position,
  input  logic [12:0] start_position,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0] size,
  input  logic [12:0] start,
  input  logic        first,

  output logic [3:0]  bank,
  output logic [8:0]  row,
  output logic        first_lap
);

  localparam logic [4:0] LAST_BANK = 5'(BANKS - 1);

  logic [8:0]  base_row;
  logic [3:0]  base_bank;
  logic [3:0]  load_bank;
  logic [8:0]  load_row;

  logic [12:0] offset;
  logic [12:0] offset_next;
  logic [12:0] size_held;
  logic [3:0]  wrap_bank;
  logic [8:0]  wrap_row;
  logic        wrap;
  logic        first_held;
  logic [12:0] lap_left;

  // bank and row of base and of the first word
  if ((BANKS & (BANKS - 1)) != 0) begin : g_split
    assign base_row = base_position[12:4];
    assign base_bank = base_position[3:0];
    assign load_row = start_position[12:4];
    assign load_bank = start_position[3:0];
  end else begin : g_wired
    // word div BANKS as a multiply by the rounded-up reciprocal, exact for every 13-bit word at
    // 6 to 10 banks
    localparam int SHIFT = 17;
    localparam logic [15:0] RECIPROCAL = 16'((2 ** SHIFT + BANKS - 1) / BANKS);

    logic [8:0] start_row;
    logic [3:0] start_bank;
    logic [4:0] bank_sum;
    logic       bank_carry;

    assign base_row = 9'((29'(base) * 29'(RECIPROCAL)) >> SHIFT);
    assign start_row = 9'((29'(start) * 29'(RECIPROCAL)) >> SHIFT);
    assign base_bank = base[3:0] - 4'(base_row * 9'(BANKS));
    assign start_bank = start[3:0] - 4'(start_row * 9'(BANKS));
    assign bank_sum = {1'b0, base_bank} + {1'b0, start_bank};
    assign bank_carry = bank_sum > LAST_BANK;
    assign load_bank = bank_carry ? 4'(bank_sum - 5'(BANKS)) : bank_sum[3:0];
    assign load_row = base_row + start_row + 9'(bank_carry);
  end

  // circular buffer wrap
  assign offset_next = offset + 13'd1;
  assign wrap = offset_next == size_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= '0;
      row <= '0;
      offset <= '0;
      size_held <= '0;
      wrap_bank <= '0;
      wrap_row <= '0;
      first_held <= 1'b0;
      first_lap <= 1'b0;
      lap_left <= '0;
    end else if (advance) begin
      if (load) begin
        bank <= load_bank;
        row <= load_row;
        offset <= start;
        size_held <= size;
        wrap_bank <= base_bank;
        wrap_row <= base_row;
        first_held <= first;
        first_lap <= first;
        lap_left <= size - 13'd1;
      end else begin
        if (wrap) begin
          bank <= wrap_bank;
          row <= wrap_row;
          offset <= '0;
        end else if (bank == LAST_BANK[3:0]) begin
          bank <= '0;
          row <= row + 9'd1;
          offset <= offset_next;
        end else begin
          bank <= bank + 4'd1;
          offset <= offset_next;
        end
        first_lap <= first_held && (lap_left != '0);
        if (lap_left != '0) begin
          lap_left <= lap_left - 13'd1;
        end
      end
    end
  end

endmodule
