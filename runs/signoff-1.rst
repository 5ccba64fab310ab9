First whole sign-off run
========================

The first complete layout (route-1, ``WINDOW`` = 8) was taken through a whole
``signoff run`` in both modes. It took 40 minutes, 37 of them in DRC on 50 of the 247
windows. The verdict was SIGNOFF FAIL.

Passed: lock, size, placement, lvs, equiv, parasitics, slack, corners, grid, routing,
macros, drc (no judged marker; 21,821 markers of the 15 stock rules), exceptions,
clocks, constrained and sdc.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +48.4 / +139.1 / +178.8 ps
   * - hold slack, func, SS / TT / FF
     - +24.7 / +11.0 / +6.0 ps
   * - setup slack, shift, SS
     - +4,732 ps
   * - clock latency, skew, port skew, clock slew
     - 217 ps, 30.8 ps, 16.4 ps, 36.7 ps
   * - utilization
     - 54.9% (core 21,983 um2, cells 7,309 um2, macros 4,622 um2)
   * - wire length
     - 326,785 um

Failures and their fixes:

- ``electrical``: ``port_buffers: 251 ports meet logic with no buffer or pad between``.
  Repair had buffered only the ports whose nets broke a limit. The placement stage now
  runs ``buffer_ports`` with BUFx4 in LVT after timing-driven placement (672 input and
  229 output buffers). A first try without a named cell took BUFx3 in SLVT.
- ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power``, ``ir``, ``goals``, ``design``
  and ``rtl``: the design description did not yet name the bench, and its file list
  lacked eight RTL files. Both were filled in.
- ``structure``: ``unread_input: ahb_htrans[0]``. The slave serves NONSEQ and SEQ alike,
  so the bit is listed with that reason.
- ``crossings``: 2,795 crossings with no entry. The configuration now lists the two
  reset synchronizers, the request and acknowledge synchronizers, the core's reset
  state seen from the fabric side, and the held address, data and write flag.
- ``record``: there was no ``runs/signoff.csv`` yet.

Power and IR drop were not judged in this run, because the workload had no bench.
