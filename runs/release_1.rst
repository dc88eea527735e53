First clean-checkout run (release_1)
====================================

``make signoff FLOW_CORES=12 SIGNOFF_CORES=12`` was run once, in a fresh
clone of commit 4c6404e, from synthesis to GDS, then the sign-off command
(``-j 12 --record``) and the project's own checks. The clone carries the RTL
of commit 64931db, the tree step of commits de849a8 and 445d8d8 and the grid
of commit f4f8171. None of the later commits are in it.

============================ ===================== ========================
stage                        time                  notes
============================ ===================== ========================
synthesis                    11 min 8 s            91,004 cells
floorplan to placement       about 1 h             global placement 42 min 48 s
tree step with its hooks     about 57 min          4_1_cts 41 min 35 s; setup -191.8 ps before cts_setup, -39.8 ps after
global route                 11 min 1 s            no overflow
detailed route               1 h 23 min 9 s        0 violations, 32.6 GB peak
fill, final report, GDS      about 10 min
sign-off command             about 47 min          its last check ended at 2,780 s
own checks                   about 6 min
total                        4 h 51 min 30 s       make exits with status 2, as the verdicts hold a FAIL
============================ ===================== ========================

The placement repeated ``place_k`` line for line (88,509 cells, clk_smp
-37.6 ps, clk_half +10.0 ps, clk_qtr +182.7 ps), although ``place_k`` ran
on 8 threads and this run on 12.

Sign-off
--------

The command ended::

    SIGNOFF FAIL dpd (not signed off): 23 passed; failed: electrical; open: ir, slack, clocks;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

* Slack, functional setup at SS: the swap counter again, from the port
  register of the valid flag::

      fail setup/func/SS: -0.027105 ns (at least 0), u_datapath_a.valid_e0$_SDFF_PP0_/QN
        to u_swap.swap_count[31]$_SDFFE_PP0P_/D; 8 of 18499 endpoints miss, by 0.06376 ns in all

  The report also lists the sample counter's increment (-4.5 ps) and two
  feedback port registers (up to -5.7 ps). The correlator's basis stage,
  the worst path of ``route_j``, is not among the misses. Commit e64b4e4
  registers the alignment flags, which takes the compare out of the swap
  counter's cycle.
* Slack, hold at FF: a feedback port into the capture registers, -14.2 ps
  in func (3 endpoints) and -6.0 ps in shift (2). The port's budget counts
  from the clock pin of a datapath register (259.7 ps at FF), and the
  capture register is clocked later. The tree step of commit a62fa7a moves
  every latency, so this was not traced further.
* Electrical, slew: 22 pins up to 343.6 ps at SS against 320, all behind
  one placement buffer (``place12436``, BUFx6f with 70 loads). Commit
  813b1d8 makes design repair keep 10% of the limit.
* Clocks, slew: 97.3 ps at TT on ``u_correlator.u_lane_a.u_basis.t2[20]``,
  one of 8,776 clock pins. The register hangs on a level-5 net of the
  ``clk_corr`` tree (``clknet_5_31_0_clk_corr``) beside four leaf buffers.
  The macro clock pin of ``route_j``'s miss is fixed (commit de849a8). How
  the register came onto that net was not traced.
* IR: 10.18% on VDD and 7.90% on VSS at ``u_tbl_cross_a``, as in
  ``route_j``. The grid of commit 9dfebfa gave 2.57% and 2.52% on a trial
  database of ``route_j`` (record *Power grid for the static drop*).
* Power 69.3 mW (estimate), cell area 12,943 um2, wire length 494 mm.

The worst slack of each capture clock at SS, TT and FF in each mode is in
``runs/release_1_worst_paths.csv``, written by ``scripts/worst_paths.py``
from the run's timing reports. The layout picture ``runs/routed.png`` is of
this run.

Own checks
----------

============================ ========= ====================================
check                        verdict   figures
============================ ========= ====================================
clock report                 FAIL      insertion at SS 516.6 / 547.7 / 491.2 ps (func); crossing pairs 41.8 ps at SS (26 over 40), 29.5 at TT, 24.2 at FF; skew at most 66.3 ps
SLVT share                   PASS      10,425 of 97,754 cells, 10.7%
floorplan and scan targets   PASS      all targets met
phase simulation             PASS
scan shift simulation        PASS      16 chains, 8,765 flops, 1,264 bits each at 10 ns
four-state simulation        PASS
============================ ========= ====================================

The crossing figure improved on ``route_j`` (53.7 ps at SS) with the
balance chain beside the clock muxes (commit 445d8d8); insertion did not.
The tree step of commit a62fa7a (record *Clock insertion delay*) takes
insertion at the tree step to 363.5 / 360.3 / 383.7 ps on ``place_k``'s
placement, not yet routed.

Not run
-------

* The ECO stage (record *ECO on the routed database of run route_j*) was
  not part of this run, and ``make signoff`` does not call it yet.
* No later commit has been through a routed run: the RTL changes e64b4e4
  and 2d11bcc, the grid 9dfebfa, the tree step a62fa7a and the slew margin
  813b1d8.
