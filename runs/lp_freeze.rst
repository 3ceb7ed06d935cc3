Release 2.4 first layout and RTL freeze
=======================================

Release 2.4 (level ``halley_lp``) is release 2.3's function at 625 ps with
its power recovered, on release 2.2's outline, pins, macro plan, bands,
grid and spare islands. Its goal is a sign-off ``power_mw`` of at most
118.0 at the peak workload, 5.65 mW under release 2.2's 123.65 mW (run
``fast22``). This record gives the priced levers, the RTL that was frozen,
the first layouts and their global routes at placer draws 3, 1 and 2.

Priced levers
-------------

The levers were priced on release 2.2's report by instance before the
first layout (runs ``price22`` and ``tree2`` to ``tree2d2``; run records
Power of release 2.2 and Clock tree power).

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Lever
     - mW
     - Run
   * - gates on the held groups, without the leaf buffers' share
     - 2.00
     - ``price22``
   * - delay lines as gated rings, without the leaf buffers' share
     - 1.38
     - ``price22``
   * - hold buffers padding beyond 5 ps of final slack
     - 1.34
     - ``price22``
   * - hold buffers that skew causes
     - 0.49
     - ``price22``
   * - one size smaller at 25 ps of setup slack
     - 0.48
     - ``price22``
   * - clock tree (trial trees, mean over draws 3, 1 and 2)
     - 3.60
     - ``tree2``, ``tree2d1``, ``tree2d2``
   * - sum, against 5.65 mW needed
     - 9.29
     - 

RTL
---

``eco/lp.patch`` (commit b79eba7) gates the 22 BIST collars and the BIST
controller on the engine's run and a four-cycle tail, the configuration
packet, error and read-back registers on their own load conditions, and
turns each context delay line into a ring of ten gated entries read at
the write pointer (specification, sections Clock gating and Context
ring). Release 2.3's hold multiplexers stay inside every group. Synthesis
keeps 145 gates (99 in release 2.3) with 41,432 cells and 12,618 registers
(40,245 and 12,606), and the synthesized netlist is proved equal to the
RTL (``make CHANGE=lp equiv``).

The locked bench's twelve runs pass on the patched RTL with 100% of lines
and 99.3% of branches, and the mutants reach 29 of 30 (96.7%) and 19 of 20
control mutants (95%) (sign-off run ``lp_bench``, design, bench, coverage
and mutants). Two mutants survive. Mutant 10 holds the table word's gate
enable at 1, as in every release since 1.2. Mutant 99 holds the BIST
engine's new gate enable at 1. Both only stop gating, so they change
power and no value at a port, and the bench cannot see them.

The sequential check proves release 2.4's RTL equal to release 2.3's at
every output and SRAM and TAP pin in every cycle after reset, each gate
read as a load enable, with every group decided (run ``seqeq1``, 8.6
minutes; run record Sequential equivalence). It fails on release 2.3 with
a collar's check stage gated one stage late (run ``seqeq2``) and on the
BIST engine's gate enable falling with the engine's hold, before the
pipeline drains (run ``seqeq4``, ``make CHANGE=lp seq-equiv-early``).
With a tail of three cycles in place of four, the enable falls one cycle
early, 22 collar registers differ from release 2.3's, and no output or
SRAM pin does, so the check passes that copy (run ``seqeq3``).

First layouts
-------------

Each row is a layout at draw 3, timed and measured by sign-off (groups
power, slack and, where given, ir), with global-route overflow at draws 3,
1 and 2 where those were routed.

.. list-table::
   :header-rows: 1
   :widths: 14 36 11 10 9 8 12

   * - Run
     - Layout
     - power_mw
     - Setup (ps)
     - Hold (ps)
     - IR
     - Overflow
   * - ``lp_first``
     - release 2.2's tree, hold repaired with 5 ps in hand on the global
       routes, the repair's own power recovery (taken back)
     - 117.22
     - +18.68
     - +6.96
     - 2.18%
     - 1, 9, 0
   * - ``lpeco6``
     - as ``lp_first``, cells downsized at 25 ps of slack
     - 116.90
     - +0.61
     - +6.84
     - 
     - 
   * - ``lp2``
     - the tree of run ``tree2``, downsizing at 40 ps
     - 113.75
     - +2.49
     - +4.93
     - 2.12%
     - 0, 6, 0
   * - ``lp3``
     - as ``lp2``, north port buffers under their pins
     - 
     - -2.28 (flow)
     - 
     - 
     - 1, 1, 1
   * - ``lpdnone``
     - as ``lp3``, no downsizing
     - 114.54
     - +7.73
     - +6.41
     - 
     - 
   * - ``lpd80``
     - as ``lp3``, downsizing at 80 ps (the first layout)
     - 114.26
     - +11.17
     - +6.46
     - 
     - 1, 1, 1

The repair's own power recovery resized about 6,000 cells and was then
taken back whole at every margin tried (5, 2, 8 and 0 ps, with and without
threshold swaps, runs ``lpeco2`` to ``lpeco5``), since a few endpoints
came out up to 1.4 ps under its margin::

  [INFO RSZ-9930] The repair is taken back (WNS 3.601, TNS -2.1, area -0.5%): it saved no area, or it cost slack.

The ECO stage therefore swaps cells with enough setup slack to the next
smaller drive in its first round, and its second round repairs on the
rerouted wires. At 25 and 40 ps a path of several such cells lost more
than its slack, and the last round left little or nothing (``lpeco6``,
``lp3``). At 80 ps, 4,656 cells saved 0.28 mW and setup read better than
without downsizing (``lpd80`` against ``lpdnone``).

With release 2.2's tree, draw 1 left 9 edges over capacity (run
``lp_first``'s draw 1), 6 with the new tree. They lay along the top rows at
x 217 to 221 um, on the nets of the north inputs of slices 12 to 16,
whose buffers had followed their registers up to 60 um east of the pins.
The buffers of the north ports now stand under their pins during global
placement. Draw 1 then left one edge, away from any port net, and draws 3
and 2 one each (runs ``lpp_draw3``, ``lpp_draw1`` and ``lpp_draw2``):

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Draw
     - Edge (um)
     - Nets
   * - 3
     - 167.6, 15.4 (south band)
     - internal nets only
   * - 1
     - 123.7, 132.2 (north band)
     - internal nets only
   * - 2
     - 183.0, 127.7 (north band)
     - internal nets only

No spare island lies within 10 um of these edges. They stay open for the
closure of release 2.4, whose margin table must read 0 at each draw.

Power of the first layout
-------------------------

The table by part (``make CHANGE=lp power-table`` on run ``lpd80``)
against release 2.2 (run ``fast22``), cells and mW at the peak workload:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - Release 2.2 cells
     - mW
     - Release 2.4 cells
     - mW
   * - SRAMs
     - 22
     - 48.13
     - 22
     - 48.33
   * - clock buffers
     - 1,509
     - 22.05
     - 1,305
     - 17.68
   * - clock gates
     - 536
     - 6.15
     - 672
     - 6.43
   * - registers clocked, Q toggles
     - 7,129
     - 23.89
     - 7,116
     - 22.62
   * - registers clocked, Q holds
     - 5,231
     - 7.71
     - 3,820
     - 4.28
   * - registers whose gate passed no edge
     - 264
     - 0.00
     - 1,698
     - 0.00
   * - hold buffers
     - 4,547
     - 1.88
     - 3,453
     - 1.30
   * - other logic
     - 33,363
     - 13.66
     - 34,811
     - 13.43
   * - leakage
     - 
     - 0.19
     - 
     - 0.19
   * - total
     - 
     - 123.65
     - 
     - 114.26

81.0% of the registers stand behind a gate (63.4% in release 2.2), and
37.3% of their clock edges were gated off in the window. The clock tree
from ``clk`` holds 1,960 cells, 672 of them gates, on 33.5 mm of routed
wire at 24.19 mW (release 2.2: 2,045 cells, 32.8 mm, 28.29 mW). The own
clock check at the slow corner reads skew 52.2 ps, insertion 330.1 ps and
clock-pin slew 53.0 ps at draw 3 (bounds 60, 340 and 55 ps); draws 1 and 2
were routed globally only.

Freeze
------

Release 2.4's RTL is frozen at commit b79eba7, ``eco/lp.patch`` on
release 2.3's sources with ``SLICES`` = 20. A later change to it needs a
reason from a report, a review or a failing test. The outline, pins and
floorplan are release 2.2's.

The landing gate passes on the first layout in each mode: setup +10.88 ps
and hold +6.48 ps in func and mbist, +378.41 ps of setup in shift, no
router DRC violation and every net routed (``make CHANGE=lp
flow-check``). Sign-off's ir group passed on it (run ``lp_freeze``,
groups power, ir, slack and clocks), but the run stopped on a full disk
before it wrote its report, so its IR figure and window are not
recorded; run ``lp2``, with the same tree, read 2.12%.

Not run for this record: the whole sign-off of ``halley_lp`` and its own
checks on the final layout (scan, reset and BIST simulations, views), the
idle window of release 2.4, and the final layouts at draws 1 and 2.
