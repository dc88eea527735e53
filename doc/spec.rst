Predistorter specification
==========================

The block is the digital predistorter of a two-branch E-band line-of-sight
MIMO backhaul radio. Each branch (A and B) takes one 12-bit I/Q sample per
``clk_smp`` cycle (1.2 GHz, the converter sample rate), passes it through a
memory polynomial built from complex gain tables, and drives a 14-bit I/Q
sample to its DAC. A slower learning loop captures windows of predistorter
output and PA feedback, finds the loop delay, accumulates the covariance of
the feedback basis functions, solves for the inverse PA by indirect learning
and rewrites the idle page of the gain tables. Both branches swap pages on the
same sample.

Port and register details are in the interface reference (*Predistorter
interface*). This document fixes the function bit for bit, the clocks and
resets, and the floorplan. The reference model in ``model/`` follows it.

Notation
--------

The fixed-point operations below are exact integer operations on signed
values of unbounded width unless a width is given.

============== ==============================================================
``rnd(x, s)``  ``floor((x + 2^(s-1)) / 2^s)`` for ``s >= 1`` (round half up,
               an arithmetic shift after adding half), and ``x`` for ``s = 0``
``sat(x, n)``  ``x`` clamped to ``[-2^(n-1), 2^(n-1) - 1]``
``usat(x, n)`` ``x`` clamped to ``[0, 2^n - 1]``
``div(x, d)``  ``sign(x) * floor(|x| / d)`` for ``d > 0`` (truncation toward
               zero)
``conj(z)``    complex conjugate
``z * w``      complex product ``(zr*wr - zi*wi, zr*wi + zi*wr)``, exact
============== ==============================================================

Operations written on a complex value apply to the real and the imaginary
part separately. A sample or gain is packed ``{I, Q}``, I in the upper half.

Sizing
------

``TAPS`` is the number of own taps per branch (range 1 to 3). With
``K = 3*TAPS + 2`` basis functions the correlator accumulates
``K(K+1)/2 + K`` entries per branch.

===== === ======= =========================== ================== ==================
TAPS  K   entries clk_half cycles per window  table macros       synthesized cells
===== === ======= =========================== ================== ==================
1     5   20      10,240                      own, cross         105,748
2     8   44      22,528                      own, cross         115,218
3     11  77      39,424                      own, cross, tap 2  134,112
===== === ======= =========================== ================== ==================

The cell counts are those of the first synthesis of the full RTL at each
value (run record *TAPS choice*). Every value lies above the planned 50,000
cells, so ``TAPS`` is set to 1, the nearest. The planned size of the block is
corrected to about 106,000 synthesized cells (about 17,800 um² of cells),
because the two correlator lanes (about 13 multipliers each, recomputing the
basis functions at one sample per cycle) and the solver's 32 x 33-bit
multiplier and dividers dominate, and neither depends on ``TAPS``.

Sample path
-----------

Function
~~~~~~~~

Every ``clk_smp`` cycle is a sample slot. When ``tx_valid`` is high the slot
carries ``tx_a_data`` and ``tx_b_data``. When it is low, both branches take a
zero sample, which takes its place in the tap history and in the DAC stream.
The invalid slot does not advance the sample counter, so a swap or a capture
start never lands on it.

For branch A the own input is ``x = tx_a`` and the other branch's input is
``v = tx_b``. Branch B is the mirror image. Input parts are 12-bit two's
complement (Q1.11). Each branch computes, for slot ``n``::

    s[n]   = xI[n]^2 + xQ[n]^2                      (0 to 2^23)
    bin[n] = min(63, s[n] >> 16)                    (64 bins of |x|^2 in [0, 1))
    P0[n]  = G0(p[n], bin[n]) * x[n]
    P1[n]  = G1(p[n], bin[n]) * x[n]
    Pc[n]  = Gc(p[n], binv[n]) * v[n]                (binv from v as bin from x)
    S[n]   = P0[n] + P1[n-1] + Pc[n]
    y[n]   = sat(rnd(S[n], 12), 14)

and drives ``dac = {yI[13:0], yQ[13:0]}``. ``P1[n-1]`` is the tap-1 product of
the previous slot, formed with that slot's page state. After reset the first
slot sees ``P1[-1] = 0``. Gains are 16-bit two's complement parts in Q2.14
(unity is 16384), so the bypass output is the input times 4 in DAC units.

``p[n]`` is the page state of slot ``n`` (bypass, page 0 or page 1). It is
taken once per slot at the address stage and travels with the slot. The gains
used are:

======== ======================= ============================== ======================================
page     ``G0``                  ``G1``                         ``Gc``
======== ======================= ============================== ======================================
bypass   ``(16384, 0)``          ``(0, 0)``                     ``(0, 0)``
page 0   own word bits [31:0]    own word bits [63:32]          cross word bits [31:0]
page 1   own word bits [31:0]    own word bits [63:32]          cross word bits [63:32]
======== ======================= ============================== ======================================

The own word is read at address ``{page bit, bin}`` (page bit 0 for page 0
and bypass, 1 for page 1) of the branch's own table. The cross word is read
at address ``binv`` of the branch's cross table. At ``TAPS = 3`` a tap-2 table
holds ``G2`` like the cross table (page 0 in bits [31:0], page 1 in
[63:32]), addressed by ``bin``, and ``P2[n-2]`` is added to ``S[n]``. At
``TAPS = 1`` the upper half of the own word is unused and ``P1`` is zero.

Reset puts the page state in bypass, so no output depends on table contents
before the first swap.

Pipeline
~~~~~~~~

Edges are counted from the ``clk_smp`` edge ``e0`` that loads the transmit
port register.

======= ===============================================================
edge    stage
======= ===============================================================
e0      tx port register at the west edge (data and valid)
e1      zero forcing of invalid slots, partial squares of I and Q
e2      ``s``, bin and page state into the table address registers at
        the macro pins
e3      macros take the read address
e4      read data registers, cross-page select, bypass forcing
e5-e7   complex multiplies, three stages
e8      sum of tap 0, delayed tap 1 and the cross term
e9      round and saturate
e10     DAC port register at the east edge
======= ===============================================================

A sample loaded at ``e0`` on edge ``k`` appears on the DAC port after edge
``k + 10``. The latency is 10 cycles in both branches, against the
specification's limit of 12. The two spare cycles are kept for a repeater
stage across the die.

The table path is the critical one. The address register at the macro pins
has the full cycle for wire and the macro's 50 ps setup. The macro's 218 ps
clock-to-output (240 ps with its 10% typical-view derate) leaves about 550 ps
for the read data wire into the register at ``e4``, so the read data
registers sit beside the macro pins as well.

Page state and swap alignment
-----------------------------

The page state is held in ``clk_smp`` by ``dpd_swap`` and shared by both
branches. A valid-sample counter (32 bits, wrapping) numbers every valid slot
from 0, the first valid slot after the reset release. Invalid slots keep the
number of the last valid slot and do not count.

A swap request carries a target state. It lands on the first valid sample
``c`` whose number satisfies ``(c mod 2^ALIGN) = (SWAP_OFFSET mod 2^ALIGN)``,
among samples that reach ``e0`` at least 16 ``clk_smp`` cycles after the
``clk_qtr`` edge that raised the request. That sample and every later one
carry the target state in both branches. With ``ALIGN = 0`` the swap lands on
the first valid sample after the request. Software picks the period and
offset, so it can place a swap on a frame boundary, and every ``clk_qtr``
phase can occur.

The same rule places the start of a capture window, with ``CAP_OFFSET`` in
place of ``SWAP_OFFSET``.

A swap to a page whose contents were never written is legal and outputs the
macro contents. The learning loop only swaps to a page it has just written.

Learning loop
-------------

Capture
~~~~~~~

``dpd_capture`` stores one window of 512 slots per branch. The window's
first slot is the DAC output of its start sample. With ``k0`` the edge that
loads the DAC port register with that output::

    u[i] = DAC port register after edge k0 + i             i = 0..511
    f[i] = feedback port register after edge k0 + 1 + D + i

``u`` is the 14-bit output (28 bits packed), ``f`` the 12-bit feedback (24
bits packed). ``D`` is the loop delay for accumulation windows and 0 for
delay-search windows. ``D = 0`` means that the feedback port register sees
the DAC value one edge after the DAC port register has driven it. An invalid
slot is captured like any other. Its DAC output is zero at ``TAPS = 1``, and
above that it carries the earlier taps (``sat(rnd(P1[n-1] + P2[n-2], 12), 14)``
at ``TAPS = 3``).

Each branch has one ``fakeram_256x128``. Output samples fill words 0 to 127
and feedback samples words 128 to 255, four per word, slot ``4w + j`` in
bits ``[28j+27 : 28j]`` of an output word and ``[24j+23 : 24j]`` of a
feedback word. Unused bits are written as zero. The macro has no write mask,
so each word is written whole once its four samples are in. The packers run
in ``clk_smp`` and hand words to ``clk_half``. The feedback packer starts
``1 + D`` slots after the output packer, and a one-word holding register
settles the cycles in which both packers are ready.

Delay search
~~~~~~~~~~~~

A search window is captured with ``D = 0``, whatever delay is stored. For
each lane ``b`` (A and B) and lag ``L`` from 0 to 31 the correlator forms::

    C_b(L) = sum over i = 0..479 of conj(u_b[i]) * f_b[i + L]      (exact)
    M(L)   = |Re C_A(L)| + |Im C_A(L)| + |Re C_B(L)| + |Im C_B(L)|

with its complex multiplier, one product per ``clk_half`` cycle in each lane.
The lag ``Lhat`` with the largest ``M``, ties going to the smaller lag, is
the candidate. ``SEARCH_PEAK`` reads ``usat(M(Lhat) >> 8, 32)``. The search
is accepted when ``M(Lhat) >> 8 >= SEARCH_MIN``. Then ``Lhat`` becomes the
loop delay of both branches and is marked valid. Otherwise the delay stays
invalid and the search repeats on the next window, and no accumulation or
update runs until a search is accepted. A search without signal therefore
never yields a delay.

A search runs when the loop is enabled, when software requests one, and
whenever the delay is invalid. Enabling the loop (a write that changes
``ENABLE`` from 0 to 1) marks the delay invalid. A write of 1 while
``ENABLE`` is 1 does not enable the loop again.

A search that software requests while the delay is valid leaves
``DELAY_VALID`` and ``LOOP_DELAY`` as they are until a search is accepted,
which replaces them. Until then the searches repeat and nothing else runs.

Basis functions
~~~~~~~~~~~~~~~

Each lane normalises its feedback with a complex gain register (``FB_GAIN``,
16-bit Q2.14 parts) and builds the basis from the result::

    y[i]   = sat(rnd(f[i] * g, 12), 14)           (Q1.13, DAC units)
    a[i]   = rnd(yI^2 + yQ^2, 13)                  (|y|^2, Q.13)
    a2[i]  = rnd(a * a, 13)                        (|y|^4, Q.13)
    q1[i]  = y
    q3[i]  = rnd(y * a, 13)                        (y|y|^2)
    q5[i]  = rnd(y * a2, 13)                       (y|y|^4)

Basis index ``k = 3m + j`` is own tap ``m`` (``m < TAPS``) of order
``2j + 1``, taken from the lane's own ``y[i - m]`` (zero for ``i - m < 0``).
The last two indices, ``3*TAPS`` and ``3*TAPS + 1``, are the cross term of
orders 1 and 3, taken from the other lane's ``y[i]``. At ``TAPS = 1``::

    phi_0 = q1(y[i])    phi_1 = q3(y[i])    phi_2 = q5(y[i])
    phi_3 = q1(v[i])    phi_4 = q3(v[i])

At ``TAPS = 2`` the own tap 1 (``q1``, ``q3``, ``q5`` of ``y[i-1]``) takes
indices 3 to 5 and the cross term moves to 6 and 7.

Accumulation
~~~~~~~~~~~~

An accumulation window is captured with the stored delay ``D``. Each lane
forms its branch's entries, one complex product per ``clk_half`` cycle and
512 products per entry::

    R_jk = sat(sum over i of rnd(conj(phi_j[i]) * phi_k[i], 10), 32)   j <= k
    r_j  = sat(sum over i of rnd(conj(phi_j[i]) * u[i], 10), 32)

Entries are Q.16 sums over the window. Entry index ``e`` runs over the upper
triangle row by row, ``(0,0), (0,1), ... (0,K-1), (1,1), ... (K-1,K-1)``,
and then ``r_0`` to ``r_(K-1)``. Both lanes run in lockstep on the same
entry. Products follow each other without gaps, so a window takes exactly
``512 * entries`` cycles from its first product to its last (10,240 at
``TAPS = 1``), which ``ACC_CYCLES`` reports. Each finished entry is handed to
the solver, which stores it in the branch's covariance macro.

Each capture macro sees at most two reads in four ``clk_half`` cycles: the
lane's own output word, and the feedback word that serves both lanes.

Solver
~~~~~~

The solver is one unit in ``clk_qtr``. One arithmetic datapath serves both
branches, which take alternate cycles, and the results do not depend on that
order.
For each branch it checks the window, factors the loaded covariance by a
square-root-free Cholesky (LDL\ :sup:`H`) factorization, and solves for new
weights. All arithmetic below is integer.

Window check. When ``R_00`` (the own order-1 feedback power) is below
``POWER_MIN``, the branch's update is rejected. A muted branch therefore
keeps its last good weights.

Factorization, for ``j = 0 .. K-1``::

    A_jk = R_jk for j <= k,  A_kj = conj(R_jk),  A_jj = R_jj + DIAG_LOAD
    v_k  = (rnd(Re L_jk * d_k, 24), -rnd(Im L_jk * d_k, 24))   k < j, each sat 32
    t    = A_jj - sum over k < j of rnd(Re(L_jk * v_k), 24)
    reject the branch if t < max(PIVOT_FLOOR, 1)
    d_j  = usat(t, 32)
    for i > j:
        n_ij = A_ij - sum over k < j of rnd(L_ik * v_k, 24)
        L_ij = sat(div(n_ij * 2^24, d_j), 32)                    (Q.24)

``v_k`` is ``conj(L_jk) * d_k`` in Q.16. Sums are taken in full width before
the final rounding or saturation.

Substitution::

    z_i = sat(r_i - sum over k < i of rnd(L_ik * z_k, 24), 32)                 i = 0 .. K-1
    h_i = sat(div(z_i * 2^20, d_i), 32)
    w_i = sat(h_i - sum over k > i of rnd(conj(L_ki) * wn_k, 24), 24)         i = K-1 .. 0
    wn_i = w_i

The new weights ``wn`` are Q3.20 (24-bit parts). A rejected branch (power or
pivot) keeps its weights, counts the rejection in ``ERR_COUNT``, and still
rebuilds its idle page from them, so the joint swap still happens. An
accepted branch averages::

    w = w + rnd(wn - w, MU)

With ``R_00`` above ``POWER_MIN`` and the other branch muted, the cross
columns of ``A`` are zero except the load, so their pivots equal
``DIAG_LOAD``. ``PIVOT_FLOOR`` must lie below ``DIAG_LOAD`` for such a branch
to adapt, which the reset values do.

Weights reset to the bypass set: ``w_0 = (2^20, 0)`` and all others zero.
Software can read them at any time and write them while the loop is stopped
and ``STATUS.BUSY`` is low.

Table build
~~~~~~~~~~~

The tables hold the polynomials at the bin centres ``(2b + 1)/128`` of
``|x|^2``. For tap ``m`` and bin ``b``, with ``c = 2b + 1``::

    G_m(b) = sat(rnd(w_3m + rnd(w_(3m+1) * c, 7) + rnd(w_(3m+2) * c^2, 14), 6), 16)
    Gc(b)  = sat(rnd(w_3T + rnd(w_(3T+1) * c, 7), 6), 16)          (T = TAPS)

The build writes all 64 bins of the idle page of every table macro of both
branches. The idle page is page 1 when the state is page 0, and page 0
otherwise. Own words are written whole with ``{G1, G0}`` at address
``{idle page, b}`` (``G1`` zero at ``TAPS = 1``). Cross and tap-2 words are
written with the write mask set on the idle half only.

Sequence
~~~~~~~~

The solver also sequences the loop. Once enabled it runs:

#. Search. Arm a search capture, run the delay search, repeat until
   accepted.
#. Accumulate. Arm a capture with the stored delay and accumulate its
   entries. A search request, or a delay that is not valid, sends the loop
   back to step 1 first.
#. Update. Check, factor and solve each branch, average the weights and build
   the idle page of all tables, after a wait where the rules below ask for
   one.
#. Swap. At least one ``clk_qtr`` cycle after the last table write, request a
   swap to the idle page of both branches, and wait until it lands. Then go
   to step 2.

A search request made before a search's capture is armed is served by that
search. One made later runs another search after it.

Without a wait, the update from the last entry to the swap request takes at
most 4,096 ``clk_qtr`` cycles at ``TAPS = 1`` or 2, and at most 8,192 at
``TAPS = 3``.

The loop writes a freed page no sooner than 512 valid samples after the swap
that freed it, whether that swap was its own or a software swap. It also
builds only while no swap is pending. A software swap requested before the
loop was enabled can still be pending when the update ends. When the update
ends inside the hold after a swap or with a swap pending, the loop waits in
``STATUS.STATE`` 6 until the swap has landed and 512 valid samples have
passed since. It then builds the page that is idle after that landing, and
its own swap activates the page it built. Software cannot request a swap
while ``ENABLE`` is 1, so no swap lands during the loop's build.

Clearing ``CTRL.ENABLE`` stops the sequence at once, a wait in ``STATE`` 6
included. A build that the stop cuts short leaves the idle page partly
rebuilt. A capture already armed, and a search or accumulation that the
correlator has started, run to their end and their results are discarded.
``ACC_CYCLES`` then reports such an accumulation (512 x entries) while
``WINDOW_COUNT`` stays unchanged, and the first capture after the next
enabling waits until they have ended. A swap already requested still lands,
and ``STATUS.BUSY`` stays high until it has.

Software table build
~~~~~~~~~~~~~~~~~~~~

With the loop stopped and ``STATUS.BUSY`` low, software can write table
entries of the idle page, write weights, start a build of the idle page from
the weights, and request a swap to any state. The interface reference lists
the registers and the responses when these meet the loop.

Timing budget of one update
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software places captures and swaps with the alignment registers. The bounds
that it needs, in ``clk_smp`` cycles after the event named:

========================================= ==================================
step                                      bound
========================================= ==================================
search capture armed, after ``ENABLE``     at most 64
capture done, after the start sample       at most 512 + 32 + 64
search done, after capture done            at most 34,000
accumulation done, after capture done      at most 1,024 x entries + 256
swap request, after accumulation done      at most 16,384 (32,768 at
                                           ``TAPS = 3``)
next capture armed, after a swap lands     at most 64
========================================= ==================================

The first capture counts from the ``clk_qtr`` edge that performs the write
that sets ``ENABLE``, or from the end of a software build or of an operation that a stop
left running, whichever is later. The swap request counts from accumulation
done or from the 512th valid sample after the last swap to land, whichever is
later. That swap can be a software swap that was still pending when the
accumulation ended.

With ``ALIGN = 16``, ``CAP_OFFSET = 2048`` and ``SWAP_OFFSET = 65000``, one
update takes exactly one period of 65,536 samples at full valid rate and
``TAPS = 1``.

Memories
--------

================================ ====================== ====================== ===========================================
instance                         macro                  clocks                 use
================================ ====================== ====================== ===========================================
``u_tbl_own_a``, ``u_tbl_own_b`` ``fakeregfile_128x64`` read clk_smp,          ``{G1, G0}``, page in address bit 6
                                                        write clk_qtr
``u_tbl_cross_a``,               ``fakeregfile_64x64``  read clk_smp,          ``{Gc page 1, Gc page 0}``, paged by mask
``u_tbl_cross_b``                                       write clk_qtr
``u_cap_a``, ``u_cap_b``         ``fakeram_256x128``    clk_half               capture window of one branch
``u_cov_a``, ``u_cov_b``         ``fakeram7_128x64``    clk_qtr                entries, factor and vectors of one branch
================================ ====================== ====================== ===========================================

At ``TAPS = 3`` each branch adds a ``fakeregfile_64x64`` (``u_tbl_tap2_a``,
``u_tbl_tap2_b``). Each macro type has a wrapper in ``rtl/`` and a
behavioural model of the project's own in ``tb/models/``. The Liberty views
of these macros are typical only, so every timing figure through a macro is
an estimate and carries the 10% derate.

Macro behaviour
~~~~~~~~~~~~~~~

All macros read and write on the rising edge of their clock. Read data
changes only after a rising read clock with the read enable high, and holds
otherwise. A single-port macro's read data after a write cycle is undefined.

The two-clock register files write ``(old & ~mask) | (data & mask)`` on a
rising ``wclk`` with ``wen_in`` high. A read of a word on the same instant as
a write of that word returns the old value in the unmasked bits and unknown
values in the masked bits. The design never uses bits that a concurrent write
can disturb: own-table writes go to the idle page, whose words are never
used, and cross-table writes mask the idle half, which is never selected. In
bypass the sample path still reads page 0, which is then the idle page, and
the bypass forcing discards what it reads.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

========== ================================= =========== ==========================================
clock      source                            period      sinks
========== ================================= =========== ==========================================
clk_smp    port ``clk_smp``                  833.333 ps  sample path, port registers, pack
                                                         registers, table read ports, swap
clk_half   divide by 2 of clk_smp            1666.667 ps capture, correlator
clk_qtr    divide by 4 of clk_smp            3333.333 ps solver, covariance macros, table write
                                                         ports, qtr side of the register file
pclk       port ``pclk``, asynchronous       10 ns       APB side of the register file
========== ================================= =========== ==========================================

Both dividers are flip-flops clocked by ``clk_smp``. ``clk_half`` toggles on
every ``clk_smp`` rising edge. ``clk_qtr`` toggles on the ``clk_smp`` edges
where ``clk_half`` rises, so every ``clk_qtr`` rising edge coincides with a
``clk_half`` rising edge. In the SDC the generated clocks sit after the test
bypass muxes, ``clk_half`` with source edges 1, 3, 5 and ``clk_qtr`` with
1, 5, 9.

Paths among the three synchronous clocks are timed at one ``clk_smp`` cycle.
No multicycle path is used. A signal crossing from a slower to a faster
domain is a register output, held for the slower period. A signal crossing
from a faster to a slower domain is a level held for at least one period of
the slower clock, or a toggle. ``pclk`` meets ``clk_qtr`` only through the
register-file handshake.

Two clock gates (``dpd_clock_gate``, an ICG with its test enable on
``scan_en``) stop the correlator lanes (``clk_corr`` from ``clk_half``) and
the solver arithmetic (``clk_solve`` from ``clk_qtr``) while they are idle.
Their enables are registers of the ungated clock.

Resets
~~~~~~

``rst_n`` resets the three synchronous domains and the dividers. It is
asserted asynchronously and released by a two-flop synchronizer on
``clk_smp``. The dividers are held at zero while the synchronizer output is
low, so the divided clocks stop. The release then runs in order:

#. The synchronizer output rises on ``clk_smp`` edge ``E0``.
#. The dividers restart. ``clk_half`` and ``clk_qtr`` both rise on edge
   ``E0 + 1`` and ``clk_qtr`` again on ``E0 + 5``, so the divided domains
   have two edges in synchronous reset.
#. The core reset register clears on edge ``E0 + 8``. All three domains see
   it released on edge ``E0 + 9``, a ``clk_qtr`` rising edge.

The ``clk_qtr`` domain takes its reset from its own register
(``core_rst_qtr``), set with ``core_rst`` and cleared on the ``clk_qtr``
edge ``E0 + 5``, so that it shows every ``clk_qtr`` edge the value of
``core_rst`` while its fanout has a whole ``clk_qtr`` period. With one
register for all three domains, the reset tree to the qtr registers had one
``clk_smp`` period and missed setup by 74.4 ps at SS (run ``route_d``). The
phase simulation checks the two against each other at every ``clk_qtr``
edge.

The divider phase after reset is therefore always the same. The core reset
is a synchronous, active-high reset of all three domains. While ``rst_n`` is
low, transmit samples are ignored and the DAC outputs are zero from the first
``clk_smp`` edge. The port register holds zero samples in reset, so the
pipeline is flushed with zeros and bypass before the release.

``presetn`` resets the APB side of the register file only. It is asserted
asynchronously and released by a two-flop synchronizer on ``pclk``.

====================== ============ =========================================
reset                  minimum      what it clears
====================== ============ =========================================
``rst_n``              20 ns        sample path, page state, capture,
                                    correlator, solver, weights, qtr side of
                                    the register file and its handshake
``presetn``            20 ns        APB side of the register file and its
                                    handshake
====================== ============ =========================================

Both minimums are two ``pclk`` periods. A shorter ``rst_n`` pulse still
resets the core, because assertion is asynchronous and the release sequence
is clocked by ``clk_smp``. The minimum makes sure that the APB side sees the
core leave the ready state, so that it withdraws a request in flight.

Register-file handshake
~~~~~~~~~~~~~~~~~~~~~~~

Registers behind ``clk_qtr`` are reached through one four-phase level
handshake. The APB side holds address, write data and direction stable and
raises ``req``. The qtr side synchronizes ``req`` in two flops, performs the
access in one ``clk_qtr`` cycle, holds the read data and error flag, and
raises ``ack``. The APB side synchronizes ``ack`` in two flops, completes the
transfer and lowers ``req``. The qtr side then lowers ``ack``, and the APB
side waits for ``ack`` low before the next request.

After its own reset each side waits until it sees the other side's signal
low before it takes part again. So a request that was raised before
``rst_n`` is never performed after the release, and a request after
``presetn`` never meets a stale ``ack``.

The APB side also synchronizes the core's released state (``core ready``).
While core ready is low, an access to a qtr register completes at once with
``PSLVERR`` and no effect, and a transfer already waiting completes with
``PSLVERR`` and lowers ``req``. A write performed just before ``rst_n``
reaches the qtr side is undone by the reset itself in the registers, but
not in the table memories, which no reset clears. A ``TBL_DATA`` write, or
a table build cut short by ``rst_n``, can therefore leave its data in the
idle page although the transfer ends with ``PSLVERR``. The exact outcomes
are stated in the interface description (Where requests meet).

Modes
~~~~~

======= =========== ============ ======== ===========================================
mode    test_mode   scan_en      period   clocks
======= =========== ============ ======== ===========================================
func    0           0            833 ps   as above
shift   1           1            10 ns    clk_half, clk_qtr and pclk bypassed to the
                                          clk_smp pin
======= =========== ============ ======== ===========================================

In shift mode the reset synchronizers and dividers are held inactive by
``test_mode``, and every other flop is a scan flop without asynchronous
reset. There are 16 chains, stitched by location within each functional
clock domain, with ``scan_in[15:0]`` and ``scan_out[15:0]`` on the south
edge. No chain ends on a synchronizer's first stage.

Unit structure
--------------

============================== ========================= =======================================================
module                         clocks                    contents
============================== ========================= =======================================================
``dpd``                        all                       top, macro wrappers, wiring only
``dpd_datapath`` (x2)          clk_smp                   tx and DAC port registers, squarer, address and read
                                                         data registers, complex multiplies, sum, round, saturate
``dpd_swap``                   clk_smp                   valid counter, page state, swap and capture alignment
``dpd_capture``                clk_smp, clk_half         feedback port registers, packers, capture macro ports
``dpd_correlator``             clk_half, clk_corr        two lanes, delay search, basis and accumulation
``dpd_solver``                 clk_qtr, clk_solve        sequencer, covariance store, factor, solve, weights,
                                                         table build and writes, software table access
``dpd_apb``                    pclk, clk_qtr             APB slave, handshake, qtr register file
``dpd_clocks``                 clk_smp, pclk             dividers, bypass muxes, gates, reset synchronizers,
                                                         ordered release
``dpd_clock_mux``              any                       clock mux wrapper (kit cells)
``dpd_clock_gate``             any                       clock gate wrapper (ICG)
``dpd_sync``                   any                       two-flop synchronizer wrapper
``dpd_reset_sync``             any                       reset synchronizer wrapper (asynchronous assert)
``dpd_rf128x64``               clk_smp, clk_qtr          wrapper of ``fakeregfile_128x64``
``dpd_rf64x64``                clk_smp, clk_qtr          wrapper of ``fakeregfile_64x64``
``dpd_ram256x128``             clk_half                  wrapper of ``fakeram_256x128``
``dpd_ram128x64``              clk_qtr                   wrapper of ``fakeram7_128x64``
============================== ========================= =======================================================

The internal signals between units are listed in *Unit interfaces* at the
end of this document.

Floorplan
---------

The outline is a 1.2:1 rectangle at 54% starting utilization, counting
cells and macros over the core at the floorplan. The macros total 4,561 um².
With the synthesized cell area of the chosen size (about 12,100 um² after
placement) the core is about 194 by 161 um (run record *Placement of the
restructured RTL*).

* The north band holds the two sample lanes, branch A above branch B. Each
  lane runs from its tx port registers on the west edge to its DAC port
  registers on the east edge. The band is 72 um deep over the table block and
  steps down over the capture block, because the capture macros are 84 um
  tall. On the 161 um core the band over the capture block is about 75 um
  deep.
* The four table macros form a 2 by 2 block at about 20% of the width
  (x of about 35 um), wholly west of the capture block's halo. The own tables
  are the west column (R0, pins facing west toward the squarers and address
  registers). The cross tables are the east column (MY, pins facing east
  toward the multipliers). A's macros are in lane A and B's are mirrored
  below them in lane B. At least 110 um of lane remain east of the block for
  the six complex multipliers and the sum.
* The south band holds the learning loop. The capture macros stand against
  the south edge in the east part, near the feedback pins and the DAC end of
  the lanes, with a channel of at least 15 um at each pin edge. The
  correlator lies west of them, then the solver with the covariance macros
  against the south edge, and the APB block at the south-west beside its
  pins.
* ``clk_smp`` and ``rst_n`` enter on the east edge at the band boundary. The
  dividers and bypass muxes sit at that pin, beside the DAC and feedback port
  registers.
* Macros keep R0 or MY, so that their M4 pins stay horizontal. Every pin
  edge has a channel of at least 15 um, and the halos carry placement
  blockage.
* Signals route on M1 to M7. The grid has rails on M1 and M2, straps on M5
  and M6, and top straps on M7, M8 and M9, each joined to the next, whose
  M9 overlap with the chip grid feeds the block. The M7 straps are 0.544 um
  wide, under the 0.64 um width limit of that layer. Macro grids tie the
  macros' M4 supply pins from M5.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers, because the
top level matches neighbour clock trees to this block's insertion delay.

========================= ========== =========== =====================================
interface                 budget     left in     note
========================= ========== =========== =====================================
transmit in               330 ps     503 ps      west edge, one port register per bit
feedback in               540 ps     293 ps      east edge
DAC out                   540 ps     293 ps      east edge
APB                       5 ns       5 ns        south edge, pclk
========================= ========== =========== =====================================

The 293 ps left inside the block for the feedback and DAC ports, less the
25 ps of setup uncertainty and the register's own setup or clock-to-output,
leaves about 230 ps of wire and buffering, which pins those registers to the
east edge. The transmit registers have about 450 ps and can sit a little
inside the west edge.

Clock trees
~~~~~~~~~~~

Every register tree starts at one strong buffer beside the ``clk_smp`` pin.
The dividers, the next-state gate of ``clk_qtr`` and the three bypass muxes
sit beside that buffer and are clocked from it directly, not from a leaf of
the ``clk_smp`` tree, so that a divided tree starts as early as it can. A
strong buffer after each divided mux drives the trunk to its tree.

The macros' clock pins are taken off the clock nets while the trees are
built. The tree builder would otherwise give them a separate macro tree,
clocked well before the registers that they exchange data with. Each then
gets its own buffer beside the pin, on the net above the nearest leaf of its
own clock's register tree, so that it arrives with the leaf registers. No
register or macro clock pin may stay on a net that also drives tree
buffers: the tree step moves such a register to the nearest leaf of its own
tree and stops if one remains.

Registers of ``clk_smp`` exchange data with both divided clocks in one
``clk_smp`` cycle, so the three trees are balanced on their mean insertion
delay. Delay buffers go in at the root of whichever clock is early, and on
the ``clk_smp`` side they go behind the dividers so that the divided clocks
do not move with them. The targets, measured on the final layout at every
corner and mode, are:

============================================= =========
item                                          limit
============================================= =========
insertion delay, ``clk_smp``                  350 ps
insertion delay, ``clk_half`` and ``clk_qtr`` 420 ps
skew within each clock                        80 ps
latency difference at a crossing pair         40 ps
============================================= =========

A crossing pair is a launch and capture register where ``clk_smp`` meets
``clk_half`` or ``clk_qtr``. The insertion delay counts from the
``clk_smp`` pin, so that a divided clock's includes the divider.

Insertion budget
~~~~~~~~~~~~~~~~

The ``clk_smp`` pin sits on the east edge at the band boundary
(x = 196.5 um, y = 88.5 um), so the farthest register of the
196.6 x 164.5 um die lies about 280 um of wire away. The dividers, the
bypass muxes and the root and trunk drivers stand beside the pin. The
budget is the mean clock arrival at SS in ``func`` over each clock's
registers and macro clock pins, split by segment, each segment with the
wire that it drives. Its figures are those of the tree step of run
``clk-2`` (placement parasitics, clock wires estimated on M5).

=================================== ========= ========== =========
segment (ps)                        clk_smp   clk_half   clk_qtr
=================================== ========= ========== =========
port and root driver                32        32         32
divider flop and bypass mux                   88         86
trunk driver and trunk wire                   41         84
clock gate and branch balance                 26         10
root balance                        88
tree levels                         212       146        135
mean                                333       333        347
latest sink above the mean          30        27         37
insertion delay (latest sink)       363       360        384
limit                               350       420        420
=================================== ========= ========== =========

* ``clk_smp`` cannot come earlier than ``clk_half``. The crossing pairs
  hold its mean on the earlier divided clock's, and the root balance pads
  its own tree (about 245 ps) up to it. Its insertion delay is therefore the
  ``clk_half`` mean plus its own latest sink above the mean, which must stay
  under 17 ps.
* A tree level costs 27 to 37 ps of cell (BUFx12 SLVT) and under 5 ps of
  wire, except the level that crosses the die (up to 14 ps). A leaf buffer
  drives up to 30 sinks within 60 um.
* The divided clocks pay 120 to 130 ps ahead of their trees, half of it in
  the divider flop.
* The branch balance of a divided trunk must not push the gated branch past
  the free one. A buffer at a clock gate's pin adds about 46 ps, twice the
  step at a tree root, so gaps are counted in that step there.

Wire is 9 to 14% of the routed insertion delay. In the routed layout of
run ``release_1`` the leaf nets took M2 and M3 and the upper levels M4 and
M5, with hardly any M6 and no M7. The extraction rules give 30 ohm/um on M2
and M3, 18 to 19 ohm/um on M4 and M5 and 12 ohm/um on M6 and M7, against
the 19 ohm/um of the tree step's M5 estimate. The only wires that count are
the trunks from the east edge: ``clk_qtr`` runs 200 um to its tree (45 ps
routed, mostly on M4), ``clk_half`` 100 um (16 ps), the ``clk_smp`` balance
chain about 110 um (15 ps) and ``pclk`` 275 um (86 ps). Every other clock
net came within 1.0 to 1.5 times its bounding box and under 6 ps. The tree step's estimate lay 3 to 6% above the routed
and extracted figure in ``release_1`` (mean insertion 505.0 / 510.1 /
498.7 ps against 476.7 / 495.8 / 470.7 ps), so the budget holds at the
tree step with that margin.

Timing sign-off
~~~~~~~~~~~~~~~

The block is one level with no hardened partition, so flat timing is the
sign-off timing itself. It is checked in ``func`` and ``shift`` at the slow,
typical and fast corners with extracted parasitics, 5% derates on cells and
nets and 10% on the macros, which have a typical view only.

The ECO stage repairs hold to 3 ps in every mode and corner, timing the
nets that it changes on placement estimates, so the routed block can read
a little less. Run ``eco_leaf_2`` reads +2.3 ps at FF, on the capture
unit's write data into its macro. A margin for
flat top-level timing comes on top of that only where flat timing reads
hold or setup inside the block worse than the block alone. We measured
that loss on a trial top level built around the release 1.0 views, with a
top clock tree from its own ``clk_smp`` and ``pclk`` pins, balanced to the
published port-register arrival, and the neighbours' port registers of
every interface (run record *Trial integration of the predistorter
block*). Over the 300 worst endpoints of each mode and corner, flat timing
read no endpoint worse than the block alone, in hold or in setup. The
same trial on the views of run ``eco_leaf_2`` read the same (record *Trial
integration on the mended layout*). On release 1.0's views:

===== ====== ========== ========= ========== ===========
mode  corner hold alone hold flat flat loss  allowance
===== ====== ========== ========= ========== ===========
func  SS     +16.8 ps   +16.9 ps  0.0 ps     0
func  TT     +9.2 ps    +9.3 ps   0.0 ps     0
func  FF     +3.3 ps    +3.3 ps   0.0 ps     0
shift SS     +18.5 ps   +18.5 ps  0.0 ps     0
shift TT     +12.3 ps   +12.3 ps  0.0 ps     0
shift FF     +3.3 ps    +3.3 ps   0.0 ps     0
===== ====== ========== ========= ========== ===========

The top's tree adds 112 to 180 ps above the block's clock pin, and its
early and late delays differ by 15 to 22 ps under the derates. Common-path
pessimism removal gives exactly that difference back on every path that
starts and ends inside the block. The top drives the clock pin with about
half the slew of the ``BUFx2_ASAP7_75t_R`` that the block's constraints
assume, which speeds the launch and the capture tree alike, so it too
cancels. The flat allowance is therefore 0 ps in every mode and corner,
and the block keeps the hold that the ECO stage leaves. The 4 to 6 ps that other
blocks have lost in flat timing did not appear here under three
conditions, which the integration notes pass on to the top level: timing
with common-path pessimism removal, one corner a session, and both halves
of each boundary net joined. Without the pessimism removal, hold inside
the block read up to 40 ps worse, and with two corners in one session up
to 103 ps worse, which no block margin should absorb.

The paths across the boundary are where the top level and the block's
timing model differ. The models were written with the ``BUFx2`` slew on
the clock pins, so against a sharper top tree they read the output ports'
hold up to 9 ps too high at SS and 4 ps at FF, and the inputs' hold 1 to 7
ps too low. This is a property of the hand-off views, not of the layout,
and a hold margin inside the block cannot remove it.

Power grid
~~~~~~~~~~

The block is fed from the chip grid's bumps, which stand about 50 um apart
for each rail. Each bump lands on the nearest M9 strap of its rail, so the
supply sources are the points of the block's M9 straps (pitch 21.6 um,
alternating VDD and VSS) nearest to a 50 um grid: three rows at y = 30, 80
and 130 um, four VDD and five VSS straps across the 194 um width. The static
drop limit is 3% of the supply per rail at the slow corner, with 4 mW for
each table macro (``fakeregfile_128x64``, ``fakeregfile_64x64``) and 2 mW for
each other macro, 24 mW for the eight.

About 110 mA per rail enters at these points, 1.6 um squares on M9. The four
table macros draw about 13 mA each from a column at x = 40 to 57 um that no
VDD feed point lies over, so the worst drop is at the table macros and the
grid is sized for the path from the feed points to them:

===== ============================== ==========================================
layer straps (width, pitch)          sizing
===== ============================== ==========================================
M9    1.6 um, 21.6 um                fixed by the feed points
M8    2.0 um, 3.0 um                 the deck's widest, 1 um apart; five VDD
                                     and three VSS in every 25 um, with each
                                     bump row in the gap between a VSS and a
                                     VDD strap
M7    0.544 um, 2.7 um               signals hardly use M7
M6    0.288 um, 5.4 um               shared with signal routing
M5    0.12 um, 5.4 um                over the table macros 0.675 um, over the
                                     other macros 2.7 um
M1/M2 rails                          cell rows
===== ============================== ==========================================

The pitch is that of a VDD and VSS pair on every layer except M8, which
repeats a pattern of eight straps every 25 um.

* A feed point is a single square, so its current first spreads along one
  M9 strap until it meets M8. With M8 every 21.6 um, the VDD points of the
  row at y = 130 um met M8 5 um north and lost about 24 mV on M9 before it.
  Now each feed point overlaps an M8 strap of its own rail.
* M8 carries each point's current sideways toward the table column, and it
  sets most of what drop is left. It carries no signal, so its straps are as
  wide as the deck allows and as close as the deck allows for long M8 edges
  (1 um). A VSS feed point lies over the table column and no VDD one does,
  so five of every eight straps are VDD.
* The own and cross table columns abut. A 2 um grid halo on the shared edge
  cleared the M5 straps near it from both macros, so each table grid keeps
  its halo on the pin side only. The M5 straps stay 1 um clear of both
  macro edges.

On a copy of run ``route_j``'s routed layout with this grid built in
(database ``trial-m3``), the sign-off drop check gave 2.57% on VDD and 2.52%
on VSS at ``u_tbl_cross_a`` (run record *Power grid for the static drop*).
The first routed run with the grid, ``route_p``, gave 2.54% and 2.50% at the
same macro (run record *Routed run of the closure fixes*). Of the VDD drop, about 1.6 mV is along
the macro's own M4 bars, where the analysis attaches each macro's current at
one point.

Unit interfaces
---------------

These are the signals between units. ``core_rst`` is the synchronous
active-high reset of the three synchronous domains. A toggle signal carries
one event per change of level. All other multi-bit signals between domains
are held stable while the receiving side can use them.

dpd_clocks
~~~~~~~~~~

================= ====== ========= ==================================================
signal            dir    clock     meaning
================= ====== ========= ==================================================
clk_smp, pclk     in               port clocks
rst_n, presetn    in               port resets
test_mode         in               bypass dividers and pclk, hold reset synchronizers
scan_en           in               test enable of the clock gates
corr_clk_en       in     clk_half  enable of ``clk_corr``
solve_clk_en      in     clk_qtr   enable of ``clk_solve``
clk_half          out              divided clock after its bypass mux
clk_qtr           out              divided clock after its bypass mux
clk_apb           out              pclk after its bypass mux
clk_corr          out              gated clk_half
clk_solve         out              gated clk_qtr
core_rst          out    clk_smp   ordered-release core reset, high in reset
core_rst_qtr      out    clk_qtr   its copy for the clk_qtr domain
apb_rst           out    clk_apb   APB side reset, high in reset
================= ====== ========= ==================================================

Instance names: ``u_half_div`` and ``u_qtr_div`` (divider flops),
``u_half_mux``, ``u_qtr_mux`` and ``u_apb_mux`` (``dpd_clock_mux``),
``u_corr_gate`` and ``u_solve_gate`` (``dpd_clock_gate``), ``u_core_sync``
and ``u_apb_sync`` (``dpd_reset_sync``). Inside ``dpd_clock_mux`` the output
cell is ``u_mux`` with output pin ``Y``, where the SDC places the generated
clocks.

dpd_datapath
~~~~~~~~~~~~

================= ====== ========= ==================================================
signal            dir    clock     meaning
================= ====== ========= ==================================================
clk, rst          in     clk_smp   clk_smp and core_rst
tx_data[23:0]     in     port      own transmit port
tx_valid          in     port      transmit valid port
page_e2[1:0]      in     clk_smp   page state of the slot in stage e2 (0 bypass,
                                   1 page 0, 2 page 1), a register of dpd_swap
bin_e2[5:0]       out    clk_smp   own bin register at e2 (cross address of the other
                                   branch)
x_e2[23:0]        out    clk_smp   own sample at e2 (the other branch's ``v``)
v_e2[23:0]        in     clk_smp   the other branch's ``x_e2``
own_raddr[6:0]    out    clk_smp   own table read address register (e2)
own_rdata[63:0]   in               own table read data (valid in e3)
cross_rdata[63:0] in               cross table read data, address from the other
                                   branch's ``bin_e2``
tap2_rdata[63:0]  in               tap-2 table read data (TAPS = 3 only)
dac_data[27:0]    out    clk_smp   DAC port register (e10)
================= ====== ========= ==================================================

The read enables of the table macros are tied high.

dpd_swap
~~~~~~~~

=================== ====== ========= ================================================
signal              dir    clock     meaning
=================== ====== ========= ================================================
clk, rst            in     clk_smp
tx_valid            in     port      own e0 copy of the valid port
align_shift[4:0]    in     clk_qtr   ``ALIGN``
swap_offset[31:0]   in     clk_qtr   ``SWAP_OFFSET``
cap_offset[31:0]    in     clk_qtr   ``CAP_OFFSET``
swap_req            in     clk_qtr   toggle, one swap request per change
swap_target[1:0]    in     clk_qtr   target state, stable while a request is pending
swap_ack            out    clk_smp   toggle, equals ``swap_req`` once the swap landed
cap_req             in     clk_qtr   toggle, one capture start request per change
cap_ack             out    clk_smp   toggle, equals ``cap_req`` once the start is issued
cap_start           out    clk_smp   one-cycle pulse, aligned with the DAC port register
                                     holding ``u[0]`` of the window
page_e2[1:0]        out    clk_smp   page state of the slot in stage e2
page_state[1:0]     out    clk_smp   page state of the newest slot
sample_count[31:0]  out    clk_smp   valid-sample counter
swap_count[31:0]    out    clk_smp   swaps landed since reset
swap_sample[31:0]   out    clk_smp   number of the sample on which the last swap landed
=================== ====== ========= ================================================

dpd_capture
~~~~~~~~~~~

=================== ====== ========= ================================================
signal              dir    clock     meaning
=================== ====== ========= ================================================
clk_smp, clk_half   in
rst                 in     clk_smp   core_rst
fb_a_data[23:0]     in     port      feedback ports, registered here
fb_b_data[23:0]     in     port
dac_a[27:0]         in     clk_smp   DAC port registers of the datapaths
dac_b[27:0]         in     clk_smp
cap_start           in     clk_smp   from dpd_swap
cap_search          in     clk_qtr   1 for a search window (D = 0)
loop_delay[4:0]     in     clk_qtr   ``D`` for an accumulation window
cap_done            out    clk_half  toggle, once per window after its last word is
                                     written
rd_en, rd_addr[7:0] in     clk_half  correlator read, same address in both macros
rd_data_a[127:0]    out              read data of ``u_cap_a``, one cycle after ``rd_en``
rd_data_b[127:0]    out              read data of ``u_cap_b``
cap_a_*, cap_b_*    out/in clk_half  ports of the two ``dpd_ram256x128`` wrappers
=================== ====== ========= ================================================

dpd_correlator
~~~~~~~~~~~~~~

=================== ====== ========= ================================================
signal              dir    clock     meaning
=================== ====== ========= ================================================
clk, clk_corr       in               clk_half and gated clk_half
rst                 in     clk_half  core_rst
corr_clk_en         out    clk_half  gate enable
search_req          in     clk_qtr   toggle, start a delay search
acc_req             in     clk_qtr   toggle, start an accumulation
corr_ack            out    clk_half  toggle, equals the last request once finished
fb_gain_a[31:0]     in     clk_qtr   ``FB_GAIN_A``
fb_gain_b[31:0]     in     clk_qtr   ``FB_GAIN_B``
loop_delay[4:0]     in     clk_qtr   not needed for the arithmetic, kept for status
search_lag[4:0]     out    clk_half  ``Lhat``, stable after a search
search_peak[37:0]   out    clk_half  ``M(Lhat)``, stable after a search
entry_toggle        out    clk_half  toggle, a new entry is stable
entry_index[6:0]    out    clk_half  entry number ``e``
entry_a[63:0]       out    clk_half  ``{re[31:0], im[31:0]}`` of branch A
entry_b[63:0]       out    clk_half  same for branch B
acc_cycles[15:0]    out    clk_half  cycles of the last accumulation
rd_en, rd_addr[7:0] out    clk_half  to dpd_capture
rd_data_a/b[127:0]  in               from dpd_capture
=================== ====== ========= ================================================

Each entry stays stable until the next one, at least 500 ``clk_half``
cycles.

dpd_solver
~~~~~~~~~~

=================== ====== ========= ================================================
signal              dir    clock     meaning
=================== ====== ========= ================================================
clk, clk_solve      in               clk_qtr and gated clk_qtr
rst                 in     clk_qtr   core_rst_qtr
solve_clk_en        out    clk_qtr   gate enable
enable              in     clk_qtr   ``CTRL.ENABLE``
search_request      in     clk_qtr   one-cycle pulse from a write of ``CTRL.SEARCH``
mu[3:0], diag_load, in     clk_qtr   configuration registers (32 bits each but ``mu``)
pivot_floor,
power_min,
search_min
swap_req,           out    clk_qtr   to dpd_swap
swap_target[1:0]
swap_ack            in     clk_smp
page_state[1:0]     in     clk_smp
sample_count[31:0]  in     clk_smp
swap_sample[31:0]   in     clk_smp
cap_req             out    clk_qtr   to dpd_swap
cap_ack             in     clk_smp
cap_done            in     clk_half  from dpd_capture
cap_search          out    clk_qtr
loop_delay[4:0]     out    clk_qtr   stored delay
search_req,         out    clk_qtr   to dpd_correlator
acc_req
corr_ack            in     clk_half
search_lag,         in     clk_half
search_peak
entry_*             in     clk_half
tbl_*               out    clk_qtr   write ports of every table macro (wen, waddr,
                                     wdata, wmask)
cov_a_*, cov_b_*    out/in clk_qtr   ports of the two ``dpd_ram128x64`` wrappers
sw_req              in     clk_qtr   one-cycle access strobe from dpd_apb
sw_write            in     clk_qtr
sw_addr[11:0]       in     clk_qtr
sw_wdata[31:0]      in     clk_qtr
sw_rdata[31:0]      out              combinational response in the strobe cycle
sw_err              out              combinational response in the strobe cycle
busy                out    clk_qtr   ``STATUS.BUSY``
state[3:0]          out    clk_qtr   ``STATUS.STATE``
delay_valid         out    clk_qtr
search_peak_reg     out    clk_qtr   ``SEARCH_PEAK``
err_count_a/b[15:0] out    clk_qtr
err_clear_a/b       in     clk_qtr   one-cycle pulse from a write of ``ERR_COUNT_*``
reject[1:0]         out    clk_qtr   ``REJECT``
window_count[31:0]  out    clk_qtr
=================== ====== ========= ================================================

The solver answers ``SWAP_CMD``, ``BUILD_CMD``, ``TBL_ADDR``, ``TBL_DATA`` and
the weight registers through the ``sw_*`` port. Every other register lives in
``dpd_apb``.

dpd_apb
~~~~~~~

``dpd_apb`` takes the APB ports, ``clk_apb`` and ``apb_rst``, ``clk_qtr``,
``core_rst`` (to its synchronizer) and ``core_rst_qtr`` (as ``qtr_rst``, for
its qtr registers), drives the configuration signals above and the ``sw_*`` strobe,
and reads the status signals of the other units. ``ACC_CYCLES`` comes from
``dpd_correlator`` and the sample, swap and page figures from ``dpd_swap``.
