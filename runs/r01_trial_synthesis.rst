Run r01: trial synthesis and the lane count
===========================================

The first synthesis of the whole design, with every unit and all eleven SRAMs
at full size and ``LANES`` = 4, was run at the slow corner on the RTL of
commit 69348ae (``make synth``, 8 threads, 20 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Synthesized
   * - cells
     - 105,000 (113,000 in the plan's budget)
     - 115,027
   * - flip-flops
     - about 14,000
     - 16,738
   * - clock gates
     -
     - 385, none over 64 flip-flops
   * - flip-flops behind gates
     - at least 90%
     - 94.5%
   * - cell area
     -
     - 1,764,837 um2 (3,415,963 um2 with the SRAMs)

The unit counts taken while the units were written were 27,311 cells for the
forward transform, 36,400 for the lanes, 21,600 for the inverse transform,
7,173 for the overlap-add, 2,659 for the reorder and 7,811 for the line
buffer and block former.

Lane count
----------

``LANES`` stays at 4. The count is 9.5% above the specification's 105,000 and
within 2% of the plan's own budget of 113,000, so it is not far off. Two lanes
would save about half the lanes' 36,400 cells, but the pipeline would then be
busy all the time at half rate, and the half-rate power target (60% of full
load) could not be met. Two lanes would also need a coefficient stream of two
values a beat, which the transforms do not have, and three lanes do not divide
the block.

Timing at synthesis
-------------------

The synthesis estimate of the layout missed the clock by 0.38 ns on a reset
path that holds only because synthesis ignores the ``scan_mode`` case analysis
on the reset bypass. The worst register paths were the forward column pass
(-0.076 ns) and the inverse row pass (-0.072 ns). The unrepaired wire report
gave -2.02 ns on the overlap-add's window multiply, which placement repairs.
Every SRAM read path had +0.518 ns with ideal clocks, and the worst clock-gate
enable path +6.643 ns.

Equivalence of the netlist with the RTL passed in 4 min 10 s, with registers
matched freely rather than one to one.
