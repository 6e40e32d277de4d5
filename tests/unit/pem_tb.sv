// Unit test of the prediction-error unit against the model's expected values.
`timescale 1ns/1ps

module pem_tb;

  localparam int MAX_BLOCKS = 128;
  localparam int BLOCK = 16;
  localparam int STATE_WORDS = 52;                // per block: R and predictor words of both fits
  localparam int PREWHITEN_LIMIT = 1500;
  localparam int FIT_LIMIT = 9000;
  localparam logic [8:0] HISTORY = 9'h180;

  // STIMULUS AND EXPECTED VALUES
  logic [47:0] inputs [MAX_BLOCKS * BLOCK];
  logic [0:0]  adapts [MAX_BLOCKS];
  logic [63:0] expected [MAX_BLOCKS * BLOCK];
  logic [63:0] memory_expected [MAX_BLOCKS * STATE_WORDS];

  int blocks;
  int seed;
  int wrong;                                      // block whose first expected value is spoiled
  int reset_block;                                // block whose fit is cut by a reset
  int passed;
  int failed;
  int longest_prewhiten [2];                      // quiet, busy
  int longest_fit [2][2];                         // quiet, busy by adapt

  // DUT
  logic        clk;
  logic        rst_n;
  logic        start;
  logic        parity;
  logic        adapt;
  logic        pw_done;
  logic        busy;
  logic        win_ce;
  logic        win_we;
  logic [8:0]  win_addr;
  logic [63:0] win_wdata;
  logic [63:0] win_wmask;
  logic [63:0] win_rdata;
  logic        hist_req;
  logic        hist_we;
  logic [8:0]  hist_addr;
  logic [63:0] hist_wdata;
  logic        hist_gnt;
  logic        aux_req;
  logic        aux_we;
  logic [7:0]  aux_addr;
  logic [63:0] aux_wdata;
  logic        aux_gnt;
  logic [63:0] aux_rdata;

  pem u_pem (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .reset_edge (1'b0),
    .start      (start),
    .parity     (parity),
    .adapt      (adapt),
    .pw_done    (pw_done),
    .busy       (busy),
    .win_ce     (win_ce),
    .win_we     (win_we),
    .win_addr   (win_addr),
    .win_wdata  (win_wdata),
    .win_wmask  (win_wmask),
    .win_rdata  (win_rdata),
    .hist_req   (hist_req),
    .hist_we    (hist_we),
    .hist_addr  (hist_addr),
    .hist_wdata (hist_wdata),
    .hist_gnt   (hist_gnt),
    .aux_req    (aux_req),
    .aux_we     (aux_we),
    .aux_addr   (aux_addr),
    .aux_wdata  (aux_wdata),
    .aux_gnt    (aux_gnt),
    .aux_rdata  (aux_rdata)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #4.34 clk = ~clk;
  end

  // MEMORIES
  // Read data is registered beside the macro: requested in cycle t, valid in t+2, then held.
  logic [63:0] window_memory [512];
  logic [63:0] aux_memory [256];
  logic [63:0] window_out;
  logic        window_pending;
  logic [63:0] aux_out;
  logic        aux_pending;
  logic        refuse;                           // the arbiter refuses this cycle
  int          refuse_percent;

  assign aux_gnt = aux_req && !refuse;

  always_ff @(posedge clk) begin
    window_pending <= win_ce && !win_we;
    if (win_ce && win_we) begin
      window_memory[win_addr] <= (window_memory[win_addr] & ~win_wmask) | (win_wdata & win_wmask);
    end
    if (win_ce && !win_we) begin
      window_out <= window_memory[win_addr];
    end
    if (window_pending) begin
      win_rdata <= window_out;
    end
  end

  always_ff @(posedge clk) begin
    aux_pending <= aux_gnt && !aux_we;
    if (aux_gnt && aux_we) begin
      aux_memory[aux_addr] <= aux_wdata;
    end
    if (aux_gnt && !aux_we) begin
      aux_out <= aux_memory[aux_addr];
    end
    if (aux_pending) begin
      aux_rdata <= aux_out;
    end
  end

  always_ff @(posedge clk) begin
    refuse <= ($urandom % 100) < refuse_percent;
  end

  // SEQUENCER TRAFFIC
  // While the unit works, the sequencer reads history words and writes the
  // contralateral history, which the unit never uses, at random.
  logic        traffic;
  logic        history_load;
  logic [8:0]  load_address;
  logic [63:0] load_data;
  logic        random_access;
  logic        random_write;
  logic [6:0]  random_word;

  always_comb begin
    hist_req   = 1'b0;
    hist_we    = 1'b0;
    hist_addr  = '0;
    hist_wdata = '0;
    if (history_load) begin
      hist_req   = 1'b1;
      hist_we    = 1'b1;
      hist_addr  = load_address;
      hist_wdata = load_data;
    end else if (traffic && random_access) begin
      hist_req   = 1'b1;
      hist_we    = random_write;
      hist_addr  = random_write ? HISTORY + 9'd8 + {5'd0, random_word[3:0]}
                                : HISTORY + {2'd0, random_word};
      hist_wdata = {random_word, 57'h0ABCDEF};
    end
  end

  always_ff @(posedge clk) begin
    random_access <= ($urandom % 100) < 15;
    random_write  <= ($urandom % 2) == 0;
    random_word   <= 7'($urandom % 72);
  end

  always_ff @(posedge clk) begin
    if (hist_req) begin
      assert (hist_gnt) else $error("history request not granted");
    end
  end

  // CHECKS
  task automatic check(input string what, input int block, input int index,
                       input logic [63:0] seen, input logic [63:0] want);
    if (seen !== want) begin
      failed++;
      if (failed <= 20) begin
        $display("MISMATCH block %0d %s %0d: got %016h expected %016h", block, what, index,
                 seen, want);
      end
    end else begin
      passed++;
    end
  endtask

  // history word of u, ef or er (0, 1, 2) of a block
  function automatic logic [8:0] history_word(input int signal, input int block, input int word);
    return HISTORY + 9'(((signal == 0) ? 0 : signal + 2) * 8 + (block % 2) * 4 + word);
  endfunction

  function automatic logic [63:0] history_data(input int signal, input int block, input int word);
    logic [63:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      data[16*lane +: 16] = inputs[block * BLOCK + word * 4 + lane][16*signal +: 16];
    end
    return data;
  endfunction

  task automatic load_history(input int block);
    for (int word = 0; word < 12; word++) begin
      @(negedge clk);
      history_load = 1'b1;
      load_address = history_word(word / 4, block, word % 4);
      load_data = history_data(word / 4, block, word % 4);
    end
    @(negedge clk);
    history_load = 1'b0;
  endtask

  // The sequencer clears both memories after a reset of the core, before the next block.
  task automatic reset_mid_fit(input int block);
    repeat (4000) @(negedge clk);
    if (!busy) begin
      failed++;
      $display("block %0d: the fit was over before the reset", block);
    end
    $display("block %0d: reset during the fit", block);
    rst_n = 1'b0;
    traffic = 1'b0;
    repeat (3) @(negedge clk);
    for (int i = 0; i < 512; i++) begin
      window_memory[i] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      aux_memory[i] = '0;
    end
    rst_n = 1'b1;
  endtask

  task automatic run_block(input int block);
    int cycles;
    int prewhiten_cycles;
    int stored_failed;
    bit quiet;
    quiet = (block % 2) == 0;
    refuse_percent = quiet ? 0 : 30;

    // After the reset the history goes in by the back door, so that start comes in the first
    // cycle after the reset ends.
    if (block == reset_block + 1) begin
      for (int word = 0; word < 12; word++) begin
        window_memory[history_word(word / 4, block, word % 4)] = history_data(word / 4, block,
                                                                              word % 4);
      end
    end else begin
      load_history(block);
    end

    traffic = !quiet;
    start  = 1'b1;
    parity = 1'(block % 2);
    adapt  = adapts[block][0];
    @(negedge clk);
    start = 1'b0;
    if (block == reset_block) begin
      reset_mid_fit(block);
      return;
    end
    cycles = 1;
    prewhiten_cycles = 0;
    while (busy || pw_done || prewhiten_cycles == 0) begin
      if (pw_done) begin
        prewhiten_cycles = cycles;
      end
      @(negedge clk);
      cycles++;
      if (cycles > 20000) begin
        $fatal(1, "block %0d: the unit did not finish", block);
      end
    end
    traffic = 1'b0;
    if (prewhiten_cycles > PREWHITEN_LIMIT) begin
      failed++;
      $display("block %0d: prewhitening took %0d cycles", block, prewhiten_cycles);
    end
    if (cycles > FIT_LIMIT) begin
      failed++;
      $display("block %0d: the fit took %0d cycles", block, cycles);
    end
    $display("block %0d adapt %0d %s: prewhitened after %0d cycles, idle after %0d", block,
             adapts[block][0], quiet ? "quiet" : "busy ", prewhiten_cycles, cycles);
    if (prewhiten_cycles > longest_prewhiten[!quiet]) begin
      longest_prewhiten[!quiet] = prewhiten_cycles;
    end
    if (cycles > longest_fit[!quiet][adapts[block][0]]) begin
      longest_fit[!quiet][adapts[block][0]] = cycles;
    end

    for (int word = 0; word < 4; word++) begin
      for (int signal = 0; signal < 4; signal++) begin
        logic [63:0] seen;
        logic [63:0] want;
        seen = window_memory[HISTORY + 9'((5 + signal) * 8 + (block % 2) * 4 + word)];
        for (int lane = 0; lane < 4; lane++) begin
          want[16*lane +: 16] = expected[block * BLOCK + word * 4 + lane][16*signal +: 16];
        end
        if (block == wrong && word == 0 && signal == 0) begin
          want[0] = !want[0];
        end
        check("prewhitened word", block, signal * 4 + word, seen, want);
      end
    end

    stored_failed = failed;
    for (int index = 0; index < STATE_WORDS; index++) begin
      int address;
      address = (index >= 26 ? 32 : 0) + ((index % 26) < 21 ? index % 26 : 24 + index % 26 - 21);
      check("stored word", block, address, aux_memory[address],
            memory_expected[block * STATE_WORDS + index]);
    end
    if (failed != stored_failed) begin
      $display("block %0d adapt %0d: %0d stored words differ", block, adapts[block][0],
               failed - stored_failed);
    end
  endtask

  // SEQUENCE
  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    if (!$value$plusargs("blocks=%d", blocks)) begin
      $fatal(1, "no +blocks=N");
    end
    if (!$value$plusargs("wrong=%d", wrong)) begin
      wrong = -1;
    end
    if (!$value$plusargs("reset_block=%d", reset_block)) begin
      reset_block = -1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({folder, "/pem_input.hex"}, inputs);
    $readmemh({folder, "/pem_adapt.hex"}, adapts);
    $readmemh({folder, "/pem_expect.hex"}, expected);
    $readmemh({folder, "/pem_memory.hex"}, memory_expected);
    for (int i = 0; i < 512; i++) begin
      window_memory[i] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      aux_memory[i] = '0;
    end
    passed = 0;
    failed = 0;
    refuse_percent = 0;
    traffic = 1'b0;
    history_load = 1'b0;
    start = 1'b0;
    parity = 1'b0;
    adapt = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int block = 0; block < blocks; block++) begin
      run_block(block);
    end

    for (int busy_run = 0; busy_run < 2; busy_run++) begin
      $display("longest %s: prewhitened after %0d cycles, idle after %0d (adapt 1) and %0d %s",
               busy_run ? "busy " : "quiet", longest_prewhiten[busy_run],
               longest_fit[busy_run][1], longest_fit[busy_run][0], "(adapt 0)");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "prediction-error unit test failed");
    end
    $finish;
  end

endmodule
