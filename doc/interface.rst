Predistorter interface
======================

This is what is seen at the block's ports and registers. The function behind
them is in the *Predistorter specification*.

Ports
-----

================================ ===== ===== ========= ================================================
port                             dir   edge  clock     meaning
================================ ===== ===== ========= ================================================
``clk_smp``                      in    east            sample clock, 1.2 GHz (100 MHz in shift mode)
``rst_n``                        in    east  async     core reset, low active, minimum 20 ns
``tx_a_data[23:0]``              in    west  clk_smp   branch A transmit sample ``{I, Q}``, 12-bit parts
``tx_b_data[23:0]``              in    west  clk_smp   branch B transmit sample
``tx_valid``                     in    west  clk_smp   both transmit samples are valid
``dac_a_data[27:0]``             out   east  clk_smp   branch A DAC sample ``{I, Q}``, 14-bit parts
``dac_b_data[27:0]``             out   east  clk_smp   branch B DAC sample
``fb_a_data[23:0]``              in    east  clk_smp   branch A feedback ADC sample ``{I, Q}``, 12-bit
``fb_b_data[23:0]``              in    east  clk_smp   branch B feedback ADC sample
``pclk``                         in    south           APB clock, 100 MHz, asynchronous to clk_smp
``presetn``                      in    south async     APB reset, low active, minimum 20 ns
``psel``, ``penable``,           in    south pclk      APB3 request
``pwrite``, ``paddr[11:0]``,
``pwdata[31:0]``
``prdata[31:0]``, ``pready``,    out   south pclk      APB3 response
``pslverr``
``test_mode``                    in    south static    1 in shift mode
``scan_en``                      in    south clk_smp   scan shift enable
``scan_in[15:0]``                in    south clk_smp   scan chain inputs (shift mode)
``scan_out[15:0]``               out   south clk_smp   scan chain outputs (shift mode)
================================ ===== ===== ========= ================================================

All samples are two's complement. Budgets count from the mean clock arrival
at the port registers: transmit in 330 ps, feedback in 540 ps, DAC out
540 ps and APB 5 ns each way. Port drivers are ``BUFx2_ASAP7_75t_R`` and
output loads 4 fF.

Sample ports
~~~~~~~~~~~~

A transmit pair is taken on every rising ``clk_smp`` edge. With ``tx_valid``
low the slot is a zero sample in both branches, whatever the data ports
carry. A sample taken on edge ``k`` drives the DAC ports after edge
``k + 10``, in both branches. The DAC ports change only after rising edges.

While ``rst_n`` is low, and until the core reset is released 9 ``clk_smp``
cycles after ``rst_n`` rises (plus the synchronizer's two), transmit samples
are ignored and the DAC ports are zero. The first output after the release
that can be non-zero is that of the first sample taken after it.

The feedback ports are taken on every rising ``clk_smp`` edge. Only capture
windows use them.

APB
---

The slave follows APB3. Addresses are byte addresses of 32-bit registers, and
``paddr[1:0]`` is ignored. The slave starts a transfer from ``psel`` in the
setup phase and does not read ``penable``; the access phase that an APB3
master follows with is served by ``pready``. The two local registers answer with no wait
state. Every other register is behind ``clk_qtr`` and answers after the
handshake, about 6 to 10 ``pclk`` cycles, with ``pready`` low meanwhile.

Responses:

* A read of an unmapped address returns 0 with ``PSLVERR``. A write to it
  has no effect and returns ``PSLVERR``.
* A write to a read-only register has no effect and returns ``PSLVERR``. A
  read of a write-only register returns 0 with no error.
* Any access to a qtr register while the core is in reset (``CORE_STATUS``
  bit 0 low) returns 0 with ``PSLVERR`` and has no effect. A transfer that
  is waiting for the handshake when ``rst_n`` is asserted ends as *Resets
  and transfers* below gives.
* A write that the table rules below refuse has no effect and returns
  ``PSLVERR``.

Registers
~~~~~~~~~

``K = 3*TAPS + 2``. Reset values are those after ``presetn`` for the local
registers and after ``rst_n`` for the others.

======= ================= ==== ============ ==================================================================
offset  name              type reset        fields
======= ================= ==== ============ ==================================================================
0x000   ``ID``            RO   0x44500001   [31:16] 0x4450, [3:0] ``TAPS``
0x004   ``CORE_STATUS``   RO   0            [0] core ready, as seen through the pclk synchronizer
0x010   ``CTRL``          RW   0            [0] ``ENABLE`` loop on. [1] ``SEARCH`` write 1 to request a delay
                                            search, reads 0
0x014   ``STATUS``        RO   0            [1:0] ``PAGE`` state of the newest sample (0 bypass, 1 page 0,
                                            2 page 1). [2] ``SWAP_PENDING``. [3] ``BUSY``. [4]
                                            ``DELAY_VALID``. [12:8] ``LOOP_DELAY``. [19:16] ``STATE``
0x018   ``ALIGN``         RW   16           [4:0] alignment period ``2^ALIGN`` valid samples
0x01C   ``SWAP_OFFSET``   RW   0            swap alignment offset
0x020   ``CAP_OFFSET``    RW   0            capture alignment offset
0x024   ``SWAP_CMD``      WO                [1:0] target (0 bypass, 1 page 0, 2 page 1), write requests a swap
0x028   ``BUILD_CMD``     WO                any write builds the idle page of every table from the weights
0x02C   ``TBL_ADDR``      RW   0            [5:0] ``BIN``. [7:6] ``TABLE`` (0 own A, 1 own B, 2 cross A,
                                            3 cross B). [9:8] ``TERM`` (own: 0 ``G0``, 1 ``G1``, 2 ``G2``;
                                            cross: 0)
0x030   ``TBL_DATA``      WO                ``{I[15:0], Q[15:0]}`` of one gain, written to the idle page
0x034   ``SEARCH_MIN``    RW   0x00010000   search acceptance threshold on ``M >> 8``, unsigned
0x038   ``MU``            RW   2            [3:0] averaging shift
0x03C   ``DIAG_LOAD``     RW   0x00000400   diagonal load, unsigned Q.16
0x040   ``PIVOT_FLOOR``   RW   0x00000100   smallest accepted pivot, unsigned Q.16
0x044   ``POWER_MIN``     RW   0x00001000   smallest accepted own order-1 feedback power ``R_00``,
                                            unsigned Q.16
0x048   ``FB_GAIN_A``     RW   0x40000000   ``{I, Q}`` feedback normalisation gain of branch A, Q2.14
0x04C   ``FB_GAIN_B``     RW   0x40000000   same for branch B
0x050   ``ERR_COUNT_A``   RW   0            [15:0] rejected updates of branch A, saturating. A write clears
0x054   ``ERR_COUNT_B``   RW   0            same for branch B
0x058   ``WINDOW_COUNT``  RO   0            accumulation windows completed
0x05C   ``ACC_CYCLES``    RO   0            [15:0] clk_half cycles of the last accumulation, first product to
                                            last
0x060   ``SAMPLE_COUNT``  RO   0            valid-sample counter
0x064   ``SWAP_COUNT``    RO   0            swaps landed
0x068   ``SWAP_SAMPLE``   RO   0            number of the sample on which the last swap landed
0x06C   ``SEARCH_PEAK``   RO   0            ``M(Lhat) >> 8`` of the last search, saturated
0x070   ``REJECT``        RO   0            [0] last update of A rejected. [1] same for B
0x100   ``WEIGHT_A_I[k]`` RW   see below    [23:0] real part of weight ``k`` of branch A, Q3.20, at
                                            0x100 + 8k, read sign-extended
0x104   ``WEIGHT_A_Q[k]`` RW   0            imaginary part, at 0x104 + 8k
0x180   ``WEIGHT_B_I[k]`` RW   see below    branch B, at 0x180 + 8k
0x184   ``WEIGHT_B_Q[k]`` RW   0            at 0x184 + 8k
======= ================= ==== ============ ==================================================================

Weights exist for ``k < K``, and the addresses of higher ``k`` are unmapped.
``WEIGHT_*_I[0]`` resets to 0x100000 (unity) and every other weight to 0.

``STATUS.STATE`` codes: 0 idle, 1 search, 2 accumulate, 3 update, 4 build, 5
swap, 6 the loop's wait before a build (the hold after a swap, or a pending
swap). State 6 occurs only while the loop is enabled. ``BUSY`` is high when
the state is not idle or a swap is pending. A pending software swap leaves
``STATE`` at 0 with ``SWAP_PENDING`` 1, ``STATE`` stays 0 after it lands, and
a software build shows 4.

Where requests meet
-------------------

Loop and software
~~~~~~~~~~~~~~~~~

* Software table writes (``TBL_DATA``), builds (``BUILD_CMD``), swaps
  (``SWAP_CMD``) and weight writes are refused while ``CTRL.ENABLE`` is 1 or
  ``STATUS.BUSY`` is 1. ``BUSY`` is high during every build and while a swap
  is pending. A software build runs to its end even if ``ENABLE`` is set
  meanwhile, and the loop starts after it. The loop builds only while no swap
  is pending and waits in ``STATE`` 6 for a software swap requested before it
  was enabled. The loop's own builds and software's therefore never overlap,
  and a software swap never meets a table write. Software waits for ``BUSY``
  low after a build before it requests the swap.
* ``SWAP_CMD`` with target 3 is refused. A ``TBL_ADDR`` whose ``TABLE`` and
  ``TERM`` do not name an existing table is accepted, but a ``TBL_DATA`` write
  to it is refused.
* ``TBL_DATA`` writes the gain at ``BIN`` of the idle page and then
  increments ``BIN`` (63 wraps to 0). Own-table ``G0`` and ``G1`` are written
  by mask, so each write changes one 32-bit half.
* A weight read returns the value before or after a solver update, never a
  mix of the two, because each weight part changes in one ``clk_qtr`` cycle.
  The real and imaginary parts are read in two accesses, so read them with
  ``BUSY`` low for a consistent pair.
* A swap request lands on one sample for both branches. A second request is
  not issued before the first has landed.
* Writing ``CTRL.ENABLE`` to 0 stops the loop at once, a wait in ``STATE`` 6
  included. A swap already requested still lands. With ``ENABLE`` at 0, no
  swap pending and no software build running, ``STATE`` and ``BUSY`` read 0,
  also within 512 valid samples of a swap, so the software writes above are
  accepted then. ``CTRL.SEARCH`` with the loop stopped is remembered and
  served when the loop starts, which runs a search anyway.
* A write of ``SEARCH_MIN`` or ``POWER_MIN`` while the loop runs applies from
  the next search or accumulation window, and the one in progress may use
  either value. ``MU``, ``DIAG_LOAD`` and ``PIVOT_FLOOR`` are read at every
  step of an update, and ``FB_GAIN_A`` and ``FB_GAIN_B`` at every product of
  an accumulation. A write of one of these applies from the next update or
  window, and the one in progress can use the old value for some steps and
  the new value for the rest.
* ``ALIGN``, ``SWAP_OFFSET`` and ``CAP_OFFSET`` are read by ``clk_smp`` at
  every sample, from ``clk_smp`` copies that follow them one cycle later,
  and the registered alignment flags follow the copies one cycle later
  again. Changing them while a swap or capture is pending moves it.
* A write of ``ERR_COUNT_A`` or ``ERR_COUNT_B`` in the ``clk_qtr`` cycle in
  which the solver counts a rejection of that branch clears the count, and
  that rejection is not counted.
* A ``STATUS`` read that meets a swap landing returns each of ``PAGE``,
  ``SWAP_PENDING`` and ``BUSY`` from before or after it, and the order is
  free. ``BUSY`` follows the landing by up to two ``clk_qtr`` cycles, so it
  can read 1 with ``STATE`` 0 and ``SWAP_PENDING`` 0.
* ``SAMPLE_COUNT``, ``SWAP_COUNT``, ``SWAP_SAMPLE`` and ``WINDOW_COUNT``
  return their value at the ``clk_qtr`` edge that performs the read, never a
  mix of two values, because their clocks are synchronous to ``clk_qtr``.
  ``SAMPLE_COUNT`` then counts the valid samples that the transmit port
  register took on the ``clk_smp`` edges before that edge.

Gain tables
~~~~~~~~~~~

The sample path reads one word of every table in every ``clk_smp`` cycle,
and a build or ``TBL_DATA`` writes the idle page in ``clk_qtr``. A read of a
word on the same edge as its write returns unknown values in the written
bits. The outcomes are:

============================ ==================================== ==========================================
state of the newest sample   words the sample path reads          outcome of a write to the idle page
============================ ==================================== ==========================================
bypass                       page 0 of every table, which is the  the read data is discarded, because the
                             idle page                            bypass forcing replaces every gain, so the
                                                                  DAC output is exactly the bypass output
page 0                       own page 0, and the page 0 half of   own writes go to page 1 addresses, and
                             cross and tap-2 words                cross and tap-2 writes mask the page 1
                                                                  half, which the sample path never selects
page 1                       own page 1, and the page 1 half of   the mirror image of page 0
                             cross and tap-2 words
============================ ==================================== ==========================================

After a swap the loop leaves the freed page alone for 512 valid samples.
Software may write it as soon as ``BUSY`` is low. The samples in flight
finish their table reads within 4 ``clk_smp`` cycles of the landing. A
software write is accepted two ``clk_qtr`` cycles after the landing at the
earliest, and lands at least 26.7 ns after its setup edge, so it cannot
disturb them.

Resets and transfers
~~~~~~~~~~~~~~~~~~~~

The slave takes a transfer one ``pclk`` edge after its setup edge (the
take edge). A register-file transfer raises its request on the next
``pclk`` edge, when the handshake is idle, and the qtr side performs it on
the third ``clk_qtr`` rise after that, between 26.7 and 30 ns after the
setup edge at 100 MHz. The core is seen ready through two ``pclk`` flops, so
``CORE_STATUS`` bit 0 rises on the second ``pclk`` edge after the core reset
register clears (edge ``E0 + 8`` of the release order in the *Predistorter
specification*) and falls on the second ``pclk`` edge after ``rst_n`` falls.
The times below assume that the handshake was idle at the setup edge.

================================== ==============================================================
event                              outcome
================================== ==============================================================
qtr access taken while the core is ends at once with 0 and ``PSLVERR`` and has no effect. The core
seen in reset                      is seen ready at the take edge when its reset ended before the
                                   ``pclk`` edge that precedes the setup edge
``rst_n`` falls before the qtr     the access is not performed, and the transfer ends with 0 and
side performs a read or write      ``PSLVERR`` once the core is seen in reset
``rst_n`` falls after the qtr side the access is performed. The transfer ends OKAY when a ``pclk``
performs a read or write           edge lies between the ``clk_qtr`` rise that performed it and the
                                   fall of ``rst_n``, that is when ``rst_n`` falls after the third
                                   ``pclk`` edge after the setup edge, and otherwise with 0 and
                                   ``PSLVERR``. A read that ends OKAY returns its data
register written just before       holds its reset value after the release, whatever the response
``rst_n``
``TBL_DATA`` written just before   a performed write keeps its gain in the idle page, whatever the
``rst_n``                          response, because the table macros are not reset. A build that
                                   ``rst_n`` stops leaves the idle page partly rebuilt. Software
                                   must rebuild the page after a core reset before it swaps to it
``presetn`` falls during a         no response is given. ``pready`` is cleared on the first
transfer                           ``pclk`` edge of ``presetn``, so a ``pready`` already high when
                                   ``presetn`` falls stays high until that edge, and the master
                                   must ignore it
``presetn`` falls during a write   the write is performed whole when the request had risen, which
                                   is the second ``pclk`` edge after the setup edge, and otherwise
                                   not at all
first transfer after ``presetn``   its setup phase may start on the first ``pclk`` edge after
                                   ``presetn`` rises. The slave leaves reset two edges later, takes
                                   the transfer in its access phase, and serves it normally, a
                                   qtr access once the qtr side has dropped its acknowledge
both resets together               each acts as above, and the qtr registers hold their reset
                                   values
================================== ==============================================================

The sample path takes no samples while ``rst_n`` is low and until the release
(*Sample ports*), and the first sample taken after it is processed normally.
