Netlist simulation of the routed design
=======================================

The project's own netlist runs (``tools/netlist_sim.mk``) were run on three
final routed netlists, each given as ``NETLIST=FILE``; by default the
targets take ``build/halley/final/halley.v``. ``make netlist-sim`` runs
``scan-sim``, ``reset-sim`` and ``bist-netlist``, and ``make
netlist-sim-bad`` the bad-input runs. Logs go to
``build/halley/netlist_sim/``.

Each run starts from X in four-state simulation, with the kit's cell
models without their timing paths and checks, and with the project's
SRAM models ``tb/models/*.v``.

.. list-table:: Netlists
   :header-rows: 1
   :widths: 12 28 60

   * - Name
     - MD5 of the file
     - What it is
   * - A
     - ``7235eb9db98ac49ef381077152db7700``
     - a copy of ``build/halley/final/halley.v`` laid out from the RTL
       before commit db62142 (``tdo`` not yet held outside the shift
       states); 11 lockup latches
   * - B
     - ``96ea86905b427476e12f23a3817c5fad``
     - a later ``build/halley/final/halley.v``, from the RTL with that
       commit, the H-tree clock names and 32 lockup latches
   * - C
     - ``3ce5a4d79982dc33318422be16a2912b``
     - the ``build/halley/final/halley.v`` after B; 30 lockup latches

Set-up
------

The kit models only the RVT cells. ``scripts/cell_models.py`` writes one
model file into ``build/halley/netlist_sim/`` with the five RVT groups
and the empty tap, fill and decap cells, and gives each module an LVT
(``_L``) and SLVT (``_SL``) twin, which differ in timing alone.

The file also gives every flop output a clock-to-Q delay of 1 ps and sets
the models' precision to 1 ps. The clock tree has no delay in these runs,
so without it the order in which the simulator settles the buffers and
clock gates of one edge would decide what a flop samples (see Clock tree
races below).

``scripts/scan_chains.py`` traces each chain backwards from
``scan_out[i]`` through the ``QN`` and ``SI`` pins of the scan flops, the
buffers, inverters and ``scan_lockup_*`` latches, to ``scan_in[i]``. It
counts the flops and the inversions, and fails unless every ``SDFH`` flop
sits on exactly one chain, every ``SE`` pin comes from ``scan_en``
through buffers or inverter pairs, every chain holds 522 or 523 flops,
and the lengths differ by at most one. With ``SCAN_REPORT`` set it also
compares the order with the layout's scan report, which must come from
the run that wrote the netlist. For netlist C,
``build/halley/place/scan_chains.tsv`` of its run matched every chain
flop for flop; A and B had no report of their own run left.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 34 14 14 18

   * - Target
     - What it checks
     - Netlist A
     - Netlist B
     - Length and run time
   * - ``scan-sim``
     - ``test_mode`` 1, ``scan_en`` 1, ``clk`` at 5 ns, ``tck`` still,
       ``trst_n`` pulsed once then high, ``rst_n`` high; a random bit
       into each of the 24 chains at every edge; ``scan_out`` strobed at
       three quarters of the period
     - PASS
     - PASS
     - 1,110 shifts, 5.6 us; 1 to 3 s
   * - ``reset-sim``
     - ``rst_n`` low for 4 edges and ``trst_n`` for 20 ns, both from X;
       control outputs known and idle from the third edge after the fall,
       fields 0, ready low until the release, ready high after 3 credits,
       ``tdo_en`` 0 after ``trst_n``
     - PASS
     - PASS
     - 100 cycles checked at 680 ps; 1 to 3 s
   * - ``bist-netlist``, ``bist``
     - the bench's run, all macros pass
     - FAIL (2 errors)
     - PASS
     - 38,352 edges, 26.1 us; 3 to 4 s
   * - ``bist-netlist``, ``bist_faults``
     - the bench's run, one fault of each class read back through the
       TAP
     - FAIL (2 errors)
     - PASS
     - 25,798 edges, 17.5 us; 4 to 5 s

The bench figures are those of ``tb/halley_tb.sv`` at commit 2eee69a with
seed 1. The longer runs in the bench's working copy after that commit
(152,352 and 50,680 edges, 7 to 14 s) gave the same outcome: A failed on
``tdo`` alone, B passed. Netlist C passed every run and every bad-input
check with that working copy. ``make netlist-sim netlist-sim-bad`` takes
25 to 35 s in all.

In ``reset-sim`` the outputs are still X after the second edge, so the
check from the third edge sits where the interface puts it.

In ``scan-sim`` every chain matched the trace: 21 chains of 523 flops,
which invert, and 3 of 522, which do not. 588 or 589 bits were compared
on each chain with no wrong bit, and ``scan_out`` first became known after
exactly as many edges as the chain has flops. ``scan_in`` is held at X
until the first counted shift, so this first known bit measures each
chain apart from the trace.

Why the BIST runs fail on netlist A
-----------------------------------

Both runs end with errors of one kind only:

::

    ERROR 5017.370 ns, edge 7378: tdo changed from 1 to x while tdo_en was low, in TAP_IDLE after TAP_UPDATE_IR
    ERROR 25537.370 ns, edge 37555: tdo changed from 0 to 1 while tdo_en was low, in TAP_IDLE after TAP_UPDATE_IR

The BIST status itself matched in both runs. In netlist A the ``tdo``
flop (``u_tap.tdo_bit$_DFF_N_``) has no enable, so it follows the data
register on every falling edge of ``tck``. Commit db62142 made it hold
outside Shift-IR and Shift-DR, and netlist B has the flop with its enable
(``$_DFFE_NP_``). The RTL of the commit before it (fe5e92a) gives the same
error lines at the same edges in RTL simulation. All ten bench runs on
netlist A gave the same error lines and end times as that RTL, so the
netlist behaves as its RTL did, and the failure is not one of the
simulation.

Clock tree races
----------------

``out_ing_valid`` one cycle before its fields had been seen in a
gate-level run of the bench. It comes back in Verilator with the kit's
models and no clock-to-Q delay, on netlist A from the first configuration
reply:

::

    ERROR 42.500 ns, edge 63: out_ing: nothing expected, seen valid 1 cfg 1 tag 0000 next_table 00 pred 0000 hit 0
    ERROR 43.180 ns, edge 64: out_ing: expected valid 1 cfg 1 tag 0000 next_table 00 pred 0010 hit 0, seen valid 0 cfg 0 tag 0000 next_table 00 pred 0010 hit 0

``out_valid_q`` and ``out_cfg_q`` of ``u_resolve_ing`` sit behind the
output clock gate, one cell deeper in the tree than the last stage of the
delay line that feeds them. In Verilator they took the values that the
delay line moved to at the same edge, while ``out_pred_q`` in the same
gated group did not. Verilator does not settle the clock through the
gates and the flops' tables in the order in which the events arise, so
which flop sees the new value within one time step depends on how it
orders them. Rebuilt with the 1 ps clock-to-Q, Verilator passes the
workload run, and the two BIST runs fail only on the ``tdo`` hold, as
above. That build took 24 minutes on four threads, and the ``bist`` run
in it 15 minutes.

In the simulator, which settles events in the order they arise, both
netlists give the same results with and without the delay. The clock pins sit 6 to 8
cells below ``clk`` in netlist A and 9 to 11 in netlist B, while the
shortest path from one flop to the next passes at least five primitives
(the flop's table, its output buffer and the input gates of the next
flop), so the skew in evaluation steps never reaches the next flop. The
1 ps delay keeps the result from depending on that order in any
simulator.

A delay of 20 ps was tried first and failed the bench's ``reset`` run on
netlist A: the bench drops ``rst_n`` 20 ps before a clock edge, the
cleared reset flops then changed on that edge, and the core reset came
one edge late. 1 ps is far below every offset in the benches.

Bad input
---------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Input
     - Result (netlists A, B and C)
   * - ``scan-sim-bad``
     - a copy of the netlist with the ``SI`` pins of the 101st flops of
       chains 0 and 1 swapped, so that both chains keep their length
     - the trace fails (``scan_out[0]`` reaches ``scan_in[1]``); the
       shift against the chains of the netlist as it is fails with 287
       of 588 bits wrong on chains 0 and 1
   * - ``scan-sim-bad``
     - the netlist as it is, with chain 5 expected one flop longer (524)
     - SCAN SHIFT FAIL: first known bit after 523 edges, 293 of 589 bits
       wrong
   * - ``reset-sim-bad``
     - ``rst_n`` never driven low (``+skip=rst_n``)
     - RESET FAIL: every control output X from the third edge on

Each bad-input run passes only if the bench ends with its fail line and a
nonzero exit; a crash would not count.

Final netlist
-------------

On the final netlist of run ``freeze5`` (MD5
``fe0b563be150169bf237f5a4eeb9974c``), with the bench of commit 1fc3bb1,
every run passed: ``scan-sim`` (also with ``SCAN_REPORT`` set to that
run's scan report, whose order the chains match), ``reset-sim``, and the
``bist`` and ``bist_faults`` runs of ``bist-netlist`` (14 s and 7 s). The
BIST runs there cover all 22 macros passing and a fault in every macro,
read back through the TAP. The sign-off command's own gate-level check
also passed every bench run on the synthesized and the final netlist of
run ``freeze4``, from three random starts and from all ones.

Run ``rel1`` (commit a48238c, record Closure) ran the same targets on
its final netlist (MD5 ``67df7c9bbd7ad0e0c8f38d14f246ecb3``) in
``make signoff``, and every one passed: ``scan-sim`` (24 chains of 522
and 523 flops, 24 lockup latches), ``reset-sim`` and both BIST runs of
``bist-netlist`` (10 s and 13 s). ``make netlist-sim-bad`` on that build
caught every bad input: the swapped chain in the chain trace and in the
shift run, the long chain, the reset run without ``rst_n``, and the two
capture inputs below.

Run ``rel5`` (commit 950d4fa, record Closure, the layout of release
1.1) ran the same targets on its final netlist (MD5
``c4709b55dd9aeef878206ebf05a02a27``), and every one passed:
``scan-sim`` (24 chains of 522 and 523 flops, 26 lockup latches),
``reset-sim`` and both BIST runs (12 s and 5 s). ``make netlist-sim-bad``
on that build caught every bad input: the swapped chain in the chain
trace and in the shift run, the long chain, the reset run without
``rst_n``, and the two capture inputs (398 and 2,036 unload mismatches).

Scan capture
------------

``make scan-capture`` loads every chain with a random state by shifting
(``test_mode`` 1, ``scan_en`` 1, ``clk`` at 5 ns), gives one or two
capture edges at 5 ns with ``scan_en`` 0 and ``test_mode`` 1 and every
primary input at a fixed random value (``rst_n`` included), unloads every
chain and compares each flop's bit at ``scan_out`` with a reference
(``tb/netlist/scan_capture_tb.sv``). ``scripts/scan_capture_map.py``
traces the chains from the netlist under test, through the same rules
as ``scripts/scan_chains.py`` and checked against it chain by chain, and
gives each flop its chain, position, inversions from ``scan_in`` and the
lockup latches before it; nothing is taken from the layout run.

The reference is the synthesized netlist (``REFERENCE_NETLIST``, by
default ``build/halley/synth/halley.v``) in the same run, under the
module name ``halley_reference``. Every scan flop of the final netlist
must have a register of the same name in it, and every other register
(11 with asynchronous clear, the 4 TAP instruction shift flops, the 2
falling-edge TAP flops) must be in both. The reference never shifts:
the state that the load should have left in each flop, from the bits
sent and the trace, goes into the reference's register of that name at
once, through an ``SE`` and ``SI`` pin that the script adds to it (each
``DFFHQN`` becomes the kit's ``SDFH`` of the same drive, ``SE`` on a new
input ``capture_set``, ``SI`` on ``capture_load[i]``) and one edge of
the reference's own clock, which rests while the final netlist shifts.
The simulator's deposit does not reach the state of the kit's flops,
and a force on each output, or behavioural registers read by name, made
every run some fifteen times slower. After the load, each
flop of the final netlist is also read by name and must hold the state
that the trace predicts, which checks the trace flop by flop apart from
``scan_out``.

Both designs get the same ``trst_n`` at power-up and the same ``tck``
moves, which park both TAP controllers in Test-Logic-Reset, or shift an
instruction and park them in Capture-DR or Shift-DR while ``clk`` is
stopped. The same random contents and read data go into all 22 SRAM
models of both. The 17 registers on no chain are compared before the
first and after the last capture edge and must be equal, X for X.
After the capture edges both designs' registers are also read by name
and compared directly, the SRAM contents and every output but
``scan_out`` as well.

Unknown values: after the first capture edge the reference must hold no
X. After the second, the registers that take SRAM read data hold X where
the macro was not read on the first edge, which the SRAM models give as
X (in run ``status_capture`` the action words of the 20 slices and the
egress table word, 1,120 flops); these are not compared and are
counted, and more than 15 % would fail the run. A
flop that is X in the final netlist where the reference is known is a
mismatch. In every good run, the final netlist was X exactly where the
reference was.

Run ``rel1`` (``make signoff`` from a clean checkout of commit a48238c,
record Closure) ran ``make scan-capture`` on its final netlist (MD5
``67df7c9bbd7ad0e0c8f38d14f246ecb3``) with its synthesized netlist (MD5
``62646642c0c0382e7218cf2f474293b6``) as the reference: 12,549 flops in
24 chains, 24 lockup latches and 235 flops behind them, which are the
TAP data registers and no others.

.. list-table::
   :header-rows: 1
   :widths: 20 28 8 16 16 12

   * - Run
     - TAP state, instruction
     - Edges
     - Flops compared (unknown)
     - Changed by capture (behind lockups)
     - Result
   * - ``reset``
     - Test-Logic-Reset, IDCODE
     - 1
     - 12,549 (0)
     - 5,974 (2)
     - PASS, 0 mismatches, 5 s
   * - ``status_capture``
     - Capture-DR, MBIST_STATUS
     - 2
     - 11,461 (1,088)
     - 5,416 (105)
     - PASS, 0, 2 s
   * - ``status_shift``
     - Shift-DR, MBIST_STATUS
     - 2
     - 11,333 (1,216)
     - 5,632 (102)
     - PASS, 0, 3 s
   * - ``idcode_shift``
     - Shift-DR, IDCODE
     - 1
     - 12,549 (0)
     - 5,949 (15)
     - PASS, 0, 2 s
   * - ``control_capture``
     - Capture-DR, MBIST_CTRL
     - 1
     - 12,549 (0)
     - 5,995 (3)
     - PASS, 0, 2 s
   * - ``bypass_shift``
     - Shift-DR, BYPASS
     - 2
     - 11,237 (1,312)
     - 5,411 (2)
     - PASS, 0, 2 s

Every run also read every flop of the final netlist equal to the
reference by name, the 17 registers on no chain alike, the 5,632 SRAM
words equal and the 1,409 output bits equal. The seeds are fixed in
``tools/netlist_sim.mk``; the one of ``control_capture`` (7) was picked
on the layout of run ``freeze5`` so that the run bit's capture changes
``control_shift``, and it still does on this layout
(``u_tap.control_shift`` is among the three flops behind lockups that
changed). ``rst_n`` was low in three runs. On the layout of run
``freeze5``, with 30 lockup latches, the same six runs had passed as
well (0 mismatches each).

In run ``rel5`` the six runs passed again with 0 mismatches (12,549
flops compared in three runs, 11,269, 11,233 and 11,805 in the others,
where the reference leaves the rest unknown), 26 lockup latches and the
same 235 flops behind them, and every SRAM word (5,632) equal.

``make scan-capture-bad``, folded into ``netlist-sim-bad``, on the same
build of run ``rel1``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Result
   * - the copy of the netlist with the ``SI`` pins of the 101st flops of
       chains 0 and 1 swapped (``scan_chains.py --swap``), run against
       the chains of the netlist as it is, run ``reset``
     - SCAN CAPTURE FAIL, exit 1, 2 s: 308 unload mismatches, 944 errors
       in all (flops loaded wrong, read directly, among them)
   * - ``test_mode`` low for the capture edges alone, run
       ``status_shift``
     - SCAN CAPTURE FAIL, exit 1, 4 s: 2,668 unload mismatches, 102 of
       them behind the lockup latches; 2 of the 17 registers on no chain
       differ already before the first capture edge (``rst_n`` is low in
       this run, and once ``test_mode`` falls the reset synchronizer's
       two flops are cleared at once)

Two mutations of a copy of the netlist, outside the targets, also
failed: one ``AND2`` turned into an ``OR2`` (1 mismatch, on
``u_config.register_value_q[19]``) and the ``SE`` pin of one clock gate
tied low (the load already fails, since the gate then shuts in shift
too).

What the run does not cover:

* Timing. The runs are without timing paths and checks, with the 1 ps
  clock-to-Q of the other runs and no clock tree delay; setup and hold
  of capture and of the lockup latches are left to the timing of mode
  ``shift``.
* Capture at speed. Only edges at the 5 ns shift period are given; no
  capture at 680 ps, no launch from the last shift.
* Logic outside the synthesized netlist. The reference is the
  synthesized netlist, so an error that synthesis made against the RTL
  is not seen here (the equivalence check covers it). Both designs use
  the kit's cell models and the project's SRAM models, and the
  reference's loading uses the kit's ``SDFH`` model.
* The TAP controller, instruction register, run bit and ``tdo`` flops.
  They are on no chain and run on ``tck``; they are only set alike by
  the same moves in both. The run bit is always 0 (``trst_n``),
  Update-IR and Update-DR are never held at a capture edge, and
  Run-Test/Idle is not among the runs.
* Registers that take SRAM read data after a cycle without a read
  (up to 1,120 flops in the two-edge runs).
* Coverage. Six random states are not ATPG patterns, and how much of
  the capture logic they reach is not measured.
* ``scan_out`` as an output, which the reference ties low.
* The chain order is taken from the netlist under test, as in the shift
  run; only ``SCAN_REPORT`` compares it with the layout's report.

Open points
-----------

* The chains are traced from the netlist under test, so the order of the
  flops within a chain is taken as it stands. Only ``SCAN_REPORT``, with
  the report of the same layout run, compares it with the order that
  the layout meant.
* ``tdo`` and ``scan_out`` are not checked in ``reset-sim``: ``tdo`` keeps
  its power-up X until the first shift, and the scan flops have no reset.
* Without ``trst_n`` at power-up the ready outputs go X once ``tck``
  runs, since the BIST run bit is then unknown; the interface asks for
  ``trst_n`` low at power-up, and ``reset-sim`` always applies it.
* All runs are without timing; setup and hold are left to the timing
  checks.
* Netlists A and B had instances that shared their name with a net
  (``clock_htree_*``), which the simulator ran with a warning and
  Verilator refused. The flow names these nets apart since run
  ``freeze4``.
