Release 1.3: make release of five levels from a clean checkout
==============================================================

``make release`` ran on a fresh clone of commit 825daa4 with an empty build folder. It
built the five levels from the RTL (the frozen level, the kit-update ECO, the 1.1 GHz
grade, the compact derivative and the low-power level), wrote their hand-off sets, ran
the project's own checks, pin-access trials and merged-layout DRC of every level (all
passed), and then ran the sign-off of each level with the release bars, one after the
other. It took 182 minutes and ended with exit status 0::

    SIGNOFF PASS silvereye_hsr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS silvereye_hsr_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS silvereye_hsr_1100: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS silvereye_hsr_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS silvereye_hsr_lowpower: 31 passed; not applicable: antenna, rebuilt, levels

``signoff/pending`` was empty and ``tb/`` equalled the locked copy (the lock check passed
in all five runs). Each run's record check passed all 18 of its items; the low-power
level's were held to the figures of its run lowpower-6. The synthesized netlists of the
frozen level, the grade and the derivative, and the final DEFs and netlists of the
frozen, ECO, grade and compact levels, are byte for byte those of release 1.2 (``cmp``).
The low-power level's final DEF is that of lowpower-7.

.. list-table::
   :header-rows: 1

   * - Level
     - Fault trials of the own checks
     - The checks printed
   * - frozen
     - 6
     - as in release 1.2
   * - ECO
     - 2
     - as in release 1.2
   * - 1.1 GHz grade
     - 6
     - as in release 1.2
   * - compact derivative
     - 5
     - as in release 1.2
   * - low-power level
     - 6
     - ``chains could not be traced``, ``FAIL  slvt_share``, ``FAIL
       macro_orientation``, the model's ``desc_valid`` arc, ``is enabled by scan_en``
       on a macro gate opened by ``scan_en`` alone, and ``FAIL  patch equivalence`` on a
       patch whose tables take their chip enable from the write alone

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
     - 1.1 GHz grade
     - Compact
     - Low-power
   * - clock period
     - 1,000 ps
     - 1,000 ps
     - 909.1 ps
     - 1,000 ps
     - 1,000 ps
   * - setup slack at SS
     - +65.5 ps
     - +56.4 ps
     - +37.6 ps
     - +55.6 ps
     - +39.7 ps
   * - hold slack at SS, at FF
     - +19.6, +7.0 ps
     - +33.3, +8.8 ps
     - +28.0, +8.4 ps
     - +19.9, +9.1 ps
     - +18.9, +9.7 ps
   * - port-register skew on ``clk`` at SS
     - 44.8 ps of 50
     - 46.5 ps of 50
     - 23.3 ps of 45.5
     - 21.1 ps of 50
     - 24.0 ps of 50
   * - power on the workload at TT
     - 167.17 mW
     - 167.94 mW
     - 178.63 mW
     - 168.43 mW
     - 124.47 mW (goal at most 150)
   * - worst static IR drop
     - 0.90%
     - 0.90%
     - 0.95%
     - 0.86%
     - 0.76%
   * - die
     - 22,641.5 um2
     - 22,641.5 um2
     - 22,641.5 um2
     - 19,947.0 um2
     - 22,641.5 um2
   * - placed cells (sign-off)
     - 50,733
     - 50,129
     - 49,733
     - 53,024
     - 51,226

Power groups of the ECO and low-power levels
--------------------------------------------

From each run's power check, on the workload (2,015 ns) at TT in ``func`` mode:

.. list-table::
   :header-rows: 1

   * - Group, mW
     - ECO
     - Low-power
   * - macros (60.00 of it the limits' fixed power)
     - 153.86
     - 110.24
   * - clock tree cells
     - 3.80
     - 3.96
   * - registers and clock gates
     - 7.24
     - 7.23
   * - other logic
     - 3.05
     - 3.04
   * - total
     - 167.94
     - 124.47

By macro group, the clock pins, leakage and output switching: depth 44.13 and 39.01,
tag 22.03 and 7.36, FIFO 22.06 and 3.50, tables 5.64 and 0.37 mW. The low-power level's
26 macro gates take 0.18 mW and their buffers 0.29 mW.

Own checks, pin access and merged-layout DRC
--------------------------------------------

The own checks of every level passed in the run: scan shift, four-state, equivalence
with the RTL, the target script, the floorplan check, the level checks, the timing
models (within 2 ps on all 60 rows), the proofs of the grade's and the low-power level's
patches against ``rtl/`` (9,902 registers paired by name each), and the low-power level's
macro gates (26 of 34 clock pins gated, each by its own port's enable, in the
synthesized and in the final netlist). The pin-access trials and the merged-layout DRC
ran on the new abstracts with a cover:

.. list-table::
   :header-rows: 1

   * - Trial
     - Routed nets
     - Router violations
     - Pins off the top's tracks
     - New DRC markers at the block
     - Markers of the top alone
   * - frozen, R0
     - 904 of 904
     - 0
     - 0
     - 0
     - 249
   * - ECO, R0
     - 904 of 904
     - 0
     - 0
     - 0
     - 249
   * - 1.1 GHz grade, R0
     - 904 of 904
     - 0
     - 0
     - 0
     - 249
   * - compact derivative, R0
     - 904 of 904
     - 0
     - 0
     - 0
     - 225
   * - compact derivative, MY (0 of 31 supply straps off the top's mesh)
     - 904 of 904
     - 0
     - 0
     - 0
     - 228
   * - low-power level, R0
     - 904 of 904
     - 0
     - 0
     - 0
     - 249

Worst paths
-----------

``make worst-paths`` and its level forms ran on the release build, on the parasitics
that each level's release run extracted, with the query of commit eaf1123. The first
path of each list (slack, start and end):

.. code-block:: text

   frozen
     SS  setup, all groups                        +65.5 ps  scan_en -> u_ahb.holdoff[2]$_SDFFE_PP1P_/SE
     SS  setup, register to register              +90.7 ps  u_depth.d2_clear[1]$_DFF_P_/QN -> u_depth.g_slice[2].u_slice.d3_word[63]$_DFF_P_/D
     SS  hold into a macro input                 +102.2 ps  u_wave_out.write_pointer[0]$_SDFFE_PP0P_/QN -> u_wave_out.g_macro[2].u_fifo.u_macro/waddr_in[0]
     SS  setup from a depth read clock (D2)      +101.7 ps  u_depth.g_slice[2].u_slice.u_depth_ram.u_macro/rdata_out[33] -> u_depth.g_slice[2].u_slice.d3_word[63]$_DFF_P_/D
     FF  hold, all groups                          +7.0 ps  desc_data[16] -> u_input.g_entry[1].entry_data[16]$_DFF_P_/D
     FF  hold, register to register               +13.8 ps  u_wave_out.wave_data[162]$_SDFF_PP0_/QN -> u_wave_out.wave_data[172]$_SDFF_PP0_/SI
     FF  hold into a macro input                  +20.6 ps  u_wave.fifo_write_data[183]$_DFF_P_/QN -> u_wave_out.g_macro[3].u_fifo.u_macro/wdata_in[45]
   ECO
     SS  setup, all groups                        +58.5 ps  scan_en -> u_ahb.holdoff[2]$_SDFFE_PP1P_/SE
     SS  setup, register to register              +83.5 ps  u_depth.d2_clear[1]$_DFF_P_/QN -> u_depth.g_slice[0].u_slice.d3_word[18]$_DFF_P_/D
     SS  hold into a macro input                  +79.5 ps  u_wave.fifo_write_data[149]$_SDFF_PP0_/QN -> u_wave_out.g_macro[3].u_fifo.u_macro/wdata_in[11]
     SS  setup from a depth read clock (D2)       +95.3 ps  u_depth.g_slice[0].u_slice.u_depth_ram.u_macro/rdata_out[1] -> u_depth.g_slice[0].u_slice.d3_word[18]$_DFF_P_/D
     FF  hold, all groups                          +8.1 ps  rast_depth[66] -> u_input.skid_depth[66]$_DFF_P_/D
     FF  hold, register to register               +10.1 ps  u_wave.fifo_write_data[149]$_SDFF_PP0_/QN -> u_wave_out.g_macro[3].u_fifo.u_macro/wdata_in[11]
     FF  hold into a macro input                  +10.1 ps  u_wave.fifo_write_data[149]$_SDFF_PP0_/QN -> u_wave_out.g_macro[3].u_fifo.u_macro/wdata_in[11]
   1.1 GHz grade
     SS  setup, all groups                        +37.3 ps  wave_credit -> u_wave_out.credit_count[3]$_SDFF_PP0_/D
     SS  setup, register to register              +70.2 ps  u_depth.g_slice[3].u_slice.u_depth_ram.u_macro/rdata_out[2] -> u_depth.g_slice[3].u_slice.d3_word[28]$_DFF_P_/D
     SS  hold into a macro input                  +88.3 ps  u_wave_out.read_pointer[0]$_SDFFE_PP0P_/QN -> u_wave_out.g_macro[3].u_fifo.u_macro/raddr_in[0]
     SS  setup from a depth read clock (D2)       +70.2 ps  u_depth.g_slice[3].u_slice.u_depth_ram.u_macro/rdata_out[2] -> u_depth.g_slice[3].u_slice.d3_word[28]$_DFF_P_/D
     FF  hold, all groups                          +7.9 ps  wave_credit -> u_wave_out.credit_count[1]$_SDFF_PP0_/D
     FF  hold, register to register               +14.1 ps  u_depth.g_slice[2].u_slice.d4_word[28]$_DFF_P_/QN -> u_depth.g_slice[2].u_slice.d3_word[15]$_DFF_P_/SI
     FF  hold into a macro input                  +14.9 ps  u_wave_out.read_pointer[0]$_SDFFE_PP0P_/QN -> u_wave_out.g_macro[3].u_fifo.u_macro/raddr_in[0]
   compact derivative
     SS  setup, all groups                        +56.7 ps  scan_en -> u_ahb.access_address[9]$_DFFE_PP_/SE
     SS  setup, register to register              +95.2 ps  u_regs.g_counter[1].value[1]$_SDFF_PP0_/QN -> u_regs.g_counter[1].value[31]$_SDFF_PP0_/D
     SS  hold into a macro input                  +94.2 ps  u_wave_out.write_pointer[1]$_SDFFE_PP0P_/QN -> u_wave_out.g_macro[0].u_fifo.u_macro/waddr_in[1]
     SS  setup from a depth read clock (D2)      +122.2 ps  u_depth.g_slice[5].u_slice.u_depth_ram.u_macro/rdata_out[35] -> u_depth.g_slice[5].u_slice.d3_word[33]$_DFF_P_/D
     FF  hold, all groups                          +9.2 ps  desc_data[37] -> u_input.g_entry[0].entry_data[37]$_DFF_P_/D
     FF  hold, register to register               +11.0 ps  u_input.skid_depth[56]$_DFF_P_/QN -> u_input.beat_depth[43]$_DFF_P_/SI
     FF  hold into a macro input                  +13.2 ps  u_wave_out.write_pointer[1]$_SDFFE_PP0P_/QN -> u_wave_out.g_macro[0].u_fifo.u_macro/waddr_in[1]
   low-power
     SS  setup, all groups                        +40.3 ps  scan_en -> u_ahb.access_address[1]$_DFFE_PP_/SE
     SS  setup, register to register              +89.6 ps  u_regs.g_counter[0].value[2]$_SDFF_PP0_/QN -> u_regs.g_counter[0].value[31]$_SDFF_PP0_/D
     SS  hold into a macro input                  +68.7 ps  u_wave.tag_read_address[3]$_DFFE_PP_/QN -> u_tagbuf.g_buffer[0].g_half[0].u_tag_ram.u_macro/raddr_in[3]
     SS  setup into a macro gate enable          +222.3 ps  u_depth.g_slice[2].u_slice.d3_pass[1]$_DFF_P_/QN -> u_depth.g_slice[0].u_slice.u_depth_ram.g_write_gate.u_gate.u_icg/ENA
     SS  setup from a depth read clock (D2)      +121.1 ps  u_depth.g_slice[3].u_slice.u_depth_ram.u_macro/rdata_out[13] -> u_depth.g_slice[3].u_slice.d3_word[31]$_DFF_P_/D
     FF  hold, all groups                          +9.2 ps  rast_depth[432] -> u_input.skid_depth[432]$_DFF_P_/D
     FF  hold, register to register               +12.0 ps  u_input.skid_depth[315]$_DFF_P_/QN -> u_input.beat_depth[314]$_DFF_P_/SI
     FF  hold into a macro input                  +16.5 ps  u_wave.fifo_write_data[79]$_SDFF_PP0_/QN -> u_wave_out.g_macro[1].u_fifo.u_macro/wdata_in[33]

On the low-power level every macro has a gated clock pin (the depth macros their write
pins), so its hold into a macro input is also its hold into the gated macros. Against
the sign-off's hold at FF, the query reads the same on the frozen level, 0.7 ps below
on the ECO level, 0.5 ps below on the grade, 0.1 ps above on the derivative and 0.5 ps
below on the low-power level.

Hold into the macros
~~~~~~~~~~~~~~~~~~~~

The five worst hold paths into a macro input at FF and SS, on the low-power level, where
every macro has a gated clock pin, and on the ECO level:

.. code-block:: text

   low-power, FF
         16.5 ps  u_wave.fifo_write_data[79]$_SDFF_PP0_/QN -> u_wave_out.g_macro[1].u_fifo.u_macro/wdata_in[33]
         17.0 ps  u_wave.tag_read_address[3]$_DFFE_PP_/QN -> u_tagbuf.g_buffer[0].g_half[0].u_tag_ram.u_macro/raddr_in[3]
         17.8 ps  u_depth.g_slice[7].u_slice.d3_word[23]$_DFF_P_/QN -> u_depth.g_slice[7].u_slice.u_depth_ram.u_macro/wdata_in[23]
         18.1 ps  u_depth.g_slice[7].u_slice.d3_word[36]$_DFF_P_/QN -> u_depth.g_slice[7].u_slice.u_depth_ram.u_macro/wdata_in[36]
         18.4 ps  u_depth.g_slice[6].u_slice.d3_word[62]$_DFF_P_/QN -> u_depth.g_slice[6].u_slice.u_depth_ram.u_macro/wdata_in[62]
   low-power, SS
         68.7 ps  u_wave.tag_read_address[3]$_DFFE_PP_/QN -> u_tagbuf.g_buffer[0].g_half[0].u_tag_ram.u_macro/raddr_in[3]
         73.4 ps  u_wave.fifo_write_data[79]$_SDFF_PP0_/QN -> u_wave_out.g_macro[1].u_fifo.u_macro/wdata_in[33]
         77.5 ps  u_wave.tag_read_address[3]$_DFFE_PP_/QN -> u_tagbuf.g_buffer[0].g_half[1].u_tag_ram.u_macro/raddr_in[3]
         78.8 ps  u_wave.tag_read_address[0]$_DFFE_PP_/QN -> u_tagbuf.g_buffer[1].g_half[0].u_tag_ram.u_macro/raddr_in[0]
         78.9 ps  u_wave.fifo_write_data[87]$_SDFF_PP0_/QN -> u_wave_out.g_macro[1].u_fifo.u_macro/wdata_in[41]
   ECO, FF
         10.1 ps  u_wave.fifo_write_data[149]$_SDFF_PP0_/QN -> u_wave_out.g_macro[3].u_fifo.u_macro/wdata_in[11]
         13.0 ps  u_wave.fifo_write_data[91]$_SDFF_PP0_/QN -> u_wave_out.g_macro[1].u_fifo.u_macro/wdata_in[45]
         13.0 ps  u_wave.fifo_write_data[148]$_SDFF_PP0_/QN -> u_wave_out.g_macro[3].u_fifo.u_macro/wdata_in[10]
         13.2 ps  u_depth.g_slice[3].u_slice.d3_word[30]$_DFF_P_/QN -> u_depth.g_slice[3].u_slice.u_depth_ram.u_macro/wdata_in[30]
         13.7 ps  u_depth.g_slice[3].u_slice.d3_word[48]$_DFF_P_/QN -> u_depth.g_slice[3].u_slice.u_depth_ram.u_macro/wdata_in[48]
   ECO, SS
         79.5 ps  u_wave.fifo_write_data[149]$_SDFF_PP0_/QN -> u_wave_out.g_macro[3].u_fifo.u_macro/wdata_in[11]
         82.9 ps  u_wave.fifo_write_data[35]$_SDFF_PP0_/QN -> u_wave_out.g_macro[0].u_fifo.u_macro/wdata_in[35]
         84.0 ps  u_wave.fifo_write_data[34]$_SDFF_PP0_/QN -> u_wave_out.g_macro[0].u_fifo.u_macro/wdata_in[34]
         85.7 ps  u_wave.fifo_write_data[21]$_SDFF_PP0_/QN -> u_wave_out.g_macro[0].u_fifo.u_macro/wdata_in[21]
         86.2 ps  u_wave.fifo_write_data[44]$_SDFF_PP0_/QN -> u_wave_out.g_macro[0].u_fifo.u_macro/wdata_in[44]

Worst slews
-----------

``make worst-slews`` read each level's release run (``timing/MODE/CORNER/max_slew.rpt``
and ``max_capacitance.rpt``, held to ``report.json``). The worst slew by margin, func and
shift alike, and the largest clock slew that the clock check read:

.. list-table::
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
     - clock slew
   * - frozen
     - 202.1 of 320 ps (``_42975_/Y``)
     - 129.6 ps
     - 117.1 ps
     - 35.6 ps
   * - ECO
     - 218.5 ps (``_66027_/A``)
     - 140.4 ps
     - 122.2 ps
     - 36.3 ps
   * - 1.1 GHz grade
     - 217.1 ps (``rebuffer2514/Y``)
     - 133.7 ps
     - 14.1 of 227 ps (a table's read data)
     - 33.0 ps
   * - compact derivative
     - 313.4 ps (``hold16565/Y``)
     - 196.4 ps
     - 134.2 ps
     - 37.3 ps
   * - low-power level
     - 195.8 ps (``_42652_/Y``), 39% under the limit
     - 124.7 ps
     - 108.1 ps
     - 36.0 ps

No capacitance is within 11 fF of its 23.04 fF limit, and neither the Liberty nor the
constraints limit fanout.

Slew of the compact derivative's hold buffer
--------------------------------------------

Release 1.2 left one pin of the compact derivative at 313.4 ps of slew against 320 ps at
SS, the output of ``hold16565``, a BUFx2 of regular Vt. Its cause, read from the
derivative's sign-off run (``timing/func/SS/max_slew.rpt``, the routed database and
``parasitics/SS.spef``):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - driver
     - BUFx2_ASAP7_75t_R, fed by an INVx5 whose output slew is 28.7 ps
   * - load
     - eight ``wdata_in`` pins of the tag macro ``u_tagbuf.g_buffer[1].g_half[0]``, 5.0 fF
       each, 40.0 fF in all; bit 5 of the tag is written to all eight byte lanes
   * - wire
     - 7.7 um (5.4 um of M5 along the macro's pin edge), 1.1 fF and about 165 ohm to the
       farthest pin
   * - slew
     - 313.4 ps rising at the driver, 235.2 ps at the macro pins; 196.4 ps at TT
   * - placed by
     - hold repair at global route, whose last pass added 1,094 buffers, with the kit's
       hold buffers banned and BUFx2 the smallest buffer left

The load is 97% pin capacitance, not wire. Hold repair chose the smallest buffer for its
delay and checks no slew margin. A BUFx3 of the same Vt gives 213.7 ps there and keeps
42.1 ps of hold at FF (a timing estimate on the same parasitics, with no new layout). The
low-power level therefore runs ``repair_design -slew_margin 20`` after each hold repair;
the released levels are not rebuilt.

Not run
-------

- The MX trial of any level, and the MY trial of the levels that are placed R0 only.
- A real GPU top: the pin-access tops route M2 to M7 with a buffer on every pin and a
  supply mesh, and the merged-layout DRC reads strips across the block edge.
- The worst-path query's script is that of commit eaf1123, one commit after 825daa4; it
  was copied into the release clone after the runs, and it changes no built file.
