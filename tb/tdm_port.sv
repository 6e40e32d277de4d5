`timescale 1ns/1ps

module tdm_port #(
  parameter int FRAMES = 4096
) (
  output logic       bclk,
  output logic       fsync,
  output logic       sdata,
  input  logic [1:0] receive      // host_sdout, host_mic_sdout
);
  import comber_afc_tb_pkg::*;

  // Frame f has its bit 0 sampled on edge first + 128 f, so its frame sync is launched on
  // the edge before. Edge k lies at start_ps + k period_ps.
  int     first = 4;
  bit     preamble = 0;                // data without a frame sync before frame 0
  int     cut_from = 1 << 30;          // from this frame on, a frame sync every 20 bits

  longint start_ps = 0;
  longint period_ps = 244140;
  longint stop_ps = 0;
  bit     running = 0;
  int     epoch = 0;

  // TRANSMIT DATA
  logic [31:0] words [FRAMES];     // slot 0 in 31:16, slot 1 in 15:0

  // RECEIVED FRAMES
  logic [15:0] beam [FRAMES];
  logic [15:0] front [FRAMES];
  logic [15:0] rear [FRAMES];
  bit          stray [FRAMES];     // a one or an unknown outside the data slots
  bit          unsynced [FRAMES];  // frame sent without its frame sync
  bit          paused [FRAMES];    // bit clock stopped for the frame's 128 edges
  int          frames_done = 0;

  logic [127:0] shift_beam;
  logic [127:0] shift_mic;

  function automatic longint edge_ps(longint k);
    return start_ps + k * period_ps;
  endfunction

  // Sampling edge of bit b of frame f (b = -1 is the edge that launches bit 0).
  function automatic longint bit_ps(int f, int b);
    return edge_ps(first + 128 * longint'(f) + b);
  endfunction

  function automatic longint frame_ps();
    return 128 * period_ps;
  endfunction

  // First frame whose bit 0 is sampled at or after t.
  function automatic int frame_from(longint t);
    longint k;
    if (t <= bit_ps(0, 0))
      return 0;
    k = (t - bit_ps(0, 0) + frame_ps() - 1) / frame_ps();
    return int'(k);
  endfunction

  // Frame f is launched and its bit b is sampled before the clock stops.
  function automatic bit sent(int f, int b);
    return bit_ps(f, b) < stop_ps && bit_ps(f, -1) >= start_ps && !(f >= 0 && f < FRAMES && paused[f]);
  endfunction

  // A paused frame takes its 128 edges away, so the far end sees the frames around it back to
  // back and the next frame's first bit goes out on the last edge before the pause.
  function automatic bit edge_paused(longint k);
    longint b;
    b = k - first;
    return b >= 0 && b / 128 < FRAMES && paused[int'(b / 128)];
  endfunction

  function automatic longint edge_after(longint k);
    longint next;
    next = k + 1;
    while (edge_paused(next))
      next++;
    return next;
  endfunction

  // Stop just after bit b of frame f has been sampled.
  task automatic stop_after(int f, int b);
    stop_ps = bit_ps(f, b) + period_ps / 2;
  endtask

  // Frame 0 starts where it would with a lead of 4 edges, so a longer lead starts earlier.
  task automatic start(longint at_ps, longint period);
    start_ps = at_ps - longint'(first - 4) * period;
    period_ps = period;
    stop_ps = 64'h3FFF_FFFF_FFFF_FFFF;
    frames_done = 0;
    for (int f = 0; f < FRAMES; f++) begin
      words[f] = {filler(f, 0), filler(f, 1)};
      stray[f] = 0;
      unsynced[f] = 0;
      paused[f] = 0;
    end
    epoch++;
    running = 1;
  endtask

  task automatic stop(longint at_ps);
    stop_ps = at_ps;
  endtask

  // Rising edges of a stopped clock, with the frame sync and data low.
  task automatic pulse(int count);
    if (running) begin
      fail("bench: bit clock pulses while the clock runs");
      return;
    end
    for (int i = 0; i < count; i++) begin
      bclk = 1;
      #(period_ps / 2000.0);
      bclk = 0;
      #(period_ps / 2000.0);
    end
  endtask

  initial begin
    bclk = 0;
    fsync = 0;
    sdata = 0;
  end

  // CLOCK, LAUNCH AND SAMPLE
  initial begin : bit_clock
    longint k;
    longint t;
    longint now;
    int seen;
    forever begin
      wait (running);
      seen = epoch;
      now = now_ps();
      k = (now <= start_ps) ? 0 : (now - start_ps + period_ps - 1) / period_ps;
      while (edge_paused(k))
        k++;
      t = edge_ps(k);
      if (t >= stop_ps) begin
        fsync = 0;
        sdata = 0;
        if (seen == epoch)
          running = 0;
        continue;
      end
      if (t > now)
        #((t - now) / 1000.0);
      if (seen != epoch)
        continue;
      sample(k);
      bclk = 1;
      #(period_ps / 8000.0);
      launch(edge_after(k));
      #((period_ps / 2 - period_ps / 8) / 1000.0);
      bclk = 0;
    end
  end

  task automatic launch(longint k);
    longint b;
    int f;
    int n;
    logic [15:0] slot;
    b = k - first;
    if (b < 0) begin
      slot = filler(int'(b / 16) - 1, 7);
      fsync = 0;
      sdata = preamble ? slot[int'(-b % 16)] : 1'b0;
      return;
    end
    f = int'(b / 128);
    n = int'(b % 128);
    if (f < FRAMES)
      slot = (n < 16) ? words[f][31:16] : (n < 32) ? words[f][15:0] : filler(f, n / 16);
    else
      slot = filler(f, n / 16);
    fsync = (n == 0) && !(f < FRAMES && unsynced[f]) || (f >= cut_from && n % 20 == 0);
    sdata = slot[15 - n % 16];
  endtask

  // The host samples our outputs on the edge where we sample its data, just before the
  // edge is driven, so that the value seen is the one launched a bit period earlier.
  task automatic sample(longint k);
    longint b;
    int f;
    int n;
    b = k - first;
    if (b < 0)
      return;
    f = int'(b / 128);
    n = int'(b % 128);
    shift_beam = {shift_beam[126:0], receive[1]};
    shift_mic = {shift_mic[126:0], receive[0]};
    if (n == 127 && f < FRAMES) begin
      beam[f] = shift_beam[127:112];
      front[f] = shift_mic[127:112];
      rear[f] = shift_mic[111:96];
      stray[f] = (shift_beam[111:0] !== '0) || (shift_mic[95:0] !== '0)
                 || $isunknown({shift_beam[127:112], shift_mic[127:96]});
      frames_done = f + 1;
    end
  endtask

endmodule
