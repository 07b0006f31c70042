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
