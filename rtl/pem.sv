// Prediction-error unit: prewhitening and the order-20 predictor fit of both microphones.
module pem
  import comber_pkg::WIN_HISTORY_BASE;
  import comber_pkg::SIG_U;
  import comber_pkg::SIG_EF;
  import comber_pkg::SIG_ER;
  import comber_pkg::SIG_UWF;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reset_edge,       // open the gate for a clock edge in reset
  input  logic        start,
  input  logic        parity,
  input  logic        adapt,
  output logic        pw_done,
  output logic        busy,
  output logic        win_ce,
  output logic        win_we,
  output logic [8:0]  win_addr,
  output logic [63:0] win_wdata,
  output logic [63:0] win_wmask,
  input  logic [63:0] win_rdata,
  input  logic        hist_req,
  input  logic        hist_we,
  input  logic [8:0]  hist_addr,
  input  logic [63:0] hist_wdata,
  output logic        hist_gnt,
  output logic        aux_req,
  output logic        aux_we,
  output logic [7:0]  aux_addr,
  output logic [63:0] aux_wdata,
  input  logic        aux_gnt,
  input  logic [63:0] aux_rdata
);

  // OWN AREAS
  // Each error window is a ring of 33 blocks, so that the block leaving the 512-sample window
  // is still there while the new one is added.
  localparam logic [8:0] REAR_RING = 9'h084;
  localparam int         RING_WORDS = 132;
  localparam logic [8:0] CARRY_BASE = 9'h108;     // last word of the block before last: u, ef, er
  localparam logic [8:0] REVERSED_BASE = 9'h110;  // normalised autocorrelation, lag 20 first
  localparam logic [8:0] ARRAY_BASE = 9'h118;     // two working predictors, 8 words apart
  localparam logic [7:0] REAR_AUX = 8'h20;        // autocorrelation at +0..20
  localparam logic [7:0] PREDICTOR_OFFSET = 8'h18;

  // NUMBERS
  localparam logic [15:0] COEF_ONE = 16'h1000;         // Q4.12
  localparam logic [15:0] REFLECTION_ONE = 16'h4000;   // Q2.14
  localparam logic [15:0] POWER_FLOOR = 16'd64;        // Q1.15
  localparam logic [4:0]  ORDER = 5'd20;

  typedef enum logic [3:0] {
    IDLE,
    PREWHITEN,
    CARRY,
    COPY,
    CORRELATE,
    INIT,
    NUMERATOR,
    DIVIDE,
    UPDATE,
    STORE
  } phase_t;

  typedef enum logic [1:0] {
    STEPPING,
    MERGING,
    FINISHED
  } consumer_t;

  typedef enum logic [2:0] {
    MERGE_DRAIN,
    MERGE_FETCH,
    MERGE_ADD,
    MERGE_WRITE,
    MERGE_ALIGN,
    MERGE_STORE
  } merge_t;

  typedef enum logic [2:0] {
    DIVIDE_START,
    DIVIDE_WAIT,
    DIVIDE_SQUARE,
    DIVIDE_SQUARE_WAIT,
    DIVIDE_SCALE,
    DIVIDE_SCALE_WAIT,
    DIVIDE_POWER
  } divide_t;

  // ADDRESSES
  function automatic logic [8:0] history_word(input logic [3:0] signal, input logic block,
                                              input logic [1:0] index);
    return WIN_HISTORY_BASE + {2'b00, signal, 3'b000} + {6'd0, block, 2'b00} + {7'd0, index};
  endfunction

  function automatic logic [7:0] ring_index(input logic signed [9:0] index);
    if (index < 0) begin
      return 8'(index + 10'(RING_WORDS));
    end else if (index >= 10'(RING_WORDS)) begin
      return 8'(index - 10'(RING_WORDS));
    end
    return 8'(index);
  endfunction

  // First sample of a correlation pass in the ring: the leaving block from e[s + lag], the
  // entering one from e[t - lag]
  function automatic logic signed [10:0] correlation_start(input logic entering,
                                                           input logic [4:0] lag,
                                                           input logic [5:0] slot);
    if (entering) begin
      return $signed({1'b0, slot, 4'b0000}) - $signed({6'd0, lag});
    end
    return $signed({1'b0, slot, 4'b0000}) + $signed({6'd0, lag});
  endfunction

  function automatic logic [3:0] prewhiten_input(input logic [1:0] output_index);
    case (output_index)
      2'd2:    return 4'(SIG_EF);
      2'd3:    return 4'(SIG_ER);
      default: return 4'(SIG_U);
    endcase
  endfunction

  function automatic logic [1:0] carry_index(input logic [1:0] output_index);
    case (output_index)
      2'd2:    return 2'd1;
      2'd3:    return 2'd2;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [3:0] carry_signal(input logic [1:0] index);
    case (index)
      2'd1:    return 4'(SIG_EF);
      2'd2:    return 4'(SIG_ER);
      default: return 4'(SIG_U);
    endcase
  endfunction

  // Bits still free above the top one of a positive 40-bit value
  function automatic logic [5:0] headroom(input logic [40:0] value);
    logic [5:0] shift;
    shift = 6'd40;
    for (int b = 0; b < 40; b++) begin
      if (value[b]) begin
        shift = 6'(39 - b);
      end
    end
    return shift;
  endfunction

  // CLOCK GATE
  logic gated_clk;
  logic busy_q;
  logic pw_done_q;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (start | busy_q | pw_done_q | reset_edge),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // STATE
  phase_t     phase;
  phase_t     next_phase;
  logic       phase_change;
  logic       rear;                     // error signal of the fit: 0 front, 1 rear
  logic [4:0] order;
  logic       block_parity;
  logic       adapt_block;
  logic [5:0] newest;                   // ring slot of the block being added
  logic [5:0] oldest;
  logic       quiet;

  assign oldest = (newest == 6'd32) ? 6'd0 : newest + 6'd1;
  assign busy = busy_q;
  assign pw_done = pw_done_q;

  // Only the lagged samples of the correlation wrap round the ring, never a whole block.
  logic [8:0] ring_base;

  assign ring_base = rear ? REAR_RING : 9'h000;

  logic [8:0] array_old;
  logic [8:0] array_new;
  logic [2:0] reversed_first;           // first word of the numerator's autocorrelation
  logic [2:0] array_top;                // word of a[order - 1]

  assign array_old = order[0] ? ARRAY_BASE : ARRAY_BASE + 9'd8;
  assign array_new = order[0] ? ARRAY_BASE + 9'd8 : ARRAY_BASE;
  assign reversed_first = 3'((ORDER - order) >> 2);
  assign array_top = 3'((order + 5'd2) >> 2);

  // QUEUES
  logic        sample_reserve;
  logic        sample_fill;
  logic        sample_pop;
  logic        sample_room;
  logic        sample_ready;
  logic        sample_empty;
  logic [63:0] sample_head;
  logic        factor_reserve;
  logic        factor_fill;
  logic        factor_pop;
  logic        factor_room;
  logic        factor_ready;
  logic        factor_empty;
  logic [63:0] factor_head;
  logic [63:0] factor_data;

  // The sample queue passes arriving words straight to the lane, since single-sample words at the
  // ends of a prewhitening pass would otherwise leave it waiting.
  pem_fifo #(.BYPASS(1'b1)) u_sample_queue (
    .clk     (gated_clk),
    .rst_n   (rst_n),
    .reserve (sample_reserve),
    .fill    (sample_fill),
    .data_in (win_rdata),
    .pop     (sample_pop),
    .room    (sample_room),
    .ready   (sample_ready),
    .empty   (sample_empty),
    .head    (sample_head)
  );

  pem_fifo u_factor_queue (
    .clk     (gated_clk),
    .rst_n   (rst_n),
    .reserve (factor_reserve),
    .fill    (factor_fill),
    .data_in (factor_data),
    .pop     (factor_pop),
    .room    (factor_room),
    .ready   (factor_ready),
    .empty   (factor_empty),
    .head    (factor_head)
  );

  // SAMPLE READER
  // Fetches the words that the lane takes as its sample operand, pass by pass, within a phase.
  logic [6:0] sample_pass;
  logic [2:0] sample_word;
  logic [6:0] sample_passes;
  logic [2:0] sample_words;
  logic [8:0] sample_address;
  logic       sample_wants;

  always_comb begin
    logic signed [3:0]  back;
    logic signed [10:0] first;
    sample_passes  = 7'd0;
    sample_words   = 3'd1;
    sample_address = '0;
    back           = $signed({2'b00, sample_pass[3:2]}) - $signed({1'b0, sample_word});
    first          = correlation_start(sample_pass[0], sample_pass[5:1],
                                       sample_pass[0] ? newest : oldest);
    case (phase)
      // x[t] back to x[t-20], one output a pass, newest word first
      PREWHITEN: begin
        sample_passes = 7'd64;
        sample_words  = 3'd6;
        if (back == -4'sd5) begin
          sample_address = CARRY_BASE + {7'd0, carry_index(sample_pass[5:4])};
        end else begin
          sample_address = history_word(prewhiten_input(sample_pass[5:4]), block_parity ^ back[3],
                                        back[1:0]);
        end
      end

      CARRY: begin
        sample_passes  = 7'd3;
        sample_address = history_word(carry_signal(sample_pass[1:0]), !block_parity, 2'd3);
      end

      COPY: begin
        sample_passes  = 7'd4;
        sample_address = history_word(rear ? 4'(SIG_ER) : 4'(SIG_EF), block_parity,
                                      sample_pass[1:0]);
      end

      // the lagged samples of each lag, leaving block then entering block
      CORRELATE: begin
        sample_passes  = 7'd42;
        sample_words   = (first[1:0] == 2'd0) ? 3'd4 : 3'd5;
        sample_address = ring_base + {1'b0, ring_index(10'(first >>> 2)
                                                       + $signed({7'd0, sample_word}))};
      end

      // r[order] up to r[1]
      NUMERATOR: begin
        sample_passes  = 7'd1;
        sample_words   = 3'd5 - reversed_first;
        sample_address = REVERSED_BASE + {6'd0, reversed_first} + {6'd0, sample_word};
      end

      // a[1] up to a[order]
      UPDATE: begin
        sample_passes  = 7'd1;
        sample_words   = 3'((order + 5'd3) >> 2);
        sample_address = array_old + 9'd1 + {6'd0, sample_word};
      end

      STORE: begin
        sample_passes  = 7'd5;
        sample_address = ARRAY_BASE + 9'd1 + {2'd0, sample_pass};
      end

      default: ;
    endcase
  end

  assign sample_wants = (sample_pass < sample_passes) && sample_room;

  // FACTOR READER
  // Predictor words and stored autocorrelations from the auxiliary memory, the rest from the
  // window memory.
  logic [6:0] factor_pass;
  logic [2:0] factor_word;
  logic [6:0] factor_passes;
  logic [2:0] factor_words;
  logic [8:0] factor_address;
  logic [7:0] factor_aux_address;
  logic       factor_from_aux;
  logic       factor_wants;

  always_comb begin
    logic [5:0] slot;
    factor_passes      = 7'd0;
    factor_words       = 3'd1;
    factor_address     = '0;
    factor_aux_address = '0;
    factor_from_aux    = 1'b0;
    slot               = factor_pass[0] ? newest : oldest;
    case (phase)
      // a[1..20], front for uwf and ewf, rear for uwr and ewr
      PREWHITEN: begin
        factor_passes      = 7'd64;
        factor_words       = 3'd5;
        factor_from_aux    = 1'b1;
        factor_aux_address = (factor_pass[4] ? REAR_AUX : 8'h00) + PREDICTOR_OFFSET
                           + {5'd0, factor_word};
      end

      // the block itself, leaving then entering, and after the entering block the stored R
      CORRELATE: begin
        factor_passes      = 7'd42;
        factor_words       = factor_pass[0] ? 3'd5 : 3'd4;
        factor_from_aux    = factor_word == 3'd4;
        factor_aux_address = (rear ? REAR_AUX : 8'h00) + {3'd0, factor_pass[5:1]};
        factor_address     = ring_base + {1'b0, slot, factor_word[1:0]};
      end

      // a[0] up to a[order - 1]
      NUMERATOR: begin
        factor_passes  = 7'd1;
        factor_words   = array_top + 3'd1;
        factor_address = array_old + {6'd0, factor_word};
      end

      // a[order - 1] down to a[0]
      UPDATE: begin
        factor_passes  = 7'd1;
        factor_words   = array_top + 3'd1;
        factor_address = array_old + {6'd0, array_top} - {6'd0, factor_word};
      end

      default: ;
    endcase
  end

  assign factor_wants = (factor_pass < factor_passes) && factor_room;

  // STEP DECODE
  // What the lane does with the next item of the current pass.
  consumer_t   consumer;
  divide_t     divide_step;
  logic [6:0]  step_pass;
  logic [5:0]  step_item;
  logic [6:0]  step_passes;
  logic [5:0]  step_items;
  logic        item_last;
  logic        use_sample;
  logic [1:0]  sample_lane;
  logic        sample_done;             // last use of the head word
  logic        use_factor;
  logic [1:0]  factor_lane;
  logic        factor_done;
  logic [15:0] sample_value;
  logic [15:0] factor_value;
  logic        use_unity;               // right operand is 1.0
  logic        use_reflection;          // left operand is k
  logic [15:0] unity;
  logic [15:0] left;
  logic [15:0] right;
  logic        is_step;
  logic        is_clear;
  logic        is_negate;
  logic        is_last;
  logic        is_copy;
  logic        is_init;
  logic        is_store;
  logic [8:0]  copy_target;
  logic [15:0] reflection;
  logic [15:0] result;
  logic [15:0] power;

  assign sample_value = sample_head[16*sample_lane +: 16];
  assign factor_value = factor_head[16*factor_lane +: 16];
  assign unity = (phase == UPDATE) ? REFLECTION_ONE : COEF_ONE;

  always_comb begin
    step_passes = 7'd0;
    step_items  = 6'd1;
    case (phase)
      PREWHITEN: begin
        step_passes = 7'd64;
        step_items  = 6'd21;
      end
      CARRY:     step_passes = 7'd3;
      COPY:      step_passes = 7'd4;
      CORRELATE: begin
        step_passes = 7'd42;
        step_items  = 6'd16;
      end
      INIT:      step_passes = 7'd16;
      NUMERATOR: begin
        step_passes = 7'd1;
        step_items  = {1'b0, order};
      end
      UPDATE: begin
        step_passes = 7'd1;
        step_items  = {order, 1'b0};
      end
      STORE:     step_passes = 7'd5;
      default: ;
    endcase
  end

  assign item_last = step_item == step_items - 6'd1;

  always_comb begin
    logic [1:0] lag;
    logic [4:0] index;
    use_sample     = 1'b0;
    sample_lane    = 2'd0;
    sample_done    = 1'b0;
    use_factor     = 1'b0;
    factor_lane    = 2'd0;
    factor_done    = 1'b0;
    use_unity      = 1'b0;
    use_reflection = 1'b0;
    is_step        = 1'b0;
    is_clear       = 1'b0;
    is_negate      = 1'b0;
    is_last        = 1'b0;
    is_copy        = 1'b0;
    is_init        = 1'b0;
    is_store       = 1'b0;
    copy_target    = '0;
    lag            = step_pass[2:1];
    index          = step_item[5:1];
    case (phase)
      // 1.0 x[t], then a[1] x[t-1] up to a[20] x[t-20]
      PREWHITEN: begin
        use_sample     = 1'b1;
        sample_lane    = step_pass[1:0] - step_item[1:0];
        sample_done    = sample_lane == 2'd0 || item_last;
        use_factor     = step_item != 6'd0;
        factor_lane    = step_item[1:0] - 2'd1;
        factor_done    = factor_lane == 2'd3;
        use_unity      = !use_factor;
        is_step        = 1'b1;
        is_clear       = step_item == 6'd0;
        is_last        = item_last;
      end

      CARRY: begin
        use_sample     = 1'b1;
        sample_done    = 1'b1;
        is_copy        = 1'b1;
        copy_target    = CARRY_BASE + {7'd0, step_pass[1:0]};
      end

      COPY: begin
        use_sample     = 1'b1;
        sample_done    = 1'b1;
        is_copy        = 1'b1;
        copy_target    = ring_base + {1'b0, newest, step_pass[1:0]};
      end

      // minus e[s] e[s+lag] over the leaving block, then plus e[t] e[t-lag] over the new one
      CORRELATE: begin
        use_sample     = 1'b1;
        sample_lane    = (step_pass[0] ? -lag : lag) + step_item[1:0];
        sample_done    = sample_lane == 2'd3 || item_last;
        use_factor     = 1'b1;
        factor_lane    = step_item[1:0];
        factor_done    = factor_lane == 2'd3;
        is_step        = 1'b1;
        is_clear       = !step_pass[0] && step_item == 6'd0;
        is_negate      = !step_pass[0];
        is_last        = step_pass[0] && item_last;
      end

      INIT: is_init = 1'b1;

      // a[i] r[order-i] for i = 0..order-1, left in the sum for the divider
      NUMERATOR: begin
        use_sample     = 1'b1;
        sample_lane    = step_item[1:0] - order[1:0];
        sample_done    = sample_lane == 2'd3 || item_last;
        use_factor     = 1'b1;
        factor_lane    = step_item[1:0] - 2'd1;
        factor_done    = factor_lane == 2'd3 || item_last;
        is_step        = 1'b1;
        is_clear       = step_item == 6'd0;
      end

      // 1.0 a[i], then k a[order-i], for i = 1..order
      UPDATE: begin
        is_step        = 1'b1;
        if (!step_item[0]) begin
          use_sample     = 1'b1;
          sample_lane    = index[1:0];
          sample_done    = sample_lane == 2'd3 || index == order - 5'd1;
          use_unity      = 1'b1;
          is_clear       = 1'b1;
        end else begin
          use_factor     = 1'b1;
          factor_lane    = order[1:0] + 2'd2 - index[1:0];
          factor_done    = factor_lane == 2'd0 || item_last;
          use_reflection = 1'b1;
          is_last        = 1'b1;
        end
      end

      STORE: begin
        use_sample     = 1'b1;
        sample_done    = 1'b1;
        is_store       = 1'b1;
      end

      default: ;
    endcase
  end

  // WRITE REGISTER
  logic       write_pending;
  logic [8:0] write_address;
  logic [3:0] write_lanes;
  logic       write_go;
  logic       write_free;

  assign write_go = write_pending && !hist_req;
  assign write_free = !write_pending || write_go;

  // WINDOW MEMORY PORT
  // The sequencer's history accesses always win, so own accesses are issued only without one.
  // Copies write the head of the sample queue straight through.
  logic sample_go;
  logic factor_win_go;
  logic copy_request;
  logic copy_go;
  logic active_pass;

  assign active_pass   = consumer == STEPPING && step_pass < step_passes;
  assign copy_request  = active_pass && is_copy && sample_ready;
  assign copy_go       = copy_request && !write_pending && !hist_req;
  assign sample_go     = sample_wants && !write_pending && !copy_request && !hist_req;
  assign factor_win_go = factor_wants && !factor_from_aux && !sample_wants && !write_pending
                         && !copy_request && !hist_req;

  assign hist_gnt  = hist_req;
  assign win_ce    = hist_req || write_pending || copy_request || sample_wants
                     || (factor_wants && !factor_from_aux);
  assign win_we    = hist_req ? hist_we : write_pending || copy_request;

  always_comb begin
    if (hist_req) begin
      win_addr  = hist_addr;
      win_wdata = hist_wdata;
      win_wmask = '1;
    end else if (write_pending) begin
      win_addr  = write_address;
      win_wdata = {4{result}};
      win_wmask = {{16{write_lanes[3]}}, {16{write_lanes[2]}}, {16{write_lanes[1]}},
                   {16{write_lanes[0]}}};
    end else if (copy_request) begin
      win_addr  = copy_target;
      win_wdata = sample_head;
      win_wmask = '1;
    end else if (sample_wants) begin
      win_addr  = sample_address;
      win_wdata = sample_head;
      win_wmask = '1;
    end else begin
      win_addr  = factor_address;
      win_wdata = sample_head;
      win_wmask = '1;
    end
  end

  // Read data returns two cycles after the request.
  logic sample_tag_1;
  logic sample_tag_2;
  logic factor_tag_1;
  logic factor_tag_2;
  logic aux_tag_1;
  logic aux_tag_2;
  logic factor_aux_go;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_tag_1 <= 1'b0;
      sample_tag_2 <= 1'b0;
      factor_tag_1 <= 1'b0;
      factor_tag_2 <= 1'b0;
      aux_tag_1    <= 1'b0;
      aux_tag_2    <= 1'b0;
    end else begin
      sample_tag_1 <= sample_go;
      sample_tag_2 <= sample_tag_1;
      factor_tag_1 <= factor_win_go;
      factor_tag_2 <= factor_tag_1;
      aux_tag_1    <= factor_aux_go;
      aux_tag_2    <= aux_tag_1;
    end
  end

  assign sample_reserve = sample_go;
  assign sample_fill    = sample_tag_2;
  assign factor_reserve = factor_win_go || factor_aux_go;
  assign factor_fill    = factor_tag_2 || aux_tag_2;
  assign factor_data    = aux_tag_2 ? aux_rdata : win_rdata;

  // READER COUNTERS
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pass <= '0;
      sample_word <= '0;
      factor_pass <= '0;
      factor_word <= '0;
    end else if (phase_change) begin
      sample_pass <= '0;
      sample_word <= '0;
      factor_pass <= '0;
      factor_word <= '0;
    end else begin
      if (sample_go) begin
        if (sample_word == sample_words - 3'd1) begin
          sample_word <= '0;
          sample_pass <= sample_pass + 7'd1;
        end else begin
          sample_word <= sample_word + 3'd1;
        end
      end
      if (factor_win_go || factor_aux_go) begin
        if (factor_word == factor_words - 3'd1) begin
          factor_word <= '0;
          factor_pass <= factor_pass + 7'd1;
        end else begin
          factor_word <= factor_word + 3'd1;
        end
      end
    end
  end

  // STEP ISSUE
  // A result that is read out while the previous one still waits for the port holds the lane.
  logic advance;
  logic readout;
  logic readout_writes;
  logic store_request;
  logic step_go;
  logic merge_add;

  assign readout_writes = phase == PREWHITEN || phase == UPDATE;
  assign advance = !(readout && readout_writes && write_pending && hist_req);

  assign store_request = active_pass && is_store && sample_ready;
  assign step_go = active_pass
                   && (!use_sample || sample_ready)
                   && (!use_factor || factor_ready)
                   && (!is_copy || copy_go)
                   && (!is_init || write_free)
                   && (!is_store || aux_gnt)
                   && advance;

  assign sample_pop = step_go && use_sample && sample_done;
  assign factor_pop = (step_go && use_factor && factor_done) || merge_add;

  // LANE
  logic [40:0] sum;
  logic [15:0] rounded;
  logic        lane_active;
  logic        scalar_square;
  logic        scalar_scale;

  assign scalar_square = phase == DIVIDE && consumer == STEPPING && divide_step == DIVIDE_SQUARE;
  assign scalar_scale  = phase == DIVIDE && consumer == STEPPING && divide_step == DIVIDE_SCALE;

  // Lane operands, with k k and power ksq after each division
  always_comb begin
    if (scalar_square) begin
      left  = reflection;
      right = reflection;
    end else if (scalar_scale) begin
      left  = result;
      right = power;
    end else begin
      left  = use_reflection ? reflection : sample_value;
      right = use_unity ? unity : factor_value;
    end
  end

  pem_mac u_mac (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .step        ((step_go && is_step) || scalar_square || scalar_scale),
    .left        (left),
    .right       (right),
    .clear       (is_clear || scalar_square || scalar_scale),
    .negate      (is_negate),
    .last        (is_last || scalar_square || scalar_scale),
    .merge       (merge_add),
    .addend      (factor_head[40:0]),
    .rounding    (phase != CORRELATE && phase != NUMERATOR),
    .coefficient (phase == UPDATE || phase == DIVIDE),
    .sum         (sum),
    .rounded     (rounded),
    .readout     (readout),
    .active      (lane_active)
  );

  // DIVIDER
  logic divide_done;

  pem_div u_div (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .start     (phase == DIVIDE && consumer == STEPPING && divide_step == DIVIDE_START),
    .numerator (sum[36:0]),
    .power     (power),
    .done      (divide_done),
    .quotient  (reflection)
  );

  // NORMALISED AUTOCORRELATION
  // R[0] never exceeds 2^39 and |R[l]| never exceeds R[0], so nothing leaves the top. The
  // aligned value is registered before it is rounded, to keep the shifter and the adder apart.
  logic [5:0]         shift;
  logic signed [16:0] aligned_top;
  logic signed [16:0] aligned;
  logic signed [17:0] aligned_up;
  logic [15:0]        normalised;

  assign aligned_top = 17'(($signed(sum) <<< shift) >>> 24);
  assign aligned_up = {aligned[16], aligned} + 18'sd1;

  always_comb begin
    logic signed [17:0] halved;
    halved = aligned_up >>> 1;
    if (halved > 18'sd32767) begin
      normalised = 16'h7FFF;
    end else begin
      normalised = halved[15:0];
    end
  end

  // CONSUMER
  merge_t     merge_state;
  logic [5:0] done_count;               // outputs, lags or coefficients finished in the phase
  logic       merge_write;
  logic       merge_store;
  logic [4:0] reversed_position;

  // merge_state rests in MERGE_DRAIN outside a merge
  assign merge_write = merge_state == MERGE_WRITE;
  assign merge_add   = merge_state == MERGE_ADD;
  assign merge_store = merge_state == MERGE_STORE && done_count != 6'd0 && write_free;
  assign reversed_position = ORDER - done_count[4:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      consumer    <= FINISHED;
      step_pass   <= '0;
      step_item   <= '0;
      merge_state <= MERGE_DRAIN;
      divide_step <= DIVIDE_START;
      done_count  <= '0;
      shift       <= '0;
      aligned     <= '0;
      power       <= '0;
    end else if (phase_change) begin
      consumer    <= (next_phase == IDLE) ? FINISHED : STEPPING;
      step_pass   <= '0;
      step_item   <= '0;
      divide_step <= DIVIDE_START;
      done_count  <= '0;
    end else begin
      if (step_go) begin
        if (item_last) begin
          step_item <= '0;
          step_pass <= step_pass + 7'd1;
          if (phase == CORRELATE && step_pass[0]) begin
            consumer    <= MERGING;
            merge_state <= MERGE_DRAIN;
          end else if (step_pass == step_passes - 7'd1) begin
            consumer <= FINISHED;
          end
        end else begin
          step_item <= step_item + 6'd1;
        end
      end

      if (readout && advance && readout_writes) begin
        done_count <= done_count + 6'd1;
      end

      // Add the lag's change to the stored autocorrelation, store it and normalise it
      if (consumer == MERGING) begin
        case (merge_state)
          MERGE_DRAIN: begin
            if (readout) begin
              merge_state <= MERGE_FETCH;
            end
          end
          MERGE_FETCH: begin
            if (factor_ready) begin
              merge_state <= MERGE_ADD;
            end
          end
          MERGE_ADD: begin
            merge_state <= MERGE_WRITE;
          end
          MERGE_WRITE: begin
            if (done_count == 6'd0) begin
              shift <= headroom(sum);
            end
            if (aux_gnt) begin
              merge_state <= MERGE_ALIGN;
            end
          end
          MERGE_ALIGN: begin
            aligned     <= aligned_top;
            merge_state <= MERGE_STORE;
          end
          MERGE_STORE: begin
            if (done_count == 6'd0 || write_free) begin
              if (done_count == 6'd0) begin
                power <= (normalised > POWER_FLOOR) ? normalised : POWER_FLOOR;
              end
              done_count  <= done_count + 6'd1;
              consumer    <= (step_pass == step_passes) ? FINISHED : STEPPING;
              merge_state <= MERGE_DRAIN;
            end
          end
          default: merge_state <= MERGE_DRAIN;
        endcase
      end

      // Reflection coefficient, then power = power - power k^2 with the floor
      if (phase == DIVIDE && consumer == STEPPING) begin
        case (divide_step)
          DIVIDE_START: divide_step <= DIVIDE_WAIT;
          DIVIDE_WAIT: begin
            if (divide_done) begin
              divide_step <= DIVIDE_SQUARE;
            end
          end
          DIVIDE_SQUARE: divide_step <= DIVIDE_SQUARE_WAIT;
          DIVIDE_SQUARE_WAIT: begin
            if (readout) begin
              divide_step <= DIVIDE_SCALE;
            end
          end
          DIVIDE_SCALE: divide_step <= DIVIDE_SCALE_WAIT;
          DIVIDE_SCALE_WAIT: begin
            if (readout) begin
              divide_step <= DIVIDE_POWER;
            end
          end
          DIVIDE_POWER: begin
            power    <= (power - result > POWER_FLOOR) ? power - result : POWER_FLOOR;
            consumer <= FINISHED;
          end
          default: divide_step <= DIVIDE_START;
        endcase
      end
    end
  end

  // WRITE REGISTER LOADS
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_address <= '0;
      write_lanes   <= '0;
      result        <= '0;
    end else begin
      if (write_go) begin
        write_pending <= 1'b0;
      end

      if (readout && advance && (readout_writes || phase == DIVIDE)) begin
        result <= rounded;
      end

      if (readout && advance && phase == PREWHITEN) begin
        write_pending <= 1'b1;
        write_address <= history_word(4'(SIG_UWF) + {2'b00, done_count[5:4]}, block_parity,
                                      done_count[3:2]);
        write_lanes   <= 4'b0001 << done_count[1:0];
      end

      if (readout && advance && phase == UPDATE) begin
        write_pending <= 1'b1;
        write_address <= array_new + 9'd1 + {6'd0, done_count[4:2]};
        write_lanes   <= 4'b0001 << done_count[1:0];
      end

      if (merge_store) begin
        write_pending <= 1'b1;
        write_address <= REVERSED_BASE + {6'd0, reversed_position[4:2]};
        write_lanes   <= 4'b0001 << reversed_position[1:0];
        result        <= normalised;
      end

      // word 0 of each working predictor holds a[0] = 1.0 in its top lane
      if (step_go && is_init) begin
        write_pending <= 1'b1;
        write_address <= ARRAY_BASE + {2'd0, step_pass};
        write_lanes   <= (step_pass[2:0] == 3'd0) ? 4'b1000 : 4'b1111;
        result        <= (step_pass[2:0] == 3'd0) ? COEF_ONE : 16'd0;
      end
    end
  end

  // AUXILIARY MEMORY PORT
  logic factor_aux_request;

  assign factor_aux_request = factor_wants && factor_from_aux;
  assign factor_aux_go = factor_aux_request && aux_gnt;

  assign aux_req   = factor_aux_request || merge_write || store_request;
  assign aux_we    = merge_write || store_request;
  assign aux_wdata = store_request ? sample_head : {{23{sum[40]}}, sum};

  always_comb begin
    if (merge_write) begin
      aux_addr = (rear ? REAR_AUX : 8'h00) + {2'd0, done_count};
    end else if (store_request) begin
      aux_addr = (rear ? REAR_AUX : 8'h00) + PREDICTOR_OFFSET + {1'b0, step_pass};
    end else begin
      aux_addr = factor_aux_address;
    end
  end

  // PHASES
  assign quiet = consumer == FINISHED && !lane_active && !write_pending && sample_empty
                 && factor_empty;

  always_comb begin
    next_phase = phase;
    case (phase)
      IDLE:      if (start) next_phase = PREWHITEN;
      PREWHITEN: if (quiet) next_phase = CARRY;
      CARRY:     if (quiet) next_phase = COPY;
      COPY:      if (quiet) next_phase = CORRELATE;
      CORRELATE: begin
        if (quiet) begin
          if (adapt_block) begin
            next_phase = INIT;
          end else begin
            next_phase = rear ? IDLE : COPY;
          end
        end
      end
      INIT:      if (quiet) next_phase = NUMERATOR;
      NUMERATOR: if (quiet) next_phase = DIVIDE;
      DIVIDE:    if (quiet) next_phase = UPDATE;
      UPDATE:    if (quiet) next_phase = (order == ORDER) ? STORE : NUMERATOR;
      STORE:     if (quiet) next_phase = rear ? IDLE : COPY;
      default:   next_phase = IDLE;
    endcase
  end

  assign phase_change = next_phase != phase;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      rear         <= 1'b0;
      order        <= '0;
      block_parity <= 1'b0;
      adapt_block  <= 1'b0;
      newest       <= '0;
      busy_q       <= 1'b0;
      pw_done_q    <= 1'b0;
    end else begin
      phase     <= next_phase;
      pw_done_q <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            block_parity <= parity;
            adapt_block  <= adapt;
            rear         <= 1'b0;
            busy_q       <= 1'b1;
          end
        end
        CARRY: begin
          if (quiet) begin
            pw_done_q <= 1'b1;
          end
        end
        // With adaptation off the ring and the autocorrelation still move every block, and only
        // the fit is skipped. A skipped block would splice the window, and the sum would not be
        // that of the last 512 samples until 32 more blocks had passed.
        CORRELATE: begin
          if (quiet && !adapt_block) begin
            rear <= !rear;
            if (rear) begin
              busy_q <= 1'b0;
              newest <= oldest;
            end
          end
        end
        INIT: begin
          if (quiet) begin
            order <= 5'd1;
          end
        end
        UPDATE: begin
          if (quiet) begin
            order <= order + 5'd1;
          end
        end
        STORE: begin
          if (quiet) begin
            rear <= !rear;
            if (rear) begin
              busy_q <= 1'b0;
              newest <= oldest;
            end
          end
        end
        default: ;
      endcase
    end
  end

  // CHECKS
  assert property (@(posedge gated_clk) disable iff (!rst_n) !(start && phase != IDLE))
    else $error("pem: start while busy");
  assert property (@(posedge gated_clk) disable iff (!rst_n) !(factor_aux_request && merge_write))
    else $error("pem: autocorrelation read while one is written");

endmodule
