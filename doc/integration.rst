Silvereye-HSR integration notes
===============================

The GPU top holds four copies of Silvereye-HSR, one in each front-end pipe. Each is a
hard block with its rasterizer to the west, its shader cluster to the east and the
fabric to the north. The block is one flat level with one supply. These notes give
what the top needs to place, connect, time and test it. The behaviour at the ports and
registers is in the interface specification, and the floorplan and budgets behind the
figures below are in the plan.

The notes were first written with the plan, and the figures that the layout decides
are now those of release 1.0. The outline is 184.30 x 122.85 um, and the views of the
ECO level give the exact pins, chain lengths and insertion delays.

Views
-----

The block is delivered twice, as the frozen design and after the kit-update ECO. Both
have the same outline, macro placement and pin positions. The top is signed off with
the ECO views, which carry the banned-cell swap and the raised wire capacitance, and
the frozen views serve only for comparison.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Use at the top
   * - GDS
     - the full layout, with the 18 macros
     - merge into the top's GDS, DRC and LVS
   * - LEF
     - outline, pins, VDD and VSS as the M9 straps, and every layer in use closed over
       the block but for a window at each pin
     - placement and routing
   * - Liberty, one for each of SS, TT and FF
     - timing model of the ports with the clock insertion delay, and the power
       figures
     - timing and power of the top
   * - netlist
     - routed Verilog netlist with the scan chains stitched
     - gate-level simulation, LVS, equivalence, flat timing if wanted
   * - SPEF
     - parasitics of the routed block, from the kit's one set of extraction rules
     - flat timing with the netlist, for every corner
   * - SDC, one for each of ``func`` and ``shift``
     - the block's constraints as plain SDC, with every port delay resolved to its
       number and its reference register on the routed block
     - the budgets and modes of the block's sign-off, and flat timing of the block
   * - database and DEF
     - the routed database of the level, with its DEF
     - an ECO on the block, and tools that read the layout rather than the abstract

Each Liberty view is written in a session that has only its own corner loaded, from
constraints without the input driving cell, so no arc includes the driver of a port.
The top counts its own drivers once.

The block's source constraints find the port budgets' reference register with a
procedure of the sign-off installation, which a top's timer does not have. The hand-off SDC is
therefore written out on the routed block, with all three corners loaded, and names the
port register whose clock arrival lies nearest the mean at every corner
(``u_tagbuf.state[0][1]`` on ``clk`` and ``u_ahb.access_write_data[18]`` on ``hclk`` in
the ECO level). The sign-off loads one corner at a time and picks the register nearest
the mean at that corner, which is another one. On the release build, the clock arrival
of the two references differed by at most 0.3 ps at any corner of either level. That
was measured once, with ``checks/reference_arrival.tcl`` run in the layout tool for
each corner and level. The top reads the SDC of its mode from the views folder of the
ECO level, and no file from ``sdc/``.

.. list-table::
   :header-rows: 1

   * - File in ``views/``
     - View
   * - ``silvereye_hsr.lef``
     - abstract
   * - ``silvereye_hsr_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models
   * - ``silvereye_hsr.gds``, ``.v``, ``.spef``
     - layout, netlist, parasitics
   * - ``silvereye_hsr.func.sdc``, ``.shift.sdc``
     - constraints of the two modes
   * - ``silvereye_hsr.odb``, ``.def``
     - routed database

Abstract
~~~~~~~~

The abstract closes each routing layer that the block uses, M1 to M9, over the whole
block, and opens a window at each pin. A signal pin's window is the pin grown by the
layer's minimum spacing, 24 nm on M4 and M5 and 32 nm on M6 and M7. The top's router can
therefore reach a signal pin only along the pin's own track from outside the edge, and
none of its metal lies inside the block beside a pin or beyond the pin's inner end. We
made this change because the earlier abstract showed the wiring of a 2 um band along the
edges, and the trial tops' router used the gaps in that band to enter pins from inside
the edge. The merged real layout then broke the kit's parallel-run rules M4.S.5 and
M5.S.5 against the block's own wires, which the router does not model (Pin access through
the abstract, section Hand-off abstract with a cover).

- The cover on M4 to M7 carries the layer's minimum width as its design-rule width
  (``DESIGNRULEWIDTH``). Without it the router asks 72 nm, the spacing of a wide shape,
  from every window edge, and a trial top ended with violations at 512 of its 904 pins.
  The block has no wide metal on these layers within 72 nm of its edge, so the minimum
  spacing is the real one there.
- On the layers without signal pins (M1 to M3, M8, M9, and M7 of the compact derivative)
  the cover keeps its own width. A top wire that runs beside the block edge on M7 keeps
  72 nm from it, and on M8 or M9 up to 1 um where the two run side by side for 1.8 um or
  more.
- On M9 each supply strap is open 1 um either side, the spacing of a wide M9 shape, and
  the opening runs from the south edge to the north edge, past the ends of the strap.
  The top's mesh can then come onto a strap on M9 from outside as well as from above.
- The implant layers are closed over the whole block.

The pins, the GDS, the netlist and the other views are as the layout tool wrote them
before. Only the obstructions of the LEF changed.

Clocks
------

``clk`` (1.0 GHz) and ``hclk`` (400 MHz) are asynchronous to each other, and the top
may give them any phase. In ``shift`` both run at 100 MHz. Each clock enters near the
middle of its edge, ``clk`` on the south and ``hclk`` on the north. The Liberty views
give the insertion delay from each clock pin to the block's registers, and the top
balances its tree to it. The port budgets count from the mean clock arrival at the
block's port registers, so a top register that talks to the block must see its clock
at that same arrival.

Resets and first transfers
--------------------------

``rst_n`` (core) and ``hresetn`` (fabric) are active low and asynchronous at the pins.
Each passes a two-flop synchronizer inside the block, and must be held low for at
least three cycles of its own clock. When a reset rises before rising edge *k* of its
clock, the block is out of reset from the cycle that starts at edge *k+1*, the first
core or fabric cycle. When ``rst_n`` falls before rising edge *k* of ``clk``, the core
is in reset from the cycle that starts at edge *k+1*, and its ports take nothing from
that cycle on.

.. list-table::
   :header-rows: 1

   * - Port
     - During reset
     - First transfer
   * - ``rast_*``, ``desc_*``
     - ``rast_ready`` and ``desc_ready`` low
     - both readies rise at the end of the first core cycle, and a source may hold
       ``valid`` high before that
   * - ``wave_credit``
     - pulses are ignored
     - the cluster sends its first pulse no earlier than the cycle that starts at the
       third rising edge of ``clk`` after ``rst_n`` rises, and every pulse from then
       on is counted
   * - ``wave_valid``, ``wave_data``
     - ``wave_valid`` low, and ``wave_data`` zero once the reset has acted
     - no wave before a credit has been counted
   * - ``ahb_*`` while the core is in reset
     - every access gets ERROR
     - normal responses once the fabric side has seen the core leave reset through its
       synchronizer, a few ``hclk`` cycles after the first core cycle
   * - ``ahb_*`` while the fabric side is in reset
     - ``ahb_hreadyout`` high, ``ahb_hresp`` low
     - the master may start in any cycle after ``hresetn`` rises; an address phase
       that meets the block's synchronized reset waits in its data phase and is then
       performed

A core reset empties the block. Waves that were queued are lost, and the descriptor
numbering starts again at tag 0, so the top resets the rasterizer's tag numbering and
the shader cluster's wave input with the same ``rst_n``. A fabric reset resets only
the AHB slave. The core keeps running with its registers, and a write that the fabric
reset interrupts is either done whole or not done.

Credits
-------

The credit count is zero after a core reset. The shader cluster grants its buffer
slots after reset as one-cycle pulses on ``wave_credit``, one credit a pulse, and must
never let the count exceed 32. The block sends a wave only while the count is above
zero, and at most one wave every two cycles. A pulse and a send in the same cycle leave
the count unchanged. The count can be read in the ``CREDITS`` register.

Both sides synchronize the shared core reset on their own and may leave it in
different cycles. Pulses during the block's reset are ignored, and the block counts
every pulse from the cycle that starts at the third rising edge of ``clk`` after
``rst_n`` rises at the pin, which covers a reset synchronizer whose first stage
resolves one cycle late. A cluster that starts earlier can lose part of its grant
for good.

AHB-Lite
--------

The slave decodes a 12-bit address, so the top's decoder gives each copy a 4 KB window
and drives ``ahb_hsel``. ``ahb_hready`` is the bus's HREADY. Accesses are 32-bit and
word-aligned:

- an access with ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` other than 0, gets
  a two-cycle ERROR response and has no effect;
- an unmapped address reads as zero and ignores writes, with OKAY;
- every access crosses to the core clock and takes wait states, and completes within
  16 ``hclk`` cycles while the core runs;
- every access gets ERROR while the core is in reset.

Port budgets
------------

The block's sign-off uses the budgets below. The top's own part of each path,
from its launching register or to its capturing register, wires included, must fit
in the outside share, counted from the mean clock arrival at the block's port
registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, maximum
     - Outside, minimum
   * - ``rast_*``, ``desc_*``, both directions
     - ``clk``
     - 450 ps
     - 0 ps
   * - ``wave_credit`` and ``wave_valid``, ``wave_data``
     - ``clk``
     - 650 ps
     - 0 ps
   * - ``ahb_*``, both directions
     - ``hclk``
     - 1,250 ps
     - 0 ps
   * - ``scan_*``, in ``shift``
     - both
     - 5 ns (half the period)
     - 0 ps

The shader port has the larger outside share because the cluster's arbitration across
the core takes 65% of the period, and the block keeps only 350 ps for itself. Every
input is timed with a BUFx4_ASAP7_75t_R driving it and every output with a 10 fF
load. The top drives each input at least as strongly, and keeps the load on each
output at or below 10 fF (about 58 um of wire at the kit's average capacitance), or
buffers it next to the pin. The block meets hold with zero delay outside, and the top
checks hold on its side against the minimum arcs of the Liberty views.

Pins and placement
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Faces
   * - west
     - ``rast_*``, ``desc_*`` (611 pins, M4 and M6)
     - the rasterizer
   * - east
     - ``wave_*`` (186 pins, M4 and M6)
     - the shader cluster
   * - north
     - ``ahb_*``, ``hclk``, ``hresetn`` (88 pins, M5 and M7)
     - the fabric
   * - south
     - ``scan_*``, ``clk``, ``rst_n`` (19 pins, M5 and M7)
     - the test controller and the core clock and reset

The exact positions are in the LEF. The block is placed R0 only, with its origin on a
multiple of 0.576 um (the common pitch of M2 to M7), so that its pins continue the top's
tracks. A mirror cannot keep both M4 and M6 pins on the kit's tracks, since the M4
tracks lie at 12 nm plus multiples of 48 nm and the M6 tracks at 16 nm plus multiples
of 64 nm, and a scratch top at MX lost access to 42 to 171 pins. A pipe whose fabric
and test controller lie on the other sides therefore needs its own pin placement,
which has not been made. The block is never turned by 90 degrees, since its rows and
macros are not.

Power
-----

VDD and VSS are the block's M9 straps, 1.6 um wide every 10.8 um (17 straps), running the full
height of the block. The top lands its grid on them, on M9 or from the layer above, and
draws no other shape on M9 over the block. There is one supply, always on.

The requirements limit the static IR drop to 3% of the supply per rail, from the
bumps to the cells. The drops of the two levels add, so the limit is shared:

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Share
     - At 0.7 V
   * - block
     - from its M9 pins to its cells
     - 1.0%
     - 7 mV
   * - GPU top
     - from the bumps to each block's M9 pins
     - 2.0%
     - 14 mV

The block's share is measured at the power of its workload run, with 60 mW of macro
power (3 mW for each 64x64 and 32x46 macro, 6 mW for each 256x64) on top of the
cells'. The top analyses its own share with each copy of the block drawing that
power.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - In, out
     - Clock
     - Flops
   * - 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 1,389 in chain 0 and 1,390 in each other, balanced within 10%
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 104

Shift runs at 100 MHz on both clocks with ``scan_en`` high. The scan flops have only
an inverted output, so the data are inverted at every stage. The exact length of each
chain, and with it the polarity at ``scan_out``, comes with the netlist. ``scan_en``
also opens every clock gate through its test enable, and has its own buffer tree inside
the block. Capture runs with ``scan_en`` low, on the functional paths.

The top drives ``scan_en`` from the test controller, holds it low in functional
operation (the functional timing assumes it), and meets the 5 ns budget to it
against both clocks in ``shift``.

What the top must not do
------------------------

- Route any signal over the block, or place a cell or fill inside its outline.
- Turn the block by 90 degrees, or mirror it west to east.
- Drive ``scan_en`` high in functional operation.
- Start an AHB transfer while ``hresetn`` is low.
- Send the first credit after a core reset before the third rising edge of ``clk``
  after ``rst_n`` rises. The cluster synchronizes the reset on its own, and a credit
  lost at reset is never returned.
- Reset the shader cluster's wave input or the rasterizer's tag numbering apart from
  the block's ``rst_n``.
- Let the cluster hold more than 32 credits outstanding.
- Load an output beyond 10 fF, or drive an input more weakly than a BUFx4, without a
  buffer next to the pin.
- Sign off the top with the frozen views.

Timing models
-------------

``make views`` writes the hand-off set into ``build/silvereye_hsr/views/``: the abstract
LEF, a Liberty timing model for each of SS, TT and FF, the GDS, the netlist, the SPEF,
the plain constraints of both modes and the routed database with its DEF. Each model
is written in a session with only its corner loaded, from the functional constraints
less the driving cell of the ports.
``make eco-views`` writes the same set for the ECO level into
``build/silvereye_hsr_eco/views/``, from its database and the updated kit. The top is
signed off with the ECO level's set.

- The setup and hold checks at the inputs carry the block's 5% derate, but not its
  30 ps uncertainty.
- The clock-to-output arcs carry no derate. The top applies 5% early and late to the
  block's arcs, as it does to its own cells; with that, the models matched the flat
  routed block within 0.7 ps on every arc compared (``make model-check``).
- The models leave out the crossings' ``set_max_delay`` bounds, which stay inside the
  block, so ``scan_en`` also has setup and hold arcs against ``hclk``.
- The capacitance of each output pin in the models is the block's own wire to the pin,
  up to 6.3 fF in the ECO level, and the clock-to-output tables count it as part of the
  load. The top's timer adds it to the top's own load, as OpenSTA does.
- In a scratch top at R0 with a buffer at each pin (``make pin-access``), the router
  reached every one of the 904 pins along its track from outside the edge, with no
  violation, and the merged real layout showed no marker made by the top and the block
  together (``make pin-access-drc``).

The 1.1 GHz speed grade
-----------------------

The faster bin of the GPU takes the level ``silvereye_hsr_1100`` in the same top
floorplan. ``make grade-views`` writes its hand-off set into
``build/silvereye_hsr_1100/views/``, with the same files and names as the other levels.
What stays and what changes for the top:

- The outline, the pins (layer, shape and place) and the 18 macros' places are those of
  the released levels, and the supply pins are the same M9 straps. The grade is placed
  R0 only, as they are.
- ``clk`` runs at 909.1 ps in ``func``; ``hclk`` and the ``shift`` mode are unchanged.
- The port delays are unchanged in picoseconds. The shader port therefore leaves 259 ps
  inside the block, and the top's arbitration wire keeps its 650 ps.
- The grade's clock tree is SLVT. Its insertion delay, which the grade's Liberty
  views give and the top balances its own tree to, is about 40 ps shorter than the
  released levels' at SS.
- The grade is built on the updated kit from synthesis on: no banned cell, and the
  raised wire capacitance in its SPEF and models.
- The hand-off SDC names the grade's own reference registers for the port budgets.

The compact derivative
----------------------

A pipe of the next GPU top takes the level ``silvereye_hsr_compact``, in a die 12% smaller
than the released levels'. ``make compact-views`` writes its hand-off set into
``build/silvereye_hsr_compact/views/``, with the same files and names as the other
levels. Function, ports, clocks, port budgets and modes are those of the released
levels, and like the grade it is built on the updated kit from synthesis on.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 173.016 x 115.29 um (19,947.0 um2), core 1.08 um inside it on every side
   * - orientations
     - R0 and MY
   * - west and east pins
     - ``rast_*``, ``desc_*`` west and ``wave_*`` east, on M4 and M6
   * - north and south pins
     - ``ahb_*``, ``hclk``, ``hresetn`` north and ``scan_*``, ``clk``, ``rst_n`` south,
       on M5 only
   * - supply pins
     - M9 straps 1.6 um wide, alternating every 5.4 um from VSS at 5.508 um (VSS at
       5.508 + 10.8k um, VDD at 10.908 + 10.8k um, from the block's west edge)

The exact pin positions are in the LEF. At R0 the block's origin goes on a multiple of
0.576 um in both axes, as for the released levels. At MY the west pins face east and
the east pins west; the origin's y follows the same rule, and its x (the west edge of the
placed block) must be a multiple of 0.048 um, which keeps every north and south pin on
the top's M5 tracks, since the die width is 24 nm modulo 48 nm. In both orientations
the top's M9 mesh must put VSS at 5.508 um and VDD at 10.908 um (modulo 10.8 um) east of
the placed block's west edge: the straps are symmetric about the die's centre line, so
the same rule holds at MY. The block is never placed at MX or R180, since no origin keeps
both its M4 and its M6 pins on the top's tracks there.

The low-power level
-------------------

The release 1.0 slot of the GPU top can take the level ``silvereye_hsr_lowpower``
instead of the ECO level. ``make lowpower-views`` writes its hand-off set into
``build/silvereye_hsr_lowpower/views/``, with the same files and names as the other
levels. What stays and what changes for the top:

- The outline, the pins (layer, shape and place), the 18 macros' places and the M9
  supply straps are those of the released levels, and the level is placed R0 only, as
  they are.
- The clocks, modes, port budgets and constraints are the ECO level's. The hand-off SDC
  names the level's own reference registers for the port budgets, and its Liberty
  views carry its own insertion delays, which the top's tree must be balanced to again.
- The level is built on the updated kit from synthesis on: no banned cell, and the
  raised wire capacitance in its SPEF and models.
- The tag, FIFO and table macros and the depth macros' write ports are clock-gated, so
  the block draws less on the same workload: the top's power and IR analysis takes the
  level's own figure from its sign-off run (``doc/releases.rst``), with the same 60 mW
  of fixed macro power. The gates open with ``scan_en``, so scan shift and its power are
  as before.

The spare-cell base and revision 2
----------------------------------

The base ``silvereye_hsr_spare`` is the next tape-out of the release 1.0 slot. It has the
low-power level's function, the released outline, pins and supply straps, and 49 spare
modules with a metal-programmable revision field. Its revision 2,
``silvereye_hsr_metalfix``, changes the base in M1 to M5 and the vias below V5 alone, so
the two share every base-layer mask and M6 to M9. ``make spare-views`` and ``make
metalfix-views`` write their hand-off sets into ``build/silvereye_hsr_spare/views/`` and
``build/silvereye_hsr_metalfix/views/``, with the same files and names as the other
levels. For the top:

- The outline, pins, macro places and M9 straps are the released ones, and both levels
  are placed R0 only.
- The clocks, modes, port budgets and constraints are the low-power level's. Each level's
  hand-off SDC and Liberty views carry its own reference registers and insertion delays,
  and revision 2 keeps the base's clock tree whole, so its views differ from the base's
  only where the new logic's wiring loads a net.
- Revision 2 reads 0x5E7E0002 in ``ID`` and has ``STATUS.CREDIT_ERROR``
  (``doc/interface.rst``). Its ports, timing budgets and waves are the base's.
- The top's power and IR analysis takes each level's own figure from its sign-off run.
