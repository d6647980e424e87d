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

CI (``scripts/ci.sh`` in a clean clone with an empty home, a63a046) takes
the full-size design from the RTL to the checked GDS, with the bench,
coverage, mutants and both equivalence proofs beside it, in 12 min 24 s on
this machine: 19 steps passed, 0 failed.

Slack of r04a and r04 is the sign-off command's, over both modes and the
slow, typical and fast corners with extracted wires. ``runs/signoff.csv``
holds the figures of the r04 sign-off run, written by ``signoff run
--record``.
