Run 006: the two-lane level
===========================

``cooktown_frac_dual`` hardens the units at ``LANES = 2`` beside the one-lane
block: seven macros, shot ports ``m_shot0_`` and ``m_shot1_``, two shots per
cycle. Run 006 took it from its first synthesis through a trial placement and
clock tree to its first full pass and RTL freeze, and then through whole
sign-off runs of both levels. Every run used 8 threads unless stated.

First synthesis
---------------

The first synthesis of the level (``903b69d``) counted 84,642 standard cells
(12,848.1 um2) and seven macros (4,926.9 um2). The second lane costs 19,826
cells over the one-lane netlist, against about 16,100 in run 001, since the
fracturer, binner, settle scheduler and output unit widen with ``LANES`` as
well as the lane itself. After the band sequencer's stall register (below)
the synthesis counts 85,279 cells, 12,948.8 um2 and 20,262 flops that take a
scan twin, and the floorplan stage sized the core at 53.0%::

    outline: cells 12948.8 um2, scan 1478.8 um2 for 20262 flops, macros 4926.9 um2,
    sized core 226.10 x 161.46 um, frozen core 226.10 x 161.46 um, utilization 53.0%

The cells by unit are in the physical plan (Two-lane level, Size).

Trial placement
---------------

With the queue 0.17 of the core width from the west edge, as in the
one-lane block, the band sequencer of the wider die wrapped round the four
queue banks and the worst placed path was -119.0 ps, inside the band
sequencer (``remainder_first_slot`` to ``odd``, a 66-load net at 97 ps of
slew). At a share of 0.30 it fills the west between the figure buffers and
the queue. The worst path was then the stall from ``u_out``'s skid register
to the binner's ``held`` register (-66.3 ps, 148 of the 150 failing
endpoints), and after the stall register of the band sequencer -68.8 ps,
again in the band sequencer, on nets that an INVx2 drives into 36 loads at
149 ps of slew. Detailed placement runs ``repair_design`` only, so these are
sizing misses, and the clock tree stage's timing repair met setup at SS with
propagated clocks, OCV and uncertainty. The placed design itself, at 7.3% of
the period, was outside the 5% aimed at before routing; the tree stage's
repaired design was inside it.

Trial clock tree
----------------

The own skew script on the tree stage, with estimated wires, across four
attempts:

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk_core`` insertion at SS (ps)
     - Skew SS, TT, FF (ps)
     - Cause of the next change
   * - one-lane trunk (BUFx12f LVT every 50 um), side gates lifted once per bank
     - 279.7 to 351.3
     - 71.7, 54.3, 47.7
     - five trunk buffers, and a side gate of two banks lifted twice
   * - trunk of BUFx16f SLVT every 150 um, each gate lifted once
     - 221.5 to 326.6
     - 105.1, 78.1, 66.1
     - the queue's clock pins 66 ps behind the registers: the side gates
       stood by their enable logic, 60 um from the banks
   * - side gates at their banks' clock pins
     - 226.7 to 322.6
     - 95.8, not read, 52.4
     - an ICGx4 drove two 25 fF clock pins at 171 ps of slew
   * - side gates ICGx8DC at two lanes
     - 226.2 to 284.6
     - 58.4, 42.5, 34.8
     - none

The farthest registers, in both eastern corners, arrive at 255 to 260 ps.

First full pass and RTL freeze
------------------------------

The same flow took the level to GDS: no routing violation, setup and hold
met after the repair on extracted wires and after leakage recovery (the
flow's worst setup 19.8 ps after recovery), SLVT 2.4% and RVT 90.9% of the
standard cells, clock insertion 219.9 to 277.7 ps at SS and skew 57.8, 42.2
and 34.6 ps at SS, TT and FF. The level's RTL freeze was declared at
``34f7c27`` with the outline as sized: a core of 226.098 x 161.46 um and a
die of 229.338 x 164.70 um (37,772 um2).

Changes to the shared units and the flow
----------------------------------------

The two-lane bench, run against macro models that make the read output
unknown after an idle edge (design review D1), found the band sequencer
reading its figure buffers' output after idle read edges while stalled: 10 of
12 one-lane runs and 7 of 12 two-lane runs failed. The record is now copied
into a hold register at the first stalled edge (``5216f23``), which changes
the one-lane netlist too. Placing each queue side gate at its banks' clock
pins changes the one-lane tree as well. The one-lane block therefore went
through the flow again: its placed design read -78.1 ps (0 before), met after
the tree's repair, and its skew at SS, TT and FF fell from 54.2, 39.7 and
32.4 ps to 39.6, 26.1 and 21.3 ps.

Sign-off
--------

Run A, a first whole run with ``--record`` on ``ee20228``, was stopped after two
findings:

- ``cooktown_frac``, ``electrical``: 78 scan enable pins of the lane's leaf
  clock gates at 0.387 ns of slew against 0.320 at SS. The tree stage clones
  each clock gate for every 24 registers, and all 128 clones of the lane's
  gate shared the gate's ``scan_en`` net, 151 loads behind one buffer, which
  no repair touched while ``scan_en`` is held by case analysis. The tree
  stage now splits each gate's ``scan_en`` net by location as the scan
  stitch does (largest ``scan_en`` net 24 loads).
- ``cooktown_frac_dual``, ``lvs``: "160 n-wells reach no tap (fill every
  row)" at x = 94.257 um, in the queue channel between the two bank columns.
  Both banks' pin-side keep-outs face the channel, fill left them empty, and
  the rows between the two keep-outs lost the join of their wells to the
  taps beside the halos. The fill stage now drops the placement blockages
  before it fills.

Run B, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=14`` in a fresh
clone of ``1164b7d`` with ``build/`` linked to an empty folder, rebuilt both
levels from the committed files in about 20 minutes and signed off both in
about 70 more. It ended SIGNOFF PASS at both levels, and every own check
passed. It recorded ``runs/signoff.csv``, where the one-lane rows moved
(setup +14.9 to +25.2 ps, 64,816 to 65,366 synthesized cells) and the
two-lane rows are new. From its reports::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        42 of 42 items passed, 575 s
    PASS  drc          3 of 3 items passed, 1258 s
            note: the deck ran on 60 of the die's 300 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1291 s
            note: survivor 15 (all): rtl/cf_sram_1rw_64x256.sv:10: u_drain.u_coeff.address[5] inverted at pin addr_in of u_drain.u_coeff.u_macro
    PASS  ir           2 of 2 items passed, 1484 s
    PASS  rtl          7 of 7 items passed, 1844 s
            note: not a full proof: 2 of 49783 compare points rest on 20000 random cycles (g_lane[0].u_lane.key_low_x7[32], g_lane[0].u_lane.key_low_y7[32])
    SIGNOFF PASS cooktown_frac-recovered: 29 passed; not applicable: frozen, antenna, levels, faults, record

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        42 of 42 items passed, 681 s
    PASS  mutants      2 of 2 items passed, 1495 s
            note: survivor 8 (all): rtl/cf_queue.sv:55: 'rst_n && read_enable' stuck at 1 in 'rst_n && read_enable && read_side', in the logic of u_queue.g_bank[1].read_b
            note: survivor 15 (all): rtl/cf_sram_1rw_64x256.sv:10: u_drain.u_coeff.address[5] inverted at pin addr_in of u_drain.u_coeff.u_macro
    PASS  drc          3 of 3 items passed, 1562 s
            note: the deck ran on 79 of the die's 391 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1598 s
            note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9
    PASS  rtl          7 of 7 items passed, 2046 s
            note: not a full proof: 8 of 61925 compare points rest on 20000 random cycles (g_lane[0].u_lane.key_low_x7[29], g_lane[0].u_lane.key_low_x7[32], g_lane[0].u_lane.key_low_y7[32] and 5 more)
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS cooktown_frac_dual-recovered: 29 passed; not applicable: frozen, antenna, levels, faults, record

The checks not shown passed at both levels (lock, placement, size, design,
grid, structure, bench, coverage, macros, crossings, electrical, parasitics,
corners, LVS, equivalence, gate simulation, power, routing, exceptions,
constraints, clocks, sdc). From the own checks::

    latency check: PASS, 12 to 12 cycles from queue read to output on 1 shot port of cooktown_frac
    scan check: PASS, 8 chains of 16309 flops shifted in build/release/cooktown_frac/10_recover.v
    clk_core ss: 15349 sinks, insertion 245.8 to 284.8, skew 39.0
    clk_core tt: 15349 sinks, insertion 184.5 to 210.2, skew 25.6
    clk_core ff: 15349 sinks, insertion 149.1 to 168.7, skew 19.6
    leakage at TT: 726.5 uW, standard cells 82.0 uW, SRAM macros 644.5 uW   (9_finish)
    leakage at TT: 680.4 uW, standard cells 35.9 uW, SRAM macros 644.5 uW   (10_recover)

    latency check: PASS, 12 to 12 cycles from queue read to output on 2 shot ports of cooktown_frac_dual
    reset check: PASS, control outputs known in 438 core cycles, 2 shots at the reset limits on 2 shot ports of cooktown_frac_dual
    scan check: PASS, 8 chains of 20262 flops shifted in build/release/cooktown_frac_dual/10_recover.v
    clk_core ss: 19305 sinks, insertion 220.2 to 277.4, skew 57.2
    clk_core tt: 19305 sinks, insertion 171.1 to 212.4, skew 41.2
    clk_core ff: 19305 sinks, insertion 144.7 to 178.2, skew 33.5
    leakage at TT: 1017.8 uW, standard cells 115.5 uW, SRAM macros 902.3 uW   (9_finish)
    leakage at TT: 963.7 uW, standard cells 61.4 uW, SRAM macros 902.3 uW   (10_recover)

The floorplan checks gave 0 failures, the reset check passed at one lane,
and the hand-off SDC read-back matched to 0.0000 ps at SS, TT and FF in both
modes at both levels.

Run C, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=14`` in a
fresh clone of ``db9bb57`` (B's commit with B's record and notes), took 102
minutes, part of them beside runs D and E and trial builds on the same
machine. With the release
bars nothing may be open, and the record check compares the figures with
B's. It ended SIGNOFF PASS at both levels, 30 checks passed at each, and
every own check passed with the figures of run B. From its reports::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS cooktown_frac-recovered: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  rtl          7 of 7 items passed, 3127 s
            note: not a full proof: 1588 of 61925 compare points rest on 20000 random cycles (g_lane[0].u_lane.gain_x5[0][13], g_lane[0].u_lane.gain_x5[0][14], g_lane[0].u_lane.gain_x5[0][15] and 1585 more)
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS cooktown_frac_dual-recovered: 30 passed; not applicable: frozen, antenna, levels, faults

On the same layout as B's, the two-lane RTL match left 1,588 compare points
to random cycles where B left 8; C shared the machine with run E for most of
its two-lane sign-off, and the cause was not looked into further. Run C was
not made the release: the hand-off SDCs changed after it (below), and the
release is run F, whose layout flow is C's.

Setup repair at placement, tried and taken back
-----------------------------------------------

In run C's builds (B's flow) the placed design of the one-lane level read
-78.1 ps and the two-lane level's -68.8 ps, both at SS with ideal clocks and
outside the 5% of the period aimed at before routing; the tree stage's
repair met setup at both. The worst paths all lie in the band sequencer and
are limited by sizing: a one-lane path runs through two ``BUFx6f`` with 30
and 41 loads, the two-lane path through an ``OR2x4`` with 70 loads and an
``INVx2`` with 36. Detailed placement ran design repair alone, so a setup
repair after it, with a second legalisation, was added (``6d94e61``). On
local builds of B's flow at two threads it left no failing endpoint at
either level after 20 to 30 seconds, from -141.7 ps (one lane) and
-137.0 ps (two lanes) before it, and the tree stage's repaired setup moved
from +25.4 to +28.4 ps at one lane and from +21.0 to +21.8 ps at two, with
the area within 0.2% and the hold buffers within 3%. The repair resized
12,180 and 16,917 cells, 8,390 and 13,337 of them to another Vt, and at one
lane removed 194 buffers and added 891.

Run D, ``make signoff SIGNOFF_FLAGS=--record`` on ``6d94e61``, was stopped
after its flow builds: the rebuilt timing models differed from the
committed ones (the abstracts were equal), so its ``rebuilt`` check could
not pass. The models and pictures of D's builds were committed
(``7d2b0c7``), and run E recorded the flow with them, alone on the machine
for its last hour. It ended:

- ``cooktown_frac``: SIGNOFF PASS, 29 passed (setup +24.7 ps, hold
  +13.2 ps, 71,333 cells placed), but the own floorplan check failed::

      scan_en: 728 buffers, at most 43 pins a net, 16313 enables
      FAIL a net of the scan_en tree drives 43 pins, more than 24

  Among the buffers that the repair removed were buffers of the scan_en
  tree, which the scan stitch builds with at most 24 loads a net.
- ``cooktown_frac_dual``: SIGNOFF FAIL, 28 passed, failed ``electrical``::

      FAIL  electrical   7 of 13 items passed, 638 s
              fail slew/func/SS: 34 pins over; worst scan_en_buffer_1_14884/A 0.4723 ns (at most 0.32), scan_en_buffer_1_15885/A 0.4694 ns (at most 0.32)

  at TT 15 pins and at FF 10, the same in ``shift``. The failing pins are
  inputs of the scan_en tree's first level; the second-level buffer that
  drives one such net is the same ``BUFx4`` with 21 loads as in B's flow,
  and the cause was not traced further. Setup was +25.1 ps and hold
  +2.6 ps.

Both faults lie in the scan_en tree, which the flow keeps free so that
shift paths get hold repair, but which case analysis hides from the later
design repairs. The change was taken back with its views and pictures
(``49a988d``), since a repair that keeps the scan_en tree whole (held
untouched while setup is repaired) could not be recorded and released in
the time left. The placed designs therefore read -78.1 and -68.8 ps again,
and the aim of 5% before routing is met only after the tree stage's repair.

Hand-off SDCs for each corner
-----------------------------

Sign-off times the block one corner a session, where the mean-arrival
procedure takes the register nearest that corner's mean, while the hand-off
SDC of each mode held the register chosen over SS, TT and FF loaded
together. ``a4aae99`` writes one hand-off SDC for each mode and corner, each
in a session with that corner alone, and ``make sdc-readback`` compares each
with the constraints at its corner, in one-corner sessions. Read back on
E's and C's databases, all six files matched to 0.0000 ps at both levels, and four bad copies each failed (the integration
notes, Hand-off constraints). The layout flow is unchanged.

Release run
-----------

Run F is the release run of 2.0, ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_THREADS=14`` in a fresh clone of ``49a988d`` (tag ``v2.0``) with
``build/`` linked to an empty folder, alone on the machine. Its layout flow
is B's and C's, and it rebuilt the same layouts: every figure below equals
B's. With the release bars nothing may be open, and the record check
compares its figures with B's record. It took 90 minutes and ended
SIGNOFF PASS at both levels. From its reports::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  mutants      2 of 2 items passed, 1288 s
            note: survivor 15 (all): rtl/cf_sram_1rw_64x256.sv:10: u_drain.u_coeff.address[5] inverted at pin addr_in of u_drain.u_coeff.u_macro
    PASS  drc          3 of 3 items passed, 1323 s
            note: the deck ran on 60 of the die's 300 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 1836 s
            note: not a full proof: 2 of 49783 compare points rest on 20000 random cycles (g_lane[0].u_lane.key_low_x7[32], g_lane[0].u_lane.key_low_y7[32])
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS cooktown_frac-recovered: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  mutants      2 of 2 items passed, 1813 s
            note: survivor 8 (all): rtl/cf_queue.sv:55: 'rst_n && read_enable' stuck at 1 in 'rst_n && read_enable && read_side', in the logic of u_queue.g_bank[1].read_b
            note: survivor 15 (all): rtl/cf_sram_1rw_64x256.sv:10: u_drain.u_coeff.address[5] inverted at pin addr_in of u_drain.u_coeff.u_macro
    PASS  drc          3 of 3 items passed, 1849 s
            note: the deck ran on 79 of the die's 391 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 2266 s
            note: not a full proof: 8 of 61925 compare points rest on 20000 random cycles (g_lane[0].u_lane.key_low_x7[29], g_lane[0].u_lane.key_low_x7[32], g_lane[0].u_lane.key_low_y7[32] and 5 more)
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS cooktown_frac_dual-recovered: 30 passed; not applicable: frozen, antenna, levels, faults

The checks not shown passed at both levels. The two-lane RTL match left 8
compare points to random cycles, as in B (run C had left 1,588).

From its own checks::

    latency check: PASS, 12 to 12 cycles from queue read to output on 1 shot port of cooktown_frac
    reset check: PASS, control outputs known in 438 core cycles, 2 shots at the reset limits on 1 shot port of cooktown_frac
    scan check: PASS, 8 chains of 16309 flops shifted in build/release/cooktown_frac/10_recover.v
    clk_core ss: 15349 sinks, insertion 245.8 to 284.8, skew 39.0
    leakage at TT: 680.4 uW, standard cells 35.9 uW, SRAM macros 644.5 uW
    func ss: 236 ports with a delay in both, 238 with a timed path, 1422 figures compared
    func ss: ss largest difference 0.0000 ps

    latency check: PASS, 12 to 12 cycles from queue read to output on 2 shot ports of cooktown_frac_dual
    reset check: PASS, control outputs known in 438 core cycles, 2 shots at the reset limits on 2 shot ports of cooktown_frac_dual
    scan check: PASS, 8 chains of 20262 flops shifted in build/release/cooktown_frac_dual/10_recover.v
    clk_core ss: 19305 sinks, insertion 220.2 to 277.4, skew 57.2
    leakage at TT: 963.7 uW, standard cells 61.4 uW, SRAM macros 902.3 uW
    func ss: 334 ports with a delay in both, 336 with a timed path, 2010 figures compared
    func ss: ss largest difference 0.0000 ps

The floorplan checks gave 0 failures at both levels, and the read-back
printed PASS for all six hand-off SDCs of each level, each at 0.0000 ps.

Results
-------

Runs C and F rebuilt B's layouts and gave the same figures, so the table
shows B's; run E's are under Setup repair at placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cooktown_frac``, 005 B
     - ``cooktown_frac``, 006 B
     - ``cooktown_frac_dual``, 006 B
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - synthesized cells, standard cells placed
     - 64,816, 71,336
     - 65,366, 70,721
     - 85,279, 92,677
   * - die (um), area (um2)
     - 195.642 x 140.94, 27,574
     - 195.642 x 140.94, 27,574
     - 229.338 x 164.70, 37,772
   * - utilization (sign-off)
     - not recorded
     - 58.7%
     - 55.8%
   * - setup slack, func SS (ps)
     - +14.9
     - +25.2
     - +21.3
   * - hold slack, FF (ps)
     - +13.5
     - +13.1
     - +6.1
   * - clock skew (sign-off, ps)
     - 42.6
     - 24.0
     - 49.9
   * - insertion at SS, skew at SS, TT, FF (own check, ps)
     - 252.0 to 306.2, 54.2, 39.7, 32.4
     - 245.8 to 284.8, 39.0, 25.6, 19.6
     - 220.2 to 277.4, 57.2, 41.2, 33.5
   * - static IR drop
     - 1.71%
     - 1.70%
     - 1.82%
   * - power (workload)
     - 57.0 mW
     - 56.5 mW
     - 70.0 mW
   * - SLVT, RVT before recovery
     - 2.8%, 67.7%
     - 2.8%, 67.1%
     - 3.7%, 66.7%
   * - SLVT, RVT after recovery
     - 1.8%, 92.1%
     - 1.9%, 92.3%
     - 2.7%, 90.5%
   * - leakage at TT, standard cells, before and after (uW)
     - 79.3, 35.4
     - 82.0, 35.9
     - 115.5, 61.4
   * - bench rate, drain (workload)
     - 1,000 per kcycle, 256 cycles
     - 1,000 per kcycle, 256 cycles
     - 2,000 per kcycle, 256 cycles
   * - one-shot slices (``tall``)
     - 1,000 per kcycle
     - 1,000 per kcycle
     - 1,000 per kcycle over both ports
   * - queue read to output
     - 12 cycles
     - 12 cycles
     - 12 cycles on both ports
   * - coverage, lines and branches
     - 99.9%, 99.4%
     - 99.9%, 99.4%
     - 100%, 99.9%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20

Unchecked and open
------------------

- Release 2.0 is ``49a988d`` (run F). The one-lane level's release 1.0
  stays ``7f1c3b5``.
- DRC ran on the windows that sign-off draws: 60 of 300 at one lane and 79
  of 391 at two lanes. No further draws were run on these layouts.
- The IR drop was fed over all M9 pin shapes, since the bump positions are
  not known, and the SRAM paths rest on typical-only views (estimates).
- Two mutants survive at two lanes, and one at one lane: bank 1's read
  enable stuck at 1 (it only adds reads of an idle bank), and bit 5 of the
  coefficient memory address inverted at every access (reads and writes move
  together). Both are argued in ``tb/README.rst``, not proved.
- The RTL match rests on random cycles for 2 of 49,783 compare points at one
  lane and 8 of 61,925 at two.
- The placed designs, before the tree stage's timing repair, are at
  -78.1 ps (one lane) and -68.8 ps (two lanes), outside the 5% of the
  period aimed at before routing. The setup repair at placement that met it
  broke the scan_en tree in run E and was taken back; a repair that holds
  the scan_en tree untouched was not tried.
- Run C's two-lane RTL match left 1,588 compare points to random cycles, on
  the layout where run B left 8; the cause was not looked into.
- The two-lane outline joins the locked limits only when the specification's
  limits file gains its die area (37,772 um2).
