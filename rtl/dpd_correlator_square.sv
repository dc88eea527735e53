// Square of a signed value with every cross product formed once.
module dpd_correlator_square #(
  parameter int WIDTH = 14
) (
  input  logic signed [WIDTH-1:0] x,
  output logic [2*WIDTH-2:0]      square
);

  localparam int OUT = 2 * WIDTH - 1;

  logic [OUT-1:0] positive;
  logic [OUT-1:0] negative;

  // Bit i alone weighs 4^i and a pair i < j of magnitude bits 2^(i+j+1).
  // The pairs with the sign bit weigh negative and are taken off at the end.
  always_comb begin
    positive = '0;
    for (int i = 0; i < WIDTH; i++) begin
      positive = positive + (OUT'(x[i]) << (2 * i));
      for (int j = 0; j < WIDTH - 1; j++) begin
        if (j > i) begin
          positive = positive + (OUT'(x[i] & x[j]) << (i + j + 1));
        end
      end
    end
  end

  assign negative = x[WIDTH-1] ? OUT'(x[WIDTH-2:0]) << WIDTH : '0;
  assign square = positive - negative;

endmodule
