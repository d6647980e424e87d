Run r16: the testbench at any core period, and release 1.4 at 150 MHz
=====================================================================

A faster speed grade of the block would run ``clk`` at 150 MHz (6.667 ns)
at the slow corner. Two things come before that design work: a testbench
that runs at any core period, and a timing study of release 1.4 at the new
period. Neither changes release 1.4's RTL, constraints, flow settings or
views, so release 1.4 stays as signed off in run r15.

Testbench at any core period
----------------------------

Sign-off's bench with ``+period_ns=6.667`` added to each of its twelve runs
passed eleven of them and failed ``registers`` with 2,877 pixel errors, the
first in frame 5: the second sweep of the late-write alignments (two banks,
first close at freeze -5), where the frame should have used the set
``reset_boost``. The bench binary alone also failed ``registers`` at 7.143
and 6.897 ns and passed at 7.692, 7.407, 6.452 and 6.25 ns.

Cause
~~~~~

The fault was the testbench's. Its clock waited half a period for each
edge, and the simulator rounds every delay to 1 ps, so halves of 6.667,
7.143, 6.897 and 7.407 ns each rounded up and ``clk`` ran 1 ps long
(6.668 ns, for one). The late-write sweep places each frame's TUSER about
20,300 clocks ahead from the nominal period, so the TUSER came about 20 ns
later than placed. At 6.667 ns the copy request then rose just after a ring
edge instead of inside the ring period, the freeze started one ring edge
later than the bench had counted from, and a write meant to wait in the
late-write buffer was copied. 7.407 ns passed only because its drift left
the request clear of an edge. With an exact clock the earlier phase rule
(TUSER 1 to 1 + T ns after a ring edge, T the core period) and its fixed
count of four ring edges would have held down to 6.25 ns, but only because
the request's rise, 2T after the TUSER, stays under one ring period there,
which the bench did not state.

The failing alignment, traced in a copy of the bench with print probes
(not kept), next to the same frame at 7.692 ns:

.. list-table::
   :header-rows: 1

   * - Event
     - 6.667 ns, earlier bench
     - 7.692 ns
   * - TUSER sampled
     - 691,781.662 ns, 26.86 ns after a ring edge
     - 798,079.614 ns, 4.81 ns after a ring edge
   * - ``copy_request`` rises
     - 0.198 ns after ring edge 1
     - 20.2 ns into the ring period, before edge 1
   * - ``freeze`` rises
     - ring edge 4 (691,914.8 ns)
     - ring edge 3 (798,194.8 ns)
   * - write to 03 closes
     - at edge 4, finds ``freeze`` still low and lands at once
     - at edge 4, with ``freeze`` high, and waits
   * - the frame copies
     - 80 = 30 and 03 = 04, a set the bench did not predict
     - the set ``reset_boost``

At 7.143 ns (frame 10, the five-byte case) the request rose 2.6 ns after
ring edge 1 in the same way.

Fix
~~~

Only what depends on the two clocks changed, and every check and case
stays:

* ``clk`` is built from a high and a low phase of whole picoseconds, so its
  period is exact, and the start-up checks it over seven periods.
* The sweep picks the start whose ``copy_request`` (two ``clk`` edges after
  the TUSER edge) rises within half a core period of the middle of a ring
  period, so the ring side samples it half a ring period from either edge at
  any core period.
* The ring edge at which a close first finds the freeze is computed from
  both periods and the request path of the specification (section Clocks,
  resets and modes): sampled at the first ring edge after the request rises,
  through the second synchronizer stage, into the freeze register. The
  late-write sweep, the five-byte case, ``late_writes_stopped``, the
  status clears at speed and the status frames across a copy count from it.
* The core reset's length, the ``resets`` sweep over the copy handshake,
  the two ring resets of ``copy_reset`` and the window of the ring reset in
  ``ring_stop`` are counted in the ``clk`` edges that cover their ring
  clocks: 21, 42, -6 and 16 at 7.692 ns as before, 24, 47, -6 and 18 at
  6.667 ns.
* In ``copy_reset``, Verilator 5.046 gave 0 for the second function call in
  an array pattern, which put the ring reset meant for the freeze at the
  TUSER. The two offsets are now set one at a time.

At 7.692 ns the twelve runs print the same lines as before, with one more
line for the reset length and sweep, and take the same 1,058,904 clocks.
The interface description (section Which writes meet which frame) now
states which ring edge starts the freeze in terms of both periods: the third
ring edge after the TUSER if the TUSER comes more than two core periods
before a ring edge, else the fourth, with the release four ring clocks
later at any core period below 13.3 ns.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - Twelve runs
     - Clocks
     - Seconds (all, ``registers``)
     - Command
   * - 7.692
     - pass
     - 1,058,904
     - 95.0, 29.0
     - ``tb/run_bench.sh``
   * - 6.667
     - pass
     - 1,074,309
     - 93.5, 28.2
     - ``make bench-period`` (636 s with the build, at 2bab612)
   * - 7.407
     - pass
     - 1,061,806
     - 104.9, 32.3
     - the bench binary alone, three runs side by side
   * - 7.143
     - pass
     - 1,065,176
     - 108.4, 32.2
     - the same
   * - 6.897
     - pass
     - 1,072,468
     - 104.9, 30.8
     - the same
   * - 6.452
     - pass
     - 1,081,961
     - 120.5, 35.8
     - the same, two side by side
   * - 6.25
     - pass
     - 1,081,323
     - 116.4, 34.0
     - the same

``make status-faults`` now applies release 1.0's one-entry late-write buffer
(``tests/faults/one_entry_buffer.patch``) beside the two wrong status
clears, and ``FAULT_PERIOD_NS`` sets its period. At 7.692 and at 6.667 ns
alike the unchanged RTL passes ``registers`` and ``ring_stop``, the
one-entry copy fails ``registers`` in 13 cases (its late writes lost at
freeze 0 and +1 in both sweeps, 4 of the 20 alignments) and ``ring_stop``
in 32, and both wrong status clears fail ``ring_stop`` in 18 cases.

``signoff run signoff/sliven_wts.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff-tb`` with the new
testbench at 9b96a5a (release 1.4's RTL, unchanged since 6906432) passed all
five groups:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 267 s
           note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 290 s
           note: lines: 99.7% by the design's own bench alone, which is what binds at a release
           note: branches: 98.6% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 932 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

Its five survivors are those already described (``sliven_fdct.sv:159``,
``sliven_block_former.sv:101``, ``sliven_idct.sv:54``,
``sliven_line_tracker.sv:269`` and ``sliven_gain_lanes.sv:191``). The runs
took 56 s by sign-off's measure, with the fault runs and the bench at
6.667 ns beside them, against 42 s in run r15; at 7.692 ns they run the same
clocks as before. The same command at a494129 (``--out
build/signoff-final-tb``), alone on the machine and after the last change to
the testbench (a comment), passed the same five groups with the same
coverage, score and survivors, its runs taking 46 s.

Timing study at 150 MHz
-----------------------

The study times release 1.4 at 6.667 ns with the same uncertainty, derate,
port budgets, ring clock and scan shift. ``make study-sdc`` writes a copy of
the functional constraints with the core period changed in its four places
(the clock, the bound on the core reset's wire and the two crossing bounds)
under ``build/study``, and the study's make targets (``flow/study.mk``) read
that copy. Nothing in the study is a flow setting. The units are those of
``scripts/study_units.tcl``, which sorts endpoints by register name.

Basis
~~~~~

The routed layout is release 1.4's final layout as ``make route`` builds it
(``final.def`` MD5 8934953d...), with the parasitics that sign-off extracted
for it in the release run of r15 (``parasitics/slow_1p08V_125C.spef`` of its
report folder). ``make study-unit-slack`` reads it with the Liberty revision
that sign-off reads (the flow platform's copy, older than the kit's). At
7.692 ns it reproduces sign-off:

.. list-table::
   :header-rows: 1

   * - Timing at 7.692 ns, slow corner
     - WNS (ns)
     - Worst path
   * - sign-off, release run of r15
     - +0.1798
     - ``g_read[0].value[29]`` to ``u_block_former.g_row[0].left[17]``
   * - ``make study-unit-slack STUDY_DEF=build/pnr/final.def
       STUDY_SPEF=build/signoff/sliven_wts/parasitics/slow_1p08V_125C.spef
       STUDY_PERIOD=7.692``, sign-off's parasitics and Liberty
     - +0.1794
     - the same; 31,142 of 31,422 register and SRAM endpoints within 5 ps
       of sign-off's slack
   * - the same with ``STUDY_SPEF=build/views/sliven_wts_slow.spef``, the
       flow's slow parasitics
     - +0.228
     - the same; the flow's extraction reads 49 ps optimistic here
   * - the same with the kit's Liberty
     - +0.096
     - the same; the kit's revision reads 83 ps pessimistic here

The endpoint comparison joined the study's endpoint table with sign-off's
own (``timing/func/slow_1p08V_125C/sta.tsv`` of its report folder), and the
kit's Liberty row came from a copy of ``scripts/study_load.tcl`` without its
line for the platform's copy; neither script was kept.

The placed and globally routed databases are timed as the flow times them,
on the kit's Liberty with estimated wires, so their figures sit about 0.08 ns
below sign-off's basis.

Release 1.4's routed layout at 6.667 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    make study-unit-slack STUDY_DEF=build/pnr/final.def \
      STUDY_SPEF=build/signoff/sliven_wts/parasitics/slow_1p08V_125C.spef STUDY_PERIOD=6.667

(and ``STUDY_MODE=shift`` for the shift mode at its own 40 ns). In the
functional mode the layout misses by 0.846 ns: TNS -530.3 ns over 1,558 of
31,462 endpoints. The shift mode passes (+15.41 ns, as in sign-off), and
hold at the fast corner is +0.090 ns at both periods, endpoint for endpoint
(``STUDY_CORNER=fast STUDY_CHECK=hold``). The last column leaves out the
paths that start at an SRAM's ``A_DOUT``, from the same run's endpoint
table.

.. list-table::
   :header-rows: 1

   * - Unit
     - WNS (ns)
     - TNS (ns)
     - Failing / endpoints
     - WNS without SRAM reads
   * - forward row pass
     - -0.295
     - -2.5
     - 28 / 794
     - -0.295
   * - forward transpose
     - +0.207
     - 0
     - 0 / 2,240
     - +0.207
   * - forward column pass
     - -0.393
     - -10.2
     - 61 / 798
     - -0.393
   * - forward transform control
     - +0.578
     - 0
     - 0 / 403
     - +0.578
   * - dividers
     - -0.344
     - -25.9
     - 257 / 3,374
     - -0.344
   * - gain lanes (without the dividers)
     - -0.314
     - -6.7
     - 56 / 4,731
     - -0.314
   * - inverse row pass
     - -0.243
     - -4.2
     - 43 / 791
     - -0.243
   * - inverse transpose
     - -0.190
     - -3.4
     - 72 / 2,241
     - -0.190
   * - inverse column pass
     - -0.273
     - -15.2
     - 181 / 791
     - -0.273
   * - inverse transform control
     - -0.210
     - -6.3
     - 74 / 366
     - -0.210
   * - overlap-add
     - -0.750
     - -135.2
     - 274 / 3,519
     - -0.283
   * - block former
     - -0.846
     - -14.8
     - 32 / 2,157
     - -0.846
   * - line buffer
     - -0.752
     - -147.9
     - 240 / 1,994
     - +0.402
   * - reorder buffer
     - -0.687
     - -158.1
     - 240 / 2,295
     - +0.794
   * - frame control
     - +0.963
     - 0
     - 0 / 2,617
     - +0.963
   * - ring
     - +5.934
     - 0
     - 0 / 2,306
     - +5.934

``make study-timing`` with the same variables splits the worst path of each
unit. Skew is the capture clock's latency less the launch clock's, both
derated, before the reconvergence credit (crpr) that the timer gives back.

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack
     - Cells on the path
     - Cell delay
     - Wire delay
     - Skew (crpr)
     - Path
   * - block former
     - -0.846
     - 8
     - 6.476
     - 0.184
     - -0.356 (0.090)
     - ``g_read[0].value[29]`` to ``g_row[0].left[17]``
   * - line buffer
     - -0.752
     - SRAM
     - 6.795
     - 0.000
     - -0.207 (0.138)
     - LB0 ``A_DOUT[56]`` to ``g_read[0].value[56]``
   * - overlap-add
     - -0.750
     - SRAM
     - 6.783
     - 0.000
     - -0.217 (0.137)
     - PS0 ``A_DOUT[31]`` to ``g_read[0].captured[31]``
   * - reorder buffer
     - -0.687
     - SRAM
     - 6.771
     - 0.000
     - -0.168 (0.134)
     - RB1 ``A_DOUT[32]`` to ``g_read[1].captured[32]``
   * - forward column pass
     - -0.393
     - 29
     - 6.361
     - 0.036
     - -0.160 (0.069)
     - ``column_load[8]`` to ``g_butterfly[1].odd[15]``
   * - dividers
     - -0.344
     - 37
     - 6.403
     - 0.021
     - -0.202 (0.159)
     - ``g_step[1].divisor[0]`` to ``g_step[2].remainder[15]``
   * - gain lanes
     - -0.314
     - 34
     - 6.357
     - 0.024
     - -0.193 (0.150)
     - ``x12[6]`` to ``low13[25]``
   * - forward row pass
     - -0.295
     - 37
     - 6.316
     - 0.047
     - -0.109 (0.069)
     - ``odd_phase`` to ``g_output[3].g_term[1].rounded[15]``
   * - inverse column pass
     - -0.273
     - 37
     - 6.235
     - 0.022
     - -0.197 (0.091)
     - ``operand[0][3]`` to ``g_operand[0].g_output[1].value[7]``
   * - inverse row pass
     - -0.243
     - 39
     - 6.145
     - 0.023
     - -0.230 (0.046)
     - ``operand[3][4]`` to ``g_operand[3].g_output[2].value[15]``
   * - inverse transform control
     - -0.210
     - 31
     - 6.208
     - 0.025
     - -0.218 (0.142)
     - row pass ``value[0]`` to ``output_high[11]``
   * - inverse transpose
     - -0.190
     - 35
     - 6.143
     - 0.044
     - -0.188 (0.070)
     - column pass ``value[0]`` to ``g_line[6].g_element[3].value[2]``

The block former's path is short in cells but slow in them: the read
register drives 244 fF at a 1.26 ns slew, an a22oi_1 then takes 1.49 ns and a
buf_1 on 173 fF 1.13 ns, and the launch register's gated branch arrives
0.36 ns after the capture's. The logic paths of the passes, the lanes and the
dividers are 29 to 39 cells deep with 6.1 to 6.4 ns in cells and almost no
wire: the 16 by 14 bit products with their rounding and saturation, and the
divider's double step (two 31-bit trial subtractions and the select). Skew
takes 0.11 to 0.23 ns from each.

SRAM, clock-gate and port paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM's read fails and every input into an SRAM passes. ``A_CLK`` to
``A_DOUT`` alone takes 6.769 to 6.795 ns derated, so a read into a register
one clock later needs about 7.2 ns with no skew at all.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Read
     - A_ADDR
     - A_DIN
     - A_BM
     - A_MEN
     - A_WEN
     - A_REN
   * - LB0
     - -0.752
     - 4.327
     - 2.924
     - untimed
     - 3.879
     - 3.875
     - 4.046
   * - LB1
     - -0.575
     - 4.827
     - 3.491
     - untimed
     - 4.426
     - 4.465
     - 4.851
   * - LB2
     - -0.608
     - 4.879
     - 1.580
     - untimed
     - 4.077
     - 4.203
     - 4.604
   * - LB3
     - -0.590
     - 4.768
     - 2.483
     - untimed
     - 4.009
     - 4.492
     - 4.870
   * - PS0
     - -0.750
     - 4.230
     - 3.124
     - untimed
     - 4.324
     - 3.631
     - 3.780
   * - PS1
     - -0.622
     - 4.609
     - 3.980
     - untimed
     - 4.636
     - 4.121
     - 4.459
   * - PS2
     - -0.612
     - 4.607
     - 3.980
     - untimed
     - 4.127
     - 4.127
     - 4.463
   * - RB0
     - -0.676
     - 4.833
     - 3.555
     - 2.081
     - 4.570
     - 4.140
     - 4.501
   * - RB1
     - -0.687
     - 4.508
     - 4.928
     - 3.599
     - 4.559
     - 4.547
     - 4.757
   * - RB2
     - -0.674
     - 4.759
     - 3.561
     - 1.988
     - 4.581
     - 4.365
     - 4.862
   * - RB3
     - -0.641
     - 4.711
     - 4.894
     - 4.485
     - 4.508
     - 4.528
     - 4.688

The line buffer's and partial-sum SRAMs' masks are tied, so they carry no
timed path. All 437 clock-gate enables pass, the worst with +3.270 ns
(``lower_load[3]`` to its gate in the overlap-add). The pixel input's worst
path (``pix_in_tdata[2]``) needs 2.194 ns of the 3.167 ns left after its
3.5 ns budget, and the output's worst (``pix_out_tuser``) 1.861 ns of 3.567 ns.
The output figure is the open timer's: the study's timer reads the output
ports 0.165 ns pessimistic (+1.541 ns), as ``tools/README.rst`` notes.

SRAM accesses of the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make study-sram-access`` binds probes into the line buffer, the
overlap-add and the reorder buffer, runs the ``workload`` test in the
four-state simulator at 7.692 and 6.667 ns, and counts every access inside
the load window (36,164 clocks). Slots follow the line buffer's own slot
counter; between bands, where it stops, the 16-clock grid runs on, so 1,614
of the 2,260 whole slots are the design's. The counts are the same at both
periods, clock for clock, and the same again with the new testbench at
10aa57e.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Reads / writes
     - Accesses per slot, mean (max)
     - Next clock after a read: read / write / none
     - Who reads next
   * - LB0
     - 2,586 / 1,024
     - 1.60 (4)
     - 69.8% / 0 / 30.2%
     - block former
   * - LB1
     - 2,584 / 1,024
     - 1.60 (8)
     - 49.5% / 0.9% / 49.5%
     - block former (the writes are the pixel writer's)
   * - LB2
     - 2,532 / 1,024
     - 1.57 (4)
     - 50.0% / 0 / 50.0%
     - block former
   * - LB3
     - 2,532 / 1,023
     - 1.57 (6)
     - 69.5% / 0.5% / 30.1%
     - block former (the writes are the pixel writer's)
   * - PS0 to PS2
     - about 1,280 / 1,292
     - 1.14 (3)
     - 25% / 0 / 75%
     - the overlap-add's prefetch of tile column 0
   * - RB0 to RB3
     - 1,024 / 1,056 to 2,016
     - 0.92 to 1.35 (4)
     - 0.8% / 0 / 99.2%
     - the raster fetch

The line buffer's reads fall in slot clocks 1 to 9, the partial sums' reads in
clocks 0 to 3 and their writes in 8 to 11. Columns 3 and 0 of a partial-sum
word share one SRAM, so each prefetch makes one back-to-back pair. The SRAM
model keeps ``A_DOUT`` through a write with ``A_REN`` low, so only a read in
the next clock overwrites a read's data.

Trial synthesis and placement at 6.667 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make study-trial`` synthesizes the unchanged RTL with the study's
constraints and runs release 1.4's floorplan, scan, placement, stitching,
clock tree and global route on it, in ``build/study/synth`` and
``build/study/pnr`` (3 minutes for the layout stages). ``make
study-trial-report`` gives its figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (7.692 ns)
     - Trial (6.667 ns)
   * - cells after synthesis
     - 124,942
     - 130,241
   * - standard-cell area after synthesis
     - 1,784,811 um2
     - 1,841,903 um2
   * - flip-flops, clock gates, SRAMs
     - 15,000, 437, 11
     - the same
   * - utilization at the floorplan, spare cells counted
     - 69.25%
     - 70.33% (outside the floorplan check's 69.4% within 0.5 point)
   * - utilization after the placement repairs, after the tree
     - 70.61%, 72.11%
     - 71.34%, 72.58%
   * - global-route overflow, first and repaired pass
     - none, none
     - 2,771 and 2,876 tracks
   * - setup WNS at placement, each at its own period
     - +0.354 ns
     - -0.670 ns, TNS -444.8 ns, 792 endpoints
   * - setup WNS at global route, each at its own period
     - +0.224 ns
     - -6.814 ns, TNS -782.9 ns, 1,249 endpoints
   * - hold at global route, fast
     - +0.100 ns
     - -0.136 ns on 10 scan data pins of the line buffer

Setup WNS, TNS (ns) and failing endpoints by unit at 6.667 ns, all paths, on
release 1.4's own placement and global route (synthesized for 7.692 ns) and
on the trial's, from the same runs as the next table:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.4 placement
     - Release 1.4 global route
     - Trial placement
     - Trial global route
   * - forward row pass
     - -0.618 / -25.4 / 86
     - -0.531 / -15.1 / 65
     - -0.151 / -1.4 / 22
     - -2.641 / -141.6 / 122
   * - forward transpose
     - +0.351
     - -0.115 / -0.4 / 6
     - +0.342
     - +0.383
   * - forward column pass
     - -0.640 / -32.0 / 114
     - -0.706 / -32.3 / 112
     - -0.189 / -1.0 / 20
     - -0.422 / -5.3 / 45
   * - forward transform control
     - +0.589
     - +0.283
     - +0.557
     - +0.562
   * - dividers
     - -0.360 / -48.6 / 435
     - -0.715 / -168.8 / 655
     - +0.034
     - -0.356 / -0.5 / 2
   * - gain lanes
     - -0.595 / -33.5 / 128
     - -0.655 / -40.8 / 159
     - -0.294 / -2.1 / 19
     - -0.575 / -6.7 / 33
   * - inverse row pass
     - -0.643 / -33.8 / 103
     - -0.552 / -26.1 / 95
     - -0.066 / -0.3 / 9
     - -0.430 / -6.5 / 43
   * - inverse transpose
     - -0.241 / -7.8 / 101
     - -0.494 / -67.4 / 419
     - +0.153
     - -0.196 / -0.9 / 18
   * - inverse column pass
     - -0.615 / -79.4 / 230
     - -0.608 / -85.8 / 233
     - -0.372 / -3.9 / 44
     - -0.501 / -41.0 / 192
   * - inverse transform control
     - -0.249 / -13.7 / 113
     - -0.511 / -44.0 / 120
     - +0.201
     - -0.089 / -0.7 / 17
   * - overlap-add
     - -0.653 / -133.9 / 302
     - -0.778 / -198.1 / 474
     - -0.651 / -124.3 / 192
     - -0.597 / -108.0 / 200
   * - block former
     - -0.130 / -0.8 / 10
     - -0.377 / -3.8 / 24
     - -0.085 / -0.4 / 6
     - -6.814 / -159.3 / 77
   * - line buffer
     - -0.671 / -156.9 / 240
     - -0.801 / -158.6 / 240
     - -0.670 / -156.3 / 240
     - -0.665 / -146.9 / 243
   * - reorder buffer
     - -0.651 / -155.0 / 240
     - -0.670 / -153.1 / 240
     - -0.651 / -155.1 / 240
     - -0.703 / -148.2 / 240
   * - frame control
     - +0.996
     - +0.988
     - +0.492
     - -2.028 / -17.2 / 17
   * - ring
     - +5.984
     - +5.908
     - +5.988
     - +5.956
   * - design
     - -0.671 / -720.8 / 2,102
     - -0.801 / -994.4 / 2,842
     - -0.670 / -444.8 / 792
     - -6.814 / -782.9 / 1,249

Setup slack by unit at 6.667 ns, without the paths that start at an SRAM's
``A_DOUT`` (they fail by 0.6 to 0.7 ns in every column), from the endpoint
tables of ``make study-unit-slack STUDY_STAGE=place
STUDY_DB=build/pnr/6_place.odb STUDY_PERIOD=6.667`` (and ``groute`` with
``9_groute.odb``) on release 1.4's own placement and global route,
synthesized for 7.692 ns, and of ``make study-trial-report`` on the
trial's, all on the kit's Liberty with estimated wires:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.4 placement
     - Release 1.4 global route
     - Trial placement
     - Trial global route
   * - forward row pass
     - -0.618
     - -0.531
     - -0.151
     - -2.641
   * - forward transpose
     - +0.351
     - -0.115
     - +0.342
     - +0.383
   * - forward column pass
     - -0.640
     - -0.706
     - -0.189
     - -0.422
   * - forward transform control
     - +0.589
     - +0.283
     - +0.557
     - +0.562
   * - dividers
     - -0.360
     - -0.715
     - +0.034
     - -0.355
   * - gain lanes
     - -0.595
     - -0.655
     - -0.294
     - -0.575
   * - inverse row pass
     - -0.643
     - -0.552
     - -0.066
     - -0.430
   * - inverse transpose
     - -0.241
     - -0.494
     - +0.153
     - -0.196
   * - inverse column pass
     - -0.615
     - -0.608
     - -0.372
     - -0.501
   * - inverse transform control
     - -0.249
     - -0.511
     - +0.201
     - -0.089
   * - overlap-add
     - -0.270
     - -0.661
     - +0.226
     - -0.076
   * - block former
     - -0.130
     - -0.377
     - -0.085
     - -6.814
   * - line buffer
     - +0.318
     - +0.011
     - +0.161
     - -0.182
   * - reorder buffer
     - +0.839
     - +0.549
     - +1.046
     - +0.815
   * - frame control
     - +0.996
     - +0.988
     - +0.492
     - -2.027

The trial's synthesis took 4% more cells, mostly larger buffers, and moved
the logic paths up by 0.3 to 0.6 ns at placement. Its global route then
overflowed in the column gap beside LB2 and LB3 and at the mouth of the
channel between the line-buffer rows, where 493 signal nets cross the LB2
and LB3 row against 278 in release 1.4, and the three large misses (block
former, forward row pass, frame control) each ride on a net detoured around
that row (a buf_1 driving 0.823 pF over 3.05 ns, for one). That is a
placement result of this one run, not a property of the period: the trial
netlist was not placed at 7.692 ns, so this study cannot say whether the
new netlist or the tighter clock drew the logic across the row.

Power at 6.667 ns
~~~~~~~~~~~~~~~~~

``make study-power STUDY_RELEASE=build`` runs ``make power`` on release
1.4's final layout with ``POWER_PERIOD_NS=6.667`` and the study's
constraints, and ``make study-power-release-period`` the same at 7.692 ns
into its own folder, both at 10aa57e with the new testbench and one after
the other, since both rebuild the same stamps. The bench's loads are the
same clock for clock, so the activity per clock is the same, and at
7.692 ns the figures equal those of run r15 byte for byte. Standard cells,
mW:

.. list-table::
   :header-rows: 1

   * - Corner and Liberty
     - Period
     - Full load
     - Idle
     - Half rate
   * - typical, kit's
     - 7.692
     - 89.38
     - 12.51 (14.0%)
     - 37.96 (42.5%)
   * - typical, kit's
     - 6.667
     - 103.09
     - 14.40 (14.0%)
     - 43.77 (42.5%)
   * - slow, kit's
     - 7.692
     - 73.88
     - 10.14 (13.7%)
     - 31.26 (42.3%)
   * - slow, kit's
     - 6.667
     - 85.19
     - 11.67 (13.7%)
     - 36.03 (42.3%)
   * - typical, sign-off's
     - 7.692
     - 87.28
     - 12.37 (14.2%)
     - 37.20 (42.6%)
   * - typical, sign-off's
     - 6.667
     - 100.67
     - 14.24 (14.1%)
     - 42.89 (42.6%)

Switching power rises 1.153 times, the ratio of the periods; leakage does
not move, and idle rises slightly less because the ring domain keeps its
25 MHz. Both ratios stay inside the specification's limits (idle at most
15%, half rate at most 60%). The SRAMs add 10.91 mW at full load at
typical (9.46 mW at 7.692 ns).

What only RTL changes can fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sorted by what the layout can and cannot do, from the figures above:

.. list-table::
   :header-rows: 1

   * - Paths
     - Miss at 6.667 ns
     - Why a layout cannot close it
     - What the RTL change takes
   * - every SRAM's read into its read register (LB0 to LB3, PS0 to PS2,
       RB0 to RB3)
     - -0.575 to -0.752 ns routed, -0.60 to -0.70 ns in the trial
     - ``A_CLK`` to ``A_DOUT`` is 6.77 to 6.80 ns derated, so the read needs
       about 7.2 ns with no wire and no skew. A layout could only run
       ``A_CLK`` at least 0.8 ns ahead of its read bank, which the plan
       bars (``A_CLK`` and the read bank's gate hang from one buffer) and
       which every SRAM input would pay for (the least has 1.58 ns).
     - A read of two clocks: the read register takes ``A_DOUT`` at the
       second edge after the read, under a two-cycle path with an
       assertion that no read of the same SRAM comes in the next clock.
       Today 50 to 70% of the line buffer's reads, 25% of the partial
       sums' (column 0 behind column 3 in one SRAM) and 0.8% of the
       reorder buffer's are followed by one. The busiest SRAM slot
       (LB1, four reads and four writes) then takes 12 of its 16 clocks,
       so the slot holds it once the block former's reads of one SRAM are
       spaced, the partial sums' column 0 read moves into the free clocks
       4 to 7 and the raster fetch leads the output by one clock more,
       inside D = 32. The band's depth grows by two clocks (line buffer
       and partial sums) against the 256-clock lead.
   * - multiply and round of the four transform passes, and the gain
       lanes' products
     - -0.19 to -0.39 ns routed; in the trial -0.07 to -0.37 ns at
       placement and -0.43 to -0.58 ns at global route
     - 29 to 39 cells and 6.1 to 6.4 ns in cells, with almost no wire.
       Synthesis at 6.667 ns moved them up by 0.3 to 0.6 ns and still left
       the inverse column pass at -0.372 ns and the lanes at -0.294 ns at
       placement, before the 0.1 to 0.4 ns that release 1.4 lost from
       placement to route.
     - A register on the selected operand ahead of each multiplier (the
       ``odd_phase`` select and its fan-out leave the product path), or on
       the products ahead of the rounded sum: one clock more in each pass
       and in the lane, about 64 flip-flops a pass for the operands. The
       shifting transposes take their rows one clock later with the data,
       the slot's throughput does not change, and the band's depth grows
       by four to six clocks against the 256-clock lead. In the lane, the
       store read-back (12 clocks after the coefficient enters, against
       the next block's write at 18) and the tag taken at stage 13 (against
       the next block's beat at stage 16) leave room for two clocks more.

The other misses are a layout's to close, by these figures:

* The dividers' double step misses by 0.344 ns on release 1.4's netlist,
  but the trial's synthesis placed it at +0.034 ns, and its -0.355 ns at
  the trial's global route sits in the congested layout. It is the closest
  call of the study. If a layout cannot hold it, a third carry-save trial
  or a single stage in place of one double stage adds a clock to the lane,
  within the two clocks above.
* The block former's worst path is eight cells of weak drivers on long nets
  (a read register's output on 244 fF) and 0.36 ns of skew from the read
  bank's gate. The trial placed it at -0.085 ns, and its -6.8 ns at global
  route comes from the detours around the LB2 and LB3 row, as do the
  forward row pass's and frame control's misses there.
* The overlap-add's logic (-0.283 ns routed, +0.226 ns at the trial's
  placement), the transposes and the inverse transform's control
  (-0.19 to -0.21 ns routed, +0.15 to +0.20 ns at the trial's placement),
  and the line buffer's and reorder buffer's logic, which passes.
* Nothing in the ring, the frame control's logic, the clock-gate enables,
  the pixel ports, the shift mode or hold depends on the period in a way
  that fails.

The study times only the slow corner for setup and the fast corner for
hold, on one trial layout, without detailed routing of the trial. Its
placement was judged on one run, with the flow's settings of release 1.4.
