Sequencer hold and pending swap (bench, after release 1.0)
==========================================================

Two faults of the learning-loop sequencer in ``dpd_solver`` were reported
against release 1.0, each with a register sequence that shows it. We wrote
each sequence as a scenario of the ``build`` bench run, ran it on the
sequencer of release 1.0 and on the mended one, and proved the second
mend on the solver alone.

Faults
------

* The 512-sample hold after a swap kept ``STATUS.BUSY`` high and put the
  idle state into ``STATE`` 6, also after a software swap and after
  ``CTRL.ENABLE`` was cleared. With transmit idle, software was refused
  every table write, build, swap and weight write until traffic resumed.
  The hold only guards the loop's own rebuild of the freed page, since
  samples in flight finish their reads within 4 cycles.
* The loop's update went to the build without waiting for a pending
  software swap (one requested before the loop was enabled). It built the
  page that the pending swap was about to activate, and its own swap then
  activated the other page, so the loop's new weights never reached the
  sample path.

Mend
----

A stop now goes straight to idle, ``BUSY`` is the state or a pending swap,
and ``STATE`` 6 is entered only from the update. The update waits in
``STATE`` 6 while the hold runs or a swap is pending (commits 5a7fb12 and
8d56a5f). The solver proof gains ``build_no_swap``: the loop's build never
runs with a swap pending, given that the swap unit acknowledges only an
outstanding request.

Bench
-----

The ``build`` run (``+test=build``) gains three scenarios after its
software builds and swaps: a swap landing with the loop never enabled and
transmit idle, the loop enabled while a software swap is pending, and a
stop after the loop's swap with transmit idle. Release 1.0's sequencer
against the mended one::

    ERROR at 58593271 ps: READ 0x014 at word 1780: data 0x00060009 PSLVERR 0,
      expected 0x00000001 under mask 0x000f1f1f PSLVERR 0
    ERROR at 58733271 ps: WRITE 0x030 = 0x0148ff5c at word 1789: PSLVERR 1, expected 0
    ERROR at 134573271 ps: READ 0x014 at word 2289: data 0x00020619 PSLVERR 0,
      expected 0x0006061d under mask 0x000f1f1f PSLVERR 0

=============================== ============================= ==========================
scenario                        release 1.0 sequencer         mended sequencer
=============================== ============================= ==========================
swap landing, transmit idle     ``STATUS`` 0x00060009,        ``STATUS`` 0x00000001,
                                ``TBL_DATA`` refused          writes accepted
pending software swap           loop requests its swap        ``STATE`` 6 until the
                                at once (0x0005061d), DAC     landing and the hold,
                                outputs from the old tables   DAC outputs from the
                                                              loop's new tables
stop after the loop's swap,     ``STATUS`` 0x00060619,        ``STATE`` 0, ``BUSY`` 0,
transmit idle                   writes refused                writes accepted
=============================== ============================= ==========================

Each scenario was also run alone on release 1.0's sequencer, in a scratch
copy of the script, and fails there at its first ``STATUS`` check. Six
other scripts change with the rules (shorter ``BUSY`` waits, ``STATUS``
reads inside the hold), and ``phases`` also fails on release 1.0's
sequencer. All twelve runs pass on the mended RTL.

In the solver proof, a bounded check of release 1.0's sequencer with the
end of the solve program cut free fails ``build_no_swap`` at step 37, and
``hold_delay_valid`` at step 6, where the idle state enters the hold with
no valid delay. The mended sequencer passes both by k-induction.

Not covered by a test: a landing in the very cycle in which the update
ends (left to the proof), and a software swap that stays pending for good,
which holds the loop in ``STATE`` 6 and which software cannot withdraw. The
layout of the mended RTL is run ``release_5``.
