# Colfax-TBU build. Every result lands under build/, which may be a link.

SHELL := /bin/bash
BUILD ?= build
export BUILD

# Speed grade: 850 (clk_tbu at 1.176 ns, release 1.1's) or 1000 (1.0 ns),
# from the same RTL in the same outlines. A grade's settings are read from
# flow/grade_GRADE.mk, and its results land under GRADE_BUILD. Without
# GRADE on the command line, signoff and handoff run for every grade, and
# every other target for the 850 MHz grade.
# GRADE=gpu builds the GPU derivative instead: twelve stream trackers in
# every slice, at the 850 MHz grade's clocks, as modules of its own names.
GRADES := 850 1000
GRADE_GIVEN := $(filter command line environment,$(origin GRADE))
GRADE ?= 850
ifeq ($(filter $(GRADES) gpu,$(GRADE)),)
$(error GRADE is one of $(GRADES) gpu, not '$(GRADE)')
endif
include flow/grade_$(GRADE).mk
GRADE_SLICE_MODULE ?= tbu_slice
GRADE_TOP_MODULE ?= colfax_tbu
GRADE_SDC ?= grade_$(GRADE)
GRADE_BUILD := $(BUILD)$(if $(GRADE_DIR),/$(GRADE_DIR))
export GRADE
CONFIG_tbu_slice := tbu_slice$(GRADE_SUFFIX)
CONFIG_colfax_tbu := colfax_tbu$(GRADE_SUFFIX)

SIGNOFF_tbu_slice := $(CONFIG_tbu_slice)
SIGNOFF_colfax_tbu := $(CONFIG_colfax_tbu)

.PHONY: all lint bench model synth place signoff ci clean

all: place

include gpu/gpu.mk
include gpu/bench.mk
include tools/tools.mk
-include tb/bench.mk
-include formal/model.mk
-include flow/flow.mk
-include scripts/signoff.mk
-include scripts/handoff.mk
include tests/units/units.mk
include tests/units/learn_ctx.mk
include tests/units/learn_hit.mk
include tests/units/run_fill.mk
include tests/units/run_known.mk
include tests/units/eco_rows.mk

clean:
	rm -rf $(BUILD)/*

# Unit benches of the survivors of the sign-off's mutant draws and of the
# register block under resets inside a cycle, each also shown failing on its
# bad copy
.PHONY: units
units:
	$(MAKE) --no-print-directory unit-tests unit-tests-bad unit-learn unit-learn-bad unit-learn-hit unit-learn-hit-bad \
	    unit-run-fill unit-run-fill-bad unit-run-known unit-run-known-bad unit-regs-edge unit-regs-edge-bad

# Continuous integration: the README's test command
.PHONY: ci early-slice early-top equiv-slice-placed

ci:
	scripts/ci_steps.sh

# Constraints and taps of each level before routing
early-slice: place-slice
	signoff run signoff/$(CONFIG_tbu_slice).toml --early $(FLOW_WORK)/tbu_slice/tbu_slice_placed.def

early-top: synth-top
	signoff run signoff/$(CONFIG_colfax_tbu).toml --early $(GRADE_BUILD)/synth/colfax_tbu/synth.v

# The placed slice, scan flops and chains included, against the RTL
equiv-slice-placed: place-slice
	$(MAKE) --no-print-directory equiv-slice NETLIST=$(BUILD)/flow/tbu_slice/tbu_slice_placed.v

# Every level from the committed files to GDS, then the sign-off command on
# each level, slice first, and the project's own checks. Without GRADE, both
# grades and then the GPU derivative are laid out and signed off, one after
# the other.
.PHONY: signoff signoff-slice signoff-top

ifeq ($(GRADE_GIVEN),)
signoff:
	for grade in $(GRADES) gpu; do $(MAKE) --no-print-directory layout-levels GRADE=$$grade || exit 1; done
	for grade in $(GRADES) gpu; do $(MAKE) --no-print-directory signoff GRADE=$$grade || exit 1; done
else
signoff: signoff-top
	$(MAKE) --no-print-directory signoff-own
endif

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures
SIGNOFF_FLAGS ?=

LEVEL_LAYOUT := layout

.PHONY: layout-levels
layout-levels: $(LEVEL_LAYOUT)

signoff-slice: $(LEVEL_LAYOUT)
	signoff run signoff/$(SIGNOFF_tbu_slice).toml $(SIGNOFF_FLAGS)

signoff-top: signoff-slice
	signoff run signoff/$(SIGNOFF_colfax_tbu).toml $(SIGNOFF_FLAGS)

# Reports of a built level, and the slice's LEF against an earlier release's
.PHONY: cell-reports lef-compare

cell-reports:
	@mkdir -p $(GRADE_BUILD)/reports
	for level in tbu_slice colfax_tbu; do \
	  python3 scripts/cell_report.py $$level --build $(GRADE_BUILD) --signoff $(BUILD)/signoff/$${level}$(GRADE_SUFFIX) \
	    --out $(GRADE_BUILD)/reports/$$level > $(GRADE_BUILD)/reports/cells_$$level.txt || exit 1; \
	  python3 scripts/power_report.py $$level --build $(GRADE_BUILD) --signoff $(BUILD)/signoff/$${level}$(GRADE_SUFFIX) \
	    --config $${level}$(GRADE_SUFFIX) $$([ $$level = colfax_tbu ] && echo --block tbu_slice=$(BUILD)/signoff/$(SIGNOFF_tbu_slice)/report.json) \
	    --out $(GRADE_BUILD)/reports/$$level > $(GRADE_BUILD)/reports/power_$$level.txt || exit 1; \
	done

lef-compare:
	@test -n "$(REFERENCE)" || { echo "lef-compare: give REFERENCE=<the earlier release's tbu_slice.lef>"; exit 1; }
	python3 scripts/compare_lef_pins.py $(REFERENCE) $(FLOW_WORK)/tbu_slice/tbu_slice.lef --macro tbu_slice
