Releases
========

Each release names the commit whose checkout was built and signed off, the run that
signed it off, the hand-off set of each level and the items that stay open. A later
release adds a section above the earlier ones.

Release 1.5
-----------

Release 1.5 is commit c482933. It carries the second RTL change
(``runs/rtl-change-2.rst``) into all seven levels: the input ports take nothing in the
core reset's first cycle, the depth unit's three-cycle assertion holds after the shortest
legal core reset, and the match scans of a pass with more than ``WINDOW`` survivors
follow one another at 64 cycles where no match scan stalls. Every level was laid out
again from that RTL in its released outline, pins, supply pins and macro places, and
revision 2 is again a metal-only change of the base, now the rebuilt base: 15 spares
rewired in M2 to M5 and V1 to V4, one of them a BUFx4f repeater on the 48 um credit-event
net (``runs/metalfix.rst``). Every level's layout differs from release 1.4's; their
hand-off sets are written by the same targets as before and go into the same slots
(``doc/integration.rst``).

``make -j2 release SIGNOFF_JOBS=1 SIGNOFF_THREADS=14`` on a clean checkout of c482933 in
an empty build folder built the seven levels, wrote their hand-off sets, ran the
project's own checks, pin-access trials and merged-layout DRC of every level, and signed
each level off with the release bars, one run at a time, in 114 minutes, exit status 0.
That checkout had no locked copy of the limits beside it, so its runs' lock check was not
applicable; a second ``make release`` of the same commit beside the locked copy, on the
first run's build folder with no stage run again, ran every sign-off whole with the lock
check (``runs/release-1.5.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks (second run)
     - Record
   * - frozen (``signoff/silvereye_hsr.toml``)
     - SIGNOFF PASS
     - 30 passed, 4 not applicable
     - 18 of 18
   * - ECO (``signoff/silvereye_hsr_eco.toml``)
     - SIGNOFF PASS
     - 31 passed, 3 not applicable
     - 18 of 18
   * - 1.1 GHz grade (``signoff/silvereye_hsr_1100.toml``)
     - SIGNOFF PASS
     - 31 passed, 3 not applicable
     - 18 of 18
   * - compact derivative (``signoff/silvereye_hsr_compact.toml``)
     - SIGNOFF PASS
     - 30 passed, 4 not applicable
     - 18 of 18
   * - low-power level (``signoff/silvereye_hsr_lowpower.toml``)
     - SIGNOFF PASS
     - 31 passed, 3 not applicable
     - 18 of 18
   * - spare-cell base (``signoff/silvereye_hsr_spare.toml``)
     - SIGNOFF PASS
     - 31 passed, 3 not applicable
     - 18 of 18
   * - revision 2 (``signoff/silvereye_hsr_metalfix.toml``)
     - SIGNOFF PASS
     - 31 passed, 3 not applicable
     - 18 of 18

Each run's record check repeated the 18 figures of the second RTL change's record runs,
and the base rebuilt to its committed digest. Every fault trial of the own checks caught
its bad input (37 in all, the release-only ones included).

Open items
~~~~~~~~~~

None of these fails a check of the sign-off, and none is on the pending list.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Why it stays open
   * - instance count at placement
     - 42,908 to 44,604 placed before the clock tree and repair, under the 45,000 to
       55,000 that the target script holds at every stage; 48,297 to 51,949 in the final
       layouts, inside it
     - The queue's smaller slot loading leaves fewer cells before repair. The check is
       unchanged and ``make targets`` lists it as a miss.
   * - DRC of the revision's changed windows
     - 27 of 28 changed windows drawn by the default draw or the seeds 1, 8, 9, 14, 20, 24
       and 31, all passed; (17, 12) on the north edge drawn by none of 53 draws
     - The sign-off draws 50 of 247 windows, and the project writes no DRC of its own;
       that window has the router's check alone.
   * - mutants at a release
     - the main bench alone: 96.7% and 95.0% on the frozen, ECO, grade and compact RTL,
       93.3% and 95.0% on the low-power, base and revision RTL; survivors 10 and 97, and 15
       on the three gated levels
     - Every level's extra bench catches all three (100% and 100% in runs without the
       release bars), but a release counts the main bench alone, which watches neither the
       clock gates nor the tag macros' read enables.
   * - the credit count's wrap
     - the over-crediting test stays below a count of 64
     - As in release 1.4.
   * - the released levels' items
     - the macro model's power, the flow's hold repair, the derivative's slew and start
       utilization, the timing model and FAx1, DRC sampling, the bench's late synchronizer stage,
       model arcs without derate, no top-level flow
     - As in release 1.3.


Release 1.4
-----------

Release 1.4 is commit 26c48b3. It adds two levels beside the five released ones:

- the spare-cell base, ``silvereye_hsr_spare``: the low-power level's function, with the
  ID's revision field behind kept tie cells (``spare/silvereye_hsr_spare.patch``) and 46
  spare modules of 16 cells on a grid over the standard-cell area, implemented anew on
  the updated kit in the released outline, pins and supply pins; every standard cell
  lies within 17.29 um of a module, and the spares are 1.42% of the cells
  (``runs/spare.rst``);
- revision 2, ``silvereye_hsr_metalfix``: the base's routed layout with ``CREDIT_ERROR``
  in ``STATUS`` bit 1 and ``ID`` = 0x5E7E0002, made by a scripted ECO stage that rewires
  14 of the base's spare cells in M1 to M5 alone (``eco/``, ``runs/metalfix.rst``); the
  sign-off's frozen check against the base found no change to the base layers, the clock
  tree, the pins, the outline or anything on V5 to M9.

The five released levels keep their RTL, netlists and layouts, which came out byte for
byte as released.

``make -j3 release`` on a clean checkout of 26c48b3 built the seven levels, the revision
from the base that it built, wrote their hand-off sets, ran the project's own checks,
pin-access trials and merged-layout DRC of every level, and signed each level off with
the release bars, two runs at a time, in one run of 114 minutes
(``runs/release-1.4.rst``). The base rebuilt to its committed digest. A start on 3de7042
signed the six other levels off and failed the revision, whose patched bench copy the
release target did not make; 26c48b3 makes it with the revision's views. A first start on
26c48b3 was cut off with the machine during its sign-off runs, and its results are not
used. The commits after 26c48b3 add records and documents, and make CI's revision bench
step write the base's run-time platform that the step's sign-off run reads; commit
4c5c895 adds a clock-gate check to the low-power level's and the base's extra bench and a
fault trial for it (``runs/mutants.rst``). None of them changes a built file.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Record
   * - frozen (``signoff/silvereye_hsr.toml``)
     - SIGNOFF PASS
     - 30 passed, 4 not applicable
     - 18 of 18
   * - ECO (``signoff/silvereye_hsr_eco.toml``)
     - SIGNOFF PASS
     - 31 passed, 3 not applicable
     - 18 of 18
   * - 1.1 GHz grade (``signoff/silvereye_hsr_1100.toml``)
     - SIGNOFF PASS
     - 31 passed, 3 not applicable
     - 18 of 18
   * - compact derivative (``signoff/silvereye_hsr_compact.toml``)
     - SIGNOFF PASS
     - 30 passed, 4 not applicable
     - 18 of 18
   * - low-power level (``signoff/silvereye_hsr_lowpower.toml``)
     - SIGNOFF PASS
     - 31 passed, 3 not applicable
     - 18 of 18
   * - spare-cell base (``signoff/silvereye_hsr_spare.toml``)
     - SIGNOFF PASS
     - 31 passed, 3 not applicable
     - 18 of 18
   * - revision 2 (``signoff/silvereye_hsr_metalfix.toml``)
     - SIGNOFF PASS
     - 31 passed, 3 not applicable
     - 18 of 18

``signoff/pending`` was empty and ``tb/`` equalled the locked copy. Every fault trial of
the own checks caught its bad input (31 in all), the slow ones included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Low-power level
     - Base
     - Revision 2
   * - setup slack at SS
     - +39.7 ps
     - +39.6 ps
     - +38.4 ps
   * - hold slack at FF
     - +9.7 ps
     - +12.0 ps
     - +12.0 ps
   * - port-register skew at SS, of 50 ps
     - 24.0 ps
     - 19.0 ps
     - 19.0 ps
   * - power on the workload at TT
     - 124.5 mW
     - 125.1 mW
     - 125.1 mW
   * - worst static IR drop
     - 0.76%
     - 0.83%
     - 0.83%
   * - worst slew at SS, of 320 ps
     - 195.8 ps
     - 225.6 ps
     - 225.6 ps

The five released levels' figures are those of release 1.3, to the last digit.

Findings of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Finding
     - Result
     - Record
   * - mutants 10 and 15 (a gate's test enable inverted) survive on the low-power RTL,
       and 97 (a tag read enable held)
     - the macro models check, under ``+macro_clock_check``, that a gated clock pin rises
       only in a cycle where its port is enabled or ``scan_en`` is set; an extra bench of
       the low-power level and the base runs the locked bench so. In a run without the
       release bars it catches 15 and 97 (29 of 30 and 20 of 20 on the low-power RTL, 29
       of 30 and 20 of 20 on the base's); 10, on a register gate, still survives. At a
       release the sign-off counts the main bench alone (93.3% and 95.0%). The low-power
       level's layout is as released. The fault trials ``lowpower_macro_clock_gate_open``
       and ``spare_macro_clock_gate_open`` plant mutant 15 by hand, and the extra bench
       stops on ``wclk rose with wen_in low``. After the release run, commit 4c5c895
       binds a clock-gate check to every gate cell in the same extra bench, and the
       mutant check without the bars then catches 10 as well: 30 of 30 and 20 of 20 on
       both levels
     - ``runs/release-1.4.rst``, ``runs/spare.rst``, ``runs/mutants.rst``

Hand-off sets of the base and revision 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make spare-views`` and ``make metalfix-views`` write the two levels' sets into
``build/silvereye_hsr_spare/views/`` and ``build/silvereye_hsr_metalfix/views/``, with the
same files as the other levels' sets. Both go into the release 1.0 slot, placed R0 only,
with the released outline, pins, macro places and supply straps; revision 2 shares every
base-layer mask and M6 to M9 with the base (integration notes, The spare-cell base and
revision 2). The base's digest of its final DEF, GDS and netlists is
``eco/silvereye_hsr_spare.digest``.

Open items
~~~~~~~~~~

None of these fails a check of the sign-off, and none is on the pending list.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Why it stays open
   * - DRC of the revision's changed windows
     - 15 of 17 changed windows drawn by the default draw or the seeds 3 to 5, 8, 18, 23,
       24 and 31, all passed; 2 covered by the router's check alone, drawn by none of
       37 draws whose window layouts were read
     - The sign-off draws 50 of 247 windows, and the project writes no DRC of its own;
       the router reported no marker on a changed net but those at the tap pins, which
       the splice reads as the tapped net's own.
   * - the spares that the revision took
     - a NOR2 from a module 42 um away; 536 um of new wire
     - The mapping takes gates near their inputs' drivers, not their taps. Timing
       through the new logic has +97.4 ps of setup at SS and +30.2 ps of hold at FF.
   * - the credit count's wrap
     - the over-crediting test stays below a count of 64
     - The plan keeps it below 64 (DR-29), so the wrap is not tested.
   * - the spare check's fault trial
     - fails by 0.92 um (20.92 um against the 20 um reach)
     - The trial drops the module nearest the core's centre; the bar is the
       requirements' 20 um.
   * - surviving mutant 10 on the levels without an extra bench
     - a register gate's test enable inverted; it survives on the frozen, ECO, grade and
       compact levels and revision 2
     - It opens the gate in function mode and changes only the power, which the locked
       bench does not measure. The clock-gate check that catches it runs in the
       low-power level's and the base's extra bench since commit 4c5c895; the other
       configurations keep their released form, and at a release the sign-off counts the
       main bench alone.
   * - the released levels' items
     - the macro model's power, the flow's hold repair, the derivative's slew and start
       utilization, the timing model and FAx1, DRC sampling, the bench's late
       synchronizer stage, model arcs without derate, no top-level flow
     - As in release 1.3.


Release 1.3
-----------

Release 1.3 is commit 825daa4. It adds the low-power level, ``silvereye_hsr_lowpower``:
the released RTL with a clock gate on each tag, FIFO and table macro port and each
depth write port (``lowpower/silvereye_hsr_lowpower.patch``), on the updated kit in the
released outline with the released pins, supply pins and macro places, so that it drops
into the GPU top's release 1.0 slot. On the bench's workload at TT it draws 124.47 mW,
against 167.94 mW for the ECO level and the goal of at most 150 mW. The four levels of
release 1.2 keep their RTL, netlists and layouts, which came out byte for byte as
released. Their hand-off abstracts changed: every level's LEF now closes each routing
layer over the whole block with a window at each pin.

``make release`` on a clean checkout of 825daa4 built the five levels, wrote their
hand-off sets, ran the project's own checks, pin-access trials and merged-layout DRC of
every level, and signed each level off with the release bars in one run of 182 minutes
(``runs/release-1.3.rst``). The commits after 825daa4 add records and documents and a
list of hold into every macro in the worst-path query; none of them changes a built
file.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Record
   * - frozen (``signoff/silvereye_hsr.toml``)
     - SIGNOFF PASS
     - 30 passed, 4 not applicable
     - 18 of 18
   * - ECO (``signoff/silvereye_hsr_eco.toml``)
     - SIGNOFF PASS
     - 31 passed, 3 not applicable
     - 18 of 18
   * - 1.1 GHz grade (``signoff/silvereye_hsr_1100.toml``)
     - SIGNOFF PASS
     - 31 passed, 3 not applicable
     - 18 of 18
   * - compact derivative (``signoff/silvereye_hsr_compact.toml``)
     - SIGNOFF PASS
     - 30 passed, 4 not applicable
     - 18 of 18
   * - low-power level (``signoff/silvereye_hsr_lowpower.toml``)
     - SIGNOFF PASS
     - 31 passed, 3 not applicable
     - 18 of 18

``signoff/pending`` was empty and ``tb/`` equalled the locked copy. Every fault trial of
the own checks caught its bad input (25 in all), the slow ones included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
     - 1.1 GHz grade
     - Compact
     - Low-power
   * - setup slack at SS
     - +65.5 ps
     - +56.4 ps
     - +37.6 ps
     - +55.6 ps
     - +39.7 ps
   * - hold slack at FF
     - +7.0 ps
     - +8.8 ps
     - +8.4 ps
     - +9.1 ps
     - +9.7 ps
   * - port-register skew at SS
     - 44.8 ps of 50
     - 46.5 ps of 50
     - 23.3 ps of 45.5
     - 21.1 ps of 50
     - 24.0 ps of 50
   * - die
     - 22,641.5 um2
     - 22,641.5 um2
     - 22,641.5 um2
     - 19,947.0 um2
     - 22,641.5 um2
   * - power on the workload
     - 167.2 mW
     - 167.9 mW
     - 178.6 mW
     - 168.4 mW
     - 124.5 mW
   * - worst static IR drop
     - 0.90%
     - 0.90%
     - 0.95%
     - 0.86%
     - 0.76%
   * - worst slew at SS, of 320 ps
     - 202.1 ps
     - 218.5 ps
     - 217.1 ps
     - 313.4 ps
     - 195.8 ps

Findings of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Finding
     - Result
     - Record
   * - merged-layout DRC: 2 to 10 new M4.S.5 and M5.S.5 markers at the block on every
       level, where the top's router entered a pin from inside the edge
     - every level's abstract now closes each routing layer over the whole block with a
       window at each pin; no R0 trial of the five levels and no MY trial of the
       derivative has a new marker at the block, and ``make release`` runs the check on
       every level. The trial tops' own markers (a V5 against M6, line ends of two top
       wires) are listed, not judged. The released layouts are unchanged; their
       abstracts are not
     - ``runs/pin-access.rst``, ``runs/release-1.3.rst``
   * - the flow's hold repair counted port budgets from a register picked before the
       parasitics were read
     - the low-power level's routed repair reads the constraints after the extracted
       parasitics (``constraints_after_parasitics``), a setting that the released
       levels do not set, so their layouts stay byte for byte
     - ``flow/route_eco.tcl``, ``runs/release-1.3.rst``
   * - a hold buffer of the derivative at 313 of 320 ps of slew at SS
     - a BUFx2 (regular Vt) that hold repair put in front of eight tag macro data pins,
       40 fF of pin load on a 7.7 um wire; the low-power level mends slews within 20% of
       the limit after each hold repair, and the release record gives every level's
       worst slew
     - ``runs/release-1.3.rst``
   * - CI with a fifth level
     - the low-power level's placed flow and early run form a fourth lane beside the
       others; 13 steps passed in 18.4 minutes on a clean clone of eaf1123 on an idle
       machine
     - README

Hand-off set of the low-power level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lowpower-views`` writes the level's set into
``build/silvereye_hsr_lowpower/views/``, with the same files as the other levels' sets.
The top takes the level's own timing models, SDC and power figure; its outline, pins and
supply pins are those of release 1.0 (integration notes, The low-power level).

Open items
~~~~~~~~~~

None of these fails a check of the sign-off, and none is on the pending list.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Why it stays open
   * - the low-power figures rest on the kit's macro model
     - 43.5 mW saved, all of it macro clock-pin power
     - The kit's macros have a typical view only, which charges 1.345 pJ on every clock
       edge whatever the port does; the sign-off notes macro power and IR drop as
       estimates. No other macro data exists in the kit.
   * - surviving mutants on the low-power RTL
     - 10 and 15 (a gate's test enable inverted), 97 (a tag read enable held)
     - An inverted test enable opens a gate in function mode and changes only the
       power, which the locked bench does not measure; the macro-gate check catches the
       macro gate's form on the netlists. Number 97 is the released levels' survivor.
   * - the flow's own hold repair on the released levels
     - counts port budgets from a register picked before the parasitics are read
     - The low-power level reads them first; the released levels keep their layouts.
   * - the derivative's slew
     - 313 ps of 320 ps on one hold buffer's output at SS
     - Its cause is stated in the release record; the derivative is not rebuilt, and the
       low-power level carries the fix.
   * - the timing model and FAx1
     - the model read ``desc_valid``'s setup 15 ps short where an FAx1's CON-to-SN arc
       lay on the port's path
     - The low-power level maps no FAx1. The released levels have FAx1 cells, none on a
       port's worst path, and their models pass; the model writer's handling of the arc
       was not traced further.
   * - the derivative's start utilization
     - 60.4% against the requirements' 52%
     - As in release 1.2.
   * - DRC sampling, the bench's late synchronizer stage, model arcs without derate, no
       top-level flow
     - as in release 1.0 (the low-power level's DRC ran on 50 of 247 windows)
     - The same causes, on every level.

Release 1.2
-----------

Release 1.2 is commit 6cc4cef. It adds the compact derivative, the level
``silvereye_hsr_compact``: the released RTL on the updated kit in a 173.016 x 115.29 um
die (19,947 um2), 12% smaller than the released levels', with its own macro
arrangement, pins that stay on a top's tracks at R0 and at MY, and M9 supply straps that
land on a top's mesh at MY. The three levels of release 1.1 keep their RTL, netlists and
layouts, which came out byte for byte as released. The release also writes every level's
hand-off abstract without growth, proves the grade's RTL patch against ``rtl/``, makes
the worst-path query agree with the sign-off's hold, splits the flow's stage signatures
by stage, and runs CI's levels side by side.

``make release`` on a clean checkout of 6cc4cef built the four levels, wrote their
hand-off sets, ran the project's own checks and pin-access trials of every level, and
signed each level off with the release bars in one run of 162 minutes
(``runs/release-1.2.rst``). The commits after 6cc4cef add records and documents, a
register-to-register hold list in the worst-path query, and the merged-layout DRC of the
pin-access tops; none of these changes a built file, and ``make release`` calls neither
of the two checks.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Record
   * - frozen (``signoff/silvereye_hsr.toml``)
     - SIGNOFF PASS
     - 30 passed, 4 not applicable
     - 18 of 18
   * - ECO (``signoff/silvereye_hsr_eco.toml``)
     - SIGNOFF PASS
     - 31 passed, 3 not applicable
     - 18 of 18
   * - 1.1 GHz grade (``signoff/silvereye_hsr_1100.toml``)
     - SIGNOFF PASS
     - 31 passed, 3 not applicable
     - 18 of 18
   * - compact derivative (``signoff/silvereye_hsr_compact.toml``)
     - SIGNOFF PASS
     - 30 passed, 4 not applicable
     - 18 of 18

``signoff/pending`` was empty and ``tb/`` equalled the locked copy. Every fault trial of
the own checks caught its bad input (19 in all), the slow ones included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
     - 1.1 GHz grade
     - Compact derivative
   * - setup slack at SS
     - +65.5 ps
     - +56.4 ps
     - +37.6 ps
     - +55.6 ps
   * - hold slack at FF
     - +7.0 ps
     - +8.8 ps
     - +8.4 ps
     - +9.1 ps
   * - port-register skew at SS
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

Findings of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Finding
     - Result
     - Record
   * - no single ``make release`` of release 1.1
     - one ``make release`` of 6cc4cef covers all four levels, exit status 0
     - ``runs/release-1.2.rst``
   * - 16 router violations at R0 on the hand-off abstract
     - every abstract is written without growth, and the R0 trial of the frozen, ECO and
       grade levels ends with every net routed and no violation (was 15, 16 and 15)
     - ``runs/pin-access.rst``
   * - the worst-path query read FF hold 3.2 ps (grade) and 0.9 ps (frozen) below the
       sign-off
     - the query read its parasitics after the constraints, so the port budgets counted
       from a reference register picked on bare wires; it now reads them first, and takes
       a gate's inputs one at a time as the sign-off's timer does. In the release run it
       reads 0.0, 0.7 and 0.5 ps below the sign-off on the frozen, ECO and grade levels,
       where the two timers pick different registers within 0.02 ps of the mean
     - ``runs/hold-correlation.rst``
   * - the grade's patch was not proved against ``rtl/``
     - proved register by register (9,902 registers paired by name) among the grade's own
       checks, with a fault trial on a patch that drops the send
     - ``make grade-patch-equivalence``, ``runs/release-1.2.rst``
   * - every stage signature read all settings and the tools' include
     - each stage's signature reads the values of the settings its scripts name and its
       own command; the released netlists and final DEFs came out byte for byte, and a fill
       setting reruns fill and final only
     - ``runs/stage-signatures.rst``
   * - CI time with a fourth level
     - 11 steps in three lanes side by side, 16.8 minutes on a clean clone of 47c628c on
       an idle machine (22.8 with the derivative's whole sign-off run beside it)
     - README

Hand-off set of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compact-views`` writes the derivative's set into
``build/silvereye_hsr_compact/views/``, with the same files as the other levels' sets.
Its outline, pin layers, allowed orientations (R0 and MY), origin rule and supply-strap
positions are in the integration notes.

Open items
~~~~~~~~~~

None of these fails a check of the sign-off, and none is on the pending list.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Why it stays open
   * - the derivative's start utilization
     - 60.4% against the requirements' 52%
     - No die within the derivative's 20,000 um2 ceiling gives its netlist 52% (the core
       alone would be 22,329 um2). The derivative's own 60% target is set in its section
       of the specification for the area recovery; the released levels keep 52%.
   * - merged-layout DRC of the pin-access tops
     - 2 to 10 new M4.S.5 and M5.S.5 markers at the block on every level's trial
     - Where the top's router enters a pin from inside the block edge. The rules are
       among those that the sign-off's block DRC lists as broken by stock blocks too. The
       check stays in as a failing, listed check outside ``make signoff``; a routing
       obstruction over the block in the top or a closed band around the pins would be
       the fix, and neither was tried.
   * - hold correlation on the ECO level
     - the query reads +8.1 ps where the sign-off reads +8.8 ps
     - The two timers count the port budgets from different reference registers, which
       lie within 0.02 ps of the mean clock arrival; the register's early arrival was not
       compared.
   * - the flow's own hold repair
     - counts port budgets from a register picked before the parasitics are read
     - The same cause as the query's, in ``load_stage``; changing it would alter the
       released layouts.
   * - settings named at run time
     - none in the flow today
     - The stage signatures see a setting only where a script names it in full.
   * - the derivative's slew
     - 313 ps of 320 ps on one hold buffer's output at SS
     - Met, with little room.
   * - DRC sampling, surviving mutants, the bench's late synchronizer stage, model arcs
       without derate, no top-level flow
     - as in release 1.0 (the derivative's DRC ran on 44 of 216 windows)
     - The same causes, on every level.

Release 1.1
-----------

Release 1.1 is commit 2986ccb. It adds the 1.1 GHz speed grade, the level
``silvereye_hsr_1100``, beside the two levels of release 1.0, which it leaves as they
were: their RTL, their synthesized netlists and their final layouts came out byte for
byte those of release 1.0. The grade is a new implementation on the updated kit, with
the RTL of ``rtl/`` and the patch ``grade/silvereye_hsr_1100.patch``, in the released
outline with the released pins and macro places.

``make release`` on a clean checkout of d14575c built the three levels from the RTL,
wrote their hand-off sets, ran the project's own checks of every level, and ran the
sign-off of each level with the release bars, in 126 minutes. The frozen and ECO
levels passed. The grade failed on one fault trial, whose build step named its target
in a way that make's ``grade-%`` rule cannot match. Commit 2986ccb changes only that
trial's build command, and the grade's sign-off with the release bars, run again on the
same build folder, passed (``runs/release-1.1.rst``). The other two levels' verdicts
stand for 2986ccb, since their configurations and every built input are the same, but
one ``make release`` of 2986ccb from a clean checkout has not been run. The commits
after 2986ccb add records, documents and the grade's routed picture with its make
target, and change no built file.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Figures against the record
   * - frozen (``signoff/silvereye_hsr.toml``)
     - SIGNOFF PASS
     - 30 passed, 4 not applicable
     - 18 of 18
   * - ECO (``signoff/silvereye_hsr_eco.toml``)
     - SIGNOFF PASS
     - 31 passed, 3 not applicable
     - 18 of 18
   * - 1.1 GHz grade (``signoff/silvereye_hsr_1100.toml``)
     - SIGNOFF PASS, in the run at 2986ccb
     - 31 passed, 3 not applicable
     - 18 of 18

``signoff/pending`` was empty and ``tb/`` equalled the locked copy. In the three runs
that passed, every fault trial of the own checks caught its bad input, the slow ones
included. The own checks of the three
levels, their timing-model comparisons and the pin-access trial passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
     - 1.1 GHz grade
   * - clock period
     - 1,000 ps
     - 1,000 ps
     - 909.1 ps
   * - setup slack at SS
     - +65.5 ps
     - +56.4 ps
     - +37.6 ps
   * - hold slack at FF
     - +7.0 ps
     - +8.8 ps
     - +8.4 ps
   * - port-register skew at SS
     - 44.8 ps of 50
     - 46.5 ps of 50
     - 23.3 ps of 45.5
   * - placed cells
     - 50,733
     - 50,129
     - 49,733
   * - die
     - 22,641.5 um2
     - 22,641.5 um2
     - 22,641.5 um2
   * - power on the workload
     - 167.2 mW
     - 167.9 mW
     - 178.6 mW
   * - worst static IR drop
     - 0.90%
     - 0.90%
     - 0.95%

Hand-off set of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

``make grade-views`` writes the grade's set into ``build/silvereye_hsr_1100/views/``,
with the same files as the other levels' sets (see the integration notes). The GPU top
takes it for the faster bin, and the ECO level's set for the 1.0 GHz bin.

Open items of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The open items of release 1.0 stand for its two levels. For the grade, none of these
fails a check of the sign-off, and none is on the pending list.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Why it stays open
   * - hold at FF
     - +8.4 ps by the sign-off, +5.2 ps by the project's worst-path query on the same
       extraction
     - Met, with little room, on ``wave_credit`` into the credit counter. The cause of
       the 3.2 ps between the two readings was not looked into.
   * - ``scan_en`` into the fabric flops
     - +54.0 ps at SS, the worst setup paths
     - Their budget counts from the mean clock insertion. With an LVT tree they stopped
       routing in two of four layouts (``runs/grade-1100.rst``); the SLVT tree gave them
       room, but a later change that lengthens the tree takes it back.
   * - timing model of the credit's hold arc
     - within 2 ps in this form of the RTL patch
     - The first form of the patch, a select between two counts, made the model's
       falling hold arc 4.4 ps longer than the block's, with or without hold buffers.
       The model writer's handling of that gate structure was not understood.
   * - IR drop
     - 0.95% of the block's 1% share
     - Met after the grade's denser M5 straps, and an estimate, since the macros' stated
       power is added to their Liberty power.
   * - DRC sampling, surviving mutants, the bench's late synchronizer stage, pin access,
       model arcs without derate, no top-level flow
     - as in release 1.0
     - The same causes, on the grade's layout and RTL.
   * - CI time
     - 20.5 minutes for 9 steps on an idle machine (clean clone of 29a65bd), 29
       minutes with a whole sign-off run beside it
     - Near the 20-minute aim. The grade's synthesis at high effort, placement and early
       run are the steps added to release 1.0's CI of 12 minutes.

Release 1.0
-----------

Release 1.0 is commit 3d32fff, with the RTL of commit a0f8dc2. ``make release`` on a
clean checkout of 3d32fff built the frozen level and the kit-update ECO level from
the RTL, wrote both hand-off sets, ran the project's own checks, and then ran the
sign-off of each level with the release bars, in 57 minutes (``runs/release-1.0.rst``).
The commits after 3d32fff add records and documents, a comment in
``flow/views.tcl`` and the measuring script ``checks/reference_arrival.tcl``, and change
no built file.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Figures against the record
   * - frozen (``signoff/silvereye_hsr.toml``)
     - SIGNOFF PASS
     - 30 passed, 4 not applicable
     - 18 of 18
   * - ECO (``signoff/silvereye_hsr_eco.toml``)
     - SIGNOFF PASS
     - 31 passed, 3 not applicable
     - 18 of 18

``signoff/pending`` was empty, and every fault trial of the own checks caught its bad
input, the slow ones included. The own checks, the timing-model comparison and the
pin-access trial passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - setup slack at SS
     - +65.5 ps
     - +56.4 ps
   * - hold slack at FF
     - +7.0 ps
     - +8.8 ps
   * - placed cells
     - 50,733
     - 50,129
   * - die
     - 22,641.5 um2
     - 22,641.5 um2
   * - power on the workload at TT
     - 167.2 mW
     - 167.9 mW
   * - worst static IR drop
     - 0.90%
     - 0.90%

Hand-off set
~~~~~~~~~~~~

The GPU top takes the ECO level's set, and the frozen set serves for comparison. Both
are built from a checkout and are not committed.

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Folder
   * - frozen
     - ``make views``
     - ``build/silvereye_hsr/views/``
   * - ECO
     - ``make eco-views``
     - ``build/silvereye_hsr_eco/views/``

Each folder holds the abstract LEF, a Liberty model for each of SS, TT and FF, the
GDS, the netlist, the SPEF, the plain constraints of ``func`` and ``shift``, and the
routed database with its DEF. The integration notes say how the top uses each file.

Open items
~~~~~~~~~~

None of these fails a check of the sign-off, and none is on the pending list.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Why it stays open
   * - port-register skew on ``clk``
     - 44.8 ps frozen, 46.5 ps ECO, bound 50 ps
     - The sign-off counts 9,729 registers as port registers, and the latest one hangs
       on a branch that also carries two macro leaf buffers. Moving every late leaf up
       its branch made the spread worse (``runs/reset-release.rst``).
   * - hold at FF
     - +7.0 ps frozen, +8.8 ps ECO
     - Met, with little room. Flat timing at a top can read hold inside a block a few
       picoseconds worse than the block alone.
   * - static IR drop
     - 0.90% of the block's 1% share
     - Met, with the macros' stated power added on top of their Liberty power, so the
       figure is an estimate.
   * - DRC sampling
     - 50 of 247 windows a run
     - The sign-off samples the die at a release too. Further samples passed, seeds 2
       and 3 before the release (``runs/signoff-7.rst``) and seeds 4 to 6 of the ECO
       level after it (``runs/release-1.0.rst``).
   * - surviving mutants
     - 10 and 97
     - Neither can show at the ports (``runs/mutants.rst``).
   * - pin access from a top
     - 16 router violations at 15 pins at R0, MX without access at 42 to 171 pins
     - The abstract merges the edge band into wide obstructions, and no mirror keeps
       the pins on the kit's tracks, so the block is placed R0 only
       (``runs/pin-access.rst``).
   * - clock-to-output arcs of the models
     - 5% short of the block's derated timing, up to 24 ps
     - The model writer leaves the derate off delay arcs, and the top applies it
       (``runs/model-timing.rst``).
   * - bench
     - late first synchronizer stage
     - Only stood in for by a one-cycle skew in the bench. An empty first tile with tag
       0 that wrongly took descriptor 0 shows only in the 0xFF and random-tag trials.
   * - hand-off views
     - no top-level flow
     - No top has timed the Liberty views or joined the M9 straps.
