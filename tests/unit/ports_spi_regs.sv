// Unit test of the SPI target and the register file.
`timescale 1ns/1ps

module ports_spi_regs;

  localparam real CLK_PERIOD = 8.68;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;
  logic rst_regs_n;
  logic test_mode;
  logic wrong;
  int   errors;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  reset_sync u_regs_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .ready     (1'b1),
    .test_mode (1'b0),
    .rst_n_out (rst_regs_n)
  );

  // DUT
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [15:0] req_wdata;
  logic [15:0] rdata;
  logic        adapt;
  logic [15:0] mu_front;
  logic [15:0] mu_rear;
  logic [15:0] delta;
  logic [3:0]  soft_reset;
  logic [3:0]  in_reset;
  logic        wt_req;
  logic        wt_we;
  logic [6:0]  wt_index;
  logic [31:0] wt_wdata;
  logic        wt_ack;
  logic [31:0] wt_rdata;
  logic        commit_req;
  logic        commit_pending;
  logic        commit_done;
  logic        clearing;
  logic        busy;
  logic [15:0] latency;
  logic [15:0] block_cycles;
  logic        block_done;
  logic        slip_link_pulse;
  logic        slip_ref_pulse;
  logic        slip_out_pulse;
  logic        overrun_pulse;
  logic        irq;

  spi_target u_spi (
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rdata      (rdata)
  );

  regs u_regs (
    .clk             (clk),
    .rst_n           (rst_regs_n),
    .spi_req_toggle  (req_toggle),
    .spi_req_write   (req_write),
    .spi_req_addr    (req_addr),
    .spi_req_wdata   (req_wdata),
    .spi_rdata       (rdata),
    .adapt           (adapt),
    .mu_front        (mu_front),
    .mu_rear         (mu_rear),
    .delta           (delta),
    .soft_reset      (soft_reset),
    .in_reset        (in_reset),
    .wt_req          (wt_req),
    .wt_we           (wt_we),
    .wt_index        (wt_index),
    .wt_wdata        (wt_wdata),
    .wt_ack          (wt_ack),
    .wt_rdata        (wt_rdata),
    .commit_req      (commit_req),
    .commit_pending  (commit_pending),
    .commit_done     (commit_done),
    .clearing        (clearing),
    .busy            (busy),
    .latency         (latency),
    .block_cycles    (block_cycles),
    .block_done      (block_done),
    .slip_link_pulse (slip_link_pulse),
    .slip_ref_pulse  (slip_ref_pulse),
    .slip_out_pulse  (slip_out_pulse),
    .overrun_pulse   (overrun_pulse),
    .irq             (irq)
  );

  // SEQUENCER STAND-IN
  // Serves weight accesses from a shadow set after a few cycles and counts commit requests.
  logic [31:0] shadow [68];
  int          serve_delay;
  logic        serving;
  int          weight_accesses;
  int          commits;

  initial begin
    wt_ack          = 1'b0;
    wt_rdata        = 32'd0;
    serving         = 1'b0;
    weight_accesses = 0;
    commits         = 0;
    for (int w = 0; w < 68; w++) begin
      shadow[w] = $urandom;
    end
  end

  always @(posedge clk) begin
    wt_ack <= 1'b0;
    if (commit_req) begin
      commits++;
    end
    if (wt_req && !serving && !wt_ack) begin
      serving     = 1'b1;
      serve_delay = 2 + $urandom % 8;
    end else if (serving) begin
      serve_delay--;
      if (serve_delay == 0) begin
        if (wt_index >= 68) begin
          $error("weight access at index %0d", wt_index);
          errors++;
        end else if (wt_we) begin
          shadow[wt_index] = wt_wdata;
        end else begin
          wt_rdata <= shadow[wt_index];
        end
        wt_ack  <= 1'b1;
        serving = 1'b0;
        weight_accesses++;
      end
    end
  end

  // SPI CONTROLLER
  real half_period;

  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] data, input int edges,
                              output logic [15:0] received);
    logic [31:0] out_bits;
    out_bits = {command, (command[7] ? data : 16'd0), 8'd0};
    received = 16'd0;
    spi_cs_n = 1'b0;
    spi_mosi = out_bits[31];
    #(half_period);
    for (int k = 1; k <= edges; k++) begin
      spi_sck = 1'b1;
      // a read's data bit 15 is sampled at edge 17, bit 0 at edge 32
      if (!command[7] && k >= 17 && k <= 32) begin
        received[32 - k] = spi_miso;
      end else if (spi_miso !== 1'b0) begin
        $error("spi_miso is %b at edge %0d outside the data phase", spi_miso, k);
        errors++;
      end
      #(half_period);
      spi_sck = 1'b0;
      if (k < 32) begin
        spi_mosi = command[7] ? out_bits[31 - k] : ((k < 8) ? command[7 - k] : $urandom);
      end
      #(half_period);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(100.0 + ($urandom % 100));
  endtask

  // Eight leading bits, then a whole write: a target that restarted after them would execute it
  task automatic spi_prefixed_write(input logic [7:0] prefix, input logic [23:0] frame);
    logic [31:0] out_bits;
    out_bits = {prefix, frame};
    spi_cs_n = 1'b0;
    spi_mosi = out_bits[31];
    #(half_period);
    for (int k = 1; k <= 32; k++) begin
      spi_sck = 1'b1;
      #(half_period);
      spi_sck = 1'b0;
      if (k < 32) begin
        spi_mosi = out_bits[31 - k];
      end
      #(half_period);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(100.0);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    spi_transfer({1'b1, address}, value, 24, unused);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    spi_transfer({1'b0, address}, 16'd0, 32, value);
  endtask

  task automatic check_register(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    read_register(address, value);
    if (value !== expected) begin
      $error("%s: register %h reads %h, expected %h", what, address, value, expected);
      errors++;
    end
  endtask

  task automatic pulse(ref logic signal, input int count);
    repeat (count) begin
      @(negedge clk);
      signal = 1'b1;
      @(negedge clk);
      signal = 1'b0;
    end
    @(negedge clk);
  endtask

  // SEQUENCE
  logic [15:0] value;
  logic [15:0] expected;
  logic [15:0] weight_re;
  logic [15:0] weight_im;

  initial begin
    wrong           = $test$plusargs("wrong");
    errors          = 0;
    half_period     = 25.0;
    test_mode       = 1'b0;
    spi_sck         = 1'b0;
    spi_cs_n        = 1'b1;
    spi_mosi        = 1'b0;
    in_reset        = 4'b0000;
    commit_pending  = 1'b0;
    commit_done     = 1'b0;
    clearing        = 1'b0;
    busy            = 1'b0;
    latency         = 16'h0312;
    block_cycles    = 16'h05DC;
    block_done      = 1'b0;
    slip_link_pulse = 1'b0;
    slip_ref_pulse  = 1'b0;
    slip_out_pulse  = 1'b0;
    overrun_pulse   = 1'b0;
    rst_n           = 1'b0;
    #200;
    rst_n = 1'b1;

    // first transfer right after reset is a write
    #(20.0);
    write_register(7'h06, 16'h1234);
    check_register(7'h06, 16'h1234, "first write after reset");
    expected = wrong ? 16'hCA1E : 16'hCA1F;
    check_register(7'h00, expected, "ID");

    // reset values
    rst_n = 1'b0;
    #100;
    if (rst_regs_n !== 1'b0) begin
      $error("register reset is %b while rst_n is low", rst_regs_n);
      errors++;
    end
    rst_n = 1'b1;
    #50;
    if (rst_regs_n !== (wrong ? 1'b0 : 1'b1)) begin
      $error("register reset is %b after the release", rst_regs_n);
      errors++;
    end
    check_register(7'h01, 16'h0001, "CTRL reset");
    check_register(7'h02, 16'h0000, "SOFT_RESET reset");
    check_register(7'h04, 16'h0000, "IRQ_STATUS reset");
    check_register(7'h05, 16'h0000, "IRQ_ENABLE reset");
    check_register(7'h06, comber_pkg::MU_DEFAULT, "MU_FRONT reset");
    check_register(7'h07, comber_pkg::MU_DEFAULT, "MU_REAR reset");
    check_register(7'h08, comber_pkg::DELTA_DEFAULT, "DELTA reset");
    check_register(7'h09, 16'h0000, "WEIGHT_ADDR reset");
    check_register(7'h0C, 16'h0000, "COMMIT reset");
    check_register(7'h0F, 16'h0000, "BLOCK_COUNT reset");

    // rst_n released in the middle of a write: that transfer is ignored to its end
    fork
      write_register(7'h07, 16'hBEEF);
      begin
        #(7.0 * 2.0 * half_period);
        rst_n = 1'b0;
        #(3.0 * half_period);
        rst_n = 1'b1;
      end
    join
    check_register(7'h07, comber_pkg::MU_DEFAULT, "write cut by reset");
    fork
      spi_prefixed_write(8'hFF, {1'b1, 7'h07, 16'hBEEF});
      begin
        // released between edges 8 and 9
        #(6.0 * half_period);
        rst_n = 1'b0;
        #(10.0 * half_period);
        rst_n = 1'b1;
      end
    join
    check_register(7'h07, comber_pkg::MU_DEFAULT, "whole write after a reset in mid-transfer");

    // spi_cs_n falls while rst_n is low and every edge comes after the release
    rst_n = 1'b0;
    #(half_period);
    fork
      write_register(7'h07, 16'hBEEF);
      begin
        #(half_period / 2.0);
        rst_n = 1'b1;
      end
    join
    check_register(7'h07, comber_pkg::MU_DEFAULT, "write that started while rst_n was low");
    write_register(7'h07, 16'h4321);
    check_register(7'h07, 16'h4321, "write after a cut transfer");

    // a write cut short by spi_cs_n does nothing, extra clocks after a write do nothing
    spi_transfer({1'b1, 7'h08}, 16'h7777, 23, value);
    check_register(7'h08, comber_pkg::DELTA_DEFAULT, "write of 23 clocks");
    spi_transfer({1'b1, 7'h08}, 16'h6666, 40, value);
    check_register(7'h08, 16'h6666, "write with extra clocks");

    // a read cut short in its data phase leaves spi_miso low
    spi_transfer({1'b0, 7'h08}, 16'd0, 18, value);
    if (spi_miso !== 1'b0) begin
      $error("spi_miso is %b after a read cut at edge 18 (data %h)", spi_miso, value);
      errors++;
    end

    // read-write registers at random values and a slower clock
    half_period = 40.0;
    for (int round = 0; round < 4; round++) begin
      logic [15:0] ctrl_value;
      logic [15:0] soft_value;
      logic [15:0] enable_value;
      logic [15:0] mu_value;
      ctrl_value   = $urandom;
      soft_value   = $urandom;
      enable_value = $urandom;
      mu_value     = $urandom;
      write_register(7'h01, ctrl_value);
      write_register(7'h02, soft_value);
      write_register(7'h05, enable_value);
      write_register(7'h07, mu_value);
      check_register(7'h01, {15'd0, ctrl_value[0]}, "CTRL");
      check_register(7'h02, {12'd0, soft_value[3:0]}, "SOFT_RESET");
      check_register(7'h05, {12'd0, enable_value[3:0]}, "IRQ_ENABLE");
      check_register(7'h07, mu_value, "MU_REAR");
      if (adapt !== ctrl_value[0] || soft_reset !== soft_value[3:0] || mu_rear !== mu_value) begin
        $error("control outputs do not follow the registers");
        errors++;
      end
    end
    half_period = 25.0;
    write_register(7'h02, 16'h0000);
    write_register(7'h05, 16'h0000);

    // read-only registers ignore writes, unlisted addresses read 0
    write_register(7'h00, 16'h0000);
    write_register(7'h0D, 16'hFFFF);
    write_register(7'h20, 16'hFFFF);
    check_register(7'h00, 16'hCA1F, "ID after write");
    check_register(7'h0D, 16'h0312, "LATENCY");
    check_register(7'h0E, 16'h05DC, "BLOCK_CYCLES");
    check_register(7'h20, 16'h0000, "unlisted address");
    check_register(7'h7F, 16'h0000, "unlisted address");

    // status
    in_reset       = 4'b0101;
    busy           = 1'b1;
    commit_pending = 1'b1;
    check_register(7'h03, 16'h0035, "STATUS");
    in_reset       = 4'b0000;
    clearing       = 1'b1;
    busy           = 1'b0;
    commit_pending = 1'b0;
    check_register(7'h03, 16'h0008, "STATUS while clearing");
    clearing = 1'b0;

    // interrupt: each source sets its bit, write one to clear
    write_register(7'h05, 16'h000F);
    pulse(commit_done, 1);
    pulse(overrun_pulse, 1);
    pulse(slip_ref_pulse, 1);
    #100;
    check_register(7'h04, 16'h0007, "IRQ_STATUS after events");
    if (irq !== 1'b1) begin
      $error("irq is not raised");
      errors++;
    end
    write_register(7'h04, 16'h0005);
    check_register(7'h04, 16'h0002, "IRQ_STATUS after clear");
    write_register(7'h05, 16'h0001);
    #100;
    if (irq !== 1'b0) begin
      $error("irq is raised for a masked bit");
      errors++;
    end
    write_register(7'h04, 16'h000F);
    write_register(7'h05, 16'h0000);

    // counters count, saturate and clear with their domain
    pulse(block_done, 3);
    pulse(slip_link_pulse, 5);
    pulse(slip_out_pulse, 2);
    pulse(overrun_pulse, 4);
    check_register(7'h0F, 16'd3, "BLOCK_COUNT");
    check_register(7'h10, 16'd5, "SLIP_LINK");
    check_register(7'h11, 16'd1, "SLIP_REF");
    check_register(7'h12, 16'd2, "SLIP_OUT");
    check_register(7'h13, 16'd5, "OVERRUN_COUNT");
    in_reset = 4'b0100;
    #100;
    in_reset = 4'b0000;
    check_register(7'h10, 16'd5, "SLIP_LINK after host reset");
    check_register(7'h11, 16'd0, "SLIP_REF after host reset");
    check_register(7'h12, 16'd0, "SLIP_OUT after host reset");
    @(negedge clk);
    slip_link_pulse = 1'b1;
    repeat (70000) @(negedge clk);
    slip_link_pulse = 1'b0;
    check_register(7'h10, 16'hFFFF, "SLIP_LINK saturated");
    in_reset = 4'b1000;
    #100;
    in_reset = 4'b0000;
    check_register(7'h10, 16'd0, "SLIP_LINK after core reset");
    check_register(7'h13, 16'd0, "OVERRUN_COUNT after core reset");
    check_register(7'h0F, 16'd0, "BLOCK_COUNT after core reset");
    write_register(7'h04, 16'h000F);

    // weights: write a run, read it back, IM moves the address on
    write_register(7'h09, 16'd10);
    for (int w = 10; w < 14; w++) begin
      weight_re = $urandom;
      weight_im = $urandom;
      write_register(7'h0A, weight_re);
      write_register(7'h0B, weight_im);
      if (shadow[w] !== {weight_re, weight_im}) begin
        $error("weight %0d holds %h, expected %h", w, shadow[w], {weight_re, weight_im});
        errors++;
      end
    end
    check_register(7'h09, 16'd14, "WEIGHT_ADDR after writes");
    write_register(7'h09, 16'd12);
    check_register(7'h0A, shadow[12][31:16], "WEIGHT_RE read");
    check_register(7'h09, 16'd12, "WEIGHT_ADDR after RE read");
    check_register(7'h0B, shadow[12][15:0], "WEIGHT_IM read");
    check_register(7'h0B, shadow[13][15:0], "WEIGHT_IM read");
    check_register(7'h09, 16'd14, "WEIGHT_ADDR after IM reads");

    // refused while a commit is pending and while clearing, nothing beyond index 67
    expected = shadow[14][15:0];
    commit_pending = 1'b1;
    write_register(7'h0B, 16'h5555);
    commit_pending = 1'b0;
    if (shadow[14][15:0] !== expected) begin
      $error("weight written while a commit is pending");
      errors++;
    end
    check_register(7'h04, 16'h0008, "WEIGHT_REFUSED");
    write_register(7'h04, 16'h0008);
    clearing = 1'b1;
    write_register(7'h0B, 16'h5555);
    check_register(7'h0B, 16'h0000, "WEIGHT_IM read while clearing");
    clearing = 1'b0;
    check_register(7'h04, 16'h0008, "WEIGHT_REFUSED while clearing");
    write_register(7'h04, 16'h0008);
    write_register(7'h09, 16'd200);
    check_register(7'h09, 16'd72, "WEIGHT_ADDR mod 128");
    write_register(7'h0B, 16'h1111);
    check_register(7'h0B, 16'h0000, "WEIGHT_IM beyond 67");
    check_register(7'h04, 16'h0000, "no refusal beyond 67");
    write_register(7'h09, 16'd127);
    write_register(7'h0B, 16'h1111);
    check_register(7'h09, 16'd0, "WEIGHT_ADDR wraps");

    // commit
    value = commits;
    write_register(7'h0C, 16'h0001);
    write_register(7'h0C, 16'h0000);
    if (commits != value + 1) begin
      $error("%0d commit requests, expected %0d", commits, value + 1);
      errors++;
    end
    commit_pending = 1'b1;
    check_register(7'h0C, 16'h0001, "COMMIT while pending");
    commit_pending = 1'b0;

    // in test mode spi_cs_n high clears nothing, so the SPI side shifts on every clock
    test_mode = 1'b1;
    value     = req_toggle;
    for (int k = 0; k < 8; k++) begin
      spi_mosi = 1'b0;
      #(half_period) spi_sck = 1'b1;
      #(half_period) spi_sck = 1'b0;
    end
    if (req_toggle === value) begin
      $error("no request from eight clocks in test mode");
      errors++;
    end
    test_mode = 1'b0;

    if (errors == 0 && weight_accesses == 7) begin
      $display("PASS");
    end else begin
      $error("FAIL with %0d errors and %0d weight accesses", errors, weight_accesses);
    end
    $finish;
  end

endmodule
