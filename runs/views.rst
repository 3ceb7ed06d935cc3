Hand-off views
==============

Run ``views1`` built the hand-off views of the final layout of run
``full4``, which is bit for bit that of run ``freeze5`` (final netlist MD5
``fe0b563be150169bf237f5a4eeb9974c``, final DEF MD5
``e4e73b7681142056412c65e70327ed21``). It ran ``make -j3 views`` and
``make views-bad`` on a copy of that build, with the views scripts of the
working copy over commit bc61f1d. No layout stage ran. ``make -j3 views``
took 20 to 40 s from an empty views folder over four runs, and
1 min 15 s without ``-j``, each session on 4 threads and within 1.1 GB.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Session
     - Views
     - Corners loaded
   * - abstract
     - ``halley.lef``, ``halley.v``, ``halley_slow.spef``,
       ``halley_fast.spef``
     - slow
   * - model, one for each mode and corner
     - ``halley_MODE_CORNER.lib``
     - that corner
   * - constraints, one for each mode
     - ``halley_MODE.sdc``
     - slow and fast

``halley.gds`` is a copy of the final GDS, and ``halley_scan.tsv`` is traced
from ``halley.v``. The model and constraints sessions read the abstract
session's SPEF before they read their mode's constraints a second time,
because the port budgets name the register nearest the mean clock arrival,
which only the extracted wires give. Both SPEF files hold the same
parasitics, since the kit has a single set of RC rules.

Run ``rel5``
------------

``make signoff`` from a clean checkout of commit 950d4fa (record
Closure, release 1.1) built the views of its final layout (final netlist
MD5 ``c4709b55dd9aeef878206ebf05a02a27``). The abstract passed 14 of 14
checks, and each of the six models passed 18 of 18 against the flat
block, with the largest difference at one port 1.05 ps at the slow
corner and 0.56 ps at the fast corner (``scan_out`` in both). The scan
description holds 12,549 flops in 24 chains with 26 lockup latches (23
``DLLx1``, 3 ``DLLx2``). ``make views-bad`` on the same build failed 12
of 18 checks of the slow func model against the fast block (``tap, in``:
largest difference 348.81 ps) and 1 of 14 checks of the abstract with
the moved pin, both with exit 1.

Run ``rel1``
------------

``make signoff`` from a clean checkout of commit a48238c (record
Closure) built the views of its final layout (final netlist MD5
``67df7c9bbd7ad0e0c8f38d14f246ecb3``) as one of its own checks, in
sessions on 4 threads. The abstract passed 14 of 14 checks, and each of
the six models passed 18 of 18 against the flat block. The largest
difference at one port was 1.06 ps at the slow corner (``scan_out``) and
0.62 ps at the fast corner (the south contexts), in every mode, against
the tolerance of 2 ps. ``halley_scan.tsv`` holds 12,549 flops in 24
chains, 21 of 523 flops and 3 of 522, with 24 lockup latches (20
``DLLx1``, 4 ``DLLx2``) in 12 chains; 21 chains invert from end to end.
``make views-bad`` on the same build failed 12 of 18 checks of the slow
func model against the fast block (``tap, in``: largest difference
387.89 ps) and 1 of 14 checks of the abstract with the moved pin, both
with exit 1, as they should. The tables below are those of ``views1``.

Abstract
--------

The abstract that ``write_abstract_lef -bloat_occupied_layers`` gave before
had every signal pin on its planned edge and layer, but its supplies had
shapes on M9 only, and it blocked M8 and M9 over the whole die, on top of
the supply pins. The grid makes pins of its top layer alone, and the
option blocks every layer that holds a wire. The abstract session now
makes the M8 straps pins of their supply, and removes the grid's M8 and M9
shapes and the vias up to them from its own copy of the layout before the
abstract is written. It also marks ``clk`` and ``tck`` as clock pins.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Before
     - ``views1``
   * - signal pins
     - 2,010 on their planned edges and layers
     - the same
   * - VDD, VSS
     - 45 and 46 M9 straps
     - the same, and 22 and 23 M8 straps
   * - blockage over the whole die
     - M1 to M9, and the six threshold implant layers
     - M1 to M7, and the six threshold implant layers
   * - ``clk``, ``tck``
     - ``USE SIGNAL``
     - ``USE CLOCK``

``scripts/check_abstract.tcl`` checks the written abstract against the
netlist's ports and the plan of the integration notes: every port has a
pin, each pin lies on its planned edge (west and east on M4 or M6, north
and south on M5 or M7), ``clk`` lies in the west tenth of the south edge,
``rst_n`` in the south third of the west edge, the contexts and credits in
the west third of the south edge, the ingress links above the egress
links, and the slice and lane pins column by column. The supplies must
have shapes on M8 and M9 alone, M1 to M7 must be blocked over the whole
die, and nothing may block M8 or M9. The abstract of ``views1`` passed all
14 checks. The abstract written before failed three::

  FAIL  VDD is a POWER pin with shapes on M8 and M9 alone (M9 45)
  FAIL  VSS is a GROUND pin with shapes on M8 and M9 alone (M9 46)
  FAIL  nothing blocks M8 or M9 (M8 M9)

Timing models
-------------

Each model is written by ``write_timing_model`` with its corner alone
loaded, from its mode's constraints without ``set_driving_cell``. The
library is named ``halley_MODE_CORNER`` and the cell ``halley`` in every
file, so that the cell binds to the abstract and to the chip's netlist in
each mode. The models of mode mbist equal those of mode func but for the
library name, because the BIST select changes only paths inside the block.

The models' clock-to-output arcs are written without the 5% derates, and
their setup and hold arcs with them. The chip therefore gets the block's
output timing only with the block's cell derates (0.95 early, 1.05 late)
on the model. The models also leave out the exceptions that name a
``-to``, which are the bounds and hold exceptions between ``clk`` and
``tck``, and the place-and-route tool warns of it.

Constraints
-----------

Each ``halley_MODE.sdc`` is the mode's constraints as the timer wrote them,
without the outside drivers, with the slow and fast corners loaded. The
make rule fails where a line other than a comment names ``source``,
``open``, ``exec``, ``file`` or a ``read_`` command, where a driver is
named, or where ``clk`` is not defined. Read by hand on the final DEF and
the slow SPEF, each gave the same worst slack as its source constraints
read without the drivers.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Mode
     - Setup (ps)
     - Hold (ps)
   * - func
     - +22.39
     - +34.66
   * - shift
     - +412.12
     - +34.66
   * - mbist
     - +22.39
     - +34.66

Model check
-----------

``scripts/check_models.tcl`` runs two sessions for each mode and corner.
The block session reads the final DEF, the corner's hand-off SPEF and the
mode's constraints without the drivers, with propagated clocks, and writes
each port's worst setup and hold slack. The model session puts the cell
``halley`` alone in a top with the block's ports, takes its pins from the
hand-off abstract and its timing from the model, reads the same
constraints and compares port by port. A port's slack is the worst over
the paths that end in a timing check or at an output. Both sides differ
from the constraints as written in two ways.

* The port budgets count from the clock pin, because the reference
  register does not exist in the model's top. Output setup and input hold
  therefore read lower than in sign-off by about the clock insertion
  delay, and input setup and output hold higher. They are no sign-off
  figures.
* The three bounds that ignore the clock latency (``clk`` to ``tck``,
  ``tck`` to ``clk``, and from ``rst_n`` and ``trst_n``) are timed with the
  latency counted, because a Liberty arc holds the clock latency. With the
  bounds as written, the model read 241 to 266 ps more setup slack than
  the block at ``rst_n`` and ``trst_n``, and at ``tdi`` in mode shift.

The check fails where a port's slack differs by more than the tolerance,
where the block times a port that has no arc in the model or the reverse,
where a group holds no port, where a port is in no group, where the
block's table has a line that does not parse, or where the two sides count
a different number of such bounds. Ports that neither side times are
listed: ``scan_en`` and ``test_mode`` in modes func and mbist and
``test_mode`` in mode shift, which the mode holds, and ``rst_n`` in mode
shift, whose every path ends at a gate that ``test_mode`` holds.

The tolerance is 2 ps. The input arcs are tables over the two slews, and
the check drives the ports with no slew, which is a point of the tables,
so the inputs agreed to 0.01 ps, the rounding of the written values. The
clock-to-output arcs are tables over the load whose first points are the
pin's own load (4.9 fF at ``scan_out[0]``) and 11.5 or 23.0 fF, while the
ports carry 5 fF more than the pin's own load. The delay is not linear
between those points, and the outputs differed by up to 0.98 ps. The
tolerance is twice that, and a quarter of the 8 ps hold uncertainty, so
that a model error within it takes only a small part of the hold margin.

Every group passed in every mode and corner (18 checks each). The largest
difference was 0.98 ps at the slow corner and 0.48 ps at the fast one,
both at ``scan_out``. Slacks are in ps, the block's first and the model's
second, and "Largest" is the largest difference at one port of the group.

.. table:: Mode func, slow corner (ps)

   ==============  ====  =====  =======  ===========  ===========  ==========  ==========  =======
   Group           Side  Ports  Untimed  Setup block  Setup model  Hold block  Hold model  Largest
   ==============  ====  =====  =======  ===========  ===========  ==========  ==========  =======
   west links      in       83        0       450.33       450.33     -215.41     -215.41     0.01
   west links      out       2        0      -179.44      -179.27      446.74      446.42     0.32
   reset           in        1        0       766.33       766.33        none        none     0.00
   north slices    in      460        0       349.25       349.25     -227.40     -227.40     0.01
   north slices    out     120        0      -217.89      -217.86      376.98      376.85     0.57
   south contexts  out      85        0      -205.16      -205.13      402.70      402.61     0.77
   credits         in        2        0       416.81       416.81     -167.10     -167.10     0.00
   pointer lanes   out    1200        0      -197.78      -197.64      357.40      357.36     0.72
   tap             in        3        0       868.40       868.40     -179.93     -179.93     0.00
   tap             out       2        0      5482.51      5482.24      436.33      436.04     0.29
   scan            in       26        2       470.36       470.36     -200.29     -200.29     0.00
   scan            out      24        0      -156.76      -157.68      401.26      401.13     0.98
   ==============  ====  =====  =======  ===========  ===========  ==========  ==========  =======

.. table:: Mode func, fast corner (ps)

   ==============  ====  =====  =======  ===========  ===========  ==========  ==========  =======
   Group           Side  Ports  Untimed  Setup block  Setup model  Hold block  Hold model  Largest
   ==============  ====  =====  =======  ===========  ===========  ==========  ==========  =======
   west links      in       83        0       473.27       473.27     -169.97     -169.97     0.00
   west links      out       2        0        38.15        37.93      284.84      284.70     0.27
   reset           in        1        0       760.26       760.26        none        none     0.00
   north slices    in      460        0       389.64       389.64     -172.76     -172.76     0.01
   north slices    out     120        0       -15.63       -15.80      234.34      234.23     0.47
   south contexts  out      85        0         0.95         0.60      244.27      243.99     0.48
   credits         in        2        0       443.72       443.72     -147.03     -147.03     0.00
   pointer lanes   out    1200        0        15.82        15.61      223.88      223.74     0.47
   tap             in        3        0       800.82       800.82     -136.89     -136.89     0.00
   tap             out       2        0      5709.92      5709.75      243.37      243.19     0.18
   scan            in       26        2       540.44       540.44     -159.35     -159.35     0.00
   scan            out      24        0       123.36       123.16      246.77      246.68     0.48
   ==============  ====  =====  =======  ===========  ===========  ==========  ==========  =======

.. table:: Mode shift, slow corner (ps)

   ==============  ====  =====  =======  ===========  ===========  ==========  ==========  =======
   Group           Side  Ports  Untimed  Setup block  Setup model  Hold block  Hold model  Largest
   ==============  ====  =====  =======  ===========  ===========  ==========  ==========  =======
   west links      in       83        0      4770.33      4770.33     -215.41     -215.41     0.01
   west links      out       2        0      4140.56      4140.73      446.74      446.42     0.32
   reset           in        1        1         none         none        none        none     0.00
   north slices    in      460        0      4669.25      4669.25     -227.40     -227.40     0.01
   north slices    out     120        0      4102.11      4102.14      376.98      376.85     0.57
   south contexts  out      85        0      4114.84      4114.87      402.70      402.61     0.77
   credits         in        2        0      4736.81      4736.81     -167.10     -167.10     0.00
   pointer lanes   out    1200        0      4122.22      4122.36      357.40      357.36     0.72
   tap             in        3        0       926.95       926.95      218.63      218.63     0.00
   tap             out       2        0      5482.51      5482.24      436.33      436.04     0.29
   scan            in       26        1      3062.17      3062.17     -211.86     -211.86     0.00
   scan            out      24        0      3299.24      3298.32      401.26      401.13     0.98
   ==============  ====  =====  =======  ===========  ===========  ==========  ==========  =======

.. table:: Mode shift, fast corner (ps)

   ==============  ====  =====  =======  ===========  ===========  ==========  ==========  =======
   Group           Side  Ports  Untimed  Setup block  Setup model  Hold block  Hold model  Largest
   ==============  ====  =====  =======  ===========  ===========  ==========  ==========  =======
   west links      in       83        0      4793.27      4793.27     -169.97     -169.97     0.01
   west links      out       2        0      4358.15      4357.93      284.84      284.70     0.27
   reset           in        1        1         none         none        none        none     0.00
   north slices    in      460        0      4709.64      4709.64     -172.76     -172.76     0.01
   north slices    out     120        0      4304.37      4304.20      234.34      234.23     0.47
   south contexts  out      85        0      4320.95      4320.60      244.27      243.99     0.48
   credits         in        2        0      4763.73      4763.72     -147.03     -147.03     0.01
   pointer lanes   out    1200        0      4335.82      4335.61      223.88      223.74     0.47
   tap             in        3        0      1002.43      1002.43       62.18       62.18     0.00
   tap             out       2        0      5709.92      5709.75      243.37      243.19     0.18
   scan            in       26        1      3580.95      3580.95     -159.35     -159.35     0.01
   scan            out      24        0      3579.36      3579.16      246.77      246.68     0.48
   ==============  ====  =====  =======  ===========  ===========  ==========  ==========  =======

.. table:: Mode mbist, slow corner (ps)

   ==============  ====  =====  =======  ===========  ===========  ==========  ==========  =======
   Group           Side  Ports  Untimed  Setup block  Setup model  Hold block  Hold model  Largest
   ==============  ====  =====  =======  ===========  ===========  ==========  ==========  =======
   west links      in       83        0       450.33       450.33     -215.41     -215.41     0.01
   west links      out       2        0      -179.44      -179.27      446.74      446.42     0.32
   reset           in        1        0       766.33       766.33        none        none     0.00
   north slices    in      460        0       349.25       349.25     -227.40     -227.40     0.01
   north slices    out     120        0      -217.89      -217.86      376.98      376.85     0.57
   south contexts  out      85        0      -205.16      -205.13      402.70      402.61     0.77
   credits         in        2        0       416.81       416.81     -167.10     -167.10     0.00
   pointer lanes   out    1200        0      -197.78      -197.64      357.40      357.36     0.72
   tap             in        3        0       868.40       868.40     -179.93     -179.93     0.00
   tap             out       2        0      5482.51      5482.24      436.33      436.04     0.29
   scan            in       26        2       470.36       470.36     -200.29     -200.29     0.00
   scan            out      24        0      -156.76      -157.68      401.26      401.13     0.98
   ==============  ====  =====  =======  ===========  ===========  ==========  ==========  =======

.. table:: Mode mbist, fast corner (ps)

   ==============  ====  =====  =======  ===========  ===========  ==========  ==========  =======
   Group           Side  Ports  Untimed  Setup block  Setup model  Hold block  Hold model  Largest
   ==============  ====  =====  =======  ===========  ===========  ==========  ==========  =======
   west links      in       83        0       473.27       473.27     -169.97     -169.97     0.00
   west links      out       2        0        38.15        37.93      284.84      284.70     0.27
   reset           in        1        0       760.26       760.26        none        none     0.00
   north slices    in      460        0       389.64       389.64     -172.76     -172.76     0.01
   north slices    out     120        0       -15.63       -15.80      234.34      234.23     0.47
   south contexts  out      85        0         0.95         0.60      244.27      243.99     0.48
   credits         in        2        0       443.72       443.72     -147.03     -147.03     0.00
   pointer lanes   out    1200        0        15.82        15.61      223.88      223.74     0.47
   tap             in        3        0       800.82       800.82     -136.89     -136.89     0.00
   tap             out       2        0      5709.92      5709.75      243.37      243.19     0.18
   scan            in       26        2       540.44       540.44     -159.35     -159.35     0.00
   scan            out      24        0       123.36       123.16      246.77      246.68     0.48
   ==============  ====  =====  =======  ===========  ===========  ==========  ==========  =======

Bad input
~~~~~~~~~

``make views-bad`` reads the slow func model against the fast block
table. The check failed 12 of 18 checks and exited 1::

  FAIL  west links, in: 83 ports, setup 473.27/450.33, hold -169.97/-215.41 ps (block/model), largest difference 53.22 ps
  FAIL  pointer lanes, out: 1200 ports, setup 15.82/-197.64, hold 223.88/357.36 ps (block/model), largest difference 235.00 ps
  18 checks, 12 failed

The same target moves one west pin of a copy of the abstract from M4 to
M5, and the abstract check failed 1 of 14 checks::

  in_egr_next_table[1]: M5 on west, planned west on M4 or M6
  FAIL  every pin lies on its planned edge and layer (1 shapes off)

Two more bad inputs were run by hand. The func model against the shift
block table failed 3 checks, among them ``scan_en: setup 3062.17 ps in
the block, no arc in the model``. A block table with one line's tabs
turned into spaces failed with ``block table of mode func, corner slow:
2009 ports, 1 lines unparsed``.

Scan description
----------------

``scripts/scan_chains.py --describe`` traces the chains of ``halley.v``
and writes ``halley_scan.tsv``. Lines that begin with ``#`` are comments.
Every other line is one record of tab-separated fields, whose first field
gives its kind.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Kind
     - Fields
   * - ``setting``
     - name, value, meaning: ``test_mode`` 1 for the whole test,
       ``scan_en`` 1 to shift and 0 to capture, and the shift clock
       ``clk`` with its period (5 ns, from the shift constraints)
   * - ``chain``
     - index, scan-in port, scan-out port, number of flops, number of
       lockup latches, inversion from scan-in to scan-out (1 if the bit at
       ``scan_out`` is the complement of the bit shifted in)
   * - ``flop``
     - chain, shift position (1 at scan-in), instance, cell, inversion
       from scan-in to the flop's ``SI`` pin
   * - ``lockup``
     - chain, shift position of the flop before it (0 at scan-in),
       instance, cell, inversion from scan-in to its ``D`` pin

The settings come first. Each chain follows as one block of lines, its
``chain`` line and then its elements in order from scan-in to scan-out.
After shifting, flop ``k`` holds the bit shifted in ``k - 1`` cycles
before the last, inverted where its inversion is 1. Every scan flop
drives the chain from ``QN``, so the inversion changes at each flop.

The netlist of ``views1`` holds 12,549 flops in 24 chains, 21 of 523
flops and 3 of 522, with 30 lockup latches in 15 chains. 21 chains invert
from end to end. The flop order matched the layout's scan report flop for
flop. 27 lockup latches are ``DLLx1`` and 3 were sized up to ``DLLx2`` by
the repair.

Not checked
-----------

* No chip has read the views. The abstract was not placed or routed in a
  top, so pin access on M4 to M7 under the blockage over the whole die is
  untried, and the models were read by the place-and-route tool's timer
  alone.
* The model check times the ports with no input slew and 5 fF of load.
  The model's pin capacitances and its tables at the chip's own slews and
  loads were not compared with the block.
* The constraints name the reference register of this layout in every port
  budget, and a new layout names another.
* ``signoff`` did not read the views, and the model check ran in the
  place-and-route tool alone.
