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
     - bench run ``test=workload`` (figure ``samples_per_cycle`` across tile ends)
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
