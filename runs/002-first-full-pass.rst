Run 002: first pass through clock tree, routing, GDS and sign-off
=================================================================

The placed one-lane block was taken through the new back-end stages (clock
trees, timing repair, global and detailed routing, fill), streamed to GDS
with KLayout and judged by a whole sign-off run. Every stage ran on 8
threads. The first sign-off run (A) was made on the flow of ``7ab248a`` with
the RTL of ``0acb5c7``, and the second (B) on ``da77c3a``, after the fixes
below. A third (C) rebuilt everything in a fresh clone of ``18f446d``, whose
RTL and flow are those of B. ``make signoff`` then ran whole in a fresh clone
of ``5d6842b`` (D), with the band sequencer and binner changed, and the last
run (E) on ``ea8142b`` recorded the figures in ``runs/signoff.csv``.

Flow
----

The whole flow, synthesis to GDS, takes about six minutes; detailed routing
itself takes about 20 seconds. In run B the clock tree stage reported::

    clock gate g_lane\[0\].u_lane.u_gate.u_cell: 128 leaf gates
    clock gate u_drain.u_gate.u_cell: 4 leaf gates
    clock trunk: 4 buffers over 149.0 um to the sink centroid at 95.1, 57.3
    clock tap southwest: 3004 sinks at 51.5, 27.2
    clock tap northwest: 2980 sinks at 51.5, 94.7
    clock tap southeast: 3307 sinks at 138.8, 31.9
    clock tap northeast: 2689 sinks at 138.8, 80.5

Before repair the worst setup path (-636 ps) ran into the enables of the 128
lane gate clones, which one gate drove. The tree stage's design repair
buffers that net, and its timing repair then met setup at SS. Global routing
ended without overflow (M4 at 23% of its capacity, the fullest layer), and
detailed routing with no violation.

The clock skew script read on the routed database of run B, with extracted
wires:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion (ps)
     - Skew (ps)
     - Lane registers (ps)
     - Output registers (ps)
     - Ring tables (ps)
     - SRAMs (ps)
   * - ``clk_core``, SS
     - 239.2 to 283.0
     - 43.8
     - 244.2 to 258.4
     - 243.6 to 257.0
     - 241.9 to 259.6
     - 264.9 to 283.0
   * - ``clk_core``, TT
     - 178.5 to 210.4
     - 31.8
     - 183.6 to 194.8
     - 183.2 to 193.4
     - 181.1 to 194.7
     - 199.4 to 210.4
   * - ``clk_core``, FF
     - 143.3 to 169.8
     - 26.5
     - 149.3 to 159.7
     - 149.1 to 157.6
     - 146.6 to 158.2
     - 161.4 to 169.8
   * - ``clk_ring``, SS
     - 167.7 to 174.7
     - 7.0
     -
     -
     -
     -

The latest sinks are the queue banks, behind their side gates. Registers
alone span 26.7 ps at SS.

Sign-off run A
--------------

Run A failed six checks. Its lines::

    FAIL  structure  fail latch: 4 latches not listed under [[allow]] what = "latch": scan_lockup_4_0, ...
    FAIL  crossings  fail unlisted/func: 1105 crossings with no [[crossing]] entry: rst_core_n ...
    FAIL  slack      fail hold/func/FF: -0.002135 ns, u_binner.write_side$_DFF_P_/QN to
                         u_queue.g_bank[0].u_side_b.u_macro/we_in; 2 of 27267 endpoints miss
                     fail hold/shift/SS: -0.12555 ns, scan_in[5] to u_fracture.rows[214]$_DFFE_PP_/SI;
                         875 of 27283 endpoints miss, by 31.6 ns in all
    FAIL  electrical fail port_buffers: 21 ports meet logic with no buffer or pad between:
                         m_shot0_ready, m_shot0_valid, ring_capture, ring_shift, ring_update and 16 more
    FAIL  sdc        fail input_delay/shift, output_delay/shift: no [[timing.port]] gives input_ns ...
    ERROR record     runs/signoff.csv has no row for cooktown_frac-closed

The flow read only the func constraints, whose case analysis holds
``scan_en`` low, so no repair saw the scan shift paths. The tree, route and
fill stages now read the shift constraints as a second mode with its own SS
and FF scenes. The hold miss into the queue bank came from the difference
between the placement estimates (on which the 10 ps margin was met) and
extraction: the tree stage's margin is now 15 ps, and the route stage repairs
hold again on extracted wires to a 5 ps margin before routing once more. The
21 ports now get a ``BUFx2`` between the pin and the logic, on the loads of an
input and on the driver of an output. The structure and crossings entries
were added to the sign-off configuration between the two runs.

Sign-off run B
--------------

Run B passed 27 checks and failed two::

    FAIL  sdc     fail input_delay/shift: ... no [[timing.port]] gives input_ns (the SDC has [0, 2] ns ...)
                  fail output_delay/shift: ... no [[timing.port]] gives output_ns ...
    ERROR record  runs/signoff.csv has no row for cooktown_frac-closed
    figures: synth_cells=61191 die_area_um2=27574 core_area_um2=26494 cell_area_um2=11646
             wire_length_um=4.0346e+05 power_mw=55.561 setup_slack_ns=0.035722 hold_slack_ns=0.004693

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run B
   * - synthesized cells
     - 55,150
     - 61,191
   * - setup slack, worst mode and corner (ps)
     - +34.9
     - +35.7
   * - hold slack, func at FF (ps)
     - -2.1
     - met
   * - hold slack, worst mode and corner (ps)
     - -125.6 (shift, SS)
     - +4.7
   * - hold buffers (tree stage, route stage)
     - 1,520, none
     - 6,573, 1,522
   * - ports without a buffer
     - 21
     - 0
   * - ``clk_core`` skew at SS, TT, FF (ps)
     - 58.2, 41.5, 32.0
     - 43.8, 31.8, 26.5
   * - ``clk_core`` insertion at SS (ps)
     - 288.3
     - 283.0
   * - cell area, fill and taps aside (um2)
     - 10,048
     - 11,646
   * - power in the workload (mW)
     - 51.7
     - 55.6
   * - router violations, global-route overflow
     - 0, 0
     - 0, 0

Most of the hold buffers of run B sit on scan paths, whose hold the shift
mode now asks for. The RTL grew by 6,000 cells between the runs, so the
areas are not the repair's alone.

Run C, from the clean clone, gave a DEF and a netlist byte for byte equal to
those of run B, the same figures and the same two failures.

Runs D and E
------------

In run D the new RTL synthesized to 61,307 cells, and two more checks
failed::

    FAIL  electrical  fail port_buffers: 1 ports meet logic with no buffer or pad between: s_fig_tvalid
    FAIL  record      fail excepted_endpoints: 1941, recorded as 1939 (within 0.02)

Setup repair had taken out the buffer that the tree stage put on
``s_fig_tvalid``. The cells on every signal port are now marked
do-not-touch before the repairs. The record failed because the RTL had
moved the figures that run C recorded. Run E, on ``ea8142b``, ended::

    OPEN  sdc     19 of 21 items passed
    N/A   record  18 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=61307 cell_area_um2=11726 wire_length_um=4.0386e+05 power_mw=55.461
             setup_slack_ns=0.036713 hold_slack_ns=0.004358
    SIGNOFF OPEN cooktown_frac-closed (not signed off): 27 passed; open: sdc

The project's own checks on run B's build: the floorplan check, the latency
check (12 cycles from queue read to output), the four-state reset check, the
skew script and the Vt mix (SLVT 2.9%, LVT 27.8%, RVT 69.3% of 73,693
standard cells) pass. The scan shift check passes on the placed netlist and
fails on the routed one on all eight chains, because timing repair put
inverter pairs into the ``scan_en`` tree and the check follows ``scan_en``
through buffers only. On run E's build the same checks pass, with
``clk_core`` skew of 52.6, 42.1 and 36.8 ps at SS, TT and FF, insertion up
to 290.3 ps at SS, and SLVT 2.6%, RVT 70.9%; the scan check fails on chains
4 to 7, for the same cause.

What failed or was not checked
------------------------------

The shift-mode port budgets fail ``sdc`` because the locked limits give no
``[[timing.port]]`` for shift mode. The static IR drop was fed over all M9
pin shapes, which shows little, since the chip's bump positions are not
known. The SRAM timing
rests on typical-only views, so the slack into and out of them is an
estimate. The DRC deck ran on 60 of the die's 300 windows. The equivalence
script of the flow (``make equivalence``) was not run on the routed netlist;
sign-off's ``equiv`` and ``rtl`` checks compared it, with the cloned gates,
and passed. Leakage recovery was not run, since the Vt mix is met without it.
