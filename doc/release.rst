Releases
========

Release 2.5
-----------

Release 2.5 (level ``halley_lp``) is release 2.4 with three fixes at the
ports, in ``eco/ports.patch``, which make applies after ``eco/exit.patch``
and before ``eco/lp.patch``. The front ends raise ``in_X_ready`` in every
cycle in which no listed reason holds, the TAP loads its instruction
register and run bit at the falling edge of ``tck`` in Update-IR,
Update-DR and Test-Logic-Reset, as IEEE 1149.1 gives, and a slice result
in the last cycle of the core reset is ignored (interface page, Context
links, Test access port and Resets). The bench's tests ``ready``,
``tap_edges`` and ``slice_reset`` fail on release 2.4's RTL and pass on
release 2.5's. Its function is otherwise release 2.4's, and the sequential
check proves its RTL equal to release 2.3's with the same fixes. Its
layout is made in full by release 2.4's flow and settings, and its ECO
gives the clock buffers above a lockup latch that has a branch of its own
the SLVT flavour (run record Release 2.5).

Its figures come from sign-off run ``lp25r`` (``signoff run
signoff/halley_lp.toml --record`` on the layout of run ``lp25b``,
commit d48b348's flow, recorded in 3795c6a), which gave ``SIGNOFF PASS``
for ``halley_lp`` with 28 checks, and from the own checks of ``lp25b`` on
the same layout, every one of which passed. The static IR drop was also
computed at every alignment of the chip's bumps that the own check
``ir-alignments`` samples (run ``ir25``, integration notes, Power). Its
final netlist MD5 is ``78cbe7a0e897a7cd30e778f1abc5612c`` and its GDS
MD5, without timestamps, ``acbf85086c430a2453e8d21c8131f445``.

The release run ``rel17``, ``make signoff SIGNOFF_ARGS=--release`` from a
clean checkout of 3795c6a in an empty build folder (127 minutes), rebuilt
releases 1.1, 1.2, 2.2, 2.3 and 2.5 at their released netlist and GDS
MD5s, ran every own check of each, release 2.5's IR check over the bump
alignments among them, and gave ``SIGNOFF PASS`` for ``halley`` (28
checks), ``halley_stop`` (29), ``halley_fast`` (28), ``halley_exit`` (29)
and ``halley_lp`` (28), each with its figures within the record check's
2% of ``runs/signoff.csv``. Its checkout had no locked limits beside it,
so the lock check was not applicable there. ``signoff lock`` in the
working checkout passes with eight locked files. Later commits change
documents only. The test command (``.ci/run``) passed on a clean clone of
3795c6a with an empty ``HOME`` in 29.0 minutes beside the release run
(run ``ci15``).

.. list-table:: Release 2.5 against release 2.4
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.4 (``lp24``)
     - Release 2.5 (``lp25r``, ``lp25b``)
   * - sign-off ``power_mw`` at the peak workload (goal 118.0)
     - 113.99 mW
     - 110.99 mW
   * - sign-off setup and hold
     - +14.90 and +4.56 ps
     - +6.23 and +6.15 ps
   * - own skew, insertion and clock-pin slew, slow corner
     - 52.9, 329.7 and 53.1 ps
     - 54.4, 336.1 and 52.2 ps
   * - IR drop, VDD and VSS, bumps centred (estimate)
     - 1.87 and 1.99 %
     - 1.63 and 1.87 %
   * - IR drop, worst bump alignment found (estimate)
     - 2.47 and 2.28 % (over the limit on VDD, run ``irb7``)
     - 2.22 and 2.14 % (run ``ir25``)
   * - global-route overflow at draw 3
     - 2
     - 0
   * - mutants caught
     - 29 of 30
     - 29 of 30

The mutants that survive are release 2.4's two, the table word's gate
enable and the BIST engine's gate enable held at 1. Both only stop gating
and change no value at a port. Release 2.5 was laid out at placer draw 3
alone.

Defects of releases 1.1 to 2.4
------------------------------

Releases 1.1, 1.2, 2.1, 2.2, 2.3 and 2.4 are not laid out again and keep
the four defects below, which release 2.5 removes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Defect
     - What is seen at the ports
   * - ``in_X_ready`` with one credit or one free queue place
     - With exactly one credit held, or with one place left in the input
       queue, and no transfer, ``in_X_ready`` is high and low in
       alternate cycles. A sender that offers only in the low cycles never
       transfers, and the thread stops. With two or more credits and
       places ``ready`` stays high.
   * - TAP edges
     - The instruction register and the run bit are loaded at the rising
       edge of ``tck`` that leaves Update-IR, Update-DR or
       Test-Logic-Reset, not at the falling edge inside the state. With
       ``tck`` stopped after the edge into Test-Logic-Reset, a running
       BIST keeps both links held until ``tck`` runs again, and with
       ``tck`` stopped after the falling edge in Update-DR the run bit is
       not set.
   * - slice result in the last cycle of the core reset
     - A result with ``slice_res_valid`` high in cycle ``r + 3``, where
       ``rst_n`` rises in cycle ``r``, sets the slice's unexpected-result
       error bit.
   * - static IR drop
     - The figures are computed for one alignment of the chip's bumps over
       the block, the VDD grid centred on the die (integration notes,
       Power). Other alignments are not checked.

Release 2.4
-----------

Release 2.4 is rebuilt from commit ee9cd6e, since ``make CHANGE=lp`` now
builds release 2.5. It has the defects listed under Defects of releases
1.1 to 2.4.

Release 2.4 (level ``halley_lp``) is release 2.3's function at 625 ps with
its power recovered. Its RTL is release 2.3's copy with ``eco/lp.patch``,
frozen at commit b79eba7, which gates the BIST collars and controller and
the configuration registers that hold, and turns each context delay line
into a ring of ten gated entries (specification, Clock gating and Context
ring). Its layout is made in full by the speed grade's flow on release
2.2's outline, pins, macro plan, grid and spare islands, with a leaner
clock tree, hold repaired after the tree and in the ECO, and cells
downsized in the ECO's first round (specification, Speed grade; run
records Clock tree power and Release 2.4 closure and release).

Its figures come from run ``lp24`` (``make CHANGE=lp signoff-config
SIGNOFF_ARGS=--record`` on commit d9ffbe3's flow, recorded in 5319fb3),
in which every own check passed, the sequential check against release
2.3's RTL among them, and sign-off gave ``SIGNOFF PASS`` for
``halley_lp`` with 28 checks. Its final netlist MD5 is
``d082325c6c5d6ff278401d8d9e5cc1f5`` and its GDS MD5, without
timestamps, ``49b05df71f7200bd1f54c21d83b6880f``.

The release run ``rel16``, ``make signoff SIGNOFF_ARGS=--release`` from a
clean checkout of 76a6728 in an empty build folder (110 minutes), rebuilt
releases 1.1, 1.2, 2.2, 2.3 and 2.4 at their released netlist and GDS
MD5s, ran every own check of each, and gave ``SIGNOFF PASS`` for
``halley`` (28 checks), ``halley_stop`` (29), ``halley_fast`` (28),
``halley_exit`` (29) and ``halley_lp`` (28), each with its figures within
the record check's 2% of ``runs/signoff.csv``. Its checkout had no locked
limits beside it, so the lock check was not applicable there. ``signoff
lock`` in the working checkout passes with nine locked files. Later
commits change documents only. The test command (``.ci/run``) passed on
a clean clone of 76a6728 with an empty ``HOME`` in 22.4 minutes beside the
release run (run ``ci14``).

.. list-table:: Release 2.4 against release 2.2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2 (``fast22``)
     - Release 2.4 (``lp24``)
   * - sign-off ``power_mw`` at the peak workload (goal 118.0)
     - 123.65 mW
     - 113.99 mW
   * - sign-off setup and hold
     - +5.58 and +12.04 ps
     - +14.90 and +4.56 ps
   * - own skew, insertion and clock-pin slew, slow corner
     - 48.4, 361.7 and 47.2 ps
     - 52.9, 329.7 and 53.1 ps
   * - IR drop, VDD and VSS (estimate)
     - 1.83 and 2.05 %
     - 1.87 and 1.99 %
   * - global-route overflow at draws 3, 1 and 2
     - 0, 0, 0
     - 2, 0, 0 (open)

The run record Release 2.4 closure and release gives the full comparison
(cells, area, utilization, SLVT share, hold buffers, power by part and
unit) and the margin at draws 1 and 2.

Two mutants survive. The table word's gate enable held at 1 survives as
in every release, and the BIST engine's new gate enable held at 1 too.
Both only stop gating and change no value at a port. Draw 3's two gcell
edges over capacity stay open (run record Release 2.4 closure and
release, section Global-route overflow).

Release 2.3
-----------

Release 2.3 has the defects listed under Defects of releases 1.1 to 2.4.

Release 2.3 (level ``halley_exit``) is release 2.2 with the exit ID: a
context that leaves with no hit and a miss default of ``0xFF`` leaves
with ``pred`` 0, and the IDCODE is ``0x34854001`` (interface page,
Processing a context). It is a metal-only ECO on release 2.2's final
layout, as make rebuilds it. The RTL and model change is
``eco/exit.patch`` and the bench's exit cases ``eco/exit_bench.patch``,
both applied by make to a copy of release 1.2's sources after
``eco/stop.patch``. The ECO stage (``flow/exit.tcl``) takes 12 spare
cells, routes 48 nets again and leaves every other wire, cell and filler
where it was (run record Exit ECO (release 2.3)).

Its figures come from run ``exit22`` (``make CHANGE=exit signoff-config
SIGNOFF_ARGS=--record`` on commit 3f444c0 with the ECO of run ``exit2``),
in which every own check passed and sign-off gave ``SIGNOFF PASS`` for
``halley_exit`` with 29 checks, the frozen check among them. Its final
netlist MD5 is ``4cdb868c10c2d915b42fa2dbb2fac497`` and its GDS MD5,
without timestamps, ``47ea9a213e5e4d1dd76cf60c93f9435e``. Its GDS differs
from release 2.2's on M2 to M7 and V1 to V6 alone, which ``make
CHANGE=exit handoff`` lists in ``build/halley_exit/handoff/changed_layers.txt``.

The release run ``rel14``, ``make signoff SIGNOFF_ARGS=--release`` from a
clean checkout of af210ba in an empty build folder (71 minutes), rebuilt
releases 1.1, 1.2, 2.2 and 2.3 at their released netlist and GDS MD5s,
ran every own check of each, and gave ``SIGNOFF PASS`` for ``halley``
(28 checks), ``halley_stop`` (29), ``halley_fast`` (28) and
``halley_exit`` (29). Its checkout had no locked limits beside it, so
the lock check was not applicable there. ``signoff lock`` in the working
checkout passes with eight locked files. Later commits change documents
only. The test command (``.ci/run``) passed on a clean clone of 58f58bf
with an empty ``HOME`` in 28.5 minutes (run ``ci11``), and in 33.3
minutes on af210ba beside the release run (run ``ci10``).

.. list-table:: Release 2.3 against release 2.2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2 (``fast22``)
     - Release 2.3 (``exit22``)
   * - sign-off setup and hold
     - +5.58 and +12.04 ps
     - +5.06 and +12.04 ps
   * - through the new logic, flow, setup and hold
     - 
     - +89.8 and +76.1 ps at least
   * - sign-off skew, latency, clock-pin slew (typical)
     - 46.1, 313.5 and 24.5 ps
     - 46.1, 313.5 and 24.5 ps
   * - port-register window, ``clk`` in func, slow corner
     - 16.9 ps
     - 16.9 ps
   * - IR drop, VDD and VSS
     - 1.83 and 2.05 %
     - 1.83 and 2.05 %
   * - power at the workload
     - 123.65 mW
     - 123.66 mW
   * - cells added, removed, resized, moved (frozen check)
     - 
     - 0, 0, 0, 0
   * - base layers, placement, clock tree, ports, pins, pin order, outline
     - 
     - 0 changes each
   * - nets routed again (sign-off's count, goal at most 60)
     - 
     - 48
   * - mutants caught
     - 28 of 30
     - 29 of 30

The mutant that survives is the ingress table-word clock gate's enable
held at 1, as in every release. The bench patch's queue-slot case kills
the other that release 2.2's bench leaves.

Release 2.2
-----------

Release 2.2 has the defects listed under Defects of releases 1.1 to 2.4.

Release 2.2 is the 1.6 GHz speed grade (level ``halley_fast``) laid out
again with 68 spare islands for metal-only changes (specification,
section Spare cells). Its RTL, bench, constraints, pins, outline and
limits are release 2.1's, and so are its function and IDCODE
(``0x24854001``). Two flow changes come with it. The ECO stage and the
landing gate now time the routed wires as sign-off does (run record Timing
correlation with sign-off), so the ECO aims at 1 ps of setup and 0.5 ps
of hold margin in place of 12 and 5 ps, and the floorplan check holds
the islands to their places, their ties and a distance of 15 um from
every register.

Release 2.2 is built by ``make CHANGE=fast`` in ``build/halley_fast``.
Its figures come from run ``fast22`` (``make CHANGE=fast signoff-config
SIGNOFF_ARGS=--record`` on commit 67c7f4b), in which every own check
passed and sign-off gave ``SIGNOFF PASS`` for ``halley_fast`` with 28
checks. Its final netlist MD5 is ``1a7580707636235c55c1c49fb9ab477b`` and
its GDS MD5, without timestamps, ``90c7ee6baa6f6a4c6a48875508583de2``.

Release 2.2 was rebuilt and signed off with ``--release`` in run ``rel14``
(section Release 2.3).

.. list-table:: Release 2.2 against release 2.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (``fast20``)
     - Release 2.2 (``fast22``)
   * - sign-off setup, func and mbist, slow corner
     - +3.87 ps
     - +5.58 ps
   * - flow's setup after the ECO (its own timing)
     - +11.80 ps (router's extraction)
     - +4.11 ps (sign-off's extraction)
   * - sign-off hold, fast corner
     - +12.76 ps
     - +12.04 ps
   * - own skew and insertion, slow corner
     - 37.6 and 329.5 ps
     - 48.4 and 361.7 ps
   * - sign-off skew and latency, slow corner
     - 37.3 and 290.7 ps
     - 46.1 and 313.5 ps
   * - clock-pin slew, own (slow) and sign-off (typical)
     - 47.5 and 24.0 ps
     - 47.2 and 24.5 ps
   * - port-register window, func, slow corner
     - 15.5 of 31.25 ps
     - 16.9 of 31.25 ps (``clk``)
   * - static IR drop, VDD and VSS
     - 1.77 and 1.85 %
     - 1.83 and 2.05 % (limit 2.4 %, estimate)
   * - power at the workload, typical corner
     - 123.71 mW
     - 123.65 mW (estimate)
   * - placed cells, of which spares
     - 52,072, none
     - 53,675, 1,096
   * - standard-cell area
     - 8,749 um2
     - 8,860 um2
   * - routed utilization, with and without spares
     - 63.66 %
     - 63.96 % and 63.66 %
   * - SLVT share of the cells
     - 15.9 %
     - 15.6 %
   * - gcell edges over capacity, draws 3, 1 and 2
     - 0, 1 and 1
     - 0, 0 and 0
   * - flow against sign-off, worst setup endpoints
     - flow up to 13.5 ps better
     - within 1 ps (run record Timing correlation with sign-off)

Release 2.2's insertion delay, 361.7 ps at the slow corner in the own
check, is the nearest of its clock figures to its limit (380 ps). Its
port-register window is sign-off's item for ``clk``. Sign-off's summary
``port_skew_ns``, the widest window over every clock, mode and corner,
reads 25.3 ps in ``fast22``, the window of ``tck``, whose limit is 1 ns.
What is known of release 2.1's window is given with its targets
(section Release 2.1). The figures at placer draws 1 and 2 are in the run
record Spare cells (release 2.2). Two mutants survive, as in release 2.1:
the ingress table-word clock gate's enable held at 1, and bit 1 of slice
6's table number in ingress skid slot 1.

Release 2.1
-----------

Release 2.1 is rebuilt from its own commit, dc30110, since ``make
CHANGE=fast`` now builds release 2.2. It has the defects listed under
Defects of releases 1.1 to 2.4.

Release 2.1 of Halley-NTR is the 1.6 GHz speed grade of release 1.2
(level ``halley_fast``). It runs release 1.2's RTL on a 625 ps core clock
in modes func and mbist, with shift at 5 ns and ``tck`` at 20 ns as
before. Its function is release 1.2's cycle for cycle, with the same
ports, registers, configuration, BIST, IDCODE (``0x24854001``) and
latency, and release 1.2's bench in ``tb/`` judges it unchanged. It is not
an ECO. Synthesis and layout run in full for 625 ps, in release 1.1's
outline, macro placement and pins, so a chip can take either grade at the
same site. The specification (section Speed grade) gives what differs,
and the integration notes give the figures that the chip needs.

Release 2.1 replaces release 2.0 (commit e978c4c), the first layout of the
speed grade, with the same RTL and constraints. Its layout flow meets
the clock, slack and window figures at three placer draws, where release
2.0 missed the clock-pin slew at one. Global routing leaves 0, 1 and 1
gcell edges over capacity at the three draws, where release 2.0's left
1, 3 and 3. Its VSS drop is 1.85%, where release 2.0's was 2.399% of the
2.4% share (run record Speed grade at 1.6 GHz, section Margin over
placer draws). Release 2.0 is rebuilt from its own commit.

Release 2.1 is built by ``make CHANGE=fast`` and signed off in the same
``make signoff`` as releases 1.1 and 1.2. Release 2.1 is commit dc30110.
Its release run ``rel12``, ``make signoff SIGNOFF_ARGS=--release`` from a
clean checkout of dc30110 in an empty build folder, rebuilt releases 1.1,
1.2 and 2.1, ran every own check of each and gave ``SIGNOFF PASS`` for
``halley``, ``halley_stop`` and ``halley_fast`` (30 checks, rebuilt and
record among them), in 52 minutes.

Its figures come from run ``fast20``, ``make CHANGE=fast signoff-config
SIGNOFF_ARGS=--record`` on commit c4b9c6e, whose layout commit dc30110
hands off and whose records in ``runs/signoff.csv`` the release run
compares its own figures with. Commit ad719e1, which only deletes stale
congestion reports, came after that build, and ``rel12`` rebuilt the
same final netlist from dc30110. In ``fast20`` every own check passed and
sign-off gave ``SIGNOFF PASS`` with 29 checks, the rebuilt check among
them against the hand-off files that were then committed from the same
build.

The final netlist MD5 of release 2.1 is
``798904b5da8f2743f8fdc2548e113d1f`` and that of its GDS without
timestamps ``6d45a480cdaa589e865f6d8a3c7d69c3`` (section Final netlists
and GDS).

How release 2.1 is built
~~~~~~~~~~~~~~~~~~~~~~~~

``make CHANGE=fast`` builds the speed grade in ``build/halley_fast`` from
release 1.2's sources, a copy of ``rtl/``, ``model/`` and ``tb/`` with
``eco/stop.patch`` applied (``build/halley_fast/src``). Its constraints
are those of ``constraints/`` with ``set clk_period 625`` in ``func.sdc``
and ``mbist.sdc``, which make writes to ``build/halley_fast/constraints``,
so the two sets cannot drift apart. The flow scripts are release 1.1's,
with the same placer draw, and the Makefile gives the speed grade the
settings below. Releases 1.1 and 1.2 take none of them and keep their
flow. The design description is ``eco/halley_fast.json``, and the
sign-off configuration ``signoff/halley_fast.toml`` includes the locked
limits ``signoff/halley_fast.limits.toml`` and the bump feed points
``signoff/bumps_fast.toml``.

.. list-table:: Settings of the speed grade
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Effect
   * - ``FLOW_PINS_FROM``, release 1.1's floorplan
     - the floorplan copies release 1.1's pins, shape by shape
   * - ``FLOW_M7_PITCH=5.4``
     - M7 power straps at 5.4 um in place of 10.8 um
   * - ``FLOW_SPINE_FROM=20``
     - the placer's half-density band under the clock spine starts at
       x 20 um in place of 130 um
   * - ``FLOW_ROUTE_AIM=0.9``
     - the placer judges its routes by the router's capacities and swells
       cells until they use at most 0.9 of them
   * - ``FLOW_CLOCK_GATE_SPAN=50``
     - a clock gate's registers under one tap are split into parts of at
       most 50 um, each with a copy of the gate
   * - ``FLOW_CLOCK_ALIGN_TAPS=1``
     - ``BUFx4`` cells ahead of each tap buffer align the taps' latest
       registers, to at most 6 ps past the latest
   * - ``FLOW_CLOCK_TAP_SLEW=30``
     - the trees below the taps aim at 30 ps of slew
   * - ``FLOW_CLOCK_TAP_EACH=1``
     - each tap's tree is built in a call of the tree builder of its own
   * - ``FLOW_CLOCK_MUX_DRIVER=BUFx12f_ASAP7_75t_SL``
     - a BUFx12f beside the TAP data-register clock mux drives that
       branch's tree
   * - ``FLOW_SRAM_CLOCK_AT_STRAP=1``
     - each SRAM clock buffer stands on the first M5 strap into the
       channel that the SRAM's pins face
   * - ``ECO = flow/eco_fast.tcl``
     - the ECO on the routed database reads the extracted routed wires,
       repairs hold with 5 ps of margin and then setup with 12 ps of
       margin, a few cells at a time, in two rounds
       (``FLOW_ECO_ROUNDS=2``), the second on the wires of the first

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make CHANGE=fast final``
     - synthesis and layout of the speed grade in ``build/halley_fast``
   * - ``make CHANGE=fast views``
     - its hand-off views in ``build/halley_fast/views``
   * - ``make CHANGE=fast handoff``
     - the final netlist and the GDS without timestamps, with their MD5s,
       in ``build/halley_fast/handoff``
   * - ``make CHANGE=fast check-pins``
     - the pins of the final layout against release 1.1's, shape by shape
   * - ``make CHANGE=fast timing-study``
     - release 1.2's final layout, or ``STUDY_DEF``, timed by path group
       at 625 ps
   * - ``make CHANGE=fast margin DRAW=N``
     - the speed grade laid out at placer draw ``N`` in
       ``build/fast_drawN`` and judged by the flow check, the clock check
       and sign-off's clocks check
   * - ``make CHANGE=fast signoff-config``
     - every own check and the sign-off command of the speed grade alone
   * - ``make signoff``
     - releases 1.1, 1.2 and 2.1, each with every own check and the
       sign-off command (``halley``, ``halley_stop`` and ``halley_fast``)

Targets of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

Every figure is from run ``fast20``.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Target
     - Limit
     - Measured
   * - clock, func and mbist, slow corner
     - 625 ps
     - +3.87 ps setup slack
   * - scan shift on ``clk``
     - 5 ns
     - +472.3 ps setup slack
   * - hold, every mode and corner
     - 8 ps uncertainty
     - +12.76 ps (fast corner)
   * - clock insertion delay
     - 380 ps
     - 329.5 ps (own check, slow corner), 290.7 ps latency (sign-off,
       slow corner)
   * - clock skew
     - 60 ps
     - 37.6 ps (own check), 37.3 ps (sign-off)
   * - clock-pin slew
     - 60 ps
     - 47.5 ps slow (own check), 24.0 ps typical (sign-off)
   * - port-register window
     - 31.25 ps
     - 15.5 ps slow, 11.9 ps typical, 9.9 ps fast
   * - pins
     - release 1.1's
     - 2,012 pins equal, shape by shape (own check)
   * - DRC, LVS
     - none
     - router 0, kit deck 0, LVS pass
   * - static IR drop at the peak workload
     - 2.4 %
     - 1.77 % VDD, 1.85 % VSS (estimate)
   * - power at the workload
     - 
     - 123.71 mW (estimate)
   * - utilization
     - 63 %, within one point
     - 63.66 %
   * - cells
     - 84,000
     - 40,106 logic cells (40,132 synthesized, 52,072 placed)
   * - scan chains
     - 24, within one flop
     - 24 of 524 or 525 flops, 20 lockup latches
   * - bench, coverage, mutants
     - every run, 90 %, 85 % and 70 %
     - 16 of 16 items (all 12 runs), 100 % of lines and branches, 93.3 %
       and 100 %
   * - gate-level simulation
     - every run on both netlists
     - 24 of 24

The report of run ``fast20`` is no longer kept, and no excerpt of it
shows whether the three window figures are sign-off's items for ``clk``.
The figure at the slow corner may be sign-off's summary ``port_skew_ns``,
the widest window over every clock, mode and corner, and ``clk``'s own
window there is at most 15.5 ps either way.

Open in release 2.1
~~~~~~~~~~~~~~~~~~~

The sign-off command's pending list ``tb/pending`` holds one row for the
speed grade, ``halley_fast.margin_overflow``. Global routing left one
gcell edge over capacity at placer draws 1 and 2 (runs ``draw1t`` and
``draw2t``) and none at the flow's draw 3 (run ``fast20``), against a
limit of 0 at every draw (run record Speed grade at 1.6 GHz, section
Margin over placer draws). The router finished each draw with no
violation, and every other figure of the margin table held at all three
draws. Two further points stay open:

* Sign-off reads the worst setup slack, +3.87 ps at the north input
  ``slice_res_valid[11]``, 8 ps below the flow's own extraction (+11.80
  ps). Across the speed grade's layouts that difference ran from -1.5 to
  11 ps on the north inputs, and the ECO aims at 12 ps. At placer draws
  1 and 2 sign-off's slack check passed with +5.46 and +4.53 ps.
* Two mutants survive (28 of 30 caught, 93.3% against the bar of 85%):
  the ingress table-word clock gate's enable held at 1, as in release
  1.1, and ``gen_slot[1].table_q[25]`` of the ingress front end held at
  1, which is bit 1 of slice 6's logical table number for a context held
  in skid slot 1. The bench is locked, and both stand as weaknesses of
  the bench.

Rebuilding releases 1.1 and 1.2
-------------------------------

``rtl/`` and ``model/`` hold release 1.1's RTL and reference model, and
``tb/`` holds release 1.2's bench. The stop-flag change is kept as two
patches, ``eco/stop.patch`` for the RTL and the model and
``eco/stop_bench.patch`` for the bench. Release 1.2's sources are a copy
of ``rtl/``, ``model/`` and ``tb/`` with ``eco/stop.patch`` applied, in
``build/halley_stop/src``. Release 1.1 is built from ``rtl/`` in place,
and its bench is a copy of ``tb/`` with ``eco/stop_bench.patch``
reversed, which make writes to ``build/halley/src``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make final``
     - release 1.1's layout in ``build/halley``, final netlist MD5
       ``c4709b55dd9aeef878206ebf05a02a27``
   * - ``make CHANGE=stop final``
     - release 1.1's final layout where it is missing, then release 1.2's
       ECO in ``build/halley_stop``, final netlist MD5
       ``b64b74c239c3169d41276f2f93c6a412``
   * - ``make views``, ``make CHANGE=stop views``
     - the hand-off views of release 1.1 and of release 1.2
   * - ``make CHANGE= signoff-config``, ``make CHANGE=stop signoff-config``
     - every own check and the sign-off command of one release alone

Each build of release 1.1 or 1.2 compares its final netlist and its GDS
without timestamps with the released MD5s and stops with an error where
they differ. Runs ``rel8`` to ``rel10`` built both to these netlist MD5s
before the patch was split. Release 1.2's ECO stage also stops when its
record of removed cells and new clock sinks differs from the committed
``signoff/halley_stop_frozen.toml``.
Release 1.1's IDCODE is ``0x14854001`` and its bit 63 has no function.

Final netlists and GDS
----------------------

The final netlists and GDS are built, not committed. ``make handoff``
(with ``CHANGE=stop``, ``fast``, ``exit`` or ``lp``) copies a release's final
netlist to ``build/LEVEL/handoff`` and writes its GDS there again without
the library and cell timestamps (``scripts/handoff_gds.py``), so that a
rebuild gives the same bytes. Every build that signs off a release
compares both with the MD5s below (``build/LEVEL/final/released.md5``)
and stops where one differs.

.. list-table::
   :header-rows: 1
   :widths: 12 18 35 35

   * - Release
     - Level
     - Final netlist MD5
     - GDS MD5, without timestamps
   * - 1.1
     - ``halley``
     - ``c4709b55dd9aeef878206ebf05a02a27``
     - ``049b66e33d012864477dd9de05fd0e7d``
   * - 1.2
     - ``halley_stop``
     - ``b64b74c239c3169d41276f2f93c6a412``
     - ``5554d73348f1cd6bdaf3e3165f19712a``
   * - 2.1 (commit dc30110)
     - ``halley_fast``
     - ``798904b5da8f2743f8fdc2548e113d1f``
     - ``6d45a480cdaa589e865f6d8a3c7d69c3``
   * - 2.2
     - ``halley_fast``
     - ``1a7580707636235c55c1c49fb9ab477b``
     - ``90c7ee6baa6f6a4c6a48875508583de2``
   * - 2.3
     - ``halley_exit``
     - ``4cdb868c10c2d915b42fa2dbb2fac497``
     - ``47ea9a213e5e4d1dd76cf60c93f9435e``
   * - 2.4 (commit ee9cd6e)
     - ``halley_lp``
     - ``d082325c6c5d6ff278401d8d9e5cc1f5``
     - ``49b05df71f7200bd1f54c21d83b6880f``
   * - 2.5
     - ``halley_lp``
     - ``78cbe7a0e897a7cd30e778f1abc5612c``
     - ``acbf85086c430a2453e8d21c8131f445``

Release 1.2
-----------

Release 1.2 has the defects listed under Defects of releases 1.1 to 2.4.

Release 1.2 of Halley-NTR is commit 895a5b7. It is release 1.1 with two
changes of function, made as an ECO on release 1.1's final layout:

* Bit 63 of the action word is the stop flag. A context whose winning
  slice's action word has it set leaves with ``pred`` 0 in place of
  ``P & ~M``. ``hit``, ``next_table``, the tag and the pointer lanes are
  unchanged, and so are a context without a hit and a configuration
  reply. Bit 63 is written and read back as before.
* The IDCODE is ``0x24854001`` (version 2).

Ports, pins, pin order, outline, latency and throughput are those of
release 1.1. ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout
of that commit in an empty build folder (run ``rel10``) rebuilt release 1.1 to
GDS, made the ECO, ran every own check on both layouts and gave ``SIGNOFF
PASS`` from ``signoff run signoff/halley.toml --release`` and ``signoff
run signoff/halley_stop.toml --release``. The figures come from run
``rel8`` (``make signoff`` with ``--record`` from a clean checkout of
commit d24170a), whose records in ``runs/signoff.csv`` the release run
compared its own figures with. The ECO is recorded in the run record
Stop-flag ECO (release 1.2).

How release 1.2 is built
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL, constraints and flow scripts of release 1.1 stay as they are.
At commit 895a5b7 the change to the RTL, the model and the bench was one
patch, ``eco/stop.patch``, which ``make CHANGE=stop`` applied to a copy in
``build/halley_stop/src``, and the ECO stage wrote the frozen table
(``signoff/halley_stop_frozen.toml``). Since then the patch has been split
and the frozen table is a committed input (section Rebuilding releases
1.1 and 1.2).
Its design description is ``eco/halley_stop.json`` and its sign-off
configuration ``signoff/halley_stop.toml``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make CHANGE=stop final``
     - release 1.1's final layout where it is missing, then the ECO stage
       and its final stage in ``build/halley_stop/eco`` and ``final``
   * - ``make CHANGE=stop views``
     - release 1.2's hand-off views in ``build/halley_stop/views``
   * - ``make CHANGE=stop handoff``
     - the final netlist and the GDS without timestamps, with their MD5s,
       in ``build/halley_stop/handoff``
   * - ``make CHANGE=stop stop-frozen``
     - the stop run of the patched bench on release 1.1's RTL, which must
       fail
   * - ``make signoff``
     - both releases, each with every own check and the sign-off command,
       and in the present tree also release 2.1

Release 1.2's hand-off files were committed until the change that
listed their MD5s in section Final netlists and GDS. Sign-off's rebuilt
check compared them with the files of its own build and passed in runs
``rel9`` to ``rel13``. In run ``rel8`` make had not built the files, and
the check failed for that reason (run record Stop-flag ECO (release
1.2)).

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The limits are those of release 1.1. Every figure is from run ``rel8``.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Target
     - Limit
     - Measured
   * - clock, func and mbist, slow corner
     - 680 ps
     - +20.75 ps setup slack
   * - scan shift on ``clk``
     - 5 ns
     - +438.4 ps setup slack
   * - hold, every mode and corner
     - 8 ps uncertainty
     - +11.75 ps (fast corner)
   * - clock insertion delay
     - 380 ps
     - 334.1 ps (own check, slow corner)
   * - clock skew
     - 60 ps
     - 52.4 ps (own check), 54.0 ps (sign-off)
   * - clock-pin slew
     - 60 ps
     - 53.1 ps slow (own check), 30.8 ps typical (sign-off)
   * - DRC, LVS
     - none
     - router 0, kit deck 0, LVS pass
   * - static IR drop at the peak workload
     - 2.4 %
     - 1.68 % VDD, 2.03 % VSS (estimate)
   * - power at the workload
     - 
     - 108.91 mW (estimate)
   * - utilization
     - 63 %
     - 63.04 %
   * - scan chains
     - 24, within one flop
     - 24 of 524 or 525 flops, 26 lockup latches
   * - bench, coverage, mutants
     - every run, 90 %, 85 % and 70 %
     - 12 of 12 runs, 100 % of lines and branches, 96.7 % and 100 %
   * - gate-level simulation
     - every run on both netlists
     - pass from four starts
   * - scan shift and capture, reset from X, BIST on the final netlist
     - every bit, no unknown control output, every macro
     - pass
   * - timing models against the block
     - 2 ps at every port group
     - six models of 18 checks each, pass
   * - the change's size (goals of ``halley_stop.toml``)
     - at most 400 cells added and 750 nets routed again, no start
       cell removed, resized or moved
     - 331, 627, 0

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

The sign-off command's pending list is empty. The points left open in
release 1.1 stand (below), and the run record Stop-flag ECO (release 1.2)
lists what the change's checks do not cover.

Release 1.1
-----------

Release 1.1 has the defects listed under Defects of releases 1.1 to 2.4.

Release 1.1 of Halley-NTR is commit 741df1d. It was built by ``make
signoff SIGNOFF_ARGS=--release`` from a clean checkout of that commit in
an empty build folder (run ``rel6``), which rebuilt the block from the RTL
to GDS, ran every own check and gave ``SIGNOFF PASS`` from ``signoff run
signoff/halley.toml --release``. The layout of ``rel6`` is bit for bit
that of run ``rel5`` (commit 950d4fa, final netlist MD5
``c4709b55dd9aeef878206ebf05a02a27``), whose sign-off run with
``--record`` wrote ``runs/signoff.csv``; the release run compared its
figures with that record. The runs are recorded in the run record Closure
after the sign-off reading.

Against release 1.0 (commit ddff899) the RTL, constraints and outline are
unchanged. The power grid joins the rails to the M5 straps through M3
straps, with one via stack in four up through M4, and the placement takes
a draw set in the tool layer, so that global routing ends with no gcell
edge over its adjusted capacity (1 in release 1.0). The layout, and with
it every view, is new.

What release 1.1 holds
~~~~~~~~~~~~~~~~~~~~~~

* The RTL in ``rtl/`` (frozen at commit db62142, ``SLICES`` = 20: 20
  match slices, 22 SRAMs), the bench in ``tb/`` and its reference model
  in ``model/``.
* The constraints of the three modes in ``constraints/`` and the flow in
  ``flow/``, ``scripts/`` and ``tools/``, driven by ``make``.
* The layout and the hand-off views, which are built and not committed:
  ``make final`` writes the layout, and ``make views`` the abstract,
  netlist, SPEF at both corners, GDS, a Liberty model for each mode at the
  slow and fast corners, a standalone SDC for each mode and the scan
  description. The integration notes say how the chip uses each.
* The test and BIST simulation results of the README, with the run record
  Netlist simulation of the routed design.

Targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures are those of run ``rel5``, which run ``rel6`` repeated
on the same layout; own-check figures are those of ``make signoff`` in
``rel5``.

.. list-table::
   :header-rows: 1
   :widths: 36 22 30 12

   * - Target
     - Limit
     - Measured
     - Run
   * - clock, func and mbist, slow corner
     - 680 ps
     - +20.8 ps setup slack
     - ``rel5``
   * - scan shift on ``clk``
     - 5 ns
     - +438.8 ps setup slack
     - ``rel5``
   * - hold, every mode and corner
     - 8 ps uncertainty
     - +11.8 ps (fast corner)
     - ``rel5``
   * - clock insertion delay
     - 380 ps
     - 333.9 ps (own check, slow corner)
     - ``rel5``
   * - clock skew
     - 60 ps
     - 52.4 ps (own check), 54.7 ps (sign-off)
     - ``rel5``
   * - clock-pin slew
     - 60 ps
     - 53.1 ps slow (own check), 30.8 ps typical (sign-off)
     - ``rel5``
   * - port budgets, west, north and south
     - 270, 340 and 300 ps
     - sign-off's sdc, slack and clocks checks pass
     - ``rel5``
   * - routing layers
     - signals M1 to M7, power M8 and M9
     - no signal wire above M7
     - ``rel5``
   * - DRC, LVS
     - none
     - router 0, kit deck 0, LVS pass
     - ``rel5``
   * - static IR drop at the peak workload
     - 2.4 % (3 % at 1.25 times)
     - 1.68 % VDD, 2.03 % VSS (estimate)
     - ``rel5``
   * - outline and utilization
     - 2:1, 63 %
     - 275.94 x 137.97 um, 62.93 %
     - ``rel5``
   * - die area goal
     - 38,000 to 38,100 um2
     - 38,071.4 um2
     - ``rel5``
   * - cells
     - 79,000
     - 39,494
     - ``rel5``
   * - SLVT share
     - 35 %
     - 12.9 %
     - ``rel5``
   * - scan chains
     - 24, within one flop
     - 24 of 522 or 523 flops, 26 lockup latches
     - ``rel5``
   * - throughput
     - 2 contexts a cycle disjoint, 1 under full conflict
     - 2.0 and 1.0
     - ``rel5``
   * - bench, coverage, mutants
     - every run, 90 %, 85 % and 70 %
     - 11 of 11 runs, 100 % of lines and branches, 96.7 % and 100 %
     - ``rel5``
   * - gate-level simulation
     - every run on both netlists
     - pass from four starts
     - ``rel5``
   * - scan shift and capture, reset from X, BIST on the final netlist
     - every bit, no unknown control output, every macro
     - pass
     - ``rel5``
   * - timing models against the block
     - 2 ps at every port group
     - largest difference 1.05 ps
     - ``rel5``

Estimates
~~~~~~~~~

The kit's SRAM views are abstracts with typical-only timing. Paths into
and out of the SRAMs are timed at every corner with the typical arcs and
a 10% derate, and the SRAMs' power is the specification's figure, so the
SRAM paths, the power (108.63 mW at the workload, 44.03 mW of it booked
to the SRAMs) and the IR drop are estimates. The activity for power
comes from a bench run without cell delays, so glitch power is left out.

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

The sign-off command's pending list is empty. Two points stay open
outside it:

* Global routing ends with no gcell edge over capacity in the draw that
  the flow takes; the other three draws tried on the same flow end with
  1 to 5, so the margin is small.
* One mutant survives (the ingress table-word clock gate's enable held at
  1), which no output shows; 29 of 30 against the bar of 26.

Both are described in the run record Closure after the sign-off reading.

Test and BIST simulation results
--------------------------------

The test and BIST simulation results are deliverables of the block. Runs
``fast22`` and ``exit22`` ran sign-off's bench and gate-level checks and
every own simulation of the final netlists of releases 2.2 and 2.3 (MD5s
in section Final netlists and GDS) with the results that the table gives
for release 1.2, with release 2.3's own bench copy (IDCODE ``0x34854001``)
for release 2.3. Run
``fast20`` ran sign-off's bench and gate-level checks and the project's
own simulations of release 2.1's final netlist (MD5
``798904b5da8f2743f8fdc2548e113d1f``) with the same results as the table
gives for release 1.2: 12 of 12 bench runs, every gate-level run on both
netlists, the scan shift of all 24 chains, 6 capture runs, reset from X
and both BIST runs. Run ``rel8`` (``make signoff`` with ``--record``
from a clean checkout of commit d24170a) ran them on release 1.2's final
netlist (MD5 ``b64b74c239c3169d41276f2f93c6a412``), and the same for
release 1.1. The
set-up, the chain trace, the reference of the capture runs and the runs
on bad input are given in the record Netlist simulation of the routed
design (``runs/netlist_sim.rst``), which was made on release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 20 32 18

   * - Simulation
     - Design
     - Result
     - Run
   * - bench, 12 runs
     - RTL of release 1.2
     - pass, 12 of 12
     - ``rel8``
   * - bench run ``stop`` (``make CHANGE=stop stop-frozen``)
     - RTL of release 1.1
     - fails, as it must: IDCODE read ``14854001``, ``pred`` kept where 0
       is due
     - ``rel8``
   * - bench, 12 runs (gate-level check)
     - synthesized and final netlists
     - pass, every run from three random starts and from all ones
     - ``rel8``
   * - scan shift (``scan-sim``)
     - final netlist
     - pass, every bit of the 24 chains as traced
     - ``rel8``
   * - scan capture (``scan-capture``)
     - final netlist, against the synthesized netlist of the patched RTL
     - pass, 6 runs
     - ``rel8``
   * - reset from X (``reset-sim``)
     - final netlist
     - pass
     - ``rel8``
   * - BIST, all macros pass (``bist-netlist``, ``bist``)
     - final netlist
     - pass, every macro passes in the status read through the TAP
     - ``rel8``
   * - BIST, a fault in every macro (``bist-netlist``, ``bist_faults``)
     - final netlist
     - pass, each macro's fail bit and first failing address read
       through the TAP
     - ``rel8``
   * - own simulations on bad input (``netlist-sim-bad``)
     - release 1.1's final netlist, altered
     - every bad input caught
     - ``rel5``, 950d4fa
