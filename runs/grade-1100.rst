Grade 1100: the 1.1 GHz speed grade, from the first layout to the kept settings
===============================================================================

The grade ``silvereye_hsr_1100`` is built with ``make grade-final`` on the updated kit,
with the released die, the frozen level's pins and the same macro places. Trials of
other settings ran with ``make grade-final TRIAL=name TRIAL_SETTINGS=file``, each in a
build folder of its own; the settings files of the trials were scratch files and are
not committed, and their content is given below. Figures are in ps. "Route" figures
are the layout's own extraction after the routed ECO round, at SS for setup and over
SS and FF for hold; "sign-off" figures are from ``signoff run`` of the grade.

Starting point
--------------

The ``make worst-paths`` query on the sign-off extraction of release 1.0's frozen
level gave, at 1.0 GHz and SS: register to register +89.7 (``u_depth.d2_clear[1]`` to
``u_depth.g_slice[2].u_slice.d3_word[63]``) and +92.5 on the counters of ``u_regs``.
At 909.1 ps each of these loses 91 ps before the raised capacitance.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - 1
     - the grade's constraints and settings as in ``flow/settings_1100.tcl`` then:
       banned cells don't-use, hold repair without the kit's hold buffers, synthesis
       at medium, the released clock tree (LVT, 30 ps skew bound)
     - placed: -67.0 on ``wave_credit`` to ``credit_count[5]`` (650 outside, 36 port
       buffer, 190 of full adders); every other group above -7
   * - 1 (high)
     - synthesis at high effort, and the credit counter's first patch (the credit
       selects one of two precomputed counts)
     - placed: credit +42.1, depth loop -36.9; global route +3.5 after repair, no
       overflow; route +10.3, hold +13.3, no router violation. Sign-off of slack,
       clocks and electrical: setup +11.0 at SS, hold +13.2 at FF, port-register skew
       30.1 at SS, 21.0 at TT, 16.7 at FF over 9,729 registers. The grade's own checks
       passed but for the timing models: the credit's falling hold arc read 4.4 above
       the block at SS, 2.9 at TT and 2.2 at FF. A whole sign-off run of this layout,
       stopped for the next, passed 19 groups and read an IR drop of 1.22% on VDD, at
       the rails beside the macros' clock buffers, midway between M5 straps 10.8 um
       apart.
   * - trial, balanced groups
     - every group of registers (gated groups by their clock gate) with a register
       more than 12 or 20 ps from the mean of all clk registers hung again from the
       tree net within 40 um that centres it
     - before routing, -10.3/+19.6 around the mean against -11.0/+37.4; but the
       scan_en paths into the fabric flops fell to -44.7 and -24.5 at global route,
       and routing stopped at its -10 floor. Not kept.
   * - trial, scan_en branch
     - a buffer of its own at the centre of the 106 hclk scan enables, fed from the
       port buffer
     - -93.2 after the tree and -45.8 at global route: the mean clock insertion, which
       the input delay rides on, rose to 276. Not kept.
   * - trial, second patch
     - the credit counter's kept patch: the count less the send is formed ahead, and
       the credit adds one
     - model check within 2 ps on every arc of another layout; with the LVT tree,
       scan_en into the fabric flops -25.9 at global route, and routing stopped.
   * - trial, SLVT tree
     - second patch; the tree's buffers, root and macro leaf buffers SLVT
     - mean insertion 234 at the tree against 254; global route +3.4; port-register
       skew 48.8 at SS by the project's check, over the 40 ps target: the LVT clock
       gates now lagged the SLVT branches
   * - trial, SLVT tree and gates
     - as above, and the 69 clock gates made SLVT
     - mean insertion 214; global route +12.0 after repair; route +15.5, hold +11.0;
       the project's checks all passed, port-register skew 38.1 at SS and 31.8 at FF,
       timing models within 2 ps. Kept.
   * - trial, re-hung leaves
     - as above, and every ungated leaf more than 12 ps after the mean of all clk
       registers hung higher on its branch
     - the moves loaded one tree net, and the registers then spread from 208.0 to 279.5
       before routing; route +2.1. Not kept.
   * - kept
     - the settings of the last trial in ``flow/settings_1100.tcl``, and an M5 strap every
       5.4 um (``strap_m5``) for the IR drop of run 1 (high)
     - after the tree +29.4; global route +30.3 after repair, no overflow; route +33.8,
       hold +10.9; the project's own checks of the grade all passed, port-register skew
       24.1 at SS and 15.0 at FF by the project's check

Whole sign-off run of the kept layout
-------------------------------------

``signoff run signoff/silvereye_hsr_1100.toml --record`` on commit e747971's build,
in 29 minutes::

    SIGNOFF PASS silvereye_hsr_1100: 30 passed; not applicable: antenna, rebuilt, levels, record

It wrote the grade's 16 figures into ``runs/signoff.csv``. The two fault trials that run
without the release bars, four-state and the timing model, caught their bad inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade
   * - setup slack at SS, TT, FF
     - +37.6, +95.3, +120.8
   * - hold slack at SS, TT, FF
     - +28.0, +17.2, +8.4
   * - port-register skew on ``clk``, 9,729 registers (bound 45.5)
     - 23.3 at SS, 16.1 at TT, 13.3 at FF
   * - mean clock arrival at the ``clk`` registers
     - 193.0 at SS, 149.7 at TT, 127.2 at FF
   * - placed cells, cell area
     - 49,733, 7,621.6 um2
   * - power on the workload
     - 178.6 mW (the released frozen level: 167.2 mW)
   * - static IR drop, VDD and VSS
     - 0.88%, 0.95%
   * - coverage of lines and branches, on the grade's RTL
     - 98.7%, 98.4%
   * - mutants, of all and of control logic
     - 96.7%, 95.0%

``make grade-worst-paths`` on that run's extraction: the worst register-to-register
setup path on ``clk`` is +65.3, from ``u_depth.g_slice[3]``'s depth macro to its
``d3_word[28]``; the counters of ``u_regs`` are at +76.1 (a query of the counters' paths
alone). The worst setup paths overall start at ``scan_en``, into the AHB slave's flops
(+54.0). That query's worst hold at FF is +5.2 on ``wave_credit`` into
``credit_count[1]``, where the sign-off's own FF run reads +8.4. The query reads the
sign-off's SPEF in a session of the layout tool; on the frozen level of release 1.0 it
read 0.9 ps under the sign-off's hold, here 3.2 ps under it. The cause was not looked
into, and the lower figure is the one to plan by.
