// Hand-made scan netlist under the capture protocol, with the kit's cell models.
module selftest_tb;
  reg clk = 0;
  reg spi_sck = 0, codec_bclk = 0, link_bclk = 0, host_bclk = 0;
  reg rst_n = 1, test_mode = 1, scan_en = 1;
  reg [0:0] scan_in = 0;
  reg a = 0, b = 0;
  wire y;
  wire [0:0] scan_out;
  reg y_before, scan_out_before;

  selftest dut (.*);

  `include "patterns.svh"

  initial begin
    for (int k = 0; k < PATTERNS; k++) begin
      // LOAD, last position first
      scan_en = 1;
      for (int p = LENGTH - 1; p >= 0; p--) begin
        scan_in[0] = chain_bits[k][p];
        #5 clk = 1;
        #5 clk = 0;
      end

      // CAPTURE
      scan_en = 0;
      apply_inputs(k);
      #5;
      y_before = y;
      scan_out_before = scan_out[0];
      #5 clk = 1;
      #1;
      $display("pattern %0d", k);
      $display("chain 0 %b", `CHAIN_STATE);
      $display("po y=%b scan_out[0]=%b", y_before, scan_out_before);
      $display("end");
      #4 clk = 0;
    end
    $finish;
  end
endmodule
