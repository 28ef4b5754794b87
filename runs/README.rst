Runs
====

Each row is one run of the flow. Slack is at the slow corner in ``func`` unless the
record says otherwise. A record of each run that decided something is beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um\ :sup:`2`)
   * - r01, ``NUM_CONTEXTS`` 8
     - 9ab1747
     - synthesis
     - met (estimate)
     -
     -
     -
     -
     - 20,954
   * - r01, ``NUM_CONTEXTS`` 4
     - this commit
     - synthesis
     - +2 (estimate)
     -
     -
     -
     -
     - 19,843
