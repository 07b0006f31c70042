Cooktown-FRAC specification
===========================

Cooktown-FRAC is the variable-shaped-beam shot fracturer and deflection
sequencer of the e-beam mask writer's data-path chip. It takes figure records
from the pattern decompressor, cuts each trapezoid into shots that the beam can
expose, orders the shots of each 32 um subfield in serpentine row bands,
corrects each shot's position for the subfield's deflection distortion and
hands ``LANES`` corrected shots per cycle to the column playback buffers. The
chip holds four instances. The block is hardened flat on ASAP7 at 941 ps
(1.0625 GHz) at SS, 0.63 V, 100 C, with hold met at FF, as two levels built
from the same units: ``cooktown_frac`` at ``LANES = 1`` and
``cooktown_frac_dual`` at ``LANES = 2``.

``LANES`` is the sizing parameter (1 to 3). The first synthesis counted
68,200 cells at ``LANES = 2``, 36% over the planned 50,000, so
``cooktown_frac`` uses ``LANES = 1``, the value nearest the plan. Once its
paths were cut for 941 ps it placed 63,300 cells, and since no value of
``LANES`` comes within 15% of the plan, the planned size is 63,000 placed
cells.

``cooktown_frac`` builds ``LANES = 1`` and connects lane 0 alone, with its one
shot port (``m_shot0_``) and five SRAM macros. ``cooktown_frac_dual`` builds
the planned configuration, ``LANES = 2``, with two shot ports and seven SRAM
macros (Two-lane level). The rules below are written for any ``LANES``.
``cooktown_frac`` also elaborates at 2 and 3 as a check of the parameter.
The fracturer, binner, queue (2 x ``LANES`` banks), drain, lanes, settle
scheduler and output unit are then built at that width, but the lanes past
the first end at the output unit with their ready tied high and their data
and valid left unconnected, so their shots reach no port.

The floorplan, clock trees, power grid, scan chains and timing budgets of
both levels are given in the `Cooktown-FRAC physical plan <plan.rst>`_.

Units and terms
---------------

All coordinates are integers on the 0.5 nm grid ("units"). A subfield is
64,000 units square. Its window is ``[X0, X0 + 64000) x [Y0, Y0 + 64000)``
with ``X0 = 64000 * IX`` and ``Y0 = 64000 * IY``, where ``IX`` and ``IY``
are the 8-bit subfield indices of its header. The maximum shot is 4,000
units on a side.

The window is written in ``N`` row bands of height ``H``, set for each
subfield by the ring's ``double_bands`` field (Band height): single bands,
``H = 4000`` and ``N = 16``, or double bands, ``H = 8000`` and ``N = 8``.
Band ``b`` covers ``[Y0 + H b, Y0 + H (b + 1))``. Even bands are written
west to east and odd bands east to west.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Intake
     - ``cf_intake``
     - AXI4-Stream slave, record checks, window test, band and key of each
       trapezoid, header and coefficient pairing, coefficient set
       bookkeeping
   * - Band sequencer
     - ``cf_band``
     - figure buffer, band lists, sweeps, slices clipped in y
   * - Fracturer
     - ``cf_fracture``
     - rows, rectangles and triangles, x clipping, ``LANES`` shots per cycle
   * - Binner
     - ``cf_binner``
     - split of window-crossing triangles, local coordinates, queue fill,
       side close, empty-subfield retire
   * - Queue
     - ``cf_queue``
     - sides A and B of ``LANES`` banks each, one clock gate per side
   * - Drain
     - ``cf_drain``
     - side sequencing, queue reads, coefficient memory, prefetch and
       broadcast
   * - Correction lane
     - ``cf_lane``
     - bilinear correction, rounding, saturation, one clock gate per lane,
       open for a shot or a set load
   * - Settle scheduler
     - ``cf_settle``
     - step class, settle, main-deflector settle, exposure time
   * - Output
     - ``cf_out``
     - merge, skid buffers, east-edge output registers, registered ready
   * - Register ring
     - ``cf_ring``
     - shift chain on ``clk_ring``, update and capture handshakes, tables,
       limits and status

SRAMs, clock gates and synchronizers sit behind ``cf_sram_1r1w_128x64``
(fakeregfile_128x64), ``cf_sram_1rw_256x64`` (fakeram_256x64),
``cf_sram_1rw_64x256`` (fakeram7_64x256), ``cf_clock_gate``
(ICGx1_ASAP7_75t_R), ``cf_sync`` (two-flop synchronizer) and
``cf_reset_sync`` (reset synchronizer).

Figure stream
-------------

The stream is AXI4-Stream on ``clk_core``: ``s_fig_tdata[127:0]``,
``s_fig_tuser[1:0]`` (record kind), ``s_fig_tlast``, ``s_fig_tvalid`` and
``s_fig_tready``. One record is taken in each cycle with ``tvalid`` and
``tready`` high.

.. list-table:: Record kinds (``s_fig_tuser``)
   :header-rows: 1

   * - Code
     - Record
   * - 0
     - trapezoid
   * - 1
     - subfield header
   * - 2
     - coefficient record
   * - 3
     - reserved: a record error, counted and dropped

.. list-table:: Trapezoid record
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``y_bottom``
     - bottom edge y, unsigned
   * - 47:24
     - ``y_top``
     - top edge y, unsigned
   * - 71:48
     - ``x_left``
     - x of the bottom-left corner, unsigned
   * - 95:72
     - ``x_right``
     - x of the bottom-right corner, unsigned
   * - 97:96
     - ``side_left``
     - left side code
   * - 99:98
     - ``side_right``
     - right side code
   * - 104:100
     - ``dose``
     - dose class
   * - 127:105
     - reserved
     - ignored

A side code gives the slope ``s`` of that side: 0 vertical (``s = 0``),
1 leaning east going up (``s = +1``), 2 leaning west going up (``s = -1``),
and 3 invalid. With ``h = y_top - y_bottom``, the left edge at height ``y``
is ``xl(y) = x_left + s_left (y - y_bottom)`` and the right edge is
``xr(y) = x_right + s_right (y - y_bottom)``. The top corners are
``xl(y_top)`` and ``xr(y_top)``.

A trapezoid is malformed, counted as a record error and dropped, when a side
code is 3, ``y_top <= y_bottom``, ``x_right < x_left``,
``xr(y_top) < xl(y_top)``, or both the bottom and the top width are zero.

.. list-table:: Subfield header record
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - ``IX``, subfield x index
   * - 15:8
     - ``IY``, subfield y index
   * - 127:16
     - reserved, ignored

.. list-table:: Coefficient record (signed 16-bit terms)
   :header-rows: 1

   * - Bits
     - Term
     - Scale
   * - 15:0
     - ``ax0``, x offset
     - 2^-2 code (2^-6 unit)
   * - 31:16
     - ``ax1``, x gain (times x)
     - 2^-20
   * - 47:32
     - ``ax2``, x rotation (times y)
     - 2^-20
   * - 63:48
     - ``ax3``, x keystone (times x y)
     - 2^-35 per unit
   * - 79:64
     - ``ay0``, y offset
     - 2^-2 code (2^-6 unit)
   * - 95:80
     - ``ay1``, y gain (times y)
     - 2^-20
   * - 111:96
     - ``ay2``, y rotation (times x)
     - 2^-20
   * - 127:112
     - ``ay3``, y keystone (times x y)
     - 2^-35 per unit

Record sequence rules
~~~~~~~~~~~~~~~~~~~~~

A header is a header record followed at once by a coefficient record. The
pair opens a subfield. The header record closes the subfield that is open
before it, when it is presented (see below), whether or not the pair
completes. If the record after a header record is not a coefficient record,
the header record is a record error and is dropped, and the next record is
handled as if no header had come. A coefficient record that does not follow
a header record is a record error.

``s_fig_tlast`` marks the end of a stripe. On a trapezoid or coefficient
record it closes the open subfield after that record has been handled. On a
header or reserved record it has no effect.

While no subfield is open (after a core reset, before the first header, and
after ``tlast``), trapezoid records are dropped and counted in
``dropped_records``. Malformed records are counted in ``record_errors``
instead, in every state.

A trapezoid whose bounding box does not meet the open window produces
nothing and is dropped without a count. The bounding box is
``[min(x_left, xl(y_top)), max(x_right, xr(y_top))) x [y_bottom, y_top)``.
The decompressor sends a figure in every subfield that it touches, so each
subfield writes only the part of a figure inside its window.

Coefficient sets
~~~~~~~~~~~~~~~~

The intake counts accepted headers from 0 after a core reset. A header's
slot is that count modulo 64. When the pair is accepted the intake writes one
256-bit word into the coefficient memory at the slot and sets the slot's
written flag. The word holds the coefficient record in bits 127:0, ``IX`` in
bits 135:128, ``IY`` in bits 143:136 and zeros above.

A set is live from its header until its subfield has drained, or, for a
subfield that wrote no shot, until the binner retires it. An empty subfield
can retire while an older one is still draining, so sets do not always
retire in order. The intake accepts a coefficient record that completes a
header only while the written flag of the header's slot is clear and the
coefficient memory is free in that cycle (the drain's read has priority);
otherwise the record waits. A retired slot's written flag is cleared.

The stream enters through a two-entry input buffer, and ``s_fig_tready`` is
low while that buffer is full or the core is in reset. It comes from a
register, masked by the synchronized core reset. The acceptance rules above
apply to the record at the buffer's head.

The output tag of a shot is bits 2:0 of its subfield's slot.

Band sequencer
--------------

The figure buffer holds 128 figures. Each figure lives in one slot of the
buffer from its arrival until its last slice inside the window has been
read. The buffer is two fakeregfile_128x64 macros, one for bits 63:0 and one
for bits 127:64 of the stored record. Links and keys are registers.

The sequencer keeps two subfield contexts: the oldest unfinished subfield,
which it is slicing, and the newest open subfield, which is taking figures.
They are the same subfield when only one is unfinished. A third header waits
at the intake until the oldest context is finished.

Band height
~~~~~~~~~~~

The band height of a subfield is set by the ring's ``double_bands`` field,
0 for single bands and 1 for double bands (Units and terms). An update
copies the field into the core together with the tables and limits (Update
and capture). The intake reads the core's copy in the cycle in which it
accepts the coefficient record of a header pair, and the subfield keeps that
band height until its end. The open item carries it to the sequencer, and
each of the two contexts holds its own, so the subfield being sliced and the
open one may differ. An update in mid-subfield therefore changes neither of
them and takes effect with the next header pair that the intake accepts. A
ring reset in mid-subfield changes nothing, and a core reset ends every
subfield and returns the core's copy to single bands.

Double bands exist for tall lines one shot wide, the commonest figures of a
line-and-space layer. In single bands such a line gives a one-shot slice in
every band, and since the sequencer gives one slice per cycle, it runs at one
shot per cycle, half of what two lanes drain. In a double band its slice
holds two rows at the reset limits, so the same slice rate gives two shots per
cycle (Throughput). Double bands halve the density of figures that keeps
exact order (Sweeps) and lengthen some deflection steps (Row order), so
contact and via layers keep single bands.

Band and key of a figure
~~~~~~~~~~~~~~~~~~~~~~~~

A figure's first band is ``f = 0`` if ``y_bottom <= Y0``, else
``floor((y_bottom - Y0) / H)``. The slice of a figure in band ``b``
starts at ``ys = max(y_bottom, Y0 + H b)``. Its key is
``clamp(xl(ys) - X0, -1, 64000)``, the slice's left edge at its bottom,
clipped to the window.

Lists
~~~~~

Each context has, for each band, an arrival list and a remainder list, and
one late list. The lists are built for 16 bands, and double bands use those
of bands 0 to 7. A figure is linked into the arrival list of its first band:
at the tail in even bands and at the head in odd bands. A figure whose slice
in band ``b < N - 1`` is not its top slice (``y_top > Y0 + H (b + 1)``) is
linked into the remainder list of band ``b + 1`` after that slice, with the
key of its next slice, before the first figure whose key it does not follow
in that band's direction (a key less than or equal to its own in an odd
band, greater than or equal in an even band), or at the tail. A remainder
list is therefore always in key order, and a band taken in key order puts
its continuing figures at the head, in reverse. A figure is freed after its
slice in band ``N - 1`` or its top slice, whichever comes first.

Release and presentation
~~~~~~~~~~~~~~~~~~~~~~~~

The open context has a release bound ``R`` (0 to ``N``). Bands below ``R``
are released and may be sliced. ``R`` is 0 when the subfield opens.

The intake sends the sequencer items in stream order: a close item for
each header record and after each record that carries ``tlast``, a figure
item for each trapezoid that passed the checks and the window test while a
subfield was open, and an open item for each accepted header pair. An item
is presented when it is at the head of the sequencer's input, before it is
accepted. The sequencer does not look at its input while it moves a late
list. Presenting a trapezoid of band ``f``
that passed the checks and the window test first decides whether it is late,
``f < R``, and then sets ``R = max(R, f)``. A late figure is appended to the
late list instead of a band list. Presenting a header record, or handling a
record that carries ``tlast``, closes the open subfield and sets ``R = N``.

Buffer full
~~~~~~~~~~~

A presented trapezoid that finds all 128 slots live waits. If the sequencer
has no released band left to slice in the open context (every band below
``R`` of the sweep has been sliced and the slicing context is the open one),
``R`` is set to ``N``, so that the waiting figure and later ones of the same
subfield become late. This rule is the only way out of a full buffer. It
fires only when more than 128 figures of one subfield are live at once.

Sweeps
~~~~~~

The sequencer slices a subfield in sweeps. A sweep visits bands 0 to ``N - 1``
in order. At band ``b`` it waits until ``b < R`` and then detaches the band's
arrival and remainder lists (both lists of the band are empty afterwards, and
a figure that arrives later joins them for the next sweep) and merges them.

The merge takes the head of each list. In an even band it takes the
remainder head if its key is less than or equal to the arrival head's key,
else the arrival head. In an odd band it takes the remainder head if its key
is greater than or equal to the arrival head's key, else the arrival head.
When one list is empty it takes the other. Each taken figure gives one slice.
When both lists of a band hold figures in the order of their keys, the band
comes out in key order. Since a remainder list is always in key order, that
holds whenever the band's arrival list is in key order, also where two
figures change key order across the band line below (figure A with both
sides leaning east from ``x = 0 .. 100`` at ``y = 0`` to ``y = 8000`` passes
figure B at ``x = 2000 .. 2500`` from ``y = 3000``, so in single bands band
1 takes A, key 4000, before B, key 2000). An arrival list out of key order
(figures presented out of key order within a band, or a moved late list)
gives the order of the head-only merge.

After band ``N - 1`` the sweep ends. If the subfield is closed and its late
list is empty, the subfield is finished: the sequencer sends an end token for
its slot and moves to the next context. When the sweep ends with the take of
the subfield's last slice, the end rides on that slice and the fracturer
delivers it with the slice's last shots, so it takes no cycle of its own.
Otherwise a new sweep starts and is counted in ``extra_sweeps``. The late list
is moved, in its order, into the band lists as arrivals (tail in even bands,
head in odd bands), ``R`` becomes the largest first band among them (0 if
none), and ``R = N`` if the subfield is closed.

For a decompressor that sends each subfield's trapezoids by band and, within
a band, west to east, with at most 128 figures live at once, no figure is
late and no extra sweep is made. The order is then exactly serpentine. Any
other input is still written, each shot exactly once, in further sweeps, and each
sweep takes its bands in order. As long as the buffer-full rule does not
fire, the order follows from the record sequence alone by the rules above.
Once it fires in a subfield, which sweep a later figure of that subfield
joins depends on timing, and the order of that subfield's shots is free
apart from those two rules.

With input in band order the buffer-full rule can fire only on a figure of the
band that is being filled, because the first figure of the next band releases
that band when it is presented, even while it waits for a slot, and a figure
that waits while a released band is being sliced is taken as that band's
slices free their slots. The 128-record buffer therefore keeps exact order
while no band holds more than 128 figures, its arrivals and the figures
continuing into it together. That is 128 figures per 4,000 units of height in
single bands and per 8,000 units in double bands, half the density per unit of
height. A contact array at a 1 um pitch (2,000 units) puts 64 contacts in a
single band and 128 in a double band, exactly at the bound, so an array with
more contacts per double band makes further sweeps.

Slices
~~~~~~

A slice whose x extent, ``[min, max)`` of its four corners' x, misses
``[0, 64000)`` is not sent, although its figure is linked and freed as
usual. This saves the fracturer's cycles and changes no shot.

The slice of a figure in band ``b`` covers
``[ys, ye) = [max(y_bottom, Y0 + H b), min(y_top, Y0 + H (b + 1)))``.
The sequencer sends the fracturer the slice's bottom ``ys - Y0``, its height
``ye - ys`` (1 to ``H``, so up to 8,000), the left and right edges at ``ys``
relative to ``X0`` (``xl(ys) - X0`` and ``xr(ys) - X0``, exact signed
values), both side codes, the dose, the band's direction, the row order and
the slot.

Row order
~~~~~~~~~

In single bands every slice is ascending, with its rows from bottom to top
(Rows). In double bands the sent slices of a band alternate their row order:
the first slice that the sequencer sends in each band of each sweep is
ascending, the next one sent in that band descending, and so on. Only sent
slices count, so a slice whose x extent misses the window changes nothing, and
neither does an end token. The row order travels with the slice as a
``descending`` bit.

A line-and-space pattern of lines one shot wide at a pitch ``p`` then steps
alternately one row height up or down and ``p`` across. With rows bottom to
top in every slice, the step from one slice to the next would span a row
height as well, so no step would be shorter than a row height.

Fracturing
----------

The fracturer cuts each slice into rows, and each row into at most one left
triangle, rectangle pieces and at most one right triangle. The shot limits
``limit_w`` and ``limit_h`` (1 to 4,000, reset value 4,000) are sampled in
the cycle in which the fracturer takes the slice.

Rows
~~~~

The row height limit of a slice is ``limit_h`` if both sides are vertical.
Otherwise it is ``min(limit_h, limit_w)``, and if both sides have the same
nonzero slope (a 45-degree parallelogram) also at most the bottom width
``xr(y_bottom) - xl(y_bottom)``. A slice of height ``h`` under a row limit
``L`` holds ``ceil(h / L)`` rows, so a full double-band slice holds two at
the reset limits.

An ascending slice is cut from its bottom up, each row as tall as the limit,
and the last (top) row takes the rest. A descending slice is cut from its top
down in the same way, and the last (bottom) row takes the rest, so its first
row is ``[ys + h - L, ys + h)`` when ``h > L``. With ``limit_h`` at 3,000 a
full-height vertical line in double bands gives rows of 3,000, 3,000 and
2,000 units in cutting order, and with ``limit_h`` at 1 it gives 8,000
one-unit rows.

Shapes of a row
~~~~~~~~~~~~~~~

For a row ``[y, y + h)`` let ``a = xl(y)``, ``a' = xl(y + h)``,
``c = xr(y)`` and ``c' = xr(y + h)``. The rectangle is
``[max(a, a'), min(c, c'))``, and is absent when empty. The triangles have
legs of ``h``:

.. list-table::
   :header-rows: 1

   * - Side
     - Slope
     - Box in x
     - Right angle
   * - left
     - +1
     - ``[a, a + h)``
     - lower right
   * - left
     - -1
     - ``[a - h, a)``
     - upper right
   * - right
     - +1
     - ``[c, c + h)``
     - upper left
   * - right
     - -1
     - ``[c - h, c)``
     - lower left

Clipping in x
~~~~~~~~~~~~~

The rectangle is clipped to the window, ``[0, 64000)`` relative to ``X0``,
before it is cut, so no piece lies outside. The clipped rectangle is cut into
pieces of ``limit_w`` from the band's starting side (the west end in even
bands, the east end in odd bands), and the last piece takes the rest. A
triangle wholly outside the window is dropped. A triangle that crosses the
window's west or east edge is passed on whole, and the binner splits it.

Order
~~~~~

Rows go from bottom to top in an ascending slice and from top to bottom in
a descending one. Within a row, an even band gives the left
triangle, the pieces from west to east and the right triangle. An odd band
gives the right triangle, the pieces from east to west and the left
triangle. Slices come in the sequencer's order.

The fracturer delivers up to ``LANES`` shots per cycle, taken in this order
across rows and slices, but never shots of two subfields in one cycle. An
end token is delivered in the same cycle as the last shots of its subfield
when they are the last shots taken in that cycle, and takes no shot place.

Binner
------

Window split
~~~~~~~~~~~~

A triangle whose box ``[tx, tx + h)`` crosses a window edge ``E`` keeps the
part ``[p, q)`` inside the window, of width ``L = q - p``. When the kept part
holds the triangle's acute corner (the left part of a triangle whose right
angle is on the right, or the right part of one whose right angle is on the
left), it is one triangle of the same orientation with leg ``L``, aligned to
the box's bottom (lower right angle) or top (upper right angle). Otherwise it
is a rectangle ``[p, q)`` of height ``m = h - L`` at the bottom (lower right
angle) or top (upper right angle) of the box, written first, and a triangle
of the same orientation with leg ``L`` in the rest of the box.

Queued shot
~~~~~~~~~~~

Each shot is written to the queue as 64 bits, relative to the subfield
centre ``(X0 + 32000, Y0 + 32000)``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``x``
     - signed x of the box's lower-left corner
   * - 31:16
     - ``y``
     - signed y of the box's lower-left corner
   * - 43:32
     - ``width``
     - 1 to 4,000
   * - 55:44
     - ``height``
     - 1 to 4,000
   * - 58:56
     - ``shape``
     - see below
   * - 63:59
     - ``dose``
     - dose class

.. list-table:: Shape code
   :header-rows: 1

   * - Code
     - Shape
   * - 0
     - rectangle
   * - 4
     - right triangle, right angle lower left
   * - 5
     - right triangle, right angle lower right
   * - 6
     - right triangle, right angle upper left
   * - 7
     - right triangle, right angle upper right

Codes 1 to 3 are never produced. A triangle's legs are ``width`` and
``height``, which are equal.

Sides
~~~~~

A side holds ``256 * LANES`` entries. Entry ``e`` lies in bank
``e mod LANES`` at address ``floor(e / LANES)``. The binner fills a side in
entry order from 0. The first shot of a subfield goes to entry 0 of a free
side. When a shot arrives for a full side, the side closes as continued and
the shot goes to entry 0 of the other side once that side is free, with the
same slot and no main-deflector settle. An end token closes the side as the
subfield's last. A closed side records its entry count, slot, whether it
starts its subfield and whether it ends it.

An end token for a subfield that wrote no shot retires its set at once and
closes no side.

Drain and queue
---------------

The drain starts a closed side in the cycle after the side's last write,
provided the other side has drained and the side's coefficient set is in the
lanes. It reads row ``k`` (entries ``LANES k`` to ``LANES k + LANES - 1``)
in drain cycle ``k`` and sends entry ``LANES k + j`` to lane ``j``. Lanes
whose entry lies past the count get no shot in the last row. A full side
drains in 256 cycles. The drain moves from one side to the other without an
idle cycle, and a side is free for the binner in the cycle after its last
read. A side that the binner writes and closes in the cycle in which the
drain releases it stays busy until it has drained. The set of a subfield is retired in the cycle after the last read of
its last side.

Sides are filled and drained alternately, side A first after a reset. The
drain starts the older closed side when it is idle or reading the last row of
the other side, and the side's set is in the lanes (or the side continues the
subfield already in the lanes). The drain fetches the set of the slot after
the subfield that it started last, as soon as that slot's written flag is
set and the lanes' next-set register is free, whether or not a side is
draining. A side that closes with another slot, after empty subfields, has
its set fetched when it closes, which delays its start by a few cycles. A
fetched set is used only while its slot's written flag stays set. The
lanes and the settle scheduler hold the current and the next set and select
one with a bit carried in each row, which acts as a swap with the first row
of a side that starts a subfield. The read has priority over the intake's write on the
memory's single port. The set travels through two register stages to every
lane and to the settle scheduler. Each lane swaps to the new set with the
first row of a side that starts a subfield.

Every lane loads every set. A set load is held until an edge without a
stall, and it opens every lane's clock gate for that edge whether or not the
lane holds a shot, so a lane that has had no shot for several subfields (lane
1 after a run of one-shot subfields at two lanes) still holds the right set
when its next shot arrives. Otherwise a lane's gate is open while the lane
takes or holds a shot and the pipeline is not stalled.

Correction
----------

Each lane corrects one shot per cycle. For a shot at local ``(x, y)`` (the
queued shot's corner) the exact sums, in units of 2^-32 of a code, are::

    SX = x 2^36 + ax0 2^30 + ax1 x 2^16 + ax2 y 2^16 + ax3 x y 2
    SY = y 2^36 + ay0 2^30 + ay1 y 2^16 + ay2 x 2^16 + ay3 x y 2

A deflection code is therefore 1/16 unit, and a shot near the window edge
with a large gain or offset saturates. Each sum is rounded once to an
integer code, half to even (``q = floor(S / 2^32)``,
``r = S - q 2^32``; ``q + 1`` if ``r > 2^31``, or ``r = 2^31`` and ``q`` is
odd), and saturated to the signed 20-bit range ``[-524288, 524287]``.

Settle scheduler
----------------

The settle scheduler takes the shots in entry order over all lanes. The step
of a shot is ``max(|x - x_prev|, |y - y_prev|)`` in local units, against the
previous shot in drain order, of any subfield. Its class is the step itself
when the step is 0 or 1, and otherwise ``2 p + d``, where ``p`` is the
position of the step's leading one and ``d`` is the bit below it (0 to 31).
The first shot after a core reset has class 31.

The first shot of a subfield (entry 0 of a side that starts a subfield) also
takes a main-deflector settle. Its class comes from
``d = max(|IX - IX_prev|, |IY - IY_prev|)`` against the last subfield that
wrote a shot: 0 for ``d = 0``, else ``min(7, 1 + floor(log2 d))``.
The first subfield after a core reset takes class 7.

    settle = min(4095, settle_table[class] + main_table[main class])

where the main term is 0 for every other shot, and
``exposure = exposure_table[dose]``.

Output
------

Each lane ``j`` has its own port ``m_shotJ_data[95:0]``, ``m_shotJ_valid``
and ``m_shotJ_ready``. A shot is taken on a rising edge of ``clk_core`` with
valid and ready high. Valid never depends on ready in the same cycle, and
data is stable while valid is high and ready is low.

.. list-table:: Output shot
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - ``x_code``
     - corrected x, signed deflection code
   * - 39:20
     - ``y_code``
     - corrected y, signed deflection code
   * - 51:40
     - ``width``
     - units
   * - 63:52
     - ``height``
     - units
   * - 66:64
     - ``shape``
     - shape code
   * - 78:67
     - ``settle``
     - settle time, ns
   * - 90:79
     - ``exposure``
     - exposure time, ns
   * - 91
     - ``first``
     - first shot of the subfield
   * - 92
     - ``last``
     - last shot of the subfield
   * - 95:93
     - ``tag``
     - bits 2:0 of the subfield's slot

Stalls and latency
------------------

Each lane's ready enters only registers at the east edge: the output
register and one skid register, which together form the lane's two-entry
skid buffer. Each lane raises a stall request when its skid register is
full, not from ready alone, so lanes that are ready in alternate cycles
still make progress. The registered stall of any lane drops the chip enable of the
draining side's banks and closes the drain and lane clock gates on the same
edge. The drain copies the row being read into a hold register at the first
stalled edge, and the stalled row goes on from that register when the stall
ends, never from the bank's output. The binner may write a released side in
the cycle after a stall begins, and the kit's model of the queue SRAM makes
the read output unknown after any clock edge with the chip enable low, so the
bank's output cannot be trusted once the read edge has passed. For the same
reason the coefficient set is taken from the memory into the drain's set
register at the edge after its read, stall or not, and is broadcast from that
register. The skid buffer takes the shots already past the stall register.
The lanes advance together, so a lane that cannot pass its shots on stops the
others within three cycles, and no shot is lost or repeated.

The queue-read-to-output latency, from the edge at which a bank samples the
read address to the edge at which the shot is valid at its port with ready
high, is 12 cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - bank read register, on the drain clock gate
   * - 2
     - transport to the lanes and the settle scheduler
   * - 3 to 10
     - lane: operands (3), partial products of 16 by 5 bits (4), gain and
       rotation products and ``x y`` (5), keystone partial products (6),
       keystone products (7), exact sums (8), rounding (9), saturated codes
       (10); in parallel the settle scheduler measures steps and looks up
       its tables in stage 9 and adds them in stage 10
   * - 11
     - merge with settle and exposure
   * - 12
     - output register at the east edge

Throughput
----------

The drain reads ``LANES`` shots per cycle, and the binner writes up to
``LANES`` per cycle into the free side, so the output runs without an idle
cycle only when the front end fills each side in no more cycles than the other
side takes to drain. The intake takes one record and the band sequencer gives
one slice per cycle. The fracturer's row cutter cuts up to ``LANES`` rows per
cycle, the next rows of the current slice and, where that slice has no rows
left, the first row of the next slice. It takes no more than that first row of a
slice in the cycle in which it reaches it, so at two lanes slices of two rows
go out at two rows per cycle, while slices of three rows (full-height lines
at a ``limit_h`` of 3,000 in double bands) take three rows per two cycles,
1,500 shots per 1,000 cycles for one-shot rows. The shot stage delivers up to ``LANES``
shots per cycle in the order of Fracturing, so a run of one-shot rows goes out
at ``LANES`` shots per cycle whatever the row limit. In either band height a
band that holds only continuing figures, or only arrivals, starts in the cycle
after the previous band's last take, whatever that band held, or, where that
band had fewer than six takes, no later than six cycles after its start. A
band that holds both starts two cycles later than a band of one kind would,
since its merge compares keys that the calculation stage is still settling.
A subfield change costs no cycle when the end rides on the last
slice. In a band that pushes a figure with a sloped left side, or takes an
arrival out of key order, each later continuing figure waits two cycles for
the previous push's key check, a push that is out of order costs ``2 n + 3``
cycles more while it passes ``n`` figures of the stack, and the next band
waits for the last check. The bound of six cycles after a short band is
later by the same cost, since the push's walk can hold the port on which the
next band's list heads are read, and they are then read again after it. A sloped slice usually gives two or more shots (a
triangle and a rectangle), which covers the wait, but one clipped at the
window edge can give a single shot.

At ``LANES = 1`` the front end therefore keeps up with one-shot slices of
upright figures in bands that hold only continuing figures or only arrivals,
where each band before a band of arrivals has six takes or more.
Full-height lines one shot wide run at 1,000 shots per 1,000 cycles in single
bands, one slice and one shot per cycle. In double bands each of their slices
gives two one-shot rows at the reset limits, the cutter takes one row per
cycle, and they run at 1,000 as well, with a spare sequencer cycle per slice.
One-shot records (contacts) run at no more than the intake's one record per
cycle, 1,000 shots per 1,000 cycles less the header pair of each subfield, in
either band height. Full-height one-shot lines with a one-shot arrival in
every band (the design review, V1) wait at every band start, and full-height
sloped lines clipped to one shot a slice (V2) wait for key checks. In single
bands the review's stimuli gave about 906 and 376 shots per 1,000 cycles. At a
larger ``LANES`` the front end needs each subfield's figures to average more
than ``LANES`` shots per record and per slice.

Rates by pattern
~~~~~~~~~~~~~~~~

The table gives the rate in shots per 1,000 cycles over all ports for each
pattern in each band height at each level, and the mean ``settle`` of the
output shots (ns). The ``tall`` rates and the intake's bound follow from the
rules above. The other figures were measured by the bench runs named in the
last column (the one-lane bench in the one-lane columns, the two-lane bench
in the others), each over its segment of a run with every ready high, at
commit ``508a86f``. Every segment made no extra sweep.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 12 12 28

   * - Pattern
     - One lane, single bands
     - One lane, double bands
     - Two lanes, single bands
     - Two lanes, double bands
     - Run and segments
   * - workload
     - 1,000
     - 1,000
     - 2,000
     - 2,000
     - ``workload``; ``patterns``, workload double
   * - ``tall``, full-height lines 1,000 units wide
     - 1,000
     - 1,000
     - 1,000
     - 2,000
     - ``tall``, tall single and tall double
   * - V1, one-shot lines with a one-shot arrival in every band
     - 895
     - 1,000
     - 944
     - 1,866
     - ``patterns``, V1 single and V1 double
   * - V2, sloped lines clipped to one shot a slice
     - 340
     - 688
     - 344
     - 720
     - ``patterns``, V2 single and V2 double
   * - two-shot rectangles, 16 to a single band
     - not run
     - not run
     - 1,984
     - 1,984
     - ``patterns``, two-shot single and two-shot double
   * - arrivals after mixed bands, either variant
     - 941
     - 941
     - 969
     - 969
     - ``front_end``, mixed ends arrival and mixed ends continuing, single
       and double
   * - one-row slice
     - not run
     - 1,000
     - not run
     - 1,995
     - ``front_end``, one-row double
   * - one-row slices in every band
     - not run
     - not run
     - not run
     - 1,866
     - ``front_end``, one-row all bands double
   * - one-shot records
     - at most 1,000
     - at most 1,000
     - at most 1,000
     - at most 1,000
     - the intake's one record per cycle
   * - contact array, 1,000 units square at a 2,000-unit pitch
     - 998
     - 941
     - 998
     - 941
     - ``patterns``, contacts single and contacts double
   * - mean settle per shot, ``tall`` (ns)
     - 648.1
     - 657.5
     - 592.2
     - 628.8
     - ``tall``, tall single and tall double
   * - mean settle per shot, workload (ns)
     - 626.2
     - 620.9
     - 590.3
     - 600.8
     - ``workload``; ``patterns``, workload double

A rate of 1,000 shots per 1,000 cycles per lane is reached by ``tall`` in
double bands at both levels, by ``tall`` in single bands at one lane, and by
the workload in both band heights. The bench holds ``tall`` to it wherever
it is reached. It holds the two-shot rectangles to 1,984 in both band
heights (512 shots in 258 records) and the contact array in single bands to
998 (1,024 shots in 1,026 records), the intake's rate, which the rules above
give for bands that hold only arrivals. Every figure of V1, the arrivals
after mixed bands and the one-row slices is held to the rate that the rules
give: one slice per cycle and two more cycles at each start of a band that
holds both kinds, and no fewer than ``ceil(shots / LANES)`` cycles. A
subfield of V1 at two lanes in double bands gives 504 shots in 256 slices
and 270 cycles (1,866), and one of the one-row slice 497 shots in 249
(1,995). The locked goals hold the workload in single bands, and the V2 and
contact array figures in double bands are measured without a bar.

V2 waits for its key checks in both band heights. That wait was not
removed, and its figures are listed. In double bands each band of the
contact array holds 128 contacts, the figure buffer's capacity. The next
band is then released only when the first contact of the band after it is
presented (Release and presentation), and that contact waits for the slot of
the last contact of the band being sliced. The release comes five cycles
after that band's last take and the next band's staging takes three more, so
every band starts eight cycles late, 1,024 shots in 1,088 cycles.
Double bands cost about 1.5% more settle per shot on ``tall`` at one lane
and 6% at two lanes, and change the workload's by less than 2%.

Each pattern runs over a row of subfields in one band height. Its rate counts
the shots of the subfields between the first and the last, over the cycles
from the first shot of the second subfield to the first shot of the last.
The records are offered at one per cycle, each subfield's trapezoids in band
order of its band height and west to east within a band. Positions are given
in units from the window's lower-left corner.

.. list-table:: Stimulus of each pattern
   :header-rows: 1
   :widths: 16 20 64

   * - Pattern
     - Subfields
     - Figures of each subfield
   * - workload
     - 12 in single bands, the first 4 of them in double bands
     - exactly ``256 x LANES`` shots: a line 200 units high across all twelve
       subfields, figures across each of the four window edges, and
       trapezoids of two and three shots within 13 of the 16 single bands
       (all but bands 5, 9 and 12)
   * - ``tall``
     - 10
     - ``16 x LANES`` full-height lines at a pitch of
       ``64000 / (16 x LANES)``, and ``32 x LANES`` at half that pitch in the
       fifth and tenth subfields, the first line 400 units from the west
       edge, each 1,000 units wide or half its pitch where that is less
   * - V1
     - 4
     - ``16 x LANES - 1`` full-height lines 1,000 units wide, line ``i``
       from ``x = 400 + i 64000 / (16 x LANES)``, and in every band ``b`` a
       500 by 1,000-unit rectangle whose bottom lies 1,500 units above the
       band's, centred in the gap east of line
       ``(4 b + 1) mod (16 x LANES - 1)``
   * - V2
     - 4
     - ``16 x LANES`` full-height trapezoids (``n = 0, 1, ...``) with a
       vertical right side at ``300 + n floor(3600 / (16 x LANES))`` and a
       left side that leans west from ``-(200 + 31 n)`` at the bottom edge,
       so that every row is clipped to one rectangle
   * - two-shot rectangles
     - 12, two lanes only
     - 256 rectangles 2,000 units tall, 16 in each single band from 1,000
       units above its bottom line, at an x pitch of 3,999 units from the
       west edge, each 4,001 to 4,007 units wide, so that a ``limit_w`` of
       4,000 cuts it into a piece and a remainder
   * - contact array
     - 3
     - 32 by 32 squares 1,000 units on a side, whose lower-left corners lie
       at ``500 + 2000 k`` (``k = 0`` to 31) in x and y, so that none crosses
       a band line
   * - arrivals after mixed bands
     - 12 in each band height, for each of two variants
     - ``16 x LANES`` places ``p`` at ``x = q / 4 + q p`` with
       ``q = 64000 / (16 x LANES)``, each figure ``q / 2`` wide. In every
       even band the places of one parity hold a rectangle from 3,000 units
       below the next band's lower line to 3,000 units above it, and the
       others a rectangle 1,000 units tall from 200 units above the band's
       lower line. In every odd band the places of the other parity hold a
       rectangle 400 units tall from 3,400 units above its lower line. The
       tall rectangles stand at odd ``p`` in the first variant, so that every
       odd band ends on an arrival, and at even ``p`` in the second, so that
       it ends on a continuing figure
   * - one-row slice
     - 8 in double bands
     - the lines of V1, and one 500 by 1,000-unit rectangle whose bottom lies
       1,500 units above the window's, centred in the gap east of line
       ``(4 n + 1) mod (16 x LANES - 1)`` in subfield ``n = 0, 1, ...``
   * - one-row slices in every band
     - 8 in double bands, two lanes only
     - as the one-row slice, with the rectangle in the same gap of every
       band, 1,500 units above the band's lower line

Register ring
-------------

The ring is a shift chain of 960 flops on ``clk_ring``. On a rising edge of
``clk_ring`` with ``ring_shift`` high, no request pending and the ring domain
out of reset, ``ring_di`` enters chain bit 0, every bit moves up by one, and
chain bit 959 drives ``ring_do``. A 960-bit word is therefore shifted in
from its bit 959 down to bit 0, and read out the same way. A shift while a
request is pending is ignored and sets the ``shift_refused`` flag.

The write fields, which are the settle, exposure and main-deflector settle
tables, ``limit_w``, ``limit_h`` and ``double_bands``, take bits 888:0 of the
chain, and the status field bits 959:889. The chain map is given in the
interface (Register ring).

Status counters count up from 0 after a core reset and stop at 65,535.
``subfields_done`` counts retired sets. ``limit_clamped`` is set by an update
that clamps a limit and cleared by a core reset. ``shift_refused`` is set by
a refused shift and cleared by a ring reset.

Update and capture
~~~~~~~~~~~~~~~~~~

A rising edge of ``ring_update`` or ``ring_capture`` sampled on ``clk_ring``
while no request is pending and the synchronized acknowledge is low starts
a request. Each request input is sampled into a flop that resets to 1, so a
level held high across a ring reset starts nothing, and only a rising edge
after the reset does. The ring side raises its
request flop. The core sees it through ``cf_sync``, acts, and raises its
acknowledge. The ring side sees the acknowledge through ``cf_sync`` and
drops the request, the core drops the acknowledge, and the request is no
longer pending once the ring side sees the acknowledge low. With both clocks
running and the core out of reset, a request completes within 12
``clk_ring`` cycles. A request made while the core is in reset stays pending
until the core leaves reset and completes within 12 ``clk_ring`` cycles after
the third ``clk_core`` edge after ``rst_core_n`` rises. The master must not
shift or start another request before then.

On an update the core copies the chain's write fields into its tables in one
cycle. A limit outside 1 to 4,000 is clamped into that range and sets
``limit_clamped``. The new tables apply to every shot whose table look-up
(stage 9), and every slice whose start, comes after the copy, so a shot in
flight during an update takes either the old or the new tables, and the tables
change once. The new band height applies to every subfield whose header pair
the intake accepts after the copy (Band height).

On a capture the core copies its status into a holding register and then
acknowledges. The ring side loads the chain's status field from the holding
register when it sees the acknowledge rise, and ``shift_refused`` from its
own flag. The holding register does not change while the acknowledge is
high.

After its own reset the core answers a capture request that is already high
with an acknowledge only, and takes a snapshot only for a capture request that
it has seen low and then high. The holding register counts as written only
after a snapshot taken since the last core reset. A flag that says so
(``status_held``) is set one core cycle before the acknowledge rises, is
cleared by a core reset, and crosses to the ring side through ``cf_sync``. The
ring side loads the status field from the holding register when the
synchronized flag is set, and the cleared status (zero counts and
``limit_clamped`` clear) when it is not. A capture that meets a core reset
therefore loads either a snapshot taken before the reset or the cleared
status, which is the status at the end of the reset. An update request that is
already high is carried out, since the chain cannot shift while the request is
pending and copying it again gives the same tables. An update written into the
chain and requested while the core is in reset is therefore applied as the
core leaves it, limits and band height included. A core reset returns the
limits to 4,000 and the band height to single bands, so the master writes them
again after a core reset. No mixed word is loaded when either side is reset.
Both request crossings use ``cf_sync``. The chain's fields and the holding
register are stable for the whole handshake, so they cross as qualified data.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
   * - ``clk_core``
     - clock
     - 941 ps (1.0625 GHz) in ``func`` at ``cooktown_frac`` and
       ``cooktown_frac_dual``, 800 ps (1.25 GHz) at the faster grade
       ``cooktown_frac_dual_1250`` (Speed grades); 5 ns in ``shift``
   * - ``clk_ring``
     - clock
     - 8 ns in ``func``, asynchronous to ``clk_core``, 5 ns in ``shift``
   * - ``rst_core_n``, ``rst_ring_n``
     - reset, active low
     - asserted asynchronously, released through ``cf_reset_sync`` in their
       own domain, then used as a synchronous reset

``clk_ring`` may stop in ``func`` between requests, while no request is
pending, and the core runs on. It must run to complete a request and for the
ring domain to leave reset.

Only control state is reset. Data registers, the tables and the chain have
no reset, and every consumer of a data register is qualified by reset
control state. The shot limits reset to 4,000 and the band height to single
bands.

A core reset empties the figure buffer, the lists, the queue and every
pipeline, clears all valids, sets the header count, live sets, written flags
and status to zero, and forgets the previous shot position and subfield. No
record is taken (``s_fig_tready`` low) and no shot is offered while the core
is in reset. ``s_fig_tready`` rises after the third rising edge of
``clk_core`` after ``rst_core_n`` rises, so the first record can be taken on
the fourth. ``s_fig_tready`` and every shot valid fall as soon as
``rst_core_n`` falls, so no record is taken at the first ``clk_core`` edge of
the reset. After it, records are dropped
until the next header, the first shot has step class 31 and the first
subfield main class 7.

A domain leaves reset on the third rising edge of its clock after its reset
input rises (two synchronizer flops, then the first edge that sees the
released reset). A ring reset clears the ring side's request, pending and
``shift_refused`` flags and leaves the chain. No shift or request is taken while the ring
domain is in reset. A reset of one domain alone leaves the other running.

``shift`` mode holds ``scan_en`` at 1 and runs both clocks in phase from the
tester. Scan ports ``scan_in[7:0]``, ``scan_en`` and ``scan_out[7:0]`` are
in the RTL, with ``scan_out`` driven low; the chains are stitched in the
layout. ``scan_en`` drives the test enable of every clock gate.

Unit interfaces
---------------

The internal interfaces are typed in ``cf_pkg``. Every valid/ready pair
transfers on an edge with both high.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Content
   * - ``cf_intake``
     - ``cf_band``
     - items in stream order: figure (record fields, first band, key), open
       (slot, ``IX``, ``IY``, band height), close; valid/ready
   * - ``cf_intake``
     - ``cf_drain``
     - coefficient write (slot, 256-bit word); valid/ready
   * - ``cf_band``
     - ``cf_fracture``
     - slices with their row order, the last of a subfield possibly carrying
       its end, and end tokens; valid/ready
   * - ``cf_fracture``
     - ``cf_binner``
     - bundles of up to ``LANES`` shots, an end flag and the slot;
       valid/ready
   * - ``cf_binner``
     - ``cf_queue``
     - one write port per bank: enable, side, address, data
   * - ``cf_binner``
     - ``cf_drain``
     - side close: side, count, slot, starts, ends; side free back
   * - ``cf_binner``, ``cf_drain``
     - ``cf_intake``
     - retire pulses with slot
   * - ``cf_drain``
     - ``cf_queue``
     - read: chip enable, side, address; read data per bank
   * - ``cf_drain``
     - ``cf_lane``, ``cf_settle``
     - one row per cycle: shots, valids, starts-subfield, first, last, tag;
       coefficient set broadcast
   * - ``cf_lane``, ``cf_settle``
     - ``cf_out``
     - corrected shots, settle and exposure, aligned at cycle 11
   * - ``cf_out``
     - ``cf_drain``, ``cf_lane``, ``cf_settle``
     - registered stall
   * - ``cf_ring``
     - ``cf_fracture``, ``cf_settle``
     - limits and tables (core domain)
   * - ``cf_ring``
     - ``cf_intake``
     - band height (core domain)
   * - units
     - ``cf_ring``
     - status counters

Two-lane level
--------------

``cooktown_frac_dual`` is the block at ``LANES = 2``, hardened flat as a
level of its own from the same units and built and signed off beside
``cooktown_frac``. Its ports are those of ``cooktown_frac`` with a second shot
port, ``m_shot1_data[95:0]``, ``m_shot1_valid`` and ``m_shot1_ready``, all
listed in the interface. It gives two corrected shots per cycle, sustained
while the front end keeps up (Throughput at two lanes), and a full side of
512 shots drains in 256 cycles. The queue-read-to-output latency stays at 12
cycles. ``cooktown_frac`` keeps its ports and its
behaviour.

.. list-table:: SRAM macros at two lanes
   :header-rows: 1

   * - Role
     - Instance
     - Macro
   * - figure buffer, bits 63:0
     - ``u_band.u_figbuf_lo.u_macro``
     - ``fakeregfile_128x64``
   * - figure buffer, bits 127:64
     - ``u_band.u_figbuf_hi.u_macro``
     - ``fakeregfile_128x64``
   * - queue bank 0, side A
     - ``u_queue.g_bank[0].u_side_a.u_macro``
     - ``fakeram_256x64``
   * - queue bank 0, side B
     - ``u_queue.g_bank[0].u_side_b.u_macro``
     - ``fakeram_256x64``
   * - queue bank 1, side A
     - ``u_queue.g_bank[1].u_side_a.u_macro``
     - ``fakeram_256x64``
   * - queue bank 1, side B
     - ``u_queue.g_bank[1].u_side_b.u_macro``
     - ``fakeram_256x64``
   * - coefficient memory
     - ``u_drain.u_coeff.u_macro``
     - ``fakeram7_64x256``

Entries and lanes
~~~~~~~~~~~~~~~~~

A side holds 512 entries, entry ``e`` in bank ``e mod 2`` at address
``floor(e / 2)``. Drain row ``k`` reads address ``k`` of both banks of the
side and sends entry ``2k`` to lane 0 and entry ``2k + 1`` to lane 1, so bank
0 feeds ``m_shot0_`` and bank 1 feeds ``m_shot1_``. A side continues a
subfield only after a full side of 512 entries, so shot ``n`` of a subfield,
counted from 0, leaves on lane ``n mod 2``: ``m_shot0_`` carries the even
shots of each subfield and ``m_shot1_`` the odd ones.

When the last side of a subfield holds an odd count, its last row gives lane 1
no shot. The next side starts in the next row with its entry 0 on lane 0, so
``m_shot0_`` then carries the last shot of one subfield and the first of the
next in consecutive rows, and the subfield costs one unused lane place.

.. list-table:: Flags at two lanes
   :header-rows: 1

   * - Flag
     - Lane that carries it
   * - ``first``
     - lane 0, since it marks entry 0 of a side that starts a subfield
   * - ``last``
     - lane 0 when the subfield's last side holds an odd count, lane 1 when
       it holds an even count
   * - ``tag``
     - both lanes, on every shot

Settle in entry order
~~~~~~~~~~~~~~~~~~~~~

The settle scheduler measures each step in entry order across the two lanes.
Lane 0's shot steps from the last shot of the row before, which is that row's
lane 1 shot, or its lane 0 shot where lane 1 had none. Lane 1's shot steps
from lane 0's shot of the same row. Step class 31 after a core reset and the
main-deflector settle belong to entry 0 of a side that starts a subfield, so
they always fall on lane 0. Both shots of a row look up their tables in the same cycle, so a ring
update changes the tables between two rows and never between the two shots of
one row.

Stalls at two lanes
~~~~~~~~~~~~~~~~~~~

A port whose ready is low keeps its shot in its output register. The next
shot that arrives for that lane goes into its skid register, and a full skid
register on either lane is the stall. The stall is formed from those two
registers alone and stops the drain, both lanes, the settle scheduler and the
merge stage on the same edge. Neither port's valid depends on either ready in
the same cycle. A port whose ready is low stalls nothing while no shot arrives
for it, as in the last row of an odd side, where lane 1 is idle.

While the other lane holds the stall, a port whose ready is high keeps
offering the shot in its output register until it is taken. If its skid
register holds a shot, that shot moves into the output register and is
offered in the next cycle. The port then holds its valid low until the stall
ends. The stall ends in the cycle after the stalling port takes the shot in
its output register, and the pipeline moves on at the end of that cycle.
One port can therefore have taken the shots of up to two rows more than the
other. Each port keeps entry order, and the timing between the two ports is
free within that bound.

Resets at two lanes
~~~~~~~~~~~~~~~~~~~

A core reset alone withdraws both shot valids as soon as ``rst_core_n``
falls. The shots in both lanes, in their output and skid registers and in the
queue are lost with the rest of the core's state, and the ring runs on. Both
valids stay low until the first shots of the first side after the reset reach
the ports. Its entry 0 leaves on ``m_shot0_`` with ``first`` set, step class
31 and main-deflector class 7, and its entry 1 on ``m_shot1_``, with its step
measured from entry 0. A ready on either port has no effect while its valid is
low. ``s_fig_tready`` rises after the third rising edge of ``clk_core`` after
``rst_core_n`` rises, so the first record can be taken on the fourth, as at
one lane.

Both ports therefore restart together. Whichever port a receiver was waiting
on, the first shot offered after the reset is on ``m_shot0_``, and it is
entry 0 of the next subfield with ``first`` set. The shot that ``m_shot1_``
offers in the same row is entry 1 of that subfield, not a shot of the
subfield that the reset cut. ``tag`` does not tell the two apart, since the
header count restarts at slot 0 after the reset. A receiver that takes the
two ports alternately restarts its alternation on ``m_shot0_`` with the core
reset (the interface, Two shot ports).

A ring reset alone leaves both shot ports running without a gap. The first
ring access after it follows the rules of Clocks, resets and modes.

Throughput at two lanes
~~~~~~~~~~~~~~~~~~~~~~~

Two shots per cycle sustained need each 512-shot subfield to come in at most
256 intake records, its header pair included, and in at most 256 slices,
since the intake takes one record and the band sequencer gives one slice per
cycle. That leaves at most 254 trapezoids, which must average more than two
shots each. At exactly two shots per trapezoid the 256 trapezoids and the
header pair take 258 cycles, 1,984 shots per 1,000 cycles or 992 per lane.

One-shot records (contacts) are held to the intake's one record per cycle,
so they run at no more than 1,000 shots per 1,000 cycles, 500 per lane, in
either band height. Tall lines one shot wide depend on the band height. In
single bands a line of 1,000 by 64,000 units is one record and 16 one-shot
slices, so a subfield of 32 such lines takes 512 slice cycles and runs at
1,000 shots per 1,000 cycles, 500 per lane. In double bands the same line
gives 8 slices of two one-shot rows, and the cutter takes both rows of a
slice in one cycle. Band 0 holds only arrivals and every later band only
continuing figures, so each band starts in the cycle after the previous
band's last take. The subfield's 512 shots then take 256 slice cycles from
34 records, and the lines run at 2,000 shots per 1,000 cycles, 1,000 per
lane. The rates of other patterns are given in Rates by pattern.

Speed grades
~~~~~~~~~~~~

The two-lane design comes in two speed grades with the same function, ports,
bench and outline: ``cooktown_frac_dual`` at 941 ps (1.0625 GHz) and
``cooktown_frac_dual_1250`` at 800 ps (1.25 GHz). The faster grade's top
module is also ``cooktown_frac_dual``; its hand-off views carry the level's
own name (the integration notes). Every rate of the design counts in cycles,
so each pattern keeps its shots per 1,000 cycles at both grades, and its rate
in shots per second grows with the clock, by 941 / 800, 17.6%. The table
converts the two-lane figures of Rates by pattern (bench runs at ``508a86f``)
at each grade's clock: M shots/s = shots per 1,000 cycles x the clock in GHz.
The sign-off bench check of the faster grade, every run at an 800 ps clock,
gave each of those figures unchanged in shots per 1,000 cycles (run 010 A).
The one-lane level runs at 941 ps only, where 1,000 shots per 1,000 cycles are
1,062.5 M shots/s.

.. list-table:: Two-lane rates at each grade, single and double bands
   :header-rows: 1
   :widths: 28 18 18 18

   * - Pattern
     - Shots per 1,000 cycles
     - M shots/s at 1.0625 GHz
     - M shots/s at 1.25 GHz
   * - workload
     - 2,000 and 2,000
     - 2,125 and 2,125
     - 2,500 and 2,500
   * - ``tall``, full-height lines 1,000 units wide
     - 1,000 and 2,000
     - 1,062.5 and 2,125
     - 1,250 and 2,500
   * - V1, one-shot lines with a one-shot arrival in every band
     - 944 and 1,866
     - 1,003 and 1,983
     - 1,180 and 2,333
   * - V2, sloped lines clipped to one shot a slice
     - 344 and 720
     - 366 and 765
     - 430 and 900
   * - one-shot records
     - at most 1,000 in either
     - at most 1,062.5
     - at most 1,250
   * - two-shot rectangles, 16 to a single band
     - 1,984 and 1,984
     - 2,108 and 2,108
     - 2,480 and 2,480
   * - contact array, 1,000 units square at a 2,000-unit pitch
     - 998 and 941
     - 1,060 and 1,000
     - 1,248 and 1,176
   * - arrivals after mixed bands
     - 969 and 969
     - 1,030 and 1,030
     - 1,211 and 1,211
   * - one-row slice, double bands
     - 1,995
     - 2,120
     - 2,494
   * - one-row slices in every band, double bands
     - 1,866
     - 1,983
     - 2,333

Sixteen deflection columns at 100 M shots/s each take 1,600 M shots/s, 1.51
shots per cycle at 941 ps and 1.28 at 800 ps. The workload, ``tall`` in
double bands and V1 in double bands reach it at both grades. One-shot
records do not: the intake takes one record per cycle, so contact and via
layers, and any pattern of one shot per record, run at no more than the
clock's rate, 1,062.5 M shots/s at 941 ps and 1,250 M at 800 ps, and the
1 um contact array at 1,248 and 1,176 M at 800 ps. Reaching 1,600 M at one
record per cycle would need a 625 ps clock. This shortfall is the intake's
bound, listed as such; the faster grade narrows it and does not close it.

Size
~~~~

The first synthesis of the two-lane level (at ``903b69d``) counted 84,642
standard cells and seven macros, and the synthesis after the band
sequencer's stall register (at ``5216f23``), which the trial placement of the
level used, 85,279. The one-lane block grew from 52,100 cells at its first
synthesis (run 001) to 64,800 once its paths were cut for 941 ps (run 004 B),
and run 001 put the second lane at about 16,100 cells, so 81,000 to 85,000
were expected. The size rule that set ``LANES = 1`` for ``cooktown_frac`` does
not apply to this level, which exists to build the planned configuration. Its
planned size is therefore its own synthesis, about 85,300 synthesized cells,
which the physical plan breaks down by unit and class.
