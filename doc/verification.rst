Verification plan
=================

The top-level testbench (``tb/dpd_tb.sv``) checks every DAC output of both
branches in every cycle against a scoreboard of the sample path, and checks
registers against expected values. The reference model (``model/``) decides
what to expect: it simulates the block bit for bit from the *Predistorter
specification*, including the learning loop, and writes one script per bench
run into ``tests/cases/``. The bench interprets the script, drives the ports,
closes the loop through a PA model, and ends with ``BENCH PASS`` when nothing
failed.

Test signal
-----------

Each branch has a 32-bit xorshift generator (``s ^= s << 13``,
``s ^= s >> 17``, ``s ^= s << 5``, on unsigned 32-bit values). On every valid
slot it steps twice, ``s1 = xs(s)`` and ``s2 = xs(s1)``, keeps ``s2``, and
forms::

    I = ((sx(s1[11:0]) + sx(s1[27:16])) * amp) >> 12
    Q = ((sx(s2[11:0]) + sx(s2[27:16])) * amp) >> 12

where ``sx`` reads 12 bits as two's complement, ``>>`` is an arithmetic
shift and ``amp`` (0 to 2047) is the branch's amplitude. The generator does
not step on an invalid slot, and the data ports then hold the last valid
sample. Before the stream starts, and after a stream stop, ``tx_valid`` and
the data ports are zero.

A gap pattern with period ``N`` and length ``G`` makes the last ``G`` slots
of every ``N`` invalid, counted from the slot at which the pattern is set.
``N = 0`` means every slot is valid, and ``G = N`` holds transmit idle until
the next pattern.

PA model
--------

Feedback is formed from the DAC outputs of both branches. For branch ``b``
with the other branch ``o``, the feedback register sees on edge
``k + 1 + D`` the value computed from the DAC ports after edge ``k``::

    p  = rnd(uI^2 + uQ^2, 13)
    t3 = rnd(u * p, 13)                       (each part)
    z  = rnd(c1 * u, 14) + rnd(c3 * t3, 14) + rnd(k * u_o, 14)
    f  = sat(rnd(z, 2), 12)

``u`` and ``u_o`` are the DAC samples (14-bit parts), and ``c1``, ``c3`` and
``k`` are complex Q2.14 coefficients of the branch. The operations are those
of the specification's notation. Before the first DAC output, and while the
DAC ports are zero, ``u = 0``. ``D`` (0 to 31) is the loop delay that the
search must find.

Scripts
-------

A script is a hex file of 32-bit words, read by ``$readmemh``. Each command
is a header word, ``[31:24]`` opcode and ``[23:0]`` the number of argument
words that follow. Slots are ``clk_smp`` cycles counted from the stream start
(slot 0 is the edge that loads the first streamed sample) and numbered again
from 0 after each core reset, at the first edge on which the core takes
samples. Commands run in order. A wait blocks the script, and the stream goes
on meanwhile. APB commands block the script until their transfer ends.

====== ===================== ================================================================
opcode command               arguments
====== ===================== ================================================================
0x01   ``SEED``              seed A, seed B (non-zero)
0x02   ``AMP``               amplitude A, amplitude B
0x03   ``GAPS``              period ``N``, length ``G``
0x04   ``PA``                ``D``, then ``c1``, ``c3``, ``k`` of A, then of B, each
                             ``{I[15:0], Q[15:0]}``
0x05   ``START``             none. Starts the stream on the next slot, which becomes slot 0
0x06   ``STOP``              none. Zero and invalid from the next slot on
0x10   ``WAIT_SLOT``         slot number. Waits until that slot has been loaded
0x11   ``WAIT_NS``           nanoseconds
0x20   ``WRITE``             address, data, expected ``PSLVERR`` (0 or 1)
0x21   ``READ``              address, expected data, mask, expected ``PSLVERR``. Fails when
                             ``(prdata & mask) != expected`` or the error flag differs. An
                             expected ``PSLVERR`` of 2 takes the core-ready rule below
0x22   ``POLL``              address, expected data, mask, timeout in slots. Reads until the
                             masked data matches. Fails on a timeout or ``PSLVERR``
0x23   ``FIGURE``            address, figure code (1 ``window_cycles``). Reads the register
                             and prints ``FIGURE NAME VALUE``
0x30   ``TABLE``             table code, page, then 64 gains ``{I, Q}`` by bin. Sets the
                             scoreboard's copy of that page. Codes: 0 own A ``G0``, 1 own A
                             ``G1``, 2 own B ``G0``, 3 own B ``G1``, 4 cross A, 5 cross B,
                             6 tap-2 A, 7 tap-2 B
0x31   ``SWAP``              sample number, target state. The scoreboard switches both
                             branches to the target from that valid sample on
0x40   ``CORE_RESET``        low slots, phase in ps. ``rst_n`` falls at the phase after the
                             edge of the current slot and rises at the same phase after the
                             edge ``low slots`` later. The phase is less than half a period
0x41   ``APB_RESET``         low ``pclk`` cycles, phase in ps after a ``pclk`` rising edge
0x42   ``WRITE_RESET``       address, data, delay in ps, low slots. Starts a write and, that
                             delay after the write's setup phase, asserts ``rst_n`` for that
                             many slots. The write must end with ``PSLVERR``
0x43   ``APB_CUT``           address, data, write (0 or 1), delay in ps, ``presetn`` low in ps,
                             ``rst_n`` low slots, expected ``PSLVERR``. Waits six idle
                             ``pclk`` cycles, starts the transfer, and that delay after its
                             setup edge pulls down ``presetn``, ``rst_n`` or both (0 leaves
                             one alone). A transfer that ends is checked against the
                             expected flag, where 2 takes the ``rst_n`` rule below. The next
                             APB command starts on the first ``pclk`` edge after the last
                             reset rises
0x50   ``LATENCY``           none. Measures the latency of each branch on the next non-zero
                             valid sample after zeros and prints ``FIGURE latency_a_cycles``
                             and ``FIGURE latency_b_cycles``
0xFF   ``END``               none
====== ===================== ================================================================

The bench places the ``clk_qtr`` rising edges from the release order of the
specification (``E0`` is the second ``clk_smp`` edge after ``rst_n`` rises,
``clk_qtr`` rises on ``E0 + 1`` and every fourth edge after it, and the core
reset clears on ``E0 + 8``), and judges two outcomes of *Where requests meet*
in the interface reference from them:

* Core-ready rule. A qtr access sees the core ready when the core reset
  cleared before the ``pclk`` edge that precedes its setup edge. It then
  completes normally, and otherwise with 0 and ``PSLVERR``.
* ``rst_n`` rule. A write whose transfer ``rst_n`` cuts is performed on the
  third ``clk_qtr`` rise after the request rises (two ``pclk`` edges after the
  setup edge), unless ``rst_n`` falls first. Its response is OKAY when a
  ``pclk`` edge lies between that ``clk_qtr`` rise and the fall of ``rst_n``,
  and ``PSLVERR`` otherwise.

Where two of these instants are equal the edges race, and the bench takes
either outcome and prints a note. The bench also fails when ``pready`` is high
after a ``pclk`` edge with ``presetn`` low.

After a core reset the scoreboard returns to bypass, zero history and sample
number 0, keeps its table copies (the macros are not reset), and expects
zero DAC outputs from the first edge after ``rst_n`` falls until the first
output of a sample taken after the release. The generator keeps stepping on
the valid slots of the reset period. A table entry that no ``TABLE`` command
has set is unknown, and an expected output that needs it fails the run.

Runs
----

============================ ========================================================================
run (``+test=``)             what it shows
============================ ========================================================================
``workload``                 Sustained traffic at full valid rate with the loop on for three
                             windows and two swaps. Prints the latency and ``window_cycles``
                             figures and gives the activity for power.
``delays``                   Loop delays 0, 1 and 31 in turn, odd and even, each found by a
                             requested search on aligned windows and followed by an update (R1).
                             A repeated search measures from aligned packers (case S2).
``first_swap``               The first swap after reset from random macro contents. Every output
                             is checked, so no output may use an unwritten page (R2).
``phases``                   Software swaps with ``ALIGN = 2`` and offsets 0 to 3, so a swap lands
                             in each of the four ``clk_qtr`` phases, both branches on one sample
                             (R3).
``core_reset``               ``rst_n`` alone in mid-traffic at its minimum length, from a random
                             point, in each cycle of a ``clk_qtr`` period, and in each step of a
                             register-file write (R4, S4). Then ``rst_n`` at 20 ns in each
                             ``pclk`` cycle of a write and its return to idle, at pseudo-random
                             phases, and in 1 ns steps from 24.5 to 33.5 ns, where the write
                             ends with ``PSLVERR`` unperformed, with ``PSLVERR`` performed, or
                             OKAY. A qtr read starts on the first ``pclk`` cycle after each
                             release and is judged by the core-ready rule, and every written
                             register then reads its reset value. Last, ``TBL_DATA`` writes
                             that ``rst_n`` meets at 45 ns (OKAY), 28.8 ns (performed, with
                             ``PSLVERR``) and 5 ns (not performed), which a swap to page 0
                             shows through the gains kept in the macro.
``apb_reset``                ``presetn`` alone between transfers, and both resets together. Then
                             ``presetn`` at 20 ns in each ``pclk`` cycle of a write and its
                             return to idle (14 cycles, pseudo-random phases) and of two reads,
                             each followed on the first ``pclk`` cycle after the release by a
                             read that shows whether the write was performed. Then both resets
                             at 20 ns, falling together in each of 12 ``pclk`` cycles of a
                             write, with an ``ID`` read on the first cycle after the release
                             and the register at its reset value once the core is ready.
``muted``                    Branch B muted for several windows while A adapts and both keep
                             swapping, then A muted with the loop on, which must keep A's weights
                             (R5, S1). A last search runs with A silent in bypass, where lane A's
                             sums are exactly zero, so ``SEARCH_PEAK`` is B's alone to the bit.
``no_signal``                The loop enabled before traffic. The search repeats until a window
                             has signal (S3).
``gaps``                     Invalid slots in the stream, entering as zero samples (S5).
``registers``                The register map, reset values, error responses and refused writes.
``saturation``               Software tables at full scale, so the output saturates in both
                             directions.
``build``                    Software weights, builds and swaps, checking the table build against
                             the model. Then a swap with ``ALIGN = 0`` and the loop never enabled,
                             with transmit idle (``G = N``) from 100 samples after the landing.
                             Within the hold ``STATUS`` reads idle, and ``TBL_DATA`` and a build
                             are taken. A swap to page 1 is taken and stays pending, which holds
                             ``BUSY`` and refuses a further ``TBL_DATA``. Both pages now hold
                             tables of the same weights. ``ALIGN`` and ``SWAP_OFFSET`` writes move
                             that swap ahead, transmit resumes, and the loop is enabled with the
                             swap still pending. Further writes move it past the loop's update,
                             which waits in state 6 for the landing and the hold after it, then
                             builds page 0 and swaps to it. Every output after that swap comes
                             from the loop's new weights. Last, transmit stops 200 samples after
                             the loop's next swap and ``ENABLE`` is cleared, both within its hold.
                             ``STATUS`` reads idle at once, and a weight, ``TBL_DATA``,
                             ``BUILD_CMD`` and ``SWAP_CMD`` write are taken. The swap stays
                             pending, which again holds ``BUSY`` and refuses ``TBL_DATA``.
============================ ========================================================================

Where requests meet
-------------------

Each outcome that *Where requests meet* in the interface reference states is
checked as follows:

========================================== ==============================================================
outcome                                    check
========================================== ==============================================================
refused writes, ``TBL_ADDR`` and ``BIN``   ``registers``, ``saturation``
page 0 read in bypass during a build       every DAC output of the runs that build in bypass with traffic
                                           (``core_reset``, ``apb_reset``, ``phases``, ``saturation``,
                                           ``build``, and the loop's first build in ``workload``,
                                           ``first_swap``, ``delays``, ``gaps``). The macro models make
                                           a same-edge collision unknown, and a counting copy of them
                                           found 1 to 5 collisions per macro in each of the six runs
                                           tried
idle page writes in page 0 and page 1      every DAC output of ``phases``, ``build``, ``saturation``
                                           and the learning runs
swap landing on one sample, ``ENABLE``     ``phases`` (one sample, offsets), ``muted`` and ``registers``
cleared, ``ALIGN`` and offsets             (``ENABLE`` cleared), ``delays`` (``SEARCH`` with ``ENABLE``)
software access within the hold after a    ``build``, after a software swap and after a loop swap, with
swap, ``ENABLE`` cleared within it         transmit idle so that the hold never ends
an update that meets a pending software    ``build``, which also moves the pending swap by ``SWAP_OFFSET``
swap                                       and ``ALIGN`` and across an idle stretch of transmit
``rst_n`` during a write, core-ready rule  ``core_reset`` (``APB_CUT``, rules in *Scripts*)
register and ``TBL_DATA`` after ``rst_n``  ``core_reset``, all three outcomes for ``TBL_DATA``
``presetn`` during a transfer, first       ``apb_reset``, and the ``pready`` check in every run
transfer after it, both resets
========================================== ==============================================================

Not checked by the bench: a build stopped by ``rst_n``, an ``ERR_COUNT`` write in the cycle of a rejection, a weight read
in the cycle of an update, a counter read while it counts,
``CTRL.SEARCH`` written while the loop is
stopped, ``ENABLE`` cleared after the loop has requested a swap, and the
exact ``STATUS`` fields at a landing, which the scripts mask.

R1 to R8 are the plan review's cases and S1 to S5 those of the second
review (*Design review*).

Own scripts
-----------

* The phase simulation (``make phase``) runs the RTL in Icarus with probes
  on the dividers. After every reset both dividers start in the same phase,
  every ``clk_qtr`` rise meets a ``clk_half`` rise, and a swap placed in each
  of the four ``clk_qtr`` phases switches both branches on the same sample.
* The four-state simulation (``make xcheck``) runs the RTL in Icarus from
  unknown flops and memories, and fails if any control output (``pready``,
  ``pslverr``, ``scan_out``) or any DAC bit is unknown after the reset.
* The solver proof (``make solver-proof``) binds invariants into
  ``dpd_solver`` at ``TAPS = 1`` and proves them by k-induction from reset.
  The accumulation state never holds an invalid delay, and no software table
  write reaches a branch as ``G1``, so an own-table write never carries the
  ``G1`` mask. The hold state is only reached with a valid delay, so it
  follows an update. Its self-tests run the same proof at ``TAPS = 2`` and
  with ``delay_valid`` cut free, and both must fail.

  The same target proves the request order between the solver and the
  correlator. The correlator does not clear its stage flags when an
  operation starts, so a search that started in the ``clk_half`` cycle
  after an accumulation ended would end on that accumulation's done flag.
  A second task on ``dpd_solver`` shows that a correlator request goes out
  only while ``corr_ack_q`` matches the requests, and only after a capture
  that finished after the last ``corr_ack``, given that the correlator and
  the capture acknowledge only outstanding requests. It also shows that a
  capture is armed only while the correlator and the capture unit are idle,
  so a new window never overwrites one that the correlator still reads. A proof on
  ``dpd_correlator`` (``tests/formal/correlator.sby``) takes that order as
  its environment, with ``clk_qtr`` rising on every other ``clk_half``
  edge, and shows that every search or accumulation starts with all stage
  flags clear. Its self-test lets the solver act on ``corr_ack`` in the
  cycle it changes, and fails one cycle after an accumulation ends. The
  solver self-test cuts ``corr_busy`` free and fails when a capture is
  armed while the correlator is busy.

  The order task also shows that the loop's own build never runs while a
  swap is pending, given that the swap unit acknowledges only an outstanding
  request, so no swap lands while the loop writes a table. Its self-test
  cuts the build wait and the end of the solve program free, and a bounded
  check fails at step 37.
* The scan shift simulation (``make scan-shift``) writes the netlist of a
  layout, traces each of the 16 chains from ``scan_in`` to ``scan_out``
  through the SI pins, and shifts a pseudo-random pattern through all of
  them in Verilator at 10 ns on ``clk_smp``, with ``test_mode`` and
  ``scan_en`` high and both resets held. Every chain must return the
  pattern after its traced length and polarity, and every scan flop must be
  on a chain. Its self-test cuts one SI pin in a copy of the database.
* The clock report (``make clock-report``) measures each clock's insertion
  delay and skew, and lists every register pair where ``clk_smp`` meets a
  divided clock with both latencies, in one session for each mode and corner
  (*Clock trees* in the specification). Its self-test feeds one leaf buffer
  of the ``clk_smp`` tree straight from the pin.
* The SLVT share check (``make slvt-share``) counts SLVT cells among the
  standard cells of a layout, against 35%. Its self-test moves every cell to
  SLVT.

``make signoff`` rebuilds the layout, runs the sign-off command and all of
these scripts with ``check-floorplan`` on the final database, and ends with
their verdicts.
