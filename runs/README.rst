Runs
====

One row for each run that decided something. Slack is the worst over the
modes at the slow corner (setup) and over all corners (hold). Area is the
standard-cell area without fill, taps or macros.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 10 10 10 10 10 12

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - sizing
     - 077f1df
     - synthesis
     - 0 (estimate)
     - 
     - 
     - 
     - 
     - 6,200
   * - pass1
     - 04be9bf
     - sign-off without function
     - +13.0
     - 0
     - +3.8
     - 0
     - 0
     - 8,346

Records: ``sizing.rst`` (the choice of ``SLICES``), ``pass1.rst`` (the
first sign-off of the routed design).
