Design review
=============

The plan was reviewed by reading, against the requirements, before any design work,
and each finding below was shown on a concrete failing case and is fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Two beats at one address on consecutive cycles, first touch of the word in a
       tile. The second beat found the word-valid flag still clear, took the clear
       value in place of the first beat's result, and the first write was lost.
     - D1 registers a 4:1 select with the two bypass hits ahead of the flag and the
       clear value last.
     - bench run ``test=bypass`` (back-to-back and two-apart beats at one address,
       first touch in a tile)
   * - DR-2
     - serious
     - The first beat of a translucent primitive, or of the 257th primitive, went
       through D3 into the old buffer, and its descriptor overwrote a table entry that
       the old pass still needed.
     - Flush causes are decided on the beat held in D0. The pipeline drains, the
       buffers swap, the descriptor goes into the new table, and only then does the
       beat move on.
     - bench run ``test=flush`` (257th primitive, translucent after opaque)
   * - DR-3
     - serious
     - An opaque beat one cycle ahead of a translucent beat at the same address was
       still in D1, so the buffer showed no visible sample, and the translucent
       primitive covered it without a flush.
     - The translucent test reads the buffer's visible flag after the drain.
     - bench run ``test=bypass`` (opaque then translucent on consecutive cycles at
       one address)
   * - DR-4
     - serious
     - Four primitives without beats filled the descriptor queue. The next
       descriptor could not be taken, and ``desc_ready`` stayed low for good.
     - Every primitive sends at least one beat, with an empty mask where it covers no
       sample. The bench asserts the rule, and the block flags a break of it in
       ``STATUS.TAG_ERROR``.
     - bench run ``test=edge_cases`` (five or more empty primitives in a row)
   * - DR-5
     - serious
     - A pass whose queues all ended on a multiple of eight quads, a pass with no
       survivors, and an empty tile sent no flagged wave, so the cluster could not
       close the pass or the tile.
     - A wave with no quads carries ``end_of_pass`` and ``end_of_tile`` where no short
       wave is left to carry them.
     - bench run ``test=edge_cases`` (multiples of eight quads, empty last pass, empty
       tile)
   * - DR-6
     - serious
     - Loading the window from the survivor map and the single-port table between
       scans added about 9 cycles to a tile with 8 survivors, about 137 cycles against
       128.
     - A pipelined find-first overlaps the match scan, and the descriptors are read
       during its first ``WINDOW`` cycles.
     - bench run ``test=small_tile`` (figures ``small_tile_scans`` and
       ``small_tile_resolve_cycles``)
   * - DR-7
     - serious
     - A drain at every ``rast_last`` left D0 idle for 3 to 4 cycles a tile, about 2%
       below 16 samples a cycle on a tile of 192 beats.
     - A tile-parity bit in every stage picks the tag buffer and the word-valid set,
       so the next tile follows with no drain.
     - bench run ``test=workload`` (figure ``samples_per_cycle`` across tile ends) and
       ``test=edge_cases`` (a tile of one to eight beats and the next tile, from rest,
       taken without a gap)
   * - DR-8
     - serious
     - The credit counter loaded its reset value from a register of the same reset
       domain, so a core reset with waves outstanding allowed more waves in flight
       than the cluster had room for.
     - The counter resets to zero, the cluster grants its credits as pulses after
       reset, and pulses during reset are ignored.
     - bench run ``test=core_reset`` (core reset with waves outstanding)
   * - DR-9
     - serious
     - A fabric reset one ``hclk`` cycle after a write request cleared the held address
       and data while the core side still made the write, so a core register was
       written with zero.
     - The holding registers have no reset and load only when an access starts, and a
       reset clears only the request.
     - bench run ``test=fabric_reset`` (fabric reset one cycle after a write request)
   * - DR-10
     - serious
     - Registers behind a clock gate whose enable was only their own event got no
       clock edge in reset, so counters and valid bits kept their power-up values.
     - Every gate's enable includes its domain's synchronized reset.
     - four-state simulation after reset, and the sign-off's gate-level runs from
       random starts
   * - DR-11
     - serious
     - The depth loop already takes the five cycles allowed (port, D0, D1, D2, D3), so
       a separate skid stage would have made six.
     - The skid buffer's main register is D0, and the pins drive it directly.
     - the depth unit's assertion that a beat leaving D0 is written three cycles
       later, in every bench run
   * - DR-12
     - serious
     - A 180 x 120 um core came to about 58% utilization once the scan flops (SDFH is
       25% larger than DFFHQN) and the taps were counted.
     - The core is sized from the area after the scan swap and with the taps, about
       192 um by 471 rows (127 um).
     - floorplan script's utilization figure
   * - DR-13
     - serious
     - The instance estimate left out the hold buffers on the 1,572 driven macro
       inputs (about five each) and on the scan shift paths.
     - Both are budgeted (about 48,800 at ``WINDOW`` = 8). The macros' clock pins hang
       on the register tree, and hold delay goes on shared nets before they fan out.
     - first placement's instance count
   * - DR-14
     - serious
     - The 256x64 tables turned by 90 degrees to face the matcher had their M4 supply
       stripes parallel to the M5 straps, so the grid could not reach them.
     - No macro is turned by 90 degrees.
     - sign-off grid and macros checks
   * - DR-15
     - serious
     - The D2 budget came to about 1,002 ps once the clear gate, the 5% derate, the
       clock OCV to the macros and the ECO reserve were counted.
     - The clear value is folded into the registered select, the OCV is budgeted, the
       depth macros share their D3 flops' clock branch, and compare-then-select is the
       fallback.
     - placed timing at SS (worst D2 paths)
   * - DR-16
     - serious
     - Every hold buffer in the kit is below x2, and swapping them in place for BUFx2
       lost 11 to 28 ps of hold each at FF, and more at SS.
     - The ECO repairs hold by insertion, with the banned cells as don't-use, at both
       corners on the new RC.
     - ECO sign-off (hold at SS and FF)
   * - DR-17
     - minor
     - Only M6 carries signals east or west over a macro, and a column of depth macros
       at the west edge would have put all 611 west pins on it.
     - The depth macros stand in rows along the north and south edges, clear of the
       pins' path.
     - global-route congestion map of the first placement
   * - DR-18
     - minor
     - The ``hclk`` domain has about 100 flops, which cannot fill its share of eight
       equal chains.
     - Seven balanced ``clk`` chains and one ``hclk`` chain.
     - scan shift simulation of every chain

A later change to the architecture is reviewed in the same way, and its findings are
added to this table.

Second review
-------------

A second reading of the plan against the requirements raised four cases at the
reset edges and the tag rules. Each was turned into a directed bench test and run
on the design as it stood. Two held and were fixed, two were already handled and
are now written down.

.. list-table::
   :header-rows: 1
   :widths: 6 12 32 28 22

   * - Case
     - Outcome
     - Case as raised
     - What was done
     - Covered by
   * - R2-1
     - already handled
     - The closing beat of an empty first tile after a core reset carries tag 0 as a
       don't-care. Taken as primitive 0, it would put descriptor 0 into the empty
       tile's table, and the next tile's tag-0 primitive would find no new tag.
     - The interface already said that an empty beat with ``rast_last`` carries no
       primitive and that its tag is ignored. It now also says that this holds
       whatever the tag, and that a primitive that covers nothing sends its empty
       beat without ``rast_last``.
     - bench runs ``test=core_reset`` (closing tags 0, 0xFF and random after a core
       reset) and ``test=edge_cases`` (a tile whose last primitive is empty)
   * - R2-2
     - fixed
     - The fabric side leaves reset one or two ``hclk`` cycles after ``hresetn``
       rises. A transfer in that window was dropped and answered OKAY.
     - The address phase is kept in early registers, its data phase waits, and the
       access is performed in the first fabric cycle. The bench then showed that a
       fabric reset falling in a write's data phase wrote data that the master no
       longer drove. A write is now passed to the core two cycles after its data
       phase, so such a reset withdraws it.
     - bench run ``test=fabric_reset`` (first transfer right after the pin, with a
       one-cycle skew for a late synchronizer stage, and a reset swept over every
       cycle of a write)
   * - R2-3
     - fixed in the specification
     - The block and the shader cluster synchronize the shared core reset apart and
       may release in different cycles. A credit sent while the block is still in
       reset is lost for good.
     - The interface sets the earliest first credit at the cycle that starts at the
       third ``clk`` edge after ``rst_n`` rises, which covers a synchronizer stage
       that resolves one cycle late. The design already counts every pulse from
       then on.
     - bench run ``test=core_reset`` (32 credits from that cycle, ``rst_n`` rising
       at five phases, half the trials one cycle early)
   * - R2-4
     - already handled
     - The AHB holding registers' clock gate opens in reset, so they might load the
       bus while the core side still samples a pending write.
     - Their load condition excludes the reset, so the gate opens but the value is
       kept. Assertions in ``hsr_ahb`` now state that they change only where an
       access starts.
     - RTL assertions, and bench run ``test=fabric_reset`` (reset swept over every
       cycle of a write, every RW register read back)

Third review
------------

A third reading of the RTL and the delivered levels against the requirements found three
faults in the RTL and one target that no check measured on a delivered level. Each RTL
fault was shown by a bench test on the RTL as it stood, and every level was built again
from the mended RTL (``runs/rtl-change-2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 12 32 28 22

   * - Case
     - Outcome
     - Case as raised
     - What was done
     - Covered by
   * - R3-1
     - fixed
     - ``rast_ready`` and ``desc_ready`` stayed high in the core reset's first cycle, so
       a beat or descriptor was taken at the edge where the reset clears the input, and
       lost.
     - Both are now their register gated by the synchronized reset, as ``wave_valid``
       was; the interface gives the reset's entry at the ports.
     - the bench's transfer check in every run, and the ``reset_entry`` part of run
       ``test=core_reset`` (``rst_n`` falling at five phases)
   * - R3-2
     - fixed
     - The depth unit's assertion that a beat reaches D3 three cycles after D0 failed
       after a legal core reset of three or four cycles.
     - It now also needs the reset low in the three cycles it looks back over; no
       other assertion looks back further than one cycle.
     - the ``short_reset`` part of run ``test=core_reset``, with the assertions on
   * - R3-3
     - fixed
     - A pass of more than ``WINDOW`` survivors took about 83 cycles a match scan, not
       the specification's 64.
     - The next window is found during the running scan, the scans follow each other
       without a gap, and each queue sends its closed quads while the next scan fills
       its other half.
     - the ``resolve_time`` and ``resolve_stalled`` parts of run ``test=small_tile``
   * - R3-4
     - fixed
     - The ECO level's SLVT share was measured by no check.
     - The target script's SLVT share runs on the ECO's final layout in ``make eco``
       and ``make eco-check``.
     - ``make eco-check``, and the ECO sign-off's fault trial ``eco_slvt_swapped``

Compact derivative
------------------

The plan's derivative section was read against the requirements before the derivative's
floorplan was written. Its findings are entered here with the run or check that covers
each on the derivative (``silvereye_hsr_compact``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-19
     - serious
     - On a 170.9 um core the released macro rules need 59.2 um for the two depth rows
       against a western third of 57.0 um, and put the north table 11.9 um from the
       FIFO column, under the 14 um rule.
     - The derivative's own arrangement: the tag macros continue the depth rows, and
       the tables stand 14 um west of the FIFO column, 25.3 um east of the rows.
     - floorplan check and placement check of the derivative (``make
       compact-check-floorplan``), and its whole sign-off run
   * - DR-20
     - serious
     - At the released split of the wave builder the middle region reaches about 70%
       density, and a flush tag column cuts every row between the west and middle.
     - No tag column: the wave builder takes the column between the rows and the
       tables, the band between the rows and the gap between the tables.
     - global-route congestion of the derivative's first placement (compact-1)
   * - DR-21
     - serious
     - The released M9 supply straps put VSS 2.6 um from VDD at a 10.8 um pitch, so
       at MY every VDD strap lands where the top expects VSS.
     - VDD and VSS alternate every 5.4 um, symmetric about the die's centre line.
     - pin-access trial at MY with the supply pins held to the top's mesh (``make
       compact-pin-access-my``); the released straps fail it
   * - DR-22
     - serious
     - The updated kit's cells put the derivative's start near 60%, which the
       released 52% target would fail.
     - The derivative's own start target (60%, from its first netlist), held by the
       target script; the released levels keep 52%.
     - target script on the derivative (``make compact-targets``), and its case on a
       start layout with the released core
   * - DR-23
     - minor
     - 173.2 x 115.5 um is over the ceiling and off the grids, and puts mirrored M5
       pins 8 nm off track; north and south pins on M7 cannot meet the width rule.
     - 173.016 x 115.29 um, 24 nm modulo 48 nm wide, north and south pins on M5; the
       floorplan script stops on a width that breaks the rule.
     - pin-access trial at MY (signal pins held to the top's tracks)

Reading of the derivative's floorplan section
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once written, the specification's derivative section was given, with the requirements
and nothing else, to a reader who had not written it, to break. The findings and what
was done:

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 50

   * - Finding
     - Severity
     - Finding as raised
     - What was done
   * - C-1
     - serious
     - The requirements set a 52% start; the derivative starts at 60.1%, and no die
       within the 20,000 um2 ceiling gives this netlist 52% (its core would be 22,329
       um2).
     - Stands as the derivative's one departure from the requirements, set by the
       plan's derivative section for the area recovery. The section says so, and the
       release notes list it.
   * - C-2
     - serious
     - Slices sit in 6.43 um channels, whose rows are shorter than the 14 um that the
       section names as the shortest segment with taps of its own.
     - The channels are the released levels' own, whose short rows take taps from the
       tap insertion's halo rule; the 14 um rule is kept between macro groups. The
       sign-off's placement check holds every cell within reach of a tap.
   * - C-3
     - serious
     - The IR estimate used the whole core where the macros keep their area (the cells'
       current per unit area rises about 18%, not 14%), and ended with no figure.
     - Base corrected in the section; the drop is measured by the sign-off on the
       derivative's layouts with the released M5 straps and with the denser ones.
   * - C-4
     - serious
     - "An M5 strap under every M6 strap" cannot be built, M5 running north and south,
       and the pitch per net was not given.
     - The section now says a pair of M5 straps, VDD and VSS, every 5.4 um in place of
       10.8 um.
   * - C-5
     - serious
     - The mesh's phase at the top is not stated, and a trial that takes the mesh from
       the block's own straps passes at R0 by construction.
     - The integration notes give the straps' positions and nets. The trial takes the
       mesh from the block at R0 and keeps the same origin at MY, so only the MY run
       judges, and the released straps fail it.
   * - C-6
     - minor
     - The mirror rule holds only if the top puts the block's origin on the same track
       residue at R0 and MY; M7 cannot be mirror-safe at any width.
     - The integration notes state the origin rule (a multiple of 0.432 um in x).
   * - C-7
     - minor
     - A 420-row die also fits the ceiling at 0.19% off 3:2, and the die area was
       given as 19,946.5 um2.
     - The section states the 0.1% aspect used and the area as 19,947.0 um2.
   * - C-8
     - minor
     - 59.16 um rounds to 59.2, and the span counts the fourth channel.
     - Corrected; the fourth channel holds the fourth slice.
   * - C-9
     - minor
     - Macro sizes and the FIFO gaps were not given.
     - Sizes and the five equal gaps are in the section.
   * - C-10
     - minor
     - Flush rows may leave macro pins off the M4 tracks.
     - The macro script snaps each macro so that its M4 pins lie on tracks, as for the
       released levels.
   * - C-11
     - minor
     - Which tag macros form a buffer is not said, and tag writes may cross the band.
     - Timed on the routed derivative: the sign-off's setup at SS covers the D3 and D4
       to tag-write paths.
   * - C-12
     - minor
     - The bypass and input fan-out spread over rows 88.7 um long, and the clock plan
       is not given.
     - The clock tree and its port-register bound are the released levels'; the
       derivative's sign-off run reports setup, hold and port skew.
   * - C-13
     - minor
     - North and south pin spans are not given, and M5 pins over macros cannot drop to
       cells there.
     - The pin script's windows are the released ones; the routed derivative and the
       pin-access trials show whether every pin is reached.
   * - C-14
     - minor
     - The taps were counted twice in the growth to about 64%.
     - The section gives the measured end, 64.4% on the first routed layout.
   * - C-15
     - minor
     - The new regions have no density figures.
     - The congestion map of the first placement stands in for them (compact-1).
   * - C-16
     - note
     - One west pin more than the ports listed in the requirements.
     - The block has 611 west ports (counted in the pin stage of the derivative), as
       the released levels have.
   * - C-17
     - note
     - Terms from other sections are used undefined, and M5 and M6 carry straps.
     - They are defined in the plan's earlier sections; the power grid section gives
       the straps on M5 to M7.

Low-power level
---------------

The plan's low-power section was read against the requirements, the plan and the
released design's figures and sources before the RTL patch and the clock tree script were
written. Its findings are entered here with the run or check that covers each on the
level (``silvereye_hsr_lowpower``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-24
     - serious
     - An ICGx2 drives a 25.2 fF macro clock pin at about 113 ps of slew at TT, against
       60 ps at a clock pin, so all gated pins would fail the clock check, and the
       flow's repair works to the macro's own 227 ps limit.
     - The macro gates are ICGx8DC (``hsr_macro_clock_gate``), and the tree's Vt swap
       of clock gates leaves them alone.
     - the sign-off's clock-pin slew at TT on the level (``clocks`` and ``electrical``
       in its whole run)
   * - DR-25
     - serious
     - With the macro pins behind gates, the released leaf-buffer step finds no pins,
       the macro clocks arrive 20 ps or a gate delay late, and hold into FIFO macro 3
       (+10.1 ps at FF on the ECO level) falls to about -9.9 ps on 948 inputs at once.
     - Each gate is taken off the clock net before the tree is built and hung behind a
       buffer of its own at the registers' mean less 20 ps; its enable is timed from
       its own earlier arrival, and hold on the gated macros' inputs is repaired with
       the allowed buffers.
     - placed and routed hold at SS and FF; worst hold paths into gated macros in the
       release record
   * - DR-26
     - serious
     - The breakdown left out the 60 mW that the limits add to the macros, so the cells
       seemed to take 74 mW; they take about 14 mW, and the 17.9 mW to save must come
       from the macro clocks.
     - Breakdown restated from the ECO level's report (60.0 + 91.45 + 2.41 + 14.1 mW);
       the tag, FIFO and table gates are the lever, the depth write gates the reserve,
       and the gates' own power is counted.
     - the sign-off's power groups of the level beside the ECO level's
   * - DR-27
     - minor
     - The depth slices and the tag buffers share one 64x64 wrapper, so gating in the
       wrapper would also gate the eight depth read clocks, which launch the D2 cycle.
     - Wrapper parameters ``GATE_READ`` and ``GATE_WRITE``; the depth read ports stay
       on the clock.
     - D2 worst paths at SS on the level; ``make lowpower-macro-gates``
   * - DR-28
     - minor
     - The depth macros write only on a beat with a passing sample, and their write
       enable comes from D3 registers, outside the D2 path, yet their write clocks were
       left ungated.
     - The depth write ports are gated like the tag write ports.
     - power groups; the locked bench on the patched RTL

Reading of the low-power section
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once written, the specification's low-power section was given, with the requirements and
nothing else, to a reader who had not written it, to break. The findings and what was
done:

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 50

   * - Finding
     - Severity
     - Finding as raised
     - What was done
   * - L-1
     - serious
     - The saving rests on the macro model, which charges a full clock-pin energy to an
       idle port, and no figure is marked as an estimate.
     - The section now says that the figures are the kit's macro model, typical view
       only, which the sign-off itself notes as an estimate, and that the limits' fixed
       macro power comes on top of the Liberty internal power. No other macro data
       exists in the kit.
   * - L-2
     - serious
     - A gated clock leaves the tree higher up than the released leaf, so its unshared
       path and the OCV on hold into the macro and setup out of it grow; the section
       called hold "the released problem".
     - The claim is gone. The section states the longer unshared path, and the release
       record gives the worst hold into the gated macros at SS and FF and the D2 and
       gate-enable setup at SS, on the sign-off's parasitics, beside the ECO level.
   * - L-3
     - minor
     - The buffer's drive is chosen for arrival alone, and a BUFx2 on a long wire can
       break the 60 ps clock-pin slew at the gate's clock input.
     - BUFx2 is no longer among the drives (BUFx4, BUFx6f, BUFx12f), and the sign-off's
       clock-pin slew covers every gate input; the record gives the level's worst slews.
   * - L-4
     - minor
     - Setup on the 26 gate enables is asserted but not shown.
     - The worst-path query lists the worst setup into the macro gates' enables at SS,
       in the release record; the sign-off's gating check times them.
   * - L-5
     - minor
     - The port-register spread is not held to a limit in the section.
     - The section gives the project's 30 ps and the sign-off's 50 ps bounds and the
       level's measured spread.
   * - L-6
     - minor
     - The reason for leaving the depth read ports ungated contradicted the arrival
       scheme (no gate delay enters the cycle).
     - Restated: the enable's lost gate delay and the longer unshared launch clock, for
       about 5 mW that the goal does not need.
   * - L-7
     - minor
     - The power tables mixed clock power with leakage without saying so, and quoted
       macro leakage as the cells'.
     - Columns labelled, leakage split out, cell leakage (0.06 mW at TT) given.
   * - L-8
     - minor
     - "Each macro gate held open" could mean scan_en held high, which would hide a
       change to a register gate's enable; the bench on the level is not stated.
     - The section says the proof replaces each macro gate by a wire with scan_en free,
       and that the level's sign-off runs the bench, coverage and mutants on its RTL and
       netlists.
   * - L-9
     - minor
     - The level's hand-off views are not listed.
     - A hand-off paragraph lists them and their make target.
   * - L-10
     - minor
     - References to the grade, the derivative and DR-27 cannot be resolved from the
       section alone.
     - Each is cited by its section of this specification or of the design review.

Spare-cell base and metal-only revision
---------------------------------------

The plan's section on the base and its revision was read against the requirements, the
plan and the released design's sources and figures before the base patch, the spare
script and the ECO stage were written. Its findings are entered here with the run or
check that covers each on the base (``silvereye_hsr_spare``) and the revision
(``silvereye_hsr_metalfix``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-29
     - serious
     - The locked testbench fails as soon as its own credit count passes 32, so an
       over-crediting test fails before it can read ``CREDIT_ERROR``, and past 63 the
       6-bit count wraps to 0 while the testbench's count says 64.
     - In the over-crediting test alone the 33rd credit is the expected event, whose
       result is ``CREDIT_ERROR`` set, and the test stays below 64. The bench patch
       changes the ``ID`` value and that check, and adds the model's flag and the test;
       each hunk is listed below.
     - the revision's testbench on its RTL (``over_credit`` run) and netlists in its
       sign-off; the patched testbench fails on the base's RTL
   * - DR-30
     - serious
     - A tapped net that runs on M6 or M7 (``credit_count[5]``, the reset) would lose its
       V5 to M9 shapes if it were routed again in M2 to M5.
     - A tapped net keeps its base wiring, held as special wire, and only a branch from
       its base pin nearest to the new pins is routed. The stage refuses to route again
       a cut net with wiring above M5, and lists each tapped net's base layers. The
       reset net ``_11916_`` has wiring on M6 and M7 and kept it.
     - the revision's frozen check (layers V5 to M9, 14 of 14 items)
   * - DR-31
     - serious
     - A later change to a shared flow setting moves the base, so the mapping table's
       net names vanish, or the revision passes ``[frozen]`` against a base whose masks
       were never made.
     - The base's digest (final DEF, GDS with its time stamps cleared, final and
       synthesized netlists) is committed, and the stage stops on any difference before
       it changes anything.
     - fault trial ``metalfix_changed_base`` of the revision's sign-off
   * - DR-32
     - serious
     - The sign-off's DRC checks 50 of the 247 windows, drawn with a fixed seed, so most
       changed windows go undrawn.
     - Sign-off DRC runs with other draws (``--only drc --seed N``) and the router's
       report on every changed net; the record names the draw that checked each changed
       window.
     - ``runs/metalfix.rst``, changed windows (``eco/changed_windows.py``)
   * - DR-33
     - minor
     - At a count of 32 the cluster holds no wave, so a pulse in a cycle with a send is a
       33rd credit that the "no wave is sent" wording left unflagged.
     - The flag is set on any pulse counted while the count is 32 or more, whatever the
       send.
     - the ``over_credit`` run, with a pulse in the cycle of a send at 32

Reading of the base and revision section
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once written, the specification's section on the base and the revision was given, with
the sources and the built layouts but not this table, to a reader who had not written it.
The findings and what was done:

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 50

   * - Finding
     - Severity
     - Finding as raised
     - What was done
   * - S-1
     - serious
     - The revision changes 17 of the 247 DRC windows and a draw checks 50, so a changed
       window has about one chance in five; drc, lvs and routing had not yet run on the
       revision.
     - Four draws ran to the end (the default and seeds 3 to 5) and passed, and after the
       release run five more (seeds 8, 18, 23, 24 and 31) on its build; 15 of the 17
       changed windows were drawn, 2 are covered by the router's check alone, and the
       record lists each. The revision's whole sign-off runs drc, lvs, routing and
       antenna. The project writes no DRC of its own, as DR-32 asks.
   * - S-2
     - minor
     - The splice excused any marker between a tapped net and its branch, whatever the
       rule or place.
     - It now excuses only a short, spacing or minimum area on M1 within 3 um of the tap
       cell, and a fault trial with a branch's end-of-line marker on M2 must fail it.
   * - S-3
     - minor
     - The section claimed that the mapping checks what ``CREDIT_ERROR`` reads; the
       script only printed it.
     - The mapping now fails unless the next state it builds reads exactly the 18
       registers and ports of the synthesized register. Polarity rests on the sign-off's
       equiv and rtl checks and on the project's own proof of the final netlist.
   * - S-4
     - minor
     - Gates are taken from the module nearest their inputs' drivers, not their taps:
       a NOR2 came from a module 42 um away, for 536 um of new wire.
     - Not changed; the revision meets timing with +97.4 ps of setup and +30.2 ps of hold
       through it. The north centre keeps four NOR2 and five NAND2 for the next change.
       Listed as open in the release notes.
   * - S-5
     - minor
     - ``wave_credit`` now reaches a register 81 um from the east edge, which becomes a
       port register held to the 30 ps band, and nobody had measured it.
     - The revision's target script counts 1,544 port registers on ``clk``, 15.0 ps from
       their mean at SS; its timing models are checked against the block.
   * - S-6
     - minor
     - The over-crediting test stays below 64, so the wrap is never tested, and the test
       had not run on a netlist.
     - The plan keeps the test below 64 (DR-29); the wrap stays untested and is listed.
       The sign-off's gatesim runs every test, ``over_credit`` included, on the
       revision's synthesized and final netlists.
   * - S-7
     - minor
     - The section said 40 grid modules and 6 added; the log says 26 and 20.
     - Corrected.
   * - S-8
     - minor
     - The spare check's fault fails by 0.92 um only (20.92 um against 20).
     - Kept at the requirements' 20 um; listed.
   * - S-9
     - minor
     - The section said an ID bit moves in M1 and M2; revision 2 routed the moves in M2
       to M4.
     - Corrected.
   * - S-10
     - minor
     - The stage's signature covered neither the revision's netlist nor the mapping
       script, and the committed table was never compared.
     - The stage now depends on both, writes the table again from the base and the
       revision's netlist, and stops when it differs from the committed one.
   * - S-11
     - minor
     - Nothing showed that the stage repeats or that the base rebuilds to its digest.
     - The stage ran twice with the same final DEF and netlist. The release run rebuilds
       the base from a clean checkout, and the stage's digest check compares it: in the
       release run of release 1.4 the base matched its digest, and the revision's final
       DEF and netlist equalled those of the start on 3de7042 (``runs/release-1.4.rst``).
   * - S-12
     - minor
     - The section cited run records that did not exist, and no power or IR figure of
       the base was recorded.
     - ``runs/spare.rst`` and ``runs/metalfix.rst`` now hold them, from each level's
       whole sign-off run.

Hunks of the revision's bench patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/silvereye_hsr_metalfix_tb.patch`` has four hunks in the reference model and nine
in the testbench. Outside the patch, ``design_metalfix.json`` adds the twelfth run,
``+test=over_credit``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 36

   * - Hunk
     - File
     - Change
     - Reason
   * - 1 (@@ -13,7)
     - hsr_ref_model.sv
     - ``ID_VALUE`` becomes 32'h5E7E_0002
     - Revision 2 reads 0x5E7E0002 in ID
   * - 2 (@@ -262,6)
     - hsr_ref_model.sv
     - Adds ``credit_error`` to the reference model
     - The model holds CREDIT_ERROR the way it holds TAG_ERROR
   * - 3 (@@ -298,6)
     - hsr_ref_model.sv
     - ``reset()`` clears ``credit_error``
     - CREDIT_ERROR is 0 after a core reset
   * - 4 (@@ -307,6)
     - hsr_ref_model.sv
     - New ``credit_pulse(count)``: sets ``credit_error`` and returns 1 for a pulse counted at a count of 32 or more
     - The rule that sets the bit, with ``count`` taken before that cycle's send
   * - 5 (@@ -160,11)
     - silvereye_hsr_tb.sv
     - New bench state: ``over_credit``, ``credit_pulse_edge``, ``credit_on_send``, ``last_credit_edge``, ``credit_errors``, ``credit_errors_with_send``, and ``shadow_credit_error``
     - Stimulus controls and the CREDIT_ERROR shadow. All default to off or 0, so the existing tests run as before
   * - 6 (@@ -361,7)
     - silvereye_hsr_tb.sv
     - ``core_drive`` gets two more credit sources ahead of the burst: one pulse at a set core edge, and one pulse in a cycle whose send happens at 32 credits (read from ``wave_valid``, which comes from a register)
     - Lets over_credit put the 33rd credit on a chosen edge, or in the same cycle as a send at 32. Both are inactive unless over_credit sets them
   * - 7 (@@ -455,10)
     - silvereye_hsr_tb.sv
     - The credit check. A pulse counted at a count of 32 or more (taken before that cycle's send) is still a bench error ("bench returned more than 32 credits"), except in over_credit, where it is the expected event and sets the shadow. There is also a guard at a bench count of 64.
     - The one change to the credit check. The old check (``credits > 32`` after the update) missed a pulse and a send in one cycle at 32, so the new one is stricter and equal otherwise. The guard stops any test from reaching the wrap of the six-bit count
   * - 8 (@@ -938,7)
     - silvereye_hsr_tb.sv
     - A completed STATUS write with bit 1 set clears ``shadow_credit_error``, and bit 0 still clears ``shadow_tag_error``
     - CREDIT_ERROR is RW1C
   * - 9 (@@ -969,10)
     - silvereye_hsr_tb.sv
     - A STATUS read must have bits 31:2 at zero and bit 1 equal to ``shadow_credit_error``. The TAG_ERROR check is unchanged
     - Bit 1 is now defined. Outside over_credit the shadow stays 0, so the existing tests still require bit 1 = 0, as the locked check did
   * - 10 (@@ -1391,6)
     - silvereye_hsr_tb.sv
     - ``core_reset_begin`` clears ``shadow_credit_error``
     - A core reset clears CREDIT_ERROR. A fabric reset does not, because the interface specification (Resets of one domain) says the core keeps its registers
   * - 11 (@@ -3029,6)
     - silvereye_hsr_tb.sv
     - New tasks ``wait_sent``, ``wait_bus_quiet`` and ``test_over_credit``
     - The over-crediting test, with and without a send in the pulse's cycle, the clear, the same-cycle write and both resets
   * - 12 (@@ -3187,6)
     - silvereye_hsr_tb.sv
     - A process that runs ``test_over_credit`` for ``+test=over_credit``
     - One process per test, as the bench already does
   * - 13 (@@ -3229,7)
     - silvereye_hsr_tb.sv
     - Adds "over_credit" to the list of known test names
     - Without it the new run fails as an unknown test
