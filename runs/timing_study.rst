Speed grade timing study
========================

The 1.6 GHz speed grade (level ``halley_fast``) runs release 1.2's
function on a 625 ps clock in modes func and mbist, against 680 ps in
release 1.2. The port budgets (west 270, north 340, south 300 ps), the
clock uncertainties and the shift mode stay as they are. The speed grade
must keep release 1.2's cycle behaviour exactly, so no pipeline stage can
be added, and every path that misses 625 ps must be closed by layout or by
a change of the logic inside its own stage. This study timed release
1.2's final layout at 625 ps to tell the two apart. No layout or RTL change
was made.

Release 1.2's layout is the final DEF of a clean build of release 1.2,
whose final netlist has the released MD5
``b64b74c239c3169d41276f2f93c6a412``. At 625 ps it misses setup by 38.87 ps at
223 endpoints in func and 208 in mbist, and it meets hold at the fast
corner. Two paths need RTL changes, the pointer adders between R2 and R3
and the configuration read-back. The other misses look within reach of
layout.

Method
------

``scripts/timing_study.tcl`` sources the flow's setup script, extracts the
routed wires as the stage reports do and times the one mode that
``FLOW_SDC`` names. It checks setup at the slow corner and hold at the fast
corner. Each group is a path group built from queries of register, port,
macro and clock names. Every pattern must match something and every group
must have timed paths, otherwise the script stops with exit 1. A path that
falls in two groups also stops it, so every path counts in one group only.
The script prints one line per group with the prefix ``study:``. In
``FLOW_REPORTS`` it writes the worst path of each group in full and every
failing endpoint (``study_MODE_setup.txt`` and ``study_MODE_hold.txt``).

.. list-table:: Groups
   :header-rows: 1
   :widths: 14 43 43

   * - Group
     - Paths from
     - Paths to
   * - pointer
     - ``word`` and ``r2_entry`` of every slice
     - ``r3_action``, ``r3_stats`` and ``r3_meter`` of every slice
   * - arbiter
     - ``u_arbiter.ing_priority`` and ``head_valid_q``, ``head_mask_q`` and
       ``gen_packet.head_q`` of the fronts, which feed the grants
     - anywhere
   * - north_in
     - ``slice_res_*``
     - anywhere
   * - north_out
     - anywhere
     - ``slice_req_*``
   * - west_in
     - input ports ``in_*``
     - anywhere
   * - west_out
     - anywhere
     - ``in_ing_ready``, ``in_egr_ready``
   * - south_in
     - ``out_ing_credit``, ``out_egr_credit``
     - anywhere
   * - south_out
     - anywhere
     - output ports ``out_*``
   * - sram_in
     - anywhere
     - pins of the 22 macros
   * - sram_out
     - the 22 macros
     - anywhere
   * - bist
     - registers of ``u_mbist_ctrl``, ``u_bist_start_sync`` and the
       collars
     - the same registers
   * - tap
     - launches by ``tck``
     - captures by ``tck``, and the ``u_tap`` registers
   * - other
     - every path in no group above (among them the resolution, the
       fronts, the configuration, scan ports, clock-gate enables and
       resets)
     -
   * - all
     - every path
     -

Runs
----

Each run took about 10 s on 4 threads. The runs used the working copy
over commit b177cca, in which ``flow/setup.tcl`` and the four constraint
files equal those of commit 5d94083. ``$REL`` is release 1.2's build
folder and ``$STUDY`` a scratch folder. ``$STUDY/constraints`` is a copy
of ``constraints/`` in which ``set clk_period 625`` replaces the period
of ``func.sdc`` and ``mbist.sdc``, the same copy that the build makes for
the speed grade. ``$PNR`` is the place-and-route command of
``tools/tools.mk`` with 4 threads, and ``FLOW_HOME`` is as the Makefile
exports it. Run ``study1`` was::

  FLOW_IN=$REL/final/halley.def FLOW_SDC=$STUDY/constraints/func.sdc \
  FLOW_MODE_REPORT=1 FLOW_CLOCK_TREE_BUILT=1 FLOW_REPORTS=$STUDY/study1 \
  FLOW_FLAVOURS="L R SL" $PNR scripts/timing_study.tcl

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Changes from ``study1``
     - Result
   * - ``study1``
     -
     - func at 625 ps, exit 0
   * - ``study2``
     - ``FLOW_SDC=$STUDY/constraints/mbist.sdc``
     - mbist at 625 ps, exit 0
   * - ``study3``
     - ``FLOW_SDC`` names an unchanged copy of ``constraints/func.sdc``
     - func at 680 ps, exit 0
   * - ``study4``
     - a copy of the script in which the pattern ``$slice.r3_action*``
       reads ``$slice.r3_pointer*``
     - exit 1, ``study: get_cells gen_slice*.u_slice.r3_pointer* matches
       nothing``
   * - ``study5``
     - ``FLOW_IN`` names a missing file
     - exit 1, ``study: FLOW_IN ... cannot be read``
   * - ``study6``
     - ``report_checks`` on the setup script and ``study1``'s SPEF, for
       the paths named below
     - exit 0

Results
-------

Setup is at the slow corner and hold at the fast corner. Slack is in ps.
Hold does not depend on the period, so ``study1`` to ``study3`` read the
same hold figures, and func and mbist differ only in ``sram_in``.

.. list-table:: Worst slack and failing endpoints by group
   :header-rows: 1
   :widths: 14 14 14 8 14 8 14 14

   * - Group
     - Setup, func, 680 ps (``study3``)
     - Setup, func, 625 ps (``study1``)
     - Failing
     - Setup, mbist, 625 ps (``study2``)
     - Failing
     - Hold, every run
     - Failing
   * - pointer
     - +16.13
     - -38.87
     - 129
     - -38.87
     - 129
     - +13.46
     - 0
   * - arbiter
     - +65.90
     - +10.90
     - 0
     - +10.90
     - 0
     - +17.00
     - 0
   * - north_in
     - +27.07
     - -27.93
     - 63
     - -27.93
     - 63
     - +13.65
     - 0
   * - north_out
     - +72.38
     - +17.38
     - 0
     - +17.38
     - 0
     - +48.94
     - 0
   * - west_in
     - +103.24
     - +48.24
     - 0
     - +48.24
     - 0
     - +18.02
     - 0
   * - west_out
     - +90.25
     - +35.25
     - 0
     - +35.25
     - 0
     - +77.78
     - 0
   * - south_in
     - +78.25
     - +23.25
     - 0
     - +23.25
     - 0
     - +26.43
     - 0
   * - south_out
     - +46.47
     - -8.53
     - 1
     - -8.53
     - 1
     - +33.31
     - 0
   * - sram_in
     - +28.51
     - -26.49
     - 15
     - +7.26
     - 0
     - +15.97
     - 0
   * - sram_out
     - +69.60
     - +14.60
     - 0
     - +14.60
     - 0
     - +163.32
     - 0
   * - bist
     - +48.44
     - -6.56
     - 1
     - -6.56
     - 1
     - +14.79
     - 0
   * - tap
     - +308.77
     - +253.77
     - 0
     - +253.77
     - 0
     - +14.59
     - 0
   * - other
     - +19.08
     - -35.92
     - 14
     - -35.92
     - 14
     - +12.50
     - 0
   * - all
     - +16.13
     - -38.87
     - 223
     - -38.87
     - 208
     - +12.50
     - 0

.. list-table:: Worst setup path of each group at 625 ps, func (``study1``)
   :header-rows: 1
   :widths: 14 40 46

   * - Group
     - Path
     - Where the time goes
   * - pointer
     - slice 17, ``word[32]`` to ``r3_action[18]``
     - 66 ps clock to QN, 125 ps in the offset shifter (5 cells) and
       395 ps in the carry chain (16 FA and MAJ cells), all SLVT, with
       3 ps of wire. The launch clock is on the word's gated branch, 39 ps
       after the capture clock, of which 28 ps come back as reconvergence.
   * - arbiter
     - ``u_front_ing.head_mask_q[0]`` to ``u_front_egr.head_mask_q[16]``
     - 7 cells, 401 ps, and 35 ps of wire
   * - north_in
     - ``slice_res_entry[78]`` to slice 5, ``r0_entry[8]``
     - input buffer, rebuffer and a hold buffer, 195 ps, on a flop 135 um
       from its pin. Its clock arrives 37 ps before the mean arrival from
       which the input budget counts.
   * - north_out
     - slice 9, ``req_valid_q`` to ``slice_req_valid[9]``
     - 2 cells, 104 ps
   * - west_in
     - ``in_ing_tag[1]`` to ``u_front_ing.f0_tag[1]``
     - 5 cells, 210 ps, of which 80 ps are two hold buffers
   * - west_out
     - ``u_front_ing.ready_q`` to ``in_ing_ready``
     - 3 cells, 120 ps
   * - south_in
     - ``out_ing_credit`` to ``u_front_ing.credit_pin``
     - 3 cells, 197 ps, of which 74 ps are a hold buffer
   * - south_out
     - ``u_resolve_ing.out_tag_q[3]`` to ``out_ing_tag[3]``
     - two rebuffers, 130 ps, and 51 ps of wire
   * - sram_in
     - ``u_mbist_ctrl.select_out`` to slice 15, ``addr_in[1]``
     - 271 ps in the select's fan-out tree of 9 buffers and inverters (one
       of them a hold buffer), the address multiplexer (OA332, 56 ps), 143 ps in four hold buffers
       behind it and 46 ps in the pin's inverter. In mbist the select is
       held, and the worst is a collar's ``issue_invert`` to
       ``wd_in[14]`` at +7.26 ps.
   * - sram_out
     - slice 14, ``rd_out[24]`` to the collar's ``group_error[3]``
     - 7 cells, 262 ps
   * - bist
     - slice 1, the collar's ``read_background[0]`` to ``group_error[1]``
     - pattern decode and compare, 11 cells, 487 ps, largest an RVT
       AO332x1 of 88 ps
   * - tap
     - ``u_front_ing.u_table_collar.fail_seen`` to
       ``u_tap.status_shift[1]``
     - a crossing bounded to one ``clk`` period, 3 cells
   * - other
     - ``u_config.index_q[3]`` to ``u_config.register_value_q[3]``
     - 18 SLVT cells, 524 ps, in the index decode and the read-back
       selection over the 40 map registers

The worst hold path of every register group is a scan hop from QN to
SI without cells, and the block's worst is +12.50 ps in slice 3, from
``r4_instr[6]`` to ``r5_action[14]``. In the port and macro groups the
worst hold paths pass four cells at most.

Layout or RTL
-------------

.. list-table:: Failing endpoints at 625 ps
   :header-rows: 1
   :widths: 22 14 10 14 40

   * - Endpoints
     - Group
     - Failing
     - Worst setup
     - Closure
   * - ``r3_action``, ``r3_stats``, ``r3_meter``
     - pointer
     - 129
     - -38.87
     - RTL
   * - ``u_config.register_value_q``
     - other
     - 4
     - -35.92
     - RTL
   * - ``u_front_egr.ready_q``
     - other
     - 1
     - -34.29
     - layout, with RTL as the fallback
   * - ``r0_action``, ``r0_entry``, ``r0_hit``, ``r0_valid``
     - north_in
     - 63
     - -27.93
     - layout
   * - action macro ``addr_in`` (func only)
     - sram_in
     - 15
     - -26.49
     - layout, or RTL for margin
   * - ``head_mask_q`` of both fronts
     - other
     - 6
     - -15.51
     - layout
   * - ``out_ing_tag[3]``
     - south_out
     - 1
     - -8.53
     - layout
   * - a collar's ``group_error[1]``
     - bist
     - 1
     - -6.56
     - layout
   * - ``r4_candidate``, ``out_next_table_q``
     - other
     - 3
     - -2.91
     - layout

The pointer adders need RTL. Their worst path is already SLVT, has no wire
to speak of and loses only 11 ps to skew, and 63 of the 129 endpoints
miss by more than 20 ps. Either of two changes inside the pipeline gives
more than the 39 ps needed. A carry-select upper half for the three sums
(``action_sum``, ``stats_sum``, ``meter_sum``) halves the 16-stage carry
chain. Moving the offset shift ahead of R2, so that R2 holds the shifted
offsets in place of ``r2_entry``, takes the 125 ps shifter off the path.
The shift amounts come from the action RAM, whose read path to ``word``
has +253.29 ps at 625 ps (``study6``), and R3 still sees the same sums in
the same cycle. That costs 36 flops a slice.

The configuration read-back (``register_value``) is an SLVT priority
chain of 18 cells, because every map register is selected by a separate
``if``. A one-hot AND-OR selection shortens it without changing a cycle,
and a decoded copy of ``index_q``, loaded in the same cycle as
``index_q``, takes the decode off the path as well. The AND-OR form equals the present code only if ``target_ing_map`` and
``target_egr_map`` are never both set, which the equivalence check must
confirm.

The north inputs can be closed in layout, because their paths carry hold
buffers that the fast corner does not need. The failing inputs keep at
least 36.5 ps of hold slack at the fast corner. In ``study6``, the path
from ``slice_res_action[16]`` to ``r0_action[2]`` of slice 2 misses setup by
19.16 ps through five hold buffers of 196 ps at the slow corner (79 ps at
the fast corner) and has 46.76 ps of hold slack. One BUFx4 of 41 ps (17 ps
at the fast corner) taken out of that path closes it. The worst input,
to ``r0_entry[8]`` of slice 5, carries one hold buffer of 72 ps.

The egress ``ready_q`` path starts at an RVT SDFHx1 with 100 ps from
clock to QN and runs through a NOR2 of 60 ps and a 7-bit credit sum in LVT
full adders (``study6``). Sizing and SLVT there can plausibly give the
34 ps. If they do not, ``credit_ok`` can be computed for both values of ``accepted`` and
chosen late.

In func the ``sram_in`` misses all start at the BIST select register
``select_out``, which reaches every action macro's address multiplexer
and goes through hold buffers that serve the multiplexer's short inputs.
The failing endpoints keep 25.9 ps of hold slack. A rebuilt select tree,
with the hold buffers moved onto the short branches, can plausibly close
the 26.49 ps. A copy of the select register for each slice cuts the
tree and leaves margin, and mode mbist's case analysis on ``select_out``
must then name every copy. The remaining misses are 11 endpoints of 16 ps or
less with hold slack left over, which sizing or placement can close.

Cross-check at 680 ps
---------------------

At 680 ps (``study3``) the worst setup path is the one that sign-off
reported for release 1.2 (slice 17, ``word[32]`` to ``r3_action[18]``), at
+16.13 ps against sign-off's +20.75 ps (run ``rel8``), 4.62 ps lower. The
ECO stage's own report, which extracts the same way, read +16.1 ps
(Stop-flag ECO (release 1.2), section Timing). Hold reads +12.50 ps
against sign-off's +11.75 ps, 0.75 ps higher. The deficits above may
therefore be about 5 ps smaller under sign-off's extraction.

Not checked
-----------

Mode shift, the typical corner, hold at the slow corner and setup at the
fast corner were not timed, and sign-off did not run on this layout at
625 ps. Whether the 4.62 ps offset from sign-off holds for every group
was not checked. No layout or RTL change was tried, so the savings above
are estimates from the cell delays in the path reports. Synthesis at
625 ps, which might choose a faster adder by itself, was not tried. The
hold-buffer count in the path lines relies on the repair's ``holdN`` names.

Outcome
-------

``make CHANGE=fast timing-study`` runs the same script on release 1.2's
final layout (``STUDY_DEF`` names another) and gave the figures of
``study1`` and ``study2`` again. Synthesis for 625 ps, which this study
left out, maps the pointer adders faster, and the speed grade's own layout
meets every group at 625 ps (+7.12 ps worst, at a north input, run
``fast1``). The changes of the logic proposed above were therefore not
made (Speed grade at 1.6 GHz, sections Synthesis and placement and RTL
freeze).
