// Unit test of the cell wrappers and the pads.
`timescale 1ns/1ps

module ports_wrappers;

  logic wrong;
  int   errors;

  task automatic expect_value(input logic actual, input logic expected, input string what);
    if (actual !== (wrong ? ~expected : expected)) begin
      $error("%s is %b, expected %b", what, actual, expected);
      errors++;
    end
  endtask

  // CLOCK MUX AND CLOCK GATE
  logic clk_func;
  logic clk_test;
  logic select;
  logic clk_out;
  logic enable;
  logic scan_en;
  logic gclk;

  clock_mux u_clock_mux (.clk_func(clk_func), .clk_test(clk_test), .select(select), .clk_out(clk_out));
  clock_gate u_clock_gate (.clk(clk_func), .enable(enable), .scan_en(scan_en), .gclk(gclk));

  // RESET SYNCHRONIZER AND BIT SYNCHRONIZER
  logic arst_n;
  logic ready;
  logic test_mode;
  logic rst_n_out;
  logic d;
  logic q;

  reset_sync u_reset_sync (.clk(clk_func), .arst_n(arst_n), .ready(ready), .test_mode(test_mode), .rst_n_out(rst_n_out));
  sync_bit u_sync_bit (.clk(clk_func), .rst_n(arst_n), .d(d), .q(q));

  // SET AND RESET FLOP
  logic set_n;
  logic reset_n;
  logic flop_d;
  logic flop_q;

  set_reset_flop u_flop (.clk(clk_func), .set_n(set_n), .reset_n(reset_n), .d(flop_d), .q(flop_q));

  // PADS
  logic pad_in_value;
  wire  pad_p2c;
  logic pad_c2p;
  wire  pad_out_value;

  pad_in u_pad_in (.pad(pad_in_value), .p2c(pad_p2c));
  pad_out u_pad_out (.c2p(pad_c2p), .pad(pad_out_value));
  pad_vdd u_pad_vdd ();
  pad_vss u_pad_vss ();
  pad_iovdd u_pad_iovdd ();
  pad_iovss u_pad_iovss ();

  task automatic tick();
    #5 clk_func = 1'b1;
    #5 clk_func = 1'b0;
  endtask

  initial begin
    wrong     = $test$plusargs("wrong");
    errors    = 0;
    clk_func  = 1'b0;
    clk_test  = 1'b0;
    select    = 1'b0;
    enable    = 1'b0;
    scan_en   = 1'b0;
    arst_n    = 1'b0;
    ready     = 1'b0;
    test_mode = 1'b0;
    d         = 1'b0;
    set_n     = 1'b1;
    reset_n   = 1'b0;
    flop_d    = 1'b0;
    #1;

    // mux follows its select
    clk_func = 1'b1;
    #1 expect_value(clk_out, 1'b1, "mux output on the functional clock");
    select = 1'b1;
    #1 expect_value(clk_out, 1'b0, "mux output on the test clock");
    clk_test = 1'b1;
    #1 expect_value(clk_out, 1'b1, "mux output on the test clock");
    clk_func = 1'b0;
    clk_test = 1'b0;
    select   = 1'b0;

    // gate passes no pulse while disabled, one while enabled or in scan shift
    #1 clk_func = 1'b1;
    #1 expect_value(gclk, 1'b0, "gated clock while disabled");
    clk_func = 1'b0;
    enable = 1'b1;
    #1 clk_func = 1'b1;
    #1 expect_value(gclk, 1'b1, "gated clock while enabled");
    enable = 1'b0;
    #1 expect_value(gclk, 1'b1, "gated clock held in its high phase");
    clk_func = 1'b0;
    scan_en = 1'b1;
    #1 clk_func = 1'b1;
    #1 expect_value(gclk, 1'b1, "gated clock in scan shift");
    clk_func = 1'b0;
    scan_en = 1'b0;

    // reset held until ready, released after two edges, asserted at once, bypassed in test mode
    #1 expect_value(rst_n_out, 1'b0, "reset output in reset");
    arst_n = 1'b1;
    tick();
    tick();
    expect_value(rst_n_out, 1'b0, "reset output before ready");
    ready = 1'b1;
    tick();
    expect_value(rst_n_out, 1'b0, "reset output after one edge");
    tick();
    expect_value(rst_n_out, 1'b1, "reset output after two edges");
    arst_n = 1'b0;
    #1 expect_value(rst_n_out, 1'b0, "reset output at assertion");
    test_mode = 1'b1;
    arst_n = 1'b1;
    #1 expect_value(rst_n_out, 1'b1, "reset output in test mode");
    test_mode = 1'b0;
    tick();
    tick();

    // bit synchronizer takes two edges
    d = 1'b1;
    tick();
    expect_value(q, 1'b0, "synchronizer after one edge");
    tick();
    expect_value(q, 1'b1, "synchronizer after two edges");

    // set and reset flop
    #1 expect_value(flop_q, 1'b0, "flop in reset");
    reset_n = 1'b1;
    set_n = 1'b0;
    #1 expect_value(flop_q, 1'b1, "flop set");
    set_n = 1'b1;
    tick();
    expect_value(flop_q, 1'b0, "flop loads its data");
    flop_d = 1'b1;
    tick();
    expect_value(flop_q, 1'b1, "flop loads its data");

    // pads pass their value
    pad_in_value = 1'b1;
    pad_c2p = 1'b0;
    #1 expect_value(pad_p2c, 1'b1, "input pad");
    expect_value(pad_out_value, 1'b0, "output pad");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
