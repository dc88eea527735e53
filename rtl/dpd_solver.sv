// Quarter-rate learning loop that sequences the windows, solves each branch by LDL^H and writes the gain tables.
module dpd_solver #(
  parameter int TAPS = 2,
  parameter int K    = 3 * TAPS + 2
) (
  input  logic        clk,
  input  logic        clk_solve,
  input  logic        rst,
  output logic        solve_clk_en,

  // CONFIGURATION
  input  logic        enable,
  input  logic        search_request,
  input  logic [3:0]  mu,
  input  logic [31:0] diag_load,
  input  logic [31:0] pivot_floor,
  input  logic [31:0] power_min,
  input  logic [31:0] search_min,

  // SWAP AND CAPTURE
  output logic        swap_req,
  output logic [1:0]  swap_target,
  input  logic        swap_ack,
  input  logic [1:0]  page_state,
  // Only the low ten bits of the sample numbers are compared. They are sampled every
  // cycle and move by at most four, so the distance cannot pass 1023 unseen. Captures
  // are followed through cap_done alone.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] sample_count,
  input  logic [31:0] swap_sample,
  output logic        cap_req,
  input  logic        cap_ack,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cap_done,
  output logic        cap_search,
  output logic [4:0]  loop_delay,

  // CORRELATOR
  output logic        search_req,
  output logic        acc_req,
  input  logic        corr_ack,
  input  logic [4:0]  search_lag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [37:0] search_peak,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        entry_toggle,
  input  logic [6:0]  entry_index,
  input  logic [63:0] entry_a,
  input  logic [63:0] entry_b,

  // TABLE WRITE PORTS
  output logic        tbl_own_a_wen,
  output logic [6:0]  tbl_own_a_waddr,
  output logic [63:0] tbl_own_a_wdata,
  output logic [63:0] tbl_own_a_wmask,
  output logic        tbl_own_b_wen,
  output logic [6:0]  tbl_own_b_waddr,
  output logic [63:0] tbl_own_b_wdata,
  output logic [63:0] tbl_own_b_wmask,
  output logic        tbl_cross_a_wen,
  output logic [5:0]  tbl_cross_a_waddr,
  output logic [63:0] tbl_cross_a_wdata,
  output logic [63:0] tbl_cross_a_wmask,
  output logic        tbl_cross_b_wen,
  output logic [5:0]  tbl_cross_b_waddr,
  output logic [63:0] tbl_cross_b_wdata,
  output logic [63:0] tbl_cross_b_wmask,
  output logic        tbl_tap2_a_wen,
  output logic [5:0]  tbl_tap2_a_waddr,
  output logic [63:0] tbl_tap2_a_wdata,
  output logic [63:0] tbl_tap2_a_wmask,
  output logic        tbl_tap2_b_wen,
  output logic [5:0]  tbl_tap2_b_waddr,
  output logic [63:0] tbl_tap2_b_wdata,
  output logic [63:0] tbl_tap2_b_wmask,

  // COVARIANCE MACROS
  output logic        cov_a_ce,
  output logic        cov_a_we,
  output logic [6:0]  cov_a_addr,
  output logic [63:0] cov_a_wdata,
  input  logic [63:0] cov_a_rdata,
  output logic        cov_b_ce,
  output logic        cov_b_we,
  output logic [6:0]  cov_b_addr,
  output logic [63:0] cov_b_wdata,
  input  logic [63:0] cov_b_rdata,

  // SOFTWARE ACCESS
  input  logic        sw_req,
  input  logic        sw_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] sw_addr,              // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] sw_wdata,
  output logic [31:0] sw_rdata,
  output logic        sw_err,

  // STATUS
  output logic        busy,
  output logic [3:0]  state,
  output logic        delay_valid,
  output logic [31:0] search_peak_reg,
  output logic [15:0] err_count_a,
  output logic [15:0] err_count_b,
  input  logic        err_clear_a,
  input  logic        err_clear_b,
  output logic [1:0]  reject,
  output logic [31:0] window_count
);

  localparam int ENTRIES   = K * (K + 1) / 2 + K;
  // Both branches share one datapath, so the update takes twice the program's cycles
  // and the divider retires eight quotient bits a cycle above one tap to stay in budget.
  localparam int STEP_BITS = (TAPS == 1) ? 1 : 8;

  localparam logic [3:0] S_IDLE   = 4'd0;
  localparam logic [3:0] S_SEARCH = 4'd1;
  localparam logic [3:0] S_ACC    = 4'd2;
  localparam logic [3:0] S_UPDATE = 4'd3;
  localparam logic [3:0] S_BUILD  = 4'd4;
  localparam logic [3:0] S_SWAP   = 4'd5;
  localparam logic [3:0] S_HOLD   = 4'd6;

  // INPUTS FROM THE FASTER CLOCKS
  // Each is a register of clk_smp or clk_half and is captured here before any logic.
  logic       swap_ack_q;
  logic       swap_ack_seen;
  logic [1:0] page_q;
  logic [9:0] sample_low_q;
  logic [9:0] swap_sample_low_q;
  logic       cap_done_q;
  logic       corr_ack_q;
  logic       entry_toggle_q;
  logic       entry_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_ack_q        <= 1'b0;
      swap_ack_seen     <= 1'b0;
      page_q            <= 2'd0;
      sample_low_q      <= 10'd0;
      swap_sample_low_q <= 10'd0;
      cap_done_q        <= 1'b0;
      corr_ack_q        <= 1'b0;
      entry_toggle_q    <= 1'b0;
      entry_seen        <= 1'b0;
    end else begin
      swap_ack_q        <= swap_ack;
      swap_ack_seen     <= swap_ack_q;
      page_q            <= page_state;
      sample_low_q      <= sample_count[9:0];
      swap_sample_low_q <= swap_sample[9:0];
      cap_done_q        <= cap_done;
      corr_ack_q        <= corr_ack;
      entry_toggle_q    <= entry_toggle;
      entry_seen        <= entry_toggle_q;
    end
  end

  logic       landing;
  logic       swap_pending;
  logic       cap_busy;
  logic       corr_busy;
  logic       entry_event;
  logic       idle_page;
  logic [9:0] since_swap;

  assign landing      = swap_ack_q != swap_ack_seen;
  assign swap_pending = swap_req != swap_ack_seen;
  assign cap_busy     = cap_req != cap_done_q;
  assign corr_busy    = (search_req ^ acc_req) != corr_ack_q;
  assign entry_event  = entry_toggle_q != entry_seen;
  assign idle_page    = page_q == 2'd1;
  assign since_swap   = sample_low_q - swap_sample_low_q;

  // SEQUENCE REGISTERS
  logic [1:0] step;
  logic       hold_active;
  logic       sw_build;
  logic       search_pending;
  logic [4:0] lag_candidate;
  logic [6:0] entry_count;
  logic       power_sample;
  logic       power_ok_a;
  logic       power_ok_b;
  logic       reject_a;
  logic       reject_b;
  logic [9:0] tbl_addr;                   // {TERM, TABLE, BIN}

  logic       prog_done;
  logic       start_update;
  logic       start_build;
  logic       stop;
  logic       entry_write;
  logic       build_wait;

  assign busy = (state != S_IDLE) || swap_pending;
  assign stop = !enable && !sw_build && state != S_IDLE;

  // The loop builds only with no swap pending and outside the hold, so it
  // builds the page that stays idle. swap_pending lasts until hold_active rises.
  assign build_wait = hold_active || swap_pending;

  // SOFTWARE DECODE
  logic       is_swap;
  logic       is_build;
  logic       is_tbl_addr;
  logic       is_tbl_data;
  logic       is_weight;
  logic       weight_mapped;
  logic       locked;
  logic       tbl_valid;
  logic       refused;
  logic       sw_accept;
  logic [1:0] tbl_term;
  logic [1:0] lane_term;
  logic [31:0] weight_rdata_a;
  logic [31:0] weight_rdata_b;

  assign is_swap       = sw_addr[11:2] == 10'h009;
  assign is_build      = sw_addr[11:2] == 10'h00a;
  assign is_tbl_addr   = sw_addr[11:2] == 10'h00b;
  assign is_tbl_data   = sw_addr[11:2] == 10'h00c;
  assign is_weight     = sw_addr[11:8] == 4'h1;
  assign weight_mapped = is_weight && 32'(sw_addr[6:3]) < K;
  assign locked        = enable || busy;
  assign tbl_term      = tbl_addr[9:8];

  always_comb begin
    if (tbl_addr[7])
      tbl_valid = tbl_term == 2'd0;
    else
      tbl_valid = tbl_term == 2'd0 || (tbl_term == 2'd1 && TAPS >= 2) || (tbl_term == 2'd2 && TAPS == 3);
    lane_term = tbl_addr[7] ? 2'd3 : tbl_term;
  end

  assign refused = sw_write && (((is_swap || is_build || is_tbl_data || weight_mapped) && locked)
                             || (is_swap && sw_wdata[1:0] == 2'd3)
                             || (is_tbl_data && !tbl_valid));
  assign sw_err    = !(is_swap || is_build || is_tbl_addr || is_tbl_data || weight_mapped) || refused;
  assign sw_accept = sw_req && sw_write && !sw_err;

  always_comb begin
    sw_rdata = 32'b0;
    if (is_tbl_addr)
      sw_rdata = {22'b0, tbl_addr};
    else if (weight_mapped)
      sw_rdata = sw_addr[7] ? weight_rdata_b : weight_rdata_a;
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= S_IDLE;
      step            <= 2'd0;
      hold_active     <= 1'b0;
      sw_build        <= 1'b0;
      search_pending  <= 1'b0;
      delay_valid     <= 1'b0;
      loop_delay      <= 5'd0;
      lag_candidate   <= 5'd0;
      search_peak_reg <= 32'd0;
      cap_req         <= 1'b0;
      cap_search      <= 1'b0;
      search_req      <= 1'b0;
      acc_req         <= 1'b0;
      swap_req        <= 1'b0;
      swap_target     <= 2'd0;
      entry_count     <= 7'd0;
      window_count    <= 32'd0;
      tbl_addr        <= 10'd0;
      solve_clk_en    <= 1'b0;
    end else begin
      solve_clk_en <= state == S_UPDATE || state == S_BUILD;

      if (search_request)
        search_pending <= 1'b1;

      // hold after a swap, counted from the sample it landed on
      if (landing)
        hold_active <= 1'b1;
      else if (since_swap >= 10'd512)
        hold_active <= 1'b0;

      if (stop) begin
        state <= S_IDLE;
        step  <= 2'd0;
      end else begin
        case (state)
          S_IDLE: begin
            if (enable) begin
              state       <= S_SEARCH;
              step        <= 2'd0;
              delay_valid <= 1'b0;
            end else if (sw_accept && is_build) begin
              state    <= S_BUILD;
              step     <= 2'd0;
              sw_build <= 1'b1;
            end
          end

          S_HOLD: begin
            if (!build_wait) begin
              state <= S_BUILD;
              step  <= 2'd0;
            end
          end

          S_SEARCH: begin
            case (step)
              2'd0: begin
                if (!cap_busy && !corr_busy) begin
                  cap_search     <= 1'b1;
                  cap_req        <= !cap_req;
                  search_pending <= search_request;
                  step           <= 2'd1;
                end
              end
              2'd1: begin
                if (!cap_busy) begin
                  search_req <= !search_req;
                  step       <= 2'd2;
                end
              end
              2'd2: begin
                if (!corr_busy) begin
                  search_peak_reg <= {2'b0, search_peak[37:8]};
                  lag_candidate   <= search_lag;
                  step            <= 2'd3;
                end
              end
              default: begin
                step <= 2'd0;
                if (search_peak_reg >= search_min) begin
                  loop_delay  <= lag_candidate;
                  delay_valid <= 1'b1;
                  state       <= S_ACC;
                end
              end
            endcase
          end

          S_ACC: begin
            case (step)
              2'd0: begin
                if (search_pending || !delay_valid) begin
                  state <= S_SEARCH;
                end else if (!cap_busy && !corr_busy) begin
                  cap_search <= 1'b0;
                  cap_req    <= !cap_req;
                  step       <= 2'd1;
                end
              end
              2'd1: begin
                if (!cap_busy) begin
                  acc_req     <= !acc_req;
                  entry_count <= 7'd0;
                  step        <= 2'd2;
                end
              end
              default: begin
                if (entry_event) begin
                  entry_count <= entry_count + 7'd1;
                  if (entry_count == 7'(ENTRIES - 1)) begin
                    state        <= S_UPDATE;
                    step         <= 2'd0;
                    window_count <= window_count + 32'd1;
                  end
                end
              end
            endcase
          end

          S_UPDATE: begin
            step <= 2'd1;
            if (step != 2'd0 && prog_done) begin
              step <= 2'd0;
              state <= build_wait ? S_HOLD : S_BUILD;
            end
          end

          S_BUILD: begin
            step <= 2'd1;
            if (step != 2'd0 && prog_done) begin
              step     <= 2'd0;
              sw_build <= 1'b0;
              state    <= sw_build ? S_IDLE : S_SWAP;
            end
          end

          S_SWAP: begin
            if (step == 2'd0) begin
              if (!swap_pending) begin
                swap_req    <= !swap_req;
                swap_target <= idle_page ? 2'd2 : 2'd1;
                step        <= 2'd1;
              end
            end else if (!swap_pending) begin
              state <= S_ACC;
              step  <= 2'd0;
            end
          end

          default: begin
            state <= S_IDLE;
            step  <= 2'd0;
          end
        endcase
      end

      // software commands, accepted only while stopped and idle
      if (sw_accept && is_swap) begin
        swap_req    <= !swap_req;
        swap_target <= sw_wdata[1:0];
      end
      if (sw_accept && is_tbl_addr)
        tbl_addr <= sw_wdata[9:0];
      if (sw_accept && is_tbl_data)
        tbl_addr[5:0] <= tbl_addr[5:0] + 6'd1;
    end
  end

  assign entry_write  = state == S_ACC && step == 2'd2 && entry_event;
  assign start_update = state == S_UPDATE && step == 2'd0 && !stop;
  assign start_build  = state == S_BUILD && step == 2'd0 && !stop;

  // WINDOW CHECKS AND ERROR COUNTS
  logic        pivot_check;
  logic        pivot_bad;
  logic        slot;                      // 0 while the datapath serves branch A, 1 for B
  logic [63:0] cov_wdata_a;
  logic [63:0] cov_wdata_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      power_sample <= 1'b0;
      power_ok_a   <= 1'b0;
      power_ok_b   <= 1'b0;
      reject_a     <= 1'b0;
      reject_b     <= 1'b0;
      reject       <= 2'd0;
      err_count_a  <= 16'd0;
      err_count_b  <= 16'd0;
    end else begin
      power_sample <= entry_write && entry_index == 7'd0;
      if (power_sample) begin
        power_ok_a <= $signed({cov_wdata_a[63], cov_wdata_a[63:32]}) >= $signed({1'b0, power_min});
        power_ok_b <= $signed({cov_wdata_b[63], cov_wdata_b[63:32]}) >= $signed({1'b0, power_min});
      end

      if (start_update) begin
        reject_a <= !power_ok_a;
        reject_b <= !power_ok_b;
      end else if (pivot_check) begin
        if (slot)
          reject_b <= reject_b || pivot_bad;
        else
          reject_a <= reject_a || pivot_bad;
      end

      if (state == S_UPDATE && step != 2'd0 && prog_done)
        reject <= {reject_b, reject_a};

      if (err_clear_a)
        err_count_a <= 16'd0;
      else if (state == S_UPDATE && step != 2'd0 && prog_done && reject_a && err_count_a != 16'hffff)
        err_count_a <= err_count_a + 16'd1;

      if (err_clear_b)
        err_count_b <= 16'd0;
      else if (state == S_UPDATE && step != 2'd0 && prog_done && reject_b && err_count_b != 16'hffff)
        err_count_b <= err_count_b + 16'd1;
    end
  end

  // PROGRAM
  logic       ld_nb;
  logic       ld_op;
  logic       op_dmode;
  logic [1:0] acc_mode;
  logic       ld_dreg_mem;
  logic       ld_dreg_acc;
  logic       mul_a_im;
  logic [1:0] mul_b_sel;
  logic [6:0] c_val;
  logic [1:0] part_op;
  logic [2:0] acc_re_op;
  logic [2:0] acc_im_op;
  logic [2:0] wd_op;
  logic       div_load;
  logic       div_step;
  logic       div_z;
  logic [$clog2(K)-1:0] wsel;
  logic       ld_opa_w;
  logic       ld_opb_w;
  logic       w_update;
  logic [2:0] g_op;
  logic       build_write;
  logic [5:0] build_bin;
  logic       cov_ce;
  logic       cov_we;
  logic [6:0] cov_addr;
  logic       prog_active;
  logic       advance;

  assign advance = !prog_active || slot;

  always_ff @(posedge clk) begin
    if (rst)
      slot <= 1'b0;
    else
      slot <= prog_active && !slot;
  end

  dpd_solver_program #(
    .TAPS      (TAPS),
    .K         (K),
    .DIV_STEPS (32 / STEP_BITS)
  ) u_program (
    .clk          (clk),
    .rst          (rst),
    .abort        (stop),
    .advance      (advance),
    .active       (prog_active),
    .start_update (start_update),
    .start_build  (start_build),
    .done         (prog_done),
    .entry_write  (entry_write),
    .entry_index  (entry_index),
    .cov_ce       (cov_ce),
    .cov_we       (cov_we),
    .cov_addr     (cov_addr),
    .ld_nb        (ld_nb),
    .ld_op        (ld_op),
    .op_dmode     (op_dmode),
    .acc_mode     (acc_mode),
    .ld_dreg_mem  (ld_dreg_mem),
    .ld_dreg_acc  (ld_dreg_acc),
    .mul_a_im     (mul_a_im),
    .mul_b_sel    (mul_b_sel),
    .c_val        (c_val),
    .part_op      (part_op),
    .acc_re_op    (acc_re_op),
    .acc_im_op    (acc_im_op),
    .wd_op        (wd_op),
    .div_load     (div_load),
    .div_step     (div_step),
    .div_z        (div_z),
    .wsel         (wsel),
    .ld_opa_w     (ld_opa_w),
    .ld_opb_w     (ld_opb_w),
    .w_update     (w_update),
    .g_op         (g_op),
    .pivot_check  (pivot_check),
    .build_write  (build_write),
    .build_bin    (build_bin)
  );

  // COVARIANCE MACRO PORTS
  // A program cycle reads macro A in its second half and macro B one cycle later, so that
  // each word reaches the datapath in its own branch's turn two program cycles on.
  always_ff @(posedge clk) begin
    if (rst) begin
      cov_a_ce <= 1'b0;
      cov_a_we <= 1'b0;
      cov_b_ce <= 1'b0;
      cov_b_we <= 1'b0;
    end else begin
      cov_a_ce <= cov_ce && !slot;
      cov_a_we <= cov_we && !slot;
      cov_b_ce <= cov_a_ce;
      cov_b_we <= cov_a_we;
    end
  end

  always_ff @(posedge clk) begin
    cov_a_addr <= cov_addr;
    cov_b_addr <= cov_a_addr;
  end

  assign cov_a_wdata = cov_wdata_a;
  assign cov_b_wdata = cov_wdata_b;

  // SHARED DATAPATH
  logic [63:0] cov_rdata;
  logic [23:0] wsel_re;
  logic [23:0] wsel_im;
  logic [23:0] wsel_re_a;
  logic [23:0] wsel_im_a;
  logic [23:0] wsel_re_b;
  logic [23:0] wsel_im_b;
  logic [31:0] v_re;
  logic [31:0] v_im;
  logic [31:0] d_value;
  logic [63:0] quotient;
  logic [63:0] z_value;
  logic [63:0] wn_value;
  logic [31:0] gain;
  logic [23:0] weight_re;
  logic [23:0] weight_im;

  assign cov_rdata = slot ? cov_b_rdata : cov_a_rdata;
  assign wsel_re   = slot ? wsel_re_b : wsel_re_a;
  assign wsel_im   = slot ? wsel_im_b : wsel_im_a;

  dpd_solver_lane #(
    .STEP_BITS (STEP_BITS)
  ) u_lane (
    .clk_solve   (clk_solve),
    .diag_load   (diag_load),
    .pivot_floor (pivot_floor),
    .mu          (mu),
    .cov_rdata   (cov_rdata),
    .wsel_re     (wsel_re),
    .wsel_im     (wsel_im),
    .ld_nb       (ld_nb),
    .ld_op       (ld_op),
    .op_dmode    (op_dmode),
    .acc_mode    (acc_mode),
    .ld_dreg_mem (ld_dreg_mem),
    .ld_dreg_acc (ld_dreg_acc),
    .mul_a_im    (mul_a_im),
    .mul_b_sel   (mul_b_sel),
    .c_val       (c_val),
    .part_op     (part_op),
    .acc_re_op   (acc_re_op),
    .acc_im_op   (acc_im_op),
    .div_load    (div_load),
    .div_step    (div_step),
    .div_z       (div_z),
    .ld_opa_w    (ld_opa_w),
    .ld_opb_w    (ld_opb_w),
    .pivot_bad   (pivot_bad),
    .v_re        (v_re),
    .v_im        (v_im),
    .d_value     (d_value),
    .quotient    (quotient),
    .z_value     (z_value),
    .wn_value    (wn_value),
    .gain        (gain),
    .weight_re   (weight_re),
    .weight_im   (weight_im)
  );

  // BRANCHES
  logic        sw_tbl_write_a;
  logic        sw_tbl_write_b;
  logic        sw_w_write_a;
  logic        sw_w_write_b;

  assign sw_tbl_write_a = sw_accept && is_tbl_data && !tbl_addr[6];
  assign sw_tbl_write_b = sw_accept && is_tbl_data && tbl_addr[6];
  assign sw_w_write_a   = sw_accept && weight_mapped && !sw_addr[7];
  assign sw_w_write_b   = sw_accept && weight_mapped && sw_addr[7];

  dpd_solver_branch #(
    .TAPS (TAPS),
    .K    (K)
  ) u_branch_a (
    .clk          (clk),
    .rst          (rst),
    .turn         (!slot),
    .entry        (entry_a),
    .wd_op        (wd_op),
    .v_re         (v_re),
    .v_im         (v_im),
    .d_value      (d_value),
    .quotient     (quotient),
    .z_value      (z_value),
    .wn_value     (wn_value),
    .cov_wdata    (cov_wdata_a),
    .wsel         (wsel),
    .w_update     (w_update),
    .accept       (!reject_a),
    .weight_re    (weight_re),
    .weight_im    (weight_im),
    .wsel_re      (wsel_re_a),
    .wsel_im      (wsel_im_a),
    .g_op         (g_op),
    .gain         (gain),
    .idle_page    (idle_page),
    .build_write  (build_write),
    .build_bin    (build_bin),
    .sw_tbl_write (sw_tbl_write_a),
    .sw_tbl_term  (lane_term),
    .sw_tbl_bin   (tbl_addr[5:0]),
    .sw_tbl_data  (sw_wdata),
    .own_wen      (tbl_own_a_wen),
    .own_waddr    (tbl_own_a_waddr),
    .own_wdata    (tbl_own_a_wdata),
    .own_wmask    (tbl_own_a_wmask),
    .cross_wen    (tbl_cross_a_wen),
    .cross_waddr  (tbl_cross_a_waddr),
    .cross_wdata  (tbl_cross_a_wdata),
    .cross_wmask  (tbl_cross_a_wmask),
    .tap2_wen     (tbl_tap2_a_wen),
    .tap2_waddr   (tbl_tap2_a_waddr),
    .tap2_wdata   (tbl_tap2_a_wdata),
    .tap2_wmask   (tbl_tap2_a_wmask),
    .sw_w_write   (sw_w_write_a),
    .sw_w_index   (sw_addr[3 +: $clog2(K)]),
    .sw_w_imag    (sw_addr[2]),
    .sw_w_data    (sw_wdata[23:0]),
    .sw_w_rdata   (weight_rdata_a)
  );

  dpd_solver_branch #(
    .TAPS (TAPS),
    .K    (K)
  ) u_branch_b (
    .clk          (clk),
    .rst          (rst),
    .turn         (slot),
    .entry        (entry_b),
    .wd_op        (wd_op),
    .v_re         (v_re),
    .v_im         (v_im),
    .d_value      (d_value),
    .quotient     (quotient),
    .z_value      (z_value),
    .wn_value     (wn_value),
    .cov_wdata    (cov_wdata_b),
    .wsel         (wsel),
    .w_update     (w_update),
    .accept       (!reject_b),
    .weight_re    (weight_re),
    .weight_im    (weight_im),
    .wsel_re      (wsel_re_b),
    .wsel_im      (wsel_im_b),
    .g_op         (g_op),
    .gain         (gain),
    .idle_page    (idle_page),
    .build_write  (build_write),
    .build_bin    (build_bin),
    .sw_tbl_write (sw_tbl_write_b),
    .sw_tbl_term  (lane_term),
    .sw_tbl_bin   (tbl_addr[5:0]),
    .sw_tbl_data  (sw_wdata),
    .own_wen      (tbl_own_b_wen),
    .own_waddr    (tbl_own_b_waddr),
    .own_wdata    (tbl_own_b_wdata),
    .own_wmask    (tbl_own_b_wmask),
    .cross_wen    (tbl_cross_b_wen),
    .cross_waddr  (tbl_cross_b_waddr),
    .cross_wdata  (tbl_cross_b_wdata),
    .cross_wmask  (tbl_cross_b_wmask),
    .tap2_wen     (tbl_tap2_b_wen),
    .tap2_waddr   (tbl_tap2_b_waddr),
    .tap2_wdata   (tbl_tap2_b_wdata),
    .tap2_wmask   (tbl_tap2_b_wmask),
    .sw_w_write   (sw_w_write_b),
    .sw_w_index   (sw_addr[3 +: $clog2(K)]),
    .sw_w_imag    (sw_addr[2]),
    .sw_w_data    (sw_wdata[23:0]),
    .sw_w_rdata   (weight_rdata_b)
  );

endmodule
