Floorplan setup margin (place_m60)
==================================

The worst clk_smp path at placement of the current RTL (``place_p``, and
the placement of ``release_2``, which repeated it to the picosecond) is the
ripple carry of branch B's cross-term multiplier: 19 MAJx2 and an XNOR2
from ``u_cross.real_low_carry[3]`` to ``u_cross.real_low[22]``. Its first
seven MAJx2 cells are RVT at 44 to 58 ps each, the rest SLVT at 27 to 30 ps.

The Vt mix is set before placement. The stock floorplan step repairs setup
with no wires (``repair_timing -setup`` with unbuffer, sizeup, swap and
vt_swap moves), and on this netlist it stopped at +0.3 ps with 390 cells
moved to a faster Vt. Placement then adds the wires, and its own repair
fixes only slew, capacitance and fanout. The whole wire loss of about 57 ps
therefore lands on the chain that the floorplan repair had just brought to
zero, and the remaining RVT stages are never revisited before the tree
step.

Fix
---

The floorplan hook now sets that repair's margin to 60 ps
(``FLOORPLAN_SETUP_MARGIN`` in the flow settings), about the wire loss
measured on ``place_p``. CI keeps its -10 ns, so that its repair stops at
once. The same hook already sets the dont-use list, which the stock step
does not read.

Run ``place_m60`` placed the synthesis of the current RTL with this margin
(``make place FLOW_NAME=fp-m60 FLOW_CORES=2``). The repair ended at +44.5 ps
(the swap counter's endpoint set the limit) after 79 s::

    final |   0 |   736 |   0 |   0 |   546 |  +0.1% |  44.455 | ... | u_swap.swap_count\[31\]$_SDFFE_PP0P_/D
    [INFO RSZ-0051] Resized 736 instances: 126 up, 0 up match, 0 down, 610 VT

Placement at SS with placement parasitics and ideal clocks:

=========================== ======================= =======================
figure                      release_2 (place_p)     place_m60
=========================== ======================= =======================
clk_smp WNS / TNS           -56.3 / -1,480.4 ps     -20.8 / -94.5 ps
clk_half WNS / TNS          -35.4 / -187.8 ps       +26.2 / 0 ps
clk_qtr WNS                 +339.4 ps               +316.9 ps
hold (ideal clocks)         -11.6 ps                -11.9 ps
cells after placement       87,320                  86,790
cell area                   11,951 um2              11,914 um2
SLVT cells                  8,028 of 87,271 (9.2%)  8,248 of 86,741 (9.5%)
legalized HPWL              366,853 um              366,837 um
global placement            27 min 0 s              27 min 16 s
=========================== ======================= =======================

The worst clk_smp path is now a different chain of the same multiplier
(``u_cross.real_high[1]`` to ``u_cross.product_i[28]``), with every MAJx2
but the first at SLVT. The cell count fell by 530 and the area by 37 um2.
Where those cells went was not traced.

Not run: the tree step, routing and sign-off of this placement. The margin
moves every later stage, so the next whole run carries it unmeasured
beyond placement.
