Grid rework and the third whole sign-off run
============================================

The second run's IR drop, 12.4% on VDD at the north-west depth macro, had two parts.
The standard cells in that corner sat 60 mV down, because the only M7 strap west of
x = 33 um stood east of depth macro 0 and the M7 and M8 straps, 21.6 um apart, fed the
M6 straps over long runs. A further 27 mV fell between those cells and the macro,
whose current climbed 0.12 um M5 straps (3.9 ohm/um) up to 5.4 um to the nearest M6
strap. We replayed the sign-off command's grid analysis on rebuilt grids, 70 s a net:

.. list-table::
   :header-rows: 1

   * - Trial
     - M5, M6, M7, M8 pitch (um)
     - Macro M5
     - VDD drop
   * - first grid
     - 10.8, 10.8, 21.6, 21.6
     - 0.12 every 2.5
     - 12.41%
   * - M7 and M8 at 10.8
     - 10.8, 10.8, 10.8, 10.8
     - 0.12 every 2.5
     - 9.38%
   * - M5 and M6 at 5.4
     - 5.4, 5.4, 10.8, 10.8
     - 0.12 every 2.5
     - 4.82%
   * - v8
     - 10.8, 5.4, 10.8, 10.8
     - 0.12 every 2.5
     - 2.42%
   * - built grid
     - 10.8, 5.4 (0.576 wide), 5.4, 5.4
     - 0.216 every 1.25
     - 0.85%

Wider or denser M5 straps over the macros gained little on their own. M6 density
and an M7 strap over the west macro column were what counted. The built grid costs
about twice the M6 and M7 strap tracks of the first one, and it still routed with no
overflow and no router marker at +38.9 ps.

The third whole run, with ``--record``, on that layout (commit c994822)::

    PASS  gatesim      22 of 22 items passed, 873 s
    PASS  power        4 of 4 items passed, 1001 s
    FAIL  ir           2 of 3 items passed, 1180 s
            fail pending/*: nothing fails under the pending row silvereye_hsr:ir: remove the row
    FAIL  goals        3 of 4 items passed, 0 s
            fail pending/ir_drop_pct: nothing fails under the pending row silvereye_hsr:goals:ir_drop_pct: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row silvereye_hsr:record: remove the row
    SIGNOFF FAIL silvereye_hsr (not signed off): 26 passed; failed: ir, goals, record

The grid analysis read 0.89% on VDD and 0.83% on VSS, under the 3% limit and the
block's 1% share. Every check of the design passed. The run failed only because the
three pending rows for the drop, its goal and the missing record no longer had
anything under them, and the rows were removed. The record of this run's 16 figures
is ``runs/signoff.csv``: setup +39.9 ps, hold +8.0 ps, 167.1 mW, 7,352 um2 of cells,
326,130 um of wire.
