// Watches one SRAM macro's clock and enable pins through the held reset of held_reset_tb.
`timescale 1ns/1ps

module sram_pin_watch (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_CLK,
  input logic A_BIST_EN
);

  localparam int REPORTED = 3;   // faults printed for each pin group

  int clock_edges  = 0;
  int enable_faults = 0;

  initial held_reset_tb.watchers++;

  // CLOCK EDGES
  // A move from an unknown value to 1, or from 0 to unknown, counts too, because the macro
  // model's clocked block wakes on both.
  always @(posedge A_CLK or posedge A_BIST_CLK) begin
    if (held_reset_tb.checking) begin
      clock_edges++;
      if (clock_edges <= REPORTED)
        $error("SRAM %m: clock edge at %.3f ns (A_CLK %b, A_BIST_CLK %b)", $realtime, A_CLK, A_BIST_CLK);
    end
  end

  // ENABLES
  // Checked at the start of the window and at every change after it. An unknown counts as high.
  always @(held_reset_tb.checking or A_MEN or A_WEN or A_REN or A_BIST_EN) begin
    if (held_reset_tb.checking && {A_MEN, A_WEN, A_REN, A_BIST_EN} !== 4'b0000) begin
      enable_faults++;
      if (enable_faults <= REPORTED)
        $error("SRAM %m: enable not low at %.3f ns (A_MEN %b, A_WEN %b, A_REN %b, A_BIST_EN %b)",
               $realtime, A_MEN, A_WEN, A_REN, A_BIST_EN);
    end
  end

  final $display("SRAM PINS %m %s clock_edges %0d enable_faults %0d",
                 clock_edges == 0 && enable_faults == 0 ? "PASS" : "FAIL", clock_edges, enable_faults);

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_pin_watch u_pin_watch (.*);
bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_pin_watch u_pin_watch (.*);
bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_pin_watch u_pin_watch (.*);
