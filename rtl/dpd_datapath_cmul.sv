// Complex product of a gain and a Booth-coded sample in three pipeline stages.
module dpd_datapath_cmul (
  input  logic               clk,
  input  logic        [31:0] gain,       // {I, Q}, 16-bit parts
  input  logic        [17:0] booth_i,    // six radix-4 digits {neg, two, one} of the sample's I
  input  logic        [17:0] booth_q,
  output logic signed [28:0] product_i,
  output logic signed [28:0] product_q
);

  // E5 DIGIT PRODUCTS

  // Each 16 x 12 product is formed as two 16 x 6 halves of three Booth rows,
  // low digits 0 to 2 and high digits 3 to 5, weighted 1 and 64.
  logic signed [21:0] ii_high;
  logic signed [21:0] ii_low;
  logic signed [21:0] qq_high;
  logic signed [21:0] qq_low;
  logic signed [21:0] iq_high;
  logic signed [21:0] iq_low;
  logic signed [21:0] qi_high;
  logic signed [21:0] qi_low;

  always_ff @(posedge clk) begin
    ii_high <= booth_product(gain[31:16], booth_i[17:9]);
    ii_low <= booth_product(gain[31:16], booth_i[8:0]);
    qq_high <= booth_product(gain[15:0], booth_q[17:9]);
    qq_low <= booth_product(gain[15:0], booth_q[8:0]);
    iq_high <= booth_product(gain[31:16], booth_q[17:9]);
    iq_low <= booth_product(gain[31:16], booth_q[8:0]);
    qi_high <= booth_product(gain[15:0], booth_i[17:9]);
    qi_low <= booth_product(gain[15:0], booth_i[8:0]);
  end

  // E6 REAL AND IMAGINARY HALVES

  logic signed [22:0] real_high;
  logic signed [22:0] real_low;
  logic signed [22:0] imag_high;
  logic signed [22:0] imag_low;

  always_ff @(posedge clk) begin
    real_high <= 23'(ii_high) - 23'(qq_high);
    real_low <= 23'(ii_low) - 23'(qq_low);
    imag_high <= 23'(iq_high) + 23'(qi_high);
    imag_low <= 23'(iq_low) + 23'(qi_low);
  end

  // E7 PRODUCT

  always_ff @(posedge clk) begin
    product_i <= (29'(real_high) <<< 6) + 29'(real_low);
    product_q <= (29'(imag_high) <<< 6) + 29'(imag_low);
  end

  // Three radix-4 rows of a 16-bit multiplicand. A negative row is the
  // inverted magnitude plus one at its lowest bit. The sign bit of each row
  // is inverted and the rows' -2^16 weights are folded into one constant
  // (21 * 2^16), so no row needs sign extension.
  function automatic logic signed [21:0] booth_product(input logic [15:0] multiplicand, input logic [8:0] digits);
    logic [16:0] extended;
    logic [16:0] magnitude;
    logic [16:0] row;
    logic [21:0] total;

    extended = {multiplicand[15], multiplicand};
    total = 22'(-(21 << 16));
    for (int j = 0; j < 3; j++) begin
      magnitude = (digits[3*j] ? extended : 17'd0) | (digits[3*j+1] ? {extended[15:0], 1'b0} : 17'd0);
      row = magnitude ^ {17{digits[3*j+2]}};
      total = total + (22'({~row[16], row[15:0]}) << (2*j)) + (22'(digits[3*j+2]) << (2*j));
    end
    booth_product = total;
  endfunction

endmodule
