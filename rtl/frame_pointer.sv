// Write and read positions of one circular frame buffer of 32 frames, with slip control.
module frame_pointer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ready,           // crossing out of reset
  input  logic       valid,
  input  logic       block_event,     // every codec block, also one that is dropped
  input  logic       block_store,     // the event becomes the waiting block
  input  logic       take,            // the waiting block becomes the taken block
  output logic [5:0] write_position,
  output logic [5:0] taken_base,
  output logic [5:0] taken_position,  // write position at the taken block's event
  output logic [5:0] taken_filled,    // readable frames at that event, 0 in reset
  output logic [4:0] taken_count,     // frames of the taken block written by its event
  output logic       slip_pulse
);

  // WRITE SIDE
  // Positions count frames modulo 64. A position is readable while it is one of the last
  // 32 written and was written since the crossing left reset.
  logic       written;                // a frame arrived since the last block event
  logic [5:0] filled;                 // frames written since the crossing left reset, at most 32

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= 6'd0;
      filled         <= 6'd0;
    end else if (!ready) begin
      filled <= 6'd0;
    end else if (valid) begin
      write_position <= write_position + 6'd1;
      if (filled != 6'd32) begin
        filled <= filled + 6'd1;
      end
    end
  end

  // READ POINTER
  // F = frames written and not yet read. Below 16 a frame repeats, from 19 to 31 one is dropped,
  // and from 32 on the block takes the newest 16. A block in which no frame arrived reads
  // positions not yet written, so its samples are zero, and counts a slip unless it is the
  // first block after the crossing leaves reset. That first block and the first block with
  // frames after one without take the newest 16 without a slip.
  // F is counted in its own register and saturates at -64 and 63, because the six-bit positions
  // can't tell F = 40 after a codec gap from F = -24. For the same reason the count of the
  // block's frames already written comes from F, since a block that reads 32 or more frames
  // ahead of the writer would otherwise find old frames at its positions.
  logic              first;           // no block event since the crossing left reset
  logic              fresh;           // first block, or the last block found no frame
  logic [5:0]        read_position;
  logic signed [6:0] fill;
  logic signed [6:0] fill_left;       // F after the event's step
  logic              fill_low;
  logic              fill_high;
  logic              fill_over;
  logic              stopped;
  logic [5:0]        base;
  logic [5:0]        waiting_base;
  logic [5:0]        waiting_position;
  logic [5:0]        waiting_filled;
  logic [4:0]        count;
  logic [4:0]        waiting_count;

  assign fill_low  = fill < 7'sd16;
  assign fill_high = fill > 7'sd18;
  assign fill_over = fill >= 7'sd32;
  assign stopped   = ~written;

  always_comb begin
    if (stopped) begin
      base      = write_position;
      fill_left = -7'sd16;
      count     = 5'd0;
    end else if (fresh || fill_over) begin
      base      = write_position - 6'd16;
      fill_left = 7'sd0;
      count     = 5'd16;
    end else if (fill_low) begin
      base      = read_position - 6'd1;
      fill_left = (fill < -7'sd49) ? -7'sd64 : fill - 7'sd15;
      count     = (fill < 7'sd0) ? 5'd0 : 5'(fill + 7'sd1);
    end else if (fill_high) begin
      base      = read_position + 6'd1;
      fill_left = fill - 7'sd17;
      count     = 5'd16;
    end else begin
      base      = read_position;
      fill_left = fill - 7'sd16;
      count     = 5'd16;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first            <= 1'b1;
      fresh            <= 1'b1;
      written          <= 1'b0;
      read_position    <= 6'd0;
      fill             <= 7'sd0;
      waiting_base     <= 6'd0;
      waiting_position <= 6'd0;
      waiting_filled   <= 6'd0;
      waiting_count    <= 5'd0;
      taken_base       <= 6'd0;
      taken_position   <= 6'd0;
      taken_filled     <= 6'd0;
      taken_count      <= 5'd0;
      slip_pulse       <= 1'b0;
    end else begin
      slip_pulse <= block_event & ready & (stopped ? ~first : ~fresh & (fill_low | fill_high));
      if (!ready) begin
        first <= 1'b1;
        fresh <= 1'b1;
      end else if (block_event) begin
        first <= 1'b0;
        fresh <= stopped;
      end
      if (block_event) begin
        written       <= valid & ready;
        read_position <= base + 6'd16;
      end else if (valid && ready) begin
        written <= 1'b1;
      end
      if (!ready) begin
        fill <= 7'sd0;
      end else if (block_event) begin
        fill <= fill_left + (valid ? 7'sd1 : 7'sd0);
      end else if (valid && fill != 7'sd63) begin
        fill <= fill + 7'sd1;
      end
      // The readable frames are fixed at the event, so that a reset of the crossing during the
      // block's reads can't give it real frames for one signal and zeros for the other.
      if (block_store) begin
        waiting_base     <= base;
        waiting_position <= write_position;
        waiting_filled   <= ready ? filled : 6'd0;
        waiting_count    <= count;
      end
      if (take) begin
        taken_base     <= waiting_base;
        taken_position <= waiting_position;
        taken_filled   <= waiting_filled;
        taken_count    <= waiting_count;
      end
    end
  end

endmodule
