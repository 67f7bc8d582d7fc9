# Layout of the slice and the top through placement, on the stock flow

.PHONY: place place-slice place-top cts-slice-trial slice-abstract check-floorplan check-floorplan-top \
	check-floorplan-bad check-flow-bad

FLOW_THREADS ?= 4
FLOW_WORK := $(abspath $(BUILD))/flow
OPENROAD_EXE ?= $(shell command -v openroad)
IMAGE_EXE ?= openroad
YOSYS_EXE ?= yosys
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(PLATFORM_DIR)/lef/fakeram7_128x64.lef
FLOW_SCRIPTS := $(wildcard flow/scripts/*.tcl flow/*/config.mk flow/*/pdn.tcl)

# Inputs of each level
NETLIST_tbu_slice ?= $(BUILD)/synth/tbu_slice/synth.v
NETLIST_colfax_tbu ?= $(BUILD)/synth/colfax_tbu/synth.v
FLOW_SDC_tbu_slice ?= constraints/tbu_slice_flow.sdc
FLOW_SDC_colfax_tbu ?= constraints/colfax_tbu_flow.sdc
RTL_tbu_slice ?= $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))
RTL_colfax_tbu ?= $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv))
SCAN_CHAINS_tbu_slice := 0:clk_tbu 1:clk_tbu 2:clk_tbu 3:clk_tbu
SCAN_CHAINS_colfax_tbu := 16:clk_tbu 17:clk_tbu 18:clk_fab
CELL_LIBS := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# The platform's DONT_USE_CELLS is set with '=', so the flops without a scan
# twin can only be added on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# The SRAMs have one view for both corners. A second library of the same
# name is not read, so the fast corner gets a renamed run-time copy.
SRAM_FAST_LIBS := $(FLOW_WORK)/libs/fakeram_256x64_fast.lib $(FLOW_WORK)/libs/fakeram7_128x64_fast.lib

$(FLOW_WORK)/libs/%_fast.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '1s/^library *( *$* *)/library ($*_fast)/' $< > $@
	@head -1 $@ | grep -q '$*_fast' || { echo "$@: library name not replaced"; rm -f $@; exit 1; }

# Stock flow call for one level: $(call stock_flow,LEVEL,TARGETS)
WORK_tbu_slice := $(FLOW_WORK)/tbu_slice
WORK_colfax_tbu := $(FLOW_WORK)/colfax_tbu
RESULTS_tbu_slice := $(WORK_tbu_slice)/results/asap7/tbu_slice/base
RESULTS_colfax_tbu := $(WORK_colfax_tbu)/results/asap7/colfax_tbu/base
stock_flow = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(WORK_$(1)) \
	FLOORPLAN_DIR=$(WORK_$(1))/floorplan FLOW_SDC=$(abspath $(FLOW_SDC_$(1))) \
	SDC_FILE=$(abspath $(FLOW_SDC_$(1))) SCAN_EXCLUDE=$(WORK_$(1))/floorplan/scan_exclude.txt \
	SCAN_CHAINS="$(SCAN_CHAINS_$(1))" SRAM_FAST_LIBS="$(SRAM_FAST_LIBS)" SLICE_VIEWS=$(FLOW_WORK)/tbu_slice/abstract \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	-o $(RESULTS_$(1))/1_2_yosys.v -o $(RESULTS_$(1))/1_2_yosys.sdc $(2)

# Session of the router on a saved step: $(call flow_session,LEVEL,SCRIPT,DB)
flow_session = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) DB=$(3) WORK=$(WORK_$(1)) FLOW_SDC=$(abspath $(FLOW_SDC_$(1))) \
	SLICE_VIEWS=$(FLOW_WORK)/tbu_slice/abstract \
	$(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit $(2)

place: place-slice place-top

# Slice

$(WORK_tbu_slice)/floorplan/floorplan.json: $(NETLIST_tbu_slice) flow/floorplan.py
	python3 flow/floorplan.py tbu_slice --netlist $< --lef $(FLOW_LEFS) --out $(@D)

$(WORK_tbu_slice)/floorplan/scan_exclude.txt: $(RTL_tbu_slice) flow/scan_exclude.py
	@mkdir -p $(@D)
	YOSYS_EXE=$(YOSYS_EXE) python3 flow/scan_exclude.py --top tbu_slice $(addprefix --lib ,$(CELL_LIBS)) \
	  --out $@ $(RTL_tbu_slice)

# The stock flow is run from a clean folder whenever an input changes, because
# it is told not to look at its netlist's date.
$(WORK_tbu_slice)/placed.stamp: $(NETLIST_tbu_slice) $(FLOW_SDC_tbu_slice) $(FLOW_SCRIPTS) $(SRAM_FAST_LIBS) \
		$(WORK_tbu_slice)/floorplan/floorplan.json $(WORK_tbu_slice)/floorplan/scan_exclude.txt
	rm -rf $(WORK_tbu_slice)/results $(WORK_tbu_slice)/logs $(WORK_tbu_slice)/reports $(WORK_tbu_slice)/objects
	mkdir -p $(RESULTS_tbu_slice)
	cp $(NETLIST_tbu_slice) $(RESULTS_tbu_slice)/1_2_yosys.v
	cp $(FLOW_SDC_tbu_slice) $(RESULTS_tbu_slice)/1_2_yosys.sdc
	/usr/bin/time -f "%e s" -o $(WORK_tbu_slice)/place.time $(call stock_flow,tbu_slice,place)
	touch $@

$(WORK_tbu_slice)/tbu_slice_placed.def: $(WORK_tbu_slice)/placed.stamp flow/scripts/write_def.tcl
	$(call flow_session,tbu_slice,flow/scripts/write_def.tcl,$(RESULTS_tbu_slice)/3_place.odb) > $(WORK_tbu_slice)/write_def.log
	mv $(RESULTS_tbu_slice)/3_place.def $@

place-slice: $(WORK_tbu_slice)/tbu_slice_placed.def
	$(call flow_session,tbu_slice,flow/scripts/report_place.tcl,$(RESULTS_tbu_slice)/3_place.odb) \
	  > $(WORK_tbu_slice)/place_timing.txt
	@tail -8 $(WORK_tbu_slice)/place_timing.txt
	LEVEL=tbu_slice DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$(WORK_tbu_slice)/tbu_slice_placed.png \
	  QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -exit flow/scripts/image.tcl > $(WORK_tbu_slice)/image.log 2>&1 \
	  || { tail -20 $(WORK_tbu_slice)/image.log; exit 1; }
	@echo "place-slice: $$(cat $(WORK_tbu_slice)/place.time) in the stock flow"

cts-slice-trial: $(WORK_tbu_slice)/placed.stamp
	/usr/bin/time -f "%e s" -o $(WORK_tbu_slice)/cts.time $(call stock_flow,tbu_slice,cts)
	$(call flow_session,tbu_slice,flow/scripts/report_clock.tcl,$(RESULTS_tbu_slice)/4_cts.odb) \
	  > $(WORK_tbu_slice)/cts_trial.txt
	@cat $(WORK_tbu_slice)/cts_trial.txt

# Views of the placed slice for the top. Each corner is written in a session
# of its own, from constraints without set_driving_cell.
slice-abstract: $(FLOW_WORK)/tbu_slice/abstract/tbu_slice.lef

$(FLOW_WORK)/tbu_slice/abstract/tbu_slice.lef: $(WORK_tbu_slice)/placed.stamp flow/scripts/abstract.tcl
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(RESULTS_tbu_slice)/3_place.sdc > $(@D)/tbu_slice_views.sdc
	for corner in slow fast; do \
	  CORNER_NAME=$$corner VIEW_SDC=$(@D)/tbu_slice_views.sdc OUT=$(@D) \
	  $(call flow_session,tbu_slice,flow/scripts/abstract.tcl,$(RESULTS_tbu_slice)/3_place.odb) \
	    > $(@D)/abstract_$$corner.log 2>&1 || { tail -20 $(@D)/abstract_$$corner.log; exit 1; }; \
	done

# Top

$(WORK_colfax_tbu)/floorplan/floorplan.json: $(NETLIST_colfax_tbu) flow/floorplan.py $(WORK_tbu_slice)/floorplan/floorplan.json
	python3 flow/floorplan.py colfax_tbu --netlist $< --lef $(FLOW_LEFS) \
	  --slice-plan $(WORK_tbu_slice)/floorplan/floorplan.json --out $(@D)

$(WORK_colfax_tbu)/floorplan/scan_exclude.txt: $(RTL_colfax_tbu) flow/scan_exclude.py
	@mkdir -p $(@D)
	YOSYS_EXE=$(YOSYS_EXE) python3 flow/scan_exclude.py --top colfax_tbu --blackbox tbu_slice \
	  $(addprefix --lib ,$(CELL_LIBS)) --out $@ $(RTL_colfax_tbu)

$(WORK_colfax_tbu)/placed.stamp: $(NETLIST_colfax_tbu) $(FLOW_SDC_colfax_tbu) $(FLOW_SCRIPTS) $(SRAM_FAST_LIBS) \
		$(WORK_colfax_tbu)/floorplan/floorplan.json $(WORK_colfax_tbu)/floorplan/scan_exclude.txt \
		$(FLOW_WORK)/tbu_slice/abstract/tbu_slice.lef
	rm -rf $(WORK_colfax_tbu)/results $(WORK_colfax_tbu)/logs $(WORK_colfax_tbu)/reports $(WORK_colfax_tbu)/objects
	mkdir -p $(RESULTS_colfax_tbu)
	cp $(NETLIST_colfax_tbu) $(RESULTS_colfax_tbu)/1_2_yosys.v
	cp $(FLOW_SDC_colfax_tbu) $(RESULTS_colfax_tbu)/1_2_yosys.sdc
	/usr/bin/time -f "%e s" -o $(WORK_colfax_tbu)/place.time $(call stock_flow,colfax_tbu,place)
	touch $@

$(WORK_colfax_tbu)/colfax_tbu_placed.def: $(WORK_colfax_tbu)/placed.stamp flow/scripts/write_def.tcl
	$(call flow_session,colfax_tbu,flow/scripts/write_def.tcl,$(RESULTS_colfax_tbu)/3_place.odb) > $(WORK_colfax_tbu)/write_def.log
	mv $(RESULTS_colfax_tbu)/3_place.def $@

place-top: $(WORK_colfax_tbu)/colfax_tbu_placed.def
	$(call flow_session,colfax_tbu,flow/scripts/report_place.tcl,$(RESULTS_colfax_tbu)/3_place.odb) \
	  > $(WORK_colfax_tbu)/place_timing.txt
	@tail -8 $(WORK_colfax_tbu)/place_timing.txt
	LEVEL=colfax_tbu DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$(WORK_colfax_tbu)/colfax_tbu_placed.png \
	  SLICE_VIEWS=$(FLOW_WORK)/tbu_slice/abstract QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_EXE) -exit flow/scripts/image.tcl > $(WORK_colfax_tbu)/image.log 2>&1 \
	  || { tail -20 $(WORK_colfax_tbu)/image.log; exit 1; }
	@echo "place-top: $$(cat $(WORK_colfax_tbu)/place.time) in the stock flow"
	$(MAKE) --no-print-directory check-floorplan-top

# Floorplan and scan targets

check_floorplan = python3 flow/check_floorplan.py --def $(1) --plan $(2) --config $(3) --lef $(FLOW_LEFS) $(4)

check-floorplan: $(WORK_tbu_slice)/tbu_slice_placed.def
	$(call check_floorplan,$(WORK_tbu_slice)/tbu_slice_placed.def,$(WORK_tbu_slice)/floorplan/floorplan.json,flow/tbu_slice/config.mk)

check-floorplan-top: $(WORK_colfax_tbu)/colfax_tbu_placed.def
	$(call check_floorplan,$(WORK_colfax_tbu)/colfax_tbu_placed.def,$(WORK_colfax_tbu)/floorplan/floorplan.json,flow/colfax_tbu/config.mk,--lef $(FLOW_WORK)/tbu_slice/abstract/tbu_slice.lef)

check-floorplan-bad:
	@mkdir -p $(FLOW_WORK)
	@if $(call check_floorplan,tests/cases/floorplan_bad/placed.def,tests/cases/floorplan_bad/floorplan.json,tests/cases/floorplan_bad/config.mk) \
	    > $(FLOW_WORK)/check_floorplan_bad.log 2>&1; then \
	  cat $(FLOW_WORK)/check_floorplan_bad.log; echo "check-floorplan-bad: the bad case passed"; exit 1; \
	fi
	@cat $(FLOW_WORK)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the bad case failed, as it must"

# The hook's checks on a damaged copy of the placed slice must stop the run
# and name all four kinds of fault.
check-flow-bad: $(WORK_tbu_slice)/placed.stamp
	@mkdir -p $(FLOW_WORK)
	@if FLOW_DIR=$(abspath flow) $(call flow_session,tbu_slice,tests/cases/flow_checks_bad/run.tcl,$(RESULTS_tbu_slice)/3_place.odb) \
	    > $(FLOW_WORK)/check_flow_bad.log 2>&1; then \
	  echo "check-flow-bad: the damaged slice passed the flow checks"; exit 1; \
	fi
	@grep "FLW-095" $(FLOW_WORK)/check_flow_bad.log | cut -c1-200
	@for fault in "Constraint matches nothing" "unconstrained endpoints" "can be built" "supply pins are unconnected"; do \
	  grep -q "$$fault" $(FLOW_WORK)/check_flow_bad.log || { echo "check-flow-bad: no fault '$$fault'"; exit 1; }; \
	done
	@echo "check-flow-bad: the damaged slice failed on all four kinds of fault, as it must"
