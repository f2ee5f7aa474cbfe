module hsb_combine #(
  parameter int BANKS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        clock_enable,

  input  logic        beat_valid,
  input  logic [95:0] beat_data,
  output logic        beat_take,

  input  logic [3:0]  addr_bank,
  input  logic [8:0]  addr_row,
  input  logic        addr_first,

  output logic        rd_valid,
  output logic [3:0]  rd_bank,
  output logic [8:0]  rd_row,
  output logic [4:0]  rd_tag,
  output logic        rd_first,
  input  logic [4:0]  next_tag,

  input  logic        ret_valid,
  input  logic [63:0] ret_data,

  output logic        wb_valid,
  output logic [3:0]  wb_bank,
  output logic [8:0]  wb_row,
  output logic [63:0] wb_data
);

  localparam int SLOTS = 8;
  localparam int BANK_BITS = $clog2(BANKS);

  logic [SLOTS-1:0][95:0] slot_llr;
  logic [SLOTS-1:0][3:0]  slot_bank;
  logic [SLOTS-1:0][8:0]  slot_row;
  logic [SLOTS-1:0]       slot_first;

  logic [4:0]       push_tag;
  logic [4:0]       issue_tag;
  logic [4:0]       grant_tag;
  logic [4:0]       pop_tag;
  logic [4:0]       occupancy;
  logic             staged;
  logic [BANKS-1:0][1:0] bank_reads;
  logic             bank_full;
  logic             granted_here;
  logic             issue;
  logic             grant_seen;
  logic [3:0]       granted_bank;

  logic [2:0]       pop_slot;
  logic [95:0]      pop_llr;
  logic             pop_first;
  logic [63:0]      combined;

  function automatic logic [3:0] combine_lane(logic [5:0] llr, logic [3:0] stored);
    logic [7:0] sum;
    logic [7:0] magnitude;
    logic [4:0] clamped;
    logic [5:0] rounded;
    logic [2:0] level;
    sum = {{2{llr[5]}}, llr} + {{2{stored[3]}}, stored, 2'b00};
    magnitude = sum[7] ? -sum : sum;
    clamped = (magnitude > 8'd31) ? 5'd31 : magnitude[4:0];
    rounded = ({1'b0, clamped} + 6'd2) >> 2;
    level = (rounded > 6'd7) ? 3'd7 : rounded[2:0];
    return sum[7] ? -{1'b0, level} : {1'b0, level};
  endfunction

  // issue of the staged beat
  // The staged address stands in the generator's own flops, and the bank check follows them,
  // so the division at sop stays off this path.
  assign occupancy = push_tag - pop_tag;
  // A bank holds two reads of each requester, so a third waits here until the oldest is granted.
  assign bank_full = bank_reads[addr_bank[BANK_BITS-1:0]] == 2'd2;
  assign granted_here = grant_seen && (granted_bank == addr_bank);
  assign issue = staged && (!bank_full || granted_here);
  assign beat_take = beat_valid && !occupancy[3] && (!staged || issue);

  assign rd_valid = issue;
  assign rd_bank = addr_bank;
  assign rd_row = addr_row;
  assign rd_tag = issue_tag;
  assign rd_first = addr_first;

  assign grant_seen = next_tag != grant_tag;
  assign granted_bank = slot_bank[grant_tag[2:0]];

  assign clock_enable = beat_valid || (occupancy != '0) || wb_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_tag <= '0;
      issue_tag <= '0;
      grant_tag <= '0;
      pop_tag <= '0;
      staged <= 1'b0;
      bank_reads <= '0;
    end else begin
      if (beat_take) begin
        push_tag <= push_tag + 5'd1;
      end
      if (issue) begin
        issue_tag <= issue_tag + 5'd1;
      end
      if (beat_take) begin
        staged <= 1'b1;
      end else if (issue) begin
        staged <= 1'b0;
      end
      if (grant_seen) begin
        grant_tag <= grant_tag + 5'd1;
      end
      if (ret_valid) begin
        pop_tag <= pop_tag + 5'd1;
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

  // beat queue, one slot per tag
  always_ff @(posedge clk) begin
    if (beat_take) begin
      slot_llr[push_tag[2:0]] <= beat_data;
    end
    if (issue) begin
      slot_bank[issue_tag[2:0]] <= addr_bank;
      slot_row[issue_tag[2:0]] <= addr_row;
      slot_first[issue_tag[2:0]] <= addr_first;
    end
  end

  // combine
  assign pop_slot = pop_tag[2:0];
  assign pop_llr = slot_llr[pop_slot];
  assign pop_first = slot_first[pop_slot];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      combined[4*lane +: 4] = combine_lane(pop_llr[6*lane +: 6], pop_first ? 4'd0 : ret_data[4*lane +: 4]);
    end
  end

  // write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid) begin
      wb_bank <= slot_bank[pop_slot];
      wb_row <= slot_row[pop_slot];
      wb_data <= combined;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!ret_valid || (pop_tag != grant_tag));
    end
  end

endmodule
