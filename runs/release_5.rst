Run release_5: make signoff of the mended sequencer
===================================================

``release_5`` lays out the RTL with the mended learning-loop sequencer
(record *Sequencer hold and pending swap*). It is one ``make signoff`` in a
fresh clone of commit 8d56a5f with an empty build folder::

    make signoff FLOW_CORES=12 ECO_CORES=14 SIGNOFF_CORES=12

under ``/usr/bin/time -v``, with the default ``--record`` on the sign-off
call. While the ECO stage ran, the clone was fast-forwarded to commit
63988ba, which adds the bench scenarios, the model and documents and
changes no file that the flow or the ECO stage reads, so the sign-off
command judged the current bench. The run took 2 h 51 min with 30.9 GB
peak (the detailed route) and ended in SIGNOFF FAIL with exit status 2.

Stages
------

============================ ===================== ============================================
stage                        time                  notes
============================ ===================== ============================================
synthesis                    6 min                 91,456 cells in the netlist (91,205 in ``release_4``)
floorplan                    2 min 21 s            outline, pins, macros and grid as in ``release_4``
placement                    21 min 56 s           87,124 cells; clk_smp -10.7, clk_half +38.9, clk_qtr +339.6 ps at SS
tree step with its hooks     14 min 15 s           setup +0.1 ps after the repair
global route                 4 min 25 s            no overflow
detailed route               38 min 25 s           0 violations, 30.9 GB
fill, final report, GDS      4 min 45 s
ECO stage                    49 min 24 s           14 threads
sign-off and own checks      29 min 11 s           the sign-off command's longest check (rtl) ended at 1,742 s
============================ ===================== ============================================

The detailed route and the ECO stage took half the time of ``release_4``'s
or less (1 h 21 min and 2 h 0 min), and the ECO stage needed one route
round fewer.

ECO stage
---------

* Clock session: crossing pairs at SS from 52.6 to 35.5 ps in three
  rounds, 14 delay buffers, 235 registers moved.
* Setup session: setup at SS from -0.1 to +4.3 ps.
* Hold session at FF: 87 buffers, hold at FF from -10.9 to +3.0 ps.
* Shift sessions: 3 buffers at SS, 20 at FF.
* Route rounds: round 1 (342 nets) left 15 router violations, round 2
  (122 nets) none, and sign-off's routing check then named 8 misses;
  round 3 (104 nets) left none, and the check passed.

Sign-off
--------

::

    SIGNOFF FAIL dpd (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail hold/func/FF: -0.011898 ns (at least 0), u_datapath_b.u_tap0.real_low[22]$_DFF_P_/QN
      to u_datapath_b.u_tap0.imag_high_carry[21]$_DFF_P_/SI; 5 of 18718 endpoints miss
    fail hold/func/TT: -0.001012 ns (at least 0), ... 1 of 18718 endpoints miss
    fail slew/func/TT: 88.689 ps (at most 60), u_datapath_b.u_tap0.imag_high_carry[18]$_DFF_P_/CLK; 12 of 8887 pins over

Shift mode fails the same items with the same figures. The lock check
compared the limits and passed. Everything else passed: setup +4.3 ps at
SS, IR drop 2.53% on VDD and 2.49% on VSS (both at ``u_tbl_cross_a``),
power 65.5 mW on the bench workload (estimate, 46.1 mW in the macros),
90,464 placed cells and 12,262 um² of cells (55.0% of the core), DRC clean
in the judged rules on 68 of 340 windows, LVS, routing, electrical,
crossings, bench, gatesim, coverage (98.46% / 97.92%) and mutants (90.0% /
100%).

Cause
-----

All misses sit on one leaf net, ``clknet_leaf_45_clk_smp_regs``. Its
``BUFx12_ASAP7_75t_SL`` stands at (93.5, 103.4) um between two groups of
registers, 18 near y = 91 to 96 um and 12 of ``u_datapath_b.u_tap0`` near
y = 116 to 119 um. The far group's clock pins read 88.7 ps of slew at TT,
and their clock arrives 28 to 29 ps after the buffer, so hold into them
misses at FF. The ECO stage's clock session moved one register of this
leaf behind a delay buffer, so the stage took the leaf's wires off and
routed it again. We timed the far pin ``imag_high_carry[21]/CLK`` at TT in
two OpenROAD sessions, each on sign-off's extraction of its database (the
ECO stage's source SPEF and the sign-off run's):

==================================== ============ ============== ===========
database and parasitics              leaf wire    wire delay     slew at TT
==================================== ============ ============== ===========
before the ECO stage                 74.9 um      7.3 ps         33.8 ps
after the ECO stage                  87.2 um      28.4 ps        87.4 ps
==================================== ============ ============== ===========

The sessions of the ECO stage time the nets that it changed on placement
parasitics, so none of them saw the new route. Its hold session at FF ended
at +3.0 ps, and sign-off read -11.9 ps on the new route.

Attempted mend (run eco_leaf)
-----------------------------

A leaf whose clock pins pass the limit after the route rounds can be split,
with a second buffer of the same kind, driven from the leaf buffer's input
net, placed among the slow group. Commit 209adbf added such a session at
TT to the ECO stage, after the route rounds, with its own extraction of the
routed database and route rounds of its own. On ``release_5``'s final
database its extraction (OpenRCX with the platform's rules) gave sign-off's
figures, 88.7 ps and -1.0 ps of hold at TT. A trial there split
``clknet_leaf_45_clk_smp_regs`` alone, one route round left no router
violation, and an extraction of the result read the register clock pins at
52.0 ps at most, hold +9.9 ps at TT, +2.3 ps at FF and +22.3 ps at SS, and
setup +4.3 ps at SS. Sign-off's routing check was not run on the trial.

``eco_leaf`` ran ``make signoff`` at commit 209adbf in ``release_5``'s
clone. The flow's stages found their inputs unchanged, and the ECO stage
ran again as in ``release_5`` up to its third route round, after which
sign-off's routing check passed. The new session split the same leaf::

    eco: 2 clock nets with a register clock pin over 57 ps at TT
    eco: clknet_leaf_45_clk_smp_regs: 12 of 31 loads (12 of 12 slow pins) onto eco_leaf_net_0 at (93.8, 117.8) um, setup at SS into them 65.0 ps

Its route round (103 nets) left no router violation, but sign-off's
routing check then named 29,970 misses over the whole die, 22,343 of them
minimum area on M2 to M5 and 7,608 corner spacing on M2 to M6, on nets that
the round held. The next round released 21,902 nets, and we stopped the
run there. The session's own database had no wire patch left: odb's wire
decoder counted 0 RECT shapes in it, against 158,268 in the database of the
shift session at FF and 158,917 after the second route round. The other
sessions, which read sign-off's SPEF and extract nothing, keep them, and so
do the route rounds. The session's
extraction (``extract_parasitics``) is therefore the likely step that
stripped them. That was found after the run and not tried further. An
extraction on a copy of the database, or sign-off's own, as the stage's
source uses, would leave the patches in place. Commit 7317b9d
takes the session out again, so the ECO stage is that of ``release_5``.
The misses stand in ``signoff/pending``.

``runs/signoff.csv`` keeps the record of ``route_q``. The run wrote its own
figures there in its clone, and they are not committed.

Follow-up
---------

A later count on ``eco_leaf``'s second-round database showed the patches
gone after ``extract_parasitics`` (158,917 RECT shapes before, none after).
Commit d87eb86 brings the session back on sign-off's own parasitics of the
last round's filled database, and run ``eco_leaf_2`` on this clone ended in
SIGNOFF PASS (record *Run eco_leaf_2*).
