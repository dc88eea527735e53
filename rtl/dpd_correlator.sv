// Half-rate correlator for the loop delay search and the covariance accumulation of both branches.
module dpd_correlator #(
  parameter int TAPS = 2
) (
  input  logic         clk,
  input  logic         clk_corr,
  input  logic         rst,
  output logic         corr_clk_en,
  input  logic         search_req,
  input  logic         acc_req,
  output logic         corr_ack,
  input  logic [31:0]  fb_gain_a,
  input  logic [31:0]  fb_gain_b,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]   loop_delay,               // not needed by the arithmetic
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0]   search_lag,
  output logic [37:0]  search_peak,
  output logic         entry_toggle,
  output logic [6:0]   entry_index,
  output logic [63:0]  entry_a,
  output logic [63:0]  entry_b,
  output logic [15:0]  acc_cycles,
  output logic         rd_en,
  output logic [7:0]   rd_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] rd_data_a,                // upper bits unused
  input  logic [127:0] rd_data_b
  // verilator lint_on UNUSEDSIGNAL
);

  localparam int K = 3 * TAPS + 2;

  // REQUESTS
  // corr_ack toggles once for every finished search or accumulation.
  logic search_seen;
  logic acc_seen;
  logic search_pending;
  logic acc_pending;
  logic busy;
  logic search;
  logic start;
  logic done;

  assign search_pending = search_req ^ search_seen;
  assign acc_pending = acc_req ^ acc_seen;
  assign start = ~busy & (search_pending | acc_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      search_seen <= 1'b0;
      acc_seen <= 1'b0;
      busy <= 1'b0;
      search <= 1'b0;
      corr_ack <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        search <= search_pending;
        if (search_pending) begin
          search_seen <= search_req;
        end else begin
          acc_seen <= acc_req;
        end
      end else if (done) begin
        busy <= 1'b0;
        corr_ack <= ~corr_ack;
      end
    end
  end

  // The lanes need an edge in every cycle of an operation, from the first
  // word load to the last result.
  assign corr_clk_en = busy;

  // READ POINTER
  // A frame is four cycles with a feedback read in phase 2 and an output
  // read in phase 0. Output word w is read three frames after feedback
  // word w, which matches the basis pipeline. A search pass is 121 frames,
  // one more than its 120 output words, for the extra feedback word that a
  // lag not divisible by four needs.
  logic       reading;
  logic [1:0] phase;
  logic [6:0] frame;
  logic [4:0] read_lag;
  logic [1:0] shift;
  logic       frame_last;
  logic [6:0] f_word;
  logic [6:0] u_word;
  logic       final_now;

  assign frame_last = search ? (frame == 7'd120) : (frame == 7'd127);
  assign f_word = frame + {4'd0, read_lag[4:2]};
  assign u_word = (search && frame < 7'd2) ? frame + 7'd119 : frame - 7'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      rd_en <= 1'b0;
    end else begin
      if (start) begin
        reading <= 1'b1;
      end else if (final_now) begin
        reading <= 1'b0;
      end
      rd_en <= reading & phase[0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      phase <= 2'd0;
      frame <= 7'd0;
      read_lag <= 5'd0;
    end else if (reading) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        frame <= frame_last ? 7'd0 : frame + 7'd1;
        shift <= read_lag[1:0];
        if (search && frame_last) begin
          read_lag <= read_lag + 5'd1;
        end
      end
    end
    if (phase == 2'd1) begin
      rd_addr <= {1'b1, f_word};
    end else begin
      rd_addr <= {1'b0, u_word};
    end
  end

  // PRODUCT POINTER
  // The sample at the operand multiplexer, fourteen cycles behind the read
  // pointer. Search passes are 484 cycles with 480 products, accumulation
  // entries 512 cycles with no gap.
  logic       producing;
  logic       product_go;
  logic [8:0] sample;
  logic [4:0] lag;
  logic [3:0] sel_j;
  logic [3:0] sel_k;
  logic       sel_u;
  logic       pass_end;
  logic       run_now;
  logic       first_now;
  logic       last_now;

  assign product_go = reading & ~producing & (frame == 7'd3) & (phase == 2'd1);
  assign pass_end = search ? (sample == 9'd483) : (sample == 9'd511);
  assign run_now = producing & (~search | (sample < 9'd480));
  assign first_now = producing & (sample == 9'd0);
  assign last_now = producing & (search ? (sample == 9'd479) : (sample == 9'd511));
  assign final_now = last_now & (search ? (lag == 5'd31) : (sel_u & (sel_j == 4'(K - 1))));

  always_ff @(posedge clk) begin
    if (rst) begin
      producing <= 1'b0;
    end else if (product_go) begin
      producing <= 1'b1;
    end else if (final_now) begin
      producing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (product_go) begin
      sample <= 9'd0;
      lag <= 5'd0;
      sel_j <= 4'd0;
      sel_k <= 4'd0;
      sel_u <= search;
    end else if (producing) begin
      sample <= pass_end ? 9'd0 : sample + 9'd1;
      if (pass_end) begin
        lag <= lag + 5'd1;
      end

      // upper triangle by rows, then the u column
      if (pass_end && !search) begin
        if (sel_u) begin
          sel_j <= sel_j + 4'd1;
        end else if (sel_k != 4'(K - 1)) begin
          sel_k <= sel_k + 4'd1;
        end else if (sel_j != 4'(K - 1)) begin
          sel_j <= sel_j + 4'd1;
          sel_k <= sel_j + 4'd1;
        end else begin
          sel_j <= 4'd0;
          sel_u <= 1'b1;
        end
      end
    end
  end

  // STAGE FLAGS
  // Operand registers, products, rounding and sum follow the multiplexer by
  // one cycle each, and the search peak takes three more.
  logic [2:0] run_stage;
  logic [2:0] first_stage;
  logic [5:0] last_stage;
  logic [5:0] final_stage;
  logic       acc_en;
  logic       acc_first;
  logic       entry_load;
  logic       compare;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_stage <= '0;
      first_stage <= '0;
      last_stage <= '0;
      final_stage <= '0;
    end else begin
      run_stage <= {run_stage[1:0], run_now};
      first_stage <= {first_stage[1:0], first_now};
      last_stage <= {last_stage[4:0], last_now};
      final_stage <= {final_stage[4:0], final_now};
    end
  end

  assign acc_en = run_stage[2];
  assign acc_first = first_stage[2];
  assign entry_load = last_stage[3] & ~search;
  assign compare = last_stage[5] & search;
  assign done = search ? final_stage[5] : final_stage[3];

  // ENTRY HAND-OFF
  logic [6:0] entry_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_toggle <= 1'b0;
      entry_index <= 7'd0;
      entry_count <= 7'd0;
    end else begin
      if (start) begin
        entry_count <= 7'd0;
      end else if (entry_load) begin
        entry_toggle <= ~entry_toggle;
        entry_index <= entry_count;
        entry_count <= entry_count + 7'd1;
      end
    end
  end

  // ACCUMULATION LENGTH
  // Counted at the sum stage from the first product to the last, so a gap
  // anywhere in the stream would show.
  logic [15:0] span;

  always_ff @(posedge clk) begin
    if (rst) begin
      span <= 16'd0;
      acc_cycles <= 16'd0;
    end else begin
      if (start) begin
        span <= 16'd0;
      end else if (busy && !search && (acc_en || span != 16'd0)) begin
        span <= span + 16'd1;
      end
      if (!search && final_stage[2]) begin
        acc_cycles <= span + 16'd1;
      end
    end
  end

  // LANES
  logic [2:0]         f_pick_next;
  logic [1:0]         u_pick;
  logic               f_load;
  logic               u_load;
  logic               history_clear;
  logic signed [13:0] a_y_re;
  logic signed [13:0] a_y_im;
  logic signed [14:0] a_q3_re;
  logic signed [14:0] a_q3_im;
  logic signed [13:0] b_y_re;
  logic signed [13:0] b_y_im;
  logic signed [14:0] b_q3_re;
  logic signed [14:0] b_q3_im;
  logic signed [34:0] a_acc_re;
  logic signed [34:0] a_acc_im;
  logic signed [34:0] b_acc_re;
  logic signed [34:0] b_acc_im;

  // The lanes register the feedback sample, so they get the pick (shift +
  // phase) that stands after the coming edge.
  always_comb begin
    if (start) begin
      f_pick_next = {1'b0, shift};
    end else if (reading && phase == 2'd3) begin
      f_pick_next = {1'b0, read_lag[1:0]};
    end else if (reading) begin
      f_pick_next = {1'b0, shift} + {1'b0, phase} + 3'd1;
    end else begin
      f_pick_next = {1'b0, shift} + {1'b0, phase};
    end
  end

  assign u_pick = phase ^ 2'd2;
  assign f_load = reading & (phase == 2'd3);
  assign u_load = reading & (phase == 2'd1);
  assign history_clear = product_go | last_now;

  dpd_correlator_lane #(
    .TAPS (TAPS)
  ) u_lane_a (
    .clk           (clk_corr),
    .search        (search),
    .gain          (fb_gain_a),
    .rd_data       (rd_data_a[111:0]),
    .f_load        (f_load),
    .u_load        (u_load),
    .f_pick_next   (f_pick_next),
    .u_pick        (u_pick),
    .history_clear (history_clear),
    .sel_j         (sel_j),
    .sel_k         (sel_k),
    .sel_u         (sel_u),
    .acc_en        (acc_en),
    .acc_first     (acc_first),
    .entry_load    (entry_load),
    .own_y_re      (a_y_re),
    .own_y_im      (a_y_im),
    .own_q3_re     (a_q3_re),
    .own_q3_im     (a_q3_im),
    .cross_y_re    (b_y_re),
    .cross_y_im    (b_y_im),
    .cross_q3_re   (b_q3_re),
    .cross_q3_im   (b_q3_im),
    .acc_re        (a_acc_re),
    .acc_im        (a_acc_im),
    .entry         (entry_a)
  );

  dpd_correlator_lane #(
    .TAPS (TAPS)
  ) u_lane_b (
    .clk           (clk_corr),
    .search        (search),
    .gain          (fb_gain_b),
    .rd_data       (rd_data_b[111:0]),
    .f_load        (f_load),
    .u_load        (u_load),
    .f_pick_next   (f_pick_next),
    .u_pick        (u_pick),
    .history_clear (history_clear),
    .sel_j         (sel_j),
    .sel_k         (sel_k),
    .sel_u         (sel_u),
    .acc_en        (acc_en),
    .acc_first     (acc_first),
    .entry_load    (entry_load),
    .own_y_re      (b_y_re),
    .own_y_im      (b_y_im),
    .own_q3_re     (b_q3_re),
    .own_q3_im     (b_q3_im),
    .cross_y_re    (a_y_re),
    .cross_y_im    (a_y_im),
    .cross_q3_re   (a_q3_re),
    .cross_q3_im   (a_q3_im),
    .acc_re        (b_acc_re),
    .acc_im        (b_acc_im),
    .entry         (entry_b)
  );

  // SEARCH PEAK
  logic [4:0]  compare_lag;
  logic [35:0] peak;

  always_ff @(posedge clk) begin
    if (start) begin
      compare_lag <= 5'd0;
    end else if (compare) begin
      compare_lag <= compare_lag + 5'd1;
    end
  end

  dpd_correlator_search u_search (
    .clk      (clk_corr),
    .a_re     (a_acc_re),
    .a_im     (a_acc_im),
    .b_re     (b_acc_re),
    .b_im     (b_acc_im),
    .compare  (compare),
    .lag      (compare_lag),
    .peak_lag (search_lag),
    .peak     (peak)
  );

  assign search_peak = {2'd0, peak};

endmodule
