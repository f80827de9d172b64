Runs
====

One row per run that decided something. Slack is the worst at SS with
the constraints' OCV and SRAM derates, in ps; hold is at the same corner
after the clock tree. Area is standard-cell area. Each run has its record.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 132f593
     - lane
     - clock tree
     - +6.4
     - 0
     - +15.0
     - not routed
     - not routed
     - 5,752
     - :doc:`r01_first_placement`
   * - r01
     - 132f593
     - adapt
     - clock tree
     - +27.4
     - 0
     - +14.9
     - not routed
     - not routed
     - 2,691
     - :doc:`r01_first_placement`
   * - r01
     - 132f593
     - slice
     - clock tree
     - +72.4
     - 0
     - +10.2
     - not routed
     - not routed
     - 593
     - :doc:`r01_first_placement`
