First placement
===============

The first full-size netlist (``WINDOW`` = 8) went through synthesis, floorplan, scan
swap, macro and pin placement, the grid, a first placement, scan stitching and
timing-driven placement in about a minute and a half.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 41,308, of which 9,805 registers
   * - SLVT share
     - 4.8% after synthesis, 8.2% after placement
   * - cell area after the scan swap
     - 6,655 um2, with 4,622 um2 of macros
   * - core and die
     - 182.1 x 120.7 um and 184.3 x 122.9 um
   * - utilization
     - 52.0% at the start, 53.1% placed
   * - instances
     - 49,312 with 4,900 taps, before the tree and hold repair
   * - scan chains
     - seven ``clk`` chains of 1,387 to 1,388 flops, one ``hclk`` chain of 90
   * - setup at SS, ideal clocks
     - WNS -9.8 ps, TNS -168 ps, ``hclk`` +239 ps
   * - congestion
     - 13.9% routing use, 15 overflowed gcell edges

The core came out smaller than the plan's 190 x 127 um, because the synthesized area
is below the plan's estimate and the core is sized from the netlist after the scan
swap.

All 31 failing endpoints were in depth slice 4, from the D4 copy flop ``d4_word[35]``
into ``d3_word``. That flop is a weak scan flop driving 14.5 fF of wire, with 170 ps of
clock-to-output and a 231 ps slew. A trial ``repair_timing -setup`` after placement
brought the WNS to +53.6 ps but resized 16,441 cells, so repair is left to the stage
after the clock tree, where the clocks are real.

The congestion map is warmest at the wave FIFO's pin corners, the south-west corner
of the north primitive table (109%) and the top edge of the south depth row. The east
output zone is nearly empty. The first global route of the full flow then had no
overflow.
