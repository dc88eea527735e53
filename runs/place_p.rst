Placement of the current RTL (place_o, place_p)
===============================================

At placement (ideal clocks, SS, placement parasitics) the current RTL
(commit 2d11bcc, run place_o) gave clk_smp -54.0 ps, against -37.6 ps for
the RTL of commit 64931db (run place_k) and a target of -42 ps (5% of the
period). Run place_p placed the same RTL with the fixed outline and the new
power grid. The worst path of all three is the ripple carry of a
cross-term multiplier (``u_cross.imag_low_carry[3]`` to
``u_cross.imag_low[22]``, or its ``real_low`` twin: 19 MAJx2 and an
XNOR2), on branch B in place_o and place_p and on branch A in place_k. The
RTL changes between the two commits only register two alignment flags in
``dpd_swap`` and the correlator's feedback sample, so we compared the
databases module by module.

Synthesis and settings
----------------------

The multipliers were synthesized alike. Traced back from their registers
in ``1_2_yosys.v``, the cross-term cones hold 2,829 cells on each branch
in place_k and 2,833 and 2,848 in place_o, with the same cell families
(about 1,045 XNOR2, 358 OA22, 356 MAJ) and the same Vt mix (about 2,475
RVT, 290 SLVT, 65 LVT). The flow settings up to placement did not change
between the commits, and both runs placed with the same command
(``global_placement -density 0.62 ... -routability_driven
-timing_driven``). The placer's path differed: place_o took 2 routability
iterations and ended at 377,626 um of legalized HPWL, place_k 10 and
391,959 um.

Placed cones
------------

Slow corner, failing clk_smp endpoints by module (count, worst, TNS), and
the combinational cells of each multiplier's cone with their mean distance
from the cone's centre:

============================ ========================== ==========================
module                       place_k                    place_o
============================ ========================== ==========================
``u_datapath_a.u_cross``     10, -37.6, -121.2 ps       12, -37.9, -282.6 ps
``u_datapath_b.u_cross``     8, -18.3, -101.8 ps        13, -54.0, -404.4 ps
``u_datapath_a.u_tap0``      10, -27.6, -160.9 ps       12, -30.7, -179.9 ps
``u_datapath_b.u_tap0``      10, -22.2, -132.9 ps       13, -39.5, -253.5 ps
``u_swap``                   3, -26.8, -39.8 ps         7, -39.5, -139.0 ps
cross cones, cells           2,710 / 2,720              2,768 / 2,790
cross cones, LVT / SLVT      221 / 97, 225 / 97         270 / 102, 279 / 99
cross cones, mean distance   14.3 / 15.2 um             19.8 / 18.2 um
tap 0 cones, mean distance   14.4 / 13.9 um             18.4 / 18.2 um
============================ ========================== ==========================

Along the worst path the carry chain's stages are alike (27 to 48 ps
each). The difference is the last net: in place_o the XNOR2 stands 41.4 um
(HPWL) from ``imag_low[22]``, against 17.7 um in place_k, which costs 12.9
ps in the XNOR2, 4.5 ps of wire and 3.8 ps of setup time at the register.

place_p repeats place_o closely:

============================ ========================== ==========================
figure                       place_o                    place_p
============================ ========================== ==========================
clk_smp WNS / TNS            -54.0 / -1,640.5 ps        -56.3 / -1,480.4 ps
clk_half WNS / TNS           -10.9 / -24.6 ps           -35.4 / -187.8 ps
``u_datapath_b.u_cross``     13, -54.0, -404.4 ps       15, -56.3, -415.0 ps
cross cone centres (um)      (115.8, 154.9), (79.0,     (118.6, 154.4), (77.9,
                             127.8)                     128.4)
cross cones, mean distance   19.8 / 18.2 um             19.7 / 18.1 um
last net of the worst path   41.4 um (``imag_low``)     50.3 um (``real_low``)
cells after placement        87,296                     87,320
legalized HPWL               377,626 um                 380,292 um
============================ ========================== ==========================

The loss is not in the multipliers' logic: it sits in every multiplier of
both branches, in code that the RTL change did not touch and that was
synthesized alike. Nor is it a chance draw of the placer. Placed again
with another outline and grid, the current netlist put the cones within 3
um of the same centres with the same spread, and lost the same 17 to 19 ps
on the same last net. We read it as a placement outcome of the current
netlist that a rerun will not recover. It must be won back by placement
(keeping each multiplier's output registers beside its last adder stage)
or by the repair after the tree. What in the new registers moves the
multipliers apart was not traced.

Not checked: a placement with another seed or density, and the tree step
and global route of place_o or place_p.
