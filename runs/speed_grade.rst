Speed grade at 1.6 GHz
======================

The speed grade (level ``halley_fast``) is release 1.2's function on a
625 ps clock. Its sources are release 1.2's (``eco/stop.patch`` applied
to a copy of ``rtl/`` and ``model/``) and its constraints are the block's
with ``set clk_period 625`` in ``func.sdc`` and ``mbist.sdc``, written by
make to ``build/halley_fast/constraints``. It is built in full by the same
flow scripts as release 1.1, with the same outline and placer draw.

Synthesis and placement
-----------------------

Synthesis for 625 ps gives 40,154 cells (release 1.2: 39,737), 4.4% under
the plan's 42,000, so no explanation of the count was needed. Sign-off
counts 40,106 logic cells (buffers and ties aside). The registers are
release 1.2's 12,606 and the chains hold 524 or 525 flops, as in release
1.2.

Release 1.2's layout timed at 625 ps misses by 38.87 ps, with the R2 to
R3 pointer adders worst (Speed grade timing study). Synthesis for 625 ps
maps those adders faster, so the placed design meets 625 ps at +5.68 ps
with scan flops, clock gates, OCV and uncertainty in (``make CHANGE=fast
place``, run ``fast1``). No path called for a change in the logic, and the
speed grade keeps release 1.2's RTL.

.. list-table:: Worst setup slack by path group at 625 ps, func (``make CHANGE=fast timing-study``)
   :header-rows: 1
   :widths: 16 28 28

   * - Group
     - Release 1.2's layout
     - Speed grade, run ``fast1``
   * - pointer
     - -38.87 (129 failing)
     - +18.80
   * - north_in
     - -27.93 (63)
     - +7.12
   * - sram_in
     - -26.49 (15)
     - +20.88
   * - other
     - -35.92 (14)
     - +17.52
   * - south_out
     - -8.53 (1)
     - +35.24
   * - bist
     - -6.56 (1)
     - +45.78
   * - arbiter
     - +10.90
     - +25.29
   * - all
     - -38.87 (223)
     - +7.12

RTL freeze
----------

The speed grade's RTL is frozen with release 1.2's (commit db62142 for
``rtl/``, ``eco/stop.patch`` as split in commit b177cca), with ``SLICES`` =
20. Its outline stays release 1.1's 275.94 x 137.97 um, at which the first
full pass routed to 63.4% utilization (sign-off, run ``fast1``), and a
goal of ``signoff/halley_fast.toml`` holds the die area to 38,000 to
38,100 um2. The macro table is release 1.1's, since the floorplan script
places the same columns in the same outline (``floorplan: columns`` in
the stage log). A later change to the speed grade's RTL needs a reason
from a report, a review or a failing test.

First full pass
---------------

Run ``fast1`` was ``make CHANGE=fast signoff-config`` on the working copy
over commit 28a0c1a, whose files are committed unchanged in the commit of
this record. Layout took 5 minutes and sign-off 15.

.. code-block:: text

   SIGNOFF FAIL halley_fast (not signed off): 28 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels, faults
   setup/func/SS  0.00297 ns, slice_res_action[25] to gen_slice[3].u_slice.r0_action[4]
   hold/shift/FF  0.008355 ns, slice_res_entry[275] to gen_slice[19].u_slice.r0_entry[9]
   port_skew/func/SS/clk  0.025034 ns (at most 0.03125)
   drop/VSS  2.3696 % (at most 2.4), 16.6 mV at gen_slice[6].u_slice.r4_stats[15]

.. list-table:: Figures of run ``fast1`` against release 1.2 (run ``rel8``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2, 680 ps
     - Speed grade, 625 ps
   * - setup, hold (ps)
     - +20.75, +11.75
     - +2.97, +8.36
   * - own skew, insertion, slew at SS (ps)
     - 52.4, 334.1, 53.1
     - 45.4, 337.4, 63.4
   * - sign-off port-register window (ps)
     - 25.8 of 34
     - 25.0 of 31.25
   * - IR drop, VDD and VSS
     - 1.68%, 2.03%
     - 2.01%, 2.37%
   * - power (mW)
     - 108.91
     - 121.71
   * - cells placed, SLVT share
     - 51,455, 13.2%
     - 52,216, 14.9%
   * - global-route overflow (edges)
     - 0
     - 8
   * - router DRC
     - 0
     - 0

The worst input and output of each edge, from the flow's extraction of
the same layout (``timing-study`` on the final DEF), are north input
+7.12 ps (sign-off +2.97 ps), north output +31.51 ps, west input +37.62 ps,
west output +43.54 ps, south output +35.24 ps and the south credit inputs
+41.05 ps.

Misses by class:

* Record. ``runs/signoff.csv`` has no row for ``halley_fast``, so sign-off's
  record check fails until a run with ``--record`` (row ``halley_fast:record``
  of ``tb/pending``).
* Clock slew. The own clock check reads 63.4 ps at the slow corner on the
  inputs of the leaf buffers under the egress slot 5 clock gate
  (``clkbuf_leaf_9__14037_/A``), in every mode, against 60 ps. The gate is
  at tap 4 and drives ten leaf buffers spread over 54 x 25 um directly.
  Sign-off's slew check, at the typical corner, passes at 26.9 ps.
* Global route. 8 gcell edges stay over capacity after global routing, all
  horizontal and in the middle band west of the die centre (x 45 to 84 um,
  y 68 to 75 um), where the clock trunk and the H-tree root cross it. The
  router then finished with no violation.

The IR drop on VSS, 2.37% against 2.4%, passes with little room, and its
worst point is at the north band above slice 6.

.. image:: ../doc/layout_fast.png
   :width: 600
