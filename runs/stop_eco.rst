Stop-flag ECO (release 1.2)
===========================

Release 1.2 adds the stop flag (action word bit 63) and IDCODE version 2
to release 1.1 as an ECO on its final layout. ``make CHANGE=stop`` applies
``eco/stop.patch`` to a copy of ``rtl/``, ``tb/`` and ``model/`` in
``build/halley_stop/src``, synthesizes the copy for the equivalence
reference, rebuilds release 1.1 where it is missing (final netlist MD5
``c4709b55dd9aeef878206ebf05a02a27``) and runs the ECO stage
(``flow/stop.tcl`` with ``flow/stop_edit.tcl``) on its final DEF and
global-route guides. The stage and its final stage take about 30 s on 8
threads. The figures below come from run ``rel8``, ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit d24170a, unless
another run is named.

Edits
-----

The IDCODE needs no new gate. Synthesis built the capture of bits 28 and
29 as an AOI22 (captures 1) and an AO32 (captures 0), so the two gates
trade registers and bit 28's hold term takes one new inverter
(``u_tap.eco_idcode_28_inverter``). The stage checks the gates' kinds and
pins before it edits them and stops on any other structure.

In each slice ``r3_stop`` is placed at the centroid of ``r3_next_table``
and ``r4_stop`` at that of ``r4_next_table``, both SDFHx1 of their
group's flavour, each with an inverter on D because the flops have only
QN. In each resolve a BUFx2 beside every ``r4_candidate`` flop feeds the
stop select, so that the existing winner logic sees one more pin only.
The select forms the OR of the candidates below each slice in three
levels, and a context keeps its ``pred`` exactly where every slice has
``candidate_n | below | stop_n`` set. The late stop bits pass one OA33,
one AND5 and the AO21 that joins the hit term. Four BUFx4 drive the 16
AND2 masks on the D inputs of ``out_pred_q``.

Every chain grows by one or two flops. Each new flop is assigned to a
slot between two core flops of a chain by a minimum-cost matching, with
every chain filled to 524 and 13 chains to 525, and is joined through a
BUFx2 at each end of its two new hops. Fillers and decaps are then taken
out, every other cell is held, the new cells are legalized (farthest 20.6
um from its target) and the fill goes back under its own name and place
wherever no new cell stands. Each new flop then takes the clock net of
its group's nearest register. For 33 of the 40 that net is the output of an
ICG clone of the tree (``u_icg_clock_tap_N``), which drives its cluster
directly as the leaf, and 7 take a leaf buffer's net. The stage destroys the
wires of every net whose pins changed and routes them again from the
release's guides. The incremental global route ended with no gcell edge
over its adjusted capacity (``stop: 0 gcell edges over the adjusted
capacity``, reported since commit 895a5b7) and the detailed route with
no violation (180 after the first pass, 0 after the seventh).

The stage has no timing repair step. Setup and hold are met without one
(+16.1 ps and +12.5 ps in the stage's own report, +20.75 ps and +11.75
ps at sign-off), and the landing gate fails the stage on any miss. A
repair would have had to add cells only, since the frozen check allows
no resized start cell.

.. list-table:: Frozen check, sign-off of ``halley_stop`` in run ``rel8``
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Goal
   * - cells added
     - 331
     - at most 400
   * - cells removed, other than fill
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 627
     - at most 750
   * - fillers and decaps taken out under new cells
     - 437
     - (ECO stage record ``fill_removed.txt``)

The 331 cells are 40 flops, 40 D inverters, 80 scan buffers, 85 cells of
select and mask in each resolve and the IDCODE inverter. The frozen
check keeps ports, placement, pins, pin order, outline and the clock
tree, with the 40 new flops listed as new sinks. It counts no filler or
decap, so the 437 fill cells are not among its exceptions.

Timing
------

The worst paths of release 1.2 are those of release 1.1. Sign-off's
slack check::

  setup/func/SS  0.02075 ns, gen_slice[17].u_slice.word[32]$_DFF_P_/QN to gen_slice[17].u_slice.r3_action[18]$_DFF_P_/D
  hold/func/FF   0.011754 ns, gen_slice[14].u_slice.word[46]$_DFF_P_/QN to gen_slice[15].u_slice.r2_hit$_SDFF_PP0_/SI
  setup/shift/SS 0.43841 ns, tdi to u_tap.status_shift[198]$_DFFE_PP_/D

The stop select's worst path, from ``u_resolve_egr.r4_candidate[13]``
through the select to an ``out_pred_q`` input, has +57.1 ps at the slow
corner in the ECO stage's report. Without the candidate buffers (run
``nobuf1``, the same stage with each candidate's QN joined to the select)
it had -3.3 ps, with the candidate's clock-to-QN at 171.6 ps against 120.4
ps.

Clock
-----

The clock check on the final layout reads release 1.1's skew (52.4 ps at
the slow corner over 12,391 sinks of ``clk`` in func) and 334.1 ps of
insertion. Before routing, the same check with estimated wires on the
ECO's edited DEF gave 375.9 ps of insertion, 59.4 ps of skew and 66.4 ps
of slew at ``scan_lockup_3_273/CLK``, and on release 1.1's final DEF
exactly the same figures (run ``est1``). The estimate overstates that
latch's slew, which reads 35.3 ps routed, so the check before routing
shows that the new sinks change no figure but does not pass by itself.
It is not among the checks of ``make signoff``.

Chains
------

.. list-table:: Chains of the final netlist, ``make CHANGE=stop scan-sim`` in run ``rel8``
   :header-rows: 1
   :widths: 25 15 25 35

   * - Chains
     - Flops
     - ``scan_out`` against ``scan_in``
     - Lockup latches
   * - 0 to 5, 15, 20 to 23
     - 524
     - not inverted
     - two on each of chains 2 to 5 and 21
   * - 6 to 14, 16 to 19
     - 525
     - inverted
     - two on each of chains 6 to 8, 10 to 12, 18 and 19

Release 1.1 against 1.2
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1, run ``rel5``
     - Release 1.2, run ``rel8``
   * - setup slack, func and mbist, SS
     - +20.75 ps
     - +20.75 ps
   * - setup slack, shift, SS
     - +438.8 ps
     - +438.4 ps
   * - hold slack, FF
     - +11.78 ps
     - +11.75 ps
   * - skew, own check, SS
     - 52.4 ps
     - 52.4 ps
   * - skew, sign-off's ``clock_skew``
     - 54.7 ps
     - 54.0 ps
   * - insertion, own check, SS
     - 333.9 ps
     - 334.1 ps
   * - clock-pin slew, own check SS, sign-off TT
     - 53.1 ps, 30.8 ps
     - 53.1 ps, 30.8 ps
   * - static IR drop, VDD and VSS
     - 1.68 %, 2.03 %
     - 1.68 %, 2.03 %
   * - power at the workload
     - 108.63 mW
     - 108.91 mW
   * - cells placed, without fill
     - 51,124
     - 51,455
   * - registers
     - 12,566
     - 12,606
   * - cell area, utilization
     - 8,479.6 um2, 62.93 %
     - 8,519.6 um2, 63.04 %
   * - global-route overflow
     - 0
     - 0 (guides of release 1.1, incremental route)
   * - router DRC, kit deck
     - 0, 0
     - 0, 0
   * - scan chains, lockup latches
     - 522 or 523, 26
     - 524 or 525, 26

The workload's power rises because the bench's action words have bit 63
set at random, and a stopping context leaves with ``pred`` 0, so the
activity is not that of release 1.1.

Lock
----

``signoff run signoff/halley_stop.toml --only lock`` passed (2 of 2
items, run ``lock1``). With ``signoff/halley.limits.toml`` included in
place of ``signoff/halley_stop.limits.toml`` it failed (run ``lock3``)::

  FAIL  lock         1 of 2 items passed, 0 s
          fail limits: 1 locked limits files of this name are not included: signoff/halley_stop.limits.toml

With the include taken out, the configuration could not be read
(``SIGNOFF ERROR: signoff/halley_stop.toml: kind must be one of block,
cells, analog, models``, run ``lock2``), since the kind comes from the
locked file.

Checks
------

``make signoff`` ran every own check on the ECO's layout: the landing
gate in each mode, the clock check, the floorplan and scan check on the
final DEF (28 checks), scan shift and six capture runs, reset from X,
both BIST runs on the final netlist, the views and their model check
(six models of 18 checks), and ``stop-frozen``, the stop run on release
1.1's RTL, which must fail and did (IDCODE read ``14854001``, ``pred
8700`` where 0 was due). Sign-off of ``halley``, with ``--record``, gave
``SIGNOFF PASS`` and wrote release 1.1's figures unchanged. Sign-off of
``halley_stop`` wrote its figures and passed every check but
``rebuilt``::

  ERROR rebuilt      0 of 1 items passed, 0 s
          error run: rebuilt.built: there is no file build/halley_stop/handoff/*.gz
  PASS  frozen       7 of 7 items passed, 146 s
  PASS  slack        63 of 63 items passed, 152 s
  PASS  equiv        6 of 6 items passed, 231 s
  PASS  rtl          6 of 6 items passed, 292 s
  PASS  gatesim      24 of 24 items passed, 441 s
  PASS  mutants      2 of 2 items passed, 524 s
  PASS  drc          3 of 3 items passed, 525 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF FAIL halley_stop (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

The Makefile set the list of release 1.2's sign-off inputs after the rule
that read it, so a clean build made no hand-off files. The list now comes
first (commit 537c632). Its final netlist has the MD5 of the committed
hand-off file, ``b64b74c239c3169d41276f2f93c6a412``. The release run
``rel9``, from a clean checkout of commit d1e4831, ran every check again,
the rebuilt check among them (Release run, below).

What was not done or does not hold:

* The clock check before routing is a comparison with release 1.1 under
  the same estimate, not a pass (see Clock).
* The bench's stop run reads the configuration reply's ``pred`` after
  writes of bit 63, but a configuration packet never raises a slice hit,
  so a fault in the resolve's packet guard of the stop term would not
  show. Two such edits, made by hand on the RTL, changed no output.
* The ``random`` run takes a different number of edges in the simulator
  and in sign-off's simulator at the same seed (6,642 against 6,053 at
  seed 1), so the bench's claim that a seed gives the same run in every
  simulator does not hold for it.

Release run
-----------

Run ``rel9`` is ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of commit d1e4831 in an empty build folder. It took 34 minutes.
Release 1.1's final netlist came out with the MD5
``c4709b55dd9aeef878206ebf05a02a27`` and release 1.2's with
``b64b74c239c3169d41276f2f93c6a412``. Every own check of both passed,
and so did both sign-off runs, whose figures equal those of ``rel8``::

  SIGNOFF PASS halley: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  rebuilt      3 of 3 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 154 s
  PASS  slack        63 of 63 items passed, 148 s
  PASS  clocks       24 of 24 items passed, 670 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS halley_stop: 31 passed; not applicable: antenna, levels, faults

The rebuilt check found each committed hand-off file
(``handoff/release-1.2/halley.v.gz``, ``halley.gds.gz`` and ``MD5SUMS``)
equal to the one of the build.

Commit 895a5b7 then added the overflow report to the ECO stage. Run
``rel10``, the same command from a clean checkout of that commit, took 32
minutes and gave both ``SIGNOFF PASS`` lines again, with every own check
passing, the same final netlists (MD5s above), 0 gcell edges over
capacity in the ECO's global route and the figures of ``rel8``. Release
1.2 is commit 895a5b7.

