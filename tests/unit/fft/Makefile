ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/fft
RTL := $(ROOT)/rtl
THREADS := 3

SOURCES := $(RTL)/fdi_fft_pkg.sv $(RTL)/fdi_fft_twiddle.sv $(RTL)/fdi_fft_sdf_stage.sv \
  $(RTL)/fdi_fft_rotator.sv $(RTL)/fdi_fft_cross.sv $(RTL)/fdi_fft.sv fdi_fft_tb.sv

RUNS := random:1 gaps:2 gaps:3 fullscale:4 fullscale:5 reset:6 reset:7

.PHONY: bench build vectors icarus synth speed clean

build: $(BUILD)/bench/Vfdi_fft_tb

$(BUILD)/bench/Vfdi_fft_tb: $(SOURCES)
	mkdir -p $(BUILD)/bench
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  --top-module fdi_fft_tb -Mdir $(BUILD)/bench $(SOURCES) > $(BUILD)/bench/verilate.log 2>&1 || \
	  (tail -30 $(BUILD)/bench/verilate.log; exit 1)

vectors: $(BUILD)/vectors/random_satcycles.hex $(BUILD)/vectors/fullscale_satcycles.hex

$(BUILD)/vectors/%_satcycles.hex: make_saturation.py $(ROOT)/model/fdi_model.py $(ROOT)/tests/cases/%_beats.hex $(ROOT)/tests/cases/%_sat.hex
	python3 make_saturation.py $* $(BUILD)/vectors

# Every run starts from random flop values and runs from the project root.
bench: build vectors
	@fail=0; \
	for run in $(RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  log=$(BUILD)/bench/$$test-$$seed.log; \
	  (cd $(ROOT) && $(BUILD)/bench/Vfdi_fft_tb +test=$$test +seed=$$seed +vectors=$(BUILD)/vectors/ \
	    +verilator+seed+$$seed +verilator+rand+reset+2) > $$log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then echo "PASS $$test seed $$seed: $$(grep frames $$log)"; \
	  else echo "FAIL $$test seed $$seed"; grep -m 10 "FAIL" $$log; fail=1; fi; \
	done; \
	exit $$fail

# Four-state run, every flop starting at X
icarus: vectors
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/fdi_fft_tb.vvp $(SOURCES) > $(BUILD)/icarus/compile.log 2>&1 || (grep -v sorry $(BUILD)/icarus/compile.log; exit 1)
	cd $(ROOT) && vvp -n $(BUILD)/icarus/fdi_fft_tb.vvp +test=reset +seed=8 +vectors=$(BUILD)/vectors/ > $(BUILD)/icarus/reset-8.log 2>&1
	@if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/icarus/reset-8.log | tail -1)" = "BENCH PASS" ]; then echo "PASS icarus reset seed 8: $$(grep frames $(BUILD)/icarus/reset-8.log)"; \
	else echo "FAIL icarus reset seed 8"; grep -m 10 FAIL $(BUILD)/icarus/reset-8.log; exit 1; fi

# Trial synthesis and timing of the FFT alone: synth with abc -D 1000 for a quick estimate,
# speed with the flow's delay script
synth speed: %: %-libraries
	cd $(BUILD)/$@ && FFT_BUILD=$(BUILD)/$@ $(if $(filter speed,$@),ABC_SPEED=1) yosys -c $(CURDIR)/synth.tcl > synth.log 2>&1 || (tail -20 synth.log; exit 1)
	cd $(BUILD)/$@ && FFT_BUILD=$(BUILD)/$@ sta -exit $(CURDIR)/sta.tcl > sta.log 2>&1 || (tail -20 sta.log; exit 1)
	grep -E "^UNIT|^FANOUT|^KEPT" $(BUILD)/$@/sta.log
	grep -E "cells$$|DFFHQN" $(BUILD)/$@/cells.txt

%-libraries:
	mkdir -p $(BUILD)/$*/lib
	for library in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*; do \
	  name=$$(basename $$library .gz); \
	  [ -f $(BUILD)/$*/lib/$$name ] || { case $$library in *.gz) zcat $$library;; *) cat $$library;; esac; } > $(BUILD)/$*/lib/$$name; \
	done

clean:
	rm -rf $(BUILD)/bench $(BUILD)/vectors
