# berezina-fbp build and test

BUILD   ?= build
PYTHON  ?= python3
SEEDS   ?= 1 2 3 4
# the seed whose routed design ships; on the netlist of release 2.1 seeds 1
# and 3 never leave the static placer's strict legalisation, and seed 4 meets
# every check with the widest margins (runs/release_2.1.md)
SEED    ?= 4
JOBS    ?= 4
# shipping, or fanbeam for the fan-beam upgrade, built in $(BUILD)/fanbeam
IMAGE   ?= shipping
ifeq ($(filter shipping fanbeam,$(IMAGE)),)
$(error IMAGE is shipping or fanbeam, not '$(IMAGE)')
endif

RTL_DIRS  = rtl/common rtl/link rtl/front rtl/filter rtl/bp rtl/mem rtl/net rtl/seq rtl/flash rtl/top rtl/fan rtl/rebin
RTL       = $(foreach d,$(RTL_DIRS),$(sort $(wildcard $(d)/*.v)))
LPF       = constraints/fbp.lpf
IMAGE_BUILD = $(if $(filter fanbeam,$(IMAGE)),$(BUILD)/fanbeam,$(BUILD))
NETLIST   = $(IMAGE_BUILD)/synth/fbp_top.json
# the upgrade may add this many LUTs to the shipping image
UPGRADE_LUT_CAP = 5400

.PHONY: test lint model-test unit-test top-test synth synth-fan pack pack-fanbeam pack-netlist pins injector mutants flash-check full full-route top-test-fanbeam top-test-fan \
        pnr timing bitstream long-run long-run-fanbeam smoke smoke-full smoke-full-fanbeam four-state coverage mem-equiv \
        top-equiv model clean synth-fanbeam pnr-fanbeam timing-fanbeam bitstream-fanbeam full-route-fanbeam flash-file

# ---------------------------------------------------------------------------
# CI: everything below 'test' runs in .ci/run

test: lint model-test unit-test top-test pack pack-fanbeam pins injector mutants flash-check
	@echo "test: all stages passed"

lint:
	for fanbeam in 0 1; do \
	    verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	        -Irtl/include -Irtl/filter --top-module fbp_top -GFANBEAM=$$fanbeam flow/lint.vlt \
	        $(RTL) $(wildcard tb/models/prim_*.v) || exit 1; \
	done

model-test:
	$(PYTHON) -m pytest -q tests/model

unit-test:
	tools/run_unit_tests.sh $(BUILD)/unit

top-test:
	tb/top/run.sh $(BUILD)/top ci

# every top-level scenario on the fan-beam upgrade, the shipping ones in
# parallel mode; about 25 minutes at two jobs, too long for CI
top-test-fanbeam:
	IMAGE=fanbeam tb/top/run.sh $(BUILD)/top_fanbeam ci

# the fan-beam error, reset and table scenarios beside those of CI
top-test-fan:
	tb/top/run.sh $(BUILD)/top_fan fan

# stages below decide by the content of their inputs whether to run again
synth:
	flow/synth.sh $(BUILD) $(IMAGE)

# The cap counts everything that the upgrade adds to shipping image 1.0,
# the flash writer included, so the base is synthesized from that release.
RELEASE_1_0 = 36e8751

# The base is mapped to LUT4s alone, as the upgrade is, by the current
# synthesis script.
synth-fan:
	flow/synth.sh $(BUILD) fanbeam
	rm -rf $(BUILD)/release_1.0_lut4/src
	mkdir -p $(BUILD)/release_1.0_lut4/src/flow
	git archive $(RELEASE_1_0) rtl | tar -x -C $(BUILD)/release_1.0_lut4/src
	cp flow/synth.sh flow/stamp.sh $(BUILD)/release_1.0_lut4/src/flow/
	cd $(BUILD)/release_1.0_lut4/src && SYNTH_WIDELUT=-nowidelut flow/synth.sh $(abspath $(BUILD))/release_1.0_lut4
	$(PYTHON) flow/unit_utilization.py --stat $(BUILD)/fanbeam/synth/stat_units.txt \
	    --base $(BUILD)/release_1.0_lut4/synth/stat_units.txt --cap $(UPGRADE_LUT_CAP) --markdown $(BUILD)/fanbeam/units.md

pack: synth
	$(MAKE) --no-print-directory pack-netlist

# the fan-beam upgrade, synthesized and packed in $(BUILD)/fanbeam
pack-fanbeam:
	$(MAKE) --no-print-directory IMAGE=fanbeam pack

pack-netlist:
	mkdir -p $(IMAGE_BUILD)/pack
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf $(LPF) --json $(NETLIST) \
	    --pack-only --log $(IMAGE_BUILD)/pack/nextpnr.log
	$(PYTHON) flow/utilization.py --log $(IMAGE_BUILD)/pack/nextpnr.log

pins: synth
	$(PYTHON) flow/check_pins.py --netlist $(NETLIST) --lpf $(LPF)
	@if $(PYTHON) flow/check_pins.py --netlist $(NETLIST) --lpf tests/cases/pins/bad.lpf > $(BUILD)/pins_bad.log; then \
	    echo "pins: the pin check passed a bad LPF"; exit 1; \
	else echo "pins: bad LPF rejected as expected"; fi

# the stall injector is for simulation only and must never reach the netlist
injector: synth
	$(PYTHON) flow/check_injector.py --netlist $(NETLIST)
	@for bad in tests/cases/injector/planted.json $(BUILD)/injector_missing.json; do \
	    if $(PYTHON) flow/check_injector.py --netlist $$bad > $(BUILD)/injector_bad.log 2>&1; then \
	        echo "injector: the check passed $$bad"; exit 1; \
	    else echo "injector: $$bad rejected as expected ($$(tail -n 1 $(BUILD)/injector_bad.log))"; fi; \
	done

mutants: synth
	$(PYTHON) tools/mutants.py run --table tests/mutants.tsv --build $(BUILD)/mutants --netlist $(NETLIST)

# the dual-boot flash file and its check, on two small test designs
flash-check:
	tests/cases/flash/run.sh $(BUILD)/flash

# ---------------------------------------------------------------------------
# Full-size runs, outside CI

# Synthesis of both images first, then both route chains beside the
# simulations, then the flash file from the two bitstreams. Each stage writes
# its log to $(BUILD)/full and its wall time to times.txt. The bitstreams of
# an earlier run are removed first, so that a chain that stops leaves none
# behind for the flash file.
FULL_LOG  = $(BUILD)/full
FULL_JOBS ?= 6

full:
	@if [ "$(IMAGE)" != shipping ]; then echo "full: builds both images, run it without IMAGE"; exit 2; fi
	@mkdir -p $(FULL_LOG)
	@: > $(FULL_LOG)/times.txt
	@echo "full: commit $$(git rev-parse --short HEAD 2> /dev/null || echo unknown)$$(git status --porcelain 2> /dev/null \
	    | grep -q . && echo ', with local changes')" | tee $(FULL_LOG)/commit.txt
	@rm -f $(BUILD)/fbp_top.bit $(BUILD)/fanbeam/fbp_top.bit $(BUILD)/flash.bin
	@$(MAKE) --no-print-directory -k -j2 timed-synth timed-synth-fanbeam
	@$(MAKE) --no-print-directory -k -j$(FULL_JOBS) full-route full-route-fanbeam timed-long-run timed-smoke timed-smoke-full \
	    timed-four-state timed-coverage timed-mem-equiv timed-top-equiv timed-top-test-fanbeam timed-top-test-fan \
	    timed-long-run-fanbeam timed-smoke-full-fanbeam; status=$$?; \
	$(MAKE) --no-print-directory timed-flash-file || status=1; \
	cat $(FULL_LOG)/times.txt; \
	if [ $$status -eq 0 ]; then echo "full: all stages passed"; else echo "full: FAILED"; exit 1; fi

IMAGE_SUFFIX = $(if $(filter fanbeam,$(IMAGE)),-fanbeam)

# the bitstream is packed only from a route that met the release rule
full-route:
	@$(MAKE) --no-print-directory timed-pnr$(IMAGE_SUFFIX)
	@$(MAKE) --no-print-directory timed-timing$(IMAGE_SUFFIX)
	@$(MAKE) --no-print-directory timed-bitstream$(IMAGE_SUFFIX)

full-route-fanbeam:
	@$(MAKE) --no-print-directory IMAGE=fanbeam full-route

synth-fanbeam pnr-fanbeam timing-fanbeam bitstream-fanbeam: %-fanbeam:
	@$(MAKE) --no-print-directory IMAGE=fanbeam $*

timed-%:
	@mkdir -p $(FULL_LOG)
	@start=$$(date +%s); echo "full: $* started $$(date -u +%H:%M:%S)"; \
	if $(MAKE) --no-print-directory $* > $(FULL_LOG)/$*.log 2>&1; then result=passed; else result=FAILED; fi; \
	echo "$* $$result $$(( $$(date +%s) - start )) s" | tee -a $(FULL_LOG)/times.txt; \
	[ $$result = passed ]

# Place and route settings of each image. The upgrade takes the shipping
# image's placer options unless FANBEAM_PNR_OPTIONS is set, and has a
# floorplan and a committed seed of its own. On the netlist of release 2.1
# every seed meets every check, and seed 3 has the widest proc_clk margin
# (runs/release_2.1.md).
FLOORPLAN   ?= constraints/floorplan.py
PNR_OPTIONS ?= --placer static
FANBEAM_FLOORPLAN   ?= constraints/floorplan_fanbeam_gather.py
FANBEAM_PNR_OPTIONS ?= $(PNR_OPTIONS)
FANBEAM_SEED        ?= 3
IMAGE_FLOORPLAN   = $(if $(filter fanbeam,$(IMAGE)),$(FANBEAM_FLOORPLAN),$(FLOORPLAN))
IMAGE_PNR_OPTIONS = $(if $(filter fanbeam,$(IMAGE)),$(FANBEAM_PNR_OPTIONS),$(PNR_OPTIONS))
IMAGE_SEED        = $(if $(filter fanbeam,$(IMAGE)),$(FANBEAM_SEED),$(SEED))

# a committed seed without a route is left to the timing stage to judge
pnr: synth
	@if $(PYTHON) flow/check_floorplan.py --placed tests/cases/floorplan/outside.json > $(IMAGE_BUILD)/floorplan_bad.log \
	    || ! grep -q "1 outside their region" $(IMAGE_BUILD)/floorplan_bad.log; then \
	    echo "pnr: the floorplan check did not reject a block RAM outside its region"; exit 1; \
	else echo "pnr: block RAM outside its region rejected as expected"; fi
	@rm -rf $(IMAGE_BUILD)/pnr_silent; \
	if NEXTPNR=$(CURDIR)/tests/cases/pnr/silent_nextpnr.sh PNR_STALL=4 PNR_POLL=1 \
	    flow/pnr.sh $(NETLIST) $(LPF) $(IMAGE_BUILD)/pnr_silent 0 > $(IMAGE_BUILD)/pnr_silent.log 2>&1 \
	    || ! grep -q "seed 0 stopped, its log unchanged" $(IMAGE_BUILD)/pnr_silent.log; then \
	    echo "pnr: a silent place and route was not stopped"; exit 1; \
	else echo "pnr: silent place and route stopped as expected"; fi
	@NEXTPNR=$(CURDIR)/tests/cases/pnr/silent_nextpnr.sh PNR_STALL=4 PNR_POLL=1 \
	    flow/pnr.sh $(NETLIST) $(LPF) $(IMAGE_BUILD)/pnr_silent 0 > $(IMAGE_BUILD)/pnr_silent_again.log 2>&1; \
	if grep -q "seed 0 failed before on these inputs, not run again" $(IMAGE_BUILD)/pnr_silent_again.log; then \
	    echo "pnr: the stopped seed was not run again, as expected"; \
	else echo "pnr: a seed that failed on the same inputs was run again"; exit 1; fi
	PNR_OPTIONS="$(IMAGE_PNR_OPTIONS)" flow/pnr.sh $(NETLIST) $(LPF) $(IMAGE_BUILD)/pnr "$(SEEDS)" $(IMAGE_FLOORPLAN)
	$(PYTHON) flow/unit_utilization.py --stat $(IMAGE_BUILD)/synth/stat_units.txt --markdown $(IMAGE_BUILD)/pnr/units.md
	@if [ -f $(IMAGE_BUILD)/pnr/seed$(IMAGE_SEED)/routed.json ]; then \
	    $(PYTHON) flow/placement_png.py --routed $(IMAGE_BUILD)/pnr/seed$(IMAGE_SEED)/routed.json \
	        --floorplan $(IMAGE_FLOORPLAN) --png $(IMAGE_BUILD)/pnr/placement.png; \
	else echo "pnr: committed seed $(IMAGE_SEED) has no route, no placement picture"; fi

timing: pnr
	$(PYTHON) flow/sdf_timing.py --sdf tests/cases/hold/short_path.sdf --skew-allowance 'proc_clk=0' \
	    > $(IMAGE_BUILD)/hold_zero_allowance.log
	@if $(PYTHON) flow/sdf_timing.py --sdf tests/cases/hold/short_path.sdf > $(IMAGE_BUILD)/hold_bad.log \
	    || ! grep -q "with allowance *-" $(IMAGE_BUILD)/hold_bad.log; then \
	    echo "timing: the hold check did not reject a path shorter than the skew allowance"; exit 1; \
	else echo "timing: short hold path rejected as expected"; fi
	$(PYTHON) flow/sdf_timing.py --sdf tests/cases/crossings/no_gather.sdf --crossings tests/cases/crossings/crossings.json \
	    --image shipping > $(IMAGE_BUILD)/crossing_shipping.log
	@if $(PYTHON) flow/sdf_timing.py --sdf tests/cases/crossings/no_gather.sdf --crossings tests/cases/crossings/crossings.json \
	    --image fanbeam > $(IMAGE_BUILD)/crossing_bad.log \
	    || ! grep -q "fanbeam.gather_request_xing .* no routed path .* FAIL" $(IMAGE_BUILD)/crossing_bad.log; then \
	    echo "timing: the crossing check did not reject an upgrade crossing missing from the routed design"; exit 1; \
	else echo "timing: missing upgrade crossing rejected as expected"; fi
	$(PYTHON) flow/summary.py --pnr $(IMAGE_BUILD)/pnr --seeds "$(SEEDS)" --committed $(IMAGE_SEED) \
	    --image $(IMAGE) --markdown $(IMAGE_BUILD)/pnr/summary.md

bitstream: pnr
	ecppack --compress $(IMAGE_BUILD)/pnr/seed$(IMAGE_SEED)/fbp_top.config $(IMAGE_BUILD)/fbp_top.bit

# The dual-boot flash file: the upgrade is the primary image, the shipping
# image the golden one. flash_image.sh checks the file before it writes it,
# and it is read back once more here from where it landed.
flash-file:
	flow/flash_image.sh $(BUILD)/fbp_top.bit $(BUILD)/fanbeam/fbp_top.bit $(BUILD)/flash.bin
	$(PYTHON) flow/check_flash.py --flash $(BUILD)/flash.bin --golden $(BUILD)/fbp_top.bit \
	    --primary $(BUILD)/fanbeam/fbp_top.bit

# the memory unit with FANBEAM = 0 against release 1.0's, from the history
mem-equiv:
	tb/mem/shipping_equiv.sh $(BUILD)/mem_equiv

# the units that the fan-beam integration changed, with FANBEAM = 0, against
# the main line before it
top-equiv:
	tb/top/shipping_equiv.sh $(BUILD)/top_equiv

# injected shares of the cycles in which a pixel is ready: 21.0 % of lane cycles
# stalled in all, and a stall that the slice areas cannot absorb over four
# rotations (runs/long_run.md)
STALL_BUDGET ?= 19.44
STALL_OVERRUN ?= 26.76
long-run:
	BUILD_DIR=$(BUILD)/long tb/long/run.sh prepare
	BUILD_DIR=$(BUILD)/long NAME=long4 tb/long/run.sh 4 > $(BUILD)/long/long4.summary & normal=$$!; \
	BUILD_DIR=$(BUILD)/long NAME=stall_budget tb/long/run.sh 4 --inject-stall $(STALL_BUDGET) \
	    > $(BUILD)/long/stall_budget.summary & budget=$$!; \
	BUILD_DIR=$(BUILD)/long NAME=stall_overrun tb/long/run.sh 4 --inject-stall $(STALL_OVERRUN) --expect-overrun \
	    > $(BUILD)/long/stall_overrun.summary & overrun=$$!; \
	status=0; \
	for job in $$normal $$budget $$overrun; do wait $$job || status=1; done; \
	cat $(BUILD)/long/long4.summary $(BUILD)/long/stall_budget.summary $(BUILD)/long/stall_overrun.summary; \
	exit $$status

# the same three runs on the fan-beam upgrade, fan rows of 1,440 views at s = 137
# (runs/fanbeam_long_run.md)
STALL_BUDGET_FAN ?= 18.75
STALL_OVERRUN_FAN ?= 26.76
long-run-fanbeam:
	FANBEAM=1 BUILD_DIR=$(BUILD)/long tb/long/run.sh prepare
	FANBEAM=1 BUILD_DIR=$(BUILD)/long NAME=fan_long4 tb/long/run.sh 4 > $(BUILD)/long/fan_long4.summary & normal=$$!; \
	FANBEAM=1 BUILD_DIR=$(BUILD)/long NAME=fan_stall_budget tb/long/run.sh 4 --inject-stall $(STALL_BUDGET_FAN) \
	    > $(BUILD)/long/fan_stall_budget.summary & budget=$$!; \
	FANBEAM=1 BUILD_DIR=$(BUILD)/long NAME=fan_stall_overrun tb/long/run.sh 4 --inject-stall $(STALL_OVERRUN_FAN) \
	    --expect-overrun > $(BUILD)/long/fan_stall_overrun.summary & overrun=$$!; \
	status=0; \
	for job in $$normal $$budget $$overrun; do wait $$job || status=1; done; \
	cat $(BUILD)/long/fan_long4.summary $(BUILD)/long/fan_stall_budget.summary $(BUILD)/long/fan_stall_overrun.summary; \
	exit $$status

smoke:
	tb/top/run.sh $(BUILD)/smoke smoke

# the shipping netlist itself, at full geometry
smoke-full: synth
	SMOKE_NETLIST=$(NETLIST) JOBS=$(JOBS) tb/top/run.sh $(BUILD)/smoke_full smoke_full

# the fan-beam netlist at full geometry, one parallel view through the ring and
# the rebinning unit (tests/cases/fan_full_view)
smoke-full-fanbeam:
	flow/synth.sh $(BUILD) fanbeam
	SMOKE_NETLIST=$(BUILD)/fanbeam/synth/fbp_top.json JOBS=$(JOBS) tb/top/run.sh $(BUILD)/smoke_full_fanbeam smoke_full_fan

four-state:
	tb/top/run.sh $(BUILD)/fourstate fourstate

coverage:
	tb/top/run.sh $(BUILD)/coverage coverage

model:
	$(MAKE) -C model/murphi

clean:
	rm -rf $(BUILD)/*
