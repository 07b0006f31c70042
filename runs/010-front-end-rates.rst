Run 010: band starts after mixed bands and one-row slices
=========================================================

Two rates of the front end fell below the specification's Throughput rules
(the design review, T1 and T2). After a band that holds both continuing
figures and arrivals, a band of arrivals started one to three cycles late,
because the next band's heads were read only once a window was empty
(``c7bc135``). At two lanes, a slice of one row among slices of two one-shot
rows left the fracturer's row head empty for a cycle, and the row fifo's
room then stalled the cutter, two bundles every three cycles (``a1dba8b``,
``d028ed8``). No shot was wrong. The RTL of every level changed, so each was
laid out again, and the record run of ``make signoff`` (Run D) signed off
all three levels. The release run (Run E) met that record: ``75a3d91`` is
release 5.0.

Run A: bench and placement
--------------------------

The case ``front_end`` (``0d07410``, ``508a86f``) holds the alternating
bands in both band heights, the one-row slice, and at two lanes one-row
slices in every band, each with a bar from the rules. V1 now places its
arrivals at fixed gaps and has bars too. On the RTL of ``c6bd3f9`` the
sign-off bench check (Verilator) failed ``limits`` then ``front_end`` at
every level and ``patterns`` at both two-lane levels::

    segment mixed_ends_arrival_double: 864 shots per 1000 cycles over 1480 cycles, below the floor of 941
    segment one_row_double: 1595 shots per 1000 cycles over 1869 cycles, below the floor of 1995
    segment v1_double: 1584 shots per 1000 cycles over 636 cycles, below the floor of 1866

On the repaired RTL (``508a86f``) the check passed all twelve runs at each
of the three levels, and ``make bench-unknown`` passed all twelve at one and
two lanes. The rates that changed, in shots per 1,000 cycles (the faster
grade's equal to the two-lane level's):

.. list-table::
   :header-rows: 1

   * - Segment
     - Before, one lane and two lanes
     - After, one lane and two lanes
     - Bar
   * - mixed ends arrival, single and double
     - 864, 927
     - 941, 969
     - 941, 969
   * - mixed ends continuing, single and double
     - 914, 955
     - 941, 969
     - 941, 969
   * - one-row double
     - 1,000, 1,595
     - 1,000, 1,995
     - 1,000, 1,995
   * - one-row all bands double (two lanes)
     - 1,580
     - 1,866
     - 1,866
   * - V1 double
     - 1,000, 1,584
     - 1,000, 1,866
     - none, 1,866

Every other segment kept its rate and mean settle. A first draft of the
case closed its last double-band subfield by the next header, which the
band-height update held back, and read 962 at two lanes on the repaired
RTL; that subfield is now closed by ``tlast``.

A probe that ran ``front_end`` after ``sweeps`` at one lane saw a shot
repeated. The trace showed the bench at fault: after the hold before a
segment and after a band-height update it resumed the record stream on a
falling ``clk_ring`` edge, and when that edge fell between the bench's
sample point and the core's rising edge, the block took the record and the
bench presented it again. Both benches now wait for a falling ``clk_core``
edge there (``27c9594``) and fail any record presented at another time
(``3554926``). That check failed ``tall``, ``patterns``, ``figures`` then
``errors`` and ``limits`` then ``front_end`` on the benches without the
waits, and every run passes with them, with the same figures.

A band of arrivals after a band of fewer than six takes still starts late:
a scratch case of four places a band (not committed) ran at 96 cycles a
subfield. This record first gave the rules' figure as 80; for sixteen
bands of four one-shot arrivals the band-start rule and the intake's one
record per cycle give 66 (64 records and the header pair). 96 cycles is
sixteen bands six cycles apart, as the staging of a band's list heads takes four
cycles from the previous band's start when they are read on the arrival
port and six on a spare port; the specification (Throughput) now bounds the
start of a band after one of fewer than six takes at six cycles after that
band's start.

The mutant checks (``--only design,bench,coverage,mutants``) ran on each
repair alone, before the two were joined: at one lane with the band
sequencer's repair, 28 of 30 caught and 19 of 20 in control logic, the
survivor ``start_staged`` in ``start_side`` as in run 009; at two lanes with
the fracturer's repair, 28 of 30 and 20 of 20, the survivors bank 1's read
enable and the coefficient address bit 5. Neither draw picked a mutant in
the new lines. Of six mutants of the fracturer's bypass made by hand, three
were caught by the assertions, the bypass stuck at 0 (the old RTL) is now
caught by the ``one_row_double`` bar, and the bypass taken when no row is
written is not reached by any run.

Placement of the joined RTL at the faster grade (``make place`` at 4
threads) failed 1,479 endpoints at -187.2 ps before the setup repair (1,617
at -225.2 ps in run 009 A), mostly the band sequencer's list heads as
before, and met the period after it.

Run B: first layouts
--------------------

``make gds views LEVEL=... THREADS=14`` in a fresh clone of ``508a86f``
routed each level with no DRC violation in 412, 461 and 597 s. Sign-off's
slack and electrical checks on the faster grade (``--only
slack,electrical``) passed slack (setup +13.3 ps, hold +13.3 ps) and failed
electrical::

    fail slew/func/SS: 29 pins over; worst scan_en_buffer_0_734735/A 0.3391 ns (at most 0.32), rebuffer6025/A 0.3385 ns (at most 0.32)

The tree stage's setup repair had strung 646 INVx1 rebuffers into the
constant scan_en tree (none at placement, all 646 after the tree stage),
the area rebuffering that the placement repair once did to the same tree.
The tree is now held through the tree stage's setup and hold repairs as it
is at placement, and the stage stops if the tree changed (``9f11770``). A
copy of the stage without the hold stopped with "the repair changed the
scan_en tree".

Run C: layouts with the tree held
---------------------------------

The same build, restarted from placement with the flow of ``9f11770`` at 14
threads, took 416, 408 and 315 s for the three levels. The faster grade's
slack and electrical checks then passed: setup +13.2 ps and hold +13.1 ps at
800 ps, every slew within its limit. The layouts of all three levels
changed, and their Liberty views and floorplan pictures were committed
(``cfc9788``); the LEFs did not change.

Run D: sign-off record
----------------------

Run D was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=14`` in a
fresh clone of ``2194e46`` with ``build/`` linked to an empty folder, alone
on the machine, in 146 minutes (the three layouts in 25 minutes, then each
level's sign-off and own checks). It rebuilt each level from synthesis, and
sign-off found the committed views of ``cfc9788`` equal to the rebuilt
ones. Sign-off ended SIGNOFF PASS at all three levels, 29 checks each::

    SIGNOFF PASS cooktown_frac-recovered: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS cooktown_frac_dual-recovered: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS cooktown_frac_dual_1250-recovered: 29 passed; not applicable: frozen, antenna, levels, faults, record
      slack setup/func/SS 0.013237 ns (at least 0), at the faster grade
      ir drop/VDD 1.8313 % (at most 2), 12.8 mV at u_band.u_figbuf_hi.u_macro (5.8, 114.24), at two lanes
      rtl registers 20338 of 20347 registers' next states proved equal to the RTL, at the faster grade

Every own check that ``make signoff`` runs passed at each level: the
floorplan and scan check with no failure, the latency check (12 cycles from
queue read to output on every shot port), the four-state reset run (control
outputs known in 438 core cycles), the scan shift through all eight chains
of each recovered netlist, clock insertion and skew, the Vt mix, the leakage
report, the hand-off SDC read-back (0.0000 ps in both modes at every
corner) and ``make equivalence-final``, EQUIVALENT in both jobs at each
level. ``runs/signoff.csv`` holds run D's figures; the bench check recorded
the ``front_end`` segments' rates with the others.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cooktown_frac``
     - ``cooktown_frac_dual``
     - ``cooktown_frac_dual_1250``
   * - setup, SS (run 009 C)
     - +25.6 ps (+29.7)
     - +26.2 ps (+26.2)
     - +13.2 ps (+20.8)
   * - hold, FF (run 009 C)
     - +13.5 ps (+8.3)
     - +13.4 ps (+6.8)
     - +13.1 ps (+3.9)
   * - synthesized cells, placed standard cells
     - 66,960, 73,094
     - 88,596, 94,633
     - 89,039, 96,113
   * - floorplan check utilization
     - 57.7%
     - 55.4%
     - 55.6%
   * - static IR drop, VDD and VSS
     - 1.71%, 1.48%
     - 1.83%, 1.59%
     - 1.77%, 1.51%
   * - ``clk_core`` insertion at SS
     - 264.2 to 288.3 ps
     - 237.8 to 274.5 ps
     - 231.8 to 253.2 ps
   * - ``clk_core`` skew at SS, TT, FF
     - 24.1, 22.1, 21.5 ps
     - 36.7, 26.5, 21.2 ps
     - 21.4, 16.1, 15.2 ps
   * - ``clk_ring`` insertion at SS
     - 208.4 to 217.9 ps
     - 169.4 to 175.4 ps
     - 194.9 to 209.6 ps
   * - SLVT, RVT before and after recovery
     - 2.6%, 67.8%; 1.4%, 92.2%
     - 3.4%, 65.6%; 2.6%, 89.6%
     - 5.5%, 59.2%; 4.0%, 82.5%
   * - standard-cell leakage at TT, before and after
     - 79.0, 32.6 uW
     - 119.0, 62.7 uW
     - 136.9, 78.8 uW
   * - workload power at TT
     - 56.9 mW
     - 70.5 mW
     - 81.4 mW
   * - RTL match points left to random cycles
     - 2 of 49,765
     - 4 of 62,090
     - 9 of 62,090
   * - mutants caught, all and control logic
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

Hold rose by 5 to 9 ps at every level. The faster grade's setup margin fell
from +20.8 to +13.2 ps; its worst path is now an input, ``m_shot1_ready``
to the second shot port's ``head_valid``, within the port budget, where the
two-lane level's worst path stays in a lane's multiplier stages.

The mutant check ran on the joined RTL at every level. At one lane it left
three survivors: bit 5 of the coefficient memory's address (set aside by
the check's rule), the band sequencer's ``start_staged`` stuck at 1 in
``start_side`` (as in run 009 C), and the fracturer's ``merge_cut`` stuck at
0, which the check proved equivalent in run 009 C and left undecided here;
the one-lane fracturer is unchanged since then (the bypass is built at two
lanes only), and ``tb/README.rst`` gives the argument. At both two-lane
levels the survivors are bank 1's read enable stuck at 1 and the same
address bit, as in run 009 C. No draw picked a mutant in the lines that the
two repairs changed.

Run E: release 5.0
------------------

Run E was ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=14`` in a
fresh clone of ``75a3d91``, the commit that holds run D's record, with
``build/`` linked to an empty folder, in 163 minutes, with a CI run of the
same commit at one thread beside it. Its recovered DEFs are byte for byte
run D's, and sign-off ended SIGNOFF PASS at all three levels with the
release bars, the record check against run D included::

    PASS  record       80 of 80 items passed, 0 s
    SIGNOFF PASS cooktown_frac-recovered: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       91 of 91 items passed, 0 s
    SIGNOFF PASS cooktown_frac_dual-recovered: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       91 of 91 items passed, 0 s
    SIGNOFF PASS cooktown_frac_dual_1250-recovered: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed at each level with run D's figures, and ``make
equivalence-final`` ended EQUIVALENT in both jobs at each level.
``75a3d91`` is release 5.0, tagged ``v5.0``.

Unchecked and open
------------------

- A band after a band of fewer than six takes may start up to six cycles
  after that band's start (eight for a band that holds both kinds), later
  than the cycle after its last take (the specification, Throughput).
- The bypass of the fracturer's row head taken in a cycle whose rows all
  miss the window is not reached by any run.
- The mutant draws did not reach the repaired lines; the mutants of the
  fracturer's bypass made by hand in run A are the only ones there.
