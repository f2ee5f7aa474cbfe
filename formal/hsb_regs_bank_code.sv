module hsb_regs_bank_code #(
  parameter int BANKS       = `HSB_BANKS,
  parameter int SCAN_CHAINS = `HSB_SCAN_CHAINS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             access_request,
  input  logic             access_write,
  input  logic [7:0]       access_addr,
  input  logic [31:0]      access_wdata,
  input  logic [1:0][3:0]  layer_process,
  input  logic [1:0][1:0]  layer_rv,
  input  logic [1:0][3:0]  dec_process,
  input  logic             dbg_granted,
  input  logic             dbg_ret_valid,
  input  logic [63:0]      dbg_ret_data,
  input  logic [BANKS-1:0] conflict_wait
);

  logic            access_busy;
  logic            access_done;
  logic [31:0]     access_rdata;
  logic [1:0][12:0] layer_base;
  logic [1:0][12:0] layer_size;
  logic [1:0][12:0] layer_start;
  logic [1:0][12:0] dec_base;
  logic [1:0][12:0] dec_size;
  logic [1:0][12:0] layer_base_position;
  logic [1:0][12:0] layer_start_position;
  logic [1:0][12:0] dec_base_position;
  logic            dbg_valid;
  logic            dbg_write;
  logic [3:0]      dbg_bank;
  logic [8:0]      dbg_row;
  logic [63:0]     dbg_wdata;

  hsb_regs #(
    .BANKS       (BANKS),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) u_regs (
    .clk                  (clk),
    .rst_n                (rst_n),
    .access_request       (access_request),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .access_busy          (access_busy),
    .access_done          (access_done),
    .access_rdata         (access_rdata),
    .layer_process        (layer_process),
    .layer_rv             (layer_rv),
    .layer_base           (layer_base),
    .layer_size           (layer_size),
    .layer_start          (layer_start),
    .dec_process          (dec_process),
    .dec_base             (dec_base),
    .dec_size             (dec_size),
    .layer_base_position  (layer_base_position),
    .layer_start_position (layer_start_position),
    .dec_base_position    (dec_base_position),
    .dbg_valid            (dbg_valid),
    .dbg_write            (dbg_write),
    .dbg_bank             (dbg_bank),
    .dbg_row              (dbg_row),
    .dbg_wdata            (dbg_wdata),
    .dbg_granted          (dbg_granted),
    .dbg_ret_valid        (dbg_ret_valid),
    .dbg_ret_data         (dbg_ret_data),
    .conflict_wait        (conflict_wait)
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

  // bank codes at the lookups
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      assert (layer_base_position[k][3:0] < 4'(BANKS));
      assert (layer_start_position[k][3:0] < 4'(BANKS));
      assert (dec_base_position[k][3:0] < 4'(BANKS));
    end
    if (dbg_valid) begin
      assert (dbg_bank < 4'(BANKS));
    end
  end

  // stored splits
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      assert (u_regs.g_split.base_position[index][3:0] < 4'(BANKS));
      assert (u_regs.g_split.first1_position[index][3:0] < 4'(BANKS));
      assert (u_regs.g_split.first2_position[index][3:0] < 4'(BANKS));
      assert (u_regs.g_split.first3_position[index][3:0] < 4'(BANKS));
    end
    assert (u_regs.g_split.debug_position[3:0] < 4'(BANKS));
  end

  // divider remainders
  // The remainder is free until the first division starts, and the stored splits take it only at done.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if ((u_regs.g_split.u_divider.count != '0) || u_regs.g_split.u_divider.done) begin
        assert (u_regs.g_split.u_divider.remainder[lane] < 4'(BANKS));
      end
    end
  end

endmodule
