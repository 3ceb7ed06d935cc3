IR drop at every bump alignment
===============================

Sign-off judges the static drop with the chip's bumps in one place over
the block, the VDD grid centred on the die and the VSS grid half a pitch
off in both axes. A copy at another pitch of the chip's grid, or a
mirrored copy, sees the bumps elsewhere. ``make CHANGE=lp
ir-alignments`` computes the drop with both grids moved by dx and dy
across one 50 um pitch and runs after sign-off in ``make CHANGE=lp
signoff-config``. The check was written on release 2.4's final layout,
rebuilt from commit ee9cd6e at its released MD5s, whose sign-off power and
IR (run ``irso``, ``--only power,ir``) read 113.99 mW, 1.8687 % on VDD
and 1.992 % on VSS. Release 2.4 misses the limit at some alignments.
Release 2.5's layout meets it at every alignment tried (section Release
2.5).

Method
------

``scripts/bump_feeds.tcl`` holds the bump pattern for both
``scripts/bumps.tcl``, which writes sign-off's feed points, and the check.
Mirroring the block about its vertical axis maps the VDD grid onto
another 50 um grid and the VSS grid onto one half a pitch from it in both
axes, so a sweep of dx and dy over one pitch covers MY copies too. The
pattern tried bumps past the west and south edges whose pads reach the
straps but not those past the east and north edges. It now tries them on
every edge, so that a mirrored copy and the offset it maps onto see the
same bumps. The centred file is unchanged.

The check first runs the power check's window on sign-off's Liberty list,
activity and TT parasitics, adds each SRAM's ``macro_mw`` and compares the
total with sign-off's (113.989 mW both). Eight OpenROAD sessions of one
thread then read the layout without Liberty, set each instance's power,
the kit's resistances per square and cut, and solve each alignment with
``analyze_power_grid -vsrc``, one square as wide as the strap at each feed
point. The drop of a rail is the worst over the cells with signal pins.
The check fails above 2.4 %, where its centred figure differs from
sign-off's by more than 0.05 points, and where a session, file or figure
is missing. A row ``ir-alignments`` in ``signoff/pending`` leaves a miss
open. ``make CHANGE=lp ir-alignments-bad`` runs it with the bumps at a
100 um pitch.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - What ran
     - Result
   * - ``irb0``
     - 10 x 10 grid in 5 um steps, the solver sessions with Liberty and
       parasitics read
     - centred 3.655 % (VDD) and 3.891 % (VSS), about twice sign-off's
   * - ``irb1``
     - the same without Liberty, bumps past the east and north edges left
       out
     - centred 1.867 and 1.992 %, worst 2.390 % (VDD, dx 45, dy 25) and
       2.359 % (VSS, 30, 45), 334 s
   * - ``irb2``
     - ``irb1`` and 1 um steps within 2 um of the two worst
     - VDD 2.409 % at 45, 26
   * - ``irb3``, ``irb4``
     - VDD alone at dy 24.5 to 27.5 um in 0.5 um steps and dx 0 to 49 in
       1 um steps, then dy 25.1 to 25.9 in 0.1 um steps
     - VDD 2.439 % at 0, 25.5 and 2.486 % at 38, 25.1 to 25.4
   * - ``irso2``
     - sign-off ``--only ir`` with ``BUMPS_OFFSET`` 38 25.4
     - VDD 2.4907 % (own 2.486 %), VSS 2.1213 %
   * - ``irb6``
     - every edge alike, 5 um grid, lines of 0.1 um in y and 1 um in x
     - VDD 2.468 % at 45, 25.4, VSS 2.278 % at 22, 47, 11 min 46 s
   * - ``irso3``
     - sign-off ``--only ir`` with ``BUMPS_OFFSET`` 45 25.4
     - VDD 2.4724 % (own 2.468 %), VSS 2.099 %
   * - ``irb7``
     - the committed check: 10 x 5 um grid, lines of 0.1 um in y and 2 um
       in x
     - FAIL, VDD 2.468 % at 44, 25.4 (30 of 124 alignments over), VSS
       2.278 % at 22, 47, 9 min 12 s
   * - ``irb8``
     - ``ir-alignments-bad``
     - FAIL as expected, VDD 6.692 % and VSS 5.252 %, centred 4.428 and
       4.196 % against sign-off's figures, 2 min 19 s

Runs ``irb0`` to ``irso2`` left out the bumps past the east and north
edges. The sign-off runs wrote the feed points at the offset into
``signoff/bumps_lp.toml`` for the run alone, with ``--out`` to a folder of
their own.

Results on release 2.4
----------------------

.. list-table:: Run ``irb7``, release 2.4, drop at the peak workload
   :header-rows: 1
   :widths: 10 26 34 30

   * - Rail
     - Centred, own and sign-off
     - Worst (dx, dy in um), place
     - Best
   * - VDD
     - 1.867 %, 1.869 %
     - 2.468 % (44, 25.4), ``rebuffer6209`` at x 173.4, y 18.1 um
     - 1.630 % (30, 0)
   * - VSS
     - 1.992 %, 1.992 %
     - 2.278 % (22, 47), ``gen_slice[11].u_slice.word[35]`` at x 172.6,
       y 17.8 um
     - 1.985 % (0, 35)

VDD is over 2.4 % where its bumps form two rows over the straps. At dy
25.4 um the rows lie at y 44.4 and 94.4 um. The row below (y -5.6 um)
feeds nothing, since its highest feed point lies below the straps' lower
end at 1.07 um, and the row above (y 144.4 um) neither, since its lowest
lies above their upper end at 136.9 um. The south band of the block is
then fed from the row at 44.4 um alone, 26 um above the worst cell. The
two-row band spans dy 24.9 to 27.1 um, and the drop in it exceeds 2.4 %
from dy 25.1 to 26.2 um at the sampled alignments.

The drop moves in steps, by up to 0.2 points within 0.1 um of offset,
as a feed square comes on or off an M8 crossing of its strap. The 5 um
grid alone therefore missed the worst. The check samples the grid and
two lines, not every alignment, so its worst is a lower bound.
Sign-off's own figure at the two worst alignments found agreed with the
check's within 0.005 points.

Release 2.5
-----------

Run ``ir25`` (``make CHANGE=lp ir-alignments`` on commit d3da98b, release
2.5's layout of run ``lp25b`` and sign-off run ``lp25r``) passed in 9 min
45 s::

  ir alignments: VDD  1.625 %, 1.627 %  2.219 % (15.53 mV) at 42, 25.4 (x 257.4, y 7.3 um, clkbuf_leaf_3__14020_, 10 bumps)  1.479 % at 30, 0
  ir alignments: VSS  1.888 %, 1.868 %  2.137 % (14.96 mV) at 28, 47.5 (x 67.7, y 25.4 um, gen_slice[3].u_slice.word[55]$_DFF_P_, 15 bumps)  1.618 % at 10, 30
  ir alignments: PASS

Its peak workload draws 110.99 mW against release 2.4's 113.99. The
worst VDD alignment found is again one with two bump rows over the straps
(dy 25.4 um), with its worst point at the south edge. The worst found is
a lower bound for the reason above, 0.18 points under the limit on VDD
and 0.26 on VSS. MX copies are not covered, because the pattern is not
symmetric in y.
