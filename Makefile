SHELL  := /bin/bash
PYTHON ?= python3
TOP    := dve_top
BUILD  ?= build/top
UNIT   ?= interp

RTL_FILES := rtl/dve_pkg.sv $(sort $(filter-out rtl/dve_pkg.sv,$(wildcard rtl/*.sv rtl/*/*.sv)))
MODELS    := $(sort $(wildcard tb/ecp5/*.v))
ECP5_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
TOOLS_VERSION = $(shell yosys -V; nextpnr-ecp5 --version 2>&1; ecppack --help 2>&1 | head -1)

SEED  := $(shell cat flow/seed)
SEEDS := $(SEED) $(shell cat flow/seeds)

export TOP ECP5_CELLS RTL_FILES

.PHONY: all ci ci-checks ci-pack model-test model mutants lint pins pins-test tools-test synth units pnr pack report full ooc pnr-seeds clean FORCE
all: lint pins synth

-include $(wildcard tb/*.mk model/*.mk)

# continuous integration packs the whole design onto the device with nextpnr
# (I/O, clocking and resource fit); place, route, timing and the bitstream
# are the full-size targets, which take over an hour
ci:
	$(MAKE) -j2 ci-checks ci-pack

# the checks run one after another, because the testbench targets depend on
# each other's results
ci-checks:
	$(MAKE) -j1 lint pins-test pins tools-test model-test $(CI_EXTRA) mutants

model-test:
	$(MAKE) -C model/tests run

model:
	$(MAKE) -C formal model

# planted faults, each in its own copy of the tree; a fault is caught at the
# first failing test, so the others are stopped
mutants:
	$(PYTHON) tools/mutate.py run --work $(abspath $(BUILD))/mutants \
	  --rtl-checks "make -s lint && make -s TB_JOBS=5 TB_RUN_OPTIONS=--stop-on-failure tb-test" --constraint-checks "make -s pins"

ci-pack: synth
	@mkdir -p $(BUILD)/pack-only
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/synth/$(TOP).json \
	  --lpf constraints/dve.lpf --pre-pack flow/eclk_plan.py --pack-only \
	  --log $(BUILD)/pack-only/nextpnr.log --quiet
	$(PYTHON) tools/check_pack.py $(BUILD)/pack-only/nextpnr.log

# lint
lint:
	verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module $(TOP) $(RTL_FILES) $(MODELS)
	yosys -q -p "read_slang -D SYNTHESIS -v $(ECP5_CELLS) $(RTL_FILES) --top $(TOP); hierarchy -check -top $(TOP)"

# pins
$(BUILD)/ports/inputs.sha: FORCE
	@$(PYTHON) tools/stamp.py $@ $(RTL_FILES) -- "$(TOOLS_VERSION)"

$(BUILD)/ports/$(TOP).json: $(BUILD)/ports/inputs.sha
	yosys -q -p "read_slang -D SYNTHESIS -v $(ECP5_CELLS) $(RTL_FILES) --top $(TOP); hierarchy -top $(TOP); select $(TOP); write_json -selected $@"

pins: $(BUILD)/ports/$(TOP).json
	$(PYTHON) tools/check_pins.py constraints/dve.lpf --ports $< --doc doc/pins.rst

pins-test: $(BUILD)/ports/$(TOP).json
	PORTS_JSON=$< $(PYTHON) -m unittest discover -s tests -p test_check_pins.py -v

tools-test:
	$(PYTHON) -m unittest -v tests/test_flow_tools.py tests/test_mutate.py tests/test_check_pack.py tests/test_floorplan.py tests/test_copies.py

# synthesis of the whole design
$(BUILD)/synth/inputs.sha: FORCE
	@$(PYTHON) tools/stamp.py $@ $(RTL_FILES) flow/synth.tcl -- "$(TOOLS_VERSION)"

$(BUILD)/synth/$(TOP).json: $(BUILD)/synth/inputs.sha
	OUTPUT=$(BUILD)/synth SLANG_OPTIONS="" yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	$(PYTHON) tools/report_synth.py $(BUILD)/synth/stat.txt --estimates flow/unit_estimates.csv \
	  --copies $(BUILD)/synth/copies.json --netlist $(BUILD)/synth/$(TOP).json | tee $(BUILD)/synth/utilization.txt; \
	  exit $${PIPESTATUS[0]}

synth: $(BUILD)/synth/$(TOP).json

# every unit alone, for the table of unit estimates; a variant is named module@PARAMETER.VALUE
UNIT_VARIANTS := $(sort $(foreach entry,$(shell awk -F, 'NR > 1 { print $$6 }' flow/unit_estimates.csv),$(firstword $(subst *, ,$(entry)))))
UNIT_BUILT = $(foreach unit,$(UNIT_VARIANTS),$(if $(shell grep -lE "^module $(firstword $(subst @, ,$(unit)))\b" $(RTL_FILES)),$(unit)))
unit_module = $(firstword $(subst @, ,$(1)))
unit_options = $(foreach setting,$(wordlist 2,9,$(subst @, ,$(1))),-G $(subst .,=,$(setting)))

$(BUILD)/units/%/inputs.sha: FORCE
	@$(PYTHON) tools/stamp.py $@ $(RTL_FILES) flow/synth.tcl -- "$(TOOLS_VERSION)" "$*"

$(BUILD)/units/%/stat.txt: $(BUILD)/units/%/inputs.sha
	TOP=$(call unit_module,$*) OUTPUT=$(BUILD)/units/$* SLANG_OPTIONS="$(call unit_options,$*)" \
	  yosys -q -l $(BUILD)/units/$*/yosys.log -c flow/synth.tcl

units: $(foreach unit,$(UNIT_BUILT),$(BUILD)/units/$(unit)/stat.txt)
	$(PYTHON) tools/report_synth.py --units $(BUILD)/units --estimates flow/unit_estimates.csv | tee $(BUILD)/units/utilization.txt; \
	  exit $${PIPESTATUS[0]}

# placement on the committed seed with the floorplan table that the pre-place
# script reads, then routing of that placement
FLOORPLAN ?= flow/floorplan.csv
export FLOORPLAN

$(BUILD)/pnr/inputs.sha: $(BUILD)/synth/$(TOP).json FORCE
	@$(PYTHON) tools/stamp.py $@ $< constraints/dve.lpf flow/pnr.sh flow/placement.py flow/eclk_plan.py \
	  flow/floorplan.py $(FLOORPLAN) flow/seed -- "$(TOOLS_VERSION)"

$(BUILD)/pnr/dve_top.config: $(BUILD)/pnr/inputs.sha
	flow/pnr.sh $(BUILD)/synth/$(TOP).json $(BUILD)/pnr $(SEED)

pnr: $(BUILD)/pnr/dve_top.config

# bitstream
$(BUILD)/pack/$(TOP).bit: $(BUILD)/pnr/dve_top.config
	@mkdir -p $(@D)
	ecppack --compress --input $< --bit $@

pack: $(BUILD)/pack/$(TOP).bit

# report extraction, also after a run that failed timing or did not route;
# the placement is drawn once the routing run has written it
report:
	$(PYTHON) tools/report_pnr.py $(BUILD)/pnr --estimates flow/unit_estimates.csv | tee $(BUILD)/pnr/summary.txt; \
	  status=$${PIPESTATUS[0]}; \
	  if [ -f $(BUILD)/pnr/placement.csv ]; then \
	    $(PYTHON) tools/draw_placement.py $(BUILD)/pnr/placement.csv $(BUILD)/pnr/placement.png || status=1; \
	  fi; \
	  exit $$status

# the bitstream is packed only from a run that met its targets, and the run
# is reported whether it met them or not
full: synth
	@status=0; $(MAKE) pack || status=1; $(MAKE) report || status=1; exit $$status

# seeds side by side
# a failing seed is recorded and judged with the others
$(BUILD)/seeds/%/done: $(BUILD)/pnr/inputs.sha
	flow/pnr.sh $(BUILD)/synth/$(TOP).json $(BUILD)/seeds/$* $* || true
	touch $@

pnr-seeds: synth
	$(MAKE) -j$(words $(SEEDS)) $(foreach seed,$(SEEDS),$(BUILD)/seeds/$(seed)/done)
	$(PYTHON) tools/report_pnr.py $(foreach seed,$(SEEDS),$(BUILD)/seeds/$(seed)) --need 1 \
	  --estimates flow/unit_estimates.csv | tee $(BUILD)/seeds/summary.txt; exit $${PIPESTATUS[0]}

# one unit out of context
ooc: $(BUILD)/units/$(UNIT)/stat.txt
	flow/ooc.sh $(BUILD)/units/$(UNIT)/$(call unit_module,$(UNIT)).json $(BUILD)/ooc/$(UNIT) \
	  "$$(awk -F, '$$1 == "$(call unit_module,$(UNIT))" { print $$2 }' flow/ooc_targets.csv)" $(SEED)
	$(PYTHON) tools/report_pnr.py $(BUILD)/ooc/$(UNIT) --out-of-context

clean:
	rm -rf $(BUILD)

FORCE:

.SECONDARY:
