Run 001: first synthesis and placement at two lanes
===================================================

The whole RTL was synthesized at SS with LVT, RVT and SLVT cells and placed
on the designed floorplan at ``LANES = 2``, from the tree of commit
``3aedf64`` with the units as they stood then. This run decides ``LANES``.

Cell count
----------

.. list-table:: Synthesized cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Plan (cells)
   * - band sequencer
     - 21,984
     - 3,265
     - 5,500
   * - lane 0, lane 1
     - 9,365, 9,420
     - 2,838
     - 21,000
   * - fracturer
     - 8,364
     - 1,243
     - 6,000
   * - intake
     - 5,330
     - 780
     - 2,000
   * - register ring
     - 4,263
     - 867
     - 4,000
   * - settle scheduler
     - 2,740
     - 374
     - 3,500
   * - binner
     - 2,132
     - 303
     - 3,000
   * - drain, queue control
     - 1,739
     - 268
     - 4,000
   * - output
     - 1,454
     - 282
     - 1,500
   * - top and resets
     - 1,435
     - 88
     -
   * - total
     - 68,226
     - 10,308
     - 50,500

By class there are 41,249 logic cells, 15,312 flops, 11,658 buffers and five
clock gates, with 4,927 um2 of macros. The band sequencer is four times its
estimate: its 128 links and 17-bit keys, the band list heads of two contexts
and the 128-way read multiplexers of the merge loop are registers and
multiplexers, as the plan puts them, and the plan's estimate did not count
them.

Decision
--------

68,226 cells is 36% over the planned 50,000. A trial synthesis of the same
tree at ``LANES = 1`` gave 52,108 cells (4% over) and at ``LANES = 3`` about
80,500. By the plan's rule ``LANES`` moves to 1, the value nearest the plan.
The block keeps the planned size of 50,000 cells.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Area (um2)
     - Utilization
   * - global placement
     - -306.4
     - -177.4
     - 16,474
     - 53%
   * - detailed placement
     - -162.7
     - -9.8
     - 16,659
     - 54%

Timing at detailed placement is with ideal clocks at SS. 298 endpoints fail,
143 of them in the fracturer and 79 in the band sequencer::

    -162.7  u_band.remainder_window_next[4] -> u_band.remainder_window_key[14]
    -140.1  u_band.arrival_window_key[0]    -> u_band.arrival_window_next[3]
     -92.3  u_fracture.current[64]          -> u_fracture.current[84]
     -92.2  u_drain.pending[1]              -> u_binner.side_row[1]
     -83.3  u_intake.buffer_read_pointer    -> u_intake.s1_height[23]
     -37.1  g_lane[0].u_lane.ax1_3[14]      -> g_lane[0].u_lane.gain_x_high4[0][20]

The band sequencer's merge loop reads a 128-way link and key multiplexer and
compares keys in one cycle, the intake decodes a record straight out of its
input buffer, and the drain's side release reaches the binner through logic.
These are cut in the RTL next. Nothing after detailed placement was run.
