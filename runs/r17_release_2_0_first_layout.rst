Run r17: release 2.0, tall frames, two-clock reads and the line-buffer channel
=============================================================================

Release 2.0 runs ``clk`` at 150 MHz (6.667 ns) in release 1.4's footprint,
with ports that behave clock for clock as release 1.4's. This record covers
the first steps: the tall-frame testbench on release 1.4's RTL, the change
of every SRAM read to two clocks, the new register stages, and the first
placements at 6.667 ns with the cause of release 1.4's congestion there.

Tall frames on release 1.4
--------------------------

Every frame of the sign-off testbench has 8 lines (one has 10), so it never
reaches the line buffer's quad rotations 1 to 4, a last band at a rotation
other than 0, or a reorder bank written while it is still read. The
tall-frame testbench (``make tall-bench``, ``tests/tall/README.rst``) runs
frames of 12 and 40 lines at P = 1,292 and at half rate (P = 2,584), two or
three frames back to back after 8 lines of blanking, with parameters loaded
over the ring. Every pixel is compared with the model and must leave at
S(L+12) + 32 + c s, and the design's assertions are on.

On release 1.4's unchanged RTL (728ce0c) with the macro's own one-clock
model, all four runs passed at both periods:

.. list-table::
   :header-rows: 1

   * - Run
     - Clocks at 7.692 ns
     - Seconds
     - Clocks at 6.667 ns
     - Seconds
   * - ``tall12``
     - 91,934
     - 7.5
     - 93,109
     - 8.8
   * - ``tall12_half``
     - 116,708
     - 10.2
     - 116,717
     - 11.7
   * - ``tall40``
     - 138,372
     - 14.4
     - 139,528
     - 12.3
   * - ``tall40_half``
     - 268,938
     - 29.2
     - 270,112
     - 22.3

No pixel differed from the model, none left at another clock, no assertion
failed, and ``latency_excess_clk`` was 32 in all eight runs. Release 1.4
therefore has no fault in tall frames, and nothing is added to its open
items. A probe bound into the line buffer and the SRAM wrappers for one run
(not kept, since it reads signals inside the design) showed that the runs
reach what they were written for: ``tall40`` writes 4,096 words at each of
rotations 0 to 4 and reads its last band at rotation 4, ``tall12`` at
rotation 1; 768 slots of ``tall12`` and 512 of ``tall40`` put all eight
reads of a slot in one line-buffer SRAM; and reorder writes follow a read of
the same SRAM in the next clock 7 times in ``tall12`` and 16 times in each
of RB1 and RB3 in ``tall40``. The same probe on the twelve sign-off runs
found none of these. ``make tall-bench-selftest`` fails a wrong expected
pixel, an output delay of 33 clocks, a watchdog set short and an RTL copy
whose line buffer never releases a word, each on the error that names it.

Placement at 6.667 ns, and the line-buffer channel
--------------------------------------------------

Run r16's trial synthesized release 1.4 for 6.667 ns without an exception
for the SRAM reads, and its global route overflowed by about 2,800 tracks
beside LB2 and LB3. The first placements of this run separate the causes.
Each row is one run of ``make groute`` at 6.667 ns with the functional
constraints of release 2.0 (the SRAM read multicycle among them) and the
flow's settings at the time, on the kit's Liberty with estimated wires:

.. list-table::
   :header-rows: 1

   * - Netlist and change
     - Cells
     - Setup after the tree (ns)
     - Overflow, first and repaired pass
     - Setup at global route (ns)
   * - release 1.4's RTL, release 1.4's floorplan
     - 130,114
     - +0.121
     - 713, 889
     - -0.754
   * - the same, line-buffer channel fenced
     - 130,114
     - +0.212
     - 54, 131
     - -1.159
   * - release 2.0's RTL, fenced
     - 131,332
     - +0.304
     - 76, 272
     - -3.826
   * - the same, read registers at their pins
     - 131,332
     - -0.040
     - 118, 131
     - -2.623

With the read multicycle in place, placement repair brings release 1.4's
RTL to +0.34 ns and the tree to +0.12 ns at 6.667 ns, where run r16's trial
missed by 0.67 ns at placement with every SRAM read failing. The logic
paths can therefore be met after the tree. The overflow is a placement
result. Cells were counted by unit in the channel between the line-buffer
rows after the tree: 5,288 cells stood there, among them divider stage
registers of the lanes (135), staging tables of the ring (62) and parameter
copy registers (60), with the unnamed logic around them, and 518 signal
nets crossed the lower line-buffer row. Their wires can only cross the row
in the column gap and the east margin, which is where the overflow sat. The
channel is now a fence for the cells wired to LB0 and LB1, which brought the
crossing nets to 476 and the overflow to 131 tracks on release 1.4's RTL.

Release 2.0's RTL
-----------------

Every SRAM read now takes two clocks (specification, section Two-clock
SRAM reads), and each transform pass and gain lane has one register stage
more (section Pipelining for 150 MHz). With the release's RTL, synthesis at
6.667 ns gives:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flip-flops
     - Clock gates
     - Standard-cell area (um2)
   * - release 1.4's RTL
     - 130,114
     - 15,000
     - 437
     - 1,839,712
   * - release 2.0's RTL
     - 131,332
     - 15,917
     - 467
     - 1,886,693

The testbenches on release 2.0's RTL, with the macro model whose read data
is unusable in the clock after the read and every assertion on:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sign-off's bench, coverage and mutants at 6.667 ns (``signoff run
       --only lock,design,bench,coverage,mutants -j 4``)
     - PASS: 12 runs in 62 s; lines 99.8%, branches 98.6%; mutants 93.3% of
       all and 85.0% of control, five survivors
   * - the twelve runs at 7.692 ns (``tb/run_bench.sh``)
     - 0 failed
   * - the tall-frame runs at 6.667 ns (``make tall-bench``)
     - 4 of 4 pass, no pixel differs, no assertion fails, latency excess 32
   * - the fault copies (``make sram-faults``, 6.667 ns)
     - every copy fails on its own rule and no other (tests/extra/README.rst)
   * - equivalence of the synthesized netlist with the RTL (``make equiv``)
     - EQUIVALENT

Four of the five surviving mutants are the known ones of earlier releases
(tests/extra/README.rst). The fifth, ``sliven_idct.sv:54``, ``ix_valid``
never reset, is in RTL that this release changed. The mutant still loads
the reset ``row_odd3`` at every edge, and every core reset holds at least
two edges, so it differs only from the reset's assertion to its first edge,
when everything that reads it is in reset or is reloaded before use. A probe
in ``make extra-probe`` counts the resets that meet a row (10 of 174 over the
15 runs, 8 of them in the extra bench's new ``reset_rows`` run) and fails on
a stale row at a release or an early operand load, which two fault copies
show. The patched copy passes all 15 runs. The extra bench's core reset now
lasts the minimum of the period it runs at, 25 clocks at 6.667 ns.

The two-clock read in the layout
--------------------------------

With release 2.0's RTL the read registers are free of the read path's
timing, and the placer put the line buffer's read registers up to 1.6 mm from
their SRAM (the wires of ``A_DOUT`` ran 430 to 1,640 um). The macro's data
pins drive at most 64 fF, and the ECO stage found 155 output pins over their
capacitance limit at 1.18 times the nominal extraction, 31 of them SRAM data
pins, which it could not resize and on which it stopped. The placement stage
now moves each read register, and any buffer that global placement put
between pin and register, to its SRAM's data pin after global placement, and
the buffers join the line-buffer channel's fence with their register. The
placement stage's repair still hangs a buffer on 18 of the 672 data nets,
about 55 um from the pin, although the nets are set dont_touch. The later
stages respect it: with the dont_touch left out, placement came out the same
byte for byte, but the detailed route missed by 3.12 ns in place of
2.54 ns. The pins over their limit fell
to 61, none of them on an SRAM.

The ECO stage now gives a driver that has no stronger size (an SRAM output
or a hold delay cell) a buffer beside it that takes its loads, and runs up to
three rounds, since a reroute can leave new pins over their limit.

Routed trial of release 2.0
---------------------------

The 2.0 netlist went through the whole flow at 6.667 ns with the fence, the
read registers at their pins and the ECO stage's buffers and rounds (the
flow of commit aa7bbcc on the RTL of the merge 8dfdc5a, whose package
change after it alters no logic):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Hold WHS (ns)
     - Overflow (tracks)
   * - clock tree (estimate)
     - -0.040
     - -0.040
     - 1
     - +0.205 slow, +0.100 fast
     -
   * - global route (estimate)
     - -2.623
     - -25.674
     - 20
     - +0.253 slow, -0.214 fast
     - 118 first pass, 131 repaired
   * - detailed route, 0 router violations
     - -2.541
     - -7.735
     - 10
     - +0.162 slow, -0.046 fast
     -
   * - ECO stage (extracted)
     - -0.413
     - -0.603
     - 2
     - +0.089 slow, -0.066 fast
     -

After detailed routing every failing setup endpoint is an input of a
line-buffer SRAM: ten data and address pins of LB0, LB1 and LB3, the worst
``u_line_buffer.pixel_data[4]`` into LB1's ``A_DIN``. The SRAMs take 2.5 ns
of setup at the slow corner and 0.31 ns of hold at the fast one. Since they
became ordinary sinks of the clock tree, hold repair put delay cells on their
inputs (the worst hold miss at the tree was -0.76 ns, on an ``A_DIN`` of
LB0), and the write data reaches all four SRAMs from one bus, so the delay
cells and the bus's wire add up on the same paths. Every path of the
transform passes, the lanes, the dividers, the block former and the
overlap-add meets 6.667 ns after routing. The ECO stage left three pins over
their capacitance limit at 1.18 times the nominal extraction, by up to
0.13 pF, all on that write path: two hold delay cells and one read register.

The same netlist synthesized and placed with ``clk`` at 7.692 ns (the
functional constraints with only the period and its three bounds changed,
the read multicycle kept) tells the netlist from the clock: 127,865 cells,
+0.792 ns after the tree, 51 and 363 tracks of overflow in the two
global-route passes and -2.263 ns at global route on 15 endpoints, the
worst again ``u_line_buffer.pixel_data[8]`` into LB0. The write path into
the line-buffer SRAMs and the crossing of the lower row are therefore
properties of the netlist and the floorplan, not of the 6.667 ns clock.

A trial of a write-word register for each SRAM at its pins, in place of the
shared bus (held on a branch of its own, not landed), met the clock tree
with +0.455 ns and passed the tall-frame runs, but its global route could
not finish: 1,452 nets had to cross the lower line-buffer row against 1,132
tracks. The placement of the pixel packer and of the new registers decides
that, and is the next step, together with the SRAMs' clock arrival against
their input registers.

CI on a clean clone with an empty home passed 36 steps at 5b92758 in about
20 minutes, and its routed ``final.def`` equals that of the trial above
byte for byte, so the trial is rebuilt from the committed files.

.. image:: ../doc/images/layout_2_0_trial.png
   :width: 320
   :alt: routed trial of release 2.0

The picture is that routed trial (``make picture-final PICTURE_WIDTH=500``
in the clean clone of 5b92758). Sign-off's own checks that ran on release
2.0, from the same CI run:

.. code-block:: text

   --only lock,design,bench,coverage,mutants -j 4
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 270 s
   PASS  coverage     3 of 3 items passed, 309 s
   PASS  mutants      2 of 2 items passed, 1051 s
   --early build/pnr/6_place.def
   PASS  exceptions   3 of 3 items passed, 188 s
   PASS  constrained  19 of 19 items passed, 189 s
   PASS  sdc          21 of 21 items passed, 189 s

The lock check reads N/A in a clone, which has no lock beside it; in the
working tree ``signoff lock`` passes.

What was not run
----------------

No sign-off run, views, power, IR drop, scan shift or clock-tree figures
were made for release 2.0, and the integration guide gives release 1.4's
figures. The trials above are one placement each at one seed, with the
kit's Liberty and the flow's extraction, not sign-off's. The figures of the
line buffer's busiest slots come from the read order and a directed
simulation of the line buffer that is not kept. The band's depth of
T(K) + 5,209 clocks adds the line buffer's clock by construction to a
measurement made with one-clock reads. ``make study-sram-access`` was not run
on release 2.0.
