`timescale 1ns/1ps

// the same defines that size the design
`ifndef HSB_BANKS
`define HSB_BANKS 8
`endif
`ifndef HSB_SCAN_CHAINS
`define HSB_SCAN_CHAINS 27
`endif

module hsb_tb;
  import hsb_model::*;

  localparam int BANKS = `HSB_BANKS;
  localparam int SCAN_CHAINS = `HSB_SCAN_CHAINS;
  localparam int START_BITS = $clog2(BANKS * ROWS);
  localparam int ERROR_LIMIT = 10;
  localparam int REG_TIMEOUT = 400;
  localparam real REG_PERIOD_NS = 25.0;

  localparam logic [7:0] PROC_BASE = 8'h00;
  localparam logic [7:0] PROC_SIZE = 8'h10;
  localparam logic [7:0] PROC_START1 = 8'h20;
  localparam logic [7:0] PROC_START23 = 8'h30;
  localparam logic [7:0] CONFLICT = 8'h40;
  localparam logic [7:0] COUNTER_CLEAR = 8'h50;
  localparam logic [7:0] DEBUG_ADDR = 8'h51;
  localparam logic [7:0] DEBUG_WDATA_LO = 8'h52;
  localparam logic [7:0] DEBUG_WDATA_HI = 8'h53;
  localparam logic [7:0] DEBUG_RDATA_LO = 8'h54;
  localparam logic [7:0] DEBUG_RDATA_HI = 8'h55;
  localparam logic [7:0] DEBUG_CMD = 8'h56;
  localparam logic [7:0] STATUS = 8'h57;

  localparam int LLR_RANDOM = 0;
  localparam int LLR_EXTREME = 1;
  localparam int LLR_ZERO = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_ALTERNATE = 3;

  typedef struct packed {
    logic [95:0] data;
    logic [3:0] process;
    logic [1:0] rv;
    logic first;
    logic sop;
    logic [7:0] gap;
  } beat_t;

  typedef struct packed {
    logic [3:0] process;
    logic [12:0] start;
    logic [12:0] length;
    logic [7:0] gap;
    logic triggered;
    logic layer;
    logic [31:0] after;
  } command_t;

  // stimulus and reporting live in classes, because the simulator compiles a method once but
  // copies a module function into every place that calls it

  class run_report;
    string test_name;
    int errors;

    function new();
      test_name = "";
      errors = 0;
    endfunction

    // a failing run also ends with a nonzero exit status
    function void finish();
      if (errors == 0) begin
        $display("BENCH PASS");
        $finish;
        return;
      end
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $fatal(1);
    endfunction

    function void fail(string text, longint cycle);
      errors++;
      if (cycle < 0)
        $display("ERROR at %0.3f ns: %s", $realtime, text);
      else
        $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, cycle, text);
      if (errors >= ERROR_LIMIT)
        finish();
    endfunction
  endclass

  class stimulus_source;
    longint state;
    hsb_reference model;
    run_report report;
    beat_t llr_queue [2][$];
    command_t cmd_queue [2][$];

    function new(int seed, run_report log);
      state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);
      model = null;
      report = log;
    endfunction

    // xorshift, the same sequence in every simulator
    function logic [31:0] random32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int random_range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(random32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function logic [95:0] random_llr(int kind);
      logic [95:0] word;
      int value;
      word = '0;
      for (int i = 0; i < LANES; i++) begin
        case (kind)
          LLR_ZERO: value = 0;
          LLR_EXTREME: value = chance(50) ? random_range(-32, -26) : random_range(26, 31);
          default: value = random_range(-32, 31);
        endcase
        word[6*i +: 6] = value[5:0];
      end
      return word;
    endfunction

    function void send_words(int layer, int process, int rv, bit first, logic [95:0] words[$], int gap_percent, int lead = 0);
      beat_t beat;
      if (first && words.size() < model.proc_size[process]) begin
        report.fail($sformatf("stimulus checker: first transmission of %0d words into process %0d of size %0d refused",
                              words.size(), process, model.proc_size[process]), -1);
        return;
      end
      foreach (words[i]) begin
        beat.data = words[i];
        beat.process = process[3:0];
        beat.rv = rv[1:0];
        beat.first = first;
        beat.sop = (i == 0);
        beat.gap = (i == 0) ? lead[7:0] : (chance(gap_percent) ? random_range(1, 3) : 0);
        llr_queue[layer].push_back(beat);
      end
    endfunction

    function void send(int layer, int process, int rv, bit first, int length, int gap_percent = 0, int kind = LLR_RANDOM, int lead = 0);
      logic [95:0] words[$];
      for (int i = 0; i < length; i++)
        words.push_back(random_llr((kind == LLR_RANDOM && chance(10)) ? LLR_EXTREME : kind));
      send_words(layer, process, rv, first, words, gap_percent, lead);
    endfunction

    function void command(int port, int process, int start, int length, int gap = 0);
      command_after(port, process, start, length, 0, 0, gap);
    endfunction

    // the command waits until the layer has accepted beats_accepted beats in total, then gap cycles
    function void command_after(int port, int process, int start, int length, int layer, longint beats_accepted, int gap = 0);
      command_t entry;
      entry.process = process[3:0];
      entry.start = start[12:0];
      entry.length = length[12:0];
      entry.gap = gap[7:0];
      entry.triggered = (beats_accepted > 0);
      entry.layer = layer[0];
      entry.after = beats_accepted[31:0];
      cmd_queue[port].push_back(entry);
    endfunction
  endclass

  // clocks and resets

  real period_ns;
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;

  initial begin
    period_ns = 8.695;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("core clock period %0.3f ns", period_ns);
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // the register clock starts off the core clock's edges and drifts against it
  initial begin
    clk_reg = 1'b0;
    #3.3;
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  // pins

  logic llr_valid [2];
  logic [95:0] llr_data [2];
  logic [3:0] llr_process [2];
  logic [1:0] llr_rv [2];
  logic llr_first [2];
  logic llr_sop [2];
  logic llr_ready [2];

  logic cmd_valid [2];
  logic [3:0] cmd_process [2];
  logic [START_BITS-1:0] cmd_start [2];
  logic [12:0] cmd_length [2];
  logic cmd_ready [2];

  logic out_valid [2];
  logic [63:0] out_data [2];
  logic out_last [2];
  logic out_ready [2];

  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  hsb dut (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .llr0_valid       (llr_valid[0]),
    .llr0_ready       (llr_ready[0]),
    .llr0_data        (llr_data[0]),
    .llr0_process     (llr_process[0]),
    .llr0_rv          (llr_rv[0]),
    .llr0_first       (llr_first[0]),
    .llr0_sop         (llr_sop[0]),
    .llr1_valid       (llr_valid[1]),
    .llr1_ready       (llr_ready[1]),
    .llr1_data        (llr_data[1]),
    .llr1_process     (llr_process[1]),
    .llr1_rv          (llr_rv[1]),
    .llr1_first       (llr_first[1]),
    .llr1_sop         (llr_sop[1]),
    .dec0_cmd_valid   (cmd_valid[0]),
    .dec0_cmd_ready   (cmd_ready[0]),
    .dec0_cmd_process (cmd_process[0]),
    .dec0_cmd_start   (cmd_start[0]),
    .dec0_cmd_length  (cmd_length[0]),
    .dec0_out_valid   (out_valid[0]),
    .dec0_out_ready   (out_ready[0]),
    .dec0_out_data    (out_data[0]),
    .dec0_out_last    (out_last[0]),
    .dec1_cmd_valid   (cmd_valid[1]),
    .dec1_cmd_ready   (cmd_ready[1]),
    .dec1_cmd_process (cmd_process[1]),
    .dec1_cmd_start   (cmd_start[1]),
    .dec1_cmd_length  (cmd_length[1]),
    .dec1_out_valid   (out_valid[1]),
    .dec1_out_ready   (out_ready[1]),
    .dec1_out_data    (out_data[1]),
    .dec1_out_last    (out_last[1]),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // bench state

  hsb_reference model;
  string test_name;
  run_report report;
  stimulus_source source;
  bit checks_on;
  longint cycle;
  longint cycle_limit;

  bit llr_busy [2];
  beat_t llr_now [2];
  int llr_wait [2];
  bit llr_wait_loaded [2];
  longint llr_accepted [2];
  longint llr_stalled [2];
  bit sop_taken [2];
  longint sop_skidded [2];
  longint sop_accepted [2];
  longint sop_cycle [2];

  bit cmd_busy [2];
  command_t cmd_now [2];
  int cmd_wait [2];
  bit cmd_wait_loaded [2];
  longint cmd_accepted [2];

  int ready_mode [2];
  int ready_percent [2];
  int ready_phase [2];
  bit ready_next [2];
  longint words_out [2];
  longint first_word_cycle [2];
  longint last_word_cycle [2];
  bit out_stalled [2];
  logic [64:0] out_held [2];

  bit flush_request;
  bit capture_words;
  logic [63:0] captured [int];
  bit measure_latency;
  int latency_max;
  int latency_count;
  longint core_reset_reg_edges;

  // The longest run of cycles in which llr1_ready stays low under a valid beat, and the grants that
  // the watched bank gives its other requesters meanwhile, counted from the port traffic: each layer-0
  // word of the bank is a combine read and a write-back, each decoder-0 word of it a decoder read.
  int watch_bank;
  int watch_grants;
  longint stall_run;
  longint stall_run_grants;
  longint stall_longest;
  longint stall_longest_grants;
  bit hold_watch;
  int hold_latency;

  // one word followed through a test: the beats combined into it and the values read back
  int trace_address;
  logic [95:0] trace_beats[$];
  logic [63:0] trace_words[$];

  // Port activity, updated on the falling edge so that it is stable at the next rising edge. The
  // clock-gate checks that an extra bench binds into the design read unit_idle.
  localparam int PORT_SETTLE = 2;
  localparam int BLOCK_SETTLE = 32;
  int port_quiet [2];
  int block_quiet;
  bit unit_idle [6];

  // reporting

  function automatic void finish_run();
    report.finish();
  endfunction

  function automatic void fail(string text);
    report.fail(text, cycle);
  endfunction

  function automatic void note(string text);
    $display("note: %s", text);
  endfunction

  function automatic void set_ready(int port, int mode, int percent = 50);
    ready_mode[port] = mode;
    ready_percent[port] = percent;
    ready_phase[port] = 0;
  endfunction

  function automatic int llr_backlog(int layer);
    return source.llr_queue[layer].size() + (llr_busy[layer] ? 1 : 0);
  endfunction

  function automatic int cmd_backlog(int port);
    return source.cmd_queue[port].size() + (cmd_busy[port] ? 1 : 0);
  endfunction

  function automatic bit traffic_idle();
    for (int k = 0; k < 2; k++)
      if (llr_backlog(k) != 0 || cmd_backlog(k) != 0 || model.words_pending(k) != 0)
        return 0;
    return 1;
  endfunction

  // core domain: sample handshakes at the edge, drive the pins half a cycle later

  function automatic void core_checks();
    for (int k = 0; k < 2; k++) begin
      if ($isunknown({llr_ready[k], cmd_ready[k], out_valid[k]}))
        fail($sformatf("unknown handshake output: llr%0d_ready %b dec%0d_cmd_ready %b dec%0d_out_valid %b",
                       k, llr_ready[k], k, cmd_ready[k], k, out_valid[k]));
      if (rst_core_n === 1'b0 && (llr_ready[k] !== 1'b0 || cmd_ready[k] !== 1'b0 || out_valid[k] !== 1'b0))
        fail($sformatf("core in reset: llr%0d_ready %b dec%0d_cmd_ready %b dec%0d_out_valid %b, all expected 0",
                       k, llr_ready[k], k, cmd_ready[k], k, out_valid[k]));
      if (out_stalled[k] && rst_core_n === 1'b1 && (out_valid[k] !== 1'b1 || {out_last[k], out_data[k]} !== out_held[k]))
        fail($sformatf("dec%0d_out changed while stalled: valid %b last %b data %016h, held last %b data %016h",
                       k, out_valid[k], out_last[k], out_data[k], out_held[k][64], out_held[k][63:0]));
    end
  endfunction

  function automatic void llr_sample(int k);
    int address;
    if (llr_valid[k] === 1'b1 && llr_ready[k] !== 1'b1)
      llr_stalled[k]++;

    // ready falls right after an accept only when the beat went into the skid buffer
    if (sop_taken[k] && llr_ready[k] === 1'b0 && rst_core_n === 1'b1)
      sop_skidded[k]++;
    sop_taken[k] = 0;

    if (!(llr_busy[k] && llr_valid[k] === 1'b1 && llr_ready[k] === 1'b1))
      return;
    sop_taken[k] = llr_now[k].sop;
    if (llr_now[k].sop) begin
      sop_accepted[k]++;
      sop_cycle[k] = cycle;
    end
    if (model != null) begin
      address = model.accept_beat(k, llr_now[k].sop, llr_now[k].process, llr_now[k].rv, llr_now[k].first, llr_now[k].data, cycle);
      if (address >= 0 && address == trace_address)
        trace_beats.push_back(llr_now[k].data);
      if (k == 0 && address >= 0 && model.bank_of(address) == watch_bank)
        watch_grants += 2;
    end
    llr_accepted[k]++;
    llr_busy[k] = 0;
  endfunction

  function automatic void command_sample(int k);
    if (!(cmd_busy[k] && cmd_valid[k] === 1'b1 && cmd_ready[k] === 1'b1))
      return;
    if (model != null)
      model.decoder_command(k, cmd_now[k].process, cmd_now[k].start, cmd_now[k].length, cycle);
    cmd_accepted[k]++;
    cmd_busy[k] = 0;
  endfunction

  function automatic void output_sample(int k);
    expected_word word;
    int latency;

    if (out_valid[k] === 1'b1 && model != null) begin
      word = model.next_word(k);
      if (word != null && word.first && !word.latency_taken) begin
        word.latency_taken = 1;
        latency = int'(cycle - word.accept_cycle) - 1;
        if (measure_latency) begin
          latency_count++;
          if (latency > latency_max)
            latency_max = latency;
        end
        if (hold_watch && k == 1 && latency > hold_latency)
          hold_latency = latency;
      end
    end

    if (out_valid[k] === 1'b1 && out_ready[k] === 1'b1) begin
      words_out[k]++;
      if (first_word_cycle[k] < 0)
        first_word_cycle[k] = cycle;
      last_word_cycle[k] = cycle;
      word = (model != null) ? model.take_word(k) : null;
      if (word == null)
        fail($sformatf("dec%0d_out: word %016h last %b with no command outstanding", k, out_data[k], out_last[k]));
      else begin
        if (!word.state.allows(out_data[k]))
          fail($sformatf("dec%0d_out word %0d of its command (address %0d, bank %0d): expected %s, got %016h",
                         k, word.index, word.address, (word.address >= 0) ? model.bank_of(word.address) : -1,
                         word.state.show(), out_data[k]));
        if (capture_words && word.address >= 0)
          captured[word.address] = out_data[k];
        if (word.address >= 0 && word.address == trace_address)
          trace_words.push_back(out_data[k]);
        if (k == 0 && word.address >= 0 && model.bank_of(word.address) == watch_bank)
          watch_grants++;
        if (out_last[k] !== word.last)
          fail($sformatf("dec%0d_out_last on word %0d (address %0d): expected %b, got %b",
                         k, word.index, word.address, word.last, out_last[k]));
      end
    end

    out_stalled[k] = (out_valid[k] === 1'b1 && out_ready[k] !== 1'b1);
    out_held[k] = {out_last[k], out_data[k]};
  endfunction

  function automatic void stall_sample();
    if (llr_valid[1] === 1'b1 && llr_ready[1] !== 1'b1 && rst_core_n === 1'b1) begin
      stall_run++;
      stall_run_grants += watch_grants;
      if (stall_run > stall_longest) begin
        stall_longest = stall_run;
        stall_longest_grants = stall_run_grants;
      end
    end else begin
      stall_run = 0;
      stall_run_grants = 0;
    end
    watch_grants = 0;
  endfunction

  function automatic void llr_next(int k);
    if (llr_busy[k] || source.llr_queue[k].size() == 0)
      return;
    if (!llr_wait_loaded[k]) begin
      llr_wait[k] = source.llr_queue[k][0].gap;
      llr_wait_loaded[k] = 1;
    end
    if (llr_wait[k] > 0) begin
      llr_wait[k]--;
      return;
    end
    llr_now[k] = source.llr_queue[k].pop_front();
    llr_busy[k] = 1;
    llr_wait_loaded[k] = 0;
  endfunction

  function automatic void command_next(int k);
    if (cmd_busy[k] || source.cmd_queue[k].size() == 0)
      return;
    if (source.cmd_queue[k][0].triggered && llr_accepted[source.cmd_queue[k][0].layer] < source.cmd_queue[k][0].after)
      return;
    if (!cmd_wait_loaded[k]) begin
      cmd_wait[k] = source.cmd_queue[k][0].gap;
      cmd_wait_loaded[k] = 1;
    end
    if (cmd_wait[k] > 0) begin
      cmd_wait[k]--;
      return;
    end
    cmd_now[k] = source.cmd_queue[k].pop_front();
    cmd_busy[k] = 1;
    cmd_wait_loaded[k] = 0;
  endfunction

  function automatic void ready_step(int k);
    case (ready_mode[k])
      READY_RANDOM:
        ready_next[k] = source.chance(ready_percent[k]);
      READY_STALLS: begin
        if (ready_phase[k] == 0) begin
          ready_next[k] = !ready_next[k];
          ready_phase[k] = ready_next[k] ? source.random_range(5, 60) : source.random_range(80, 300);
        end
        ready_phase[k]--;
      end
      READY_ALTERNATE: begin
        ready_phase[k]++;
        ready_next[k] = (ready_phase[k] % (2 + k)) == 0;
      end
      default:
        ready_next[k] = 1'b1;
    endcase
  endfunction

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (checks_on)
      core_checks();
    for (int k = 0; k < 2; k++)
      llr_sample(k);
    for (int k = 0; k < 2; k++)
      command_sample(k);
    for (int k = 0; k < 2; k++)
      output_sample(k);
    stall_sample();
    if (flush_request) begin
      for (int k = 0; k < 2; k++) begin
        source.llr_queue[k].delete();
        llr_busy[k] = 0;
        llr_wait_loaded[k] = 0;
        source.cmd_queue[k].delete();
        cmd_busy[k] = 0;
        cmd_wait_loaded[k] = 0;
        out_stalled[k] = 0;
      end
      flush_request = 0;
    end
    for (int k = 0; k < 2; k++) begin
      llr_next(k);
      command_next(k);
      ready_step(k);
    end
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, cycle_limit));
      finish_run();
    end
  end

  // idle inputs carry random values, so that nothing is taken without its valid
  always @(negedge clk_core) begin
    for (int k = 0; k < 2; k++) begin
      llr_valid[k] = llr_busy[k];
      llr_data[k] = llr_busy[k] ? llr_now[k].data : source.random_llr(LLR_RANDOM);
      llr_process[k] = llr_busy[k] ? llr_now[k].process : source.random32();
      llr_rv[k] = llr_busy[k] ? llr_now[k].rv : source.random32();
      llr_first[k] = llr_busy[k] ? llr_now[k].first : source.random32();
      llr_sop[k] = llr_busy[k] ? llr_now[k].sop : source.random32();
      cmd_valid[k] = cmd_busy[k];
      cmd_process[k] = cmd_busy[k] ? cmd_now[k].process : source.random32();
      cmd_start[k] = cmd_busy[k] ? cmd_now[k].start[START_BITS-1:0] : source.random32();
      cmd_length[k] = cmd_busy[k] ? cmd_now[k].length : source.random32();
      out_ready[k] = ready_next[k];
    end

    // A decoder port with no command offered and no word owed is idle from its second quiet cycle,
    // once its command and output registers have emptied. The engines and ingress ports are idle once
    // nothing has moved at the LLR and decoder ports for 32 cycles, which covers the 7 cycles from
    // accept to write-back issue and the 24 in which the protocol model drains the banks.
    begin
      bit layers_active;
      layers_active = (rst_core_n !== 1'b1);
      for (int k = 0; k < 2; k++) begin
        if (rst_core_n !== 1'b1 || cmd_valid[k] === 1'b1 || cmd_ready[k] !== 1'b1 || out_valid[k] === 1'b1 ||
            (model != null && model.words_pending(k) != 0))
          port_quiet[k] = 0;
        else
          port_quiet[k]++;
        if (llr_valid[k] === 1'b1 || llr_ready[k] !== 1'b1 || port_quiet[k] == 0)
          layers_active = 1;
      end
      block_quiet = layers_active ? 0 : block_quiet + 1;
      for (int k = 0; k < 2; k++) begin
        unit_idle[k] = port_quiet[k] >= PORT_SETTLE;
        unit_idle[2 + k] = block_quiet >= BLOCK_SETTLE;
        unit_idle[4 + k] = block_quiet >= BLOCK_SETTLE;
      end
    end
  end

  // register port

  always @(posedge clk_reg) begin
    if (rst_core_n === 1'b0)
      core_reset_reg_edges++;
    else
      core_reset_reg_edges = 0;
    if (checks_on) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_ack === 1'b1 && reg_req !== 1'b1)
        fail($sformatf("reg_ack with no request standing (reg_addr %02h)", reg_addr));
      if (reg_ack !== 1'b1 && reg_rdata !== '0)
        fail($sformatf("reg_rdata %08h while reg_ack is low, expected 0", reg_rdata));
      // an acknowledge registered before rst_core_n fell shows at the first clk_reg edge after the
      // fall, and none later while it stays low
      if (core_reset_reg_edges > 1 && reg_ack === 1'b1)
        fail($sformatf("reg_ack %0d clk_reg edges into a core reset", core_reset_reg_edges));
    end
  end

  // one process owns the register pins and runs every access, so that each call site stays
  // small where the simulator inlines the tasks below
  bit reg_job_valid;
  bit reg_job_done;
  bit reg_job_write;
  logic [7:0] reg_job_address;
  logic [31:0] reg_job_data;
  logic [31:0] reg_job_result;
  longint reg_job_issue;
  int reg_job_hold;
  int reg_job_edges;

  initial begin
    int waited;
    reg_job_valid = 0;
    reg_job_done = 0;
    reg_job_hold = 0;
    forever begin
      wait (reg_job_valid);
      @(negedge clk_reg);
      reg_write = reg_job_write;
      reg_addr = reg_job_address;
      reg_wdata = reg_job_data;
      reg_req = 1'b1;
      reg_job_issue = cycle;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("register port hangs: no reg_ack %0d cycles after a %s of address %02h",
                         REG_TIMEOUT, reg_job_write ? "write" : "read", reg_job_address));
          finish_run();
        end
      end while (reg_ack !== 1'b1);
      reg_job_result = reg_rdata;
      reg_job_edges = waited;

      // a request left high after its acknowledge must not be taken again
      repeat (reg_job_hold) begin
        @(posedge clk_reg);
        if (reg_ack === 1'b1)
          fail($sformatf("second reg_ack for one access to address %02h with reg_req held high", reg_job_address));
      end
      reg_job_hold = 0;
      @(negedge clk_reg);
      reg_req = 1'b0;
      reg_write = source.random32();
      reg_addr = source.random32();
      reg_wdata = source.random32();
      reg_job_valid = 0;
      reg_job_done = 1;
    end
  end

  task automatic reg_raw(input bit write, input logic [7:0] address, input logic [31:0] data,
                         output logic [31:0] rdata, output longint issue_cycle);
    reg_job_write = write;
    reg_job_address = address;
    reg_job_data = data;
    reg_job_done = 0;
    reg_job_valid = 1;
    wait (reg_job_done);
    rdata = reg_job_result;
    issue_cycle = reg_job_issue;
  endtask

  task automatic reg_write_checked(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    longint issue_cycle;
    if (address == DEBUG_CMD && data == 2)
      model.debug_write_issued(cycle);
    reg_raw(1'b1, address, data, unused, issue_cycle);
    model.register_written(address, data, issue_cycle);
  endtask

  task automatic reg_read_checked(input logic [7:0] address, output logic [31:0] value);
    logic [31:0] expected;
    longint issue_cycle;
    reg_raw(1'b0, address, '0, value, issue_cycle);
    if (address == DEBUG_RDATA_LO || address == DEBUG_RDATA_HI) begin
      if (!model.debug_result.allows_half(value, address == DEBUG_RDATA_HI))
        fail($sformatf("register %02h read %08h, expected a half of %s", address, value, model.debug_result.show()));
    end else if (model.register_expected(address, expected) && value !== expected)
      fail($sformatf("register %02h read %08h, expected %08h", address, value, expected));
  endtask

  task automatic program_process(input int process, input int base, input int size,
                                 input int start1 = 0, input int start2 = 0, input int start3 = 0);
    reg_write_checked(PROC_BASE + process, base);
    reg_write_checked(PROC_SIZE + process, size);
    reg_write_checked(PROC_START1 + process, start1);
    reg_write_checked(PROC_START23 + process, (start3 << 16) | start2);
  endtask

  task automatic debug_write(input int address, input logic [63:0] data);
    reg_write_checked(DEBUG_ADDR, address);
    reg_write_checked(DEBUG_WDATA_LO, data[31:0]);
    reg_write_checked(DEBUG_WDATA_HI, data[63:32]);
    reg_write_checked(DEBUG_CMD, 2);
  endtask

  task automatic debug_read(input int address, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    reg_write_checked(DEBUG_ADDR, address);
    reg_write_checked(DEBUG_CMD, 1);
    reg_read_checked(DEBUG_RDATA_LO, low);
    reg_read_checked(DEBUG_RDATA_HI, high);
    data = {high, low};
    if (!model.debug_result.allows(data))
      fail($sformatf("debug read of address %0d (bank %0d): expected %s, got %016h",
                     address, model.bank_of(address), model.debug_result.show(), data));
  endtask

  task automatic read_conflicts(output longint counts[]);
    logic [31:0] value;
    counts = new[model.banks];
    for (int b = 0; b < model.banks; b++) begin
      reg_read_checked(CONFLICT + b, value);
      counts[b] = value;
    end
  endtask

  // waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_idle(input int limit = 20000);
    int waited;
    waited = 0;
    while (!traffic_idle()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic stalled for %0d cycles: llr0 %0d beats left (%0d accepted), llr1 %0d (%0d), dec0 %0d commands and %0d words left, dec1 %0d and %0d",
                       limit, llr_backlog(0), llr_accepted[0], llr_backlog(1), llr_accepted[1],
                       cmd_backlog(0), model.words_pending(0), cmd_backlog(1), model.words_pending(1)));
        finish_run();
      end
    end
  endtask

  // write-backs still in flight are given time to land before the next check
  task automatic wait_quiet(input int limit = 20000);
    wait_idle(limit);
    wait_cycles(40);
  endtask

  task automatic wait_beats(input int layer, input longint count, input int limit = 20000);
    int waited;
    waited = 0;
    while (llr_accepted[layer] < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("llr%0d: %0d beats accepted after %0d cycles, %0d expected", layer, llr_accepted[layer], limit, count));
        finish_run();
      end
    end
  endtask

  task automatic read_process(input int port, input int process);
    source.command(port, process, 0, model.proc_size[process]);
  endtask

  task automatic read_all(input int first_process, input int last_process);
    for (int p = first_process; p <= last_process; p++)
      if (model.proc_size[p] > 0)
        read_process(p % 2, p);
    wait_idle();
  endtask

  task automatic core_reset_assert();
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b0;
    model.core_reset();
    flush_request = 1;
  endtask

  // held past the crossing, so that no acknowledge is still on its way at the release
  task automatic core_reset_pulse();
    core_reset_assert();
    wait_cycles(24);
    @(posedge clk_core);
    #(period_ns / 2.0 + 0.5);
    rst_core_n = 1'b1;
  endtask

  // workload: all four streams at full rate

  task automatic test_workload();
    int region;
    int size;
    longint start_beats [2];
    longint start_words [2];
    longint window;
    int rate;
    int lowest;

    region = model.capacity / 4;
    size = (region - 8 < 400) ? region - 8 : 400;
    for (int p = 0; p < 4; p++)
      program_process(p, p * region + 3 * p, size, size / 4, size / 2, 3 * size / 4);

    source.send(0, 0, 0, 1, size);
    source.send(0, 2, 0, 1, size);
    source.send(1, 1, 0, 1, size);
    source.send(1, 3, 0, 1, size);
    for (int i = 0; i < 6; i++) begin
      source.send(0, 0, i % 4, 0, size);
      source.send(1, 1, (i + 2) % 4, 0, size);
    end
    for (int i = 0; i < 6; i++) begin
      source.command_after(0, 2, (i * 37) % size, size, 0, 2 * size);
      source.command_after(1, 3, (i * 53) % size, size, 1, 2 * size);
    end

    wait_beats(0, 2 * size + 100);
    wait_beats(1, 2 * size + 100);
    for (int k = 0; k < 2; k++) begin
      start_beats[k] = llr_accepted[k];
      start_words[k] = words_out[k];
    end
    window = 1500;
    wait_cycles(window);

    lowest = 1000;
    for (int k = 0; k < 2; k++) begin
      rate = int'((llr_accepted[k] - start_beats[k]) * 1000 / window);
      note($sformatf("llr%0d %0d words per 1000 cycles", k, rate));
      if (rate < lowest)
        lowest = rate;
      rate = int'((words_out[k] - start_words[k]) * 1000 / window);
      note($sformatf("dec%0d %0d words per 1000 cycles", k, rate));
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE sustained_rate_permille %0d", lowest);
    if (lowest < 800)
      fail($sformatf("sustained rate %0d permille, at least 800 required", lowest));
    wait_quiet();
  endtask

  // latency: one command at a time on an idle block

  task automatic test_latency();
    longint counts[];
    int lengths[3];

    for (int p = 0; p < 4; p++)
      program_process(p, p * 101 + p, 24, 5, 11, 17);
    source.send(0, 0, 0, 1, 24);
    source.send(0, 1, 0, 1, 24);
    source.send(1, 2, 0, 1, 24);
    source.send(1, 3, 0, 1, 24);
    wait_quiet();
    reg_write_checked(COUNTER_CLEAR, 1);
    wait_cycles(10);

    lengths = '{1, 3, 17};
    measure_latency = 1;
    for (int k = 0; k < 2; k++)
      for (int start = 0; start < model.banks + 2; start++)
        foreach (lengths[i]) begin
          source.command(k, (start + i) % 4, start, lengths[i]);
          wait_idle();
          wait_cycles(3);
        end

    for (int k = 0; k < 2; k++) begin
      source.command(k, k, 0, 0);
      source.command(k, k + 2, 23, 2);
      wait_idle();
    end
    measure_latency = 0;

    if (latency_count == 0)
      fail("no command latency was measured");
    $display("FIGURE read_latency_cycles %0d", latency_max);
    if (latency_max > 8)
      fail($sformatf("read latency %0d cycles, at most 8 allowed", latency_max));

    read_conflicts(counts);
    foreach (counts[b])
      if (counts[b] != 0)
        fail($sformatf("CONFLICT[%0d] = %0d with one request at a time, expected 0", b, counts[b]));
  endtask

  task automatic debug_read_edges(input int address, output int edges);
    logic [63:0] word;
    reg_write_checked(DEBUG_ADDR, address);
    reg_write_checked(DEBUG_CMD, 1);
    edges = reg_job_edges;
    reg_read_checked(DEBUG_RDATA_LO, word[31:0]);
    reg_read_checked(DEBUG_RDATA_HI, word[63:32]);
  endtask

  // A debug read waits behind the other requesters of its bank. A grant moves the pointer of its own
  // class only, so each other read is granted at most once ahead of it (4 grants). Write-backs go
  // ahead only while the table is full, once for a table that is full when the read arrives and once
  // after each of the two combine reads that may fill it again (3 grants), so the read stands at most
  // 7 cycles longer than on an idle bank. Its acknowledge may move by one more core cycle as the
  // request crosses and by one register cycle as done crosses back.
  task automatic fairness_case(input int bank);
    int idle_edges;
    int edges;
    int worst;
    int allowed;
    int target;
    int grants;

    // one-word processes on rows 40 to 45 of the bank, the debug read on row 46
    for (int p = 0; p < 6; p++)
      program_process(10 + p, (40 + p) * model.banks + bank, 1);
    for (int p = 0; p < 6; p++)
      source.send(p % 2, 10 + p, 0, 1, 1);
    wait_quiet();
    target = 46 * model.banks + bank;
    debug_read_edges(target, idle_edges);

    // each engine alternates between two rows, and each decoder port reads one row over and over
    for (int i = 0; i < 150; i++) begin
      source.send(0, 10 + i % 2, 0, 0, 1);
      source.send(1, 12 + i % 2, 0, 0, 1);
    end
    source.command(0, 14, 0, 500);
    source.command(1, 15, 0, 500);
    wait_cycles(40);
    worst = 0;
    for (int i = 0; i < 4; i++) begin
      debug_read_edges(target, edges);
      if (edges > worst)
        worst = edges;
    end
    wait_quiet();
    grants = 7;
    allowed = idle_edges + $ceil((grants + 1) * period_ns / REG_PERIOD_NS) + 1;
    note($sformatf("bank %0d: debug read acknowledged after %0d register cycles on an idle bank, at most %0d under load (%0d allowed)",
                   bank, idle_edges, worst, allowed));
    if (worst > allowed)
      fail($sformatf("bank %0d: a debug read under load waited %0d register cycles, %0d on an idle bank, at most %0d allowed by the round robin",
                     bank, worst, idle_edges, allowed));
  endtask

  // random traffic, the layers on disjoint processes

  task automatic test_random();
    int order[16];
    int base;
    int size;
    bit filled[16];
    longint last_counts[];
    longint counts[];
    longint stop_cycle;
    logic [31:0] value;
    logic [63:0] word;

    foreach (order[i])
      order[i] = i;
    for (int i = 15; i > 0; i--) begin
      int j;
      int swap;
      j = source.random_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    base = 0;
    foreach (order[i]) begin
      case (order[i] % 4)
        0: size = source.random_range(1, 7);
        1: size = source.random_range(8, 40);
        2: size = source.random_range(41, 120);
        default: size = source.random_range(121, 220);
      endcase
      base += source.random_range(0, 5);
      program_process(order[i], base, size, source.random_range(0, size - 1), source.random_range(0, size - 1), source.random_range(0, size - 1));
      base += size;
      filled[order[i]] = 0;
    end

    read_conflicts(last_counts);
    stop_cycle = cycle + 7000;
    fork
      while (cycle < stop_cycle) begin
        @(negedge clk_core);
        for (int k = 0; k < 2; k++) begin
          if (llr_backlog(k) < 8) begin
            int process;
            process = 8 * k + source.random_range(0, 7);
            size = model.proc_size[process];
            if (!filled[process] || source.chance(10)) begin
              source.send(k, process, source.random_range(0, 3), 1, size + (source.chance(30) ? source.random_range(0, size / 2) : 0),
                   source.random_range(0, 2) * 10, source.chance(10) ? LLR_EXTREME : LLR_RANDOM);
              filled[process] = 1;
            end else
              source.send(k, process, source.random_range(0, 3), 0, source.random_range(1, 2 * size), source.random_range(0, 2) * 10);
          end
          if (cmd_backlog(k) == 0 && model.words_pending(k) < 40) begin
            int process;
            process = source.random_range(0, 15);
            size = model.proc_size[process];
            source.command(k, process, source.random_range(0, size - 1), source.chance(5) ? 0 : source.random_range(1, 2 * size + 2), source.random_range(0, 3));
          end
          if (cycle % 700 == 0)
            set_ready(k, source.random_range(0, 3), source.random_range(20, 90));
        end
      end
      while (cycle < stop_cycle) begin
        case (source.random_range(0, 3))
          0: begin
            read_conflicts(counts);
            foreach (counts[b])
              if (counts[b] < last_counts[b])
                fail($sformatf("CONFLICT[%0d] fell from %0d to %0d without a clear", b, last_counts[b], counts[b]));
            last_counts = counts;
          end
          1: debug_read(source.random_range(0, model.capacity - 1), word);
          2: debug_write(model.proc_base[source.random_range(0, 15)], {source.random32(), source.random32()});
          default: reg_read_checked(PROC_SIZE + source.random_range(0, 15), value);
        endcase
      end
    join

    for (int k = 0; k < 2; k++)
      set_ready(k, READY_ALWAYS);
    wait_quiet();
    read_all(0, 15);
  endtask

  // a read waits behind another requester while its next bank is free

  task automatic test_r1_order();
    int size;
    longint counts[];
    longint total;
    int shifts[4];

    size = 8 * model.banks;
    for (int p = 0; p < 4; p++)
      program_process(p, 2 * p * size, size);
    source.send(0, 0, 0, 1, size);
    source.send(1, 1, 0, 1, size);
    source.send(0, 2, 0, 1, size);
    source.send(1, 3, 0, 1, size);
    wait_quiet();
    reg_write_checked(COUNTER_CLEAR, 1);

    shifts = '{0, 1, 3, model.banks - 1};
    foreach (shifts[round]) begin
      program_process(1, 2 * size, size, shifts[round]);
      program_process(3, 6 * size, size, shifts[round]);
      if (round >= 2) begin
        set_ready(0, READY_RANDOM, 70);
        set_ready(1, READY_RANDOM, 85);
      end
      source.send(0, 0, 0, 0, size);
      source.send(1, 1, 1, 0, size);
      source.command(0, 2, 0, size);
      source.command(1, 3, shifts[round], size);
      source.send(0, 0, 0, 0, size);
      source.send(1, 1, 1, 0, size, 0, LLR_RANDOM, round);
      source.command(0, 2, 0, size);
      source.command(1, 3, shifts[round], size, round);
      wait_quiet();
    end
    for (int k = 0; k < 2; k++)
      set_ready(k, READY_ALWAYS);

    read_conflicts(counts);
    total = 0;
    foreach (counts[b]) begin
      total += counts[b];
      note($sformatf("CONFLICT[%0d] = %0d", b, counts[b]));
    end
    if (total == 0)
      fail("aligned streams left every CONFLICT counter at 0");
    read_all(0, 3);

    // the round robin bounds the wait of a debug read behind both engines and both decoder ports
    for (int b = 0; b < model.banks; b++)
      fairness_case(b);
  endtask

  // Three-beat retransmissions on layer 0 into processes whose words lie in banks 3, 4 and 5, while
  // decoder port 0 reads such a process over and over and layer 1 streams. Engine 0 and decoder port
  // 0 are granted in tag order and their words pass banks 3, 4 and 5 in turn, so each is granted in
  // each of these banks at most once in three cycles, even with two of its reads waiting there.
  // An entry gets its data 5 cycles after the grant that reserved it, so at most three entries of a
  // bank wait for data at a time (two of engine 0, one of engine 1), and a full table always has a
  // write-back to grant. The bank therefore grants in every cycle while a combine read waits. A grant
  // moves the pointer of its own class only, so CR1 loses at most one grant each to DR0 and CR0, in
  // the order of the reads, and one write-back grant each for a table that is full when CR1 arrives
  // and for the entry that CR0 then takes: 4 cycles in each of banks 3, 4 and 5. Engine 1 falls
  // behind by at most 12 cycles on its way through them and runs at one word per cycle through the
  // other banks, so llr1_ready is low for at most 12 cycles in a row.
  //
  // The wait of CR1 is also timed through decoder port 1. A command issues no read before the
  // combine reads of every beat accepted ahead of it are granted, so one-word commands in an idle
  // bank, offered every 37 cycles while layer 1 streams, come out later by the time those reads
  // wait. Their latency is taken once under layer 1 alone and once under the full traffic. Each layer
  // holds at most 10 beats that are accepted and not granted (8 in its engine queue, 2 in its skid
  // buffer), and each of their combine reads waits at most 4 cycles, in banks 3, 4 and 5 only, as CR0
  // loses to CR1 and DR0 in the same way. The hold therefore ends at most 10 + 4 x 10 cycles after
  // the accept, and the command's own read in bank 7 loses at most one grant, to CR1.
  task automatic hold_probes(input int process, input int cycles);
    for (int i = 0; i < cycles / 37; i++)
      source.command(1, process, 0, 1, 37);
  endtask

  task automatic test_cr1_wait();
    int transmissions;
    int bank;
    int stream;
    int alone;
    int bound;

    transmissions = 800;
    bank = 3;
    for (int p = 0; p < 8; p++)
      program_process(p, (20 + 4 * p) * model.banks + bank, 3);
    program_process(8, 60 * model.banks + bank, 3);
    program_process(9, 100 * model.banks, 400);
    program_process(10, 200 * model.banks + (bank + 4) % model.banks, 1);
    for (int p = 0; p < 11; p++)
      source.send(p % 2, p, 0, 1, model.proc_size[p]);
    wait_quiet();

    // layer 1 alone
    stream = 400;
    hold_latency = 0;
    hold_watch = 1;
    source.send(1, 9, 2, 0, stream);
    hold_probes(10, stream);
    wait_quiet();
    alone = hold_latency;

    // short transmissions on layer 0 and decoder reads into bank 3
    watch_bank = bank;
    stall_longest = 0;
    stall_longest_grants = 0;
    hold_latency = 0;
    stream = 2000;
    source.command(0, 8, 0, 3 * transmissions);
    for (int i = 0; i < transmissions; i++)
      source.send(0, i % 8, i % 4, 0, 3);
    source.send(1, 9, 1, 0, stream, 0, LLR_RANDOM, 20);
    hold_probes(10, 3 * transmissions);
    wait_quiet(60000);
    watch_bank = -1;
    hold_watch = 0;

    note($sformatf("layer 1 under short layer-0 transmissions into bank %0d: llr1_ready low for at most %0d cycles in a row, with %0d grants of bank %0d to other requesters in them",
                   bank, stall_longest, stall_longest_grants, bank));
    note($sformatf("decoder 1 behind layer 1: first word after at most %0d cycles alone, %0d under the short transmissions, so the combine reads waited up to %0d cycles more",
                   alone, hold_latency, hold_latency - alone));
    bound = 3 * 4;
    if (stall_longest > bound)
      fail($sformatf("llr1_ready low for %0d cycles in a row, at most %0d allowed by the round robin of each class",
                     stall_longest, bound));
    bound = 10 + 4 * 10 + 1;
    if (hold_latency - alone > bound)
      fail($sformatf("the combine reads ahead of a decoder 1 command waited %0d cycles more than under layer 1 alone, at most %0d allowed",
                     hold_latency - alone, bound));
    read_all(0, 10);
  endtask

  // first transmission longer than the process

  task automatic test_r2_first_lap();
    int big;
    big = 300;
    program_process(0, 1000, big, 100, 200, 250);
    program_process(1, 17, 10, 3, 5, 7);

    source.send(0, 0, 0, 1, big);
    source.send(1, 1, 0, 1, 10);
    source.send(0, 0, 2, 0, big);
    source.send(1, 1, 2, 0, 10);
    wait_quiet();

    source.send(0, 0, 1, 1, big + big / 2, 10);
    source.send(1, 1, 3, 1, 15);
    wait_quiet();
    read_all(0, 1);

    source.send(0, 0, 0, 1, 2 * big + 7);
    source.send(1, 1, 1, 1, 31, 20);
    source.send(1, 1, 2, 0, 10);
    wait_quiet();
    source.command(0, 0, 99, big + 1);
    source.command(1, 1, 0, 25);
    wait_idle();
  endtask

  // rounding is symmetric for every combined value

  task automatic test_r3_rounding();
    int stored_a[$];
    int llr_a[$];
    int words;
    int count;
    int received [int];
    logic [95:0] fill[$];
    logic [95:0] combine[$];
    logic [95:0] fill_word;
    logic [95:0] combine_word_a;
    logic [95:0] combine_word_b;
    logic [95:0] fill_word_b;
    logic [63:0] minus_eight;
    expected_word word;
    int value;
    int minus;

    // the model itself first
    for (int c = -31; c <= 31; c++)
      if (round_soft(-c) != -round_soft(c))
        fail($sformatf("model rounding is not symmetric at c = %0d", c));
    if (round_soft(2) != 1 || round_soft(-2) != -1 || round_soft(1) != 0 || round_soft(6) != 2 ||
        round_soft(-6) != -2 || round_soft(25) != 6 || round_soft(29) != 7 || round_soft(31) != 7)
      fail("model rounding differs from round half away from zero");

    // three ways to reach every c, each mirrored in the next word
    for (int c = -31; c <= 31; c++)
      for (int s = -7; s <= 7; s++)
        if (c - 4 * s >= -31 && c - 4 * s <= 31 && (s == -7 || s == 0 || s == 7 || s == c / 8)) begin
          stored_a.push_back(s);
          llr_a.push_back(c - 4 * s);
        end
    // clamped sums
    stored_a.push_back(7);
    llr_a.push_back(31);
    stored_a.push_back(7);
    llr_a.push_back(5);
    stored_a.push_back(-6);
    llr_a.push_back(-20);
    while (stored_a.size() % LANES != 0) begin
      stored_a.push_back(source.random_range(-7, 7));
      llr_a.push_back(source.random_range(-31, 31));
    end
    words = stored_a.size() / LANES;

    for (int w = 0; w < words; w++) begin
      fill_word = '0;
      fill_word_b = '0;
      combine_word_a = '0;
      combine_word_b = '0;
      for (int i = 0; i < LANES; i++) begin
        value = 4 * stored_a[w * LANES + i];
        fill_word[6*i +: 6] = value[5:0];
        minus = -value;
        fill_word_b[6*i +: 6] = minus[5:0];
        value = llr_a[w * LANES + i];
        combine_word_a[6*i +: 6] = value[5:0];
        minus = -value;
        combine_word_b[6*i +: 6] = minus[5:0];
      end
      fill.push_back(fill_word);
      fill.push_back(fill_word_b);
      combine.push_back(combine_word_a);
      combine.push_back(combine_word_b);
    end

    // stored -8 is read as -8, with every llr
    for (int w = 0; w < 4; w++) begin
      fill.push_back('0);
      fill_word = '0;
      for (int i = 0; i < LANES; i++) begin
        value = w * LANES + i - 32;
        fill_word[6*i +: 6] = value[5:0];
      end
      combine.push_back(fill_word);
    end

    program_process(0, 333, fill.size(), 0, 0, 0);
    source.send_words(0, 0, 0, 1, fill, 0);
    wait_quiet();
    minus_eight = {LANES{4'h8}};
    for (int w = 0; w < 4; w++)
      debug_write(333 + 2 * words + w, minus_eight);
    source.send_words(1, 0, 0, 0, combine, 20);
    wait_quiet();

    captured.delete();
    capture_words = 1;
    source.command(0, 0, 0, fill.size());
    source.command(1, 0, 0, fill.size());
    wait_idle();
    capture_words = 0;

    // mirrored words as returned by the port: the stored result for -c is minus the one for c
    for (int w = 0; w < words; w++) begin
      logic [63:0] plus_word;
      logic [63:0] minus_word;
      if (!captured.exists(333 + 2 * w) || !captured.exists(333 + 2 * w + 1)) begin
        fail($sformatf("words %0d and %0d were not read back", 333 + 2 * w, 333 + 2 * w + 1));
        continue;
      end
      plus_word = captured[333 + 2 * w];
      minus_word = captured[333 + 2 * w + 1];
      for (int i = 0; i < LANES; i++)
        if ($signed(minus_word[4*i +: 4]) != -$signed(plus_word[4*i +: 4]))
          fail($sformatf("word %0d lane %0d: result for -c is %0d, for c %0d", w, i,
                         $signed(minus_word[4*i +: 4]), $signed(plus_word[4*i +: 4])));
    end
  endtask

  // One engine on a process of B + 5 words (13 at eight banks), where the first read of each lap
  // meets the write-back of offset size - 5 in one bank. Then processes of 1 to 7 words.

  task automatic test_r4_short_process();
    longint counts[];
    longint first_beat;
    longint first_cycle;
    int rate;
    int wrap_size;
    logic [31:0] value;
    longint span[];
    longint stalls0[];
    longint stalls1[];
    longint conflicts[];

    wrap_size = model.banks + 5;
    program_process(0, 3, wrap_size, 5, 9, wrap_size - 1);
    source.send(0, 0, 0, 1, wrap_size);
    wait_quiet();
    reg_write_checked(COUNTER_CLEAR, 1);

    source.send(0, 0, 1, 0, 40 * wrap_size);
    wait_beats(0, llr_accepted[0] + 40);
    first_beat = llr_accepted[0];
    first_cycle = cycle;
    wait_cycles(400);
    rate = int'((llr_accepted[0] - first_beat) * 1000 / (cycle - first_cycle));
    wait_quiet();
    read_conflicts(counts);
    note($sformatf("single engine on %0d words: %0d words per 1000 cycles", wrap_size, rate));
    foreach (counts[b])
      note($sformatf("CONFLICT[%0d] = %0d", b, counts[b]));
    if (rate < 950)
      fail($sformatf("single engine on a %0d-word process: %0d words per 1000 cycles, at least 950 expected", wrap_size, rate));
    source.command(0, 0, 4, wrap_size);
    wait_idle();

    for (int size = 1; size <= 7; size++)
      program_process(size, 100 + 20 * size, size, size - 1, size / 2, (size + 1) / 3);
    for (int size = 1; size <= 7; size++) begin
      source.send(size % 2, size, size % 4, 1, size + size / 2);
      source.send(size % 2, size, (size + 1) % 4, 0, 3 * size + 2);
      source.send(size % 2, size, (size + 2) % 4, 0, 2 * size + 1, 30);
    end
    wait_quiet();
    for (int size = 1; size <= 7; size++)
      source.command(size % 2, size, size - 1, 2 * size + 1);
    wait_idle();

    first_cycle = cycle;
    first_beat = llr_accepted[0];
    llr_stalled[0] = 0;
    source.send(0, 1, 0, 0, 60);
    wait_quiet();
    note($sformatf("single engine on 1 word: 60 words in %0d cycles, llr0_ready low in %0d of them",
                   cycle - first_cycle, llr_stalled[0]));
    if (llr_stalled[0] == 0)
      fail("llr0_ready never fell on a stream into a one-word process");
    read_all(0, 7);

    // Beats into a one-word process hold up the engine, so the sop beat of the transmission after
    // them is often taken into the skid buffer, where its redundancy version must survive.
    program_process(8, 300, 23, 5, 11, 17);
    program_process(9, 400, 19, 3, 9, 14);
    program_process(10, 161, 1);
    source.send(0, 8, 0, 1, 23);
    source.send(1, 9, 0, 1, 19);
    source.send(0, 10, 0, 1, 1);
    wait_quiet();
    for (int k = 0; k < 2; k++)
      sop_skidded[k] = 0;
    for (int i = 0; i < 24; i++)
      for (int k = 0; k < 2; k++) begin
        source.send(k, k ? 1 : 10, 0, 0, 1 + (i + k) % 4);
        source.send(k, 8 + k, 1 + (i + k) % 3, 0, 3 + i % 5);
      end
    wait_quiet();
    note($sformatf("sop beats taken into the skid buffer: %0d on llr0, %0d on llr1", sop_skidded[0], sop_skidded[1]));
    for (int k = 0; k < 2; k++)
      if (sop_skidded[k] == 0)
        fail($sformatf("llr%0d: no sop beat was taken into the skid buffer", k));
    read_all(8, 10);

    // Single-word processes on different rows of one bank fill its pending table. Every bank follows
    // the same rules and starts here from its reset state, so the same traffic into each bank in turn
    // must be served alike, in the same cycles, with the same stalls and the same conflict count.
    core_reset_pulse();
    for (int p = 8; p < 16; p++)
      program_process(p, 0, 1);
    span = new[model.banks];
    stalls0 = new[model.banks];
    stalls1 = new[model.banks];
    conflicts = new[model.banks];
    for (int b = 0; b < model.banks; b++) begin
      for (int p = 8; p < 16; p++)
        reg_write_checked(PROC_BASE + p, (12 + p) * model.banks + b);
      reg_write_checked(COUNTER_CLEAR, 1);
      llr_stalled[0] = 0;
      llr_stalled[1] = 0;
      first_cycle = cycle;
      for (int round = 0; round < 7; round++)
        for (int i = 0; i < 4; i++) begin
          source.send(0, 8 + i, 0, round == 0, 1);
          source.send(1, 12 + i, 0, round == 0, 1);
        end
      wait_idle();
      span[b] = cycle - first_cycle;
      stalls0[b] = llr_stalled[0];
      stalls1[b] = llr_stalled[1];
      wait_cycles(40);
      read_all(8, 15);
      reg_read_checked(CONFLICT + b, value);
      conflicts[b] = value;
      note($sformatf("bank %0d alone: beats taken in %0d cycles, llr0_ready low in %0d, llr1_ready in %0d, CONFLICT[%0d] = %0d",
                     b, span[b], llr_stalled[0], llr_stalled[1], b, conflicts[b]));
      if (b > 0 && (span[b] != span[0] || stalls0[b] != stalls0[0] || stalls1[b] != stalls1[0] || conflicts[b] != conflicts[0]))
        fail($sformatf("bank %0d served the traffic that bank 0 served otherwise: %0d cycles, %0d and %0d stalls, %0d conflicts against %0d, %0d, %0d and %0d",
                       b, span[b], stalls0[b], stalls1[b], conflicts[b], span[0], stalls0[0], stalls1[0], conflicts[0]));
    end
  endtask

  // register-domain reset around an access, then core reset in mid-traffic

  task automatic reg_reset_case(input int phase);
    int kind;
    bit acked;
    int wait_edges;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] word;
    logic [63:0] word_a;
    logic [63:0] word_b;
    longint issue_cycle;
    longint unused;
    word_state unwritten;

    // 0: register write, 1: debug read, 2: debug write held up by a stream into its word
    kind = phase % 3;
    wait_edges = phase / 2;
    acked = 0;

    case (kind)
      0: begin
        old_value = model.proc_start[5][1];
        new_value = (old_value + 1 + phase) % 64;
      end
      1: begin
        debug_read(600, word_a);
        word_b = model.state_of(601).values[0];
        reg_write_checked(DEBUG_ADDR, 601);
      end
      default: begin
        source.send(1, 10, 0, 0, 100);
        wait_cycles(20);
        reg_write_checked(DEBUG_ADDR, 1500);
        reg_write_checked(DEBUG_WDATA_LO, source.random32());
        reg_write_checked(DEBUG_WDATA_HI, source.random32());
      end
    endcase

    @(negedge clk_reg);
    reg_write = 1'b1;
    reg_addr = (kind == 0) ? PROC_START1 + 5 : DEBUG_CMD;
    reg_wdata = (kind == 0) ? new_value : kind;
    reg_req = 1'b1;
    issue_cycle = cycle;
    repeat (wait_edges) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1)
        acked = 1;
      if (acked)
        break;
    end
    if (acked)
      @(negedge clk_reg);
    #(((phase * 37) % 250) / 10.0);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (3) @(posedge clk_reg);
    #10;
    rst_reg_n = 1'b1;

    // first access right after the reset ends
    case (kind)
      0: begin
        reg_read_checked(PROC_BASE + 9, value);
        reg_raw(1'b0, PROC_START1 + 5, '0, value, unused);
        if (value !== old_value && value !== new_value)
          fail($sformatf("PROC_START1[5] after a withdrawn write: %08h, expected %08h or %08h", value, old_value, new_value));
        model.register_written(PROC_START1 + 5, value, unused);
        reg_write_checked(PROC_START1 + 5, new_value + 7);
        reg_read_checked(PROC_START1 + 5, value);
      end
      1: begin
        new_value = 100 + phase;
        reg_write_checked(PROC_START1 + 6, new_value);
        reg_read_checked(PROC_START1 + 6, value);
        reg_raw(1'b0, DEBUG_RDATA_LO, '0, low, unused);
        reg_raw(1'b0, DEBUG_RDATA_HI, '0, high, unused);
        if ({high, low} !== word_a && {high, low} !== word_b)
          fail($sformatf("DEBUG_RDATA after a withdrawn debug read: %08h_%08h, expected %016h or %016h",
                         high, low, word_a, word_b));
        model.debug_result = new(1);
        model.debug_result.add({high, low});
      end
      default: begin
        reg_read_checked(PROC_BASE + 9, value);
        wait_quiet();
        // the withdrawn write may or may not have taken effect
        unwritten = model.state_of(1500).copy();
        model.debug_write_done(issue_cycle);
        model.widen(1500, unwritten);
        debug_read(1500, word);
      end
    endcase
  endtask

  task automatic core_reset_case(input int round);
    logic [31:0] value;
    logic [31:0] standing_value;
    logic [7:0] standing_address;
    longint accepted_before [2];
    longint commands_before [2];
    longint ack_cycle;
    longint release_cycle;
    bit standing;
    bit standing_write;
    bit acked;
    int waited;
    beat_t beat;
    logic [63:0] word;

    // 0: register write standing, 1: register read standing, 2: access in the first cycle after the reset,
    // 3: debug write standing while a stream holds it up
    standing = (round != 2);
    standing_write = (round == 0 || round == 3);
    case (round)
      0: standing_address = PROC_SIZE + 4;
      1: standing_address = PROC_BASE + 1;
      default: standing_address = DEBUG_CMD;
    endcase
    standing_value = (round == 1) ? model.proc_base[1] : 32'h77;

    // traffic on every port
    set_ready(0, READY_RANDOM, 60);
    set_ready(1, READY_STALLS);
    source.send(0, 0, 1, 0, 200, 10);
    if (round == 3)
      source.send(1, 10, 0, 0, 150);
    else
      source.send(1, 1, 2, 0, 200, 10);
    source.command(0, 2, 3, 150);
    source.command(1, 3, 5, 150);
    if (round == 3) begin
      reg_write_checked(DEBUG_ADDR, 1500);
      reg_write_checked(DEBUG_WDATA_LO, source.random32());
      reg_write_checked(DEBUG_WDATA_HI, source.random32());
    end else
      wait_cycles(60 + 40 * round);

    acked = 0;
    ack_cycle = 0;
    release_cycle = 0;
    fork
      begin
        if (standing) begin
          @(negedge clk_reg);
          reg_write = standing_write;
          reg_addr = standing_address;
          reg_wdata = (round == 3) ? 2 : 32'h77;
          reg_req = 1'b1;
          waited = 0;
          do begin
            @(posedge clk_reg);
            waited++;
            if (waited > REG_TIMEOUT) begin
              fail("register port hangs on a request standing through a core reset");
              finish_run();
            end
          end while (reg_ack !== 1'b1);
          value = reg_rdata;
          ack_cycle = cycle;
          acked = 1;
          @(negedge clk_reg);
          reg_req = 1'b0;
        end
      end
      begin
        wait_cycles(round);
        core_reset_assert();
        for (int k = 0; k < 2; k++) begin
          accepted_before[k] = llr_accepted[k];
          commands_before[k] = cmd_accepted[k];
        end

        // stimulus for the first cycle after the reset ends
        wait_cycles(2);
        @(negedge clk_core);
        beat.data = source.random_llr(LLR_RANDOM);
        beat.process = 0;
        beat.rv = 0;
        beat.first = 1'b1;
        beat.sop = 1'b1;
        beat.gap = 0;
        source.llr_queue[0].push_back(beat);
        source.command(0, 0, 0, 0);
        source.command(1, 0, 0, 0);
        set_ready(0, READY_ALWAYS);
        set_ready(1, READY_ALWAYS);
        wait_cycles(20);
        @(posedge clk_core);
        #(period_ns / 2.0 + 0.5);
        rst_core_n = 1'b1;
        release_cycle = cycle;
        if (!standing) begin
          reg_read_checked(STATUS, value);
          reg_read_checked(PROC_BASE + 1, value);
        end
      end
    join

    wait_cycles(12);
    if (llr_accepted[0] != accepted_before[0] + 1 || llr_accepted[1] != accepted_before[1])
      fail($sformatf("beats accepted around the core reset: llr0 %0d, llr1 %0d, expected 1 and 0",
                     llr_accepted[0] - accepted_before[0], llr_accepted[1] - accepted_before[1]));
    for (int k = 0; k < 2; k++)
      if (cmd_accepted[k] != commands_before[k] + 1)
        fail($sformatf("dec%0d commands accepted around the core reset: %0d, expected 1", k, cmd_accepted[k] - commands_before[k]));

    if (standing) begin
      if (!acked)
        fail("standing request never acknowledged");
      else if (round == 3) begin
        // run again after the reset, it writes DEBUG_WDATA (0) to DEBUG_ADDR (0)
        if (ack_cycle >= release_cycle)
          model.register_written(DEBUG_CMD, 2, release_cycle);
        debug_read(0, word);
      end else if (standing_write) begin
        model.register_written(standing_address, (ack_cycle < release_cycle) ? 0 : 32'h77, 0);
        reg_read_checked(standing_address, value);
      end else if (ack_cycle >= release_cycle && value !== 0)
        fail($sformatf("read standing through a core reset returned %08h, expected the reset value 0", value));
      else if (ack_cycle < release_cycle && value !== standing_value)
        fail($sformatf("read completed before a core reset returned %08h, expected %08h", value, standing_value));
    end
  endtask

  task automatic program_reset_set();
    program_process(0, 0, 40, 10, 20, 30);
    program_process(1, 300, 40, 13, 17, 19);
    program_process(2, 600, 64, 7, 8, 9);
    program_process(3, 900, 64, 1, 2, 3);
    program_process(9, 13'h0a5a, 12);
    program_process(10, 1500, 1);
    source.send(0, 10, 0, 1, 1);
    source.send(0, 0, 0, 1, 40);
    source.send(1, 1, 0, 1, 40);
    source.send(0, 2, 0, 1, 64);
    source.send(1, 3, 0, 1, 64);
    wait_quiet();
  endtask

  // A core reset at a given cycle of a debug access. The reset is held past the crossing, so an
  // acknowledge after the release belongs to the access run again against the reset values, which
  // reads or writes word 0. Reads do not change a word, so a second debug read of word 0 must return
  // what the standing read returned.
  task automatic core_reset_debug_case(input int offset, input bit write);
    logic [63:0] word_zero;
    logic [63:0] word_other;
    logic [63:0] word;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] value;
    longint raise_cycle;
    longint ack_cycle;
    longint release_cycle;
    longint unused;
    bit raised;
    int waited;

    word_zero = {source.random32(), source.random32()};
    word_other = ~word_zero;
    debug_write(0, word_zero);
    debug_write(1500, word_other);
    reg_write_checked(DEBUG_ADDR, 1500);
    if (write) begin
      reg_write_checked(DEBUG_WDATA_LO, source.random32());
      reg_write_checked(DEBUG_WDATA_HI, source.random32());
    end

    raised = 0;
    ack_cycle = 0;
    release_cycle = 0;
    fork
      begin
        @(negedge clk_reg);
        reg_write = 1'b1;
        reg_addr = DEBUG_CMD;
        reg_wdata = write ? 2 : 1;
        reg_req = 1'b1;
        raise_cycle = cycle;
        raised = 1;
        waited = 0;
        do begin
          @(posedge clk_reg);
          waited++;
          if (waited > REG_TIMEOUT) begin
            fail($sformatf("register port hangs on a debug %s standing through a core reset", write ? "write" : "read"));
            finish_run();
          end
        end while (reg_ack !== 1'b1);
        ack_cycle = cycle;
        @(negedge clk_reg);
        reg_req = 1'b0;
      end
      begin
        wait (raised);
        wait_cycles(offset);
        core_reset_pulse();
        release_cycle = cycle;
      end
    join

    if (ack_cycle < release_cycle) begin
      reg_read_checked(DEBUG_RDATA_LO, value);
      reg_read_checked(DEBUG_RDATA_HI, value);
    end else if (write) begin
      model.register_written(DEBUG_CMD, 2, release_cycle);
      debug_read(0, word);
    end else begin
      reg_raw(1'b0, DEBUG_RDATA_LO, '0, low, unused);
      reg_raw(1'b0, DEBUG_RDATA_HI, '0, high, unused);
      debug_read(0, word);
      if (word !== {high, low})
        fail($sformatf("debug read standing through a core reset %0d cycles after its request returned %016h, a later read of word 0 %016h",
                       ack_cycle - raise_cycle, {high, low}, word));
    end
  endtask

  task automatic test_r5_resets();
    program_reset_set();

    for (int phase = 0; phase < 15; phase++) begin
      source.send(0, 0, phase % 4, 0, 80, 10);
      source.command(1, 3, phase, 64);
      reg_reset_case(phase);
      wait_quiet();
    end
    read_all(0, 3);

    for (int round = 0; round < 4; round++) begin
      core_reset_case(round);
      wait_quiet();
      program_reset_set();
      source.send(0, 0, 1, 0, 40, 20);
      source.send(1, 1, 3, 0, 60, 20);
      wait_quiet();
      read_all(0, 3);
    end

    // a core reset at every cycle of a debug read and of a debug write
    for (int offset = 0; offset < 16; offset++) begin
      core_reset_debug_case(offset, 0);
      core_reset_debug_case(offset, 1);
    end
  endtask

  // One register access with rst_core_n falling fall_ns after the request and low for low_ns. An
  // acknowledge seen by the first clk_reg edge after the fall belongs to the access done before the
  // reset. Any later one belongs to the access run again after the release, against the reset values.
  // The request is held high until well after the release, and exactly one acknowledge may come.
  task automatic access_over_core_reset(input bit write, input logic [7:0] address, input logic [31:0] data,
                                        input real fall_ns, input real low_ns, output bit before_reset,
                                        output logic [31:0] rdata);
    bit fell;
    bit released;
    int edges_after_fall;
    int ack_edge;
    int acks;
    int waited;

    fell = 0;
    released = 0;
    edges_after_fall = 0;
    ack_edge = 0;
    acks = 0;
    rdata = '0;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    fork
      begin
        #(fall_ns);
        rst_core_n = 1'b0;
        fell = 1;
        model.core_reset();
        flush_request = 1;
        #(low_ns);
        rst_core_n = 1'b1;
        released = 1;
      end
      begin
        waited = 0;
        while (!released || waited < 16 || acks == 0) begin
          @(posedge clk_reg);
          waited = released ? waited + 1 : 0;
          if (fell)
            edges_after_fall++;
          if (reg_ack === 1'b1) begin
            acks++;
            if (acks == 1) begin
              rdata = reg_rdata;
              ack_edge = edges_after_fall;
            end
          end
          if (released && waited > REG_TIMEOUT) begin
            fail($sformatf("register port hangs on a %s of %02h standing through a core reset",
                           write ? "write" : "read", address));
            finish_run();
          end
        end
        @(negedge clk_reg);
        reg_req = 1'b0;
        reg_write = source.random32();
        reg_addr = source.random32();
        reg_wdata = source.random32();
      end
    join

    before_reset = (ack_edge <= 1);
    if (acks != 1)
      fail($sformatf("%0d acknowledges for one %s of %02h standing through a core reset %0.1f ns after its request",
                     acks, write ? "write" : "read", address, fall_ns));
  endtask

  // A read of a written register and a write of another, each standing through a core reset. The read
  // returns the written value when acknowledged before the reset and the reset value 0 after it. The
  // write leaves the reset value when acknowledged before the reset and takes effect after it.
  task automatic reset_access_pair(input int process, input real fall_ns, input real low_ns, inout int late);
    bit early;
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] expected;

    written = 13'h1000 | process;
    reg_write_checked(PROC_BASE + process, written);
    access_over_core_reset(1'b0, PROC_BASE + process, '0, fall_ns, low_ns, early, value);
    expected = early ? written : 0;
    if (value !== expected)
      fail($sformatf("read of PROC_BASE[%0d] with the core reset %0.1f ns after the request, acknowledged %s it: %08h, expected %08h",
                     process, fall_ns, early ? "before" : "after", value, expected));
    late += !early;
    wait_cycles(4);

    written = 13'h0800 | (process << 4);
    access_over_core_reset(1'b1, PROC_SIZE + process, written, fall_ns, low_ns, early, value);
    model.register_written(PROC_SIZE + process, early ? 0 : written, 0);
    reg_read_checked(PROC_SIZE + process, value);
    late += !early;
  endtask

  // a core reset of 5 ns at many points of a standing access
  task automatic test_short_core_reset();
    int late;
    int trials;

    late = 0;
    trials = 0;
    for (real fall_ns = 2.0; fall_ns < 200.0; fall_ns += 6.9) begin
      reset_access_pair(trials % 16, fall_ns, 5.0, late);
      trials += 2;
    end
    note($sformatf("short core reset: %0d of %0d accesses acknowledged after it", late, trials));
  endtask

  // the core reset falling 2, 3 and 4 clk_reg cycles after the request, at several core clock phases
  task automatic test_core_reset_access();
    int late;
    int trials;

    late = 0;
    trials = 0;
    for (int cycles = 2; cycles <= 4; cycles++)
      for (int phase = 0; phase < 4; phase++) begin
        reset_access_pair(trials % 16, cycles * REG_PERIOD_NS + phase * 5.3 + 1.1, 12 * REG_PERIOD_NS, late);
        trials += 2;
      end
    note($sformatf("core reset in an access: %0d of %0d accesses acknowledged after it", late, trials));
  endtask

  // debug access against combining, and two layers on one word

  // 1 when every observed value stands in history, in history's order
  function automatic bit in_order(logic [63:0] observed[$], logic [63:0] history[$]);
    int position;
    position = 0;
    foreach (observed[i]) begin
      while (position < history.size() && history[position] !== observed[i])
        position++;
      if (position == history.size())
        return 0;
    end
    return 1;
  endfunction

  // A debug write lands once, between two beats of the stream into its word. A decoder port that
  // reads the word all along must see the combined values before it, then the written word, then
  // the written word combined with the later beats, in that order.
  task automatic debug_write_traced(input int bank);
    int target;
    logic [63:0] written;
    logic [63:0] start_value;
    logic [63:0] history[$];
    bit fits;

    target = 896 + bank;
    program_process(9, target, 1);
    if (!model.state_of(target).known || model.state_of(target).values.size() != 1) begin
      fail($sformatf("word %0d has no single known value before its traced debug write", target));
      return;
    end
    start_value = model.state_of(target).values[0];
    written = {source.random32(), source.random32()};
    reg_write_checked(DEBUG_ADDR, target);
    reg_write_checked(DEBUG_WDATA_LO, written[31:0]);
    reg_write_checked(DEBUG_WDATA_HI, written[63:32]);

    trace_beats.delete();
    trace_words.delete();
    trace_address = target;
    source.send(0, 8, 0, 0, 24 * model.banks);
    source.command(0, 9, 0, 80);
    wait_cycles(30);
    reg_write_checked(DEBUG_CMD, 2);
    wait_quiet();
    source.command(0, 9, 0, 1);
    wait_idle();
    trace_address = -1;

    fits = 0;
    for (int landed = 0; landed <= trace_beats.size() && !fits; landed++) begin
      history.delete();
      history.push_back(start_value);
      for (int i = 0; i < trace_beats.size(); i++) begin
        if (i == landed)
          history.push_back(written);
        history.push_back(combine_word(history[$], trace_beats[i], 0));
      end
      if (landed == trace_beats.size())
        history.push_back(written);
      fits = in_order(trace_words, history);
    end
    note($sformatf("bank %0d: %0d beats into word %0d, %0d reads of it", bank, trace_beats.size(), target, trace_words.size()));
    if (trace_beats.size() == 0 || trace_words.size() < 2)
      fail($sformatf("traced debug write to word %0d: %0d beats and %0d reads seen", target, trace_beats.size(), trace_words.size()));
    else if (!fits)
      fail($sformatf("word %0d: the values read back fit no single place of the debug write %016h among its %0d beats",
                     target, written, trace_beats.size()));
  endtask

  // A debug read of a word that a stream keeps combining is not held for the stream. Three other
  // words of the bank are combined first, one beat each on alternate layers, and the stream's word
  // keeps the entry that it takes by takeover. The stream starts 0 to 5 cycles after them, so that
  // its entry is the last free one in some rounds and the first in others, under either pointer rule.
  task automatic debug_read_under_stream(input int bank);
    int target;
    logic [63:0] word;

    for (int p = 0; p < 4; p++)
      program_process(10 + p, (60 + p) * model.banks + bank, 1);
    for (int p = 0; p < 4; p++)
      source.send(p % 2, 10 + p, 0, 1, 1);
    wait_quiet();
    target = 60 * model.banks + bank;

    for (int lead = 0; lead <= 5; lead++) begin
      source.send(0, 11, 0, 0, 1);
      source.send(1, 12, 0, 0, 1);
      source.send(0, 13, 0, 0, 1);
      source.send(1, 10, 0, 0, 150, 0, LLR_RANDOM, lead);
      wait_cycles(60);
      debug_read(target, word);
      if (llr_backlog(1) == 0)
        fail($sformatf("debug read of word %0d held until the stream into it had ended (stream %0d cycles late)", target, lead));
      wait_quiet();
    end
  endtask

  // A stream into a one-word process holds a debug write until the stream pauses, and the write is
  // granted in the pause. The stream then starts again 24 to 28 cycles after its last beat was
  // accepted, so that in some rounds the next beat's combine read follows the write within two
  // cycles. The new run goes on well past the acknowledge, and each beat adds 1 to one lane, so a
  // write that lands again after the run would show in the word read back. The rounds are repeated
  // on one word of every bank.
  task automatic debug_write_in_gap();
    int target;
    logic [63:0] written;
    logic [95:0] words[$];
    logic [95:0] word;

    for (int i = 0; i < 32; i++) begin
      word = '0;
      word[6 * (i % LANES) +: 6] = 6'd4;
      words.push_back(word);
    end

    for (int b = 0; b < model.banks; b++) begin
      target = 1800 + b;
      program_process(14, target, 1);
      source.send(0, 14, 0, 1, 1);
      wait_quiet();
      reg_write_checked(DEBUG_ADDR, target);

      for (int lead = 24; lead <= 28; lead++) begin
        for (int i = 0; i < LANES; i++)
          written[4 * i +: 4] = 4'(source.random_range(-3, 3));
        reg_write_checked(DEBUG_WDATA_LO, written[31:0]);
        reg_write_checked(DEBUG_WDATA_HI, written[63:32]);
        source.send_words(0, 14, 0, 0, words, 0);
        source.send_words(0, 14, 0, 0, words, 0, lead);
        reg_write_checked(DEBUG_CMD, 2);
        wait_quiet();
        source.command(0, 14, 0, 1);
        wait_idle();
      end
    end
  endtask

  task automatic test_r7_debug();
    logic [63:0] word;
    int target;

    program_process(0, 40, 8);
    program_process(1, 200, 64, 32, 16, 48);
    program_process(2, 500, 64, 8, 16, 24);
    source.send(0, 0, 0, 1, 8);
    source.send(1, 1, 0, 1, 64);
    source.send(0, 2, 0, 1, 64);
    wait_quiet();

    for (int trial = 0; trial < 8; trial++) begin
      target = 40 + (trial * 3) % 8;
      source.send(0, 0, 0, 0, 8 * 20);
      source.send(1, 1, trial % 4, 0, 160, 10);
      wait_cycles(10 + 7 * trial);
      debug_write(target, {source.random32(), source.random32()});
      source.command(trial % 2, 0, target - 40, 1);
      debug_read(40 + (target - 39) % 8, word);
      wait_quiet();
      debug_read(target, word);
      read_all(0, 1);
    end

    // a stream into a one-word process holds a debug write until the stream ends, and a decoder read
    // right after the acknowledge must already see the written word
    for (int b = 0; b < model.banks; b++) begin
      target = 1600 + b;
      program_process(3, target, 1);
      source.send(0, 3, 0, 1, 1);
      wait_quiet();
      reg_write_checked(DEBUG_ADDR, target);
      reg_write_checked(DEBUG_WDATA_LO, (b % 2) ? source.random32() & 32'h7777_7777 : source.random32() | 32'h8888_8888);
      reg_write_checked(DEBUG_WDATA_HI, (b % 2) ? source.random32() & 32'h7777_7777 : source.random32() | 32'h8888_8888);
      source.send(0, 3, 0, 0, 40);
      wait_cycles(10);
      reg_write_checked(DEBUG_CMD, 2);
      source.command(b % 2, 3, 0, 1);
      wait_quiet();
      debug_read(target, word);
    end

    // a debug write into a first transmission in flight
    source.send(1, 2, 0, 1, 64);
    wait_cycles(20);
    debug_write(520, {source.random32(), source.random32()});
    wait_quiet();
    debug_read(520, word);

    // both layers over the same words: either order
    program_process(5, 700, 32, 4, 8, 12);
    program_process(6, 700, 32, 4, 8, 12);
    program_process(7, 716, 32, 4, 8, 12);
    source.send(0, 5, 0, 1, 32);
    wait_quiet();
    for (int lag = 0; lag < 4; lag++) begin
      source.send(0, 5, lag % 2, 1, 32);
      source.send(1, 6, lag % 2, 1, 32, 0, LLR_RANDOM, lag);
      wait_quiet();
      read_all(5, 5);
    end
    source.send(0, 5, 0, 1, 32);
    source.send(1, 7, 0, 0, 32, 0, LLR_RANDOM, 1);
    wait_quiet();
    read_all(5, 7);
    source.send(0, 7, 2, 0, 32);
    source.send(1, 5, 0, 1, 32, 0, LLR_RANDOM, 2);
    wait_quiet();
    read_all(5, 7);

    // a debug write into a stream over a process of one word per bank, once per bank
    program_process(8, 896, model.banks);
    source.send(0, 8, 0, 1, model.banks);
    wait_quiet();
    for (int b = 0; b < model.banks; b++)
      debug_write_traced(b);

    for (int b = 0; b < model.banks; b++)
      debug_read_under_stream(b);

    debug_write_in_gap();
  endtask

  // registers, counters and debug access

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [63:0] word;
    longint counts[];
    longint again[];
    int rows[3];

    // every read-write register, with all-ones and random values
    for (int address = 0; address < 8'h40; address++) begin
      reg_write_checked(address, 32'hffff_ffff);
      reg_read_checked(address, value);
      reg_write_checked(address, source.random32());
      reg_read_checked(address, value);
    end
    for (int address = DEBUG_ADDR; address <= DEBUG_WDATA_HI; address++) begin
      reg_write_checked(address, 32'hffff_ffff);
      reg_read_checked(address, value);
      reg_write_checked(address, source.random32());
      reg_read_checked(address, value);
    end
    reg_read_checked(STATUS, value);
    reg_read_checked(COUNTER_CLEAR, value);
    reg_read_checked(DEBUG_CMD, value);
    reg_job_hold = 12;
    reg_write_checked(PROC_SIZE + 3, 99);
    reg_job_hold = 12;
    reg_read_checked(PROC_SIZE + 3, value);

    // every unlisted address reads 0, and writes to it or to read-only registers do nothing
    for (int address = 8'h40 + model.banks; address < 8'h50; address++)
      reg_read_checked(address, value);
    for (int address = 8'h58; address < 256; address++) begin
      if (address % 8 == 0)
        reg_write_checked(address, source.random32());
      reg_read_checked(address, value);
    end
    reg_write_checked(STATUS, 0);
    reg_write_checked(CONFLICT, 32'h1234);
    reg_write_checked(DEBUG_RDATA_LO, 32'h5555_aaaa);
    reg_read_checked(STATUS, value);
    reg_read_checked(DEBUG_RDATA_LO, value);
    for (int address = 0; address < 8'h40; address += 5)
      reg_read_checked(address, value);

    // debug access to rows 0, 511 and one between in every bank, then the same rows through the decoder ports
    rows = '{0, 511, source.random_range(1, 510)};
    for (int b = 0; b < model.banks; b++)
      foreach (rows[r]) begin
        case (r)
          0: pattern = 0;
          1: pattern = 32'hffff_ffff;
          default: pattern = source.random32();
        endcase
        debug_write(rows[r] * model.banks + b, {pattern, (r == 2) ? source.random32() : pattern});
        debug_read(rows[r] * model.banks + b, word);
      end
    foreach (rows[r])
      program_process(r, rows[r] * model.banks, model.banks);
    read_all(0, 2);

    // a debug write leaves DEBUG_RDATA at the last read
    debug_read(rows[2] * model.banks, word);
    for (int b = 0; b < model.banks; b++)
      debug_write(rows[1] * model.banks + b, {source.random32(), source.random32()});
    reg_read_checked(DEBUG_RDATA_LO, value);
    reg_read_checked(DEBUG_RDATA_HI, value);
    read_all(1, 1);

    // words written by the engines, read by debug access
    source.send(0, 1, 0, 1, model.banks);
    wait_quiet();
    for (int b = 0; b < model.banks; b++)
      debug_read(rows[1] * model.banks + b, word);

    // debug commands other than 1 and 2 do nothing
    reg_write_checked(DEBUG_ADDR, 5);
    reg_write_checked(DEBUG_WDATA_LO, source.random32());
    reg_write_checked(DEBUG_CMD, 3);
    reg_write_checked(DEBUG_CMD, 0);
    reg_read_checked(DEBUG_RDATA_LO, value);
    debug_read(5, word);

    // debug words combined by the engines and read by the decoder ports
    program_process(0, 16, 3 * model.banks, 1, 2, 3);
    program_process(1, 16 + 3 * model.banks, 3 * model.banks, 4, 5, 6);
    source.send(0, 0, 0, 1, 3 * model.banks);
    source.send(1, 1, 0, 1, 3 * model.banks);
    wait_quiet();
    for (int w = 0; w < 3 * model.banks; w += 5)
      debug_write(16 + w, {LANES{4'h3}});
    source.send(0, 0, 1, 0, 3 * model.banks);
    source.send(1, 1, 2, 0, 3 * model.banks);
    wait_quiet();
    read_all(0, 1);
    for (int w = 0; w < 6 * model.banks; w += 7)
      debug_read(16 + w, word);

    // conflict counters: quiet, busy, cleared
    reg_write_checked(COUNTER_CLEAR, 1);
    read_conflicts(counts);
    foreach (counts[b])
      if (counts[b] != 0)
        fail($sformatf("CONFLICT[%0d] = %0d after a clear on an idle block", b, counts[b]));
    program_process(2, 0, 16 * model.banks);
    program_process(3, 32 * model.banks, 16 * model.banks);
    source.send(0, 2, 0, 1, 16 * model.banks);
    source.send(1, 3, 0, 1, 16 * model.banks);
    source.command(0, 0, 0, 3 * model.banks);
    source.command(1, 1, 0, 3 * model.banks);
    wait_cycles(40);
    read_conflicts(again);
    wait_quiet();
    read_conflicts(counts);
    foreach (counts[b]) begin
      if (counts[b] == 0)
        fail($sformatf("CONFLICT[%0d] is 0 after four aligned streams", b));
      if (counts[b] < again[b])
        fail($sformatf("CONFLICT[%0d] fell from %0d to %0d", b, again[b], counts[b]));
    end
    reg_write_checked(COUNTER_CLEAR, 32'hffff_fffe);
    read_conflicts(again);
    foreach (counts[b])
      if (again[b] != counts[b])
        fail($sformatf("CONFLICT[%0d] changed from %0d to %0d on a clear without bit 0", b, counts[b], again[b]));
    reg_write_checked(COUNTER_CLEAR, 1);
    read_conflicts(counts);
    foreach (counts[b])
      if (counts[b] != 0)
        fail($sformatf("CONFLICT[%0d] = %0d after a clear", b, counts[b]));
    read_all(2, 3);

    conflict_carry_case();
  endtask

  // A debug write held up by a stream into its word stands in its bank for more than 65,536
  // cycles, each of which counts as a conflict, so the count crosses the carry from the low half
  // into the high half. The count is at least the time from the request to the acknowledge, less
  // the two crossings, and at most the time since the clear. Saturation at 2^32 cycles is out of
  // reach of a simulation.
  task automatic conflict_carry_case();
    int target;
    int bank;
    int waited;
    longint clear_cycle;
    longint stop_cycle;
    longint raise_cycle;
    longint ack_cycle;
    logic [31:0] value;
    logic [31:0] again;
    logic [63:0] word;

    target = 150 * model.banks + 3;
    bank = model.bank_of(target);
    program_process(4, target, 1);
    source.send(0, 4, 0, 1, 1);
    wait_quiet();
    reg_write_checked(DEBUG_ADDR, target);
    reg_write_checked(DEBUG_WDATA_LO, source.random32());
    reg_write_checked(DEBUG_WDATA_HI, source.random32());
    reg_write_checked(COUNTER_CLEAR, 1);
    clear_cycle = cycle;

    stop_cycle = cycle + 70000;
    fork
      while (cycle < stop_cycle) begin
        if (llr_backlog(0) < 16)
          source.send(0, 4, 0, 0, 64, 0, LLR_EXTREME);
        @(posedge clk_core);
      end
      begin
        wait_cycles(40);
        model.debug_write_issued(cycle);
        @(negedge clk_reg);
        reg_write = 1'b1;
        reg_addr = DEBUG_CMD;
        reg_wdata = 2;
        reg_req = 1'b1;
        raise_cycle = cycle;
        waited = 0;
        do begin
          @(posedge clk_reg);
          waited++;
          if (waited > 40000) begin
            fail("register port hangs on a debug write held up by a stream");
            finish_run();
          end
        end while (reg_ack !== 1'b1);
        ack_cycle = cycle;
        @(negedge clk_reg);
        reg_req = 1'b0;
      end
    join
    model.register_written(DEBUG_CMD, 2, raise_cycle);
    wait_quiet();

    reg_read_checked(CONFLICT + bank, value);
    reg_read_checked(CONFLICT + bank, again);
    note($sformatf("debug write held for %0d cycles, CONFLICT[%0d] = %0d", ack_cycle - raise_cycle, bank, value));
    if (ack_cycle - raise_cycle < 65536 + 64)
      fail($sformatf("the debug write was held for only %0d cycles, short of the carry", ack_cycle - raise_cycle));
    if (value < ack_cycle - raise_cycle - 64 || value > cycle - clear_cycle)
      fail($sformatf("CONFLICT[%0d] = %0d after a debug write held for %0d cycles, %0d cycles after the clear",
                     bank, value, ack_cycle - raise_cycle, cycle - clear_cycle));
    if (again !== value)
      fail($sformatf("CONFLICT[%0d] moved from %0d to %0d on an idle block", bank, value, again));
    debug_read(target, word);
  endtask

  // decoder backpressure

  task automatic test_backpressure();
    int lengths[10];
    int sizes[4];

    sizes = '{50, 100, 7, 300};
    for (int p = 0; p < 4; p++)
      program_process(p, 400 * p + p, sizes[p], sizes[p] / 2, sizes[p] / 3, sizes[p] - 1);
    program_process(8, 2000, 60, 10, 20, 30);
    program_process(9, 2100, 90, 10, 20, 30);
    source.send(0, 0, 0, 1, 50);
    source.send(0, 1, 0, 1, 100);
    source.send(1, 2, 0, 1, 7);
    source.send(1, 3, 0, 1, 300);
    source.send(0, 8, 0, 1, 60);
    source.send(1, 9, 0, 1, 90);
    wait_quiet();

    lengths = '{1, 2, 15, 16, 17, 33, 0, 100, 301, 257};
    for (int mode = READY_RANDOM; mode <= READY_ALTERNATE; mode++) begin
      set_ready(0, mode, 30);
      set_ready(1, mode, 70);
      foreach (lengths[i]) begin
        source.command(0, (i + mode) % 4, i % 7, lengths[i], i % 3);
        source.command(1, (i + 2 * mode) % 4, (3 * i) % 7, lengths[i], (i + 1) % 3);
      end
      source.send(0, 8, mode, 0, 200, 20);
      source.send(1, 9, mode, 0, 200, 20);
      wait_idle(60000);
    end

    // back-to-back long commands into stalled outputs
    set_ready(0, READY_STALLS);
    set_ready(1, READY_STALLS);
    for (int i = 0; i < 3; i++) begin
      source.command(0, 3, 17 * i, 250);
      source.command(1, 1, 9 * i, 120);
    end
    wait_idle(60000);
    for (int k = 0; k < 2; k++)
      set_ready(k, READY_ALWAYS);

    // the top bit of the length field
    source.command(1, 2, 6, 4099);
    source.command(0, 1, 99, 1);
    wait_idle();
    read_all(0, 3);
  endtask

  // decoder hold after the last beats, padded first transmissions, dropped write-backs

  task automatic test_review2();
    longint accepted;
    logic [95:0] words[$];

    program_process(0, 0, 40, 8, 16, 24);
    program_process(1, 200, 40, 9, 18, 27);
    program_process(2, 300, 40, 5, 10, 15);
    source.send(0, 0, 0, 1, 40);
    source.send(1, 1, 0, 1, 40);
    source.send(0, 2, 0, 1, 40);
    wait_quiet();

    // a command in the cycle of the last beat, and a few cycles after it
    for (int lag = -1; lag < 4; lag++) begin
      int layer;
      layer = (lag + 1) % 2;
      accepted = llr_accepted[layer];
      source.send(layer, layer, (lag + 2) % 4, 0, 40);
      source.send(1 - layer, 1 - layer, 1, 0, 40);
      if (lag < 0)
        source.command_after(layer, layer, 0, 40, layer, accepted + 38);
      else
        source.command_after(layer, layer, 0, 40, layer, accepted + 39, lag);
      source.command_after(1 - layer, layer, 20, 40, layer, accepted + 39, lag + 1);
      wait_quiet();
    end

    // a short block padded with zero LLRs to the process size, then another version
    for (int i = 0; i < 40; i++)
      words.push_back(i < 25 ? source.random_llr(LLR_RANDOM) : source.random_llr(LLR_ZERO));
    source.send_words(0, 2, 0, 1, words, 0);
    wait_quiet();
    read_all(2, 2);
    source.send(1, 2, 2, 0, 40);
    wait_quiet();
    read_all(2, 2);

    // both engines on one process: engine 1 takes over entries that engine 0 filled
    for (int size = 8; size <= 16; size += 8)
      for (int lag = 3; lag <= 7; lag++) begin
        program_process(3, 600, size, 2, 4, 6);
        program_process(4, 600, size, 2, 4, 6);
        source.send(0, 3, 0, 1, size);
        wait_quiet();
        source.send(0, 3, 1, 0, size);
        source.send(1, 4, 1, 0, size, 0, LLR_RANDOM, lag);
        source.command(0, 0, lag, 40);
        source.command(1, 1, lag + 1, 40);
        wait_quiet();
        read_all(3, 3);
      end
  endtask

  // addressing off the bank grid and at the top of the store

  // Process 0 spans nearly the whole store, from word 13 to word C - 5, so that its base, size and
  // start offsets are multiples of no bank count from 6 to 10. Where C exceeds 4,096 its offsets pass
  // 4,095, which only a decoder start of 13 bits reaches. Processes 1 and 2 fill the words around it.
  task automatic test_addressing();
    int big;
    int crossing;
    int top;
    int sizes[6];
    longint accepted [2];
    logic [63:0] word;

    big = model.capacity - 17;
    program_process(0, 13, big, big - 1003, big - 401, big - 1);
    program_process(1, model.capacity - 4, 4, 3, 1, 2);
    program_process(2, 0, 13, 7, 12, 5);
    for (int k = 0; k < 2; k++)
      accepted[k] = llr_accepted[k];

    // first transmissions, the large one from its last word round through its end
    source.send(0, 0, 3, 1, big);
    source.send(1, 1, 1, 1, 4);
    source.send(1, 2, 2, 1, 19);
    for (int i = 0; i < 20; i++) begin
      source.send(1, 1, i % 4, 0, 4 + i % 5, 10);
      source.send(1, 2, (i + 1) % 4, 0, 13 + i % 7, 10);
    end

    // reads across the end of the process, across word 4,096, and once round the whole process
    crossing = (4083 + 40 <= big) ? 4078 : big - 40;
    source.command_after(0, 0, big - 1003, 1500, 0, accepted[0] + big);
    source.command_after(0, 0, crossing, 40, 0, accepted[0] + big);
    source.command_after(0, 0, big - 2, 3, 0, accepted[0] + big);
    source.command_after(1, 0, big - 1, big + 2, 0, accepted[0] + big);
    source.command_after(1, 1, 3, 9, 0, accepted[0] + big);
    source.command_after(1, 2, 12, 27, 0, accepted[0] + big);
    wait_quiet(60000);

    // both layers combine across the end, with reads under way
    for (int k = 0; k < 2; k++)
      accepted[k] = llr_accepted[k];
    source.send(0, 0, 1, 0, 1500, 10);
    source.send(1, 0, 2, 0, 900, 10);
    source.command_after(0, 0, big - 1003, 300, 0, accepted[0] + 700);
    source.command_after(1, 0, big - 401, 900, 1, accepted[1] + 900);
    source.command_after(0, 0, big - 1003, 1500, 0, accepted[0] + 1500);
    wait_quiet(60000);

    // short processes packed down from the top of the store, some written start offsets first
    sizes = '{model.banks + 3, 2 * model.banks + 7, 7, model.banks - 1, 3 * model.banks + 1, 13};
    top = model.capacity;
    foreach (sizes[i]) begin
      top -= sizes[i] + i % 3;
      if (i % 2) begin
        reg_write_checked(PROC_START23 + 3 + i, ((sizes[i] / 2) << 16) | (sizes[i] - 2));
        reg_write_checked(PROC_START1 + 3 + i, sizes[i] - 1);
        reg_write_checked(PROC_SIZE + 3 + i, sizes[i]);
        reg_write_checked(PROC_BASE + 3 + i, top);
      end else
        program_process(3 + i, top, sizes[i], sizes[i] - 1, (sizes[i] / 2) | 1, source.random_range(1, sizes[i] - 1));
    end
    foreach (sizes[i])
      source.send(i % 2, 3 + i, i % 4, 1, sizes[i] + sizes[i] / 2, 10);
    for (int round = 0; round < 3; round++)
      foreach (sizes[i]) begin
        source.send((i + round) % 2, 3 + i, (i + round + 1) % 4, 0, 2 * sizes[i] + 1, 20);
        source.command(i % 2, 3 + i, sizes[i] - 1, 2 * sizes[i] + 3, round);
      end
    wait_quiet();
    read_all(3, 8);

    // the base moved alone, with a transmission and a read offered as soon as the write is acknowledged
    for (int version = 1; version < 4; version++) begin
      top -= 1;
      reg_write_checked(PROC_BASE + 3, top);
      source.send(version % 2, 3, version, 1, sizes[0]);
      source.command(version % 2, 3, sizes[0] - 1, sizes[0]);
      wait_quiet();
      read_all(3, 3);
    end

    // debug access to the top words
    for (int i = 0; i < 4; i++)
      debug_read(model.capacity - 1 - 37 * i, word);
    debug_write(model.capacity - 1, {source.random32(), source.random32()});
    debug_write(model.capacity - 4, {source.random32(), source.random32()});
    source.command(0, 1, 3, 5);
    source.command(1, 0, big - 1, 2);
    wait_idle();
    debug_read(model.capacity - 1, word);
    read_all(0, 2);
  endtask

  // the stimulus checker refuses a first transmission shorter than its process

  task automatic test_short_first();
    program_process(0, 0, 20);
    source.send(0, 0, 0, 1, 12);
    wait_quiet();
  endtask

  // process entries taken at the accepting edge

  localparam int ENTRY_REGION = 300;

  // Both layers combine zero LLRs into one word, which leaves it as it is, and hold engine k's queue
  // full, so the next beats wait in its ingress. A retransmission into process 12 is accepted behind
  // them, and its entry is rewritten a few cycles after the sop's accept while the sop still waits.
  // Its words must land where the entry at the accepting edge puts them.
  task automatic sop_entry_case(input int layer, input int delay, input int variant, inout longint nearest, inout longint farthest);
    int rv;
    longint sops;
    longint offset;

    program_process(12, ENTRY_REGION, 12, 3, 5, 6);
    case (variant)
      0: rv = 0;
      1: rv = 2;
      2: rv = 1;
      default: rv = 3;
    endcase
    sops = sop_accepted[layer];
    source.send(layer, 13, 0, 0, 16, 0, LLR_ZERO);
    source.send(1 - layer, 13, 0, 0, 16, 0, LLR_ZERO);
    source.send(layer, 12, rv, 0, 15);
    while (sop_accepted[layer] < sops + 2)
      @(posedge clk_core);
    wait_cycles(delay);
    case (variant)
      0: reg_write_checked(PROC_BASE + 12, ENTRY_REGION + 14);
      1: reg_write_checked(PROC_SIZE + 12, 7);
      2: reg_write_checked(PROC_START1 + 12, 6);
      default: reg_write_checked(PROC_START23 + 12, (1 << 16) | 2);
    endcase
    offset = reg_job_issue - sop_cycle[layer];
    if (offset < nearest)
      nearest = offset;
    if (offset > farthest)
      farthest = offset;
    wait_quiet();
    source.command(layer, 15, 0, 48);
    wait_idle();
  endtask

  // Two commands are owed ahead of the command into process 12, with the output stopped. Its entry is
  // rewritten and acknowledged before the port gets to it, and its words must still come from the
  // entry at its accept. Both layers stream meanwhile, so the combine reads of the beats accepted up
  // to the command's accept are all granted, and 20 to 30 more after them, while the command waits.
  // It must not then wait for the counts to come round again.
  task automatic command_entry_case(input int port, input int variant);
    longint accepted;
    int waited;

    program_process(12, ENTRY_REGION, 12, 3, 5, 6);
    set_ready(port, READY_RANDOM, 0);
    accepted = cmd_accepted[port];
    source.send(0, 14, variant, 0, 30);
    source.send(1, 14, variant, 0, 30);
    source.command(port, 15, 0, 40);
    source.command(port, 15, 7, 40);
    source.command(port, 12, 5 + variant, 17);
    waited = 0;
    while (cmd_accepted[port] < accepted + 3) begin
      @(posedge clk_core);
      waited++;
      if (waited > 400) begin
        fail($sformatf("dec%0d took %0d of three commands with its output stopped", port, cmd_accepted[port] - accepted));
        break;
      end
    end
    reg_write_checked(PROC_BASE + 12, ENTRY_REGION + 14 + variant);
    reg_write_checked(PROC_SIZE + 12, 7 + variant);
    set_ready(port, READY_ALWAYS);
    wait_idle();
    source.command(port, 15, 0, 48);
    wait_idle();
  endtask

  task automatic test_entry_at_accept();
    longint nearest;
    longint farthest;

    program_process(15, ENTRY_REGION, 48);
    program_process(13, ENTRY_REGION + 40, 1);
    program_process(14, 1000, 64, 10, 20, 30);
    source.send(0, 15, 0, 1, 48);
    source.send(1, 14, 0, 1, 64);
    wait_quiet();

    nearest = 1000;
    farthest = 0;
    for (int delay = 0; delay <= 8; delay++)
      for (int layer = 0; layer < 2; layer++)
        sop_entry_case(layer, delay, (delay + layer) % 4, nearest, farthest);
    note($sformatf("entry writes requested %0d to %0d core cycles after the sop's accept", nearest, farthest));

    for (int variant = 0; variant < 4; variant++)
      command_entry_case(variant % 2, variant);
  endtask

  // one word per cycle for one requester alone

  function automatic longint conflict_total(longint counts[]);
    longint total;
    total = 0;
    foreach (counts[b])
      total += counts[b];
    return total;
  endfunction

  // Beats of one layer into process 1, offered in every cycle. Returns the cycles in which a beat
  // waited for llrk_ready after the first four, and the conflicts counted meanwhile.
  task automatic layer_alone(input int layer, input int size, input int beats, input int transmission,
                             output longint lost, output longint conflicts);
    longint counts[];
    longint stalled;

    program_process(1, 64 * model.banks + 3, size);
    source.send(layer, 1, 0, 1, size);
    wait_quiet();
    reg_write_checked(COUNTER_CLEAR, 1);
    for (int sent = 0; sent < beats; sent += transmission)
      source.send(layer, 1, 0, 0, transmission);
    wait_beats(layer, llr_accepted[layer] + 4);
    stalled = llr_stalled[layer];
    wait_quiet();
    lost = llr_stalled[layer] - stalled;
    read_conflicts(counts);
    conflicts = conflict_total(counts);
  endtask

  // Commands of one decoder port on process 1, offered back to back with the output always ready.
  // Returns the cycles without a word between the first word and the last.
  task automatic decoder_alone(input int port, input int size, input int start, input int words, input int command_length,
                               output longint lost, output longint conflicts);
    longint counts[];

    program_process(1, 64 * model.banks + 3, size);
    source.send(port, 1, 0, 1, size);
    wait_quiet();
    reg_write_checked(COUNTER_CLEAR, 1);
    first_word_cycle[port] = -1;
    for (int sent = 0; sent < words; sent += command_length)
      source.command(port, 1, start, command_length);
    wait_quiet();
    lost = last_word_cycle[port] - first_word_cycle[port] + 1 - words;
    read_conflicts(counts);
    conflicts = conflict_total(counts);
  endtask

  function automatic void full_rate_check(string what, longint lost, longint conflicts);
    if (lost > conflicts)
      fail($sformatf("%s: %0d cycles lost, %0d conflicts counted", what, lost, conflicts));
    else if (lost > 0)
      note($sformatf("%s: %0d cycles lost, %0d conflicts counted", what, lost, conflicts));
  endfunction

  // A lap of B + 1 or B + 2 words, or of 2B + 1 or 2B + 2, ends in or next to the bank where it started,
  // so one requester meets one bank again one or two cycles later. So do back-to-back transmissions
  // and commands of B + 1 and B + 2 words from one offset.
  task automatic test_full_rate();
    int sizes[4];
    longint lost;
    longint conflicts;
    int rate;
    int smallest;
    string rates;

    sizes = '{model.banks + 1, model.banks + 2, 2 * model.banks + 1, 2 * model.banks + 2};
    foreach (sizes[i])
      for (int k = 0; k < 2; k++) begin
        layer_alone(k, sizes[i], 20 * sizes[i], 20 * sizes[i], lost, conflicts);
        full_rate_check($sformatf("llr%0d alone on a process of %0d words", k, sizes[i]), lost, conflicts);
        decoder_alone(k, sizes[i], sizes[i] - 1, 20 * sizes[i], 20 * sizes[i], lost, conflicts);
        full_rate_check($sformatf("dec%0d alone on a process of %0d words", k, sizes[i]), lost, conflicts);
      end
    for (int extra = 1; extra <= 2; extra++)
      for (int k = 0; k < 2; k++) begin
        layer_alone(k, 400, 20 * (model.banks + extra), model.banks + extra, lost, conflicts);
        full_rate_check($sformatf("llr%0d, transmissions of %0d beats from offset 0", k, model.banks + extra), lost, conflicts);
        decoder_alone(k, 400, 37, 20 * (model.banks + extra), model.banks + extra, lost, conflicts);
        full_rate_check($sformatf("dec%0d, commands of %0d words from offset 37", k, model.banks + extra), lost, conflicts);
      end

    // rate of small processes, for the record
    for (int port = 0; port < 2; port++) begin
      smallest = 0;
      rates = "";
      for (int size = 10; size >= 1; size--) begin
        if (port == 0)
          layer_alone(0, size, 124, 124, lost, conflicts);
        else
          decoder_alone(0, size, 0, 120, 120, lost, conflicts);
        rate = int'(120 * 1000 / (120 + lost));
        if (rate == 1000 && (size == 10 || smallest == size + 1))
          smallest = size;
        rates = $sformatf(" %0d:%0d%s", size, rate, rates);
      end
      note($sformatf("%s alone at %0d banks, permille by process size%s, smallest size at one word per cycle %0d",
                     port ? "dec0" : "llr0", model.banks, rates, smallest));
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "r1_order": test_r1_order();
      "r2_first_lap": test_r2_first_lap();
      "r3_rounding": test_r3_rounding();
      "r4_short_process": test_r4_short_process();
      "r5_resets": test_r5_resets();
      "r7_debug": test_r7_debug();
      "registers": test_registers();
      "backpressure": test_backpressure();
      "review2": test_review2();
      "addressing": test_addressing();
      "cr1_wait": test_cr1_wait();
      "short_first": test_short_first();
      "short_core_reset": test_short_core_reset();
      "core_reset_access": test_core_reset_access();
      "entry_at_accept": test_entry_at_accept();
      "full_rate": test_full_rate();
      "debug_write_in_gap": debug_write_in_gap();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // main

  initial begin
    int seed;
    logic [31:0] status;

    report = new();
    source = null;
    checks_on = 0;
    cycle = 0;
    cycle_limit = 0;
    model = null;
    flush_request = 0;
    capture_words = 0;
    captured.delete();
    measure_latency = 0;
    latency_max = 0;
    latency_count = 0;
    core_reset_reg_edges = 0;
    trace_address = -1;
    watch_bank = -1;
    watch_grants = 0;
    stall_run = 0;
    stall_run_grants = 0;
    stall_longest = 0;
    stall_longest_grants = 0;
    hold_watch = 0;
    hold_latency = 0;
    block_quiet = 0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int k = 0; k < 2; k++) begin
      llr_busy[k] = 0;
      llr_wait[k] = 0;
      llr_wait_loaded[k] = 0;
      llr_accepted[k] = 0;
      llr_stalled[k] = 0;
      sop_taken[k] = 0;
      sop_skidded[k] = 0;
      sop_accepted[k] = 0;
      sop_cycle[k] = 0;
      cmd_busy[k] = 0;
      cmd_wait[k] = 0;
      cmd_wait_loaded[k] = 0;
      cmd_accepted[k] = 0;
      ready_mode[k] = READY_ALWAYS;
      ready_percent[k] = 100;
      ready_phase[k] = 0;
      ready_next[k] = 1'b1;
      words_out[k] = 0;
      first_word_cycle[k] = -1;
      last_word_cycle[k] = -1;
      port_quiet[k] = 0;
      out_stalled[k] = 0;
      out_held[k] = '0;
      llr_valid[k] = 1'b0;
      llr_data[k] = '0;
      llr_process[k] = '0;
      llr_rv[k] = '0;
      llr_first[k] = 1'b0;
      llr_sop[k] = 1'b0;
      cmd_valid[k] = 1'b0;
      cmd_process[k] = '0;
      cmd_start[k] = '0;
      cmd_length[k] = '0;
      out_ready[k] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    report.test_name = test_name;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    source = new(seed, report);
    cycle_limit = 200000;

    // both domains in reset, released apart
    repeat (6) @(posedge clk_reg);
    #2.1;
    rst_reg_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #1.3;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_core);
    checks_on = 1;

    model = new(BANKS, SCAN_CHAINS);
    source.model = model;
    begin
      longint unused;
      logic [31:0] expected;
      reg_raw(1'b0, STATUS, '0, status, unused);
      void'(model.register_expected(STATUS, expected));
      if (status !== expected)
        fail($sformatf("STATUS %08h, expected %08h for %0d banks and %0d chains", status, expected, BANKS, SCAN_CHAINS));
    end
    $display("test %s, seed %0d, %0d banks, %0d-bit decoder start", test_name, seed, model.banks, START_BITS);

    // a run may name several tests, separated by commas, which then run one after the other
    begin
      string part;
      part = "";
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          run_test(part);
          part = "";
        end else
          part = {part, test_name.substr(i, i)};
    end

    // nothing may come out after the last expected word
    for (int k = 0; k < 2; k++)
      set_ready(k, READY_ALWAYS);
    wait_quiet();
    wait_cycles(32);
    note($sformatf("%0d and %0d beats, %0d and %0d words out, %0d core cycles",
                   llr_accepted[0], llr_accepted[1], words_out[0], words_out[1], cycle));
    finish_run();
  end

endmodule
