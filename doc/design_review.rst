Sliven-WTS design review
========================

The plan was reviewed against the requirements alone before any design work.
The table keeps each finding with its failing case, its severity, the fix that
the specification now holds, and the testbench run or flow run that covers it.
A second reading of the plan added findings 12 and 13. Finding 14 came from
the global-route report of run r04 and changed the floorplan. The floorplan check (channel widths, the column gap, the west
column and the pin groups) passed on the changed floorplan in run r05.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A shifting transpose releases a block only while the next enters, so
       at P = 1,292 with 8 lines of blanking the last two blocks of the last
       band stay in the arrays until the next frame, and the last 8 columns
       of the last 4 lines are read out before they are written.
     - serious
     - Every band ends with two flush slots that push both transposes, so a
       band is 323 slots and P is at least 1,292.
     - testbench run ``edges``: P = 1,292, exactly 8 lines of blanking, the
       last 8 columns of the last 4 lines compared with the model
   * - 2
     - With a lead sized for the read latency alone, the last band still
       drains 20 to 100 clocks after the next TUSER, while the copy lands 13
       to 25 clocks after it, so its last blocks take the next frame's tables
       and a bypass change.
     - serious
     - A band lead of 256 clocks, above the pipeline's depth with the flush
       slots and below P less the first block's columns.
     - RTL assertion that every stage valid is low when a copy lands;
       testbench run ``tables``: two frames with other tables and bypass
       toggled at P = 1,292 and 8 lines of blanking
   * - 3
     - A ring reset or a stopped ring clock across a start of frame moves the
       acknowledge, and with it the copy, into the frame; an asynchronous ring
       reset just before the copy edge clears staging registers inside the
       active registers' setup window.
     - serious
     - The core takes an acknowledge only inside a 2,048-clock window that
       closes before band 0, else keeps the old values and sets
       ``copy_missed``. The ring reset reaches staging, freeze and
       acknowledge synchronously and waits while a freeze is held.
     - testbench runs ``copy_reset`` (a ring reset across TUSER and starting
       in each cycle of the handshake) and ``ring_stop`` (ring clock stopped
       across TUSER)
   * - 4
     - With fractional blanking the old frame's last output lines are due
       while the new frame's first lines arrive, and one timer that
       re-anchors on real lines sends the old lines 642 clocks late.
     - moderate
     - A separate output line generator keeps the old frame's S(0), P, s and
       line count while the line tracker follows the new frame.
     - testbench run ``blanking``: 8.5 lines of blanking and a change of P
       between frames
   * - 5
     - A ring reset released between two bytes of a frame lets the decoder
       take a data byte as a new header and forward a false frame start.
     - moderate
     - After reset the decoder and the forwarding wait until
       ``ring_in_frame`` has been seen low.
     - testbench run ``ring_reset_bytes``: the reset released at each byte
       position of a frame
   * - 6
     - With two lanes the pipeline is busy all the time at half rate, so
       half-rate power stays near full-load power against a limit of 60%.
     - moderate
     - Four lanes are held unless trial synthesis is far from the planned
       size; two lanes would stand as a listed miss of the power target.
     - the trial synthesis count and the LANES decision in the run table
       (r01); ``make power`` on the routed netlist of run r04, which
       simulates the ``workload``, ``idle`` and ``half_rate`` loads: idle
       12.8% and half rate 41.8% of full load at the typical corner
   * - 7
     - Closed SRAM channels of 60 um carry about 190 tracks against 220 to 400
       wires, plus the read flip-flops and hold buffers.
     - serious
     - Closed channels of 100 um with the SRAM interface inside, so that about
       150 wires cross each mouth.
     - the global-route congestion report and layout picture of the first
       placement of the trial floorplan
   * - 8
     - The outline was sized from 3.5 mm2, not from the plan's own cell count,
       and comes to about 68% after the scan swap.
     - moderate
     - The outline is sized from the trial netlist with its scan flip-flops
       swapped in.
     - the floorplan check in CI (utilization at the floorplan)
   * - 9
     - An SRAM's clock to data (6.50 ns at slow, 6.83 ns derated) leaves 0.34
       ns after uncertainty and scan setup, about the clock skew.
     - moderate
     - A_CLK and the read bank's gate hang from one clock buffer, the read
       flip-flops sit within 50 um of A_DOUT, and the budget is corrected.
     - slow-corner timing of the placed database (r02), and ``make
       sram-paths`` after the clock tree and on the routed design of run r04
       with extracted wires: every SRAM's worst read path has at least +0.31
       ns
   * - 10
     - Gating only pipeline banks leaves about 74% of the flip-flops behind
       gates.
     - moderate
     - Storage is gated by its write or copy enable as well.
     - the clock-gating coverage script on the synthesized netlist (r01,
       94.5%) and on the final netlist (``make gating-final``, run r04,
       94.4%), against at least 90%
   * - 11
     - The full-size flow may not fit CI's time.
     - moderate, no change
     - The design stays flat, since the place-and-route tool takes about
       150,000 cells to GDS in minutes.
     - the measured time of the full-size CI flow in the run table: 12 min
       24 s from the RTL to the checked GDS with the bench and both
       equivalence proofs (a63a046)
   * - 12
     - At P = 1,292 band k+2 starts writing quad k+1 into a reorder bank about
       77 + D clocks before the reader has finished line 3 of quad k-1 in the
       same bank, so a bank that is either written or read loses the end of
       every fourth line or the first tiles of the next quad.
     - serious
     - Each access takes its bank from its own quad number, writes go first
       within an SRAM, and the raster reader has a prefetch buffer. The two
       streams never meet on one word, because the writes start at column 0.
     - testbench run ``workload`` at P = 1,292 (every fourth line), and an RTL
       assertion that the reader's prefetch buffer never runs dry in a line
   * - 13
     - The frame end is known only one line period after the missing line's
       slot, so the last output lines leave 13 periods late, while a
       generator that always uses the predicted slot contradicts the rule
       for a line that starts late.
     - moderate
     - Every line must start exactly in its slot. The output timer runs from
       the measured P for the whole frame, the frame ends at the first empty
       slot, and the pixel spacing is latched with P.
     - every testbench run checks the output clock of every pixel, including
       the last 12 lines of each frame
   * - 14
     - The PS1-PS2 channel at 100 um: PS1 and PS2 face each other, and the
       overlap-add's multiplexer of all three partial-sum words sits between
       their pins, so global route after the clock tree overflowed by 30
       horizontal tracks at x 1,400 to 1,500 um (run r04). Turning PS2 to face
       the middle moved the multiplexer to the channel's mouth and gave 108.
     - moderate
     - The channel is 160 um tall, and the cell-free column gap (70 um) runs
       through the channels and beside PS2.
     - global-route report of run r05 (no overflow), and the floorplan check
       in CI, which holds the channel widths

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed layout of release 1.0 that
gives the ring's late-write buffer a second entry. Its design was reviewed
twice before its RTL was written, with cases worked by hand from the RTL of
release 1.0. The first reading was of a design, since withdrawn, that made
``write_lost`` write-one-to-clear through the late-write buffer, and the
second was of the two-entry buffer that replaced it. These findings
keep the numbers of that review with the prefix 1.1, so 1.1-12 is not finding
12 above. Finding 1.1-20 records a limit of the release 1.0 layout that the
ECO has to work around. The make targets and files named in this table are
those of release 1.1's commits (README, section Status).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1.1-12
     - Release 1.0 loses ring writes with both clocks at speed. A write that
       closes during the copy freeze holds the one-entry buffer until the
       first ring clock after the release, about five ring clocks. A second
       write sent one or two idle bytes later reaches its byte 2 in that
       time, is dropped and sets ``write_lost``, in two of the five
       alignments of a burst that spans a start of frame. The interface
       description of release 1.0 says that this needs a stopped core clock,
       and the reason given for one entry (a write frame lasts at least four
       bytes) does not hold.
     - serious, in the released design
     - Release 1.1 is the fix: the buffer gets a second entry. The
       write-one-to-clear design was withdrawn.
     - testbench test ``late_writes``: bursts of writes one idle byte apart
       at every alignment against the freeze, in one bank and in two banks.
       On release 1.0 ``make eco-fault`` runs it alone and requires it to
       fail; 4 of 20 alignments lose a write there (run r07). On release 1.1
       it opens the ``registers`` run of ``make eco-bench`` and of the
       sign-off bench.
   * - 1.1-13
     - With ``clk`` stopped in a copy, a status clear waits in the buffer,
       the next write is dropped and sets ``write_lost``, and the clear then
       lands and reads 0x00, which hides the loss.
     - serious, in the withdrawn design
     - A status write must never use the buffer. The write-one-to-clear
       design was withdrawn, so this was not carried into release 1.1, whose
       ``status`` stays read-only as in release 1.0.
     - not applicable, since release 1.1 has no status write
   * - 1.1-14
     - A status write would take the buffer's entry and drop a write that
       release 1.0 kept.
     - moderate, in the withdrawn design
     - As for 1.1-13, withdrawn and not carried into release 1.1.
     - not applicable, as for 1.1-13
   * - 1.1-15
     - The routed database of release 1.0 has no free sites, because filler
       fills every empty site before detailed routing.
     - moderate
     - Filler is removed only in a bounded box beside the ring decoder and
       refilled after the new cells are placed. The sign-off command's
       frozen placement comparison leaves filler out and fails an exception
       that matches no change, so the removed filler is listed in the
       change's cell list (``build/eco/pnr/eco_cells.txt``) and not under
       except.
     - the frozen placement check of the release 1.1 sign-off configuration
       (``signoff/sliven_wts_eco.toml``)
   * - 1.1-16
     - A staging bank decodes the write address in the clock of the write
       for its gate enable and again one clock later for the data. A head
       entry that moves on after one clock leaves one bank unclocked or
       clocked with the wrong address, while ``write_lost`` stays 0.
     - serious
     - Writes land at most one every two ring clocks. The head entry holds
       the address for both clocks, and a write moves up from the second
       entry only in a clock in which the head is free in the next one. A
       write lands two ring clocks after byte 3, or behind a late write at
       the later of two ring clocks after that write lands and three after
       its own byte 3.
     - testbench test ``late_writes`` at the alignment in which the first
       write closes in the first clock of the freeze, in one bank and in two
       banks, and test ``late_writes_stopped``, which goes on the
       ``ring_stop`` run, with ``clk`` stopped (three writes, the third lost)
       and with two writes to one register across the freeze
   * - 1.1-17
     - The new clock gate would drive about 20 clock pins, but the fanout
       limit of eight binds clock nets as well, and the ECO does not run the
       tree builder.
     - moderate
     - The gate drives its flip-flops through clock buffers of at most eight
       loads and hangs on a node of the ring tree with a free slot, or on a
       new leaf buffer there. The ring tree's skew and the spread of its
       port registers are measured again.
     - the sign-off electrical check on the release 1.1 layout (clock
       fanout), and ``make eco-clock-skew`` (ring skew and port-register
       spread)
   * - 1.1-18
     - ``scan_en`` has no spare fanout near the ring decoder, because the
       flow buffers it in full groups of eight.
     - moderate
     - The new ``scan_en`` pins get leaf buffers of their own, driven from a
       node with a free slot. Shift mode is timed at the fast corner with the
       scan hold-repair constraints, and release 1.1 gets its own chain list.
     - the sign-off electrical check and the shift-mode hold check of the
       release 1.1 sign-off, and ``make eco-scan-shift`` (scan enable, and
       shift through every chain of the release 1.1 chain list)
   * - 1.1-19
     - Incremental routing rips up neighboring nets and can stop on nets
       that were not touched, and a release 1.0 gate that is removed fails
       the frozen placement check.
     - moderate
     - The goal on rerouted nets is sized from a trial ECO. Gates of release
       1.0 are rewired in place where they still serve, and a removed gate is
       listed under except with the reason.
     - the frozen checks of the release 1.1 sign-off configuration and its
       goals on added cells and rerouted nets
   * - 1.1-20
     - Release 1.0 placed no spare cells, so no change to it can be made in
       metal alone. This ECO needs new cells in the base layers, placed in
       filler freed in a bounded box beside the ring decoder.
     - moderate
     - None in release 1.1, whose placement is frozen. The fix belongs to a
       later full release, which places spare-cell clusters in every region
       of the pipeline and in the west column.
     - for release 1.1, the frozen placement check and the goal on added
       cells of its sign-off configuration

The second reading also worked these cases through and found them sound.
Each is covered in release 1.1 as given in parentheses.

* Two entries cover every spacing of write frames that the framing allows at
  speed, once writes land two ring clocks apart (testbench test
  ``late_writes``).
* A ring reset that empties both entries keeps the deferred clear of the
  staging registers correct (test ``late_writes_stopped``, with a ring reset
  while entries wait).
* A core reset lets the waiting entries land before the next copy (test
  ``late_writes_stopped``, with a core reset while entries wait).
* A frame of the wrong length takes no entry (test ``late_writes_stopped``,
  with frames of three and five bytes).

Note that ``late_writes`` sweeps the alignments at one phase of the start of
frame against ``ring_clk`` and with one idle byte between writes only.

Release 1.2
-----------

Release 1.2 must cut sign-off's full-load power on the sustained workload
from 108.3 mW to at most 97.4 mW as a drop-in replacement for release 1.1.
Its first plan was reviewed against the requirements, the released RTL, the
run records and the committed views (findings 1.2-20 to 1.2-27). The three
changes that alter the architecture, the divider, the lanes' phase and the
transposes, were then written into the specification, section Power, and
reviewed before their RTL by a reader who had only the requirements, the
plan and the released RTL, and who worked each case by hand or with small
calculations (findings 1.2-28 to 1.2-32). The specification holds every fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1.2-20
     - Most of the waste that the first plan listed was already closed in
       the released RTL: the DC term and M are clocked once a block, the
       divider reads the coefficient back from the store, SRAM enables are
       low when idle, and the fanout limit, not the skew target, sizes the
       tree. That list saves about 5 mW where about 11 mW is needed.
     - serious
     - The plan rests on the RTL: a divider that retires two quotient bits a
       stage carries the goal, with the transposes and the lanes' phase
       bits, and the divider's stage delay is derived from release 1.0's
       divider paths before its RTL.
     - the power analysis of run r08, each change's saving measured at
       synthesis and at the clock-tree stage (run r09), and sign-off's power
       of 89.0 mW (run r10)
   * - 1.2-21
     - The activity of release 1.0's netlist misprices a changed netlist,
       since renamed or new registers take a default activity.
     - moderate
     - Each changed netlist is simulated on the held workload for its own
       activity.
     - ``make power-stage`` at synthesis and at the clock-tree stage (run
       r09)
   * - 1.2-22
     - An equal LEF cannot be rebuilt: a rebuild of release 1.0 from the
       same outline and pin file changed 399 antenna lines and moved the
       port arcs (late ``pix_out_tdata`` at slow from 3.335 to 3.233 ns).
     - serious
     - The LEF keeps size, pins, pin shapes, layers and obstructions; the
       antenna figures and every port arc are compared with release 1.1's
       in a table, and each arc stays inside the budget that sign-off
       holds.
     - ``make views-compare`` on release 1.2's layout (run r10)
   * - 1.2-23
     - Moving the flow to sign-off's older Liberty would give away about
       0.13 ns of setup slack.
     - moderate
     - Timing closure and the views stay on the kit's newer Liberty, and
       power is reported on both revisions; only the via resistances move
       to the technology LEF's.
     - the flow's timing reports, and the power analysis on both revisions
       (run r08)
   * - 1.2-24
     - The hand-off SDC check passes or fails on a random draw: it allows
       2 ps between the written SDC and sign-off's port slacks, while
       sign-off counts a budget from one register whose offset from the
       mean arrival was 1.3 ps on release 1.0 and 3.2 ps on release 1.1.
     - serious
     - The check compares like with like, and is seen to fail once on a
       wrong budget.
     - the views check and its self-test on release 1.2's layout (run
       r10)
   * - 1.2-25
     - Earlier releases can no longer be signed off at their commits, since
       the lock now holds the power goal and the testbench.
     - minor
     - The README names each release's commit, what it was signed off
       against, and that a rerun there fails the lock.
     - the README, section Status
   * - 1.2-26
     - A test for a mutant in changed RTL cannot join the held bench, which
       already has the twelve runs that sign-off allows.
     - minor
     - A survivor in changed RTL gets a test in a bench of its own, which
       counts in CI but not at a release; if the release's mutant check
       then falls short, the survivor stays open and names that test.
     - the mutant check in CI and at the release run; release 1.2's two
       survivors in changed RTL reach no output (``tests/extra/README.rst``)
   * - 1.2-27
     - Sign-off's figure is an average over the whole workload run, so a
       saving inside the load window counts less there.
     - minor
     - The analysis gives the factor between the flow's figure and
       sign-off's.
     - run r08
   * - 1.2-28
     - The plan's start stage took d = E, so E = 0 (X = 1 after Xp = 0)
       makes every trial zero and gives G = 4095 and Y = 2 where the model
       gives 0.
     - moderate
     - The start stage forces d odd where E is not above N, as release 1.1
       does.
     - the divider's unit test with E = 0, and the bench runs
   * - 1.2-29
     - At idle every valid is low, so the changes save nothing there, and
       the transposes' added gates raise the idle clock load; idle and half
       rate rise as fractions of the lower full load.
     - moderate
     - Release 1.0's idle and half-rate figures (11.6% and 40.8% of the
       standard cells' full load) were read before the RTL and leave room;
       the three loads are measured again on release 1.2's layout.
     - run r08, and ``make power`` on release 1.2's layout (14.1% and
       42.5%, run r10)
   * - 1.2-30
     - The savings table counted flip-flops only, not the logic that the
       changes add: the divider's third trial and wider select, the
       transposes' gates and read multiplexers (about 640 mux4 cells each).
     - moderate
     - Each saving is stated net of the added logic, from the per-unit
       analysis, and measured.
     - ``make power-stage`` at synthesis and at the clock-tree stage, by
       unit and class (run r09)
   * - 1.2-31
     - The table's counts did not match the RTL: the phase bits were counted
       in the divider and again apart, the shared phase needs 12 flip-flops,
       not 8, and the plan's "512 of 1,024 opened on a column write" is
       wrong, since every beat opens all 1,024.
     - minor
     - The specification's table gives the counts of the RTL.
     - flip-flop counts by unit of the synthesized netlists (run r09)
   * - 1.2-32
     - In the forward transform the direction toggles on the edge that loads
       the first beat's enables, so enables decoded from the register open
       row 0 instead of column 0 and the next read returns the new block's
       value.
     - minor
     - The decode takes the direction after the toggle.
     - the transposes' unit test against the shifting array, and the bench
       runs
   * - 1.2-33
     - Found by measurement, not by the reading: with the in-place arrays as
       first written, the transposes' register data power rose (by 0.08 and
       0.42 mW at the clock-tree stage), because every value's data pins
       follow the line that enters, which changes every clock, and a gated
       flip-flop still draws power at a changing data pin.
     - moderate
     - Each value's data pins are held at zero outside its write.
     - ``make power-stage POWER_STAGE=cts`` before and after (run r09), the
       transposes' unit test and the bench runs

The reader also worked these cases through and found them sound: the
two-bit stage against restoring division on edge cases and random pairs,
with 30 bits of remainder enough; the lane's depth of 14 against the
coefficient store's write and read-back and the tag handover; the units
downstream and the band's drain; the phase counter for whole and truncated
blocks; the in-place arrays against the shifting arrays over whole blocks of
both directions; and the power-structure rules after the changes (about 92%
of flip-flops behind gates, at most 41 on a gate).

Release 1.3
-----------

Release 1.3 makes ``write_lost`` write-one-to-clear as a metal-only change on
release 1.2's routed layout. Its design was reviewed before its RTL was
written, against the requirements, release 1.2's ring RTL, its interface
description, the spare-cell list and the sign-off command's notes on ECOs,
with the late-write buffer worked through cycle by cycle by hand. The
findings keep the numbers of that review with the prefix 1.3. The
specification, section Status clear, holds every fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1.3-28
     - A clear that waits in the late-write buffer erases a later loss. With
       ``clk`` stopped in a copy, a clear closes in the freeze and takes the
       first entry, write X takes the second, and write Y finds both full,
       is dropped and sets ``write_lost``. At the release the clear lands,
       and status reads 0x00 although Y was lost.
     - serious
     - The clear takes effect at the ring clock edge at which its frame
       closes, decoded from the frame's entry address, the close strobe and
       byte 3 in the forwarding register. A loss is also decided at a close,
       one frame at an edge, so the two act in the order in which their
       frames arrived.
     - ``status_stopped`` in the ``ring_stop`` run of the release 1.3
       bench (run r12): this sequence with ``clk`` stopped at one to four
       idle bytes, and a clear and a loss in both orders
   * - 1.3-29
     - A status write that takes an entry costs a later write its place.
       With ``clk`` stopped, W1 takes the first entry, a write of 0x00 to
       0x05 takes the second, and W2 is dropped where release 1.2 keeps it.
     - moderate
     - A status frame never keeps an entry after its close. The interface
       description states the outcome of a status frame that arrives with
       both entries full, for releases 1.2 and 1.3.
     - ``status_stopped`` in the ``ring_stop`` run of the release 1.3
       bench (run r12): this sequence with ``clk`` stopped at one to four
       idle bytes; the interface description's table of outcomes
   * - 1.3-30
     - The router, run on a routed database, moves neighbouring nets and
       clock trunks whatever their wire type, so a frozen hold on Metal4 and
       above would fail on nets that the change never touched.
     - moderate
     - The changed nets are routed in a session from the DEF in which every
       other net is special, and their wiring is spliced back. The goal on
       rerouted nets equals the changed nets.
     - the frozen check and the ``nets_rerouted`` goal of the release 1.3
       sign-off (run r12)
   * - 1.3-31
     - A branch on Metal1 to Metal3 that taps a net reaching its driver only
       through Metal4 or Metal5 sees no diffusion at the Metal3 etch, and no
       layer change below a held Metal4 mends it. A cumulative ratio of 200
       allows about 180 um of minimum wire on an and2 input, while the west
       clusters are about 425 um apart.
     - moderate
     - Each branch starts at its driver's pin or on a stretch of the net that
       reaches the driver within Metal1 to Metal3. A net that still fails
       gets Via3 and Metal4 for itself alone, and the run record names the
       net and the masks added.
     - the antenna check of the release 1.3 sign-off (run r12), and the
       mask list of the ECO run record (run r11): every branch starts at its
       driver's pin, and no net needed Via3 or Metal4

These cases were also worked through and found sound: a clear through the
buffer would land two ring clocks after byte 3, which no longer matters since
the clear acts at its close; the noise bank's decode opens for 0x05 but holds
bytes 0 to 4 only and would rewrite itself unchanged; one 37-cell cluster
covers the gates; the west clusters lie in the west column, west of every
SRAM, with Metal2 free for vertical runs; the new paths pass through a
cluster and are longer than the old ones, so hold at the fast corner is not
at risk; and only the D cone of ``write_lost``'s flip-flop changes. The last
holds for the flip-flop count only. In the built change the D cones of
``write_lost`` and of the entry control (the writable decode, the commit and
the second entry's close) change, with no new flip-flop, so the ring chain
keeps 1,145 flip-flops.

Release 1.4
-----------

Release 1.4 lays the same design out again in an outline a tenth smaller,
with release 1.3's status clear folded into the sources. Its plan was
reviewed against the requirements, release 1.2's floorplan, grid and scan
scripts, its floorplan check, and the run records of releases 1.2 and 1.3,
with the outline, the regions and the grid's resistances recomputed. The
findings keep the numbers of that review with the prefix 1.4. Rows 1.4-39
and 1.4-40 were found while the floorplan was drawn (run r13), and rows
1.4-41 and 1.4-42 on the layout after it (runs r14 and r15). The
specification, sections Floorplan and Scan chains and clock trees, holds
every fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1.4-32
     - The floorplan check holds utilization within 2 points of 62%, and
       62% of the netlist needs a core of 5,927,739 um2, more than the
       5,901,996 um2 of release 1.2. No smaller outline passes it, so CI
       fails on the first landing.
     - serious
     - The 62% sized the outline of releases 1.0 to 1.3; an area recovery
       raises the final figure by design. The specification, the README and
       the floorplan check state release 1.4's own figure (69.4% with spare
       cells, within a point) beside the 62%.
     - the floorplan check in CI on the release 1.4 layout, and its
       self-test, which fails this layout against release 1.2's bounds
   * - 1.4-33
     - Removing every TopMetal1 via stack in the reorder channel feeds each
       Metal1 rail only at the channel's ends, about 1,660 um (510 ohm)
       apart, which drops about 31 mV at mid-channel, 3.2% with the strap's
       own drop.
     - serious
     - Each rail in a closed channel keeps a stack on every second strap of
       its net, staggered from rail to rail, and no stack is removed
       outright elsewhere. The choice was made with the own IR check and the
       global route's overflow side by side on trial grids.
     - ``make ir-drop`` on the trial layouts (run r13) and on the release
       layout, and sign-off's ir check (run r14)
   * - 1.4-34
     - Chain 15 is the only ``ring_clk`` chain in the stitching, the
       floorplan check and the shift, functional and repair constraints.
       With only the length bound changed, ``scan_in[14]`` would be timed
       from ``clk`` into ``ring_clk`` flip-flops under a maximum delay with
       no hold check, and sign-off's constrained check fails.
     - moderate
     - Chain 14 moves to ``ring_clk`` in the stitching, the floorplan
       check's domain test and all three constraint files, and the
       integration guide gives the chip chains 14 and 15's clock and
       lengths.
     - ``make scan-shift`` through all 16 chains, the floorplan check's
       chain domains, and sign-off's constrained and timing checks in shift
       mode (run r14)
   * - 1.4-35
     - The flow's west-column minimum of 350 um and the floorplan check's
       340 um and fixed outline stand against about 237 um of core width
       beside the two SRAM columns and their gap, so the flow refuses the
       outline before placement.
     - moderate
     - The outline, the utilization window and the west column's minimum
       (225 um, set by the scan pins) are derived again and stated in the
       specification.
     - the floorplan stage and the floorplan check in CI
   * - 1.4-36
     - The LEF changes more than its size and pin positions: the TopMetal1
       supply straps, which are pins, go from 53 to about 50 and shorten to
       about 2,824 um, the obstructions shrink, and a new route changes the
       antenna figures.
     - moderate
     - The views comparison expects these differences and lists them, and
       the integration guide's supply table and the chip's TopMetal2
       crossings follow.
     - ``make views-compare`` against release 1.2's views (run r14)
   * - 1.4-37
     - The plan's region table gave the south band without the 8 um between
       the reorder and partial-sum rows, so the pipeline's height was wrong.
     - minor
     - The south band is 1,034 um and the pipeline goes from 1,462 to
       1,307 um.
     - the floorplan stage's report (``macros: west column 237.1 um, middle
       1306.8 um tall``, run r13)
   * - 1.4-38
     - Releases 1.2 and 1.3 rerun at their commits fail today's lock, whose
       outline goal is now 5,400,000 um2 against their 6,007,442 um2.
     - minor
     - The README says what each release was signed off against.
     - the README's release table
   * - 1.4-39
     - The SRAMs cut the rows beside them to pieces as wide as the column
       gap. No cell stands there, but their rails bring the grid's via
       stacks into the gap, each 1.93 um wide on Metal2 and Metal4, and the
       gap is the only way for those layers across a band. Global route on
       the first trial floorplan ended with overflow on the gap's edges at
       the line-buffer band, most of them on a strap's column.
     - moderate
     - The floorplan removes every row piece that lies within the gap's
       width, and a strip 15 um deep under the line-buffer band holds the
       cells to half density where the gap's wires fan out.
     - the global route's overflow report of each trial (run r13) and of
       the release layout (``groute:`` lines of the stage log)
   * - 1.4-40
     - Thinning the via stacks by their via shapes alone left the stacks'
       Metal5 landing pads behind, unconnected, and the own IR check stopped
       on them (PSM-0069) where signoff's grid check would also fail.
     - moderate
     - A removed stack takes its landing pads with it.
     - ``make ir-drop`` on the trial layouts (run r13)
   * - 1.4-41
     - In the denser layout the tree of ``clk`` grew from 12 to 14 levels,
       and its part ahead of the clock gates, which clocks at idle too,
       from 334 to 446 buffers, most of the growth in delay stages. Idle
       power came to 15.03% of full load on sign-off's Liberty revision,
       over the 15% limit.
     - serious
     - The tree is built without regard to the data paths and with leaf
       clusters up to 300 um across, which gives 409 buffers ahead of the
       gates and 0.64 mW less on the tree's estimate.
     - ``make idle-tree`` on each tree tried and ``make power`` on the
       release layout (run r15)
   * - 1.4-42
     - With the new tree, an inverter north of the reorder channel drove
       two flip-flops inside it through the channel's west mouth, about
       1,700 um of wire, 321 fF at sign-off's slow corner against the
       cell's limit of 300 fF. The flow's estimates before detailed routing
       gave 217 fF, and sign-off's electrical check failed.
     - moderate
     - An ECO stage on the routed layout gives each pin over its limit at
       1.18 times the nominal extraction the next drive strength and routes
       its nets again.
     - the ECO stage's report and sign-off's electrical check (run r15)

Release 2.0
-----------

Release 2.0 is a 150 MHz speed grade of release 1.4 in the same footprint,
with the ports behaving clock for clock as before. Its plan was reviewed
against the requirements, this specification, run record r16, the
functional constraints, the proposed limits and the RTL of the line buffer,
the reorder buffer and the transform passes. The reviewer ran nothing. The
findings keep the numbers of that review with the prefix 2.0. The reviewer
also found sound the power goal of 112.4 mW (97.4 mW scaled by 150/130),
the multicycle of two for setup and one for hold, an ordinary band's four
reads and four writes in 12 clocks of a slot, the partial sums' column 0
read in clocks 4 to 7, the line buffer's release margin, a band depth of
about 160 clocks against the 256-clock lead, the copy window and the port
budgets at both periods.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 2.0-43
     - With two-clock reads an SRAM must be idle in the clock after each
       read. In the reorder buffer band k+2 writes the bank from which quad
       k-1 is still read (at P = 1,292 from about 90 clocks before
       S(4k+12) until line 3 has left at about S(4k+12) + 20), and a raster
       read waits only for a write in its own clock, so a masked write
       follows a read in the next clock in every band from band 3 on. In
       the line buffer, rotations 1 to 4 select the SRAM by a bit of the
       word index, so in the last band of a 12-line frame all eight reads
       of a slot fall in one SRAM: 16 of 16 clocks, each read due before the
       word index advances. Every frame of the locked testbench has 8 or 10
       lines, so neither case is ever simulated.
     - serious
     - A reorder write is held one clock after a read of its SRAM. The line
       buffer reads each word of a padded band once for both of its rows,
       interleaves the rows of the two regions, and its writer holds a word
       one clock after a read of the same SRAM. The specification gives the
       worst slot of every SRAM at every rotation (section Two-clock SRAM
       reads).
     - the tall-frame testbench (``make tall-bench``: 12 and 40 lines at
       P = 1,292 and at half rate), first run on release 1.4's RTL; the
       SRAM wrapper's assertions in every simulation and the fault copies
       that break each rule (``make sram-faults``)
   * - 2.0-44
     - The forward column pass's worst path at 6.667 ns runs from the
       transpose's read index through the read multiplexer and the
       butterfly (29 cells, -0.393 ns routed), ahead of any operand or
       product register, and the inverse passes' paths start at operand
       registers, so a stage on the operands would cut neither. The plan
       also overstated the trial: four units still missed at its placement,
       not two.
     - serious
     - Each pass's stage is placed from its own worst paths: the forward
       transpose's leaving column is registered, and the inverse passes
       register their products. The specification gives each pass's stage,
       depth and flip-flop count (section Pipelining for 150 MHz).
     - the routed trial of run r17, in which every path of the passes and
       the lanes meets 6.667 ns after routing, and the testbench's latency
       figure; sign-off's slack once the release is laid out
   * - 2.0-45
     - The new stages take the core scan chains to about 1,080 flip-flops,
       over the 1,000 that the floorplan check and the integration guide
       hold, and no split of 16 pins without a chain across the clocks
       meets 1,000.
     - moderate
     - The specification derives the bound from the 2.0 count, the
       floorplan check holds it, and the integration guide gives the chip
       the new lengths and shift time.
     - the floorplan check in CI and the scan shift simulation
   * - 2.0-46
     - Four ring clocks are 160.0 ns and 24 core clocks at 6.667 ns are
       160.008 ns, so with a ring clock 100 ppm slow the core reset ends
       before the fourth ring clock.
     - minor
     - The core reset's minimum length is 25 core clocks (166.7 ns) at
       150 MHz.
     - an own reset test at that length, beside the locked testbench's
       reset runs
