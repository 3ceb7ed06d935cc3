# the netlist is no prerequisite, so that these targets never start a
# layout run; each run traces and reads the file as it stands
NETLIST ?= $(BUILD)/final/$(DESIGN).v
NETSIM = $(BUILD)/netlist_sim
NETSIM_THREADS ?= 4
NETSIM_SEED ?= 1
NETSIM_TIMEOUT ?= 1800
SCAN_REPORT ?=
BAD_SWAP_POSITION ?= 100

# the clock tree has no delay in these runs, so each flop output gets 1 ps
# of clock-to-Q. Without it, the order in which the simulator settles the
# tree's buffers and clock gates within one time step would decide what a
# flop samples. 20 ps was too much: the bench drops rst_n 20 ps before an
# edge, and the cleared flops then changed on that edge.
CLOCK_TO_Q ?= 0.001
NETSIM_CELLS = $(NETSIM)/cells_$(CLOCK_TO_Q).v
NETSIM_MACROS = $(addprefix $(SOURCE),model/halley_model_pkg.sv tb/halley_bench_pkg.sv $(wildcard tb/models/*.v))
NETSIM_RUN = timeout $(NETSIM_TIMEOUT) $(SIM) -nospecify --threads $(NETSIM_THREADS) -I $(SOURCE)tb/netlist $(NETSIM_CELLS) $(NETSIM_MACROS)
TRACE_MODELS = --models "$(PLATFORM)/verilog/stdcell/*.v" "$(SOURCE)tb/models/*.v"

$(NETSIM_CELLS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $(PLATFORM)/verilog/stdcell $@ --clock-to-q $(CLOCK_TO_Q)

define netsim_netlist
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(NETSIM)/bad
	@echo "netlist $(NETLIST), $$(stat -c %y $(NETLIST) | cut -d. -f1)"
endef

# run(log, pass line, netlist, bench, top and plusargs, keep going)
# only the pass line and exit 0 together pass; a crash, a time-out or a
# missing line fails. With keep going set, a failure leaves LOG.failed and
# the recipe goes on.
define netsim_run
	@rm -f $(1).failed; start=$$(date +%s); \
	$(NETSIM_RUN) $(3) $(4) --top $(5) > $(1) 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -q "^$(2)$$" $(1); then \
	    echo "$(notdir $(1)): $(2), $$seconds s"; \
	else \
	    grep -h "ERROR\|FAIL\|error" $(1) | head -n 20; \
	    echo "$(notdir $(1)): failed with exit $$status, $$seconds s; see $(1)"; \
	    $(if $(6),touch $(1).failed,exit 1); \
	fi
endef

# bad input, which must end in the fail line and a nonzero exit
define netsim_expect_fail
	@start=$$(date +%s); \
	$(NETSIM_RUN) $(3) $(4) --top $(5) > $(1) 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h "$(2)\|^chain.*[1-9][0-9]* of\|^ERROR" $(1) | head -n 4; \
	if [ $$status -ne 0 ] && grep -q "^$(2)" $(1); then \
	    echo "$(notdir $(1)): caught, exit $$status, $$seconds s"; \
	else \
	    echo "$(notdir $(1)): NOT caught, exit $$status, $$seconds s; see $(1)"; exit 1; \
	fi
endef

# chain lengths and polarity traced from the netlist
define netsim_trace
	python3 scripts/scan_chains.py $(NETLIST) --lengths $(SCAN_LENGTHS) --out $(1)/scan_chains.txt $(TRACE_MODELS) \
	    $(if $(SCAN_REPORT),--report $(SCAN_REPORT)) $(2) > $(1)/scan_chains.log 2>&1 \
	    || { cat $(1)/scan_chains.log; exit 1; }
	@cat $(1)/scan_chains.log
endef

scan-sim: $(NETSIM_CELLS)
	$(netsim_netlist)
	$(call netsim_trace,$(NETSIM))
	$(call netsim_run,$(NETSIM)/scan_shift.log,SCAN SHIFT PASS,$(NETLIST),$(SOURCE)tb/netlist/scan_shift_tb.sv,scan_shift_tb +chains=$(NETSIM)/scan_chains.txt)

# two SI pins traded between chains 0 and 1, which the trace and the shift
# must each reject, and chain 5 expected one flop longer than traced
scan-sim-bad: $(NETSIM_CELLS)
	$(netsim_netlist)
	$(call netsim_trace,$(NETSIM)/bad,--swap $(BAD_SWAP_POSITION) --swap-out $(NETSIM)/bad/$(DESIGN)_swapped.v)
	@python3 scripts/scan_chains.py $(NETSIM)/bad/$(DESIGN)_swapped.v --lengths $(SCAN_LENGTHS) $(TRACE_MODELS) \
	    --out $(NETSIM)/bad/scan_chains_swapped.txt > $(NETSIM)/bad/scan_chains_swapped.log 2>&1; \
	status=$$?; cat $(NETSIM)/bad/scan_chains_swapped.log; \
	if [ $$status -ne 0 ] && grep -q "^scan chains: FAIL" $(NETSIM)/bad/scan_chains_swapped.log; then \
	    echo "scan_chains_swapped.log: caught, exit $$status"; \
	else \
	    echo "scan_chains_swapped.log: NOT caught, exit $$status"; exit 1; \
	fi
	$(call netsim_expect_fail,$(NETSIM)/bad/scan_swapped.log,SCAN SHIFT FAIL,$(NETSIM)/bad/$(DESIGN)_swapped.v,$(SOURCE)tb/netlist/scan_shift_tb.sv,scan_shift_tb +chains=$(NETSIM)/bad/scan_chains.txt)
	awk '$$1 == 5 { $$2 = $$2 + 1 } { print }' $(NETSIM)/bad/scan_chains.txt > $(NETSIM)/bad/scan_chains_long.txt
	$(call netsim_expect_fail,$(NETSIM)/bad/scan_long.log,SCAN SHIFT FAIL,$(NETLIST),$(SOURCE)tb/netlist/scan_shift_tb.sv,scan_shift_tb +chains=$(NETSIM)/bad/scan_chains_long.txt)

# reset from X
reset-sim: $(NETSIM_CELLS)
	$(netsim_netlist)
	$(call netsim_run,$(NETSIM)/reset.log,RESET PASS,$(NETLIST),$(SOURCE)tb/netlist/reset_tb.sv,reset_tb)

reset-sim-bad: $(NETSIM_CELLS)
	$(netsim_netlist)
	$(call netsim_expect_fail,$(NETSIM)/bad/reset_no_rst_n.log,RESET FAIL,$(NETLIST),$(SOURCE)tb/netlist/reset_tb.sv,reset_tb +skip=rst_n)

# memory BIST through the TAP, in the bench with the netlist for the RTL;
# the second run goes ahead whatever the first gives
define netsim_bench
	$(call netsim_run,$(NETSIM)/bench_$(1).log,BENCH PASS,$(NETLIST),$(SOURCE)tb/halley_tb.sv,halley_tb --seed $(NETSIM_SEED) +seed=$(NETSIM_SEED) +test=$(1),keep going)
endef

bist-netlist: $(NETSIM_CELLS)
	$(netsim_netlist)
	$(call netsim_bench,bist)
	$(call netsim_bench,bist_faults)
	@test ! -f $(NETSIM)/bench_bist.log.failed && test ! -f $(NETSIM)/bench_bist_faults.log.failed

# scan capture: every chain loaded by shifting, capture edges with scan_en 0 in test mode,
# then every flop unloaded and compared with the synthesized netlist, whose registers the
# bench sets in parallel by name and reads by name (scripts/scan_capture_map.py,
# tb/netlist/scan_capture_tb.sv). The reference is no prerequisite either, so that these
# targets never start synthesis; it must come from the run that the netlist was laid out from.
REFERENCE_NETLIST ?= $(SYNTH_NETLIST)
CAPTURE = $(NETSIM)/capture

# TAP state and instruction, capture edges and seed of each run
CAPTURE_RESET = +seed=1 +tap=reset +captures=1
CAPTURE_STATUS_CAPTURE = +seed=2 +tap=capture_dr +instruction=1001 +captures=2
CAPTURE_STATUS_SHIFT = +seed=3 +tap=shift_dr +instruction=1001 +captures=2
CAPTURE_IDCODE_SHIFT = +seed=4 +tap=shift_dr +instruction=0001 +captures=1
CAPTURE_CONTROL_CAPTURE = +seed=7 +tap=capture_dr +instruction=1000 +captures=1
CAPTURE_BYPASS_SHIFT = +seed=6 +tap=shift_dr +instruction=1111 +captures=2

# map(folder): the chains traced from the netlist and paired by name with the reference,
# which is copied under its own module name with its scan registers loadable in parallel
define capture_map
	@test -f $(REFERENCE_NETLIST) || { echo "no reference netlist $(REFERENCE_NETLIST)"; exit 1; }
	@echo "reference $(REFERENCE_NETLIST), $$(stat -c %y $(REFERENCE_NETLIST) | cut -d. -f1)"
	python3 scripts/scan_capture_map.py $(NETLIST) $(REFERENCE_NETLIST) $(TRACE_MODELS) \
	    --macro-models "$(SOURCE)tb/models/*.v" --out-dir $(1) > $(1)/capture_map.log 2>&1 \
	    || { cat $(1)/capture_map.log; exit 1; }
	@cat $(1)/capture_map.log
endef

# the reference and the bench, with the map of folder $(1)
capture_sources = $(1)/$(DESIGN)_reference.v -I $(1) $(SOURCE)tb/netlist/scan_capture_tb.sv
capture_top = scan_capture_tb +map=$(1)/capture_map.txt

# run(name, plusargs), going on whatever it gives
define capture_run
	$(call netsim_run,$(CAPTURE)/capture_$(1).log,SCAN CAPTURE PASS,$(NETLIST),$(call capture_sources,$(CAPTURE)),$(call capture_top,$(CAPTURE)) $(2),keep going)
endef

scan-capture: $(NETSIM_CELLS)
	$(netsim_netlist)
	@mkdir -p $(CAPTURE)
	$(call netsim_trace,$(CAPTURE))
	$(call capture_map,$(CAPTURE))
	$(call capture_run,reset,$(CAPTURE_RESET))
	$(call capture_run,status_capture,$(CAPTURE_STATUS_CAPTURE))
	$(call capture_run,status_shift,$(CAPTURE_STATUS_SHIFT))
	$(call capture_run,idcode_shift,$(CAPTURE_IDCODE_SHIFT))
	$(call capture_run,control_capture,$(CAPTURE_CONTROL_CAPTURE))
	$(call capture_run,bypass_shift,$(CAPTURE_BYPASS_SHIFT))
	@! ls $(CAPTURE)/capture_*.log.failed > /dev/null 2>&1

# a copy of the netlist with the SI pins of one position of chains 0 and 1 swapped, run
# against the chains of the netlist as it is, and a capture with test_mode low, in the run
# whose TAP data registers shift
scan-capture-bad: $(NETSIM_CELLS)
	$(netsim_netlist)
	@mkdir -p $(CAPTURE)/bad
	$(call capture_map,$(CAPTURE)/bad)
	$(call netsim_trace,$(CAPTURE)/bad,--swap $(BAD_SWAP_POSITION) --swap-out $(CAPTURE)/bad/$(DESIGN)_swapped.v)
	$(call netsim_expect_fail,$(CAPTURE)/bad/capture_swapped.log,SCAN CAPTURE FAIL,$(CAPTURE)/bad/$(DESIGN)_swapped.v,$(call capture_sources,$(CAPTURE)/bad),$(call capture_top,$(CAPTURE)/bad) $(CAPTURE_RESET))
	$(call netsim_expect_fail,$(CAPTURE)/bad/capture_test_mode_low.log,SCAN CAPTURE FAIL,$(NETLIST),$(call capture_sources,$(CAPTURE)/bad),$(call capture_top,$(CAPTURE)/bad) $(CAPTURE_STATUS_SHIFT) +capture_test_mode=0)

netlist-sim: scan-sim reset-sim bist-netlist scan-capture
netlist-sim-bad: scan-sim-bad reset-sim-bad scan-capture-bad

.PHONY: scan-sim scan-sim-bad reset-sim reset-sim-bad bist-netlist scan-capture scan-capture-bad netlist-sim netlist-sim-bad
