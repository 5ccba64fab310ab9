Compact derivative
==================

The compact derivative (``silvereye_hsr_compact``) is the released RTL on the updated kit
in a 173.016 x 115.29 um die, 12% smaller than the released levels'. Its floorplan, the
reasons for it and the review findings DR-19 to DR-23 are in the specification's
derivative section and the design review. These are its runs. Flow figures are the
layout's own extraction at SS and FF; sign-off figures come from ``signoff run``.

compact-1: the derivative's macro arrangement, released grid
-------------------------------------------------------------

The first build placed the macros in the new arrangement: the tag macros in the fifth
and sixth places of the depth rows, the tables 14 um west of the FIFO column. The start
came out at 60.1% (6,880.4 um2 of cells after the scan swap), above the 59% that the
plan had estimated, so the derivative's start target became 60%.

The first placement's global route (``make compact-place``, before the clock tree) had
no overflow after repair, 0.3% of the die above what detailed routing can fill, and its
tightest spot at the north table's south-west corner::

   [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 3 edges short of tracks.
   [INFO GRT-9011] Tightest area (111.7, 71.8) (114.0, 74.1) um: 115% of what detailed routing can fill; 0.3% of the die is above 100%.

That answered DR-20: the wave builder spread over the column between the rows and the
tables and the band between the rows, and no region stood out in the congestion map
(``runs/layout-placed-compact_congestion.png``, which shows the same placement, as the
M5 straps of compact-2 do not change the global placement). Setup with ideal clocks
was +12.1 ps, on the shader port.

Routed, the flow's own timing met with room, and detailed routing ended with no
violation. The sign-off's power and IR checks alone (``--only ir,power``, 19 minutes)
then found the drop over the block's share on VDD::

   drop/VDD  1.2257 % (at most 3), 8.58 mV at clkbuf_macro_14 (85.05, 4.05)
   drop/VSS  0.97014 % (at most 3), 6.79 mV at clkbuf_macro_14 (85.05, 3.78)

The worst point is the clock buffer of the south-east tag macro, at the bottom core
edge in that macro's channel, midway between two M5 strap pairs 10.8 um apart: the
grade's first layout failed the same way at the same kind of place. The power on the
workload was 168.3 mW.

compact-2: an M5 strap pair every 5.4 um
----------------------------------------

As in the grade, the derivative's grid puts a pair of M5 straps every 5.4 um, so no
rail is more than 2.7 um from its feed up to M6. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-1
     - compact-2
   * - setup at SS, flow
     - +34.0 ps
     - +58.9 ps
   * - hold at SS and FF, flow
     - +25.6 / +9.9 ps
     - +24.5 / +11.6 ps
   * - detailed-routing violations
     - 0
     - 0
   * - placed cells, cell area
     - 52,316, 7,824 um2
     - 53,024, 7,906 um2
   * - SLVT cells
     - 2.7%
     - 7.7%
   * - static IR drop, sign-off
     - 1.23% VDD, 0.97% VSS
     - 0.86% VDD, 0.77% VSS

compact-2 is the derivative's layout. Its own checks (``make compact-level-checks``)
passed: scan shift, four-state, equivalence with the RTL, the target script (start
60.4% against 60% within one point, 53,042 placed instances, 7.7% SLVT, port-register
skew 11.0 ps from the mean at SS), the floorplan check, the level check (no banned
instance, outline, macros and pins as at the floorplan stage) and the timing models (60
rows within 2.0 ps). The pin-access trials passed at R0 and at MY, the MY trial with
all 31 M9 straps on the top's mesh of their own net and no signal pin off the top's
tracks.

The whole sign-off run of compact-2 (``signoff run signoff/silvereye_hsr_compact.toml
--record``, 34 minutes, on commit ae489d2's flow) ended::

   SIGNOFF PASS silvereye_hsr_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - setup at SS, hold over SS and FF
     - +55.6 ps, +9.1 ps
   * - port-register skew on ``clk`` at SS
     - 21.1 ps from the mean, over the 9,729 registers that ``scan_en`` reaches, of 50
   * - static IR drop
     - 0.861% VDD at the FIFO macro ``u_wave_out.g_macro[2]``, 0.771% VSS
   * - power on the workload
     - 168.4 mW
   * - die, core, cell area
     - 19,947 um2, 19,329 um2, 7,906 um2
   * - DRC
     - 0 judged markers on 44 of the die's 216 windows

The run wrote its figures into ``runs/signoff.csv``. The drop's worst point moved from
the tag macro's clock buffer to a FIFO macro, whose straps the derivative keeps as
released. Its fault trials that are planted only at a release ran in the release run.
