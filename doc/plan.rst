Cooktown-FRAC physical plan
===========================

The plan is the physical half of the specification. ``cooktown_frac`` is
hardened flat as one level at ``LANES = 1`` on a die of 195.64 x 140.94 um,
long side east-west. Data runs from west to east. The figure stream enters
on the west edge between the two figure-buffer macros, the queue column
stands west of the centre, the coefficient memory sits east of it in the
north half, and the correction lane and the output registers lie towards the
shot port on the east edge. The ring's pins are on the north edge, the scan
ports on the south edge, and the clock and reset pins at the southwest
corner, where the chip's clock spine drops. Clocks, resets and modes are
those of the specification, Clocks, resets and modes. The two-lane level,
``cooktown_frac_dual``, follows the same rules and is planned under Two-lane
level, and its faster speed grade, ``cooktown_frac_dual_1250`` at 800 ps,
under Faster speed grade.

Figures are from run 004 B, the whole sign-off run on the recovered
database, unless another run is named. The flow's settings are listed with
their reasons under Flow settings at the end.

.. figure:: layout.png
   :width: 100%

   The recovered layout of run 004 B.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Value
   * - outline
     - 53% starting utilization, 1.4:1 with the long side east-west, fixed
       at RTL freeze
   * - pin edges
     - figure stream west, shot lanes east, ring north, scan ports south,
       clock and reset pins on the south edge within 5 um of the southwest
       corner
   * - layers
     - signals on M1 to M7, M8 and M9 for the chip's power grid
   * - static IR drop
     - at most 2% per rail, with 3.0 mW for each ``fakeram_256x64``, 3.5 mW
       for the ``fakeram7_64x256`` and 2.0 mW for each
       ``fakeregfile_128x64``
   * - clock trees
     - insertion delay at most 350 ps at SS, skew at most 80 ps at every
       corner
   * - scan
     - full scan in eight balanced chains, shifted at 200 MHz, with clock
       gates on the queue sides and the lanes
   * - Vt mix
     - SLVT at most 28% and RVT at least 32% of the standard cells, on the
       routed database with every timing target met
   * - port budgets
     - as under Timing budgets

Outline
-------

The floorplan stage adds the synthesized standard-cell area, the area that
the scan swap adds (0.0729 um2 a flop, ``SDFHx1`` over ``DFFHQNx1``, the
same at the drives used), one lockup latch for each chain and the five macros,
and divides the sum by the 53% starting utilization. The core width is the
square root of 1.4 times that area, rounded to the 0.054 um site, and the
height is the width over 1.4, rounded to a pair of rows (0.54 um), which
puts a VSS rail at both the bottom and the top of the core.

The outline was sized in this way from the netlist of run 003 and frozen at
RTL freeze as a core of 192.402 x 137.70 um (3,563 sites by 510 rows, 26,494
um2). The floorplan log of that run is not kept. Inverting the rounding, the
frozen width follows from a sum between 14,010 and 14,018 um2, 52.9% of the
core. Run 003 records 9,379 um2 of synthesized cells (at ``cd01df2``), and
with the macros' 3,522.4 um2 that leaves about 1,110 um2 for the scan twins,
as for about 15,200 flops.

Later netlists keep the frozen outline, and the floorplan stage reports the
utilization that they give on it:

.. list-table::
   :header-rows: 1

   * - Area
     - Run 004 B (um2)
   * - synthesized standard cells
     - 9,989.6
   * - scan twins of 16,194 flops, and eight lockup latches
     - 1,182.3
   * - macros (2 x 280.9, 2 x 702.2, 1,556.1)
     - 3,522.4
   * - sum, 55.5% of the frozen core
     - 14,694.3
   * - design area after recovery, macros, taps, clock tree, repair and hold
       buffers included, 59% of the core
     - 15,509

Sized afresh at 53%, run 004 B's netlist would give a core of 196.99 x
140.94 um. The floorplan check holds the placed utilization between 52% and
59%: one point under the 53% start, since taps and repair never shrink the
placed area below the sized one, and six points over it for the taps, the
clock tree and the repair and hold buffers that the flow adds (run 004 B's
recovered design filled 59%).

Release 3.0's netlist (run 007 A, ``87f5086``) holds 10,186.9 um2 of
synthesized cells and 1,186.2 um2 of scan twins for 16,247 flops, which with
the macros fill 56.2% of the frozen core at the floorplan stage, and the
floorplan check reads 57.8% on its detailed placement, taps and macros
included. The band sequencer's share of that growth is small, most of it is
the fracturer's, and the band of 52% to 59% stands with the same derivation.

The die adds a margin of 1.62 um (six rows, 30 sites) on every side, for
195.642 x 140.94 um (27,574 um2). The margin holds no rows, and the pins'
wires cross it from the die edge to the port buffers in the first rows. The
kit asks for no margin, so nothing bounds it from below. The specification's
die-area limit of 27,574 um2, fixed with the outline at RTL freeze, bounds it
from above. With the frozen core, (192.402 + 2m) x (137.70 + 2m) <= 27,574
gives m <= 1.620 um, so the margin sits at the top of its range. It costs
1,080 um2, 3.9% of the die. As a whole number of rows and sites it keeps the
core's rows on a grid counted from the die's corner.

Macros
------

All three macro types have their signal pins on one edge, on M4 (the west
edge as drawn), and their supply on M4 bars across the whole macro. The
figure buffers, the coefficient memory and every even queue bank are
mirrored (``MY``) so that their pins face east, the direction in which their
data is used. An odd queue bank keeps ``R0`` with its pins west, facing the
even bank before it across their shared channel (Queue column). At the built
``LANES = 1`` the queue has bank 0 alone. The table gives each macro's lower
left corner as placed.

.. list-table::
   :header-rows: 1

   * - Role
     - Instance
     - Macro, size (um)
     - Signal pins
     - Lower left (um)
   * - figure buffer, bits 63:0
     - ``u_band.u_figbuf_lo.u_macro``
     - ``fakeregfile_128x64``, 8.36 x 33.60
     - 210
     - 1.620, 21.984
   * - figure buffer, bits 127:64
     - ``u_band.u_figbuf_hi.u_macro``
     - ``fakeregfile_128x64``, 8.36 x 33.60
     - 210
     - 1.620, 85.440
   * - queue bank 0, side A
     - ``u_queue.g_bank[0].u_side_a.u_macro``
     - ``fakeram_256x64``, 16.72 x 42.00
     - 139
     - 34.344, 27.408
   * - queue bank 0, side B
     - ``u_queue.g_bank[0].u_side_b.u_macro``
     - ``fakeram_256x64``, 16.72 x 42.00
     - 139
     - 34.344, 71.568
   * - coefficient memory
     - ``u_drain.u_coeff.u_macro``
     - ``fakeram7_64x256``, 33.25 x 46.80
     - 521
     - 67.264, 92.448

Macro pins must lie on M4 tracks, which run every 0.048 um, so the placer
puts each macro's lower edge on a multiple of 0.048 um from the die's lower
edge, and moves a position that falls between two such lines up to the next
one. Every macro is therefore placed at its computed position moved up by
less than 0.048 um, except a macro against the core's north edge, which that
move could take out of the core. For such a macro the floorplan script
computes the lower edge on the grid already, one pitch below the highest
grid line that keeps the macro inside the core, and the placer leaves it
there. At both levels that macro is the coefficient memory.

The floorplan script finds each macro by master and instance name and stops
on a macro that has no place, one that leaves the core or the manufacturing
grid, two that come within their halos, and pins that face away from the
side given above. The floorplan check reads the placed DEF, where ``MY`` is
written ``FN`` and ``R0`` is ``N``, and expects:

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation (DEF)
     - Pins face
   * - figure buffers
     - ``MY`` (``FN``)
     - east
   * - even queue banks (0, 2, ...), both sides
     - ``MY`` (``FN``)
     - east
   * - odd queue banks (1, 3, ...), both sides
     - ``R0`` (``N``)
     - west
   * - coefficient memory
     - ``MY`` (``FN``)
     - east

Figure buffers
~~~~~~~~~~~~~~

The intake and the band sequencer take the stream from the west edge, so
both figure buffers stand against the core's west edge, one below and one
above the ``s_fig_`` pins. The pins' span is 133 x 0.192 = 25.54 um, centred
on the core's middle line at y = 1.62 + 137.70 / 2 = 70.47 um. Each buffer
keeps 2.16 um (two halos) from the span, so the lower one ends at 70.47 -
12.77 - 2.16 = 55.54 um and the upper one starts at 85.40 um (55.584 and
85.440 on the grid). Their 210 pins (64 write data, 64 write mask, 64 read
data, two addresses and controls) face the band sequencer.

Queue column
~~~~~~~~~~~~

The queue stands west of the centre, so that the coefficient memory fits
beside it in the north half (the design review, case 12). Its west edge is
at 17% of the core width, 1.62 + 0.054 x round(0.17 x 192.402 / 0.054) =
34.344 um. Side A is the south row and side B the north row, 2.16 um apart
(two halos) about the middle line, so side A spans 27.408 to 69.408 um and
side B 71.568 to 113.568 um. Each bank's 139 pins (64 write data, 64 read
data, eight address bits, two enables and the clock) face the drain.

The share of 0.17 lies inside a range bounded on both sides. From below, the
lower figure buffer's halo, end caps and keep-out band end at x = 15.596 um,
and the bank's own halo needs 1.08 um more, so the share must be at least
(16.676 - 1.62) / 192.402 = 0.078. From above, the lanes' region east of the
coefficient memory in the north half must stay under 65% local density (the
design review, case 12). In run 004 B that region, from the coefficient
memory's keep-out band (x = 106.13 um) to the core's east edge and from the
middle line to the north edge, held 3,157 um2 of cells on 6,051 um2 at global
placement, 52.2%. The same cells reach 65% on 4,857 um2, which lets the column
move at most 17 um further east, a share of about 0.26. Within 0.08 to 0.26
the share is free. At 0.17 it leaves 17.7 um of rows between the figure
buffers' bands and the queue's halo for the intake and the west end of the
band sequencer, and the coefficient memory's east edge (100.514 um) lies
2.7 um east of the core's middle.

At ``LANES = 2`` and more, the banks stand in columns from west to east. An
even bank is mirrored with its pins east and an odd bank keeps ``R0`` with its
pins west, so each even bank and the odd bank after it face a shared channel
of 16.2 um that holds the queue's registers and side clock gates. A pin face
takes 1.08 um of halo, 0.216 um of end caps and a 4.32 um keep-out band
(below), so the channel must be at least 2 x 5.616 = 11.23 um wide, and at
16.2 um it leaves 4.97 um of free rows between the two bands, 428 um2 over the
86.16 um of both rows. The logic that must stand there is small. At one lane
the queue unit is 51 cells (4.3 um2), and the hold buffers ahead of the two
sides of bank 0 are 97 cells (7.2 um2) in run 004 B. Beyond the lower bound
the width is free. It equals three M5 strap pitches.

Soft blockages 8.1 um deep, half the channel's width, keep other logic out of
the channel's mouths. The queue's rows leave 25.8 um to the core's south and
north edges, which bounds the depth, and within that it is free. The back of
an odd bank stands 6.48 um from the next macro. The floorplan check asks for
one halo between macros and two keep the halos apart, so 2.16 um is the lower
bound. The 6.48 um are two halos and 4.32 um of rows, and the gap is free
above its bound.

At the built ``LANES = 1`` the column is bank 0 alone, so there is no channel,
no mouth blockage and no back-to-back gap, and the 16.2 um only separate bank
0's pin face from the back of the coefficient memory. The 9.5 um of rows
between the band and the coefficient memory's halo (x = 56.70 to 66.18 um) are
55% full in run 004 B, mostly with cells of the band sequencer (270 of
465 um2), the intake and the drain, and with 78 of the queue banks' hold
buffers.

Coefficient memory
~~~~~~~~~~~~~~~~~~

The coefficient memory stands one channel east of the queue column, at
51.064 + 16.2 = 67.264 um, against the core's north edge. By the snap rule of
Macros its lower edge is 0.048 x floor((139.32 - 46.80) / 0.048) - 0.048 =
92.448 um, so it spans 92.448 to 139.248 um, 0.072 um below the core's north
edge. Its 521 pins (256 write data, 256 read data, six address bits, two
enables and the clock) form the densest pin face, 11 pins per um, and face
east towards the drain and the lane, which take the terms of each set.

Halos and keep-outs
~~~~~~~~~~~~~~~~~~~

Every macro has a halo of 1.08 um (four rows, 20 sites), kept free of cells,
and the rows are cut round it with tap cells as end caps. The kit asks for no
space between a macro and the cells, since the macros obstruct M1 to M4 only
inside their outlines. The halo's lower bound is the room that a pin's wire
needs to leave the pin face on M4 and turn onto M5, one or two M5 tracks
(0.048 um each), and above that the halo is free. At 1.08 um (22 M5 tracks)
the halos take 535 um2 of rows, 2.0% of the core (cutting the rows of
run 004 B removes 278,296 sites, 4,058 um2, of which the macros cover
3,522 um2). The halo is also the unit of the gaps between macros.

On the pin side a band of 4.32 um starts past the halo and two end caps, and
takes cells at no more than 30% density, to leave room for the hold buffers
that the SRAM inputs need (50 ps hold in the SRAM views). A band of depth d
and density limit p leaves d x (1 - p) um2 of free rows for each um of face.

.. list-table::
   :header-rows: 1

   * - Face
     - Band length (um)
     - Inputs
     - Free at 4.32 um and 30% (um2)
     - ``BUFx2`` (0.073 um2) an input
   * - coefficient memory
     - 47.95
     - 264
     - 145
     - 7.5
   * - each queue side
     - 44.16
     - 74
     - 134
     - 25
   * - each figure buffer
     - 35.76
     - 145
     - 108
     - 10

The coefficient memory's face binds. Five buffers on each of its inputs, the
longest chain that run 004 B put ahead of an SRAM input, need
264 x 5 x 0.073 = 96 um2, a depth of at least 96 / (0.7 x 47.95) = 2.9 um at
30%. Above that bound the depth and the density are free. The five bands hold
898 um2 of rows, of which global placement may fill 30%.

In run 004 B the SRAM inputs took far fewer, 103 hold buffers in all, 97 of
them ahead of the queue banks, whose two sides share most input nets. Global
placement put 769 cells into the bands (141 um2, 16% of their area), and
detailed placement moved every one of them out, so the bands stand empty,
without fill, in the routed layout, and the queue banks' hold buffers stand at
the band's far edge (x = 56.70 um).

Taps
~~~~

``TAPCELL_ASAP7_75t_L`` serves as tap cell and end cap. Taps stand about
50 um apart in each row, alternate rows offset by 25 um. Two neighbouring
rows share each well, so every well meets a tap about every 25 um and no
cell lies more than about 12.5 um from one, against the 30 um that sign-off
allows on ASAP7. The floorplan of run 004 B holds 1,348 taps and 1,376 end
caps.

Standard cells
~~~~~~~~~~~~~~

The standard cells have no regions. The timing-driven placer of run 004 B
put each unit's cells as follows (detailed placement, from the 10th to the
90th percentile of the unit's cells in each direction):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - x (um)
     - y (um)
   * - band sequencer
     - 31,590
     - 20.6 to 124.8
     - 13.0 to 85.3
   * - lane
     - 11,114
     - 115.1 to 176.7
     - 97.2 to 131.8
   * - intake
     - 6,002
     - 16.5 to 131.2
     - 89.1 to 135.0
   * - fracturer
     - 5,869
     - 125.1 to 160.4
     - 7.8 to 38.1
   * - register ring
     - 4,172
     - 161.9 to 186.5
     - 24.0 to 81.8
   * - settle scheduler
     - 1,894
     - 121.4 to 182.3
     - 41.0 to 98.5
   * - binner
     - 1,584
     - 120.7 to 151.0
     - 42.7 to 67.5
   * - drain
     - 1,307
     - 58.6 to 155.0
     - 60.8 to 111.0
   * - output
     - 732
     - 186.1 to 192.0
     - 63.7 to 93.7

The lane sits east of the coefficient memory in the north half, and the
output registers against the shot pins. The ring's cells stand east of the
centre at mid height, 60 um and more south of their pins, which the ring's
3.6 ns budget allows.

Pins
----

Pins sit on the die edge, on M4 on the west and east edges and on M5 on the
north and south edges, since M4's tracks run east-west and M5's north-south.
The signal pitch is 0.192 um, four tracks of either layer. Positions are
pin centres from the LEF abstract, measured from the die's southwest corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer, pitch (um)
     - Position (um)
   * - west
     - ``s_fig_tdata[127:0]``, ``s_fig_tuser[1:0]``, ``s_fig_tlast``,
       ``s_fig_tvalid``, ``s_fig_tready``
     - M4, 0.192
     - y = 57.708 (``tdata[0]``) to 83.052 (``tready``)
   * - east
     - ``m_shot0_data[95:0]``, ``m_shot0_valid``, ``m_shot0_ready``
     - M4, 0.192
     - y = 61.068 (``data[0]``) to 79.692 (``ready``)
   * - north
     - ``ring_di``, ``ring_shift``, ``ring_update``, ``ring_capture``,
       ``ring_do``
     - M5, 0.192
     - x = 145.932 to 146.700
   * - south, corner
     - ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``
     - M5, 0.48
     - x = 1.212, 1.692, 2.172, 2.652
   * - south
     - ``scan_in[i]``, ``scan_out[i]``
     - M5, 0.192
     - x = 13.644 + 24.048 i, ``scan_out[i]`` one pitch east
   * - south
     - ``scan_en``
     - M5
     - x = 98.028

The figure stream's 133 pins are centred on the core's middle line between
the figure buffers (70.47 - 66.5 x 0.192 = 57.70 um). The shot lane's 98
pins are centred on the middle of the band that each lane gets on the east
edge, lane 0 in the north. At one lane that is the middle line again
(70.47 - 49 x 0.192 = 61.06 um). The ring's pins start at three quarters of
the core width, 1.62 + 0.75 x 192.40 = 145.92 um. Each chain's scan ports lie
under the middle of its stripe, 1.62 + (i + 0.5) x 192.40 / 8 um, and
``scan_en`` one pitch east of the core's middle.

The clock and reset pins start 1.2 um from the corner at a pitch of 0.48 um.
The farthest, ``rst_ring_n``, lies 2.65 um from the corner, inside the 5 um
reach that the floorplan stage checks. The reach bounds both values. The last
pin, at offset + 3 x pitch, must stay within 5 um of the corner, and the pitch
must be at least the 0.192 um signal pitch. Within those bounds both are free.
The pitch of 0.48 um (ten M5 tracks) leaves 0.456 um between neighbouring
pins, room for the chip's wires to reach the two clock pins at the double
width and double spacing of the block's own trunk. The offset of 1.2 um (25 M5
tracks) leaves the set 2.35 um inside the reach.

Power grid
----------

The grid has the cells' rails on M1 and M2 and straps on M5 to M9, each
layer at right angles to the one below. The straps of each pair are
ordered VSS then VDD, the given spacing apart.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - VSS to VDD spacing (um)
     - Pitch (um)
     - Straps of each net
   * - M1, M2
     - east-west
     - 0.018
     - rails
     - 0.54
     - 255 (VDD), 256 (VSS)
   * - M5
     - north-south
     - 0.12
     - 0.072
     - 5.4
     - 36
   * - M6
     - east-west
     - 0.288
     - 0.096
     - 5.4
     - 26
   * - M7
     - north-south
     - 0.544
     - 0.128
     - 10.8
     - 18
   * - M8
     - east-west
     - 1.6
     - 1.0
     - 21.6
     - 7
   * - M9
     - north-south
     - 1.6
     - 1.0
     - 21.6
     - 9

The rails follow the rows and are joined to the M5 straps by via stacks. Each
macro's M4 supply bars are joined by the M5 straps that cross it. The supply
pins are the M9 straps, where the chip's grid joins. M8 and M9 carry the
chip's power grid, so they are laid at the chip grid's pitch of 21.6 um. Their
width of 1.6 um is under M8's and M9's maximum of 2.0 um, and their spacing of
1.0 um is the layers' spacing for wires wider than 1.0 um. The V6 and V8 cut
arrays take a wider cut pitch, since the default arrays break those cuts'
spacing rules.

The widths of the M5, M6 and M7 straps follow the kit's via rules and width
tables. M5 is 0.12 um, the narrowest entry of its width table that takes two
cuts side by side, for the V4 vias from the rails' stacks and the macros' bars
and for the V5 bar vias (two 0.024 um cuts 0.034 um apart span 0.082 um). M6
is 0.288 um, the only width that the kit's wide power via between M5 and M6
accepts. M7 is 0.544 um, the widest entry of its width table, for the layer
that carries the largest share of the estimate below. Every spacing must be at
least the 0.072 um that these layers ask of wide wires. M5 sits at that
minimum. M6 (0.096 um) and M7 (0.128 um) lie above it but under 0.176 um, the
gap at which a signal track would fit between the two straps of a pair, so
they cost at most one track a pair and are free within that range.

Each pair, with 0.072 um kept to a signal wire on either side, takes about 10
of the 112 M5 tracks in each 5.4 um, 13 of the 84 M6 tracks in each 5.4 um
and 22 of the 169 M7 tracks in each 10.8 um (9%, 16% and 13%). Global routing
in run 004 B used 9.9%, 19.5% and 8.9% of those layers. The M5 pitch is bound
from above by the narrowest macro. A whole VSS and VDD pair (0.312 um) must
cross the 8.264 um long M4 bars of a figure buffer wherever the buffer stands,
so the pitch may be at most 7.95 um, and in run 004 B two pairs cross each
figure buffer. The M7 pitch is bound from above by the IR budget, as below.
Within these bounds the pitches are free. They form a ladder (5.4, 5.4, 10.8,
21.6, 21.6 um) in which each pitch is a multiple of the one below, and 5.4 um
is 100 sites and 20 rows. The offsets put the first VSS strap's centre 0.3,
0.513 and 1.08 um from the core's lower left corner on M5, M6 and M7. They
need only keep the first strap inside the core and are free within one pitch.

The budget is 2% of each rail. Sign-off analyses the static drop at the
typical corner, 0.70 V, so the budget is 14 mV. The macro powers of the
targets add to 13.5 mW: 2 x 3.0 mW for the queue banks, 3.5 mW for the
coefficient memory and 2 x 2.0 mW for the figure buffers. Sign-off counts
57.0 mW in the workload of run 004 B, 81 mA a rail if all of it is taken as
load. The 43.5 mW left after the macros, over the 22,971 um2 of core outside
them, gives about 2.7 uA/um2. The figure buffers draw 10.2 uA/um2, the queue
banks 6.1 and the coefficient memory 3.2, so the figure buffers on the west
edge are the densest load.

A hand estimate with the platform's wire resistances, for each layer's
straps carrying the cells' current between the straps of the layer above
(drop = j L^2 r / 8 for a load of j per um over a span L fed at both ends),
gives the following:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance (ohm/um)
     - Load (uA/um)
     - Span (um)
     - Drop (mV)
   * - M1 and M2 rails together
     - 27.9
     - 1.46
     - 5.4
     - 0.15
   * - M5
     - 3.86
     - 14.6
     - 5.4
     - 0.21
   * - M6
     - 1.32
     - 14.6
     - 10.8
     - 0.28
   * - M7
     - 0.74
     - 29.2
     - 21.6
     - 1.26

These layers take about 1.9 mV of the 14 mV. Run 004 B measured 1.71%
(12.0 mV) with every M9 pin as a feed, since the chip's bump positions are
not known. The rest of the measured drop lies in what the estimate leaves
out (the via stacks, M8, the macros' bars and their joins, and sign-off's own
layer resistances), which no record breaks down. Since the drops of the chip
and the block add, the block's 2% is its share of the chip's budget, and the
drop from the bumps to the M9 pins is the chip's.

The measured 12.0 mV leave 2.0 mV of the budget. Doubling a strap pitch
doubles that layer's load and the span of the layer below it, whose drop grows
fourfold. By the estimate, doubling the M5 or the M6 pitch adds about 0.7
or 0.9 mV, inside the 2.0 mV, while doubling the M7 pitch adds about 2.1 mV
(1.26 mV on M7 and 0.84 mV on M6), more than is left. Fewer straps also mean
fewer via stacks, which the estimate leaves out. The M7 pitch therefore sits
near its upper bound.

Clock trees
-----------

``clk_core`` is built in five parts.

#. A trunk runs from the ``clk_core`` pin east along the second row of the
   core (y = 2.16 um) and then north to the centroid of the clock's sinks,
   with a ``BUFx12f_ASAP7_75t_L`` at each end and at most every 50 um. In
   run 004 B the centroid lay at (96.9, 57.9) um, 151.4 um from the pin,
   behind five buffers.
#. An H-tree follows, with a branch buffer west and one east of the
   centroid. Each branch feeds one tap buffer for each quadrant on its side,
   at the height of that quadrant's sink centroid. In run 004 B the taps
   stood at (51.5, 27.4), (51.5, 95.3), (141.4, 31.3) and
   (141.4, 80.4) um.
#. The trunk and H-tree nets route on M6 and M7, the least resistive layers
   under the grid, at twice the width and twice the spacing, which halves
   their resistance and cuts their coupling. Their cells and layers are
   kept as built.
#. The tree builder works below each tap, with clusters of at most 24
   sinks, a skew target of 40 ps and a slew limit of 65 ps at the sinks. Its
   buffers (``BUFx4`` to ``BUFx16f``) and the trunk's are LVT, since clock
   cells keep their flavour through the leakage recovery (the design review,
   case 15: seven stages give about 330 ps in LVT and 420 ps in RVT).
#. Clock gates are cloned to the leaf level before the tree is built. Each
   gate's registers are halved across their longer side until every group
   holds at most 24, and each group gets its own clone at its centroid. The
   group size equals the builder's cluster size, so a gated register sees a
   gate where a free one sees a leaf buffer, with the same number of stages
   (the design review, case 13). In run 004 B the lane gate became 128 leaf
   gates and the drain gate 4.

The SRAM clock pins are taken off the tree while it is built and then hung
back on it. Each queue side gate (``ICGx4_ASAP7_75t_L``) takes the place of
the leaf buffer above its bank and drives the bank alone. The figure buffers
and the coefficient memory each get a leaf buffer of their own, of the
nearest leaf buffer's size and fed from the net above it, so that they sit as
deep as the registers. ``clk_ring`` gets its own tree from its pin, built
with the same settings.

Two steps then balance what the builder leaves apart.

#. Tap balance. The builder balances each tap's tree on its own, and each
   tree is as deep as its own sinks need, so the four trees end at different
   times (below). The tree stage measures the median latency of each tap's
   sinks at SS on placement estimates (a sink's latency being the mean of its
   early and late arrival, as in the clock-skew check) and puts a
   ``BUFx12f_ASAP7_75t_L`` before the input of each tap whose median lies
   more than 8 ps before the latest tap's, one a round, until none does. The
   aim is the latest tap's median as first measured, and that tap gets no
   buffer, so the aim stays fixed and each tap ends within 8 ps of it. A
   ``BUFx12f`` there adds about 16 ps at SS, so 8 ps is half a step; a
   ``BUFx4`` added about 25 ps and left up to 12.5 ps.
#. SRAM lift. A queue side gate or an SRAM's own leaf buffer stands where a
   leaf buffer stood but drives SRAM clock pins of 25 fF or more, so its
   SRAMs came up to 26 ps after the latest registers (run 007 C). Such a driver moves one
   level up the tree, onto the net above the buffer that feeds it, while its
   SRAM arrives after the aim by more than half the delay that the move takes
   out, and it goes no higher than a tap.

The two steps came from run 007 C, where the two-lane skew at SS was 81.9 ps,
over the 80 ps limit, between SRAM clock pins at up to 297.1 ps and the
registers of the two western taps from 215.2 ps (the design review, F7).
At one lane the tree stage of run 007 D measured the taps' medians at 266.1,
271.8, 281.0 and 285.4 ps, put one hold buffer before each western tap (282.0
and 287.7 ps after), and lifted both side gates and the leaf buffers of the
coefficient memory and the upper figure buffer. The recovered database's skew
at SS fell from 46.2 ps (run 007 C) to 30.8 ps, with ``clk_core`` insertion of
261.6 to 292.4 ps.

The insertion delay must be at most 350 ps at SS and the skew at most 80 ps
at every corner. The clock-skew check on the recovered database of run 004 B
reads, latency being the mean of the early and late arrival at a sink:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` insertion (ps)
     - ``clk_core`` skew (ps)
     - ``clk_ring`` insertion (ps)
     - ``clk_ring`` skew (ps)
   * - SS
     - 252.0 to 306.2
     - 54.2
     - 179.0 to 182.3
     - 3.3
   * - TT
     - 188.5 to 228.3
     - 39.7
     - 133.8 to 136.8
     - 2.9
   * - FF
     - 152.0 to 184.4
     - 32.4
     - 108.1 to 113.0
     - 4.9

The latest sinks are the SRAM clock pins (280.4 to 306.2 ps at SS), behind
the side gates and the SRAMs' own leaf buffers. The lane registers lie
between 254.6 and 292.2 ps, the output registers between 256.1 and 292.1 ps
and the ring's tables between 254.4 and 291.8 ps. That leaves 43.8 ps of
insertion and 25.8 ps of skew in hand at SS. The path from the pin to a tap
passes seven ``BUFx12f`` over 220 to 235 um, and the trees below the taps
took 100 to 150 ps at the tree stage, so the trunk and H-tree take roughly
150 ps of the insertion at SS.

The trunk buffer is the fastest LVT buffer at the load of one trunk step. At
SS, over 50 um of double-width M6 (5.9 ohm and 0.18 fF per um, from the
platform's values) into the next buffer, a ``BUFx12f`` takes about 25 ps and
passes a slew of 17 ps, against 27 ps for ``BUFx16f``, 30 ps for ``BUFx6f``
and 36 ps for ``BUFx8`` (Liberty tables at SS, Elmore delay on the wire).
``BUFx16f`` has the same input capacitance and gains only past about 40 fF of
load. The step is bound from above by slew. The far-end slew of a ``BUFx12f``
step reaches the 65 ps sink limit at about 195 um, or 145 um at minimum width.
Delay per um falls as the step grows, from 0.50 ps at 50 um to 0.31 ps at
150 um, so the 50 um step spends insertion on slew margin. On the 151.4 um
trunk of run 004 B it gives five buffers 37.9 um apart, each passing about
14 ps, and a single span would take about 40 ps less. Within the slew bound
the step is free, and the 43.8 ps of insertion in hand at SS is what a longer
step would add to.

The builder's skew target of 40 ps applies within each tap's tree, and the
builder does not balance the four trees against each other; the tap balance
above does, since run 007 D. At the tree stage
of run 004 B those trees gave latencies of 99.7 to 105.5, 111.3 to 116.2,
106.5 to 112.3 and 133.2 to 150.1 ps, the last for the northeast tap with the
lane, so their means differ by up to 39 ps. Within a tree the target may
therefore be at most 80 - 39 = 41 ps, and 40 ps is the top of that range. The
builder reached 4.9 to 16.9 ps within the trees, well under the target, so any
target from about 17 ps up gives the same trees.

The slew limit of 65 ps at the sinks applies at SS, where the builder works,
and sign-off allows 60 ps at the registers' clock pins at the typical corner.
The clock buffers' output slew at TT is 0.66 to 0.73 times that at SS
(``BUFx4`` to ``BUFx16f``, 40 ps input slew, 15 to 30 fF), so 65 ps at SS is
about 43 to 47 ps at TT, and sign-off's 60 ps corresponds to about 82 to 91 ps
at SS. The difference covers the step from the builder's estimates to
extracted wires. Up to about 82 ps the value is free. The trees of run 004 B
reached 31.5 to 33.1 ps at their registers, except the northeast tap's, which
reported 67.2 ps at one register, over the builder's limit.
Sign-off's clock and electrical checks passed.

Port budgets and the mean clock arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port delays are set against the mean clock arrival at the block's
registers, through procedures that the sign-off's installation provides to
the constraints. Once the tree is built they name as the delays' reference
the register whose clock latency lies nearest the mean over all registers of
that clock at every corner (macros and clock gates left out). Before the
tree they leave the ideal clock. A port budget therefore assumes that the
neighbour's register sees its clock when this block's mean register does.
For ``clk_core`` that is about 270 ps after the pin at SS, 203 ps at TT and
165 ps at FF, and for ``clk_ring`` 181, 135 and 110 ps (run 004 B, means
over the registers of the clock-skew check). The chip balances the block to
its neighbours at that mean, not at the clock pin.

Hold
~~~~

The tree stage repairs hold to a margin of 15 ps on placement estimates, and
the route stage repairs it again to 5 ps on extracted wires and routes once
more. Both came from run 002, where a path into a queue bank met the 10 ps
margin of the estimates and missed hold by 2.1 ps at FF after extraction.

Scan
----

The block has full scan in eight chains. The scan swap after the power grid
replaces every flop by its scan twin of the same drive and flavour. The four
flops of the two reset synchronizers stay plain, since ASAP7 has no scan flop
with an asynchronous reset, which leaves 16,194 scan flops in run 004 B.

The chains are stitched after global placement. The flops are sorted from
west to east and cut into eight groups of equal count, so that the lengths
differ by at most one and each chain owns a stripe one eighth of the core
wide. Within a group each clock domain runs in turn, north along the west
half of the stripe and back south along the east half, so that both ends of
the chain lie near its port pair on the south edge. A lockup latch
(``DLLx1_ASAP7_75t_R``, open while its clock is low) sits at each change of
clock. It is clocked by the flop before it and holds that flop's bit through
the high phase. No chain ends on the first flop of a synchronizer, which
would hand the tester a metastable bit. The last flop of each chain drives
its ``scan_out`` through an AND with ``scan_en``, so that the port stays low
in functional operation.

Once the clock tree is built, each clock domain's run of a chain is ordered
again by leaf net, leaves in a nearest-first walk from the run's first flop,
which keeps its first and last flops and so its ports and latches. A shift
path then crosses between leaves, and needs hold delay for their skew, only
where the order moves on. In the record of run 004 this took the routed
design from 9,577 hold buffers to 5,986, and the shift-mode hold exception
under Timing budgets took it to 1,793. In run 004 B it moved 14,172 shift
inputs. Chains 6 and 7 pass from ``clk_core`` to ``clk_ring`` and hold the
two lockup latches.

``scan_en`` drives every scan flop and the test enable of every clock gate
through a tree of ``BUFx4_ASAP7_75t_R``, built level by level from clusters of
at most 24 nearby loads, each with a buffer at its centre. In run 004 B the
stitch built 676, 30 and 2 buffers on three levels. The cluster size is bound
by Liberty's maximum transition of 320 ps. At SS a ``BUFx4_ASAP7_75t_R``
reaches it at about 87 fF, some 80 scan-enable pins of 1.02 fF with their
wire. Twenty-four loads and the wire of a cluster (12 um median half perimeter
in run 004 B) come to about 29 fF and a slew of about 115 ps. ``scan_en`` is
held constant in both modes and is not timed, so below about 80 the size is
free, and 24 equals the clock's cluster size.

The bound holds for the lowest level only. The top level's few buffers lie
across the die, so each of its nets spans about half of it, and there the wire
sets the slew. Because case analysis hides the constant tree from the design
repair, detailed placement repairs the tree's slew and capacitance once more
with ``scan_en`` free, which splits the top nets with a few buffers. The setup
repair that follows holds the tree's buffers and nets untouched, since it
otherwise resizes and removes buffers of the constant nets for area, and the
stage stops if the tree has changed. The later stages keep the tree, apart
from the test-enable nets of the clock gates' leaf clones, which the tree stage
splits by location in the same way. The floorplan check holds the placed tree
to 24 loads a net. The chains' lengths and the shift conditions are those of
the integration notes, Scan.

Timing budgets
--------------

The functional mode runs ``clk_core`` at 941 ps and ``clk_ring`` at 8 ns,
and the shift mode both at 5 ns. Uncertainty is 28 ps for setup and 8 ps for
hold. Cells and nets are derated 5% each way, and the SRAMs' cells 10% each
way, since their views exist at the typical corner only. Inputs are driven
by ``BUFx2_ASAP7_75t_R``, the clock pins by ``BUFx8_ASAP7_75t_R`` (the
spine's last stage), and outputs see 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max and min (ps)
     - Left inside a period (ps)
   * - ``s_fig_*``, both ways
     - ``clk_core``
     - 380, 0
     - 941 - 380 - 28 = 533
   * - ``m_shot0_*``, both ways
     - ``clk_core``
     - 470, 0
     - 941 - 470 - 28 = 443
   * - ``ring_*``, both ways
     - ``clk_ring``
     - 3,600, 0
     - 8,000 - 3,600 - 28 = 4,372
   * - ``scan_in``, ``scan_out``, ``shift`` only
     - both clocks
     - 2,000, 0
     - 5,000 - 2,000 - 28 = 2,972

The 380 ps assume the pattern decompressor beside the west edge, and the
470 ps the playback buffers across the chip. The 443 ps left on the shot
port hold the output register's clock to output and its wire to the pin, so
the output registers sit against the shot pins (the output unit at x = 186.1
to 192.0 um in run 004 B). These budgets are the specification's, and
sign-off holds the block to them. The figure stream, shot lane and ring
ports keep theirs in both ``func`` and ``shift``. A scan chain may start or
end in either clock domain, so the scan ports' 2.0 ns are timed against both
clocks. In ``func`` the scan ports are held constant (``scan_in`` parked low
by the tester, ``scan_out`` gated by ``scan_en``), so their budget applies in
``shift`` only.

The exceptions, each with its reason beside it in the constraints:

.. list-table::
   :header-rows: 1

   * - Paths
     - Exception
     - Mode
   * - from ``rst_core_n``, ``rst_ring_n``
     - at most one period of the reset's own clock, clock latency ignored,
       no hold check, since each enters only its reset synchronizer
     - both
   * - from the core reset synchronizer to ``m_shot*_valid`` and
       ``s_fig_tready``
     - false path, since neither edge of the reset reaches the port in a
       clocked cycle
     - ``func``
   * - between ``clk_ring`` and ``clk_core``, both ways
     - at most 941 ps, clock latency ignored, no hold check, for the
       synchronized and qualified crossings of the ring's handshakes
     - ``func``
   * - from ``clk_ring`` to the D pins of the core's tables, limits and
       request synchronizers
     - no hold check, since every register takes its scan input while the
       chains shift
     - ``shift``

SRAM budgets
~~~~~~~~~~~~

The SRAM views give 218 ps from clock to read data and 50 ps of setup and of
hold at every input. A read therefore leaves 941 - 28 - 1.10 x 218 = 673 ps
for the wire, the logic and the capturing register's setup, all derated 5%.
A write leaves 941 - 28 - 50 = 863 ps for the launching register, the logic
and the wire. At SS the SRAM clock pins sit about 25 ps after the mean
register (295.1 ps against 270 ps in run 004 B), which comes off the reads
and adds to the writes, and adds to the hold that each SRAM input needs. The
queue read is the first stage of the 12-cycle read-to-output pipeline of the
specification, Stalls and latency.

Placement and routing
---------------------

Global placement aims at a density of 0.62. The target must exceed the cells'
share of the free rows, 11,170 of 21,707 um2 (0.515) at global placement in
run 004 B (0.518 after the scan stitch), and stay under the 65% local density
that the lanes' region must keep (the design review, case 12). Between the two
bounds it sets how far the placer spreads the cells, and the room left takes
the repairs that follow, which grow the cells by 6.4% to 11,888 um2 in
run 004 B. At global placement the densest 10.8 um bin clear of macros, halos
and bands held 63% (taps included), and the box of the middle 80% of the
lane's cells 58%. After recovery that box holds 61%, and the densest bin 72%,
at the lane's west end beside the coefficient memory.

Detailed placement repairs the design's limits and then setup at SS with ideal
clocks, to a margin of 0 ps, and legalizes and improves the placement after
each. The placed design must come within 5% of the period before the tree is
built. With the design repair alone it missed by 78.1 ps (one lane) and
68.8 ps (two lanes) in run 006, on high-fanout nets of the band sequencer that
met their limits but were sized too small.

Signals route on M2 to M7, since M1 holds the cells' pins and rails, and M8
and M9 carry only the grid. Clocks route on M4 to M7, the signal layers with
at most 20.3 ohm per um at minimum width, against 36.3 and 46.2 on M3 and M2
(the platform's values). The product r c is 3.3e-3 ps per um2 on M5 and 5.6e-3
on M3, so the wire delay of a 50 um clock net, r c L^2 / 2, is about 4.1 ps on
M5 and 7.0 ps on M3. M7 is the top, since signals route no higher. Timing
estimates for the clock use M5, since the platform's clock wire values are
those of thin layers. The range binds global routing and the estimates. The
detailed router takes M2 to M7 for every net, and in the recovered database of
run 004 B it holds 81% of the leaf nets' clock wire (11,672 of 14,351 um) on
M2 and M3, against 23% of the upper tree levels'. The trunk and H-tree, held
by their own rule, keep 99.6% of theirs on M6 and M7. In run 004 B global
routing ended without overflow, with M4 the fullest layer at 23.4%, and
detailed routing with no violation.

Every site left free after routing takes decap or filler, in each of the three
flavours, since a gap takes the implant of the cells beside it. The keep-out
bands stay empty (Halos and keep-outs). The clock tree stage puts a
``BUFx2_ASAP7_75t_R`` between each signal port and its logic where synthesis
left none, and keeps the cells at the ports from later repairs. Both came from
run 002, where sign-off failed 21 ports that met logic with no buffer between.

Leakage recovery
----------------

Recovery runs on the routed, timing-closed database. The Vt mix already meets
its target before it (2.8% SLVT and 67.7% RVT in run 004 B, against at most
28% and at least 32%), so its purpose is the leakage at TT. It moves standard
cells one flavour up, SLVT to LVT and LVT to RVT, which keeps each cell's
footprint and pins, so the routing stays. Clock gates, lockup latches, tap,
fill and decap cells, the cells that drive a clock net and the port cells keep
their flavour, so that insertion delay, skew and the port budgets stay as
built.

The cells are taken in rounds of falling slack thresholds, 150, 100, 70, 50
and 35 ps. A round swaps every candidate whose worst pin slack exceeds the
threshold, every pin counting, since a slower flop needs a longer setup at
its D pin. It then takes back each swap whose cell has a pin under the
20 ps margin until none does, so a take-back only ever restores a state that
met the margin. After the rounds, any swapped driver of a net over a slew or
capacitance limit is taken back, and the stage stops if hold is not met.
Taking the widest slack first swaps most cells in the rounds least likely to
be taken back. In run 004 B:

.. list-table::
   :header-rows: 1

   * - Threshold (ps)
     - Kept
     - Taken back
   * - 150
     - 15,427
     - 63
   * - 100
     - 1,845
     - 934
   * - 70
     - 647
     - 1,559
   * - 50
     - 197
     - 2,382
   * - 35
     - 10
     - 3,254

The lowest threshold is the margin plus the cost of one swap. Moving a cell
from LVT to RVT at SS adds about 6 to 17 ps to its stage (``INVx1`` 6.5,
``NAND2xp5`` 8.8, ``AO22x1`` 12.7 and ``XOR2xp5`` 16.5 ps at 3 fF and a 30 ps
input slew, from the Liberty tables), and a scan flop's clock to output grows
by 28 ps. Below about 20 + 15 = 35 ps few swaps can keep the margin, and the
last round kept 10 of 3,264. The highest threshold leaves 130 ps over the
margin, room for about ten such stages on one path, and its round took back 63
of 15,490 swaps. Each threshold is about 0.7 times the one before. The number
of rounds and their spacing are free, since each round costs one timing update
and keeps a few more swaps. The 20 ps margin leaves about 15 ps at sign-off,
which reads setup about 5 ps lower than the flow (+20.1 ps in the flow after
recovery, +14.9 ps at sign-off in run 004 B). Recovery kept 17,733 flavour
changes, and the standard cells' leakage at TT fell from 79.3 to 35.4 uW (SLVT
1.8%, RVT 92.1%). The SRAM models' 644.5 uW do not change.

Two-lane level
--------------

``cooktown_frac_dual`` is planned by the rules above, and their derivations
hold for it unless a figure is given here. Data still runs west to east once.
The figure buffers stand on the west edge, the four queue banks in a column
pair west of the centre, and the coefficient memory on the north edge east of
the queue. Lane 0 lies in the northeast beside the ``m_shot0_`` pins on the
upper half of the east edge, and lane 1 in the southeast beside the
``m_shot1_`` pins on the lower half. The band sequencer fills the west
between the figure buffers and the queue, the intake stands north of the
queue, the fracturer along the south edge below it, and the binner east of
the queue's south row.

Figures are from the trial placement of the two-lane level (run 006) unless
another source is named. That run took the working tree of commit ``636e206``
through synthesis, floorplan, placement and clock tree synthesis, with wires
estimated from the placement, and its netlist is the synthesis after the
band sequencer's stall register (commit ``5216f23``). The same flow then took
the level through routing, fill and leakage recovery to GDS, and the whole
sign-off measured it (run 006). Where a figure below rests on estimated
wires, the run that measures it on extracted wires is named beside it.

Size
~~~~

.. list-table:: Synthesized cells by unit
   :header-rows: 1

   * - Unit
     - One lane, run 004 B
     - Two lanes, trial placement
     - Two lanes, area (um2)
   * - band sequencer
     - 31,446
     - 31,792
     - 4,732.5
   * - lanes
     - 11,103
     - 11,038 and 11,040
     - 3,373.4
   * - fracturer
     - 5,869
     - 10,059
     - 1,493.6
   * - intake
     - 6,002
     - 6,033
     - 896.7
   * - register ring
     - 4,172
     - 4,219
     - 869.5
   * - settle scheduler
     - 1,894
     - 3,323
     - 456.6
   * - binner
     - 1,584
     - 3,686
     - 510.6
   * - drain
     - 1,194
     - 1,606
     - 265.8
   * - output
     - 732
     - 1,436
     - 284.0
   * - top, queue and reset synchronizers
     - 820
     - 1,047
     - 66.0
   * - total
     - 64,816
     - 85,279
     - 12,948.8

The second lane costs 20,463 cells over run 004 B, against about 16,100 in
run 001. The lane itself is 11,040 of them, and most of the rest lies in the
units whose width follows ``LANES``: the fracturer (4,190 more), the binner,
the settle scheduler and the output. The first synthesis of the level (at
``903b69d``) counted 84,642 cells, and the synthesis of the trial placement
counts 85,279, just above the 81,000 to 85,000 that were expected. The
planned size of the level is its own synthesis (the specification, Two-lane
level).

.. list-table:: Synthesized cells by class, trial placement
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - logic
     - 48,687
     - 6,279.8
   * - flop
     - 20,266
     - 5,911.4
   * - buffer
     - 16,319
     - 756.3
   * - clock gate
     - 5
     - 1.3
   * - tie
     - 2
     - 0.1
   * - standard cells
     - 85,279
     - 12,948.8
   * - macro
     - 7
     - 4,926.9

The five standard-cell classes add up to the total. The flops include the
four of the reset synchronizers, which keep no scan twin, so 20,262 flops
take one. Of the standard cells 6.5% are SLVT and 61.8% RVT. Synthesis
reports a worst slack of -48.8 ps by ideal clocks before any repair, on the
path from the core reset synchronizer to ``m_shot0_valid``. The functional
constraints make that path false, but synthesis dropped the exception because
its cell pattern matched no name in the netlist that it builds, so the figure
does not describe the design. The placed design's timing is under Standard
cells.

Outline
~~~~~~~

The outline follows the rule of Outline from the level's own netlist:

.. list-table::
   :header-rows: 1

   * - Area
     - Trial placement (um2)
   * - synthesized standard cells
     - 12,948.8
   * - scan twins of 20,262 flops, and eight lockup latches
     - 1,478.8
   * - macros (2 x 280.9, 4 x 702.2, 1,556.1)
     - 4,926.9
   * - sum
     - 19,354.5
   * - core at 53%
     - 36,518

The floorplan stage sized the core at 226.098 x 161.46 um (4,187 sites by 598
rows, 36,506 um2, 1.400:1), which the sum fills to 53.0%. With the margin of
1.62 um on every side the die is 229.338 x 164.70 um (37,772 um2). The first
synthesis had given a core of 225.450 x 160.92 um. The level's RTL freeze
was declared at ``34f7c27``, once its first full pass had reached GDS, and the
outline was frozen there at 226.098 x 161.46 um, so that its die area can join
the level's limits. The floorplan check reads
54.0% on the trial's detailed placement, taps and macros included, inside its
52% to 59%.

Release 3.0's netlist (run 007 A, ``87f5086``) holds 13,281.5 um2 of
synthesized cells and 1,478.7 um2 of scan twins for 20,260 flops, which with
the macros fill 53.9% of the frozen core at the floorplan stage, and the
floorplan check reads 55.3% on its detailed placement. The band of 52% to 59%
stands, derived as at one lane (Outline).

Macros
~~~~~~

The macros are placed by the rules of Macros, found by the same queries and
moved onto the M4 grid by the same snap rule. The positions are those of the
trial floorplan.

.. list-table::
   :header-rows: 1

   * - Role
     - Instance
     - Orientation (DEF), pins
     - Lower left (um)
   * - figure buffer, bits 63:0
     - ``u_band.u_figbuf_lo.u_macro``
     - ``MY`` (``FN``), east
     - 1.620, 33.840
   * - figure buffer, bits 127:64
     - ``u_band.u_figbuf_hi.u_macro``
     - ``MY`` (``FN``), east
     - 1.620, 97.296
   * - queue bank 0, side A
     - ``u_queue.g_bank[0].u_side_a.u_macro``
     - ``MY`` (``FN``), east
     - 69.444, 39.312
   * - queue bank 0, side B
     - ``u_queue.g_bank[0].u_side_b.u_macro``
     - ``MY`` (``FN``), east
     - 69.444, 83.472
   * - queue bank 1, side A
     - ``u_queue.g_bank[1].u_side_a.u_macro``
     - ``R0`` (``N``), west
     - 102.364, 39.312
   * - queue bank 1, side B
     - ``u_queue.g_bank[1].u_side_b.u_macro``
     - ``R0`` (``N``), west
     - 102.364, 83.472
   * - coefficient memory
     - ``u_drain.u_coeff.u_macro``
     - ``MY`` (``FN``), east
     - 125.564, 116.208

The core's middle line lies at y = 1.62 + 161.46 / 2 = 82.35 um. The figure
buffers keep two halos from the ``s_fig_`` span, as at one lane, so the
lower one is computed at 82.35 - 12.77 - 2.16 - 33.60 = 33.82 um and the
upper one at 97.28 um, and the snap moves both up by 0.018 um. The queue's
west edge is at 1.62 + 0.054 x round(0.30 x 226.098 / 0.054) = 69.444 um.
Bank 0 faces east and bank 1 faces west across the 16.2 um channel (x =
86.164 to 102.364 um), side A in the south row and side B in the north row.
Each row is computed 1.08 um from the middle line and moved up 0.042 um. The
column pair ends at x = 119.084 um, and its centre lies 20.4 um west of the
core's (x = 114.67 um). The channel's width and mouths are derived under Queue
column. At the trial's detailed placement the channel held 332 um2 of cells,
mostly of the intake (201 um2) and the drain (78 um2), well inside its rows
and bands. The queue's rows leave about 37.6 um to the core's south and north
edges.

The coefficient memory stands one back-to-back gap (6.48 um) east of bank 1,
at x = 125.564 um, against the north edge. By the snap rule its lower edge is
0.048 x floor((163.08 - 46.80) / 0.048) - 0.048 = 116.208 um, and its top lies
0.072 um below the core's north edge. Its pins face east towards the drain,
and its east edge lies at x = 158.814 um, 44.1 um east of the core's middle.

The queue share is bounded from below by the room that the band sequencer
needs west of the queue, and from above by the density of both eastern
regions. The figure buffers' bands and the bank's halo alone need only
(16.676 - 1.62) / 226.098 = 0.067. The band sequencer's cells and scan twins
take 5,276 um2 at detailed placement, about 8,510 um2 of rows at the placer's
density of 0.62. West of the queue's halo a strip w um wide holds about
161.46 w um2 of rows, less about 900 um2 for the figure buffers, their halos
and the unused part of their bands, so w must be at least 58.3 um and the
share at least about 0.26. At a share of 0.17 the band sequencer wrapped
round the queue, and its worst placed path was -119 ps. At 0.30 it fills the
west between the figure buffers and the queue.

From above, each lane's region must stay under the 65% local density (the
design review, case 12). Lane 0's region runs from the coefficient memory's
keep-out band (x = 164.43 um) to the east edge and from the middle line to
the north edge, 63.29 x 80.73 um (5,109 um2). Lane 1's region is its mirror
below the middle line, of the same size, although no macro bounds it on the
west. At the trial's global placement they held:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells, taps included (um2)
     - Density
     - Largest units (um2)
   * - lane 0's, northeast
     - 2,587
     - 50.6%
     - lane 0 1,753, lane 1 615, output 155
   * - lane 1's, southeast
     - 2,368
     - 46.4%
     - lane 1 1,043, register ring 841, settle scheduler 235, output 171

Lane 0's region binds. Its cells would reach 65% on about 3,980 um2, which
would let the column pair and the coefficient memory move about 14 um further
east, a share of about 0.36. Lane 1's region would allow about 18 um. The
whole south half east of the queue, from bank 1's halo (x = 120.16 um) to the
east edge, also holds the fracturer's east end and the binner, 4,298 um2 of
cells on 8,683 um2 (49.5%). Both upper limits assume that the same cells stay
in a region as it narrows, so they are estimates. Within about 0.26 to 0.36
the share is free, and the level uses 0.30. The rows between the figure
buffers' bands and the queue's halo are then 52.8 um wide.

Standard cells
~~~~~~~~~~~~~~

The standard cells have no regions at this level either. The trial's detailed
placement put each unit's cells as follows (from the 10th to the 90th
percentile of the unit's cells in each direction, repair buffers included):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - x (um)
     - y (um)
   * - band sequencer
     - 31,934
     - 18.2 to 67.5
     - 25.2 to 150.0
   * - lane 1
     - 11,053
     - 163.9 to 214.7
     - 53.6 to 107.6
   * - lane 0
     - 11,049
     - 170.3 to 212.5
     - 88.7 to 152.4
   * - fracturer
     - 10,059
     - 85.7 to 149.9
     - 7.4 to 37.4
   * - intake
     - 6,033
     - 92.3 to 137.9
     - 86.3 to 147.8
   * - register ring
     - 4,219
     - 137.0 to 211.9
     - 12.6 to 65.2
   * - binner
     - 3,686
     - 124.3 to 147.0
     - 50.9 to 72.2
   * - settle scheduler
     - 3,323
     - 152.7 to 208.6
     - 20.9 to 103.8
   * - drain
     - 1,718
     - 93.3 to 165.1
     - 53.3 to 121.1
   * - output
     - 1,436
     - 215.7 to 226.0
     - 37.4 to 126.5

Each lane's output registers stand against their own pin band, held there by
the 443 ps left on the shot ports (Timing budgets), at a mean y of 116.0 um
for lane 0 and 42.8 um for lane 1. Lane 0 fills the northeast. Lane 1 reaches
from the southeast across the middle line, and its set bank stands beside
lane 0's. The register ring stands in the southeast below lane 1, about 100 um
and more south of its pins, which its 3.6 ns budget allows.

The coefficient set reaches the lanes through two register stages, the
drain's set register, loaded from the memory at the edge after its read, and
each lane's own set bank. No region holds the set register. The trial placed
it against the memory's pin face (centroid at (165.5, 114.5) um) and both
lanes' set banks about 13 um east of it (centroids at (178.5, 114.4) and
(178.4, 100.3) um), so the read and the broadcast are short.

Global placement keeps its density of 0.62. The cells and their scan twins,
14,425.9 um2, took 0.489 of the level's free rows at the trial's global
placement, against 0.515 at one lane, so the target stays between its bounds
(Placement and routing).

At detailed placement, after design repair and before any timing repair,
with ideal clocks, the level gave a worst slack of -68.8 ps and a total of
-860.7 ps at SS. The report's worst paths all lie in the band sequencer and
are limited by sizing, with an ``INVx2`` driving 36 loads at a slew of 149 ps.
After the clock tree and its timing repair, setup is met at SS (worst slack
0 ps) on estimated wires, and the hold repair to the 15 ps margin inserted
1,880 buffers. Routing and extraction will move both.

Pins
~~~~

The pins follow the rules of Pins on the larger die. Positions are pin
centres in the trial floorplan, from the die's southwest corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position (um)
   * - west
     - ``s_fig_*``, 133 pins
     - y = 69.564 (``tdata[0]``) to 94.908 (``tready``)
   * - east, upper half
     - ``m_shot0_*``, 98 pins
     - y = 113.292 (``data[0]``) to 131.916 (``ready``)
   * - east, lower half
     - ``m_shot1_*``, 98 pins
     - y = 32.556 (``data[0]``) to 51.180 (``ready``)
   * - north
     - ``ring_*``, five pins
     - x = 171.180 to 171.948
   * - south, corner
     - ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``
     - x = 1.212, 1.692, 2.172, 2.652
   * - south
     - ``scan_in[i]``, ``scan_out[i]``
     - x = 15.756 (``scan_in[0]``) to 213.564 (``scan_in[7]``), under the
       middle of each stripe, ``scan_out[i]`` one pitch east
   * - south
     - ``scan_en``
     - x = 114.876

Each shot band is centred in its half of the east edge, at
163.08 - 0.25 x 161.46 = 122.72 um for lane 0 and 163.08 - 0.75 x 161.46 =
41.99 um for lane 1, so the bands are 80.73 um apart.

Power grid
~~~~~~~~~~

The grid keeps the layers, widths, spacings, pitches and offsets of Power
grid. On the trial's core it holds 299 VDD and 300 VSS rails and 42, 30, 21,
8 and 11 straps of each net on M5 to M9.

The seven macros draw 19.5 mW at the specification's figures (2 x 2.0 mW for
the figure buffers, 4 x 3.0 mW for the queue banks and 3.5 mW for the
coefficient memory), 6.0 mW more than at one lane. The cells drew 43.5 mW in
the workload of run 004 B. Scaled by the standard-cell area (12,948.8 against
9,989.6 um2), since the second lane runs as busy as the first, they draw about
56.4 mW, for about 75.9 mW in all and 108 mA a rail. Over the 31,579 um2 of
core outside the macros that is about 2.55 uA/um2, against 2.7 at one lane.
Each macro keeps its own load density, so the figure buffers, at
10.2 uA/um2, stay the densest load. The four queue banks draw 12 mW over the
column pair and its channel (49.6 x 86.2 um), 4.0 uA/um2 on average.

The hand estimate of Power grid scales with the cells' load density, which
gives about 1.8 mV on M1 to M7 against 1.9 mV at one lane. Every M9 strap is
a supply pin, so the drop does not grow with the die, and the level is
expected near the 12.0 mV (1.71%) that run 004 B measured, with about 2 mV of
the 14 mV left. That is an estimate. Sign-off's static IR analysis on the
level's first routed database measures it, and until then the M7 pitch stays
at 10.8 um.

Clock trees
~~~~~~~~~~~

``clk_core`` keeps the five parts of Clock trees. The farthest sinks are now
lane registers in both eastern corners. The northeast corner lies about
390 um of Manhattan distance from the ``clk_core`` pin, against about 332 um
at one lane. The southeast corner is nearer by Manhattan distance, but its
path runs through the trunk to the sinks' centroid and then down the H-tree,
so it is about as long. The one-lane tree's 306.2 ps at SS, scaled by that
reach, would come to about 360 ps, over the 350 ps cap, so the trunk and
H-tree are built for reach with fewer and stronger buffers. They keep the
double-width, double-spacing M6 and M7 wire, and take
``BUFx16f_ASAP7_75t_SL`` at a trunk step of at most 150 um (Settings of the
two-lane level).

In the trial the trunk ran 163.5 um from the pin to the sinks' centroid at
(92.1, 74.8) um in two steps of 81.8 um, behind three buffers, at the pin,
midway and at the centroid. The taps stood at x = 44.8 and 146.0 um, each five
``BUFx16f_ASAP7_75t_SL`` from the pin, against seven ``BUFx12f`` at one lane.
The clock-skew check on the trial's clock tree stage, on estimated wires,
reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` insertion (ps)
     - ``clk_core`` skew (ps)
     - ``clk_ring`` insertion (ps)
     - ``clk_ring`` skew (ps)
   * - SS
     - 226.2 to 284.6
     - 58.4
     - 215.3 to 220.0
     - 4.7
   * - TT
     - 174.1 to 216.6
     - 42.5
     - 163.1 to 167.8
     - 4.7
   * - FF
     - 145.5 to 180.3
     - 34.8
     - 132.6 to 139.2
     - 6.6

That leaves 65.4 ps of insertion and 21.6 ps of skew in hand at SS before
routing. The latest sinks are the queue banks' clock pins (up to 284.6 ps,
behind the side gates). The lane registers lie between 232.4 and 255.5 ps,
the output registers between 238.9 and 253.5 ps and the ring's tables
between 231.7 and 252.6 ps. Routed wires will move these figures, and the
check runs again on the routed and on the recovered database.

The builder's trees below the four taps reached 103.9 to 113.2 ps
(southwest), 143.4 to 153.2 ps (northwest), 112.0 to 126.7 ps (southeast)
and 118.0 to 135.2 ps (northeast), so their means differ by up to 39.7 ps,
with the northwest tree the latest. The builder's target of 40 ps within a
tree therefore stays, at the top of its range of 80 - 39.7 ps, and the
builder reached 9.3 to 17.2 ps within the trees.

Each lane has its own clock gate, cloned to the leaf level as at one lane,
128 leaf gates a lane in the trial, and the drain gate became 8. A lane's gate
is open in every unstalled cycle in which the lane takes a shot, holds one in
its pipeline or loads a coefficient set. A set load opens every lane's gate,
whether or not that lane has a shot, so a lane that gets no shot, such as
lane 1 through a run of one-shot subfields, still loads every set into its
set bank and holds the right set when its next shot comes.

Each queue side gate now drives both banks of its side, whose clock pins face
each other across the channel. The tree stage moves it to the centroid of
those two pins, in the channel, so that the long wire from the tree hangs on
the tree's buffer and not on the gate, and the level takes an
``ICGx8DC_ASAP7_75t_L`` for it. Before commit ``636e206`` the gate was an
``ICGx4`` left by its enable logic, up to 60 um from the banks. It drove the
two 25 fF clock pins at a slew of 171 ps, and the trial tree's skew at SS was
95.8 ps. ``clk_ring`` gets its own tree as before.

Release 3.0's first layout (run 007 C) read 81.9 ps of ``clk_core`` skew at
SS on its recovered database, over the 80 ps limit (the design review, F7).
With the tap balance and the SRAM lift of Clock trees, the tree stage of run
007 D measured the taps' medians at 222.9 ps (southwest), 225.0 ps
(northwest), 248.5 ps (southeast) and 268.6 ps (northeast) on placement
estimates, put three hold buffers before each western tap and one before the
southeast tap, which ended them at 270.8, 272.8 and 264.8 ps, and lifted both
side gates and the coefficient memory's leaf buffer one level. The clock-skew
check on run 007 D's recovered database reads ``clk_core`` insertion of 251.5
to 285.4 ps at SS and skew of 33.9, 25.2 and 20.9 ps at SS, TT and FF. The
latest sink is now the upper figure buffer's read clock at 285.4 ps, and the
registers lie between 251.5 and 274.1 ps.

Scan
~~~~

The 20,262 scan flops of the trial form eight chains, six of 2,533 flops and
two of 2,532, each in a stripe 28.26 um wide, stitched as under Scan. Chains 3
to 7 each pass once from ``clk_core`` to ``clk_ring`` and hold the five
lockup latches. A load shifts in about 12.7 us at 200 MHz. The ``scan_en``
tree took 869, 41 and 2 buffers on its three levels at the stitch, and the
floorplan check finds 912 buffers with at most 24 pins a net. On release
3.0's netlist, after the tree's own repair at detailed placement, it finds
918 (run 007 A).

Timing budgets
~~~~~~~~~~~~~~

The modes, clocks, uncertainty, derating and port delays are those of Timing
budgets, and each shot port has its own budget:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max and min (ps)
     - Left inside a period (ps)
   * - ``s_fig_*``, both ways
     - ``clk_core``
     - 380, 0
     - 533
   * - ``m_shot0_*``, ``m_shot1_*``, both ways
     - ``clk_core``
     - 470, 0
     - 443
   * - ``ring_*``, both ways
     - ``clk_ring``
     - 3,600, 0
     - 4,372
   * - ``scan_in``, ``scan_out``, ``shift`` only
     - both clocks
     - 2,000, 0
     - 2,972

Each ready enters only its own lane's output and skid registers, so each
port's paths stay within its pin band. The stall is the OR of the two lanes'
skid registers, which stand beside their own bands about 80 um apart, and it
reaches the queue's chip enables, the drain, both lanes' clock gates, the
settle scheduler and the merge stage within one period. At one lane it
started from one output unit. Setup at the trial's clock tree stage, after
timing repair, is met at SS on estimated wires, this path included, and the
routed database measures it again. The exceptions of Timing budgets cover
both shot ports, since they name ``m_shot*``.

The SRAM budgets are unchanged, 673 ps for a read and 863 ps for a write. The
queue's reads end at the drain's row registers by the channel, and the
coefficient read at the drain's set register against the memory's pin face
(Two-lane level, Standard cells). At the trial's clock tree stage the seven
SRAM clock pins averaged 273.4 ps at SS against about 249 ps for the
registers, about 25 ps later, as at one lane. The queue-read-to-output
latency stays at 12 cycles against the playback buffers' 14.

Leakage recovery
~~~~~~~~~~~~~~~~

Recovery runs as under Leakage recovery, with the same thresholds and margin,
on the level's timing-closed database. The synthesis of the trial placement
already lies within the Vt mix (6.5% SLVT, 61.8% RVT), which the target judges
on the routed database. Scaled by the standard-cell area from run 004 B, the
cells' leakage at TT comes to about 103 uW before recovery and about 46 uW
after it. These are estimates until the recovery stage of the level's first
full run. The nine ``BUFx16f_ASAP7_75t_SL`` of the trunk and H-tree keep their
flavour, as every clock cell does. The seven SRAM models draw 902.3 uW of
leakage (128.9 uW each in their Liberty views), which recovery does not
change.

Settings of the two-lane level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level's own settings file sets the following, and takes every other
setting from Flow settings.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Setting
     - Value
     - Reason
   * - ``frozen_core``
     - 226.098 x 161.46 um
     - sized at 53% from the level's synthesis and frozen at its RTL freeze
       (``34f7c27``), Two-lane level, Outline
   * - ``queue_west_share``
     - 0.30
     - between about 0.26 (the band sequencer's rows west of the queue) and
       about 0.36 (65% in lane 0's region), free within, Two-lane level,
       Macros
   * - ``trunk_buffer``
     - ``BUFx16f_ASAP7_75t_SL``
     - stronger than the one-lane ``BUFx12f`` and in the fastest flavour, for
       steps of up to 150 um, with 284.6 ps of insertion in the trial, nine
       cells that keep their flavour through recovery as every clock cell
       does, not compared with other buffers at this step, Two-lane level,
       Clock trees
   * - ``trunk_step``
     - 150 um
     - two steps over the trial's 163.5 um trunk, under the slew bound of
       about 195 um that Clock trees derives for the weaker ``BUFx12f``, for
       284.6 ps of insertion against 350 ps, Two-lane level, Clock trees
   * - ``side_gate_cell``
     - ``ICGx8DC_ASAP7_75t_L``
     - drives both banks of a side (two 25 fF clock pins), where an
       ``ICGx4`` gave 171 ps of slew, Two-lane level, Clock trees

Faster speed grade
------------------

``cooktown_frac_dual_1250`` is the two-lane design closed at 800 ps
(1.25 GHz) in the two-lane level's frozen outline, with the same RTL, ports,
bench, macro places and pin sides. Its top module is ``cooktown_frac_dual``,
since the bench instantiates the design by that name. The level has its own
design file (``design_dual_1250.json``, ``clk_core`` period and target
0.800 ns), sign-off configuration (``signoff/cooktown_frac_dual_1250.toml``,
variant ``cooktown_frac_dual_1250-recovered``), settings file and build
folder. The constraints are the same two files as at the other levels: the
functional one reads the core clock's period, ``CORE_PERIOD_PS``, which the
flow takes from the level's design file and each sign-off configuration sets
for its ``func`` mode, and which the hand-off SDCs carry as a number. The
hand-off views are renamed as they are written, so that the GDS top cell,
the LEF macro, the Liberty cell, the hand-off netlist's module and the SPEF's
design are ``cooktown_frac_dual_1250`` (the design review, S2).

What stays is every target of Targets but the period: uncertainty, the port
budgets in picoseconds (wire and neighbour delays, not fractions of the
period), ``clk_ring`` at 8 ns, shift at 5 ns, eight chains, the clock gates,
insertion at most 350 ps and skew at most 80 ps, static IR at most 2% per
rail, the Vt mix, the 12-cycle read-to-output latency against 14 and the
256-cycle drain. The IR analysis takes the specification's macro powers
scaled by the clock ratio, 941 / 800: 3.53 mW for each ``fakeram_256x64``,
4.12 mW for the ``fakeram7_64x256`` and 2.36 mW for each
``fakeregfile_128x64``, 22.96 mW in all against 19.5 mW (the design review,
S4).

Figures in this section are from run 008 A, the trial at 800 ps (synthesis,
floorplan and placement with the setup repair, then the tree, routing, fill
and recovery of the same flow, on the working tree that commit ``b1bf07e``
records, at 8 threads), unless a later run of the record of run 008 is named:
run B added the figure buffers' grid, run C built the committed views and run
D is the record.

Timing budgets at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~

A register-to-register path loses 141 ps of its 941 ps budget. With 28 ps
of uncertainty and about 20 ps of clock variation below the taps, the
flops' overhead at SS decides how much of the period the logic keeps. From
the kit's Liberty tables at SS, with a 20 ps clock slew, a 20 to 40 ps data
slew and 1.4 to 5.8 fF of load, ``SDFHx1`` takes 84 to 118 ps from clock to
output and 27 to 37 ps of setup in RVT, about 125 ps together at 2 to 3 fF
(the design review, S5), about 95 ps in LVT and about 75 ps in SLVT.
What remains is derated by 5%:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path
     - At 941 ps
     - At 800 ps
     - Derivation
   * - register to register, RVT flops
     - 731
     - 597
     - (T - 28 - 20 - 125) / 1.05
   * - register to register, LVT flops
     - 760
     - 626
     - (T - 28 - 20 - 95) / 1.05
   * - register to register, SLVT flops
     - 779
     - 645
     - (T - 28 - 20 - 75) / 1.05
   * - ``s_fig_*`` inputs to the first register
     - 533
     - 392
     - T - 380 - 28
   * - clock to a ``m_shot*`` output pin
     - 443
     - 302
     - T - 470 - 28
   * - SRAM read, after the macro's clock to output
     - 673
     - 532
     - T - 28 - 1.10 x 218
   * - SRAM read, wire and logic
     - 609
     - 468
     - less the capturing setup (about 30) and the SRAM clock's lateness
       (up to 34 in run 007 E)
   * - SRAM write, launching register, logic and wire
     - 863
     - 722
     - T - 28 - 50, plus the SRAM clock's lateness
   * - ``ring_*``
     - 4,372
     - 4,372
     - 8,000 - 3,600 - 28

The figure-stream input registers and the output registers therefore stay
against their pins. The stall, the OR of the two lanes' skid registers on
the east side, runs to the queue's chip enables near the centre of the die,
the drain, both lanes' clock gates, the settle scheduler and the merge stage
within one period. Clock-gate enables lose the tree depth below each gate,
so the gates stay at the leaf level.

The trial placement at SS with ideal clocks, scan flops, clock gates,
derates and uncertainty read -192.5 ps (TNS -28,151.3 ps, 610 failing
endpoints) before the setup repair at placement and met the period after it
(TNS 0), for 0.5% more cell area (20,222 to 20,326 um2). The failing paths
by unit and cause (``scripts/path_causes.py``) were, at their worst, the
band sequencer's calculation-to-fix paths (192 endpoints, -192.5 ps, high
fanout), the stall from lane 1's skid register to the binner's holding
register (186 endpoints, -124.6 ps, 200 um), the fracturer's queue writes
(109, -65.2 ps, a fanout of 176), the lanes' key stages (41, -54.3 ps) and
``m_shot*_ready`` into the output unit (74, -34.8 ps). After the repair the
worst SRAM read (lower figure buffer to the band sequencer's calculation
registers) kept 50.3 ps of slack with ideal clocks, inside the 468 ps budget
above, and the worst SRAM write 148.9 ps. The repair at placement meets the
period on every such path, and the tree stage's and routing's repairs keep
it (Timing closure at 800 ps), so no RTL change is needed for the grade.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The outline is the two-lane level's, 226.098 x 161.46 um of core in a die of
229.338 x 164.70 um (37,772 um2), with its macro places, pin sides and
settings. The synthesis at 800 ps gives 13,439.8 um2 of standard cells
(13,281.5 at 941 ps, 1.2% more), which with 1,478.7 um2 of scan twins for
20,260 flops and 4,926.9 um2 of macros fill 54.4% of the frozen core at the
floorplan stage (53.9% at 941 ps). The floorplan check reads 55.7% on the
detailed placement, taps and macros included, against its 59%. The one-lane
level keeps release 3.0's RTL and its 57.8%, since the grade adds no RTL
(the design review, S3).

Power grid at 800 ps
~~~~~~~~~~~~~~~~~~~~

The grid keeps the layers, widths, pitches and M8 and M9 straps of Power grid
at the chip grid's pitch. The macros draw 22.96 mW at the scaled powers of
the limits (2 x 2.36 mW for the figure buffers, 4 x 3.53 mW for the queue
banks and 4.12 mW for the coefficient memory), against 19.5 mW at 941 ps.
Sign-off counted 81.9 mW in the workload of run 008 A, against 69.9 mW at
941 ps (run 007 E), so about 59 mW in the standard cells, 18% more, as the
clock ratio gives. Run 007 E's 1.83% scaled by the load would be about
2.15% (the design review, S4).

The first routed database at 800 ps (run 008 A), with the two-lane level's
grid, dropped 2.16% of VDD (15.1 mV) and 1.88% of VSS. The IR map put the
worst drop on the figure buffers themselves, 15.1 and 14.7 mV, while the
cells beside them, their pin-side hold buffers included, dropped at most
8.3 mV, and the cells over most of the die 2 to 5 mV. Each figure buffer
(8.36 by 33.6 um, 45 VDD bars on M4) draws 3.4 mA, which came up through the
one or two pairs of the block's M5 straps that cross it at the 5.4 um pitch,
and through their few V5 crossings with the M6 straps (11.8 ohm a cut), up
to 1.3 mA through a single crossing. So the redesign is local to the figure
buffers: they take a grid of their own, M5 straps of the block's width and
spacing (0.12 and 0.072 um) at a 1.08 um pitch, joined to their M4 bars,
which gives each buffer about five times the V4 cuts and V5 crossings. The
grid has no halo above and below the buffers, so that the block's M5 straps
still reach the rails of the rows against the buffers' ends (with the halo,
one rail beside each buffer had no via up). The other macros and the block's
straps are unchanged.

Routing cost, judged at global route: the M5 straps over the buffers took
0.56% of M5's resources, M5's usage went from 10.15% to 9.96% and no layer
overflowed. Placement before the tree came out the same. With the new grid
(run 008 B) the drop is 1.78% of VDD (12.4 mV, still at the upper figure
buffer, 11.1 mV at the lower) and 1.52% of VSS, with the cells at most
6.7 mV, against 2%. The grid was fed over all M9 pins, as at the other
levels.

Timing closure at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~

The flow is the two-lane level's, stage by stage. The tree stage's repair
met setup with propagated clocks. Before it the design read -1,005.1 ps
(-1,180.2 ps at 941 ps in run 007 F's build), on the enables of the lanes'
cloned clock gates, which the repair buffers. Detailed routing ended with no
violation. On the layout with the figure buffers' grid (runs 008 B to D,
whose recovered DEFs are byte for byte equal) the flow read +14.2 ps of
setup and +12.8 ps of hold after recovery, and sign-off +21.1 ps and +12.4 ps (run
008 D). The clock-skew check reads ``clk_core`` insertion of 236.2 to
263.4 ps at SS and skew of 27.2, 20.7 and 17.2 ps at SS, TT and FF, against
350 and 80 ps; the latest sink is the upper figure buffer's read clock. Run
008 A, with the block's grid alone, read 235.5 to 267.7 ps and 32.1, 26.0 and
22.6 ps.

Leakage recovery at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~

Recovery runs as under Leakage recovery. Its thresholds and margin are
restated for 800 ps and kept: the lowest threshold, 35 ps, is the 20 ps
margin plus the cost of one flavour swap (6 to 17 ps at SS), and the highest,
150 ps, leaves room for about ten such swaps on one path. Neither depends on
the period; at 800 ps the same swaps cost the same picoseconds, and fewer
cells clear each threshold. On runs 008 B to D's layout the routed design
held 4.5% SLVT and 61.8% RVT before recovery and 3.5% SLVT and 83.7% RVT
after it (against at most 28% and at least 32%), and the standard cells'
leakage at TT fell from 128.2 to 74.0 uW in 21,721 flavour changes. The rounds
kept 13,967, 5,268, 2,313, 527 and 107 swaps at 150, 100, 70, 50 and 35 ps and
took back 44, 865, 3,772, 7,275 and 10,727. The grade takes far less of the
SLVT budget than the 28% allowed: the setup repair reaches 800 ps with LVT,
and recovery moves most cells to RVT.

Settings of the faster grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level's settings file repeats the two-lane level's (Settings of the
two-lane level), since the grade keeps its outline, macro places and clock
tree, and sets one more:

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Setting
     - Value
     - Reason
   * - ``figure_buffer_m5_strap``
     - 0.12, 0.072, 1.08, 0.3 um
     - width, spacing, pitch and offset of the figure buffers' own M5
       straps: the block's width and spacing, a pitch five times as dense
       as the block's 5.4 um, for the drop of run 008 A at the buffers'
       joins (Power grid at 800 ps); empty at the other levels

Flow settings
-------------

Every design choice of the flow's settings, by stage. Platform facts (the
site, its width and the row height) are left out. The values are those of
``cooktown_frac``. Each level's own settings file sets ``frozen_core`` and
``queue_west_share``, the two-lane level overrides three more (Two-lane
level, Settings of the two-lane level), and the faster grade repeats those
and sets one more (Faster speed grade, Settings of the faster grade).

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Setting
     - Value
     - Reason
   * - ``core_utilization``, ``core_aspect_ratio``
     - 0.53, 1.4
     - the outline target, Outline
   * - ``core_margin``
     - 1.62 um
     - the most that the die-area limit allows with the frozen core, Outline
   * - ``frozen_core``
     - 192.402 x 137.70 um
     - sized from run 003 and frozen at RTL freeze, Outline
   * - ``scan_chains``
     - 8
     - the scan target, Scan
   * - ``lockup_latch``
     - ``DLLx1_ASAP7_75t_R``
     - open while its clock is low, Scan
   * - ``macro_halo``
     - 1.08 um
     - free above the one or two M5 tracks that a pin's wire needs to turn
       onto M5, Halos and keep-outs
   * - ``macro_pin_keepout``, ``macro_pin_keepout_density``
     - 4.32 um, 30%
     - room for five hold buffers on every input of the coefficient memory
       needs 2.9 um at 30%, free above that, Halos and keep-outs
   * - ``figure_buffer_gap``
     - 2.16 um
     - two halos between the pins' span and each buffer, Figure buffers
   * - ``queue_west_share``
     - 0.17
     - between 0.078 (the figure buffers' bands) and about 0.26 (65% in
       the lanes' region), free within, Queue column
   * - ``queue_channel``
     - 16.2 um
     - at least two pin faces with their bands (11.23 um), free above that,
       Queue column
   * - ``queue_row_gap``
     - 2.16 um
     - two halos, Queue column
   * - ``coefficient_gap``, ``channel_mouth_depth``
     - 6.48 um, 8.1 um
     - the gap at least two halos, the depth under the 25.8 um to the
       core's edges, both free within, used at ``LANES`` of 2 and more only,
       Queue column
   * - ``pin_layer_horizontal``, ``pin_layer_vertical``
     - M4, M5
     - track directions, Pins
   * - ``pin_pitch``
     - 0.192 um
     - four tracks of M4 or M5, Pins
   * - ``corner_pin_pitch``, ``corner_pin_offset``
     - 0.48 um, 1.2 um
     - free within the 5 um reach and the 0.192 um signal pitch, Pins
   * - ``corner_pin_reach``
     - 5.0 um
     - the pin target, Pins
   * - ``tap_cell``, ``tap_distance``
     - ``TAPCELL_ASAP7_75t_L``, 25 um
     - 12.5 um to a tap against sign-off's 30 um, Taps
   * - ``rail_pitch``
     - 0.54 um
     - one rail of each net per row pair, Power grid
   * - ``m5_strap`` to ``m9_strap``
     - width, spacing, pitch, offset
     - M8 and M9 at the chip grid's pitch, M5 to M7 widths from the via
       rules and width tables, spacings at least 0.072 um, M5 pitch under
       the narrowest macro, M7 pitch near the IR bound, offsets free, Power
       grid
   * - ``figure_buffer_m5_strap``
     - empty
     - the figure buffers take the block's M5 straps; only the faster grade
       gives them straps of their own, Faster speed grade, Power grid at
       800 ps
   * - ``signal_layers``, ``clock_layers``
     - M2-M7, M4-M7
     - M1 holds pins and rails, and the clock takes the signal layers of at
       most 20.3 ohm per um, Placement and routing
   * - ``place_density``
     - 0.62
     - between the cells' share of the free rows (0.515) and the lanes'
       65%, Placement and routing
   * - ``max_fanout``
     - 24
     - loads of a ``scan_en`` buffer, free under about 80 by Liberty's
       320 ps, Scan
   * - ``clock_wire_layer``
     - M5
     - the platform's clock wire values are those of thin layers, Placement
       and routing
   * - ``trunk_buffer``, ``trunk_step``
     - ``BUFx12f_ASAP7_75t_L``, 50 um
     - LVT for the recovery (the design review, case 15), the fastest
       buffer at one step's load, step free under the slew bound of about
       195 um, Clock trees
   * - ``trunk_layers``, ``trunk_rule_width``, ``trunk_rule_spacing``
     - M6-M7, 2, 2
     - least resistive layers under the grid, at half the resistance and less
       coupling, Clock trees
   * - ``clock_buffers``
     - ``BUFx4`` to ``BUFx16f``, LVT
     - LVT for the recovery, Clock trees
   * - ``gate_cluster_size``, ``sink_cluster_size``
     - 24, 24
     - a gate clone drives what a leaf buffer drives (the design review,
       case 13), Clock trees
   * - ``clock_max_skew``
     - 40 ps
     - the 80 ps cap less the 39 ps between the taps' trees in run 004 B,
       Clock trees
   * - ``clock_max_sink_slew``
     - 65 ps
     - about 45 ps at TT against sign-off's 60 ps, Clock trees
   * - ``side_gate_cell``
     - ``ICGx4_ASAP7_75t_L``
     - takes a leaf buffer's place and drives one bank, Clock trees
   * - ``port_buffer``
     - ``BUFx2_ASAP7_75t_R``
     - run 002, Placement and routing
   * - ``hold_margin``, ``routed_hold_margin``
     - 15 ps, 5 ps
     - run 002, Hold
   * - ``fill_cells``
     - decap and filler of each flavour
     - a gap takes the implant of the cells beside it, Placement and routing
   * - ``recovery_thresholds``
     - 150, 100, 70, 50, 35 ps
     - widest slack first, down to the margin plus one swap's cost,
       Leakage recovery
   * - ``recovery_setup_margin``
     - 20 ps
     - about 15 ps left at sign-off (run 004), Leakage recovery
