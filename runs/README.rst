Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner with 5% derate and 0.23 ns setup uncertainty, and with ideal clocks
before the clock tree. Overflow is in global-route tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - 69348ae
     - synthesis
     - -0.076 (estimate)
     -
     -
     -
     -
     - 3,415,963
     - r01_trial_synthesis.rst
   * - r02
     - 080d2b1
     - placement
     - +0.372
     - 0
     - not run
     - 4,176
     - not run
     - 3,737,668
     - r02_first_placement.rst
   * - r03
     - 60d282e
     - detailed route
     - +0.278
     - 0
     - +0.046 slow, +0.022 fast
     - 47 (global route after the tree)
     - 0
     - 64.6% utilization
     - r03_first_route.rst
   * - r04a
     - b7eb4b7
     - whole sign-off, FAIL
     - +0.248
     - 0
     - -0.056 (shift, fast)
     - 34 (global route)
     - 0
     - 64.8% utilization
     - r04_first_signoff.rst
   * - r04
     - 28a1f2e
     - whole sign-off, PASS
     - +0.333
     - 0
     - +0.063 (fast)
     - 30 (global route)
     - 0
     - 64.7% utilization
     - r04_first_signoff.rst
   * - r05
     - 8da2109
     - whole sign-off from a clean checkout, PASS
     - +0.292
     - 0
     - +0.094 (fast)
     - 0 (global route)
     - 0
     - 65.0% utilization
     - r05_closure.rst
   * - r06
     - 8da2109
     - hand-off views and power on the r05 layout
     -
     -
     -
     -
     -
     -
     - r06_views_power.rst
   * - r07
     - 474ded9
     - release 1.1, the change on r05's layout, whole sign-off from a clean
       checkout, PASS
     - +0.292
     - 0
     - +0.094 (fast)
     - not run (incremental route)
     - 0
     - 62 cells added
     - r07_release_1_1.rst
   * - r08
     - e2f6d6a on r05's layout
     - power analysis by unit and class, sign-off's power check alone
       (108.28 mW)
     - not run
     - not run
     - not run
     - not run
     - not run
     - r05's layout
     - r08_power_analysis.rst
   * - r09
     - 41375a3 to 25a6e3b
     - synthesis and clock trees, power of each release 1.2 change
     - +0.243 (after the tree)
     - 0
     - +0.108 (slow, after the tree)
     - not run
     - not run
     - 64.1% utilization
     - r09_power_changes.rst
   * - r10
     - 1ad39e6 (views 704bf23)
     - release 1.2, whole sign-off from a clean checkout, PASS
     - +0.228
     - 0
     - +0.071 (fast)
     - 2 (global route)
     - 0
     - 64.8% utilization
     - r10_release_1_2.rst
   * - r11
     - 279606e to 35f9cb5 on r10's layout
     - release 1.3's metal change, spliced routes and its checks
     - +0.146 (route check)
     - 0
     - +0.101 (route check, slow)
     - not run (scratch session)
     - 0
     - 0 cells added, 37 nets rerouted
     - r11_release_1_3_eco.rst
   * - r12a
     - 35f9cb5 (record) on r11's layout
     - release 1.3, whole sign-off, FAIL: bench, coverage, mutants and gate
       simulation on the first testbench patch; 27 other checks passed
     - +0.228
     - 0
     - +0.071 (fast)
     - not run
     - 0
     - 64.8% utilization
     - r12_release_1_3_signoff.rst
   * - r12
     - 4ed2795 (record), 8583c41 (release) on r11's layout
     - release 1.3, whole sign-off of the change, PASS
     - +0.228
     - 0
     - +0.071 (fast)
     - not run
     - 0
     - 64.8% utilization
     - r12_release_1_3_signoff.rst
   * - r13
     - f1b4959 to 91a5319 (working tree)
     - release 1.4's trial floorplans t1 to t6 and trees t7 to t9, to
       global route; t5 and t7 to detailed route
     - +0.344 (t5, global route)
     - 0
     - +0.205 (t5, route check, slow)
     - 0 in both passes (t5); 4 to 22 in t1 to t4
     - 0 (t5)
     - 69.25% at the floorplan, 72.0% routed
     - r13_release_1_4_floorplan.rst
   * - r14a
     - 3354e01 (record)
     - release 1.4, whole sign-off with the extra DRC rules, stopped by the
       machine's memory limit about 35 minutes in, no verdict; 23 checks
       had passed, slack among them
     - passed, not kept
     - 0
     - passed, not kept
     - 0 (global route)
     - not reached
     - 72.0% utilization
     - r14_release_1_4_signoff.rst
   * - r14
     - 53612f5 (record), db61102 (release)
     - release 1.4, own checks and whole sign-off, PASS
     - +0.445
     - 0
     - +0.058 (fast)
     - 0 (global route)
     - 0, with the extra rules
     - 72.0% utilization
     - r14_release_1_4_signoff.rst
   * - r15a
     - e91be18 (record)
     - release 1.4 with the new clock tree, whole sign-off, stopped after
       the electrical check failed (one pin at 320.5 fF against 300 fF)
     - not kept
     - 0
     - not kept
     - 0 (global route)
     - not reached
     - 72.25% utilization
     - r15_release_1_4_idle_power.rst
   * - r15
     - f5c2939 (tree), 1b3875b (ECO stage), 19e0565 (record)
     - release 1.4's trees a to g at the tree stage, tree e with the
       capacitance ECO through own checks and whole sign-off, PASS
     - +0.180
     - 0
     - +0.090 (fast)
     - 0 (global route)
     - 0, with the extra rules
     - 72.25% utilization
     - r15_release_1_4_idle_power.rst
   * - r16
     - 68aa3a4 (study), 2d725e5 (testbench), 9b96a5a (bench check)
     - release 1.4's routed layout timed at 6.667 ns; the unchanged RTL
       synthesized at 6.667 ns and taken to global route in release 1.4's
       floorplan (trial); testbench at 6.25 to 7.692 ns
     - -0.846 routed; trial -0.670 placed, -6.814 at global route
     - -530.3 routed; trial -782.9
     - +0.090 (fast, unchanged)
     - trial 2,876 (global route)
     - not run
     - trial 1,841,903 um2 of cells, 72.8% utilization
     - r16_speed_grade_study.rst
   * - r17
     - aa7bbcc (flow) on the RTL of 8dfdc5a
     - release 2.0's RTL at 6.667 ns through the ECO stage in release
       1.4's outline; tall frames on release 1.4 and 2.0
     - -0.413 (ECO stage, extracted); -2.623 at global route
     - -0.603 (2 endpoints, line-buffer SRAM inputs)
     - +0.089 slow, -0.066 fast
     - 118 first pass, 131 repaired
     - 0 router violations
     - 71.43% at the floorplan with spare cells
     - r17_release_2_0_first_layout.rst
   * - r18
     - f0f45e5 (flow) on the RTL of 8dfdc5a
     - route check at both corners in both modes on run r17's layout, each
       miss held to its row in the list of open items
     - -1.167 (route check, slow, wires at 1.12 times nominal)
     - -2.947 (5 endpoints, line-buffer SRAM inputs)
     - +0.128 slow, -0.080 fast (4 endpoints, both modes)
     - 118 first pass, 131 repaired (unchanged)
     - 0 router violations
     - 71.43% at the floorplan with spare cells (unchanged)
     - r18_open_items_and_route_timing.rst

CI (``scripts/ci.sh`` in a clean clone with an empty home) takes the
full-size design from the RTL to the checked GDS, with the bench, coverage,
mutants, the reset checks and both equivalence proofs beside it. At 8da2109
it took 14 min 44 s on this machine, with the release run of r05 going on
beside it: 21 steps passed, 0 failed. At e2f6d6a it took 17 min 31 s beside
the release run, again 21 passed. At a63a046 it had taken 12 min 24 s. With
release 1.1's steps added (the failing case on release 1.0, the patched
bench with coverage and mutants, the change to GDS, its synthesis,
equivalence with self-test, chains and frozen check), it took 19 min 57 s at
474ded9, beside the own checks and the sign-off run of r07: 30 passed, 0
failed. At 4214a56 it took 18 min 33 s, again 30 passed. With release 1.1's steps
taken off and the divider's, transposes' and spare cells' tests added, it
passed 28 steps at eb9838b in about 23 minutes, beside release 1.2's release
run (r10). With release 1.3's steps added (the change on the routed layout,
its masks, spare list and equivalence with self-tests, the patched bench and
its cases on release 1.2's RTL), it passed 37 steps at 4ed2795 in about 44
minutes beside the record run of r12, most of it in building the patched
bench three times, and again at 8583c41 beside the release run. At
5c0343b, alone on the machine, it passed 37 steps in about 34 minutes and
made the same release 1.3 ``final.def`` as the signed-off one.

Release 1.4 takes release 1.3's steps out, since the change is now in the
sources, and adds the wrong versions of the status clear and the survivor
probes. CI passed 28 steps at 34b0722 in about 16 minutes beside the own
checks of r14, and 31 steps at 7c8d131 in about 25 minutes beside the
record run of r14. Both clean clones built the same release 1.4
``final.def`` as the one signed off (MD5 efb128d0...). With the new clock
tree and the ECO stage (run r15), CI passed 31 steps at 6906432 in about 21
minutes beside the release run, and built the same ``final.def`` as the one
signed off (MD5 8934953d...). With the testbench's twelve runs at 6.667 ns
added beside sign-off's bench (run r16), CI passed 32 steps at 658a641 in
about 19 minutes, alone on the machine, and built the same ``final.def``.

Release 2.0 adds the tall-frame testbench and the SRAM read rules' fault
copies with their self-tests, and runs the twelve runs at 7.692 ns in place
of 6.667 ns, since sign-off's bench now runs at 6.667 ns. CI passed 36 steps
at 63a21c0 in about 23 minutes beside other runs, and 36 steps at 5b92758 in
about 20 minutes, whose ``final.def`` is the one of run r17 byte for byte
(MD5 22c5e348...). With the route check at both corners in both modes and
the self-tests of the route check and the ECO stage (run r18), CI passed 38
steps at f0f45e5 in about 21 minutes beside a sign-off run, and 38 steps at
bb5e342 and at a482588 (the route check on the views' wires) in about 15
minutes alone, each with the same ``final.def``.

Slack of r04a, r04 and r05 is the sign-off command's, over both modes and
the slow, typical and fast corners with extracted wires. ``runs/signoff.csv``
holds the figures of the last record run (r15), written by ``signoff run
--record``.
