Low-power level
===============

The low-power level (``silvereye_hsr_lowpower``) is the released design with a clock gate
on each tag, FIFO and table macro port and each depth write port, on the updated kit in
the released outline. The gating plan, its reasons and the review findings DR-24 to
DR-28 and L-1 to L-10 are in the specification's low-power section and the design
review. These are its runs. Flow figures are the layout's own extraction at SS and FF;
sign-off figures come from ``signoff run``.

lowpower-1: gates hung on the tree directly
-------------------------------------------

The first build gated the 26 macro clock pins in the RTL patch and hung each ICGx8DC, at
the macro pin, on the level of the nearest ungated leaf's branch whose arrival came
nearest to the registers' mean less 20 ps, as the released macro leaf buffers are. The
sign-off's power check alone (``--only power``) read 125.0 mW on the workload, against
167.9 mW for the ECO level, and its slack and electrical checks passed. The groups:

.. list-table::
   :header-rows: 1

   * - Group, mW
     - ECO level
     - lowpower-1
   * - macros (fixed 60.0, clock pins, leakage)
     - 153.86
     - 110.25
   * - clock tree cells
     - 3.80
     - 3.74
   * - registers
     - 7.24
     - 7.28
   * - other logic
     - 3.05
     - 3.76
   * - total
     - 167.94
     - 125.03

By macro group the clock pins, leakage and output switching went from 22.03 to 7.36 mW
(tags), 22.06 to 3.50 mW (FIFO), 5.64 to 0.37 mW (tables) and 44.13 to 39.02 mW (depth).
The 26 gates took 0.19 mW of their own.

The tree was the problem. The gate's clock delay and its 5.6 fF clock pin sent the
search up the tree, and 15 of the 26 gates landed on one second-level branch,
``clknet_2_1__f_clk``, with a long wire each. The extra load made everything below that
branch late::

   CTS 1543 clk port registers, mean arrival 256.6 ps, from 244.0 to 403.0 ps
   CTS clk port registers now from 201.6 to 334.4 ps

The gated pins themselves ended 34 ps early to 52 ps late against the target of
229.5 ps, because each gate was hung with the gates before it already loading the same
branch. Setup at SS was +3.9 ps in the flow.

lowpower-2: a buffer in front of each gate
------------------------------------------

Each gate got a buffer of its own beside it, of the drive (BUFx2 to BUFx12f) that,
together with the level, brought the macro pin nearest to the target. The upper branch
then carried a buffer input instead of the gate's clock pin, but still the long wire to
the macro. The gated pins ended within -5.9 and +27.1 ps of the target, and the port
registers from 244.0 to 341.4 ps before the tree script's repair and 243.3 to 335.4 ps
after. Setup at SS was +32.0 ps in the flow.

lowpower-3: the buffer beside the branch driver
-----------------------------------------------

The buffer now stands beside the driver of the branch that it hangs on and drives the
long wire itself, so the branch carries one small input and a short stub for each gate.
Hold repair also began to mend slews within 20% of their limit, and the routed repair
to read the constraints after the parasitics::

   CTS gated macro clock pins from -3.1 to 9.6 ps off the target
   CTS 1543 clk port registers, mean arrival 254.6 ps, from 244.7 to 304.9 ps
   CTS clk port registers now from 231.8 to 286.8 ps

Setup at SS was +33.7 ps and hold at FF +10.2 ps in the flow. The level's own checks
then failed three ways:

- The start utilization was 53.2% of the released core, over the 52% target's one-point
  band: at medium effort the updated kit's netlist takes 0.8% more area than at high.
- The timing model's setup at ``wave_credit`` came out up to 5.5 ps under the block's
  own timing (``make lowpower-model-check``).
- The floorplan check's scan-enable tree stopped at a CKINVDCx16 that placement repair
  had put on ``scan_en``, as it took only BUF and INV cells. The check was wrong: the
  cell is an inverter, and the check now follows clock inverters too, with their parity.

lowpower-4 and lowpower-5: synthesis at high effort, no BUFx2 in front of a gate
-----------------------------------------------------------------------------------

Synthesis at high effort (lowpower-4) mapped 0.8% less area, and the start fell to
52.8%. An independent reading of the specification's section then pointed out that a
BUFx2 chosen for its delay drives the long wire to a gate's clock pin, which must keep a
clock pin's slew, so the drives became BUFx4, BUFx6f and BUFx12f (lowpower-5). Setup at
SS was +51.6 ps and hold at FF +13.3 ps in the flow.

The timing models still missed. At SS the model asked 149.75 ps of setup at
``desc_valid`` where the block needs 165.06 ps, 15.3 ps short, and ``wave_credit`` was up
to 5.3 ps short at TT. Both ports' worst paths run through a full adder, from its CON
output to its SN output::

   ^ _43796_/Y (AND2x2_ASAP7_75t_R)
   v _72137_/CON (FAx1_ASAP7_75t_R)
   ^ _72139_/CON (FAx1_ASAP7_75t_R)
   v _72139_/SN (FAx1_ASAP7_75t_R)

In the kit's Liberty, FAx1's SN has timing arcs from CON, an output pin. The released
levels have FAx1 cells too, but none on a port's worst path, and their models pass. We
take the cause to be the model writer's handling of that arc from one output to another,
which was not traced further, and the low-power level maps its adders without FAx1.

lowpower-6: no FAx1, whole sign-off run
---------------------------------------

With the adders mapped without FAx1 the start was 52.9%, and every one of the level's own
checks passed: scan shift through every chain, four-state after reset, equivalence of the
placed netlist, targets, floorplan, level check against the frozen layout, banned cells,
timing models (60 rows within 2 ps), the patch proof (9,902 registers paired, 18 macros
compared at their pins) and the macro gates, in the synthesized and in the final netlist
(26 of 34 clock pins gated, each by its own port's enable). The R0 pin-access trial
routed all 904 nets, and its merged-layout DRC found no new marker at the block.

The whole sign-off run (``--record``) passed 28 checks and failed two:

- ``electrical``: ``rst_n`` met a flop's D pin with no buffer between. Placement had put
  a buffer behind every input port, and setup repair at the clock tree stage had removed
  this one (518 buffers were removed there). The level now holds its input port buffers
  from that stage on (``keep_port_buffers``), 672 of them.
- ``faults``: the planted edit of the patch-proof trial matched no line, since the
  tables' chip enable is a context line of the patch, so the trial now appends a hunk of
  its own (``tests/cases/lowpower_table_write_only.patch``). The model trial's copy
  rebuilt the layout from the clock tree stage, because the flow's scripts had been
  edited while the run went on, and the new views replaced the edited model. That trial
  is judged again in the release run.

.. list-table::
   :header-rows: 1

   * - Group, mW
     - ECO level
     - lowpower-6
   * - macros (fixed 60.0, clock pins, leakage)
     - 153.86
     - 110.24
   * - clock tree cells
     - 3.80
     - 3.95
   * - registers
     - 7.24
     - 7.23
   * - other logic
     - 3.05
     - 2.84
   * - total
     - 167.94
     - 124.27

Setup at SS was +49.2 ps and hold +9.1 ps at FF, port-register skew 24 ps, the largest
clock slew at a register 35.9 ps, the static drop 0.79%, and the worst slew 194.9 ps
against 320 ps at SS (39% under the limit).

The cells' 14.0 mW were read from the per-instance list of lowpower-1: 7.3 mW in the
9,833 flops, 3.4 mW in clock buffers, 1.6 mW in hold buffers, 2.1 mW in other logic and
0.3 mW in clock gates. With the goal met by 26 mW, no cell was changed for power.

Three mutants survive the locked bench on the patched RTL. Numbers 10 and 15 invert the
test enable of a register gate and of a macro gate, which opens the gate in function
mode: the function is unchanged and only the power rises, which the bench does not
measure. Number 97 holds the tag read enable of buffer 0 while buffer 1 resolves, whose
read data is not used, as on the released levels. The netlist check of the macro gates
catches the second kind on the netlists, not on the RTL.

lowpower-7: input port buffers held, the released layout
--------------------------------------------------------

The input port buffers are held from the clock tree stage on (672 of them), and nothing
else changed. The layout is that of ``make release`` on commit 825daa4, and its figures
are from that run's sign-off with the release bars (``runs/release-1.3.rst``), which
passed 31 checks with 3 not applicable::

   CTS gated macro clock pins from -7.4 to 12.2 ps off the target
   SIGNOFF PASS silvereye_hsr_lowpower: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Group, mW
     - ECO level
     - lowpower-7
   * - macros: fixed power of the limits
     - 60.00
     - 60.00
   * - macros: clock pins, leakage and output switching (depth, tag, FIFO, tables)
     - 93.86 (44.13, 22.03, 22.06, 5.64)
     - 50.24 (39.01, 7.36, 3.50, 0.37)
   * - clock tree cells, the macro gates' buffers among them
     - 3.80
     - 3.96
   * - registers, the 26 macro gates among them
     - 7.24
     - 7.23
   * - other logic
     - 3.05
     - 3.04
   * - total
     - 167.94
     - 124.47

The 26 macro gates take 0.18 mW and their buffers 0.29 mW. The level saves 43.5 mW,
26% of the ECO level's power, and ends 25.5 mW under its 150 mW goal.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO level
     - lowpower-7
   * - setup at SS
     - +56.4 ps
     - +39.7 ps
   * - hold at SS, at FF
     - +33.3 ps, +8.8 ps
     - +18.9 ps, +9.7 ps
   * - worst hold into a macro input at FF, at SS (worst-path query)
     - +10.1 ps (FIFO macro 3), +79.5 ps
     - +16.5 ps (FIFO macro 1), +68.7 ps (tag macro, read address)
   * - worst setup from a depth macro's read clock (D2) at SS
     - +95.3 ps
     - +121.1 ps
   * - worst setup into a macro gate's enable at SS
     - no gate
     - +222.3 ps (a depth write gate, from ``d3_pass``)
   * - port-register skew at SS
     - 46.5 ps of 50
     - 24.0 ps of 50 (23.0 ps from the mean by the target script, of 30)
   * - largest clock slew at a register or macro
     - 36.3 ps
     - 36.0 ps
   * - worst slew at SS
     - 218.5 ps of 320
     - 195.8 ps of 320 (39% under the limit)
   * - static IR drop
     - 0.90%
     - 0.76%
   * - placed cells, cell area
     - 50,129, 7,605 um2
     - 51,226, 7,743 um2
   * - start utilization
     - the frozen floorplan (52.2%)
     - 52.9%

The gated macros' longer unshared clock path shows at SS, where hold into a tag macro's
read address is 10.8 ps less than the ECO level's worst into any macro, but at FF, where
hold binds, the worst into a macro is 6.4 ps better than the ECO level's. The worst-path
query reads hold at FF 0.5 ps below the sign-off (+9.2 against +9.7 ps).
