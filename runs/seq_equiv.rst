Sequential equivalence of release 2.4's RTL
===========================================

Release 2.4's RTL (release 2.3's copy with ``eco/lp.patch``) must behave
as release 2.3's in every cycle, and the bench sees only the ports. ``make
CHANGE=lp seq-equiv`` proves the two RTLs equal at every output and at the
pins of every SRAM and of the TAP, in every cycle after reset, with each
clock gate read as a load enable. The target is one of the level's own
checks, so ``make signoff`` and the level's CI run it. The check is
``scripts/seq_equiv.py`` with Yosys and ABC and runs on one core, two
while the RTLs are read. Its results go to ``build/halley_lp/seq_equiv/``
(``groups.txt``, ``report.txt`` and the logs in ``work/``).

Model
-----

Both copies are read by Yosys with ``SLICES`` = 20 and flattened. A
register on the output of an ICG cell (behind ``halley_clock_gate``) is
moved to the gate's clock and loads when ``ENA | SE`` is high. The check
cannot run when a gated clock reaches anything but a register's or another
gate's clock pin, when a register is on another clock or edge, or when a
gate clocks no register. The gates are also held to the specification's
rules for gated groups, and the check fails when a gate's ``SE`` is not
``test_mode`` or its enable reads anything but registers.

The SRAM macros and the TAP are cut out. Their inputs are compared as
outputs and their outputs are inputs that both designs share. An SRAM's
address and write enable are compared only in cycles where its ``ce_in``
is high, and its data only where it writes, because the macro ignores
them otherwise. The TAP's sources (``halley_tap.v``, ``halley_sync.v`` and
``halley_clock_mux.v``) must be byte for byte the same in both copies, so
what remains runs on ``clk`` alone, and the run bit from ``tck`` enters
as a shared input.

``test_mode`` and ``scan_en`` are held at 0. Scan is inserted by the
layout, and the scan modes are checked by the project's scan simulations.
Every register starts from a free value, and registers of the same name
start equal. ``rst_n`` is held low for the first four edges, the
specification's shortest reset, and the designs are compared from the
edge after the core reset on, that is from cycle 3.

Proof
-----

Registers, outputs and cut pins are matched by name, one name for each
register bit. A matched register is a lemma, and an output or cut pin is
a claim. The lemmas and claims are proved in this order:

#. ``equiv_simple``, then ``equiv_simple -seq 4``.
#. Reachability from reset (ABC ``pdr``, 60 s) on what is left. A
   register found to differ from release 2.3 in some cycle is dropped from
   the matching and the proof starts again without it, so the registers
   and outputs that read it must prove equal. An output or cut pin found
   to differ fails the check with the cycle.
#. The lemmas left are joined into groups that read one another or the
   same unproven logic. Each group is proved by reachability from reset
   (60 s), or else by ``equiv_induct -seq 20``. A ring's pointer enters
   its cycle within 6 edges and the ring is rewritten after 10 more, so
   the induction needs about 17 cycles.
#. A bounded run of 23 cycles from reset (ABC ``bmc3``) compares every
   matched pair, which the induction starts from.

A register gated only while the BIST engine runs keeps release 2.3's value
only in reachable states, where the engine's ``hold_out`` is set whenever
its state is not idle. Induction from any state cannot see that, so those
groups are left to the reachability step. The check passes (exit 0) when
every lemma and claim is proved and the bounded run finds no difference.
It fails (exit 1) when one is unproven or differs, so an undecided group
fails, and exit 2 means that it could not run, for example at its time
limit of 2400 s (``SEQ_EQUIV_LIMIT``).

Runs
----

Run ``seqeq1`` was made on commit a5a10da and ``seqeq2`` on commit
9754c5b, which differs only in the wording of a differing group, both with
``eco/lp.patch`` of commit b79eba7 (SHA-1
``08953af1453741d042478fcbdc488aaabbec3156``). Run ``seqeq0`` took a
stand-in of the power patch written before that patch existed, which
gated the collars' operation, read and check stages on their own load
terms and the configuration's read-back registers on the read, and is not
committed. It ran on a working copy between commits 49550d4 and b0fca14,
whose search for differing registers gave up after 60 s in each round
rather than when done. Times are wall-clock times on the shared machine.

.. list-table::
   :header-rows: 1
   :widths: 10 30 34 10 16

   * - Run
     - Designs
     - Result
     - Exit
     - Time
   * - seqeq1
     - release 2.3 against release 2.4
     - PASS, 145 gates read (99 in release 2.3)
     - 0
     - 8.6 min
   * - seqeq2
     - release 2.3 against the same with the late check gate
     - FAIL, the BIST status differs in cycle 84
     - 1
     - 2.0 min
   * - seqeq0
     - release 2.3 against the stand-in
     - PASS, 156 registers differ in idle cycles
     - 0
     - 10.3 min

In ``seqeq1`` 1,298 bits of 350 names were left by ``equiv_simple``, and
none differed from reset. Reachability proved the group of the BIST
engine, the 22 collars, the SRAM pins and the BIST status (344 names) in
6 s, and ran out of time on the two rings. The induction proved the rings
in 240 s with a peak of 7.0 GB, and the bounded run found the
1,313 matched names equal. No register was dropped. Each gate of release
2.4, by kind:

.. list-table::
   :header-rows: 1
   :widths: 46 10 10 34

   * - Gate
     - Copies
     - Bits
     - Decided by
   * - ``gen_slice[*].u_slice.u_action_collar.u_collar_gate``
     - 20
     - 1,080
     - reachability, 6 s
   * - ``gen_slice[*].u_slice.u_lane_gate``
     - 20
     - 1,360
     - ``equiv_simple``, 41 s
   * - ``gen_slice[*].u_slice.u_output_gate``
     - 20
     - 1,200
     - ``equiv_simple``, 41 s
   * - ``gen_slice[*].u_slice.u_pointer_gate``
     - 20
     - 1,680
     - ``equiv_simple``, 41 s
   * - ``gen_slice[*].u_slice.u_word_gate``
     - 20
     - 1,660
     - ``equiv_simple``, 41 s
   * - ``u_config.u_egr_map_gate``
     - 1
     - 100
     - ``equiv_simple``, 41 s
   * - ``u_config.u_error_gate``
     - 1
     - 42
     - ``equiv_simple``, 41 s
   * - ``u_config.u_ing_map_gate``
     - 1
     - 100
     - ``equiv_simple``, 41 s
   * - ``u_config.u_packet_gate``
     - 1
     - 63
     - ``equiv_simple``, 41 s
   * - ``u_config.u_readback_gate``
     - 1
     - 106
     - ``equiv_simple -seq 4``, 41 s
   * - ``u_config.u_staging_gate``
     - 1
     - 64
     - ``equiv_simple``, 41 s
   * - ``u_delay_egr.gen_entry[*].u_entry_gate``
     - 10
     - 400
     - ``equiv_induct -seq 20``, 240 s
   * - ``u_delay_ing.gen_entry[*].u_entry_gate``
     - 10
     - 400
     - ``equiv_induct -seq 20``, 240 s
   * - ``u_front_egr.gen_slot[*].u_slot_gate``
     - 6
     - 840
     - ``equiv_simple``, 41 s
   * - ``u_front_egr.u_table_collar.u_collar_gate``
     - 1
     - 50
     - reachability, 6 s
   * - ``u_front_egr.u_word_gate``
     - 1
     - 32
     - ``equiv_simple``, 41 s
   * - ``u_front_ing.gen_slot[*].u_slot_gate``
     - 6
     - 840
     - ``equiv_simple``, 41 s
   * - ``u_front_ing.u_table_collar.u_collar_gate``
     - 1
     - 50
     - reachability, 6 s
   * - ``u_front_ing.u_word_gate``
     - 1
     - 32
     - ``equiv_simple``, 41 s
   * - ``u_mbist_ctrl.u_engine_gate``
     - 1
     - 42
     - reachability, 6 s
   * - ``u_resolve_egr.u_output_gate``
     - 1
     - 42
     - ``equiv_induct -seq 20``, 240 s
   * - ``u_resolve_ing.u_output_gate``
     - 1
     - 43
     - ``equiv_induct -seq 20``, 240 s

``seqeq2`` is ``make CHANGE=lp seq-equiv-bad``. It applies
``tests/cases/seq_equiv_late_check.patch`` to a copy of release 2.3,
which gates each collar's check stage (``check_addr`` and
``group_error``) from ``check_valid``, one stage later than
``read_pending``, so the gate is shut at the edge that takes a lone read.
The check dropped ``check_addr``, ``group_error``, ``fail`` and
``fail_addr`` of the 22 collars, which differ from release 2.3, and then
found the difference on the BIST status:

.. code-block:: text

   seq-equiv: round 1: 344 bits of 44 names unproven by equiv_simple (10 s), 44 differ from reset (0 s)
   seq-equiv: round 2: 198 bits of 44 names unproven by equiv_simple (18 s), 44 differ from reset (48 s)
   seq-equiv: round 3: 198 bits of 1 names unproven by equiv_simple (18 s), 1 differ from reset (8 s)
   seq-equiv: the induction and the bounded run from reset were not run, since an output or cut pin differs
   seq-equiv: 88 registers dropped from the matching, 1 outputs or cut pins and 0 registers unproven
   seq-equiv: differs: cut.u_tap.bist_status, cycle 84 from reset
   seq-equiv: unproven: cut.u_tap.bist_status
   seq-equiv: differing group: gen_slice[*].u_slice.u_action_collar.u_check_gate
   seq-equiv: differing group: u_front_egr.u_table_collar.u_check_gate
   seq-equiv: differing group: u_front_ing.u_table_collar.u_check_gate
   seq-equiv: FAIL

Not checked
-----------

The scan modes (``test_mode`` high) are not compared, nor the TAP's own
logic, the SRAM contents behind the pins, the cycles before the core
reset, or a power-up where registers of the same name differ. Only
``SLICES`` = 20 was run. The rules for gated groups and the reading of the
gates were seen to fail on edited copies of the stand-in's flat design (a
gate enable read from ``in_ing_valid``, an ``SE`` tied low, a gated clock
into logic, a register moved to ``tck`` and a gate with no register), not
through a make target. The differential simulation of both RTLs was not
built, since no group stayed undecided.
