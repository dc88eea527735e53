First placement of the full netlist
===================================

We took the first full netlist (``TAPS = 2``) through synthesis,
floorplan and placement with the stock ABC speed script and no adder map.
The floorplan, pins, grid and scan chains came out as planned. Timing at
placement did not: clk_smp and clk_half are far outside their placement
targets, and the cause is logic depth in two arithmetic stages.

Figures
-------

============================== ================ =============
figure                         result           target
============================== ================ =============
cells after synthesis          115,218          about 50,000
cells after placement          118,167          about 50,000
flops (all scan but 10)        9,668
cell area after placement      15,635 um²
core                           210.1 x 175.0 um 1.2:1
starting utilization           54.2%            54%
SLVT share after placement     12.1%            at most 35%
global placement overflow      0.0999
WNS clk_smp                    -542.2 ps        -42 ps
WNS clk_half                   -201.4 ps        -83 ps
WNS clk_qtr                    -28.2 ps         -167 ps
WNS pclk                       +223.7 ps
TNS (all clocks)               -87,023 ps
============================== ================ =============

Slack is at the slow corner with ideal clocks, 5% derates, the macros' 10%
derate and the setup uncertainty in. Figures through a macro rest on its
typical-only view and are estimates.

Worst paths
-----------

clk_smp, the tap sum at e8 in branch B, 47 cells deep with short wires::

    Startpoint: u_datapath_b.tap1_q[0]$_DFF_P_
    Endpoint: u_datapath_b.sum_q_e8[28]$_DFF_P_
      72.8   72.8 v u_datapath_b.tap1_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      41.0  113.7 v _174454_/Y (MAJx2_ASAP7_75t_SL)
      ...   (44 cells, mostly MAJx2, AO21, OA21 in a carry chain)
      27.5 1322.5 ^ _174584_/Y (XNOR2x2_ASAP7_75t_SL)
    780.3 data required time, -542.2 slack (VIOLATED)

clk_half, from the correlator's phase register through an operand select
and a multiply into the basis register, 38 cells deep::

    Startpoint: u_correlator.phase[1]$_SDFFE_PP0P_
    Endpoint: u_correlator.u_lane_b.u_basis.t1[27]$_DFF_P_
    1794.4 data arrival time, -201.4 slack (VIOLATED)

clk_qtr, the core reset from its clk_smp register to a solver weight, one
clk_smp cycle with the reset fanning out to the whole qtr domain before
buffering::

    Startpoint: u_clocks.core_rst$_DFF_PN1_
    Endpoint: u_solver.u_lane_a.w_im[1][5]$_SDFFCE_PN0P_
    -28.2 slack (VIOLATED)

Diagnosis
---------

* The e8 path is a ripple of majority cells. Yosys chains the three-input
  sum as two adders, and with no adder map and the speed script ABC kept the
  carry chain. Placement is not the cause: the largest load on the path is
  5 fF.
* The clk_half path multiplies in the same cycle as the operand select that
  ``phase`` drives.
* The cell count is 2.3 times the plan. The correlator (2,732 flops) and the
  solver (2,572 flops) hold most of the arithmetic.

Follow-up
---------

We tried the stock flow's wrapped-operator option (parallel-prefix adders,
Booth multipliers) as the fix. Its synthesis evaluates every operator in
every architecture and had not finished after 45 minutes, and the stock
flow then refuses the netlist unless the database is hierarchical
(``SYNTH_WRAPPED_OPERATORS or SWAP_ARITH_OPERATORS require
OPENROAD_HIERARCHICAL to be set``). We dropped it.

Meanwhile the sample path RTL was restructured (Booth-recoded operands,
products split over the multiply stages). ``dpd_datapath`` synthesized alone
with the same settings now has 13,689 cells and +173 ps of slack at
833 ps without wires, its worst path ending in the tap-0 multiplier
(``x_q_booth_e4[4]`` to ``u_tap0.qq_low[20]``). The next run takes the
current RTL with unchanged settings.

Not checked
-----------

The clock tree, routing and hold were not run. The shift-mode constraints
were read on the synthesized netlist only.
