module hsb_dec_port #(
  parameter int BANKS     = 8,
  parameter int ADDR_BITS = $clog2(BANKS * 512)
) (
  input  logic            clk,
  input  logic            rst_n,
  output logic            clock_enable,

  input  logic            cmd_valid,
  output logic            cmd_ready,
  input  logic [3:0]      cmd_process,
  input  logic [ADDR_BITS-1:0] cmd_start,
  input  logic [12:0]     cmd_length,

  output logic            out_valid,
  input  logic            out_ready,
  output logic [63:0]     out_data,
  output logic            out_last,

  // process table, looked up in the command's first cycle here
  output logic [3:0]      table_process,
  input  logic [12:0]     table_base,
  input  logic [12:0]     table_size,
  // split of the base as {row, bank}, for a bank count that is not a power of two
  input  logic [12:0]     table_base_position,

  // accepted beats and granted combine reads per layer
  input  logic [1:0][4:0] accept_count,
  input  logic [1:0][4:0] combine_next_tag,

  output logic            rd_valid,
  output logic [3:0]      rd_bank,
  output logic [8:0]      rd_row,
  output logic [4:0]      rd_tag,
  input  logic [4:0]      next_tag,

  input  logic            ret_valid,
  input  logic [63:0]     ret_data
);

  localparam int SLOTS = 16;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int FIFO_DEPTH = 16;

  // command register
  logic            held_valid;
  logic [ADDR_BITS-1:0] held_start;
  logic [12:0]     held_length;
  logic [12:0]     held_base;
  logic [12:0]     held_size;
  logic [12:0]     held_base_kept;
  logic [12:0]     held_size_kept;
  // read only for a bank count that is not a power of two
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0]     held_base_position;
  logic [12:0]     held_base_position_kept;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][4:0] held_snapshot;
  logic [1:0][4:0] held_count;
  logic            held_fresh;
  logic [1:0]      held_released;
  logic            command_accept;
  logic            held_valid_next;
  logic            held_may_stay;
  logic            held_leaves;
  logic            held_empty_command;

  // pending command
  logic            pending_valid;
  logic            pending_valid_next;
  logic [12:0]     pending_base;
  logic [12:0]     pending_size;
  logic [12:0]     pending_start;
  logic [12:0]     pending_length;
  logic [1:0][4:0] pending_snapshot;
  logic [1:0]      pending_released;
  logic [1:0]      pending_reached;
  logic            pending_load;

  // active command
  logic [12:0]     remaining;
  logic            active;
  logic            last_issue;
  logic            generator_free;
  logic            start_from_pending;
  logic            start_from_held;
  logic            start_burst;
  logic [1:0][4:0] snapshot;
  logic [1:0]      released;
  logic [1:0]      reached;
  logic [1:0]      held_reached;
  logic [12:0]     start_base;
  logic [12:0]     start_size;
  logic [12:0]     start_offset;
  logic [12:0]     start_length;
  logic [12:0]     start_base_position;
  logic [12:0]     start_position;

  logic [3:0]      addr_bank;
  logic [8:0]      addr_row;
  logic            unused_first_lap;

  // reads in flight
  logic [SLOTS-1:0][3:0] slot_bank;
  logic [SLOTS-1:0]      slot_last;
  logic [4:0]            issue_tag;
  logic [4:0]            grant_tag;
  logic [4:0]            return_tag;
  logic [4:0]            in_flight;
  logic [BANKS-1:0][1:0] bank_reads;
  logic                  bank_full;
  logic                  granted_here;
  logic                  credit;
  logic                  issue;
  logic                  grant_seen;
  logic [3:0]            granted_bank;

  // output
  logic                  fifo_read;
  logic                  fifo_empty;
  logic [64:0]           fifo_word;
  logic [$clog2(FIFO_DEPTH):0] fifo_count;
  logic                  out_load;

  function automatic logic [12:0] position_of(int word);
    return {9'(word / BANKS), 4'(word % BANKS)};
  endfunction

  // command register at the pins
  assign held_empty_command = held_length == '0;
  assign held_leaves = held_valid && (held_empty_command || !pending_valid || start_from_pending);
  assign held_valid_next = (held_valid && !held_leaves) || (cmd_valid && cmd_ready);

  // ready looks only at internal state: it counts a command as arriving whenever ready was high
  assign held_may_stay = (held_valid && !held_leaves) || cmd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      cmd_ready <= !(held_may_stay && pending_valid_next);
    end
  end

  assign command_accept = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (command_accept) begin
      table_process <= cmd_process;
      held_start <= cmd_start;
      held_length <= cmd_length;
    end
  end

  // process entry and accept counts of the command
  // Both are read in the command's first cycle here and kept from then on. The entry is then the
  // one that stands after the accepting edge, and the accept counts include the beats of that edge
  // and no later one.
  assign held_base = held_fresh ? table_base : held_base_kept;
  assign held_size = held_fresh ? table_size : held_size_kept;
  assign held_base_position = held_fresh ? table_base_position : held_base_position_kept;
  assign held_count = held_fresh ? accept_count : held_snapshot;

  always_ff @(posedge clk) begin
    if (held_fresh) begin
      held_base_kept <= table_base;
      held_size_kept <= table_size;
      held_base_position_kept <= table_base_position;
      held_snapshot <= accept_count;
    end
  end

  // hold until the combine reads of every beat accepted up to the command's accept are granted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_fresh <= 1'b0;
      held_released <= '0;
    end else begin
      held_fresh <= command_accept;
      if (command_accept) begin
        held_released <= '0;
      end else begin
        held_released <= held_released | held_reached;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      held_reached[k] = combine_next_tag[k] == held_count[k];
      pending_reached[k] = combine_next_tag[k] == pending_snapshot[k];
      reached[k] = combine_next_tag[k] == snapshot[k];
    end
  end

  // burst start, from the pending command first
  assign active = remaining != '0;
  assign last_issue = remaining == 13'd1;
  assign generator_free = !active || (issue && last_issue);
  assign start_from_pending = pending_valid && generator_free;

  // bank and row of the start
  if ((BANKS & (BANKS - 1)) != 0) begin : g_split
    localparam int LOW_BITS = 6;
    localparam int HIGH_BITS = ADDR_BITS - LOW_BITS;

    logic [2**HIGH_BITS-1:0][12:0] high_table;
    logic [2**LOW_BITS-1:0][12:0]  low_table;
    logic [12:0] high_position;
    logic [12:0] low_position;
    logic [4:0]  split_bank_sum;
    logic        split_bank_carry;
    logic [8:0]  held_row;
    logic [3:0]  held_bank;
    logic [12:0] pending_base_position;
    logic [12:0] pending_start_position;
    logic [4:0]  first_bank_sum;
    logic        first_bank_carry;

    // constant tables of {row, bank} for the high and low bits of the start
    for (genvar value = 0; value < 2 ** HIGH_BITS; value++) begin : g_high
      assign high_table[value] = position_of(value << LOW_BITS);
    end

    for (genvar value = 0; value < 2 ** LOW_BITS; value++) begin : g_low
      assign low_table[value] = position_of(value);
    end

    // Every command passes the pending register, which takes the bank and row of its start, so the
    // division by the bank count has a cycle of its own and the burst start only adds.
    assign start_from_held = 1'b0;

    // start div BANKS from the split of its high and low bits, with one bank carry
    assign high_position = high_table[held_start[ADDR_BITS-1:LOW_BITS]];
    assign low_position = low_table[held_start[LOW_BITS-1:0]];
    assign split_bank_sum = {1'b0, high_position[3:0]} + {1'b0, low_position[3:0]};
    assign split_bank_carry = split_bank_sum > 5'(BANKS - 1);
    assign held_row = high_position[12:4] + low_position[12:4] + 9'(split_bank_carry);
    assign held_bank = split_bank_carry ? 4'(split_bank_sum - 5'(BANKS)) : split_bank_sum[3:0];

    always_ff @(posedge clk) begin
      if (pending_load) begin
        pending_base_position <= held_base_position;
        pending_start_position <= {held_row, held_bank};
      end
    end

    // first word of the burst, base plus start
    assign first_bank_sum = {1'b0, pending_base_position[3:0]} + {1'b0, pending_start_position[3:0]};
    assign first_bank_carry = first_bank_sum > 5'(BANKS - 1);
    assign start_base_position = pending_base_position;
    assign start_position[12:4] = pending_base_position[12:4] + pending_start_position[12:4] + 9'(first_bank_carry);
    assign start_position[3:0] = first_bank_carry ? 4'(first_bank_sum - 5'(BANKS)) : first_bank_sum[3:0];
  end else begin : g_wired
    assign start_from_held = held_valid && !held_empty_command && !pending_valid && generator_free;
    assign start_base_position = '0;
    assign start_position = '0;
  end

  assign start_burst = start_from_pending || start_from_held;
  assign pending_load = held_valid && !held_empty_command && !start_from_held && (!pending_valid || start_from_pending);
  assign pending_valid_next = pending_load || (pending_valid && !start_from_pending);

  assign start_base = pending_valid ? pending_base : held_base;
  assign start_size = pending_valid ? pending_size : held_size;
  assign start_offset = pending_valid ? pending_start : 13'(held_start);
  assign start_length = pending_valid ? pending_length : held_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_released <= '0;
      remaining <= '0;
      released <= '0;
    end else begin
      pending_valid <= pending_valid_next;
      if (pending_load) begin
        pending_released <= held_released | held_reached;
      end else begin
        pending_released <= pending_released | pending_reached;
      end
      if (start_from_pending) begin
        released <= pending_released | pending_reached;
      end else if (start_from_held) begin
        released <= held_released | held_reached;
      end else begin
        released <= released | reached;
      end
      if (start_burst) begin
        remaining <= start_length;
      end else if (issue) begin
        remaining <= remaining - 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending_load) begin
      pending_base <= held_base;
      pending_size <= held_size;
      pending_start <= 13'(held_start);
      pending_length <= held_length;
      pending_snapshot <= held_count;
    end
    if (start_from_pending) begin
      snapshot <= pending_snapshot;
    end else if (start_from_held) begin
      snapshot <= held_count;
    end
  end

  hsb_addr_gen #(
    .BANKS (BANKS)
  ) u_addr_gen (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (start_burst || issue),
    .load           (start_burst),
    .base           (start_base),
    .base_position  (start_base_position),
    .start_position (start_position),
    .size           (start_size),
    .start          (start_offset),
    .first          (1'b0),
    .bank           (addr_bank),
    .row            (addr_row),
    .first_lap      (unused_first_lap)
  );

  // issue, with room in the FIFO for every word in flight
  assign in_flight = issue_tag - return_tag;
  assign credit = ({1'b0, in_flight} + 6'(fifo_count)) < 6'(FIFO_DEPTH);
  // A bank holds two reads of each requester, so a third waits here until the oldest is granted.
  assign bank_full = bank_reads[addr_bank[BANK_BITS-1:0]] == 2'd2;
  assign granted_here = grant_seen && (granted_bank == addr_bank);
  assign issue = active && (&released) && credit && (!bank_full || granted_here);

  assign rd_valid = issue;
  assign rd_bank = addr_bank;
  assign rd_row = addr_row;
  assign rd_tag = issue_tag;

  assign grant_seen = next_tag != grant_tag;
  assign granted_bank = slot_bank[grant_tag[3:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_tag <= '0;
      grant_tag <= '0;
      return_tag <= '0;
      bank_reads <= '0;
    end else begin
      if (issue) begin
        issue_tag <= issue_tag + 5'd1;
      end
      if (grant_seen) begin
        grant_tag <= grant_tag + 5'd1;
      end
      if (ret_valid) begin
        return_tag <= return_tag + 5'd1;
      end
      for (int b = 0; b < BANKS; b++) begin
        if ((issue && (addr_bank == 4'(b))) && !(grant_seen && (granted_bank == 4'(b)))) begin
          bank_reads[b] <= bank_reads[b] + 2'd1;
        end else if (!(issue && (addr_bank == 4'(b))) && (grant_seen && (granted_bank == 4'(b)))) begin
          bank_reads[b] <= bank_reads[b] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_bank[issue_tag[3:0]] <= addr_bank;
      slot_last[issue_tag[3:0]] <= last_issue;
    end
  end

  // output FIFO and port register
  // A returned word goes straight to the port register when the FIFO is empty.
  assign out_load = !out_valid || out_ready;
  assign fifo_read = out_load && (!fifo_empty || ret_valid);

  hsb_fifo #(
    .WIDTH (65),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk   (clk),
    .rst_n (rst_n),
    .write (ret_valid),
    .wdata ({slot_last[return_tag[3:0]], ret_data}),
    .read  (fifo_read),
    .rdata (fifo_word),
    .empty (fifo_empty),
    .count (fifo_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= !fifo_empty || ret_valid;
    end
  end

  // last is a control pin, so it leaves reset at 0 like valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (fifo_read) begin
      out_last <= fifo_empty ? slot_last[return_tag[3:0]] : fifo_word[64];
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      out_data <= fifo_empty ? ret_data : fifo_word[63:0];
    end
  end

  assign clock_enable = cmd_valid || !cmd_ready || held_valid || pending_valid || active || (in_flight != '0) || !fifo_empty || out_valid;

endmodule
