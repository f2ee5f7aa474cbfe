module hsb_regs #(
  parameter int BANKS       = 8,
  parameter int SCAN_CHAINS = 27
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // access from the register port, held while access_request is high
  input  logic                  access_request,
  input  logic                  access_write,
  input  logic [7:0]            access_addr,
  input  logic [31:0]           access_wdata,
  output logic                  access_busy,
  output logic                  access_done,
  output logic [31:0]           access_rdata,

  // process table lookups
  input  logic [1:0][3:0]       layer_process,
  input  logic [1:0][1:0]       layer_rv,
  output logic [1:0][12:0]      layer_base,
  output logic [1:0][12:0]      layer_size,
  output logic [1:0][12:0]      layer_start,
  input  logic [1:0][3:0]       dec_process,
  output logic [1:0][12:0]      dec_base,
  output logic [1:0][12:0]      dec_size,

  // bank and row as {row, bank} of the base and of the first word of the redundancy version, for
  // a bank count that is not a power of two
  output logic [1:0][12:0]      layer_base_position,
  output logic [1:0][12:0]      layer_start_position,
  output logic [1:0][12:0]      dec_base_position,

  // debug access
  output logic                  dbg_valid,
  output logic                  dbg_write,
  output logic [3:0]            dbg_bank,
  output logic [8:0]            dbg_row,
  output logic [63:0]           dbg_wdata,
  input  logic                  dbg_granted,
  input  logic                  dbg_ret_valid,
  input  logic [63:0]           dbg_ret_data,

  input  logic [BANKS-1:0]      conflict_wait
);

  localparam logic [31:0] STATUS = 32'(1) | (32'(BANKS) << 8) | (32'(SCAN_CHAINS) << 16);

  localparam logic [7:0] ADDR_COUNTER_CLEAR = 8'h50;
  localparam logic [7:0] ADDR_DEBUG_ADDR    = 8'h51;
  localparam logic [7:0] ADDR_DEBUG_WDATA_LO = 8'h52;
  localparam logic [7:0] ADDR_DEBUG_WDATA_HI = 8'h53;
  localparam logic [7:0] ADDR_DEBUG_RDATA_LO = 8'h54;
  localparam logic [7:0] ADDR_DEBUG_RDATA_HI = 8'h55;
  localparam logic [7:0] ADDR_DEBUG_CMD     = 8'h56;
  localparam logic [7:0] ADDR_STATUS        = 8'h57;

  logic [15:0][12:0]       proc_base;
  logic [15:0][12:0]       proc_size;
  logic [15:0][12:0]       proc_start1;
  logic [15:0][12:0]       proc_start2;
  logic [15:0][12:0]       proc_start3;
  logic [BANKS-1:0][15:0]  conflict_low;
  logic [BANKS-1:0][15:0]  conflict_high;
  logic [BANKS-1:0]        conflict_carry;
  logic [BANKS-1:0]        conflict_saturated;
  logic [BANKS-1:0][31:0]  conflict_count;
  logic [12:0]             debug_addr;
  logic [63:0]             debug_wdata;
  logic [63:0]             debug_rdata;

  logic                    idle;
  logic                    waiting;
  logic                    start;
  logic                    write_strobe;
  logic [3:0]              index;
  logic [31:0]             read_value;
  logic                    debug_start;
  logic                    debug_complete;
  logic                    counter_clear;
  logic                    divide_start;
  logic                    divide_done;

  logic [8:0]              debug_row_of;
  logic [3:0]              debug_bank_of;

  // access sequencing
  assign idle = !access_busy;
  assign start = idle && access_request;
  assign write_strobe = start && access_write;
  assign index = access_addr[3:0];
  assign debug_start = write_strobe && (access_addr == ADDR_DEBUG_CMD) && ((access_wdata == 32'd1) || (access_wdata == 32'd2));
  assign debug_complete = waiting && (dbg_write ? dbg_granted : dbg_ret_valid);
  assign counter_clear = write_strobe && (access_addr == ADDR_COUNTER_CLEAR) && access_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      access_done <= 1'b0;
      waiting <= 1'b0;
      dbg_valid <= 1'b0;
      dbg_write <= 1'b0;
    end else begin
      if (start) begin
        access_busy <= 1'b1;
        access_done <= !debug_start && !divide_start;
        waiting <= debug_start;
      end else if (debug_complete || divide_done) begin
        access_done <= 1'b1;
        waiting <= 1'b0;
      end else if (access_done && !access_request) begin
        access_busy <= 1'b0;
        access_done <= 1'b0;
      end
      if (debug_start) begin
        dbg_valid <= 1'b1;
        dbg_write <= access_wdata[1];
      end else if (dbg_granted) begin
        dbg_valid <= 1'b0;
      end
    end
  end

  // register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_base <= '0;
      proc_size <= '0;
      proc_start1 <= '0;
      proc_start2 <= '0;
      proc_start3 <= '0;
      debug_addr <= '0;
      debug_wdata <= '0;
    end else if (write_strobe) begin
      case (access_addr[7:4])
        4'h0: proc_base[index] <= access_wdata[12:0];
        4'h1: proc_size[index] <= access_wdata[12:0];
        4'h2: proc_start1[index] <= access_wdata[12:0];
        4'h3: begin
          proc_start2[index] <= access_wdata[12:0];
          proc_start3[index] <= access_wdata[28:16];
        end
        default: begin
          if (access_addr == ADDR_DEBUG_ADDR) begin
            debug_addr <= access_wdata[12:0];
          end
          if (access_addr == ADDR_DEBUG_WDATA_LO) begin
            debug_wdata[31:0] <= access_wdata;
          end
          if (access_addr == ADDR_DEBUG_WDATA_HI) begin
            debug_wdata[63:32] <= access_wdata;
          end
        end
      endcase
    end
  end

  // bank and row of the stored addresses
  if ((BANKS & (BANKS - 1)) != 0) begin : g_split
    logic [15:0][12:0] base_position;
    logic [15:0][12:0] first1_position;
    logic [15:0][12:0] first2_position;
    logic [15:0][12:0] first3_position;
    logic [12:0]       debug_position;
    logic              divide_pending;
    logic [3:0]        divide_index;
    logic              divide_debug;
    logic [3:0][8:0]   divided_row;
    logic [3:0][3:0]   divided_bank;
    logic [2:0][4:0]   first_bank_sum;
    logic [2:0]        first_bank_carry;
    logic [2:0][12:0]  first_position;

    // A base, start or debug address write is done only once its bank and row are stored, so that
    // a beat or command after the acknowledge never sees the new address with the old split.
    assign divide_start = write_strobe && ((access_addr[7:4] == 4'h0) || (access_addr[7:4] == 4'h2)
                                           || (access_addr[7:4] == 4'h3) || (access_addr == ADDR_DEBUG_ADDR));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        divide_pending <= 1'b0;
      end else begin
        divide_pending <= divide_start;
      end
    end

    always_ff @(posedge clk) begin
      if (divide_start) begin
        divide_index <= index;
        divide_debug <= access_addr == ADDR_DEBUG_ADDR;
      end
    end

    // the whole entry is split again, one cycle after the write has updated it
    hsb_divider #(
      .BANKS (BANKS),
      .LANES (4),
      .WIDTH (13)
    ) u_divider (
      .clk      (clk),
      .rst_n    (rst_n),
      .start    (divide_pending),
      .dividend ({proc_start3[divide_index], proc_start2[divide_index], proc_start1[divide_index],
                  divide_debug ? debug_addr : proc_base[divide_index]}),
      .done     (divide_done),
      .row      (divided_row),
      .bank     (divided_bank)
    );

    // first word of each redundancy version, base plus start
    always_comb begin
      for (int version = 1; version < 4; version++) begin
        first_bank_sum[version-1] = {1'b0, divided_bank[0]} + {1'b0, divided_bank[version]};
        first_bank_carry[version-1] = first_bank_sum[version-1] > 5'(BANKS - 1);
        first_position[version-1][12:4] = divided_row[0] + divided_row[version] + 9'(first_bank_carry[version-1]);
        first_position[version-1][3:0] = first_bank_carry[version-1] ? 4'(first_bank_sum[version-1] - 5'(BANKS))
                                                                      : first_bank_sum[version-1][3:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        base_position <= '0;
        first1_position <= '0;
        first2_position <= '0;
        first3_position <= '0;
        debug_position <= '0;
      end else if (divide_done) begin
        if (divide_debug) begin
          debug_position <= {divided_row[0], divided_bank[0]};
        end else begin
          base_position[divide_index] <= {divided_row[0], divided_bank[0]};
          first1_position[divide_index] <= first_position[0];
          first2_position[divide_index] <= first_position[1];
          first3_position[divide_index] <= first_position[2];
        end
      end
    end

    always_comb begin
      for (int k = 0; k < 2; k++) begin
        layer_base_position[k] = base_position[layer_process[k]];
        case (layer_rv[k])
          2'd1: layer_start_position[k] = first1_position[layer_process[k]];
          2'd2: layer_start_position[k] = first2_position[layer_process[k]];
          2'd3: layer_start_position[k] = first3_position[layer_process[k]];
          default: layer_start_position[k] = base_position[layer_process[k]];
        endcase
        dec_base_position[k] = base_position[dec_process[k]];
      end
    end

    assign debug_row_of = debug_position[12:4];
    assign debug_bank_of = debug_position[3:0];
  end else begin : g_wired
    localparam int SHIFT = 17;
    localparam logic [15:0] RECIPROCAL = 16'((2 ** SHIFT + BANKS - 1) / BANKS);

    assign divide_start = 1'b0;
    assign divide_done = 1'b0;
    assign layer_base_position = '0;
    assign layer_start_position = '0;
    assign dec_base_position = '0;

    assign debug_row_of = 9'((29'(debug_addr) * 29'(RECIPROCAL)) >> SHIFT);
    assign debug_bank_of = debug_addr[3:0] - 4'(debug_row_of * 9'(BANKS));
  end

  // debug request

  always_ff @(posedge clk) begin
    if (debug_start) begin
      dbg_bank <= debug_bank_of;
      dbg_row <= debug_row_of;
      dbg_wdata <= debug_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      debug_rdata <= '0;
    end else if (waiting && !dbg_write && dbg_ret_valid) begin
      debug_rdata <= dbg_ret_data;
    end
  end

  // conflict counters
  // The low half carries into the high half one cycle late, to keep the increment at 16 bits. While
  // that carry is pending the low half is 0, and the count reads as high:FFFF, the value of the cycle
  // before. Saturation is flagged one increment early, so the counter stops at FFFFFFFF.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conflict_low <= '0;
      conflict_high <= '0;
      conflict_carry <= '0;
      conflict_saturated <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (counter_clear) begin
          conflict_low[b] <= '0;
          conflict_high[b] <= '0;
          conflict_carry[b] <= 1'b0;
          conflict_saturated[b] <= 1'b0;
        end else begin
          if (conflict_wait[b] && !conflict_saturated[b]) begin
            conflict_low[b] <= conflict_low[b] + 16'd1;
          end
          conflict_carry[b] <= conflict_wait[b] && !conflict_saturated[b] && (conflict_low[b] == 16'hFFFF);
          if (conflict_carry[b]) begin
            conflict_high[b] <= conflict_high[b] + 16'd1;
          end
          if (conflict_wait[b] && (conflict_low[b] == 16'hFFFE) && (conflict_high[b] == 16'hFFFF)) begin
            conflict_saturated[b] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      conflict_count[b] = {conflict_high[b], conflict_low[b] | {16{conflict_carry[b]}}};
    end
  end

  // register reads
  always_comb begin
    read_value = '0;
    case (access_addr[7:4])
      4'h0: read_value = 32'(proc_base[index]);
      4'h1: read_value = 32'(proc_size[index]);
      4'h2: read_value = 32'(proc_start1[index]);
      4'h3: read_value = {3'd0, proc_start3[index], 3'd0, proc_start2[index]};
      4'h4: begin
        for (int b = 0; b < BANKS; b++) begin
          if (index == 4'(b)) begin
            read_value = conflict_count[b];
          end
        end
      end
      4'h5: begin
        case (access_addr)
          ADDR_DEBUG_ADDR: read_value = 32'(debug_addr);
          ADDR_DEBUG_WDATA_LO: read_value = debug_wdata[31:0];
          ADDR_DEBUG_WDATA_HI: read_value = debug_wdata[63:32];
          ADDR_DEBUG_RDATA_LO: read_value = debug_rdata[31:0];
          ADDR_DEBUG_RDATA_HI: read_value = debug_rdata[63:32];
          ADDR_STATUS: read_value = STATUS;
          default: read_value = '0;
        endcase
      end
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_rdata <= access_write ? 32'd0 : read_value;
    end
  end

  // process table lookups
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      layer_base[k] = proc_base[layer_process[k]];
      layer_size[k] = proc_size[layer_process[k]];
      case (layer_rv[k])
        2'd1: layer_start[k] = proc_start1[layer_process[k]];
        2'd2: layer_start[k] = proc_start2[layer_process[k]];
        2'd3: layer_start[k] = proc_start3[layer_process[k]];
        default: layer_start[k] = '0;
      endcase
      dec_base[k] = proc_base[dec_process[k]];
      dec_size[k] = proc_size[dec_process[k]];
    end
  end

endmodule
