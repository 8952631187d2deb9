ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/apb
RTL := $(ROOT)/rtl
THREADS := 2

SOURCES := $(RTL)/fdi_sync.sv $(RTL)/fdi_reset_sync.sv $(RTL)/fdi_clock_gate.sv \
  $(RTL)/fdi_apb.sv $(RTL)/fdi_cdc_bridge.sv $(RTL)/fdi_regs.sv \
  icg_cell.sv fdi_apb_tb.sv

RUNS := directed:1 directed:2 cut_core:3 cut_apb:4 cut_both:5 random:6 random:7 random:8

.PHONY: bench build icarus faults synth formal formal-faults clean

build: $(BUILD)/bench/Vfdi_apb_tb

$(BUILD)/bench/Vfdi_apb_tb: $(SOURCES)
	mkdir -p $(BUILD)/bench
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  --top-module fdi_apb_tb -Mdir $(BUILD)/bench $(SOURCES) > $(BUILD)/bench/verilate.log 2>&1 || \
	  (tail -30 $(BUILD)/bench/verilate.log; exit 1)

# Every run starts from random flop and latch values.
bench: build
	@fail=0; \
	for run in $(RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  log=$(BUILD)/bench/$$test-$$seed.log; \
	  $(BUILD)/bench/Vfdi_apb_tb +test=$$test +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 +verilator+quiet > $$log 2>&1; \
	  if [ "$$(grep -v "^- " $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "FAIL" $$log; then echo "PASS $$test seed $$seed"; \
	  else echo "FAIL $$test seed $$seed"; grep -m 10 "FAIL" $$log; fail=1; fi; \
	done; \
	exit $$fail

# Four-state runs, in which every flop and latch starts unknown.
icarus: $(SOURCES)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/fdi_apb_tb.vvp -s fdi_apb_tb $(SOURCES) > $(BUILD)/icarus/compile.log 2>&1 || \
	  { cat $(BUILD)/icarus/compile.log; exit 1; }
	@fail=0; \
	for run in $(RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  log=$(BUILD)/icarus/$$test-$$seed.log; \
	  timeout 600 vvp -n $(BUILD)/icarus/fdi_apb_tb.vvp +test=$$test +seed=$$seed > $$log 2>&1; \
	  if [ "$$(grep -v finish $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "FAIL" $$log; then echo "PASS four-state $$test seed $$seed"; \
	  else echo "FAIL four-state $$test seed $$seed"; grep -m 10 "FAIL" $$log; fail=1; fi; \
	done; \
	exit $$fail

# Each line of faults.txt plants one fault in a copy of the RTL, and the
# bench must fail on it.
faults:
	@fail=0; number=0; \
	while IFS=$$(printf '\t') read -r file edit text; do \
	  number=$$((number + 1)); dir=$(BUILD)/faults/$$number; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; \
	  cp $(RTL)/fdi_sync.sv $(RTL)/fdi_reset_sync.sv $(RTL)/fdi_clock_gate.sv $(RTL)/fdi_apb.sv $(RTL)/fdi_cdc_bridge.sv $(RTL)/fdi_regs.sv icg_cell.sv fdi_apb_tb.sv $$dir/rtl/; \
	  sed -i "$$edit" $$dir/rtl/$$file; \
	  if cmp -s $$dir/rtl/$$file $(RTL)/$$file; then echo "fault $$number not planted: $$text"; fail=1; continue; fi; \
	  (cd $$dir/rtl && verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module fdi_apb_tb -Mdir $$dir/obj fdi_sync.sv fdi_reset_sync.sv fdi_clock_gate.sv fdi_apb.sv fdi_cdc_bridge.sv fdi_regs.sv icg_cell.sv fdi_apb_tb.sv) > $$dir/verilate.log 2>&1 || \
	    { echo "fault $$number does not build: $$text"; fail=1; continue; }; \
	  caught=""; \
	  for run in $(RUNS); do \
	    test=$${run%%:*}; seed=$${run##*:}; \
	    timeout 120 $$dir/obj/Vfdi_apb_tb +test=$$test +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 +verilator+quiet > $$dir/$$test-$$seed.log 2>&1; \
	    if [ "$$(grep -v "^- " $$dir/$$test-$$seed.log | tail -1)" != "BENCH PASS" ] || grep -q "FAIL" $$dir/$$test-$$seed.log; then caught="$$caught $$test-$$seed"; fi; \
	  done; \
	  if [ -n "$$caught" ]; then echo "fault $$number caught by$$caught: $$text"; \
	  else echo "fault $$number MISSED: $$text"; fail=1; fi; \
	done < faults.txt; \
	exit $$fail

LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
UNITS := fdi_apb fdi_cdc_bridge fdi_regs

# The kit's Liberty files are unpacked under build/ for yosys.
synth:
	mkdir -p $(BUILD)/lib $(BUILD)/synth
	for library in $(LIBRARY)/asap7sc7p5t_*_LVT_SS_*.lib.gz; do \
	  gunzip -c $$library > $(BUILD)/lib/$$(basename $$library .gz); done
	cp $(LIBRARY)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(BUILD)/lib/
	for unit in $(UNITS); do \
	  APB_BUILD=$(BUILD) UNIT=$$unit yosys -c synth.tcl > $(BUILD)/synth/$$unit.log 2>&1 || \
	    { tail -20 $(BUILD)/synth/$$unit.log; exit 1; }; \
	  echo "$$unit: $$(grep -m1 -E 'cells$$' $(BUILD)/synth/$$unit.cells.txt | awk '{print $$1 " cells, " $$2 " um2"}'), $$(grep -E '(DFF|ICG)' $(BUILD)/synth/$$unit.cells.txt | awk '/DFF/ {f += $$1} /ICG/ {g += $$1} END {print f + 0 " flops, " g + 0 " clock gates"}')"; \
	done

# The proof runs abc pdr and the reached cases smtbmc, each to its end.
formal:
	mkdir -p $(BUILD)/formal
	cd $(ROOT)/formal && sby -f handshake.sby prove -d $(BUILD)/formal/prove > $(BUILD)/formal/prove.log 2>&1; \
	  grep -m1 "DONE (PASS" $(BUILD)/formal/prove.log || { grep "summary" $(BUILD)/formal/prove.log; exit 1; }
	cd $(ROOT)/formal && sby -f handshake.sby cover -d $(BUILD)/formal/cover > $(BUILD)/formal/cover.log 2>&1; \
	  grep -m1 "DONE (PASS" $(BUILD)/formal/cover.log || { grep "summary" $(BUILD)/formal/cover.log; exit 1; }

# The bounded check, 200 ns deep, must fail on these faults of faults.txt.
FORMAL_FAULTS := 1 2 3

formal-faults:
	@fail=0; \
	for number in $(FORMAL_FAULTS); do \
	  line=$$(sed -n "$${number}p" faults.txt); \
	  file=$$(echo "$$line" | cut -f1); edit=$$(echo "$$line" | cut -f2); text=$$(echo "$$line" | cut -f3); \
	  dir=$(BUILD)/formal_faults/$$number; \
	  rm -rf $$dir; mkdir -p $$dir/rtl $$dir/tests/unit/apb; \
	  cp -r $(ROOT)/formal $$dir/; cp $(RTL)/*.sv $$dir/rtl/; cp icg_cell.sv $$dir/tests/unit/apb/; \
	  sed -i "$$edit" $$dir/rtl/$$file; \
	  (cd $$dir/formal && timeout 1800 sby -f handshake.sby bmc -d $$dir/bmc > $$dir/bmc.log 2>&1); \
	  if grep -q "DONE (FAIL" $$dir/bmc.log; then echo "fault $$number caught by the bounded check: $$text"; \
	  else echo "fault $$number MISSED by the bounded check: $$text"; fail=1; fi; \
	done; \
	exit $$fail

clean:
	rm -rf $(BUILD)/bench
