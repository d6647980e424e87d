Run r12: release 1.3 signed off as a metal change on release 1.2
================================================================

Release 1.3's change (run r11) was made by ``make eco`` on release 1.2's
layout, the layout that run r10 built in a clean checkout at 1ad39e6 and
signed off, restored from that build with every stage stamp unchanged. The
views of the change were written by ``make eco-views`` and committed at
35f9cb5. The sign-off runs below ran in ``/work``'s checkout of the project.

Testbench
---------

``eco/testbench.patch`` changes the testbench and its ring reference only.
The reference now models release 1.3's status write (a clear at the
frame's close, a status frame that never keeps an entry, a status frame
lost with both entries full) and checks bits 7 to 2 of every status read.
It also tracks ``write_lost`` as release 1.2 would set it, so that each case
says whether its outcome differs from release 1.2's. The cases run inside
the existing runs, since sign-off takes at most twelve: ``status_clear``
(22 cases) at the end of ``registers``, and ``status_stopped`` (43 cases,
all with ``clk`` stopped in a copy) at the end of ``ring_stop``. They cover
a clear outside the freeze and its read-back, a clear at every alignment
from one ring clock before the freeze to eight into it with both clocks at
speed, the sequences of findings 28 and 29 at one to four idle bytes, a
status frame with both entries full, a clear and a loss in both orders, ring
resets inside the sequences, and the staging registers read back after
status frames across a copy.

``make eco-bench`` passed all twelve runs on the patched copy in 105.3 s
(``registers`` 32.2 s, ``ring_stop`` 18.5 s), against 98.8 s for release
1.2's bench. ``make eco-fault`` runs the two new tests on release 1.2's RTL
with the patched testbench:

.. code-block:: text

   status_clear: 22 cases, 11 failed, 11 differ from release 1.2
   status_stopped: 43 cases, 6 failed, 6 differ from release 1.2
   eco-fault: PASS, every case that differs fails on release 1.2 and every other case passes

The cases that fail on release 1.2 are the clears (1.2 ignores a status
frame, so the status reads 04 where 00 is expected) and the status frames
with both entries full (1.2 does not set the bit). The sequences of findings
28 and 29 pass on both releases, as the interface description says. ``make
eco-fault-selftest`` sees ``eco-fault`` fail with the RTL patch applied.

The release's ``registers`` test writes 0xFF to ``status`` in its sweep of
unmapped data, which now clears the bit, so two of its expected status
values change (0x06 to 0x02 and 0x04 to 0x00) and the ``registers`` run
fails as a whole on release 1.2's RTL.

Two versions of the patch failed first. At faf4f85 the first stopped copy of
the new cases came inside the blanking of a frame that the ``registers``
test leaves running, and the design ignored its start of frame (``ERROR ...
frame 13 overlaps frame 12``); sign-off's first record run failed its bench,
coverage, mutants and gate simulation on it. Waiting out that blanking let
the old frame's output appear unexpected. The patch at 9ef7489 cuts that
frame with a core reset before the new cases start.

Sign-off's mutant check on the patched copy (a configuration of its own
with the same limits, ``-j 1``, 45 minutes) passed: 28 of 30 mutants caught
in all modules and 17 of 20 in control logic. The draw put one mutant in a
changed line of the ring (``commit`` stuck at 1, caught by ``copy_reset``),
so it says little about the changed lines. After the release run the
mutant check alone ran with seeds 2 and 3 (``--only mutants --seed N``):
both passed (86.7% and 85%, 93.3% and 100% in control logic), and every
ring mutant of both draws was caught. Only one of them lay in a changed line
(the writable decode's range 0x80 to 0xBF stuck at 0, caught by ``edges``),
so the three draws together put two mutants in the changed lines.

Own checks
----------

Release 1.2's own checks ran on the changed layout through the release's
rules with the change's files (``eco/checks.mk``), beside the change's own:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 1.2 (run r10)
   * - equivalence with the synthesized RTL (``make eco-equiv``)
     - equal to the patched copy's synthesis, 15 used spares kept, 1,442
       unused left out; the self-test refuses release 1.2's layout and a
       copy with the ``write_lost`` update made an OR
     - equal to its own
   * - masks (``make eco-masks``)
     - Metal2, Metal3, Via1, Via2 changed; the self-test fails a Metal4
       segment moved by a track
     -
   * - views (``make eco-views-compare``)
     - LEF equal to release 1.2's line for line; every port arc inside its
       budget; ``make eco-views-selftest`` fails all three broken copies
     -
   * - scan shift, all 16 chains
     - pass, 15 chains of 923 or 924 and the ring chain of 1,145
     - the same
   * - four-state reset check, 24 random-start resets (patched RTL)
     - pass, 0 unknown outputs; 24 of 24
     - the same
   * - flip-flops behind clock gates
     - 93.5% (14,084 of 15,062)
     - 93.5%
   * - static IR drop, own check fed at the strap ends
     - 2.32% VDD, 2.16% VSS
     - the same
   * - ``clk`` tree at slow: insertion, skew, port registers
     - 2.095 to 2.430 ns, 334 ps, 102 ps
     - the same
   * - ``ring_clk`` tree at slow
     - 1.299 to 1.347 ns, 47 ps, 32 ps
     - 1.299 to 1.346 ns, 47 ps, 32 ps
   * - power at typical, full, idle, half rate (kit Liberty)
     - 88.588, 12.476 (14.1%), 37.697 mW (42.5%)
     - 88.587, 12.476, 37.697 mW
   * - the same on the older Liberty revision
     - 86.498, 12.338 (14.3%), 36.937 mW (42.7%)
     - 86.496, 12.338, 36.936 mW
   * - floorplan and scan check
     - pass
     - pass
   * - spare list
     - 15 of 1,147 used, all in ``spare_west_5``
     - 0 of 1,147
   * - utilization
     - 62.26% at the floorplan with spares, 64.82% routed
     - the same

The new wires add 0.021 pF of coupling to 68 clock nets (of 64.1 pF), which
moves ``ring_clk``'s latest arrival by 1 ps. Power and the reset checks run
release 1.2's testbench loads on the changed netlist, since the patch adds
ring cases only.

Sign-off
--------

``signoff run signoff/sliven_wts_eco.toml --record`` at 4ed2795 ended
SIGNOFF PASS (31 passed; not applicable: levels, faults, record) in 45
minutes, in both modes at the slow, typical and fast corners. Its first run
at 35f9cb5 had failed bench, coverage, mutants and gate simulation on the
testbench patch's first version (above), and passed the other 27 checks.
The record run's report, in part:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 117 s
   PASS  mutants      2 of 2 items passed, 776 s
   PASS  slack        36 of 36 items passed, 812 s
   PASS  frozen       12 of 12 items passed, 1378 s
   PASS  power        4 of 4 items passed, 1724 s
   PASS  routing      6 of 6 items passed, 1730 s
   PASS  lvs          10 of 10 items passed, 2656 s
   PASS  drc          3 of 3 items passed, 2693 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS sliven_wts_eco: 31 passed; not applicable: levels, faults, record

The record's figures against release 1.2's (run r10):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - ``power_mw`` (goal at most 97.4)
     - 89.007
     - 89.006
   * - setup slack, slow, 5% derate
     - +0.228 ns
     - +0.228 ns
   * - hold slack, fast
     - +0.071 ns
     - +0.071 ns
   * - static IR drop
     - 0.18%
     - 0.18%
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 37 (goals at most 0 and 37)
     -
   * - frozen: ports, pins, pin order, outline, base layers, clock tree,
       Via3 to TopMetal1
     - 0 changes each
     -
   * - mutants, all and control
     - 93.3% and 85%
     - 93.3% and 85%
   * - coverage, lines and branches
     - 99.745% and 98.571%
     - 99.745% and 98.568%
   * - synthesized cells
     - 124,931 (the patched copy's synthesis, the reference for
       equivalence)
     - 124,890

``signoff run signoff/sliven_wts_eco.toml --release`` at 8583c41, the commit
that holds the record's figures, then ended SIGNOFF PASS (32 passed, the
record among them; not applicable: levels, faults) in 49 minutes on the same
layout:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 1423 s
   PASS  lvs          10 of 10 items passed, 2943 s
   PASS  drc          3 of 3 items passed, 2943 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sliven_wts_eco: 32 passed; not applicable: levels, faults

``runs/signoff.csv`` now holds release 1.3's figures under
``sliven_wts_eco`` in place of release 1.1's.

CI in a clean clone at 4ed2795 with an empty home passed 37 steps, 0
failed, in about 44 minutes beside the record run. Its ``make route``
rebuilt release 1.2's ``final.def`` with the MD5 sum
1d3e929ce41c01711b4b96cfc0611499, the same as run r10's layout, and its
``make eco`` the change's ``final.def`` with 1cc1d3e5190d133f019625fd8a9c0d19,
the same as the signed-off one. At 8583c41 it passed 37 steps again, 0
failed, in about 45 minutes beside the release run.

