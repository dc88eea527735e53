Clock tree budget against the routed layout
============================================

Run ``release_1`` failed its own clock report on insertion delay at SS in
``func`` (516.6 / 547.7 / 491.2 ps for ``clk_smp`` / ``clk_half`` /
``clk_qtr``, against 350 / 420 / 420 ps) and on crossing pairs (41.8 ps
against 40). The tree step of commit a62fa7a had estimated 363.5 / 360.3 /
383.7 ps on the placement of ``place_k``. We traced where the routed tree
spends its time, level by level, to find out whether routing loses it.

Trace
-----

Every register and macro clock pin was followed up to the ``clk_smp`` pin,
and each cell on the way was charged with its delay and with the wire that it
drives. The routed figures are ``release_1``'s ``6_final.odb`` with
sign-off's SS SPEF (``parasitics/SS.spef``), the tree-step figures the same
run's ``4_cts.odb`` with placement parasitics and clock wires on M5, both at
SS in ``func`` with the constraints of that run. Mean over each clock's
sinks, in ps:

====================== =================== =================== ===================
segment                clk_smp             clk_half            clk_qtr
                       tree step / routed  tree step / routed  tree step / routed
====================== =================== =================== ===================
port and root driver   32.3 / 30.5         32.3 / 30.5         32.3 / 30.5
divider flop                               97.0 / 97.3         94.3 / 93.2
bypass mux                                 42.7 / 42.6         43.7 / 42.2
root balance           253.9 / 239.7       56.4 / 56.1         32.0 / 31.3
trunk driver and wire                      39.4 / 35.4         79.7 / 64.8
tree delay buffers                         15.1 / 14.8         23.8 / 22.2
clock gate                                 23.0 / 22.6         11.5 / 11.1
tree levels            218.9 / 206.4       204.3 / 196.5       181.3 / 175.5
mean                   505.0 / 476.7       510.1 / 495.8       498.7 / 470.7
latest sink            537.6 / 516.6       557.7 / 547.7       521.0 / 491.2
====================== =================== =================== ===================

The routed tree is not slower than its own tree step: it is 14 to 28 ps
faster on the means and 10 to 30 ps on the latest sinks. Wire takes 42.2,
44.5 and 67.9 ps of the routed means (9 to 14%), cells the rest. The
estimates of commit a62fa7a are lower because they come from a different
tree step: ``release_1`` was built with the hooks of de849a8 and 445d8d8,
which still had eight BUFx4 of root balance on ``clk_smp`` (240 ps routed),
RVT dividers and muxes (140 ps), the tree builder's delay buffers and a
series root buffer at the top of every tree. The routed figure that counts for the next
run is therefore a62fa7a's tree after routing, which no run has made yet.

Per level, the routed clock nets were short and direct:

* Leaf nets (276 for ``clk_smp``, 227 and 265 for the divided clocks) ran on
  M2 and M3 at 1.38 to 1.41 times their bounding box, for 0.6 to 0.8 ps of
  wire.
* The levels above ran on M4 and M5, with some M6, at 1.0 to 1.5 times the
  bounding box and at most 5.5 ps a level.
* The trunks from the east edge ran on M4 with some M5, at 1.0 times their
  bounding box: 45.1 ps over 200 um for ``clk_qtr``, 15.8 ps over 100 um for
  ``clk_half`` and 86.4 ps over 275 um for ``pclk``.
* No clock net used M7, and M6 carried 645 um of 19,400 um of clock wire
  (M2 5,403, M3 5,699, M4 3,986, M5 3,652 um).

The platform's ``fastroute.tcl`` asks for clock layers M4 to M7, but the
floorplan step is the only one that reads it, and the global-route step
loads the tree database without it, so the clock nets took the signal range
M2 to M7. The extraction rules (``rcx_patterns.rules``) give 29.7 and 31.3
ohm/um on M2 and M3, 18.0 and 19.0 on M4 and M5, 11.9 and 12.5 on M6 and
M7, each for one wire width. The tree step's estimate uses 19.3 ohm/um (M5
of ``setRC.tcl``) for every clock net. It overstates the leaf nets'
resistance only where they run on M4 and above, and their wire delay is
under 1 ps, so the layer choice costs the leaves nothing. On the trunks,
M6 and M7 would take about a third off the wire delay (about 15 ps on
``clk_qtr``, 5 ps on ``clk_half``); that was not tried, since no trial
could reach a global route in time.

The same trace on the tree database of run ``clk-2`` (commit a62fa7a,
placement of ``place_k``, placement parasitics) gives the budget in the
specification (section *Insertion budget*). Its ``clk_smp`` insertion of
363.5 ps is set by two macro read clocks, ``u_tbl_own_b.u_macro/rclk``
(363.5 ps) and ``u_tbl_own_a.u_macro/rclk`` (361.2 ps), 9 ps after the
latest register (354.4 ps) and 30 ps after the mean. The routed layout of
``release_1`` had the same order (516.6 ps at ``u_tbl_own_b``'s read clock,
509.3 ps at the next register).

Changes
-------

* ``flow/post_cts.tcl`` gives each macro clock pin its own BUFx12 beside
  the pin, on the net above the nearest register leaf, instead of hanging it
  on that leaf. It also moves any register left on a net that drives tree
  buffers to the nearest leaf of its own tree, and stops the tree step if
  one remains after the balance. On ``release_1``'s final database the check
  finds exactly ``u_correlator.u_lane_a.u_basis.t2[20]`` on the level-5 net
  ``clknet_5_31_0_clk_corr`` (97.3 ps of clock slew at TT in sign-off) and
  moves it to ``clknet_leaf_125_clk_corr``, whose driver stands 5.3 um away.
  The register was already on that net in ``4_1_cts_tree.odb``, before
  any hook after the tree builder had touched a register, and the net also
  carries the tree builder's ``delaybuf_0_clk_smp``. The tree builder put it
  there, most likely in its latency balance, which ran because the clock
  gates were still on the clock nets in that run's hooks.
* ``flow/clock_balance.tcl`` counts a branch gap at a clock gate in steps of
  46 ps. On ``place_o`` one BUFx4 at ``u_solve_gate`` turned a gap of
  26.0 ps into 23.8 ps the other way (338.6 to 384.4 ps against 360.1 ps),
  which made ``clk_qtr`` the latest clock and lifted every root target.

Trials
------

The tree step's hooks up to the root balance (no timing repair) ran on the
placement of ``place_o`` (commit 2d11bcc, the current RTL), on 2 threads in
17 and 18 minutes, and 1 thread in 11 minutes for the last. Clock report on
each database, placement parasitics:

====================================== ======================= ======================= =======================
figure                                 current hooks           macro buffers           both changes
====================================== ======================= ======================= =======================
insertion at SS, smp/half/qtr (func)   380.3 / 396.7 / 419.5   371.0 / 385.5 / 385.4   354.4 / 372.9 / 390.2
insertion at TT, smp/half/qtr (func)   295.8 / 311.0 / 337.4   290.6 / 303.1 / 306.0   278.3 / 293.3 / 310.9
skew at SS, smp/half/qtr               48.1 / 63.6 / 82.6      38.9 / 52.4 / 48.4      38.9 / 52.4 / 64.1
crossing pairs at SS, worst (over 40)  33.1 ps (0)             23.8 ps (0)             27.9 ps (0)
crossing pairs at TT, worst            30.2 ps                 27.0 ps                 30.4 ps
clock slew at sinks, SS / TT           115.8 / 105.0 ps        51.1 / 44.4 ps          51.1 / 44.4 ps
====================================== ======================= ======================= =======================

With both changes the means after the balance were 331.8 / 336.3 /
347.6 ps against 347.4 / 348.7 / 362.1 ps. Setup at SS before timing
repair (functional constraints, slow corner alone): the worst ``clk_half``
path is unchanged at -73.5 ps (correlator basis stage), paths from the
table macros' read ports gain 32.6 ps (+384.0 to +416.6 ps), and paths into
the capture macros lose 35.3 ps but keep +1,207 ps.

On this placement ``clk_smp`` still reads 354.4 ps at the tree step,
4.4 ps over its limit, against 3 to 6% that routing and extraction took
off ``release_1``'s figures. The other targets hold at the tree step.

Port registers
--------------

The hold miss on ``fb_b_data[0]`` comes from the spread of the port
registers' clock. In ``release_1`` (routed, SS) the 153 ``clk_smp`` port
registers arrive at 469.7 to 509.3 ps, mean 485.9 ps; the feedback
registers at 484.1 to 505.7 ps, with ``u_capture.fb_b_q[0]`` at 505.7 ps,
19.8 ps after the mean from which its budget counts, and the DAC registers
early at 469.7 to 476.5 ps. At the tree step of ``clk-2`` the same registers
spread over 324.1 to 354.4 ps (feedback 345.9 to 354.4 ps), so routing
widened the gap. Neither a balance of the east-edge port registers nor a
repair of the port path was made in this change.

Not run
-------

* No global or detailed route of the changed tree, so the insertion delay
  after routing is inferred from ``release_1``. The hook for clock routing
  layers and the non-default rule on the trunks were not built, since the
  trace puts under 10% of the insertion delay in wire and the trunks' gain
  (about 15 ps on ``clk_qtr``, 5 ps on ``clk_half``) could not be checked
  at a global route in time. Whether the extraction gives a wider wire less
  resistance was not checked; its rules hold one width per layer.
* Timing repair, the shift-mode hold repair and ``cts_setup`` were not run
  on the trials, and shift mode and the fast corner were not measured.
* The trials used ``place_o``, not the current main's placement.
