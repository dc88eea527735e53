Placement of the restructured RTL
=================================

We placed the current RTL (Booth-recoded sample path, solver split into
branches) with the settings of the first run. The netlist is 21% smaller
and clk_smp improved by 416 ps, but clk_smp and clk_half still miss their
placement targets on the same two stages as before.

Figures
-------

============================== ================ ================ =============
figure                         first netlist    current RTL      target
============================== ================ ================ =============
cells after synthesis          115,218          91,591           about 50,000
cells after placement          118,167          92,832           about 50,000
flops                          9,668            8,674
cell area after placement      15,635 um²       12,471 um²
core                           210.1 x 175.0 um 193.5 x 160.9 um 1.2:1
starting utilization           54.2%            54.3%            54%
SLVT share after placement     12.1%            11.2%            at most 35%
WNS clk_smp                    -542.2 ps        -126.7 ps        -42 ps
WNS clk_half                   -201.4 ps        -95.7 ps         -83 ps
WNS clk_qtr                    -28.2 ps         +6.6 ps          -167 ps
WNS pclk                       +223.7 ps        +4090.7 ps
TNS clk_smp / clk_half         -78,273 / -6,012 -10,426 / -2,175
worst hold (ideal clocks)                       -11.7 ps
============================== ================ ================ =============

Slack is at the slow corner with ideal clocks, derates and setup
uncertainty in. Figures through a macro are estimates.

Worst paths
-----------

clk_smp, still the e8 sum, now 30 cells deep::

    Startpoint: u_datapath_a.u_tap0.product_i[0]$_DFF_P_
    Endpoint: u_datapath_a.sum_i_e8[28]$_DFF_P_
    907.0 data arrival time, -126.7 slack (VIOLATED)

clk_half, the correlator's operand select and multiply, 44 cells deep::

    Startpoint: u_correlator.phase[0]$_SDFFE_PP0P_
    Endpoint: u_correlator.u_lane_a.u_basis.t1[26]$_DFF_P_
    1689.7 data arrival time, -95.7 slack (VIOLATED)

clk_qtr meets its target. Its worst path is the core reset fanning out
from its clk_smp register to the solver weights in one clk_smp cycle.

Diagnosis and next step
-----------------------

* Both misses are logic depth inside one pipeline stage, not wire. The e8
  stage adds three products and the delayed tap in one cycle, and the
  correlator basis stage selects its operands by ``phase`` and multiplies
  in the same cycle.
* Placement repair does not run before the clock tree in this flow, so
  part of the gap closes in the timing repair after the tree. The e8 miss
  of 127 ps is larger than what sizing gave in the first run (about 40 ps),
  so the e8 sum needs a carry-save stage in the RTL (the specification
  keeps two spare cycles of latency), and the basis stage a register
  between the select and the multiply.
* The covariance macros came 14.98 um apart after snapping to the site
  grid, under the 15 um channel, and the floorplan check failed on it. The
  geometry now places channels at 16 um.

Not checked
-----------

Clock tree, routing, hold repair and the scan shift simulation were not
run. The floorplan check on this database fails only on the covariance
channel fixed above.
