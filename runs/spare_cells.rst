Spare cells (release 2.2)
=========================

Release 2.2 is the speed grade laid out again with spare islands for
metal-only changes (specification, section Spare cells). The RTL, bench,
pins, outline and limits are release 2.1's. This record gives the
islands, the global routing at three placer draws, and the figures
against release 2.1.

Islands
-------

``flow/spares.tcl`` places the islands in the floorplan stage, after the
power grid, as fixed cells. The figures are from run ``fast22``
(``make CHANGE=fast final`` on commit a5f9ce6) and its floorplan check.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - islands: channels, bands, east strip
     - 68: 24, 42, 2
   * - spare cells, of which ties
     - 1,096, 280
   * - spare area
     - 110.4 um2, 0.30% of the core, 1.2% of the standard-cell area
   * - floorplan utilization, with and without spares
     - 59.88%, 59.58%
   * - routed utilization, with and without spares
     - 63.96%, 63.66%
   * - islands moved off hot gcells or channel mouths
     - 16
   * - farthest register from its nearest island (centre to centre)
     - 12.9 um (``gen_slice[13].u_slice.word[0]``), 12,624 registers

The routed utilization is held to 63% within one point without the
spares, since the outline was fixed before they existed, and the spares'
0.30% is reported beside it. No allowance was added to sign-off's
structure check (design review, row E2).

The hot gcells come from OpenROAD's router and heatmap on the global
routes of six layouts (``make CHANGE=fast hot-gcells``): release 2.1
(commit dc30110) and the first layout with islands (commit 0ce61e8), each
at draws 3, 1 and 2. Over the three maps of release 2.1 alone, 1,373 runs
of gcells outside the macros were above 90% of their horizontal capacity,
and 1,954 over all six (``flow/hot_gcells.txt``).

The floorplan check was seen to fail on a placed design with one spare
cell moved by 20 um and ten islands taken out of the floorplan's record:
``FAIL 1056 spare cells in 56 islands (106.8 um2), fixed where the
floorplan put them (161 not)`` and ``FAIL every register has a spare
island within 30.9 um of it, at most 15 um``.

Against release 2.1
-------------------

Release 2.1's figures are from run ``fast20``, release 2.2's from run
``fast22`` and, for the flow against sign-off, from ``make CHANGE=fast
timing-correlation`` on its final layout (run ``corr22``, in
``build/halley_fast/correlation``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 2.2
   * - sign-off setup, func and mbist, slow corner
     - +3.87 ps
     - +5.58 ps
   * - sign-off hold, fast corner
     - +12.76 ps
     - +12.04 ps
   * - own skew and insertion, slow corner
     - 37.6 and 329.5 ps
     - 48.4 and 361.7 ps
   * - sign-off skew and latency, slow corner
     - 37.3 and 290.7 ps
     - 46.1 and 313.5 ps
   * - clock-pin slew, own (slow) and sign-off (typical)
     - 47.5 and 24.0 ps
     - 47.2 and 24.5 ps
   * - port-register window, func, slow corner
     - 15.5 of 31.25 ps
     - 16.9 of 31.25 ps (``clk``)
   * - static IR drop, VDD and VSS
     - 1.77 and 1.85 %
     - 1.83 and 2.05 %
   * - power at the workload, typical corner
     - 123.71 mW
     - 123.65 mW
   * - placed cells, with and without spares
     - 52,072
     - 53,675 and 52,579
   * - standard-cell area, with and without spares
     - 8,749 um2
     - 8,860 and 8,749 um2 (spares 110.4)
   * - routed utilization, with and without spares
     - 63.66 %
     - 63.96 % and 63.66 %
   * - SLVT share of the cells
     - 15.9 %
     - 15.6 %
   * - gcell edges over capacity, draws 3, 1 and 2
     - 0, 1 and 1
     - 0, 0 and 0
   * - 20 worst setup endpoints, flow less sign-off
     - up to +13.45 ps (flow better)
     - -0.65 to -0.80 ps (flow worse)
   * - 10 worst hold endpoints at the fast corner, flow less sign-off
     - up to -3.49 ps
     - -0.02 ps at most

The worst setup endpoint of release 2.2 is
``gen_slice[3].u_slice.r0_entry[10]`` from ``slice_res_entry[52]``: +4.87
ps in the flow and +5.58 ps at sign-off. The skew and window grew with
the new placement, with the clock tree's settings of release 2.1. The
standard-cell area without spares (8,749.1 against 8,749.3 um2) stays
release 2.1's, while 507 more cells of the flow's own stand in it.

Release 2.2's window is sign-off's item for ``clk`` in func at the slow
corner. Sign-off's summary figure ``port_skew_ns`` is the widest window
over every clock, mode and corner. In ``fast22`` it reads 25.3 ps, the
window of ``tck``, whose limit is 1 ns. The report of run ``fast20`` is
no longer kept, and no excerpt of it shows whether release 2.1's 15.5 ps
is ``clk``'s item or ``port_skew_ns``. Either way, ``clk``'s own window
in release 2.1 is at most 15.5 ps.

Global routing at three draws
-----------------------------

Each layout was taken to global routing at placer draws 3, 1 and 2 with
the speed grade's settings.

.. list-table:: Gcell edges over capacity after global routing
   :header-rows: 1
   :widths: 52 16 16 16

   * - Flow
     - Draw 3
     - Draw 1
     - Draw 2
   * - release 2.1, no islands (``fast20``, ``draw1t``, ``draw2t``)
     - 0
     - 1
     - 1
   * - 66 islands off release 2.1's hot gcells (0ce61e8)
     - 0
     - 0
     - 4
   * - 66 islands off the hot gcells of both (15963be)
     - 0
     - 0
     - 2
   * - 68 islands, two in the east strip (a5f9ce6, ``fast22``)
     - 0
     - 0
     - 0

With release 2.1's maps alone, 8 of the islands touched gcells that were
hot in their own layout's maps, and draw 2 left 4 edges over capacity, two
in the north band at y 129.4 um. Taking both sets of maps moved 16 islands
and left 2 edges at draw 2, both in the north band. The two islands of
the east strip were added because the first build of release 2.2 (run
``fast21``) failed the island distance at six TAP registers beside the
test pins (26.2 um). Their placement moved the placer's draw, and no
edge was left over capacity at any draw. The edges of all these runs were
3.8 um or more from the nearest island, so the change in overflow comes
from the placement as a whole and not from an island's own wires.

The first build with 66 islands (``fast21``, before the east strip) also
showed the timing fix at work: its ECO read +11.62 ps of setup with the
flow timing as sign-off does. ``XOR2x1`` was replaced by ``XOR2x2`` in the
islands after the detailed placer's check failed at 16 islands, where the
cell's M2 pin lay under a supply via stack.

Margin over placer draws
------------------------

Draws 1 and 2 were laid out with the flow of 67c7f4b by ``make
CHANGE=fast margin DRAW=N`` (runs ``draw1s`` and ``draw2s``), which ran
the landing gate, the clock check and sign-off's clocks check, and then
``signoff run signoff/halley_fast.toml -D build=build/fast_drawN --only
slack,ir``. Every figure holds at every draw, and the row
``halley_fast.margin_overflow`` has left the pending list.

.. list-table:: Margin at three placer draws, release 2.2
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - Draw 3 (``fast22``)
     - Draw 1
     - Draw 2
     - Limit
   * - global-route overflow (gcell edges)
     - 0
     - 0
     - 0
     - 0
   * - setup and hold after the tree (ps)
     - +7.65, +5.33
     - +9.00, +5.54
     - +9.45, +5.15
     - 0
   * - landing gate, func: setup at SS, hold at FF (ps)
     - +4.87, +12.07
     - +3.30, +11.87
     - +7.05, +12.34
     - 0
   * - own skew and insertion at the slow corner (ps)
     - 48.4, 361.7
     - 46.5, 337.0
     - 46.1, 331.7
     - 60, 380
   * - clock-pin slew at the slow corner (ps)
     - 47.2
     - 44.2
     - 52.5
     - 60
   * - sign-off's port-register window of ``clk``, func, SS (ps)
     - 16.9
     - 17.8
     - 22.1
     - 31.25
   * - sign-off's setup and hold (ps)
     - +5.58, +12.04
     - +3.59, +11.84
     - +6.55, +12.33
     - 0
   * - sign-off's static IR drop, VDD and VSS (%)
     - 1.83, 2.05
     - 1.80, 2.25
     - 1.67, 2.15
     - 2.4

The port-register window of ``clk`` is wider than release 2.1's (15.5,
16.1 and 19.5 ps) at every draw, and draw 3's insertion is 18 ps under
its limit. The reports of release 2.1's draws are no longer kept, so
each of its figures bounds its ``clk`` window from above, as for
``fast20`` in the section above. Sign-off's ``port_skew_ns`` reads 25.3,
21.3 and 24.9 ps at draws 3, 1 and 2, each the window of ``tck``.
The flow read setup at draw 1 0.29 ps worse than sign-off (+3.30 against
+3.59 ps), which is the direction that the ECO's 1 ps of margin allows.
