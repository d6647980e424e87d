Run r08: where the full-load power goes
=======================================

Release 1.2 must bring sign-off's power on the sustained workload from
108.3 mW to at most 97.4 mW. This run takes release 1.0's routed layout
apart by unit and by class before any RTL is changed. The layout is the one
that ``make signoff`` built at 8da2109 and that run r05 signed off
(``final.def`` MD5 29d7e633a8940eac4d519e3fe15d5816); release 1.1 differs
from it by 66 cells in the ring.

Method
------

``signoff run signoff/sliven_wts.toml --only power`` was run at e2f6d6a on
that layout (about 10 minutes, 4 threads). It gave ``power_mw`` 108.28, the
figure of run r05, and left its extraction of the layout at the typical
corner and its activity of the whole workload run on the final netlist.

``scripts/power_breakdown.tcl`` then reads the layout with that extraction,
one revision of the standard-cell Liberty and an activity, and writes each
instance's internal, switching and leakage power. A second pass with every
register's data pins quiet gives the share of a register's internal power
that its clock pin draws. ``scripts/power_breakdown.py`` sums the table by
unit and class. A named register, gate or SRAM belongs to its module.
Synthesis leaves the logic unnamed, so each unnamed cell goes to the unit of
the first named cell that it feeds. A clock buffer belongs to a unit when all
its loads do, and to the trunk otherwise. The classes are the clock tree
(buffers and clock gates), the registers' clock pins, the rest of the
registers' power (register data), the logic and the SRAMs.

Two revisions of the standard-cell Liberty were read: the kit's 0.1.4, which
the flow closes timing on, and the flow platform's 0.1.3, which sign-off
reads. Two activities were read: sign-off's, averaged over the whole run of
547 us, and the flow's, a SAIF of the routed netlist over the workload's load
window (147.8 to 426.0 us) from ``scripts/power_loads.sh``, as ``make power``
takes it.

Results
-------

Sign-off's basis (platform Liberty 0.1.3, sign-off's activity, typical,
extracted wires), in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Clock tree
     - Clock pins
     - Register data
     - Logic
     - SRAMs
     - Total
   * - divider
     - 3,296
     - 4.75
     - 11.89
     - 3.61
     - 2.14
     -
     - 22.38
   * - forward transform, other
     - 990
     - 1.12
     - 3.08
     - 2.23
     - 9.10
     -
     - 15.54
   * - gain lanes, other
     - 2,324
     - 1.99
     - 4.81
     - 2.97
     - 4.03
     -
     - 13.81
   * - inverse transform, other
     - 957
     - 1.02
     - 2.90
     - 2.15
     - 7.48
     -
     - 13.55
   * - clock trunk
     -
     - 10.12
     -
     -
     -
     -
     - 10.12
   * - line buffer and block former
     - 1,911
     - 0.81
     - 1.68
     - 1.00
     - 1.30
     - 3.51
     - 8.30
   * - overlap-add
     - 1,637
     - 0.60
     - 1.62
     - 1.18
     - 1.44
     - 2.07
     - 6.91
   * - reorder
     - 881
     - 0.44
     - 0.96
     - 0.12
     - 0.19
     - 3.12
     - 4.82
   * - inverse transpose
     - 1,024
     - 0.87
     - 1.83
     - 1.14
     - 0.62
     -
     - 4.46
   * - forward transpose
     - 1,024
     - 0.94
     - 1.83
     - 1.23
     - 0.32
     -
     - 4.33
   * - divider phase bits
     - 272
     - 0.13
     - 0.97
     - 0.68
     - 0.02
     -
     - 1.81
   * - frame control
     - 1,310
     - 0.41
     - 1.28
     - 0.04
     - 0.05
     -
     - 1.78
   * - ring, ties and other
     - 1,125
     - 0.04
     - 0.06
     - 0.00
     - 0.32
     -
     - 0.42
   * - total
     - 16,751
     - 23.25
     - 32.91
     - 16.37
     - 27.01
     - 8.70
     - 108.24

The sum, 108.24 mW, is sign-off's 108.28 mW within 0.04%, so the table
shares out sign-off's own figure. The divider is a fifth of the block, and
16.7 mW of its 22.4 mW is the clock of 3,296 flip-flops that are clocked
every beat at full load. The lanes' phase bits (4 bits through every
divider stage and the lanes' input stages) add 1.8 mW. Each transpose clocks
all 1,024 flip-flops on each of the 8 beats of a block, 512 a clock on
average, for 4.3 to 4.5 mW. An always-clocked flip-flop costs 3.6 uW in its
clock pin, 1.1 uW in its data and about 1.4 uW of clock tree.

Totals by basis, in mW (the SRAMs are 8.70 mW on sign-off's activity and
9.46 mW on the flow's):

.. list-table::
   :header-rows: 1

   * - Activity
     - Platform Liberty 0.1.3
     - Kit Liberty 0.1.4
   * - sign-off's, whole run
     - 108.24
     - 110.24
   * - the flow's, load window
     - 116.39
     - 118.53

The flow's own figure (kit Liberty, load window) is 118.53 mW, of which
109.07 mW are standard cells, as ``scripts/power_loads.sh`` also reports on
this extraction. Sign-off's 108.28 mW is 0.914 of it: 0.982 for the Liberty
revision and 0.930 for the activity, since the whole run holds idle stretches
that the load window leaves out (design review finding 1.2-27). The goal of
97.4 mW on sign-off's basis is therefore about 106.6 mW on the flow's, and
the cut needed is 10.9 mW on sign-off's basis and about 12 mW on the flow's.

The same layout and extraction with the flow's activity gave these loads
(standard cells at typical, kit Liberty): full load 109.07 mW, idle 12.64 mW
(11.6%) and half rate 44.51 mW (40.8%). The changes below save little at idle
and about half their full-load saving at half rate. With 13 mW cut from the
standard cells at full load, idle would stand near 13% and half rate near
39%, inside the limits of 15% and 60% (design review finding 1.2-29).

Divider stage delay
-------------------

``scripts/divider_paths.tcl`` reports the worst path from each divider
stage's remainder registers to the next stage's in lane 0, at the slow corner
on the kit's Liberty with the typical extraction (no derate). A stage runs
from the clock pin through the 31-bit trial subtraction and the remainder
select to the next stage's data pin:

.. code-block:: text

   STEP 1 required 9.163 arrival 8.384 slack 0.779
   STEP 2 required 9.075 arrival 8.316 slack 0.759
   STEP 3 required 9.124 arrival 8.010 slack 1.114
   STEP 4 required 9.145 arrival 8.183 slack 0.962
   STEP 5 required 9.151 arrival 7.932 slack 1.219
   STEP 6 required 9.172 arrival 7.985 slack 1.187
   STEP 7 required 9.163 arrival 8.479 slack 0.684
   STEP 8 required 9.167 arrival 8.366 slack 0.801
   STEP 9 required 9.138 arrival 8.082 slack 1.056
   STEP 10 required 9.146 arrival 7.939 slack 1.207

In step 5, the path in the table above with the full report, the clock
reaches the register at 2.103 ns, Q follows 0.425 ns later, and the
subtraction's carry chain and the select take 5.40 ns, through about 40
cells of the adder that synthesis mapped for area where it had slack. The
data arrive at 7.932 ns against 9.151 ns required (setup 0.358 ns,
uncertainty 0.230 ns), so the stage ends 1.22 ns inside the period. The ten
steps end 0.68 to 1.22 ns inside it; the worst, step 7, arrives at 8.479 ns.

Two such stages in series would need about 11 ns, so the double stage forms
its three trials (A - d, 2A - d and 2A - 3d) at once. Each takes one
subtraction of 32 to 34 bits; 3d comes from one full-adder level of
carry-save in front of its subtraction (about 0.3 ns), and the second bit's
select adds one multiplexer level (about 0.2 ns). With the adder as release
1.0 maps it the double stage would end 0.2 to 0.7 ns inside the period, less
about 0.3 ns for sign-off's 5% derate, so synthesis must map a faster
subtraction in the worst stages, as it does where a path lacks slack. The
stage's slack after synthesis and placement is measured with the change.

Savings
-------

The expected savings on sign-off's basis, from the table above, net of the
logic that each change adds:

.. list-table::
   :header-rows: 1

   * - Change
     - Flip-flops
     - Clock pins
     - Data
     - Tree
     - Added logic
     - Net saving
   * - divider, two quotient bits a stage
     - 3,296 to 1,664
     - 5.9
     - 1.8
     - 2.4
     - -1.1 (three trials for two bits)
     - about 9.0
   * - lanes' phase from shared registers and a counter
     - 272 to 12
     - 0.9
     - 0.7
     - 0.1
     -
     - about 1.7
   * - shorter lane pipeline and no late tag
     - about 19 fewer
     -
     -
     -
     -
     - about 0.1
   * - in-place transposes, each
     - 512 to 64 clocked a clock
     - 1.6
     - 1.0
     - 0.5
     - -0.3 (read multiplexer, 64 gates)
     - about 2.9, 5.8 for both
   * - total
     -
     -
     -
     -
     -
     - about 16.6

The three changes would take sign-off's figure to about 91.7 mW, 5.7 mW
under the goal. The divider alone gives about 9 mW, short of the 10.9 mW
needed, so at least one more change must hold. Two parts of the table are
large and untouched by the plan. The clock tree draws 23.3 mW, 10.1 mW of it
in the trunk and most of the rest in 2,305 leaf buffers of drive 8, each
driving at most eight flip-flops at 5.6 uW; a leaf of drive 4 would carry
the same load at less internal power, which the flow's tree settings can try
without touching the RTL. The transforms' logic (9.1 and 7.5 mW) is the
multipliers of the row and column passes, whose operands are already held
between beats.

What was not run
----------------

The analysis reads one corner (typical) and one mode (func). The divider's
delay uses the typical extraction at the slow corner without the 12%
capacitance scaling or the 5% derate of sign-off. The per-unit split of
unnamed logic follows connectivity and is an estimate for logic at unit
boundaries.
