Release 1.2: make release of four levels from a clean checkout
==============================================================

``make release`` ran on a fresh clone of commit 6cc4cef with an empty build folder. It
built the four levels from the RTL (the frozen level, the kit-update ECO, the 1.1 GHz
grade and the compact derivative), wrote their hand-off sets, ran the project's own
checks and pin-access trials of every level (all passed), and then ran the sign-off of
each level with the release bars, one after the other. It took 162 minutes and ended
with exit status 0::

    SIGNOFF PASS silvereye_hsr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS silvereye_hsr_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS silvereye_hsr_1100: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS silvereye_hsr_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff/pending`` was empty and ``tb/`` equalled the locked copy (the lock check passed
in all four runs). Each run's record check passed all 18 of its items, its 16 figures
within their bounds of ``runs/signoff.csv``. The synthesized netlists of the frozen level
and the grade, and the final DEFs of the frozen, ECO and grade levels, are byte for byte
those of release 1.1 (``cmp``), and the derivative's final DEF is that of its run
compact-2.

.. list-table::
   :header-rows: 1

   * - Level
     - Fault trials of the own checks
     - The checks printed
   * - frozen
     - 6
     - each its string (``chains could not be traced``, ``BENCH FAIL``,
       ``FAIL  equivalence``, ``FAIL  slvt_share``, ``FAIL macro_orientation``, the
       model's ``desc_valid`` arc)
   * - ECO
     - 2
     - ``FAIL  banned_cells``, ``FAIL  macros``
   * - 1.1 GHz grade
     - 6
     - the grade's five as in release 1.1, and ``FAIL  patch equivalence`` on a patch
       that drops the send from the credit count
   * - compact derivative
     - 5
     - ``chains could not be traced``, ``FAIL  equivalence``, ``FAIL
       start_utilization`` on a start layout with the released core, ``FAIL
       macro_orientation``, the model's ``desc_valid`` arc

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
     - 1.1 GHz grade
     - Compact derivative
   * - clock period
     - 1,000 ps
     - 1,000 ps
     - 909.1 ps
     - 1,000 ps
   * - setup slack at SS
     - +65.5 ps
     - +56.4 ps
     - +37.6 ps
     - +55.6 ps
   * - hold slack, worst of SS and FF
     - +7.0 ps
     - +8.8 ps
     - +8.4 ps
     - +9.1 ps
   * - port-register skew on ``clk`` at SS
     - 44.8 ps of 50
     - 46.5 ps of 50
     - 23.3 ps of 45.5
     - 21.1 ps of 50
   * - die
     - 22,641.5 um2
     - 22,641.5 um2
     - 22,641.5 um2
     - 19,947.0 um2
   * - power on the workload
     - 167.2 mW
     - 167.9 mW
     - 178.6 mW
     - 168.4 mW
   * - worst static IR drop
     - 0.90%
     - 0.90%
     - 0.95%
     - 0.86%

Own checks and pin access
-------------------------

The own checks of every level passed in the run: scan shift, four-state, equivalence
with the RTL, the target script, the floorplan check, the level checks, the timing
models (within 2 ps), and for the grade the proof of its patched RTL against ``rtl/``.
The pin-access trials ran on the new hand-off abstracts, written without growth:

.. list-table::
   :header-rows: 1

   * - Trial
     - Routed nets
     - Router violations
     - Pins off the top's tracks
     - Supply straps off the top's mesh
   * - frozen, ECO and grade at R0
     - 904 of 904 each
     - 0 each
     - 0 each
     - not judged (the released straps miss it by design)
   * - compact derivative at R0
     - 904 of 904
     - 0
     - 0
     - 0 of 31
   * - compact derivative at MY
     - 904 of 904
     - 0
     - 0
     - 0 of 31, judged

The merged-layout DRC of these tops (``make pin-access-drc``, added after 6cc4cef) is
not part of the run; its results are in ``runs/pin-access.rst``.

Worst paths
-----------

``make worst-paths`` and its ECO, grade and derivative forms ran on the release build,
on the parasitics that each level's release run extracted, with the query of commit
f1610ad (which adds the register-to-register hold list to the query of 6cc4cef). The
figures agree with the sign-off's within 0.7 ps (``runs/hold-correlation.rst``).

Frozen
~~~~~~

Setup at SS from a ``clk`` register to a ``clk`` register, and hold at FF over all path
groups and from a ``clk`` register to a ``clk`` register (slack, start and end):

.. code-block:: text

   setup, SS, register to register
         90.7 ps  u_depth.d2_clear[1]$_DFF_P_/QN -> u_depth.g_slice[2].u_slice.d3_word[63]$_DFF_P_/D
         92.7 ps  u_regs.g_counter[4].value[0]$_SDFF_PP0_/QN -> u_regs.g_counter[4].value[31]$_SDFF_PP0_/D
         96.2 ps  u_regs.g_counter[2].value[1]$_SDFF_PP0_/QN -> u_regs.g_counter[2].value[31]$_SDFF_PP0_/D
         96.6 ps  u_depth.d2_clear[1]$_DFF_P_/QN -> u_depth.g_slice[2].u_slice.d3_word[33]$_DFF_P_/D
         97.2 ps  u_regs.g_counter[1].value[0]$_SDFF_PP0_/QN -> u_regs.g_counter[1].value[31]$_SDFF_PP0_/D
   hold, FF, every path group
          7.0 ps  desc_data[16] -> u_input.g_entry[1].entry_data[16]$_DFF_P_/D
          7.9 ps  desc_data[16] -> u_input.g_entry[3].entry_data[16]$_DFF_P_/D
          8.2 ps  desc_data[16] -> u_input.g_entry[2].entry_data[16]$_DFF_P_/D
          8.5 ps  desc_data[16] -> u_input.g_entry[0].entry_data[16]$_DFF_P_/D
         12.1 ps  rast_depth[334] -> u_input.skid_depth[334]$_DFF_P_/D
   hold, FF, register to register
         13.8 ps  u_wave_out.wave_data[162]$_SDFF_PP0_/QN -> u_wave_out.wave_data[172]$_SDFF_PP0_/SI
         14.2 ps  u_wave_out.wave_data[68]$_SDFF_PP0_/QN -> u_wave_out.wave_data[80]$_SDFF_PP0_/SI
         14.4 ps  u_wave_out.wave_data[13]$_SDFF_PP0_/QN -> u_wave_out.wave_data[25]$_SDFF_PP0_/SI
         14.5 ps  u_wave.g_queue[3].u_queue.slot_entry[6][11]$_DFFE_PP_/QN -> u_wave.g_queue[3].u_queue.slot_entry[6][9]$_DFFE_PP_/SI
         14.6 ps  u_wave_out.wave_data[18]$_SDFF_PP0_/QN -> u_wave_out.wave_data[31]$_SDFF_PP0_/SI

ECO
~~~

Setup at SS from a ``clk`` register to a ``clk`` register, and hold at FF over all path
groups and from a ``clk`` register to a ``clk`` register (slack, start and end):

.. code-block:: text

   setup, SS, register to register
         83.5 ps  u_depth.d2_clear[1]$_DFF_P_/QN -> u_depth.g_slice[0].u_slice.d3_word[18]$_DFF_P_/D
         84.5 ps  u_depth.d2_clear[1]$_DFF_P_/QN -> u_depth.g_slice[2].u_slice.d3_word[63]$_DFF_P_/D
         86.0 ps  u_depth.d2_clear[1]$_DFF_P_/QN -> u_depth.g_slice[0].u_slice.d3_word[6]$_DFF_P_/D
         86.2 ps  u_depth.d2_clear[1]$_DFF_P_/QN -> u_depth.g_slice[0].u_slice.d3_word[4]$_DFF_P_/D
         86.2 ps  u_depth.d2_clear[1]$_DFF_P_/QN -> u_depth.g_slice[0].u_slice.d3_word[17]$_DFF_P_/D
   hold, FF, every path group
          8.1 ps  rast_depth[66] -> u_input.skid_depth[66]$_DFF_P_/D
          8.7 ps  rast_depth[495] -> u_input.skid_depth[495]$_DFF_P_/D
          9.8 ps  rast_depth[470] -> u_input.beat_depth[470]$_DFF_P_/D
         10.1 ps  u_wave.fifo_write_data[149]$_SDFF_PP0_/QN -> u_wave_out.g_macro[3].u_fifo.u_macro/wdata_in[11]
         10.1 ps  rast_depth[371] -> u_input.beat_depth[371]$_DFF_P_/D
   hold, FF, register to register
         10.1 ps  u_wave.fifo_write_data[149]$_SDFF_PP0_/QN -> u_wave_out.g_macro[3].u_fifo.u_macro/wdata_in[11]
         11.5 ps  u_depth.g_slice[6].u_slice.d4_word[0]$_DFF_P_/QN -> u_depth.g_slice[6].u_slice.d3_word[15]$_DFF_P_/SI
         12.2 ps  u_input.g_entry[0].entry_data[32]$_DFF_P_/QN -> u_input.g_entry[1].entry_data[29]$_DFF_P_/SI
         12.2 ps  u_wave.g_queue[6].u_queue.held_mask[0][0]$_DFFE_PP_/QN -> u_wave.u_window.entry_descriptor_valid[4]$_SDFFE_PP0P_/SI
         12.4 ps  u_input.g_entry[3].entry_data[40]$_DFF_P_/QN -> u_input.g_entry[1].entry_data[40]$_DFF_P_/SI

1.1 GHz grade
~~~~~~~~~~~~~

Setup at SS from a ``clk`` register to a ``clk`` register, and hold at FF over all path
groups and from a ``clk`` register to a ``clk`` register (slack, start and end):

.. code-block:: text

   setup, SS, register to register
         70.2 ps  u_depth.g_slice[3].u_slice.u_depth_ram.u_macro/rdata_out[2] -> u_depth.g_slice[3].u_slice.d3_word[28]$_DFF_P_/D
         70.7 ps  u_depth.g_slice[0].u_slice.u_depth_ram.u_macro/rdata_out[37] -> u_depth.g_slice[0].u_slice.d3_word[48]$_DFF_P_/D
         71.4 ps  u_depth.g_slice[0].u_slice.u_depth_ram.u_macro/rdata_out[37] -> u_depth.g_slice[0].u_slice.d3_word[49]$_DFF_P_/D
         71.7 ps  u_depth.g_slice[3].u_slice.u_depth_ram.u_macro/rdata_out[2] -> u_depth.g_slice[3].u_slice.d3_word[23]$_DFF_P_/D
         72.2 ps  u_depth.g_slice[3].u_slice.u_depth_ram.u_macro/rdata_out[2] -> u_depth.g_slice[3].u_slice.d3_word[24]$_DFF_P_/D
   hold, FF, every path group
          7.9 ps  wave_credit -> u_wave_out.credit_count[1]$_SDFF_PP0_/D
         14.1 ps  wave_credit -> u_wave_out.credit_count[0]$_SDFF_PP0_/D
         14.1 ps  u_depth.g_slice[2].u_slice.d4_word[28]$_DFF_P_/QN -> u_depth.g_slice[2].u_slice.d3_word[15]$_DFF_P_/SI
         14.5 ps  u_depth.g_slice[2].u_slice.d4_word[44]$_DFF_P_/QN -> u_depth.g_slice[2].u_slice.d3_word[47]$_DFF_P_/SI
         14.6 ps  u_regs.access_read_data[12]$_DFFE_PP_/QN -> u_regs.g_counter[0].value[22]$_SDFF_PP0_/SI
   hold, FF, register to register
         14.1 ps  u_depth.g_slice[2].u_slice.d4_word[28]$_DFF_P_/QN -> u_depth.g_slice[2].u_slice.d3_word[15]$_DFF_P_/SI
         14.5 ps  u_depth.g_slice[2].u_slice.d4_word[44]$_DFF_P_/QN -> u_depth.g_slice[2].u_slice.d3_word[47]$_DFF_P_/SI
         14.6 ps  u_regs.access_read_data[12]$_DFFE_PP_/QN -> u_regs.g_counter[0].value[22]$_SDFF_PP0_/SI
         14.6 ps  u_wave.fifo_write_data[18]$_SDFF_PP0_/QN -> u_wave_out.wave_data[34]$_SDFF_PP0_/SI
         14.7 ps  u_input.g_entry[0].entry_data[41]$_DFF_P_/QN -> u_input.g_entry[1].entry_data[41]$_DFF_P_/SI

Compact derivative
~~~~~~~~~~~~~~~~~~

Setup at SS from a ``clk`` register to a ``clk`` register, and hold at FF over all path
groups and from a ``clk`` register to a ``clk`` register (slack, start and end):

.. code-block:: text

   setup, SS, register to register
         95.2 ps  u_regs.g_counter[1].value[1]$_SDFF_PP0_/QN -> u_regs.g_counter[1].value[31]$_SDFF_PP0_/D
         99.4 ps  u_regs.g_counter[4].value[0]$_SDFF_PP0_/QN -> u_regs.g_counter[4].value[31]$_SDFF_PP0_/D
        101.4 ps  u_regs.g_counter[0].value[0]$_SDFF_PP0_/QN -> u_regs.g_counter[0].value[31]$_SDFF_PP0_/D
        105.8 ps  u_regs.g_counter[4].value[0]$_SDFF_PP0_/QN -> u_regs.g_counter[4].value[30]$_SDFF_PP0_/D
        113.0 ps  u_depth.d2_clear[6]$_DFF_P_/QN -> u_depth.g_slice[5].u_slice.d3_word[33]$_DFF_P_/D
   hold, FF, every path group
          9.2 ps  desc_data[37] -> u_input.g_entry[0].entry_data[37]$_DFF_P_/D
          9.9 ps  desc_data[37] -> u_input.g_entry[1].entry_data[37]$_DFF_P_/D
         10.9 ps  desc_data[37] -> u_input.g_entry[2].entry_data[37]$_DFF_P_/D
         11.0 ps  u_input.skid_depth[56]$_DFF_P_/QN -> u_input.beat_depth[43]$_DFF_P_/SI
         11.1 ps  desc_data[57] -> u_input.g_entry[0].entry_data[57]$_DFF_P_/D
   hold, FF, register to register
         11.0 ps  u_input.skid_depth[56]$_DFF_P_/QN -> u_input.beat_depth[43]$_DFF_P_/SI
         12.0 ps  u_input.g_entry[3].entry_data[29]$_DFF_P_/QN -> u_depth.g_slice[7].u_slice.d4_word[27]$_DFF_P_/SI
         12.2 ps  u_input.skid_depth[62]$_DFF_P_/QN -> u_input.beat_depth[38]$_DFF_P_/SI
         12.3 ps  u_depth.g_slice[0].u_slice.d4_word[28]$_DFF_P_/QN -> u_depth.g_slice[0].u_slice.d3_word[59]$_DFF_P_/SI
         12.6 ps  u_input.g_entry[1].entry_data[47]$_DFF_P_/QN -> u_input.g_entry[0].entry_data[47]$_DFF_P_/SI

