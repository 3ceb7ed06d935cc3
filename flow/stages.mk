ifeq ($(strip $(PNR)),)
$(error PNR is not set: include tools/tools.mk before flow/stages.mk)
endif

OPENROAD ?= openroad
KLAYOUT ?= klayout

FLOW_SCRIPTS = flow/setup.tcl
FLOW_SDC = $(SDC_FUNC)
FLOW_CONSTRAINTS = $(FLOW_SDC) constraints/interface.sdc
GROUTE_GUIDES = $(BUILD)/groute/$(DESIGN).guide
FINAL_NETLIST = $(BUILD)/final/$(DESIGN).v

# placement and routing results move with the thread count, so those
# stages run on 8 threads whatever the caller sets.
$(call stage_def,place) $(call stage_def,cts) $(call stage_def,groute) \
$(call stage_def,route) $(call stage_def,eco) $(call stage_def,final): PNR_THREADS = 8

# stage(name, script, environment)
define run_stage
	@mkdir -p $(@D)
	FLOW_SDC=$(FLOW_SDC) FLOW_REPORTS=$(@D) FLOW_OUT=$@ $(3) \
	    $(PNR) flow/$(2).tcl > $(@D)/$(1).log 2>&1 \
	    || { tail -n 40 $(@D)/$(1).log; exit 1; }
	@grep -h "^floorplan:\|^scan:\|^cts:\|^eco:\|^final:\|^worst slack\|^tns" $(@D)/$(1).log || true
endef

$(call stage_def,floorplan): $(SYNTH_NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS)
	$(call run_stage,floorplan,floorplan,FLOW_IN= FLOW_NETLIST=$(SYNTH_NETLIST))

$(call stage_def,place) $(PLACE_NETLIST) &: $(call stage_def,floorplan) flow/place.tcl flow/scan.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS)
	$(call run_stage,place,place,FLOW_IN=$< FLOW_OUT_NETLIST=$(PLACE_NETLIST))

$(call stage_def,cts): $(call stage_def,place) flow/cts.tcl flow/clock.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS)
	$(call run_stage,cts,cts,FLOW_IN=$<)

$(call stage_def,groute) $(GROUTE_GUIDES) &: $(call stage_def,cts) flow/groute.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS)
	$(call run_stage,groute,groute,FLOW_IN=$< FLOW_CLOCK_TREE_BUILT=1 FLOW_OUT_GUIDES=$(GROUTE_GUIDES))

$(call stage_def,route) $(ROUTE_NETLIST) &: $(call stage_def,groute) $(GROUTE_GUIDES) flow/route.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS)
	$(call run_stage,route,route,FLOW_IN=$< FLOW_IN_GUIDES=$(GROUTE_GUIDES) FLOW_CLOCK_TREE_BUILT=1 FLOW_OUT_NETLIST=$(ROUTE_NETLIST))

# The routed design takes its last hold repair as an ECO, and the final
# stage adds the fillers to the ECO's result.
ECO ?= flow/eco_hold.tcl
$(call stage_def,eco) $(ECO_NETLIST) &: $(call stage_def,route) $(GROUTE_GUIDES) flow/eco.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) $(ECO)
	$(call run_stage,eco,eco,FLOW_IN=$< FLOW_IN_GUIDES=$(GROUTE_GUIDES) FLOW_ECO=$(ECO) \
	    FLOW_CLOCK_TREE_BUILT=1 FLOW_OUT_NETLIST=$(ECO_NETLIST))
eco: $(call stage_def,eco)

$(FINAL_DEF) $(FINAL_NETLIST) &: $(call stage_def,eco) flow/final.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS)
	$(call run_stage,final,final,FLOW_IN=$< FLOW_CLOCK_TREE_BUILT=1 FLOW_OUT_NETLIST=$(FINAL_NETLIST))

# GDS merge of the final DEF with the cell layouts, where the fakeram macros
# stay empty because the kit has no layout of them
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/final/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(LEF_FILES) --reference-dir $(@D)

$(FINAL_GDS): $(FINAL_DEF) $(BUILD)/final/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	    -rd in_def=$(FINAL_DEF) -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(BUILD)/final/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/final/gds.log 2>&1 \
	    || { tail -n 20 $(BUILD)/final/gds.log; exit 1; }

# timing of a stage in each mode, and a picture of it
STAGE ?= place
MODE ?= func
$(BUILD)/$(STAGE)/timing_$(MODE).txt: $(call stage_def,$(STAGE)) flow/report.tcl constraints/$(MODE).sdc constraints/interface.sdc
	FLOW_SDC=constraints/$(MODE).sdc FLOW_MODE_REPORT=1 FLOW_REPORTS=$(@D) FLOW_IN=$< \
	    FLOW_CLOCK_TREE_BUILT=$(if $(filter floorplan place,$(STAGE)),0,1) \
	    $(PNR) flow/report.tcl > $@ 2>&1 || { tail -n 20 $@; exit 1; }
	@grep -h "^mode\|^worst slack\|^tns" $@
timing: $(BUILD)/$(STAGE)/timing_$(MODE).txt

$(BUILD)/$(STAGE)/$(DESIGN).png: $(call stage_def,$(STAGE)) flow/picture.tcl
	FLOW_IN=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1 \
	    || { tail -n 20 $(@D)/picture.log; exit 1; }
picture: $(BUILD)/$(STAGE)/$(DESIGN).png

# the README's picture: the placed design after global routing, which has
# every cell but the fillers and no wires yet
LAYOUT_PICTURE = $(BUILD)/final/$(DESIGN)_layout.png
$(LAYOUT_PICTURE): $(call stage_def,groute) flow/picture.tcl
	@mkdir -p $(@D)
	FLOW_IN=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > $(@D)/layout_picture.log 2>&1 \
	    || { tail -n 20 $(@D)/layout_picture.log; exit 1; }
final: $(LAYOUT_PICTURE)

# hand-off views of the final layout: the abstract, netlist, SDC and SPEF
# in one session, and each corner's Liberty model in a session of its own
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow fast
VIEW_FILES = $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) $(VIEWS)/$(DESIGN).gds
$(VIEWS)/$(DESIGN).lef: $(FINAL_DEF) flow/views.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS)
	@mkdir -p $(@D)
	FLOW_SDC=$(FLOW_SDC) FLOW_MODE_REPORT=1 FLOW_CLOCK_TREE_BUILT=1 FLOW_CORNERS=slow FLOW_IN=$< \
	    FLOW_REPORTS=$(@D) FLOW_VIEWS=$(@D) $(PNR) flow/views.tcl > $(@D)/views.log 2>&1 \
	    || { tail -n 20 $(@D)/views.log; exit 1; }
	@grep -h "^views:" $(@D)/views.log
$(VIEWS)/$(DESIGN)_%.lib: $(FINAL_DEF) flow/views.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS)
	@mkdir -p $(@D)/$*
	FLOW_SDC=$(FLOW_SDC) FLOW_MODE_REPORT=1 FLOW_CLOCK_TREE_BUILT=1 FLOW_CORNERS=$* FLOW_TIMING_VIEW=1 FLOW_IN=$< \
	    FLOW_REPORTS=$(@D)/$* FLOW_VIEWS=$(@D) $(PNR) flow/views.tcl > $(@D)/views_$*.log 2>&1 \
	    || { tail -n 20 $(@D)/views_$*.log; exit 1; }
	@grep -h "^views:" $(@D)/views_$*.log
$(VIEWS)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@
views: $(VIEW_FILES)

# the landing gate on the routed design after its ECO, one mode a session
FLOW_CHECKS = $(foreach mode,func shift mbist,$(BUILD)/eco/check_$(mode).txt)
$(BUILD)/eco/check_%.txt: $(call stage_def,eco) flow/check.tcl $(FLOW_SCRIPTS) constraints/%.sdc constraints/interface.sdc $(wildcard signoff/pending)
	FLOW_SDC=constraints/$*.sdc FLOW_MODE_REPORT=1 FLOW_CLOCK_TREE_BUILT=1 FLOW_REPORTS=$(@D) FLOW_IN=$< \
	    FLOW_SPEF=$(@D)/eco.spef FLOW_DRC_REPORT=$(@D)/eco_drc.rpt \
	    $(PNR) flow/check.tcl > $@.log 2>&1; status=$$?; \
	    grep -h "^pass\|^open\|^FAIL\|checks," $@.log; \
	    if [ $$status -ne 0 ]; then tail -n 5 $@.log; exit 1; fi; mv $@.log $@
flow-check: $(FLOW_CHECKS)

# insertion delay, skew and clock-pin slew on the final layout, one mode a
# session, every corner in each
CLOCK_CHECKS = $(foreach mode,func shift mbist,$(BUILD)/final/clock_$(mode).txt)
$(BUILD)/final/clock_%.txt: $(FINAL_DEF) scripts/check_clock.tcl constraints/%.sdc constraints/interface.sdc
	CLOCK_DEF=$< CLOCK_SDC=constraints/$*.sdc CLOCK_MODE=$* CLOCK_REPORT=$(@D)/clock_$*.tsv \
	    $(PNR) scripts/check_clock.tcl > $@.log 2>&1; status=$$?; \
	    grep -h "^pass\|^FAIL\|^mode\|checks," $@.log; \
	    if [ $$status -ne 0 ]; then tail -n 5 $@.log; exit 1; fi; mv $@.log $@
check-clock: $(CLOCK_CHECKS)

# the floorplan and scan targets on the placed design
check-floorplan: $(call stage_def,floorplan) $(call stage_def,place)
	FLOOR_DEF=$(call stage_def,floorplan) PLACED_DEF=$(call stage_def,place) \
	    SCAN_REPORT=$(BUILD)/place/scan_chains.tsv ROUTED_DEF=$(wildcard $(call stage_def,eco)) \
	    $(PNR) scripts/check_floorplan.tcl

.PHONY: eco timing picture check-floorplan groute flow-check check-clock views
groute: $(call stage_def,groute)
