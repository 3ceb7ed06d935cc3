Release 2.4 closure and release
===============================

Release 2.4 (level ``halley_lp``) is release 2.3's function at 625 ps
with its power recovered, on release 2.2's outline, pins, macro plan,
grid and spare islands, from the RTL frozen at commit b79eba7 (run record
Release 2.4 first layout and RTL freeze). This record takes the first
layout (run ``lpd80``) to sign-off at the flow's draw, gives the margin at
placer draws 3, 1 and 2 beside release 2.2's, the power of the released
layout by part against release 2.2, and the release run.

Hold repair and utilization
---------------------------

The floorplan and scan check failed on the first layout::

  FAIL  routed utilization 64.11% without spares is 63% within one point (64.41% with the spares' 0.30%)

Release 2.2 reads 63.66% on the same outline. Release 2.4 has 1,278 more
synthesized cells (rings, gates and their enables) and 136 more gate
copies, and its hold was repaired three times: after the tree on
placement estimates with 5 ps in hand (1,578 buffers), on the global
routes with 5 ps in hand (1,715) and in the ECO on extracted wires (109).
On the global routes the worst hold slack after the setup repair was
+0.44 ps at draw 3, so the 1,715 buffers there lifted paths between 0.44
and 5 ps on estimates. On release 2.2's final wires such buffers' paths
had a median hold slack of 25.7 to 31.1 ps (run record Power of release
2.2 and the levers of release 2.4, section Hold repair).

The global-route stage of release 2.4 therefore repairs no hold
(``FLOW_GROUTE_HOLD_MARGIN=off``, commit d9ffbe3), and the ECO's first
round repairs it on extracted wires. At draw 3 that round added 741
buffers and the second 165, 2,535 hold buffers in all against 3,453, and
the routed utilization fell to 63.90% (run ``lph1``). Setup gained and
power fell with them:

.. list-table:: Draw 3 with and without hold repair on the global routes
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``lpd80`` (5 ps in hand)
     - ``lph1`` (none)
   * - routed utilization without spares
     - 64.11 %
     - 63.90 %
   * - hold buffers (cells, mW)
     - 3,453, 1.30
     - 2,535, 1.02
   * - sign-off setup and hold
     - +11.17 and +6.46 ps
     - +14.90 and +4.56 ps
   * - sign-off ``power_mw``
     - 114.26
     - 113.99

Hold repair after the tree was also left out once (run ``lph3``). The
worst hold slack after the tree was then -270.6 ps, misses that the ECO
would have had to mend on routed wires, so that stage keeps its repair.

Global-route overflow
---------------------

The plan asks for no gcell edge over capacity at draws 3, 1 and 2. The
router ends its extra rounds once every edge left over the adjusted
capacity still has a free track::

  [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
  [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

so one or two edges may stay one track over the capacity that the flow's
adjustments (25 %, 40 % on M2) leave, with no edge short of a real track.
Detailed routing routes them without a violation. The attempts below were
made on the layouts of the tree stage, each judged at global route:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Change
     - Edges at draws 3, 1 and 2
   * - ``lpd80``
     - the first layout, hold repaired on the global routes
     - 1, 1, 1
   * - ``route1``
     - 100 extra rounds, with the router's early end off (draws 3 and 1)
     - 1, 1 (draw 1's guides byte for byte the same)
   * - ``route2``
     - capacity cut further, 27 % (42 % on M2) and 30 % (45 %), counted at
       the cut capacity
     - 1, 4, 2 and 9, 3, 4
   * - ``route3``
     - a full route after the repairs, in place of the incremental update
     - 2, 1, 8
   * - ``lph1``
     - no hold repair on the global routes
     - 2, 0, 0
   * - ``route4``
     - the 37 nets on draw 3's two edges taken off and routed again, three
       times
     - 2
   * - ``aim85``
     - the placer aiming at 0.85 of the router's capacities, not 0.9
     - 0, 0, 0

The placer's aim of 0.85 left no edge over capacity, but draw 2's tree
read 59.3 ps of clock-pin slew and 59.3 ps of skew at the slow corner
(run ``aim85d2``), against the 55 ps that a tree change may take and next
to the 60 ps limit. There five ``ICGx8DC`` gates of tap 7 hang on one
LVT ``BUFx8`` leaf. Its draw 3 read at most 49.6 ps, and its draw 1 failed the
landing gate on a loop on M1 in a leaf clock net, which the router does
not count as a violation. Routed again from its guides, the net had the
loop again (commits a53b0ff and 43ee373). The flow keeps the aim of 0.9, and
draw 3's two edges stay open:

.. list-table:: Edges over capacity at draw 3 (run ``lph1``)
   :header-rows: 1
   :widths: 35 65

   * - Edge (um)
     - Nets across it
   * - 76.95, 14.25 (south band)
     - 19 internal nets
   * - 71.25, 78.09 (middle band)
     - 18 nets, among them a slot gate's clock and a scan enable branch

Margin over three draws
-----------------------

``make CHANGE=lp margin DRAW=N`` lays release 2.4 out at placer draws 1
and 2 with the flow of the release, runs the landing gate and the own
clock check on it, and sign-off's clocks group. Sign-off's slack, ir and
power groups ran on each as well. Draw 3 is the released layout (run
``lp24``).

.. list-table:: Margin at three placer draws, release 2.4 beside release 2.2
   :header-rows: 1
   :widths: 30 13 13 13 19 12

   * - Figure
     - Draw 3 (``lp24``)
     - Draw 1 (``lp24d1``)
     - Draw 2 (``lp24d2``)
     - Release 2.2, draws 3, 1 and 2
     - Limit
   * - global-route overflow (gcell edges)
     - 2
     - 0
     - 0
     - 0, 0, 0
     - 0
   * - landing gate, func: setup at SS, hold at FF (ps)
     - +14.69, +4.56
     - +15.80, +5.79
     - +16.19, +6.15
     - +4.87, +12.07; +3.30, +11.87; +7.05, +12.34
     - 0
   * - own skew and insertion at the slow corner (ps)
     - 52.9, 329.7
     - 46.3, 332.5
     - 51.5, 333.6
     - 48.4, 361.7; 46.5, 337.0; 46.1, 331.7
     - 60, 380 (aim 340)
   * - clock-pin slew at the slow corner (ps)
     - 53.1
     - 51.6
     - 51.3
     - 47.2, 44.2, 52.5
     - 60 (aim 55)
   * - sign-off's port-register window of ``clk``, func, SS (ps)
     - 20.5
     - 17.5
     - 19.4
     - 16.9, 17.8, 22.1
     - 31.25
   * - sign-off's setup and hold (ps)
     - +14.90, +4.56
     - +16.07, +5.79
     - +16.54, +6.13
     - +5.58, +12.04; +3.59, +11.84; +6.55, +12.33
     - 0
   * - sign-off's static IR drop, VDD and VSS (%)
     - 1.87, 1.99
     - 2.10, 2.12
     - 1.65, 1.83
     - 1.83, 2.05; 1.80, 2.25; 1.67, 2.15
     - 2.4
   * - sign-off's ``power_mw``
     - 113.99
     - 112.88
     - 111.56
     - 123.65 (draw 3)
     - 118.0
   * - routed utilization without spares
     - 63.90 %
     - 63.81 %
     - 63.47 %
     - 63.66 % (draw 3)
     - 63 %, within one point

Hold slack is lower than release 2.2's at every draw, because the ECO now
repairs it on the extracted wires to 0.5 ps and the 5 ps kept after the
tree, not on estimates with 15 ps in hand. The port-register window of
``clk`` is wider than release 2.2's at draw 3 (20.5 against 16.9 ps) and
within its limit. Its cause was not analysed. Insertion is 32 ps lower at
draw 3, as the trunk buffer every 150 um gave on release 2.2's placement
(run record Clock tree power), and the worst clock-pin slew stays under
the plan's 55 ps at every draw.

Power
-----

``make CHANGE=lp power-table`` splits sign-off's report of run ``lp24``
by part and by unit (run ``pw24``), ``power-check`` gives sign-off's
report again instance for instance from its own activity, every instance
0 W apart (run ``pwchk24``), and ``power-idle`` gives the idle window of
the final netlist (run ``idle24``). Release 2.2's figures are those of
runs ``pw22`` and ``idle22`` (run record Power of release 2.2 and the
levers of release 2.4). Figures rest on the SRAMs' abstract views and
are estimates.

.. list-table:: Peak workload by part, mW (runs ``pw22`` and ``pw24``)
   :header-rows: 1
   :widths: 36 14 12 14 12 12

   * - Part
     - Release 2.2 cells
     - mW
     - Release 2.4 cells
     - mW
     - Change
   * - SRAMs
     - 22
     - 48.131
     - 22
     - 48.334
     - +0.203
   * - clock buffers and the TAP clock mux
     - 1,509
     - 22.049
     - 1,305
     - 17.684
     - -4.365
   * - clock gates
     - 536
     - 6.151
     - 672
     - 6.427
     - +0.276
   * - registers clocked, Q toggles
     - 7,129
     - 23.890
     - 7,116
     - 22.629
     - -1.261
   * - registers clocked, Q holds
     - 5,231
     - 7.706
     - 3,820
     - 4.282
     - -3.424
   * - registers whose gate passed no edge
     - 264
     - 0.000
     - 1,698
     - 0.000
     - 
   * - hold buffers
     - 4,547
     - 1.876
     - 2,535
     - 1.021
     - -0.855
   * - other logic
     - 33,363
     - 13.660
     - 34,811
     - 13.419
     - -0.241
   * - leakage of all cells
     - 
     - 0.187
     - 
     - 0.191
     - +0.004
   * - total
     - 
     - 123.651
     - 
     - 113.989
     - -9.662

.. list-table:: Peak workload by unit, mW with leakage (runs ``pw22`` and ``pw24``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Release 2.2
     - Release 2.4
     - Change
   * - slices (with their SRAMs and collars)
     - 91.128
     - 87.639
     - -3.489
   * - clock tree
     - 22.097
     - 17.710
     - -4.387
   * - front ends (with the table SRAMs)
     - 6.102
     - 6.032
     - -0.070
   * - delay lines
     - 2.257
     - 0.938
     - -1.319
   * - resolve
     - 0.779
     - 0.979
     - +0.200
   * - configuration
     - 0.752
     - 0.356
     - -0.396
   * - several units
     - 0.407
     - 0.286
     - -0.121
   * - BIST controller
     - 0.082
     - 0.006
     - -0.076
   * - TAP, synchronizers, arbiter
     - 0.046
     - 0.043
     - -0.003

81.0% of the registers stand behind a gate (release 2.2: 63.4%), 1,698
of them (13.4%) gated off for the whole peak window (264, 2.1%), and
37.3% of the clock edges at the gated registers of ``clk`` were gated off
(20.8%). The clock tree from ``clk`` holds 1,960 cells, 672 of them gates,
on 33.45 mm of routed wire and draws 24.19 mW with its gates, sign-off's
``clock_power_mw`` (release 2.2: 2,045 cells, 536 gates, 32.81 mm, 28.29
mW). Its buffers are 295 ``BUFx12``, 391 ``BUFx8`` and 148 ``BUFx4`` in
LVT (10.86 mW), and 411 ``BUFx12f``, 40 ``BUFx16f``, 16 ``BUFx24`` and 3
``BUFx4`` in SLVT (6.85 mW).

In the idle window (clock running, links idle, 500.8 ns after the
configuration) the block's own cells draw 19.17 mW (release 2.2: 24.74
mW), 14.29 mW of it in the clock tree and its gates (16.16 mW) and 4.37
mW in the registers on the free-running clock (8.49 mW). 9,430 registers
(74.6%) were gated off for the whole window and 99.2% of the edges at the
gated registers of ``clk``. With sign-off's fixed SRAM figures (46.22 mW,
which say nothing of idle SRAMs) the block reads 65.39 mW idle against
113.99 mW at the peak.

.. list-table:: Levers measured against their prices, mW
   :header-rows: 1
   :widths: 34 14 16 36

   * - Lever
     - Price
     - Measured
     - Measured as
   * - gates on the held groups
     - 2.00
     - 2.81
     - the registers' and gates' change outside the delay lines
   * - delay lines as gated rings
     - 1.38
     - 1.32
     - the delay lines unit, with its read multiplexers
   * - clock tree
     - 3.60
     - 4.37
     - the clock buffers, with the leaves behind closed gates
   * - hold buffers
     - 1.83
     - 0.86
     - the hold buffers
   * - downsizing in the ECO
     - 0.48 (at 25 ps)
     - 0.28 (at 80 ps)
     - runs ``lpd80`` and ``lpdnone``
   * - all
     - 9.29
     - 9.66
     - sign-off's ``power_mw``, 123.65 to 113.99

The split over levers follows the parts and units above and is not exact.
The leaf buffers behind gates that close count with the tree here, and
without their share in the prices of the gates and rings. The SRAM
instances' read-data nets draw 0.20 mW more, and the other logic 0.24
mW less, the rings' read multiplexers included. Hold buffers saved less
than their price, since 2,535 remain where the price took padding beyond
5 ps and the share that skew causes as saved.

What did not pay:

* the router's own power recovery, taken back whole at every margin
  tried (runs ``lpeco2`` to ``lpeco5``)
* downsizing at 25 and 40 ps of slack, which left +0.6 ps at sign-off and
  -2.3 ps in the flow (runs ``lpeco6`` and ``lp3``)
* a 40 ps slew aim at the taps, which read 71.5 ps (run ``tree1``)
* hold repair on the global routes, which took the routed utilization
  over its limit (above)
* the placer's aim of 0.85, which broke the slew aim at draw 2 (above)

Sign-off
--------

Run ``lp24`` (``make CHANGE=lp signoff-config SIGNOFF_ARGS=--record``
on the layout of ``lph1``, recorded in commit 5319fb3) ran every own
check of release 2.4 on its final layout and sign-off's 28 checks:

.. code-block:: text

   pass  routed utilization 63.90% without spares is 63% within one point (64.20% with the spares' 0.30%)
   pass  chain lengths within one flop (525 to 526)
   seq-equiv: PASS
   PASS  ir           2 of 2 items passed, 564 s
   PASS  mutants      2 of 2 items passed, 580 s
   SIGNOFF PASS halley_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The landing gate passed in func, shift and mbist (setup +14.69, +383.8
and +14.69 ps in the flow, hold +4.56 ps), the own clock check at the
slow, typical and fast corners, the floorplan and scan check, the scan
shift and capture runs, reset from X, both BIST runs on the final
netlist, the views with their model check, the pins against release
1.1's, and the sequential check against release 2.3's RTL (492 s).

.. list-table:: Release 2.4 against release 2.2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2 (``fast22``)
     - Release 2.4 (``lp24``)
   * - sign-off setup and hold
     - +5.58 and +12.04 ps
     - +14.90 and +4.56 ps
   * - own skew, insertion and clock-pin slew, slow corner
     - 48.4, 361.7 and 47.2 ps
     - 52.9, 329.7 and 53.1 ps
   * - sign-off skew, latency and clock-pin slew, typical corner
     - 46.1, 313.5 and 24.5 ps
     - 51.0, 294.8 and 27.5 ps
   * - port-register window, ``clk`` in func, slow corner
     - 16.9 ps
     - 20.5 ps
   * - IR drop, VDD and VSS (estimate)
     - 1.83 and 2.05 %
     - 1.87 and 1.99 %
   * - ``power_mw`` at the peak workload, of it the clock network
     - 123.65 and 28.29 mW
     - 113.99 and 24.19 mW
   * - synthesized cells, registers, clock gates
     - 40,132, 12,606, 99
     - 41,410, 12,618, 145
   * - placed cells, cell area
     - 53,675, 8,860 um2
     - 53,053, 8,950 um2
   * - utilization with and without spares
     - 63.96 and 63.66 %
     - 64.20 and 63.90 %
   * - SLVT share
     - 15.6 %
     - 16.5 %
   * - hold buffers
     - 4,547
     - 2,535
   * - global-route overflow at draws 3, 1 and 2
     - 0, 0, 0
     - 2, 0, 0
   * - lines, branches, mutants and control mutants caught
     - 100, 100, 93.3 and 100 %
     - 100, 99.3, 96.7 and 95 %

Release run
-----------

Run ``rel16`` (``make signoff SIGNOFF_ARGS=--release`` on a clean checkout
of 76a6728 in an empty build folder, 110 minutes) rebuilt the five
releases and signed them off in one run:

.. code-block:: text

   release 1.1: netlist MD5 c4709b55dd9aeef878206ebf05a02a27, GDS MD5 049b66e33d012864477dd9de05fd0e7d, as released
   SIGNOFF PASS halley: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release 1.2: netlist MD5 b64b74c239c3169d41276f2f93c6a412, GDS MD5 5554d73348f1cd6bdaf3e3165f19712a, as released
   SIGNOFF PASS halley_stop: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   release 2.2: netlist MD5 1a7580707636235c55c1c49fb9ab477b, GDS MD5 90c7ee6baa6f6a4c6a48875508583de2, as released
   SIGNOFF PASS halley_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release 2.3: netlist MD5 4cdb868c10c2d915b42fa2dbb2fac497, GDS MD5 47ea9a213e5e4d1dd76cf60c93f9435e, as released
   SIGNOFF PASS halley_exit: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   release 2.4: netlist MD5 d082325c6c5d6ff278401d8d9e5cc1f5, GDS MD5 49b05df71f7200bd1f54c21d83b6880f, as released
   seq-equiv: PASS
   SIGNOFF PASS halley_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check of the five levels passed, and each level's record check
found its figures within 2% of ``runs/signoff.csv``. Release 2.4 rebuilt
from the clean checkout gave the netlist and GDS of run ``lp24``, whose
layout had been made stage by stage. The test command passed on a clean
clone of the same commit with an empty ``HOME`` in 22.4 minutes, beside
the release run (run ``ci14``): its bench lane took about 20 minutes, the
flow lane and the sequential check less.

Not run or not met: draw 3's two edges over capacity (above). Power in
scan test and during BIST was not analysed, as in every release. The
landing gate's wiring check failed at draw 1 with the placer's aim of
0.85 on a loop that the router does not count. That aim was not taken,
and the loop was not analysed further.
