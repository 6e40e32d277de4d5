// Host port with the receiver reference input and the output banks kept in the auxiliary memory.
module host_port
  import comber_pkg::*;
(
  input  logic        host_bclk,
  input  logic        rst_host_n,
  input  logic        host_fsync,
  input  logic        host_sdin,
  output logic        host_sdout,
  output logic        host_mic_sdout,
  input  logic        clk,
  input  logic        rst_xing_n,
  output logic        ref_valid,
  output logic [15:0] ref_sample,
  input  logic        out_we,
  input  logic [3:0]  out_index,
  input  logic [15:0] out_beam,
  input  logic [15:0] out_front,
  input  logic [15:0] out_rear,
  input  logic        out_publish,
  output logic        aux_req,
  output logic        aux_we,
  output logic [7:0]  aux_addr,
  output logic [63:0] aux_wdata,
  input  logic        aux_gnt,
  input  logic [63:0] aux_rdata,
  output logic        slip_pulse
);

  // RECEIVER REFERENCE
  logic [15:0] ref_unused;

  tdm_rx #(.DATA_SLOT(0)) u_ref_rx (
    .bclk       (host_bclk),
    .rst_port_n (rst_host_n),
    .fsync      (host_fsync),
    .sdin       (host_sdin),
    .clk        (clk),
    .rst_xing_n (rst_xing_n),
    .valid      (ref_valid),
    .slot0      (ref_sample),
    .slot1      (ref_unused)
  );

  // OUTPUT WRITES
  // The core fills the bank that the parity of the publish count names, and a publish changes
  // one bit of the count, so it hands the filled bank over. Sample 0 of each block is also held
  // in a register of the count that the block will be published under, so that the transmitter
  // can start a bank in the first frame after its publish is seen. That count is chosen when
  // sample 0 is written, and never as the count that the transmitter holds or last synchronized.
  // A transmitter whose clock stood through any number of publishes therefore still finds a
  // newer count when it restarts, and the register that a stale count selects in its first two
  // edges is never rewritten under it. Three bits leave a choice whatever those two counts are.
  // A triple that the memory refuses waits one cycle here, and the weight port never refuses two
  // cycles in a row. The held triple, bank and index load with every triple, although only a
  // refused one is read, because the grant is too late in the cycle for a clock gate.
  logic [2:0]       publish_count;
  logic [2:0]       next_count;         // count of the block being written
  logic [2:0]       count_choice;
  logic             fill_bank;
  logic [2:0]       taken_count;        // count that the transmitter took last
  logic [2:0]       seen_count;         // count that the transmitter synchronized last
  logic [7:0][47:0] first_triple;       // sample 0 of the block of each count
  logic             write_pending;
  logic             write_bank;
  logic [3:0]       write_index;
  logic [47:0]      write_triple;
  logic             write_request;

  assign write_request = write_pending | out_we;
  assign fill_bank     = ^publish_count;

  always_comb begin
    count_choice = publish_count ^ 3'b001;
    if (count_choice == taken_count || count_choice == seen_count) begin
      count_choice = publish_count ^ 3'b010;
      if (count_choice == taken_count || count_choice == seen_count) begin
        count_choice = publish_count ^ 3'b100;
      end
    end
  end

  // The reset value of next_count is the choice from the reset state, so a block whose sample 0
  // was written before a reset of the crossing is still published, with sample 0 as zeros.
  always_ff @(posedge clk or negedge rst_xing_n) begin
    if (!rst_xing_n) begin
      publish_count <= 3'd0;
      next_count    <= 3'b001;
      first_triple  <= '0;
      write_pending <= 1'b0;
      write_bank    <= 1'b0;
      write_index   <= '0;
      write_triple  <= '0;
    end else begin
      if (out_publish) begin
        publish_count <= next_count;
      end
      if (out_we && out_index == 4'd0) begin
        next_count                 <= count_choice;
        first_triple[count_choice] <= {out_beam, out_front, out_rear};
      end
      if (out_we && (write_pending || !aux_gnt)) begin
        write_pending <= 1'b1;
      end else if (aux_gnt) begin
        write_pending <= 1'b0;
      end
      if (out_we) begin
        write_bank   <= fill_bank;
        write_index  <= out_index;
        write_triple <= {out_beam, out_front, out_rear};
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_xing_n) !(out_we && write_pending && !aux_gnt))
    else $error("output triple lost: the memory refused two writes in a row");

  // SAMPLE REQUESTS
  // The requested sample is read from the memory and held for the transmitter, with an
  // acknowledge toggle. Bank and sample are taken one cycle after the request is seen.
  logic        request_toggle;
  logic        request_bank;
  logic [3:0]  request_index;
  logic        request_synced;
  logic        request_previous;
  logic        request_primed;
  logic        request_seen;
  logic        read_request;
  logic [4:0]  read_word;               // bank and sample
  logic        read_issue;
  logic [1:0]  read_arrive;
  logic [47:0] next_triple;
  logic        ack_toggle;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_xing_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  assign read_issue = read_request & aux_gnt & ~write_request;

  always_ff @(posedge clk or negedge rst_xing_n) begin
    if (!rst_xing_n) begin
      request_primed   <= 1'b0;
      request_previous <= 1'b0;
      request_seen     <= 1'b0;
      read_request     <= 1'b0;
      read_word        <= '0;
      read_arrive      <= '0;
      next_triple      <= '0;
      ack_toggle       <= 1'b0;
    end else begin
      request_primed   <= 1'b1;
      request_previous <= request_synced;
      request_seen     <= request_primed & (request_synced != request_previous);
      read_arrive      <= {read_arrive[0], read_issue};
      if (request_seen) begin
        read_request <= 1'b1;
        read_word    <= {request_bank, request_index};
      end else if (read_issue) begin
        read_request <= 1'b0;
      end
      if (read_arrive[1]) begin
        next_triple <= aux_rdata[47:0];
        ack_toggle  <= ~ack_toggle;
      end
    end
  end

  // MEMORY PORT
  assign aux_req   = write_request | read_request;
  assign aux_we    = write_request;
  assign aux_addr  = write_request ? AUX_OUT_BASE + {3'd0, write_pending ? write_bank : fill_bank,
                                                      write_pending ? write_index : out_index}
                                   : AUX_OUT_BASE + {3'd0, read_word};
  assign aux_wdata = write_pending ? {16'd0, write_triple} : {16'd0, out_beam, out_front, out_rear};

  // TRANSMITTER
  logic       slip_toggle;
  logic       take_toggle;
  logic [2:0] held_count;
  logic       seen_toggle;
  logic [2:0] tx_seen_count;

  host_tx u_tx (
    .bclk           (host_bclk),
    .rst_n          (rst_host_n),
    .fsync          (host_fsync),
    .publish_count  (publish_count),
    .first_triple   (first_triple),
    .take_toggle    (take_toggle),
    .held_count     (held_count),
    .seen_toggle    (seen_toggle),
    .seen_count     (tx_seen_count),
    .request_toggle (request_toggle),
    .request_bank   (request_bank),
    .request_index  (request_index),
    .ack_toggle     (ack_toggle),
    .next_triple    (next_triple),
    .sdout          (host_sdout),
    .mic_sdout      (host_mic_sdout),
    .slip_toggle    (slip_toggle)
  );

  // TAKEN AND SEEN COUNTS
  logic take_synced;
  logic take_previous;
  logic seen_synced;
  logic seen_previous;

  sync_bit u_take_sync (
    .clk   (clk),
    .rst_n (rst_xing_n),
    .d     (take_toggle),
    .q     (take_synced)
  );

  sync_bit u_seen_sync (
    .clk   (clk),
    .rst_n (rst_xing_n),
    .d     (seen_toggle),
    .q     (seen_synced)
  );

  always_ff @(posedge clk or negedge rst_xing_n) begin
    if (!rst_xing_n) begin
      take_previous <= 1'b0;
      taken_count   <= 3'd0;
      seen_previous <= 1'b0;
      seen_count    <= 3'd0;
    end else begin
      take_previous <= take_synced;
      seen_previous <= seen_synced;
      if (take_synced != take_previous) begin
        taken_count <= held_count;
      end
      if (seen_synced != seen_previous) begin
        seen_count <= tx_seen_count;
      end
    end
  end

  // SLIP CROSSING
  logic slip_synced;
  logic slip_previous;
  logic slip_primed;

  sync_bit u_slip_sync (
    .clk   (clk),
    .rst_n (rst_xing_n),
    .d     (slip_toggle),
    .q     (slip_synced)
  );

  always_ff @(posedge clk or negedge rst_xing_n) begin
    if (!rst_xing_n) begin
      slip_primed   <= 1'b0;
      slip_previous <= 1'b0;
      slip_pulse    <= 1'b0;
    end else begin
      slip_primed   <= 1'b1;
      slip_previous <= slip_synced;
      slip_pulse    <= slip_primed & (slip_synced != slip_previous);
    end
  end

endmodule
