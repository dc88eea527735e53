// Reset synchronizer with asynchronous assertion and synchronous release.
module dpd_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n,       // asynchronous, low active
  output logic sync_reset_n
);

  logic clear_n;
  logic stage1_q;
  logic stage2_q;

  // These flops have no scan twin, so shift mode holds their clear off.
  assign clear_n = reset_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign sync_reset_n = stage2_q;

endmodule
