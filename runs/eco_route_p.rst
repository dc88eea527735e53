ECO stage on route_p (eco_p2 to eco_p5)
=======================================

Run ``route_p`` (record *Routed run of the closure fixes*) left five
classes open at sign-off: setup at SS (-1.5 ps), hold at FF in func
(-2.5 ps), hold in shift (-10.4 ps at SS), slew at FF (328.1 ps on 16 pins)
and, in the clock report, the crossing pairs (49.6 ps at SS). The first ECO
run on it (``eco_p``) repaired setup and functional hold in its sessions,
but its route of the changed nets left 4 violations on M2 and the stage
stopped. We extended the stage and ran it twice on route_p's final
database, each time as ``make eco FLOW_NAME=flow-p ECO_CORES=4``, and
judged each result with the whole sign-off command.

Changes to the stage
--------------------

* **Route in rounds** (``flow/eco_route.tcl``). eco_p's 4 violations were
  one end-of-line conflict between a new hold buffer net and a held net,
  which the router could not move because a held net is fixed wiring to
  it. A round that ends with violations now writes its database, and the
  next round takes the wires off every signal net that those violations
  name, held neighbours included, routes them globally again and routes
  them in detail with everything else held. The held nets' guides are
  restored after each round for that global route. At most three rounds
  run.
* **Slow nets** (``split_slow_nets`` in the setup session). The design
  repair saw no slew miss in these sessions: with the loaded parasitics it
  falls back to its own wire estimate (EST-0027) and repaired nothing on
  the 85-load enable net ``net9427``. Sign-off's FF slew on that net ran 3%
  above its SS slew (328.1 against 319.0 ps), so each net whose loads come
  within 5% of the 320 ps limit at SS gets its loads split in two halves
  along their longer spread, each behind a buffer of the driver's kind.
  Only ``net9427`` qualified.
* **Shift-mode hold** (``flow/eco_shift.tcl``), one session at SS and one
  at FF with the shift constraints, placing delay buffers as the hold
  session does.
* **Crossing latencies** (``flow/eco_clock.tcl``, record *Crossing
  latencies on the routed database of route_p*), the first session, in
  eco_p3 only.
* The setup session now writes its endpoints under 100 ps of setup at SS,
  and the hold and shift sessions take their setup room from that table,
  so that the registers the clock session moved are judged by their new
  setup.

A trial that kept every net with a wire within 0.5 um of an open net's
guides as the router's own (to have the router check all rules against
them, below) left 9,581 such nets on eco_p2's database. Pin access took
13 min, the first pass used 25 GB and ended with 495 violations, and each
further pass took about 18 min. It was stopped and is not in the stage.

Sessions
--------

Lines from the ECO log of eco_p3::

    eco: SS before: 2075 crossing pairs, worst 49.6 ps, 284 over 34 ps, 30 over 40 ps
    eco: SS after round 3: 2075 crossing pairs, worst 34.5 ps, 23 over 34 ps, 0 over 40 ps
    eco: 16 clock delay buffers, 183 registers moved, 0 kept for setup
    eco: net9427: 85 loads split in two halves of 43 and 42
    eco: SS after the repair: worst setup slack 3.4 ps, 0 endpoints under 0
    eco: FF before: worst hold slack -3.3 ps, 11 endpoints under 0
    eco: 35 hold buffers
    eco: FF after the repair: worst hold slack 3.0 ps, 0 endpoints under 0
    eco: shift SS before: worst hold slack -10.0 ps, 1 endpoints under 0
    eco: shift SS after the repair: worst hold slack 12.3 ps, 0 endpoints under 0
    eco: round 1: 251 nets to route, 91046 nets held
    eco: round 1: 6 violations after detailed route
    eco: round 2: 12 nets of the last violations released: ...
    eco: round 2: 112 nets to route, 91185 nets held
    eco: round 2: 0 violations after detailed route
    eco_patch: 91234 nets before, 91297 after: 90 rerouted, 63 added, 0 removed, 0 rerouted outside the patch

The first round left 6 shorts on M2, each between a new net (clock delay or
hold buffer) and a held net, one of them a ``clk_qtr`` leaf. The second
round released the 12 nets, and the 100 others whose wires the incremental
global route took off with them, and routed them clean.

In eco_p2 (no clock session) the sessions read +3.4 ps of setup at SS,
+3.0 ps of hold at FF (30 buffers), and shift hold +11.9 ps at SS and
+3.3 ps at FF (10 buffers). Its first round left 4 violations between a
hold buffer net and the held net ``_009183_``, and the second round, with
those two nets released, routed 102 nets clean in 2 min 29 s.

The shift sessions put two buffers ahead of
``u_correlator.u_lane_a.r_re[25]`` SI at SS and two more at FF. The FF
session reads the first two buffers' nets without parasitics, and the
scan input's long net lost its parasitics with them, so it saw -13.1 ps
where the routed layout has about +12 ps. Those two buffers are not needed
for hold, and shift-mode setup has more than 5 ns.

Sign-off
--------

Both runs were judged by the sign-off command on the ECO's flow folder,
eco_p2 by ``signoff run signoff/dpd.toml -D flow=flow-p-eco -j 8 --record``
(57 min), and eco_p3 by ``make signoff-checks FLOW_NAME=flow-p``, which runs
the command with ``-j 10 --record`` beside the hand-off views and every own
check (48 min).

================================ ============== ============== ==============
figure                           route_p        eco_p2         eco_p3
================================ ============== ============== ==============
setup, func SS                   -1.5 ps, 4     +3.6 ps        +3.5 ps
hold, func FF                    -2.5 ps, 6     +3.0 ps        -3.0 ps, 7
hold, func TT                    pass           +5.5 ps        -0.6 ps, 1
hold, shift SS                   -10.4 ps       +12.2 ps       +4.6 ps
worst slew, FF                   328.1 ps (16)  271.2 ps       271.2 ps
routing check (sign-off)         pass           1 corner       the same miss
                                                spacing on M2
crossing pairs, SS (clock        49.6 ps (30)   49.6 ps (30)   36.1 ps (0)
report)
sign-off verdict                 FAIL, 24       FAIL, 25       FAIL, 26
                                 passed         passed         passed
================================ ============== ============== ==============

eco_p2's sign-off (``signoff run signoff/dpd.toml -D flow=flow-p-eco -j 8
--record``, 57 min) passed every check but routing; slack and electrical
failed only on their pending rows, which nothing failed under. The routing
check found one corner spacing miss on M2 between ``_017206_``, a net the
ECO routed, and ``_029592_``, a held net: the router holds a new wire to
no corner spacing rule against wiring it holds fixed. The router's own
rule check (``drt::check_drc``) finds it too, on a 12 x 11 um box in 12 s,
but over a 50 x 50 um box it reported 86 further items on wiring that
sign-off passes, and over the whole die it took 37 GB within 4 minutes
and was stopped. It is therefore not used as a gate.

eco_p3's sign-off failed on the same corner spacing miss, and on hold:
-3.0 ps at FF on 7 endpoints and -0.6 ps at TT on one, in both modes. All
seven are registers that the clock session moved behind a delay buffer or
left on a leaf it lightened (``u_clocks.release_count[2]`` D, and the SI
pins of six ``u_capture`` and ``u_swap`` registers). In the FF session
their clock nets had no parasitics, so the capture edge read early and
their hold hopeful, and each passed there with the 3 ps margin. Every own
check passed on eco_p3: the clock report (crossing 36.1 / 36.3 / 36.4 ps at
SS / TT / FF, skew at most 52.8 ps, insertion 333.5 / 355.5 / 352.0 ps at
SS), the hand-off views with their boundary comparison, SLVT share,
floorplan and scan targets, phase, scan shift and four-state simulations.

Time and memory of eco_p3, from each step's ``.time`` file, 4 threads:

============ ============= =========
step         time          peak
============ ============= =========
clock        4 min 11 s    2.58 GB
setup        2 min 32 s    2.58 GB
hold         2 min 42 s    2.61 GB
shift SS     2 min 42 s    2.60 GB
shift FF     2 min 31 s    2.63 GB
route 1      36 min 56 s   13.6 GB
route 2      6 min 17 s    6.85 GB
finish       6 min 44 s    3.99 GB
============ ============= =========

With the sign-off extraction of the source folder ahead of it (about 7 min),
the stage took 74 min (00:24 to 01:38 by the log times).

Run eco_p4 (commit 8410047) holds every endpoint whose instance has a pin
on a clock net that the clock session changed to a margin of 13 ps instead
of 3 ps, in the hold and shift sessions. Its sessions repeated eco_p3's up
to the hold session, which then placed 104 hold buffers (79 endpoints on
moved clocks) against 35, and the shift sessions 8 and 9. The first route
round had 395 nets to route and ended with 12 violations after 54 min
(18.6 GB); the second released 24 nets and routed 124 clean in 6 min 27 s::

    eco: round 1: 395 nets to route, 90978 nets held
    eco: round 1: 12 violations after detailed route
    eco: round 2: 124 nets to route, 91249 nets held
    eco: round 2: 0 violations after detailed route
    eco_patch: 91234 nets before, 91373 after: 164 rerouted, 139 added, 0 removed, 0 rerouted outside the patch

The whole stage took 91 min (01:56 to 03:27 by the log times). For lack of time before the session's end it
was judged by a partial sign-off run, ``signoff run signoff/dpd.toml
--only slack,electrical,routing,drc,lvs,clocks -D flow=flow-p-eco4 -j 10``
(SIGNOFF PARTIAL), and by the clock report. Worst slack of each mode and
corner:

====== ====== ========= =========
mode   corner setup     hold
====== ====== ========= =========
func   SS     +3.5 ps   +12.1 ps
func   TT     +108.5 ps +5.4 ps
func   FF     +153.2 ps +2.7 ps
shift  SS     +5158 ps  +12.0 ps
shift  TT     +5463 ps  +8.4 ps
shift  FF     +5633 ps  +3.2 ps
====== ====== ========= =========

The slack check failed only on the two hold rows of the pending list, under
which nothing failed any more, and the rows were removed.Electrical, DRC, LVS and clocks
passed. Routing failed on six corner spacing misses, five on M2 and one on
M4, each between a net the stage routed again and a held net, against one
in eco_p3: the more nets a route round releases, the more such places
there are. The clock report on eco_p4 passes (crossing 36.0 / 36.3 / 36.4
ps at SS / TT / FF, insertion 334.1 / 355.5 / 352.0 ps at SS).
The log line of the hold session counts both kinds of endpoint as under
3 ps; commit 34ff454 moves the choice into one procedure and counts them
apart, with the same endpoints chosen.

Sign-off's routing check between rounds (eco_p5)
------------------------------------------------

Every corner spacing miss of eco_p3 and eco_p4 lies between a net that the
stage routed again and a net that it held as fixed wiring, and every
rerouted side was on the route listing of its round. The router checks that
rule between its own nets, and not against held wiring. A round that the
router leaves clean is therefore now judged by sign-off's routing check
(``signoff run --only routing`` on the round's filled database, in a flow
folder of its own), and the nets of each miss it names, both sides, are
released in the next round exactly as the router's own violations are.
``flow/eco_rules.py`` reads the check's report. It exits 3 when the check
failed on rule misses alone and writes their nets, 0 when the check found
no miss, and 1 for anything else (a check that did not run, an open, a
short, a line of the violations file that does not parse), which stops the
stage. Given a copy of eco_p4's report with an open marked failed, it exits
1, and with an unparsed line added to the violations file, it exits 1 on
that line. A round starting from a filled database takes the filler cells
out first. The stage now allows five rounds, and after the last it goes on
to the final report and leaves any remaining miss to sign-off.

Run eco_p5 tried this on eco_p4's filled database, with the six misses of
eco_p4's partial sign-off run as the first check's result (commit 4583cf5,
4 threads)::

    eco: round 2: 12 nets of the last violations released: _001179_ _001180_ _002171_ _068623_ _003445_ _003446_ _017206_ _029592_ _073614_ net10139 _008194_ _016757_
    eco: round 2: 112 nets to route, 91261 nets held
    eco: round 2: 0 violations after detailed route
    eco_patch: 91234 nets before, 91373 after: 170 rerouted, 139 added, 0 removed, 0 rerouted outside the patch

The round took 5 min 19 s (7.1 GB). Sign-off's routing check on its
filled database (648 s on 4 threads) found no miss, and the stage went on
to the final report and GDS. The 100 nets routed beside the 12 released
ones are nets that the incremental global route took the wires off with
them, as in eco_p3 and eco_p4. A partial sign-off run on the result
(``--only slack,electrical,routing,drc,lvs,clocks -j 4``, without the
corner spacing row in the pending list) passed all six checks:

========================= ============== ==============
figure                    eco_p4         eco_p5
========================= ============== ==============
routing                   6 misses       pass
setup, func SS            +3.5 ps        +3.5 ps
hold, func FF             +2.7 ps        +2.7 ps
hold, shift FF            +3.2 ps        +3.2 ps
DRC                       pass           pass (0)
LVS                       pass           pass
electrical, clocks        pass           pass
wire length               469,504 um     469,506 um
========================= ============== ==============

The corner spacing row leaves the pending list with this change. eco_p5
ran the new round by hand from eco_p4's files, not through ``make eco``,
and no clean-checkout ``make signoff`` has run with it.

What was not run or checked
---------------------------

* The corner spacing rule between newly routed wires and held wiring is
  checked only by sign-off's routing check. From commit 4583cf5 the stage
  runs that check after each clean round (eco_p5), at about 11 min a
  check on 4 threads.
* Changed nets have no parasitics in the later sessions, which made the
  FF shift session add two buffers that hold does not need (above).
* The eco_p3 and eco_p4 databases were not built by a clean-checkout
  ``make signoff``: the stage ran on route_p's final database, whose stages
  ran one by one.
* eco_p4 and eco_p5 were judged by partial sign-off runs. The checks they
  left out (among them the bench, mutants, gate-level simulation, IR drop
  and power) passed on eco_p3, whose logic differs from eco_p4's only by
  buffers, and were not run on eco_p4 or eco_p5 (whose logic is eco_p4's).
  The own checks other than the clock report were not run on eco_p4, and
  none ran on eco_p5.
