Run 008: faster speed grade at 800 ps
=====================================

Release 4.0 adds ``cooktown_frac_dual_1250``, the two-lane design closed at
800 ps (1.25 GHz) in the two-lane level's frozen outline, with the same RTL,
ports, bench, macro places and pin sides, beside the two 941 ps levels. The
plan (Faster speed grade), the specification (Speed grades) and the design
review rows S1 to S5 give its budgets, rates and the faults that the plan
was checked against first.

Run A: trial at 800 ps
----------------------

Run A took the working tree that commit ``b1bf07e`` records (every file that
the flow reads equal to that commit's, confirmed by the stage keys) through
synthesis at 800 ps, floorplan and placement with the setup repair, at SS
with ideal clocks, scan flops, clock gates, derates and uncertainty, at 8
threads (``make place LEVEL=cooktown_frac_dual_1250 THREADS=8``).

Synthesis for 800 ps gave 89,643 cells and 18,259.4 um2 with the macros
(88,092 and 18,101.2 um2 at 941 ps, run 007 F's build), its estimate's worst
slack -208.6 ps against -89.1 ps. The standard cells grew by 1.2%, 158 um2.

.. list-table::
   :header-rows: 1

   * - Placed design, SS, ideal clocks
     - 941 ps (run 007 F's build)
     - 800 ps (run A)
   * - global placement, before any repair, WNS
     - not recorded
     - -1,023.1 ps
   * - before the setup repair at placement, WNS / TNS
     - -111.3 / -1,094.8 ps
     - -192.5 / -28,151.3 ps
   * - failing endpoints before the repair
     - not recorded
     - 610
   * - after the repair
     - met, TNS 0
     - met, TNS 0
   * - cell area before and after the repair
     - 20,088 to 20,181 um2
     - 20,222 to 20,326 um2
   * - SLVT, LVT, RVT of the placed cells
     - 3.8%, 31.1%, 65.1%
     - 5.2%, 35.1%, 59.7%
   * - scan_en tree held
     - 920 buffers
     - 919 buffers, 920 nets

The detailed placement stage writes the failing paths before its repair
(``6_detail_place.before_repair.paths.tsv``, one path for each endpoint), and
``scripts/path_causes.py`` sorts them by start and end unit and by cause:
distance where the start lies over 100 um from the end or the nets take over
a quarter of the data time, fanout where a net on the path drives over 16
loads, logic depth otherwise::

    610 failing endpoints; by cause: depth 40, fanout 367, distance 203
    start unit           end unit               ends    worst  depth fanout   dist  stages
    u_band               u_band                  192   -192.5      7    169     16      25
    u_out                u_binner                186   -124.6      0      0    186      19
    u_fracture           u_fracture              109    -65.2      6    103      0      23
    g_lane[1].u_lane     g_lane[1].u_lane         16    -54.3     10      6      0      18
    (port)               u_out                    74    -34.8      0     74      0       5
    g_lane[0].u_lane     g_lane[0].u_lane         25    -26.8     10     15      0      20
    u_band               u_fracture                3    -19.4      3      0      0      16
    u_binner             u_binner                  2    -15.3      2      0      0      17
    u_intake             u_intake                  2    -13.6      2      0      0      21
    u_out                u_drain                   1     -0.7      0      0      1      16

The worst path of each group:

- band sequencer, -192.5 ps: ``calc_side_left[1]`` to ``fix_state[0]``, 25
  stages, a net of 28 loads, 89 um;
- the stall, -124.6 ps: lane 1's ``skid_valid`` in the output unit to the
  binner's ``held[138]``, 16 stages, a net of 77 loads, 200 um, 60 ps of it
  in nets;
- fracturer, -65.2 ps: ``queue_write[0]`` to ``queue[71]``, 9 stages, a net
  of 176 loads;
- lanes, -54.3 ps: ``key_low_y6`` to ``key_low_y7``, 12 stages, logic depth;
- ``m_shot1_ready`` into the output unit's ``head_valid``, -34.8 ps, a net of
  98 loads.

The repair at placement met the period on all of them, for 0.5% more cell
area, so the placed design lies within 5% of 800 ps before the tree. After
the repair the worst SRAM read (the lower figure buffer to the band
sequencer's ``calc_rise_top[15]``) kept +50.3 ps with ideal clocks, an
arrival of 698.6 ps of which the macro's derated clock to output is 240 ps,
inside the plan's 468 ps for wire and logic; the worst write (the band
sequencer's ``arrival_first_key[2]`` to the upper buffer's read address) kept
+148.9 ps. No path of the trial calls for an RTL change: the long paths are
fanout and distance that the repair buffers, and the stall, the loop that
the plan named first, meets the period after it. The RTL stays release 3.0's,
so the 941 ps levels keep their structure and their utilization.

The same flow then took the level through the tree, routing, fill and
recovery (``make recover``, 8 threads):

- the tree stage's repair met setup with propagated clocks (-1,005.1 ps
  before it, on the unbuffered enables of the lanes' cloned clock gates;
  -1,180.2 ps at 941 ps);
- global routing used 10.2% of M5 and detailed routing ended with no
  violation; after recovery the flow read +17.4 ps of setup and +12.6 ps of
  hold;
- ``make clock-skew``: ``clk_core`` insertion 235.5 to 267.7 ps at SS, skew
  32.1, 26.0 and 22.6 ps at SS, TT and FF;
- ``make recovery-report``: 4.9% SLVT and 61.0% RVT before recovery, 3.8%
  and 83.1% after it, standard-cell leakage at TT 130.2 uW before and 77.4 uW
  after, 22,069 flavour changes;
- ``make check-floorplan``: 55.7% with taps and macros, 0 failures; ``make
  early``: SIGNOFF PARTIAL with lock, placement, exceptions, constrained and
  sdc passed.

The whole sign-off command on that database (``signoff run
signoff/cooktown_frac_dual_1250.toml -j 10``, no committed views yet) passed
every check that had something to judge but two: ``rebuilt``, which found no
committed view of the level, and ``ir``::

    PASS  slack        42 of 42 items passed, 925 s
    PASS  clocks       16 of 16 items passed, 2684 s
    FAIL  ir           1 of 2 items passed, 2422 s
            fail drop/VDD: 2.1616 % (at most 2), 15.1 mV at u_band.u_figbuf_hi.u_macro (5.8, 114.24)
            note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9

VSS dropped 1.88% (13.2 mV), also at the upper figure buffer. The drop
was 1.83% at 941 ps (run 007 E) and the design review (S4) had expected about
2.15% at 800 ps with the scaled macro powers.

IR map
------

The analysis's voltages (``ir/VDD.voltage.csv``) put the worst drop at the two
figure buffers themselves, 15.1 and 14.7 mV, while the cells around them,
their pin-side hold buffers included, dropped 4.4 to 8.3 mV, the queue banks
4.4 to 4.6 mV and the coefficient memory 5.6 mV. In 20 um squares the cells'
worst drop was 2 to 5 mV over most of the die. So about 7 mV of the drop lies
in the buffers' own joins: each buffer (8.36 by 33.6 um, 45 VDD bars on M4)
draws 2.36 mW, 3.4 mA, through the block's M5 straps that cross it, one or
two pairs at the 5.4 um pitch, and through the few V5 crossings of those
straps with the M6 straps above. The currents (``ir/VDD.current.csv``) show
1.1 to 1.3 mA through single M5-M6 crossings beside the upper buffer, at
11.8 ohm a cut.

Run B: the figure buffers' grid
-------------------------------

The redesign is local to the figure buffers: at the faster grade they take a
grid of their own, M5 straps of the block's width and spacing at a 1.08 um
pitch joined to their M4 bars, about five times the V4 cuts and V5 crossings
of before, with no halo above and below (with the halo, pdngen reported one
rail beside each buffer without a via up: ``PDN-0257``). Run B took the
working tree that commit ``dcd2cc9`` records through the flow again from the
grid stage at 8 threads, and the sign-off command's power and IR checks
(``--only power,ir``) on its database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A, block M5 straps
     - Run B, figure buffers' own straps
   * - global routing, M5 resources
     - 1,252,034
     - 1,244,974 (-0.56%)
   * - global routing, M5 usage, overflow
     - 10.15%, none
     - 9.96%, none
   * - placement before the tree
     - -192.5 ps before the repair
     - the same paths table, byte for byte
   * - static drop, VDD
     - 2.16% (15.1 mV, upper figure buffer)
     - 1.78% (12.4 mV, upper figure buffer; lower 11.1 mV)
   * - static drop, VSS
     - 1.88%
     - 1.52%
   * - worst standard cell, VDD
     - 8.3 mV
     - 6.7 mV
   * - workload power
     - 81.9 mW
     - 82.2 mW
   * - setup and hold in the flow after recovery
     - +17.4, +12.6 ps
     - +14.2, +12.8 ps
   * - flavour changes at recovery
     - 22,069
     - 21,721
   * - ``clk_core`` skew at SS, TT, FF
     - 32.1, 26.0, 22.6 ps
     - 27.2, 20.7, 17.2 ps

The grid's change moved routing, and with it the tree and recovery figures
a little; every figure stays inside its target.

Run C: views
------------

Run C built the level from a fresh clone of ``bee6ada`` at 14 threads, as
``make signoff`` builds (``make gds views LEVEL=cooktown_frac_dual_1250
BUILD=build/release/cooktown_frac_dual_1250 THREADS=14``). Its recovered DEF
is byte for byte run B's, built at 8 threads. ``make views`` read the five
names back (``view names: PASS, all cooktown_frac_dual_1250``), and ``make
sdc-readback`` passed in both modes at SS, TT and FF with a largest difference
of 0.0000 ps. Its LEF, three Liberty views and floorplan picture are
committed (``f58681f``). The LEF equals the two-lane level's but for the
macro's name.

Run D: record
-------------

Run D, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=14`` in a fresh
clone of ``f58681f`` with ``build/`` linked to an empty folder, built all
three levels and ran the sign-off command and every own check at each, in
one uninterrupted run of about three hours (the local CI ran beside it for
half an hour). The two 941 ps levels' recovered
DEFs are byte for byte those of release 3.0's run 007 F, and the faster
grade's is run B's::

    cooktown_frac
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        42 of 42 items passed, 677 s
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1 of 49594 compare points rest on 20000 random cycles (g_lane[0].u_lane.key_low_x7[32])
    SIGNOFF PASS cooktown_frac-recovered: 29 passed; not applicable: frozen, antenna, levels, faults, record

    cooktown_frac_dual
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 10 of 61919 compare points rest on 20000 random cycles (g_lane[0].u_lane.gain_x5[0][24], g_lane[0].u_lane.gain_y5[0][24], g_lane[0].u_lane.gain_y5[1][24] and 7 more)
    SIGNOFF PASS cooktown_frac_dual-recovered: 29 passed; not applicable: frozen, antenna, levels, faults, record

The faster grade, in the same run::

    cooktown_frac_dual_1250
    PASS  rebuilt      4 of 4 items passed
    PASS  slack        42 of 42 items passed, 932 s
    PASS  ir           2 of 2 items passed, 2179 s
            (drop/VDD: 1.7769 % (at most 2), 12.4 mV at u_band.u_figbuf_hi.u_macro (5.8, 114.24))
    PASS  rtl          7 of 7 items passed, 3117 s
            note: not a full proof: 1567 of 61919 compare points rest on 20000 random cycles (g_lane[0].u_lane.gain_x5[0][14], g_lane[0].u_lane.gain_x5[0][15], g_lane[0].u_lane.gain_x5[0][16] and 1564 more)
    SIGNOFF PASS cooktown_frac_dual_1250-recovered: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cooktown_frac``
     - ``cooktown_frac_dual``
     - ``cooktown_frac_dual_1250``
   * - period
     - 941 ps
     - 941 ps
     - 800 ps
   * - setup at SS, hold at FF (ps)
     - +28.3, +13.2
     - +26.4, +10.7
     - +21.1 ps, +12.4 ps
   * - synthesized, placed and routed cells
     - 66,895, 71,966
     - 88,085, 94,263
     - 89,636, 96,676
   * - ``clk_core`` insertion at SS, skew at SS, TT, FF (ps)
     - 261.6 to 292.4; 30.8, 22.9, 18.7
     - 251.5 to 285.4; 33.9, 25.2, 20.9
     - 236.2 to 263.4; 27.2, 20.7, 17.2
   * - SLVT, RVT after recovery
     - 2.5%, 91.8%
     - 2.5%, 89.6%
     - 3.5%, 83.7%
   * - standard-cell leakage at TT, before and after (uW)
     - 101.9, 40.0
     - 118.8, 60.8
     - 128.2, 74.0
   * - power, workload (mW)
     - 56.7
     - 69.9
     - 82.2 mW
   * - IR drop, VDD
     - 1.71%
     - 1.83%
     - 1.78%
   * - floorplan check utilization
     - 57.8%
     - 55.3%
     - 55.7%

Every own check passed at each level: the floorplan and scan check,
latency (12 cycles on every shot port), the four-state reset run, the scan
shift through all eight chains of the final netlist, clock insertion and
skew, the Vt mix, leakage before and after recovery, the hand-off SDC
read-back (0.0000 ps in both modes at every corner), and, at the faster
grade, the five view names. ``runs/signoff.csv`` now holds the faster
grade's figures; the 941 ps levels' rows did not change.

Equivalence
-----------

Sign-off's RTL match compares the final netlist with the RTL, register by
register. The registers keep their names through synthesis (the synthesis
script keeps every register and the module names), so every compare point is
matched by name; what the match leaves to 20,000 random cycles is next-state
logic that it could not decide in its time: 1,567 of 61,919 compare points at the faster grade, 10
of 61,919 at two lanes (the same ``gain_x5`` and ``gain_y5`` bits) and 1 of
49,594 at one lane (``key_low_x7[32]``). All lie behind the lanes' 16 by 4
multipliers (``gain_x4`` and ``gain_y4``, ``xy4``, the keystone products
``key_*6`` and the sums after them), which synthesis restructures; the count
moves from run to run with the solver's search. Keeping names cannot make
that proof whole, since the names are kept already.

The project's own equivalence proves each level's recovered netlist instead
(``make equivalence-final``, run on run D's builds, after the run itself):
the RTL against the synthesized netlist guided by the synthesis's own hints,
then the synthesized against the recovered netlist with ``scan_en`` low. Both
jobs ended EQUIVALENT at all three levels. On a copy of run B's netlist with
one AND2 of lane 0 swapped for an OR2 the second job ended INCONCLUSIVE after
its budget and the target failed. From release 4.0's release run on,
``make signoff`` runs it at every level.

Unchecked and open
------------------

- The release run of 4.0 (``make signoff SIGNOFF_FLAGS=--release`` on the
  commit that holds run D's record) is not run yet.
- The faster grade took no RTL change, so its V1, V2, contact-array and
  ``limit_h`` items are the two-lane level's, as listed in the README.
- The DRC deck ran on 79 of the die's 391 windows at each two-lane level;
  the ends of the figure buffers' own M5 straps were not looked at
  separately.
- The IR figure is fed over all M9 pins, with the macro powers of the
  limits; the upper figure buffer's join keeps about 1.6 mV of the 14 mV.
- The trial's path causes rest on thresholds of the sorting script (100 um,
  a quarter of the data time in nets, 16 loads), which are choices, not
  derived limits.
