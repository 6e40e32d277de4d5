// Counts the edges that one u_regs or u_inbuf clock gate passes in the held reset of held_reset_tb.
`timescale 1ns/1ps

module bank_gate_watch (
  input logic GCLK,
  input logic CLK,
  input logic GATE,
  input logic SCE
);

  localparam string SCOPE = "held_reset_tb.dut.";

  int clock_edges = 0;
  bit watched     = 1'b0;

  // WATCHED GATES
  // The netlist is flat, so the gate's whole path below the top is one escaped name. Simulators
  // differ on whether %m keeps its backslash and trailing space, so both forms are taken.
  function automatic bit starts_with(string text, string prefix);
    return text.len() >= prefix.len() && text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  function automatic bit is_watched(string path);
    string below;
    if (!starts_with(path, SCOPE))
      return 1'b0;
    below = path.substr(SCOPE.len(), path.len() - 1);
    if (starts_with(below, "\\"))
      below = below.substr(1, below.len() - 1);
    return starts_with(below, "u_core/u_regs/") || starts_with(below, "u_core/u_inbuf/");
  endfunction

  initial begin
    watched = is_watched($sformatf("%m"));
    if (watched)
      held_reset_tb.gate_watchers++;
  end

  // CLOCK EDGES
  // A move from an unknown value to 1, or from 0 to unknown, counts too, because a flip-flop
  // behind the gate can take it as an edge.
  always @(posedge GCLK) begin
    if (watched && held_reset_tb.checking) begin
      clock_edges++;
      if (clock_edges == 1)
        $error("BANK GATE %m: first clock edge at %.3f ns (GCLK %b, GATE %b, SCE %b)",
               $realtime, GCLK, GATE, SCE);
    end
  end

  final begin
    if (watched)
      $display("BANK GATE %m %s clock_edges %0d", clock_edges == 0 ? "PASS" : "FAIL", clock_edges);
  end

endmodule

bind sg13g2_slgcp_1 bank_gate_watch u_gate_watch (.*);
