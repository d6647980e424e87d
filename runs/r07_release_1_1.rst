Run r07: release 1.1, the second late-write entry as a change on release 1.0
============================================================================

Release 1.0 loses ring writes at a start of frame with both clocks at speed.
Release 1.1 adds a second late-write entry as a change on release 1.0's
routed layout. ``make signoff-eco SIGNOFF_OPTIONS=--record`` ran in a clean
checkout at 474ded9 with an empty ``build/``. It built release 1.0's
layout, whose ``final.def`` has the MD5 sum 29d7e633a8940eac4d519e3fe15d5816,
the same as run r05, and then the change, whose ``final.def`` has
4812d233a5a281e7140d980b646d0dde. The place and route tool ran with 8 threads.

The fault on release 1.0
------------------------

``make eco-fault`` applies the testbench patch alone to a copy of release
1.0 and runs the new test ``late_writes``: bursts of three writes one idle
byte apart, swept over the copy freeze in one staging bank and across two.
It ended ``BENCH FAIL`` as required:

.. code-block:: text

   eco-fault:   late_writes: one bank, writes to 81 and 82, first close at freeze 0: write to 82 lost, status after the burst 04 (write_lost 1)
   eco-fault:   late_writes: one bank, writes to 81 and 82, first close at freeze +1: write to 82 lost, status after the burst 04 (write_lost 1)
   eco-fault:   late_writes: two banks, writes to 03 and 81, first close at freeze 0: write to 81 lost, status after the burst 04 (write_lost 1)
   eco-fault:   late_writes: two banks, writes to 03 and 81, first close at freeze +1: write to 81 lost, status after the burst 04 (write_lost 1)
   eco-fault: late_writes: 4 of 20 alignments lost a write

A write that closes in the first two clocks of the freeze waits in the one
entry until the clock after the freeze ends, and the next write reaches its
byte 2 before then, is dropped and sets ``write_lost``. On release 1.1 the
same test opens the ``registers`` run, and all twelve runs pass (60.1 s).

RTL and synthesis
-----------------

``eco/rtl_late_write_buffer.patch`` changes ``rtl/sliven_ring.sv`` only. The
second entry (8 address and 8 data flip-flops behind a clock gate of its own)
takes a write whose byte 2 comes while the head entry waits or takes a write
from it. A write moves up into the head only in a clock after which the head
is free, and lands from there, so writes land in arrival order and at most
one every two ring clocks. Four control flip-flops (``second_load``,
``second_captured``, ``second_valid``, ``move_load``) hold the state. The
patch writes each new next state in the form of the gates that the layout
change adds, so that both can be proved equal register by register.

``make eco-synth`` synthesizes the patched copy with the release's own
script. ``make eco-synth-diff`` against release 1.0's netlist:

.. code-block:: text

   compare_netlists: 116256 cells in the old netlist, 116244 in the new
   compare_netlists: registers 16755 and 16775, 20 only in the new, 0 only in the old
   compare_netlists: clock gates 385 and 386, 1 only in the new, 0 only in the old
   compare_netlists: other cells 99501 and 99469; 48 kinds changed in number, by 2232 cells in all

Synthesis maps the whole design anew, so the combinational cells differ
throughout while the registers differ by the 20 new ones and the clock gate.
That netlist is the reference for equivalence, and the layout change is
written by hand.

The layout change
-----------------

``eco/late_write_buffer.tcl`` reads release 1.0's routed database and finds
its objects by name and by what drives them: the registers of the ring
decoder, the NOR that drives ``capture_load`` (whose other input is
``address_byte`` inverted) and the AND-OR that updates ``write_lost`` (whose
other product term is ``write_close``). It stops when one of them is not
where it expects. Then it:

* removes the filler in a box of 120 by 120 um at (20, 2300) um, in the west
  column at the north end of the ring decoder (703 filler cells, 8,330 um2);
  the decoder's own rows hold no free run as wide as a scan flip-flop;
* adds 66 cells: 20 scan flip-flops, a clock gate, 16 multiplexers in front
  of the head entry's flip-flops, 16 gates of control, a clock leaf buffer and
  two clock buffers of eight loads, three scan-enable leaves, a reset buffer,
  two ties, and four buffers that keep ``move_load`` (23 loads) and one
  head-entry source (9 loads) within the fanout limit of eight;
* rewires 1.0 cells in place where they still serve: the D pins of
  ``capture_load``, ``buffer_valid``, ``write_lost`` and the 16 head-entry
  flip-flops, whose old nets now feed the new gates, the head gate's enable,
  and the scan input of the chain flip-flop after the new stretch; no cell of
  1.0 is removed or moved;
* hangs the control flip-flops on a new leaf beside the decoder's own leaf
  (node ``clknet_5_2__f_ring_clk``, 1 load before) and the new gate on the
  node of the head entry's gate (``clknet_leaf_3_ring_clk``, 3 loads before),
  and the scan-enable leaves on nodes with free slots 120 and 243 um away;
* puts the 20 flip-flops on the ring domain's chain 15, which grows from
  1,125 to 1,145, and writes release 1.1's chain list;
* places the new cells with every other cell locked, checks that each lies
  in the box, pads hold where the placement estimate is under 0.1 ns (none
  was), refills the box, and routes by incremental global and detailed
  route, after removing the wires of the 31 rewired nets of 1.0.

The stage took 31 s. The route checks of release 1.0 passed on it:

.. code-block:: text

   PASS  unrouted nets: 0
   PASS  router violations: 0 in build/eco/pnr/eco_drc.rpt
   PASS  antennas: 0 nets over the ratio
   PASS  supplies: 0 supply pins or grids unconnected
   PASS  setup slack at slow: 0.276 ns
   PASS  hold slack at slow: 0.166 ns

A first try put the control flip-flops on the node of the head entry's gate
as well. That node sits three levels above the leaves, so those flip-flops
were clocked 506 ps before the mean, and the ring tree's skew read 550 ps at
slow. A second try hung the gate one level lower, which left the second
entry 283 ps late. The final wiring gives 99 ps. A whole sign-off run of the
layout before the fanout buffers failed its electrical check on two pins,
``u_ring.move_load$_DFF_PP0_/Q`` with 23 loads and ``_100195_/X`` with 9
(at most 8), and was stopped; the buffers followed, and a count over the
changed layout found no net above eight loads.

Timing, equivalence, chains and skew
------------------------------------

``make eco-timing`` times the changed layout on the extraction of its own
views, with the technology LEF's cut resistances, one corner a session:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Through the new cells
     - Release 1.0, same basis
   * - func setup, slow
     - +0.152 ns
     - +20.6 ns
     - +0.152 ns
   * - func hold, fast
     - +0.079 ns
     - +0.125 ns
     - +0.079 ns
   * - shift setup, slow
     - +15.778 ns
     - +20.6 ns
     - +15.626 ns
   * - shift hold, fast
     - +0.079 ns
     - +0.125 ns
     - +0.079 ns

This basis reads slower than the sign-off command's (run r06), whose own
figures follow below.

* ``make eco-equiv``: the routed netlist equals the patched synthesis,
  register by register (EQUIVALENT). Its self-test refuses release 1.0's
  layout (INCONCLUSIVE, 20 registers without a partner) and finds the
  changed layout with ``write_lost_next`` made an OR not equivalent.
* ``make eco-scan-shift``: all 16 chains pass, chain 15 with 1,145
  flip-flops; its self-test fails chain 3 alone.
* ``make eco-clock-skew``: ``ring_clk`` skew 99 ps at slow and 44 ps at
  fast (31 and 17 ps in release 1.0), the ring's port registers within 57 ps
  of the mean; ``clk`` unchanged at 271 and 110 ps.
* ``make eco-model-diff``: ``clk``, pixel and scan arcs unchanged; the
  ``ring_clk`` insertion up to 44 ps later at most and 38 ps earlier at least
  at slow; the ring's minimum period 8.687 ns (8.654 ns).
* ``make eco-views`` fails its own SDC check at the fast corner. The written
  SDCs give the pixel ports' slacks 3.2 ps away from the sign-off command's,
  against 2 ps allowed (1.4 ps at slow):

  .. code-block:: text

     views: func fast pix_in_tdata    setup +3.3113 / +3.3146  ...  hold +0.0938 / +0.0970
     views: func fast largest slack change without the shared-path credit 0.0032 ns
     views: FAIL build/eco/views/sliven_wts_func_fast.sdc moves a port slack by more than 2 ps

  The sign-off command counts a port budget from the register that it takes
  as nearest the mean clock arrival. On the changed layout that is
  ``u_gain_lanes.g_lane[1].u_lane.g_store[15].value[10]``, with early and
  late arrivals of 0.82909 and 0.95540 ns at fast, against means of 0.8323
  and 0.9522 ns, 3.2 ps outside them on both sides. On release 1.0 the
  register chosen lay 1.3 ps off, and on a trial of this change before the
  fanout buffers 1.1 ps. The change touches no net of ``clk``, so the choice
  moves with the router's moves of neighbouring wires. The check and the
  written budgets belong to release 1.0's views script, which stays as it
  is, so the gap stands open in ``tb/pending``. A check that allows exactly
  the chosen register's offset would suit both releases.

Sign-off
--------

``signoff run signoff/sliven_wts_eco.toml --record``, the last step of
``make signoff-eco``, ended with SIGNOFF PASS in about 47 minutes, in both
modes at the slow, typical and fast corners, with the frozen checks and the
goals of the change:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 78 s
   PASS  electrical   19 of 19 items passed, 498 s
   PASS  slack        36 of 36 items passed, 521 s
   PASS  coverage     3 of 3 items passed, 580 s
   PASS  equiv        6 of 6 items passed, 612 s
   PASS  mutants      2 of 2 items passed, 642 s
   PASS  frozen       5 of 5 items passed, 1081 s
   PASS  gatesim      24 of 24 items passed, 1164 s
   PASS  lvs          10 of 10 items passed, 2726 s
   PASS  drc          3 of 3 items passed, 2757 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS sliven_wts_eco: 31 passed; not applicable: levels, faults, record

Its figures: setup slack +0.292 ns and hold slack +0.094 ns (the same as
release 1.0's, since the worst paths lie in the core domain), power 108.3 mW
on the workload at typical, static IR drop 0.068%, wire length 6,426,241 um,
and the frozen figures ``cells_added=66 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=118``, within the goals of 72 and 150.
``runs/signoff.csv`` now holds these figures beside release 1.0's.

``signoff run signoff/sliven_wts_eco.toml --release`` at c508c21, which
commits that file, ended with SIGNOFF PASS with 32 checks passed, the record
among them (not applicable: levels, faults), in about 41 minutes.

Coverage and mutants of that run: lines 99.74% and branches 98.56%, mutants
93.3% over all modules and 85% in control logic. Four survivors are those of
release 1.0, which ``tb/README.rst`` argues. One was new and lay in the
changed ring module:

.. code-block:: text

   survivor 108 (control): sliven_ring.sv:140: 'second_captured && write_close' stuck at 1 in
   'second_valid || (second_captured && write_close)', in the logic of u_ring.move_closed

With that term stuck, every move up makes the head wait to land, so a write
frame of five bytes that the second entry took and moved up in its fourth
byte lands in its register. No test sent such a frame in the clock that ends
a freeze behind a late write. ``late_writes`` now ends with that case at
4214a56: it passes on release 1.1, and with the mutant applied by hand to a
copy the ``registers`` run fails when 0x82 reads 0x14 in place of 0x20. The
release run above predates that test. CI at 4214a56 ran the bench with
coverage and mutants on it (``signoff run signoff/sliven_wts_eco.toml --only
lock,design,bench,coverage,mutants``): mutants 93.3% over all modules and 90%
in control logic, and the four survivors left are release 1.0's.

Every own check of ``make signoff-eco`` passed but ``make eco-views``, whose
SDC check failed as described above: ``eco-fault``, ``eco-bench`` (twelve
runs, 75.3 s in that call), ``eco-timing``, ``eco-equiv`` and its self-test,
``eco-scan-shift`` and its self-test, and ``eco-clock-skew``. CI at 474ded9
(``scripts/ci.sh`` in a clean clone with an empty home) passed 30 steps in
19 min 57 s beside this run, and at 4214a56, with the five-byte case, 30
steps in 18 min 33 s.

Two earlier whole runs were stopped. The first, at ddb9e23, failed
``rebuilt`` at once: the committed release 1.1 Liberty models had been
written from the extraction of an earlier trial layout, because the views
target ran the extraction in a sub-make that took the layout as old.
``make eco-views`` now extracts every time, and the committed views are
those of the clean checkout. The second, at da33a43, failed ``electrical``
on the two fanout pins described above. Neither left a verdict.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (release 1.0)
     - r07 (release 1.1)
   * - setup slack, sign-off
     - +0.292 ns
     - +0.292 ns
   * - hold slack, sign-off
     - +0.094 ns
     - +0.094 ns
   * - cells added, removed, moved
     - the base layout
     - 66, 0, 0
   * - nets rerouted
     - the base layout
     - 118
   * - ``ring_clk`` skew, slow and fast
     - 31 and 17 ps
     - 99 and 44 ps
   * - ring domain's chain
     - 1,125
     - 1,145
   * - power at typical
     - 108.3 mW
     - 108.3 mW

.. image:: ../doc/images/release_1.1_change.png
   :width: 500
   :alt: the changed area, the new cells marked in green

The picture (``make eco-picture``) shows the box and the rows below it with
Metal1 and Metal2; the new flip-flops sit in the rows north of the decoder,
where release 1.0 had left the most room.

What was not run
----------------

* The alignments of ``late_writes`` are swept at one phase of the start of
  frame against ``ring_clk``, with one idle byte between writes only. The
  landing time and the spacing of landings cannot be seen at the ports.
* The extra rules and the density rules of the DRC deck were left out, as
  for release 1.0. Power was taken from the sign-off command's workload only;
  ``make power`` with the idle and half-rate loads was not run on release
  1.1, whose change adds 20 flip-flops to a domain that idles between
  writes.
* The written SDCs of release 1.1 miss their own check by 1.2 ps at the fast
  corner (above). No metal-only change was possible, since release 1.0 has
  no spare cells.
