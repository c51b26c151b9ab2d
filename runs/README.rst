Runs
====

One row per flow run that decided something; each has a record beside this file. Timing is
setup at SS with the SDC's 5% derates and 28 ps of uncertainty, with ideal clocks until a clock
tree exists. Area is the placed cell and macro area. "Not run" means that the flow had not reached
the step that gives the figure.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
   * - ``2026-12-20-first-synthesis`` (LAGS 48)
     - 8a956ba
     - Detailed placement
     - +29.6
     - 0
     - not run
     - not run
     - not run
     - 20,846
   * - ``2026-12-20-lags-32``
     - fb31331
     - Detailed placement
     - +20.3
     - 0
     - not run
     - not run
     - not run
     - 20,048
   * - ``2026-12-20-first-full-pass``
     - a6e3159
     - GDS, whole sign-off
     - +34.9
     - 0
     - +4.5
     - 1 gcell edge
     - 0 (sign-off); 1,105 router markers
     - 20,099
