# RELEASE RUNS
# Each step writes one result line to $(RELEASE_DIR)/results.txt and its full output beside it.
# The target goes through every step and fails if any of them failed.

RELEASE_DIR    ?= $(BUILD)/signoff
RELEASE_SEEDS  ?= $(FPGA_SEED) 2 3 4
RELEASE_JOBS   ?= 4
COVERAGE_JOBS  ?= 6
RELEASE_STEPS  ?= constraints pin-table rate seeds crossings coverage netlist-smoke xprop bitstream
SMOKE_TEST     ?= top_bringup_perm
XPROP_TEST     ?= top_bringup_perm
XPROP_ARGS     ?= +timeout_us=200
COVERAGE_TESTS ?= $(filter-out top_rate_write top_rate_read,$(shell sed -n 's/.*name == "\(top_[a-z0-9_]*\)".*/\1/p' tests/top/top_tests.svh))

RELEASE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
YOSYS_SHARE := $(shell yosys-config --datdir 2>/dev/null)
ECP5_SIM     = $(YOSYS_SHARE)/ecp5
TB_FLAGS   = --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module tb_top \
  +incdir+tests/top

.PHONY: release crossings-doc $(addprefix release-,$(RELEASE_STEPS))

# Synthesis runs first, because several steps read its netlist. The steps that read only
# the netlist or the sources then run side by side, and the crossing check and the bitstream
# follow the seeds they read.
RELEASE_LATE = crossings bitstream
RELEASE_EARLY = $(filter-out $(RELEASE_LATE),$(RELEASE_STEPS))

release:
	@mkdir -p $(RELEASE_DIR)
	@rm -f $(RELEASE_DIR)/results.txt $(RELEASE_DIR)/*.result
	@$(RELEASE_MAKE) synth > $(RELEASE_DIR)/synth.log 2>&1 \
	  || echo "FAIL synth: see $(RELEASE_DIR)/synth.log" | tee -a $(RELEASE_DIR)/results.txt
	@for step in $(RELEASE_EARLY); do \
	  ( if $(RELEASE_MAKE) release-$$step > $(RELEASE_DIR)/$$step.log 2>&1; \
	      then result=PASS; else result=FAIL; fi; \
	    echo "$$result $$step: $$(grep -E '^(PASS|FAIL)' $(RELEASE_DIR)/$$step.log | tail -1)" \
	      > $(RELEASE_DIR)/$$step.result ) & \
	done; wait
	@for step in $(RELEASE_LATE); do \
	  if $(RELEASE_MAKE) release-$$step > $(RELEASE_DIR)/$$step.log 2>&1; \
	    then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$step: $$(grep -E '^(PASS|FAIL)' $(RELEASE_DIR)/$$step.log | tail -1)" \
	    > $(RELEASE_DIR)/$$step.result; \
	done
	@for step in $(RELEASE_STEPS); do \
	  cat $(RELEASE_DIR)/$$step.result 2>/dev/null || echo "FAIL $$step: no result"; \
	done | tee -a $(RELEASE_DIR)/results.txt
	@echo "release results in $(RELEASE_DIR)/results.txt"
	@! grep -q '^FAIL' $(RELEASE_DIR)/results.txt

# PINS
release-constraints:
	$(PYTHON) flow/check_constraints.py $(FPGA_LPF)

release-pin-table:
	$(PYTHON) flow/check_pin_table.py doc/interface.rst $(FPGA_LPF)

# FULL-LENGTH RATE RUNS
# One build serves the three runs, which go side by side because each simulator is single-threaded.
# Old logs are removed first, so a run that fails to start is never judged by an earlier one.
RATE_TESTS     ?= top_rate_write top_rate_read top_both_read
RATE_ARGS      ?= +megabytes=2
RATE_MIN_BYTES ?= 2097152
RATE_BUILD      = $(abspath $(RELEASE_DIR)/rate)

release-rate:
	mkdir -p $(RATE_BUILD)
	rm -rf $(addprefix $(RATE_BUILD)/,$(RATE_TESTS))
	BUILD=$(RATE_BUILD) bash tests/top/run.sh build
	for test in $(RATE_TESTS); do \
	  BUILD=$(RATE_BUILD) SKIP_BUILD=1 PLUSARGS="$(RATE_ARGS)" bash tests/top/run.sh $$test \
	    > $(RATE_BUILD)/$$test.out 2>&1 & \
	done; wait
	cat $(foreach test,$(RATE_TESTS),$(RATE_BUILD)/$(test).out)
	$(PYTHON) flow/rate_summary.py --min-bytes $(RATE_MIN_BYTES) \
	  $(foreach test,$(RATE_TESTS),$(RATE_BUILD)/$(test)/sim.log)

# PLACE AND ROUTE ON FOUR SEEDS
# Synthesis runs once. The seeds then run side by side, each in its own directory, and the
# netlist is marked old so that no seed restarts synthesis. Old reports are removed first, so
# a seed that fails now is never judged by an earlier run.
release-seeds: synth
	-$(RELEASE_MAKE) -k -j$(RELEASE_JOBS) $(addprefix release-seed-,$(RELEASE_SEEDS))
	$(PYTHON) flow/seed_table.py --committed $(FPGA_SEED) \
	  $(foreach seed,$(RELEASE_SEEDS),$(FPGA_BUILD)/seed$(seed)/report.json)

release-seed-%:
	rm -f $(FPGA_BUILD)/seed$*/report.txt $(FPGA_BUILD)/seed$*/report.json
	$(RELEASE_MAKE) pnr FPGA_SEED=$* -o $(FPGA_NETLIST) -o $(FPGA_BUILD)/synth.hash \
	  > $(FPGA_BUILD)/seed$*.out 2>&1

# CLOCK CROSSINGS
# The table is checked against the committed one, and the routed delays of every seed that
# completed are checked against their bounds. The committed seed must be among them. A seed
# routed from another netlist is refused, because its paths need not match the crossings.
release-crossings: synth
	@mkdir -p $(RELEASE_DIR)
	@netlist=$$(sha256sum $(FPGA_NETLIST) | cut -d' ' -f1); \
	for seed in $(RELEASE_SEEDS); do \
	  test -f $(FPGA_BUILD)/seed$$seed/report.txt || continue; \
	  grep -q "$$netlist" $(FPGA_BUILD)/seed$$seed/pnr.hash \
	    || { echo "FAIL seed $$seed was routed from another netlist"; exit 1; }; \
	done
	$(PYTHON) flow/crossings.py $(FPGA_NETLIST) --lpf $(FPGA_LPF) --listed doc/crossings.rst \
	  --write $(RELEASE_DIR)/crossings.rst --report $(FPGA_BUILD)/seed$(FPGA_SEED)/timing.json
	@for seed in $(filter-out $(FPGA_SEED),$(RELEASE_SEEDS)); do \
	  test -f $(FPGA_BUILD)/seed$$seed/report.txt || continue; \
	  $(PYTHON) flow/crossings.py $(FPGA_NETLIST) --lpf $(FPGA_LPF) \
	    --report $(FPGA_BUILD)/seed$$seed/timing.json > $(RELEASE_DIR)/crossings_seed$$seed.txt \
	    || { echo "seed $$seed: unbounded crossing, see $(RELEASE_DIR)/crossings_seed$$seed.txt"; exit 1; }; \
	  echo "seed $$seed: $$(tail -1 $(RELEASE_DIR)/crossings_seed$$seed.txt)"; \
	done

crossings-doc: synth
	$(PYTHON) flow/crossings.py $(FPGA_NETLIST) --lpf $(FPGA_LPF) --write doc/crossings.rst

# COVERAGE
release-coverage:
	rm -rf $(RELEASE_DIR)/coverage
	mkdir -p $(RELEASE_DIR)/coverage
	verilator $(TB_FLAGS) --coverage-line -Mdir $(RELEASE_DIR)/coverage/obj -o sim \
	  $$($(PYTHON) flow/tb_sources.py) > $(RELEASE_DIR)/coverage/build.log 2>&1
	@rm -f $(RELEASE_DIR)/coverage/failed.txt
	@echo $(COVERAGE_TESTS) | tr ' ' '\n' | xargs -P $(COVERAGE_JOBS) -I{} sh -c ' \
	  mkdir -p $(RELEASE_DIR)/coverage/{}; \
	  $(RELEASE_DIR)/coverage/obj/sim +test={} +out_dir=$(RELEASE_DIR)/coverage/{} \
	    +verilator+coverage+file+$(RELEASE_DIR)/coverage/{}.dat > $(RELEASE_DIR)/coverage/{}/sim.log 2>&1; \
	  if grep -q "^TEST {} PASSED" $(RELEASE_DIR)/coverage/{}/sim.log; \
	    then echo "PASS {}"; else echo "FAIL {}"; echo {} >> $(RELEASE_DIR)/coverage/failed.txt; fi'
	verilator_coverage --write-info $(RELEASE_DIR)/coverage/coverage.info $(RELEASE_DIR)/coverage/*.dat
	$(PYTHON) flow/coverage.py $(RELEASE_DIR)/coverage/coverage.info --under rtl/ --target 90
	@! test -f $(RELEASE_DIR)/coverage/failed.txt || \
	  { echo "FAIL coverage runs: $$(cat $(RELEASE_DIR)/coverage/failed.txt | xargs) failed"; exit 1; }

# NETLIST SMOKE TEST
# The synthesized netlist replaces the RTL under the top testbench. The ECP5 cell models and
# the generic gate models (for the tristate buffers) are read where yosys installed them.
release-netlist-smoke: synth
	rm -rf $(RELEASE_DIR)/netlist
	mkdir -p $(RELEASE_DIR)/netlist/$(SMOKE_TEST)
	yosys -q -p "read_json $(FPGA_NETLIST); hierarchy -top $(FPGA_TOP); \
	  write_verilog -noattr $(RELEASE_DIR)/netlist/$(FPGA_TOP).v"
	verilator $(TB_FLAGS) +define+GATE_NETLIST -I$(ECP5_SIM) -Mdir $(RELEASE_DIR)/netlist/obj -o sim \
	  $(ECP5_SIM)/cells_sim.v $(YOSYS_SHARE)/simcells.v $(RELEASE_DIR)/netlist/$(FPGA_TOP).v \
	  $$($(PYTHON) flow/tb_sources.py --without rtl/) > $(RELEASE_DIR)/netlist/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(RELEASE_DIR)/netlist/build.log; exit 1; }
	$(RELEASE_DIR)/netlist/obj/sim +test=$(SMOKE_TEST) +out_dir=$(RELEASE_DIR)/netlist/$(SMOKE_TEST) \
	  > $(RELEASE_DIR)/netlist/sim.log 2>&1 || true
	@for capture in $(RELEASE_DIR)/netlist/$(SMOKE_TEST)/*.capture; do \
	  test -f "$$capture" || continue; \
	  $(PYTHON) refmodel/c2c_ref.py run "$$capture" "$${capture%.capture}.expect" \
	    -o "$${capture%.capture}.frames" || exit 1; \
	done
	grep "^TEST $(SMOKE_TEST) PASSED" $(RELEASE_DIR)/netlist/sim.log

# FOUR-STATE RUN
release-xprop:
	rm -rf $(RELEASE_DIR)/xprop
	mkdir -p $(RELEASE_DIR)/xprop
	iverilog -g2012 -o $(RELEASE_DIR)/xprop/tb.vvp -s tb_top -s c2c_xprop_dump -I tests/top \
	  $$($(PYTHON) flow/tb_sources.py) flow/xprop_dump.sv
	vvp -n $(RELEASE_DIR)/xprop/tb.vvp +test=$(XPROP_TEST) +out_dir=$(RELEASE_DIR)/xprop $(XPROP_ARGS) \
	  +xprop_vcd=$(RELEASE_DIR)/xprop/ports.vcd > $(RELEASE_DIR)/xprop/sim.log 2>&1 || true
	$(PYTHON) flow/check_xprop.py $(RELEASE_DIR)/xprop/ports.vcd --scope tb_top.board_a --scope tb_top.board_b

# BITSTREAM
release-bitstream: synth
	$(RELEASE_MAKE) bit -o $(FPGA_NETLIST) -o $(FPGA_BUILD)/synth.hash
	test -s $(FPGA_BUILD)/$(FPGA_TOP).bit
	@echo "packed $(FPGA_BUILD)/$(FPGA_TOP).bit, $$(stat -c %s $(FPGA_BUILD)/$(FPGA_TOP).bit) bytes"
