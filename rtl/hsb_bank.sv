module hsb_bank #(
  parameter int BANK_INDEX = 0,
  parameter int BANKS      = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // read requesters: 0 = CR0, 1 = CR1, 2 = DR0, 3 = DR1
  input  logic [3:0]       rd_valid,
  input  logic [3:0][3:0]  rd_bank,
  input  logic [3:0][8:0]  rd_row,
  input  logic [3:0][4:0]  rd_tag,
  input  logic [1:0]       rd_first,
  input  logic [3:0][4:0]  next_tag,

  input  logic             dbg_valid,
  input  logic             dbg_write,
  input  logic [3:0]       dbg_bank,
  input  logic [8:0]       dbg_row,
  input  logic [63:0]      dbg_wdata,
  output logic             dbg_granted,

  // write-backs, per engine
  input  logic [1:0]       wb_valid,
  input  logic [1:0][3:0]  wb_bank,
  input  logic [1:0][8:0]  wb_row,
  input  logic [1:0][63:0] wb_data,

  // bits: CR0, CR1, WB0, WB1, DR0, DR1, DBG
  output logic [6:0]       grant_onehot,
  output logic             cap_valid,
  output logic [2:0]       cap_req,
  output logic [63:0]      cap_data,
  output logic             conflict_wait
);

  localparam logic [3:0] INDEX = 4'(BANK_INDEX);

  localparam int CR0 = 0;
  localparam int CR1 = 1;
  localparam int WB0 = 2;
  localparam int WB1 = 3;
  localparam int DR0 = 4;
  localparam int DR1 = 5;
  localparam int DBG = 6;

  logic [3:0]       req_valid;
  logic [3:0][8:0]  req_row;
  logic [3:0][4:0]  req_tag;
  logic [1:0]       req_first;
  logic [3:0]       queue_valid;
  logic [3:0][8:0]  queue_row;
  logic [3:0][4:0]  queue_tag;
  logic [1:0]       queue_first;
  logic [3:0]       arrive;
  logic [3:0]       req_free;

  logic             dbg_pending;
  logic             dbg_seen;
  logic             dbg_is_write;
  logic [8:0]       dbg_req_row;
  logic [63:0]      dbg_req_wdata;
  logic             dbg_load;

  logic [4:0][8:0]  lookup_row;
  logic [4:0][3:0]  lookup_hit;
  logic [3:0]       entry_valid;
  logic [3:0]       entry_has_data;
  logic [3:0]       entry_owner;
  logic [3:0][8:0]  entry_row;
  logic [3:0][63:0] entry_data;
  logic [3:0]       free_slot;
  logic             full;
  logic [3:0]       store_entry;

  logic [4:0]       hit;
  logic [4:0]       hit_data;
  logic [3:0]       tag_match;
  logic [1:0][3:0]  wb_candidates;
  logic [1:0][3:0]  wb_entry;
  logic [1:0]       wb_ready;
  logic [1:0][8:0]  wb_entry_row;
  logic [1:0][63:0] wb_entry_data;

  logic [6:0]       request;
  logic [6:0]       present;
  logic [6:0]       preferred;
  logic [6:0]       grant;
  logic [6:0]       above_last;
  logic [6:0]       sram_needed;

  logic [3:0]       reserve_entry;
  logic             reserve_owner;
  logic             free_row_cr1;
  logic [8:0]       free_row;
  logic [3:0]       retire_entry;
  logic [1:0]       store_valid;

  logic             sram_enable;
  logic             sram_write;
  logic [8:0]       sram_addr;
  logic [63:0]      sram_wdata;
  logic [63:0]      sram_rdata;

  logic [4:0]       read_grant;
  logic [3:0]       forward_entry;
  logic             access_valid;
  logic [2:0]       access_req;
  logic             access_forward;
  logic [1:0]       forward_index;
  logic [63:0]      sram_capture;
  logic [63:0]      forward_capture;
  logic             capture_forward;

  // read request registers
  // Each requester may have a second read behind the first, in tag order, so that it can meet the
  // bank in successive cycles. Only the first takes part in the arbitration.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      arrive[r] = rd_valid[r] && (rd_bank[r] == INDEX);
      req_free[r] = !req_valid[r] || read_grant[r];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= '0;
      req_row <= '0;
      req_tag <= '0;
      req_first <= '0;
      queue_valid <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (req_free[r]) begin
          req_valid[r] <= queue_valid[r] || arrive[r];
          queue_valid[r] <= queue_valid[r] && arrive[r];
        end else begin
          queue_valid[r] <= queue_valid[r] || arrive[r];
        end
        if (req_free[r] && queue_valid[r]) begin
          req_row[r] <= queue_row[r];
          req_tag[r] <= queue_tag[r];
          if (r < 2) begin
            req_first[r] <= queue_first[r];
          end
        end else if (req_free[r] && arrive[r]) begin
          req_row[r] <= rd_row[r];
          req_tag[r] <= rd_tag[r];
          if (r < 2) begin
            req_first[r] <= rd_first[r];
          end
        end
      end
    end
  end

  // the second register takes every arrival, so its load stays off the grant
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (arrive[r]) begin
        queue_row[r] <= rd_row[r];
        queue_tag[r] <= rd_tag[r];
        if (r < 2) begin
          queue_first[r] <= rd_first[r];
        end
      end
    end
  end

  // debug request register
  // dbg_valid stays high for a few cycles after the grant, so one access is taken per assertion.
  assign dbg_load = dbg_valid && (dbg_bank == INDEX) && !dbg_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dbg_seen <= 1'b0;
      dbg_pending <= 1'b0;
      dbg_is_write <= 1'b0;
      dbg_req_row <= '0;
      dbg_granted <= 1'b0;
    end else begin
      dbg_granted <= grant[DBG];
      if (!dbg_valid) begin
        dbg_seen <= 1'b0;
      end else if (dbg_load) begin
        dbg_seen <= 1'b1;
      end
      if (dbg_load) begin
        dbg_pending <= 1'b1;
        dbg_is_write <= dbg_write;
        dbg_req_row <= dbg_row;
      end else if (grant[DBG]) begin
        dbg_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dbg_load) begin
      dbg_req_wdata <= dbg_wdata;
    end
  end

  // pending table
  assign lookup_row = {dbg_req_row, req_row};

  for (genvar e = 0; e < 2; e++) begin : g_store
    assign store_valid[e] = wb_valid[e] && (wb_bank[e] == INDEX);
  end

  hsb_pending_table u_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_row     (lookup_row),
    .lookup_hit     (lookup_hit),
    .entry_valid    (entry_valid),
    .entry_has_data (entry_has_data),
    .entry_owner    (entry_owner),
    .entry_row      (entry_row),
    .entry_data     (entry_data),
    .free_slot      (free_slot),
    .full           (full),
    .reserve_entry  (reserve_entry),
    .reserve_owner  (reserve_owner),
    .free_row       (free_row),
    .retire_entry   (retire_entry),
    .store_valid    (store_valid),
    .store_entry    (store_entry),
    .store_row      (wb_row),
    .store_data     (wb_data)
  );

  always_comb begin
    for (int l = 0; l < 5; l++) begin
      hit[l] = |lookup_hit[l];
      hit_data[l] = |(lookup_hit[l] & entry_has_data);
    end
    for (int r = 0; r < 4; r++) begin
      tag_match[r] = req_tag[r] == next_tag[r];
    end
  end

  // write-back candidates
  // each engine offers its lowest entry holding data. This depends on table flops alone, and the
  // row and data muxes below settle in parallel with the request compares.
  assign wb_candidates[0] = entry_valid & entry_has_data & ~entry_owner;
  assign wb_candidates[1] = entry_valid & entry_has_data & entry_owner;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      wb_entry[e] = wb_candidates[e] & (~wb_candidates[e] + 4'd1);
      wb_ready[e] = |wb_candidates[e];
      wb_entry_row[e] = '0;
      wb_entry_data[e] = '0;
      for (int i = 0; i < 4; i++) begin
        wb_entry_row[e] = wb_entry_row[e] | ({9{wb_entry[e][i]}} & entry_row[i]);
        wb_entry_data[e] = wb_entry_data[e] | ({64{wb_entry[e][i]}} & entry_data[i]);
      end
    end
  end

  // eligibility
  // a read waits on an entry without data. A combine read with no hit needs a free entry, and a
  // debug write waits while its row has any entry.
  always_comb begin
    request[CR0] = req_valid[0] && tag_match[0] && (hit[0] ? hit_data[0] : !full);
    request[CR1] = req_valid[1] && tag_match[1] && (hit[1] ? hit_data[1] : !full);
    request[WB0] = wb_ready[0];
    request[WB1] = wb_ready[1];
    request[DR0] = req_valid[2] && tag_match[2] && (!hit[2] || hit_data[2]);
    request[DR1] = req_valid[3] && tag_match[3] && (!hit[3] || hit_data[3]);
    request[DBG] = dbg_pending && (dbg_is_write ? !hit[4] : (!hit[4] || hit_data[4]));
  end

  // write-backs go ahead of reads only while the table is full
  assign preferred = full ? 7'b0001100 : 7'b1110011;

  hsb_arbiter #(
    .WIDTH (7)
  ) u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (request),
    .preferred  (preferred),
    .grant      (grant),
    .above_last (above_last)
  );

  // not registered: the tag counters must advance at the end of the grant cycle
  assign grant_onehot = grant;
  assign read_grant = {grant[DBG], grant[DR1], grant[DR0], grant[CR1], grant[CR0]};

  // table updates
  always_comb begin
    reserve_entry = '0;
    if (grant[CR0]) begin
      reserve_entry = hit[0] ? lookup_hit[0] : free_slot;
    end
    if (grant[CR1]) begin
      reserve_entry = hit[1] ? lookup_hit[1] : free_slot;
    end
  end

  assign reserve_owner = grant[CR1];

  // Every free entry takes the row of the combine read that the arbiter would pick, ahead of the
  // grant, so only the valid and owner bits wait for it. CR1 comes first when the last grant went
  // to CR0, as in the round robin.
  assign free_row_cr1 = request[CR1] && (above_last[CR1] || !request[CR0]);
  assign free_row = free_row_cr1 ? req_row[1] : req_row[0];
  assign retire_entry = ({4{grant[WB0]}} & wb_entry[0]) | ({4{grant[WB1]}} & wb_entry[1]);

  // sram access
  // forwarded reads and first-transmission combine reads leave the macro idle
  always_comb begin
    sram_needed[CR0] = !hit[0] && !req_first[0];
    sram_needed[CR1] = !hit[1] && !req_first[1];
    sram_needed[WB0] = 1'b1;
    sram_needed[WB1] = 1'b1;
    sram_needed[DR0] = !hit[2];
    sram_needed[DR1] = !hit[3];
    sram_needed[DBG] = !hit[4];
  end

  assign sram_enable = |(grant & sram_needed);
  assign sram_write = grant[WB0] || grant[WB1] || (grant[DBG] && dbg_is_write);

  always_comb begin
    sram_addr = ({9{grant[CR0]}} & req_row[0])
              | ({9{grant[CR1]}} & req_row[1])
              | ({9{grant[WB0]}} & wb_entry_row[0])
              | ({9{grant[WB1]}} & wb_entry_row[1])
              | ({9{grant[DR0]}} & req_row[2])
              | ({9{grant[DR1]}} & req_row[3])
              | ({9{grant[DBG]}} & dbg_req_row);
    sram_wdata = ({64{grant[WB0]}} & wb_entry_data[0])
               | ({64{grant[WB1]}} & wb_entry_data[1])
               | ({64{grant[DBG]}} & dbg_req_wdata);
  end

  hsb_sram u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // forward select
  always_comb begin
    forward_entry = '0;
    for (int l = 0; l < 5; l++) begin
      forward_entry = forward_entry | ({4{read_grant[l]}} & lookup_hit[l]);
    end
  end

  // access stage, one cycle behind the grant to line up with the macro output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_req <= '0;
      access_forward <= 1'b0;
      forward_index <= '0;
    end else begin
      access_valid <= |read_grant && !(grant[DBG] && dbg_is_write);
      access_req <= {grant[DBG], grant[DR0] || grant[DR1], grant[CR1] || grant[DR1]};
      access_forward <= |forward_entry;
      forward_index <= {forward_entry[3] || forward_entry[2], forward_entry[3] || forward_entry[1]};
    end
  end

  // capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_req <= '0;
    end else begin
      cap_valid <= access_valid;
      cap_req <= access_req;
    end
  end

  // The SRAM's data out goes straight into its own flop, with no select in front, because the read
  // path from the SRAM clock is the tightest in the block. The forwarded word has a flop of its own.
  always_ff @(posedge clk) begin
    sram_capture <= sram_rdata;
  end

  always_ff @(posedge clk) begin
    if (access_valid && access_forward) begin
      forward_capture <= entry_data[forward_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_forward <= 1'b0;
    end else begin
      capture_forward <= access_valid && access_forward;
    end
  end

  assign cap_data = capture_forward ? forward_capture : sram_capture;

  // conflict: a request stood in the bank and was not granted
  always_comb begin
    present[CR0] = req_valid[0];
    present[CR1] = req_valid[1];
    present[WB0] = wb_ready[0];
    present[WB1] = wb_ready[1];
    present[DR0] = req_valid[2];
    present[DR1] = req_valid[3];
    present[DBG] = dbg_pending;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conflict_wait <= 1'b0;
    end else begin
      conflict_wait <= |(present & ~grant);
    end
  end

  // checks
  // The reset is unknown in simulation until it is first asserted, so the checks wait for it.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      // a requester never has more than two requests in one bank
      for (int r = 0; r < 4; r++) begin
        assert (!rd_valid[r] || (rd_bank[r] < 4'(BANKS)));
        assert (!arrive[r] || req_free[r] || !queue_valid[r]);
      end

      // A forwarded word is taken from the table in the access cycle, so its entry must not be
      // written in the grant cycle.
      assert ((forward_entry & store_entry) == '0);

      // a fresh entry holds the row of its read
      for (int r = 0; r < 2; r++) begin
        assert (!(grant[r] && !hit[r]) || (free_row == req_row[r]));
      end
    end
  end

endmodule
