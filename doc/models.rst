Protocol models
===============

The ordering and replay rules of Kefalonia-ROP sit in two places: the packet
stream at the west port with its drain and resolve sweep, and the
read-modify-write loop of the sample planes with its forward registers. We
model each in Murphi at the smallest size at which requests collide, and check
them with Rumur.

``make model`` builds and runs the four good variants in ``build/model/`` and
fails if any of them reports an error. ``make model-faults`` runs the faulty
variants and fails unless each one gives the counterexample it is meant to
give. Neither runs in CI. The tool is the Debian package ``rumur``, and the
generated checker is compiled with ``cc -O2 -mcx16`` and run with two threads.
A variant is the model file with some constants changed by ``sed`` in
``mk/model.mk``, and a constant that fails to match stops the build.

Packet stream model
-------------------

``model/murphi/stream.m`` holds a sender, the input slot with
``w_quad_ready``, a shortened beat pipeline, the CLEAR and RESOLVE drain, the
resolve sweep with its read pipeline and pixel queue, and a receiver on
``e_pix_ready``. One step of the model is one clock cycle.

- The sender offers QUAD, CLEAR or RESOLVE in any cycle and holds the packet
  until it is accepted. QUAD stands for every packet that does not drain
  (QUAD, STATE, QUERY_BEGIN, QUERY_END).
- A QUAD occupies the input slot for one beat per cycle (2 beats at eight
  lanes, 4 at four) and issues them in order into S1. ``w_quad_ready`` is a
  register and is high only when the slot is empty or holds its last beat.
- CLEAR and RESOLVE wait in the slot until no beat is in the pipeline. RESOLVE
  then starts the sweep, and CLEAR toggles the clear color.
- The sweep issues one read per cycle, only while the queue entries plus the
  reads in flight are fewer than the queue size. The filter writes the pair
  into the queue with the clear color of that cycle. Every pair is taken as a
  cleared pixel, which is the case that depends on the clear color.
- The receiver takes the queue head when it asserts ``e_pix_ready``, chosen
  freely in every cycle. It shares ``rst_n`` with the block.
- ``rst_n`` can fall once per run, in any cycle. It clears the slot, pipeline,
  sweep and queue, holds ready low for the reset tree depth, and leaves the
  sender's pending packet in place.

The checks are:

- packets leave (last beat out of D2, or CLEAR and RESOLVE taking effect) in
  acceptance order, and none is lost;
- pixel pairs reach the receiver in address order, with ``last`` on the final
  pair only, and with the clear color of the tile being resolved;
- a packet is never accepted into a busy slot, a pair is never pushed into a
  full queue, the sweep never reads while beats are in flight, and a sweep
  that starts with an empty queue never stalls while ``e_pix_ready`` stays
  high;
- no transfer while in reset, no deadlock, and from every state the sweep can
  finish, the queue can empty and ``w_quad_ready`` can rise again (Rumur's
  liveness, a reachability check).

Sizes: three pipeline stages, a tile of four pixel pairs, a read latency of
two cycles (read address, then read data register and filter), a queue of four
entries, a reset tree of two cycles, packet numbers modulo 4.

Pipeline model
--------------

``model/murphi/pipeline.m`` follows the read-modify-write loop cycle by cycle
through S1, S2, T, U, the U register, D1 and D2, with the SRAM, the tag flops
and the three forward registers. It has only the stalls and bypasses that the
plan states, and it has no stall at all.

- S1 reads the tag flops and presents the SRAM read address. S2 computes the
  hit flags against the beats in U, in the U register and in D1, comparing bank
  and address, and registers them.
- T takes, per pixel, the youngest of the U register, D1 and D2 that hit.
  Without a hit it takes the clear value when the tag says cleared, and the
  SRAM word otherwise.
- U adds one, modulo the counter size, to each pixel that the beat changes.
  The U register writes the SRAM and the tag one cycle later.
- The SRAM is 1R1W per bank. A read on the edge that writes the same bank and
  address returns any value, chosen freely. Words never written, and words
  left behind by a CLEAR, are undefined, and the model stops with an error if
  T uses one.
- Quads start at any cycle after the previous quad's last beat, so any number
  of idle cycles (0 to 3 and more) separates them. CLEAR may occur when the
  pipeline is empty.
- Whether a beat changes a pixel is chosen freely when the beat reaches U,
  because the hardware knows it only after the tests at T.

The checks are: each result at U equals a sequential reference that applies
the beats in issue order, for value and tag; beats reach U and leave D2 in
order; the stored planes equal the reference whenever the pipeline is empty;
the beat one cycle ahead never holds the same pixel; no deadlock; the pipeline
can always drain.

Sizes: two addresses and two banks, so four pixels and one quad position. At
eight lanes a beat is both banks at one address and a quad is two beats. At
four lanes a beat is one pixel, in the order bank 0 then bank 1 at the left
column's address, then the same at the right column, and a quad is four
beats. The tag has two states (cleared, written). The counter is modulo 2 at
eight lanes and modulo 4 at four lanes, and the clear value is 0, which loses
nothing because every counter value is alike.

A counter modulo 2 is enough to catch a wrong operand. A wrong source either
misses some of the pixel's writes or belongs to another pixel, and since every
beat may or may not change its pixel, some run differs from the reference by
exactly one write. We first ran modulo 4 at eight lanes, with coverage chosen
at issue and the expected value carried in every stage. That passed 30 million
states in 30 minutes without finishing. Moving the write choice to U, applying
the reference at U and undefining every field a stage no longer needs brought
it to 2.4 million states in 6 minutes, still unfinished, and modulo 2 brought
it to the figure below.

Results
-------

Measured with two threads. ``make model`` takes about one minute from a clean
``build/model/``, most of it compiling, and ``make model-faults`` about 50 s.

=================================  ========  ========  ===============================================
variant                            states    time      result
=================================  ========  ========  ===============================================
``stream_l8``                      13,593    < 1 s     no error
``stream_l4``                      14,313    < 1 s     no error
``pipeline_l8``                    57,365    11-13 s   no error
``pipeline_l4``                    151,625   17-18 s   no error
``pipeline_l4_no_bank``                      < 1 s     result differs from the reference
``pipeline_l8_no_d2``                        < 1 s     result differs from the reference
``pipeline_l4_no_d2``                        < 1 s     result differs from the reference
``stream_l4_short_ready``                    < 1 s     packet accepted into a busy slot
``stream_l8_no_drain``                       < 1 s     packet left out of acceptance order
``stream_l8_short_queue``                    < 1 s     sweep stalled with ``e_pix_ready`` high
``stream_l8_clear_race``                     < 1 s     pair resolved with the next tile's clear color
``stream_l8_receiver_not_reset``             < 1 s     pixel pair out of address order
=================================  ========  ========  ===============================================

The search runs on two threads, so a faulty variant stops after a different
number of states (50 to 12,000) and with a different trace from run to run.

Decisions
---------

These go into the specification.

- The forward window is the U register, D1 and D2, which hold the beats that
  left U one, two and three cycles before the current beat reached T. The
  third of them writes on the edge that captures the current beat's read
  address, so D2 cannot be left out at either lane count. At eight lanes D2 is
  used when two quads at one position are two idle cycles apart, at four
  lanes when they are back to back.
- The hit flags at T must refer to the beats two, three and four cycles
  ahead. The model computes them at S2 against the beats then in U, in the U
  register (W) and in D1, and registers them. Computing them one cycle
  earlier, at S1 against the beats in T, U and the U register, and
  registering them twice is the same. A compare at S2 against the beats in
  T, U and the U register would be one cycle off. It would take in the beat
  one cycle ahead, which has no forward path, and miss the oldest beat of
  the window.
- The hit compare is on bank and address. At eight lanes each lane group
  compares only with the same group of the forward register, so the bank is
  implied, and the variant without the bank compare passes there. At four
  lanes the bank is needed (design review finding DR4).
- A hit does not depend on whether the older beat wrote. Its write enable is
  not known at S2 for the beat in U, which is still in its tests. Every
  forward register therefore holds the full pixel state after its beat,
  unchanged samples included, even when the beat writes nothing.
- The tag uses the same window as the data. The tag flops are read at S1 and
  written from the U register, so a beat three cycles behind reads the old
  tag, which is defined but stale.
- The beat one cycle ahead, still in U when a beat is at T, never holds the
  same pixel, because it has no forward path. This holds for any fixed beat
  order in which a quad's first and last pixels differ. At eight lanes the
  two beats are different columns. At four lanes we use bank 0, bank 1 of the
  left column, then of the right column, and we checked once that the order
  bank 0 left, bank 0 right, bank 1 left, bank 1 right also passes.
- No stall is needed for any spacing of quads.
- ``w_quad_ready`` is low for the beats of a quad less one after each accept
  (design review finding DR3). A STATE or QUERY packet occupies the slot like a
  quad.
- CLEAR and RESOLVE never enter S1. They wait in the input slot until S1 to
  D2 are empty and take effect on the edge that ends the first such cycle.
  Ready is low from the cycle after the accept. In the shortened model, with
  an empty pipeline, ready is low for one cycle after a CLEAR, and after a
  RESOLVE it stays low until the cycle after the last sweep read, 129 cycles
  for an unstalled sweep. The block's figures are in the interface
  document's timing table.
- A CLEAR must not change the clear color while a sweep read has not yet
  passed the filter. The model makes CLEAR wait until no sweep read is in
  flight. Without that wait, a read latency of two is just safe (the last
  pair's filter runs in the cycle before a following CLEAR can take effect)
  and a latency of three gives the last pair the new tile's clear color. A
  drain that always lasts longer than the read latency gives the same
  protection.
- The sweep issues a read only when queue entries plus reads in flight are
  fewer than the queue size, and does not count the pop of the same cycle, so
  ``e_pix_ready`` feeds only the pop logic. A queue of read latency plus two
  entries keeps the sweep at one read per cycle with ``e_pix_ready`` high. One
  entry fewer stalls it.
- After reset the tile writeback must start at pair 0, so it must share
  ``rst_n`` (design review finding DR7). We assumed the quad sender is not
  reset, and its pending packet is accepted in the first cycle that
  ``w_quad_ready`` is high after the reset tree releases.

Counterexamples
---------------

Each of these is kept as a faulty variant and turned into a testbench case.

1. Bank left out of the hit compare, four lanes. Two quads at one position
   back to back. The first changes only the odd-row pixel of the left column,
   the second reads the even-row pixel of the same column three cycles later,
   matches the first quad's beat on address alone and takes its neighbor's
   depth and tag.
2. D2 left out of the window, eight lanes. Two quads at one position with two
   idle cycles between them, the first writing a cleared pixel. The second
   quad's read address is captured on the edge of the first quad's write, so
   the SRAM word is undefined and the tag still says cleared, and the second
   quad tests against the clear value.
3. D2 left out of the window, four lanes. The same with the quads back to
   back.
4. Ready low for one cycle only, four lanes (DR3). The sender holds valid high
   for two quads. The second is accepted while the first still has beats 1 to
   3 in the slot.
5. No drain. A QUAD followed by a CLEAR two cycles later. The CLEAR takes
   effect while the quad's beats are in flight, and the quad's tag write lands
   after the clear. Test: QUAD, CLEAR at once, RESOLVE. The pixel must resolve
   to the clear color.
6. Queue of read latency plus one. CLEAR, RESOLVE, ``e_pix_ready`` high. The
   sweep stalls as soon as the first pair is in the queue. Test: ``resolve_cycles`` must be 128 with
   ``e_pix_ready`` held high.
7. CLEAR without waiting for sweep reads, read latency three. RESOLVE, then a
   CLEAR with a new clear color in the first cycle that ready is high, with
   ``e_pix_ready`` low. The last pair of the resolved tile carries the new
   clear color. Test: the same sequence at the real read latency, checking the
   last pair of a cleared tile.
8. Tile writeback not reset (DR7). The receiver takes one pair of a stalled
   resolve, ``rst_n`` falls, and a new RESOLVE follows. A receiver that kept
   its count expects pair 1 and gets pair 0. Test: reset during a stalled
   resolve, then a full resolve, with pair indices checked from 0.

While checking the checker we also made CLEAR wait for the sender to be idle,
which is not a rule of the plan. Rumur reported the deadlock (CLEAR in the
slot, sender holding its packet), so the deadlock check works on this model.
The good models gave no counterexample.

What the models leave out
-------------------------

- Data is a counter per pixel. Depth and stencil tests, stencil operations,
  the three masks, samples, and the single and expanded tag states are not
  modeled. A beat either changes the whole pixel or leaves it alone.
- One quad position in the pipeline model. Pixels of other positions never
  share an address with it, so only the bank compare of DR4 is exercised, not
  a compare that ignores the address.
- STATE copies, queries, the mask output and its latency, and the occlusion
  count.
- Reset at the pins cycle by cycle. The stream model resets in one step and
  does not model the cycle between ``rst_n`` falling and ready going low. A
  packet accepted on that edge is dropped with the rest of the pipeline,
  which the specification must state.
- The pipeline model's CLEAR is only allowed when the pipeline is empty. The
  drain that makes this true is checked in the stream model.

Release 1.2
-----------

Release 1.2 adds the sample disable mask to STATE. We did not change the
Murphi models, and none of their results needs to be run again, for these
reasons:

- The models carry no sample, mask or render state. Whether a beat changes
  its pixel is already chosen freely at U, so a beat whose coverage the mask
  reduces or empties is one of the cases that the pipeline model checks.
- The field adds no packet kind, no ready or drain rule, no forward path and
  no stall. The STATE packet occupies the input slot like a quad, which the
  stream model covers as it stands.
- The new register is a STATE copy at S1, beside the alpha-to-coverage copy.
  STATE copies were left out of the models from the start (see the list
  above), because a copy that loads when its packet passes the stage is in
  primitive order by construction.

A new data field would touch the models only if it changed when a beat may
read or write a pixel, or which packets wait for the pipeline to drain.

Release 1.4
-----------

Release 1.4 adds the alpha-to-coverage order to STATE bit [120]. The Python
reference model of the patched copy (``rop_model.py``, ``eco/1.4/``) gives
the rule: ``alpha_mask`` covers the first n samples of ``SAMPLE_ORDERS[bit]``,
which is 0, 1, 2, 3 or 0, 3, 1, 2, with n, the thresholds and the dither as
before. Its unit tests give the masks for n = 0 to 4 in both orders, with and
without dither, with alpha to coverage off, and a STATE that changes the
bit between quads. Its directed case ``alpha_order`` goes to the copy's case
files, which the bench replays.

We did not change the Murphi models, for the reasons given for release 1.2:
they carry no sample, mask or render state, and the bit is one more
register of the STATE copy at S1, which adds no packet kind, drain rule,
forward path or stall. A beat whose coverage the order changes is already
one of the beats that the pipeline model lets change its pixel or not.

Release 1.9
-----------

Release 1.9's read rule changes when a beat reads a pixel, so the pipeline
model changes with it (``eco/1.9/read_rule_model.patch``, applied to the
patched copy). ``make rr-model`` and ``make rr-model-faults``
(``mk/rr_model.mk``) run it from ``build/rr/src``.

- Each beat chooses at issue, freely, whether it touches its pixels. Both
  pixels of a beat at eight lanes take the same choice, since the two groups
  never meet, so each group still sees every sequence. Only a touched pixel
  may change at U.
- S1 applies the rule: a pixel is read when it is touched, the tag is not
  cleared and no touched beat on it is in T, U or the U register, which are
  the beats that S2 compares one cycle later. A read that is not made leaves
  the word undefined. S2's hit flags count touched beats only.
- T asserts that the SRAM word is read exactly when it is used, that is when
  a touched pixel has no hit and is not cleared ("SRAM read whose data is
  not used", "operand taken from an SRAM read that was not made"). An
  untouched pixel may take an undefined operand, and its result is not
  compared, because it writes nothing and is never a forward source.
- RESOLVE may run whenever the pipeline is empty. The sweep reads a pixel's
  word when its tag is not cleared and asserts that exactly those are the
  words the filter uses, equal to the reference.

A STATE packet between two quads is a slot without a quad, which the idle
cycles cover, and its effect on coverage is the free choice of the touched
flag. The model keeps two tag states, so it checks the depth/stencil read and
the sweep's half 0. The single color's read and the sweep's half 1, which
depend on the single and expanded states, are left to the bench's read check
(verification notes, section Release 1.9 bench).

Measured with four threads on the patched copy (run r31):

=================================  =========  =======  ==================================================
variant                            states     time     result
=================================  =========  =======  ==================================================
``rr_pipeline_l8``                 677,181    186 s    no error
``rr_pipeline_l4``                 3,641,537  598 s    no error
``rr_read_ignores_hits_l8``        13,169     1 s      SRAM read whose data is not used
``rr_read_ignores_hits_l4``        44,309     1 s      SRAM read whose data is not used
``rr_tag_before_hits_l8``          4,737      < 1 s    U result differs from the sequential reference
``rr_tag_before_hits_l4``          792        < 1 s    U result differs from the sequential reference
``rr_hit_untouched_l8``            261,977    16 s     read of the undefined U register value
``rr_hit_untouched_l4``            113,659    5 s      read of the undefined D2 value
``rr_read_untouched_l8``           70,236     2 s      SRAM read whose data is not used
``rr_sweep_reads_cleared_l8``      3          < 1 s    sweep read whose data is not used
=================================  =========  =======  ==================================================

Each counterexample is a sequence that the bench's test ``read_rule`` sends
as one of its cases, where the read check or the port checks see the fault:

- A rule on the tag alone (``BUG_READ_IGNORES_HITS``) reads a written pixel
  two slots behind a quad that touches it. ``read_rule`` sends partial quads
  on single pixels right behind a full one and expects no read.
- A cleared tag that wins over a hit (``BUG_TAG_BEFORE_HITS``) gives the clear
  value to a quad right behind the one that wrote the cleared pixel.
  ``read_rule`` sends a quad right behind the quad that made its cleared
  pixels single, at every spacing, and checks the masks and colors.
- Hits on untouched beats (``BUG_HIT_UNTOUCHED``) forward a word that no read
  supplied. ``read_rule`` sends a quad that touches one pixel of four, with
  the others' operand registers holding another depth, and a full quad behind
  it, and the read check expects the reads of the three untouched pixels.
- A read for an untouched pixel (``BUG_READ_UNTOUCHED``) is a quad with every
  sample disabled, which ``read_rule`` sends and expects no read.
- A sweep that reads cleared pixels (``BUG_SWEEP_READS_CLEARED``) fails the
  sweep that ``read_rule`` runs behind its last quad, whose read count per
  color macro it holds.

The RTL mutants of the same faults (``hit_*_untouched``, ``zs_read_on_hit``,
``zs_read_untouched``, ``sweep_half0_on_cleared``) are among the 22 of
``make rr-mutants``, and each is caught.
