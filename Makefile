# Landerneau-BSYNC implementation flow

include tools/tools.mk

TOP := bsync
# the level that main builds and signs off: the 48-lag derivative at 888 ps
SIGNOFF_CONFIG := signoff/bsync_l48.toml
SIGNOFF_LIMITS := signoff/bsync_l48.limits.toml
THREADS := 8
DESIGN_JSON ?= design.json
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= build/flow
PYTHON_EXE ?= python3

# sources and constraints from the design description
# a file that is not there yet, for targets that judge files as they stand
missing = $(if $(wildcard $(1)),,$(1))
json_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
RTL_FILES ?= $(call json_field,d["files"])
RTL_INCLUDES ?= $(call json_field,d.get("inc") or [])
FLOW_SDC ?= $(call json_field,d["flow"]["sdc"])

export TOP THREADS PLATFORM_DIR FLOW_DIR FLOW_SDC

SYNTH_DIR ?= $(FLOW_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_DEF := $(FLOW_DIR)/7_place_detail.def
FLOW_SCRIPTS := flow/common.tcl flow/settings.tcl
# release 1.1's pins on this outline, which the floorplan stage places (flow/settings.tcl)
PIN_FILE ?= flow/pins_l48.txt
export PIN_FILE
# the mode SDC sources its neighbours
SDC_FILES = $(sort $(FLOW_SDC) $(wildcard $(addsuffix *.sdc,$(dir $(FLOW_SDC)))))

.PHONY: all synth floorplan pdn scan_swap place_global scan_stitch spares place_detail placed \
        picture picture_routed check check_floorplan equivalence early cells versions tools_check clean ci ci_function FORCE
.DELETE_ON_ERROR:

all: placed picture

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
scan_swap: $(FLOW_DIR)/3_scan_swap.odb
place_global: $(FLOW_DIR)/4_place_global.odb
scan_stitch: $(FLOW_DIR)/5_scan_stitch.odb
spares: $(FLOW_DIR)/6_spares.odb
place_detail placed: $(FLOW_DIR)/7_place_detail.odb
clock_trunk: $(FLOW_DIR)/8_clock_trunk.odb
cts: $(FLOW_DIR)/9_cts.odb
scan_clock: $(FLOW_DIR)/10_scan_clock.odb
route_global: $(FLOW_DIR)/11_route_global.odb
route_detail: $(FLOW_DIR)/12_route_detail.odb
leakage: $(FLOW_DIR)/14_leakage.odb
finish routed: $(FLOW_DIR)/15_finish.odb

# Content keys: a stage runs again only when the key of its inputs changes.
# The key holds a digest of the input files and of the settings named in
# KEY_VARS, and its file is rewritten only when that digest differs.
KEY_VARS = $(TOP) $(RTL_FILES) $(RTL_INCLUDES) $(FLOW_SDC)
define write_key
	@mkdir -p $(@D)
	@{ echo '$(KEY_VARS)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

# Each stage logs its run time in seconds beside its log.
define timed
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@start=$$(date +%s); \
	$(1) > $(FLOW_DIR)/logs/$(2).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(2) $$seconds s exit $$status" | tee $(FLOW_DIR)/logs/$(2).time; \
	if [ $$status -ne 0 ]; then tail -20 $(FLOW_DIR)/logs/$(2).log; exit $$status; fi
endef

# synthesis
$(SYNTH_DIR)/synth.key: $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) flow/settings.tcl tools/tools.mk FORCE
	$(write_key)

$(NETLIST): $(SYNTH_DIR)/synth.key
	@rm -rf $(SYNTH_DIR)/stages
	$(call timed,SYNTH_OUT=$(SYNTH_DIR) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" $(SYNTH_RUN),synth)

# layout stages, each from the checkpoint before it
$(FLOW_DIR)/1_floorplan.key: $(NETLIST) $(SDC_FILES) flow/floorplan.tcl $(FLOW_SCRIPTS) $(PIN_FILE) FORCE
	$(write_key)
$(FLOW_DIR)/2_pdn.key: $(FLOW_DIR)/1_floorplan.def flow/pdn.tcl $(FLOW_SCRIPTS) FORCE
	$(write_key)
$(FLOW_DIR)/3_scan_swap.key: $(FLOW_DIR)/2_pdn.def flow/scan_swap.tcl $(FLOW_SCRIPTS) FORCE
	$(write_key)
$(FLOW_DIR)/4_place_global.key: $(FLOW_DIR)/3_scan_swap.def flow/place_global.tcl $(FLOW_SCRIPTS) FORCE
	$(write_key)
$(FLOW_DIR)/5_scan_stitch.key: $(FLOW_DIR)/4_place_global.def flow/scan_stitch.tcl $(FLOW_SCRIPTS) FORCE
	$(write_key)
$(FLOW_DIR)/6_spares.key: $(FLOW_DIR)/5_scan_stitch.def flow/spares.tcl $(FLOW_SCRIPTS) FORCE
	$(write_key)
$(FLOW_DIR)/7_place_detail.key: $(FLOW_DIR)/6_spares.def flow/place_detail.tcl $(FLOW_SCRIPTS) FORCE
	$(write_key)

$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.key
	$(call timed,NETLIST=$(NETLIST) $(PNR_RUN) flow/floorplan.tcl,1_floorplan)
$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/2_pdn.key
	$(call timed,$(PNR_RUN) flow/pdn.tcl,2_pdn)
$(FLOW_DIR)/3_scan_swap.odb: $(FLOW_DIR)/3_scan_swap.key
	$(call timed,$(PNR_RUN) flow/scan_swap.tcl,3_scan_swap)
$(FLOW_DIR)/4_place_global.odb: $(FLOW_DIR)/4_place_global.key
	$(call timed,$(PNR_RUN) flow/place_global.tcl,4_place_global)
$(FLOW_DIR)/5_scan_stitch.odb: $(FLOW_DIR)/5_scan_stitch.key
	$(call timed,$(PNR_RUN) flow/scan_stitch.tcl,5_scan_stitch)
$(FLOW_DIR)/6_spares.odb: $(FLOW_DIR)/6_spares.key
	$(call timed,$(PNR_RUN) flow/spares.tcl,6_spares)
$(FLOW_DIR)/7_place_detail.odb: $(FLOW_DIR)/7_place_detail.key
	$(call timed,$(PNR_RUN) flow/place_detail.tcl,7_place_detail)

# clock trunk, trees, routing and finish, timed at both corners
.PHONY: clock_trunk cts scan_clock route_global route_detail leakage finish routed gds views signoff signoff_layout
LATE_SCRIPTS := $(FLOW_SCRIPTS) flow/corners.tcl

$(FLOW_DIR)/8_clock_trunk.key: $(FLOW_DIR)/7_place_detail.def flow/clock_trunk.tcl $(LATE_SCRIPTS) FORCE
	$(write_key)
$(FLOW_DIR)/9_cts.key: $(FLOW_DIR)/8_clock_trunk.def flow/cts.tcl $(LATE_SCRIPTS) FORCE
	$(write_key)
$(FLOW_DIR)/10_scan_clock.key: $(FLOW_DIR)/9_cts.def flow/scan_clock.tcl $(LATE_SCRIPTS) $(SDC_FILES) FORCE
	$(write_key)
$(FLOW_DIR)/11_route_global.key: $(FLOW_DIR)/10_scan_clock.def flow/route_global.tcl flow/port_hold.tcl $(LATE_SCRIPTS) FORCE
	$(write_key)
$(FLOW_DIR)/12_route_detail.key: $(FLOW_DIR)/11_route_global.def flow/route_detail.tcl $(LATE_SCRIPTS) FORCE
	$(write_key)
$(FLOW_DIR)/13_hold_eco.key: $(FLOW_DIR)/12_route_detail.def flow/hold_eco.tcl flow/port_hold.tcl $(LATE_SCRIPTS) $(SDC_FILES) FORCE
	$(write_key)
$(FLOW_DIR)/14_leakage.key: $(FLOW_DIR)/13_hold_eco.def flow/leakage.tcl $(LATE_SCRIPTS) $(SDC_FILES) FORCE
	$(write_key)
$(FLOW_DIR)/15_finish.key: $(FLOW_DIR)/14_leakage.def flow/finish.tcl $(LATE_SCRIPTS) FORCE
	$(write_key)

$(FLOW_DIR)/8_clock_trunk.odb: $(FLOW_DIR)/8_clock_trunk.key
	$(call timed,$(PNR_RUN) flow/clock_trunk.tcl,8_clock_trunk)
$(FLOW_DIR)/9_cts.odb: $(FLOW_DIR)/9_cts.key
	$(call timed,$(PNR_RUN) flow/cts.tcl,9_cts)
$(FLOW_DIR)/10_scan_clock.odb: $(FLOW_DIR)/10_scan_clock.key
	$(call timed,$(PNR_RUN) flow/scan_clock.tcl,10_scan_clock)
$(FLOW_DIR)/11_route_global.odb: $(FLOW_DIR)/11_route_global.key
	$(call timed,$(PNR_RUN) flow/route_global.tcl,11_route_global)
$(FLOW_DIR)/12_route_detail.odb: $(FLOW_DIR)/12_route_detail.key
	$(call timed,$(PNR_RUN) flow/route_detail.tcl,12_route_detail)
$(FLOW_DIR)/13_hold_eco.odb: $(FLOW_DIR)/13_hold_eco.key
	$(call timed,$(PNR_RUN) flow/hold_eco.tcl,13_hold_eco)
$(FLOW_DIR)/14_leakage.odb: $(FLOW_DIR)/14_leakage.key
	$(call timed,$(PNR_RUN) flow/leakage.tcl,14_leakage)
$(FLOW_DIR)/15_finish.odb: $(FLOW_DIR)/15_finish.key
	$(call timed,$(PNR_RUN) flow/finish.tcl,15_finish)

# The final database, DEF, netlist and SPEF come with the finish stage.
FINAL_STAGE ?= $(FLOW_DIR)/15_finish.odb
FINAL_DIR := $(FLOW_DIR)/final
$(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v: $(FINAL_STAGE) ;

# a list from the flow settings
flow_setting = $(shell echo 'source flow/settings.tcl; puts [join [concat $(1)]]' | tclsh)

# GDS: the final DEF streamed with the platform's layer map, each standard
# cell from the platform's own layout
gds: $(FINAL_DIR)/$(TOP).gds
$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def flow/gds.py flow/settings.tcl
	$(call timed,$(PYTHON_EXE) flow/gds.py --def $< --top $(TOP) \
	  --lyt $(call flow_setting,$$layer_technology) \
	  --lef $(call flow_setting,[list $$tech_lef] $$cell_lefs $$macro_lefs) \
	  --cells $(call flow_setting,$$cell_gds) \
	  --black-boxes '$(call flow_setting,$$gds_black_boxes)' --out $@,gds)

# hand-off views: GDS, LEF abstract, Liberty model and SPEF per corner, final
# netlist and the committed constraints
VIEWS_DIR := $(FLOW_DIR)/views
VIEW_CORNERS := slow fast
VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
  $(addprefix $(VIEWS_DIR)/sdc/,$(notdir $(SDC_FILES)))
views: $(VIEW_FILES)

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/$(TOP).v: $(VIEWS_DIR)/$(TOP).lef ;
$(VIEWS_DIR)/$(TOP).lef: $(FINAL_DIR)/$(TOP).odb flow/views.tcl
	$(call timed,VIEW=abstract $(PNR_RUN) flow/views.tcl,views_abstract)
$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/$(TOP)_%.lib ;
$(VIEWS_DIR)/$(TOP)_%.lib: $(FINAL_DIR)/$(TOP).odb flow/views.tcl $(SDC_FILES)
	$(call timed,VIEW=$* $(PNR_RUN) flow/views.tcl,views_$*)
$(VIEWS_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The abstract and both timing models are committed for the level above in
# views/, and make handoff copies them there from the last build. Sign-off
# holds the committed ones equal to those that its build has just written.
# views/release_1.2/, views/release_1.3/, views/release_2.0/, views/release_2.1/, views/release_3.0/,
# views/release_3.1/ and views/release_3.2/ keep those releases' models.
.PHONY: handoff view_check release_1.3 release_2.0 release_2.1 release_3.0 release_3.1 release_3.2
HANDOFF_NAMES := $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib)
handoff:
	cp $(addprefix $(VIEWS_DIR)/,$(HANDOFF_NAMES)) views/

# Release 1.3, the 1.0625 GHz grade: ECO 2 in metal on release 1.2's routed
# database, rebuilt from its own commit in a folder of its own. The ECO's
# final database, GDS and views end in build/release_1.3/build/eco/flow.
RELEASE_1_3 := 84f5894
RELEASE_1_3_DIR := build/release_1.3
release_1.3:
	rm -rf $(RELEASE_1_3_DIR)
	mkdir -p $(RELEASE_1_3_DIR)
	git archive $(RELEASE_1_3) | tar -x -C $(RELEASE_1_3_DIR)
	$(MAKE) -C $(RELEASE_1_3_DIR) eco

# Release 2.0, the 1.125 GHz grade before its power recovery, rebuilt from the
# commit of its sign-off run. Its final database, GDS and views end in
# build/release_2.0/build/flow.
RELEASE_2_0 := ab165f6
RELEASE_2_0_DIR := build/release_2.0
release_2.0:
	rm -rf $(RELEASE_2_0_DIR)
	mkdir -p $(RELEASE_2_0_DIR)
	git archive $(RELEASE_2_0) | tar -x -C $(RELEASE_2_0_DIR)
	$(MAKE) -C $(RELEASE_2_0_DIR) finish gds views

# Release 2.1, the 1.125 GHz grade with clock gating and the leakage stage at
# 32 lags, rebuilt from the commit of its sign-off run. Its final database, GDS
# and views end in build/release_2.1/build/flow. The rebuilt abstract and
# timing models must equal those that release 2.1 handed off, kept in
# views/release_2.1/, and its final DEF must have release 2.1's digest.
RELEASE_2_1 := 528a641
RELEASE_2_1_DIR := build/release_2.1
RELEASE_2_1_DEF_SHA256 := views/release_2.1/bsync.def.sha256
release_2.1:
	rm -rf $(RELEASE_2_1_DIR)
	mkdir -p $(RELEASE_2_1_DIR)
	git archive $(RELEASE_2_1) | tar -x -C $(RELEASE_2_1_DIR)
	env -u PIN_FILE -u FLOW_DIR -u FLOW_SDC -u TOP -u THREADS -u PLATFORM_DIR $(MAKE) -C $(RELEASE_2_1_DIR) finish gds views
	for view in $(HANDOFF_NAMES); do cmp views/release_2.1/$$view $(RELEASE_2_1_DIR)/build/flow/views/$$view || exit 1; done
	cd $(RELEASE_2_1_DIR)/build/flow/final && sha256sum -c $(CURDIR)/$(RELEASE_2_1_DEF_SHA256)

# Release 3.0, the 48-lag derivative at 888 ps, rebuilt from the commit of its
# sign-off run. Its final database, GDS and views end in
# build/release_3.0/build/flow, and must equal views/release_3.0/ and its digest.
RELEASE_3_0 := e4fc90e
RELEASE_3_0_DIR := build/release_3.0
RELEASE_3_0_DEF_SHA256 := views/release_3.0/bsync.def.sha256
release_3.0:
	rm -rf $(RELEASE_3_0_DIR)
	mkdir -p $(RELEASE_3_0_DIR)
	git archive $(RELEASE_3_0) | tar -x -C $(RELEASE_3_0_DIR)
	env -u PIN_FILE -u FLOW_DIR -u FLOW_SDC -u TOP -u THREADS -u PLATFORM_DIR $(MAKE) -C $(RELEASE_3_0_DIR) finish gds views
	for view in $(HANDOFF_NAMES); do cmp views/release_3.0/$$view $(RELEASE_3_0_DIR)/build/flow/views/$$view || exit 1; done
	cd $(RELEASE_3_0_DIR)/build/flow/final && sha256sum -c $(CURDIR)/$(RELEASE_3_0_DEF_SHA256)

# Release 3.1, the 48-lag derivative with the port-path hold repair, rebuilt
# from its release commit in the same way as release 3.0.
RELEASE_3_1 := 98ab6e2
RELEASE_3_1_DIR := build/release_3.1
RELEASE_3_1_DEF_SHA256 := views/release_3.1/bsync.def.sha256
release_3.1:
	rm -rf $(RELEASE_3_1_DIR)
	mkdir -p $(RELEASE_3_1_DIR)
	git archive $(RELEASE_3_1) | tar -x -C $(RELEASE_3_1_DIR)
	env -u PIN_FILE -u FLOW_DIR -u FLOW_SDC -u TOP -u THREADS -u PLATFORM_DIR $(MAKE) -C $(RELEASE_3_1_DIR) finish gds views
	for view in $(HANDOFF_NAMES); do cmp views/release_3.1/$$view $(RELEASE_3_1_DIR)/build/flow/views/$$view || exit 1; done
	cd $(RELEASE_3_1_DIR)/build/flow/final && sha256sum -c $(CURDIR)/$(RELEASE_3_1_DEF_SHA256)

# Release 3.2, with the repairs of the handover strobe around a dfe reset and
# after a core reset, rebuilt from its release commit in the same way.
RELEASE_3_2 := 943f84f
RELEASE_3_2_DIR := build/release_3.2
RELEASE_3_2_DEF_SHA256 := views/release_3.2/bsync.def.sha256
release_3.2:
	rm -rf $(RELEASE_3_2_DIR)
	mkdir -p $(RELEASE_3_2_DIR)
	git archive $(RELEASE_3_2) | tar -x -C $(RELEASE_3_2_DIR)
	env -u PIN_FILE -u FLOW_DIR -u FLOW_SDC -u TOP -u THREADS -u PLATFORM_DIR $(MAKE) -C $(RELEASE_3_2_DIR) finish gds views
	for view in $(HANDOFF_NAMES); do cmp views/release_3.2/$$view $(RELEASE_3_2_DIR)/build/flow/views/$$view || exit 1; done
	cd $(RELEASE_3_2_DIR)/build/flow/final && sha256sum -c $(CURDIR)/$(RELEASE_3_2_DEF_SHA256)

# Each timing model against the routed block with its SPEF, at a few ports and
# both corners. Like the own checks below, it judges the views as they stand
# and builds them only when they are missing.
VIEW_CHECK_DATABASE ?= $(FINAL_DIR)/$(TOP).odb
VIEW_CHECK_DIR ?= build/checks/views
VIEW_CHECK_FILES := $(VIEWS_DIR)/$(TOP).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef)
PROJECT_CHECKS += view_check
view_check: $(foreach file,$(VIEW_CHECK_FILES),$(if $(wildcard $(file)),,$(file)))
	@mkdir -p $(VIEW_CHECK_DIR)
	@rm -f $(VIEW_CHECK_DIR)/*.txt $(VIEW_CHECK_DIR)/*.v
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  for side in block model; do \
	    log=$(VIEW_CHECK_DIR)/$${corner}_$$side.log; \
	    CORNER=$$corner SIDE=$$side CHECK_DIR=$(VIEW_CHECK_DIR) CHECK_DATABASE=$(VIEW_CHECK_DATABASE) \
	      CHECK_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef CHECK_LIB=$(VIEWS_DIR)/$(TOP)_$$corner.lib \
	      CHECK_LEF=$(VIEWS_DIR)/$(TOP).lef $(PNR_RUN) scripts/view_check.tcl > $$log 2>&1 || { status=1; tail -5 $$log; }; \
	  done; \
	done; \
	tclsh scripts/view_check.tcl $(VIEW_CHECK_DIR) > $(VIEW_CHECK_DIR)/table.txt || status=1; \
	cat $(VIEW_CHECK_DIR)/table.txt; \
	exit $$status

# Signal pins and supply straps of the built abstract against the pin file,
# each exact to the nanometre. Like view_check, it judges the abstract as it
# stands.
PIN_CHECK_LEF ?= $(VIEWS_DIR)/$(TOP).lef
PROJECT_CHECKS += pin_check
.PHONY: pin_check pin_file
pin_check: $(call missing,$(PIN_CHECK_LEF))
	python3 scripts/pin_check.py $(PIN_CHECK_LEF) --pins $(PIN_FILE)

# The pin file lists release 1.1's pins, which later releases keep. It is
# written from that release's abstract as committed, never from views/.
PIN_RELEASE := 677a2f2
pin_file:
	@mkdir -p build/pin_file
	git show $(PIN_RELEASE):views/$(TOP).lef > build/pin_file/release_1.1.lef
	python3 scripts/pin_file.py build/pin_file/release_1.1.lef flow/pins.txt \
	  --source "release 1.1's abstract, views/$(TOP).lef of commit $(PIN_RELEASE)"

# Release 1.1's pins moved onto the outline of flow/settings.tcl, each at its
# offset from the middle of its edge
.PHONY: pin_rule
pin_rule:
	python3 scripts/pin_rule.py flow/pins.txt flow/pins_l48.txt --settings flow/settings.tcl

# Outline, pin map and scan chain tables of doc/integration.rst. They are read
# from the database as it stands, which make does not build here.
PIN_MAP_DB ?= $(FINAL_DIR)/$(TOP).odb
.PHONY: pin_map
pin_map:
	PIN_MAP_DB=$(PIN_MAP_DB) PIN_MAP_DIR=doc $(PNR_RUN) scripts/pin_map.tcl

# Worst setup and hold paths between the units of the floorplan, on the final
# layout with its SPEF
unit_paths: $(FINAL_DIR)/$(TOP).odb
	@mkdir -p build/checks
	$(PNR_RUN) scripts/unit_paths.tcl > build/checks/unit_paths.txt 2>&1
	grep -B1 -A0 "slack (" build/checks/unit_paths.txt | grep -v "^--"

# Endpoints under CLASS_MARGIN ps of slack on the final layout, in both modes,
# setup at SS and hold at SS and FF, by class: inside a unit, between units, through
# a memory, at a port, or a region gate's enable. CLASS_PERIOD times a copy
# of the constraints with the clk_core period and the crossing bounds moved
# from CLASS_PERIOD_FROM to it, as for a faster grade on an older layout.
CLASS_FLOW_DIR ?= $(FLOW_DIR)
CLASS_DIR ?= build/checks/path_classes
CLASS_MARGIN ?= 0
CLASS_SPEF ?= $(CLASS_FLOW_DIR)/final/$(TOP).spef
CLASS_PERIOD ?=
CLASS_PERIOD_FROM ?=
# --by-type joins the units' classes into one inside a unit and one between units
CLASS_SUMMARY_ARGS ?=
CLASS_RUNS := func:slow:setup func:slow:hold func:fast:hold shift:slow:setup shift:slow:hold shift:fast:hold
.PHONY: path_classes
path_classes: $(call missing,$(CLASS_FLOW_DIR)/final/$(TOP).odb)
	@rm -rf $(CLASS_DIR)
	@mkdir -p $(CLASS_DIR)/constraints
	@for sdc in $(SDC_FILES); do \
	  if [ -n "$(CLASS_PERIOD)" ]; then \
	    sed 's/\b$(CLASS_PERIOD_FROM)\b/$(CLASS_PERIOD)/g' $$sdc > $(CLASS_DIR)/constraints/$$(basename $$sdc); \
	  else cp $$sdc $(CLASS_DIR)/constraints/; fi; \
	done
	@if [ -n "$(CLASS_PERIOD)" ]; then grep -qE "period $(CLASS_PERIOD)( |$$$$)" $(CLASS_DIR)/constraints/func.sdc \
	  || { echo "no clk_core period of $(CLASS_PERIOD) in the constraints' copy"; exit 1; }; fi
	@status=0; lists=""; for run in $(CLASS_RUNS); do \
	  mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; check=$${rest#*:}; label=$${mode}_$${corner}_$$check; \
	  CLASS_CORNER=$$corner CLASS_CHECK=$$check CLASS_DIR=$(CLASS_DIR) CLASS_LABEL=$$label CLASS_MARGIN=$(CLASS_MARGIN) \
	    CLASS_DATABASE=$(CLASS_FLOW_DIR)/final/$(TOP).odb CLASS_SPEF=$(CLASS_SPEF) \
	    FLOW_SDC=$(CLASS_DIR)/constraints/$$mode.sdc FLOW_DIR=$(CLASS_FLOW_DIR) \
	    $(PNR_RUN) scripts/path_classes.tcl > $(CLASS_DIR)/$$label.log 2>&1; \
	  grep -q "^CLASS PATHS $$label " $(CLASS_DIR)/$$label.log || { echo "$$label: no path list"; tail -5 $(CLASS_DIR)/$$label.log; status=1; }; \
	  lists="$$lists $$label=$(CLASS_DIR)/$${label}_paths.tsv"; \
	done; \
	[ $$status -eq 0 ] && python3 scripts/path_classes.py $(CLASS_SUMMARY_ARGS) $$lists | tee $(CLASS_DIR)/classes.txt; \
	exit $$status

# Static drop of each rail with the upper layers made ideal one group after
# another, from the top down, so that the differences split the drop by layer.
# It takes the instance powers of a sign-off run and runs in the solver that
# sign-off uses.
IR_POWER ?= $(SIGNOFF_DIR)/power/instances.tsv
IR_LAYOUT ?= $(FINAL_DIR)/$(TOP).def
IR_DIR ?= build/checks/ir_layers
IR_STEPS := none "M9 V8 M8" "M9 V8 M8 V7 M7" "M9 V8 M8 V7 M7 V6 M6" \
  "M9 V8 M8 V7 M7 V6 M6 V5 M5" "M9 V8 M8 V7 M7 V6 M6 V5 M5 V4"
ir_layers: $(call missing,$(IR_LAYOUT))
	@test -f $(IR_POWER) || { echo "no power report $(IR_POWER)"; exit 1; }
	@mkdir -p $(IR_DIR)
	@status=0; for net in VDD VSS; do step=0; for ideal in $(IR_STEPS); do \
	  [ "$$ideal" = none ] && ideal=""; \
	  IR_LAYOUT=$(IR_LAYOUT) IR_LEFS="$(call flow_setting,[list $$tech_lef] $$cell_lefs $$macro_lefs)" \
	  IR_NET=$$net IR_POWER=$(IR_POWER) IR_LIMITS=$(SIGNOFF_LIMITS) IR_IDEAL="$$ideal" \
	  IR_OUT=$(IR_DIR)/$$net.$$step.csv openroad -no_splash -threads $(THREADS) -exit scripts/ir_layers.tcl \
	    > $(IR_DIR)/$$net.$$step.log 2>&1 || status=1; \
	  drop=$$(sed -n 's/^Percentage drop *: *//p' $(IR_DIR)/$$net.$$step.log); \
	  [ -n "$$drop" ] || status=1; \
	  echo "$$net ideal {$$ideal}: $${drop:-no figure}"; step=$$((step + 1)); \
	done; done; exit $$status

# pictures of the placed design: the router's view, and the cells coloured by unit
CELL_LEFS = $(shell PLATFORM_DIR=$(PLATFORM_DIR) tclsh flow/libraries.tcl lefs)
picture: $(FLOW_DIR)/placed.png $(FLOW_DIR)/placed_units.png
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/7_place_detail.odb flow/picture.tcl
	$(call timed,QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl,picture)
$(FLOW_DIR)/placed_units.png: $(FLOW_DIR)/7_place_detail.odb scripts/layout_picture.py
	python3 scripts/layout_picture.py $(PLACED_DEF) $@ --lef $(CELL_LEFS)
picture_routed: $(FLOW_DIR)/final/$(TOP).def scripts/layout_picture.py
	python3 scripts/layout_picture.py $(FLOW_DIR)/final/$(TOP).def doc/images/routed_units.png --lef $(CELL_LEFS)

# CI checks: the flow through global placement stops on its own checks, then
# the floorplan and scan targets and the equivalence of the stitched netlist
check: place_global check_floorplan equivalence

# The test command of the README: function checks of sign-off, the flow's own
# checks and the early sign-off of the placed layout.
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
ci: ci_function check early

ci_function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff-function

CHECK_PLACED_DEF ?= $(PLACED_DEF)
CHECK_FLOORPLAN_DEF ?= $(FLOW_DIR)/1_floorplan.def
check_floorplan: $(CHECK_PLACED_DEF)
	python3 scripts/check_floorplan.py $(CHECK_PLACED_DEF) $(FLOW_DIR)/5_scan_stitch.chains \
	  --floorplan-def $(CHECK_FLOORPLAN_DEF) --settings flow/settings.tcl

# Equivalence of the stitched netlist with the RTL
CELL_LIBS = $(shell tclsh flow/libraries.tcl slow)
MEMORY_LIBS = $(shell tclsh flow/libraries.tcl memories)
equivalence: $(FLOW_DIR)/equivalence/result.txt
$(FLOW_DIR)/equivalence/result.txt: $(FLOW_DIR)/5_scan_stitch.odb $(RTL_FILES) $(EQUIV_SCRIPT) $(EQUIV_JOB_TEMPLATE)
	$(call timed,$(EQUIV_RUN) $(FLOW_DIR)/equivalence $(FLOW_DIR)/5_scan_stitch_equivalence.v $(SYNTH_DIR)/stages \
	  $(TOP) $(THREADS) "$(RTL_INCLUDES)" "$(CELL_LIBS) $(MEMORY_LIBS)" $(RTL_FILES),equivalence)
	echo pass > $@

# The same proof on the final routed netlist, with its tree, repair and hold
# buffers. Sign-off's own comparison of that netlist rests some points on
# random cycles, so this one is a project check.
EQUIV_FINAL_DIR = $(CHECKS_DIR)/equivalence_final
PROJECT_CHECKS += equivalence_final
.PHONY: equivalence_final
equivalence_final: $(call missing,$(FINAL_DIR)/$(TOP).odb)
	@mkdir -p $(CHECKS_DIR)
	EQUIV_DATABASE=$(FINAL_DIR)/$(TOP).odb EQUIV_NETLIST=$(CHECKS_DIR)/final_equivalence.v \
	  $(PNR_RUN) scripts/equivalence_netlist.tcl > $(CHECKS_DIR)/final_equivalence.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/final_equivalence.log; exit 1; }
	$(call timed,$(EQUIV_RUN) $(EQUIV_FINAL_DIR) $(CHECKS_DIR)/final_equivalence.v $(SYNTH_DIR)/stages \
	  $(TOP) $(THREADS) "$(RTL_INCLUDES)" "$(CELL_LIBS) $(MEMORY_LIBS)" $(RTL_FILES),equivalence_final)

# A metal-only change of the ID's version on a copy of the final database:
# each bit that differs moves its wire to the other tie cell of its pair, and
# the copy's netlist is proved equal to the RTL with that version, with the
# register hints of that RTL's own synthesis. VERSION_TRIAL
# is the new version in hex, and VERSION_TRIAL_NETLIST_FROM=unchanged proves
# the unchanged netlist against it instead, which must fail.
VERSION_TRIAL ?= 8103
VERSION_NOW ?= 0303
VERSION_TRIAL_DIR = $(CHECKS_DIR)/version_trial
VERSION_TRIAL_SOURCE = $(filter %cfg_regs.sv,$(RTL_FILES))
VERSION_TRIAL_RTL = $(subst $(VERSION_TRIAL_SOURCE),$(VERSION_TRIAL_DIR)/rtl/cfg_regs.sv,$(RTL_FILES))
PROJECT_CHECKS += version_trial
.PHONY: version_trial
version_trial: $(call missing,$(FINAL_DIR)/$(TOP).odb)
	@mkdir -p $(VERSION_TRIAL_DIR)/rtl
	sed "s/VERSION = 16'h[0-9A-Fa-f]*;/VERSION = 16'h$(VERSION_TRIAL);/" $(VERSION_TRIAL_SOURCE) > $(VERSION_TRIAL_DIR)/rtl/cfg_regs.sv
	@grep -q "VERSION = 16'h$(VERSION_TRIAL);" $(VERSION_TRIAL_DIR)/rtl/cfg_regs.sv || { echo "no VERSION in the RTL copy"; exit 1; }
	TRIAL_DATABASE=$(FINAL_DIR)/$(TOP).odb TRIAL_VERSION=$(if $(filter unchanged,$(VERSION_TRIAL_NETLIST_FROM)),$(VERSION_NOW),$(VERSION_TRIAL)) \
	  TRIAL_NETLIST=$(VERSION_TRIAL_DIR)/netlist.v $(PNR_RUN) scripts/version_trial.tcl > $(VERSION_TRIAL_DIR)/edit.log 2>&1 \
	  || { tail -5 $(VERSION_TRIAL_DIR)/edit.log; exit 1; }
	@grep "^version " $(VERSION_TRIAL_DIR)/edit.log
	$(MAKE) SYNTH_DIR=$(VERSION_TRIAL_DIR)/synth RTL_FILES="$(VERSION_TRIAL_RTL)" $(VERSION_TRIAL_DIR)/synth/$(TOP).v
	$(call timed,$(EQUIV_RUN) $(VERSION_TRIAL_DIR)/proof $(VERSION_TRIAL_DIR)/netlist.v $(VERSION_TRIAL_DIR)/synth/stages \
	  $(TOP) $(THREADS) "$(RTL_INCLUDES)" "$(CELL_LIBS) $(MEMORY_LIBS)" $(VERSION_TRIAL_RTL),version_trial)

# Sign-off of the whole design from a clean build, then the project's own
# checks, each a make target that another part of the Makefile may add to
# PROJECT_CHECKS. A failed check does not stop the others, and the target
# fails if any did.
PROJECT_CHECKS ?=
SIGNOFF_DIR := build/signoff-full
# --record renews runs/signoff.csv from this run, --release applies the release bars
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) clean
	$(MAKE) gds views
	@mkdir -p $(FLOW_DIR)/logs
	@status=0; start=$$(date +%s); \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR) > $(FLOW_DIR)/logs/signoff.log 2>&1 || status=1; \
	echo "signoff $$(( $$(date +%s) - start )) s exit $$status" | tee $(FLOW_DIR)/logs/signoff.time; \
	tail -5 $(FLOW_DIR)/logs/signoff.log; \
	for check in $(PROJECT_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# Timing and electrical sign-off only, between layouts
signoff_layout: $(FINAL_DIR)/$(TOP).def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only slack,electrical --out build/signoff-layout

# early sign-off on the placed layout
early: $(FLOW_DIR)/7_place_detail.odb
	test -f $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out build/signoff-early

# cell counts per unit of the synthesized netlist
cells: build/cells.txt
build/cells.txt: $(NETLIST) flow/cell_report.tcl flow/settings.tcl
	$(call timed,NETLIST=$(NETLIST) REPORT=$@ $(PNR_RUN) flow/cell_report.tcl,cells)
	@cat $@

versions:
	@$(TOOL_VERSIONS)

tools_check:
	@status=0; for program in $(TOOL_PROGRAMS); do \
	  command -v $$program >/dev/null || { echo "missing program: $$program"; status=1; }; \
	done; exit $$status

clean:
	rm -rf $(FLOW_DIR) $(HANDOVERS_DIR)

# Own checks
# Scan shift, four-state reset, clock tree and gating: the targets that the
# sign-off command does not measure. They judge the layout files named here as
# they stand, and make builds those only when they are missing.
CHECKS_DIR ?= build/checks
CHECK_THREADS := 4
CHECK_NETLIST ?= $(FINAL_DIR)/$(TOP).v
CHECK_CHAINS ?= $(FLOW_DIR)/5_scan_stitch.chains
CHECK_DATABASE ?= $(FINAL_DIR)/$(TOP).odb
CHECK_CORNERS ?= ss tt ff
CELL_MODELS := $(CHECKS_DIR)/models/cell_models.v
BENCH_MODELS ?= tb/models/*.v
RTL_MODELS = $(BENCH_MODELS) $(PLATFORM_DIR)/verilog/fakeram_256x128.v $(PLATFORM_DIR)/verilog/fakeram_256x64.v

.PHONY: checks scan_shift reset_xcheck clock_report
PROJECT_CHECKS += scan_shift reset_xcheck clock_report check_floorplan

checks: scan_shift reset_xcheck clock_report check_floorplan view_check gate_check gate_check_final equivalence_final \
  pin_check spare_check version_trial release_targets


# cell models of the netlist, written again when the netlist is newer
define cell_models
	@if [ ! -f $(CELL_MODELS) ] || [ $(CHECK_NETLIST) -nt $(CELL_MODELS) ] || [ scripts/scan_shift.py -nt $(CELL_MODELS) ]; then \
	  python3 scripts/scan_shift.py --models-only --netlist $(CHECK_NETLIST) \
	    --liberty "$(CELL_LIBS) $(MEMORY_LIBS)" --out $(dir $(CELL_MODELS)); \
	fi
endef

scan_shift: $(call missing,$(CHECK_NETLIST))
	$(cell_models)
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --models $(CELL_MODELS) \
	  --liberty "$(CELL_LIBS) $(MEMORY_LIBS)" --out $(CHECKS_DIR)/scan_shift --simulator "$(SIM_RUN)"

reset_xcheck: $(call missing,$(CHECK_NETLIST))
	$(cell_models)
	SIM_RUN="$(SIM_RUN)" sh scripts/reset_xcheck.sh $(CHECKS_DIR)/reset_xcheck/rtl.log $(RTL_FILES) $(RTL_MODELS)
	SIM_RUN="$(SIM_RUN)" sh scripts/reset_xcheck.sh $(CHECKS_DIR)/reset_xcheck/netlist.log \
	  $(CELL_MODELS) $(CHECK_NETLIST) +netlist

# Clock gate check: the testbench's runs with a probe bound into every region
# gate, on the RTL. The kit's fakeram models OR each write into the old word,
# so the run takes copies with a plain write.
GATE_DIR ?= $(CHECKS_DIR)/gate_check
GATE_ARGS ?=
GATE_TESTS = $(call json_field,[a.split("=")[1] for a in d["bench"]["plusargs"]])
CORE_PERIOD_NS = $(call json_field,[str(c["period_ns"]) for c in d["clocks"] if c["port"] == "clk_core"])
GATE_BENCH ?= model/bsync_model.sv tb/bsync_tb.sv tb/bsync_gate_tb.sv
PROJECT_CHECKS += gate_check
.PHONY: gate_check
gate_check:
	@mkdir -p $(GATE_DIR)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= (wd_in);/' $(PLATFORM_DIR)/verilog/fakeram_256x128.v \
	  $(PLATFORM_DIR)/verilog/fakeram_256x64.v > $(GATE_DIR)/fakeram_plain_write.v
	@grep -q "| (mem" $(GATE_DIR)/fakeram_plain_write.v && { echo "fakeram copy still ORs its writes"; exit 1; } || true
	@echo $(GATE_TESTS) | tr ' ' '\n' | xargs -P 4 -I{} sh -c '$(SIM_RUN) $(GATE_DIR)/{}.log bsync_gate_tb \
	  --cache $(GATE_DIR)/cache $(RTL_FILES) $(BENCH_MODELS) $(GATE_DIR)/fakeram_plain_write.v \
	  $(GATE_BENCH) $(GATE_ARGS) +test={} +period_ns=$(CORE_PERIOD_NS) || true'
	@status=0; for test in $(GATE_TESTS); do \
	  if grep -q "BENCH PASS" $(GATE_DIR)/$$test.log && ! grep -q "BENCH FAIL" $(GATE_DIR)/$$test.log; then \
	    echo "gate_check $$test: pass"; else echo "gate_check $$test: FAIL"; status=1; fi; \
	done; exit $$status

# The same runs on the final netlist with the cell models of the scan shift
# check, so that the gates are those of the layout.
PROJECT_CHECKS += gate_check_final
.PHONY: gate_check_final
gate_check_final: $(call missing,$(CHECK_NETLIST))
	$(cell_models)
	$(MAKE) gate_check GATE_DIR=$(CHECKS_DIR)/gate_check_final RTL_FILES="$(CELL_MODELS) $(CHECK_NETLIST)"

# Power of a sign-off run by kind, unit, clock region, memory and threshold
# voltage. POWER_RUN_DIR is the sign-off output folder and POWER_FLOW_DIR the
# flow folder of the same build. The workload (POWER_TEST) runs once more on the
# RTL of the checkout, which must be that build's, with a probe that counts gate edges,
# register changes and memory accesses. POWER_BESIDE names folders of earlier
# runs of this target, whose key columns print beside this one's, and
# POWER_LAYOUT=stacked prints every table once for each folder instead.
POWER_RUN_DIR ?= $(SIGNOFF_DIR)
POWER_FLOW_DIR ?= $(FLOW_DIR)
# sign-off's SS extraction, or the flow's for a run that kept none
POWER_SPEF ?= $(POWER_RUN_DIR)/parasitics/SS.spef
POWER_LABEL ?= latest
POWER_DIR = build/measure/$(POWER_LABEL)
POWER_BESIDE ?=
POWER_LAYOUT ?= side
# the testbench run whose activity the sign-off run took ([power] workload)
POWER_TEST ?= workload
.PHONY: power_measure
power_measure:
	@test -f $(POWER_RUN_DIR)/power/instances.tsv || { echo "no power report in $(POWER_RUN_DIR)"; exit 1; }
	@test -f $(POWER_FLOW_DIR)/final/$(TOP).odb || { echo "no final database in $(POWER_FLOW_DIR)"; exit 1; }
	@test -f $(POWER_SPEF) || { echo "no parasitics $(POWER_SPEF)"; exit 1; }
	@mkdir -p $(POWER_DIR)
	ln -sfn $(abspath $(POWER_RUN_DIR)) $(POWER_DIR)/signoff
	POWER_DATABASE=$(POWER_FLOW_DIR)/final/$(TOP).odb POWER_SPEF=$(POWER_SPEF) \
	  POWER_CELLS=$(POWER_DIR)/cells.tsv THREADS=4 $(PNR_RUN) scripts/power_cells.tcl > $(POWER_DIR)/cells.log 2>&1 \
	  || { tail -5 $(POWER_DIR)/cells.log; exit 1; }
	python3 scripts/power_probe.py $(POWER_DIR)/cells.tsv $(POWER_DIR)/measure_tb.sv
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= (wd_in);/' $(PLATFORM_DIR)/verilog/fakeram_256x128.v \
	  $(PLATFORM_DIR)/verilog/fakeram_256x64.v > $(POWER_DIR)/fakeram_plain_write.v
	@grep -q "| (mem" $(POWER_DIR)/fakeram_plain_write.v && { echo "fakeram copy still ORs its writes"; exit 1; } || true
	$(SIM_RUN) $(POWER_DIR)/workload.log bsync_measure_tb --cache $(POWER_DIR)/cache $(RTL_FILES) $(BENCH_MODELS) \
	  $(POWER_DIR)/fakeram_plain_write.v model/bsync_model.sv tb/bsync_tb.sv $(POWER_DIR)/measure_tb.sv \
	  +test=$(POWER_TEST) +period_ns=$(CORE_PERIOD_NS) || { tail -5 $(POWER_DIR)/workload.log; exit 1; }
	python3 scripts/power_tables.py $(POWER_DIR) $(POWER_BESIDE) --limits $(SIGNOFF_LIMITS) \
	  --layout $(POWER_LAYOUT) > $(POWER_DIR)/tables.rst
	@cat $(POWER_DIR)/tables.rst

# Release 2.1's power targets, which are not sign-off limits, against the
# sign-off run's power figures and the final DEF's SLVT share
# The power targets hold on the workload and on the run with two handovers,
# whose power comes from a sign-off run of its own on the same layout.
HANDOVERS_CONFIG := signoff/bsync_l48_handovers.toml
HANDOVERS_DIR := build/signoff-handovers
RELEASE_TARGETS_REPORT ?= $(SIGNOFF_DIR)/report.json $(HANDOVERS_DIR)/report.json
RELEASE_TARGETS_LAYOUT ?= $(FINAL_DIR)/$(TOP).def
PROJECT_CHECKS += release_targets
.PHONY: release_targets power_handovers
power_handovers: $(call missing,$(FINAL_DIR)/$(TOP).def)
	signoff run $(HANDOVERS_CONFIG) -j $(THREADS) --only power --out $(HANDOVERS_DIR) > $(FLOW_DIR)/logs/signoff_handovers.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/logs/signoff_handovers.log; exit 1; }
release_targets: $(call missing,$(RELEASE_TARGETS_LAYOUT))
	@if [ ! -f $(HANDOVERS_DIR)/report.json ]; then $(MAKE) power_handovers; fi
	@for report in $(RELEASE_TARGETS_REPORT); do test -f $$report || { echo "no sign-off report $$report"; exit 1; }; done
	python3 scripts/release_targets.py $(RELEASE_TARGETS_LAYOUT) $(RELEASE_TARGETS_REPORT)

# Every corner is reported even after one fails, and old figures are removed
# first so that the table never mixes runs.
clock_report: $(call missing,$(CHECK_DATABASE))
	@mkdir -p $(CHECKS_DIR)/clocks
	@rm -f $(CHECKS_DIR)/clocks/*.csv $(CHECKS_DIR)/clocks/clock_regions.rst
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS_DIR)/clocks/$$corner.log; \
	  CORNER=$$corner CLOCK_DB=$(CHECK_DATABASE) CHECK_DIR=$(CHECKS_DIR)/clocks THREADS=$(CHECK_THREADS) \
	    $(PNR_RUN) scripts/clock_report.tcl > $$log 2>&1; \
	  grep -E '^(FAIL|Error|CLOCK REPORT|clock_|enable_|gated_|slvt_)' $$log; \
	  grep -q "^CLOCK REPORT $$corner PASS" $$log || status=1; \
	done; \
	tclsh scripts/clock_table.tcl $(CHECKS_DIR)/clocks || status=1; \
	exit $$status

# Spare cells: their table in the integration notes, written from the final
# database, and the check of a database against that table. Both read the
# database as it stands, which make does not build here.
SPARE_TABLE_DB ?= $(FINAL_DIR)/$(TOP).odb
SPARE_TABLE_FILE ?= doc/integration_spares.rst
SPARE_CHECK_DB ?= $(SPARE_TABLE_DB)
# spares that a metal fix has used, one instance name a line (none if empty)
SPARES_USED ?=
.PHONY: spare_table spare_check
spare_table:
	SPARE_DB=$(SPARE_TABLE_DB) SPARE_TABLE=$(SPARE_TABLE_FILE) SPARES_USED="$(SPARES_USED)" $(PNR_RUN) scripts/spare_table.tcl

PROJECT_CHECKS += spare_check
spare_check:
	@mkdir -p $(CHECKS_DIR)
	@log=$(CHECKS_DIR)/spare_check.log; \
	SPARE_DB=$(SPARE_CHECK_DB) SPARE_TABLE=$(SPARE_TABLE_FILE) SPARES_USED="$(SPARES_USED)" \
	  $(PNR_RUN) scripts/spare_check.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|spare_check|SPARE CHECK)' $$log; \
	if [ $$status -eq 0 ] && grep -q '^SPARE CHECK PASS$$' $$log; then exit 0; fi; \
	grep -q '^SPARE CHECK FAIL' $$log || { tail -5 $$log; echo "SPARE CHECK FAIL: exit status $$status"; }; \
	exit 1

# Search for a trace that tells a mutant of the RTL (MUTANT_RTL, a folder with
# the mutated copy of rtl/) from the RTL, and replay of a hand-written stimulus
# (STIMULUS) on the miter that the search built
MUTANT_TRACE_DIR ?= build/mutant_trace
MUTANT_START ?= reset
MUTANT_INPUTS ?= free
MUTANT_SECONDS ?= 1200
.PHONY: mutant_trace mutant_replay
mutant_trace:
	@test -d "$(MUTANT_RTL)" || { echo "MUTANT_RTL names no folder"; exit 1; }
	sh scripts/mutant_trace/trace.sh $(MUTANT_RTL) $(MUTANT_TRACE_DIR) $(MUTANT_START) $(MUTANT_INPUTS) $(MUTANT_SECONDS)
mutant_replay:
	sh scripts/mutant_trace/replay.sh $(MUTANT_TRACE_DIR) $(STIMULUS)

# The wipe-off's quarter-wave sine table, a generated RTL file
.PHONY: sine_table
sine_table:
	python3 scripts/gen_sine_table.py rtl/sine_table.sv
