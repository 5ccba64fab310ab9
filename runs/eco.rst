Kit-update ECO
==============

The ECO starts from the routed frozen database and writes its own level,
``silvereye_hsr_eco``. The kit update is applied at build time to a run-time copy of
the platform: the list of banned cells, and the wire capacitance raised by 12% on M1
to M3 and 8% on M4 to M7 in the placement RC and in the extraction rules that the flow
and the sign-off corners read.

On the new RC the frozen layout still met setup (+31.9 ps at SS), so the capacitance
costs about 2 ps there. The banned set was the inverters below x2 in every Vt (9,592
INVx1 in the first build), all 3,546 hold buffers (HB1xp67 to HB4xp67), and 29 gates
with a three-input group (28 AOI211x1, 1 AOI221x1).

.. list-table::
   :header-rows: 1

   * - Build
     - Frozen start
     - Setup WNS SS
     - Hold WNS SS / FF
     - Banned before, after
     - Result
   * - trial 1
     - 00:20
     - +51.3 ps
     - -5.3 / -6.3 ps
     - 13,167, 0
     - hold missed after the ECO route
   * - ECO-1
     - 00:20
     - +51.2 ps
     - +27.4 / +7.3 ps
     - 13,167, 0
     - ``electrical`` failed: 96 ports without a buffer
   * - ECO-2
     - 00:20
     - +50.7 ps
     - +19.0 / +5.2 ps
     - 13,167, 0
     - slack, electrical, frozen, equiv pass
   * - ECO-4
     - 01:30 (built grid)
     - +46.8 ps
     - +22.6 / +6.1 ps
     - 13,095, 0
     - whole run: 29 checks pass, record missing

Trial 1 resized the inverters to INVx2 in place, replaced each AOI by the matching AO
cell and an INVx2, removed the hold buffers and repaired hold with BUFx2 and larger at
SS and FF (3,278 buffers). After legalization and the ECO route (23,885 nets rerouted,
790 router markers down to 0 in six passes), hold read -6.3 ps at FF on
``desc_data[45]`` into ``u_input.g_entry[0].entry_data[45]``, whose port buffer had no
hold buffer. The stage now repeats repair on the extracted wires after the ECO route
until setup and hold meet.

ECO-1 then failed ``electrical`` on 96 ports: the frozen hold repair had resized 115
port buffers to HB2xp67, and the ECO had removed them with the other hold buffers. A
hold-buffer cell on a port net is now resized in place to BUFx2 of its Vt and kept.

ECO-4 ran on the frozen layout with the built grid. From the whole ECO run::

    PASS  frozen       3 of 3 items passed, 250 s
    PASS  slack        36 of 36 items passed, 931 s
    PASS  corners      14 of 14 items passed, 931 s
    PASS  ir           2 of 2 items passed, 1861 s
    PASS  drc          3 of 3 items passed, 2769 s
    PASS  mutants      2 of 2 items passed, 2859 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL silvereye_hsr_eco (not signed off): 29 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO-4
   * - setup slack, func, SS / FF
     - +44.8 / +175.4 ps
   * - hold slack, func, SS / FF
     - +21.2 / +5.3 ps
   * - placed cells, utilization, cell area
     - 49,167, 55.9%, 7,532 um2
   * - cells added, removed, resized, moved
     - 3,099, 3,286, 9,818, 4,423
   * - nets rerouted
     - 22,588
   * - static IR drop
     - 0.85%
   * - frozen outline, pins, pin order
     - 0 changes
   * - banned instances (own check)
     - 0 of 49,185

``record`` failed because ``runs/signoff.csv`` had no row for the ECO level. The
macros' places are held by the project's own check, since ``[frozen]`` can keep the
standard cells' placement only together with the macros'.

A second whole run of the ECO level on the same build, with ``--record``, wrote the
ECO level's 16 figures into ``runs/signoff.csv`` and passed every other check::

    PASS  ir           2 of 2 items passed, 1493 s
    PASS  sdc          21 of 21 items passed, 2039 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS silvereye_hsr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its record was written in that run and not compared, so the next whole run of the ECO
level is the first that holds its figures to the record.

Rebuild on the reset-release RTL
--------------------------------

The frozen level was rebuilt on the RTL of a0f8dc2 with 10 ps of hold margin
(``runs/reset-release.rst``), and the ECO ran again on it unchanged. It started from
14,422 banned instances (9,626 INVx1, 4,769 hold buffers, 27 AOI211 and AOI221) and
ended with none. Its whole run with ``--record`` (eco-6) gave SIGNOFF PASS with 29
checks passed, and wrote the ECO level's figures into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-4
     - eco-6
   * - setup slack at SS
     - +44.8 ps
     - +56.4 ps
   * - hold slack at FF / SS
     - +5.3 ps / n/a
     - +8.8 / +33.3 ps
   * - placed cells, cell area
     - 49,167, 7,532 um2
     - 50,129, 7,605 um2
   * - port-register skew (sign-off, SS)
     - n/a
     - 46.5 ps of 50
   * - static IR drop, VDD / VSS
     - 0.85% / n/a
     - 0.85 / 0.90%
   * - outline, pins, pin order against the frozen level
     - 0 changes
     - 0 changes
