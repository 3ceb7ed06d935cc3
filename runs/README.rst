Runs
====

One row for each run that decided something. Slack is the worst over the
modes at the slow corner (setup) and over all corners (hold). Area is the
standard-cell area without fill, taps or macros.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 10 10 10 10 10 12

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - sizing
     - 077f1df
     - synthesis
     - 0 (estimate)
     - 
     - 
     - 
     - 
     - 6,200
   * - pass1
     - 04be9bf
     - sign-off without function
     - +13.0
     - 0
     - +3.8
     - 0
     - 0
     - 8,346
   * - htree
     - (working copy)
     - routed, own checks
     - +20.0
     - 0
     - +0.5
     - 
     - 0
     - 
   * - freeze1
     - (working copy)
     - routed, own checks
     - +15.9
     - 0
     - +12.0
     - 
     - 0
     - 
   * - freeze2
     - (working copy)
     - routed, own checks
     - +20.0
     - 0
     - +8.2
     - 
     - 0
     - 
   * - freeze3
     - a928389
     - routed, own checks
     - +24.3
     - 0
     - +8.8
     - 
     - 0
     - 
   * - full1 (freeze4)
     - c8b663c
     - whole sign-off
     - -847.8 (shift)
     - -3,135 (shift)
     - +10.9
     - 
     - 0
     - 8,507
   * - freeze5a
     - (working copy)
     - routed, own checks
     - +24.8
     - 0
     - +11.1
     - 
     - 0
     - 
   * - freeze5b
     - (working copy)
     - routed, own checks
     - +10.1
     - 0
     - +12.2
     - 
     - 0
     - 
   * - full3 (freeze5)
     - 101dc9b
     - whole sign-off, SIGNOFF PASS
     - +26.0
     - 0
     - +11.9
     - 7 edges over adjusted capacity, free tracks
     - 0
     - 8,516
   * - base
     - 6cd8b00
     - routed
     - +14.62 (global route estimate)
     - 
     - 
     - 4 (first route 9)
     - 0
     - 
   * - T1 to T15
     - 9c864c3, one change each
     - global route
     - +8.59 to +20.12 (estimate)
     - 
     - 
     - 1 to 8 (``closure.rst``)
     - 
     - 
   * - rel1
     - a48238c
     - whole sign-off, SIGNOFF PASS
     - +23.5
     - 0
     - +10.4
     - 1 (first route 5), free tracks
     - 0
     - 8,484
   * - T16 to T19
     - 93897a4, grid changes
     - global route; T16 and T19 routed and through sign-off's layout,
       deck, timing and logic groups
     - +10.38 to +22.30 (estimate); T19 +18.6 (sign-off)
     - 0 (T19)
     - +12.3 (T19)
     - 0 to 2 (``closure.rst``)
     - 0 (T16, T19)
     - 8,473 (T19)
   * - rel3
     - 0e85243
     - routed, stopped in its own checks
     - +8.38 (global route estimate)
     - 
     - 
     - 2 (first route 2)
     - 
     - 
   * - main-final
     - 650f010
     - routed, layout identical to rel1
     - 
     - 
     - 
     - 1 (first route 5)
     - 0
     - 8,484
   * - S, R, G, GM, M, GR (22 draws)
     - ea0e8dd, seeds 1 to 4
     - global route
     - +7.65 to +20.38 (estimate)
     - 
     - 
     - 0 to 20 (``closure.rst``)
     - 
     - 
   * - rel4
     - fe701e9
     - whole sign-off, SIGNOFF FAIL (clocks), own clock check failed
     - +17.8
     - 0
     - +10.3
     - 0 (first route 2)
     - 0
     - 8,488
   * - G3, F3
     - ea0e8dd with the grid, seed 3; 950d4fa
     - routed, own clock check
     - +10.59 (global route estimate)
     - 
     - 
     - 0 (first route 3)
     - 0
     - 
   * - rel5
     - 950d4fa
     - whole sign-off, SIGNOFF PASS
     - +20.8
     - 0
     - +11.8
     - 0 (first route 3)
     - 0
     - 8,480
   * - rel6
     - 741df1d
     - whole sign-off with ``--release``, SIGNOFF PASS, layout of rel5
     - +20.8
     - 0
     - +11.8
     - 0 (first route 3)
     - 0
     - 8,480
   * - nobuf1
     - (working copy) d24170a without the candidate buffers
     - release 1.2 ECO stage
     - -3.3
     - 
     - +12.5
     - 
     - 0
     - 
   * - rel8
     - d24170a
     - whole sign-off of releases 1.1 and 1.2 with ``--record``
     - +20.75
     - 0
     - +11.75
     - 0 (release 1.1), incremental
     - 0
     - 8,520
   * - rel9
     - d1e4831
     - whole sign-off of releases 1.1 and 1.2 with ``--release``
     - +20.75
     - 0
     - +11.75
     - 0 (release 1.1), incremental
     - 0
     - 8,520
   * - rel10
     - 895a5b7
     - whole sign-off of releases 1.1 and 1.2 with ``--release``
     - +20.75
     - 0
     - +11.75
     - 0 (release 1.1), 0 (ECO's incremental route)
     - 0
     - 8,520
   * - fast1
     - working copy over 28a0c1a, files committed with its record
     - speed grade, whole sign-off, SIGNOFF FAIL (record), own clock check failed
     - +2.97
     - 0
     - +8.36
     - 8
     - 0
     - 8,657
   * - fast3 to fast14, try12, try30, ch1, sl1, v1, v3
     - working copies between a16545f and 60e7831, one change each
     - routed, own clock check (``speed_grade.rst``, Closure)
     - -4.08 to +16.42 (flow)
     - 
     - +4.10 to +14.47 (flow)
     - 0 to 24
     - 0
     - 
   * - fast9, fast11
     - working copies of 04ef850 with ECO margins 3 and 8 ps
     - whole sign-off, SIGNOFF FAIL (slack)
     - -0.76, -0.80
     - 
     - +13.7
     - 0
     - 0
     - 
   * - fast15
     - 60e7831
     - whole sign-off, stopped after ir failed (VSS 2.42%)
     - 
     - 
     - 
     - 0
     - 0
     - 
   * - fast16
     - 2fa1fea
     - whole sign-off with ``--record``, 28 passed, rebuilt failed against older hand-off files
     - +6.57
     - 0
     - +12.69
     - 1
     - 0
     - 8,760
   * - rel11
     - e978c4c
     - whole sign-off of releases 1.1, 1.2 and 2.0 with ``--release``,
       SIGNOFF PASS for all three
     - +6.57 (2.0)
     - 0
     - +12.69 (2.0)
     - 1 (2.0)
     - 0
     - 8,760 (2.0)
   * - draw1, draw2
     - 2fa1fea, placer seeds 1 and 2
     - routed, own checks, sign-off clocks (``speed_grade.rst``, Margin)
     - +10.54, +12.14 (flow)
     - 
     - +13.35, +12.86 (flow)
     - 3, 3
     - 0
     - 
   * - mA to mF, mB3, mG
     - working copies between 0060de3 and c4b9c6e, placer seeds 1 to 3
     - global route (``mA``, ``mB``, ``mD`` to ``mF``), tree (``mC``),
       routed with own checks (``mB3``), ECO (``mG``)
       (``speed_grade.rst``, Margin)
     - -11.43 to +12.59 (flow)
     - 
     - +14.61 to +15.00 (flow)
     - 0 to 3
     - 0
     - 
   * - fast17
     - working copy of 4e014b7 without per-tap trees, placer seed 1
     - whole sign-off, SIGNOFF FAIL (slack)
     - -3.23
     - 
     - +12.99
     - 0
     - 0
     - 8,668
   * - fast18
     - 4e014b7
     - whole sign-off with ``--record``, SIGNOFF FAIL (ir, VSS 2.41%)
     - +3.50
     - 0
     - +13.14
     - 0
     - 0
     - 8,726
   * - fast19
     - working copy of c4b9c6e with one ECO round
     - routed, landing gate failed
     - -8.42 (flow)
     - 
     - +12.36 (flow)
     - 0
     - 0
     - 
   * - fast20
     - c4b9c6e
     - whole sign-off with ``--record``, SIGNOFF PASS (29 passed)
     - +3.87
     - 0
     - +12.76
     - 0
     - 0
     - 8,749
   * - rel12
     - dc30110
     - whole sign-off of releases 1.1, 1.2 and 2.1 with ``--release``,
       SIGNOFF PASS for all three
     - +3.87 (2.1)
     - 0
     - +12.76 (2.1)
     - 0 (2.1)
     - 0
     - 8,749 (2.1)
   * - rel13
     - 773da4d
     - whole sign-off of releases 1.1, 1.2 and 2.1 with ``--release``,
       SIGNOFF PASS for all three, every final netlist at its released MD5
     - +3.87 (2.1)
     - 0
     - +12.76 (2.1)
     - 0 (2.1)
     - 0
     - 8,749 (2.1)
   * - corr0
     - 60c6262, layout of ``fast20``
     - sign-off ``--only corners,parasitics,slack`` (Timing correlation
       with sign-off)
     - +3.87
     - 0
     - +12.76
     - 
     - 
     - 
   * - corr1, corr6
     - scripts of a406103, layout of ``fast20``
     - ``make CHANGE=fast timing-correlation``, without and with the
       sign-off timing settings: failed, passed
     - +11.81, +4.48 (flow)
     - 
     - +12.35, +12.74 (flow)
     - 
     - 
     - 
   * - corr7, corr8
     - scripts of 08f9ff4, ECO of ``fast20``'s routed layout on 4 threads
     - ECO with the sign-off timing settings, then sign-off ``--only
       corners,parasitics,slack``
     - +12.27 (flow), +11.57
     - 0
     - +12.82 (flow), +12.80
     - 
     - 
     - 
   * - draw1t, draw2t
     - c4b9c6e, placer seeds 1 and 2
     - routed, own checks, sign-off clocks (``speed_grade.rst``, Margin)
     - +12.84, +3.03 (flow)
     - 
     - +12.21, +13.20 (flow)
     - 1, 1
     - 0
     - 
   * - ir_draw1, ir_draw2
     - layouts of ``draw1t`` and ``draw2t``
     - sign-off ``--only ir``, passed: VDD 2.14% and 1.73%, VSS 2.04% and
       1.99% (``speed_grade.rst``, Margin)
     - 
     - 
     - 
     - 
     - 
     - 
   * - mH, mI, mL
     - working copies of e12d40c, placer seeds 1 to 3
     - global route (``speed_grade.rst``, Margin)
     - +6.80 to +13.27 (flow)
     - 
     - +14.98 to +15.00 (flow)
     - mH 1, 1; mI 0, 2, 0; mL 8, 3, 2
     - 
     - 
   * - sp3, sp1, sp2
     - 0ce61e8, placer seeds 3, 1 and 2
     - global route with 66 islands off release 2.1's hot gcells
       (``spare_cells.rst``)
     - 
     - 
     - 
     - 0, 0, 4
     - 
     - 
   * - sq3, sq1, sq2
     - 15963be, placer seeds 3, 1 and 2
     - global route with 66 islands off the hot gcells of six maps
     - 
     - 
     - 
     - 0, 0, 2
     - 
     - 
   * - fast21
     - 3046329
     - whole sign-off with ``--record`` stopped: floorplan check failed
       the island distance (26.2 um at six TAP registers)
     - +11.62 (flow)
     - 0
     - +12.55 (flow)
     - 0
     - 0
     - 
   * - fast22
     - 67c7f4b
     - whole sign-off with ``--record``, SIGNOFF PASS (28 passed), every
       own check passed (release 2.2)
     - +5.58
     - 0
     - +12.04
     - 0
     - 0
     - 8,860
   * - draw1s, draw2s
     - 67c7f4b, placer seeds 1 and 2
     - routed, own checks, sign-off clocks, slack and ir
       (``spare_cells.rst``)
     - +3.59, +6.55
     - 0
     - +11.84, +12.33
     - 0, 0
     - 0
     - 
   * - corr22
     - af210ba, layout of ``fast22``
     - ``make CHANGE=fast timing-correlation``, passed: the 20 worst
       setup endpoints 0.65 to 0.80 ps worse in the flow, hold within
       0.04 ps
     - +4.87 (flow), +5.58
     - 0
     - +12.07 (flow), +12.04
     - 
     - 
     - 
   * - exit2
     - 3f444c0, on the layout of ``fast22``
     - exit ECO stage and final stage (``exit_eco.rst``)
     - +4.87 (flow)
     - 0
     - +12.07 (flow)
     - 0
     - 0
     - 
   * - exit22
     - 3f444c0, the layout of ``exit2``
     - whole sign-off with ``--record``, SIGNOFF PASS (29 passed), every
       own check passed (release 2.3)
     - +5.06
     - 0
     - +12.04
     - 0
     - 0
     - 8,860
   * - rel14
     - af210ba
     - whole sign-off of releases 1.1, 1.2, 2.2 and 2.3 with
       ``--release``, SIGNOFF PASS for all four, every final netlist and
       GDS at its released MD5
     - +5.58 (2.2), +5.06 (2.3)
     - 0
     - +12.04
     - 0
     - 0
     - 8,860 (2.2)
   * - price22, tree2 (and tree2d1, tree2d2)
     - f6ea645, e7084f9, on release 2.2's layout and placement
     - the power table and the levers priced (``power_pricing.rst``);
       the chosen tree laid out at draws 3, 1 and 2
       (``clock_tree_power.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel15
     - f0ba1ff
     - ``make signoff-config`` of releases 1.1, 1.2, 2.2 and 2.3 from a
       clean checkout, SIGNOFF PASS for all four (28, 29, 28 and 29
       passed), every own check, each at its released MD5s; release 2.3
       run again after a full disk stopped its first sign-off
     - +5.58 (2.2)
     - 0
     - +12.04 (2.2)
     - 
     - 0
     - 
   * - seqeq1, seqeq2, seqeq3, seqeq4
     - b79eba7 (patch), 6e0ea95
     - sequential check of release 2.4's RTL, PASS in 8.6 minutes; on a
       late collar gate and on the BIST engine's gate without its tail,
       FAIL as it must; with a tail of 3, PASS, no output differing
       (``seq_equiv.rst``, ``lp_freeze.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp_first
     - 36bf996 (working copy: the ECO's power recovery, taken back)
     - release 2.4's first layout, release 2.2's tree, sign-off power,
       ir and slack: 117.22 mW (``lp_freeze.rst``)
     - +18.68
     - 0
     - +6.96
     - 1, 9, 0
     - 0
     - 
   * - lp2
     - f0ba1ff (working copy: downsizing at 40 ps)
     - the new tree, sign-off power, ir and slack: 113.75 mW
     - +2.49
     - 0
     - +4.93
     - 0, 6, 0
     - 0
     - 
   * - lpd80
     - 15795f8
     - the first layout of the freeze, north port buffers at their pins,
       downsizing at 80 ps, sign-off power and slack: 114.26 mW
       (``lp_freeze.rst``; ``lpdnone`` without downsizing 114.54 mW,
       +7.73 ps)
     - +11.17
     - 0
     - +6.46
     - 1, 1, 1
     - 0
     - 
   * - route1 to route4
     - d9ffbe3 (working copies of the global-route stage)
     - global route on the tree-stage layouts of ``lpd80`` and its draws:
       more rounds, a tighter capacity, a full route, the edges' nets
       routed again (``lp_release.rst``)
     - 
     - 
     - 
     - 1 to 9 an edge
     - 
     - 
   * - lph1
     - d9ffbe3
     - draw 3 without hold repair on the global routes, routed, sign-off
       power and slack: 113.99 mW (``lp_release.rst``)
     - +14.90
     - 0
     - +4.56
     - 2
     - 0
     - 8,950
   * - lph3
     - (working copy)
     - no hold repair after the tree either, stopped after the tree at
       -270.6 ps of hold
     - 
     - 
     - -270.6
     - 
     - 
     - 
   * - aim85 (and aim85d2)
     - f0c0b7a
     - the placer's aim at 0.85 at draws 3, 1 and 2, routed; draw 2's
       slow-corner slew 59.3 ps, draw 1's landing gate failed on a loop
       in a leaf clock net; taken back in 4aaf38d
     - +7.88, +7.76, +5.45 (flow)
     - 0
     - +5.21, +6.19, +5.41
     - 0, 0, 0
     - 0
     - 
   * - lp24
     - d9ffbe3 (recorded in 5319fb3)
     - whole sign-off of release 2.4 with ``--record``, SIGNOFF PASS (28
       passed), every own check passed
     - +14.90
     - 0
     - +4.56
     - 2
     - 0
     - 8,950
   * - lp24d1, lp24d2
     - d9ffbe3, placer seeds 1 and 2
     - routed, own checks, sign-off clocks, slack, ir and power: 112.88
       and 111.56 mW (``lp_release.rst``)
     - +16.07, +16.54
     - 0
     - +5.79, +6.13
     - 0, 0
     - 0
     - 
   * - pw24, pwchk24, idle24
     - 5319fb3, layout of ``lp24``
     - ``make CHANGE=lp power-table``, ``power-check`` (every instance
       equal to sign-off's report) and ``power-idle`` (19.17 mW in the
       cells)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci14
     - 76a6728
     - ``.ci/run`` on a clean clone with an empty ``HOME``, beside
       ``rel16``: passed in 22.4 minutes
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel16
     - 76a6728
     - whole sign-off of releases 1.1, 1.2, 2.2, 2.3 and 2.4 with
       ``--release`` from a clean checkout, SIGNOFF PASS for all five,
       every own check, each at its released MD5s (``lp_release.rst``)
     - +14.90 (2.4)
     - 0
     - +4.56 (2.4)
     - 2 (2.4)
     - 0
     - 8,950 (2.4)
   * - irso, irb0 to irb8, irso2, irso3
     - (working copy), 69d363e for irb7 and irb8, release 2.4's final
       layout
     - ``make CHANGE=lp ir-alignments``: VDD up to 2.468 % at the worst
       bump alignment found, against 2.4 %, VSS 2.278 %
       (``ir_alignments.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp25
     - d399b2c
     - release 2.5's first layout, through the landing gate; the own
       clock check failed on 60.3 ps of skew at a lone lockup latch
       (``ports_release.rst``)
     - +6.28 (flow)
     - 0
     - +6.14 (flow)
     - 0
     - 0
     - 
   * - lp25b
     - d48b348
     - the ECO again with the lone latches' branches in SLVT; every own
       check passed (skew 54.4 ps), sign-off passed but for the record
     - +6.23
     - 0
     - +6.15
     - 0
     - 0
     - 8,828
   * - lp25r
     - e92e4b6 (recorded in 3795c6a)
     - ``signoff run --record`` on ``lp25b``'s layout with the bench's
       new tests, SIGNOFF PASS (28 passed)
     - +6.23
     - 0
     - +6.15
     - 0
     - 0
     - 8,828
   * - rel17
     - 3795c6a
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout,
       SIGNOFF PASS at all five levels at the released MD5s, every own
       check passed (127 minutes)
     - +6.23 (2.5)
     - 0
     - +6.15 (2.5)
     - 0 (2.5)
     - 0
     - 8,828 (2.5)
   * - ci15
     - 3795c6a
     - ``.ci/run`` on a clean clone with an empty ``HOME``, beside
       ``rel17``: passed in 29.0 minutes
     - 
     - 
     - 
     - 
     - 
     - 
   * - pw25, idle25, ir25
     - d3da98b, layout of ``lp25b``
     - ``make CHANGE=lp power-table`` (clock network 21.87 mW),
       ``power-idle`` (16.79 mW in the cells) and ``ir-alignments``
       (PASS, worst found 2.22 and 2.14 %)
     - 
     - 
     - 
     - 
     - 
     - 

Runs ``lock1`` to ``lock3`` and ``est1`` checked single points of the
stop-flag change and are described in ``stop_eco.rst``. The rows of
``rel8`` to ``rel10`` give release 1.2; their release 1.1 figures are
those of ``rel5``.

Records: ``speed_grade.rst`` (the speed grade's first full pass and RTL
freeze), ``timing_study.rst`` (release 1.2's layout timed at 625 ps),
``stop_eco.rst`` (release 1.2's ECO), ``sizing.rst`` (the choice of ``SLICES``), ``pass1.rst`` (the
first sign-off of the routed design), ``freeze.rst`` (the clock tree, the
hold ECO and the outline of the RTL freeze), ``signoff.rst`` (the whole
sign-off runs), ``netlist_sim.rst`` (scan, reset and BIST on the final
netlist), ``checks.rst`` (the own checks on bad input), ``views.rst``
(the hand-off views and the check of the models), ``ir_alignments.rst``
(the IR drop at every bump alignment), ``ports_release.rst`` (release
2.5's port fixes, layout and sign-off) and ``closure.rst``
(the changes after the sign-off reading, the overflow trials and
placement draws, and the runs of releases 1.0 and 1.1),
``timing_correlation.rst`` (the flow's timing brought to sign-off's),
``spare_cells.rst`` (release 2.2's spare islands), ``exit_eco.rst``
(release 2.3's metal-only ECO), ``power_pricing.rst`` (release 2.2's
power by part and the levers of release 2.4), ``clock_tree_power.rst``
(the tree's choices in mW), ``seq_equiv.rst`` (the sequential check of
release 2.4's RTL), ``lp_freeze.rst`` (release 2.4's first layouts and
RTL freeze) and ``lp_release.rst`` (release 2.4's closure, margin, power
and release). The record Mask
comparison of a metal-only change gives the runs of ``make mask-diff``. Runs marked as a
working copy ran on scripts that were changed again before they were
committed; their records give the change. Slack of the routed runs is the
landing gate's, or sign-off's where the stage is a whole sign-off;
overflow is the count of gcell edges over their adjusted capacity at the
end of global routing, from the line ``groute:`` of the stage log, and is
left blank where the log was not kept.
