Runs
====

One row per layout run that decided something. WNS and TNS are setup at SS
(0.63 V, 100 C) with 5% OCV and 30 ps uncertainty; hold is at FF. Area is the
standard-cell area without macros, taps or fill. A dash means the stage was not
reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - r01
     - 8da1e00
     - detailed placement
     - 0.0
     - 0.0
     - \-
     - \-
     - \-
     - 51,258
     - 9,817
     - ``r01_trial_placement.rst``
