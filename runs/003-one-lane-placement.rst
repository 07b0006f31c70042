Run 003: one lane, placed after the RTL's long paths were cut
=============================================================

The block at ``LANES = 1`` was synthesized (aiming at 93% of the period) and
placed on the designed floorplan from commit ``cd01df2``, after the long
paths of run 001 and of the first one-lane placements were cut in the RTL.
Timing is at SS with ideal clocks, scan flops and clock gates in, 5%
derates and 28 ps uncertainty. Nothing after detailed placement is part of
this run.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cause
     - Fix
   * - band sequencer
     - the merge loop read a 128-way link and key multiplexer and compared
       keys in one cycle
     - each list is kept as two interleaved sublists linked two figures
       apart, so every merge read has two cycles at the same pop rate;
       figures are stored relative to their window; the insert and slicing
       sides keep their own copies of the context registers
   * - intake
     - the first decode stage read the input buffer through its pointer
       into 24-bit subtractors
     - a fixed head register, subtractions on bits 23:9 only (origins are
       multiples of 125 x 512), items leave through a two-entry queue
   * - lane
     - 16 by 16 products in one stage
     - four 16 by 5 partial products on copied operands; latency stays 12
   * - drain to binner
     - the side release reached the binner through the drain's start logic
     - the release is decided a row ahead and registered
   * - settle scheduler, fracturer, binner
     - table look-ups and queue accounting in the sum stages
     - registered positions and counts, look-ups a stage earlier

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - detailed placement, first one-lane run
     - ``2de1b35``
     - -145.0
     - -4.57
     - 
   * - detailed placement
     - ``4cb9ad5``
     - -115.7
     - 
     - 
   * - detailed placement
     - ``cd01df2``
     - -24.0
     - -0.05
     - 4
   * - detailed placement
     - ``bfa8e11``
     - +45.2
     - 0
     - 0

The four failing endpoints::

    -24.0  u_fracture.cut[0]    -> u_fracture.cut[76]
    -17.8  u_fracture.cut[0]    -> u_fracture.cut[88]
     -9.1  u_intake.s1_rise[22] -> u_intake.s2_band[1]
     -1.6  u_fracture.cut[0]    -> u_fracture.cut[87]

A change anywhere in the RTL moves single control paths by about 40 ps
from one synthesis and placement to the next, so the fracturer's row cutter
and the intake's band encoder were cut further for margin (``76eee28``,
``457bb76``): the row cutter keeps its last-row flag and remaining height in
registers a row ahead, and the first band is taken from the thermometer of
band-line compares in two gate levels. At ``bfa8e11`` no endpoint fails and
the worst path is in the band sequencer::

    +45.2  u_band.presented_valid     -> u_band.free_slot[1]
    +47.0  u_band.presented_item[41]  -> u_band.arrival_write_other_head[5]

The flow is deterministic at a fixed thread count: three placements of the
same tree gave byte-identical DEF files.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - band sequencer
     - 28,045
     - 4,092
   * - lane
     - 11,096
     - 1,686
   * - intake
     - 5,943
     - 885
   * - fracturer
     - 5,844
     - 957
   * - register ring
     - 4,183
     - 868
   * - settle, binner, drain, output, queue, top
     - 6,124
     - 893
   * - synthesized total
     - 61,235
     - 9,379

The placed design at ``cd01df2`` holds 63,300 standard cells (3,380 tap
cells and five macros aside) at 54% utilization, and at ``bfa8e11`` 63,126
cells (61,191 synthesized). The cuts in the band sequencer added 5,800
cells. The placed count is 27% over the planned 50,000, and no value of
``LANES`` comes within 15% (two lanes place about 15,000 more), so the
planned size is corrected to 63,000 placed cells at ``LANES = 1``.
