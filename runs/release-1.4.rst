Release 1.4: make release of seven levels from a clean checkout
===============================================================

``make -j3 release`` ran on a fresh clone of commit 26c48b3 with an empty build folder.
It built the seven levels from the RTL, the levels side by side (the frozen level, the
kit-update ECO, the 1.1 GHz grade, the compact derivative, the low-power level, the
spare-cell base, and revision 2 from the base that the same run built), wrote their
hand-off sets, ran the project's own checks, pin-access trials and merged-layout DRC of
every level side by side (all passed), and then ran the sign-off of each level with the
release bars, two runs at a time with seven tools each. It started at 13:41 and took
114 minutes, and ended with exit status 0::

   SIGNOFF PASS silvereye_hsr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS silvereye_hsr_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS silvereye_hsr_1100: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS silvereye_hsr_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS silvereye_hsr_lowpower: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS silvereye_hsr_spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS silvereye_hsr_metalfix: 31 passed; not applicable: antenna, rebuilt, levels

The builds and own checks took 11 minutes, beside the build of release 1.3's commit that
the comparison below reads. The sign-off runs took 23 to 29 minutes each, two at a time;
the revision's began at 15:12, when the low-power level's ended, and ran beside the
base's for 2 minutes and then alone.

``signoff/pending`` was empty and ``tb/`` equalled the locked copy (the lock check passed
in all seven runs). Each run's record check passed all 18 of its items, against the
figures of release 1.3's run for the five released levels, of spare-5 for the base and of
metalfix-2 for the revision (``runs/spare.rst``, ``runs/metalfix.rst``).

Byte for byte
-------------

A clean clone of release 1.3's commit 825daa4 was built beside the run on the same
machine from an empty build folder of its own (``make final eco grade-final
compact-final lowpower-final``). ``cmp`` found these files of the release run equal to that build's:

- the synthesized netlist, final DEF and final netlist of the frozen level, the grade,
  the derivative and the low-power level;
- the final DEF and final netlist of the ECO level, which has no synthesis of its own.

The GDS files were not compared, since they carry the time at which they were written.
The base's final DEF, GDS, final netlist and synthesized netlist matched its committed
digest, ``eco/silvereye_hsr_spare.digest``, which hashes the GDS with its date records
cleared: the revision's stage checks the digest before
any change and ran on, and the revision's own check ``base-digest`` passed. The revision's
final figures equal those of metalfix-2 (record check, 18 of 18), and its final DEF and
final netlist are those of the start on 3de7042 (below) to the byte: SHA-256
``d1636987...`` and ``93fb4168...`` in both.

Own checks and fault trials
---------------------------

Every level's own checks passed, and each sign-off run's fault trials found the bad input
that the trial plants (31 trials, the slow ones included):

.. list-table::
   :header-rows: 1

   * - Level
     - Trials
     - The checks printed
   * - frozen
     - 6
     - as in release 1.3
   * - ECO
     - 2
     - as in release 1.3
   * - 1.1 GHz grade
     - 6
     - as in release 1.3
   * - compact derivative
     - 5
     - as in release 1.3
   * - low-power level
     - 7
     - those of release 1.3, and ``wclk rose with wen_in low`` in the extra bench on a
       depth write gate whose test enable is inverted
   * - spare-cell base
     - 3
     - ``FAIL  reach`` without the module nearest the core's centre, ``FAIL  patch
       equivalence`` on a base patch that reads revision 0x03, and ``wclk rose with
       wen_in low`` in the extra bench
   * - revision 2
     - 2
     - ``FAIL  digest: build/silvereye_hsr_spare/final/final.def`` on a base whose final
       DEF has one line more, and ``FAIL  router's check: Lef58EolKeepOut on M2 between
       _11935_ and eco_branch_6`` on the router's report of metalfix-1

The own checks of the two new levels, from the run's logs: the base's spare check
(``PASS  reach: every one of 50980 standard cells within 17.29 um of a module``, 46
modules of 16 cells, 736 of 51,716 cells, 1.42%, and the revision group of 16 tie cells
with its farthest reader 4.64 um away), its patch proof against the low-power RTL, the
macro gates (26 of 34 clock pins), scan shift, four-state, equivalence, the targets
(52.9% at the floorplan, 15.0 ps of port-register skew from the mean at SS), the
floorplan, level and timing-model checks. The revision's run has the base's digest
check first, then the same checks without a placement of its own, and its final netlist
proved against the revision's RTL (``Verdict: EQUIVALENT (exit 0)``).

Figures
-------

From each level's sign-off run in this release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
     - 1.1 GHz grade
     - Compact
     - Low-power
     - Base
     - Revision 2
   * - clock period
     - 1,000 ps
     - 1,000 ps
     - 909.1 ps
     - 1,000 ps
     - 1,000 ps
     - 1,000 ps
     - 1,000 ps
   * - setup slack at SS
     - +65.5 ps
     - +56.4 ps
     - +37.6 ps
     - +55.6 ps
     - +39.7 ps
     - +39.6 ps
     - +38.4 ps
   * - hold slack at SS, at FF
     - +19.6, +7.0 ps
     - +33.3, +8.8 ps
     - +28.0, +8.4 ps
     - +19.9, +9.1 ps
     - +18.9, +9.7 ps
     - +31.3, +12.0 ps
     - +31.3, +12.0 ps
   * - port-register skew on ``clk`` at SS, of 50 ps (45.5 on the grade)
     - 44.8 ps
     - 46.5 ps
     - 23.3 ps
     - 21.1 ps
     - 24.0 ps
     - 19.0 ps
     - 19.0 ps
   * - largest clock slew
     - 35.6 ps
     - 36.3 ps
     - 33.0 ps
     - 37.3 ps
     - 36.0 ps
     - 27.0 ps
     - 27.0 ps
   * - power on the workload at TT
     - 167.17 mW
     - 167.94 mW
     - 178.63 mW
     - 168.43 mW
     - 124.47 mW
     - 125.09 mW
     - 125.10 mW
   * - worst static IR drop
     - 0.90%
     - 0.90%
     - 0.95%
     - 0.86%
     - 0.76%
     - 0.83%
     - 0.83%
   * - worst slew at SS, of 320 ps
     - 202.1 ps
     - 218.5 ps
     - 217.1 ps
     - 313.4 ps
     - 195.8 ps
     - 225.6 ps
     - 225.6 ps
   * - die
     - 22,641.5 um2
     - 22,641.5 um2
     - 22,641.5 um2
     - 19,947.0 um2
     - 22,641.5 um2
     - 22,641.5 um2
     - 22,641.5 um2
   * - placed cells (sign-off)
     - 50,733
     - 50,129
     - 49,733
     - 53,024
     - 51,226
     - 51,716
     - 51,716
   * - mutants caught, all and control, by the main bench
     - 96.7%, 95.0%
     - 96.7%, 95.0%
     - 96.7%, 95.0%
     - 96.7%, 95.0%
     - 93.3%, 95.0%
     - 93.3%, 95.0%
     - 93.3%, 95.0%

The worst slews are from ``make worst-slews`` on the run's reports
(``timing/MODE/CORNER/max_slew.rpt``, held to ``report.json``): at SS the base's is
``load_slew12480/Y``, 29.5% under the limit; no capacitance of any level is within 11 fF
of its 23.04 fF limit.

Power groups of the low-power level, the base and the revision
--------------------------------------------------------------

From each run's power check, on the workload (2,015 ns) at TT in ``func`` mode:

.. list-table::
   :header-rows: 1

   * - Group, mW
     - Low-power
     - Base
     - Revision 2
   * - macros (60.00 of it the limits' fixed power)
     - 110.24
     - 110.24
     - 110.24
   * - clock tree cells
     - 3.95
     - 4.34
     - 4.34
   * - registers and clock gates
     - 7.23
     - 7.35
     - 7.35
   * - other logic
     - 3.04
     - 3.17
     - 3.17
   * - total
     - 124.47
     - 125.09
     - 125.10

The revision's frozen check
---------------------------

The revision's run held its final layout to the base's final DEF (``frozen.start``) with no
exception. Each of its 14 items found 0 changes: the base layers, the clock tree, the
pins, their order, the outline, and each layer from V5 to M9. Cells added, removed,
resized and moved were 0, and 33 nets were rerouted: the 13 new, 9 cut and 11 tapped
nets of the stage's log (``ECO 13 new, 9 cut and 11 tapped nets; 52855 nets held``).

Mutants and the gated-clock bench
---------------------------------

At a release the sign-off counts the mutants that the main bench catches, so the figures
above are the main bench's. The low-power level's and the base's configurations also run
the extra bench, the locked bench again with the macro models' gated-clock check on.
With it counted, in a run without the release bars on the build of the start on 3de7042
(below), whose RTL, patches and bench are the files of 26c48b3, since the two commits
differ only in the Makefile's revision views and the worst-slew script
(``signoff run signoff/silvereye_hsr_lowpower.toml --only mutants -j 2``, 13 minutes):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 773 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 10 (all): .../hsr_clock_gate.sv:9: u_depth.g_slice[0].u_slice.u_depth_ram.g_write_gate.u_gate.test_enable inverted at pin SE of u_depth.g_slice[2].u_slice.u_d3_gate.u_icg
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

It caught 29 of 30 mutants over all modules (96.7%) and 20 of 20 in control logic (100%).
Mutant 15 (a depth write gate's test enable inverted) fell to ``test=small_tile`` and
mutant 97 (a tag read enable held) to ``test=bypass``, both with ``+macro_clock_check``.
Mutant 10 inverts the test enable of a register gate, which opens the gate in function
mode and changes only the power; the extra bench watches the macro clock pins alone, and
it survives. After this run, commit 4c5c895 added a clock-gate check to the same extra
bench, which catches it (``runs/mutants.rst``). The base's record run (spare-5, without the release bars) gave the same
96.7% and 100% on the base's RTL.

Pin access and merged-layout DRC
--------------------------------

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
   * - base, R0
     - 904 of 904
     - 0
     - 0
     - 0
     - 249
   * - revision 2, R0
     - 904 of 904
     - 0
     - 0
     - 0
     - 249

Earlier starts
--------------

Seven earlier starts of ``make release`` for this release did not give the release:

- two stopped under ``make -j`` on files that a stage writes beside its database, for
  which make had no rule (commits 5553a95 and 2e369c4 give the rules);
- one was stopped by hand when the revision's stage was found not to take the base's
  files as inputs (commit 84cc5cb);
- one stopped when the levels' own checks, started side by side, wrote the frozen
  level's signature through one temporary file (commit e6cdfa8), and its three sign-off
  runs side by side, each with a tool for every core, took the machine's 47 GB and the
  kernel killed them (commit fe9d558 runs two at a time with seven tools each);
- one, on a clean clone of fe9d558, gave SIGNOFF PASS on the frozen, ECO, grade and
  compact levels and was then cut off with the machine. Its results are not used;
- one, on a clean clone of 3de7042, gave SIGNOFF PASS with the release bars on the six
  other levels, with the figures of this run, and SIGNOFF FAIL on the revision, whose
  bench, coverage, mutants, gate simulation, power and IR drop stopped on ``there is no
  file build/silvereye_hsr_metalfix/tb/hsr_ref_model.sv``: the release target built the
  revision's layout and views but not its patched bench copy, which the record run of
  metalfix-2 had found already made. Its other 22 checks passed, the frozen check with
  14 of 14 items. Commit 26c48b3 makes the copy with the revision's views;
- one, on a clean clone of 26c48b3, built the seven levels and passed every own check,
  the revision's patched bench copy made, and was then cut off with the machine during
  its sign-off runs. Its results are not used.

Not run
-------

- The worst-path query on this run's parasitics: the revision's paths through its new
  nets are those of metalfix-2 (``runs/metalfix.rst``), whose layout this run rebuilt.
- The MX trial of any level, and the MY trial of the levels that are placed R0 only.
- A real GPU top: the pin-access tops route M2 to M7 with a buffer on every pin and a
  supply mesh, and the merged-layout DRC reads strips across the block edge.
- DRC of the revision's seven changed windows that no draw of the sign-off had reached by
  this run: the router's check alone covered them. Five more draws on this run's build
  reached five of them afterwards, and two stay with the router's check alone
  (``runs/metalfix.rst``).
