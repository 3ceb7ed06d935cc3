Integration notes
=================

Halley-NTR is hardened once and placed 80 times, as every stage of four
pipes of 20 stages. Chip integration places, connects, clocks and tests
the copies from the hand-off views and the figures on this page, and does
not run the block's flow again. Ports and behaviour are given in the
interface page and the structure in the specification. The notes cover
release 1.2 and its 1.6 GHz speed grade (releases 2.2, 2.3 and 2.5), and
a chip can take either grade.

The figures are those of release 1.2 (Releases, section Release 1.2).
They come from run ``rel8``, which built release 1.1 and release 1.2's
ECO on it from a clean checkout of commit d24170a, and ran every own check
and the sign-off command of both with ``--record`` (release 1.2's final
netlist MD5 ``b64b74c239c3169d41276f2f93c6a412``). Sign-off figures are
those of the sign-off report of ``halley_stop`` in ``rel8``, and the clock
and scan figures come from the project's own checks in ``rel8``. Each
table names the run beside its figures, and a new whole sign-off run
replaces them there. The speed grade's figures are those of release 2.2
from run ``fast22`` (``make CHANGE=fast signoff-config`` with
``--record`` on commit 67c7f4b, final netlist MD5
``1a7580707636235c55c1c49fb9ab477b``). Where release 2.3 differs, its
figures are given beside them from run ``exit22`` (``make CHANGE=exit
signoff-config`` with ``--record`` on commit 3f444c0, final netlist MD5
``4cdb868c10c2d915b42fa2dbb2fac497``). They stand in tables of their own
under Timing, Clock, Power and Scan. Release 2.2 supersedes release 2.1,
with the same pins, ports and budgets, and release 2.1's figures are no
longer given here. Release 2.5 supersedes release 2.4 in the same way.
Its figures come from sign-off run ``lp25r`` (``signoff run --record``
on the layout of run ``lp25b``, commit d48b348's flow, final netlist MD5
``78cbe7a0e897a7cd30e778f1abc5612c``) and the own checks of ``lp25b``,
and stand in section Release 2.5. The release run is named in the
release notes.

Release 1.2 differs from release 1.1 in two points that the chip sees.
Bit 63 of the action word is the stop flag: a context whose winning
slice's action word has it set leaves with ``pred`` 0 (interface page,
Processing a context). Software that wrote bit 63 under release 1.1, where
it had no function, must clear it. The IDCODE is ``0x24854001``. Ports,
pins, outline, clocks, budgets and the power grid are those of release
1.1, and so is the placement of every cell of release 1.1. Release 1.1's
views are still built by ``make views``.

Release 2.2 holds 1,096 spare cells in 68 islands for metal-only changes
(specification, section Spare cells). The chip sees no difference at the
ports. Release 2.3 is such a change on release 2.2: its GDS differs from
release 2.2's on metal and via layers alone, and ``make CHANGE=exit
handoff`` lists the layers that differ in
``build/halley_exit/handoff/changed_layers.txt``, so that only those masks
are made again.

Release 2.3 differs from release 1.2 in two points that the chip sees.
The next-table ID ``0xFF`` is the exit ID: a context that misses and
whose miss default is ``0xFF`` leaves with ``pred`` 0 (interface page,
Processing a context). Software that set a miss default of ``0xFF``
under an earlier release, where such a context kept ``pred = P & ~M``,
must expect ``pred`` 0 there. The IDCODE is ``0x34854001`` (version 3),
so the TAP tells release 2.3 from the others. Its ports and latency are
release 1.2's. Releases 1.1 and 1.2 at 1.47 GHz and releases 2.1 and
2.2 at 1.6 GHz keep their function and have no exit ID.

Speed grade
-----------

The speed grade runs release 1.2's RTL on a 625 ps ``clk`` in func and
mbist. At its ports it behaves as release 1.2 cycle for cycle, with the
same ports, registers, configuration, BIST, IDCODE (``0x24854001``) and
latency: a context leaves 10 cycles after its issue cycle and 15 after
its acceptance. Releases 1.2 and 2.2 return the same IDCODE, so the TAP
does not tell them apart. Release 2.3 adds the exit ID and returns
``0x34854001``. Shift stays at 5 ns and ``tck`` at 20 ns. The speed grade
is laid out in full from its own netlist, in release 1.2's outline, with
release 1.2's pins and bump pattern. A chip can therefore place and
connect a copy of either grade at the same site. Inside the block its M7
power straps are twice as dense as release 1.2's (Power). The two grades
compare as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Release 1.2
     - Speed grade
     - Section
   * - ``clk`` period, func and mbist
     - 680 ps
     - 625 ps
     - Clock
   * - port-register window
     - 34 ps
     - 31.25 ps
     - Clock
   * - scan port budget, func and mbist
     - 136 ps
     - 125 ps
     - Timing
   * - other port budgets
     - 270, 340 and 300 ps
     - the same
     - Timing
   * - SRAM power, 256x64 and 256x32
     - 2.0 and 1.2 mW
     - 2.18 and 1.31 mW
     - Power
   * - pins, pin order and layers
     - release 1.1's
     - release 1.1's
     - Placement
   * - scan chains
     - 24 of 524 or 525 flops
     - 24 of 524 or 525 flops, in another order
     - Scan
   * - BIST run
     - 12.19 us
     - 11.21 us
     - Memory BIST

The port budgets are those of release 1.2 in picoseconds and are not
scaled with the period, because the neighbouring stages' delays and the
wires to the match memories do not shrink with this block's clock. The
block's own share of each port path is therefore 55 ps smaller
(specification, Speed grade).

Release 2.5
-----------

Release 2.5 is release 2.3 at 625 ps with its power recovered and three
fixes at the ports (interface page, Context links, Test access port and
Resets). Its pins, pin order, outline and bumps are release 2.3's, with
the same IDCODE (``0x34854001``), so the TAP does not tell releases 2.3,
2.4 and 2.5 apart. Inside, more register groups are clocked through
gates, the context delay lines are gated rings and the clock tree is
leaner (specification, Clock gating, Context ring and Speed grade). Its
layout is its own, so its hand-off views, netlist and scan description
replace release 2.3's and 2.4's. Its 24 scan chains hold 525 or 526
flops, one more than release 2.3's.

Three behaviours at the ports differ from releases 1.1 to 2.4. With one
credit or one free place in the input queue, ``in_X_ready`` stays high,
so a sender may offer in any cycle. A BIST run stops, and its links are
free within 8 cycles of ``clk``, once the TAP has seen the falling edge
of ``tck`` in Test-Logic-Reset, also with ``tck`` stopped after it, and a
run starts at the falling edge in Update-DR. A slice result sampled
before the fifth rising edge after ``rst_n`` rises sets no error bit.

.. list-table:: Release 2.5 against release 2.3 (sign-off runs ``lp25r`` and ``exit22``)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.3
     - Release 2.5
   * - total at the peak workload
     - 123.66 mW
     - 110.99 mW
   * - of it, the clock network
     - 28.29 mW
     - 21.87 mW (run ``pw25``)
   * - block's own cells in an idle window (clock running, links idle)
     - 24.74 mW (release 2.2, run ``idle22``)
     - 16.79 mW (run ``idle25``)
   * - IR drop on VDD and VSS at the peak workload, bumps as below
     - 1.83% and 2.05%
     - 1.63% and 1.87%
   * - the same at 1.25 times the peak workload, and left for the chip
     - 2.29% and 2.57%; 0.71% and 0.43%
     - 2.03% and 2.34%; 0.97% and 0.66%
   * - worst IR drop found over every alignment of the bumps, at the
       peak workload and at 1.25 times (run ``ir25``)
     - not checked
     - 2.22% and 2.14%; 2.77% and 2.67%
   * - sign-off's clock skew and latency figures
     - 46.1 and 313.5 ps
     - 52.5 and 313.4 ps
   * - insertion delay, own check, slow corner
     - 361.7 ps
     - 336.1 ps
   * - port-register window of ``clk``, func, slow corner
     - 16.9 ps
     - 22.5 ps
   * - scan chains
     - 24 of 524 or 525 flops
     - 24 of 525 or 526 flops

Idle, the SRAMs count at sign-off's fixed figures (46.22 mW), which rest
on the requirements' read power and say nothing of idle SRAMs, so the
idle figure is given for the block's own cells. With the bumps as below,
the worst IR points of release 2.5 lie at ``gen_slice[3].u_slice.word[60]``
(x 67.7, y 25.7 um) on VDD and at ``clock_tap_13`` (x 172.3, y 120.4 um)
on VSS.

Hand-off views
--------------

Each grade has its own views, written from its own final layout under
the same file names. One set serves all 80 copies of a grade. The pins are
the same in both, but the views of the two grades must not be mixed,
because their netlists, scan chains and timing differ. The final netlist
and GDS of each release are built by ``make handoff`` and checked against
the released MD5s (Releases, section Final netlists and GDS).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Release
     - Views
     - Folder
     - Final netlist and GDS
   * - 1.2
     - ``make CHANGE=stop views``
     - ``build/halley_stop/views``
     - ``make CHANGE=stop handoff``
   * - 2.2 (speed grade)
     - ``make CHANGE=fast views``
     - ``build/halley_fast/views``
     - ``make CHANGE=fast handoff``
   * - 2.3 (speed grade)
     - ``make CHANGE=exit views``
     - ``build/halley_exit/views``
     - ``make CHANGE=exit handoff``
   * - 2.5 (speed grade)
     - ``make CHANGE=lp views``
     - ``build/halley_lp/views``
     - ``make CHANGE=lp handoff``
   * - 1.1
     - ``make views``
     - ``build/halley/views``
     - ``make handoff``

In a file name, ``slow`` and ``fast`` name the corner in either grade
(``halley_fast.spef`` is the fast-corner parasitics of release 1.2 as well
as of the speed grade). The speed grade's Liberty models and SDC files
carry its 625 ps period.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - File
     - Mode
     - Corner
     - Contents
   * - ``halley.lef``
     - 
     - 
     - Abstract. Signal pins on their planned edges and layers, VDD and
       VSS shapes on M8 and M9, and obstructions over M1 to M7 across the
       whole outline.
   * - ``halley_func_slow.lib``, ``halley_func_fast.lib``
     - func
     - slow, fast
     - Liberty timing model in functional operation.
   * - ``halley_shift_slow.lib``, ``halley_shift_fast.lib``
     - shift
     - slow, fast
     - Liberty timing model in scan test, shift and capture at 5 ns.
   * - ``halley_mbist_slow.lib``, ``halley_mbist_fast.lib``
     - mbist
     - slow, fast
     - Liberty timing model during memory BIST.
   * - ``halley.v``
     - 
     - 
     - Gate netlist of the final layout, with the scan chains, the clock
       tree and the hold repair.
   * - ``halley_slow.spef``, ``halley_fast.spef``
     - 
     - slow, fast
     - Parasitics of every routed net, for timing the netlist flat.
   * - ``halley.gds``
     - 
     - 
     - Layout. The SRAMs are references to ``fakeram_256x64`` and
       ``fakeram7_256x32`` without layout, because the kit gives only
       their abstracts.
   * - ``halley_func.sdc``, ``halley_shift.sdc``, ``halley_mbist.sdc``
     - one each
     - 
     - The block's constraints in one mode, each a single file that
       sources no other.
   * - ``halley_scan.tsv``
     - shift
     - 
     - Scan description, one chain per block of lines. Scan-in and
       scan-out ports, length, and the flop order with the lockup latches
       and inversions.

.. list-table:: Corners
   :header-rows: 1
   :widths: 14 30 56

   * - Corner
     - Kit Liberty
     - Use
   * - slow
     - SS, 0.63 V, 100 C
     - setup and hold in sign-off, views
   * - fast
     - FF, 0.77 V, 0 C
     - setup and hold in sign-off, views
   * - typical
     - TT, 0.70 V, 25 C
     - setup, hold, power, IR drop and clock-pin slew in sign-off,
       without a view

Every timing check derates cells and wires by 5% (0.95 early, 1.05 late)
and the SRAM arcs by 10%. The kit has one set of RC rules, which serves
the slow and the fast corner alike, so both SPEF files hold the same
parasitics.

The place-and-route tool writes the abstract, netlist, SPEF and SDC files
from the final layout, and ``halley.gds`` is the final layout merged with
the kit's cell layouts by KLayout. Each Liberty model is extracted by the
tool's timer from the final layout and its parasitics under its mode's
constraints, in a session that loads its own corner alone. The input
drivers of the constraints are left out of the models, because the chip's
own driver would otherwise be counted a second time in every arc. The
chip times each mode with that mode's models.

A model check times each Liberty model and the flat block (final layout
and SPEF) with the same SDC, mode and corner, and compares their setup and
hold slack at every port. Its result is kept in the run record of the
views.

Using the models at the chip:

* Every arc counts from the block's ``clk`` or ``tck`` pin, so the block's
  clock insertion delay is inside the arcs, and the chip times a copy
  with its clock at the pin, without adding that delay again. The port
  budgets above count instead from the mean arrival at the block's
  registers.
* The clock-to-output arcs are written without the 5% derates, and the
  setup and hold arcs with them. Apply the block's cell derates (0.95
  early, 1.05 late) to the model's instances, as sign-off did, to get the
  block's output timing.
* The models carry no timing exceptions. The bounds on ``rst_n`` and
  ``trst_n`` and the exceptions between ``clk`` and ``tck`` are in the
  mode's SDC, and the chip's constraints must hold them at each copy's
  pins.

Scan description format
~~~~~~~~~~~~~~~~~~~~~~~

``halley_scan.tsv`` is plain text with tab-separated columns, written by
``scripts/scan_chains.py`` from the hand-off netlist ``halley.v``. Lines
that begin with ``#`` are comments. Every other line begins with its kind:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Kind
     - Columns after the kind
   * - ``setting``
     - name, value and meaning of one test-mode setting. The file holds
       three: ``test_mode`` 1 for the whole test, ``scan_en`` 1 to shift
       and 0 to capture, and ``shift_clock`` ``clk`` with the shift period
       (5 ns) and the active edge (rising).
   * - ``chain``
     - chain index (0 to 23), scan-in port, scan-out port, number of flops,
       number of lockup latches, and the inversion from the scan-in port to
       the scan-out port (1 where a bit comes out inverted).
   * - ``flop``
     - chain index, shift position (1 for the flop next to the scan-in
       port, up to the chain's length next to the scan-out port), instance
       name as in ``halley.v``, cell, and the inversion from the scan-in
       port to the flop's scan input ``SI`` (0 or 1).
   * - ``lockup``
     - chain index, the shift position of the flop before the latch,
       instance name, cell, and the inversion from the scan-in port to the
       latch's ``D`` input.

Each ``chain`` line is followed by its ``flop`` and ``lockup`` lines in
shift order, from scan-in to scan-out. A lockup latch adds no shift
position: it passes its bit in the same cycle. ASAP7's scan flop ``SDFH``
has only an inverting output, so the inversion alternates along a chain.
A flop's value here is the value that it took at ``D`` or ``SI``. To hold
``v`` after shift, a flop needs ``v`` xor its line's inversion at the
scan-in port, and a flop that holds ``v`` gives ``v`` xor its line's
inversion xor its chain's inversion at the scan-out port.

Placement
---------

The outline is 275.94 x 137.97 um, fixed at RTL freeze (specification,
Floorplan).

The block was laid out, timed and signed off in R0, and the plan places it
so, with the previous stage to the west, the match slices to the north
and the pipe's clock spine ending at the southwest corner. A mirrored
copy has the same netlist, parasitics and timing, and only its pins and
straps move. MY serves a pipe that runs from east to west. It puts the
context links on the east edge, the test ports on the west edge and the
clock pin at the southeast corner, where the spine must then end. MX puts
the slice ports on the south edge and the resolved outputs and the clock
pin on the north edge, so it suits only a stage whose match slices lie
south of it. R90 and R270 are not possible, because the kit's rows and
the directions of its routing layers are fixed. The abstract declares no
SYMMETRY, so the chip's placer must be allowed a mirrored orientation
explicitly. A mirrored copy also moves the M9 straps against the chip's
bumps, which release 2.5's IR check covers for MY and not for MX (see
Power).

.. list-table:: Pins of the abstract in R0, layout of run ``rel5``, unchanged in releases 1.2, 2.2 and 2.3
   :header-rows: 1
   :widths: 10 8 42 12 28

   * - Edge
     - Pins
     - Ports
     - Layers
     - Position (um from the origin)
   * - west
     - 86
     - Context links, ingress above egress in the band between the SRAM
       rows. ``rst_n`` south of the lower SRAM row.
     - M4, M6
     - ``in_*`` at y 64.5 to 77.9, ``rst_n`` at y 15.3
   * - south
     - 1,288
     - ``clk`` at the southwest corner. Resolved contexts
       ``out_ing_*``, ``out_egr_*`` with the credit inputs in the west
       third. Pointer lanes ``out_ptr_*`` under their own slice columns.
     - M5, M7
     - ``clk`` at x 1.6, contexts and credits at x 19.2 to 91.9, pointer
       lanes at x 22.6 to 261.1
   * - north
     - 580
     - ``slice_*``, each slice's pins over its own column.
     - M5, M7
     - x 20.9 to 249.0
   * - east
     - 56
     - Test ports.
     - M4, M6
     - TAP at y 72.4 to 74.8, ``scan_out`` at y 67.8 to 69.4,
       ``test_mode`` at y 60.4, ``scan_en`` and 18 ``scan_in`` at y 1.2
       to 2.1, 6 ``scan_in`` at y 136.6 to 136.8

Signals use M1 to M7, and M8 and M9 carry only the block's power grid.

The speed grade's floorplan copies release 1.1's pins, so the table holds
for both grades. The own check ``make CHANGE=fast check-pins`` found the
2,012 pins of release 2.2's final layout equal to release 1.1's, shape by
shape, in run ``fast22``. In run ``exit22`` sign-off's frozen check found
no change of ports, pins or pin order in release 2.3 against release 2.2.

The previous stage abuts the west edge, where the context links and
``rst_n`` arrive. Two copies must not abut east edge to west edge. The
east edge carries the test ports, which the chip must reach, and 21 of
them (``trst_n`` and 20 ``scan_out`` bits) lie on the same layer and at
the same height as a west-edge pin of the other copy, so the pairs would
short.

No halo was planned around the block. Its rows and cells lie 1.08 um
inside the outline on every side, and only the pins and the wires to them
reach the edge. Spacing to the chip's cells outside the outline has not
been checked, since DRC ran on the block alone.

Timing
------

Sign-off timed the flat block in every mode at the three corners. The
port budgets below are the outside's share of the cycle, counted from the
``clk`` or ``tck`` arrival at a register near the mean arrival of the
block's registers, with 0 as the minimum at every port. Sign-off assumed
a ``BUFx4_ASAP7_75t_L`` driving every input but the clocks and 5 fF on
every output.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - Input
     - Output
   * - ``in_*`` (west)
     - ``clk``
     - 270 ps
     - 270 ps
   * - ``slice_*`` (north)
     - ``clk``
     - 340 ps
     - 340 ps
   * - ``out_*`` and the credit inputs (south)
     - ``clk``
     - 300 ps
     - 300 ps
   * - ``scan_in*``, ``scan_en``, ``test_mode``, ``scan_out*``
     - ``clk``
     - 136 ps in func and mbist (125 ps in the speed grade), 1.0 ns in
       shift
     - as the inputs
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - ``tck``
     - 4 ns
     - 4 ns

The speed grade keeps these budgets in picoseconds. Only the scan ports'
budget in func and mbist, 20% of the period, follows its 625 ps period.
``rst_n`` and ``trst_n`` are bounded to one ``clk`` period and have no
hold or removal check.

.. list-table:: Slack
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - Slack
     - Run
   * - setup, func and mbist, slow corner (680 ps)
     - +20.75 ps
     - ``rel8``
   * - setup, shift, slow corner (5 ns)
     - +438.4 ps
     - ``rel8``
   * - hold, every mode, worst at the fast corner
     - +11.75 ps
     - ``rel8``

.. list-table:: Slack of the speed grade, sign-off runs ``fast22`` and ``exit22``
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - Release 2.2 (``fast22``)
     - Release 2.3 (``exit22``)
   * - setup, func and mbist, slow corner (625 ps), worst at the north
       input ``slice_res_entry[52]``
     - +5.58 ps
     - +5.06 ps
   * - setup at the outputs, func and mbist, slow corner, worst at the
       south output ``out_ptr_action[3]``
     - +53.7 ps
     - +54.2 ps
   * - setup, shift, slow corner (5 ns), worst from ``tdi`` into the TAP
       data register
     - +118.8 ps
     - +118.6 ps
   * - hold, every mode, worst at the fast corner
     - +12.04 ps
     - +12.04 ps
   * - hold at the outputs, worst at ``out_ptr_action[216]``, fast corner
     - +39.8 ps
     - +40.8 ps

Clock
-----

``clk`` enters on M5 at the south edge, 1.6 um from the southwest corner,
where the pipe's clock spine ends. Sign-off assumed a
``BUFx8_ASAP7_75t_L`` driving ``clk`` and the same for ``tck``. The
insertion delay must stay within 380 ps and the skew within 60 ps at
every corner (specification, Clock structure).

The table gives the arrival of the clock at its sinks, as the range over
every sink, late arrivals against late and early against early, with the
5% derates. A sink is every sequential clock pin: flops, SRAM clock pins
and lockup latches, each latch at its falling edge, at which it opens.
The chip balances neighbouring stages to the same insertion delay with
these ranges. ``clk`` reaches the same sinks in func and mbist (12,391,
13 lockup latches among them) and in shift also the TAP data-register
branch (12,639 with 26 lockup latches), whose 248 sinks arrive within the
ranges below but at the fast corner, where they come as early as 185.8
ps (late) and 158.1 ps (early), for a skew of 38.8 ps. ``tck`` reaches
263 sinks in func and mbist, the other 13 lockup latches among them, and
in shift only its own 15 (controller, instruction register, run bit and
``tdo`` flops).

.. list-table:: Clock arrival, clock check (``make CHANGE=stop check-clock``) in run ``rel8``
   :header-rows: 1
   :widths: 20 20 20 13 27

   * - Clock and corner
     - Late arrivals
     - Early arrivals
     - Skew
     - Worst slew at a tree pin
   * - ``clk``, slow
     - 281.7 to 334.1 ps
     - 242.7 to 290.9 ps
     - 52.4 ps
     - 53.1 ps
   * - ``clk``, typical
     - 222.6 to 260.8 ps
     - 192.6 to 226.6 ps
     - 38.3 ps
     - 41.9 ps
   * - ``clk``, fast
     - 191.9 to 224.5 ps
     - 166.7 to 195.1 ps
     - 32.6 ps
     - 41.3 ps
   * - ``tck``, slow (func, mbist)
     - 245.9 to 281.3 ps
     - 208.3 to 243.9 ps
     - 35.5 ps
     - 35.3 ps
   * - ``tck``, typical (func, mbist)
     - 182.0 to 215.9 ps
     - 155.0 to 188.1 ps
     - 33.8 ps
     - 30.4 ps
   * - ``tck``, fast (func, mbist)
     - 147.9 to 180.5 ps
     - 126.6 to 157.7 ps
     - 32.6 ps
     - 28.6 ps

The skew target holds for ``clk``; ``tck``'s spread counts the lockup
latches that sit on it in func and mbist at their falling edge. Sign-off's
own ``clock_skew`` figure reads 54.0 ps (run ``rel8``; 54.7 ps in release
1.1), and its port skew of ``clk`` is 23.9 ps (at most 34) at the slow
corner. The 40 flops that release 1.2 adds each hang on the leaf net of
their group's nearest register.

The speed grade has the same limits on insertion delay, skew and
clock-pin slew, and its port registers must lie within 31.25 ps of the
mean arrival, 5% of its period. In release 2.2 ``clk`` reaches 12,387
sinks in func and mbist, 9 lockup latches among them, and 12,631 in
shift, with the 244 sinks of the TAP data-register branch and all 18
lockup latches. In shift the slow corner reads the figures of func. The
branch's sinks arrive earlier at the other corners, where shift reads
247.4 to 280.0 ps (late) and 211.3 to 243.6 ps (early) at the typical
corner, a skew of 32.6 ps, and 205.1 to 241.4 ps and 174.9 to 211.0 ps at
the fast corner, a skew of 36.3 ps. ``tck`` reaches 259 sinks in func
and mbist, the other 9 lockup latches among them, and in shift only its
own 15. The window figures are those of sign-off for each clock in func
and mbist.
Sign-off's summary figure ``port_skew_ns`` (25.3 ps) is the window of
``tck`` at the slow corner, which sign-off holds to 1 ns, 5% of its
period, and not that of ``clk``. Sign-off's own ``clock_skew`` reads
46.1 ps, its clock latency 313.5 ps at the slow corner and its clock slew
24.5 ps at the typical corner, in run ``fast22`` and again in run
``exit22``.

.. list-table:: Clock arrival of release 2.2, clock check (``make CHANGE=fast check-clock``) and sign-off's port-register window in run ``fast22``
   :header-rows: 1
   :widths: 18 18 18 11 17 18

   * - Clock and corner
     - Late arrivals
     - Early arrivals
     - Skew
     - Worst slew at a tree pin
     - Port-register window
   * - ``clk``, slow (func, mbist)
     - 313.3 to 361.7 ps
     - 272.6 to 314.9 ps
     - 48.4 ps
     - 47.2 ps
     - 16.9 ps
   * - ``clk``, typical (func, mbist)
     - 247.4 to 280.1 ps
     - 215.6 to 243.6 ps
     - 32.7 ps
     - 40.6 ps
     - 13.4 ps
   * - ``clk``, fast (func, mbist)
     - 212.7 to 241.4 ps
     - 185.1 to 211.0 ps
     - 28.7 ps
     - 40.1 ps
     - 11.5 ps
   * - ``tck``, slow (func, mbist)
     - 273.3 to 289.4 ps
     - 233.6 to 250.5 ps
     - 16.9 ps
     - 27.2 ps
     - 25.3 ps
   * - ``tck``, typical (func, mbist)
     - 204.4 to 222.9 ps
     - 174.2 to 193.8 ps
     - 19.5 ps
     - 21.8 ps
     - 9.7 ps
   * - ``tck``, fast (func, mbist)
     - 167.0 to 186.4 ps
     - 143.1 to 162.6 ps
     - 19.6 ps
     - 20.5 ps
     - 3.1 ps

Release 2.3 keeps release 2.2's clock tree. Its clock check (``make
CHANGE=exit check-clock``) and sign-off's windows in run ``exit22`` give
the figures above but for four, each 0.1 ps apart: the early arrivals of
``clk`` at the typical corner begin at 215.7 ps, the skew of ``clk`` at
the fast corner is 28.6 ps, the late arrivals of ``tck`` at the slow
corner begin at 273.4 ps, and its early arrivals at the fast corner end
at 162.7 ps.

Power
-----

Power is that of one copy in mode func at the typical corner, with the
activity of the bench run ``workload`` from 519.18 to 1335.18 ns, in
which the block passes two contexts a cycle, one on each thread (the peak
workload). The activity comes from a run without cell delays, so glitch
power is left out. Power in scan test and during BIST has not been
analysed.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Figure
     - Value
     - Run
   * - total, peak workload
     - 108.91 mW
     - ``rel8``
   * - of it, booked to the SRAMs (estimate): the specification's 20 x
       2.0 and 2 x 1.2 mW, and 1.63 mW switching the nets that their
       read-data outputs drive
     - 44.03 mW
     - ``rel8``
   * - of it, the clock network
     - 23.09 mW
     - ``rel8``
   * - leakage, standard cells
     - 0.153 mW
     - ``rel8``

The specification limits the static IR drop to 3% of the supply at 1.25
times the peak workload. Static drop scales with current, so the block is
held to 2.4% at the peak workload, and its own share of the 3% is 1.25
times its measured drop. Sign-off computes the drop from ideal supplies
at the bump feed points to every cell. The rest of the 3% is left for the
chip's grid, bumps and package up to those points.

.. list-table:: Static IR drop at 0.70 V, run ``rel8``
   :header-rows: 1
   :widths: 12 30 28 30

   * - Rail
     - At the peak workload
     - At 1.25 times
     - Left for the chip
   * - VDD
     - 1.68% (11.8 mV)
     - 2.10%
     - 0.90% (6.3 mV)
   * - VSS
     - 2.03% (14.2 mV)
     - 2.54%
     - 0.46% (3.2 mV)

The speed grade's figures below come from the same bench run at 625 ps,
whose peak workload runs from 479.83 to 1231.03 ns, with the SRAMs
counted at 2.18 and 1.31 mW, release 1.2's figures scaled with the clock
frequency. Release 2.2's drop is 1.83% on VDD and 2.05% on VSS at the
peak workload, against the block's share of 2.4%, so at 1.25 times the
peak workload 0.71% of the 3% is left for the chip on VDD and 0.43% on
VSS. The worst points are at the cell ``_51701_`` (x 172.10, y 17.55 um)
on VDD and at the flop ``gen_slice[11].u_slice.word[52]`` (x 172.67,
y 17.82 um) on VSS, in both releases. Release 2.3's figures differ from
release 2.2's in the total alone, at the precision given.

.. list-table:: Power and static IR drop of the speed grade, sign-off runs ``fast22`` and ``exit22``
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.2 (``fast22``)
     - Release 2.3 (``exit22``)
   * - total, peak workload
     - 123.65 mW
     - 123.66 mW
   * - of it, booked to the SRAMs (estimate): 20 x 2.18 and 2 x 1.31 mW,
       and 1.91 mW switching the nets that their read-data outputs drive
     - 48.13 mW
     - 48.13 mW
   * - of it, the clock network
     - 28.29 mW
     - 28.29 mW
   * - leakage, standard cells
     - 0.187 mW
     - 0.187 mW
   * - IR drop on VDD at the peak workload, at 1.25 times, and left for
       the chip
     - 1.83% (12.8 mV), 2.29%, 0.71% (5.0 mV)
     - 1.83% (12.8 mV), 2.29%, 0.71% (5.0 mV)
   * - IR drop on VSS at the peak workload, at 1.25 times, and left for
       the chip
     - 2.05% (14.4 mV), 2.57%, 0.43% (3.0 mV)
     - 2.05% (14.4 mV), 2.57%, 0.43% (3.0 mV)

Each rail's bumps lie on a 50 um grid, the VSS grid offset from the VDD
grid by half a pitch in both directions, and each bump feeds the M9
straps of its net under a 16 um pad (specification, Floorplan). The M8
and M9 straps are 1.6 um wide at a 6 um pitch. Sign-off fed the grid at
the bumps below, which the sign-off configuration lists as feed points on
the straps. Release 2.5's drop is also computed with both bump grids
moved by dx and dy across one pitch (``make CHANGE=lp ir-alignments``, a
grid of 10 by 5 um and finer lines through each rail's worst, after
sign-off in ``make signoff``). Mirroring about the vertical axis maps the
pattern onto one of these alignments, so the check covers copies in R0
and MY at any spacing. It samples the alignments, so its worst figure is
the worst found (run ``ir25``: 2.22% on VDD and 2.14% on VSS at the peak
workload). MX copies are not covered. The figures of releases 1.1 to 2.4
hold for the pattern below only. The speed grade has the same bumps and M8 and M9 straps, with its
M7 straps at a 5.4 um pitch in place of 10.8 um (specification, Speed
grade). Its feed points, written from its own final grid to
``signoff/bumps_fast.toml``, are the same.

.. list-table:: Bumps over the block in R0, layout of run ``rel5``, unchanged in releases 1.2, 2.2 and 2.3
   :header-rows: 1
   :widths: 12 12 46 30

   * - Rail
     - Bumps
     - Centres (um from the origin)
     - Feed points
   * - VDD
     - 15
     - x 37.97 to 237.97 and y 18.985 to 118.985, the grid centred on
       the block
     - 117
   * - VSS
     - 12
     - x 12.97 to 262.97, y 43.985 and 93.985
     - 96

Flow control
------------

The outputs have no ready. The action engine downstream is a fixed
pipeline that takes every output, and the buffer ahead of the next stage
returns one credit for each context or packet that it passes on, on
``out_ing_credit`` or ``out_egr_credit``. After reset the buffer returns
its whole depth as credits, one a cycle, from the fifth rising edge of
``clk`` after ``rst_n`` rises, since credits returned earlier are lost. A
thread runs at one context a cycle when it holds at least ``17 + d``
credits, where ``d`` is the number of cycles from a context on
``out_X_*`` to its credit on the pin. A context accepted in cycle ``a``
leaves in cycle ``a + 15`` at the earliest, and a credit on the pin in
cycle ``c`` allows a transfer in cycle ``c + 2``. Fewer credits lower the
rate in proportion and lose nothing.

Configuration in a pipe
-----------------------

Every stage of a pipe executes a packet whose hop count is 0 and passes
on every other packet, with the hop count decreased by one. Software
reaches stage ``k`` of a pipe (0 being the first) with hop count ``k``,
and the reply leaves the last stage with opcode 0. Packets of one pipe
are executed in order.

Resets
------

``tck`` is asynchronous to ``clk``. ``test_mode`` and ``scan_en`` must be
low in functional operation.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Reset
     - Minimum
     - Behaviour
   * - ``rst_n``
     - low for 4 rising edges of ``clk``, with ``clk`` running
     - Asserted asynchronously and released synchronously. Both
       ``in_X_ready`` are low from the cycle in which it falls. The core
       is reset at the third rising edge after the fall and works again
       from the fifth rising edge after the rise, from which credits are
       counted. The SRAM contents and the TAP are kept.
   * - ``trst_n``
     - low for 20 ns, and low at power-up
     - Resets the TAP controller to Test-Logic-Reset, the instruction
       register to IDCODE and the BIST run bit to 0, at once and without
       ``tck``. ``tms`` must be 1 at the first rising edge of ``tck``
       after the release. The core is not reset. Without it at power-up
       the run bit has no known state while ``tck`` is stopped, and the
       links may stay not ready.

In ``test_mode`` the asynchronous clear of the reset synchronizer is held
off, and scan controls the core reset. The interface page (Resets) gives
the behaviour at the ports in full.

Test
----

Test access port
~~~~~~~~~~~~~~~~

Every copy has its own IEEE 1149.1 TAP, and the chip chains them, ``tdo``
of one copy to ``tdi`` of the next. ``tck`` is timed at 20 ns. The
instruction register is 4 bits long and captures ``0001``. ``tdo``
changes on the falling edge of ``tck``, and keeps its last value while
``tdo_en`` is low. ``tdo_en`` is high in Shift-IR and Shift-DR only.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 16 22 18 10 34

   * - Code
     - Instruction
     - Register
     - Bits
     - Capture
   * - ``0000``
     - EXTEST
     - bypass
     - 1
     - 0
   * - ``0001``
     - IDCODE
     - identification
     - 32
     - ``0x24854001`` (``0x34854001`` in release 2.3)
   * - ``0010``
     - SAMPLE/PRELOAD
     - bypass
     - 1
     - 0
   * - ``1000``
     - MBIST_CTRL
     - BIST control
     - 1
     - the run bit, which Update-DR sets
   * - ``1001``
     - MBIST_STATUS
     - BIST status, read only
     - 199
     - the status once the engine reports done, all zeros before
   * - ``1111`` and every other code
     - BYPASS
     - bypass
     - 1
     - 0

IDCODE is selected in Test-Logic-Reset. The block has no device pins, so
EXTEST and SAMPLE/PRELOAD select the bypass register.

All 80 copies return the same IDCODE, ``0x24854001`` (version 2, part
number ``0x4854``, manufacturer field 0). Release 1.1 returns
``0x14854001`` (version 1), and release 2.3 ``0x34854001`` (version 3).
The value is that of the RTL parameter ``IDCODE`` when the block was
hardened, and it is fixed in the netlist and the layout. The chip can therefore give no copy another value
or its own manufacturer field. Another code needs the block hardened
again.

Memory BIST
~~~~~~~~~~~

BIST tests the 22 SRAMs of a copy at once at the ``clk`` rate with March
C- over seven data backgrounds (interface page, Memory BIST). It is run
through the TAP as follows.

1. Load MBIST_CTRL (``1000``) and shift 1 into its data register. The run
   bit is set at the falling edge of ``tck`` in Update-DR.
2. The engine lowers both ``in_X_ready``, waits until every accepted
   context and packet has left and then runs.
3. Load MBIST_STATUS (``1001``) and shift out its 199 bits, again until
   bit 0, the done bit, reads 1.
4. Load MBIST_CTRL and shift 0. The engine returns to idle, and the links
   are free again within 8 cycles of ``clk`` from the falling edge of
   ``tck`` in Update-DR.
5. Write the table and action SRAMs again by configuration, because BIST
   leaves their contents undefined. The map registers are kept.

A run takes 17,920 operations, one a cycle, and done follows 17,930
cycles of ``clk`` after the synchronized run bit is first seen, which is
12.19 us at 680 ps and 11.21 us in the speed grade at 625 ps. The drain
of the traffic before the run, the synchronizers of the run and done bits
and the TAP scans come on top.
``rst_n`` during a run starts it again after reset. ``trst_n`` stops it,
and the links are free again within 8 cycles of ``clk``.

.. list-table:: Status register
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Meaning
   * - 0
     - done, shifted out first
   * - ``1 + 9*m``
     - macro ``m`` failed
   * - ``9*m + 9`` to ``9*m + 2``
     - address of the first failing read of macro ``m``, 0 if it passed

Macro 0 is the ingress table SRAM, macro 1 the egress table SRAM and macro
``2 + s`` the action SRAM of slice ``s``, for ``s`` from 0 to 19.

Scan
~~~~

In scan test ``test_mode`` is 1. It opens every clock gate, clocks the
TAP data registers from ``clk`` and holds the reset synchronizer's
asynchronous clear off. With ``scan_en`` at 1 every chain shifts one bit
a cycle of ``clk`` from ``scan_in[k]`` to ``scan_out[k]``, at 200 MHz
(5 ns), the rate at which mode shift is timed for shift and capture.
``tck`` must be held still during shift and capture, because the TAP
controller stays on ``tck`` while its data registers run on ``clk``. A
lockup latch (``DLLx1``, or ``DLLx2`` where timing repair sized it up),
transparent while ``clk`` is low, sits wherever a chain passes between
the core clock tree and the TAP data-register branch. The flop order of each chain is given in ``halley_scan.tsv``.

.. list-table:: Chains of the final netlist of run ``rel8``, traced by ``make CHANGE=stop scan-sim``
   :header-rows: 1
   :widths: 16 14 36 34

   * - Chains
     - Flops each
     - ``scan_out`` against ``scan_in``
     - Lockup latches
   * - 6 to 14, 16 to 19
     - 525
     - inverted
     - two on each of chains 6 to 8, 10 to 12, 18 and 19
   * - 0 to 5, 15, 20 to 23
     - 524
     - not inverted
     - two on each of chains 2 to 5 and 21

The chains hold 12,589 flops and 26 lockup latches in all (23 ``DLLx1``,
3 ``DLLx2``). Release 1.1's chains hold 522 or 523 flops, so a pattern set
of release 1.1 does not fit release 1.2. The flops that are not scan
flops are listed in the specification (Scan).

The speed grade's chains hold the same 12,589 flops, 524 or 525 to a
chain, but they are stitched in its own placement order, with its own
lockup latches. Release 2.2 was placed again for its spare islands, and
its chain 1 no longer passes through the TAP data-register branch. Its
patterns must be made from its own ``halley_scan.tsv``, and a pattern set
of release 1.2 or 2.1 does not fit it. Release 2.3's scan description is
the same file as release 2.2's, byte for byte.

.. list-table:: Chains of release 2.2, scan description of the final netlist of run ``fast22``
   :header-rows: 1
   :widths: 16 14 36 34

   * - Chains
     - Flops each
     - ``scan_out`` against ``scan_in``
     - Lockup latches
   * - 0 to 12
     - 525
     - inverted
     - two on each of chains 3, 5, 9 and 11
   * - 13 to 23
     - 524
     - not inverted
     - two on each of chains 13, 15, 17, 19 and 21

Of the 18 lockup latches, ``scan_lockup_17_285`` is a ``DLLx2`` and the
others are ``DLLx1``.

Estimates
---------

The kit's SRAM views are abstracts with typical-only timing, so some
figures rest on assumptions and are estimates.

* SRAM power. Sign-off counts each SRAM at the specification's figure,
  2.0 mW for a 256x64 action SRAM and 1.2 mW for a 256x32 table SRAM
  (2.18 and 1.31 mW in the speed grade), in place of a model of its own.
  The SRAM share and the total power above are therefore estimates.
* IR drop. It rests on that power, and the SRAMs enter it as their LEF
  pins without an inner grid or current map.
* SRAM timing. The SRAM Liberty is typical only, and sign-off uses it at
  every corner with the 10% derate on its arcs. Every path to or from an
  SRAM, in sign-off and in the Liberty models, is an estimate.

Some checks cover the block only in part. The DRC deck ran on 79 of the
block's 392 windows, and the SRAMs entered DRC and LVS as black boxes with
their LEF pins. The kit has no LVS deck, so LVS traced the metal and vias
to the cells' pins and extracted no device. The kit has no antenna rules,
so no antenna check was run. These notes are from the sign-off report of
``halley_stop`` in run ``rel8``.
