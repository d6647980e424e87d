Run r06: hand-off views and power on extracted wires
====================================================

``make views`` and ``make power`` were run on the routed layout that the flow
builds at 4a3931a: every stage stamp in ``build/pnr`` matches that commit's
scripts, and ``final.def`` has the MD5 sum e56a0b5235ab7abd2f5092afbea32193.
The README records this layout as the one signed off at 28a1f2e. The place
and route tool ran with 4 threads (``PNR_THREADS=4``). The sections below first give the figures of that
layout, where the views and the power script were developed, and then those
of the release layout (run r05), in the section On the release layout.

Views
-----

``make views`` writes these files into ``build/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``sliven_wts.gds``, ``sliven_wts.lef``, ``sliven_wts.v``
     - merged layout, abstract and netlist
   * - ``sliven_wts_slow.lib``, ``sliven_wts_fast.lib``
     - timing models, each written in a session with its corner alone
   * - ``sliven_wts_typ.spef``, ``sliven_wts_slow.spef``,
       ``sliven_wts_fast.spef``
     - extracted wires at nominal, maximum and minimum capacitance
   * - ``sliven_wts_func_slow.sdc``, ``sliven_wts_func_fast.sdc``,
       ``sliven_wts_shift_slow.sdc``, ``sliven_wts_shift_fast.sdc``
     - each mode's constraints at each corner, with plain port budgets

The wires are extracted once with the kit's nominal rules and the technology
LEF's cut resistances (20 ohm for Via1 to Via4, where the database held the
flow's estimate of 2 ohm). The slow and fast SPEF scale every capacitance by
1.12 and 0.88 through their unit line, as sign-off does. The target took 80 s
(70 s when the SPEF is current). A second run into an empty folder gave the
same LEF, Liberty, SDC and SPEF byte for byte, and so did a run with 2
threads.

The views name the block and its outline:

.. code-block:: text

   sliven_wts.lef       MACRO sliven_wts / CLASS BLOCK ; / SIZE 2001.6 BY 3001.32 ;
   sliven_wts_slow.lib  library (sliven_wts_slow) { ... cell ("sliven_wts") {
   sliven_wts.gds       top cell sliven_wts, box (0,0;2001.6,3001.32), 217 cells
   sliven_wts_slow.spef *DESIGN "sliven_wts" / *C_UNIT 1.12 PF / 132,231 nets
   sliven_wts.v         module sliven_wts (clk, ...

The LEF has 96 pins: the 94 signal bits of the port table in the interface
guide (50 inputs and 44 outputs in 20 ports) and VDD and VSS. Both Liberty
models have the same 94 pins, 6 of the ports as buses, and two supply pins.

Constraints
-----------

The source constraints count the port budgets from the mean clock arrival at
the registers through sign-off's ``at_mean_arrival``, which a chip team does
not have. ``make views`` reads each mode's source at each corner on the
routed layout with propagated clocks, takes the mean early and late arrival of
each clock over its rising-edge registers (macros and clock gates left out, as
``at_mean_arrival`` does) and writes the file again with numbers. A ``-max``
input delay adds the late mean and a ``-min`` one the early mean. A ``-max``
output delay takes off the early mean and a ``-min`` one the late mean.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Registers
     - Early mean (ns)
     - Late mean (ns)
   * - slow
     - clk
     - 15,641
     - 2.0024
     - 2.2847
   * - slow
     - ring_clk
     - 1,125
     - 1.1059
     - 1.2625
   * - fast
     - clk
     - 15,641
     - 0.8385
     - 0.9772
   * - fast
     - ring_clk
     - 1,125
     - 0.4845
     - 0.5600

From ``sliven_wts_func_slow.sdc``:

.. code-block:: text

   # clk: early 2.0024 ns, late 2.2847 ns, mean of 15641 registers
   # ring_clk: early 1.1059 ns, late 1.2625 ns, mean of 1125 registers
   set_propagated_clock [all_clocks]

   # pixel streams
   set_input_delay -clock clk -max 5.7847 [get_ports pix_in_*]
   set_input_delay -clock clk -min 2.0024 [get_ports pix_in_*]
   set_output_delay -clock clk -max 1.0976 [get_ports pix_out_*]
   set_output_delay -clock clk -min -2.2847 [get_ports pix_out_*]

A fresh session then reads each written file, without sign-off's procedures,
and compares every port's setup and hold slack with those of the source. The
worst slacks in functional mode, source against written (ns):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``pix_in_tdata``
     - 2.0532 / 2.0530
     - 0.5379 / 0.5376
     - 3.2527 / 3.2532
     - 0.1168 / 0.1174
   * - ``pix_in_tvalid``
     - 2.4997 / 2.4995
     - 0.4916 / 0.4914
     - 3.3960 / 3.3965
     - 0.0914 / 0.0919
   * - ``pix_out_tdata``
     - 2.8245 / 2.7530
     - 0.5680 / 0.4965
     - 3.7843 / 3.7307
     - 0.1882 / 0.1346
   * - ``pix_out_tvalid``
     - 3.1432 / 3.0717
     - 0.5895 / 0.5180
     - 3.8858 / 3.8323
     - 0.1948 / 0.1413
   * - ``ring_in_data``
     - 21.3033 / 21.3042
     - 0.5551 / 0.5560
     - 22.8448 / 22.8452
     - 0.1557 / 0.1562
   * - ``ring_out_data``
     - 20.3044 / 20.2554
     - 1.5248 / 1.4758
     - 22.4932 / 22.4699
     - 0.5159 / 0.4926

Input slacks agree within 1 ps. With the written file the pixel output slacks
are 72 ps lower at slow and 54 ps lower at fast (the ring outputs 49 and
23 ps), because the source's reference register shares part of the clock tree
with each launching register and the timer credits that common path, which a
plain number cannot carry. With that
credit turned off in both sessions, no port in either mode moves by more than
0.9 ps at slow and 0.6 ps at fast, the distance of the reference register from
the mean. The check fails above 2 ps. The lowest port slack with the written
files is +0.068 ns (hold at ``scan_out`` in shift mode at fast, +0.145 ns with
the source).

Timing model against the block
------------------------------

Each model session also reports the model's arcs at zero slew and a 20 fF load
beside the block's own times at the same ports: a setup time is the period
less the latest required arrival at the port, a hold time the earliest one,
and a clock-to-output the arrival at the port. Worst bit of each port (ns):

.. list-table::
   :header-rows: 1

   * - Port, arc
     - Model, slow
     - Block, slow
     - Model, fast
     - Block, fast
   * - ``pix_in_tdata`` setup
     - -0.3118
     - -0.0818
     - -0.2481
     - -0.0181
   * - ``pix_in_tdata`` hold
     - 1.3325
     - 1.3825
     - 0.6439
     - 0.6939
   * - ``pix_in_tvalid`` setup
     - -0.7599
     - -0.5299
     - -0.3925
     - -0.1625
   * - ``pix_in_tvalid`` hold
     - 1.3814
     - 1.4314
     - 0.6707
     - 0.7207
   * - ``pix_out_tdata`` late
     - 3.3351
     - 3.5089
     - 1.3660
     - 1.4363
   * - ``pix_out_tdata`` early
     - 2.8807
     - 2.7425
     - 1.1914
     - 1.1336
   * - ``pix_out_tvalid`` late
     - 3.0320
     - 3.1901
     - 1.2696
     - 1.3348
   * - ``pix_out_tvalid`` early
     - 2.9036
     - 2.7640
     - 1.1984
     - 1.1403

At every pixel input the model's setup and hold are the block's less its own
clock uncertainty (0.23 ns and 0.05 ns), to 0.1 ps. At every pixel output the
block's late arrival is 5.1 to 5.2% above the model's late arc and its early
arrival 4.8 to 4.9% below the early one, which is the block's 5% derate. The models thus
leave the uncertainty and the derate to the chip's own constraints.

Rebuilt views
-------------

The LEF and both Liberty models are committed under ``views/`` and listed
under ``[[rebuilt]]``:

.. code-block:: text

   $ signoff run signoff/sliven_wts.toml --only rebuilt --out build/signoff-rebuilt -v
   PASS  rebuilt      3 of 3 items passed, 0 s
           pass views/sliven_wts.lef: equals build/views/sliven_wts.lef
           pass views/sliven_wts_slow.lib: 0 entries differ from build/views/sliven_wts_slow.lib
           pass views/sliven_wts_fast.lib: 0 entries differ from build/views/sliven_wts_fast.lib

In a scratch copy of the project, the first setup value of ``pix_in_tvalid``
in the slow model was made 5% larger, and the same command failed:

.. code-block:: text

   FAIL  rebuilt      2 of 3 items passed, 0 s
           fail views/sliven_wts_slow.lib: 1 entries differ from build/views/sliven_wts_slow.lib:
                sliven_wts/pix_in_tvalid/timing/rise_constraint/values (-0.83349 against -0.7938)

Power
-----

``make power`` simulates the three loads on the routed netlist as before and
now reports them on the final layout with the typical and slow SPEF of
``make views``, one session a corner. It took 12 min (7 min of simulation,
5 min of reports). Standard-cell power (mW):

.. list-table::
   :header-rows: 1

   * - Corner, wires
     - Full load
     - Idle
     - Half rate
   * - typical, placement estimates (before)
     - 110.811
     - 14.176 (12.8%)
     - 46.276 (41.8%)
   * - typical, extracted
     - 107.463
     - 13.503 (12.6%)
     - 44.663 (41.6%)
   * - slow, placement estimates (before)
     - 90.529
     - 11.368 (12.5%)
     - 37.667 (41.6%)
   * - slow, extracted
     - 88.776
     - 10.903 (12.3%)
     - 36.720 (41.4%)

The specification's limits are 15% idle and 60% half rate. The breakdown on
extracted wires, where clock tree, registers and combinational logic are
switching and internal power, leakage is that of the standard cells, and the
SRAMs are given apart (mW):

.. list-table::
   :header-rows: 1

   * - Corner
     - Load
     - Clock tree
     - Registers
     - Combinational
     - Leakage
     - Cells
     - SRAMs
   * - typical
     - full
     - 23.227
     - 53.248
     - 30.960
     - 0.027
     - 107.463
     - 9.457
   * - typical
     - idle
     - 8.201
     - 5.128
     - 0.149
     - 0.026
     - 13.503
     - 0.510
   * - typical
     - half rate
     - 13.256
     - 21.440
     - 9.940
     - 0.027
     - 44.663
     - 3.986
   * - slow
     - full
     - 18.616
     - 45.104
     - 24.934
     - 0.122
     - 88.776
     - 7.786
   * - slow
     - idle
     - 6.567
     - 4.102
     - 0.122
     - 0.112
     - 10.903
     - 0.745
   * - slow
     - half rate
     - 10.621
     - 17.964
     - 8.013
     - 0.123
     - 36.720
     - 3.504

Sign-off's power of run r04, 106.3 mW in all with 97.6 mW in standard cells,
averages the whole workload run (547 us), where ``make power`` takes the
load's window (148 to 426 us). On the same activity, sign-off's own typical
SPEF gives 106.831 mW of standard cells (0.6% below the view's SPEF), and
that becomes 104.713 mW with the flow platform's copy of the typical
Liberty, which sign-off reads. The remaining 7 mW are left to the different
windows, which were not compared.

The place and route tool's own power report was tried on the same layout,
SPEF and activity: it gave 30.6 mW of internal power in registers, where
OpenROAD, whose timer sign-off runs, gives 49.3 mW. The power reports
therefore stay in OpenROAD.

``make power-selftest`` reports a copy of the activity again with the idle
limit at 0.05 and then without the slow SPEF. It ends with:

.. code-block:: text

   power_loads: typ idle power is over its limit
   power_loads: slow idle power is over its limit
   POWER LOADS FAIL
   power_loads: FAIL no build/verif/power_selftest/spef/sliven_wts_slow.spef
   selftest: the check failed the idle limit below its ratio and the missing parasitics

A typical SPEF cut after its first 1,000 nets, given to ``scripts/power_loads.tcl``
by hand, stopped the report before any figure:

.. code-block:: text

   power: FAIL 131181 loaded nets have no parasitics, for example _099318_/Y

On the release layout
---------------------

``make signoff`` in the clean checkout of run r05 (commit 8da2109, eight
threads) ran ``make views`` and ``make power`` on the release layout, whose
``final.def`` is the one of ``build/pnr`` in the working tree (MD5
29d7e633a8940eac4d519e3fe15d5816). The committed LEF and Liberty models were
written from it, and sign-off's rebuilt check held them equal to the rebuilt
ones (3 of 3 items).

.. code-block:: text

   sliven_wts.lef       MACRO sliven_wts / CLASS BLOCK ; / SIZE 2001.6 BY 3001.32 ; 96 PIN entries
   sliven_wts_slow.lib  cell ("sliven_wts") / area : 5723095.597 ; 94 pins, 6 buses, 2 supply pins
   sliven_wts_func_slow.sdc
     # clk: early 1.9599 ns, late 2.2149 ns, mean of 15641 registers
     set_input_delay -clock clk -max 5.7149 [get_ports pix_in_*]

The 96 LEF pins and the 94 Liberty pins are the 94 signal bits of the port
table in the interface description, with ``VDD`` and ``VSS``. The Liberty
area is the cells' and SRAMs' area, not the outline. Mean clock arrivals
(ns) that the written constraints hold:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow early / late
     - Fast early / late
   * - ``clk``
     - 1.9599 / 2.2149
     - 0.8321 / 0.9520
   * - ``ring_clk``
     - 1.1725 / 1.3334
     - 0.5089 / 0.5854

Each written constraint file read back in a fresh session moved no port
slack by more than 1.3 ps without the shared-path credit. Worst bit of each
pixel port, model against block (ns):

.. list-table::
   :header-rows: 1

   * - Port, arc
     - Model, slow
     - Block, slow
     - Model, fast
     - Block, fast
   * - ``pix_in_tdata`` setup
     - -0.3563
     - -0.1263
     - -0.2864
     - -0.0564
   * - ``pix_in_tdata`` hold
     - 1.3150
     - 1.3650
     - 0.6620
     - 0.7120
   * - ``pix_in_tvalid`` setup
     - -0.7084
     - -0.4784
     - -0.3690
     - -0.1391
   * - ``pix_in_tvalid`` hold
     - 1.3444
     - 1.3944
     - 0.6440
     - 0.6940
   * - ``pix_out_tdata`` late
     - 3.2325
     - 3.4012
     - 1.2948
     - 1.3617
   * - ``pix_out_tdata`` early
     - 2.8333
     - 2.6970
     - 1.1526
     - 1.0968
   * - ``pix_out_tvalid`` late
     - 2.9445
     - 3.0979
     - 1.2036
     - 1.2655
   * - ``pix_out_tvalid`` early
     - 2.8475
     - 2.7106
     - 1.1569
     - 1.1008

As on the earlier layout, the inputs differ by the clock uncertainty and the
outputs by the 5% derate. Power of the three loads on the release layout
(mW, standard cells unless marked):

.. list-table::
   :header-rows: 1

   * - Corner
     - Load
     - Clock tree
     - Registers
     - Combinational
     - Leakage
     - Cells
     - SRAMs
   * - typical
     - full
     - 25.439
     - 53.317
     - 30.919
     - 0.028
     - 109.704
     - 9.457
   * - typical
     - idle
     - 7.375
     - 5.133
     - 0.161
     - 0.027
     - 12.696 (11.6%)
     - 0.510
   * - typical
     - half rate
     - 13.421
     - 21.450
     - 9.858
     - 0.028
     - 44.757 (40.8%)
     - 3.986
   * - slow
     - full
     - 20.337
     - 45.215
     - 24.889
     - 0.125
     - 90.566
     - 7.786
   * - slow
     - idle
     - 5.901
     - 4.112
     - 0.133
     - 0.115
     - 10.261 (11.3%)
     - 0.745
   * - slow
     - half rate
     - 10.732
     - 17.993
     - 7.938
     - 0.125
     - 36.788 (40.6%)
     - 3.504

``make power-selftest`` and ``make views-selftest`` ran in the same
``make signoff`` and failed their broken inputs as they should.

What was left unchecked or stays open
-------------------------------------

* The flow and the views read the kit's Liberty (revision 0.1.4), sign-off
  the flow platform's copy (0.1.3). On sign-off's slow SPEF, functional setup
  slack is +0.201 ns with the kit's files and +0.333 ns with the platform's,
  so the committed models are slower than sign-off's timing.
* The views' extraction gives 975.1 pF of wire capacitance at nominal, 3.4%
  more than sign-off's (943.1 pF). Functional setup slack at slow is
  +0.127 ns on the views' SPEF and +0.201 ns on sign-off's, with the same
  timer and Liberty.
* The timing model leaves out exceptions that name ``-through`` or ``-to``,
  such as the bounded crossings between the two clocks, so it can be tighter
  there than the block.
* 3,718 of 469,042 pins have no activity in each load and take the timer's
  default.
* ``make views-selftest`` and ``make power-selftest`` run in ``make signoff``
  but not in CI.
* ``make clock-skew`` and ``make sram-paths`` read the slow and fast SPEF of
  the views, which now carry the corners' capacitance scale; run r05 gives
  their figures on the release layout.
