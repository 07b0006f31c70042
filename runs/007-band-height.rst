Run 007: band height as a ring setting
======================================

Release 2.0 gave tall lines one shot wide, the commonest figures of a
line-and-space layer, one shot per cycle at two lanes (run 006, bench
``tall``), half of what the two lanes drain, since the band sequencer gives
one slice per cycle and a 4,000-unit band gives such a line one shot per
slice. Release 3.0 makes the band height a field of the register ring
(``double_bands``): single bands of 4,000 units, the reset value and release
2.0's order, or double bands of 8,000 units, in which the line gives two
one-shot rows per slice and the fracturer cuts both in one cycle. The
specification gives the rules (Band height, Row order, Rows, Throughput), the
interface the chain map, and the design review rows F1 to F5 the faults that
the plan was checked against first. Both levels were laid out again in their
frozen outlines, with a setup repair at placement that leaves the scan_en
tree as the scan stitch built it.

RTL
---

The ring gained the field at chain bit 888 and its status field moved up one
bit. The intake takes the core's copy with each accepted header pair and
computes the first band at either height, the band sequencer holds a band
height for each of its two contexts and marks the sent slices of a double
band alternately ascending and descending, and the fracturer cuts slices of
up to 8,000 units, descending ones from the top, and up to ``LANES`` rows a
cycle. A head row of one shot takes up to ``LANES - 1`` one-shot rows behind
it into the shot stage, so a run of such rows leaves at two shots a cycle at
two lanes. Single bands give exactly release 2.0's shots and order, which
every case of release 2.0 confirmed when regenerated from the model.

Synthesis counts 66,900 cells at one lane (65,366 in release 2.0) and 88,092
at two (85,279). Of the growth at two lanes the fracturer takes 2,689 cells
(326 um2), all of it logic; its flops fell from 2,381 to 2,354.

The first coverage build of the sign-off command failed every bench run at
both levels (``workload``, lane 0 shot 2: ``w=4000 h=1098 shape=0`` for
``w=1640 h=1640 shape=5``), while the plain build passed. Two reads of the
fracturer's row FIFO took their index from a function call, and with line
coverage the simulator's generated code computed the word offset of the
133-bit entry before the call that sets the index, so each read returned the
entry of the previous evaluation. The indices now have signals of their own
(``87f5086``), synthesis gives the same netlist, and the coverage check passes
at both levels (lines 99.9% and 100%, branches 99.3% and 99.9%).

Bench rates
-----------

The benches run the new cases ``tall`` (ten single-band subfields, a
band-height update under traffic, ten double-band subfields) and ``patterns``
(V1, V2, a contact array at a 1 um pitch in each band height, and the workload
in double bands), each pattern a segment with its own rate, extra sweeps and
mean settle per shot, and ``limits`` gained double-band subfields with
``limit_h`` of 3,000 and of 1. At two lanes the bench checks that both ports
take a shot in every cycle of the double-band ``tall`` window, 2,816 cycles,
so no band start loses a cycle. Figures of both benches at ``87f5086``, in
shots per 1,000 cycles over all ports and in ns of mean settle:

.. list-table::
   :header-rows: 1

   * - Pattern
     - One lane, single
     - One lane, double
     - Two lanes, single
     - Two lanes, double
   * - workload
     - 1,000
     - 1,000
     - 2,000
     - 2,000
   * - ``tall``
     - 1,000
     - 1,000
     - 1,000
     - 2,000
   * - V1
     - 895
     - 1,000
     - 944
     - 1,639
   * - V2
     - 340
     - 688
     - 344
     - 720
   * - contact array, 1 um pitch
     - 969
     - 941
     - 969
     - 941
   * - mean settle, ``tall`` (ns)
     - 648.1
     - 657.5
     - 592.2
     - 628.8
   * - mean settle, workload (ns)
     - 626.2
     - 620.9
     - 590.3
     - 600.8

No segment made an extra sweep, the contact array in double bands included:
128 contacts a band fill the 128-record buffer exactly, and the first figure
of the next band releases the band when it is presented. Every mean settle
equals the model's.

Setup repair at placement
-------------------------

Run 006 E had shown that a setup repair at detailed placement broke the
scan_en tree. At one lane the repair's buffer step, which removes repeaters
for area where slack is spare, read the constant scan_en nets as having
unlimited slack: it removed five of the 21 first-level buffers under one
second-level net and resized the other 15, so their flops joined nets of 28 to
43 pins. At two lanes the repair changed no tree buffer. The failing slew lay
in the stitch's own top level, two ``BUFx4`` driving 20 and 21 buffers over
200 to 219 um of wire, nets that case analysis hides from every design repair.
In run 006 B the tree stage's setup repair, with 68.8 ps still to recover,
had rebuilt the tree (320 stitch buffers removed, 602 added), and those nets
passed only because of that. Once placement met the period the tree stage
left the tree alone, and they reached sign-off at 0.472 ns.

Detailed placement now repairs the scan_en tree for slew and capacitance once
with scan_en free of its case analysis, then repairs setup at SS with ideal
clocks while the tree's buffers and nets are marked untouched, and stops if
the tree has changed (``2683bcb``; the guard was seen to fail on a copy of the
stage without the marks). On release 2.0's RTL, four threads:

.. list-table::
   :header-rows: 1

   * - Placed design, SS, ideal clocks
     - One lane
     - Two lanes
   * - release 2.0 flow, WNS / TNS
     - -78.1 / -1,170.3 ps
     - -68.8 / -860.7 ps
   * - before the setup repair
     - -141.7 / -4,981.8 ps
     - -137.0 / -3,875.8 ps
   * - after it
     - met, TNS 0
     - met, TNS 0
   * - cell area
     - +0.58%
     - +0.55%
   * - scan_en tree held
     - 739 buffers
     - 920 buffers

On release 3.0's RTL at 14 threads (run 007 A, below) the placed designs read
-261.2 ps (one lane) and -111.3 ps (two lanes) before the repair and meet the
period after it. The tree stage's repair then meets setup with propagated
clocks at both levels. The floorplan check passes at both (at most 24 pins a
scan_en net).

Recovery
--------

Run 007 A's recovery stopped at both levels: one net at each was over the
320 ps slew limit after the swaps, driven by a flop whose name holds bus
brackets (``u_binner.held[115]``). The swaps are keyed by the database's
escaped names, so the report's pin names found no swap to take back.
Recovery now finds swaps by the timer's names as well, and takes back the
swapped loads of a net whose driver kept its flavour (``df424e8``). Both
levels then recovered without a violation (23,206 and 19,901 flavour changes).
On the recovered two-lane database sign-off's slack and electrical checks
passed: setup +26.4 ps, hold +13.2 ps.

Sign-off
--------

Run B, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=14`` in a fresh
clone of ``a1b5c31``, was stopped after its one-lane crossing check failed::

    FAIL  crossings    5 of 6 items passed, 319 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring.chain[888] (clk_ring) to u_ring.double_bands (clk_core).

The band-height field is copied from the chain on the synchronized update
request like the tables and limits, so it joined their entry in both
levels' configurations (``2374644``), and the crossing check then passed at
both levels on B's layouts (6 of 6). The checks that B had run before it
was stopped all passed.

Run C, the same command in a fresh clone of ``2374644`` with ``build/``
linked to an empty folder, rebuilt both levels from the committed files in
about 20 minutes and ran sign-off and the own checks of each. At one lane
it ended SIGNOFF PASS with 29 checks passed, and every own check passed::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        42 of 42 items passed, 578 s
    PASS  drc          3 of 3 items passed, 1399 s
            note: the deck ran on 60 of the die's 300 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1431 s
            note: survivor 15 (all): rtl/cf_sram_1rw_64x256.sv:10: u_drain.u_coeff.address[5] inverted at pin addr_in of u_drain.u_coeff.u_macro
            note: survivor 90 (control): rtl/cf_fracture.sv:415: u_fracture.merge_cut stuck at 0 in '!merge_cut', in the logic of u_fracture.next_row_out
    PASS  ir           2 of 2 items passed, 1472 s
    PASS  rtl          6 of 6 items passed, 1644 s
    SIGNOFF PASS cooktown_frac-recovered: 29 passed; not applicable: frozen, antenna, levels, faults, record

    floorplan check: 0 failures
    latency check: PASS, 12 to 12 cycles from queue read to output on 1 shot port of cooktown_frac
    reset check: PASS, control outputs known in 438 core cycles, 2 shots at the reset limits on 1 shot port of cooktown_frac
    scan check: PASS, 8 chains of 16247 flops shifted in build/release/cooktown_frac/10_recover.v
    clk_core ss: 15288 sinks, insertion 255.6 to 301.9, skew 46.2
    clk_core tt: 15288 sinks, insertion 192.2 to 223.7, skew 31.5
    clk_core ff: 15288 sinks, insertion 155.8 to 179.2, skew 23.4
    leakage at TT: 737.3 uW, standard cells 92.8 uW, SRAM macros 644.5 uW   (9_finish)
    leakage at TT: 681.6 uW, standard cells 37.1 uW, SRAM macros 644.5 uW   (10_recover)

The one-lane RTL match is a full proof this time (16,264 of 16,264
registers), where run 006 B left two compare points to random cycles. Setup
is +25.2 ps at SS and hold +10.7 ps at FF, against +25.2 and +13.1 ps in
run 006 B; the Vt mix after recovery is 1.9% SLVT and 91.5% RVT, and the
hand-off SDC read-back matched to 0.0000 ps in every mode and corner.

At two lanes run C's sign-off stopped part way: the disk filled while the
RTL match wrote its report, and the RTL match, DRC, gate simulation,
mutants, power and IR checks ended in errors (``No space left on device``).
The checks before them had passed (lock, rebuilt, placement, size, design,
grid, structure, bench, macros, coverage, crossings). Space was freed by
deleting build folders of earlier runs, and the two-lane sign-off and own
checks were run again on run C's two-lane build, in the same clone
(``make signoff-level LEVEL=cooktown_frac_dual SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=14``).

The rerun ended SIGNOFF PASS with 29 checks passed, and every own check
passed but one: the clock skew at SS, 81.9 ps against the specification's
80 ps::

    PASS  slack        42 of 42 items passed, 662 s
    PASS  drc          3 of 3 items passed, 1691 s
            note: the deck ran on 79 of the die's 391 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1700 s
            note: survivor 8 (all): rtl/cf_queue.sv:55: 'rst_n && read_enable' stuck at 1 in 'rst_n && read_enable && read_side', in the logic of u_queue.g_bank[1].read_b
            note: survivor 15 (all): rtl/cf_sram_1rw_64x256.sv:10: u_drain.u_coeff.address[5] inverted at pin addr_in of u_drain.u_coeff.u_macro
    PASS  ir           2 of 2 items passed, 1815 s
    PASS  rtl          7 of 7 items passed, 2266 s
            note: not a full proof: 12 of 61919 compare points rest on 20000 random cycles (g_lane[0].u_lane.gain_x5[0][24], g_lane[0].u_lane.gain_y5[0][24], g_lane[0].u_lane.gain_y5[1][24] and 9 more)
    SIGNOFF PASS cooktown_frac_dual-recovered: 29 passed; not applicable: frozen, antenna, levels, faults, record

    floorplan check: 0 failures
    latency check: PASS, 12 to 12 cycles from queue read to output on 2 shot ports of cooktown_frac_dual
    reset check: PASS, control outputs known in 438 core cycles, 2 shots at the reset limits on 2 shot ports of cooktown_frac_dual
    scan check: PASS, 8 chains of 20260 flops shifted in build/release/cooktown_frac_dual/10_recover.v
    clk_core ss: 19303 sinks, insertion 215.2 to 297.1, skew 81.9
      macro             7    234.6    275.7    297.1  u_queue.g_bank[0].u_side_b.u_macro/clk
      other         13010    215.2    230.8    271.3  u_band.extra_sweeps[4]$_DFFE_PP_/CLK
    clk_core tt: 19303 sinks, insertion 166.9 to 225.1, skew 58.1
    clk_core ff: 19303 sinks, insertion 141.1 to 186.3, skew 45.2
    FAIL: clk_core skew 81.9 ps at ss over 80
    leakage at TT: 1020.7 uW, standard cells 118.4 uW, SRAM macros 902.3 uW   (9_finish)
    leakage at TT: 963.6 uW, standard cells 61.3 uW, SRAM macros 902.3 uW   (10_recover)

Setup is +26.4 ps and hold +13.2 ps (run 006 B: +21.3 and +6.1), IR drop
1.83%, and the Vt mix after recovery 2.5% SLVT and 89.5% RVT. The hand-off
SDC read-back matched in every mode and corner. The skew miss lies between
the queue macros' clock pins, which arrive up to 297.1 ps, and the earliest
registers of the front end at 215.2 ps; in run 006 B the tree spanned 220.2
to 277.4 ps. Its cause in the tree was not traced, so it stands in
``signoff/pending`` with its figure, and sign-off's own clock checks (port
skew and clock slew) passed. The one-lane level's skew is 46.2 ps.


Clock skew
----------

The two-lane skew miss of run C was traced on its recovered database. The
four taps' own outputs arrived within 9 ps of each other at SS (the mean
of early and late arrival 129.7 to 138.2 ps), but the median latencies of
their sinks were 218.2 ps (southwest), 221.1 ps (northwest), 242.8 ps
(southeast) and 260.7 ps (northeast): the tree builder balances each tap's
tree on its own, and the northeast tree holds the most sinks (5,672 and the
queue banks). Within each tree the 5th to 95th percentile of the sinks
spanned 4 to 10 ps. On top of that, the queue side gates (``ICGx8DC``, two 25 fF
clock pins each) stood where a leaf buffer stood and took 51 to 53 ps
themselves, so the four queue banks arrived at 291.6 to 297.1 ps, 26 ps
after the latest register. The earliest sinks were the band sequencer's
registers under the southwest tap at 215.2 ps.

The tree stage now balances the taps and lifts late SRAM clock drivers
(``3444ac1``; the plan, Clock trees; the design review, F7). Run D,
``make gds views THREADS=14`` at each level in a fresh clone of
``3444ac1``, gave the views and pictures committed in ``3f637a4``. Its tree
stages printed, at SS on placement estimates::

    cooktown_frac_dual
    tap balance round 0: clk_core_tap_northeast 268.6 ps, clk_core_tap_northwest 225.0 ps, clk_core_tap_southeast 248.5 ps, clk_core_tap_southwest 222.9 ps
    tap balance round 3: clk_core_tap_northeast 268.6 ps, clk_core_tap_northwest 272.8 ps, clk_core_tap_southeast 264.8 ps, clk_core_tap_southwest 270.8 ps
    tap balance: clk_core_tap_northwest 3, clk_core_tap_southeast 1, clk_core_tap_southwest 3 buffers added
    sram clock round 0: u_drain.u_coeff.u_macro_clk_leaf, u_queue.u_gate_a.u_cell, u_queue.u_gate_b.u_cell moved up
    cooktown_frac
    tap balance round 0: clk_core_tap_northeast 285.4 ps, clk_core_tap_northwest 271.8 ps, clk_core_tap_southeast 281.0 ps, clk_core_tap_southwest 266.1 ps
    tap balance round 1: clk_core_tap_northeast 285.4 ps, clk_core_tap_northwest 287.7 ps, clk_core_tap_southeast 281.0 ps, clk_core_tap_southwest 282.0 ps
    tap balance: clk_core_tap_northwest 1, clk_core_tap_southwest 1 buffers added
    sram clock round 0: u_band.u_figbuf_hi.u_macro_wclk_leaf, u_band.u_figbuf_hi.u_macro_rclk_leaf, u_drain.u_coeff.u_macro_clk_leaf, u_queue.u_gate_a.u_cell, u_queue.u_gate_b.u_cell moved up

A first trial put a ``BUFx4`` before each early tap, which added about
25 ps a step, and at one lane with an aim that followed the latest tap it
held back each tap in turn for eight rounds without settling; the aim is now
the latest tap's first median, and the buffer a ``BUFx12f`` of about 16 ps.
Development builds of the same code at eight and six threads gave the same
clock figures as run D.

Run E, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=14`` in a
fresh clone of ``25a4d0f`` with ``build/`` linked to an empty folder,
rebuilt both levels in about 15 minutes and ran sign-off and the own checks
of each, in 90 minutes alone on the machine. Both levels ended SIGNOFF PASS
with 29 checks passed, and every own check passed at both::

    cooktown_frac
    PASS  slack        42 of 42 items passed, 556 s
    PASS  drc          3 of 3 items passed, 1386 s
            note: the deck ran on 60 of the die's 300 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1459 s
            note: survivor 15 (all): rtl/cf_sram_1rw_64x256.sv:10: u_drain.u_coeff.address[5] inverted at pin addr_in of u_drain.u_coeff.u_macro
            note: survivor 90 (control): rtl/cf_fracture.sv:415: u_fracture.merge_cut stuck at 0 in '!merge_cut', in the logic of u_fracture.next_row_out
    PASS  ir           2 of 2 items passed, 1640 s
    PASS  rtl          7 of 7 items passed, 1831 s
            note: not a full proof: 1 of 49594 compare points rest on 20000 random cycles (g_lane[0].u_lane.key_low_x7[32])
    SIGNOFF PASS cooktown_frac-recovered: 29 passed; not applicable: frozen, antenna, levels, faults, record

    floorplan check: 0 failures
    latency check: PASS, 12 to 12 cycles from queue read to output on 1 shot port of cooktown_frac
    reset check: PASS, control outputs known in 438 core cycles, 2 shots at the reset limits on 1 shot port of cooktown_frac
    scan check: PASS, 8 chains of 16247 flops shifted in build/release/cooktown_frac/10_recover.v
    clk_core ss: 15288 sinks, insertion 261.6 to 292.4, skew 30.8
    clk_core tt: 15288 sinks, insertion 195.9 to 218.8, skew 22.9
    clk_core ff: 15288 sinks, insertion 158.6 to 177.4, skew 18.7
    leakage at TT: 746.4 uW, standard cells 101.9 uW, SRAM macros 644.5 uW
    leakage at TT: 684.5 uW, standard cells 40.0 uW, SRAM macros 644.5 uW

    cooktown_frac_dual
    PASS  slack        42 of 42 items passed, 668 s
    PASS  mutants      2 of 2 items passed, 1357 s
            note: survivor 8 (all): rtl/cf_queue.sv:55: 'rst_n && read_enable' stuck at 1 in 'rst_n && read_enable && read_side', in the logic of u_queue.g_bank[1].read_b
            note: survivor 15 (all): rtl/cf_sram_1rw_64x256.sv:10: u_drain.u_coeff.address[5] inverted at pin addr_in of u_drain.u_coeff.u_macro
    PASS  drc          3 of 3 items passed, 1602 s
            note: the deck ran on 79 of the die's 391 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1758 s
    PASS  rtl          7 of 7 items passed, 2104 s
            note: not a full proof: 10 of 61919 compare points rest on 20000 random cycles (g_lane[0].u_lane.gain_x5[0][24], g_lane[0].u_lane.gain_y5[0][24], g_lane[0].u_lane.gain_y5[1][24] and 7 more)
    SIGNOFF PASS cooktown_frac_dual-recovered: 29 passed; not applicable: frozen, antenna, levels, faults, record

    floorplan check: 0 failures
    latency check: PASS, 12 to 12 cycles from queue read to output on 2 shot ports of cooktown_frac_dual
    reset check: PASS, control outputs known in 438 core cycles, 2 shots at the reset limits on 2 shot ports of cooktown_frac_dual
    scan check: PASS, 8 chains of 20260 flops shifted in build/release/cooktown_frac_dual/10_recover.v
    clk_core ss: 19303 sinks, insertion 251.5 to 285.4, skew 33.9
      lane           4740    251.6    257.7    266.5  g_lane[0].u_lane.pass[23]$_DFF_P_/CLK
      macro             7    252.4    268.6    285.4  u_band.u_figbuf_hi.u_macro/rclk
      other         13010    251.5    266.1    274.1  u_band.arrival_any[1][15]$_DFF_P_/CLK
    clk_core tt: 19303 sinks, insertion 194.0 to 219.2, skew 25.2
    clk_core ff: 19303 sinks, insertion 162.3 to 183.2, skew 20.9
    leakage at TT: 1021.1 uW, standard cells 118.8 uW, SRAM macros 902.3 uW
    leakage at TT: 963.1 uW, standard cells 60.8 uW, SRAM macros 902.3 uW

The hand-off SDC read-back matched in every mode and corner at both levels.
Against run C:

.. list-table::
   :header-rows: 1

   * - Figure
     - One lane, C
     - One lane, E
     - Two lanes, C
     - Two lanes, E
   * - ``clk_core`` insertion at SS (ps)
     - 255.6 to 301.9
     - 261.6 to 292.4
     - 215.2 to 297.1
     - 251.5 to 285.4
   * - skew at SS, TT, FF (ps)
     - 46.2, 31.5, 23.4
     - 30.8, 22.9, 18.7
     - 81.9, 58.1, 45.2
     - 33.9, 25.2, 20.9
   * - setup at SS, hold at FF (ps)
     - +25.2, +10.7
     - +28.3, +13.2
     - +26.4, +13.2
     - +26.4, +10.7
   * - placed and routed cells
     - 72,341
     - 71,966
     - 94,667
     - 94,263
   * - SLVT, RVT after recovery
     - 1.9%, 91.5%
     - 2.5%, 91.8%
     - 2.5%, 89.5%
     - 2.5%, 89.6%
   * - standard-cell leakage at TT, before and after (uW)
     - 92.8, 37.1
     - 101.9, 40.0
     - 118.4, 61.3
     - 118.8, 60.8
   * - power, workload (mW)
     - 56.7
     - 56.7
     - 69.8
     - 69.9
   * - IR drop
     - 1.71%
     - 1.71%
     - 1.83%
     - 1.83%

The placed designs read as in run C (-261.2 and -111.3 ps before the setup
repair at placement, met after it), since the stages before the tree are
unchanged. The bench figures, rates and settle included, are those of run C.
The one-lane RTL match left one compare point to random cycles, where run C
had a full proof; at two lanes it left 10 where run C left 12. The one-lane
leakage after recovery rose by 2.9 uW, with 2.5% SLVT against 1.9%. The
``signoff/pending`` row of the two-lane skew is removed.


Release run
-----------

On run E's recovered databases the taps' median sinks, measured after
routing as in the trace above, were 268.0 and 270.3 ps (western taps)
against 258.7 and 260.9 ps (eastern taps) at two lanes, and 271.1 to
284.1 ps at one lane: routing moved the balanced medians apart again by up
to 13 ps, within the skew figures above.

Run F, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=14`` in a
fresh clone of ``4bf5d63`` (the commit that holds run E's record) with
``build/`` linked to an empty folder, rebuilt both levels and ended SIGNOFF
PASS at each with the release bars, the record check against run E
included, in about 90 minutes alone on the machine::

    cooktown_frac
    PASS  slack        42 of 42 items passed, 430 s
    PASS  rtl          7 of 7 items passed, 1464 s
            note: not a full proof: 1 of 49594 compare points rest on 20000 random cycles (g_lane[0].u_lane.key_low_x7[32])
    PASS  record       63 of 63 items passed, 0 s
    SIGNOFF PASS cooktown_frac-recovered: 30 passed; not applicable: frozen, antenna, levels, faults

    cooktown_frac_dual
    PASS  slack        42 of 42 items passed, 586 s
    PASS  rtl          7 of 7 items passed, 2705 s
            note: not a full proof: 1582 of 61919 compare points rest on 20000 random cycles (g_lane[0].u_lane.gain_x5[0][13], g_lane[0].u_lane.gain_x5[0][14], g_lane[0].u_lane.gain_x5[0][15] and 1579 more)
    PASS  record       63 of 63 items passed, 0 s
    SIGNOFF PASS cooktown_frac_dual-recovered: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed at both levels with run E's figures (skew 30.8 and
33.9 ps at SS, latency 12 cycles, scan shift through all 8 chains, Vt mix,
leakage, and the hand-off SDC read-back at 0.0000 ps in every mode and
corner). Setup and hold are run E's (+28.3 and +13.2 ps at one lane, +26.4
and +10.7 ps at two). The two-lane RTL match left 1,582 of its 61,919 compare
points, in the lanes' gain registers, to random cycles, where run E left 10;
the one-lane match left the same one point. Release 3.0 is ``4bf5d63``,
tagged ``v3.0``.


Unchecked and open
------------------

- The two-lane skew miss of run C is closed by run E; run C's record is
  replaced by run E's, from one uninterrupted ``make signoff``.
- The RTL match is not a full proof at either level: 1 of 49,594 compare
  points at one lane (runs E and F) and 10 (run E) or 1,582 (run F) of
  61,919 at two rest on 20,000 random cycles.
- V1 at two lanes in double bands (1,639) and V2 in both band heights (at
  most 720) stay below the drain's rate: the mixed band start and the key
  check wait were not removed. They are listed, with the figures in the
  specification's Rates by pattern.
- The contact array runs at 941 per 1,000 cycles in double bands against 969
  in single bands; the cause was not traced.
- Slices of three rows (``limit_h`` of 3,000 in double bands) give three rows
  per two cycles at two lanes, as the specification states; the ``limits``
  run checks their shots and sweeps, not their rate.
- ``limits`` applies its ``limit_h`` of 1 in double bands only, so that limit
  in single bands, which release 2.0's bench ran, is no longer run.
- The DRC deck ran on the windows that sign-off draws; the others were not
  checked on these layouts.
- The placement repair's before and after figures on release 2.0's RTL were
  taken at four threads in trial builds, not in a sign-off run.
