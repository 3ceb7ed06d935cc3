Interface
=========

Halley-NTR is the table predication and next-table resolution unit of one
match-action stage. This page gives what is seen at its ports and through
its configuration registers, in enough detail to verify the block from it.
Bus widths are given for ``SLICES`` = 20. A per-slice bus is packed with
slice 0 in the low bits, so slice ``s`` of ``slice_req_table`` is
``slice_req_table[4*s+3:4*s]``.

This page describes release 1.2. Release 1.1 differs in two points only:
bit 63 of the action word is reserved (stored and read back, with no
function), and the IDCODE is ``0x14854001`` (version 1). Ports, timing
and latency are the same in both.

Release 2.3 adds the exit ID ``0xFF`` (Processing a context) and returns
IDCODE ``0x34854001`` (version 3), with release 1.2's ports and latency.
Release 2.4 has release 2.3's interface cycle for cycle, with the same
IDCODE, and differs inside only (specification, Clock gating).
Release 2.5 is release 2.4 with three fixes at the ports, and the rules
that they change stand on this page as release 2.5 keeps them: the ready
rule (Context links), the edges at which the TAP loads its instruction
register and run bit (Test access port) and a slice result in the last
cycle of the core reset, which is ignored (Resets). The release notes list
what releases 1.1 to 2.4 do there.
Releases 1.1 and 1.2 at 1.47 GHz and releases 2.1 and 2.2 at 1.6 GHz
have no exit ID, and in them a context that misses with a miss default
of ``0xFF`` leaves with ``pred = P & ~M``.

The speed grade (releases 2.1 and 2.2) has release 1.2's interface without a
change. It runs release 1.2's RTL on a faster clock, and every behaviour
on this page is counted in cycles of ``clk``, so it holds for both grades
cycle for cycle. The ``clk`` period is 680 ps in release 1.2 and 625 ps in
the speed grade (specification, sections Clocks and modes and Speed
grade). The port budgets are given in the integration notes, section
Timing.

Clocks and cycles
-----------------

Every port but the test ports is sampled and driven on the rising edge of
``clk``. Cycle ``n`` is the clock period that ends with rising edge ``n``.
A value "on the pins in cycle ``n``" is driven after edge ``n-1`` and
sampled at edge ``n``. Outputs come straight from registers. In a cycle
in which an output's valid bit (``out_X_valid``, ``out_ptr_valid[s]`` or
``slice_req_valid[s]``) is low, the fields that go with it are 0.

Ports
-----

.. list-table:: Context links (west edge)
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Meaning
   * - ``in_ing_valid``
     - in
     - An ingress context or configuration packet is offered.
   * - ``in_ing_ready``
     - out
     - The block accepts the ingress offer in this cycle.
   * - ``in_ing_cfg``
     - in
     - The ingress offer is a configuration packet.
   * - ``in_ing_tag[15:0]``
     - in
     - Context tag, or the configuration address.
   * - ``in_ing_next_table[7:0]``
     - in
     - Incoming next-table ID, or the configuration command.
   * - ``in_ing_pred[15:0]``
     - in
     - Predication vector, or the configuration write data.
   * - ``in_egr_valid``, ``in_egr_ready``, ``in_egr_tag[15:0]``,
       ``in_egr_next_table[7:0]``, ``in_egr_pred[15:0]``
     - 
     - The egress link, the same without ``cfg``.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion.
   * - ``clk``
     - in
     - Core clock (southwest corner).

.. list-table:: Match slice ports (north edge)
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Meaning
   * - ``slice_req_valid[S-1:0]``
     - out
     - The slice is asked for a match in this cycle.
   * - ``slice_req_thread[S-1:0]``
     - out
     - Thread of the request (0 ingress, 1 egress).
   * - ``slice_req_table[4S-1:0]``
     - out
     - Logical table that the slice serves for that thread.
   * - ``slice_res_valid[S-1:0]``
     - in
     - The slice returns a result in this cycle.
   * - ``slice_res_hit[S-1:0]``
     - in
     - The match hit.
   * - ``slice_res_action[7S-1:0]``
     - in
     - Action index of the hit entry.
   * - ``slice_res_entry[14S-1:0]``
     - in
     - Entry index of the hit entry.

.. list-table:: Resolved outputs (south edge)
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Meaning
   * - ``out_ing_valid``
     - out
     - A resolved ingress context or a configuration reply leaves.
   * - ``out_ing_cfg``
     - out
     - The ingress output is a configuration packet.
   * - ``out_ing_tag[15:0]``
     - out
     - Tag, or the configuration address.
   * - ``out_ing_next_table[7:0]``
     - out
     - Resolved next-table ID, or the configuration command or status.
   * - ``out_ing_pred[15:0]``
     - out
     - Updated predication vector, or the configuration data.
   * - ``out_ing_hit``
     - out
     - Some slice hit for this context.
   * - ``out_ing_credit``
     - in
     - Returns one ingress credit.
   * - ``out_egr_valid``, ``out_egr_tag[15:0]``, ``out_egr_next_table[7:0]``,
       ``out_egr_pred[15:0]``, ``out_egr_hit``, ``out_egr_credit``
     - 
     - The egress output, the same without ``cfg``.
   * - ``out_ptr_valid[S-1:0]``
     - out
     - The slice's pointer lane carries a hit.
   * - ``out_ptr_thread[S-1:0]``
     - out
     - Thread of the hit.
   * - ``out_ptr_instr[8S-1:0]``
     - out
     - Instruction address.
   * - ``out_ptr_action[20S-1:0]``
     - out
     - Action-data pointer.
   * - ``out_ptr_stats[16S-1:0]``
     - out
     - Stats pointer.
   * - ``out_ptr_meter[14S-1:0]``
     - out
     - Meter pointer.

.. list-table:: Test ports (east edge)
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Meaning
   * - ``tck``, ``tms``, ``tdi``, ``tdo``
     - 
     - IEEE 1149.1 test access port. ``tck`` is asynchronous to ``clk``.
   * - ``trst_n``
     - in
     - TAP reset, active low, asynchronous.
   * - ``tdo_en``
     - out
     - ``tdo`` carries data (Shift-IR or Shift-DR).
   * - ``test_mode``
     - in
     - Scan test. Opens every clock gate, clocks the TAP data registers
       from ``clk`` and holds the core reset synchronizer inactive.
   * - ``scan_en``
     - in
     - Scan shift enable.
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - 
     - The 24 scan chains. ``scan_out`` is driven low in the RTL and is
       connected when the chains are stitched.

Every input but ``rst_n``, ``trst_n``, the test ports and ``tck`` must be
stable around the rising edge of ``clk`` within the budgets of the
integration notes, section Timing. ``test_mode`` and ``scan_en`` must be
low in functional operation.

Context links
-------------

A transfer takes place in each cycle in which ``valid`` and ``ready`` are
both high. The sender may change or withdraw an offer while ``ready`` is
low. ``ready`` depends only on the block's own state, never on ``valid``
in the same cycle.

Each thread needs a credit for every transfer. The credit counter of a
thread is 7 bits wide and is cleared by ``rst_n``. Each cycle with
``out_X_credit`` high adds one credit, and each transfer on ``in_X`` takes
one, configuration packets included. ``in_X_ready`` is low while the thread
holds no credit. A credit on the pin in cycle ``c`` is dropped, and sets
the thread's credit-overflow error bit, when the counter holds 127 and no
transfer takes place in cycle ``c``. The buffer ahead of the next stage
returns its initial credits after reset, then one for every context that
it passes on. Full rate needs at
least as many credits as the cycles from acceptance to credit return, as
the integration notes derive.

``in_X_ready`` is also low

* while ``rst_n`` is low, from the cycle in which it falls, and until the
  core reset has been released (see Resets);
* while memory BIST holds the links (see Memory BIST);
* on the ingress link, from the cycle after a configuration packet is
  accepted until the cycle after its reply has left on ``out_ing_*``;
* on the egress link, in cycles ``a + 3`` and ``a + 4`` for an access to
  the egress table SRAM whose packet is accepted in cycle ``a`` (in cycle
  ``a + 3`` alone when ``in_egr_ready`` is already low in cycle
  ``a + 2``);
* while the thread's input queue is full. It holds six accepted contexts
  and packets that have not issued.

In every other cycle ``in_X_ready`` is high, so that an offer is taken in
the first cycle in which it is made.

Every accepted context leaves on its own thread's output, in the order in
which it was accepted. Ingress contexts and configuration packets share
the ingress order. The two threads are independent, except that contexts
of the two threads that issued in the same cycle leave in the same cycle.
The outputs have no ready. The receiver must take ``out_X_*`` in every
cycle, and flow is controlled by the credits alone.

Every output field is 0 in a cycle in which its ``valid`` is low.

Processing a context
--------------------

A context of thread ``X`` with next-table ID ``N`` and predication vector
``P`` is processed as follows.

1. The thread's table SRAM is read at ``N``. The word gives the table mask
   ``M`` (bits 15:0) and the miss default next-table ID ``D`` (bits
   23:16). Bits 31:24 are stored and read back but have no function.
2. The active tables are ``A = M & P``.
3. For each slice ``s`` with map entry ``{enable, table}`` of thread ``X``,
   the slice is requested when ``enable`` is 1 and ``A[table]`` is 1.
   Several slices may serve one logical table.
4. The requested slices are arbitrated (see Arbitration). When the context
   issues, every requested slice gets ``slice_req_valid`` high, with
   ``slice_req_thread`` set to the thread and ``slice_req_table`` to the
   slice's logical table, all in one cycle ``n``.
5. Each requested slice must return its result in cycle ``n + 4``
   (``MATCH_LATENCY``). A missing result is taken as a miss and sets the
   slice's missing-result error bit. A result in a cycle in which the
   slice expects none is ignored and sets its unexpected-result error bit.
   ``slice_res_hit``, ``slice_res_action`` and ``slice_res_entry`` are
   ignored while ``slice_res_valid`` is low.
6. For each slice that hits, the slice's action SRAM is read at
   ``{thread, action[6:0]}`` and gives the action word below.
7. Of the slices that hit, the one whose logical table is lowest wins, and
   of several with that table the lowest slice. The context leaves with
   ``next_table`` set to the winner's next-table ID, or to ``D`` if no
   slice hit, ``hit`` set if any slice hit, ``pred = P & ~M`` and its
   tag unchanged. If the winner's action word has the stop flag (bit 63)
   set, ``pred`` is 0 instead. The stop flag of a slice that hits but
   does not win has no effect. In release 2.3, a context with no hit
   whose ``D`` is ``0xFF``, the exit ID, also leaves with ``pred`` 0. A
   context that hits leaves as above, even when the winner's next-table
   ID is ``0xFF``.
8. In the same cycle, every slice that hit for the context drives its
   pointer lane with ``out_ptr_valid`` high and ``out_ptr_thread`` set to
   the thread.

A context leaves in cycle ``n + 10``, counted from the cycle ``n`` of its
slice requests. Without contention a context accepted in cycle ``a`` has
its requests on the pins in cycle ``a + 5`` and leaves in cycle
``a + 15``. A context with no requested slice issues at once and also
leaves 10 cycles after its issue cycle, with ``hit`` low and next-table
``D``, and in release 2.3 with ``pred`` 0 when ``D`` is ``0xFF``.
Without contention, a context offered every cycle on each thread leaves
at the same rate, two contexts a cycle.

.. list-table:: Action word (256x64 action SRAM of each slice)
   :header-rows: 1
   :widths: 18 30 52

   * - Bits
     - Field
     - Use
   * - 7:0
     - next-table ID on hit
     - ``next_table`` of a winning slice
   * - 15:8
     - instruction address
     - ``out_ptr_instr``
   * - 31:16, 34:32
     - action-data base, shift
     - ``out_ptr_action = ((base << 4) + (entry << shift)) mod 2^20``
   * - 46:35, 48:47
     - stats base, shift
     - ``out_ptr_stats = ((base << 4) + (entry << shift)) mod 2^16``
   * - 60:49, 62:61
     - meter base, shift
     - ``out_ptr_meter = ((base << 2) + (entry << shift)) mod 2^14``
   * - 63
     - stop flag
     - ``pred`` of the context is 0 when the winning slice has it set

``entry`` is the slice's 14-bit entry index. Ingress uses action words 0 to
127 of each slice and egress words 128 to 255.

Arbitration
-----------

The arbiter sees, in each cycle, the context at the head of each thread's
queue with its set of requested slices. A context with no requested slice
issues at once. If the two heads request no common slice, both issue. If
they share a slice, the thread that holds priority issues and the other
waits, and priority then passes to the waiting thread. Priority belongs to
ingress after reset and changes only in a cycle with a conflict. Under full
conflict the two threads therefore alternate, one context a cycle. A
configuration packet that accesses an action SRAM requests that slice like
a context (see Configuration), without a request on ``slice_req_*``.

Configuration
-------------

Configuration packets travel on the ingress link with ``in_ing_cfg`` high.
The fields are

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Request
   * - ``tag[15:0]``
     - address
   * - ``pred[15:0]``
     - write data
   * - ``next_table[2:0]``
     - opcode
   * - ``next_table[7:3]``
     - hop count

The stages of a pipe are configured through one chain of identical blocks.
A packet whose opcode is 0 has already been executed and passes unchanged.
A packet with a non-zero opcode and a non-zero hop count passes with the
hop count decreased by one and nothing else changed. A packet with a
non-zero opcode and a hop count of 0 is executed in this block, and leaves
as its reply with opcode 0 and the status in bits 7:3. Every packet leaves
on ``out_ing_*`` with ``out_ing_cfg`` high and ``out_ing_hit`` low, in order
with the ingress contexts, and takes an ingress credit.

Memories and registers are reached through a 64-bit staging register,
which ``rst_n`` clears.

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 10 18 42 30

   * - Code
     - Name
     - Action
     - Reply data (``pred``)
   * - 0
     - done
     - none, the packet passes unchanged
     - unchanged
   * - 1
     - stage write
     - staging piece ``tag[1:0]`` (bits ``16*k+15:16*k``) takes the data
     - the write data
   * - 2
     - stage read
     - none
     - staging piece ``tag[1:0]``
   * - 3
     - write
     - the target at the address takes the staging register
     - the write data
   * - 4
     - read
     - the staging register takes the target at the address
     - the write data
   * - 5 to 7
     - 
     - none, status 1
     - the write data

Stage write and stage read take only ``tag[1:0]`` of the address and
reply with status 0 at any address. A read of a target narrower than 64
bits fills the upper staging bits with 0. A write to a narrower target
uses the low staging bits.

.. list-table:: Status (reply ``next_table[7:3]``)
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Meaning
   * - 0
     - done
   * - 1
     - unknown opcode
   * - 2
     - unknown address, nothing was written or read; a read leaves the
       staging register unchanged

.. list-table:: Address map (``tag``)
   :header-rows: 1
   :widths: 22 20 58

   * - Address
     - Target
     - Contents
   * - ``0x0000 + s``
     - ingress map, slice ``s``
     - bit 4 enable, bits 3:0 logical table; reset 0
   * - ``0x0020 + s``
     - egress map, slice ``s``
     - as the ingress map
   * - ``0x0040``
     - error
     - sticky error bits, below; a write clears each bit whose staging bit
       is 1
   * - ``0x0041``
     - information
     - read only (writes are ignored with status 0): bits 4:0
       ``SLICES``, bits 7:5 ``MATCH_LATENCY``, bits 15:8 the revision, 1
   * - ``0x1000 + w``
     - ingress table SRAM word ``w``
     - 32 bits, layout under Processing a context
   * - ``0x2000 + w``
     - egress table SRAM word ``w``
     - as the ingress table
   * - ``0x8000 + 256*s + w``
     - action SRAM of slice ``s``, word ``w``
     - 64 bits, the action word

``s`` runs from 0 to ``SLICES-1`` and ``w`` from 0 to 255. Every other
address gives status 2.

.. list-table:: Error register
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Set by
   * - 19:0
     - slice ``s`` (bit ``s``) returned a result that it did not owe
   * - 39:20
     - slice ``s`` (bit ``20+s``) did not return a result that it owed
   * - 40
     - ingress credit overflow
   * - 41
     - egress credit overflow

Bits for slices at or above ``SLICES`` read 0. ``rst_n`` clears the
register. A read accepted in cycle ``a`` returns every result error of
cycle ``a - 1`` and earlier and every overflow of a credit on the pin in
cycle ``a`` or earlier, and a clearing write accepted in cycle ``a`` acts
on the same set.

While a packet is in the block, ``in_ing_ready`` stays low, from the
cycle after its acceptance to the cycle of its reply, so the staging
register and every configuration access have one user at a time. A reply
leaves 10 cycles after its packet issues at the arbiter, which is 15
cycles after its acceptance unless the packet or an ingress context ahead
of it waits there. Packets therefore pass at most one every 16 cycles.

Meeting cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Ingress context ahead of a configuration packet
     - It uses the map, table word and action words from before the
       packet.
   * - Ingress context behind a configuration packet
     - Accepted only after the reply has left, so it sees every effect of
       the packet.
   * - Egress context and a write to the ingress or egress map
     - Each egress context is resolved wholly with the old map or wholly
       with the new one, and once one uses the new map every later one
       does. Every egress context accepted after the reply has left uses
       the new map. Which of the others do is free.
   * - Egress context and a write to the egress table SRAM
     - As for the map: old or new word, in order, and the new word for
       every context accepted after the reply has left. A context that is
       accepted and a table access never use the SRAM in one cycle.
   * - Egress context and a write to an action SRAM
     - The packet and the context are ordered at the arbiter. A context
       that issues before the packet uses the old word, one that issues
       after it the new word, and every context accepted after the reply
       has left the new word.
   * - Configuration read and an egress context
     - The read returns the word as it stands when the packet's access
       takes place, by the same ordering.
   * - Write and read of one address by two packets
     - Packets run one at a time, in order, so the read sees the write.
   * - Configuration packet behind an ingress context that leaves by
       the exit ID (release 2.3)
     - The reply leaves with its data unchanged. The exit applies to
       contexts only.
   * - Memory BIST and traffic
     - See Memory BIST. BIST starts only once every accepted context and
       packet has left.
   * - ``rst_n`` and traffic
     - See Resets.

Resets
------

``rst_n`` is asserted asynchronously and released synchronously. It must
stay low for at least 4 rising edges of ``clk``, with ``clk`` running.

* From the cycle in which ``rst_n`` falls, both ``in_X_ready`` are low, so
  no transfer is accepted while reset is on its way to the logic.
* The core logic is reset at the third rising edge of ``clk`` after
  ``rst_n`` falls, and works normally again from the fifth rising edge
  after ``rst_n`` rises.
* A context or packet accepted before reset may leave before the core
  logic enters reset, each of its outputs (slice requests, pointer lanes,
  the context or reply) whole or not at all, and is otherwise lost. No
  output is driven while the core logic is in reset, and none for a
  context accepted before reset after it.
* Reset clears the pipeline, the queues, the map registers, the staging
  register, the error register, the credit counters, the arbiter's
  priority and the memory BIST engine. It leaves the SRAM contents and the
  TAP alone. A table or action write in a packet that reset loses has
  taken place whole or not at all, and every other word is kept.
* Credits are counted from the fifth rising edge of ``clk`` after
  ``rst_n`` rises, and credits returned before it are lost. ``in_X_ready``
  can rise after that edge, once the thread has a credit. A slice result
  sampled before that edge is ignored and sets no error bit.

``trst_n`` resets the TAP controller to Test-Logic-Reset, the instruction
register to IDCODE and the BIST run bit to 0, at once and without
``tck``. It must stay low for at least 20 ns. ``tms`` must be 1 at the
first rising edge of ``tck`` after ``trst_n`` rises, so that the
controller stays in Test-Logic-Reset at an edge that may fall inside the
release. ``trst_n`` does not reset the core. A BIST run that it stops
leaves the links free within 8 cycles of ``clk`` and the SRAM contents
undefined. ``trst_n`` must be low at power-up, because the BIST run bit
has no other way to a known state while ``tck`` is stopped.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The block
has no device pins, so EXTEST and SAMPLE/PRELOAD select the bypass
register. ``tdo`` changes on the falling edge of ``tck`` and keeps the last
bit shifted out while ``tdo_en`` is low, through ``trst_n`` too. The
instruction register captures ``0001``.
The instruction register and the run bit take their new values at the
falling edge of ``tck`` in Update-IR or Update-DR, and are reset at the
falling edge of ``tck`` in Test-Logic-Reset.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 12 22 16 50

   * - Code
     - Instruction
     - Register
     - Bits
   * - 0000
     - EXTEST
     - bypass
     - 1, captures 0
   * - 0001
     - IDCODE
     - identification
     - 32, captures ``0x24854001`` (``0x34854001`` in release 2.3);
       selected in Test-Logic-Reset
   * - 0010
     - SAMPLE/PRELOAD
     - bypass
     - 1
   * - 1000
     - MBIST_CTRL
     - BIST control
     - 1, bit 0 the run bit; captures the run bit, Update-DR sets it
   * - 1001
     - MBIST_STATUS
     - BIST status
     - ``1 + 9*(SLICES+2)``, 199; read only
   * - 1111, others
     - BYPASS
     - bypass
     - 1, captures 0

The run bit is also cleared by ``trst_n`` and in Test-Logic-Reset. The
status register captures the status while the engine reports done, and
all zeros otherwise. Bit 0, which is shifted out first, is the done bit.
Bits ``1+9*m`` and ``9*m+9:9*m+2`` are the fail bit and the first failing
address of macro ``m`` (0 for a macro that passed), where macro 0 is the ingress table SRAM, macro 1
the egress table SRAM and macro ``2+s`` the action SRAM of slice ``s``.

The IDCODE is ``0x24854001``: version 2, part number ``0x4854`` and a
manufacturer field of 0. Release 2.3 returns ``0x34854001``, version 3.
The value is fixed in the netlist when the block is hardened, so every
copy in the chip returns the same code.

Memory BIST
-----------

Setting the run bit starts memory BIST. The engine lowers both
``in_X_ready``, waits until every accepted context and packet has left,
and then tests all ``SLICES + 2`` SRAMs (22) at once at the ``clk`` rate. It runs March C-
over seven data backgrounds in turn::

    {up or down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up or down (r0)}

where 0 is the background ``B`` and 1 is its complement, with

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - ``B``
     - value (64-bit macros; the 32-bit macros use the low 32 bits)
   * - 0
     - ``0x0000000000000000``
   * - 1
     - ``0x5555555555555555``
   * - 2
     - ``0x3333333333333333``
   * - 3
     - ``0x0F0F0F0F0F0F0F0F``
   * - 4
     - ``0x00FF00FF00FF00FF``
   * - 5
     - ``0x0000FFFF0000FFFF``
   * - 6
     - ``0x00000000FFFFFFFF``

Up is address 0 to 255, and the first and last elements also run up. The
32-bit macros run the seven backgrounds in step with the 64-bit ones, so
their background 6 repeats background 0 inverted. For each macro the
engine keeps a fail bit and the address of the first read that failed.
When all backgrounds are done, the engine reports done and keeps the links
not ready. The SRAM contents are then undefined. The map, staging and
error registers are kept. Both ``in_X_ready`` are low within 5 cycles of
``clk`` of the ``tck`` edge that sets the run bit. Clearing the run bit
returns the engine to idle, and the links are free again within 8 cycles
of ``clk``, counted from the falling edge of ``tck`` in Update-DR or
Test-Logic-Reset that clears it.
A run takes 17,920 operations, one a cycle. If both ``in_X_ready`` are
high when the run bit is set and no accepted context or packet is left to
drain, done follows 17,928 cycles after the first cycle in which both are
low. Setting the run bit again starts a new run with clear status. Writing
1 to a run bit that is already 1 changes nothing. If ``rst_n`` resets the
engine while the run bit is 1, the links stay held from the reset on, and
a new run starts after reset. A status captured in the first cycles after
such a reset may read done with every fail bit clear; it holds the new
run's result once that run reports done.

The fault classes that March C- detects are those of the memory fault
models in Fujiwara, Testing of Digital Systems, section 8.1: cell
stuck-at, transition, coupling and address decoder faults. The seven
backgrounds add coupling faults between bits of one word.

Scan
----

In scan test ``test_mode`` is 1. With ``scan_en`` 1 every chain shifts one
bit a cycle of ``clk``, from ``scan_in[k]`` to ``scan_out[k]``. The chain
lengths differ by at most one flop, and each chain that crosses between
the core clock tree and the TAP data-register branch holds a lockup latch
there. Chains are given in the layout's scan report.
