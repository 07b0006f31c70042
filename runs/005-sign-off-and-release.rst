Run 005: sign-off under the amended limits, and release 1.0
===========================================================

The locked limits were amended to give the scan ports a budget of 0 to
2.0 ns in ``shift``, to hold the figure stream, shot lane and ring budgets
in both modes, as ``constraints/shift.sdc`` already set them, and to add the
frozen die area (27,574 um2) as a goal. The four ``sdc`` rows left the
open-items list, which is gone. Since run 004 B the LEF abstract and the
SS, TT and FF timing models are committed in ``views/`` and compared with
the rebuilt ones, the clock pins are marked as clocks in the abstract, the
bench gained stimuli for the surviving mutants and an assertion in the
figure buffer's model (``tb/README.rst``, Mutants), and ``make elaborate``
lints the top at every lane count. The RTL, the constraints and the flow are
those of run 004 B, two flow comments aside.

Whole runs were made with ``make signoff`` in fresh clones, each on 8
threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Flags
     - Verdict
   * - A
     - ``045e2f9``, before the bench changes
     - ``--release``
     - SIGNOFF PASS, 30 passed, mutants 27 of 30 and 20 of 20
   * - B
     - ``df83b2d``
     - ``--record``
     - SIGNOFF PASS, 29 passed (``record`` not applicable), mutants 29 of
       30 and 20 of 20
   * - C
     - ``7f1c3b5``, B's commit with B's record, release 1.0
     - ``--release``
     - SIGNOFF PASS, 30 passed, record 23 of 23

A first attempt at B gave ``--record --release`` together, which sign-off
refuses ("CI and releases compare figures with the record; write it in a
run of your own"), so the record and the release bars run apart. Run B
recorded ``runs/signoff.csv``, where only ``bench_tall_cycles`` moved (1,792
to 2,304), since the ``tall`` run's rate window now holds a 32-line
subfield. The recovered DEFs of A and B are equal line for line, and every
layout figure equals run 004 B's.

From the report of B::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        16 of 16 items passed, 540 s
    PASS  slack        42 of 42 items passed, 741 s
    PASS  gatesim      24 of 24 items passed, 2006 s
    PASS  drc          3 of 3 items passed, 2059 s
            note: the deck ran on 60 of the die's 300 windows; --seed draws others
            note: 35123 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 2086 s
            note: not a full proof: 3 of 49438 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 2133 s
            note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9
    PASS  sdc          21 of 21 items passed, 2135 s
    PASS  mutants      2 of 2 items passed, 2176 s
            note: survivor 15 (all): rtl/cf_sram_1rw_64x256.sv:10: u_drain.u_coeff.address[5] inverted at pin addr_in of u_drain.u_coeff.u_macro
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS cooktown_frac-recovered: 29 passed; not applicable: frozen, antenna, levels, faults, record

The checks not shown passed as well (lock, placement, grid, size, design,
structure, crossings, lvs, parasitics, electrical, corners, macros, equiv,
coverage, power, routing, exceptions, constrained, clocks). Sign-off gives
its reasons for the four not applicable: nothing is frozen, the kit has no
antenna rules, no macro is a hardened block, and no fault is listed.

From the own checks that ``make signoff`` runs after it::

    floorplan check: 0 failures
    latency check: PASS, 12 to 12 cycles from queue read to output
    reset check: PASS, control outputs known in 438 core cycles, 2 shots at the reset limits
    scan check: PASS, 8 chains of 16194 flops shifted in build/release/10_recover.v
    clk_core ss: 15232 sinks, insertion 252.0 to 306.2, skew 54.2
    clk_core tt: 15232 sinks, insertion 188.5 to 228.3, skew 39.7
    clk_core ff: 15232 sinks, insertion 152.0 to 184.4, skew 32.4
    clk_ring ss: 973 sinks, insertion 179.0 to 182.3, skew 3.3

Release run
-----------

Run C is the release run of 1.0, on ``7f1c3b5`` (tag ``v1.0``), which adds
B's record and this file to B's commit. With the release bars nothing may be
open, and the record check compares its figures with B's. From its report::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        42 of 42 items passed, 536 s
    PASS  bench        16 of 16 items passed, 1024 s
    PASS  sdc          21 of 21 items passed, 1464 s
    PASS  gatesim      24 of 24 items passed, 1888 s
    PASS  drc          3 of 3 items passed, 1929 s
    PASS  mutants      2 of 2 items passed, 2023 s
            note: survivor 15 (all): rtl/cf_sram_1rw_64x256.sv:10: u_drain.u_coeff.address[5] inverted at pin addr_in of u_drain.u_coeff.u_macro
    PASS  rtl          7 of 7 items passed, 2523 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS cooktown_frac-recovered: 30 passed; not applicable: frozen, antenna, levels, faults

Every other check passed too, and the own checks gave the lines of B
(floorplan check 0 failures, latency 12 cycles, reset, scan shift through
the 8 chains, clock insertion and skew, Vt mix and leakage unchanged).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 004 B (``a1f6fd6``)
     - 005 B (``df83b2d``)
   * - verdict
     - SIGNOFF OPEN, 27 passed, ``sdc`` open
     - SIGNOFF PASS, 29 passed, nothing open
   * - ``sdc`` items
     - 19 of 21
     - 21 of 21
   * - committed views against the rebuilt ones
     - not checked
     - 4 of 4 equal
   * - synthesized cells, standard cells placed
     - 64,816, 71,336
     - 64,816, 71,336
   * - setup slack, func SS (ps)
     - +14.9
     - +14.9
   * - hold slack, FF (ps)
     - +13.5
     - +13.5
   * - clock skew (sign-off, ps)
     - 42.6
     - 42.6
   * - IR drop
     - 1.71%
     - 1.71%
   * - power at the workload (mW)
     - 57.0
     - 57.0
   * - mutants caught, all and control
     - 27 of 30 (three survivors), control not recorded
     - 29 of 30, 20 of 20
   * - lines, branches covered
     - 99.9%, 99.4%
     - 99.9%, 99.4%
   * - bench time in Verilator (s)
     - not recorded
     - 6.9

Leakage recovery
----------------

The recovery report of run B (``make recovery-report``), before and after
the recovery stage::

    == 9_finish
      SLVT     2014    2.8 %
      LVT     21028   29.5 %
      RVT     48294   67.7 %
    leakage at TT: 723.8 uW, standard cells 79.3 uW, SRAM macros 644.5 uW
    == 10_recover
      SLVT     1314    1.8 %
      LVT      4302    6.0 %
      RVT     65720   92.1 %
    leakage at TT: 679.9 uW, standard cells 35.4 uW, SRAM macros 644.5 uW

DRC windows
-----------

Sign-off's DRC reads 60 of the die's 300 windows, drawn by seed. On run A's
layout, which equals B's, ``signoff run --only drc --seed N`` drew three
more sets (seeds 2, 3 and 4), and each passed. With the default draw the
four sets covered 168 distinct windows of the 300 (counted from the windows'
via shapes); the other 132 were not checked.

Routed layout
-------------

.. image:: 005-routed.png
   :width: 100%

The routed GDS of run B, drawn by ``make picture-routed``. The README's
picture is the floorplan by unit of the same database.

Not checked
-----------

The IR drop was fed over all M9 pins, since the bump positions are not
known. The SRAM paths rest on typical-only views and are estimates, and the
GDS holds the SRAMs as empty cells. The fast RVT library lacks one arc of
``XOR2x2`` and ``XNOR2x2``, untimed at FF. No scan capture mode is defined,
so capture paths between the two clocks are not timed. The RTL match rests
on 20,000 random cycles for 3 of its 49,438 compare points. Mutant 15
(coefficient memory address bit 5 inverted at every access) survives every
draw and is argued, not proved, invisible at the ports.
