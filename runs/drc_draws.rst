DRC draws on the release 1.0 layouts
====================================

On ASAP7 the sign-off's DRC runs the flow's KLayout deck on a sample of the
die's 10 um windows, not on the whole die. It draws 36 windows or a fifth of
them, whichever is more, and favours windows that hold more signal wires.
Markers in the rules that stock blocks also break are counted but not judged,
and only the other rules can fail the check. Seed 0, the release's draw,
therefore checks 37 of the partition's 182 windows and 407 of the top's
2,035. To see more of each die, the drc check was run again on the same
layouts with other draws (``--seed``).

Layouts and commands
--------------------

The layouts are those of release 1.0 (commit ``d134a69``), rebuilt from a
clean tree of commit ``4905af7``, whose layout scripts equal those of
``d134a69``. ``make gds-bank gds-top`` streamed both GDS files from the
rebuilt databases, and rebuilt no layout stage. The SHA-256 of the GDS files
begins with ``1560807b`` for ``hfc_bank`` and ``a2b069ed`` for
``himachal_fc``.

Each draw was one run at 4 cores, one run at a time::

  signoff run signoff/hfc_bank.toml --only drc --seed N --out build/drc-bank-seedN -j 4
  signoff run signoff/himachal_fc.toml --only drc --seed N --out build/drc-top-seedN -j 4

The partition's seed 0 also ran LVS (``--only drc,lvs``). The top's drc
needs no earlier run of the partition on ASAP7, because the deck checks the
partition's shapes wherever a top window covers them. The runs report how
many windows they drew but not which. ``scripts/drc_windows.py`` places
every window file of a run on the die's grid and counts the distinct windows
of all draws together::

  python3 scripts/drc_windows.py --gds build/hfc_bank/final/hfc_bank.gds \
    --def build/hfc_bank/final.def --lef $PLATFORM_DIR/lef/fakeram_256x128.lef \
    --macro fakeram_256x128 build/drc-bank-seed0 ... build/drc-bank-seed4
  python3 scripts/drc_windows.py --gds build/himachal_fc/final/himachal_fc.gds \
    --def build/himachal_fc/final.def --lef build/hfc_bank/final/hfc_bank.lef \
    --macro hfc_bank build/drc-top-seed0 ...

The script fails when a window cannot be placed on a single grid square or
when the windows found differ from the count in the run's note. It was seen
to fail on a copy of seed 0's folder with one window file taken out ("36
window files on 36 squares, where the run reports 37").

Partition
---------

The partition's die is 125.712 x 133.92 um, a grid of 13 by 14 windows of
9.67 x 9.57 um.

.. list-table:: DRC draws of hfc_bank (182 windows)
   :header-rows: 1

   * - run
     - seed
     - windows drawn
     - new windows
     - distinct windows
     - share of the die
     - markers in judged rules
     - rules not judged (their markers)
     - drc time
   * - ``bank-drc-1.0-s0``
     - 0
     - 37
     - 37
     - 37
     - 20.3%
     - 0
     - 12 (20,224)
     - 1,012 s
   * - ``bank-drc-1.0-s1``
     - 1
     - 37
     - 15
     - 52
     - 28.6%
     - 0
     - 12 (20,453)
     - 1,176 s
   * - ``bank-drc-1.0-s2``
     - 2
     - 37
     - 10
     - 62
     - 34.1%
     - 0
     - 11 (20,171)
     - 736 s
   * - ``bank-drc-1.0-s3``
     - 3
     - 37
     - 8
     - 70
     - 38.5%
     - 0
     - 9 (19,941)
     - 894 s
   * - ``bank-drc-1.0-s4``
     - 4
     - 37
     - 4
     - 74
     - 40.7%
     - 0
     - 11 (20,448)
     - 869 s

The times are those of the drc check in each report. The machine ran other
jobs at the same time, so the same work took from 736 to 1,176 s. LVS in
seed 0 took another 144 s and passed (0 of 24,843 nets open, 0 shorts, 0 of
835 ports without their label).

.. list-table:: Markers by rule in the partition's draws (none judged)
   :header-rows: 1

   * - rule
     - seed 0
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - GATE.S.1
     - 11
     - 11
     - 0
     - 0
     - 0
   * - LIG.LISD.S.7
     - 4
     - 8
     - 4
     - 0
     - 4
   * - LIG.S.4-5
     - 2,349
     - 2,289
     - 2,224
     - 2,306
     - 2,085
   * - M1.S.2
     - 2,358
     - 2,299
     - 2,222
     - 2,304
     - 2,074
   * - M4.S.3
     - 15
     - 13
     - 14
     - 13
     - 14
   * - M4.S.4
     - 9
     - 9
     - 8
     - 9
     - 10
   * - M4.S.5
     - 1,652
     - 1,738
     - 1,709
     - 1,595
     - 1,714
   * - M5.S.5
     - 389
     - 329
     - 375
     - 355
     - 431
   * - V0.S.1
     - 1
     - 3
     - 1
     - 0
     - 1
   * - V2.M3.AUX.2
     - 2,209
     - 2,371
     - 2,289
     - 2,188
     - 2,220
   * - V4.M5.AUX.2
     - 4,418
     - 4,742
     - 4,642
     - 4,582
     - 4,600
   * - V5.M6.AUX.2
     - 6,809
     - 6,641
     - 6,683
     - 6,589
     - 7,295

Top
---

The top's die is 546.048 x 363.96 um, a grid of 55 by 37 windows. Of these,
1,248 lie wholly inside one of the eight partition placements.

.. list-table:: DRC draws of himachal_fc (2,035 windows)
   :header-rows: 1

   * - run
     - seed
     - windows drawn
     - new windows
     - distinct windows
     - share of the die
     - markers in judged rules
     - rules not judged (their markers)
     - drc time
   * - ``top-drc-1.0-s0``
     - 0
     - 407
     - 407
     - 407
     - 20.0%
     - 0
     - 17 (437,908)
     - 8,119 s
   * - ``top-drc-1.0-s1``
     - 1
     - 407
     - 169
     - 576
     - 28.3%
     - 0
     - 16 (435,997)
     - 7,380 s

A top draw took about 2 h at 4 cores, so the top had two draws. Seed 0 drew
106 of the 1,248 windows inside the partitions and 301 of the other 787.
The two draws together drew 205 inside and 371 outside.

The top's markers lie in the partition's 12 rules and in five more.
Seed 0's counts are
GATE.ACTIVE.S.4 (4), LIG.SDT.S.8 (4), V1.S.4 (8), V6.M7.AUX.2 (42,004) and
V7.M8.AUX.2 (205,744) for the five, and LIG.S.4-5 (13,137), M1.S.2
(13,258), M4.S.5 (12,478), M5.S.5 (4,788), V2.M3.AUX.2 (21,763),
V4.M5.AUX.2 (47,904) and V5.M6.AUX.2 (76,251) for the largest of the
others. Seed 1's counts are within 10% of these in every rule with over
100 markers, and it found no GATE.S.1 marker. The full lists are in each
run's ``drc/violations.txt``.

Equivalence of the partition
----------------------------

To word the release's equivalence figures from a report, the rebuilt
partition's netlist was also compared, as run ``bank-equiv-1.0``::

  signoff run signoff/hfc_bank.toml --only equiv,rtl --out build/equiv-bank -j 4

Both checks passed in 47 s and 104 s. With ``scan_en`` held at 0, all 545
compared outputs, the next states of all 4,456 registers, and all 556 SRAM
inputs were proved equal to the RTL and to the synthesized netlist, with
every register's clock, edge, reset and set. The 12 ``scan_out`` bits were
not compared. The top's equivalence was not run again, and its figures are
those of the release run.

Findings
--------

No draw of either level put a marker in a judged rule, and every run
reports 0 DRC violations. Every marker lies in a rule that stock blocks
also break: the cells' own layouts and their abutment (GATE, LIG, M1 and
V0 rules), wire spacings that the technology LEF does not give the router
(M4.S.3 to M4.S.5, M5.S.5), and via arrays under the supply straps
(V*.AUX.2). These rules are counted and not judged in any run, so a real
error of those kinds would pass unseen.

Further draws add fewer and fewer new windows. The partition's fifth draw
found 4 windows not seen before, and five draws together reached 74 of its
182 windows (40.7%). The top's second draw added 169 windows, for 576 of
2,035 (28.3%). The draw favours windows with many signal wires, so
the same dense windows come back and the sparse ones rarely do. Of the 28
windows that lie wholly inside the four SRAMs, only one was drawn. The
SRAMs are empty cells in both GDS files in any case.

What stays unchecked
--------------------

- 108 of the partition's 182 windows (59.3%) were in none of its five draws.
- 1,459 of the top's 2,035 windows (71.7%) were in neither of its two
  draws, and 1,628 (80.0%) were not in the release's. The inside of a
  partition is one GDS cell placed eight times, so the partition's own
  draws stand for all eight copies. The top's metal over and around the
  partitions is checked only in the top's own windows, of which the two
  draws drew 205 of the 1,248 over the partitions.
- The 12 (partition) and 17 (top) rules that carried markers are not judged
  anywhere.
- LVS was run again for the partition's seed 0 only, and the top's LVS and
  equivalence were not run again.
- A whole-die run was not made. At the rate of these draws it would take
  about 11 h at 4 cores for the top (2,035 windows at 407 per 8,119 s) and
  about 1.4 h for the partition (182 windows at 37 per 1,012 s).
