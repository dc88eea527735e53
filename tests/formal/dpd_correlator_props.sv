// Request order of the correlator, bound into dpd_correlator for a k-induction proof.
module dpd_correlator_props (
  input logic       clk,
  input logic       rst,
  input logic       search_req,
  input logic       acc_req,
  input logic       corr_ack,
  input logic       busy,
  input logic       search,
  input logic       reading,
  input logic       producing,
  input logic       start,
  input logic       search_pending,
  input logic       acc_pending,
  input logic [5:0] final_stage,
  input logic [5:0] last_stage
);

  logic parity;
  logic pending;

  assign parity = search_req ^ acc_req;
  assign pending = search_pending | acc_pending;

  // RESET FIRST
  // The self-test starts instead from any state that meets the invariants
  // below, such as the last cycles of an accumulation.
  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

`ifndef ORDER_BROKEN
  always @* begin
    if (!started)
      assume (rst);
  end
`endif

  // SOLVER SIDE
  // clk_qtr rises on every other clk_half edge. The requests are clk_qtr
  // registers, and the solver sees corr_ack through one clk_qtr register
  // (corr_ack_q). The solver proof shows that it toggles a request only
  // while that register matches the requests.
  logic qtr_edge;
  logic ack_seen;
  logic idle_seen;

  always @(posedge clk) begin
    qtr_edge <= !qtr_edge;
    if (rst)
      ack_seen <= 1'b0;
    else if (qtr_edge)
      ack_seen <= corr_ack;
  end

  // The broken order lets the solver act on corr_ack in the cycle it changes.
`ifdef ORDER_BROKEN
  assign idle_seen = corr_ack == parity;
`else
  assign idle_seen = ack_seen == parity;
`endif

  always @(posedge clk) begin
    if (started && !rst) begin
      if (search_req != $past(search_req) || acc_req != $past(acc_req)) begin
        assume ($past(qtr_edge));
        assume ($past(idle_seen));
        assume (search_req == $past(search_req) || acc_req == $past(acc_req));
      end
    end
  end

  always @* begin
    if (rst)
      assume (search_req == 1'b0 && acc_req == 1'b0);
  end

  // CLEAN START
  // A search or accumulation starts only once the stage flags of the one
  // before have drained, so a search never ends on the done flag of an
  // accumulation.
  always @* begin
    if (started && !rst) begin
      start_drained:  assert (!start || (final_stage == 6'd0 && last_stage == 6'd0));
      search_drained: assert (!(start && search_pending) || final_stage[5:4] == 2'd0);
    end
  end

  // INVARIANTS FOR THE INDUCTION
  // The self-test assumes them in its first cycle and asserts nothing else.
`ifdef ORDER_BROKEN
  `define ORDER_CHECK(name, expr) always @* if (!started) name: assume (expr);
`else
  `define ORDER_CHECK(name, expr) always @* if (started && !rst) name: assert (expr);
`endif

  `ORDER_CHECK(producing_reading, !producing || reading)
  `ORDER_CHECK(reading_busy, !reading || busy)
  `ORDER_CHECK(final_single, (final_stage & (final_stage - 6'd1)) == 6'd0)
  `ORDER_CHECK(last_single, (last_stage & (last_stage - 6'd1)) == 6'd0)
  `ORDER_CHECK(final_stopped, final_stage == 6'd0 || (!reading && !producing))
  `ORDER_CHECK(idle_drained, busy || (final_stage[3:0] == 4'd0 && last_stage == final_stage))
  `ORDER_CHECK(idle_after_accumulation, busy || final_stage[5:4] == 2'd0 || !search)
  `ORDER_CHECK(one_outstanding, !(busy && pending))
  `ORDER_CHECK(ack_matches, (corr_ack == parity) == (!busy && !pending))
  `ORDER_CHECK(ack_seen_late, ack_seen != parity || corr_ack == parity)
  `ORDER_CHECK(ack_unseen_first, busy || !final_stage[4] || ack_seen != corr_ack)
  `ORDER_CHECK(no_request_second, busy || !final_stage[5] || !pending)

endmodule

bind dpd_correlator dpd_correlator_props u_order_props (.*);
