Run eco_leaf_2: the leaf split on sign-off's parasitics
=======================================================

``release_5`` missed sign-off on one leaf clock net that its ECO stage had
routed again, and the first session that split it (run ``eco_leaf``) left
a database without the router's wire patches (record *Run release_5*).
We counted the patches with odb's wire decoder in one OpenROAD session on
the second route round's filled database of ``eco_leaf``: 158,917 RECT
shapes after ``read_db``, none after ``extract_parasitics`` with the
platform's rules. The extraction rewrites every wire of the database that
it extracts, so a session that extracts and then writes its database
loses the patches.

Commit d87eb86 brings the session back without an extraction of its own.
A new step, ``eco-leaf-parasitics``, runs sign-off's parasitics check on
the last route round's filled database in a folder of its own, as the
stage already does for its source database, and the session reads that
``TT.spef``. The split itself (57 ps limit, four loads at least, setup
room at SS of 40 ps) is that of 209adbf.

``eco_leaf_2`` is ``make signoff FLOW_CORES=12 ECO_CORES=14
SIGNOFF_CORES=12`` at commit d87eb86 in ``release_5``'s clone, with the
default ``--record``. The flow's stages found their inputs unchanged by
their content stamps, so the ECO stage started from ``release_5``'s routed
database, built from an empty build folder at commit 8d56a5f. The run took
1 h 53 min, of which 1 h 16 min for the ECO stage and 35 min for the
sign-off command and the own checks.

ECO stage
---------

The sessions and the first three route rounds reported exactly what
``release_5``'s did: 14 clock delay buffers (crossing pairs 52.6 to 35.5
ps at SS), setup at SS from -0.1 to +4.3 ps, 87 hold buffers at FF (-10.9
to +3.0 ps), 3 and 20 in shift, round 1 with 15 router violations, round
2 clean with 8 routing check misses, round 3 clean with none. Then::

    PASS  parasitics   3 of 3 items passed, 191 s
    eco: 2 clock nets with a register clock pin over 57 ps at TT
    eco: clknet_leaf_45_clk_smp_regs: 12 of 31 loads (12 of 12 slow pins) onto eco_leaf_net_0 at (93.8, 117.8) um, setup at SS into them 65.0 ps
    eco: clk_qtr_root9530 left as it is (2 loads)
    eco: leaf: 13 instances changed, 3 nets to route again
    eco: round 4: 103 nets to route, 90985 nets held
    eco: round 4: 0 violations after detailed route
    eco rules: sign-off's routing check passed

``clk_qtr_root9530`` has two loads and stays, as a trunk.

Sign-off
--------

::

    SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed as well (hand-off views, clock report, SLVT share,
floorplan and scan targets, phase, scan shift, four-state). The lock check
compared the limits and passed. The pending list was empty.

=============================== =============================== ===============================
figure                          ``release_5``                   ``eco_leaf_2``
=============================== =============================== ===============================
clock pin slew at TT            88.7 ps (12 pins over 60)       52.0 ps, none over
hold, func, FF                  -11.9 ps (5 endpoints)          +2.3 ps
hold, func, TT                  -1.0 ps                         +9.9 ps
hold, func, SS                  +15.2 ps                        +22.3 ps
hold, shift, FF                 -11.9 ps                        +2.3 ps
setup, func, SS                 +4.3 ps                         +4.3 ps
placed cells                    90,464                          90,465
wire                            476 mm                          476 mm
IR drop, worst rail             2.53%                           2.53%
power, bench workload           65.5 mW                         65.5 mW
=============================== =============================== ===============================

The worst hold at FF, in both modes, is now ``u_capture.write_a[0]`` into
the capture macro's ``wd_in[0]``, not the split leaf's registers. The
worst clock pin at TT is ``u_swap.swap_offset_q[10]/CLK``. The clock
report reads insertion at SS of 330.4 / 329.7 / 350.6 ps, skew at most
57.1 ps and crossing pairs at 38.5 / 35.1 / 32.8 ps at SS / TT / FF, as in
``release_5``.

Before the run, the same steps ran in a scratch flow folder on a copy of
``eco_leaf``'s second-round database, on 3 threads: round 3, the
parasitics check, the session, round 4 and sign-off's routing check
(pass), then ``signoff run --only slack,clocks`` on the result, which
passed both checks with the figures above.

The session's slew check also counts clock gates. On the final database,
an OpenROAD session on sign-off's ``TT.spef`` read 52.0 ps at
``u_swap.swap_offset_q[10]/CLK``, as sign-off does, and 153 ps at the
``CLK`` pin of the solver's clock gate ``u_clocks.u_solve_gate.u_icg``,
which ``clk_qtr_root9530`` feeds from its repeater about 150 um east.
Sign-off's clocks check judges register clock pins only, and the pin meets
the electrical check's 320 ps. The net has two loads, so the split leaves
it alone.

Not done here: the run restarts at the ECO stage, so the flow stages come
from ``release_5``. The hold margin at FF is 2.3 ps, thinner than release
1.0's 3.3 ps. The run wrote its figures to ``runs/signoff.csv``, and that
record is committed with it.
