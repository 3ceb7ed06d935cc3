ifeq ($(strip $(PNR)),)
$(error PNR is not set: include tools/tools.mk before flow/stages.mk)
endif

OPENROAD ?= openroad
KLAYOUT ?= klayout

FLOW_SCRIPTS = flow/setup.tcl flow/extract.tcl
FLOW_SDC = $(SDC_FUNC)
# the flow reads the shift constraints beside those of the main mode
FLOW_CONSTRAINTS = $(FLOW_SDC) $(SDC_SHIFT) $(CONSTRAINTS)/interface.sdc
GROUTE_GUIDES = $(BUILD)/groute/$(DESIGN).guide
FINAL_NETLIST = $(BUILD)/final/$(DESIGN).v

# placement and routing results move with the thread count, so those
# stages run on 8 threads whatever the caller sets. A stage that writes
# more than one file may be started by any of them, so each names its
# DEF and takes the thread count through every output.
$(call stage_def,place) $(call stage_def,cts) $(call stage_def,groute) \
$(call stage_def,route) $(call stage_def,eco) $(call stage_def,final) \
$(PLACE_NETLIST) $(GROUTE_GUIDES) $(ROUTE_NETLIST) $(ECO_NETLIST) $(FINAL_NETLIST): PNR_THREADS = 8

# stage(name, script, environment)
define run_stage
	@mkdir -p $(@D)
	FLOW_SDC=$(FLOW_SDC) FLOW_REPORTS=$(@D) FLOW_OUT=$(call stage_def,$(1)) $(3) \
	    $(PNR) flow/$(2).tcl > $(@D)/$(1).log 2>&1 \
	    || { tail -n 40 $(@D)/$(1).log; exit 1; }
	@grep -h "^floorplan:\|^scan:\|^cts:\|^groute:\|^eco:\|^stop:\|^exit:\|^final:\|^worst slack\|^tns" $(@D)/$(1).log || true
endef

ifeq ($(filter stop exit,$(CHANGE)),)
# the speed grade takes release 1.1's pins from that release's floorplan
ifneq ($(filter fast lp,$(CHANGE)),)
PINS_DEF = $(RELEASE)/floorplan/$(DESIGN).def
$(PINS_DEF): force
	$(MAKE) CHANGE= $@
endif
$(call stage_def,floorplan): $(SYNTH_NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/spares.tcl flow/hot_gcells.txt $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) $(PINS_DEF) $(BUILD)/layout_settings.txt
	$(call run_stage,floorplan,floorplan,FLOW_IN= FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_PINS_FROM=$(PINS_DEF) $(FLOORPLAN_SETTINGS))

$(call stage_def,place) $(PLACE_NETLIST) &: $(call stage_def,floorplan) flow/place.tcl flow/scan.tcl tools/tools.mk $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) $(BUILD)/layout_settings.txt
	$(call run_stage,place,place,FLOW_IN=$< FLOW_OUT_NETLIST=$(PLACE_NETLIST) FLOW_PLACER_DRAW="$(PLACER_DRAW)" $(PLACE_SETTINGS))

$(call stage_def,cts): $(call stage_def,place) flow/cts.tcl flow/clock.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS)
	$(call run_stage,cts,cts,FLOW_IN=$< $(CTS_SETTINGS))

$(call stage_def,groute) $(GROUTE_GUIDES) &: $(call stage_def,cts) flow/groute.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS)
	$(call run_stage,groute,groute,FLOW_IN=$< FLOW_CLOCK_TREE_BUILT=1 FLOW_OUT_GUIDES=$(GROUTE_GUIDES) $(GROUTE_SETTINGS))

$(call stage_def,route) $(ROUTE_NETLIST) &: $(call stage_def,groute) $(GROUTE_GUIDES) flow/route.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS)
	$(call run_stage,route,route,FLOW_IN=$< FLOW_IN_GUIDES=$(GROUTE_GUIDES) FLOW_CLOCK_TREE_BUILT=1 FLOW_OUT_NETLIST=$(ROUTE_NETLIST))

# The routed design takes its last hold repair as an ECO, and the final
# stage adds the fillers to the ECO's result.
ECO ?= flow/eco_hold.tcl
$(call stage_def,eco) $(ECO_NETLIST) &: $(call stage_def,route) $(GROUTE_GUIDES) flow/eco.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) $(ECO)
	$(call run_stage,eco,eco,FLOW_IN=$< FLOW_IN_GUIDES=$(GROUTE_GUIDES) FLOW_ECO=$(ECO) $(ECO_SETTINGS) $(TIMING_SETTINGS) \
	    FLOW_CLOCK_TREE_BUILT=1 FLOW_OUT_NETLIST=$(ECO_NETLIST))
eco: $(call stage_def,eco)

$(FINAL_DEF) $(FINAL_NETLIST) &: $(call stage_def,eco) flow/final.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS)
	$(call run_stage,final,final,FLOW_IN=$< FLOW_CLOCK_TREE_BUILT=1 FLOW_OUT_NETLIST=$(FINAL_NETLIST))

else ifeq ($(CHANGE),stop)
# Release 1.2 starts from release 1.1's final layout and its global route
# guides, which the release build makes. Its ECO stage takes the name of
# release 1.1's last routed stage, so that the landing gate reads it alike.
RELEASE_FINAL_DEF = $(RELEASE)/final/$(DESIGN).def
RELEASE_GUIDES = $(RELEASE)/groute/$(DESIGN).guide
$(RELEASE_FINAL_DEF) $(RELEASE_GUIDES): force
	$(MAKE) CHANGE= $@

# The frozen check's exceptions are a committed input, so the stage fails
# where its own record of removed cells and new sinks differs from them.
FROZEN_RECORD = signoff/halley_stop_frozen.toml
$(call stage_def,eco) $(ECO_NETLIST) &: $(RELEASE_FINAL_DEF) $(RELEASE_GUIDES) flow/stop.tcl flow/stop_edit.tcl flow/scan.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) $(FROZEN_RECORD)
	$(call run_stage,eco,stop,FLOW_IN=$(RELEASE_FINAL_DEF) FLOW_IN_GUIDES=$(RELEASE_GUIDES) \
	    FLOW_CLOCK_TREE_BUILT=1 FLOW_OUT_NETLIST=$(ECO_NETLIST))
	@diff $(FROZEN_RECORD) $(@D)/frozen.toml > $(@D)/frozen.diff \
	    || { head -n 20 $(@D)/frozen.diff; echo "the ECO's record $(@D)/frozen.toml differs from $(FROZEN_RECORD)"; rm -f $(ECO_NETLIST); exit 1; }
	@echo "eco: the record of removed cells and new sinks equals $(FROZEN_RECORD)"
eco: $(call stage_def,eco)

$(FINAL_DEF) $(FINAL_NETLIST) &: $(call stage_def,eco) flow/stop_final.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS)
	$(call run_stage,final,stop_final,FLOW_IN=$< FLOW_CLOCK_TREE_BUILT=1 FLOW_OUT_NETLIST=$(FINAL_NETLIST))

else
# Release 2.3 starts from release 2.2's final layout and global-route
# guides, once the speed grade's build has matched that layout with
# release 2.2's MD5s. Its ECO stage takes the name of the last routed
# stage, so that the landing gate reads it alike.
BASE_FINAL_DEF = $(BASE)/final/$(DESIGN).def
BASE_GUIDES = $(BASE)/groute/$(DESIGN).guide
$(BASE_RELEASED): force
	$(MAKE) CHANGE=fast $@

$(call stage_def,eco) $(ECO_NETLIST) &: $(BASE_RELEASED) flow/exit.tcl flow/exit_edit.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS)
	$(call run_stage,eco,exit,FLOW_IN=$(BASE_FINAL_DEF) FLOW_IN_GUIDES=$(BASE_GUIDES) \
	    FLOW_CLOCK_TREE_BUILT=1 $(TIMING_SETTINGS) FLOW_OUT_NETLIST=$(ECO_NETLIST))
eco: $(call stage_def,eco)

$(FINAL_DEF) $(FINAL_NETLIST) &: $(call stage_def,eco) flow/exit_final.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS)
	$(call run_stage,final,exit_final,FLOW_IN=$< FLOW_CLOCK_TREE_BUILT=1 FLOW_OUT_NETLIST=$(FINAL_NETLIST))

endif

# the level's layout settings, rewritten only when they change
LAYOUT_SETTINGS = PLACER_DRAW=$(PLACER_DRAW) $(FLOORPLAN_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(ECO_SETTINGS)$(if $(GROUTE_SETTINGS), $(GROUTE_SETTINGS))
$(BUILD)/layout_settings.txt: force
	@mkdir -p $(@D)
	@echo "$(LAYOUT_SETTINGS)" | cmp -s - $@ || echo "$(LAYOUT_SETTINGS)" > $@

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
$(BUILD)/$(STAGE)/timing_$(MODE).txt: $(call stage_def,$(STAGE)) flow/report.tcl $(CONSTRAINTS)/$(MODE).sdc $(CONSTRAINTS)/interface.sdc
	FLOW_SDC=$(CONSTRAINTS)/$(MODE).sdc FLOW_MODE_REPORT=1 FLOW_REPORTS=$(@D) FLOW_IN=$< \
	    FLOW_CLOCK_TREE_BUILT=$(if $(filter floorplan place,$(STAGE)),0,1) $(TIMING_SETTINGS) \
	    $(PNR) flow/report.tcl > $@ 2>&1 || { tail -n 20 $@; exit 1; }
	@grep -h "^mode\|^worst slack\|^tns" $@
timing: $(BUILD)/$(STAGE)/timing_$(MODE).txt

$(BUILD)/$(STAGE)/$(DESIGN).png: $(call stage_def,$(STAGE)) flow/picture.tcl
	FLOW_IN=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1 \
	    || { tail -n 20 $(@D)/picture.log; exit 1; }
picture: $(BUILD)/$(STAGE)/$(DESIGN).png

# the README's picture: the placed design after global routing, which has
# every cell but the fillers and no wires yet. Release 1.2's picture
# shows the cells that the change added, with the macros.
LAYOUT_PICTURE = $(BUILD)/final/$(DESIGN)_layout.png
ifneq ($(CHANGE),stop)
PICTURE_DEF = $(call stage_def,groute)
PICTURE_SCRIPT = flow/picture.tcl
else
PICTURE_DEF = $(FINAL_DEF)
PICTURE_SCRIPT = flow/stop_picture.tcl
endif
$(LAYOUT_PICTURE): $(PICTURE_DEF) $(PICTURE_SCRIPT)
	@mkdir -p $(@D)
	FLOW_IN=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit $(PICTURE_SCRIPT) > $(@D)/layout_picture.log 2>&1 \
	    || { tail -n 20 $(@D)/layout_picture.log; exit 1; }
ifneq ($(CHANGE),exit)
final: $(LAYOUT_PICTURE)
endif

# Hand-off views of the final layout. One session writes the netlist, the
# parasitics and the abstract, and each mode's constraints and each mode
# and corner's timing model come from a session of their own. The models'
# check compares every port with the flat block in the same mode and corner.
VIEWS = $(BUILD)/views
VIEW_MODES = func shift mbist
VIEW_CORNERS = slow fast
VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
VIEW_FILES = $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEW_SPEF) $(VIEWS)/$(DESIGN).gds \
    $(foreach model,$(VIEW_MODELS),$(VIEWS)/$(DESIGN)_$(model).lib) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) $(VIEWS)/$(DESIGN)_scan.tsv
VIEW_WORK = $(VIEWS)/work
VIEW_CHECK = $(VIEWS)/check
SCAN_MODELS = --models "$(PLATFORM)/verilog/stdcell/*.v" "$(SOURCE)tb/models/*.v"

# view(log, kind, constraints, corners, environment)
define run_view
	@mkdir -p $(VIEW_WORK)
	FLOW_VIEW=$(2) FLOW_SDC=$(3) FLOW_CORNERS="$(4)" FLOW_MODE_REPORT=1 FLOW_IN=$(FINAL_DEF) \
	    FLOW_VIEWS=$(VIEWS) FLOW_REPORTS=$(VIEW_WORK) $(5) \
	    $(PNR) flow/views.tcl > $(VIEW_WORK)/$(1).log 2>&1 \
	    || { tail -n 20 $(VIEW_WORK)/$(1).log; exit 1; }
	@grep -h "^views:" $(VIEW_WORK)/$(1).log
endef

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEW_SPEF) &: $(FINAL_DEF) flow/views.tcl scripts/check_abstract.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS)
	$(call run_view,abstract,abstract,$(FLOW_SDC),slow)
	tclsh scripts/check_abstract.tcl $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v > $(VIEW_WORK)/check_abstract.txt 2>&1; \
	    status=$$?; grep -h "^FAIL\|checks," $(VIEW_WORK)/check_abstract.txt; exit $$status

# each model from its mode's constraints without the outside drivers, at
# one corner a session
$(VIEWS)/$(DESIGN)_%.lib: $(VIEW_SPEF) $(FINAL_DEF) flow/views.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(call run_view,model_$*,model,$(CONSTRAINTS)/$(word 1,$(subst _, ,$*)).sdc,$(word 2,$(subst _, ,$*)),FLOW_TIMING_VIEW=1)

# The constraints are written as the timer read them, and must name no
# file, so that each stands alone.
$(VIEWS)/$(DESIGN)_%.sdc: $(CONSTRAINTS)/%.sdc $(CONSTRAINTS)/interface.sdc $(VIEW_SPEF) $(FINAL_DEF) flow/views.tcl $(FLOW_SCRIPTS)
	$(call run_view,constraints_$*,constraints,$<,$(VIEW_CORNERS),FLOW_TIMING_VIEW=1)
	@if grep -v "^#" $@ | grep -nE "(^|[[:space:][;])(source|open|exec|file|read_[a-z_]+)([[:space:]]|$$)"; then \
	    echo "$@ reads a file"; exit 1; fi
	@if grep -q "set_driving_cell" $@; then echo "$@ names outside drivers"; exit 1; fi
	@grep -q "^create_clock -name clk " $@ || { echo "$@ defines no clk"; exit 1; }

$(VIEWS)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# scan chains element by element, from the hand-off netlist
$(VIEWS)/$(DESIGN)_scan.tsv: $(VIEWS)/$(DESIGN).v scripts/scan_chains.py $(CONSTRAINTS)/shift.sdc
	@mkdir -p $(VIEW_WORK)
	python3 scripts/scan_chains.py $< $(SCAN_MODELS) --lengths $(SCAN_LENGTHS) --describe $@ \
	    --shift-period "$$(sed -n 's/^set clk_period //p' $(CONSTRAINTS)/shift.sdc)" > $(VIEW_WORK)/scan.log 2>&1 \
	    || { cat $(VIEW_WORK)/scan.log; exit 1; }
	@cat $(VIEW_WORK)/scan.log

# the models against the flat block, mode by mode and corner by corner
$(VIEW_CHECK)/block_%.tsv: $(FINAL_DEF) $(VIEW_SPEF) scripts/check_models.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	MODEL_SIDE=flat MODEL_MODE=$(word 1,$(subst _, ,$*)) MODEL_CORNER=$(word 2,$(subst _, ,$*)) \
	    MODEL_SDC=$(CONSTRAINTS)/$(word 1,$(subst _, ,$*)).sdc MODEL_DEF=$(FINAL_DEF) \
	    MODEL_SPEF=$(VIEWS)/$(DESIGN)_$(word 2,$(subst _, ,$*)).spef MODEL_TABLE=$@ \
	    $(PNR) scripts/check_models.tcl > $(@D)/block_$*.log 2>&1 \
	    || { tail -n 20 $(@D)/block_$*.log; exit 1; }

# model check(table, log, mode, corner, model, block table)
define check_model
	MODEL_SIDE=model MODEL_MODE=$(3) MODEL_CORNER=$(4) MODEL_SDC=$(CONSTRAINTS)/$(3).sdc \
	    MODEL_LIB=$(5) MODEL_LEF=$(VIEWS)/$(DESIGN).lef MODEL_TABLE=$(6) MODEL_REPORT=$(1) \
	    $(PNR) scripts/check_models.tcl > $(2) 2>&1
endef

$(VIEW_CHECK)/models_%.tsv: $(VIEWS)/$(DESIGN)_%.lib $(VIEW_CHECK)/block_%.tsv $(VIEWS)/$(DESIGN).lef scripts/check_models.tcl
	@$(call check_model,$@,$(@D)/models_$*.log,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$<,$(word 2,$^)); \
	    status=$$?; echo "models $*: $$(grep -h "checks," $(@D)/models_$*.log)"; grep -h "^FAIL\|^      " $(@D)/models_$*.log; \
	    exit $$status
.SECONDARY: $(foreach model,$(VIEW_MODELS),$(VIEW_CHECK)/block_$(model).tsv)

$(VIEWS)/check_models.txt: $(foreach model,$(VIEW_MODELS),$(VIEW_CHECK)/models_$(model).tsv)
	cat $^ > $@

views: $(VIEW_FILES) $(VIEWS)/check_models.txt

# bad input: the slow func model against the fast flat block, and an
# abstract with one side pin moved to a layer of the north and south edges
views-bad: $(VIEWS)/$(DESIGN)_func_slow.lib $(VIEW_CHECK)/block_func_fast.tsv $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(VIEW_CHECK)/bad
	@$(call check_model,$(VIEW_CHECK)/bad/models.tsv,$(VIEW_CHECK)/bad/models.log,func,fast,$<,$(word 2,$^)); \
	    status=$$?; grep -h "^FAIL\|checks," $(VIEW_CHECK)/bad/models.log; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL" $(VIEW_CHECK)/bad/models.log; then echo "model check: caught, exit $$status"; \
	    else echo "model check: NOT caught, exit $$status"; exit 1; fi
	@sed '0,/LAYER M4 ;/s//LAYER M5 ;/' $(VIEWS)/$(DESIGN).lef > $(VIEW_CHECK)/bad/$(DESIGN).lef
	@tclsh scripts/check_abstract.tcl $(VIEW_CHECK)/bad/$(DESIGN).lef $(VIEWS)/$(DESIGN).v > $(VIEW_CHECK)/bad/abstract.txt 2>&1; \
	    status=$$?; grep -h "^FAIL\|^      \|checks," $(VIEW_CHECK)/bad/abstract.txt; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL" $(VIEW_CHECK)/bad/abstract.txt; then echo "abstract check: caught, exit $$status"; \
	    else echo "abstract check: NOT caught, exit $$status"; exit 1; fi

# the landing gate, one mode a session
define landing_gate
	FLOW_SDC=$(CONSTRAINTS)/$*.sdc FLOW_MODE_REPORT=1 FLOW_REPORTS=$(@D) FLOW_IN=$< FLOW_LEVEL=$(CONFIG) $(1) \
	    $(PNR) flow/check.tcl > $@.log 2>&1; status=$$?; \
	    grep -h "^pass\|^open\|^FAIL\|checks," $@.log; \
	    if [ $$status -ne 0 ]; then tail -n 5 $@.log; exit 1; fi; mv $@.log $@
endef

# on the routed design after its ECO
FLOW_CHECKS = $(foreach mode,func shift mbist,$(BUILD)/eco/check_$(mode).txt)
$(BUILD)/eco/check_%.txt: $(call stage_def,eco) flow/check.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS)/%.sdc $(CONSTRAINTS)/interface.sdc $(wildcard tb/pending)
	$(call landing_gate,FLOW_CLOCK_TREE_BUILT=1 FLOW_SPEF=$(@D)/eco.spef FLOW_DRC_REPORT=$(@D)/eco_drc.rpt $(TIMING_SETTINGS))
flow-check: $(FLOW_CHECKS)

# on the placed design, with estimated wires and ideal clocks
PLACE_CHECKS = $(foreach mode,func shift mbist,$(BUILD)/place/check_$(mode).txt)
$(BUILD)/place/check_%.txt: $(call stage_def,place) flow/check.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS)/%.sdc $(CONSTRAINTS)/interface.sdc $(wildcard tb/pending)
	$(call landing_gate,FLOW_STAGE=place)
place-check: $(PLACE_CHECKS)

# insertion delay, skew and clock-pin slew on the final layout, one mode a
# session, every corner in each
CLOCK_CHECKS = $(foreach mode,func shift mbist,$(BUILD)/final/clock_$(mode).txt)
$(BUILD)/final/clock_%.txt: $(FINAL_DEF) scripts/check_clock.tcl $(CONSTRAINTS)/%.sdc $(CONSTRAINTS)/interface.sdc
	CLOCK_DEF=$< CLOCK_SDC=$(CONSTRAINTS)/$*.sdc CLOCK_MODE=$* CLOCK_REPORT=$(@D)/clock_$*.tsv \
	    $(PNR) scripts/check_clock.tcl > $@.log 2>&1; status=$$?; \
	    grep -h "^pass\|^FAIL\|^mode\|checks," $@.log; \
	    if [ $$status -ne 0 ]; then tail -n 5 $@.log; exit 1; fi; mv $@.log $@
check-clock: $(CLOCK_CHECKS)

# Power of the clock tree's buffers and gates at the typical corner, the
# switching of the nets they drive included, on the wires that the clock
# check extracted in mode func. Every pin takes its activity from a
# sign-off run's workload file, and the tree's own pins that of the clock,
# gate or mux above them, so that trees built differently compare alike.
CLOCK_ACTIVITY ?= build/signoff/$(CONFIG)/activity/activity.tcl
$(BUILD)/final/clock_power.txt: $(BUILD)/final/clock_func.txt $(CLOCK_ACTIVITY) $(KIT_LIBS) scripts/clock_power.tcl
	POWER_DEF=$(FINAL_DEF) POWER_SPEF=$(BUILD)/final/clock_func.spef POWER_ACTIVITY=$(CLOCK_ACTIVITY) \
	    POWER_MACRO_LIBS="$(KIT_LIBS)" POWER_REPORT=$(@D)/clock_power.tsv \
	    $(PNR) scripts/clock_power.tcl > $@.log 2>&1; status=$$?; \
	    grep -h "^power: [a-z]*s \|^power: tree\|^power: block\|^FAIL\|checks," $@.log; \
	    if [ $$status -ne 0 ]; then tail -n 5 $@.log; exit 1; fi; mv $@.log $@
clock-power: $(BUILD)/final/clock_power.txt

# the floorplan and scan targets on the placed design, and for release
# 1.2 on the ECO's final layout, whose chains the ECO stage changed
ifeq ($(CHANGE),stop)
check-floorplan: $(FINAL_DEF)
	FLOOR_DEF=$(RELEASE)/floorplan/$(DESIGN).def PLACED_DEF=$(FINAL_DEF) \
	    SCAN_REPORT=$(BUILD)/eco/scan_chains.tsv ROUTED_DEF=$(FINAL_DEF) \
	    $(PNR) scripts/check_floorplan.tcl
else ifeq ($(CHANGE),exit)
# release 2.3 keeps release 2.2's floorplan and chains
check-floorplan: $(FINAL_DEF)
	FLOOR_DEF=$(BASE)/floorplan/$(DESIGN).def PLACED_DEF=$(FINAL_DEF) \
	    SCAN_REPORT=$(BASE)/place/scan_chains.tsv ROUTED_DEF=$(FINAL_DEF) \
	    $(PNR) scripts/check_floorplan.tcl
else
check-floorplan: $(call stage_def,floorplan) $(call stage_def,place)
	FLOOR_DEF=$(call stage_def,floorplan) PLACED_DEF=$(call stage_def,place) \
	    SCAN_REPORT=$(BUILD)/place/scan_chains.tsv ROUTED_DEF=$(wildcard $(call stage_def,eco)) \
	    $(PNR) scripts/check_floorplan.tcl
endif

# the speed grade's pins against release 1.1's, shape by shape, on the
# final layout (on the placed design in CI)
ifneq ($(filter fast lp,$(CHANGE)),)
PINS_CHECKED ?= $(FINAL_DEF)
PIN_SECTION = awk '/^PINS /{found=1} found && !/LAYER M[89] /{print} /^END PINS/{exit}'
check-pins: $(PINS_CHECKED) $(PINS_DEF)
	@mkdir -p $(BUILD)/pins
	@$(PIN_SECTION) $(PINS_DEF) > $(BUILD)/pins/release.txt
	@$(PIN_SECTION) $(PINS_CHECKED) > $(BUILD)/pins/checked.txt
	@test -s $(BUILD)/pins/release.txt && test -s $(BUILD)/pins/checked.txt || { echo "check-pins: a DEF has no pins"; exit 1; }
	@if diff $(BUILD)/pins/release.txt $(BUILD)/pins/checked.txt > $(BUILD)/pins/pins.diff; then \
	    echo "check-pins: $(PINS_CHECKED) has release 1.1's $$(grep -c '^    - ' $(BUILD)/pins/release.txt) pins, shape by shape"; \
	else \
	    head -n 8 $(BUILD)/pins/pins.diff; echo "check-pins: FAIL, $(PINS_CHECKED) differs from release 1.1's pins"; exit 1; \
	fi
endif

.PHONY: eco timing picture check-floorplan check-pins groute flow-check place-check check-clock clock-power views views-bad
groute: $(call stage_def,groute)
