// Arithmetic of the solver, one datapath that serves branch A and branch B on alternate cycles.
module dpd_solver_lane #(
  parameter int STEP_BITS = 2
) (
  input  logic        clk_solve,

  // CONFIGURATION
  input  logic [31:0] diag_load,
  input  logic [31:0] pivot_floor,
  input  logic [3:0]  mu,

  // OPERANDS OF THE BRANCH IN TURN
  input  logic [63:0] cov_rdata,
  input  logic [23:0] wsel_re,
  input  logic [23:0] wsel_im,

  // ARITHMETIC CONTROL
  input  logic        ld_nb,
  input  logic        ld_op,
  input  logic        op_dmode,
  input  logic [1:0]  acc_mode,           // 0 plain, 1 conjugate, 2 diagonal with load
  input  logic        ld_dreg_mem,
  input  logic        ld_dreg_acc,
  input  logic        mul_a_im,
  input  logic [1:0]  mul_b_sel,          // 0 opb re, 1 opb im, 2 c, 3 c squared
  input  logic [6:0]  c_val,
  input  logic [1:0]  part_op,            // 0 hold, 1 load, 2 add, 3 subtract
  input  logic [2:0]  acc_re_op,
  input  logic [2:0]  acc_im_op,
  input  logic        div_load,
  input  logic        div_step,
  input  logic        div_z,
  input  logic        ld_opa_w,
  input  logic        ld_opb_w,

  // RESULTS OF THE BRANCH IN TURN
  output logic        pivot_bad,
  output logic [31:0] v_re,
  output logic [31:0] v_im,
  output logic [31:0] d_value,
  output logic [63:0] quotient,
  output logic [63:0] z_value,
  output logic [63:0] wn_value,
  output logic [31:0] gain,
  output logic [23:0] weight_re,
  output logic [23:0] weight_im
);

  localparam logic [2:0] ACC_INIT  = 3'd1;
  localparam logic [2:0] ACC_SUB24 = 3'd2;
  localparam logic [2:0] ACC_BASE7 = 3'd3;

  // SATURATION HELPERS
  function automatic logic signed [31:0] sat32(input logic signed [47:0] x);
    if (x > 48'sh0000_7fff_ffff)
      sat32 = 32'sh7fff_ffff;
    else if (x < -48'sh0000_8000_0000)
      sat32 = 32'sh8000_0000;
    else
      sat32 = x[31:0];
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [47:0] x);
    if (x > 48'sh0000_007f_ffff)
      sat24 = 24'sh7f_ffff;
    else if (x < -48'sh0000_0080_0000)
      sat24 = 24'sh80_0000;
    else
      sat24 = x[23:0];
  endfunction

  function automatic logic signed [15:0] gain16(input logic signed [47:0] x);
    logic signed [47:0] r;
    r = (x + 48'sd32) >>> 6;
    if (r > 48'sd32767)
      gain16 = 16'sh7fff;
    else if (r < -48'sd32768)
      gain16 = 16'sh8000;
    else
      gain16 = r[15:0];
  endfunction

  // ARITHMETIC REGISTERS
  // Each register has a second stage that holds the other branch; the two swap every cycle.
  logic        [63:0] nb;
  logic signed [31:0] opa_re;
  logic signed [31:0] opa_im;
  logic signed [32:0] opb_re;
  logic signed [32:0] opb_im;
  logic signed [64:0] prod;
  logic signed [65:0] part;
  logic signed [47:0] acc_re;
  logic signed [47:0] acc_im;
  logic        [31:0] dreg;

  logic        [63:0] nb_other;
  logic signed [31:0] opa_re_other;
  logic signed [31:0] opa_im_other;
  logic signed [32:0] opb_re_other;
  logic signed [32:0] opb_im_other;
  logic signed [64:0] prod_other;
  logic signed [65:0] part_other;
  logic signed [47:0] acc_re_other;
  logic signed [47:0] acc_im_other;
  logic        [31:0] dreg_other;

  logic signed [31:0] mul_a;
  logic signed [32:0] mul_b;
  logic        [13:0] c_square;
  logic signed [41:0] part_rnd;
  logic signed [40:0] prod_rnd24;
  logic signed [47:0] prod_rnd;
  logic signed [47:0] init_re;
  logic signed [47:0] init_im;
  logic        [31:0] floor_value;

  assign c_square   = 14'(c_val * c_val);
  assign mul_a      = mul_a_im ? opa_im : opa_re;
  assign part_rnd   = 42'((part + 66'sd8388608) >>> 24);
  assign prod_rnd24 = 41'((prod + 65'sd8388608) >>> 24);
  // Build products stay below 2^38, so their rounding works on the low 48 bits.
  always_comb begin
    if (acc_re_op == ACC_BASE7 || acc_im_op == ACC_BASE7)
      prod_rnd = ($signed(prod[47:0]) + 48'sd64) >>> 7;
    else
      prod_rnd = ($signed(prod[47:0]) + 48'sd8192) >>> 14;
  end

  always_comb begin
    case (mul_b_sel)
      2'd0:    mul_b = opb_re;
      2'd1:    mul_b = opb_im;
      2'd2:    mul_b = $signed({26'b0, c_val});
      default: mul_b = $signed({19'b0, c_square});
    endcase
  end

  // ENTRY INITIALIZATION
  always_comb begin
    init_re = 48'($signed(cov_rdata[63:32]));
    init_im = 48'($signed(cov_rdata[31:0]));
    if (acc_mode == 2'd2)
      init_re = init_re + $signed({16'b0, diag_load});
    if (acc_mode == 2'd1)
      init_im = -init_im;
  end

  // PIVOT
  assign floor_value = (pivot_floor == 32'd0) ? 32'd1 : pivot_floor;
  assign pivot_bad   = acc_re < $signed({16'b0, floor_value});

  always_comb begin
    if (acc_re < 48'sd0)
      d_value = 32'd0;
    else if (acc_re > 48'sh0000_ffff_ffff)
      d_value = 32'hffff_ffff;
    else
      d_value = acc_re[31:0];
  end

  // ACCUMULATOR UPDATE
  // The real and imaginary accumulators never step in the same cycle, so they share one adder.
  logic               acc_use_im;
  logic        [2:0]  acc_op;
  logic signed [47:0] acc_base;
  logic signed [47:0] acc_addend;
  logic signed [47:0] acc_sum;

  assign acc_use_im = acc_re_op == 3'd0;
  assign acc_op = acc_use_im ? acc_im_op : acc_re_op;

  always_comb begin
    if (acc_op == ACC_BASE7)
      acc_base = acc_use_im ? 48'(opb_im) : 48'(opb_re);
    else
      acc_base = acc_use_im ? acc_im : acc_re;
    if (acc_op == ACC_SUB24)
      acc_addend = ~48'(part_rnd);
    else
      acc_addend = prod_rnd;
    acc_sum = acc_base + acc_addend + 48'(acc_op == ACC_SUB24);
  end

  always_ff @(posedge clk_solve) begin
    nb     <= nb_other;
    opa_re <= opa_re_other;
    opa_im <= opa_im_other;
    opb_re <= opb_re_other;
    opb_im <= opb_im_other;
    prod   <= prod_other;
    part   <= part_other;
    acc_re <= acc_re_other;
    acc_im <= acc_im_other;
    dreg   <= dreg_other;

    prod_other <= mul_a * mul_b;

    nb_other <= nb;
    if (ld_nb)
      nb_other <= cov_rdata;

    opa_re_other <= opa_re;
    opa_im_other <= opa_im;
    opb_re_other <= opb_re;
    opb_im_other <= opb_im;
    if (ld_op) begin
      opa_re_other <= $signed(cov_rdata[63:32]);
      opa_im_other <= $signed(cov_rdata[31:0]);
      if (op_dmode) begin
        opb_re_other <= $signed({1'b0, nb[63:32]});
        opb_im_other <= 33'sd0;
      end else begin
        opb_re_other <= 33'($signed(nb[63:32]));
        opb_im_other <= 33'($signed(nb[31:0]));
      end
    end else begin
      if (ld_opa_w) begin
        opa_re_other <= 32'($signed(wsel_re));
        opa_im_other <= 32'($signed(wsel_im));
      end
      if (ld_opb_w) begin
        opb_re_other <= 33'($signed(wsel_re));
        opb_im_other <= 33'($signed(wsel_im));
      end
    end

    case (part_op)
      2'd1:    part_other <= 66'(prod);
      2'd2:    part_other <= part + 66'(prod);
      2'd3:    part_other <= part - 66'(prod);
      default: part_other <= part;
    endcase

    if (acc_re_op == ACC_INIT)
      acc_re_other <= init_re;
    else if (acc_re_op != 3'd0)
      acc_re_other <= acc_sum;
    else
      acc_re_other <= acc_re;

    if (acc_im_op == ACC_INIT)
      acc_im_other <= init_im;
    else if (acc_im_op != 3'd0)
      acc_im_other <= acc_sum;
    else
      acc_im_other <= acc_im;

    if (ld_dreg_mem)
      dreg_other <= cov_rdata[63:32];
    else if (ld_dreg_acc)
      dreg_other <= d_value;
    else
      dreg_other <= dreg;
  end

  // DIVIDERS
  logic signed [47:0] div_re_in;
  logic signed [47:0] div_im_in;
  logic signed [31:0] quot_re;
  logic signed [31:0] quot_im;

  assign div_re_in = div_z ? 48'(sat32(acc_re)) : acc_re;
  assign div_im_in = div_z ? 48'(sat32(acc_im)) : acc_im;

  dpd_solver_divider #(
    .STEP_BITS (STEP_BITS)
  ) u_div_re (
    .clk      (clk_solve),
    .load     (div_load),
    .step     (div_step),
    .shift20  (div_z),
    .dividend (div_re_in),
    .divisor  (dreg),
    .quotient (quot_re)
  );

  dpd_solver_divider #(
    .STEP_BITS (STEP_BITS)
  ) u_div_im (
    .clk      (clk_solve),
    .load     (div_load),
    .step     (div_step),
    .shift20  (div_z),
    .dividend (div_im_in),
    .divisor  (dreg),
    .quotient (quot_im)
  );

  // RESULTS
  assign v_re     = sat32(48'(prod_rnd24));
  assign v_im     = sat32(-(48'(prod_rnd24)));
  assign quotient = {quot_re, quot_im};
  assign z_value  = {sat32(acc_re), sat32(acc_im)};
  assign wn_value = {32'(sat24(acc_re)), 32'(sat24(acc_im))};
  assign gain     = {gain16(acc_re), gain16(acc_im)};

  // WEIGHT AVERAGING
  logic signed [23:0] wn_re;
  logic signed [23:0] wn_im;
  logic signed [24:0] step_re;
  logic signed [24:0] step_im;

  assign wn_re = sat24(acc_re);
  assign wn_im = sat24(acc_im);

  always_comb begin
    step_re = 25'(wn_re) - 25'($signed(wsel_re));
    step_im = 25'(wn_im) - 25'($signed(wsel_im));
    if (mu != 4'd0) begin
      step_re = 25'((26'(step_re) + (26'sd1 <<< (mu - 4'd1))) >>> mu);
      step_im = 25'((26'(step_im) + (26'sd1 <<< (mu - 4'd1))) >>> mu);
    end
  end

  assign weight_re = 24'($signed(wsel_re) + step_re);
  assign weight_im = 24'($signed(wsel_im) + step_im);

endmodule
