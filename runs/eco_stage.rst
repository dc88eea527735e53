ECO stage on the routed database of release_1 (eco_a, eco_b)
==============================================================

The ECO stage (``make eco FLOW_NAME=NAME``, ``mk/eco.mk``) repairs setup at
SS and hold at FF on a routed final database and writes the result as the
flow folder ``build/NAME-eco``. ``make signoff`` now runs it after the
finish stage and judges its database. We ran it twice on a copy of
release_1's routed database (``6_final.odb``, ``.def``, ``.gds``, ``.sdc``
and ``1_2_yosys.v`` of commit 4c6404e, copied into ``build/rel1``), with 4
threads and every process under an 8 GB address-space limit.

The stage
---------

The stage has one sign-off run and four sessions, each timed by
``/usr/bin/time -v``:

============ ================================================================
step         what it does
============ ================================================================
parasitics   ``signoff run --only parasitics`` on the source folder, for its
             SPEF a corner and its SS timing table
setup        SS alone: ``repair_timing -setup`` with a 3 ps margin, no
             buffering, cloning, buffer removal or pin swaps
hold         FF alone: BUFx2 (RVT) in front of each endpoint under 3 ps of
             hold, one for every 29 ps of setup that sign-off gives it at SS
route        detailed route of the nets without wires, on the whole block,
             with every other net held as special wiring; fill and supply
             connection
finish       the stock ``do-6_report do-gds`` (``6_final.odb``, ``.def``,
             ``.v``, ``.spef``, ``.gds``)
============ ================================================================

The setup and hold sessions keep the recipe of run eco_j: remove fillers,
``global_route -start_incremental``, the edits, ``detailed_placement`` with
every unchanged cell set LOCKED and PLACED again after it,
``odb::dbWire_destroy`` on each net whose pins changed, and
``global_route -end_incremental``. After the finish step,
``flow/eco_patch.py`` compares each net's routing in the source and ECO
DEF and stops the stage if a net that the ECO did not release has new
wiring. The stage is stamped in the source folder, chained to the finish
stamp and hashed over its scripts, the functional constraints,
``signoff/dpd.toml`` and its settings. A second ``make eco`` with nothing
changed printed ``eco: inputs unchanged``.

Why the whole-block route grew
------------------------------

On a database that already holds routing, the detailed router rips up no
routed net in its first three passes, but its first pass still visits every
7 x 7 gcell tile of the die. Each tile loads every routed net in it as its
own routing, and the tiles of one batch (up to a quarter of the die) are
kept until the batch is done. Memory therefore follows the amount of
routing, as in a full route, however few nets are open, and pin access
serves every pin of the block. The first try on release_1's hold database,
with the guides of the untouched nets removed, showed it::

    eco: 165 nets to route
    [INFO DRT-0267] cpu time = 01:18:43, elapsed time = 00:22:19, memory = 1108.82 (MB)   (pin access)
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:03:53, memory = 11970.04 (MB).
    Error: out of memory.Signal 6 received

It stopped at the 16 GB limit, about 20% through the first pass. Run eco_j's
whole-block route (20.4 GB at 10%) grew the same way, and release_1's own
route peaked at 31.8 GB. The router's write-back also deletes every regular
wire in the block before it writes its own nets.

Fix
---

``flow/eco_route.tcl`` holds every net that keeps its wires as special
wiring while the router runs. Each such net gets one special wire whose
boxes are exactly its wire's shapes (vias as vias), its own wire is
detached from it, and its guides and the pins' old access points are
removed. The router then treats that wiring as fixed shapes, loads none of
it as its own routing and never rips it up, and pin access only serves the
open nets. After the route each held net loses its special wire and gets
its own wire back, unchanged. Clearing the access points was needed: with
them kept, the route reached 0 violations and then stopped while writing its
access points back (``[ERROR DRT-0300] Preferred access point is not
found``).

With the fix, on eco_a's hold database::

    eco: 170 nets to route, 97669 nets held
    [INFO DRT-0267] cpu time = 00:07:14, elapsed time = 00:01:49, memory = 2243.14 (MB)   (pin access)
    [INFO DRT-0157] Number of guides:     715
    [INFO DRT-0199]   Number of violations = 85.
    [INFO DRT-0267] cpu time = 00:09:15, elapsed time = 00:02:29, memory = 6141.52 (MB), peak = 6780.31 (MB)
    [INFO DRT-0195] Start 5th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    Took 479 seconds: detailed_route ...
    eco: 0 violations after detailed route
    [INFO ANT-0002] Found 0 net violations.
    eco_patch: 97825 nets before, 97839 after: 49 rerouted, 14 added, 0 removed, 0 rerouted outside the patch

The passes left 85, 19, 14, 1, 1 and 0 violations, and the router's report
file (``6_0_eco_route_drc.rpt``) is empty. Of the 170 routed nets, 14 are
new and 107 of the other 156 came back with exactly their old routing. A
copy of the ECO DEF with one coordinate of an unreleased net moved made
``eco_patch.py`` fail, as it must.

Two further changes came from the trials. Rebuffering in the setup session
stopped it on release_1 (``[ERROR RSZ-0074] Failed to build tree from
global routes for pin '_153816_/Y'``), since it rebuilds a net from the
global routes read back from the guides, so it is off. Pin swaps are off
too (eco_b): in eco_a, 14 swaps read +3.9 ps in the session, because a
swapped pin loses its sign-off parasitics there (STA-1651), and sign-off
then found -31.6 ps.

Figures
-------

Sign-off figures of eco_a come from ``signoff run signoff/dpd.toml --only
slack,routing,drc -D flow=rel1-eco -j 4`` (folder ``sig-eco``, 25 min,
7.5 GB peak), those of eco_b from ``--only slack`` (folder ``sig-eco-b``).
The routing check's rules item was run again on eco_a with ``-j 1`` and did
not finish either (below).

========================== ================ ================ ================
figure                     release_1        eco_a            eco_b
========================== ================ ================ ================
setup, func SS             -27.1 ps, 8      -31.6 ps, 4      -27.1 ps, 4
setup TNS, func SS         -63.8 ps         -61.5 ps         -50.1 ps
hold, func and shift FF    -14.2 / -6.0 ps  +3.0 ps          +3.0 ps
hold, func TT              +0.5 ps          +11.4 ps         +9.9 ps
hold, func SS              +22.5 ps         +22.5 ps         +17.5 ps
setup session's reading                     +3.9 ps          -27.1 ps
cells changed                               21 setup,        19 setup,
                                            18 hold          18 hold
new cells                                   14 BUFx2         14 BUFx2
nets routed / rewired                       170 / 63         190 / 73
router violations          0                0                0
deck (68 of 340 windows)   0, 31,090 stock  0, 31,094 stock  not run
opens, shorts              0, 0             0, 0             not run
========================== ================ ================ ================

The hold misses of release_1 at every corner and mode are gone in both
runs. In eco_a the setup session made 7 threshold swaps and 14 pin swaps,
and in eco_b 19 threshold swaps. Both left the miss on
``u_swap.swap_count[31]``, whose path runs through a chain of SLVT OR gates
from ``u_datapath_a.valid_e0`` that sizing and threshold swaps cannot
shorten. Its fix is the registered alignment flags of commit e64b4e4, which
release_1's RTL does not contain. The four feedback port registers that
missed setup in release_1 pass in both runs. Two of them behind hold
buffers kept +0.06 and +3.8 ps of setup, because a BUFx2 there took 29 ps
at SS, not the 20 ps that eco_a's rule assumed. eco_b's rule uses 29 ps and
(with ``ECO_SETUP_KEEP`` at 0 ps) gave the same buffers.

Time and memory, with 4 threads, from each step's ``.time`` file:

============ ============= ========= ============= =========
step         eco_a         peak      eco_b         peak
============ ============= ========= ============= =========
parasitics   7 min 56 s              8 min 48 s
setup        2 min 57 s    2.75 GB   3 min 50 s    2.74 GB
hold         2 min 39 s    2.75 GB   3 min 28 s    2.75 GB
route        9 min 25 s    6.94 GB   11 min 57 s   6.46 GB
finish       9 min 15 s    4.54 GB   9 min 29 s    4.54 GB
whole stage  32 min 30 s   6.94 GB   37 min 50 s   6.46 GB
============ ============= ========= ============= =========

The parasitics step ran sign-off's extraction in one thread a corner. Its
peak was not recorded on its own and lies under the whole stage's, which
the route set.

Failed or not checked
---------------------

* The rules item of sign-off's routing check failed to run on eco_a and
  was not tried on eco_b. Its tile session needs more than 8 GB
  (``std::bad_alloc`` at 7.6 GB resident, with ``-j 4`` and again with
  ``-j 1``), and the trials ran under an 8 GB limit. Its other items passed
  on eco_a (0 of 97,839 nets open, 0 shorts). The router's own check found
  0 violations on both.
* eco_b was judged for slack only. Its route and fill follow eco_a's, with
  0 router violations, 0 antenna violations and no net rewired outside the
  released ones (``eco_patch: ... 59 rerouted, 14 added, 0 removed, 0
  rerouted outside the patch``).
* With the hold misses repaired, sign-off reports the pending rows
  ``dpd:slack:hold/func/*`` and ``dpd:slack:hold/shift/*`` as stale.
* Sign-off's DRC deck ran on 68 of the 340 windows, as in release_1.
* Held nets are seen by the router as fixed shapes without their
  non-default rule, so a new wire may pass a clock net at the default
  spacing. Sign-off's routing check holds those nets to the LEF spacing.
* The FF session reads the source's SPEF after the setup session changed
  cells, so the nets it changed have no parasitics there (STA-1651 warnings).
* A DRT-1231 stop (a pin without access point) did not occur, and the stage
  has no retry for it. It would stop the stage with the router's error.
* ``make signoff`` itself was not run with the stage in it. Its ECO step
  was run as ``make eco FLOW_NAME=rel1`` on the copy, and the check loop
  was read, not run.
* Shift mode and TT were not repaired in the stage, only judged by sign-off.

The stage's later runs on route_p's database, with the route in rounds,
the shift-mode sessions, the slow nets and the crossing session, are in
the record *ECO stage on route_p*.
