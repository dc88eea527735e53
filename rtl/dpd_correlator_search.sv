// Correlation magnitude of both lanes per lag and the running peak of the delay search.
module dpd_correlator_search (
  input  logic               clk,
  input  logic signed [34:0] a_re,
  input  logic signed [34:0] a_im,
  input  logic signed [34:0] b_re,
  input  logic signed [34:0] b_im,
  input  logic               compare,
  input  logic [4:0]         lag,
  output logic [4:0]         peak_lag,
  output logic [35:0]        peak
);

  // LANE MAGNITUDES
  // A lag's sums stay below 2^34 in magnitude, so each absolute value fits
  // 34 bits and the total 36.
  logic [33:0] abs_a_re;
  logic [33:0] abs_a_im;
  logic [33:0] abs_b_re;
  logic [33:0] abs_b_im;
  logic [34:0] mag_a;
  logic [34:0] mag_b;

  assign abs_a_re = 34'(a_re[34] ? -a_re : a_re);
  assign abs_a_im = 34'(a_im[34] ? -a_im : a_im);
  assign abs_b_re = 34'(b_re[34] ? -b_re : b_re);
  assign abs_b_im = 34'(b_im[34] ? -b_im : b_im);

  always_ff @(posedge clk) begin
    mag_a <= 35'(abs_a_re) + 35'(abs_a_im);
    mag_b <= 35'(abs_b_re) + 35'(abs_b_im);
  end

  // TOTAL
  logic [35:0] total;

  always_ff @(posedge clk) begin
    total <= 36'(mag_a) + 36'(mag_b);
  end

  // PEAK
  // Lags arrive in increasing order, so a strict comparison keeps the
  // smaller lag on a tie.
  always_ff @(posedge clk) begin
    if (compare && (lag == 5'd0 || total > peak)) begin
      peak <= total;
      peak_lag <= lag;
    end
  end

endmodule
