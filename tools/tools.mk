PNR = laypnr -exit -no_splash -threads $(PNR_THREADS)

# The placer's draw. Of seeds 1 to 4 on this flow and netlist, seed 3 was
# the one whose global route ended with no edge over capacity, and its
# clock tree met the skew target (run record Closure, Placement draws).
PLACER_SEED ?= 3
PLACER_DRAW = -random_seed $(PLACER_SEED)
SIM = poppy sim

GATESYN_LIBS = $(foreach lib,$(LIBERTY_FILES),--lib $(lib))

# synthesis
$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FUNC) $(CONSTRAINTS)/interface.sdc tools/synth.tcl $(SYNTH_DIR)/settings.txt
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(SDC_FUNC) SYNTH_THREADS=$(SYNTH_THREADS) SLICES=$(SLICES) \
	    gatesyn tools/synth.tcl $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.txt

# each mode timed on the netlist with ideal clocks
SYNTH_TIMING = $(foreach mode,func shift mbist,$(SYNTH_DIR)/timing_$(mode).txt)
synth-timing: $(SYNTH_TIMING)
$(SYNTH_DIR)/timing_%.txt: $(SYNTH_NETLIST) $(CONSTRAINTS)/%.sdc $(CONSTRAINTS)/interface.sdc constraints/timing.tcl
	MODE=$* SDC=$(CONSTRAINTS)/$*.sdc NETLIST=$(SYNTH_NETLIST) $(PNR) constraints/timing.tcl > $@ 2>&1 || { tail -n 20 $@; exit 1; }
	@grep -h -A1 "^worst slack\|^mode" $@

# equivalence against the RTL
# eqcheck refuses inputs in its own folder and paths through a link, so it
# runs in the real folder with its inputs in in/
EQCHECK_THREADS ?= 4
EQCHECK_WALL ?= 1800
EQ_SYNTH = $(BUILD)/eqcheck/synth
EQ_ROUTE = $(BUILD)/eqcheck/route

equiv: $(EQ_SYNTH)/passed
equiv-route: $(EQ_ROUTE)/passed

define eqcheck_job
	libs=$$(printf "'%s', " $(LIBERTY_FILES)); \
	sed -e "s|@LIBERTY@|$${libs%, }|" \
	    -e "s|@THREADS@|$(EQCHECK_THREADS)|" -e "s|@WALL@|$(EQCHECK_WALL)|" \
	    tools/eqcheck/$(if $(2),$(2),job).yaml.in > $(1)/job.yaml
	cd "$$(realpath $(1))" && start=$$(date +%s) \
	    && { eqcheck --config job.yaml > run.log 2>&1 || { tail -n 20 run.log; exit 1; }; } \
	    && echo "eqcheck $(1): $$(grep -o 'Verdict: [A-Z]*' run.log), $$(( $$(date +%s) - start )) s" | tee result.txt
	touch $(1)/passed
endef

$(EQ_SYNTH)/passed: $(SYNTH_NETLIST) tools/eqcheck/job.yaml.in
	rm -rf $(EQ_SYNTH)
	mkdir -p $(EQ_SYNTH)/in
	gatesyn ref --top $(DESIGN) $(GATESYN_LIBS) -G SLICES=$(SLICES) -o $(EQ_SYNTH)/in/ref.v \
	    --findings $(EQ_SYNTH)/in/ref.findings $(RTL_FILES) > $(EQ_SYNTH)/ref.log 2>&1 \
	    || { tail -n 20 $(EQ_SYNTH)/ref.log; exit 1; }
	cp $(SYNTH_NETLIST) $(EQ_SYNTH)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_SYNTH)/in/stages
	$(call eqcheck_job,$(EQ_SYNTH))

# The routed netlist is proved against the RTL in two steps. The placed
# netlist, which holds the scan flops and chains, is proved against the
# RTL with free registers; the routed netlist after the hold ECO is then
# proved against the placed one register by register. The clock tree
# copies clock gates under each tap, and the one-step proof found no
# relation between the registers within 30 minutes, while the two steps
# take about a minute each. The layout adds scan, so scan_en is held at 0
# and scan_out, which the RTL ties low, is compared in no design.
EQ_PLACE = $(BUILD)/eqcheck/place
$(EQ_PLACE)/passed: $(PLACE_NETLIST) $(SYNTH_NETLIST) tools/eqcheck/job.yaml.in tools/eqcheck/remove_port.tcl
	rm -rf $(EQ_PLACE)
	mkdir -p $(EQ_PLACE)/in
	gatesyn ref --top $(DESIGN) $(GATESYN_LIBS) -G SLICES=$(SLICES) --remove-port scan_out -o $(EQ_PLACE)/in/ref.v \
	    --findings $(EQ_PLACE)/in/ref.findings $(RTL_FILES) > $(EQ_PLACE)/ref.log 2>&1 \
	    || { tail -n 20 $(EQ_PLACE)/ref.log; exit 1; }
	tclsh tools/eqcheck/remove_port.tcl scan_out $(PLACE_NETLIST) $(EQ_PLACE)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_PLACE)/in/stages
	$(call eqcheck_job,$(EQ_PLACE))

$(EQ_ROUTE)/passed: $(ECO_NETLIST) $(EQ_PLACE)/passed tools/eqcheck/pair.yaml.in tools/eqcheck/remove_port.tcl
	rm -rf $(EQ_ROUTE)
	mkdir -p $(EQ_ROUTE)/in
	cp $(EQ_PLACE)/in/netlist.v $(EQ_ROUTE)/in/place.v
	cp $(EQ_PLACE)/in/ref.v.boxes $(EQ_ROUTE)/in/place.v.boxes
	tclsh tools/eqcheck/remove_port.tcl scan_out $(ECO_NETLIST) $(EQ_ROUTE)/in/netlist.v
	$(call eqcheck_job,$(EQ_ROUTE),pair)

# RTL simulation of the bench; the kit's models stand in for the cells that
# the RTL instantiates
TEST ?= workload
SEED ?= 1
CELL_MODELS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101, \
    -v $(PLATFORM)/verilog/stdcell/asap7sc7p5t_$(group).v)
sim:
	$(SIM) $(CELL_MODELS) $(BENCH_FILES) $(RTL_FILES) --top halley_tb --seed $(SEED) +test=$(TEST) +seed=$(SEED)

# release 1.2's stop-flag run on release 1.1's frozen RTL, which must fail
stop-frozen: $(BENCH_FILES)
	@mkdir -p $(BUILD)
	@$(SIM) $(CELL_MODELS) $(BENCH_FILES) $(wildcard rtl/*.v) --top halley_tb --seed 1 +test=stop +seed=1 \
	    > $(BUILD)/stop_frozen.log 2>&1; status=$$?; \
	grep -h "^ERROR\|checks of its own\|^BENCH" $(BUILD)/stop_frozen.log | head -n 6; \
	if [ $$status -ne 0 ] && grep -q "^BENCH FAIL" $(BUILD)/stop_frozen.log; then \
	    echo "stop run on the frozen RTL: fails, exit $$status"; \
	else \
	    echo "stop run on the frozen RTL: did not fail, exit $$status; see $(BUILD)/stop_frozen.log"; exit 1; \
	fi

.PHONY: stop-frozen

# Release 2.3's stop run, which holds the exit cases, on two designs where it
# must fail at them: release 2.2's RTL, and the patched RTL with the packet
# guard taken out of the exit term
EXIT_FROZEN = $(BUILD)/exit_frozen
EXIT_GUARD = $(BUILD)/exit_guard

exit-frozen: $(BENCH_FILES) eco/stop.patch
	rm -rf $(EXIT_FROZEN)
	mkdir -p $(EXIT_FROZEN)
	cp -r rtl model $(EXIT_FROZEN)/
	patch -s -p1 -d $(EXIT_FROZEN) < eco/stop.patch
	@$(SIM) $(CELL_MODELS) $(BENCH_FILES) $(EXIT_FROZEN)/rtl/*.v --top halley_tb --seed 1 +test=stop +seed=1 \
	    > $(EXIT_FROZEN)/stop.log 2>&1; status=$$?; \
	grep -h "^ERROR" $(EXIT_FROZEN)/stop.log | head -n 3; grep -h -m 2 "^ERROR.*: exit case, " $(EXIT_FROZEN)/stop.log; \
	grep -h "checks of its own\|^BENCH" $(EXIT_FROZEN)/stop.log; \
	if [ $$status -ne 0 ] && grep -q "^BENCH FAIL" $(EXIT_FROZEN)/stop.log \
	    && grep -q "^ERROR.*: exit case, " $(EXIT_FROZEN)/stop.log; then \
	    echo "stop run on release 2.2's RTL: fails at the exit cases, exit $$status"; \
	else \
	    echo "stop run on release 2.2's RTL: did not fail at an exit case, exit $$status; see $(EXIT_FROZEN)/stop.log"; exit 1; \
	fi

exit-guard: $(BENCH_FILES) $(RTL_FILES)
	rm -rf $(EXIT_GUARD)
	mkdir -p $(EXIT_GUARD)/rtl
	cp $(RTL_FILES) $(EXIT_GUARD)/rtl/
	sed -i '/wire context_exit =/s/~packet *& *//' $(EXIT_GUARD)/rtl/halley_resolve.v
	@if cmp -s $(SRC)/rtl/halley_resolve.v $(EXIT_GUARD)/rtl/halley_resolve.v; then \
	    echo "exit-guard: no packet guard found in the exit term of $(SRC)/rtl/halley_resolve.v"; exit 1; \
	fi
	@grep -h "wire context_exit =" $(EXIT_GUARD)/rtl/halley_resolve.v
	@$(SIM) $(CELL_MODELS) $(BENCH_FILES) $(EXIT_GUARD)/rtl/*.v --top halley_tb --seed 1 +test=stop +seed=1 \
	    > $(EXIT_GUARD)/stop.log 2>&1; status=$$?; \
	grep -h "^ERROR" $(EXIT_GUARD)/stop.log | head -n 3; grep -h -m 2 "^ERROR.*: exit case, " $(EXIT_GUARD)/stop.log; \
	grep -h "checks of its own\|^BENCH" $(EXIT_GUARD)/stop.log; \
	if [ $$status -ne 0 ] && grep -q "^BENCH FAIL" $(EXIT_GUARD)/stop.log \
	    && grep -q "^ERROR.*: exit case, packet " $(EXIT_GUARD)/stop.log; then \
	    echo "stop run without the packet guard: fails at the packet cases, exit $$status"; \
	else \
	    echo "stop run without the packet guard: did not fail at a packet case, exit $$status; see $(EXIT_GUARD)/stop.log"; exit 1; \
	fi

.PHONY: exit-frozen exit-guard

# netlist simulations of the final layout
include tools/netlist_sim.mk
