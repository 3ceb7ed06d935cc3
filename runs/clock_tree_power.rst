Clock tree power
================

Release 2.2's clock tree is a buffered trunk from the pin to the die
centre, an H-tree of four levels to 16 taps, a tree below each tap and
below each clock gate built by the tree builder, and the gates copied
under the taps. At the peak workload sign-off's power table gives the
tree's 1,508 SLVT buffers 22.10 mW and its 536 gates 6.20 mW (run
``fast22``). This record prices release 2.1's choices for that tree in mW
on release 2.2's placement and gives the tree that release 2.4 takes.

Measurement
-----------

``make clock-power`` (``scripts/clock_power.tcl``) sums the buffers and
gates reached from ``clk`` and ``tck`` at the typical corner, each with
the switching of the net it drives, from the TT Liberty of every flavour
and the SRAM views without their own power, as sign-off's power step
reads them. Activities come from the workload file of run ``fast22``.
The builder names its cells anew in every tree, so the tree's own pins
take the activity of the clock, gate or TAP clock mux above them, and a
gate copy that of the RTL gate it copies. On release 2.2's final layout
with sign-off's parasitics this reads 22.096 mW and 6.197 mW, within 3 uW
of sign-off's table of instances over the 2,045 cells. The script was
seen to fail on a workload file without the gates' outputs (``FAIL every
root, gate and mux of the tree has an activity in the workload's file``).

The single-change trials (runs ``treeA`` to ``treeR``) are the tree stage
and the global route on release 2.2's placement at draw 3, copied from the
speed grade's build. Power uses the global routes, and the clock check
reads them in its new mode ``CLOCK_PARASITICS=global``. On release 2.2's
own tree these read higher than the extracted final layout:

.. list-table:: Release 2.2's tree, draw 3, by the wires it is measured on
   :header-rows: 1
   :widths: 40 20 40

   * - Wires
     - Tree (mW)
     - Slow-corner skew, insertion, slew (ps)
   * - global routes (run ``treeA``)
     - 29.16
     - 51.5, 388.5, 57.3
   * - extracted final layout, own check
     - 28.63
     - 48.4, 361.7, 47.2
   * - sign-off's parasitics (``fast22``)
     - 28.29
     - 

The single trials are therefore only ranked against ``treeA``, and the
bounds are judged on routed and extracted layouts alone. The builder's
trees also move with anything above them. Release 2.2's settings give
28.63, 27.93 and 26.67 mW at draws 3, 1 and 2, and ``treeN``, which took
one buffer out of the trunk, came out with 51 fewer of the builder's.
Differences under about 0.5 mW between single trials are not taken as a
price.

Single changes
--------------

Each run changes one setting against release 2.2's (``CTS_SETTINGS`` of
``make CHANGE=fast``). Buffers are SLVT unless marked L, and "larger"
counts the BUFx16f and BUFx24 of the trunk, the H-tree, the taps, the
SRAM clock pins and the ``tck`` pin. Skew, insertion and slew are the
own check's at the slow corner on the global routes.

.. list-table:: Single changes at draw 3, global routes
   :header-rows: 1
   :widths: 7 21 28 9 12 14

   * - Run
     - Change
     - Buffers
     - Gates
     - Tree, mW (change)
     - Skew, insertion, slew (ps)
   * - treeA
     - none (release 2.2)
     - BUFx4 271, BUFx8 427, BUFx12 236, BUFx12f 517, larger 57
     - ICGx8DC 536
     - 29.16 (+0.00)
     - 51.5, 388.5, 57.3
   * - treeB
     - ``FLOW_CLOCK_GATE_SPAN`` unset
     - BUFx4 172, BUFx6f 1, BUFx8 277, BUFx12 266, BUFx12f 849, larger 57
     - ICGx8DC 386
     - 28.89 (-0.27)
     - 49.0, 355.5, 65.1
   * - treeC
     - ``FLOW_CLOCK_GATE_SPAN=100``
     - BUFx4 172, BUFx6f 1, BUFx8 277, BUFx12 266, BUFx12f 849, larger 57
     - ICGx8DC 386
     - 28.89 (-0.27)
     - 49.0, 355.5, 65.1
   * - treeD
     - ``FLOW_CLOCK_TAP_SLEW=40``
     - BUFx4 182, BUFx8 267, BUFx12 251, BUFx12f 517, larger 57
     - ICGx8DC 536
     - 27.64 (-1.52)
     - 43.3, 375.9, 66.0
   * - treeE
     - ``FLOW_CLOCK_TAP_SLEW`` unset (33.1 ps)
     - BUFx4 247, BUFx8 355, BUFx12 239, BUFx12f 517, larger 57
     - ICGx8DC 536
     - 28.53 (-0.63)
     - 52.3, 380.5, 55.2
   * - treeF
     - ``FLOW_CLOCK_FLAVOUR=L``
     - BUFx4 23, BUFx4 L 166, BUFx6f 1, BUFx8 L 433, BUFx12 L 244, BUFx12f 587, larger 57
     - ICGx8DC 536
     - 28.37 (-0.79)
     - 41.8, 389.0, 60.9
   * - treeG
     - ``FLOW_CLOCK_ALIGN_TAPS=0``
     - BUFx4 254, BUFx8 427, BUFx12 236, BUFx12f 517, larger 57
     - ICGx8DC 536
     - 29.06 (-0.10)
     - 81.9, 373.9, 68.0
   * - treeH
     - ``FLOW_CLOCK_TAP_LEAF_BUFFER=BUFx8``
     - BUFx4 146, BUFx8 487, BUFx12 133, BUFx12f 517, larger 57
     - ICGx8DC 536
     - 27.82 (-1.33)
     - 55.7, 384.3, 64.3
   * - treeK
     - ``FLOW_CLOCK_TAP_CLUSTER_SIZE=32``
     - BUFx4 245, BUFx8 372, BUFx12 253, BUFx12f 517, larger 57
     - ICGx8DC 536
     - 28.73 (-0.42)
     - 49.5, 385.7, 64.2
   * - treeL
     - ``FLOW_CLOCK_TAP_SKEW=45``
     - BUFx4 275, BUFx8 417, BUFx12 228, BUFx12f 517, larger 57
     - ICGx8DC 536
     - 29.04 (-0.12)
     - 53.7, 386.7, 62.1
   * - treeI
     - ``FLOW_CLOCK_GATE_CELL=ICGx4DC_ASAP7_75t_SL``
     - BUFx4 341, BUFx6f 4, BUFx8 408, BUFx12 192, BUFx12f 699, larger 57
     - ICGx4DC 536
     - 30.20 (+1.04)
     - 59.1, 395.2, 76.4
   * - treeP
     - ``FLOW_CLOCK_GATED_SLEW=40``
     - BUFx4 239, BUFx8 384, BUFx12 194, BUFx12f 394, larger 57
     - ICGx8DC 536
     - 26.98 (-2.18)
     - 44.6, 382.1, 56.2
   * - treeQ
     - ``FLOW_CLOCK_GATED_LEAF_BUFFER=BUFx8``
     - BUFx4 196, BUFx8 360, BUFx12 253, BUFx12f 525, larger 57
     - ICGx8DC 536
     - 28.74 (-0.41)
     - 51.1, 381.6, 65.2
   * - treeN
     - ``FLOW_CLOCK_TRUNK_STEP=150``
     - BUFx4 212, BUFx8 396, BUFx12 253, BUFx12f 524, larger 56
     - ICGx8DC 536
     - 28.90 (-0.25)
     - 50.4, 346.7, 54.0
   * - treeJ
     - ``FLOW_CLOCK_HTREE_PLAIN=1,3``
     - BUFx4 308, BUFx8 425, BUFx12 233, BUFx12f 526, larger 47
     - ICGx8DC 536
     - 29.23 (+0.07)
     - 45.7, 361.8, 95.4
   * - treeR
     - ``FLOW_CLOCK_GATED_CLUSTER_SIZE=32``
     - BUFx4 271, BUFx8 427, BUFx12 236, BUFx12f 517, larger 57
     - ICGx8DC 536
     - 29.16 (+0.00)
     - 51.5, 388.5, 57.3
   * - treeM
     - ``FLOW_CLOCK_BUFFERS=BUFx4,BUFx8``
     - BUFx4 359, BUFx8 630, BUFx12f 570, larger 57
     - ICGx8DC 536
     - 28.82 (-0.34)
     - 48.4, 387.6, 65.6
   * - treeO
     - ``FLOW_CLOCK_SRAM_DRIVER=BUFx8_ASAP7_75t_SL``
     - BUFx4 271, BUFx8 449, BUFx12 236, BUFx12f 517, larger 35
     - ICGx8DC 536
     - 28.95 (-0.20)
     - 48.4, 383.5, 66.1

Gate copies cost little. The span rule adds 150 copies at about 11.6 uW
each, but without it the merged gates drive wider nets and the builder
puts 332 more BUFx12f below them, so ``treeB`` saves only 0.27 mW. At
100 um the rule splits nothing, since no gate's registers under one tap
span that far. Smaller gates (``treeI``) cost 1.04 mW more, because the
builder buffers below them instead.

The slew aim is the largest lever. Below the gates the builder aims at
its own 33.1 ps, and at 40 ps (``treeP``) it places 240 fewer buffers,
2.18 mW. At the taps a 40 ps aim (``treeD``) saves 1.52 mW, but the
builder then hangs whole taps on the tap buffer alone (run ``tree1``
below). LVT buffers (``treeF``) cost no insertion and save 0.79 mW. The
alignment chains are 17 BUFx4 at 0.10 mW, and without them the skew read
81.9 ps (``treeG``).

Insertion comes mostly from the eight cells between the pin and a tap,
each about 27 ps at the slow corner on release 2.2's final layout. A
trunk buffer every 150 um in place of every 100 um (``treeN``) takes one
of them out, and there the taps also came out closer together, so the
alignment added 2 buffers in place of 17 and insertion fell 42 ps.
Leaving H-tree levels 1 and 3 without buffers (``treeJ``) took 27 ps off
but left 95.4 ps of slew at a level 2 buffer.

Of the smaller drivers, BUFx8 at the tap trees' leaves (``treeH``) read
1.33 mW less, but 64.3 ps at a leaf's input on the global routes, 7 ps
over ``treeA``, and was not taken. Clusters of 32 in the tap trees
(``treeK``), no BUFx12 (``treeM``) and a tap-tree skew of 45 ps
(``treeL``) read 0.12 to 0.42 mW less, within the noise. BUFx8 for the SRAM clock
pins (``treeO``) left the builder's trees as they were and saved 0.20 mW
on its 22 cells. Clusters of 32 below the gates (``treeR``) gave
``treeA``'s tree MD5 for MD5, since the slew aim and the 50 um diameter
bound those clusters before their count does.

Combined trees
--------------

Combinations were laid out in full (route, ECO and final stage) and read
by the own check on the extracted wires, and their power on those wires.

.. list-table:: Combined trees at draw 3, routed and extracted
   :header-rows: 1
   :widths: 8 40 10 12 30

   * - Run
     - Settings beside release 2.2's
     - Buffers
     - Tree, mW
     - Skew, insertion, slew (ps)
   * - fast22
     - none (release 2.2's layout)
     - 1,508
     - 28.63
     - 48.4, 361.7, 47.2
   * - tree1
     - ``TAP_SLEW=40 GATED_SLEW=40 FLAVOUR=L TAP_LEAF_BUFFER=BUFx8 GATED_LEAF_BUFFER=BUFx12f TRUNK_STEP=150``
     - 1,086
     - 23.52 (-5.11)
     - 66.6, 334.4, 71.5
   * - tree2
     - ``GATED_SLEW=40 FLAVOUR=L GATED_LEAF_BUFFER=BUFx12f TRUNK_STEP=150``
     - 1,267
     - 24.92 (-3.71)
     - 49.3, 331.6, 49.3
   * - tree3
     - ``GATED_SLEW=40 TRUNK_STEP=150``
     - 1,282
     - 26.86 (-1.77)
     - 45.5, 321.0, 45.3
   * - tree4
     - ``GATED_SLEW=40 FLAVOUR=L BUFFERS=BUFx4,BUFx8,BUFx12,BUFx12f TRUNK_STEP=150``
     - 1,185
     - 26.68 (-1.95)
     - 51.0, 327.2, 48.0
   * - tree5
     - ``GATED_SLEW=40 FLAVOUR=L TRUNK_STEP=150``
     - 1,432
     - 26.99 (-1.64)
     - 47.9, 341.2, 53.5

Run ``tree1`` failed. With the tap trees aimed at 40 ps the builder hung
38 BUFx8 leaves and 2 gates of tap 6 directly on its BUFx24, whose net
read 71.5 ps at the slow corner, and the skew reached 66.6 ps, from the
SRAMs of tap 3 (267.8 ps) to a lockup latch of tap 7 (334.4 ps). The tap
trees therefore keep release 2.2's 30 ps aim.

Below the gates the builder sizes its clusters for the leaf cell named
with ``FLOW_CLOCK_GATED_LEAF_BUFFER``, but then places SLVT BUFx12f
whatever the cell (one LVT BUFx12f in ``tree2``, none in ``treeQ``). In
LVT without the name (``tree5``) it put 424 buffers below the gates
against 310 in ``tree2``, read 2.07 mW more, and its insertion of 341.2
ps missed the bound. Naming BUFx12f in the builder's cells as well
(``tree4``) gave the tap trees 620 LVT BUFx12f, 1.76 mW more than
``tree2``.

Chosen tree
-----------

The chosen tree, run ``tree2``, keeps release 2.2's structure and tap
trees, aims the trees below the gates at 40 ps, builds them with LVT
buffers, names BUFx12f for the leaves below the gates and puts a trunk
buffer every 150 um. It was laid out in full at placer draws 3, 1 and 2
on release 2.2's placements (runs ``tree2``, ``tree2d1`` and
``tree2d2``) and read by the own check in every mode. Release 2.2's
figures at the same draws come from its own layouts (run ``fast22`` and
the builds at draws 1 and 2 of the run record Spare cells (release 2.2)),
with power by the same script on the same kind of wires. The block's
power counts every cell on those wires, the SRAMs' own figures aside.

.. list-table:: Release 2.2's tree and the chosen one at three draws, routed and extracted
   :header-rows: 1
   :widths: 34 17 17 17 15

   * - Figure (release 2.2, chosen)
     - Draw 3
     - Draw 1
     - Draw 2
     - Bound
   * - tree power (mW)
     - 28.63, 24.92
     - 27.93, 24.20
     - 26.67, 23.33
     - 
   * - tree power saved (mW)
     - 3.71
     - 3.73
     - 3.35
     - 
   * - block power (mW)
     - 77.37, 74.37
     - 77.20, 72.61
     - 74.39, 71.76
     - 
   * - own skew at SS (ps)
     - 48.4, 49.3
     - 46.5, 48.6
     - 46.1, 57.2
     - 60
   * - own insertion at SS (ps)
     - 361.7, 331.6
     - 337.0, 327.2
     - 331.7, 333.4
     - 340
   * - own clock-pin slew at SS (ps)
     - 47.2, 49.3
     - 44.2, 50.1
     - 52.5, 52.4
     - 55
   * - sign-off's port-register window, func, SS (ps)
     - 25.3, 24.2
     - 21.3, not run
     - 24.9, not run
     - 31.25
   * - setup and hold, last timing of the ECO stage (ps)
     - +4.11 +12.07, +11.33 +11.90
     - +3.30 +11.87, +5.66 +10.18
     - +7.05 +12.34, +8.96 +10.57
     - 0

The chosen tree saves 3.60 mW on average over the three draws, and the
block 3.41 mW, since the repairs after the tree moved other cells by
-0.87 to +0.72 mW. At each draw the slow-corner clock-pin slew is within
55 ps and the insertion within 340 ps, the bounds that Derivative 2, the
release 2.4 architecture, sets for a change of the tree. Modes shift and
mbist read within 0.2 ps of func. The skew at draw 2 runs from a register
of tap 12 at 276.2 ps to a lockup latch of tap 4, whose falling edge
arrives at 333.4 ps, and leaves 2.8 ps under the specification's 60 ps.
Sign-off's clock checks on ``tree2`` (run ``tree2c``, ``--only clocks``)
pass, with skew 47.5 ps (release 2.2: 46.1 ps) and clock-pin slew at the
typical corner 27.3 ps (24.5 ps).

The margin to the bounds is small and moves from draw to draw. ``tree5``,
which differs from ``tree2`` only in the leaf cell named below the gates,
read 341.2 ps of insertion at draw 3. Release 2.4's own netlist will give
the builder other trees, so the check at three draws must be repeated on
release 2.4's layouts.

Settings for release 2.4
------------------------

Every setting is new and unset by default, so releases 2.2 and 2.3 build
as before. Run ``treeR0``, the tree stage and global route with release
2.2's settings on the committed scripts, gave release 2.2's DEF and
guides MD5 for MD5, and run ``treeR2`` gave ``tree2``'s tree stage MD5 for
MD5.

.. list-table:: Tree settings (environment of the tree stage)
   :header-rows: 1
   :widths: 34 26 40

   * - Setting
     - Unset
     - Effect
   * - ``FLOW_CLOCK_GATED_SLEW``
     - the builder's aim, 33.1 ps
     - slew aim of the trees below the gates (ps)
   * - ``FLOW_CLOCK_GATED_LEAF_BUFFER``
     - the builder's pick
     - cell the builder sizes the clusters below the gates for
   * - ``FLOW_CLOCK_GATED_CLUSTER_SIZE``, ``FLOW_CLOCK_GATED_SKEW``
     - 24, 30 ps
     - cluster size and skew limit below the gates
   * - ``FLOW_CLOCK_TAP_LEAF_BUFFER``
     - the builder's pick
     - leaf cell of the tap trees
   * - ``FLOW_CLOCK_TAP_CLUSTER_SIZE``, ``FLOW_CLOCK_TAP_SKEW``
     - 24, 30 ps
     - cluster size and skew limit of the tap trees
   * - ``FLOW_CLOCK_FLAVOUR``
     - SL
     - flavour of the builder's buffers and named leaf cells
   * - ``FLOW_CLOCK_BUFFERS``
     - BUFx4,BUFx8,BUFx12
     - sizes the builder may use
   * - ``FLOW_CLOCK_GATE_CELL``
     - ICGx8DC_ASAP7_75t_SL
     - cell of every clock gate and copy
   * - ``FLOW_CLOCK_TRUNK_STEP``
     - 100
     - distance between trunk buffers (um)
   * - ``FLOW_CLOCK_HTREE_PLAIN``
     - none
     - H-tree levels left without a buffer, such as 1,3
   * - ``FLOW_CLOCK_SRAM_DRIVER``
     - BUFx16f_ASAP7_75t_SL
     - buffer of each SRAM clock pin

Release 2.4 takes the chosen tree with this line in the part of the
Makefile for ``CHANGE=lp``, after the speed grade's ``CTS_SETTINGS``:

.. code-block:: make

   # The trees below the gates aim at 40 ps in place of the builder's 33.1,
   # sized for BUFx12f leaves, and the builder's buffers are LVT, 3.6 mW
   # less at the peak workload over draws 3, 1 and 2. A trunk buffer every
   # 150 um in place of 100 takes one cell out of the insertion, which
   # read 361.7 ps at draw 3 in release 2.2 against 340 ps for a change
   # of the tree (run record Clock tree power).
   CTS_SETTINGS += FLOW_CLOCK_GATED_SLEW=40 FLOW_CLOCK_FLAVOUR=L \
       FLOW_CLOCK_GATED_LEAF_BUFFER=BUFx12f FLOW_CLOCK_TRUNK_STEP=150

The clock check reads a layout before routing with
``CLOCK_PARASITICS=global`` and ``CLOCK_GUIDES`` naming the stage's
guides, and was seen to fail without them (``FAIL CLOCK_GUIDES names the
global routes of build/treeA/groute/halley.def``). ``make clock-power``
runs after ``make check-clock`` and takes the workload file from
``CLOCK_ACTIVITY``, by default that of the level's own sign-off run. The
figures here all used run ``fast22``'s.


Not checked
-----------

The trials ran on release 2.2's netlist. Release 2.4's RTL adds clock
gates, which take about 1,200 registers off the running tree in mode func
but not out of it, and was not laid out here. The three-draw check must be
repeated on release 2.4's own layouts, since ``tree5`` showed that a small
change moves the insertion by 10 ps.

Sign-off's clock checks ran on the chosen tree at draw 3 only. Sign-off's
power, IR drop and timing did not run on any trial, and the saving in mW
is this script's figure on the flow's own extraction, which read 28.63 mW
on release 2.2's layout against sign-off's 28.29 mW. Every figure used
release 2.2's workload activities, which release 2.4's new gates will
change below them.

The single trials ran at draw 3 on global routes only. Smaller leaves and
larger clusters in the tap trees (``treeH``, ``treeK``), merged gates
(``treeB``) and BUFx8 at the SRAM clock pins (``treeO``) were not tried
in a combined tree. With the tap trees aimed at 40 ps the slew bound
failed (``tree1``), and release 2.1's bounds for the tap trees (the 30 ps
aim and the 50 um span rule) stay.

Releases 2.2 and 2.3 were not rebuilt to their final MD5s here. Run
``treeR0`` compared the tree stage and the global route only, and the
scripts after them did not change.
