// Sequencer and table-write invariants of the solver, bound into dpd_solver for a k-induction proof.
module dpd_solver_props (
  input logic        clk,
  input logic        rst,
  input logic [3:0]  state,
  input logic        delay_valid,
  input logic        build_waiting,
  input logic        sw_build,
  input logic        sw_tbl_write_a,
  input logic        sw_tbl_write_b,
  input logic [1:0]  lane_term,
  input logic        tbl_own_a_wen,
  input logic [63:0] tbl_own_a_wmask,
  input logic        tbl_own_b_wen,
  input logic [63:0] tbl_own_b_wmask
);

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
      waiting_in_hold:    assert (!build_waiting || (state == S_HOLD && delay_valid));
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

endmodule

bind dpd_solver dpd_solver_props u_props (.*);
