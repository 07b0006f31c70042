Interface
=========

This is what a user of ``cooktown_frac`` (``LANES = 1``) or
``cooktown_frac_dual`` (``LANES = 2``) sees at its ports and in its register
ring. The two levels differ only in their shot ports, as stated below. The
record and shot formats and the ordering rules are those of the
specification. The ring's chain map is given below (Register ring).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - south, SW corner
     - core clock, 941 ps in ``func``
   * - ``clk_ring``
     - in
     - 1
     -
     - south, SW corner
     - ring clock, 8 ns in ``func``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south, SW corner
     - core reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - south, SW corner
     - ring reset, active low
   * - ``s_fig_tdata``
     - in
     - 128
     - ``clk_core``
     - west
     - record
   * - ``s_fig_tuser``
     - in
     - 2
     - ``clk_core``
     - west
     - record kind
   * - ``s_fig_tlast``
     - in
     - 1
     - ``clk_core``
     - west
     - end of stripe
   * - ``s_fig_tvalid``
     - in
     - 1
     - ``clk_core``
     - west
     - record valid
   * - ``s_fig_tready``
     - out
     - 1
     - ``clk_core``
     - west
     - record taken (registered)
   * - ``m_shot0_data``
     - out
     - 96
     - ``clk_core``
     - east, upper half at two lanes
     - corrected shot (registered), even entries at two lanes
   * - ``m_shot0_valid``
     - out
     - 1
     - ``clk_core``
     - east, upper half at two lanes
     - shot valid (registered)
   * - ``m_shot0_ready``
     - in
     - 1
     - ``clk_core``
     - east, upper half at two lanes
     - playback buffer ready (enters registers only)
   * - ``m_shot1_data``
     - out
     - 96
     - ``clk_core``
     - east, lower half
     - two-lane level only: corrected shot (registered), odd entries
   * - ``m_shot1_valid``
     - out
     - 1
     - ``clk_core``
     - east, lower half
     - two-lane level only: shot valid (registered)
   * - ``m_shot1_ready``
     - in
     - 1
     - ``clk_core``
     - east, lower half
     - two-lane level only: playback buffer ready (enters registers only)
   * - ``ring_di``
     - in
     - 1
     - ``clk_ring``
     - north
     - chain input
   * - ``ring_shift``
     - in
     - 1
     - ``clk_ring``
     - north
     - shift enable
   * - ``ring_update``
     - in
     - 1
     - ``clk_ring``
     - north
     - request: copy write fields into the core
   * - ``ring_capture``
     - in
     - 1
     - ``clk_ring``
     - north
     - request: snapshot status into the chain
   * - ``ring_do``
     - out
     - 1
     - ``clk_ring``
     - north
     - chain output (chain bit 959)
   * - ``scan_in``
     - in
     - 8
     - both, ``shift``
     - south
     - scan chain inputs
   * - ``scan_en``
     - in
     - 1
     - both, ``shift``
     - south
     - scan enable, 0 in ``func``
   * - ``scan_out``
     - out
     - 8
     - both, ``shift``
     - south
     - scan chain outputs

Port budgets count from the mean clock arrival at the registers: 380 ps
outside on the figure stream, 470 ps on the shot lanes and 3.6 ns on the
ring, both ways. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs see
4 fF.

Figure stream
-------------

The stream takes one record per cycle. ``s_fig_tready`` is registered, falls
at once when ``rst_core_n`` falls, and falls when the two-entry input buffer
is full, which happens behind a full
figure buffer, a waiting header (its slot still live, two unfinished
subfields, or a coefficient read in that cycle) or a split triangle further
down. A record waits, unchanged, while ``tvalid`` is
high and ``tready`` is low, as AXI4-Stream requires.

Order of shots
~~~~~~~~~~~~~~

For a decompressor that sends each subfield's trapezoids by band and, within a
band, west to east, with at most 128 figures of a subfield live at once, every
subfield comes out in exact serpentine order: bands from south to north, even
bands west to east and odd bands east to west. In single bands the rows of
every slice go from bottom to top. In double bands the slices sent in a band
alternate, the first of each band in each sweep bottom to top, the next top to
bottom, and so on. Within a band, slices are ordered by their left edge at
their own bottom, clipped to the window. A trapezoid of a band that has
already been released (a later band was presented) waits for the next sweep,
and each extra sweep is counted in ``extra_sweeps``. The order is then still
fixed by the record sequence. When more than 128 figures of a subfield are
live at once, the buffer-full rule releases the whole subfield, and which
sweep a later figure of that subfield joins depends on timing: every shot is
still written exactly once and each sweep takes its bands in order, but the
order between sweeps is free.

Band-height change
~~~~~~~~~~~~~~~~~~

A subfield is written in the band height that the core holds when the intake
accepts its header pair, and keeps it to its end (the specification, Band
height). After an update that changes ``double_bands``, the subfields already
opened drain in their own band height, and the next subfield's shots come in
the bands and row order of the new one. Its figures may also be cut into
other shots, since a slice then spans the new band height. Its first shot
takes the main-deflector settle as usual, and no subfield mixes the two band
heights. Which subfield is the first to change is given in Where requests
meet.

Shot lanes
----------

At one lane ``m_shot0_`` carries every entry of each queue side in entry
order. At two lanes ``m_shot0_`` carries entries ``2k`` and ``m_shot1_``
entries ``2k + 1`` of row ``k``. A shot is taken on a rising edge of
``clk_core`` with valid and ready high. Valid never depends on ready in the
same cycle, and data is stable while valid is high and ready is low. The
latency from the queue read to the port is 12 cycles with ready high (the
playback buffers allow 14). A full side, 256 shots at one lane and 512 at
two, leaves in 256 cycles, and consecutive sides leave without an idle cycle
when the front end keeps up. At two lanes it keeps up only when each 512-shot
subfield comes in at most 256 records and at most 256 slices. One-shot
records run at no more than 500 shots per port per 1,000 cycles, and tall
lines one shot wide at 500 per port in single bands and 1,000 per port in
double bands (the specification, Throughput at two lanes).

Two shot ports
~~~~~~~~~~~~~~

At two lanes shot ``n`` of a subfield, counted from 0, leaves on
``m_shot0_`` when ``n`` is even and on ``m_shot1_`` when it is odd, and each
port keeps that order. ``first`` is always on ``m_shot0_``. ``last`` is on
``m_shot0_`` when the subfield's last side holds an odd count and on
``m_shot1_`` when it holds an even count, and ``tag`` is on every shot of both
ports. When the count is odd, ``m_shot1_`` gets no shot in the subfield's
last row, and the next subfield's first shot follows on ``m_shot0_`` in the
next row.

The ports are not tied to each other cycle by cycle. Each port's ready enters
only its own output and skid registers, and the pipeline behind both ports
stops when either skid register is full. A port whose ready is low keeps
offering its shot. A port whose ready is high while the other stalls the
pipeline is offered what it already holds, the shot in its output register
and then the one in its skid register, and then sees valid low until the
stall ends in the cycle after the other port takes its held shot. One port
can therefore be up to two rows ahead of the other in what it has taken.

A receiver that needs the shots of both ports in one order takes them
alternately, starting each subfield on ``m_shot0_``. A subfield ends with the
shot that carries ``last``, so after a ``last`` on ``m_shot0_`` the next shot
is taken from ``m_shot0_`` again. The two shots of a row carry the same
``tag``.

A core reset restarts both ports. Both valids fall as ``rst_core_n`` falls,
and the shots still in the block are lost, so the subfield that the reset cut
stays incomplete at the receiver. The first shot offered after the reset is on
``m_shot0_``, entry 0 of the next subfield with ``first`` set, and the shot
that ``m_shot1_`` offers in the same row is that subfield's entry 1.
``tag`` cannot mark the cut, since the header count restarts at slot 0 after
the reset. A receiver that takes the ports alternately therefore restarts its
alternation on ``m_shot0_`` with the block's core reset, drops what it holds
of the cut subfield, and waits for the shot with ``first`` on ``m_shot0_``.
It must not go on waiting on ``m_shot1_``, where it would take entry 1 of the
new subfield as the next shot of the old one.

Register ring
-------------

The chain holds 960 bits and is shifted and requested as the specification
describes (Register ring). An update copies the write fields into the core,
and a capture loads the status field.

.. list-table:: Chain map
   :header-rows: 1
   :widths: 14 40 10 36

   * - Bits
     - Field
     - Access
     - Value
   * - 383:0
     - settle table, entry ``i`` at ``12 i + 11 : 12 i``
     - write
     - ns, 32 step classes
   * - 767:384
     - exposure table, entry ``i`` at ``384 + 12 i + 11 : 384 + 12 i``
     - write
     - ns, 32 dose classes
   * - 863:768
     - main-deflector settle table, entry ``i`` at ``768 + 12 i + 11 :
       768 + 12 i``
     - write
     - ns, 8 main classes
   * - 875:864
     - ``limit_w``
     - write
     - 1 to 4,000, clamped
   * - 887:876
     - ``limit_h``
     - write
     - 1 to 4,000, clamped
   * - 888
     - ``double_bands``
     - write
     - 0 single bands (4,000 units, 16 bands), 1 double bands (8,000
       units, 8 bands)
   * - 904:889
     - ``record_errors``
     - status
     - count
   * - 920:905
     - ``dropped_records``
     - status
     - count
   * - 936:921
     - ``extra_sweeps``
     - status
     - count
   * - 952:937
     - ``subfields_done``
     - status
     - count
   * - 953
     - ``limit_clamped``
     - status
     - flag
   * - 954
     - ``shift_refused``
     - status
     - flag
   * - 959:955
     - zero
     - status
     -

The core's copies of the limits and of ``double_bands`` are reset by a core
reset (Resets), and the chain and the tables have no reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Coefficient memory, drain read against intake write
     - The drain's read wins. The coefficient record that completes a header
       waits with ``tready`` low and is written in the next free cycle.
   * - Side hand-over
     - The binner writes a side only from the cycle after the drain's last
       read of it. The drain starts a closed side in the cycle after its
       last write, once the other side has drained and the side's set is in
       the lanes.
   * - Ring update during traffic
     - The tables change in one core cycle. A shot in flight takes either
       the old or the new settle, main and exposure tables, and a slice
       either the old or the new limits. Along each lane the switch happens
       once, and the boundary is free. At two lanes both shots of a row take
       the same tables.
   * - Ring update that changes the band height during traffic
     - Every subfield whose header pair the intake accepted before the copy
       keeps its band height to its end, both the open one and the one being
       sliced. A header pair whose coefficient record is first presented at
       ``s_fig`` after the update has completed takes the new band height.
       A pair whose coefficient record is presented earlier can wait at the
       intake (its slot still live, two unfinished subfields, a coefficient
       read) while the update is carried out, and takes either.
       A ring reset changes no band height.
   * - Ring capture during traffic
     - The status is snapshot in one core cycle. Which records that are in
       flight at that cycle are counted is free.
   * - Update or capture across a core reset
     - A request made while the core is in reset stays pending until the
       core leaves reset and completes within 12 ``clk_ring`` cycles after
       the third ``clk_core`` edge after ``rst_core_n`` rises. Until then a
       shift is refused and sets ``shift_refused``, and a rising edge of
       ``ring_update`` or ``ring_capture`` starts nothing.
       A capture request already high when the core leaves reset is
       acknowledged without a snapshot, and the core snapshots only for a
       request that it has seen low and then high. Such a capture loads the
       cleared status (zero counts, ``limit_clamped`` clear), and a capture
       that meets a core reset loads either that or a snapshot taken before
       the reset, never a mix. The holding register never changes while the
       synchronized acknowledge is high. An update request already high is
       carried out, which copies the same chain again, so an update
       requested during a core reset takes effect, limits and band height
       included, as the core leaves reset. Otherwise the core reset returns
       the shot limits to 4,000 and the band height to single bands, and the
       master writes them again.
   * - Update and capture started on one ring edge
     - Both requests start and both are carried out. Their synchronizers may
       resolve a core cycle apart, so whether a snapshot taken in traffic
       shows ``limit_clamped`` from that update is free. Across a core reset
       the capture follows the row above and loads the cleared status.
   * - Update or capture across a ring reset
     - The ring side's request falls and the core drops its acknowledge. An
       update or capture that the core had taken stays done. A capture whose
       acknowledge had not reached the ring side loads nothing.
   * - Shift while a request is pending
     - Ignored, and ``shift_refused`` is set until the next ring reset.
   * - Stall on one lane or both
     - The pipeline stops when the lane's skid register is full. No shot is
       lost or repeated, and the order is kept. At two lanes both lanes stop
       together on the same edge, and lanes that are ready in alternate
       cycles still make progress.
   * - Ready low on one port, high on the other, at two lanes
     - The port with ready low keeps offering its shot. The other is offered
       the shots in its output and skid registers, then holds valid low
       until the stall ends. Neither valid waits on the other port's ready
       in the same cycle. The timing between the ports is free within two
       rows.
   * - Over-full subfield
     - It continues in the other side with the same slot and set, without a
       main-deflector settle. ``first`` marks only its first shot and
       ``last`` only its last.
   * - Empty subfield
     - No shot. Its set is retired and counted in ``subfields_done``. The
       next main-deflector settle counts from the last subfield that wrote a
       shot.
   * - Records before the first header after a core reset, or after
       ``tlast``
     - Trapezoid records are dropped and counted in ``dropped_records``.
       Coefficient records not after a header and reserved records are
       counted in ``record_errors``.
   * - First cycle after a core reset ends
     - ``s_fig_tready`` and every shot valid stay low until the third rising
       edge of ``clk_core`` after ``rst_core_n`` rises, and the first record
       can be taken on the fourth. A record presented earlier, also one
       presented as ``rst_core_n`` falls, waits and is then handled as
       above.
   * - First cycle after a ring reset ends
     - Ring inputs are ignored at the first two rising edges of ``clk_ring``
       after ``rst_ring_n`` rises. A shift is taken from the third, which
       also samples each request input, so a request starts on the fourth
       edge at the earliest. A request input held high across the
       reset starts nothing. Only a rising edge sampled after that, with the
       core's acknowledge low, starts a request.

Resets
------

A core reset alone leaves the ring running and its chain intact. The tables
and limits in the core keep their values, except the shot limits, which return
to 4,000, and the band height, which returns to single bands. At two lanes
both shot valids fall together as ``rst_core_n`` falls, the shots in flight on
both lanes are lost, and the first shot after the reset leaves on ``m_shot0_``
with ``first`` set, so a receiver restarts its alternation there (Two shot
ports). A ring reset alone leaves the core running, and traffic continues
unaffected on every shot port.
