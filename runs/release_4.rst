Release run release_4: make signoff from a clean checkout
=======================================================

``release_4`` is the release run of release 1.0: one ``make signoff`` in a
fresh clone of commit 1405b5c with an empty build folder, synthesis to
GDS, the ECO stage, the hand-off views with their reading and boundary
comparison, the sign-off command and every own check::

    make signoff FLOW_CORES=12 ECO_CORES=14 SIGNOFF_CORES=12 SIGNOFF_RUN_FLAGS=--release

under ``/usr/bin/time -v``, with nothing heavy beside it. The sign-off
call inside it was ``signoff run signoff/dpd.toml -D flow=flow-eco -j 12
--release``: the release bars, which compare the figures with the
committed record (``runs/signoff.csv``, written by ``route_q`` with
``--record``) and allow nothing open. The run began at 19:45 and ended at
01:17 the next day, exit 0, after 5 h 32 min 26 s, with 32.5 GB peak (the
detailed route).

Stages
------

Elapsed times from the flow's logs (``Elapsed time`` lines) and the ECO
stage's ``/usr/bin/time`` files:

============================ ===================== ============================================
stage                        time                  notes
============================ ===================== ============================================
synthesis                    about 8 min           technology mapping 7 min 22 s on one core
floorplan                    2 min 46 s            database identical to ``release_3``'s (md5)
placement                    29 min 42 s           global placement 25 min 22 s; database identical to ``release_3``'s and ``route_q``'s (md5)
tree step with its hooks     14 min 17 s (4_1)     log equal to ``route_q``'s but for paths and times; database checksum of the flow's table equal to ``route_q``'s
global route                 9 min 35 s            no overflow; database checksum equal to ``route_q``'s
detailed route               1 h 21 min 8 s        0 violations, 32.5 GB; database checksum equal to ``route_q``'s
fill, final report, GDS      about 8 min           final report 6 min 49 s
ECO stage                    2 h 0 min             22:32 to 00:32 by the logs' times; below, 14 threads
sign-off and own checks      45 min                00:32 to 01:17; the sign-off command's longest check (rtl) ended at 2,663 s, side by side with the own checks
============================ ===================== ============================================

ECO stage
---------

Every session reported what ``route_q``'s did:

* Clock session: crossing pairs at SS from 52.5 to 34.7 ps in three rounds,
  21 delay buffers, 276 registers moved (4 min 2 s).
* Setup session: 42 changed nets on placement parasitics; setup at SS
  -4.4 ps before (2 min 35 s).
* Hold session at FF: 194 buffers, worst hold at FF +3.1 ps after the
  repair (2 min 13 s).
* Shift sessions: 3 buffers at SS, 5 at FF (2 min 5 s and 2 min 7 s).
* Route rounds: round 1 (550 nets, 35 min 18 s, 25.6 GB) left 25 router
  violations; round 2 routed their 31 nets again with none, and sign-off's
  routing check then failed (``SIGNOFF FAIL dpd ... failed: routing`` in
  the log, the stage's own check of the round); round 3 routed the 10 nets
  it named with none, and the check failed again; round 4 routed the 3
  nets it named with none, and the check passed. ``route_q`` took the same
  rounds (9 misses after round 2, 2 after round 3).
* Final report and GDS of the ECO database: 8 min 21 s.

Sign-off
--------

The sign-off command ended::

    SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

With ``--release`` the record check compared 19 recorded figures with
``runs/signoff.csv`` and found each within its bar (``record``: 19 of 19
items passed); every figure of the report equals ``route_q``'s.

* Setup +2.5 ps at SS and hold +3.3 ps at FF, worst over both modes and
  all three corners (``slack``: 48 of 48 items).
* Clocks: 19 of 19 items, clock slew 52.0 ps at TT against 60.
* IR drop 2.54% on VDD and 2.49% on VSS, both at ``u_tbl_cross_a``.
* Power 65.6 mW on the bench workload (estimate, 46.1 mW in the macros).
* 90,286 placed cells, 12,287 um² of cells, 55.1% of the core.
* DRC clean in the judged rules on 68 of 340 windows (112,172 markers in
  17 stock rules, not judged), LVS, routing, electrical, crossings,
  gatesim, coverage (97.75% / 97.21%) and mutants (93.3% / 100%) pass.

``lock`` was not applicable: the clone stood in ``/var/cache``, where no
copy of the specification's limits stands beside the checkout, and the
command reported "nothing was compared". The limits under ``signoff/``
are unchanged since 1405b5c; ``signoff run signoff/dpd.toml --only lock``
in the main checkout, where the limits stand beside it, passed (2 of 2
items), and ``signoff lock`` reported ``LOCK PASS``. A release run from a
checkout beside the limits would judge the lock in the same call.

Own checks
----------

``make signoff-checks`` ran the own checks beside the sign-off command;
every verdict is PASS (``verdicts.txt``): hand-off views, sign-off run,
clock report, SLVT share, floorplan, phase, scan shift and four-state.

* Clock report at SS in func: insertion 344.4 / 355.5 / 360.3 ps
  (clk_smp / clk_half / clk_qtr, against 350 / 420 / 420), skew at most
  58.7 ps, crossing pairs 34.4 ps at SS, TT and FF (against 40), clock
  slew at the sinks 52.0 ps at TT.
* SLVT share 9.7% (8,783 of 90,286 cells).
* Hand-off views built from the ECO database and read by their consumer
  tools; every model within 5 ps of flat timing in both modes at SS, TT
  and FF (``scan_in`` to ``clk_smp`` hold at SS in func: 51.3 ps flat).
* Scan shift through all 16 chains of the final netlist at 10 ns.

Against route_q
---------------

A script outside the repository printed the figures that the integration
notes use (report figures, the clocks check's port-register arrivals, the
clock report's insertion lines, the scan chains, and from the final DEF
the pins, macro places, M9 straps and clock-net layer shares) for both
runs. They differ only in the verdict's release flag, the lock and record
checks' status and a path; every figure is equal. The figures of
``route_q``'s record, of the integration notes and of the README's
targets table therefore hold for ``release_4`` as well.
