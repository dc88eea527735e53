Hold buffers of the tree step
=============================

The tree step repaired setup and functional hold in one session with both
corners loaded (the end of ``flow/post_cts.tcl``). ``flow/shift_hold.tcl``
then repaired shift-mode hold, and ``flow/cts_setup.tcl`` the setup misses
that those buffers made. The functional repair's log gave very different
counts from run to run:

=========== ============================================ ==============================
run         tree step log, functional repair             ``hold*`` cells in ``4_cts.odb``
=========== ============================================ ==============================
route_d     ``Inserted 8760 hold buffers.``               8,760 (no shift-mode step yet)
route_j     ``Inserted 1934 hold buffers.``               7,935 (686 of them HB4xp67)
route_k     ``Inserted 6357 hold buffers.``               8,882 (779 of them HB4xp67)
release_1   ``Inserted 556 hold buffers.``                7,285 (933 of them HB4xp67)
=========== ============================================ ==============================

The log line is not the number of buffers. The repair works in passes, its
buffer column starts again at each pass (release_1: 700, 1,507, 362, ...,
556), and ``RSZ-0032`` reports the last pass only. The cells named ``hold*``
in the database are the count that matters. The HB4xp67 cells come from
the shift-mode repair, whose session did not apply the flow's cell list
(below), while the tree step's session did. The functional repair thus
left at most 7,249 (route_j), 8,103 (route_k) and 6,352 (release_1)
buffers. The runs differ far less than their log lines said.

Method
------

We rebuilt release_1's database just before its functional repair from
``4_1_cts_tree.odb``, with the clock balance and test-net repair of commit
4c6404e (its clock balance lines are the run's own, ``mean insertion
clk_smp 505.3 clk_half 514.1 clk_qtr 502.5``). One difference remains: the
test-net repair buffered the scan enable here (167 buffers in 14 nets,
against 14 in 12 in the run), which ``cts_setup.tcl`` did in the run. On
that database every endpoint under the 10 ps hold margin was listed with
its worst path, in the flow's session (both corners) and in a session of
the fast corner alone, as sign-off times it. Timing used placement
parasitics, clock wires on M5 and the functional constraints of commit
4c6404e.

Endpoints by class
------------------

Endpoints under the 10 ps margin (under 0 ps in parentheses):

===================================== ============= ============= =============
class                                 both, SS      both, FF      FF alone
===================================== ============= ============= =============
clk_smp into clk_half or clk_qtr      75 (23)       312 (295)     160 (85)
clk_half into clk_qtr                 147 (123)     178 (178)     123 (28)
clk_qtr into clk_half                 19 (14)       132 (128)     0 (0)
clk_qtr into clk_smp                  99 (95)       63 (55)       62 (44)
port paths                            105 (104)     112 (111)     105 (104)
scan input (SI) hops                  22 (6)        579 (150)     579 (150)
same clock                            9 (0)         695 (616)     695 (616)
total                                 476 (365)     2,071 (1,533) 1,724 (1,027)
===================================== ============= ============= =============

* Divided clocks at the fast corner. With both corners loaded, the source
  latency of a divided clock takes the slow corner's delays up to its mux
  output at the fast corner as well. The capture clock of
  ``u_clocks.core_rst_qtr`` (from ``u_clocks.release_count[2]``) shows it::

      fast corner alone                         both corners, fast corner
      18.4 ^ u_clocks.u_qtr_div/CLK             32.3 ^ u_clocks.u_qtr_div/CLK
      64.4 ^ u_clocks.u_qtr_div/QN              126.4 ^ u_clocks.u_qtr_div/QN
      85.1 ^ u_clocks.u_qtr_mux.u_mux/Y         170.1 ^ u_clocks.u_qtr_mux.u_mux/Y
      -21.9  slack (VIOLATED)                   -109.7  slack (VIOLATED)

  Every path captured by a divided clock from clk_smp or clk_half loses 88
  ps of hold slack in that view (88.7 ps into clk_half, 87.8 ps into
  clk_qtr), paths from clk_qtr into clk_smp 2.9 ps, and paths within one
  clock nothing. 347 endpoints are under the margin only in that view (152
  from clk_smp, 187 between the divided clocks, 7 ports, 1 into clk_smp),
  and none is under it only in the fast session. The other crossings are
  under it in both, but get 88 ps more delay than sign-off asks for. Those
  buffers serve no real check, and at SS they take about twice their FF
  delay out of the crossing's setup window of one clk_smp cycle.
* The slow corner is unaffected: the clk_qtr capture path at SS is the same
  in both sessions (``170.1 ^ u_clocks.u_qtr_mux.u_mux/Y``, ``368.9 ^
  clkbuf_0_clk_qtr_regs/Y``).
* Scan input hops. All 579 SI endpoints have SE at 0 in the functional
  session (checked on each flop's SE pin). An SI hold check in functional
  mode is real only where SE is not held at 0 by the case analysis, since
  with SE low the scan mux passes D and no change on SI reaches the flop.
  There is no such flop here, and each hop has its real check in shift
  mode, where ``shift_hold.tcl`` repairs it. Sign-off's functional mode
  still times the Liberty's unconditioned SI hold arc (release_1's FF
  report lists 8,765 SI hold endpoints), so the functional repair keeps
  buffering these hops for sign-off. Dropping those buffers needs a hold
  exception on the SI pins in the functional constraints, with this
  reason. That is not changed here.
* Port paths. The port budgets count from the mean clock arrival at the
  port registers, and the minimum delays are 0, so every port register
  clocked later than that mean is a hold check that sign-off makes too.
  They are real under the constraints. Seven more come from the
  divided-clock view: scan inputs into the first flop of a clk_half or
  clk_qtr chain, which the constraints of commit 4c6404e timed from
  clk_smp (the current constraints hold each scan port to its chain's
  clock).
* Same-clock paths, mostly clk_qtr (449) and clk_half (222), are the same
  in both sessions and are real at FF.

Change
------

The tree step's repair now repairs setup only. ``flow/shift_hold.tcl``
repairs functional hold first in a session of the fast corner alone, then
in one of the slow corner alone (two runs of itself with ``CORNERS`` set),
and then shift-mode hold as before. Its shift-mode session and
``cts_setup.tcl`` now apply the flow's cell list and the tree's clock-wire
layer (``set_wire_rc -clock -layer M5``), which do not carry over in the
database. Without them release_1's shift repair put in 933 HB4xp67 delay
cells that the flow bars, and both sessions timed the clock tree on the
platform's average layer. The unused first definition of the report
procedure in ``shift_hold.tcl`` is gone.

Before and after
----------------

Functional hold repair alone (``repair_timing -hold -hold_margin 10``, one
thread) on copies of the pre-repair database:

===================================== ==================== ====================
figure                                both corners         fast, then slow
===================================== ==================== ====================
endpoints under the margin            2,107                1,724 at FF, 0 at SS
worst hold before                     -117.0 ps            -65.2 ps (FF)
``hold*`` cells after                 6,271                3,083 + 0
worst hold after                      -73.7 ps, 250 misses +6.1 ps FF, +15.2 ps SS
===================================== ==================== ====================

The two-corner repair's last pass logged ``Inserted 542 hold buffers.``
and left ``u_clocks.core_rst_qtr`` at -73.7 ps in its own view, a miss
that the fast corner alone puts at -21.9 ps before any repair. Its 6,271
cells are close to the at most 6,352 of release_1's own functional repair.

Each buffer was followed forward, through other buffers and logic, to the
register pins and ports that it feeds, and counted under the first of
these classes that one of them belongs to:

===================================== ==================== ====================
buffers feeding                       both corners         fast, then slow
===================================== ==================== ====================
clk_smp into a divided clock          1,564                287
crossings between the divided clocks  1,888                151
clk_qtr into clk_smp                  289                  95
port paths                            496                  485
same-clock paths                      1,521                1,522
SI hops only                          513                  542
other                                 0                    1
total                                 6,271                3,083
===================================== ==================== ====================

The crossings took 3,741 buffers in the two-corner repair and 533 in the
one-corner sessions. The 513 to 542 buffers that feed only SI hops serve
the functional SI arc that sign-off times, and no function.

After the fast session the slow one found nothing under the margin
(``RSZ-0033 No hold violations found``): the fast corner's buffers carry
the slow corner's 365 misses of the two-corner view too.

Not checked
-----------

* The tree step was not run whole with the change (48 minutes on 4
  threads for route_k), so the setup repair in the two-corner session and
  the setup damage of the hold buffers (``cts_setup``) were not measured.
  ``shift_hold.tcl`` of this commit was run as a whole on a copy of the
  pre-repair database (with the constraints of commit 4c6404e): the fast
  and slow sessions gave the figures above, and the shift-mode session
  went from -26.2 ps and 155 misses to +7.5 ps and 0 misses over both
  corners. The database then held 3,625 ``hold*`` cells (3,083 functional
  and 542 shift-mode, all BUFx2), against 7,285 in release_1's
  ``4_cts.odb``.
* Hold at global route and at sign-off. Run route_l repaired in one-corner
  sessions before and had hold misses at global route on crossings that
  placement parasitics showed as met, so the 10 ps margin may be short.
  Its comparison with route_j rested on the ``RSZ-0032`` lines, which
  count only the last pass.
* route_k's pre-repair database was not rebuilt, so its classes were not
  listed. It shares release_1's placement (place_k) and differs in the
  tree step's scripts.
