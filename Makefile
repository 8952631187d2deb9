SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
override NUM_CORES := 8

# SPEED GRADE
# GRADE is the core clock in MHz. constraints/grade_GRADE.tcl sets the core
# period, and every figure of the flow that follows the period comes from
# it. A grade other than the released 1.0 GHz one has its own design file,
# mode files, sign-off configuration, flow variant and views.
GRADE ?= 1000
CORE_PERIOD_PS := $(shell sed -n 's/^set core_period \([0-9.]*\)$$/\1/p' constraints/grade_$(GRADE).tcl)
ifeq ($(CORE_PERIOD_PS),)
$(error constraints/grade_$(GRADE).tcl sets no core period)
endif
ifeq ($(GRADE),1000)
GRADE_SUFFIX :=
FLOW_VARIANT := base
GRADE_FLOW_ARGS :=
else
GRADE_SUFFIX := _$(GRADE)
FLOW_VARIANT := $(GRADE)
# The 1.1 GHz grade repairs hold to 20 ps instead of the flow's 15 ps: in
# grade-2 hold at FF moved 10.1 ps from the clock step to the extracted
# route and ended at +4.9 ps, under the release floor of 5 ps. It is set
# here, beside the grade's other settings in flow/config.mk, so that the
# stage keys of the 1.0 GHz grade stay as they are.
GRADE_FLOW_ARGS := HOLD_SLACK_MARGIN=20
endif
DESIGN_JSON ?= design$(GRADE_SUFFIX).json
FUNC_SDC ?= constraints/func$(GRADE_SUFFIX).sdc
SHIFT_SDC ?= constraints/shift$(GRADE_SUFFIX).sdc
SIGNOFF_CONFIG ?= signoff/chengde_fdi$(GRADE_SUFFIX).toml
SIGNOFF_OUT := build/signoff/chengde_fdi$(GRADE_SUFFIX)

# ORFS
# The platform sets DONT_USE_CELLS with '=', so only the command line can
# add to it. DFFHQx4 is barred because it has no scan twin, and RVT because
# its buffers are read only as the port drivers of the SDC.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

WORK := $(abspath $(FLOW_BUILD))
RESULTS := $(WORK)/results/asap7/chengde_fdi/$(FLOW_VARIANT)
REPORTS := $(WORK)/reports/asap7/chengde_fdi/$(FLOW_VARIANT)
LOGS := $(WORK)/logs/asap7/chengde_fdi/$(FLOW_VARIANT)
OBJECTS := $(WORK)/objects/asap7/chengde_fdi/$(FLOW_VARIANT)
STAMPS := $(FLOW_BUILD)/stamps$(GRADE_SUFFIX)

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) \
	PROJECT_ROOT=$(CURDIR) \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	FUNC_SDC=$(abspath $(FUNC_SDC)) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	CORE_PERIOD_PS=$(CORE_PERIOD_PS) \
	$(GRADE_FLOW_ARGS) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Shell with the ORFS variables of this design, for own scripts
ORFS_ENV = source $(OBJECTS)/vars.sh && cd $(FLOW_HOME) &&
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# Constraints that the flow reads
SDC_FILES = $(sort $(FUNC_SDC) constraints/func.sdc constraints/common.sdc constraints/grade_$(GRADE).tcl)

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCLUDE_DIRS = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
RTL_INCLUDE_FILES = $(sort $(foreach dir,$(RTL_INCLUDE_DIRS),$(wildcard $(dir)/*.sv $(dir)/*.svh $(dir)/*.v $(dir)/*.vh)))

# STAGE KEYS
# A key holds the contents of a stage's inputs: files, the stage's own
# section of flow/config.mk and the result of the stage before. It is
# rewritten only when that content changes, so a stage reruns for a real
# change and never for a touched file.
config_section = awk -v want=' $(1) ' '/^\# [A-Z]+$$/ { on = index(want, " " substr($$0, 3) " ") > 0 } on' flow/config.mk

define write_key
	@mkdir -p $(STAMPS)
	@{ $(if $(2),cat $(2);) $(if $(1),sha256sum $(1);) $(call config_section,COMMON $(3)); echo '$(DONT_USE_CELLS)'; echo 'variant $(FLOW_VARIANT), core period $(CORE_PERIOD_PS) ps$(if $(GRADE_FLOW_ARGS),; $(GRADE_FLOW_ARGS))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

TOOLS_KEY = $(STAMPS)/tools.txt

$(TOOLS_KEY): FORCE
	@mkdir -p $(STAMPS)
	@{ yosys -V; openroad -version; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Synthesis reads only the file list and include folders of design.json, so
# its key holds those files by name and content, never design.json itself. A
# change to the bench entry then reruns nothing.
$(STAMPS)/synth.key: FORCE | $(TOOLS_KEY)
	$(call write_key,$(RTL_FILES) $(RTL_INCLUDE_FILES) $(SDC_FILES) flow/flow.sdc flow/synth.tcl,$(TOOLS_KEY),SYNTHESIS)

$(STAMPS)/floorplan.key: $(STAMPS)/synth.done FORCE
	$(call write_key,flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl,$<,FLOORPLAN)

$(STAMPS)/pdn.key: $(STAMPS)/floorplan.done FORCE
	$(call write_key,flow/setup.tcl flow/pdn.tcl,$<,POWER)

$(STAMPS)/place.key: $(STAMPS)/pdn.done FORCE
	$(call write_key,flow/setup.tcl flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/place.tcl flow/balance.tcl flow/place_balance.tcl flow/place_repair.tcl scripts/check_stage_balance.py,$<,PLACEMENT)

# The placement checks gate the clock step but are no input of it, so that
# an edit of the sign-off configuration reruns the checks alone.
$(STAMPS)/cts.key: $(STAMPS)/place.done FORCE | $(STAMPS)/place_check.done
	$(call write_key,flow/setup.tcl flow/clock_tree.tcl flow/clock_repair.tcl flow/scan_order.tcl flow/hold_repair.tcl flow/balance.tcl scripts/check_stage_balance.py $(SDC_FILES),$<,CLOCK)

$(STAMPS)/grt.key: $(STAMPS)/cts.done FORCE
	$(call write_key,flow/setup.tcl flow/pin_keepout.tcl flow/route_setup.tcl flow/hold_repair.tcl,$<,ROUTING)

$(STAMPS)/route.key: $(STAMPS)/grt.done FORCE
	$(call write_key,flow/setup.tcl flow/pin_keepout.tcl flow/route_release.tcl,$<,ROUTING)

$(STAMPS)/eco.key: $(STAMPS)/route.done FORCE
	$(call write_key,flow/setup.tcl flow/eco_extract.tcl flow/eco.tcl flow/eco_hold.tcl flow/eco_route.tcl flow/pin_keepout.tcl flow/hold_repair.tcl flow/write_def.tcl scripts/check_stage_balance.py scripts/compare_wires.py,$<,ECO)

$(STAMPS)/eco_cleanup.key: $(STAMPS)/eco.done FORCE
	$(call write_key,flow/setup.tcl flow/eco_cleanup.tcl flow/eco_route.tcl flow/pin_keepout.tcl,$<,ECO)

$(STAMPS)/final.key: $(STAMPS)/eco_cleanup.done FORCE
	$(call write_key,flow/final.tcl,$<,FINISHING)

$(STAMPS)/place_check.key: $(STAMPS)/place.done FORCE
	$(call write_key,flow/setup.tcl flow/check_place.tcl scripts/check_grade.py $(SDC_FILES) $(wildcard constraints/*.sdc constraints/grade_*.tcl) $(SIGNOFF_CONFIG) $(DESIGN_JSON) $(wildcard signoff/*.limits.toml),$<,)

# STAGES
# Each stage runs the ORFS steps unconditionally and saves its database
# there. The done file carries the key forward, except after synthesis,
# where it holds the netlist, so that an RTL edit that leaves the netlist
# alone reruns nothing after it.
$(STAMPS)/synth.done: $(STAMPS)/synth.key
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	sha256sum $(RESULTS)/1_2_yosys.v | cut -d ' ' -f 1 > $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key
	$(ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell
	sha256sum $< | cut -d ' ' -f 1 > $@

$(STAMPS)/pdn.done: $(STAMPS)/pdn.key
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	sha256sum $< | cut -d ' ' -f 1 > $@

$(STAMPS)/place.done: $(STAMPS)/place.key
	$(ORFS) do-place
	sha256sum $< | cut -d ' ' -f 1 > $@

$(STAMPS)/cts.done: $(STAMPS)/cts.key
	$(ORFS) do-4_1_cts do-4_cts
	sha256sum $< | cut -d ' ' -f 1 > $@

$(STAMPS)/grt.done: $(STAMPS)/grt.key
	$(ORFS) do-5_1_grt
	sha256sum $< | cut -d ' ' -f 1 > $@

$(STAMPS)/route.done: $(STAMPS)/route.key
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	sha256sum $< | cut -d ' ' -f 1 > $@

# The ECO reads the routed and filled database and writes 5_route.odb, so it
# can run again without another detailed route.
# Extraction, the swaps and the hold repair run in sessions of their own.
# The swaps write 5_4_twin.odb, whose routing must equal that of
# 5_3_fillcell.odb net by net. The hold repair then routes only the nets
# that its buffers touch.
$(STAMPS)/eco.done: $(STAMPS)/eco.key | vars
	rm -f $(REPORTS)/5_4_eco_hold_drc.rpt
	$(ORFS_ENV) $(OPENROAD) $(CURDIR)/flow/eco_extract.tcl 2>&1 | tee $(LOGS)/5_4_eco_extract.log
	$(ORFS_ENV) $(OPENROAD) $(CURDIR)/flow/eco.tcl 2>&1 | tee $(LOGS)/5_4_eco.log
	$(ORFS_ENV) WRITE_DEF_ODB=$(RESULTS)/5_3_fillcell.odb WRITE_DEF_OUT=$(OBJECTS)/5_3_fillcell.def $(OPENROAD) $(CURDIR)/flow/write_def.tcl
	$(ORFS_ENV) WRITE_DEF_ODB=$(RESULTS)/5_4_twin.odb WRITE_DEF_OUT=$(OBJECTS)/5_4_twin.def $(OPENROAD) $(CURDIR)/flow/write_def.tcl
	python3 scripts/compare_wires.py $(OBJECTS)/5_3_fillcell.def $(OBJECTS)/5_4_twin.def 2>&1 | tee $(LOGS)/5_4_eco_wires.log
	rm -f $(OBJECTS)/5_3_fillcell.def $(OBJECTS)/5_4_twin.def
	$(ORFS_ENV) $(OPENROAD) $(CURDIR)/flow/eco_hold.tcl 2>&1 | tee $(LOGS)/5_4_eco_hold.log
	sha256sum $< | cut -d ' ' -f 1 > $@

# Where the hold ECO's route ends with violations, a session of its own
# reads 5_route.odb, clears the nets that the router names and routes them
# again. Without violations it leaves the database as it is.
$(STAMPS)/eco_cleanup.done: $(STAMPS)/eco_cleanup.key | vars
	$(ORFS_ENV) $(OPENROAD) $(CURDIR)/flow/eco_cleanup.tcl 2>&1 | tee $(LOGS)/5_4_eco_cleanup.log
	sha256sum $< | cut -d ' ' -f 1 > $@

$(STAMPS)/final.done: $(STAMPS)/final.key
	$(ORFS) do-finish do-gds
	sha256sum $< | cut -d ' ' -f 1 > $@

# PLACEMENT CHECKS
# The grade's settings must agree with its core period, the placed design
# must be fully constrained, legal and supplied, and its constraints must
# pass the early sign-off run.
$(STAMPS)/place_check.done: $(STAMPS)/place_check.key | vars
	python3 scripts/check_grade.py constraints/grade_$(GRADE).tcl $(DESIGN_JSON) $(SIGNOFF_CONFIG) \
	  --mode-files $(FUNC_SDC) $(SHIFT_SDC) 2>&1 | tee $(LOGS)/3_grade.log
	$(ORFS_ENV) $(OPENROAD) $(CURDIR)/flow/check_place.tcl 2>&1 | tee $(LOGS)/3_check.log
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out $(FLOW_BUILD)/early$(GRADE_SUFFIX) 2>&1 | tee $(LOGS)/3_early.log
	sha256sum $< | cut -d ' ' -f 1 > $@

vars:
	$(ORFS) vars

# TARGETS
.PHONY: synth floorplan place cts grt route eco final signoff report class-slacks congestion picture vars elapsed clean FORCE

synth: $(STAMPS)/synth.done
	python3 flow/synth_summary.py $(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_summary.txt

floorplan: $(STAMPS)/pdn.done

place: $(STAMPS)/place_check.done

cts: $(STAMPS)/cts.done

grt: $(STAMPS)/grt.done

route: $(STAMPS)/route.done

eco: $(STAMPS)/eco_cleanup.done

final: $(STAMPS)/final.done


# Reports and pictures read the saved databases as they are, and build
# nothing.
REPORT_STAGE ?= 3_place

report: vars
	$(ORFS_ENV) REPORT_STAGE=$(REPORT_STAGE) $(OPENROAD) $(CURDIR)/flow/report_timing.tcl 2>&1 \
	  | tee $(LOGS)/$(REPORT_STAGE)_report.log

# Worst setup slack of each path class of a saved stage at SS, in one corner
CLASS_STAGE ?= 5_1_grt
CLASS_ENV_3_place = CLASS_ESTIMATE=placement CLASS_IDEAL=1
CLASS_ENV_4_cts = CLASS_ESTIMATE=placement
CLASS_ENV_5_1_grt = CLASS_ESTIMATE=global_routing
CLASS_ENV_6_final = CLASS_SPEF=$(RESULTS)/6_final.spef

class-slacks: vars
	$(if $(CLASS_ENV_$(CLASS_STAGE)),,$(error CLASS_STAGE is one of 3_place 4_cts 5_1_grt 6_final))
	$(ORFS_ENV) $(CLASS_ENV_$(CLASS_STAGE)) CLASS_ODB=$(RESULTS)/$(CLASS_STAGE).odb CLASS_SDC=$(abspath $(FUNC_SDC)) \
	  CLASS_OUT=$(REPORTS)/$(CLASS_STAGE)_classes.txt $(OPENROAD) $(CURDIR)/scripts/class_slacks.tcl \
	  > $(LOGS)/$(CLASS_STAGE)_classes.log 2>&1 || { tail -20 $(LOGS)/$(CLASS_STAGE)_classes.log; exit 1; }
	cat $(REPORTS)/$(CLASS_STAGE)_classes.txt

congestion: vars
	$(ORFS_ENV) $(OPENROAD) $(CURDIR)/flow/congestion.tcl 2>&1 | tee $(LOGS)/3_congestion.log

# Pictures of a stage, by unit and of the power grid
PICTURE_STAGE ?= 3_place

picture:
	PICTURE_ODB=$(RESULTS)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(OBJECTS)/$(PICTURE_STAGE).boxes \
	  $(OPENROAD) flow/picture.tcl
	klayout -zz -rd boxes=$(OBJECTS)/$(PICTURE_STAGE).boxes -rd image=$(REPORTS)/$(PICTURE_STAGE).png -r flow/picture.py
	klayout -zz -rd boxes=$(OBJECTS)/$(PICTURE_STAGE).boxes -rd image=$(REPORTS)/$(PICTURE_STAGE)_grid.png \
	  -rd mode=grid -r flow/picture.py

elapsed:
	$(ORFS) elapsed

clean:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(OBJECTS) $(STAMPS) $(FLOW_BUILD)/early$(GRADE_SUFFIX)

FORCE:

include ci.mk
include handoff.mk
include report.mk
include formal.mk
include eco.mk
