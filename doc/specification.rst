Sliven-WTS specification
========================

Sliven-WTS is a hard macro in IHP SG13G2 that denoises and sharpens the
12-bit luma of a 1,280-pixel sensor at up to 60 frames per second. It cuts
8x8 blocks at a stride of four in both directions, applies a sine window and
an orthonormal 2D DCT, scales every coefficient by a Wiener gain and a
per-frequency boost, transforms back, windows again and overlap-adds. It runs
on one core clock (``clk``) of 150 MHz from release 2.0, or 130 MHz as
releases 1.0 to 1.4 did, and takes its parameters from the SoC's register
ring on a 25 MHz clock (``ring_clk``). The ports, the ring and the
input rules are given in the interface description; this document gives the
function, the schedule and the implementation plan.

The reference model in ``model/`` follows this document bit for bit, and the
RTL matches the model.

Data flow
---------

Pixels arrive on the west edge and leave there too, so the pipeline runs as a
U through the die.

.. list-table::
   :header-rows: 1

   * - Order
     - Unit
     - Memories
     - Work per block slot
   * - 1
     - line buffer and block former
     - LB0 to LB3
     - pack 5 pixels a word, write the arriving line, read the 8 rows of the
       next 4 columns, apply the sine window
   * - 2
     - forward transform
     - registers
     - row pass, register transpose, column pass
   * - 3
     - gain lanes (``LANES``)
     - registers
     - square, average with the previous block, noise estimate, exact
       divide, scale by gain and boost
   * - 4
     - inverse transform
     - registers
     - column pass, register transpose, row pass
   * - 5
     - overlap-add
     - PS0 to PS2
     - sine window, horizontal overlap in registers, vertical overlap through
       the partial-sum tiles
   * - 6
     - raster reorder
     - RB0 to RB3
     - ping-pong banks written in tiles and read in raster order
   * - 7
     - ring interface and frame control
     - registers
     - ring decode and staging (ring domain), line tracker, band schedule,
       output line generator and parameter copy (core domain)

``LANES`` is set in ``rtl/sliven_pkg.sv``. A lane handles one coefficient a
clock, so a block of 64 coefficients takes 64/``LANES`` clocks, which is the
block slot. The design is built and verified with ``LANES`` = 4, which gives
a 16-clock slot and one pixel a clock along a line.

Blocks, quads and bands
-----------------------

Frame rows are numbered from 0 and columns from 0 to 1279. A quad is four
lines: quad q holds lines 4q to 4q+3. A frame of H lines (H a multiple of 4)
has K = H/4 quads.

Band k (k = 0 to K) is the row of blocks whose rows are 4k-4 to 4k+3, so it
covers quads k-1 and k. Its blocks b = 0 to 320 start at column x = 4b-4 and
cover columns 4b-4 to 4b+3. Every pixel therefore sits in exactly two blocks
horizontally and two vertically.

Rows and columns outside the frame are mirrored about the edge, repeating the
edge sample: position -1-i reads i, and position N+i reads N-1-i, where N is
1280 for columns and H for rows. Band 0 therefore reads quad 0 for both of its
halves, with rows 3, 2, 1, 0 in its upper half, and band K reads quad K-1 for
both halves, with rows 3, 2, 1, 0 of that quad in its lower half.

Band k finishes quad k-1 (k = 1 to K): once its blocks have been added to the
lower halves that band k-1 left in the partial-sum tiles, the pixels of quad
k-1 are final. Block b finishes the tile of quad k-1 at columns 4b-4 to 4b-1
(b = 1 to 320). The outputs of padding rows and columns are dropped.

Arithmetic
----------

All values are two's complement integers. Two operations recur:

* rnd(v, s) = floor((v + 2^(s-1)) / 2^s) for s > 0 (round half up), and
  rnd(v, 0) = v.
* sat16(v) clamps v to -32,768 .. 32,767.

Each multiply of the window and the transforms, and each 1D pass, rounds half
up and saturates to 16 bits. The lanes' squares, noise estimate and divide are
exact at the widths given below.

Constants
~~~~~~~~~

Constants are 14 bits wide and rounded to nearest, with ties away from zero.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Format
   * - W[y][x]
     - sin(pi (y+0.5)/8) sin(pi (x+0.5)/8) times 2^13
     - unsigned, 14 bits
   * - CE[m][n]
     - a(2m) cos((2n+1) 2m pi/16) times 2^14
     - signed, 14 bits
   * - CO[m][n]
     - a(2m+1) cos((2n+1)(2m+1) pi/16) times 2^14
     - signed, 14 bits

Here a(0) is the square root of 1/8 and a(k) = 1/2 for k > 0, and m and n run
from 0 to 3. The package holds the tables.

Analysis window
~~~~~~~~~~~~~~~

A block's pixel p[y][x] (12 bits) is windowed as

  xw[y][x] = sat16(rnd(p[y][x] W[y][x], 10))

which carries the pixel at a scale of 8.

Forward transform
~~~~~~~~~~~~~~~~~

The row pass takes the eight values v[0..7] of one row (fixed y) and forms
e[n] = v[n] + v[7-n] and o[n] = v[n] - v[7-n] for n = 0 to 3, which are kept
at 17 bits without saturation. Each product is rounded on its own, and each
output is the sum of four products:

  F[2m]   = sat16(rnd(sum over n of sat16(rnd(e[n] CE[m][n], 14)), 2))

  F[2m+1] = sat16(rnd(sum over n of sat16(rnd(o[n] CO[m][n], 14)), 2))

The column pass applies the same formula to the eight row-pass outputs of one
column (fixed horizontal frequency u). Its outputs are the coefficients
X[v][u], at half the scale of the orthonormal transform of the windowed
pixels. The coefficient index is f = 8v + u, so f = 0 is the DC coefficient.

Gain lanes
~~~~~~~~~~

For every coefficient X of a block, with Xp the same coefficient of the
previous block in the band (Xp = X for block 0):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Width
   * - E
     - floor((X^2 + Xp^2) / 2)
     - unsigned, 31 bits
   * - D
     - max(X[0][0], 0) of the current block
     - unsigned, 15 bits
   * - M
     - a D + 256 b, with a in U4.12 and b in U12.4
     - unsigned, 32 bits
   * - N
     - floor(weight[f] M / 2^16), with weight in U4.4
     - unsigned, 24 bits
   * - G
     - floor(2048 (E - N) / E) where E > N, else 0
     - unsigned U1.11, 12 bits
   * - S
     - G boost[f], with boost in U3.5
     - unsigned, 20 bits
   * - Y
     - sat16(rnd(X S, 16))
     - signed, 16 bits

N is in the units of E, so a, b and the weights set the noise power of each
frequency as a function of the block's mean. G never exceeds 2048, which is
reached where N = 0. With the reset values (a = b = 0, weights 1.0, boosts
1.0) every coefficient with E > 0 passes unchanged. A coefficient with E = 0
(X = 1 or -1 after Xp = 0, for example) is cleared, since G is 0 there. The divider is a restoring divider,
so the quotient is exact. Release 1.2's divider produces two bits of G a
stage (section Power), where releases 1.0 and 1.1 produced one.

Inverse transform
~~~~~~~~~~~~~~~~~

The column pass takes the eight coefficients Y[0..7][u] of one column and
forms, for n = 0 to 3,

  Ev[n] = sum over m of sat16(rnd(Y[2m][u] CE[m][n], 12))

  Od[n] = sum over m of sat16(rnd(Y[2m+1][u] CO[m][n], 12))

  Z[n][u] = sat16(Ev[n] + Od[n]) and Z[7-n][u] = sat16(Ev[n] - Od[n])

The sums Ev and Od are kept at 18 bits without saturation. The row pass
applies the same formulas to the eight values Z[y][0..7] of one row, with a
shift of 13 in place of 12, and gives z[y][x], the windowed block at a pixel
scale of 4. The smaller scale leaves twice the full-scale range, so that
boosts up to about 2 do not clamp bright areas.

Synthesis window and overlap-add
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each value is windowed again:

  s[y][x] = sat16(rnd(z[y][x] W[y][x], 13))

The horizontal overlap adds the right half of block b-1 to the left half of
block b in the same row y, as h = sat16(s_b[y][x] + s_(b-1)[y][x+4]) for x = 0
to 3. In the upper half of a band (y = 0 to 3) h is added to the partial sum
that the band above left for the same pixel, and the output pixel is

  out = min(max(rnd(h + ps, 2), 0), 4095)

In the lower half (y = 4 to 7) h is stored as the partial sum ps for the next
band. In band 0 the upper half is padding and nothing is read or output; in
band K the lower half is padding and nothing is stored.

Bypass
~~~~~~

With bypass set, the raw pixels of the quad that a band finishes go to the
reorder buffer in place of the filtered ones, at the same latency, so the
output equals the input. The transforms, lanes and overlap-add are then
idle and their clocks are gated off.

Schedule
--------

Line timing
~~~~~~~~~~~

Line L of a frame starts at S(L) = S(0) + L P, where S(0) is the clock of the
pixel with TUSER and P, the line period, is the time from the start of line 0
to the start of line 1. The pixel spacing s (1 or 2 clocks) is the time from
the first to the second pixel of line 0. Pixel c of line L arrives at
S(L) + c s. The interface description states these rules and what the block
does when the input breaks them.

Band schedule
~~~~~~~~~~~~~

A block slot is 16 clocks and a band is 323 slots (5,168 clocks): 321 block
slots and two empty slots that push the band's last two blocks out of the
shifting transposes. Band k starts a fixed lead of 256 clocks before the slot
of line 4k+4:

  T(k) = S(4k+4) - 256

and block b enters the pipeline in slot b, at T(k) + 16b. The band must fit
in four line periods, so the minimum line period is 323 x 16 / 4 = 1,292
clocks. The lead covers the pipeline's depth from the first line-buffer read
to the last reorder write of the band's flush slots, so that every band has
drained before the next line slot that could carry a start of frame. At
P = 1,292 the lead leaves the line buffer 12 clocks between the end of line
4k+3 and the start of line 4k+4, and band k starts 1,036 clocks after line
4k+3 starts. Block b needs column 4b+3 of that line, which arrived at
S(4k+3) + 4b+3, long before T(k) + 16b.

The last band, K, starts at T(K) = S(H+4) - 256 from the predicted slot,
once the slot S(H) has been found empty.

Output timing and the delay D
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Output line L starts at

  S(L+12) + D, with D = 32 clocks,

and its pixels keep the input's spacing. Every pixel therefore leaves 12 P + 32
clocks after it arrived, whatever P is. Band k ends its slots at
T(k) + 5,168, which is at most S(4k+8) - 256, and its last tile is written less
than 256 clocks later, before line 4k-4 is due at S(4k+8) + D. The output timer runs from the frame's
measured S(0), P and s, so the last twelve lines of a frame, whose trigger
lines do not exist, leave on the same rule.

Vertical blanking
~~~~~~~~~~~~~~~~~

Band K ends by S(H+8) - 256 plus its depth, so a new frame can start at the
slot S(H+8), after exactly 8 lines of vertical blanking. The output of the old
frame's last quad is read from S(H+8) + D to S(H+11) + D + 1280 s, while the
new frame's first lines arrive. The line tracker follows the new frame while
the output line generator finishes the old one from its own copy of S(0), P,
s and H.

Parameter copy
~~~~~~~~~~~~~~

The active parameters change only at a start of frame, in a window of 2,048
clocks after the TUSER pixel. Every stage of the pipeline is idle then,
because the old frame's last band ended at S(H+8) - 256 plus its depth. The
RTL asserts that every stage valid is low when a copy lands.

Memories
--------

Every SRAM is RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 by 191.34 um, one
port), behind ``sliven_sram``, which ties its BIST inputs inactive and A_DLY
to 1. A_MEN is low in every cycle without an access. Where a read and a write
want one SRAM in one clock, the write goes first and the read waits.

Two-clock SRAM reads
~~~~~~~~~~~~~~~~~~~~

The macro's clock to ``A_DOUT`` is 6.77 to 6.80 ns at the slow corner with
the 5% derate, longer than the 6.667 ns period of release 2.0 (run r16). Every
read therefore takes two clocks, under two rules:

* An SRAM sees no access of any kind (A_MEN low) in the clock after a read,
  so that ``A_DOUT`` holds for the whole second clock on a deselected macro.
  This does not rely on what the macro's output does during a write.
* The read register takes ``A_DOUT`` at the second clock edge after the
  edge at which the macro samples the read, never at the first. Its clock
  gate's enable selects that edge.

The functional constraints carry a multicycle of two for setup and one for
hold from each SRAM's ``A_CLK`` through ``A_DOUT`` to its read registers, and
only there. ``sliven_sram`` asserts both rules in every simulation
(``idle_after_read`` and ``capture_at_second_edge``; its ``capture`` input is
the read register's gate enable and serves only the assertion). The
macro's one-clock behavioral model would hide a register that takes the read
one clock early, so the simulations use the project's own model of the macro
(``sim/``), whose ``A_DOUT`` carries the inverse of the word from the read
edge to the next edge and the word from then on.

Releases 1.0 to 1.4 read in one clock at 130 MHz, and their schedules below
are given where they differ.

Line buffer
~~~~~~~~~~~

LB0 to LB3 hold two quads in two regions of 1,024 words: region 0 is LB0 and
LB1, region 1 is LB2 and LB3, and bit 9 of the region address selects the
SRAM. Quad q of a frame goes to region q mod 2. A word packs five pixels,
pixel j in bits 12j+11 to 12j, so a line is 256 words (bits 60 to 63 are
zero).

Within a quad, a word has the 10-bit raster index i = 256 l + w, where l is the
line in the quad and w the word in the line. The band reads a quad word column
by word column, in the order j = 4 w + l. Band k reads quad k-1 for the last
time, and quad k+1 is written into the same region while band k runs. To write
in place, the new quad's raster word i goes where the old quad's j-th read
came from, with j = i. That gives the address

  A(q, i) = rotate_right(i, 2 r) with r = floor(q/2) mod 5

within region q mod 2, so the pattern repeats every five quads of a region.
The count starts again at every frame, since a frame's last band has released
every word before the next frame writes.

Band k reads word column w of both quads in slot floor(5w/4), the first slot
whose new columns reach column 5w. The word of quad k-1 at (l, w) is released
by that read. Quad k+1's word (l, w) is written at S(4k+4) + l P + 5 w s plus
the packing latency, and released at T(k) + 16 floor(5w/4) plus the read
latency, at most about T(k) + 1,280 l + 5 w + 16 + 8. The release therefore
leads the write by at least 256 - 24 clocks for every word at every line period
of at least 1,280 clocks. The line buffer asserts, word by word, that no word
is written before its last read.

Per slot the line buffer sees 8 reads and on average 3.2 writes, spread over
two SRAMs in each region.

With two-clock reads (section Two-clock SRAM reads) the SRAM that a read
falls in matters. At rotation 0 the SRAM select is bit 1 of the line, so a
region's four reads of a slot split two and two between its SRAMs. At
rotations 1 to 4 the select is a bit of the word index, so all four fall in
one SRAM. In a padded band both halves read one quad, and release 1.4's
order would put all eight reads of a slot in one SRAM, 16 of 16 clocks with
two-clock reads (the design review, finding 2.0-43). Release 2.0 therefore
issues a slot's eight row events in this order:

.. list-table::
   :header-rows: 1

   * - Band
     - Row events in order
     - Reads a slot
   * - ordinary
     - rows 0, 4, 1, 5, 2, 6, 3, 7: upper and lower rows alternate, and they
       lie in different regions
     - 8, four in each region
   * - padded (band 0 or band K)
     - rows 0, 1, 6, 2, 5, 3, 4, 7, where rows 6, 5 and 4 take the word
       that rows 1, 2 and 3 read, since the mirrored row 7 - y reads the same
       line as row y
     - 5, all in one region

Row 7 of a padded band reads its word again rather than sharing row 0's,
because the block former must hold row 0's word until step 15 of the block
before. A read waits while its SRAM is written in the next clock or was read
in this one, and the pixel writer holds a word one clock where its SRAM was
read in the clock before, with pixel 4 in a holding register. Writes go to
the region of quad k+1, which band k reads for its upper half. At full rate
a slot brings at most 4 writes and at half rate 2, and they can all fall in
one SRAM, except that a quad written at rotation 1 puts at most 2 in each.
The last band of a frame has no writes, since the next frame starts no
earlier than S(H+8). Band 0 always reads at rotation 0. The busiest SRAM of
a slot takes, counting a read as two clocks and a write as one (the maxima
of a directed simulation of the line buffer over frames of 8 to 44 lines
agree with each figure):

.. list-table::
   :header-rows: 1

   * - Band
     - Rotation of the quad read
     - Reads and writes in the busiest SRAM
     - Busy clocks of 16
   * - ordinary
     - 0
     - 2 reads, 4 writes
     - 8
   * - ordinary
     - 1 to 4
     - 4 reads, 4 writes, in the SRAM that holds the slot's word column
     - 12
   * - band 0 (top padding)
     - 0
     - LB1: 3 reads (lines 3, 2, 3), 4 writes of line 3
     - 10
   * - band K (bottom padding)
     - 0
     - 3 reads, no writes
     - 6
   * - band K (bottom padding)
     - 1 to 4
     - 5 reads, no writes
     - 10

The events issue one a clock from slot clock 0, and a read waits a clock for
each write that takes its SRAM, at most two. Every event has issued by slot
clock 9. For an event at clock e the SRAM is accessed in e+1 and idle in
e+2, the read register loads at the end of e+3, the block former's column
register at the end of e+4 and the row bank at the end of e+5. Row y must
land in slot clocks 2y - 6 to 2y + 8, so the tightest margin is one clock on
each side.

Every event of a slot must issue before the slot's word index advances at
slot clock 15, and the line buffer asserts that it does (``events_in_slot``)
beside the check that no word is written before its last read. A held write
never meets the next word (``hold_alone``). The block former starts a block
at slot clock 9 in place of 8, so the band's first windowed row leaves 13
clocks after the band starts, one more than in release 1.4. The read that
releases upper row y's word moves from slot clock y to between 2y and 2y + 2,
and its replacement is written 5y clocks after row 0's, so the least margin
stays at row 0 and inside the 232 clocks derived above (261 clocks measured
in both releases at every line period tried). The tall-frame testbench reaches rotations 0 to
4 and both padded bands at every rotation that 12- and 40-line frames give
(run r17).

The block former's rows take their columns from a 48-bit column register
gated by its own valid, so the four read registers drive only the select
multiplexer into it and no longer fan out across the former's 16 row banks
(run r16 found 244 fF on one read register's output at 6.667 ns). With the
held pixel of the writer (12 flip-flops) and the control, the line buffer and
the former gain 85 flip-flops and 2 clock gates.

Partial-sum tiles
~~~~~~~~~~~~~~~~~

PS0 to PS2 side by side form a 192-bit word of twelve 16-bit sums: four lines
by three columns. Column c of the quad sits in word floor(c/3), at position
c mod 3; the sum for line l and position p is in bits 16 (4p+l)+15 to
16 (4p+l), counted across PS0 (bits 0 to 63), PS1 and PS2. 427 words hold the
1,280 columns. A band reads each word once and writes it back once with the
next band's sums, about 1.3 reads and 1.3 writes a slot.

Block b reads the words of its four tile columns in slot clocks 0 to 3 and
writes them back in clocks 8 to 11. With two-clock reads the four reads
step through the columns in the order 3, 1, 0, 2, where release 1.4 took
3, 0, 1, 2, so that the reads of columns 3 and 0, which can fall in one SRAM,
stand two clocks apart and every read's next clock is free in its SRAM. The
writes take the same order. With p the SRAM that holds the word block b reads
for its column 0, and p+2 the one where it stores its lower half:

.. list-table::
   :header-rows: 1

   * - Slot clock
     - PS[p]
     - PS[p+1]
     - PS[p+2]
     - Read register loads at the clock's end
   * - 0
     - read column 3 (next word)
     -
     -
     -
   * - 1
     - idle
     - read column 1
     -
     -
   * - 2
     - read column 0
     - idle
     -
     - column 3
   * - 3
     - idle
     -
     - read column 2
     - column 1, and column 3 moves to its own register
   * - 4
     -
     -
     - idle
     - column 0
   * - 5
     -
     -
     -
     - column 2
   * - 8 to 11
     - write column 1 (clock 9)
     - write column 2 (clock 11)
     - write columns 3 (clock 8) and 0 (clock 10)
     -

The plan placed the column 0 read in the free clocks 4 to 7. The order
3, 1, 0, 2 meets the same rule inside clocks 0 to 3, so the overlap-add's
latency does not change. The next block's tile rows use the read registers
in clocks 9, 11, 13 and 15, and the next reads load them from clock 18.
Block 0 only reads and block 320 only writes. Band 0 only writes (blocks 1
to 320) and band K only reads (blocks 0 to 319). The flush slots access
nothing.

Raster reorder
~~~~~~~~~~~~~~

RB0 to RB3 form two banks of one quad each: bank 0 is RB0 and RB1, bank 1 is
RB2 and RB3. Quad q of a frame goes to bank q mod 2. Lines 0 and 1 of the
quad are in the bank's first SRAM and lines 2 and 3 in its second, at address
256 (l mod 2) + w, with five pixels a word as in the line buffer. A finished
4x4 tile is written as four tile rows of 4 pixels, each one or two masked
writes.

A bank is written by band k+2 while its previous quad is still read out. At
P = 1,292 the reader reaches the end of line 3 of quad k-1 at about
S(4k+12) + D - 12, while band k+2 starts its writes of quad k+1 at columns 0
to 7 about 90 clocks before S(4k+12). The two never touch one address, since
the writes start at column 0 of every line. Each access picks its bank from its
own quad number, writes go first within an SRAM, and the raster reader keeps
a prefetch buffer of three words, so that both go on at full rate.

With two-clock reads the same bank can take a tile-row write in the clock
after a raster read of the same SRAM, which the locked testbench's 8-line
frames never do and frames of 12 lines and more do in every band from band 3
on (the design review, finding 2.0-43). The reorder buffer therefore keeps
three rules:

* A write goes first within an SRAM, and a raster read waits in every clock
  in which a tile-row write takes its SRAM.
* The first word of a tile-row write is held one clock when its SRAM was read
  in the clock before. The second word of a split row follows its first word
  directly.
* A raster read never comes in the clock after another raster read.

A raster read is decided in clock c, reaches the SRAM in c+1, leaves it idle
in c+2, is taken into the read register at the end of c+3 and into the
prefetch buffer at c+4, so its word can leave from c+5, a clock later than
with a one-clock read. The raster fetch therefore starts ``OUTPUT_LEAD`` = 17
clocks before the line's first pixel is due, one clock earlier than release
1.4, and the first pixel leaves at the same clock. At full rate the read has
5 clocks of slack in steady state, of which a read waits at most 4 (two split
tile rows written back to back into the SRAM being read), so 1 clock is left.
At half rate a read waits at most 1 clock and 15 are left. The write queue
holds at most 2 tile rows. A write waits 2 clocks from its arrival, or 3 when
held, and holds come at least 80 clocks apart at full rate, so a band's last
write ends at most one clock later than without the rule. The tall-frame
runs hold a write 7 times (``tall12``) to 48 times (``tall40_half``), and the
twelve runs of the locked testbench never.

Per slot the reorder buffer sees about 6.4 masked writes (1.6 a tile row) and
3.2 reads.

Internal streams
----------------

The units pass blocks in band order, one block a slot. A block tag of
``TAG_BITS`` bits travels with the first row or phase of every block:

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - ``TAG_FLUSH``
     - an empty slot that only pushes the transposes; no unit writes,
       stores or outputs anything for it
   * - ``TAG_FIRST``
     - block 0 of the band
   * - ``TAG_LAST``
     - block 320 of the band
   * - ``TAG_TOP_PAD``
     - band 0, whose upper half is padding
   * - ``TAG_BOTTOM_PAD``
     - band K, whose lower half is padding
   * - ``TAG_BANK``
     - reorder bank of quad k-1 (k-1 mod 2)
   * - ``TAG_BYPASS``
     - the frame runs in bypass

Four streams connect the units. A row stream carries one block row a beat,
eight 16-bit values, with beats two clocks apart and rows 0 to 7 in order. A
coefficient stream carries ``LANES`` coefficients a beat, one beat a clock for
16 clocks. In phase t of a block (t = 0 to 15), lane l carries the coefficient
of horizontal frequency u = floor(t/2) and vertical frequency v = 2l + (t mod
2), so the DC coefficient leads in lane 0 at phase 0.

.. list-table::
   :header-rows: 1

   * - Stream
     - From, to
     - Signals
   * - windowed rows
     - block former, forward transform
     - ``bf_valid``, ``bf_row[2:0]``, ``bf_data[127:0]`` (value x in bits
       16x+15 to 16x), ``bf_tag``
   * - bypass tiles
     - block former, reorder
     - ``bt_valid``, ``bt_row[1:0]``, ``bt_data[47:0]`` (column x of the tile
       in bits 12x+11 to 12x), ``bt_tag``
   * - coefficients
     - forward transform, gain lanes
     - ``cf_valid``, ``cf_phase[3:0]``, ``cf_data[16 LANES-1:0]`` (lane l in
       bits 16l+15 to 16l), ``cf_tag``
   * - scaled coefficients
     - gain lanes, inverse transform
     - ``gl_valid``, ``gl_phase[3:0]``, ``gl_data``, ``gl_tag``
   * - spatial rows
     - inverse transform, overlap-add
     - ``ix_valid``, ``ix_row[2:0]``, ``ix_data[127:0]``, ``ix_tag``
   * - finished tile rows
     - overlap-add, reorder
     - ``ot_valid``, ``ot_row[1:0]``, ``ot_column[8:0]`` (tile index b-1),
       ``ot_data[47:0]``, ``ot_tag``

A unit may hold a block until the next one arrives, as the transposes do;
the flush slots then push it out. Otherwise a unit's latency is fixed.
The bypass tile of block b is its upper rows, 0 to 3, at columns 4b-4 to
4b-1; the block former sends it in place of the windowed rows, and sends
nothing for block 0.

Frame control drives the line buffer with the pixel stream (``px_valid``,
``px_data[11:0]``, ``px_line[10:0]``, ``px_column[10:0]``) and the band start
(``band_start``, ``band_index[8:0]``, ``band_top_pad``, ``band_bottom_pad``),
and the raster reader with the line start (``ol_start``, ``ol_bank``,
``ol_line[1:0]``, ``ol_first``, ``ol_half``). ``ol_start`` comes
``OUTPUT_LEAD`` = 17 clocks (16 up to release 1.4) before the line's first
pixel is due at the port. At P = 1,292 and full rate the lead is longer than
the 12-clock gap between lines, so the next ``ol_start`` comes 5 clocks (4 up
to release 1.4) before the previous line's last
pixel leaves, and the reader fetches the new line while the old one finishes.

Pipelining for 150 MHz
----------------------

At 6.667 ns the multiply and round of the four transform passes and the
gain lanes' products missed by 0.19 to 0.39 ns in release 1.4's routed
layout, with 29 to 39 cells on each path and almost no wire (run r16).
Release 2.0 gives each pass and each lane one register stage, placed from
that unit's own worst path. Every added register sits behind the clock gate
of its own valid, and the ports are unchanged.

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst path at 6.667 ns in release 1.4
     - New stage
     - Depth
     - Flip-flops added
   * - forward row pass
     - the phase select ``odd_phase`` into the products, -0.295 ns
     - the butterfly's even register is also the operand register and takes
       the odd term a clock after the even one, so the phase select leaves
       the multipliers
     - unchanged: even outputs 2 and odd outputs 3 clocks after the load
     - 83
   * - forward column pass
     - the transpose's read index through its read multiplexer and the
       butterfly, -0.393 ns
     - the transpose's leaving column is registered ahead of the pass (128
       flip-flops in two gated banks)
     - one clock more: the coefficients leave a clock later
     - 83, and 138 in the transform's control for the read register and its
       beat
   * - inverse column pass
     - an operand register into the products, -0.273 ns
     - the products are registered rounded but not yet saturated, the next
       clock saturates and sums them into even and odd sum registers, and
       the butterfly is formed from those
     - one clock more: the transpose is written a clock later
     - 168
   * - inverse row pass
     - an operand register into the products, -0.243 ns
     - as the column pass
     - one clock more: ``ix_valid`` 4 clocks after the odd read, in place of
       3
     - 152
   * - gain lanes
     - the product of the coefficient and the scale, -0.314 ns
     - stage 12 registers the coefficient, its boost and the gain, stage 13
       forms the coefficient times the boost, and stage 14 multiplies that
       by the gain in two halves, which is exactly the coefficient times S
     - 15 clocks in place of 14
     - 198 (45 a lane and 2 in the unit, less the product bits that
       synthesis drops)

In each pass a pair of products has its own copy of the operand, and each
product carries the parity of its beat, so that no operand fans out to more
than two multipliers. The inverse transpose is written and read a clock later
and turns its direction a clock later, and the transpose test takes the
inverse column results three clocks after the beat. The lane still reads its
coefficient store back 12 clocks after the coefficient entered, against the
next block's write of the same entry at 18, and takes its output tag at
stage 14, before the next block's at 16. The divider's double step stays as
release 1.2 built it (section Divider). At the trial placement it passed by
0.034 ns, and a placement of the 2.0 netlist decides whether it needs a
single step a stage.

The stages add 828 flip-flops and 28 clock gates to the synthesized netlist
(15,000 to 15,828 flip-flops). With the line buffer's and the reorder
buffer's read changes the netlist has 15,917 flip-flops and 467 gates.

The band grows deeper by five clocks: one in the forward transform, one in
the lanes, two in the inverse transform and one in the line buffer, whose
block former starts a block a clock later in its slot (section Line
buffer). The overlap-add and the reorder buffer keep their latency. On the
workload, the last reorder write of a frame's last band moves from
T(K) + 5,204 to T(K) + 5,208 with the four clocks of the passes and the
lanes (measured with one-clock reads), and the line buffer's clock takes it
to T(K) + 5,209, 41 clocks after the band's last slot. The lead of 256 clocks
therefore still covers the band's drain with more than 200 clocks to spare,
and the output delay D stays 32 clocks.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 6.667 ns (150 MHz) from release 2.0, 7.692 ns (130 MHz) before
     - all processing, SRAMs, frame control
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - ring interface and staging registers

Each clock has its own active-low reset (``rst_n``, ``ring_rst_n``), asserted
asynchronously and released through a two-stage synchronizer. ``scan_mode``
takes each synchronizer out of the path, so that scan controls the resets.
Control registers (valids, counters, state) are reset; data registers are not.

Every register bank sits behind its own clock gate (``sliven_clock_gate``,
sg13g2_slgcp_1 with its test enable on ``scan_en``), with at most 64
flip-flops on a gate. A pipeline bank is gated by its valid, and storage
(staging and active tables, the coefficient store, the transposes) by its
write or copy enable. The enable reaches the gate from a flip-flop set one
cycle ahead, because the gate's check falls early in the cycle. Operand
registers of multipliers and dividers sit behind these gates, so a lane's
operands hold while it is idle.

The ring and the core exchange the parameters through a four-phase handshake.
At each start of frame the core raises ``copy_request``. The ring side
synchronizes it, freezes the staging registers and raises
``copy_acknowledge``. The core synchronizes the acknowledge and, inside its
window, copies every field in one clock and drops the request. The ring side
then drops the acknowledge and releases the freeze. If the window closes
first, the core drops the request, keeps its old values for the whole frame
and sets the status bit ``copy_missed``; a late acknowledge is then only
answered by the ring side's release. The core raises no new request while the
acknowledge it sees is high.

A ring write that closes during the freeze waits in the late-write buffer and
lands after the release, and a write that arrives while another waits queues
behind it. A staging bank decodes the write address in the ring clock in which
a write lands and again in the next one, when its gated clock takes the data.
The buffer therefore holds the address for both clocks, and writes land in
arrival order, at most one every two ring clocks. Release 1.0 has one entry in
the buffer and release 1.1 has two.

The depth of two is set by the freeze and the ring framing. At speed a freeze
lasts four ring clocks. The acknowledge rises one ring clock after the freeze,
the core copies and drops its request within three core clocks (23 ns), well
inside the next ring clock, and the fall then takes two ring clocks through
the request synchronizer and one into the freeze register. Write frames close
at least five ring clocks apart (four bytes and one idle byte), so at most one
write closes inside a freeze, and that holds for a freeze of five ring clocks
as well. That write keeps the first entry until the ring clock after the
release, and the next write, whose byte 2 can arrive before then, takes the
second entry. By the time a third write reaches its byte 2, the first has
landed and the second has moved up.

Release 1.0 was given one entry because a write frame lasts at least four
bytes. That reasoning overlooks that the entry stays full past the release,
so release 1.0 loses a write at speed when it is sent one or two idle bytes
after a write that closed in the freeze. Release 1.1 can lose a write only with
both entries full, which needs ``clk`` stopped in a copy. The interface
description gives the landing times and ``write_lost`` for each release.

Sign-off has two modes. In ``func`` both clocks run at their own rates. In
``shift`` ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 25 MHz,
with every chain inside one domain. Scan is full, with 16 chains balanced by
length and the ring domain on chains of its own. The scan ports stand in the
RTL with ``scan_out`` tied low, and the chains are stitched after placement.

The ``scan_mode`` bypass of each reset synchronizer (``u_core_reset`` and
``u_ring.u_reset``) is a two-input multiplexer that drives the clear pin of
every reset register in its domain, the first stages of the crossing
synchronizers among them. The kit has no AND-OR cell of three pairs, so the
multiplexer is built without the redundant term that would hold its output
steady when the select and an arm change together. The bypass relies instead
on a select that never changes while an arm does. In ``func`` ``scan_mode`` is
held at 0, and the multiplexer passes the synchronizer's second stage alone.
A change of ``rst_n`` or ``ring_rst_n`` reaches the clears only through the
synchronizer. In ``shift`` ``scan_mode`` is held at 1, and the multiplexer
passes the reset pin, which the tester holds high, while the synchronizer's
two flip-flops shift on their chain and can change at every clock. You must
change ``scan_mode`` only while both reset pins are held low. Both arms are
then low, because the pin also clears the synchronizer, and the clears stay
asserted whatever the select does.

Floorplan
---------

The outline is the area that the chip reserves for the block, and the
floorplan takes it as fixed settings. From release 1.4 it is 1,896.96 by
2,846.34 um (5,399,393 um2, a ratio of 1.5005), a tenth below the 2,001.60
by 3,001.32 um (6,007,442 um2) of releases 1.0 to 1.3. Margins of 10.08 um
(21 sites) and 11.34 um (3 rows) leave a core of 3,910 sites by 747 rows,
1,876.80 by 2,823.66 um (5,299,445 um2).

The requirements' starting utilization of 62% sized the outline of releases
1.0 to 1.3. It was derived once, at the RTL freeze, from the trial netlist
(115,382 cells): with every flip-flop counted at its scan twin the cells came
to 2,008,267 um2 and the eleven SRAMs to 1,651,126 um2, and at 62% that
needed a core of 5.90 mm2. Release 1.2's routed layout then showed open rows
east of the lanes and beside the inverse transform, and release 1.4 gives
that area back to the chip. The smaller outline raises the figure by design:

.. list-table::
   :header-rows: 1

   * - Outline
     - Core (mm2)
     - Utilization with spare cells
     - Used by
   * - 2,001.60 by 3,001.32 um
     - 5.902
     - 62% (starting utilization of the requirements)
     - releases 1.0 to 1.3
   * - 1,896.96 by 2,846.34 um
     - 5.299
     - 69.4% with release 1.2's netlist (2.008 mm2 of cells, 0.016 mm2 of
       spare cells)
     - release 1.4

The floorplan check holds the utilization at the floorplan, spare cells
counted, within a point of 69.4%. A point is 53,000 um2 of cells, ten times
the 5,200 um2 between release 1.2's netlist and release 1.4's. The placement
density stays at 0.70.

The height is taken from the pipeline and the width from the west column.
The SRAM bands, their channels and the gap between the SRAM columns keep
their sizes:

.. list-table::
   :header-rows: 1

   * - Region
     - Release 1.2 (um)
     - Release 1.4 (um)
   * - core
     - 1,981.44 by 2,978.64
     - 1,876.80 by 2,823.66
   * - north band with its channel
     - 483 tall
     - 483 tall
   * - south band with its channels and the 8 um between its rows
     - 1,034 tall
     - 1,034 tall
   * - pipeline between the bands
     - 1,462 tall
     - 1,307 tall
   * - two SRAMs side by side with the 70 um gap
     - 1,639 wide
     - 1,639 wide
   * - west column
     - 342 wide
     - 237 wide

The west column must be at least 225 um wide. The 34 scan pins start eight
pitches (40.32 um) inside the core's west edge at a 5.04 um pitch, so the last
one stands 206.6 um in, and all of them must stay west of the SRAM column and
its 4 um halo. The rest of the column's contents do not bind its width. The
ring's 1,145 flip-flops (73,300 um2) and the parameter copy's 1,126
(70,950 um2) are placed about half in the column and half in the pipeline's
north-west corner, and the column's cells fill 60% of it after routing, below
the placement density. The pixel-in packer and the pixel-out unpacker sit in
the mouths of the line-buffer and reorder channels, east of the column, and
the 60 west pins take 302 um of an edge of 2,846 um.

Two SRAMs (784.48 um each) fit side by side
against the east edge with a 70 um gap between them, and leave the west
column. The gap is kept free of cells over its whole height, across the
* North band: LB0 to LB3 in two rows against the north and east core edges.
  The lower row faces south onto the block former; the upper row faces down
  into a 100 um channel that opens west.
* South band: RB0 and RB1 (MX) face up into a 100 um channel that RB2 and RB3
  (R0) also face, and which opens west to the pixel-out logic. PS0 and PS1
  (MX) face up into a second channel that PS2 (R0, at the east end of the top
  row) also faces; the free slot west of PS2 opens it to the overlap-add.
  This channel is 160 um tall. It holds the read registers of PS1 and PS2
  and the overlap-add's read multiplexer, which takes all three words, and
  at 100 um global route overflowed there by about 30 horizontal tracks.
  The cell-free column gap goes on beside the channel and PS2, so that the
  vertical wires that cross the band keep their way clear.
* West column, 237 um wide: the ring, with the pins on its west edge. The
  pixel-in packer and the pixel-out unpacker sit beside it in the mouths of
  the line-buffer and reorder channels.
* Between the bands, 1,307 um tall, the pipeline runs north to south:
  block former and forward transform under the line buffer, the lanes side
  by side across the middle, the inverse transform and overlap-add above the
  partial-sum tiles.

SRAMs are placed R0 or MX only. A closed channel carries its SRAMs'
interface: address and data registers, the read multiplexer, the mask
expansion and hold buffers. Only packed buses and a few controls cross its
mouth, about 150 wires against roughly 280 tracks on Metal3 and Metal5.
Each SRAM's read-data flip-flops take ``A_DOUT`` with no logic between. Up
to release 1.4 they sat within 50 um of its pins, and its ``A_CLK`` and its
read bank's clock gate hung from one clock buffer, because the one-clock read
left no room for skew or wire. From release 2.0 the read takes two clocks
(section Two-clock SRAM reads), and the read registers join the balanced
tree like every other register. They still stand at their SRAM's data pins,
because ``A_DOUT`` drives at most 64 fF. With a second period on the read
path no timing pulls them there, and the placer left some hundreds of um
away, so the placement stage moves every read register, with any buffer
that global placement put before it, to its pin after global placement
(run r17).

The channel between the line-buffer rows is a fence from release 2.0. Only
the cells wired to the pins of LB0 and LB1 may stand in it (the clock and the
tie nets that reach most of the design aside). Without the fence the placer
filled the open channel with whatever lay near its mouth, divider stages and
staging tables among them, and their wires crossed the lower SRAM row in the
column gap. On release 1.4's RTL synthesized for 6.667 ns, 518 signal nets
crossed that row and global route overflowed by 889 tracks there, and with
the fence 476 nets crossed and 131 tracks overflowed (run r17). Of the nets left
crossing, about 260 are the line buffer's write data to LB2 and LB3 and the
read data of LB0 and LB1, counted with their buffered segments.

The west edge carries, north to south, the ring inputs, the pixel inputs, the
core clock and reset, the pixel outputs and the ring outputs; the scan pins
sit on the south edge. The grid uses Metal1 rails, Metal5 straps over the
SRAMs (1.8 um at a 20.16 um pitch, to reach their Metal4 supply pins) and
TopMetal1 straps (2.2 um at a 75.6 um pitch), which are also the block's
supply pins. Between the SRAMs the rails join the TopMetal1 straps directly,
because Metal5 straps parallel to the rails would cut rails off from
TopMetal1. Nothing is drawn on TopMetal2, and signals stay
on Metal1 to Metal5.

Each join is a stack of vias from Metal1 to TopMetal1, 1.93 um wide on
Metal2 to Metal5, on every rail that a strap of the same net crosses. Inside
a closed channel these stacks take the tracks that the channel's buses need:
in release 1.2, global route ended with 2 tracks of overflow in the reorder
channel, on gcell edges beside a strap. From release 1.4 each rail inside
the line-buffer, partial-sum and reorder channels keeps a stack on every
second strap of its net that crosses it, staggered from rail to rail, so
that every strap still feeds rails in the channel. A rail is then fed every
151.2 um in place of 75.6 um, which adds well under 1 mV of drop. No stack is
removed altogether, because a rail fed only at the channel's ends (about
1,640 um apart, about 500 ohm) would drop about 31 mV at its middle under the
own IR check's load and take the block past 3% (the design review, finding
1.4-33).

The rows that the SRAMs cut to the width of the column gap are removed, so
that no rail and no via stack stands in the gap, and its Metal2 and Metal4
tracks are free for the wires that cross the bands. Every wire between the
line-buffer channel and the block former crosses the band's lower edge in
the gap or in the 10 um east margin, and fans out there into the densest
rows of the pipeline, so a strip 15 um deep under the line-buffer band holds
the cells to half density.

A net that enters a closed channel from the logic above it runs through the
channel's mouth, so its routed wire can be several times the distance
between its pins, and the estimates before detailed routing miss that. From
release 1.4 an ECO stage after detailed routing extracts the wires and gives
every driver over its capacitance limit at 1.18 times the nominal extraction
(sign-off's slow corner takes 1.12) the next drive strength, then routes the
nets of the changed and moved cells again (the design review, finding
1.4-42).

Scan chains and clock trees
---------------------------

Synthesis maps plain flip-flops; after the floorplan each is swapped for its
scan twin of the same drive, and after placement the chains are stitched by
location. There are 16 chains on the 16 scan pins, and no chain crosses
between the clocks or is longer than 1,000 flip-flops:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain (release 1.4)
   * - 0 to 13
     - ``clk``
     - 989 or 990
   * - 14 and 15
     - ``ring_clk``
     - 572 or 573

Each domain's flip-flops are cut into sectors of equal count around the
scan pins at the south edge, one chain a sector. Each chain runs out from
the pins and back in rings, so that both ends lie near them. A flip-flop
that receives a clock-domain crossing or a reset release (a synchronizer's
first stage among them) never ends a chain, since shift would present its
unsettled input at a scan output. ``scan_in[14]`` and ``scan_out[14]`` are
timed on ``ring_clk`` like chain 15's pins, in shift mode, in functional
mode and in the flow's hold repair, with their hold checks.

Releases 1.0 to 1.3 had 15 core chains and one ring chain: 1,042 and 1,125
flip-flops with the trial netlist, then 923 or 924 and 1,145 from release
1.2 on, so the ring chain set the shift time. The 62 spare flip-flops are on
no chain. Each ``scan_in`` pin drives its chain through a buffer beside the
pin. ``scan_en`` reaches every flip-flop and clock gate through a tree of
buffers built by location, at most eight loads a buffer.

Both clocks get a tree built at the slow corner, with at most eight sinks a
buffer (the kit's fanout limit). From release 1.2 the tree aims at a slew of
130 ps at the registers in place of the library's 92.5 ps and uses buffers
only. At the library's aim most groups of eight took an sg13g2_buf_8; at
130 ps about a third take a buf_8 and the rest a buf_4 or buf_2, which cut
the tree's power at full load from about 27 to about 21 mW on the flow's
basis with the slack unchanged or better. Up to release 1.4, before the tree
was built, each SRAM's ``A_CLK`` and its read bank's clock gate were hung
from one buffer placed between them, so that the tight one-clock read path
from ``A_DOUT`` carried no skew of the tree. Release 2.0's two-clock read
leaves a period for that skew, so the SRAMs and their read registers are
ordinary sinks of the tree. Hold repair
after the tree and at global route runs with the scan controls free, so that
it also covers each flip-flop's path to the next on its chain.

The tree is built to a skew of 150 ps on the placement estimate. The tree
builder keeps about 210 ps of that limit back for what cells, legalization
and routing add, and routing adds about 110 ps, so the routed tree of clk
spreads over 250 to 270 ps at the slow corner and 100 to 110 ps at the fast
one (insertion about 2.0 to 2.3 ns and 0.85 to 0.96 ns), the lower figures
with nominal extraction and the higher with the corners' capacitance. The SRAM clock buffers and
the gate levels do not set this spread. Each sink's latency, estimated at the
tree and extracted after routing, differs by 75 to 325 ps, and the sinks that
end late sit in the closed channels of the reorder buffer, the partial-sum
tiles and the line buffer, whose clock wires run around the SRAMs where the
estimate goes straight across. Rebalancing the tree at global route or after
detailed routing, building it without timing or to 80 ps, and estimating
with the extraction rules left it at 218 ps or more at slow, and cost hold
slack or routing. A target of 300 ps lets the builder spend skew on purpose,
up to 420 ps.

In release 1.4's denser layout release 1.2's settings gave a deeper tree
(14 levels against 12). Its always-clocked part, the buffers ahead of the
clock gates, grew from 334 to 446 buffers, most of the growth in delay
stages that pad the ungated flip-flops and shallow gates to the deepest
gated branches, and idle power went over its limit (run r14). Release 1.4
therefore builds the tree without regard to the data paths and lets a leaf
cluster span up to 300 um. The always-clocked part then has 409 buffers and
draws 6.58 mW at typical on the tree's estimate, against 7.22 mW (run r15,
``make idle-tree``). The routed tree of clk spreads over 444 ps at slow
(insertion 1.91 to 2.35 ns) and 190 ps at fast (0.80 to 0.99 ns), and the
port registers of clk lie within 69 ps of the mean arrival at slow. A skew
limit of 310 ps lowered the insertion but drew more buffers, and balancing
without the gates' insertion delay spread the tree over 1.6 ns and missed
hold (runs r13 and r15).

The design needs no tighter tree. The read paths from the SRAMs have a
second period, so the tree's skew does not bind them. The port budgets
count from the mean register arrival, and in releases 1.0 to 1.3 the port
registers lie within 70 ps of it. The remaining spread lies mostly between units that exchange
no data (the lanes against the south band), and where it meets a path the
setup and hold slack after routing and at sign-off stay positive, with hold
repair covering the fast corner. The insertion and skew of the final layout
are given in the integration guide.

Power
-----

Budget
~~~~~~

Release 1.2 must bring sign-off's power figure on the sustained workload, at
the typical corner on extracted wires with the standard cells and the SRAMs
together, from the 108.3 mW of releases 1.0 and 1.1 to at most 97.4 mW, the
specification's goal. Idle and half-rate power stay within 15% and 60% of the
new full load, so the idle and half-rate figures must fall with it. Sign-off
averages the activity of the whole workload run, reads an older revision of
the kit's Liberty than the flow, and counts the clock tree, the registers,
the logic and the SRAMs. The power analysis in the run records gives each
unit's share and the factor between the flow's figures and sign-off's.

At full load every valid is high, so the valid-driven gates save nothing,
and most of the power goes into registers that are clocked every beat and
into the clock tree that drives them. The tree has about one leaf buffer for
each eight flip-flops, because of the kit's fanout limit. A saving therefore
comes from clocking fewer flip-flops each beat. Release 1.2 makes three
changes, none of which moves a port, a slot or the output delay:

.. list-table::
   :header-rows: 1

   * - Change
     - Flip-flops clocked at full load
   * - divider retires two quotient bits a stage
     - 3,296 to 1,664 in the four lanes
   * - phase of the lanes' coefficients from shared registers and a counter
     - 272 to 12
   * - transposes clock only the line that a beat writes
     - 512 to 64 a clock in each transpose, on average, with 64 clock gates
       in place of 16

Each change also adds logic that switches every beat: the divider's third
trial and wider select, and the transposes' read multiplexers and gates. The
savings in the run records are net of it. At idle and half rate the changes
save little, so those loads' ratios to the full load rise. The idle and
half-rate figures of release 1.0 (11.6% and 40.8% of the standard cells'
full load, run r08) leave room for that.

Release 1.4 keeps release 1.2's logic, and its layout draws 89.38 mW at full
load, 12.50 mW idle (14.0%) and 37.96 mW at half rate (42.5%) at typical on
the kit's Liberty (run r15). On the revision that sign-off reads, idle is
12.37 of 87.28 mW (14.2%) and half rate 42.6%. Release 1.4's first tree drew
13.09 mW idle there (15.03%), because its always-clocked part had grown
(section Scan chains and clock trees), and the tree was built again for it.

Divider
~~~~~~~

G is the 12-bit quotient of 2048 (E - N) by E, formed by restoring
division, most significant bit first. The first bit compares E - N with E,
and each later bit compares twice the remainder with E. Release 1.2 forms two
bits a stage. With A the stage's dividend (E - N in the first stage, twice
the previous remainder after it) and d = E, the stage forms three trial
differences at once:

.. list-table::
   :header-rows: 1

   * - Trial
     - Decides
   * - A - d
     - the first bit, 1 where it is not negative
   * - 2A - d
     - the second bit after a first bit of 0
   * - 2A - 3d
     - the second bit after a first bit of 1

The remainder is 2A - 3d, 2A - 2d, 2A - d or 2A for the bit pairs 11, 10,
01 and 00. Where E is not above N the start stage takes a zero dividend and
forces d odd, as release 1.1 does, so that E = 0 (X = 1 after Xp = 0, for
example) divides zero by one and gives G = 0 rather than all ones. 3d is formed in each stage from d by a carry-save adder in front
of the subtraction, so no stage carries it in a register, and each trial
difference takes one carry-propagate subtraction. The remainder stays below
E, which is at most 2^30, so it keeps 30 bits, and the quotient is exactly
that of release 1.1. The divider holds a start stage (d and E - N, or zero
where E is not above N), five double stages and the quotient register, seven
clocks in place of thirteen. The gain lane's depth falls from 20 to 14 clocks.

The double stage's delay is derived from release 1.0's single stage at the
slow corner (run r08). There a stage takes 5.8 to 6.4 ns from the clock to
the next stage's data pin, of which the 31-bit subtraction and the remainder
select take about 5.4 ns, and ends 0.68 to 1.22 ns inside the clock's period.
Two such stages in series would need about 11 ns. With the three trials in
parallel a stage adds one full-adder level (about 0.3 ns) and a wider select
(about 0.2 ns) to the one subtraction. With the subtractor as release 1.0
maps it, where synthesis had slack to spare, the worst stage would then end
about 0.2 ns inside the period before sign-off's derate, so synthesis must
map a faster subtraction there.

The coefficient store is read back when the scaled coefficient is formed,
now 12 clocks after the coefficient entered the lane in place of 18. The next
block writes the same entry 18 clocks after the coefficient entered, so the
read still sees the right block. The block tag is taken for the output at
stage 13, before the next block's first beat replaces it at stage 16, so the
late tag register of release 1.1 goes. The inverse transform follows the
lanes' valid, so it starts 6 clocks earlier in every slot, and the band
drains 6 clocks sooner. The band lead, the output timer and the delay D do
not change.

Phase of the lane's coefficient
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane carries the phase of the same beat, and the beats of a block come
one a clock with phases 0 to 15 in order. In release 1.1 each lane carried
its 4-bit phase through its input stages and every divider stage (about 270
flip-flops in the four lanes). In release 1.2 the lanes take the phase from
the gain-lane unit: the phase of the input stages from shared registers, and
the phase at the divider's output from a counter that restarts at each
block's first beat and counts the valid beats, as the output phase
``gl_phase`` already does. The phase indexes the weights, the boosts and the
coefficient store as before.

Transposes
~~~~~~~~~~

Each transpose is an array of 8 by 8 values of 16 bits. In release 1.1 a
block entered by shifting the whole array one place every beat, which pushed
out one line of the block before, so all 1,024 flip-flops were clocked on each
of the 8 beats of a block. In release 1.2 the array is written and read in
place. Beat k of a block writes line k and reads line k of the block before,
before the write replaces it. A line is a column of the array for one block
and a row for the next, so a block is read across the lines in which the
block before was written. The values leave in the same order and in the same
clock as from the shifting array, and a block still leaves only while the
next one enters, so the flush slots still push the last blocks out. Each
value has a clock gate of its own, enabled for the beat that writes its line,
so a beat clocks 8 values (128 flip-flops). The gate enables are decoded one
clock ahead from the beat index and the direction into registers beside the
array. In the forward transform the direction toggles on the edge that loads
the enables of a block's first beat, so that decode takes the direction as it
will be after the toggle. The read takes one of 16 values for each output (the line index and
the direction) through a multiplexer that the shifting array did not need.
Each value's data pins are held at zero outside the beat that writes it,
because the line that enters changes every clock and a flip-flop draws power
at a changing data pin even while its clock is gated. That costs an AND-OR
gate for each bit and saves about 0.9 mW a transpose (run r09).

Status clear
------------

Release 1.3 makes ``write_lost`` write-one-to-clear and changes nothing else.
From release 1.4 the clear is part of the RTL and is built like the rest of
the design. This section describes it as release 1.3 made it.
In release 1.2 only a ring reset clears the bit, and that reset also returns
all 133 staging registers to their reset values, so software that saw a lost
write had to reload every register before it could see a second loss. The
interface description, section Which writes meet which frame, gives the
outcome of a clear for both releases.

Release 1.3 is a metal-only change on release 1.2's routed layout. Its gates
are taken from the spare clusters in the west column nearest the ring
decoder, and it needs no new flip-flop, so the clock tree and the scan chains
stay as they are and the ring chain keeps its 1,145 flip-flops. No cell is
added, removed, moved or resized. The changed nets are routed on Metal1 to
Metal3, and Metal4 and the layers above keep release 1.2's shapes, unless
the run record names a net that needed Via3 and Metal4 for an antenna.

The logic changes in the ring decoder only:

* 0x05 joins the writable decode, so a status frame is captured into a
  late-write entry at byte 2 like a write, and its address waits in that
  entry until the frame closes.
* At the close, byte 3 is in the forwarding register. The clear is decoded
  from the entry address, the close strobe and data bit 2, and joins the set
  term at ``write_lost``'s D input. An entry only ever holds a writable
  address, so bits 7, 6, 2 and 0 of the address tell 0x05 from the others.
* The same decode keeps the entry from being marked valid, in the first entry
  and in the second, so a status frame never lands and frees its entry at the
  close. The staging banks never take it, although the noise bank's own
  decode covers 0x05.

A status frame that finds both entries full is captured in neither, so it is
lost at its close like a write and clears nothing. The clear acts at the
close rather than when it would land, because a clear that waited in the
buffer through a freeze would erase a loss that happened while it waited
(the design review, finding 1.3-28). A loss is also decided at a frame's
close, and at most one frame closes at a ring clock edge, so the set and the
clear never meet in one clock and act in the order in which their frames
arrived.
