RTL freeze
==========

The RTL is frozen at commit 2f87111. After it, an RTL change needs a reason
from a report, a review or a failing test.

The last three changes each came from the worst clk_smp path of a placement
report, at slow corner with ideal clocks:

============ ========================================= ================ ==========
commit       change                                    path it removed  WNS after
============ ========================================= ================ ==========
681f54a      e5 halves kept as sum and carry           -72.7 ps (e5)    -79.4 ps
aebaad2      e1 cross term kept as sum and carry       -79.4 ps (e1)    -73.7 ps
2f87111      alignment mask registered                 -73.7 ps (swap)  -46.4 ps
============ ========================================= ================ ==========

Each passed the twelve bench runs bit-exactly, and coverage and mutants on
the frozen RTL pass (97.4% lines, 96.9% branches, mutants 90% and 100%).
The frozen RTL has been placed (``place_d``) and its clock tree built, but
not routed. The routed run ``route_b`` carries the RTL of 681f54a.

After the freeze
----------------

The first whole sign-off run (``route_d``) missed setup at SS by 74.4 ps on
132 ``clk_qtr`` endpoints::

    fail setup/func/SS: -0.074414 ns (at least 0), u_clocks.core_rst$_DFF_PN1_/QN
      to u_solver.u_branch_b.w_re[1][9]$_SDFFCE_PN0P_/D; 140 of 18374 endpoints miss

The core reset register clears on ``clk_smp`` edge ``E0 + 8`` and the qtr
registers take it on ``E0 + 9``, so its buffer tree to the whole qtr domain
had one ``clk_smp`` period. Commit 67b063a adds ``core_rst_qtr``, a
``clk_qtr`` register set with ``core_rst`` and cleared on the ``clk_qtr``
edge ``E0 + 5``, which drives the solver and the qtr side of the register
file. Every ``clk_qtr`` edge sees the same value as before, which the phase
simulation now checks at each edge. The bench (12 runs), coverage, mutants,
phase and four-state simulations pass on it (run ``sig-rtlfix`` and ``make
phase xcheck``). The change has not been through the flow yet.
Run ``route_h`` took it through routing; its partial sign-off run
(``signoff-h``) passed setup on the reset tree.

The same run missed functional setup at SS on 16 endpoints, the worst on
``clk_smp``::

    fail setup/func/SS: -0.02461 ns (at least 0), u_apb.swap_offset[12]$_SDFFE_PP0P_/QN
      to u_swap.swap_count[31]$_SDFFE_PP0P_/D; 16 of 18375 endpoints miss

``SWAP_OFFSET`` is a ``clk_qtr`` register, launched about 80 ps later than
the ``clk_smp`` swap counter takes its data (clock insertion of the two
trees), and the path runs through the 32-bit alignment compare and the
counter's enable. The change after it gives ``dpd_swap`` ``clk_smp`` copies
of ``SWAP_OFFSET`` and ``CAP_OFFSET``, which start the compare. An offset is
read one ``clk_smp`` cycle after it changes (the interface description says
so); a register write reaches it through the APB handshake in any case. The
bench (12 runs), coverage and mutants pass on it (run ``sig-k-rtl``: the
four survivors listed in the README, the same sites as before), and so do
the phase and four-state simulations and their self-tests. The other misses
of that report, up to 15.2 ps on ``clk_half`` registers of the correlator's
basis stage and 7.1 ps on the ``clk_smp`` sample counter's own increment,
have no RTL change.

The sign-off run of ``route_j`` (``signoff-j``) still missed functional
setup at SS, on ``clk_half`` in the correlator and by 3.0 ps on the swap
counter, and ``route_k`` (RTL of 64931db) read -30.2 ps on the swap counter
at global route::

    fail setup/func/SS: -0.018337 ns (at least 0), u_correlator.phase[1]$_SDFFE_PP0P_/QN
      to u_correlator.u_lane_a.u_basis.t3[26]$_DFF_P_/D; 10 of 18375 endpoints miss,
      by 0.08338 ns in all

The correlator path runs from the frame phase through the feedback pick
(``shift + phase``), a 20-load select tree, the window multiplexers and the
gain multiplier. The swap counter's path still held the 32-bit alignment
compare and the enable of the counter, ``swap_sample`` and the page state in
one ``clk_smp`` cycle.

The changes after it register the swap and capture alignment flags for the
count that the sample counter takes on the same edge (a count one past the
last is aligned to an offset when the last is aligned to the offset minus
one), and register the correlator lanes' feedback sample from the window as
it stands after the edge, so that the window multiplexers leave the gain
multipliers' cycle. The flags follow an offset write one ``clk_smp`` cycle
later than before. A first version registered only the pick, and its
placement (``place_n``, ideal clocks) still missed ``clk_half`` by 79.1 ps
from the pick register through the multiplexers::

    Startpoint: u_correlator.f_pick[1]$_DFFE_PP_
    Endpoint: u_correlator.u_lane_b.u_basis.t1[27]$_DFF_P_
                                 -79.1   slack (VIOLATED)

On the final version (commit 2d11bcc) the bench (12 runs, bit-exact),
coverage (97.5% of lines, 97.1% of branches), mutants (93.3% of 30, 100% of
20; survivors at ``dpd_solver_branch.sv:143`` and ``dpd_clock_gate.sv:9``)
and the phase and four-state simulations with their self-tests pass (run
``sig-n3`` and ``make phase xcheck phase-selftest xcheck-selftest``).

Its placement (``place_o``, ideal clocks, slow corner) gives ``clk_half``
-10.9 ps, now on the basis stage's rounding (``t2`` to ``y2_im``), and
``clk_smp`` -54.0 ps on branch B's cross-term multiplier, which the change
does not touch (``place_k`` had -37.6 ps on branch A's). The change has not
been routed.
