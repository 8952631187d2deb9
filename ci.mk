# CONTINUOUS INTEGRATION
# The sign-off function groups on the RTL, the model and the own checks that
# need no layout, then the flow through placement with its checks.
CI_BUILD := build/ci

.PHONY: ci ci-model ci-units ci-function ci-reset ci-grade ci-place ci-floorplan ci-spares ci-revision

ci: ci-model ci-reset ci-units ci-function ci-grade ci-revision ci-place ci-floorplan ci-spares

ci-model:
	python3 -m pytest -q tests/test_model.py

ci-reset:
	scripts/reset_xcheck

ci-units:
	$(MAKE) -C tests/unit/fft bench
	OUT_DIR=$(abspath $(CI_BUILD))/bank bash tests/unit/bank/run.sh 1
	$(MAKE) -C tests/unit/apb bench
	bash tests/unit/framer/run.sh

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/function

# The 1.1 GHz grade: its settings, its bench at 909 ps and its flow through
# placement, which runs beside the 1.0 GHz grade's
GRADE_RESULTS_1100 := $(WORK)/results/asap7/chengde_fdi/1100

ci-grade:
	python3 scripts/check_grade.py constraints/grade_1100.tcl design_1100.json signoff/chengde_fdi_1100.toml \
	  --mode-files constraints/func_1100.sdc constraints/shift_1100.sdc
	signoff run signoff/chengde_fdi_1100.toml --only lock,design,bench --out $(CI_BUILD)/function_1100

ci-place:
	mkdir -p $(CI_BUILD)
	$(MAKE) --no-print-directory place GRADE=1100 > $(CI_BUILD)/place_1100.log 2>&1 & grade=$$!; \
	status=0; $(MAKE) --no-print-directory place || status=1; \
	wait $$grade || { tail -40 $(CI_BUILD)/place_1100.log; status=1; }; \
	grep -h "SIGNOFF\|PASS grade\|FLW-0942" $(CI_BUILD)/place_1100.log; \
	exit $$status

ci-floorplan: ci-place
	python3 scripts/check_floorplan.py $(RESULTS)/2_1_floorplan.odb $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py $(GRADE_RESULTS_1100)/2_1_floorplan.odb $(GRADE_RESULTS_1100)/3_place.odb

# The spares as placed must equal the committed lists, and the spare check
# must fail on spoilt copies of the placed database.
ci-spares: ci-place
	python3 scripts/check_spares.py $(RESULTS)/3_place.odb views/spares.csv --placed $(REPORTS)/3_spares.csv \
	  --chains $(REPORTS)/3_scan_chains.txt
	python3 scripts/check_spares.py $(GRADE_RESULTS_1100)/3_place.odb views/1100/spares.csv \
	  --placed $(WORK)/reports/asap7/chengde_fdi/1100/3_spares.csv --chains $(WORK)/reports/asap7/chengde_fdi/1100/3_scan_chains.txt
	tests/check_spares/run.sh $(RESULTS)/3_place.odb views/spares.csv

# Revision 1: its patches apply to a copy for each grade, the patched bench
# passes on the patched RTL and reaches its coverage, as its sign-off
# configuration runs them, and catches every mutant of the changed lines.
ci-revision:
	$(MAKE) --no-print-directory metal-eco-source ECO=rev1
	$(MAKE) --no-print-directory metal-eco-source ECO=rev1 GRADE=1100
	signoff run signoff/chengde_fdi_rev1.toml --only lock,design,bench,coverage --out $(CI_BUILD)/function_rev1
	bash tests/rev1_mutants/run.sh build/eco/rev1/source $(CI_BUILD)/rev1_mutants
