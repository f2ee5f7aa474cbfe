`timescale 1ns/1ps

package hsb_model;

  localparam int LANES = 16;
  localparam int PROCESSES = 16;
  localparam int ROWS = 512;

  // beats of the two layers on one word within this many cycles may be combined in either
  // order, and a debug access may land anywhere in a span this long before its request
  localparam int REORDER_CYCLES = 64;
  localparam int HISTORY_CYCLES = 512;

  // arithmetic

  function automatic int round_soft(int combined);
    int magnitude;
    magnitude = ((combined < 0 ? -combined : combined) + 2) / 4;
    if (magnitude > 7)
      magnitude = 7;
    return combined < 0 ? -magnitude : magnitude;
  endfunction

  function automatic int combine_lane(int stored, int llr, bit overwrite);
    int combined;
    combined = llr + (overwrite ? 0 : 4 * stored);
    if (combined > 31)
      combined = 31;
    if (combined < -31)
      combined = -31;
    return round_soft(combined);
  endfunction

  function automatic logic [63:0] combine_word(logic [63:0] stored, logic [95:0] llr, bit overwrite);
    logic [63:0] result;
    logic [3:0] soft_bit;
    logic [5:0] lane;
    int value;
    result = '0;
    for (int i = 0; i < LANES; i++) begin
      soft_bit = stored[4*i +: 4];
      lane = llr[6*i +: 6];
      value = combine_lane($signed(soft_bit), $signed(lane), overwrite);
      result[4*i +: 4] = value[3:0];
    end
    return result;
  endfunction

  // set of values that a word may hold

  class word_state;
    bit known;
    logic [63:0] values[$];

    function new(bit known_set = 0);
      known = known_set;
    endfunction

    function word_state copy();
      word_state other;
      other = new(known);
      other.values = values;
      return other;
    endfunction

    function void add(logic [63:0] value);
      foreach (values[i])
        if (values[i] === value)
          return;
      values.push_back(value);
    endfunction

    function void merge(word_state other);
      if (!known)
        return;
      if (!other.known) begin
        known = 0;
        values.delete();
        return;
      end
      foreach (other.values[i])
        add(other.values[i]);
    endfunction

    function bit allows(logic [63:0] value);
      if (!known)
        return 1;
      foreach (values[i])
        if (values[i] === value)
          return 1;
      return 0;
    endfunction

    function bit allows_half(logic [31:0] value, bit upper);
      if (!known)
        return 1;
      foreach (values[i])
        if ((upper ? values[i][63:32] : values[i][31:0]) === value)
          return 1;
      return 0;
    endfunction

    function string show();
      string text;
      if (!known)
        return "undefined";
      text = "";
      foreach (values[i])
        text = {text, (i == 0) ? "" : " or ", $sformatf("%016h", values[i])};
      return text;
    endfunction
  endclass

  function automatic word_state apply_beat(word_state previous, logic [95:0] llr, bit overwrite);
    word_state after;
    after = new(1);
    if (overwrite) begin
      after.add(combine_word('0, llr, 1));
      return after;
    end
    if (!previous.known) begin
      after.known = 0;
      return after;
    end
    foreach (previous.values[i])
      after.add(combine_word(previous.values[i], llr, 0));
    return after;
  endfunction

  class history_entry;
    longint cycle;
    word_state previous;
    bit debug_write;
    logic [95:0] llr;
    bit overwrite;
  endclass

  class word_record;
    word_state state;
    history_entry log[$];
    int last_layer;
    longint last_cycle;
    logic [95:0] last_llr;
    bit last_overwrite;
    word_state last_previous;

    function new();
      state = new(0);
      last_layer = -1;
      last_cycle = 0;
      last_llr = '0;
      last_overwrite = 0;
      last_previous = null;
    endfunction
  endclass

  class expected_word;
    int address;
    int index;
    bit first;
    bit last;
    longint accept_cycle;
    bit latency_taken;
    word_state state;
  endclass

  class hsb_reference;
    int banks;
    int capacity;
    int scan_chains;

    int proc_base[PROCESSES];
    int proc_size[PROCESSES];
    int proc_start[PROCESSES][4];
    int debug_address;
    logic [63:0] debug_wdata;
    word_state debug_result;
    int open_write_address;

    word_record memory[];

    bit stream_open[2];
    int stream_base[2];
    int stream_size[2];
    int stream_start[2];
    int stream_count[2];
    bit stream_first[2];

    expected_word pending[2][$];
    int watched[2][int];

    function new(int bank_count, int chain_count);
      banks = bank_count;
      capacity = bank_count * ROWS;
      scan_chains = chain_count;
      memory = new[capacity];
      foreach (memory[w])
        memory[w] = new();
      core_reset();
    endfunction

    // core reset clears the register file and leaves every stored word undefined
    function void core_reset();
      for (int p = 0; p < PROCESSES; p++) begin
        proc_base[p] = 0;
        proc_size[p] = 0;
        for (int v = 0; v < 4; v++)
          proc_start[p][v] = 0;
      end
      debug_address = 0;
      debug_wdata = '0;
      debug_result = new(1);
      debug_result.add('0);
      open_write_address = -1;
      foreach (memory[w])
        memory[w] = new();
      for (int k = 0; k < 2; k++) begin
        stream_open[k] = 0;
        stream_base[k] = 0;
        stream_size[k] = 0;
        stream_start[k] = 0;
        stream_count[k] = 0;
        stream_first[k] = 0;
        pending[k].delete();
        watched[k].delete();
      end
    endfunction

    function int bank_of(int address);
      return address % banks;
    endfunction

    function int process_word(int process, int offset);
      return proc_base[process] + offset % proc_size[process];
    endfunction

    function word_state state_of(int address);
      return memory[address].state;
    endfunction

    // words

    function void notify(int address, word_state state);
      for (int k = 0; k < 2; k++) begin
        if (!watched[k].exists(address) || watched[k][address] == 0)
          continue;
        for (int i = 0; i < pending[k].size(); i++)
          if (pending[k][i].address == address)
            pending[k][i].state.merge(state);
      end
    endfunction

    function void trim(word_record record, longint cycle);
      while (record.log.size() > 0 && record.log[0].cycle + HISTORY_CYCLES < cycle)
        void'(record.log.pop_front());
    endfunction

    function void forget(int address);
      word_state unknown;
      if (address < 0 || address >= capacity)
        return;
      unknown = new(0);
      memory[address].state = unknown;
      memory[address].log.delete();
      memory[address].last_layer = -1;
      notify(address, unknown);
    endfunction

    function void store_beat(int layer, int address, logic [95:0] llr, bit overwrite, longint cycle);
      word_record record;
      word_state previous;
      word_state after;
      word_state swapped;
      history_entry entry;

      record = memory[address];
      previous = record.state;
      after = apply_beat(previous, llr, overwrite);

      // the other layer's recent beat on this word may be granted after this one
      if (record.last_layer >= 0 && record.last_layer != layer && cycle - record.last_cycle < REORDER_CYCLES) begin
        swapped = apply_beat(apply_beat(record.last_previous, llr, overwrite), record.last_llr, record.last_overwrite);
        after.merge(swapped);
      end

      record.last_layer = layer;
      record.last_cycle = cycle;
      record.last_llr = llr;
      record.last_overwrite = overwrite;
      record.last_previous = previous;

      entry = new();
      entry.cycle = cycle;
      entry.previous = previous;
      entry.debug_write = 0;
      entry.llr = llr;
      entry.overwrite = overwrite;
      record.log.push_back(entry);
      trim(record, cycle);

      // a debug write still open may land after this beat too
      if (address == open_write_address)
        after.add(debug_wdata);

      record.state = after;
      notify(address, after);
    endfunction

    // ingress

    // returns the word address of the beat, or -1 where the outcome is undefined
    function int accept_beat(int layer, bit sop, int process, int rv, bit first, logic [95:0] llr, longint cycle);
      int address;
      int offset;
      bit overwrite;

      if (sop) begin
        stream_open[layer] = 1;
        stream_base[layer] = proc_base[process];
        stream_size[layer] = proc_size[process];
        stream_start[layer] = (rv == 0) ? 0 : proc_start[process][rv];
        stream_count[layer] = 0;
        stream_first[layer] = first;
      end
      if (!stream_open[layer])
        return -1;

      if (stream_size[layer] == 0) begin
        forget(stream_base[layer] + stream_start[layer] + stream_count[layer]);
        stream_count[layer]++;
        return -1;
      end

      offset = (stream_start[layer] + stream_count[layer]) % stream_size[layer];
      address = stream_base[layer] + offset;
      overwrite = stream_first[layer] && stream_count[layer] < stream_size[layer];
      stream_count[layer]++;
      if (address >= capacity)
        return -1;
      store_beat(layer, address, llr, overwrite, cycle);
      return address;
    endfunction

    // decoder ports

    function void decoder_command(int port, int process, int start, int length, longint cycle);
      expected_word word;
      for (int i = 0; i < length; i++) begin
        word = new();
        word.index = i;
        word.first = (i == 0);
        word.last = (i == length - 1);
        word.accept_cycle = cycle;
        word.latency_taken = 0;
        if (proc_size[process] == 0) begin
          word.address = -1;
          word.state = new(0);
        end else begin
          word.address = proc_base[process] + (start + i) % proc_size[process];
          if (word.address < capacity)
            word.state = memory[word.address].state.copy();
          else
            word.state = new(0);
        end
        pending[port].push_back(word);
        if (word.address >= 0) begin
          if (!watched[port].exists(word.address))
            watched[port][word.address] = 0;
          watched[port][word.address]++;
        end
      end
    endfunction

    function expected_word next_word(int port);
      if (pending[port].size() == 0)
        return null;
      return pending[port][0];
    endfunction

    function expected_word take_word(int port);
      expected_word word;
      if (pending[port].size() == 0)
        return null;
      word = pending[port].pop_front();
      if (word.address >= 0 && watched[port].exists(word.address)) begin
        watched[port][word.address]--;
        if (watched[port][word.address] == 0)
          watched[port].delete(word.address);
      end
      return word;
    endfunction

    function int words_pending(int port);
      return pending[port].size();
    endfunction

    // debug access, issued at core cycle issue_cycle and acknowledged now

    function void debug_read_done(longint issue_cycle);
      word_record record;
      word_state result;
      if (debug_address >= capacity) begin
        debug_result = new(0);
        return;
      end
      record = memory[debug_address];
      result = record.state.copy();
      foreach (record.log[i])
        if (record.log[i].cycle + REORDER_CYCLES >= issue_cycle)
          result.merge(record.log[i].previous);
      debug_result = result;
    endfunction

    // The write may be granted before any beat that was still in flight at its issue, so the word
    // may hold the written value combined with any recent run of beats up to now.
    function word_state written_states(longint issue_cycle);
      word_record record;
      word_state written;
      word_state result;
      int first_late;

      record = memory[debug_address];
      result = new(1);
      result.add(debug_wdata);
      first_late = record.log.size();
      foreach (record.log[i])
        if (record.log[i].cycle + REORDER_CYCLES >= issue_cycle && first_late == record.log.size())
          first_late = i;
      for (int j = first_late; j < record.log.size(); j++) begin
        written = new(1);
        written.add(debug_wdata);
        for (int i = j; i < record.log.size(); i++)
          if (!record.log[i].debug_write)
            written = apply_beat(written, record.log[i].llr, record.log[i].overwrite);
        result.merge(written);
      end
      return result;
    endfunction

    // between issue and acknowledge a read may see the word written or not yet written
    function void debug_write_issued(longint issue_cycle);
      if (debug_address >= capacity)
        return;
      open_write_address = debug_address;
      widen(debug_address, written_states(issue_cycle));
    endfunction

    function void debug_write_done(longint issue_cycle);
      word_record record;
      word_state result;
      history_entry entry;

      open_write_address = -1;
      if (debug_address >= capacity)
        return;
      record = memory[debug_address];
      result = written_states(issue_cycle);

      entry = new();
      entry.cycle = issue_cycle;
      entry.previous = record.state;
      entry.debug_write = 1;
      entry.llr = '0;
      entry.overwrite = 0;
      record.log.push_back(entry);
      record.last_layer = -1;
      record.state = result;
      notify(debug_address, result);
    endfunction

    // the word may also hold any value of extra
    function void widen(int address, word_state extra);
      word_state merged;
      merged = memory[address].state.copy();
      merged.merge(extra);
      memory[address].state = merged;
      notify(address, merged);
    endfunction

    // register file

    function void register_written(logic [7:0] address, logic [31:0] data, longint issue_cycle);
      int p;
      p = address[3:0];
      case (address[7:4])
        4'h0: proc_base[p] = data[12:0];
        4'h1: proc_size[p] = data[12:0];
        4'h2: proc_start[p][1] = data[12:0];
        4'h3: begin
          proc_start[p][2] = data[12:0];
          proc_start[p][3] = data[28:16];
        end
        4'h5: case (address[3:0])
          4'h1: debug_address = data[12:0];
          4'h2: debug_wdata[31:0] = data;
          4'h3: debug_wdata[63:32] = data;
          4'h6: begin
            if (data == 1)
              debug_read_done(issue_cycle);
            else if (data == 2)
              debug_write_done(issue_cycle);
          end
          default: ;
        endcase
        default: ;
      endcase
    endfunction

    // 1 when the read value is fixed by the model, with that value
    function bit register_expected(logic [7:0] address, output logic [31:0] value);
      int p;
      p = address[3:0];
      value = '0;
      case (address[7:4])
        4'h0: value[12:0] = proc_base[p];
        4'h1: value[12:0] = proc_size[p];
        4'h2: value[12:0] = proc_start[p][1];
        4'h3: begin
          value[12:0] = proc_start[p][2];
          value[28:16] = proc_start[p][3];
        end
        4'h4: return p >= banks;
        4'h5: case (address[3:0])
          4'h1: value[12:0] = debug_address;
          4'h2: value = debug_wdata[31:0];
          4'h3: value = debug_wdata[63:32];
          4'h4, 4'h5: return 0;
          4'h7: begin
            value[0] = 1'b1;
            value[11:8] = banks;
            // 32 chains at ten banks carry into bit 21
            value[21:16] = scan_chains;
          end
          default: ;
        endcase
        default: ;
      endcase
      return 1;
    endfunction
  endclass

endpackage
