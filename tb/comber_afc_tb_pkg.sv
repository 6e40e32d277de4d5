`timescale 1ns/1ps

package comber_afc_tb_pkg;

  // REGISTER MAP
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

  localparam logic [15:0] ID_VALUE          = 16'hCA1F;
  localparam logic [15:0] CTRL_RESET        = 16'h0001;
  localparam logic [15:0] MU_RESET          = 16'h0400;
  localparam logic [15:0] DELTA_RESET       = 16'h0010;

  // STATUS and IRQ bits
  localparam int STATUS_CODEC_RST      = 0;
  localparam int STATUS_LINK_RST       = 1;
  localparam int STATUS_HOST_RST       = 2;
  localparam int STATUS_CORE_RST       = 3;
  localparam int STATUS_COMMIT_PENDING = 4;
  localparam int STATUS_BUSY           = 5;

  localparam int IRQ_COMMIT_DONE    = 0;
  localparam int IRQ_OVERRUN        = 1;
  localparam int IRQ_SLIP           = 2;
  localparam int IRQ_WEIGHT_REFUSED = 3;

  localparam int SOFT_CODEC = 0;
  localparam int SOFT_LINK  = 1;
  localparam int SOFT_HOST  = 2;
  localparam int SOFT_CORE  = 3;

  // SIZES
  localparam int WEIGHTS       = 68;
  localparam int FRAME_BITS    = 128;
  localparam int BLOCK_SAMPLES = 16;
  localparam int LATENCY_BOUND = 1024;  // core cycles, capture to transmit register
  localparam int LATENCY_SHARE = 880;   // core cycles, LATENCY register
  localparam int LATENCY_LOW   = 750;   // LATENCY of a block that did not wait
  localparam int LATENCY_HIGH  = 755;
  localparam int BLOCK_BOUND   = 14400; // core cycles, BLOCK_CYCLES register

  // SPI READ DATA
  // The crossing of the read data into spi_sck rests on the data being loaded within 25 core
  // cycles of edge 8, 21 before edge 16 at 20 MHz, so every read brings edge 16 20 cycles
  // early. A weight read is answered two cycles after it is issued in every state, so reads
  // while the auxiliary memory is busiest bring it 34 cycles early, which leaves 12 for the
  // request synchronizer, the decode, the answer and the load.
  localparam int READ_GUARD      = 20;  // core cycles before edge 16, every read
  localparam int READ_GUARD_BUSY = 34;

  // ERROR COUNT
  int errors = 0;

  // The simulator takes $realtime in an expression as whole nanoseconds, so it is copied
  // into a real first.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic string stamp();
    return $sformatf("%0.3f us", $realtime / 1000.0);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %s: %s", stamp(), message);
    else if (errors == 41)
      $display("ERROR: further errors are not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE at %s: %s", stamp(), message);
  endfunction

  // Slots that carry nothing get a pattern that is never zero, so that a receiver that
  // takes the wrong slot shows up in the outputs.
  function automatic logic [15:0] filler(int frame, int slot);
    logic [31:0] mix;
    mix = 32'(frame) * 32'd40503 + 32'(slot) * 32'd9973 + 32'h5A5A;
    return mix[23:8] | 16'h0101;
  endfunction

endpackage
