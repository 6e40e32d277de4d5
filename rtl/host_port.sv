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
  // one bit of the count, so it hands the filled bank over. At the publish, sample 0 of the block
  // is copied into a register of its new count, so that the transmitter can start the bank in
  // the first frame after the count is seen. The new count is never the count that the
  // transmitter holds, so a transmitter whose clock stood through any number of publishes still
  // finds a newer count when it restarts. Nor is it the count in the last stage of the
  // transmitter's synchronizer, which a switch loads. A count reaches synced_count within five
  // core cycles of entering that stage, less than a host_bclk period at four times the nominal
  // rate, so a register is never written close to a switch that loads it, also on the first
  // edges after a stopped clock. Three bits leave a choice whatever the two excluded counts are.
  // A triple that the memory refuses waits one cycle here, and the weight port never refuses two
  // cycles in a row. The held triple, bank and index load with every triple, although only a
  // refused one is read, because the grant is too late in the cycle for a clock gate.
  logic [2:0]       publish_count;
  logic [2:0]       count_choice;
  logic             fill_bank;
  logic [2:0]       taken_count;        // count that the transmitter took last
  logic [2:0]       synced_count;       // last stage of the transmitter's count synchronizer
  logic [47:0]      block_first;        // sample 0 of the block being written
  logic [7:0][47:0] first_triple;       // sample 0 of the block published under each count
  logic             write_pending;
  logic             write_bank;
  logic [3:0]       write_index;
  logic [47:0]      write_triple;
  logic             write_request;

  assign write_request = write_pending | out_we;
  assign fill_bank     = ^publish_count;

  always_comb begin
    count_choice = publish_count ^ 3'b001;
    if (count_choice == taken_count || count_choice == synced_count) begin
      count_choice = publish_count ^ 3'b010;
      if (count_choice == taken_count || count_choice == synced_count) begin
        count_choice = publish_count ^ 3'b100;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_xing_n) begin
    if (!rst_xing_n) begin
      publish_count <= 3'd0;
      block_first   <= '0;
      first_triple  <= '0;
      write_pending <= 1'b0;
      write_bank    <= 1'b0;
      write_index   <= '0;
      write_triple  <= '0;
    end else begin
      if (out_publish) begin
        publish_count              <= count_choice;
        first_triple[count_choice] <= block_first;
      end
      if (out_we && out_index == 4'd0) begin
        block_first <= {out_beam, out_front, out_rear};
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
  logic [2:0] tx_synced_count;

  host_tx u_tx (
    .bclk           (host_bclk),
    .rst_n          (rst_host_n),
    .fsync          (host_fsync),
    .publish_count  (publish_count),
    .first_triple   (first_triple),
    .take_toggle    (take_toggle),
    .held_count     (held_count),
    .count_synced   (tx_synced_count),
    .request_toggle (request_toggle),
    .request_bank   (request_bank),
    .request_index  (request_index),
    .ack_toggle     (ack_toggle),
    .next_triple    (next_triple),
    .sdout          (host_sdout),
    .mic_sdout      (host_mic_sdout),
    .slip_toggle    (slip_toggle)
  );

  // TAKEN AND SYNCHRONIZED COUNTS
  // The synchronized count passes two flops after its synchronizer, so that a count taken at a
  // switch is in taken_count no later than it leaves synced_count. It changes one bit at a time
  // while host_bclk runs. A mixed value after a restart lasts a cycle and only widens the choice
  // for a publish that the transmitter cannot read before it has settled.
  logic       take_synced;
  logic       take_previous;
  logic [2:0] count_returned;
  logic [2:0] count_delayed;

  sync_bit u_take_sync (
    .clk   (clk),
    .rst_n (rst_xing_n),
    .d     (take_toggle),
    .q     (take_synced)
  );

  sync_bit u_count_return0 (
    .clk   (clk),
    .rst_n (rst_xing_n),
    .d     (tx_synced_count[0]),
    .q     (count_returned[0])
  );

  sync_bit u_count_return1 (
    .clk   (clk),
    .rst_n (rst_xing_n),
    .d     (tx_synced_count[1]),
    .q     (count_returned[1])
  );

  sync_bit u_count_return2 (
    .clk   (clk),
    .rst_n (rst_xing_n),
    .d     (tx_synced_count[2]),
    .q     (count_returned[2])
  );

  always_ff @(posedge clk or negedge rst_xing_n) begin
    if (!rst_xing_n) begin
      take_previous <= 1'b0;
      taken_count   <= 3'd0;
      count_delayed <= 3'd0;
      synced_count  <= 3'd0;
    end else begin
      take_previous <= take_synced;
      if (take_synced != take_previous) begin
        taken_count <= held_count;
      end
      count_delayed <= count_returned;
      synced_count  <= count_delayed;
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
