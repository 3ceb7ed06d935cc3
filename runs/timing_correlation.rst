Timing correlation with sign-off
================================

The speed grade (level ``halley_fast``) takes its last setup and hold
repair in the ECO stage, which times the routed layout in one session of
its own with modes func and shift and both corners loaded. Sign-off
extracts the layout afresh and times each mode and corner in a session of
its own. On release 2.1's final layout (run ``fast20``, final netlist MD5
``798904b5da8f2743f8fdc2548e113d1f``) the flow read the worst setup as
+11.81 ps and sign-off as +3.87 ps, both at the north inputs, and the ECO
therefore aimed at 12 ps of setup margin. The next release is a
metal-only ECO that cannot add cells for margin, so the flow must time as
sign-off does. Every run below timed that layout unless it says otherwise.

Sign-off's timing
-----------------

Run ``corr0`` ran sign-off's timing checks alone on that layout
(``signoff run signoff/halley_fast.toml -j 4 --only
corners,parasitics,slack``, 4 min 50 s). All three passed, with setup
+3.871 ps (func and mbist, SS) and hold +12.758 ps (every mode, FF). The
sign-off run that ``make CHANGE=fast timing-correlation`` starts gave the
same figures.

Sign-off writes the DEF to a database and extracts it once with
OpenROAD's extractor, from the platform's ``rcx_patterns.rules`` (model 0
through ``define_process_corner``) with the cut resistances set to 17.2
ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8 and V9,
the values that the flow sets too. The kit has one set of rules, so the
same SPEF serves SS, TT and FF without scaling. Each session reads that
corner's Liberty of the three threshold flavours (the sequential files as
a copy without the clock gates' ``when`` conditions), the SRAM views of
``build/kit`` at every corner, the database and the SPEF. It then sources
the mode's SDC with the clock tree marked as built, propagates every
clock, times on-chip variation with recovery, removal and clock-gating
checks, and reads the SPEF once more. Derates, drivers, loads and
uncertainty come from the SDC alone, as they do in the flow.

Method
------

``scripts/timing_correlation.tcl`` reads the final layout as
``flow/setup.tcl`` does and times it the flow's way, func with shift in
one session as the ECO does and mbist alone as the landing gate does. For
each mode, corner and side it lists the flow's 20 worst setup or 10 worst
hold endpoints and sign-off's, each with the other's slack, which it reads
from sign-off's timing facts (``sta.tsv`` of each session). It fails where
setup at the slow corner or hold at the fast corner differs by more than
1 ps at a listed endpoint. Mode shift's setup is listed only, for the
reason given under Remaining differences. ``make CHANGE=fast
timing-correlation`` runs sign-off's timing and then the script, and
leaves the lists in ``build/halley_fast/correlation``. The flow has no
typical corner, so sign-off's TT figures are not compared.

Causes
------

The difference has two causes, and each alone leaves several picoseconds.

The router's extractor reads the same rules and cut resistances
differently. It gives 106.11 pF of signal wire capacitance where sign-off
gives 97.12 pF (9.2% more, 9.8% at the median net) and 1.8% less
resistance. Its options (``-coupling_threshold 0.1``, ``-max_res 50``,
``-cc_model 10 -context_depth 5``, ``define_process_corner``, ``-engine
legacy``) gave the same SPEF, and its older extraction versions about
6.7% more capacitance. Per path the difference goes both ways. With the
constraints read after the wires, the north inputs read from 3.7 ps worse
to 7.4 ps better than sign-off (run ``corr3``), and before the fix a
pointer path read 3.9 ps worse (``gen_slice[6].u_slice.r3_action[17]``,
flow +12.42 ps, sign-off +16.31 ps).

The port budgets count from the register nearest the mean clock arrival,
which the SDC names when it is read. The flow read the constraints before
any wire was loaded, so it named ``gen_slice[12].u_slice.r3_thread``,
where sign-off names ``gen_slice[13].u_slice.r2_table[3]`` (311.9 ps late
arrival at SS). On sign-off's own wires the flow's register is reached
5.2 ps earlier, and every north input read 5.15 to 5.32 ps better for it
(run ``corr2``).

Runs ``corr2`` to ``corr5`` changed one thing at a time in a working copy
of ``flow/setup.tcl``. Figures are the flow's worst slack and the largest
difference to sign-off over the listed endpoints (ps).

.. list-table:: One cause at a time
   :header-rows: 1
   :widths: 10 42 12 12 12 12

   * - Run
     - Flow
     - Setup, slow
     - Largest difference
     - Hold, fast
     - Largest difference
   * - ``corr1``
     - as release 2.1 was built, without the setting below
     - +11.81
     - +13.45
     - +12.35
     - -3.49
   * - ``corr2``
     - sign-off's SPEF in place of the flow's extraction
     - +9.17
     - +5.32
     - +12.38
     - -2.49
   * - ``corr3``
     - constraints read after the flow's own extraction
     - +5.76
     - +7.40
     - +13.03
     - +1.37
   * - ``corr4``
     - both
     - +4.48
     - +0.62
     - +12.74
     - +0.02
   * - ``corr5``
     - both, one corner a session
     - +4.17
     - +0.31
     - +12.74
     - +0.02
   * - ``corr6``
     - ``FLOW_SIGNOFF_TIMING=1`` (commit a406103)
     - +4.48
     - +0.62
     - +12.74
     - +0.02
   * - ``corr0``
     - sign-off
     - +3.87
     - 
     - +12.76
     - 

Derates, drivers, loads, the Liberty and SRAM views and the session with
two modes and two corners are not causes, since ``corr4`` matches without
changing any of them. Mode mbist, timed alone, gave the same figures as
func at every listed endpoint, before and after the fix.

Fix
---

``FLOW_SIGNOFF_TIMING=1``, which only the speed grade's block sets
(``TIMING_SETTINGS``), is passed to the ECO stage, the landing gate, the
timing reports, the timing study and the correlation. With it
``load_extraction`` writes a DEF of the layout and runs OpenROAD's
extractor on it (``flow/extract.tcl``), whose SPEF of the final layout
equals sign-off's but for the header. A routed layout behind a built tree
is extracted before its constraints are read, and the SPEF is read again
after them. An extraction takes about 25 s, and the ECO stage took 148 s
on 4 threads against 46 s. Releases 1.1 and 1.2 never set it. Without the
setting the speed grade's ECO stage on 4 threads gave the same netlist
and DEF with the scripts of commit 60c6262 and with these (netlist MD5
``3746abc4b70c21484f8e30566fc96f67``, that of run ``fast20``'s ECO).

Run ``corr1`` is ``make CHANGE=fast timing-correlation TIMING_SETTINGS=``,
which failed as it should (exit 2), and run ``corr6`` is ``make CHANGE=fast
timing-correlation``, which passed (the first two lines are ``corr1``'s):

.. code-block:: text

   correlation: setup func  slow worst   11.81 ps, sign-off    3.87 ps, 24 endpoints differ by at most +13.45 ps, BEYOND 1.0 ps
   correlation: hold  func  fast worst   12.35 ps, sign-off   12.76 ps, 15 endpoints differ by at most -3.49 ps, BEYOND 1.0 ps

   correlation: setup func  slow worst    4.48 ps, sign-off    3.87 ps, 20 endpoints differ by at most +0.62 ps, within 1.0 ps
   correlation: hold  func  fast worst   12.74 ps, sign-off   12.76 ps, 10 endpoints differ by at most +0.02 ps, within 1.0 ps

In the tables, Before is run ``corr1``, After run ``corr6`` and Sign-off
run ``corr0``. Mode mbist's tables are the same.

.. list-table:: Setup at the slow corner, mode func, sign-off's 20 worst endpoints (ps)
   :header-rows: 1
   :widths: 6 40 22 10 10 12

   * - Rank
     - Endpoint
     - From
     - Before
     - After
     - Sign-off
   * - 1
     - ``gen_slice[11].u_slice.r0_valid$_DFF_P_/D``
     - ``slice_res_valid[11]``
     - +14.34
     - +4.49
     - +3.87
   * - 2
     - ``gen_slice[4].u_slice.r0_entry[3]$_DFF_P_/D``
     - ``slice_res_entry[59]``
     - +12.09
     - +4.48
     - +4.02
   * - 3
     - ``gen_slice[1].u_slice.r0_valid$_DFF_P_/D``
     - ``slice_res_valid[1]``
     - +17.54
     - +4.64
     - +4.09
   * - 4
     - ``gen_slice[19].u_slice.r0_entry[5]$_DFF_P_/D``
     - ``slice_res_entry[271]``
     - +15.13
     - +5.48
     - +4.85
   * - 5
     - ``gen_slice[4].u_slice.r0_entry[12]$_DFF_P_/D``
     - ``slice_res_entry[68]``
     - +13.49
     - +6.44
     - +5.90
   * - 6
     - ``gen_slice[3].u_slice.r0_entry[1]$_DFF_P_/D``
     - ``slice_res_entry[43]``
     - +14.91
     - +6.74
     - +6.15
   * - 7
     - ``gen_slice[3].u_slice.r0_entry[0]$_DFF_P_/D``
     - ``slice_res_entry[42]``
     - +13.13
     - +6.74
     - +6.16
   * - 8
     - ``gen_slice[1].u_slice.r0_action[4]$_DFF_P_/D``
     - ``slice_res_action[11]``
     - +12.16
     - +7.13
     - +6.59
   * - 9
     - ``gen_slice[0].u_slice.r0_action[2]$_DFF_P_/D``
     - ``slice_res_action[2]``
     - +11.81
     - +7.52
     - +6.98
   * - 10
     - ``gen_slice[3].u_slice.r0_action[5]$_DFF_P_/D``
     - ``slice_res_action[26]``
     - +13.37
     - +8.41
     - +7.86
   * - 11
     - ``gen_slice[3].u_slice.r0_action[0]$_DFF_P_/D``
     - ``slice_res_action[21]``
     - +13.00
     - +8.46
     - +7.91
   * - 12
     - ``gen_slice[3].u_slice.r0_action[4]$_DFF_P_/D``
     - ``slice_res_action[25]``
     - +13.57
     - +8.79
     - +8.24
   * - 13
     - ``gen_slice[3].u_slice.r0_valid$_DFF_P_/D``
     - ``slice_res_valid[3]``
     - +12.93
     - +8.84
     - +8.33
   * - 14
     - ``gen_slice[2].u_slice.r0_action[4]$_DFF_P_/D``
     - ``slice_res_action[18]``
     - +13.85
     - +9.01
     - +8.46
   * - 15
     - ``gen_slice[7].u_slice.r0_entry[7]$_DFF_P_/D``
     - ``slice_res_entry[105]``
     - +15.12
     - +8.98
     - +8.48
   * - 16
     - ``gen_slice[1].u_slice.r0_entry[2]$_DFF_P_/D``
     - ``slice_res_entry[16]``
     - +14.02
     - +9.11
     - +8.56
   * - 17
     - ``gen_slice[2].u_slice.r0_action[5]$_DFF_P_/D``
     - ``slice_res_action[19]``
     - +13.81
     - +9.13
     - +8.58
   * - 18
     - ``gen_slice[3].u_slice.r0_action[6]$_DFF_P_/D``
     - ``slice_res_action[27]``
     - +14.05
     - +9.27
     - +8.72
   * - 19
     - ``gen_slice[2].u_slice.r0_action[0]$_DFF_P_/D``
     - ``slice_res_action[14]``
     - +14.44
     - +9.55
     - +9.00
   * - 20
     - ``gen_slice[1].u_slice.r0_entry[1]$_DFF_P_/D``
     - ``slice_res_entry[15]``
     - +14.63
     - +9.66
     - +9.11

.. list-table:: Hold at the fast corner, mode func, sign-off's 10 worst endpoints (ps)
   :header-rows: 1
   :widths: 6 40 22 10 10 12

   * - Rank
     - Endpoint
     - From
     - Before
     - After
     - Sign-off
   * - 1
     - ``gen_slice[3].u_slice.expect_table[5]$_DFF_P_/SI``
     - ``u_front_egr.gen_slot[0].table_q[1]$_DFF_P_/QN``
     - +14.13
     - +12.74
     - +12.76
   * - 2
     - ``gen_slice[13].u_slice.r5_action[5]$_SDFF_PP0_/SI``
     - ``gen_slice[12].u_slice.r4_action[11]$_DFF_P_/QN``
     - +13.03
     - +12.82
     - +12.80
   * - 3
     - ``u_front_ing.gen_slot[4].table_q[47]$_DFF_P_/SI``
     - ``u_front_ing.gen_slot[5].table_q[47]$_DFF_P_/QN``
     - +13.87
     - +12.98
     - +12.98
   * - 4
     - ``gen_slice[9].u_slice.r5_action[5]$_SDFF_PP0_/SI``
     - ``gen_slice[9].u_slice.r1_entry[12]$_DFF_P_/QN``
     - +13.58
     - +13.18
     - +13.17
   * - 5
     - ``gen_slice[1].u_slice.r5_instr[3]$_SDFF_PP0_/SI``
     - ``gen_slice[1].u_slice.r5_stats[12]$_SDFF_PP0_/QN``
     - +13.78
     - +13.30
     - +13.28
   * - 6
     - ``gen_slice[1].u_slice.r3_stats[13]$_DFF_P_/SI``
     - ``gen_slice[0].u_slice.word[34]$_DFF_P_/QN``
     - +13.19
     - +13.31
     - +13.32
   * - 7
     - ``gen_slice[7].u_slice.r2_entry[3]$_DFF_P_/SI``
     - ``gen_slice[7].u_slice.r3_meter[10]$_DFF_P_/QN``
     - +13.97
     - +13.44
     - +13.46
   * - 8
     - ``gen_slice[4].u_slice.r5_meter[4]$_SDFF_PP0_/SI``
     - ``gen_slice[7].u_slice.r1_entry[12]$_DFF_P_/QN``
     - +14.28
     - +13.56
     - +13.56
   * - 9
     - ``gen_slice[4].u_slice.expect_thread[0]$_DFF_P_/SI``
     - ``u_front_ing.gen_slot[0].table_q[19]$_DFF_P_/QN``
     - +13.76
     - +13.57
     - +13.56
   * - 10
     - ``gen_slice[19].u_slice.r5_meter[11]$_SDFF_PP0_/SI``
     - ``gen_slice[19].u_slice.r4_stats[1]$_DFF_P_/QN``
     - +13.96
     - +13.61
     - +13.61

Remaining differences
---------------------

At the north inputs the flow still reads setup 0.46 to 0.62 ps better. It
names the budgets' register over both corners of one session
(``u_front_ing.gen_slot[2].table_q[38]``, 311.3 ps at the slow corner),
where sign-off names one at each corner alone. Timed one corner a session
the flow still read 0.14 to 0.31 ps better (``corr5``), which was not
traced further.

Output ports read 10 to 24 ps worse in the flow at both corners. The
router's timer takes the reference register's clock early and with
reconvergence credit, and sign-off's late and without it. At FF sign-off's
required time at ``slice_req_table[65]`` matches the late arrival at its
reference register within 0.05 ps (213.78 ps in the flow on sign-off's
SPEF), and the flow took the early arrival (186.2 ps) with 9.5 ps of
credit.

In mode shift the paths from ``tdi`` into the TAP data registers, which
run on ``clk``, end at the ``set_max_delay -ignore_clock_latency`` bound.
The router's timer leaves the reference register's latency out of their
input delay and reads them about 300 ps better. Paths through the lockup
latches read 1.5 to 12 ps worse in the flow, which was not traced.

.. list-table:: Remaining differences after the fix (ps)
   :header-rows: 1
   :widths: 22 34 11 11 11

   * - Mode, corner, check
     - Endpoint
     - Before
     - After
     - Sign-off
   * - func, fast, setup
     - ``slice_req_table[65]``
     - +125.74
     - +133.32
     - +146.18
   * - func, slow, setup
     - ``slice_req_thread[7]``
     - +35.12
     - +53.82
     - +66.83
   * - func, fast, hold
     - ``out_ing_tag[13]``
     - +23.76
     - +28.09
     - +38.59
   * - shift, slow, setup
     - ``u_tap.status_shift[198]$_DFFE_PP_/D`` from ``tdi``
     - +764.15
     - +774.06
     - +472.29
   * - shift, slow, setup
     - ``scan_lockup_5_271/D``
     - +2321.87
     - +2321.32
     - +2333.31
   * - shift, slow, setup
     - ``u_config.readback[53]$_DFF_P_/SI`` from ``scan_lockup_11_270``
     - +2296.90
     - +2299.90
     - +2302.00

Before, the output figures are those of the timing study's north and
south output groups, which run ``fast20``'s build made of the same layout
with the same flow.

A second layout
---------------

Run ``corr7`` ran the speed grade's ECO stage of commit 08f9ff4 with the
setting, on 4 threads from run ``fast20``'s routed layout, and then its
final stage. The ECO
read setup +12.27 ps and hold +12.82 ps after each of its two rounds, and
its netlist is not release 2.1's. Sign-off's timing of that layout (run
``corr8``) gave setup +11.57 ps and hold +12.80 ps, and the correlation
on it differed by at most +0.74 ps (setup, slow) and +0.02 ps (hold,
fast). The ECO's 12 ps of setup margin now reaches sign-off nearly whole.

Margins for the last repair
---------------------------

The last repair should aim at 1 ps of setup margin and 0.5 ps of hold
margin. The flow read setup up to 0.74 ps better than sign-off over the
two layouts, all of it at input ports, and hold within 0.02 ps at
registers. Input ports count from the budgets' register, which the flow
places up to 0.24 ps later than sign-off at the fast corner, so their hold
can read that much better. Output ports read worse in the flow and need no
margin. The ``tdi`` paths of mode shift read 302 ps better and must be
judged by sign-off, where they keep 472 ps. ``flow/eco_fast.tcl`` takes
these margins from release 2.2 on, in place of 12 ps of setup and 5 ps of
hold margin.

On release 2.2
--------------

Release 2.2 was laid out with the setting and these margins (run
``fast22``). On its final layout ``make CHANGE=fast timing-correlation``
(run ``corr22``) passed: the flow read the 20 worst setup endpoints, all
north and action inputs of the slices, 0.65 to 0.80 ps worse than
sign-off (+4.87 against +5.58 ps at the worst), and the 10 worst hold
endpoints at the fast corner within 0.02 ps. Mode shift's setup was again
listed only, for the reason given under Remaining differences.

Not run
-------

Releases 1.1 and 1.2 were not rebuilt, because their layout stages run on
8 threads and this work was held to 4. The setting is absent from their
make commands, and the ECO stage comparison above shows the scripts
unchanged without it. The speed grade was not rebuilt end to end. Its
ECO now repairs on sign-off's figures, so its final netlist will differ
from release 2.1's and the check against ``FINAL_MD5`` will fail until a
new release replaces it. The hand-off views, the clock check and the route
stage's log still read the router's extraction.
