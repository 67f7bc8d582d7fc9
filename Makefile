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

# Hand-off views of both levels for chip integration, collected in one folder
# with a manifest. The routed levels are brought up to date first, and the
# collection then only reads them.
.PHONY: handoff handoff-views handoff-check-bad

handoff: layout slice-views top-views
	$(MAKE) --no-print-directory -j4 handoff-views

HANDOFF_DIR ?= $(BUILD)
HANDOFF := $(HANDOFF_DIR)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/handoff_logs
HANDOFF_LEVELS := tbu_slice colfax_tbu
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast

# Sources of each level's views
HANDOFF_GDS_tbu_slice := $(WORK_tbu_slice)/final.gds
HANDOFF_GDS_colfax_tbu := $(WORK_colfax_tbu)/final.gds
HANDOFF_LEF_tbu_slice := $(SLICE_VIEWS)/tbu_slice.lef
HANDOFF_LEF_colfax_tbu := $(TOP_VIEWS)/colfax_tbu.lef
HANDOFF_LIB_DIR_tbu_slice := $(SLICE_VIEWS)
HANDOFF_LIB_DIR_colfax_tbu := $(TOP_VIEWS)
handoff_sources = $(HANDOFF_GDS_$(1)) $(HANDOFF_LEF_$(1)) $(RESULTS_$(1))/6_final.v $(RESULTS_$(1))/6_final.spef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIB_DIR_$(1))/$(1)_$(corner).lib) \
	$(if $(filter colfax_tbu,$(1)),doc/crossings.rst)

# What the read-back expects: the layer that the level above lands its supply
# on, and each mode's clocks with their periods in ps
HANDOFF_SUPPLY_LAYER_tbu_slice := M6
HANDOFF_SUPPLY_LAYER_colfax_tbu := M9
HANDOFF_CLOCKS_tbu_slice_func := clk_tbu 1176
HANDOFF_CLOCKS_tbu_slice_shift := clk_tbu 10000
HANDOFF_CLOCKS_colfax_tbu_func := clk_tbu 1176 clk_fab 2000
HANDOFF_CLOCKS_colfax_tbu_shift := clk_tbu 10000 clk_fab 10000

# The kit's cell libraries of one corner: $(call corner_cell_libs,SS)
corner_cell_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
CORNER_CODE_slow := SS
CORNER_CODE_typical := TT
CORNER_CODE_fast := FF

# The read-back runs in a bare environment, without the sign-off installation
# on the path.
HANDOFF_PATH := $(shell echo "$$PATH" | tr : '\n' | grep -v '^/opt/signoff' | paste -sd: -)
plain_session = env -i PATH="$(HANDOFF_PATH)" HOME="$(HOME)"

# Setup and hold slack of two sessions, equal within 1 ps:
# $(call compare_slack,COMMITTED_LOG,HANDOFF_LOG)
compare_slack = awk -v committed=$(1) -v handoff=$(2) '$$1 == "SLACK" { setup[FILENAME] = $$5; hold[FILENAME] = $$7; count++ } \
	END { if (count != 2) { print "slack missing from a session"; exit 1 } \
	setup_gap = setup[handoff] - setup[committed]; hold_gap = hold[handoff] - hold[committed]; \
	printf "setup %.3f ps committed, %.3f ps hand-off; hold %.3f ps committed, %.3f ps hand-off\n", \
	  setup[committed], setup[handoff], hold[committed], hold[handoff]; \
	exit (setup_gap > 1 || setup_gap < -1 || hold_gap > 1 || hold_gap < -1) }' $(1) $(2)

# One session of the SDC script: $(call sdc_session,LEVEL,CORNER,SDC,LOG,SETTINGS)
sdc_session = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) CORNER_NAME=$(2) SLICE_VIEWS=$(HANDOFF)/lib \
	NETLIST=$(HANDOFF)/netlist/$(1).v SPEF=$(HANDOFF)/spef/$(1)_$(2).spef SDC=$(3) $(5) \
	sta -threads 1 -no_init -exit flow/scripts/handoff_sdc.tcl > $(4) 2>&1

# Read-back session of one level, corner and mode:
# $(call readback_session,LEVEL,CORNER,MODE,LIBERTY,LOG)
readback_session = $(plain_session) LEVEL=$(1) CORNER_NAME=$(2) MODE=$(3) \
	CELL_LIBS="$(call corner_cell_libs,$(CORNER_CODE_$(2)))" VIEW_LIBS="$(4)" \
	NETLIST=$(HANDOFF)/netlist/$(1).v SPEF=$(HANDOFF)/spef/$(1)_$(2).spef LEF_PINS=$(HANDOFF_LOGS)/$(1)/lef_pins.txt \
	SDC=$(HANDOFF)/sdc/$(1)_$(3)_$(2).sdc CLOCKS="$(HANDOFF_CLOCKS_$(1)_$(3))" \
	sta -threads 1 -no_init -exit flow/scripts/handoff_readback.tcl > $(5) 2>&1; \
	grep -q '^READBACK PASS' $(5) && ! grep -qE '^\[?(WARNING|Warning|ERROR|Error)' $(5)

# Collection of one level
# The kit's extraction rules hold one process corner, so the SPEF of each
# corner is the layout flow's one extraction, linked under three names.
define handoff_collect
$(HANDOFF_LOGS)/$(1)/collect.sha256: FORCE
	$$(call content_stamp,$(call handoff_sources,$(1)))

$(HANDOFF_LOGS)/$(1)/collect.done: $(HANDOFF_LOGS)/$(1)/collect.sha256
	rm -f $(HANDOFF)/gds/$(1).gds $(HANDOFF)/lef/$(1).lef $(HANDOFF)/netlist/$(1).v $(HANDOFF)/lib/$(1)_* $(HANDOFF)/spef/$(1)_*
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc)
	cp $(HANDOFF_GDS_$(1)) $(HANDOFF)/gds/$(1).gds
	cp $(HANDOFF_LEF_$(1)) $(HANDOFF)/lef/$(1).lef
	cp $(RESULTS_$(1))/6_final.v $(HANDOFF)/netlist/$(1).v
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIB_DIR_$(1))/$(1)_$(corner).lib) $(HANDOFF)/lib/
	cp $(RESULTS_$(1))/6_final.spef $(HANDOFF)/spef/$(1)_slow.spef
	ln -f $(HANDOFF)/spef/$(1)_slow.spef $(HANDOFF)/spef/$(1)_typical.spef
	ln -f $(HANDOFF)/spef/$(1)_slow.spef $(HANDOFF)/spef/$(1)_fast.spef
	$(if $(filter colfax_tbu,$(1)),cp doc/crossings.rst $(HANDOFF)/crossings.rst)
	head -c 12 $(WORK_$(1))/stamps/final.sha256 > $(HANDOFF_LOGS)/$(1)/layout_inputs.txt
	touch $$@

# The LEF read back alone, in the open layout tool
$(HANDOFF_LOGS)/$(1)/lef.sha256: $(HANDOFF_LOGS)/$(1)/collect.sha256 FORCE
	$$(call content_stamp,$$< flow/scripts/handoff_lef.tcl)

$(HANDOFF_LOGS)/$(1)/lef.done: $(HANDOFF_LOGS)/$(1)/lef.sha256 $(HANDOFF_LOGS)/$(1)/collect.done
	$(plain_session) LEVEL=$(1) TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef LEF=$(HANDOFF)/lef/$(1).lef \
	  SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER_$(1)) PINS=$(HANDOFF_LOGS)/$(1)/lef_pins.txt \
	  openroad -no_init -no_splash -threads 1 -exit flow/scripts/handoff_lef.tcl > $(HANDOFF_LOGS)/$(1)/lef.log 2>&1; \
	grep -q '^READBACK PASS' $(HANDOFF_LOGS)/$(1)/lef.log && ! grep -qE '^\[?(WARNING|Warning|ERROR|Error)' $(HANDOFF_LOGS)/$(1)/lef.log \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)/lef.log; echo "handoff: the LEF of $(1) does not read back"; exit 1; }
	touch $$@
endef

# Hand-off SDC of one level, mode and corner, written from the committed
# constraints in a session of that corner and timed again from the written file.
# The committed constraints take the register nearest the corner's own mean
# arrival, so each corner gets its own file.
define handoff_sdc
$(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3).sha256: $(HANDOFF_LOGS)/$(1)/collect.sha256 \
		$(if $(filter colfax_tbu,$(1)),$(HANDOFF_LOGS)/tbu_slice/collect.sha256) FORCE
	$$(call content_stamp,$$(filter %.sha256,$$^) constraints/$(1)_$(2).sdc constraints/$(1)_flow.sdc /opt/signoff/sdc.tcl \
	  flow/scripts/handoff_sdc.tcl flow/scripts/corner_libs.tcl)

$(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3).done: $(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3).sha256 $(HANDOFF_LOGS)/$(1)/collect.done \
		$(if $(filter colfax_tbu,$(1)),$(HANDOFF_LOGS)/tbu_slice/collect.done)
	rm -f $(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc
	$$(call sdc_session,$(1),$(3),constraints/$(1)_$(2).sdc,$(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3)_committed.log, \
	  OUT=$(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc \
	  SDC_FROM="constraints/$(1)_$(2).sdc on the routed netlist and SPEF of $(WORK_$(1)) (layout inputs $$$$(cat $(HANDOFF_LOGS)/$(1)/layout_inputs.txt))") \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3)_committed.log; exit 1; }
	$$(call sdc_session,$(1),$(3),$(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc,$(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3)_handoff.log) \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3)_handoff.log; exit 1; }
	$$(call compare_slack,$(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3)_committed.log,$(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3)_handoff.log) \
	  > $(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3).txt || { cat $(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3).txt; \
	  echo "handoff: $(1) $(2) times differently at $(3) from the hand-off SDC"; exit 1; }
	@echo "$(1) $(2) $(3): $$$$(cat $(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3).txt)"
	touch $$@
endef

# Read-back of one level at one corner in one mode. The top links its slices
# to the slice's Liberty of the same corner.
define handoff_readback
$(HANDOFF_LOGS)/$(1)/readback_$(2)_$(3).sha256: $(HANDOFF_LOGS)/$(1)/collect.sha256 \
		$(if $(filter colfax_tbu,$(1)),$(HANDOFF_LOGS)/tbu_slice/collect.sha256) $(HANDOFF_LOGS)/$(1)/lef.done \
		$(HANDOFF_LOGS)/$(1)/sdc_$(3)_$(2).done FORCE
	$$(call content_stamp,$$(filter %.sha256,$$^) $(HANDOFF)/sdc/$(1)_$(3)_$(2).sdc $(HANDOFF_LOGS)/$(1)/lef_pins.txt \
	  flow/scripts/handoff_readback.tcl)

$(HANDOFF_LOGS)/$(1)/readback_$(2)_$(3).done: $(HANDOFF_LOGS)/$(1)/readback_$(2)_$(3).sha256 $(HANDOFF_LOGS)/$(1)/lef.done \
		$(HANDOFF_LOGS)/$(1)/sdc_$(3)_$(2).done
	$$(call readback_session,$(1),$(2),$(3),$(HANDOFF)/lib/$(1)_$(2).lib \
	  $(if $(filter colfax_tbu,$(1)),$(HANDOFF)/lib/tbu_slice_$(2).lib),$(HANDOFF_LOGS)/$(1)/readback_$(2)_$(3).log) \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)/readback_$(2)_$(3).log; echo "handoff: $(1) does not read back at $(2) in $(3)"; exit 1; }
	touch $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_collect,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	$(eval $(call handoff_readback,$(level),$(corner),$(mode))))))

# Crossings of the top as the sign-off command's crossing check finds them on
# this layout, each with its row of the inventory
HANDOFF_CROSSINGS_RUN := $(HANDOFF_LOGS)/crossings_run

$(HANDOFF_LOGS)/crossings.sha256: $(HANDOFF_LOGS)/colfax_tbu/collect.sha256 $(HANDOFF_LOGS)/tbu_slice/collect.sha256 FORCE
	$(call content_stamp,$(filter %.sha256,$^) doc/crossings.rst scripts/signoff/crossing_inventory.py \
	  signoff/colfax_tbu.toml signoff/colfax_tbu.limits.toml)

$(HANDOFF_LOGS)/crossings.done: $(HANDOFF_LOGS)/crossings.sha256 $(HANDOFF_LOGS)/colfax_tbu/collect.done
	rm -f $(HANDOFF)/crossings_found.tsv
	signoff run signoff/colfax_tbu.toml --only crossings --out $(HANDOFF_CROSSINGS_RUN) > $(HANDOFF_LOGS)/crossings_run.log 2>&1; \
	grep -q '^PASS  crossings' $(HANDOFF_LOGS)/crossings_run.log \
	  || { tail -20 $(HANDOFF_LOGS)/crossings_run.log; echo "handoff: the crossing check of colfax_tbu did not pass"; exit 1; }
	python3 scripts/signoff/crossing_inventory.py --inventory doc/crossings.rst \
	  --found $(HANDOFF_CROSSINGS_RUN)/crossings/crossings.tsv --table $(HANDOFF)/crossings_found.tsv \
	  > $(HANDOFF_LOGS)/crossings.txt || { cat $(HANDOFF_LOGS)/crossings.txt; exit 1; }
	touch $@

.PRECIOUS: $(HANDOFF_LOGS)/%.sha256

HANDOFF_DONE := $(HANDOFF_LOGS)/crossings.done $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/$(level)/collect.done $(HANDOFF_LOGS)/$(level)/lef.done \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/$(level)/sdc_$(mode)_$(corner).done \
	  $(HANDOFF_LOGS)/$(level)/readback_$(corner)_$(mode).done)))

# Files of an earlier layout of the folder are removed.
HANDOFF_FILES := crossings.rst crossings_found.tsv $(foreach level,$(HANDOFF_LEVELS),gds/$(level).gds lef/$(level).lef netlist/$(level).v \
	$(foreach corner,$(HANDOFF_CORNERS),lib/$(level)_$(corner).lib spef/$(level)_$(corner).spef \
	  $(foreach mode,$(HANDOFF_MODES),sdc/$(level)_$(mode)_$(corner).sdc)))

$(HANDOFF)/README: $(HANDOFF_DONE) scripts/handoff_manifest.py
	@find $(HANDOFF) -type f $(foreach file,README $(HANDOFF_FILES),! -path $(HANDOFF)/$(file)) -print -delete
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --logs $(HANDOFF_LOGS) --levels $(HANDOFF_LEVELS) \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) > $@.new
	mv $@.new $@

handoff-views: $(HANDOFF)/README
	@cat $<

# A Liberty view without one pin must fail the read-back, and an SDC whose port
# delays lost their reference pin must time differently from the committed one.
HANDOFF_BAD := $(HANDOFF_LOGS)/bad

handoff-check-bad: $(HANDOFF_LOGS)/tbu_slice/lef.done $(HANDOFF_LOGS)/tbu_slice/sdc_func_slow.done \
		$(HANDOFF_LOGS)/tbu_slice/sdc_func_fast.done
	@mkdir -p $(HANDOFF_BAD)
	@sed '/^    pin("cfg_ack") {/,/^    }$$/d' $(HANDOFF)/lib/tbu_slice_slow.lib > $(HANDOFF_BAD)/tbu_slice_slow.lib
	@! grep -q 'pin("cfg_ack")' $(HANDOFF_BAD)/tbu_slice_slow.lib || { echo "handoff-check-bad: pin not removed"; exit 1; }
	@if $(call readback_session,tbu_slice,slow,func,$(HANDOFF_BAD)/tbu_slice_slow.lib,$(HANDOFF_BAD)/readback.log); then \
	  echo "handoff-check-bad: the Liberty without cfg_ack read back"; exit 1; \
	fi
	@grep '^READBACK FAIL' $(HANDOFF_BAD)/readback.log
	@sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF)/sdc/tbu_slice_func_fast.sdc > $(HANDOFF_BAD)/tbu_slice_func_fast.sdc
	@! grep -q reference_pin $(HANDOFF_BAD)/tbu_slice_func_fast.sdc || { echo "handoff-check-bad: reference pins not removed"; exit 1; }
	@$(call sdc_session,tbu_slice,fast,$(HANDOFF_BAD)/tbu_slice_func_fast.sdc,$(HANDOFF_BAD)/sdc.log) \
	  || { tail -20 $(HANDOFF_BAD)/sdc.log; exit 1; }
	@if $(call compare_slack,$(HANDOFF_LOGS)/tbu_slice/sdc_func_fast_committed.log,$(HANDOFF_BAD)/sdc.log); then \
	  echo "handoff-check-bad: the SDC without reference pins timed like the committed one"; exit 1; \
	fi
	@echo "handoff-check-bad: both damaged views failed, as they must"
