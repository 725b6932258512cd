Kefalonia-ROP specification
===========================

Kefalonia-ROP is the render output block of one shader core. It owns one
16x16-pixel tile at four samples per pixel (1,024 samples). For each 2x2 quad
it builds the sample coverage, runs the depth and stencil tests and updates
per sample in primitive order, and stores RGBA8 color, one color for a pixel
that a single primitive covers. At the end of a tile it resolves the tile to
256 pixels, two per cycle. The level is called ``rop``. It is built in ASAP7
at 943 ps (1.06 GHz) at the slow corner.

The port list and every field that verification needs are in the interface
document. This document defines what the block does and how it is built.

Tile, samples and storage
-------------------------

Pixel (x, y) of the tile has x and y from 0 to 15. A quad at position (qx, qy),
0 to 7 each, covers pixels (2qx+dx, 2qy+dy) with dx and dy in {0, 1}. Inside
a quad the pixel index is p = 2*dy + dx, and sample s of pixel p is bit
4p+s of every 16-bit quad mask.

Storage is split by pixel row. Bank b holds the rows with y mod 2 = b. In a
bank, pixel (x, y) is at the 7-bit address a = (y >> 1) * 16 + x. Eight
128x64 macros hold the tile:

.. list-table::
   :header-rows: 1

   * - macro
     - contents of word a, bits [31:0]
     - bits [63:32]
   * - ZS[b][h] (h = 0, 1)
     - sample 2h of pixel a in bank b: {stencil[7:0], depth[23:0]}
     - sample 2h+1, same format
   * - C[b][h]
     - sample 2h color, RGBA8
     - sample 2h+1 color

RGBA8 is {A[31:24], B[23:16], G[15:8], R[7:0]}. Depth is a 24-bit unsigned
normalized value and stencil an 8-bit value.

Each pixel has a two-bit tag, held in flops:

.. list-table::
   :header-rows: 1

   * - tag
     - name
     - meaning
   * - 00
     - cleared
     - every sample has the clear depth, stencil and color; the macros are not read
   * - 01
     - single
     - the depth/stencil words are in ZS; one color for all four samples is in sample 0's slot of C[b][0]
   * - 10
     - expanded
     - every sample has its own depth/stencil word and color

Tag value 11 is never written.

Packets
-------

Every packet is one 352-bit word on ``w_quad_data``. Bits [2:0] give its
kind.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - effect
   * - 1
     - QUAD
     - one 2x2 quad
   * - 2
     - STATE
     - loads the render state
   * - 3
     - CLEAR
     - starts a tile: loads the clear values and sets every tag to cleared
   * - 4
     - RESOLVE
     - ends a tile: the resolve sweep runs
   * - 5
     - QUERY_BEGIN
     - sets the occlusion sample counter to zero
   * - 6
     - QUERY_END
     - presents the counter and the packet's id on the north outputs
   * - 0, 7
     - reserved
     - accepted and passed down the pipeline with no effect

The field layouts are given in the interface document. Bits that a layout
does not name are ignored.

Coverage
--------

The covered samples of a quad are the AND of four masks: the raster
coverage, the shader sample mask, the alpha-to-coverage mask and, from
release 1.2, the inverse of the render state's sample disable mask. Bit s of
the sample disable mask set removes sample s of every pixel of the quads that
follow the STATE packet. A removed sample is uncovered in every sense of this
specification: it is tested against nothing, updates no depth or stencil, is
not counted and takes no color. A single-color pixel whose color mask the
sample disable mask makes partial is therefore expanded, and a quad whose
coverage it empties changes nothing but still gives its masks, all zero, at
the fixed latency. Release 1.1 ignores the field, and its value after reset is
0, so a sender that writes 0 there sees release 1.1's behaviour.

With alpha to coverage disabled its mask is 1111 for every pixel. Enabled,
pixel p with 8-bit alpha A covers the first n samples of a sample order,
where

  n = (4*A + t) >> 8,

which lies in 0 to 4. The threshold t is 128 with dither disabled. With dither
enabled it depends on the pixel's position in the quad:

.. list-table::
   :header-rows: 1

   * - pixel
     - dx = 0
     - dx = 1
   * - dy = 0
     - 32
     - 160
   * - dy = 1
     - 224
     - 96

The order is 0, 1, 2, 3 while the render state's alpha-to-coverage order bit
is 0, so the pixel covers samples 0 to n-1. From release 1.4 the bit set
selects the order 0, 3, 1, 2, which spreads the samples over the pixel. Two
samples are then 0 and 3, the pair symmetric about the pixel centre at the
default sample positions. n, t and the dither are the same in both orders,
and the bit has no effect while alpha to coverage is disabled. Release 1.3
ignores the bit, and its value after reset is 0, so a sender that writes 0
there sees release 1.3's behaviour.

.. list-table:: Samples covered by alpha to coverage (mask bit s is sample s)
   :header-rows: 1

   * - n
     - order bit 0
     - order bit 1
   * - 0
     - none (0000)
     - none (0000)
   * - 1
     - 0 (0001)
     - 0 (0001)
   * - 2
     - 0, 1 (0011)
     - 0, 3 (1001)
   * - 3
     - 0, 1, 2 (0111)
     - 0, 3, 1 (1011)
   * - 4
     - all (1111)
     - all (1111)

Per-sample depth
----------------

A quad carries one depth per pixel (at the pixel centre) and the slopes
dz/dx and dz/dy, each a 27-bit two's-complement number in units of a quarter
of a depth step per pixel. The render state holds a position for each sample
s, (ox_s, oy_s), each a 4-bit two's-complement number in sixteenths of a
pixel. The depth of sample s of a pixel with depth z is

  z_s = clamp(z + floor((dzdx*ox_s + dzdy*oy_s) / 64), 0, 2^24 - 1),

with the division rounding toward minus infinity (an arithmetic shift).

Depth and stencil
-----------------

The tests use the sample's stored depth and stencil, which are the clear
values for a cleared pixel. The stencil state is the front state for a quad
whose back-facing bit is 0 and the back state otherwise.

* Stencil test: with stencil enabled, the sample passes when
  (ref & read mask) FUNC (stored stencil & read mask) holds. With stencil
  disabled it passes.
* Depth test: with depth test enabled, the sample passes when z_s FUNC
  (stored depth) holds. With depth test disabled it passes.

.. list-table:: Compare functions (3 bits)
   :header-rows: 1

   * - code
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - passes when
     - never
     - less
     - equal
     - less or equal
     - greater
     - not equal
     - greater or equal
     - always

Each pixel gets three 4-bit masks:

* covered: the coverage above;
* passing: covered, and passing both the stencil and the depth test;
* color: passing, with color write enabled.

The final mask of the quad (the passing masks of its four pixels) goes to
``e_mask_data`` and to the occlusion counter.

Every covered sample updates its depth and stencil, whether or not color is
written, and an uncovered sample keeps them:

* With stencil enabled, the operation is the stencil-fail one if the stencil
  test failed, else the depth-fail one if the depth test failed, else the
  pass one. The new stencil is (old & ~write mask) | (op(old) & write mask).
* The depth becomes z_s when the sample passes, depth test and depth write are
  both enabled.

.. list-table:: Stencil operations (3 bits)
   :header-rows: 1

   * - code
     - operation
   * - 0
     - keep
   * - 1
     - zero
   * - 2
     - replace with ref
   * - 3
     - increment, saturating at 255
   * - 4
     - decrement, saturating at 0
   * - 5
     - invert
   * - 6
     - increment, wrapping
   * - 7
     - decrement, wrapping

Color and tags
--------------

Color and the tag follow the color mask alone. Let m be a pixel's color mask
and c the quad's color for that pixel.

.. list-table::
   :header-rows: 1

   * - m
     - cleared pixel
     - single pixel (color k)
     - expanded pixel
   * - 0000
     - color unchanged
     - unchanged
     - unchanged
   * - 1111
     - single, color c
     - single, color c
     - single, color c
   * - partial
     - expanded: samples in m take c, the others the clear color
     - expanded: samples in m take c, the others k
     - expanded: samples in m take c, the others unchanged

A cleared pixel that leaves the cleared state stores all four depth/stencil
words, the untouched ones with the clear values. A cleared pixel that is
covered while its color mask is 0000 becomes single with the clear color.
None of this is visible at the data ports, but the tags decide which macro
words a quad writes (section Macro writes), so from release 1.7 they must
follow this table. What is visible at the ports is the color of each sample:
the clear color for a cleared pixel, the one color for a single pixel and the
sample's own color for an expanded one.

A pixel with nothing covered is unchanged.

Macro writes
------------

From release 1.7 the specification also fixes which macro words a quad
writes, because each write is an edge at the macro's ``wclk`` (section
Clocking, reset tree and test), on which the macro draws power. For each
pixel of a quad, with m its color mask, the quad writes the halves of the
pixel's bank b as follows, where half h holds samples 2h and 2h+1:

.. list-table::
   :header-rows: 1

   * - tag before the quad
     - ZS[b][h] written
     - C[b][h] written
   * - cleared
     - always
     - always
   * - single
     - if a sample of half h is covered
     - if m is not 0000
   * - expanded
     - if a sample of half h is covered
     - if a sample of half h is in m

A pixel with nothing covered writes nothing. Each write is one word at the
pixel's address and one ``wclk`` edge of that macro. A pixel that becomes
single therefore holds its color in all four color slots, and a single or
expanded pixel with m = 0000 writes no color. CLEAR, RESOLVE, STATE and the
query packets write no macro.

The rule holds in the functional mode for every quad whose masks leave the
block. The quads that a reset drops can write up to edge H+3 (section
Reset). After a scan shift the writes are not defined until a reset has
ended.

Macro reads
-----------

From release 1.9 the specification also fixes which macro reads a quad and
the sweep make, because each read is a rising edge at the macro's ``rclk``,
which costs 2 x 1.345 pJ at TT with release 1.6's gates. A beat makes only
the reads whose data the pipeline uses. For pixel p of a quad beat issued in
cycle c, in bank b at address a:

* p is touched when at least one of its samples is covered (section
  Coverage).
* p hits when a touched pixel of a quad beat issued in cycle c-2, c-3 or c-4
  is the same pixel (same bank and address). Its data then comes from the
  forward registers (section Forwarding).
* tag(p) is the pixel's tag when the beat issues. Without a hit it is the tag
  that all earlier quads leave.

.. list-table::
   :header-rows: 1

   * - read
     - made when
   * - ZS[b][0] and ZS[b][1] at a
     - p is touched, does not hit and tag(p) is not cleared
   * - C[b][0] at a (the single color)
     - as for ZS, and tag(p) is not expanded
   * - C[b][1]
     - never by a quad
   * - C[b][0] at sweep address a
     - the tag is not cleared
   * - C[b][1] at sweep address a
     - the tag is expanded

A bank's macro is read in a cycle when any pixel of the beat in that bank
needs it. A cleared pixel takes the clear values, an expanded pixel uses no
single color, a single pixel's color is read from half 0, and the box filter
reads half 1 only for an expanded pixel. Each read is one ``rclk`` edge. The
rule holds in the functional mode for every quad whose masks leave the block
and every sweep read whose pair leaves it. After a scan shift the reads are
not defined until a reset has ended.

A read that is not made leaves the macro's read port with the word of its
last read, and the read data register beside the macro, which is clocked only
on the edge after a read, keeps its word too. No result takes that word. The
operand select takes the clear value or a forward register, an expanded
pixel's single color fills no slot, and the filter takes the clear color or
half 0. Between reset and the first read the register is unknown, and only
the operands of untouched beats see it, which write nothing, count no sample
and are never forwarded.

Two kinds of read still deliver data that is not used. A touched pixel reads
both depth/stencil halves even if the samples of one half are uncovered,
because forwarding is per pixel. A single pixel reads its color even if its
color mask turns out full or empty, because the mask is known only after the
depth and stencil tests at T.

The classes of the locked workload (r24, release 1.4's RTL, eight lanes; the
1.9 column from the patched copy, run r31) and what the rule saves at 2 x
1.345 pJ a read over the 4,982.812 ns of the workload:

.. list-table::
   :header-rows: 1

   * - reads whose data is not used
     - r24
     - release 1.9
     - saved (mW)
   * - every read of a beat served by the forward registers
     - 72
     - 0
     - 0.04
   * - every read of a beat on a cleared pixel
     - 8,304
     - 0
     - 4.48
   * - every read of a beat with no covered sample
     - 4,812
     - 0
     - 2.60
   * - C[b][0] of an expanded pixel
     - 1,657
     - 0
     - 0.89
   * - both color halves in the sweep of a cleared pixel
     - 522
     - 0
     - 0.28
   * - C[b][1] in the sweep of a single pixel
     - 985
     - 0
     - 0.53
   * - ZS half with both samples uncovered (kept)
     - 1,081
     - 1,083
     - 0
   * - C[b][0] of a single pixel, mask full or empty (kept)
     - 1,679
     - 1,681
     - 0

The rule removes 16,352 of r24's 28,024 reads, 8.83 mW. The patched copy
makes 11,682 reads on the workload, 16,342 fewer than release 1.6. The
classes move by a few beats because a beat that hits only an untouched pixel
now counts as a miss.

Quads in primitive order
------------------------

Every quad is tested against the state that all earlier packets left,
whatever the spacing between them. In particular a quad that hits a pixel
written by the quad before it, one slot later and with no idle cycle, sees
that quad's depth, stencil, tag and color.

Render state
------------

A STATE packet loads every field of the render state at once. Quads accepted
after it use the new state and quads accepted before it the old state, with no
drain and no bubble. After reset the state is:

.. list-table::
   :header-rows: 1

   * - field
     - value after reset
   * - depth test enable, depth write enable, stencil enable
     - 0
   * - depth function, front and back stencil functions
     - 7 (always)
   * - front and back ref
     - 0
   * - front and back read and write masks
     - FF
   * - front and back stencil operations
     - 0 (keep)
   * - sample positions (ox, oy) for samples 0 to 3
     - (-2, -6), (6, -2), (-6, 2), (2, 6)
   * - alpha to coverage, dither
     - 0
   * - color write enable
     - 1
   * - sample disable mask (release 1.2)
     - 0
   * - alpha-to-coverage order (release 1.4)
     - 0 (samples 0, 1, 2, 3)
   * - clear depth, clear stencil, clear color
     - FFFFFF, 00, 00000000

The clear values are listed with the state for their reset values only. CLEAR
loads them, never STATE (section Tile start and end).

Tile start and end
------------------

CLEAR and RESOLVE wait until every packet ahead of them has left the
pipeline. ``w_quad_ready`` stays low meanwhile.

CLEAR then loads the clear depth, stencil and color and sets all 256 tags to
cleared in one cycle. The macros are not written.

RESOLVE then starts the sweep. The sweep visits the addresses 0 to 127 in
order and produces, for each address a, the pixel pair (x, 2r) and (x, 2r+1)
with a = r*16 + x. Each pixel's value is the rounded mean of its four sample
colors in each channel, (c0 + c1 + c2 + c3 + 2) >> 2. In practice an
expanded pixel is filtered, a single pixel passes its color and a cleared
pixel gives the clear color, since the mean of four equal colors is that
color. The pairs leave on ``e_pix_*`` in address order, and the pair of
address 127 carries ``last``.

RESOLVE changes no tag, sample or clear value, so a second RESOLVE without
CLEAR gives the same pairs.

With ``e_pix_ready`` high from the cycle in which the first pair is offered,
the 128 pairs leave in 128 consecutive cycles.
``e_pix_ready`` low stalls the sweep without loss. ``w_quad_ready`` returns
high once the sweep has read the last address, so packets of the next tile can
be accepted while the last pairs are still queued. Those packets never change
a pair of the resolved tile.

Occlusion queries
-----------------

The occlusion counter is 32 bits and wraps. QUERY_BEGIN sets it to zero.
Every QUAD adds the number of ones in its final mask. QUERY_END presents the
counter, including every quad accepted before it, with its own 4-bit id on
``n_occl_count`` and ``n_occl_id``, and asserts ``n_occl_valid`` for one
cycle. The counter counts whether or not a query is open, and a QUERY_END
with no QUERY_BEGIN since reset presents the count since reset.

Timing at the ports
-------------------

The block has one clock, ``clk``. Every port is registered at its edge,
except ``e_pix_ready``, which feeds only the pop logic of the pixel queue. No
output depends on an input in the same cycle.

The number of beats B is the number of cycles a quad occupies a pipeline
slot: 2 with eight sample lanes (``LANES`` = 8) and 4 with four.

* Input. A packet is transferred at a rising edge where ``w_quad_valid`` and
  ``w_quad_ready`` are both high. ``w_quad_data`` is sampled only then. After
  each transfer ``w_quad_ready`` is low for exactly B-1 cycles. It is also low during
  reset, while CLEAR or RESOLVE wait for the pipeline to drain, and during the
  resolve sweep. So a quad is taken every second cycle at most with eight
  lanes and every fourth with four.
* Mask output. A QUAD transferred at edge N produces ``e_mask_valid`` high for
  exactly the cycle that begins at edge N+L, with its masks on
  ``e_mask_data``. L is 8 with eight lanes and 10 with four. No other packet
  asserts ``e_mask_valid``. There is no ready: the receiver must take every
  mask.
* Query output. A QUERY_END transferred at edge N asserts ``n_occl_valid``
  for exactly the cycle that begins at edge N+L.
* Pixel output. A pair is transferred at a rising edge where ``e_pix_valid``
  and ``e_pix_ready`` are both high. Once ``e_pix_valid`` is high it stays
  high, with ``e_pix_data`` unchanged, until the transfer, unless reset
  intervenes.

Sustained quads with ``w_quad_valid`` always high give one quad every B
cycles (2.0 cycles per quad with eight lanes).

Reset
-----

``rst_n`` is synchronous and active low. It must be held low for at least 4
rising edges of ``clk``. Let R be the first edge at which ``rst_n`` is sampled
low and H the first edge after it at which it is sampled high.

.. list-table::
   :header-rows: 1

   * - cycle beginning at edge
     - ``w_quad_ready``
     - ``e_mask_valid``, ``e_pix_valid``, ``n_occl_valid``
   * - R
     - 0
     - as before reset
   * - R+1 to H+2
     - 0
     - 0
   * - H+3
     - 1
     - 0
   * - H+4 on
     - normal operation
     - normal operation

So a packet can be transferred at edge H+4 at the earliest, when
``w_quad_valid`` is high in the cycle that begins at H+3.

Reset empties the pipeline, sets every tag to cleared, loads the render state
and clear values of the table above, zeroes the occlusion counter, stops the
resolve sweep and empties the pixel queue. It does not clear the macros.
A packet transferred at edge R or before it is in flight and is dropped: no
mask or query result appears for it. A resolve cut off by reset ends with no ``last``. The fragment retire logic and
the tile writeback share ``rst_n`` with this block.

There is only one clock and one reset, so no reset of a domain alone exists.

Pipeline
--------

Cycle 0 is the edge that transfers a packet. A packet occupies its slot for
B beats. Every stage advances every cycle and nothing after the input register
stalls, which keeps the mask latency fixed.

.. list-table::
   :header-rows: 1

   * - stage
     - register written at edge (beat 0)
     - work
   * - IN
     - 0
     - input register beside the west pins
   * - S1
     - 1
     - decode, coverage, tag read, macro read address, plane setup
   * - S2
     - 2
     - macro read data registered beside each macro, per-sample depth, forward hit flags
   * - T
     - 3
     - operand select (macro word, clear value or forward register), depth and stencil tests
   * - U
     - 4
     - stencil operations, depth/stencil merge, tag next state, color compose
   * - W / D1
     - 5
     - macro write and tag update from the U register; first delay register D1
   * - D2
     - 6
     - second delay register; mask assembled
   * - OUT
     - 7 + B - 1
     - ``e_mask_*`` output register beside the east pins

With eight lanes a quad takes two beats. Beat k (0 or 1) handles column
2qx+k: pixel (2qx+k, 2qy) in bank 0 on lanes 0 to 3 and pixel (2qx+k, 2qy+1)
in bank 1 on lanes 4 to 7, both at address qy*16 + 2qx + k. Every beat reads
ZS[b][0], ZS[b][1] and C[b][0] of each bank b that it serves, all at one
address (from release 1.9 only those that section Macro reads names), and
writes there the halves that section Macro writes names, and
lane l serves sample l mod 4 of the pixel in bank l div 4. With four lanes
the beats take the pixels
(2qx, 2qy), (2qx, 2qy+1), (2qx+1, 2qy) and (2qx+1, 2qy+1) in that order, one
pixel each. Beats 0 and 1 then share an address in the two banks.

Forwarding
----------

A beat reads a pixel's stored state (four depth/stencil words, the tag and the
single color) at S1 and S2, and its result is written from the U register one
cycle after U. A beat at T therefore reads macro words that the beats which
left U one, two and three cycles earlier have not yet written. The last of
them writes on the same edge that captures this beat's read address, and a
1R1W macro gives no defined read data then. Those three results sit in the U
register, D1 and D2, each with its bank and address. T selects, per pixel, the
youngest of them that holds the same pixel; without a hit it takes the clear
values where the tag says cleared and the macro word otherwise. The tags use
the same window, because they are read at S1 and written at W.

The hit flags are computed at S2, against the beats then in T, U and D1, and
registered. Both the bank and the address are compared, because with four
lanes two pixels of one column share an address in the two banks.

From release 1.9 the hit flags are computed one cycle earlier, at S1, against
the beats then in S2, T and U, which are the same beats one stage further
back, and only a beat that touches the pixel can hit. The read rule (section
Macro reads) needs them in the cycle that issues the read, beside the touched
flags from the coverage and the tags read at the beat address. An untouched
beat makes no read and passes its operand on unchanged, so a later beat that
skips it finds the same state in an older forward register, the macro or the
tag. Its forward registers then hold stale macro data, which no beat selects.
The S2 registers take the registered hit flags, so the operand select is
unchanged.

The loop that must close in two cycles is then: U register, one-hot select,
24-bit depth compare and stencil compare (T), stencil operation select and
merge (U), and back into the U register. The forwarded single color and tag
of single-color expansion join the same loop.

Each stage keeps its own copy of the render state fields it uses, loaded when
the STATE packet passes that stage: the plane setup holds the sample
positions, S1 the alpha-to-coverage settings and the sample disable mask,
and T and U the depth and stencil state and the clear values. The sample
disable mask (release 1.2) is four flops on the same clock gate as the
alpha-to-coverage copy, so it changes between two quads like every other
field, with no cycle lost.

What the protocol models settled
--------------------------------

The Murphi models of the packet stream and of the read-modify-write pipeline
(described in the models document) fixed these points, which the design
follows:

* The forward window is exactly the U register, D1 and D2. D2 cannot be left
  out at either lane count, because its beat writes on the edge that captures
  the read address.
* A hit does not depend on whether the older beat wrote anything, so every
  forward register holds the pixel's whole state after its beat. From release
  1.9 a beat with no covered sample in the pixel makes no read and cannot hit.
  The pipeline model of release 1.9 checks that every read whose data is used
  is made and that no other read is made (the models document).
* The beat one cycle ahead never holds the same pixel, so no stall is needed
  for any spacing of quads.
* CLEAR and RESOLVE wait in the input slot and never enter S1. A CLEAR must
  not load new clear values while a sweep read has not passed the filter. The
  drain of a CLEAR (6 cycles) is longer than the read latency of the sweep
  (2 cycles), which keeps it safe.
* The sweep issues a read only while queued pairs plus reads in flight are
  fewer than the queue size. With a read latency of 2 the queue needs 4
  entries to keep one read per cycle.

Resolve path
------------

Each sweep cycle reads both banks' tags and, until release 1.8, the four color
macros at one address. From release 1.9 it reads only the halves that the
filter uses, chosen by the tags read in the same cycle (section Macro reads).
One cycle later the two pixels are filtered and enter a pixel queue
of at least the read latency plus two entries. A read is issued only against a
free queue entry, so ``e_pix_ready`` low stops the sweep without loss.

Clocking, reset tree and test
-----------------------------

There is one clock, ``clk``. In the functional mode ``func`` it runs at 943 ps.
In the scan shift mode ``shift`` the same port runs at 10 ns with ``scan_en``
held at 1.

``rst_n`` is registered at the north edge and spread by a pipelined tree of
replicated flops. The output valids and ``w_quad_ready`` are cleared from the
first reset register, and every clock gate's enable includes its local
reset, so flops behind a gate see the reset. The macro clock gates of
release 1.6 are the exception (see below).

Clock gates are the kit's integrated clock gate cells behind the wrapper
``rop_clock_gate``, with the test enable tied to ``scan_en``. They gate the
wide stage registers by beat valid, the render state copies by STATE, the tag
rows by write or clear, the delay registers, the resolve path and the
occlusion counter. Scan is full: every flop is a scan flop, stitched into 16
chains between ``scan_in[i]`` and ``scan_out[i]``. The macros' clock pins are
on the register tree, through two buffers for each macro (one buffer and the
macro clock gates from release 1.6), taken at least 50 ps before the mean
flop arrival at SS for the 50 ps hold time at the macros' inputs (release
1.1; the floorplan document gives the clock tree).

The macros are the kit's ``fakeregfile_128x64`` (1R1W, 128 words of 64 bits,
bit write mask) behind the wrapper ``rop_sram``. Both macro clocks are
``clk``.

From release 1.6 each macro clock pin has a clock gate of its own in
``rop_sram``, behind ``rop_clock_gate`` with the test enable on ``scan_en``:

.. list-table::
   :header-rows: 1

   * - gate
     - drives
     - enable
   * - ``u_gate_rclk``
     - ``rclk``
     - the read enable (``ren_in``)
   * - ``u_gate_wclk``
     - ``wclk``
     - the write enable (``wen_in``)

The gates have no reset term, so in the functional mode a macro clock pin
sees a rising edge in exactly the cycles in which its port is accessed,
reset cycles included. Reset does not need one, since it does not clear the
macros, and the enables come from reset registers. In scan shift the gates
are open and the macros are clocked as before 1.6. The macro's Liberty
charges its internal power on every edge of either clock pin, which was 57%
of the block's power on the workload in release 1.4. Reads and writes, the
pipeline and its latencies are unchanged. The gates stand at the macro clock
pins, and the pins still join the tree ahead of the flops, aimed at 50 ps
before the mean flop arrival at SS (the floorplan notes, section Power
recovery at 1.06 GHz).

From release 1.9 the read enable of each ``u_gate_rclk`` is the read rule's
(section Macro reads), so ``rclk`` sees an edge only for a read whose data
is used. The enable is decided in the issuing cycle from the touched flags,
the tags at the read address and the compare with the beats in flight, and
its budget at the gate's early clock pin is given in section Timing
budgets. The write gates are unchanged.

Size
----

The plan estimated about 50,000 cells. At eight lanes, the most that this
specification accepts, the first synthesis gave 16,965 cells (11,956 with
four lanes), so the planned size is corrected to about 17,000 cells. The
limits' cell ceiling of 34,000 is twice that figure. The area-by-module table
of run r01 shows where the cells go:

.. list-table:: Cells by module at eight lanes, run r01
   :header-rows: 1

   * - module
     - cells
     - what they hold
   * - ``rop_lane`` (8)
     - 4,819
     - per-sample depth, depth and stencil tests and updates, 602 cells a lane
   * - ``rop_tag``
     - 3,460
     - the 256 two-bit pixel tags of the tile, in flops
   * - ``rop_plane``
     - 2,905
     - sample positions times slopes and the 24-bit depth add and clamp
   * - ``rop_writer`` (2)
     - 1,596
     - color and depth/stencil write data and masks, one per bank
   * - ``rop_resolve``
     - 1,099
     - the two-pixel resolve and its read queue
   * - ``rop_input``
     - 831
     - the input registers and the render state
   * - ``rop_sram`` (8)
     - 752
     - read registers beside each macro
   * - the rest
     - 1,503
     - forwarding, query counter, mask output, reset tree, clock gates and
       the pipeline copies in the top level

The estimate was set mostly by the sample lanes, and it assumed far more
logic per lane than a lane needs. The depth, stencil and color of the tile
live in the eight macros, not in flops. Nothing was added to the RTL or
removed from it to reach a number: eight lanes is the nearer count and gives
the planned throughput of one quad every two cycles, so ``LANES`` is 8.

Timing budgets
--------------

All figures are at the SS corner with the 5% late and early derates of the
constraints. The scan flop (``SDFHx1``, LVT) takes about 70 ps from clock to
output and about 30 ps of setup, and the setup uncertainty is 28 ps.

* A register-to-register stage has 943 - 28 - 70 - 30 = 815 ps. The late
  derate on the data path and the early derate on the capture clock (5% of a
  clock latency of about 250 ps) leave about 770 ps of logic and wire. This
  is the budget of every pipeline stage, and of each of the two cycles of the
  T/U loop.
* The macros have only a typical view and take a 10% derate, so their 218 ps
  from clock to read data counts as about 240 ps. The read data register
  beside each macro then has about 590 ps of wire, which is why the read data
  is registered before it travels to the lanes.
* A port budget counts from the mean clock arrival at the registers. What is
  left inside is the period less the outside delay and the uncertainty:

.. list-table::
   :header-rows: 1

   * - ports
     - outside (ps)
     - inside (ps)
     - inside path
   * - ``w_*``
     - 420
     - 495
     - pin to the input register, ``w_quad_ready`` register to pin
   * - ``e_mask_*``
     - 470
     - 445
     - output register to pin
   * - ``e_pix_*``
     - 380
     - 535
     - queue register to pin, ``e_pix_ready`` to the pop logic
   * - north
     - 510
     - 405
     - reset pin register, query result register to pin
   * - every port in ``shift``
     - 5,000
     - 4,972
     - scan paths

Every port is registered beside its pins, so each inside path is one
register, its clock-to-output and a short wire, well within these figures.

From release 1.9 a macro read enable is a path of the issuing cycle from the
input register and the beat count, through the coverage (alpha-to-coverage
sum and compare, four masks), the tag multiplexer at the read address (128 to
1 in each bank) and the address compare with the three beats in flight, to
the enable of the macro's ``u_gate_rclk`` and to its read pending flop. The
sweep's enables take the same multiplexer, since the read address follows
``sweep_active``. The gate's clock pin is early, so the enable has less than
a stage. In the compact layout of release 1.8 the gate's early clock pin at
95.6 ps, 8.4 ps of common path credit, 60.2 ps of gate setup and a mean late
flop arrival of 213.1 ps leave 943 - 28 + 95.6 + 8.4 - 213.1 - 60.2 = 745.7
ps. The plan estimated about 580 ps for the beat's path (70 ps from clock to
output, 200 ps of coverage, 150 ps of tag multiplexer, 60 ps of compare and
combine and 100 ps of wire and buffers). The layouts of run r31 need about
690 ps, because the read address select, its decode and the multiplexer take
about 460 ps together (DR103), and the coverage is not on the worst path. The
worst enable has +69.9 ps in the base, +61.5 ps in revision B and +62.3 ps in
the compact layout, on the flow's extracted wiring at SS. If more margin is
needed, the multiplexer can take the beat address alone and the sweep's tags
a select of their own.

Floorplan and power
-------------------

The floorplan, power grid and their sizes are derived in the floorplan
document.

Revision B
----------

Revision B is the same block in an outline 15 rows (4.05 um) lower, the
strip at the north edge going to the neighbouring texture cache. Its
netlist, clock definitions and latency are frozen to the base's:

- The netlist is the base's scan-stitched netlist. Placement, repair
  buffers and sizes, the clock tree, routing and fill are redone, and
  nothing else changes. Equivalence is proved against the base's final
  netlist in functional mode, and the 16 chains hold the base's flops in the
  base's order.
- The clock definitions are the same constraint files for the ``func`` and
  ``shift`` modes.
- Latency covers two things. The cycle latency at the ports is unchanged:
  a mask leaves exactly 8 cycles after its quad was accepted, and every
  other port timing of this specification holds as written. The clock
  insertion delay stays within 10 ps of the base's: the mean clock arrival
  at the registers, and the earliest and latest arrival at a register behind
  an input or in front of an output port, at SS, TT and FF. 10 ps is about
  the clock's hold uncertainty (8 ps), so a top balanced to the base's
  clock arrival sees revision B's within that margin. Each outline still
  ships its own timing views.

West, east and south pins keep their exact positions, and north pins keep
their order, layers and offsets from the west core edge on the new edge.
The floorplan document gives the outline and the checks.
