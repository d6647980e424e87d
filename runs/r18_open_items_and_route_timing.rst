Run r18: open items with figures, and route timing at both corners in both modes
================================================================================

The list of open items, ``tb/pending``, held one row, ``*``, which the
specification's lock gives. The route check and the ECO stage both read that
row as a listing of every item, and the list gave no figure to hold a miss
to. So a setup miss of any size printed ``OPEN`` and passed, and the ECO
stage skipped its stop on pins over their capacitance limit. The route check
also timed the slow corner in functional mode only, on nominal wires, so the
hold miss at the fast corner never reached CI. CI passed every step of run
r17 on a layout that missed setup, hold and three capacitance limits.

Fix
---

* ``tb/pending`` holds a row for each miss of the layout checks, with its
  worst slack, its count of endpoints or pins, and its cause. Their keys have
  no colon (``route/setup/func/slow``, ``eco/capacitance``), so sign-off
  reads them as the project's own. Sign-off's lock check accepts the rows,
  since the locked list may be narrowed.
* ``scripts/pending.py`` reads the rows and judges a figure: a slack of zero
  or more passes, a miss is open while its worst slack and its count are no
  worse than its row's, and anything else fails. The lock's ``*`` and
  sign-off's keys hold nothing open there.
* The route check times setup and hold at the slow and fast corners in
  functional and shift mode, each in a session with that corner's Liberty
  alone (``scripts/route_timing.tcl``), on the hand-off views' SPEF, whose
  capacitance is the nominal extraction's times 1.12 and 0.88 as sign-off
  scales it. It judges the eight figures and the ECO stage's capacitance
  figure against the list. A row under which nothing fails fails the
  check.
* The ECO stage writes its worst capacitance slack and count, judges them
  against ``eco/capacitance``, and stops on a miss that the row does not
  hold. The row's key and figures are an input of the stage's stamp.

Results
-------

The layout is run r17's (``final.def`` MD5 22c5e348..., flow of f0f45e5 on
the RTL of 8dfdc5a), since the change moves no cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route check before (slow corner, func, nominal wires)
     - Route check after
   * - setup, slow, func
     - -0.413 ns, listed under ``*``
     - -1.167 ns on 5 endpoints, open within its row
   * - setup, fast, func
     - not timed
     - +2.160 ns
   * - setup, slow and fast, shift
     - not timed
     - +13.851 and +20.124 ns
   * - hold, slow, func and shift
     - +0.089 ns (func only)
     - +0.128 ns in each mode
   * - hold, fast, func and shift
     - not timed
     - -0.080 ns on 4 endpoints in each mode, open within its rows
   * - pins over their capacitance limit after the ECO stage
     - 3, skipped under ``*``
     - 3, worst -0.126 pF at 1.18 times the nominal wires, open within its
       row

The new session on the nominal SPEF reads -0.413 ns on 2 endpoints, the old
figure, so the extraction agrees and the 0.754 ns comes from the slow
corner's capacitance scale. The worst path runs from
``u_line_buffer.pixel_data[4]`` through a ``sg13g2_a22oi_1`` of the write
data multiplexer (2.462 ns) and a ``sg13g2_inv_2`` (2.096 ns) on long nets to
``A_DIN[52]`` of LB1. The other setup endpoints are LB1's ``A_WEN`` (-0.856
ns) and ``A_MEN`` (-0.236 ns) and ``A_DIN[52]`` of LB0 (-0.554 ns) and LB2
(-0.134 ns). The hold misses are ``A_ADDR`` pins of LB0 and LB1 (-0.080 to
-0.042 ns), the same four in both modes.

Self-tests
----------

``make route-check-selftest`` gives the route check a clean set of figures
but one, and takes about a second. It fails a setup miss of -3.000 ns on 5
endpoints against a row of -0.413 ns on 2, the same miss under a bare ``*``,
a hold miss at the fast corner in functional mode (-0.066 ns on 4) and one in
shift mode (-0.056 ns on 1) with no row, a row with no miss, and a row that
gives no figure; it passes -0.400 ns on 2 within its row. The route check of f0f45e5's parent printed
``OPEN`` and passed the -3.000 ns case under ``*``.

``make eco-selftest`` runs the ECO stage on the routed layout with no round
and a list holding only ``*``. It stopped in 9 s on 61 pins over their
limit, worst -0.288 pF, with no row, and wrote no database.

Sign-off on this layout
-----------------------

A whole sign-off run (``signoff run signoff/sliven_wts.toml``, 84 minutes,
the kit's extra DRC rules included) on the views written by ``make views``
gave SIGNOFF FAIL: 26 checks passed, and slack, clocks, electrical, rebuilt
and record failed. Each failure now has a row in ``tb/pending``. From its
report:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 684 s
           fail setup/func/slow_1p08V_125C: -1.0503 ns (at least 0), u_line_buffer.pixel_data[4]$_DFF_P_/Q to u_line_buffer.u_lb1.u_macro/A_DIN[52]; 4 of 33290 endpoints miss, by 2.488 ns in all
           fail hold/func/fast_1p32V_m40C: -0.080292 ns (at least 0), u_line_buffer.sram_address[0][4]$_DFFE_PP_/Q to u_line_buffer.u_lb0.u_macro/A_ADDR[4]; 4 of 33284 endpoints miss, by 0.1981 ns in all
   FAIL  electrical   7 of 19 items passed, 629 s
           fail slew/func/slow_1p08V_125C: 96 pins over; worst u_line_buffer.u_lb0.u_macro/A_DIN[43] 2.35 ns (at most 0.5952), u_line_buffer.u_lb1.u_macro/A_DIN[48] 2.317 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer37818/X 402.2 fF (at most 300), hold36230/X 308.1 fF (at most 300)
   FAIL  clocks       14 of 16 items passed, 1206 s
           fail slew/func/typ_1p20V_25C: 501.92 ps (at most 150), u_line_buffer.g_read[1].value[6]$_DFF_P_/CLK; 47 of 15917 pins over
   PASS  power        4 of 4 items passed, 1420 s
   PASS  ir           2 of 2 items passed, 1720 s
   PASS  drc          3 of 3 items passed, 5030 s
   PASS  lvs          10 of 10 items passed, 2121 s
   PASS  goals        7 of 7 items passed, 0 s

Sign-off's figures: full-load power 111.1 mW on its workload at 6.667 ns
(goal 112.4 mW), static IR drop 0.19% on VSS, setup -1.050 ns, hold -0.080
ns. Its setup figure lies 0.117 ns above the route check's on the same
scaled wires. The rebuilt check fails because the committed views are
release 1.4's, and the record check because ``runs/signoff.csv`` holds
release 1.4's record run (r15).

The slew and clock misses have one cause, found by reading the DEF. The
read registers of LB0 and LB1 sit in the channel between the line-buffer
rows, which is a fence for the SRAMs' interface. The clock tree's leaf
buffers and the reset buffers that serve them are not members of the fence
and stand south of LB2 and LB3 (y about 2,300 to 2,330 um, against the
row's 2,352 um). All 120 read registers inside the fence take their clock
and their reset from such a driver, and the wires run round the west end of
LB2 (x 246.7 um) and back east inside the channel. The write multiplexer's
gate on the worst setup path (``_122408_``, y 2,298 um) does the same. This
was found after the run and not worked on.

What was not run
----------------

The ECO stage's buffer insertion was not changed and still leaves the three
pins over their limit. The line-buffer write path, the SRAM input hold and
the fence's buffers were not worked on. Idle and half-rate power, gating
and the scan shift were not measured on this layout.
