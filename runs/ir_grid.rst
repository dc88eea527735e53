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
M9 wire                         25.5 / 15.5   2.4 / 3.4
V8                              0.8 / 0.9     0.5 / 0.6
M8 wire                         9.5 / 5.7     5.3 / 3.7
V7                              0.6 / 0.6     0.6 / 0.3
M7 wire                         4.9 / 5.9     2.7 / 2.6
V6                              0.3 / 0.4     0.2 / 0.3
M6 wire                         13.7 / 11.5   1.1 / 1.4
V5                              1.1 / 1.1     0.3 / 0.3
M5 wire                         2.4 / 2.9     0.7 / 0.9
V4                              2.5 / 2.3     0.6 / 0.6
M4 pin bars of the macro        2.2 / 2.3     1.6 / 1.6
M1 and M2 rails                 1.4 / 1.3     0.1 / 0.2
total                           64.9 / 50.4   16.2 / 15.9
=============================== ============= =============

VDD drop along the path from the feed point at (27.75, 130) into the macro,
before and after::

    node                          before    after
    M9 at the feed point           0.0 mV    0.0 mV
    M9 6 um north (27.75, 136.2)  24.4       6.7
    M8 at x = 38 to 40 um         38.8       9.2
    M8 over the table column      49.8      12.7
    M7 beside the macro (48.3)    55.9      12.9
    M6 over the macro             59.8      13.9
    M5 macro strap                60.7      14.3
    M4 pin node (53.05, 148.9)    64.9      16.2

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

* M8 straps of 2.0 um (the deck's widest), 1 um apart, eight in every
  25 um in the order VSS, VDD, VDD, VSS, VDD, VSS, VDD, VDD, the first
  centred 3.5 um from the die origin. Each bump row runs in the 1 um gap
  between a VSS and a VDD strap, and every feed point overlaps an M8 strap
  of its own rail by 0.3 um.
* M7 straps every 2.7 um instead of 10.8 um, still 0.544 um wide. Signals
  used 0.16% of M7 at global route in ``route_j``.
* Two grids for the table macros, one for each orientation, with the halo on
  the pin side only and M5 straps every 0.675 um, kept 1 um clear of both
  macro edges. The capture and covariance macros keep their grid.

M9, M6 and the rails are as before, so the feed points of ``[power]`` and
their derivation are unchanged.

The first version of this grid had pairs of 2 um M8 straps every 5 um with
0.5 um inside and between the pairs. It met the limit at sign-off (2.51% and
2.07%, database ``trial-c9``), but every gap broke the deck's spacing for
long M8 edges (``M8.S.8``, 1 um). With 1 um gaps at most two thirds of M8
can be metal instead of four fifths. With 1.125 um gaps and the rails
alternating, each rail had 0.32 of the height against 0.4 before, and VDD
rose to 2.83%. The rails do not need M8 equally: the VSS feed points at
x = 47.25 um lie over the table column, and the VDD current has to come
20 um sideways from x = 27.75 and 70.95 um. Five VDD straps of eight give
VDD the same 0.4 of the height as the first version, and VSS 0.24.

pdngen drops a strap that comes within 2 um of a strap from another
``add_pdn_stripe`` command, whatever the deck allows. Written as eight
commands, the pattern lost half its straps without a warning (3.56% and
5.60%), so it is one command with the nets listed in order.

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
first version: table halo on the pin side, M5 1 um clear     2.51%   2.07%
first version, M8 spacing 1.125 um (pairs every 6.25 um)     2.83%   2.26%
first version, M8 given no resistance (bound)                1.06%   1.01%
first version, M8 eight straps in 25 um, 1 um apart          2.84%   2.29%
adopted: the same with five VDD and three VSS straps         2.57%   2.52%
============================================================ ======= =======

The first version has M8 pairs 0.5 um apart, and the rows after it change
only its M8.

With the adopted grid the analysis's average drop fell from 29.2 to
3.6 mV on VDD and from 18.8 to 3.3 mV on VSS, and the worst standard cell
from 46.4 to 12.3 mV on VDD and 12.8 mV on VSS. Most of what is left is M8
carrying the current sideways from the feed points at x = 27.8 and 71.0 um
to the table column, which no VDD feed point lies over. M8 is at its widest
and its closest spacing, and wider M6 straps would take signal tracks for
about 0.1%.

Sign-off on the trial database
------------------------------

The adopted grid on the copy of the routed database, judged by the sign-off
command (power recomputed by it, 69.1 mW)::

    signoff run signoff/dpd.toml --only ir -D flow=trial-m3 --out build/sig-ir-trial-m3 -j 2

    FAIL  ir           2 of 3 items passed, 1206 s
            fail pending/drop/*: nothing fails under the pending row dpd:ir:drop/*: remove the row

The items of its ``report.json``::

    drop/VDD  pass  2.5665 % (at most 3), 16.2 mV at u_tbl_cross_a.u_macro (53.05, 148.128)
    drop/VSS  pass  2.5249 % (at most 3), 15.9 mV at u_tbl_cross_a.u_macro (53.05, 148.128)

Both drop items pass, and both equal the own analysis. The first version
(``trial-c9``, 0.5 um M8 gaps) gave 2.509% and 2.0703% in the same
check. The database is a check of the grid only: its new M7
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
* The grid shapes of that step alone (M4 to M9) went through the kit's
  DRC deck for the old grid, the first version and the adopted grid.
  Markers by rule:

  ================ =========== ============== ========
  rule             ``route_j`` first version  adopted
  ================ =========== ============== ========
  ``M8.S.8``       8           63             0
  ``M9.S.8``       9           9              9
  ``V4.M5.AUX.2``  41,842      45,844         45,844
  ``V5.M6.AUX.2``  4,594       5,308          5,308
  ``V6.M7.AUX.2``  30,240      119,160        119,160
  ``V7.M8.AUX.2``  20,160      408,384        325,314
  ================ =========== ============== ========

  ``M8.S.8`` (1 um between long M8 edges) marked the 0.5 um gap of each
  M8 pair in the old grid and every gap of the first version.
  ``M9.S.8`` marks the 0.5 um gap of each M9 pair, which is unchanged. The
  ``AUX.2`` rules want each cut as wide as the metal above it, so they mark
  every cut of a via array on a strap, old grid included. Their counts
  follow the number of cuts, which the denser M7, M8 and table M5
  straps raised. No other rule is marked.
* No flow run with the new grid: placement, routing, timing and a whole
  sign-off run are still to do. The M7 and table M5 straps take tracks that
  ``route_j`` used for signals, and their effect on routing was not
  measured.
* The analysis attaches each macro's current at one node on each of its M4
  pin bars, at the macro's middle. About 1.6 mV of the VDD figure is the bar
  resistance around that node, which denser M5 straps do not remove.
