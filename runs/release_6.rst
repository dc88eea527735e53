Run release_6: release 1.1
==========================

``release_6`` is the release run of the mended sequencer. It is one
``make signoff`` in a fresh clone of commit d87eb86, placed beside the
specification's limits, with only its build folder under ``/var/cache``
and empty at the start::

    make signoff FLOW_CORES=12 ECO_CORES=14 SIGNOFF_CORES=12 SIGNOFF_RUN_FLAGS=--release

under ``/usr/bin/time -v``. Its sign-off call applies the release bars
against the record that run ``eco_leaf_2`` wrote. While the flow ran, the
clone was fast-forwarded to commit da844dd, which commits that record,
and then to a7a1472. The commits in between change the README, documents,
records and the trial integration's tables, and no file that the flow,
the ECO stage or the sign-off configuration reads, so release 1.1 is
commit a7a1472. The run took 3 h 53 min with 33.0 GB peak (the detailed
route) and ended with exit status 0.

Stages
------

============================ ===================== ============================================
stage                        time                  notes
============================ ===================== ============================================
synthesis                    12 min                as ``release_5``
floorplan                    4 min
placement                    32 min                ``3_place.odb`` identical to ``release_5``'s
tree step with its hooks     18 min 29 s           ``4_cts.odb`` identical
global route                 6 min 32 s            ``5_1_grt.odb`` identical
detailed route               49 min 22 s           ``5_2_route.odb`` identical
fill, final report, GDS      5 min 38 s            ``6_final.odb`` identical
ECO stage                    1 h 12 min            ``6_final.odb`` and ``.def`` identical to ``eco_leaf_2``'s
sign-off and own checks      30 min 47 s           the longest check (rtl) ended at 1,835 s
============================ ===================== ============================================

The early stages ran beside the checks of ``eco_leaf_2`` and a CI run,
and the detailed route beside a trial top level on four threads (run
``integration_trial_2``), so the stages took longer than in
``release_5``. The netlist differs from ``release_5``'s only in the source
paths of its attributes. The final GDS differs from ``eco_leaf_2``'s in
1,386 bytes from the library header on, and KLayout's layout comparison
found its geometry identical.

Sign-off
--------

::

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check compared the limits beside the clone and passed, and the
record check found all 19 items within the bars of ``runs/signoff.csv``.
Every figure of the report equals ``eco_leaf_2``'s but the RTL
simulation's run time (4.9 s against 6.7 s): setup +4.3 ps at SS, hold +2.3 ps
at FF, clock pin slew 52.0 ps at TT, 90,465 cells, 476 mm of wire, IR
drop 2.53%, power 65.5 mW. Every own check passed (hand-off views, clock
report, SLVT share, floorplan and scan targets, phase, scan shift,
four-state), and the clock report, SLVT share and floorplan check logs
equal ``eco_leaf_2``'s once paths are set aside. The pending list was empty.

Release 1.0 (``release_4``) had its lock check not applicable, because
that clone stood where no limits stand beside it. This run closes that.

