# Layout of the slice and the top on the stock flow, stage by stage

.PHONY: place place-slice place-top layout layout-slice layout-top slice-views \
	check-floorplan check-floorplan-top check-floorplan-bad check-flow-bad

# Threads
# Floorplan and placement run in CI beside other jobs; the later stages get
# more. Results repeat at a fixed count, so the counts stay pinned.
FLOW_THREADS ?= 4
LAYOUT_THREADS ?= 8

FLOW_WORK := $(abspath $(GRADE_BUILD))/flow
OPENROAD_EXE ?= $(shell command -v openroad)
IMAGE_EXE ?= openroad
YOSYS_EXE ?= yosys
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# Inputs of each level
NETLIST_tbu_slice ?= $(GRADE_BUILD)/synth/tbu_slice/synth.v
NETLIST_colfax_tbu ?= $(GRADE_BUILD)/synth/colfax_tbu/synth.v
FLOW_SDC_tbu_slice ?= constraints/$(CONFIG_tbu_slice)_flow.sdc
FLOW_SDC_colfax_tbu ?= constraints/$(CONFIG_colfax_tbu)_flow.sdc
# Files that a level's constraints source, for the stage hashes
SDC_FILES_tbu_slice := constraints/$(GRADE_SDC).sdc constraints/tbu_slice_body.sdc constraints/$(CONFIG_tbu_slice)_func.sdc
SDC_FILES_colfax_tbu := constraints/$(GRADE_SDC).sdc constraints/colfax_tbu_body.sdc constraints/$(CONFIG_colfax_tbu)_func.sdc
# Module of each level: tbu_slice and colfax_tbu, or the derivative's own
MODULE_tbu_slice := $(GRADE_SLICE_MODULE)
MODULE_colfax_tbu := $(GRADE_TOP_MODULE)
# The derivative's sources exist only once derived, so its scan list reads
# them from the copy's stamp
ifeq ($(GRADE),gpu)
RTL_tbu_slice ?= $(GPU_SRC)/copy.done
RTL_colfax_tbu ?= $(GPU_SRC)/copy.done
rtl_files = $$(ls $(GPU_SRC)/rtl/common/*.sv $(GPU_SRC)/rtl/slice/*.sv $(if $(filter colfax_tbu,$(1)),$(GPU_SRC)/rtl/top/*.sv))
else
RTL_tbu_slice ?= $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))
RTL_colfax_tbu ?= $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv))
rtl_files = $(RTL_$(1))
endif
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

# Hand-off views of the routed slice, which the top is built from
SLICE_VIEWS := $(FLOW_WORK)/tbu_slice
SLICE_VIEW_FILES := $(SLICE_VIEWS)/tbu_slice.lef $(SLICE_VIEWS)/tbu_slice_slow.lib \
	$(SLICE_VIEWS)/tbu_slice_typical.lib $(SLICE_VIEWS)/tbu_slice_fast.lib $(SLICE_VIEWS)/tbu_slice_clock.txt \
	$(SLICE_VIEWS)/tbu_slice_beyond.txt

# Stock flow call for one level: $(call stock_flow,LEVEL,TARGETS,THREADS)
WORK_tbu_slice := $(FLOW_WORK)/tbu_slice
WORK_colfax_tbu := $(FLOW_WORK)/colfax_tbu
RESULTS_tbu_slice := $(WORK_tbu_slice)/results/asap7/tbu_slice/base
RESULTS_colfax_tbu := $(WORK_colfax_tbu)/results/asap7/colfax_tbu/base
LOGS_tbu_slice := $(WORK_tbu_slice)/logs/asap7/tbu_slice/base
LOGS_colfax_tbu := $(WORK_colfax_tbu)/logs/asap7/colfax_tbu/base
REPORTS_tbu_slice := $(WORK_tbu_slice)/reports/asap7/tbu_slice/base
REPORTS_colfax_tbu := $(WORK_colfax_tbu)/reports/asap7/colfax_tbu/base
stock_flow = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) DESIGN_NAME=$(MODULE_$(1)) SLICE_MODULE=$(GRADE_SLICE_MODULE) WORK_HOME=$(WORK_$(1)) \
	FLOORPLAN_DIR=$(WORK_$(1))/floorplan FLOW_SDC=$(abspath $(FLOW_SDC_$(1))) \
	SDC_FILE=$(abspath $(FLOW_SDC_$(1))) SCAN_EXCLUDE=$(WORK_$(1))/floorplan/scan_exclude.txt \
	SCAN_CHAINS="$(SCAN_CHAINS_$(1))" SRAM_FAST_LIBS="$(SRAM_FAST_LIBS)" SLICE_VIEWS=$(SLICE_VIEWS) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(3) DONT_USE_CELLS="$(DONT_USE)" GRADE=$(GRADE) $(2)

# Session of the router on a saved step: $(call flow_session,LEVEL,SCRIPT,DB)
flow_session = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) SLICE_MODULE=$(GRADE_SLICE_MODULE) DB=$(3) WORK=$(WORK_$(1)) FLOW_SDC=$(abspath $(FLOW_SDC_$(1))) \
	SLICE_VIEWS=$(SLICE_VIEWS) $(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit $(2)

# Stages
# Each stage is redone when the hash of what it reads changes: its settings,
# the project files they name, its own files and the stage before. Dates play
# no part, so a fresh checkout of unchanged sources rebuilds nothing that is
# already built. A redone stage removes its own results and every later one.
LAYOUT_STAGES := floorplan place cts grt route final
before_place := floorplan
before_cts := place
before_grt := cts
before_route := grt
before_final := route
later_floorplan := floorplan place cts grt route final
later_place := place cts grt route final
later_cts := cts grt route final
later_grt := grt route final
later_route := route final
later_final := final

STEPS_floorplan := do-1_synth do-floorplan
STEPS_place := do-place
STEPS_cts := do-cts
STEPS_grt := do-5_1_grt
STEPS_route := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
STEPS_final := do-finish do-gds

RESULTS_OF_floorplan := 1_* 2_*
RESULTS_OF_place := 3_*
RESULTS_OF_cts := 4_*
RESULTS_OF_grt := 5_1_* route.guide
RESULTS_OF_route := 5_2_* 5_3_* 5_route.*
RESULTS_OF_final := 6_*

THREADS_floorplan := $(FLOW_THREADS)
THREADS_place := $(FLOW_THREADS)
THREADS_cts := $(LAYOUT_THREADS)
THREADS_grt := $(LAYOUT_THREADS)
THREADS_route := $(LAYOUT_THREADS)
THREADS_final := $(LAYOUT_THREADS)

# Files a stage reads that no setting names, hooks sourced by hooks among them
STAGE_FILES_floorplan = $(NETLIST_$(1)) /opt/signoff/sdc.tcl $(SDC_FILES_$(1))
STAGE_FILES_place = flow/scripts/flow_checks.tcl flow/scripts/checks_global_place.tcl flow/scripts/port_nets.tcl \
	flow/scripts/place_reset_stages.tcl
STAGE_FILES_cts = flow/scripts/cts_post.tcl flow/scripts/scan_order.tcl flow/scripts/clock_trunk.tcl flow/scripts/balance_slice_clocks.tcl \
	$(if $(filter colfax_tbu,$(1)),$(SLICE_VIEWS)/tbu_slice_clock.txt)
STAGE_FILES_grt = flow/scripts/balance_slice_clocks.tcl flow/scripts/grt_design_repair.tcl \
	$(if $(filter colfax_tbu,$(1)),$(SLICE_VIEWS)/tbu_slice_beyond.txt)
STAGE_FILES_route =
STAGE_FILES_final = $(if $(GRADE_SLICE_HOLD_ECO)$(GRADE_TOP_HOLD_ECO),flow/eco/hold_pick.tcl flow/eco/hold_apply.tcl \
	flow/eco/hold_setup.tcl)

# The grade's file may ask for the hold ECO on a routed level, run at the
# end of its final stage
POST_STAGE_tbu_slice_final := $(if $(GRADE_SLICE_HOLD_ECO),slice-hold-eco)
POST_STAGE_colfax_tbu_final := $(if $(GRADE_TOP_HOLD_ECO),top-hold-eco)

# Everything handed on from a level, removed whenever one of its stages is redone
HANDOFF_tbu_slice := $(WORK_tbu_slice)/final.def $(WORK_tbu_slice)/final.gds $(SLICE_VIEW_FILES) \
	$(WORK_tbu_slice)/views.done $(WORK_tbu_slice)/run_summary.txt $(WORK_tbu_slice)/tbu_slice_routed.png
HANDOFF_colfax_tbu := $(WORK_colfax_tbu)/final.def $(WORK_colfax_tbu)/final.gds \
	$(WORK_colfax_tbu)/run_summary.txt $(WORK_colfax_tbu)/colfax_tbu_routed.png

FORCE:

# Hash stamp of some files' content, rewritten only when it changes:
# $(call content_stamp,FILES)
content_stamp = @mkdir -p $(@D); sha256sum $(1) | sed 's| .*||' | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Settings as the stock flow sees them, printed one a line
SETTING_NAMES_EXTRA := FLOW_SDC SDC_FILE SCAN_EXCLUDE SCAN_CHAINS SRAM_FAST_LIBS SLICE_VIEWS DONT_USE_CELLS \
	FLOORPLAN_DIR
setting_names = FLOW_HOME=$(FLOW_HOME) python3 flow/stage_hash.py --names --config flow/$(1)/config.mk flow/grade_$(GRADE).mk \
	--extra $(SETTING_NAMES_EXTRA)

$(WORK_tbu_slice)/settings.txt: $(WORK_tbu_slice)/floorplan/floorplan.json FORCE
$(WORK_colfax_tbu)/settings.txt: $(WORK_colfax_tbu)/floorplan/floorplan.json $(SLICE_VIEWS)/views.done \
		$(WORK_tbu_slice)/final.gds FORCE
$(FLOW_WORK)/%/settings.txt: $(SRAM_FAST_LIBS)
	@names=$$($(call setting_names,$*)) || exit 1; \
	$(call stock_flow,$*,$$(printf 'print-%s ' $$names),1) > $@.new 2> $(@D)/settings.log \
	  || { tail -20 $(@D)/settings.log; exit 1; }
	@mv $@.new $@

.PRECIOUS: $(FLOW_WORK)/%/settings.txt

define layout_stage
$(WORK_$(1))/stamps/$(2).sha256: $(WORK_$(1))/settings.txt $(if $(before_$(2)),$(WORK_$(1))/stamps/$(before_$(2)).sha256) FORCE
	@mkdir -p $$(@D)
	@FLOW_HOME=$(FLOW_HOME) python3 flow/stage_hash.py --stage $(2) --settings $(WORK_$(1))/settings.txt \
	  --config flow/$(1)/config.mk flow/grade_$(GRADE).mk --extra $(SETTING_NAMES_EXTRA) \
	  $(if $(before_$(2)),--previous $(WORK_$(1))/stamps/$(before_$(2)).sha256) \
	  --files $(call STAGE_FILES_$(2),$(1)) --words "$$$$($(OPENROAD_EXE) -version)" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs of $(2) changed"; fi

$(WORK_$(1))/stamps/$(2).done: $(WORK_$(1))/stamps/$(2).sha256 $(if $(before_$(2)),$(WORK_$(1))/stamps/$(before_$(2)).done)
	@echo "$(1): removing the results of $(later_$(2)) and the hand-off files"
	@rm -f $(foreach stage,$(later_$(2)),$(addprefix $(RESULTS_$(1))/,$(RESULTS_OF_$(stage))) $(WORK_$(1))/stamps/$(stage).done) \
	  $(HANDOFF_$(1))
	@mkdir -p $(RESULTS_$(1))
	$(if $(filter floorplan,$(2)),cp $(NETLIST_$(1)) $(RESULTS_$(1))/1_2_yosys.v)
	$(if $(filter floorplan,$(2)),cp $(FLOW_SDC_$(1)) $(RESULTS_$(1))/1_2_yosys.sdc)
	@echo "$(1): $(2) with $(THREADS_$(2)) threads, log in $(WORK_$(1))/stage_$(2).log"
	@start=$$$$(date +%s); \
	$(call stock_flow,$(1),$(STEPS_$(2)),$(THREADS_$(2))) > $(WORK_$(1))/stage_$(2).log 2>&1 \
	  || { tail -30 $(WORK_$(1))/stage_$(2).log; echo "$(1): $(2) failed"; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $(WORK_$(1))/stamps/$(2).seconds
	$(if $(POST_STAGE_$(1)_$(2)),$(MAKE) --no-print-directory $(POST_STAGE_$(1)_$(2)))
	touch $$@

.PRECIOUS: $(WORK_$(1))/stamps/$(2).sha256
endef

$(foreach level,tbu_slice colfax_tbu,$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(level),$(stage)))))

place: place-slice place-top

# Slice

# Hold ECO on a routed level: hold buffers that their paths no longer need
# are picked on the final database with its extraction, at the sign-off's
# constraints, taken out of the routed database before the final stage, and
# the final stage runs again. The routed database before the ECO is kept
# beside it. With SETUP set, only buffers on paths that miss setup are tried.
# $(call hold_eco,LEVEL,SETUP)
hold_eco_setting = $$(sed -n 's/^$(2): *//p' $(WORK_$(1))/settings.txt)
hold_eco_session = env -u FLOW_SDC FLOW_DIR=$(abspath flow) ECO_DIR=$(WORK_$(1))/hold_eco PLATFORM_DIR=$(PLATFORM_DIR) \
	LEVEL=$(1) SLICE_MODULE=$(GRADE_SLICE_MODULE) SLICE_VIEWS=$(SLICE_VIEWS) \
	SDC_IN=constraints/$(CONFIG_$(1))_func.sdc DB_IN=$(RESULTS_$(1))/6_final.odb SPEF_IN=$(RESULTS_$(1))/6_final.spef

define hold_eco
	@mkdir -p $(WORK_$(1))/hold_eco
	@if [ -e $(RESULTS_$(1))/5_route.before_eco.odb ]; then \
	  cp $(RESULTS_$(1))/5_route.before_eco.odb $(RESULTS_$(1))/5_route.odb; \
	  $(call stock_flow,$(1),do-finish,$(THREADS_final)) > $(WORK_$(1))/hold_eco/final_before.log 2>&1 \
	    || { tail -30 $(WORK_$(1))/hold_eco/final_before.log; echo "$(1): final stage before the hold ECO failed"; exit 1; }; \
	else \
	  cp $(RESULTS_$(1))/5_route.odb $(RESULTS_$(1))/5_route.before_eco.odb; \
	fi
	@echo "$(1): hold ECO, logs in $(WORK_$(1))/hold_eco"
	$(if $(2),$(hold_eco_session) $(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit flow/eco/hold_setup.tcl \
	  > $(WORK_$(1))/hold_eco/setup.log 2>&1 || { tail -30 $(WORK_$(1))/hold_eco/setup.log; echo "$(1): hold ECO setup list failed"; exit 1; })
	$(hold_eco_session) HOLD_SLACK_MARGIN=$(call hold_eco_setting,$(1),HOLD_SLACK_MARGIN) \
	  $(if $(2),HOLD_ECO_ONLY=$(WORK_$(1))/hold_eco/hold_setup.txt) \
	  $(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit flow/eco/hold_pick.tcl \
	  > $(WORK_$(1))/hold_eco/pick.log 2>&1 || { tail -30 $(WORK_$(1))/hold_eco/pick.log; echo "$(1): hold ECO pick failed"; exit 1; }
	FLOW_DIR=$(abspath flow) ECO_DIR=$(WORK_$(1))/hold_eco PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) SLICE_VIEWS=$(SLICE_VIEWS) \
	  DB_IN=$(RESULTS_$(1))/5_route.before_eco.odb DB_OUT=$(RESULTS_$(1))/5_route.odb \
	  FASTROUTE_TCL=$(call hold_eco_setting,$(1),FASTROUTE_TCL) MIN_ROUTING_LAYER=$(call hold_eco_setting,$(1),MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call hold_eco_setting,$(1),MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call hold_eco_setting,$(1),MIN_CLK_ROUTING_LAYER) \
	  FILL_CELLS="$(call hold_eco_setting,$(1),FILL_CELLS)" \
	  DETAILED_ROUTE_END_ITERATION=$(call hold_eco_setting,$(1),DETAILED_ROUTE_END_ITERATION) \
	  $(OPENROAD_EXE) -threads $(LAYOUT_THREADS) -exit flow/eco/hold_apply.tcl \
	  > $(WORK_$(1))/hold_eco/apply.log 2>&1 || { tail -30 $(WORK_$(1))/hold_eco/apply.log; echo "$(1): hold ECO failed"; exit 1; }
	@grep -h -e FLW-0974 -e FLW-0976 -e FLW-0975 $(WORK_$(1))/hold_eco/*.log
	$(call stock_flow,$(1),do-finish do-gds,$(THREADS_final)) > $(WORK_$(1))/hold_eco/final.log 2>&1 \
	  || { tail -30 $(WORK_$(1))/hold_eco/final.log; echo "$(1): final stage after the hold ECO failed"; exit 1; }
endef

.PHONY: slice-hold-eco top-hold-eco
slice-hold-eco:
	$(call hold_eco,tbu_slice,)

top-hold-eco:
	$(call hold_eco,colfax_tbu,setup)

$(WORK_tbu_slice)/floorplan/floorplan.json: $(NETLIST_tbu_slice) flow/floorplan.py
	python3 flow/floorplan.py tbu_slice --module $(MODULE_tbu_slice) --netlist $< --lef $(FLOW_LEFS) \
	  $(if $(filter gpu,$(GRADE)),--outline measured) --out $(@D)

$(WORK_tbu_slice)/floorplan/scan_exclude.txt: $(RTL_tbu_slice) flow/scan_exclude.py
	@mkdir -p $(@D)
	YOSYS_EXE=$(YOSYS_EXE) python3 flow/scan_exclude.py --top $(MODULE_tbu_slice) $(addprefix --lib ,$(CELL_LIBS)) \
	  --out $@ $(call rtl_files,tbu_slice)

$(WORK_tbu_slice)/settings.txt: $(WORK_tbu_slice)/floorplan/scan_exclude.txt

# Placed DEF and netlist of a level, for the floorplan check, the early
# sign-off run and the equivalence check
$(FLOW_WORK)/%/stamps/placed.sha256: $(FLOW_WORK)/%/stamps/place.sha256 FORCE
	$(call content_stamp,$< flow/scripts/write_def.tcl)

$(FLOW_WORK)/%/placed.done: $(FLOW_WORK)/%/stamps/place.done $(FLOW_WORK)/%/stamps/placed.sha256
	OUT=$(@D)/$*_placed $(call flow_session,$*,flow/scripts/write_def.tcl,$(RESULTS_$*)/3_place.odb) \
	  > $(@D)/write_def.log 2>&1 || { tail -20 $(@D)/write_def.log; exit 1; }
	touch $@

place-slice: $(WORK_tbu_slice)/placed.done
	$(call flow_session,tbu_slice,flow/scripts/report_place.tcl,$(RESULTS_tbu_slice)/3_place.odb) \
	  > $(WORK_tbu_slice)/place_timing.txt
	@tail -8 $(WORK_tbu_slice)/place_timing.txt
	LEVEL=tbu_slice DEF=$(WORK_tbu_slice)/tbu_slice_placed.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  IMAGE=$(WORK_tbu_slice)/tbu_slice_placed.png QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_EXE) -exit flow/scripts/image.tcl > $(WORK_tbu_slice)/image.log 2>&1 \
	  || { tail -20 $(WORK_tbu_slice)/image.log; exit 1; }
	@echo "place-slice: floorplan and placement took $$(cat $(WORK_tbu_slice)/stamps/floorplan.seconds) and $$(cat $(WORK_tbu_slice)/stamps/place.seconds) s when last run"

# Routed slice, GDS and the views for the top
layout-slice: $(WORK_tbu_slice)/run_summary.txt
	@cat $<

slice-views: $(SLICE_VIEWS)/views.done

# Each corner is written in a session of its own, because with several loaded
# every view gets the slow clock-to-output. The constraints lose their
# set_driving_cell lines, which would count the clock port's driver into every
# arc.
$(WORK_tbu_slice)/stamps/views.sha256: $(WORK_tbu_slice)/stamps/final.sha256 FORCE
	$(call content_stamp,$< flow/scripts/abstract.tcl flow/scripts/corner_libs.tcl flow/scripts/parasitics.tcl \
	  flow/clip_lef_obs.py flow/beyond_outline.py)

$(SLICE_VIEWS)/views.done: $(WORK_tbu_slice)/stamps/final.done $(WORK_tbu_slice)/stamps/views.sha256 \
		$(WORK_tbu_slice)/final.gds
	grep -v '^set_driving_cell' $(RESULTS_tbu_slice)/6_final.sdc > $(WORK_tbu_slice)/tbu_slice_views.sdc
	for corner in slow typical fast; do \
	  CORNER_NAME=$$corner VIEW_SDC=$(WORK_tbu_slice)/tbu_slice_views.sdc OUT=$(SLICE_VIEWS) \
	  SPEF=$(RESULTS_tbu_slice)/6_final.spef \
	  $(call flow_session,tbu_slice,flow/scripts/abstract.tcl,$(RESULTS_tbu_slice)/6_final.odb) \
	    > $(WORK_tbu_slice)/views_$$corner.log 2>&1 || { tail -20 $(WORK_tbu_slice)/views_$$corner.log; exit 1; }; \
	done
	python3 flow/clip_lef_obs.py $(SLICE_VIEWS)/tbu_slice.lef
	python3 flow/beyond_outline.py --gds $(WORK_tbu_slice)/final.gds --lef $(SLICE_VIEWS)/tbu_slice.lef \
	  --out $(SLICE_VIEWS)/tbu_slice_beyond.txt
	touch $@

# Top

$(WORK_colfax_tbu)/floorplan/floorplan.json: $(NETLIST_colfax_tbu) flow/floorplan.py $(WORK_tbu_slice)/floorplan/floorplan.json
	python3 flow/floorplan.py colfax_tbu --module $(MODULE_colfax_tbu) --slice-module $(MODULE_tbu_slice) \
	  --netlist $< --lef $(FLOW_LEFS) \
	  --slice-plan $(WORK_tbu_slice)/floorplan/floorplan.json --out $(@D)

$(WORK_colfax_tbu)/floorplan/scan_exclude.txt: $(RTL_colfax_tbu) flow/scan_exclude.py
	@mkdir -p $(@D)
	YOSYS_EXE=$(YOSYS_EXE) python3 flow/scan_exclude.py --top $(MODULE_colfax_tbu) --blackbox $(MODULE_tbu_slice) \
	  $(addprefix --lib ,$(CELL_LIBS)) --out $@ $(call rtl_files,colfax_tbu)

$(WORK_colfax_tbu)/settings.txt: $(WORK_colfax_tbu)/floorplan/scan_exclude.txt

place-top: $(WORK_colfax_tbu)/placed.done
	$(call flow_session,colfax_tbu,flow/scripts/report_place.tcl,$(RESULTS_colfax_tbu)/3_place.odb) \
	  > $(WORK_colfax_tbu)/place_timing.txt
	@tail -8 $(WORK_colfax_tbu)/place_timing.txt
	LEVEL=colfax_tbu DEF=$(WORK_colfax_tbu)/colfax_tbu_placed.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  IMAGE=$(WORK_colfax_tbu)/colfax_tbu_placed.png SLICE_VIEWS=$(SLICE_VIEWS) QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_EXE) -exit flow/scripts/image.tcl > $(WORK_colfax_tbu)/image.log 2>&1 \
	  || { tail -20 $(WORK_colfax_tbu)/image.log; exit 1; }
	$(MAKE) --no-print-directory check-floorplan-top

layout-top: $(WORK_colfax_tbu)/run_summary.txt
	@cat $<

# The top's summary adds the slice's own insertion delay to its clock pins
$(WORK_colfax_tbu)/run_summary.txt: $(WORK_tbu_slice)/run_summary.txt

layout: layout-slice layout-top

# Hand-off and summary of a routed level
# The top's GDS holds the slices, merged in by the final stage.
$(FLOW_WORK)/%/final.def: $(FLOW_WORK)/%/stamps/final.done
	cp $(RESULTS_$*)/6_final.def $@

$(FLOW_WORK)/%/final.gds: $(FLOW_WORK)/%/stamps/final.done
	cp $(RESULTS_$*)/6_final.gds $@

.PRECIOUS: $(foreach level,tbu_slice colfax_tbu,$(addprefix $(WORK_$(level))/,final.def final.gds placed.done \
	stamps/placed.sha256 stamps/views.sha256 stamps/summary.sha256))

$(FLOW_WORK)/%/stamps/summary.sha256: $(FLOW_WORK)/%/stamps/final.sha256 FORCE
	$(call content_stamp,$< flow/scripts/report_final.tcl flow/scripts/corner_libs.tcl flow/scripts/image.tcl \
	  flow/summary.py $(SDC_FILES_$*))

$(FLOW_WORK)/%/run_summary.txt: $(FLOW_WORK)/%/final.def $(FLOW_WORK)/%/final.gds $(FLOW_WORK)/%/stamps/summary.sha256
	LEVEL=$* DEF=$(@D)/final.def PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=$(@D)/$*_routed.png \
	  SLICE_VIEWS=$(SLICE_VIEWS) QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_EXE) -exit flow/scripts/image.tcl > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }
	for corner in slow fast; do \
	  CORNER_NAME=$$corner SPEF=$(RESULTS_$*)/6_final.spef SDC=constraints/$(CONFIG_$*)_func.sdc \
	  $(call flow_session,$*,flow/scripts/report_final.tcl,$(RESULTS_$*)/6_final.odb) \
	    > $(@D)/final_$$corner.txt 2>&1 || { tail -20 $(@D)/final_$$corner.txt; exit 1; }; \
	done
	python3 flow/summary.py --level $* --slow $(@D)/final_slow.txt --fast $(@D)/final_fast.txt \
	  --logs $(LOGS_$*) --reports $(REPORTS_$*) --stamps $(@D)/stamps \
	  $(if $(filter colfax_tbu,$*),--block-summary $(WORK_tbu_slice)/run_summary.txt) > $@.new
	mv $@.new $@

# Floorplan and scan targets

check_floorplan = python3 flow/check_floorplan.py --def $(1) --plan $(2) --config $(3) --lef $(FLOW_LEFS) $(4)

check-floorplan: $(WORK_tbu_slice)/placed.done
	$(call check_floorplan,$(WORK_tbu_slice)/tbu_slice_placed.def,$(WORK_tbu_slice)/floorplan/floorplan.json,flow/tbu_slice/config.mk)

check-floorplan-top: $(WORK_colfax_tbu)/placed.done
	$(call check_floorplan,$(WORK_colfax_tbu)/colfax_tbu_placed.def,$(WORK_colfax_tbu)/floorplan/floorplan.json,flow/colfax_tbu/config.mk,--lef $(SLICE_VIEWS)/tbu_slice.lef)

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
check-flow-bad: $(WORK_tbu_slice)/stamps/place.done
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

# Views of the routed top, written like the slice's
TOP_VIEWS := $(WORK_colfax_tbu)/views

top-views: $(TOP_VIEWS)/views.done

$(WORK_colfax_tbu)/stamps/views.sha256: $(WORK_colfax_tbu)/stamps/final.sha256 FORCE
	$(call content_stamp,$< flow/scripts/top_views.tcl flow/scripts/corner_libs.tcl flow/scripts/parasitics.tcl \
	  flow/clip_lef_obs.py)

$(TOP_VIEWS)/views.done: $(WORK_colfax_tbu)/stamps/final.done $(WORK_colfax_tbu)/stamps/views.sha256
	mkdir -p $(TOP_VIEWS)
	grep -v '^set_driving_cell' $(RESULTS_colfax_tbu)/6_final.sdc > $(TOP_VIEWS)/colfax_tbu_views.sdc
	for corner in slow typical fast; do \
	  CORNER_NAME=$$corner VIEW_SDC=$(TOP_VIEWS)/colfax_tbu_views.sdc OUT=$(TOP_VIEWS) \
	  SPEF=$(RESULTS_colfax_tbu)/6_final.spef \
	  $(call flow_session,colfax_tbu,flow/scripts/top_views.tcl,$(RESULTS_colfax_tbu)/6_final.odb) \
	    > $(TOP_VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(TOP_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	python3 flow/clip_lef_obs.py $(TOP_VIEWS)/colfax_tbu.lef
	touch $@

# Worst paths by class of a saved stage, at the slow corner:
#   make path-classes [PATH_LEVEL=colfax_tbu] [PATH_STAGE=5_1_grt] [GRADE=gpu]
# A placed stage is timed with ideal clocks and placement parasitics.
PATH_LEVEL ?= tbu_slice
PATH_STAGE ?= 3_place
PATH_SLACK_MAX ?= 60

.PHONY: path-classes

path-classes:
	CORNER_NAME=slow SDC=constraints/$(CONFIG_$(PATH_LEVEL))_func.sdc SLACK_MAX=$(PATH_SLACK_MAX) \
	  $(if $(filter 3_%,$(PATH_STAGE)),ESTIMATE=placement) \
	  $(call flow_session,$(PATH_LEVEL),flow/scripts/endpoint_paths.tcl,$(RESULTS_$(PATH_LEVEL))/$(PATH_STAGE).odb) \
	  > $(WORK_$(PATH_LEVEL))/paths_$(PATH_STAGE).txt 2>&1 || { tail -20 $(WORK_$(PATH_LEVEL))/paths_$(PATH_STAGE).txt; exit 1; }
	python3 scripts/endpoint_classes.py --level $(PATH_LEVEL) --by-unit --worst 3 $(WORK_$(PATH_LEVEL))/paths_$(PATH_STAGE).txt \
	  | tee $(WORK_$(PATH_LEVEL))/classes_$(PATH_STAGE).txt
