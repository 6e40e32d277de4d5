// Single-port 512-word by 32-bit memory with its read data registered beside the macro.
module sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;
  logic        read_pending;

  // CLOCK GATES
  // The macro takes a clock edge only in a cycle with an access, and the read-data register only
  // in the cycle after a read.
  logic macro_clk;
  logic read_clk;

  clock_gate u_macro_gate (.clk(clk), .enable(ce), .scan_en(scan_en), .gclk(macro_clk));
  clock_gate u_read_gate  (.clk(clk), .enable(read_pending), .scan_en(scan_en), .gclk(read_clk));

  // MACRO
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (ce),
    .A_WEN       (ce & we),
    .A_REN       (ce & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // OUTPUT REGISTER
  // The macro needs most of a cycle from clock to data, so its output is
  // captured here and nothing else sees it. There is no reset: the register
  // only ever holds memory data.
  always_ff @(posedge clk) begin
    read_pending <= ce & ~we;
  end

  always_ff @(posedge read_clk) begin
    rdata <= macro_dout;
  end

endmodule
