Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. They worked concrete cases
through it and reported the faults below. Each row gives the failing case,
its severity, the fix taken into the specification, and the test or run that
covers it. Bench runs are named by their ``+test=`` argument, and a segment
is the part of a run that its case files mark as one pattern in one band
height.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Clipping after fracturing. A 1 mm line sent to each of the 32
       subfields that it touches is cut into 500 shots in 250 cycles, of
       which the binner keeps 16. Figures straddling the window edges waste
       slots, and a side then fills in 272 cycles (1,882 shots per kcycle).
     - serious
     - Slices are clipped in y by the band sequencer and rectangles in x by
       the fracturer before they are cut, so no cycle is spent on a piece
       outside the window. Only a triangle that crosses a window edge is
       split, by the binner.
     - bench ``figures`` (window-edge figures, long lines across subfields),
       bench ``workload`` (rate)
   * - 2
     - Carry stacks of 16 slices. 160 lines of 200 by 64,000 units at a
       400-unit pitch leave 144 lines fractured to their top in place, each
       then jumping 60,000 units back.
     - serious
     - No carry stacks. Trapezoids stay in the 128-record figure buffer in
       band lists and are re-linked to the next band's remainder list. Up
       to 128 live figures are ordered exactly. Beyond that the subfield is
       written in further sweeps, each shot once, and each sweep is counted.
     - bench ``sweeps`` (120 lines exact with no extra sweep, 160 lines
       each shot once with the sweep counted)
   * - 3
     - Order taken from the input. Band-0 figures at x = 30,000, 10,000 and
       20,000 leave in that order, and a band-2 figure after a band-5
       figure is processed in band 5.
     - serious
     - The band order is built by the block for any input order, with late
       figures held in a late list for the next sweep. Within a band the
       block keeps arrival order, reversed in odd bands. The interface
       specification states the input order that gives exact serpentine
       order and defines the result of every other order.
     - bench ``sweeps`` (shuffled subfield), model tests
   * - 4
     - Remainder order at the next band line. A +45-degree figure at x = 0
       and a vertical one at x = 2,000, both 8,000 tall, swap order at the
       band-1 line, and a plain stack pops them wrongly.
     - moderate
     - Arrival and remainder lists are merged by the key of each slice (its
       left edge at its bottom, clipped to the window). A continuing figure
       is inserted into the next band's remainder list by that key (see
       R6), so the list is in key order.
     - bench ``figures`` (those two figures and a third at x = 3,000),
       model tests
   * - 5
     - Empty subfield. A header followed at once by the next header writes
       no entry, so its set never retires, and after 64 of them the stream
       stops. The next main-deflector settle counts from an origin the beam
       never visited.
     - serious
     - Every finished subfield sends an end token. The binner retires a
       subfield that wrote no shot at once. The main-deflector settle
       counts from the last subfield that wrote a shot.
     - bench ``subfields`` (70 empty subfields among full ones)
   * - 6
     - Stall losing the pair being read. Ready low before edge E sets the
       stall at E while the banks sample again at E+1 with chip enable
       high, and entries 2k and 2k+1 are lost.
     - serious
     - The registered stall drops the chip enable of the draining side and
       closes the drain and lane gates on the same edge. The bank read
       register is on the drain gate, and a skid buffer takes the shots
       already past the stall register.
     - bench ``stalls`` (1, 2 and 3 cycles low, each lane alone and both,
       random), on RTL and in gate simulation
   * - 7
     - Prefetch before the header. ``tlast`` closes subfield 9, header 10
       comes after an idle gap longer than a drain, and the drain has read
       slot 10 while it still held an old set.
     - serious
     - A written flag for each slot, set by the intake's write and cleared
       at retire. The drain reads only the set of a side that has been
       given its slot, with the flag set, and starts a side only when its
       set is in the lanes.
     - bench ``subfields`` (stripe end and an idle gap longer than a
       drain), bench ``reset_core`` (first stripe after reset)
   * - 8
     - Core reset alone. Origin and previous position are data registers,
       so a trapezoid in the first cycle after the reset is clipped against
       the old origin and corrected with an unrelated set.
     - serious
     - A reset subfield-open flag. Trapezoid records before the first
       header after a core reset are dropped and counted. The first shot
       after a reset takes step class 31 and the first subfield main class
       7.
     - bench ``reset_core``, the four-state reset run, gate simulation from
       random starts
   * - 9
     - Sizing parameter at 1 or 3. The entry mapping and side size fitted
       only two lanes, and the throughput goal could not be met at 1.
     - serious
     - Lane ``j`` takes entry ``LANES k + j``, a side holds ``256 LANES``
       entries, the settle step runs over all lanes in entry order, and the
       goals are per lane.
     - ``make elaborate`` (in CI) lints the top at 1, 2 and 3, and model
       tests run at each value. The bench runs at the built value, 1, only.
   * - 10
     - Capture across a core reset. The core acknowledges, is reset, sees
       the request still high and takes a second snapshot while the ring
       loads the holding register.
     - moderate
     - After its reset the core answers a request that is already high with
       an acknowledge only, and acts only on a request seen low and then
       high.
     - bench ``ring`` (core reset stepped across a capture)
   * - 11
     - Shot limits without reset or range. A figure before the first update
       is cut with power-up limits, 0 never ends a slice, and 4,095 gives
       shots over the maximum.
     - moderate
     - Limits reset to 4,000. Writes outside 1 to 4,000 are clamped and
       flagged.
     - bench ``limits``, the four-state reset run
   * - 12
     - Coefficient macro north of the queue. Two queue rows stack to 84.0
       um, and 84.0 + 46.8 = 130.8 um exceeds a core about 121 to 128 um
       tall.
     - serious
     - The coefficient macro sits east of the right queue column in the
       north half, and the queue block moves west of the centre.
     - floorplan script with the floorplan check, then the early sign-off
       on the placed design
   * - 13
     - Gated against ungated skew. A lane gate adds 56 to 73 ps at SS where
       the ready register and ring tables sit on ungated branches, against
       an 80 ps cap.
     - serious
     - Clock gates are cloned to the leaf level so that gated and ungated
       registers see the same number of stages. The four quadrant taps are
       fed through an H-tree of equal stages, but the trees below them are
       not balanced against each other.
     - ``make clock-skew`` on the recovered database at SS, TT and FF
       (54.2, 39.7 and 32.4 ps in run 004 B; the tap trees spread from 100
       to 150 ps at the tree stage)
   * - 14
     - Marker slot. If the subfield marker takes a shot slot, every fill
       ends a cycle late, and 512-shot subfields give 1,993 shots per
       kcycle.
     - moderate
     - The end token rides in the fracturer's bundle with its subfield's
       last shots and takes no shot slot. It takes a slice slot, which the
       band sequencer's spare rate covers when figures average more than
       two shots.
     - bench ``workload`` (512-shot subfields of two- and three-shot
       figures)
   * - 15
     - Recovery and insertion delay. Seven clock stages to a lane register
       give about 330 ps in LVT and 420 ps in RVT.
     - moderate
     - Clock network cells keep their flavour during recovery, and recovery
       holds insertion delay, skew and port budgets.
     - insertion and skew scripts on the recovered database (leakage
       recovery is not yet run)
   * - 16
     - Cell area estimate. About 8,100 scan flops take 2,950 um2, leaving
       too little area per cell for the multipliers.
     - moderate
     - Re-estimated at about 7,200 um2 of cells, for a core of about 179 by
       128 um.
     - first synthesis with scan replacement, area by cell class

Specification review
--------------------

The specification refines the plan (end tokens, clipping in the fracturer,
presentation-ordered release with late lists and sweeps, the arithmetic's
binary points, the ring handshake), so it was reviewed again by a reviewer
who had no part in it, with the requirements, the plan and the
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Sets retiring out of order. A 512-shot subfield stalls in side A
       while 63 empty subfields retire at once; the 65th header takes slot
       0, still held by the stalled subfield, whose retire then clears the
       new set's written flag, and the next side never starts.
     - serious
     - A header pair waits until its slot's written flag is clear. The
       specification no longer claims in-order retirement.
     - bench ``subfields`` (empty subfields with ready held low)
   * - S2
     - End token behind the last shots. When the sequencer walks empty
       bands before it can send the end token, the side closes a cycle
       late and a 512-shot subfield takes 257 cycles.
     - serious
     - The end token rides with the last shots whenever the fracturer holds
       queued work, which the spare slice rate of the workload gives. A
       subfield whose last band is far below band 15 can still cost a
       cycle. This is stated as a throughput condition.
     - bench ``workload`` (``shots_per_kcycle``)
   * - S3
     - Shots per record alone do not bound the rate. 32 full-height lines
       give 16 shots per record but one shot per slice, so one shot per
       cycle.
     - moderate
     - The throughput condition is stated per record and per slice. Tall
       lines are directed runs, not throughput runs.
     - bench ``sweeps``
   * - S4
     - Slanted lines outside the window. A thin 45-degree line crossing two
       subfields gives many slices wholly outside each window.
     - moderate
     - The sequencer sends no slice whose x extent misses the window. The
       shots are unchanged.
     - bench ``figures``
   * - S5
     - The plan's finding 4 is only stated, not fixed. Crossing 45-degree
       figures come out in the reversed order of the band below.
     - moderate
     - The exact-order claim is limited to figures whose keys keep their
       order between band lines, and the head-only merge is specified.
     - bench ``figures`` (the finding-4 case against the model)
   * - S6
     - Drain deadlock when idle. The prefetch rule needed a side in
       progress, and two short subfields could each wait for the other.
     - moderate
     - Sides drain in the order of their first writes. The drain prefetches
       whenever the lanes' next-set register is free and starts the older
       closed side when idle or on the other side's last row.
     - bench ``subfields`` (short subfields after an idle gap),
       ``reset_core``
   * - S7
     - Saturation unreachable. With 1/8-unit codes the largest sum is about
       288,000 codes, so the saturation logic could never act.
     - moderate
     - The code is 1/16 unit (nominal term x 2^36), so a shot near the
       window edge with a large gain or offset saturates.
     - model tests, bench ``figures`` (saturating coefficients)
   * - S8
     - Update lost across a core reset. An update pending while the core
       leaves reset was acknowledged without action.
     - moderate
     - An update request already high after a core reset is carried out.
       Capture keeps the acknowledge-only rule.
     - bench ``ring``
   * - S9
     - Ring side around its own reset. A level held high across a ring
       reset looked like a new request, and a request could start while
       the core's acknowledge was still high.
     - minor
     - The request history flops reset to 1, and a request starts only
       with the synchronized acknowledge low.
     - bench ``reset_ring``
   * - S10
     - Stall from ready alone. Two lanes ready in alternate cycles kept the
       stall high for ever.
     - minor
     - Each lane's stall request comes from the fill of its output register
       and skid buffer.
     - bench ``stalls`` (alternating ready)
   * - S11
     - A ready that depends on the record kind gives an input-to-output
       path of 153 ps.
     - minor
     - Records enter a two-entry input buffer, and ``s_fig_tready`` is low
       only while it is full.
     - the early sign-off (port budgets)

Second plan review
------------------

A second review of the plan worked six more cases through it. Each case
was then run on the design as built, with the directed stimuli named
below, and the design was changed only where the run failed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tall figures. Full-height lines give one one-shot slice per band per
       figure. The plan's two lanes would take two shots a cycle from a
       sequencer that gives one slice a cycle. At the built ``LANES = 1``
       the slice rate matches the drain, but the band sequencer left two
       idle cycles at each band change and about five at each subfield
       change: 892 shots per 1000 cycles.
     - serious
     - Each figure's top band is kept beside its key, so a take links a
       continuing figure onto the next band's stack at once, and a band
       starts in the cycle after the last take of the one before. The next
       subfield's first band is staged ahead and starts with the end, which
       rides on the subfield's last slice. The rate is now 1000 (see V1
       for bands that also hold arrivals).
     - bench ``tall``
   * - R2
     - Sixty-four empty subfields from idle, then a subfield with shots:
       with the subfield change carried only on a slice, no set retires and
       the intake refuses the 65th header.
     - serious
     - Already handled: the sequencer sends an end token for every
       subfield, also one without a slice, and the binner retires the set
       of a subfield that wrote no shot on that token.
     - bench ``subfields`` (66 to 70 empty subfields from idle, closed by
       ``tlast``, and with figures only outside the window)
   * - R3
     - A receiver that holds ready low until it sees valid, or two lanes
       ready in alternate cycles, deadlock a stall taken from ready alone.
     - serious
     - Already handled (finding S10): the stall comes from the skid
       register's fill, so the output register fills and valid rises with
       ready low.
     - bench ``stalls`` (ready low from reset until valid, ready registered
       from valid, ready after 1 to 3 cycles of valid)
   * - R4
     - A stall in the cycle after a side's last read lets the binner's
       refill change the bank output before the row is taken, and a stall
       before a fetched coefficient set is taken lets the intake overwrite
       it.
     - serious
     - Already handled: the drain copies a stalled row into a hold register
       at the first stalled edge, and takes a fetched set at the edge after
       its read whatever the stall. Scratch copies without the hold
       register, or with the set taken only when unstalled, fail the runs.
     - bench ``subfields`` (stalls of 1 to 3 cycles at each offset around
       each side hand-over, headers in the same window), ``stalls``
   * - R5
     - An update or capture requested while the core is in reset. The
       update was already carried out as the core leaves reset (finding
       S8), but the capture, answered with an acknowledge only, made the
       chain load a holding register that had not been written since the
       reset.
     - moderate
     - A ``status_held`` flag, set one cycle ahead of the acknowledge by a
       snapshot and cleared by the core reset, crosses to the ring side,
       which loads the cleared status when it is clear.
     - bench ``reset_core`` (update and capture during core resets),
       ``ring``
   * - R6
     - Figure A leans east at 45 degrees from ``x = 0 .. 100``, ``y = 0``
       to 8,000, and figure B stands upright at ``x = 2000 .. 2500`` from
       ``y = 3000``. They never meet, but A passes B's x below B's start,
       so band 1 should take A before B. Prepending to the remainder list
       keeps band 0's order reversed and gives B, A.
     - moderate
     - A continuing figure is inserted into the next band's remainder list
       by its key. A band whose pushes are in order keeps the start in the
       cycle after its last take. A push from a figure with a sloped left
       side, or after an arrival taken out of key order, is checked when its
       key is known, and one out of order is placed by a walk of the stack
       (two cycles per figure passed). 1,208 more cells.
     - bench ``figures`` (A, B and more), ``sweeps`` (late lists), model
       test of the key order, assertions that the stack leaves in key
       order

Review of the changes
---------------------

The band sequencer's changes for R1 and R6 and the ring's capture flag
were reviewed again by working cases through the specification and the
RTL, with about 600 generated bench runs (sloped and tall figures, shuffled
arrivals, keys clipped at both window edges, stalls, back-to-back small
subfields, full buffers, core resets during a stack walk). No run gave a
shot that differs from the model, a hang or a failed assertion. The rows
below are what it found.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Full-height one-shot lines with one short one-shot line in every
       band run at 906 shots per 1000 cycles: a band that holds both
       continuing figures and arrivals waits two cycles for the stack's
       keys, which the calculation stage is still settling.
     - moderate
     - Stated in the specification (Throughput). Starting such a band at
       once needs each figure's key for the band after next kept in
       registers (about 2,200 more flops); not built. Double bands keep the
       wait (F1), and the rate is measured in both band heights and held
       to the rules' figure (the specification, Rates by pattern): at
       ``508a86f`` 895 and 1,000 shots per 1,000 cycles at one lane in
       single and double bands, 944 and 1,866 at two lanes. The arrivals
       now stand at fixed places, and the double-band figure at two lanes
       was 1,639 until the fracturer's row head was repaired (T2).
     - bench ``patterns``, segments V1 single and V1 double, at both
       levels
   * - V2
     - Full-height lines whose sloped left side lies outside the window
       give one shot a slice, and every continuing take waits for the
       previous push's key check: 376 shots per 1000 cycles.
     - minor
     - Stated in the specification (Throughput); the claim that sloped
       slices always give two shots was wrong. Double bands keep the
       key-check wait (F3), and the rate is measured in both band heights
       and listed (the specification, Rates by pattern): at ``87f5086`` 340
       and 688 shots per 1,000 cycles at one lane in single and double
       bands, 344 and 720 at two lanes.
     - bench ``patterns``, segments V2 single and V2 double, at both
       levels
   * - V3
     - The bench compared the final ``extra_sweeps`` exactly with the
       model's count, although once the buffer-full rule fires the number
       of sweeps depends on timing: a false failure with every shot right.
     - minor
     - In a case with order-free subfields the count is bounded from below
       by their number; every other field stays exact.
     - bench ``sweeps`` (and a copy of the RTL whose counter never counts)


Two-lane level review
---------------------

The two-lane level was reviewed twice before design work on it, each time by
reviewers who had no part in it. The first review took the level as first
outlined, against the requirements and the plan of the one-lane block (D1 to
D3). The second had only the requirements and the level's specification,
physical plan and interface (D4 to D9). It recomputed by hand the outline,
the macro and pin positions, the power and clock estimates, the port and SRAM
budgets, the scan chains and the stall and throughput cases, which agreed
with the plan, and reported the six faults below. Every fix is now in those
documents. The two-lane testbench's runs are named by their ``+test=``
argument. The trial placement is the run of
the flow on commit ``636e206`` that the physical plan, Two-lane level,
describes, and its record is run 006.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Stall on a side's last row. Row 255 of side A is read at edge c with
       ``m_shot0_ready`` low, the stall closes the read register's gate at
       c+1, and at c+1 the binner writes the first pair of the subfield
       after next into side A. A macro model that updates its output on a
       write, or the kit's views, which make the output unknown after any
       edge with the chip enable low, then give entries 0 and 1, or unknown
       bits, in place of 510 and 511. A coefficient prefetch with a header
       write behind a stall has the same hazard. A run of the one-lane bench
       against macro models whose read output is unknown after an idle edge
       found the same fault in the band sequencer, which read its figure
       buffer's output after idle read edges, lost its first stalled figure
       and hung.
     - serious
     - A stalled row comes only from the drain's hold register, loaded at
       the first stalled edge, and a fetched set is taken into the drain's
       set register at the edge after its read, stall or not, never from a
       macro output after an idle edge. The band sequencer copies a stalled
       record into a hold register at the first stalled edge (commit
       ``5216f23``).
     - bench ``subfields`` at one lane: the hand-over sweep (stalls of 1 to
       3 cycles around each side hand-over) and the coefficient-stall groups
       (a header written while the read of the set before it is stalled).
       The two-lane ``subfields`` and ``stalls``, which reach a stalled
       coefficient read with a header write behind it. Every run of both
       benches against macro models whose read output is unknown after an
       idle edge (``make bench-unknown``): all twelve pass at each level,
       where before the band sequencer's fix 10 of 12 one-lane runs and 7
       of 12 two-lane runs failed.
   * - D2
     - Two shots per cycle from the front end. At exactly two shots per
       trapezoid a 512-shot subfield takes 256 trapezoids and its header
       pair, 258 intake cycles, so the ports give 1,984 shots per 1,000
       cycles, 992 per lane. A line 200 units wide and 64,000 tall is one
       record and 16 one-shot slices, so a subfield of 32 of them takes 512
       cycles, 500 shots per lane per 1,000 cycles.
     - serious
     - The sustained rate needs each 512-shot subfield to come in at most
       256 records, headers included, and at most 256 slices. One-shot
       records and slices run at about one shot per cycle at two lanes. The
       specification states both (Throughput at two lanes), and the
       integration notes list the condition. One-shot slices of tall lines
       are answered since by double bands (F1).
     - two-lane ``workload`` (each subfield's records and slices printed and
       held to the condition, at least 2,000 shots per 1,000 cycles), and
       two-lane ``tall`` in single bands (one-shot slices, at least 1,000
       shots per 1,000 cycles over both ports)
   * - D3
     - Size and outline. The second lane cost 16,100 cells at the block's
       first synthesis (52,100 cells at one lane, 68,200 at two), not the
       9,400 first planned, so the level lands near 81,000 to 85,000 cells
       and a core of about 221 by 158 um. A core of 215 by 153 um would sit
       at 54 to 56% utilization, and the one-lane tree's insertion scaled by
       the longer reach comes to 345 to 351 ps against the 350 ps cap.
     - moderate
     - The size is the level's own synthesis, and the outline is sized from
       it at 53% and frozen at the level's RTL freeze. The trunk and H-tree
       are built for reach, with fewer and stronger buffers, and the
       insertion is measured at trial clock tree synthesis before routing.
       ``LANES`` stays 2.
     - run 006: synthesis by unit and class (85,279 cells, 12,948.8 um2),
       the floorplan stage's outline at 53.0% and the floorplan check
       (54.0% placed), the clock-skew check at its clock tree stage
       (284.6 ps at SS, skew 58.4, 42.5 and 34.8 ps at SS, TT and FF), and
       on the recovered database of the first full pass (219.9 to 277.7 ps
       at SS, skew 57.8, 42.2 and 34.6 ps).
   * - D4
     - Receiver order lost after a core reset in mid-subfield. A subfield
       has 10 shots. The receiver, taking the ports alternately, has taken
       entries 0 to 4 and waits on ``m_shot1_``, which offers entry 5 with
       ready low. ``rst_core_n`` falls and both valids drop. After the
       reset the next subfield's entries 0 and 1 reach ``m_shot0_`` and
       ``m_shot1_`` in the same row, and the receiver takes entry 1 as entry
       5 of the old subfield. ``tag`` cannot tell them apart, since the
       header count restarts at slot 0.
     - moderate
     - Both ports restart with the core reset, and the first shot after it
       is on ``m_shot0_``, the next subfield's entry 0 with ``first``. A
       receiver restarts its alternation on ``m_shot0_`` with the core
       reset, and the integration notes ask the chip to bring the reset to
       the playback buffers. The specification (Resets at two lanes) and
       the interface (Two shot ports, Resets) state it.
     - two-lane ``reset_core``: core resets in mid-traffic, each followed by
       a subfield whose shots are checked in order on each port, entry 0 on
       ``m_shot0_`` with ``first``, and a last core reset while both ports
       offer a shot with ready low, after which both valids are low within
       5 ps and no shot of the cut subfield is offered.
   * - D5
     - No density bound for the southeast, and no room for the front end
       in the west. The queue share's upper bound checked lane 0's region
       alone. Lane 1's mirror region would take the fracturer, binner and
       ring where the one-lane block placed them, and lane 1, about 61% of
       the region and 68% with scan twins, over the 65% of case 12. West of
       the queue at a share of 0.17 about 5,000 um2 of rows were left, less
       than the band sequencer and the intake need.
     - moderate
     - Both eastern regions bound the share, and both were measured at the
       trial's global placement (50.6% in lane 0's, 46.4% in lane 1's). The
       band sequencer's rows set a lower bound of about 0.26, since at 0.17
       it wrapped round the queue (worst placed path -119 ps). The share is
       0.30, under an upper bound of about 0.36, and the plan states where
       the intake, fracturer, binner and ring stand.
     - trial placement, both regions measured on its global placement. The
       floorplan check holds the utilization and the keep-out bands but not
       these regions.
   * - D6
     - Lane clock gate against lane 1's set bank. The plan said that each
       lane's gate is closed while the lane has no shot. After a core reset
       subfields 0 to 3 have one shot each and subfield 4 has two, so lane
       1 gets no shot until subfield 4. Read literally, its gate stays
       closed while sets 0 to 4 are broadcast, its set bank (data, no reset)
       is still unknown when entry 1 of subfield 4 arrives, and
       ``m_shot1_``'s codes come out wrong or unknown.
     - minor (documentation)
     - The gate's enable includes the set load, so every set load opens
       every lane's gate and a lane with no shot still loads every set. The
       specification (Data flow, and Drain and queue) and the plan
       (Two-lane level, Clock trees) state it.
     - four-state reset check at two lanes (a shot on ``m_shot1_`` in the
       first subfield, every bit known but ``settle`` and ``exposure``,
       passed). Two-lane ``subfields``: six one-shot subfields in a row,
       each with its own set, so that lane 1 has no shot for six subfields,
       then subfields of 3, 7, 511, 513 and 1,023 shots whose lane 1 shots
       are checked against their own sets.
   * - D7
     - Macro grid snap. The two-lane table moved each lower edge "at most
       0.048 um up", but the coefficient memory, computed against the north
       edge at 115.74 um, would then end 0.036 um outside the core, where
       the floorplan script stops. The table's 115.680 followed the one-lane
       rule (down, and one pitch further), and the queue banks' 39.000 and
       83.160 were raw values off the grid.
     - minor
     - One rule, in Macros: the placer moves a computed lower edge up onto
       the 0.048 um M4 grid, and a macro against the north edge is computed
       on the grid already, one pitch below the highest grid line inside
       the core. All seven positions are those of the trial floorplan.
     - floorplan script (stops on a macro outside the core or off the
       manufacturing grid) and floorplan check, both passed on the trial
       placement
   * - D8
     - Orientation rule against bank 1. Macros said that every macro is
       mirrored with its pins east and that the script stops on pins facing
       the wrong way, while the two-lane table placed bank 1 at ``R0`` with
       its pins west, so a check written to Macros stops on bank 1.
     - minor
     - Macros gives the orientation by kind and bank parity (even banks
       ``MY`` with pins east, odd banks ``R0`` with pins west, each pair
       facing its channel) and the floorplan check's expected DEF
       orientation for each macro.
     - floorplan check (``FN`` for the figure buffers, the coefficient
       memory and even banks, ``N`` for odd banks) and the floorplan
       script's pin-side stop, both passed on the trial placement
   * - D9
     - Cell classes did not add up. 47,923 logic cells, 20,151 flops,
       16,561 buffers and five clock gates make 84,640 against 84,642 in
       all.
     - minor
     - The two tie cells were missing. The plan lists every class of the
       synthesis report, and at the trial placement 48,687 logic cells,
       20,266 flops, 16,319 buffers, five clock gates and two tie cells make
       the 85,279 standard cells, with seven macros apart.
     - run 006, synthesis cells by class

Front-end rate review
---------------------

The band height as a setting of the register ring (the specification, Band
height) changes the intake's band arithmetic, the band sequencer, the
fracturer's row cutter and the ring's chain. The change was reviewed against
the requirements and the plan before design work on it, in ordinary
operation, at limits and mode changes, and against the budgets. Its first
version made every band two maximum shots tall. Five faults were shown. The
latency, the slice height field, the release bound, the macro count and the
256-cycle drain held. The rates of the runs named below are given in the
specification, Rates by pattern.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Band starts at two lanes. 32 full-height lines 1,000 units wide give
       256 two-row slices per 512-shot subfield, and at two lanes the cutter
       takes one slice per cycle, so a wait of ``w`` cycles at each of the
       eight band starts is not hidden. The rate is ``512 / (256 + 8 w)``
       shots per cycle, 1,882 per 1,000 cycles at ``w = 2``, against 2,000.
     - serious
     - In both band heights a band that holds only continuing figures or
       only arrivals starts in the cycle after the previous band's last
       take, so the ``tall`` bands lose no cycle. Bands that hold both keep
       their wait (V1), which is measured and listed.
     - bench ``tall``, segment tall double, at both levels (at least 2,000
       shots per 1,000 cycles at two lanes and 1,000 at one), with the
       band-start check at two lanes: both ports valid in every cycle, ready
       high, from the first shot of the second double-band subfield to the
       segment's last shot. Bench ``patterns``, segments V1 single and V1
       double, at both levels. At ``87f5086`` tall double ran at 2,000 at two
       lanes and 1,000 at one, with both ports valid in all 2,816 cycles of
       the window.
   * - F2
     - Settle cost on line and space. Lines 1,000 units wide at a 2,000-unit
       pitch step 2,000 across within a single band (class 21). In double
       bands with rows bottom to top in every slice the steps are (0, 4,000)
       and then (2,000, -4,000), class 23 at every step, and at a 1,000-unit
       pitch class 19 becomes class 23. The plan had weighed the cost on the
       workload alone.
     - serious
     - The band height is a ring setting with single bands as its reset
       value, so the single-band order stays available. In double bands
       successive slices of a band alternate their row order, so every
       other step returns to the pitch. The specification gives the mean
       settle per shot of ``tall`` and the workload in both band heights.
     - bench ``tall``, segments tall single and tall double, bench
       ``workload``, and bench ``patterns``, segment workload double, at
       both levels, each printing the mean settle per shot, against the
       model. At ``87f5086`` double bands raised ``tall``'s mean settle from
       648.1 to 657.5 ns at one lane and from 592.2 to 628.8 ns at two, and
       moved the workload's from 626.2 to 620.9 ns and from 590.3 to
       600.8 ns.
   * - F3
     - V2 at one lane. A two-row slice replaces two single-band slices but
       still costs at least one slice's sequencer cycles, so V2's 376 rises
       at most to 752 at one lane, and to 752 in total at two lanes. The
       claim that two-row slices cover the key-check wait was wrong.
     - moderate
     - Claim withdrawn. V2 is measured in both band heights and listed.
     - bench ``patterns``, segments V2 single and V2 double, at both levels
   * - F4
     - Contact density. A contact array at a 2,000-unit pitch puts 128
       contacts in each double band, the whole 128-record buffer, so every
       band would be released early and its last contacts would wait for a
       further sweep. Single bands hold 64 and do not sweep.
     - moderate
     - Single bands stay the reset value and the setting for contact and via
       layers. The specification states the exact-order density of each
       band height (Sweeps): up to 128 figures a band, half the density per
       unit of height in double bands. Under its release rule the first
       contact of the next band releases a band when it is presented, so
       this array lies exactly at the bound and makes no extra sweep (none
       at either level at ``87f5086``). An array with more contacts per band
       makes further sweeps.
     - bench ``patterns``, segments contact array single and contact array
       double, at both levels, printing the extra sweep count, against the
       model
   * - F5
     - Rows per slice. With ``limit_h`` written to 3,000 a full-height
       double-band slice holds three rows (3,000, 3,000 and 2,000), and with
       ``limit_h`` at 1 it holds 8,000. A cutter built for at most two rows
       emits a 5,000-unit row, over the limit.
     - moderate
     - A slice holds ``ceil(height / row_limit)`` rows, each adjoining the
       one before, and the cutter takes up to ``LANES`` rows per cycle, the
       second from the next slice where the current one has none left (the
       specification, Rows and Throughput).
     - bench ``limits``, segments limit_h 3,000 and limit_h 1 in double
       bands, at both levels, against the model
   * - F6
     - Found in the work. The fracturer read its row FIFO's 133-bit entries
       at an index returned by a function call. With line coverage the
       simulator computed the entry's word offset before the call that sets
       the index, so the coverage build of the sign-off command failed every
       bench run at both levels, while the plain build passed.
     - serious
     - The indices are signals of their own (``87f5086``); synthesis gives
       the same netlist. No other function-call index stands in the RTL.
     - sign-off coverage check at both levels (lines 99.9% and 100%)
   * - F7
     - Found in the work. Run 007 C's two-lane ``clk_core`` skew at SS was
       81.9 ps, over the specification's 80 ps: the tree builder balanced
       each of the four taps' trees on its own, and their median sinks lay
       46 ps apart at the tree stage (222.9 to 268.6 ps), while the SRAMs'
       side gates and leaf buffers, which stand where a leaf buffer stood
       but drive 25 fF clock pins, put the SRAMs up to 26 ps after the
       latest registers.
     - serious
     - The tree stage balances the taps with buffers before the earlier
       taps' inputs and lifts a late SRAM's clock driver one level up the
       tree (the plan, Clock trees; ``3444ac1``).
     - own clock-skew check on the recovered database at both levels
       (run 007 D and the record run)


Faster speed grade review
-------------------------

The plan's section for the faster speed grade (the physical plan, Faster
speed grade) was reviewed against the requirements and the whole plan
before design work on the grade: in ordinary operation, at limits and mode
changes, and against the budgets. Five faults were shown. The 141 ps cut,
the 392 ps and 302 ps port figures, the clock OCV between taps, the SRAMs'
minimum period, the tree's caps, the power scaling, the die area, the 12 of
14 cycles of latency and the ring crossings' bound held.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Record-bound rate. At one record per cycle the intake gives at most
       1,250 M shots/s at 800 ps against the 1,600 M of sixteen columns at
       100 M shots/s, and the 1 um contact array 1,211 and 1,176 M. Reaching
       1,600 M would need 625 ps. The plan gave the record-bound layers as
       the grade's reason without saying that it does not close their gap.
     - serious
     - The grade raises every rate by 17.6% and is not claimed to close the
       record-bound gap. The specification (Speed grades) states each
       pattern's rate at both grades in M shots/s beside its shots per
       1,000 cycles, and lists the shortfall as the intake's bound.
     - the bench's rates of each pattern (Rates by pattern), converted at
       each grade's clock in the specification and the README
   * - S2
     - View names. With the top module kept, the faster grade's LEF macro,
       Liberty cell and GDS top cell would carry the 941 ps block's name
       with other timing. Named by level, its Liberty files
       ``cooktown_frac_dual_1250_ss.lib`` and the others also match the
       two-lane level's rebuilt pattern ``cooktown_frac_dual_*.lib``, so
       that check would find six committed files against three built.
     - serious
     - The faster grade's views are renamed when written: the LEF macro and
       the GDS top cell by ``scripts/rename_view.py``, the Liberty library
       and cell by the timing model's own name; ``make views`` reads the
       names back (``scripts/view_names.py``). Each level's rebuilt check
       names its own three Liberty files and its LEF. The top module stays
       ``cooktown_frac_dual``, since the bench instantiates it by that name.
     - the rebuilt check of all three levels in one ``make signoff``, and
       the names read back by ``make views`` at each level
   * - S3
     - One-lane room. The one-lane level fills 57.8% of its frozen core
       against the floorplan check's 59%, about 320 um2. Two more lane
       stages (about 190 um2), a skid entry (about 50 um2) and two front-end
       stages (about 100 um2) would take it past 59%, and CI would fail at a
       level that gains nothing from 800 ps.
     - moderate
     - Each shared change's area is budgeted at one lane before it lands. A
       stage that only the faster grade needs may be selected by a define
       that only its design file sets, so the 941 ps levels keep release
       3.0's structure.
     - the floorplan check at all three levels in CI and in ``make
       signoff``, with each level's utilization in the plan
   * - S4
     - Macro power at 1.25 GHz. The plan scaled the cells' power by the
       clock ratio but kept the specification's macro powers for IR
       analysis, which hold at 1.0625 GHz. Scaled alike the macros draw
       22.9 mW, not 19.5 mW, and run 007 E's 1.83% scales to about 2.15%,
       not 2.06%, with the missing load on the west edge.
     - moderate
     - The faster grade's limits take the macro powers scaled by the clock
       ratio, 3.53, 4.12 and 2.36 mW, and its grid is designed against
       them (the physical plan, Faster speed grade, Power grid).
     - the IR check of ``cooktown_frac_dual_1250`` under its limits
   * - S5
     - Budget figures. The SRAM read budget of 532 ps already excludes the
       macro's derated 240 ps clock to output, which the plan took out a
       second time. The RVT scan flop's overhead at SS is about 125 ps
       (``SDFHx1_ASAP7_75t_R``, 84 to 99 ps clock to output and 32 to 41 ps
       setup), not 80 ps, so about 597 ps of derated logic remain, not
       640 ps.
     - minor
     - Both figures restated in the plan, the SRAM read budget less the
       capturing register's setup and the SRAM clock's lateness (up to
       34 ps).
     - the plan's budget table for the grade, and the trial placement's
       worst SRAM and register paths against it (run 008 A)
   * - S6
     - Found in the work. On the first routed database at 800 ps (run
       008 A) the static drop was 2.16% of VDD, over the 2%, and its worst
       lay on the figure buffers themselves (15.1 and 14.7 mV) while the
       cells beside them dropped at most 8.3 mV: each buffer's 3.4 mA came
       up through the one or two pairs of M5 straps that cross it and their
       few V5 crossings with the M6 straps.
     - serious
     - At the faster grade the figure buffers take a grid of their own with
       M5 straps at a 1.08 um pitch (``dcd2cc9``; the physical plan, Faster
       speed grade, Power grid at 800 ps). Its routing cost at global route
       was 0.56% of M5's resources, with no overflow.
     - the IR check of ``cooktown_frac_dual_1250``: 1.78% of VDD and 1.52%
       of VSS in run 008 B, and the record run


Faults found after release 3.0
------------------------------

Three faults of the RTL were shown by cases worked against the
specification after release 3.0. None changes the architecture, so each row
gives the case, the fix in the RTL and the bench check that failed before the
fix and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Record taken as the core reset falls. A header record is presented
       at ``clk_core`` edge ``n`` and ``rst_core_n`` falls before edge
       ``n + 1``. ``s_fig_tready`` came from a register that the
       synchronous reset clears only at that edge, so the header was handed
       over and lost with the cleared input buffer, its coefficient record
       became a record error and the whole subfield was dropped. At power-up
       the same register is unknown at the first edge.
     - serious
     - ``s_fig_tready`` is masked by the synchronized core reset, which
       asserts with the pin (``68c1027``). The path from the synchronizer to
       the port is a false path beside the shot valids', since the ready
       register is empty when the reset releases (asserted in
       ``cf_intake``).
     - bench ``reset_core`` and ``ring`` at every level: ``s_fig_tready``
       and every valid low from the first edge of each core reset, and a
       reset that falls just after a header is presented; the four-state
       runs from power-up
   * - R2
     - Wide trapezoid. A legal trapezoid from ``y`` 0 to 16,777,215 with
       ``x`` 0 to 2 at the bottom and both sides leaning out has a top width
       of 2^25 units. The intake's 26-bit top width wrapped negative, so the
       figure was counted as a record error and its 256 rectangles in the
       window were lost.
     - moderate
     - The top width is 27 bits, and so is the fracturer's slice width,
       the one other quantity derived from the record fields that can
       exceed 26 bits (``6f21c85``).
     - bench ``figures``: seven full-range trapezoids, one for each pair of
       leaning sides with the wide edge at the top or the bottom, against
       the model; ``errors``: one whose top corners cross by one unit
   * - R3
     - Bands of arrivals. A band that holds only arrivals after a band that
       took arrivals started two cycles after the last take, because its
       list heads were read only through the arrival window's port. Two-shot
       rectangles at two lanes ran at 1,777 shots per 1,000 cycles (1,882 in
       double bands) against the 1,984 of the specification's rules, and the
       contact array in single bands at 969 against 998.
     - moderate
     - While the arrival window takes, the next band's heads are read on
       the idle remainder port into registers that load the window as the
       band starts (``6b4ac41``).
     - bench ``patterns``: segments two-shot single and two-shot double at
       two lanes with a bar of 1,984, and contacts single at every level
       with a bar of 998


Faults found after release 4.0
------------------------------

Two rates fell below the specification's Throughput rules in cases worked
after release 4.0. No shot was wrong. Each row gives the case, the fix in the
RTL and the bench check that failed before the fix and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Arrivals after a mixed band. Bands that hold only arrivals alternate
       with bands that hold continuing figures and arrivals. The next
       band's heads were read only once a window was empty, and both
       windows of a mixed band take until its last takes, so each band of
       arrivals after it started three cycles late when the mixed band
       ended on an arrival and one cycle late when it ended on a continuing
       figure: 864 and 914 shots per 1,000 cycles at one lane in single
       bands against the rules' 941, 927 and 955 at two lanes against 969.
     - moderate
     - A window's port reads the staged heads once the window holds the
       last two figures of its list, the remainder port first
       (``c7bc135``). The start of a band after a band of fewer than
       six takes is bounded in the specification, Throughput.
     - bench ``front_end``: both variants in both band heights at every
       level, with bars of 941 (one lane) and 969 (two lanes)
   * - T2
     - One-row slices at two lanes. After a slice of one row among slices
       of two one-shot rows, the row head and its follower left the row
       fifo while no third row was stored, so the head stood empty for a
       cycle although the cutter wrote two rows behind it, and the fifo's
       room, counted without the next cycle's pops, then stalled the cutter:
       two bundles every three cycles. Full-height lines with one one-row
       arrival a subfield ran at 1,595 against 1,995, and V1 in double
       bands at 1,584 against 1,866.
     - moderate
     - Where the fifo holds no row beyond the followers, the row head takes
       the first row written in that cycle (``a1dba8b``, ``d028ed8``). One
       lane keeps its structure.
     - bench ``front_end``: one-row slice (1,995) and one-row slices in
       every band (1,866); ``patterns``: V1 double (1,866) at both two-lane
       levels
