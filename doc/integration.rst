Cooktown-FRAC integration notes
===============================

``cooktown_frac`` is a hard block of 195.642 x 140.94 um on ASAP7, closed at
941 ps (1.0625 GHz) at SS, 0.63 V, 100 C, with hold met at FF. The chip
holds four instances. Signals route inside the block on M2 to M7, and M8 and
M9 carry the supply grid, whose supply pins are the M9 straps. The block's
function and port behaviour are those of the specification and the
interface, and its floorplan, clock trees and budgets are derived in the
physical plan. Figures are from run 004 B, the whole sign-off run on the
recovered database, unless another run is named. Run 006 B signed the block
off again after the changes made with the two-lane level (a stalled figure
record held in a register, the queue's clock gates at their banks, split
scan enable nets, fill under the keep-outs), and where its figures differ
they are in its record: clock insertion 245.8 to 284.8 ps at SS and skew
39.0, 25.6 and 19.6 ps at SS, TT and FF, setup +25.2 ps, hold +13.1 ps.
The release run of 2.0, run 006 F, rebuilt the same layouts and gave the
same figures at both levels.
Release 3.0's layouts (run 007 E, its record) balance the clock tree's four
taps and lift late SRAM clock drivers (the plan, Clock trees), which moves
the clock figures: ``clk_core`` insertion 261.6 to 292.4 ps at SS, a mean
register latency of 276.8, 207.7 and 168.5 ps at SS, TT and FF and skew of
30.8, 22.9 and 18.7 ps; ``clk_ring`` insertion 150.8 to 157.3 ps at SS;
setup +28.3 ps, hold +13.2 ps. The hand-off constraints of each release
name the reference register of its own layout, so port budgets follow the
means of the views that come with them. The release run of 3.0, run 007 F,
rebuilt the same layouts and gave the same figures at both levels.
Release 4.0's layouts (run 009 C, its record) come from the repaired RTL
(the design review, R1 to R3): ``clk_core`` insertion 277.1 to 307.7 ps at
SS and skew of 30.5, 21.8 and 18.9 ps at SS, TT and FF; ``clk_ring``
insertion 181.9 to 190.1 ps at SS; setup +29.7 ps, hold +8.3 ps. The
release run of 4.0, run 009 D, rebuilt the same layouts and gave the same
figures at all three levels. The present layouts (run 010 D, their record)
come from the RTL with the two rate repairs (the design review, T1 and T2):
``clk_core`` insertion 264.2 to 288.3 ps at SS and skew of 24.1, 22.1 and
21.5 ps at SS, TT and FF; ``clk_ring`` insertion 208.4 to 217.9 ps at SS;
setup +25.6 ps, hold +13.5 ps. They are release 5.0's, whose release run,
run 010 E, rebuilt the same layouts and gave the same figures.

Built configuration
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Built
   * - ``LANES``
     - 1
   * - correction lanes, shot ports
     - one, ``m_shot0_``
   * - SRAM macros
     - five: two ``fakeregfile_128x64`` (figure buffer), two
       ``fakeram_256x64`` (queue sides A and B), one ``fakeram7_64x256``
       (coefficient memory)
   * - beam columns served
     - eight per instance, 32 on the chip
   * - shot rate
     - one shot per cycle, 1,062.5 M shots/s, against 800 M shots/s for
       eight columns at 100 M shots/s each

The workload and the one-shot slices of the testbench both ran at 1,000
shots per 1,000 cycles (run 004 B). Two input patterns run slower (the design
review, V1 and V2, and the specification, Rates by pattern). Full-height
one-shot lines with a one-shot arrival in every band give 895 shots per
1,000 cycles in single bands, 951 M shots/s, which still serves eight
columns, and 1,000 in double bands. Full-height sloped lines clipped to one
shot a slice give 340 and 688, 361 and 731 M shots/s, under half of what
eight columns take in single bands.

``cooktown_frac`` connects lane 0 alone. The two-lane level,
``cooktown_frac_dual``, builds ``LANES = 2`` from the same units with a second
shot port, ``m_shot1_``, and seven SRAM macros (the specification, Two-lane
level, and the physical plan, Two-lane level). These notes describe
``cooktown_frac``. The two-lane level differs as follows:

- the east edge holds one band of 98 pins for each lane, ``m_shot0_`` in the
  upper half and ``m_shot1_`` in the lower half;
- the queue holds four banks, placed as a facing column pair with a channel
  between them;
- the block serves 16 beam columns and takes two shots a cycle, provided each
  512-shot subfield comes in at most 256 records and at most 256 slices (the
  specification, Throughput at two lanes);
- a core reset restarts both shot ports, and the first shot after it leaves
  on ``m_shot0_`` with ``first`` set, so the chip must bring the block's core
  reset (``rst_core_n``, or a signal asserted with it) to the playback
  buffers, which restart their alternation of the two ports on ``m_shot0_``
  with it and drop what they hold of the subfield that the reset cut (the
  interface, Two shot ports);
- the block is larger: 85,279 synthesized standard cells, 92,677 placed,
  on a core of 226.098 x 161.46 um in a die of 229.338 x 164.70 um (37,772
  um2), frozen at its RTL freeze;
- in run 006 B its ``clk_core`` insertion was 220.2 to 277.4 ps at SS with
  skew 57.2, 41.2 and 33.5 ps at SS, TT and FF, setup +21.3 ps, hold +6.1
  ps and static IR drop 1.82%; in release 3.0's run 007 E, 88,085
  synthesized and 94,263 placed cells, ``clk_core`` insertion 251.5 to
  285.4 ps at SS, a mean register latency of 263.6, 203.7 and 171.3 ps at
  SS, TT and FF, skew 33.9, 25.2 and 20.9 ps, ``clk_ring`` insertion 207.0
  to 211.8 ps at SS, setup +26.4 ps, hold +10.7 ps and IR drop 1.83%; in
  release 4.0's run 009 C, 88,326 synthesized and 94,183 placed cells,
  ``clk_core`` insertion 227.5 to 260.9 ps at SS, skew 33.4, 23.1 and
  20.3 ps, ``clk_ring`` insertion 182.5 to 185.8 ps at SS, setup +26.2 ps,
  hold +6.8 ps and IR drop 1.82%; in the present layout's run 010 D,
  88,596 synthesized and 94,633 placed cells, ``clk_core`` insertion 237.8
  to 274.5 ps at SS, skew 36.7, 26.5 and 21.2 ps, ``clk_ring`` insertion
  169.4 to 175.4 ps at SS, setup +26.2 ps, hold +13.4 ps and IR drop 1.83%;
  its views are ``views/cooktown_frac_dual.lef`` and
  ``views/cooktown_frac_dual_ss.lib``, ``_tt.lib`` and ``_ff.lib``;
- the two-lane design also comes as the faster grade
  ``cooktown_frac_dual_1250`` at 800 ps, with views of its own name (Faster
  speed grade).

At ``LANES = 3`` the RTL of ``cooktown_frac`` elaborates as a check, but the
lanes past the first end at the output unit with their ready tied high and no
port. Run 001 counted about 80,500 cells at three lanes, against 68,226 at
two and 52,108 at one.

Pins
----

Pin centres are given from the die's southwest corner. West and east pins
are M4 shapes 0.084 um deep and 0.024 um wide on the die edge (x = 0 or
x = 195.642), and north and south pins M5 shapes of the same size (y = 0 or
y = 140.94). Signal pins stand at a pitch of 0.192 um.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge, layer
     - Position (um)
   * - ``s_fig_tdata[127:0]``
     - in
     - west, M4
     - y = 57.708 (bit 0) to 82.092 (bit 127)
   * - ``s_fig_tuser[1:0]``
     - in
     - west, M4
     - y = 82.284, 82.476
   * - ``s_fig_tlast``, ``s_fig_tvalid``
     - in
     - west, M4
     - y = 82.668, 82.860
   * - ``s_fig_tready``
     - out
     - west, M4
     - y = 83.052
   * - ``m_shot0_data[95:0]``
     - out
     - east, M4
     - y = 61.068 (bit 0) to 79.308 (bit 95)
   * - ``m_shot0_valid``
     - out
     - east, M4
     - y = 79.500
   * - ``m_shot0_ready``
     - in
     - east, M4
     - y = 79.692
   * - ``ring_di``, ``ring_shift``, ``ring_update``, ``ring_capture``
     - in
     - north, M5
     - x = 145.932, 146.124, 146.316, 146.508
   * - ``ring_do``
     - out
     - north, M5
     - x = 146.700
   * - ``clk_core``, ``clk_ring``
     - in
     - south, M5
     - x = 1.212, 1.692
   * - ``rst_core_n``, ``rst_ring_n``
     - in
     - south, M5
     - x = 2.172, 2.652
   * - ``scan_in[7:0]``
     - in
     - south, M5
     - x = 13.644 + 24.048 i (13.644 to 181.980)
   * - ``scan_out[7:0]``
     - out
     - south, M5
     - x = 13.836 + 24.048 i (13.836 to 182.172)
   * - ``scan_en``
     - in
     - south, M5
     - x = 98.028
   * - ``VDD``, ``VSS``
     - supply
     - M9 straps
     - see Power

The clock and reset pins lie within 2.65 um of the southwest corner, where the
chip's clock spine drops. The LEF abstract marks ``clk_core`` and ``clk_ring``
``USE CLOCK`` and every other signal pin ``USE SIGNAL``. Every signal port
meets a buffer or inverter inside the block before any logic.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Corner
     - Insertion (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``clk_core``
     - 941 ps, 5 ns in ``shift``
     - SS
     - 252.0 to 306.2
     - 270
     - 54.2
   * -
     -
     - TT
     - 188.5 to 228.3
     - 203
     - 39.7
   * -
     -
     - FF
     - 152.0 to 184.4
     - 165
     - 32.4
   * - ``clk_ring``
     - 8 ns, 5 ns in ``shift``
     - SS
     - 179.0 to 182.3
     - 181
     - 3.3
   * -
     -
     - TT
     - 133.8 to 136.8
     - 135
     - 2.9
   * -
     -
     - FF
     - 108.1 to 113.0
     - 110
     - 4.9

Insertion is the latency from the clock pin to each register and SRAM clock
pin, the mean of its early and late arrival, from the clock-skew check on
the recovered database of run 004 B. The mean is over the registers alone.
The block's limits are 350 ps of insertion at SS and 80 ps of skew at every
corner. The clock pins are assumed to be driven by a ``BUFx8_ASAP7_75t_R``.

The port budgets below count from the mean register arrival, not from the
pin. To balance the block with a neighbour, the chip's clock reaches the
block's clock pin earlier than the neighbour's port register by the block's
mean, so that the block's mean register and the neighbour's register see the
same edge. The two clocks are
asynchronous in ``func``. In ``shift`` the tester runs them in phase, and
the ring's registers then see their edge about 90 ps before the core's at SS.
``clk_ring`` may stop in ``func`` between requests, while no request is
pending, and the core runs on.
The timing models also carry the clock-tree path of each corner.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low, asserted asynchronously
and released through a two-flop synchronizer in their own domain. Each pin
enters only its synchronizer, and is constrained to one period of its own
clock from the pin with no hold check, so the chip can drive it from any
domain. A domain leaves reset on the third rising edge of its own clock
after its reset rises, so its clock must run for the release. The resets'
effects are those of the specification, Clocks, resets and modes, and the
interface, Resets.

At power-up:

#. Run both clocks, and assert both resets.
#. Release both resets, in either order.
#. After the third ``clk_ring`` edge, write the register ring and update
   the core (below). The settle, exposure and main-deflector tables have no
   reset, and the shot limits reset to 4,000, so the tables must be written
   before the first figure record. When ``rst_core_n`` is released after
   ``rst_ring_n``, an update made while the core is still in reset stays
   pending until the core leaves reset and completes within 12 ``clk_ring``
   cycles after the third ``clk_core`` edge after ``rst_core_n`` rises.
#. Send the figure stream, beginning with a subfield header pair, since
   trapezoid records before the first header are dropped and counted.
   ``s_fig_tready`` rises after the third ``clk_core`` edge after
   ``rst_core_n`` rises, and the first record is taken on the fourth.

A core reset alone leaves the ring running and its chain intact, drops
``s_fig_tready`` and the shot valid as soon as ``rst_core_n`` falls, so that
a record presented then waits for the end of the reset, and returns the shot limits to
4,000, so the master writes them again with an update. An update requested
while the core is in reset is carried out as the core leaves it. A ring reset
alone leaves the core and its traffic running, clears the ring side's request
flags and ``shift_refused``, and keeps the chain. A request input held high
across a ring reset starts nothing.

Register ring
-------------

The ring is a chain of 960 flops on ``clk_ring``, whose map is given in the
interface, Register ring. It is programmed as follows.

#. Shift. Hold ``ring_shift`` high for 960 rising edges of ``clk_ring``,
   with no request pending. ``ring_di`` enters chain bit 0 and bit 959 leaves
   on ``ring_do``, so a word goes in from its bit 959 down to bit 0 and the
   old word comes out in the same order.
#. Update. With ``ring_shift`` low, raise ``ring_update``. A rising edge
   sampled on ``clk_ring``, with no request pending and the synchronized
   acknowledge low, starts the request. The core copies the chain's write
   fields into its tables, limits and band height in one core cycle, clamps
   a limit outside 1 to 4,000 into that range and then sets
   ``limit_clamped``. The band height applies from the next header pair
   that the intake accepts.
#. Wait. With both clocks running and the core out of reset, a request
   completes within 12 ``clk_ring`` cycles. A request made while the core is
   in reset stays pending until the core leaves reset and completes within
   12 ``clk_ring`` cycles after the third ``clk_core`` edge after
   ``rst_core_n`` rises. Do not shift or start another request before then.
   Lower ``ring_update`` again, since only a rising edge starts a request.
#. Capture. Raise ``ring_capture`` in the same way and wait as for an
   update. The chain's status field (bits 959:889) then holds the core's
   status, and 960 shifts read it out. The write fields shifted in at the
   same time are the ones that the next update copies.

A shift while a request is pending is ignored and sets ``shift_refused``
until the next ring reset. The outcome of an update or capture in traffic or
across either reset is given in the interface, Where requests meet.

Band height
-----------

The ring's ``double_bands`` field (chain bit 888) selects the band height of
the subfields that open after the update: 0, the reset value, for single
bands of 4,000 units, and 1 for double bands of 8,000 units. A core reset
returns it to 0, so the master writes it again after a core reset, as it
does the limits. The choice belongs to the layer. Line-and-space layers run
best in double bands, where tall lines one shot wide give two shots per cycle
at two lanes against one in single bands, at about 1.5% (one lane) to 6%
(two lanes) more settle per shot. Contact and via layers keep single bands,
which order up to 128 figures per 4,000 units of height exactly where double
bands order 128 per 8,000. The rates of each pattern in each band height are
in the specification, Rates by pattern.

Port budgets
------------

Sign-off times the ports in both modes at SS, TT and FF, with 28 ps of setup
and 8 ps of hold uncertainty, 5% derates on cells and wires each way and 10%
on the SRAMs. Inputs are assumed to be driven by ``BUFx2_ASAP7_75t_R`` and
outputs to see 4 fF. Delays count from the clock's mean register arrival
(Clocks).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (ps, max and min)
     - What the neighbour must meet
   * - ``s_fig_*`` inputs
     - ``clk_core``
     - 380, 0
     - the pattern decompressor, beside the west edge, launches on the same
       edge, and its clock to output and wire take 0 to 380 ps
   * - ``s_fig_tready``
     - ``clk_core``
     - 380, 0
     - the decompressor's wire and setup take at most 380 ps, and its hold
       needs nothing after the edge
   * - ``m_shot0_data``, ``m_shot0_valid``
     - ``clk_core``
     - 470, 0
     - the playback buffers, across the chip, take at most 470 ps for wire
       and setup, and their hold needs nothing after the edge
   * - ``m_shot0_ready``
     - ``clk_core``
     - 470, 0
     - the playback buffers' clock to output and wire take 0 to 470 ps
   * - ``ring_*``
     - ``clk_ring``
     - 3,600, 0
     - the ring master takes 0 to 3.6 ns each way
   * - ``scan_in``, ``scan_out``
     - both, ``shift`` only
     - 2,000, 0
     - the tester takes 0 to 2.0 ns each way, against either clock

``s_fig_tready`` and the shot port's data and valid come from registers, and
``m_shot0_ready`` enters registers only. ``s_fig_tready`` and the shot valid
are also gated by the synchronized core reset, a path that is not timed
because neither edge of the reset reaches the port in a clocked cycle. These budgets are the
specification's, and sign-off holds the block to them. The figure stream,
shot lane and ring ports keep theirs in both ``func`` and ``shift``, and the
scan ports' 2.0 ns apply in ``shift``. ``scan_in`` must be held low and
``scan_en`` low in ``func``, where ``scan_out`` is low.

Scan
----

Eight chains hold the 16,194 scan flops, all flops but the four of the reset
synchronizers. Each chain runs from its ``scan_in`` to its ``scan_out`` in
its own stripe of the die. The kit's scan flops have only an inverted
output, so a chain's output is inverted when its flops and inverters add up
to an odd count. The lengths are from the chain list of run 004 B, and the
polarities from the scan shift check on its recovered netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - ``clk_core``, ``clk_ring`` flops
     - Lockup latches
     - ``scan_out``
   * - 0
     - 2,025
     - 2,025, 0
     - 0
     - inverted
   * - 1
     - 2,025
     - 2,025, 0
     - 0
     - inverted
   * - 2
     - 2,024
     - 2,024, 0
     - 0
     - true
   * - 3
     - 2,024
     - 2,024, 0
     - 0
     - true
   * - 4
     - 2,024
     - 2,024, 0
     - 0
     - true
   * - 5
     - 2,024
     - 2,024, 0
     - 0
     - true
   * - 6
     - 2,024
     - 1,707, 317
     - 1
     - true
   * - 7
     - 2,024
     - 1,370, 654
     - 1
     - true

Shift holds ``scan_en`` at 1 and runs both clocks in phase from the tester
at 5 ns (200 MHz). ``scan_en`` also drives the test enable of every clock
gate, so the gated clocks run while the chains shift. A lockup latch, open
while its clock is low, sits where a chain passes from ``clk_core`` to
``clk_ring``, and adds no cycle. The shift check ran with both resets held
low for four cycles and released before the first shift, shifted a walking
one and alternating bits through every chain, and passed. No capture mode
is defined.

Power
-----

The supply pins are the M9 straps, 1.6 um wide at a pitch of 21.6 um, each
from y = 1.611 to 139.329 um:

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Left edges (um)
   * - ``VDD``
     - 9 on M9
     - x = 5.58 + 21.6 k, k = 0 to 8
   * - ``VSS``
     - 9 on M9
     - x = 2.98 + 21.6 k, k = 0 to 8

Under them run M8 straps of the same width and pitch, east-west, seven of each
net (``VDD`` centred at y = 6.38 + 21.6 k, ``VSS`` at 3.78 + 21.6 k), and
below those the M7, M6 and M5 straps and the rails of the physical plan, Power
grid. M8 and M9 are laid at the chip grid's pitch. The LEF abstract obstructs
every layer from M1 to M9 over the whole die, so the chip routes nothing
across the block and joins its grid at the M9 pins.

The IR analysis adds the macro powers of the physical plan, Targets, to the
workload: 3.0 mW for each ``fakeram_256x64``, 3.5 mW for the
``fakeram7_64x256`` and 2.0 mW for each ``fakeregfile_128x64``, 13.5 mW for
the five. Sign-off counted 57.0 mW in the workload at the typical corner. The
static drop was 1.71% of each rail (12.0 mV of 0.70 V), against a limit of 2%.
It was fed over every M9 pin, along its whole length, because the chip's bump
positions are not known, so it shows little. The drop from the bumps to these
pins is the chip's and adds to the block's, so the chip grid must keep it
within what the chip's budget leaves after the block's share. Leakage at TT is
35.4 uW in the standard cells and 644.5 uW in the SRAM models.

Views
-----

``make views`` writes the hand-off set from the recovered database into the
build folder's ``views`` folder.

.. list-table::
   :header-rows: 1

   * - View
     - How it is built
     - Kept in the repository
   * - GDS
     - the final DEF streamed with the platform's layer map, each cell's
       abstract replaced by the kit's layout; the SRAM views have no layout
       and stay empty cells
     - no
   * - LEF
     - an abstract of the recovered database, pins and supply straps as
       above, every occupied layer obstructed over the die
     - yes, under ``views/``, as a generated file
   * - netlist
     - the recovered database's netlist
     - no
   * - SPEF
     - the routed wires, extracted with the platform's rules once, since the
       wires do not change with the corner
     - no
   * - SDC
     - both mode constraints, ``func`` and ``shift``, for each of SS, TT
       and FF, with the port reference resolved on the recovered database
       at that corner (Hand-off constraints)
     - no, only the constraints that they are generated from
   * - timing models at SS, TT and FF
     - one session for each corner with only that corner's libraries and the
       SRAM views loaded, extracted wires, propagated clocks, from the
       functional constraints without ``set_driving_cell``, since a driver
       would count into every arc
     - yes, under ``views/``, as generated files

The timing models describe ``func`` alone. Their writer leaves out path
exceptions given with ``-through`` or ``-to``, so a model can be tighter
than the block.

Hand-off constraints
--------------------

The port budgets count from the mean clock arrival at the registers (Port
budgets). The block's own constraints take that reference from a procedure
of the sign-off installation, ``at_mean_arrival``, which after the clock
tree returns the clock together with a reference pin, the clock pin of the
register whose arrival is nearest the clock's mean. Sign-off times the block
in a session for each corner, so the procedure takes the register nearest
that corner's mean, and the register differs from corner to corner. The
hand-off SDCs hold its result instead, one file for each mode and corner:
``cooktown_frac.func.ss.sdc``, ``cooktown_frac.func.tt.sdc``,
``cooktown_frac.func.ff.sdc`` and the same three for ``shift``
(``cooktown_frac_dual.*`` at the two-lane level). A timer reads each with
the netlist alone, in a session or analysis view of that corner, with that
corner's libraries.

``make views`` writes them after the SPEF, in one session for each mode and
corner. The session loads the recovered database, the SPEF and only that
corner's libraries and SRAM views, and reads the mode's constraints with the
procedure. Each call of the procedure is then replaced in the text by the
clock and the reference pin, by name, that it returned, and the line that
loads the procedure is dropped. The rest of the text is unchanged, and its
first lines say that the file is generated, by which script, and for which
corner. The recovered database of release 2.0 at one lane (the layout of
runs 006 B, C and F) gives the same registers in both modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` reference pin
     - ``clk_ring`` reference pin
   * - SS
     - ``g_lane[0].u_lane.key_high_y6[2][11]$_DFF_P_/CLK``
     - ``u_ring.chain[71]$_DFFE_PP_/CLK``
   * - TT
     - ``g_lane[0].u_lane.gain_y4[0][0][3]$_DFF_P_/CLK``
     - ``u_ring.chain[304]$_DFFE_PP_/CLK``
   * - FF
     - ``u_band.key[18][3]$_DFFE_PP_/CLK``
     - ``u_ring.chain[579]$_DFFE_PP_/CLK``

Called after the tree, the procedure also sets the clocks propagated. The
hand-off SDCs leave that to the timer, as is usual for a routed block, and
must be timed with propagated clocks.

A file read at a corner other than its own still loads and times every
port, but against another register: the SS file read at FF moved port
figures by up to 3.4 ps at one lane (below). Up to run 006 E the views
held one file a mode, with the register chosen over the three corners
loaded together; on release 1.0's database it differed from the
constraints timed one corner at a time by up to 0.125 ps at SS and 4.1 ps
at TT and FF.

Read-back
~~~~~~~~~

``make sdc-readback`` shows that each hand-off SDC stands alone and times
the ports as the constraints that it comes from, at its corner. For each
mode and corner it times the views' netlist with their SPEF in two
sessions, each with that corner alone loaded, as sign-off times the block.
The first reads the block's constraints with the procedure. The second
reads the hand-off SDC with nothing from the sign-off installation, and
fails on a ``source`` line or a call of the procedure in the file, on any
warning or error while the file is read, and if the procedure is defined
after it. Both sessions fail on a driver with loads that the SPEF does not
cover. Each sets the clocks propagated, writes the constraints back as the
timer holds them, and lists the worst setup and hold path of every data
port. The check passes only when:

- the written constraints are equal line for line once reference pins are
  masked, so the same ports carry the same delays,
- the same ports have a timed path,
- every slack, arrival and required time agrees within 0.1 ps.

On the recovered database of release 2.0 at one lane (run 006 C's build,
hand-off SDCs written by ``make views`` at one thread) the check took about
three minutes and printed, among its lines:

.. code-block:: text

   func ss: 236 ports with a delay in both, 238 with a timed path, 1422 figures compared
   func ss: ss largest difference 0.0000 ps
   func ss: PASS
   func tt: tt largest difference 0.0000 ps
   func ff: ff largest difference 0.0000 ps
   shift ss: 252 ports with a delay in both, 254 with a timed path, 1518 figures compared
   shift ss: ss largest difference 0.0000 ps
   shift tt: tt largest difference 0.0000 ps
   shift ff: ff largest difference 0.0000 ps

and PASS for each of the six; run 006 F printed the same at both levels
(the record of run 006, Release run). The two ports with a path but no delay are
the resets, which carry a maximum delay alone. ``HANDOFF_SDC_DIR=DIR``
reads the hand-off SDCs from another folder, while the netlist and SPEF
stay those of the views. One folder of copies of the six files, with four
of them changed, was checked this way on the same database; the check
failed on each changed file and passed on the other two:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - the ``func`` file of SS copied over that of FF
     - ``func ff`` fails with 944 figures beyond 0.1 ps, the largest
       3.36 ps (setup slack of ``m_shot0_data[28]``)
   * - the ``-min`` output delay of ``s_fig_tready`` dropped from ``shift``
       at TT
     - ``shift tt`` fails on the delay lines that differ and on the hold
       path of ``s_fig_tready``, which is gone
   * - ``clk_ring``'s reference pin in ``shift`` at SS misnamed (``/CK``
       for ``/CLK``)
     - ``shift ss`` fails while the SDC is read ("-reference_pin names
       nothing")
   * - the block's own ``func`` constraints, which load the procedure, in
       place of the ``func`` file of TT
     - ``func tt`` fails before any timing, since the file sources a file

The folder was made as follows:

.. code-block:: text

   F=build/cooktown_frac/sdc_fault
   mkdir -p $F
   cp build/cooktown_frac/views/cooktown_frac.*.sdc $F/
   cp $F/cooktown_frac.func.ss.sdc $F/cooktown_frac.func.ff.sdc
   sed -i '/set_output_delay .*-min 0 \[get_ports s_fig_tready\]/d' $F/cooktown_frac.shift.tt.sdc
   sed -i 's|u_ring.chain\[71\]$_DFFE_PP_/CLK|u_ring.chain[71]$_DFFE_PP_/CK|' $F/cooktown_frac.shift.ss.sdc
   cp constraints/func.sdc $F/cooktown_frac.func.tt.sdc
   make sdc-readback HANDOFF_SDC_DIR=$F

Sign-off extracts the wires again with its own rules, so its reference
registers can differ from those of the views' SPEF, and with them port
figures by a few picoseconds, as the first row shows for a change of
register.

Faster speed grade
------------------

``cooktown_frac_dual_1250`` is the two-lane block closed at 800 ps
(1.25 GHz) at SS, hold met at FF. It is built from the same RTL as
``cooktown_frac_dual``, with the same ports, function and latency in
cycles, in the same outline, and its LEF abstract equals the two-lane
level's but for the macro's name: the same pins in the same places, the same
M9 supply pins and the same obstructions. Either grade fills the same slot
of the chip's floorplan. The differences for the chip:

- Names. The grade's views carry its own name: LEF macro, Liberty library
  cells (``cooktown_frac_dual_1250_ss``, ``_tt`` and ``_ff``, cell
  ``cooktown_frac_dual_1250``), GDS top cell, the hand-off netlist's module
  and the SPEF's design, and the hand-off SDCs are
  ``cooktown_frac_dual_1250.func.ss.sdc`` and so on. The chip instantiates
  ``cooktown_frac_dual_1250`` in its netlist. The RTL's top module stays
  ``cooktown_frac_dual`` at both grades, so a chip simulation from RTL
  instantiates that module whichever grade it builds, and the two grades
  cannot stand in one RTL simulation by their RTL. The committed views are
  ``views/cooktown_frac_dual_1250.lef`` and the three Liberty files.
- Clocks. ``clk_core`` runs at 800 ps in ``func``; ``clk_ring`` (8 ns) and
  ``shift`` (5 ns) are unchanged. The constraints are the same two files,
  whose functional one reads the period from ``CORE_PERIOD_PS``; the
  hand-off SDCs carry 800 as a number, in the clock and in the bounds on the
  reset pin and the ring crossings, which are one core period.
  On the recovered database of run 010 D, ``clk_core`` insertion is 231.8
  to 253.2 ps at SS, with skew of 21.4, 16.1 and 15.2 ps at SS, TT and FF,
  and ``clk_ring`` insertion 194.9 to 209.6 ps at SS. Sign-off read setup
  +13.2 ps and hold +13.1 ps.
- Port budgets. The outside delays stay in picoseconds (380 ps on the
  figure stream, 470 ps on the shot ports, 3.6 ns on the ring), so the
  neighbours keep the same budgets, and the block keeps 392 ps from the
  figure-stream pins to its first registers and 302 ps from the clock to
  the shot pins (the physical plan, Faster speed grade).
- Power. The IR analysis takes the macro powers scaled by the clock ratio:
  3.53 mW for each ``fakeram_256x64``, 4.12 mW for the ``fakeram7_64x256``
  and 2.36 mW for each ``fakeregfile_128x64``, 22.96 mW for the seven.
  Sign-off counted 81.4 mW in the workload at the typical corner (70.5 mW at
  941 ps), and the static drop was 1.77% of VDD, fed over every M9 pin as
  under Power (run 010 D). Leakage at TT is 78.8 uW in the standard cells
  and 902.3 uW in the SRAM models.
  The figure buffers have M5 straps of their own at a 1.08 um pitch under
  the same M9 pins (the physical plan, Power grid at 800 ps).
- Rates. Every rate in shots per 1,000 cycles is the two-lane level's, and
  in shots per second 17.6% higher (the specification, Speed grades):
  2,500 M shots/s on the workload, at most 1,250 M on one-shot records.

Known limits
------------

- Paths into and out of the SRAMs rest on typical-only views, with 10%
  derates each way, and are estimates.
- The fast RVT library lacks one A-to-Y arc of ``XOR2x2`` and ``XNOR2x2``,
  which goes untimed at FF.
- No scan capture mode is defined, so capture paths between the two clocks
  are not timed. In ``shift`` the hold of the paths from the ring's chain
  into the core's tables is not checked, since every register then takes its
  scan input.
- The band sequencer runs slower than one shot a cycle on the two input
  patterns under Built configuration (the design review, V1 and V2).
- The IR drop was fed over every M9 pin, as under Power.
- The DRC deck ran on 60 of the die's 300 windows in run 004 B.
- Each hand-off SDC serves its own corner alone; read at another corner it
  times the ports against another register (Hand-off constraints).
- Run 004 B ended with one open item, the scan ports' budgets, for which
  the locked limits then gave no ``shift`` entry. The limits now give them,
  and the README states the sign-off run of record and its verdict.
