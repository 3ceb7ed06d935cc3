Release 1.1
===========

Release 1.1 of Halley-NTR is commit 741df1d. It was built by ``make
signoff SIGNOFF_ARGS=--release`` from a clean checkout of that commit in
an empty build folder (run ``rel6``), which rebuilt the block from the RTL
to GDS, ran every own check and gave ``SIGNOFF PASS`` from ``signoff run
signoff/halley.toml --release``. The layout of ``rel6`` is bit for bit
that of run ``rel5`` (commit 950d4fa, final netlist MD5
``c4709b55dd9aeef878206ebf05a02a27``), whose sign-off run with
``--record`` wrote ``runs/signoff.csv``; the release run compared its
figures with that record. The runs are recorded in ``runs/closure.rst``.

Against release 1.0 (commit ddff899) the RTL, constraints and outline are
unchanged. The power grid joins the rails to the M5 straps through M3
straps, with one via stack in four up through M4, and the placement takes
a draw set in the tool layer, so that global routing ends with no gcell
edge over its adjusted capacity (1 in release 1.0). The layout, and with
it every view, is new.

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

Sign-off figures are those of run ``rel5``, which run ``rel6`` repeated
on the same layout; own-check figures are those of ``make signoff`` in
``rel5``.

.. list-table::
   :header-rows: 1
   :widths: 36 22 30 12

   * - Target
     - Limit
     - Measured
     - Run
   * - clock, func and mbist, slow corner
     - 680 ps
     - +20.8 ps setup slack
     - ``rel5``
   * - scan shift on ``clk``
     - 5 ns
     - +438.8 ps setup slack
     - ``rel5``
   * - hold, every mode and corner
     - 8 ps uncertainty
     - +11.8 ps (fast corner)
     - ``rel5``
   * - clock insertion delay
     - 380 ps
     - 333.9 ps (own check, slow corner)
     - ``rel5``
   * - clock skew
     - 60 ps
     - 52.4 ps (own check), 54.7 ps (sign-off)
     - ``rel5``
   * - clock-pin slew
     - 60 ps
     - 53.1 ps slow (own check), 30.8 ps typical (sign-off)
     - ``rel5``
   * - port budgets, west, north and south
     - 270, 340 and 300 ps
     - sign-off's sdc, slack and clocks checks pass
     - ``rel5``
   * - routing layers
     - signals M1 to M7, power M8 and M9
     - no signal wire above M7
     - ``rel5``
   * - DRC, LVS
     - none
     - router 0, kit deck 0, LVS pass
     - ``rel5``
   * - static IR drop at the peak workload
     - 2.4 % (3 % at 1.25 times)
     - 1.68 % VDD, 2.03 % VSS (estimate)
     - ``rel5``
   * - outline and utilization
     - 2:1, 63 %
     - 275.94 x 137.97 um, 62.93 %
     - ``rel5``
   * - die area goal
     - 38,000 to 38,100 um2
     - 38,071.4 um2
     - ``rel5``
   * - cells
     - 79,000
     - 39,494
     - ``rel5``
   * - SLVT share
     - 35 %
     - 12.9 %
     - ``rel5``
   * - scan chains
     - 24, within one flop
     - 24 of 522 or 523 flops, 26 lockup latches
     - ``rel5``
   * - throughput
     - 2 contexts a cycle disjoint, 1 under full conflict
     - 2.0 and 1.0
     - ``rel5``
   * - bench, coverage, mutants
     - every run, 90 %, 85 % and 70 %
     - 11 of 11 runs, 100 % of lines and branches, 96.7 % and 100 %
     - ``rel5``
   * - gate-level simulation
     - every run on both netlists
     - pass from four starts
     - ``rel5``
   * - scan shift and capture, reset from X, BIST on the final netlist
     - every bit, no unknown control output, every macro
     - pass
     - ``rel5``
   * - timing models against the block
     - 2 ps at every port group
     - largest difference 1.05 ps
     - ``rel5``

Estimates
---------

The kit's SRAM views are abstracts with typical-only timing. Paths into
and out of the SRAMs are timed at every corner with the typical arcs and
a 10% derate, and the SRAMs' power is the specification's figure, so the
SRAM paths, the power (108.63 mW at the workload, 44.03 mW of it booked
to the SRAMs) and the IR drop are estimates. The activity for power
comes from a bench run without cell delays, so glitch power is left out.

Open
----

The sign-off command's pending list is empty. Two points stay open
outside it:

* Global routing ends with no gcell edge over capacity in the draw that
  the flow takes; the other three draws tried on the same flow end with
  1 to 5, so the margin is small.
* One mutant survives (the ingress table-word clock gate's enable held at
  1), which no output shows; 29 of 30 against the bar of 26.

Both are described in ``runs/closure.rst``.
