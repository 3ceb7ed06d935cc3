Release 1.0
===========

Release 1.0 of Halley-NTR is commit ddff899. It was built by ``make
signoff SIGNOFF_ARGS=--release`` from a clean checkout of that commit in
an empty build folder (run ``rel2``), which rebuilt the block from the RTL
to GDS, ran every own check and gave ``SIGNOFF PASS`` from ``signoff run
signoff/halley.toml --release``. The layout of ``rel2`` is bit for bit
that of run ``rel1`` (commit a48238c, final netlist MD5
``67df7c9bbd7ad0e0c8f38d14f246ecb3``), whose sign-off run with
``--record`` wrote ``runs/signoff.csv``; the release run compared its
figures with that record. The runs are recorded in ``runs/closure.rst``.

What the release holds
----------------------

* The RTL in ``rtl/`` (frozen at commit db62142, ``SLICES`` = 20: 20
  match slices, 22 SRAMs), the bench in ``tb/`` and its reference model
  in ``model/``.
* The constraints of the three modes in ``constraints/`` and the flow in
  ``flow/``, ``scripts/`` and ``tools/``, driven by ``make``.
* The layout and the hand-off views, which are built and not committed:
  ``make final`` writes the layout, and ``make views`` the abstract,
  netlist, SPEF at both corners, GDS, a Liberty model for each mode at the
  slow and fast corners, a standalone SDC for each mode and the scan
  description. The integration notes (``doc/integration.rst``) say how
  the chip uses each.
* The test and BIST simulation results of the README, with the record
  ``runs/netlist_sim.rst``.

Targets
-------

Sign-off figures are those of run ``rel1``, which run ``rel2`` repeated
on the same layout; own-check figures are those of ``make signoff`` in
``rel1``.

.. list-table::
   :header-rows: 1
   :widths: 36 22 30 12

   * - Target
     - Limit
     - Measured
     - Run
   * - clock, func and mbist, slow corner
     - 680 ps
     - +23.5 ps setup slack
     - ``rel1``
   * - scan shift on ``clk``
     - 5 ns
     - +454.6 ps setup slack
     - ``rel1``
   * - hold, every mode and corner
     - 8 ps uncertainty
     - +10.4 ps (fast corner)
     - ``rel1``
   * - clock insertion delay
     - 380 ps
     - 333.2 ps (own check, slow corner)
     - ``rel1``
   * - clock skew
     - 60 ps
     - 54.0 ps (own check), 51.7 ps (sign-off)
     - ``rel1``
   * - clock-pin slew
     - 60 ps
     - 54.0 ps slow (own check), 33.9 ps typical (sign-off)
     - ``rel1``
   * - port budgets, west, north and south
     - 270, 340 and 300 ps
     - sign-off's sdc, slack and clocks checks pass
     - ``rel1``
   * - routing layers
     - signals M1 to M7, power M8 and M9
     - no signal wire above M7
     - ``rel1``
   * - DRC, LVS
     - none
     - router 0, kit deck 0, LVS pass
     - ``rel1``
   * - static IR drop at the peak workload
     - 2.4 % (3 % at 1.25 times)
     - 1.64 % VDD, 1.92 % VSS (estimate)
     - ``rel1``
   * - outline and utilization
     - 2:1, 63 %
     - 275.94 x 137.97 um, 62.95 %
     - ``rel1``
   * - die area goal
     - 38,000 to 38,100 um2
     - 38,071.4 um2
     - ``rel1``
   * - cells
     - 79,000
     - 39,494
     - ``rel1``
   * - SLVT share
     - 35 %
     - 12.5 %
     - ``rel1``
   * - scan chains
     - 24, within one flop
     - 24 of 522 or 523 flops, 24 lockup latches
     - ``rel1``
   * - throughput
     - 2 contexts a cycle disjoint, 1 under full conflict
     - 2.0 and 1.0
     - ``rel1``
   * - bench, coverage, mutants
     - every run, 90 %, 85 % and 70 %
     - 11 of 11 runs, 100 % of lines and branches, 96.7 % and 100 %
     - ``rel1``
   * - gate-level simulation
     - every run on both netlists
     - pass from four starts
     - ``rel1``
   * - scan shift and capture, reset from X, BIST on the final netlist
     - every bit, no unknown control output, every macro
     - pass
     - ``rel1``
   * - timing models against the block
     - 2 ps at every port group
     - largest difference 1.06 ps
     - ``rel1``

Estimates
---------

The kit's SRAM views are abstracts with typical-only timing. Paths into
and out of the SRAMs are timed at every corner with the typical arcs and
a 10% derate, and the SRAMs' power is the specification's figure, so the
SRAM paths, the power (108.97 mW at the workload, 43.98 mW of it booked
to the SRAMs) and the IR drop are estimates. The activity for power
comes from a bench run without cell delays, so glitch power is left out.

Open
----

The sign-off command's pending list is empty. Two points stay open
outside it:

* Global routing ends with 1 gcell edge over its adjusted capacity, by
  one track and with free tracks; the detailed route has no violation.
* One mutant survives (the ingress table-word clock gate's enable held at
  1), which no output shows; 29 of 30 against the bar of 26.

Both are described in ``runs/closure.rst``.
