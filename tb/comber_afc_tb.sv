`timescale 1ns/1ps

module comber_afc_tb;
  import comber_afc_tb_pkg::*;

  // PINS
  logic       clk = 0;
  logic       rst_n = 1;
  logic       test_mode = 0;
  logic       scan_en = 0;
  logic [3:0] scan_in = '0;
  wire  [3:0] scan_out;
  wire        codec_bclk;
  wire        codec_fsync;
  wire        codec_sdin;
  wire        link_bclk;
  wire        link_fsync;
  wire        link_sdin;
  wire        host_bclk;
  wire        host_fsync;
  wire        host_sdin;
  wire        host_sdout;
  wire        host_mic_sdout;
  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        irq;

  // FAR ENDS
  tdm_port u_codec (
    .bclk(codec_bclk),
    .fsync(codec_fsync),
    .sdata(codec_sdin),
    .receive(2'b00)
  );

  tdm_port u_link (
    .bclk(link_bclk),
    .fsync(link_fsync),
    .sdata(link_sdin),
    .receive(2'b00)
  );

  tdm_port u_host (
    .bclk(host_bclk),
    .fsync(host_fsync),
    .sdata(host_sdin),
    .receive({host_sdout, host_mic_sdout})
  );

  spi_controller u_spi (
    .sck(spi_sck),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso)
  );

  comber_afc dut (
    .codec_bclk(codec_bclk),
    .codec_fsync(codec_fsync),
    .codec_sdin(codec_sdin),
    .link_bclk(link_bclk),
    .link_fsync(link_fsync),
    .link_sdin(link_sdin),
    .host_bclk(host_bclk),
    .host_fsync(host_fsync),
    .host_sdin(host_sdin),
    .host_sdout(host_sdout),
    .host_mic_sdout(host_mic_sdout),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CORE CLOCK
  real    period_ns = 8.68;
  longint clk_ps = 8680;

  bit     shift_clock = 0;             // 25 MHz for scan shift

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_ps = longint'(period_ns * 1000.0);
    #(clk_ps / 4000.0);
    forever begin
      clk = 1;
      #((shift_clock ? 20000 : clk_ps / 2) / 1000.0);
      clk = 0;
      #((shift_clock ? 20000 : clk_ps - clk_ps / 2) / 1000.0);
    end
  end

  function automatic longint cycles(longint count);
    return count * clk_ps;
  endfunction

  // CASES
  localparam int SLOTS = 2;
  localparam int SAMPLES = 768;
  localparam int COMMIT_LINES = 8 * 69;

  string       case_name [SLOTS];
  int          case_blocks [SLOTS];
  logic [31:0] case_mic [SLOTS][SAMPLES];
  logic [31:0] case_link [SLOTS][SAMPLES];
  logic [15:0] case_ref [SLOTS][SAMPLES];
  logic [47:0] case_expected [SLOTS][SAMPLES];
  logic [47:0] case_alternative [SLOTS][SAMPLES];
  bit          case_has_alternative [SLOTS];
  logic [31:0] case_config [SLOTS][4 + WEIGHTS];
  logic [31:0] case_commit [SLOTS][COMMIT_LINES];
  int          case_commits [SLOTS];
  logic [15:0] case_ctrl [SLOTS][SAMPLES / 16];  // CTRL of each block

  logic [15:0] file16 [SAMPLES];
  logic [31:0] file32 [SAMPLES];
  logic [47:0] file48 [SAMPLES];

  function automatic int count_lines(string path);
    int fd;
    int count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    count = 0;
    while ($fgets(line, fd) > 0)
      if (line.len() > 1)
        count++;
    $fclose(fd);
    return count;
  endfunction

  string case_root = "tests/cases";

  task automatic load_case(input int slot, input string name, output bit ok);
    string folder;
    int lines;
    int samples;
    folder = {case_root, "/", name, "/"};
    ok = 0;
    case_name[slot] = name;
    samples = count_lines({folder, "ref.hex"});
    if (samples < 0) begin
      fail($sformatf("case %s is missing (no %sref.hex)", name, folder));
      return;
    end
    if (samples % BLOCK_SAMPLES != 0 || samples == 0 || samples > SAMPLES) begin
      fail($sformatf("case %s: ref.hex has %0d lines, not a whole number of blocks", name, samples));
      return;
    end
    foreach (file16[i]) file16[i] = 'x;
    $readmemh({folder, "ref.hex"}, file16);
    for (int i = 0; i < samples; i++) case_ref[slot][i] = file16[i];
    if (count_lines({folder, "mic.hex"}) != samples || count_lines({folder, "link.hex"}) != samples
        || count_lines({folder, "expect.hex"}) != samples) begin
      fail($sformatf("case %s: mic.hex, link.hex or expect.hex is missing or does not have %0d lines",
                     name, samples));
      return;
    end
    $readmemh({folder, "mic.hex"}, file32);
    for (int i = 0; i < samples; i++) case_mic[slot][i] = file32[i];
    $readmemh({folder, "link.hex"}, file32);
    for (int i = 0; i < samples; i++) case_link[slot][i] = file32[i];
    $readmemh({folder, "expect.hex"}, file48);
    for (int i = 0; i < samples; i++) case_expected[slot][i] = file48[i];
    if (count_lines({folder, "config.hex"}) != 4 + WEIGHTS) begin
      fail($sformatf("case %s: config.hex is missing or does not have %0d lines", name, 4 + WEIGHTS));
      return;
    end
    $readmemh({folder, "config.hex"}, file32);
    for (int i = 0; i < 4 + WEIGHTS; i++) case_config[slot][i] = file32[i];
    lines = count_lines({folder, "commit.hex"});
    case_commits[slot] = 0;
    if (lines > 0) begin
      if (lines % 69 != 0 || lines > COMMIT_LINES) begin
        fail($sformatf("case %s: commit.hex has %0d lines, not groups of 69", name, lines));
        return;
      end
      $readmemh({folder, "commit.hex"}, file32);
      for (int i = 0; i < lines; i++) case_commit[slot][i] = file32[i];
      case_commits[slot] = lines / 69;
    end
    lines = count_lines({folder, "adapt.hex"});
    for (int n = 0; n < samples / BLOCK_SAMPLES; n++)
      case_ctrl[slot][n] = case_config[slot][0][15:0];
    if (lines > 0) begin
      if (lines != samples / BLOCK_SAMPLES) begin
        fail($sformatf("case %s: adapt.hex does not have %0d lines", name, samples / BLOCK_SAMPLES));
        return;
      end
      $readmemh({folder, "adapt.hex"}, file16, 0, lines - 1);
      for (int n = 0; n < lines; n++)
        case_ctrl[slot][n] = file16[n];
      if (case_ctrl[slot][0] !== case_config[slot][0][15:0]) begin
        fail($sformatf("case %s: adapt.hex and config.hex give block 0 different settings", name));
        return;
      end
    end
    lines = count_lines({folder, "expect_alt.hex"});
    case_has_alternative[slot] = (lines > 0);
    if (lines > 0) begin
      if (lines != samples) begin
        fail($sformatf("case %s: expect_alt.hex does not have %0d lines", name, samples));
        return;
      end
      $readmemh({folder, "expect_alt.hex"}, file48);
      for (int i = 0; i < samples; i++) case_alternative[slot][i] = file48[i];
    end
    else
      for (int i = 0; i < samples; i++) case_alternative[slot][i] = case_expected[slot][i];
    for (int i = 0; i < samples; i++)
      if ($isunknown({case_mic[slot][i], case_link[slot][i], case_ref[slot][i], case_expected[slot][i]})) begin
        fail($sformatf("case %s: line %0d of a data file could not be read", name, i));
        return;
      end
    case_blocks[slot] = samples / BLOCK_SAMPLES;
    note($sformatf("case %s: %0d blocks, %0d weight commits after block 0", name, case_blocks[slot],
                   case_commits[slot]));
    if (case_has_alternative[slot])
      note($sformatf("case %s has an alternative expectation", name));
    ok = 1;
  endtask

  // Group 0 is the set of config.hex, group g > 0 the g-th set of commit.hex.
  function automatic logic [31:0] case_weight(int slot, int group, int index);
    if (group == 0)
      return case_config[slot][4 + index];
    return case_commit[slot][(group - 1) * 69 + 1 + index];
  endfunction

  function automatic int commit_block(int slot, int group);
    return int'(case_commit[slot][(group - 1) * 69]);
  endfunction

  // REGISTER ACCESS
  logic [15:0] known_ctrl;
  logic [15:0] known_mu_front;
  logic [15:0] known_mu_rear;
  logic [15:0] known_delta;
  logic [31:0] shadow [WEIGHTS];   // what the shadow set must hold
  int          weight_address;     // -1 when unknown

  task automatic forget_settings();
    known_ctrl = CTRL_RESET;
    known_mu_front = MU_RESET;
    known_mu_rear = MU_RESET;
    known_delta = DELTA_RESET;
    forget_weights();
  endtask

  task automatic forget_weights();
    foreach (shadow[i]) shadow[i] = '0;
    weight_address = -1;
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
    u_spi.write(address, data);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] data);
    u_spi.read(address, data);
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [15:0] expected,
                            input logic [15:0] mask, input string what);
    logic [15:0] value;
    u_spi.read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h (mask 0x%04h)",
                     what, address, value, expected, mask));
  endtask

  task automatic expect_irq(input logic level, input string what);
    if (irq !== level)
      fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
  endtask

  // Polls STATUS until (STATUS & mask) == value.
  task automatic wait_status(input logic [15:0] mask, input logic [15:0] value,
                             input longint limit_ps, input string what);
    logic [15:0] status;
    longint limit;
    limit = now_ps() + limit_ps;
    do begin
      u_spi.read(ADDR_STATUS, status);
      if ((status & mask) === (value & mask))
        return;
    end while (now_ps() < limit);
    fail($sformatf("%s: STATUS is 0x%04h, not 0x%04h under mask 0x%04h after %0.1f us",
                   what, status, value, mask, limit_ps / 1.0e6));
  endtask

  // CONFIGURATION
  function automatic int setting_writes(int slot);
    int count;
    count = 0;
    if (case_config[slot][0][15:0] !== known_ctrl) count++;
    if (case_config[slot][1][15:0] !== known_mu_front) count++;
    if (case_config[slot][2][15:0] !== known_mu_rear) count++;
    if (case_config[slot][3][15:0] !== known_delta) count++;
    return count;
  endfunction

  function automatic int weight_writes(int slot, int group);
    int count;
    int address;
    count = 0;
    address = weight_address;
    for (int w = 0; w < WEIGHTS; w++)
      if (case_weight(slot, group, w) !== shadow[w]) begin
        if (address != w)
          count++;
        count += 2;
        address = w + 1;
      end
    return count;
  endfunction

  task automatic write_settings(input int slot);
    if (case_config[slot][0][15:0] !== known_ctrl) reg_write(ADDR_CTRL, case_config[slot][0][15:0]);
    if (case_config[slot][1][15:0] !== known_mu_front) reg_write(ADDR_MU_FRONT, case_config[slot][1][15:0]);
    if (case_config[slot][2][15:0] !== known_mu_rear) reg_write(ADDR_MU_REAR, case_config[slot][2][15:0]);
    if (case_config[slot][3][15:0] !== known_delta) reg_write(ADDR_DELTA, case_config[slot][3][15:0]);
    known_ctrl = case_config[slot][0][15:0];
    known_mu_front = case_config[slot][1][15:0];
    known_mu_rear = case_config[slot][2][15:0];
    known_delta = case_config[slot][3][15:0];
  endtask

  // Writes the weights of a set that differ from the shadow set, from first to last.
  task automatic write_weights(input int slot, input int group, input int first, input int last);
    logic [31:0] value;
    for (int w = first; w <= last; w++) begin
      value = case_weight(slot, group, w);
      if (value === shadow[w])
        continue;
      if (weight_address != w)
        reg_write(ADDR_WEIGHT_ADDR, 16'(w));
      reg_write(ADDR_WEIGHT_RE, value[31:16]);
      reg_write(ADDR_WEIGHT_IM, value[15:0]);
      shadow[w] = value;
      weight_address = (w + 1) % 128;
    end
  endtask

  function automatic longint config_ps(int slot, int group);
    return (setting_writes(slot) + weight_writes(slot, group) + 1) * u_spi.length_ps(24);
  endfunction

  task automatic configure(input int slot);
    write_settings(slot);
    write_weights(slot, 0, 0, WEIGHTS - 1);
    reg_write(ADDR_COMMIT, 16'h0001);
  endtask

  // POWER UP
  task automatic power_up();
    rst_n = 0;
    #100;
    rst_n = 1;
    forget_settings();
    #50;
    wait_status(16'h0008, 16'h0000, 20000000, "memory clear after rst_n");
  endtask

  // STREAM PHASES
  // Codec frame f samples bit 0 of slot 1 at Cs + (4 + 128 f + 31) Pc. With host_shift 0 the
  // host frame whose transmit register is loaded first after that capture plus 1,024 core
  // cycles is placed 1 ns after that point, so the bound is checked with no slack.
  function automatic longint host_start_for(longint codec_start, longint codec_period,
                                            longint host_period, int early_frames);
    longint start;
    start = codec_start + 35 * codec_period + cycles(LATENCY_BOUND) + 1000 - 3 * host_period;
    while (start > codec_start - early_frames * 128 * host_period)
      start -= 128 * host_period;
    return start;
  endfunction

  // Link frame 0 samples its bit 0 link_offset after codec frame 0 does, less early frames.
  function automatic longint link_start_for(longint codec_start, longint codec_period,
                                            longint link_period, longint link_offset, int early_frames);
    return codec_start + 4 * codec_period - 4 * link_period + link_offset - early_frames * 128 * link_period;
  endfunction

  function automatic longint release_edge(int port, longint after);
    longint k;
    longint start;
    longint period;
    case (port)
      0: begin start = u_codec.start_ps; period = u_codec.period_ps; end
      1: begin start = u_link.start_ps; period = u_link.period_ps; end
      default: begin start = u_host.start_ps; period = u_host.period_ps; end
    endcase
    k = (after <= start) ? 0 : (after - start) / period + 1;
    return start + (k + 1) * period;
  endfunction

  // PLAN
  // A segment runs one case from a reset of the core. The plan works out, from the clock
  // schedules, which frame carries which sample: codec pairs are counted from the end of
  // the memory clear, and the link and reference buffers follow their fill-level rule.
  localparam int FRAMES = 4096;
  localparam int WINDOWS = 16;
  localparam longint ASSERT_CYCLES = 8;   // SPI edge 24 to a soft reset taking hold
  localparam longint RESET_AFTER_EVENT = 3;  // edge 24 after t_c that leaves the block whole
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  int     plan_slot;
  int     plan_blocks;
  longint plan_made_ps;
  longint plan_core_ps;
  longint plan_clear_lo_ps;
  longint plan_clear_hi_ps;
  longint plan_margin_ps;
  longint port_ready_ps [3];
  int     window_count = 0;
  int     window_port [WINDOWS];
  longint window_assert_ps [WINDOWS];
  longint window_release_ps [WINDOWS];
  longint event_ps [64];
  int     pair_frame [SAMPLES];
  int     link_slips;
  int     ref_slips;
  int     plan_errors = 0;
  bit     assigned [3][FRAMES];

  function automatic longint port_bit(int port, int f, int b);
    case (port)
      0: return u_codec.bit_ps(f, b);
      1: return u_link.bit_ps(f, b);
      default: return u_host.bit_ps(f, b);
    endcase
  endfunction

  function automatic longint port_period(int port);
    case (port)
      0: return u_codec.period_ps;
      1: return u_link.period_ps;
      default: return u_host.period_ps;
    endcase
  endfunction

  function automatic int crossing_bit(int port);
    return (port == 2) ? 15 : 31;
  endfunction

  function automatic bit port_sent(int port, int f);
    case (port)
      0: return u_codec.sent(f, 31);
      1: return u_link.sent(f, 31);
      default: return u_host.sent(f, 15);
    endcase
  endfunction

  function automatic void set_word(int port, int f, logic [31:0] word);
    case (port)
      0: u_codec.words[f] = word;
      1: u_link.words[f] = word;
      default: u_host.words[f] = word;
    endcase
  endfunction

  function automatic logic [31:0] get_word(int port, int f);
    case (port)
      0: return u_codec.words[f];
      1: return u_link.words[f];
      default: return u_host.words[f];
    endcase
  endfunction

  bit plan_quiet = 0;              // trial plans while phases are searched

  function automatic void plan_error(string message);
    plan_errors++;
    if (!plan_quiet)
      fail({"bench plan: ", message});
  endfunction

  function automatic bit near(longint a, longint b);
    return (a > b ? a - b : b - a) < plan_margin_ps;
  endfunction

  // 1: the frame crosses into the core, 0: it is lost or never sent, -1: too close to call.
  function automatic int received(int port, int f);
    longint s;
    longint c;
    longint assert_lo;
    longint assert_hi;
    if (!port_sent(port, f))
      return 0;
    s = port_bit(port, f, 0);
    c = port_bit(port, f, crossing_bit(port));
    if (s <= port_ready_ps[port])
      return 0;
    for (int w = 0; w < window_count; w++) begin
      if (window_port[w] != port)
        continue;
      assert_lo = window_assert_ps[w];
      assert_hi = assert_lo + cycles(ASSERT_CYCLES);
      if (c < assert_lo - plan_margin_ps)
        continue;
      if (c <= assert_hi + plan_margin_ps)
        return -1;
      if (s <= window_release_ps[w])
        return 0;
    end
    return 1;
  endfunction

  function automatic void assign_word(int port, int f, logic [31:0] word, int block, int position);
    logic [31:0] old;
    old = get_word(port, f);
    if (port_bit(port, f, -1) <= plan_made_ps)
      plan_error($sformatf("port %0d frame %0d (block %0d sample %0d) was sent before the plan",
                           port, f, block, position));
    if (port == 2) begin
      if (assigned[port][f] && old[31:16] !== word[31:16])
        plan_error($sformatf("reference frame %0d repeats into block %0d sample %0d, but the case has 0x%04h, not 0x%04h",
                             f, block, position, word[31:16], old[31:16]));
      set_word(port, f, {word[31:16], old[15:0]});
    end
    else begin
      if (assigned[port][f] && old !== word)
        plan_error($sformatf("%s frame %0d repeats into block %0d sample %0d, but the case has 0x%08h, not 0x%08h",
                             port == 0 ? "codec" : "link", f, block, position, word, old));
      set_word(port, f, word);
    end
    assigned[port][f] = 1;
  endfunction

  function automatic void plan_codec();
    int p;
    int r;
    longint c;
    p = 0;
    for (int f = 0; f < FRAMES && p < plan_blocks * BLOCK_SAMPLES; f++) begin
      r = received(0, f);
      c = port_bit(0, f, 31);
      if (r < 0) begin
        plan_error($sformatf("codec frame %0d crosses too close to a soft reset", f));
        continue;
      end
      if (r == 0 || c < plan_core_ps)
        continue;
      if (c < plan_clear_lo_ps - plan_margin_ps)
        continue;
      if (c <= plan_clear_hi_ps + plan_margin_ps) begin
        plan_error($sformatf("codec frame %0d crosses too close to the end of the memory clear", f));
        continue;
      end
      pair_frame[p] = f;
      assign_word(0, f, case_mic[plan_slot][p], p / BLOCK_SAMPLES, p % BLOCK_SAMPLES);
      p++;
    end
    if (p < plan_blocks * BLOCK_SAMPLES) begin
      plan_error($sformatf("the codec stream has only %0d pairs for %0d blocks", p, plan_blocks));
      return;
    end
    for (int n = 0; n < plan_blocks; n++)
      event_ps[n] = port_bit(0, pair_frame[n * BLOCK_SAMPLES + 15], 31);
  endfunction

  // The buffer of port 1 (link) or 2 (reference), with its fill-level rule.
  function automatic int plan_buffer(int port);
    int     frames [FRAMES];
    longint crossed [FRAMES];
    int     count;
    int     r;
    int     read;
    int     written;
    int     fill;
    int     level;
    int     prior;
    int     slips;
    int     q;
    bit     fresh;
    bit     fresh_read;
    longint fresh_after;
    bit     ready;
    longint last;
    longint t;
    logic [31:0] word;
    string  label;
    label = (port == 1) ? "link" : "reference";
    count = 0;
    for (int f = 0; f < FRAMES; f++) begin
      if (!port_sent(port, f))
        continue;
      if (port_bit(port, f, crossing_bit(port)) > event_ps[plan_blocks - 1] + plan_margin_ps)
        break;
      r = received(port, f);
      if (r < 0) begin
        plan_error($sformatf("%s frame %0d crosses too close to a soft reset", label, f));
        continue;
      end
      if (r == 1 && port_bit(port, f, crossing_bit(port)) >= plan_core_ps) begin
        frames[count] = f;
        crossed[count] = port_bit(port, f, crossing_bit(port));
        count++;
      end
    end
    fresh = 1;
    fresh_after = plan_core_ps;
    read = 0;
    level = 0;
    prior = 0;
    slips = 0;
    last = plan_core_ps;
    for (int n = 0; n < plan_blocks; n++) begin
      t = event_ps[n];
      ready = (t > port_ready_ps[port] + cycles(3) + plan_margin_ps);
      if (near(t, port_ready_ps[port] + cycles(3)))
        plan_error($sformatf("block %0d starts too close to the release of the %s port", n, label));
      for (int w = 0; w < window_count; w++) begin
        if (window_port[w] != port)
          continue;
        if (window_assert_ps[w] > last && window_assert_ps[w] <= t) begin
          fresh = 1;
          slips = 0;
        end
        if (window_assert_ps[w] <= t)
          fresh_after = window_release_ps[w];
        // The crossing is judged at the block event, 3 to 4 core cycles after t. A reset whose
        // edge 24 comes RESET_AFTER_EVENT cycles after t or later passes two synchronizer flops
        // before it takes hold, so it finds the block already taken.
        if (t > window_assert_ps[w] + cycles(ASSERT_CYCLES - 3) && t <= window_release_ps[w] + cycles(3) + plan_margin_ps) begin
          ready = 0;
          if (near(t, window_release_ps[w] + cycles(3)))
            plan_error($sformatf("block %0d starts too close to the release of a %s soft reset", n, label));
        end
        else if (t > window_assert_ps[w] - cycles(RESET_AFTER_EVENT) && t <= window_assert_ps[w] + cycles(ASSERT_CYCLES - 3))
          plan_error($sformatf("block %0d starts too close to a %s soft reset", n, label));
      end
      last = t;
      if (!ready) begin
        fresh = 1;
        prior = 0;
        for (int i = 0; i < count; i++)
          if (crossed[i] < t)
            prior++;
        for (int i = 0; i < BLOCK_SAMPLES; i++) begin
          word = (port == 1) ? case_link[plan_slot][n * BLOCK_SAMPLES + i] : {case_ref[plan_slot][n * BLOCK_SAMPLES + i], 16'h0};
          if (word !== '0)
            plan_error($sformatf("the %s port is in reset at block %0d, so sample %0d of the case must be 0",
                                 label, n, i));
        end
        continue;
      end
      written = 0;
      for (int i = 0; i < count; i++) begin
        if (near(crossed[i], t))
          plan_error($sformatf("%s frame %0d crosses too close to block event %0d", label, frames[i], n));
        if (crossed[i] < t)
          written++;
      end
      // The fill level is counted as the interface gives it, held between -64 and 63, and the
      // read pointer follows from it. A block with no new frame reads ahead of the writes.
      fresh_read = fresh;
      fill = level + written - prior;
      if (fill > 63)
        fill = 63;
      if (written == prior) begin
        read = written;
        if (!fresh) begin
          slips++;
          if (!plan_quiet)
            note($sformatf("plan: block %0d has no new %s frame and reads zeros", n, label));
        end
        fresh = 1;
      end
      else if (fresh) begin
        read = written - BLOCK_SAMPLES;
        fresh = 0;
      end
      else begin
        read = written - fill;
        if (fill < 16 || fill > 18) begin
          read += (fill >= 32) ? fill - BLOCK_SAMPLES : (fill < 16) ? -1 : 1;
          slips++;
          if (!plan_quiet)
            note($sformatf("plan: block %0d %s (%s fill level %0d)", n,
                           fill >= 32 ? "takes the newest frames" : fill < 16 ? "repeats a frame" : "drops a frame",
                           label, fill));
        end
      end
      prior = written;
      level = written - read - BLOCK_SAMPLES;
      if (level < -64)
        level = -64;
      for (int i = 0; i < BLOCK_SAMPLES; i++) begin
        q = read + i;
        word = (port == 1) ? case_link[plan_slot][n * BLOCK_SAMPLES + i] : {case_ref[plan_slot][n * BLOCK_SAMPLES + i], 16'h0};
        if (q < 0 || q >= written) begin
          if (word !== '0)
            plan_error($sformatf("block %0d sample %0d reads an unwritten %s frame, so the case must have 0",
                                 n, i, label));
        end
        else begin
          if (fresh_read && crossed[q] < fresh_after)
            plan_error($sformatf("block %0d sample %0d would read a %s frame from before its soft reset, which is left open",
                                 n, i, label));
          assign_word(port, frames[q], word, n, i);
        end
      end
      read += BLOCK_SAMPLES;
    end
    return slips;
  endfunction

  // The plan runs in its own process, so that the simulator keeps one copy of it.
  int plans_requested = 0;
  int plans_made = 0;

  task automatic make_plan(input int slot, input int blocks);
    plan_slot = slot;
    plan_blocks = blocks;
    #0.001;
    plans_requested++;
    wait (plans_made == plans_requested);
  endtask

  initial begin : planner
    forever begin
      wait (plans_made != plans_requested);
      plan_made_ps = now_ps();
      plan_errors = 0;
      plan_margin_ps = cycles(12);
      for (int port = 0; port < 3; port++)
        if (port_period(port) + cycles(10) > plan_margin_ps)
          plan_margin_ps = port_period(port) + cycles(10);
      for (int f = 0; f < FRAMES; f++) begin
        assigned[0][f] = 0;
        assigned[1][f] = 0;
        assigned[2][f] = 0;
      end
      if (plan_blocks > case_blocks[plan_slot])
        plan_error($sformatf("case %s has %0d blocks, the run needs %0d", case_name[plan_slot],
                             case_blocks[plan_slot], plan_blocks));
      else
        plan_codec();
      if (plan_errors == 0) begin
        link_slips = plan_buffer(1);
        ref_slips = plan_buffer(2);
        if (!plan_quiet)
          for (int n = 0; n < plan_blocks; n++)
            note($sformatf("plan: block %0d of %s, event at %0.3f us (codec frame %0d)", n,
                           case_name[plan_slot], event_ps[n] / 1.0e6, pair_frame[n * BLOCK_SAMPLES + 15]));
      end
      plans_made = plans_requested;
    end
  end

  // Soft reset windows, with the release aimed at a frame start.
  function automatic void add_window(int port, longint assert_edge24, longint release_edge);
    window_port[window_count] = port;
    window_assert_ps[window_count] = assert_edge24;
    window_release_ps[window_count] = release_edge;
    window_count++;
  endfunction

  // OUTPUT CHECK
  localparam int BANKS = 64;
  localparam int QUIETS = 32;

  int     bank_count = 0;
  int     bank_slot [BANKS];
  int     bank_block [BANKS];
  longint bank_event_ps [BANKS];
  bit     bank_latency [BANKS];
  int     bank_first [BANKS];
  bit     bank_late [BANKS];
  int     quiet_count = 0;
  longint quiet_from_ps [QUIETS];
  longint quiet_to_ps [QUIETS];
  longint check_until_ps = NEVER;
  int     checked_frames = 0;
  int     checked_samples;
  int     current_bank;
  int     current_sample;
  bit     current_alternative;
  int     next_bank;
  int     host_epoch = 0;
  int     output_slips;             // repeated frames and cut banks since the last host reset
  longint last_load_ps;
  bit     checker_running = 0;

  function automatic void add_bank(int slot, int block, bit latency);
    bank_slot[bank_count] = slot;
    bank_block[bank_count] = block;
    bank_event_ps[bank_count] = event_ps[block];
    bank_latency[bank_count] = latency;
    bank_first[bank_count] = -1;
    bank_late[bank_count] = 0;
    bank_count++;
  endfunction

  function automatic void add_banks(bit latency);
    for (int n = 0; n < plan_blocks; n++)
      add_bank(plan_slot, n, latency);
  endfunction

  function automatic void add_quiet(longint from, longint to);
    quiet_from_ps[quiet_count] = from;
    quiet_to_ps[quiet_count] = to;
    quiet_count++;
  endfunction

  function automatic logic [47:0] bank_triple(int bank, int sample, bit alternative);
    int index;
    index = bank_block[bank] * BLOCK_SAMPLES + sample;
    return alternative ? case_alternative[bank_slot[bank]][index] : case_expected[bank_slot[bank]][index];
  endfunction

  function automatic string show(logic [47:0] triple);
    return $sformatf("z %04h e_f %04h e_r %04h", triple[47:32], triple[31:16], triple[15:0]);
  endfunction

  function automatic void check_frame(int f);
    longint load;
    longint done;
    logic [47:0] got;
    logic [47:0] continuing;
    logic [47:0] starting;
    logic [47:0] starting_alternative;
    bit can_start;
    bit late;
    bit match_continue;
    bit match_start;
    int n;
    load = u_host.bit_ps(f, -1);
    done = u_host.bit_ps(f, 127);
    if (load > check_until_ps)
      return;
    for (int q = 0; q < quiet_count; q++)
      if (quiet_to_ps[q] >= last_load_ps && quiet_from_ps[q] <= done) begin
        current_bank = -1;
        output_slips = 0;
        while (next_bank < bank_count && bank_event_ps[next_bank] + cycles(LATENCY_SHARE) < quiet_to_ps[q])
          next_bank++;
      end
    last_load_ps = load;
    for (int q = 0; q < quiet_count; q++)
      if (load <= quiet_to_ps[q] && done >= quiet_from_ps[q])
        return;
    got = {u_host.beam[f], u_host.front[f], u_host.rear[f]};
    if (u_host.stray[f])
      fail($sformatf("host frame %0d: a slot other than the data slots is not 0", f));
    continuing = (current_bank < 0) ? '0
                 : bank_triple(current_bank, current_sample < 16 ? current_sample : 15, current_alternative);
    n = next_bank;
    can_start = (n < bank_count) && (load > bank_event_ps[n]);
    starting = can_start ? bank_triple(n, 0, 0) : '0;
    starting_alternative = can_start ? bank_triple(n, 0, 1) : '0;
    late = can_start && bank_latency[n] && (load > bank_event_ps[n] + cycles(LATENCY_BOUND));
    match_continue = (got === continuing);
    match_start = can_start && (got === starting || got === starting_alternative);
    if (match_start && (!match_continue || late)) begin
      if (current_bank >= 0 && current_sample < 16)
        output_slips++;
      current_bank = n;
      current_sample = 1;
      current_alternative = (got !== starting);
      bank_first[n] = f;
      next_bank = n + 1;
      checked_samples++;
      if (current_alternative)
        note($sformatf("block %0d of %s starts with the alternative expectation", bank_block[n], case_name[bank_slot[n]]));
      return;
    end
    if (late && !bank_late[n]) begin
      bank_late[n] = 1;
      fail($sformatf("latency: host frame %0d, loaded %0.1f core cycles after the capture of block %0d, does not start its output (%s, expected %s)",
                     f, real'(load - bank_event_ps[n]) / clk_ps, bank_block[n], show(got), show(starting)));
      if (!match_continue) begin
        current_bank = n;
        current_sample = 1;
        current_alternative = 0;
        bank_first[n] = f;
        next_bank = n + 1;
        return;
      end
    end
    if (match_continue) begin
      if (current_bank >= 0) begin
        if (current_sample >= 16)
          output_slips++;
        current_sample++;
        checked_samples++;
      end
      return;
    end
    if (current_bank < 0)
      fail($sformatf("host frame %0d: %s, expected zeros%s", f, show(got),
                     can_start ? $sformatf(" or sample 0 of block %0d (%s)", bank_block[n], show(starting)) : ""));
    else
      fail($sformatf("host frame %0d: %s, expected block %0d sample %0d of %s (%s)%s", f, show(got),
                     bank_block[current_bank], current_sample < 16 ? current_sample : 15,
                     case_name[bank_slot[current_bank]], show(continuing),
                     can_start ? $sformatf(" or sample 0 of block %0d (%s)", bank_block[n], show(starting)) : ""));
    if (current_bank >= 0)
      current_sample++;
  endfunction

  task automatic reset_checker();
    bank_count = 0;
    quiet_count = 0;
    checked_frames = u_host.frames_done;
    checked_samples = 0;
    current_bank = -1;
    current_sample = 0;
    next_bank = 0;
    output_slips = 0;
    last_load_ps = 0;
    check_until_ps = NEVER;
    host_epoch = u_host.epoch;
  endtask

  initial begin : output_check
    wait (checker_running);
    forever begin
      wait (u_host.frames_done > checked_frames || u_host.epoch != host_epoch);
      if (u_host.epoch != host_epoch) begin
        host_epoch = u_host.epoch;
        checked_frames = 0;
        continue;
      end
      check_frame(checked_frames);
      checked_frames++;
    end
  end

  // Waits until the host frames up to f have been checked.
  task automatic wait_frames(int f);
    wait (checked_frames > f);
  endtask

  // First host frame loaded after time t.
  function automatic int host_frame_after(longint t);
    int f;
    f = u_host.frame_from(t);
    while (f > 0 && u_host.bit_ps(f - 1, -1) > t)
      f--;
    while (u_host.bit_ps(f, -1) <= t)
      f++;
    return f;
  endfunction

  task automatic final_output_check();
    for (int b = 0; b < bank_count; b++)
      if (bank_first[b] < 0)
        fail($sformatf("the output of block %0d of %s never appeared on the host port",
                       bank_block[b], case_name[bank_slot[b]]));
    note($sformatf("%0d output triples compared", checked_samples));
  endtask

  // RUNS
  string  test_name;
  int     read_guard;                // core cycles

  initial begin : main
    real spi_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained";
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("spi_ns=%f", spi_ns))
      u_spi.half_ps = longint'(spi_ns * 500.0);
    read_guard = READ_GUARD;
    void'($value$plusargs("read_guard=%d", read_guard));
    u_spi.guard_ps = cycles(read_guard);
    forget_settings();
    reset_checker();

    // Flip-flops on clocks that are not running only take an asynchronous reset that
    // starts after time 0, so rst_n falls at 1 ns rather than starting low.
    #1;
    rst_n = 0;
    note($sformatf("run %s, core clock %0.3f ns", test_name, clk_ps / 1000.0));
    fork
      begin
        #(watchdog_ns(test_name));
        fail($sformatf("watchdog: run %s did not finish", test_name));
        finish_bench();
      end
    join_none
    case (test_name)
      "registers": run_registers();
      "sustained": run_aligned("multitap", 3, bit_period(61035));
      "workload": run_aligned("basic", 2, bit_period(244140));
      "port_resets": run_port_resets();
      "core_reset": run_core_reset();
      "slip": run_slip();
      "weights": run_weights();
      "overrun": run_overrun();
      "framing": run_framing();
      "test_mode": run_test_mode();
      "frozen": run_frozen();
      "adapt": run_adapt();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_bench();
  end

  function automatic real watchdog_ns(string name);
    if (name == "adapt")
      return 8.0e6;
    if (name == "frozen" || name == "overrun" || name == "framing")
      return 5.0e6;
    return (name == "workload") ? 4.0e6 : 3.0e6;
  endfunction

  function automatic longint bit_period(longint nominal);
    real value;
    if ($value$plusargs("bit_ns=%f", value))
      return longint'(value * 1000.0);
    return nominal;
  endfunction

  task automatic finish_bench();
    if (u_spi.guarded_reads > 0)
      note($sformatf("SPI read data: %0d reads took it at least %0.1f core cycles before edge 16",
                     u_spi.guarded_reads, real'(u_spi.least_guard_ps) / clk_ps));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // RUN STEPS
  task automatic wait_until(input longint t);
    longint now;
    now = now_ps();
    if (t > now)
      #((t - now) / 1000.0);
  endtask

  int host_late_frames = 0;        // host frames moved behind the latency placement

  task automatic start_streams(input longint codec_start, input longint codec_period,
                               input longint link_period, input longint host_period,
                               input longint link_offset, input longint host_shift);
    u_codec.start(codec_start, codec_period);
    u_link.start(link_start_for(codec_start, codec_period, link_period, link_offset, 4), link_period);
    u_host.start(host_start_for(codec_start, codec_period, host_period, 4) + host_shift
                 + host_late_frames * 128 * host_period, host_period);
    for (int port = 0; port < 3; port++)
      port_ready_ps[port] = release_edge(port, now_ps());
  endtask

  // Tries link and host phases until every crossing is clear of every block event. With
  // tight set, only the placements that check the latency bound and the link slot split
  // (a block event between slot 0 and slot 1 of a link frame) are allowed.
  task automatic find_phases(input int slot, input int blocks, input longint codec_start,
                             input longint codec_period, input longint link_period,
                             input longint host_period, input bit tight, output bit found);
    longint link_offset;
    longint host_shift;
    found = 0;
    for (int li = 0; li < (tight ? 1 : 12) && !found; li++)
      for (int hi = 0; hi < (tight ? 1 : 12) && !found; hi++) begin
        link_offset = (li == 0) ? (25 * codec_period) / 3 : li * 11 * codec_period + codec_period / 3;
        host_shift = hi * 11 * host_period;
        start_streams(codec_start, codec_period, link_period, host_period, link_offset, host_shift);
        plan_quiet = 1;
        make_plan(slot, blocks);
        plan_quiet = 0;
        found = (plan_errors == 0);
      end
    make_plan(slot, blocks);
    if (!found)
      fail("bench: no stream phases give a plan that is clear of every block event");
  endtask

  // Segment start after a reset of the core released at core_release.
  function automatic void core_released(longint core_release);
    plan_core_ps = core_release;
    plan_clear_lo_ps = core_release + cycles(505);
    plan_clear_hi_ps = core_release + cycles(640);
    window_count = 0;
  endfunction

  function automatic int frame_of_event(int n);
    return host_frame_after(event_ps[n] + cycles(LATENCY_BOUND));
  endfunction

  // EARLIEST HOST LOAD
  // The bound runs from the capture t_c (event_ps) to the first host_bclk edge on which the
  // transmitter can load the block's sample 0. The block event comes 4 core cycles after t_c,
  // and the publication 1 + LATENCY cycles after the event. The publish toggle flips one cycle
  // later and passes two flops on host_bclk, so the load can come on the third rising edge
  // after the toggle. The host frames of a run carry sample 0 from the first frame loaded on
  // or after that edge, which check_earliest_load holds the figure to.
  function automatic longint host_edge_after(longint t, int count);
    longint k;
    k = (t < u_host.start_ps) ? 0 : (t - u_host.start_ps) / u_host.period_ps + 1;
    return u_host.edge_ps(k + count - 1);
  endfunction

  function automatic longint earliest_load_ps(int n, logic [15:0] latency);
    return host_edge_after(event_ps[n] + cycles(6 + longint'(latency)), 3);
  endfunction

  function automatic int earliest_load_cycles(int n, logic [15:0] latency);
    return int'((earliest_load_ps(n, latency) - event_ps[n] + clk_ps - 1) / clk_ps);
  endfunction

  task automatic clear_irq(input logic [15:0] bits);
    reg_write(ADDR_IRQ_STATUS, bits);
  endtask

  // LATENCY of a block that did not wait moves only with the traffic at the auxiliary memory.
  task automatic read_latency(output logic [15:0] latency);
    reg_read(ADDR_LATENCY, latency);
    if (latency < LATENCY_LOW || latency > LATENCY_HIGH)
      fail($sformatf("LATENCY is %0d core cycles, expected %0d to %0d", latency, LATENCY_LOW, LATENCY_HIGH));
  endtask

  task automatic report_timing(output logic [15:0] latency, output logic [15:0] block_cycles);
    read_latency(latency);
    reg_read(ADDR_BLOCK_CYCLES, block_cycles);
    if (block_cycles < latency || block_cycles > BLOCK_BOUND)
      fail($sformatf("BLOCK_CYCLES is %0d core cycles, expected %0d to %0d", block_cycles, latency, BLOCK_BOUND));
  endtask

  // Checks SLIP_OUT against the slips the output check has seen. The host clock is stopped
  // first, after the frame that ends the count.
  task automatic check_output_slips(input int last_frame, input string what);
    logic [15:0] value;
    int expected;
    u_host.stop_after(last_frame + 1, 64);
    wait_frames(last_frame);
    expected = output_slips + ((current_bank >= 0 && current_sample >= 16) ? 1 : 0);
    wait_until(u_host.bit_ps(last_frame + 1, 64) + 1000000);
    reg_read(ADDR_SLIP_OUT, value);
    if (value != expected)
      fail($sformatf("%s: SLIP_OUT is %0d, the host port saw %0d repeated or cut banks", what, value, expected));
  endtask

  // The frame that first carries a block's sample 0 must be the first loaded on or after the
  // earliest load, so that the figure is neither early nor late against the port.
  function automatic void check_earliest_load(int bank, int n, logic [15:0] latency, string what);
    longint earliest;
    int f;
    earliest = earliest_load_ps(n, latency);
    f = bank_first[bank];
    if (f < 0)
      return;
    if (u_host.bit_ps(f, -1) < earliest)
      fail($sformatf("%s: block %0d starts in host frame %0d, loaded %0.1f core cycles after its capture, before the earliest load at %0d",
                     what, n, f, real'(u_host.bit_ps(f, -1) - event_ps[n]) / clk_ps, earliest_load_cycles(n, latency)));
    else if (f > 0 && u_host.bit_ps(f - 1, -1) >= earliest)
      fail($sformatf("%s: host frame %0d, loaded %0.1f core cycles after the capture of block %0d, does not start it, though the earliest load is at %0d",
                     what, f - 1, real'(u_host.bit_ps(f - 1, -1) - event_ps[n]) / clk_ps, n, earliest_load_cycles(n, latency)));
  endfunction

  // ALIGNED STREAMS: sustained and workload
  task automatic run_aligned(input string name, input int blocks, input longint period);
    bit ok;
    longint codec_start;
    longint ready;
    logic [15:0] value;
    logic [15:0] latency;
    logic [15:0] block_cycles;
    logic [15:0] block_latency [8];
    int worst_load;
    int worst_latency;
    int last;
    load_case(0, name, ok);
    if (!ok)
      return;
    power_up();
    reg_write(ADDR_IRQ_ENABLE, 16'h000F);

    // STREAMS AND PLAN
    ready = now_ps() + config_ps(0, 0) + 10000000;
    codec_start = now_ps() + 5 * 128 * period;
    if (codec_start + (4 + 15 * 128 + 31) * period < ready)
      codec_start = ready - (4 + 15 * 128 + 31) * period;
    codec_start += 371;
    core_released(0);
    find_phases(0, blocks, codec_start, period, period, period, 1, ok);
    if (!ok)
      return;
    u_codec.stop_after(pair_frame[blocks * BLOCK_SAMPLES - 1], 32);
    reset_checker();
    add_banks(1);
    checker_running = 1;

    // SETTINGS BEFORE BLOCK 0
    configure(0);
    if (now_ps() > event_ps[0] - cycles(200))
      fail("bench: the weights were not committed before block 0");

    // LATENCY OF EVERY BLOCK, WITH THE CHECKS OF BLOCKS 0 AND 1
    for (int n = 0; n < blocks; n++) begin
      if (n == 1) begin
        u_spi.read_at(event_ps[1] + cycles(100), ADDR_STATUS, value);
        if (value[STATUS_BUSY] !== 1'b1)
          fail($sformatf("STATUS is 0x%04h 100 cycles after block event 1, BUSY expected", value));
      end
      wait_until(event_ps[n] + cycles(LATENCY_BOUND + 200));
      read_latency(block_latency[n]);
      if (n == blocks - 1)
        expect_reg(ADDR_SLIP_OUT, 16'h0000, 16'hFFFF, "SLIP_OUT while the last bank is sent");

      // COMMIT AT BLOCK 0
      if (n == 0) begin
        wait_until(event_ps[0] + cycles(3000));
        expect_reg(ADDR_COMMIT, 16'h0000, 16'h0001, "COMMIT after block 0");
        expect_reg(ADDR_IRQ_STATUS, 16'h0001, 16'h000F, "IRQ_STATUS after block 0");
        expect_irq(1, "COMMIT_DONE enabled");
        clear_irq(16'h0001);
        expect_reg(ADDR_IRQ_STATUS, 16'h0000, 16'h000F, "IRQ_STATUS after its clear");
        expect_irq(0, "IRQ_STATUS cleared");
      end

      // BUSY ENDS WITHIN THE BOUND
      if (n == 1) begin
        u_spi.read_at(event_ps[1] + cycles(BLOCK_BOUND - 1000), ADDR_STATUS, value);
        if (value !== 16'h0000)
          fail($sformatf("STATUS is 0x%04h %0d cycles after block event 1, expected 0", value, BLOCK_BOUND - 1000));
      end
    end

    // COUNTERS AND FIGURES
    last = frame_of_event(blocks - 1);
    wait_frames(last + 16);
    expect_reg(ADDR_BLOCK_COUNT, 16'(blocks), 16'hFFFF, "BLOCK_COUNT");
    expect_reg(ADDR_SLIP_LINK, 16'h0000, 16'hFFFF, "SLIP_LINK");
    expect_reg(ADDR_SLIP_REF, 16'h0000, 16'hFFFF, "SLIP_REF");
    expect_reg(ADDR_OVERRUN_COUNT, 16'h0000, 16'hFFFF, "OVERRUN_COUNT");
    report_timing(latency, block_cycles);
    worst_load = 0;
    worst_latency = 0;
    for (int n = 0; n < blocks; n++) begin
      check_earliest_load(n, n, block_latency[n], name);
      note($sformatf("block %0d: LATENCY %0d, earliest host load %0d core cycles after the capture", n,
                     block_latency[n], earliest_load_cycles(n, block_latency[n])));
      if (earliest_load_cycles(n, block_latency[n]) > worst_load)
        worst_load = earliest_load_cycles(n, block_latency[n]);
      if (int'(block_latency[n]) > worst_latency)
        worst_latency = block_latency[n];
    end
    $display("FIGURE latency_cycles %0d", worst_load);
    $display("FIGURE latency_register_cycles %0d", worst_latency);
    $display("FIGURE block_cycles %0d", block_cycles);
    note($sformatf("LATENCY %0d, BLOCK_CYCLES %0d core cycles", latency, block_cycles));
    check_output_slips(last + 17, "after the last bank");
    final_output_check();
  endtask

  // ADAPTATION PAUSED IN MID-RUN
  // CTRL is written 100 core cycles after the event of the block before the change, while that
  // block is busy, so that it takes effect at the block that adapt.hex gives.
  task automatic run_adapt();
    bit ok;
    longint period;
    longint codec_start;
    longint ready;
    logic [15:0] latency;
    logic [15:0] block_cycles;
    int blocks;
    int frozen;
    load_case(0, "freeze", ok);
    if (!ok)
      return;
    blocks = case_blocks[0];
    frozen = 0;
    for (int n = 0; n < blocks; n++)
      if (case_ctrl[0][n][0] === 1'b0)
        frozen++;
    if (frozen == 0 || case_ctrl[0][0][0] !== 1'b1 || case_ctrl[0][blocks - 1][0] !== 1'b1) begin
      fail("case freeze: needs ADAPT = 1 at the first and last blocks and 0 in between");
      return;
    end
    power_up();
    period = bit_period(61035);
    reg_write(ADDR_IRQ_ENABLE, 16'h000F);

    // STREAMS AND PLAN
    ready = now_ps() + config_ps(0, 0) + 10000000;
    codec_start = now_ps() + 5 * 128 * period;
    if (codec_start + (4 + 15 * 128 + 31) * period < ready)
      codec_start = ready - (4 + 15 * 128 + 31) * period;
    codec_start += 371;
    core_released(0);
    find_phases(0, blocks, codec_start, period, period, period, 1, ok);
    if (!ok)
      return;
    u_codec.stop_after(pair_frame[blocks * BLOCK_SAMPLES - 1], 32);
    reset_checker();
    add_banks(1);
    checker_running = 1;
    configure(0);
    if (now_ps() > event_ps[0] - cycles(200))
      fail("bench: the weights were not committed before block 0");

    // ADAPT CHANGES
    for (int n = 1; n < blocks; n++)
      if (case_ctrl[0][n] !== case_ctrl[0][n - 1]) begin
        u_spi.write_at(event_ps[n - 1] + cycles(100), ADDR_CTRL, case_ctrl[0][n]);
        known_ctrl = case_ctrl[0][n];
        note($sformatf("CTRL 0x%04h from block %0d", case_ctrl[0][n], n));
      end

    // END
    wait_frames(frame_of_event(blocks - 1) + 16);
    expect_reg(ADDR_CTRL, case_ctrl[0][blocks - 1], 16'hFFFF, "CTRL");
    expect_reg(ADDR_BLOCK_COUNT, 16'(blocks), 16'hFFFF, "BLOCK_COUNT");
    expect_reg(ADDR_SLIP_LINK, 16'h0000, 16'hFFFF, "SLIP_LINK");
    expect_reg(ADDR_SLIP_REF, 16'h0000, 16'hFFFF, "SLIP_REF");
    expect_reg(ADDR_OVERRUN_COUNT, 16'h0000, 16'hFFFF, "OVERRUN_COUNT");
    report_timing(latency, block_cycles);
    final_output_check();
  endtask

  // FROZEN MODELS
  // This case is built here, because with every weight 0 and the models still at the zeros of
  // the memory clear the beamformed output is 0 and each cancelled microphone equals its
  // microphone. The models stay at zero while blocks 0 to 3 adapt on a silent reference, with
  // DELTA = 0 for a zero step denominator, and while blocks 4 to 23 run with ADAPT = 0. Block 24
  // is the first to adapt on a live reference, so block 25 is the first whose output moves.
  localparam int SILENT_BLOCKS = 4;
  localparam int FROZEN_LAST = 23;
  localparam int FROZEN_BLOCKS = FROZEN_LAST + 3;

  function automatic logic [15:0] test_sample(int index, int signal);
    logic [31:0] mix;
    mix = 32'(index) * 32'h9E3779B1 + 32'(signal) * 32'h85EBCA77;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 12);
    return {{3{mix[12]}}, mix[12:0]};
  endfunction

  // Blocks 0 to 2 carry extremes for the predictor fit, which cannot reach the outputs while the
  // reference is silent: a front block whose squares add up to 2^20 - 1 beside a silent rear,
  // full-scale alternation, then full-scale negative samples.
  function automatic logic [15:0] frozen_mic(int index, int signal);
    logic [15:0] spike [5] = '{16'd1023, 16'd45, 16'd4, 16'd2, 16'd1};
    int position;
    position = index % BLOCK_SAMPLES;
    case (index / BLOCK_SAMPLES)
      0: return (signal == 0 && position < 5) ? spike[position] : 16'h0000;
      1: return (position % 2 == 1) ? 16'h7FFF : 16'h8000;
      2: return 16'h8000;
      default: return test_sample(index, signal);
    endcase
  endfunction

  task automatic make_frozen_case(input int slot);
    case_name[slot] = "frozen";
    case_blocks[slot] = FROZEN_BLOCKS;
    case_has_alternative[slot] = 0;
    case_commits[slot] = 0;
    for (int i = 0; i < FROZEN_BLOCKS * BLOCK_SAMPLES; i++) begin
      case_mic[slot][i] = {frozen_mic(i, 0), frozen_mic(i, 1)};
      case_link[slot][i] = {test_sample(i, 2), test_sample(i, 3)};
      case_ref[slot][i] = (i < SILENT_BLOCKS * BLOCK_SAMPLES) ? 16'h0000 : test_sample(i, 4);
      case_expected[slot][i] = {16'h0000, case_mic[slot][i]};
      case_alternative[slot][i] = case_expected[slot][i];
    end
    case_config[slot][0] = 32'(CTRL_RESET);
    case_config[slot][1] = 32'(MU_RESET);
    case_config[slot][2] = 32'(MU_RESET);
    case_config[slot][3] = 32'h0000;
    for (int w = 0; w < WEIGHTS; w++)
      case_config[slot][4 + w] = '0;
  endtask

  task automatic run_frozen();
    bit ok;
    longint period;
    longint codec_start;
    longint ready;
    logic [15:0] value;
    logic [15:0] latency;
    logic [15:0] block_cycles;
    logic [15:0] frozen_cycles;
    logic [47:0] got;
    int first;
    int changed;
    make_frozen_case(0);
    power_up();
    period = bit_period(61035);
    reg_write(ADDR_IRQ_ENABLE, 16'h000F);

    // STREAMS AND PLAN
    ready = now_ps() + config_ps(0, 0) + 10000000;
    codec_start = now_ps() + 5 * 128 * period;
    if (codec_start + (4 + 15 * 128 + 31) * period < ready)
      codec_start = ready - (4 + 15 * 128 + 31) * period;
    codec_start += 371;
    core_released(0);
    find_phases(0, FROZEN_BLOCKS, codec_start, period, period, period, 1, ok);
    if (!ok)
      return;
    u_codec.stop_after(pair_frame[FROZEN_BLOCKS * BLOCK_SAMPLES - 1], 32);
    reset_checker();
    for (int n = 0; n < FROZEN_BLOCKS - 1; n++)
      add_bank(0, n, 1);
    first = frame_of_event(FROZEN_BLOCKS - 1);
    check_until_ps = u_host.bit_ps(first, -1) - 1;
    checker_running = 1;
    configure(0);
    if (now_ps() > event_ps[0] - cycles(200))
      fail("bench: the weights were not committed before block 0");

    // ADAPT CLEARED AFTER THE SILENT BLOCKS
    wait_until(event_ps[SILENT_BLOCKS - 2] + cycles(BLOCK_BOUND - 2000));
    report_timing(latency, block_cycles);
    u_spi.write_at(event_ps[SILENT_BLOCKS - 1] + cycles(100), ADDR_CTRL, 16'h0000);
    reg_write(ADDR_DELTA, DELTA_RESET);

    // ADAPT SET WHILE BLOCK 23 IS BUSY
    wait_until(event_ps[FROZEN_LAST - 1] + cycles(BLOCK_BOUND - 2000));
    report_timing(latency, frozen_cycles);
    u_spi.write_at(event_ps[FROZEN_LAST] + cycles(100), ADDR_CTRL, CTRL_RESET);
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_BUSY] !== 1'b1)
      fail($sformatf("bench: STATUS is 0x%04h after CTRL was written in block %0d, so the write missed BUSY",
                     value, FROZEN_LAST));

    // BLOCK 24 UPDATES
    wait_until(event_ps[FROZEN_LAST + 1] + cycles(BLOCK_BOUND - 2000));
    report_timing(latency, block_cycles);
    note($sformatf("BLOCK_CYCLES %0d with ADAPT = 0, %0d with ADAPT = 1", frozen_cycles, block_cycles));
    if (block_cycles <= frozen_cycles)
      fail($sformatf("BLOCK_CYCLES is %0d for block %0d, which runs its update and predictor fit, and %0d for block %0d, which does not",
                     block_cycles, FROZEN_LAST + 1, frozen_cycles, FROZEN_LAST - 1));

    // BLOCK 25 MOVES
    wait_frames(first + BLOCK_SAMPLES - 1);
    changed = 0;
    for (int i = 0; i < BLOCK_SAMPLES; i++) begin
      got = {u_host.beam[first + i], u_host.front[first + i], u_host.rear[first + i]};
      if (u_host.stray[first + i] || $isunknown(got) || got[47:32] !== 16'h0000)
        fail($sformatf("host frame %0d: %s, expected a beamformed output of 0 from weights of 0 and no other slot set",
                       first + i, show(got)));
      if (got[31:0] !== case_mic[0][(FROZEN_BLOCKS - 1) * BLOCK_SAMPLES + i])
        changed++;
    end
    note($sformatf("block %0d: %0d of 16 cancelled pairs differ from the microphones", FROZEN_BLOCKS - 1, changed));
    if (changed == 0)
      fail($sformatf("block %0d: every cancelled pair equals its microphones, so the update of block %0d changed no model",
                     FROZEN_BLOCKS - 1, FROZEN_LAST + 1));

    // COUNTERS
    expect_reg(ADDR_CTRL, CTRL_RESET, 16'hFFFF, "CTRL");
    expect_reg(ADDR_BLOCK_COUNT, 16'(FROZEN_BLOCKS), 16'hFFFF, "BLOCK_COUNT");
    expect_reg(ADDR_SLIP_LINK, 16'h0000, 16'hFFFF, "SLIP_LINK");
    expect_reg(ADDR_SLIP_REF, 16'h0000, 16'hFFFF, "SLIP_REF");
    expect_reg(ADDR_OVERRUN_COUNT, 16'h0000, 16'hFFFF, "OVERRUN_COUNT");
    expect_reg(ADDR_IRQ_STATUS, 16'h0001, 16'h000B, "IRQ_STATUS");   // SLIP may be set by repeats of the last bank
    final_output_check();
  endtask

  // REGISTERS AND SPI
  task automatic check_read_write(input logic [6:0] address, input logic [15:0] mask, input string name);
    logic [15:0] patterns [4] = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
    foreach (patterns[i]) begin
      reg_write(address, patterns[i]);
      expect_reg(address, patterns[i] & mask, 16'hFFFF, {name, " read after write"});
    end
  endtask

  task automatic check_read_only(input logic [6:0] address, input logic [15:0] expected, input string name);
    expect_reg(address, expected, 16'hFFFF, {name, " before a write"});
    reg_write(address, ~expected);
    expect_reg(address, expected, 16'hFFFF, {name, " after a write"});
  endtask

  task automatic check_reset_values(input string when);
    expect_reg(ADDR_ID, ID_VALUE, 16'hFFFF, {"ID ", when});
    expect_reg(ADDR_CTRL, CTRL_RESET, 16'hFFFF, {"CTRL ", when});
    expect_reg(ADDR_SOFT_RESET, 16'h0000, 16'hFFFF, {"SOFT_RESET ", when});
    expect_reg(ADDR_IRQ_STATUS, 16'h0000, 16'hFFFF, {"IRQ_STATUS ", when});
    expect_reg(ADDR_IRQ_ENABLE, 16'h0000, 16'hFFFF, {"IRQ_ENABLE ", when});
    expect_reg(ADDR_MU_FRONT, MU_RESET, 16'hFFFF, {"MU_FRONT ", when});
    expect_reg(ADDR_MU_REAR, MU_RESET, 16'hFFFF, {"MU_REAR ", when});
    expect_reg(ADDR_DELTA, DELTA_RESET, 16'hFFFF, {"DELTA ", when});
    expect_reg(ADDR_WEIGHT_ADDR, 16'h0000, 16'hFFFF, {"WEIGHT_ADDR ", when});
    expect_reg(ADDR_COMMIT, 16'h0000, 16'hFFFF, {"COMMIT ", when});
    expect_reg(ADDR_LATENCY, 16'h0000, 16'hFFFF, {"LATENCY ", when});
    expect_reg(ADDR_BLOCK_CYCLES, 16'h0000, 16'hFFFF, {"BLOCK_CYCLES ", when});
    expect_reg(ADDR_BLOCK_COUNT, 16'h0000, 16'hFFFF, {"BLOCK_COUNT ", when});
    expect_reg(ADDR_SLIP_LINK, 16'h0000, 16'hFFFF, {"SLIP_LINK ", when});
    expect_reg(ADDR_SLIP_REF, 16'h0000, 16'hFFFF, {"SLIP_REF ", when});
    expect_reg(ADDR_SLIP_OUT, 16'h0000, 16'hFFFF, {"SLIP_OUT ", when});
    expect_reg(ADDR_OVERRUN_COUNT, 16'h0000, 16'hFFFF, {"OVERRUN_COUNT ", when});
  endtask

  task automatic pulse_ports(input int count);
    fork
      u_codec.pulse(count);
      u_link.pulse(count);
      u_host.pulse(count);
    join
  endtask

  task automatic read_weight(input int index, output logic [31:0] value);
    logic [15:0] re;
    logic [15:0] im;
    reg_write(ADDR_WEIGHT_ADDR, 16'(index));
    reg_read(ADDR_WEIGHT_RE, re);
    reg_read(ADDR_WEIGHT_IM, im);
    value = {re, im};
    weight_address = (index + 1) % 128;
  endtask

  task automatic expect_weight(input int index, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_weight(index, value);
    if (value !== expected)
      fail($sformatf("%s: weight %0d reads 0x%08h, expected 0x%08h", what, index, value, expected));
  endtask

  // SPI READ DATA MARGIN
  // A read of ID must come just before, so that data loaded after the early edge 16 returns
  // 0xCA1F. The margin is then at least the guard of the read.
  task automatic read_guarded(input longint edge8_ps, input int guard, input logic [6:0] address,
                              input logic [15:0] expected, input string what);
    logic [15:0] value;
    if (expected === ID_VALUE)
      fail($sformatf("bench: %s expects 0x%04h, which a late read of ID also gives", what, expected));
    u_spi.guard_ps = cycles(guard);
    if (edge8_ps > 0)
      u_spi.read_at(edge8_ps, address, value);
    else
      reg_read(address, value);
    u_spi.guard_ps = cycles(read_guard);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%04h with edge 16 %0d core cycles early, expected 0x%04h",
                     what, address, value, guard, expected));
  endtask

  task automatic read_busy(input longint edge8_ps, input int index, input string what);
    logic [15:0] value;
    reg_write(ADDR_WEIGHT_ADDR, 16'(index));
    weight_address = index;
    reg_read(ADDR_ID, value);
    read_guarded(edge8_ps, read_guard + READ_GUARD_BUSY - READ_GUARD, ADDR_WEIGHT_RE, shadow[index][31:16], what);
  endtask

  // Edge 16 comes one core cycle earlier at each read until the data is late. Reads of ID and
  // of another register take turns, so a late read returns the value of the other one.
  task automatic measure_read_margin(input logic [6:0] address, input logic [15:0] expected,
                                     output int margin);
    logic [15:0] value;
    margin = 46;
    for (int guard = read_guard; guard < 46; guard++) begin
      reg_read(ADDR_ID, value);
      u_spi.guard_ps = cycles(guard);
      reg_read(address, value);
      u_spi.guard_ps = cycles(read_guard);
      if (value !== expected) begin
        margin = guard - 1;
        break;
      end
    end
  endtask

  task automatic run_registers();
    logic [15:0] value;
    logic [15:0] unused;
    int margin_weight;
    int margin_plain;

    // FIRST TRANSFER AFTER RST_N IS A WRITE
    rst_n = 0;
    #100;
    rst_n = 1;
    forget_settings();
    reg_write(ADDR_IRQ_ENABLE, 16'h000F);

    // WEIGHT WRITE DURING THE MEMORY CLEAR
    reg_write(ADDR_WEIGHT_IM, 16'h2222);
    reg_read(ADDR_STATUS, value);
    if (value !== 16'h000F)
      fail($sformatf("STATUS is 0x%04h during the memory clear with the bit clocks stopped, expected 0x000F", value));
    expect_irq(1, "WEIGHT_REFUSED enabled");
    wait_status(16'hFFFF, 16'h0007, 20000000, "memory clear with the bit clocks stopped");
    expect_reg(ADDR_IRQ_ENABLE, 16'h000F, 16'hFFFF, "IRQ_ENABLE written by the first transfer");
    expect_reg(ADDR_IRQ_STATUS, 16'h0008, 16'hFFFF, "IRQ_STATUS after a refused weight write");
    expect_reg(ADDR_WEIGHT_ADDR, 16'd1, 16'hFFFF, "WEIGHT_ADDR after a refused WEIGHT_IM write");
    expect_weight(0, 32'h0, "weight written during the memory clear");
    reg_write(ADDR_IRQ_STATUS, 16'h0000);
    expect_reg(ADDR_IRQ_STATUS, 16'h0008, 16'hFFFF, "IRQ_STATUS after writing 0");
    reg_write(ADDR_IRQ_STATUS, 16'h0008);
    expect_reg(ADDR_IRQ_STATUS, 16'h0000, 16'hFFFF, "IRQ_STATUS after writing 1");
    expect_irq(0, "IRQ_STATUS cleared");

    // RST_N PULSED DURING A WRITE, RELEASED AFTER EDGE 8
    reg_write(ADDR_CTRL, 16'h0000);
    reg_write(ADDR_MU_FRONT, 16'h1234);
    fork
      reg_write(ADDR_MU_REAR, 16'h4321);
      begin
        wait (u_spi.edge_count == 4);
        #10;
        rst_n = 0;
        wait (u_spi.edge_count == 8);
        #10;
        rst_n = 1;
      end
    join
    forget_settings();

    // RST_N PULSED DURING A READ: SPI_MISO STAYS LOW
    fork
      u_spi.transfer(32, {1'b0, ADDR_ID, 16'h0}, 0, unused);
      begin
        wait (u_spi.edge_count == 2);
        #10;
        rst_n = 0;
        wait (u_spi.edge_count == 8);
        #10;
        rst_n = 1;
      end
    join
    wait_status(16'hFFFF, 16'h0007, 20000000, "memory clear after rst_n");
    check_reset_values("after rst_n");
    expect_irq(0, "after rst_n");

    // READ AND WRITE ACCESS
    check_read_only(ADDR_ID, ID_VALUE, "ID");
    check_read_only(ADDR_STATUS, 16'h0007, "STATUS");
    check_read_only(ADDR_LATENCY, 16'h0000, "LATENCY");
    check_read_only(ADDR_BLOCK_CYCLES, 16'h0000, "BLOCK_CYCLES");
    check_read_only(ADDR_BLOCK_COUNT, 16'h0000, "BLOCK_COUNT");
    check_read_only(ADDR_SLIP_LINK, 16'h0000, "SLIP_LINK");
    check_read_only(ADDR_SLIP_REF, 16'h0000, "SLIP_REF");
    check_read_only(ADDR_SLIP_OUT, 16'h0000, "SLIP_OUT");
    check_read_only(ADDR_OVERRUN_COUNT, 16'h0000, "OVERRUN_COUNT");
    check_read_write(ADDR_CTRL, 16'h0001, "CTRL");
    check_read_write(ADDR_IRQ_ENABLE, 16'h000F, "IRQ_ENABLE");
    check_read_write(ADDR_MU_FRONT, 16'hFFFF, "MU_FRONT");
    check_read_write(ADDR_MU_REAR, 16'hFFFF, "MU_REAR");
    check_read_write(ADDR_DELTA, 16'hFFFF, "DELTA");
    check_read_write(ADDR_WEIGHT_ADDR, 16'h007F, "WEIGHT_ADDR");
    reg_write(ADDR_CTRL, CTRL_RESET);
    reg_write(ADDR_IRQ_ENABLE, 16'h0000);
    reg_write(ADDR_MU_FRONT, MU_RESET);
    reg_write(ADDR_MU_REAR, MU_RESET);
    reg_write(ADDR_DELTA, DELTA_RESET);
    for (int address = 7'h14; address < 128; address += 23) begin
      reg_write(7'(address), 16'hFFFF);
      expect_reg(7'(address), 16'h0000, 16'hFFFF, $sformatf("unlisted address 0x%02h", address));
    end
    reg_write(7'h7F, 16'hFFFF);
    expect_reg(7'h7F, 16'h0000, 16'hFFFF, "unlisted address 0x7F");
    expect_reg(ADDR_CTRL, CTRL_RESET, 16'hFFFF, "CTRL after writes to unlisted addresses");
    expect_reg(ADDR_IRQ_ENABLE, 16'h0000, 16'hFFFF, "IRQ_ENABLE after writes to unlisted addresses");

    // ADDRESS BITS 5 AND 6
    // The listed addresses with bit 5 or bit 6 set are unlisted, so a decoder that drops
    // either bit shows a register here.
    for (int address = 0; address <= int'(ADDR_OVERRUN_COUNT); address++)
      for (int high = 32; high <= 64; high += 32)
        reg_write(7'(address + high), 16'hFFFF);
    for (int address = 0; address <= int'(ADDR_OVERRUN_COUNT); address++)
      for (int high = 32; high <= 64; high += 32)
        expect_reg(7'(address + high), 16'h0000, 16'hFFFF, $sformatf("unlisted address 0x%02h", address + high));
    expect_reg(ADDR_CTRL, CTRL_RESET, 16'hFFFF, "CTRL after writes to 0x21 and 0x41");
    expect_reg(ADDR_SOFT_RESET, 16'h0000, 16'hFFFF, "SOFT_RESET after writes to 0x22 and 0x42");
    expect_reg(ADDR_IRQ_ENABLE, 16'h0000, 16'hFFFF, "IRQ_ENABLE after writes to 0x25 and 0x45");
    expect_reg(ADDR_MU_FRONT, MU_RESET, 16'hFFFF, "MU_FRONT after writes to 0x26 and 0x46");
    expect_reg(ADDR_MU_REAR, MU_RESET, 16'hFFFF, "MU_REAR after writes to 0x27 and 0x47");
    expect_reg(ADDR_DELTA, DELTA_RESET, 16'hFFFF, "DELTA after writes to 0x28 and 0x48");
    expect_reg(ADDR_WEIGHT_ADDR, 16'h005A, 16'hFFFF, "WEIGHT_ADDR after accesses to 0x2B and 0x4B");
    expect_reg(ADDR_COMMIT, 16'h0000, 16'hFFFF, "COMMIT after writes to 0x2C and 0x4C");

    // IRQ_STATUS IS WRITE ONE TO CLEAR
    reg_write(ADDR_IRQ_STATUS, 16'hFFFF);
    expect_reg(ADDR_IRQ_STATUS, 16'h0000, 16'hFFFF, "IRQ_STATUS written with ones while clear");

    // WEIGHT WINDOW
    reg_write(ADDR_WEIGHT_ADDR, 16'd5);
    reg_write(ADDR_WEIGHT_RE, 16'h1234);
    reg_write(ADDR_WEIGHT_IM, 16'h5678);
    expect_reg(ADDR_WEIGHT_ADDR, 16'd6, 16'hFFFF, "WEIGHT_ADDR after a WEIGHT_IM write");
    reg_write(ADDR_WEIGHT_RE, 16'h7777);
    expect_reg(ADDR_WEIGHT_RE, 16'h0000, 16'hFFFF, "WEIGHT_RE of weight 6, held but not written");
    expect_reg(ADDR_WEIGHT_ADDR, 16'd6, 16'hFFFF, "WEIGHT_ADDR after a WEIGHT_RE read");
    reg_write(ADDR_WEIGHT_ADDR, 16'd5);
    expect_reg(ADDR_WEIGHT_RE, 16'h1234, 16'hFFFF, "WEIGHT_RE of weight 5");
    expect_reg(ADDR_WEIGHT_ADDR, 16'd5, 16'hFFFF, "WEIGHT_ADDR after a WEIGHT_RE read");
    expect_reg(ADDR_WEIGHT_IM, 16'h5678, 16'hFFFF, "WEIGHT_IM of weight 5");
    expect_reg(ADDR_WEIGHT_ADDR, 16'd6, 16'hFFFF, "WEIGHT_ADDR after a WEIGHT_IM read");
    reg_write(ADDR_WEIGHT_ADDR, 16'd67);
    reg_write(ADDR_WEIGHT_RE, 16'h0ABC);
    reg_write(ADDR_WEIGHT_IM, 16'h0DEF);
    expect_weight(67, 32'h0ABC0DEF, "last weight");
    reg_write(ADDR_WEIGHT_ADDR, 16'd127);
    reg_write(ADDR_WEIGHT_RE, 16'h3333);
    reg_write(ADDR_WEIGHT_IM, 16'h4444);
    expect_reg(ADDR_WEIGHT_ADDR, 16'd0, 16'hFFFF, "WEIGHT_ADDR wrapping from 127");
    reg_write(ADDR_WEIGHT_ADDR, 16'd100);
    expect_reg(ADDR_WEIGHT_RE, 16'h0000, 16'hFFFF, "WEIGHT_RE at index 100");
    expect_weight(0, 32'h0, "weight 0 after a write at index 127");
    expect_weight(59, 32'h0, "weight 59 after a write at index 127");
    expect_weight(5, 32'h12345678, "weight 5 after a write at index 127");

    // READ DATA MARGIN AT EDGE 16
    reg_write(ADDR_WEIGHT_ADDR, 16'd5);
    measure_read_margin(ADDR_WEIGHT_RE, 16'h1234, margin_weight);
    measure_read_margin(ADDR_WEIGHT_ADDR, 16'd5, margin_plain);
    weight_address = 5;
    note($sformatf("SPI read data stable %0d core cycles before edge 16 for WEIGHT_RE, %0d for WEIGHT_ADDR",
                   margin_weight, margin_plain));
    $display("FIGURE spi_read_margin_cycles %0d", margin_weight < margin_plain ? margin_weight : margin_plain);
    if (margin_weight < read_guard + READ_GUARD_BUSY - READ_GUARD || margin_plain < read_guard + READ_GUARD_BUSY - READ_GUARD)
      fail($sformatf("SPI read data is stable only %0d core cycles before edge 16, expected at least %0d",
                     margin_weight < margin_plain ? margin_weight : margin_plain, read_guard + READ_GUARD_BUSY - READ_GUARD));

    // READ OF WEIGHT_IM CUT SHORT
    reg_write(ADDR_WEIGHT_ADDR, 16'd10);
    u_spi.transfer(12, {1'b0, ADDR_WEIGHT_IM, 16'h0}, 0, unused);
    expect_reg(ADDR_WEIGHT_ADDR, 16'd11, 16'hFFFF, "WEIGHT_ADDR after a WEIGHT_IM read cut after edge 12");
    u_spi.transfer(7, {1'b0, ADDR_WEIGHT_IM, 16'h0}, 0, unused);
    expect_reg(ADDR_WEIGHT_ADDR, 16'd11, 16'hFFFF, "WEIGHT_ADDR after a WEIGHT_IM read cut after edge 7");

    // WRITES CUT SHORT AND TRANSFERS WITH EXTRA CLOCKS
    u_spi.transfer(23, {1'b1, ADDR_CTRL, 16'h0000}, 0, unused);
    expect_reg(ADDR_CTRL, CTRL_RESET, 16'hFFFF, "CTRL after a write cut after edge 23");
    u_spi.transfer(30, {1'b1, ADDR_MU_FRONT, 16'h1357}, 0, unused);
    expect_reg(ADDR_MU_FRONT, 16'h1357, 16'hFFFF, "MU_FRONT after a write with 30 clocks");
    u_spi.transfer(40, {1'b0, ADDR_MU_FRONT, 16'h0}, 1, value);
    if (value !== 16'h1357)
      fail($sformatf("a read with 40 clocks returns 0x%04h, expected 0x1357", value));
    reg_write(ADDR_MU_FRONT, MU_RESET);

    // PORT ENDS RELEASED ON THE SECOND BIT CLOCK EDGE
    // The bit clocks have not run since rst_n, so every port is still in reset. The ports are
    // released and reset by rst_n once more, then by their soft resets, each time with the
    // clocks stopped.
    for (int round = 0; round < 2; round++) begin
      if (round > 0) begin
        rst_n = 0;
        #100;
        rst_n = 1;
        forget_settings();
        wait_status(16'hFFFF, 16'h0007, 20000000, "memory clear after rst_n with the bit clocks stopped");
      end
      expect_reg(ADDR_STATUS, 16'h0007, 16'hFFFF, "STATUS with the bit clocks stopped since rst_n");
      pulse_ports(1);
      expect_reg(ADDR_STATUS, 16'h0007, 16'hFFFF, "STATUS after one bit clock edge since rst_n");
      pulse_ports(1);
      expect_reg(ADDR_STATUS, 16'h0000, 16'hFFFF, "STATUS after two bit clock edges since rst_n");
    end
    reg_write(ADDR_SOFT_RESET, 16'h0007);
    expect_reg(ADDR_STATUS, 16'h0007, 16'hFFFF, "STATUS with the port soft resets set");
    reg_write(ADDR_SOFT_RESET, 16'h0000);
    expect_reg(ADDR_STATUS, 16'h0007, 16'hFFFF, "STATUS after the port soft resets are cleared, bit clocks stopped");
    pulse_ports(1);
    expect_reg(ADDR_STATUS, 16'h0007, 16'hFFFF, "STATUS after one bit clock edge since the soft resets");
    pulse_ports(1);
    expect_reg(ADDR_STATUS, 16'h0000, 16'hFFFF, "STATUS after two bit clock edges since the soft resets");

    // SOFT RESETS WITH THE BIT CLOCKS RUNNING
    u_codec.start(now_ps() + 1000, 244140);
    u_link.start(now_ps() + 1500, 244140);
    u_host.start(now_ps() + 2000, 244140);
    wait_status(16'hFFFF, 16'h0000, 5000000, "ports released once their bit clocks run");
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      reg_write(ADDR_SOFT_RESET, 16'(1 << bit_index));
      expect_reg(ADDR_SOFT_RESET, 16'(1 << bit_index), 16'hFFFF, "SOFT_RESET read back");
      expect_reg(ADDR_STATUS, 16'(1 << bit_index), 16'hFFFF, $sformatf("STATUS with soft reset bit %0d", bit_index));
      reg_write(ADDR_SOFT_RESET, 16'h0000);
      wait_status(16'hFFFF, 16'h0000, 5000000, $sformatf("release of soft reset bit %0d", bit_index));
    end
    reg_write(ADDR_SOFT_RESET, 16'h0008);
    expect_reg(ADDR_STATUS, 16'h000F, 16'hFFFF, "STATUS during a core reset");
    expect_weight(5, 32'h0, "weight read during a core reset");
    reg_write(ADDR_WEIGHT_ADDR, 16'd7);
    reg_write(ADDR_WEIGHT_RE, 16'h1111);
    reg_write(ADDR_WEIGHT_IM, 16'h1111);
    expect_reg(ADDR_IRQ_STATUS, 16'h0008, 16'hFFFF, "IRQ_STATUS after a weight write during a core reset");
    expect_reg(ADDR_STATUS, 16'h000F, 16'hFFFF, "STATUS while the core reset is held");
    expect_reg(ADDR_ID, ID_VALUE, 16'hFFFF, "ID before the release of a core reset");
    reg_write(ADDR_SOFT_RESET, 16'h0000);
    read_guarded(0, read_guard + READ_GUARD_BUSY - READ_GUARD, ADDR_WEIGHT_RE, 16'h0000,
                 "weight read early in the memory clear");
    wait_status(16'hFFFF, 16'h0000, 20000000, "memory clear after a core reset");
    expect_weight(5, 32'h0, "weight 5 after the memory clear");
    expect_weight(7, 32'h0, "weight 7 written during the core reset");
    reg_write(ADDR_IRQ_STATUS, 16'h0008);

    // COMMIT WITHOUT A BLOCK EVENT
    reg_write(ADDR_WEIGHT_ADDR, 16'd20);
    reg_write(ADDR_WEIGHT_RE, 16'h0102);
    reg_write(ADDR_WEIGHT_IM, 16'h0304);
    reg_write(ADDR_COMMIT, 16'h0001);
    expect_reg(ADDR_COMMIT, 16'h0001, 16'hFFFF, "COMMIT while pending");
    expect_reg(ADDR_STATUS, 16'h0010, 16'hFFFF, "STATUS while a commit is pending");
    reg_write(ADDR_COMMIT, 16'h0000);
    expect_reg(ADDR_COMMIT, 16'h0001, 16'hFFFF, "COMMIT after writing 0 while pending");
    expect_weight(20, 32'h01020304, "weight read while a commit is pending");
    reg_write(ADDR_WEIGHT_ADDR, 16'd20);
    reg_write(ADDR_WEIGHT_RE, 16'h0506);
    reg_write(ADDR_WEIGHT_IM, 16'h0708);
    expect_reg(ADDR_IRQ_STATUS, 16'h0008, 16'hFFFF, "IRQ_STATUS after a weight write while a commit is pending");
    expect_irq(0, "WEIGHT_REFUSED not enabled");
    reg_write(ADDR_IRQ_ENABLE, 16'h0008);
    expect_irq(1, "WEIGHT_REFUSED enabled");
    reg_write(ADDR_IRQ_ENABLE, 16'h0007);
    expect_irq(0, "WEIGHT_REFUSED masked again");
    expect_weight(20, 32'h01020304, "weight written while a commit is pending");
    reg_write(ADDR_IRQ_STATUS, 16'h0008);
    reg_write(ADDR_WEIGHT_ADDR, 16'd100);
    reg_write(ADDR_WEIGHT_IM, 16'h0909);
    expect_reg(ADDR_IRQ_STATUS, 16'h0000, 16'hFFFF, "IRQ_STATUS after a write at index 100 while a commit is pending");
    expect_reg(ADDR_WEIGHT_ADDR, 16'd101, 16'hFFFF, "WEIGHT_ADDR after a write at index 100");

    // COMMIT THROUGH A CORE RESET
    reg_write(ADDR_SOFT_RESET, 16'h0008);
    reg_write(ADDR_COMMIT, 16'h0001);
    reg_write(ADDR_SOFT_RESET, 16'h0000);
    wait_status(16'hFFFF, 16'h0000, 20000000, "memory clear after a core reset with a commit pending");
    expect_reg(ADDR_COMMIT, 16'h0000, 16'hFFFF, "COMMIT pending or written during a core reset");
    reg_write(ADDR_SOFT_RESET, 16'h0008);
    reg_write(ADDR_SOFT_RESET, 16'h0000);
    reg_write(ADDR_COMMIT, 16'h0001);
    expect_reg(ADDR_STATUS, 16'h0018, 16'hFFFF, "STATUS after a commit during the memory clear");
    wait_status(16'hFFFF, 16'h0010, 20000000, "memory clear with a commit written during it");
    expect_reg(ADDR_COMMIT, 16'h0001, 16'hFFFF, "COMMIT written during the memory clear");
    expect_reg(ADDR_IRQ_STATUS, 16'h0000, 16'hFFFF, "IRQ_STATUS after commits through core resets");
  endtask

  // PORT SOFT RESETS
  // Frames of a port that crossed after from and before end_ps.
  function automatic int crossings_between(int port, longint from, longint end_ps);
    int count;
    longint c;
    count = 0;
    for (int f = 0; f < FRAMES; f++) begin
      if (!port_sent(port, f))
        continue;
      c = port_bit(port, f, crossing_bit(port));
      if (c >= end_ps)
        break;
      if (c > from && received(port, f) == 1)
        count++;
    end
    return count;
  endfunction

  function automatic int banks_between(longint from, longint end_ps);
    int count;
    count = 0;
    for (int n = 0; n < plan_blocks; n++)
      if (event_ps[n] + cycles(LATENCY_SHARE) > from && event_ps[n] + cycles(LATENCY_BOUND) < end_ps)
        count++;
    return count;
  endfunction

  // The port end of the last window of a port, or the port's release after the core.
  function automatic longint last_release(int port);
    longint release_time;
    release_time = port_ready_ps[port];
    for (int w = 0; w < window_count; w++)
      if (window_port[w] == port)
        release_time = window_release_ps[w];
    return release_time;
  endfunction

  // SOFT_RESET holds the bits of every window that is open, so that windows can overlap. The
  // release write has its edge 24 0.5 ns after a port clock edge, two edges ahead of the
  // release edge.
  logic [3:0] soft_bits = '0;

  task automatic soft_reset_assert(input int window, input string what, input bit check = 1);
    int port;
    logic [15:0] value;
    port = window_port[window];
    soft_bits[port] = 1'b1;
    u_spi.write_at(window_assert_ps[window], ADDR_SOFT_RESET, 16'(soft_bits));
    if (!check)
      return;
    reg_read(ADDR_STATUS, value);
    if (value[port] !== 1'b1 || value[STATUS_CORE_RST] !== 1'b0)
      fail($sformatf("%s: STATUS is 0x%04h during the soft reset", what, value));
  endtask

  task automatic soft_reset_release(input int window, input string what);
    int port;
    logic [15:0] value;
    port = window_port[window];
    soft_bits[port] = 1'b0;
    u_spi.write_at(window_release_ps[window] - 2 * port_period(port) + 500, ADDR_SOFT_RESET, 16'(soft_bits));
    reg_read(ADDR_STATUS, value);
    if (value[3:0] !== soft_bits)
      fail($sformatf("%s: STATUS is 0x%04h after the release, with SOFT_RESET 0x%h", what, value, soft_bits));
  endtask

  task automatic soft_reset_port(input int window, input string what);
    soft_reset_assert(window, what);
    soft_reset_release(window, what);
  endtask

  task automatic add_port_window(input int port, input longint assert_edge, input int release_frame,
                                 input string what, output int count, output int banks);
    count = crossings_between(port, last_release(port), assert_edge);
    banks = banks_between(last_release(port), assert_edge);
    add_window(port, assert_edge, port_bit(port, release_frame, -1));
    make_plan(plan_slot, plan_blocks);
    note($sformatf("%s: %0d frames crossed since the port's release (toggle phase %0d)", what, count, count % 2));
    if (port == 2)
      note($sformatf("%s: %0d banks published since the port's release (toggle phase %0d)", what, banks, banks % 2));
  endtask

  // First frame of a port whose frame sync is sampled well after block event n, so that a
  // soft reset released on the edge before it holds the port through that event.
  function automatic int frame_after_event(int port, int n);
    int f;
    f = 0;
    while (port_bit(port, f, 0) <= event_ps[n] + plan_margin_ps + 3 * port_period(port))
      f++;
    return f;
  endfunction

  // The link and host resets hold their port across a block event, which then takes zeros
  // from that port, and are released on the edge before the first frame of the next block.
  // The next block then reads only frames written after the release, so the run does not
  // depend on what a soft reset does to the frames already in the buffer. The link resets
  // have their edge 24 just after the event of the block before, 3 core cycles after its
  // capture (taking hold before its first buffer read) and 16 cycles after it (in the middle
  // of its buffer reads). That block must still read both contralateral signals whole.
  task automatic run_port_resets();
    bit ok;
    longint period;
    longint codec_start;
    longint release_time;
    int frame;
    int windows [6];
    int crossed [6];
    int banks [6];
    load_case(0, "resets", ok);
    if (!ok)
      return;
    if (case_blocks[0] < 6) begin
      fail("case resets: needs 6 blocks");
      return;
    end
    power_up();
    period = bit_period(61035);

    // TRAFFIC, THEN RST_N DURING THE FIRST BLOCK
    // The host frames are moved 68 bits late, so that a host release after a block event
    // comes about 600 core cycles later and leaves room for the link and codec writes.
    codec_start = now_ps() + 2000000 + 371;
    start_streams(codec_start, period, period, period, 48 * period + period / 3, 68 * period);
    release_time = u_codec.bit_ps(16, -3) + 500;
    wait_until(release_time - 200000);
    rst_n = 0;
    wait_until(release_time);
    rst_n = 1;
    forget_settings();

    // PLAN WITH TWO SOFT RESETS OF EACH PORT, ONE AT EACH TOGGLE PHASE
    core_released(release_time);
    for (int port = 0; port < 3; port++)
      port_ready_ps[port] = release_edge(port, release_time);
    make_plan(0, 6);
    if (plan_errors > 0)
      return;
    windows[0] = window_count;
    add_port_window(2, u_host.bit_ps(frame_of_event(0) + 5, 40), frame_after_event(2, 1), "host soft reset 1",
                    crossed[0], banks[0]);
    windows[1] = window_count;
    add_port_window(0, event_ps[1] + 60 * period, pair_frame[2 * BLOCK_SAMPLES - 1] + 3, "codec soft reset 1",
                    crossed[1], banks[1]);
    windows[2] = window_count;
    add_port_window(1, event_ps[1] + cycles(RESET_AFTER_EVENT), frame_after_event(1, 2), "link soft reset 1",
                    crossed[2], banks[2]);
    frame = frame_of_event(2) + 5;
    if (crossings_between(2, last_release(2), u_host.bit_ps(frame, 40)) % 2 == crossed[0] % 2)
      frame++;
    windows[3] = window_count;
    add_port_window(2, u_host.bit_ps(frame, 40), frame_after_event(2, 3), "host soft reset 2", crossed[3], banks[3]);
    windows[4] = window_count;
    add_port_window(1, event_ps[3] + cycles(16), frame_after_event(1, 4), "link soft reset 2", crossed[4], banks[4]);
    windows[5] = window_count;
    add_port_window(0, event_ps[4] + 80 * period, pair_frame[5 * BLOCK_SAMPLES - 1] + 2, "codec soft reset 2",
                    crossed[5], banks[5]);
    if (plan_errors > 0)
      return;
    // Both link resets come just after a block event, which always leaves an even count of link
    // frames. The link receiver is the codec's, whose resets take both phases.
    if (crossed[0] % 2 == crossed[3] % 2 || banks[0] % 2 == banks[3] % 2 || crossed[1] % 2 == crossed[5] % 2)
      fail("bench: the soft resets of the codec and host ports do not cover both toggle phases");
    u_codec.stop_after(pair_frame[6 * BLOCK_SAMPLES - 1], 32);
    reset_checker();
    for (int n = 0; n < 6; n++)
      add_bank(0, n, n != 1 && n != 3);
    add_quiet(window_assert_ps[windows[0]], window_release_ps[windows[0]]);
    add_quiet(window_assert_ps[windows[3]], window_release_ps[windows[3]]);
    checker_running = 1;

    // FIRST TRANSFER AFTER RST_N, THEN THE SETTINGS
    reg_write(ADDR_IRQ_ENABLE, 16'h000F);
    wait_status(16'h0008, 16'h0000, 20000000, "memory clear after rst_n");
    configure(0);
    if (now_ps() > event_ps[0] - cycles(200))
      fail("bench: the weights were not committed before block 0");

    // SOFT RESETS IN TIME ORDER
    // The host is released about 600 core cycles after block event 1, after the link and codec
    // resets have been set, so the codec reset is not read back until then.
    soft_reset_assert(windows[0], "host soft reset 1");
    soft_reset_assert(windows[2], "link soft reset 1 just after block event 1");
    soft_reset_assert(windows[1], "codec soft reset 1", 0);
    soft_reset_release(windows[0], "host soft reset 1");
    soft_reset_release(windows[1], "codec soft reset 1");
    soft_reset_release(windows[2], "link soft reset 1");
    expect_reg(ADDR_SLIP_LINK, 16'h0000, 16'hFFFF, "SLIP_LINK after a link soft reset");
    wait_frames(frame_of_event(2) - 1);
    if (output_slips == 0)
      fail("bench: no output slip before the second host reset, so its clearing of SLIP_OUT is unchecked");
    expect_reg(ADDR_SLIP_OUT, 16'(output_slips), 16'hFFFF, "SLIP_OUT after codec frames lost to a codec soft reset");
    soft_reset_assert(windows[3], "host soft reset 2");
    soft_reset_assert(windows[4], "link soft reset 2 during the buffer reads of block 3");
    soft_reset_release(windows[3], "host soft reset 2");
    expect_reg(ADDR_SLIP_OUT, 16'h0000, 16'hFFFF, "SLIP_OUT after a host soft reset");
    expect_reg(ADDR_SLIP_REF, 16'h0000, 16'hFFFF, "SLIP_REF after a host soft reset");
    soft_reset_release(windows[4], "link soft reset 2");
    soft_reset_port(windows[5], "codec soft reset 2");

    // END
    wait_frames(frame_of_event(5) + 16);
    expect_reg(ADDR_BLOCK_COUNT, 16'd6, 16'hFFFF, "BLOCK_COUNT");
    expect_reg(ADDR_IRQ_STATUS, 16'h0005, 16'hFFFF, "IRQ_STATUS at the end");
    expect_irq(1, "COMMIT_DONE and SLIP enabled");
    final_output_check();
  endtask

  // CORE SOFT RESET IN MID-UPDATE, LINK CLOCK STOPPED
  task automatic run_core_reset();
    bit ok;
    longint period;
    longint codec_start;
    longint ready;
    longint target;
    longint release_write;
    int frame;
    logic [15:0] value;
    logic [15:0] latency;
    logic [15:0] block_cycles;
    load_case(0, "resets", ok);
    if (!ok)
      return;
    load_case(1, "core_reset", ok);
    if (!ok)
      return;
    power_up();
    period = bit_period(61035);
    reg_write(ADDR_IRQ_ENABLE, 16'h0001);

    // FIRST SEGMENT
    ready = now_ps() + config_ps(0, 0) + 10000000;
    codec_start = now_ps() + 5 * 128 * period;
    if (codec_start + (4 + 15 * 128 + 31) * period < ready)
      codec_start = ready - (4 + 15 * 128 + 31) * period;
    codec_start += 371;
    core_released(0);
    find_phases(0, 2, codec_start, period, period, period, 1, ok);
    if (!ok)
      return;
    reset_checker();
    add_banks(1);
    checker_running = 1;
    configure(0);
    if (now_ps() > event_ps[0] - cycles(200))
      fail("bench: the weights were not committed before block 0");
    wait_until(event_ps[0] + cycles(BLOCK_BOUND - 600));
    report_timing(latency, block_cycles);
    if (block_cycles < latency + 100)
      fail($sformatf("bench: the update lasts %0d cycles, too short to reset the core in it", block_cycles - latency));

    // CORE RESET IN THE UPDATE OF BLOCK 1, LINK CLOCK STOPPED
    target = event_ps[1] + cycles((longint'(latency) + longint'(block_cycles)) / 2);
    u_link.stop(target - 3000000);
    u_spi.read_at(target - u_spi.edge_offset_ps(24) - u_spi.length_ps(32) + u_spi.edge_offset_ps(8) - 10000,
                  ADDR_STATUS, value);
    if (value[STATUS_BUSY] !== 1'b1)
      fail($sformatf("STATUS is 0x%04h just before the core reset, BUSY expected", value));
    u_spi.write_at(target, ADDR_SOFT_RESET, 16'h0008);
    expect_reg(ADDR_STATUS, 16'h000F, 16'h000F, "STATUS during a core reset");
    expect_weight(0, 32'h0, "weight read during a core reset");

    // RELEASE WITH THE MEMORY CLEAR BETWEEN TWO CODEC PAIRS
    frame = u_codec.frame_from(now_ps() + 6000000);
    release_write = u_codec.bit_ps(frame, 31) + plan_margin_ps - cycles(400);
    core_released(release_write + cycles(ASSERT_CYCLES / 2));
    port_ready_ps[0] = release_edge(0, release_write + cycles(ASSERT_CYCLES));
    port_ready_ps[1] = NEVER;
    port_ready_ps[2] = release_edge(2, release_write + cycles(ASSERT_CYCLES));
    make_plan(1, 2);
    if (plan_errors > 0)
      return;
    u_codec.stop_after(pair_frame[2 * BLOCK_SAMPLES - 1], 32);
    add_quiet(target, release_write + cycles(ASSERT_CYCLES));
    add_banks(1);
    u_spi.write_at(release_write, ADDR_SOFT_RESET, 16'h0000);
    forget_weights();
    wait_status(16'h0008, 16'h0000, 20000000, "memory clear after a core reset");

    // FIRST ACCESS AFTER THE CLEAR: THE WEIGHTS
    write_weights(1, 0, 0, WEIGHTS - 1);
    reg_write(ADDR_COMMIT, 16'h0001);
    if (now_ps() > event_ps[0] - cycles(200))
      fail("bench: the weights were not committed before block 0 after the core reset");
    expect_reg(ADDR_STATUS, 16'h0012, 16'hFFFF, "STATUS after the clear, link clock stopped");
    expect_reg(ADDR_IRQ_STATUS, 16'h0001, 16'hFFFF, "IRQ_STATUS kept through a core reset");
    clear_irq(16'h0001);
    expect_reg(ADDR_SLIP_LINK, 16'h0000, 16'hFFFF, "SLIP_LINK after a core reset");
    expect_reg(ADDR_SLIP_REF, 16'h0000, 16'hFFFF, "SLIP_REF after a core reset");
    expect_reg(ADDR_SLIP_OUT, 16'h0000, 16'hFFFF, "SLIP_OUT after a core reset");
    expect_reg(ADDR_OVERRUN_COUNT, 16'h0000, 16'hFFFF, "OVERRUN_COUNT after a core reset");
    expect_reg(ADDR_BLOCK_COUNT, 16'h0000, 16'hFFFF, "BLOCK_COUNT after a core reset");
    expect_reg(ADDR_LATENCY, 16'h0000, 16'hFFFF, "LATENCY before the first block after a core reset");
    expect_reg(ADDR_BLOCK_CYCLES, 16'h0000, 16'hFFFF, "BLOCK_CYCLES before the first block after a core reset");

    // END
    wait_until(event_ps[0] + cycles(3000));
    expect_reg(ADDR_COMMIT, 16'h0000, 16'h0001, "COMMIT after block 0 of the second segment");
    expect_irq(1, "COMMIT_DONE after the core reset");
    wait_frames(frame_of_event(1) + 16);
    final_output_check();
  endtask

  // FRAME SLIPS
  task automatic run_slip();
    bit ok;
    longint period;
    longint codec_start;
    longint ready;
    logic [15:0] value;
    int last;
    load_case(0, "slip", ok);
    if (!ok)
      return;
    power_up();
    period = bit_period(61035);
    reg_write(ADDR_IRQ_ENABLE, 16'h0004);

    // LINK 1/40 SLOW, HOST 1/20 FAST
    ready = now_ps() + config_ps(0, 0) + 10000000;
    codec_start = now_ps() + 5 * 128 * period;
    if (codec_start + (4 + 15 * 128 + 31) * period < ready)
      codec_start = ready - (4 + 15 * 128 + 31) * period;
    codec_start += 371;
    core_released(0);
    find_phases(0, case_blocks[0], codec_start, period, period + period / 40, period - period / 20, 0, ok);
    if (!ok)
      return;
    note($sformatf("plan: %0d link slips and %0d reference slips expected", link_slips, ref_slips));
    if (link_slips == 0 || ref_slips == 0)
      fail("bench: the slip run plans no link or no reference slip");
    last = pair_frame[case_blocks[0] * BLOCK_SAMPLES - 1];
    u_codec.stop_after(last, 32);
    reset_checker();
    add_banks(1);
    checker_running = 1;
    configure(0);
    if (now_ps() > event_ps[0] - cycles(200))
      fail("bench: the weights were not committed before block 0");

    // FIRST SLIP RAISES THE INTERRUPT
    wait_until(event_ps[case_blocks[0] - 1] + cycles(BLOCK_BOUND - 600));
    expect_reg(ADDR_SLIP_LINK, 16'(link_slips), 16'hFFFF, "SLIP_LINK");
    expect_reg(ADDR_SLIP_REF, 16'(ref_slips), 16'hFFFF, "SLIP_REF");
    expect_reg(ADDR_IRQ_STATUS, 16'h0004, 16'h0004, "IRQ_STATUS.SLIP");
    expect_irq(1, "SLIP enabled");
    expect_reg(ADDR_BLOCK_COUNT, 16'(case_blocks[0]), 16'hFFFF, "BLOCK_COUNT");
    check_output_slips(frame_of_event(case_blocks[0] - 1) + 17, "host frames 1/20 fast");
    final_output_check();
    run_codec_gap();
  endtask

  // BEAMFORMER WEIGHTS
  // Cut-short reads of WEIGHT_IM, one every 60 core cycles, issue weight reads around the
  // beamformer pass, which the ports cannot see. WEIGHT_ADDR must count every one.
  task automatic probe_reads(input longint first_edge8, input int count, input int index);
    logic [15:0] unused;
    reg_write(ADDR_WEIGHT_ADDR, 16'(index));
    u_spi.wait_start(first_edge8, 8);
    for (int i = 0; i < count; i++)
      u_spi.transfer(8, {1'b0, ADDR_WEIGHT_IM, 16'h0}, 0, unused);
    expect_reg(ADDR_WEIGHT_ADDR, 16'((index + count) % 128), 16'hFFFF, "WEIGHT_ADDR after weight reads during a block");
    weight_address = (index + count) % 128;
  endtask

  task automatic run_weights();
    bit ok;
    longint period;
    longint codec_start;
    longint ready;
    longint start;
    logic [15:0] value;
    logic [15:0] latency;
    logic [15:0] block_cycles;
    logic [31:0] weight;
    int first;
    int blocks;
    load_case(0, "weights", ok);
    if (!ok)
      return;
    blocks = case_blocks[0];
    if (case_commits[0] != 2 || commit_block(0, 1) != 2 || commit_block(0, 2) != 4 || blocks < 8
        || !case_has_alternative[0]) begin
      fail("case weights: needs 8 blocks, commit.hex with sets for blocks 2 and 4, and expect_alt.hex");
      return;
    end
    power_up();
    period = bit_period(61035);
    reg_write(ADDR_IRQ_ENABLE, 16'h0008);

    // SET A BEFORE BLOCK 0
    ready = now_ps() + config_ps(0, 0) + 10000000;
    codec_start = now_ps() + 5 * 128 * period;
    if (codec_start + (4 + 15 * 128 + 31) * period < ready)
      codec_start = ready - (4 + 15 * 128 + 31) * period;
    codec_start += 371;
    core_released(0);
    find_phases(0, blocks, codec_start, period, period, period, 1, ok);
    if (!ok)
      return;
    u_codec.stop_after(pair_frame[blocks * BLOCK_SAMPLES - 1], 32);
    reset_checker();
    add_banks(1);
    checker_running = 1;
    configure(0);
    if (now_ps() > event_ps[0] - cycles(200))
      fail("bench: the weights were not committed before block 0");
    wait_until(event_ps[0] + cycles(BLOCK_BOUND - 600));
    report_timing(latency, block_cycles);
    clear_irq(16'h000F);

    // SET B WRITTEN ACROSS BLOCK EVENT 1, COMMITTED FOR BLOCK 2
    start = event_ps[1] - (weight_writes(0, 1) * u_spi.length_ps(24)) / 2;
    if (weight_writes(0, 1) < 8)
      fail("case weights: set B must differ from set A in at least 4 weights");
    wait_until(start);
    write_weights(0, 1, 0, WEIGHTS - 1);
    if (now_ps() < event_ps[1] + cycles(500))
      fail("bench: the writes of set B did not last past block event 1");
    reg_write(ADDR_COMMIT, 16'h0001);
    expect_reg(ADDR_STATUS, 16'h0010, 16'h0010, "STATUS.COMMIT_PENDING after a commit");
    expect_reg(ADDR_COMMIT, 16'h0001, 16'hFFFF, "COMMIT while pending");

    // WRITE REFUSED WHILE THE COMMIT IS PENDING
    for (first = 0; first < WEIGHTS && case_weight(0, 1, first) === case_weight(0, 0, first); first++);
    reg_write(ADDR_WEIGHT_ADDR, 16'(first));
    reg_write(ADDR_WEIGHT_RE, ~shadow[first][31:16]);
    reg_write(ADDR_WEIGHT_IM, ~shadow[first][15:0]);
    weight_address = first + 1;
    expect_reg(ADDR_WEIGHT_ADDR, 16'(first + 1), 16'hFFFF, "WEIGHT_ADDR after a refused write");
    expect_reg(ADDR_IRQ_STATUS, 16'h0008, 16'hFFFF, "IRQ_STATUS after a write while a commit is pending");
    expect_irq(1, "WEIGHT_REFUSED enabled");
    expect_weight(first, shadow[first], "weight written while a commit is pending");
    clear_irq(16'h0008);
    expect_irq(0, "WEIGHT_REFUSED cleared");
    if (now_ps() > event_ps[2] - cycles(200))
      fail("bench: the commit of set B was not finished before block event 2");

    // WEIGHT READ DURING THE COMMIT COPY OF BLOCK 2
    read_busy(event_ps[2] + cycles(20), 0, "weight read during the commit copy");

    // SET C, WRITTEN WHILE BLOCK 3 RUNS ITS BEAMFORMER
    wait_until(event_ps[2] + cycles(3000));
    expect_reg(ADDR_COMMIT, 16'h0000, 16'hFFFF, "COMMIT after block event 2");
    expect_reg(ADDR_IRQ_STATUS, 16'h0001, 16'hFFFF, "IRQ_STATUS after the commit of set B");
    clear_irq(16'h0001);
    u_spi.wait_start(event_ps[3] + cycles(longint'(latency) - 450), 24);
    write_weights(0, 2, 0, WEIGHTS - 1);

    // COMMIT MEETING BLOCK EVENT 4
    u_spi.write_at(event_ps[4] + cycles(2), ADDR_COMMIT, 16'h0001);

    // WEIGHT READ DURING THE BEAMFORMER PASS OF BLOCK 4
    read_busy(event_ps[4] + cycles(longint'(latency) - 150), 40, "weight read during the beamformer pass of block 4");
    wait_until(event_ps[5] + cycles(3000));
    expect_reg(ADDR_COMMIT, 16'h0000, 16'hFFFF, "COMMIT after block event 5");
    expect_reg(ADDR_IRQ_STATUS, 16'h0001, 16'hFFFF, "IRQ_STATUS after the commit of set C");

    // WEIGHT READS ACROSS THE BEAMFORMER PASS OF BLOCKS 6 AND 7
    for (int n = 6; n < 8; n++) begin
      first = 17 * (n - 6) + 3;
      probe_reads(event_ps[n] + cycles(longint'(latency) - 320 + 30 * (n - 6)), 6, first);
      for (int w = first; w < first + 6; w++)
        expect_weight(w, shadow[w], "weight read back after the reads during a block");
    end

    // END
    wait_frames(frame_of_event(blocks - 1) + 16);
    expect_reg(ADDR_BLOCK_COUNT, 16'(blocks), 16'hFFFF, "BLOCK_COUNT");
    final_output_check();
    run_latency_range();
  endtask

  // OVERRUN
  // Restarts the three streams at a new bit period after a core reset, with the codec held
  // back until the weights are committed again.
  task automatic overrun_segment(input int blocks, input longint period, input string what);
    bit ok;
    longint codec_start;
    longint release_write;
    longint ready;
    u_codec.stop(now_ps() + 1000);
    u_link.stop(now_ps() + 1000);
    u_host.stop(now_ps() + 1000);
    reg_write(ADDR_SOFT_RESET, 16'h0008);
    add_quiet(now_ps() - u_spi.length_ps(24), NEVER);
    reg_write(ADDR_SOFT_RESET, 16'h0000);
    release_write = now_ps();
    forget_weights();
    wait_status(16'h000F, 16'h0007, 20000000, "memory clear with the bit clocks stopped");
    quiet_to_ps[quiet_count - 1] = now_ps();
    ready = now_ps() + config_ps(0, 0) + 2000000;
    codec_start = ready + 5 * 128 * period + 371;
    core_released(release_write);
    find_phases(0, blocks, codec_start, period, period, period, 0, ok);
    u_codec.stop_after(pair_frame[blocks * BLOCK_SAMPLES - 1], 32);
    write_weights(0, 0, 0, WEIGHTS - 1);
    reg_write(ADDR_COMMIT, 16'h0001);
    if (now_ps() > event_ps[0] - cycles(200))
      fail($sformatf("bench: the weights were not committed before block 0 (%s)", what));
  endtask

  // After a core reset, two blocks run at the nominal rate with the host frames placed from the
  // LATENCY of an earlier block: a frame of block 0 is loaded on the edge that the earliest load
  // predicts, and the host bit period is 1/2048 short, so that the same frame of block 1 is
  // loaded one bit period before its earliest load. The first must carry sample 0 and the
  // second must not, which holds the figure of the sustained run to the port within one bit.
  task automatic bracket_earliest_load(input logic [15:0] latency_seen);
    longint period;
    longint host_period;
    longint release_write;
    longint codec_start;
    longint capture;
    longint load;
    longint host_start;
    logic [15:0] latency [2];
    int first;
    int frame;
    period = bit_period(244140);
    host_period = period - period / 2048;

    // CORE RESET WITH THE BIT CLOCKS STOPPED
    u_codec.stop(now_ps() + 1000);
    u_link.stop(now_ps() + 1000);
    u_host.stop(now_ps() + 1000);
    reg_write(ADDR_SOFT_RESET, 16'h0008);
    add_quiet(now_ps() - u_spi.length_ps(24), NEVER);
    reg_write(ADDR_SOFT_RESET, 16'h0000);
    release_write = now_ps();
    forget_weights();
    wait_status(16'h000F, 16'h0007, 20000000, "memory clear with the bit clocks stopped");
    quiet_to_ps[quiet_count - 1] = now_ps();

    // STREAMS
    // The toggle is placed half a host bit period before a host edge, to stay clear of the
    // one-cycle spread of the block event.
    codec_start = now_ps() + config_ps(0, 0) + 2000000 + 5 * 128 * period + 371;
    u_codec.start(codec_start, period);
    u_link.start(link_start_for(codec_start, period, period, (25 * period) / 3, 4), period);
    capture = u_codec.bit_ps(BLOCK_SAMPLES - 1, 31);
    load = capture + cycles(6 + longint'(latency_seen)) + host_period / 2 + 2 * host_period;
    frame = 0;
    do begin
      host_start = load - (3 + 128 * longint'(frame)) * host_period;
      frame++;
    end while (host_start > codec_start - 4 * 128 * host_period);
    u_host.start(host_start, host_period);
    core_released(release_write);
    for (int port = 0; port < 3; port++)
      port_ready_ps[port] = release_edge(port, now_ps());
    make_plan(0, 2);
    if (plan_errors > 0)
      return;
    if (event_ps[0] != capture)
      fail("bench: block 0 of the latency check does not end with codec frame 15");
    u_codec.stop_after(pair_frame[2 * BLOCK_SAMPLES - 1], 32);
    first = bank_count;
    add_bank(0, 0, 1);
    add_bank(0, 1, 1);
    write_weights(0, 0, 0, WEIGHTS - 1);
    reg_write(ADDR_COMMIT, 16'h0001);
    if (now_ps() > event_ps[0] - cycles(200))
      fail("bench: the weights were not committed before block 0 of the latency check");

    // LATENCY OF BOTH BLOCKS
    for (int n = 0; n < 2; n++) begin
      wait_until(event_ps[n] + cycles(LATENCY_BOUND + 200));
      read_latency(latency[n]);
    end
    wait_bank(first + 1, 200000000);
    for (int n = 0; n < 2; n++) begin
      check_earliest_load(first + n, n, latency[n], "latency check");
      note($sformatf("latency check: block %0d, LATENCY %0d, earliest host load %0d core cycles after the capture, sample 0 in a frame loaded %0.1f cycles after it",
                     n, latency[n], earliest_load_cycles(n, latency[n]),
                     bank_first[first + n] < 0 ? 0.0 : real'(u_host.bit_ps(bank_first[first + n], -1) - event_ps[n]) / clk_ps));
    end
    if (bank_first[first] < 0 || bank_first[first + 1] < 1)
      return;
    if (u_host.bit_ps(bank_first[first], -1) != earliest_load_ps(0, latency[0]))
      fail("bench: the host frame of block 0 in the latency check is not loaded on the earliest edge");
    if (u_host.bit_ps(bank_first[first + 1] - 1, -1) != earliest_load_ps(1, latency[1]) - host_period)
      fail("bench: the host frame of block 1 in the latency check is not loaded one bit period before the earliest edge");
  endtask

  task automatic wait_bank(input int bank, input longint limit_ps);
    longint limit;
    limit = now_ps() + limit_ps;
    while (bank_first[bank] < 0 && now_ps() < limit)
      #1000;
  endtask

  task automatic run_overrun();
    bit ok;
    longint period;
    longint codec_start;
    longint ready;
    longint fast;
    logic [15:0] value;
    logic [15:0] latency;
    logic [15:0] block_cycles;
    logic [15:0] count;
    int first;
    load_case(0, "overrun", ok);
    if (!ok)
      return;
    if (case_blocks[0] < 3) begin
      fail("case overrun: needs 3 blocks");
      return;
    end
    power_up();
    period = bit_period(61035);
    reg_write(ADDR_IRQ_ENABLE, 16'h0002);

    // ONE BLOCK AT FOUR TIMES THE RATE, TO MEASURE THE BLOCK
    ready = now_ps() + config_ps(0, 0) + 10000000;
    codec_start = now_ps() + 5 * 128 * period;
    if (codec_start + (4 + 15 * 128 + 31) * period < ready)
      codec_start = ready - (4 + 15 * 128 + 31) * period;
    codec_start += 371;
    core_released(0);
    find_phases(0, 1, codec_start, period, period, period, 1, ok);
    if (!ok)
      return;
    u_codec.stop_after(pair_frame[BLOCK_SAMPLES - 1], 32);
    reset_checker();
    add_banks(1);
    checker_running = 1;
    configure(0);
    wait_until(event_ps[0] + cycles(BLOCK_BOUND - 600));
    report_timing(latency, block_cycles);
    wait_frames(frame_of_event(0) + 16);
    expect_reg(ADDR_OVERRUN_COUNT, 16'h0000, 16'hFFFF, "OVERRUN_COUNT at four times the rate");

    // EARLIEST HOST LOAD FROM BOTH SIDES, AT THE NOMINAL RATE
    bracket_earliest_load(latency);

    // BLOCKS EVERY 0.85 BLOCK_CYCLES: BLOCKS 1 AND 2 WAIT
    fast = (85 * longint'(block_cycles) * clk_ps) / (100 * 2048);
    note($sformatf("overrun: bit period %0.3f ns, a block every %0d core cycles", fast / 1000.0,
                   (2048 * fast) / clk_ps));
    overrun_segment(3, fast, "blocks that wait");
    first = bank_count;
    add_bank(0, 0, 1);
    add_bank(0, 1, 0);
    add_bank(0, 2, 0);
    wait_until(event_ps[2] + cycles(3 * longint'(block_cycles)));
    expect_reg(ADDR_OVERRUN_COUNT, 16'd2, 16'hFFFF, "OVERRUN_COUNT after two blocks that waited");
    expect_reg(ADDR_IRQ_STATUS, 16'h0002, 16'h0002, "IRQ_STATUS.OVERRUN");
    expect_irq(1, "OVERRUN enabled");
    clear_irq(16'h0002);
    expect_irq(0, "OVERRUN cleared");
    wait_bank(first + 2, 20000000);
    if (bank_first[first + 2] >= 0)
      wait_frames(bank_first[first + 2] + 16);

    // BLOCKS EVERY 0.4 BLOCK_CYCLES: BLOCK 1 WAITS, BLOCK 2 IS DROPPED
    fast = (40 * longint'(block_cycles) * clk_ps) / (100 * 2048);
    overrun_segment(3, fast, "a dropped block");
    reg_read(ADDR_BLOCK_COUNT, count);
    add_bank(0, 0, 1);
    check_until_ps = event_ps[0] + cycles((9 * (longint'(block_cycles) + longint'(latency))) / 10);
    wait_until(event_ps[2] + cycles(3 * longint'(block_cycles)));
    expect_reg(ADDR_OVERRUN_COUNT, 16'd2, 16'hFFFF, "OVERRUN_COUNT after a block that waited and one dropped");
    expect_reg(ADDR_BLOCK_COUNT, count + 16'd2, 16'hFFFF, "BLOCK_COUNT after a dropped block");
    expect_reg(ADDR_IRQ_STATUS, 16'h0002, 16'h0002, "IRQ_STATUS.OVERRUN after a dropped block");
    final_output_check();
  endtask

  // FRAMING
  // Every port sends data without a frame sync for 36 bit periods before its first frame,
  // and one frame of each port comes without its frame sync. The host stream starts late, so
  // block 0 reads six reference frames that were never written. The host port is then reset
  // after an odd number of banks and must send zeros and count no slip. A second segment
  // after a core reset has reference frames cross while the output banks are written.
  task automatic run_framing();
    bit ok;
    longint period;
    longint codec_start;
    longint ready;
    logic [15:0] latency;
    logic [15:0] block_cycles;
    longint release_write;
    longint host_period;
    longint host_start;
    int blocks;
    int last;
    load_case(0, "quiet", ok);
    if (!ok)
      return;
    blocks = case_blocks[0];
    if (blocks % 2 == 0) begin
      fail("case quiet: needs an odd number of blocks");
      return;
    end
    power_up();
    period = bit_period(61035);
    reg_write(ADDR_IRQ_ENABLE, 16'h0007);

    // STREAMS WITH A PREAMBLE, HOST TEN FRAMES LATE
    u_codec.first = 40;
    u_link.first = 40;
    u_host.first = 40;
    u_codec.preamble = 1;
    u_link.preamble = 1;
    u_host.preamble = 1;
    host_late_frames = 10;
    ready = now_ps() + config_ps(0, 0) + 10000000;
    codec_start = now_ps() + 5 * 128 * period;
    if (codec_start + (4 + 15 * 128 + 31) * period < ready)
      codec_start = ready - (4 + 15 * 128 + 31) * period;
    codec_start += 371;
    core_released(0);
    find_phases(0, blocks, codec_start, period, period, period, 1, ok);
    if (!ok)
      return;

    // FRAMES WITHOUT A FRAME SYNC
    u_codec.unsynced[pair_frame[BLOCK_SAMPLES + 4]] = 1;
    u_link.unsynced[u_link.frame_from(event_ps[1]) + 7] = 1;
    u_host.unsynced[frame_of_event(2) + 5] = 1;

    u_codec.stop_after(pair_frame[blocks * BLOCK_SAMPLES - 1], 32);
    reset_checker();
    add_banks(1);
    checker_running = 1;
    configure(0);
    if (now_ps() > event_ps[0] - cycles(200))
      fail("bench: the weights were not committed before block 0");

    // BLOCKS
    wait_until(event_ps[0] + cycles(3000));
    expect_reg(ADDR_IRQ_STATUS, 16'h0001, 16'h0007, "IRQ_STATUS after block 0");
    clear_irq(16'h0001);
    last = frame_of_event(blocks - 1);
    wait_frames(last + 18);
    expect_reg(ADDR_BLOCK_COUNT, 16'(blocks), 16'hFFFF, "BLOCK_COUNT");
    expect_reg(ADDR_SLIP_LINK, 16'h0000, 16'hFFFF, "SLIP_LINK");
    expect_reg(ADDR_SLIP_REF, 16'h0000, 16'hFFFF, "SLIP_REF");
    expect_reg(ADDR_OVERRUN_COUNT, 16'h0000, 16'hFFFF, "OVERRUN_COUNT");
    expect_reg(ADDR_IRQ_STATUS, 16'h0004, 16'h0007, "IRQ_STATUS after the last bank has been repeated");
    report_timing(latency, block_cycles);

    // HOST SOFT RESET AFTER AN ODD NUMBER OF BANKS
    reg_write(ADDR_SOFT_RESET, 16'h0004);
    add_quiet(now_ps() - u_spi.length_ps(24), NEVER);
    reg_write(ADDR_SOFT_RESET, 16'h0000);
    quiet_to_ps[quiet_count - 1] = now_ps();
    check_output_slips(host_frame_after(now_ps()) + 20, "after a host soft reset with no bank published");
    final_output_check();

    // REFERENCE FRAMES DURING THE OUTPUT WRITES
    // A reference frame that crosses while a block writes its output bank has to wait for the
    // memory. After a core reset the host frames are placed so that a reference frame crosses
    // 14 core cycles before each bank is published, by the LATENCY read above, and the host
    // bit period is 8 ps longer, so that this point moves by about two core cycles a block.
    load_case(1, "multitap", ok);
    if (!ok)
      return;
    u_codec.stop(now_ps() + 1000);
    u_link.stop(now_ps() + 1000);
    reg_write(ADDR_SOFT_RESET, 16'h0008);
    reg_write(ADDR_SOFT_RESET, 16'h0000);
    release_write = now_ps();
    forget_weights();
    wait_status(16'h000F, 16'h0007, 20000000, "memory clear with the bit clocks stopped");
    u_codec.first = 4;
    u_link.first = 4;
    u_host.first = 4;
    u_codec.preamble = 0;
    u_link.preamble = 0;
    u_host.preamble = 0;
    host_period = period + 8;
    codec_start = now_ps() + config_ps(1, 0) + 2000000 + 5 * 128 * period + 371;
    u_codec.start(codec_start, period);
    u_link.start(link_start_for(codec_start, period, period, (25 * period) / 3, 4), period);
    host_start = u_codec.bit_ps(BLOCK_SAMPLES - 1, 31) + cycles(longint'(latency) - 14) - 19 * host_period;
    while (host_start > codec_start - 4 * 128 * host_period)
      host_start -= 128 * host_period;
    u_host.start(host_start, host_period);
    core_released(release_write);
    for (int port = 0; port < 3; port++)
      port_ready_ps[port] = release_edge(port, now_ps());
    make_plan(1, case_blocks[1]);
    if (plan_errors > 0)
      return;
    u_codec.stop_after(pair_frame[case_blocks[1] * BLOCK_SAMPLES - 1], 32);
    reset_checker();
    add_banks(1);
    write_settings(1);
    write_weights(1, 0, 0, WEIGHTS - 1);
    reg_write(ADDR_COMMIT, 16'h0001);
    if (now_ps() > event_ps[0] - cycles(200))
      fail("bench: the weights were not committed before block 0 after the core reset");
    wait_frames(frame_of_event(case_blocks[1] - 1) + 16);
    expect_reg(ADDR_BLOCK_COUNT, 16'(case_blocks[1]), 16'hFFFF, "BLOCK_COUNT after the core reset");
    expect_reg(ADDR_SLIP_REF, 16'h0000, 16'hFFFF, "SLIP_REF with the host bit period 8 ps long");
    final_output_check();
    run_fill_floor();
  endtask

  // TEST MODE
  // Capture (test_mode = 1, scan_en = 0) is taken to work as shift does: every serial port
  // runs on clk, the soft resets are masked and the resets follow rst_n. The ports are held
  // in soft reset before, so the block below is processed only through the mask. The far ends
  // change their data just after a rising edge of clk, and the host samples our outputs just
  // before one. A stopped bit clock does not stop a port that runs on clk, so after block 0
  // the codec sends a frame sync every 20 bits and no frame completes its slot 1.
  function automatic longint clk_rise_after(longint t);
    longint first_rise;
    first_rise = clk_ps / 4;
    if (t <= first_rise)
      return first_rise;
    return first_rise + ((t - first_rise + clk_ps - 1) / clk_ps) * clk_ps;
  endfunction

  // SPI TARGET ON CLK
  // spi_miso is taken 5/8 of a clk period after each rising edge in test mode, which is where a
  // controller on clk would sample it at the next edge. This keeps it clear of the test_mode
  // and rst_n changes at 3/4 of a period and of spi_cs_n and spi_mosi at the falling edge.
  localparam int TEST_EDGES = 128;
  int                    test_edges = 0;  // rising edges of clk since test_mode rose
  logic [TEST_EDGES-1:0] test_miso;       // spi_miso after each of them

  always @(posedge clk) begin
    int index;
    if (test_mode) begin
      test_edges++;
      index = test_edges;
      #((5 * clk_ps) / 8000.0);
      if (index <= TEST_EDGES)
        test_miso[index - 1] = spi_miso;
    end
  end

  // Enters test mode 3/4 of a period after a rising edge of clk, so that the SPI clock changes
  // over to clk while both are low.
  task automatic enter_test_mode();
    wait_until(clk_rise_after(now_ps()) + (3 * clk_ps) / 4);
    test_edges = 0;
    test_miso = '0;
    test_mode = 1;
  endtask

  // Falling edge of clk after rising edge n of test mode.
  task automatic wait_test_edge(input int n);
    wait (test_edges >= n);
    @(negedge clk);
  endtask

  // Test mode starts a read of ID with spi_mosi low. Data bit i is launched on edge 31 - i of
  // the transfer, and spi_miso is low after every other edge from first to last. An idle target
  // keeps it low throughout. A transfer that had already had skipped edges on spi_sck counts
  // clk edge n as its edge n + skipped.
  task automatic expect_test_miso(input int first, input int last, input bit reading, input string what,
                                  input int skipped = 0, input logic [15:0] value = ID_VALUE);
    logic        expected;
    logic [15:0] data;
    int          wrong;
    int          first_wrong;
    int          edge_index;
    if (test_edges < last) begin
      fail($sformatf("bench: %s: test mode lasted %0d clk edges, not %0d", what, test_edges, last));
      return;
    end
    data = '0;
    wrong = 0;
    for (int n = first; n <= last; n++) begin
      edge_index = n + skipped;
      expected = (reading && edge_index >= 16 && edge_index <= 31) ? value[31 - edge_index] : 1'b0;
      if (edge_index >= 16 && edge_index <= 31)
        data[31 - edge_index] = test_miso[n - 1];
      if (test_miso[n - 1] !== expected) begin
        if (wrong == 0)
          first_wrong = n;
        wrong++;
      end
    end
    if (wrong > 0 && reading && first + skipped <= 16 && last + skipped >= 31)
      fail($sformatf("%s: spi_miso is wrong after %0d of clk edges %0d to %0d, first after edge %0d (%b); after transfer edges 16 to 31 it gives 0x%04h, expected 0x%04h",
                     what, wrong, first, last, first_wrong, test_miso[first_wrong - 1], data, value));
    else if (wrong > 0)
      fail($sformatf("%s: spi_miso is wrong after %0d of clk edges %0d to %0d, first after edge %0d (%b, expected %b)",
                     what, wrong, first, last, first_wrong, test_miso[first_wrong - 1], ~test_miso[first_wrong - 1]));
  endtask

  // Writes offered with spi_cs_n low to a target that must ignore them, one bit a clk period
  // from a falling edge, or one bit an spi_sck period driven here.
  task automatic offer_write_on_clk(input logic [6:0] address, input logic [15:0] data);
    logic [23:0] bits;
    bits = {1'b1, address, data};
    u_spi.cs_n = 0;
    for (int k = 23; k >= 0; k--) begin
      u_spi.mosi = bits[k];
      @(negedge clk);
    end
    u_spi.mosi = 0;
  endtask

  task automatic offer_write_on_sck(input logic [6:0] address, input logic [15:0] data, input string what);
    logic [23:0] bits;
    bits = {1'b1, address, data};
    u_spi.cs_n = 0;
    for (int k = 23; k >= 0; k--) begin
      u_spi.mosi = bits[k];
      #(u_spi.half_ps / 1000.0);
      if (spi_miso !== 1'b0)
        fail($sformatf("%s: spi_miso is %b before rising edge %0d of spi_sck, expected 0", what, spi_miso, 24 - k));
      u_spi.sck = 1;
      #(u_spi.half_ps / 1000.0);
      u_spi.sck = 0;
    end
    u_spi.mosi = 0;
  endtask

  // A transfer started on spi_sck and stopped after rising edge count, with spi_sck low and
  // the next bit on spi_mosi. finish_on_clk then sends the rest, one bit after each falling
  // edge of clk, once test mode has been entered.
  task automatic begin_on_sck(input logic [23:0] bits, input int count, input string what);
    wait_until(u_spi.ready_ps());
    u_spi.cs_n = 0;
    for (int k = 1; k <= count; k++) begin
      u_spi.mosi = bits[24 - k];
      #(u_spi.half_ps / 1000.0);
      if (spi_miso !== 1'b0)
        fail($sformatf("%s: spi_miso is %b before rising edge %0d of spi_sck, expected 0", what, spi_miso, k));
      u_spi.sck = 1;
      #(u_spi.half_ps / 1000.0);
      u_spi.sck = 0;
    end
    u_spi.mosi = bits[23 - count];
  endtask

  task automatic finish_on_clk(input logic [23:0] bits, input int count);
    for (int k = count + 1; k <= 24; k++) begin
      u_spi.mosi = bits[24 - k];
      wait_test_edge(k - count);
    end
    u_spi.mosi = 0;
  endtask

  // Registers that a read of ID must leave as they are
  logic [6:0]  setting_address [9] = '{ADDR_CTRL, ADDR_SOFT_RESET, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE,
                                       ADDR_MU_FRONT, ADDR_MU_REAR, ADDR_DELTA, ADDR_WEIGHT_ADDR,
                                       ADDR_COMMIT};
  logic [15:0] setting_value [9];

  task automatic store_settings();
    foreach (setting_address[i])
      reg_read(setting_address[i], setting_value[i]);
  endtask

  task automatic expect_settings(input string what);
    foreach (setting_address[i])
      expect_reg(setting_address[i], setting_value[i], 16'hFFFF, what);
  endtask

  function automatic void change_setting(input logic [6:0] address, input logic [15:0] value);
    foreach (setting_address[i])
      if (setting_address[i] == address)
        setting_value[i] = value;
  endfunction

  task automatic run_test_mode();
    bit ok;
    longint codec_start;
    longint entered;
    longint last_edge;
    logic [23:0] running_bits;
    load_case(0, "basic", ok);
    if (!ok)
      return;
    power_up();
    reg_write(ADDR_IRQ_ENABLE, 16'h0001);
    configure(0);
    reg_write(ADDR_SOFT_RESET, 16'h0007);
    expect_reg(ADDR_STATUS, 16'h0017, 16'hFFFF, "STATUS with the ports held in soft reset and a commit pending");

    // ENTER TEST MODE WITH CLK LOW
    enter_test_mode();
    entered = now_ps();

    // STREAMS ON CLK
    // Link frames cross 40 and reference frames 70 core cycles after the codec pair of the
    // same index, both starting four frames early.
    codec_start = clk_rise_after(now_ps() + cycles(5 * 128 + 20)) - 500;
    u_codec.start(codec_start, clk_ps);
    u_link.start(codec_start + cycles(40 - 4 * 128), clk_ps);
    u_host.start(codec_start + cycles(70 - 4 * 128), clk_ps);
    core_released(0);
    for (int port = 0; port < 3; port++)
      port_ready_ps[port] = entered;
    make_plan(0, 1);
    if (plan_errors > 0)
      return;
    u_codec.cut_from = pair_frame[BLOCK_SAMPLES - 1] + 1;
    reset_checker();
    add_bank(0, 0, 0);
    checker_running = 1;

    // ONE BLOCK, ITS BANK AND TWO REPEATS
    wait_bank(0, cycles(20000));
    if (bank_first[0] >= 0)
      wait_frames(bank_first[0] + 17);
    u_link.stop(now_ps());
    u_host.stop(now_ps());

    // BACK IN OPERATION WITH THE PORTS HELD AGAIN
    wait_until(clk_rise_after(now_ps() + cycles(200)) + (3 * clk_ps) / 4);
    test_mode = 0;
    u_codec.stop(now_ps());
    expect_test_miso(1, 64, 1, "read of ID started by test mode with a block");
    wait_status(16'h0020, 16'h0000, 200000000, "end of the block processed in test mode");
    expect_reg(ADDR_STATUS, 16'h0007, 16'hFFFF, "STATUS after test mode, ports held in soft reset");
    expect_reg(ADDR_BLOCK_COUNT, 16'd1, 16'hFFFF, "BLOCK_COUNT after a block in test mode");
    expect_reg(ADDR_COMMIT, 16'h0000, 16'hFFFF, "COMMIT after a block in test mode");
    expect_reg(ADDR_IRQ_STATUS, 16'h0001, 16'h0003, "IRQ_STATUS after a block in test mode");
    expect_irq(1, "COMMIT_DONE enabled");
    final_output_check();

    // HOST PORT RELEASED IN TEST MODE WITH NO BANK
    // The soft resets are cleared while the bit clocks are stopped, so the ports stay in reset
    // until test mode releases them. No bank is published after that, so the host port must
    // send zeros and count no slip.
    reg_write(ADDR_SOFT_RESET, 16'h0000);
    expect_reg(ADDR_STATUS, 16'h0007, 16'hFFFF, "STATUS with the soft resets cleared and the bit clocks stopped");
    store_settings();
    enter_test_mode();
    u_host.start(clk_rise_after(now_ps() + cycles(20)) - 500, clk_ps);
    reset_checker();
    wait_frames(23);
    u_host.stop(now_ps());
    wait_until(clk_rise_after(now_ps() + cycles(200)) + (3 * clk_ps) / 4);
    test_mode = 0;
    expect_reg(ADDR_SLIP_OUT, 16'h0000, 16'hFFFF, "SLIP_OUT after 24 host frames in test mode with no bank");
    expect_reg(ADDR_BLOCK_COUNT, 16'd1, 16'hFFFF, "BLOCK_COUNT after the second time in test mode");
    expect_test_miso(1, 64, 1, "read of ID started by test mode with the ports released");
    expect_settings("settings after a read of ID in test mode");

    // SPI_CS_N IN TEST MODE
    // spi_cs_n falls and rises during the read of ID, and a write of MU_FRONT is offered after
    // the read. Neither may have an effect.
    store_settings();
    enter_test_mode();
    wait_test_edge(4);
    u_spi.cs_n = 0;
    wait_test_edge(12);
    u_spi.cs_n = 1;
    wait_test_edge(20);
    u_spi.cs_n = 0;
    wait_test_edge(28);
    u_spi.cs_n = 1;
    wait_test_edge(34);
    offer_write_on_clk(ADDR_MU_FRONT, ~known_mu_front);
    u_spi.cs_n = 1;
    u_spi.released_ps = now_ps();
    wait (test_edges >= 80);
    last_edge = now_ps();
    wait_until(last_edge + (3 * clk_ps) / 4);
    test_mode = 0;

    // FIRST WRITE AFTER TEST MODE
    // spi_cs_n falls half an SPI period after the last rising edge of clk in test mode.
    u_spi.write_at(last_edge + u_spi.half_ps + u_spi.edge_offset_ps(24), ADDR_MU_FRONT, 16'h1357);
    known_mu_front = 16'h1357;
    foreach (setting_address[i])
      if (setting_address[i] == ADDR_MU_FRONT)
        setting_value[i] = known_mu_front;
    expect_test_miso(1, 80, 1, "read of ID with spi_cs_n toggling and a write offered on clk");
    expect_settings("settings after test mode and a write of MU_FRONT");

    // RST_N IN TEST MODE
    // rst_n falls during the read of ID. Two writes are then offered on clk, with spi_cs_n high
    // for 16 clk periods (more than 100 ns) between them, and one on spi_sck after test mode
    // while spi_cs_n is still low. The target must ignore all three.
    enter_test_mode();
    wait_test_edge(20);
    #(clk_ps / 4000.0);
    rst_n = 0;
    wait_test_edge(24);
    #(clk_ps / 4000.0);
    rst_n = 1;
    forget_settings();
    wait_test_edge(26);
    offer_write_on_clk(ADDR_MU_FRONT, 16'h2468);
    u_spi.cs_n = 1;
    wait_test_edge(66);
    offer_write_on_clk(ADDR_MU_REAR, 16'h1357);
    wait (test_edges >= 100);
    wait_until(now_ps() + (3 * clk_ps) / 4);
    test_mode = 0;
    offer_write_on_sck(ADDR_DELTA, 16'h0123, "write offered after test mode with spi_cs_n low");
    #(u_spi.half_ps / 1000.0);
    u_spi.cs_n = 1;
    u_spi.released_ps = now_ps();
    expect_test_miso(1, 20, 1, "read of ID before rst_n in test mode");
    expect_test_miso(21, 100, 0, "idle target after rst_n in test mode");

    // FIRST WRITE ONCE SPI_CS_N HAS BEEN HIGH
    reg_write(ADDR_CTRL, 16'h0000);
    known_ctrl = 16'h0000;
    expect_reg(ADDR_CTRL, 16'h0000, 16'hFFFF, "CTRL written first after rst_n in test mode");
    expect_reg(ADDR_MU_FRONT, MU_RESET, 16'hFFFF, "MU_FRONT after a write offered on clk after rst_n");
    expect_reg(ADDR_MU_REAR, MU_RESET, 16'hFFFF, "MU_REAR after a write offered on clk after rst_n");
    expect_reg(ADDR_DELTA, DELTA_RESET, 16'hFFFF, "DELTA after a write offered with spi_cs_n low since test mode");
    expect_reg(ADDR_ID, ID_VALUE, 16'hFFFF, "ID after rst_n in test mode");

    // WRITE RUNNING WHEN TEST MODE IS ENTERED
    // The command and data bits 15 to 10 go out on spi_sck, and the first rising edge of clk in
    // test mode is taken as edge 15. spi_cs_n stays low until test mode has ended, so only clk
    // can end the transfer.
    store_settings();
    running_bits = {1'b1, ADDR_MU_FRONT, 16'h6A5C};
    begin_on_sck(running_bits, 14, "write of MU_FRONT before test mode");
    enter_test_mode();
    finish_on_clk(running_bits, 14);
    wait (test_edges >= 40);
    wait_until(now_ps() + (3 * clk_ps) / 4);
    test_mode = 0;
    #(u_spi.half_ps / 1000.0);
    u_spi.cs_n = 1;
    u_spi.released_ps = now_ps();
    expect_test_miso(1, 40, 0, "write of MU_FRONT finished on clk");

    // NEXT ACCESS AFTER THE WRITE
    reg_write(ADDR_MU_REAR, 16'h3C96);
    known_mu_front = 16'h6A5C;
    known_mu_rear = 16'h3C96;
    change_setting(ADDR_MU_FRONT, known_mu_front);
    change_setting(ADDR_MU_REAR, known_mu_rear);
    expect_settings("settings after a write finished on clk and a write of MU_REAR");

    // READ RUNNING WHEN TEST MODE IS ENTERED
    // A read of WEIGHT_IM runs to edge 12 on spi_sck. Test mode is entered no earlier than 400 ns
    // after edge 8, so that the registers have at least the time of a read at 20 MHz before the
    // data is taken at edge 16. The read must send the weight and move WEIGHT_ADDR on by one.
    wait_status(16'h0018, 16'h0000, 20000000, "memory clear after rst_n in test mode");
    reg_write(ADDR_WEIGHT_ADDR, 16'd5);
    reg_write(ADDR_WEIGHT_RE, 16'h2B6D);
    reg_write(ADDR_WEIGHT_IM, 16'hD4A7);
    reg_write(ADDR_WEIGHT_ADDR, 16'd5);
    shadow[5] = 32'h2B6D_D4A7;
    store_settings();
    running_bits = {1'b0, ADDR_WEIGHT_IM, 16'h0000};
    begin_on_sck(running_bits, 12, "read of WEIGHT_IM before test mode");
    wait_until(now_ps() + 400000 - 4 * u_spi.period_ps());
    enter_test_mode();
    finish_on_clk(running_bits, 12);
    wait (test_edges >= 40);
    wait_until(now_ps() + (3 * clk_ps) / 4);
    test_mode = 0;
    #(u_spi.half_ps / 1000.0);
    u_spi.cs_n = 1;
    u_spi.released_ps = now_ps();
    expect_test_miso(1, 40, 1, "read of WEIGHT_IM finished on clk", 12, 16'hD4A7);

    // NEXT ACCESS AFTER THE READ
    reg_write(ADDR_DELTA, 16'h0077);
    known_delta = 16'h0077;
    weight_address = 6;
    change_setting(ADDR_DELTA, known_delta);
    change_setting(ADDR_WEIGHT_ADDR, 16'd6);
    expect_settings("settings after a read of WEIGHT_IM finished on clk and a write of DELTA");
    expect_weight(5, shadow[5], "weight 5 after a read of WEIGHT_IM finished on clk");
    run_shift_entry();
  endtask

  // SEGMENTS AFTER A CORE RESET
  // The bit clocks stop, the core is reset and cleared, and the checker starts again.
  task automatic clear_core(output longint release_write);
    u_codec.stop(now_ps() + 1000);
    u_link.stop(now_ps() + 1000);
    u_host.stop(now_ps() + 1000);
    reg_write(ADDR_SOFT_RESET, 16'h0008);
    reg_write(ADDR_SOFT_RESET, 16'h0000);
    release_write = now_ps();
    forget_weights();
    wait_status(16'h000F, 16'h0007, 20000000, "memory clear with the bit clocks stopped");
  endtask

  task automatic commit_case(input int slot, input string what);
    write_settings(slot);
    write_weights(slot, 0, 0, WEIGHTS - 1);
    reg_write(ADDR_COMMIT, 16'h0001);
    if (now_ps() > event_ps[0] - cycles(200))
      fail($sformatf("bench: the weights were not committed before block 0 (%s)", what));
  endtask

  // CODEC GAP
  // The codec bit clock stops for 20 frames after pair 6 of block 2 while the link and host
  // run on. Block 2 then finds 36 frames in each input buffer and takes the newest 16, and
  // block 3 finds 16 again. The host port repeats the last triple of block 1 through the gap.
  localparam int GAP_FIRST = 2 * 16 + 7;  // codec frame of pair 39
  localparam int GAP_FRAMES = 20;
  localparam int GAP_BLOCKS = 4;

  task automatic run_codec_gap();
    bit ok;
    longint period;
    longint release_write;
    longint codec_start;
    load_case(0, "slip", ok);
    if (!ok)
      return;
    period = bit_period(61035);
    clear_core(release_write);

    // STREAMS WITH THE GAP
    host_late_frames = 0;
    codec_start = now_ps() + config_ps(0, 0) + 2000000 + 5 * 128 * period + 371;
    start_streams(codec_start, period, period, period, (25 * period) / 3, 0);
    for (int f = GAP_FIRST; f < GAP_FIRST + GAP_FRAMES; f++)
      u_codec.paused[f] = 1;
    core_released(release_write);
    make_plan(0, GAP_BLOCKS);
    if (plan_errors > 0)
      return;
    if (pair_frame[GAP_FIRST - 1] != GAP_FIRST - 1 || pair_frame[GAP_FIRST] != GAP_FIRST + GAP_FRAMES)
      fail("bench: the codec gap does not fall after pair 6 of block 2");
    if (link_slips != 1 || ref_slips != 1)
      fail($sformatf("bench: the codec gap plans %0d link and %0d reference slips, expected one each",
                     link_slips, ref_slips));
    u_codec.stop_after(pair_frame[GAP_BLOCKS * BLOCK_SAMPLES - 1], 32);
    reset_checker();
    add_banks(1);
    commit_case(0, "codec gap");

    // FLAGS BEFORE AND AFTER THE GAP
    wait_until(event_ps[1] + cycles(3000));
    clear_irq(16'h000F);
    expect_reg(ADDR_IRQ_STATUS, 16'h0000, 16'h0006, "IRQ_STATUS before the codec gap");
    wait_until(event_ps[2] + cycles(LATENCY_BOUND + 200));
    expect_reg(ADDR_SLIP_LINK, 16'h0001, 16'hFFFF, "SLIP_LINK after the codec gap");
    expect_reg(ADDR_SLIP_REF, 16'h0001, 16'hFFFF, "SLIP_REF after the codec gap");
    expect_reg(ADDR_IRQ_STATUS, 16'h0004, 16'h0006, "IRQ_STATUS after the codec gap");

    // END
    check_output_slips(frame_of_event(GAP_BLOCKS - 1) + 17, "after a codec gap of 20 frames");
    if (output_slips < GAP_FRAMES)
      fail($sformatf("bench: the host port saw only %0d repeated triples over a codec gap of %0d frames",
                     output_slips, GAP_FRAMES));
    expect_reg(ADDR_SLIP_LINK, 16'h0001, 16'hFFFF, "SLIP_LINK at the end");
    expect_reg(ADDR_SLIP_REF, 16'h0001, 16'hFFFF, "SLIP_REF at the end");
    expect_reg(ADDR_OVERRUN_COUNT, 16'h0000, 16'hFFFF, "OVERRUN_COUNT after the codec gap");
    expect_reg(ADDR_IRQ_STATUS, 16'h0004, 16'h0006, "IRQ_STATUS at the end");
    expect_reg(ADDR_BLOCK_COUNT, 16'(GAP_BLOCKS), 16'hFFFF, "BLOCK_COUNT at the end");
    final_output_check();
  endtask

  // FILL LEVEL AT ITS FLOOR
  // From block 2 to block 7 the link sends one frame a block, so its fill level falls by 14 a
  // block and is held at -64 from the step of block 6 on. Block 8 gets no link frame, reads
  // zeros and makes block 9 take the newest 16 frames, after which the level is 16 again.
  localparam int FLOOR_BLOCKS = 11;
  localparam int FLOOR_LINK_SLIPS = 7;    // blocks 2 to 8

  task automatic run_fill_floor();
    bit ok;
    longint period;
    longint release_write;
    longint codec_start;
    int link_frame;
    load_case(0, "floor", ok);
    if (!ok)
      return;
    if (case_blocks[0] != FLOOR_BLOCKS) begin
      fail($sformatf("case floor: needs %0d blocks", FLOOR_BLOCKS));
      return;
    end
    period = bit_period(61035);
    clear_core(release_write);

    // ONE LINK FRAME A BLOCK, THEN NONE
    // Block n takes link frames 16 n + 3 to 16 n + 18 at this phase, and frame 16 n + 11 is the
    // one sent for it.
    host_late_frames = 0;
    codec_start = now_ps() + config_ps(0, 0) + 2000000 + 5 * 128 * period + 371;
    start_streams(codec_start, period, period, period, (25 * period) / 3, 0);
    for (int n = 2; n <= 8; n++)
      for (int i = 3; i < 19; i++) begin
        link_frame = 16 * n + i;
        u_link.paused[link_frame] = (n == 8 || i != 11);
      end
    core_released(release_write);
    make_plan(0, FLOOR_BLOCKS);
    if (plan_errors > 0)
      return;
    if (link_slips != FLOOR_LINK_SLIPS || ref_slips != 0)
      fail($sformatf("bench: the floor run plans %0d link and %0d reference slips, expected %0d and 0",
                     link_slips, ref_slips, FLOOR_LINK_SLIPS));
    u_codec.stop_after(pair_frame[FLOOR_BLOCKS * BLOCK_SAMPLES - 1], 32);
    reset_checker();
    add_banks(1);
    commit_case(0, "fill level floor");

    // END
    wait_frames(frame_of_event(FLOOR_BLOCKS - 1) + 16);
    expect_reg(ADDR_SLIP_LINK, 16'(FLOOR_LINK_SLIPS), 16'hFFFF, "SLIP_LINK after the link fill level floor");
    expect_reg(ADDR_SLIP_REF, 16'h0000, 16'hFFFF, "SLIP_REF beside the link fill level floor");
    expect_reg(ADDR_OVERRUN_COUNT, 16'h0000, 16'hFFFF, "OVERRUN_COUNT beside the link fill level floor");
    expect_reg(ADDR_BLOCK_COUNT, 16'(FLOOR_BLOCKS), 16'hFFFF, "BLOCK_COUNT after the link fill level floor");
    expect_reg(ADDR_IRQ_STATUS, 16'h0004, 16'h0006, "IRQ_STATUS after the link fill level floor");
    final_output_check();
  endtask

  // LATENCY RANGE
  // Register weight reads and frame writes are placed in the two groups of auxiliary memory
  // reads that have no slack: the words of the reference and contralateral front at cycles 1
  // to 18 after the take, and the codec pairs after cycle 519. The aims below count core cycles
  // from the capture of the block's last codec bit, about 6 cycles ahead of the take. A weight
  // read reaches the memory about 6 cycles after SPI edge 8, and a frame about 6 cycles after
  // the bit that crosses.
  localparam longint WEIGHT_EDGE8_ONE = 12;    // weight read at about 18
  localparam longint WEIGHT_EDGE8_TWO = 534;   // weight read at about 540
  localparam int     LINK_OFFSET_BITS = 75;    // link write at about 535 and 536
  localparam int     HOST_SHIFT_BITS = 41;     // reference write at about 530

  task automatic latency_segment(input int blocks, input bit frames_in_reads, input int first_one,
                                 input int first_two);
    longint period;
    longint release_write;
    longint codec_start;
    logic [15:0] value;
    logic [15:0] latency [4];
    int expected;
    int load;
    string what;
    period = bit_period(61035);
    clear_core(release_write);

    // STREAMS
    codec_start = now_ps() + config_ps(0, 0) + 2000000 + 5 * 128 * period + 371;
    if (frames_in_reads)
      start_streams(codec_start, period, period, period, LINK_OFFSET_BITS * period + period / 3,
                    HOST_SHIFT_BITS * period);
    else
      start_streams(codec_start, period, period, period, (25 * period) / 3, 0);
    core_released(release_write);
    make_plan(0, blocks);
    if (plan_errors > 0)
      return;
    u_codec.stop_after(pair_frame[blocks * BLOCK_SAMPLES - 1], 32);
    reset_checker();
    add_banks(1);
    commit_case(0, "latency range");

    // WEIGHT READS IN THE CRITICAL READS
    for (int n = 0; n < blocks; n++) begin
      expected = LATENCY_LOW + (n >= first_one) + (n >= first_two) + (frames_in_reads ? 3 : 0);
      what = $sformatf("block %0d, weight reads %0d, frame writes %0d", n, int'(n >= first_one) + int'(n >= first_two),
                       frames_in_reads ? 3 : 0);
      if (n >= first_one || n >= first_two) begin
        reg_write(ADDR_WEIGHT_ADDR, 16'd0);
        reg_read(ADDR_ID, value);
      end
      if (n >= first_one)
        read_guarded(event_ps[n] + cycles(WEIGHT_EDGE8_ONE), read_guard + READ_GUARD_BUSY - READ_GUARD,
                     ADDR_WEIGHT_RE, shadow[0][31:16], {"weight read in the first critical reads, ", what});
      if (n >= first_two) begin
        reg_read(ADDR_ID, value);
        read_guarded(event_ps[n] + cycles(WEIGHT_EDGE8_TWO), read_guard + READ_GUARD_BUSY - READ_GUARD,
                     ADDR_WEIGHT_RE, shadow[0][31:16], {"weight read in the second critical reads, ", what});
      end
      weight_address = 0;
      wait_until(event_ps[n] + cycles(LATENCY_BOUND + 200));
      read_latency(latency[n]);
      if (latency[n] != expected)
        fail($sformatf("LATENCY is %0d, expected %0d for %s", latency[n], expected, what));
    end

    // LATENCY AT THE HOST PORT
    wait_frames(frame_of_event(blocks - 1) + 16);
    for (int n = 0; n < blocks; n++) begin
      check_earliest_load(n, n, latency[n], "latency range");
      load = earliest_load_cycles(n, latency[n]);
      note($sformatf("latency range: block %0d, LATENCY %0d, earliest host load %0d core cycles after the capture",
                     n, latency[n], load));
      if (load > LATENCY_BOUND)
        fail($sformatf("latency range: block %0d can reach the transmit register only %0d core cycles after its capture",
                       n, load));
    end
    expect_reg(ADDR_SLIP_LINK, 16'h0000, 16'hFFFF, "SLIP_LINK in the latency range run");
    expect_reg(ADDR_SLIP_REF, 16'h0000, 16'hFFFF, "SLIP_REF in the latency range run");
    expect_reg(ADDR_OVERRUN_COUNT, 16'h0000, 16'hFFFF, "OVERRUN_COUNT in the latency range run");
    final_output_check();
  endtask

  // Blocks at 751 and 752 with the frame writes elsewhere, then 753 to 755 with them inside.
  task automatic run_latency_range();
    bit ok;
    load_case(0, "overrun", ok);
    if (!ok)
      return;
    latency_segment(2, 0, 0, 1);
    latency_segment(3, 1, 1, 2);
  endtask

  // SCAN SHIFT IN MID-TRANSFER
  // Block 0 runs in operation. During the codec frames of block 1, with the host frames and a
  // read on the SPI running, the chip goes into scan shift at 25 MHz for longer than a chain,
  // leaves it, and is reset. Two blocks after the reset must come out as the model gives them.
  // scan_out is not judged, because only the netlist has chains.
  localparam int SHIFT_CYCLES = 1700;       // more than the 1,682 flops of a chain

  task automatic run_shift_entry();
    bit ok;
    longint period;
    longint codec_start;
    longint ready;
    longint entry;
    longint release_time;
    logic [15:0] latency;
    logic [15:0] block_cycles;
    load_case(0, "overrun", ok);
    if (!ok)
      return;
    power_up();
    period = bit_period(61035);

    // BLOCK 0 IN OPERATION
    host_late_frames = 0;
    u_codec.cut_from = 1 << 30;
    ready = now_ps() + config_ps(0, 0) + 10000000;
    codec_start = now_ps() + 5 * 128 * period;
    if (codec_start + (4 + 15 * 128 + 31) * period < ready)
      codec_start = ready - (4 + 15 * 128 + 31) * period;
    codec_start += 371;
    core_released(0);
    find_phases(0, 1, codec_start, period, period, period, 1, ok);
    if (!ok)
      return;
    reset_checker();
    add_bank(0, 0, 1);
    entry = event_ps[0] + cycles(5000);
    check_until_ps = entry;
    configure(0);
    if (now_ps() > event_ps[0] - cycles(200))
      fail("bench: the weights were not committed before block 0 of the scan shift run");

    // READ OF STATUS CUT AT EDGE 12 BY THE SHIFT
    wait_until(entry - 12 * u_spi.period_ps() - 100000);
    begin_on_sck({1'b0, ADDR_STATUS, 16'h0000}, 12, "read of STATUS before the scan shift");
    if (u_codec.running == 0 || u_host.running == 0 || u_link.running == 0)
      fail("bench: a serial port had stopped before the scan shift");

    // SCAN SHIFT
    wait_until(clk_rise_after(now_ps()) + (3 * clk_ps) / 4);
    note("scan shift entered");
    u_codec.stop(now_ps());
    u_link.stop(now_ps());
    u_host.stop(now_ps());
    test_mode = 1;
    scan_en = 1;
    shift_clock = 1;
    repeat (SHIFT_CYCLES) begin
      @(negedge clk);
      scan_in = 4'($urandom);
    end

    // SHIFT LEFT, THEN RST_N
    @(negedge clk);
    scan_en = 0;
    @(negedge clk);
    test_mode = 0;
    shift_clock = 0;
    note("scan shift left");
    repeat (4) @(negedge clk);
    rst_n = 0;
    #100;
    u_spi.cs_n = 1;
    u_spi.mosi = 0;
    #100;
    rst_n = 1;
    release_time = now_ps();
    u_spi.released_ps = now_ps();
    forget_settings();
    final_output_check();
    wait_status(16'h0008, 16'h0000, 20000000, "memory clear after the scan shift and rst_n");
    check_reset_values("after the scan shift and rst_n");

    // TWO BLOCKS AFTER THE RESET
    ready = now_ps() + config_ps(0, 0) + 2000000;
    codec_start = ready + 5 * 128 * period + 371;
    core_released(release_time);
    find_phases(0, 2, codec_start, period, period, period, 1, ok);
    if (!ok)
      return;
    u_codec.stop_after(pair_frame[2 * BLOCK_SAMPLES - 1], 32);
    reset_checker();
    add_banks(1);
    configure(0);
    if (now_ps() > event_ps[0] - cycles(200))
      fail("bench: the weights were not committed before block 0 after the scan shift");
    wait_frames(frame_of_event(1) + 16);
    expect_reg(ADDR_BLOCK_COUNT, 16'd2, 16'hFFFF, "BLOCK_COUNT after the scan shift");
    expect_reg(ADDR_SLIP_LINK, 16'h0000, 16'hFFFF, "SLIP_LINK after the scan shift");
    expect_reg(ADDR_SLIP_REF, 16'h0000, 16'hFFFF, "SLIP_REF after the scan shift");
    expect_reg(ADDR_OVERRUN_COUNT, 16'h0000, 16'hFFFF, "OVERRUN_COUNT after the scan shift");
    report_timing(latency, block_cycles);
    final_output_check();
  endtask

endmodule
