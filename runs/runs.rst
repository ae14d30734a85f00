Runs
====

One row for each run that decided something. Slack figures are at the slow corner with 5%
derates and the locked uncertainty. Records of the runs are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS, ns
     - TNS, ns
     - Hold WNS, ns
     - Overflow
     - DRC
     - Area, mm2
   * - 01_sizing, HYPOTHESES 4 to 7
     - 71756cc
     - floorplan
     -
     -
     -
     -
     -
     - 6.27 to 6.89 (die)
