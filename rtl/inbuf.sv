// Input buffers that collect codec, link and reference frames into blocks in the auxiliary memory.
module inbuf
  import comber_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reset_edge,       // open the pointer gates for a clock edge in reset
  input  logic        codec_ready,
  input  logic        link_ready,
  input  logic        ref_ready,
  input  logic        codec_valid,
  input  logic [15:0] codec_front,
  input  logic [15:0] codec_rear,
  input  logic        link_valid,
  input  logic [15:0] link_front,
  input  logic [15:0] link_rear,
  input  logic        ref_valid,
  input  logic [15:0] ref_sample,
  input  logic        enable,
  output logic        blk_avail,
  input  logic        blk_take,
  input  logic        blk_busy,
  input  logic        read_inputs,      // reference, link front and link rear of the taken block
  input  logic        read_mic,         // codec pairs of the taken block
  output logic        word_valid,
  output logic [1:0]  word_signal,
  output logic [3:0]  word_index,
  output logic [63:0] word_data,
  output logic        aux_req,
  output logic        aux_we,
  output logic [7:0]  aux_addr,
  output logic [63:0] aux_wdata,
  output logic [63:0] aux_wmask,
  input  logic        aux_gnt,
  input  logic [63:0] aux_rdata,
  output logic [15:0] latency_start_age,
  output logic        slip_link_pulse,
  output logic        slip_ref_pulse,
  output logic        overrun_pulse
);

  // CODEC PAIRS
  // Pairs are counted only once the memories are clear. A codec port reset drops the pairs of the
  // block in progress, and its block starts again in the same half of the buffer.
  logic [4:0] codec_position;
  logic       codec_write;
  logic       block_event;

  assign codec_write = enable & codec_ready & codec_valid;
  assign block_event = codec_write & (codec_position[3:0] == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codec_position <= 5'd0;
    end else if (!codec_ready) begin
      if (codec_position[3:0] != 4'd0) begin
        codec_position[3:0] <= 4'd0;
      end
    end else if (codec_write) begin
      codec_position <= codec_position + 5'd1;
    end
  end

  // BLOCK EVENTS AND OVERRUN
  // One block may wait while another is processed. A block event that finds one waiting is
  // dropped, and both kinds are counted as overruns.
  // The two ages count only while they can be read: the waiting age while a block waits, and
  // the latency age from a take on, which never loads zero. Both then hold in reset, with their
  // clock gates closed.
  logic        waiting_half;
  logic        taken_half;
  logic        block_store;
  logic [15:0] waiting_age;

  assign block_store = block_event & (~blk_avail | blk_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_avail         <= 1'b0;
      waiting_half      <= 1'b0;
      taken_half        <= 1'b0;
      waiting_age       <= 16'd0;
      latency_start_age <= 16'd0;
      overrun_pulse     <= 1'b0;
    end else begin
      overrun_pulse <= block_event & (blk_busy | blk_avail);

      if (block_store) begin
        blk_avail    <= 1'b1;
        waiting_half <= codec_position[4];
        waiting_age  <= 16'd0;
      end else begin
        if (blk_take) begin
          blk_avail <= 1'b0;
        end
        if (blk_avail && waiting_age != 16'hFFFF) begin
          waiting_age <= waiting_age + 16'd1;
        end
      end

      if (blk_take) begin
        taken_half        <= waiting_half;
        latency_start_age <= (waiting_age == 16'hFFFF) ? waiting_age : waiting_age + 16'd1;
      end else if (latency_start_age != 16'd0 && latency_start_age != 16'hFFFF) begin
        latency_start_age <= latency_start_age + 16'd1;
      end
    end
  end

  // LINK AND REFERENCE POSITIONS
  logic       link_write;
  logic       ref_write;
  logic [5:0] link_position;
  logic [5:0] link_base;
  logic [5:0] link_taken_position;
  logic [5:0] link_taken_filled;
  logic [4:0] link_taken_count;
  logic [5:0] ref_position;
  logic [5:0] ref_base;
  logic [5:0] ref_taken_position;
  logic [5:0] ref_taken_filled;
  logic [4:0] ref_taken_count;

  assign link_write = link_ready & link_valid;
  assign ref_write  = ref_ready & ref_valid;

  // POINTER GATES
  // A pointer changes only in a frame, a block event or take, the cycle after a slip pulse and
  // while its crossing is in reset. The gates are closed while the core is held in reset and
  // open for its last two edges (reset_edge), as the unit gates are.
  logic link_pointer_clk;
  logic ref_pointer_clk;
  logic link_pointer_enable;
  logic ref_pointer_enable;

  assign link_pointer_enable = (~link_ready & rst_n) | link_valid | block_event | blk_take | slip_link_pulse |
                               reset_edge;
  assign ref_pointer_enable  = (~ref_ready & rst_n) | ref_valid | block_event | blk_take | slip_ref_pulse |
                               reset_edge;

  clock_gate u_link_pointer_gate (
    .clk     (clk),
    .enable  (link_pointer_enable),
    .scan_en (scan_en),
    .gclk    (link_pointer_clk)
  );

  clock_gate u_ref_pointer_gate (
    .clk     (clk),
    .enable  (ref_pointer_enable),
    .scan_en (scan_en),
    .gclk    (ref_pointer_clk)
  );

  frame_pointer u_link_pointer (
    .clk            (link_pointer_clk),
    .rst_n          (rst_n),
    .ready          (link_ready),
    .valid          (link_valid),
    .block_event    (block_event),
    .block_store    (block_store),
    .take           (blk_take),
    .write_position (link_position),
    .taken_base     (link_base),
    .taken_position (link_taken_position),
    .taken_filled   (link_taken_filled),
    .taken_count    (link_taken_count),
    .slip_pulse     (slip_link_pulse)
  );

  frame_pointer u_ref_pointer (
    .clk            (ref_pointer_clk),
    .rst_n          (rst_n),
    .ready          (ref_ready),
    .valid          (ref_valid),
    .block_event    (block_event),
    .block_store    (block_store),
    .take           (blk_take),
    .write_position (ref_position),
    .taken_base     (ref_base),
    .taken_position (ref_taken_position),
    .taken_filled   (ref_taken_filled),
    .taken_count    (ref_taken_count),
    .slip_pulse     (slip_ref_pulse)
  );

  // PENDING FRAME WRITES
  // Every frame is held here until the memory takes it. Frame writes go ahead of the block
  // reads, so a read never finds a counted frame missing from the memory.
  logic        mic_pending;
  logic [4:0]  mic_entry;
  logic [31:0] mic_data;
  logic        ref_pending;
  logic [4:0]  ref_entry;
  logic [15:0] ref_data;
  logic [1:0]  link_pending;            // front, rear
  logic [4:0]  link_entry;
  logic [31:0] link_data;
  logic        write_request;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        write_done;

  function automatic logic [63:0] lane_mask(input logic [1:0] lane);
    return 64'hFFFF << (16 * lane);
  endfunction

  always_comb begin
    write_request = 1'b1;
    write_addr    = '0;
    write_data    = '0;
    write_mask    = '1;
    if (mic_pending) begin
      write_addr = AUX_MIC_BASE + {3'd0, mic_entry};
      write_data = {32'd0, mic_data};
    end else if (ref_pending) begin
      write_addr = AUX_REF_BASE + {5'd0, ref_entry[4:2]};
      write_data = {4{ref_data}};
      write_mask = lane_mask(ref_entry[1:0]);
    end else if (link_pending[0]) begin
      write_addr = AUX_LINK_FRONT_BASE + {5'd0, link_entry[4:2]};
      write_data = {4{link_data[31:16]}};
      write_mask = lane_mask(link_entry[1:0]);
    end else if (link_pending[1]) begin
      write_addr = AUX_LINK_REAR_BASE + {5'd0, link_entry[4:2]};
      write_data = {4{link_data[15:0]}};
      write_mask = lane_mask(link_entry[1:0]);
    end else begin
      write_request = 1'b0;
    end
  end

  assign write_done = write_request & aux_gnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mic_pending  <= 1'b0;
      mic_entry    <= '0;
      mic_data     <= '0;
      ref_pending  <= 1'b0;
      ref_entry    <= '0;
      ref_data     <= '0;
      link_pending <= '0;
      link_entry   <= '0;
      link_data    <= '0;
    end else begin
      if (write_done) begin
        if (mic_pending) begin
          mic_pending <= 1'b0;
        end else if (ref_pending) begin
          ref_pending <= 1'b0;
        end else if (link_pending[0]) begin
          link_pending[0] <= 1'b0;
        end else begin
          link_pending[1] <= 1'b0;
        end
      end
      if (codec_write) begin
        mic_pending <= 1'b1;
        mic_entry   <= codec_position;
        mic_data    <= {codec_front, codec_rear};
      end
      if (ref_write) begin
        ref_pending <= 1'b1;
        ref_entry   <= ref_position[4:0];
        ref_data    <= ref_sample;
      end
      if (link_write) begin
        link_pending <= 2'b11;
        link_entry   <= link_position[4:0];
        link_data    <= {link_front, link_rear};
      end
    end
  end

  // BLOCK READS
  // The reference and link signals are read as five words from the one that holds the block's
  // first frame, and leave as four words aligned to the block. Codec pairs are read one a word.
  logic       reading;
  logic [1:0] read_signal;
  logic [3:0] read_word;
  logic       read_issue;
  logic [7:0] read_addr;
  logic [3:0] read_lanes;
  logic [3:0] ref_word;
  logic [3:0] link_word;

  assign read_issue = reading & aux_gnt & ~write_request;
  assign ref_word   = ref_base[5:2] + read_word;
  assign link_word  = link_base[5:2] + read_word;

  // Lanes of positions among the last 32 written since the crossing left reset, as counted at
  // the block event, and among the block's frames written by then
  function automatic logic [3:0] written_lanes(input logic [5:0] position, input logic [5:0] filled,
                                               input logic [5:0] base, input logic [4:0] count,
                                               input logic [3:0] word);
    logic [5:0] distance;
    logic [5:0] index;
    logic [3:0] lanes;
    for (int lane = 0; lane < 4; lane++) begin
      distance    = position - {word, 2'(lane)};
      index       = {word, 2'(lane)} - base;
      lanes[lane] = (distance != 6'd0) && (distance <= filled) && (index < 6'(count));
    end
    return lanes;
  endfunction

  always_comb begin
    case (read_signal)
      BUF_REF: begin
        read_addr  = AUX_REF_BASE + {5'd0, ref_word[2:0]};
        read_lanes = written_lanes(ref_taken_position, ref_taken_filled, ref_base, ref_taken_count, ref_word);
      end
      BUF_LINK_FRONT: begin
        read_addr  = AUX_LINK_FRONT_BASE + {5'd0, link_word[2:0]};
        read_lanes = written_lanes(link_taken_position, link_taken_filled, link_base, link_taken_count, link_word);
      end
      BUF_LINK_REAR: begin
        read_addr  = AUX_LINK_REAR_BASE + {5'd0, link_word[2:0]};
        read_lanes = written_lanes(link_taken_position, link_taken_filled, link_base, link_taken_count, link_word);
      end
      default: begin
        read_addr  = AUX_MIC_BASE + {3'd0, taken_half, read_word};
        read_lanes = 4'b1111;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      read_signal <= BUF_REF;
      read_word   <= '0;
    end else if (read_inputs) begin
      reading     <= 1'b1;
      read_signal <= BUF_REF;
      read_word   <= '0;
    end else if (read_mic) begin
      reading     <= 1'b1;
      read_signal <= BUF_MIC;
      read_word   <= '0;
    end else if (read_issue) begin
      read_word <= read_word + 4'd1;
      if (read_signal == BUF_MIC) begin
        if (read_word == 4'd15) begin
          reading <= 1'b0;
        end
      end else if (read_word == 4'd4) begin
        read_word   <= '0;
        read_signal <= read_signal + 2'd1;
        if (read_signal == BUF_LINK_REAR) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // MEMORY PORT
  assign aux_req   = write_request | reading;
  assign aux_we    = write_request;
  assign aux_addr  = write_request ? write_addr : read_addr;
  assign aux_wdata = write_data;
  assign aux_wmask = write_mask;

  // READ DATA
  // Data arrive two cycles after the read. Lanes of frames not written read as zero.
  logic         issued [2];
  logic [1:0]   issued_signal [2];
  logic [3:0]   issued_word [2];
  logic [3:0]   issued_lanes [2];
  logic [63:0]  masked;
  logic [63:0]  previous;
  logic [1:0]   shift;
  logic [127:0] joined;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 2; stage++) begin
        issued[stage]        <= 1'b0;
        issued_signal[stage] <= '0;
        issued_word[stage]   <= '0;
        issued_lanes[stage]  <= '0;
      end
    end else begin
      issued[0] <= read_issue;
      issued[1] <= issued[0];
      if (reading) begin
        issued_signal[0] <= read_signal;
        issued_word[0]   <= read_word;
        issued_lanes[0]  <= read_lanes;
      end
      if (issued[0]) begin
        issued_signal[1] <= issued_signal[0];
        issued_word[1]   <= issued_word[0];
        issued_lanes[1]  <= issued_lanes[0];
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_mask
    assign masked[16 * lane +: 16] = issued_lanes[1][lane] ? aux_rdata[16 * lane +: 16] : 16'd0;
  end

  assign shift  = (issued_signal[1] == BUF_REF) ? ref_base[1:0] : link_base[1:0];
  assign joined = {masked, previous};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
    end else if (issued[1]) begin
      previous <= masked;
    end
  end

  assign word_valid  = issued[1] & ((issued_signal[1] == BUF_MIC) | (issued_word[1] != 4'd0));
  assign word_signal = issued_signal[1];
  assign word_index  = (issued_signal[1] == BUF_MIC) ? issued_word[1] : issued_word[1] - 4'd1;
  assign word_data   = (issued_signal[1] == BUF_MIC) ? aux_rdata : joined[16 * shift +: 64];

  // A pointer that missed the reset edges leaves reset with the state it started with. The
  // release is taken as the cycle after reset_edge, because a random start may begin with
  // rst_n high.
  assert property (@(posedge clk) $past(reset_edge) && rst_n |-> link_position == '0 && ref_position == '0 &&
                   link_base == '0 && ref_base == '0 && !slip_link_pulse && !slip_ref_pulse)
    else $error("frame pointer not cleared when the core left reset");

endmodule
