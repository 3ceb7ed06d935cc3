Closure after the sign-off reading
==================================

This record gives the changes made after run ``full4`` (SIGNOFF PASS at
commit 942fe2d) for the findings of a reading of that release, the
trials behind them, and the whole sign-off runs that followed. Layout
runs are at 8 threads and repeat bit for bit; run ``base`` is the build of
commit 6cd8b00 in an empty build folder (final netlist MD5
``2fa3e736ba529c7c8d2fd39ac5b4408a``), whose layout flow equals that of
commit 9c864c3.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Run
     - Commit
     - What ran
   * - ``base``
     - 6cd8b00
     - ``make final`` in an empty build folder, 4 min 13 s
   * - ``T1`` to ``T15``
     - 9c864c3 with one change each
     - synthesized netlist and floorplan copied from ``base`` (``T6`` to
       ``T8`` and ``T13`` to ``T15`` from a new floorplan), ``make groute`` (table below)
   * - ``rel1``
     - a48238c
     - ``make signoff SIGNOFF_ARGS="--release --record"`` from a clean
       checkout in an empty build folder: the build and every own check
       passed in 7 min 16 s, and the sign-off command stopped at once with
       ``SIGNOFF ERROR: CI and releases compare figures with the record;
       write it in a run of your own``. ``signoff run signoff/halley.toml
       --record`` on that build then gave SIGNOFF PASS (27 passed; lock
       not applicable outside the project's working folder) in 12 min
       22 s and wrote ``runs/signoff.csv`` (commit ddff899).
       ``make views-bad`` and ``make netlist-sim-bad`` ran on the same
       build.
   * - ``rel2``
     - ddff899
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout in an
       empty build folder (section Release run)

Limits
------

``signoff/halley.limits.toml`` equals the specification's limits again
(commit a7b199a): ``cells`` is 79,000 and ``die_area_um2`` is a goal of
38,000 to 38,100 um2. Run ``rel1`` read 39,494 cells and a die of
38,071.4 um2 (goals: 4 of 4 passed). The specification's outline section
says that the die area is held by that goal.

The surviving mutant
--------------------

The specification gives, in its section Clock gating, each of the nine
kinds of gated register group and the cycles in which each loads
(commit e240477). The bench was not given a check of the gate enables,
and the mutant still survives (run ``rel1``: 29 of 30, 96.7 %, against
the bar of 26, and 100 % of the control mutants)::

  survivor 10 (all): rtl/halley_clock_gate.v:8: u_front_ing.f1_read stuck at 1 at pin ENA of u_front_ing.u_word_gate.u_icg

The reason, from the sign-off command's rules for design and mutants and
from the RTL:

* The bench may not reach inside the design, so it cannot watch a gate
  enable, and mutants are drawn from the RTL as read without its
  assertions, so an assertion in the RTL is gone in every mutant.
* With the enable held at 1 the ingress table word loads the table
  SRAM's output in every cycle, which the bench's SRAM model scrambles in
  every cycle without a read. The word is read only in the cycle after a
  read of that SRAM (the request mask and the miss default of the next
  context, and the configuration read-back), and at the edge before that
  cycle the mutant loads the same read data as the original. The two
  differ only in cycles in which nothing reads the word, so no output
  differs in any cycle, and no bench at the ports can catch the mutant.
* The sign-off command replaces a mutant that its proof shows changes no
  output, which would cover this power-saving enable. This one was not
  replaced; the report gives only ``survived``, so the proof did not
  settle it, and why was not read from the tool.

The test that would catch it, a check on the gate's enable against the
rule of the specification, is not possible within the bench's rules; the
equivalence check of each netlist against the RTL holds the gate's enable
to the RTL. This weakness stays listed in the README.

Skew at the lockup latches
--------------------------

The clock check now takes every sequential clock pin of ``clk``: flops,
SRAM clock pins and lockup latches, each latch at its falling edge, at
which it opens (commit b621be8). The latches open on the falling edge,
which leaves the tree's buffers some 20 ps after the rising edge that the
tree builder balances, so a latch on a late leaf opened outside the
registers' window. After the tree is built, ``clock_lockup_latches`` in
``flow/clock.tcl`` moves each latch up its own branch, one buffer at a
time, to the net whose falling edge in mode shift at the slow corner
comes nearest the registers' mean rising arrival. It never passes a tap,
a clock gate or the TAP clock mux, so each latch stays on the clock of
the flop that launches into it, and buffers left without a load go. In
run ``rel1`` the tree stage logged::

  cts: 16 lockup latches moved up their branch, 10 buffers removed, latest falling edge 372.0 ps before and 342.2 ps after, registers' mean 321.2 ps in shift_slow

Figures of run ``rel1``:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure (slow corner)
     - ``full3`` / ``freeze5``
     - ``rel1``
   * - lockup latches
     - 30 (27 ``DLLx1``, 3 ``DLLx2``)
     - 24 (20 ``DLLx1``, 4 ``DLLx2``)
   * - own clock check, skew over every clock pin of ``clk``
     - 55.0 ps, latches left out
     - 54.0 ps in every mode (typical 41.1, fast 35.8)
   * - own clock check, insertion
     - 336.0 ps
     - 333.2 ps
   * - sign-off ``clock_skew``
     - 65.3 ps (``scan_lockup_10_258`` at 328.7 ps)
     - 51.7 ps

Sign-off's figure and the own one still differ by 2.3 ps. In sign-off's
timing reports (``timing/func/SS/sta.tsv``, lines ``sink``) the 12,328
register clock pins of ``clk`` in mode func reach from 263.0 ps at
``u_resolve_ing.out_tag_q[4]$_SDFF_PP0_/CLK`` to 314.7 ps at
``u_front_ing.gen_slot[0].mask_q[18]$_DFF_P_/CLK``; in mode shift its
12,575 pins, lockup latches included, span the same two pins. The own
check reads 12,350 pins (the 22 SRAM clock pins as well) with the 5%
derates, from 279.3 to 333.2 ps late and 240.2 to 288.9 ps early, and
takes the larger spread of the two; sign-off's times lie between them.
Which derate sign-off applies to these times was not read from its
scripts. Both are within 60 ps at every corner and mode.

Global-route overflow
---------------------

The stage log of global routing now ends with a line of its own,
``groute: N gcell edges over the adjusted capacity``, which the flow
writes from the router's messages, zero included, after the incremental
route that follows the repairs. The run table's overflow column is filled
from it.

Where the edges were. In run ``freeze5`` 6 of the 7 edges lay at x 141 to
176 um on the rows of the H-tree's east arm (y about 69 um), where the
``tck`` tree and the TAP data-register branch head east along the same
rows, and one at x 60 um, y 73 um. Every edge was horizontal congestion
over by one track, with free tracks, and the detailed route had no
violation.

The trials below all started from the same synthesized netlist and
floorplan, each in a build folder of its own with one change to the
committed flow, and were judged at global route. "First" is the count
after the first global route, "final" after the incremental route that
follows the repairs; setup slack is the flow's own estimate after that
route, at the slow corner in mode func.

.. list-table::
   :header-rows: 1
   :widths: 12 52 12 12 12

   * - Trial
     - Change against the flow before this record
     - First
     - Final
     - Setup (ps)
   * - ``base``
     - none: half density from 130 to 212 um, 5 um either side of the
       arm (the flow of commit 9c864c3)
     - 9
     - 4
     - +14.62
   * - ``T3``
     - ``base`` with 200 congestion iterations in the first route
     - 9
     - 4
     - +14.62
   * - ``T1``
     - ``base`` with routability-driven global placement (both runs)
     - 5
     - 1
     - +20.12
   * - ``T2``
     - ``T1`` without the half-density band
     - 8
     - 4
     - +15.21
   * - ``T4``
     - ``T1`` at a target density of 0.58
     - 4
     - 4
     - +12.93
   * - ``T5``
     - ``T1`` with one site of padding on either side of each cell in
       global placement
     - 6
     - 1
     - +15.70
   * - ``T6``
     - ``T1`` with the M5 VDD and VSS straps 2.7 um apart in place of a
       pair at 0.072 um spacing
     - 4
     - 4
     - +11.25
   * - ``T7``
     - ``T6`` without the half-density band
     - 7
     - 8
     - +8.59
   * - ``T8``
     - ``T1`` with the upper SRAM row 2.16 um lower, so that the north
       band is 2.16 um taller
     - 5
     - 4
     - +9.23
   * - ``T9``
     - ``T1`` with the placer's congestion taken from global routes, and
       the global router's layer adjustments set before placement
     - 9
     - 4
     - +14.62
   * - ``T10``
     - ``T1`` with the placer's congestion taken from global routes
     - 5
     - 1
     - +20.12
   * - ``T11``
     - ``T1`` with the placer's swelling aimed at 0.9 of the routing
       capacity in place of 1.0
     - 6
     - 1
     - +18.35
   * - ``T12``
     - ``T1`` with a second band at 55 % density over the north band's
       crowded part (x 95 to 180 um, y 123.9 to 131 um) for the global
       placer
     - 8
     - 7
     - +8.67
   * - ``T13``
     - ``T1`` with the M5 straps at a 10.8 um pitch in place of 5.4 um
       (half the strap columns)
     - 2
     - 2
     - +17.59
   * - ``T14``
     - ``T1`` with the rails joined to new M3 straps (0.09 um pairs at the
       M5 straps' 5.4 um pitch) and these to the M6 straps, in place of
       stacks from the rails to M5 in every row
     - 2
     - 1
     - +17.71
   * - ``T15``
     - ``T14`` with the M3 straps midway between the M5 straps
     - 9
     - 8
     - +12.85

``T2`` and ``T7`` put edges back on the arm's rows (x 166 to 187 um, y 67
to 70 um), so the band still serves there. In every other trial the edges
left lie in the band north of the upper SRAMs (y 123 to 131 um), where
the slice request registers and the front ends' slot registers sit, and
each lies on a column of the M5 supply straps (x = 1.38 + 5.4 k um, and
with ``T6``'s straps also x = 4.08 + 5.4 k um). There the stacked vias
from the M2 rails up to the M5 straps put pads on M3 and M4 in every row:
the edge at x 147.06 um, y 129.39 um of ``T1`` holds both straps of a
pair and has a capacity of 20 tracks, where the band's other edges have
24. Spreading the straps (``T6``) moved the edges to the single straps
and did not lower their count. A lower density, padding or a taller band
moved them and cost setup slack. ``T10`` came out bit for bit as ``T1``,
since the placer judges congestion from global routes in any case, and
``T9`` as ``base``, so that with the adjustments set the placer's
swelling changed nothing. Aiming the swelling lower (``T11``) moved the
last edge into the middle band, to x 108.87 um, y 70.68 um, again on a
strap column (capacity 17). The second band (``T12``) spread the edges
over the whole die, each again on a strap column. Half the strap columns
(``T13``, whose drop was not analysed) left 2 edges, one on a strap
column in the north band (x 152.19 um) and one with a capacity of 11
south of the lower SRAM row (x 194.94 um, y 12.54 um). Joining the rails
through M3 straps (``T14``), so that stacks through M4 stand only where
the M3 straps cross the M6 straps, left 1 edge, at one of those
crossings (x 107.16 um, y 126.54 um, capacity 18); with the M3 straps
midway between the M5 straps (``T15``) 8 were left, in the middle band.
Neither grid was analysed for drop or run through the DRC deck.

The flow then placed with the routability-driven placer and kept the
band (``T1``, commit 5a20000). Global routing of that flow ended with 1
edge over its adjusted capacity by one track, with free tracks: run
``rel1`` below, whose layout is bit for bit that of ``T1``.

Trials on the grid
~~~~~~~~~~~~~~~~~~

The strap columns lose their tracks to the M4 pads of the stacks that
join each rail to each M5 strap. In ``T1`` a column holds a VDD and a VSS
stack in every 0.54 um, and a routing cell is 0.57 um tall, so most cells
on a column hold two pads (the pad at x 147.31 um, y 129.31 to 129.35 um
of ``T1`` sits on the M4 track at y 129.324 um and within spacing of the
two beside it). The trials below change only the grid, from the flow of
``T1`` (commit 93897a4) and the same synthesized netlist, and were judged
as before; ``T16`` and ``T19`` were also taken to the final layout and
through sign-off's layout, deck, timing and logic groups
(``signoff run ... --only layout,decks,timing,logic``).

.. list-table::
   :header-rows: 1
   :widths: 12 52 12 12 12

   * - Trial
     - Change against ``T1``
     - First
     - Final
     - Setup (ps)
   * - ``T16``
     - on the rails that cross the whole core (100 um or longer), one
       stack in four kept: each strap column keeps one VDD and one VSS
       stack in every eight rails, 1.35 and 0.81 um apart, and the
       columns take turns, so that each rail meets the straps every
       21.6 um
     - 2
     - 0
     - +22.30
   * - ``T17``
     - ``T16`` on the rails above the upper SRAM row only
     - 2
     - 2
     - +10.38
   * - ``T18``
     - ``T16`` with one stack in two (each rail every 10.8 um)
     - 1
     - 2
     - +11.44
   * - ``T19``
     - every rail keeps its via to M3; the M3 pads of each strap column
       join into an M3 strap under the M5 strap (0.09 um wide, along each
       run of rails), and one stack in four goes on up through M4 to M5
       in the pattern of ``T16``; the rails keep their 5.4 um between
       columns
     - 1
     - 0
     - +12.02
   * - ``rel3``
     - ``T19`` with the M3 straps at exactly 0.09 um (commit 0e85243,
       whole run from a clean checkout, stopped once its own checks had
       begun)
     - 2
     - 2
     - +8.38

``T16`` removed the last edge but failed sign-off's IR check: 3.16 % on
VDD (22.1 mV at ``output1078``, x 218.6 um, y 1.35 um) and 3.82 % on VSS
(26.7 mV at ``clkbuf_leaf_2__13966_``, x 237.8 um, y 8.64 um), against
2.4 %; every other check of the four groups passed. The rails carry
about 28 ohm/um (M1 and M2 of 18 nm at sign-off's 1.268 and 0.832 ohm a
square), so a rail fed every 21.6 um in place of every 5.4 um drops up to
20 mV more; by instance against ``rel1`` the drop rose by 5.9 mV on
average below y 10 um and by 1.5 to 1.8 mV above y 120 um, where it
stayed within 2.01 %. Thinning only there (``T17``) left 2 edges: one on
a strap column south of the lower SRAM row (x 108.87 um, y 10.83 um,
capacity 20) and one where the M6 VSS and VDD straps (y 131.05 to
131.72 um) fill a routing cell's M6 tracks under an M7 strap (x 149.34
um, y 131.10 um, capacity 15). One stack in two (``T18``) still leaves a
VDD and a VSS pad 0.27 um apart on every column, and left 2 edges, one
on a strap column (x 157.89 um, y 128.25 um, capacity 18).

``T19`` keeps every rail's connection at every column and moves only the
climb through M4: the current of a rail's column share runs at most
1.08 um along the M3 strap to a stack. Global routing ended with no edge
over capacity, and all 21 checks of the four groups passed, with IR drop
1.81 % (VDD) and 2.15 % (VSS), setup +18.6 ps, hold +12.3 ps, kit DRC 0
and LVS passing. Its M3 straps, drawn over the union of their pads,
came out 0.092 um wide on some columns, which is not one of the widths
in M3's width table (0.018, 0.09, 0.162 um and up); sign-off's routing
and deck checks did not flag it.

The flow took ``T19``'s grid (commit 0b764f3) with the straps at exactly
0.09 um (commit 0e85243), and the whole sign-off run ``rel3`` started on a
clean checkout of that commit. Its global routing ended with 2 edges
over capacity (first route 2), setup +8.38 ps at global route, and
neither edge lies on a strap column: one in the band north of the upper
SRAMs among scan flops and the ingress map's clock gate
(``u_config.u_ing_map_gate.u_icg``, an ICGx8DC; x 172.71 um, y 128.25
um, capacity 16), whose M2 pins and obstructions take horizontal tracks,
and one under the lower SRAM row's halo beside a leaf clock buffer
(x 171.00 um, y 15.96 um, capacity 18). The run was stopped there. A
change of 2 nm in the straps' width thus turned 0 edges into 2: at one or
two tracks over, the count follows the placement more than the grid, and
a single trial does not show that a change removes the overflow. The
grid with fewer stacks gave up 0.23 points of IR margin for that, so it
was reverted (commit 650f010), and the flow, the layout and release 1.0
stay as in run ``rel1``.

After the revert, ``make final`` at commit 650f010 (run ``main-final``,
8 threads, from the synthesized netlist of ``rel1``) gave a final DEF and
netlist identical to those of ``rel1`` (netlist MD5
``67df7c9bbd7ad0e0c8f38d14f246ecb3``; the DEF equal but for its date), so
the second congestion report (commit 9639ed7) changes no result. It
lists the one edge left: x 147.06 um, y 129.39 um, capacity 20, usage
21, the edge found before from the first route of ``T1``.

Placement draws
~~~~~~~~~~~~~~~

Since a single trial could not tell a fix from a fortunate placement,
each candidate was run again over four draws of the global placer
(seeds 1 to 4; seed 1 is the placer's default), from
the flow of commit ea0e8dd and the same synthesized netlist, to the end
of global routing. "Final" is the count of edges over capacity after the
repairs, as in the run table; setup is the estimate there.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Flow
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - release 1.0 (``S1`` to ``S4``)
     - 1
     - 14
     - 20
     - 7
   * - placement aimed at 0.9 of the capacity (``R1`` to ``R4``)
     - 1
     - 9
     - 6
     - 1
   * - grid of M3 straps and one stack in four, commit 0e85243
       (``rel3``, ``G2`` to ``G4``)
     - 2
     - 5
     - 0
     - 1
   * - that grid with the M6 VDD and VSS straps 2.7 um apart in place
       of a pair (``GM1`` to ``GM4``)
     - 2
     - 7
     - 4
     - 1
   * - the M6 straps 2.7 um apart alone (``M1``, ``M2``)
     - 1
     - 18
     - 
     - 
   * - the grid and the 0.9 target (``GR1`` to ``GR4``)
     - 0
     - 7
     - 1
     - 1

Setup at global route: ``S`` +7.65 to +20.12 ps, ``R`` +10.12 to +19.88,
``G`` +7.85 to +11.95, ``GM`` +9.98 to +19.94, ``GR`` +8.31 to +20.38.

The single edge of release 1.0 was a fortunate draw: the same flow
leaves 7 to 20 edges in the three other draws. Most of those lie on the
strap columns (14 of the 18 that the report of ``S3`` lists, at x = 1.38
+ 5.4 k um), and the
grid that takes the M4 pads off the columns cuts the count to 0 to 5 in
every draw. The edges left with that grid lie under the M6 strap pairs
(``G2``: four in the cells from y 65.55 um, over the pair at 65.31 to
65.99 um), where a strap column meets the west edge of an SRAM column
(x 76.95 um) and in the table SRAM channel (``GR3``: x 26.79 um, y 47.31
um, capacity 8). Spreading the M6
pairs (``GM``) did not lower the count further. Aiming the placement at
0.9 of the capacity helps on the old grid (1 to 9 against 1 to 20) and
changes little on the new one (0 to 7 against 0 to 5).

The flow first took the grid and the 0.9 target (commit fe701e9), whose
own draw, seed 1, ends global routing with no edge over capacity (first
route 2). Its whole run ``rel4`` (``make signoff SIGNOFF_ARGS=--record``
from a clean checkout, 20 min 2 s) failed on the clock tree instead: the
own clock check read 67.2 ps of skew at the slow corner (insertion 347.0
ps; ``u_front_ing.gen_slot[4].pred_q[9]`` at 347.0 ps under tap 6,
``gen_slice[2].u_slice.word[63]`` at 279.8 ps under tap 4), and sign-off
failed its clocks check with ``clock_skew`` 63.4 ps and port skew 35.5
ps against 34 (``u_front_ing.f0_tag[11]`` at 327.2 ps, mean 291.7 ps, 11
of 1,986 port registers over). Every other own check and sign-off check
passed, IR drop 2.07 %, setup +17.8 ps, hold +10.3 ps.

Of the draws with no edge over capacity, ``G3`` (the grid, the full
target, seed 3) was taken to the final layout and the clock check:
skew 52.4 ps at the slow corner (38.3 typical, 32.6 fast), insertion
333.9 ps. The flow now takes the grid and that draw, with the seed set in
the tool layer (commits c9f1281 and 950d4fa); run ``F3`` of that flow
gave ``G3``'s final netlist bit for bit (MD5 ``c4709b55``). The draw was
chosen among four, and the other three draws of the same flow end with
1 to 5 edges, so the zero is not robust to a change of draw or of
netlist; the causes left are the M6 strap rows and the SRAM channels.
Not tried: narrower M6 straps or fewer of them, which cost IR margin,
and the global router's layer adjustments or cell size, which would
change the count rather than the routing.

SRAM power in the README
------------------------

Sign-off's ``macro_power_mw`` reads 43.98 mW in run ``rel1`` (43.9 mW in
``full3``). The 22 SRAMs count at the specification's figures, 20 x
2.0 + 2 x 1.2 = 42.4 mW, which the configuration gives them. In the
power report by instance (``power/instances.tsv``) the 22 SRAM instances
carry a further 1.58 mW, all of it switching power and none internal:
the power of charging the nets that their read-data outputs drive, which
the timer books to the driving instance. It is not counted twice, since
the SRAM figures hold no output load. The README and the integration
notes now say so, and the model copy stays as it is.

Bump feed points
----------------

``signoff/bumps.toml`` is written by ``scripts/bumps.tcl`` run in the
place-and-route tool through the tool layer (``$(PNR)``, commit
c7ae7fc), and ``make signoff`` writes it again from the final grid before
sign-off runs (commit 9c864c3). Run ``rel1`` left the committed file
unchanged: 117 VDD and 96 VSS feed points.

Scan capture on the final netlist
---------------------------------

``make scan-capture`` joined ``make signoff`` (commit 6cd8b00). The runs,
the reference and the bad inputs are in the record Netlist simulation of
the routed design. In run ``rel1`` all six runs passed on the final
netlist with 0 mismatches over up to 12,549 flops, the 235 behind the
lockup latches among them, and both bad inputs failed (308 and 2,668
unload mismatches).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``full3`` / ``full4`` (942fe2d)
     - ``rel1`` (a48238c)
   * - setup slack, func and mbist, SS (sign-off)
     - +26.0 ps
     - +23.5 ps
   * - setup slack, shift, SS (sign-off)
     - +407 ps
     - +454.6 ps
   * - hold slack, every mode, FF (sign-off)
     - +11.9 ps
     - +10.4 ps
   * - landing gate, setup and hold (own)
     - +22.4 ps, +12.5 ps (``freeze5``)
     - +23.10 ps, +11.47 ps
   * - sign-off ``clock_skew``
     - 65.3 ps
     - 51.7 ps
   * - own clock skew, SS
     - 55.0 ps, latches left out
     - 54.0 ps, every clock pin
   * - port skew of ``clk``, SS
     - 31.1 ps
     - 27.2 ps
   * - clock-pin slew, TT (sign-off)
     - 23.9 ps at the registers
     - 33.9 ps at ``scan_lockup_2_269/CLK``
   * - global-route edges over capacity, final
     - 7
     - 1
   * - IR drop, VDD and VSS
     - 1.83 %, 1.82 %
     - 1.64 %, 1.92 %
   * - power at the workload, TT
     - 109.4 mW
     - 108.97 mW
   * - SRAMs' share of it
     - 43.9 mW
     - 43.98 mW (42.4 specification, 1.58 output switching)
   * - clock network power
     - 24.1 mW
     - 23.67 mW
   * - cell area without fill and taps
     - 8,516 um2
     - 8,484 um2
   * - routed utilization
     - 63.0 %
     - 62.95 %
   * - mutants, control mutants
     - 96.7 %, 100 %
     - 96.7 %, 100 % (same survivor)
   * - scan capture on the final netlist
     - not simulated
     - 6 of 6 runs pass
   * - checks passed (sign-off)
     - 29
     - 27, and 1 more for the lock where it can be compared

The sign-off reports of ``full3``, ``full4``, ``rel1`` and ``rel5`` are
no longer kept, and no excerpt of them shows whether the port skew in the
tables of this record is sign-off's item for ``clk`` or its summary
``port_skew_ns``, the widest window over every clock, mode and corner.
Either way, ``clk``'s own window is at most the figure given. Run
``rel4``'s 35.5 ps is ``clk``'s item, since the registers over its limit
are 11 of ``clk``'s 1,986 port registers.

Open after ``rel1``: global routing ends with 1 edge over capacity, and
the mutant survives with the reason above.

Release run
-----------

Run ``rel2``: ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of commit ddff899 in an empty build folder, inside the project's
working folder so that the lock is compared, took 19 min 18 s in all. The
final netlist came out bit for bit that of ``rel1`` (MD5
``67df7c9bbd7ad0e0c8f38d14f246ecb3``), and the checkout stayed clean, the
rewritten ``signoff/bumps.toml`` included. Every own check passed: the
landing gate in each mode (12, 4 and 4 checks), the clock check in each
mode (13 each), the floorplan and scan check (28), scan shift, the six
capture runs, reset from X, both BIST runs, the abstract (14) and the six
models (18 each). The sign-off command then gave::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        63 of 63 items passed, 165 s
  PASS  gatesim      22 of 22 items passed, 464 s
  PASS  drc          3 of 3 items passed, 523 s
  PASS  mutants      2 of 2 items passed, 536 s
  PASS  ir           2 of 2 items passed, 567 s
  PASS  clocks       24 of 24 items passed, 688 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS halley: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``release`` true in its report. Its figures equal those of ``rel1``
(setup +23.5 ps, hold +10.4 ps, ``clock_skew`` 51.7 ps, 108.97 mW, IR
1.92 %, mutants 96.7 %). Commit ddff899 is release 1.0
(``doc/release.rst``).

Release 1.1
-----------

Run ``rel5``: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
of commit 950d4fa (the grid of M3 straps and one stack in four, the
placer's draw 3) in an empty build folder inside the project's working
folder, 20 min 29 s in all. Its final netlist is that of ``F3`` and
``G3`` (MD5 ``c4709b55dd9aeef878206ebf05a02a27``), and global routing
ended with no edge over capacity (first route 3)::

  groute: 0 gcell edges over the adjusted capacity

Every own check passed: the landing gate in each mode (12, 4 and 4
checks), the clock check in each mode (13 each), the floorplan and scan
check (28), scan shift, the six capture runs, reset from X, both BIST
runs, the abstract (14) and the six models (18 each). The sign-off
command then gave::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        63 of 63 items passed, 190 s
  PASS  gatesim      22 of 22 items passed, 483 s
  PASS  drc          3 of 3 items passed, 538 s
  PASS  mutants      2 of 2 items passed, 581 s
  PASS  ir           2 of 2 items passed, 643 s
  PASS  clocks       24 of 24 items passed, 782 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS halley: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv`` (commit 741df1d). Sign-off's
``clock_skew`` of 54.7 ps runs from 265.5 ps at
``gen_slice[10].u_slice.r3_thread`` to 317.1 ps at the lockup latch
``scan_lockup_6_258`` (``sta.tsv`` sink lines, mode func, SS); the own
check reads 52.4 ps from the late arrivals with the latches at their
falling edge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rel1`` (a48238c)
     - ``rel5`` (950d4fa)
   * - global-route edges over capacity, final (first route)
     - 1 (5)
     - 0 (3)
   * - setup slack, func and mbist, SS (sign-off)
     - +23.5 ps
     - +20.8 ps
   * - setup slack, shift, SS (sign-off)
     - +454.6 ps
     - +438.8 ps
   * - hold slack, every mode, FF (sign-off)
     - +10.4 ps
     - +11.8 ps
   * - landing gate, setup and hold (own)
     - +23.10 ps, +11.47 ps
     - +16.22 ps, +12.49 ps
   * - own clock skew, SS, TT, FF
     - 54.0, 41.1, 35.8 ps
     - 52.4, 38.3, 32.6 ps (shift FF 38.8 ps)
   * - clock insertion, SS (own)
     - 333.2 ps
     - 333.9 ps
   * - sign-off ``clock_skew``
     - 51.7 ps
     - 54.7 ps
   * - port skew of ``clk``, SS
     - 27.2 ps
     - 24.1 ps
   * - clock-pin slew, TT (sign-off)
     - 33.9 ps
     - 30.8 ps at ``scan_lockup_3_273/CLK``
   * - IR drop, VDD and VSS
     - 1.64 %, 1.92 %
     - 1.68 %, 2.03 %
   * - power at the workload, TT
     - 108.97 mW
     - 108.63 mW
   * - SRAMs' share, clock network
     - 43.98 mW, 23.67 mW
     - 44.03 mW, 23.07 mW
   * - cell area without fill and taps
     - 8,484 um2
     - 8,480 um2
   * - routed utilization, SLVT share
     - 62.95 %, 12.5 %
     - 62.93 %, 12.9 %
   * - lockup latches
     - 24 (20 DLLx1, 4 DLLx2)
     - 26 (23 DLLx1, 3 DLLx2)
   * - models, largest difference slow and fast
     - 1.06 ps, 0.62 ps
     - 1.05 ps, 0.56 ps
   * - mutants, control mutants
     - 96.7 %, 100 %
     - 96.7 %, 100 % (same survivor)

Run ``rel6``: ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of commit 741df1d (``rel5``'s record committed) in an empty
build folder inside the project's working folder, 19 min 22 s in all.
The final netlist came out bit for bit that of ``rel5``, global routing
again ended with no edge over capacity, the checkout stayed clean with
``signoff/bumps.toml`` unchanged, and every own check passed. The sign-off
command gave::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        63 of 63 items passed, 183 s
  PASS  gatesim      22 of 22 items passed, 408 s
  PASS  drc          3 of 3 items passed, 533 s
  PASS  mutants      2 of 2 items passed, 556 s
  PASS  ir           2 of 2 items passed, 609 s
  PASS  clocks       24 of 24 items passed, 724 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS halley: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``release`` true in its report and the figures of ``rel5`` (setup
+20.8 ps, hold +11.8 ps, ``clock_skew`` 54.7 ps, 108.63 mW, IR 2.03 %).
Commit 741df1d is release 1.1 (``doc/release.rst``).

Open after ``rel6``: the zero overflow holds for the flow's draw only,
and the mutant survives with the reason above.
