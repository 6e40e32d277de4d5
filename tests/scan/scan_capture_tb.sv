// Scan capture run that loads every chain, gives one capture cycle and unloads, pattern by pattern.
`timescale 1ns/1ps

module scan_capture_tb;

  localparam real PERIOD_NS = 40.0;
  localparam real APPLY_NS  = 1.0;      // after the falling edge
  localparam real STROBE_NS = 2.0;      // before the rising edge
  localparam real PROBE_NS  = 1.0;      // after the capture edge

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
  // CHAINS, CHAIN_LENGTH, LONGEST and flop_q, the output of the flop at each position counted
  // from 1 at scan_in.
  `include "scan_chains.svh"

  // PATTERN SET
  // PATTERNS, INPUTS, SHIFT_CAPTURE, and pattern_inputs with its assignments to the input pins.
  `include "capture_setup.svh"

  logic [LONGEST-1:0] load   [PATTERNS * CHAINS];  // bit p is position p
  logic [INPUTS-1:0]  inputs [PATTERNS];

  initial begin
    $readmemb("load.mem", load);
    $readmemb("inputs.mem", inputs);
  end

  // TEST MODE
  // The chip is never reset, so the first load starts from an unknown state.
  initial begin
    rst_n          = 1'b1;
    test_mode      = 1'b1;
    scan_en        = 1'b1;
    scan_in        = 4'd0;
    clk            = 1'b0;
    codec_bclk     = 1'b0;
    link_bclk      = 1'b0;
    host_bclk      = 1'b0;
    spi_sck        = 1'b0;
    pattern_inputs = '0;
  end

  // RESULT FILES
  int observed;
  int probed;

  task automatic write_state(int file, string word, int chain, logic [LONGEST-1:0] state);
    $fwrite(file, "%s %0d ", word, chain);
    for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
      $fwrite(file, "%b", state[position]);
    $fwrite(file, "\n");
  endtask

  function automatic logic [LONGEST-1:0] chain_state(int chain);
    logic [LONGEST-1:0] state;
    state = '0;
    for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
      state[position] = flop_q[chain][position + 1];
    return state;
  endfunction

  // LOAD, CAPTURE AND UNLOAD
  // Every load also unloads the pattern before it. Before shift edge k the chain's last flop
  // shows position LENGTH - k of the captured state, so scan_out is strobed late in each low
  // phase and the first strobe already reads the last position.
  logic [LONGEST-1:0] unloaded [CHAINS];
  string              outputs;

  initial begin
    int bit_index;
    int position;
    observed = $fopen("observed.txt", "w");
    probed   = $fopen("probed.txt", "w");
    #(PERIOD_NS / 2.0);

    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        unloaded[chain] = 'x;

      for (int shift = 1; shift <= LONGEST; shift++) begin
        #(APPLY_NS);
        scan_en = 1'b1;
        bit_index = LONGEST - shift;
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = pattern < PATTERNS ? load[pattern * CHAINS + chain][bit_index] : 1'b0;
        #(PERIOD_NS / 2.0 - APPLY_NS - STROBE_NS);
        for (int chain = 0; chain < CHAINS; chain++) begin
          position = CHAIN_LENGTH[chain] - shift;
          if (position >= 0)
            unloaded[chain][position] = scan_out[chain];
        end
        #(STROBE_NS);
        clk = 1'b1;
        #(PERIOD_NS / 2.0);
        clk = 1'b0;
      end

      if (pattern > 0) begin
        $fwrite(observed, "pattern %0d\n", pattern - 1);
        for (int chain = 0; chain < CHAINS; chain++)
          write_state(observed, "chain", chain, unloaded[chain]);
        $fwrite(observed, "%s\nend\n", outputs);
      end
      if (pattern == PATTERNS)
        break;

      // Capture cycle. With SHIFT_CAPTURE the chains take one more shift instead, which checks
      // the harness without a reference.
      #(APPLY_NS);
      scan_en = SHIFT_CAPTURE;
      pattern_inputs = inputs[pattern];
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (pattern + chain) % 2;
      #(PERIOD_NS / 2.0 - APPLY_NS - STROBE_NS);
      $sformat(outputs, "po host_sdout=%b host_mic_sdout=%b spi_miso=%b irq=%b", host_sdout,
               host_mic_sdout, spi_miso, irq);
      for (int chain = 0; chain < 4; chain++)
        outputs = $sformatf("%s scan_out[%0d]=%b", outputs, chain, scan_out[chain]);
      $fwrite(probed, "pattern %0d\n", pattern);
      for (int chain = 0; chain < CHAINS; chain++)
        write_state(probed, "loaded", chain, chain_state(chain));
      #(STROBE_NS);
      clk = 1'b1;
      #(PROBE_NS);
      for (int chain = 0; chain < CHAINS; chain++)
        write_state(probed, "captured", chain, chain_state(chain));
      $fwrite(probed, "end\n");
      #(PERIOD_NS / 2.0 - PROBE_NS);
      clk = 1'b0;
    end

    $fclose(observed);
    $fclose(probed);
    $display("CAPTURE RUN DONE patterns %0d shifts %0d", PATTERNS, (PATTERNS + 1) * LONGEST);
    $finish;
  end

endmodule
