// Unit testbench of the processing core: one case through the serial ports, outputs checked against the model.
`timescale 1ns / 1ps
module datapath_tb;

  localparam real CLK_HALF = 4.34;
  localparam real NOMINAL_HALF = 122.0703;        // 4.096 MHz bit clocks
  localparam real SCK_HALF = 25.0;
  localparam int  MAX_SAMPLES = 4096;
  localparam int  LEAD_BITS = 80;                 // link frames run ahead of the codec
  localparam int  IDLE_BITS = 32;                 // bit clocks before the first frame release the port resets

  // Bit clocks run at four times the nominal rate unless +nominal is given, and the host frames
  // are placed for the latency bound unless +latency gives another number of core cycles.
  real bclk_half;
  int  latency_cycles;
  real latency_ns;

  // CASE
  string       case_dir;
  int          blocks;
  int          corrupt;
  logic [31:0] mic [MAX_SAMPLES];
  logic [31:0] link [MAX_SAMPLES];
  logic [15:0] receiver [MAX_SAMPLES];
  logic [47:0] expected [MAX_SAMPLES];
  logic [47:0] alternative [MAX_SAMPLES];        // expect_alt.hex, or expect.hex again
  logic        has_alternative;
  logic [31:0] config_words [4 + 68];
  logic [15:0] adapt_schedule [MAX_SAMPLES / 16];
  logic [31:0] write_words [4];                  // block, cycles after its t_c, address, value
  logic        has_write;

  // DEVICE
  logic       clk = 1'b0;
  logic       rst_n;
  logic       codec_bclk = 1'b0;
  logic       codec_fsync = 1'b0;
  logic       codec_sdin = 1'b0;
  logic       link_bclk = 1'b0;
  logic       link_fsync = 1'b0;
  logic       link_sdin = 1'b0;
  logic       host_bclk = 1'b0;
  logic       host_fsync = 1'b0;
  logic       host_sdin = 1'b0;
  logic       host_sdout;
  logic       host_mic_sdout;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       spi_miso;
  logic       irq;
  logic [3:0] scan_out;

  comber_core dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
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
    .irq            (irq)
  );

  always #(CLK_HALF) clk = !clk;

  // SPI WRITES
  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [23:0] frame;
    frame = {1'b1, address, data};
    spi_cs_n = 1'b0;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      spi_mosi = frame[bit_index];
      #(SCK_HALF);
      spi_sck = 1'b1;
      #(SCK_HALF);
      spi_sck = 1'b0;
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    #(4 * SCK_HALF);
  endtask

  // TDM FRAMES
  // Data changes just after a rising edge and is sampled at the next one.
  task automatic set_bclk(input int port, input logic level);
    case (port)
      0: codec_bclk = level;
      1: link_bclk = level;
      default: host_bclk = level;
    endcase
  endtask

  task automatic set_bit(input int port, input logic data, input logic sync);
    case (port)
      0: begin
        codec_sdin = data;
        codec_fsync = sync;
      end
      1: begin
        link_sdin = data;
        link_fsync = sync;
      end
      default: begin
        host_sdin = data;
        host_fsync = sync;
      end
    endcase
  endtask

  // The host receives each bit at the rising edge after the one that launched it, so the
  // transmitted bits are taken at the falling edge in between.
  realtime     capture_time [MAX_SAMPLES / 16];  // last microphone bit of each block
  realtime     host_start [MAX_SAMPLES];         // edge that takes bit 0 of each host frame
  logic [47:0] host_triple [MAX_SAMPLES];
  int          host_frames;

  task automatic tdm_frames(input int port, input int lead);
    int sample;
    logic [127:0] frame;
    logic [127:0] beam_bits;
    logic [127:0] mic_bits;
    sample = 0;
    for (int bit_index = 0; bit_index < lead; bit_index++) begin
      #(bclk_half);
      set_bclk(port, 1'b1);
      #(bclk_half);
      set_bclk(port, 1'b0);
    end
    forever begin
      frame = '0;
      if (sample < blocks * 16 + 32) begin
        case (port)
          0: frame[127:96] = (sample < blocks * 16) ? mic[sample] : 32'd0;
          1: frame[127:96] = (sample < blocks * 16) ? link[sample] : 32'd0;
          default: frame[127:112] = (sample < blocks * 16) ? receiver[sample] : 16'd0;
        endcase
      end
      for (int bit_index = 127; bit_index >= 0; bit_index--) begin
        #(bclk_half);
        set_bclk(port, 1'b1);
        if (port == 0 && bit_index == 95 && sample % 16 == 15 && sample < MAX_SAMPLES) begin
          capture_time[sample / 16] = $realtime;
        end
        if (port == 2 && bit_index == 126 && sample < MAX_SAMPLES) begin
          host_start[sample] = $realtime;
        end
        #1;
        set_bit(port, frame[bit_index], bit_index == 127);
        #(bclk_half - 1.0);
        set_bclk(port, 1'b0);
        beam_bits[bit_index] = host_sdout;
        mic_bits[bit_index] = host_mic_sdout;
      end
      if (port == 2 && sample < MAX_SAMPLES) begin
        host_triple[sample] = {beam_bits[127:112], mic_bits[127:96]};
        host_frames = sample + 1;
      end
      sample++;
    end
  endtask

  // OUTPUT CHECK
  // A case with expect_alt.hex passes when every triple matches expect.hex, or every triple
  // matches expect_alt.hex. A triple that matches neither is listed.
  int   since_take;
  logic update_owed_before;
  int   received;
  int   errors;
  int   listed;
  int   mismatches [2];                          // against expect.hex and expect_alt.hex
  int   block_seen;
  int   published;
  logic [47:0] got;
  realtime publish_time [MAX_SAMPLES / 16];

  always @(posedge clk) begin
    if (dut.out_we && received < blocks * 16) begin
      got = {dut.out_beam, dut.out_front, dut.out_rear};
      if (32'(dut.out_index) != received % 16) begin
        $display("block %0d: output index %0d where %0d was due", received / 16, dut.out_index, received % 16);
        errors++;
      end
      if (compare(received, got) && listed < 20) begin
        if (has_alternative) begin
          $display("block %0d sample %0d: got %h, model %h or %h", received / 16, received % 16, got,
                   expected[received], alternative[received]);
        end else begin
          $display("block %0d sample %0d: got %h, model %h", received / 16, received % 16, got, expected[received]);
        end
        listed++;
      end
      received++;
    end
    if (dut.out_publish && published < MAX_SAMPLES / 16) begin
      publish_time[published] = $realtime;
      published++;
    end
    since_take <= dut.blk_take ? 1 : since_take + 1;
    update_owed_before <= dut.u_seq.update_owed;
    if (update_owed_before && !dut.u_seq.update_owed) begin
      $display("block %0d: coefficient update ends %0d cycles after the take", block_seen, since_take);
    end
    if (dut.block_done) begin
      $display("block %0d: latency %0d cycles, block %0d cycles, adapt %0d", block_seen,
               dut.u_seq.latency, dut.u_seq.block_cycles, dut.u_seq.block_adapt);
      block_seen++;
    end
  end

  // Counts the triple against both expectations and returns 1 when it matches neither.
  function automatic logic compare(input int sample, input logic [47:0] value);
    mismatches[0] += int'(value !== expected[sample]);
    mismatches[1] += int'(value !== alternative[sample]);
    return value !== expected[sample] && value !== alternative[sample];
  endfunction

  // ADAPT SCHEDULE
  // CTRL is written just after the take of the block before the one that changes, so the write
  // is far from both takes.
  task automatic follow_adapt_schedule();
    for (int block = 0; block + 1 < blocks; block++) begin
      do begin
        @(posedge clk);
      end while (!dut.blk_take);
      if (adapt_schedule[block + 1] != adapt_schedule[block]) begin
        spi_write(7'h01, adapt_schedule[block + 1]);
        $display("block %0d: ADAPT = %0d from here", block + 1, adapt_schedule[block + 1][0]);
      end
    end
  endtask

  // SETTING WRITE
  // Rising edge 24 of the transfer, where the write takes effect, is placed the given number of
  // core cycles after t_c of the block.
  function automatic string register_name(input logic [6:0] address);
    case (address)
      7'h06: return "MU_FRONT";
      7'h07: return "MU_REAR";
      7'h08: return "DELTA";
      default: return $sformatf("register 0x%02h", address);
    endcase
  endfunction

  task automatic write_during_block();
    int      block;
    realtime edge_time;
    block = write_words[0];
    wait (capture_time[block] != 0.0);
    edge_time = capture_time[block] + write_words[1] * 2.0 * CLK_HALF;
    #(edge_time - 47.0 * SCK_HALF - $realtime);
    fork
      spi_write(write_words[2][6:0], write_words[3][15:0]);
      begin
        #(47.0 * SCK_HALF);
        $display("block %0d: %s written %h, edge 24 at %0d cycles after t_c and %0d after the take", block,
                 register_name(write_words[2][6:0]), write_words[3][15:0],
                 int'(($realtime - capture_time[block]) / (2.0 * CLK_HALF)), since_take);
      end
    join
  endtask

  function automatic int count_lines(input string path);
    int    handle;
    int    lines;
    string text;
    handle = $fopen(path, "r");
    lines = 0;
    while (handle != 0 && $fgets(text, handle) > 0) begin
      lines++;
    end
    if (handle != 0) begin
      $fclose(handle);
    end
    return lines;
  endfunction

  // RUN
  real frame_ns;
  real host_delay;
  int  host_lag;
  int  lead_frames;                                // codec and link start later by whole frames

  // The reset is driven from the first step, so that its fall is an event for every flip-flop.
  initial begin
    rst_n = 1'b0;
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/basic";
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    bclk_half = $test$plusargs("nominal") ? NOMINAL_HALF : NOMINAL_HALF / 4.0;
    if (!$value$plusargs("latency=%d", latency_cycles)) begin
      latency_cycles = 1024;
    end
    latency_ns = latency_cycles * 2.0 * CLK_HALF;
    frame_ns = 256.0 * bclk_half;

    // Host frames are placed so that frame n + k takes its bit 0 exactly latency_ns after the
    // capture of the last microphone bit of codec frame n. The reference frame n crosses
    // after its slot 0, within one frame ahead of codec frame n, which the smallest such k gives.
    host_lag = 1;
    while (host_lag * frame_ns < latency_ns + 30.0 * bclk_half) begin
      host_lag++;
    end
    host_delay = (2.0 * LEAD_BITS + 62.0) * bclk_half + latency_ns - host_lag * frame_ns;
    lead_frames = 0;
    while (host_delay < 0.0) begin
      host_delay += frame_ns;
      lead_frames++;
    end
    host_frames = 0;
    $readmemh({case_dir, "/mic.hex"}, mic);
    $readmemh({case_dir, "/link.hex"}, link);
    $readmemh({case_dir, "/ref.hex"}, receiver);
    $readmemh({case_dir, "/expect.hex"}, expected);
    has_alternative = count_lines({case_dir, "/expect_alt.hex"}) > 0;
    if (has_alternative) begin
      $readmemh({case_dir, "/expect_alt.hex"}, alternative);
    end else begin
      alternative = expected;
    end
    $readmemh({case_dir, "/config.hex"}, config_words);
    blocks = count_lines({case_dir, "/ref.hex"}) / 16;
    for (int block = 0; block < blocks; block++) begin
      adapt_schedule[block] = config_words[0][15:0];
    end
    if (count_lines({case_dir, "/adapt.hex"}) == blocks) begin
      $readmemh({case_dir, "/adapt.hex"}, adapt_schedule);
    end
    has_write = count_lines({case_dir, "/write.hex"}) == 4;
    if (has_write) begin
      $readmemh({case_dir, "/write.hex"}, write_words);
    end
    if (corrupt != 0) begin
      expected[corrupt] = expected[corrupt] ^ 48'h1;
      alternative[corrupt] = alternative[corrupt] ^ 48'h1;
    end
    for (int block = 0; block < MAX_SAMPLES / 16; block++) begin
      capture_time[block] = 0.0;
    end
    received = 0;
    errors = 0;
    listed = 0;
    mismatches = '{0, 0};
    block_seen = 0;
    published = 0;

    #(20 * CLK_HALF);
    rst_n = 1'b1;
    wait (!dut.clearing);
    #(200 * CLK_HALF);

    spi_write(7'h01, adapt_schedule[0]);
    spi_write(7'h06, config_words[1][15:0]);
    spi_write(7'h07, config_words[2][15:0]);
    spi_write(7'h08, config_words[3][15:0]);
    spi_write(7'h09, 16'd0);
    for (int weight = 0; weight < 68; weight++) begin
      spi_write(7'h0A, config_words[4 + weight][31:16]);
      spi_write(7'h0B, config_words[4 + weight][15:0]);
    end
    spi_write(7'h0C, 16'd1);

    // The adapt schedule and the setting write share the SPI bus, so a case has only one of them.
    fork
      if (has_write) begin
        write_during_block();
      end else begin
        follow_adapt_schedule();
      end
      tdm_frames(0, IDLE_BITS + LEAD_BITS + 128 * lead_frames);
      tdm_frames(1, IDLE_BITS + 128 * lead_frames);
      begin
        #(host_delay);
        tdm_frames(2, IDLE_BITS);
      end
    join_none

    fork
      wait (received == blocks * 16 && block_seen >= blocks && host_frames >= 16 * blocks + 15 + host_lag);
      #(16.0 * (blocks + 4) * frame_ns + 400_000.0);
    join_any

    if (received != blocks * 16) begin
      $display("only %0d of %0d output samples arrived", received, blocks * 16);
      errors++;
    end

    // LATENCY BOUND
    // The host frame that takes bit 0 exactly 1,024 core cycles after a block's last microphone
    // bit must carry that block's first output sample, and the frames after it the rest.
    for (int block = 0; block < blocks; block++) begin
      int frame;
      frame = 16 * block + 15 + host_lag;
      if (frame + 15 >= host_frames) begin
        $display("block %0d: host frames %0d to %0d were not received", block, frame, frame + 15);
        errors++;
        continue;
      end
      $display("block %0d: published %0d cycles after its last microphone bit, first sample in the host frame at %0d",
               block, int'((publish_time[block] - capture_time[block]) / (2.0 * CLK_HALF)),
               int'((host_start[frame] - capture_time[block]) / (2.0 * CLK_HALF)));
      if (host_start[frame] - capture_time[block] < latency_ns - 0.5
          || host_start[frame] - capture_time[block] > latency_ns + 0.5) begin
        $display("block %0d: host frame starts %0.1f ns after the capture", block,
                 host_start[frame] - capture_time[block]);
        errors++;
      end
      for (int index = 0; index < 16; index++) begin
        if (compare(16 * block + index, host_triple[frame + index]) && listed < 20) begin
          if (has_alternative) begin
            $display("block %0d sample %0d: host frame %0d carries %h, model %h or %h", block, index, frame + index,
                     host_triple[frame + index], expected[16 * block + index], alternative[16 * block + index]);
          end else begin
            $display("block %0d sample %0d: host frame %0d carries %h, model %h", block, index, frame + index,
                     host_triple[frame + index], expected[16 * block + index]);
          end
          listed++;
        end
      end
    end

    // RESULT
    if (mismatches[0] != 0 && mismatches[1] != 0) begin
      if (has_alternative) begin
        $display("%s: %0d triples at the bank and the host port differ from expect.hex and %0d from expect_alt.hex",
                 case_dir, mismatches[0], mismatches[1]);
      end
      errors += mismatches[0];
    end
    if (errors != 0) begin
      $error("%s: %0d mismatches against the model", case_dir, errors);
    end else if (has_write) begin
      $display("%s: %0d blocks match the model, on the host port too, with the %s value in block %0d's update",
               case_dir, blocks, mismatches[0] == 0 ? "old" : "new", write_words[0]);
    end else if (has_alternative) begin
      $display("%s: %0d blocks match the model, on the host port too, as %s", case_dir, blocks,
               mismatches[0] == 0 ? "expect.hex" : "expect_alt.hex");
    end else begin
      $display("%s: %0d blocks match the model, on the host port too", case_dir, blocks);
    end
    $finish;
  end

endmodule
