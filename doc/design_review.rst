Design review
=============

The plan was read against the requirements with concrete cases worked
through it. Each fault below was shown with a failing case, and the plan
was changed as the table says. A second reading of the plan gave the cases
S1 to S5, and the reading of the stop-flag change (release 1.2) the cases
L1 to L4. L5 and L6 were met while the change's ECO stage was built. The
reading of the 1.6 GHz speed grade (release 2.0) gave the cases D1 to D5,
that of the spare cells and the metal-only exit change (releases 2.2
and 2.3) the cases E1 to E5, and that of the power recovery (release 2.4)
the cases P1 to P5.
The last column names the bench run (``+test=NAME``) or the flow run that
covers the case, and says where the cover is still missing.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - 
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Piece writes load staging, a slice write follows, and the next
       word's pieces replace staging before the slice write reaches its
       SRAM about 10 cycles later.
     - high
     - Configuration packets are serialized: ``in_ing_ready`` stays low
       from acceptance until the reply has left.
     - ``config``: back-to-back writes and reads of every memory kind, and
       no second packet accepted while one is in flight
   * - R2
     - A map write takes effect after contexts behind it have formed their
       masks, and an egress context formed before the write would be
       resolved with the new table order.
     - high
     - The map is written at the request-mask stage, and each requested
       slice carries its table number to resolution.
     - ``map``: same-thread contexts right after the write, egress
       contexts across it under conflict
   * - R3
     - An egress context held by an arbitration loss reads the egress
       table in the cycle that a configuration access was given.
     - medium
     - The packet lowers ``in_egr_ready`` and waits until no egress context
       is between the input register and the table word register.
     - ``config``: egress table accesses while egress runs at full rate
       and loses arbitration
   * - R4
     - Full-width bases and the next-table ID need 66 bits before any
       shift field.
     - medium
     - A 64-bit layout with aligned bases (units of 16, 16 and 4) and 3, 2
       and 2 bit shifts.
     - ``config``: pointers at the largest bases and shifts, with
       truncation
   * - R5
     - The kit's SRAM models OR a write into the old word and drive X
       after a cycle without a read, so March C- fails at address 0.
     - medium
     - Every simulation uses the project's own models, and the RTL
       captures read data in the cycle after the read.
     - ``bist`` and ``bist_faults`` on the RTL, and on the final netlist
       (``make bist-netlist``); ``config``: rewrite to fewer ones
   * - R6
     - ``rst_n`` falls just after an edge with ``ready`` high and a
       context is lost; the BIST run bit powers up at 1 with ``tck``
       stopped and the links stay not ready.
     - high
     - The reset synchronizer asserts at once and gates both ``ready``;
       the run bit has an asynchronous clear from ``trst_n`` and is
       cleared in Test-Logic-Reset.
     - ``reset``: every phase of a transfer on both links; ``trst``:
       power-up with ``tck`` stopped
   * - R7
     - TAP data-register flops on ``tck`` sit on scan chains that shift at
       200 MHz on ``clk``.
     - high
     - In ``test_mode`` a clock mux clocks the TAP data registers from
       ``clk``, with lockup latches at the branch crossings.
     - scan shift simulation through all 24 chains on the final netlist
       (``make scan-sim``); mode ``shift`` closed in sign-off run
       ``full3``
   * - R8
     - Columns with outside halos take 284 um in a 265 um core.
     - medium
     - A 30.72 um pitch with the halos inside the strips, and table SRAMs
       mirrored about a shared channel.
     - floorplan check in CI on the placed design, with the column
       layout for 20 slices in mirrored pairs
   * - R9
     - Sign-off adds the macro figure to the Liberty's own 4.1 mW, so the
       macros count 108 mW in place of 34.4; the bump model halved each
       rail's bumps.
     - high
     - Power and IR read a build-time copy of the macro Liberty without
       power groups; each rail's bumps on a 50 um grid as 16 um pads.
     - sign-off's power and ir with the workload's activity, 1.55 % in
       pass 1 and 1.83 % in run ``full3``
   * - R10
     - An own trunk with listed clock nets leaves gated branches
       unbalanced (84 ps of skew with 72 gates).
     - medium
     - Clock gates at one depth below the tree's taps, every gated net
       listed, 15 ps across the taps and 45 ps below.
     - ``make check-clock`` tap by tap at three corners in every mode:
       tap outputs within 7.4 ps, skew 55.0 ps, insertion 336.0 ps
       in run ``freeze5``
   * - S1
     - Without back-pressure on the outputs, a stage that issues two
       contexts a cycle into a stage that takes one under conflict
       overflows any buffer between them.
     - high
     - A credit input per thread on the south edge; a transfer on the
       input link needs a credit.
     - ``random``: credits withheld at random; ``reset``: credits after
       reset
   * - S2
     - A configuration packet has no field that names a stage, so all 80
       identical blocks execute it, and a reply is decoded again by the
       next stage.
     - high
     - Hop count in ``next_table[7:3]``: executed at 0, otherwise
       decremented; executed packets leave with opcode 0 and pass
       unchanged.
     - ``config``: forwarded, executed and completed packets
   * - S3
     - The asynchronously asserted reset reaches thousands of synchronous
       resets untimed, so a write enable and its address can leave reset
       on different edges and an SRAM word is written.
     - high
     - The asynchronous output only gates ``ready``; two more flops give
       the core reset, which asserts on a clock edge and is timed as an
       ordinary path.
     - ``reset``; the reset net is timed in every mode
   * - S4
     - Capture between the core tree and the TAP data-register branch is
       timed in no mode: ``func`` and ``mbist`` treat it as asynchronous
       and ``shift`` disables the D path.
     - medium
     - Mode ``shift`` holds ``test_mode`` at 1 and leaves ``scan_en``
       free, so shift and capture paths between the branches are both
       timed on ``clk``.
     - sign-off mode ``shift``, +407 ps setup and +11.9 ps hold in run
       ``full3``
   * - S5
     - A two-flop synchronizer on the release of ``trst_n`` hides the
       first two ``tck`` edges, so the TAP ends in Run-Test/Idle while the
       other TAPs on ``tms`` are in Shift-IR.
     - medium
     - ``trst_n`` clears the controller and the instruction register
       directly, and ``tms`` must be 1 at the first edge after release.
     - ``trst``: release with ``tms`` 1, then 0, 1, 1, 0, 0 into Shift-IR
   * - L1
     - The change's configuration includes ``halley.limits.toml``, which
       fails the lock check (it wants the locked limits of its own name),
       and including both files repeats every key.
     - high
     - ``signoff/halley_stop.limits.toml`` (equal to the block's) in the
       lock, and ``halley_stop.toml`` includes it with ``bumps.toml`` and
       the frozen table only.
     - ``signoff run signoff/halley_stop.toml --only lock``: LOCK pass
       (2 of 2). With ``halley.limits.toml`` in its place: FAIL, "locked
       limits files of this name are not included". With the include
       taken out: SIGNOFF ERROR, the configuration names no kind. Runs
       ``lock1`` to ``lock3``
   * - L2
     - 40 new flops make 12,589, so the 24 chains must hold 524 or 525;
       stitching the new flops into nearby chains leaves chains of 523,
       and a check that traces the place-stage database does not see it.
     - high
     - The ECO stage assigns the new flops to chain slots as one
       minimum-cost matching, every chain taking one to three, and routes
       every rewired scan net again. Release 1.2's floorplan and scan
       check traces the ECO's final database, and the scan description
       is written again.
     - ``make CHANGE=stop check-floorplan scan-sim scan-capture views``:
       24 chains of 524 (11) or 525 (13), 12,589 flops, 26 lockup
       latches, shift and six capture runs pass on the final netlist, run
       ``rel8``
   * - L3
     - A new flop on a clock gate's own net arrives a buffer delay before
       the earliest sink, with 5.3 ps of the skew budget left.
     - medium
     - Each new flop takes the clock net of its group's nearest register
       after legalization, which is a leaf of the tree (an ICG clone or a
       leaf buffer).
     - ``make CHANGE=stop check-clock`` on the final layout, every mode
       and corner: skew 52.4 ps, insertion 334.1 ps, clock-pin slew
       53.1 ps, run ``rel8``; sign-off's clocks check passes. Before
       routing, the same check with estimated wires gives release 1.1's
       figures exactly (375.9 ps, 59.4 ps, and 66.4 ps of slew at
       ``scan_lockup_3_273``, which the estimate also gives release 1.1),
       run ``est1``
   * - L4
     - The final database has filler or decap in every free site, and a
       legalization with no cell fixed moves existing cells.
     - medium
     - Fillers and decaps are taken out, every other cell is held while
       the new ones are legalized, and the fill is put back under its own
       name and place wherever no new cell stands. The IDCODE change
       swaps the data inputs of two capture gates and removes no gate.
     - sign-off's frozen check (ports, placement, pins, pin order,
       outline, clock tree with the 40 new sinks listed): 331 cells
       added, 0 removed, resized or moved, 627 nets routed again, 437
       fill cells taken out under new cells, run ``rel8``
   * - L5
     - Joining the stop select straight to the QN of each
       ``r4_candidate`` flop loads the flop that also drives the existing
       winner logic. Without a buffer the worst path at the ECO stage ran
       from a candidate through the stop select at -3.3 ps, with 171.6 ps
       of clock-to-QN (run ``nobuf1``).
     - high
     - A BUFx2 beside each candidate flop drives the stop select, so the
       existing winner logic sees one more pin only (120.4 ps of
       clock-to-QN).
     - ECO stage timing and sign-off's slack check: +20.75 ps setup and
       +11.75 ps hold, the figures of release 1.1, run ``rel8``
   * - L6
     - A new gate's output net took the gate's own name, and the netlist
       written from the layout then declares a wire and a cell of one
       name, which sign-off's netlist reader rejects.
     - medium
     - The ECO's output nets take the suffix ``_net``.
     - sign-off's rtl and structure checks read the final netlist, run
       ``rel8``
   * - D1
     - A seventh result stage for 625 ps. The locked bench fixes the
       latency (its ``stop`` run checks ``ACCEPT_TO_EXIT`` = 15 cycles
       from acceptance), so the bench, the gate-level simulation and the
       mutants would fail.
     - high
     - The speed grade keeps release 1.2's cycle behaviour. Speed comes
       from layout and from restructuring inside the stages, of which
       none was needed.
     - sign-off's bench, gatesim and mutants checks of ``halley_fast``:
       bench 16 of 16 items (all 12 runs), gatesim 24 of 24, mutants
       93.3% (28 of 30) and control mutants 100%, coverage 100% of lines
       and branches, run ``fast20``
   * - D2
     - Release 1.1 derived from a newer tree loses its bit-for-bit
       rebuild: reversing ``eco/stop.patch`` on RTL with timing fixes
       fails or applies with fuzz.
     - high
     - ``rtl/`` and ``model/`` stay release 1.1's and release 1.2 is a
       patched copy. Release 1.1's bench is the change's bench part
       (``eco/stop_bench.patch``) reversed on a copy of the locked
       ``tb/``.
     - every build of release 1.1 or 1.2 compares its final netlist
       with the released MD5; the release run ``rel12`` from a clean
       checkout of dc30110 rebuilt both with those MD5s and gave
       ``SIGNOFF PASS`` for ``halley`` and ``halley_stop`` with
       ``--release``
   * - D3
     - Port budgets scaled with the period are too kind. The neighbours'
       delays and the wires to the spread match memories do not shrink
       with this block's clock, and scaled budgets would let the block
       take 312 ps inside on the north edge, which with the real 340 ps
       outside needs 652 ps of a 625 ps cycle.
     - high
     - The locked budgets stay 270, 340 and 300 ps. The north port
       registers are placed and clocked for 285 ps inside.
     - sign-off's sdc, slack and clocks checks of ``halley_fast``, worst
       at the north input (+3.87 ps), run ``fast20``. The worst path of
       each edge in the flow's extraction of the same final layout
       (``make CHANGE=fast timing-study``): north input +11.81 ps, north
       output +35.12, west input +75.45, west output +40.62, south output
       +42.47 and south credit inputs +62.75 ps
   * - D4
     - The cell ceiling of 84,000, which sign-off allows 1.5 times, lets
       a synthesis blow-up pass.
     - low, kept
     - No change in the lock. The run record gives the synthesized count
       against the plan's 42,000, and a count more than 10% over it is
       explained before the flow goes on.
     - size figure of each sign-off run of ``halley_fast``: 40,106 logic
       cells, 4.5% under, run ``fast20``
   * - D5
     - The port-register window tightens to 31.25 ps, and release 1.1's
       runs read 24.1 to 35.5 ps across placer draws. Only run ``rel4``'s
       35.5 ps is known to be ``clk``'s own window, and the others may be
       sign-off's widest window over every clock.
     - medium
     - The port registers' clocking is designed to sit near the mean
       arrival, and a margin record is kept at other placer draws.
     - sign-off's window 15.5, 16.1 and 19.5 ps of 31.25 at draws 3
       (run ``fast20``), 1 and 2 (runs ``draw1t`` and ``draw2t``), with
       hold, setup, skew, insertion and clock-pin slew met at each.
       Sign-off's IR drop 2.14% at most over the three draws. Global-route
       overflow misses at draws 1 and 2 with one edge each, and three
       further flow changes did not remove it (run record Speed grade at
       1.6 GHz, section Margin over placer draws). The clocks reports of
       the three runs are no longer kept, and each window may be
       sign-off's summary ``port_skew_ns``, the widest window over every
       clock, so ``clk``'s own window is at most that figure. Release
       2.2's ``clk`` window is 16.9, 17.8 and 22.1 ps at the same draws
       (runs ``fast22``, ``draw1s`` and ``draw2s``, run record Spare cells
       (release 2.2))
   * - E1
     - A separate ``exit`` bench run makes thirteen, and sign-off allows a
       bench twelve runs, so its design check fails for ``halley_exit``.
     - high
     - The exit cases join the ``stop`` run of the patched bench
       (``eco/exit_bench.patch``), and the level keeps twelve runs.
     - ``stop`` passes on release 2.3's RTL and netlists (sign-off's bench
       and gatesim checks of ``halley_exit``, run ``exit22``), and
       ``make CHANGE=exit exit-frozen`` fails it on release 2.2's RTL at
       16 exit-case checks, not only at the IDCODE
   * - E2
     - An allowance for the spares' constant outputs matches nothing,
       since their outputs are open and reach no port, and an allowance
       that matches nothing fails the structure check.
     - high
     - No allowance. Tied inputs are driven and open outputs make no net.
     - sign-off's structure check passes with the latch allowance alone
       for ``halley_fast`` (run ``fast22``) and ``halley_exit`` (run
       ``exit22``)
   * - E3
     - A regular 20 um grid of islands misses half of the slice
       channels, whose centres fall about 10 um apart modulo 20, and
       leaves registers in them 25 um or more from an island.
     - medium
     - Islands are sited from the column plan, two in each channel for
       each SRAM row and 14 along each band. Two more stand in the strip
       east of the last column, where run ``fast21`` found the TAP's
       registers 26.2 um from an island.
     - floorplan check of run ``fast22``: every one of 12,624 registers
       within 12.9 um of an island, 68 islands, 1,096 cells, 110.4 um2
       (run record Spare cells (release 2.2))
   * - E4
     - Islands in the bands add demand where the router is already short
       of horizontal tracks, and moving cells from the channel mouths
       into the bands took draw 3 from 0 to 8 edges (run ``mL``).
     - medium
     - Islands keep clear of the gcells above 90% of horizontal capacity
       in the maps of six layouts at draws 3, 1 and 2, and of the channel
       mouths, and each row segment has its own ties.
     - global routing of release 2.2 leaves 0, 0 and 0 edges over capacity
       at draws 3, 1 and 2 (release 2.1: 0, 1 and 1), runs ``fast22``,
       ``draw1s`` and ``draw2s``
   * - E5
     - A packet carries the last word's D with no hit, so a reply test in
       any order but right after an ingress context with D = 0xFF passes
       on RTL without the packet guard of the exit term.
     - low
     - The ``stop`` run accepts nine packets, each right after an ingress
       context with D = 0xFF, with non-zero read data, and checks each
       reply.
     - ``make CHANGE=exit exit-guard`` fails the run on a copy of the
       patched RTL without ``~packet``, at 13 packet-case checks (run
       ``exit22``)
   * - P1
     - Merged gate copies, a higher slew aim, LVT buffers and smaller
       drivers raise slew and insertion at the slow corner, where sign-off
       reads no slew, so a tree that passes sign-off can break 60 ps.
     - high
     - The tap trees keep the 30 ps aim and the 50 um span rule, and a
       tree change is taken only where the own slow-corner check reads at
       most 55 ps of clock-pin slew and 340 ps of insertion at draws 3, 1
       and 2.
     - trial trees on release 2.2's placement (run record Clock tree
       power): a 40 ps aim at the taps read 71.5 ps and was dropped (run
       ``tree1``); the chosen tree read at most 52.4 ps and 333.4 ps at
       the three draws (runs ``tree2``, ``tree2d1``, ``tree2d2``), 3.60 mW
       under release 2.2's; release 2.4's final layouts read 53.1, 51.6
       and 51.3 ps of slew and 329.7, 332.5 and 333.6 ps of insertion at
       draws 3, 1 and 2 (runs ``lp24``, ``lp24d1``, ``lp24d2``). With the
       placer's aim at 0.85 draw 2 read 59.3 ps, and that aim was not
       taken (run ``aim85d2``).
   * - P2
     - At a 116 mW goal the priced levers came short: gating saves only
       where registers stop loading, and the tree measures cost only
       about 3.2 mW.
     - high
     - A goal of 118.0 mW, each lever priced before the first layout, and
       the delay lines as gated rings.
     - the levers priced at 9.29 mW against 5.65 needed (runs ``price22``
       and ``tree2`` to ``tree2d2``); sign-off ``power_mw`` of release
       2.4 113.99, 112.88 and 111.56 mW at draws 3, 1 and 2 (runs
       ``lp24``, ``lp24d1``, ``lp24d2``), 9.66 mW under release 2.2 at
       draw 3 (run record Release 2.4 closure and release)
   * - P3
     - Cells downsized after the last repair are timed on estimates.
     - medium
     - Downsizing in the ECO's first round, and the last round repairs on
       the rerouted wires.
     - the repair's own power recovery was taken back at every margin
       (runs ``lpeco2`` to ``lpeco5``); the ECO's swap at 25 and 40 ps
       left +0.6 ps and -2.3 ps (runs ``lpeco6``, ``lp3``), at 80 ps
       +11.17 ps at sign-off for 0.28 mW (run ``lpd80``); with hold
       repaired in the ECO and not on the global routes, +14.90, +16.07
       and +16.54 ps at draws 3, 1 and 2 (runs ``lp24``, ``lp24d1``,
       ``lp24d2``)
   * - P4
     - Zero overflow at every draw rested on release 2.2's placement,
       which the gates, tree and sizing change.
     - medium
     - The first placement is taken to global routing at draws 3, 1 and 2
       before the freeze, and an edge over capacity is removed at its
       cause.
     - 1, 9 and 0 edges with release 2.2's tree (run ``lp_first`` and its
       draws), 0, 6 and 0 with the new tree; the north ports' buffers
       under their pins removed the port-net edges of draw 1 (runs
       ``lpp_draw3``, ``lpp_draw1``, ``lpp_draw2``: 1, 1 and 1). Without
       hold repair on the global routes 2, 0 and 0 (runs ``lp24``,
       ``lp24d1``, ``lp24d2``), each edge one track over the adjusted
       capacity with free tracks left. Open: the router's extra rounds,
       a tighter capacity, a full route and the edges' nets routed again
       did not remove draw 3's two edges (runs ``route1`` to ``route4``),
       and the placer's aim at 0.85 did, but broke the slew aim at draw 2
       (run ``aim85``)
   * - P5
     - The locked bench cannot see a collar gate whose enable falls one
       cycle early.
     - medium
     - A sequential equivalence check of release 2.4's RTL against release
       2.3's at every output in every cycle, each gate read as a load
       enable, in ``make signoff``.
     - PASS with every group decided (run ``seqeq1``); fails on a collar's
       check stage gated one stage late (run ``seqeq2``) and on the BIST
       engine's gate enable falling with the engine's hold, before the
       pipeline drains (``make CHANGE=lp seq-equiv-early``, run
       ``seqeq4``). With the enable falling one cycle early (a tail of 3
       cycles) 22 collar registers differ and no output or SRAM pin does,
       and the check passes that copy (run ``seqeq3``)
