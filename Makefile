# zaratite-c2c top-level make targets
#   make test      the CI set: lint, unit suites, short top-level tests, synthesis, pack, planted faults
#   make release   full-size runs outside CI: long Verilator runs, four nextpnr seeds, coverage,
#                  netlist smoke test, four-state run, bitstream
#   make model     the Murphi protocol models (outside CI)

BUILD ?= build
PYTHON ?= python3
export BUILD

.PHONY: test lint unit top release model clean-build

include flow/fpga.mk
include flow/release.mk
include model/model.mk

# The longest suites go first, because the runner starts them in this order.
SUITES = \
	top="TOP_JOBS=6 TOP_BUILD_JOBS=12 bash tests/top/run.sh ci" \
	faults="$(PYTHON) mutation/mutate.py run --work $(BUILD)/faults" \
	trace="bash tests/unit/trace/run.sh" \
	synth_pack="bash flow/synth_pack.sh" \
	memhost="bash tests/unit/memhost/run.sh" \
	memengine="bash tests/unit/memengine/run.sh" \
	formal_fifo_reset="bash tests/formal/fifo_reset/run.sh" \
	pcs="bash tests/unit/pcs/run.sh" \
	board="bash tests/unit/board/run.sh" \
	link="bash tests/unit/link/run.sh" \
	tbmodels="bash tests/unit/tbmodels/run.sh" \
	frame="bash tests/unit/frame/run.sh" \
	mem="bash tests/unit/mem/run.sh" \
	pattern="bash tests/unit/pattern/run.sh" \
	signoff="bash tests/unit/signoff/run.sh" \
	lint="$(MAKE) --no-print-directory lint" \
	refmodel="bash tests/unit/refmodel/run.sh" \
	pattern_smoke="bash tests/unit/pattern_smoke/run.sh" \
	constraints="bash tests/unit/constraints/run.sh" \
	flow_settings="$(PYTHON) flow/check_flow.py" \
	docs="$(PYTHON) flow/check_docs.py" \
	host="bash tests/unit/host/run.sh"

test:
	mkdir -p $(BUILD)/logs
	$(PYTHON) tests/run_suites.py $(BUILD)/logs $(SUITES)

# LINT
LINT_SUBSYSTEM = rtl/subsystem/c2c_pkg.sv $(sort $(wildcard rtl/subsystem/*/*.sv)) rtl/subsystem/c2c_subsystem.sv
LINT_BOARD = $(LINT_SUBSYSTEM) $(sort $(wildcard rtl/board/*.sv)) $(sort $(wildcard tb/models/ecp5/*.sv))

lint:
	@mkdir -p $(BUILD)/lint
	@failed=0; \
	if verilator --lint-only -Wall --timescale 1ps/1ps --top-module c2c_subsystem $(LINT_SUBSYSTEM) \
	    > $(BUILD)/lint/subsystem.log 2>&1; then echo "PASS lint c2c_subsystem"; \
	else cat $(BUILD)/lint/subsystem.log; echo "FAIL lint c2c_subsystem"; failed=$$((failed + 1)); fi; \
	if verilator --lint-only -Wall --timescale 1ps/1ps --top-module c2c_board_top $(LINT_BOARD) \
	    > $(BUILD)/lint/board.log 2>&1; then echo "PASS lint c2c_board_top"; \
	else cat $(BUILD)/lint/board.log; echo "FAIL lint c2c_board_top"; failed=$$((failed + 1)); fi; \
	if verilator --lint-only -Wall -DC2C_TAPEOUT --timescale 1ps/1ps --top-module c2c_subsystem $(LINT_SUBSYSTEM) \
	    > $(BUILD)/lint/subsystem_tapeout.log 2>&1; then echo "PASS lint c2c_subsystem with C2C_TAPEOUT"; \
	else cat $(BUILD)/lint/subsystem_tapeout.log; echo "FAIL lint c2c_subsystem with C2C_TAPEOUT"; failed=$$((failed + 1)); fi; \
	echo "$$((3 - failed)) passed, $$failed failed"; test $$failed -eq 0
