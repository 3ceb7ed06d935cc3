# The final netlist through reset and an idle window, clock and tck running
# and both links idle, with a VCD of the top's nets over the window
# (tests/cases/idle_tb.sv). Like the other netlist runs it simulates the
# netlist as it stands, and a bad run offers one context in the window,
# which the bench must catch.
IDLE_DIR = $(POWER_OUT)/idle
IDLE_NETLIST = $(POWER_LAYOUT)/$(DESIGN).v
IDLE_EDGES ?= 800
IDLE_RUN = $(IDLE_NETLIST) tests/cases/idle_tb.sv
IDLE_TOP = idle_tb +period_ps=$(CLK_PERIOD) +window_edges=$(IDLE_EDGES)

idle-sim idle-sim-bad: NETSIM_THREADS = 2

idle-sim: $(NETSIM_CELLS) $(SRC)/applied
	@test -f $(IDLE_NETLIST) || { echo "no netlist $(IDLE_NETLIST)"; exit 1; }
	@mkdir -p $(IDLE_DIR)
	$(call netsim_run,$(IDLE_DIR)/sim.log,IDLE PASS,$(IDLE_RUN),,$(IDLE_TOP) +vcd=$(IDLE_DIR)/idle.vcd)

idle-sim-bad: $(NETSIM_CELLS) $(SRC)/applied
	@test -f $(IDLE_NETLIST) || { echo "no netlist $(IDLE_NETLIST)"; exit 1; }
	@mkdir -p $(IDLE_DIR)/bad
	$(call netsim_expect_fail,$(IDLE_DIR)/bad/offer.log,IDLE FAIL,$(IDLE_RUN),,$(IDLE_TOP) +offer)

.PHONY: idle-sim idle-sim-bad
