// Weights, covariance write data and table write registers of one branch of the solver.
module dpd_solver_branch #(
  parameter int TAPS = 2,
  parameter int K    = 3 * TAPS + 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        turn,               // the shared datapath serves this branch

  // COVARIANCE WRITE DATA
  input  logic [63:0] entry,
  input  logic [2:0]  wd_op,
  input  logic [31:0] v_re,
  input  logic [31:0] v_im,
  input  logic [31:0] d_value,
  input  logic [63:0] quotient,
  input  logic [63:0] z_value,
  input  logic [63:0] wn_value,
  output logic [63:0] cov_wdata,

  // WEIGHTS
  input  logic [$clog2(K)-1:0] wsel,
  input  logic        w_update,
  input  logic        accept,
  input  logic [23:0] weight_re,
  input  logic [23:0] weight_im,
  output logic [23:0] wsel_re,
  output logic [23:0] wsel_im,

  // TABLE WRITES
  input  logic [2:0]  g_op,
  input  logic [31:0] gain,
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

  // COVARIANCE WRITE DATA
  // Entries arrive while the datapath is idle and load both branches at once.
  always_ff @(posedge clk) begin
    if (wd_op == WD_ENTRY) begin
      cov_wdata <= entry;
    end else if (turn) begin
      case (wd_op)
        WD_VRE:  cov_wdata[63:32] <= v_re;
        WD_VIM:  cov_wdata[31:0] <= v_im;
        WD_D:    cov_wdata <= {d_value, 32'b0};
        WD_DIV:  cov_wdata <= quotient;
        WD_Z:    cov_wdata <= z_value;
        WD_WN:   cov_wdata <= wn_value;
        default: ;
      endcase
    end
  end

  // WEIGHTS
  logic signed [23:0] w_re [K];
  logic signed [23:0] w_im [K];

  assign wsel_re = w_re[wsel];
  assign wsel_im = w_im[wsel];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < K; k++) begin
        w_re[k] <= (k == 0) ? 24'sh10_0000 : 24'sd0;
        w_im[k] <= 24'sd0;
      end
    end else if (w_update && turn && accept) begin
      w_re[wsel] <= weight_re;
      w_im[wsel] <= weight_im;
    end else if (sw_w_write) begin
      if (sw_w_imag)
        w_im[sw_w_index] <= sw_w_data;
      else
        w_re[sw_w_index] <= sw_w_data;
    end
  end

  assign sw_w_rdata = sw_w_imag ? 32'(w_im[sw_w_index]) : 32'(w_re[sw_w_index]);

  // TABLE WRITE REGISTERS
  logic        build_turn;
  logic [63:0] idle_mask;

  assign build_turn = build_write && turn;
  assign idle_mask  = idle_page ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      own_wen   <= 1'b0;
      cross_wen <= 1'b0;
    end else begin
      own_wen   <= build_turn || (sw_tbl_write && sw_tbl_term[1] == 1'b0);
      cross_wen <= build_turn || (sw_tbl_write && sw_tbl_term == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (build_turn) begin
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
    end else if (turn) begin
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
        tap2_wen <= build_turn || (sw_tbl_write && sw_tbl_term == 2'd2);
    end

    always_ff @(posedge clk) begin
      if (build_turn) begin
        tap2_waddr <= build_bin;
        tap2_wmask <= idle_mask;
      end else if (sw_tbl_write) begin
        tap2_waddr <= sw_tbl_bin;
        tap2_wmask <= idle_mask;
      end
      if (sw_tbl_write)
        tap2_wdata <= {sw_tbl_data, sw_tbl_data};
      else if (turn && g_op == G_TAP2)
        tap2_wdata <= {gain, gain};
    end
  end else begin : g_no_tap2
    assign tap2_wen   = 1'b0;
    assign tap2_waddr = 6'd0;
    assign tap2_wdata = 64'd0;
    assign tap2_wmask = 64'd0;
  end

endmodule
