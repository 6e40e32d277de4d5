// Link receiver whose bit clock is taken from the core clock at half its rate or less.
module slow_bit_clock (
  input  logic        clk,
  input  logic        bit_step,       // the bit clock toggles on this core clock edge
  input  logic        rst_n,
  input  logic        fsync,
  input  logic        sdin,
  output logic        valid,
  output logic [15:0] slot0,
  output logic [15:0] slot1
);

  logic bclk;

  always_ff @(posedge clk) begin
    if (bit_step) begin
      bclk <= ~bclk;
    end
  end

  // Both ends are reset from one request, as the reset control does for every crossing.
  `UNDER_TEST #(.DATA_SLOT(1)) u_rx (
    .bclk       (bclk),
    .rst_port_n (rst_n),
    .fsync      (fsync),
    .sdin       (sdin),
    .clk        (clk),
    .rst_xing_n (rst_n),
    .valid      (valid),
    .slot0      (slot0),
    .slot1      (slot1)
  );

endmodule
