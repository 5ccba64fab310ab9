Release 1.5: make release of seven levels from a clean checkout
===============================================================

Release 1.5 is the second RTL change (``runs/rtl-change-2.rst``) built and signed off
with the release bars. Two runs made it, both of commit c482933.

The build and its sign-off
--------------------------

``make -j2 release SIGNOFF_JOBS=1 SIGNOFF_THREADS=14`` ran on a fresh clone of commit
c482933 in an empty build folder, on a machine whose earlier build folders had been
cleared. It built the seven levels from the RTL (the frozen level, the kit-update ECO,
the 1.1 GHz grade, the compact derivative, the low-power level, the spare-cell base, and
revision 2 from the base that the same run built), wrote their hand-off sets, ran every
level's own checks, pin-access trials and merged-layout DRC (status 0 on all seven), and
then signed each level off with the release bars, one run at a time with 14 tools. It
started at 19:55 and took 114 minutes: 27 for the builds and own checks, 11 to 13 for each
sign-off run. It ended with exit status 0::

   SIGNOFF PASS silvereye_hsr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS silvereye_hsr_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS silvereye_hsr_1100: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS silvereye_hsr_compact: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS silvereye_hsr_lowpower: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS silvereye_hsr_spare: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS silvereye_hsr_metalfix: 30 passed; not applicable: lock, antenna, rebuilt, levels

That clone stood in a folder with no locked copy of the sign-off's limits beside it, so
each run printed ``N/A   lock`` and compared nothing there. Every other check ran.

The sign-off again, with the lock
---------------------------------

``make -j2 release SIGNOFF_JOBS=1 SIGNOFF_THREADS=14`` then ran again on a second clone
of c482933 that stands beside the locked copy, with its build folder linked to the first
run's. No synthesis or layout stage ran again, since no stage's inputs had changed; the
own checks ran again and every sign-off run was whole:

It started at 21:56, took 95 minutes and ended with exit status 0. Every level's own
checks ended with status 0 again, and each run's lock check passed::

   SIGNOFF PASS silvereye_hsr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS silvereye_hsr_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS silvereye_hsr_1100: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS silvereye_hsr_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS silvereye_hsr_lowpower: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS silvereye_hsr_spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS silvereye_hsr_metalfix: 31 passed; not applicable: antenna, rebuilt, levels

Each run's line of figures was the same, character for character, as the first run's.
Between the two runs the lock check alone (``--only lock``) had also passed on each
level's limits in the working checkout of the same commit.

The record
----------

Each run's record check passed all 18 of its items against ``runs/signoff.csv``, the
figures of the second RTL change's record runs, so the layouts built from empty repeat
every recorded figure. The base's final DEF, GDS, final netlist and synthesized netlist
matched its committed digest, ``eco/silvereye_hsr_spare.digest``: the revision's own
check ``base-digest`` printed ``PASS  digest`` for each before the revision's stage ran.
No other file was compared byte for byte, since the earlier build folders were gone.

From each level's run (setup at SS and hold over SS and FF, in ps; power on the bench's
workload at TT):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Power mW
     - Synthesized cells
   * - frozen
     - +19.9
     - +9.9
     - 166.97
     - 40,782
   * - ECO
     - +19.9
     - +9.4
     - 167.82
     - 40,782
   * - 1.1 GHz grade
     - +32.5
     - +10.2
     - 178.61
     - 39,212
   * - compact derivative
     - +41.5
     - +9.0
     - 168.07
     - 40,664
   * - low-power level
     - +45.3
     - +10.8
     - 125.19
     - 40,949
   * - spare-cell base
     - +34.7
     - +10.3
     - 125.17
     - 39,922
   * - revision 2
     - +18.8
     - +9.0
     - 125.17
     - 40,320

The other recorded figures (skew, placed instances, IR drop) are those of
``runs/rtl-change-2.rst``, which the record check compared.

Own checks, fault trials and pin access
---------------------------------------

Every level's own checks ended with status 0. The final-stage target script counted
50,542 placed instances on the frozen level, and 48,297 to 51,949 on the others, each
inside 50,000 within 10%. The place-stage count, below that range, is not among these
checks and stays a listed miss (``runs/rtl-change-2.rst``).

The fault trials of each run, the release-only ones included, caught their bad inputs:
9 on the frozen level, 3 on the ECO level, 6 on the grade, 5 on the derivative, 8 on the
low-power level, 4 on the base and 2 on the revision, 37 in all.

Each pin-access trial routed 904 of 904 nets with 0 router violations, 0 overflow, 0 pins
without an access point and 0 pins off the top's tracks, and the merged-layout DRC found
0 new markers at the block (R0 on every level, and MY too on the derivative).

Mutants
-------

At a release the sign-off counts the main bench alone. It caught 29 of 30 mutants over
all modules (96.7%) and 19 of 20 in control logic (95.0%) on the frozen, ECO, grade and
compact RTL, and 28 of 30 (93.3%) and 19 of 20 (95.0%) on the low-power, base and
revision RTL. The survivors are 10 (a register gate's test enable inverted), 15 on the
gated levels (a depth write gate's test enable inverted) and 97 (a tag read enable
held); the extra bench of every level catches all three (``runs/mutants.rst``), and the
runs without the release bars count it (100% and 100%).

Pictures
--------

``make doc-picture``, ``make LEVEL=1100 level-picture`` (and the same for the compact and
low-power levels), ``make LEVEL=spare spare-picture`` and ``make LEVEL=metalfix
revision-picture`` on the second run's checkout and build wrote every committed picture
again, byte for byte (``git status`` showed no change).

What stays open
---------------

- The place-stage instance count (listed miss, above).
- Revision 2's changed window (17, 12), checked by the router alone
  (``runs/metalfix.rst``).
- The items of release 1.4 that the second RTL change did not close (``doc/releases.rst``).
