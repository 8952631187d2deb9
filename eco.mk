# METAL-ONLY ECO
# An ECO starts from a grade's final database and writes a flow variant of
# its own, named from the grade's variant and the ECO (base_NAME, 1100_NAME).
# eco/NAME/change.tcl reconnects spare cells on that database, and an RTL
# and bench change, where the ECO has one, is eco/NAME/*.patch, applied to a
# copy of the sources under build/. The frozen design's sources and scripts
# stay as they are, so make still rebuilds the base.
ECO ?=
ECO_DIR := eco/$(ECO)
ECO_VARIANT := $(FLOW_VARIANT)_$(ECO)
ECO_RESULTS := $(WORK)/results/asap7/chengde_fdi/$(ECO_VARIANT)
ECO_REPORTS := $(WORK)/reports/asap7/chengde_fdi/$(ECO_VARIANT)
ECO_LOGS := $(WORK)/logs/asap7/chengde_fdi/$(ECO_VARIANT)
ECO_OBJECTS := $(WORK)/objects/asap7/chengde_fdi/$(ECO_VARIANT)
ECO_STAMPS := $(STAMPS)/eco_$(ECO)
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SOURCE := build/eco/$(ECO)/source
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

.PHONY: metal-eco metal-eco-source metal-eco-signoff eco-check-name

eco-check-name:
	$(if $(ECO),,$(error ECO names the change, a folder of eco/))
	@test -f $(ECO_DIR)/change.tcl || { echo "no $(ECO_DIR)/change.tcl"; exit 1; }
	@mkdir -p $(ECO_STAMPS)

# RTL AND BENCH PATCH
# A fresh copy of the committed sources, patched. An ECO without a patch
# leaves the copy empty.
$(ECO_STAMPS)/source.key: FORCE | eco-check-name
	$(call write_key,$(ECO_PATCHES),,)

$(ECO_STAMPS)/source.done: $(ECO_STAMPS)/source.key
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	$(if $(ECO_PATCHES),git archive HEAD rtl tb constraints $(notdir $(wildcard design*.json)) | tar -x -C $(ECO_SOURCE))
	$(foreach patch,$(ECO_PATCHES),patch -p1 -d $(ECO_SOURCE) --forward --batch < $(patch) &&) true
	sha256sum $< | cut -d ' ' -f 1 > $@

# CHANGE, HOLD AND ROUTE
# The first session reads the base's final database and parasitics, runs
# the change script and the hold pass on spare hold buffers. The second
# routes the touched nets and writes 6_1_fill of the new variant, and the
# third extracts it and reports the touched paths. Each session has a key of
# its own, so that a new report does not route again. The SDC is the base's.
$(ECO_STAMPS)/change.key: $(STAMPS)/final.done FORCE | eco-check-name
	$(call write_key,flow/setup.tcl flow/hold_repair.tcl flow/metal_eco.tcl $(ECO_DIR)/change.tcl,$<,)

$(ECO_STAMPS)/route.key: $(ECO_STAMPS)/change.done FORCE
	$(call write_key,flow/setup.tcl flow/pin_keepout.tcl flow/eco_route.tcl flow/metal_eco_route.tcl,$<,)

$(ECO_STAMPS)/report.key: $(ECO_STAMPS)/route.done FORCE
	$(call write_key,flow/setup.tcl flow/metal_eco_report.tcl,$<,)

$(ECO_STAMPS)/change.done: $(ECO_STAMPS)/change.key $(ECO_STAMPS)/source.done | vars
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_OBJECTS)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ENV) $(OPENROAD) $(CURDIR)/flow/metal_eco.tcl 2>&1 | tee $(ECO_LOGS)/6_0_eco_change.log
	sha256sum $< | cut -d ' ' -f 1 > $@

$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.key
	$(ECO_ENV) $(OPENROAD) $(CURDIR)/flow/metal_eco_route.tcl 2>&1 | tee $(ECO_LOGS)/6_0_eco_route.log
	sha256sum $< | cut -d ' ' -f 1 > $@

$(ECO_STAMPS)/report.done: $(ECO_STAMPS)/report.key
	$(ECO_ENV) $(OPENROAD) $(CURDIR)/flow/metal_eco_report.tcl 2>&1 | tee $(ECO_LOGS)/6_0_eco_report.log
	sha256sum $< | cut -d ' ' -f 1 > $@

$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/report.done
	$(ECO_ORFS) do-6_report do-6_final.sdc do-gds
	sha256sum $< | cut -d ' ' -f 1 > $@

metal-eco-source: $(ECO_STAMPS)/source.done

metal-eco: $(ECO_STAMPS)/final.done
	cat $(ECO_REPORTS)/6_0_eco.rpt

# The ECO's own configuration, recorded under its name
metal-eco-signoff: $(ECO_STAMPS)/final.done
	signoff run $(ECO_CONFIG) --record --out build/signoff/$(ECO_NAME) 2>&1 | tee $(ECO_LOGS)/signoff.log
