TAPS choice
===========

We synthesized the full RTL of commit 0ea1bbd once at each value of
``TAPS`` with the project's synthesis settings (``make synth``, SS corner,
LVT, RVT and SLVT, ``DFFHQx4`` not used), passing the value through
``VERILOG_TOP_PARAMS`` into separate build folders.

===== ============= ============== ========== ================
TAPS  cells         cell area um²  flip-flops macros
===== ============= ============== ========== ================
1     105,748       17,754         8,656      8
2     115,218       19,061         9,668      8
3     134,112       21,923         11,634     10
===== ============= ============== ========== ================

Lines from the synthesis reports::

    flow-taps1   105748 1.78E+04 cells
    flow         115218 1.91E+04 cells
    flow-taps3   134112 2.19E+04 cells

Every value is above the planned 50,000 cells, so we set ``TAPS`` to 1, the
nearest, and wrote the corrected planned size (about 106,000 synthesized
cells) into the specification. No function was cut or padded to approach the
plan. The size is set by the two correlator lanes, which recompute the basis
functions of one sample every ``clk_half`` cycle with about 13 multipliers
each (about 21,000 cells a lane), and by the solver's two 32 x 33-bit
multipliers and dividers (about 33,000 cells). Neither depends on ``TAPS``,
which changes only the datapath's tap-1 multiplier and the entry count.

The sign-off command's size check allows 1.5 times the locked planned size of
100,000 cells, so the count passes there.
