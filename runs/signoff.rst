Whole sign-off runs
===================

The block is one level, so the flat timing of the whole layout that the
sign-off command reads is the sign-off timing itself, and no timing view of
a partition is involved.

Run full1
---------

``signoff run signoff/halley.toml --record`` on the layout of run
``freeze4`` (commit after "Name the clock tree's own nets apart from
their cells"), all three modes, 25 checks passed::

  FAIL  slack        60 of 63 items passed, 208 s
          fail setup/shift/SS: -0.84782 ns (at least 0), tdi to u_tap.control_shift$_DFFE_PP_/D; 4 of 39584 endpoints miss, by 3.135 ns in all
  FAIL  crossings    11 of 12 items passed, 233 s
          fail other/u_tap.idcode_shift: u_tap.idcode_shift, u_tap.status_shift, scan_out: matches no crossing that an earlier entry has not taken
  FAIL  gatesim      22 of 23 items passed, 618 s
          fail pending/*: nothing fails under the pending row halley:gatesim: remove the row
  PASS  ir           2 of 2 items passed, 637 s
  PASS  clocks       24 of 24 items passed, 805 s
  SIGNOFF FAIL halley (not signed off): 25 passed; failed: gatesim, crossings, slack, record

The shift miss came from the ``tck`` tree, whose insertion reached
906 ps at the slow corner (``clock_arrival_tck_shift_SS_ns``). The tree
builder had built ``tck`` before the TAP data-register branch below the
clock mux, and the branch's 250 sinks, still on one net, read 2.3 ns of
slew. The builder then balanced the TAP controller against them with a
chain of 35 buffers (``CTS-0935``). ``tdi``'s input budget counts from the
mean ``tck`` arrival, so the late tree pushed the path past its 5 ns
bound. The branch is now built first. The flow's own landing gate had
passed the layout because it read the slack of each path group with a
pattern that skipped the group ``path delay``; it now reads every group
and fails on a line that it cannot read.

The crossing listed for chain ends in the TAP branch matched nothing,
because the chains now end on core flops, and was removed. The bench
passed on the synthesized and the final netlist from every start, so the
open item for gate-level simulation was closed.

.. list-table:: Main figures of run full1
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup slack, func and mbist, SS
     - +24.9 ps
   * - hold slack, every mode, FF
     - +10.9 ps
   * - clock latency of ``clk``, SS
     - 291 ps (mean arrival)
   * - port skew of ``clk``, SS
     - 27.7 ps (at most 34)
   * - clock-pin slew, TT
     - 26.3 ps
   * - IR drop, VDD and VSS
     - 1.84 % (at most 2.4)
   * - power at the workload, TT
     - 108.5 mW, of which 43.9 mW are booked to the SRAMs (estimate)
   * - utilisation
     - 63.0 %
   * - mutants, control mutants
     - 96.7 %, 100 %
   * - coverage, lines and branches
     - 100 %, 100 %

Run full3
---------

After the branch fix (run ``freeze5``), the crossing entry's removal and
the closing of the last open items, the whole run at commit 101dc9b with
``--record`` passed, and wrote ``runs/signoff.csv``::

  PASS  slack        63 of 63 items passed, 228 s
  PASS  gatesim      22 of 22 items passed, 627 s
  PASS  drc          3 of 3 items passed, 664 s
  PASS  mutants      2 of 2 items passed, 712 s
  PASS  ir           2 of 2 items passed, 721 s
  PASS  clocks       24 of 24 items passed, 866 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS halley: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths::

  setup/func/SS: 0.026003 ns, gen_slice[11].u_slice.r2_entry[4]$_DFF_P_/QN to gen_slice[11].u_slice.r3_action[19]$_DFF_P_/D
  hold/func/SS: 0.033426 ns, gen_slice[18].u_slice.word[17]$_DFF_P_/QN to gen_slice[15].u_slice.r1_entry[9]$_DFF_P_/SI
  drop/VDD: 1.8261 % (at most 2.4), 12.8 mV at sram_clock_buffer_21 (14.148, 121.23)

.. list-table:: Main figures of run full3
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup slack, func and mbist, SS
     - +26.0 ps
   * - setup slack, shift, SS
     - +407 ps
   * - hold slack, every mode, FF
     - +11.9 ps
   * - clock latency of ``clk``, SS
     - 294 ps (mean arrival)
   * - port skew of ``clk``, SS
     - 31.1 ps (at most 34)
   * - clock-pin slew at the registers, TT
     - 23.9 ps
   * - IR drop, VDD and VSS
     - 1.83 %, 1.82 % (at most 2.4)
   * - power at the workload, TT
     - 109.4 mW, of which 43.9 mW are booked to the SRAMs and 24.1 mW the
       clock network (estimate)
   * - utilisation
     - 63.0 %
   * - mutants, control mutants
     - 96.7 %, 100 %
   * - coverage, lines and branches
     - 100 %, 100 %

The reports of runs ``full1`` and ``full3`` are no longer kept, and no excerpt
of them shows whether the port skew of either is sign-off's item for
``clk`` or its summary ``port_skew_ns``, the widest window over every
clock, mode and corner. Either way, ``clk``'s own window is at most the
figure given.

The one surviving mutant holds the enable of the ingress table-word clock
gate at 1, so the word register loads in every cycle. The word is only
used in the cycle after the read that loads it, so no input sequence is
known to show the mutant at the ports; 120 random runs and every directed
run passed with it.

Sign-off's ``clock_skew`` figure reads 65.3 ps. It sets the falling-edge
arrival at the 30 negative-level lockup latches (``scan_lockup_10_258``,
328.7 ps) against the rising-edge arrival at the flops (263.3 ps); the
project's clock check, on the rising edge alone, reads 55.0 ps at the slow
corner.

Run full4
---------

``make signoff`` from a clean checkout of commit 942fe2d, in a build
folder that started empty, took 17 minutes on top of the flow. The final
netlist came out bit for bit that of run ``freeze5`` (MD5
``fe0b563be150169bf237f5a4eeb9974c``). Every own check passed: the landing
gate in each mode (12, 4 and 4 checks), the clock check in each mode
(13 checks each), the floorplan and scan check (28 checks), the scan shift
simulation, the reset simulation from X and both BIST runs on the final
netlist. The sign-off command then passed every check, the lock and the
record among them::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        63 of 63 items passed, 163 s
  PASS  gatesim      22 of 22 items passed, 460 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS halley: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Later runs
----------

The whole sign-off runs after the changes for the sign-off reading, run
``rel1`` (commit a48238c, with ``--record``) and the release run ``rel2``
of release 1.0, and after the grid and placement changes, the failed run
``rel4``, run ``rel5`` (commit 950d4fa, with ``--record``) and the release
run ``rel6`` of release 1.1, are recorded in ``closure.rst``.
