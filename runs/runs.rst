Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - ``3aedf64``
     - 2
     - detailed placement
     - -162.7
     - -9.8
     - not run
     - not run
     - not run
     - 16,659
   * - 002
     - ``ea8142b``
     - 1
     - sign-off
     - +36.7
     - 0
     - +4.4
     - 0
     - 0
     - 15,347
   * - 003
     - ``cd01df2``
     - 1
     - detailed placement
     - -24.0
     - -0.05
     - not run
     - not run
     - not run
     - 14,303
   * - 003
     - ``bfa8e11``
     - 1
     - detailed placement
     - +45.2
     - 0
     - not run
     - not run
     - not run
     - 14,289
   * - 004 A
     - ``8b94ef5``
     - 1
     - sign-off
     - +21.8
     - 0
     - +11.8
     - 0
     - 0
     - not kept
   * - 004 B
     - ``a1f6fd6``
     - 1
     - sign-off
     - +14.9
     - 0
     - +13.5
     - 0
     - 0
     - 15,509
   * - 005 A
     - ``045e2f9``
     - 1
     - sign-off (release bars)
     - +14.9
     - 0
     - +13.5
     - 0
     - 0
     - 15,509
   * - 005 B
     - ``df83b2d``
     - 1
     - sign-off (recorded)
     - +14.9
     - 0
     - +13.5
     - 0
     - 0
     - 15,509
   * - 005 C
     - ``7f1c3b5``
     - 1
     - sign-off (release bars), release 1.0
     - +14.9
     - 0
     - +13.5
     - 0
     - 0
     - 15,509
   * - 006 trial
     - ``636e206``
     - 2
     - clock tree (trial placement)
     - -68.8 placed, met after the tree's repair
     - -0.86 placed
     - met
     - not run
     - not run
     - 20,375
   * - 006 first pass
     - ``34f7c27``
     - 2
     - GDS, recovered
     - met (flow)
     - 0
     - met (flow)
     - 0
     - 0 (router)
     - 20,400
   * - 006 A
     - ``ee20228``
     - 1 and 2
     - sign-off, stopped (electrical at one lane, LVS wells at two)
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
   * - 006 B
     - ``1164b7d``
     - 1
     - sign-off (recorded)
     - +25.2
     - 0
     - +13.1
     - 0
     - 0
     - 15,564
   * - 006 B
     - ``1164b7d``
     - 2
     - sign-off (recorded)
     - +21.3
     - 0
     - +6.1
     - 0
     - 0
     - 20,388
   * - 006 C
     - ``db9bb57``
     - 1
     - sign-off (release bars)
     - +25.2
     - 0
     - +13.1
     - 0
     - 0
     - 15,564
   * - 006 C
     - ``db9bb57``
     - 2
     - sign-off (release bars)
     - +21.3
     - 0
     - +6.1
     - 0
     - 0
     - 20,388
   * - 006 D
     - ``6d94e61``
     - 1 and 2
     - sign-off (recorded), stopped after the flow builds (timing models changed)
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
   * - 006 E
     - ``7d2b0c7``
     - 1
     - sign-off (recorded); own floorplan check failed (scan_en net of 43 pins)
     - +24.7
     - 0
     - +13.2
     - 0
     - 0
     - 15,580
   * - 006 E
     - ``7d2b0c7``
     - 2
     - sign-off (recorded), failed (electrical: scan_en slew)
     - +25.1
     - 0
     - +2.6
     - 0
     - 0
     - 20,351
   * - 006 F
     - ``49a988d``
     - 1
     - sign-off (release bars)
     - +25.2
     - 0
     - +13.1
     - 0
     - 0
     - 15,564
   * - 006 F
     - ``49a988d``
     - 2
     - sign-off (release bars)
     - +21.3
     - 0
     - +6.1
     - 0
     - 0
     - 20,388
   * - 007 A
     - ``d8631da``, ``df424e8``
     - 2
     - recovery stopped (slew), then recovered; sign-off slack and electrical
     - +26.4
     - 0
     - +13.2
     - not read
     - 0 (router)
     - 20,749
   * - 007 A
     - ``87f5086``
     - 1
     - GDS and views at 14 threads
     - met (flow)
     - 0
     - met (flow)
     - not read
     - 0 (router)
     - 15,722
   * - 007 A
     - ``87f5086``
     - 2
     - GDS and views at 14 threads
     - met (flow)
     - 0
     - met (flow)
     - not read
     - 0 (router)
     - 20,749
   * - 007 B
     - ``a1b5c31``
     - 1 and 2
     - sign-off (record), stopped after its one-lane crossings check failed
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - 007 C
     - ``2374644``
     - 1
     - sign-off (recorded)
     - +25.2
     - 0
     - +10.7
     - 0
     - 0
     - 15,722
   * - 007 C
     - ``2374644``
     - 2
     - sign-off (recorded, level rerun after a full disk); own clock skew 81.9 ps at SS failed
     - +26.4
     - 0
     - +13.2
     - 0
     - 0
     - 20,749
   * - 007 D
     - ``3444ac1``
     - 1 and 2
     - recovered databases and views, 14 threads (tap balance and SRAM lift); own clock skew 30.8 and 33.9 ps at SS
     - +20.2 and +19.1 (flow's estimate)
     - 0
     - not read
     - not read
     - not read
     - 15,699 and 20,711
   * - 007 E
     - ``25a4d0f``
     - 1
     - sign-off (recorded)
     - +28.3
     - 0
     - +13.2
     - 0
     - 0
     - 15,699
   * - 007 E
     - ``25a4d0f``
     - 2
     - sign-off (recorded)
     - +26.4
     - 0
     - +10.7
     - 0
     - 0
     - 20,711
   * - 007 F
     - ``4bf5d63``
     - 1
     - sign-off (release 3.0, record met)
     - +28.3
     - 0
     - +13.2
     - 0
     - 0
     - 15,699
   * - 007 F
     - ``4bf5d63``
     - 2
     - sign-off (release 3.0, record met)
     - +26.4
     - 0
     - +10.7
     - 0
     - 0
     - 20,711
   * - 008 A
     - ``b1bf07e``
     - 2, 800 ps
     - sign-off (IR 2.16%, over 2%)
     - +24.1
     - 0
     - +11.2
     - 0
     - 0
     - 20,898
   * - 008 B
     - ``dcd2cc9``
     - 2, 800 ps
     - recovery; sign-off power and IR only (IR 1.78%)
     - +14.2 (flow)
     - 0
     - +12.8 (flow)
     - 0
     - 0
     - 20,902
   * - 008 C
     - ``bee6ada``
     - 2, 800 ps
     - views (the DEF of run B)
     - +14.2 (flow)
     - 0
     - +12.8 (flow)
     - 0
     - 0
     - 20,902
   * - 008 D
     - ``f58681f``
     - 1
     - sign-off (recorded; release 3.0's layout)
     - +28.3
     - 0
     - +13.2
     - 0
     - 0
     - 15,699
   * - 008 D
     - ``f58681f``
     - 2
     - sign-off (recorded; release 3.0's layout)
     - +26.4
     - 0
     - +10.7
     - 0
     - 0
     - 20,711
   * - 008 D
     - ``f58681f``
     - 2, 800 ps
     - sign-off (recorded)
     - +21.1
     - 0
     - +12.4
     - 0
     - 0
     - 20,902
   * - 009 A
     - ``8ccc89d``
     - 1
     - detailed placement
     - +61.1 (-118.7 before the repair)
     - 0
     - not run
     - not run
     - not run
     - 15,286
   * - 009 A
     - ``8ccc89d``
     - 2
     - detailed placement
     - +51.6 (-276.4 before the repair)
     - 0
     - not run
     - not run
     - not run
     - 20,237
   * - 009 A
     - ``8ccc89d``
     - 2, 800 ps
     - detailed placement
     - +25.3 (-225.2 before the repair)
     - 0
     - not run
     - not run
     - not run
     - 20,379
   * - 009 B
     - ``8ccc89d``
     - 1
     - views
     - +20.9 (flow)
     - 0
     - not run
     - 0
     - 0
     - 15,684
   * - 009 B
     - ``8ccc89d``
     - 2
     - views
     - +18.6 (flow)
     - 0
     - not run
     - 0
     - 0
     - 20,766
   * - 009 B
     - ``8ccc89d``
     - 2, 800 ps
     - views
     - +16.2 (flow)
     - 0
     - not run
     - 0
     - 0
     - 20,937
   * - 009 C
     - ``5c0dc8d``
     - 1
     - sign-off (recorded)
     - +29.7
     - 0
     - +8.3
     - 0
     - 0
     - 15,684
   * - 009 C
     - ``5c0dc8d``
     - 2
     - sign-off (recorded)
     - +26.2
     - 0
     - +6.8
     - 0
     - 0
     - 20,766
   * - 009 C
     - ``5c0dc8d``
     - 2, 800 ps
     - sign-off (recorded)
     - +20.8
     - 0
     - +3.9
     - 0
     - 0
     - 20,937
   * - 009 D
     - ``9b845e7``
     - 1
     - sign-off (release 4.0, record met)
     - +29.7
     - 0
     - +8.3
     - 0
     - 0
     - 15,684
   * - 009 D
     - ``9b845e7``
     - 2
     - sign-off (release 4.0, record met)
     - +26.2
     - 0
     - +6.8
     - 0
     - 0
     - 20,766
   * - 009 D
     - ``9b845e7``
     - 2, 800 ps
     - sign-off (release 4.0, record met)
     - +20.8
     - 0
     - +3.9
     - 0
     - 0
     - 20,937
   * - 010 B
     - ``508a86f``
     - 2, 800 ps
     - routed and recovered; sign-off slack and electrical only (slew failed at 29 scan_en pins)
     - +13.3
     - 0
     - +13.3
     - 0
     - 0
     - not read
   * - 010 C
     - ``9f11770``
     - 2, 800 ps
     - routed and recovered; sign-off slack and electrical only (passed); no record run
     - +13.2
     - 0
     - +13.1
     - 0
     - 0
     - not read
   * - 010 D
     - ``2194e46``
     - 1
     - sign-off (recorded)
     - +25.6
     - 0
     - +13.5
     - 0
     - 0
     - 15,684
   * - 010 D
     - ``2194e46``
     - 2
     - sign-off (recorded)
     - +26.2
     - 0
     - +13.4
     - 0
     - 0
     - 20,776
   * - 010 D
     - ``2194e46``
     - 2, 800 ps
     - sign-off (recorded)
     - +13.2
     - 0
     - +13.1
     - 0
     - 0
     - 20,826
   * - 010 E
     - ``75a3d91``
     - 1
     - sign-off (release 5.0, record met)
     - +25.6
     - 0
     - +13.5
     - 0
     - 0
     - 15,684
   * - 010 E
     - ``75a3d91``
     - 2
     - sign-off (release 5.0, record met)
     - +26.2
     - 0
     - +13.4
     - 0
     - 0
     - 20,776
   * - 010 E
     - ``75a3d91``
     - 2, 800 ps
     - sign-off (release 5.0, record met)
     - +13.2
     - 0
     - +13.1
     - 0
     - 0
     - 20,826
