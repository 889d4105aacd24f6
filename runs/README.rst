Runs
====

Each row is one run of a level through the flow. Figures are at the SS corner
in ``func`` unless the record says otherwise. A record of each run that decided
something is in this folder, under the run's name.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
