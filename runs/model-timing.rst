Timing models against the routed block
======================================

Silvereye-HSR is handed off with one Liberty timing model for each of SS, TT and FF, for
the frozen level and for the kit-update ECO. The layout tool writes each model with
``write_timing_model`` from ``final.odb`` and ``final.spef``, with only its corner
loaded, from the functional constraints less the ``set_driving_cell`` lines. We held
every model to the routed block's own timing under the same constraints, port group by
port group. The models and the tables below are from ``make release`` on a clean checkout of
commit 3d32fff (release 1.0), which ran ``make model-check`` and ``make
eco-model-check``, and the block is the ``final`` database and SPEF of each level.
The same tables had come out of the views built at commit c26699a.

What a model holds
------------------

We wrote models of a small test netlist with one constraint changed at a time, and
compared each arc with the timer's own paths. Each routed model was then compared in
the same way.

- Each input has a setup and a hold table against the clock pin that captures it,
  over the slew at the clock pin and the slew at the input. A value is the data delay
  from the pin to the register, less the capture clock's latency from its pin, plus
  the register's own check. The delays carry the block's derates (0.95 early and 1.05
  late) and no clock uncertainty. Port delays and loads are not used.
- Each output has a late and an early clock-to-output table over the slew at the clock
  pin and the total capacitance of the net. The early tables are the groups with an
  ``sdf_cond``, as a comment in the file says. These arcs carry no derate.
- The capacitance of an output pin is the block's own wire to the pin, from 0.10 fF
  (``scan_out[2]``) to 5.86 fF (``wave_data[11]``) in the frozen level and 6.32 fF in
  the ECO level, and the tables count it as part of the net. A top's timer must
  therefore add it to its own load. The layout tool and OpenSTA both do: with one
  instance of the SS model and 10 fF on ``wave_data[84]``, both read 15.66 fF and the
  early arrival of the table at that load. Read against 10 fF alone, the outputs
  would be up to 16 ps early.
- ``clk`` and ``hclk`` carry the tree's insertion delay, the least pulse width and the
  least period. ``rst_n`` and ``hresetn`` have a setup arc only, since hold is not
  checked from them.
- The bounds on the crossings are left out, so ``scan_en`` has setup and
  hold arcs against ``hclk`` as well.
- A model written from the constraints with the ``set_driving_cell`` lines was the same
  file as one without them.

How the check measures the block
--------------------------------

``checks/model_timing.tcl`` loads the database and SPEF of the level with one corner and
reads a run-time copy of the model's constraints (``views_sdc/<corner>/``) without the
port delays. The clock uncertainty is set to zero, and every output gets 10 fF, the
limit of the port budgets. No driving cell is set, so every port sees an ideal edge, as
the model does at the first point of its tables. For each clock in turn, every data
input gets a zero input delay against it, and the script writes the worst setup
(period less slack) and hold (negative slack) of each pin and edge against that clock's
registers. The crossings' exceptions never apply, since launch and capture are on the
same clock. Every output gets a zero output delay, and the script writes the late and
early arrival from each clock, once with the derates and once after
``unset_timing_derate``.

``checks/model_timing.py`` reads the Liberty, interpolates each table at the block's
slews and at 10 fF plus the pin's capacitance, and compares arc by arc. An arc of the
model without a path in the block, a path without an arc, a port in no group, a group
without arcs, or a file that cannot be read fails the check. ``make model-check`` and
``make eco-model-check`` run it for the two levels into ``build/checks/model/`` and
``build/checks/eco_model/``, and ``make case-model`` runs it on the edited model below.
Each corner takes about 10 s in the layout tool.

A row passes when no arc differs by more than 2 ps. The checks agree to 0.01 ps, and
the clock-to-output arcs to 0.66 ps in both levels. We did not trace that 0.66 ps
further, but it stayed under 0.8 ps at loads from 0 to 46 fF and at 20 ps of slew. The
smallest real difference the check must show is the missing derate on the shortest
clock-to-output arc, 6.8 ps on ``ahb_hrdata[3]`` at FF, over three times the
tolerance. The clock-to-output rows are also compared as the top will read them, with
its 5% derate on the model's arcs, against the block's derated arrivals.

Frozen level
------------

Every row passed. A value is the worst over the group (the largest setup, hold and late
arrival, the smallest early arrival), and the largest difference is over every arc of
the row and the three corners. The block's clock-to-output figures are without its
derates, as the model's are, and the next section compares them with the derates.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Quantity
     - Arcs
     - SS model / block
     - TT model / block
     - FF model / block
     - Largest difference
     - Verdict
   * - ``rast_*``, ``desc_*`` inputs
     - ``clk``
     - hold
     - 1,218
     - 150.40 / 150.40
     - 113.17 / 113.17
     - 95.66 / 95.66
     - 0.01
     - PASS
   * - ``rast_*``, ``desc_*`` inputs
     - ``clk``
     - setup
     - 1,218
     - 152.27 / 152.27
     - 95.44 / 95.44
     - 63.24 / 63.24
     - 0.01
     - PASS
   * - ``rast_ready``, ``desc_ready``
     - ``clk``
     - clock to output, max
     - 4
     - 465.25 / 464.59
     - 326.25 / 325.91
     - 247.51 / 247.30
     - 0.66
     - PASS
   * - ``rast_ready``, ``desc_ready``
     - ``clk``
     - clock to output, min
     - 4
     - 408.11 / 408.42
     - 287.49 / 287.54
     - 219.36 / 219.50
     - 0.30
     - PASS
   * - ``wave_credit``
     - ``clk``
     - hold
     - 2
     - 125.77 / 125.77
     - 97.66 / 97.66
     - 82.93 / 82.93
     - 0.00
     - PASS
   * - ``wave_credit``
     - ``clk``
     - setup
     - 2
     - 15.57 / 15.57
     - -4.25 / -4.25
     - -11.16 / -11.16
     - 0.00
     - PASS
   * - ``wave_valid``, ``wave_data``
     - ``clk``
     - clock to output, max
     - 370
     - 396.70 / 396.31
     - 291.80 / 291.63
     - 232.42 / 232.04
     - 0.40
     - PASS
   * - ``wave_valid``, ``wave_data``
     - ``clk``
     - clock to output, min
     - 370
     - 311.33 / 311.41
     - 228.01 / 228.06
     - 179.94 / 179.97
     - 0.34
     - PASS
   * - ``ahb_*`` inputs
     - ``hclk``
     - hold
     - 102
     - 51.28 / 51.28
     - 43.51 / 43.51
     - 36.24 / 36.24
     - 0.01
     - PASS
   * - ``ahb_*`` inputs
     - ``hclk``
     - setup
     - 102
     - 370.80 / 370.80
     - 237.07 / 237.08
     - 164.73 / 164.73
     - 0.01
     - PASS
   * - ``ahb_*`` outputs
     - ``hclk``
     - clock to output, max
     - 68
     - 411.74 / 411.65
     - 279.32 / 279.25
     - 205.73 / 205.63
     - 0.22
     - PASS
   * - ``ahb_*`` outputs
     - ``hclk``
     - clock to output, min
     - 68
     - 257.74 / 257.77
     - 180.22 / 180.22
     - 136.02 / 136.03
     - 0.20
     - PASS
   * - ``scan_in``, ``scan_en``
     - ``clk``
     - hold
     - 16
     - 122.29 / 122.29
     - 96.40 / 96.41
     - 85.80 / 85.80
     - 0.01
     - PASS
   * - ``scan_in``, ``scan_en``
     - ``clk``
     - setup
     - 16
     - 176.09 / 176.09
     - 130.65 / 130.65
     - 105.31 / 105.31
     - 0.01
     - PASS
   * - ``scan_in``, ``scan_en``
     - ``hclk``
     - hold
     - 4
     - 33.99 / 33.98
     - 19.35 / 19.35
     - 13.67 / 13.66
     - 0.01
     - PASS
   * - ``scan_in``, ``scan_en``
     - ``hclk``
     - setup
     - 4
     - 145.74 / 145.74
     - 107.25 / 107.25
     - 84.98 / 84.98
     - 0.00
     - PASS
   * - ``scan_out``
     - ``clk``
     - clock to output, max
     - 14
     - 431.45 / 430.86
     - 312.83 / 312.48
     - 249.00 / 248.78
     - 0.63
     - PASS
   * - ``scan_out``
     - ``clk``
     - clock to output, min
     - 14
     - 338.86 / 339.09
     - 244.22 / 244.22
     - 186.56 / 186.66
     - 0.28
     - PASS
   * - ``scan_out``
     - ``hclk``
     - clock to output, max
     - 2
     - 493.05 / 492.76
     - 331.69 / 331.45
     - 240.91 / 240.68
     - 0.29
     - PASS
   * - ``scan_out``
     - ``hclk``
     - clock to output, min
     - 2
     - 467.27 / 467.66
     - 315.34 / 315.57
     - 229.93 / 229.93
     - 0.40
     - PASS

The largest difference is on ``desc_ready``, rising, at SS::

    ss     rast_ready, desc_ready   clk   clock to output, max      4    465.25    464.59   +0.66   0.66    488.51    487.82   +0.70 PASS
    MODEL CHECK PASS: 60 rows within 2.0 ps

ECO level
---------

Every row passed. ``ahb_htrans[0]`` has no arc in either level's models and no timed
path in either block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Quantity
     - Arcs
     - SS model / block
     - TT model / block
     - FF model / block
     - Largest difference
     - Verdict
   * - ``rast_*``, ``desc_*`` inputs
     - ``clk``
     - hold
     - 1,218
     - 141.39 / 141.39
     - 109.97 / 109.97
     - 97.17 / 97.17
     - 0.01
     - PASS
   * - ``rast_*``, ``desc_*`` inputs
     - ``clk``
     - setup
     - 1,218
     - 156.27 / 156.27
     - 97.83 / 97.83
     - 65.08 / 65.08
     - 0.01
     - PASS
   * - ``rast_ready``, ``desc_ready``
     - ``clk``
     - clock to output, max
     - 4
     - 448.40 / 447.75
     - 315.90 / 315.57
     - 241.56 / 241.23
     - 0.66
     - PASS
   * - ``rast_ready``, ``desc_ready``
     - ``clk``
     - clock to output, min
     - 4
     - 410.00 / 410.30
     - 288.89 / 288.93
     - 220.45 / 220.60
     - 0.34
     - PASS
   * - ``wave_credit``
     - ``clk``
     - hold
     - 2
     - 129.61 / 129.61
     - 102.46 / 102.46
     - 86.22 / 86.22
     - 0.00
     - PASS
   * - ``wave_credit``
     - ``clk``
     - setup
     - 2
     - 8.90 / 8.90
     - -7.40 / -7.40
     - -13.23 / -13.23
     - 0.01
     - PASS
   * - ``wave_valid``, ``wave_data``
     - ``clk``
     - clock to output, max
     - 370
     - 409.34 / 408.98
     - 300.78 / 300.62
     - 239.55 / 239.21
     - 0.38
     - PASS
   * - ``wave_valid``, ``wave_data``
     - ``clk``
     - clock to output, min
     - 370
     - 314.27 / 314.37
     - 230.15 / 230.21
     - 181.81 / 181.87
     - 0.31
     - PASS
   * - ``ahb_*`` inputs
     - ``hclk``
     - hold
     - 102
     - 54.32 / 54.33
     - 45.62 / 45.62
     - 37.74 / 37.74
     - 0.01
     - PASS
   * - ``ahb_*`` inputs
     - ``hclk``
     - setup
     - 102
     - 371.14 / 371.14
     - 237.97 / 237.97
     - 165.63 / 165.63
     - 0.02
     - PASS
   * - ``ahb_*`` outputs
     - ``hclk``
     - clock to output, max
     - 68
     - 382.45 / 382.36
     - 261.77 / 261.71
     - 194.37 / 194.27
     - 0.21
     - PASS
   * - ``ahb_*`` outputs
     - ``hclk``
     - clock to output, min
     - 68
     - 256.21 / 256.22
     - 178.47 / 178.47
     - 134.63 / 134.63
     - 0.20
     - PASS
   * - ``scan_in``, ``scan_en``
     - ``clk``
     - hold
     - 16
     - 124.72 / 124.72
     - 104.75 / 104.75
     - 93.86 / 93.86
     - 0.01
     - PASS
   * - ``scan_in``, ``scan_en``
     - ``clk``
     - setup
     - 16
     - 178.16 / 178.16
     - 132.20 / 132.20
     - 106.69 / 106.69
     - 0.01
     - PASS
   * - ``scan_in``, ``scan_en``
     - ``hclk``
     - hold
     - 4
     - 32.78 / 32.78
     - 18.38 / 18.38
     - 13.65 / 13.65
     - 0.01
     - PASS
   * - ``scan_in``, ``scan_en``
     - ``hclk``
     - setup
     - 4
     - 148.88 / 148.88
     - 108.91 / 108.91
     - 86.33 / 86.33
     - 0.00
     - PASS
   * - ``scan_out``
     - ``clk``
     - clock to output, max
     - 14
     - 447.18 / 446.57
     - 321.07 / 320.74
     - 250.72 / 250.51
     - 0.65
     - PASS
   * - ``scan_out``
     - ``clk``
     - clock to output, min
     - 14
     - 350.07 / 350.32
     - 248.52 / 248.69
     - 189.79 / 189.90
     - 0.28
     - PASS
   * - ``scan_out``
     - ``hclk``
     - clock to output, max
     - 2
     - 444.95 / 444.66
     - 303.02 / 302.78
     - 222.51 / 222.28
     - 0.29
     - PASS
   * - ``scan_out``
     - ``hclk``
     - clock to output, min
     - 2
     - 420.32 / 420.34
     - 287.05 / 287.05
     - 211.82 / 211.82
     - 0.05
     - PASS

The derate on the delay arcs
----------------------------

The difference between the clock-to-output arcs and the block's sign-off timing is
real. The late arcs are shorter and the early arcs longer than the block's derated
arrivals by the whole 5%. With the top's 5% on the arcs, every output was within 0.7 ps
of the block's derated arrival in both levels. A top that leaves the derate off the
block reads its setup and hold at the block's outputs up to 24 ps optimistic.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Late arc less derated late arrival
     - Early arc less derated early arrival
   * - frozen
     - SS
     - -13.4 to -24.4 ps
     - +12.9 to +23.6 ps
   * - frozen
     - TT
     - -9.3 to -16.4 ps
     - +9.0 to +15.9 ps
   * - frozen
     - FF
     - -7.0 to -12.2 ps
     - +6.8 to +11.8 ps
   * - ECO
     - SS
     - -13.3 to -21.9 ps
     - +12.8 to +21.3 ps
   * - ECO
     - TT
     - -9.2 to -15.8 ps
     - +8.9 to +15.3 ps
   * - ECO
     - FF
     - -6.9 to -12.3 ps
     - +6.7 to +11.9 ps

Bad inputs and other runs
-------------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - SS model of the frozen level with the rising setup of ``desc_valid`` 5 ps
       shorter (``tests/cases/model_edited_arc.awk``)
     - FAIL on that arc alone, although the group's worst setup did not change
   * - SS model written from constraints without the derates
     - FAIL on all ten setup and hold rows, by up to 25 ps
   * - SS model written with the ``set_driving_cell`` lines
     - the same file, PASS
   * - both levels with 20 ps at every input and clock pin
     - PASS, largest difference 0.64 ps (frozen) and 0.69 ps (ECO)
   * - frozen level at SS with 0, 11.52 and 46.08 fF on the outputs
     - largest difference 0.78 ps

The edited model failed with::

    FAIL  ss: rast_*, desc_* inputs: clk setup: desc_valid rise model 127.86 ps, block 132.86 ps, -5.00 beyond 2.0 ps
    MODEL CHECK FAIL: 1 failures

What was not compared
---------------------

- The insertion delay, pulse width and period arcs of ``clk`` and ``hclk``, and the
  setup arcs of ``rst_n`` and ``hresetn``.
- The output slew tables, the input pins' capacitance, the limits and the power
  figures.
- Slews other than 0 and 20 ps, and loads other than 10 fF except in the one SS run
  above. The clock-to-output tables have points at 0, 40 and 80 ps of clock slew.
- The timer behind the block's figures is the one that wrote the models, so an error
  that both share would not show. No top-level flow has read the models yet.
