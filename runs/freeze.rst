Clock tree and RTL freeze outline
=================================

These runs replaced the stock clock tree with the planned trunk and
H-tree, moved the last hold repair to an ECO after routing, and fixed the
outline at RTL freeze. Each ran ``make final flow-check check-clock
check-floorplan`` from the floorplan or the tree stage on 8 threads. The
RTL is that of commit db62142 throughout.

Tree
----

The trunk runs from the southwest pin along the south band, north up the
channel east of the table SRAMs and east along the middle band to the die
centre (3 buffers over 203 um). An H-tree of four levels feeds 16 taps,
and every clock gate is moved directly below the tap of its registers,
with a copy for each further tap that its registers fall under (99 gates,
247 copies). The tree builder then builds the gated nets, ``tck``, the
TAP data-register branch and the tap nets, each with every net listed.

The first run of this tree on the trial outline (run ``htree``) read
88.1 ps of skew in the clock check, which then set the latest late
arrival of one pin against the earliest early arrival of another. That
counts the 5% derates of both analyses on top of the spread of the tree.
The check now reports the spread of late arrivals and of early arrivals
at each corner, which gave 49.6 ps on the same layout. The taps' outputs
lay within 12 ps of each other, inside the 15 ps budget across the taps.

Hold in mode shift
------------------

Sign-off of run ``htree``'s layout read -4.7 ps of hold at the fast corner
in mode shift, from ``u_mbist_ctrl.done_out`` into the first flop of the
done synchronizer, where the flow's own report read +0.5 ps. Routing also
took hold at the scan inputs from the 15 ps margin of global routing down
to 4 ps. A hold ECO now follows routing, on the routed wires in modes func
and shift, with a 10 ps margin (``flow/eco_hold.tcl``).

Slew of the TAP data-register branch
------------------------------------

Run ``freeze1`` read 71.3 ps of slew at the inputs of three leaf buffers of
the branch below the TAP clock mux, against the 60 ps limit::

  FAIL  func slow clk slew at 14350 tree pins within 60 ps, worst 71.3 ps at clkbuf_leaf_0__14010_/A

Buffers 40 um apart (run ``freeze2``) cured the slew but made the branch
60 ps later than the core registers, which broke skew in mode shift::

  FAIL  shift slow clk skew 90.7 ps within 60 ps

Run ``freeze3`` kept the default spacing and gave the branch buffers from
BUFx8 to BUFx24. Every own check passed. Its netlist named 37 nets after
the cells that drive them (trunk, H-tree and tap buffers), which the
sign-off netlist reader refuses, so ``clock_buffer`` now names the net
``NAME_out`` (run ``freeze4``).

The first whole sign-off run (``signoff.rst``, run ``full1``) then found
the ``tck`` tree 906 ps deep, because the tree builder had balanced the
TAP controller against the still unbuffered TAP data-register branch.
The branch is now built first (run ``freeze5a``), which left 60.9 ps of
slew at the slow corner on the same leaf inputs. The mux now takes
``clk`` from the end of the trunk, ahead of the H-tree root, so that the
branch can afford a buffer level, and the branch takes a buffer every
80 um (run ``freeze5b``) or 60 um (run ``freeze5``). Both met every
clock limit; 60 um kept 12 ps more setup slack and 4 ps less slew, and
was kept. In run ``freeze5`` the 16 tap outputs lie within 7.4 ps of each
other at the slow corner, and the registers below one tap within 9 to
23 ps; the rest of the 55.0 ps of skew lies between the tap trees, whose
depths differ with their gates and loads (latest registers 293 to
336 ps).

Outline
-------

The trial outline (268.38 x 134.19 um) gave 66.5% after routing. At RTL
freeze the outline is fixed at 275.94 x 137.97 um, derived in the
specification's Floorplan section, and the floorplan no longer sizes the
die from the netlist.

Results
-------

Slack is from the landing gate (``make flow-check``) on the ECO's routed
design; clock figures from ``make check-clock`` at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 10 10 10 12 10 16

   * - Run
     - Setup (ps)
     - Hold func (ps)
     - Hold shift (ps)
     - Insertion (ps)
     - Skew (ps)
     - Clock slew (ps)
     - Utilization
     - Result
   * - htree
     - +20.0
     - +5.5
     - +0.5
     - 321.5
     - 49.6
     - 58.5
     - 66.5%
     - sign-off hold -4.7 ps
   * - freeze1
     - +15.9
     - +12.2
     - +12.0
     - 329.5
     - 50.0
     - 71.3
     - 62.9%
     - slew over
   * - freeze2
     - +20.0
     - +8.2
     - +12.2
     - 371.0
     - 90.7 (shift)
     - 47.0
     - 63.1%
     - skew over
   * - freeze3
     - +24.3
     - +8.8
     - +8.8
     - 329.9
     - 51.7
     - 59.0
     - 63.0%
     - net names refused
   * - freeze4
     - +24.3
     - +8.8
     - +8.8
     - 329.9
     - 51.7
     - 59.0
     - 63.0%
     - sign-off: ``tck`` tree 906 ps
   * - freeze5a
     - +24.8
     - +11.1
     - +11.1
     - 332.0
     - 53.7
     - 60.9
     - 63.0%
     - slew over
   * - freeze5b
     - +10.1
     - +12.2
     - +12.2
     - 338.3
     - 55.1
     - 57.6
     - 63.0%
     - every own check passes
   * - freeze5
     - +22.4
     - +12.5
     - +12.5
     - 336.0
     - 55.0
     - 53.2
     - 63.0%
     - every own check passes; kept
