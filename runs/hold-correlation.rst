Worst-path query against the sign-off's own timing
==================================================

The release records list each level's worst paths with ``make worst-paths`` (and its
``eco-`` and ``grade-`` forms). The query, ``checks/worst_paths.tcl``, runs in the layout
tool on the level's ``final.odb`` and on the SPEF of the level's last whole sign-off run,
one corner a session. Release 1.1 recorded its worst hold at FF below the sign-off's own
FF run, 6.1 against 7.0 ps on the frozen level and 5.2 against 8.4 ps on the grade. With
8 ps of hold uncertainty and margins of 5 to 9 ps, we traced the difference.

Every figure below is on the same database and extraction: ``build/<level>/final/final.odb``
and ``build/signoff/<level>/parasitics/FF.spef``, which is the same file as that run's
``SS.spef``. The sign-off figures are from the last whole sign-off of each level, the
release 1.1 runs in ``build/signoff/silvereye_hsr/`` and ``build/signoff/silvereye_hsr_1100/``:
``hold.rpt`` and the per-endpoint slack table of ``timing/func/FF``, and ``setup.rpt`` and
the slack table of ``timing/func/SS``.

What was the same
-----------------

- The worst path: ``wave_credit`` into ``u_wave_out.credit_count[1]`` on the grade, and
  ``desc_data[16]`` into ``u_input.g_entry[1].entry_data[16]`` on the frozen level.
- The constraints. The query's ``write_sdc`` and the sign-off's ``effective.sdc`` have
  2,727 lines each and differ only in the reference registers of the port delays. Periods,
  the 30 and 8 ps uncertainty, propagated clocks, the 0.95 and 1.05 derate on clock and
  data alike, the 0.90 and 1.10 derate on the macros' typical views, the exceptions, the
  port delays, the 10 fF loads and the driving cells are equal.
- The Liberty files: the same 18 at each corner, with ``SIMPLE_RVT`` of 211120 at FF. The
  sign-off reads copies of the ``SEQ`` files in which the condition of the clock gates'
  falling CLK-to-GCLK arc is removed. Every path here is timed on rising clock edges, whose
  arcs are unchanged.
- The SPEF read: the whole block, for the one corner loaded, in both.
- Clock reconvergence pessimism. Both remove it, for example -11.9 ps in the query and
  -11.8 ps in the sign-off on ``d4_word[28]`` to ``d3_word[15]`` of ``u_depth.g_slice[2]``
  (slack 14.1 ps in both). Neither applies it to a path from a port.
- The capture clock and the data path of the worst path: 141.7 ps at
  ``credit_count[1]/CLK`` in both, 47.5 ps from the port to the D pin in both, and the same
  8.0 ps uncertainty and 7.2 ps hold time.

Cause
-----

The port delays count from the register nearest the mean clock arrival, which the
sign-off's port-budget helper (``at_mean_arrival``, sourced by the constraints) picks from
the arrivals at the moment the constraints are read. The sign-off reads its SPEF first.
The query read the constraints first, so its register was picked on bare wires, and the
input ports' hold was measured from a register whose early arrival is 3.2 ps (grade) and
0.9 ps (frozen) earlier on the extracted wires.

Sign-off, grade (ns)::

    0.0149    0.0019    0.1178 ^ u_wave.held_wave[95]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
              0.0000    0.1178 v input external delay
                        0.1653   data arrival time
                        0.0084   slack (MET)

Query before the fix, grade (ps)::

    22.9034    3.4860  114.6138 ^ u_depth.g_slice[2].u_slice.d1_depth[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
               0.0000  114.6138 v input external delay
                       162.1003   data arrival time
                         5.1510   slack (MET)

Query after the fix, grade (ps)::

    17.325    2.755  117.358 ^ u_depth.g_slice[0].u_slice.d3_word[62]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
              0.000  117.358 v input external delay
                     164.844   data arrival time
                       7.895   slack (MET)

On the frozen level the sign-off counts from ``u_tagbuf.g_buffer[1].sample_valid[15][5]``
at 120.3 ps, the query before the fix from ``u_wave.u_window.g_entry[0].descriptor[26]`` at
119.4 ps (slack 6.08 ps), and after it from ``u_tagbuf.g_buffer[1].sample_valid[60][9]`` at
120.3 ps (slack 6.96 ps).

A second difference does not touch the worst hold path but does touch setup. The layout
tool times the inputs of a gate that carry one signal as switching together, and the
sign-off's timer takes them one at a time. On the AHB port's path from ``ahb_hsize[2]``,
through ``AO33x2`` and ``AO32x1`` gates, this read setup at SS 9.5 ps (grade) and 5.8 ps
(frozen) below the sign-off, and register-to-register setup 5.0 ps (grade) and 1.0 ps
(frozen) below it.

Fix
---

``checks/worst_paths.tcl`` reads the SPEF before the constraints, as ``flow/final_report.tcl``
and ``checks/reference_arrival.tcl`` already do. The tool's own setting that takes a gate's
inputs one at a time is in ``tools/worst_paths_timer.tcl``, which the ``worst_paths`` macro
of ``tools/tools.mk`` passes to the query. The query now also names the register that each
clock's port delays count from, and writes the worst path of each group in the sign-off's
report format beside its list (``worst_paths_<corner>.rpt``). ``flow/setup.tcl`` is unchanged.

Results
-------

"Before" is ``checks/worst_paths.tcl`` as committed (unchanged since e747971), "after"
is the query with this change, each run once per level and corner on the files above.
``make worst-paths`` and ``make grade-worst-paths``, with ``REPORTS`` pointed at a
scratch folder, gave the "after" lists again. Figures are slack in ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Sign-off
     - Before
     - After
   * - grade
     - worst hold at FF (``wave_credit`` to ``credit_count[1]``)
     - +8.40
     - +5.15
     - +7.90
   * - grade
     - worst setup at SS (``wave_credit`` to ``credit_count[3]``)
     - +37.56
     - +40.85
     - +37.26
   * - grade
     - worst setup at SS on ``hclk`` (``ahb_hsize[2]`` to ``u_ahb.holdoff[1]``)
     - +745.62
     - +736.47
     - +745.62
   * - grade
     - register to register at SS (depth macro of ``g_slice[3]`` to ``d3_word[28]``)
     - +70.26
     - +65.3
     - +70.2
   * - grade
     - largest difference over the paths that the query lists, FF and SS
     -
     - 5.37, 25.64
     - 0.50, 0.34
   * - frozen
     - worst hold at FF (``desc_data[16]`` to ``g_entry[1].entry_data[16]``)
     - +7.01
     - +6.08
     - +6.96
   * - frozen
     - worst setup at SS (``scan_en`` to ``u_ahb.holdoff[2]``)
     - +65.49
     - +65.00
     - +65.52
   * - frozen
     - worst setup at SS on ``hclk`` (``ahb_hsize[2]`` to ``u_ahb.holdoff[1]``)
     - +740.43
     - +733.77
     - +740.40
   * - frozen
     - register to register at SS (``u_depth.d2_clear[1]`` to ``g_slice[2].d3_word[63]``)
     - +90.67
     - +89.7
     - +90.7
   * - frozen
     - largest difference over the paths that the query lists, FF and SS
     -
     - 0.99, 6.63
     - 0.09, 0.09

The sign-off figure of a listed path is its endpoint's slack in the sign-off's table with
the same startpoint. Before the fix the grade's SS list held ``wave_data[171]`` at +51.2,
where the sign-off reads +76.8, because the output delays count from the same register.

What remains
------------

The grade's worst hold now reads 0.50 ps under the sign-off, at the edge of what we
aimed for. 0.45 ps of it is the choice of reference register, and 0.05 ps the two
timers' own delays. The choice is a tie-break: the two timers' arrivals at a register
differ by -0.009 ps on average, with a spread of 0.017 ps (frozen level +0.026 and
0.023 ps), while 40 registers of the grade lie within 0.02 ps of the mean, with early
arrivals from 117.26 to 117.94 ps (frozen level 27 registers, 120.26 to 122.25 ps). On
another layout the query and the sign-off can therefore count the port paths' hold from
registers up to 0.7 ps (grade) or 2 ps (frozen) apart, and the query cannot close that
without taking the sign-off's register. Its list names the register it used, so that it
can be set against the ``-reference_pin`` of the sign-off's ``effective.sdc``. The helper
also counts the 18 macro clock pins in the mean in the layout tool and leaves them out in
the sign-off's timer. That moves the mean by 0.008 ps (grade) and 0.009 ps (frozen),
inside the same tie-break.

The layout's own stages share the first difference. ``load_stage`` reads the constraints
straight after the database, so in the global-route and routed-ECO stages the port
delays count from a register picked on bare wires, over SS and FF together, and hold
repair on the port paths works against that register. In the query's sessions before the
fix, such a register read port hold 3.2 ps (grade) and 0.9 ps (frozen) pessimistic, and
port setup at SS 3.3 ps optimistic on the grade. The stages also time a gate's inputs that
carry one signal as switching together, which is pessimistic for setup and, by about
0.2 ps on the AHB port's paths, for hold. We left the flow as it is, since a change would
alter the released layouts.

In the release run
------------------

``make worst-paths``, ``make eco-worst-paths`` and ``make grade-worst-paths`` ran on the
build and extraction of the release 1.2 run (``runs/release-1.2.rst``), with the query of
this record. The worst hold at FF, query against sign-off:

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Query
     - Sign-off
     - Reference register on ``clk``, query and sign-off
   * - frozen
     - ``desc_data[16]`` to ``u_input.g_entry[1].entry_data[16]``
     - +7.0 ps
     - +7.01 ps
     - ``u_tagbuf.g_buffer[1].sample_valid[60][9]``,
       ``u_tagbuf.g_buffer[1].sample_valid[15][5]``
   * - ECO
     - ``rast_depth[66]`` to ``u_input.skid_depth[66]``
     - +8.1 ps
     - +8.77 ps
     - ``u_tagbuf.g_buffer[1].sample_valid[57][2]``,
       ``u_wave.g_queue[1].u_queue.slot_entry[5][7]``
   * - 1.1 GHz grade
     - ``wave_credit`` to ``u_wave_out.credit_count[1]``
     - +7.9 ps
     - +8.40 ps
     - ``u_depth.g_slice[0].u_slice.d3_word[62]``, ``u_wave.held_wave[95]``

The ECO level's reading is 0.7 ps apart on the same path, more than the 0.5 ps sought.
The two timers took different reference registers there too, so the gap is of the
tie-break kind described above; the two registers' early arrivals were not compared.
The query stays pessimistic against the sign-off on all three levels.

Not checked:

- the TT corner;
- the register that the layout stages pick over both corners at once, since every session
  here loaded one corner;
- hold at SS and setup at FF, which the query does not list;
- paths timed on falling clock edges, where the sign-off's edited clock-gate arcs could
  matter (none appear in either report).
