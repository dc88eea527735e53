// Factor, substitution and table build program of the solver, issuing one operation every two cycles, once per branch.
module dpd_solver_program #(
  parameter int TAPS      = 2,
  parameter int K         = 3 * TAPS + 2,
  parameter int DIV_STEPS = 16
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       abort,
  input  logic       advance,            // end of a program cycle
  output logic       active,
  input  logic       start_update,
  input  logic       start_build,
  output logic       done,

  // ENTRY STORE
  input  logic       entry_write,
  input  logic [6:0] entry_index,

  // COVARIANCE MACRO CONTROL
  output logic       cov_ce,
  output logic       cov_we,
  output logic [6:0] cov_addr,

  // LANE CONTROL
  output logic       ld_nb,
  output logic       ld_op,
  output logic       op_dmode,
  output logic [1:0] acc_mode,
  output logic       ld_dreg_mem,
  output logic       ld_dreg_acc,
  output logic       mul_a_im,
  output logic [1:0] mul_b_sel,
  output logic [6:0] c_val,
  output logic [1:0] part_op,
  output logic [2:0] acc_re_op,
  output logic [2:0] acc_im_op,
  output logic [2:0] wd_op,
  output logic       div_load,
  output logic       div_step,
  output logic       div_z,
  output logic [$clog2(K)-1:0] wsel,
  output logic       ld_opa_w,
  output logic       ld_opb_w,
  output logic       w_update,
  output logic [2:0] g_op,
  output logic       pivot_check,
  output logic       build_write,
  output logic [5:0] build_bin
);

  localparam int T_BASE = K * (K + 1) / 2;   // r_i, then z_i
  localparam int H_BASE = T_BASE + K;        // h_i, then new weights
  localparam int V_BASE = H_BASE + K;        // v_k of the current column
  localparam int BIN_CYCLES = 4 * TAPS + 2;
  localparam int IW         = $clog2(K);

  localparam logic [2:0] P_IDLE  = 3'd0;
  localparam logic [2:0] P_V     = 3'd1;
  localparam logic [2:0] P_T     = 3'd2;
  localparam logic [2:0] P_N     = 3'd3;
  localparam logic [2:0] P_Z     = 3'd4;
  localparam logic [2:0] P_W     = 3'd5;
  localparam logic [2:0] P_BUILD = 3'd6;

  localparam logic [1:0] J_INIT = 2'd0;
  localparam logic [1:0] J_TERM = 2'd1;
  localparam logic [1:0] J_WAIT = 2'd2;
  localparam logic [1:0] J_FIN  = 2'd3;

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
  localparam logic [2:0] G_CROSS = 3'd4;

  localparam logic [3:0] LAST = 4'(K - 1);

  // Upper triangle address of (r, c), r <= c, row by row as the entries arrive.
  function automatic logic [6:0] tri_addr(input logic [3:0] r, input logic [3:0] c);
    logic [7:0] base;
    base = 8'(r) * 8'(K) - ((8'(r) * (8'(r) - 8'd1)) >> 1);
    tri_addr = 7'(base + 8'(c) - 8'(r));
  endfunction

  logic [2:0] phase;
  logic [1:0] jstep;
  logic [3:0] col;                          // j
  logic [3:0] row;                          // i
  logic [3:0] term;                         // k
  logic [5:0] sub;
  logic [3:0] vcount;                       // v_k written so far
  logic       mode_v;
  logic       mode_conj;

  // STREAM TAGS
  // tag[n] is high n cycles after a term's first read.
  logic [9:1] tag;
  logic [2:1] init_tag;
  logic [1:0] init_mode [2:1];
  logic [2:1] dreg_tag;

  // BUILD TAGS
  logic [5:0] bin;
  logic [3:0] bin_cycle;
  logic       build_issuing;
  logic [6:1] b_valid;
  logic [6:1] b_cross;
  logic [1:0] b_tap  [6:1];
  logic [5:0] b_bin  [6:1];

  // JOB SHAPE
  logic       has_terms;
  logic [3:0] first_term;
  logic       last_term;
  logic [6:0] addr_b;
  logic [6:0] addr_a;
  logic       fin_last;

  always_comb begin
    has_terms  = 1'b0;
    first_term = 4'd0;
    last_term  = 1'b0;
    addr_b     = 7'd0;
    addr_a     = 7'd0;
    case (phase)
      P_V, P_T: begin
        has_terms = col != 4'd0;
        last_term = term == col - 4'd1;
        addr_b    = (phase == P_V) ? tri_addr(term, term) : 7'(V_BASE + 32'(term));
        addr_a    = tri_addr(term, col);
      end
      P_N: begin
        has_terms = col != 4'd0;
        last_term = term == col - 4'd1;
        addr_b    = 7'(V_BASE + 32'(term));
        addr_a    = tri_addr(term, row);
      end
      P_Z: begin
        has_terms = row != 4'd0;
        last_term = term == row - 4'd1;
        addr_b    = 7'(T_BASE + 32'(term));
        addr_a    = tri_addr(term, row);
      end
      P_W: begin
        has_terms  = row != LAST;
        first_term = row + 4'd1;
        last_term  = term == LAST;
        addr_b     = 7'(H_BASE + 32'(term));
        addr_a     = tri_addr(row, term);
      end
      default: ;
    endcase
  end

  always_comb begin
    case (phase)
      P_N, P_Z: fin_last = sub == 6'(DIV_STEPS + 1);
      default:  fin_last = 1'b1;
    endcase
  end

  // OPERATION OF THIS CYCLE
  logic       mem_rd;
  logic       mem_wr;
  logic [6:0] mem_addr;
  logic       issue_init;
  logic [1:0] issue_mode;
  logic       issue_dreg;
  logic       issue_term;
  logic       job_end;
  logic       issue_tap;
  logic       issue_cross;
  logic [1:0] issue_tap_index;
  logic [IW-1:0] wsel_job;

  always_comb begin
    mem_rd      = 1'b0;
    mem_wr      = 1'b0;
    mem_addr    = 7'd0;
    issue_init  = 1'b0;
    issue_mode  = 2'd0;
    issue_dreg  = 1'b0;
    issue_term  = 1'b0;
    job_end     = 1'b0;
    ld_dreg_acc = 1'b0;
    wd_op       = 3'd0;
    div_load    = 1'b0;
    div_step    = 1'b0;
    div_z       = phase == P_Z;
    w_update    = 1'b0;
    pivot_check = 1'b0;
    wsel_job    = '0;

    if (phase == P_IDLE) begin
      if (entry_write) begin
        mem_wr   = 1'b1;
        mem_addr = entry_index;
        wd_op    = WD_ENTRY;
      end
    end else if (phase != P_BUILD) begin
      case (jstep)
        J_INIT: begin
          case (phase)
            P_T: begin
              mem_rd     = 1'b1;
              mem_addr   = tri_addr(col, col);
              issue_init = 1'b1;
              issue_mode = 2'd2;
            end
            P_N: begin
              mem_rd     = 1'b1;
              mem_addr   = tri_addr(col, row);
              issue_init = 1'b1;
              issue_mode = 2'd1;
            end
            P_Z: begin
              mem_rd = 1'b1;
              if (sub == 6'd0) begin
                mem_addr   = 7'(T_BASE + 32'(row));
                issue_init = 1'b1;
              end else begin
                mem_addr   = tri_addr(row, row);
                issue_dreg = 1'b1;
              end
            end
            P_W: begin
              mem_rd     = 1'b1;
              mem_addr   = 7'(H_BASE + 32'(row));
              issue_init = 1'b1;
            end
            default: ;
          endcase
        end
        J_TERM: begin
          if (sub[1:0] == 2'd0) begin
            mem_rd     = 1'b1;
            mem_addr   = addr_b;
            issue_term = 1'b1;
          end else if (sub[1:0] == 2'd1) begin
            mem_rd   = 1'b1;
            mem_addr = addr_a;
          end
        end
        J_FIN: begin
          job_end = fin_last;
          case (phase)
            P_T: begin
              ld_dreg_acc = 1'b1;
              wd_op       = WD_D;
              mem_wr      = 1'b1;
              mem_addr    = tri_addr(col, col);
              pivot_check = 1'b1;
            end
            P_N, P_Z: begin
              if (sub == 6'd0) begin
                div_load = 1'b1;
                if (phase == P_Z) begin
                  wd_op    = WD_Z;
                  mem_wr   = 1'b1;
                  mem_addr = 7'(T_BASE + 32'(row));
                end
              end else if (!fin_last) begin
                div_step = 1'b1;
              end else begin
                wd_op    = WD_DIV;
                mem_wr   = 1'b1;
                mem_addr = (phase == P_Z) ? 7'(H_BASE + 32'(row)) : tri_addr(col, row);
              end
            end
            P_W: begin
              wd_op    = WD_WN;
              mem_wr   = 1'b1;
              mem_addr = 7'(H_BASE + 32'(row));
              w_update = 1'b1;
              wsel_job = IW'(row);
            end
            default: ;
          endcase
        end
        default: ;
      endcase

      // v_k leaves the stream at tag 6, on a cycle with no read.
      if (mode_v && tag[6]) begin
        mem_wr   = 1'b1;
        mem_addr = 7'(V_BASE + 32'(vcount));
      end
    end

    if (mode_v && tag[5])
      wd_op = WD_VRE;
    if (mode_v && tag[6])
      wd_op = WD_VIM;
  end

  // BUILD ISSUE
  always_comb begin
    issue_tap       = 1'b0;
    issue_cross     = 1'b0;
    issue_tap_index = 2'd0;
    if (build_issuing) begin
      if (bin_cycle == 4'(4 * TAPS))
        issue_cross = 1'b1;
      else if (bin_cycle[1:0] == 2'd0 && bin_cycle < 4'(4 * TAPS)) begin
        issue_tap       = 1'b1;
        issue_tap_index = bin_cycle[3:2];
      end
    end
  end

  // STREAM AND BUILD CONTROL
  always_comb begin
    ld_nb       = tag[2];
    ld_op       = tag[3];
    op_dmode    = mode_v;
    acc_mode    = init_mode[2];
    ld_dreg_mem = dreg_tag[2];
    mul_a_im    = 1'b0;
    mul_b_sel   = 2'd0;
    c_val       = 7'd1;
    part_op     = 2'd0;
    acc_re_op   = init_tag[2] ? ACC_INIT : 3'd0;
    acc_im_op   = init_tag[2] ? ACC_INIT : 3'd0;
    ld_opa_w    = 1'b0;
    ld_opb_w    = 1'b0;
    g_op        = 3'd0;
    build_write = 1'b0;
    build_bin   = b_bin[4];
    wsel        = wsel_job;

    // complex multiply-accumulate, acc -= rnd(a * b, 24) or rnd(conj(a) * b, 24)
    if (tag[4]) begin
      mul_b_sel = 2'd0;
    end
    if (tag[5]) begin
      mul_a_im  = 1'b1;
      mul_b_sel = mode_v ? 2'd0 : 2'd1;
      part_op   = 2'd1;
    end
    if (tag[6] && !mode_v) begin
      mul_b_sel = 2'd1;
      part_op   = mode_conj ? 2'd2 : 2'd3;
    end
    if (tag[7] && !mode_v) begin
      mul_a_im  = 1'b1;
      part_op   = 2'd1;
      acc_re_op = ACC_SUB24;
    end
    if (tag[8] && !mode_v) begin
      part_op = mode_conj ? 2'd3 : 2'd2;
    end
    if (tag[9] && !mode_v) begin
      acc_im_op = ACC_SUB24;
    end

    // gain polynomial, w0 + rnd(w1 * c, 7) + rnd(w2 * c^2, 14)
    if (issue_tap || issue_cross) begin
      wsel     = issue_cross ? IW'(3 * TAPS + 1) : IW'(3 * issue_tap_index + 1);
      ld_opa_w = 1'b1;
    end
    if (b_valid[1]) begin
      wsel      = b_cross[1] ? IW'(3 * TAPS) : IW'(3 * b_tap[1]);
      ld_opb_w  = 1'b1;
      mul_b_sel = 2'd2;
      c_val     = {b_bin[1], 1'b1};
    end
    if (b_valid[2]) begin
      mul_a_im  = 1'b1;
      mul_b_sel = 2'd2;
      c_val     = {b_bin[2], 1'b1};
      acc_re_op = ACC_BASE7;
      if (!b_cross[2]) begin
        wsel     = IW'(3 * b_tap[2] + 2);
        ld_opa_w = 1'b1;
      end
    end
    if (b_valid[3]) begin
      acc_im_op = ACC_BASE7;
      if (!b_cross[3]) begin
        mul_b_sel = 2'd3;
        c_val     = {b_bin[3], 1'b1};
      end
    end
    if (b_valid[4]) begin
      if (b_cross[4]) begin
        g_op        = G_CROSS;
        build_write = 1'b1;
      end else begin
        mul_a_im  = 1'b1;
        mul_b_sel = 2'd3;
        c_val     = {b_bin[4], 1'b1};
        acc_re_op = ACC_ADD14;
      end
    end
    if (b_valid[5] && !b_cross[5])
      acc_im_op = ACC_ADD14;
    if (b_valid[6] && !b_cross[6])
      g_op = G_OWN0 + 3'(b_tap[6]);
  end

  assign active = phase != P_IDLE;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      phase         <= P_IDLE;
      jstep         <= J_INIT;
      col           <= 4'd0;
      row           <= 4'd0;
      term          <= 4'd0;
      sub           <= 6'd0;
      vcount        <= 4'd0;
      mode_v        <= 1'b0;
      mode_conj     <= 1'b0;
      bin           <= 6'd0;
      bin_cycle     <= 4'd0;
      build_issuing <= 1'b0;
      done          <= 1'b0;
    end else if (advance) begin
      done <= 1'b0;

      if (mode_v && tag[6])
        vcount <= vcount + 4'd1;

      case (phase)
        P_IDLE: begin
          if (start_update) begin
            phase     <= P_T;
            jstep     <= J_INIT;
            col       <= 4'd0;
            sub       <= 6'd0;
            mode_v    <= 1'b0;
            mode_conj <= 1'b0;
          end else if (start_build) begin
            phase         <= P_BUILD;
            bin           <= 6'd0;
            bin_cycle     <= 4'd0;
            build_issuing <= 1'b1;
            sub           <= 6'd0;
          end
        end

        P_BUILD: begin
          if (build_issuing) begin
            if (bin_cycle == 4'(BIN_CYCLES - 1)) begin
              bin_cycle <= 4'd0;
              bin       <= bin + 6'd1;
            end else begin
              bin_cycle <= bin_cycle + 4'd1;
            end
            if (issue_cross && bin == 6'd63)
              build_issuing <= 1'b0;
          end else begin
            // the last table write leaves at stage 4; one free cycle follows it
            sub <= sub + 6'd1;
            if (sub == 6'd5) begin
              phase <= P_IDLE;
              done  <= 1'b1;
            end
          end
        end

        default: begin
          case (jstep)
            J_INIT: begin
              if (phase == P_Z && sub == 6'd0) begin
                sub <= 6'd1;
              end else begin
                sub   <= 6'd0;
                term  <= first_term;
                jstep <= has_terms ? J_TERM : J_WAIT;
              end
            end
            J_TERM: begin
              sub <= sub + 6'd1;
              if (sub[1:0] == 2'd3) begin
                term <= term + 4'd1;
                if (last_term) begin
                  jstep <= J_WAIT;
                  sub   <= 6'd0;
                end
              end
            end
            J_WAIT: begin
              sub <= sub + 6'd1;
              if (sub == 6'd5) begin
                sub   <= 6'd0;
                jstep <= (phase == P_V) ? J_INIT : J_FIN;
                if (phase == P_V) begin
                  phase  <= P_T;
                  mode_v <= 1'b0;
                end
              end
            end
            default: begin
              sub <= sub + 6'd1;
              if (job_end) begin
                sub   <= 6'd0;
                jstep <= J_INIT;
                case (phase)
                  P_T: begin
                    if (col == LAST) begin
                      phase <= P_Z;
                      row   <= 4'd0;
                    end else begin
                      phase     <= P_N;
                      row       <= col + 4'd1;
                      mode_conj <= 1'b0;
                    end
                  end
                  P_N: begin
                    if (row == LAST) begin
                      phase  <= P_V;
                      col    <= col + 4'd1;
                      mode_v <= 1'b1;
                      vcount <= 4'd0;
                    end else begin
                      row <= row + 4'd1;
                    end
                  end
                  P_Z: begin
                    if (row == LAST) begin
                      phase     <= P_W;
                      mode_conj <= 1'b1;
                    end else begin
                      row <= row + 4'd1;
                    end
                  end
                  default: begin
                    if (row == 4'd0) begin
                      phase <= P_IDLE;
                      done  <= 1'b1;
                    end else begin
                      row <= row - 4'd1;
                    end
                  end
                endcase
              end
            end
          endcase
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      tag      <= 9'd0;
      init_tag <= 2'd0;
      dreg_tag <= 2'd0;
      b_valid  <= 6'd0;
    end else if (advance) begin
      tag      <= {tag[8:1], issue_term};
      init_tag <= {init_tag[1], issue_init};
      dreg_tag <= {dreg_tag[1], issue_dreg};
      b_valid  <= {b_valid[5:1], issue_tap || issue_cross};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      init_mode[1] <= issue_mode;
      init_mode[2] <= init_mode[1];
      b_cross[1]   <= issue_cross;
      b_tap[1]     <= issue_tap_index;
      b_bin[1]     <= bin;
      for (int s = 2; s <= 6; s++) begin
        b_cross[s] <= b_cross[s-1];
        b_tap[s]   <= b_tap[s-1];
        b_bin[s]   <= b_bin[s-1];
      end
    end
  end

  // COVARIANCE MACRO REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      cov_ce <= 1'b0;
      cov_we <= 1'b0;
    end else if (advance) begin
      cov_ce <= mem_rd || mem_wr;
      cov_we <= mem_wr;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (mem_rd || mem_wr))
      cov_addr <= mem_addr;
  end

endmodule
