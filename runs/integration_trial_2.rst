Trial integration on the mended layout (integration_trial_2)
============================================================

The trial top level of record *Trial integration of the predistorter
block* was built again around the views of run ``eco_leaf_2``, the layout
of the mended sequencer, whose hold at FF is +2.3 ps. The run was one
``make integration-trial`` in ``eco_leaf_2``'s clone at commit d87eb86,
on its views (``build/flow-eco/views``), from an empty folder, with four
threads and the tables of that run::

    make integration-trial INTEGRATION_CORES=4 \
      INTEGRATION_ARRIVALS=integration/published_arrival_eco_leaf_2.tsv \
      INTEGRATION_SIGNOFF=integration/signoff_eco_leaf_2.tsv

It took 26 min 12 s with 6.5 GB peak, beside a 12-thread detailed route.
The self-test was not run again, and no top-level DRC, LVS or drop
analysis was made.

Clock balance
-------------

::

    clock_balance: clk_smp at the block pin 292.6 ps, neighbours 453.0 ps, -113.7 ps against the pin plus 274.1 ps
    clock_finish: clk_smp -22.6 ps on the extracted layout, 4 threshold swaps, residual -2.4 ps
    clock_finish: pclk -9.4 ps on the extracted layout, 2 threshold swaps, residual +0.4 ps

After the balance at SS the neighbours stand 18 to 21 ps early at TT and
32 to 39 ps early at FF, as in the first trial (37 to 39 ps).

Results
-------

The block alone reproduces sign-off within 0.02 ps, except setup at FF in
func, +151.13 ps against +150.81 ps. On paths that start and end inside
the block, flat timing reads as alone:

===== ====== =========== ========== ========== =========== ==========
mode  corner hold alone  hold flat  flat-alone setup alone setup flat
===== ====== =========== ========== ========== =========== ==========
func  SS     +22.3       +22.5      +0.1       +4.3        +4.3
func  TT     +9.9        +9.9       +0.0       +236.9      +236.9
func  FF     +2.3        +2.3       +0.0       +356.5      +356.5
shift SS     +25.3       +25.6      +0.4       +7616.0     +7616.0
shift TT     +14.6       +14.6      +0.0       +8209.0     +8209.0
shift FF     +2.3        +2.3       +0.0       +8513.0     +8513.0
===== ====== =========== ========== ========== =========== ==========

Worst slack in ps over the 300 worst endpoints of each mode and corner.
None reads lower flat. The worst hold at FF is the capture unit's write
data into ``u_cap_a.u_macro/wd_in[0]`` in both modes.

On the boundary the models read the outputs' hold too high, as in the
first trial, and by more. The DAC outputs read -8.2 ps flat against +4.7
ps in the model at SS (12.9 ps apart), and +7.0 against +14.8 ps at FF
(7.8 ps). ``apb_out`` differs by up to 10.0 ps. The first trial found up to
8.9 ps at SS and 4.1 ps at FF. The inputs read 0.5 to 7.1 ps lower in the
model. The cause is the same: the models carry a ``BUFx2_ASAP7_75t_R``
slew on the clock pin (25.2 ps at SS), and the trial's tree gives 11.7
ps. The trial top's own hold repair did not mend the DAC boundary at SS
(-8.2 ps flat in func and shift), which a chip top level's repair must
find. The block's sign-off does not cover it.

The variants give what they gave on release 1.0's views: without
common-path pessimism removal hold inside the block reads 38.9 ps worse
at FF, and with two corners in one session 109.8 ps worse.
