Seventh whole sign-off run: make signoff from a clean checkout
==============================================================

``make signoff`` ran on a fresh clone of commit 827977a with an empty build folder.
It built both levels from the RTL, ran a whole sign-off of each, and then the
project's own checks. It took 61 minutes and ended with exit status 0::

    SIGNOFF PASS silvereye_hsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS silvereye_hsr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs compared their figures with ``runs/signoff.csv`` (``record``, 18 of 18
items each), which signoff-6 and eco-6 had written. The rebuild repeated those runs'
figures exactly, so the flow gives the same layout from a clean start:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen level
     - ECO level
   * - setup slack at SS
     - +65.5 ps
     - +56.4 ps
   * - hold slack at FF
     - +7.0 ps
     - +8.8 ps
   * - placed cells, cell area
     - 50,733, 7,438 um2
     - 50,129, 7,605 um2
   * - power on the workload at TT
     - 167.2 mW
     - 167.9 mW

The project's own checks that followed all passed: the ECO check (no banned cell
among 50,147 instances, outline, macros and 906 pins as in the frozen layout), the
scan shift through all eight chains of the final netlist, the four-state runs of the
RTL and the synthesized netlist, equivalence of the placed netlist with the RTL, and
the target script on the final layout (14 of 14).

Two further DRC samples drew other windows than the whole runs did (``--only drc``,
``--seed 2`` on the frozen level and ``--seed 3`` on the ECO level, 50 of 247 windows
each). Both passed with no judged marker.
