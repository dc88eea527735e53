Second routed run with shift-mode hold repair (route_h)
=======================================================

Run ``route_h`` took the RTL of commit 67b063a (the qtr domain's own copy of
the core reset) with the floorplan and grid of commits f4f8171 and c6a59a5,
the pclk repeaters of 3a20b8e and the tree step of commits 07d8b48 and
b06468e, from placement through GDS on 8 threads. Synthesis, floorplan and
placement are those of run ``route_g``, whose build was copied at
placement; ``route_g`` itself was stopped in the tree step when the tree
step changed.

Placement
---------

From the flow's placement report (slow corner, ideal clocks)::

    cells 88716 area_um2 11979
    clock clk_smp wns -69.95 tns -1413.2
    clock clk_half wns -38.31 tns -329.9
    clock clk_qtr wns 212.24 tns 0.0
    clock pclk wns 4109.94 tns 0.0
    hold -12.2

The worst ``clk_smp`` paths at placement are the e8 sums and product
registers of the datapaths (``u_datapath_a.high_i_e8[16]``, -70.0 ps), whose
carries ripple through about twenty MAJ cells. The core reset copy took
``clk_qtr`` from -20.0 ps (``place_d``) to +212.2 ps.

Tree step
---------

The tree step ran in three sessions: the stock tree step with the
project's hook (``flow/post_cts.tcl``, functional constraints), the
shift-mode hold repair (``flow/shift_hold.tcl``, shift constraints) and the
functional setup repair after it (``flow/cts_setup.tcl``). Their lines::

    post_cts: port buffers added on 30 ports: ... scan_en ... scan_out[0] ...
    clock_balance: mean insertion clk_smp 283.2 clk_half 476.6 clk_qtr 464.7
    clock_balance: mean insertion clk_smp 501.5 clk_half 493.4 clk_qtr 507.5
    repair_design -verbose -slew_margin 10
    [INFO RSZ-0034] Found 10 slew violations.
    final | ... | -21.012 | -16718.6 | ... | u_swap.swap_count\[31\]$_SDFFE_PP0P_/D
    [INFO RSZ-0032] Inserted 1331 hold buffers.
    shift_hold: before repair: worst hold slack -64.7 ps over both corners, 753 hold misses
    [INFO RSZ-0032] Inserted 889 hold buffers.
    shift_hold: after repair: worst hold slack 6.0 ps over both corners, 0 hold misses
    cts_setup: before repair: worst setup slack -199.7 ps, 82 setup misses
    [INFO RSZ-0059] Removed 83 buffers.
    cts_setup: after the first repair: worst setup slack -92.1 ps, 7 setup misses
    cts_setup: 0 hold buffers on failing paths:

The shift-mode hold repair put buffers on the transmit and feedback port
paths, whose functional budget (540 ps of input delay in an 833 ps period)
leaves about 250 ps between port and register: functional setup fell from
-21.0 to -199.7 ps on ``u_capture.fb_b_q``. The functional setup repair took
83 of those buffers out again, which reopens the shift-mode hold miss that
each of them mended, and left -92.1 ps on 7 endpoints. The worst of them is
the swap counter: ``u_apb.swap_offset`` (clk_qtr, launched at 581 ps of
clock latency) through the XNOR of the compare and a chain of sixteen OR3
cells, the ripple carry of the 32-bit swap counter increment merged with
the landing condition, into ``u_swap.swap_count[31]``. No hold buffer lies
on that path; the first session had left it at -21.0 ps.

A first global route of this tree database was stopped after 25 minutes
in the antenna check, single-threaded on one net: the scan enable still
had 8,705 loads on the port buffer that the hook had added through the
database, which the hook's design repair had not seen (a trace gave 44 ns
of slew at its output). ``flow/cts_setup.tcl`` now ends with the design
repair of the test nets (153 buffers in 2 nets; 23 loads left on the
``scan_en`` net) and fails if that net keeps more than 200 pins.

The tree step ran the three sessions of the committed recipe
(``mk/flow.mk``, target ``cts``) one after the other by hand on this build,
since the functional setup repair was written after the first two had run;
the stage stamp was then written from the committed inputs.

Global route
------------

Global route took 9 min 29 s on 10 threads: no overflow (M2 at 39.6%, M3 at
35.9% of their resources), 634,647 um of wire, and the antenna check found
no violation. A timing trace of its database with global-route parasitics
and the functional constraints at SS (``report_checks``, own session)::

    u_swap.swap_count[31]$_SDFFE_PP0P_/D            -43.75  (clk_smp)
    u_correlator.u_lane_a.t2[31]$_DFF_P_/D          -50.37  (clk_half)
    u_solver.u_lane.acc_re_other[2]$_DFF_P_/SI      -68.00  (clk_qtr)
    worst slack max -68.0
    tns max -4435.4

The ``clk_qtr`` misses are on scan inputs, where the chain hop is timed in
functional mode too; the path was not traced further.

Detailed routing, fill and GDS
------------------------------

Detailed routing took 1 h 51 min on 10 threads (peak 30.7 GB) and ended at
0 violations (30,559 after the first pass, 4,842, 3,977, then 5 and 0);
filler, density fill, the final report and the GDS merge took 11 minutes.
The SLVT share script counts 10,091 of 97,466 cells, 10.4% (limit 35%).

Insertion delay
---------------

A timing trace on the tree database (``4_1_cts_tree.odb``, placement
parasitics, SS) gives the make-up of the divided clocks' insertion delay,
for a ``clk_half`` register::

    clk_smp (in)                          11.3
    clkroot_clk_smp (BUFx16f)             24.4
    u_clocks.u_half_div CLK->QN (DFFASRHQNx1)  101.8
    u_clocks.u_half_mux (AO22x2)          50.9
    clkroot_clk_half (BUFx16f)            24.4
    delaybuf_0..3_clk_half (BUFx12)      137.0
    register tree, five levels           125.0   (496.5 at the register)

and ``clk_smp`` registers sit at about 314 ps before the root delays. The
four ``delaybuf`` cells come from the tree builder, which balances the
register tree against the branch through the correlator's clock gate; on
``clk_smp`` it built sixteen such cells ahead of a branch that fed only the
dividers and muxes, which the hook then moves to the root, so that branch
drives nothing. The root delays then lift ``clk_smp`` to the divided
clocks' mean. Cutting the insertion delay needs a faster divider register
than the x1 flop with asynchronous set, the clock gate at the tree root so
that the balancing buffers shrink, and root delays only for the
``clk_smp`` registers that meet a divided clock; none of these is in this
run.

Trials that did not enter the flow
----------------------------------

A routed-database ECO was tried on ``route_d``'s detailed-routed database:
extraction, hold repair at the fast corner alone (8 buffers for the 27
endpoints at -6.1 ps, which it reported exactly as sign-off had), then
``global_route -start_incremental`` / ``-end_incremental`` and
``detailed_route`` in the same session. The detailed router reworked the
whole block and stood at 1,084,743 violations at 30% of its first pass
with 34 GB in use, so it was stopped; the script is not in the flow.

Sign-off
--------

Time allowed no whole run before this record was written. Three partial
runs of the sign-off command judged ``route_h`` (each says SIGNOFF PARTIAL
or FAIL, none is a sign-off)::

    signoff run signoff/dpd.toml --only lock,design,bench,coverage,mutants,size -D flow=flow-h --out build/sig-h-rtl -j 4
    signoff run signoff/dpd.toml -D flow=flow-h --out build/signoff-h -j 11 --only gatesim,equiv,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals,lock
    signoff run signoff/dpd.toml -D flow=flow-h --out build/signoff-h-rtl -j 1 --only rtl

The first (RTL of 67b063a, synthesized netlist of this run) passed lock,
size, design, coverage, bench (16 items) and mutants (the three known
survivors). Excerpt of the second and third::

    PASS  placement, grid, crossings, macros, corners, lvs
    FAIL  structure    4 of 7 items passed
            fail loop: 11 combinational loops ... (portbuf_scan_out[1]) ...
            fail drivers: 22 nets with drivers that can fight ...: scan_en, scan_in[0] ...
    FAIL  equiv        4 of 7 items passed
            fail registers: 126 of 8714 registers' next states differ from the synthesised netlist
    FAIL  rtl          4 of 7 items passed
    FAIL  parasitics   0 of 3 items passed (50 of 97426 loaded nets)
    FAIL  electrical   13 of 15 items passed
            fail pending/slew/*: nothing fails under the pending row ...: remove the row
            fail pending/port_buffers: nothing fails under the pending row ...: remove the row
    FAIL  slack        39 of 48 items passed
    ERROR power, ir    the workload test=workload fails on the final netlist
    FAIL  clocks       17 of 19 items passed: clock slew 83.0 ps at TT on u_correlator.reading CLK (limit 60), not traced
    PASS  sdc, constrained, routing
    FAIL  drc          3 of 4 items passed: only the pending row of route_d's 92 M7.W.2
                       markers fails, since nothing fails under it now (68 of 340 windows judged)
    ERROR goals        the bench figures were measured in the other partial run (sig-h-rtl)
    FAIL  gatesim      12 of 24 items passed (the synthesized netlist passes, the final one fails every run)

Cause of the netlist failures: the tree hook buffered each port by moving
the port onto a new net (``scan_out[1]_port``) and leaving the logic on the
old one, which kept the port's name (``scan_out[1]``, ``scan_en``,
``test_mode``, 22 nets in all). The database is connected as intended, but
a netlist reader joins a net named like a port bit to the port, so the
final netlist read by the command has loops through the ``scan_out``
buffers, fighting drivers on the scan inputs, registers whose next state
differs, and a workload that fails on the DAC outputs; the floorplan and
scan target check on the final database also found every chain broken at
its ports. Commit e198cd3 keeps each port on its own net and moves the
logic behind the buffer instead; it was checked on this run's placed
database by the database alone and has not been through a tree step.

The checks that read the layout and the timing graph are not touched by the
names, and give the first figures of the new tree step:

.. list-table::
   :header-rows: 1

   * - item
     - route_h
     - route_d
   * - setup, func, SS
     - -24.6 ps, 16 endpoints, ``u_apb.swap_offset`` to
       ``u_swap.swap_count[31]``
     - -74.4 ps (core reset tree)
   * - hold, func, SS / TT / FF
     - -36.6 / -33.6 / -30.6 ps, ``scan_in[15]`` to
       ``u_apb.hold_address[8]`` SI, on a renamed port net
     - FF -6.1 ps
   * - hold, shift, SS / TT / FF
     - -58.8 / -43.6 / -35.0 ps, 48 / 53 / 74 endpoints,
       ``fb_a_data[11]`` to ``u_capture.fb_a_q[11]``
     - -42.4 / -50.6 / -59.6 ps, 111 / 159 / 365 endpoints
   * - output hold, shift, TT / FF
     - -13.3 / -27.9 ps on ``prdata[20]``; SS met
     - -16.1 / -29.9 / -37.5 ps
   * - slew, port buffers
     - pass
     - 0.762 ns at the APB clock mux; 5 ports
   * - clock report, SS (own script)
     - insertion 501.4 / 507.4 / 505.4 ps, skew at most 42.4 ps, crossing
       pairs within 20.2 ps (19.8 at FF)
     - 515.3 / 518.0 / 512.4 ps, 56.9 ps, 35.1 (40.6 at FF)
   * - SLVT share (own script)
     - 10.4%
     - 10.4%

The M7 straps of commit f4f8171 took away the M7.W.2 markers of
``route_d`` (the DRC deck judged 68 of 340 windows, as on ``route_d``); the
static drop of that grid still has no figure, since the IR check needs the
workload on the final netlist.

The shift-mode hold misses left are the port paths whose hold buffers the
functional setup repair took out again; the APB-to-solver and scan paths
of ``route_d`` no longer miss.
