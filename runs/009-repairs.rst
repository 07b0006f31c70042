Run 009: repairs of the reset ready, the top width and the band starts
======================================================================

Three faults of the RTL were repaired at every level (the design review,
R1 to R3): ``s_fig_tready`` was high at the first ``clk_core`` edge of a
core reset, so a record presented as the reset fell was taken and lost
(``68c1027``); the intake's 26-bit top width wrapped for legal trapezoids
whose top width reaches 2^25 units (``6f21c85``); and a band of arrivals
after a band that took arrivals started two cycles after the last take
(``6b4ac41``). The RTL of every level changed, so each was laid out again
from synthesis and signed off once more.

Run A: bench and placement
--------------------------

The benches gained a check for each fault (``f9007c0``, ``c8a2e68``,
``1c7c9c6``), each seen to fail on the RTL before the repairs
(``664e3a4``) in Verilator::

    s_fig_tready is 1 just after rst_core_n fell
    s_fig_tready is 1 at clk_core edge 1 of a core reset
    lane 0 shot 1360 (drain 1360, subfield 16, phase 0) expected x=-511002 y=-510000 w=4000 h=4000 shape=0 ...
    segment two_shot_single: 1777 shots per 1000 cycles over 2880 cycles, below the floor of 1984

In the four-state simulator every run of every level failed at power-up on
that RTL (``s_fig_tready is unknown after reset``, core cycle 1), since the
ready register is unknown before its first edge. On the repaired RTL
(``8ccc89d``) the sign-off bench check (``signoff run ... --only bench``,
Verilator) passed all twelve runs at each of the three levels, the
faster grade's figures equal to the two-lane level's, and the four-state
runs (``make bench-unknown``) passed all twelve at each level. The rates
that changed:

.. list-table::
   :header-rows: 1

   * - Segment of ``patterns``
     - Before, one lane and two lanes
     - After, one lane and two lanes
     - Bar
   * - contacts single
     - 969, 969
     - 998, 998 (1,024 shots in 1,026 cycles)
     - 998
   * - two-shot single (two lanes only)
     - 1,777
     - 1,984 (512 shots in 258 cycles a subfield)
     - 1,984
   * - two-shot double (two lanes only)
     - 1,882
     - 1,984
     - 1,984
   * - contacts double
     - 941, 941
     - 941, 941
     - none

Every other segment kept its rate and mean settle. A trace of the
double-band contact array (the two-lane bench with the band sequencer's
starts, stagings and last takes printed) showed each band starting 136
cycles after the one before it for 128 contacts: the last take at cycle
``T``, the next band released and staged at ``T + 5``, when the first
contact of the band after it is presented, its heads read at ``T + 7`` and
its first take at ``T + 9``. Each band holds 128 contacts, the figure
buffer's capacity, so that presentation waits for the slot of the last
contact taken. The specification (Rates by pattern) now states this cause.

The mutant checks (``--only design,bench,coverage,mutants``, 2 threads
each) passed at one and two lanes with the same draws and verdicts as in
run C below: 29 of 30 caught at each, with the coefficient memory's address
bit 5 set aside by rule. The one-lane survivor lies in the new logic:
``start_staged`` stuck at 1 in ``start_band & start_staged`` of
``start_side``. The two differ only at a band start without the staged list
while the staged heads wait in their registers. There the mutant loads the
arrival window's registers while the window stays empty and unread, and they
are loaded again when the staged band starts, so the survivor is argued
invisible at the ports, by reasoning, not by a proof. At two lanes the
survivor is bank 1's read enable, as in earlier draws. The fracturer's
``merge_cut`` stuck at 0, argued at one lane before, was proved equivalent
by the mutant check itself in this draw.

Placement (``make place`` at 4 threads in the working tree of ``8ccc89d``,
the same paths as run B's at 14 threads) met the period at every level
after the setup repair:

.. list-table::
   :header-rows: 1

   * - Before the repair at placement, SS, ideal clocks
     - ``cooktown_frac``
     - ``cooktown_frac_dual``
     - ``cooktown_frac_dual_1250``
   * - release 3.0's RTL (runs 007 F and 008 A), WNS
     - -261.2 ps
     - -111.3 ps
     - -192.5 ps, 610 endpoints
   * - repaired RTL, WNS, TNS, failing endpoints
     - -118.7 ps, -3.2 ns, 99
     - -276.4 ps, -5.5 ns, 86
     - -225.2 ps, -102.8 ns, 1,617
   * - after the repair
     - met
     - met
     - met

At two lanes the worst path is new: ``arrival_first_slot`` to
``arrival_second_key``, 21 stages, where the band start now selects the
staged heads' registers into the arrival window (49 of the 86 endpoints).
At the faster grade the band sequencer's list heads (``presented_item`` to
``late_lead_head`` and the other heads, 1,107 endpoints in the band
sequencer) fail in larger numbers than in run 008 A, through a different
synthesis of the same list logic, and the repair met them all.

Run B: views
------------

Run B built each level from a fresh clone of ``8ccc89d`` at 14 threads, as
``make signoff`` builds (``make gds views LEVEL=... THREADS=14``), and its
Liberty models and floorplan pictures were committed (``5c0dc8d``). The
LEFs did not change. Setup after recovery read +20.9, +18.6 and +16.2 ps at
SS in the flow.

Run C: sign-off record
----------------------

Run C was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=14`` in a
fresh clone of ``5c0dc8d`` with ``build/`` linked to an empty folder, alone
on the machine but for the CI run of the same commit (at 2 threads) in its
first half hour, in about 90 minutes. It rebuilt each level from synthesis;
the recovered DEFs are byte for byte run B's. Sign-off ended SIGNOFF PASS at
all three levels, 29 checks each, with the committed views equal to the
rebuilt ones::

    SIGNOFF PASS cooktown_frac-recovered: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS cooktown_frac_dual-recovered: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS cooktown_frac_dual_1250-recovered: 29 passed; not applicable: frozen, antenna, levels, faults, record
      ir/drop/VDD: pass 1.7639 % (at most 2), 12.3 mV at u_band.u_figbuf_hi.u_macro (5.8, 114.24)
      rtl/registers: pass 20337 of 20346 registers' next states proved equal to the RTL
      note: survivor 28 (all): rtl/cf_band.sv:913: u_band.start_staged stuck at 1 in 'start_band & start_staged', in the logic of u_band.start_side

The own checks passed at every level but one, the latency check, which
stopped at all three before its run with "meta.hex is incomplete or of
another format version": the bench cases had moved to format version 4 with
their rate bars, and the latency bench still asked for version 3. It reads
only the workload case's meta, record and ring words, whose layout did not
change, so it now takes version 4 (``3d1389f``). ``make latency-check`` on
that commit, whose RTL and cases are run C's, then passed at each level, 12
cycles from queue read to output on every shot port. ``runs/signoff.csv``
holds run C's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cooktown_frac``
     - ``cooktown_frac_dual``
     - ``cooktown_frac_dual_1250``
   * - setup, SS (run 008 D)
     - +29.7 ps (+28.3)
     - +26.2 ps (+26.4)
     - +20.8 ps (+21.1)
   * - hold, FF (run 008 D)
     - +8.3 ps (+13.2)
     - +6.8 ps (+10.7)
     - +3.9 ps (+12.4)
   * - synthesized cells, placed standard cells
     - 67,238, 72,082
     - 88,326, 94,183
     - 90,310, 97,563
   * - floorplan check utilization
     - 57.7%
     - 55.4%
     - 55.8%
   * - static IR drop, VDD and VSS
     - 1.71%, 1.48%
     - 1.82%, 1.59%
     - 1.76%, 1.51%
   * - ``clk_core`` insertion at SS
     - 277.1 to 307.7 ps
     - 227.5 to 260.9 ps
     - 245.3 to 277.0 ps
   * - ``clk_core`` skew at SS, TT, FF
     - 30.5, 21.8, 18.9 ps
     - 33.4, 23.1, 20.3 ps
     - 31.7, 24.8, 21.8 ps
   * - SLVT, RVT before and after recovery
     - 2.9%, 66.3%; 1.7%, 91.7%
     - 3.3%, 65.9%; 2.5%, 89.9%
     - 4.9%, 61.4%; 3.7%, 83.8%
   * - standard-cell leakage at TT, before and after
     - 86.0, 35.3 uW
     - 116.0, 60.7 uW
     - 130.8, 76.2 uW
   * - workload power at TT
     - 56.9 mW
     - 70.3 mW
     - 82.1 mW
   * - RTL match points left to random cycles
     - 4 of 49,762
     - 4 of 62,087
     - 9 of 62,087

The hold margins shrank at every level, to +3.9 ps at the faster grade,
and stay positive; the hold repair's margin is unchanged. The other own
checks: the floorplan and scan check with no failure, the four-state reset
run (control outputs known in 438 core cycles), the scan shift through all
eight chains of each recovered netlist, the Vt mix, the leakage report, the
hand-off SDC read-back (0.0000 ps in both modes at every corner) and
``make equivalence-final``, EQUIVALENT in both jobs at each level.

Run D: release 4.0
------------------

Run D was ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=14`` in a
fresh clone of ``9b845e7``, the commit that holds run C's record, with
``build/`` linked to an empty folder, alone on the machine, in about 85
minutes. Its recovered DEFs are byte for byte run C's, and sign-off ended
SIGNOFF PASS at all three levels with the release bars, the record check
against run C included::

    PASS  record       63 of 63 items passed, 0 s
    SIGNOFF PASS cooktown_frac-recovered: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       71 of 71 items passed, 0 s
    SIGNOFF PASS cooktown_frac_dual-recovered: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       71 of 71 items passed, 0 s
    SIGNOFF PASS cooktown_frac_dual_1250-recovered: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed at each level with run C's figures, the latency
check among them (12 cycles on every shot port), and ``make
equivalence-final`` ended EQUIVALENT in both jobs at each level. The RTL
match left the same 4, 4 and 9 compare points to random cycles as run C.
``9b845e7`` is release 4.0, tagged ``v4.0``.

Unchecked and open
------------------

- The latency check of run C failed on the case format and was run again
  after its fix, on the same RTL and cases, outside the record run; run D
  ran it in full.
- The one-lane mutant survivor in ``start_side`` is argued, not proved,
  invisible at the ports.
- The band sequencer's 16-bit line above the band wraps for the top band,
  where it is never used (a run-time assertion checks the lines of every
  start without the staged list); it was left as it is.
- Sign-off's RTL match left 4, 4 and 9 compare points behind the lanes'
  multipliers to random cycles; ``make equivalence-final`` proved the
  recovered netlists whole.
- The DRC deck ran on 60 of 300 windows at one lane and 79 of 391 at each
  two-lane level.
