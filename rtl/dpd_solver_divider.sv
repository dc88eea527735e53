// Sequential divider for one part of a solver quotient, sat(div(x * 2^s, d), 32), shared by both branches in turn.
module dpd_solver_divider #(
  parameter int STEP_BITS = 2
) (
  input  logic               clk,
  input  logic               load,
  input  logic               step,
  input  logic               shift20,     // s = 20 when set, else 24
  input  logic signed [47:0] dividend,
  input  logic        [31:0] divisor,
  output logic signed [31:0] quotient
);

  // Each register has a second stage that holds the other branch; the two swap every cycle.
  logic        negative;
  logic        overflow;
  logic [31:0] remainder;
  logic [31:0] bits;                      // dividend bits still to enter, then quotient bits
  logic        negative_other;
  logic        overflow_other;
  logic [31:0] remainder_other;
  logic [31:0] bits_other;

  logic [47:0] magnitude;
  logic [47:0] high;
  logic [31:0] low;
  logic [31:0] next_remainder;
  logic [31:0] next_bits;
  logic [32:0] trial;

  // DIVIDEND SPLIT
  // The quotient fits 32 bits exactly when the part above bit 31 of x * 2^s is below d.
  always_comb begin
    magnitude = dividend[47] ? 48'(-dividend) : 48'(dividend);
    if (shift20) begin
      high = magnitude >> 12;
      low  = {magnitude[11:0], 20'b0};
    end else begin
      high = magnitude >> 8;
      low  = {magnitude[7:0], 24'b0};
    end
  end

  // RESTORING STEPS
  always_comb begin
    next_remainder = remainder;
    next_bits      = bits;
    for (int n = 0; n < STEP_BITS; n++) begin
      trial = {next_remainder, next_bits[31]};
      if (trial >= {1'b0, divisor}) begin
        trial = trial - {1'b0, divisor};
        next_bits = {next_bits[30:0], 1'b1};
      end else begin
        next_bits = {next_bits[30:0], 1'b0};
      end
      next_remainder = trial[31:0];
    end
  end

  always_ff @(posedge clk) begin
    negative  <= negative_other;
    overflow  <= overflow_other;
    remainder <= remainder_other;
    bits      <= bits_other;

    negative_other  <= negative;
    overflow_other  <= overflow;
    remainder_other <= remainder;
    bits_other      <= bits;
    if (load) begin
      negative_other  <= dividend[47];
      overflow_other  <= high >= {16'b0, divisor};
      remainder_other <= high[31:0];
      bits_other      <= low;
    end else if (step) begin
      remainder_other <= next_remainder;
      bits_other      <= next_bits;
    end
  end

  // SIGN AND SATURATION
  always_comb begin
    if (negative) begin
      if (overflow || bits > 32'h8000_0000)
        quotient = 32'sh8000_0000;
      else
        quotient = -$signed(bits);
    end else begin
      if (overflow || bits[31])
        quotient = 32'sh7fff_ffff;
      else
        quotient = $signed(bits);
    end
  end

endmodule
