# HAND-OFF VIEWS
# The top level gets the GDS, an abstract LEF, a Liberty view per corner, the
# scan-inserted netlist, the parasitics and the constraints. Each Liberty view
# is written in a session with its corner alone, because with both loaded the
# fast view takes the slow clock-to-output. The views are written without the
# port driving cell, which write_timing_model would count into every arc.
VIEWS := build/views

.PHONY: views

views: $(STAMPS)/final.done
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
	  SDC_NO_DRIVERS=1 $(ORFS) CORNERS=$$corner do-generate_abstract; \
	  cp $(RESULTS)/chengde_fdi_$$corner.lib $(VIEWS)/; \
	done
	cp $(RESULTS)/chengde_fdi.lef $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(VIEWS)/
	cp $(RESULTS)/6_final.spef $(VIEWS)/chengde_fdi.spef
	cp constraints/func.sdc constraints/shift.sdc constraints/common.sdc $(VIEWS)/

# OWN CHECKS ON THE FINAL DESIGN
.PHONY: own-checks

own-checks: $(STAMPS)/final.done vars
	$(ORFS_ENV) $(OPENROAD) $(CURDIR)/flow/stage_balance.tcl > $(LOGS)/6_stage_balance.log 2>&1
	status=0; \
	python3 scripts/check_stage_balance.py $(REPORTS)/6_final_paths.txt || status=1; \
	python3 scripts/check_fanout.py $(RESULTS)/6_final.odb || status=1; \
	python3 scripts/check_slvt.py $(RESULTS)/6_final.odb || status=1; \
	scripts/scan_flush $(RESULTS)/6_final.odb $(REPORTS)/3_scan_chains.txt || status=1; \
	scripts/reset_xcheck $(RESULTS)/6_final.odb || status=1; \
	exit $$status

# SIGN-OFF
# The sign-off run and the own checks both run, and the target fails if
# either misses. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: $(STAMPS)/final.done vars
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory own-checks 2>&1 | tee $(LOGS)/own_checks.log || status=1; \
	exit $$status
