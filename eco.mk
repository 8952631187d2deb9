# METAL-ONLY ECO
# An ECO starts from a grade's final database and writes a flow variant of
# its own, named from the grade's variant and the ECO (base_NAME, 1100_NAME).
# eco/NAME/change.tcl reconnects spare cells on that database, and an RTL
# and bench change, where the ECO has one, is eco/NAME/*.patch, applied to a
# copy of the sources under build/, one copy for each grade, so that the two
# grades build side by side. The frozen design's sources and scripts stay as
# they are, so make still rebuilds the base.
ECO ?=
ECO_DIR := eco/$(ECO)
ECO_VARIANT := $(FLOW_VARIANT)_$(ECO)
ECO_RESULTS := $(WORK)/results/asap7/chengde_fdi/$(ECO_VARIANT)
ECO_REPORTS := $(WORK)/reports/asap7/chengde_fdi/$(ECO_VARIANT)
ECO_LOGS := $(WORK)/logs/asap7/chengde_fdi/$(ECO_VARIANT)
ECO_OBJECTS := $(WORK)/objects/asap7/chengde_fdi/$(ECO_VARIANT)
ECO_STAMPS := $(STAMPS)/eco_$(ECO)
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SOURCE := build/eco/$(ECO)$(GRADE_SUFFIX)/source
ECO_DESIGN := $(ECO_SOURCE)/$(notdir $(DESIGN_JSON))
ECO_SYNTH_VARIANT := $(ECO_VARIANT)_synth
ECO_SYNTH_RESULTS := $(WORK)/results/asap7/chengde_fdi/$(ECO_SYNTH_VARIANT)
ECO_NAME := chengde_fdi$(GRADE_SUFFIX)_$(ECO)
ECO_CONFIG := signoff/$(ECO_NAME).toml

# The session takes every setting of the base variant and writes to the
# ECO's folders. ORFS reads flow/config.mk for the new variant, whose
# settings by variant concern placement, the grid and repair, none of
# which the final report or the GDS reads.
ECO_ENV = source $(OBJECTS)/vars.sh && export FLOW_VARIANT=$(ECO_VARIANT) RESULTS_DIR=$(ECO_RESULTS) \
	REPORTS_DIR=$(ECO_REPORTS) LOG_DIR=$(ECO_LOGS) OBJECTS_DIR=$(ECO_OBJECTS) \
	ECO_NAME=$(ECO) ECO_BASE_VARIANT=$(FLOW_VARIANT) ECO_CHANGE=$(CURDIR)/$(ECO_DIR)/change.tcl && cd $(FLOW_HOME) &&
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: metal-eco metal-eco-source metal-eco-synth metal-eco-signoff eco-check-name

eco-check-name:
	$(if $(ECO),,$(error ECO names the change, a folder of eco/))
	@test -f $(ECO_DIR)/change.tcl || { echo "no $(ECO_DIR)/change.tcl"; exit 1; }
	@mkdir -p $(ECO_STAMPS)

# RTL AND BENCH PATCH
# A fresh copy of the committed sources, patched, with a design file whose
# sources and bench are the copy's. An ECO without a patch leaves the copy
# empty.
$(ECO_STAMPS)/source.key: FORCE | eco-check-name
	$(call write_key,$(ECO_PATCHES) scripts/eco_design_file.py,,)

$(ECO_STAMPS)/source.done: $(ECO_STAMPS)/source.key
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	$(if $(ECO_PATCHES),git archive HEAD rtl tb tests/reset_x constraints $(notdir $(wildcard design*.json)) | tar -x -C $(ECO_SOURCE))
	$(foreach patch,$(ECO_PATCHES),patch -p1 -d $(ECO_SOURCE) --forward --batch < $(patch) &&) true
	$(if $(ECO_PATCHES),python3 scripts/eco_design_file.py $(DESIGN_JSON) $(ECO_SOURCE) > $(ECO_DESIGN))
	cd $(ECO_SOURCE) && find . -type f | LC_ALL=C sort | xargs -r sha256sum | sha256sum | cut -d ' ' -f 1 > $(CURDIR)/$@

# RESYNTHESIS
# The patched copy, synthesised by the base's synthesis script and settings
# into a variant of its own: the netlist that the ECO's equivalence check
# reads. Its key holds the copy's files by content, through source.done.
ECO_SYNTH_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) \
	PROJECT_ROOT=$(CURDIR) \
	DESIGN_JSON=$(abspath $(ECO_DESIGN)) \
	FUNC_SDC=$(abspath $(FUNC_SDC)) \
	FLOW_VARIANT=$(ECO_SYNTH_VARIANT) \
	CORE_PERIOD_PS=$(CORE_PERIOD_PS) \
	$(GRADE_FLOW_ARGS) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

$(ECO_STAMPS)/synth.key: $(ECO_STAMPS)/source.done FORCE | $(TOOLS_KEY)
	$(if $(ECO_PATCHES),,$(error the ECO $(ECO) has no patch to synthesise))
	$(call write_key,$(SDC_FILES) flow/flow.sdc flow/synth.tcl,$(TOOLS_KEY) $<,SYNTHESIS)

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.key
	$(ECO_SYNTH_ORFS) clean_synth
	$(ECO_SYNTH_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	sha256sum $(ECO_SYNTH_RESULTS)/1_2_yosys.v | cut -d ' ' -f 1 > $@

# CHANGE, HOLD AND ROUTE
# The first session reads the base's final database and parasitics, runs
# the change script and the hold pass on spare hold buffers. The second
# routes the touched nets and writes 6_1_fill of the new variant, and the
# third extracts it and reports the touched paths. Each session has a key of
# its own, so that a new report does not route again. The SDC is the base's.
$(ECO_STAMPS)/change.key: $(STAMPS)/final.done FORCE | eco-check-name
	$(call write_key,flow/setup.tcl flow/hold_repair.tcl flow/metal_eco.tcl $(ECO_DIR)/change.tcl,$<,)

$(ECO_STAMPS)/route.key: $(ECO_STAMPS)/change.done FORCE
	$(call write_key,flow/setup.tcl flow/pin_keepout.tcl flow/metal_eco_route.tcl,$<,)

$(ECO_STAMPS)/report.key: $(ECO_STAMPS)/route.done FORCE
	$(call write_key,flow/setup.tcl flow/metal_eco_report.tcl,$<,)

$(ECO_STAMPS)/change.done: $(ECO_STAMPS)/change.key | vars
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_OBJECTS)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ENV) $(OPENROAD) $(CURDIR)/flow/metal_eco.tcl 2>&1 | tee $(ECO_LOGS)/6_0_eco_change.log
	sha256sum $< | cut -d ' ' -f 1 > $@

# A route that stops on a pin without an access point (FLW-1067) names the
# net and runs again from the changed database, up to three times.
$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.key
	rm -f $(ECO_RESULTS)/6_0_eco_access.txt
	for attempt in 1 2 3; do \
	  $(ECO_ENV) $(OPENROAD) $(CURDIR)/flow/metal_eco_route.tcl 2>&1 | tee $(ECO_LOGS)/6_0_eco_route_$$attempt.log && break; \
	  grep -q "FLW-1067" $(ECO_LOGS)/6_0_eco_route_$$attempt.log && [ $$attempt -lt 3 ] || exit 1; \
	done
	sha256sum $< | cut -d ' ' -f 1 > $@

$(ECO_STAMPS)/report.done: $(ECO_STAMPS)/report.key
	$(ECO_ENV) $(OPENROAD) $(CURDIR)/flow/metal_eco_report.tcl 2>&1 | tee $(ECO_LOGS)/6_0_eco_report.log
	sha256sum $< | cut -d ' ' -f 1 > $@

# The routing of every net, compared with the base's: the nets that the
# router moved beside the touched ones are listed, and no clock net may be
# among them.
$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/report.done scripts/eco_wire_diff.py
	$(ECO_ORFS) do-6_report do-6_final.sdc do-gds
	python3 scripts/eco_wire_diff.py $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_0_eco_rerouted.txt \
	  --no-clock --out $(ECO_REPORTS)/6_0_eco_wires.txt 2>&1 | tee $(ECO_LOGS)/6_0_eco_wires.log
	sha256sum $< | cut -d ' ' -f 1 > $@

metal-eco-source: $(ECO_STAMPS)/source.done

metal-eco-synth: $(ECO_STAMPS)/synth.done

metal-eco: $(ECO_STAMPS)/final.done
	cat $(ECO_REPORTS)/6_0_eco.rpt

# VIEWS AND SIGN-OFF
# The ECO's views go to a folder of their own, so that the base's views and
# their comparison stay as they are. Its sign-off configuration compares
# them with the committed ones, and the own checks and the read-back of the
# views run on its database. ECO_SIGNOFF_ARGS=--record renews its rows of
# runs/signoff.csv.
ECO_VIEWS := build/views$(GRADE_SUFFIX)_$(ECO)
ECO_SIGNOFF_OUT := build/signoff/$(ECO_NAME)
ECO_VIEW_ARGS = ECO=$(ECO) VIEWS=$(ECO_VIEWS) VIEW_RESULTS=$(ECO_RESULTS) VIEW_STAMP=$(ECO_STAMPS)/final.done \
	SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)
ECO_SIGNOFF_ARGS ?=

# The own checks on the ECO's database, with the spares that it used, and
# the patched copy's reset bench where the ECO changes what it reads.
ECO_RESET_BENCH = $(if $(ECO_PATCHES),$(ECO_SOURCE)/tests/reset_x/reset_x_tb.sv,tests/reset_x/reset_x_tb.sv)
ECO_CHECK_ARGS = ECO=$(ECO) CHECK_STAMP=$(ECO_STAMPS)/final.done CHECK_RESULTS=$(ECO_RESULTS) \
	CHECK_REPORTS=$(ECO_REPORTS) CHECK_LOGS=$(ECO_LOGS) CHECK_OUT=build/checks$(GRADE_SUFFIX)_$(ECO) \
	CHECK_USED_SPARES=$(ECO_RESULTS)/6_0_eco_spares.txt CHECK_RESET_BENCH=$(ECO_RESET_BENCH)

.PHONY: metal-eco-views

metal-eco-views: $(ECO_STAMPS)/final.done
	$(MAKE) --no-print-directory views $(ECO_VIEW_ARGS)

metal-eco-signoff: $(ECO_STAMPS)/final.done $(if $(ECO_PATCHES),$(ECO_STAMPS)/synth.done) | vars
	$(MAKE) --no-print-directory views $(ECO_VIEW_ARGS)
	status=0; \
	signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) 2>&1 | tee $(ECO_LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_ARGS) 2>&1 | tee $(ECO_LOGS)/own_checks.log || status=1; \
	$(MAKE) --no-print-directory views-check $(ECO_VIEW_ARGS) 2>&1 | tee $(ECO_LOGS)/views_check.log || status=1; \
	exit $$status
