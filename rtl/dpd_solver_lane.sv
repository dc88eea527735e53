// Arithmetic, weights and table write registers of one branch of the solver.
module dpd_solver_lane #(
  parameter int TAPS      = 2,
  parameter int K         = 3 * TAPS + 2,
  parameter int STEP_BITS = 2
) (
  input  logic        clk,
  input  logic        clk_solve,
  input  logic        rst,

  // CONFIGURATION
  input  logic [31:0] diag_load,
  input  logic [31:0] pivot_floor,
  input  logic [3:0]  mu,

  // COVARIANCE MACRO DATA
  input  logic [63:0] cov_rdata,
  input  logic [63:0] entry,
  output logic [63:0] cov_wdata,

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
  input  logic [2:0]  wd_op,
  input  logic        div_load,
  input  logic        div_step,
  input  logic        div_z,
  input  logic [$clog2(K)-1:0] wsel,
  input  logic        ld_opa_w,
  input  logic        ld_opb_w,
  input  logic        w_update,
  input  logic        accept,
  input  logic [2:0]  g_op,
  output logic        pivot_bad,

  // TABLE WRITES
  input  logic        idle_page,
  input  logic        build_write,
  input  logic [5:0]  build_bin,
  input  logic        sw_tbl_write,
  input  logic [1:0]  sw_tbl_term,        // 0 G0, 1 G1, 2 G2, 3 cross
  input  logic [5:0]  sw_tbl_bin,
  input  logic [31:0] sw_tbl_data,
  output logic        own_wen,
  output logic [6:0]  own_waddr,
  output logic [63:0] own_wdata,
  output logic [63:0] own_wmask,
  output logic        cross_wen,
  output logic [5:0]  cross_waddr,
  output logic [63:0] cross_wdata,
  output logic [63:0] cross_wmask,
  output logic        tap2_wen,
  output logic [5:0]  tap2_waddr,
  output logic [63:0] tap2_wdata,
  output logic [63:0] tap2_wmask,

  // SOFTWARE WEIGHT ACCESS
  input  logic        sw_w_write,
  input  logic [$clog2(K)-1:0] sw_w_index,
  input  logic        sw_w_imag,
  input  logic [23:0] sw_w_data,
  output logic [31:0] sw_w_rdata
);

  localparam logic [2:0] ACC_INIT  = 3'd1;
  localparam logic [2:0] ACC_SUB24 = 3'd2;
  localparam logic [2:0] ACC_BASE7 = 3'd3;
  localparam logic [2:0] ACC_ADD14 = 3'd4;

  localparam logic [2:0] WD_ENTRY = 3'd1;
  localparam logic [2:0] WD_VRE   = 3'd2;
  localparam logic [2:0] WD_VIM   = 3'd3;
  localparam logic [2:0] WD_D     = 3'd4;
  localparam logic [2:0] WD_DIV   = 3'd5;
  localparam logic [2:0] WD_Z     = 3'd6;
  localparam logic [2:0] WD_WN    = 3'd7;

  localparam logic [2:0] G_OWN0  = 3'd1;
  localparam logic [2:0] G_OWN1  = 3'd2;
  localparam logic [2:0] G_TAP2  = 3'd3;
  localparam logic [2:0] G_CROSS = 3'd4;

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

  // WEIGHTS
  logic signed [23:0] w_re [K];
  logic signed [23:0] w_im [K];
  logic signed [23:0] wsel_re;
  logic signed [23:0] wsel_im;

  assign wsel_re = w_re[wsel];
  assign wsel_im = w_im[wsel];

  // ARITHMETIC REGISTERS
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

  logic signed [31:0] mul_a;
  logic signed [32:0] mul_b;
  logic        [13:0] c_square;
  logic signed [41:0] part_rnd;
  logic signed [40:0] prod_rnd24;
  logic signed [47:0] prod_rnd7;
  logic signed [47:0] prod_rnd14;
  logic signed [47:0] init_re;
  logic signed [47:0] init_im;
  logic        [31:0] d_value;
  logic        [31:0] floor_value;

  assign c_square   = 14'(c_val * c_val);
  assign mul_a      = mul_a_im ? opa_im : opa_re;
  assign part_rnd   = 42'((part + 66'sd8388608) >>> 24);
  assign prod_rnd24 = 41'((prod + 65'sd8388608) >>> 24);
  // Build products stay below 2^38, so their rounding works on the low 48 bits.
  assign prod_rnd7  = ($signed(prod[47:0]) + 48'sd64) >>> 7;
  assign prod_rnd14 = ($signed(prod[47:0]) + 48'sd8192) >>> 14;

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

  always_ff @(posedge clk_solve) begin
    prod <= mul_a * mul_b;

    if (ld_nb)
      nb <= cov_rdata;

    if (ld_op) begin
      opa_re <= $signed(cov_rdata[63:32]);
      opa_im <= $signed(cov_rdata[31:0]);
      if (op_dmode) begin
        opb_re <= $signed({1'b0, nb[63:32]});
        opb_im <= 33'sd0;
      end else begin
        opb_re <= 33'($signed(nb[63:32]));
        opb_im <= 33'($signed(nb[31:0]));
      end
    end else begin
      if (ld_opa_w) begin
        opa_re <= 32'(wsel_re);
        opa_im <= 32'(wsel_im);
      end
      if (ld_opb_w) begin
        opb_re <= 33'(wsel_re);
        opb_im <= 33'(wsel_im);
      end
    end

    case (part_op)
      2'd1:    part <= 66'(prod);
      2'd2:    part <= part + 66'(prod);
      2'd3:    part <= part - 66'(prod);
      default: ;
    endcase

    case (acc_re_op)
      ACC_INIT:  acc_re <= init_re;
      ACC_SUB24: acc_re <= acc_re - 48'(part_rnd);
      ACC_BASE7: acc_re <= 48'(opb_re) + prod_rnd7;
      ACC_ADD14: acc_re <= acc_re + prod_rnd14;
      default:   ;
    endcase

    case (acc_im_op)
      ACC_INIT:  acc_im <= init_im;
      ACC_SUB24: acc_im <= acc_im - 48'(part_rnd);
      ACC_BASE7: acc_im <= 48'(opb_im) + prod_rnd7;
      ACC_ADD14: acc_im <= acc_im + prod_rnd14;
      default:   ;
    endcase

    if (ld_dreg_mem)
      dreg <= cov_rdata[63:32];
    else if (ld_dreg_acc)
      dreg <= d_value;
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

  // COVARIANCE WRITE DATA
  always_ff @(posedge clk) begin
    case (wd_op)
      WD_ENTRY: cov_wdata <= entry;
      WD_VRE:   cov_wdata[63:32] <= sat32(48'(prod_rnd24));
      WD_VIM:   cov_wdata[31:0] <= sat32(-(48'(prod_rnd24)));
      WD_D:     cov_wdata <= {d_value, 32'b0};
      WD_DIV:   cov_wdata <= {quot_re, quot_im};
      WD_Z:     cov_wdata <= {sat32(acc_re), sat32(acc_im)};
      WD_WN:    cov_wdata <= {32'(sat24(acc_re)), 32'(sat24(acc_im))};
      default:  ;
    endcase
  end

  // WEIGHT AVERAGING
  logic signed [23:0] wn_re;
  logic signed [23:0] wn_im;
  logic signed [24:0] step_re;
  logic signed [24:0] step_im;

  assign wn_re = sat24(acc_re);
  assign wn_im = sat24(acc_im);

  always_comb begin
    step_re = 25'(wn_re) - 25'(wsel_re);
    step_im = 25'(wn_im) - 25'(wsel_im);
    if (mu != 4'd0) begin
      step_re = 25'((26'(step_re) + (26'sd1 <<< (mu - 4'd1))) >>> mu);
      step_im = 25'((26'(step_im) + (26'sd1 <<< (mu - 4'd1))) >>> mu);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < K; k++) begin
        w_re[k] <= (k == 0) ? 24'sh10_0000 : 24'sd0;
        w_im[k] <= 24'sd0;
      end
    end else if (w_update && accept) begin
      w_re[wsel] <= 24'(wsel_re + step_re);
      w_im[wsel] <= 24'(wsel_im + step_im);
    end else if (sw_w_write) begin
      if (sw_w_imag)
        w_im[sw_w_index] <= sw_w_data;
      else
        w_re[sw_w_index] <= sw_w_data;
    end
  end

  assign sw_w_rdata = sw_w_imag ? 32'(w_im[sw_w_index]) : 32'(w_re[sw_w_index]);

  // TABLE WRITE REGISTERS
  logic [31:0] gain;
  logic [63:0] idle_mask;

  assign gain      = {gain16(acc_re), gain16(acc_im)};
  assign idle_mask = idle_page ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      own_wen   <= 1'b0;
      cross_wen <= 1'b0;
    end else begin
      own_wen   <= build_write || (sw_tbl_write && sw_tbl_term[1] == 1'b0);
      cross_wen <= build_write || (sw_tbl_write && sw_tbl_term == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (build_write) begin
      own_waddr   <= {idle_page, build_bin};
      own_wmask   <= {64{1'b1}};
      cross_waddr <= build_bin;
      cross_wmask <= idle_mask;
    end else if (sw_tbl_write) begin
      own_waddr   <= {idle_page, sw_tbl_bin};
      own_wmask   <= sw_tbl_term[0] ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};
      cross_waddr <= sw_tbl_bin;
      cross_wmask <= idle_mask;
    end
  end

  // The cross gain is the last of a bin and lands with its write enable.
  always_ff @(posedge clk) begin
    if (sw_tbl_write) begin
      own_wdata   <= {sw_tbl_data, sw_tbl_data};
      cross_wdata <= {sw_tbl_data, sw_tbl_data};
    end else begin
      case (g_op)
        G_OWN0: begin
          own_wdata[31:0] <= gain;
          if (TAPS == 1)
            own_wdata[63:32] <= 32'b0;
        end
        G_OWN1:  own_wdata[63:32] <= gain;
        G_CROSS: cross_wdata <= {gain, gain};
        default: ;
      endcase
    end
  end

  // TAP-2 TABLE
  if (TAPS == 3) begin : g_tap2
    always_ff @(posedge clk) begin
      if (rst)
        tap2_wen <= 1'b0;
      else
        tap2_wen <= build_write || (sw_tbl_write && sw_tbl_term == 2'd2);
    end

    always_ff @(posedge clk) begin
      if (build_write) begin
        tap2_waddr <= build_bin;
        tap2_wmask <= idle_mask;
      end else if (sw_tbl_write) begin
        tap2_waddr <= sw_tbl_bin;
        tap2_wmask <= idle_mask;
      end
      if (sw_tbl_write)
        tap2_wdata <= {sw_tbl_data, sw_tbl_data};
      else if (g_op == G_TAP2)
        tap2_wdata <= {gain, gain};
    end
  end else begin : g_no_tap2
    assign tap2_wen   = 1'b0;
    assign tap2_waddr = 6'd0;
    assign tap2_wdata = 64'd0;
    assign tap2_wmask = 64'd0;
  end

endmodule
