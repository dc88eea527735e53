Booth multipliers and the split e8 sum
======================================

The placement of the restructured RTL missed on two stages: the e8 sum of
the sample path (a 30-bit carry chain, 907 ps) and the correlator's basis
stage (operand select and multiply in one ``clk_half`` cycle). We tried
three synthesis changes on the same RTL (commit c618337), each in its own
build folder, before touching the RTL:

* ``SYNTH_ARGS = -noabc -booth`` (run ``flow-booth``).
* ``ABC_CLOCK_PERIOD_IN_PS = 550`` to make ABC map for a tighter delay
  (run ``flow-abc``). The netlist came out with the same 91,591 cells, and
  with Booth as well the floorplan repair ended on exactly the same figures
  as Booth alone, so ABC's delay target does not reach these stages. Both
  runs were stopped at global placement.
* The stock wrapped-operator option was dropped earlier, after 45 minutes
  of synthesis without an end.

Booth alone
-----------

============================== ================ ================
figure                         stock operators  Booth
============================== ================ ================
cells after synthesis          91,591           91,364
cells after placement          92,832           91,078
cell area after placement      12,471 um²       12,149 um²
SLVT share after placement     11.2%            12.0%
WNS clk_smp                    -126.7 ps        -118.5 ps
WNS clk_half                   -95.7 ps         -64.4 ps
WNS clk_qtr                    +6.6 ps          -41.2 ps
worst hold (ideal clocks)      -11.7 ps         -12.4 ps
============================== ================ ================

Slow corner, ideal clocks, 5% derates, the macros' 10% derate and the setup
uncertainty. The clk_half target (-83 ps) is met with Booth, and clk_qtr
stays well inside its -167 ps. clk_smp still ends on the e8 sum::

    Startpoint: u_datapath_a.u_cross.product_q[0]$_DFF_P_
    Endpoint: u_datapath_a.sum_q_e8[28]$_DFF_P_
    898.9 data arrival time, -118.5 slack (VIOLATED)

    Startpoint: u_correlator.phase[1]$_SDFFE_PP0P_
    Endpoint: u_correlator.u_lane_b.u_basis.t1[27]$_DFF_P_
    1644.5 data arrival time, -64.4 slack (VIOLATED)

    Startpoint: u_clocks.core_rst$_DFF_PN1_
    Endpoint: u_solver.u_branch_b.w_re[4][12]$_SDFFCE_PN0P_
    -41.2 slack (VIOLATED)

Fix
---

The e8 sum is an RTL matter. We split it at the rounding point: the high
parts of the products (bits 12 and up) add in parallel at e8, while the low
12 bits and the rounding half form a 3-bit carry, which e9 adds before it
saturates. ``floor((S + 2048) / 4096)`` equals the high sum plus that carry
exactly, so the function and the latency are unchanged, and all twelve bench
runs pass. Booth is kept in the flow settings.

Result
------

Placement of commit 5e913b3 (split e8 sum, Booth), run ``place_e8_split``:

============================== ================ ================
figure                         Booth            split e8 sum
============================== ================ ================
cells after synthesis          91,364           91,899
cells after placement          91,078           92,068
cell area after placement      12,149 um²       12,248 um²
SLVT share after placement     12.0%            11.6%
WNS clk_smp                    -118.5 ps        -72.7 ps
WNS clk_half                   -64.4 ps         -36.3 ps
WNS clk_qtr                    -41.2 ps         +12.6 ps
TNS clk_smp                    -9,632 ps        -5,232 ps
worst hold (ideal clocks)      -12.4 ps         -12.0 ps
============================== ================ ================

The e8 sum is off the list. clk_half and clk_qtr meet their placement
targets. clk_smp misses its -42 ps target by 31 ps, now on the e5 half
products of the tap-0 multiply, 20 cells and 853 ps from the gain register::

    Startpoint: u_datapath_b.gain0_e4[7]$_SDFF_PP0_
    Endpoint: u_datapath_b.u_tap0.qi_high[16]$_DFF_P_
    852.6 data arrival time, -72.7 slack (VIOLATED)

Not checked: placement repair does not run before the clock tree in this
flow, and the clock tree, routing and hold repair were not run. The next
step is the e5 stage (the gain register's fanout into the Booth rows), or
the timing repair after the tree, which closed about 40 ps on the first
netlist.
