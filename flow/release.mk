# RELEASE RUNS
# Each step writes one result line to $(RELEASE_DIR)/results.txt and its full output beside it.
# The target goes through every step and fails if any of them failed.

RELEASE_DIR    ?= $(BUILD)/signoff
RELEASE_SEEDS  ?= $(FPGA_SEED) 2 3 4
RELEASE_JOBS   ?= 4
COVERAGE_JOBS  ?= 4
RELEASE_STEPS  ?= seeds constraints pin-table rate rate-matrix host crossings pad-delays coverage netlist-smoke xprop bitstream
SMOKE_TEST     ?= top_bringup_perm
# A test with plusargs is given as name+plusarg=value. The calibrated power-up test needs board
# B built with its calibration list, so it runs on a second build.
COVERAGE_CALIBRATED ?= top_calibrated_powerup
COVERAGE_CALIBRATION_LIST ?= tests/cases/calibration/board_b_eye.txt
COVERAGE_EXTRA ?= top_eye_scan+delayf_step_ps=20 top_mem_engine+timeout_us=60000 \
  $(addsuffix +loop,loop_bringup loop_dma_4k loop_control loop_cable_pull loop_pattern loop_eye_scan_short)
# The late start needs board B built with the 20 ps list that moves a lane off tap 40.
COVERAGE_LATE ?= $(addprefix top_peer_late_start+delayf_step_ps=20,+osc_delay_b_us=200+host_clk_after_fclk_b_us=0 \
  +osc_delay_b_us=200+host_clk_after_fclk_b_us=60 +osc_delay_b_us=200+host_clk_after_link_b \
  +osc_delay_a_us=200+host_clk_after_fclk_a_us=0)
COVERAGE_LATE_LIST ?= tests/cases/calibration/board_b_eye_20ps.txt
COVERAGE_TESTS ?= $(filter-out top_rate_write top_rate_read top_rate_mixed top_rate_1k top_mem_engine top_peer_late_start $(COVERAGE_CALIBRATED),$(shell sed -n 's/.*name == "\(top_[a-z0-9_]*\)".*/\1/p' tests/top/top_tests.svh)) $(COVERAGE_EXTRA)

RELEASE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
YOSYS_SHARE := $(shell yosys-config --datdir 2>/dev/null)
ECP5_SIM     = $(YOSYS_SHARE)/ecp5
TB_FLAGS   = --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module tb_top \
  +incdir+tests/top

.PHONY: release crossings-doc rate_matrix $(addprefix release-,$(RELEASE_STEPS))

# Synthesis runs first, because several steps read its netlist. The steps that read only
# the netlist or the sources then run side by side, and the crossing check and the bitstream
# follow the seeds they read. The seeds are the longest step and each router is single-threaded,
# so they keep the normal priority and every other step runs beside them at a lower one. A
# simulation then takes only the cores that the seeds leave idle. Each result line ends with
# the step's own time.
RELEASE_LATE = $(filter crossings pad-delays bitstream,$(RELEASE_STEPS))
RELEASE_EARLY = $(filter-out $(RELEASE_LATE),$(RELEASE_STEPS))
RELEASE_FIRST = seeds
RELEASE_NICE ?= 10

release:
	@mkdir -p $(RELEASE_DIR)
	@rm -f $(RELEASE_DIR)/results.txt $(RELEASE_DIR)/*.result
	@echo "release started at $$(date +%s)" > $(RELEASE_DIR)/times.txt
	@$(RELEASE_MAKE) synth > $(RELEASE_DIR)/synth.log 2>&1 \
	  || echo "FAIL synth: see $(RELEASE_DIR)/synth.log" | tee -a $(RELEASE_DIR)/results.txt
	@for step in $(filter $(RELEASE_FIRST),$(RELEASE_EARLY)) $(filter-out $(RELEASE_FIRST),$(RELEASE_EARLY)); do \
	  case " $(RELEASE_FIRST) " in *" $$step "*) nice=0;; *) nice=$(RELEASE_NICE);; esac; \
	  ( start=$$(date +%s); \
	    if nice -n $$nice $(RELEASE_MAKE) release-$$step > $(RELEASE_DIR)/$$step.log 2>&1; \
	      then result=PASS; else result=FAIL; fi; \
	    echo "$$result $$step: $$(grep -E '^(PASS|FAIL)' $(RELEASE_DIR)/$$step.log | tail -1) [$$(( $$(date +%s) - start )) s]" \
	      > $(RELEASE_DIR)/$$step.result ) & \
	done; wait
	@for step in $(RELEASE_LATE); do \
	  start=$$(date +%s); \
	  if $(RELEASE_MAKE) release-$$step > $(RELEASE_DIR)/$$step.log 2>&1; \
	    then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$step: $$(grep -E '^(PASS|FAIL)' $(RELEASE_DIR)/$$step.log | tail -1) [$$(( $$(date +%s) - start )) s]" \
	    > $(RELEASE_DIR)/$$step.result; \
	done
	@for step in $(RELEASE_STEPS); do \
	  cat $(RELEASE_DIR)/$$step.result 2>/dev/null || echo "FAIL $$step: no result"; \
	done | tee -a $(RELEASE_DIR)/results.txt
	@echo "release took $$(( $$(date +%s) - $$(cut -d' ' -f4 $(RELEASE_DIR)/times.txt) )) s" \
	  | tee -a $(RELEASE_DIR)/results.txt
	@echo "release results in $(RELEASE_DIR)/results.txt"
	@! grep -q '^FAIL' $(RELEASE_DIR)/results.txt

# PINS
release-constraints:
	$(PYTHON) flow/check_constraints.py $(FPGA_LPF)

release-pin-table:
	$(PYTHON) flow/check_pin_table.py doc/interface.rst $(FPGA_LPF)

# FULL-LENGTH RATE RUNS
# One build serves the six runs, which go side by side because each simulator is single-threaded.
# Old logs are removed first, so a run that fails to start is never judged by an earlier one.
RATE_TESTS     ?= top_rate_write top_rate_read top_both_read top_rate_mixed loop_rate_write+loop loop_rate_read+loop
RATE_ARGS      ?= +megabytes=2
RATE_MIN_BYTES ?= 2097152
RATE_BUILD      = $(abspath $(RELEASE_DIR)/rate)
RATE_RUNS       = $(subst =,_,$(subst +,_,$(RATE_TESTS)))

release-rate:
	mkdir -p $(RATE_BUILD)
	rm -rf $(addprefix $(RATE_BUILD)/,$(RATE_RUNS))
	BUILD=$(RATE_BUILD) bash tests/top/run.sh build
	for test in $(RATE_TESTS); do \
	  BUILD=$(RATE_BUILD) SKIP_BUILD=1 PLUSARGS="$(RATE_ARGS)" bash tests/top/run.sh $$test \
	    > $(RATE_BUILD)/$$test.out 2>&1 & \
	done; wait
	cat $(foreach test,$(RATE_TESTS),$(RATE_BUILD)/$(test).out)
	$(PYTHON) flow/rate_summary.py --min-bytes $(RATE_MIN_BYTES) \
	  $(foreach run,$(RATE_RUNS),$(RATE_BUILD)/$(run)/sim.log)

# RATE MATRIX
# Writes, reads, both sides reading, mixed traffic and the looped board, 512 KB a direction, each
# over start offsets, skews, lane orders and seeds as flow/rate_matrix.py lays them out, and
# then the first write cell again with a planted response delay, which must fail with its pool
# figure up. Every factor is a plusarg, so one build serves every run. Each run is judged on
# its window, its pool lines and its compare, and the step ends with the table and the count.
RATE_MATRIX_BUILD ?= $(abspath $(RELEASE_DIR)/matrix)
RATE_MATRIX_JOBS  ?= 6

rate_matrix:
	mkdir -p $(RATE_MATRIX_BUILD)
	BUILD=$(RATE_MATRIX_BUILD) bash tests/top/run.sh build
	$(PYTHON) flow/rate_matrix.py run --build $(RATE_MATRIX_BUILD) --jobs $(RATE_MATRIX_JOBS)

release-rate-matrix: rate_matrix

# HOST PROGRAM RUNS
# The full eye scan and the 2 MB rate run, each driven by the host program through the
# simulation's sockets, from one build. The scan's calibration list is kept for the bitstream.
HOST_TESTS   ?= host_eye_scan+eye_spread+eye_full host_rate+host_rate_kb=2048
HOST_BUILD    = $(abspath $(RELEASE_DIR)/host)
HOST_EYE_LIST = $(HOST_BUILD)/board_b_host_eye.txt
# The full scan and the 2 MB run each take 35 to 40 minutes of one simulator beside the seeds
HOST_TIME_LIMIT ?= 7200

release-host:
	mkdir -p $(HOST_BUILD)
	rm -f $(HOST_EYE_LIST) $(foreach test,$(HOST_TESTS),$(HOST_BUILD)/$(test).out)
	BUILD=$(HOST_BUILD) bash tests/top/run.sh build
	for test in $(HOST_TESTS); do \
	  BUILD=$(HOST_BUILD) SKIP_BUILD=1 HOST_TIME_LIMIT=$(HOST_TIME_LIMIT) C2C_EYE_LIST=$(HOST_EYE_LIST) \
	    bash tests/top/run.sh $$test \
	    > $(HOST_BUILD)/$$test.out 2>&1 & \
	done; wait
	@failed=; for test in $(HOST_TESTS); do \
	  cat $(HOST_BUILD)/$$test.out; \
	  grep -q "^1 passed, 0 failed" $(HOST_BUILD)/$$test.out || failed="$$failed $$test"; \
	done; \
	test -s $(HOST_EYE_LIST) || failed="$$failed (no calibration list)"; \
	if [ -n "$$failed" ]; then echo "FAIL host:$$failed"; exit 1; fi; \
	echo "PASS host: $(words $(HOST_TESTS)) runs passed, list $$($(PYTHON) flow/calibration.py check $(HOST_EYE_LIST) | sed 's/^PASS calibration [^:]*: //')"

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
# The table is checked against the committed one, and every seed's crossings are bounded in its
# routed delays, those of a seed that missed a clock included. A seed without a timing report,
# or routed from another netlist, fails the step.
CROSSINGS_TABLE ?= doc/crossings.rst

release-crossings: synth
	@mkdir -p $(RELEASE_DIR)
	$(PYTHON) flow/crossings.py $(FPGA_NETLIST) --top $(FPGA_TOP) --lpf $(FPGA_LPF) --listed $(CROSSINGS_TABLE) \
	  --write $(RELEASE_DIR)/crossings.rst $(foreach seed,$(RELEASE_SEEDS),--seed $(seed)=$(FPGA_BUILD)/seed$(seed))

# SDRAM PAD DELAYS
# Every seed's routed delay from each DQ and DQM output and tristate register to its pad, and the
# routing of the DQ capture hop, as the post-route script of each run printed them
release-pad-delays: synth
	$(PYTHON) flow/check_pad_delays.py --netlist $(FPGA_NETLIST) \
	  $(foreach seed,$(RELEASE_SEEDS),$(seed)=$(FPGA_BUILD)/seed$(seed))

crossings-doc: synth
	$(PYTHON) flow/crossings.py $(FPGA_NETLIST) --lpf $(FPGA_LPF) --write doc/crossings.rst

# COVERAGE
release-coverage:
	rm -rf $(RELEASE_DIR)/coverage
	mkdir -p $(RELEASE_DIR)/coverage
	verilator $(TB_FLAGS) --coverage-line -Mdir $(RELEASE_DIR)/coverage/obj -o sim \
	  $$($(PYTHON) flow/tb_sources.py) > $(RELEASE_DIR)/coverage/build.log 2>&1
	taps=$$($(PYTHON) flow/calibration.py verilog $(COVERAGE_CALIBRATION_LIST)) && \
	verilator $(TB_FLAGS) --coverage-line +define+TB_RX_DELAY_TAPS_B="$$taps" -Mdir $(RELEASE_DIR)/coverage/calibrated \
	  -o sim $$($(PYTHON) flow/tb_sources.py) > $(RELEASE_DIR)/coverage/build_calibrated.log 2>&1
	taps=$$($(PYTHON) flow/calibration.py verilog $(COVERAGE_LATE_LIST)) && \
	verilator $(TB_FLAGS) --coverage-line +define+TB_RX_DELAY_TAPS_B="$$taps" -Mdir $(RELEASE_DIR)/coverage/late \
	  -o sim $$($(PYTHON) flow/tb_sources.py) > $(RELEASE_DIR)/coverage/build_late.log 2>&1
	@rm -f $(RELEASE_DIR)/coverage/failed.txt
	@{ for spec in $(COVERAGE_TESTS); do echo "obj $$spec"; done; \
	   for spec in $(COVERAGE_CALIBRATED); do echo "calibrated $$spec"; done; \
	   for spec in $(COVERAGE_LATE); do echo "late $$spec"; done; } | \
	  xargs -P $(COVERAGE_JOBS) -L 1 sh -c ' \
	  name=$${1%%+*}; args=$$(echo "$${1#$$name}" | sed "s/+/ +/g"); run=$$(echo "$$1" | tr "+=" "__"); \
	  mkdir -p $(RELEASE_DIR)/coverage/$$run; \
	  start=$$(date +%s); \
	  $(RELEASE_DIR)/coverage/$$0/sim +test=$$name +out_dir=$(RELEASE_DIR)/coverage/$$run $$args \
	    +verilator+coverage+file+$(RELEASE_DIR)/coverage/$$run.dat > $(RELEASE_DIR)/coverage/$$run/sim.log 2>&1; \
	  took=$$(( $$(date +%s) - start )); \
	  if grep -q "^TEST $$name PASSED" $(RELEASE_DIR)/coverage/$$run/sim.log; \
	    then echo "PASS $$1 ($$took s)"; else echo "FAIL $$1 ($$took s)"; echo $$1 >> $(RELEASE_DIR)/coverage/failed.txt; fi'
	verilator_coverage --write-info $(RELEASE_DIR)/coverage/coverage.info $(RELEASE_DIR)/coverage/*.dat
	$(PYTHON) flow/coverage.py $(RELEASE_DIR)/coverage/coverage.info --under rtl/ --target 90
	@! test -f $(RELEASE_DIR)/coverage/failed.txt || \
	  { echo "FAIL coverage runs: $$(cat $(RELEASE_DIR)/coverage/failed.txt | xargs) failed"; exit 1; }

# NETLIST SMOKE TEST
# The netlist of `make synth` replaces the RTL of both boards under the top testbench, which
# then reads them only at their pins. Yosys ships the models of the logic, flip-flop, carry and
# distributed-RAM cells and of the tristate buffers, and they are read where it installed them.
# Its block RAM model in cells_sim.v is an empty box, so the two files that cells_sim.v includes
# are read in its place, without the vendor flip-flop and buffer wrappers (NO_INCLUDES), and the
# project's own DP16KD model stands in for the block RAM. The I/O and clock primitives are the
# project's own models, and each SDRAM DQ pad buffer is mapped back to a tristate cell, because
# the shipped pad model compares T against z, which Verilator refuses at the pins. One build serves two runs side by side: the smoke test, one bring-up over
# the reversed cable with random skews, and a pattern session from A to B whose pattern RAMs are
# all loaded through the host, because the netlist has no RAM arrays to load by backdoor.
# The board package stays beside the netlist, because the testbench takes the memory engine's
# pattern word from it.
NETLIST_DIR     = $(RELEASE_DIR)/netlist
NETLIST_MODELS  = tb/models/ecp5_netlist/DP16KD.sv $(ECP5_SIM)/common_sim.vh $(ECP5_SIM)/ccu2c_sim.vh \
  $(YOSYS_SHARE)/simcells.v
NETLIST_PAD_MAP = tb/models/ecp5_netlist/TRELLIS_IO_map.v
NETLIST_BUILD_JOBS    ?= 4
NETLIST_BUILD_TIMEOUT ?= 5400
NETLIST_RUN_TIMEOUT   ?= 14400
SMOKE_ARGS ?= +first_config=1 +configs=2
PATTERN_TEST ?= top_pattern_pins
PATTERN_ARGS ?=
PATTERN_PERIODS ?= 8

release-netlist-smoke: synth
	rm -rf $(NETLIST_DIR)
	mkdir -p $(NETLIST_DIR)/$(SMOKE_TEST) $(NETLIST_DIR)/$(PATTERN_TEST)
	@for model in $(NETLIST_MODELS); do \
	  test -f $$model || { echo "FAIL netlist smoke: no cell model $$model"; exit 1; }; \
	done
	yosys -q -p "read_json $(FPGA_NETLIST); hierarchy -top $(FPGA_TOP); \
	  techmap -map $(NETLIST_PAD_MAP) c:* t:TRELLIS_IO %i; opt_clean; \
	  write_verilog -noattr $(NETLIST_DIR)/$(FPGA_TOP).v"
	@echo "netlist $(NETLIST_DIR)/$(FPGA_TOP).v: $$(wc -l < $(NETLIST_DIR)/$(FPGA_TOP).v) lines"
	@sources=$$($(PYTHON) flow/tb_sources.py --without rtl/ --keep rtl/board/c2c_board_pkg.sv) || { echo "FAIL netlist smoke: no testbench file list"; exit 1; }; \
	start=$$(date +%s); \
	timeout $(NETLIST_BUILD_TIMEOUT) verilator $(TB_FLAGS) --build-jobs $(NETLIST_BUILD_JOBS) --output-groups 0 \
	  +define+GATE_NETLIST +define+TB_NO_PROBES +define+NO_INCLUDES -Mdir $(NETLIST_DIR)/obj -o sim \
	  $(NETLIST_MODELS) $(NETLIST_DIR)/$(FPGA_TOP).v $$sources > $(NETLIST_DIR)/build.log 2>&1; \
	status=$$?; \
	test $$status -ne 124 || { echo "FAIL netlist smoke: the build timed out after $(NETLIST_BUILD_TIMEOUT) s"; exit 1; }; \
	if [ $$status -ne 0 ]; then \
	  grep -m 20 '%Error' $(NETLIST_DIR)/build.log; \
	  echo "FAIL netlist smoke: the testbench does not build on the netlist (status $$status)"; exit 1; \
	fi; \
	if grep -q MODDUP $(NETLIST_DIR)/build.log; then \
	  grep MODDUP $(NETLIST_DIR)/build.log; echo "FAIL netlist smoke: a cell has two models"; exit 1; \
	fi; \
	echo "built on the netlist in $$(( $$(date +%s) - start )) s"
	@for test in $(SMOKE_TEST) $(PATTERN_TEST); do \
	  if [ $$test = $(SMOKE_TEST) ]; then args="$(SMOKE_ARGS)"; else args="$(PATTERN_ARGS)"; fi; \
	  ( start=$$(date +%s); \
	    timeout $(NETLIST_RUN_TIMEOUT) $(NETLIST_DIR)/obj/sim +test=$$test +out_dir=$(NETLIST_DIR)/$$test $$args \
	      > $(NETLIST_DIR)/$$test/sim.log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - start ))" > $(NETLIST_DIR)/$$test/status ) & \
	done; wait
	@failed=0; captures=0; \
	for test in $(SMOKE_TEST) $(PATTERN_TEST); do \
	  if [ $$test = $(SMOKE_TEST) ]; then args="$(SMOKE_ARGS)"; else args="$(PATTERN_ARGS)"; fi; \
	  read status took < $(NETLIST_DIR)/$$test/status || { status=none; took=none; }; \
	  echo "$$test $$args ran on the netlist in $$took s, status $$status"; \
	  grep -E '^(FAIL|ERROR|link not up|setting|TEST|pattern RAMs|AtoB checker|AtoB:)' $(NETLIST_DIR)/$$test/sim.log | head -20; \
	  if [ "$$status" = 124 ]; then \
	    echo "FAIL netlist smoke: $$test timed out after $(NETLIST_RUN_TIMEOUT) s"; failed=1; continue; \
	  fi; \
	  if ! grep -q "^TEST $$test PASSED" $(NETLIST_DIR)/$$test/sim.log; then \
	    echo "FAIL netlist smoke: $$test did not pass on the netlist, see $(NETLIST_DIR)/$$test/sim.log"; failed=1; \
	  fi; \
	  found=0; \
	  for capture in $(NETLIST_DIR)/$$test/*.capture; do \
	    test -f "$$capture" || continue; \
	    found=$$((found + 1)); \
	    if $(PYTHON) refmodel/c2c_ref.py run "$$capture" "$${capture%.capture}.expect" \
	        -o "$${capture%.capture}.frames" > "$${capture%.capture}.check" 2>&1; then \
	      captures=$$((captures + 1)); \
	    else \
	      echo "FAIL netlist smoke: reference model check of $$test/$$(basename $$capture)"; \
	      head -5 "$${capture%.capture}.check"; failed=1; \
	    fi; \
	  done; \
	  test $$found -gt 0 || { echo "FAIL netlist smoke: $$test wrote no wire capture"; failed=1; }; \
	done; \
	clean=$$(awk -v min=$(PATTERN_PERIODS) '/^AtoB checker of lane [0-7]: / { \
	    delete value; for (i = 6; i <= NF; i++) { split($$i, field, "="); value[field[1]] = field[2] } \
	    if (value["periods"] >= min && value["misrouted"] == "0" && value["differ"] == "0" && \
	        value["missing"] == "0" && value["first"] == "none" && value["bytes"] == 504 * value["periods"]) \
	      lanes[$$5] = 1 } \
	  END { n = 0; for (lane in lanes) n++; print n }' $(NETLIST_DIR)/$(PATTERN_TEST)/sim.log); \
	if [ "$$clean" != 8 ]; then \
	  echo "FAIL netlist smoke: $$clean of 8 checkers of B compared $(PATTERN_PERIODS) or more whole periods exactly"; failed=1; \
	fi; \
	test $$failed -eq 0 || exit 1; \
	echo "$$captures wire captures agree with the reference model"; \
	echo "PASS netlist smoke: $(SMOKE_TEST) $(SMOKE_ARGS) and $(PATTERN_TEST) (8 of 8 lanes of B exact over $(PATTERN_PERIODS) or more periods) on the synthesized netlist of both boards, $$captures wire captures agree with the reference model"

# FOUR-STATE RUN
# One image, its lanes looped through a reversing cable, runs in Icarus from power-up through
# every reset it has, and its control outputs are watched for x and z on their own clocks.
# The full run goes once with the receive clock starting 50 us after the core reset and once
# with it running from power-up, side by side, and each must bring the link up without help.
# Each planted unknown must fail a short run and name its output group before the full runs
# count, so the watch is seen to work every time. Once the link is up, each full run holds a
# pattern session on the loop, and its result line must show every checker clean.
XPROP_DIR     = $(RELEASE_DIR)/xprop
XPROP_SOURCES = rtl/subsystem/c2c_pkg.sv $(sort $(wildcard rtl/subsystem/*/*.sv)) rtl/subsystem/c2c_subsystem.sv \
  $(sort $(wildcard rtl/board/*.sv)) $(sort $(wildcard tb/models/ecp5/*.sv)) tb/sdram_model.sv tb/usb_fifo_model.sv \
  tb/xprop/xprop_watch.sv tb/xprop/tb_xprop.sv
XPROP_PLANTS ?= sdram_cke:sdram_control usb_siwu_n:usb_strobes lane_tx:lane_tx_left
XPROP_RX_CLOCKS ?= late early
XPROP_TIMEOUT ?= 900
XPROP_PATTERN_PERIODS ?= 4

release-xprop:
	rm -rf $(XPROP_DIR)
	mkdir -p $(XPROP_DIR)
	@iverilog -g2012 -s tb_xprop -o $(XPROP_DIR)/tb.vvp $(XPROP_SOURCES) > $(XPROP_DIR)/build.log 2>&1 \
	  || { grep -v sorry $(XPROP_DIR)/build.log | head -20; echo "FAIL xprop: the bench does not build"; exit 1; }
	@caught=0; planted=0; \
	for plant in $(XPROP_PLANTS); do \
	  name=$${plant%%:*}; group=$${plant##*:}; planted=$$((planted + 1)); \
	  timeout 300 vvp -n $(XPROP_DIR)/tb.vvp +short +plant=$$name > $(XPROP_DIR)/plant_$$name.log 2>&1; \
	  if grep -q "^XPROP FAILED" $(XPROP_DIR)/plant_$$name.log && grep -q "^UNKNOWN $$group " $(XPROP_DIR)/plant_$$name.log; \
	    then echo "PASS xprop self-test: unknown planted on $$name caught in $$group"; caught=$$((caught + 1)); \
	    else echo "FAIL xprop self-test: unknown planted on $$name not caught in $$group"; fi; \
	done; \
	start=$$(date +%s); \
	for clock in $(XPROP_RX_CLOCKS); do \
	  ( timeout $(XPROP_TIMEOUT) vvp -n $(XPROP_DIR)/tb.vvp +rx_clock=$$clock +pattern_periods=$(XPROP_PATTERN_PERIODS) \
	      > $(XPROP_DIR)/sim_$$clock.log 2>&1; \
	    echo $$? > $(XPROP_DIR)/status_$$clock ) & \
	done; wait; \
	echo "full runs took $$(( $$(date +%s) - start )) s"; \
	runs=0; good=0; sessions=0; periods=; \
	for clock in $(XPROP_RX_CLOCKS); do \
	  runs=$$((runs + 1)); status=$$(cat $(XPROP_DIR)/status_$$clock 2>/dev/null || echo none); \
	  echo "receive clock $$clock:"; \
	  grep -E '^(FAIL|UNKNOWN|link|receive clock|loop DMA|domain reset|run of|DQ output|pattern|[a-z_]+ +[0-9]+ reset releases)' \
	    $(XPROP_DIR)/sim_$$clock.log | sed 's/^/  /'; \
	  if [ "$$status" = 124 ]; then echo "FAIL xprop: the $$clock run timed out after $(XPROP_TIMEOUT) s"; \
	  elif [ "$$status" = 127 ]; then echo "FAIL xprop: vvp not found"; \
	  elif grep -q "^XPROP PASSED" $(XPROP_DIR)/sim_$$clock.log; then good=$$((good + 1)); \
	  else echo "FAIL xprop: the $$clock run failed (status $$status), see $(XPROP_DIR)/sim_$$clock.log"; fi; \
	  session=$$(grep '^pattern session: ' $(XPROP_DIR)/sim_$$clock.log | tail -1); \
	  if [ -z "$$session" ]; then echo "FAIL xprop: the $$clock run printed no pattern session line"; \
	  elif echo "$$session" | awk -v min=$(XPROP_PATTERN_PERIODS) '{ \
	      for (i = 3; i <= NF; i++) { split($$i, field, "="); value[field[1]] = field[2] } \
	      n = split("lanes periods_min periods_max bytes differ missing misrouted unknown", keys, " "); \
	      for (k = 1; k <= n; k++) if (!(keys[k] in value) || value[keys[k]] !~ /^[0-9]+$$/) exit 1; \
	      exit !(value["lanes"] == 8 && value["periods_min"] == value["periods_max"] && value["periods_min"] >= min && \
	             value["bytes"] == 8 * 504 * value["periods_min"] && value["differ"] == 0 && value["missing"] == 0 && \
	             value["misrouted"] == 0 && value["unknown"] == 0) }'; then \
	    sessions=$$((sessions + 1)); periods="$$periods $$(echo "$$session" | sed -n 's/.*periods_min=\([0-9]*\).*/\1/p')"; \
	  else echo "FAIL xprop: the pattern session of the $$clock run is not clean: $$session"; fi; \
	done; \
	if [ $$runs -gt 0 ] && [ $$good -eq $$runs ] && [ $$sessions -eq $$runs ] && [ $$planted -gt 0 ] && [ $$caught -eq $$planted ]; \
	  then echo "PASS xprop: link up from power-up in $$runs runs (receive clock $(XPROP_RX_CLOCKS)), pattern session on the loop exact on 8 lanes in each ($$(echo $$periods | tr ' ' '/') periods), no unknown control output after any reset, $$caught of $$planted planted unknowns caught"; \
	  else echo "FAIL xprop: $$good of $$runs full runs passed, $$sessions of $$runs pattern sessions clean, $$caught of $$planted planted unknowns caught"; exit 1; fi

# BITSTREAM
# One image a board from the committed seed's routing, each with its own calibration list. The
# seed must have passed, and its routing is used as it stands, so nothing is placed again.
RELEASE_BOARDS  ?= board_a board_b
CALIBRATION_DIR ?= constraints/calibration

release-bitstream: synth
	@mkdir -p $(RELEASE_DIR)
	@test -f $(FPGA_SEED_DIR)/report.txt || { echo "FAIL bitstream: seed $(FPGA_SEED) has no passing report"; exit 1; }
	@# the image packed with the host program's eye scan list reads back its taps
	@test -s $(HOST_EYE_LIST) || { echo "FAIL bitstream: no list from the host program's eye scan"; exit 1; }
	@$(RELEASE_MAKE) bit CALIBRATION=$(HOST_EYE_LIST) -o $(FPGA_NETLIST) -o $(FPGA_BUILD)/synth.hash \
	  -o $(FPGA_SEED_DIR)/report.txt > $(RELEASE_DIR)/bitstream_host_eye.log 2>&1 \
	  || { echo "FAIL bitstream: the host program's list not packed, see $(RELEASE_DIR)/bitstream_host_eye.log"; exit 1; }
	@grep -E '^PASS calibration readback' $(RELEASE_DIR)/bitstream_host_eye.log \
	  || { echo "FAIL bitstream: no readback of the host program's list"; exit 1; }
	@for board in $(RELEASE_BOARDS); do \
	  $(RELEASE_MAKE) bit CALIBRATION=$(CALIBRATION_DIR)/$$board.txt -o $(FPGA_NETLIST) -o $(FPGA_BUILD)/synth.hash \
	    -o $(FPGA_SEED_DIR)/report.txt > $(RELEASE_DIR)/bitstream_$$board.log 2>&1; \
	  status=$$?; grep -E '^(lane|PASS|FAIL)' $(RELEASE_DIR)/bitstream_$$board.log | sed "s/^/$$board: /"; \
	  test $$status -eq 0 || { echo "FAIL bitstream: $$board not packed, see $(RELEASE_DIR)/bitstream_$$board.log"; exit 1; }; \
	done
	@first=$(FPGA_BUILD)/$(FPGA_TOP)_$(firstword $(RELEASE_BOARDS)); summary=; differ=; \
	for board in $(RELEASE_BOARDS); do \
	  image=$(FPGA_BUILD)/$(FPGA_TOP)_$$board; \
	  test -s $$image.bit || { echo "FAIL bitstream: no image $$image.bit"; exit 1; }; \
	  name=$$(sed -n 's/^PASS calibration readback: board \([a-z0-9_]*\),.*/\1/p' $(RELEASE_DIR)/bitstream_$$board.log); \
	  summary="$$summary$$board $$(stat -c %s $$image.bit) bytes from $(CALIBRATION_DIR)/$$board.txt (board $$name), "; \
	  if [ $$image != $$first ]; then \
	    $(PYTHON) flow/calibration.py compare $(FPGA_SEED_DIR)/routed.json $$first.readback.config $$image.readback.config \
	      > $(RELEASE_DIR)/bitstream_compare_$$board.log; status=$$?; cat $(RELEASE_DIR)/bitstream_compare_$$board.log; \
	    test $$status -eq 0 || { echo "FAIL bitstream: the images of $(firstword $(RELEASE_BOARDS)) and $$board differ outside the lane delays"; exit 1; }; \
	    differ="$$differ$$(sed -n 's/.*alone, on \([0-9]* of [0-9]*\) inputs.*/\1/p' $(RELEASE_DIR)/bitstream_compare_$$board.log) "; \
	  fi; \
	done; \
	echo "PASS bitstream: $${summary}DEL_VALUE read back on 8 inputs of each$${differ:+, the images differ in the lane DEL_VALUE words alone ($${differ% } inputs differ)}, and the host program's list read back"
