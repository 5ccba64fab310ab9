Silvereye-HSR plan
==================

Silvereye-HSR is the hidden-surface-removal and wave-builder block of one front-end
pipe of the application processor's GPU. The GPU has four such pipes, and a tile
arbiter hands each of them one 32x32-pixel tile at a time. The pipe's rasterizer sends
the block the tile as 4x4-sample blocks, each with 16 FP32 depths, a coverage mask and
a primitive tag, and sends the primitive descriptors on a second port. The block tests
16 depths a cycle against an on-chip depth buffer, keeps the tag of the front-most
primitive of every sample, and sends only the visible samples to the shader cluster,
as waves of up to eight quads. A translucent primitive has to be blended over what is
already visible, so the samples gathered before it are sent first. This is the
deferred scheme of the reference article on tile-based deferred rendering (its
sections on hidden surface removal and on transparency).

The core clock is 1.0 GHz, because four pipes at 16 samples a cycle must match the
GPU's depth rate of 64 Gsample/s. The block is built on ASAP7 as one flat level of
about 50,000 placed instances and 18 SRAM macros. The fabric configures it over
AHB-Lite at 400 MHz. Everything seen at the ports and registers is given in the
interface specification, and this plan does not repeat it.

The block's neighbours in the GPU:

- west, the pipe's rasterizer, which drives the block and descriptor ports;
- east, the shader cluster, which takes the waves and returns credits, and shares
  the core reset;
- north, the fabric, with the AHB-Lite master and ``hclk``;
- south, the test controller, with the scan ports, and the core clock and reset.

Names
-----

.. list-table::
   :header-rows: 1

   * - What
     - Name
   * - level (top module)
     - ``silvereye_hsr``
   * - ECO configuration
     - ``silvereye_hsr_eco``
   * - core clock and reset
     - ``clk`` (1.0 GHz), ``rst_n`` (active low, asynchronous at the pin)
   * - fabric clock and reset
     - ``hclk`` (400 MHz), ``hresetn`` (active low, asynchronous at the pin)
   * - modes
     - ``func``, and ``shift`` (both clocks at 100 MHz, ``scan_en`` high)
   * - port prefixes
     - ``rast_``, ``desc_``, ``wave_``, ``ahb_``, ``scan_``
   * - sizing parameter
     - ``WINDOW``, the number of match-window entries, 4 to 16, planned 8, built 8

Units and pipeline
------------------

Data flows from west to east, and the units are placed in that order. Each unit is
one module in its own file, with its submodules beside it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - input
     - ``hsr_input``
     - skid buffer of the block port (its main register is D0), descriptor queue,
       descriptor numbering
   * - depth unit
     - ``hsr_depth``
     - stages D0 to D4 in eight slices, one depth macro each
   * - descriptor control
     - ``hsr_prim``
     - flush decisions, buffer swap, the two primitive tables
   * - tag buffer
     - ``hsr_tagbuf``
     - two buffers of tags, sample-valid bits and a visible flag
   * - wave builder
     - ``hsr_wave``
     - survivor and match scans, window, quad queues
   * - wave output
     - ``hsr_wave_out``
     - wave FIFO, credit counter, output register
   * - control
     - ``hsr_ahb``, ``hsr_regs``
     - AHB-Lite slave on ``hclk``, registers and counters on ``clk``

Input
~~~~~

The block port enters a two-entry skid buffer whose main register is D0. The pins
drive the D0 and skid registers directly, and ``rast_ready`` comes from a flop gated
by the synchronized core reset, so the port has no combinational path in either
direction and takes nothing in the reset's first cycle. The descriptor port has a
four-entry queue with ``desc_ready`` made the same way. The input also numbers the
descriptors from reset, so the first descriptor after a core reset has tag 0.

Depth unit
~~~~~~~~~~

The depth unit has eight slices. Slice k owns depth macro k, which holds samples 2k
and 2k+1 of every block at the word address given by the block address. A beat that
is taken at the port in cycle 0 moves through the stages below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - port
     - 0
     - the beat is taken at the edge that ends the cycle
   * - D0
     - 1
     - block register, where flush causes are decided
   * - D1
     - 2
     - read address to the eight depth macros, registered 4:1 select
   * - D2
     - 3
     - 4:1 mux of the old depths, FP32 compare by the primitive's function, select of
       the new or old depth
   * - D3
     - 4
     - write of the whole 64-bit word of each depth macro, word-valid flag, tag write
       with a bit mask, sample-valid bits
   * - D4
     - 5
     - copy of the last write data, for the bypass

The beat is written at the edge that ends cycle 4. That uses all five cycles that the
requirements allow from the port to the depth and tag writes, so no stage can be added
between the pins and the write. Bubbles enter at D0 only, and the stages after D0
never stall.

A failing sample writes its old depth back. The first write to a word in a tile
therefore also stores the clear value of the other sample, and the word-valid flag
then holds for both samples of the word.

Every stage carries a tile-parity bit and a buffer bit. The parity picks one of two
sets of 64 word-valid flags, and the buffer bit picks the tag buffer. Bypass hits and
flags match only within one parity, so the first beat of a tile follows the last beat
of the previous tile with no gap. The flags of parity p are cleared at the edge that
ends the cycle in which the last beat of a parity-p tile is in D3. A first beat of a
new tile waits in D0 while D1 to D4 still hold a beat of the tile before the previous
one, which can only happen after a tile of three beats or fewer.

Bypass select
~~~~~~~~~~~~~

A beat must see the result of every earlier beat of its tile, including the beat one
cycle ahead at the same address, without a stall. The macro read of a beat is taken at
the edge where the beat two ahead is written, and a read during a write to the same
address is undefined, so neither of the two beats ahead can be read from the macro.
D1 therefore registers a 4:1 select for each slice, in this order of priority:

.. list-table::
   :header-rows: 1

   * - Priority
     - Condition, for the beat in D1
     - Old depth used in D2
   * - 1
     - the beat now in D2 has the same address and parity
     - its result, in D3 in the next cycle
   * - 2
     - the beat now in D3 has the same address and parity
     - its write data, in D4 in the next cycle
   * - 3
     - the word-valid flag of the address is set for this parity
     - the macro's read word
   * - 4
     - none of the above
     - the value of ``DEPTH_CLEAR``

A bypass hit always wins over the flag, because the flag of the beat two ahead is set
at the same edge as its write. The clear value is folded into the select, so D2 sees
one 4:1 mux whose control is a register.

The D2 loop runs from the macro outputs and the D3 and D4 registers, through the mux,
the compare and the select, back to D3. It must close in one cycle, and its budget is
given under Budgets. Should the compare not fit, D2 compares the new depth with all
four candidates in parallel and picks the outcome with the registered select, so that
only the macro read stays ahead of a compare.

Flush and swap
~~~~~~~~~~~~~~

A pass ends at a tile end, at a translucent flush, or at a table flush, with the rules
of the interface specification. The two flush causes are decided on the beat held in
D0, before it moves to D1:

- the first beat of the 257th primitive of the pass;
- the first non-empty beat of a translucent primitive.

A flush then goes in this order:

1. The beat stays in D0, and D1 to D3 drain.
2. For a translucent flush, the filling buffer's visible flag is read after the drain.
   If no sample of the pass has passed its test, there is no flush, and the beat
   moves on.
3. The flush waits until the other buffer is free. The buffers swap, and the finished
   pass goes to the wave builder.
4. The held beat's descriptor is written into the new buffer's table.
5. The beat moves to D1.

A flush costs about four cycles when the other buffer is free. The flag is read only
after the drain, because an opaque beat at the same address one cycle ahead of the
translucent beat is still in D1 when the translucent beat reaches D0.

Outside a flush, a beat whose tag differs from the current primitive's starts the next
primitive. It takes the head of the descriptor queue, waiting in D0 while the queue is
empty, and writes it into the filling buffer's table at the address given by the tag.
A tag that is not the next sequence number still takes the descriptor, and sets the
tag-error status. A beat with an empty mask and ``rast_last`` carries no primitive and
takes no descriptor.

Tag buffers
~~~~~~~~~~~

Each of the two buffers has two tag macros (samples 0 to 7 and 8 to 15, eight 8-bit
tags per word, word address = block address), a 64 x 16 array of sample-valid flops,
and a visible flag. A buffer is free, filling or resolving. D3 writes the tags of the
passing samples with a bit mask, sets their valid bits, and sets the visible flag when
any sample passes.

At a tile end the beats of the next tile go to the other buffer without a drain, as
long as that buffer is free, and otherwise wait in D0. A pass is handed over once its
last beat has left D3 and the wave builder is idle. When the wave builder releases a
buffer, its valid bits and visible flag clear in one cycle, and it is free from the
next cycle on.

Wave builder
~~~~~~~~~~~~

The wave builder works on the resolving buffer in scans of 64 cycles, reading one
block's 16 tags and valid bits a cycle.

- The survivor scan marks a 256-bit survivor map, one bit per tag that holds a
  sample.
- Each match scan takes the next ``WINDOW`` survivors in submission order, starting
  from the pass's first tag (tags are modulo 256). A pipelined find-first on the map
  finds the first group while the first match scan's first reads are under way, and
  each later group during the scan before it, so the match scans follow each other
  without a gap. The descriptors are read from the resolving buffer's table during the
  scan's first ``WINDOW`` cycles.
- Each cycle the 16 tags of a block are compared with every window entry, which takes
  16 x ``WINDOW`` 8-bit comparators, qualified by the valid bits. The read tags are
  registered before the comparators, since each tag drives ``WINDOW`` of them.
- Matching quads and their masks go to one queue per window entry, at up to four quads
  a cycle. A queue with eight quads writes a full wave into the wave FIFO, one write a
  cycle at most, and its first wave waits for its descriptor. At the end of a match
  scan the quads left in each queue are closed, and they leave as a short wave with
  their descriptor while the next scan's quads gather in the queue's other eight
  slots. A queue's next descriptor is read once its closed quads have left.
- The pass's last wave carries ``end_of_pass``, and ``end_of_tile`` where the pass
  ends a tile. Where no short wave is left, a wave with no quads carries the flags.
- The scan stalls while the block being compared brings quads to a queue that has no
  room for four more, so the queues never overflow, and the end of a scan waits until
  the closed quads of the scan before it have left and the descriptors that wait for
  them are read.

When the last wave is in the FIFO, the wave builder releases the buffer. A pass with
S survivors takes the survivor scan and one match scan for each group of ``WINDOW``,
as below. The fixed latency on top of the scans is at most 24 cycles; the interface
specification gives the same bound from the port edges.

.. list-table::
   :header-rows: 1

   * - Survivors S
     - Scans
     - Cycles from the hand-over to the last wave, when no match scan stalls
   * - 0
     - 1
     - 64 and the latency
   * - 1 to ``WINDOW``
     - 2
     - at most 152
   * - more
     - 1 + ceil(S / ``WINDOW``)
     - 64 for each scan and the latency

The depth unit takes a beat every cycle as long as each pass lasts at least as long as
the previous pass takes to resolve. A tile of three full layers (192 beats) with no
more than ``WINDOW`` survivors gives 192 cycles of beats against at most 152 cycles of
resolve where no match scan stalls, and its input then never waits. Shorter tiles, and
passes with more survivors, make the input wait for the free buffer. At one wave every
two cycles, the wave output carries up to 32 samples per two cycles, which equals the
depth rate.

Wave output
~~~~~~~~~~~

The wave FIFO holds 32 waves in four 32x46 macros (46 bits of each 184-bit wave per
macro), which matches the 32 credits that can be outstanding. The credit counter
resets to zero and counts 0 to 32. A wave is read from the FIFO two cycles before it is
sent from an output register next to the east pins, and the read waits until no read
was issued in the previous cycle and the count is above the number of waves on the
port. Waves therefore leave two cycles apart while the count is two or more at each
send, and at least three cycles apart at one credit.
The wave builder sees the FIFO's free space with the writes in flight counted, so it
never overfills it.

Control
~~~~~~~

The AHB-Lite slave runs on ``hclk``. Every access crosses to ``clk`` by a four-phase
request and acknowledge handshake, with the address, write data and write flag held
in registers that have no reset and load only when an access starts. A reset of
either side clears only the request, so a write caught by a fabric reset is either
done whole or not done. Read data come back held in the same way. The registers and
counters are on ``clk``. The fabric side learns the core's reset state through a
synchronizer, and answers every access with ERROR while the core is in reset. Each side
recovers from a reset of the other side alone.

The holding registers' clock gates open in reset, as every gate does, but the
registers' own load condition excludes the reset, so they keep their value through a
fabric reset while the core side may still be sampling them. The fabric reset
synchronizer releases one or two ``hclk`` cycles after the pin, and a master may
start in that window. An address phase seen in it is kept in a small set of early
registers (address, write flag, and whether the transfer is malformed), which load
only in reset and only on a transfer. The slave holds ``ahb_hreadyout`` low in that
transfer's data phase, and in the first cycle out of reset it takes the early
registers as if the address phase were just then. The pin reset lasts at least
three cycles, so by then no request raised before the reset can still be sampled by
the core side.

A master resets its bus at once when ``hresetn`` falls, while the slave sees the
reset two cycles later. The slave therefore raises a write's request two cycles
after the data phase, by the request hold-off counter. A reset that fell in the
write's address or data phase has reached the slave by then and withdraws the
write, so no write is performed with data that the master did not drive.

Resets, clock gates and wrappers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pin reset passes a two-flop synchronizer (``hsr_reset_sync``) in its own domain,
and the logic behind it resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. Clock gates cover the depth stage registers, the wave-builder
queues and window, the counters and the AHB holding registers. Every gate's enable
includes its domain's synchronized reset, so gated registers also see their reset.
The test enable of every gate is ``scan_en``. The macros' clock pins get ``clk``
ungated.

Macros, clock gates and synchronizers are used only through wrappers:
``hsr_rf2p_64x64``, ``hsr_rf2p_32x46``, ``hsr_ram1p_256x64``, ``hsr_clock_gate`` (the
kit's ICG) and ``hsr_sync``.

Unit interfaces
~~~~~~~~~~~~~~~

The front half (input, depth unit, descriptor control, tag buffer) hands passes to the
back half (wave builder, wave output, control) over the signals below. All are on
``clk``, active high, and reset by the core's synchronized reset. The front swaps
buffers only when the other buffer is free, so the wave builder is always idle when it
gets a new pass.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``pass_start``
     - front
     - one-cycle pulse, the pass in ``pass_buffer`` is complete and all its tag writes
       are done
   * - ``pass_buffer``
     - front
     - buffer of the pass, with ``pass_start``
   * - ``pass_first_tag[7:0]``
     - front
     - tag of the pass's first primitive, with ``pass_start``
   * - ``pass_count[8:0]``
     - front
     - primitives in the pass, 0 to 256 (0 only for a pass with no primitive), with
       ``pass_start``
   * - ``pass_end_of_tile``
     - front
     - the pass ends a tile, with ``pass_start``
   * - ``pass_release``
     - back
     - one-cycle pulse, every wave of the buffer is in the wave FIFO
   * - ``tag_read_enable``, ``tag_read_address[5:0]``
     - back
     - tag read of one block of the resolving buffer
   * - ``tag_read_tags[127:0]``, ``tag_read_valid[15:0]``
     - front
     - tags (sample i in bits 8i+7..8i) and valid bits, in the cycle after the read
   * - ``table_read_enable``, ``table_read_address[7:0]``
     - back
     - read of the resolving buffer's primitive table at a tag
   * - ``table_read_data[63:0]``
     - front
     - descriptor, in the cycle after the read
   * - ``cfg_depth_clear[31:0]``
     - control
     - the ``DEPTH_CLEAR`` register
   * - ``event_block``, ``event_pass``, ``event_tile``, ``event_tag_error``
     - front
     - one-cycle count pulses for the counters and ``STATUS``
   * - ``event_wave``, ``credit_count[5:0]``
     - wave output
     - a wave sent, and the current credit count

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Kit macro
     - Count
     - Size (um)
     - Area (um2)
     - Organisation
     - Driven inputs each
   * - depth
     - fakeregfile_64x64
     - 8
     - 8.36 x 28.0
     - 1,873
     - macro k holds samples 2k and 2k+1, word address = block address
     - 78 (write mask tied high)
   * - tags
     - fakeregfile_64x64
     - 4
     - 8.36 x 28.0
     - 936
     - two per buffer, samples 0 to 7 and 8 to 15, 8 bits each
     - 142
   * - primitive tables
     - fakeram_256x64
     - 2
     - 16.72 x 42.0
     - 1,404
     - one per buffer, address = tag
     - 74
   * - wave FIFO
     - fakeregfile_32x46
     - 4
     - 6.08 x 16.8
     - 409
     - one 184-bit wave per address
     - 58 (write mask tied high)
   * - total
     -
     - 18
     -
     - 4,622
     -
     - 1,572

The depth macros and the FIFO always write whole words, so their write masks are tied
high, and only the tag macros use a bit mask. The macros have 34 clock pins in all.

The kit ships no usable simulation model for the two-port macros, so the project keeps
its own models with the pins of the LEF. A read during a write to the same address is
undefined in those models, and the design never depends on it (the D4 copy covers the
one case). Every macro view is typical only, so sign-off derates the macros by 10%
where the cells get 5%.

Every macro has all its signal pins on M4 along one vertical edge (the west edge in
its kit orientation), and its supply pins are horizontal M4 stripes across it. A macro is placed in its kit orientation or a
mirror of it (R0, MY, MX, R180), never turned by 90 degrees. The reasons are under
Floorplan.

Clocks, modes and scan
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - everything but the AHB slave
   * - ``hclk``
     - ``hclk``
     - 2.5 ns
     - 10 ns
     - AHB slave and its side of the crossing

``clk`` and ``hclk`` are asynchronous. The only crossings are the AHB handshake, the
core's reset state taken into the fabric domain, and the two reset synchronizers.
Every crossing bit passes a two-flop synchronizer, and the held address, data and
read data are stable while the request or acknowledge that qualifies them crosses.
The constraints bound each crossing by one core period, measured without clock
latency, and check no hold on it.

The modes are ``func``, with ``scan_en`` held low, and ``shift``, with ``scan_en``
held high and both clocks at 100 MHz. Capture uses the functional paths.

The flops are synthesized as plain DFFHQN and swapped for the scan flop SDFH after the
floorplan. SDFH has only an inverted output, so every chain inverts along its length.
The chains are stitched by location after a first global placement:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 6
     - ``clk``
     - about 1,300, balanced within 10%
   * - 7
     - ``hclk``
     - about 100

With about 9,200 flops, eight equal chains would hold 1,150 each, which the ``hclk``
domain cannot fill without mixing clocks in one chain. We therefore give ``hclk`` its
own short chain and share the ``clk`` flops over seven. A pattern load then takes
about 1,300 shift cycles, 13 us at 100 MHz. No chain ends on the first stage of a
synchronizer, and ``scan_en`` gets a buffer tree of its own.

Floorplan
---------

Core size
~~~~~~~~~

Utilization is the area of the placed cells, taps and macros over the core area. We
size the core from the cell area after the scan swap, because SDFH is 25% larger than
DFFHQN (1.35 um against 1.08 um wide) and about 9,200 flops then add about 670 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - flops, 9,200 SDFH at 0.365 um2
     - 3,350
   * - other cells, including hold and tree buffers
     - 4,550
   * - cells after the scan swap (estimate)
     - 7,900
   * - macros (table under Memories)
     - 4,622
   * - taps, two end caps and one every 25 um in each of about 470 rows
     - 130
   * - total
     - 12,652
   * - core at 52%, 12,652 / 0.52
     - 24,330

The outline is 3:2, and the core sits 1.08 um (four rows, twenty sites) inside it on
every side. A 3:2 die around a core of 24,330 um2 is about 194.0 x 129.3 um, and the
core is then 191.8 um by 471 rows of 0.27 um (127.2 um), 24,390 um2 at 51.9%. The
floorplan script computes the same from the synthesized netlist, with the scan flops
counted, and reports the utilization. The first netlist had 6,655 um2 of cells after
the scan swap, less than this estimate, so the built core is 182.1 x 120.7 um inside a
184.3 x 122.9 um die, at 52.0% (place-1 in the run records). That outline joined the
targets at the RTL freeze, so every level that keeps it gives the floorplan script its
die as fixed, and a later netlist starts at its own utilization in it. The 52% start
leaves routing room for the wide banked datapath (512 depth bits into eight macros,
128 tag bits out of each buffer), and room for the ECO's hold buffers (see Budgets).

Layers and regions
~~~~~~~~~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry power. The macros block M1 to M4. M5 and M7
run north and south, so M6 is the only layer that carries a signal east or west over
a macro. We therefore keep macros out of the path from the west pins to the registers
that take them.

The regions follow the data flow from west to east. Their widths come from the
instance estimate under Budgets, at an average of 0.184 um2 a logic cell (the 7,900
um2 less the buffers, over 37,500 cells) and 0.08 um2 a hold buffer. They are
estimates, and the final coordinates come from the first placement and its congestion
map.

.. list-table::
   :header-rows: 1

   * - Region
     - Width (um)
     - Units
     - Macros
     - Cells and macros (um2)
     - Density
   * - west
     - about 77
     - input, descriptor queue, depth slices
     - 8 depth
     - 4,420
     - 45%
   * - middle
     - about 74
     - tag buffer with its sample-valid arrays, and the wave builder's scans,
       survivor map, find-first, window and matcher (about 8,000 of its instances)
     - 4 tag, 2 tables
     - 5,390
     - 57%
   * - east
     - about 41
     - quad queues and wave assembly (about 6,000), wave output, and in its north
       part the AHB slave, handshake, registers and counters
     - 4 FIFO
     - 2,340
     - 45%

The scan-path hold buffers and the clock tree, about 360 um2, spread over all regions.
The region lines are set by the macros more than by density. The tag column stands
14 um east of the depth rows, at about 40% of the core width, and the tables' east
faces stand at least 14 um west of the FIFO column, which puts their pin faces at
about 70%. Narrower gaps would leave short rows without taps (see Channels and
halos). The middle region is then the densest, at about 57%. The split of the wave
builder between the middle and east regions is the least certain figure here, and
the congestion map of the first placement shows whether the middle region needs more
room.

Macro placement
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
     - Pin face
   * - 8 depth
     - two rows of four in the west region, flush with the north and south core
       edges, the first macro of each row flush with the west edge, a channel east of
       each macro
     - MY in the north row, R180 in the south row
     - east, into the channel that holds the macro's own slice
   * - 4 tag
     - one column at the west end of the middle region, the spare height shared
       between the three gaps
     - MY
     - east, to the sample-valid arrays and matcher
   * - 2 primitive tables
     - at the east end of the middle region, flush with the north and south edges
     - R0 in the north, MX in the south
     - west, to the window and matcher
   * - 4 FIFO
     - one column with its pin faces 20 um from the east edge, the spare height shared
       between the gaps above, between and below
     - MY
     - east, to the output registers

The reasons:

- Depth. The west region's middle band, about 71 um tall between the rows, is kept
  free of macros for the input staging and the descriptor queue. All 611 west pins lie
  along that band, so their wires reach the D0 registers without crossing a macro.
  The D2 loop runs from each macro's read data to its own slice, so every macro faces
  east into a channel of its own, and its slice fills that channel and spreads into
  the middle band. The south row is the north row mirrored north to south, so the
  address and clock end of every pin edge is the end nearest the middle band, where D1
  and the clock trunk are. A row of four macros and channels spans
  4 x (8.36 + 6.43) = 59.2 um of the western third.
- Tags. The tag writes from D3 need about 32 nets (tag, pass bits, address, enable,
  buffer select), but the reads need 128 tag bits and the valid bits, so the pins face
  the wave builder. The column is 112 um of the 127.2 um height, and the writes cross
  it through the gaps or over it on M6.
- Tables. The tables keep their kit orientation, or its mirror, so their pins face
  west to the window, which reads them, and the descriptor writes come from the same
  side. Flush with the edges they leave 43 um between them, which carries the matches
  east to the quad queues.
- FIFO. The read side feeds the output register, which must be within about 20 um of
  the east pins for the shader port's budget, so the pins face east and the output
  stage takes the 20 um beyond them. The writes, about 52 nets a macro, come from the
  queues in the west and reach the pin faces through the gaps or over the macros on
  M6.

Channels and halos
~~~~~~~~~~~~~~~~~~

A channel at a pin face has to carry the face's nets north and south to the logic
that they serve. Each pin takes one vertical track, and we leave half of the M3, M5
and M7 tracks (27.8, 20.8 and 15.6 a um) to the pins, the rest going to the straps and
the slices' own wiring. That is 32.1 tracks a um, so a 64x64 face with 208 signal pins
needs 6.5 um. The floorplan script computes this from the pin count and rounds it to
the site grid, 6.43 um for a depth macro. A row that short between two macros gets
its taps from the tap insertion's halo rule, and the sign-off placement check holds
every cell within 30 um of a tap along both its wells.

The channel must also hold its macros' hold buffers. At five buffers a driven pin,
0.08 um2 a buffer and a local density of 60%, the strip that they need at each face is:

.. list-table::
   :header-rows: 1

   * - Macro
     - Signal pins on the face
     - Driven inputs
     - Hold buffers
     - Strip at the face
   * - depth (64x64)
     - 208
     - 78
     - 390
     - 2.0 um
   * - tag (64x64)
     - 208
     - 142
     - 710
     - 3.5 um
   * - primitive table (256x64)
     - 139
     - 74
     - 370
     - 1.5 um
   * - wave FIFO (32x46)
     - 152
     - 58
     - 290
     - 2.5 um

The depth channel holds its strip with about 4 um to spare for the slice, which also
spreads into the middle band. The pins of a 64x64 face are 0.135 um apart on
average, one in three M4 tracks, so every face escapes on M4. Every macro has a halo of
1.08 um. Where a macro shares rows with another macro or meets the core edge, it
stands flush with it or at least 14 um from it, so that no row segment shorter than
14 um is left without taps.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span
   * - west
     - ``rast_*``, ``desc_*``
     - 611
     - M4 and M6
     - the 71 um between the depth rows, 24% of the M4 and M6 tracks there
   * - east
     - ``wave_*``
     - 186
     - M4 and M6
     - beside the output registers
   * - north
     - ``ahb_*``, ``hclk``, ``hresetn``
     - 88
     - M5 and M7
     - ``ahb_*`` over the AHB logic in the north of the east region, ``hclk`` and
       ``hresetn`` within 10 um of the middle of the edge
   * - south
     - ``scan_*``, ``clk``, ``rst_n``
     - 19
     - M5 and M7
     - ``clk`` and ``rst_n`` within 10 um of the middle of the edge

West and east pins use the horizontal layers, and north and south pins the vertical
ones, so that every pin is reached in its layer's direction.

No macro turned by 90 degrees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every macro keeps its signal pins on a vertical edge and its M4 supply stripes
horizontal. Turned by 90 degrees, a macro would have its M4 pins on a horizontal edge,
where M4 cannot leave in its own direction, and its M4 supply stripes would run north
and south, parallel to the M5 straps that must cross them. The grid could then not
reach the macro. A mirror changes neither, so R0, MY, MX and R180 are the only
orientations.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width and pitch (um)
   * - M1, M2
     - standard-cell rails
     - along every row
   * - M5
     - north-south straps, and over each macro straps onto its M4 supply stripes
     - 0.12 every 10.8; 0.216 every 1.25 over the macros
   * - M6
     - east-west straps
     - 0.576 every 5.4
   * - M7
     - north-south straps joining M6 to M8
     - 0.544 every 5.4
   * - M8
     - east-west mesh
     - 1.6 every 5.4
   * - M9
     - north-south mesh, the block's VDD and VSS pins
     - 1.6 every 10.8

The grid is sized for the macros. With the command's macro power, a 64x64 macro draws
about 12 mA, which climbs the dense M5 straps over it to M6 straps at most 2.7 um away,
and wide M6 and M7 straps carry it to the mesh. The first, sparser grid (M6 every 10.8
um, M7 and M8 every 21.6 um, no M7 strap over the west macro column) dropped 12.4% at
the north-west depth macro; the run records give the trials. The straps now take about
23% of the M6 tracks, 29% of M7 and 46% of M5 over the macros, against the 3 to 6% first
planned, and the routing still absorbed them with no overflow. The M9 straps run the
full height of the block and are its supply pins.

For the static IR drop, every 64x64 and 32x46 macro draws 3 mW and every 256x64 draws
6 mW, which is 60 mW of macro power. The sign-off command adds these figures to each
macro's own Liberty power (about 5.5 mW for a 64x64 at 1 GHz), so its analysis draws
153.9 mW in the macros, a stricter case than the requirements state. The cells' power
comes from the workload run on the final netlist. The requirements allow 3% per rail, and that limit covers the whole
path from the GPU's bumps to the cells, so the block and the GPU top share it. The
block takes 1.0% (7 mV of the 0.7 V typical supply) from its M9 pins to its cells, and
leaves 2.0% (14 mV) to the top, from the bumps to the block's pins. We give the block
the smaller share because its mesh is short and fed along every M9 strap, while the
top's path from the bumps is longer.

Budgets
-------

Every figure in this section is an estimate made before the first synthesis. The run
records replace them with measured figures.

D2 cycle
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - clock period
     - 1,000
   * - macro clock-to-output, 218 ps in the Liberty with the 10% derate
     - 240
   * - setup uncertainty
     - 30
   * - clock OCV between the macros' clock pins and the D3 flops
     - 30
   * - ECO reserve
     - 30
   * - wire from the macro and the 4:1 mux
     - 60
   * - left for compare, new-or-old select and D3 setup
     - 610
   * - planned for those in LVT
     - 450
   * - 5% derate on the 450 ps
     - 23
   * - left for the wire to the D3 flops and margin
     - 137

The depth macros are clocked from the same tree branch as their D3 flops, which keeps
the OCV between them near the 30 ps allowed. This closure is an estimate, because it
rests on a typical-only macro view with a flat derate.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, and the minimum
delay outside is zero on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside, after 30 ps of uncertainty
     - Path inside
   * - ``rast_*``, ``desc_*`` inputs
     - ``clk``
     - 450 ps
     - 520 ps
     - port buffer and wire to the D0, skid and descriptor-queue flops
   * - ``rast_ready``, ``desc_ready``
     - ``clk``
     - 450 ps
     - 520 ps
     - flop, an AND with the synchronized reset, port buffer and wire
   * - ``wave_credit``
     - ``clk``
     - 650 ps
     - 320 ps
     - port buffer and wire to a flop or the credit counter within 20 um of the east
       edge
   * - ``wave_valid``, ``wave_data``
     - ``clk``
     - 650 ps
     - 320 ps
     - output register, port buffer and at most 20 um of wire
   * - ``ahb_*``
     - ``hclk``
     - 1,250 ps
     - 1,220 ps
     - AHB slave
   * - ``scan_*``
     - both, in ``shift``
     - 5 ns
     - 4.97 ns
     - scan flops and the ``scan_en`` tree

A path straight from an input to an output of the same group would have 70 ps on the
block ports, and nothing on the AHB and shader ports, so every output comes from
flops, at most through a gate with the synchronized reset. The shader port leaves 350 ps inside the block, 320 ps after the
uncertainty. The output path fits with room, from the kit's SS Liberty at light load:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - output register clock-to-output (SDFH, LVT)
     - 60
   * - port buffer (BUFx4) into 10 fF and 3.5 fF of wire
     - 50
   * - RC of 20 um of wire
     - 8
   * - 5% derate
     - 6
   * - clock arrival of a port register after the mean, as allowed
     - 30
   * - total
     - 154
   * - margin in 320 ps
     - 166

Cells and Vt
~~~~~~~~~~~~

SLVT cells stay at or below 35% of all cells, and LVT is free. The D2 budget above is
for LVT, which keeps SLVT as a reserve for the paths that need it.

Instances and WINDOW
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Instances
   * - depth unit
     - 9,000
   * - input and descriptor control
     - 3,500
   * - tag buffer
     - 7,000
   * - wave builder at ``WINDOW`` = 8
     - 14,000
   * - wave output
     - 1,000
   * - control
     - 3,000
   * - hold buffers on the macro inputs, 1,572 pins at five each
     - 7,860
   * - hold buffers on the scan shift paths
     - 2,900
   * - clock tree
     - 500
   * - total
     - 48,760

Taps and fill are not counted. Each window entry beyond 8 adds about 1,000 instances
(16 comparators, a queue of eight quads, a descriptor register and its share of the
find-first). ``WINDOW`` sets how many survivors resolve in two scans, and the
requirements aim the block at about 50,000 placed instances, so we choose it from the
first placed count N, taken at ``WINDOW`` = 8:

    ``WINDOW`` = 8 + round((50,000 - N) / 1,000), within 4 to 16.

The estimate alone gives N = 48,760 and ``WINDOW`` = 9. The estimate is not good to
1,000 instances, since the hold buffers alone are uncertain by more, so the first
synthesis and placement run at 8 and the count decides. A change of ``WINDOW`` also
changes the interface specification, which states the value of this build.

The first full run at ``WINDOW`` = 8 routed with 48,819 instances, macros included.
Synthesis at 8 and at 12 gave 41,437 and 47,954 cells, so an entry costs about 1,630
synthesized cells, or about 1,920 placed ones at the 1.18 ratio of routed to
synthesized cells of that run. The rule with that cost gave
8 + round((50,000 - 48,819) / 1,920) = 9. The first sign-off run then asked for a
buffer at every port, which added 901 cells, and the next layout at 9 routed with
51,889 instances. Without one entry that is about 49,970, so ``WINDOW`` = 8 comes
nearest 50,000 once the port buffers are counted, and this build uses 8.

Hold buffers
~~~~~~~~~~~~

The macros' inputs need 50 ps of hold in their Liberty. With 8 ps of uncertainty and
a flop's clock-to-output of about 30 ps at FF, a path into a macro needs about 30 to
50 ps of added delay at FF, once the skew between the macro's clock pin and the flop
is counted. The smallest hold buffer gives about 13 ps at FF, so we allow five a pin.
On the scan shift paths, where neighbouring flops sit on different branches of the
tree, we allow a little under one buffer for every three flops, about 2,900. Three
choices keep the count down:

- the macros' clock pins hang on the register tree, not on a tree of their own;
- hold delay goes on the shared address and data nets before they fan out to several
  macros;
- the rows at each macro's pin face are kept for it (see Floorplan).

Hold is repaired to 10 ps over the 8 ps of uncertainty, and the routed layout gets one
more round on its extracted wires while it has less. The GPU top times the block
through its views, and flat timing at a top has read hold inside a block 4 to 6 ps
worse than the block alone, so that margin stays in the block.

ECO margin
~~~~~~~~~~

- Setup. The frozen design keeps 30 ps (3% of the period) of setup slack at SS for the
  kit update. About a third of a placed path's delay comes from wire capacitance, and
  the update raises it by 8 to 12%, which costs about 3%.
- Hold. Every hold buffer in the kit is below x2 and is banned, so the ECO removes
  them all and repairs hold again by insertion of BUFx2 and larger. A BUFx2 gives 17
  to 19 ps at FF against up to 38 ps for the largest hold buffer, so the repair may
  need up to twice as many cells, about 21,500.
- Area. Those buffers add about 700 um2 over the frozen hold buffers, and the
  utilization rises from 52% to about 55%. The 52% start and the strips at the macros'
  pin faces leave that room. The instance count rises to about 59,500. The 50,000 of
  the requirements is a figure for the frozen design.

One flat level
~~~~~~~~~~~~~~

The block is one flat level with no hardened partition, so its sign-off timing is
already flat, and no flat-timing analysis across levels is needed. The GPU top times
the block through its Liberty views (see the integration notes).

Kit update
----------

The kit update lands after the frozen design signs off, and is applied by script at
build time. It bans two groups of cells, and we read the second conservatively:

- inverters and buffers below x2 in every Vt, which includes every hold buffer;
- AOI and OAI cells with a three-input AND or OR group, taken as every AOI or OAI with
  a 3 in its name, and also AOI211, AOI221, AOI222 and the OAI versions, whose OR or
  AND stage has three inputs.

It also raises the wire capacitance by 12% on M1 to M3 and by 8% on M4 to M7, in the
placement RC and in extraction. The frozen design's RTL and scripts stay as they are,
and the ECO is a script on the frozen database. It replaces the banned cells, marks
them don't-use, and repairs hold by insertion at SS and FF on the new RC. It is done
when no banned instance remains, every target holds on the new RC, and the outline,
macro placement and pins are unchanged. The ECO has its own sign-off configuration,
``silvereye_hsr_eco``, with the same limits.

1.1 GHz speed grade
-------------------

The GPU's faster bin runs each pipe's core clock at 1.1 GHz, 70.4 Gsample/s across
four pipes, in the same top floorplan. The grade is the level ``silvereye_hsr_1100``: a
new implementation, built on the updated kit from synthesis on, so no banned cell is
ever used and the raised wire capacitance is in placement, extraction and sign-off.
It is not an ECO. Release 1.0 and its two levels stay as they are, with their RTL,
scripts and synthesized netlists.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - core clock ``clk``
     - 909.1 ps (1.1 GHz): setup at SS 0.63 V 100 C, 30 ps setup and 8 ps hold
       uncertainty, 5% OCV, hold at SS and FF
   * - ``hclk``, scan shift
     - 400 MHz and 100 MHz, unchanged
   * - port delays
     - unchanged in picoseconds: rasterizer and descriptor 450 ps, AHB-Lite 1.25 ns,
       shader 650 ps on ``wave_credit`` and on the wave bus, which leaves 259 ps inside
       the block; ``scan_*`` at half the period
   * - port-register skew
     - within 5% of the period from the mean, 45.4 ps, at every corner
   * - outline, pins, macros
     - the released die (184.30 x 122.85 um), the same pin positions, the same 18 macros
       in the same places
   * - layers
     - M1 to M7 for signals, M8 and M9 for power
   * - SLVT
     - at most 35% of cells; LVT free
   * - static IR drop
     - within the block's 1% share
   * - size
     - about 50,000 placed instances, ``WINDOW`` = 8
   * - function
     - at the ports and registers exactly as the interface specification states, cycle
       for cycle; 16 samples per cycle, and a small tile in two 64-cycle scans
   * - kit
     - the updated kit from synthesis on, with no banned instance

The grade's constraints are ``sdc/silvereye_hsr_1100.func.sdc``, which sets the core
period and reads the common constraints, and the shift mode's of the released levels.
Its settings are ``flow/settings_1100.tcl``, read after ``flow/settings.tcl``, and its
sign-off configuration ``signoff/silvereye_hsr_1100.toml`` includes the locked limits
and adds a goal of at most 0.9091 ns on ``period_ns``.

RTL of the grade
~~~~~~~~~~~~~~~~

The grade's RTL is ``rtl/`` with ``grade/silvereye_hsr_1100.patch`` applied to a copy in
the grade's build folder; the released levels read ``rtl/`` unchanged. The patch
changes one thing, the credit counter of the wave output.

The shader port's credit entered ``credit_count`` at the start of a six-bit add and
subtract. With the grade's constraints and the RTL of release 1.0, the placed grade
missed setup on ``wave_credit`` to ``credit_count[5]`` by 67 ps: 650 ps outside, 36 ps
of port buffer and 190 ps of full adders, against 259 ps inside less 30 ps of
uncertainty and 42 ps of setup. No placement or sizing gives back 67 ps on a path whose
logic is in its first gate, so the patch forms the count less the send, with the reset,
from the registers alone, and the credit only adds one to it. The change is
cycle-exact: ``credit_count`` takes the same value in every cycle.

A first form of the patch selected between two precomputed counts with the credit.
It met timing, but the grade's timing model then read the credit's falling hold arc
4.4 ps above the routed block's own hold at SS (``make model-check``), where the
check allows 2 ps; the same arc stayed 4.4 ps apart with every hold buffer taken out,
so the difference lies in how the model writer takes that gate structure. The form
that adds the credit matches the block within the 2 ps.

Nothing else in the RTL changes. The depth loop's five-cycle bound and the stall-free
bypass are those of the released levels, and the locked bench passes on the grade's
RTL.

Counters
~~~~~~~~

The five 32-bit event counters of the control unit stay as synthesis builds them: the
increment's carry is a ripple chain of OR gates on the inverted bits, about 690 ps of
logic at SS from bit 0 to bit 31. On the grade's routed layout that path meets the
clock with +76.1 ps at SS, on the extraction of the grade's whole sign-off run, which is
more than the grade's worst register-to-register path (+65.3 ps, from a depth macro's
read data to a D3 flop). A faster adder would cost area and buy nothing that the
targets ask for. A counter split into halves with a registered carry would be shorter
still, but a read in the cycle after the low half wraps would return the old upper
half, which the interface specification does not allow.

Clocking
~~~~~~~~

``scan_en`` is a port, and in the functional mode it reaches every flop, so the
sign-off holds all 9,729 ``clk`` registers, not only those on the rasterizer,
descriptor and shader ports, to the port-register bound of 45.4 ps from their mean.
The released levels were at 44.8 and 46.5 ps on that bound's 50 ps. The grade's clock
structure differs from theirs in one way: the tree is built of SLVT buffers, root and
macro leaf buffers included, and the 69 clock gates are made SLVT too, so that gated
branches keep pace with the others. The mean insertion at SS falls from about 250 ps to
about 210 ps, and with it the 5% OCV between any two branches, which grows with the
insertion. The rest is as in the released levels: a 30 ps skew bound for the tree
builder, the macros on leaf buffers of their own on the register tree, 20 ps ahead of
the registers' mean, and the functional port registers' late leaves hung higher on
their branches at 15 ps.

The mean insertion also sets the tightest paths of the grade. The port budgets count
from the mean clock arrival, and ``scan_en`` reaches the ``hclk`` flops and clock gates
under the core period's bound on crossings, so its wire and buffers to the AHB slave
have 909.1 ps less 454.5 ps outside, less the mean insertion, less 60 ps of scan-enable
setup: about 140 ps with an LVT tree, and about 180 ps with the SLVT one. With the LVT
tree that path stopped routing in two of four layouts (``runs/grade-1100.rst``).

Why the port registers stay within 45.4 ps: with the SLVT tree and gates, the routed
grade's registers lie within 24.1 ps of their mean at SS and 15.0 ps at FF by the
project's own check, which holds every ``clk`` register of the routed grade to 40 ps at
SS and at FF. The sign-off read 23.3 ps at SS, 16.1 ps at TT and 13.3 ps at FF
(``runs/grade-1100.rst``). The spread scales with the insertion, so the slow corner is
the one to watch, and it has 22 ps of room.

Trials that were not kept (``runs/grade-1100.rst``): balancing every group of
registers around the mean before routing narrowed the spread but cost the ``scan_en``
paths into the fabric 25 to 40 ps; a ``scan_en`` branch of its own for those loads
raised the clock insertion and made them worse; an SLVT tree with LVT clock gates left
the gated branches 48.8 ps late; and re-hanging every late leaf, not only the port
registers', loaded one tree net and widened the spread. The scripts of the first two
were taken out again.

Placement
~~~~~~~~~

The grade keeps the released placement plan, which its paths did not ask to change.
The wave output registers, the credit counter and the FIFO pointers stay in the
region between the wave FIFO macros' pin edge and the east pins; on the grade's layout
the credit counter's flops lie within 5 um of the east edge, next to ``wave_credit``.
Each depth slice's flops are placed by the timing-driven placer beside their macro,
and the worst register-to-register path of the grade, a depth macro's read data into
its D3 flops, has +65.3 ps at SS. Vt and sizing are left to the repair steps, LVT
first: the routed grade has 7.1% SLVT cells.

Cells and hold
~~~~~~~~~~~~~~

Synthesis and every repair mark the banned cells don't-use from the start. Every hold
buffer of the kit is banned, so hold is repaired with BUFx2 and larger, at SS and FF
on the raised RC, to 10 ps over the 8 ps of uncertainty. Synthesis runs at high effort
for the grade, since at medium its own estimate missed the 909.1 ps clock.

Power grid
~~~~~~~~~~

The grade draws more current than the released levels, and its first layout dropped
1.22% on VDD, over the block's 1% share, at the rails beside the macros' clock buffers,
midway between the M5 straps, which the released grid places every 10.8 um. The
grade's grid has an M5 strap every 5.4 um, under every M6 strap, so no rail is more than
2.7 um from its feed up to M6. The M6 to M9 straps are those of the released levels,
and the M9 straps, which are the supply pins, keep their places.

Floorplan and pins
~~~~~~~~~~~~~~~~~~

The grade's floorplan takes the released die as its fixed size, and the macros are
placed by the same script on the same core, so they land in the same places. Each pin
is copied, layer and shape, from the frozen level's pin stage. The sign-off's frozen
check holds the outline, pins and pin order to the frozen layout, and the project's
level check (``make grade-level-check``) holds the macros and pins to it and finds no
banned instance.

Compact derivative
------------------

The next GPU top has less room per pipe, so the block has a second outline. The level
``silvereye_hsr_compact`` keeps the released RTL (``WINDOW`` = 8), the 18 macros at
their sizes, the ports, clocks, constraints and every target of the released levels,
and fits a die 12% smaller. Like the grade, it is a new implementation on the updated
kit from synthesis on, with no banned instance, the raised wire capacitance in
placement and extraction, and hold repaired with the cells that the kit allows. Its
settings are ``flow/settings_compact.tcl``, and its sign-off configuration
``signoff/silvereye_hsr_compact.toml`` reads the released constraints and the
derivative's locked limits, which add a die area of at most 20,000 um2.

Core size
~~~~~~~~~

The die stays 3:2 with the released 1.08 um core margin, lies on the site (0.054 um)
and row (0.27 um) grids, and must not exceed 20,000 um2. The tallest such die has 419
rows that keeps the aspect within 0.1% of 3:2: a core 113.13 um tall and a die 115.29
um tall, for a width of 172.94 um. One more row makes the die 115.56 x 173.34 um at 3:2,
20,031 um2; at the same width it would be 0.19% off 3:2. The width is then fixed by the
mirror rule under Pins to 3,164 sites.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 173.016 x 115.29 um, 19,947.0 um2, aspect 1.5007
   * - core
     - 170.856 x 113.13 um (3,164 sites, 419 rows), 19,329.0 um2
   * - cells after the scan swap, first netlist on the updated kit
     - 6,880.4 um2
   * - macros
     - 4,622.0 um2
   * - taps (the floorplan script's estimate)
     - 108.8 um2
   * - start utilization
     - 60.1%

The cells take more area than the released netlist's 6,655 um2, because the updated
kit bans the small inverters and the three-input AOI and OAI cells. The start is
therefore about 60%, against the released levels' 52%, and that is the derivative's
own start target (DR-22), held by the target script to within one point; the released
levels keep 52%. The area recovery is the reason for the step. It departs from the
requirements' 52% start, which no die within the 20,000 um2 ceiling can give this
netlist: at 52% the core alone would be 22,329 um2. The clock tree and repair add
about four points, and the first routed layout ended at 64.4% (compact-1 in the run
records).

Macro placement
~~~~~~~~~~~~~~~

The released rules do not fit this core (DR-19). Four depth macros and their channels
span 4 x (8.36 + 6.43) = 59.2 um, the fourth channel holding the fourth slice, more
than the western third of 57.0 um, and with the
released shares the tag column would stand 9 um from the depth rows and the north
table 12 um from the FIFO column, where short row segments lose their taps. A column
of four tag macros also fits the 113.13 um core only flush (112.0 um), which cuts
the rows between the west and middle regions (DR-20). The arrangement therefore
follows the data flow anew:

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
     - Pin face
   * - 8 depth
     - two rows of four flush with the north and south core edges, the first macro
       flush with the west edge, a 6.43 um channel east of each
     - MY north, R180 south
     - east
   * - 4 tag
     - the fifth and sixth places of each depth row, a 6.43 um channel east of each;
       the rows end 88.7 um from the west core edge
     - MY north, R180 south
     - east
   * - 2 primitive tables
     - flush with the north and south edges, 14 um west of the FIFO column, so 25.3 um
       east of the rows' end
     - R0 north, MX south
     - west
   * - 4 FIFO
     - one column with its pin faces 20 um from the east core edge, gaps of 9.19 um
     - MY
     - east

The reasons:

- Tags. The tag writes come from the D3 and D4 registers of the slices, which sit in
  the depth channels, so the tag macros take the next places in the same rows and
  are written from the neighbouring channel. Their reads (128 tag bits and the valid
  bits) leave east through their own channels into the band between the rows and the
  column east of the rows, where the window and matcher sit.
- Band between the rows. It is 57.1 um tall (55.0 um inside the halos), against 64.7
  um released. It holds the input staging and the descriptor queue in the west, along
  the 611 west pins, and the wave builder's front end further east.
- Wave builder. The released split would put about 8,000 of its instances into a
  middle region of about 70% density. Here it has the 25.3 um column between the rows
  and the tables over the full height, the band between the rows, and the 29.1 um
  between the tables, and the quad queues and wave assembly go on east towards the
  FIFO column.
- Tables and FIFO. The tables keep their pins to the west, facing the window. The gap
  to the FIFO column is 14 um, the shortest row segment with taps of its own, and it
  carries the wave words to the FIFO gaps. The output stage keeps its region of the
  release, between the FIFO pin faces and the east pins.

The macros are the released ones: a depth or tag macro is 8.36 x 28.0 um, a primitive
table 16.72 x 42.0 um and a FIFO macro 6.08 x 16.8 um, and the FIFO column's five gaps
(above, between and below) are equal. The macro script finds each group by name and
computes every place from the core outline, the macro sizes and the channel rule. It
snaps each macro's x to the site grid and its y so that the M4 pins lie on M4 tracks,
as for the released levels. The floorplan check holds each group to
its span of the core width, and the placement check keeps cells out of the halos.

Pins
~~~~

The pins keep their released edges: rasterizer and descriptor west, shader east,
AHB-Lite north, scan, ``clk`` and ``rst_n`` south. The top must be able to place the
block at R0 and at MY with every signal pin on its routing tracks. MY maps x to W - x,
which keeps a vertical layer's pins on tracks that lie at an offset o plus multiples of
the pitch p only when W is 2o modulo p. For M5 (o = 12 nm, p = 48 nm) that is a die
width of 24 nm modulo 48 nm, which 173.016 um meets with 3,164 sites; M7 (o = 16 nm,
p = 64 nm) would need 32 nm modulo 64 nm at the same time, which no width within the
ceiling meets with M5 (DR-23). The north and south pins therefore keep to M5 alone. The
west and east pins use M4 and M6 as released, and a mirror about a vertical line does
not move them off their tracks. The 611 west pins lie in the band between the depth
rows, 55.0 um inside the halos, where they take about 31% of the M4 and M6 tracks
(36.5 tracks a um). The floorplan script stops if the die width breaks the rule.

Power grid
~~~~~~~~~~

The derivative draws about the same power as the released levels (167.9 mW for the ECO
level in its sign-off run), in
88% of their core area. The area left to the cells shrinks by 15% (the macros keep
theirs), so the cells' current per unit of that area rises by about 18%. The macros draw
the same current through straps of the same kind over them. The cell rails' share of
the drop scales with the current per unit area, so at the released strap pitches the
derivative was expected to end close to the block's 1% share. As in the grade, the
derivative puts a pair of M5 straps (VDD and VSS, 0.12 um wide) every 5.4 um in place of
every 10.8 um, which halves the distance from any rail to its feed up to M6 (2.7 um at
most). That takes about 3% more of the M5 tracks. The first layout, with the released
M5 straps, dropped 1.23% on VDD at the clock buffer of the south-east tag macro, midway
between two strap pairs (compact-1 in the run records); with the pairs every 5.4 um the
drop is 0.86% (compact-2).

The M9 straps are the block's supply pins, and the top joins them from its own mesh of
VDD and VSS every 10.8 um. The released straps stand 2.6 um apart in pairs, so a
mirror puts every VDD strap where the top expects VSS (DR-21). The derivative's M9
straps alternate VDD and VSS every 5.4 um, each net every 10.8 um, on positions
symmetric about the die's vertical centre line. The straps are 1.6 um wide, the first
(VSS) stands 5.508 um from the west edge (W/2 less 15 steps), a VDD strap stands on the
centre line, and there are 16 VSS and 15 VDD straps. At MY each strap lands on a
position of its own net. The
power grid script computes the offset from the die width, and the pin-access trial at
MY compares every supply pin with the top's mesh.

Hand-off
~~~~~~~~

The derivative's views come from ``make compact-views`` into its build folder's
``views/``, as the released levels' do. The pin-access trial places its abstract at R0
and at MY in a top with a buffer on every signal pin and a supply mesh every 10.8 um.

Low-power level
---------------

The GPU top's release 1.0 slot gets a level that draws less power in the same outline.
The level ``silvereye_hsr_lowpower`` keeps the released function, outline, pins, supply
pins and macro places, the ECO level's clocks, modes, constraints and targets, and
draws at most 150 mW on the bench's workload at TT, against 167.9 mW for the ECO level
in its sign-off run. It is a new implementation on the updated kit from synthesis on,
as the grade is (1.1 GHz speed grade), with its own RTL copy: ``rtl/`` with the patch
``lowpower/silvereye_hsr_lowpower.patch`` applied at build time. Its settings are
``flow/settings_lowpower.tcl``, and its sign-off configuration
``signoff/silvereye_hsr_lowpower.toml`` includes the level's locked limits, which add
the power goal on the released workload, mode and corner.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off's power groups of the ECO level, on the workload (2,015 ns at 1 GHz,
func mode, TT):

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - macros, fixed power that the limits add (3 mW for each 64x64 and 32x46, 6 mW for
       each table)
     - 60.00
   * - macros, clock pins (internal power)
     - 91.45
   * - macros, leakage (2.32) and output switching (0.09)
     - 2.41
   * - clock tree cells
     - 3.80
   * - registers
     - 7.24
   * - other logic
     - 3.05
   * - total, as the report gives it
     - 167.94

The per-instance list shows the macro model at work. Every two-port macro takes 5.379 mW
of internal power and every table 2.690 mW, the same for each instance whatever its
ports do: the kit's macro views charge 1.345 pJ on each edge of each of the 34 clock
pins and have no state-dependent power. The fixed power of the limits comes on top of
that. The kit's macros have a typical view only, and the sign-off marks their power as
an estimate, so every macro figure here, and the saving, are the model's. The cells take
14.1 mW in all, of which leakage is 0.06 mW at TT, so the 17.9 mW to save must come
from the macro clocks and a Vt swap is no lever.

Gating plan
~~~~~~~~~~~

A port's clock is stopped while the port is idle. The gated ports, their enables and
what the workload asks of them, from the first layout's per-instance power (lowpower-1
in the run records). The power columns count each group's macro clock pins, leakage and
output switching, but not the fixed power.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Gate enable
     - Active on the workload
     - ECO level, mW
     - Low-power level, mW
   * - tag macros, read and write
     - 8
     - the port's read or write enable
     - a buffer is written or resolved, never both: 32% of the pin-cycles
     - 22.0
     - 7.4
   * - FIFO macros, read and write
     - 8
     - ``read_issue`` and ``fifo_write``
     - one wave every 7.3 cycles, 14% of the cycles
     - 22.1
     - 3.5
   * - primitive tables
     - 2
     - ``enable`` (write or read)
     - written once a primitive, read while a window loads: 2% of the cycles
     - 5.6
     - 0.4
   * - depth macros, write and read
     - 8 and 8
     - ``d3_write``; the read pins are not gated
     - a beat with a passing sample writes: 76% of the cycles
     - 44.1
     - 39.0

The depth read ports launch the D2 cycle, the block's tightest path. A gate there keeps
the macro's clock arrival, as every macro gate does below, but its enable would have a
gate delay less than the macro's own read enable, and the longer unshared clock path
would take more of the D2 cycle's OCV. They are read on about three beats in four, so
their gates would save about 5 mW, and the four gated groups leave the level well under
its goal without them. The read ports therefore stay on the clock (DR-27).

- The gates sit in the wrappers. ``hsr_rf2p_64x64`` has the parameters ``GATE_READ``
  and ``GATE_WRITE``, so that the tag buffers gate both ports and the depth slices the
  write port alone; ``hsr_rf2p_32x46`` and ``hsr_ram1p_256x64`` gate every port. Each
  wrapper gains a ``test_enable`` input, and ``hsr_prim`` gains ``scan_en`` for the
  tables' gates.
- Each gate opens on the enable that the macro itself samples at that edge, and on
  ``scan_en``. A port whose clock is stopped does nothing, as it would with the enable
  low, and holds its last read word. The design uses read data only in the cycle after
  its own read, so the held word is never used.
- The patch is proved equal to ``rtl/`` register by register with each macro gate
  replaced by a wire from its clock input to its output and ``scan_en`` left free, so
  that the register gates and every macro pin but the clock pins are compared as they
  are (``make lowpower-patch-equivalence``). ``make lowpower-macro-gates`` then ties
  each gate, in the synthesized and in the final netlist, to the enable pin of its own
  port and to ``scan_en``, and lists the 26 gated and 8 ungated pins.
- The level's sign-off runs the locked testbench, coverage and mutants on the patched
  RTL and the testbench on its synthesized and final netlists, as for every level.

Gate cells
~~~~~~~~~~

A gate drives one macro clock pin of 25.2 fF plus a short wire, and the sign-off allows
60 ps of slew at a clock pin at TT. The kit's ICGx2 gives about 113 ps there, so the
macro gates are ``hsr_macro_clock_gate``, an ICGx8DC (24 to 31 ps at that load). The
register gates keep ``hsr_clock_gate`` (ICGx2). The tree's Vt swap of clock gates, which
the 1.1 GHz speed grade uses, leaves the macro gates alone.

Clock arrival
~~~~~~~~~~~~~

The released tree hangs each macro clock pin on a BUFx12f leaf at the registers' mean
arrival less 20 ps (``macro_clock_advance``), which gives the macros' read paths the
time that the D2 budget counts on and sets hold on their inputs. The low-power level
keeps that arrival at every macro clock pin, gated or not:

- The ungated depth read pins hang on leaf buffers as released.
- Each gate stands beside the pin that it drives and is taken off the clock net before
  the tree is built. It then hangs behind a buffer of its own, which stands beside the
  driver of the tree branch that it hangs on. The script tries each level of the
  nearest ungated leaf's branch and three drives of that buffer (BUFx4, BUFx6f,
  BUFx12f) and keeps the pair whose arrival at the macro pin comes nearest to the
  target. The buffer drives the long wire to the gate's clock pin, which must keep a
  clock pin's slew, so BUFx2 is not among the drives.
- The buffer keeps the gate's clock pin (5.6 fF, against 2.3 fF for a BUFx12f) and the
  long wire to the macro off the upper branches. The first layout hung the gates there
  directly: 15 of them landed on one second-level branch, whose extra load made the
  port registers below it late, up to 403 ps against a mean of 257 ps before repair
  (lowpower-1). With the buffer beside the gate instead of the driver they still
  reached 341 ps (lowpower-2).
- The gate's enable is timed from the gate's own clock arrival, about one gate delay
  ahead of the macro's, so the enable has that much less time than the macro's own
  enable pin. Both come from the same logic.
- A gated macro's clock leaves the register tree higher up than a released leaf did,
  behind a buffer, a long wire and the gate, so more of its path is unshared with the
  registers that it exchanges data with, and the 5% OCV takes more from hold into the
  macro and from setup out of it. The sign-off times both with that OCV at SS and FF on
  extracted wires, and the release record lists the worst hold paths into the gated
  macros at both corners beside the ECO level's.

Hold budget and port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold on the 948 inputs of the gated tag, FIFO and table macros and on the depth write
inputs is budgeted as on the released levels: the macros' 50 ps of hold, the 8 ps of
uncertainty and the 10 ps that the block keeps for a top's flat timing, repaired with
the buffers that the updated kit allows. The gated clocks' longer unshared path adds the
OCV difference described above. Two flow settings of this level serve the repair:

- Hold repair mends any slew that it leaves within 20% of its limit
  (``hold_slew_margin``). A hold buffer of the compact derivative ended at 313 ps
  against 320 ps at SS: hold repair had put a BUFx2 (regular Vt) in front of eight tag
  macro data pins, 40 fF of pin load on a 7.7 um wire, and checks no slew margin.
- The routed layout's repair reads the constraints only once the extracted parasitics
  are in (``constraints_after_parasitics``), so that the port budgets count from the
  register that the routed clock arrivals put nearest the mean, as the sign-off does.

The released levels set neither, and their layouts are as released.

The port registers must lie within 30 ps of their mean clock arrival by the project's
target script, inside the sign-off's bound of 5% of the period or 30 ps from the
reference, 50 ps. The macro gates' buffers hang beside branch drivers, not on the leaves
of port registers, and the tree script moves a late port-register leaf up its branch as
on the released levels.

Hand-off
~~~~~~~~

``make lowpower-views`` writes the level's views into
``build/silvereye_hsr_lowpower/views``, as for the released levels: the LEF abstract
with its cover, a Liberty timing model for each of SS, TT and FF from a session of its
own, the GDS, netlist, SPEF, plain constraints of both modes and the routed database
with its DEF. The timing models are held to the block's own timing by ``make
lowpower-model-check``, and the abstract is placed at R0 in a pin-access top and
routed, with the merged-layout DRC across the edge (``make lowpower-pin-access
lowpower-pin-access-drc``). The outline, pins and supply pins are the released ones, so
the level drops into the release 1.0 slot; the top must take the new timing models and
the level's own power figure.

Results
~~~~~~~

The released layout of the level is lowpower-7, signed off with the release bars in the
release run of release 1.3 (run records, ``runs/lowpower.rst`` and
``runs/release-1.3.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO level
     - Low-power level
   * - power on the workload at TT
     - 167.94 mW
     - 124.47 mW, of which the macro gates 0.18 mW and their buffers 0.29 mW
   * - setup at SS, hold at FF
     - +56.4 ps, +8.8 ps
     - +39.7 ps, +9.7 ps
   * - worst hold into a macro input at FF
     - +10.1 ps
     - +16.5 ps
   * - D2 setup at SS, from a depth read clock
     - +95.3 ps
     - +121.1 ps
   * - gated macro clock pins against their target (clock tree stage)
     - 
     - -7.4 to +12.2 ps
   * - port registers from their mean at SS (target script, of 30 ps)
     - 
     - 23.0 ps
   * - largest clock slew at a register or macro pin
     - 36.3 ps
     - 36.0 ps
   * - worst slew at SS, of 320 ps
     - 218.5 ps
     - 195.8 ps
   * - static IR drop
     - 0.90%
     - 0.76%

Spare-cell base and metal-only revision
---------------------------------------

A block most often meets a functional change after tape-out, and the cheapest one is
made in metal alone. None of the released levels has spare cells, so release 1.4 adds
two levels beside them, which stay as they are:

- ``silvereye_hsr_spare``, the base for the next tape-out of the release 1.0 slot: the
  low-power level's function with spare cells and a metal-programmable revision field,
  implemented anew on the updated kit at 1.0 GHz in the released outline, pins and supply
  pins. Its RTL is ``rtl/`` with the low-power patch and ``spare/silvereye_hsr_spare.patch``,
  its settings ``flow/settings_lowpower.tcl`` and ``flow/settings_spare.tcl``, and every
  target and limit of the low-power level holds, 150 mW on the workload included.
- ``silvereye_hsr_metalfix``, revision 2 of the base: the base's routed layout with a
  functional change made by rewiring its spare cells in M1 to M5 and the vias below V5.
  Its cells, their places, the fill, the clock tree, pins and outline, and every wire
  and via from V5 to M9 are the base's, which the sign-off's frozen check holds with no
  exception.

Revision field
~~~~~~~~~~~~~~

The low byte of ``ID`` comes from ``hsr_revision``: each of its eight bits has a TIEHIx1
and a TIELOx1 of its own, and reads the one that the parameter ``REVISION`` names (0x01
on the base). The cells carry ``keep``, so synthesis leaves both of every pair, and the
read logic reads the tie cell's output, not a constant. The first placement stage puts
the sixteen cells side by side in two rows of eight, each bit's pair abutting, at the
mean place of the eight cells that read them, and places them firm, so that no later
step moves them. A revision then
changes a bit by moving one reader pin from one tie to its neighbour. Revision 2's two
moves were routed in M2 to M4, since the readers stand up to 4.6 um from the group.

The base patch adds only this field, and ``make spare-patch-equivalence`` proves the
base RTL equal to the low-power RTL register by register, with the macro gates held open
on both sides as in the low-power level's proof.

Spare plan
~~~~~~~~~~

A spare module holds the kinds that small changes need, all of them allowed by the
updated kit, which bans the three-input AOI and OAI kinds and the hold buffers:

.. list-table::
   :header-rows: 1

   * - Cells
     - For
   * - INVx2, BUFx2, BUFx4f
     - polarity, drive and hold delay; a BUFx4f drives a long new branch
   * - NAND2x1, NOR2x1, AND2x2, OR2x2
     - two-input terms and decodes, in either polarity
   * - XOR2x1, XNOR2x1
     - compares and parity
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - a register's next state (set, hold, clear) and a two-way select in one cell
   * - two SDFHx1
     - a new register, of the chains' own kind, so that it is scanned
   * - TIELOx1
     - holds every input of the module low until a revision uses it

That is 16 cells a module, dealt into three rows so that a module (2.97 by 0.81 um)
fits the 4.3 um of free row between two depth macros' halos. Modules stand on a square
grid of 24 um over the core, each at the nearest free place on the rows; a grid point on
a macro is dropped, and modules are then added where a cell is still more than 17 um
from every module, 3 um inside the 20 um reach for the moves of later placement steps.
On the base this gives 26 grid modules and 23 added ones, 784 cells in all (the build
of the second RTL change, ``runs/rtl-change-2.rst``).

- Spares are created in the first placement stage, after the first global placement
  and before the chains are stitched (``flow/spares.tcl``). Gates and ties are placed
  firm and marked don't-touch, so no later repair moves, sizes or removes them, and
  they are counted in area and power.
- Spare flops are clocked by ``clk``, ungated, with SE on ``scan_en`` and D on the
  module's tie. They are left free, since the tree builder cannot hang a don't-touch
  flop, and the stitcher puts them on the chains as any other flop, so a used spare
  flop is scanned. A spare flop has no reset: a revision gives it one through spare
  gates, as the design's synchronous resets are built.
- ``make spare-spare-check`` reads the final DEF and gives the largest distance from a
  standard cell to its nearest module, the count by kind, the spares' share of the cells
  and the revision group's place. It fails on a layout with the module nearest the
  core's centre taken out (fault trial ``spare_module_dropped``).

Revision 2
~~~~~~~~~~

``ID`` reads 0x5E7E0002, and ``STATUS`` bit 1 is ``CREDIT_ERROR``, set by a
``wave_credit`` pulse counted while the count is 32 or more, with or without a send in
that cycle (DR-33). The interface specification gives the register. The revision's RTL
patch ``eco/silvereye_hsr_metalfix.patch`` adds the register in ``hsr_regs``, which now
reads ``wave_credit``, swaps the revision field's bits 0 and 1, and drops the simulation
assertion that the count stays at most 32. Its bench patch
``eco/silvereye_hsr_metalfix_tb.patch`` changes the ``ID`` value and the bench's credit
check, and adds the over-crediting test (DR-29). ``tb/`` stays as locked and judges the
base.

ECO stage
~~~~~~~~~

``make metalfix-final`` runs the stage on the base's final layout:

1. ``eco/digest.py`` compares the base's final DEF, GDS and netlists with the digest that
   the base's release committed, ``eco/silvereye_hsr_spare.digest`` (the GDS with its
   time stamps cleared), and stops on any difference before anything changes (DR-31).
   The base's files are among the stage's inputs, so a changed base always runs the
   stage to this stop.
2. The mapping table ``eco/silvereye_hsr_metalfix.map.tsv``, written by ``make
   metalfix-map`` and committed, gives each spare, its function and its nets.
   ``eco/metalfix_map.py`` takes the changed registers from the revision's synthesized
   netlist, those that are new or whose logic reads a register, port or tie that the
   base's does not: ``CREDIT_ERROR`` and the read-data bits 0 and 1. It checks that
   ``CREDIT_ERROR`` reads exactly the registers and ports that the mapping uses, builds
   its logic and the read path's from the base's own nets, traced from named registers
   and ports, and takes each gate from the free module nearest to its inputs. The stage
   writes the table again and stops when it differs from the committed one. A ``TAP``
   row moves a branch to another base pin, and a ``REGISTER`` row names the spare flop
   that holds ``CREDIT_ERROR``. A new net whose farthest load lies 45 um or more, two
   module pitches, from its driving spare is driven through the BUFx4f of the driver's
   module.
3. ``eco/metalfix.tcl`` cuts the used spares' inputs from their ties and connects the new
   nets. A net that loses a pin is routed again whole, which the stage allows only when
   its base wiring has nothing above M5. A net that only gains pins (a tapped net) keeps
   every base shape, and only a branch from its base pin nearest to the new ones is
   routed. In a scratch session every other net is made special, its wiring copied into
   special wires, so that the routers hold it, and the new, cut and branch nets are
   routed in M2 to M5 with pin access on M1.
4. ``eco/splice_def.py`` adds the routed wiring to the patched DEF, a branch after its
   net's base wiring. It fails on any marker of the router's check but a short, spacing
   or minimum area on M1 within 3 um of a tap cell, between a tapped net's base wiring and
   its own branch, which are one net once spliced (fault trial
   ``metalfix_router_marker``).
5. ``eco/metalfix_final.tcl`` writes the database, DEF, netlist and parasitics, and the
   GDS is merged as for every level. The fill and every cell stay as they are.

The logic, in 15 spares on the base of the second RTL change (metalfix-5 in the run
records; 14 on the released base, without the repeater):

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
   * - ``credit_count[5]``, and the event ``wave_credit & credit_count[5]`` (inverted)
     - INVx2, NAND2x1, and a BUFx4f that repeats the event to the next state 48 um away
   * - STATUS decode, and a write of STATUS by a new request (inverted and plain)
     - NAND2x1 (twice), NOR2x1
   * - the clear: that write with data bit 1
     - AND2x2
   * - next state ``~reset & (event | (credit_error & ~clear))``
     - OR2x2, AOI21x1
   * - the register, QN on its chain as before
     - SDFHx1
   * - read term: a new read request, not reset, of STATUS with the flag set
     - NOR2x1 (twice), NAND2x1, OR2x2
   * - read-data bit 1: the base's next state or the read term
     - OR2x2

On the released base the revision's hold at FF through the new nets was +30.2 ps, so no
spare buffer is needed for hold, and its setup at SS through them +97.4 ps (metalfix-2 in
the run records).

Masks changed
~~~~~~~~~~~~~

Revision 2 changes wiring on M2, M3, M4 and M5 and the vias V1 to V4, and M1 only by the
lower enclosures of its V1 vias: 536.4 um of new wiring with 466 vias, and 55.6 um of M2
and M3 with 273 vias taken out of the nine nets routed again (metalfix-2). Every base
layer and every shape from V5 to M9 are the base's.

Results
~~~~~~~

From the whole sign-off runs of the base (spare-5) and the revision (metalfix-2), whose
layouts the release run of release 1.4 rebuilt (run records, ``runs/spare.rst``,
``runs/metalfix.rst`` and ``runs/release-1.4.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Low-power level
     - Base
     - Revision 2
   * - power on the workload at TT
     - 124.47 mW
     - 125.09 mW, of which the spares 0.11 mW
     - 125.10 mW
   * - setup at SS, hold at FF
     - +39.7 ps, +9.7 ps
     - +39.6 ps, +12.0 ps
     - +38.4 ps, +12.0 ps
   * - setup and hold through the revision's new nets
     - 
     - 
     - +97.4 ps at SS, +30.2 ps at FF
   * - port-register skew (sign-off, of 50 ps)
     - 24.0 ps
     - 19.0 ps
     - 19.0 ps
   * - static IR drop
     - 0.76%
     - 0.83%
     - 0.83%
   * - spares, reach
     - 
     - 46 modules, 736 cells (1.42%), every cell within 17.29 um
     - 14 used, 722 left
   * - frozen against the base
     - 
     - 
     - 0 changes on every kept item and on V5 to V9; 33 nets rerouted
