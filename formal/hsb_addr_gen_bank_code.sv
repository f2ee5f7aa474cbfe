module hsb_addr_gen_bank_code #(
  parameter int BANKS = `HSB_BANKS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        load,
  input  logic [12:0] base,
  input  logic [12:0] base_position,
  input  logic [12:0] start_position,
  input  logic [12:0] size,
  input  logic [12:0] start,
  input  logic        first
);

  logic [3:0] bank;
  logic [8:0] row;
  logic       first_lap;

  hsb_addr_gen #(
    .BANKS (BANKS)
  ) u_addr_gen (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .load           (load),
    .base           (base),
    .base_position  (base_position),
    .start_position (start_position),
    .size           (size),
    .start          (start),
    .first          (first),
    .bank           (bank),
    .row            (row),
    .first_lap      (first_lap)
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

  // split fields of base and first word at a load
  always_comb begin
    if (advance && load) begin
      assume (base_position[3:0] < 4'(BANKS));
      assume (start_position[3:0] < 4'(BANKS));
    end
  end

  // bank codes
  always_comb begin
    assert (bank < 4'(BANKS));
    assert (u_addr_gen.wrap_bank < 4'(BANKS));
  end

endmodule
