// Unit test of the host port output banks, their memory traffic and transmit framing.
`timescale 1ns/1ps

module ports_host_port;

  localparam real CLK_PERIOD = 8.68;

  // CLOCKS AND RESETS
  logic       clk;
  logic       host_bclk;
  logic       rst_n;
  logic [3:0] soft_reset;
  real        period;
  logic       wrong;
  logic       bclk_stopped;           // host_bclk held low after its next falling edge

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    host_bclk    = 1'b0;
    bclk_stopped = 1'b0;
    period       = ($test$plusargs("fast") ? 61.04 : 244.14) * (0.98 + 0.04 * ($urandom % 1000) / 1000.0);
    #(($urandom % 1000) * period / 1000.0);
    forever begin
      wait (!bclk_stopped);
      #(period / 2.0) host_bclk = 1'b1;
      #(period / 2.0) host_bclk = 1'b0;
    end
  end

  // DUT
  logic        rst_regs_n;
  logic        rst_core_n;
  logic        rst_codec_n;
  logic        rst_link_n;
  logic        rst_host_n;
  logic        xing_codec_n;
  logic        xing_link_n;
  logic        xing_host_n;
  logic [3:0]  in_reset;
  logic        host_fsync;
  logic        host_sdin;
  logic        host_sdout;
  logic        host_mic_sdout;
  logic        ref_valid;
  logic [15:0] ref_sample;
  logic        out_we;
  logic [3:0]  out_index;
  logic [15:0] out_beam;
  logic [15:0] out_front;
  logic [15:0] out_rear;
  logic        out_publish;
  logic        aux_req;
  logic        aux_we;
  logic [7:0]  aux_addr;
  logic [63:0] aux_wdata;
  logic        aux_gnt;
  logic [63:0] aux_rdata;
  logic        slip_pulse;
  logic [2:0]  refused;

  reset_ctrl u_reset_ctrl (
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .soft_reset   (soft_reset),
    .clk          (clk),
    .codec_clk    (host_bclk),
    .link_clk     (host_bclk),
    .host_clk     (host_bclk),
    .rst_regs_n   (rst_regs_n),
    .rst_core_n   (rst_core_n),
    .rst_codec_n  (rst_codec_n),
    .rst_link_n   (rst_link_n),
    .rst_host_n   (rst_host_n),
    .xing_codec_n (xing_codec_n),
    .xing_link_n  (xing_link_n),
    .xing_host_n  (xing_host_n),
    .in_reset     (in_reset)
  );

  host_port u_host_port (
    .host_bclk      (host_bclk),
    .rst_host_n     (rst_host_n),
    .host_fsync     (host_fsync),
    .host_sdin      (host_sdin),
    .host_sdout     (host_sdout),
    .host_mic_sdout (host_mic_sdout),
    .clk            (clk),
    .rst_xing_n     (xing_host_n),
    .ref_valid      (ref_valid),
    .ref_sample     (ref_sample),
    .out_we         (out_we),
    .out_index      (out_index),
    .out_beam       (out_beam),
    .out_front      (out_front),
    .out_rear       (out_rear),
    .out_publish    (out_publish),
    .aux_req        (aux_req),
    .aux_we         (aux_we),
    .aux_addr       (aux_addr),
    .aux_wdata      (aux_wdata),
    .aux_gnt        (aux_gnt),
    .aux_rdata      (aux_rdata),
    .slip_pulse     (slip_pulse)
  );

  // The sequencer's arbiter refuses the host port when the weight port takes the memory, at most
  // one cycle in three.
  assign aux_gnt = aux_req & ~refused[0];

  always @(negedge clk) begin
    refused <= {refused[1:0], refused == 3'd0 && ($urandom % 4) == 0};
  end

  sram_256x64 u_aux_ram (
    .clk     (clk),
    .scan_en (1'b0),
    .ce    (aux_gnt),
    .we    (aux_we),
    .addr  (aux_addr),
    .wdata (aux_wdata),
    .wmask ('1),
    .rdata (aux_rdata)
  );

  // HOST FRAMES
  // The host launches its frame sync after rising edge L and samples bit 0 at the next edge.
  int  frame_length;
  int  bit_index;                 // bit launched for the next edge
  int  frame_number;
  int  good_frames;               // whole frames in a row whose sync was seen out of reset
  logic frame_good;
  logic regular;                  // no random short frames
  int   moved_frames;             // short frames still to send
  int   moved_length;             // their length, random from 60 to 120 bits when 0
  logic silent;                   // frames go on without a frame sync

  initial begin
    host_fsync   = 1'b0;
    host_sdin    = 1'b0;
    bit_index    = -1;
    frame_length = 128;
    frame_number = -1;
    regular      = 1'b0;
    moved_frames = 0;
    moved_length = 0;
    silent       = 1'b0;
    repeat (50) @(posedge host_bclk);
    forever begin
      @(posedge host_bclk);
      #(period / 8.0);
      if (bit_index == -1 || bit_index == frame_length - 1) begin
        bit_index = 0;
        if (moved_frames > 0) begin
          frame_length = (moved_length > 0) ? moved_length : 60 + ($urandom % 61);
          moved_frames--;
        end else if (regular) begin
          frame_length = 128;
        end else begin
          frame_length = (($urandom % 40) == 0) ? 20 + ($urandom % 108) : 128;
        end
      end else begin
        bit_index++;
      end
      host_fsync = (bit_index == 0) && !silent;
      host_sdin  = $urandom;
    end
  end

  // CORE WRITER
  logic [15:0] fill_beam  [2][16];
  logic [15:0] fill_front [2][16];
  logic [15:0] fill_rear  [2][16];
  logic        fill_bank;

  typedef struct {
    logic [15:0] beam  [16];
    logic [15:0] front [16];
    logic [15:0] rear  [16];
    int          edges;           // host edges seen since the publish, counted up to 3
    int          number;          // blocks published before it
    realtime     time_published;
  } bank_t;
  bank_t published [$];
  int    published_total;
  logic  directed_writer;         // blocks are written only by the sequence
  logic  writing;

  // The publish is sampled 24.5 core cycles after the first falling edge of the write.
  task automatic write_block();
    writing = 1'b1;
    @(negedge clk);
    // four triples a group, two idle cycles between groups, as the beamformer sends them
    for (int index = 0; index < 16; index++) begin
      out_we    <= 1'b1;
      out_index <= index;
      out_beam  <= $urandom;
      out_front <= $urandom;
      out_rear  <= $urandom;
      @(negedge clk);
      if (index % 4 == 3) begin
        out_we <= 1'b0;
        repeat (2) @(negedge clk);
      end
    end
    out_we      <= 1'b0;
    out_publish <= 1'b1;
    @(negedge clk);
    out_publish <= 1'b0;
    writing = 1'b0;
  endtask

  initial begin
    out_we          = 1'b0;
    out_publish     = 1'b0;
    out_index       = 4'd0;
    out_beam        = 16'd0;
    out_front       = 16'd0;
    out_rear        = 16'd0;
    directed_writer = 1'b0;
    writing         = 1'b0;
    forever begin
      // About one block of host frames, so that frames are dropped and repeated. Writes change at
      // the falling edge, clear of the arbiter's grant.
      #(16.0 * 128.0 * period * (0.85 + 0.3 * ($urandom % 1000) / 1000.0));
      if (!directed_writer) begin
        write_block();
      end
    end
  end

  // Mirror of the banks as the core end holds them
  always @(posedge clk or negedge xing_host_n) begin
    if (!xing_host_n) begin
      fill_bank = 1'b0;
      for (int bank = 0; bank < 2; bank++) begin
        for (int index = 0; index < 16; index++) begin
          fill_beam[bank][index]  = 16'd0;
          fill_front[bank][index] = 16'd0;
          fill_rear[bank][index]  = 16'd0;
        end
      end
      published.delete();
    end else begin
      if (out_we) begin
        fill_beam[fill_bank][out_index]  = out_beam;
        fill_front[fill_bank][out_index] = out_front;
        fill_rear[fill_bank][out_index]  = out_rear;
      end
      if (out_publish) begin
        bank_t entry;
        entry.beam           = fill_beam[fill_bank];
        entry.front          = fill_front[fill_bank];
        entry.rear           = fill_rear[fill_bank];
        entry.edges          = 0;
        entry.number         = published_total;
        entry.time_published = $realtime;
        published.push_back(entry);
        published_total++;
        fill_bank = ~fill_bank;
      end
    end
  end

  // EXPECTED FRAMES
  // At the edge that launches bit 0 the transmitter takes the newest bank whose publish was
  // three host edges ago, else the next sample of its bank, else it repeats sample 15.
  int          current;             // index into published, -1 before the first bank
  int          sample;
  int          slips_expected;
  int          slips_seen;
  int          errors;
  int          checked;
  int          switches;
  int          repeats;
  int          drops;
  logic [15:0] expect_beam;
  logic [15:0] expect_front;
  logic [15:0] expect_rear;
  logic [127:0] got_beam;
  logic [127:0] got_mic;
  int          got_bits;
  logic        sent;
  logic        after_short;         // bit 0 was launched before the early sync was seen
  int          expect_block;
  int          expect_sample;

  // Directed cases. The phase names the case in the error messages.
  string       phase;
  logic        unchecked;           // the frame in progress when host_bclk stopped
  logic        restart_pending;
  int          restart_edges;
  int          restarts_checked;
  logic        lock_pending;        // the next frame that carries data is a relock or first lock
  logic        sent_before;
  logic        lock_switched;
  realtime     lock_time;
  int          lock_block;
  int          locks_checked;
  logic        open_restart;        // a restart one or two edges before a frame start
  logic        open_frame;          // the frame in progress started on edge 1 or 2 of it
  int          open_edge;
  int          open_restarts_checked;
  int          started;

  // Restarts placed against a publication
  logic        placed_check;        // data frames are checked by check_placed_frame alone
  logic        placed_restart;      // no frame three or more edges after the restart yet
  realtime     placed_restart_time;
  int          placed_block;        // index into published of the block being sent
  int          placed_sample;       // its next sample, 16 once sample 15 has been sent
  realtime     placed_load_time;
  int          placed_load_edge;
  int          placed_newest;       // newest block published three edges before the load
  realtime     placed_first_load;   // the first frame after the restart
  int          placed_first_edge;
  int          placed_frames;       // data frames loaded after the restart
  string       placed_carried;      // what the first two of them carried
  string       placed_fault;
  int unsigned placed_sent [int];   // samples sent of each block number, one bit each

  // The searches run from the newest block back, because the list grows to some 2,000 blocks.

  // The block and sample of a sent triple, found by its two microphone outputs
  function automatic string describe(input logic [15:0] front, input logic [15:0] rear);
    if (front === 16'd0 && rear === 16'd0) begin
      return "zeros";
    end
    for (int p = published.size() - 1; p >= 0; p--) begin
      for (int index = 0; index < 16; index++) begin
        if (published[p].front[index] === front && published[p].rear[index] === rear) begin
          return $sformatf("block %0d sample %0d", published[p].number, index);
        end
      end
    end
    return $sformatf("%h %h", front, rear);
  endfunction

  // Index into published of the block whose sample 0 is the given triple, -1 for none
  function automatic int started_block(input logic [15:0] beam, input logic [15:0] front,
                                       input logic [15:0] rear);
    for (int p = published.size() - 1; p >= 0; p--) begin
      if (published[p].beam[0] === beam && published[p].front[0] === front &&
          published[p].rear[0] === rear) begin
        return p;
      end
    end
    return -1;
  endfunction

  // 16 times the index into published plus the sample of a sent triple, -1 for none
  function automatic int find_triple(input logic [15:0] beam, input logic [15:0] front,
                                     input logic [15:0] rear);
    for (int p = published.size() - 1; p >= 0; p--) begin
      for (int index = 15; index >= 0; index--) begin
        if (published[p].beam[index] === beam && published[p].front[index] === front &&
            published[p].rear[index] === rear) begin
          return 16 * p + index;
        end
      end
    end
    return -1;
  endfunction

  // A data frame while the restarts are placed. Only the first fault of a restart is kept.
  function automatic void check_placed_frame();
    int    found;
    int    block;
    int    index;
    int    number;
    logic  after_restart;
    logic  in_order;
    logic  newer_start;
    string carried;
    string expected;
    string fault;

    found         = find_triple(got_beam[127:112], got_mic[127:112], got_mic[111:96]);
    block         = (found < 0) ? -1 : found / 16;
    index         = (found < 0) ? -1 : found % 16;
    number        = (found < 0) ? -1 : published[block].number;
    after_restart = placed_load_time > placed_restart_time;
    in_order      = found >= 0 && block == placed_block &&
                    (index == placed_sample || (index == 15 && placed_sample == 16));
    newer_start   = found >= 0 && index == 0 && block > placed_block;
    carried       = describe(got_mic[127:112], got_mic[111:96]);
    expected      = (placed_block < 0) ? "zeros" :
                    $sformatf("block %0d sample %0d", published[placed_block].number,
                              (placed_sample == 16) ? 15 : placed_sample);
    fault         = "";

    if (found < 0) begin
      fault = $sformatf("edge %0d carries %s", placed_load_edge, carried);
    end else if (published[block].time_published > placed_load_time) begin
      fault = $sformatf("edge %0d carries %s before its publication", placed_load_edge, carried);
    end else if (!in_order && placed_sent.exists(number) && placed_sent[number][index]) begin
      fault = $sformatf("edge %0d carries %s a second time", placed_load_edge, carried);
    end else if (after_restart && placed_restart && placed_load_edge <= 2) begin
      if (!in_order && !newer_start) begin
        fault = $sformatf("edge %0d carries %s, expected %s or an older block's sample 0",
                          placed_load_edge, carried, expected);
      end
    end else if (after_restart && placed_restart) begin
      // the newest block, from sample 0 unless a frame on edge 1 or 2 has started it
      if (block != placed_newest || (index != 0 && !in_order)) begin
        fault = $sformatf("edge %0d carries %s, expected block %0d sample 0", placed_load_edge,
                          carried, published[placed_newest].number);
      end
      placed_restart = 1'b0;
    end else if (!in_order && !newer_start) begin
      fault = $sformatf("edge %0d carries %s, expected %s", placed_load_edge, carried, expected);
    end

    if (found >= 0) begin
      placed_block  = block;
      placed_sample = (index == 15) ? 16 : index + 1;
      if (!placed_sent.exists(number)) begin
        placed_sent[number] = 0;
      end
      placed_sent[number][index] = 1'b1;
    end
    if (after_restart) begin
      if (placed_frames == 0) begin
        placed_first_load = placed_load_time;
        placed_first_edge = placed_load_edge;
      end
      if (placed_frames < 2) begin
        placed_carried = {placed_carried, (placed_frames == 0) ? "" : ", ",
                          $sformatf("edge %0d %s", placed_load_edge, carried)};
      end
      placed_frames++;
    end
    if (placed_fault == "") begin
      placed_fault = fault;
    end
  endfunction

  initial begin
    current         = -1;
    sample          = 0;
    slips_expected  = 0;
    slips_seen      = 0;
    errors          = 0;
    checked         = 0;
    switches        = 0;
    repeats         = 0;
    drops           = 0;
    good_frames     = 0;
    frame_good      = 1'b0;
    published_total = 0;
    got_bits        = 0;
    sent            = 1'b0;
    after_short     = 1'b0;
    expect_block    = -1;
    expect_sample   = 0;
    phase           = "";
    unchecked       = 1'b0;
    restart_pending = 1'b0;
    restart_edges   = 0;
    restarts_checked = 0;
    lock_pending    = 1'b0;
    sent_before     = 1'b0;
    lock_switched   = 1'b0;
    lock_time       = 0;
    lock_block      = -1;
    locks_checked   = 0;
    open_restart    = 1'b0;
    open_frame      = 1'b0;
    open_restarts_checked = 0;
    placed_check    = 1'b0;
    placed_restart  = 1'b0;
    placed_restart_time = 0;
    placed_block    = -1;
    placed_sample   = 0;
    placed_frames   = 0;
    placed_carried  = "";
    placed_fault    = "";
  end

  always @(posedge host_bclk) begin
    // receive the bits launched at the previous edge
    if (bit_index >= 0) begin
      got_beam[127 - bit_index] = host_sdout;
      got_mic[127 - bit_index]  = host_mic_sdout;
      got_bits++;
    end
    if (!rst_host_n) begin
      frame_good  = 1'b0;
      good_frames = 0;
      current     = -1;
    end

    // the frame sampled so far ends here
    if (bit_index == frame_length - 1 && frame_length == 128 && frame_good && got_bits == 128 &&
        !unchecked) begin
      if (wrong) begin
        expect_rear = expect_rear ^ 16'h0001;
      end
      if (after_short) begin
        got_beam[127] = 1'b0;
        got_mic[127]  = 1'b0;
      end
      if (placed_check && sent) begin
        check_placed_frame();
      end else if (open_frame) begin
        // The next sample of the bank being sent, or sample 0 of a newer bank
        started = started_block(got_beam[127:112], got_mic[127:112], got_mic[111:96]);
        if (current >= 0 &&
            got_beam[127:112] === published[current].beam[(sample == 16) ? 15 : sample] &&
            got_mic[127:112] === published[current].front[(sample == 16) ? 15 : sample] &&
            got_mic[111:96] === published[current].rear[(sample == 16) ? 15 : sample]) begin
          if (sample == 16) begin
            slips_expected++;
            repeats++;
          end else begin
            sample++;
          end
        end else if (started > current) begin
          if (current >= 0 && sample < 16) begin
            slips_expected++;
            drops++;
          end
          current = started;
          sample  = 1;
          switches++;
        end else begin
          $error("%s: frame carries %s, expected block %0d sample %0d or sample 0 of a newer block",
                 phase, describe(got_mic[127:112], got_mic[111:96]), published[current].number,
                 (sample == 16) ? 15 : sample);
          errors++;
        end
        $display("%s: frame on edge %0d carries %s", phase, open_edge,
                 describe(got_mic[127:112], got_mic[111:96]));
      end else if (got_beam[127:112] !== (sent ? expect_beam : 16'd0) ||
          got_mic[127:112] !== (sent ? expect_front : 16'd0) ||
          got_mic[111:96] !== (sent ? expect_rear : 16'd0)) begin
        if (phase != "") begin
          $error("%s: frame carries %s, expected %s", phase, describe(got_mic[127:112], got_mic[111:96]),
                 sent ? $sformatf("block %0d sample %0d", expect_block, expect_sample) : "zeros");
        end else begin
          $error("frame %h %h %h, expected %h %h %h (sent %0d)", got_beam[127:112], got_mic[127:112],
                 got_mic[111:96], expect_beam, expect_front, expect_rear, sent);
        end
        errors++;
      end
      if (got_beam[111:0] !== 112'd0 || got_mic[95:0] !== 96'd0) begin
        $error("unused slots are not zero");
        errors++;
      end
      checked++;
    end
    if (bit_index == frame_length - 1) begin
      good_frames = (frame_length == 128 && frame_good) ? good_frames + 1 : 0;
      after_short = (frame_length != 128);
      unchecked   = 1'b0;
      open_frame  = 1'b0;
    end

    // count host edges since each publish up to 3, newest first, where older blocks have more
    for (int p = published.size() - 1; p >= 0 && published[p].edges < 3; p--) begin
      published[p].edges++;
    end
    restart_edges++;

    // this edge launches bit 0 of the next frame
    if (bit_index == frame_length - 1 && rst_host_n) begin
      int newest;
      newest = -1;
      for (int p = published.size() - 1; p >= 0 && newest < 0; p--) begin
        if (published[p].edges >= 3) begin
          newest = p;
        end
      end
      placed_load_time = $realtime;
      placed_load_edge = restart_edges;
      placed_newest    = newest;
      sent_before   = sent;
      sent          = (good_frames >= 2);
      expect_beam   = 16'd0;
      expect_front  = 16'd0;
      expect_rear   = 16'd0;
      lock_switched = 1'b0;

      // A frame that starts on the first or second edge after the restart may carry sample 0 of
      // an older bank, so its bank is taken from what it carries, at its end.
      open_frame = open_restart && restart_edges <= 2 && sent;
      open_edge  = restart_edges;
      if (sent && !open_frame && !placed_check) begin
        if (newest > current) begin
          if (current >= 0 && sample < 16) begin
            slips_expected++;
            drops++;
          end
          current       = newest;
          sample        = 0;
          lock_switched = 1'b1;
          switches++;
        end
        if (current >= 0) begin
          if (sample == 16) begin
            slips_expected++;
            repeats++;
          end
          expect_beam  = published[current].beam[(sample == 16) ? 15 : sample];
          expect_front = published[current].front[(sample == 16) ? 15 : sample];
          expect_rear  = published[current].rear[(sample == 16) ? 15 : sample];
          expect_block  = published[current].number;
          expect_sample = (sample == 16) ? 15 : sample;
          if (sample < 16) begin
            sample++;
          end
        end
      end

      // The first frame three or more edges after a restart carries the newest block, from
      // sample 0 unless a frame on edge 1 or 2 has started it.
      if (open_restart && !open_frame) begin
        if (restart_edges >= 3 && sent && current == published.size() - 1) begin
          open_restarts_checked++;
        end else begin
          $error("%s: the first frame three edges after the restart does not carry block %0d",
                 phase, published[$].number);
          errors++;
        end
        open_restart = 1'b0;
      end

      // The first frame after a restart, and the first that carries data after a relock or a
      // first lock, must switch to the newest bank.
      if (restart_pending) begin
        if (restart_edges >= 3 && sent && lock_switched) begin
          restarts_checked++;
        end else begin
          $error("%s: the first frame after the restart does not switch banks", phase);
          errors++;
        end
        restart_pending = 1'b0;
        lock_time       = $realtime;
        lock_block      = expect_block;
        lock_pending    = 1'b0;
      end else if (lock_pending && sent && !sent_before) begin
        if (lock_switched) begin
          lock_time  = $realtime;
          lock_block = expect_block;
          locks_checked++;
        end else begin
          $error("%s: the first frame that carries data does not switch banks", phase);
          errors++;
        end
        lock_pending = 1'b0;
      end

      got_bits   = 0;
      frame_good = !silent;
    end
  end

  always @(negedge xing_host_n) begin
    current        = -1;
    slips_expected = 0;
    slips_seen     = 0;
  end

  always @(posedge clk) begin
    if (slip_pulse) begin
      slips_seen++;
    end
  end

  // SEQUENCE
  // Compare slips in the middle of a frame, when no slip is in flight, and count again from 0.
  task automatic check_slips(input string name);
    wait (bit_index == 64);
    #(10.0 * CLK_PERIOD);
    if (slips_seen != slips_expected) begin
      $error("%s: %0d slips counted, %0d expected", name, slips_seen, slips_expected);
      errors++;
    end
    $display("%s: %0d slips", name, slips_seen);
    slips_seen     = 0;
    slips_expected = 0;
  endtask

  // host_bclk stops low in the middle of a frame while blocks are published, and starts again at
  // its old rate. With split set it stops twice and runs one edge between the stops, after the
  // first publication.
  task automatic stop_clock(input int publications, input bit split);
    int stop_bit;
    int total;

    phase    = $sformatf("host_bclk stopped across %0d publications%s", publications,
                         split ? " in two stops" : "");
    stop_bit = 20 + $urandom % 80;
    wait (bit_index == stop_bit);
    bclk_stopped = 1'b1;
    unchecked    = 1'b1;
    total        = published_total;
    if (split) begin
      wait (published_total == total + 1);
      #(0.2 * 16.0 * 128.0 * period);
      bclk_stopped = 1'b0;
      @(posedge host_bclk);
      bclk_stopped = 1'b1;
    end
    wait (published_total == total + publications);
    #(0.2 * 16.0 * 128.0 * period);
    restart_edges   = 0;
    restart_pending = 1'b1;
    bclk_stopped    = 1'b0;

    // two more blocks, each of which must start at its sample 0
    #(2.0 * 16.0 * 128.0 * period);
  endtask

  // host_bclk stops low one or two edges before a frame start while blocks are published, and
  // the first or second edge after the restart starts a frame. One block is published 20 edges
  // into a frame before the stop. With seen set the clock stops in that frame, so the
  // transmitter has seen the publication and not yet taken it. Otherwise the block is taken and
  // four of its samples are sent first.
  task automatic restart_before_frame(input int edges_before, input int publications, input bit seen);
    phase = $sformatf("restart on edge %0d before a frame start, %0d publications in the stop%s",
                      edges_before, publications, seen ? ", one seen and not taken before it" : "");
    wait (bit_index == 16);
    write_block();
    if (!seen) begin
      repeat (4) begin
        wait (bit_index == 0);
        wait (bit_index == 16);
      end
    end

    wait (bit_index == 128 - edges_before);
    bclk_stopped = 1'b1;
    repeat (publications) begin
      #(0.3 * 16.0 * 128.0 * period);
      write_block();
    end
    #(0.3 * 16.0 * 128.0 * period);
    restart_edges = 0;
    open_restart  = 1'b1;
    bclk_stopped  = 1'b0;

    // Slips are compared before the newest block ends, where a second start of it would be
    // hidden by one repeat fewer, and again after its repeats.
    #(8.0 * 128.0 * period);
    check_slips(phase);
    #(10.0 * 128.0 * period);
    check_slips({phase, ", repeats"});
  endtask

  // The first frame after a restart, or the first that carries data after a relock or a first
  // lock, is loaded at the given time. The next block is published offset core cycles before that
  // load, and the frames until two after it are checked.
  realtime lock_earliest;
  realtime lock_latest;
  int      lock_newest;

  task automatic place_publication(input string name, input realtime load, input real offset);
    realtime measured;

    lock_pending = 1'b1;
    #(load - (offset + 24.5) * CLK_PERIOD - $realtime);
    write_block();
    wait (!lock_pending);
    measured = (lock_time - published[$].time_published) / CLK_PERIOD;
    phase    = $sformatf("%s loaded %0d cycles %s the publication of block %0d", name,
                         (measured < 0.0) ? -int'(measured) : int'(measured),
                         (measured < 0.0) ? "before" : "after", published[$].number);
    if (lock_block == published[$].number) begin
      lock_newest++;
    end
    lock_earliest = (measured < lock_earliest) ? measured : lock_earliest;
    lock_latest   = (measured > lock_latest) ? measured : lock_latest;
    repeat (3) begin
      wait (bit_index == 64);
      wait (bit_index == 0);
    end
  endtask

  // host_bclk stopped across two publications, with the first frame after the restart loaded
  // near a third
  task automatic restart(input real offset);
    int      stop_bit;
    realtime load;

    phase    = "restart";
    stop_bit = 20 + $urandom % 80;
    wait (bit_index == stop_bit);
    bclk_stopped = 1'b1;
    unchecked    = 1'b1;
    repeat (2) begin
      #(0.6 * 16.0 * 128.0 * period);
      write_block();
    end
    #(0.3 * 16.0 * 128.0 * period);
    restart_edges   = 0;
    restart_pending = 1'b1;
    bclk_stopped    = 1'b0;
    load = $realtime + period / 2.0 + (127 - stop_bit) * period;
    place_publication("restart", load, offset);
  endtask

  // Moved frame syncs for four frames, with a block published in the third. The relock frame
  // starts with the third regular frame sync, 256 bits after the first.
  task automatic relock(input real offset);
    realtime load;

    phase        = "relock";
    moved_frames = 4;
    wait (moved_frames == 1);
    write_block();
    wait (moved_frames == 0);
    wait (bit_index == 0 && frame_length == 128);
    load = $realtime - period / 8.0 + 256.0 * period;
    place_publication("relock", load, offset);
  endtask

  // A host reset with the frame syncs held off, a block published after the release, and the
  // first frame sync more than a block later. The third frame sync starts the first frame that
  // carries data.
  task automatic first_lock(input real offset);
    realtime load;

    phase         = "first lock after a host reset";
    silent        = 1'b1;
    soft_reset[2] = 1'b1;
    repeat (20) @(posedge host_bclk);
    soft_reset[2] = 1'b0;
    wait (xing_host_n);
    repeat (100) @(negedge clk);
    write_block();
    #(1.2 * 16.0 * 128.0 * period);
    wait (bit_index == 126);
    wait (bit_index == 127);
    silent = 1'b0;
    load   = $realtime - period / 8.0 + 257.0 * period;
    place_publication("first lock after a host reset", load, offset);
  endtask

  // RESTARTS AGAINST A PUBLICATION
  int      placed_points;
  int      placed_failing;
  int      placed_total;
  real     placed_earliest;
  real     placed_latest;

  task automatic next_frame();
    wait (bit_index == 1);
    wait (bit_index == 0);
  endtask

  // The frame start on the given edge after the restart is loaded offset core cycles after the
  // publication of the block written here. The sweeps use offsets of a whole number of cycles
  // and a half, so that this edge never meets a rising edge of clk in one time step.
  task automatic restart_on_write(input real offset, input int load_edge);
    realtime publish_time;
    real     measured;

    // write from 80 cycles on, publish 24.5 cycles later
    @(negedge clk);
    publish_time = $realtime + 104.5 * CLK_PERIOD;
    fork
      begin
        #(publish_time + offset * CLK_PERIOD - (load_edge - 0.5) * period - $realtime);
        placed_restart      = 1'b1;
        placed_restart_time = $realtime;
        placed_frames       = 0;
        placed_carried      = "";
        restart_edges       = 0;
        bclk_stopped        = 1'b0;
      end
      begin
        #(79.5 * CLK_PERIOD);
        write_block();
      end
    join

    // the new block and one repeat
    wait (placed_frames == 18);
    if (placed_first_edge != load_edge) begin
      $error("%s: the first frame after the restart starts on edge %0d, not %0d", phase,
             placed_first_edge, load_edge);
      errors++;
    end

    measured        = (placed_first_load - published[$].time_published) / CLK_PERIOD;
    placed_earliest = (measured < placed_earliest) ? measured : placed_earliest;
    placed_latest   = (measured > placed_latest) ? measured : placed_latest;
    placed_points++;
    placed_total++;
    if (placed_fault != "") begin
      $error("%s, load %.1f cycles %s the publication of block %0d: %s (%s)", phase,
             (measured < 0.0) ? -measured : measured, (measured < 0.0) ? "before" : "after",
             published[$].number, placed_fault, placed_carried);
      placed_failing++;
      errors++;
    end
    placed_fault = "";
  endtask

  // Block n is published ten bits into a frame and host_bclk stops after bit 125 of it, so the
  // transmitter has seen the publication and had no frame start to take it. Block n + 1 is
  // published in the stop and the restart is placed against block n + 2.
  task automatic restart_one_behind(input real offset);
    wait (bit_index == 7);
    write_block();
    wait (bit_index == 126);
    bclk_stopped = 1'b1;
    #(0.9 * 16.0 * 128.0 * period);
    write_block();
    #(0.9 * 16.0 * 128.0 * period);
    restart_on_write(offset, 2);
  endtask

  // Frame syncs move while blocks n + 1 and n + 2 are published, so the transmitter keeps block n.
  // Two regular frame syncs follow, and host_bclk stops two edges before the first frame that
  // can carry data. Block n + 3 is published in the stop and the restart is placed against
  // block n + 4.
  task automatic restart_three_behind(input real offset);
    moved_frames = 1000;
    repeat (2) begin
      next_frame();
    end
    write_block();
    repeat (5) begin
      next_frame();
    end

    // block n + 2 at the end of the last moved frame
    wait (bit_index == frame_length - 8);
    moved_frames = 0;
    write_block();

    // frame A, then frame B 128 bits later
    next_frame();
    wait (bit_index == 126);
    bclk_stopped = 1'b1;
    #(0.3 * 16.0 * 128.0 * period);
    write_block();
    #(0.3 * 16.0 * 128.0 * period);
    restart_on_write(offset, 2);
  endtask

  // Block n is published and taken, and host_bclk stops after bit 124 of the frame that it starts
  // in. With behind set, block n + 1 is published twenty bits into that frame, so the transmitter
  // has seen it and not taken it. The clock runs one or two edges between two stops, with one or
  // two publications in the first stop and one in the second, and the restart is placed against
  // the next block. After two edges the frame start is on the first edge after the restart.
  // Publications are one host frame apart, the closest for which the sent frames are defined.
  task automatic restart_two_stops(input int edges_between, input bit behind, input real offset);
    wait (bit_index == 11);
    write_block();
    wait (bit_index == 0);
    if (behind) begin
      wait (bit_index == 16);
      write_block();
    end

    // first stop
    wait (bit_index == 125);
    bclk_stopped = 1'b1;
    repeat (behind ? 1 : 2) begin
      #(128.0 * period);
      write_block();
    end
    #(128.0 * period);
    bclk_stopped = 1'b0;
    repeat (edges_between) begin
      @(posedge host_bclk);
    end
    bclk_stopped = 1'b1;

    // second stop
    #(128.0 * period);
    write_block();
    #(128.0 * period);
    restart_on_write(offset, 3 - edges_between);
  endtask

  // Block x - 1 is taken, and the frame syncs then come every 100 bits for six frames while block
  // x is published, so the transmitter sees it and does not take it. Two frames of 128 bits
  // relock the transmitter. Block y is published between the edges that sample bits 124 and 125
  // of the second, and host_bclk stops after the next edge. Block y + 1 is published in the stop
  // and the restart is placed against block y + 2, so the frame start on the second edge after
  // the restart is the first that carries data.
  task automatic restart_after_relock(input real offset);
    wait (bit_index == 11);
    write_block();
    wait (bit_index == 0);
    moved_length = 100;
    moved_frames = 6;
    wait (moved_frames == 3);
    write_block();
    wait (moved_frames == 0);
    moved_length = 0;
    repeat (2) begin
      next_frame();
    end

    // publish half a bit period before the edge that samples bit 125
    wait (bit_index == 121);
    #(4.375 * period - 25.0 * CLK_PERIOD);
    write_block();
    @(posedge host_bclk);
    bclk_stopped = 1'b1;
    if (bit_index != 125) begin
      $error("%s: host_bclk stopped after bit %0d", phase, bit_index);
      errors++;
    end

    #(128.0 * period);
    write_block();
    #(128.0 * period);
    restart_on_write(offset, 2);
  endtask

  // Counts and load range of one sweep
  task automatic begin_sweep(input string name);
    phase           = {"restart ", name};
    placed_points   = 0;
    placed_failing  = 0;
    placed_earliest = 1.0e9;
    placed_latest   = -1.0e9;
  endtask

  task automatic end_sweep(input string name);
    $display("%0d restarts %s, loaded from %.1f to %.1f cycles after the next publication, %0d failing",
             placed_points, name, placed_earliest, placed_latest, placed_failing);
  endtask

  int restarts;
  int relocks;
  int first_locks;

  initial begin
    wrong      = $test$plusargs("wrong");
    rst_n      = 1'b0;
    soft_reset = 4'b0000;
    #1000;
    rst_n = 1'b1;
    #(400.0 * 128.0 * period);

    // host reset in mid-traffic, and a core reset
    soft_reset[2] = 1'b1;
    #(($urandom % 100) * period);
    soft_reset[2] = 1'b0;
    #(150.0 * 128.0 * period);
    soft_reset[3] = 1'b1;
    #(($urandom % 100) * period);
    soft_reset[3] = 1'b0;
    #(150.0 * 128.0 * period);
    check_slips("random frames");

    // The directed cases run at four times the nominal bit rate and with regular frames.
    period  = 61.04 * (0.98 + 0.04 * ($urandom % 1000) / 1000.0);
    regular = 1'b1;
    #(3.0 * 16.0 * 128.0 * period);

    // host_bclk stopped across two, three and four publications, and across two in two stops
    stop_clock(2, 0);
    stop_clock(3, 0);
    stop_clock(4, 0);
    stop_clock(2, 1);
    phase = "";
    check_slips("host_bclk stops");

    // Restarts, relocks and first locks from 54 cycles before the next publication to 26 after
    // it, the span in which that block's sample 0 is written and its publication crosses to
    // host_bclk.
    directed_writer = 1'b1;
    @(negedge clk);
    wait (!writing);
    lock_earliest = 1.0e9;
    lock_latest   = -1.0e9;
    lock_newest   = 0;
    restarts      = 0;
    for (real offset = -54.0; offset <= 26.0; offset += 8.0) begin
      restart(offset);
      restarts++;
    end
    phase = "";
    check_slips("restarts");
    $display("%0d restarts loaded from %0d to %0d cycles after the next publication, %0d of them took that block",
             restarts, int'(lock_earliest), int'(lock_latest), lock_newest);

    // Restarts on the first and second edge before a frame start
    for (int edges_before = 1; edges_before <= 2; edges_before++) begin
      for (int publications = 2; publications <= 3; publications++) begin
        restart_before_frame(edges_before, publications, 1'b1);
        restart_before_frame(edges_before, publications, 1'b0);
      end
    end
    phase = "";

    lock_earliest = 1.0e9;
    lock_latest   = -1.0e9;
    lock_newest   = 0;
    relocks       = 0;
    for (real offset = -54.0; offset <= 26.0; offset += 1.5) begin
      relock(offset);
      relocks++;
    end
    phase = "";
    check_slips("relocks");
    $display("%0d relocks loaded from %0d to %0d cycles after the next publication, %0d of them took that block",
             relocks, int'(lock_earliest), int'(lock_latest), lock_newest);

    lock_earliest = 1.0e9;
    lock_latest   = -1.0e9;
    lock_newest   = 0;
    first_locks   = 0;
    for (real offset = -54.0; offset <= 26.0; offset += 8.0) begin
      first_lock(offset);
      first_locks++;
    end
    phase = "";
    $display("%0d first locks loaded from %0d to %0d cycles after the next publication, %0d of them took that block",
             first_locks, int'(lock_earliest), int'(lock_latest), lock_newest);
    directed_writer = 1'b0;
    #(2.0 * 16.0 * 128.0 * period);
    check_slips("first locks");

    // Restarts against the next block's sample-0 write and publication, in steps of one core
    // cycle. Slips are not compared in these cases.
    directed_writer = 1'b1;
    @(negedge clk);
    wait (!writing);
    wait (bit_index == 64);
    placed_block  = current;
    placed_sample = sample;
    placed_check  = 1'b1;
    unchecked     = 1'b1;
    placed_total  = 0;

    begin_sweep("one publication behind");
    for (real offset = -40.5; offset < 10.0; offset += 1.0) begin
      restart_one_behind(offset);
    end
    end_sweep("one publication behind");

    begin_sweep("three publications behind");
    for (real offset = -28.5; offset < 10.0; offset += 1.0) begin
      restart_three_behind(offset);
    end
    end_sweep("three publications behind");

    // Two stops, and a relock with a stop, from 30 cycles before the sample-0 write of the next
    // block to 10 cycles after its publication
    begin_sweep("after two stops one edge apart");
    for (real offset = -54.5; offset < 10.0; offset += 1.0) begin
      restart_two_stops(1, 1'b0, offset);
    end
    end_sweep("after two stops one edge apart");

    begin_sweep("after two stops two edges apart");
    for (real offset = -54.5; offset < 10.0; offset += 1.0) begin
      restart_two_stops(2, 1'b0, offset);
    end
    end_sweep("after two stops two edges apart");

    begin_sweep("after two stops one edge apart, one publication behind");
    for (real offset = -54.5; offset < 10.0; offset += 1.0) begin
      restart_two_stops(1, 1'b1, offset);
    end
    end_sweep("after two stops one edge apart, one publication behind");

    begin_sweep("after a relock, stopped one edge after a publication");
    for (real offset = -54.5; offset < 10.0; offset += 1.0) begin
      restart_after_relock(offset);
    end
    end_sweep("after a relock, stopped one edge after a publication");

    // The model takes over while the newest bank repeats its last triple, where the next frame
    // does not depend on the one in progress.
    phase = "";
    wait (bit_index == 64);
    current      = placed_block;
    sample       = placed_sample;
    placed_check = 1'b0;
    unchecked    = 1'b1;

    $display("%0d frames checked, %0d banks published, %0d switches, %0d drops, %0d repeats, %0d restarts, %0d restarts before a frame start, %0d locks",
             checked, published_total, switches, drops, repeats, restarts_checked, open_restarts_checked,
             locks_checked);
    if (errors == 0 && checked > 500 && drops > 2 && repeats > 2 && restarts_checked == 4 + restarts &&
        open_restarts_checked == 8 && locks_checked == relocks + first_locks && placed_total == 350) begin
      $display("PASS");
    end else begin
      $error("FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
