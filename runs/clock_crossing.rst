Crossing latencies on the routed database of route_p (eco_clock)
==================================================================

The clock report of run ``route_p`` failed the crossing-latency target on
its routed database: where clk_smp registers exchange data with clk_half or
clk_qtr registers, their clock arrivals differed by up to 49.6 ps at SS,
46.1 ps at TT and 44.1 ps at FF, against the specification's 40 ps. The
new ECO session ``flow/eco_clock.tcl`` closes it on the routed database. It
is meant to run first in the ECO stage, ahead of the setup session. We ran
it on a copy of route_p's final database (run ``eco_clock``), without the
later sessions and without a detailed route.

Cause
-----

Every pair over the limit has its clk_smp register early. The clock report
of route_p at SS::

    u_swap.swap_count[2]$_SDFFE_PP0P_/CLK clk_smp 290.5 u_apb.response_data[2]$_DFFE_PP_/CLK clk_qtr 340.1 49.6 FAIL
    u_capture.out_b_word[98]$_DFFE_PP_/CLK clk_smp 291.3 u_capture.write_b[98]$_SDFF_PN0_/CLK clk_half 333.7 42.4 FAIL
    u_apb.swap_offset[11]$_SDFFE_PP0P_/CLK clk_qtr 332.4 u_swap.swap_before_q[11]$_DFF_P_/CLK clk_smp 290.7 41.7 FAIL

The divided-clock registers of these pairs arrive at 322 to 341 ps, within
the spread of their own trees. The clk_smp registers sit on 16 leaf nets of
the clk_smp tree that arrive at 288 to 316 ps, the earliest part of a tree
whose latest sink is at 330.5 ps: the ``u_swap`` registers (leaves 1 to 6)
and the b-branch capture words and history (leaves 71 to 84). No pair
needs a divided-clock register moved: for each early register, the
partners on the divided clocks leave a window of delay, between the delay
that brings its worst pair to 34 ps and the delay that would push another
pair past 34 ps the other way, that starts at 1 to 16 ps and ends at 38 ps
or more.

Fix
---

The session delays the early registers, not their leaves. Most leaves also
clock registers without crossings, among them the DAC output registers
(``u_datapath_b.dac_data``) and the cross-term multiplier
(``u_datapath_b.u_cross``), whose port budgets and setup we leave alone.

* It loads the SS SPEF of sign-off, finds every register pair with a timed
  path between clk_smp and a divided clock (2,075 pairs, as in the clock
  report) and measures each clock arrival as the clock report does.
* The earlier register of each pair over 34 ps goes behind a delay buffer
  (``BUFx3_ASAP7_75t_SL``, the root balance cell of the tree step), one
  buffer per leaf net, placed among the registers it serves, with
  ``insert_buffer -load_pins``.
* A leaf net that gives up registers is lighter, so the registers left on
  it come earlier, and some of their pairs pass 34 ps. The session measures
  again after each round and moves those registers onto their leaf's
  buffer, for up to three rounds.
* A register with less than 40 ps of setup slack out of it at SS stays
  where it is. None had less on route_p.
* The changed nets go through ``eco_release`` as in the other sessions,
  and the database is written as ``6_0_eco_clock.odb``.

Changed nets have no routed parasitics in the session. With the routed
parasitics of the old leaf nets kept, the registers left on a leaf read
1.5 ps earlier, where placement parasitics of the changed nets read up to
8.5 ps (``u_clocks.release_count[2]``): the first version of the session
stopped at 33.7 ps in its own figures and measured 40.6 ps afterwards. The
session therefore adds to the routed arrivals the change that placement
parasitics of the whole design give. It then read 34.5 ps at SS after its
third round, against 36.6 ps in the clock report with the spliced SPEF
below. The session took about 8 minutes on 2 threads.

Figures
-------

Run ``eco_clock`` moved 183 registers behind 16 buffers in three rounds.
The crossings, skew and insertion were then measured by the clock report
itself (``make clock-report``) on the ECO database, with sign-off's SPEF for
every net except the 32 changed ones (16 leaf nets and 16 new nets), whose
parasitics are the placement estimate of the clock report's own setting
(``set_wire_rc -clock -layer M5``), spliced into the SPEF. Sign-off's SPEF
is one extraction, the same at every corner. The figures before are those of
route_p's clock report.

=========================== ================= =================
figure                      route_p           eco_clock
=========================== ================= =================
crossing worst, SS          49.6 ps (30 over  36.6 ps (0 over
                            40 ps)            40 ps)
crossing worst, TT          46.1 ps (4)       36.9 ps (0)
crossing worst, FF          44.1 ps (2)       37.1 ps (0)
pairs over 34 ps, SS/TT/FF  278 / 346 / 398   41 / 45 / 69
skew clk_smp, SS/TT/FF      46.2 / 43.7 /     51.0 / 46.0 /
                            43.0 ps           44.9 ps
skew clk_half, clk_qtr, SS  51.7, 52.8 ps     51.7, 52.8 ps
insertion clk_smp, SS       330.5 ps          332.4 ps
slowest clock pin at a      56.5 ps           56.5 ps
register, TT
slowest clock pin at a      63.9 ps           73.2 ps
register, SS
clock report, shift mode    PASS              PASS
=========================== ================= =================

Slack of the paths into and out of the 183 moved registers, and of the
whole design, in the functional mode (sign-off SPEF before, the spliced SPEF
after):

===================== =========== =========== =========== ===========
worst slack           SS before   SS after    FF before   FF after
===================== =========== =========== =========== ===========
setup into them       9.1 ps      41.7 ps     353.2 ps    370.2 ps
setup out of them     41.5 ps     56.6 ps     383.2 ps    390.9 ps
hold into them        35.6 ps     -2.4 ps     10.9 ps     -5.1 ps
hold out of them      22.3 ps     19.9 ps     -0.4 ps     7.3 ps
design setup          -1.5 ps, 4  -1.5 ps, 4
design hold           12.0 ps     -2.4 ps, 3  -2.5 ps, 6  -5.1 ps, 19
===================== =========== =========== =========== ===========

Setup got no worse: the moved registers launch mostly into each other and
into the divided clocks, and the capture of the worst path into
``u_swap.swap_count[31]`` moved later. Hold into the moved registers is
what the fix costs. The paths from ``u_apb.swap_offset`` and
``u_apb.cap_offset`` (clk_qtr) into ``u_swap.swap_before_q`` and
``u_swap.swap_offset_q`` had their hold margin from the early clk_smp
arrival. At FF, 32 moved registers have less than the hold session's 3 ps
of margin, and 3 of them also miss hold at SS by up to 2.4 ps. All of them
have at least 41.7 ps of setup at SS after the fix, so one hold buffer each
(29 ps at SS) fits. The hold session as it stands, however, takes the setup
room from sign-off's SS table of the source database, which still shows the
early capture: ``u_swap.swap_count[31]`` (9.1 ps there, hold +1.6 ps at FF),
``u_swap.swap_before_q[30]`` (17.8 ps, hold -0.8 ps) and
``u_swap.swap_before_q[29]`` (27.3 ps, hold -0.1 ps) would get no buffer,
and the last two would stay as hold misses at FF. None of the 183 moved
registers has a path to or from a data port.

What was not run or checked
---------------------------

* The changed nets are not routed in detail, so every figure after the fix
  rests on placement parasitics for those 32 nets. The margin to the
  limit after the fix is about 3 ps.
* The setup session (``flow/eco_setup.tcl``) ran once on this database to
  see that it follows: it read sign-off's SS SPEF with 732 warnings
  (STA-1651) for the moved clock pins, which the old leaf nets' sections
  still name, made the same 7 threshold swaps as on route_p and ended at
  +3.4 ps. The hold and route sessions did not run, and sign-off did not
  judge the result.
* The hold session reads its setup room from sign-off's SS table of the
  source database, which does not know of the moved registers (above).
* Shift-mode timing of the moved registers was not measured. The clock
  report passed in shift mode.
