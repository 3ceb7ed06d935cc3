Own checks on bad input
=======================

Each of the project's own layout checks was run once on a bad input, on
the layout of run ``freeze4``, and failed as it should. The commands are
those of the make targets with one input changed.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Bad input
     - Result
   * - ``make check-clock``
     - skew limit lowered to 40 ps (``CLOCK_MAX_SKEW=40``), mode func
     - ``FAIL  func slow clk skew 51.7 ps within 40 ps``, 13 checks, 1
       failed, exit 1
   * - ``make flow-check``
     - a copy of ``constraints/func.sdc`` with a false path from a pin
       that does not exist
     - ``FAIL  mode func: every object that the constraints name exists
       (2 messages of a missing one)``, exit 1
   * - ``make check-floorplan``
     - the layout's scan report cut to its first 11,999 flops
     - ``FAIL  scan report lists 11999 flops``, 28 checks, 1 failed,
       exit 1

The netlist simulations show their own failures on bad input through
``make netlist-sim-bad`` (see ``netlist_sim.rst``).
The IR drop at every bump alignment shows its failure on bad input
through ``make CHANGE=lp ir-alignments-bad`` (see ``ir_alignments.rst``).
