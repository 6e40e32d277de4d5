// Unit test of the input buffers, block events, slips, overruns and their memory traffic.
`timescale 1ns/1ps

module ports_inbuf;

  localparam real CLK_PERIOD = 8.68;

  // CLOCK
  logic clk;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // DUT
  logic        rst_n;
  logic        codec_ready;
  logic        link_ready;
  logic        ref_ready;
  logic        codec_valid;
  logic [15:0] codec_front;
  logic [15:0] codec_rear;
  logic        link_valid;
  logic [15:0] link_front;
  logic [15:0] link_rear;
  logic        ref_valid;
  logic [15:0] ref_sample;
  logic        enable;
  logic        blk_avail;
  logic        blk_take;
  logic        blk_busy;
  logic        read_inputs;
  logic        read_mic;
  logic        word_valid;
  logic [1:0]  word_signal;
  logic [3:0]  word_index;
  logic [63:0] word_data;
  logic        aux_req;
  logic        aux_we;
  logic [7:0]  aux_addr;
  logic [63:0] aux_wdata;
  logic [63:0] aux_wmask;
  logic        aux_gnt;
  logic [63:0] aux_rdata;
  logic [15:0] latency_start_age;
  logic        slip_link_pulse;
  logic        slip_ref_pulse;
  logic        overrun_pulse;
  logic        refuse;
  logic        scan_en;
  logic        reset_edge;

  // The pointer gates stay open while the unit is in reset.
  assign scan_en    = 1'b0;
  assign reset_edge = ~rst_n;

  inbuf u_inbuf (.*);

  // The sequencer's arbiter refuses the input buffer in random cycles, as the weight port does.
  assign aux_gnt = aux_req & ~refuse;

  always @(negedge clk) begin
    refuse <= ($urandom % 4) == 0;
  end

  sram_256x64 u_aux_ram (
    .clk     (clk),
    .scan_en (1'b0),
    .ce    (aux_gnt),
    .we    (aux_we),
    .addr  (aux_addr),
    .wdata (aux_wdata),
    .wmask (aux_wmask),
    .rdata (aux_rdata)
  );

  // SOURCES
  // Frame periods in cycles, far shorter than on the chip but with the same ratios of drift. The
  // period is read again every cycle, so a stopped source starts again as soon as it is set back.
  int  codec_period;
  int  link_period;
  int  ref_period;
  int  codec_sent;
  int  link_sent;
  int  ref_sent;
  logic wrong;

  initial begin
    codec_period = 60;
    link_period  = 60;
    ref_period   = 60;
    codec_valid  = 1'b0;
    link_valid  = 1'b0;
    ref_valid   = 1'b0;
    codec_front = 16'd0;
    codec_rear  = 16'd0;
    link_front  = 16'd0;
    link_rear   = 16'd0;
    ref_sample  = 16'd0;
  end

  always begin
    int jitter;
    jitter = int'($urandom % 3);
    for (int cycle = 1; cycle < codec_period + jitter; cycle++) begin
      @(negedge clk);
    end
    codec_valid = 1'b1;
    codec_front = 16'(codec_sent);
    codec_rear  = ~16'(codec_sent);
    @(negedge clk);
    codec_valid = 1'b0;
  end

  always begin
    int jitter;
    jitter = int'($urandom % 3);
    for (int cycle = 1; cycle < link_period + jitter; cycle++) begin
      @(negedge clk);
    end
    link_valid = 1'b1;
    link_front = 16'(link_sent);
    link_rear  = 16'(link_sent) ^ 16'h5A5A;
    @(negedge clk);
    link_valid = 1'b0;
  end

  always begin
    int jitter;
    jitter = int'($urandom % 3);
    for (int cycle = 1; cycle < ref_period + jitter; cycle++) begin
      @(negedge clk);
    end
    ref_valid  = 1'b1;
    ref_sample = 16'(ref_sent) | 16'h8000;
    @(negedge clk);
    ref_valid = 1'b0;
  end

  // REFERENCE MODEL
  // Positions are plain integers here. Each buffer keeps the frame numbers it holds, and the
  // block rule is applied to the counts written and read.
  typedef struct {
    int codec_first;              // number of the block's first codec pair
    int codec_position;           // buffer position of that pair
    int link_base;                // position of the first link frame
    int ref_base;
    int link_written;             // frames written before the event
    int link_valid_from;          // first readable position at the event
    int ref_written;
    int ref_valid_from;
    realtime event_time;          // the edge that raised blk_avail for this block
  } block_t;

  typedef struct {
    int written;                  // frames written since the core reset
    int read_position;
    bit first;                    // first block since the crossing left reset
    bit fresh;                    // the block takes the newest 16 frames
    bit arrived;
    int valid_from;               // first position written since the crossing left reset
    int number [int];             // frame number held at each position
  } buffer_t;

  buffer_t link_model;
  buffer_t ref_model;
  int      codec_count;           // pairs counted in the current block
  int      codec_position;        // next buffer position, as the design counts it
  int      codec_slot [32];       // pair number held at each position
  int      overwritten;           // pairs of a waiting block overwritten before they were read
  bit      overrun_phase;
  int      codec_number [$];      // numbers of the pairs of the current block
  block_t  waiting;
  bit      waiting_valid;
  block_t  taken;
  int      slips_link_expected;
  int      slips_ref_expected;
  int      overruns_expected;
  int      slips_link_seen;
  int      slips_ref_seen;
  int      overruns_seen;
  int      blocks_events;
  int      blocks_dropped;
  int      overfull_events;       // events with F >= 32, link and reference
  int      errors;

  function automatic void buffer_reset(ref buffer_t buffer);
    buffer.written       = 0;
    buffer.read_position = 0;
    buffer.first         = 1;
    buffer.fresh         = 1;
    buffer.arrived       = 0;
    buffer.valid_from    = 0;
    buffer.number.delete();
  endfunction

  function automatic int buffer_event(ref buffer_t buffer, input bit ready, ref int slips);
    int fill;
    int base;
    fill = buffer.written - buffer.read_position;
    if (!buffer.arrived) begin
      base = buffer.written;
    end else if (buffer.fresh) begin
      base = buffer.written - 16;
    end else if (fill >= 32) begin
      base = buffer.written - 16;
      overfull_events++;
      $display("F = %0d at a block event, the newest 16 frames taken", fill);
    end else if (fill < 16) begin
      base = buffer.read_position - 1;
    end else if (fill > 18) begin
      base = buffer.read_position + 1;
    end else begin
      base = buffer.read_position;
    end
    // Every block without a frame counts a slip, except the first one after the release.
    if (ready && !buffer.first && (!buffer.arrived || (!buffer.fresh && (fill < 16 || fill > 18)))) begin
      slips++;
    end
    buffer.first         = !ready;
    buffer.fresh         = !buffer.arrived || !ready;
    buffer.arrived       = 0;
    buffer.read_position = base + 16;
    return base;
  endfunction

  // Which frames a block may read is decided at its event. The memory is read at a clock edge,
  // before the frames of that edge are counted, and holds the newest frame of each entry.
  function automatic int buffer_read(ref buffer_t buffer, input int position, input int written,
                                     input int valid_from);
    if (position >= valid_from && position < written && position >= written - 32) begin
      return buffer.number[position + 32 * ((buffer.written - 1 - position) / 32)];
    end
    return -1;
  endfunction

  // Expected samples of the taken block, filled in as each memory read is granted. The reference
  // and link signals are read as five words from the word of the block's first frame.
  int          reads_granted;
  bit          reading_mic;
  logic [15:0] expect_word [3][16];
  int          expect_pair [16];

  function automatic int floor4(input int value);
    return value - (((value % 4) + 4) % 4);
  endfunction

  function automatic void record_read();
    int signal;
    int word;
    int base;
    int position;
    int frame;
    if (reading_mic) begin
      expect_pair[reads_granted] = codec_slot[(taken.codec_position + reads_granted) % 32];
    end else begin
      signal = reads_granted / 5;
      word   = reads_granted % 5;
      base   = (signal == 0) ? taken.ref_base : taken.link_base;
      for (int lane = 0; lane < 4; lane++) begin
        position = floor4(base) + 4 * word + lane;
        if (position >= base && position < base + 16) begin
          if (signal == 0) begin
            frame = buffer_read(ref_model, position, taken.ref_written, taken.ref_valid_from);
          end else begin
            frame = buffer_read(link_model, position, taken.link_written, taken.link_valid_from);
          end
          case (signal)
            0: expect_word[0][position - base] = (frame < 0) ? 16'd0 : 16'(frame) | 16'h8000;
            1: expect_word[1][position - base] = (frame < 0) ? 16'd0 : 16'(frame);
            default: expect_word[2][position - base] = (frame < 0) ? 16'd0 : 16'(frame) ^ 16'h5A5A;
          endcase
        end
      end
    end
    reads_granted++;
  endfunction

  initial begin
    errors              = 0;
    slips_link_expected = 0;
    slips_ref_expected  = 0;
    overruns_expected   = 0;
    slips_link_seen     = 0;
    slips_ref_seen      = 0;
    overruns_seen       = 0;
    blocks_events       = 0;
    blocks_dropped      = 0;
    overfull_events     = 0;
    waiting_valid       = 0;
    codec_count         = 0;
    codec_position      = 0;
    overwritten         = 0;
    overrun_phase       = 0;
    foreach (codec_slot[position]) begin
      codec_slot[position] = 0;
    end
    buffer_reset(link_model);
    buffer_reset(ref_model);
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_reset(link_model);
      buffer_reset(ref_model);
      codec_count    = 0;
      codec_position = 0;
      waiting_valid  = 0;
      codec_number.delete();
      foreach (codec_slot[position]) begin
        codec_slot[position] = 0;
      end
    end else begin
      bit event_now;
      event_now = 0;

      // take happens before a block event of the same cycle
      if (blk_take) begin
        if (!waiting_valid) begin
          $error("block taken while none is waiting");
          errors++;
        end
        taken         = waiting;
        waiting_valid = 0;
      end

      // reads see the memory before this edge's frames
      if (read_inputs || read_mic) begin
        reads_granted = 0;
        reading_mic   = read_mic;
      end else if (aux_gnt && !aux_we) begin
        record_read();
      end

      if (enable && codec_ready && codec_valid) begin
        codec_number.push_back(codec_sent);
        codec_slot[codec_position] = codec_sent;
        codec_position = (codec_position + 1) % 32;
        codec_count++;
        if (codec_count == 16) begin
          event_now   = 1;
          codec_count = 0;
        end
      end
      if (!codec_ready) begin
        codec_position = codec_position - codec_position % 16;
        codec_count = 0;
        codec_number.delete();
      end

      if (event_now) begin
        block_t entry;
        blocks_events++;
        entry.codec_first    = codec_number[0];
        entry.codec_position = (codec_position + 16) % 32;
        entry.link_base   = buffer_event(link_model, link_ready, slips_link_expected);
        entry.ref_base    = buffer_event(ref_model, ref_ready, slips_ref_expected);
        entry.link_written    = link_model.written;
        entry.link_valid_from = link_ready ? link_model.valid_from : link_model.written;
        entry.ref_written     = ref_model.written;
        entry.ref_valid_from  = ref_ready ? ref_model.valid_from : ref_model.written;
        entry.event_time  = $realtime;
        codec_number.delete();
        if (blk_busy || waiting_valid || blk_take) begin
          overruns_expected++;
        end
        if (waiting_valid) begin
          blocks_dropped++;
        end else begin
          waiting       = entry;
          waiting_valid = 1;
        end
      end

      // frames written in this cycle
      if (!link_ready) begin
        link_model.valid_from = link_model.written;
        link_model.first      = 1;
        link_model.fresh      = 1;
      end else if (link_valid) begin
        link_model.number[link_model.written] = link_sent;
        link_model.written++;
        link_model.arrived = 1;
      end
      if (!ref_ready) begin
        ref_model.valid_from = ref_model.written;
        ref_model.first      = 1;
        ref_model.fresh      = 1;
      end else if (ref_valid) begin
        ref_model.number[ref_model.written] = ref_sent;
        ref_model.written++;
        ref_model.arrived = 1;
      end
    end

    // Frame numbers move on only after the model has taken them, and only at a clock edge.
    if (clk && codec_valid) begin
      codec_sent++;
    end
    if (clk && link_valid) begin
      link_sent++;
    end
    if (clk && ref_valid) begin
      ref_sent++;
    end
  end

  always @(posedge clk) begin
    slips_link_seen += slip_link_pulse;
    slips_ref_seen  += slip_ref_pulse;
    overruns_seen   += overrun_pulse;
  end

  // SEQUENCER STAND-IN
  // Takes a waiting block when idle, checks the age of its event, then reads its reference and
  // link words and its codec pairs.
  int          process_cycles;
  int          blocks_taken;
  int          age;
  logic [15:0] got_word [3][16];
  logic [31:0] got_pair [16];
  int          words_seen;
  int          link_reset_case;   // set by the sequence: 1 before the block's reads, 2 between them
  int          directed_case;     // the case applied to the block being read
  int          directed_done;
  int          host_reset_case;   // the same for the host crossing, 2 during the reference reads
  int          reference_case;    // the case applied to the block being read
  bit          reference_reset;   // the host crossing went into reset while the block was read
  int          reference_done;

  task automatic collect(input int count);
    words_seen = 0;
    while (words_seen < count) begin
      @(negedge clk);
      if (word_valid) begin
        if (word_signal == 2'd3) begin
          got_pair[word_index] = word_data[31:0];
        end else begin
          for (int lane = 0; lane < 4; lane++) begin
            got_word[word_signal][4 * word_index + lane] = word_data[16 * lane +: 16];
          end
        end
        words_seen++;
      end
    end
  endtask

  initial begin
    blk_take     = 1'b0;
    blk_busy     = 1'b0;
    read_inputs  = 1'b0;
    read_mic     = 1'b0;
    blocks_taken = 0;
    link_reset_case = 0;
    directed_case   = 0;
    directed_done   = 0;
    host_reset_case = 0;
    reference_case  = 0;
    reference_reset = 0;
    reference_done  = 0;
    codec_sent   = 0;
    link_sent    = 0;
    ref_sent     = 0;
    forever begin
      @(negedge clk);
      if (blk_avail && !blk_busy && rst_n) begin
        blk_take = 1'b1;
        @(negedge clk);
        blk_take = 1'b0;
        blk_busy = 1'b1;
        directed_case   = link_reset_case;
        link_reset_case = 0;
        reference_case  = host_reset_case;
        host_reset_case = 0;
        reference_reset = 0;
        // the age is 0 in the first cycle of blk_avail and counts one a cycle
        age = int'(($realtime - CLK_PERIOD / 2.0 - taken.event_time) / CLK_PERIOD);
        if (latency_start_age !== 16'(age)) begin
          $error("block event age %0d, expected %0d", latency_start_age, age);
          errors++;
        end
        read_inputs = 1'b1;
        if (directed_case == 1) begin
          link_ready = 1'b0;
        end
        if (reference_case == 1) begin
          ref_ready       = 1'b0;
          reference_reset = 1;
        end
        @(negedge clk);
        read_inputs = 1'b0;
        collect(12);
        repeat ($urandom % 40) @(negedge clk);
        read_mic = 1'b1;
        @(negedge clk);
        read_mic = 1'b0;
        collect(16);
        for (int index = 0; index < 16; index++) begin
          int pair;
          pair = taken.codec_first + index + (wrong ? 1 : 0);
          // in an overrun a long wait lets the block after the dropped one overwrite pairs
          if (expect_pair[index] != pair) begin
            overwritten++;
            pair = expect_pair[index];
            if (!overrun_phase) begin
              $error("pair %0d overwritten outside an overrun", index);
              errors++;
            end
          end
          if (got_pair[index] !== {16'(pair), ~16'(pair)}) begin
            $error("block pair %0d reads %h, expected pair %0d", index, got_pair[index], pair);
            errors++;
          end
          for (int signal = 0; signal < 3; signal++) begin
            if (got_word[signal][index] !== expect_word[signal][index]) begin
              $error("block signal %0d sample %0d reads %h, expected %h", signal, index, got_word[signal][index],
                     expect_word[signal][index]);
              errors++;
            end
          end
        end
        // The event came with the link crossing out of reset, so the block takes its frames for
        // both link signals.
        if (directed_case != 0) begin
          for (int index = 0; index < 16; index++) begin
            if (expect_word[1][index] === 16'd0 || expect_word[2][index] === 16'd0) begin
              $error("link reset case %0d: sample %0d is not expected from a frame", directed_case, index);
              errors++;
            end
          end
          $display("link reset case %0d: block of link frames %0d to %0d read", directed_case,
                   expect_word[1][0], expect_word[1][15]);
          directed_done++;
          directed_case = 0;
        end
        // The same for the reference and a reset of the host crossing. The case counts only when
        // the reset came while the block was read, so a missed trigger fails the run.
        if (reference_case != 0) begin
          for (int index = 0; index < 16; index++) begin
            if (expect_word[0][index] === 16'd0) begin
              $error("host reset case %0d: sample %0d is not expected from a frame", reference_case, index);
              errors++;
            end
          end
          if (reference_reset) begin
            reference_done++;
          end else begin
            $error("host reset case %0d: the host crossing was not reset during the block's reads",
                   reference_case);
            errors++;
          end
          $display("host reset case %0d: block of reference frames %0d to %0d read", reference_case,
                   expect_word[0][0][14:0], expect_word[0][15][14:0]);
          reference_case = 0;
        end
        blocks_taken++;
        repeat (process_cycles) @(negedge clk);
        blk_busy = 1'b0;
      end
    end
  end

  // The link crossing goes into reset once the front reads are issued and before the rear ones.
  always @(negedge clk) begin
    if (directed_case == 2 && link_ready && u_inbuf.reading && u_inbuf.read_signal == 2'd2) begin
      link_ready = 1'b0;
    end
  end

  // The host crossing goes into reset once the first reference word is issued and before the last.
  always @(negedge clk) begin
    if (reference_case == 2 && ref_ready && u_inbuf.reading && u_inbuf.read_signal == 2'd0 &&
        u_inbuf.read_word != 4'd0) begin
      ref_ready       = 1'b0;
      reference_reset = 1;
    end
  end

  // SEQUENCE
  int overfull_before;
  int resync_cases;

  task automatic run_blocks(input int count);
    repeat (count * 16 * codec_period) @(negedge clk);
  endtask

  // Both buffers must have met F >= 32 at exactly one event of the case.
  task automatic check_resync(input string name, input int events_before);
    if (overfull_events - events_before != 2) begin
      $error("%s: %0d events with F >= 32, expected one in each buffer", name, overfull_events - events_before);
      errors++;
    end else begin
      resync_cases++;
    end
    $display("%s: %0d events with F >= 32", name, overfull_events - events_before);
  endtask

  // A source stops at a block event, so every block of the gap finds no frame or only a frame of
  // the event's own cycle. With reset set, the crossing is reset at the start of the gap and
  // released while the source is still stopped.
  int gap_cases;

  task automatic check_gap(input string name, input bit link, input int blocks, input bit reset);
    int events;
    int seen;
    int expected;
    int want;

    events = blocks_events;
    wait (blocks_events != events);
    if (link) begin
      link_period = 100000;
    end else begin
      ref_period = 100000;
    end
    repeat (10) @(negedge clk);
    if (reset) begin
      if (link) begin
        link_ready = 1'b0;
      end else begin
        ref_ready = 1'b0;
      end
      repeat (150) @(negedge clk);
      if (link) begin
        link_ready = 1'b1;
      end else begin
        ref_ready = 1'b1;
      end
    end

    // one slip in each block, none in the first after the restart
    for (int block = 1; block <= blocks + 1; block++) begin
      seen     = link ? slips_link_seen : slips_ref_seen;
      expected = link ? slips_link_expected : slips_ref_expected;
      events   = blocks_events;
      wait (blocks_events != events);
      if (block == blocks) begin
        if (link) begin
          link_period = 60;
        end else begin
          ref_period = 60;
        end
      end
      repeat (10) @(negedge clk);
      want = (block > blocks || (reset && block == 1)) ? 0 : 1;
      seen     = (link ? slips_link_seen : slips_ref_seen) - seen;
      expected = (link ? slips_link_expected : slips_ref_expected) - expected;
      if (seen != want || expected != want) begin
        $error("%s: block %0d %s counts %0d slips, expected %0d (model %0d)", name, block,
               block > blocks ? "after the gap" : "of the gap", seen, want, expected);
        errors++;
      end
    end
    gap_cases++;
    $display("%s: %0d blocks checked", name, blocks + 1);
  endtask

  task automatic finish_run(input bit passed);
    $display("%0d block events, %0d taken, %0d dropped, %0d pairs overwritten in overruns",
             blocks_events, blocks_taken, blocks_dropped, overwritten);
    if (errors == 0 && passed) begin
      $display("PASS");
    end else begin
      $error("FAIL with %0d errors", errors);
    end
    $finish;
  endtask

  task automatic check_counts(input string phase);
    repeat (5) @(negedge clk);
    if (slips_link_seen != slips_link_expected || slips_ref_seen != slips_ref_expected ||
        overruns_seen != overruns_expected) begin
      $error("%s: slips %0d %0d and overruns %0d, expected %0d %0d and %0d", phase, slips_link_seen,
             slips_ref_seen, overruns_seen, slips_link_expected, slips_ref_expected, overruns_expected);
      errors++;
    end
    $display("%s: slips %0d link %0d reference, %0d overruns", phase, slips_link_seen, slips_ref_seen,
             overruns_seen);
  endtask

  // +only_host_resets skips the link reset cases and ends the run after the host reset cases, so
  // that an RTL without the fix for the link or for codec gaps can still be judged on them.
  bit only_host_resets;

  initial begin
    wrong            = $test$plusargs("wrong");
    only_host_resets = $test$plusargs("only_host_resets");
    resync_cases     = 0;
    process_cycles   = 300;
    rst_n            = 1'b0;
    enable           = 1'b0;
    codec_ready      = 1'b0;
    link_ready       = 1'b0;
    ref_ready        = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    codec_ready = 1'b1;
    link_ready  = 1'b1;
    ref_ready   = 1'b1;
    repeat (700) @(negedge clk);
    enable = 1'b1;

    // equal rates, then a slower link and a faster reference
    run_blocks(8);
    check_counts("equal rates");
    link_period = 62;
    ref_period  = 58;
    run_blocks(30);
    check_counts("drifting rates");
    link_period = 58;
    ref_period  = 63;
    run_blocks(30);
    check_counts("drifting back");

    // link crossing in reset, reference clock stopped for a while
    link_ready = 1'b0;
    run_blocks(2);
    link_ready = 1'b1;
    ref_period = 100000;
    run_blocks(3);
    ref_period = 60;
    run_blocks(4);
    check_counts("port resets");

    // link crossing reset between the front and rear reads of a block, then just before its
    // first read
    if (!only_host_resets) begin
      for (int directed = 2; directed >= 1; directed--) begin
        link_reset_case = directed;
        wait (!link_ready);
        repeat (150) @(negedge clk);
        link_ready = 1'b1;
        run_blocks(3);
      end
      check_counts("link resets during the reads");
    end

    // host crossing reset during the reference reads of a block, then just before its first read
    for (int directed = 2; directed >= 1; directed--) begin
      host_reset_case = directed;
      // A missed trigger must end in FAIL, not in a hang, so the wait is bounded to two blocks.
      for (int cycle = 0; cycle < 2 * 16 * codec_period && ref_ready; cycle++) begin
        @(negedge clk);
      end
      repeat (150) @(negedge clk);
      ref_ready = 1'b1;
      run_blocks(3);
    end
    check_counts("host resets during the reads");
    if (only_host_resets) begin
      finish_run(reference_done == 2);
    end

    // codec port reset in the middle of a block
    repeat (7 * codec_period) @(negedge clk);
    codec_ready = 1'b0;
    repeat (20) @(negedge clk);
    codec_ready = 1'b1;
    run_blocks(4);
    check_counts("codec reset");

    // codec gaps with the link and reference running: a reset in the frame of a block's last
    // pair loses that pair, and the codec clock stops for one block and for five. Each leaves F at
    // 32 or more in both buffers at the next event.
    run_blocks(8);
    overfull_before = overfull_events;
    wait (codec_count == 15);
    @(negedge clk);
    codec_ready = 1'b0;
    @(posedge codec_valid);
    repeat (3) @(negedge clk);
    codec_ready = 1'b1;
    run_blocks(3);
    check_resync("codec reset in the last frame", overfull_before);
    for (int gap = 1; gap <= 5; gap += 4) begin
      overfull_before = overfull_events;
      repeat (5 * codec_period) @(negedge clk);
      codec_period = 100000;
      repeat ((gap * 16 + 2) * 60) @(negedge clk);
      codec_period = 60;
      run_blocks(3);
      check_resync($sformatf("codec gap of %0d blocks", gap), overfull_before);
    end
    check_counts("codec gaps");

    // link and reference gaps of several blocks, also from a crossing reset
    gap_cases = 0;
    run_blocks(3);
    check_gap("link gap of 3 blocks", 1, 3, 0);
    run_blocks(3);
    check_gap("reference gap of 4 blocks", 0, 4, 0);
    run_blocks(3);
    check_gap("link gap of 3 blocks from a crossing reset", 1, 3, 1);
    run_blocks(3);
    check_gap("reference gap of 3 blocks from a crossing reset", 0, 3, 1);
    run_blocks(3);
    check_counts("source gaps");

    // blocks that take longer than a block period: one waits, further ones are dropped
    overrun_phase  = 1;
    process_cycles = 16 * codec_period * 2 + 100;
    run_blocks(10);
    process_cycles = 300;
    run_blocks(3);
    overrun_phase = 0;
    run_blocks(3);
    check_counts("overrun");

    // core reset in mid-traffic
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    slips_link_seen     = 0;
    slips_ref_seen      = 0;
    overruns_seen       = 0;
    slips_link_expected = 0;
    slips_ref_expected  = 0;
    overruns_expected   = 0;
    run_blocks(6);
    check_counts("core reset");

    $display("after the core reset: slips %0d link %0d reference, %0d overruns",
             slips_link_seen, slips_ref_seen, overruns_seen);
    finish_run(blocks_dropped > 2 && blocks_taken > 80 && directed_done == 2 && reference_done == 2 &&
               resync_cases == 3 && gap_cases == 4);
  end

endmodule
