Fourth whole sign-off run: SIGNOFF PASS
=======================================

The fourth whole run judged the same layout as the third (the grid of commit c994822,
built by ``make final``), with the met pending rows removed and ``runs/signoff.csv``
committed (b1dae94). It took 29 minutes::

    PASS  gatesim      22 of 22 items passed, 933 s
    PASS  drc          3 of 3 items passed, 1024 s
    PASS  mutants      2 of 2 items passed, 1043 s
    PASS  power        4 of 4 items passed, 1080 s
    PASS  ir           2 of 2 items passed, 1250 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS silvereye_hsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +39.9 / +125.2 / +166.6 ps
   * - hold slack, func, SS / TT / FF
     - +25.7 / +14.0 / +8.0 ps
   * - setup slack, shift, SS
     - +4,660 ps
   * - placed cells, utilization, cell area
     - 49,354, 55.1%, 7,352 um2
   * - clock latency, skew, port skew, clock slew
     - 229 ps, 37.1 ps, 22.6 ps, 34.6 ps
   * - power on the workload at TT
     - 167.1 mW, of which 153.9 mW in the macros
   * - static IR drop, VDD and VSS
     - 0.89% (6.2 mV) and 0.83% (5.8 mV)
   * - lines and branches covered
     - 98.1%, 97.6%
   * - mutants caught, all and control
     - 96.7%, 95.0%
   * - router markers, judged DRC markers
     - 0, 0 (78,249 markers of the stock rules)
   * - wire length
     - 326,131 um

The denser grid raised the count of stock-rule DRC markers from 21,639 to 78,249. The
command counts those rules as ones that stock blocks break, and no other rule fired.
The antenna check has nothing to judge because the kit has no antenna rules.
