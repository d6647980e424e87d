Run r11: release 1.3, the status clear as a metal change on release 1.2
=======================================================================

Release 1.3 makes ``write_lost`` write-one-to-clear (specification, section
Status clear) without a new cell. ``make eco`` ran on release 1.2's routed
layout as ``make route`` leaves it (``build/pnr/final.def`` of run r10's
layout, built at 1ad39e6), with the router at 8 threads. The patched RTL
copy was synthesized with the release's own script as the reference for
equivalence.

The cone
--------

The patch adds 0x05 to the writable decode, so that a status frame's
address waits in a late-write entry until its close, and decodes the status
register from bits 7, 6, 2 and 0 of the entry. The change to the netlist
was worked out by hand from the release's gates, which the ECO script finds
by query: the ring's registers by name, the frame close as the one net that
the ``write_lost`` update, a load of ``captured`` and a load of
``second_captured`` all take, and the writable decode of bits 2 to 0 as the
one cell fed by ``ring_in_data[0]`` to ``[2]``. Four design pins move onto
new nets, and 15 spare gates of ``spare_west_5``, the west cluster nearest
the ``write_lost`` flop (155 um), make them:

.. list-table::
   :header-rows: 1

   * - New net
     - Spare gate
     - Inputs
     - Drives
   * - ``eco_writable_low``
     - nand2_1_0
     - ``ring_in_data`` bits 2 and 1
     - the writable decode's a21o, pin A2 (was bits 2 to 0)
   * - ``eco_head_high``, ``eco_head_low``
     - nor2_1_0, and2_1_0
     - head entry address bits 7, 6 and 2, 0
     - ``eco_commit_ok``
   * - ``eco_captured_n``
     - inv_1_0
     - ``captured``
     - ``eco_commit_ok``, ``eco_head_clear``
   * - ``eco_commit_ok``
     - a21oi_1_0
     - captured and not a status address
     - the commit gate, pin A2 (was ``captured``)
   * - ``eco_second_high``, ``eco_second_low``, ``eco_second_captured_n``
     - nor2_1_2, and2_1_1, inv_1_1
     - second entry address bits, ``second_captured``
     - ``eco_second_ok``
   * - ``eco_second_ok``
     - a21oi_1_1
     - second entry captured and not a status address
     - the second entry's close gate, pin A2 (was ``second_captured``)
   * - ``eco_head_clear``, ``eco_second_clear``, ``eco_status_n``
     - nor2_1_1, nor2_1_3, nor2_1_4
     - a status frame in either entry
     - ``eco_keep``
   * - ``eco_close_n``
     - nand2_1_1
     - the frame close and ``ring_out_data[2]``
     - ``eco_keep``
   * - ``eco_keep``, ``eco_lost_next``
     - or2_1_0, and2_1_2
     - no clear, and the old ``write_lost`` update
     - ``write_lost``'s D pin (was the update)

No flip-flop is used, so the clock tree and the scan chains are untouched.
The decode of bits 2 to 0 keeps its place with no load. The cluster has
20 gates and 2 flip-flops left.

Routing
-------

The script reads the start DEF, connects the spares, and sorts the nets
whose pins changed: 15 new nets, 10 nets that lost a pin (the six tie nets
of the cluster, ``captured``, ``second_captured``, the old update and the
orphaned decode output), all below Metal4 and routed again whole, and 12
nets that only gained a load and keep their wires. Each of those 12 gets a
branch from its driver's pin, routed as a net of its own with the driver
and the new load. Every other net is made special, with its wires inside
the routed area (10.8 to 353.6 um by 2,035.5 to 2,833.6 um, plus 40 um) held
as special wires, so the router sees them as obstacles and moves none. The
37 nets are routed on Metal2 and Metal3 and spliced into the start DEF by
``eco/splice_routes.py``.

Two trials failed first:

* The router found no access point on the flop outputs
  (``[ERROR DRT-0073] No access point for u_ring.buffer_address\[2\]$_DFF_P_/Q``),
  because the held wires of the same net covered the pin. The wires within
  0.5 um of a branch's driver pin are now held as the branch's own.
* Writing the scratch DEF stopped on a held special wire of 5 database
  units (``[ERROR ODB-0465] A special wire of net _003263_ is odd in both
  directions``). The held wires are dropped before the scratch DEF is
  written, since the splice takes them from the start DEF.

The router's own count in the scratch session ended at 45 markers, every one
between a net and its branch at the driver's pin or on a held wire cut at the
edge of the area. On the spliced layout ``check_drc`` over the changed nets'
box finds none, and ``check_antennas`` finds no net over the ratio.

.. image:: ../doc/images/release_1.3_change.png
   :width: 250
   :alt: the west column from 2,030 to 2,840 um with the changed nets and the spare cluster marked

The picture (``make eco-picture``) shows the west column from y = 2,030 to
2,840 um with Metal4 and above left out. The 37 changed nets are marked
whole, the old wiring of the 12 branched nets included, and the cluster
``spare_west_5`` sits where the marks gather, at about (160, 2,340) um.

Masks
-----

``make eco-masks`` compares every wiring statement of the two DEFs:

.. code-block:: text

   compare_layers: Metal2: 73 removed, 557 added, on 37 nets
   compare_layers: Metal3: 28 removed, 333 added, on 35 nets
   compare_layers: Via1: 39 removed, 65 added, on 37 nets
   compare_layers: Via2: 35 removed, 410 added, on 35 nets
   compare_layers: PASS, masks changed: Metal2, Metal3, Via1, Via2

Metal1 keeps its shapes, so four masks change, one fewer than planned. No
net needed Via3 or Metal4. The branches from the flop outputs in the address
registers (about 2,050 um) climb 300 um north to the cluster in short Metal2
and Metal3 steps around the held wiring, which is why Via2 grew most.

Checks on the trial
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - Release 1.3 trial
   * - equivalence with the synthesized RTL
     - equal to its own
     - equal to the patched copy, 15 used spares kept (``make eco-equiv``)
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (sign-off ``frozen``, 12 of 12 items)
   * - nets rerouted
     -
     - 37 (sign-off ``frozen``)
   * - route check, setup and hold at slow
     - +0.156 ns, +0.090 ns
     - +0.156 ns, +0.090 ns
   * - changed paths (ring_clk), setup at slow and hold at fast
     -
     - +20.221 ns, +0.520 ns
   * - antenna nets, router rule violations
     - 0, 0
     - 0, 0

The route check figures are from the check as it stood before it took the
technology LEF's via resistances. ``check_wiring`` on the spliced layout
lists 13 points on 5 nets where a branch meets its net's old wiring at the
driver (10 joints by metal alone, 2 overlaps and one ring through the pin).
The nets are whole by geometry, and sign-off's routing and LVS checks judge
them.

Checks on the technology LEF's via resistances
----------------------------------------------

The route check, ``make clock-skew`` without a SPEF and ``make sram-paths``
now set their parasitics with the flow's own layout rules, so every cut
layer takes the technology LEF's resistance (20 ohm for Via1 to Via4) in
place of the platform's tenth of it. Their readings on release 1.2's layout
before and after:

.. list-table::
   :header-rows: 1

   * - Reading
     - 2-ohm vias
     - Technology LEF
   * - route check, setup and hold at slow on ``clk``
     - +0.156 ns, +0.090 ns
     - +0.146 ns, +0.101 ns
   * - route check, setup and hold on ``ring_clk``
     - +15.745 ns, +0.370 ns
     - +15.722 ns, +0.367 ns
   * - clock skew without a SPEF, ``clk`` registers at slow
     - insertion 2.755 to 3.101 ns, skew 346 ps
     - insertion 2.775 to 3.129 ns, skew 354 ps
   * - clock skew without a SPEF, ``ring_clk`` registers at slow
     - insertion 1.533 to 1.614 ns, skew 80 ps
     - insertion 1.543 to 1.622 ns, skew 79 ps
   * - SRAM paths after the clock tree, worst read slack (RB1)
     - +0.227 ns
     - +0.230 ns

The routed figures of ``make sram-paths`` (RB1 +0.202 ns) and of ``make
clock-skew`` on the views' SPEF read extracted parasitics and do not change.
The worst setup path of the route check moved into the forward transform's
column pass. The route check on release 1.3's layout reads the same +0.146
and +0.101 ns, since the change touches only ``ring_clk`` paths.
