// Processing core of Comber-AFC: ports, registers, sequencer, lanes and memories.
module comber_core
  import comber_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic       codec_bclk,
  input  logic       codec_fsync,
  input  logic       codec_sdin,
  input  logic       link_bclk,
  input  logic       link_fsync,
  input  logic       link_sdin,
  input  logic       host_bclk,
  input  logic       host_fsync,
  input  logic       host_sdin,
  output logic       host_sdout,
  output logic       host_mic_sdout,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // CLOCKS
  logic codec_clk;
  logic link_clk;
  logic host_clk;
  logic spi_clk;

  clock_mux u_codec_clk_mux (.clk_func(codec_bclk), .clk_test(clk), .select(test_mode), .clk_out(codec_clk));
  clock_mux u_link_clk_mux  (.clk_func(link_bclk),  .clk_test(clk), .select(test_mode), .clk_out(link_clk));
  clock_mux u_host_clk_mux  (.clk_func(host_bclk),  .clk_test(clk), .select(test_mode), .clk_out(host_clk));
  clock_mux u_spi_clk_mux   (.clk_func(spi_sck),    .clk_test(clk), .select(test_mode), .clk_out(spi_clk));

  // RESETS
  logic       rst_regs_n;
  logic       rst_core_n;
  logic       units_reset_edge;
  logic       rst_codec_n;
  logic       rst_link_n;
  logic       rst_host_n;
  logic       xing_codec_n;
  logic       xing_link_n;
  logic       xing_host_n;
  logic [3:0] soft_reset;
  logic [3:0] in_reset;
  logic [3:0] in_reset_status;
  logic       clearing;

  reset_ctrl u_reset_ctrl (
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .soft_reset   (soft_reset),
    .clk          (clk),
    .codec_clk    (codec_clk),
    .link_clk     (link_clk),
    .host_clk     (host_clk),
    .rst_regs_n   (rst_regs_n),
    .rst_core_n   (rst_core_n),
    .units_reset_edge (units_reset_edge),
    .rst_codec_n  (rst_codec_n),
    .rst_link_n   (rst_link_n),
    .rst_host_n   (rst_host_n),
    .xing_codec_n (xing_codec_n),
    .xing_link_n  (xing_link_n),
    .xing_host_n  (xing_host_n),
    .in_reset     (in_reset)
  );

  // The core reads as in reset until its memories have been cleared.
  assign in_reset_status = {in_reset[3] | clearing, in_reset[2:0]};

  // SERIAL PORTS
  logic        codec_valid;
  logic [15:0] codec_front;
  logic [15:0] codec_rear;
  logic        link_valid;
  logic [15:0] link_front;
  logic [15:0] link_rear;
  logic        ref_valid;
  logic [15:0] ref_sample;
  logic        out_we;
  logic [3:0]  out_index;
  logic [15:0] out_beam;
  logic [15:0] out_front;
  logic [15:0] out_rear;
  logic        out_publish;
  logic        out_aux_req;
  logic        out_aux_we;
  logic [7:0]  out_aux_addr;
  logic [63:0] out_aux_wdata;
  logic        out_aux_gnt;
  logic [63:0] aux_rdata;
  logic        slip_out_pulse;

  tdm_rx #(.DATA_SLOT(1)) u_codec_rx (
    .bclk       (codec_clk),
    .rst_port_n (rst_codec_n),
    .fsync      (codec_fsync),
    .sdin       (codec_sdin),
    .clk        (clk),
    .rst_xing_n (xing_codec_n),
    .valid      (codec_valid),
    .slot0      (codec_front),
    .slot1      (codec_rear)
  );

  tdm_rx #(.DATA_SLOT(1)) u_link_rx (
    .bclk       (link_clk),
    .rst_port_n (rst_link_n),
    .fsync      (link_fsync),
    .sdin       (link_sdin),
    .clk        (clk),
    .rst_xing_n (xing_link_n),
    .valid      (link_valid),
    .slot0      (link_front),
    .slot1      (link_rear)
  );

  host_port u_host_port (
    .host_bclk      (host_clk),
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
    .aux_req        (out_aux_req),
    .aux_we         (out_aux_we),
    .aux_addr       (out_aux_addr),
    .aux_wdata      (out_aux_wdata),
    .aux_gnt        (out_aux_gnt),
    .aux_rdata      (aux_rdata),
    .slip_pulse     (slip_out_pulse)
  );

  // SPI AND REGISTERS
  logic        spi_req_toggle;
  logic        spi_req_write;
  logic [6:0]  spi_req_addr;
  logic [15:0] spi_req_wdata;
  logic [15:0] spi_rdata;
  logic        adapt;
  logic [15:0] mu_front;
  logic [15:0] mu_rear;
  logic [15:0] delta;
  logic        wt_req;
  logic        wt_we;
  logic [6:0]  wt_index;
  logic [31:0] wt_wdata;
  logic        wt_ack;
  logic [31:0] wt_rdata;
  logic        commit_req;
  logic        commit_pending;
  logic        commit_done;
  logic        busy;
  logic [15:0] latency;
  logic [15:0] block_cycles;
  logic        block_done;
  logic        slip_link_pulse;
  logic        slip_ref_pulse;
  logic        overrun_pulse;

  spi_target u_spi (
    .spi_sck    (spi_clk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .req_toggle (spi_req_toggle),
    .req_write  (spi_req_write),
    .req_addr   (spi_req_addr),
    .req_wdata  (spi_req_wdata),
    .rdata      (spi_rdata)
  );

  regs u_regs (
    .clk             (clk),
    .rst_n           (rst_regs_n),
    .spi_req_toggle  (spi_req_toggle),
    .spi_req_write   (spi_req_write),
    .spi_req_addr    (spi_req_addr),
    .spi_req_wdata   (spi_req_wdata),
    .spi_rdata       (spi_rdata),
    .adapt           (adapt),
    .mu_front        (mu_front),
    .mu_rear         (mu_rear),
    .delta           (delta),
    .soft_reset      (soft_reset),
    .in_reset        (in_reset_status),
    .wt_req          (wt_req),
    .wt_we           (wt_we),
    .wt_index        (wt_index),
    .wt_wdata        (wt_wdata),
    .wt_ack          (wt_ack),
    .wt_rdata        (wt_rdata),
    .commit_req      (commit_req),
    .commit_pending  (commit_pending),
    .commit_done     (commit_done),
    .clearing        (clearing),
    .busy            (busy),
    .latency         (latency),
    .block_cycles    (block_cycles),
    .block_done      (block_done),
    .slip_link_pulse (slip_link_pulse),
    .slip_ref_pulse  (slip_ref_pulse),
    .slip_out_pulse  (slip_out_pulse),
    .overrun_pulse   (overrun_pulse),
    .irq             (irq)
  );

  // INPUT BUFFERS
  logic        inbuf_enable;
  logic        blk_avail;
  logic        blk_take;
  logic        read_inputs;
  logic        read_mic;
  logic        word_valid;
  logic [1:0]  word_signal;
  logic [3:0]  word_index;
  logic [63:0] word_data;
  logic        inbuf_aux_req;
  logic        inbuf_aux_we;
  logic [7:0]  inbuf_aux_addr;
  logic [63:0] inbuf_aux_wdata;
  logic [63:0] inbuf_aux_wmask;
  logic        inbuf_aux_gnt;
  logic [15:0] latency_start_age;

  inbuf u_inbuf (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .reset_edge        (units_reset_edge),
    .codec_ready       (xing_codec_n),
    .link_ready        (xing_link_n),
    .ref_ready         (xing_host_n),
    .codec_valid       (codec_valid),
    .codec_front       (codec_front),
    .codec_rear        (codec_rear),
    .link_valid        (link_valid),
    .link_front        (link_front),
    .link_rear         (link_rear),
    .ref_valid         (ref_valid),
    .ref_sample        (ref_sample),
    .enable            (inbuf_enable),
    .blk_avail         (blk_avail),
    .blk_take          (blk_take),
    .blk_busy          (busy),
    .read_inputs       (read_inputs),
    .read_mic          (read_mic),
    .word_valid        (word_valid),
    .word_signal       (word_signal),
    .word_index        (word_index),
    .word_data         (word_data),
    .aux_req           (inbuf_aux_req),
    .aux_we            (inbuf_aux_we),
    .aux_addr          (inbuf_aux_addr),
    .aux_wdata         (inbuf_aux_wdata),
    .aux_wmask         (inbuf_aux_wmask),
    .aux_gnt           (inbuf_aux_gnt),
    .aux_rdata         (aux_rdata),
    .latency_start_age (latency_start_age),
    .slip_link_pulse   (slip_link_pulse),
    .slip_ref_pulse    (slip_ref_pulse),
    .overrun_pulse     (overrun_pulse)
  );

  // PREDICTION-ERROR UNIT
  logic        pem_start;
  logic        pem_parity;
  logic        pem_adapt;
  logic        pem_pw_done;
  logic        pem_busy;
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
  logic        pem_aux_req;
  logic        pem_aux_we;
  logic [7:0]  pem_aux_addr;
  logic [63:0] pem_aux_wdata;
  logic        pem_aux_gnt;

  pem u_pem (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .reset_edge (units_reset_edge),
    .start     (pem_start),
    .parity    (pem_parity),
    .adapt     (pem_adapt),
    .pw_done   (pem_pw_done),
    .busy      (pem_busy),
    .win_ce    (win_ce),
    .win_we    (win_we),
    .win_addr  (win_addr),
    .win_wdata (win_wdata),
    .win_wmask (win_wmask),
    .win_rdata (win_rdata),
    .hist_req  (hist_req),
    .hist_we   (hist_we),
    .hist_addr (hist_addr),
    .hist_wdata(hist_wdata),
    .hist_gnt  (hist_gnt),
    .aux_req   (pem_aux_req),
    .aux_we    (pem_aux_we),
    .aux_addr  (pem_aux_addr),
    .aux_wdata (pem_aux_wdata),
    .aux_gnt   (pem_aux_gnt),
    .aux_rdata (aux_rdata)
  );

  // The memory clear holds every chip enable high while the core is in reset, which would clock
  // and write all eight macros in every cycle of a held reset. The enables are cut in reset, and
  // the clear still writes every word after the release.
  sram_512x64 u_win_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (win_ce & rst_core_n),
    .we      (win_we),
    .addr    (win_addr),
    .wdata   (win_wdata),
    .wmask   (win_wmask),
    .rdata   (win_rdata)
  );

  // AUXILIARY MEMORY
  logic        aux_ce;
  logic        aux_we;
  logic [7:0]  aux_addr;
  logic [63:0] aux_wdata;
  logic [63:0] aux_wmask;

  sram_256x64 u_aux_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (aux_ce & rst_core_n),
    .we      (aux_we),
    .addr    (aux_addr),
    .wdata   (aux_wdata),
    .wmask   (aux_wmask),
    .rdata   (aux_rdata)
  );

  // SEQUENCER
  logic                         lane_enable;
  logic                         xform_enable;
  logic                         bf_enable;
  logic [LANES-1:0]             coef_ce;
  logic                         coef_we;
  logic [8:0]                   coef_addr;
  logic                         coef_wsel;
  logic [63:0]                  coef_ext_wdata;
  logic                         spec_ce;
  logic                         spec_we;
  logic [8:0]                   spec_addr;
  logic [1:0]                   spec_wsel;
  logic                         exe_valid;
  logic [3:0]                   exe_kind;
  logic                         exe_first;
  logic                         exe_last;
  logic                         exe_path;
  logic                         step_start;
  logic [1:0]                   xf_rd_kind;
  logic [2:0]                   xf_rd_stage;
  logic [2:0]                   xf_rd_step;
  logic [1:0]                   xf_wr_kind;
  logic [2:0]                   xf_wr_step;
  logic                         xf_word_we;
  logic [2:0]                   xf_word_index;
  logic [1:0]                   xf_word_part;
  logic [63:0]                  xf_word_data;
  logic                         xf_clear;
  logic [3:0]                   xf_td_index;
  logic [31:0]                  xf_td_data;
  logic                         sub_start;
  logic                         sub_mic_valid;
  logic                         sub_done;
  logic [3:0]                   sub_index;
  logic                         sub_hist_req;
  logic                         sub_hist_rear;
  logic [1:0]                   sub_hist_word;
  logic [63:0]                  sub_hist_wdata;
  logic                         bf_start;
  logic                         bf_output;
  logic                         bf_done;
  logic                         bf_issue_valid;
  logic [8:0]                   bf_coef_addr;
  logic [8:0]                   bf_spec_addr;
  logic                         bf_first;
  logic                         bf_last;
  logic [2:0]                   bf_bin;
  logic                         bf_hist_req;
  logic [8:0]                   bf_hist_addr;
  logic [3:0]                   bf_td_index;
  logic [LANES-1:0][63:0]       coef_rdata;
  logic [LANES-1:0][31:0]       spec_rdata;
  logic [LANES-1:0][63:0]       coef_wdata;
  logic [LANES-1:0][31:0]       spec_wdata;
  logic [LANES-1:0][31:0]       xf_a;
  logic [LANES-1:0][31:0]       xf_b;
  logic [LANES-1:0][31:0]       xf_w;
  logic [LANES-1:0][31:0]       lane_res0;
  logic [LANES-1:0][31:0]       lane_res1;
  logic                         parity;
  logic                         sub_enable;
  logic [15:0]                  block_mu_front;
  logic [15:0]                  block_mu_rear;
  logic [15:0]                  block_delta;

  seq u_seq (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .reset_edge        (units_reset_edge),
    .adapt             (adapt),
    .mu_front          (mu_front),
    .mu_rear           (mu_rear),
    .delta             (delta),
    .block_mu_front    (block_mu_front),
    .block_mu_rear     (block_mu_rear),
    .block_delta       (block_delta),
    .commit_req        (commit_req),
    .commit_pending    (commit_pending),
    .commit_done       (commit_done),
    .clearing          (clearing),
    .busy              (busy),
    .latency           (latency),
    .block_cycles      (block_cycles),
    .block_done        (block_done),
    .wt_req            (wt_req),
    .wt_we             (wt_we),
    .wt_index          (wt_index),
    .wt_wdata          (wt_wdata),
    .wt_ack            (wt_ack),
    .wt_rdata          (wt_rdata),
    .inbuf_enable      (inbuf_enable),
    .blk_avail         (blk_avail),
    .blk_take          (blk_take),
    .read_inputs       (read_inputs),
    .read_mic          (read_mic),
    .word_valid        (word_valid),
    .word_signal       (word_signal),
    .word_index        (word_index),
    .word_data         (word_data),
    .latency_start_age (latency_start_age),
    .out_publish       (out_publish),
    .pem_start         (pem_start),
    .pem_parity        (pem_parity),
    .pem_adapt         (pem_adapt),
    .pem_pw_done       (pem_pw_done),
    .pem_busy          (pem_busy),
    .hist_req          (hist_req),
    .hist_we           (hist_we),
    .hist_addr         (hist_addr),
    .hist_wdata        (hist_wdata),
    .win_rdata         (win_rdata),
    .pem_aux_req       (pem_aux_req),
    .pem_aux_we        (pem_aux_we),
    .pem_aux_addr      (pem_aux_addr),
    .pem_aux_wdata     (pem_aux_wdata),
    .pem_aux_gnt       (pem_aux_gnt),
    .inbuf_aux_req     (inbuf_aux_req),
    .inbuf_aux_we      (inbuf_aux_we),
    .inbuf_aux_addr    (inbuf_aux_addr),
    .inbuf_aux_wdata   (inbuf_aux_wdata),
    .inbuf_aux_wmask   (inbuf_aux_wmask),
    .inbuf_aux_gnt     (inbuf_aux_gnt),
    .out_aux_req       (out_aux_req),
    .out_aux_we        (out_aux_we),
    .out_aux_addr      (out_aux_addr),
    .out_aux_wdata     (out_aux_wdata),
    .out_aux_gnt       (out_aux_gnt),
    .aux_ce            (aux_ce),
    .aux_we            (aux_we),
    .aux_addr          (aux_addr),
    .aux_wdata         (aux_wdata),
    .aux_wmask         (aux_wmask),
    .aux_rdata         (aux_rdata),
    .lane_enable       (lane_enable),
    .xform_enable      (xform_enable),
    .bf_enable         (bf_enable),
    .sub_enable        (sub_enable),
    .parity            (parity),
    .coef_ce           (coef_ce),
    .coef_we           (coef_we),
    .coef_addr         (coef_addr),
    .coef_wsel         (coef_wsel),
    .coef_ext_wdata    (coef_ext_wdata),
    .spec_ce           (spec_ce),
    .spec_we           (spec_we),
    .spec_addr         (spec_addr),
    .spec_wsel         (spec_wsel),
    .exe_valid         (exe_valid),
    .exe_kind          (exe_kind),
    .exe_first         (exe_first),
    .exe_last          (exe_last),
    .exe_path          (exe_path),
    .step_start        (step_start),
    .step_power_write  (step_power_write),
    .step_power_word   (step_power_word),
    .xf_rd_kind        (xf_rd_kind),
    .xf_rd_stage       (xf_rd_stage),
    .xf_rd_step        (xf_rd_step),
    .xf_wr_kind        (xf_wr_kind),
    .xf_wr_step        (xf_wr_step),
    .xf_word_we        (xf_word_we),
    .xf_word_index     (xf_word_index),
    .xf_word_part      (xf_word_part),
    .xf_word_data      (xf_word_data),
    .xf_clear          (xf_clear),
    .xf_td_index       (xf_td_index),
    .sub_start         (sub_start),
    .sub_mic_valid     (sub_mic_valid),
    .sub_done          (sub_done),
    .sub_index         (sub_index),
    .sub_hist_req      (sub_hist_req),
    .sub_hist_rear     (sub_hist_rear),
    .sub_hist_word     (sub_hist_word),
    .sub_hist_wdata    (sub_hist_wdata),
    .bf_start          (bf_start),
    .bf_output         (bf_output),
    .bf_done           (bf_done),
    .bf_issue_valid    (bf_issue_valid),
    .bf_coef_addr      (bf_coef_addr),
    .bf_spec_addr      (bf_spec_addr),
    .bf_first          (bf_first),
    .bf_last           (bf_last),
    .bf_bin            (bf_bin),
    .bf_hist_req       (bf_hist_req),
    .bf_hist_addr      (bf_hist_addr),
    .bf_td_index       (bf_td_index)
  );

  // CLOCK GATES
  logic [LANES-1:0] lane_clk;
  logic             xform_clk;
  logic             bf_clk;
  logic             sub_clk;

  clock_gate u_lane0_gate (.clk(clk), .enable(lane_enable), .scan_en(scan_en), .gclk(lane_clk[0]));
  clock_gate u_lane1_gate (.clk(clk), .enable(lane_enable), .scan_en(scan_en), .gclk(lane_clk[1]));
  clock_gate u_lane2_gate (.clk(clk), .enable(lane_enable), .scan_en(scan_en), .gclk(lane_clk[2]));
  clock_gate u_xform_gate (.clk(clk), .enable(xform_enable), .scan_en(scan_en), .gclk(xform_clk));
  clock_gate u_bf_gate    (.clk(clk), .enable(bf_enable), .scan_en(scan_en), .gclk(bf_clk));
  clock_gate u_sub_gate   (.clk(clk), .enable(sub_enable), .scan_en(scan_en), .gclk(sub_clk));

  // SHARED STEP UNIT
  logic [LANES-1:0][31:0] square;
  logic [LANES-1:0]       step_power_write;
  logic [63:0]            step_power_word;
  logic [LANES-1:0]       recip_load_front;
  logic [LANES-1:0]       recip_load_rear;
  logic [14:0]            recip_value;
  logic [4:0]             shift_value;
  logic                   step_clk;

  clock_gate u_step_gate (.clk(clk), .enable(lane_enable), .scan_en(scan_en), .gclk(step_clk));

  step_unit u_step (
    .clk         (step_clk),
    .rst_n       (rst_core_n),
    .start       (step_start),
    .delta       (block_delta),
    .square      (square),
    .coef_rdata  (coef_rdata),
    .power_write (step_power_write),
    .power_word  (step_power_word),
    .load_front  (recip_load_front),
    .load_rear   (recip_load_rear),
    .recip       (recip_value),
    .shift       (shift_value)
  );

  // LANES
  mac_lane u_lane0 (
    .clk              (lane_clk[0]),
    .rst_n            (rst_core_n),
    .exe_valid        (exe_valid),
    .exe_kind         (exe_kind),
    .exe_first        (exe_first),
    .exe_last         (exe_last),
    .exe_path         (exe_path),
    .recip_load_front (recip_load_front[0]),
    .recip_load_rear  (recip_load_rear[0]),
    .recip_value      (recip_value),
    .shift_value      (shift_value),
    .mu_front         (block_mu_front),
    .mu_rear          (block_mu_rear),
    .xf_a             (xf_a[0]),
    .xf_b             (xf_b[0]),
    .xf_w             (xf_w[0]),
    .coef_rdata       (coef_rdata[0]),
    .spec_rdata       (spec_rdata[0]),
    .coef_wsel        (coef_wsel),
    .coef_ext_wdata   (coef_ext_wdata),
    .spec_wsel        (spec_wsel),
    .coef_wdata       (coef_wdata[0]),
    .spec_wdata       (spec_wdata[0]),
    .square           (square[0]),
    .res0             (lane_res0[0]),
    .res1             (lane_res1[0])
  );

  mac_lane u_lane1 (
    .clk              (lane_clk[1]),
    .rst_n            (rst_core_n),
    .exe_valid        (exe_valid),
    .exe_kind         (exe_kind),
    .exe_first        (exe_first),
    .exe_last         (exe_last),
    .exe_path         (exe_path),
    .recip_load_front (recip_load_front[1]),
    .recip_load_rear  (recip_load_rear[1]),
    .recip_value      (recip_value),
    .shift_value      (shift_value),
    .mu_front         (block_mu_front),
    .mu_rear          (block_mu_rear),
    .xf_a             (xf_a[1]),
    .xf_b             (xf_b[1]),
    .xf_w             (xf_w[1]),
    .coef_rdata       (coef_rdata[1]),
    .spec_rdata       (spec_rdata[1]),
    .coef_wsel        (coef_wsel),
    .coef_ext_wdata   (coef_ext_wdata),
    .spec_wsel        (spec_wsel),
    .coef_wdata       (coef_wdata[1]),
    .spec_wdata       (spec_wdata[1]),
    .square           (square[1]),
    .res0             (lane_res0[1]),
    .res1             (lane_res1[1])
  );

  mac_lane u_lane2 (
    .clk              (lane_clk[2]),
    .rst_n            (rst_core_n),
    .exe_valid        (exe_valid),
    .exe_kind         (exe_kind),
    .exe_first        (exe_first),
    .exe_last         (exe_last),
    .exe_path         (exe_path),
    .recip_load_front (recip_load_front[2]),
    .recip_load_rear  (recip_load_rear[2]),
    .recip_value      (recip_value),
    .shift_value      (shift_value),
    .mu_front         (block_mu_front),
    .mu_rear          (block_mu_rear),
    .xf_a             (xf_a[2]),
    .xf_b             (xf_b[2]),
    .xf_w             (xf_w[2]),
    .coef_rdata       (coef_rdata[2]),
    .spec_rdata       (spec_rdata[2]),
    .coef_wsel        (coef_wsel),
    .coef_ext_wdata   (coef_ext_wdata),
    .spec_wsel        (spec_wsel),
    .coef_wdata       (coef_wdata[2]),
    .spec_wdata       (spec_wdata[2]),
    .square           (square[2]),
    .res0             (lane_res0[2]),
    .res1             (lane_res1[2])
  );

  // LANE MEMORIES
  sram_512x64 u_coef_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (coef_ce[0] & rst_core_n),
    .we      (coef_we),
    .addr    (coef_addr),
    .wdata   (coef_wdata[0]),
    .wmask   ('1),
    .rdata   (coef_rdata[0])
  );

  sram_512x64 u_coef_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (coef_ce[1] & rst_core_n),
    .we      (coef_we),
    .addr    (coef_addr),
    .wdata   (coef_wdata[1]),
    .wmask   ('1),
    .rdata   (coef_rdata[1])
  );

  sram_512x64 u_coef_ram2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (coef_ce[2] & rst_core_n),
    .we      (coef_we),
    .addr    (coef_addr),
    .wdata   (coef_wdata[2]),
    .wmask   ('1),
    .rdata   (coef_rdata[2])
  );

  sram_512x32 u_spec_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (spec_ce & rst_core_n),
    .we      (spec_we),
    .addr    (spec_addr),
    .wdata   (spec_wdata[0]),
    .wmask   ('1),
    .rdata   (spec_rdata[0])
  );

  sram_512x32 u_spec_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (spec_ce & rst_core_n),
    .we      (spec_we),
    .addr    (spec_addr),
    .wdata   (spec_wdata[1]),
    .wmask   ('1),
    .rdata   (spec_rdata[1])
  );

  sram_512x32 u_spec_ram2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (spec_ce & rst_core_n),
    .we      (spec_we),
    .addr    (spec_addr),
    .wdata   (spec_wdata[2]),
    .wmask   ('1),
    .rdata   (spec_rdata[2])
  );

  // FOURTH LANE
  // Only for the cell count of a four-lane build, which would need two more
  // memories than the chip has.
  if (LANES > 3) begin : lane3
    clock_gate u_lane3_gate (.clk(clk), .enable(lane_enable), .scan_en(scan_en), .gclk(lane_clk[3]));

    mac_lane u_lane3 (
      .clk              (lane_clk[3]),
      .rst_n            (rst_core_n),
      .exe_valid        (exe_valid),
      .exe_kind         (exe_kind),
      .exe_first        (exe_first),
      .exe_last         (exe_last),
      .exe_path         (exe_path),
      .recip_load_front (recip_load_front[3]),
      .recip_load_rear  (recip_load_rear[3]),
      .recip_value      (recip_value),
      .shift_value      (shift_value),
      .mu_front         (block_mu_front),
      .mu_rear          (block_mu_rear),
      .xf_a             (xf_a[3]),
      .xf_b             (xf_b[3]),
      .xf_w             (xf_w[3]),
      .coef_rdata       (coef_rdata[3]),
      .spec_rdata       (spec_rdata[3]),
      .coef_wsel        (coef_wsel),
      .coef_ext_wdata   (coef_ext_wdata),
      .spec_wsel        (spec_wsel),
      .coef_wdata       (coef_wdata[3]),
      .spec_wdata       (spec_wdata[3]),
      .square           (square[3]),
      .res0             (lane_res0[3]),
      .res1             (lane_res1[3])
    );

    sram_512x64 u_coef_ram3 (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (coef_ce[3] & rst_core_n),
      .we      (coef_we),
      .addr    (coef_addr),
      .wdata   (coef_wdata[3]),
      .wmask   ('1),
      .rdata   (coef_rdata[3])
    );

    sram_512x32 u_spec_ram3 (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (spec_ce & rst_core_n),
      .we      (spec_we),
      .addr    (spec_addr),
      .wdata   (spec_wdata[3]),
      .wmask   ('1),
      .rdata   (spec_rdata[3])
    );
  end

  // TRANSFORM BUFFER
  xform u_xform (
    .clk          (xform_clk),
    .rst_n        (rst_core_n),
    .rd_kind      (xf_rd_kind),
    .rd_stage     (xf_rd_stage),
    .rd_step      (xf_rd_step),
    .opa          (xf_a),
    .opb          (xf_b),
    .opw          (xf_w),
    .wr_kind      (xf_wr_kind),
    .wr_step      (xf_wr_step),
    .res0         (lane_res0),
    .res1         (lane_res1),
    .word_we      (xf_word_we),
    .word_index   (xf_word_index),
    .word_part    (xf_word_part),
    .word_data    (xf_word_data),
    .clear        (xf_clear),
    .td_index     (xf_td_index),
    .td_data      (xf_td_data)
  );

  // SUBTRACTOR
  sub u_sub (
    .clk          (sub_clk),
    .rst_n        (rst_core_n),
    .start        (sub_start),
    .done         (sub_done),
    .index        (sub_index),
    .td_data      (xf_td_data),
    .mic_valid    (sub_mic_valid),
    .mic_pair     (word_data[31:0]),
    .hist_req     (sub_hist_req),
    .hist_rear    (sub_hist_rear),
    .hist_word    (sub_hist_word),
    .hist_wdata   (sub_hist_wdata)
  );

  // BEAMFORMER AND OUTPUT
  bf u_bf (
    .clk         (bf_clk),
    .rst_n       (rst_core_n),
    .start       (bf_start),
    .output_start(bf_output),
    .parity      (parity),
    .done        (bf_done),
    .issue_valid (bf_issue_valid),
    .coef_addr   (bf_coef_addr),
    .spec_addr   (bf_spec_addr),
    .first       (bf_first),
    .last        (bf_last),
    .bin         (bf_bin),
    .hist_req    (bf_hist_req),
    .hist_addr   (bf_hist_addr),
    .win_rdata   (win_rdata),
    .td_index    (bf_td_index),
    .td_beam     (xf_td_data[31:16]),
    .out_we      (out_we),
    .out_index   (out_index),
    .out_beam    (out_beam),
    .out_front   (out_front),
    .out_rear    (out_rear)
  );

endmodule
