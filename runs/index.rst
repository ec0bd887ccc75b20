Runs
====

Every run that decided something, in order. Slack is at SS with 5% derates
and 30 ps setup uncertainty, on the flow's constraints with ideal clocks and
placement parasitics, unless the record says otherwise. Hold is not judged
before the clock tree. Area is the standard-cell area reported by the stage.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 9 11 8 10 8 14

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - ``tcb_bank``
     - global placement
     - +129.9
     - 0
     - not run
     - 0 (trial)
     - not run
     - 6,856
   * - 2
     - ``tcb``
     - global placement
     - -743.2
     - -6,144
     - not run
     - not run
     - not run
     - 68,255
   * - 3
     - ``tcb``
     - global route
     - -368.6
     - -30.6
     - not run
     - 0
     - not run
     - TOP3_AREA
   * - 4
     - ``tcb``
     - TOP4_STAGE
     - TOP4_WNS
     - TOP4_TNS
     - not run
     - TOP4_OVERFLOW
     - not run
     - TOP4_AREA

Records:

.. toctree::

   001_bank_first_placement
   002_top_reset_tree
   003_top_spine_global_route
   004_top_table_read
