// Netlist run with rst_n held low while the serial ports carry frames, for the reset checks and power.
`timescale 1ns/1ps

module held_reset_tb;

  localparam real CLK_PERIOD_NS  = 8.680;     // 115.2 MHz
  localparam real BCLK_PERIOD_NS = 244.140;   // 4.096 MHz
  localparam real HOLD_NS        = 126000.0;
  localparam real CHECK_FROM_NS  = 0.001;     // first step after the unknown start
  localparam real ACTIVITY_FROM_NS = 1000.0;  // must match the simulator's activity start
  localparam int  FRAME_BITS     = 128;

  // PINS
  logic       clk;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;
  logic       codec_bclk;
  logic       codec_fsync;
  logic       codec_sdin;
  logic       link_bclk;
  logic       link_fsync;
  logic       link_sdin;
  logic       host_bclk;
  logic       host_fsync;
  logic       host_sdin;
  wire        host_sdout;
  wire        host_mic_sdout;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        irq;

  comber_afc dut (
    .codec_bclk     (codec_bclk),
    .codec_fsync    (codec_fsync),
    .codec_sdin     (codec_sdin),
    .link_bclk      (link_bclk),
    .link_fsync     (link_fsync),
    .link_sdin      (link_sdin),
    .host_bclk      (host_bclk),
    .host_fsync     (host_fsync),
    .host_sdin      (host_sdin),
    .host_sdout     (host_sdout),
    .host_mic_sdout (host_mic_sdout),
    .spi_sck        (spi_sck),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .irq            (irq),
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHECK WINDOW
  // The SRAM pin and bank gate watchers read checking and count themselves in watchers and
  // gate_watchers by upward names. The counts are set at their declarations, since an initial
  // block could clear them after the watchers counted.
  logic checking;
  int   watchers      = 0;
  int   gate_watchers = 0;

  initial begin
    checking = 1'b0;
    #(CHECK_FROM_NS);
    checking = 1'b1;
  end

  // STATIC PINS
  initial begin
    rst_n     = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = 4'd0;
    spi_sck   = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
  end

  // CORE CLOCK
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  // BIT CLOCKS
  // The three ports start at different phases, so none of them lines up with another or with clk.
  initial begin
    codec_bclk = 1'b0;
    #(37.3);
    forever #(BCLK_PERIOD_NS / 2.0) codec_bclk = ~codec_bclk;
  end

  initial begin
    link_bclk = 1'b0;
    #(81.9);
    forever #(BCLK_PERIOD_NS / 2.0) link_bclk = ~link_bclk;
  end

  initial begin
    host_bclk = 1'b0;
    #(143.6);
    forever #(BCLK_PERIOD_NS / 2.0) host_bclk = ~host_bclk;
  end

  // FRAMES
  // Each port sends 128-bit frames with a one-bit frame sync and pseudo-random data, changed
  // shortly after the rising edge of its bit clock as the far end does.
  function automatic logic [15:0] next_lfsr(logic [15:0] value);
    return {value[0] ^ value[2] ^ value[3] ^ value[5], value[15:1]};
  endfunction

  int          codec_bit = 0;
  int          link_bit  = 0;
  int          host_bit  = 0;
  logic [15:0] codec_lfsr = 16'hACE1;
  logic [15:0] link_lfsr  = 16'h3B7D;
  logic [15:0] host_lfsr  = 16'h91C4;

  initial begin
    codec_fsync = 1'b0;
    codec_sdin  = 1'b0;
    link_fsync  = 1'b0;
    link_sdin   = 1'b0;
    host_fsync  = 1'b0;
    host_sdin   = 1'b0;
  end

  always @(posedge codec_bclk) begin
    codec_fsync <= #5 codec_bit == 0;
    codec_sdin  <= #5 codec_lfsr[0];
    codec_lfsr  <= next_lfsr(codec_lfsr);
    codec_bit   <= (codec_bit + 1) % FRAME_BITS;
  end

  always @(posedge link_bclk) begin
    link_fsync <= #5 link_bit == 0;
    link_sdin  <= #5 link_lfsr[0];
    link_lfsr  <= next_lfsr(link_lfsr);
    link_bit   <= (link_bit + 1) % FRAME_BITS;
  end

  always @(posedge host_bclk) begin
    host_fsync <= #5 host_bit == 0;
    host_sdin  <= #5 host_lfsr[0];
    host_lfsr  <= next_lfsr(host_lfsr);
    host_bit   <= (host_bit + 1) % FRAME_BITS;
  end

  // FRAME COUNT
  int codec_frames = 0;
  int link_frames  = 0;
  int host_frames  = 0;

  always @(posedge codec_bclk) if (codec_fsync) codec_frames++;
  always @(posedge link_bclk)  if (link_fsync)  link_frames++;
  always @(posedge host_bclk)  if (host_fsync)  host_frames++;

  int clk_cycles = 0;

  always @(posedge clk) if (checking) clk_cycles++;

  // END OF RUN
  // The run ends with rst_n still low, so the activity covers the held reset alone.
  initial begin
    #(HOLD_NS);
    $display("HELD RESET checked %.3f to %.1f ns, %0d clk cycles, frames codec %0d link %0d host %0d",
             CHECK_FROM_NS, HOLD_NS, clk_cycles, codec_frames, link_frames, host_frames);
    $display("HELD RESET activity %.1f to %.1f ns", ACTIVITY_FROM_NS, HOLD_NS);
    $display("HELD RESET watchers %0d", watchers);
    $display("HELD RESET gate watchers %0d", gate_watchers);
    $finish;
  end

endmodule
