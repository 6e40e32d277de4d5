// Block sequencer: memory clear, the schedule of every block, memory arbitration and the block counters.
module seq
  import comber_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              reset_edge,      // open the unit gates for a clock edge in reset
  input  logic              adapt,
  input  logic [15:0]       mu_front,
  input  logic [15:0]       mu_rear,
  input  logic [15:0]       delta,
  output logic [15:0]       block_mu_front,  // step settings held for the taken block
  output logic [15:0]       block_mu_rear,
  output logic [15:0]       block_delta,
  input  logic              commit_req,
  output logic              commit_pending,
  output logic              commit_done,
  output logic              clearing,
  output logic              busy,
  output logic [15:0]       latency,
  output logic [15:0]       block_cycles,
  output logic              block_done,
  input  logic              wt_req,
  input  logic              wt_we,
  input  logic [6:0]        wt_index,
  input  logic [31:0]       wt_wdata,
  output logic              wt_ack,
  output logic [31:0]       wt_rdata,
  output logic              inbuf_enable,
  input  logic              blk_avail,
  output logic              blk_take,
  output logic              read_inputs,
  output logic              read_mic,
  input  logic              word_valid,
  input  logic [1:0]        word_signal,
  input  logic [3:0]        word_index,
  input  logic [63:0]       word_data,
  input  logic [15:0]       latency_start_age,
  output logic              out_publish,
  output logic              pem_start,
  output logic              pem_parity,
  output logic              pem_adapt,
  input  logic              pem_pw_done,
  input  logic              pem_busy,
  output logic              hist_req,
  output logic              hist_we,
  output logic [8:0]        hist_addr,
  output logic [63:0]       hist_wdata,
  input  logic [63:0]       win_rdata,
  input  logic              pem_aux_req,
  input  logic              pem_aux_we,
  input  logic [7:0]        pem_aux_addr,
  input  logic [63:0]       pem_aux_wdata,
  output logic              pem_aux_gnt,
  input  logic              inbuf_aux_req,
  input  logic              inbuf_aux_we,
  input  logic [7:0]        inbuf_aux_addr,
  input  logic [63:0]       inbuf_aux_wdata,
  input  logic [63:0]       inbuf_aux_wmask,
  output logic              inbuf_aux_gnt,
  input  logic              out_aux_req,
  input  logic              out_aux_we,
  input  logic [7:0]        out_aux_addr,
  input  logic [63:0]       out_aux_wdata,
  output logic              out_aux_gnt,
  output logic              aux_ce,
  output logic              aux_we,
  output logic [7:0]        aux_addr,
  output logic [63:0]       aux_wdata,
  output logic [63:0]       aux_wmask,
  input  logic [63:0]       aux_rdata,
  output logic              lane_enable,
  output logic              xform_enable,
  output logic              bf_enable,
  output logic              sub_enable,
  output logic              parity,
  output logic [LANES-1:0]  coef_ce,
  output logic              coef_we,
  output logic [8:0]        coef_addr,
  output logic              coef_wsel,
  output logic [63:0]       coef_ext_wdata,
  output logic              spec_ce,
  output logic              spec_we,
  output logic [8:0]        spec_addr,
  output logic [1:0]        spec_wsel,
  output logic              exe_valid,
  output logic [3:0]        exe_kind,
  output logic              exe_first,
  output logic              exe_last,
  output logic              exe_path,
  output logic              step_start,
  input  logic [LANES-1:0]  step_power_write,
  input  logic [63:0]       step_power_word,
  output logic [1:0]        xf_rd_kind,
  output logic [2:0]        xf_rd_stage,
  output logic [2:0]        xf_rd_step,
  output logic [1:0]        xf_wr_kind,
  output logic [2:0]        xf_wr_step,
  output logic              xf_word_we,
  output logic [2:0]        xf_word_index,
  output logic [1:0]        xf_word_part,
  output logic [63:0]       xf_word_data,
  output logic              xf_clear,
  output logic [3:0]        xf_td_index,
  output logic              sub_start,
  output logic              sub_mic_valid,
  input  logic              sub_done,
  input  logic [3:0]        sub_index,
  input  logic              sub_hist_req,
  input  logic              sub_hist_rear,
  input  logic [1:0]        sub_hist_word,
  input  logic [63:0]       sub_hist_wdata,
  output logic              bf_start,
  output logic              bf_output,
  input  logic              bf_done,
  input  logic              bf_issue_valid,
  input  logic [8:0]        bf_coef_addr,
  input  logic [8:0]        bf_spec_addr,
  input  logic              bf_first,
  input  logic              bf_last,
  input  logic [2:0]        bf_bin,
  input  logic              bf_hist_req,
  input  logic [8:0]        bf_hist_addr,
  input  logic [3:0]        bf_td_index
);

  localparam int STAGE_TICKS = LANE_BINS + 5;    // issue, then wait until the writes can be read
  localparam int UNPACK_TICKS = 2 * LANE_BINS;
  localparam int DRAIN = ISSUE_TO_WRITE + 2;
  localparam int DIVIDE_TICKS = 17;               // one reciprocal in the shared step unit
  localparam int STEP_START = 4;                   // the unit's first sum meets the first square
  localparam int STEP_GAIN = STEP_START + 2 * LANES * DIVIDE_TICKS;
  localparam int STEP_APPLY = STEP_GAIN + 6;
  localparam int STEP_TICKS = STEP_GAIN + 15;
  localparam int UPDATE_TICKS = 2 * PARTITIONS + 2;
  localparam int FILTER_OPS = PARTITIONS * PATHS * LANE_BINS;
  localparam int MEMORY_WORDS = 512;
  localparam int AUX_WORDS = 256;

  typedef enum logic [4:0] {
    PH_IDLE, PH_CLEAR, PH_LOAD_IN, PH_FFT_IN, PH_UNPACK_IN, PH_LOAD_CR, PH_FFT_CR, PH_UNPACK_CR,
    PH_FILTER, PH_IFFT_EST, PH_SUB, PH_FFT_ERR, PH_UNPACK_ERR, PH_BEAM, PH_IFFT_BEAM, PH_OUTPUT,
    PH_WAIT_PW, PH_LOAD_UW, PH_FFT_UW, PH_UNPACK_UW, PH_LOAD_EW, PH_FFT_EW, PH_UNPACK_EW,
    PH_STEP, PH_UPDATE, PH_FINISH
  } phase_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] kind;
    logic       first;
    logic       last;
    logic       path;
    logic [2:0] step;
    logic [2:0] stage;
    logic [1:0] xf_rd;
    logic [1:0] xf_wr;
    logic       spec_write;
    logic [8:0] spec_waddr;
    logic       spec_write2;
    logic [8:0] spec_waddr2;
    logic       coef_late;
    logic       coef_write;
    logic [8:0] coef_addr;
  } op_t;

  function automatic logic [8:0] history(input int signal, input logic block_parity, input logic [1:0] word);
    return WIN_HISTORY_BASE + 9'(signal * 8) + {6'd0, block_parity, 2'b00} + {7'd0, word};
  endfunction

  // BLOCK STATE
  phase_t      phase;
  logic [9:0]  count;
  logic [2:0]  stage;
  logic [2:0]  bin;
  logic        path;
  logic [4:0]  part;
  logic [4:0]  slot;
  logic [4:0]  slot_part;
  logic        block_adapt;
  logic        pem_started;
  logic        pw_seen;
  logic        copy_active;
  logic        update_owed;
  logic [15:0] cycle_count;
  logic        phase_done;
  phase_t      phase_next;
  logic [8:0]  slot_base;
  logic [8:0]  slot_part_base;
  logic        take_now;

  assign slot_base = 9'(slot) * 9'(LANE_BINS);
  assign slot_part_base = 9'(slot_part) * 9'(LANE_BINS);
  assign busy = phase != PH_IDLE && phase != PH_CLEAR;
  assign take_now = phase == PH_IDLE && blk_avail && inbuf_enable;
  assign clearing = phase == PH_CLEAR;
  assign pem_parity = parity;
  assign pem_adapt = block_adapt;

  // ISSUE
  op_t        op;
  logic       spec_read;
  logic [8:0] spec_raddr;
  logic       coef_read;
  logic [8:0] coef_raddr;
  logic       transform;
  logic       inverse;
  logic [3:0] tick;

  assign transform = phase == PH_FFT_IN || phase == PH_FFT_CR || phase == PH_IFFT_EST || phase == PH_FFT_ERR
                  || phase == PH_IFFT_BEAM || phase == PH_FFT_UW || phase == PH_FFT_EW;
  assign inverse = phase == PH_IFFT_EST || phase == PH_IFFT_BEAM;
  assign tick = count[3:0];

  always_comb begin
    op = '0;
    spec_read = 1'b0;
    spec_raddr = '0;
    coef_read = 1'b0;
    coef_raddr = '0;
    op.step = bin;
    op.path = path;

    // Butterflies
    if (transform && tick < 4'(LANE_BINS)) begin
      op.valid = 1'b1;
      op.kind = inverse ? OP_IFFT : OP_FFT;
      op.xf_rd = inverse ? XF_INVERSE : XF_FORWARD;
      op.xf_wr = op.xf_rd;
      op.step = tick[2:0];
      op.stage = stage;
    end

    // Unpacking into the spectrum banks
    if ((phase == PH_UNPACK_IN || phase == PH_UNPACK_CR || phase == PH_UNPACK_ERR || phase == PH_UNPACK_UW
         || phase == PH_UNPACK_EW) && count < 10'(UNPACK_TICKS) && !count[0]) begin
      op.valid = 1'b1;
      op.kind = OP_UNPACK;
      op.xf_rd = XF_BINS;
      op.step = count[3:1];
      op.spec_write = 1'b1;
      op.spec_write2 = 1'b1;
      case (phase)
        PH_UNPACK_IN: begin
          op.spec_waddr = slot_base + 9'(count[3:1]);
          op.spec_waddr2 = 9'(SPEC_INPUT_BASE + 2 * LANE_BINS) + 9'(count[3:1]);
        end
        PH_UNPACK_CR: begin
          op.spec_waddr = 9'(SPEC_INPUT_BASE + 3 * LANE_BINS) + 9'(count[3:1]);
          op.spec_write2 = 1'b0;
        end
        PH_UNPACK_ERR: begin
          op.spec_waddr = 9'(SPEC_INPUT_BASE) + 9'(count[3:1]);
          op.spec_waddr2 = 9'(SPEC_INPUT_BASE + LANE_BINS) + 9'(count[3:1]);
        end
        PH_UNPACK_UW: begin
          op.spec_waddr = 9'(SPEC_KIND_STRIDE) + slot_base + 9'(count[3:1]);
          op.spec_waddr2 = 9'(2 * SPEC_KIND_STRIDE) + slot_base + 9'(count[3:1]);
        end
        default: begin
          op.spec_waddr = 9'(SPEC_STEP_BASE) + 9'(count[3:1]);
          op.spec_waddr2 = 9'(SPEC_STEP_BASE + LANE_BINS) + 9'(count[3:1]);
        end
      endcase
    end

    // Filter: bin, path, partition
    if (phase == PH_FILTER && count < 10'(FILTER_OPS)) begin
      op.valid = 1'b1;
      op.kind = OP_FILTER;
      op.first = part == 5'd0;
      op.last = part == 5'(PARTITIONS - 1);
      op.xf_wr = (op.last && path) ? XF_BINS : XF_NONE;
      spec_read = 1'b1;
      spec_raddr = slot_part_base + 9'(bin);
      coef_read = 1'b1;
      coef_raddr = (path ? 9'(COEF_PATH_STRIDE) : 9'd0) + 9'(part) * 9'(LANE_BINS) + 9'(bin);
    end

    // Beamformer, addressed by its own unit
    if (phase == PH_BEAM && bf_issue_valid) begin
      op.valid = 1'b1;
      op.kind = OP_BEAM;
      op.first = bf_first;
      op.last = bf_last;
      op.step = bf_bin;
      op.xf_wr = bf_last ? XF_BINS : XF_NONE;
      spec_read = 1'b1;
      spec_raddr = bf_spec_addr;
      coef_read = 1'b1;
      coef_raddr = bf_coef_addr;
    end

    // Bin power, reciprocal, gain and step of one bin, both paths. The power word is read once,
    // and |UW|^2 of a path is formed again for each lane as the shared step unit reaches it.
    if (phase == PH_STEP) begin
      if (count[7:0] == '0) begin
        coef_read = 1'b1;
        coef_raddr = 9'(COEF_POWER_BASE) + 9'(bin);
      end
      case (count[7:0])
        8'(STEP_GAIN), 8'(STEP_GAIN + 1): begin
          op.valid = 1'b1;
          op.kind = OP_GAIN;
          op.path = count[0];
        end
        8'(STEP_APPLY), 8'(STEP_APPLY + 1): begin
          op.valid = 1'b1;
          op.kind = OP_STEP;
          op.path = count[0];
          op.spec_write = 1'b1;
          op.spec_waddr = 9'(SPEC_STEP_BASE) + (count[0] ? 9'(LANE_BINS) : 9'd0) + 9'(bin);
          spec_read = 1'b1;
          spec_raddr = op.spec_waddr;
        end
        default: begin
          for (int square = 0; square < 2 * LANES; square++) begin
            if (count[7:0] == 8'(square * DIVIDE_TICKS)) begin
              op.valid = 1'b1;
              op.kind = OP_POWER;
              op.path = square % 2 == 1;
              spec_read = 1'b1;
              spec_raddr = ((square % 2 == 1) ? 9'(2 * SPEC_KIND_STRIDE) : 9'(SPEC_KIND_STRIDE)) + slot_base + 9'(bin);
            end
          end
        end
      endcase
    end

    // Coefficient update: step of the bin, then every partition
    if (phase == PH_UPDATE) begin
      if (count[5:0] == 6'd0) begin
        op.valid = 1'b1;
        op.kind = OP_GLOAD;
        spec_read = 1'b1;
        spec_raddr = 9'(SPEC_STEP_BASE) + (path ? 9'(LANE_BINS) : 9'd0) + 9'(bin);
      end else if (!count[0] && count[5:0] < 6'(UPDATE_TICKS)) begin
        op.valid = 1'b1;
        op.kind = OP_UPDATE;
        op.coef_late = 1'b1;
        op.coef_write = 1'b1;
        op.coef_addr = (path ? 9'(COEF_PATH_STRIDE) : 9'd0) + 9'(part) * 9'(LANE_BINS) + 9'(bin);
        spec_read = 1'b1;
        spec_raddr = (path ? 9'(2 * SPEC_KIND_STRIDE) : 9'(SPEC_KIND_STRIDE)) + slot_part_base + 9'(bin);
      end
    end
  end

  // OPERATION PIPELINE
  // The pipeline shifts only while an operation is issued or in flight. Every field but step
  // and path is zero in an empty operation, so holding an empty pipeline equals shifting it.
  // Step and path of an empty operation follow bin and path, and reach the lanes' first stage,
  // so they shift whenever a stage differs from the one before it. Once all stages equal the
  // issued operation, holding them equals shifting them.
  op_t  pipe [1:ISSUE_TO_WRITE + 1];
  logic pipe_busy;
  logic pipe_moving;

  always_comb begin
    pipe_busy = op.valid;
    pipe_moving = op.step != pipe[1].step || op.path != pipe[1].path;
    for (int index = 1; index <= ISSUE_TO_WRITE + 1; index++) begin
      pipe_busy = pipe_busy | pipe[index].valid;
    end
    for (int index = 2; index <= ISSUE_TO_WRITE + 1; index++) begin
      pipe_moving = pipe_moving || pipe[index].step != pipe[index - 1].step
                    || pipe[index].path != pipe[index - 1].path;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 1; index <= ISSUE_TO_WRITE + 1; index++) begin
        pipe[index] <= '0;
      end
    end else begin
      if (pipe_moving) begin
        pipe[1].step <= op.step;
        pipe[1].path <= op.path;
        for (int index = 2; index <= ISSUE_TO_WRITE + 1; index++) begin
          pipe[index].step <= pipe[index - 1].step;
          pipe[index].path <= pipe[index - 1].path;
        end
      end

      if (pipe_busy) begin
        pipe[1] <= op;
        for (int index = 2; index <= ISSUE_TO_WRITE + 1; index++) begin
          pipe[index] <= pipe[index - 1];
        end
      end
    end
  end

  // CLOCK ENABLES
  // A lane runs while an operation is in flight and through the step phase,
  // the transform buffer also while it is loaded, the beamformer unit only in
  // its own phases. Every pulse register in them clears before its clock stops.

  assign lane_enable = pipe_busy || phase == PH_STEP || reset_edge;
  assign xform_enable = pipe_busy || xf_word_we || xf_clear || reset_edge;
  assign bf_enable = phase == PH_BEAM || phase == PH_IFFT_BEAM || phase == PH_OUTPUT || reset_edge;
  assign sub_enable = phase == PH_SUB || reset_edge;

  assign exe_valid = pipe[ISSUE_TO_EXECUTE].valid;
  assign exe_kind = pipe[ISSUE_TO_EXECUTE].kind;
  assign exe_first = pipe[ISSUE_TO_EXECUTE].first;
  assign exe_last = pipe[ISSUE_TO_EXECUTE].last;
  assign exe_path = pipe[ISSUE_TO_EXECUTE].path;
  assign xf_rd_kind = pipe[ISSUE_TO_EXECUTE].valid ? pipe[ISSUE_TO_EXECUTE].xf_rd : XF_NONE;
  assign xf_rd_stage = pipe[ISSUE_TO_EXECUTE].stage;
  assign xf_rd_step = pipe[ISSUE_TO_EXECUTE].step;
  assign xf_wr_kind = pipe[ISSUE_TO_WRITE].valid ? pipe[ISSUE_TO_WRITE].xf_wr : XF_NONE;
  assign xf_wr_step = pipe[ISSUE_TO_WRITE].step;
  assign step_start = phase == PH_STEP && count == 10'(STEP_START);

  // COMMIT COPY
  // The shadow weights are copied into the lanes' coefficient banks, one
  // weight a cycle, two for every read of the auxiliary memory.
  logic        commit_request;
  logic [5:0]  copy_word;
  logic        copy_issue;
  logic [1:0]  copy_arrive;
  logic [5:0]  copy_arrive_word;
  logic [31:0] copy_odd;
  logic        copy_write;
  logic [6:0]  copy_weight;
  logic [31:0] copy_value;
  logic [1:0]  copy_input;
  logic [4:0]  copy_bin;
  logic [LANES-1:0] copy_lane;
  logic [8:0]  copy_addr;
  logic        weight_issue;
  logic        copy_last;

  always_comb begin
    copy_input = 2'd0;
    if (copy_weight >= 7'(3 * BINS)) begin
      copy_input = 2'd3;
    end else if (copy_weight >= 7'(2 * BINS)) begin
      copy_input = 2'd2;
    end else if (copy_weight >= 7'(BINS)) begin
      copy_input = 2'd1;
    end
    copy_bin = 5'(copy_weight - 7'(BINS) * 7'(copy_input));
    copy_lane = '0;
    copy_addr = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (copy_bin >= 5'(LANE_BINS * lane) && copy_bin < 5'(LANE_BINS * (lane + 1))) begin
        copy_lane[lane] = 1'b1;
        copy_addr = 9'(COEF_WEIGHT_BASE) + 9'(LANE_BINS) * 9'(copy_input) + 9'(copy_bin) - 9'(LANE_BINS * lane);
      end
    end
  end

  assign copy_issue = copy_active && copy_word < 6'(WEIGHT_WORDS) && !copy_arrive[0] && !weight_issue
                   && !out_aux_req && !inbuf_aux_req;
  assign copy_write = copy_arrive[1] || copy_last;
  assign copy_value = copy_arrive[1] ? aux_rdata[63:32] : copy_odd;
  assign copy_weight = copy_arrive[1] ? {copy_arrive_word, 1'b0} : {copy_arrive_word, 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
      copy_active <= 1'b0;
      copy_word <= '0;
      copy_arrive <= '0;
      copy_arrive_word <= '0;
      copy_odd <= '0;
      copy_last <= 1'b0;
      commit_done <= 1'b0;
    end else begin
      commit_done <= 1'b0;
      if (commit_req) begin
        commit_request <= 1'b1;
      end
      if (blk_take && commit_request && !commit_req) begin
        commit_request <= 1'b0;
        copy_active <= 1'b1;
        copy_word <= '0;
      end
      copy_arrive <= {copy_arrive[0], copy_issue};
      if (copy_issue) begin
        copy_word <= copy_word + 6'd1;
      end
      if (copy_arrive[0]) begin
        copy_arrive_word <= copy_word - 6'd1;
      end
      if (copy_arrive[1]) begin
        copy_odd <= aux_rdata[31:0];
      end
      copy_last <= copy_arrive[1];
      if (copy_last && copy_arrive_word == 6'(WEIGHT_WORDS - 1)) begin
        copy_active <= 1'b0;
        commit_done <= 1'b1;
      end
    end
  end

  assign commit_pending = commit_request || copy_active;

  // WEIGHT PORT
  // A register access takes the auxiliary memory ahead of everything but
  // the clear, and is acknowledged two cycles later. Requests are not looked
  // at again until the cycle after the acknowledge.
  logic [2:0]  weight_busy;
  logic        weight_odd;
  logic        weight_valid;

  assign weight_issue = wt_req && weight_busy == '0 && !clearing && wt_index < 7'(WEIGHTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_busy <= '0;
      weight_odd <= 1'b0;
      weight_valid <= 1'b0;
    end else begin
      if (wt_req && weight_busy == '0) begin
        weight_busy <= 3'b001;
        weight_odd <= wt_index[0];
        weight_valid <= !clearing && wt_index < 7'(WEIGHTS) && !wt_we;
      end else begin
        weight_busy <= {weight_busy[1:0], 1'b0};
      end
    end
  end

  assign wt_ack = weight_busy[1];
  assign wt_rdata = !weight_valid ? '0 : weight_odd ? aux_rdata[31:0] : aux_rdata[63:32];

  // AUXILIARY MEMORY
  // Order: the clear, the weight port, output triples, the input buffer, the transmitter's
  // reads, the commit copy, then u_pem. Frames that cross after the clear has passed the
  // auxiliary memory are stored at once. The transmitter's reads wait for the block's reads,
  // because they have most of a frame to spare and the block's first reads have none.
  always_comb begin
    aux_ce = 1'b0;
    aux_we = 1'b0;
    aux_addr = '0;
    aux_wdata = '0;
    aux_wmask = '1;
    pem_aux_gnt = 1'b0;
    inbuf_aux_gnt = 1'b0;
    out_aux_gnt = 1'b0;
    if (clearing && count < 10'(AUX_WORDS)) begin
      aux_ce = 1'b1;
      aux_we = 1'b1;
      aux_addr = count[7:0];
    end else if (clearing && out_aux_req) begin
      out_aux_gnt = 1'b1;
      aux_ce = 1'b1;
      aux_we = out_aux_we;
      aux_addr = out_aux_addr;
      aux_wdata = out_aux_wdata;
    end else if (clearing) begin
      inbuf_aux_gnt = inbuf_aux_req;
      aux_ce = inbuf_aux_req;
      aux_we = inbuf_aux_we;
      aux_addr = inbuf_aux_addr;
      aux_wdata = inbuf_aux_wdata;
      aux_wmask = inbuf_aux_wmask;
    end else if (weight_issue) begin
      aux_ce = 1'b1;
      aux_we = wt_we;
      aux_addr = AUX_SHADOW_BASE + 8'(wt_index[6:1]);
      aux_wdata = {wt_wdata, wt_wdata};
      aux_wmask = wt_index[0] ? {32'd0, 32'hFFFF_FFFF} : {32'hFFFF_FFFF, 32'd0};
    end else if (out_aux_req && out_aux_we) begin
      out_aux_gnt = 1'b1;
      aux_ce = 1'b1;
      aux_we = out_aux_we;
      aux_addr = out_aux_addr;
      aux_wdata = out_aux_wdata;
    end else if (inbuf_aux_req) begin
      inbuf_aux_gnt = 1'b1;
      aux_ce = 1'b1;
      aux_we = inbuf_aux_we;
      aux_addr = inbuf_aux_addr;
      aux_wdata = inbuf_aux_wdata;
      aux_wmask = inbuf_aux_wmask;
    end else if (out_aux_req) begin
      out_aux_gnt = 1'b1;
      aux_ce = 1'b1;
      aux_addr = out_aux_addr;
    end else if (copy_issue) begin
      aux_ce = 1'b1;
      aux_addr = AUX_SHADOW_BASE + 8'(copy_word);
    end else begin
      pem_aux_gnt = pem_aux_req;
      aux_ce = pem_aux_req;
      aux_we = pem_aux_we;
      aux_addr = pem_aux_addr;
      aux_wdata = pem_aux_wdata;
    end
  end

  // INPUT BUFFER
  // The reference and link front words of the block go to the transform buffer after the
  // previous halves, and all three signals into the window memory. Codec pairs go to u_sub.
  logic input_load;
  logic input_store;
  logic inputs_stored;

  assign read_inputs = phase == PH_LOAD_IN && count == 10'd6;
  assign read_mic = phase == PH_SUB && count == '0;
  assign input_store = word_valid && word_signal != BUF_MIC;
  assign input_load = word_valid && (word_signal == BUF_REF || word_signal == BUF_LINK_FRONT);
  assign sub_mic_valid = word_valid && word_signal == BUF_MIC;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inputs_stored <= 1'b0;
    end else if (take_now) begin
      inputs_stored <= 1'b0;
    end else if (word_valid && word_signal == BUF_LINK_REAR && word_index == 4'd3) begin
      inputs_stored <= 1'b1;
    end
  end

  // WINDOW LOADS
  logic       load_read;
  logic [8:0] load_addr;
  logic [2:0] load_index;
  logic [1:0] load_part;
  logic [1:0] load_pipe;
  logic [2:0] load_pipe_index [2];
  logic [1:0] load_pipe_part [2];
  logic [2:0] ew_count;
  logic [4:0] load_count;
  logic       estimates_read;

  assign ew_count = 3'(count - 10'd2);

  always_comb begin
    load_read = 1'b0;
    load_addr = '0;
    load_index = '0;
    load_part = WORD_TO_REAL;
    case (phase)
      PH_LOAD_IN: begin
        load_read = count < 10'd8;
        load_addr = history(count[2] ? SIG_CF : SIG_U, !parity, count[1:0]);
        load_index = {1'b0, count[1:0]};
        load_part = count[2] ? WORD_TO_IMAG : WORD_TO_REAL;
      end
      PH_LOAD_CR: begin
        load_read = count < 10'd8;
        load_addr = history(SIG_CR, parity ^ !count[2], count[1:0]);
        load_index = count[2:0];
        load_part = WORD_REAL_ONLY;
      end
      // Both halves of the cancelled microphones, once u_sub has read every estimate that
      // the loads overwrite
      PH_SUB: begin
        load_read = estimates_read && load_count < 5'd16 && !sub_hist_req;
        load_addr = history(load_count[2] ? SIG_ER : SIG_EF, parity ^ !load_count[3], load_count[1:0]);
        load_index = {load_count[3], load_count[1:0]};
        load_part = load_count[2] ? WORD_TO_IMAG : WORD_TO_REAL;
      end
      PH_LOAD_UW: begin
        load_read = count < 10'd16;
        load_addr = history(count[3] ? SIG_UWR : SIG_UWF, parity ^ !count[2], count[1:0]);
        load_index = count[2:0];
        load_part = count[3] ? WORD_TO_IMAG : WORD_TO_REAL;
      end
      PH_LOAD_EW: begin
        load_read = count >= 10'd2 && count < 10'd10;
        load_addr = history(ew_count[2] ? SIG_EWR : SIG_EWF, parity, ew_count[1:0]);
        load_index = {1'b1, ew_count[1:0]};
        load_part = ew_count[2] ? WORD_TO_IMAG : WORD_TO_REAL;
      end
      default: begin
      end
    endcase
  end

  // The window-load registers change only in a load phase, while a read is in the pipe and in
  // the cycle that clears load_count after PH_SUB, so their clock stops in every other cycle.
  logic load_phase;
  logic load_enable;
  logic load_clk;

  assign load_phase = phase == PH_LOAD_IN || phase == PH_LOAD_CR || phase == PH_SUB ||
                      phase == PH_LOAD_UW || phase == PH_LOAD_EW;
  assign load_enable = load_phase || load_pipe != '0 || load_count != '0 || reset_edge;

  clock_gate u_load_gate (
    .clk     (clk),
    .enable  (load_enable),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pipe <= '0;
      load_pipe_index[0] <= '0;
      load_pipe_index[1] <= '0;
      load_pipe_part[0] <= '0;
      load_pipe_part[1] <= '0;
      load_count <= '0;
    end else begin
      load_pipe <= {load_pipe[0], load_read};
      if (load_read) begin
        load_pipe_index[0] <= load_index;
        load_pipe_part[0] <= load_part;
      end
      if (load_pipe[0]) begin
        load_pipe_index[1] <= load_pipe_index[0];
        load_pipe_part[1] <= load_pipe_part[0];
      end
      if (phase != PH_SUB) begin
        load_count <= '0;
      end else if (load_read) begin
        load_count <= load_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimates_read <= 1'b0;
    end else begin
      if (phase != PH_SUB) begin
        estimates_read <= 1'b0;
      end else if (sub_mic_valid && sub_index == 4'd15) begin
        estimates_read <= 1'b1;
      end
    end
  end

  assign xf_clear = phase == PH_LOAD_EW && count == 10'd1;

  // WINDOW MEMORY PORT
  always_comb begin
    hist_req = 1'b0;
    hist_we = 1'b0;
    hist_addr = '0;
    hist_wdata = '0;
    if (clearing) begin
      hist_req = 1'b1;
      hist_we = 1'b1;
      hist_addr = count[8:0];
    end else if (input_store) begin
      hist_req = 1'b1;
      hist_we = 1'b1;
      hist_addr = history(word_signal == BUF_REF ? SIG_U : word_signal == BUF_LINK_FRONT ? SIG_CF : SIG_CR,
                          parity, word_index[1:0]);
      hist_wdata = word_data;
    end else if (sub_hist_req) begin
      hist_req = 1'b1;
      hist_we = 1'b1;
      hist_addr = history(sub_hist_rear ? SIG_ER : SIG_EF, parity, sub_hist_word);
      hist_wdata = sub_hist_wdata;
    end else if (bf_hist_req) begin
      hist_req = 1'b1;
      hist_addr = bf_hist_addr;
    end else if (load_read) begin
      hist_req = 1'b1;
      hist_addr = load_addr;
    end
  end

  // TRANSFORM BUFFER LOADS
  // The block's input words come after the window loads of the phase, so the two never meet.
  assign xf_word_we = load_pipe[1] || input_load;

  always_comb begin
    xf_word_index = load_pipe_index[1];
    xf_word_part = load_pipe_part[1];
    xf_word_data = win_rdata;
    if (input_load) begin
      xf_word_index = {1'b1, word_index[1:0]};
      xf_word_part = (word_signal == BUF_REF) ? WORD_TO_REAL : WORD_TO_IMAG;
      xf_word_data = word_data;
    end
  end

  assign xf_td_index = (phase == PH_SUB) ? sub_index : bf_td_index;

  // LANE MEMORY PORTS
  // Reads are issued with the operation, writes come back seven cycles later
  // (eight for the second spectrum of an unpack), and the update reads its
  // coefficient two cycles late. The schedules above never let them meet.
  op_t write_op;
  op_t second_op;
  op_t late_op;

  assign write_op = pipe[ISSUE_TO_WRITE];
  assign second_op = pipe[ISSUE_TO_WRITE + 1];
  assign late_op = pipe[ISSUE_TO_EXECUTE];

  always_comb begin
    spec_ce = 1'b0;
    spec_we = 1'b0;
    spec_addr = spec_raddr;
    spec_wsel = SPEC_FROM_FIRST;
    if (clearing) begin
      spec_ce = 1'b1;
      spec_we = 1'b1;
      spec_addr = count[8:0];
      spec_wsel = SPEC_ZERO;
    end else if (write_op.valid && write_op.spec_write) begin
      spec_ce = 1'b1;
      spec_we = 1'b1;
      spec_addr = write_op.spec_waddr;
    end else if (second_op.valid && second_op.spec_write2) begin
      spec_ce = 1'b1;
      spec_we = 1'b1;
      spec_addr = second_op.spec_waddr2;
      spec_wsel = SPEC_FROM_SECOND;
    end else begin
      spec_ce = spec_read;
    end
  end

  always_comb begin
    coef_ce = '0;
    coef_we = 1'b0;
    coef_addr = coef_raddr;
    coef_wsel = COEF_FROM_LANE;
    coef_ext_wdata = '0;
    if (clearing) begin
      coef_ce = '1;
      coef_we = 1'b1;
      coef_addr = count[8:0];
      coef_wsel = COEF_FROM_EXT;
    end else if (copy_write) begin
      coef_ce = copy_lane;
      coef_we = 1'b1;
      coef_addr = copy_addr;
      coef_wsel = COEF_FROM_EXT;
      coef_ext_wdata = {copy_value[31:16], 16'd0, copy_value[15:0], 16'd0};
    end else if (write_op.valid && write_op.coef_write) begin
      coef_ce = '1;
      coef_we = 1'b1;
      coef_addr = write_op.coef_addr;
    end else if (step_power_write != '0) begin
      coef_ce = step_power_write;
      coef_we = 1'b1;
      coef_addr = 9'(COEF_POWER_BASE) + 9'(bin);
      coef_wsel = COEF_FROM_EXT;
      coef_ext_wdata = step_power_word;
    end else if (late_op.valid && late_op.coef_late) begin
      coef_ce = '1;
      coef_addr = late_op.coef_addr;
    end else if (coef_read) begin
      coef_ce = '1;
    end
  end

  // PHASES
  always_comb begin
    phase_done = 1'b0;
    phase_next = phase;
    case (phase)
      PH_CLEAR: begin
        phase_done = count == 10'(MEMORY_WORDS - 1);
        phase_next = PH_IDLE;
      end
      PH_LOAD_IN: begin
        phase_done = word_valid && word_signal == BUF_LINK_FRONT && word_index == 4'd3;
        phase_next = PH_FFT_IN;
      end
      PH_FFT_IN, PH_FFT_CR, PH_IFFT_EST, PH_FFT_ERR, PH_IFFT_BEAM, PH_FFT_UW, PH_FFT_EW: begin
        phase_done = stage == 3'(STAGES - 1) && tick == 4'(STAGE_TICKS - 1);
        case (phase)
          PH_FFT_IN: phase_next = PH_UNPACK_IN;
          PH_FFT_CR: phase_next = PH_UNPACK_CR;
          PH_IFFT_EST: phase_next = PH_SUB;
          PH_FFT_ERR: phase_next = PH_UNPACK_ERR;
          PH_IFFT_BEAM: phase_next = PH_OUTPUT;
          PH_FFT_UW: phase_next = PH_UNPACK_UW;
          default: phase_next = PH_UNPACK_EW;
        endcase
      end
      PH_UNPACK_IN: begin
        phase_done = count >= 10'(UNPACK_TICKS - 1) && inputs_stored;
        phase_next = PH_LOAD_CR;
      end
      PH_UNPACK_UW: begin
        phase_done = count == 10'(UNPACK_TICKS - 1);
        phase_next = PH_LOAD_EW;
      end
      PH_UNPACK_CR: begin
        phase_done = count >= 10'(UNPACK_TICKS + DRAIN) && !copy_active;
        phase_next = PH_FILTER;
      end
      PH_UNPACK_ERR: begin
        phase_done = count == 10'(UNPACK_TICKS + DRAIN);
        phase_next = PH_BEAM;
      end
      PH_UNPACK_EW: begin
        phase_done = count == 10'(UNPACK_TICKS + DRAIN);
        phase_next = PH_STEP;
      end
      PH_LOAD_CR: begin
        phase_done = count == 10'd7;
        phase_next = PH_FFT_CR;
      end
      PH_FILTER: begin
        phase_done = count == 10'(FILTER_OPS + 4);
        phase_next = PH_IFFT_EST;
      end
      PH_SUB: begin
        phase_done = pem_started && load_count == 5'd16;
        phase_next = PH_FFT_ERR;
      end
      PH_BEAM: begin
        phase_done = count == 10'(4 * LANE_BINS + 6);
        phase_next = PH_IFFT_BEAM;
      end
      PH_OUTPUT: begin
        phase_done = bf_done;
        phase_next = PH_WAIT_PW;
      end
      PH_WAIT_PW: begin
        phase_done = pw_seen;
        phase_next = PH_LOAD_UW;
      end
      PH_LOAD_UW: begin
        phase_done = count == 10'd15;
        phase_next = PH_FFT_UW;
      end
      PH_LOAD_EW: begin
        phase_done = count == 10'd9;
        phase_next = PH_FFT_EW;
      end
      // A frozen block skips only PH_UPDATE, which does nothing but write coefficients. The
      // prewhitened spectra and the bin power must move in every block, or the first 23 adapted
      // blocks after a freeze would pair partitions with slots written before it.
      PH_STEP: begin
        phase_done = count[7:0] == 8'(STEP_TICKS - 1) && bin == 3'(LANE_BINS - 1);
        phase_next = block_adapt ? PH_UPDATE : PH_FINISH;
      end
      PH_UPDATE: begin
        phase_done = count[5:0] == 6'(UPDATE_TICKS - 1) && bin == 3'(LANE_BINS - 1) && path;
        phase_next = PH_FINISH;
      end
      PH_FINISH: begin
        phase_done = count >= 10'(DRAIN) && pem_started && !pem_busy;
        phase_next = PH_IDLE;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PH_CLEAR;
      count <= '0;
      stage <= '0;
      bin <= '0;
      path <= 1'b0;
      part <= '0;
      slot <= '0;
      slot_part <= '0;
      parity <= 1'b0;
      block_adapt <= 1'b0;
      block_mu_front <= '0;
      block_mu_rear <= '0;
      block_delta <= '0;
      inbuf_enable <= 1'b0;
      blk_take <= 1'b0;
      pem_start <= 1'b0;
      pem_started <= 1'b0;
      pw_seen <= 1'b0;
      sub_start <= 1'b0;
      bf_start <= 1'b0;
      bf_output <= 1'b0;
      out_publish <= 1'b0;
      block_done <= 1'b0;
      latency <= '0;
      block_cycles <= '0;
      cycle_count <= '0;
      update_owed <= 1'b0;
    end else begin
      blk_take <= 1'b0;
      pem_start <= 1'b0;
      sub_start <= 1'b0;
      bf_start <= 1'b0;
      bf_output <= 1'b0;
      out_publish <= 1'b0;
      block_done <= 1'b0;
      if (busy) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (pem_pw_done) begin
        pw_seen <= 1'b1;
      end

      // Phase counters
      // The count is not read in PH_IDLE, and a block start clears it.
      if (phase != PH_IDLE) begin
        count <= count + 10'd1;
      end
      if (transform && tick == 4'(STAGE_TICKS - 1)) begin
        count <= '0;
        stage <= stage + 3'd1;
      end
      if (phase == PH_FILTER && count < 10'(FILTER_OPS)) begin
        part <= part + 5'd1;
        slot_part <= (slot_part == 5'd0) ? 5'(PARTITIONS - 1) : slot_part - 5'd1;
        if (part == 5'(PARTITIONS - 1)) begin
          part <= '0;
          slot_part <= slot;
          path <= !path;
          if (path) begin
            bin <= bin + 3'd1;
          end
        end
      end
      if (phase == PH_STEP && count[7:0] == 8'(STEP_TICKS - 1)) begin
        count <= '0;
        bin <= bin + 3'd1;
      end
      if (phase == PH_UPDATE) begin
        if (op.kind == OP_UPDATE && op.valid) begin
          part <= part + 5'd1;
          slot_part <= (slot_part == 5'd0) ? 5'(PARTITIONS - 1) : slot_part - 5'd1;
        end
        if (count[5:0] == 6'(UPDATE_TICKS - 1)) begin
          count <= '0;
          part <= '0;
          slot_part <= slot;
          bin <= bin + 3'd1;
          if (bin == 3'(LANE_BINS - 1)) begin
            bin <= '0;
            path <= 1'b1;
          end
        end
      end

      // Phase starts
      if (phase == PH_SUB && count == '0) begin
        sub_start <= 1'b1;
      end
      if (phase == PH_SUB && sub_done) begin
        pem_start <= 1'b1;
        pem_started <= 1'b1;
      end
      if (phase == PH_BEAM && count == '0) begin
        bf_start <= 1'b1;
      end
      if (phase == PH_OUTPUT && count == '0) begin
        bf_output <= 1'b1;
      end
      if (phase == PH_OUTPUT && bf_done) begin
        out_publish <= 1'b1;
        latency <= latency_start_age;
      end
      if (phase == PH_UPDATE && phase_done) begin
        update_owed <= 1'b0;
      end

      // Block start
      if (take_now) begin
        blk_take <= 1'b1;
        block_adapt <= adapt;
        block_mu_front <= mu_front;
        block_mu_rear <= mu_rear;
        block_delta <= delta;
        update_owed <= adapt;
        pem_started <= 1'b0;
        pw_seen <= 1'b0;
        cycle_count <= '0;
        phase <= PH_LOAD_IN;
        count <= '0;
        stage <= '0;
        bin <= '0;
        path <= 1'b0;
        part <= '0;
        slot_part <= slot;
      end

      if (phase_done) begin
        phase <= phase_next;
        count <= '0;
        stage <= '0;
        bin <= '0;
        path <= 1'b0;
        part <= '0;
        slot_part <= slot;
        if (phase == PH_CLEAR) begin
          inbuf_enable <= 1'b1;
        end
        if (phase == PH_FINISH) begin
          block_done <= 1'b1;
          block_cycles <= cycle_count;
          parity <= !parity;
          slot <= (slot == 5'(PARTITIONS - 1)) ? 5'd0 : slot + 5'd1;
        end
      end
    end
  end

  // INTERLOCK
  // A block starts only after the update of the block before has written
  // its coefficients back, and no update write reaches a bank while the
  // filter reads it.
  assert property (@(posedge clk) disable iff (!rst_n) take_now |-> !update_owed)
    else $error("block started before the update of the block before had ended");

  assert property (@(posedge clk) disable iff (!rst_n) phase == PH_FILTER |-> !(write_op.valid && write_op.kind == OP_UPDATE))
    else $error("update write during the filter");

  // A load phase missing from load_phase would read with the window-load clock stopped.
  assert property (@(posedge clk) disable iff (!rst_n) load_read |-> load_phase)
    else $error("window load outside a load phase");

  // The subtractor's clock runs only in PH_SUB.
  assert property (@(posedge clk) disable iff (!rst_n) (sub_start || sub_mic_valid || sub_hist_req || sub_done) |-> phase == PH_SUB)
    else $error("subtractor active outside PH_SUB");

endmodule
