Hand-off views of run route_p (handoff_views)
=============================================

``make views FLOW_NAME=NAME`` writes the views that go to the top-level
owner from the final database of a flow folder into ``build/NAME/views``,
and ``make signoff`` builds them after the flow. The views were built and
read on a copy of route_p's final database (``6_final.odb``, ``.gds``,
``.spef``, ``.sdc`` and ``.v`` of record *Routed run of the closure
fixes*) in ``build/route_p``, with route_p's sign-off parasitics and the
checkout's constraint files, which have not changed since the scripts
that built route_p::

    make views FLOW_NAME=route_p VIEWS_PARASITICS=<route_p sign-off>/parasitics
    make views-boundary FLOW_NAME=route_p          # runs views-check first
    make views-check-selftest FLOW_NAME=route_p
    make views-boundary-selftest FLOW_NAME=route_p

The views took 17 min, as three one-thread sessions side by side (one
chain of constraint and model sessions for each corner). The reading and
the comparison took 8 min 38 s, and the self-tests 1 min.

Views
-----

============================== ======== ==============================================
file                           size     made from
============================== ======== ==============================================
``dpd.gds``                    121 MB   ``6_final.gds`` as signed off, copied
``dpd.lef``                    60 kB    ``write_abstract_lef``, obstructions rewritten
``dpd.v``                      11 MB    ``write_verilog`` of ``6_final.odb`` without
                                        fill, decap and tap cells
``dpd_SS.spef``,               142 MB   sign-off's parasitics of the corner, copied
``dpd_TT.spef``,
``dpd_FF.spef``
``dpd_MODE_CORNER.lib``        196 kB,  timing model of the mode (``func``, ``shift``)
                               211 kB   and corner, with the latest clock-to-output
``dpd_MODE_CORNER_early.lib``  as above the same model with the earliest
                                        clock-to-output, for ``read_liberty -min``
``dpd_MODE_CORNER.sdc``        37 kB,   stand-alone constraints of the mode, with the
                               708 kB   corner's insertion delay in the port delays
``pin_order.txt``              2 kB     the repository's pin order, copied
============================== ======== ==============================================

The netlist equals the flow's ``6_final.v``, the GDS equals ``6_final.gds``
and the three sign-off SPEFs equal each other and ``6_final.spef`` but for
the date line, since ASAP7 has one set of extraction rules. Where
``VIEWS_PARASITICS`` is not given, as in ``make signoff``, every corner
takes ``6_final.spef``. The abstract is unchanged from release_1's record
(outline 196.569 x 164.468 um, 9 VDD and 9 VSS straps on M9 as the supply
pins, M1 to M8 obstructed with a 48 nm cut-back around each signal pin).

Stand-alone constraints
-----------------------

The project's constraints count port delays from a register near the mean
clock arrival (``at_mean_arrival`` of the installed sign-off command). The
stand-alone files source nothing. Their port delays count from the clock
port, with the interface's insertion delay added to inputs and taken from
outputs, measured as the mean over the interface's registers of the rising
edge's early and late arrival. These files now come one for each corner.
The SS files held the slow insertion as a number, which gave inputs too
late and outputs too much time at FF. In func mode:

============ ========= ====== ======= ======= =======
interface    clock     dir    SS (ps) TT (ps) FF (ps)
============ ========= ====== ======= ======= =======
transmit     clk_smp   in     299.9   235.0   201.1
feedback     clk_smp   in     290.4   228.0   195.4
DAC          clk_smp   out    359.7   273.0   225.9
APB in       pclk      in     390.5   308.6   261.8
APB out      pclk      out    473.3   367.4   306.6
scan 0 to 4  clk_half  in     185.6   147.3   127.1
scan 5 to 9  clk_qtr   in     194.2   159.9   142.0
============ ========= ====== ======= ======= =======

For a port on a divided clock, the timer adds the generated clock's source
latency (its arrival at the divider's bypass mux, 109.8 ps for
``clk_half`` at SS) to the port delay by itself, so the old files counted
the divider twice. The flat reading at SS gave ``scan_out[0]`` a false hold
slack of -69.0 ps. The mean source latency is now taken out of those
ports' figures (the table above gives what remains), and the same reading
gives 40.8 ps. The files list both figures in their header.

Timing models
-------------

One session for each mode and corner writes the model with
``write_timing_model`` from that corner's stand-alone constraints without
``set_driving_cell``, and then rewrites its values. The session first finds
the nominal setup and hold margins itself, which must equal the tool's
values, and did within 0.00 ps in all six sessions. Four faults of the tool's model were
traced, each against flat timing of the netlist under the same file:

* ``write_timing_model`` sets the constraints' ``set_timing_derate`` aside
  while it times the block (OpenSTA moves the derating factors out of the
  constraints for the extraction), so every arc had nominal delays. The
  top level's derates reach only the delay arcs, never the setup and hold
  values. Every setup and hold value is now the derated margin of its port,
  found in the same session by the tool's own definition (data delay from
  the port, capture clock latency and the register's check, worst over
  the registers).
* Each output had one clock-to-output table, of the latest arrival, which
  served hold at the top too. A second arc for the earliest arrival in the
  same cell is read by OpenSTA but never used: of two arcs between the same
  pins it keeps the first (a two-arc test cell gave 100 ps for min and max
  alike). The earliest arrival therefore goes into a library of its own,
  which the top reads with ``read_liberty -min``.
* The tool builds each clock-to-output table from the output driver's delay
  at the table's load, so the block's own wire on the output net dropped
  out, and with the derates alone the DAC outputs were still 8.0 ps
  hopeful at SS. Each table is now measured with its load set on the port,
  with the latest arrival and slew in one library and the earliest in the
  other. At SS the latest clock-to-output is up to 61.2 ps above the tool's
  value. Note that the DAC tables are flat below 5.76 fF, where the block's
  own wire dominates, as the timer reports them.
* The tool takes each input with an ideal edge, and the flat timing sees
  the slew of the specified driving cell (``BUFx2``), at the clock ports
  too. With the derates alone the scan inputs of chains 10 to 15 were 11.3
  and 13.2 ps hopeful at SS. The margins are now found with that slew at
  each port (written by the constraint session), without the cell's delay,
  which the top adds by itself.

The models carry the block's derates, so the top level must hold the
model's instance out of its own derates (``set_timing_derate -cell_delay
1.0`` on the instance), as the comparison does.

The scan ports explain the further 35 to 60 ps of release_1. There the
scan ports were held to ``clk_smp`` while chains 0 to 9 are captured and
launched by ``clk_half`` and ``clk_qtr``, and ``write_timing_model`` writes
arcs only to the model's clock ports. A generated clock's pin is inside the
block, so those chains had no arc, and the model's worst scan figure came
from chains 10 to 14 while the flat one came from the divided clocks. On
route_p the scan ports are on their chains' own clocks, and the func model
still has no arc for chains 0 to 9. Scan ports carry data in shift mode
only, where every register is on ``clk_smp``, so a shift model is now
written as well and every scan port is compared there.

Reading
-------

KLayout (Python module 0.30.12) opened both layout views::

    views_read: dpd.lef, cell dpd, outline 196.569 x 164.468 um
    views_read:   M4.PIN       155 shapes
    views_read:   M5.PIN       117 shapes
    views_read:   M9.PIN        18 shapes
    views_read: dpd.gds, top cell dpd, 237 cells, 43 layers drawn, bounding box 0.000 0.000 196.569 164.468 um

OpenSTA (``sta``) read each corner's cell libraries, the models of the
mode (the early one with ``-min``) and the netlist with the corner's SPEF
under the mode's file of that corner, one session for each corner and
mode::

    views_read: dpd_func_SS.lib, cell dpd with 285 pins and 790 timing arcs
    views_read: dpd_shift_SS.lib, cell dpd with 285 pins and 848 timing arcs
    views_read: dpd.v linked, 90628 instances, dpd_SS.spef and dpd_func_SS.sdc read
    views_read: func at SS, worst setup slack -1.5 ps, worst hold slack 8.9 ps, setup TNS -2.2 ps
    views_read: shift at SS, worst setup slack 5321.0 ps, worst hold slack 12.0 ps, setup TNS 0.0 ps
    views_read: func at TT, worst setup slack 117.6 ps, worst hold slack 2.0 ps, setup TNS 0.0 ps
    views_read: shift at TT, worst setup slack 5588.3 ps, worst hold slack 5.7 ps, setup TNS 0.0 ps
    views_read: func at FF, worst setup slack 159.5 ps, worst hold slack -1.5 ps, setup TNS 0.0 ps
    views_read: shift at FF, worst setup slack 5738.9 ps, worst hold slack -0.2 ps, setup TNS 0.0 ps

The only warnings are the resets without an input delay (and ``pclk`` in
shift mode), as in the project's constraints. The setup of -1.5 ps at SS is
route_p's own miss. The hold of -1.5 ps at FF is on ``apb_out`` and of
-0.2 ps on the DAC outputs, timed against the mean insertion of the
stand-alone file rather than the project's reference register. These port
figures were not compared with sign-off's report.

Model against flat timing
-------------------------

``make views-boundary`` places each model (both libraries) alone in a
wrapper under the port lines of the same file and compares each
interface's worst slack, split by clock, with the flat netlist's. The
tolerance is 5 ps. Before, with the scripts of main (commit 7d3dcad) on
route_p, the SS model was compared in func mode only, and the scan ports
were left out because their delays count from the divided clocks. Func
mode at SS (flat / model, ps):

================= ====== ================ ================ ================ ================
interface         dir    setup before     setup after      hold before      hold after
================= ====== ================ ================ ================ ================
transmit          in     214.2 / 240.4    214.2 / 216.3    100.6 / 122.6    100.6 / 101.2
feedback          in     36.9 / 61.3      36.9 / 39.0      46.1 / 66.1      46.1 / 46.4
DAC               out    87.2 / 94.8      87.2 / 90.5      15.9 / 29.6      15.9 / 14.4
APB in            in     4161.8 / 4209.3  4161.8 / 4163.0  81.8 / 106.3     81.8 / 82.1
APB out           out    4512.9 / 4519.0  4512.9 / 4514.5  8.9 / 20.9       8.9 / 7.8
scan in, clk_smp  in     not compared     285.1 / 285.7    not compared     50.2 / 50.9
scan in, pclk     in     not compared     9200.4 / 9198.9  not compared     87.0 / 91.4
scan out, clk_smp out    not compared     286.0 / 286.1    not compared     106.0 / 107.9
scan out, pclk    out    not compared     9141.1 / 9141.3  not compared     133.1 / 134.9
================= ====== ================ ================ ================ ================

Every interface is now within the tolerance in both modes at every corner.
The largest difference per corner, over both modes:

====== ===================================== =====================================
corner setup                                 hold
====== ===================================== =====================================
SS     3.4 ps (DAC out, shift)               4.4 ps (scan in on pclk, func)
TT     3.2 ps (DAC out, func)                4.0 ps (scan in on pclk, func)
FF     2.9 ps (DAC out, both modes)          3.6 ps (scan in on pclk, func)
====== ===================================== =====================================

The model is still slightly hopeful on output setup and slightly
pessimistic on output hold, and the scan input of chain 15 is 3.6 to
4.4 ps hopeful on hold. These remainders were not traced further.

In func mode the scan ports of chains 0 to 9 are reported as not compared,
since the model has no arc for them, and they are compared in shift mode.

The comparison fails on a bad input. ``make views-boundary-selftest`` ran it
on the models as ``write_timing_model`` writes them (one library serving
both sides), against the same flat figures, and it failed with 102 misses,
for example at SS::

    views_boundary: transmit          in     214.2     240.4    100.6     122.6
    views_boundary: MISS transmit differs by more than 5.0 ps
    views_boundary: dac               out     87.2     119.7     15.9      50.0
    views_boundary: MISS dac differs by more than 5.0 ps
    views-boundary failed the models without derates, as it must

``make views-check-selftest`` cut the abstract after 30,000 bytes, and the
reading failed on it::

    RuntimeError: Unexpected end of file (inside MACRO/PIN/PORT) (line=1576, cell=dpd, file=dpd.lef) in Layout.read
    views-check: KLayout reported an error


Pin order
---------

``flow/pins.tcl`` now places every port from ``constraints/pin_order.txt``
(side, layer, position of the first pin, pitch and order of each port
group). The pin positions of a floorplan built with it equal the old ones
exactly. ``make floorplan FLOW_NAME=views-fp FLOW_CORES=2`` was compared
with the floorplan of main (commit 336f319, flow folder of run place_p)
by dumping every BTerm's layer and box from both databases:

======================= ============ ===================
database                boxes        difference
======================= ============ ===================
``2_1_floorplan.odb``   272 signal   none
``2_floorplan.odb``     290 (with    none
                        18 on M9)
======================= ============ ===================

The new script also gave every pin of release_1's floorplan its old box.
Where a group's pitch is not a whole number of tracks (the transmit,
DAC and feedback groups), the spacing alternates by one track, as it did.

Not checked
-----------

* No top-level run read the views. The abstract was not routed to, so the
  48 nm cut-back around the pins is untried, and it carries no antenna
  values.
* The abstract was not compared with the GDS by a DRC or LVS run.
* The models give each input one setup and one hold value, taken at the
  specified drive's slew, and do not follow another slew at the top. The
  clock tree path arcs (``min_clock_tree_path``, ``max_clock_tree_path``)
  are the tool's own, without the derates.
* In func mode the model has no arc for the scan ports of chains 0 to 9,
  so a top level that times those ports in func mode must use flat timing.
* No model was checked against sign-off's own timing report, and the
  comparison uses the stand-alone files, whose mean insertion differs from
  the project's reference register by up to half the spread between early
  and late arrival.
