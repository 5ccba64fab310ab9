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
