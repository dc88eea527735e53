Routed run of the closure fixes (route_p)
=========================================

Run ``route_p`` took the placement ``place_p`` (record *Placement of the
current RTL*) through the tree step, global and detailed route and the
finish, with every fix that the traces of ``release_1`` had justified by
then, and the sign-off command judged the routed database. The stages ran
one by one (``make cts``, ``make global-route``, ``make route``,
``make finish`` with ``FLOW_NAME=flow-p``), not as one ``make signoff``
from a clean checkout, and the ECO stage had not been merged when the route
started.

Inputs
------

* RTL of commit 2d11bcc (registered alignment flags, registered feedback
  sample in the correlator lanes).
* Fixed outline, scan ports on their chains' clocks, the grid of commit
  9dfebfa (placement ``place_p``, scripts of commit 336f319).
* Tree step: leaf check for registers on inner clock nets (fdc0fbe), macro
  clock pins on their own buffers and the gate balance in 46 ps steps
  (ce17a0e), record *Clock tree budget against the routed layout*;
  functional hold repaired one corner a session (1437ac8), record *Hold
  buffers of the tree step*.
* Global route: clock nets on M4 to M7 and two repeaters on the APB clock
  trunk (``flow/grt_layers.tcl``), slew and capacitance repaired again on the
  global routes (``flow/grt_repair.tcl``).

The scripts of the tree step and the routing stages are those of commit
2e03846. Later commits (the pin order file, the hand-off views, CI and the
ECO stage) change no input of these stages except the pin script, whose
pins were shown equal to the old ones (record *Hand-off views*).

Tree step
---------

The tree step took 53 min on 10 threads (``4_1_cts`` 28 min 49 s). The
balance hook reported these mean insertions (placement parasitics, SS)::

    clock_balance: mean insertion clk_smp 336.2 clk_half 335.8 clk_qtr 347.3

The repair after the tree step met setup on its own estimates::

    final |  0 |  254 |  18 |  0 |  30 |  +0.0% |  0.033 |  -16484.4 |  0.0 |  0 |

Functional hold was repaired in a session of the fast corner, then of the
slow corner, and shift-mode hold after them::

    shift_hold: functional, before repair: worst hold slack -52.7 ps over fast, 758 hold misses
    [INFO RSZ-0032] Inserted 2470 hold buffers.
    shift_hold: functional, after repair: worst hold slack 6.7 ps over fast, 0 hold misses
    shift_hold: functional, before repair: worst hold slack 19.5 ps over slow, 0 hold misses
    shift_hold: shift mode, before repair: worst hold slack -28.8 ps over slow fast, 13 hold misses
    [INFO RSZ-0032] Inserted 41 hold buffers.
    shift_hold: shift mode, after repair: worst hold slack 10.0 ps over slow fast, 0 hold misses

The tree database holds 2,511 hold cells, none of them HB delay cells,
against 7,285 in ``release_1``'s. The clock report on the tree database
(placement parasitics, ``build/clock-p-cts``) gave:

============================ ======================= =========== ==========
figure                       SS                      TT          FF
============================ ======================= =========== ==========
insertion clk_smp / half /   368.6 / 365.5 / 378.5   289.2 /     247.5 /
qtr (func)                                           285.6 /     242.6 /
                                                     300.9       258.8
skew, worst clock            56.0 (clk_qtr)          47.8        46.7
crossing pairs, worst        38.9 (0 over 40)        41.0 (7)    41.7 (8)
============================ ======================= =========== ==========

``release_1``'s routed layout had 516.6 / 547.7 / 491.2 ps and 41.8 ps at
SS.

Global route
------------

The first global route had no overflow, and the repair on its routes left
one slew miss, on a clock net that design repair does not touch::

    clkbuf_0_clk_apb/A                    320.00  359.57  -39.57 (VIOLATED)

The APB clock mux stands at the east edge beside the ``clk_smp`` pin and
its tree root in the south-west, about 190 um away, with only the mux to
drive the wire. Two repeaters on that wire (commit 2e03846) cleared it, and
the second global route took 7 min 8 s with no overflow and no slew or
capacitance miss. Usage by layer::

    M2   37.59%   M3   35.32%   M4   12.53%   M5    8.27%
    M6    7.31%   M7    0.43%   total 19.89%, overflow 0 / 0 / 0

The clock layer range held the upper tree only. Counted in the final DEF,
the 69 clock nets above the leaves (5.0 mm) lie 98% on M4 to M7, and the
317 leaf nets to register and macro clock pins (12.1 mm) lie 94% on M2
and M3.

The power grid takes 46.4% of M7's track length and 8.8% of M5's over the
core (``scripts/grid_tracks.tcl`` on ``place_p``'s floorplan; 11.7% and
7.6% with ``release_1``'s grid). M7 carries almost no signal wiring in
either case, so the denser grid costs no overflow here.

Timing on the global routes, one corner a session with the flow's
constraints (own session, not the sign-off command): setup at SS -40.2 ps,
TNS -1,147.7 ps, 109 endpoints; hold at SS +10.5 ps and at FF +3.1 ps. The
setup misses are the correlator's phase register into lane A's difference
register (-40.2 ps), the swap counter from ``valid_e0`` (-23.7 ps; the
registered alignment flags took the compare out, the counter's enable
still misses), and the multiplier and sum stages of both datapaths (-10 to
-23.5 ps). The tree step's repair had met all of them on placement
parasitics, so the repair's view is 40 ps too hopeful at this stage.

Detailed route and finish
-------------------------

Detailed route on 12 threads took 1 h 4 min 31 s and ended with no
violation (28,349 after the first pass, 4,687 after the second), at a peak
of 32.7 GB. The finish took 11 min. The final database holds 90,620 cells
(the SLVT share check's count; ``release_1`` had 97,754).

Sign-off
--------

``signoff run signoff/dpd.toml -D flow=flow-p -j 10 --record --out
build/signoff-p`` judged the routed database (figures in
``runs/signoff.csv``). It ran with the pending list of ``release_1``, so
two rows that no longer fail count as failures of their checks:

============ ===================================================================
check        result
============ ===================================================================
slack        open: setup at SS in func -1.5 ps (4 endpoints, -2.2 ps in all,
             a multiplier's carry in branch B's tap 0); hold at FF -2.5 ps in
             func (6 endpoints, ``fb_b_data[0]`` into ``u_capture``); shift
             hold -10.4 ps at SS and -2.7 ps at TT (``scan_in[2]`` into a
             lane register's SI pin), -1.8 ps at FF
electrical   open: slew at FF, 16 pins up to 328.1 ps (limit 320), func and
             shift, all loads of one placement buffer (``place9428``,
             BUFx10, 85 loads)
ir           pass on the drop (2.54% on VDD, 2.50% on VSS, from 10.18% and
             7.90%); fails only because its pending row no longer fails
clocks       pass on clock slew; fails only because its pending row no
             longer fails
all others   pass
============ ===================================================================

``release_1``'s setup miss of -27.1 ps on the swap counter is gone, and so is
its clock slew miss at ``t2[20]``. The command ended::

    SIGNOFF FAIL dpd (not signed off): 24 passed; failed: ir, clocks; open: slack, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

Power on the bench workload is 65.6 mW (estimate, typical-only macro
views). The drc check ran the deck on 68 of 340 windows with no judged
marker, and counted 112,196 markers in 18 rules that stock blocks break too
(31,090 in 20 rules in ``release_1``), most of them via array rules under
the denser M7 and M5 straps. The pending list was rewritten from this run
afterwards.

Own checks on the routed database:

* Clock report: insertion at SS 330.5 / 355.5 / 352.0 ps in func (limits
  350 / 420 / 420; ``release_1`` 516.6 / 547.7 / 491.2), skew at most 52.8
  ps, both passing. Crossing pairs fail: 49.6 ps at SS (30 pairs over 40),
  46.1 at TT (4) and 44.1 at FF (2). The worst pairs run from ``u_swap``'s
  ``clk_smp`` registers (290.5 to 296.0 ps) into ``u_apb.response_data``
  (``clk_qtr``, 340.1 ps). At the tree step the worst pair was 38.9 ps, so
  routing moved ``clk_smp`` about 10 ps earlier against the divided clocks.
* SLVT share 9.5% (8,654 of 90,620 cells), pass.
* Floorplan and scan targets, pass.
* Scan shift simulation: it first stopped because its cell models had no
  ``ICGx2_ASAP7_75t_SL``, the clock gate the tree step now uses. With that
  model added, all 16 chains pass (568 to 613 flops, 83 on ``pclk``).
* Phase and four-state simulations ran in CI on commit 2e03846, whose RTL
  is this run's, and passed. They were not run again here.

The slew miss is a second net of the same kind as ``release_1``'s: a
placement buffer with many loads, whose slew the global routes'
estimate put under 288 ps. Here the miss is at FF only, which was not
traced.

ECO stage (eco_p)
-----------------

``make eco FLOW_NAME=flow-p`` (record *ECO stage*) ran on the routed
database while the sign-off command ran. Its sessions, with sign-off's
SPEF, reached setup +3.4 ps at SS (from -1.5 ps, threshold-voltage swaps)
and hold +3.0 ps at FF (from -2.5 ps, one BUFx2 on each of 29 endpoints).
The route of the changed nets took 15 min 33 s at a peak of 8.6 GB and
ended with 4 violations on M2 (one metal spacing, three end-of-line
keep-outs) after its iterations, so the stage stopped, as it must, and no
ECO database exists. The sign-off command did not judge it. The cause of
the 4 violations was not traced.

Not done
--------

* ``make signoff`` from a clean checkout was not run on these commits.
* The crossing pairs, the slew net and the shift-mode hold on ``scan_in[2]``
  were not traced further.
