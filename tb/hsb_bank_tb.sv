module hsb_bank_tb;

  localparam int BANKS = 2;
  localparam int ROWS = 512;

  typedef struct packed {
    logic [3:0] bank;
    logic [8:0] row;
    logic       first;
  } read_t;

  typedef struct packed {
    logic [4:0] tag;
    logic [3:0] bank;
    logic [8:0] row;
    logic       first;
  } issued_t;

  typedef struct packed {
    logic        compare;
    logic [3:0]  bank;
    logic [8:0]  row;
  } expect_t;

  typedef struct packed {
    int          due;
    logic [3:0]  bank;
    logic [8:0]  row;
  } writeback_t;

  typedef struct packed {
    logic        write;
    logic [3:0]  bank;
    logic [8:0]  row;
  } debug_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // stimulus
  logic [3:0]       rd_valid = '0;
  logic [3:0][3:0]  rd_bank = '0;
  logic [3:0][8:0]  rd_row = '0;
  logic [3:0][4:0]  rd_tag = '0;
  logic [1:0]       rd_first = '0;
  logic             dbg_valid = 1'b0;
  logic             dbg_write = 1'b0;
  logic [3:0]       dbg_bank = '0;
  logic [8:0]       dbg_row = '0;
  logic [63:0]      dbg_wdata = '0;
  logic [1:0]       wb_valid = '0;
  logic [1:0][3:0]  wb_bank = '0;
  logic [1:0][8:0]  wb_row = '0;
  logic [1:0][63:0] wb_data = '0;

  // responses
  logic [3:0][4:0]        next_tag;
  logic [BANKS-1:0]       dbg_granted;
  logic [BANKS-1:0][6:0]  grant_onehot;
  logic [BANKS-1:0]       cap_valid;
  logic [BANKS-1:0][2:0]  cap_req;
  logic [BANKS-1:0][63:0] cap_data;
  logic [BANKS-1:0]       conflict_wait;
  logic [4:0]             ret_valid;
  logic [4:0][63:0]       ret_data;

  hsb_bank #(
    .BANK_INDEX (0),
    .BANKS      (BANKS)
  ) u_bank0 (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .dbg_granted   (dbg_granted[0]),
    .wb_valid      (wb_valid),
    .wb_bank       (wb_bank),
    .wb_row        (wb_row),
    .wb_data       (wb_data),
    .grant_onehot  (grant_onehot[0]),
    .cap_valid     (cap_valid[0]),
    .cap_req       (cap_req[0]),
    .cap_data      (cap_data[0]),
    .conflict_wait (conflict_wait[0])
  );

  hsb_bank #(
    .BANK_INDEX (1),
    .BANKS      (BANKS)
  ) u_bank1 (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .dbg_granted   (dbg_granted[1]),
    .wb_valid      (wb_valid),
    .wb_bank       (wb_bank),
    .wb_row        (wb_row),
    .wb_data       (wb_data),
    .grant_onehot  (grant_onehot[1]),
    .cap_valid     (cap_valid[1]),
    .cap_req       (cap_req[1]),
    .cap_data      (cap_data[1]),
    .conflict_wait (conflict_wait[1])
  );

  hsb_read_return #(
    .BANKS (BANKS)
  ) u_return (
    .clk          (clk),
    .rst_n        (rst_n),
    .grant_onehot (grant_onehot),
    .cap_valid    (cap_valid),
    .cap_req      (cap_req),
    .cap_data     (cap_data),
    .next_tag     (next_tag),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data)
  );

  // white-box views of the two slices
  logic [BANKS-1:0][3:0]      table_valid;
  logic [BANKS-1:0][3:0]      table_has_data;
  logic [BANKS-1:0][3:0][8:0] table_row;
  logic [BANKS-1:0][3:0]      request_pending;
  logic [BANKS-1:0]           sram_enable;
  logic [BANKS-1:0]           sram_write;
  logic [BANKS-1:0][8:0]      sram_addr;
  logic [BANKS-1:0][63:0]     sram_wdata;

  assign table_valid[0] = u_bank0.entry_valid;
  assign table_valid[1] = u_bank1.entry_valid;
  assign table_has_data[0] = u_bank0.entry_has_data;
  assign table_has_data[1] = u_bank1.entry_has_data;
  assign table_row[0] = u_bank0.entry_row;
  assign table_row[1] = u_bank1.entry_row;
  assign request_pending[0] = u_bank0.req_valid;
  assign request_pending[1] = u_bank1.req_valid;
  assign sram_enable[0] = u_bank0.sram_enable;
  assign sram_enable[1] = u_bank1.sram_enable;
  assign sram_write[0] = u_bank0.sram_write;
  assign sram_write[1] = u_bank1.sram_write;
  assign sram_addr[0] = u_bank0.sram_addr;
  assign sram_addr[1] = u_bank1.sram_addr;
  assign sram_wdata[0] = u_bank0.sram_wdata;
  assign sram_wdata[1] = u_bank1.sram_wdata;

  // bench state
  int cycle = 0;
  int errors = 0;

  // queues are rings in fixed arrays, with words apart from the narrow fields, because release
  // 5.046 of Verilator loses entries of wide structures held in arrays of queues
  localparam int DEPTH = 4096;

  read_t       issue_queue [4][DEPTH];
  int          issue_head [4];
  int          issue_tail [4];
  issued_t     outstanding [4][DEPTH];
  int          outstanding_head [4];
  int          outstanding_tail [4];
  expect_t     expected [5][DEPTH];
  logic [63:0] expected_data [5][DEPTH];
  int          expected_head [5];
  int          expected_tail [5];
  writeback_t  writebacks [2][DEPTH];
  logic [63:0] writeback_data [2][DEPTH];
  int          writeback_head [2];
  int          writeback_tail [2];
  debug_t      debug_queue [DEPTH];
  logic [63:0] debug_data [DEPTH];
  int          debug_head;
  int          debug_tail;
  logic [4:0]  issue_tag [4];

  logic [63:0] model [BANKS][ROWS];
  bit          known [BANKS][ROWS];
  bit          in_flight [BANKS][ROWS];
  logic [63:0] sram_shadow [BANKS][ROWS];
  int          sram_writes [BANKS][ROWS];

  bit          engine_hold [2];
  int          writeback_delay = 1;
  bit          random_delay = 0;
  bit          debug_waiting_data = 0;
  int          debug_low = 0;
  int          conflict_cycles [BANKS];
  int          grant_count [BANKS][7];
  int          last_grant_cycle [BANKS][7];
  logic [63:0] last_debug_read;

  function automatic int slot_of(input int r);
    return (r < 2) ? r : r + 2;
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  function automatic bit row_in_table(input int b, input logic [8:0] row);
    for (int i = 0; i < 4; i++) begin
      if (table_valid[b][i] && table_row[b][i] == row) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit bank_busy(input int r, input logic [3:0] bank);
    for (int k = outstanding_head[r]; k < outstanding_tail[r]; k++) begin
      if (outstanding[r][k % DEPTH].bank == bank) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // per-cycle model, driver and checks
  always @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
      wb_valid <= '0;
      dbg_valid <= 1'b0;
    end else begin
      cycle++;

      // granted tags leave the outstanding lists
      for (int r = 0; r < 4; r++) begin
        while (outstanding_head[r] != outstanding_tail[r] && outstanding[r][outstanding_head[r] % DEPTH].tag != next_tag[r]) begin
          outstanding_head[r]++;
        end
      end

      // grants seen in the cycle that ends here
      for (int b = 0; b < BANKS; b++) begin
        if (!$onehot0(grant_onehot[b])) begin
          fail($sformatf("bank %0d grant not one-hot: %b", b, grant_onehot[b]));
        end
        for (int s = 0; s < 7; s++) begin
          if (grant_onehot[b][s]) begin
            grant_count[b][s]++;
            last_grant_cycle[b][s] = cycle;
          end
        end
        for (int r = 0; r < 4; r++) begin
          if (grant_onehot[b][slot_of(r)]) begin
            issued_t head;
            expect_t word;
            if (outstanding_head[r] == outstanding_tail[r]) begin
              fail($sformatf("bank %0d granted requester %0d with nothing outstanding", b, r));
            end else begin
              head = outstanding[r][outstanding_head[r] % DEPTH];
              if (head.tag != next_tag[r]) begin
                fail($sformatf("requester %0d head tag %0d, next tag %0d", r, head.tag, next_tag[r]));
              end
              if (int'(head.bank) != b) begin
                fail($sformatf("requester %0d tag %0d granted in bank %0d, issued to bank %0d", r, head.tag, b, head.bank));
              end
              if (in_flight[b][head.row]) begin
                fail($sformatf("read of bank %0d row %0d passed a pending read-modify-write", b, head.row));
              end
              word.compare = known[b][head.row] && !head.first;
              word.bank = 4'(b);
              word.row = head.row;
              expected[r][expected_tail[r] % DEPTH] = word;
              expected_data[r][expected_tail[r] % DEPTH] = model[b][head.row];
              expected_tail[r]++;
              if (r < 2) begin
                in_flight[b][head.row] = 1;
              end
            end
          end
        end
        if (grant_onehot[b][6]) begin
          if (!dbg_valid || int'(dbg_bank) != b) begin
            fail($sformatf("bank %0d granted debug without a request", b));
          end else if (dbg_write) begin
            if (row_in_table(b, dbg_row)) begin
              fail($sformatf("debug write of bank %0d row %0d granted while the row has an entry", b, dbg_row));
            end
            model[b][dbg_row] = dbg_wdata;
            known[b][dbg_row] = 1;
          end else begin
            expect_t word;
            word.compare = known[b][dbg_row];
            word.bank = 4'(b);
            word.row = dbg_row;
            if (in_flight[b][dbg_row]) begin
              fail($sformatf("debug read of bank %0d row %0d passed a pending read-modify-write", b, dbg_row));
            end
            expected[4][expected_tail[4] % DEPTH] = word;
            expected_data[4][expected_tail[4] % DEPTH] = model[b][dbg_row];
            expected_tail[4]++;
          end
        end
        if (conflict_wait[b]) begin
          conflict_cycles[b]++;
        end
      end

      // macro writes
      for (int b = 0; b < BANKS; b++) begin
        if (sram_enable[b] && sram_write[b]) begin
          sram_shadow[b][sram_addr[b]] = sram_wdata[b];
          sram_writes[b][sram_addr[b]]++;
        end
      end

      // write-backs presented in the cycle that ends here
      for (int e = 0; e < 2; e++) begin
        if (wb_valid[e]) begin
          model[int'(wb_bank[e])][wb_row[e]] = wb_data[e];
          known[int'(wb_bank[e])][wb_row[e]] = 1;
          in_flight[int'(wb_bank[e])][wb_row[e]] = 0;
        end
      end

      // returns
      for (int q = 0; q < 5; q++) begin
        if (ret_valid[q]) begin
          expect_t returned;
          logic [63:0] returned_data;
          writeback_t job;
          if (expected_head[q] == expected_tail[q]) begin
            fail($sformatf("requester %0d returned a word nobody asked for", q));
          end else begin
            returned = expected[q][expected_head[q] % DEPTH];
            returned_data = expected_data[q][expected_head[q] % DEPTH];
            expected_head[q]++;
            if (returned.compare && ret_data[q] !== returned_data) begin
              fail($sformatf("requester %0d bank %0d row %0d returned %h, expected %h", q, returned.bank, returned.row, ret_data[q], returned_data));
            end
            if (q < 2) begin
              job.due = cycle + (random_delay ? $urandom_range(4, 1) : writeback_delay);
              job.bank = returned.bank;
              job.row = returned.row;
              writebacks[q][writeback_tail[q] % DEPTH] = job;
              writeback_data[q][writeback_tail[q] % DEPTH] = {$urandom, $urandom};
              writeback_tail[q]++;
            end
            if (q == 4) begin
              last_debug_read = ret_data[q];
              debug_waiting_data = 0;
            end
          end
        end
      end

      // engines issue write-backs in order
      for (int e = 0; e < 2; e++) begin
        if (!engine_hold[e] && writeback_head[e] != writeback_tail[e] && writebacks[e][writeback_head[e] % DEPTH].due <= cycle) begin
          writeback_t issued_job;
          issued_job = writebacks[e][writeback_head[e] % DEPTH];
          wb_data[e] <= writeback_data[e][writeback_head[e] % DEPTH];
          writeback_head[e]++;
          wb_valid[e] <= 1'b1;
          wb_bank[e] <= issued_job.bank;
          wb_row[e] <= issued_job.row;
        end else begin
          wb_valid[e] <= 1'b0;
        end
      end

      // requesters issue at most one request per bank
      for (int r = 0; r < 4; r++) begin
        if (issue_head[r] != issue_tail[r] && !bank_busy(r, issue_queue[r][issue_head[r] % DEPTH].bank) && outstanding_tail[r] - outstanding_head[r] < 16) begin
          read_t request;
          issued_t entry;
          request = issue_queue[r][issue_head[r] % DEPTH];
          issue_head[r]++;
          entry.tag = issue_tag[r];
          entry.bank = request.bank;
          entry.row = request.row;
          entry.first = request.first;
          outstanding[r][outstanding_tail[r] % DEPTH] = entry;
          outstanding_tail[r]++;
          rd_valid[r] <= 1'b1;
          rd_bank[r] <= request.bank;
          rd_row[r] <= request.row;
          rd_tag[r] <= issue_tag[r];
          if (r < 2) begin
            rd_first[r] <= request.first;
          end
          issue_tag[r] = issue_tag[r] + 5'd1;
        end else begin
          rd_valid[r] <= 1'b0;
        end
      end

      // debug port: held until granted, then low for a cycle
      if (dbg_valid) begin
        if (|dbg_granted) begin
          dbg_valid <= 1'b0;
          debug_low = 1;
        end
      end else if (debug_low > 0) begin
        debug_low--;
      end else if (!debug_waiting_data && debug_head != debug_tail) begin
        debug_t command;
        command = debug_queue[debug_head % DEPTH];
        dbg_valid <= 1'b1;
        dbg_write <= command.write;
        dbg_bank <= command.bank;
        dbg_row <= command.row;
        dbg_wdata <= debug_data[debug_head % DEPTH];
        debug_head++;
        debug_waiting_data = !command.write;
      end
    end
  end

  // test helpers
  task automatic read(input int r, input int bank, input int row, input bit first = 0);
    read_t item;
    item.bank = 4'(bank);
    item.row = 9'(row);
    item.first = first;
    issue_queue[r][issue_tail[r] % DEPTH] = item;
    issue_tail[r]++;
  endtask

  task automatic debug(input bit write, input int bank, input int row, input logic [63:0] data = '0);
    debug_t item;
    item.write = write;
    item.bank = 4'(bank);
    item.row = 9'(row);
    debug_queue[debug_tail % DEPTH] = item;
    debug_data[debug_tail % DEPTH] = data;
    debug_tail++;
  endtask

  function automatic bit quiet();
    for (int r = 0; r < 4; r++) begin
      if (issue_head[r] != issue_tail[r] || outstanding_head[r] != outstanding_tail[r]) begin
        return 0;
      end
    end
    for (int q = 0; q < 5; q++) begin
      if (expected_head[q] != expected_tail[q]) begin
        return 0;
      end
    end
    for (int e = 0; e < 2; e++) begin
      if (writeback_head[e] != writeback_tail[e] || wb_valid[e]) begin
        return 0;
      end
    end
    if (debug_head != debug_tail || dbg_valid || debug_waiting_data) begin
      return 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (table_valid[b] != '0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic settle(input string name, input int limit = 400);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!quiet() && waited < limit);
    repeat (4) @(negedge clk);
    if (!quiet()) begin
      fail($sformatf("%s: bank did not drain within %0d cycles", name, limit));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      fail(text);
    end
  endtask

  // directed cases
  task automatic case_read_and_write_back();
    debug(1, 0, 5, 64'h0123_4567_89ab_cdef);
    settle("debug write");
    read(2, 0, 5);
    read(0, 0, 5);
    settle("read");
    check(sram_shadow[0][5] === model[0][5] && known[0][5], "write-back did not reach the macro");
    check(sram_writes[0][5] == 2, $sformatf("row 5 written %0d times, expected 2", sram_writes[0][5]));
    debug(0, 0, 5);
    settle("debug read");
    check(last_debug_read === model[0][5], "debug read after write-back");
    check(grant_count[0][2] == 1, "write-back 0 not granted exactly once");
  endtask

  task automatic case_forward();
    int writes_before;
    int reads_before;
    debug(1, 0, 7, 64'h7777);
    settle("forward setup");
    writes_before = sram_writes[0][7];
    reads_before = grant_count[0][4];
    engine_hold[0] = 1;
    read(0, 0, 7);
    wait_cycles(12);
    read(2, 0, 7);
    wait_cycles(8);
    check(request_pending[0][2], "decoder read did not wait on the reserved entry");
    check(grant_count[0][4] == reads_before, "decoder read granted while the entry had no data");
    engine_hold[0] = 0;
    settle("forward");
    // the decoder read must have been served from the entry, ahead of the write-back
    check(last_grant_cycle[0][4] < last_grant_cycle[0][2], "write-back went ahead of a read with the table not full");
    check(sram_writes[0][7] == writes_before + 1, "forwarding case wrote row 7 more than once");
  endtask

  task automatic case_takeover();
    int writes_before;
    debug(1, 0, 9, 64'h9999);
    settle("takeover setup");
    writes_before = sram_writes[0][9];
    engine_hold[0] = 1;
    engine_hold[1] = 1;
    read(0, 0, 9);
    wait_cycles(10);
    read(1, 0, 9);
    wait_cycles(6);
    check(request_pending[0][1], "second combine read did not wait on the reserved entry");
    engine_hold[0] = 0;
    wait_cycles(12);
    check(!request_pending[0][1], "second combine read not granted after the data arrived");
    check($countones(table_valid[0]) == 1, "takeover used a second entry");
    check(sram_writes[0][9] == writes_before, "the older write-back reached the macro after the takeover");
    engine_hold[1] = 0;
    settle("takeover");
    check(sram_writes[0][9] == writes_before + 1, $sformatf("row 9 written %0d times after takeover, expected 1", sram_writes[0][9] - writes_before));
    check(sram_shadow[0][9] === model[0][9], "row 9 does not hold the last write-back");
  endtask

  task automatic case_table_full();
    int granted_wb;
    for (int row = 20; row < 24; row++) begin
      debug(1, 0, row, 64'(row));
    end
    settle("full setup");
    engine_hold[0] = 1;
    for (int row = 20; row < 24; row++) begin
      read(0, 0, row);
    end
    read(0, 0, 24);
    wait_cycles(20);
    check(table_valid[0] == 4'b1111, "table not full after four combine reads");
    check(request_pending[0][0], "combine read did not wait on a full table");
    // a decoder read on row 20 waits until row 20 gets its data, then meets the write-back
    read(3, 0, 20);
    wait_cycles(6);
    check(request_pending[0][3], "decoder read did not wait on the reserved entry");
    granted_wb = grant_count[0][2];
    engine_hold[0] = 0;
    @(negedge clk);
    while (grant_count[0][2] == granted_wb) begin
      @(negedge clk);
    end
    check(request_pending[0][3] || last_grant_cycle[0][5] >= last_grant_cycle[0][2], "decoder read went ahead of an urgent write-back");
    settle("table full");
  endtask

  task automatic case_debug_write_waits();
    int writes_before;
    int debug_before;
    debug_before = grant_count[1][6];
    engine_hold[0] = 1;
    read(0, 1, 50);
    wait_cycles(10);
    debug(1, 1, 50, 64'hdebd_ebde_bdeb_debd);
    wait_cycles(20);
    check(grant_count[1][6] == debug_before, "debug write granted with an entry on its row");
    writes_before = sram_writes[1][50];
    engine_hold[0] = 0;
    settle("debug write wait");
    check(sram_shadow[1][50] === 64'hdebd_ebde_bdeb_debd, "debug write lost behind the write-back");
    check(sram_writes[1][50] == writes_before + 2, "expected the write-back then the debug write");
    debug(0, 1, 50);
    settle("debug read back");
    check(last_debug_read === 64'hdebd_ebde_bdeb_debd, "debug read back");
  endtask

  task automatic case_tag_order();
    int bank1_grants;
    debug(1, 0, 60, 64'h6060);
    debug(1, 1, 3, 64'h0303);
    settle("tag setup");
    engine_hold[1] = 1;
    read(1, 0, 60);
    wait_cycles(10);
    bank1_grants = grant_count[1][4];
    read(2, 0, 60);
    read(2, 1, 3);
    wait_cycles(16);
    check(request_pending[1][2], "later tag not waiting in the free bank");
    check(grant_count[1][4] == bank1_grants, "later tag granted ahead of an earlier one");
    engine_hold[1] = 0;
    settle("tag order");
    check(grant_count[1][4] == bank1_grants + 1, "later tag never granted");
  endtask

  task automatic case_conflict();
    int idle_count;
    settle("conflict setup");
    wait_cycles(4);
    idle_count = conflict_cycles[0];
    wait_cycles(10);
    check(conflict_cycles[0] == idle_count, "conflict bit set in an idle bank");
    read(0, 0, 100, 1);
    read(2, 0, 101);
    read(3, 0, 102);
    settle("conflict");
    check(conflict_cycles[0] >= idle_count + 2, $sformatf("conflict bit set %0d times for three reads in one cycle", conflict_cycles[0] - idle_count));
  endtask

  task automatic case_random(input int count);
    for (int b = 0; b < BANKS; b++) begin
      for (int row = 0; row < 16; row++) begin
        read(row % 2, b, row, 1);
      end
    end
    settle("random setup", 1000);
    random_delay = 1;
    for (int n = 0; n < count; n++) begin
      int r;
      r = $urandom_range(3, 0);
      read(r, $urandom_range(BANKS - 1, 0), $urandom_range(15, 0), (r < 2) && ($urandom_range(9, 0) == 0));
      if ($urandom_range(49, 0) == 0) begin
        debug(1'($urandom_range(1, 0)), $urandom_range(BANKS - 1, 0), $urandom_range(15, 0), {$urandom, $urandom});
      end
      if ($urandom_range(3, 0) == 0) begin
        @(negedge clk);
      end
    end
    settle("random", 4000);
    random_delay = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int row = 0; row < 16; row++) begin
        read(2, b, row);
        check(!known[b][row] || sram_shadow[b][row] === model[b][row], $sformatf("bank %0d row %0d holds a stale word", b, row));
      end
    end
    settle("random read back", 1000);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int r = 0; r < 4; r++) begin
      issue_tag[r] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    case_read_and_write_back();
    case_forward();
    case_takeover();
    case_table_full();
    case_debug_write_waits();
    case_tag_order();
    case_conflict();
    case_random(3000);

    $display("grants bank 0: %p", grant_count[0]);
    $display("grants bank 1: %p", grant_count[1]);
    $display("conflict cycles: %p", conflict_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
