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
   * - sign-off port-register window of ``clk``, func, SS (ps)
     - 23.9 of 34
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

Both windows are sign-off's item ``port_skew/func/SS/clk``, that of
``fast1`` from the excerpt above and release 1.2's from its sign-off
report, whose recorded figures are those of ``rel8``. Sign-off's summary
``port_skew_ns`` is the widest window over every clock, mode and corner.
In release 1.2 it reads 25.8 ps, the window of ``clk`` in shift, whose
limit is 250 ps.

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

Closure
-------

Each run below is ``make CHANGE=fast final`` on the flow of its row,
judged by the own checks and, where named, by sign-off. Slack in the
table is the flow's own extraction after the ECO stage unless the row
says sign-off.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Change
     - Result
   * - ``fast1``
     - release 1.1's flow
     - slew 63.4 ps, pins moved up to 35.3 um (1,904 of 2,010)
   * - ``fast3``
     - pins copied from release 1.1's floorplan; a gate's registers
       under one tap split into parts of at most 50 um
     - slew 54.7 ps, skew 63.2 ps (fails), overflow 2
   * - ``fast5``
     - taps aligned on their latest sinks after the lockup latches
     - skew 53.7 ps in func but 70.5 ps in shift: the TAP data-register
       branch had been aligned before the taps moved, and the lockup
       latches set the target
   * - ``fast6``
     - taps aligned first, lockup latches left out
     - skew 55.6 ps, insertion 365.6 ps, overflow 0, setup -4.08 ps after
       the hold ECO on global-route estimates
   * - ``fast7``
     - ECO with a full setup repair after the hold repair
     - 10,148 nets routed again, setup +0.17 ps, hold +4.10 ps
   * - ``fast8``
     - ECO setup repair a few cells at a time
     - setup -1.38 ps
   * - ``fast9``
     - ECO on the extracted routed wires, setup margin 3 ps
     - flow +2.88 ps; sign-off -0.76 ps at ``slice_res_entry[67]``, 5
       endpoints, every other check passed
   * - ``try12``, ``try30``
     - north input registers held in a band under their pins, 12 or 30
       um deep
     - overflow 24 in both; dropped
   * - ``fast11``
     - setup margin 8 ps
     - sign-off -0.80 ps at the same input, 1 endpoint
   * - ``ch1``
     - 60% density beside every SRAM pin edge, draw 1
     - overflow 20; dropped
   * - ``fast12``
     - placer's band under the clock spine from 20 um, ECO setup margin
       12 ps, tap alignment stopped 6 ps past the target
     - utilization 64.12%, over the floorplan check's 64%: the ECO's 10 ps
       of hold margin on extracted wires added 1,092 buffers
   * - ``fast_e``
     - ``fast12`` with 5 ps of ECO hold margin
     - 98 hold buffers, utilization 63.92%; sign-off slack check setup
       +14.2 ps, hold +11.8 ps
   * - ``sl1``
     - tap trees aimed at 40 ps of slew, draw 1
     - slew 47.9 ps (63.8 ps before), skew 51.3 ps
   * - ``fast13``
     - the flow as committed in d1e2cc5
     - slew 63.1 ps at a clock gate's clock pin under tap 6, driven by a
       BUFx4 leaf buffer with two other gates
   * - ``fast14``
     - BUFx12 ahead of every clock gate
     - slew 52.8 ps, skew 65.6 ps: the gated branches came early; dropped
   * - ``v1``, ``v3``
     - tap trees without BUFx4 (``v1``), or aimed at 30 ps (``v3``)
     - ``v1`` skew 67.0 ps, dropped; ``v3`` skew 54.5 ps, slew 45.4 ps,
       insertion 354.7 ps, overflow 0
   * - ``fast15``
     - ``v3`` as committed in 60e7831, whole sign-off
     - every check but ir passed; VSS drop 2.42% at an SRAM clock buffer
       in the north band (VDD 1.83%)
   * - ``fast16``
     - M7 straps at 5.4 um, whole sign-off with ``--record`` (commit
       2fa1fea)
     - 28 checks passed, rebuilt failed against the hand-off files of
       ``fast13``, which were replaced; VSS 2.399%, overflow 1
   * - ``fast17``
     - placer aim at 0.9 of the router's capacities and the TAP branch's
       mux driver (working copy), draw 1, whole sign-off
     - slack failed, -3.23 ps at the north input ``slice_res_entry[3]``
       (flow +8.01 ps); VSS 2.009%, VDD 1.71%; overflow 0
   * - ``fast18``
     - flow of 4e014b7 (tap trees built one by one), draw 3, whole
       sign-off with ``--record``
     - ir failed, VSS 2.4099% beside slice 2's SRAM clock buffer; every
       other check passed, setup +3.50 ps; overflow 0
   * - ``fast19``
     - SRAM clock buffers on the first M5 strap into the channel
     - landing gate failed, setup -8.42 ps after the ECO at the north
       input ``slice_res_entry[109]``
   * - ``fast20``
     - ECO in two rounds (flow of c4b9c6e), draw 3, whole sign-off with
       ``--record``
     - ``SIGNOFF PASS`` (29 passed), every own check passed; setup +3.87
       ps, VSS 1.85%, overflow 0

The cause of the slew was a gate at one tap that drove ten leaf buffers
over 54 x 25 um, which the tree builder gave no level of its own. A gate's
registers under one tap are now split along their longer side while they
spread wider than 50 um (half perimeter), each part with a copy of the
gate on the same enable, and the tap trees aim at 40 ps. The cause of the
skew was the tap trees themselves: the H-tree balances the taps' inputs,
but the latest sinks of the taps ended 298 to 347 ps apart (estimates of
``fast6``'s tree stage). Each tap now takes BUFx4 cells ahead of its tap
buffer, about 23 ps each, until its latest register is near the latest
tap's, before the TAP data-register branch and the lockup latches are
placed, which follow the registers' mean arrival. The north inputs came
short because their setup paths hold hold buffers that the repair on
global routes sized for the estimate. The ECO stage now reads the
extracted wires, where 5 ps of hold margin needs few buffers, and then
repairs setup with 12 ps of margin for the difference to sign-off's
extraction. The overflow lay along the clock trunk's run in the middle
band, west of the band that release 1.1's placement holds at half
density, and the band now starts where the trunk turns into the middle
band. The tap trees at the builder's default slew drove clock gates'
clock pins with BUFx4 leaf buffers, and aimed at 30 ps they take larger
cells there. The VSS drop at 1.6 GHz is largest in the north band, the
part of the die farthest from the VSS bumps, and M7 straps at twice the
density brought it from 2.42% to 2.399%, which leaves no room.

Margin over placer draws
------------------------

The flow keeps placer draw 3 (``PLACER_SEED`` in ``tools/tools.mk``). Draws
1 and 2 were laid out with the flow of c4b9c6e by ``make CHANGE=fast
margin DRAW=N``, which runs the layout, the landing gate, the clock check
and sign-off's clocks check in ``build/fast_drawN`` (runs ``draw1t`` and
``draw2t``). Setup and hold after the tree are the tree stage's, on
placement estimates after its repair; the routed figures are the landing
gate's, from the flow's extraction.

.. list-table:: Margin at three placer draws, flow of c4b9c6e
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - Draw 3 (``fast20``)
     - Draw 1
     - Draw 2
     - Limit
   * - global-route overflow (gcell edges)
     - 0
     - 1
     - 1
     - 0
   * - setup after the tree (ps)
     - +1.95
     - +8.14
     - +9.40
     - 0
   * - hold after the tree, and routed at FF (ps)
     - +5.32, +12.36
     - +5.05, +12.21
     - +6.05, +13.20
     - 0
   * - own skew at the slow corner (ps)
     - 37.6
     - 41.3
     - 55.1
     - 60
   * - insertion at the slow corner (ps)
     - 329.5
     - 336.8
     - 350.7
     - 380
   * - clock-pin slew at the slow corner (ps)
     - 47.5
     - 51.3
     - 49.9
     - 60
   * - sign-off's port-register window, func, SS (ps)
     - 15.5
     - 16.1
     - 19.5
     - 31.25
   * - routed setup (ps)
     - +11.80
     - +12.84
     - +3.03
     - 0
   * - sign-off's setup and hold, every mode and corner (ps)
     - +3.87, +12.76
     - +5.46, +11.69
     - +4.53, +12.60
     - 0
   * - sign-off's static IR drop, VDD and VSS (%)
     - 1.77, 1.85
     - 2.14, 2.04
     - 1.73, 1.99
     - 2.4

Every figure holds at every draw but global routing at draws 1 and 2,
each of which leaves one edge over capacity by one track, and the router
then finishes both with no violation (row ``halley_fast.margin_overflow``
of ``tb/pending``). Draw 1's edge lies in the middle band at the mouth of
the channel between slices 10 and 12 (x 173.3, y 76.4 um), draw 2's in
the south band under slice 11's SRAM (x 156.2, y 13.1 um), in a routing
cell of 16 tracks. Draw 2's skew, 55.1 ps, is the
nearest of the clock figures to its limit, and its routed setup, +3.03
ps in the flow's extraction, is below the 12 ps that the ECO aims at,
which its second round did not reach. Sign-off's slack check on draws 1
and 2 (``signoff run --only slack`` on ``build/fast_drawN``) passed with
+5.46 and +4.53 ps of setup, so the flow's extraction read the north
inputs 7 ps better than sign-off at draw 1 and 1.5 ps worse at draw 2.
Its IR check on the same layouts (``--only ir``, runs ``ir_draw1`` and
``ir_draw2``) passed, with the largest drop, 2.14% of VDD, at a clock tap
buffer of draw 1 in the middle band (172.0, 51.6 um).

The clocks reports of sign-off at the three draws are no longer kept,
and no excerpt of them shows whether each window in the table is
sign-off's item for ``clk`` or its summary ``port_skew_ns``, the widest
window over every clock, mode and corner. Either way, ``clk``'s own
window is at most the figure given.

The release 2.0 flow (2fa1fea) missed at every draw: global routing
ended with 1, 3 and 3 edges over capacity at draws 3, 1 and 2, and draw 2
read 63.7 ps of slew at the root of the TAP data-register branch. The
layouts before global routing were made by the flow's stage scripts from
the same floorplan (runs ``mA`` to ``mF``), and the whole layouts by make.

* The edges lay at SRAM corners, at the mouths of the channels between
  the SRAM columns and in the north band. There the placer's routes
  exceed capacity, but it judged them with capacities of its own (the
  top 1% of routing cells at 1.067 of its aim, draw 3) and swelled no
  cell. Given the router's layer adjustments before placement (run
  ``mA``), the three draws left 1, 1 and 1 edges; aiming the swelling at
  0.9 of capacity as well (``FLOW_ROUTE_AIM``, run ``mB``) left 0, 0 and
  0 with the tree of that time. The later tree changes move clock
  buffers, and the edges came back at one or two draws (3 at draw 2 in
  run ``mD``, 1 at draws 1 and 2 now). An aim of 0.85 left 3 edges at
  draw 1 (run ``mF``) and was dropped, and so was a round that gave the
  cells around each edge left over capacity a site of room on either
  side and routed again (run ``mE``, draw 2: 3 edges after each of three
  rounds), since those edges are short of capacity rather than crowded
  with pins.
* The TAP data-register clock mux is an AO22x2 beside the H-tree root,
  and at draw 2 the tree builder put the branch's root buffer 35 um from
  it. A BUFx12f now stands beside the mux and takes all of its loads
  (``FLOW_CLOCK_MUX_DRIVER``); at draw 2 the branch's worst slew was then
  31.8 ps (mode shift, slow corner, run ``mD`` routed).
* With the new placement, draw 3 missed insertion (384.0 ps) and own skew
  (60.8 ps, run ``mB3``, routed). The tree builder, given all 16 tap nets
  in one call, made tap 1's tree two levels deeper than the others (115.4
  to 130.7 ps against 73 to 92 ps), with a first-level buffer in the west
  channel 40 um from its only load and the other branches padded to
  match, and the tap alignment lifted every other tap to it. The same tap
  built alone took 81.5 to 91.2 ps (run ``mC``). Each tap's tree is now
  built in a call of its own (``FLOW_CLOCK_TAP_EACH``).
* Run ``fast18`` (flow of 4e014b7, whole sign-off) failed ir alone: VSS
  drop 2.4099% against 2.4% at (67.7, 121.5) um, beside slice 2's SRAM
  clock buffer. That buffer stood 2 um off the SRAM's pin edge, at the
  end of channel rails that stop short of the M5 strap over the halo and
  so take current from one side only. The SRAM clock buffers now stand
  on the first M5 strap into their channel (``FLOW_SRAM_CLOCK_AT_STRAP``).
* Run ``fast19`` (that change) stopped at the landing gate with -8.42 ps
  of setup at the north input ``slice_res_entry[109]``: the ECO had put a
  hold buffer behind a BUFx2 on a 17.7 fF wire and, timing the new nets
  on estimates, had seen no violation. The ECO now runs a second round on
  the routed wires of the first (``FLOW_ECO_ROUNDS``), which took that
  layout to +11.80 ps (run ``mG``).

Three further changes were tried on the flow of e12d40c, each from the
same floorplan (or a new one where the grid changed) to global routing
at the three draws, and none was taken:

.. list-table:: Gcell edges over capacity after global routing
   :header-rows: 1
   :widths: 46 18 18 18

   * - Flow
     - Draw 3
     - Draw 1
     - Draw 2
   * - c4b9c6e (``fast20``, ``draw1t``, ``draw2t``)
     - 0
     - 1
     - 1
   * - router given 50 rounds of rip-up in both calls (``mH``)
     -
     - 1
     - 1
   * - M6 straps at 10.8 um in place of 5.4 um (``mI``)
     - 0
     - 2
     - 0
   * - channel mouths held to 50% density, 4 um into the channel and
       the band (``mL``)
     - 8
     - 3
     - 2

* The router ends its rip-up rounds at the sixth, whatever round limit
  it is given, once every edge left over its adjusted capacity still has
  free tracks. Those edges keep one track of more demand than the
  adjustment allows, and detailed routing finishes them clean.
* The edges of every run lie in the three bands, mostly between x = 126
  and 176 um, where the horizontal layers are full: the route guides
  through draw 1's edge are 6 on M6, 8 on M4 and 6 on M2, against 20
  tracks that the layer adjustments leave there (congestion report).
  Half the M6 straps free about 7% of M6's tracks (one strap pair and
  its spacing take 0.8 of every 5.4 um), but they moved the edges rather
  than removing them, and the M5 straps would then carry current twice
  as far between feeds, which sign-off's IR check was not run on.
* Holding the channel mouths at half density pushed their cells into the
  bands beside them, and more edges were left over, 8 at draw 3.

The row ``halley_fast.margin_overflow`` therefore stays open with its best
figure, 0 edges at the flow's draw and 1 at each of the others, all with
free tracks and routed without violation.

Release figures
---------------

Release 2.1's figures are those of run ``fast20``, whose layout the
release candidate dc30110 holds (final netlist MD5 ``798904b5...``).
The release run ``rel12``, ``make signoff SIGNOFF_ARGS=--release`` from a
clean checkout of that commit in an empty build folder, rebuilt the same
netlist and gave ``SIGNOFF PASS`` for ``halley_fast`` (30 checks, rebuilt
and record among them), ``halley`` and ``halley_stop``, with every own
check of the three passing, in 52 minutes. Release 2.0's column is that of run ``fast16`` (commit
e978c4c).

.. list-table:: Speed grade against release 1.2 (run ``rel8``)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2, 680 ps
     - Release 2.0 (``fast16``)
     - Release 2.1 (``fast20``)
   * - setup, hold (ps)
     - +20.75, +11.75
     - +6.57, +12.69
     - +3.87, +12.76
   * - own skew, sign-off clock_skew (ps)
     - 52.4, 54.0
     - 41.8, 39.1
     - 37.6, 37.3
   * - insertion, clock-pin slew at SS (ps)
     - 334.1, 53.1
     - 354.9, 44.1
     - 329.5, 47.5
   * - port-register window, func, SS (ps)
     - 23.9 of 34 (``clk``)
     - 15.6 of 31.25
     - 15.5 of 31.25
   * - IR drop, VDD and VSS
     - 1.68%, 2.03%
     - 1.83%, 2.399%
     - 1.77%, 1.85%
   * - power (mW)
     - 108.91
     - 123.85
     - 123.71
   * - synthesized cells, placed cells
     - 39,715, 51,455
     - 40,132, 52,445
     - 40,132, 52,072
   * - cell area (um2), utilization
     - 8,520, 63.0%
     - 8,760, 63.7%
     - 8,749, 63.7%
   * - SLVT share
     - 13.2%
     - 15.2%
     - 15.9%
   * - flops, chains, lockup latches
     - 12,589, 24 of 524 or 525, 26
     - 12,589, 24 of 524 or 525, 20
     - 12,589, 24 of 524 or 525, 20
   * - global-route overflow
     - 0 (release 1.1), incremental
     - 1
     - 0

The worst setup path is the north input ``slice_res_valid[11]`` to
``gen_slice[11].u_slice.r0_valid`` (+3.87 ps at sign-off, +11.80 ps in
the flow's extraction), and the worst hold path a scan hop into
``gen_slice[3].u_slice.expect_table[5]`` (+12.76 ps at FF). The worst
path of each edge, from the flow's extraction of the same layout (``make
CHANGE=fast timing-study STUDY_DEF=build/halley_fast/final/halley.def``),
is north input +11.81 ps, north output +35.12 ps (sign-off +66.8 ps at
``slice_req_thread[7]``), west input +75.45 ps, west output +40.62 ps,
south output +42.47 ps and the south credit inputs +62.75 ps. Release
1.2's window is sign-off's item for ``clk``. The reports of ``fast16``
and ``fast20`` are no longer kept, and their window figures may each be
either that item or sign-off's summary ``port_skew_ns``, so each bounds
``clk``'s own window from above. The 24 chains hold 524 or 525 flops, 13 of them inverting,
with 20 lockup latches. Power and IR rest on the SRAMs' abstract views
and are estimates.

Two mutants survive of 30 (93.3%): the ingress table-word gate's enable
held at 1, as in release 1.2, and bit 1 of slice 6's logical table number
in ingress skid slot 1 held at 1
(``u_front_ing.gen_slot[1].table_q[25]``). A context held in that slot
whose slice 6 hit competes by table order with another slice's hit would
catch the second. The bench is locked, so both are listed as weaknesses.

.. image:: ../doc/layout_fast.png
   :width: 600
