# LATENCY AND STAGE BALANCE REPORT
# The generated tables of doc/latency.rst and doc/integration.rst come from
# one routed build, its sign-off folder and the bench logs of that build's
# RTL. REPORT_RUN names the run, and every table says so.
REPORT_RUN ?=
REPORT_FLOW ?= $(FLOW_BUILD)
REPORT_SIGNOFF ?= $(SIGNOFF_OUT)
BENCH_LOGS ?= $(REPORT_SIGNOFF)/bench
BENCH_SOURCE ?= the bench check of $(REPORT_RUN)
REPORT_BUILD := build/report$(GRADE_SUFFIX)
REPORT_THREADS := 2
CORE_PERIOD_NS := $(shell python3 -c 'print($(CORE_PERIOD_PS) / 1000)')

# The 1.0 GHz grade writes every generated block. Another grade writes its
# stage table, pass-through paths, clocks and supplies under markers of its
# own, since the pins, scan chains and latency in cycles are the same.
ifneq ($(GRADE),1000)
REPORT_GRADE_BLOCKS := --suffix -$(GRADE) --blocks stages pass-through clocks power
endif

REPORT_RESULTS = $(REPORT_FLOW)/results/asap7/chengde_fdi/$(FLOW_VARIANT)
REPORT_REPORTS = $(REPORT_FLOW)/reports/asap7/chengde_fdi/$(FLOW_VARIANT)

.PHONY: report-doc report-bench report-paths

# Worst path of each stage in full, from the stage balance report, in a
# session set up by the run's own ORFS variables
REPORT_OBJECTS = $(REPORT_FLOW)/objects/asap7/chengde_fdi/$(FLOW_VARIANT)

report-paths:
	$(if $(REPORT_RUN),,$(error REPORT_RUN must name the run that built REPORT_FLOW))
	mkdir -p $(REPORT_BUILD)
	python3 scripts/latency_report.py endpoints $(REPORT_REPORTS)/6_final_paths.txt > $(REPORT_BUILD)/stage_endpoints.tcl \
	  || { cat $(REPORT_BUILD)/stage_endpoints.tcl; exit 1; }
	export FLOW_HOME=$(FLOW_HOME) && source $(REPORT_OBJECTS)/vars.sh && \
	  export RESULTS_DIR=$(abspath $(REPORT_RESULTS)) OBJECTS_DIR=$(abspath $(REPORT_BUILD)) \
	    REPORTS_DIR=$(abspath $(REPORT_BUILD)) LOG_DIR=$(abspath $(REPORT_BUILD)) \
	    REPORT_ENDPOINTS=$(abspath $(REPORT_BUILD))/stage_endpoints.tcl REPORT_OUT=$(abspath $(REPORT_BUILD))/stage_paths.txt && \
	  cd $(FLOW_HOME) && timeout 1800 openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit $(CURDIR)/scripts/report_paths.tcl \
	  > $(abspath $(REPORT_BUILD))/stage_paths.log 2>&1 || { tail -20 $(abspath $(REPORT_BUILD))/stage_paths.log; exit 1; }

report-doc: report-paths
	python3 scripts/latency_report.py doc --run '$(REPORT_RUN)' \
	  --flow $(REPORT_FLOW) --signoff $(REPORT_SIGNOFF) \
	  --bench-logs $(BENCH_LOGS) --bench-source '$(BENCH_SOURCE)' \
	  --paths $(REPORT_BUILD)/stage_paths.txt \
	  $(REPORT_GRADE_BLOCKS) --variant $(FLOW_VARIANT) --name chengde_fdi$(GRADE_SUFFIX) \
	  doc/latency.rst doc/integration.rst

# The bench runs of design.json on the RTL, in Verilator, one at a time
REPORT_BENCH := $(REPORT_BUILD)/bench
BENCH_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(entry.replace(" ", "@") for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON))

report-bench:
	mkdir -p $(REPORT_BENCH)
	rm -f $(REPORT_BENCH)/run.*
	verilator --binary --timing --timescale 1ns/1ps -j $(REPORT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --top-module chengde_fdi_tb -Mdir $(REPORT_BENCH)/obj -o bench \
	  tests/reset_x/icg_cell.sv tb/models/fakeregfile_128x64.v $(RTL_FILES) tb/chengde_fdi_tb.sv \
	  > $(REPORT_BENCH)/build.log 2>&1 || { tail -30 $(REPORT_BENCH)/build.log; exit 1; }
	status=0; \
	for run in $(BENCH_RUNS); do \
	  arguments=$${run//@/ }; name=$$(echo $$arguments | sed 's/+//g; s/ /,/g'); \
	  log=$(REPORT_BENCH)/run.$$name.log; \
	  echo "$(REPORT_BENCH)/obj/bench +verilator+seed+1 $$arguments +period_ns=$(CORE_PERIOD_NS)" > $$log.cmd; \
	  timeout 300 $(REPORT_BENCH)/obj/bench +verilator+seed+1 $$arguments +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 || true; \
	  if [ "$$(grep -v '^- ' $$log | grep . | tail -1)" = "BENCH PASS" ]; then echo "PASS $$name"; \
	  else echo "FAIL $$name"; status=1; fi; \
	done; \
	exit $$status
