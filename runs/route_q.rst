Trial run route_q: the tree step to sign-off on release_3's placement
=====================================================================

``route_q`` carries the fixes for ``release_3``'s sign-off misses through
the tree step, global and detailed route, the ECO stage, the sign-off
command and the project's own checks. It is not a clean-checkout run. Its
build folder started from the folder of the trial ``grt_pclk``, whose
synthesis, floorplan and placement are ``release_3``'s: copied from the
release clone with their stamps, which match the inputs at this commit, so
``make`` took those stages as done. The tree step and everything after it
ran here.

* Flow to detailed route: ``make route FLOW_CORES=12`` in a worktree of
  commit 33eb832. The commit dfe05ab was merged into the worktree while
  the tree step ran, before the global-route stage began, so the stage's
  stamp covers it.
* From the final report on: ``make signoff FLOW_CORES=12 ECO_CORES=14
  SIGNOFF_CORES=12`` at commit 0316dc6 (the commits after 33eb832 change
  the global-route hook, the Makefile's comments and no other stage's
  input), under ``/usr/bin/time -v``. The sign-off call ran with
  ``--record``.

The fixes in the run, each from a trace of ``release_3``:

* 0ac48f3 (tree hook): the ``pclk`` repeaters go on the APB clock mux
  input that the ``pclk`` port net reaches (A1). ``release_3`` had them on
  the static select (A2): 320.5 ps of slew at A1 against 320.
* 33eb832 (tree hook): a leaf buffer more than 20 um from the centre of its
  registers moves there. ``release_3``'s ``clkbuf_3_3__f_clk_apb`` stood
  45 um from its 14 ``u_apb.prdata`` registers, whose farthest clock pins
  had 21 ps of wire delay and 65.3 ps of slew at TT against 60 (read with
  OpenSTA on ``release_3``'s final database and sign-off's TT parasitics).
* dfe05ab (global-route hook): an input port's only cell that stands more
  than 20 um from its pin moves beside it. In ``release_3`` the ``scan_in``
  long-wire buffers stood up to 51 um inside and the ``psel`` and
  ``pwrite`` buffers 59 and 58 um; the hand-off timing model, split at the
  pin, read ``scan_in[13]``'s hold at SS 6.8 ps more hopeful than flat
  timing.
* 085bec5 (ECO sessions): the nets that an earlier ECO session changed
  take placement parasitics, in one SPEF with the routed rest. Before, they
  kept the source database's networks without their moved pins (STA-1651)
  or had none, and the hold session read ``u_clocks.u_core_sync.
  sync_reset_n`` at +15.4 ps at FF on ``release_3``'s setup database, where
  sign-off read -9.2 ps. With the fix the same session reads -10.6 ps
  there.

Stages
------

============================ ===================== ============================================
stage                        time                  notes
============================ ===================== ============================================
tree step with its hooks     26 min                4_1_cts 14 min 55 s; two clk_apb leaf buffers moved (45.2 and 23.7 um); shift hold 10.0 ps after repair; setup -0.2 ps before cts_setup, +0.2 ps after, as in release_3
global route                 9 min 43 s            no overflow, 617,739 um; eight input port cells moved to their pins (20.1 to 58.9 um)
detailed route               1 h 29 min 44 s       0 violations, 32.8 GB peak, nothing beside it
fill, final report, GDS      11 min                final report 7 min 17 s
ECO stage                    1 h 59 min            below, 14 threads
sign-off and own checks      48 min                below; make signoff 2 h 58 min 58 s, 26.1 GB peak
============================ ===================== ============================================

A probe of the global-route database with placement parasitics (OpenSTA
in OpenROAD, slow corner) read 45 to 49 ps of slew at the mux input A1
(``release_3``: 335.7 ps at global route) and 18 ps at the ``u_apb.prdata``
clock pins.

ECO stage
---------

* Clock session: crossing pairs at SS from 52.5 to 34.7 ps in three rounds,
  21 delay buffers, 276 registers moved (``release_3``: 52.4 to 33.8 ps,
  17 buffers).
* Setup session: 42 changed nets on placement parasitics. Setup at SS
  -4.4 to +3.3 ps (one net split). It also read -7.9 ps of hold at SS on
  6 endpoints behind moved clocks, which ``release_3``'s session could not
  see; the hold session repairs them at FF.
* Hold session at FF: 45 changed nets estimated. 172 endpoints to repair
  (3 under 3 ps, 169 on moved clocks under 13 ps), 194 buffers
  (``release_3``: 160); worst hold at FF -9.9 ps before, +3.1 ps after.
  ``u_clocks.u_core_sync.sync_reset_n`` read -9.8 ps and took two buffers
  (13.5 ps after), where ``release_3``'s session had not listed it.
* Shift sessions: 3 buffers at SS, 5 at FF.
* Route rounds: round 1 (33 min 30 s, 26.1 GB on 14 threads) left 25
  router violations; round 2 routed their 31 nets again with no violation,
  and sign-off's routing check then named 9 misses on 10 nets; round 3
  routed those with none, and the check named 2 misses on 3 nets; round 4
  routed those, and the check passed. This is ``release_3``'s pattern
  (8, then 1, then none).
* The sessions before the route took 4 min 3 s (clock), 2 min 14 s (setup),
  2 min 3 s (hold) and about 1 min 50 s each (shift), reading and writing
  the merged parasitics included; the final report and GDS 9 min 52 s.

Sign-off
--------

The sign-off command, ``signoff run signoff/dpd.toml -D flow=flow-eco -j 12
--record``, ended::

    SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report (``runs/signoff.csv``): setup +2.5 ps at SS and
hold +3.3 ps at FF (worst over both modes and all three corners), clock
slew 52.0 ps at TT, IR drop 2.54%, power 65.6 mW on the bench workload
(estimate, 46.1 mW in the macros), 90,286 placed cells, DRC clean in the
judged rules on 68 of 340 windows (112,172 markers in 17 stock rules, not
judged), LVS, routing, electrical, crossings, gatesim, coverage (97.75% /
97.21%) and mutants (93.3% / 100%) pass. ``release_3``'s three misses are
gone: electrical passes, slack passes (48 of 48 items), clocks passes.

Own checks
----------

``make signoff-checks`` ran the own checks beside the sign-off command;
every verdict is PASS (``verdicts.txt``): hand-off views, clock report,
SLVT share, floorplan, phase, scan shift and four-state.

* Clock report at SS in func: insertion 344.4 / 355.5 / 360.3 ps
  (clk_smp / clk_half / clk_qtr, against 350 / 420 / 420), skew at most
  58.7 ps, crossing pairs 34.4 ps at SS, TT and FF (against 40), clock
  slew at the sinks 52.0 ps at TT (``release_3``: 65.3).
* SLVT share 9.7% (8,783 of 90,286 cells).
* Hand-off views built and read by their consumer tools; every model's
  interface slack within 5 ps of flat timing in both modes at SS, TT and
  FF. ``scan_in`` to ``clk_smp`` hold at SS in func reads 51.3 ps flat and
  52.0 ps in the model (``release_3``: 109.4 and 116.2).

The run does not count as the clean-checkout sign-off: synthesis,
floorplan and placement were taken from ``release_3``'s clone, the
worktree moved from 33eb832 to 0316dc6 during the run, and the ECO stage ran on 14
threads, where ``release_3`` used 8. A clean-checkout ``make signoff`` at
this commit with ``FLOW_CORES=12 ECO_CORES=14`` runs the same inputs at the
same thread counts and is the next step.

What was tried and not kept
---------------------------

Before the port cells were traced, the timing model's input margins were
computed with the constraints' driving cell on each data input instead of
an ideal edge at the pin (a change to ``scripts/views_timing.tcl``, tried
on ``release_3``'s views at SS in func). The model then read the data
inputs' hold up to 23 ps more hopeful than flat timing and six interfaces
missed the 5 ps tolerance: the margin counts the data delay from the port's
external arrival, so the driving cell's own delay (29 ps at SS on
``scan_in[13]``) entered the model's arcs, and the wrapper of the boundary
comparison adds its driver again. The change was not committed.
