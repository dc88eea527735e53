// Sequencer and table-write invariants of the solver, bound into dpd_solver for a k-induction proof.
module dpd_solver_props (
  input logic        clk,
  input logic        rst,
  input logic [3:0]  state,
  input logic        delay_valid,
  input logic        sw_build,
  input logic        sw_tbl_write_a,
  input logic        sw_tbl_write_b,
  input logic [1:0]  lane_term,
  input logic        tbl_own_a_wen,
  input logic [63:0] tbl_own_a_wmask,
  input logic        tbl_own_b_wen,
  input logic [63:0] tbl_own_b_wmask,
  input logic        search_req,
  input logic        acc_req,
  input logic        corr_ack,
  input logic        corr_ack_q,
  input logic        cap_req,
  input logic        cap_done,
  input logic        cap_done_q,
  input logic        swap_req,
  input logic        swap_ack,
  input logic        swap_ack_q,
  input logic        swap_ack_seen,
  input logic        swap_pending,
  input logic [1:0]  step
);

  localparam logic [3:0] S_SEARCH = 4'd1;
  localparam logic [3:0] S_ACC    = 4'd2;
  localparam logic [3:0] S_UPDATE = 4'd3;
  localparam logic [3:0] S_BUILD  = 4'd4;
  localparam logic [3:0] S_SWAP   = 4'd5;
  localparam logic [3:0] S_HOLD   = 4'd6;

  localparam logic [63:0] G1_MASK = {{32{1'b1}}, 32'b0};

  // RESET FIRST
  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (rst);
  end

  // DELAY VALID FROM SEARCH TO SWAP
  // The accumulation state never sees an invalid delay, so its test of
  // delay_valid is redundant.
  always @* begin
    if (started && !rst) begin
      acc_delay_valid:    assert (state != S_ACC || delay_valid);
      update_delay_valid: assert ((state != S_UPDATE && state != S_SWAP) || delay_valid);
      build_delay_valid:  assert (state != S_BUILD || sw_build || delay_valid);
      hold_delay_valid:   assert (state != S_HOLD || delay_valid);
      sw_build_in_build:  assert (!sw_build || state == S_BUILD);
    end
  end

  // NO G1 WRITE BY SOFTWARE
  // At TAPS = 1 a software table write reaches a branch only for G0 or a
  // cross table, so an own-table write never carries the G1 mask.
  always @* begin
    if (started && !rst) begin
      no_g1_write_a: assert (!(sw_tbl_write_a && lane_term == 2'd1));
      no_g1_write_b: assert (!(sw_tbl_write_b && lane_term == 2'd1));
    end
  end

  always @(posedge clk) begin
    if (started && !rst) begin
      no_g1_mask_a: assert (!tbl_own_a_wen || tbl_own_a_wmask != G1_MASK);
      no_g1_mask_b: assert (!tbl_own_b_wen || tbl_own_b_wmask != G1_MASK);
    end
  end

`ifdef REQUEST_ORDER
  // REQUEST ORDER
  // The correlator and capture acknowledge only a request that is
  // outstanding. A correlator request then goes out only once corr_ack_q
  // has shown the last one finished, and only after a capture that was
  // armed after it, so a search never starts on the heels of an
  // accumulation. A capture is armed only while the correlator and the
  // capture unit are both idle, so it never overwrites a window in use.
  logic captured;

  always @(posedge clk) begin
    if (started && !rst && $past(rst)) begin
      assume (!corr_ack && !cap_done);
    end else if (started && !rst) begin
      if (corr_ack != $past(corr_ack))
        assume ($past(corr_ack) != $past(search_req ^ acc_req));
      if (cap_done != $past(cap_done))
        assume ($past(cap_done) != $past(cap_req));
    end
  end

  always @* begin
    if (rst)
      assume (!corr_ack && !cap_done);
  end

  // captured follows corr_ack_q and cap_done_q, which take their inputs on the same edge
  always @(posedge clk) begin
    if (rst || corr_ack != corr_ack_q)
      captured <= 1'b0;
    else if (cap_done != cap_done_q)
      captured <= 1'b1;
  end

  always @(posedge clk) begin
    if (started && !rst && !$past(rst)) begin
      one_request:      assert (search_req == $past(search_req) || acc_req == $past(acc_req));
      if (search_req != $past(search_req) || acc_req != $past(acc_req)) begin
        request_on_idle:  assert ($past(corr_ack_q) == $past(search_req ^ acc_req));
        request_captured: assert ($past(captured));
      end
      if (cap_req != $past(cap_req)) begin
        capture_on_idle: assert ($past(corr_ack_q) == $past(search_req ^ acc_req) && $past(cap_done_q) == $past(cap_req));
      end
    end
  end

  // SWAP BEFORE BUILD
  // The swap unit acknowledges only an outstanding request. The loop's own
  // build then never runs while a swap is pending, so no swap lands while
  // the loop writes a table.
  always @(posedge clk) begin
    if (started && !rst && $past(rst)) begin
      assume (!swap_ack);
    end else if (started && !rst && swap_ack != $past(swap_ack)) begin
      assume ($past(swap_ack) != $past(swap_req));
    end
  end

  always @* begin
    if (rst)
      assume (!swap_ack);
  end

  always @* begin
    if (started && !rst) begin
      build_no_swap:    assert (state != S_BUILD || sw_build || !swap_pending);
      swap_ack_settled: assert (swap_ack_seen != swap_req || (swap_ack_q == swap_req && swap_ack == swap_req));
      swap_ack_passed:  assert (swap_ack_q != swap_req || swap_ack == swap_req);
    end
  end

  // invariants for the induction
  logic armed;

  assign armed = (state == S_SEARCH || state == S_ACC) && step == 2'd1;

  always @* begin
    if (started && !rst) begin
      armed_idle:     assert (!armed || corr_ack_q == (search_req ^ acc_req));
      armed_captured: assert (!armed || cap_req != cap_done_q || captured);
      corr_ack_new:   assert (corr_ack == corr_ack_q || corr_ack == (search_req ^ acc_req));
      cap_done_new:   assert (cap_done == cap_done_q || cap_done == cap_req);
    end
  end
`endif

endmodule

bind dpd_solver dpd_solver_props u_props (.*);
