Silvereye-HSR interface
=======================

Silvereye-HSR takes rasterized 4x4 blocks of one 32x32 tile at a time, depth-tests
16 samples a cycle, keeps the tag of the front-most primitive of every sample and
sends the visible samples to the shader cluster as waves of up to eight quads.
This document gives everything that can be seen at the ports and registers. It is
the reference for the testbench and the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous at the pin
   * - ``hclk``
     - in
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - fabric reset, active low, asynchronous at the pin

Each reset passes a two-flop synchronizer in its own domain, and the logic behind it
uses the synchronized reset synchronously. When ``rst_n`` rises before rising edge
*k* of ``clk``, the core is out of reset from the cycle that starts at edge *k+1*.
That cycle is called the first core cycle. ``hresetn`` and the fabric side behave
alike with ``hclk``, and the first fabric cycle starts at edge *k+1* of ``hclk``.
Both resets must be held low for at least three cycles of their own clock.
``hclk`` may stop while ``hresetn`` is low, and the core runs on without it.

Ports
-----

All ports other than the AHB-Lite group are sampled and driven on the rising edge of
``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rast_valid``
     - in
     - 1
     - a block beat is offered
   * - ``rast_ready``
     - out
     - 1
     - the block takes the beat at this edge (from registers, with no path from an
       input)
   * - ``rast_depth``
     - in
     - 512
     - sample *i* in bits 32i+31..32i, IEEE binary32
   * - ``rast_mask``
     - in
     - 16
     - coverage, bit *i* for sample *i* = 4y + x
   * - ``rast_tag``
     - in
     - 8
     - primitive tag
   * - ``rast_addr``
     - in
     - 6
     - block address in the tile, row-major (bits 5..3 are the block row)
   * - ``rast_last``
     - in
     - 1
     - last beat of the tile
   * - ``desc_valid``
     - in
     - 1
     - a descriptor is offered
   * - ``desc_ready``
     - out
     - 1
     - the block takes the descriptor at this edge (from registers, with no path
       from an input)
   * - ``desc_data``
     - in
     - 64
     - primitive descriptor
   * - ``wave_valid``
     - out
     - 1
     - a wave is sent in this cycle (from registers, with no path from an input)
   * - ``wave_data``
     - out
     - 184
     - the wave word
   * - ``wave_credit``
     - in
     - 1
     - returns one credit for every cycle in which it is high
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - AHB-Lite slave inputs, on ``hclk``
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - AHB-Lite slave outputs, on ``hclk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; low in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - scan chains; chain 7 is on ``hclk``, chains 0 to 6 on ``clk``

A valid/ready transfer happens at a rising edge where both are high. Once
``rast_valid`` or ``desc_valid`` is high, the source holds it and the data until
the transfer.

Descriptor and blocks
---------------------

The descriptor word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``compare``
     - depth compare function, see below
   * - 3
     - ``translucent``
     - the primitive is translucent
   * - 63:4
     - ``state``
     - shader state, passed on in the waves and not interpreted

.. list-table::
   :header-rows: 1

   * - ``compare``
     - The sample passes when
   * - 0
     - never
   * - 1
     - new < old
   * - 2
     - new = old
   * - 3
     - new <= old
   * - 4
     - new > old
   * - 5
     - new != old
   * - 6
     - new >= old
   * - 7
     - always

Depths are compared as IEEE binary32 numbers: -0 equals +0, and a NaN on either
side makes every comparison false except "!=" (true), "never" and "always".

Tags are descriptor sequence numbers modulo 256. The block counts descriptors from
reset, so the first descriptor accepted after a core reset has tag 0, the next tag 1,
and so on. The rules for the source are:

- A beat may arrive before its descriptor. It is taken and waits in the block until
  the descriptor is accepted.
- Beats arrive in primitive order, and every primitive sends at least one beat that
  carries its tag, with an empty mask where it covers no sample.
- A beat with an empty mask and ``rast_last`` set carries no primitive, takes no
  descriptor, and its tag is ignored, whatever its value. An empty tile is a single
  such beat, also as the first tile after a core reset.
- A primitive that covers no sample of a tile sends its empty beat without
  ``rast_last``. A tile whose last primitive covers nothing therefore ends with a
  closing beat of its own.
- Every tile ends with a beat that has ``rast_last`` set.

A beat whose tag differs from the tag of the current primitive starts the next
primitive. It retires the current descriptor and takes the oldest queued one. If
its tag is not the sequence number of the oldest queued descriptor, the block still
takes that descriptor and sets ``STATUS.TAG_ERROR``. The waves are then undefined
from the pass that holds such a primitive until the next core reset. After a core
reset, the first beat that carries a primitive starts one.

Up to four descriptors can be queued ahead of their primitives, so ``desc_ready`` is
low only while four are waiting.

Depth test
----------

The depth buffer holds one tile. A sample that has not been written since its tile
began reads the value of ``DEPTH_CLEAR``. A block's samples take the clear value at
the first write to that block in the tile. Software therefore writes ``DEPTH_CLEAR``
only after ``TILES`` has counted the previous tile, and the write completes before the
next tile's first beat is offered. For each beat, a sample passes when its mask bit is
set and the compare function of the beat's primitive holds between the new depth and
the stored one. A passing sample writes its depth and its tag. Beats are tested in
arrival order, so a beat always sees every earlier beat of its tile, including the
beat just before it at the same address. A beat on the port at rising edge *t* is
written by edge *t+4* when the input does not stall.

Passes and flushes
------------------

The samples tagged so far form a pass. A pass ends, and its surviving samples are
sent as waves, in three cases:

- the beat with ``rast_last`` has been tested (end of tile);
- the first non-empty beat of a translucent primitive arrives, and some sample of the
  pass has passed its test (translucent flush);
- the first beat of the 257th primitive of the pass arrives (table flush).

In the two flush cases the beat waits at the input, the beats ahead of it finish,
the pass ends, and the beat and every later one belong to the next pass. The
primitive that caused a flush is the first primitive of the next pass. A primitive
that goes on across a tile end (the next tile's first beat carries its tag) is
likewise the first primitive of the next pass. A translucent primitive whose first
non-empty beat finds no passing sample in the pass does not flush, because the pass
holds no tag to send. A flush keeps the depth buffer; only a tile end starts a
new one.

Two passes can be in the block at once: one being filled and one being sent. A
pass end that finds the previous pass still being sent stalls the input until that
pass has finished. The beat after ``rast_last`` belongs to the next tile and follows
without a gap when the previous pass has finished, except when the pipeline still
holds a beat of the tile before the previous one (tiles of three beats or fewer),
where it waits for that beat to finish.

A flush and a tile end that meet are served in order: if the first beat of a
translucent primitive also carries ``rast_last``, the flush comes first and the
beat then ends the tile in the new pass.

Waves
-----

A primitive of a pass survives when at least one sample of the pass holds its tag
at the end of the pass. The block sends the quads of the surviving primitives,
each quad with the mask of the samples that the primitive holds in it. A quad that
holds samples of several surviving primitives is sent once for each, with the
matching mask.

Quads and samples are numbered within the tile:

- quad index = 4 x block address + *q*, where quad *q* of a block holds the samples
  with x in 2(q mod 2)..2(q mod 2)+1 and y in 2(q div 2)..2(q div 2)+1;
- bit *j* of a quad mask is the sample at x = 2(q mod 2) + (j mod 2),
  y = 2(q div 2) + (j div 2).

The wave word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``descriptor``
     - the primitive's descriptor word
   * - 71:64
     - ``tag``
     - the primitive's tag
   * - 75:72
     - ``count``
     - number of quads, 0 to 8
   * - 76
     - ``end_of_pass``
     - last wave of the pass
   * - 77
     - ``end_of_tile``
     - last wave of the tile
   * - 78+12k+7 .. 78+12k
     - ``quad[k]``
     - quad index of entry *k*, *k* = 0..7
   * - 78+12k+11 .. 78+12k+8
     - ``mask[k]``
     - quad mask of entry *k*
   * - 183:174
     - reserved
     - zero

Entries at and above ``count`` are zero. Between sends, ``wave_data`` keeps the last
wave sent; after a core reset it is zero. Every wave holds the quads of exactly one
primitive, in increasing quad index. A primitive's quads are sent in full waves of
eight, in increasing quad index, and its remaining quads in one short wave.

Every pass ends with exactly one wave that has ``end_of_pass`` set, and it is the
pass's last wave. ``end_of_tile`` is set on it when the pass ends the tile. Where
no short wave is left to carry the flags (every surviving primitive had a multiple
of eight quads, or the pass had no survivors, or the tile was empty), a wave with
``count`` = 0, ``descriptor`` = 0 and ``tag`` = 0 carries them.

Passes are sent in order, and the waves of one primitive are sent in order. The
order between waves of different primitives within a pass is free.

Primitives are resolved in groups of ``WINDOW`` (8 in this build) survivors, in
submission order from the pass's first primitive. The block first scans the pass's 64
blocks of tags (survivor scan), then scans them once for each group (match scan).
Every pass runs its survivor scan, so a pass of S survivors takes 1 + ceil(S /
``WINDOW``) scans of 64 cycles, one scan with no survivors and two with 1 to
``WINDOW``, and a match scan that stalls takes longer. For a pass that ends a tile,
count from the latest of the edge that takes the tile's last beat, the edge after the
one that takes a descriptor for which a beat of the tile waits, and the edge that
sends the previous pass's last wave. While the credit count is two or more in each
cycle that sends a wave and above zero in the others, and no match scan stalls, the
pass's last wave is sent within 64 cycles for each scan and 30 cycles more (158 cycles
for two scans). Where that wave leaves two cycles after the wave before it, the bound
holds for the first wave of that run of waves two cycles apart, since the others wait
only for the spacing of the wave output.

A match scan stalls in each cycle in which the block being compared brings quads to a
window entry's queue that has no room for four more, and at its end until the quads
of the scan before have left and the descriptors that wait for them are read. A queue
holds 16 quads in two halves of eight, and a half that holds quads of the scan before
takes none of the running scan. The queues send at most one wave a cycle into the wave
FIFO, and none while it is full, so a scan can stall where three or four of its
primitives share the quads of a run of blocks, or while the FIFO is full.

Credits
-------

The block holds a credit count, which is zero after a core reset. ``wave_credit`` high
in a cycle (a pulse) returns one credit, in consecutive cycles too, and each wave sent
takes one. A wave is sent only when the count is above zero, and at most one wave is
sent every two cycles. A pulse and a send in the same cycle leave the count unchanged.
The cluster grants its buffer slots as pulses after reset and must never let the count
exceed 32. Pulses while the core is in reset are ignored. The cluster synchronizes the
shared core reset on its own, so the two sides may leave reset in different cycles,
and a credit lost at reset never comes back. The cluster therefore sends its first
pulse no earlier than the cycle that starts at the third rising edge of ``clk`` after
``rst_n`` rises at the pin. The block counts every pulse from that cycle on, also when
the first stage of its reset synchronizer resolves one cycle late. A pulse in the two
cycles before may be lost.

Registers
---------

The AHB-Lite slave takes 32-bit accesses at word-aligned addresses. A transfer with
``ahb_hsize`` other than 2, or with ``ahb_haddr[1:0]`` other than 0, gets an ERROR
response and has no effect. Unmapped addresses read as zero and ignore writes, with
an OKAY response. Every access crosses to the core clock, so each one takes wait
states. An access completes within 16 cycles of ``hclk`` while the core runs.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5E7E0001
     - block identifier
   * - 0x004
     - ``DEPTH_CLEAR``
     - RW
     - 0x3F800000
     - depth of an unwritten sample (1.0)
   * - 0x008
     - ``STATUS``
     - RW1C
     - 0
     - bit 0 ``TAG_ERROR``: a beat started a primitive whose tag was not the
       sequence number of the descriptor it took
   * - 0x00C
     - ``CREDITS``
     - RO
     - 0
     - current credit count
   * - 0x010
     - ``BLOCKS``
     - RW
     - 0
     - beats accepted
   * - 0x014
     - ``WAVES``
     - RW
     - 0
     - waves sent
   * - 0x018
     - ``PASSES``
     - RW
     - 0
     - passes ended, flushes and tile ends together
   * - 0x01C
     - ``TILES``
     - RW
     - 0
     - tiles ended
   * - 0x020
     - ``SCANS``
     - RW
     - 0
     - 64-cycle tag scans started, survivor and match scans together

The counters are 32 bits wide and wrap. A write sets a counter to the written
value. A write in the same core cycle as a count event wins, and that event is
lost. A read returns the value before the event of the same cycle. A write of 1 to
a ``STATUS`` bit in the same cycle as the event that sets it leaves it set.

Revision 2
~~~~~~~~~~

Revision 2 of the spare-cell base (level ``silvereye_hsr_metalfix``) differs in two
registers, and in nothing else:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Revision 2
   * - 0x000
     - ``ID``
     - RO
     - 0x5E7E0002
     - the low byte is the revision, 0x01 on every earlier level
   * - 0x008
     - ``STATUS``
     - RW1C
     - 0
     - bit 1 ``CREDIT_ERROR``: a ``wave_credit`` pulse was counted while the credit
       count was 32 or more

``CREDIT_ERROR`` is set at the end of any cycle in which a ``wave_credit`` pulse is
counted while ``CREDITS`` is 32 or more, whether or not a wave is sent in that cycle.
At a count of 32 the shader cluster holds no wave of this block, so such a pulse is a
credit that it never had, even when a send keeps the count at 32. The count itself
behaves as on the base: it is six bits wide and wraps after 63. A core reset clears the
bit, and a fabric reset leaves it. A write of 1 clears it, and a write of 1 in the same
cycle as the event leaves it set, as for ``TAG_ERROR``.

Resets of one domain
--------------------

A core reset (``rst_n`` low) puts every core register, the depth and tag buffers'
valid state, the descriptor queue, the passes in flight, the wave queue and the
credit count back to their reset state. Waves that were queued are lost, and the
descriptor numbering restarts at tag 0. When ``rst_n`` falls before rising edge *k*
of ``clk``, the core is in reset from the cycle that starts at edge *k+1*, and
``rast_ready``, ``desc_ready`` and ``wave_valid`` are low from that cycle.
``rast_ready`` and ``desc_ready`` first rise at the end of the first core cycle. The
shader cluster shares the core reset.

While the core is in reset, every AHB access gets an ERROR response. The fabric side
learns the core's reset state through a two-flop synchronizer, so an access that
starts within three ``hclk`` cycles of the first core cycle may still get an ERROR
response. An access that starts within three ``hclk`` cycles of ``rst_n`` falling may
still complete normally, and such a write may take effect after the core leaves
reset.

A fabric reset (``hresetn`` low) resets only the AHB-Lite slave and its side of the
crossing. The core keeps running and keeps its registers. While the fabric side is in
reset, ``ahb_hreadyout`` is high and ``ahb_hresp`` low, except in the data phase of a
transfer that meets the end of the reset (below). The held address, write flag and
write data load only when an access starts, never while the fabric side is in reset.
The master's bus is no longer valid once ``hresetn`` falls, and the synchronizer shows
the fall two cycles later, so a write is passed to the core only two cycles after its
data phase. A fabric reset that falls in a write's address phase or in the first cycle
of its data phase withdraws the write. One that falls later in the data phase leaves
the write either done whole, with the data that the master drove, or not at all.

A master may start a transfer in any cycle after ``hresetn`` rises at the pin. The
synchronizer keeps the fabric side in reset for one more cycle (two when its
first stage resolves late), so an address phase can meet the synchronized reset.
Such an address phase is still taken. Its data phase holds ``ahb_hreadyout`` low
until the first fabric cycle, and the access then goes on as any other, with
OKAY or ERROR. No transfer gets a response before the fabric side is out of reset.
A master issues no transfer while ``hresetn`` is low, as AHB-Lite requires.

Each side of the crossing recovers from a reset of the other side alone, and the
first access after either reset completes normally (or with ERROR while the core is
still in reset).
