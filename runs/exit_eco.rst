Exit ECO (release 2.3)
======================

Release 2.3 adds the exit ID and IDCODE version 3 to release 2.2 as a
metal-only ECO on spare cells. ``make CHANGE=exit final`` checks release
2.2's final netlist and hand-off GDS against their MD5s
(``FAST_FINAL_MD5`` and ``FAST_GDS_MD5`` in the Makefile), then runs the
ECO stage (``flow/exit.tcl`` with ``flow/exit_edit.tcl``) on release
2.2's final DEF and global-route guides, and the final stage
(``flow/exit_final.tcl``), which keeps every filler and decap. Run
``exit2`` is that stage on release 2.2 (commit 3f444c0), and run
``exit22`` its whole sign-off with every own check. The stage was first
written on a stand-in (section Development on a stand-in).

Edits
-----

The stage finds each net by query and stops where a query does not give
exactly one answer. In each resolve the context enable is the one input
signal of the 16 ``out_pred_q`` D gates whose net, ahead of buffers and
inverters, reaches those gates and nothing else. Its load term is the one
net at the enable driver's inputs whose fan-in holds the delay line's
last ``valid_line`` register and no ``r4`` register of the resolve, and
the driver's Liberty function must hold it as an AND or an OR factor.
The default byte is the top byte of the delay line's ``default_line``,
the packet flag the top bit of ``cfg_line`` (egress has none), and
``r4_hit`` the resolve's register of that name. For the IDCODE, bit 29's
D gate (which captures 1) holds the capture term, the one input that
neither bit 28's gate nor bits 29 and 30 supply, and both gates share
the enable, whose complement is their hold term.

.. list-table:: Nets found in run ``exit2``
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Ingress
     - Egress
   * - context enable, its driver
     - ``_30061_``, AO32x2 ``_57909_``, active high
     - ``_30858_``, AO21x2 ``remap8894``, active low
   * - load term
     - ``net7765`` on ``_57909_/A3`` and ``B1`` (an AND factor)
     - ``net5115`` on ``remap8894/B`` (an OR factor)
   * - ``r4_hit``, packet flag
     - ``u_resolve_ing.r4_hit``, ``u_delay_ing.gen_packet.cfg_line[9]``
     - ``u_resolve_egr.r4_hit``, none
   * - default byte
     - ``u_delay_ing.default_line[72]`` to ``[79]``
     - ``u_delay_egr.default_line[72]`` to ``[79]``

The not-exit term is a NAND4 of two NOR4 over the default byte's QN
outputs, ``r4_hit``'s QN and the packet flag's QN (egress leaves the
fourth input on its tie-high). Ingress ANDs it into the load term through
an AO22 with its second AND on the tie-low. Egress inverts it and ORs the
exit term into its active-low load term through an AO22 with two inputs
on the tie-high. A register farther than 10 um from its NAND4 is read
through a spare BUFx4 beside it. IDCODE bit 28 captured 0 through AO32
``_66649_``; its D input now takes an AO22 that ORs the old D with the
capture term ``net7627`` ANDed with the enable ``net7768``.

.. list-table:: Spares taken in run ``exit2`` (``build/halley_exit/eco/spares_used.tsv``)
   :header-rows: 1
   :widths: 18 16 36 30

   * - Spare
     - Cell
     - Role
     - Place (um)
   * - ``spare_60_1_3``, ``spare_61_1_3``
     - NOR4xp75
     - ingress default bits 79 to 76 and 75 to 72
     - 167.35, 129.19 and 186.73, 130.54
   * - ``spare_13_0_3``
     - NAND4xp75
     - ingress not-exit
     - 169.45, 111.38
   * - ``spare_8_1_0``
     - BUFx4
     - ingress packet flag tap
     - 118.99, 90.58
   * - ``spare_46_1_5``
     - AO22x1
     - ingress load term
     - 168.24, 69.80
   * - ``spare_15_1_3``, ``spare_14_1_3``
     - NOR4xp75
     - egress default bits 79 to 76 and 75 to 72
     - 169.61, 49.01 and 169.61, 27.95
   * - ``spare_15_0_3``
     - NAND4xp75
     - egress not-exit
     - 169.45, 48.73
   * - ``spare_47_1_0``
     - BUFx4
     - egress ``r4_hit`` tap
     - 183.52, 70.06
   * - ``spare_15_1_5``, ``spare_15_0_0``
     - AO22x1, INVx2
     - egress load term and exit
     - 170.67, 49.01 and 168.32, 48.73
   * - ``spare_63_1_5``
     - AO22x1
     - IDCODE bit 28
     - 228.18, 130.54

The stage connected 52 pins and routed 48 nets again
(``nets_routed.txt``), and sign-off's frozen check counts the same 48.
The incremental global route left no gcell edge over its adjusted
capacity, and the detailed route ended with no violation::

  exit: 12 spares used, 52 pins connected, 48 nets touched
  exit: 48 nets routed again
  exit: 0 gcell edges over the adjusted capacity

Results
-------

.. list-table:: Release 2.3 (``exit22``) against release 2.2 (``fast22``)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.2
     - Release 2.3
   * - flow's setup and hold, func (landing gate)
     - +4.87, +12.07 ps
     - +4.87, +12.07 ps
   * - through the new logic, flow, setup and hold
     - 
     - +89.82 ps (``u_resolve_ing.out_pred_q[11]``), +76.14 ps
       (``u_tap.idcode_shift[28]``)
   * - sign-off setup and hold
     - +5.58, +12.04 ps
     - +5.06, +12.04 ps
   * - sign-off skew, latency, window of ``clk`` (func, slow corner)
     - 46.1, 313.5, 16.9 ps
     - 46.1, 313.5, 16.9 ps
   * - IR drop VDD, VSS
     - 1.83, 2.05 %
     - 1.83, 2.05 %
   * - power at the workload
     - 123.65 mW
     - 123.66 mW
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0 (goals 0)
   * - base layers, placement, clock tree, ports, pins, pin order, outline
     - 
     - 0 changes each
   * - nets routed again
     - 
     - 48 (goal at most 60)
   * - changed layers (``exit-masks``)
     - 
     - M2 to M7, V1 to V6

In ``exit22`` every own check passed: the landing gate in the three
modes, the clock check, the floorplan and scan check (every register
within 12.9 um of an island), scan shift and capture, reset from X, both
BIST runs on the final netlist with release 2.3's bench (IDCODE
``0x34854001``), the views with their model check, ``exit-frozen`` and
``exit-guard`` (each failing the patched ``stop`` run, as they must) and
``exit-masks``. Sign-off gave ``SIGNOFF PASS`` with 29 checks, equiv and
frozen among them, and 29 of 30 mutants caught.

Development on a stand-in
-------------------------

The stage was written on a stand-in of release 2.2, draw 3 of the layout
with 66 islands before the east strip's islands were added (run
``fast21``, netlist MD5 ``939c6d79911ce9295facaade5183f991``). The runs
below are on it. On release 2.2 synthesis built the enables with AO32
and AO21 drivers where the stand-in had AND2 and OR2, so the stage now
reads the driver's function in place of its name.

Timing on the stand-in
~~~~~~~~~~~~~~~~~~~~~~

The first runs followed the enable itself: its loads moved to the new
gates' output. Two spare stages on that late path missed setup in every
arrangement tried, because the enable arrives from the winner's stop
logic with 41.9 ps (ingress) and 53.3 ps (egress) of slack. The load term
comes straight from registers and keeps over 100 ps through the new
logic, so the exit term joins it ahead of the enable's driver, and the
enable and its loads keep their wires. In run ``exitE`` the packet flag's QN drove 55 um of wire to
its NAND4, and the path from that flag to ``out_next_table_q[1]`` fell to
+1.8 ps, so run ``exit1`` reads the flags through spare buffers.

.. list-table:: Worst setup slack through the new logic, flow's extraction, slow corner
   :header-rows: 1
   :widths: 14 50 18 18

   * - Run
     - Arrangement
     - Ingress (ps)
     - Egress (ps)
   * - ``exitA``
     - NAND2 and INVx2 on the enable, nearest its driver and the NAND4
     - -51.9
     - -59.1
   * - ``exitB``
     - NAND2 and INVx2 on the enable, next to its loads
     - -13.7
     - -21.3
   * - ``exitC``
     - one AO22 on the enable, next to its loads
     - -48.0
     - -24.6
   * - ``exitD``
     - as ``exitB``, last stage split by groups of loads
     - -26.3
     - +1.5
   * - ``exit1``
     - AO22 on the load term, flags through spare buffers
     - +180.5
     - +104.2

The flow times the result as the landing gate does (``load_extraction``
in ``flow/setup.tcl``, the SPEF read for each scene). The stand-in
without the change was timed with the same extraction for the before
column.

.. list-table:: Timing of run ``exit1`` against the stand-in, func
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Stand-in
     - Run ``exit1``
   * - worst setup slack, slow
     - +12.16 ps
     - +12.16 ps
   * - worst hold slack, fast
     - +12.75 ps
     - +12.75 ps
   * - ``u_resolve_ing.out_pred_q`` setup, hold
     - +41.85, +36.97 ps
     - +41.71, +36.98 ps
   * - ``u_resolve_egr.out_pred_q`` setup, hold
     - +53.25, +29.07 ps
     - +53.14, +29.07 ps
   * - through the new logic, setup, hold
     - 
     - +104.2, +81.4 ps
   * - ``u_tap.idcode_shift[28]`` setup, hold (``tck``)
     - 
     - +4246.2, +81.4 ps

Sign-off's slack check was not run on the ECO.

Checks on the stand-in
~~~~~~~~~~~~~~~~~~~~~~

Sign-off run ``exit_dev`` (``signoff run signoff/halley_exit.toml --only
frozen,equiv,rtl,placement,goals -j 4 --out build/signoff/exit_dev``)::

  PASS  placement    4 of 4 items passed, 28 s
  PASS  frozen       7 of 7 items passed, 110 s
  PASS  equiv        6 of 6 items passed, 112 s
  PASS  rtl          6 of 6 items passed, 123 s
  ERROR goals        7 of 9 items passed, 0 s

The frozen check found 0 changes in base layers, placement, clock tree,
ports, pins, pin order and outline, with no exception. The equiv check
proved 1409 outputs and 12,606 registers equal to the synthesized
patched RTL. The goals check failed only on the two bench figures,
which that run did not measure.

.. list-table:: Frozen figures, run ``exit_dev``
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Goal
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0 each
   * - nets routed again
     - 51
     - at most 60

Sign-off counts 51 nets routed again where the stage counts 50.

The own checks on run ``exit1``: the landing gate passed in all three
modes (func +12.16 ps setup, +12.75 ps hold, no router violation, no
open), the clock check passed in every mode (func, slow: 48.1 ps of skew,
335.4 ps of insertion), the scan shift, reset from X, both BIST runs and
the six capture runs passed with release 2.3's bench (IDCODE
``0x34854001``), the views passed (abstract 14 checks, six models of 18
checks each, in 58 s), and ``exit-frozen`` and ``exit-guard`` failed as
they must. The floorplan check failed one item, as it does on the stand-in's
own placed design::

  FAIL  every register has a spare island within 26.2 um of it, at most 15 um (12626 registers, farthest u_tap.ir_shift\[0\]$_DFFE_PP_)

``exit-masks`` compared the hand-off GDS of the stand-in and of run
``exit1`` in 153 s and passed. The changed layers are M2 to M7 and V1 to
V6, which ``build/halley_exit/handoff/changed_layers.txt`` lists and the
hand-off's ``MD5SUMS`` names.

Bad input
~~~~~~~~~

With ``u_resolve_egr.r4_hit`` renamed in a copy of the stand-in's DEF the
stage stopped (exit 1)::

  Error: exit: 0 cells for u_resolve_egr r4_hit (^u_resolve_egr\.r4_hit\$), one expected

With one box added on the well layer (1/0) of a copy of run ``exit1``'s
hand-off GDS, ``exit-masks`` failed (exit 2)::

  mask-diff: FAIL: 1 layers outside M1 to M9 and V1 to V8 differ (1/0)

Open
----

* The stage finds the IDCODE capture term through bit 29's gate and the
  load term through the enable driver's function, as synthesis built them
  for release 2.2. Another structure stops the stage.
* The stand-in's floorplan check failed the island distance at six TAP
  registers, which release 2.2's east-strip islands mend.
