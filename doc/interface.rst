Sliven-WTS interface
====================

Sliven-WTS takes a 12-bit luma stream on AXI4-Stream without back-pressure,
returns the filtered stream on the same edge twelve line periods plus 32
clocks later, and takes its parameters from the SoC's register ring.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``ring_clk``
     - in
     -
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``ring_in_data[7:0]``
     - in
     - ``ring_clk``
     - ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - ``ring_clk``
     - high on every byte of a ring frame
   * - ``pix_in_tdata[15:0]``
     - in
     - ``clk``
     - luma in bits 11:0; bits 15:12 are ignored
   * - ``pix_in_tvalid``
     - in
     - ``clk``
     - pixel valid
   * - ``pix_in_tuser``
     - in
     - ``clk``
     - start of frame, on the first pixel of line 0
   * - ``pix_in_tlast``
     - in
     - ``clk``
     - end of line, on pixel 1279
   * - ``clk``
     - in
     -
     - core clock, 150 MHz (130 MHz for release 1.4)
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``pix_out_tdata[15:0]``
     - out
     - ``clk``
     - filtered luma in bits 11:0; bits 15:12 are zero
   * - ``pix_out_tvalid``
     - out
     - ``clk``
     - pixel valid
   * - ``pix_out_tuser``
     - out
     - ``clk``
     - start of frame
   * - ``pix_out_tlast``
     - out
     - ``clk``
     - end of line
   * - ``ring_out_data[7:0]``
     - out
     - ``ring_clk``
     - ring byte to the next node
   * - ``ring_out_frame``
     - out
     - ``ring_clk``
     - frame marker to the next node
   * - ``scan_en``
     - in
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     -
     - scan mode; bypasses the reset synchronizers
   * - ``scan_in[15:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     -
     - scan chain outputs

Outputs are driven from flip-flops. While ``pix_out_tvalid`` is low,
``pix_out_tdata``, ``pix_out_tuser`` and ``pix_out_tlast`` are zero.

Pixel input rules
-----------------

A frame is H lines of 1,280 pixels. You must keep these rules:

#. The pixel with ``pix_in_tuser`` high is pixel 0 of line 0 and starts the
   frame at clock S(0). ``pix_in_tuser`` is ignored without ``pix_in_tvalid``.
#. Pixels of a line are spaced s = 1 clock (full rate) or s = 2 clocks (half
   rate). The spacing is taken from the first two pixels of line 0 and holds
   for the whole frame.
#. Line L starts exactly at S(L) = S(0) + L P. The line period P is taken from
   the start of line 1. P is at least 1,292 clocks at full rate and at least
   2,584 at half rate, and at most 65,535.
#. ``pix_in_tlast`` is high on pixel 1279 of every line and nowhere else.
#. H is a multiple of 4 from 8 to 2,044. The frame ends at the first line slot
   S(H) that carries no pixel.
#. The next frame starts no earlier than S(H+8), after at least 8 line periods
   of vertical blanking, which may be fractional. Its line period is at least
   half the old one.

Input timing
------------

``pix_in_tvalid`` is sampled at every clock. In a frame, the block takes the
pixel at each clock where the rules place one, whatever ``pix_in_tvalid``
says, and ignores it everywhere else. When the input breaks a rule:

.. list-table::
   :header-rows: 1

   * - Fault
     - What the block does
   * - TUSER while a frame or its last band is still running, or before
       S(H+8)
     - ignores the pixel; the next TUSER after S(H+8) starts a frame
   * - a spacing other than 1 or 2, or P out of range
     - drops the frame and waits for the next TUSER
   * - a pixel expected but ``pix_in_tvalid`` low, a pixel outside a line, or
       ``pix_in_tlast`` misplaced
     - takes the data at the expected clock and goes on
   * - a line slot S(L) without a pixel
     - ends the frame there; only whole quads are output
   * - a frame of fewer than 8 lines
     - processes its whole quads; a frame without a whole quad starts no band
   * - a frame of more than 2,044 lines
     - ends the frame at line 2,044

Each of these sets the status bit ``input_error``.

Output timing
-------------

Output line L starts at S(L+12) + 32 and keeps the input's spacing, so every
pixel leaves exactly 12 P + 32 clocks after it arrived. ``pix_out_tuser``
marks pixel 0 of line 0 and ``pix_out_tlast`` pixel 1279 of every line. A
frame dropped at its start produces no output. A frame that ends early
produces its whole quads.

Register ring
-------------

The ring passes every byte on with exactly one register of delay:
``ring_out_data`` and ``ring_out_frame`` are ``ring_in_data`` and
``ring_in_frame`` one ``ring_clk`` later, except the data byte of a read that
this node answers.

A ring frame is four bytes with ``ring_in_frame`` high, followed by at least
one byte time with it low:

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - node address; this node is 0x5A
   * - 1
     - command: 0x01 write, 0x02 read; any other value is passed on and
       ignored
   * - 2
     - register address
   * - 3
     - write data, or the read data that this node puts in place of the byte
       it received

A frame of another length is passed on and ignored. Because the length is
known only when ``ring_in_frame`` falls, a write takes effect only when its
frame closes, at the ring clock edge that samples ``ring_in_frame`` low after
exactly four bytes. It lands in its staging register two ring clocks after
byte 3, unless it has to wait for a copy (see Which writes meet which frame).
A read is answered in byte 3, with the staging value as it stands before the
ring edge that samples byte 3. The answer goes out before the length is known,
so a longer read frame still carries it.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00, 0x01
     - ``noise_a``
     - read, write
     - 0x0000
     - a in U4.12, low byte first
   * - 0x02, 0x03
     - ``noise_b``
     - read, write
     - 0x0000
     - b in U12.4, low byte first
   * - 0x04
     - ``control``
     - read, write
     - 0x00
     - bit 0: bypass; bits 7:1 read zero
   * - 0x05
     - ``status``
     - read, and from release 1.3 write bit 2 to clear
     - 0x00
     - bit 0 ``copy_missed``, bit 1 ``input_error``, bit 2 ``write_lost``;
       bits 7:3 read zero
   * - 0x40 to 0x7F
     - ``weight[f]``
     - read, write
     - 0x10
     - noise weight of coefficient f, U4.4
   * - 0x80 to 0xBF
     - ``boost[f]``
     - read, write
     - 0x20
     - boost of coefficient f, U3.5

Writes to other addresses are ignored, and so are writes to ``status`` in
release 1.2 and earlier. Reads of other addresses return 0x00. Reads return
the staging values, not the active ones.

Status bits
~~~~~~~~~~~

``copy_missed`` and ``input_error`` are set in the core domain and reach the
ring through synchronizers, so a read sees a change a few ring clocks late.
``write_lost`` is set in the ring domain.

* ``copy_missed`` is set at the end of a copy window without an acknowledge
  and cleared by the next copy that lands or by ``rst_n``. A TUSER that finds
  the acknowledge of an earlier copy still high raises no request, and its
  window ends with ``copy_missed`` set.
* ``input_error`` is set by any fault in the table above and cleared by the
  next copy that lands, for the faults seen before that copy's TUSER, or by
  ``rst_n``.
* ``write_lost`` is set when a write closes without a place in the
  late-write buffer, and the write is dropped. When this can happen depends
  on the release, as the table below gives. In release 1.2 only a ring reset
  clears the bit.

From release 1.3 ``write_lost`` is write-one-to-clear. You clear it with a
write frame to ``status`` whose data byte has bit 2 set. The bit clears at
the ring clock edge at which that frame closes, during a copy freeze too, and
a read in any later frame returns it clear unless a write has been lost
since. Bits 0 and 1 of the data byte have no effect, and neither has a byte
with bit 2 clear. No staging register takes the write, and a read of
``status`` returns the same byte as in release 1.2. A ring reset still clears
the bit, and the core reset does not touch it. Where a clear meets a loss or
the late-write buffer, section Which writes meet which frame gives the
outcome.

Which writes meet which frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame uses the staging values at the moment the ring side froze them for
its copy. The freeze starts at the ring clock edge at which ``u_ring.freeze``
rises and ends at the release, the edge at which it falls together with
``copy_acknowledge``. A write that closes at or before the edge at which the
freeze starts meets that frame. A write that closes during the freeze waits
in the late-write buffer and meets the next frame, and so does a write that
arrives while another waits, because it queues behind it. If a frame's copy
is missed, the frame keeps the previous frame's values, and every write so
far meets the next copy that lands. Writes land in the order in which they
arrived, so of two writes to one register the later one is kept.

Which ring edge starts the freeze depends on both clock periods. The core
raises ``copy_request`` at the second ``clk`` edge after the edge that samples
the TUSER, the ring side samples it at the next rising edge of ``ring_clk``,
and the freeze starts two ring clocks later. With a core period T and the
TUSER sampled t ns before a rising edge of ``ring_clk``, the freeze therefore
starts at the third ring edge after the TUSER if t is more than 2T, and at the
fourth if t is less. 2T is 15.4 ns at 7.692 ns and 13.3 ns at 6.667 ns. The
release comes four ring clocks after the freeze starts at every core period
below 13.3 ns, because the core drops its request within three of its clocks
of the acknowledge. If the request rises within the setup and hold window of
a ring edge, either edge can sample it, and a write that closes at the edge
between the two possible starts can meet either frame.

A staging bank decodes the write address in the ring clock in which a write
lands and again in the next one, so writes land at most one every two ring
clocks. These rules hold in every release:

* A write whose byte 2 arrives while no other write waits, and which closes
  outside the freeze, lands two ring clocks after byte 3.
* A write whose byte 2 arrives while no other write waits, and which closes
  during the freeze, waits in the first entry until the first ring clock
  after the release and lands two ring clocks after the release.
* A frame of another length takes no entry and sets no status bit.
* A ring reset empties the buffer, and the writes waiting there are dropped
  along with the staging values.

Release 1.0 has one entry and release 1.1 has two, which changes what
happens to a write whose byte 2 arrives while another write waits. Releases
1.2 and 1.3 keep release 1.1's two entries.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * -
     - Release 1.0
     - Release 1.1
   * - Entries
     - one
     - two
   * - A write whose byte 2 arrives while another waits
     - is dropped when it closes and sets ``write_lost``
     - takes the second entry if that is free, moves up when the first entry
       is free, and lands at the later of two ring clocks after the write
       ahead of it lands and three ring clocks after its own byte 3
   * - A write is dropped and sets ``write_lost`` if its byte 2 arrives
     - after the close of a write in the freeze, up to and including the
       first ring clock after the release
     - while the second entry holds a closed write, which lasts at most up
       to and including the second ring clock after the release
   * - With ``clk`` at speed
     - a write sent one or two idle bytes after a write that closed in the
       freeze is lost, a known fault of release 1.0
     - no write is lost
   * - With ``clk`` stopped in a copy
     - the second write that arrives in the freeze is lost
     - the third write that arrives in the freeze is lost

From release 1.3 a status frame passes through the buffer as well. Its byte
2 puts it into an entry like a write (the first entry if both are free, else
the second), its address waits there until the frame closes, and the close
releases the entry. A status frame never lands and never keeps an entry after
its close, so it takes no place from a later write, and writes are taken,
lost and landed as in release 1.2. A status frame whose byte 2 arrives while
the second entry holds a closed write is lost like a write. It sets
``write_lost`` at its close and clears nothing, whatever its data. In
release 1.2 a status frame takes no entry and is never lost.

A loss is also decided at a frame's close, and at most one frame closes at a
ring clock edge, so a clear and a loss act in the order in which their frames
arrived. In the table below a clear is a status write with bit 2 set, and
X, Y and Z are writes to staging registers. A write can only be lost with
``clk`` stopped in a copy, since both entries are never full with both
clocks at speed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Release 1.2
     - Release 1.3
   * - A clear whose byte 2 finds an entry free, closing outside the freeze
       or during it
     - The frame is ignored, and ``write_lost`` keeps its value.
     - ``write_lost`` clears at the close, without waiting for the release.
       Every case with ``clk`` at speed is of this kind.
   * - Clear, then a write lost in a frame that closes later
     - ``write_lost`` is set by the loss.
     - ``write_lost`` is set by the loss, since the clear acted at its own
       close.
   * - A write lost, then a clear whose byte 2 finds an entry free (after
       the release)
     - ``write_lost`` stays set until a ring reset.
     - The clear erases the loss at its close.
   * - A status frame whose byte 2 arrives while the second entry holds a
       closed write, with any data
     - The frame is ignored, takes no entry and is not lost.
       ``write_lost`` keeps its value.
     - The frame is lost like a write. It sets ``write_lost`` at its close,
       and a clear in it clears nothing, so you must send the clear again
       after the release.
   * - X, a status write of 0x00, then Y, all closing in the freeze with
       ``clk`` stopped
     - X takes the first entry and Y the second, both land after the
       release, and no write is lost.
     - As in release 1.2. The status frame holds the second entry from its
       byte 2 to its close only, and ``write_lost`` keeps its value.
   * - A clear, then X, Y and Z, all closing in the freeze with ``clk``
       stopped
     - The clear is ignored. X and Y wait and land after the release, Z is
       lost, and ``write_lost`` reads set.
     - The clear acts at its close. X, Y and Z then go as in release 1.2,
       so ``write_lost`` reads set, because Z was lost after the clear. With
       X and Y alone no write is lost and the bit reads clear.
   * - A ring reset between a loss and a clear, or while a status frame or
       waiting writes are under way
     - The reset clears ``write_lost`` and empties both entries, and the
       waiting writes are dropped. A frame that is under way during the reset
       or when it ends is neither decoded nor passed on, so it takes no
       entry, clears nothing and loses nothing. Only a loss after the reset
       sets the bit again.
     - As in release 1.2.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_n`` alone
     - 4 ``ring_clk`` cycles with margin for the ring clock's tolerance:
       25 ``clk`` cycles (166.7 ns) at 150 MHz, 21 (161.5 ns) at 130 MHz,
       with ``ring_clk`` running
     - clears the whole core domain: the frame in progress, the pipeline,
       the output and the active parameters, which return to the reset
       values. ``pix_out_*`` go low. The ring keeps running and keeps its
       staging values. A copy in progress is abandoned, and the ring side
       releases its freeze when it sees the request low.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - clears the ring domain: the decoder, the late-write buffer, the
       forwarding registers and the staging registers, which return to the
       reset values. If a copy holds the freeze, the staging registers clear
       when the freeze is released, so a copy never sees them clear. The core
       keeps processing.
   * - both
     - 4 ``ring_clk`` cycles, with ``ring_clk`` running
     - both of the above

The core reset must outlast the copy handshake. The core drops its copy
request as soon as ``rst_n`` falls, and the ring side releases a freeze and
its acknowledge only when it has seen the request low through its
synchronizer, about three ``ring_clk`` cycles later. Held for four
``ring_clk`` cycles, the reset ends with the acknowledge already low, so the
first frame after it gets its copy. After a shorter core reset the
acknowledge can still stand, the core then raises no request, and the first
frame keeps the reset values with ``copy_missed`` set (from a random start
state, 9 of 24 seeds did so with a reset of 4 ``clk`` cycles, and none with
21 at 130 MHz). At 150 MHz 24 ``clk`` cycles are 160.008 ns, only 8 ps over
four ring periods, so a ring clock 100 ppm slow would end its fourth cycle
after the reset. The minimum is therefore 25 ``clk`` cycles there.

Both resets are asserted at once and released through two-stage
synchronizers, so the logic leaves reset two edges of its clock after the pin
rises. No port accepts a transfer while the logic behind it is in reset:

* After ``rst_n`` the block ignores the pixel input until the next
  ``pix_in_tuser``, which can come in the first clock after the synchronized
  release, and starts a new frame there.
* After ``ring_rst_n`` the ring outputs stay low and the decoder stays idle.
  A byte is passed on and decoded only once an earlier ring edge, the last
  one in reset included, has sampled ``ring_in_frame`` low, so a frame
  already under way at the release is neither decoded nor passed on, and
  neither is the idle byte that ends it. The first frame that starts after that is
  decoded and passed on, including one that starts in the first ring clock
  after the synchronized release.

A frame whose copy window overlaps a ring reset, or in which ``ring_clk`` is
stopped, gets either the staging values at the freeze (the reset values, if
the reset's clear landed before the freeze) or the previous frame's values
with ``copy_missed`` set. It never sees a staging register clear in the middle
of a copy.

Where requests meet
-------------------

* A ring write and the copy meet on the staging registers: the freeze decides,
  as above.
* From release 1.3 a lost write and a clear meet on ``write_lost``, and a
  status frame meets the writes in the late-write buffer. A clear and a loss
  act in the order in which their frames close, and a status frame holds an
  entry only until its close. The table in section Which writes meet which
  frame gives the outcomes for releases 1.2 and 1.3.
* A ring read and a ring write never meet, since a frame is one or the other.
* A line-buffer write and a read meet on one SRAM: the write goes first and
  the read waits, and the schedule leaves room for it. They never meet on one
  word, because a word is read for the last time before it is written again.
* A reorder write and a raster read meet on one SRAM: the write goes first
  and the reader draws on its prefetch buffer. They never meet on one word.
* A partial-sum read and the write-back of the same word meet in order: the
  read comes first.
* A TUSER and the last band of the previous frame cannot meet under the rules;
  when they do, the TUSER is ignored.
