// Two-flop synchronizer for levels from another clock domain.
module dpd_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  // The stages have no reset. After a reset of the receiving side they still
  // show the true level of the sending side, which the handshakes rely on.
  always_ff @(posedge clk) begin
    stage1_q <= d;
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
