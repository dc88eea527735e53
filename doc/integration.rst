Predistorter integration notes
==============================

The predistorter is one flat hard block, ``dpd``, with eight SRAM macros
and 90,465 standard cells in run ``eco_leaf_2``. It takes the transmit samples
on its west edge, drives the DAC and takes the feedback samples on its east
edge, and has the APB and test ports on its south edge. The sample clock
``clk_smp`` enters on the east edge and the APB clock ``pclk`` on the south
edge. The divided clocks, their bypass muxes and the reset synchronizers
are inside the block. Signals stay on M2 to M7, and the supply pins are the
block's M9 straps.

These notes give what the top level needs to place, feed and time the block.
The function and the derivations are in the *Predistorter specification* and
the ports and registers in the *Predistorter interface*. Unless the text
names another run, a figure comes from run ``eco_leaf_2``, the RTL with
the mended learning-loop sequencer (commit 8d56a5f). Its flow stages are
those of run ``release_5``, one ``make signoff`` from a clean checkout of
8d56a5f, and its ECO stage (commit d87eb86) also splits a leaf clock net
that the route rounds left slow. The sign-off command ended in SIGNOFF
PASS, every own check passed, and its hand-off views were built from its
ECO database and read by their consumer tools. Release 1.1 (run
``release_6``, commit a7a1472) rebuilt this layout exactly from a clean
checkout and passed sign-off with the release bars. Release 1.0 (run
``release_4``, commit 1405b5c) is signed off, with the sequencer before
the mend, and its figures are named as such.

Outline
-------

The die runs from (0, 0) to (196.569, 164.468) um, 32,329.3 um² at an aspect
of 1.195. The core runs from (2.052, 2.160) to (194.562, 162.270) um, which
leaves a margin of about 2 um on every side. Both are fixed in the flow
settings, so an RTL change does not move the outline. The rows are the
kit's 0.270 um rows on a 0.054 um site. How the outline follows from the
1.2:1 aspect and 54% starting utilization is in the *Predistorter
specification*, section *Floorplan*. In the final layout of ``eco_leaf_2``
the cells covered 12,263 um², and cells, taps and macros filled 55.0% of the
core.

Pins
----

Every signal pin sits on the die edge, on the M4 and M5 track grid (offset
0.012 um, pitch 0.048 um). West and east pins are 0.096 by 0.024 um on M4,
south pins 0.024 by 0.096 um on M5. The north edge has no pins. The team's
pin order file gives the side and place of every bit. The table gives the
groups and the stretch of edge that each took in ``eco_leaf_2``, the same as
in ``release_5``, ``release_4``, ``route_p`` and ``release_1``.

===== ===== ============================================= ==== =====================
edge  layer group                                         pins span (um)
===== ===== ============================================= ==== =====================
west  M4    ``tx_a_data[23:0]``                           24   y 128.076 to 159.900
west  M4    ``tx_valid``                                  1    y 125.676
west  M4    ``tx_b_data[23:0]``                           24   y 91.452 to 123.276
east  M4    ``dac_a_data[27:0]``                          28   y 126.924 to 160.044
east  M4    ``dac_b_data[27:0]``                          28   y 90.396 to 123.468
east  M4    ``clk_smp``, ``rst_n``                        2    y 88.476, 87.804
east  M4    ``fb_a_data[23:0]``                           24   y 47.340 to 85.500
east  M4    ``fb_b_data[23:0]``                           24   y 4.812 to 43.020
south M5    ``pclk``, ``presetn``                         2    x 3.948, 4.860
south M5    ``psel``, ``penable``, ``pwrite``,            47   x 5.772 to 89.196
            ``paddr[11:0]``, ``pwdata[31:0]``
south M5    ``prdata[31:0]``, ``pready``, ``pslverr``     34   x 90.108 to 120.204
south M5    ``test_mode``, ``scan_en``                    2    x 121.116, 122.028
south M5    ``scan_in[15:0]``, ``scan_out[15:0]``         32   x 122.940 to 192.636
===== ===== ============================================= ==== =====================

The four south macros stand on the core edge, so the south pins leave out
the stretches under them and their 2 um halos (macros at x = 35.0 to 51.8,
67.8 to 84.5, 125.1 to 141.8 and 157.8 to 174.6 um).

Clocks
------

``clk_smp`` runs at 1.2 GHz (833.333 ps) in functional mode and at 100 MHz
in shift mode. ``pclk`` runs at 100 MHz and is asynchronous to ``clk_smp``.
The block makes ``clk_half`` and ``clk_qtr`` from ``clk_smp`` itself, so the
top level delivers only the two port clocks. Both are timed with a
``BUFx2_ASAP7_75t_R`` driving the pin, as every input is.

Every port budget counts from the mean clock arrival at the block's port
registers, and the top level matches the neighbours' trees to that arrival
(*Predistorter specification*, section *Port budgets*). The sign-off
command's clocks check of ``eco_leaf_2`` measured it with extracted
parasitics:

============ ====== ============== ======== ======== ========
clock        mode   port registers SS (ps)  TT (ps)  FF (ps)
============ ====== ============== ======== ======== ========
``clk_smp``  func   163            274.1    212.2    179.4
``pclk``     func   78             374.9    289.7    244.9
``clk_half`` func   10             292.1    225.3    189.2
``clk_qtr``  func   10             302.0    239.3    205.7
``clk_smp``  shift  261            274.4    212.5    180.1
============ ====== ============== ======== ======== ========

The ``clk_smp`` port registers lie within 18.1 ps of their mean at SS, 15.7
ps at TT and 14.6 ps at FF. The ``clk_half`` and ``clk_qtr`` port registers
are the first and last flops of scan chains, whose ports are used in shift
mode only. At SS the ``clk_smp`` mean is 11.3 ps earlier than in
``release_4`` (285.4 ps) and 173.3 ps earlier than in ``release_1`` (447.4
ps), so neighbour trees matched to an earlier run must be matched again.

The clock report of ``eco_leaf_2`` gives the whole trees, from the
``clk_smp`` pin to the earliest and the latest register or macro clock pin.
It takes the late arrival, with the 5% derate, on the parasitics of the
flow's final report, so its figures lie above the sign-off command's
(the ``pclk`` port registers at 397.3 to 406.0 ps in the report and a mean
of 374.9 ps in sign-off, at SS). Insertion counts from the ``clk_smp``
pin, so a divided clock's includes its divider.

============ ====== ================ ================ ================
clock        limit  SS (ps)          TT (ps)          FF (ps)
============ ====== ================ ================ ================
``clk_smp``  350    273.2 to 330.4   209.2 to 254.1   174.8 to 213.3
``clk_half`` 420    296.8 to 329.7   226.3 to 254.2   186.9 to 215.2
``clk_qtr``  420    304.7 to 350.6   239.0 to 279.2   204.3 to 241.8
``pclk``     none   397.3 to 406.0   306.5 to 313.8   258.6 to 265.3
============ ====== ================ ================ ================

In shift mode the same trees carry ``clk_smp``. Their latest pins at SS are
at 330.4, 303.2, 328.9 and 297.3 ps, in the order of the table. The
insertion at SS meets the specification's limits, and the skew within each
clock is at most 57.1 ps (``clk_smp`` at SS) against 80 ps. The ``pclk``
tree is 66.2 ps earlier at its latest pin than in ``release_3`` (472.2 ps
at SS), whose ``pclk`` input at the APB clock mux was slow (README,
section *Status*). ``release_1`` missed the limits with 516.6, 547.7 and
491.2 ps. The neighbour trees must be matched to the run that is handed
over.

Port budgets
------------

Budgets are given against the mean arrival above. The *Predistorter
specification*, section *Port budgets*, derives what each leaves inside the
block. Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output
loaded with 4 fF, so a longer top-level wire comes out of the outside's
share.

Functional mode (``test_mode`` and ``scan_en`` held at 0):

=============================================== ============ ============== ==============
ports                                           clock        input max, min output max, min
=============================================== ============ ============== ==============
``tx_a_data``, ``tx_b_data``, ``tx_valid``      ``clk_smp``  330 ps, 0
``fb_a_data``, ``fb_b_data``                    ``clk_smp``  540 ps, 0
``dac_a_data``, ``dac_b_data``                  ``clk_smp``                 540 ps, 0
``psel``, ``penable``, ``pwrite``, ``paddr``,   ``pclk``     5 ns, 0
``pwdata``
``prdata``, ``pready``, ``pslverr``             ``pclk``                    5 ns, 0
``scan_in[k]``, ``scan_out[k]``                 chain k's    300 ps, 0      300 ps, 0
=============================================== ============ ============== ==============

The resets are asynchronous and have no budget outside the block. Inside,
the wire from ``rst_n`` to its synchronizer is bounded to 833 ps and that
from ``presetn`` to 10 ns, with no hold check.

Shift mode (``test_mode`` held at 1, ``clk_smp`` at 10 ns): every data input,
``scan_in`` and ``scan_en`` included, has 3 ns and 0, every output 3 ns and
0, and both reset wires are bounded to 10 ns inside the block.

In functional mode each chain's scan ports are held to the chain's own
clock (table under *Scan*). ``route_p`` is the first routed run with these
constraints. ``release_1`` held the scan ports of chains 0 to 14 to
``clk_smp``.

Flat timing at the top level
----------------------------

We built a trial top level around the release 1.0 views to see what the
top level will see (record *Trial integration of the predistorter
block*, ``make integration-trial``), and built it again around the views
of ``eco_leaf_2`` (record *Trial integration on the mended layout*). It holds the block as a hard macro,
the neighbours' port registers of every interface beside the pins, and a
top tree from its own ``clk_smp`` and ``pclk`` pins, balanced at SS to the
block pin's arrival plus the published port-register arrival. It was
timed flat (both netlists and both SPEFs) and with the block's models, at
SS, TT and FF in both modes.

* Inside the block, flat timing read hold and setup exactly as the block
  alone does, in both modes at every corner (worst hold +3.3 ps at FF in
  both on release 1.0's views and +2.3 ps on ``eco_leaf_2``'s, no endpoint
  of the 300 worst any lower). The block therefore keeps
  no margin for flat timing beyond its own sign-off (*Predistorter
  specification*, section *Timing sign-off*).
* That holds when the top level times with common-path pessimism removal,
  loads one corner a session and joins both halves of each boundary net.
  OpenSTA keeps each SPEF on its own level, so with ``read_spef -path``
  alone the block's output buffers see 0.55 fF where the extracted net
  has 6.5 fF. Without the pessimism removal hold inside the block read up
  to 40 ps worse, and with SS and FF in one session up to 103 ps worse,
  because the divided clocks then take the slow latency up to their
  divider.
* The models were written with a ``BUFx2_ASAP7_75t_R`` on each clock pin,
  25 ps of slew at SS. The trial's tree gave 12 ps, so the block's own tree
  ran faster in flat timing and the models read the output ports'
  hold too high (``dac_*``, ``prdata``, ``pready``, ``pslverr``), by up to
  12.9 ps at SS and 7.8 ps at FF on ``eco_leaf_2``'s views (9 and 4 ps on
  release 1.0's), and the inputs' hold 1 to 7 ps too low. On the trial top
  the DAC outputs then read -8.2 ps of hold flat at SS. A top level that
  uses the models must keep 13 ps of margin on the outputs or time them
  flat.
* ``clock_tree_synthesis`` balances the block's clock pins with the
  models' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, whose
  mean is 321.0 ps at SS for ``clk_smp`` against the published 285.4 ps at
  the port registers. Left to it, the trial's neighbours came 92.5 ps
  early, and the pin's tree and the neighbours' tree parted at the top
  pin, where no pessimism removal applies. The trial adds a root buffer
  ahead of both and balances the neighbours by a scripted chain.
* Balanced at SS, neighbours of RVT cells came 32 to 39 ps early at FF
  against the block's SLVT tree. The boundary hold at FF must then be
  found by the top level's own repair.

Resets
------

``rst_n`` (east edge) resets the three synchronous clock domains and the
dividers, and ``presetn`` (south edge) the APB side of the register file.
Both are low active, asserted asynchronously and at least 20 ns long. The
release order and the reasons for the lengths are in the *Predistorter
specification*, section *Resets*. For the top level:

* ``rst_n`` is released through a synchronizer on ``clk_smp``, so
  ``clk_smp`` must run while it rises. The core leaves reset about 11
  ``clk_smp`` cycles later, and until then the DAC ports are zero.
* ``presetn`` is released through a synchronizer on ``pclk``, so ``pclk``
  must run while it rises.
* No order between the two resets is needed, and either may be asserted
  alone. Software waits for ``CORE_STATUS`` bit 0 before it uses a core
  register (*Predistorter interface*, section *APB*).
* ``test_mode`` must be 0 in functional operation, because it holds the
  reset synchronizers and dividers inactive.

Power
-----

The supply pins are the block's M9 straps: nine VDD and nine VSS, 1.6 um
wide, over the full core height (y = 2.160 to 162.270 um). The VSS straps
are centred at x = 4.052 + 21.6 k um and the VDD straps at
x = 6.152 + 21.6 k um, for k = 0 to 8. The final DEF of ``eco_leaf_2`` has
exactly these straps.

The chip grid's bumps stand about 50 um apart for each rail, and each must
land on the nearest M9 strap of its rail. The sign-off drop analysis feeds
the block at these points only (1.6 um squares on M9), as the specification
sets them (*Predistorter specification*, section *Power grid*):

====== =========================================== ==================
rail   x (um)                                      y (um)
====== =========================================== ==================
VDD    27.752, 70.952, 114.152, 157.352            30, 80 and 130
VSS    4.052, 47.252, 90.452, 133.652, 176.852     30, 80 and 130
====== =========================================== ==================

The M8 straps below follow the rows. Each row of feed points runs in the
1 um gap between a VSS strap and a VDD strap (centred at y = 28.5 and
31.5 um for the row at 30 um, and 50 and 100 um higher for the others), so
every point overlaps an M8 strap of its own rail by 0.3 um. A chip grid
that lands elsewhere on the straps changes the drop, which must then be
analysed again.

* Power on the bench workload at SS is 65.5 mW (estimate), about 104 mA per
  rail at 0.63 V. Of it, 46.1 mW is in the macros.
* The static drop limit is 3% of the supply per rail at SS, measured from
  the feed points. The chip grid's own drop to the bumps adds to it and is
  the top level's share.
* ``eco_leaf_2`` has 2.53% (15.9 mV) on VDD and 2.49% (15.7 mV) on VSS, both
  worst at ``u_tbl_cross_a`` (``release_4``: 2.54% and 2.49%), with the grid of commit 9dfebfa (the grid
  script has not changed since).
  ``release_1`` had 10.18% and 7.90% with the grid of commit f4f8171.

Routing layers and keep-outs
----------------------------

* Signals route on M2 to M7. In ``eco_leaf_2`` they took 476 mm of wire:
  129.3 mm on M2, 206.2 on M3, 79.7 on M4, 34.0 on M5, 26.0 on M6 and 0.7 on
  M7, and none above M7.
* The global route asks for M4 to M7 on clock nets, but the range held the
  upper tree only. In the final DEF of ``eco_leaf_2`` the 74 clock nets whose
  every load is a clock buffer or inverter (4.8 mm) lie 98.2% on M4 to M7,
  and the 331 clock nets that reach a register, clock gate or macro clock
  pin (12.9 mm) lie 91.0% on M2 and M3. (The figures of ``release_4``, 49
  and 363 nets with 78.5% on M2 and M3, and of ``route_p``, 69 and 317
  nets, came from other counts and do not compare.)
* The grid has rails on M1 and M2 and straps on M5, M6, M7, M8 and M9, each
  layer joined to the next. M8 carries 32 VDD and 19 VSS straps, 2 um wide
  and 1 um apart, eight in every 25 um, and M7 a VDD and VSS pair every
  2.7 um. The grid takes 46.4% of the M7 tracks and 8.8% of the M5 tracks
  over the core (floorplan of ``place_p``; the grid script has not changed
  since). No layer
  up to M8 is therefore free over the block, and the top level does not
  route over it. M9 holds only the supply straps.
* Each macro has a 2 um halo of hard placement blockage, and every macro
  pin edge has a channel of at least 15 um. Both are inside the core.
* The block needs no keep-out outside its die.

Macros
------

======================= ====================== ============== =================== ====== ==========================
instance                macro                  size (um)      lower left (um)     orient clocks
======================= ====================== ============== =================== ====== ==========================
``u_tbl_own_a``         ``fakeregfile_128x64`` 8.36 x 33.60   (40.554, 128.544)   R0     read clk_smp, write clk_qtr
``u_tbl_own_b``         ``fakeregfile_128x64`` 8.36 x 33.60   (40.554, 91.008)    R0     read clk_smp, write clk_qtr
``u_tbl_cross_a``       ``fakeregfile_64x64``  8.36 x 28.00   (48.924, 134.208)   MY     read clk_smp, write clk_qtr
``u_tbl_cross_b``       ``fakeregfile_64x64``  8.36 x 28.00   (48.924, 96.672)    MY     read clk_smp, write clk_qtr
``u_cap_a``             ``fakeram_256x128``    16.72 x 84.00  (157.842, 2.160)    R0     clk_half
``u_cap_b``             ``fakeram_256x128``    16.72 x 84.00  (125.118, 2.160)    R0     clk_half
``u_cov_a``             ``fakeram7_128x64``    16.72 x 21.60  (35.046, 2.160)     MY     clk_qtr
``u_cov_b``             ``fakeram7_128x64``    16.72 x 21.60  (67.770, 2.160)     R0     clk_qtr
======================= ====================== ============== =================== ====== ==========================

The places are those of ``eco_leaf_2``, the same as in ``release_5``, ``release_4``,
``route_p`` and ``release_1``. In the
layout each instance is ``u_macro`` inside the wrapper named above.
The kit gives these macros a typical Liberty view only and no layout, which
makes several figures estimates:

* Timing through a macro uses the typical view at every corner with a 10%
  derate (*Predistorter specification*, section *Timing sign-off*), so
  every slack on a path to or from a macro pin is an estimate.
* Of the 65.5 mW, the 46.1 mW in the macros is their typical Liberty power
  plus the 4 mW for each table macro and 2 mW for each other macro that the
  specification assigns. The drop figures rest on it.
* The GDS holds the eight macros as empty cells. DRC and LVS have seen only
  their LEF pins and obstructions (M1 to M4), and the top level must merge
  their layout when one exists.

Scan
----

The block has 16 scan chains, stitched by location within each functional
clock domain, with ``scan_in[15:0]``, ``scan_out[15:0]``, ``test_mode`` and
``scan_en`` on the south edge. For shift, ``test_mode`` and ``scan_en`` are
held at 1 and ``clk_smp`` runs at 100 MHz. ``test_mode`` bypasses the
dividers and ``pclk`` to the ``clk_smp`` pin, so every chain shifts on
``clk_smp``, and it holds the reset synchronizers and dividers inactive. In
functional mode each chain belongs to one clock:

========= ============ ================================ ==================
chains    func clock   flops per chain (``eco_leaf_2``) inverting chains
========= ============ ================================ ==================
0 to 4    ``clk_half`` 568, 568, 568, 568, 565          4
5 to 9    ``clk_qtr``  580, 579, 579, 579, 578          6, 7, 8
10 to 14  ``clk_smp``  613, 613, 613, 613, 609          10 to 14
15        ``pclk``     83                               15
========= ============ ================================ ==================

The lengths are those reported by scan stitching in the placement log of
``release_5``, whose placement ``eco_leaf_2`` carries, 8,876 flops in all
(8,877 in ``release_4``). An inverting chain returns its input
inverted at ``scan_out``. The polarity follows from the layout and changes
between runs (chains 10 to 13 did not invert in ``release_1``). The longest
chain takes 613 shift cycles, 6.13 us at 100 MHz. The scan shift simulation
of ``eco_leaf_2`` shifted a pattern through all 16 chains of the final netlist
at 10 ns with both resets asserted, and every chain returned it.

Only the shift is constrained. A capture cycle (``test_mode`` at 1 and
``scan_en`` at 0) is not a timed mode, and no test patterns have been
generated.

Open items
----------

Each of these stands in the README's open list with its figure. None is
part of the sign-off, and the sign-off pending list is empty.

========================================== ================================= ======================
item                                       figure                            run
========================================== ================================= ======================
``pready`` while ``presetn`` is asserted   stays high until the next         RTL of commit 2d11bcc
                                           ``pclk`` edge
cell count                                 90,465 against the plan's 50,000  ``eco_leaf_2``
timing margins                             setup +4.3 ps at SS and hold      ``eco_leaf_2``,
                                           +2.3 ps at FF; in
                                           ``release_4`` setup +2.5 ps at    ``release_4``
                                           SS and hold +3.3 ps at FF, and
                                           flat top-level timing the same
                                           inside the block
models at the clock pins                   output hold up to 12.9 ps too     ``integration_trial_2``
                                           high at SS against a sharp top
                                           tree
abstract pin clearance                     48 nm round each pin, too little  ``integration_trial``
                                           for OpenROAD's pin access at the
                                           top (DRT-0073); 96 nm serves
========================================== ================================= ======================

``release_3``'s misses (slew at the ``pclk`` input of the APB clock mux,
hold on the reset synchronizer's second stage behind an ECO clock buffer,
clock slew at TT on the ``u_apb.prdata`` leaf, and the views' boundary
difference on ``scan_in`` to ``clk_smp`` hold) each pass in ``route_q``,
``release_4``, ``release_5`` and ``eco_leaf_2`` (README, section *Status*; records *Trial
run route_q* and *Release run release_4*). In the trial top level, flat timing read
hold inside the block as the block alone does (section *Flat timing at the
top level*).

The corner spacing misses between nets that the ECO stage routed again and
held nets (``eco_p3``, ``eco_p4``) are closed: in ``release_3`` the stage
routed the nets of each miss that sign-off's routing check named again,
and the sign-off run's routing check passed. Their cause has since been
traced to the held copy of the wiring, which lacked the wires' patches
(record *ECO route with complete held wiring*). A route script that holds
them too, ``eco/margin_route.tcl``, left release_4's first route round
input clean at sign-off's routing check after its first clean round. The
ECO stage still uses its own route. The interface description
tells the APB master to ignore ``pready`` in reset (*Predistorter
interface*, section *Resets and transfers*).

For the hand-over itself:

* ``make signoff`` writes the GDS, the netlist, the SPEF and the DEF of
  the ECO database, and the constraints of both modes are in
  ``constraints/``. ``make views`` builds the hand-off set (GDS, LEF
  abstract, Liberty models per mode and corner with a second library of the
  earliest outputs, netlist, SPEF, stand-alone SDC per mode and corner with
  that corner's insertion, and the pin order), ``make views-check`` reads
  each view with its consumer tool, and ``make views-boundary`` compares
  each model's port timing with flat timing of the netlist.
* On ``eco_leaf_2`` the views were built and read by ``make
  signoff-checks`` without an error, and every model agreed with flat
  timing within 5 ps in both modes at SS, TT and FF, at worst by 2.8 ps
  (DAC output setup at SS in func). The interface that missed in
  ``release_3``, ``scan_in`` to ``clk_smp`` hold at SS in func, read 53.8
  ps flat and 54.4 ps in the model. The models carry the
  block's derates, so the top level sets the block instance's own derate
  to 1. In functional mode the models have
  no arcs for scan chains 0 to 9, which run on clocks made inside the
  block; a top level that times those chains uses flat timing (record
  *Hand-off views*).
* The DRC figure covers 68 of 340 windows, one fifth of the die, in the
  rules that the sign-off command judges (README, section *Targets and
  results*).
* The macros have no layout (section *Macros*).
