Specification
=============

Halley-NTR is the table predication and next-table resolution unit of one
match-action stage of a switch. It is built once as a flat ASAP7 block and
placed 80 times, in four pipes of 20 stages. It runs at 1.47 GHz (680 ps)
at the slow corner (SS, 0.63 V, 100 C, 5% OCV), with hold also closed at
the fast corner. The ports, registers and their behaviour are given in the
interface page. This page gives the structure that implements them.

This page describes release 1.2. Release 1.1 has no stop flag (bit 63 of
the action word is stored and read back with no function, and the slices
have no ``r3_stop`` and ``r4_stop``) and its IDCODE is ``0x14854001``
(version 1). The ports, pipeline and layout are otherwise those of
release 1.1, whose final layout release 1.2 changes by an ECO (see the
release notes). The speed grade (release 2.1) has the same structure and
runs at 1.6 GHz (625 ps). Section Speed grade gives what differs.

Release 2.3 (level ``halley_exit``) is release 1.2's RTL with
``eco/exit.patch`` applied after ``eco/stop.patch``. It adds the exit ID
(section Exit ID) and returns IDCODE ``0x34854001`` (version 3). Its
ports, registers and pipeline are those of release 1.2. Releases 1.1 and
1.2 at 1.47 GHz and releases 2.1 and 2.2 at 1.6 GHz keep their function
and have no exit ID.

Release 2.4 (level ``halley_lp``) is release 2.3's RTL with
``eco/lp.patch`` applied after ``eco/exit.patch``, at 1.6 GHz. It has
release 2.3's function cycle for cycle, with the same ports, latency,
configuration, BIST, exit ID and IDCODE (``0x34854001``), and draws less
power. It gates the clock of further register groups that hold through
the peak workload (section Clock gating), and each delay line keeps its
context data in a ring of entries (section Context ring).

Release 2.5 (level ``halley_lp``) is release 2.4 with ``eco/ports.patch``
applied before ``eco/lp.patch``. In each front end the registered ready
counts the cycle's transfer at the pins in place of its own value, each
slice clears its result valid bit in reset, and the TAP loads its
instruction register and run bit at the falling edge of ``tck``
(interface page, Context links and Test access port). Its layout is made
in full by release 2.4's flow and settings.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Name
     - Value
     - Meaning
   * - ``SLICES``
     - 20
     - match slices, 10 to 20 accepted; set from the first synthesis
   * - ``MATCH_LATENCY``
     - 4
     - cycles from a slice request to its result, a fixed property of the
       stage's match memories
   * - ``IDCODE``
     - ``0x24854001``
     - TAP identification code, version 2 (``0x34854001``, version 3, in
       releases 2.3 and 2.4)

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``halley``
     - top level
   * - ``halley_front``
     - one per thread: input register, credit counter, table SRAM read,
       table word, request mask and the queue in front of the arbiter
   * - ``halley_arbiter``
     - overlap test of the two request masks, issue, rotating priority and
       grant
   * - ``halley_delay``
     - one per thread: the context delay line from issue to resolution, a
       ring of entries in release 2.4
   * - ``halley_slice``
     - one per slice: request and result registers, expected-result
       line, action SRAM, action word, pointers and the lane registers
   * - ``halley_resolve``
     - one per thread: first hit in table order, the winner's stop flag,
       the exit term of release 2.3 and the output registers
   * - ``halley_config``
     - configuration packets, staging register, map and error registers
   * - ``halley_tap``
     - IEEE 1149.1 controller, instruction and data registers
   * - ``halley_mbist_ctrl``
     - March C- sequencer and its operation register
   * - ``halley_mbist_collar``
     - one per SRAM: compare, fail bit and first failing address
   * - ``halley_sram_action``, ``halley_sram_table``
     - wrappers of the 256x64 and 256x32 SRAMs, with the BIST input select
   * - ``halley_reset_sync``
     - core reset synchronizer
   * - ``halley_sync``
     - two-flop synchronizer
   * - ``halley_clock_gate``
     - clock gate, open in ``test_mode``
   * - ``halley_clock_mux``
     - test clock select of the TAP data registers

Pipeline
--------

Each register stage below takes one cycle. The path from acceptance to the
slice request depends on arbitration; the path from the slice result to
the output is fixed.

.. list-table:: Acceptance to slice request
   :header-rows: 1
   :widths: 10 30 60

   * - Stage
     - Register
     - Work in the cycle before it
   * - F0
     - input
     - pins to register
   * - F1
     - (table SRAM)
     - the SRAM takes the next-table ID as its address
   * - F2
     - table word
     - SRAM read data, captured in the cycle after the read
   * - F3
     - request mask
     - active tables and the map; the head of the queue in front of the
       arbiter
   * - F4
     - slice request (north band)
     - overlap, issue and grant, driven out of this register

.. list-table:: Slice result to output
   :header-rows: 1
   :widths: 10 30 60

   * - Stage
     - Register
     - Work in the cycle before it
   * - R0
     - result input (north band)
     - pins to register, check against the expected-result line
   * - R1
     - (action SRAM)
     - the SRAM takes ``{thread, action}``
   * - R2
     - action word
     - SRAM read data
   * - R3
     - pointers and hit vectors
     - three shift-and-add pointers, and for each hit a thermometer of the
       tables at or above its own
   * - R4
     - resolution
     - lowest hit table and slice per thread, next-table select
   * - R5
     - output (south band)
     - winner's next-table ID and stop flag, the exit term in release
       2.3, pins

The stop flag (action word bit 63) follows the next-table ID through the
slice, in ``r3_stop`` of the R3 pointer group and ``r4_stop`` of the R4
lane, on the same gated clocks. Each resolve selects the winner's flag with
the one-hot winner that selects its next-table ID, and a context that hits
a stopping winner loads 0 into ``out_pred_q``.

From result to output the block takes 6 register stages, within the 7 that
are allowed. A context leaves 10 cycles after its issue cycle F4: 4 of
``MATCH_LATENCY`` and 6 of the result path. The context itself waits in
its thread's delay line for those 10 cycles. The delay line's data shift
every cycle and only its valid bit follows the issue, so the issue
decision drives few flops besides the grants. In release 2.4 the data
wait in a ring of entries instead (section Context ring).

The one-cycle arbitration path starts at the two request mask registers
(F3), compares the two masks over all slices, reduces the overlap to one
bit, selects the issuing threads and drives the grants to the slice
request registers in the north band, across the width of the block. It is
the block's critical path by design.

Exit ID
~~~~~~~

In release 2.3 the next-table ID ``0xFF`` is the exit ID. A context that
misses and whose miss default is ``0xFF`` leaves the pipe's tables with
``pred`` 0. Each resolve forms the exit term ahead of its output
register (R5) from registers that release 1.2 already has, and masks the
input of ``out_pred_q`` with it beside the stop term. It adds no
register, port or stage.

.. list-table:: Inputs of the exit term ``context_exit``
   :header-rows: 1
   :widths: 25 40 35

   * - Signal
     - Register
     - Exit when
   * - ``r4_hit``
     - the resolve's R4 hit register
     - low
   * - ``packet``
     - last bit of the delay line's ``cfg_line`` (ingress only, 0 in
       egress)
     - low
   * - ``ctx_default``
     - last byte of the delay line's ``default_line``
     - ``0xFF``

A configuration packet reads no table word, so it reaches the resolve
with the miss default of the last word that the ingress thread read, and
never with a hit. The term is held off packets, because a reply behind a
context whose default was ``0xFF`` would otherwise leave with its data
cleared.

Context ring
~~~~~~~~~~~~

In release 2.4 each delay line keeps the context data (16-bit tag,
16-bit pred and 8-bit miss default) in a ring of 10 entries in place of
10 shifting stages. Each of the 800 data registers of the two lines then
loads once in 10 cycles in place of every cycle. The valid bits and the
ingress packet flags stay shift registers, because the configuration
block reads them stage by stage (the action slot and the idle test).

A 4-bit write pointer is cleared by the core reset and advances at every
edge, from 9 back to 0. At each edge the entry at the pointer takes the
line's input. Each entry's registers are clocked through a gate of their
own, whose enable is the decode of the pointer, and the same decode
selects the input in front of them, so that an entry also holds while
``test_mode`` opens its gate. The line's output is the entry at the
pointer, through a 10-to-1 multiplexer. That entry is the oldest one,
which the next edge overwrites, so a context leaves the ring in the cycle
and with the data with which it left the last stage of release 2.3.

From a value above 9 the pointer counts on to 15 and wraps to 0, so it
enters the ring within six cycles from any value. An entry that has not
been written since the core reset holds an undefined value, as a stage
of release 2.3's line did, and the valid bits keep it from the outputs.
The pointer's decode and the multiplexer lie on the path from the delay
line into the resolved output register (R5).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Period
     - Reaches
   * - ``clk``
     - 680 ps (``func``, ``mbist``; 625 ps in the speed grade), 5 ns
       (``shift``)
     - every core register and SRAM, and in ``test_mode`` the TAP data
       registers
   * - ``tck``
     - 20 ns, asynchronous to ``clk``
     - the TAP controller, instruction register, run bit and TDO flop, and
       outside ``test_mode`` the TAP data registers

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Held
     - Timed
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - the function at 680 ps and the TAP at 20 ns; crossings bounded
   * - ``mbist``
     - ``test_mode`` 0, ``scan_en`` 0, BIST select 1
     - the BIST operation pipeline and collars at 680 ps
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` free
     - shift and capture at 5 ns, with the TAP data registers on ``clk``

Mode ``shift`` leaves ``scan_en`` free, so that it times the capture paths
between the core tree and the TAP data-register branch as well as the
chains.

The clock crossings are the BIST start synchronizer (run bit into
``clk``), the done synchronizer (into the TAP data-register clock), the
status capture, which is qualified by the synchronized done, and the core
reset synchronizer. Each crossing path has a maximum delay of one ``clk``
period and no hold check.

Clock structure
---------------

``clk`` enters at the southwest corner. A trunk on M6 and M7 runs from the
pin to the centre of the die and feeds an H-tree over the macro columns.
The clock gates sit at one depth, directly below the taps of that tree,
and the registers and macro clock pins below each tap are balanced by the
tree builder with every gated net listed. Insertion delay is at most 380
ps and skew at most 60 ps at every corner.

.. list-table:: Clock budget
   :header-rows: 1
   :widths: 40 20 20

   * - Part
     - Insertion
     - Skew
   * - trunk, pin to die centre
     - 150 ps
     - 
   * - H-tree to the taps
     - 120 ps
     - 15 ps
   * - below the taps
     - 80 ps
     - 45 ps
   * - total
     - 350 ps (limit 380)
     - 60 ps

``tck`` has a small tree of its own at the east end.

Skew is the spread of the clock arrival times over every sequential
clock pin of ``clk`` (flops, SRAM clock pins and the lockup latches), at
one corner and from one analysis (late arrivals against late, early
against early). Each pin counts at the edge on which it acts, so the
lockup latches, which open when the clock falls, count at the falling
edge, measured from the falling edge at the pin. The 5% derates belong to the
timing checks and are not added to it a second time. The project's clock
check reports insertion delay, skew and the slew at every pin of the tree,
tap by tap, in each mode at the slow, typical and fast corners.

Clock gating
------------

Nine kinds of register group are clocked through a clock gate (an ICG
cell behind the ``halley_clock_gate`` wrapper). A gated register loads only at a
clock edge at which its gate's enable is high, and holds otherwise. When
``test_mode`` is high every gate passes every edge. The enable of each
gate is a function of the registers named below and of nothing else, so
each group loads at exactly the edges given here.

.. list-table:: Gated register groups
   :header-rows: 1
   :widths: 30 15 55

   * - Group
     - Copies
     - Loads at the edge ending a cycle in which
   * - table word (front end)
     - one a thread
     - the thread's table SRAM was read in the cycle before, by a context
       lookup or by a configuration read (the read data is valid in this
       cycle)
   * - skid slot (front end)
     - one a slot and thread
     - a context leaves the table word stage and the write pointer points
       at this slot
   * - action word (slice)
     - one a slice
     - the slice's action SRAM was read in the cycle before, for a result
       or for a configuration read
   * - pointer stage (slice)
     - one a slice
     - the action word holds a hit
   * - lane stage (slice)
     - one a slice
     - the pointer stage holds a hit
   * - lane output register (slice)
     - one a slice
     - the lane stage holds a hit, or the output is valid (so that it
       clears), or the core reset is asserted
   * - resolved output register
     - one a thread
     - a context is resolved, or the output is valid (so that it clears),
       or the core reset is asserted
   * - register map
     - one a thread
     - a configuration write to that thread's map takes effect, or the
       core reset is asserted
   * - staging register (configuration)
     - one
     - a staging write, a read-back load or the core reset

The table word, the action word, the pointer stage and the lane stage
are used only in the cycle after they load, so a gate held open on one of
them would change no value at the ports. These gates save power, and
they are held to the rules above by the equivalence check of each netlist
against the RTL, not by behaviour at the ports.

Release 2.4 gates six more kinds of group, whose registers hold through
the peak workload. Releases 1.1 to 2.3 do not have them. The rules above
apply to them as well.

.. list-table:: Gated register groups of release 2.4
   :header-rows: 1
   :widths: 28 12 14 46

   * - Group
     - Registers
     - Copies
     - Loads at the edge ending a cycle in which
   * - BIST collar
     - 54 (action SRAM), 50 (table SRAM)
     - 22, one per SRAM
     - the BIST engine is active
   * - BIST controller (sequencer, march position, operation register and
       counters)
     - 42
     - one
     - the BIST engine is active
   * - packet registers (configuration): reply, index, word, write flag,
       targets, table thread and action mask
     - 63
     - one
     - a configuration packet is accepted, or the core reset is asserted
   * - error register (configuration)
     - 42
     - one
     - a slice flags an unexpected or missing result, a thread's credits
       overflow, the error register is written, or the core reset is
       asserted
   * - read-back registers (configuration): register value and action
       word on their way to staging
     - 106
     - one
     - its enable register ``readback_due`` is set, one cycle after a
       packet is accepted, a register is written, an error is flagged,
       the core reset is asserted or an action word is selected for
       read-back (``cfg_mask_q`` not 0)
   * - context ring entry (delay line)
     - 40
     - 20, one per entry and thread
     - the write pointer points at the entry

The BIST engine is active while the core reset is asserted, the
synchronized run bit is high or the controller holds the threads
(``hold``), and in the four cycles after the last one in which hold or
the core reset was high. The march position can move at the edge that
drops hold, and the collars' check registers follow it four edges later.
The read-back registers copy their sources at every edge, so their enable
is registered and opens the gate one cycle after a source can change.

Except in the context ring, each group keeps release 2.3's own load
conditions behind its gate. The gate removes only edges at which its
registers hold, and ``test_mode`` adds only such edges, so every register
that release 2.3 has loads the same value at the same edges in release
2.4. The ring's write select stands in front of its registers in the
same way (section Context ring).

In sign-off's power report of release 2.2 (run ``fast22``) a gate copy
draws about 11.6 uW at the peak workload, and a register that holds draws
about 1.9 uW when it is clocked and 0.25 uW behind a closed gate. A group therefore pays for its gate from about 7 registers,
and only groups of about 16 or more are gated, because the clock-tree
stage can split a gate into copies under the 50 um span rule. Registers
that load at every edge of the peak workload, such as the expected-result
lines and ``r3_above``, gain nothing from a gate and stay on the open
clock.

RTL freeze
----------

The RTL is frozen at commit db62142, the last change to ``rtl/``, with
``SLICES`` = 20. The outline below was fixed with it. A later change to the
RTL needs a reason from a report, a review or a failing test, and is
recorded in ``runs/``.

Release 2.4's RTL is frozen at commit b79eba7, ``eco/lp.patch`` on release
2.3's sources, with release 2.2's outline (run record Release 2.4 first
layout and RTL freeze).
Release 2.5's RTL adds ``eco/ports.patch`` to it (run record Release 2.5).

Floorplan
---------

The die is 2:1, with its long axis east-west. The SRAMs stand in two
rows, even slices in the upper row and odd slices in the lower one, so a
column holds two slices. Slice 0 faces west across a 16 um channel to the
two table SRAMs, which are mirrored to face it, ingress above and egress
below. The later columns pair up, mirrored back to back 4 um apart, and
each pair's pin edges face channels of at least 10 um. Macros keep a 2 um
halo. The band between the rows holds the arbiter, the delay lines,
resolution and the BIST operation pipeline, and the bands above and below
the rows hold the slice port and lane registers. Pins follow the data flow
as the integration notes give them.

The outline was fixed at RTL freeze, from the routed design of the trial
outline (die 268.38 x 134.19 um), whose cells, taps and macros covered
23,385 um2, 66.5% of its core. A core of 23,385 / 0.63 = 37,119 um2,
1.08 um inside a 2:1 die on every side, needs a die 137.85 um high. The
core height is rounded to whole rows (503 rows of 0.27 um) and the width
to two placement sites. The die area is held by a goal of the
specification's limits (38,000 to 38,100 um2), so sign-off fails if the
outline moves.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Width x height
     - Area
   * - die
     - 275.940 x 137.970 um
     - 38,071 um2
   * - core
     - 273.780 x 135.810 um
     - 37,182 um2
   * - routed utilization, run ``freeze``
     - 
     - 63.0%

The power grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch
(the M5 straps also reach the SRAMs' M4 supply pins), M7 straps at a
10.8 um pitch, and 1.6 um M8 and M9 straps at a 6 um pitch. Every rail
joins an M3 strap under each M5 strap of its net, and one stack of vias
in four goes on up from M3 to the M5 strap, staggered from column to
column, so that the stacks' pads on M4 leave horizontal tracks free.
Each rail's bumps lie on a 50 um grid, the VSS grid offset from the VDD
grid by half a pitch in both directions, and each bump feeds the M9
straps under a 16 um pad.

Speed grade
-----------

The speed grade (release 2.1, level ``halley_fast``) is release 1.2 on a
625 ps core clock in modes ``func`` and ``mbist``. It is built from
release 1.2's RTL without a change, so its ports, registers,
configuration, BIST and cycle behaviour are those of release 1.2. The
result path keeps its 6 stages, and a context leaves 10 cycles after its
issue cycle and 15 after its acceptance. Shift stays at 5 ns and ``tck``
at 20 ns, and BIST runs at the ``clk`` rate, 625 ps. The outline, the
macro placement, the pins and the bumps are those of release 1.2, and a
chip can place a copy of either grade at the same site.

.. list-table:: Speed grade against release 1.2
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Release 1.2
     - Speed grade
   * - ``clk`` period, ``func`` and ``mbist``
     - 680 ps
     - 625 ps
   * - port-register window, 5% of the period
     - 34 ps
     - 31.25 ps
   * - scan port budget in ``func`` and ``mbist``, 20% of the period
     - 136 ps
     - 125 ps
   * - SRAM power, 256x64 and 256x32
     - 2.0 and 1.2 mW
     - 2.18 and 1.31 mW
   * - pins, pin order and layers
     - release 1.1's
     - release 1.1's
   * - M7 power strap pitch
     - 10.8 um
     - 5.4 um
   * - clock gate copies
     - one for each tap
     - one for each tap and part of at most 50 um
   * - delay buffers ahead of the tap buffers
     - none
     - as many as align the taps' latest registers
   * - slew aim of the trees below the taps
     - the tree builder's default
     - 30 ps
   * - half-density band of the placer under the clock spine
     - from x 130 um
     - from x 20 um
   * - placer's congestion aim
     - its own capacities, demand at most 1.0 of them
     - the global router's capacities, demand at most 0.9 of them
   * - trees below the taps
     - built together
     - each built alone
   * - TAP data-register clock mux
     - drives the branch's tree
     - drives one BUFx12f beside it, which drives the tree
   * - SRAM clock buffer
     - 2 um off the SRAM's pin edge
     - on the first M5 strap into the channel
   * - ECO on the routed design
     - one round, hold with 10 ps of margin
     - two rounds on the extracted wires, hold with 0.5 ps of margin,
       then setup with 1 ps of margin

The port-register window bounds the clock arrival at every register on a
port against the mean arrival at the block's registers, from which the
port budgets count. The SRAM power figures are scaled with the clock
frequency (680/625).

The port budgets are not scaled. The neighbouring stages' delays and the
wires to the match memories do not shrink with this block's clock, so
each edge keeps its budget outside the block in picoseconds, and the
block's share is the period less that budget. Budgets scaled with the
period would leave 312 ps outside on the north edge, and the block could
then take 312 ps inside, which with the real 340 ps outside needs 652 ps
of a 625 ps cycle.

.. list-table:: Share of a port path inside the block
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Outside
     - Inside at 680 ps
     - Inside at 625 ps
   * - ``in_*`` (west), in and out
     - 270 ps
     - 410 ps
     - 355 ps
   * - ``slice_*`` (north), in and out
     - 340 ps
     - 340 ps
     - 285 ps
   * - ``out_*`` (south)
     - 300 ps
     - 380 ps
     - 325 ps

The setup uncertainty (20 ps) and the port register's clock offset from
the mean arrival come out of the inside share. The north edge is the
tightest, and its port registers are placed and clocked for 285 ps.

The speed grade's RTL is frozen with release 1.2's: ``rtl/`` at commit
db62142 with ``eco/stop.patch`` as split in commit b177cca, and
``SLICES`` = 20. It is synthesized and laid out in full for 625 ps by the
flow of release 1.1 with the settings below, in the unchanged outline
(275.94 x 137.97 um), with the same macro placement and placer draw. A
goal on ``die_area_um2`` in ``signoff/halley_fast.toml`` (38,000 to
38,100 um2) fails sign-off if the outline moves. In place of placing the
pins from the netlist, the floorplan copies release 1.1's pins from that
release's floorplan, shape by shape (setting ``FLOW_PINS_FROM``), and
``make CHANGE=fast check-pins`` compares the pins of the final layout
with release 1.1's. A later change to the speed grade's RTL needs a
reason from a report, a review or a failing test, and goes into a patch
of its own after ``eco/stop.patch``.

The clock tree has the structure given under Clock structure, with three
further rules (``CTS_SETTINGS`` in the Makefile):

* Where the registers of one clock gate under one tap spread wider than
  50 um (half perimeter of their bounding box), the clock-tree stage
  splits them into parts no wider than that, each with its own copy of
  the gate on the same enable (``FLOW_CLOCK_GATE_SPAN=50``). The copies
  share the enable, and each group still loads at the edges given under
  Clock gating. At 625 ps a skid-slot gate that drove ten leaf buffers
  over 54 x 25 um read 63 ps of clock slew at the slow corner (run
  ``fast1``), against 60 ps.
* The H-tree balances the inputs of the taps, not their latest registers.
  Each tap takes ``BUFx4`` cells ahead of its tap buffer, about 23 ps each
  at the slow corner, until its latest register comes near the latest
  register of the latest tap, and at most 6 ps past it
  (``FLOW_CLOCK_ALIGN_TAPS=1``). The taps are aligned before the TAP
  data-register branch and the lockup latches are placed, and those
  follow the registers' mean arrival.
* The trees below the taps are built for 30 ps of slew
  (``FLOW_CLOCK_TAP_SLEW=30``).

Two layout settings differ as well. The placer holds the cells within
5 um of the core's middle line at half density from x 20 um to 212 um
(``FLOW_SPINE_FROM=20``), which takes in the clock trunk's run along the
middle band. Release 1.1's flow starts the band at x 130 um. The M7 power
straps are at a 5.4 um pitch in place of 10.8 um (``FLOW_M7_PITCH=5.4``).
With release 1.2's grid the VSS drop in the north band, the part of the
die farthest from the VSS bumps, read 2.42% against 2.4% at 1.6 GHz (run
``fast15``). The other layers of the grid and the bumps are release
1.2's.

Release 2.4 keeps this structure and builds it for less power
(``CTS_SETTINGS`` of ``CHANGE=lp``). Its clock buffers are LVT
(``FLOW_CLOCK_FLAVOUR=L``). The trees below the clock gates aim at 40 ps
of slew and end in ``BUFx12f`` leaves (``FLOW_CLOCK_GATED_SLEW=40``,
``FLOW_CLOCK_GATED_LEAF_BUFFER=BUFx12f``), while the trees below the taps
keep the 30 ps aim, and the trunk takes a buffer every 150 um
(``FLOW_CLOCK_TRUNK_STEP=150``). Hold is repaired after the tree on
placement estimates and in the ECO on extracted wires, not on the global
routes, and the ECO's first round takes each logic cell with 80 ps of
setup slack one drive smaller before its last round repairs on the
routed wires. At the slow corner the own clock check reads at most
53.1 ps of clock-pin slew, 333.6 ps of insertion and 52.9 ps of skew at
draws 3, 1 and 2 (runs ``lp24``, ``lp24d1`` and ``lp24d2``), within the
55 ps and 340 ps that a change of the tree may take.

Release 2.5's ECO also gives the clock buffers of a branch that serves one
lockup latch alone the SLVT flavour of their size, before its first
repair. A lockup latch opens on the falling edge of ``clk``, which crosses
the LVT tree about 27 ps later than the rising edge at the slow corner,
and such a latch was the tree's latest sink. Release 2.5's own clock
check reads 52.2 ps of clock-pin slew, 336.1 ps of insertion and 54.4 ps
of skew at the slow corner (run ``lp25b``, draw 3).

Spare cells
-----------

From release 2.2 on, the speed grade holds spare cells, so that a later
revision can be made in the metal layers alone. The floorplan stage
places them before global placement as fixed cells named ``spare_*``,
in 68 islands (``flow/spares.tcl``). Each island has two row segments of
six spare cells, and each segment has a ``TIEHIx1`` and a ``TIELOx1`` of
its own, which tie every spare input so that every spare output rests
low. The outputs are left open. All are LVT cells. The two islands in the
2.2 um strip east of the last column hold the same twelve cells in four
segments of three.

.. list-table:: Spare cells of an island
   :header-rows: 1
   :widths: 50 25 25

   * - Cell
     - Per island
     - Inputs tied
   * - ``INVx2``, ``BUFx4``
     - 1 each
     - high, low
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - high
   * - ``NAND4xp75``, ``NOR4xp75``
     - 1 each
     - high
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - high
   * - ``XOR2x2``, ``AO22x1``
     - 1 each
     - low
   * - ``TIEHIx1``, ``TIELOx1``
     - 2 each (4 in the east strip)
     - none

The mix covers the exit change of release 2.3 and one more change of its
size. An 8-bit compare with a constant takes two 4-input gates and a
2-input gate, a qualifying term two 2-input gates, and the mask of an
enable one ``AO22x1`` with one pair tied low (an AND) or a 2-input gate.
A register's output comes inverted (``DFFHQN``), so both NAND4 and NOR4
are kept. ``XOR2x2`` is taken in place of ``XOR2x1``, whose M2 pin the
detailed placer finds blocked under the supply via stacks.

The islands are sited from the macro columns. Two stand in each channel
between SRAM columns for each SRAM row, at a quarter and three quarters of
the row's height, and 14 stand along the middle of each band, about 19.6 um
apart. One stands in the middle of the east strip for each SRAM row,
beside the TAP's registers at the test pins. An island that would touch a gcell over 90% of its horizontal
capacity in the congestion maps of ``flow/hot_gcells.txt``, or a channel
mouth (4 um into the channel and into the band), moves to the nearest
place clear of them, within 8 um along the row and 4 um across.

Spare cells and their tie nets are ``dont_touch`` in every stage, so no
repair, tree or scan step takes or moves them. They hold no flip-flop, so
the scan chains, the clock tree and the scan description are unchanged,
and a change that needs a register is a base-layer change. Sign-off's
structure check needs no allowance for them, since a tied input is driven
and an open output makes no net. The outline was fixed before the spares
existed, so the routed utilization is held to 63% within one point
without them, and the spares' share is given beside it.

A metal-only change takes the nearest free spares of the types that it
needs, disconnects their inputs from the ties, connects them to the logic,
and connects their outputs. No cell is added, removed, resized or moved,
and the fill stays. The changed nets are routed again by the router's
incremental mode, and the rest of the routing stays. Timing can then be
repaired only with a spare, such as a spare buffer. The GDS of the two
releases may differ on M1 to M9 and V1 to V8 alone.

Resets
------

``rst_n`` passes through two flops with asynchronous clear, whose output
gates both ``ready`` outputs, and then through two plain flops, whose
output is the synchronous core reset. The core reset therefore asserts and
releases on a clock edge and is timed as an ordinary path in every mode.
In ``test_mode`` the asynchronous clear is held off and scan controls the
core reset through the two plain flops. ``trst_n`` clears the TAP
controller, the instruction register and the run bit directly. The
minimum lengths and the behaviour at the ports are given in the interface
page.

Scan
----

Every flop on ``clk`` is a scan flop (ASAP7 ``SDFH``, which has no
asynchronous reset). The 17 registers that stay plain are the two reset
synchronizer flops, which have an asynchronous clear, and the TAP's own
registers on ``tck``: the four state bits, the four instruction bits and
the run bit with asynchronous set or clear, the four instruction shift
bits, and the two falling-edge flops (the shift flag and the TDO bit). The
layout flow swaps the flops after the floorplan and stitches 24 chains in
placement order after the first global placement. The chain lengths differ
by at most one flop. A lockup latch (``DLLx1``, which timing repair may
size up to ``DLLx2``) sits wherever a chain passes between the core tree
and the TAP data-register branch, which is a domain of its own in function
and sits late in the tree in ``shift``. The clock gates open when
``test_mode`` is 1.
