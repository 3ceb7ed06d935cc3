Sizing run: match slices from the first synthesis
=================================================

The plan sized the block at about 77,000 instances with 16 slices, about
4,500 a slice and 5,000 shared. The first synthesis of the whole RTL, with
the flops, clock gates and register keep policy that the flow uses
(``make synth``, constraints of mode ``func``), gave far fewer:

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 26 26

   * - SLICES
     - cells
     - registers
     - area with macros (um2)
     - estimated slack at 680 ps
   * - 10
     - 22,498
     - 7,396
     - 11,147
     - met, 1 ps
   * - 16
     - 32,137
     - 10,498
     - 16,830
     - met, 3 ps
   * - 20
     - 38,905
     - 12,566
     - 20,667
     - met, 0 ps

A slice costs about 1,700 cells, not 4,500. Every SRAM read is captured
once, the collars compare as the word arrives instead of holding it, and
the delay lines carry the context data without enables. Adding logic to
reach a size is out of scope, so ``SLICES`` is set to 20, the accepted
value nearest 77,000. The block then holds 22 SRAMs (20 action SRAMs and
the two table SRAMs) and the floorplan is drawn for 20 slices.

Figures come from synthesis on the commit that sets ``SLICES`` to 20; the
runs at 10 and 16 override the parameter on the same sources
(``make synth SLICES=N BUILD=...``). The cell counts are before scan
insertion, taps, the clock tree and repair.
