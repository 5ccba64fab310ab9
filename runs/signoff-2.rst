Second whole sign-off run
=========================

``make signoff`` rebuilt the block from synthesis at ``WINDOW`` = 8 with a buffer at
every port, and ran the whole ``signoff`` command and the project's own checks in 37
minutes. The verdict was SIGNOFF FAIL, with 27 checks passed and two failed.

From the command's output::

    PASS  gatesim      22 of 22 items passed, 878 s
    PASS  slack        36 of 36 items passed, 458 s
    PASS  drc          3 of 3 items passed, 1042 s
    PASS  mutants      2 of 2 items passed, 1066 s
    PASS  power        4 of 4 items passed, 1118 s
    FAIL  ir           0 of 2 items passed, 1299 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL silvereye_hsr (not signed off): 27 passed; failed: ir, record;
      not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +34.8 / +119.8 / +162.1 ps
   * - hold slack, func, SS / TT / FF
     - +24.9 / +13.8 / +6.5 ps
   * - placed cells, utilization
     - 49,382, 55.1%
   * - clock latency, skew, port skew, clock slew
     - 224 ps, 31.2 ps, 17.5 ps, 34.9 ps
   * - lines and branches covered
     - 97.8%, 97.3%
   * - mutants caught, all and control
     - 86.7%, 90.0%
   * - power on the workload at TT
     - 167.0 mW, of which 153.9 mW in the macros
   * - static IR drop, VDD and VSS
     - 12.4% (86.9 mV) and 10.6% (74.1 mV)

The project's own checks passed: scan shift through all eight chains on the final
netlist, four-state simulation of the RTL and the synthesized netlist, equivalence
of the placed netlist with the RTL, and the fourteen target lines (SLVT 5.8%, 49,400
instances, start utilization 52.2%, outline 1.5002, port-register skew 13.6 ps and
insertion delay 242.6 ps on ``clk`` at SS).

The IR drop is worst at the depth macro of slice 0 in the north-west corner
(86.9 mV at 5.26, 107.66 um), then at a wave FIFO macro and the other depth macros.
The standard-cell rows away from the macros drop about 1.3%. The command adds the
specification's 3 mW (6 mW for a table) to each macro on top of the macro's own
Liberty power, 5.5 mW at 1 GHz for a 64x64, so a 64x64 macro draws about 12 mA. That
current reaches the M8 and M9 mesh through the 0.12 um M5 straps over the macro and
the M6 straps at a 10.8 um pitch, and the nearest M7 strap to the west column of
depth macros stands outside them. The grid over the macros is being strengthened.

``record`` failed because ``runs/signoff.csv`` did not exist yet. It is written by a
whole run with ``--record``.
