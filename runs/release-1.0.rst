Release 1.0: make release from a clean checkout
===============================================

``make release`` ran on a fresh clone of commit 3d32fff with an empty build folder.
It built both levels from the RTL and wrote their hand-off views, ran the project's
own checks, and then ran the sign-off of each level with the release bars. It took
57 minutes and ended with exit status 0::

    SIGNOFF PASS silvereye_hsr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS silvereye_hsr_eco: 31 passed; not applicable: antenna, rebuilt, levels

``signoff/pending`` was empty. Both runs compared their figures with
``runs/signoff.csv`` (18 of 18 items each), and the figures came out exactly as
signoff-6 and eco-6 recorded them, so the layout is that of the earlier runs. Every
fault trial of the own checks ran, the three that run only at a release included,
and every one caught its bad input:

.. list-table::
   :header-rows: 1

   * - Level
     - Fault
     - The check printed
   * - frozen
     - ``scan_open_link``
     - ``chains could not be traced``
   * - frozen
     - ``four_state_reset_lost``
     - ``BENCH FAIL``
   * - frozen
     - ``equivalence_swapped_gate``
     - ``FAIL  equivalence``
   * - frozen
     - ``targets_slvt_heavy``
     - ``FAIL  slvt_share``
   * - frozen
     - ``floorplan_turned_macro``
     - ``FAIL macro_orientation``
   * - frozen
     - ``model_edited_arc``
     - ``FAIL  ss: rast_*, desc_* inputs: clk setup: desc_valid rise``
   * - ECO
     - ``eco_moved_macro``
     - ``FAIL  macros``
   * - ECO
     - ``eco_banned_inverter``
     - ``FAIL  banned_cells``

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen level
     - ECO level
   * - setup slack at SS, TT, FF
     - +65.5, +156.1, +195.8 ps
     - +56.4, +157.8, +196.7 ps
   * - hold slack at SS, FF
     - +19.6, +7.0 ps
     - +33.3, +8.8 ps
   * - port-register skew on ``clk`` at SS (bound 50 ps)
     - 44.8 ps over 9,729 registers
     - 46.5 ps over 9,729 registers
   * - placed cells, cell area
     - 50,733, 7,438 um2
     - 50,129, 7,605 um2
   * - die
     - 184.30 x 122.85 um, 22,641.5 um2 (goal at most 22,650)
     - the same
   * - power on the workload at TT
     - 167.2 mW
     - 167.9 mW
   * - static IR drop, VDD and VSS
     - 0.90%, 0.86%
     - 0.85%, 0.90%
   * - coverage of lines and branches
     - 98.7%, 98.7%
     - the same
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - the same

The surviving mutants are 10 and 97, as before (``runs/mutants.rst``).

Worst paths
-----------

The five worst setup paths at SS, in ``func``, all start at ``scan_en``, which is
timed against ``clk`` with half the period outside. The five worst hold paths at FF
start at the rasterizer and descriptor inputs, with zero delay outside.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Start
     - End
     - Slack
   * - frozen
     - setup, SS
     - ``scan_en``
     - ``u_ahb.holdoff[2]``
     - +65.5 ps
   * - frozen
     - setup, SS
     - ``scan_en``
     - ``u_ahb.u_core_active_sync.first_stage``
     - +65.5 ps
   * - frozen
     - setup, SS
     - ``scan_en``
     - ``u_ahb.holdoff[0]``
     - +65.5 ps
   * - frozen
     - setup, SS
     - ``scan_en``
     - ``u_ahb.holdoff[1]``
     - +65.6 ps
   * - frozen
     - setup, SS
     - ``scan_en``
     - ``u_ahb.access_request``
     - +65.6 ps
   * - frozen
     - hold, FF
     - ``desc_data[16]``
     - ``u_input.g_entry[1].entry_data[16]``
     - +7.0 ps
   * - frozen
     - hold, FF
     - ``desc_data[16]``
     - ``u_input.g_entry[3].entry_data[16]``
     - +8.0 ps
   * - frozen
     - hold, FF
     - ``desc_data[16]``
     - ``u_input.g_entry[2].entry_data[16]``
     - +8.3 ps
   * - frozen
     - hold, FF
     - ``desc_data[16]``
     - ``u_input.g_entry[0].entry_data[16]``
     - +8.5 ps
   * - frozen
     - hold, FF
     - ``rast_depth[334]``
     - ``u_input.skid_depth[334]``
     - +12.2 ps
   * - ECO
     - setup, SS
     - ``scan_en``
     - ``u_ahb.holdoff[2]``
     - +56.4 ps
   * - ECO
     - setup, SS
     - ``scan_en``
     - ``u_ahb.u_core_active_sync.first_stage``
     - +56.4 ps
   * - ECO
     - setup, SS
     - ``scan_en``
     - ``u_ahb.holdoff[0]``
     - +56.4 ps
   * - ECO
     - setup, SS
     - ``scan_en``
     - ``u_ahb.holdoff[1]``
     - +56.4 ps
   * - ECO
     - setup, SS
     - ``scan_en``
     - ``u_ahb.access_request``
     - +56.5 ps
   * - ECO
     - hold, FF
     - ``rast_depth[66]``
     - ``u_input.skid_depth[66]``
     - +8.8 ps
   * - ECO
     - hold, FF
     - ``rast_depth[495]``
     - ``u_input.skid_depth[495]``
     - +9.4 ps
   * - ECO
     - hold, FF
     - ``u_wave.fifo_write_data[149]``
     - ``u_wave_out.g_macro[3].u_fifo.u_macro``
     - +10.1 ps
   * - ECO
     - hold, FF
     - ``rast_depth[470]``
     - ``u_input.beat_depth[470]``
     - +10.4 ps
   * - ECO
     - hold, FF
     - ``rast_depth[371]``
     - ``u_input.beat_depth[371]``
     - +10.8 ps

Report excerpts
---------------

The frozen level's run::

    PASS  slack        36 of 36 items passed, 348 s
    PASS  clocks       16 of 16 items passed, 1286 s
    PASS  drc          3 of 3 items passed, 812 s
            note: the deck ran on 50 of the die's 247 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 947 s
    PASS  faults       6 of 6 items passed, 180 s
    PASS  record       18 of 18 items passed, 0 s

The ECO level's run::

    PASS  frozen       3 of 3 items passed, 393 s
    PASS  slack        36 of 36 items passed, 360 s
    PASS  clocks       16 of 16 items passed, 1389 s
    PASS  drc          3 of 3 items passed, 925 s
    PASS  faults       2 of 2 items passed, 35 s
    PASS  record       18 of 18 items passed, 0 s

The sign-off's port-register skew on ``clk`` at SS, from the ``clocks`` items::

    port_skew/func/SS/clk: 0.044802 ns (at most 0.05), u_prim.write_data[38]$_DFFE_PP_/CLK at 0.2664, mean 0.2216; 0 of 9729 port registers over
    port_skew/func/SS/clk: 0.046493 ns (at most 0.05), u_prim.write_data[38]$_DFFE_PP_/CLK at 0.2731, mean 0.2266; 0 of 9729 port registers over

Own checks
----------

The own checks ran before the sign-off and all passed: the ECO check (no banned cell
among 50,147 instances, outline, 18 macros and 906 pins as in the frozen layout), the
scan shift through the eight chains of the final netlist, the four-state runs of the
RTL and the synthesized netlist, equivalence of the placed netlist with the RTL, the
target script on the final layout (14 of 14), the timing-model comparison of both
levels (60 rows each within 2 ps, ``runs/model-timing.rst``), and the pin-access
trial at R0 (904 nets routed, 16 router violations at 15 pins, ``runs/pin-access.rst``).

The routed picture of the frozen level is ``runs/layout-routed.png``, and the
README's floorplan is ``doc/layout.png``. ``make doc-picture`` on the release build
drew both again, byte for byte the committed files.

Further DRC samples
-------------------

After the release, three more samples of the ECO level's GDS drew other windows
(``signoff run signoff/silvereye_hsr_eco.toml --only drc --seed N`` for N = 4, 5 and 6,
50 of 247 windows each). All three passed with no judged marker::

    PASS  drc          3 of 3 items passed, 889 s
    PASS  drc          3 of 3 items passed, 896 s
    PASS  drc          3 of 3 items passed, 829 s

The samples overlap, and which windows they share was not worked out.

What was not run
----------------

- DRC covers 50 of the 247 windows of 10 um in each run, at a release too, and the
  windows of all samples together were not counted.
- The merged-layout DRC of the pin-access top is a one-off (``runs/pin-access.rst``).
- No top-level flow has read the hand-off views.
