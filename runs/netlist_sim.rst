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

Open points
-----------

* The chains are traced from the netlist under test, so the order of the
  flops within a chain is taken as it stands. Only ``SCAN_REPORT``, with
  the report of the same layout run, compares it with the order that
  the layout meant.
* The scan run shifts only; capture with ``scan_en`` 0 in ``test_mode`` is
  not simulated.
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
