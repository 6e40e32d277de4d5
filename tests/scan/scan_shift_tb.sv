// Shift mode run that checks every scan chain of the netlist for breaks and length.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;
  localparam real SAMPLE_NS = 2.0;      // before the falling edge
  localparam int  GUARD     = 16;       // zeros or ones ahead of a walking bit
  localparam int  REPORTED  = 5;        // misplaced flops shown for each chain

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

  // CHAIN ORDER
  // Written from the stitching report for each run: CHAINS, CHAIN_LENGTH, LONGEST and flop_q,
  // the output of the flop at each position counted from scan_in.
  `include "scan_chains.svh"

  // PATTERNS
  // Four segments of LONGEST bits enter every chain: alternating, a walking one, a walking zero
  // and pseudo-random bits. The last segment is then shifted out. Neighbouring chains get
  // different phases and positions, so that a short between two chains shows.
  localparam int SEGMENT = LONGEST;
  localparam int SHIFTS  = 4 * SEGMENT + LONGEST + GUARD;

  logic stream   [CHAINS][1:SHIFTS];
  logic observed [CHAINS][1:SHIFTS];

  function automatic int walking_shift(int chain, int segment);
    return segment * SEGMENT + GUARD + 1 + 3 * chain;
  endfunction

  initial begin
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'h1D0B * (chain + 1));
      for (int shift = 1; shift <= SHIFTS; shift++) begin
        if (shift <= SEGMENT)
          stream[chain][shift] = (shift + chain) % 2;
        else if (shift <= 2 * SEGMENT)
          stream[chain][shift] = shift == walking_shift(chain, 1);
        else if (shift <= 3 * SEGMENT)
          stream[chain][shift] = shift != walking_shift(chain, 2);
        else begin
          stream[chain][shift] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  // SHIFT MODE
  // The chip is held in shift from time 0 and never reset, so every chain starts unknown.
  initial begin
    rst_n       = 1'b1;
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    scan_in     = 4'd0;
    clk         = 1'b0;
    codec_bclk  = 1'b0;
    codec_fsync = 1'b0;
    codec_sdin  = 1'b0;
    link_bclk   = 1'b0;
    link_fsync  = 1'b0;
    link_sdin   = 1'b0;
    host_bclk   = 1'b0;
    host_fsync  = 1'b0;
    host_sdin   = 1'b0;
    spi_sck     = 1'b0;
    spi_cs_n    = 1'b1;
    spi_mosi    = 1'b0;
  end

  // SHIFT AND SAMPLE
  // Bit k is applied at the falling edge before rising edge k, and scan_out is sampled late in
  // the high phase after edge k. A chain of N flops then shows bit k - N + 1, and nothing known
  // before its first N edges.
  int wrong     [CHAINS];
  int early     [CHAINS];
  int misplaced [CHAINS];

  initial begin
    logic expected;
    int   entered;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain]     = 0;
      early[chain]     = 0;
      misplaced[chain] = 0;
    end
    #(PERIOD_NS / 2.0);
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][shift];
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      #(PERIOD_NS / 2.0 - SAMPLE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain];
        entered = shift - CHAIN_LENGTH[chain] + 1;
        if (entered < 1) begin
          if (scan_out[chain] !== 1'bx)
            early[chain]++;
        end
        else begin
          expected = stream[chain][entered];
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0)
              $display("chain %0d: first wrong bit after shift %0d: %b, expected %b", chain, shift,
                       scan_out[chain], expected);
            wrong[chain]++;
          end
        end
      end
      if (shift == SEGMENT || shift == 4 * SEGMENT)
        check_positions(shift);
      #(SAMPLE_NS);
      clk = 1'b0;
    end
    report();
    $finish;
  end

  // FLOP POSITIONS
  // After shift k the flop at position p holds bit k - p + 1. Alternating bits catch two
  // neighbours swapped against the stitching report, random bits most other changes of order.
  task automatic check_positions(int shift);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 1; position <= CHAIN_LENGTH[chain]; position++) begin
        expected = stream[chain][shift - position + 1];
        if (flop_q[chain][position] !== expected) begin
          if (misplaced[chain] < REPORTED)
            $display("chain %0d: flop at position %0d holds %b after shift %0d, expected %b", chain,
                     position, flop_q[chain][position], shift, expected);
          misplaced[chain]++;
        end
      end
  endtask

  // MEASURED LENGTH
  // The delay, in shifts, after which the walking bit comes out with its guard bits around it.
  function automatic int measured_length(int chain, int segment);
    logic level;
    int   start;
    int   found;
    level = segment == 1;
    start = walking_shift(chain, segment);
    for (int length = 1; start + length <= SHIFTS; length++) begin
      found = observed[chain][start + length - 1] === level &&
              observed[chain][start + length] === !level;
      for (int back = 1; back <= GUARD && found; back++)
        found = observed[chain][start + length - 1 - back] === !level;
      if (found)
        return length;
    end
    return 0;
  endfunction

  // REPORT
  task automatic report();
    int one;
    int zero;
    int passed;
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      one    = measured_length(chain, 1);
      zero   = measured_length(chain, 2);
      passed = one == CHAIN_LENGTH[chain] && zero == CHAIN_LENGTH[chain] && wrong[chain] == 0 &&
               early[chain] == 0 && misplaced[chain] == 0;
      $display("SCAN CHAIN %0d %s length %0d one %0d zero %0d shifts %0d wrong %0d early %0d misplaced %0d",
               chain, passed ? "PASS" : "FAIL", CHAIN_LENGTH[chain], one, zero, SHIFTS, wrong[chain],
               early[chain], misplaced[chain]);
      if (!passed)
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS");
    else begin
      $display("SCAN FAIL");
      $error("%0d of %0d scan chains failed", failed, CHAINS);
    end
  endtask

endmodule
