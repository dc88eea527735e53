ECO on the routed database of run route_j (eco_j)
==================================================

The ECO stage (``make eco``, ``mk/eco.mk``) takes the routed final database
of a flow folder and writes the repaired copy as a flow folder of its own
(``FLOW_NAME`` plus ``-eco``), which sign-off judges with ``-D flow=``. It
was run on a copy of ``route_j``'s final database in ``build/flow-j``
(``6_final.odb``, ``6_final.sdc``, ``6_final.gds``, ``1_2_yosys.v``), into
``build/flow-j-eco``.

Cause
-----

Sign-off of ``route_j`` (``signoff-j``) failed slack on two groups of
endpoints, both within a few picoseconds:

* func SS setup -18.3 ps on 10 endpoints, nine of them in the correlator's
  basis stage (``u_correlator.phase[1]`` to ``u_lane_a.u_basis.t3[26]``,
  clk_half) and the swap counter (-3.0 ps).
* FF hold -3.2 ps in func and shift on 6 endpoints: five write-data inputs
  of the capture macro ``u_cap_a`` and the scan hop into
  ``u_correlator.frame[6]``.

Method
------

Timing in the stage reads sign-off's own extraction of the source
database. ``make eco`` first runs sign-off's parasitics check on the source
folder; each session then reads that check's SPEF of its corner, the
functional constraints, propagated clocks and on-chip variation, as
sign-off's timing does.

Each session loads one corner alone. With both corners loaded, a divided
clock took the slow corner's latency up to its divider at the fast corner
and the fast one's at the slow corner, and the crossing paths were tens of
picoseconds off::

    endpoint                                        both corners   sign-off
    u_solver.u_lane.acc_re_other[2] SI, setup SS    -29.6 ps       +43.1 ps
    u_apb.power_min[22] SI, hold FF                 -14.2 ps       +69.6 ps

With one corner a session the stage's figures before the ECO equal
sign-off's::

    eco: SS before: worst setup slack -18.3 ps, 10 endpoints under 0
    eco: FF before: worst hold slack -3.2 ps, 6 endpoints under 0

The stage has four sessions:

1. ``flow/eco_setup.tcl`` (slow corner): ``repair_timing -setup`` with a
   margin of 3 ps, without buffer removal or cloning.
2. ``flow/eco_hold.tcl`` (fast corner): a BUFx2 (RVT) in front of each
   endpoint under 3 ps of hold, only where sign-off gives the endpoint at
   least 60 ps of setup at SS.
3. ``flow/eco_patch.py``: detailed route of the nets without wires, in a
   cut-out copy (below).
4. ``flow/eco_route.tcl``: the whole block with the patched routes, fill,
   supply connection, placement and antenna checks.

After each of the first two sessions, only new and resized cells are
legalized (every other placed cell is set LOCKED for ``detailed_placement``
and PLACED again), the wires of the nets whose pins changed are removed and
those nets are routed globally again (``global_route -start_incremental``
and ``-end_incremental``). A cell swapped to another threshold voltage
keeps its place, since the flavors share their layout above the implant,
and the script keeps its wires. The incremental global route took them off
all the same: of the 130 nets without wires after the hold session, 49 were
taken off by the script and 81 touch only swapped cells.

Detailed route of the patch
---------------------------

A detailed route of the whole block on this database passed 9.8 GB one
minute into its first iteration (4 threads) and was stopped there. A second
try on the hold session's database (130 nets without wires, 4 threads,
beside a sign-off run of another build) spent 16 minutes on pin access,
reached 20.4 GB three minutes into its first iteration, at 10%, and was
stopped there too; ``route_j``'s own detailed
route peaked at 31.9 GB. The patch session therefore routes the open nets
in a cut-out copy: every net with a shape near their pins keeps its wires
as special wiring, taken off its pins, which the router avoids but does not
touch, and cells and nets farther away are left out. A route that leaves
its area, or a violation left at the end, stops the stage. The routes then
replace the unrouted entries in the whole block's DEF, which
``flow/eco_route.tcl`` reads.

Two runs of the patch session on this database:

============================ ====================== ======================
cut-out                      10 um, 4 threads       5 um, 2 threads
============================ ====================== ======================
nets kept as special wiring  49,840                 31,997
cells kept                   50,140                 31,036
pin access                   3 min 46 s             4 min 42 s
first iteration              stopped at 9.7 GB,     9 min 12 s, 8.06 GB
                             about 95% through      (peak 8.36 GB)
violations after it          (205 at 90%)           326
============================ ====================== ======================

The second run was stopped at the start of its second iteration, because
a full run of the project in another build had started its detailed route
on the same machine (28 GB and rising, 15 GB left). Whether the 326
violations are the router's own, which later iterations mend, or clashes
between kept wires and the pins they were taken off, was not found out.

What the ECO changed
--------------------

The setup session (slow corner) found 17 endpoints under the 3 ps margin
and changed 38 cells::

    [INFO RSZ-0051] Resized 35 instances: 3 up, 0 up match, 0 down, 32 VT
    [INFO RSZ-0043] Swapped pins on 5 instances.
    eco: SS after the repair: worst setup slack 3.2 ps, 0 endpoints under 0
    eco: SS after the repair: worst hold slack 19.6 ps, 0 endpoints under 0

Thirty cells went to SLVT alone, three were sized up (two BUFx2 to BUFx3
in SLVT, one OR3x1 to OR3x2) and five had pins swapped.

The hold session (fast corner) found 16 endpoints under 3 ps, each of which
had over 1.3 ns of setup at SS, and put one BUFx2 (RVT) in front of each:
13 write-data inputs of ``u_cap_a``, the scan hops into
``u_correlator.frame[6]``, ``u_capture.write_a[81]`` and
``u_solver.u_branch_b.w_re[1][20]``. For example::

    eco: u_cap_a.u_macro/wd_in[36]: hold -3.2 ps, 7.3 ps after 1 buffers (setup at SS 1399.5 ps before)
    eco: u_correlator.frame[6]$_SDFFE_PP0P_/SI: hold -0.7 ps, 15.7 ps after 1 buffers (setup at SS 1468.8 ps before)
    eco: FF after the repair: worst hold slack 3.3 ps, 0 endpoints under 0

The legalizer handled only the 3 resized and the 16 new cells, and
``check_placement`` found nothing after either session.

Before and after
----------------

The figures after the ECO are the sessions' own, on the placed but not
yet detailed-routed database: the changed nets carry the resizer's global-
route estimate in the setup session, and no parasitics at all in the hold
session, which makes their paths faster than routed (pessimistic for hold).
They are not sign-off figures.

======================= =================== =====================
figure                  ``route_j``         after the ECO
                        (sign-off)          (session, unrouted)
======================= =================== =====================
func setup at SS        -18.3 ps, 10        +3.2 ps, 0 (1)
func hold at SS         +19.6 ps            +19.6 ps
func hold at FF         -3.2 ps, 6          +3.3 ps, 0
func setup at FF        +131.4 ps           +131.4 ps
cells changed                               38 (setup), 20 (hold)
new cells                                   16 BUFx2 (RVT)
======================= =================== =====================

(1) Before the hold buffers, which went only on endpoints with over 1.3 ns
of setup at SS.

Not run
-------

* No routed database came out, so sign-off did not judge the ECO: neither
  ``signoff run signoff/dpd.toml --only parasitics,slack -D flow=flow-j-eco``
  nor routing, drc, lvs, placement or antenna was run on it.
  ``flow/eco_route.tcl``, the final report and the GDS of the stage never
  ran.
* Shift mode and the TT corner were not timed in the stage. In
  ``route_j`` the shift-mode hold misses are the functional ones.
* ``make eco`` was not run as one command. Sign-off's parasitics check was
  run by hand on the copy (``signoff run signoff/dpd.toml --only parasitics
  -D flow=flow-j --out build/sig-j-parasitics -j 2``, PASS, 3 of 3 items,
  1,053 s), and the stage (``make eco-stage``) was given that folder.
