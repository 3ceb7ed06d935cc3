Release 2.5
===========

Release 2.5 (level ``halley_lp``) is release 2.4 with three fixes at the
ports, laid out once for all of them in a new run of release 2.4's flow.
This record gives each defect with its cause, fix and test, the layout
and its one failed check, the static IR drop over every alignment of the
chip's bumps, and the sign-off.

Defects and fixes
-----------------

All three defects lie in files that every release shares, so releases 1.1
to 2.4 have them (release notes, Defects of releases 1.1 to 2.4). The
fixes are ``eco/ports.patch``, applied after ``eco/exit.patch`` and
before ``eco/lp.patch``. Each has a bench test that fails on release
2.4's RTL (``eco/lp.patch`` without ``eco/ports.patch``) and passes on
release 2.5's at seeds 1 and 2, in the four-state simulator and in
Verilator. The three run as ``+test=ready,tap_edges,slice_reset,map``,
since sign-off allows 12 bench runs and release 2.4 had 12.

**Ready with one credit.** The front end's registered ready took the
cycle's own ready as a transfer, whether ``valid`` was high or not
(``credit_ok = credits_next > ready_q`` and ``ready_q`` in the queue
occupancy). With one credit, or one free place in the queue, and no
offer, ready fell after every high cycle and rose in the next, and a
sender that offered in the low cycles hung the thread. The fix counts
the transfer at the pins (``in_valid & in_ready``) in both terms. It adds
a path from ``in_*`` to the ready register, inside the west budget.
Test ``ready`` on release 2.4::

  ERROR 48.280 ns, edge 71: one credit, no offer: in_ing_ready low in 10 cycles with a credit held and room in the queue, first in cycle 52 with 0 contexts waiting
  ERROR 184.960 ns, edge 272: one credit, ing offered in even cycles from cycle 74: never taken
  ERROR 1161.440 ns, edge 1708: egr burst 0: sixth context offered in cycle 1708 with 5 waiting, taken in cycle 1709

**TAP edges.** The instruction register and the run bit were loaded at a
rising edge of ``tck`` from the decode of the present state, so
Test-Logic-Reset acted at the second rising edge in the state, and
Update-IR and Update-DR at the edge that leaves them. With ``tck``
stopped after the edge into Test-Logic-Reset, a running BIST held the
links for good, and with ``tck`` stopped after the falling edge in
Update-DR no run started. Both registers now load at the falling edge of
``tck``, as IEEE 1149.1 gives. The kit has no falling-edge flop with an
asynchronous clear, so synthesis puts an inverter before a rising-edge
one. Test ``tap_edges`` on release 2.4::

  ERROR 1032.920 ns, edge 1519: Test-Logic-Reset from Run-Test/Idle, tck stopped: links not free in cycle 8 of clk after the falling edge of tck (in_ing_ready 0, in_egr_ready 0)
  ERROR 6974.080 ns, edge 10256: Update-DR of MBIST_CTRL, tck stopped: links not held in cycle 8 of clk after the falling edge of tck (in_ing_ready 1, in_egr_ready 1)

The bench's own timing of the run bit (``eco/ports_bench.patch``) now
counts from the falling edge, so that the check that the links are free
within 8 cycles and the ``trst`` sweep across the run bit's crossing into
``clk`` hold to it. Releases 1.1 to 2.3 take that patch back out.

**Slice result at the end of reset.** ``r0_valid`` in each slice was
loaded from the pin at every edge without a reset, and the
unexpected-result bit acts at the first edge after the core reset, so a
result sampled at the reset's last edge (cycle ``r + 3`` after ``rst_n``
rises in cycle ``r``) set it. ``r0_valid`` is now cleared in reset. Test
``slice_reset`` on release 2.4::

  ERROR 94.520 ns, edge 139: slice 0 result in cycle r + 3 after rst_n low for 4 edges: unexpected-result bits 00001

The sequential check (``make CHANGE=lp seq-equiv``) compares release
2.5's RTL with release 2.3's with the same fixes, and passed in 546 s.

Layout
------

Synthesis gave 41,501 cells (release 2.4: 41,410). The first layout
(run ``lp25``) routed with no gcell edge over the adjusted capacity at
draw 3, where release 2.4 left two, and passed the landing gate with
+6.28 ps of setup and +6.14 ps of hold in the flow. The clock check
failed::

  FAIL  func slow clk skew 60.3 ps within 60 ps
  earliest late arrival at u_front_ing.word[15]$_DFF_P_/CLK, latest at scan_lockup_16_258/CLK

The latest sink is a lockup latch, which opens on the falling edge of
``clk``. Its falling arrival was 341.8 ps at the slow corner against
314.4 ps for the rising one, since the falling edge crosses the LVT tree
about 27 ps later. The latch sat alone behind a copy of slice 12's output
gate, fed by a BUFx8 LVT leaf buffer that served that gate alone. Swapped
in place to the SLVT flavour, the leaf buffer read 335.8 ps at the latch,
and to BUFx12f SLVT 327.4 ps. Other sizes of the gate moved it by 2.3 ps
at most, and other sizes of the latch by less than 0.1 ps. The ECO's first round now gives the clock buffers
of a branch that serves one lockup latch alone the SLVT flavour of their
size (``flow/eco_lp.tcl``, commit d48b348), which swapped 4 buffers (run
``lp25b``). The check then read 54.4 ps of skew and 336.1 ps of
insertion.

The clock check also stopped on the TAP's new falling-edge registers,
whose clock pin sees ``tck`` through an inverter: it read their rising
edge from ``tck``'s rising edge, found none, and took ``---`` for a
number. It now reads such a pin from the clock's other edge.

Sign-off
--------

``make CHANGE=lp signoff-config`` on ``lp25b``, with the bench of commit
d48b348, before the three new tests, passed every own check:
the landing gate in func, shift and mbist (flow setup +6.57 ps, hold
+6.15 ps, router DRC 0), the clock check at three corners, the floorplan
and scan check (24 chains of 525 or 526, 34 lockup latches), scan shift
and capture, reset from X, both BIST runs on the final netlist, the views
with their model check, the pins against release 1.1's and the
sequential check. Sign-off then passed every check but the record, since
the recorded figures were release 2.4's::

  fail power_mw: 110.99, recorded as 113.99 (within 2.28)
  fail wire_length_um: 5.8202e+05, recorded as 6.2707e+05 (within 1.25e+04)

Run ``lp25r`` (``signoff run signoff/halley_lp.toml --record`` on the same
layout, with the bench's three new tests) gave ``SIGNOFF PASS halley_lp:
28 passed`` and wrote ``runs/signoff.csv``. Its worst setup path is a
north input::

  slack setup/func/SS 0.00623 ns (at least 0), slice_res_entry[175] to gen_slice[12].u_slice.r0_entry[7]$_DFF_P_/D
  clocks port_skew/func/SS/clk 0.022513 ns (at most 0.03125), gen_slice[12].u_slice.r0_entry[7]$_DFF_P_/CLK at 0.3122, mean 0.2897

Its port register's clock arrives 22.5 ps after the mean, which the
input path pays. The new path from ``in_*`` to the ready register is not
among the five worst setup paths of ``clk`` in sign-off's report, and its
own slack was not reported.

.. list-table:: Release 2.5 against release 2.4
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.4 (``lp24``)
     - Release 2.5 (``lp25r``, ``lp25b``)
   * - synthesized cells, placed cells
     - 41,410, 53,053
     - 41,501, 52,949
   * - cell area, routed utilization without spares
     - 8,950 um2, 63.90 %
     - 8,828 um2, 63.57 %
   * - global-route overflow at draw 3
     - 2 edges
     - 0
   * - wire length
     - 627,067 um
     - 582,023 um
   * - sign-off setup and hold
     - +14.90 and +4.56 ps
     - +6.23 and +6.15 ps
   * - own skew, insertion and clock-pin slew, slow corner
     - 52.9, 329.7 and 53.1 ps
     - 54.4, 336.1 and 52.2 ps
   * - port-register window, ``clk`` in func, slow corner
     - 20.5 ps
     - 22.5 ps
   * - ``power_mw`` at the peak workload, clock network
     - 113.99, 24.19 mW
     - 110.99, 21.87 mW (run ``pw25``)
   * - block's own cells in the idle window
     - 19.17 mW (``idle24``)
     - 16.79 mW (``idle25``)
   * - IR drop, VDD and VSS, bumps centred
     - 1.87 and 1.99 %
     - 1.63 and 1.87 %
   * - IR drop, worst bump alignment found
     - 2.47 and 2.28 % (``irb7``)
     - 2.22 and 2.14 % (``ir25``)
   * - lines, branches, mutants and control mutants caught
     - 100, 99.3, 96.7 and 95 %
     - 100, 99.3, 96.7 and 95 %

The IR drop at every bump alignment is recorded in the run record IR
drop at every bump alignment. Release 2.5 was laid out at placer draw 3
alone. Draws 1 and 2, the power check against sign-off's report and the
pricing of the levers were not run for it.

Release run
-----------

Run ``rel17``, ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of 3795c6a in an empty build folder, took 127 minutes. It rebuilt
releases 1.1, 1.2, 2.2, 2.3 and 2.5 at their released MD5s, ran every own
check, and gave ``SIGNOFF PASS`` at every level::

  SIGNOFF PASS halley: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS halley_stop: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS halley_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS halley_exit: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS halley_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  ir alignments: VDD  1.625 %, 1.627 %  2.219 % (15.53 mV) at 42, 25.4 (x 257.4, y 7.3 um, clkbuf_leaf_3__14020_, 10 bumps)  1.479 % at 30, 0
  ir alignments: VSS  1.888 %, 1.868 %  2.137 % (14.96 mV) at 28, 47.5 (x 67.7, y 25.4 um, gen_slice[3].u_slice.word[55]$_DFF_P_, 15 bumps)  1.618 % at 10, 30
  ir alignments: PASS

The test command passed on a clean clone of 3795c6a with an empty
``HOME`` in 29.0 minutes beside it (run ``ci15``).
