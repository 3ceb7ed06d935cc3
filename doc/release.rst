Releases
========

Release 1.2
-----------

Release 1.2 of Halley-NTR is commit 895a5b7. It is release 1.1 with two
changes of function, made as an ECO on release 1.1's final layout:

* Bit 63 of the action word is the stop flag. A context whose winning
  slice's action word has it set leaves with ``pred`` 0 in place of
  ``P & ~M``. ``hit``, ``next_table``, the tag and the pointer lanes are
  unchanged, and so are a context without a hit and a configuration
  reply. Bit 63 is written and read back as before.
* The IDCODE is ``0x24854001`` (version 2).

Ports, pins, pin order, outline, latency and throughput are those of
release 1.1. ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout
of that commit in an empty build folder (run ``rel10``) rebuilt release 1.1 to
GDS, made the ECO, ran every own check on both layouts and gave ``SIGNOFF
PASS`` from ``signoff run signoff/halley.toml --release`` and ``signoff
run signoff/halley_stop.toml --release``. The figures come from run
``rel8`` (``make signoff`` with ``--record`` from a clean checkout of
commit d24170a), whose records in ``runs/signoff.csv`` the release run
compared its own figures with. The ECO is recorded in
``runs/stop_eco.rst``.

How release 1.2 is built
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL, constraints and flow scripts of release 1.1 stay as they are.
The change to the RTL, the model and the bench is ``eco/stop.patch``,
which ``make CHANGE=stop`` applies to a copy in ``build/halley_stop/src``.
Its design description is ``eco/halley_stop.json`` and its sign-off
configuration ``signoff/halley_stop.toml``, whose frozen table
(``signoff/halley_stop_frozen.toml``) the ECO stage writes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make CHANGE=stop final``
     - release 1.1's final layout where it is missing, then the ECO stage
       and its final stage in ``build/halley_stop/eco`` and ``final``
   * - ``make CHANGE=stop views``
     - release 1.2's hand-off views in ``build/halley_stop/views``
   * - ``make CHANGE=stop handoff``
     - the final netlist and GDS, compressed, with their MD5s, in
       ``build/halley_stop/handoff``
   * - ``make CHANGE=stop stop-frozen``
     - the stop run of the patched bench on release 1.1's RTL, which must
       fail
   * - ``make signoff``
     - both releases, each with every own check and the sign-off command

The final netlist and GDS of release 1.2 are committed in
``handoff/release-1.2``, compressed, with their MD5s in ``MD5SUMS`` (final
netlist ``b64b74c239c3169d41276f2f93c6a412``, GDS without timestamps
``5554d73348f1cd6bdaf3e3165f19712a``). Sign-off's rebuilt check compares
them with the files of its own build, and passed in runs ``rel9`` and ``rel10``. In run
``rel8`` make had not built the files, and the check failed for that
reason (``runs/stop_eco.rst``).

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The limits are those of release 1.1. Every figure is from run ``rel8``.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Target
     - Limit
     - Measured
   * - clock, func and mbist, slow corner
     - 680 ps
     - +20.75 ps setup slack
   * - scan shift on ``clk``
     - 5 ns
     - +438.4 ps setup slack
   * - hold, every mode and corner
     - 8 ps uncertainty
     - +11.75 ps (fast corner)
   * - clock insertion delay
     - 380 ps
     - 334.1 ps (own check, slow corner)
   * - clock skew
     - 60 ps
     - 52.4 ps (own check), 54.0 ps (sign-off)
   * - clock-pin slew
     - 60 ps
     - 53.1 ps slow (own check), 30.8 ps typical (sign-off)
   * - DRC, LVS
     - none
     - router 0, kit deck 0, LVS pass
   * - static IR drop at the peak workload
     - 2.4 %
     - 1.68 % VDD, 2.03 % VSS (estimate)
   * - power at the workload
     - 
     - 108.91 mW (estimate)
   * - utilization
     - 63 %
     - 63.04 %
   * - scan chains
     - 24, within one flop
     - 24 of 524 or 525 flops, 26 lockup latches
   * - bench, coverage, mutants
     - every run, 90 %, 85 % and 70 %
     - 12 of 12 runs, 100 % of lines and branches, 96.7 % and 100 %
   * - gate-level simulation
     - every run on both netlists
     - pass from four starts
   * - scan shift and capture, reset from X, BIST on the final netlist
     - every bit, no unknown control output, every macro
     - pass
   * - timing models against the block
     - 2 ps at every port group
     - six models of 18 checks each, pass
   * - the change's size (goals of ``halley_stop.toml``)
     - at most 400 cells added and 750 nets routed again, no start
       cell removed, resized or moved
     - 331, 627, 0

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is built from the same checkout without ``CHANGE``: ``make
final`` gives its layout in ``build/halley`` with the final netlist MD5
``c4709b55dd9aeef878206ebf05a02a27`` (runs ``rel8`` to ``rel10``), ``make
views`` its views, and ``make CHANGE= signoff-config`` its own checks and
sign-off alone. Its IDCODE is ``0x14854001`` and bit 63 has no function.

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

The sign-off command's pending list is empty. The points left open in
release 1.1 stand (below), and ``runs/stop_eco.rst`` lists what the
change's checks do not cover.

Release 1.1
-----------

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

What release 1.1 holds
~~~~~~~~~~~~~~~~~~~~~~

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

Targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~

The kit's SRAM views are abstracts with typical-only timing. Paths into
and out of the SRAMs are timed at every corner with the typical arcs and
a 10% derate, and the SRAMs' power is the specification's figure, so the
SRAM paths, the power (108.63 mW at the workload, 44.03 mW of it booked
to the SRAMs) and the IR drop are estimates. The activity for power
comes from a bench run without cell delays, so glitch power is left out.

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

The sign-off command's pending list is empty. Two points stay open
outside it:

* Global routing ends with no gcell edge over capacity in the draw that
  the flow takes; the other three draws tried on the same flow end with
  1 to 5, so the margin is small.
* One mutant survives (the ingress table-word clock gate's enable held at
  1), which no output shows; 29 of 30 against the bar of 26.

Both are described in ``runs/closure.rst``.
