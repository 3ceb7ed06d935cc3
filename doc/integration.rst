Integration notes
=================

Halley-NTR is hardened once and placed 80 times, as every stage of four
pipes of 20 stages. This page gives what the chip needs to place, connect,
clock and test the block. Ports and behaviour are in the interface page.

Placement and pins
------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Pins
   * - west
     - context links ``in_ing_*`` and ``in_egr_*`` from the previous stage,
       which abuts; ``rst_n`` at the south end
   * - southwest corner
     - ``clk``, where the pipe's clock spine ends
   * - north
     - ``slice_*``, each slice's pins over its own column
   * - south
     - pointer lanes ``out_ptr_*`` under their columns, and the resolved
       contexts ``out_ing_*``, ``out_egr_*`` with the credit inputs in the
       west third
   * - east
     - test ports

Signals use M1 to M7. M8 and M9 carry only the power grid, which the chip
feeds from bumps on a 50 um pitch for each rail, the VSS grid offset from
the VDD grid by half a pitch in both directions.

Flow control
------------

The outputs have no ready. The action engine downstream is a fixed
pipeline that takes every output, and the buffer ahead of the next stage
returns one credit for each context or packet that it passes on, on
``out_ing_credit`` or ``out_egr_credit``. After reset the buffer returns
its whole depth as credits, one a cycle. A thread runs at one context a
cycle when it holds at least ``17 + d`` credits, where ``d`` is the number
of cycles from a context on ``out_X_*`` to its credit on the pin: a
context accepted in cycle ``a`` leaves in cycle ``a + 15`` at the
earliest, and a credit on the pin in cycle ``c`` allows a transfer in
cycle ``c + 2``. Fewer credits lower the rate in proportion and lose
nothing.

Configuration in a pipe
-----------------------

Every stage of a pipe executes a packet whose hop count is 0 and passes
on every other packet, with the hop count decreased by one. Software
reaches stage ``k`` of a pipe (0 being the first) with hop count ``k``,
and the reply leaves the last stage with opcode 0. Packets of one pipe
are executed in order.

Clocks and resets
-----------------

``clk`` reaches every register and SRAM within 380 ps of the pin, with at
most 60 ps of skew, at every corner. Neighbouring stages are balanced to
the same insertion delay. ``tck`` is asynchronous to ``clk``.

``rst_n`` must be low for at least 4 cycles of ``clk`` with ``clk``
running. ``trst_n`` must be low at power-up, and ``tms`` must be 1 at the
first rising edge of ``tck`` after it rises.

Test
----

The TAP of every copy is chained by the chip. Each copy's ``IDCODE``
parameter carries the chip's manufacturer field. Memory BIST runs at the
``clk`` rate and takes about 18,000 cycles. Scan uses the 24 chains of
each copy with ``test_mode`` at 1, and shifts at 200 MHz on ``clk``.
