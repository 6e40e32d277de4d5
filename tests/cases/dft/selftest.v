module selftest (clk,
    spi_sck,
    codec_bclk,
    link_bclk,
    host_bclk,
    rst_n,
    test_mode,
    scan_en,
    scan_in,
    a,
    b,
    y,
    scan_out);
 input clk;
 input spi_sck;
 input codec_bclk;
 input link_bclk;
 input host_bclk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [0:0] scan_in;
 input a;
 input b;
 output y;
 output [0:0] scan_out;

 wire mclk;
 wire gclk;
 wire d0;
 wire d1;
 wire q0;
 wire q1;

 sg13g2_mux2_1 u_clock_mux (.A0(spi_sck),
    .A1(clk),
    .S(test_mode),
    .X(mclk));
 sg13g2_slgcp_1 u_gate (.GATE(b),
    .SCE(scan_en),
    .CLK(clk),
    .GCLK(gclk));
 sg13g2_and2_1 u_and (.A(a),
    .B(b),
    .X(d0));
 sg13g2_xor2_1 u_xor (.A(q0),
    .B(a),
    .X(d1));
 sg13g2_sdfrbpq_1 flop0 (.Q(q0),
    .CLK(mclk),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .D(d0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 flop1 (.Q(q1),
    .CLK(gclk),
    .RESET_B(rst_n),
    .SCD(q0),
    .D(d1),
    .SCE(scan_en));
 sg13g2_nor2_1 u_nor (.A(q1),
    .B(a),
    .Y(y));
 sg13g2_buf_1 u_out (.A(q1),
    .X(scan_out[0]));
endmodule
