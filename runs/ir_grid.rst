Power grid for the static drop (ir_grid)
========================================

Sign-off of run ``route_j`` gave a static drop at SS of 10.3% on VDD
(64.9 mV) and 8.0% on VSS (50.4 mV), both worst at the cross table macro
``u_tbl_cross_a``, against the specification's 3%. We repeated its analysis
in our own OpenROAD session on a copy of the run's ``6_final.odb``: the same
feed points (1.6 um squares on M9, 12 for VDD and 15 for VSS), the kit's
resistances as sign-off sets them, and sign-off's per-instance power with the
specification's macro power added (69.1 mW). ``analyze_power_grid`` gave
sign-off's figures to the digit::

    Worstcase IR drop: 6.49e-02 V
    Percentage drop  : 10.29 %
    ...
    Worstcase IR drop: 5.04e-02 V
    Percentage drop  : 8.00 %

The network that ``write_pg_spice`` writes was then solved again outside
OpenROAD (within 10 uV of its result) to get every node's voltage. The drop
at the worst node is split by layer exactly: each resistor's share is its
current times the current it would carry with 1 A drawn at that node alone,
and the shares add up to the drop.

Cause
-----

Drop at ``u_tbl_cross_a`` by layer, in mV (wires and the vias above them):

=============================== ============= =============
layer                           before        after
                                VDD / VSS     VDD / VSS
=============================== ============= =============
M9 wire                         25.5 / 15.5   2.3 / 2.5
V8                              0.8 / 0.9     0.4 / 0.5
M8 wire                         9.5 / 5.7     5.3 / 3.3
V7                              0.6 / 0.6     0.6 / 0.3
M7 wire                         4.9 / 5.9     2.7 / 2.1
V6                              0.3 / 0.4     0.2 / 0.3
M6 wire                         13.7 / 11.5   1.1 / 0.8
V5                              1.1 / 1.1     0.3 / 0.3
M5 wire                         2.4 / 2.9     0.7 / 0.8
V4                              2.5 / 2.3     0.6 / 0.6
M4 pin bars of the macro        2.2 / 2.3     1.6 / 1.4
M1 and M2 rails                 1.4 / 1.3     0.1 / 0.1
total                           64.9 / 50.4   15.8 / 13.0
=============================== ============= =============

VDD drop along the path from the feed point at (27.75, 130) into the macro,
before and after::

    node                          before    after
    M9 at the feed point           0.0 mV    0.0 mV
    M9 6 um north (27.75, 136.2)  24.4       4.8
    M8 at x = 38 to 40 um         38.8       9.5
    M8 over the table column      49.8      12.3
    M7 beside the macro (48.3)    55.9      12.7
    M6 over the macro             59.8      13.7
    M5 macro strap                60.7      14.0
    M4 pin node (53.05, 148.9)    64.9      15.8

* M9. A feed point is one square on one strap. With M8 every 21.6 um the
  VDD points of the row at y = 130 um met their first M8 strap 5 um north,
  so 19.5 mA ran along 4 um of a 1.6 um strap (12 mA/um) and lost 24 mV
  before spreading. This
  hit the whole block, not only the macros: the average cell drop was
  29 mV on VDD and the worst standard cell 46 mV.
* M6. The M7 straps, every 10.8 um, stood at x = 48.0 and 58.8 um, either
  side of the cross macro (48.9 to 57.2 um). Its current crossed 3 to 5 um of
  0.288 um M6 (up to 8 mA/um).
* Macro grid. The own and cross columns abut, and each macro grid's 2 um
  halo cleared the straps near the shared edge: ``u_tbl_cross_a`` and
  ``u_tbl_own_a`` had two VDD M5 straps each, and the 5.3 um band around
  their shared edge had none.

Fix
---

``flow/pdn.tcl`` now has:

* M8 straps of 2.0 um (the deck's widest) in pairs every 5 um, each pair
  centred on a multiple of 5 um from the die origin. Each bump row then runs
  between a VSS and a VDD strap, and every feed point overlaps an M8 strap
  of its own rail.
* M7 straps every 2.7 um instead of 10.8 um, still 0.544 um wide. Signals
  used 0.16% of M7 at global route in ``route_j``.
* Two grids for the table macros, one for each orientation, with the halo on
  the pin side only and M5 straps every 0.675 um, kept 1 um clear of both
  macro edges. The capture and covariance macros keep their grid.

M9, M6 and the rails are as before, so the feed points of ``[power]`` and
their derivation are unchanged.

Trials
------

Each trial rebuilt the grid (``pdngen -ripup``, then ``pdngen``) on a copy
of ``route_j``'s final database and ran the analysis above with the same
power. Rebuilding with the old script gave 10.29% and 8.00% again.

============================================================ ======= =======
grid                                                         VDD     VSS
============================================================ ======= =======
``route_j`` (before)                                         10.29%  8.00%
M8 1.6 um, pairs every 25 um on the bump rows                7.57%   6.53%
M8 1.6 um, every 12.5 um                                     6.51%   5.71%
M8 2.0 um, every 5 um                                        4.91%   4.49%
and table grids (halo 0, M5 every 1.35 um, M7 every 2.7 um)  3.12%   2.52%
and core M7 every 5.4 um                                     2.93%   2.42%
and table M5 every 0.675 um                                  2.74%   2.22%
M8 as above, core M7 every 2.7 um, table M5 0.675 um, halo 0 2.47%   2.06%
and M6 straps 0.544 um wide                                  2.37%   1.97%
adopted: table halo on the pin side, M5 1 um clear of edges  2.51%   2.07%
adopted, M8 spacing 1.125 um (pairs every 6.25 um)           2.83%   2.26%
adopted, M8 given no resistance (bound)                      1.06%   1.01%
============================================================ ======= =======

The analysis's average drop fell from 29.2 to 3.6 mV on VDD and from
18.8 to 2.8 mV on VSS, and the worst standard cell from 46.4 to 11.9 mV.
Most of what is left is M8 carrying the current sideways from the feed
points at x = 27.8 and 71.0 um to the table column, which no VDD feed point
lies over. M8 is already at its widest, and wider M6 straps would take
signal tracks for about 0.1%.

Sign-off on the trial database
------------------------------

The adopted grid on the copy of the routed database, judged by the sign-off
command (power recomputed by it, 69.1 mW)::

    signoff run signoff/dpd.toml --only ir -D flow=trial-c9 --out build/sig-ir-trial-c9 -j 2

    FAIL  ir           2 of 3 items passed, 1286 s
            fail pending/drop/*: nothing fails under the pending row dpd:ir:drop/*: remove the row

The items of its ``report.json``::

    drop/VDD  pass  2.509 % (at most 3), 15.8 mV at u_tbl_cross_a.u_macro (53.05, 148.128)
    drop/VSS  pass  2.0703 % (at most 3), 13 mV at u_tbl_cross_a.u_macro (53.05, 148.128)

Both drop items pass. The database is a check of the grid only: its new M7
straps and table M5 straps lie over ``route_j``'s signal wires. The power
rests on the macros' Liberty and the specification's macro power, so the
figures are estimates.

Checks and what was not run
---------------------------

* The floorplan step's grid, built from ``route_j``'s
  ``2_3_floorplan_tapcell.odb`` with the new script, passes
  ``flow/check_grid.tcl`` (every shape of both supplies connected). Four
  M5-to-M6 vias are not inserted where a strap edge only touches M6, five
  with the old script.
* The grid shapes of that step alone went through the kit's DRC deck, old
  and new grid alike. The new grid breaks no rule that the old one did not.
  ``M8.S.8`` (1 um between long M8 edges) marks every 0.5 um gap, 63 against
  8 before. Sign-off does not judge that rule because stock blocks break it.
  With 1.125 um gaps the drop is 2.83% and 2.26% (table above).
* No flow run with the new grid: placement, routing, timing and a whole
  sign-off run are still to do. The M7 and table M5 straps take tracks that
  ``route_j`` used for signals, and their effect on routing was not
  measured.
* The analysis attaches each macro's current at one node on each of its M4
  pin bars, at the macro's middle. About 1.6 mV of the VDD figure is the bar
  resistance around that node, which denser M5 straps do not remove.
