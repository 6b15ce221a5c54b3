Runs
====

One row a run that decided something. Timing is setup at SS in the ``func``
mode; hold is at FF. Area is cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - 133c7ca
     - detailed placement
     - -452
     - -149.2
     - not run
     - not run
     - not run
     - 22,569
     - ``r01_trial_place.rst``
   * - 2
     - 0f4f0b8
     - detailed placement
     - -45.4
     - -0.458
     - not run
     - not run
     - not run
     - 22,624
     - ``r02_place.rst``
