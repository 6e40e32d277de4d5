// Host transmitter that sends one output triple a frame from the published bank.
module host_tx (
  input  logic        bclk,
  input  logic        rst_n,
  input  logic        fsync,
  input  logic [2:0]  publish_count,    // from clk, one bit a publish, parity names the fill bank
  input  logic [7:0][47:0] first_triple, // held in clk: beam, front, rear of sample 0 of each count's block
  output logic        take_toggle,      // flips at each bank switch
  output logic [2:0]  held_count,       // held with the toggle: publish count of the bank being sent
  output logic [2:0]  count_synced,     // last synchronizer stage of the publish count
  output logic        request_toggle,   // flips after each frame start that leaves a bank to send from
  output logic        request_bank,     // held with the toggle: the sample for the next frame
  output logic [3:0]  request_index,
  input  logic        ack_toggle,       // from clk, flips when the requested triple is held
  input  logic [47:0] next_triple,      // held in clk
  output logic        sdout,
  output logic        mic_sdout,
  output logic        slip_toggle       // flips once for every counted slip
);

  // FRAME COUNTER
  // The counter follows the received frame sync. Bit 0 of a frame has to be launched one edge
  // before that sync is seen, so the frame start is predicted from the previous frame.
  logic       locked;                   // one frame sync seen
  logic       confirmed;                // last frame sync came exactly 128 bits after the one before
  logic [6:0] bit_count;                // position of the bit sampled at the last edge
  logic       expected_sync;
  logic       frame_start;              // this edge launches bit 0

  assign expected_sync = locked & (bit_count == 7'd127);
  assign frame_start   = confirmed & ~fsync & (bit_count == 7'd126);

  always_ff @(posedge bclk or negedge rst_n) begin
    if (!rst_n) begin
      locked    <= 1'b0;
      confirmed <= 1'b0;
      bit_count <= 7'd0;
    end else if (fsync) begin
      locked    <= 1'b1;
      confirmed <= expected_sync;
      bit_count <= 7'd0;
    end else begin
      bit_count <= bit_count + 7'd1;
    end
  end

  // PUBLISHED BANK
  // A newer bank is waiting while the synchronized publish count differs from the count of the
  // bank being sent. In the first two edges after a stopped clock the synchronized count can be
  // one from before the stop, and a switch then takes that older block. The core never publishes
  // the count of the bank being sent again while it is held, so the next frame finds the newest
  // block.
  logic       newer;
  logic       newest_bank;

  sync_bit u_count_sync0 (
    .clk   (bclk),
    .rst_n (rst_n),
    .d     (publish_count[0]),
    .q     (count_synced[0])
  );

  sync_bit u_count_sync1 (
    .clk   (bclk),
    .rst_n (rst_n),
    .d     (publish_count[1]),
    .q     (count_synced[1])
  );

  sync_bit u_count_sync2 (
    .clk   (bclk),
    .rst_n (rst_n),
    .d     (publish_count[2]),
    .q     (count_synced[2])
  );

  assign newer       = count_synced != held_count;
  assign newest_bank = ~^count_synced;

  // BANK STATE
  logic       current_bank;
  logic       have_bank;
  logic [4:0] sample_index;             // next sample of the current bank, 16 when all are sent
  logic       switch_bank;
  logic       next_sample;
  logic       repeat_sample;
  logic       dropped;

  assign switch_bank   = frame_start & newer;
  assign next_sample   = frame_start & ~newer & have_bank & ~sample_index[4];
  assign repeat_sample = frame_start & ~newer & have_bank & sample_index[4];
  assign dropped       = switch_bank & have_bank & ~sample_index[4];

  always_ff @(posedge bclk or negedge rst_n) begin
    if (!rst_n) begin
      current_bank <= 1'b0;
      have_bank    <= 1'b0;
      held_count   <= 3'd0;
      take_toggle  <= 1'b0;
      sample_index <= 5'd0;
      slip_toggle  <= 1'b0;
    end else begin
      if (switch_bank) begin
        current_bank <= newest_bank;
        have_bank    <= 1'b1;
        held_count   <= count_synced;
        take_toggle  <= ~take_toggle;
        sample_index <= 5'd1;
      end else if (next_sample) begin
        sample_index <= sample_index + 5'd1;
      end
      if (dropped || repeat_sample) begin
        slip_toggle <= ~slip_toggle;
      end
    end
  end

  // NEXT SAMPLE
  // One edge after each frame start the sample of the following frame is asked for, and the core
  // end holds it long before that frame starts. After sample 15 it is sample 15 again. Sample 0
  // comes from the register of the count that the switch takes.
  logic ask;
  logic ack_synced;
  logic ack_previous;
  logic waiting;                        // the last request is not answered yet
  logic answered;

  sync_bit u_ack_sync (
    .clk   (bclk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  assign answered = ~waiting | (ack_synced != ack_previous);

  always_ff @(posedge bclk or negedge rst_n) begin
    if (!rst_n) begin
      ask            <= 1'b0;
      ack_previous   <= 1'b0;
      waiting        <= 1'b0;
      request_toggle <= 1'b0;
      request_bank   <= 1'b0;
      request_index  <= '0;
    end else begin
      ask          <= switch_bank | (frame_start & have_bank);
      ack_previous <= ack_synced;
      if (ask) begin
        request_toggle <= ~request_toggle;
        request_bank   <= current_bank;
        request_index  <= sample_index[4] ? 4'd15 : sample_index[3:0];
        waiting        <= 1'b1;
      end else if (answered) begin
        waiting <= 1'b0;
      end
    end
  end

  // SHIFT REGISTERS
  // A sample that the core end has not answered in time goes out as zeros.
  logic        load;
  logic [47:0] triple;
  logic [14:0] beam_shift;
  logic [30:0] mic_shift;

  assign load   = switch_bank | (frame_start & have_bank & answered);
  assign triple = switch_bank ? first_triple[count_synced] : next_triple;

  always_ff @(posedge bclk or negedge rst_n) begin
    if (!rst_n) begin
      beam_shift <= 15'd0;
      mic_shift  <= 31'd0;
      sdout      <= 1'b0;
      mic_sdout  <= 1'b0;
    end else if (load) begin
      beam_shift <= triple[46:32];
      mic_shift  <= triple[30:0];
      sdout      <= triple[47];
      mic_sdout  <= triple[31];
    end else if (frame_start || (fsync && !expected_sync)) begin
      // zeros for a frame without a bank, and for the rest of a frame cut by an early sync
      beam_shift <= 15'd0;
      mic_shift  <= 31'd0;
      sdout      <= 1'b0;
      mic_sdout  <= 1'b0;
    end else begin
      beam_shift <= {beam_shift[13:0], 1'b0};
      mic_shift  <= {mic_shift[29:0], 1'b0};
      sdout      <= beam_shift[14];
      mic_sdout  <= mic_shift[30];
    end
  end

endmodule
