Run 004: second review cases, leakage recovery and hold buffers
===============================================================

The directed runs of a second review of the plan (``doc/design_review.rst``,
R1 to R6) changed the RTL in three places: the capture flag across a core
reset, the band sequencer's idle cycles at band and subfield changes, and the
remainder lists in key order. The flow gained the leakage recovery stage and
the hand-off views, the scan chains are now ordered by clock leaf after the
tree is built, and the shift constraints drop one class of hold check. Two
whole sign-off runs were made with ``make signoff`` in fresh clones, each on
8 threads: A on ``8b94ef5`` (before the remainder order, the chain order and
the shift exception) and B on ``a1f6fd6``.

One-shot slices
---------------

The ``tall`` run sends full-height vertical lines, one shot per slice, and
measures the rate as the workload run does:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``tall_shots_per_kcycle``
     - Idle slice cycles
   * - ``3b6e12c``
     - 892
     - two at each band change, about five at each subfield change
   * - band start in the cycle after the last take (``adf1263``)
     - 996
     - the end token's cycle at each subfield change
   * - end carried on the last slice (``6cde604``)
     - 1000
     - none

The remainder lists in key order (``228110e``) keep 1000 on ``tall`` and
``workload``: their pushes are all in order, and only bands with a sloped
continuing figure or an arrival out of key order wait for the key check.

Hold buffers
------------

The routed design of ``adf1263`` held 9,577 hold buffers. Following each one
to its first load that is not a hold buffer gave 3,684 on scan inputs, 4,812
on functional D pins, 973 in front of logic and 108 at SRAM pins. On the scan
inputs, the chain neighbours sat on different clock leaves, since the chains
are stitched by location before the tree exists. Ordering each clock
domain's run of a chain by leaf net after the tree is built (``7889fd1``)
left 562 on scan inputs, and 14,023 shift inputs moved. Of the 4,464 then
left on D pins, 4,179 were in ``u_ring``: the paths from the ring's chain
into the core's tables, which shift mode times as one domain with the ring
tree about 50 ps shorter than the core tree, although every register then
takes its scan input. Dropping the hold check from ``clk_ring`` to those D
pins in shift mode (``ba99e15``) left 1,793 hold buffers in all. Measured on
the RTL of ``8b94ef5`` in a private build:

.. list-table::
   :header-rows: 1

   * - Flow
     - Hold buffers
     - Setup after routing (ps)
     - Hold after routed repair (ps)
   * - stitched by location
     - 9,577 (``adf1263``)
     - 27.3
     - 6.4
   * - chains ordered by leaf
     - 5,986
     - 38.0
     - 5.5
   * - and the shift exception
     - 1,793
     - 36.4
     - 6.4

Leakage recovery
----------------

``flow/recover.tcl`` moves cells one Vt flavour up, widest slack first, in
rounds at 150, 100, 70, 50 and 35 ps, and takes back every swap whose cell
then has a pin under 20 ps of slack, then every swapped driver of a net over
a slew or capacitance limit. Its first version read only output pins, and
on ``2378d2b`` took a path into ``u_intake.s2_top_zero`` from 21.5 to 6.7 ps,
because an RVT flop needs a longer setup time at its D pin; it now reads
every pin (``a1f6fd6``). On run B the recovery report read:

.. list-table::
   :header-rows: 1

   * - Database
     - SLVT
     - LVT
     - RVT
     - Leakage at TT, standard cells (uW)
     - Leakage at TT, SRAM models (uW)
   * - routed, ``9_finish``
     - 2,014 (2.8%)
     - 21,028 (29.5%)
     - 48,294 (67.7%)
     - 79.3
     - 644.5
   * - recovered, ``10_recover``
     - 1,314 (1.8%)
     - 4,302 (6.0%)
     - 65,720 (92.1%)
     - 35.4
     - 644.5

The stage kept 17,733 flavour changes, and the flow's own timing read setup
20.1 ps and hold 13.6 ps after it. The standard cells' leakage at TT fell by
55%; the SRAM models' leakage, 91% of the total, does not change.

Sign-off
--------

Both runs ended SIGNOFF OPEN with 27 checks passed, in both modes at SS,
TT and FF, and the one open item ``sdc`` (no shift-mode port budget in the
locked limits, listed in ``signoff/pending``). The project's own checks that
``make signoff`` runs passed in B; in A the latency check stopped at its
format check, since the case files had moved to format 2, and was mended in
``a1f6fd6``. Run B recorded ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - A (``8b94ef5``)
     - B (``a1f6fd6``)
   * - synthesized cells
     - 63,608
     - 64,816
   * - standard cells placed
     - 76,996
     - 71,336
   * - setup slack, func SS (ps)
     - +21.8
     - +14.9
   * - hold slack, FF (ps)
     - +11.8
     - +13.5
   * - clock skew (sign-off, ps)
     - 34.0
     - 42.6
   * - IR drop
     - 1.71%
     - 1.71%
   * - SLVT, RVT share
     - 1.5%, 93.9%
     - 1.8%, 92.1%
   * - cell area at sign-off (um2)
     - 12,226
     - 11,888
   * - power at the workload (mW)
     - 56.2
     - 57.0
   * - lines, branches covered
     - 99.9%, 99.3%
     - 99.9%, 99.4%

From the report of B::

    OPEN  sdc          19 of 21 items passed, 2681 s
    PASS  slack        42 of 42 items passed, 1601 s
    PASS  drc          3 of 3 items passed, 2197 s
            note: the deck ran on 60 of the die's 300 windows; --seed draws others
            note: 35123 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2329 s
    PASS  rtl          7 of 7 items passed, 2413 s
            note: not a full proof: 3 of 49438 compare points rest on 20000 random cycles
    SIGNOFF OPEN cooktown_frac-recovered (not signed off): 27 passed; open: sdc

and from the own checks::

    latency check: PASS, 12 to 12 cycles from queue read to output
    reset check: PASS, control outputs known in 438 core cycles, 2 shots at the reset limits
    scan check: PASS, 8 chains of 16194 flops shifted in build/release/10_recover.v
    clk_core ss: 15232 sinks, insertion 252.0 to 306.2, skew 54.2

The setup slack at sign-off (+14.9 ps) is 5 ps under the flow's own reading
after recovery (+20.1 ps); the recovery margin of 20 ps therefore leaves
about 15 ps at sign-off.

After B
-------

A review of the changes (``doc/design_review.rst``, V1 to V3) found two rate
limits of the band sequencer, now stated in the specification, and a false
failure of the bench's final sweep count where the buffer-full rule fires,
now bounded from below (``5ae61b8``). With that bench, ``signoff run --only
bench,coverage,mutants,gatesim`` on B's layout gave::

    PASS  bench        16 of 16 items passed, 76 s
    PASS  coverage     3 of 3 items passed, 100 s
    PASS  gatesim      24 of 24 items passed, 825 s
    PASS  mutants      2 of 2 items passed, 847 s

The RTL, constraints and flow are those of B.

Not checked
-----------

The IR drop was fed over all M9 pins, since the bump positions are not
known. The SRAM paths rest on typical-only views. No scan capture mode is
defined, so capture paths between the two clocks are not timed.
