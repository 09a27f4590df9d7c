module pfx_clocked_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  // asserts and releases on the second edge, so that every register and every macro write
  // enable sees the reset begin in the same cycle
  always_ff @(posedge clk) begin
    stage1 <= ~arst_n;
    stage2 <= stage1;
  end

  assign rst = stage2;

endmodule
