# FPGA FLOW
# A stage reruns when the content of its inputs or its command changes. Each stage hashes
# them into a stamp that is rewritten only on a difference, so file dates do not matter.

BUILD        ?= build
PYTHON       ?= python3
FPGA_BUILD   ?= $(BUILD)/fpga
FPGA_TOP     ?= c2c_board_top
FPGA_LPF     ?= constraints/c2c_board.lpf
FPGA_SEED    ?= 1
FPGA_SEEDS   ?= 1 2 3 4
FPGA_SOURCES ?= $(sort $(wildcard rtl/subsystem/*.sv rtl/subsystem/*/*.sv rtl/board/*.sv))

FPGA_NETLIST := $(FPGA_BUILD)/$(FPGA_TOP).json
FPGA_SEED_DIR = $(FPGA_BUILD)/seed$(FPGA_SEED)
ECP5_CELLS   := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
NEXTPNR_DEVICE = --85k --package CABGA756 --speed 8

.PHONY: synth pack-check pnr pnr-seeds bit pin-table lpf-check fpga-force placement-png

# Each run writes its own temporary stamp, so that runs side by side never remove another's.
define fpga_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# SYNTHESIS
SYNTH_CELLS  = flow/ecp5_io_cells.v
SYNTH_SCRIPT = read_slang --empty-blackboxes $(ECP5_CELLS) $(SYNTH_CELLS) $(FPGA_SOURCES) --top $(FPGA_TOP); \
  synth_ecp5 -nowidelut -top $(FPGA_TOP) -json $(FPGA_NETLIST)

synth: $(FPGA_NETLIST)

$(FPGA_BUILD)/synth.hash: fpga-force
	$(call fpga_stamp,$(SYNTH_CELLS) $(FPGA_SOURCES),$(SYNTH_SCRIPT))

$(FPGA_NETLIST): $(FPGA_BUILD)/synth.hash
	yosys -q -l $(FPGA_BUILD)/synth.log -p "$(SYNTH_SCRIPT)"

# PACK CHECK
PACK_ARGS = $(NEXTPNR_DEVICE) --json $(FPGA_NETLIST) --lpf $(FPGA_LPF) --pack-only

pack-check: $(FPGA_BUILD)/pack.log

$(FPGA_BUILD)/pack.hash: $(FPGA_NETLIST) fpga-force
	$(call fpga_stamp,$(FPGA_NETLIST) $(FPGA_LPF),$(PACK_ARGS))

$(FPGA_BUILD)/pack.log: $(FPGA_BUILD)/pack.hash
	nextpnr-ecp5 $(PACK_ARGS) -q --log $@.tmp
	mv $@.tmp $@

# PLACE AND ROUTE
PNR_ARGS = $(NEXTPNR_DEVICE) --json $(FPGA_NETLIST) --lpf $(FPGA_LPF) \
  --placer static --seed $(FPGA_SEED) --threads 2 --pre-place flow/preplace.py \
  --pre-route flow/pre_route.py --post-route flow/post_route.py \
  --write $(FPGA_SEED_DIR)/routed.json --report $(FPGA_SEED_DIR)/timing.json --detailed-timing-report \
  --textcfg $(FPGA_SEED_DIR)/$(FPGA_TOP).config

# A placer that stalls ends as a failed run rather than holding the release. In the release run
# of 176aa02, four seeds beside the other release steps placed in 518 to 673 s and routed in
# 2,871 to 6,477 s, and seed 4 ended three minutes inside the earlier two-hour limit, so the
# limit is two and a half hours.
PNR_TIMEOUT ?= 9000

pnr: $(FPGA_SEED_DIR)/report.txt

$(FPGA_SEED_DIR)/pnr.hash: $(FPGA_NETLIST) fpga-force
	$(call fpga_stamp,$(FPGA_NETLIST) $(FPGA_LPF) flow/preplace.py flow/stage_time.py flow/pre_route.py flow/pad_route.py flow/post_route.py flow/clock_sites.py flow/pad_delays.py,$(PNR_ARGS))

REPORT_ARGS = --sites $(FPGA_SEED_DIR)/pnr.out --timing $(FPGA_SEED_DIR)/timing.json \
  --json $(FPGA_SEED_DIR)/report.json

# The version goes first in the run's output, because the report trusts a log without hold
# violations only from a version whose hold check was seen to work. A run that fails, for
# example on hold, still leaves its report for the seed table. A run that misses a clock also
# leaves its routed timing report, which the crossing check reads, so the outputs of an earlier
# run are removed first and are never taken for this run's.
$(FPGA_SEED_DIR)/pnr.log: $(FPGA_SEED_DIR)/pnr.hash
	rm -f $(FPGA_SEED_DIR)/routed.json $(FPGA_SEED_DIR)/timing.json $(FPGA_SEED_DIR)/$(FPGA_TOP).config
	nextpnr-ecp5 --version > $(FPGA_SEED_DIR)/pnr.out 2>&1
	timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(PNR_ARGS) -q --log $@.tmp >> $(FPGA_SEED_DIR)/pnr.out; \
	  status=$$?; cat $(FPGA_SEED_DIR)/pnr.out; \
	  if [ $$status -ne 0 ]; then $(PYTHON) flow/report.py $@.tmp $(REPORT_ARGS); fi; exit $$status
	mv $@.tmp $@

$(FPGA_SEED_DIR)/report.txt: $(FPGA_SEED_DIR)/pnr.log flow/report.py
	$(PYTHON) flow/report.py $< $(REPORT_ARGS) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# The committed seed must close, and at least one of the others
pnr-seeds:
	@failed=""; for seed in $(FPGA_SEEDS); do \
	  $(MAKE) --no-print-directory pnr FPGA_SEED=$$seed > $(FPGA_BUILD)/seed$$seed.out 2>&1 \
	    && echo "seed $$seed: PASS" || { echo "seed $$seed: FAIL"; failed="$$failed $$seed"; }; \
	done; \
	case " $$failed " in *" $(FPGA_SEED) "*) exit 1;; esac; \
	test $$(echo $$failed | wc -w) -lt $$(( $(words $(FPGA_SEEDS)) - 1 ))

# BITSTREAM
# The routed configuration is packed without placing or routing again, as routed or with the
# lane delays of a calibration list written into its DEL_VALUE words. The image is unpacked
# and every lane delay is read back before the image is kept. Without a list the routed value,
# 40 taps (the default of RX_DELAY_TAPS), is read back on every input.
CALIBRATION  ?=
FPGA_IMAGE    = $(FPGA_BUILD)/$(FPGA_TOP)$(if $(CALIBRATION),_$(basename $(notdir $(CALIBRATION))))
ROUTED_TAPS   = $(FPGA_BUILD)/routed_taps.txt
BIT_ROUTED    = $(FPGA_SEED_DIR)/routed.json
BIT_PATCH     = $(PYTHON) flow/calibration.py patch $(CALIBRATION) $(BIT_ROUTED) \
  $(FPGA_SEED_DIR)/$(FPGA_TOP).config $(FPGA_IMAGE).config
BIT_PACK      = ecppack --compress --input $(if $(CALIBRATION),$(FPGA_IMAGE).config,$(FPGA_SEED_DIR)/$(FPGA_TOP).config) \
  --bit $(FPGA_IMAGE).bit.tmp
BIT_UNPACK    = ecpunpack --input $(FPGA_IMAGE).bit.tmp --textcfg $(FPGA_IMAGE).readback.config
BIT_READBACK  = $(PYTHON) flow/calibration.py readback $(or $(CALIBRATION),$(ROUTED_TAPS)) $(BIT_ROUTED) \
  $(FPGA_IMAGE).readback.config

bit: $(FPGA_IMAGE).bit

$(FPGA_IMAGE).hash: fpga-force
	$(call fpga_stamp,$(CALIBRATION) flow/calibration.py,$(if $(CALIBRATION),$(BIT_PATCH)) $(BIT_PACK) $(BIT_UNPACK) $(BIT_READBACK))

$(FPGA_IMAGE).bit: $(FPGA_SEED_DIR)/report.txt $(FPGA_IMAGE).hash
	rm -f $@ $(FPGA_IMAGE).readback.config
ifeq ($(CALIBRATION),)
	{ echo "board routed"; for lane in 0 1 2 3 4 5 6 7; do echo "lane $$lane 40"; done; } > $(ROUTED_TAPS)
else
	$(BIT_PATCH)
endif
	$(BIT_PACK)
	$(BIT_UNPACK)
	$(BIT_READBACK)
	mv $(FPGA_IMAGE).bit.tmp $@

# PINS
lpf-check:
	@mkdir -p $(FPGA_BUILD)
	$(PYTHON) flow/pins/gen_lpf.py $(FPGA_BUILD)/c2c_board.lpf
	cmp $(FPGA_BUILD)/c2c_board.lpf $(FPGA_LPF)

pin-table: $(FPGA_BUILD)/pin_table.rst

$(FPGA_BUILD)/pin_table.rst: $(FPGA_LPF) flow/pins/pin_table.py
	@mkdir -p $(@D)
	$(PYTHON) flow/pins/pin_table.py $(FPGA_LPF) $@

fpga-force:

# PLACEMENT PICTURE for the run record
placement-png: $(FPGA_SEED_DIR)/placement.png

$(FPGA_SEED_DIR)/placement.png: flow/placement_png.py
	test -s $(FPGA_SEED_DIR)/routed.json
	$(PYTHON) flow/placement_png.py $(FPGA_SEED_DIR)/routed.json $@ --wires $(FPGA_SEED_DIR)/wires.png
