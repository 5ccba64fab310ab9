Release 1.1: make release from a clean checkout, and the grade's release run after one fix
==========================================================================================

``make release`` ran on a fresh clone of commit d14575c with an empty build folder. It
built the three levels from the RTL, wrote their hand-off sets, ran the project's own
checks of every level (all passed), and then ran the sign-off of each level with the
release bars. It took 126 minutes and ended with exit status 2::

    SIGNOFF PASS silvereye_hsr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS silvereye_hsr_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF FAIL silvereye_hsr_1100 (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

The grade failed on one fault trial only, and in its build step: the trial
``grade_scan_open_link`` built its netlist with ``make grade-build/...``, and make's
``grade-%`` rule does not match a target that has a folder, because a pattern without a
slash is matched against the target's file name alone. Commit 2986ccb changes that
trial's build command to ``make LEVEL=1100 build/...`` and nothing else. The grade's
sign-off was then run again with the release bars, on the same build folder and the
checkout of 2986ccb, in 35 minutes::

    SIGNOFF PASS silvereye_hsr_1100: 31 passed; not applicable: antenna, rebuilt, levels

The configurations of the frozen and ECO levels, and every file that the build reads,
are the same at d14575c and 2986ccb, so their two verdicts above stand for 2986ccb. A
single ``make release`` of 2986ccb from a clean checkout has not been run.

In both runs ``signoff/pending`` was empty and ``tb/`` equalled the locked copy. The
frozen and ECO levels compared 18 of 18 figures with ``runs/signoff.csv`` and came out
exactly as release 1.0 recorded them; their synthesized netlists and final DEFs are
byte for byte those of release 1.0. The grade compared 18 of 18 figures with the record
that its whole run of commit e747971's layout wrote, and its final DEF is byte for byte
that layout's.

.. list-table::
   :header-rows: 1

   * - Level
     - Fault
     - The check printed
   * - frozen
     - ``scan_open_link``, ``four_state_reset_lost``, ``equivalence_swapped_gate``,
       ``targets_slvt_heavy``, ``floorplan_turned_macro``, ``model_edited_arc``
     - each its string, as in release 1.0 (6 of 6)
   * - ECO
     - ``eco_moved_macro``, ``eco_banned_inverter``
     - ``FAIL  macros``, ``FAIL  banned_cells`` (2 of 2)
   * - grade
     - ``grade_four_state_reset_lost``
     - ``BENCH FAIL``
   * - grade
     - ``grade_model_edited_arc``
     - ``FAIL  ss: rast_*, desc_* inputs: clk setup: desc_valid rise``
   * - grade
     - ``grade_targets_slvt_heavy``
     - ``FAIL  slvt_share``
   * - grade
     - ``grade_floorplan_turned_macro``
     - ``FAIL macro_orientation``
   * - grade
     - ``grade_scan_open_link``
     - ``chains could not be traced`` (in the second run; in the first, the build step failed)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen level
     - ECO level
     - 1.1 GHz grade
   * - clock period
     - 1,000 ps
     - 1,000 ps
     - 909.1 ps
   * - setup slack at SS, TT, FF
     - +65.5, +156.1, +195.8 ps
     - +56.4, +157.8, +196.7 ps
     - +37.6, +95.3, +120.8 ps
   * - hold slack at SS, FF
     - +19.6, +7.0 ps
     - +33.3, +8.8 ps
     - +28.0, +8.4 ps
   * - port-register skew on ``clk`` at SS, 9,729 registers
     - 44.8 ps, bound 50 ps
     - 46.5 ps, bound 50 ps
     - 23.3 ps, bound 45.5 ps
   * - placed cells, cell area
     - 50,733, 7,438 um2
     - 50,129, 7,605 um2
     - 49,733, 7,622 um2
   * - die
     - 184.30 x 122.85 um, 22,641.5 um2
     - the same
     - the same
   * - power on the workload
     - 167.2 mW
     - 167.9 mW
     - 178.6 mW
   * - worst static IR drop
     - 0.90%
     - 0.90%
     - 0.95%
   * - coverage of lines and branches
     - 98.7%, 98.7%
     - the same RTL
     - 98.7%, 98.4%
   * - mutants caught, all and control
     - 96.7%, 95.0%
     - the same RTL
     - 96.7%, 95.0%

Worst paths
-----------

``make worst-paths``, ``make eco-worst-paths`` and ``make grade-worst-paths`` list, on
the extraction of each level's whole sign-off run, the five worst setup paths at SS in
each path group, the five worst setup paths from a ``clk`` register to a ``clk`` register
at SS, and the five worst hold paths at FF in each path group, one path an endpoint.
The frozen and ECO lists are from the release build; the grade's from the build of
e747971, whose final DEF is the release build's. The query runs in the layout tool and
reads hold below the sign-off's own FF run, by 0.9 ps on the frozen level (6.1 against
7.0 ps) and by 3.2 ps on the grade (5.2 against 8.4 ps); the cause was not looked into.

Frozen level::

    corner ss, database build/silvereye_hsr/final/final.odb, parasitics build/signoff/silvereye_hsr/parasitics/SS.spef
    worst setup, five in each path group, one path an endpoint
          65.0 ps  scan_en -> u_ahb.holdoff[2]$_SDFFE_PP1P_/SE
          65.0 ps  scan_en -> u_ahb.u_core_active_sync.first_stage$_DFF_P_/SE
          65.0 ps  scan_en -> u_ahb.holdoff[0]$_SDFFE_PP0P_/SE
          65.1 ps  scan_en -> u_ahb.holdoff[1]$_SDFFE_PP0P_/SE
          65.1 ps  scan_en -> u_ahb.access_request$_SDFFE_PP0P_/SE
          67.1 ps  scan_en -> u_input.u_skid_gate.u_icg/SE
          67.7 ps  scan_en -> u_input.u_d0_gate.u_icg/SE
          69.2 ps  scan_en -> u_depth.g_slice[0].u_slice.u_d1_gate.u_icg/SE
          69.5 ps  scan_en -> u_depth.u_d1_gate.u_icg/SE
          76.4 ps  scan_en -> u_depth.g_slice[0].u_slice.u_d2_gate.u_icg/SE
         733.8 ps  ahb_hsize[2] -> u_ahb.holdoff[1]$_SDFFE_PP0P_/D
         782.7 ps  ahb_hsize[2] -> u_ahb.u_address_gate.u_icg/ENA
         796.2 ps  ahb_hsize[2] -> u_ahb.access_address[9]$_DFFE_PP_/D
         798.0 ps  ahb_hsize[2] -> u_ahb.access_address[8]$_DFFE_PP_/D
         798.0 ps  ahb_hsize[2] -> u_ahb.access_address[7]$_DFFE_PP_/D
    worst setup from a clk register to a clk register, one path an endpoint
          89.7 ps  u_depth.d2_clear[1]$_DFF_P_/QN -> u_depth.g_slice[2].u_slice.d3_word[63]$_DFF_P_/D
          92.5 ps  u_regs.g_counter[4].value[0]$_SDFF_PP0_/QN -> u_regs.g_counter[4].value[31]$_SDFF_PP0_/D
          95.7 ps  u_depth.d2_clear[1]$_DFF_P_/QN -> u_depth.g_slice[2].u_slice.d3_word[33]$_DFF_P_/D
          96.2 ps  u_regs.g_counter[2].value[1]$_SDFF_PP0_/QN -> u_regs.g_counter[2].value[31]$_SDFF_PP0_/D
          97.1 ps  u_depth.d2_clear[1]$_DFF_P_/QN -> u_depth.g_slice[2].u_slice.d3_word[61]$_DFF_P_/D
    corner ff, database build/silvereye_hsr/final/final.odb, parasitics build/signoff/silvereye_hsr/parasitics/FF.spef
    worst hold, five in each path group, one path an endpoint
           6.1 ps  desc_data[16] -> u_input.g_entry[1].entry_data[16]$_DFF_P_/D
           7.0 ps  desc_data[16] -> u_input.g_entry[3].entry_data[16]$_DFF_P_/D
           7.3 ps  desc_data[16] -> u_input.g_entry[2].entry_data[16]$_DFF_P_/D
           7.6 ps  desc_data[16] -> u_input.g_entry[0].entry_data[16]$_DFF_P_/D
          11.2 ps  rast_depth[334] -> u_input.skid_depth[334]$_DFF_P_/D
          13.5 ps  ahb_hwdata[27] -> u_ahb.access_write_data[27]$_DFFE_PP_/D
          13.9 ps  ahb_hwdata[12] -> u_ahb.access_write_data[12]$_DFFE_PP_/D
          14.1 ps  ahb_hwdata[2] -> u_ahb.access_write_data[2]$_DFFE_PP_/D
          14.4 ps  ahb_hwdata[31] -> u_ahb.access_write_data[31]$_DFFE_PP_/D
          14.7 ps  ahb_hwdata[8] -> u_ahb.access_write_data[8]$_DFFE_PP_/D

ECO level::

    corner ss, database build/silvereye_hsr_eco/final/final.odb, parasitics build/signoff/silvereye_hsr_eco/parasitics/SS.spef
    worst setup, five in each path group, one path an endpoint
          55.6 ps  scan_en -> u_ahb.holdoff[2]$_SDFFE_PP1P_/SE
          55.7 ps  scan_en -> u_ahb.u_core_active_sync.first_stage$_DFF_P_/SE
          55.7 ps  scan_en -> u_ahb.holdoff[0]$_SDFFE_PP0P_/SE
          55.7 ps  scan_en -> u_ahb.holdoff[1]$_SDFFE_PP0P_/SE
          55.7 ps  scan_en -> u_ahb.access_request$_SDFFE_PP0P_/SE
          60.6 ps  scan_en -> u_input.u_skid_gate.u_icg/SE
          61.4 ps  scan_en -> u_input.u_d0_gate.u_icg/SE
          63.6 ps  scan_en -> u_depth.g_slice[0].u_slice.u_d1_gate.u_icg/SE
          64.3 ps  scan_en -> u_depth.u_d1_gate.u_icg/SE
          70.8 ps  scan_en -> u_depth.g_slice[2].u_slice.u_d1_gate.u_icg/SE
         732.6 ps  ahb_hsize[2] -> u_ahb.holdoff[1]$_SDFFE_PP0P_/D
         782.0 ps  ahb_hsize[2] -> u_ahb.u_address_gate.u_icg/ENA
         797.4 ps  ahb_hsize[2] -> u_ahb.access_write$_DFFE_PP_/D
         805.0 ps  ahb_hsize[2] -> u_ahb.access_address[2]$_DFFE_PP_/D
         805.6 ps  ahb_hsize[2] -> u_ahb.access_address[1]$_DFFE_PP_/D
    worst setup from a clk register to a clk register, one path an endpoint
          81.7 ps  u_depth.d2_clear[1]$_DFF_P_/QN -> u_depth.g_slice[0].u_slice.d3_word[18]$_DFF_P_/D
          83.6 ps  u_depth.d2_clear[1]$_DFF_P_/QN -> u_depth.g_slice[2].u_slice.d3_word[63]$_DFF_P_/D
          84.3 ps  u_depth.d2_clear[1]$_DFF_P_/QN -> u_depth.g_slice[0].u_slice.d3_word[6]$_DFF_P_/D
          84.5 ps  u_depth.d2_clear[1]$_DFF_P_/QN -> u_depth.g_slice[0].u_slice.d3_word[4]$_DFF_P_/D
          84.5 ps  u_depth.d2_clear[1]$_DFF_P_/QN -> u_depth.g_slice[0].u_slice.d3_word[17]$_DFF_P_/D
    corner ff, database build/silvereye_hsr_eco/final/final.odb, parasitics build/signoff/silvereye_hsr_eco/parasitics/FF.spef
    worst hold, five in each path group, one path an endpoint
           7.1 ps  rast_depth[66] -> u_input.skid_depth[66]$_DFF_P_/D
           7.6 ps  rast_depth[495] -> u_input.skid_depth[495]$_DFF_P_/D
           8.7 ps  rast_depth[470] -> u_input.beat_depth[470]$_DFF_P_/D
           9.0 ps  rast_depth[371] -> u_input.beat_depth[371]$_DFF_P_/D
           9.1 ps  rast_tag[4] -> u_input.beat_tag[4]$_DFF_P_/D
          11.9 ps  ahb_hwdata[28] -> u_ahb.access_write_data[28]$_DFFE_PP_/D
          12.2 ps  ahb_hwdata[13] -> u_ahb.access_write_data[13]$_DFFE_PP_/D
          12.6 ps  ahb_hwdata[16] -> u_ahb.access_write_data[16]$_DFFE_PP_/D
          12.8 ps  ahb_hwdata[18] -> u_ahb.access_write_data[18]$_DFFE_PP_/D
          12.8 ps  ahb_hwdata[11] -> u_ahb.access_write_data[11]$_DFFE_PP_/D

1.1 GHz grade::

    corner ss, database build/silvereye_hsr_1100/final/final.odb, parasitics build/signoff/silvereye_hsr_1100/parasitics/SS.spef
    worst setup, five in each path group, one path an endpoint
          40.8 ps  wave_credit -> u_wave_out.credit_count[3]$_SDFF_PP0_/D
          44.1 ps  wave_credit -> u_wave_out.credit_count[5]$_SDFF_PP0_/D
          46.7 ps  wave_credit -> u_wave_out.credit_count[2]$_SDFF_PP0_/D
          51.2 ps  u_wave_out.wave_data[171]$_SDFF_PP0_/QN -> wave_data[171]
          53.5 ps  wave_credit -> u_wave_out.credit_count[0]$_SDFF_PP0_/D
          54.0 ps  scan_en -> u_ahb.ahb_hrdata[14]$_SDFFE_PP0P_/SE
          54.0 ps  scan_en -> u_ahb.ahb_hrdata[13]$_SDFFE_PP0P_/SE
          54.3 ps  scan_en -> u_ahb.ahb_hrdata[15]$_SDFFE_PP0P_/SE
          54.3 ps  scan_en -> u_ahb.ahb_hrdata[12]$_SDFFE_PP0P_/SE
          54.4 ps  scan_en -> u_ahb.ahb_hrdata[24]$_SDFFE_PP0P_/SE
         736.5 ps  ahb_hsize[2] -> u_ahb.holdoff[1]$_SDFFE_PP0P_/D
         794.4 ps  ahb_hsize[2] -> u_ahb.access_address[9]$_DFFE_PP_/D
         794.9 ps  ahb_hsize[2] -> u_ahb.access_address[8]$_DFFE_PP_/D
         798.7 ps  ahb_hsize[2] -> u_ahb.access_address[7]$_DFFE_PP_/D
         798.8 ps  ahb_hsize[2] -> u_ahb.access_address[6]$_DFFE_PP_/D
    worst setup from a clk register to a clk register, one path an endpoint
          65.3 ps  u_depth.g_slice[3].u_slice.u_depth_ram.u_macro/rdata_out[2] -> u_depth.g_slice[3].u_slice.d3_word[28]$_DFF_P_/D
          66.8 ps  u_depth.g_slice[3].u_slice.u_depth_ram.u_macro/rdata_out[2] -> u_depth.g_slice[3].u_slice.d3_word[23]$_DFF_P_/D
          67.2 ps  u_depth.g_slice[3].u_slice.u_depth_ram.u_macro/rdata_out[2] -> u_depth.g_slice[3].u_slice.d3_word[24]$_DFF_P_/D
          67.5 ps  u_depth.g_slice[3].u_slice.u_depth_ram.u_macro/rdata_out[2] -> u_depth.g_slice[3].u_slice.d3_word[22]$_DFF_P_/D
          67.6 ps  u_depth.g_slice[3].u_slice.u_depth_ram.u_macro/rdata_out[2] -> u_depth.g_slice[3].u_slice.d3_word[29]$_DFF_P_/D
    corner ff, database build/silvereye_hsr_1100/final/final.odb, parasitics build/signoff/silvereye_hsr_1100/parasitics/FF.spef
    worst hold, five in each path group, one path an endpoint
           5.2 ps  wave_credit -> u_wave_out.credit_count[1]$_SDFF_PP0_/D
          10.6 ps  wave_credit -> u_wave_out.credit_count[5]$_SDFF_PP0_/D
          11.3 ps  wave_credit -> u_wave_out.credit_count[0]$_SDFF_PP0_/D
          12.7 ps  rast_depth[65] -> u_input.skid_depth[65]$_DFF_P_/D
          12.8 ps  rast_depth[337] -> u_input.skid_depth[337]$_DFF_P_/D
          15.0 ps  ahb_hwdata[14] -> u_ahb.access_write_data[14]$_DFFE_PP_/D
          15.8 ps  ahb_hwdata[15] -> u_ahb.access_write_data[15]$_DFFE_PP_/D
          15.9 ps  ahb_hwdata[31] -> u_ahb.access_write_data[31]$_DFFE_PP_/D
          16.2 ps  ahb_hwdata[7] -> u_ahb.access_write_data[7]$_DFFE_PP_/D
          16.4 ps  ahb_hwdata[9] -> u_ahb.access_write_data[9]$_DFFE_PP_/D

The worst setup paths of every level start at ``scan_en``, which has half a period
outside and reaches the AHB slave's flops and the clock gates. The logic's own margin is
in the register-to-register lists: +89.7 ps on the frozen level, +81.7 ps on the ECO
level and +65.3 ps on the grade, at their own periods.
