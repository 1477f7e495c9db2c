# berezina-fbp build and test

BUILD   ?= build
PYTHON  ?= python3
SEEDS   ?= 1 2 3 4
# the seed whose routed design ships; seed 4 met every clock on the last run
SEED    ?= 4
JOBS    ?= 4

RTL_DIRS  = rtl/common rtl/link rtl/front rtl/filter rtl/bp rtl/mem rtl/net rtl/seq rtl/top
RTL       = $(foreach d,$(RTL_DIRS),$(sort $(wildcard $(d)/*.v)))
LPF       = constraints/fbp.lpf
NETLIST   = $(BUILD)/synth/fbp_top.json

.PHONY: test lint model-test unit-test top-test synth pack pack-netlist pins mutants full pnr timing bitstream \
        long-run smoke smoke-full four-state coverage model clean

# ---------------------------------------------------------------------------
# CI: everything below 'test' runs in .ci/run

test: lint model-test unit-test top-test pack pins mutants
	@echo "test: all stages passed"

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	    -Irtl/include -Irtl/filter --top-module fbp_top flow/lint.vlt $(RTL) $(wildcard tb/models/prim_*.v)

model-test:
	$(PYTHON) -m pytest -q tests/model

unit-test:
	tools/run_unit_tests.sh $(BUILD)/unit

top-test:
	tb/top/run.sh $(BUILD)/top ci

# stages below decide by the content of their inputs whether to run again
synth:
	flow/synth.sh $(BUILD)

pack: synth
	$(MAKE) --no-print-directory pack-netlist

pack-netlist:
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf $(LPF) --json $(NETLIST) \
	    --pack-only --log $(BUILD)/pack/nextpnr.log
	$(PYTHON) flow/utilization.py --log $(BUILD)/pack/nextpnr.log

pins: synth
	$(PYTHON) flow/check_pins.py --netlist $(NETLIST) --lpf $(LPF)
	@if $(PYTHON) flow/check_pins.py --netlist $(NETLIST) --lpf tests/cases/pins/bad.lpf > $(BUILD)/pins_bad.log; then \
	    echo "pins: the pin check passed a bad LPF"; exit 1; \
	else echo "pins: bad LPF rejected as expected"; fi

mutants: synth
	$(PYTHON) tools/mutants.py run --table tests/mutants.tsv --build $(BUILD)/mutants --netlist $(NETLIST)

# ---------------------------------------------------------------------------
# Full-size runs, outside CI

full: synth pnr timing bitstream long-run smoke smoke-full four-state coverage
	@echo "full: all stages passed"

pnr: synth
	@if $(PYTHON) flow/check_floorplan.py --placed tests/cases/floorplan/outside.json > $(BUILD)/floorplan_bad.log \
	    || ! grep -q "1 outside their region" $(BUILD)/floorplan_bad.log; then \
	    echo "pnr: the floorplan check did not reject a block RAM outside its region"; exit 1; \
	else echo "pnr: block RAM outside its region rejected as expected"; fi
	flow/pnr.sh $(NETLIST) $(LPF) $(BUILD)/pnr "$(SEEDS)"
	$(PYTHON) flow/unit_utilization.py --stat $(BUILD)/synth/stat_units.txt --markdown $(BUILD)/pnr/units.md
	$(PYTHON) flow/placement_png.py --routed $(BUILD)/pnr/seed$(SEED)/routed.json --png $(BUILD)/pnr/placement.png

timing: pnr
	$(PYTHON) flow/summary.py --pnr $(BUILD)/pnr --seeds "$(SEEDS)" --committed $(SEED) \
	    --markdown $(BUILD)/pnr/summary.md
	$(PYTHON) flow/sdf_timing.py --sdf tests/cases/hold/short_path.sdf --skew-allowance 'proc_clk=0' \
	    > $(BUILD)/hold_zero_allowance.log
	@if $(PYTHON) flow/sdf_timing.py --sdf tests/cases/hold/short_path.sdf > $(BUILD)/hold_bad.log \
	    || ! grep -q "with allowance *-" $(BUILD)/hold_bad.log; then \
	    echo "timing: the hold check did not reject a path shorter than the skew allowance"; exit 1; \
	else echo "timing: short hold path rejected as expected"; fi

bitstream: pnr
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/fbp_top.config $(BUILD)/fbp_top.bit

long-run:
	tb/long/run.sh 4

smoke:
	tb/top/run.sh $(BUILD)/smoke smoke

# the shipping netlist itself, at full geometry
smoke-full: synth
	SMOKE_NETLIST=$(NETLIST) JOBS=$(JOBS) tb/top/run.sh $(BUILD)/smoke_full smoke_full

four-state:
	tb/top/run.sh $(BUILD)/fourstate fourstate

coverage:
	tb/top/run.sh $(BUILD)/coverage coverage

model:
	$(MAKE) -C model/murphi

clean:
	rm -rf $(BUILD)/*
