// Control and status registers behind the SPI target.
module regs
  import comber_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_req_toggle,
  input  logic        spi_req_write,
  input  logic [6:0]  spi_req_addr,
  input  logic [15:0] spi_req_wdata,
  output logic [15:0] spi_rdata,
  output logic        adapt,
  output logic [15:0] mu_front,
  output logic [15:0] mu_rear,
  output logic [15:0] delta,
  output logic [3:0]  soft_reset,
  input  logic [3:0]  in_reset,
  output logic        wt_req,
  output logic        wt_we,
  output logic [6:0]  wt_index,
  output logic [31:0] wt_wdata,
  input  logic        wt_ack,
  input  logic [31:0] wt_rdata,
  output logic        commit_req,
  input  logic        commit_pending,
  input  logic        commit_done,
  input  logic        clearing,
  input  logic        busy,
  input  logic [15:0] latency,
  input  logic [15:0] block_cycles,
  input  logic        block_done,
  input  logic        slip_link_pulse,
  input  logic        slip_ref_pulse,
  input  logic        slip_out_pulse,
  input  logic        overrun_pulse,
  output logic        irq
);

  // ADDRESSES
  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_CTRL          = 7'h01;
  localparam logic [6:0] ADDR_SOFT_RESET    = 7'h02;
  localparam logic [6:0] ADDR_STATUS        = 7'h03;
  localparam logic [6:0] ADDR_IRQ_STATUS    = 7'h04;
  localparam logic [6:0] ADDR_IRQ_ENABLE    = 7'h05;
  localparam logic [6:0] ADDR_MU_FRONT      = 7'h06;
  localparam logic [6:0] ADDR_MU_REAR       = 7'h07;
  localparam logic [6:0] ADDR_DELTA         = 7'h08;
  localparam logic [6:0] ADDR_WEIGHT_ADDR   = 7'h09;
  localparam logic [6:0] ADDR_WEIGHT_RE     = 7'h0A;
  localparam logic [6:0] ADDR_WEIGHT_IM     = 7'h0B;
  localparam logic [6:0] ADDR_COMMIT        = 7'h0C;
  localparam logic [6:0] ADDR_LATENCY       = 7'h0D;
  localparam logic [6:0] ADDR_BLOCK_CYCLES  = 7'h0E;
  localparam logic [6:0] ADDR_BLOCK_COUNT   = 7'h0F;
  localparam logic [6:0] ADDR_SLIP_LINK     = 7'h10;
  localparam logic [6:0] ADDR_SLIP_REF      = 7'h11;
  localparam logic [6:0] ADDR_SLIP_OUT      = 7'h12;
  localparam logic [6:0] ADDR_OVERRUN_COUNT = 7'h13;

  localparam logic [15:0] CHIP_ID = 16'hCA1F;

  // REQUEST CROSSING
  // The SPI side holds address and data until its next request. They are taken one cycle after
  // the toggle is seen, and a request that arrives during a weight access waits for its end.
  logic        toggle_synced;
  logic        toggle_previous;
  logic        primed;
  logic        detected;
  logic        request;
  logic        request_write;
  logic [6:0]  request_addr;
  logic [15:0] request_wdata;
  logic        waiting;              // weight access in flight

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_req_toggle),
    .q     (toggle_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed          <= 1'b0;
      toggle_previous <= 1'b0;
      detected        <= 1'b0;
    end else begin
      primed <= 1'b1;
      if (!primed || (!detected && !request && !waiting)) begin
        toggle_previous <= toggle_synced;
      end
      detected <= primed & ~detected & ~request & ~waiting & (toggle_synced != toggle_previous);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request       <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= 7'd0;
      request_wdata <= 16'd0;
    end else begin
      request <= detected;
      if (detected) begin
        request_write <= spi_req_write;
        request_addr  <= spi_req_addr;
        request_wdata <= spi_req_wdata;
      end
    end
  end

  // DECODE
  logic [3:0]  irq_enable;
  logic [6:0]  weight_addr;
  logic [15:0] weight_re;            // held until WEIGHT_IM is written
  logic        core_in_reset;
  logic        write_strobe;
  logic        read_strobe;
  logic        weight_read;
  logic        weight_write;
  logic        weight_valid;         // index names one of the 68 weights
  logic        weight_refused;

  assign core_in_reset  = in_reset[3] | clearing;
  assign write_strobe   = request & request_write;
  assign read_strobe    = request & ~request_write;
  assign weight_valid   = (weight_addr < 7'(WEIGHTS));
  assign weight_read    = read_strobe & (request_addr == ADDR_WEIGHT_RE || request_addr == ADDR_WEIGHT_IM);
  assign weight_write   = write_strobe & (request_addr == ADDR_WEIGHT_IM);
  assign weight_refused = weight_write & weight_valid & (commit_pending | core_in_reset);

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt      <= 1'b1;
      soft_reset <= 4'd0;
      irq_enable <= 4'd0;
      mu_front   <= MU_DEFAULT;
      mu_rear    <= MU_DEFAULT;
      delta      <= DELTA_DEFAULT;
      weight_re  <= 16'd0;
    end else if (write_strobe) begin
      case (request_addr)
        ADDR_CTRL:       adapt      <= request_wdata[0];
        ADDR_SOFT_RESET: soft_reset <= request_wdata[3:0];
        ADDR_IRQ_ENABLE: irq_enable <= request_wdata[3:0];
        ADDR_MU_FRONT:   mu_front   <= request_wdata;
        ADDR_MU_REAR:    mu_rear    <= request_wdata;
        ADDR_DELTA:      delta      <= request_wdata;
        ADDR_WEIGHT_RE:  weight_re  <= request_wdata;
        default:         ;
      endcase
    end
  end

  // WEIGHT ADDRESS
  // Every access to WEIGHT_IM moves the address on, also one that was refused or named no weight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_addr <= 7'd0;
    end else if (write_strobe && request_addr == ADDR_WEIGHT_ADDR) begin
      weight_addr <= request_wdata[6:0];
    end else if (request && request_addr == ADDR_WEIGHT_IM) begin
      weight_addr <= weight_addr + 7'd1;
    end
  end

  // WEIGHT ACCESS
  // A read while the core is in reset or clearing returns 0, and an access that is cut by a core
  // reset ends at once, because the sequencer will not answer it.
  logic weight_start;
  logic weight_imaginary;            // the read was of WEIGHT_IM
  logic weight_abort;

  assign weight_start = (weight_read & weight_valid & ~core_in_reset) |
                        (weight_write & weight_valid & ~commit_pending & ~core_in_reset);
  assign weight_abort = waiting & ~wt_ack & core_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting          <= 1'b0;
      wt_req           <= 1'b0;
      wt_we            <= 1'b0;
      wt_index         <= 7'd0;
      wt_wdata         <= 32'd0;
      weight_imaginary <= 1'b0;
    end else if (weight_start) begin
      waiting          <= 1'b1;
      wt_req           <= 1'b1;
      wt_we            <= request_write;
      wt_index         <= weight_addr;
      wt_wdata         <= {weight_re, request_wdata};
      weight_imaginary <= (request_addr == ADDR_WEIGHT_IM);
    end else if (wt_ack || weight_abort) begin
      waiting <= 1'b0;
      wt_req  <= 1'b0;
    end
  end

  // COMMIT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_req <= 1'b0;
    end else begin
      commit_req <= write_strobe & (request_addr == ADDR_COMMIT) & request_wdata[0];
    end
  end

  // COUNTERS
  // Each saturates at 0xFFFF and is held at zero while the domain it counts for is in reset.
  // A counter that is already zero is not loaded again, so that its clock gate stays closed
  // while the core is held in reset.
  logic [15:0] block_count;
  logic [15:0] slip_link;
  logic [15:0] slip_ref;
  logic [15:0] slip_out;
  logic [15:0] overrun_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count   <= 16'd0;
      slip_link     <= 16'd0;
      slip_ref      <= 16'd0;
      slip_out      <= 16'd0;
      overrun_count <= 16'd0;
    end else begin
      if (core_in_reset) begin
        if (block_count != 16'd0) begin
          block_count <= 16'd0;
        end
      end else if (block_done) begin
        block_count <= block_count + 16'd1;
      end

      if (in_reset[1] || core_in_reset) begin
        if (slip_link != 16'd0) begin
          slip_link <= 16'd0;
        end
      end else if (slip_link_pulse && slip_link != 16'hFFFF) begin
        slip_link <= slip_link + 16'd1;
      end

      if (in_reset[2] || core_in_reset) begin
        if (slip_ref != 16'd0) begin
          slip_ref <= 16'd0;
        end
      end else if (slip_ref_pulse && slip_ref != 16'hFFFF) begin
        slip_ref <= slip_ref + 16'd1;
      end

      if (in_reset[2] || core_in_reset) begin
        if (slip_out != 16'd0) begin
          slip_out <= 16'd0;
        end
      end else if (slip_out_pulse && slip_out != 16'hFFFF) begin
        slip_out <= slip_out + 16'd1;
      end

      if (core_in_reset) begin
        if (overrun_count != 16'd0) begin
          overrun_count <= 16'd0;
        end
      end else if (overrun_pulse && overrun_count != 16'hFFFF) begin
        overrun_count <= overrun_count + 16'd1;
      end
    end
  end

  // INTERRUPT
  // A new event wins over a clear of the same bit in the same cycle.
  logic [3:0] irq_status;
  logic [3:0] irq_events;
  logic [3:0] irq_clear;

  assign irq_events = {weight_refused,
                       slip_link_pulse | slip_ref_pulse | slip_out_pulse,
                       overrun_pulse,
                       commit_done};
  assign irq_clear  = (write_strobe && request_addr == ADDR_IRQ_STATUS) ? request_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // READ DATA
  // Held from one read to the next, so the SPI side may take it at any time before its data phase
  logic [15:0] read_value;
  logic [15:0] status;

  assign status = {10'd0, busy, commit_pending, core_in_reset, in_reset[2:0]};

  always_comb begin
    case (request_addr)
      ADDR_ID:            read_value = CHIP_ID;
      ADDR_CTRL:          read_value = {15'd0, adapt};
      ADDR_SOFT_RESET:    read_value = {12'd0, soft_reset};
      ADDR_STATUS:        read_value = status;
      ADDR_IRQ_STATUS:    read_value = {12'd0, irq_status};
      ADDR_IRQ_ENABLE:    read_value = {12'd0, irq_enable};
      ADDR_MU_FRONT:      read_value = mu_front;
      ADDR_MU_REAR:       read_value = mu_rear;
      ADDR_DELTA:         read_value = delta;
      ADDR_WEIGHT_ADDR:   read_value = {9'd0, weight_addr};
      ADDR_COMMIT:        read_value = {15'd0, commit_pending};
      ADDR_LATENCY:       read_value = latency;
      ADDR_BLOCK_CYCLES:  read_value = block_cycles;
      ADDR_BLOCK_COUNT:   read_value = block_count;
      ADDR_SLIP_LINK:     read_value = slip_link;
      ADDR_SLIP_REF:      read_value = slip_ref;
      ADDR_SLIP_OUT:      read_value = slip_out;
      ADDR_OVERRUN_COUNT: read_value = overrun_count;
      default:            read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_rdata <= 16'd0;
    end else if (waiting && wt_ack && !wt_we) begin
      spi_rdata <= weight_imaginary ? wt_rdata[15:0] : wt_rdata[31:16];
    end else if (weight_abort && !wt_we) begin
      spi_rdata <= 16'd0;
    end else if (read_strobe) begin
      spi_rdata <= read_value;
    end
  end

endmodule
