// Subtractor: cancelled microphones from the microphones and the feedback estimates.
module sub (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,
  output logic [3:0]  index,
  input  logic [31:0] td_data,
  input  logic        mic_valid,
  input  logic [31:0] mic_pair,
  output logic        hist_req,
  output logic        hist_rear,
  output logic [1:0]  hist_word,
  output logic [63:0] hist_wdata
);

  function automatic logic [15:0] sub_sat(input logic [15:0] minuend, input logic [15:0] subtrahend);
    logic signed [16:0] difference;
    difference = 17'(signed'(minuend)) - 17'(signed'(subtrahend));
    if (difference > 17'sd32767) begin
      return 16'h7FFF;
    end else if (difference < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return difference[15:0];
    end
  endfunction

  // SAMPLE COUNTERS
  // Codec pairs arrive from the input buffer in sample order.
  logic        computing;
  logic        writing;
  logic [3:0]  compute_index;
  logic [3:0]  write_index;
  logic [31:0] estimate;
  logic [15:0] mic_front;
  logic [15:0] mic_rear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      computing <= 1'b0;
      compute_index <= '0;
      estimate <= '0;
      mic_front <= '0;
      mic_rear <= '0;
    end else begin
      if (start) begin
        index <= '0;
      end else if (mic_valid) begin
        index <= index + 4'd1;
      end
      computing <= mic_valid;
      compute_index <= index;
      if (mic_valid) begin
        estimate <= td_data;
        mic_front <= mic_pair[31:16];
        mic_rear <= mic_pair[15:0];
      end
    end
  end

  // SUBTRACT
  logic [63:0] front_word;
  logic [63:0] rear_word;
  logic [63:0] rear_hold;
  logic        word_ready;
  logic        rear_pending;
  logic [1:0]  word_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_index <= '0;
      front_word <= '0;
      rear_word <= '0;
    end else begin
      writing <= computing;
      write_index <= compute_index;
      if (computing) begin
        front_word <= {sub_sat(mic_front, estimate[31:16]), front_word[63:16]};
        rear_word <= {sub_sat(mic_rear, estimate[15:0]), rear_word[63:16]};
      end
    end
  end

  // HISTORY WORDS
  // The front word is written as soon as it is complete, the rear word one
  // cycle later from a copy, because the next samples shift in behind it.
  assign word_ready = writing && write_index[1:0] == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rear_hold <= '0;
      rear_pending <= 1'b0;
      word_index <= '0;
      done <= 1'b0;
    end else begin
      rear_pending <= word_ready;
      if (word_ready) begin
        rear_hold <= rear_word;
        word_index <= write_index[3:2];
      end
      done <= rear_pending && word_index == 2'd3;
    end
  end

  assign hist_req = word_ready || rear_pending;
  assign hist_rear = rear_pending;
  assign hist_word = rear_pending ? word_index : write_index[3:2];
  assign hist_wdata = rear_pending ? rear_hold : front_word;

endmodule
