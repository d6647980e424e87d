Release 1.1 testbench
=====================

Release 1.1 gives the ring's late-write buffer a second entry, so that no
ring write is lost at a start of frame while both clocks run at speed. The
testbench change is ``eco/testbench.patch``, which make applies to a copy of
release 1.0. It adds two tests, gives the ring reference two late entries, and
makes the ``registers``, ``resets`` and ``ring_stop`` runs send a third write
while ``clk`` is stopped in a copy, since two writes no longer lose one. The
patch also adds two parameter sets to ``tests/make_cases.py`` and their cases
for frame ``f8a``, which the new runs need to see each late write in a frame.
The testbench guide, section Release 1.1, describes the placement of the
bursts.

Running
-------

You build and run the copies with three make targets:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-source``
     - copies ``rtl/``, ``tb/``, ``tests/``, ``model/`` and ``design.json``
       to ``build/eco/source/``, applies every ``eco/rtl*.patch`` and then
       ``eco/testbench.patch``; it runs again when a patch changes
   * - ``make eco-bench``
     - runs every test of the copy's ``design.json``
   * - ``make eco-fault``
     - applies the testbench patch alone to a copy of release 1.0 in
       ``build/eco/fault/``, runs ``late_writes`` there and passes only if
       that run ends ``BENCH FAIL`` with a lost write, then prints the
       alignments that lost one
   * - ``make eco-fault-selftest``
     - runs ``eco-fault`` with the RTL patches applied as well, and passes
       only if ``eco-fault`` fails there

New tests
---------

Sign-off takes at most twelve runs, so the release keeps its twelve. The
``registers`` run starts with ``late_writes`` and the ``ring_stop`` run goes on
with ``late_writes_stopped``, each after the other test's output has drained.
``make eco-fault`` runs ``late_writes`` alone.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - What it checks
     - Release 1.0
   * - ``late_writes``
     - ten frames at speed, each with a burst of three writes one idle byte
       apart whose first write closes 5 to 1 ring clocks before the freeze,
       five bursts in one staging bank and five across two banks
     - every write read back, ``write_lost`` 0, and each frame against the
       model with the first write of its burst and the late writes of the
       burst before; then one more frame whose burst ends with a write frame
       of five bytes, whose byte 3 comes in the clock that ends the freeze
       behind a late write, which must not land
     - fails: 4 of 20 alignments lose a write and set ``write_lost``
   * - ``late_writes_stopped``
     - ``clk`` stopped in a copy with three writes, then a ring reset, two
       more writes and a core reset; two writes to one register one clock
       into a freeze at speed; frames of three and five bytes among writes
       while ``clk`` is stopped in a copy
     - the third write lost, both entries emptied by the ring reset with
       ``write_lost`` cleared, the entries landed through the core reset,
       the later value of a register kept, no entry taken by a frame of the
       wrong length, and the frame after each case against the model
     - fails where the second of two waiting writes is lost, as the one
       entry of 1.0 allows

Each pair of writes in a burst is one alignment. The clock of its first close
is counted from the first ring edge that samples the freeze high, and the
freeze holds for clocks 0 to 3. ``make eco-fault`` on release 1.0 gave:

.. list-table::
   :header-rows: 1

   * - First close
     - One bank (``0x80`` to ``0x82``)
     - Two banks (``0x80``, ``0x03``, ``0x81``)
   * - -5 to -1
     - both writes kept
     - both writes kept
   * - 0
     - ``0x82`` lost, status ``0x04``
     - ``0x81`` lost, status ``0x04``
   * - +1
     - ``0x82`` lost, status ``0x04``
     - ``0x81`` lost, status ``0x04``
   * - +2 to +4
     - both writes kept, status ``0x00``
     - both writes kept, status ``0x00``

In the lost cases the first write of the pair waits in the one entry until
the ring clock after the freeze ends, and the second one reaches its byte 2
before that. The status is read after each burst, so a burst that lost a
write also reads ``0x04`` on its other pair. Every frame matched the tables
that the bench predicted, because the bench restarts from the reset values
with a ring reset after a loss.

Results on release 1.1
----------------------

One call of ``make eco-bench`` with ``eco/rtl_late_write_buffer.patch`` ran
the twelve runs in 60.1 s, and every run passed. ``registers`` took 14.8 s
and ``ring_stop`` 9.7 s with the new tests inside them. ``late_writes`` takes
212,530 clocks and ``late_writes_stopped`` 72,287. Ten frames are the fewest
that place each of the ten alignments in one bank and in two, since a start
of frame places a burst at one alignment only and a burst covers two pairs.

Not checked
-----------

The landing time of a write (two ring clocks after byte 3, or three behind a
late write) and the spacing of landings are not seen at the ports, because
the earliest read after a write samples the staging registers three ring
clocks after the write closes. A landing on consecutive clocks that loses a
write shows only as a wrong read or frame. Alignments are swept at one phase
of the TUSER against ``ring_clk``, and the runs use four-byte frames with one
idle byte only.
