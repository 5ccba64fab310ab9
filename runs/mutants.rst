Surviving mutants
=================

The mutant check of the second sign-off draw (``WINDOW`` = 9 at the time) passed its
bars but left five survivors. Each got a better test or a written reason; the bench
changes add scenarios to existing runs and change no check.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 26
     - ``group_left[4]`` inverted in the window's fetch condition
     - caught by ``test=edge_cases``: a pass of 72 primitives whose survivors are
       64 to 71 makes the finder skip the fifth group, and the watchdog ends the run
   * - 27 (28 after the change back to 8)
     - ``count[3]`` stuck at 0 in a quad queue's room test
     - caught by ``test=edge_cases``: credits are held back until the wave FIFO is
       full, and window entry 5 grows to 13 quads, so the mutant overwrites a slot
       (``wave quads not in increasing order``)
   * - 102
     - the core reset no longer clears buffer 1's sample-valid bits
     - caught by ``test=core_reset``: with no credits the first pass cannot finish,
       so buffer 1 holds tags through a core reset, and the same tags then cover only
       part of every block
   * - 3 (new in the draw at 8)
     - ``whole_pass_empty`` stuck in the window's load count
     - caught by ``test=edge_cases``: a pass of more than ``WINDOW`` primitives with no
       survivor, then sixteen primitives with one sample each in block 0
   * - 10
     - one D3 clock gate's test enable inverted
     - survives. With ``scan_en`` low the gate is always open, so ``d3_word`` loads
       every cycle, but it is read only while ``d3_valid`` is set, when it holds the
       same value as in the correct design. Only shift mode on the stitched netlist
       could show it, and the RTL has no chains.
   * - 97
     - an idle tag macro's read enable follows the other buffer's reads
     - survives. The extra reads change only that macro's read-data register, which
       the wave builder selects only when that buffer is being resolved, after fresh
       reads.

With the new scenarios the mutant check (``--only mutants``, 4 minutes 43 seconds)
caught 29 of 30 mutants over all modules (96.7%) and 19 of 20 in control logic (95%);
10 and 97 are the survivors. The eleven runs take 1.3 s of simulation in all.

A reading of the flush test also found that its 256-primitive case gave a visible
quad to only four primitives, because the quad index passed to the mask function was
not reduced modulo four. The case now gives every primitive its quad, so the pass
before the 257th primitive has about 250 survivors as its comment says.

Mutant 10 on the low-power level and the base: the clock-gate check
-------------------------------------------------------------------

Release 1.4's extra bench of the low-power level and the base, the locked bench with the
macro models' gated-clock check on, caught mutants 15 and 97 and left 10: a D3 register
gate's test enable inverted at the cell, which the macro models cannot see. Commit
4c5c895 binds a checker to every clock-gate cell in the same extra bench
(``tests/clock_gates/clock_gate_check.sv``). A gate cell latches ``ENA | SE`` while its
clock is low, and every gate's test enable is meant to be the block's ``scan_en``; the
checker latches ``ENA`` or the bench's ``scan_en`` in its place, and fails when the gated
clock rises with both low. It reads the cells' pins, so it holds on the RTL and on the
flattened netlist that the sign-off mutates alike.

What was run, on the build of release 1.4's release run:

- The simulator's runs of the 11 extra-bench tests with the checker, on the low-power
  RTL copy and on the base's: all passed, with no checker error.
- The bad input, ``tests/clock_gates/d3_gate_test_enable.patch`` (mutant 10 planted by
  hand: slice 2's D3 gate with its test enable inverted at the cell), on both RTL copies:
  the locked bench alone passes ``test=workload``, and with the checker it fails on
  ``u_depth.g_slice[2].u_slice.u_d3_gate.u_icg``. ``make LEVEL-register-clock-check``
  runs the same check, and the configurations' fault trials
  ``lowpower_register_clock_gate_open`` and ``spare_register_clock_gate_open`` plant the
  patch and expect ``gated clock rose with enable and scan_en low``.
- The sign-off's mutant check without the release bars at 4c5c895
  (``--only mutants -j 7``, 141 s each, the two levels side by side):

  .. code-block:: text

     low-power level  all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
                      control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
     base             all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
                      control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

  Mutant 10 fell to ``test=small_tile`` of the extra bench on both levels, 15 to
  ``test=small_tile``, and 97 to ``test=registers`` on the low-power level and
  ``test=bypass`` on the base. At a release the sign-off counts the main bench alone,
  93.3% and 95.0% on both, as before.
- Whole sign-off runs of the two levels with the release bars at 4c5c895, on the same
  build, side by side with seven tools each (22 minutes)::

     SIGNOFF PASS silvereye_hsr_lowpower: 31 passed; not applicable: antenna, rebuilt, levels
     SIGNOFF PASS silvereye_hsr_spare: 31 passed; not applicable: antenna, rebuilt, levels

  with every figure as in release 1.4's release run (record check, 18 of 18 each), and
  all fault trials caught, 8 on the low-power level and 4 on the base, the new ones
  included (``the command exited with 2 and printed 'gated clock rose with enable and
  scan_en low'``).

Not done: the frozen, ECO, grade, compact and revision configurations have no extra
bench and keep their released form, so mutant 10 still survives their mutant checks
(96.7% and 95.0% on the first four, 93.3% and 95.0% on the revision, whose survivors are
10, 15 and 97).

Mutants 10, 97 and 106 on the other levels
--------------------------------------------

After the second RTL change (``runs/rtl-change-2.rst``) the mutant checks of the frozen,
ECO, grade and compact levels left mutants 10 and 97 (96.7% and 95.0%), the grade's draw
also 106 (96.7% and 90.0%), and revision 2's left 10, 15 and 97 (93.3% and 95.0%). Three
changes answer them; none changes the RTL or a built file.

- **Mutant 10** (a D3 register gate's test enable inverted at the cell). The clock-gate
  checker of the low-power level's and the base's extra bench
  (``tests/clock_gates/clock_gate_check.sv``) now runs in an extra bench of every level:
  the locked bench with the checker bound, on each level's own test list (commit 56f827a).
  ``make register-clock-check`` runs it on any level; on ``rtl/`` it passes
  ``test=workload``, and with ``tests/clock_gates/d3_gate_test_enable.patch`` applied it
  fails on ``u_depth.g_slice[2].u_slice.u_d3_gate.u_icg``, which the frozen level's fault
  trial ``register_clock_gate_open`` plants.
- **Mutant 97** (one half of buffer 0 read at every tag read, also while buffer 1
  resolves). On the levels whose macro clocks run free, the extra read changes only an
  idle macro's read-data register, so no port shows it. A tag buffer is written only
  while it fills and read only while it resolves, so no tag macro has its read and write
  ports enabled at the same edge; ``tests/macro_reads/tag_macro_check.sv`` binds that
  check to every tag macro in the extra bench of the frozen, ECO, grade and compact
  levels (commit 6833f3c). On the frozen level's mutant bench of the sign-off run at commit
  61b0a41, rebuilt with the checker, the eleven tests passed without a mutant and ten of
  them failed with mutant 97. A check that the two-port macros are never read at the
  word being written on the same edge was tried first and dropped: the depth macros do
  so by design (the D4 copy), 225 times a slice in ``test=small_tile``.
  ``make tag-macro-check`` passes on ``rtl/`` and fails with
  ``tests/macro_reads/tag_read_idle_buffer.patch``, which the frozen level's fault trial
  ``tag_read_idle_buffer`` plants.
- **Mutant 106** of the grade's draw (the wave builder's ``s2_final`` toggling while the
  scan stalls, in place of holding). It shows only when the scan waits an odd number of
  cycles at a scan's last block; in the grade's ``test=small_tile`` the only long wait
  there was 624 cycles. The starved tiles of that run now also run with every credit
  back after 150 and after 151 cycles (commit 86973ab), and the grade's RTL then waits
  624, 545 and 549 cycles there (a scratch monitor, not committed). The grade's mutant
  bench, rebuilt with the new bench, fails mutant 106 on ``test=small_tile`` and passes
  without it.

Revision 2's extra bench is the base's on the revision's bench copy, with
``test=over_credit`` added (commit 56f827a).

The mutant checks of ``make signoff`` at commit 86973ab, with the extra benches, and by
the locked bench alone (what binds at a release):

.. list-table::
   :header-rows: 1

   * - Level
     - All, with the extra bench
     - Control, with the extra bench
     - All, bench alone
     - Control, bench alone
   * - frozen
     - 100%
     - 100%
     - 96.7%
     - 95.0%
   * - ECO
     - 100%
     - 100%
     - 96.7%
     - 95.0%
   * - 1.1 GHz grade
     - 100%
     - 100%
     - 96.7%
     - 95.0%
   * - compact derivative
     - 100%
     - 100%
     - 96.7%
     - 95.0%
   * - low-power level
     - 100%
     - 100%
     - 93.3%
     - 95.0%
   * - spare-cell base
     - 100%
     - 100%
     - 93.3%
     - 95.0%
   * - revision 2
     - 100%
     - 100%
     - 93.3%
     - 95.0%

With its extra bench no level's mutant check leaves a survivor; mutant 106 fell to
``test=small_tile`` of the grade's main bench. The figures by the locked bench alone are
above the bars (85% and 70%) on every level, and are what a release counts.

The D4 parity register's load enable inverted
---------------------------------------------

A fault in the depth unit passed every test of the continuous integration at commit
9685a11: the D4 parity register loads while D3 is empty in place of while it holds a beat
(``runs/d4-parity-load.patch``). During a run of beats the register then keeps the parity
of the beat before the run. The descriptor control unit makes a tile's first beat wait in
D0 while D1 to D4 hold a beat of the tile's parity, which is a beat of the tile before the
previous one. The fault changes that wait in two ways.

- **A wait that should not happen.** From rest, the kept parity is that of the tile
  before the previous one, so the first beat of the tile after a tile of four or more
  beats waits until D4 is empty, four cycles. The interface specification (Passes and
  flushes) says that the beat after ``rast_last`` follows without a gap when the previous
  pass has finished. No test checked the gap: ``test=workload`` prints the figure
  ``samples_per_cycle``, which fell to 15.754 with the fault, but the run passes at any
  figure, and the sign-off's mutant check counts failing runs only. ``test=edge_cases`` now
  ends with the tile-end cases (``test_tile_follow``): from rest, a tile of one to eight
  beats and a next tile of four, with a new primitive and then with the same primitive
  going on across the tile end, are offered back to back, and every beat must be taken at
  the edge after the one before it.
- **A wait that should happen and does not.** No output can show this. A tile's first
  beat also needs a free tag buffer, the one that the previous tile's last pass does not
  hold. That buffer was last used by the last pass of the tile before the previous one or
  by an earlier pass of the previous tile, and is free only after that pass is released. A
  pass is released no earlier than the end of its survivor scan, which reads the 64 blocks
  one a cycle at most and starts once the pass's beats have left D1 and D2. By then those
  beats and every older one have also left D3 and D4, so the parity wait never holds a
  beat that the buffer wait does not. This is reasoning on the RTL, not a proof.
  A probe (``runs/parity-wait-probe.sv``, bound into the descriptor control unit) counted
  the cycles of the eleven bench runs in which the parity wait alone held a first beat:
  none. In 9 cycles (``test=bypass`` 1, ``test=random +seed=2`` 4, ``+seed=3`` 4) a
  first beat was offered while a beat of its parity was in D1 to D4, and another wait held
  it each time.

What was run, on ``rtl/`` as of this commit (unchanged since 41d00a1):

- The simulator's run of ``test=edge_cases`` (``+period_ns=1``, the gate and macro
  models): it passes without the fault, and with the patch applied to a copy of ``rtl/``
  it fails with 10 errors, one for each case with a first tile of four to eight beats in
  both rounds (``tile of 4 beats then one of 4 with a new primitive, offered back to back
  from rest: 8 beats taken from edge 9153 to 9164``). Tiles of one to three beats pass
  with the fault, since D4 is then empty when the next tile's first beat is in D0.
- The sign-off's bench (``--only design,bench``, Verilator) on a clone with the fault:
  14 of 15 runs passed and ``test=edge_cases`` failed; ``test=workload`` passed at 15.754
  samples a cycle.
- Without the fault: ``--only lock,design,bench,coverage`` of the frozen level passed
  (lines and branches 98.8% by the bench alone, as before), and ``--only design,bench`` of
  the 1.1 GHz grade, the compact derivative, the low-power level, the base and revision 2
  passed, each on its own RTL copy and, for the revision, its patched bench.
- The probe: the eleven bench runs in the simulator with ``runs/parity-wait-probe.sv``
  compiled in.

- The continuous integration on a clean clone of commit 5d50edf, the commit that added
  the cases, with an empty home folder: 14 of 14 steps passed in 473 s, the mutant step
  at 96.7% and 95.0% by the bench alone.
- ``make -j2 release SIGNOFF_JOBS=1 SIGNOFF_THREADS=14`` at commit 5d50edf, beside the
  locked limits, in a build folder that held no stage of any level (only the run-time
  platform copies and the bench runs above): it built the seven levels, their own checks
  ended with status 0, and every whole sign-off with the release bars ended on SIGNOFF
  PASS, with its lock check passed and its 18 recorded figures repeated (105 minutes,
  exit status 0)::

     SIGNOFF PASS silvereye_hsr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
     SIGNOFF PASS silvereye_hsr_eco: 31 passed; not applicable: antenna, rebuilt, levels
     SIGNOFF PASS silvereye_hsr_1100: 31 passed; not applicable: antenna, rebuilt, levels
     SIGNOFF PASS silvereye_hsr_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
     SIGNOFF PASS silvereye_hsr_lowpower: 31 passed; not applicable: antenna, rebuilt, levels
     SIGNOFF PASS silvereye_hsr_spare: 31 passed; not applicable: antenna, rebuilt, levels
     SIGNOFF PASS silvereye_hsr_metalfix: 31 passed; not applicable: antenna, rebuilt, levels

  The bench and the gate-level runs passed on every level (15 and 22 runs, revision 2 16
  and 24), and the mutant checks by the bench alone are those of release 1.5: 96.7% and
  95.0% on the frozen, ECO, grade and compact levels, 93.3% and 95.0% on the low-power
  level, the base and revision 2. The draw is unchanged, since the RTL is, and none of its
  mutants is this fault.

Not run: a mutant check with another draw (``--seed``).
