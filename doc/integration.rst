Sliven-WTS integration
======================

Sliven-WTS is a flat hard macro in IHP SG13G2 that denoises and sharpens the
12-bit luma stream of the image pipeline at 130 MHz. It holds about 125,000
synthesized cells and eleven 512x64 SRAMs, takes its parameters from the SoC's
register ring at 25 MHz, and has all of its streams on the west edge. The
function, the stream rules and the registers are in the specification and the
interface description.

This guide describes release 1.4, a new layout of the design in an outline a
tenth smaller than that of releases 1.0 to 1.3, with release 1.3's status
clear in its sources. Figures marked "run r14" or "run r15" were measured on
the layout of release 1.4. Run r15 built its clock tree again for idle
power, which left the outline, pins, grid, placement and scan chains of run
r14 as they were. The sections Release 1.1 to Release 1.4 say what each release
changed for the chip, and their figures name the runs that made them: r05
for release 1.0, r07 for release 1.1, r10 for release 1.2, and r11 and r12
for release 1.3.

Outline
-------

The block is a rectangle of 1,896.96 by 2,846.34 um (5,399,393 um2), the area
that the chip reserves for it. Releases 1.0 to 1.3 took 2,001.60 by
3,001.32 um. The origin is the south-west corner, and the views are drawn in
orientation R0 with north up. The core holds the cells and SRAMs and runs from
(10.08, 11.34) to (1,886.88, 2,835.00) um, which makes it 1,876.80 by
2,823.66 um. The line-buffer SRAMs sit against the north edge, the partial-sum
and reorder SRAMs against the south edge, and a column of logic 237 um wide
behind the west edge holds the ring interface (the specification, section
Floorplan).

The pin order and the supply straps below are given for R0. If you place the
block mirrored or rotated, the edges, the order of the pins and the direction
of the straps turn with it.

Pins
----

The signal pins lie on the outline. The streams use the west edge on
Metal3, and the scan pins use the south edge on Metal4. Pins of a group are
5.04 um apart, snapped to the Metal4 tracks on the south edge. Each bus runs
from its most significant bit, so north to south on the west edge and west to
east on the south edge. The spans below give the centres of the first and
last pin of each group, and the LEF gives the coordinates and the antenna
data of each pin.

.. list-table:: West edge, north to south (run r14)
   :header-rows: 1

   * - Group
     - Pins
     - Count
     - Clock
     - y (um)
     - Placed
   * - ring inputs
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data[7:0]``,
       ``ring_in_frame``
     - 11
     - ``ring_clk``
     - 2,716.98 to 2,666.58
     - just north of the pixel inputs
   * - pixel inputs
     - ``pix_in_tdata[15:0]``, ``pix_in_tvalid``, ``pix_in_tuser``,
       ``pix_in_tlast``
     - 19
     - ``clk``
     - 2,641.38 to 2,550.66
     - centred on the channel between the two rows of line-buffer SRAMs
   * - core clock and reset
     - ``clk``, ``rst_n``
     - 2
     - ``clk``
     - 1,425.90 and 1,420.86
     - at half the height
   * - pixel outputs
     - ``pix_out_tdata[15:0]``, ``pix_out_tvalid``, ``pix_out_tuser``,
       ``pix_out_tlast``
     - 19
     - ``clk``
     - 300.72 to 210.00
     - centred on the channel between the two rows of reorder SRAMs
   * - ring outputs
     - ``ring_out_data[7:0]``, ``ring_out_frame``
     - 9
     - ``ring_clk``
     - 184.80 to 144.48
     - just south of the pixel outputs

.. list-table:: South edge, west to east (run r14)
   :header-rows: 1

   * - Group
     - Pins
     - Count
     - Clock
     - x (um)
     - Placed
   * - scan
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - see Scan
     - 50.40 to 216.96
     - under the west column, from eight pitches inside the core's west
       edge

The block has 94 signal pins, 60 on the west edge and 34 on the south edge,
and none on the north and east edges. The ports themselves are described in
the interface description, section Ports.

The pins keep the edges and the order of releases 1.0 to 1.3, but they are
placed from the new edge lengths. Against release 1.2, the 32 pins from
``ring_clk`` to ``rst_n`` moved south with the north edge, the ring and pixel
inputs by 154.98 um and ``clk`` and ``rst_n`` by 77.28 um. The pixel outputs,
the ring outputs and the scan pins keep their coordinates from the origin.
Because the outline is new, you must place the block again and route to the
pin coordinates of the release 1.4 LEF.

Supply
------

``VDD`` feeds the cells and both supplies of each SRAM (``VDD!`` and
``VDDARRAY!``), and ``VSS`` is the only ground. The block's supply pins are its
TopMetal1 straps, which run north to south over the whole core. The table
gives the straps of the release 1.4 LEF beside release 1.2's.

.. list-table::
   :header-rows: 1

   * - Property
     - Release 1.4 (run r14)
     - Release 1.2 (run r10)
   * - layer and direction
     - TopMetal1, north to south
     - the same
   * - width
     - 2.2 um
     - the same
   * - pitch of one net
     - 75.6 um, with ``VDD`` and ``VSS`` alternating every 37.8 um
     - the same
   * - first strap
     - ``VSS``, centred 13.6 um east of the core's west edge (x = 23.68 um)
     - the same
   * - last strap
     - ``VDD`` at x = 1,875.88 um
     - ``VSS`` at x = 1,989.28 um
   * - straps
     - 25 of ``VDD`` and 25 of ``VSS``
     - 26 of ``VDD`` and 27 of ``VSS``
   * - length
     - 2,824.10 um, from y = 11.12 to 2,835.22 um
     - 2,979.08 um, from y = 11.12 to 2,990.20 um

The straps stop 11.12 um short of the north and south edges. A few reach
0.41 um further, at one end in release 1.4 (the three westernmost of each
net) and at both ends in release 1.2 (six of ``VSS``).

Inside the block the Metal1 rails join the TopMetal1 straps directly, and
Metal5 straps over the SRAMs join their Metal4 supply pins to TopMetal1.
Nothing is drawn on TopMetal2.

Your grid connects to the block from TopMetal2, which belongs to the chip and
is left empty over the block. Run your TopMetal2 straps east to west across
the block and place TopVia2 wherever they cross a TopMetal1 strap of the same
net. How often they cross sets the block's IR drop (see Power and IR drop).
Over the block, as elsewhere, keep 5 um between TopMetal2 lines where one of
them is wider than 5 um and they run side by side for more than 50 um (the
kit's rule TM2.bR).

The straps keep their x positions from the origin. Release 1.4 drops the
easternmost ones (``VDD`` at x = 1,951.48 um and ``VSS`` at 1,913.68 and
1,989.28 um), so each of your TopMetal2 straps crosses 25 straps of its net
over the block, where it crossed 26 of ``VDD`` or 27 of ``VSS``. The straps
now end 155 um further south, so at the same pitch fewer of your TopMetal2
straps cross the block. Remove the TopVia2 that sat on the dropped straps or
north of the new strap ends, and check that your grid still feeds the block
at the pitch for which you take its IR drop (see Power and IR drop).

Routing over the block and halos
--------------------------------

The LEF obstructs Metal1 to TopMetal1 over the whole outline, so you may route
over the block on TopMetal2 only, signals as well as supply. The block's
parasitics were extracted with nothing above TopMetal1, so wires that you run
over it add coupling that its timing did not include.

Cells and SRAMs stay inside the core, 10.08 um from the east and west edges
and 11.34 um from the north and south edges. Signal wires on Metal2 to Metal5
run in that margin. They reach the outline at the pins and come within 0.5 um
of the east edge (run r14). The obstructions keep your router at the kit's
spacing from them, and a placement halo around the block is needed only for
the chip's rules, such as well spacing to your cells.

Clocks
------

``clk`` runs at 130 MHz (7.692 ns) and ``ring_clk`` at 25 MHz (40 ns). The
two are asynchronous, and the crossings between them are synchronized inside
the block, so you need no phase relation between them. In scan shift both run
at 25 MHz. Each clock has a tree of its own, built at the slow corner with at
most eight sinks a buffer. The block was timed with a setup uncertainty of
0.23 ns, a hold uncertainty of 50 ps and a derate of 5% on cells and wires, at
the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C)
corners.

Insertion delay runs from the clock pin to the clock pins of the registers.
``make clock-skew`` measures it on the extracted wires of the hand-off SPEF,
and it is the same in both modes.

.. list-table:: Insertion delay (min to max, mean) and skew, run r15
   :header-rows: 1

   * - Clock
     - Slow insertion (ns)
     - Slow skew (ps)
     - Fast insertion (ns)
     - Fast skew (ps)
   * - ``clk``
     - 1.91 to 2.35, mean 2.11
     - 444
     - 0.80 to 0.99, mean 0.88
     - 190
   * - ``ring_clk``
     - 1.26 to 1.34, mean 1.28
     - 85
     - 0.53 to 0.57, mean 0.54
     - 34

The SPEF of each corner scales the extracted capacitance by 1.12 (slow) and
0.88 (fast). In release 1.2 the skew of ``clk`` was 334 ps at slow and
136 ps at fast (run r10). The specification derives why the design needs no
tighter tree (section Scan chains and clock trees).

Port budgets are not referenced to the clock pin. Each input and output delay
in the block's constraints is taken from the clock's arrival at one register,
the one that stays nearest the mean arrival of all registers of that clock at
every corner. A budget therefore starts when the clock edge reaches the
block's registers, which at slow is about 2.1 ns after it enters the ``clk``
pin. The registers next to the ports lie within 69 ps of that mean at slow
and 33 ps at fast for ``clk``, and within 59 ps and 13 ps for ``ring_clk``
(run r15). If your registers on the other side of a port see the clock at
the same arrival, the budgets below apply to your paths as written. Any
difference between the two arrivals comes out of your share or adds to it.

Port budgets
------------

An input delay is the time after the clock edge by which your path must
deliver the data to the pin. An output delay is the time that your path needs
after the pin, setup of your register included. The block keeps the rest of
the period, less the uncertainty. A minimum of 0 means that an input may
change at the clock edge and no earlier, and that an output keeps its value
until that edge. Outputs come straight from flip-flops.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Maximum (ns)
     - Minimum (ns)
   * - ``pix_in_*``
     - ``clk``
     - functional and shift
     - input 3.5
     - 0.0
   * - ``pix_out_*``
     - ``clk``
     - functional and shift
     - output 3.1
     - 0.0
   * - ``ring_in_*``
     - ``ring_clk``
     - functional and shift
     - input 16.0
     - 0.0
   * - ``ring_out_*``
     - ``ring_clk``
     - functional and shift
     - output 16.0
     - 0.0
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``clk``
     - shift
     - 16.0 each way
     - 0.0
   * - ``scan_in[15:14]``, ``scan_out[15:14]``
     - ``ring_clk``
     - shift
     - 16.0 each way
     - 0.0
   * - ``scan_out[15:0]``
     - as in shift
     - functional
     - output 3.1
     - 0.0
   * - ``rst_n``
     - none
     - functional
     - 7.692 from the pin to its synchronizer
     - no hold check
   * - ``ring_rst_n``
     - none
     - functional
     - 40.0 from the pin to its synchronizer
     - no hold check

Each input was timed as driven by an ``sg13g2_buf_2`` and each output with a
load of 20 fF, clocks, resets and scan pins included. Drive no input more
weakly and load no output more heavily than that, or time the block again at
the chip level with your drivers and loads.

Resets
------

Each clock domain has an active-low reset. A reset is asserted
asynchronously and released through a two-stage synchronizer, so the logic
leaves reset two edges of its clock after the pin rises. Hold a reset low for
at least its minimum length with its clock running. You may assert the two
resets alone, together or in either order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 4 ``ring_clk`` cycles (160 ns, 21 ``clk`` cycles), with ``ring_clk``
       running
     - Clears the core domain: the frame in progress, the pipeline, the
       output and the active parameters, which return to their reset values.
       ``pix_out_*`` go low. The ring keeps running with its staging values,
       and a parameter copy in progress is abandoned.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Clears the ring domain: the decoder, the forwarding registers, the
       late-write buffer and the staging registers. If a copy holds the staging registers frozen, they
       clear when the freeze is released. The core keeps processing.

While ``ring_rst_n`` is low, ``ring_out_*`` stay low and the block passes no
byte on, so the nodes after it see an idle ring. After the release the block
passes on and decodes a byte only once an earlier ring edge, the last one in
reset included, has sampled ``ring_in_frame`` low, so a ring frame under way
at the release is lost. After ``rst_n`` the block ignores
the pixel input until the next ``pix_in_tuser``, which may come in the first
clock after the synchronized release. The interface description, section
Resets, gives the details.

Scan
----

Scan is full. Each flip-flop is a scan flip-flop on one of 16 chains, which
were stitched by location after placement so that both ends of each chain lie
near the scan pins. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and
each ``scan_in`` pin drives its chain through a buffer beside the pin. No
chain is longer than 1,000 flip-flops.

.. list-table:: Chains of release 1.4 (run r14)
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops a chain
   * - 0 to 13
     - ``clk``
     - 989 or 990
   * - 14 and 15
     - ``ring_clk``
     - 572 (chain 14) and 573 (chain 15)

Chain 14 changed clock in release 1.4. It was a ``clk`` chain in releases
1.0 to 1.3, which had 15 chains on ``clk`` and chain 15 alone on
``ring_clk`` (923 or 924 and 1,145 flip-flops from release 1.2 on). Your
tester must now shift chain 14 with ``ring_clk``, together with chain 15.
The order of every chain is in ``build/pnr/7_stitch.chains`` after ``make
stitch``. The 62 spare flip-flops are on no chain.

No chain crosses between the clocks, so the tester may run ``clk`` and
``ring_clk`` unrelated, each at 25 MHz. ``scan_mode`` takes both reset
synchronizers out of the path, so that the reset pins reach the flip-flops
directly. ``scan_en`` selects the scan input of the flip-flops and opens
the clock gates through its test enable.

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional mode
     - Shift
   * - ``scan_mode``
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 1
   * - ``scan_in[15:0]``
     - 0
     - chain data
   * - ``scan_out[15:0]``
     - follows the last flip-flop of its chain, and you can leave it open
     - chain data
   * - ``rst_n``, ``ring_rst_n``
     - as the chip needs
     - 1
   * - ``clk``, ``ring_clk``
     - 130 MHz and 25 MHz
     - 25 MHz each

SRAM BIST ports
---------------

Inside each SRAM wrapper the BIST inputs (``A_BIST_EN``, ``A_BIST_CLK``,
``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``,
``A_BIST_DIN`` and ``A_BIST_BM``) are tied low, and ``A_DLY`` is tied high as
the kit recommends. No BIST port reaches the outline, so the chip cannot run a
memory BIST on these SRAMs. The SRAM arrays are not on any scan chain.

Views
-----

``make views`` builds the hand-off views from the routed layout into
``build/views/``, and runs the flow first where the layout is out of date. It
builds all views in one go. It extracts the routed wires once and writes
the SPEF of each corner from that extraction. For the slow and the fast
corner it then loads that corner's Liberty alone and writes each mode's SDC
and the timing model. At the slow corner it also writes the LEF and the
netlist. The GDS is copied from the layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Mode
     - Contents
   * - GDS
     - ``sliven_wts.gds``
     - all
     - all
     - routed layout merged with the standard-cell and SRAM layouts, top cell
       ``sliven_wts``, no metal fill
   * - LEF
     - ``sliven_wts.lef``
     - all
     - all
     - outline, signal pins with antenna data, TopMetal1 supply pins,
       obstructions on Metal1 to TopMetal1
   * - Liberty
     - ``sliven_wts_slow.lib``
     - slow, 1.08 V, 125 C
     - functional
     - timing model at the boundary, with the clock tree's insertion delay
   * - Liberty
     - ``sliven_wts_fast.lib``
     - fast, 1.32 V, -40 C (SRAM model at -55 C)
     - functional
     - as the slow model
   * - netlist
     - ``sliven_wts.v``
     - all
     - all
     - routed netlist with the scan chains and the fill cells, without supply
       ports
   * - SPEF
     - ``sliven_wts_typ.spef``, ``sliven_wts_slow.spef``,
       ``sliven_wts_fast.spef``
     - typical, slow, fast
     - all
     - routed wires, extracted with the platform's nominal rules, with the
       capacitance scaled by 1.12 at slow and 0.88 at fast
   * - SDC
     - ``sliven_wts_func_slow.sdc``, ``sliven_wts_func_fast.sdc``
     - slow, fast
     - functional
     - clocks, budgets, resets and clock-domain crossings
   * - SDC
     - ``sliven_wts_shift_slow.sdc``, ``sliven_wts_shift_fast.sdc``
     - slow, fast
     - shift
     - both clocks at 25 MHz, scan held on, resets held off

Use the Liberty models to time the block at the chip level in functional mode.
For shift, and for any corner or check that the models do not cover, time the
netlist with its SPEF and the SDC of the mode. At the typical corner there is
only the SPEF, which serves the power figures. The netlist has no supply
ports, so it is not a netlist for LVS. The folder ``build/views/work/`` holds
the logs and the intermediate files of the views, which you do not need.

Each mode's SDC is written for each corner (``sliven_wts_func_slow.sdc``
and so on) and needs nothing but the block's ports. The budgets are resolved
to numbers after the clock tree. In a timing session of the routed block at
that corner, each clock's reference register is found as the sign-off
constraints find it: the rising-edge register, SRAMs and clock gates left
out, whose mean of early and late arrival lies nearest the mean of all of
them. Its late arrival is added to each ``-max`` input budget and its early
arrival to each ``-min`` one, and the other way round for outputs, which
gives plain ``set_input_delay`` and ``set_output_delay`` values against the
clock pin. The SDC names that register in a comment. From release 1.2
``make views`` then reads each written SDC in a fresh session and requires
the source constraints' port slacks within 0.5 ps; releases 1.0 and 1.1
counted from the mean arrival and allowed 2 ps. Use the SDC of the corner
that you time.

Power and IR drop
-----------------

Power is given for three loads of the testbench. Full load is its sustained
workload, one pixel a clock at the shortest line period of 1,292 clocks. Idle
keeps both clocks running with no pixels. Half rate sends one pixel every
other clock at a line period of 2,584 clocks. ``make power`` simulates each
load on the routed netlist and reports it on the extracted wires of the
hand-off SPEF at the typical and slow corners, with the SRAMs apart, since
the limits count standard cells only.

.. list-table:: Power in mW, run r15
   :header-rows: 1

   * - Corner
     - Load
     - Clock tree
     - Registers
     - Combinational
     - Leakage
     - Standard cells
     - Share of full load
     - SRAMs
   * - typical
     - full
     - 16.43
     - 38.35
     - 34.58
     - 0.03
     - 89.38
     - 100%
     - 9.46
   * - typical
     - idle
     - 7.24
     - 4.94
     - 0.30
     - 0.03
     - 12.50
     - 14.0% (at most 15%)
     - 0.51
   * - typical
     - half rate
     - 10.35
     - 16.29
     - 11.29
     - 0.03
     - 37.96
     - 42.5% (at most 60%)
     - 3.99
   * - slow
     - full
     - 13.26
     - 32.56
     - 27.94
     - 0.12
     - 73.88
     - 100%
     - 7.79
   * - slow
     - idle
     - 5.85
     - 3.94
     - 0.25
     - 0.11
     - 10.14
     - 13.7%
     - 0.75
   * - slow
     - half rate
     - 8.36
     - 13.64
     - 9.14
     - 0.12
     - 31.26
     - 42.3%
     - 3.50

The clock tree column holds the clock buffers and gates, and the registers
column the flip-flops with their clock pins. ``make power`` takes each load
over its window of steady activity (for the full load 148 to 426 us of the
workload run), while the sign-off run averages the whole workload run, so
its figure is not the same measure. Release 1.2's standard cells drew
88.59 mW at full load and 12.48 mW idle (14.1%) at typical (run r10).

On the older Liberty revision that the sign-off command reads, ``make
power`` gives the standard cells 87.28 mW at full load, 12.37 mW idle and
37.20 mW at half rate at typical, so idle comes to 14.2% and half rate to
42.6% of full load (run r15). The idle load is mostly the clock tree and the registers' clock pins, which run
with no pixels.

Sign-off's power on the whole workload run, standard cells and SRAMs at
typical on extracted wires, is 89.74 mW, under the goal of 97.4 mW (run r15).

The static IR drop is measured at the typical corner (1.2 V) from the block's
TopMetal1 pins to its cells, and the limit is 3% of a rail. Where your grid
feeds the straps sets the drop, so it is measured for the best and the worst
feed.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Feed assumed
     - Power assumed
     - Layout
     - ``VDD``
     - ``VSS``
   * - each strap fed at its two ends only (``make ir-drop``)
     - 0.2 toggles a clock on each net
     - release 1.4, run r15
     - 2.21% (26.5 mV)
     - 2.08% (25.0 mV)
   * - each strap fed at its two ends only (``make ir-drop``)
     - 0.2 toggles a clock on each net
     - release 1.2, run r10
     - 2.32%
     - 2.16%

Sign-off feeds each TopMetal1 pin along its whole length, and on release
1.2 it read 0.18% at 89.0 mW of full load (run r10).

On release 1.4 it reads 0.17% (2.03 mV on ``VDD``, run r15).

Your TopMetal2 straps feed the block where they cross it, which lies between
these two cases. ``make ir-drop SOURCE_PITCH=75`` adds a feed every 75 um
along each strap, so you can measure the drop for the pitch of your grid.
The drop in your grid down to the block's pins adds to the block's drop, so
the chip and the block must share the limit.

Release 1.1
-----------

Release 1.1 gives the ring interface's late-write buffer a second entry, so
that no ring write is lost at a start of frame with both clocks at speed.
Release 1.0 loses the second of two writes sent one or two idle bytes apart
when the first closes in the first two ring clocks of the copy freeze, and
sets ``write_lost``. The change was made on release 1.0's routed layout: 66
cells were added in the rows north of the ring decoder, where filler was
taken out and put back, and no cell of release 1.0 moved or was removed
(run r07).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 against release 1.0
   * - outline, pins and LEF
     - unchanged; the LEF differs in its title line only
   * - ring writes
     - a write lands two ring clocks after its byte 3, or later behind a
       write that waited in the freeze, and writes land at most one every two
       ring clocks, in arrival order (the interface description, section
       Register ring)
   * - ``write_lost``
     - set only when a write finds both entries full, which needs ``clk``
       stopped in a copy
   * - ``ring_clk`` tree
     - skew 99 ps at slow and 44 ps at fast, the ring's port registers
       within 57 ps of the mean (31 and 17 ps in release 1.0)
   * - timing models
     - ``clk``, pixel and scan arcs unchanged; the ``ring_clk`` insertion
       of the model up to 44 ps later at most and 38 ps earlier at least at
       slow; ``ring_out_data`` clock to output within 1 ps at slow, one of
       its transition tables indexed anew; the ring's minimum period 8.687
       ns at slow (8.654 ns in release 1.0), against its 40 ns
   * - scan
     - the ring domain's chain (chain 15) holds 1,145 flip-flops, 20 more;
       the chain list of release 1.1 is ``build/eco/pnr/eco.chains``

You build release 1.1 at its commit (cf078e9) with ``make eco-views``,
which first builds release 1.0's layout, then the change and its views into
``build/eco/views/``. Its LEF and Liberty models are committed there under
``views/release_1.1/``.

Release 1.2
-----------

Release 1.2 cuts the block's power at full load by about a sixth and changes
nothing that you place or wire. The function, the ports, the pins and their
shapes, the outline, the block slot and the output delay of 32 clocks are
those of release 1.1. The layout is new: a new netlist, a new clock tree and
spare cells, so you must read the new views again (run r10).

.. list-table::
   :header-rows: 1

   * - Item
     - What you must redo
   * - placement, pins, halos, supply straps, routing over the block
     - nothing; the LEF keeps the size, pins, pin shapes, layers and
       obstructions of release 1.1 (``make views-compare`` at release 1.2's
       commit, which compared with release 1.1's views)
   * - antenna figures
     - read the new LEF; the pins' antenna areas changed (run r10)
   * - timing
     - read the new Liberty models at slow and fast and the new per-corner
       SDC; every port arc stays inside its budget (run r10)
   * - clock insertion
     - ``clk`` reaches its registers 2.10 to 2.43 ns after the pin at slow
       (mean 2.26) and 0.89 to 1.02 ns at fast (mean 0.95), the port
       registers within 102 ps and 41 ps; ``ring_clk`` 1.30 to 1.35 ns and
       0.54 to 0.58 ns (``make clock-skew``)
   * - scan
     - the 15 ``clk`` chains hold 923 or 924 flip-flops each, and the ring
       chain 1,145 as in release 1.1
   * - power
     - the block's own figure falls from 108.3 to about 90 mW at full load
       (below)

Power of the three loads on the final layout's extracted wires, at typical,
in mW (``make power``, run r10). The kit's Liberty 0.1.4 is the flow's, and
the platform's older revision 0.1.3 is the one that sign-off reads. The
figures cover the load window of each load:

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells, kit Liberty
     - Standard cells, older revision
     - SRAMs
   * - full load
     - 88.59
     - 86.50
     - 9.46
   * - idle
     - 12.48 (14.1%)
     - 12.34 (14.3%)
     - 0.51
   * - half rate
     - 37.70 (42.5%)
     - 36.94 (42.7%)
     - 3.99

At the slow corner the standard cells draw 73.09 mW at full load, 10.11 mW
idle (13.8%) and 30.99 mW at half rate (42.4%).

Spare cells
~~~~~~~~~~~

Release 1.2 places 31 clusters of spare cells, so that a later change can be
made in metal alone. Each cluster holds three a21oi_1, three and2_1, four
buf_2, five inv_1, two mux2_1, five nand2_1, five nor2_1, three o21ai_1,
three or2_1, two sdfrbpq_1, one xnor2_1 and one xor2_1 (37 cells), with
every input on one of ten tielo cells. That is 1,147 spare cells, about 1%
of the design's cells, and 15,805 um2 with their ties. A spare flip-flop's
clock pin is tied low, so it is no sink of the clock tree and on no scan
chain. The instances are named ``spare_REGION_N_CELL_K``. ``make spare-list``
prints the clusters of a layout and fails if an input is not tied.

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Centres (x, y in um)
   * - west column
     - ``spare_west_0`` to ``_6``
     - x 178 to 180, y 223, 646, 1,073, 1,497, 1,925, 2,351, 2,775 (run r10)
   * - block former and forward transform (front)
     - ``spare_front_0`` to ``_7``
     - x 547 to 1,795 at y 2,261 and 2,748
   * - gain lanes
     - ``spare_lanes_0`` to ``_3``
     - x 556 to 1,787 at y 1,773
   * - inverse transform and overlap-add (back)
     - ``spare_back_0`` to ``_7``
     - x 547 to 1,794 at y 1,285 and 770 to 869
   * - reorder side
     - ``spare_reorder_0`` to ``_3``
     - x 546 to 1,795 at y 249

Release 1.3
-----------

Release 1.3 makes ``write_lost`` write-one-to-clear (interface description,
section Status bits) and changes nothing else. It is a metal-only change of
release 1.2's layout: 15 spare gates of the west cluster ``spare_west_5``
carry the new logic, no cell is added, removed, moved or resized, filler
included, and only Metal2, Metal3, Via1 and Via2 change. Metal1, Via3 and
every layer above keep release 1.2's shapes (run r11, ``make eco-masks``).

.. list-table::
   :header-rows: 1

   * - Item
     - What you must redo
   * - masks
     - Metal2, Metal3, Via1 and Via2 only; the base layers and the masks from
       Via3 up are release 1.2's
   * - placement, pins, halos, supply straps, routing over the block
     - nothing; the LEF equals release 1.2's line for line, antenna figures
       included (``make eco-views-compare``, run r11)
   * - timing
     - read the release 1.3 Liberty models at slow and fast and the per-corner
       SDC. Only ring arcs moved, on the bits whose drivers gained a branch:
       ``ring_out_*`` clock-to-output up to 0.75 ns later at slow and
       0.23 ns at fast, and ``ring_in_*`` setup up to 0.47 ns longer and
       hold up to 0.24 ns shorter at slow. Every arc stays inside its
       budget
   * - clock insertion and scan
     - nothing; the trees and chains are release 1.2's, and ``make
       eco-clock-skew`` reads the same insertion to 1 ps
   * - power
     - nothing; the three loads read within 2 uW of release 1.2's
       (``make eco-power``: 88.59, 12.48 and 37.70 mW at typical)

The views of release 1.3 are written by ``make eco-views`` at its last
commit (16a208a) into ``build/eco/views``, and its LEF and Liberty models
are committed there under ``views/release_1.3/``. The make targets named in
this section exist only at release 1.3's commits.

After the change ``spare_west_5`` keeps one a21oi_1, four buf_2, three
inv_1, two mux2_1, three nand2_1, three o21ai_1, two or2_1, two sdfrbpq_1,
one xnor2_1 and one xor2_1, with no and2_1 or nor2_1 left. The other 30
clusters are untouched (``make eco-spare-list``). One gate of release 1.2,
the decode of ``ring_in_data`` bits 2 to 0, now drives nothing and stays in
place.

Release 1.4
-----------

Release 1.4 lays the same design out again in an outline a tenth smaller,
so that the chip gets area back. Its function is release 1.3's, now built
from the sources with no patch. The ports, the pin edges and their order,
the port budgets, the clocks, the resets and the output delay of 32 clocks
stay as they were. The layout, its grid, its clock trees and its chains are
new, so you must place the block again and read every view of release 1.4
(runs r14 and r15).

.. list-table::
   :header-rows: 1

   * - Item
     - What you must redo
   * - placement and halos
     - Place the block again in its outline of 1,896.96 by 2,846.34 um. The
       core margins, the obstructions and the need for a halo are those of
       release 1.2.
   * - pins
     - Route to the pins of the new LEF. The ring inputs, the pixel inputs,
       ``clk`` and ``rst_n`` moved south, and the other pins keep their
       coordinates from the origin (section Pins).
   * - supply straps and TopMetal2 crossings
     - 25 straps of each net, 2,824.10 um long, in place of 26 of ``VDD``
       and 27 of ``VSS`` 2,979.08 um long. Place your TopVia2 on the
       crossings that remain (section Supply).
   * - timing models
     - Read the new Liberty models at slow and fast and the per-corner
       SDCs. Every port arc of both models stays inside its budget. The
       arcs of ``scan_out[14]`` now start from ``ring_clk`` in place of
       ``clk``.
   * - antenna figures
     - Read the new LEF. 269 antenna lines changed on 53 pins.
   * - clock insertion
     - ``clk`` reaches its registers 1.91 to 2.35 ns after the pin at slow
       and 0.80 to 0.99 ns at fast, against 2.10 to 2.43 ns at slow in
       release 1.2, and ``ring_clk`` 1.26 to 1.34 ns and 0.53 to 0.57 ns
       (section Clocks).
   * - scan chains 14 and 15
     - Chain 14 now shifts on ``ring_clk``, so ``scan_in[14]`` and
       ``scan_out[14]`` are timed on ``ring_clk`` like chain 15's pins.
       Chains 14 and 15 hold 572 and 573 flip-flops, and chains 0 to 13
       hold 989 or 990. Load the new chain order into your tester.
   * - power
     - Take the new figures of section Power and IR drop. At typical the
       standard cells draw 89.38 mW at full load (88.59 mW in release 1.2)
       and 14.0% of that idle, and 14.2% on the Liberty revision that
       sign-off reads.

``make views-compare`` compared the views with release 1.2's (run r15). It
found the new size, the 32 moved pins, the new straps and the new
obstruction shapes that it expects, the same pin layers, directions and
shape sizes, and every port arc at slow and fast inside its budget. The
smallest margin is 0.116 ns, on the hold time of ``pix_in_tvalid`` at fast.
The 16 arcs of ``scan_out[14]`` moved from ``clk`` to ``ring_clk``, which
the check expects, and it passes.

Spare cells of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 places the 31 clusters of release 1.2 again, with the same mix
of 37 cells each and the same rule of placement, one group in each region
of the pipeline and in the west column. Release 1.3's change used 15 spare
gates of ``spare_west_5``, but that logic is now ordinary logic of the
sources, so every spare is unused again.

``make spare-list`` finds the 31 clusters on release 1.4's layout, 0 of
1,147 spare cells used, with 310 tie cells and 15,805 um2 as in release 1.2
(run r14):

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Centres (x, y in um)
   * - west column
     - ``spare_west_0`` to ``_6``
     - x 126 to 127, y 211, 616, 1,017, 1,421, 1,826, 2,227, 2,631
   * - block former and forward transform (front)
     - ``spare_front_0`` to ``_7``
     - x 443 to 1,690 at y 2,132 and 2,593
   * - gain lanes
     - ``spare_lanes_0`` to ``_3``
     - x 451 to 1,681 at y 1,696
   * - inverse transform and overlap-add (back)
     - ``spare_back_0`` to ``_7``
     - x 443 to 1,690 at y 1,261 to 1,263 and 771 to 869
   * - reorder side
     - ``spare_reorder_0`` to ``_3``
     - x 441 to 1,690 at y 249 to 250
Release 2.0, in development
---------------------------

Release 2.0 is a speed grade of release 1.4 for ``clk`` at 150 MHz
(6.667 ns). It keeps the outline, the pins, their shapes and layers and the
supply straps, and its ports behave clock for clock as release 1.4's, so it
is meant to replace release 1.4 in place, and it still runs at 130 MHz. It is
not signed off. The views under ``views/`` and every figure above are still
release 1.4's. What changes for the chip so far:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 2.0
   * - ``clk``
     - 7.692 ns (130 MHz)
     - 6.667 ns (150 MHz), or 7.692 ns
   * - ``rst_n`` minimum length
     - 4 ``ring_clk`` cycles, 21 ``clk`` cycles
     - 4 ``ring_clk`` cycles, 25 ``clk`` cycles at 150 MHz
   * - scan chains 0 to 13 (``clk``)
     - 989 or 990 flip-flops
     - 1,055 or 1,056 flip-flops on the current trial layout (run r17)
   * - scan chains 14 and 15 (``ring_clk``)
     - 572 and 573
     - unchanged
   * - shift of the longest chain at 25 MHz
     - 39.6 us
     - 42.2 us

The chain lengths come from the 2.0 netlist's 14,772 core flip-flops and
change only if the netlist does. Your test program must take the longer core
chains. The timing models, the LEF's antenna figures and the clock insertion
are given here once release 2.0 is laid out and signed off.


What was not run or rests on an estimate
----------------------------------------

The release 1.4 figures in this guide come from the project's own checks on
its layout (runs r14 and r15), except the power on the whole workload run
and the static IR drop fed along every pin, which are the sign-off
command's. Its record run ended SIGNOFF PASS at 19e0565, with setup
+0.180 ns at slow and hold +0.090 ns at fast, and its release run SIGNOFF
PASS at 6906432 (run r15). The first layout of release 1.4, signed off in
run r14, missed the idle power limit and is replaced.

* The written SDCs count from the register that the sign-off constraints
  count from, as they have since release 1.2. Release 1.1's counted from the mean
  clock arrival and gave the pixel ports' slacks at fast 3.2 ps away from
  the sign-off command's (run r07). The sign-off command reads an older
  Liberty revision and its own extraction, so its choice of register can
  still differ by a few ps.
* Releases 1.0 to 1.3 ran the kit's DRC deck without its extra rules and
  without the density rules. The GDS carries no metal fill, so your fill
  and density checks must cover the block's area.

* Release 1.4's record runs took the kit's extra DRC rules as well and
  found no marker (runs r14 and r15). The density rules were not run.

* Extraction used the platform's nominal rules only. Sign-off took the slow
  and fast corners as 1.12 and 0.88 times the nominal capacitance. The
  hand-off SPEF files apply the same factors, and the clock figures above
  were measured on them.
* The SRAMs were timed with the kit's Liberty models at the slow, typical
  and fast corners. The kit's fast SRAM model is characterized at -55 C while
  the standard cells' is at -40 C, so the fast corner combines the two. No
  figure here rests on an abstract or typical-only SRAM model.
* ``make power`` and the hand-off views read the kit's Liberty files, while
  the sign-off command reads the flow platform's copy of an older revision,
  and the views' extraction gives about 3% more wire capacitance than the
  sign-off's. The timing models are therefore slower than the sign-off
  timing (run r06). ``make ir-drop`` gives each net 0.2 toggles a clock in
  place of the testbench's activity, which comes to more than twice the
  power of the full load.
* Only the functional and shift modes were timed. Capture, with
  ``scan_mode`` high and ``scan_en`` low, was not timed as a separate mode.
  The shift was simulated through all 16 chains of release 1.4's routed
  netlist (``make scan-shift``, run r14), but no test patterns were
  generated, so the fault coverage of the chains is not known.
* The Liberty models cover the functional mode only. When they were written,
  the tool warned that it leaves out path exceptions with ``-through`` or
  ``-to``, so a model may be tighter than the block.
