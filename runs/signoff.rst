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
     - 108.5 mW, of which 43.9 mW are the SRAMs' figures (estimate)
   * - utilisation
     - 63.0 %
   * - mutants, control mutants
     - 96.7 %, 100 %
   * - coverage, lines and branches
     - 100 %, 100 %
