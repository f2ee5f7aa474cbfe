module hsb_pending_table (
  input  logic             clk,
  // the checks below read the synchronized reset on the clock edge
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // lookups: 0 = CR0, 1 = CR1, 2 = DR0, 3 = DR1, 4 = DBG
  input  logic [4:0][8:0]  lookup_row,
  output logic [4:0][3:0]  lookup_hit,

  output logic [3:0]       entry_valid,
  output logic [3:0]       entry_has_data,
  output logic [3:0]       entry_owner,
  output logic [3:0][8:0]  entry_row,
  output logic [3:0][63:0] entry_data,
  output logic [3:0]       free_slot,
  output logic             full,

  // reserve a free entry or take over one with data
  input  logic [3:0]       reserve_entry,
  input  logic             reserve_owner,
  input  logic [8:0]       free_row,

  input  logic [3:0]       retire_entry,

  // write-back data addressed to this bank
  input  logic [1:0]       store_valid,
  input  logic [1:0][8:0]  store_row,
  input  logic [1:0][63:0] store_data,
  output logic [3:0]       store_entry
);

  logic [3:0] free;
  logic [1:0][3:0] store_hit;

  // lookup compares
  always_comb begin
    for (int l = 0; l < 5; l++) begin
      for (int i = 0; i < 4; i++) begin
        lookup_hit[l][i] = entry_valid[i] && (entry_row[i] == lookup_row[l]);
      end
    end
  end

  assign free = ~entry_valid;

  // lowest free entry, one-hot
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      free_slot[i] = free[i];
      for (int j = 0; j < i; j++) begin
        free_slot[i] = free_slot[i] && entry_valid[j];
      end
    end
  end

  assign full = &entry_valid;

  // write-back match: the entry of that row, owned by the engine, waiting for data
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int i = 0; i < 4; i++) begin
        store_hit[e][i] = store_valid[e] && entry_valid[i] && !entry_has_data[i] && (entry_owner[i] == 1'(e)) && (entry_row[i] == store_row[e]);
      end
    end
  end

  assign store_entry = store_hit[0] | store_hit[1];

  // entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_has_data <= '0;
      entry_owner <= '0;
      entry_row <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (reserve_entry[i]) begin
          entry_valid[i] <= 1'b1;
          entry_has_data[i] <= 1'b0;
          entry_owner[i] <= reserve_owner;
        end else if (retire_entry[i]) begin
          entry_valid[i] <= 1'b0;
          entry_has_data[i] <= 1'b0;
        end else if (store_hit[0][i] || store_hit[1][i]) begin
          entry_has_data[i] <= 1'b1;
        end
        if (free[i]) begin
          entry_row[i] <= free_row;
        end
      end    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (store_hit[0][i]) begin
        entry_data[i] <= store_data[0];
      end else if (store_hit[1][i]) begin
        entry_data[i] <= store_data[1];
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      // a write-back that finds no reserved entry would be lost
      for (int e = 0; e < 2; e++) begin
        assert (!store_valid[e] || ((store_hit[e] != 4'd0) && ((store_hit[e] & (store_hit[e] - 4'd1)) == 4'd0)));
      end
    end
  end

endmodule
