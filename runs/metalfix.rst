Revision 2 in metal alone
=========================

Revision 2 (``silvereye_hsr_metalfix``) is the spare-cell base's routed layout with
``CREDIT_ERROR`` in ``STATUS`` bit 1 and ``ID`` = 0x5E7E0002, made by rewiring the base's
spare cells in M1 to M5 alone. The specification's section on the base and the revision
gives the method; these are the stage's runs on the base of spare-1 (``runs/spare.rst``),
whose digest is ``eco/silvereye_hsr_spare.digest``. Figures marked sign-off come from
``signoff run``; the others are the stage's own.

metalfix-1: branches from the nearest base pins
-----------------------------------------------

The mapping put the change on 14 spares of six modules (``spare_3_4``, ``spare_4_4``,
``spare_5_4``, ``spare_5_6``, ``spare_x16``, ``spare_x17``) and moved the readers of the
revision field's bits 0 and 1. The stage cut the used spares' inputs from their ties, and
found 13 new, 9 cut and 11 tapped nets. In the scratch session it held 52,855 nets as
special wiring, and global routing took the 31 nets that had two pins or more, 588 um in
all. The detailed router left one marker in its iterations and 22 in its final check.
Nineteen of them lay on M1 at a tap pin, between a tapped net's base wiring and its own
branch. The other three were real::

   violation type: Lef58EolKeepOut
           srcs: net:_11935_ net:eco_branch_6
           bbox = (104.7470, 112.4640) - (104.7730, 112.4640) on Layer M2
   violation type: Lef58SpacingEndOfLine
           srcs: net:_11935_ net:eco_branch_6

Branch 6 joins the write-data bit ``_13117_`` at its nearest base pin, ``_44891_/B1``, whose
access the neighbour ``_11935_`` crowds on M2. The splice also stopped on ``_12864_``, the
old net of ID bit 0, which keeps its tie alone once its reader moves and so has nothing to
route. The splice now passes such a net, and the mapping table takes the branch of
``_13117_`` from the next pin along that net, ``_44540_/B1`` (a ``TAP`` row).

metalfix-2: the released revision
---------------------------------

With the tap moved, the router's final check has 19 markers, every one of them on M1 within
3 um of a tap cell, between a tapped net's base wiring and its own branch: a short or
spacing at the tap pin, and a minimum area on the base via's landing that the tap pin no
longer joins in the scratch session. The splice takes only those as one net's, and fails
on any other (fault trial ``metalfix_router_marker`` adds the end-of-line marker of
metalfix-1). The stage ran twice and wrote the same final DEF and netlist (``sha256sum``).

Spares used and left
~~~~~~~~~~~~~~~~~~~~

The revision uses 14 of the base's 736 spare cells (``make metalfix-record``): one INVx2,
four NAND2x1, three NOR2x1, one AND2x2, three OR2x2, one AOI21x1 and one SDFHx1. Left by
kind and region, in thirds of the die from west to east and halves from south to north (the
tie-low cells all stay in use, as they hold the unused inputs)::

   kind         south west  south centre    south east    north west  north centre    north east           all
   and2x2                8             7             8             7             7             8            45
   aoi21x1               8             8             7             7             8             7            45
   aoi22x1               8             8             7             7             9             7            46
   bufx2                 8             8             8             7             7             8            46
   bufx4f                8             8             7             7             9             7            46
   invx2                 8             7             8             7             8             7            45
   nand2x1               8             9             7             7             5             6            42
   nor2x1                8             8             8             7             4             8            43
   oai21x1               8             8             7             7             9             7            46
   oai22x1               8             9             7             7             8             7            46
   or2x2                 8             7             8             7             5             8            43
   sdfhx1               16            17            14            14            16            14            91
   tie                   8             7             9             7             7             8            46
   xnor2x1               8             8             7             7             9             7            46
   xor2x1                8             8             7             7             9             7            46
   all                 128           127           119           112           120           116           722

The north centre, where the register block lies, is where the next change will look
first, and it has four NOR2x1 and five NAND2x1 left.

Nets and wiring
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Layers of the base wiring
   * - new (the spares' outputs)
     - 13
     - none
   * - cut and routed again: six module ties, the old read-data next state ``_12879_``
       and the old nets of ID bits 0 and 1
     - 9
     - M1 to M3, V1 and V2
   * - tapped, a branch each: ``credit_count[5]``'s QN ``_00070_``, ``wave_credit``'s
       buffered net, the reset ``_11916_``, the request, write, decode and write-data
       nets, the spare flop's scan output and the two ties that take the ID bits
     - 11
     - up to M4; the reset up to M7 (V5, M6, V6 and M7 kept)

New wiring: 536.4 um (M2 50.1, M3 114.5, M4 201.7, M5 170.1) with 207 V1, 152 V2, 52 V3
and 55 V4 vias. Taken out: 55.6 um (M2 46.5, M3 9.1) with 181 V1 and 92 V2 vias. Changed
layers: M2 to M5 and V1 to V4, and M1 only under the new V1 vias.

Timing through the new logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the parasitics that the sign-off extracted (``make metalfix-worst-paths``), the paths
through the 13 new nets::

   worst setup through the revision's new nets (13 nets), SS
         97.4 ps  wave_credit -> spare_5_4_sdfhx1/D
        335.1 ps  u_ahb.access_address[7]$_DFFE_PP_/QN -> u_regs.access_read_data[1]$_DFFE_PP_/D
        395.8 ps  u_core_reset.u_sync.second_stage$_DFF_P_/QN -> u_regs.access_read_data[1]$_DFFE_PP_/D
        516.4 ps  u_ahb.access_address[7]$_DFFE_PP_/QN -> spare_5_4_sdfhx1/D
   worst hold through the revision's new nets (13 nets), FF
         30.2 ps  wave_credit -> spare_5_4_sdfhx1/D
         80.1 ps  u_regs.g_counter[0].value[1]$_SDFF_PP0_/QN -> u_regs.access_read_data[1]$_DFFE_PP_/D

Hold through the new logic is +30.2 ps at FF, so no spare buffer was needed for hold. The
whole layout's setup and hold are the base's within 1.3 ps (+38.4 ps at SS, +12.0 ps at
FF). ``wave_credit`` now also reaches the spare flop, which is therefore a port register:
the project's target script counts 1,544 port registers on ``clk`` and holds them 15.0 ps
from their mean at SS, of 30.

DRC of the changed windows
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's DRC checks 50 of the die's 247 windows (19 columns of 9.70 um by 13 rows of
9.45 um). The revision changes 17 of them: new wiring, base wiring taken out of a cut net,
or a pin that changed net (``eco/changed_windows.py``, which reads each draw's window
layouts). Besides the default draw, the sign-off's DRC ran alone with the seeds 3, 4 and
5 on metalfix-2's layout, each with its own folder, and every draw passed with no judged
marker. Three more draws (seeds 2, 6 and 7) were stopped before their end to give the
machine to the record runs and are not counted.

Release 1.4's release run rebuilt the base to its digest and ran the stage, which repeats
exactly, from it; its revision's figures equal metalfix-2's (record check, 18 of 18). On
that build the sign-off's DRC ran alone with the seeds 8, 18, 23, 24 and 31, each with
its own folder: all five passed, ``3 of 3 items passed``, with no judged marker (844 to
1,424 s each). These seeds were chosen by the windows they draw: draws with the seeds 9
to 17, 19 to 22, 25 to 30 and 32 to 40 were started too, their window layouts read by
``eco/changed_windows.py``, and stopped before their deck had run, since they drew no
changed window that the kept draws left unchecked. They checked nothing and are not
counted. The five runs printed::

   seed 8:   PASS  drc          3 of 3 items passed, 844 s
   seed 18:  PASS  drc          3 of 3 items passed, 1424 s
   seed 23:  PASS  drc          3 of 3 items passed, 903 s
   seed 24:  PASS  drc          3 of 3 items passed, 885 s
   seed 31:  PASS  drc          3 of 3 items passed, 873 s

.. list-table::
   :header-rows: 1

   * - Window (column, row)
     - Lower left, um
     - Change
     - Checked by
   * - 8, 12
     - 77.6, 113.4
     - base wiring taken out, new wiring, pin rewired
     - seed8, seed18, seed31
   * - 9, 12
     - 87.3, 113.4
     - new wiring
     - default, seed8
   * - 10, 7
     - 97.0, 66.1
     - base wiring taken out, new wiring, pin rewired
     - default, seed3, seed5, seed8, seed23, seed24, seed31
   * - 10, 8
     - 97.0, 75.6
     - new wiring
     - seed3, seed8, seed24, seed31
   * - 10, 9
     - 97.0, 85.0
     - new wiring
     - default, seed3, seed4, seed8, seed23, seed31
   * - 10, 10
     - 97.0, 94.5
     - base wiring taken out, new wiring, pin rewired
     - seed4, seed5, seed8, seed31
   * - 10, 11
     - 97.0, 103.9
     - new wiring
     - seed3, seed4, seed8, seed23
   * - 10, 12
     - 97.0, 113.4
     - base wiring taken out, new wiring, pin rewired
     - default, seed4, seed18, seed23, seed24, seed31
   * - 11, 10
     - 106.7, 94.5
     - new wiring
     - default, seed4
   * - 11, 12
     - 106.7, 113.4
     - new wiring, pin rewired
     - seed18, seed31
   * - 12, 10
     - 116.4, 94.5
     - base wiring taken out, new wiring, pin rewired
     - seed5
   * - 12, 11
     - 116.4, 103.9
     - new wiring
     - seed23
   * - 12, 12
     - 116.4, 113.4
     - new wiring
     - seed24
   * - 13, 12
     - 126.1, 113.4
     - new wiring
     - router's check only
   * - 14, 12
     - 135.8, 113.4
     - new wiring
     - router's check only
   * - 15, 12
     - 145.5, 113.4
     - base wiring taken out, new wiring, pin rewired
     - seed31
   * - 16, 12
     - 155.2, 113.4
     - new wiring
     - default, seed5

Two windows, (13, 12) and (14, 12) on the north edge, where the new wiring runs east to
the credit counter, were drawn by none of the 37 draws whose window layouts were read, and only
the router's check covers them: it reported no marker on any changed net but the 19 at
the tap pins above.

Sign-off
~~~~~~~~

The revision's whole sign-off run with ``--record`` (on metalfix-2) passed every check but
one: the fault trial ``metalfix_changed_base`` appended a line to the base's final DEF and
ran ``make metalfix-eco-stage``, which found the stage up to date and passed, since the
base's files were not among the stage's inputs. They are now, so a changed base runs the
stage and it stops at the digest::

   FAIL  digest: build/silvereye_hsr_spare/final/final.def is 375ca49961ff8752, the base's digest says 1119df25e68ca4f3

The other checks, from that run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen (``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``outline``,
       V5 to V9)
     - 14 of 14 items, each with 0 changes; cells added, removed, resized and moved 0,
       nets rerouted 33
   * - equiv, with the revision's synthesized netlist
     - 9,899 of 9,899 registers' next states, 221 outputs and 2,302 macro inputs proved
   * - rtl, with the revision's RTL
     - the same counts proved, ``CREDIT_ERROR``'s next state among them
   * - bench, gatesim
     - 16 and 24 items passed: the twelve runs, ``over_credit`` included, on the RTL and
       on the synthesized and final netlists
   * - mutants on the revision's RTL
     - 28 of 30 (93.3%) and 19 of 20 in control logic; the survivors are 10, 15 and 97,
       as on the low-power level without its extra bench
   * - slack
     - +38.4 ps at SS, +12.0 ps at FF
   * - drc (default draw), lvs, routing
     - passed
   * - power, IR drop
     - 125.10 mW on the workload, as the base; 0.83% VDD, 0.75% VSS

The project's own proof of the final netlist against the revision's RTL first ended
without an answer: it found no partner for ``CREDIT_ERROR``'s register under the spare
flop's name, also with the resets named. It passes on a copy of the netlist in which that
flop takes the synthesized register's name, which the mapping table records (``REGISTER``
row). The revision's own checks and its sign-off with the release bars are in the release
run of release 1.4.

The picture is ``runs/layout-metalfix-changes.png`` (``make metalfix-revision-picture``):
the used spares in green and the new wiring in orange over the base, with the spares left
in red.

.. image:: layout-metalfix-changes.png
   :width: 720
   :alt: the revision's new wiring near the register block and along the north edge to the credit counter

metalfix-3: on the base of the second RTL change
------------------------------------------------

The base was built again from the RTL of the second change (``runs/rtl-change-2.rst``),
and the revision with it. The mapping first stopped on the new base: its synthesis drives
``tag_error`` from an AOI21 that takes the event term, where the mapping had walked down
from a NOR2 of the reset and the clear term. The mapping now evaluates the cones near the
named registers with the cells' Liberty functions and takes, for each function that the new
gates read (the core reset, ``request_new``, ``access_write`` and the ``STATUS`` decode, as
one net or the AND of two), the base net whose driver lies nearest to ``tag_error``. On this
base the decode is one net, which the decode gate takes on both inputs.

Two stage runs stopped in the router on a base pin that it could not reach
(``DRT-0073``): first the write data bit's nearest load, then the write flag's only load,
each shut in by its neighbours' wiring. Every base net of eight loads or fewer that the new
gates read now branches from its driver's output pin (``TAP`` rows); the reset keeps its
nearest pin. The stage also compared a ``TAP`` row's instance with the database's escaped
name, which misses a name with brackets, and now finds the instance by name.

The third run went through: the same 14 spares by kind (one INVx2, four NAND2x1, three
NOR2x1, one AND2x2, three OR2x2, one AOI21x1, one SDFHx1) and the two revision ties,
602.7 um of new wiring (M2 53.2, M3 97.2, M4 239.2, M5 213.1) with 206 V1, 149 V2, 53 V3 and
58 V4 vias, 50.9 um taken out, and only M2 to M5 and V1 to V4 changed (``make
metalfix-record``). The router's check left 16 markers, every one on M1 at a tap pin
between a tapped net's base wiring and its branch, which the splice takes as before. The
window count of the DRC draws above is that of metalfix-2 and was not made again for this
layout.

metalfix-4: on the base with its tree buffers at the straps
-----------------------------------------------------------

The base was laid out again with the low-power level's rule for large tree buffers and its
macro gates' front buffers at the M5 straps (``runs/rtl-change-2.rst``), and its digest
written again. ``make metalfix-map`` then gave the same table but for the credit pulse,
which the rebuilt base takes through a hold buffer at ``wave_credit`` ahead of its input
buffer: the NAND2 now reads ``net12488`` at ``hold13298/Y`` in place of ``net3178`` at
``input3178/Y``. The stage went through at its first run: the same 14 spares by kind and
the two revision ties, 13 new, 9 cut and 10 tapped nets, 602.2 um of new wiring (M2 58.5,
M3 100.6, M4 233.0, M5 210.2), 50.9 um taken out, and only M2 to M5 and V1 to V4 changed
(``make metalfix-record``).

Its whole sign-off run (``--record``) passed 29 checks and failed ``slack``: setup at SS
-11.0 ps on one endpoint, from ``wave_credit`` to the CREDIT_ERROR register
``spare_5_4_sdfhx1``. The credit event's NAND2x1 in ``spare_4_6`` drove 48 um of wire to
the next-state AOI21 in ``spare_4_4`` in 121 ps with a 254 ps slew, and the AOI21 then took
86 ps. Hold was +9.7 ps at FF, power 125.17 mW and IR drop 0.72% and 0.74%.

metalfix-5: a repeater on the long new net
------------------------------------------

The mapping now drives each new net whose farthest load lies 45 um or more from its driving
spare, two module pitches, through the BUFx4f of the driver's module. On this base that is
the credit event alone (48.4 um). The stage went through at its first run: 15 spares (one
INVx2, four NAND2x1, three NOR2x1, one AND2x2, three OR2x2, one AOI21x1, one BUFx4f, one
SDFHx1) and the two revision ties, 14 new, 9 cut and 10 tapped nets, 602.8 um of new wiring
(M2 57.3, M3 88.4, M4 233.7, M5 223.3) with 207 V1, 154 V2, 60 V3 and 48 V4 vias, 50.9 um
taken out, and only M2 to M5 and V1 to V4 changed (``make metalfix-record``). The router's
check left 16 markers, eight shorts and eight minimum areas, all of the kind that the
splice takes at a tap pin. 769 spare cells are left. In the layout's own timing at SS the
path's arrival fell from 1,154.9 to 1,092.5 ps (NAND2 23.8 ps, BUFx4f 47.9 ps, AOI21
73.0 ps) and the worst setup slack reads +16.4 ps. The picture above is this run's.

Its whole sign-off run (``--record``), on a build from an empty build folder of commit
03baf9a, which is not in the history (its files are in commits 41d00a1 and 871531d),
passed 30 checks::

   SIGNOFF PASS silvereye_hsr_metalfix: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup at SS was +18.8 ps, hold +22.6 ps at SS and +9.0 ps at FF, the port-register skew
28.1 ps, power 125.17 mW and the static IR drop 0.72% on VDD and 0.74% on VSS (at
``clkbuf_leaf_4_clk``). Its default DRC draw, 50 of the 247 windows, passed with no judged
marker; the seeded draws of the changed windows above were made on earlier layouts and not
on this one. The mutant check caught 93.3% and 95.0% (survivors 10, 15 and 97, in the
macro clock gates and the tag buffer's read enable). The same build's stage drew the
picture above again byte for byte, and ``make metalfix-level-checks`` passed.

``make signoff`` at commit 86973ab repeated this run's recorded figures (record check, 18
of 18) with SIGNOFF PASS, 31 checks. The revision's configuration now has the base's
extra bench on its bench copy, and with it the mutant check caught 100% and 100%; the
revision's bench alone catches 93.3% and 95.0% (``runs/mutants.rst``).

Changed windows on the layout of the second RTL change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On this build the revision changes 28 of the 247 windows, of which the default draw of
``make signoff`` at 86973ab checked 9. The sign-off's DRC then ran alone with the seeds 1,
8, 9, 14, 20, 24 and 31, each into its own folder; all seven passed, ``3 of 3 items
passed`` with no judged marker (241 to 748 s each). The seeds were chosen by the windows
they draw: runs with the seeds 2 to 53 were started, their window layouts read by
``eco/changed_windows.py``, and stopped before their deck had run; they checked nothing
and are not counted. Window (17, 12) on the north edge was drawn by none of those 53
draws and is left to the router's check. ``eco/changed_windows.py`` over the default draw
and the seven seeded ones printed::

   window (column, row, and its lower left in um)  change  checked by
   8, 8 (77.6, 75.6)  base wiring taken out, new wiring, pin rewired  seed24
   8, 9 (77.6, 85.0)  new wiring  seed1, seed9, seed14, seed24, seed31
   8, 12 (77.6, 113.4)  base wiring taken out, new wiring, pin rewired  seed8, seed31
   9, 8 (87.3, 75.6)  new wiring  seed1, seed31
   9, 9 (87.3, 85.0)  new wiring  default
   9, 10 (87.3, 94.5)  new wiring  seed14
   9, 11 (87.3, 103.9)  new wiring  seed8, seed9, seed31
   9, 12 (87.3, 113.4)  base wiring taken out, new wiring, pin rewired  default, seed1, seed8, seed14
   10, 8 (97.0, 75.6)  new wiring  seed8, seed9, seed20
   10, 9 (97.0, 85.0)  new wiring  default, seed14, seed31
   10, 10 (97.0, 94.5)  base wiring taken out, new wiring, pin rewired  seed1, seed8, seed31
   10, 11 (97.0, 103.9)  new wiring  seed8
   10, 12 (97.0, 113.4)  base wiring taken out, new wiring, pin rewired  seed14, seed24
   11, 10 (106.7, 94.5)  new wiring  default, seed9, seed20
   12, 8 (116.4, 75.6)  new wiring  default, seed14, seed20, seed24, seed31
   12, 9 (116.4, 85.0)  new wiring  seed9
   12, 10 (116.4, 94.5)  new wiring  seed9
   13, 8 (126.1, 75.6)  new wiring  default
   14, 8 (135.8, 75.6)  new wiring  seed20
   14, 9 (135.8, 85.0)  new wiring  seed9
   14, 10 (135.8, 94.5)  new wiring  seed8
   15, 9 (145.5, 85.0)  new wiring  seed14
   15, 10 (145.5, 94.5)  base wiring taken out, new wiring, pin rewired  seed20
   15, 11 (145.5, 103.9)  new wiring  default, seed8
   15, 12 (145.5, 113.4)  base wiring taken out, new wiring, pin rewired  seed31
   16, 9 (155.2, 85.0)  new wiring  default
   16, 12 (155.2, 113.4)  new wiring  default
   17, 12 (164.9, 113.4)  new wiring  router's check only
   # draw default: 50 windows, 9 of them changed
   # draw seed1: 50 windows, 4 of them changed
   # draw seed8: 50 windows, 8 of them changed
   # draw seed9: 50 windows, 7 of them changed
   # draw seed14: 50 windows, 7 of them changed
   # draw seed20: 50 windows, 5 of them changed
   # draw seed24: 50 windows, 4 of them changed
   # draw seed31: 50 windows, 8 of them changed
   # 28 changed windows, 27 checked by a draw, 1 by the router's check only
