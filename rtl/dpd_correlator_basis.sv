// Feedback normalisation and the odd-order basis values of one sample per cycle.
module dpd_correlator_basis (
  input  logic               clk,
  input  logic [23:0]        f,                  // {I, Q}, 12-bit parts
  input  logic signed [15:0] g_re,               // Q2.14
  input  logic signed [16:0] g_dif,              // g_im - g_re
  input  logic signed [16:0] g_sum,              // g_re + g_im
  output logic signed [13:0] y_re,
  output logic signed [13:0] y_im,
  output logic signed [14:0] q3_re,
  output logic signed [14:0] q3_im,
  output logic signed [15:0] q5_re,
  output logic signed [15:0] q5_im
);

  logic signed [11:0] f_re;
  logic signed [11:0] f_im;
  logic signed [12:0] f_sum;

  assign f_re = f[23:12];
  assign f_im = f[11:0];
  assign f_sum = 13'(f_re) + 13'(f_im);

  // GAIN PRODUCTS
  // Three multipliers: re = t1 - t3 and im = t1 + t2.
  logic signed [28:0] t1;
  logic signed [28:0] t2;
  logic signed [28:0] t3;

  always_ff @(posedge clk) begin
    t1 <= g_re * f_sum;
    t2 <= f_re * g_dif;
    t3 <= f_im * g_sum;
  end

  // ROUND AND SATURATE TO 14 BITS
  logic signed [17:0] r_re;
  logic signed [17:0] r_im;
  logic signed [13:0] y2_re;
  logic signed [13:0] y2_im;

  assign r_re = 18'((30'(t1) - 30'(t3) + 30'sd2048) >>> 12);
  assign r_im = 18'((30'(t1) + 30'(t2) + 30'sd2048) >>> 12);

  always_ff @(posedge clk) begin
    if (r_re > 18'sd8191) begin
      y2_re <= 14'sd8191;
    end else if (r_re < -18'sd8192) begin
      y2_re <= -14'sd8192;
    end else begin
      y2_re <= r_re[13:0];
    end
    if (r_im > 18'sd8191) begin
      y2_im <= 14'sd8191;
    end else if (r_im < -18'sd8192) begin
      y2_im <= -14'sd8192;
    end else begin
      y2_im <= r_im[13:0];
    end
  end

  // SQUARES
  logic [26:0]        sq_re;
  logic [26:0]        sq_im;
  logic [26:0]        s_re;
  logic [26:0]        s_im;
  logic signed [13:0] y3_re;
  logic signed [13:0] y3_im;

  dpd_correlator_square #(
    .WIDTH (14)
  ) u_square_re (
    .x      (y2_re),
    .square (sq_re)
  );

  dpd_correlator_square #(
    .WIDTH (14)
  ) u_square_im (
    .x      (y2_im),
    .square (sq_im)
  );

  always_ff @(posedge clk) begin
    s_re <= sq_re;
    s_im <= sq_im;
    y3_re <= y2_re;
    y3_im <= y2_im;
  end

  // POWER
  logic [14:0]        a4;                          // at most 2^14
  logic signed [13:0] y4_re;
  logic signed [13:0] y4_im;

  always_ff @(posedge clk) begin
    a4 <= 15'((s_re + s_im + 28'd4096) >> 13);
    y4_re <= y3_re;
    y4_im <= y3_im;
  end

  // SQUARED POWER AND THIRD ORDER
  logic [30:0]        sq_a;
  logic [15:0]        a5;                          // at most 2^15
  logic signed [14:0] q3_5_re;
  logic signed [14:0] q3_5_im;
  logic signed [13:0] y5_re;
  logic signed [13:0] y5_im;

  dpd_correlator_square #(
    .WIDTH (16)
  ) u_square_a (
    .x      ({1'b0, a4}),
    .square (sq_a)
  );

  always_ff @(posedge clk) begin
    a5 <= 16'((sq_a + 31'd4096) >> 13);
    q3_5_re <= 15'((30'(y4_re) * $signed({15'd0, a4}) + 30'sd4096) >>> 13);
    q3_5_im <= 15'((30'(y4_im) * $signed({15'd0, a4}) + 30'sd4096) >>> 13);
    y5_re <= y4_re;
    y5_im <= y4_im;
  end

  // FIFTH ORDER
  always_ff @(posedge clk) begin
    q5_re <= 16'((31'(y5_re) * $signed({15'd0, a5}) + 31'sd4096) >>> 13);
    q5_im <= 16'((31'(y5_im) * $signed({15'd0, a5}) + 31'sd4096) >>> 13);
    q3_re <= q3_5_re;
    q3_im <= q3_5_im;
    y_re <= y5_re;
    y_im <= y5_im;
  end

endmodule
