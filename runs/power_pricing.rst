Power of release 2.2 and the levers of release 2.4
==================================================

Release 2.4 keeps release 2.3's function at 625 ps and must bring the
peak workload's power from release 2.2's 123.65 mW (sign-off run
``fast22``) to the specification's limit of 118.0 mW, so 5.65 mW must be
recovered. This record splits release 2.2's power by part and by unit,
gives the power of an idle window on the same layout, and prices each
lever of Derivative 2, the plan of release 2.4, on release 2.2's report
before any layout of release 2.4 exists.

Every figure below is from release 2.2's final layout (commit 67c7f4b,
rebuilt identically since) and sign-off's power report and activity of
run ``fast22`` at the typical corner. The runs of this record pass
``POWER_SIGNOFF`` and ``POWER_LAYOUT`` naming that sign-off folder and
that final layout.

.. list-table:: Runs
   :header-rows: 1
   :widths: 12 12 46 30

   * - Run
     - Commit
     - Command
     - Result
   * - ``pw22``
     - 87a7681
     - ``make CHANGE=fast power-table POWER_RUN=fast22``
     - table by part and unit, 10 s
   * - ``pwchk22``
     - fb8a91c
     - ``make CHANGE=fast power-check``
     - every instance equal to sign-off's report, 96 s
   * - ``idle22``
     - 03d17dc
     - ``make CHANGE=fast power-idle``
     - ``IDLE PASS``, idle table, 108 s
   * - ``slack22``
     - fb8a91c
     - ``make CHANGE=fast power-slack PNR_THREADS=2``
     - slack of every cell, hold path of every hold buffer, 83 s
   * - ``price22``
     - 0b1e19a
     - ``make CHANGE=fast power-pricing``
     - the levers, 17 s

The table
---------

``scripts/power_table.py`` reads sign-off's report by instance, the
activity that sign-off used, the final netlist and DEF, and the Liberty
files of the typical corner for each cell's pins and function. The clock
network is traced on the netlist from the ports ``clk`` and ``tck``
through buffers, inverters, the TAP's clock mux and the gates down to the
register and SRAM clock pins. A register is gated when a gate stands on
its clock path, and is sorted by its clock pin's and its output's toggles
in sign-off's window. Hold buffers are the buffers that the router's hold
repair (``repair_timing -hold`` in the clock-tree, global-route and ECO
stages) names ``hold`` and a number. Cells whose outputs drive nothing,
and the ties that feed only them, are the spare cells. The rows give
dynamic power, and leakage stands in a row of its own. The SRAM row adds
sign-off's ``[power] macro_mw`` figures (46.22 mW) to the 1.91 mW that the
report gives the SRAM instances, as sign-off's ``power_mw`` does.

.. list-table:: Release 2.2 at the peak workload (run ``pw22`` on ``fast22``)
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Part
     - Cells
     - mW
     - Plan, cells
     - Plan, mW
   * - SRAMs
     - 22
     - 48.131
     - 22
     - 48.1
   * - clock buffers and the TAP clock mux
     - 1,509
     - 22.049
     - 1,509
     - 22.1
   * - clock gates
     - 536
     - 6.151
     - 536
     - 6.2
   * - registers clocked, Q toggles
     - 7,129
     - 23.890
     - 6,953
     - 24.2
   * - registers clocked, Q holds
     - 5,231
     - 7.706
     - 3,684
     - 6.9
   * - registers whose gate passed no edge
     - 264
     - 0.000
     - 1,987
     - 0.5
   * - hold buffers
     - 4,547
     - 1.876
     - 4,547
     - 1.9
   * - spare cells
     - 1,096
     - 0.000
     - 
     - 
   * - other logic
     - 33,363
     - 13.660
     - 33,363
     - 13.7
   * - leakage of all cells
     - 
     - 0.187
     - 
     - 0.19
   * - total
     - 128,428
     - 123.651
     - 
     - 123.65

The clock network holds 1,508 buffers, all SLVT, and the AO22 clock mux
of the TAP data registers: 517 ``BUFx12f`` (6.951 mW), 427 ``BUFx8``
(6.301 mW), 236 ``BUFx12`` (4.781 mW), 271 ``BUFx4`` (2.150 mW), 41
``BUFx16f`` (1.217 mW) and 16 ``BUFx24`` (0.697 mW). With the 536
``ICGx8DC`` gates it is 2,045 cells on 32,806 um of routed clock nets
(31,383 um from ``clk`` to 12,387 sinks, 1,423 um from ``tck`` to 259)
and draws 28.293 mW with leakage, which is sign-off's own
``clock_power_mw`` of run ``fast22``.

Every part but the registers agrees with the plan. The plan split the
registers by how much of the window their gate was open, while the
table counts as gated off only a register whose clock pin saw no edge.
The registers by clock are as follows.

.. list-table:: Registers by clock and output (run ``pw22``)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Clock, output
     - Registers
     - mW
     - uW each
   * - free-running, Q toggles
     - 1,343
     - 4.215
     - 3.139
   * - free-running, Q holds
     - 3,283
     - 6.135
     - 1.869
   * - gate open at every edge, Q toggles
     - 5,498
     - 19.478
     - 3.543
   * - gate open at every edge, Q holds
     - 556
     - 1.107
     - 1.992
   * - gate open at some edges, Q toggles
     - 288
     - 0.196
     - 0.682
   * - gate open at some edges, Q holds
     - 1,392
     - 0.464
     - 0.333
   * - gate closed for the whole window
     - 264
     - 0.000
     - 0.000

The plan's 3,684 held registers at about 1.9 uW correspond to the 3,283 on
the free-running clock (259 of them on ``tck`` at 0.06 uW, the 3,024 on
``clk`` at 2.03 uW with leakage). Its 1,987 registers behind a closed gate
at about 0.25 uW correspond to the 1,944 behind a gate that passed few or
no edges (0.660 mW, 0.34 uW each). Of the 12,624 registers, 7,998 (63.4%)
stand behind a gate and 264 (2.1%) were gated off for the whole window. At
the gated registers of ``clk``, 20.8% of the clock edges were gated off.

Cells named by the RTL take their unit from their top-level instance. The
synthesized and repair cells carry no hierarchy, so each takes the unit
that holds most of the registers and SRAMs that it feeds, or that feed it
where it feeds none, and ``several units`` where no unit holds more than
half. The arbiter's logic therefore counts with the slice request
registers that it drives.

.. list-table:: Units at the peak workload (run ``pw22``, mW with leakage)
   :header-rows: 1
   :widths: 22 10 10 10 10 10 10 10 8

   * - Unit
     - Cells
     - All
     - SRAMs
     - Gates
     - Regs toggling
     - Regs holding
     - Hold buffers
     - Logic
   * - slices
     - 37,244
     - 91.128
     - 45.416
     - 5.146
     - 21.547
     - 5.218
     - 1.743
     - 12.060
   * - clock tree
     - 1,509
     - 22.097
     - 
     - 
     - 
     - 
     - 
     - 
   * - front ends
     - 5,464
     - 6.102
     - 2.716
     - 0.878
     - 0.817
     - 1.070
     - 0.111
     - 0.510
   * - delay lines
     - 1,985
     - 2.257
     - 
     - 
     - 1.380
     - 0.644
     - 0.017
     - 0.216
   * - resolve
     - 1,539
     - 0.779
     - 
     - 0.143
     - 0.154
     - 0.162
     - 0.003
     - 0.317
   * - config
     - 3,139
     - 0.752
     - 
     - 0.029
     - 
     - 0.509
     - 0.002
     - 0.211
   * - several units
     - 322
     - 0.407
     - 
     - 
     - 
     - 
     - 0.001
     - 0.406
   * - BIST controller
     - 162
     - 0.082
     - 
     - 
     - 
     - 0.079
     - 0.000
     - 0.003
   * - TAP
     - 1,157
     - 0.029
     - 
     - 
     - 0.007
     - 0.022
     - 0.000
     - 0.000
   * - synchronizers
     - 75
     - 0.014
     - 
     - 
     - 
     - 0.014
     - 
     - 0.000
   * - arbiter
     - 5
     - 0.003
     - 
     - 
     - 
     - 0.002
     - 0.001
     - 0.000

The BIST collars sit inside the slices and front ends. Spare, fill, tap
and decap cells draw 0.001 mW together.

Idle window
-----------

``tests/cases/idle_tb.sv`` drives the final netlist with the kit's cell
models through both resets as the bench's power-up gives them, returns
40 credits on each link, waits 200 cycles and then keeps both links idle
for 800 cycles of ``clk`` at 625 ps, with ``tck`` running and ``tms``
high. It checks at every edge of the window that both links stay ready
and that no valid leaves the block, and dumps the top's nets over the
window. ``scripts/vcd_activity.py`` turns the dump into each pin's toggle
rate and duty over the window and fails unless the dump spans exactly
the window that the bench reports. The window is 500.8 ns, since the
simulator's 1 ps step makes each period 626 ps, as in sign-off's
workload. ``scripts/power_window.tcl``
reads the final DEF, the typical corner's Liberty files and SRAM views
that sign-off's power run lists, and the TT parasitics of run ``fast22``,
sets each pin's activity as sign-off does, and writes the power by
instance. Given sign-off's own activity, the same script gives sign-off's
report of run ``fast22`` instance for instance, 77.431 mW in the cells
(run ``pwchk22``). With the kit's own SRAM views it gave 74.58 mW,
because the activity set on the pins that the SRAMs' read data drive did
not hold.

.. list-table:: Release 2.2 idle and at the peak (runs ``idle22`` and ``pw22``)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - Cells
     - Idle, mW
     - Peak, mW
   * - clock buffers and the TAP clock mux
     - 1,509
     - 15.145
     - 22.049
   * - clock gates
     - 536
     - 0.897
     - 6.151
   * - registers on the free-running clock
     - 4,626
     - 8.486
     - 10.350
   * - registers behind a gate (all closed when idle)
     - 7,998
     - 0.000
     - 21.245
   * - hold buffers and other logic
     - 37,910
     - 0.000
     - 15.536
   * - SRAM instances (their read data nets)
     - 22
     - 0.000
     - 1.911
   * - leakage of all cells
     - 
     - 0.211
     - 0.187
   * - cells in all, SRAM instances included
     - 
     - 24.739
     - 77.431
   * - with sign-off's SRAM figures (46.22 mW)
     - 
     - 70.959
     - 123.651

Idle, the block's own cells draw 24.74 mW, 16.16 mW of it in the clock
tree and its gates and 8.49 mW in the registers on the free-running
clock. Sign-off counts the SRAMs at the specification's fixed figures
whatever their activity, so the 46.22 mW of the last row say nothing of
idle SRAMs. Of the 55,489 nets, 29,203 stayed unknown for
part of the window (registers that reset does not reach and that the
idle links never load) and take a duty of one half. No clock net was
unknown.

Pricing of the levers
---------------------

``scripts/power_pricing.py`` prices each lever from the table of run
``pw22``, the slack of run ``slack22`` and the placement of release 2.2.
The per-cell figures that it takes are measured on run ``fast22``, and
its figures include leakage.

.. list-table:: Measured per cell with leakage (run ``price22``)
   :header-rows: 1
   :widths: 60 20 20

   * - Cell
     - uW
     - Cells measured
   * - register on ``clk``, free-running, Q holds
     - 2.027
     - 3,024
   * - register on ``clk``, free-running, Q toggles
     - 3.141
     - 1,343
   * - register behind a gate closed for the whole window
     - 0.0014
     - 264
   * - gate closed for the whole window, own power
     - 1.727
     - 17
   * - its clock pin on the tap net (6.387 fF at 0.7 V)
     - 4.997
     - 
   * - gate open at every edge
     - 14.884
     - 361
   * - other logic
     - 0.411
     - 33,363

Gates on the held groups
~~~~~~~~~~~~~~~~~~~~~~~~

A group that a gate holds saves its registers' power less their power
behind a closed gate, and the share of their leaf buffers' power that
they load (each leaf buffer's power divided among its sinks). It pays
for the new gate copies, each at a closed gate's own power and the
switching of its clock pin on the tap net. The copies follow the span
rule of the speed grade's tree (specification, section Speed grade): one
for each tap under which the group's registers stand and each 50 um of
their half perimeter there, from release 2.2's placement. The enables
are named by the registers they are built from, so each is a function of
registers only, and with ``test_mode`` high the new gates pass every
edge as the others do. In the peak workload none of these groups loads
a new value, so each new gate stays closed for the whole window.

.. list-table:: Held groups (run ``price22``, uW)
   :header-rows: 1
   :widths: 30 8 10 9 9 8 9 9

   * - Group, enable from
     - Regs
     - Now
     - Gated
     - Leaves
     - Copies
     - Gates
     - Saved
   * - BIST collar, slice 0
     - 54
     - 112.8
     - 0.08
     - 69.7
     - 4
     - 26.9
     - 155.5
   * - BIST collar, slice 1
     - 54
     - 112.6
     - 0.08
     - 71.5
     - 7
     - 47.1
     - 137.0
   * - BIST collar, slice 2
     - 54
     - 113.4
     - 0.08
     - 63.9
     - 3
     - 20.2
     - 157.1
   * - BIST collar, slice 3
     - 54
     - 115.0
     - 0.08
     - 66.9
     - 5
     - 33.6
     - 148.1
   * - BIST collar, slice 4
     - 54
     - 111.6
     - 0.08
     - 54.9
     - 2
     - 13.4
     - 153.0
   * - BIST collar, slice 5
     - 54
     - 109.1
     - 0.08
     - 62.7
     - 3
     - 20.2
     - 151.6
   * - BIST collar, slice 6
     - 54
     - 108.3
     - 0.08
     - 57.9
     - 4
     - 26.9
     - 139.2
   * - BIST collar, slice 7
     - 54
     - 106.6
     - 0.08
     - 56.4
     - 5
     - 33.6
     - 129.3
   * - BIST collar, slice 8
     - 54
     - 108.0
     - 0.08
     - 45.3
     - 3
     - 20.2
     - 133.1
   * - BIST collar, slice 9
     - 54
     - 109.0
     - 0.08
     - 53.5
     - 7
     - 47.1
     - 115.3
   * - BIST collar, slice 10
     - 54
     - 107.7
     - 0.08
     - 43.3
     - 1
     - 6.7
     - 144.2
   * - BIST collar, slice 11
     - 54
     - 110.1
     - 0.08
     - 48.8
     - 4
     - 26.9
     - 132.0
   * - BIST collar, slice 12
     - 54
     - 108.8
     - 0.08
     - 47.5
     - 4
     - 26.9
     - 129.4
   * - BIST collar, slice 13
     - 54
     - 109.5
     - 0.08
     - 53.9
     - 4
     - 26.9
     - 136.5
   * - BIST collar, slice 14
     - 54
     - 105.9
     - 0.08
     - 52.1
     - 7
     - 47.1
     - 110.9
   * - BIST collar, slice 15
     - 54
     - 108.3
     - 0.08
     - 59.4
     - 5
     - 33.6
     - 134.0
   * - BIST collar, slice 16
     - 54
     - 108.1
     - 0.08
     - 56.8
     - 6
     - 40.3
     - 124.4
   * - BIST collar, slice 17
     - 54
     - 110.4
     - 0.08
     - 62.6
     - 6
     - 40.3
     - 132.6
   * - BIST collar, slice 18
     - 54
     - 108.8
     - 0.08
     - 59.9
     - 6
     - 40.3
     - 128.3
   * - BIST collar, slice 19
     - 54
     - 111.4
     - 0.08
     - 55.0
     - 8
     - 53.8
     - 112.6
   * - BIST collar, ingress table
     - 50
     - 98.7
     - 0.07
     - 55.2
     - 2
     - 13.4
     - 140.4
   * - BIST collar, egress table
     - 50
     - 99.0
     - 0.07
     - 60.7
     - 6
     - 40.3
     - 119.3
   * - BIST sequencer and operation register (``start``, ``state``,
       ``rst``)
     - 39
     - 79.2
     - 0.06
     - 31.4
     - 3
     - 20.2
     - 90.4
   * - read-back of registers (``register_read``)
     - 42
     - 82.8
     - 0.06
     - 49.4
     - 5
     - 33.6
     - 98.5
   * - read-back of action words (``action_read_2``)
     - 64
     - 124.6
     - 0.09
     - 73.7
     - 6
     - 40.3
     - 157.9
   * - error bits (``unexpected``, ``missing``, the overflows,
       ``register_write``, ``target_error``, ``rst``)
     - 42
     - 82.0
     - 0.06
     - 52.7
     - 6
     - 40.3
     - 94.3
   * - packet registers of the configuration (``cfg_accept``, ``rst``)
     - 63
     - 143.1
     - 0.09
     - 70.4
     - 13
     - 87.4
     - 126.0
   * - all held groups
     - 1,430
     - 2,905.0
     - 2.03
     - 1,535.8
     - 135
     - 907.8
     - 3,530.9

The collars' enable is ``bist_sel`` or ``rst``. The BIST select rises at
the edge at which the sequencer leaves its hold state, together with the
clear, and stays high until the run bit falls, so a collar loads at
every edge of a run and at reset, and holds its fail bit and address
between runs as the TAP reads them. Each enable adds an OR of two or
three registers, which is left out of the figures. Before the new gates'
own power the held groups give 2.90 mW (the plan's 2 to 2.5 mW), after
them 1.99 mW, and 3.53 mW with their leaf share.

Other registers hold on the free-running clock but load at every edge of
the peak workload, so a gate on them would stay open. The largest are the
expected-result lines of the slices (600 registers, 1.17 mW), the slice
request registers (120, 0.31 mW), ``r1_table`` (80, 0.16 mW), the delay
lines' ``pred_line`` and ``tag_line`` bits whose data repeat (300,
0.59 mW, priced as rings below), the hit flags of R0 to R4, the front
ends' queue heads and the resolves' ``r4_candidate`` (each 20 registers,
about 0.04 mW). They hold only because the workload repeats its table
numbers and predicates. The configuration's ``action_access_q`` (20
registers, 0.045 mW) could take a gate on ``cfg_mask_q`` and is not
priced.

Delay lines as rings
~~~~~~~~~~~~~~~~~~~~

The 800 data registers of the two delay lines draw 1.965 mW and load
0.812 mW of leaf buffers. As rings of ten entries, each entry behind its
own gate and loaded once in ten cycles, the registers and their leaves
draw a tenth of that. The 20 gates are priced at a closed gate and its
clock pin plus a tenth of an open gate's increment. The read multiplexer
is priced at 400 cells (five for each of the 80 bits of both threads) at
the mean power of the other logic, and the two ten-bit one-hot pointers
at the power of toggling registers on the free-running clock.

.. list-table:: Delay lines (run ``price22``, mW)
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Shift lines
     - Rings
   * - 800 data registers
     - 1.965
     - 0.197
   * - their leaf buffers
     - 0.812
     - 0.081
   * - 20 gates
     - 
     - 0.161
   * - read multiplexer, 400 cells
     - 
     - 0.165
   * - pointers, 20 registers
     - 
     - 0.063
   * - total
     - 2.777
     - 0.667

The rings save 2.11 mW, and 1.38 mW without the leaf share.

Hold repair
~~~~~~~~~~~

The 4,547 hold buffers draw 1.877 mW. For each,
``scripts/power_slack.tcl`` finds its worst hold path at the fast corner
over modes func, mbist and shift, on OpenROAD's extraction as sign-off's.
The path gives its slack, the clock arrival at the launching register (or,
for an input port, at the register that the port's budget counts from),
the arrival at the capturing pin, the pessimism removed, and the delay of
the hold buffers along it. The delay that the path holds beyond 5 ps of
slack is padding that the final wires no longer need. Of the rest, the
part up to the skew (capture less launch, with the pessimism removed)
stands for skew, and what remains would be needed without skew. Each
buffer's power is split in those shares.

.. list-table:: Hold buffers by their worst path (run ``price22``, mW)
   :header-rows: 1
   :widths: 32 12 14 14 14 14

   * - Path
     - Buffers
     - Power
     - Beyond 5 ps
     - Skew
     - Needed
   * - input port to register
     - 1,502
     - 0.848
     - 0.445
     - 0.362
     - 0.040
   * - register to scan input
     - 2,189
     - 0.662
     - 0.631
     - 0.030
     - 0.000
   * - register to SRAM
     - 659
     - 0.293
     - 0.191
     - 0.093
     - 0.009
   * - register to register
     - 197
     - 0.074
     - 0.074
     - 0.000
     - 0.000
   * - all
     - 4,547
     - 1.877
     - 1.342
     - 0.486
     - 0.049

The input ports' paths are worst in mode shift (1,475 of 1,502), where
the capturing registers arrive a median 29.5 ps after the register that
the budgets count from. Most buffers were placed on estimated wires at
the clock-tree and global-route stages (2,710 at the global route), and
on the final wires their paths have a median slack of 25.7 ps (scan
inputs) to 31.1 ps (SRAMs). Skew causes 0.486 mW (26%) of the hold
buffers' power, and 91% of what would remain once the padding beyond
5 ps were gone. With 10 ps kept in place of 5 ps, the padding is
1.150 mW, skew 0.607 mW and the rest 0.120 mW.

Smaller cells
~~~~~~~~~~~~~

A cell whose outputs keep at least 25 ps of setup slack at the slow
corner in modes func and mbist (run ``slack22``) is priced one size
smaller within its family and threshold flavour, among the sizes that
the flow may use. Its internal power scales by the mean of the two
sizes' Liberty internal energy tables, and its input pins' switching by
their capacitance. Hold buffers, the held groups and the delay lines are
left out, since the levers above take them.

.. list-table:: One size smaller (run ``price22``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slack at least
     - Logic cells, mW
     - Registers, mW
     - Total, mW
   * - 25 ps
     - 5,088, 0.230
     - 729, 0.254
     - 0.484
   * - 50 ps
     - 4,750, 0.206
     - 684, 0.235
     - 0.441

At 25 ps the registers gain 0.159 mW from 124 ``SDFHx4`` taken to
``SDFHx3`` and 0.084 mW from 556 ``SDFHx2`` taken to ``SDFHx1``. The
latter differ by 6% in internal energy, and the report shows 1.88 against
1.84 uW for held RVT registers of the two sizes.

Sum against the need
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Levers priced on release 2.2 (run ``price22``, mW)
   :header-rows: 1
   :widths: 52 24 24

   * - Lever
     - Priced
     - Without leaf shares
   * - gates on the held groups
     - 3.531
     - 1.995
   * - delay lines as gated rings
     - 2.111
     - 1.381
   * - hold buffers padding beyond 5 ps on the final wires
     - 1.342
     - 1.342
   * - hold buffers that skew causes
     - 0.486
     - 0.486
   * - one size smaller at 25 ps of setup slack
     - 0.484
     - 0.484
   * - clock tree (trial trees)
     - 
     - 
   * - sum without the tree
     - 7.954
     - 5.688
   * - needed, 123.65 to 118.0 mW
     - 5.650
     - 5.650
   * - margin without the tree
     - 2.304
     - 0.038

Without the tree the levers exceed the need by 2.30 mW as priced, and by
0.04 mW with the leaf shares left out. The leaf shares (1.54 mW for the
held groups, 0.73 mW for the rings) are clock buffer power, so a tree
figure measured on trial trees of release 2.2's netlist should be added
to the second column, not the first, or measured on a netlist that
already holds the new gates and rings. The hold lever is worth its full
figure only if the hold repair runs on the extracted wires, and the
skew part only if the tree takes the port registers nearer the budgets'
reference register.

Checks on bad input
-------------------

Each check of this record was seen to fail on bad input. The first three
are make targets, and the others were run by hand on copies of run
``fast22``'s files.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Bad input
     - Result
   * - ``power-table-bad``
     - sign-off's report cut at 500,000 bytes, in the middle of a line
     - ``...instances.tsv:9623: 1 fields, the header has 6``,
       ``power table: FAIL``, exit 1
   * - ``idle-sim-bad``
     - one context offered on the ingress link in the window
     - ``ERROR 168.832 ns, edge 270: output valid in the idle window``,
       ``IDLE FAIL``, exit 1
   * - ``power-idle-bad``
     - the idle window's VCD cut to half its size
     - ``runs from 159473 to 358385 in its time unit, the window from
       159473 to 660273``, ``vcd activity: FAIL``, exit 1
   * - power table
     - a report that names no file, a report with the column
       ``leakage_w`` renamed, an activity line cut short, a cell that no
       Liberty file holds, a register whose clock pin was moved to a
       data net
     - ``missing file``, ``missing column leakage_w``, ``unread line``,
       ``no Liberty cell INVx9_ASAP7_75t_L``, ``...expect_table[0]$_DFF_P_
       is reached by no clock port``, each with ``power table: FAIL``
       and exit 1
   * - power run of the idle window
     - the window's activity with every 200th pin taken out
     - ``1015 pins have no activity from the window``, exit 1

The table's own sum, which fails where the parts do not add up to the
report's total, was not seen to fail.

Not checked
-----------

* The idle window was run on release 2.2 alone. Release 2.4 has no
  layout yet, and the targets serve ``CHANGE=lp`` unchanged.
* The SRAM views are typical-only abstracts, so the SRAM figures are the
  specification's and not a measure of activity, idle or at the peak.
* The copies of the new gates come from release 2.2's placement and the
  span rule, not from a tree built with them. The read multiplexer is a
  cell count, not a synthesized one, and its timing is not checked.
* The hold shares rest on each buffer's single worst path. Taking
  buffers out changes the loads and wires of their nets, which no run
  has timed.
* The smaller cells were priced on the slack of the unchanged layout,
  with no timing of the cells once resized.
* The clock tree's row is left for the trial trees, which this record
  does not price.
