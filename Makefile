DESIGN = halley
SLICES ?= 20

# CHANGE=stop builds release 1.2, the stop-flag change made as an ECO on
# release 1.1's final layout, and CHANGE=fast the 1.6 GHz speed grade of
# release 1.2, each in a folder of its own. CHANGE=exit holds the sources,
# constraints and bench checks of release 2.3, the exit ID at 1.6 GHz.
# CHANGE=lp builds release 2.5, the speed grade with release 2.3's function,
# the port fixes of eco/ports.patch and its power recovered, in full from a
# further copy with eco/lp.patch.
# tb/ holds release 2.5's bench: release 1.2's with the exit cases of
# eco/exit_bench.patch and the run bit's timing of eco/ports_bench.patch.
# Release 2.3's bench is a copy of tb/ with eco/ports_bench.patch taken
# back out. Release 1.2's sources are a copy of rtl/ and model/ with
# eco/stop.patch applied, and its bench a copy of tb/ with
# eco/ports_bench.patch and eco/exit_bench.patch taken back out. Release
# 1.1 builds from rtl/ in place, and its bench is a copy of tb/ with those
# two and then eco/stop_bench.patch taken back out.
CHANGE ?=
RELEASE = build/$(DESIGN)

# Release 2.2, the speed grade with spare islands, which the speed grade's
# build checks and release 2.3's ECO starts from. Its netlist and
# timestamp-free GDS MD5s are the only lines to change when its layout
# is fixed.
FAST_FINAL_MD5 = 1a7580707636235c55c1c49fb9ab477b
FAST_GDS_MD5 = 90c7ee6baa6f6a4c6a48875508583de2
CONSTRAINTS = constraints
ifeq ($(CHANGE),stop)
CONFIG = halley_stop
BUILD = build/halley_stop
SRC = $(BUILD)/src
SOURCE = $(SRC)/
RTL_SOURCE = $(SOURCE)
SOURCE_PATCHES = eco/stop.patch
BENCH_REVERSE = eco/ports_bench.patch eco/exit_bench.patch
SCAN_LENGTHS = 524,525
FINAL_MD5 = b64b74c239c3169d41276f2f93c6a412
GDS_MD5 = 5554d73348f1cd6bdaf3e3165f19712a
HANDOFF_RELEASE = 1.2
SIGNOFF_INPUTS = $(SRC)/applied signoff/halley_stop_frozen.toml
else ifneq ($(filter fast lp,$(CHANGE)),)
CONFIG = halley_fast
BUILD = build/halley_fast
SRC = $(BUILD)/src
SOURCE = $(SRC)/
RTL_SOURCE = $(SOURCE)
# The speed grade keeps release 1.2's RTL, since its layout closes at 625 ps
# without a change in the logic (run record Speed grade, Timing study). A
# restructuring would go into a patch of its own after eco/stop.patch.
SOURCE_PATCHES = eco/stop.patch
BENCH_REVERSE = eco/ports_bench.patch eco/exit_bench.patch
CONSTRAINTS = $(BUILD)/constraints
CLK_PERIOD = 625
SCAN_LENGTHS = 524,525
# Gates whose registers under one tap spread over 50 um (half perimeter)
# are split, since at 625 ps a slot gate that drove ten leaf buffers over
# 54 x 25 um read 63 ps of slew (run fast1). The taps are aligned on their
# latest sinks, since the trees below them ended up to 50 ps apart (63.2
# ps of skew in run fast3), and their trees aim at 30 ps of slew, since
# at the default and at 40 ps draws read 63 ps at a gate's clock pin.
# The TAP data-register branch starts with a strong buffer beside its mux,
# since one draw put the branch root 35 um from the mux and read 63.7 ps.
# Each tap's tree is built alone, since one tap built among the others
# came out 40 ps late and the alignment lifted every tap to it. The SRAM
# clock buffers stand on the first M5 strap into their channel, since
# beside the SRAM one read 2.41% of VSS drop.
CTS_SETTINGS = FLOW_CLOCK_GATE_SPAN=50 FLOW_CLOCK_ALIGN_TAPS=1 FLOW_CLOCK_TAP_SLEW=30 \
    FLOW_CLOCK_MUX_DRIVER=BUFx12f_ASAP7_75t_SL FLOW_CLOCK_TAP_EACH=1 FLOW_SRAM_CLOCK_AT_STRAP=1
# M7 straps at twice the density: the VSS drop in the north band, the
# farthest from the VSS bumps, read 2.42% against 2.4% (run fast15)
# Spare islands stay off the gcells that release 2.1's global routes at
# placer draws 3, 1 and 2 filled over 90% in x (flow/hot_gcells.txt).
FLOORPLAN_SETTINGS = FLOW_M7_PITCH=5.4 FLOW_SPARES=1 FLOW_SPARE_HOT=flow/hot_gcells.txt
# the placer's half-density band under the clock spine from the trunk's
# turn into the middle band, not from 130 um, since draws 1 and 2 left 2
# edges each over capacity there
# The placer judges congestion by the router's capacities and aims at 0.9
# of them, since every draw left one to three edges over capacity at an
# SRAM corner or a channel mouth.
PLACE_SETTINGS = FLOW_SPINE_FROM=20 FLOW_ROUTE_AIM=0.9
ECO = flow/eco_fast.tcl
# the ECO again on the wires of its first round, whose new nets it timed
# on estimates (-8.42 ps once routed in run fast19)
ECO_SETTINGS = FLOW_ECO_ROUNDS=2
# The ECO, the landing gate and the timing reports extract the routed
# wires with OpenROAD's extractor, as sign-off does, and read the
# constraints once the wires are in, so that the port budgets count from
# the register that sign-off names. The router's own extraction and the
# budgets read on bare wires read the north inputs up to 13.5 ps better
# than sign-off on release 2.1's layout (runs corr1 and corr0). Releases
# 1.1 and 1.2 time as they were built, so that they rebuild bit for bit.
# The speed grade's ECO now repairs on these figures, so its final netlist
# is no longer release 2.1's, whose FINAL_MD5 a new release must replace.
TIMING_SETTINGS = FLOW_SIGNOFF_TIMING=1
FINAL_MD5 = $(FAST_FINAL_MD5)
GDS_MD5 = $(FAST_GDS_MD5)
HANDOFF_RELEASE = 2.2
SIGNOFF_INPUTS = $(SRC)/applied $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc $(CONSTRAINTS)/mbist.sdc
# Release 2.5 is laid out by the speed grade's flow with its settings,
# from release 2.3's sources with the port fixes and the power patch on
# top, and tb/ as it is. Release 2.4 was the same without eco/ports.patch.
ifeq ($(CHANGE),lp)
CONFIG = halley_lp
BUILD = build/halley_lp
SOURCE_PATCHES = eco/stop.patch eco/exit.patch eco/ports.patch eco/lp.patch
BENCH_REVERSE =
# Cells with 80 ps of setup slack or more are downsized in the ECO's first
# round, so that its second round on routed wires times and repairs them.
# At 25 and 40 ps a path of such cells lost more than its slack, and the
# last round left +0.6 ps at sign-off (run lpeco6) and -2.3 ps in the flow
# (run lp3). At 80 ps 4,656 cells saved 0.28 mW and sign-off setup read
# +11.2 ps (runs lpd80 and lpdnone).
ECO = flow/eco_lp.tcl
# the north ports' buffers under their pins during global placement
PLACE_SETTINGS = FLOW_SPINE_FROM=20 FLOW_ROUTE_AIM=0.9 FLOW_NORTH_BUFFERS_AT_PINS=1
# Release 2.4's tree: LVT buffers, a 40 ps slew aim and BUFx12f leaves
# below the clock gates, and a trunk buffer every 150 um (runs tree2,
# tree2d1 and tree2d2 on release 2.2's placement: 24.9 mW against 28.6,
# slow-corner slew at most 52.4 ps and insertion at most 333.4 ps at draws
# 3, 1 and 2; run record Clock tree power).
CTS_SETTINGS = FLOW_CLOCK_GATE_SPAN=50 FLOW_CLOCK_ALIGN_TAPS=1 FLOW_CLOCK_TAP_SLEW=30 \
    FLOW_CLOCK_MUX_DRIVER=BUFx12f_ASAP7_75t_SL FLOW_CLOCK_TAP_EACH=1 FLOW_SRAM_CLOCK_AT_STRAP=1 \
    FLOW_CLOCK_GATED_SLEW=40 FLOW_CLOCK_FLAVOUR=L FLOW_CLOCK_GATED_LEAF_BUFFER=BUFx12f FLOW_CLOCK_TRUNK_STEP=150
# Hold is repaired after the tree on placement estimates and in the ECO on
# extracted wires, not on the global routes. There the 5 ps in hand took
# 1,715 buffers, 0.45 points of utilization, for paths that the final
# wires no longer needed, and the routed utilization read 64.11 % against
# 63 % within one point (run lpd80). Without it the ECO took 906 on the
# extracted wires and the layout read 63.90 % (run lph1).
GROUTE_SETTINGS = FLOW_GROUTE_HOLD_MARGIN=off
ECO_SETTINGS = FLOW_ECO_ROUNDS=2 FLOW_ECO_DOWNSIZE_SLACK=80
SCAN_LENGTHS = 525,526
FINAL_MD5 = 78cbe7a0e897a7cd30e778f1abc5612c
GDS_MD5 = acbf85086c430a2453e8d21c8131f445
HANDOFF_RELEASE = 2.5
endif
else ifeq ($(CHANGE),exit)
CONFIG = halley_exit
BUILD = build/halley_exit
SRC = $(BUILD)/src
SOURCE = $(SRC)/
RTL_SOURCE = $(SOURCE)
# release 1.2's copy with the exit change, and tb/ without the port fixes'
# timing of the run bit
SOURCE_PATCHES = eco/stop.patch eco/exit.patch
BENCH_REVERSE = eco/ports_bench.patch
CONSTRAINTS = $(BUILD)/constraints
CLK_PERIOD = 625
SCAN_LENGTHS = 524,525
# Release 2.3 is an ECO on release 2.2's final layout, which make
# CHANGE=fast builds and checks against release 2.2's MD5s first.
BASE = build/halley_fast
BASE_RELEASED = $(BASE)/final/released.md5
# timed as the speed grade and sign-off time it
TIMING_SETTINGS = FLOW_SIGNOFF_TIMING=1
FINAL_MD5 = 4cdb868c10c2d915b42fa2dbb2fac497
GDS_MD5 = 47ea9a213e5e4d1dd76cf60c93f9435e
HANDOFF_RELEASE = 2.3
HANDOFF_NOTES = changed_layers.txt
SIGNOFF_INPUTS = $(SRC)/applied $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc $(CONSTRAINTS)/mbist.sdc
else ifeq ($(CHANGE),)
CONFIG = $(DESIGN)
BUILD = $(RELEASE)
SRC = $(BUILD)/src
SOURCE = $(SRC)/
RTL_SOURCE =
SCAN_LENGTHS = 522,523
FINAL_MD5 = c4709b55dd9aeef878206ebf05a02a27
GDS_MD5 = 049b66e33d012864477dd9de05fd0e7d
HANDOFF_RELEASE = 1.1
SIGNOFF_INPUTS = $(SRC)/applied
else
$(error CHANGE is empty, stop, fast, exit or lp)
endif

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM = $(FLOW_HOME)/platforms/asap7

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4

# sources
RTL_FILES = $(addprefix $(RTL_SOURCE),$(wildcard rtl/*.v))
SDC_FUNC = $(CONSTRAINTS)/func.sdc
SDC_SHIFT = $(CONSTRAINTS)/shift.sdc
SDC_MBIST = $(CONSTRAINTS)/mbist.sdc
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT) $(SDC_MBIST) $(CONSTRAINTS)/interface.sdc
BENCH_FILES = $(addprefix $(SOURCE),model/halley_model_pkg.sv tb/halley_bench_pkg.sv tb/halley_tb.sv $(wildcard tb/models/*.v))

# kit views at the slow corner
# LVT comes first, since the first library gives the units, the flops and
# the clock buffers. The SRAM views come last because they count in ns.
VT_FLAVOURS = LVT RVT SLVT
SLOW_LIBS = $(foreach vt,$(VT_FLAVOURS), \
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACROS = fakeram_256x64 fakeram7_256x32
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM)/lib/NLDM/$(macro).lib)
LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)

export LIBERTY_FILES = $(strip $(SLOW_LIBS) $(MACRO_LIBS))
export LEF_FILES = $(strip $(LEFS))

# the netlist holds all three flavours, and the layout reads them all
export FLOW_FLAVOURS = L R SL

# stage databases
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
STAGES = floorplan place cts route eco final
stage_def = $(BUILD)/$(1)/$(DESIGN).def
PLACE_NETLIST = $(BUILD)/place/$(DESIGN).v
ROUTE_NETLIST = $(BUILD)/route/$(DESIGN).v
ECO_NETLIST = $(BUILD)/eco/$(DESIGN).v
FINAL_DEF = $(call stage_def,final)
FINAL_GDS = $(BUILD)/final/$(DESIGN).gds

# SRAM views for power and IR, without the power groups that sign-off
# would count on top of its own macro figures
KIT_LIBS = $(foreach macro,$(MACROS),build/kit/$(macro).lib)

# The project's own checks on the final layout and netlist: the landing
# gate in each mode, the clock tree, the floorplan and scan targets, and
# the scan shift and capture, reset and BIST simulations of the final
# netlist, and the hand-off views with the check of their models.
OWN_CHECKS = flow-check check-clock check-floorplan scan-sim reset-sim bist-netlist scan-capture views
ifeq ($(CHANGE),stop)
OWN_CHECKS += stop-frozen
endif
ifneq ($(filter fast lp,$(CHANGE)),)
OWN_CHECKS += check-pins
endif
ifeq ($(CHANGE),exit)
OWN_CHECKS += exit-frozen exit-guard exit-masks
endif
ifeq ($(CHANGE),lp)
OWN_CHECKS += seq-equiv
endif
# own checks that read sign-off's run, so they follow it
LATE_CHECKS =
ifeq ($(CHANGE),lp)
LATE_CHECKS += ir-alignments
endif

.DELETE_ON_ERROR:
.PHONY: all synth synth-timing equiv equiv-route sim $(STAGES) signoff signoff-config early ci clean force handoff $(OWN_CHECKS) $(LATE_CHECKS)

all: final

include tools/tools.mk
include flow/stages.mk

synth: $(SYNTH_NETLIST)
floorplan: $(call stage_def,floorplan)
place: $(call stage_def,place)
cts: $(call stage_def,cts)
route: $(call stage_def,route)
final: $(FINAL_DEF) $(FINAL_GDS)

# settings that the netlist depends on, rewritten only when they change
$(SYNTH_DIR)/settings.txt: force
	@mkdir -p $(@D)
	@echo "SLICES=$(SLICES) VT_FLAVOURS=$(VT_FLAVOURS)" | cmp -s - $@ || echo "SLICES=$(SLICES) VT_FLAVOURS=$(VT_FLAVOURS)" > $@

build/kit/%.lib: $(PLATFORM)/lib/NLDM/%.lib scripts/macro_liberty.py
	@mkdir -p $(@D)
	python3 scripts/macro_liberty.py $< $@

# make signoff signs off release 1.1 (halley), release 1.2 (halley_stop),
# the speed grade's release 2.2 (halley_fast), release 2.3 (halley_exit)
# and release 2.5 (halley_lp), each with every own check and the sign-off
# command, and fails where any of them fails.
signoff:
	@status=0; \
	$(MAKE) CHANGE= signoff-config || status=1; \
	$(MAKE) CHANGE=stop signoff-config || status=1; \
	$(MAKE) CHANGE=fast signoff-config || status=1; \
	$(MAKE) CHANGE=exit signoff-config || status=1; \
	$(MAKE) CHANGE=lp signoff-config || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed"; fi; exit $$status

# Every release is rebuilt bit for bit, so each build compares its final
# netlist and its hand-off GDS with the released ones, whose MD5s
# doc/release.rst lists.
HANDOFF = $(BUILD)/handoff
$(HANDOFF)/$(DESIGN).gds: $(FINAL_GDS) scripts/handoff_gds.py
	@mkdir -p $(@D)
	$(KLAYOUT) -b -r scripts/handoff_gds.py -rd in_gds=$(FINAL_GDS) -rd out_gds=$@
$(HANDOFF)/$(DESIGN).v: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(FINAL_NETLIST) $@
$(HANDOFF)/MD5SUMS: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).gds $(addprefix $(HANDOFF)/,$(HANDOFF_NOTES))
	cd $(HANDOFF) && md5sum $(DESIGN).v $(DESIGN).gds $(HANDOFF_NOTES) > MD5SUMS
handoff: $(HANDOFF)/MD5SUMS

$(BUILD)/final/released.md5: $(HANDOFF)/MD5SUMS
	@{ echo "$(FINAL_MD5)  $(DESIGN).v"; echo "$(GDS_MD5)  $(DESIGN).gds"; } > $@.new
	@cd $(HANDOFF) && md5sum --strict -c $(CURDIR)/$@.new || { echo "release $(HANDOFF_RELEASE): $(HANDOFF) differs from the released netlist or GDS"; rm -f $(CURDIR)/$@.new; exit 1; }
	@echo "release $(HANDOFF_RELEASE): netlist MD5 $(FINAL_MD5), GDS MD5 $(GDS_MD5), as released"
	@mv $@.new $@
# a level that is not released yet has no MD5s to compare
ifneq ($(FINAL_MD5),)
SIGNOFF_INPUTS += $(BUILD)/final/released.md5
endif

# The bump feed points are written again from the final grid first, since
# sign-off's IR analysis reads them.
signoff-config: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(KIT_LIBS) $(BUMPS) $(SIGNOFF_INPUTS)
	@status=0; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	signoff run signoff/$(CONFIG).toml $(SIGNOFF_ARGS) || status=1; \
	$(if $(LATE_CHECKS),$(MAKE) -k $(LATE_CHECKS) || status=1;) \
	if [ $$status -ne 0 ]; then echo "make signoff: a check of $(CONFIG) failed"; fi; exit $$status

# constraints and taps before routing, on the placed design or the netlist
EARLY_INPUT ?= $(SYNTH_NETLIST)
early: $(EARLY_INPUT) $(KIT_LIBS)
	signoff run signoff/$(CONFIG).toml --early $(EARLY_INPUT)

# CI runs in three lanes side by side: every level's bench checks, the
# flows, and release 2.5's sequential check. The source copies and
# constraints are made first, since the lanes share them. Releases 2.2 and
# 2.3 are cut to their bench checks and release 2.2's placement, so that
# the whole fits in about 30 minutes, and make signoff lays them out in
# full. Release 2.5 is taken as far as the landing gate at placement.
CI_BENCH = signoff run signoff/$(CONFIG).toml --only lock,design,bench,coverage,mutants -j 4
CI_INPUTS = $(KIT_LIBS) $(filter-out %/released.md5,$(SIGNOFF_INPUTS))
ci-inputs: $(CI_INPUTS)
ifeq ($(CHANGE),stop)
ci-bench: $(CI_INPUTS)
	$(CI_BENCH)
	$(MAKE) stop-frozen
ci-flow: $(CI_INPUTS)
	$(MAKE) flow-check
else ifneq ($(filter fast lp,$(CHANGE)),)
ci-bench: $(CI_INPUTS)
	$(CI_BENCH)
ci-flow: $(CI_INPUTS)
	$(MAKE) place-check
	$(MAKE) early EARLY_INPUT=$(call stage_def,place)
	$(MAKE) check-floorplan
	$(MAKE) check-pins PINS_CHECKED=$(call stage_def,place)
else ifeq ($(CHANGE),exit)
ci-bench: $(CI_INPUTS)
	$(CI_BENCH)
	$(MAKE) exit-frozen
	$(MAKE) exit-guard
ci-flow:
	@echo "ci: release 2.3's ECO stage runs in make signoff, not here"
else
CI_LEVELS = stop fast exit lp
ci-bench: $(CI_INPUTS)
	$(CI_BENCH)
ci-flow: $(CI_INPUTS)
	$(MAKE) flow-check
	$(MAKE) equiv-route
	$(MAKE) early EARLY_INPUT=$(call stage_def,place)
	$(MAKE) check-floorplan
ci-lane-bench:
	@status=0; \
	$(MAKE) -j1 ci-bench || status=1; \
	for level in $(CI_LEVELS); do $(MAKE) -j1 CHANGE=$$level ci-bench || status=1; done; \
	exit $$status
ci-lane-flow:
	@status=0; \
	$(MAKE) -j1 ci-flow || status=1; \
	for level in $(CI_LEVELS); do $(MAKE) -j1 CHANGE=$$level ci-flow || status=1; done; \
	exit $$status
ci-lane-seq-equiv:
	$(MAKE) -j1 CHANGE=lp seq-equiv
ci:
	$(MAKE) ci-inputs
	for level in $(CI_LEVELS); do $(MAKE) CHANGE=$$level ci-inputs || exit 1; done
	$(MAKE) -k -j 3 --output-sync=recurse ci-lane-bench ci-lane-flow ci-lane-seq-equiv
.PHONY: ci-lane-bench ci-lane-flow ci-lane-seq-equiv
endif
.PHONY: ci-inputs ci-bench ci-flow

clean:
	rm -rf $(BUILD)

# the copies of the sources
ifeq ($(CHANGE),)
$(SRC)/applied: $(wildcard tb/*.sv tb/models/*.v tb/netlist/*) model/halley_model_pkg.sv eco/ports_bench.patch eco/exit_bench.patch eco/stop_bench.patch
	rm -rf $(SRC)
	mkdir -p $(SRC)
	cp -r tb model $(SRC)/
	rm -f $(SRC)/tb/pending
	patch -R -s -p1 -d $(SRC) < eco/ports_bench.patch
	patch -R -s -p1 -d $(SRC) < eco/exit_bench.patch
	patch -R -s -p1 -d $(SRC) < eco/stop_bench.patch
	touch $@
else
$(SRC)/applied: $(wildcard rtl/*.v tb/*.sv tb/models/*.v tb/netlist/*) model/halley_model_pkg.sv $(SOURCE_PATCHES) $(BENCH_REVERSE)
	rm -rf $(SRC)
	mkdir -p $(SRC)
	cp -r rtl tb model $(SRC)/
	rm -f $(SRC)/tb/pending
	for patch in $(SOURCE_PATCHES); do patch -s -p1 -d $(SRC) < $$patch || exit 1; done
	for patch in $(BENCH_REVERSE); do patch -R -s -p1 -d $(SRC) < $$patch || exit 1; done
	touch $@
endif
# order only, since the copy is newer than its files
$(BENCH_FILES): | $(SRC)/applied ;
ifneq ($(CHANGE),)
$(RTL_FILES): | $(SRC)/applied ;
endif

ifneq ($(filter fast exit lp,$(CHANGE)),)
# The speed grade's constraints are the block's with the core clock's
# period of func and mbist changed, so that the two never drift apart.
$(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/mbist.sdc: $(CONSTRAINTS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed 's/^set clk_period 680$$/set clk_period $(CLK_PERIOD)/' $< > $@.new
	@grep -q "^set clk_period $(CLK_PERIOD)$$" $@.new || { echo "$< sets no clk_period of 680"; rm -f $@.new; exit 1; }
	mv $@.new $@
$(CONSTRAINTS)/shift.sdc $(CONSTRAINTS)/interface.sdc: $(CONSTRAINTS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
$(SDC_FUNC) $(SDC_SHIFT) $(SDC_MBIST): $(CONSTRAINTS)/interface.sdc
endif

ifeq ($(CHANGE),fast)
# Release 1.2's final layout, or another (STUDY_DEF), timed by path group
# at the speed grade's period in func and mbist
STOP_FINAL_DEF = build/halley_stop/final/$(DESIGN).def
$(STOP_FINAL_DEF): force
	$(MAKE) CHANGE=stop $@
STUDY_DEF ?= $(STOP_FINAL_DEF)
STUDY = $(BUILD)/study
timing-study: $(STUDY_DEF) $(SDC_FILES) scripts/timing_study.tcl $(FLOW_SCRIPTS)
	@for mode in func mbist; do \
	    mkdir -p $(STUDY)/$$mode; \
	    FLOW_IN=$(STUDY_DEF) FLOW_SDC=$(CONSTRAINTS)/$$mode.sdc FLOW_MODE_REPORT=1 FLOW_CLOCK_TREE_BUILT=1 \
	        $(TIMING_SETTINGS) FLOW_REPORTS=$(STUDY)/$$mode $(PNR) scripts/timing_study.tcl > $(STUDY)/$$mode/study.log 2>&1 \
	        || { tail -n 20 $(STUDY)/$$mode/study.log; exit 1; }; \
	    echo "$(STUDY_DEF), mode $$mode"; grep -h "^study:" $(STUDY)/$$mode/study.log; \
	done
.PHONY: timing-study

# Gcells over 90% of their horizontal capacity after global routing at
# placer draws 3, 1 and 2, which the spare islands keep clear of. The maps
# come from release 2.1's layouts (commit dc30110) and from the first
# layouts with islands (commit 0ce61e8), each at the three draws, built
# from that commit's files in a folder of their own. Islands placed off
# the first three maps alone touched hot gcells of the second three at 8
# places, and draw 2 left 4 edges over capacity.
MAP_COMMITS = dc30110 0ce61e8
MAP_DRAWS = 3 1 2
MAPS = $(CURDIR)/build/maps
MAP_FILES = $(foreach commit,$(MAP_COMMITS),$(foreach draw,$(MAP_DRAWS),$(MAPS)/$(commit)/draw$(draw)/groute/congestion_map.csv))
$(MAPS)/%/tree/Makefile:
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $* | tar -x -C $(@D)
$(MAP_FILES): $(MAPS)/%/groute/congestion_map.csv: scripts/congestion_map.tcl
	$(MAKE) $(MAPS)/$(word 1,$(subst /, ,$*))/tree/Makefile
	$(MAKE) -C $(MAPS)/$(word 1,$(subst /, ,$*))/tree CHANGE= build/$(DESIGN)/floorplan/$(DESIGN).def
	$(MAKE) -C $(MAPS)/$(word 1,$(subst /, ,$*))/tree CHANGE=fast BUILD=$(MAPS)/$* \
	    PLACER_SEED=$(patsubst draw%,%,$(word 2,$(subst /, ,$*))) $(MAPS)/$*/groute/$(DESIGN).def
	MAP_DEF=$(MAPS)/$*/groute/$(DESIGN).def MAP_OUT=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -gui -exit scripts/congestion_map.tcl > $(@D)/congestion_map.log 2>&1 \
	    || { tail -n 20 $(@D)/congestion_map.log; exit 1; }
hot-gcells: $(MAP_FILES) scripts/hot_gcells.py
	python3 scripts/hot_gcells.py $(MAPS)/$(firstword $(MAP_COMMITS))/draw$(firstword $(MAP_DRAWS))/floorplan/floorplan.txt \
	    flow/hot_gcells.txt $(foreach commit,$(MAP_COMMITS),$(foreach draw,$(MAP_DRAWS), \
	    $(commit):$(draw):$(MAPS)/$(commit)/draw$(draw)/groute/congestion_map.csv))
.PHONY: hot-gcells
endif

ifneq ($(filter fast lp,$(CHANGE)),)
# The final layout timed as the flow times it, func with shift as the ECO
# does and mbist alone as the landing gate does, endpoint by endpoint
# against sign-off's timing of the same layout
SIGNOFF_TIMING = build/signoff/$(CONFIG)_timing
CORRELATION = $(BUILD)/correlation
CORRELATION_TOLERANCE ?= 1.0
$(SIGNOFF_TIMING)/report.json: $(FINAL_DEF) $(SDC_FILES) $(KIT_LIBS)
	signoff run signoff/$(CONFIG).toml -j $(PNR_THREADS) --only corners,parasitics,slack --out $(SIGNOFF_TIMING)
timing-correlation: $(FINAL_DEF) $(SIGNOFF_TIMING)/report.json $(SDC_FILES) scripts/timing_correlation.tcl $(FLOW_SCRIPTS)
	@status=0; for mode in func mbist; do \
	    mkdir -p $(CORRELATION)/$$mode; \
	    env FLOW_IN=$(FINAL_DEF) FLOW_SDC=$(CONSTRAINTS)/$$mode.sdc FLOW_CLOCK_TREE_BUILT=1 $(TIMING_SETTINGS) \
	        $$(test $$mode = mbist && echo FLOW_MODE_REPORT=1) FLOW_REPORTS=$(CORRELATION)/$$mode \
	        CORRELATION_SIGNOFF=$(SIGNOFF_TIMING) CORRELATION_TOLERANCE=$(CORRELATION_TOLERANCE) \
	        $(PNR) scripts/timing_correlation.tcl > $(CORRELATION)/$$mode/correlation.log 2>&1 || status=1; \
	    grep -h "^correlation:" $(CORRELATION)/$$mode/correlation.log || tail -n 5 $(CORRELATION)/$$mode/correlation.log; \
	done; exit $$status
.PHONY: timing-correlation

# another placer draw of the speed grade or of release 2.4, laid out in a
# folder of its own and judged for the margin table of the run record
DRAW ?= 1
DRAW_BUILD = build/$(CHANGE)_draw$(DRAW)
margin:
	$(MAKE) CHANGE= $(RELEASE)/floorplan/$(DESIGN).def
	$(MAKE) CHANGE=$(CHANGE) BUILD=$(DRAW_BUILD) PLACER_SEED=$(DRAW) final flow-check check-clock
	signoff run signoff/$(CONFIG).toml -D build=$(DRAW_BUILD) --only clocks --out build/signoff/$(CHANGE)_draw$(DRAW)
.PHONY: margin
endif

ifeq ($(CHANGE),lp)
# Release 2.5's RTL against release 2.3's with the port fixes, cycle for
# cycle, with each clock gate read as a load enable (runs/seq_equiv.rst)
EXIT_SRC = build/halley_exit/src
SEQ_REF = $(BUILD)/seq_ref
SEQ_EQUIV = $(BUILD)/seq_equiv
SEQ_EQUIV_SCRIPTS = $(wildcard scripts/seq_equiv*)
$(EXIT_SRC)/applied: force
	$(MAKE) CHANGE=exit $@
$(SEQ_REF)/applied: $(EXIT_SRC)/applied eco/ports.patch
	rm -rf $(SEQ_REF)
	mkdir -p $(SEQ_REF)
	cp -r $(EXIT_SRC)/rtl $(SEQ_REF)/
	patch -s -p1 -d $(SEQ_REF) < eco/ports.patch
	touch $@
seq-equiv: $(SRC)/applied $(SEQ_REF)/applied $(SEQ_EQUIV_SCRIPTS)
	SLICES=$(SLICES) python3 scripts/seq_equiv.py $(SEQ_REF)/rtl $(SRC)/rtl $(SEQ_EQUIV)

# the check on a copy of release 2.3 whose BIST collars gate their check
# stage from check_valid, one stage late, where it must fail at that gate
# with the difference on the BIST status
SEQ_EQUIV_BAD = $(BUILD)/seq_equiv_bad
seq-equiv-bad: $(EXIT_SRC)/applied $(SEQ_EQUIV_SCRIPTS) tests/cases/seq_equiv_late_check.patch
	rm -rf $(SEQ_EQUIV_BAD)
	mkdir -p $(SEQ_EQUIV_BAD)/src
	cp -r $(EXIT_SRC)/rtl $(SEQ_EQUIV_BAD)/src/
	patch -s -p1 -d $(SEQ_EQUIV_BAD)/src < tests/cases/seq_equiv_late_check.patch
	@SLICES=$(SLICES) python3 scripts/seq_equiv.py $(EXIT_SRC)/rtl $(SEQ_EQUIV_BAD)/src/rtl $(SEQ_EQUIV_BAD) \
	    > $(SEQ_EQUIV_BAD)/check.log 2>&1; status=$$?; \
	grep -h "differ\|unproven\|undecided\|ERROR\|PASS\|FAIL" $(SEQ_EQUIV_BAD)/check.log | head -n 12; \
	if [ $$status -eq 1 ] && grep -q "^seq-equiv: differing group: .*u_check_gate$$" $(SEQ_EQUIV_BAD)/check.log \
	    && grep -q "^seq-equiv: differs: cut.u_tap.bist_status, " $(SEQ_EQUIV_BAD)/check.log; then \
	    echo "seq-equiv on the late check gate: fails at that gate, exit $$status"; \
	else \
	    echo "seq-equiv on the late check gate: did not fail there, exit $$status; see $(SEQ_EQUIV_BAD)/check.log"; exit 1; \
	fi
.PHONY: seq-equiv-bad

# the check on release 2.4 with the BIST engine's gate enable falling with
# the engine's hold, before the pipeline drains (no tail), where it must
# fail with a difference. With a tail of 3 cycles in place of 4 the
# enable falls one cycle early, 22 collar registers then differ, and no
# output or SRAM pin does, so the check passes that copy (run seqeq3).
SEQ_EQUIV_EARLY = $(BUILD)/seq_equiv_early
seq-equiv-early: $(SRC)/applied $(SEQ_REF)/applied $(SEQ_EQUIV_SCRIPTS)
	rm -rf $(SEQ_EQUIV_EARLY)
	mkdir -p $(SEQ_EQUIV_EARLY)/src
	cp -r $(SRC)/rtl $(SEQ_EQUIV_EARLY)/src/
	sed -i "s/TAIL_CYCLES = 3'd4;/TAIL_CYCLES = 3'd0;/" $(SEQ_EQUIV_EARLY)/src/rtl/halley_mbist_ctrl.v
	@if cmp -s $(SRC)/rtl/halley_mbist_ctrl.v $(SEQ_EQUIV_EARLY)/src/rtl/halley_mbist_ctrl.v; then \
	    echo "seq-equiv-early: no tail of 4 cycles found in $(SRC)/rtl/halley_mbist_ctrl.v"; exit 1; fi
	@SLICES=$(SLICES) python3 scripts/seq_equiv.py $(SEQ_REF)/rtl $(SEQ_EQUIV_EARLY)/src/rtl $(SEQ_EQUIV_EARLY) \
	    > $(SEQ_EQUIV_EARLY)/check.log 2>&1; status=$$?; \
	grep -h "differ\|unproven\|undecided\|ERROR\|PASS\|FAIL" $(SEQ_EQUIV_EARLY)/check.log | head -n 12; \
	if [ $$status -eq 1 ] && grep -q "^seq-equiv: differ" $(SEQ_EQUIV_EARLY)/check.log; then \
	    echo "seq-equiv on the early engine gate: fails, exit $$status"; \
	else \
	    echo "seq-equiv on the early engine gate: did not fail with a difference, exit $$status; see $(SEQ_EQUIV_EARLY)/check.log"; exit 1; \
	fi
.PHONY: seq-equiv-early
endif

# Mask layers that differ between two releases' GDS. A metal-only change
# may differ on M1 to M9 and V1 to V8 alone, so any other layer, a changed
# cell definition or a moved macro fails. The two GDS are not
# prerequisites, so that a comparison never starts a layout run, and a
# missing file fails the comparison.
MASK_OLD ?= build/halley_fast/handoff/$(DESIGN).gds
MASK_NEW ?= $(FINAL_GDS)
MASK_REPORT ?= $(BUILD)/mask_diff.txt
mask-diff: scripts/mask_diff.py
	@mkdir -p $(dir $(MASK_REPORT))
	$(KLAYOUT) -b -r scripts/mask_diff.py -rd old=$(MASK_OLD) -rd new=$(MASK_NEW) -rd out=$(MASK_REPORT)
.PHONY: mask-diff

# Release 2.2's and 2.3's hand-off GDS, layer by layer. The hand-off of
# release 2.3 lists the layers that its ECO changed.
ifeq ($(CHANGE),exit)
$(HANDOFF)/changed_layers.txt: $(HANDOFF)/$(DESIGN).gds $(BASE_RELEASED) scripts/mask_diff.py
	$(MAKE) mask-diff MASK_OLD=$(BASE)/handoff/$(DESIGN).gds MASK_NEW=$< MASK_REPORT=$(HANDOFF)/mask_diff.txt
	@grep -q "^mask-diff: PASS$$" $(HANDOFF)/mask_diff.txt || { echo "exit-masks: no pass line in $(HANDOFF)/mask_diff.txt"; exit 1; }
	@sed -n 's/^mask-diff: changed layers: //p' $(HANDOFF)/mask_diff.txt | sed 's/, /\n/g' > $@.new
	@if [ ! -s $@.new ] || grep -qx none $@.new; then echo "exit-masks: no changed layer read from $(HANDOFF)/mask_diff.txt"; rm -f $@.new; exit 1; fi
	@mv $@.new $@
exit-masks: $(HANDOFF)/changed_layers.txt
	@echo "exit-masks: release 2.3 differs from release 2.2 on $$(paste -sd ';' $< | sed 's/;/, /g')"
.PHONY: exit-masks
endif

# bump feed points for IR, from the routed grid; release 1.2 keeps release
# 1.1's grid and so its file, and release 2.3 release 2.2's
ifeq ($(CHANGE),fast)
BUMPS = signoff/bumps_fast.toml
BUMPS_BUILD = $(BUILD)
else ifeq ($(CHANGE),lp)
BUMPS = signoff/bumps_lp.toml
BUMPS_BUILD = $(BUILD)
else ifeq ($(CHANGE),exit)
BUMPS = signoff/bumps_fast.toml
BUMPS_BUILD = $(BASE)
else
BUMPS = signoff/bumps.toml
BUMPS_BUILD = $(RELEASE)
endif
# the bump grids' offset from the centred pattern, dx and dy in um
BUMPS_OFFSET ?= 0 0
$(BUMPS): $(BUMPS_BUILD)/final/$(DESIGN).def scripts/bumps.tcl scripts/bump_feeds.tcl
	BUMPS_DEF=$< BUMPS_OUT=$@ BUMPS_OFFSET="$(BUMPS_OFFSET)" $(PNR) scripts/bumps.tcl > $(BUMPS_BUILD)/final/bumps.log 2>&1 \
	    || { tail -n 20 $(BUMPS_BUILD)/final/bumps.log; exit 1; }
	@grep -h "^bumps:" $(BUMPS_BUILD)/final/bumps.log
bumps: $(BUMPS)

ifeq ($(CHANGE),lp)
# Static drop with the chip's bumps at every alignment over the block: the
# bump grid moved across one pitch in 10 um steps in x and 5 um in y, then
# a line in y in 0.1 um steps within 2.5 um of each rail's worst, and a
# line in x across the pitch in 2 um steps through the worst so far. The
# feed points snap to the grid's nodes, so the drop moves in steps as
# narrow as 0.1 um in y and 2 um in x, and a grid of 5 um steps alone read
# 2.390 % on VDD at dx 45, dy 25 um, where dy 25.4 reads 2.468 % (run
# irb6). Mirroring about the vertical axis maps the VDD grid onto another
# 50 um grid and the VSS grid onto one half a pitch from it in both axes,
# so an MY copy sees one of these alignments. The own solver must read
# sign-off's figure at the centred alignment within 0.05 points.
IR_ALIGNMENTS = $(BUILD)/ir_alignments
IR_SIGNOFF ?= build/signoff/$(CONFIG)
IR_ALIGN = python3 scripts/ir_alignments.py --def $(FINAL_DEF) --lefs "$(LEF_FILES)" --signoff $(IR_SIGNOFF) \
    --limits signoff/$(CONFIG).limits.toml --openroad $(OPENROAD) --workers 8 --threads 4 --tolerance 0.05
ir-alignments:
	@mkdir -p $(IR_ALIGNMENTS)
	@$(IR_ALIGN) --out $(IR_ALIGNMENTS) > $(IR_ALIGNMENTS)/check.log 2>&1; status=$$?; \
	cat $(IR_ALIGNMENTS)/check.log; exit $$status

# the bumps at twice the pitch, which must fail on the limit
ir-alignments-bad:
	@mkdir -p $(IR_ALIGNMENTS)/bad
	@$(IR_ALIGN) --pitch 100 --step-x 50 --step-y 50 --refine-y-span 0 --refine-x-span 0 --out $(IR_ALIGNMENTS)/bad > $(IR_ALIGNMENTS)/bad/check.log 2>&1; status=$$?; \
	grep -h "^ir alignments: V\|FAIL\|PASS" $(IR_ALIGNMENTS)/bad/check.log; \
	if [ $$status -ne 0 ] && grep -q "^ir alignments: FAIL$$" $(IR_ALIGNMENTS)/bad/check.log \
	    && grep -q "^ir alignments: V[DS][DS] is over " $(IR_ALIGNMENTS)/bad/check.log; then \
	    echo "ir-alignments-bad: caught, exit $$status"; \
	else \
	    echo "ir-alignments-bad: NOT caught, exit $$status"; exit 1; \
	fi
.PHONY: ir-alignments-bad
endif

# the README's picture, from the layout's picture after global routing
# (ImageMagick)
ifeq ($(CHANGE),)
doc/layout.png: $(LAYOUT_PICTURE)
	convert $< -resize 800x -colors 64 $@
else ifeq ($(CHANGE),stop)
doc/layout_stop.png: $(LAYOUT_PICTURE)
	convert $< -resize 800x -colors 64 $@
else ifeq ($(CHANGE),lp)
doc/layout_lp.png: $(LAYOUT_PICTURE)
	convert $< -resize 800x -colors 64 $@
else
doc/layout_fast.png: $(LAYOUT_PICTURE)
	convert $< -resize 800x -colors 64 $@
endif

ifneq ($(filter fast lp,$(CHANGE)),)
# Power by part and by unit of a final layout: at the peak workload from
# sign-off's report and activity (power-table), and in an idle window of
# the final netlist (power-idle). The idle window's power run, given
# sign-off's activity, must give sign-off's report (power-check).
# POWER_SIGNOFF and POWER_LAYOUT can name another sign-off run and its
# layout.
POWER_SIGNOFF ?= build/signoff/$(CONFIG)
POWER_LAYOUT ?= $(BUILD)/final
POWER_OUT ?= $(BUILD)/power
POWER_RUN ?= $(CONFIG)
POWER_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))
POWER_CELLS = --liberty $(POWER_LIBS) --macro-liberty $(MACRO_LIBS)
# the names that the router's hold repair gives its buffers
POWER_HOLD_PATTERN = hold[0-9]+
POWER_TABLE = python3 scripts/power_table.py --netlist $(POWER_LAYOUT)/$(DESIGN).v --def $(POWER_LAYOUT)/$(DESIGN).def \
    $(POWER_CELLS) --limits signoff/$(CONFIG).limits.toml --hold-pattern '$(POWER_HOLD_PATTERN)'
POWER_WINDOW = POWER_LEFS="$(LEF_FILES)" POWER_SIGNOFF_TCL=$(POWER_SIGNOFF)/power/power.tcl \
    POWER_DEF=$(POWER_LAYOUT)/$(DESIGN).def POWER_SPEF=$(POWER_SIGNOFF)/parasitics/TT.spef \
    $(OPENROAD) -no_splash -threads 2 -exit scripts/power_window.tcl

power-table:
	$(POWER_TABLE) --instances $(POWER_SIGNOFF)/power/instances.tsv --activity $(POWER_SIGNOFF)/activity/activity.tcl \
	    --title "$(POWER_RUN), peak workload" --out $(POWER_OUT)/peak

# the report cut short in the middle of a line, which must fail
power-table-bad:
	@mkdir -p $(POWER_OUT)/bad
	head -c 500000 $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_OUT)/bad/instances.tsv
	@$(POWER_TABLE) --instances $(POWER_OUT)/bad/instances.tsv --activity $(POWER_SIGNOFF)/activity/activity.tcl \
	    --out $(POWER_OUT)/bad > $(POWER_OUT)/bad/table.log 2>&1; status=$$?; cat $(POWER_OUT)/bad/table.log; \
	if [ $$status -ne 0 ] && grep -q "^power table: FAIL$$" $(POWER_OUT)/bad/table.log; then \
	    echo "power-table-bad: caught, exit $$status"; \
	else \
	    echo "power-table-bad: NOT caught, exit $$status"; exit 1; \
	fi

power-check:
	@mkdir -p $(POWER_OUT)/check
	env POWER_ACTIVITY_TCL=$(POWER_SIGNOFF)/activity/activity.tcl POWER_OUT=$(POWER_OUT)/check $(POWER_WINDOW) \
	    > $(POWER_OUT)/check/window.log 2>&1 || { tail -n 20 $(POWER_OUT)/check/window.log; exit 1; }
	@grep -h "^window:" $(POWER_OUT)/check/window.log
	$(POWER_TABLE) --instances $(POWER_OUT)/check/instances.tsv --against $(POWER_SIGNOFF)/power/instances.tsv \
	    --activity $(POWER_OUT)/check/activity.tsv --title "$(POWER_RUN), sign-off's activity" --out $(POWER_OUT)/check/table

include tools/power_sim.mk

power-idle: idle-sim
	python3 scripts/vcd_activity.py --vcd $(IDLE_DIR)/idle.vcd --scope idle_tb.dut --netlist $(POWER_LAYOUT)/$(DESIGN).v \
	    $(POWER_CELLS) --window-log $(IDLE_DIR)/sim.log --out $(IDLE_DIR)/window_activity.tsv
	env POWER_ACTIVITY=$(IDLE_DIR)/window_activity.tsv POWER_OUT=$(IDLE_DIR) $(POWER_WINDOW) \
	    > $(IDLE_DIR)/window.log 2>&1 || { tail -n 20 $(IDLE_DIR)/window.log; exit 1; }
	@grep -h "^window:" $(IDLE_DIR)/window.log
	$(POWER_TABLE) --instances $(IDLE_DIR)/instances.tsv --activity $(IDLE_DIR)/activity.tsv \
	    --title "$(POWER_RUN), idle window" --out $(IDLE_DIR)/table

# the idle window's VCD cut short, which must fail
power-idle-bad:
	@mkdir -p $(IDLE_DIR)/bad
	head -c $$(( $$(stat -c %s $(IDLE_DIR)/idle.vcd) / 2 )) $(IDLE_DIR)/idle.vcd > $(IDLE_DIR)/bad/idle.vcd
	@python3 scripts/vcd_activity.py --vcd $(IDLE_DIR)/bad/idle.vcd --scope idle_tb.dut --netlist $(POWER_LAYOUT)/$(DESIGN).v \
	    $(POWER_CELLS) --window-log $(IDLE_DIR)/sim.log --out $(IDLE_DIR)/bad/window_activity.tsv \
	    > $(IDLE_DIR)/bad/activity.log 2>&1; status=$$?; cat $(IDLE_DIR)/bad/activity.log; \
	if [ $$status -ne 0 ] && grep -q "^vcd activity: FAIL$$" $(IDLE_DIR)/bad/activity.log; then \
	    echo "power-idle-bad: caught, exit $$status"; \
	else \
	    echo "power-idle-bad: NOT caught, exit $$status"; exit 1; \
	fi

# Setup slack of every cell at the slow corner, and the worst hold path
# through each hold buffer at the fast corner, in each mode, for the
# pricing of smaller cells and of the hold buffers. Setup is taken from
# func and mbist, hold from all three, since the scan paths need their
# hold buffers in shift alone.
power-slack: $(SDC_FILES)
	@for mode in func mbist shift; do \
	    mkdir -p $(POWER_OUT)/slack/$$mode; \
	    env FLOW_IN=$(POWER_LAYOUT)/$(DESIGN).def FLOW_SDC=$(CONSTRAINTS)/$$mode.sdc FLOW_MODE_REPORT=1 \
	        FLOW_CLOCK_TREE_BUILT=1 $(TIMING_SETTINGS) FLOW_REPORTS=$(POWER_OUT)/slack/$$mode \
	        SLACK_HOLD_PATTERN='$(POWER_HOLD_PATTERN)' $(PNR) scripts/power_slack.tcl \
	        > $(POWER_OUT)/slack/$$mode/slack.log 2>&1 || { tail -n 20 $(POWER_OUT)/slack/$$mode/slack.log; exit 1; }; \
	    grep -h "^power slack:" $(POWER_OUT)/slack/$$mode/slack.log; \
	done

# the levers of release 2.4 priced on the layout's power table and slack
power-pricing:
	python3 scripts/power_pricing.py --table $(POWER_OUT)/peak --report $(POWER_SIGNOFF)/power/instances.tsv \
	    --activity $(POWER_SIGNOFF)/activity/activity.tcl --netlist $(POWER_LAYOUT)/$(DESIGN).v \
	    --def $(POWER_LAYOUT)/$(DESIGN).def $(POWER_CELLS) --slack $(POWER_OUT)/slack \
	    --setup-modes func,mbist --hold-modes func,mbist,shift \
	    --title "$(POWER_RUN), levers of release 2.4" --out $(POWER_OUT)/pricing

.PHONY: power-table power-table-bad power-check power-idle power-idle-bad power-slack power-pricing
endif
