Runs
====

One row for each run that reached a stage worth recording. Setup figures are the worst
slack on ``clk`` at SS, hold the worst over SS and FF, in ps. Placement figures use ideal
clocks; later ones are from the layout's own extraction unless the row says sign-off.
Area is the standard-cell area without taps and fill. The records beside this table give
the cause and the fix for each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Instances
     - Area um2
     - Record
   * - place-1
     - ``WINDOW`` = 8
     - global placement
     - -9.8
     - -168
     - -9.9 (before repair)
     - 15 edges
     - n/a
     - 49,312 with taps
     - 6,655
     - :doc:`place-1`
   * - cts-1
     - 8
     - clock tree
     - -245.1
     - -98,294
     - +5.1
     - n/a
     - n/a
     - n/a
     - 7,623
     - :doc:`cts`
   * - cts-2
     - 8
     - clock tree
     - +21.2
     - 0
     - +5.4
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`cts`
   * - cts-3
     - 8
     - clock tree
     - +32.6
     - 0
     - +5.0
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`cts`
   * - route-1
     - 8
     - GDS
     - +36.9
     - 0
     - +6.4
     - 0
     - 0
     - 48,819
     - 7,309
     - :doc:`signoff-1`
   * - signoff-1
     - 8
     - whole sign-off on route-1
     - +48.4
     - 0
     - +6.0
     - 0
     - 0
     - 48,819
     - 7,309
     - :doc:`signoff-1`
   * - route-3
     - 9
     - GDS
     - +30.1
     - 0
     - +5.7
     - 0
     - 0
     - 51,889
     - 7,622
     - :doc:`window`
   * - signoff-2
     - 8
     - whole sign-off, ``make signoff``
     - +34.8
     - 0
     - +6.5
     - 0
     - 0
     - 49,382
     - 7,352
     - :doc:`signoff-2`
   * - signoff-3
     - 8
     - whole sign-off, new grid, ``--record``
     - +39.9
     - 0
     - +8.0
     - 0
     - 0
     - 49,354
     - 7,352
     - :doc:`signoff-3`
   * - signoff-4
     - 8
     - whole sign-off, SIGNOFF PASS
     - +39.9
     - 0
     - +8.0
     - 0
     - 0
     - 49,354
     - 7,352
     - :doc:`signoff-4`
   * - eco-4
     - 8, kit update
     - whole sign-off of the ECO level
     - +44.8
     - 0
     - +5.3
     - 0
     - 0
     - 49,167
     - 7,532
     - :doc:`eco`
   * - signoff-5
     - 8, reset release
     - whole sign-off, ``--record``
     - +58.3
     - 0
     - +4.1
     - 0
     - 0
     - 49,320
     - 7,380
     - :doc:`reset-release`
   * - signoff-6
     - 8, reset release
     - whole sign-off, 10 ps hold margin, ``--record``
     - +65.5
     - 0
     - +7.0
     - 0
     - 0
     - 50,733
     - 7,438
     - :doc:`reset-release`
   * - eco-6
     - 8, reset release, kit update
     - whole sign-off of the ECO level, ``--record``
     - +56.4
     - 0
     - +8.8
     - 0
     - 0
     - 50,129
     - 7,605
     - :doc:`eco`
   * - signoff-7
     - 8, reset release
     - ``make signoff`` from a clean checkout, both levels compared with the record
     - +65.5 / +56.4 ECO
     - 0
     - +7.0 / +8.8 ECO
     - 0
     - 0
     - 50,733 / 50,129 ECO
     - 7,438 / 7,605 ECO
     - :doc:`signoff-7`
   * - release-1.0
     - 8, reset release
     - ``make release`` from a clean checkout of 3d32fff, both levels with the release
       bars and every fault trial
     - +65.5 / +56.4 ECO
     - 0
     - +7.0 / +8.8 ECO
     - 0
     - 0
     - 50,733 / 50,129 ECO
     - 7,438 / 7,605 ECO
     - :doc:`release-1.0`
   * - grade-1
     - 8, the grade's first patch
     - first routed layout of the 1.1 GHz grade, LVT tree; sign-off of slack, clocks
       and electrical
     - +11.0 (sign-off)
     - 0
     - +13.2 (sign-off)
     - 0
     - 0
     - 51,656
     - 7,740
     - :doc:`grade-1100`
   * - grade-2
     - 8, the grade's second patch
     - the kept layout of the grade (SLVT tree and gates, M5 every 5.4 um); whole
       sign-off run, ``--record``
     - +37.6 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 49,733
     - 7,622
     - :doc:`grade-1100`
   * - release-1.1
     - 8, reset release; the grade's patch
     - ``make release`` from a clean checkout of d14575c, the three levels with the
       release bars (frozen and ECO passed, the grade failed one fault trial's build);
       the grade's release run again at 2986ccb on the same build
     - +65.5 / +56.4 ECO / +37.6 grade
     - 0
     - +7.0 / +8.8 ECO / +8.4 grade
     - 0
     - 0
     - 50,733 / 50,129 ECO / 49,733 grade
     - 7,438 / 7,605 ECO / 7,622 grade
     - :doc:`release-1.1`
   * - compact-1
     - 8
     - first routed layout of the compact derivative, released M5 straps; sign-off of
       power and IR only
     - +34.0
     - 0
     - +9.9
     - 0 (3 tracks before the extra iterations)
     - 0
     - 52,316
     - 7,824
     - :doc:`compact`
   * - compact-2
     - 8
     - the kept layout of the derivative (M5 pairs every 5.4 um); whole sign-off run,
       ``--record``
     - +55.6 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - 0
     - 53,024
     - 7,906
     - :doc:`compact`
   * - release-1.2
     - 8, reset release; the grade's patch
     - ``make release`` from a clean checkout of 6cc4cef, the four levels with the
       release bars, all passed
     - +65.5 / +56.4 ECO / +37.6 grade / +55.6 compact
     - 0
     - +7.0 / +8.8 ECO / +8.4 grade / +9.1 compact
     - 0
     - 0
     - 50,733 / 50,129 ECO / 49,733 grade / 53,042 compact
     - 7,438 / 7,605 ECO / 7,622 grade / 7,906 compact
     - :doc:`release-1.2`
   * - lowpower-1
     - 8 with the low-power patch
     - first routed layout of the low-power level, macro gates hung on the tree
       directly; sign-off of power, slack and electrical only (125.0 mW)
     - +3.9
     - 0
     - +11.8
     - 0
     - 0
     - 56,141
     - 8,118
     - :doc:`lowpower`
   * - lowpower-2
     - 8 with the low-power patch
     - a buffer beside each gate; port registers still up to 335 ps
     - +32.0
     - 0
     - +10.5
     - 0
     - 0
     - 53,001
     - 7,892
     - :doc:`lowpower`
   * - lowpower-3
     - 8 with the low-power patch
     - the gate's buffer beside its branch driver; own checks failed on the start
       utilization (53.2%) and the timing model at ``wave_credit``
     - +33.7
     - 0
     - +10.2
     - 0
     - 0
     - 51,754
     - 7,799
     - :doc:`lowpower`
   * - lowpower-5
     - 8 with the low-power patch
     - synthesis at high effort (lowpower-4), no BUFx2 in front of a gate; the timing
       model missed ``desc_valid`` by 15 ps through an FAx1
     - +51.6
     - 0
     - +13.3
     - 0
     - 0
     - 50,679
     - 7,684
     - :doc:`lowpower`
   * - lowpower-6
     - 8 with the low-power patch
     - no FAx1; own checks passed; whole sign-off run, ``--record``, failed on the
       port buffer of ``rst_n`` and two fault trials (124.27 mW)
     - +49.2 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - 0
     - 50,665
     - 7,667
     - :doc:`lowpower`
   * - release-1.3
     - 8, reset release; the grade's and the low-power patches
     - ``make release`` from a clean checkout of 825daa4, the five levels with the
       release bars, all passed; the low-power level's layout is lowpower-7 (124.47 mW)
     - +65.5 / +56.4 ECO / +37.6 grade / +55.6 compact / +39.7 low-power
     - 0
     - +7.0 / +8.8 ECO / +8.4 grade / +9.1 compact / +9.7 low-power
     - 0
     - 0
     - 50,733 / 50,129 ECO / 49,733 grade / 53,024 compact / 51,226 low-power
     - 7,438 / 7,605 ECO / 7,622 grade / 7,906 compact / 7,743 low-power
     - :doc:`release-1.3`
   * - spare-1 to spare-4
     - 8 with the low-power and base patches
     - placement; spare grid, module rows and cover (46 modules, 736 cells at spare-4,
       every cell within 17.3 um)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`spare`
   * - spare-5
     - 8 with the low-power and base patches
     - GDS; own checks passed; whole sign-off run, ``--record``, passed (125.09 mW)
     - +39.6 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 51,716
     - 7,876
     - :doc:`spare`
   * - metalfix-1
     - revision 2 on the base of spare-5
     - ECO stage; three router markers on M2 at a branch's nearest tap pin, not spliced
     - n/a
     - n/a
     - n/a
     - n/a
     - 3
     - 51,716
     - 7,876
     - :doc:`metalfix`
   * - metalfix-2
     - revision 2 on the base of spare-5
     - GDS; whole sign-off run, ``--record``, failed one fault trial (the stage was not
       run on a changed base); all else passed
     - +38.4 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 51,716
     - 7,876
     - :doc:`metalfix`
   * - release-1.4
     - 8, reset release; the grade's, low-power, base and revision patches
     - ``make release`` from a clean checkout of 26c48b3, the seven levels with the
       release bars, SIGNOFF PASS on each; the five released levels byte for byte, the base to its
       digest
     - +65.5 / +56.4 ECO / +37.6 grade / +55.6 compact / +39.7 low-power / +39.6 base /
       +38.4 revision
     - 0
     - +7.0 / +8.8 ECO / +8.4 grade / +9.1 compact / +9.7 low-power / +12.0 base /
       +12.0 revision
     - 0
     - 0
     - 50,733 / 50,129 ECO / 49,733 grade / 53,024 compact / 51,226 low-power / 51,716
       base / 51,716 revision
     - 7,438 / 7,605 ECO / 7,622 grade / 7,906 compact / 7,743 low-power / 7,876 base /
       7,876 revision
     - :doc:`release-1.4`
   * - rtl-change-2
     - 8, reset entry, depth check, back-to-back scans; the grade's, low-power, base and
       revision patches
     - the seven levels built again, whole sign-off runs with ``--record``, SIGNOFF PASS
       on each; ``make signoff`` at commit 86973ab repeated the recorded
       figures of all seven
     - +19.9 / +19.9 ECO / +32.5 grade / +41.5 compact / +45.3 low-power / +34.7 base /
       +18.8 revision
     - 0
     - +9.9 / +9.4 ECO / +10.2 grade / +9.0 compact / +10.8 low-power / +10.3 base /
       +9.0 revision
     - 0
     - 0
     - 50,524 / 49,874 ECO / 48,279 grade / 51,191 compact / 51,931 low-power / 51,029
       base / 51,029 revision
     - 7,360 / 7,554 ECO / 7,488 grade / 7,740 compact / 7,834 low-power / 7,817 base /
       7,817 revision
     - :doc:`rtl-change-2`
   * - release-1.5
     - 8, reset entry, depth check, back-to-back scans; the grade's, low-power, base and
       revision patches
     - ``make release`` from a clean checkout of c482933 in an empty build folder, the
       seven levels with the release bars, SIGNOFF PASS on each with every recorded
       figure repeated; the base to its digest
     - +19.9 / +19.9 ECO / +32.5 grade / +41.5 compact / +45.3 low-power / +34.7 base /
       +18.8 revision
     - 0
     - +9.9 / +9.4 ECO / +10.2 grade / +9.0 compact / +10.8 low-power / +10.3 base /
       +9.0 revision
     - 0
     - 0
     - 50,524 / 49,874 ECO / 48,279 grade / 51,191 compact / 51,931 low-power / 51,029
       base / 51,029 revision
     - 7,360 / 7,554 ECO / 7,488 grade / 7,740 compact / 7,834 low-power / 7,817 base /
       7,817 revision
     - :doc:`release-1.5`
