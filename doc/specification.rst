Specification
=============

Halley-NTR is the table predication and next-table resolution unit of one
match-action stage of a switch. It is built once as a flat ASAP7 block and
placed 80 times, in four pipes of 20 stages. It runs at 1.47 GHz (680 ps)
at the slow corner (SS, 0.63 V, 100 C, 5% OCV), with hold also closed at
the fast corner. The ports, registers and their behaviour are given in the
interface page. This page gives the structure that implements them.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Name
     - Value
     - Meaning
   * - ``SLICES``
     - 16
     - match slices, 10 to 20 accepted; set from the first synthesis
   * - ``MATCH_LATENCY``
     - 4
     - cycles from a slice request to its result, a fixed property of the
       stage's match memories
   * - ``IDCODE``
     - ``0x14854001``
     - TAP identification code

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
     - one per thread: the context delay line from issue to resolution
   * - ``halley_slice``
     - one per slice: request and result registers, expected-result
       line, action SRAM, action word, pointers and the lane registers
   * - ``halley_resolve``
     - one per thread: first hit in table order and the output registers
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
     - three shift-and-add pointers, one-hot table of each hit
   * - R4
     - resolution
     - lowest hit table and slice per thread, next-table select
   * - R5
     - output (south band)
     - pins

From result to output the block takes 6 register stages, within the 7 that
are allowed. A context leaves 10 cycles after its issue cycle F4: 4 of
``MATCH_LATENCY`` and 6 of the result path. The context itself waits in
its thread's delay line for those 10 cycles. The delay line's data shift
every cycle and only its valid bit follows the issue, so the issue
decision drives few flops besides the grants.

The one-cycle arbitration path starts at the two request mask registers
(F3), compares the two masks over all slices, reduces the overlap to one
bit, selects the issuing threads and drives the grants to the slice
request registers in the north band, across the width of the block. It is
the block's critical path by design.
