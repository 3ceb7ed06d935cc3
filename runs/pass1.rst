Pass 1: first sign-off of the routed design
===========================================

The first full flow at 20 slices (``make final`` on commit 04be9bf) was
judged by ``signoff run signoff/halley.toml --only
logic,timing,layout,decks -j 8``. The function group (bench, coverage,
mutants, gate simulation) was left out because the bench was not complete.
Power and IR ran on the bench's workload run, which was.

Every check passed except crossings:

::

    FAIL  crossings    9 of 11 items passed, 198 s
            fail unlisted/func: 11 crossings with no [[crossing]] entry:
            u_tap.idcode_shift[15] (tck) to scan_out[3] (clk), ...

Eleven of the 24 chains end in the TAP data-register branch, which runs on
``tck`` outside scan test, so their ``scan_out`` pins are driven from
``tck`` while the port is timed on ``clk``. The port carries data only in
scan test, when ``test_mode`` clocks that branch from ``clk``. The
crossing is listed as scheme other for modes ``func`` and ``mbist`` with
that reason.

.. list-table:: Figures of the run
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Limit
   * - setup slack, func and mbist, SS
     - +13.0 ps
     - 0
   * - setup slack, shift, SS
     - +186.9 ps
     - 0
   * - hold slack, worst corner
     - +3.8 ps (FF)
     - 0
   * - clock latency
     - 301 ps (tck), 275 ps (clk, SS mean)
     - 380 ps
   * - clock skew
     - 34.6 ps
     - 60 ps
   * - clock-pin slew, TT
     - 32.6 ps
     - 60 ps
   * - IR drop, VSS and VDD
     - 1.55 % and 1.37 %
     - 2.4 %
   * - power, workload at TT
     - 94.0 mW (macros 44.5 mW)
     - 
   * - utilization
     - 66.2 %
     - 63 % (outline target)
   * - router violations, DRC, LVS
     - 0, 0, pass
     - 0

The worst setup path is the meter pointer adder of a slice
(``word[61]`` to ``r3_meter[12]``), and the worst hold path a scan input
between two slice registers. Utilization came out at 66.2 % because scan,
hold buffers and the tree add 3.4 points after the floorplan is sized; the
outline is to be sized for the final figure at RTL freeze. The power and
IR figures rest on the SRAMs' abstract views and are estimates.

Not run here: the bench, coverage, mutants and gate-level simulation. The
project's own scripts (clock check, scan shift simulation, BIST on the
netlist) did not exist yet.
