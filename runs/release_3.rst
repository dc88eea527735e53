Release run at commit 60cae7b (release_3)
=========================================

``make signoff FLOW_CORES=12 ECO_CORES=8 SIGNOFF_CORES=10
SIGNOFF_RUN_FLAGS='--record --release'`` was run once in a fresh clone of
commit 60cae7b with an empty build folder, under ``/usr/bin/time -v``:
synthesis, floorplan, placement, tree step, global and detailed route, fill
and GDS, the ECO stage (``make eco``), then ``make signoff-checks``, which
runs the sign-off command beside the hand-off views and the project's own
checks. It is the first clean-checkout run with the floorplan setup margin
(commit e6f09b5), the dont-use list ahead of the floorplan repair (6ca96a0)
and sign-off's routing check between the ECO stage's route rounds
(4583cf5). An earlier release run at commit a45e20d (``release_2``) was
stopped in its ECO stage when the machine was restarted and gave no
verdict.

Beside it ran CI twice on clean clones (at 60cae7b during synthesis and
placement, 1,084 s; at e4cd9d3 during the ECO stage, 873 s) and, from the
tree step to global route, the trial ``grt_pclk`` on 3 threads, which
shared the cores with the detailed route (1 h 28 min here against 1 h 5 min
in ``route_p``).

The sign-off command in ``make signoff-checks`` stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release bars compare the run's figures with the committed record
(``runs/signoff.csv``), so the command refuses ``--release`` beside
``--record``. Commit a45e20d had put the two together without trying them.
The command was then run on the same ECO database in the same clone with
``--record`` alone (``make signoff-check-signoff-run
SIGNOFF_RUN_FLAGS=--record``, ``-j 10``), and its verdict is below. The
release bars were not run: ``--release`` allows nothing open, and that run
failed. Commit 8ea0f75 adds ``make signoff-release`` for the release bars,
to be run after the record of the release database is committed.

Stages
------

============================ ===================== ============================================
stage                        time                  notes
============================ ===================== ============================================
synthesis                    10 min 35 s           91,213 cells
floorplan                    4 min                 setup repair with a 60 ps margin: 736 cells resized (610 Vt), ended at +44.5 ps
placement                    41 min                global placement 31 min 21 s
tree step with its hooks     29 min 38 s           4_1_cts 16 min 51 s; shift hold 10.0 ps after repair; setup -0.2 ps before cts_setup, +0.2 ps after
global route                 10 min 33 s           no overflow, 617,874 um
detailed route               1 h 28 min 30 s       0 violations, 32.4 GB peak, beside the trial
fill, final report, GDS      about 8 min
ECO stage                    1 h 52 min            below
sign-off run (--record)      49 min 22 s           its own invocation, below
own checks and views         29 min                beside the failed sign-off call; make signoff 5 h 33 min 29 s, 32.4 GB peak
============================ ===================== ============================================

Placement repeated the trial ``place_m60`` line for line: clk_smp
-20.8 ps, clk_half +26.2 ps, clk_qtr +316.9 ps, pclk +4,143.4 ps at SS with
ideal clocks (targets -42, -83 and -167 ps). The tree step needed one setup
repair pass (from -0.2 to +0.2 ps); on ``route_p``'s placement it had
started from -40.2 ps.

Global route reported one slew miss, on a clock net::

    u_clocks.u_apb_mux.u_mux/A1           320.00  335.67  -15.67 (VIOLATED)

The APB clock mux takes ``pclk`` on A1 and its static select on A2. The
tree hook put its three ``pclk`` repeaters on the input that it named, A2,
so the select net was split in four and ``pclk`` ran about 276 um from its
root buffer at the south-west pin to A1 at the east edge. The hook has
named A2 since the repeaters were added, so the earlier routed runs were
built the same way; in ``eco_p3`` every pin stayed within the limit
(271.2 ps worst, at FF). Commit 0ac48f3 finds the input by the ``pclk`` port's net. The trial
``grt_pclk`` ran that hook on this run's placement through global route:
A1's slew fell from 335.7 to 32.5 ps at SS (27.7 ps at FF), setup after the
tree step's repair was again +0.2 ps, and there was no overflow. It was not
routed.

ECO stage
---------

Lines from the log::

    eco: SS before: worst setup slack -4.1 ps, 2 endpoints under 0
    eco: SS before: 2075 crossing pairs, worst 52.4 ps, 485 over 34 ps, 182 over 40 ps
    eco: SS after round 2: 2075 crossing pairs, worst 33.8 ps, 0 over 34 ps, 0 over 40 ps
    eco: 17 clock delay buffers, 246 registers moved, 0 kept for setup
    eco: pclk_root9130 left as it is (1 loads)
    eco: net8538: 57 loads split in two halves of 29 and 28
    eco: SS after the repair: worst setup slack 3.2 ps, 0 endpoints under 0
    eco: FF before: worst hold slack -7.5 ps, 11 endpoints under 0
    eco: 149 endpoints to repair at FF: 6 under 3 ps, 143 on moved clocks under 13 ps
    eco: 160 hold buffers
    eco: FF after the repair: worst hold slack 3.1 ps, 0 endpoints under 0
    eco: 4 hold buffers            (shift at SS)
    eco: 8 hold buffers            (shift at FF)
    eco: round 1: 494 nets to route, 90358 nets held
    eco: round 1: 14 violations after detailed route
    eco: round 2: 122 nets to route, 90730 nets held
    eco: round 2: 0 violations after detailed route
    eco: round 3: 111 nets to route, 90741 nets held
    eco: round 3: 0 violations after detailed route
    eco: round 4: 102 nets to route, 90750 nets held
    eco: round 4: 0 violations after detailed route
    eco_patch: 90661 nets before, 90852 after: 215 rerouted, 191 added, 0 removed, 0 rerouted outside the patch

Sign-off's routing check judged each round that the router left clean, in
a flow folder of its own at 8 threads:

========= ======== ====================================================== =========
after     time     misses                                                 next
========= ======== ====================================================== =========
round 2   1,028 s  5 corner spacing on M2, 3 end-of-line keep-out on M2   round 3, 11 nets
round 3   1,062 s  1 corner spacing on M5 (``_004448_`` and ``net8538``)  round 4, 2 nets
round 4   649 s    none
========= ======== ====================================================== =========

``net8538`` is the net that the setup session split; round 3 routed
``_004448_`` again beside it. The session times were: parasitics check
about 5 min, clock 3 min, setup 2 min 15 s, hold 2 min 2 s, shift 1 min
47 s and 1 min 41 s, route rounds 31 min 20 s (13.4 GB), 4 min 56 s,
4 min 0 s and 2 min 43 s, the three routing checks 45 min in all, final
report and GDS 8 min.

The pclk net was seen by the setup session's slow-net split, which leaves
nets of fewer than four loads alone.

Sign-off
--------

The ``--record`` run ended::

    SIGNOFF FAIL dpd (not signed off): 24 passed; failed: slack, clocks, electrical;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and wrote its 17 figures to ``runs/signoff.csv`` (committed with this
record). ``signoff/pending`` was empty.

* Electrical, slew at SS in func and shift::

      fail slew/func/SS: 1 pins over; worst u_clocks.u_apb_mux.u_mux/A1 0.3205 ns (at most 0.32)

  The ``pclk`` input of the APB clock mux, above. A probe on the routed
  database with the ECO stage's sign-off parasitics gave 323.9 ps at SS and
  317.8 ps at FF before the ECO stage.
* Slack, hold in func and shift at every corner::

      fail hold/func/FF: -0.00916 ns (at least 0), u_clocks.u_core_sync.stage1_q$_DFF_PN0_/QN
        to u_clocks.u_core_sync.sync_reset_n$_DFF_PN0_/D; 3 of 18720 endpoints miss, by 0.0246 ns in all

  -6.1 ps at SS and -8.0 ps at TT. The capture register's clock passes the
  ECO clock session's delay buffer ``eco_clock11820`` (26.9 ps at FF), and
  the launch register stays on the leaf ``clknet_leaf_100_clk_smp_regs``.
  The hold session did not list the endpoint. Its log warns (STA-1651) that
  the source SPEF's leaf net no longer reaches this register, so the
  session timed the moved clock without the parasitics of the new net.
  Setup is met at every corner (+3.2 ps at SS in func).
* Clocks, slew at TT::

      fail slew/func/TT: 65.314 ps (at most 60), u_apb.prdata[6]$_SDFFE_PN0P_/CLK; 14 of 8888 pins over

  On the ``pclk`` tree; not traced. Whether the slow mux input plays a
  part was not checked.

Routing (sign-off's check over the whole die), DRC (68 of 340 windows,
0 in the judged rules, 112,220 markers in 17 stock rules), LVS, IR (2.54%),
power (65.6 mW, estimate), placement, grid, crossings, gatesim, coverage
(97.75% and 97.21%), mutants (93.3% and 100%), the RTL checks and the goals
passed. The whole list is in the command's log; the report lies in the
clone's build folder, which is not kept.

Own checks and hand-off views
-----------------------------

============================ ========= ====================================
check                        verdict   figures
============================ ========= ====================================
clock report                 PASS      insertion at SS 343.6 / 358.3 / 357.3 ps (func); skew at most 57.8 ps; crossing pairs 34.8 / 31.3 / 30.0 ps at SS / TT / FF
SLVT share                   PASS      8,780 of 90,252 cells, 9.7%
floorplan and scan targets   PASS      all targets met
phase simulation             PASS
scan shift simulation        PASS      16 chains, 8,877 scan flops traced
four-state simulation        PASS
hand-off views               FAIL      built and read without an error; boundary comparison: one miss
============================ ========= ====================================

The boundary comparison held every interface of every model within 5 ps
of flat timing but one::

    views_boundary: scan_in/clk_smp   in     258.5     259.0    109.4     116.2
    views_boundary: MISS scan_in/clk_smp differs by more than 5.0 ps

That is the hold slack at SS in func from ``scan_in`` to the ``clk_smp``
chains: 109.4 ps flat against 116.2 ps in the model, with 109 ps of slack
either way. It was not traced. The clock report also gives, not judged,
the slowest clock pin at TT (65.3 ps, as the sign-off run) and the slowest
clock net pin at SS (320.5 ps, the mux input).

The layout picture ``runs/routed.png`` is of this run.

What this run leaves
--------------------

* The ``pclk`` repeater fix (commit 0ac48f3) has run through global route
  only.
* The hold miss needs the ECO stage's later sessions to time the clock
  nets that earlier sessions changed. Estimating the new nets before the
  sign-off parasitics are read has not been tried.
* The clock slew at TT and the boundary miss were not traced.
* Release 1.0 needs a clean-checkout ``make signoff`` that passes, its
  record committed, and ``make signoff-release`` on it.
