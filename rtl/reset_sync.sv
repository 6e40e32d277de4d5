// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic ready,            // release waits for this level
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= ready;
      stage2 <= stage1;
    end
  end

  // Bypass in test mode so that scan data never drives an asynchronous reset. The bypass is a
  // fixed cell because synthesis otherwise folds arst_n into the released path, and the raw reset
  // then reaches every register of the domain without the synchronizer.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (arst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
