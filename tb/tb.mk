# top-level testbench, included by the Makefile at the root

TB_BUILD   ?= $(BUILD)/tb
TB_JOBS    ?= 15
TB_RUN_OPTIONS ?=
TB_CXX     := g++ -std=c++17 -O2 -Wall -Wextra -Werror
TB_LIBRARY := $(TB_BUILD)/model/libdvemodel.a
TB_SOURCES := $(addprefix tb/top/,scene.cpp handover.cpp link_tx.cpp reference.cpp spi_host.cpp checker.cpp standard.cpp \
  bench.cpp)
TB_CONFIG  := tb/top/probes.vlt
TB_HARNESS := $(TB_SOURCES) tb/top/main.cpp tb/top/dut_verilated.cpp
TB_CASES   := $(sort $(wildcard tests/cases/*.scene))
TB_HANDOVER := $(sort $(wildcard tests/cases/handover_*.txt))
TB_SHORT_CASES = $(shell grep -l '^raster short' $(TB_CASES) $(TB_HANDOVER))
TB_SETUP_CASES = $(shell grep -l '^cycle ' $(TB_HANDOVER))
TB_FULL_CASES = $(shell grep -l '^raster full' $(TB_CASES))

# the short raster is a top-level parameter; the full build takes the defaults
TB_SHORT_PARAMS := -GSHORT_RASTER=1

TB_VERILATOR := verilator --cc --exe --build --timing --timescale 1ps/1ps -O3 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style --top-module $(TOP) -j $(TB_JOBS) \
  -CFLAGS "-std=c++17 -O2 -I$(abspath model/include) -I$(abspath tb/top)" -LDFLAGS "$(abspath $(TB_LIBRARY))"

.PHONY: tb-model tb-selftest tb-short tb-full tb-test tb-setup-test tb-full-test tb-coverage tb-coverage-release \
  tb-lane-test tb-align-test tb-step-test tb-step-full tb-dsp-test tb-xcheck tb-netlist tb-ci

CI_EXTRA += tb-ci

tb-model:
	$(MAKE) -s -C model O=$(abspath $(TB_BUILD)/model)

$(TB_LIBRARY): tb-model

# harness checks that need no design
$(TB_BUILD)/selftest: tb/top/selftest.cpp $(TB_SOURCES) tb/top/bench.h $(TB_LIBRARY)
	@mkdir -p $(@D)
	$(TB_CXX) -Imodel/include -o $@ tb/top/selftest.cpp $(TB_SOURCES) $(TB_LIBRARY)

tb-selftest: $(TB_BUILD)/selftest
	$< $(TB_CASES) $(shell grep -l '^raster' $(TB_HANDOVER))

# verilated top, short raster with line coverage, full raster without
$(TB_BUILD)/short/Vdve_top: $(TB_CONFIG) $(RTL_FILES) $(MODELS) $(TB_HARNESS) tb/top/bench.h $(TB_LIBRARY)
	$(TB_VERILATOR) --coverage-line -Mdir $(TB_BUILD)/short $(TB_SHORT_PARAMS) $(TB_CONFIG) $(RTL_FILES) $(MODELS) \
	  $(abspath $(TB_HARNESS))

$(TB_BUILD)/full/Vdve_top: $(TB_CONFIG) $(RTL_FILES) $(MODELS) $(TB_HARNESS) tb/top/bench.h $(TB_LIBRARY)
	$(TB_VERILATOR) -Mdir $(TB_BUILD)/full $(TB_CONFIG) $(RTL_FILES) $(MODELS) $(abspath $(TB_HARNESS))

tb-short: $(TB_BUILD)/short/Vdve_top
tb-full: $(TB_BUILD)/full/Vdve_top

tb-test: $(TB_BUILD)/short/Vdve_top tb-setup-test tb-lane-test tb-align-test tb-step-test tb-dsp-test
	rm -rf $(TB_BUILD)/runs $(TB_BUILD)/coverage
	$(PYTHON) tb/top/run_tests.py --binary $< --jobs $(TB_JOBS) --logs $(TB_BUILD)/runs \
	  --coverage $(TB_BUILD)/coverage --known-misses tb/top/known_misses.txt $(TB_RUN_OPTIONS) $(TB_SHORT_CASES)

# header decode and frame setup alone, for the handover cases given cycle by cycle
TB_SETUP_RTL := rtl/dve_pkg.sv rtl/core/header_decode.sv rtl/core/frame_setup.sv

$(TB_BUILD)/setup/Vsetup_bench: $(TB_SETUP_RTL) tb/setup/setup_bench.sv tb/setup/main.cpp
	verilator --cc --exe --build -O3 -Wall -Wno-UNUSEDPARAM --top-module setup_bench -j $(TB_JOBS) \
	  -CFLAGS "-std=c++17 -O2 -Wall" -Mdir $(TB_BUILD)/setup $(TB_SETUP_RTL) tb/setup/setup_bench.sv \
	  $(abspath tb/setup/main.cpp)

tb-setup-test: $(TB_BUILD)/setup/Vsetup_bench
	$< $(TB_SETUP_CASES)

# the pixel lane alone, random items against the reference model
TB_LANE_RTL := rtl/dve_pkg.sv rtl/core/item_form.sv rtl/core/depth_sort.sv rtl/core/aa_lane.sv \
  rtl/core/blend_lane.sv rtl/core/blend_lane_delay.sv rtl/core/dsp_mult.sv rtl/top/core_lane.sv

$(TB_BUILD)/lane%/Vcore_lane: $(TB_LANE_RTL) tb/lane/main.cpp $(TB_LIBRARY)
	verilator --cc --exe --build -O3 --public-params -Wno-fatal -Wno-lint -Wno-style --top-module core_lane -GLANE=$* -j $(TB_JOBS) \
	  -CFLAGS "-std=c++17 -O2 -DLANE=$* -I$(abspath model/include)" -LDFLAGS "$(abspath $(TB_LIBRARY))" \
	  -Mdir $(TB_BUILD)/lane$* $(TB_LANE_RTL) $(abspath tb/lane/main.cpp)

tb-lane-test: $(TB_BUILD)/lane0/Vcore_lane $(TB_BUILD)/lane1/Vcore_lane
	$(TB_BUILD)/lane0/Vcore_lane 1 100
	$(TB_BUILD)/lane1/Vcore_lane 2 100

# the output alignment alone, random references against the reference model, with blocks of 8
# lines (several a short frame) and of 32
TB_ALIGN_RTL := rtl/dve_pkg.sv rtl/out/out_timing.sv

$(TB_BUILD)/align%/Vout_timing: $(TB_ALIGN_RTL) tb/out/align_bench.cpp $(TB_LIBRARY)
	verilator --cc --exe --build -O3 --public-flat-rw -Wno-fatal -Wno-lint -Wno-style --top-module out_timing \
	  -GV_TOTAL=40 -GV_FIRST=16 -GV_LAST=37 -GMEASURE_LOG2=$* -j $(TB_JOBS) \
	  -CFLAGS "-std=c++17 -O2 -DBLOCK_LOG2=$* -I$(abspath model/include)" -LDFLAGS "$(abspath $(TB_LIBRARY))" \
	  -Mdir $(TB_BUILD)/align$* $(TB_ALIGN_RTL) $(abspath tb/out/align_bench.cpp)

tb-align-test: $(TB_BUILD)/align3/Vout_timing $(TB_BUILD)/align5/Vout_timing
	$(TB_BUILD)/align3/Vout_timing 400 1
	$(TB_BUILD)/align5/Vout_timing 400 2

# the stepped full load of the output raster, out_fabric and core_raster on the short raster with
# blocks of 8 lines; the short list takes every boundary, a stride of positions and every format
# change offset, the full sweep every position at both formats, in TB_STEP_SHARDS processes
TB_STEP_RTL := rtl/dve_pkg.sv rtl/top/sync_level.sv rtl/ctrl/hs_send.sv rtl/ctrl/hs_recv.sv rtl/out/ref_detect.sv \
  rtl/out/out_timing.sv rtl/out/out_format.sv rtl/out/out_fabric.sv rtl/out/core_raster.sv tb/out/step_top.sv
TB_STEP_SHARDS ?= 6

$(TB_BUILD)/step/Vstep_top: $(TB_STEP_RTL) tb/out/step_bench.cpp
	@mkdir -p $(@D)
	verilator --cc --exe --build -O3 -Wno-fatal -Wno-lint -Wno-style --top-module step_top -j $(TB_JOBS) \
	  -CFLAGS "-std=c++17 -O2 -Wall -Wextra" -Mdir $(TB_BUILD)/step $(TB_STEP_RTL) $(abspath tb/out/step_bench.cpp)

tb-step-test: $(TB_BUILD)/step/Vstep_top
	$< --misses tb/out/step_misses.txt

tb-step-full: $(TB_BUILD)/step/Vstep_top
	@mkdir -p $(TB_BUILD)/step-full
	for shard in $$(seq 0 $$(($(TB_STEP_SHARDS) - 1))); do \
	  $< --full --shard $$shard/$(TB_STEP_SHARDS) --misses tb/out/step_misses.txt > $(TB_BUILD)/step-full/shard$$shard.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat $(TB_BUILD)/step-full/shard*.log; exit $$status

# the multiplier wrapper against the products it replaced, as simulated and as synthesized
$(TB_BUILD)/dsp/behavioural.vvp $(TB_BUILD)/dsp/cells.vvp: rtl/core/dsp_mult.sv tb/top/MULT18X18D.v tb/dsp/dsp_bench.sv
	@mkdir -p $(TB_BUILD)/dsp
	iverilog -g2012 -s dsp_bench -o $(TB_BUILD)/dsp/behavioural.vvp rtl/core/dsp_mult.sv tb/dsp/dsp_bench.sv
	iverilog -g2012 -DSYNTHESIS -s dsp_bench -o $(TB_BUILD)/dsp/cells.vvp rtl/core/dsp_mult.sv \
	  tb/top/MULT18X18D.v tb/dsp/dsp_bench.sv

tb-dsp-test: $(TB_BUILD)/dsp/behavioural.vvp $(TB_BUILD)/dsp/cells.vvp
	vvp -n $(TB_BUILD)/dsp/behavioural.vvp | tee $(TB_BUILD)/dsp/behavioural.log
	vvp -n $(TB_BUILD)/dsp/cells.vvp | tee $(TB_BUILD)/dsp/cells.log
	grep -q '^dsp_bench: PASS' $(TB_BUILD)/dsp/behavioural.log
	grep -q '^dsp_bench: PASS' $(TB_BUILD)/dsp/cells.log

# the release needs 90% of the rtl lines; continuous integration reports the figure
tb-coverage:
	verilator_coverage --write-info $(TB_BUILD)/coverage/merged.info $(TB_BUILD)/coverage/*.dat
	$(PYTHON) tb/top/coverage.py $(TB_BUILD)/coverage/merged.info --root rtl

tb-coverage-release:
	verilator_coverage --write-info $(TB_BUILD)/coverage/merged.info $(TB_BUILD)/coverage/*.dat
	$(PYTHON) tb/top/coverage.py $(TB_BUILD)/coverage/merged.info --root rtl --minimum 90

tb-full-test: $(TB_BUILD)/full/Vdve_top
	$(PYTHON) tb/top/run_tests.py --binary $< --jobs $(TB_JOBS) --logs $(TB_BUILD)/full-runs $(TB_FULL_CASES)

# four-state run of the short raster in Icarus, smoke run of the synthesized netlist
tb-xcheck:
	tb/top/xcheck.sh $(TB_BUILD)/xcheck

tb-netlist: $(BUILD)/synth/$(TOP).json
	tb/top/netlist.sh $(BUILD)/synth/$(TOP).json $(TB_BUILD)/netlist

# the four-state run takes one core for about as long as the whole test list, so it runs
# beside it
tb-ci: tb-selftest $(TB_BUILD)/short/Vdve_top
	@mkdir -p $(TB_BUILD)
	tb/top/xcheck.sh $(TB_BUILD)/xcheck > $(TB_BUILD)/xcheck.log 2>&1 & xcheck=$$!; \
	$(MAKE) tb-test; tests=$$?; \
	$(MAKE) tb-coverage; coverage=$$?; \
	wait $$xcheck; four_state=$$?; cat $(TB_BUILD)/xcheck.log; \
	test $$tests -eq 0 -a $$coverage -eq 0 -a $$four_state -eq 0
