Runs
====

Each row is a run of the flow that decided something. Slack figures are at
the slow corner (ss, 100 C, 1.60 V) in ``func`` unless the record says
otherwise. Figures that depend on the SRAMs are estimates, because the SRAMs
have typical timing views only. Placed cells leave out taps, fill and decap.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - placed cells
     - record
   * - r01, N = 16
     - 8052798
     - placement
     - +1.00 (ideal clocks)
     - 0.00
     - not run
     - not run
     - not run
     - 53,106
     - :doc:`r01_trial_netlist`
   * - r01, N = 32
     - same, ``ACS_UNITS`` = 32
     - placement
     - +1.29 (ideal clocks)
     - 0.00
     - not run
     - not run
     - not run
     - 54,631
     - :doc:`r01_trial_netlist`
