# CONTINUOUS INTEGRATION
# The sign-off function groups on the RTL, the model and the own checks that
# need no layout, then the flow through placement with its checks.
CI_BUILD := build/ci

.PHONY: ci ci-model ci-units ci-function ci-reset ci-floorplan

ci: ci-model ci-reset ci-units ci-function place ci-floorplan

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

ci-floorplan: place
	python3 scripts/check_floorplan.py $(RESULTS)/2_1_floorplan_sized.odb $(RESULTS)/3_place.odb
