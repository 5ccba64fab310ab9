Spare-cell base
===============

The spare-cell base (``silvereye_hsr_spare``) is the low-power level's function with 46
spare modules and the ID's revision field behind tie cells, implemented anew on the
updated kit in the released outline, pins and supply pins. The specification's section on
the base and the revision gives the plan; these are its runs. Flow figures are the
layout's own extraction; sign-off figures come from ``signoff run``.

spare-1 to spare-4: the spare grid at placement
-----------------------------------------------

The spare script runs in the first placement stage, so we judged its settings on the
placed layout with ``checks/spares.py`` and did not route.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Modules and cells
     - Reach (limit 20 um)
     - What it showed
   * - spare-1
     - 22 um grid, two-row modules of 17 cells, grid points on a macro moved to the
       nearest free row
     - 50, 850 (1.86%)
     - 30.1 um
     - an output buffer between two south depth macros was out of reach: the rows
       there are 4.3 um wide between the macros' halos, and a two-row module is 4.4 um
   * - spare-2
     - 26 um grid, three-row modules (2.97 um), and modules added until every cell is
       within 16 um
     - 53, 901 (1.97%)
     - 16.9 um
     - reach met, but the grid's moved points and the cover both added modules
   * - spare-3
     - 30 um grid
     - 56, 952 (2.08%)
     - 17.7 um
     - a wider grid only moved the work to the cover
   * - spare-4
     - 24 um grid, grid points on a macro dropped, cover to 17 um, 16 cells a module
       (one inverter fewer)
     - 46, 736 (1.62% placed)
     - 17.3 um
     - the released setting

Before spare-1 the script placed only 16 modules: it kept one row segment for each y, and
the macros split the rows into several. It now keeps every segment.

spare-5: the released base
--------------------------

The spare-4 settings went through the whole flow. The first placement stage logged::

   SPARES 46 modules of 16 cells, 2.97 by 0.81 um, on a 24.0 um grid with 20 added: 736 cells
   REVISION group of 16 tie cells at (97.85, 116.10) um, 8 readers

On the final layout ``make spare-spare-check`` gives::

   PASS  kinds: 46 modules of 16 cells each
   PASS  reach: every one of 50980 standard cells within 17.29 um of a module (limit 20.0)
   PASS  spare share: 736 of 51716 cells (1.42%), 103.3 of 7876.3 um2 of cell area (1.31%)
   PASS  revision: 16 tie cells in (97.85, 116.10) to (99.14, 116.64) um, 8 readers, the farthest 4.64 um from the group

The picture is ``runs/spare-map.png`` (``make spare-spare-picture``): the modules in red,
drawn 0.6 um larger on each side, and the revision group in blue, over the placed cells
and the macros.

.. image:: spare-map.png
   :width: 720
   :alt: spare modules on a grid over the core, with added modules beside the macros

The level's own checks all passed: scan shift on the final netlist (the 92 spare flops are
on the chains), four-state, equivalence of the placed netlist with the RTL, the targets
(52.9% at the floorplan, port registers 15.0 ps from their mean at SS), the floorplan,
the level check, the timing models, the base patch's proof against the low-power RTL
(9,902 registers paired), the macro gates (26 of 34 pins) and the spare check. Its
pin-access trial at R0 routed every pin, and the merged-layout DRC found no new marker at
the block.

Its whole sign-off run (``signoff run signoff/silvereye_hsr_spare.toml --record``) ended
SIGNOFF PASS with 30 checks passed and antenna, rebuilt, levels and record not
applicable; the record check wrote the level's 16 main figures. The three fault trials
caught their bad inputs: ``FAIL  reach`` without the module nearest the core's centre,
``FAIL  patch equivalence`` on a base patch that reads revision 0x03, and ``wclk rose with
wen_in low`` in the extra bench with a depth write gate's test enable inverted. Beside the
low-power level's release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Low-power level (release 1.3)
     - Base (spare-5)
   * - power on the workload at TT
     - 124.47 mW
     - 125.09 mW, of which the 736 spare cells 0.11 mW
   * - macros (fixed 60.0, clock pins, leakage, switching)
     - 110.24 mW
     - 110.24 mW
   * - clock tree cells
     - 3.95 mW
     - 4.34 mW
   * - registers
     - 7.23 mW
     - 7.35 mW
   * - other logic
     - 3.04 mW
     - 3.17 mW
   * - setup at SS, hold at FF
     - +39.7 ps, +9.7 ps
     - +39.6 ps, +12.0 ps
   * - port-register skew (sign-off, of 50 ps)
     - 24.0 ps
     - 19.0 ps
   * - largest clock slew
     - 36.0 ps
     - 27.0 ps
   * - worst slew at SS, of 320 ps
     - 195.8 ps
     - 225.6 ps
   * - static IR drop
     - 0.76%
     - 0.83%
   * - placed cells, cell area
     - 51,226, 7,743 um2
     - 51,716, 7,876 um2
   * - mutants caught, all and control (extra bench counted)
     - 93.3%, 95.0% (no extra bench)
     - 96.7%, 100%

The clock tree cells take 0.39 mW more than on the low-power level, with 92 more flops on
the tree, against the 25.5 mW that the low-power level had left under its goal. The base's digest is
``eco/silvereye_hsr_spare.digest``, written from this build (``eco/digest.py --write``).
