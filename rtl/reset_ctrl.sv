// Reset control of the core, the three serial ports and their crossings.
module reset_ctrl (
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [3:0] soft_reset,     // codec, link, host, core
  input  logic       clk,
  input  logic       codec_clk,
  input  logic       link_clk,
  input  logic       host_clk,
  output logic       rst_regs_n,
  output logic       rst_core_n,
  output logic       units_reset_edge,
  output logic       rst_codec_n,    // port ends
  output logic       rst_link_n,
  output logic       rst_host_n,
  output logic       xing_codec_n,   // core ends
  output logic       xing_link_n,
  output logic       xing_host_n,
  output logic [3:0] in_reset
);

  // SOFT RESETS
  // Masked in test mode so that scan data in the soft-reset bits never drives an asynchronous reset
  logic [3:0] soft_active;
  logic       core_soft_n;
  logic       codec_soft_n;
  logic       link_soft_n;
  logic       host_soft_n;

  assign soft_active  = test_mode ? 4'b0000 : soft_reset;
  assign core_soft_n  = ~soft_active[3];
  assign codec_soft_n = ~soft_active[3] & ~soft_active[0];
  assign link_soft_n  = ~soft_active[3] & ~soft_active[1];
  assign host_soft_n  = ~soft_active[3] & ~soft_active[2];

  // DOMAIN RESETS
  // A domain is out of reset when both of its synchronizers are, one cleared by rst_n alone and
  // one by its soft resets. With a single combined request, a soft-reset bit that starts at 1
  // holds the request low from time 0, so the simulator never sees rst_n fall there and a port
  // whose bit clock is stopped stays released.
  logic core_soft_synced_n;
  logic codec_synced_n;
  logic codec_soft_synced_n;
  logic link_synced_n;
  logic link_soft_synced_n;
  logic host_synced_n;
  logic host_soft_synced_n;

  reset_sync u_regs_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .ready     (1'b1),
    .test_mode (test_mode),
    .rst_n_out (rst_regs_n)
  );

  reset_sync u_core_soft_sync (
    .clk       (clk),
    .arst_n    (core_soft_n),
    .ready     (1'b1),
    .test_mode (test_mode),
    .rst_n_out (core_soft_synced_n)
  );

  // The core is held for two more clk edges after both synchronizers have released it, and the
  // gates of its units are open for exactly those edges. A flip-flop whose reset starts low in
  // simulation is cleared only by a clock edge taken in reset, and the gates are closed while
  // the reset is held.
  logic core_synced_n;

  assign core_synced_n = rst_regs_n & core_soft_synced_n;

  reset_sync u_core_sync (
    .clk       (clk),
    .arst_n    (core_synced_n),
    .ready     (1'b1),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  // In test mode the core's reset follows rst_n, and the gates stay open while it is low.
  assign units_reset_edge = ~rst_core_n & (core_synced_n | test_mode);

  // PORT ENDS
  reset_sync u_codec_sync (
    .clk       (codec_clk),
    .arst_n    (rst_n),
    .ready     (1'b1),
    .test_mode (test_mode),
    .rst_n_out (codec_synced_n)
  );

  reset_sync u_codec_soft_sync (
    .clk       (codec_clk),
    .arst_n    (codec_soft_n),
    .ready     (1'b1),
    .test_mode (test_mode),
    .rst_n_out (codec_soft_synced_n)
  );

  reset_sync u_link_sync (
    .clk       (link_clk),
    .arst_n    (rst_n),
    .ready     (1'b1),
    .test_mode (test_mode),
    .rst_n_out (link_synced_n)
  );

  reset_sync u_link_soft_sync (
    .clk       (link_clk),
    .arst_n    (link_soft_n),
    .ready     (1'b1),
    .test_mode (test_mode),
    .rst_n_out (link_soft_synced_n)
  );

  reset_sync u_host_sync (
    .clk       (host_clk),
    .arst_n    (rst_n),
    .ready     (1'b1),
    .test_mode (test_mode),
    .rst_n_out (host_synced_n)
  );

  reset_sync u_host_soft_sync (
    .clk       (host_clk),
    .arst_n    (host_soft_n),
    .ready     (1'b1),
    .test_mode (test_mode),
    .rst_n_out (host_soft_synced_n)
  );

  assign rst_codec_n = codec_synced_n & codec_soft_synced_n;
  assign rst_link_n  = link_synced_n & link_soft_synced_n;
  assign rst_host_n  = host_synced_n & host_soft_synced_n;

  // CORE ENDS
  // Each core end asserts with its port end and is released in clk only after the port end's
  // release, so a crossing never runs with one end in reset. It asserts from the same requests
  // as the port end, which are all on clk, and takes the port end's release through its two
  // stages as data. A reset from the port domain on its stages would leave every enable behind
  // them untimed, and synthesis would gate none of the crossing's registers.
  logic codec_request_n;
  logic link_request_n;
  logic host_request_n;

  assign codec_request_n = rst_n & codec_soft_n;
  assign link_request_n  = rst_n & link_soft_n;
  assign host_request_n  = rst_n & host_soft_n;

  reset_sync u_codec_xing_sync (
    .clk       (clk),
    .arst_n    (codec_request_n),
    .ready     (rst_codec_n),
    .test_mode (test_mode),
    .rst_n_out (xing_codec_n)
  );

  reset_sync u_link_xing_sync (
    .clk       (clk),
    .arst_n    (link_request_n),
    .ready     (rst_link_n),
    .test_mode (test_mode),
    .rst_n_out (xing_link_n)
  );

  reset_sync u_host_xing_sync (
    .clk       (clk),
    .arst_n    (host_request_n),
    .ready     (rst_host_n),
    .test_mode (test_mode),
    .rst_n_out (xing_host_n)
  );

  // STATUS
  assign in_reset[0] = ~xing_codec_n;
  assign in_reset[1] = ~xing_link_n;
  assign in_reset[2] = ~xing_host_n;
  assign in_reset[3] = ~rst_core_n;

endmodule
