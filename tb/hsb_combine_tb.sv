`timescale 1ns / 1ps

`ifndef HSB_BANKS
`define HSB_BANKS 8
`endif

module hsb_combine_tb;

  localparam int BANKS = `HSB_BANKS;
  localparam int ROWS = 512;
  localparam int LATENCY_LIMIT = 8;
  localparam int PERIOD_PS = 8695;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #(PERIOD_PS / 2 * 1ps) clk = ~clk;

  // pins
  logic        llr_valid = 1'b0;
  logic        llr_ready;
  logic [95:0] llr_data = '0;
  logic [3:0]  llr_process = '0;
  logic [1:0]  llr_rv = '0;
  logic        llr_first = 1'b0;
  logic        llr_sop = 1'b0;

  // between the units
  logic        ingress_enable;
  logic        engine_enable;
  logic        ingress_clk;
  logic        engine_clk;
  logic        beat_valid;
  logic [95:0] beat_data;
  logic [3:0]  table_process;
  logic [1:0]  table_rv;
  logic [64:0] table_entry;
  logic [64:0] beat_entry;
  logic        beat_first;
  logic        beat_sop;
  logic        beat_take;
  logic [4:0]  accept_count;
  logic [12:0] table_base;
  logic [12:0] table_size;
  logic [12:0] table_start;
  logic [12:0] table_base_position;
  logic [12:0] table_start_position;
  logic [3:0]  addr_bank;
  logic [8:0]  addr_row;
  logic        addr_first;

  logic        rd_valid;
  logic [3:0]  rd_bank;
  logic [8:0]  rd_row;
  logic [4:0]  rd_tag;
  logic        rd_first;
  logic [4:0]  next_tag;
  logic        ret_valid;
  logic [63:0] ret_data;
  logic        wb_valid;
  logic [3:0]  wb_bank;
  logic [8:0]  wb_row;
  logic [63:0] wb_data;

  // clock gates, as latch and AND
  logic ingress_latch;
  logic engine_latch;

  always_latch begin
    if (!clk) begin
      ingress_latch = ingress_enable;
      engine_latch = engine_enable;
    end
  end

  assign ingress_clk = clk & ingress_latch;
  assign engine_clk = clk & engine_latch;

  hsb_ingress u_ingress (
    .clk          (ingress_clk),
    .rst_n        (rst_n),
    .clock_enable (ingress_enable),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data),
    .llr_process  (llr_process),
    .llr_rv       (llr_rv),
    .llr_first    (llr_first),
    .llr_sop      (llr_sop),
    .table_process (table_process),
    .table_rv     (table_rv),
    .table_entry  (table_entry),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_first   (beat_first),
    .beat_sop     (beat_sop),
    .beat_entry   (beat_entry),
    .beat_take    (beat_take),
    .accept_count (accept_count)
  );

  hsb_addr_gen #(
    .BANKS (BANKS)
  ) u_addr_gen (
    .clk       (engine_clk),
    .rst_n     (rst_n),
    .advance   (beat_take),
    .load      (beat_sop),
    .base           (beat_entry[12:0]),
    .base_position  (beat_entry[51:39]),
    .start_position (beat_entry[64:52]),
    .size           (beat_entry[25:13]),
    .start          (beat_entry[38:26]),
    .first          (beat_first),
    .bank           (addr_bank),
    .row            (addr_row),
    .first_lap      (addr_first)
  );

  hsb_combine #(
    .BANKS (BANKS)
  ) u_combine (
    .clk          (engine_clk),
    .rst_n        (rst_n),
    .clock_enable (engine_enable),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_take    (beat_take),
    .addr_bank    (addr_bank),
    .addr_row     (addr_row),
    .addr_first   (addr_first),
    .rd_valid     (rd_valid),
    .rd_bank      (rd_bank),
    .rd_row       (rd_row),
    .rd_tag       (rd_tag),
    .rd_first     (rd_first),
    .next_tag     (next_tag),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .wb_valid     (wb_valid),
    .wb_bank      (wb_bank),
    .wb_row       (wb_row),
    .wb_data      (wb_data)
  );

  // process table
  logic [12:0] proc_base [16];
  logic [12:0] proc_size [16];
  logic [12:0] proc_start [16][4];

  assign table_base = proc_base[table_process];
  assign table_size = proc_size[table_process];
  assign table_start = proc_start[table_process][table_rv];

  // {row, bank} of the base and of the first word, as the register file stores them for a bank
  // count that is not a power of two
  function automatic logic [12:0] position_of(int word);
    return {9'(word / BANKS), 4'(word % BANKS)};
  endfunction

  assign table_base_position = position_of(int'(table_base));
  assign table_start_position = position_of(int'(table_base) + int'(table_start));
  assign table_entry = {table_start_position, table_base_position, table_start, table_size, table_base};

  int errors = 0;

  task automatic fail(string message);
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    errors++;
  endtask

  // bank stand-in
  // Two request registers per bank, the second behind the first. The first is granted in tag order
  // one cycle after it is loaded and returned three cycles after the grant. A read waits while an
  // earlier read of its word has not been written back.
  logic [63:0] memory [BANKS][ROWS];
  logic        request_valid [BANKS];
  logic        request_seen [BANKS];
  logic [8:0]  request_row [BANKS];
  logic [4:0]  request_tag [BANKS];
  logic        queue_valid [BANKS];
  logic [8:0]  queue_row [BANKS];
  logic [4:0]  queue_tag [BANKS];
  int          in_flight [BANKS][ROWS];
  logic        access_valid;
  logic [63:0] access_data;
  logic        capture_valid;
  logic [63:0] capture_data;
  int          stall_percent = 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_tag <= '0;
      access_valid <= 1'b0;
      capture_valid <= 1'b0;
      ret_valid <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        request_valid[b] <= 1'b0;
        request_seen[b] <= 1'b0;
        queue_valid[b] <= 1'b0;
      end
    end else begin
      automatic logic granted = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        automatic logic head_free = !request_valid[b];
        automatic logic arrive = rd_valid && (rd_bank == 4'(b));
        if (request_valid[b] && request_seen[b] && (request_tag[b] == next_tag) && !granted
            && (in_flight[b][request_row[b]] == 0) && ($urandom_range(99) >= stall_percent)) begin
          granted = 1'b1;
          head_free = 1'b1;
          request_valid[b] <= 1'b0;
          request_seen[b] <= 1'b0;
          in_flight[b][request_row[b]] = in_flight[b][request_row[b]] + 1;
          access_data <= memory[b][request_row[b]];
        end else if (request_valid[b]) begin
          request_seen[b] <= 1'b1;
        end
        if (arrive && !head_free && queue_valid[b]) begin
          fail("third request in one bank");
        end
        if (head_free && queue_valid[b]) begin
          request_valid[b] <= 1'b1;
          request_seen[b] <= 1'b0;
          request_row[b] <= queue_row[b];
          request_tag[b] <= queue_tag[b];
          queue_valid[b] <= arrive;
        end else if (head_free && arrive) begin
          request_valid[b] <= 1'b1;
          request_seen[b] <= 1'b0;
          request_row[b] <= rd_row;
          request_tag[b] <= rd_tag;
        end else if (arrive) begin
          queue_valid[b] <= 1'b1;
        end
        if (arrive) begin
          queue_row[b] <= rd_row;
          queue_tag[b] <= rd_tag;
        end
      end
      if (granted) begin
        next_tag <= next_tag + 5'd1;
      end
      access_valid <= granted;
      capture_valid <= access_valid;
      capture_data <= access_data;
      ret_valid <= capture_valid;
      ret_data <= capture_data;
      if (wb_valid) begin
        memory[wb_bank][wb_row] <= wb_data;
        in_flight[wb_bank][wb_row] = in_flight[wb_bank][wb_row] - 1;
      end
    end
  end

  // reference model
  typedef struct {
    int          accepted;
    logic [3:0]  bank;
    logic [8:0]  row;
    logic [63:0] data;
  } expected_t;

  expected_t   expected [$];
  logic [63:0] model_memory [BANKS * ROWS];
  logic        model_written [BANKS * ROWS];
  int          model_offset = 0;
  int          model_since_sop = 0;
  int          model_process = 0;
  logic        model_first = 1'b0;
  int          latency_max = 0;
  int          write_backs = 0;
  bit          measuring = 1'b1;

  function automatic logic [3:0] model_lane(logic [5:0] llr, logic [3:0] stored);
    int l;
    int s;
    int c;
    int m;
    l = int'($signed(llr));
    s = int'($signed(stored));
    c = l + 4 * s;
    if (c > 31) c = 31;
    if (c < -31) c = -31;
    m = ((c < 0 ? -c : c) + 2) / 4;
    if (m > 7) m = 7;
    return 4'(c < 0 ? -m : m);
  endfunction

  task automatic model_beat(logic [95:0] data, logic [3:0] process, logic [1:0] rv, logic first, logic sop);
    expected_t   entry;
    int          word;
    logic [63:0] stored;
    logic [63:0] result;
    bit          first_lap;
    if (sop) begin
      model_process = process;
      model_first = first;
      model_offset = proc_start[process][rv];
      model_since_sop = 0;
    end else begin
      model_offset = (model_offset + 1) % proc_size[model_process];
    end
    first_lap = model_first && (model_since_sop < proc_size[model_process]);
    model_since_sop++;
    word = proc_base[model_process] + model_offset;
    stored = model_written[word] ? model_memory[word] : memory[word % BANKS][word / BANKS];
    if (first_lap) begin
      stored = '0;
    end
    for (int lane = 0; lane < 16; lane++) begin
      result[4*lane +: 4] = model_lane(data[6*lane +: 6], stored[4*lane +: 4]);
    end
    model_memory[word] = result;
    model_written[word] = 1'b1;
    entry.accepted = cycle;
    entry.bank = 4'(word % BANKS);
    entry.row = 9'(word / BANKS);
    entry.data = result;
    expected.push_back(entry);
  endtask

  // accept and write-back checks
  always @(posedge clk) begin
    if (rst_n) begin
      if (llr_valid && llr_ready) begin
        model_beat(llr_data, llr_process, llr_rv, llr_first, llr_sop);
      end
      if (wb_valid) begin
        if (expected.size() == 0) begin
          fail("write-back without a beat");
        end else begin
          automatic expected_t entry = expected.pop_front();
          automatic int latency = cycle - 1 - entry.accepted;
          write_backs++;
          if ((wb_bank != entry.bank) || (wb_row != entry.row)) begin
            fail($sformatf("write-back %0d to bank %0d row %0d, expected bank %0d row %0d", write_backs, wb_bank, wb_row, entry.bank, entry.row));
          end else if (wb_data !== entry.data) begin
            fail($sformatf("write-back %0d data %h, expected %h", write_backs, wb_data, entry.data));
          end
          if (measuring && (latency > latency_max)) begin
            latency_max = latency;
          end
        end
      end
    end
    cycle++;
  end

  // stimulus
  int gap_percent = 0;

  task automatic send(logic [3:0] process, logic [1:0] rv, logic first, int beats);
    for (int i = 0; i < beats; i++) begin
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
      end
      llr_valid <= 1'b1;
      for (int lane = 0; lane < 16; lane++) begin
        llr_data[6*lane +: 6] <= 6'($urandom);
      end
      llr_process <= (i == 0) ? process : 4'($urandom);
      llr_rv <= (i == 0) ? rv : 2'($urandom);
      llr_first <= (i == 0) ? first : 1'($urandom);
      llr_sop <= (i == 0);
      @(posedge clk);
      while (!llr_ready) begin
        @(posedge clk);
      end
      @(negedge clk);
      llr_valid <= 1'b0;
    end
  endtask

  task automatic drain();
    int idle = 0;
    while ((expected.size() != 0) && (idle < 200)) begin
      @(posedge clk);
      idle++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d write-backs missing", expected.size()));
    end
    @(negedge clk);
  endtask

  task automatic set_process(int process, int base, int size, int start1, int start2, int start3);
    proc_base[process] = 13'(base);
    proc_size[process] = 13'(size);
    proc_start[process][0] = '0;
    proc_start[process][1] = 13'(start1);
    proc_start[process][2] = 13'(start2);
    proc_start[process][3] = 13'(start3);
  endtask

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        memory[b][r] = {$urandom, $urandom};
        in_flight[b][r] = 0;
      end
    end
    for (int w = 0; w < BANKS * ROWS; w++) begin
      model_written[w] = 1'b0;
    end
    for (int p = 0; p < 16; p++) begin
      set_process(p, 0, 1, 0, 0, 0);
    end
    set_process(2, 3, 13, 5, 9, 12);
    set_process(5, 100, 40, 11, 17, 39);
    set_process(9, 3001, 301, 100, 200, 300);
    for (int p = 10; p < 16; p++) begin
      set_process(p, 500 + 16 * p, p - 9, 0, (p - 9) / 2, p - 10);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // no contention: latency
    send(4'd9, 2'd0, 1'b1, 240);
    send(4'd9, 2'd1, 1'b0, 120);
    drain();
    measuring = 1'b0;

    // laps that meet their own write-backs
    send(4'd2, 2'd0, 1'b1, 20);
    send(4'd2, 2'd1, 1'b0, 26);
    send(4'd5, 2'd2, 1'b1, 40);
    send(4'd5, 2'd3, 1'b0, 45);
    drain();

    // gaps and stalls, first transmissions beyond one lap
    gap_percent = 20;
    stall_percent = 30;
    send(4'd9, 2'd0, 1'b1, 450);
    send(4'd9, 2'd2, 1'b0, 120);
    for (int i = 0; i < 12; i++) begin
      send(4'd2, 2'($urandom), 1'($urandom), $urandom_range(40, 1));
      send(4'd5, 2'($urandom), 1'($urandom), $urandom_range(60, 1));
    end
    drain();

    // sizes below the bank count
    for (int p = 10; p < 16; p++) begin
      send(4'(p), 2'd0, 1'b1, 2 * (p - 9) + 1);
      send(4'(p), 2'($urandom), 1'b0, 3 * (p - 9));
    end
    gap_percent = 0;
    stall_percent = 0;
    for (int p = 10; p < 16; p++) begin
      send(4'(p), 2'd3, 1'b0, 17);
    end
    drain();

    // stored words against the model
    for (int w = 0; w < BANKS * ROWS; w++) begin
      if (model_written[w] && (memory[w % BANKS][w / BANKS] !== model_memory[w])) begin
        fail($sformatf("word %0d holds %h, expected %h", w, memory[w % BANKS][w / BANKS], model_memory[w]));
      end
    end

    $display("FIGURE combine_latency_cycles %0d", latency_max);
    $display("FIGURE combine_write_backs %0d", write_backs);
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("combine latency %0d above %0d", latency_max, LATENCY_LIMIT));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(2ms);
    fail("watchdog");
    $finish;
  end

endmodule
