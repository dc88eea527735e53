Hand-off views of run release_1 (handoff_views)
===============================================

``make views FLOW_NAME=NAME`` writes the views that go to the top-level
owner from the final database of a flow folder into ``build/NAME/views``.
``make signoff`` builds them after the flow. The views were built and read
on a copy of release_1's final database (commit 4c6404e) in
``build/release_1``, with release_1's sign-off parasitics and the
constraint files of commit 4c6404e, which that database was built with.
The checkout's functional constraints differ from them only in the clocks
of the scan ports::

    make views FLOW_NAME=release_1 FLOW_CORES=2 \
      VIEWS_PARASITICS=<release_1 sign-off>/parasitics \
      VIEWS_FUNC_SDC=build/release_1/constraints/dpd_func.sdc \
      VIEWS_SHIFT_SDC=build/release_1/constraints/dpd_shift.sdc
    make views-boundary FLOW_NAME=release_1      # runs views-check first
    make views-check-selftest FLOW_NAME=release_1

The views took 13 minutes on two threads and the reading 7 minutes.

Views
-----

=================== ========= ==================================================
file                size      made from
=================== ========= ==================================================
``dpd.gds``         126 MB    ``6_final.gds`` as signed off (filled), copied
``dpd.lef``         60 kB     ``write_abstract_lef``, obstructions rewritten
``dpd.v``           11 MB     ``write_verilog`` of ``6_final.odb`` without
                              fill, decap and tap cells
``dpd_SS.spef``     150 MB    sign-off's parasitics of the corner, copied
``dpd_TT.spef``,
``dpd_FF.spef``
``dpd_SS.lib``      196 kB    ``write_timing_model``, one session a corner,
``dpd_TT.lib``,               functional mode, from ``dpd_func.sdc`` without
``dpd_FF.lib``                ``set_driving_cell``
``dpd_func.sdc``    36 kB     the functional constraints, stand-alone
``dpd_shift.sdc``   700 kB    the shift constraints, stand-alone (one case
                              analysis line for each scan enable pin)
``pin_order.txt``   2 kB      the repository's pin order, copied
=================== ========= ==================================================

The netlist is identical to the flow's ``6_final.v`` (``cmp``). The three
sign-off SPEFs of release_1 are the same file, since ASAP7 has one set of
extraction rules, and equal the flow's ``6_final.spef`` but for the date
line. Where ``VIEWS_PARASITICS`` is not given, as in ``make signoff``, every
corner takes ``6_final.spef``.

The abstract keeps OpenROAD's outline (196.569 x 164.468 um) and pins, with
the 9 VDD and 9 VSS straps on M9 (1.6 um wide, 2.16 to 162.27 um in y) as
the supply pins. The bumps land on these straps at y = 30, 80 and 130 um.
OpenROAD's own obstructions stopped at y = 162.365 um, covered the Vt
implant layers and covered the supply pins on M9. They are replaced by
obstructions over the whole die on M1 to M8, cut back by 48 nm around each
signal pin on its own layer (434 rectangles). M9 is left free between the
straps.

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

Insertion delay in the constraints
----------------------------------

The project's constraints count port delays from one register near the
mean clock arrival of the whole clock, through ``at_mean_arrival`` of the
installed sign-off command. The stand-alone files source nothing. Their
port delays count from the clock port, with each interface's insertion
delay added to inputs and taken from outputs. The insertion delay is the
mean over the interface's registers of the rising clock edge's arrival
(mean of early and late), at SS on the final database:

============ ========= ====== ========= ========== ==========
interface    clock     dir    registers func (ps)  shift (ps)
============ ========= ====== ========= ========== ==========
transmit     clk_smp   in     49        463.1      463.1
feedback     clk_smp   in     48        461.6      461.6
DAC          clk_smp   out    56        508.6      508.6
APB in       pclk      in     78        383.6      431.1
APB out      pclk      out    34        457.6      505.1
scan in      clk_smp   in     15        450.5      456.4
scan in 15   pclk      in     1         384.6
scan out     clk_smp   out    15        535.8      542.5
scan out 15  pclk      out    1         484.0
scan enable  clk_smp   in     2                    309.5
============ ========= ====== ========= ========== ==========

In shift mode every register is on clk_smp, so the APB and scan figures
include the bypass mux. The delays hold the SS insertion as a number. At
FF the real insertion is shorter, so these files give inputs too late and
outputs too much time there. A first version of the model script, which
reported timing under ``dpd_func.sdc`` before writing each model, gave a
setup TNS of -1013.7 ps at FF against -50.1 ps at SS. The failing paths
were not listed, but the SS figures in the port delays account for a
shift of this kind. Port hold must not be judged at FF from these files.

Reading
-------

KLayout (Python module 0.30.12) opened both layout views::

    views_read: dpd.lef, cell dpd, outline 196.569 x 164.468 um
    views_read:   M4.PIN       155 shapes
    views_read:   M5.PIN       117 shapes
    views_read:   M9.PIN        18 shapes
    views_read:   M1.OBS ... M8.OBS (M4 309, M5 119, others 1)
    views_read: dpd.gds, top cell dpd, 247 cells, 43 layers drawn, bounding box 0.000 0.000 196.569 164.468 um

OpenSTA (``sta``) read the SS cell libraries, the three models, the
netlist with ``dpd_SS.spef`` and each mode's file, one session a mode::

    views_read: dpd_SS.lib, cell dpd with 285 pins and 790 timing arcs   (TT and FF alike)
    views_read: dpd.v linked, 97762 instances, dpd_SS.spef and dpd_func.sdc read
    Warning: There are 2 input ports missing set_input_delay.   presetn rst_n
    views_read: func at SS, worst setup slack -27.1 ps, worst hold slack 3.5 ps, setup TNS -50.1 ps
    Warning: There are 3 input ports missing set_input_delay.   pclk presetn rst_n
    views_read: shift at SS, worst setup slack 5714.8 ps, worst hold slack 0.1 ps, setup TNS 0.0 ps

The resets have a bound by ``set_max_delay`` and no input delay in both
files, as in the project's constraints, and pclk carries no data in shift
mode. The functional setup of -27.1 ps is release_1's own miss on the swap
counter. No name in either file matched nothing. The DAC clock-to-output of
``dac_a_data[27]`` at the smallest load is 593.3, 436.7 and 348.2 ps in the
SS, TT and FF models, so the fast model did not take the slow corner's
values.

The reading step fails on a tool error. ``make views-check-selftest`` cut
the abstract after 30,000 bytes and the step failed on it::

    RuntimeError: Unexpected end of file (inside MACRO/PIN/PORT) (line=1576, cell=dpd, file=dpd.lef) in Layout.read
    views-check: KLayout reported an error

An earlier reading started before the FF model was written failed in
OpenSTA (``views_read: no view .../dpd_FF.lib``), and ``make views`` stops
on a missing database, GDS, SPEF, constraint file or parasitics folder.

Model against flat timing (miss)
--------------------------------

``make views-boundary`` places the SS model alone in a wrapper under the
functional file's port clocks, port delays, drives, loads and derates, and
compares each interface's worst slack with the flat netlist's under the
same file. It fails:

============ ====== ============ ============ ============ ============
interface    dir    setup flat   setup model  hold flat    hold model
============ ====== ============ ============ ============ ============
transmit     in     110.9        149.4        181.5        219.7
feedback     in     9.7          42.9         66.6         98.6
DAC          out    101.2        107.3        5.0          18.0
APB in       in     4081.3       4127.6       79.0         107.0
APB out      out    4524.2       4530.5       3.5          15.0
scan in      in     98.6         192.6        57.4         86.3
scan out     out    193.6        242.4        61.2         94.5
============ ====== ============ ============ ============ ============

The model is optimistic on every interface. The same comparison with the
derate lines taken out on both sides (flat reading and wrapper) gave:

============ ====== ============ ============ ============ ============
interface    dir    setup flat   setup model  hold flat    hold model
============ ====== ============ ============ ============ ============
transmit     in     149.9        150.0        217.3        220.3
feedback     in     43.3         43.5         96.4         99.2
DAC          out    133.4        139.2        32.4         46.2
APB in       in     4127.3       4128.2       104.8        107.6
APB out      out    4554.4       4560.4       28.2         40.3
scan in      in     133.2        193.3        84.4         86.9
scan out     out    234.1        280.6        93.0         128.1
============ ====== ============ ============ ============ ============

So the transmit, feedback and APB inputs agree within 3 ps at nominal
delays, and ``write_timing_model`` leaves the block's 5% derates out of
its setup and hold values, which the derates of the top level do not reach
(they scale delay arcs only). Each output has one clock-to-output table,
so its hold comes out 12 to 14 ps optimistic even at nominal delays, and
the scan ports differ by a further 35 to 60 ps that is not explained yet.

The output arcs also depend on the session: a trial that ran
``report_tns`` before ``write_timing_model`` gave 605.4 ps in place of
593.3 ps for ``dac_a_data[27]`` at SS (inputs unchanged), so the scripts
write the model without an earlier timing report.

Until the model is corrected, the top level must judge port hold and input
setup of this block by flat timing with ``dpd.v``, the SPEF and the SDC
views, not by the model. The check stays in as a listed miss.

Not checked
-----------

* No top-level run read the views. The abstract was not routed to, so the
  48 nm cut-back around the pins is untried, and it carries no antenna
  values.
* The abstract was not compared with the GDS by a DRC or LVS run.
* The models cover functional mode only. The TT and FF models were not
  compared with flat timing, and no model was checked against sign-off's
  own timing report.
* The stand-alone SDC files were read on the netlist at SS only.
