# Colfax-TBU build. Every result lands under build/, which may be a link.

SHELL := /bin/bash
BUILD ?= build
export BUILD

.PHONY: all lint bench model synth place signoff ci clean

all: place

include tools/tools.mk
-include tb/bench.mk
-include formal/model.mk
-include flow/flow.mk
-include scripts/signoff.mk
-include scripts/handoff.mk

clean:
	rm -rf $(BUILD)/*

# Continuous integration: the README's test command
.PHONY: ci early-slice early-top equiv-slice-placed

ci:
	scripts/ci_steps.sh

# Constraints and taps of each level before routing
early-slice: place-slice
	signoff run signoff/tbu_slice.toml --early $(BUILD)/flow/tbu_slice/tbu_slice_placed.def

early-top: synth-top
	signoff run signoff/colfax_tbu.toml --early $(BUILD)/synth/colfax_tbu/synth.v

# The placed slice, scan flops and chains included, against the RTL
equiv-slice-placed: place-slice
	$(MAKE) --no-print-directory equiv-slice NETLIST=$(BUILD)/flow/tbu_slice/tbu_slice_placed.v

# Every level from the committed files to GDS, then the sign-off command on
# each level, slice first, and the project's own checks
.PHONY: signoff signoff-slice signoff-top

signoff: signoff-top
	$(MAKE) --no-print-directory signoff-own

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures
SIGNOFF_FLAGS ?=

signoff-slice: layout
	signoff run signoff/tbu_slice.toml $(SIGNOFF_FLAGS)

signoff-top: signoff-slice
	signoff run signoff/colfax_tbu.toml $(SIGNOFF_FLAGS)

# Reports of a built level, and the slice's LEF against an earlier release's
.PHONY: cell-reports lef-compare

cell-reports:
	@mkdir -p $(BUILD)/reports
	for level in tbu_slice colfax_tbu; do \
	  python3 scripts/cell_report.py $$level --build $(BUILD) --out $(BUILD)/reports/$$level > $(BUILD)/reports/cells_$$level.txt || exit 1; \
	  python3 scripts/power_report.py $$level --build $(BUILD) --out $(BUILD)/reports/$$level > $(BUILD)/reports/power_$$level.txt || exit 1; \
	done

lef-compare:
	@test -n "$(REFERENCE)" || { echo "lef-compare: give REFERENCE=<the earlier release's tbu_slice.lef>"; exit 1; }
	python3 scripts/compare_lef_pins.py $(REFERENCE) $(BUILD)/flow/tbu_slice/tbu_slice.lef --macro tbu_slice
