Clock insertion delay at the tree step (clk-1, clk-2)
=====================================================

The divided clocks start at the clk_smp pin. Each passes the root driver,
its divider flop, its bypass mux and its trunk driver before its tree, and
most of its registers sit behind a clock gate as well. clk_smp has only the
root driver ahead of its tree, and delay buffers at its root then bring it
to the divided clocks for the crossing registers. We took the placement of
run ``place_k`` (RTL of commit 64931db) through the tree step again with
the hooks changed, on 2 threads in ``build/flow-clk1`` and
``build/flow-clk``, and compared both with the tree database of run
``route_k``.

Unless said otherwise, every figure is at SS with placement parasitics and
clock wires estimated on M5, the way ``make clock-report`` measures a
database without a SPEF.

Cause
-----

We traced the clock path of every sink of ``route_k``'s tree database
(``4_cts.odb``) and summed its delay by segment, each with the wire into
it. Mean over the sinks of each clock, in ps:

=============================== ========= ========== =========
segment                         clk_smp   clk_half   clk_qtr
=============================== ========= ========== =========
root driver (port and BUFx16f)  33.7      33.7       33.7
divider flop                              98.7       96.0
bypass mux                                42.7       41.8
root balance buffers            270.5     30.5       30.5
trunk driver                              21.5       22.9
tree builder's delay buffers              17.4       56.4
clock gate                                23.1       11.5
tree levels and leaf wires      227.6     220.0      205.7
mean insertion                  531.8     487.6      498.6
=============================== ========= ========== =========

The latest clk_half sink shows how the tree builder handled the gate::

    u_clocks.u_half_div         DFFASRHQNx1_ASAP7_75t_R  in  34.2 out 132.4
    u_clocks.u_half_mux.u_mux   AO22x2_ASAP7_75t_R       in 132.5 out 175.1
    clkbal_clk_half_913347      BUFx4_ASAP7_75t_L        in 175.2 out 205.6
    clkroot_clk_half13333       BUFx16f_ASAP7_75t_SL     in 205.9 out 227.0
    clkbuf_0_clk_half           BUFx12_ASAP7_75t_SL      in 245.2 out 275.1
    clkbuf_1_0__f_clk_half      BUFx12_ASAP7_75t_SL      in 275.4 out 297.1
    u_clocks.u_corr_gate.u_icg  ICGx1_ASAP7_75t_R        in 297.4 out 323.7
    ... five buffer levels, one of them a delay buffer ...   534.7 at the register

* The gate was one sink of the clk_half net, two buffer levels below the
  trunk. The register tree beside it got one more buffer level and five
  delay buffers (``delaybuf_0`` to ``delaybuf_4``, 113 ps) so that it
  matched the gated branch. clk_qtr's register tree got one delay buffer
  behind a 55 ps wire.
* The RVT divider flop and mux took 141 ps before any tree.
* clk_smp's own tree ended at about 261 ps, and the root balance added
  eight BUFx4 (270 ps) to meet the divided clocks.

The tree buffers were already BUFx12 SLVT and the clock wires already on
M5. A faster divider flop would not pay for an RTL change after freeze:
at SS in SLVT and 2.88 fF, the Liberty gives 59.3 ps from clock to QN for
the ``DFFASRHQNx1`` that the dividers use and 54.7 ps for ``DFFHQNx1``,
which has no asynchronous set. The SLVT flavour of the same flop saved
35 ps in place.

Changes
-------

* ``flow/pre_cts.tcl`` swaps the divider flops and the two divided clock
  muxes to their SLVT flavour and the two clock gates to
  ``ICGx2_ASAP7_75t_SL``.
* The dividers' and the gates' clock pins leave the clock nets while the
  tree is built. ``CTS_ARGS`` (``flow/cts.mk``) names the six clock nets,
  so that the gated nets still get their own trees, and
  ``flow/post_cts.tcl`` puts each gate on its divided trunk. The tree
  builder then makes no delay buffers and no extra level.
* ``flow/clock_balance.tcl`` matches the gated and the free branch of each
  trunk with BUFx4 at the earlier branch's root (clk_half: two buffers,
  291.0 to 346.1 ps against 343.4 ps; clk_qtr: within the tolerance).
* Leaf clusters of up to 30 sinks within 60 um take one level off each
  tree (``CTS_ARGS``).
* The root balance rounds down, steps with BUFx3 SLVT (about 17 ps),
  takes the divided clocks to the later of the two and clk_smp to the
  earlier one, and puts the first clk_smp buffer in alone.

The last item came from the crossing pairs. In run ``clk-1``, where every
clock went to the latest, the capture pack registers (clk_smp) came up to
46 ps after the capture write registers (clk_half) that they feed. Lines of
the clock report's crossing list::

    u_capture.fb_b_word[68]$_DFFE_PP_/CLK clk_smp 370.1 u_capture.write_b[68]$_DFF_P_/CLK clk_half 324.3 45.8 FAIL
    u_capture.out_b_word[70]$_DFFE_PP_/CLK clk_smp 369.9 u_capture.write_b[70]$_DFF_P_/CLK clk_half 324.5 45.4 FAIL

Over all pairs clk_smp stood 9 ps before to 46 ps after its clk_half
partner and 7 ps before to 11 ps after its clk_qtr partner, so the clk_half
pairs decide where clk_smp goes. The first clk_smp buffer takes the tree
off the root net, and the lighter root net then brings both divided clocks
about 7 ps earlier, so the later buffers are counted after it.

Trials
------

Trials A to D ran the hooks up to the balance without timing repair
(``build/flow-clk2``, ``build/flow-clk3``; C and D balanced ``clk-1``'s
tree database again). Clock report, func, SS:

======= ============================================== ======================= =====================
trial   hooks                                          insertion smp/half/qtr  crossing worst (over)
======= ============================================== ======================= =====================
A       gates on the trunks, branches, SLVT, stock     421.5 / 441.2 / 429.9   27.6 ps (0)
        clusters, root balance rounded to the nearest
B       A with clusters of 30 within 60 um             409.0 / 414.7 / 413.2   36.9 ps (0)
clk-1   B rounded down, full tree step                 382.4 / 360.3 / 383.7   45.8 ps (6)
C       clk-1's tree, clk_smp to the divided average,  378.1 / 363.1 / 386.1   38.8 ps (0)
        BUFx3 steps
D       C with clk_smp to the earlier divided clock,   363.3 / 363.1 / 386.2   31.0 ps (0)
        first buffer alone
======= ============================================== ======================= =====================

In A the root balance climbed by a buffer a round (300, 351 and 375 ps
became 385, 396 and 396 ps), because a round that overshot by a few ps
left another clock early by more than the tolerance. ``clk-2`` is D
through the whole tree step.

Results
-------

``route_k`` against the two full tree steps (``make clock-report`` with
``CLOCK_ODB`` on each ``4_cts.odb``; setup and hold lines from the flow's
logs of the tree step, ``4_1_cts``, ``4_2_shift_hold`` and
``4_3_cts_setup``). The clock report fails only on clk_smp's insertion at
SS, in func and in shift.

====================================== ======================= ======================= =======================
figure                                 ``route_k``             ``clk-1``               ``clk-2``
====================================== ======================= ======================= =======================
insertion at SS, smp/half/qtr (func)   564.0 / 535.2 / 521.0   382.4 / 360.3 / 383.7   363.5 / 360.3 / 383.7
insertion at SS, smp/half/qtr (shift)  564.0 / 553.2 / 542.6   382.4 / 381.2 / 406.7   363.5 / 361.4 / 387.0
insertion at TT, smp/half/qtr (func)   426.0 / 403.1 / 401.7   294.9 / 284.2 / 306.9   281.6 / 284.2 / 307.0
skew at SS, smp/half/qtr               44.7 / 61.3 / 40.1      41.8 / 45.7 / 53.9      41.8 / 45.7 / 53.9
crossing pairs at SS, worst (over 40)  66.2 ps (279 of 1,083)  45.8 ps (6)             28.2 ps (0)
crossing pairs at TT and FF, worst     54.7 and 48.4 ps        39.9 and 38.7 ps        30.5 and 33.0 ps
clock slew at sinks, SS                115.8 ps                81.7 ps                 81.7 ps
setup after the hook's repair          -15.9 ps                +0.1 ps                 +0.1 ps
hold endpoints, buffers (hook)         2,102, 6,357            1,837, 5,240            1,835, 5,457
shift hold before repair, buffers      -78.0 ps (270), 806     -91.9 ps (512), 938     -86.5 ps (404), 930
setup before and after cts_setup       -126.6 / -41.6 ps       -91.2 / +0.2 ps         -88.8 / +0.4 ps
====================================== ======================= ======================= =======================

Read back in the way of ``cts_setup`` (both corners loaded, functional
constraints), ``clk-2``'s tree database has setup met (+0.4 ps) and 281
hold misses down to -43.9 ps, against -41.7 ps (7 misses) and 436 hold
misses down to -110.3 ps for ``route_k``. The worst hold endpoints are
solver registers on clk_qtr (``u_solver.u_branch_b.cov_wdata[0]``) and the
feedback port registers (``u_capture.fb_b_q[23]``, -25.6 ps). With both
corners loaded a divided clock takes the slow corner's latency up to its
divider at the fast corner too, so these are not sign-off figures.

Global route of ``clk-2`` (``do-5_1_grt``, 2 threads, 25 min 52 s) had no
overflow and no antenna violation, with 641,527 um of wire. Timing with
global-route parasitics, one corner a session, against ``route_k``'s
figures in the run record of ``route_j``:

========================= ========================= =========================
figure                    ``route_k``               ``clk-2``
========================= ========================= =========================
setup WNS and TNS at SS   -50.7 ps, -976.6 ps       -49.5 ps, -1,410.2 ps
worst clk_smp setup, SS   -30.2 ps (swap counter)   -29.4 ps (``u_capture.fb_b_q[1]``)
hold at SS and FF         +21.2 ps, +1.9 ps         +12.2 ps, -2.5 ps (1 miss)
========================= ========================= =========================

The worst setup path is still the correlator's basis stage on clk_half
(``u_correlator.u_lane_a.u_basis.q3_5_re[13]``), and the swap counter
follows at -25.1 ps. The FF hold miss is one scan hop into
``u_swap.cap_offset_q[16]``.

The same trace on ``clk-2``'s tree database, mean over the sinks, in ps:

=============================== ========= ========== =========
segment                         clk_smp   clk_half   clk_qtr
=============================== ========= ========== =========
root driver (port and BUFx16f)  32.1      32.1       32.1
divider flop                              59.9       58.0
bypass mux                                27.7       27.5
root balance buffers            58.5
trunk driver                              22.8       24.6
branch delay buffers                      10.8
clock gate                                33.6       35.0
tree levels and leaf wires      242.7     146.4      169.9
mean insertion                  333.3     333.4      347.0
=============================== ========= ========== =========

The gate's figure now holds the wire from the trunk driver at the east edge
to the gate, which stays where placement put it (about 19 ps).

Open and not run
----------------

* clk_smp's insertion at SS is 363.5 ps against the specification's
  350 ps. Its tree ends about
  30 ps after its own mean at the macros' read clocks, and its mean has to
  stay within reach of the divided clocks for the crossing pairs. clk_qtr's
  register tree starts behind a 58 ps wire from the trunk at the east edge
  to the tree's root, which a repeater could shorten; we did not try it.
* Detailed route, extraction and the sign-off run were not run on
  ``clk-2``, so the clock figures rest on placement parasitics.
  ``route_k`` measured this way read 564.0 ps for clk_smp at SS where
  ``route_j``'s extracted final database read 533.2 ps. ``clk-1`` went no
  further than the tree step.
* The swapped divider flops, muxes and gates differ from the cells that the
  RTL names. Sign-off's equivalence check is meant to take sizes and clock
  gates, but it was not run on this netlist.
* The rule that puts clk_smp on the earlier divided clock rests on this
  placement's crossing pairs, with 9 ps of margin at SS.
