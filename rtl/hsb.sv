// the bank count and scan chain count of a derivative come in as defines
`ifndef HSB_BANKS
`define HSB_BANKS 8
`endif
`ifndef HSB_SCAN_CHAINS
`define HSB_SCAN_CHAINS 27
`endif

module hsb #(
  parameter int BANKS       = `HSB_BANKS,
  parameter int SCAN_CHAINS = `HSB_SCAN_CHAINS,
  localparam int ADDR_BITS  = $clog2(BANKS * 512)
) (
  input  logic                   clk_core,
  input  logic                   clk_reg,
  input  logic                   rst_core_n,
  input  logic                   rst_reg_n,

  input  logic                   llr0_valid,
  output logic                   llr0_ready,
  input  logic [95:0]            llr0_data,
  input  logic [3:0]             llr0_process,
  input  logic [1:0]             llr0_rv,
  input  logic                   llr0_first,
  input  logic                   llr0_sop,

  input  logic                   llr1_valid,
  output logic                   llr1_ready,
  input  logic [95:0]            llr1_data,
  input  logic [3:0]             llr1_process,
  input  logic [1:0]             llr1_rv,
  input  logic                   llr1_first,
  input  logic                   llr1_sop,

  input  logic                   dec0_cmd_valid,
  output logic                   dec0_cmd_ready,
  input  logic [3:0]             dec0_cmd_process,
  input  logic [ADDR_BITS-1:0]   dec0_cmd_start,
  input  logic [12:0]            dec0_cmd_length,
  output logic                   dec0_out_valid,
  input  logic                   dec0_out_ready,
  output logic [63:0]            dec0_out_data,
  output logic                   dec0_out_last,

  input  logic                   dec1_cmd_valid,
  output logic                   dec1_cmd_ready,
  input  logic [3:0]             dec1_cmd_process,
  input  logic [ADDR_BITS-1:0]   dec1_cmd_start,
  input  logic [12:0]            dec1_cmd_length,
  output logic                   dec1_out_valid,
  input  logic                   dec1_out_ready,
  output logic [63:0]            dec1_out_data,
  output logic                   dec1_out_last,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_en,
  input  logic                   test_mode,
  // unread until the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // the units' assertion blocks read the synchronized reset on the clock edge, to stay quiet in reset
  /* verilator lint_off SYNCASYNCNET */
  logic                     core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                     reg_rst_n;

  // per layer
  logic [1:0]               ingress_clk;
  logic [1:0]               ingress_enable;
  logic [1:0]               engine_clk;
  logic [1:0]               engine_enable;
  logic [1:0]               llr_valid;
  logic [1:0]               llr_ready;
  logic [1:0][95:0]         llr_data;
  logic [1:0][3:0]          llr_process;
  logic [1:0][1:0]          llr_rv;
  logic [1:0]               llr_first;
  logic [1:0]               llr_sop;
  logic [1:0]               beat_valid;
  logic [1:0][95:0]         beat_data;
  logic [1:0]               beat_first;
  logic [1:0]               beat_sop;
  logic [1:0]               beat_take;
  logic [1:0][4:0]          accept_count;
  logic [1:0][12:0]         layer_base;
  logic [1:0][12:0]         layer_size;
  logic [1:0][12:0]         layer_start;
  logic [1:0][12:0]         layer_base_position;
  logic [1:0][12:0]         layer_start_position;
  logic [1:0][3:0]          table_process;
  logic [1:0][1:0]          table_rv;
  logic [1:0][64:0]         table_entry;
  logic [1:0][64:0]         beat_entry;
  logic [1:0][3:0]          layer_bank;
  logic [1:0][8:0]          layer_row;
  logic [1:0]               layer_first;

  // per decoder port
  logic [1:0]               dec_clk;
  logic [1:0]               dec_enable;
  logic [1:0]               dec_cmd_valid;
  logic [1:0]               dec_cmd_ready;
  logic [1:0][3:0]          dec_cmd_process;
  logic [1:0][ADDR_BITS-1:0] dec_cmd_start;
  logic [1:0][12:0]         dec_cmd_length;
  logic [1:0]               dec_out_valid;
  logic [1:0]               dec_out_ready;
  logic [1:0][63:0]         dec_out_data;
  logic [1:0]               dec_out_last;
  logic [1:0][3:0]          dec_process;
  logic [1:0][12:0]         dec_base;
  logic [1:0][12:0]         dec_size;
  logic [1:0][12:0]         dec_base_position;

  // read requesters: CR0, CR1, DR0, DR1
  logic [3:0]               rd_valid;
  logic [3:0][3:0]          rd_bank;
  logic [3:0][8:0]          rd_row;
  logic [3:0][4:0]          rd_tag;
  logic [1:0]               rd_first;
  logic [3:0][4:0]          next_tag;

  // returns: CR0, CR1, DR0, DR1, DBG
  logic [4:0]               ret_valid;
  logic [4:0][63:0]         ret_data;

  logic [1:0]               wb_valid;
  logic [1:0][3:0]          wb_bank;
  logic [1:0][8:0]          wb_row;
  logic [1:0][63:0]         wb_data;

  logic [BANKS-1:0][6:0]    grant_onehot;
  logic [BANKS-1:0]         cap_valid;
  logic [BANKS-1:0][2:0]    cap_req;
  logic [BANKS-1:0][63:0]   cap_data;
  logic [BANKS-1:0]         conflict_wait;
  logic [BANKS-1:0]         bank_dbg_granted;

  logic                     dbg_valid;
  logic                     dbg_write;
  logic [3:0]               dbg_bank;
  logic [8:0]               dbg_row;
  logic [63:0]              dbg_wdata;

  logic                     access_request;
  logic                     access_write;
  logic [7:0]               access_addr;
  logic [31:0]              access_wdata;
  logic                     access_busy;
  logic                     access_done;
  logic [31:0]              access_rdata;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  hsb_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  hsb_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n)
  );

  // pins
  assign llr_valid = {llr1_valid, llr0_valid};
  assign llr_data = {llr1_data, llr0_data};
  assign llr_process = {llr1_process, llr0_process};
  assign llr_rv = {llr1_rv, llr0_rv};
  assign llr_first = {llr1_first, llr0_first};
  assign llr_sop = {llr1_sop, llr0_sop};
  assign llr0_ready = llr_ready[0];
  assign llr1_ready = llr_ready[1];

  assign dec_cmd_valid = {dec1_cmd_valid, dec0_cmd_valid};
  assign dec_cmd_process = {dec1_cmd_process, dec0_cmd_process};
  assign dec_cmd_start = {dec1_cmd_start, dec0_cmd_start};
  assign dec_cmd_length = {dec1_cmd_length, dec0_cmd_length};
  assign dec_out_ready = {dec1_out_ready, dec0_out_ready};
  assign dec0_cmd_ready = dec_cmd_ready[0];
  assign dec1_cmd_ready = dec_cmd_ready[1];
  assign dec0_out_valid = dec_out_valid[0];
  assign dec1_out_valid = dec_out_valid[1];
  assign dec0_out_data = dec_out_data[0];
  assign dec1_out_data = dec_out_data[1];
  assign dec0_out_last = dec_out_last[0];
  assign dec1_out_last = dec_out_last[1];

  // combine path, one per layer
  for (genvar k = 0; k < 2; k++) begin : g_layer
    assign table_entry[k] = {layer_start_position[k], layer_base_position[k], layer_start[k], layer_size[k], layer_base[k]};

    hsb_clock_gate u_ingress_gate (
      .clk         (clk_core),
      .enable      (ingress_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (ingress_clk[k])
    );

    hsb_ingress u_ingress (
      .clk           (ingress_clk[k]),
      .rst_n         (core_rst_n),
      .clock_enable  (ingress_enable[k]),
      .llr_valid     (llr_valid[k]),
      .llr_ready     (llr_ready[k]),
      .llr_data      (llr_data[k]),
      .llr_process   (llr_process[k]),
      .llr_rv        (llr_rv[k]),
      .llr_first     (llr_first[k]),
      .llr_sop       (llr_sop[k]),
      .table_process (table_process[k]),
      .table_rv      (table_rv[k]),
      .table_entry   (table_entry[k]),
      .beat_valid    (beat_valid[k]),
      .beat_data     (beat_data[k]),
      .beat_first    (beat_first[k]),
      .beat_sop      (beat_sop[k]),
      .beat_entry    (beat_entry[k]),
      .beat_take     (beat_take[k]),
      .accept_count  (accept_count[k])
    );

    hsb_clock_gate u_engine_gate (
      .clk         (clk_core),
      .enable      (engine_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (engine_clk[k])
    );

    hsb_addr_gen #(
      .BANKS (BANKS)
    ) u_addr_gen (
      .clk            (engine_clk[k]),
      .rst_n          (core_rst_n),
      .advance        (beat_take[k]),
      .load           (beat_sop[k]),
      .base           (beat_entry[k][12:0]),
      .base_position  (beat_entry[k][51:39]),
      .start_position (beat_entry[k][64:52]),
      .size           (beat_entry[k][25:13]),
      .start          (beat_entry[k][38:26]),
      .first          (beat_first[k]),
      .bank           (layer_bank[k]),
      .row            (layer_row[k]),
      .first_lap      (layer_first[k])
    );

    hsb_combine #(
      .BANKS (BANKS)
    ) u_combine (
      .clk          (engine_clk[k]),
      .rst_n        (core_rst_n),
      .clock_enable (engine_enable[k]),
      .beat_valid   (beat_valid[k]),
      .beat_data    (beat_data[k]),
      .beat_take    (beat_take[k]),
      .addr_bank    (layer_bank[k]),
      .addr_row     (layer_row[k]),
      .addr_first   (layer_first[k]),
      .rd_valid     (rd_valid[k]),
      .rd_bank      (rd_bank[k]),
      .rd_row       (rd_row[k]),
      .rd_tag       (rd_tag[k]),
      .rd_first     (rd_first[k]),
      .next_tag     (next_tag[k]),
      .ret_valid    (ret_valid[k]),
      .ret_data     (ret_data[k]),
      .wb_valid     (wb_valid[k]),
      .wb_bank      (wb_bank[k]),
      .wb_row       (wb_row[k]),
      .wb_data      (wb_data[k])
    );
  end

  // decoder ports
  for (genvar k = 0; k < 2; k++) begin : g_decoder
    hsb_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (dec_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (dec_clk[k])
    );

    hsb_dec_port #(
      .BANKS (BANKS)
    ) u_dec_port (
      .clk                 (dec_clk[k]),
      .rst_n               (core_rst_n),
      .clock_enable        (dec_enable[k]),
      .cmd_valid           (dec_cmd_valid[k]),
      .cmd_ready           (dec_cmd_ready[k]),
      .cmd_process         (dec_cmd_process[k]),
      .cmd_start           (dec_cmd_start[k]),
      .cmd_length          (dec_cmd_length[k]),
      .out_valid           (dec_out_valid[k]),
      .out_ready           (dec_out_ready[k]),
      .out_data            (dec_out_data[k]),
      .out_last            (dec_out_last[k]),
      .table_process       (dec_process[k]),
      .table_base          (dec_base[k]),
      .table_size          (dec_size[k]),
      .table_base_position (dec_base_position[k]),
      .accept_count        (accept_count),
      .combine_next_tag    (next_tag[1:0]),
      .rd_valid            (rd_valid[2+k]),
      .rd_bank             (rd_bank[2+k]),
      .rd_row              (rd_row[2+k]),
      .rd_tag              (rd_tag[2+k]),
      .next_tag            (next_tag[2+k]),
      .ret_valid           (ret_valid[2+k]),
      .ret_data            (ret_data[2+k])
    );
  end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    hsb_bank #(
      .BANK_INDEX (b),
      .BANKS      (BANKS)
    ) u_bank (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .rd_valid      (rd_valid),
      .rd_bank       (rd_bank),
      .rd_row        (rd_row),
      .rd_tag        (rd_tag),
      .rd_first      (rd_first),
      .next_tag      (next_tag),
      .dbg_valid     (dbg_valid),
      .dbg_write     (dbg_write),
      .dbg_bank      (dbg_bank),
      .dbg_row       (dbg_row),
      .dbg_wdata     (dbg_wdata),
      .dbg_granted   (bank_dbg_granted[b]),
      .wb_valid      (wb_valid),
      .wb_bank       (wb_bank),
      .wb_row        (wb_row),
      .wb_data       (wb_data),
      .grant_onehot  (grant_onehot[b]),
      .cap_valid     (cap_valid[b]),
      .cap_req       (cap_req[b]),
      .cap_data      (cap_data[b]),
      .conflict_wait (conflict_wait[b])
    );
  end

  hsb_read_return #(
    .BANKS (BANKS)
  ) u_read_return (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .grant_onehot (grant_onehot),
    .cap_valid    (cap_valid),
    .cap_req      (cap_req),
    .cap_data     (cap_data),
    .next_tag     (next_tag),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data)
  );

  // registers
  hsb_regs #(
    .BANKS       (BANKS),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) u_regs (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .access_request       (access_request),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .access_busy          (access_busy),
    .access_done          (access_done),
    .access_rdata         (access_rdata),
    .layer_process        (table_process),
    .layer_rv             (table_rv),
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
    .dbg_granted          (|bank_dbg_granted),
    .dbg_ret_valid        (ret_valid[4]),
    .dbg_ret_data         (ret_data[4]),
    .conflict_wait        (conflict_wait)
  );

  hsb_reg_port u_reg_port (
    .clk_reg          (clk_reg),
    .rst_reg_n        (reg_rst_n),
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .core_reset_pin_n (rst_core_n),
    .test_mode        (test_mode),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_request     (access_request),
    .core_write       (access_write),
    .core_addr        (access_addr),
    .core_wdata       (access_wdata),
    .core_busy        (access_busy),
    .core_done        (access_done),
    .core_rdata       (access_rdata)
  );

endmodule
