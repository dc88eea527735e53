// One correlator lane with its sample streams, basis, operand selection, product and sum.
module dpd_correlator_lane #(
  parameter int TAPS = 2
) (
  input  logic               clk,
  input  logic               search,
  input  logic [31:0]        gain,
  input  logic [111:0]       rd_data,
  input  logic               f_load,
  input  logic               u_load,
  input  logic [2:0]         f_pick_next,
  input  logic [1:0]         u_pick,
  // verilator lint_off UNUSEDSIGNAL
  input  logic               history_clear,      // no history at TAPS = 1
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]         sel_j,
  input  logic [3:0]         sel_k,
  input  logic               sel_u,
  input  logic               acc_en,
  input  logic               acc_first,
  input  logic               entry_load,
  output logic signed [13:0] own_y_re,           // cross basis of the other lane
  output logic signed [13:0] own_y_im,
  output logic signed [14:0] own_q3_re,
  output logic signed [14:0] own_q3_im,
  input  logic signed [13:0] cross_y_re,
  input  logic signed [13:0] cross_y_im,
  input  logic signed [14:0] cross_q3_re,
  input  logic signed [14:0] cross_q3_im,
  output logic signed [34:0] acc_re,
  output logic signed [34:0] acc_im,
  output logic [63:0]        entry
);

  localparam int K = 3 * TAPS + 2;

  // SAMPLE STREAMS
  // Feedback words pass through a two-word window so that a search lag that
  // is not a multiple of four picks four samples across a word boundary.
  logic [95:0]  f_prev;
  logic [95:0]  f_cur;
  logic [191:0] f_window;
  logic [111:0] u_word;
  logic [23:0]  f_sample;
  logic [27:0]  u_sample;

  always_ff @(posedge clk) begin
    if (f_load) begin
      f_prev <= f_cur;
      f_cur <= rd_data[95:0];
    end
    if (u_load) begin
      u_word <= rd_data;
    end
  end

  // The sample is registered from the window as it stands after this edge,
  // which keeps the window multiplexers out of the gain multipliers' cycle.
  // With them in it, run route_j missed clk_half setup at SS by 18.3 ps.
  assign f_window = f_load ? {rd_data[95:0], f_cur} : {f_cur, f_prev};

  always_ff @(posedge clk) begin
    f_sample <= f_window[24 * f_pick_next +: 24];
  end

  assign u_sample = u_word[28 * u_pick +: 28];

  // GAIN
  // The search runs on y = 4 f, which unity gain gives exactly.
  logic signed [15:0] g_re;
  logic signed [16:0] g_dif;
  logic signed [16:0] g_sum;
  logic signed [15:0] gain_re;
  logic signed [15:0] gain_im;

  assign gain_re = search ? 16'sh4000 : gain[31:16];
  assign gain_im = search ? 16'sh0000 : gain[15:0];

  always_ff @(posedge clk) begin
    g_re <= gain_re;
    g_dif <= 17'(gain_im) - 17'(gain_re);
    g_sum <= 17'(gain_re) + 17'(gain_im);
  end

  // BASIS
  logic signed [13:0] y_re;
  logic signed [13:0] y_im;
  logic signed [14:0] q3_re;
  logic signed [14:0] q3_im;
  logic signed [15:0] q5_re;
  logic signed [15:0] q5_im;

  dpd_correlator_basis u_basis (
    .clk   (clk),
    .f     (f_sample),
    .g_re  (g_re),
    .g_dif (g_dif),
    .g_sum (g_sum),
    .y_re  (y_re),
    .y_im  (y_im),
    .q3_re (q3_re),
    .q3_im (q3_im),
    .q5_re (q5_re),
    .q5_im (q5_im)
  );

  assign own_y_re = y_re;
  assign own_y_im = y_im;
  assign own_q3_re = q3_re;
  assign own_q3_im = q3_im;

  // TAP HISTORY
  // Tap m holds the orders of sample i - m, cleared ahead of each pass.
  wire [89:0] tap [TAPS];

  assign tap[0] = {y_re, y_im, q3_re, q3_im, q5_re, q5_im};

  for (genvar m = 1; m < TAPS; m++) begin : g_history
    logic [89:0] held;

    always_ff @(posedge clk) begin
      if (history_clear) begin
        held <= '0;
      end else begin
        held <= tap[m - 1];
      end
    end

    assign tap[m] = held;
  end

  // OPERAND SELECTION
  logic signed [15:0] phi_re [K];
  logic signed [15:0] phi_im [K];
  logic signed [15:0] a_next_re;
  logic signed [15:0] a_next_im;
  logic signed [15:0] b_next_re;
  logic signed [15:0] b_next_im;

  always_comb begin
    for (int m = 0; m < TAPS; m++) begin
      phi_re[3 * m] = 16'($signed(tap[m][89:76]));
      phi_im[3 * m] = 16'($signed(tap[m][75:62]));
      phi_re[3 * m + 1] = 16'($signed(tap[m][61:47]));
      phi_im[3 * m + 1] = 16'($signed(tap[m][46:32]));
      phi_re[3 * m + 2] = $signed(tap[m][31:16]);
      phi_im[3 * m + 2] = $signed(tap[m][15:0]);
    end
    phi_re[3 * TAPS] = 16'(cross_y_re);
    phi_im[3 * TAPS] = 16'(cross_y_im);
    phi_re[3 * TAPS + 1] = 16'(cross_q3_re);
    phi_im[3 * TAPS + 1] = 16'(cross_q3_im);
  end

  always_comb begin
    a_next_re = '0;
    a_next_im = '0;
    b_next_re = 16'($signed(u_sample[27:14]));
    b_next_im = 16'($signed(u_sample[13:0]));
    for (int n = 0; n < K; n++) begin
      if (sel_j == 4'(n)) begin
        a_next_re = phi_re[n];
        a_next_im = phi_im[n];
      end
      if (!sel_u && sel_k == 4'(n)) begin
        b_next_re = phi_re[n];
        b_next_im = phi_im[n];
      end
    end
  end

  // The pre-adds of the three-multiplier product are taken here, where the
  // multiplexer leaves time, so that the product stage holds one multiply.
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [16:0] a_dif;
  logic signed [16:0] b_dif;
  logic signed [16:0] b_sum;

  always_ff @(posedge clk) begin
    a_re <= a_next_re;
    a_im <= a_next_im;
    b_re <= b_next_re;
    a_dif <= 17'(a_next_re) - 17'(a_next_im);
    b_dif <= 17'(b_next_im) - 17'(b_next_re);
    b_sum <= 17'(b_next_re) + 17'(b_next_im);
  end

  // PRODUCT conj(a) * b
  // Three multipliers: re = t1 + t4 and im = t1 + t2.
  logic signed [32:0] t1;
  logic signed [32:0] t2;
  logic signed [32:0] t4;

  always_ff @(posedge clk) begin
    t1 <= b_re * a_dif;
    t2 <= a_re * b_dif;
    t4 <= a_im * b_sum;
  end

  // ROUNDING
  // The search takes the exact product of 4 f and u, so two bits drop out
  // exactly. The accumulation rounds each product to Q.16.
  logic signed [33:0] s_re;
  logic signed [33:0] s_im;
  logic signed [26:0] r_re;
  logic signed [26:0] r_im;

  assign s_re = 34'(t1) + 34'(t4);
  assign s_im = 34'(t1) + 34'(t2);

  always_ff @(posedge clk) begin
    if (search) begin
      r_re <= 27'(s_re >>> 2);
      r_im <= 27'(s_im >>> 2);
    end else begin
      r_re <= 27'((s_re + 34'sd512) >>> 10);
      r_im <= 27'((s_im + 34'sd512) >>> 10);
    end
  end

  // ACCUMULATION
  // Entry sums stay within 2^30 in magnitude, so the 32-bit saturation of an
  // entry never acts and the low bits are taken as they are.
  always_ff @(posedge clk) begin
    if (acc_en) begin
      if (acc_first) begin
        acc_re <= 35'(r_re);
        acc_im <= 35'(r_im);
      end else begin
        acc_re <= acc_re + 35'(r_re);
        acc_im <= acc_im + 35'(r_im);
      end
    end
    if (entry_load) begin
      entry <= {acc_re[31:0], acc_im[31:0]};
    end
  end

endmodule
