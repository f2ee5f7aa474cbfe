module hsb_sram_check (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN
);

  // A write must leave the read enable low. With both high the macro also drives the written word
  // onto its data out, a read that no requester takes.
  always @(posedge A_CLK) begin
    if (A_MEN === 1'b1 && A_WEN === 1'b1)
      assert (A_REN === 1'b0)
        else $error("%m: read enable high on a write, core cycle %0d", hsb_tb.cycle);
  end

endmodule

module hsb_gate_check (
  input logic CLK,
  input logic GATE,
  input logic SCE
);

  string name;
  int unit;
  longint idle_cycles;
  longint enabled_cycles;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // unit numbers as in hsb_tb.unit_idle: decoder ports, ingress ports, engines
  initial begin
    name = $sformatf("%m");
    unit = -1;
    for (int k = 0; k < 2; k++) begin
      if (contains(name, $sformatf("g_decoder[%0d].u_gate", k)))
        unit = k;
      if (contains(name, $sformatf("g_layer[%0d].u_ingress_gate", k)))
        unit = 2 + k;
      if (contains(name, $sformatf("g_layer[%0d].u_engine_gate", k)))
        unit = 4 + k;
    end
    if (unit < 0)
      $error("%m: clock gate of no known unit");
    idle_cycles = 0;
    enabled_cycles = 0;
  end

  // the gate passes an edge when its enable is high just before it
  always @(posedge CLK) begin
    if (unit >= 0 && SCE === 1'b0 && hsb_tb.unit_idle[unit]) begin
      idle_cycles++;
      if (GATE !== 1'b0) begin
        if (enabled_cycles == 0)
          $error("%m: clock enabled while its unit is idle, core cycle %0d", hsb_tb.cycle);
        enabled_cycles++;
      end
    end
  end

  final
    $display("note: %s clock enabled in %0d of %0d idle cycles", name, enabled_cycles, idle_cycles);

endmodule

// The kit cells keep their module names when the design is flattened, so these binds hold on the RTL
// and on a flat netlist alike.
bind RM_IHPSG13_1P_512x64_c2_bm_bist hsb_sram_check u_sram_check (.*);
bind sg13g2_slgcp_1 hsb_gate_check u_gate_check (.*);
