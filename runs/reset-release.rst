Reset release and the second review
===================================

A second reading of the plan raised four cases at the reset edges and in the tag
rules (``doc/design_review.rst``, second review). Each became a directed test in the
bench, and the bench was run on the frozen RTL before anything was changed.

Bench on the frozen RTL
-----------------------

The bench's AHB master used to wait two ``hclk`` edges after ``hresetn`` rose, so it
never met the fabric side's synchronized reset. Started in the first cycle after the
pin instead, its first transfer was answered OKAY and lost. The other three cases
passed: an empty closing beat takes no descriptor whatever its tag, the credit
counter counts every pulse from the third ``clk`` edge after ``rst_n`` rises, and
the AHB holding registers keep their value through a fabric reset.

The first fix kept an address phase that meets the synchronized reset in early
registers and performed it in the first fabric cycle. The fabric reset sweep then
failed in 4 of 36 trials, each with ``hresetn`` falling in the data phase of a
write::

    write of ... to 018, hresetn falling 0.03 cycles from the edge that takes the address phase: reads 195faf45, expected 29947c20 or a2217e37
    write of ... to 004, hresetn falling 0.95 cycles from the edge that takes the address phase: reads 30509cb7, expected 5e3a6dc8 or a67f4bc4

A master resets its bus at once, while the slave sees the reset two edges later, so
the slave took the undriven write data and passed the write on. The request hold-off
counter now holds every write for two cycles after its data phase, and a reset that
fell in the address or data phase reaches the slave first and withdraws the write.
A write takes two more ``hclk`` cycles than before.

Each new check was also run on throw-away copies of the RTL with a fault planted,
and failed there:

.. list-table::
   :header-rows: 1

   * - Case
     - Planted fault
     - Run that failed
   * - R2-2
     - address phase in the synchronized reset dropped (the frozen RTL)
     - ``test=fabric_reset``
   * - R2-2
     - early address phase kept, but its data phase answered at once
     - ``test=fabric_reset``
   * - R2-3
     - credit counter held in reset one cycle longer
     - ``test=core_reset``
   * - R2-1
     - a closing beat tagged with the next sequence number takes a descriptor
     - ``test=core_reset``, ``test=edge_cases``
   * - R2-1
     - an empty beat before the first primitive after reset starts one
     - ``test=core_reset``

The late synchronizer stage is stood in for by the bench alone: the master, or the
shader cluster, leaves reset one cycle ahead of the block's pin. The bench cannot
show the design's own synchronizer resolving late. An empty first tile with tag 0
that wrongly took descriptor 0 would not show at the ports, because its waves come
out right; the trials with closing tags 0xFF and random values catch that fault.

Layout
------

The rebuilt layout put six credit-counter flops on a leaf 33 ps after the port
registers' mean at SS (the project's target script, final layout), over the 30 ps that
the port budgets allow. The tree builder balances all sinks together, so the clock tree
stage now moves each leaf whose port registers arrive more than 15 ps late up its own
branch, to the level nearest the mean::

    CTS 1543 clk port registers, mean arrival 243.5 ps, from 240.0 to 274.4 ps
    CTS clkbuf_leaf_51_clk (6 port registers) from 274.4 to 248.8 ps, on clknet_4_9_0_clk
    CTS clkbuf_leaf_47_clk (1 port registers) from 262.1 to 239.4 ps, on clknet_4_6_0_clk
    CTS clk port registers now from 239.4 to 255.3 ps

Sign-off
--------

The first whole run on the rebuilt layout (signoff-5, with ``--record``, commit
35aced4) gave SIGNOFF PASS, but with hold at FF of +4.1 ps. Flat timing at a top has
read hold inside a block 4 to 6 ps worse than the block alone, so hold repair now
aims at 10 ps, and the routed layout gets a repair round on its extracted wires
while it has less (commit 9f2bb65). That cost 1,250 cells. The second whole run
(signoff-6, with ``--record``) gave SIGNOFF PASS with 28 checks passed and wrote the
figures below into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4, earlier RTL
     - signoff-5
     - signoff-6
   * - setup slack at SS
     - +39.9 ps
     - +58.3 ps
     - +65.5 ps
   * - hold slack at FF / SS
     - +8.0 / +25.7 ps
     - +4.1 ps / n/a
     - +7.0 / +19.6 ps
   * - placed cells, cell area
     - 49,354, 7,352 um2
     - 49,320, 7,380 um2
     - 50,733, 7,438 um2
   * - port-register skew (sign-off, SS)
     - 22.6 ps
     - n/a
     - 44.8 ps of 50
   * - static IR drop, VDD / VSS
     - 0.89 / 0.83%
     - n/a
     - 0.90 / 0.86%
   * - lines, branches covered
     - 98.1, 97.6%
     - n/a
     - 98.7, 98.7%
   * - mutants caught, all / control
     - 96.7, 95.0%
     - 96.7, 95.0%
     - 96.7, 95.0%

n/a: not copied from that run's report before the next run emptied its folder.

The sign-off command counts 9,729 of the 9,833 ``clk`` registers as port registers,
far more than the 1,543 that the target script and the clock tree step take (the
registers next to the pins). Its worst one, ``u_prim.write_data[38]``, lies 44.8 ps
after the mean at SS, within its bound of 50 ps but with little to spare. The branch
above it carries two of the macros' leaf buffers. Moving every late leaf of all
registers up its branch was tried and made the spread worse (208 to 282 ps at the
tree stage, setup +37 ps), because the moved leaves loaded the same upper net, and
was not kept.
