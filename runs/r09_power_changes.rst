Run r09: the release 1.2 changes measured before routing
========================================================

Each change of the specification's section Power was measured on its own
netlist, with the activity of the held workload simulated on that netlist
(``make power-stage``), against release 1.1's RTL built the same way. Power
is in mW at typical on the platform's Liberty revision that sign-off reads,
over the workload's load window, so sign-off's own figure comes out about
0.93 of these (run r08). At synthesis the netlist has ideal clocks and no
wires. At the clock-tree stage (``POWER_STAGE=cts``) the placed layout has
its trees, with wires estimated from placement.

Baselines
---------

Release 1.1's RTL at 41375a3 gave 108.45 mW at synthesis (116,244 cells,
16,775 flip-flops, 386 clock gates) and 121.65 mW at the clock-tree stage
(132,814 cells, slow setup +0.287 ns, hold +0.189 ns). The placement stage
without trees was also run (156.95 mW), but there the bare clock nets
charge every clock pin with a slow edge, and units that did not change moved
by up to 1.7 mW, so it is not used to judge a change.

Divider and phase
-----------------

The divider retires two quotient bits a stage (1,664 flip-flops in the four
lanes in place of 3,296) and the lanes take their phase from shared
registers and a counter (12 flip-flops in place of 272). At synthesis:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Divider and phase
   * - divider
     - 24.34
     - 14.04
   * - divider phase bits
     - 1.97
     - 0 (12 shared flip-flops now count in the lanes)
   * - gain lanes, other
     - 14.86
     - 14.49
   * - total
     - 108.45
     - 95.11

By class the divider's clock pins fell from 17.62 to 8.86 mW and its
register data from 2.09 to 1.17 mW, while its logic rose from 1.93 to
2.72 mW for the third trial and the wider select. The net saving, 10.3 mW in
the divider and 2.0 mW of phase bits, bears out the expected 9.0 and 1.7 mW
on sign-off's basis. Synthesis first shared one adder between the two second
trials after the first trial's sign, which put two carry chains in series
and made the divider the latest path of the synthesis estimate (-0.43 ns).
Selecting the remainder by AND-OR terms keeps the three subtractions apart.
After placement the worst double stage ends 0.666 ns inside the period at
slow (release 1.1's worst single stage: 0.796 ns). The divider's unit test
(``make divider-test``) checks 400,128 pairs against the exact gain, E = 0
among them, and its self-test fails copies without the forced odd divisor or
with a wrong third trial.

Transposes
----------

The in-place arrays were measured at the clock-tree stage in two steps: as
first written, and with each value's data pins held at zero outside its
write (design review finding 1.2-33). Clock tree, clock pins, register
data, logic and total:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - In place
     - Data pins held
   * - forward transpose
     - 1.05, 2.00, 1.31, 0.36: 4.71
     - 0.56, 0.50, 1.39, 0.33: 2.78
     - 0.47, 0.50, 0.40, 0.64: 2.01
   * - inverse transpose
     - 1.02, 2.00, 1.21, 0.65: 4.87
     - 0.52, 0.50, 1.63, 0.94: 3.59
     - 0.45, 0.50, 0.35, 1.13: 2.43
   * - forward transform, other
     - 17.03
     - 17.05
     - 17.19
   * - inverse transform, other
     - 15.34
     - 14.98
     - 15.52

The clock pins fell as expected (1.5 mW a transpose), but with the arrays as
first written the register data rose, because every value's data pins follow
the line that enters, which changes every clock. Holding them at zero
outside the write took the data from 1.39 and 1.63 mW to 0.40 and 0.35 mW.
The read multiplexers and the AND-OR terms count in the transforms' logic.
Net, the two transposes with the rest of both transforms went from 41.95 to
37.15 mW (2.5 and 2.3 mW a transpose, against the expected 2.9). The 16:1
read multiplexer takes about 15,600 um2 more than the 2:1 selection it
replaces, in a standalone synthesis, and the held data pins about 41,000
um2 at synthesis for both arrays. The transposes' unit test
(``make transpose-test``) runs both arrays beside a model of the shifting
arrays over four seeds of 40,000 clocks with flush slots, gaps and resets;
its self-test fails a forward decode without the toggle and an inverse read
one line early.

Both changes together
---------------------

With the divider, the phase and the in-place arrays (before the data pins
were held), the clock-tree stage gave 103.30 mW against release 1.1's
121.65 mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Both
   * - divider
     - 24.26
     - 14.85
   * - divider phase bits
     - 2.06
     - 0
   * - gain lanes, other
     - 15.45
     - 15.39
   * - forward transpose
     - 4.71
     - 2.89
   * - inverse transpose
     - 4.87
     - 3.71
   * - clock trunk
     - 13.63
     - 9.25
   * - total
     - 121.65
     - 103.30

The clock trunk moves between tree builds by a few mW with the same RTL, so
only the changed units' rows measure the changes. The synthesized netlist
has 120,949 cells, 15,000 flip-flops and 437 clock gates (1,746,158 um2 of
standard cells, against 1,774,276 um2), and the twelve bench runs pass with
1,000 pixels per 1,000 clocks and 32 clocks of latency. Sign-off's mutant
check on this RTL caught 93.3% of all mutants and 85% in control logic; two
of its survivors lie in changed files (see run r10).

The release RTL, with the data pins held, gave 92.68 mW at synthesis
against release 1.1's 108.45 mW (96.99 against 112.86 mW on the kit's
Liberty).

What was not run
----------------

Each change was measured at synthesis and at the clock-tree stage; the
placement stage without trees was run but is not used. The idle and
half-rate loads are not measured at these stages.
