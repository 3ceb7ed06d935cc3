Exit ECO (release 2.3)
======================

Release 2.3 adds the exit ID and IDCODE version 3 to release 2.2 as a
metal-only ECO on spare cells. ``make CHANGE=exit final`` checks release
2.2's final netlist and hand-off GDS against their MD5s
(``FAST_FINAL_MD5`` and ``FAST_GDS_MD5`` in the Makefile), then runs the
ECO stage (``flow/exit.tcl`` with ``flow/exit_edit.tcl``) on release
2.2's final DEF and global-route guides, and the final stage
(``flow/exit_final.tcl``), which keeps every filler and decap.

Every figure below comes from the development stand-in of release 2.2,
draw 3 of the spare layout before release 2.2's figures were fixed
(netlist MD5 ``939c6d79911ce9295facaade5183f991``, hand-off GDS MD5
``e81aa3e9fe397a491b50de930db892cc``), passed to make as
``FAST_FINAL_MD5`` and ``FAST_GDS_MD5`` on the command line. Run
``exit1`` is the stage of commit 13924e5 on that stand-in. None of the
figures is release 2.3's.

Edits
-----

The stage finds each net by query and stops where a query does not give
exactly one answer. In each resolve the context enable is the one input
signal of the 16 ``out_pred_q`` D gates whose net, ahead of buffers and
inverters, reaches those gates and nothing else. Its driver is a
two-input AND or OR, and its load term is the input whose fan-in holds
the delay line's last ``valid_line`` register and no ``r4`` register of
the resolve. The default byte is the top byte of the delay line's
``default_line``, the packet flag the top bit of ``cfg_line`` (egress
has none), and ``r4_hit`` the resolve's register of that name. For the
IDCODE, bit 29's D gate (which captures 1) holds the capture term, the
one input that neither bit 28's gate nor bits 29 and 30 supply, and both
gates share the enable, whose complement is their hold term.

.. list-table:: Nets found in run ``exit1``
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Ingress
     - Egress
   * - context enable, its driver
     - ``net8390``, AND2x4 ``remap8638``, active high at 16 AO32
     - ``_30858_``, OR2x6 ``_58706_``, active low at 16 NOR2 (15 through
       an inverter pair)
   * - load term
     - ``_30051_`` on ``remap8638/A``
     - ``_25042_`` on ``_58706_/B``
   * - ``r4_hit``, packet flag
     - ``u_resolve_ing.r4_hit``, ``u_delay_ing.gen_packet.cfg_line[9]``
     - ``u_resolve_egr.r4_hit``, none
   * - default byte
     - ``u_delay_ing.default_line[72]`` to ``[79]``
     - ``u_delay_egr.default_line[72]`` to ``[79]``

IDCODE bit 28 captured 0 through AO32 ``_66649_``. Its D input now takes
an AO22 that ORs the old D with the capture term ``_14063_`` (the TAP
state bit 2) ANDed with the enable ``net8117``, both read off bit 29's
OA33 ``_66651_``.

The not-exit term is a NAND4 of two NOR4 over the default byte's QN
outputs, ``r4_hit``'s QN and the packet flag's QN (egress leaves the
fourth input on its tie-high). Ingress ANDs it into the load term through
an AO22 with its second AND on the tie-low. Egress inverts it and ORs the
exit term into its active-low load term through an AO22 with two inputs
on the tie-high. A register farther than 10 um from its NAND4 is read
through a spare BUFx4 beside it.

.. list-table:: Spares taken in run ``exit1`` (``build/halley_exit/eco/spares_used.tsv``)
   :header-rows: 1
   :widths: 18 16 36 30

   * - Spare
     - Cell
     - Role
     - Place (um)
   * - ``spare_60_1_3``
     - NOR4xp75
     - ingress default bits 79 to 76
     - 167.35, 129.19
   * - ``spare_61_1_3``
     - NOR4xp75
     - ingress default bits 75 to 72
     - 186.73, 130.54
   * - ``spare_60_0_3``
     - NAND4xp75
     - ingress not-exit
     - 167.18, 128.93
   * - ``spare_13_1_0``
     - BUFx4
     - ingress ``r4_hit`` tap
     - 168.40, 111.64
   * - ``spare_57_1_0``
     - BUFx4
     - ingress packet flag tap
     - 107.27, 130.54
   * - ``spare_60_1_5``
     - AO22x1
     - ingress load term
     - 168.40, 129.19
   * - ``spare_47_1_3``
     - NOR4xp75
     - egress default bits 79 to 76
     - 184.73, 70.06
   * - ``spare_48_1_3``
     - NOR4xp75
     - egress default bits 75 to 72
     - 206.28, 69.80
   * - ``spare_47_0_3``
     - NAND4xp75
     - egress not-exit
     - 184.57, 69.80
   * - ``spare_46_0_0``
     - INVx2
     - egress exit
     - 165.89, 69.53
   * - ``spare_46_1_5``
     - AO22x1
     - egress load term
     - 168.24, 69.80
   * - ``spare_17_1_5``
     - AO22x1
     - IDCODE bit 28
     - 220.13, 111.64

The stage connected 51 pins (``connections.tsv``) and routed 50 nets
again (``nets_routed.txt``): the 12 spare outputs, 14 tie nets that lost
an input and 24 nets of the design. The incremental global route left
no gcell edge over its adjusted capacity, and the detailed route ended
with no violation. Stage, final stage and landing gate took 26 s::

  exit: 12 spares used, 51 pins connected, 50 nets touched
  exit: 50 nets routed again
  exit: 0 gcell edges over the adjusted capacity

Timing
------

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

Checks
------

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
---------

With ``u_resolve_egr.r4_hit`` renamed in a copy of the stand-in's DEF the
stage stopped (exit 1)::

  Error: exit: 0 cells for u_resolve_egr r4_hit (^u_resolve_egr\.r4_hit\$), one expected

With one box added on the well layer (1/0) of a copy of run ``exit1``'s
hand-off GDS, ``exit-masks`` failed (exit 2)::

  mask-diff: FAIL: 1 layers outside M1 to M9 and V1 to V8 differ (1/0)

Open
----

* Every figure is the stand-in's. Release 2.2's MD5s go into
  ``FAST_FINAL_MD5`` and ``FAST_GDS_MD5``, and the stage, the checks and
  sign-off must then run again on release 2.2's layout. Until then a
  clean build of ``make CHANGE=exit`` stops at release 2.2's MD5 check,
  and so does ``make CHANGE=exit ci``.
* The stage finds the IDCODE capture term through bit 29's gate, and
  the enable through its load term, as synthesis built them for release
  2.2. Another structure stops the stage.
* Sign-off's slack, routing, drc, lvs, gatesim and the rest of a whole
  run were not run on the ECO.
* The floorplan check's spare distance fails on the stand-in (above).
