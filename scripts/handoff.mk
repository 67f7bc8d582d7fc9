# Hand-off views of both levels for chip integration, collected in one folder
# with a manifest. The routed levels are brought up to date first, and the
# collection then only reads them.
.PHONY: handoff handoff-views handoff-check-bad

# Without GRADE on the command line, every grade in turn
ifeq ($(GRADE_GIVEN),)
handoff handoff-check-bad:
	for grade in $(GRADES); do $(MAKE) --no-print-directory $@ GRADE=$$grade || exit 1; done
else
handoff: $(LEVEL_LAYOUT) slice-views top-views
	$(MAKE) --no-print-directory -j4 handoff-views

HANDOFF_DIR ?= $(GRADE_BUILD)
HANDOFF := $(HANDOFF_DIR)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/handoff_logs
HANDOFF_LEVELS := tbu_slice colfax_tbu
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_THREADS := 4

# Sources of each level's views
HANDOFF_WORK_tbu_slice := $(WORK_tbu_slice)
HANDOFF_WORK_colfax_tbu := $(WORK_colfax_tbu)
HANDOFF_RESULTS_tbu_slice := $(RESULTS_tbu_slice)
HANDOFF_RESULTS_colfax_tbu := $(RESULTS_colfax_tbu)
HANDOFF_STAMP_tbu_slice := $(WORK_tbu_slice)/stamps/final.sha256
HANDOFF_STAMP_colfax_tbu := $(WORK_colfax_tbu)/stamps/final.sha256
HANDOFF_SLICE_VIEWS := $(SLICE_VIEWS)
HANDOFF_GDS_tbu_slice := $(HANDOFF_WORK_tbu_slice)/final.gds
HANDOFF_GDS_colfax_tbu := $(WORK_colfax_tbu)/final.gds
HANDOFF_LEF_tbu_slice := $(HANDOFF_SLICE_VIEWS)/tbu_slice.lef
HANDOFF_LEF_colfax_tbu := $(TOP_VIEWS)/colfax_tbu.lef
handoff_sources = $(HANDOFF_GDS_$(1)) $(HANDOFF_LEF_$(1)) $(HANDOFF_RESULTS_$(1))/6_final.v $(HANDOFF_RESULTS_$(1))/6_final.odb \
	$(HANDOFF_WORK_$(1))/final.def $(if $(filter colfax_tbu,$(1)),doc/crossings.rst)

# What the read-back expects: the layer that the level above lands its supply
# on, each mode's clocks with their periods in ps, and the macros in the GDS
HANDOFF_SUPPLY_LAYER_tbu_slice := M6
HANDOFF_SUPPLY_LAYER_colfax_tbu := M9
HANDOFF_CLOCKS_tbu_slice_func := clk_tbu $(GRADE_PERIOD_PS)
HANDOFF_CLOCKS_tbu_slice_shift := clk_tbu 10000
HANDOFF_CLOCKS_colfax_tbu_func := clk_tbu $(GRADE_PERIOD_PS) clk_fab 2000
HANDOFF_CLOCKS_colfax_tbu_shift := clk_tbu 10000 clk_fab 10000
HANDOFF_GDS_CELLS_tbu_slice := --sram fakeram_256x64=8 --sram fakeram7_128x64=1 --direct fakeram_256x64=8 \
	--direct fakeram7_128x64=1 --macros-total 9
HANDOFF_GDS_CELLS_colfax_tbu := --sram fakeram_256x64=34 --sram fakeram7_128x64=4 --direct fakeram_256x64=2 \
	--direct tbu_slice=4 --macros-total 38

# The kit's cell libraries of one corner: $(call corner_cell_libs,SS)
corner_cell_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
CORNER_CODE_slow := SS
CORNER_CODE_typical := TT
CORNER_CODE_fast := FF

# Timing model of a level and the models it links: $(call handoff_models,LEVEL,MODE,CORNER)
handoff_models = $(if $(filter colfax_tbu,$(1)),$(HANDOFF)/lib/tbu_slice_$(2)_$(3).lib) $(HANDOFF)/lib/$(1)_$(2)_$(3).lib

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

# One session of the SDC script. The top links the slice views that its own
# layout and sign-off read: $(call sdc_session,LEVEL,CORNER,SDC,LOG,SETTINGS)
sdc_session = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) CORNER_NAME=$(2) SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) \
	NETLIST=$(HANDOFF)/netlist/$(1).v SPEF=$(HANDOFF)/spef/$(1)_$(2).spef SDC=$(3) $(5) \
	sta -threads 1 -no_init -exit flow/scripts/handoff_sdc.tcl > $(4) 2>&1

# Read-back session of one level, corner and mode:
# $(call readback_session,LEVEL,CORNER,MODE,LIBERTY,LOG)
readback_session = $(plain_session) LEVEL=$(1) CORNER_NAME=$(2) MODE=$(3) \
	CELL_LIBS="$(call corner_cell_libs,$(CORNER_CODE_$(2)))" VIEW_LIBS="$(strip $(4))" \
	NETLIST=$(HANDOFF)/netlist/$(1).v SPEF=$(HANDOFF)/spef/$(1)_$(2).spef LEF_PINS=$(HANDOFF_LOGS)/$(1)/lef_pins.txt \
	SDC=$(HANDOFF)/sdc/$(1)_$(3)_$(2).sdc CLOCKS="$(HANDOFF_CLOCKS_$(1)_$(3))" \
	sta -threads 1 -no_init -exit flow/scripts/handoff_readback.tcl > $(5) 2>&1; \
	grep -q '^READBACK PASS' $(5) && ! grep -qE '^\[?(WARNING|Warning|ERROR|Error)' $(5)

# Port slack of one boundary session, on the netlist or on the model. These
# run in the layout tool, because the open timing tool passes no clock through
# a clock gate whose test enable is held at 1, and so leaves the gated
# registers untimed in scan shift: $(call boundary_session,LIBERTY,NETLIST,TOP,SDC,LOG,SETTINGS)
boundary_session = $(plain_session) LIBS="$(strip $(1))" NETLIST=$(strip $(2)) TOP=$(strip $(3)) SDC=$(strip $(4)) $(6) \
	$(OPENROAD_EXE) -threads 1 -exit flow/scripts/handoff_boundary.tcl > $(strip $(5)) 2>&1

# GDS read-back: $(call gds_session,LEVEL,GDS,LOG)
gds_session = $(plain_session) python3 scripts/handoff_gds.py --gds $(2) --lef $(HANDOFF)/lef/$(1).lef \
	--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--level $(1) $(HANDOFF_GDS_CELLS_$(1)) --forbid 256x128 > $(3) 2>&1

# Collection of one level
define handoff_collect
$(HANDOFF_LOGS)/$(1)/collect.sha256: FORCE
	$$(call content_stamp,$(call handoff_sources,$(1)))

$(HANDOFF_LOGS)/$(1)/collect.done: $(HANDOFF_LOGS)/$(1)/collect.sha256
	rm -f $(HANDOFF)/gds/$(1).gds $(HANDOFF)/lef/$(1).lef $(HANDOFF)/netlist/$(1).v
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc)
	cp $(HANDOFF_GDS_$(1)) $(HANDOFF)/gds/$(1).gds
	cp $(HANDOFF_LEF_$(1)) $(HANDOFF)/lef/$(1).lef
	cp $(HANDOFF_RESULTS_$(1))/6_final.v $(HANDOFF)/netlist/$(1).v
	$(if $(filter colfax_tbu,$(1)),cp doc/crossings.rst $(HANDOFF)/crossings.rst)
	head -c 12 $(HANDOFF_STAMP_$(1)) > $(HANDOFF_LOGS)/$(1)/layout_inputs.txt
	sha256sum $(HANDOFF_WORK_$(1))/final.def | head -c 12 > $(HANDOFF_LOGS)/$(1)/layout_def.txt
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

# The GDS read back alone, against the LEF
$(HANDOFF_LOGS)/$(1)/gds.sha256: $(HANDOFF_LOGS)/$(1)/collect.sha256 FORCE
	$$(call content_stamp,$$< scripts/handoff_gds.py)

$(HANDOFF_LOGS)/$(1)/gds.done: $(HANDOFF_LOGS)/$(1)/gds.sha256 $(HANDOFF_LOGS)/$(1)/collect.done
	$(call gds_session,$(1),$(HANDOFF)/gds/$(1).gds,$(HANDOFF_LOGS)/$(1)/gds.log) \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)/gds.log; echo "handoff: the GDS of $(1) does not read back"; exit 1; }
	touch $$@

# Parasitics as the sign-off command extracts them from this layout, written
# by a run of its parasitics check alone. Where a whole sign-off run of the
# same layout is in the build folder, its extraction must be the same.
$(HANDOFF_LOGS)/$(1)/parasitics.sha256: $(HANDOFF_LOGS)/$(1)/collect.sha256 FORCE
	$$(call content_stamp,$$< signoff/$(SIGNOFF_$(1)).toml signoff/$(CONFIG_$(1)).limits.toml scripts/handoff_parasitics.py)

$(HANDOFF_LOGS)/$(1)/parasitics.done: $(HANDOFF_LOGS)/$(1)/parasitics.sha256 $(HANDOFF_LOGS)/$(1)/collect.done
	rm -f $(HANDOFF)/spef/$(1)_*
	signoff run signoff/$(SIGNOFF_$(1)).toml --only parasitics --out $(HANDOFF_LOGS)/$(1)/signoff_parasitics \
	  > $(HANDOFF_LOGS)/$(1)/signoff_parasitics.log 2>&1; \
	grep -q '^PASS  parasitics' $(HANDOFF_LOGS)/$(1)/signoff_parasitics.log \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)/signoff_parasitics.log; echo "handoff: the parasitics check of $(1) did not pass"; exit 1; }
	python3 scripts/handoff_parasitics.py --level $(1) --def $(HANDOFF_WORK_$(1))/final.def \
	  --run $(HANDOFF_LOGS)/$(1)/signoff_parasitics --whole-run $(BUILD)/signoff/$(SIGNOFF_$(1)) --out $(HANDOFF)/spef \
	  > $(HANDOFF_LOGS)/$(1)/parasitics.txt || { cat $(HANDOFF_LOGS)/$(1)/parasitics.txt; exit 1; }
	cat $(HANDOFF_LOGS)/$(1)/parasitics.txt
	touch $$@
endef

# Hand-off SDC of one level, mode and corner, written from the committed
# constraints in a session of that corner and timed again from the written file.
# The committed constraints take the register nearest the corner's own mean
# arrival, so each corner gets its own file.
define handoff_sdc
$(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3).sha256: $(HANDOFF_LOGS)/$(1)/parasitics.sha256 \
		$(if $(filter colfax_tbu,$(1)),$(HANDOFF_SLICE_VIEWS)/views.done) FORCE
	$$(call content_stamp,$$(filter %.sha256,$$^) constraints/$(CONFIG_$(1))_$(2).sdc constraints/$(CONFIG_$(1))_flow.sdc \
	  constraints/$(GRADE_SDC).sdc constraints/$(1)_body.sdc constraints/$(1)_shift_body.sdc /opt/signoff/sdc.tcl \
	  flow/scripts/handoff_sdc.tcl flow/scripts/corner_libs.tcl \
	  $(if $(filter colfax_tbu,$(1)),$(HANDOFF_SLICE_VIEWS)/tbu_slice_$(3).lib))

$(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3).done: $(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3).sha256 $(HANDOFF_LOGS)/$(1)/parasitics.done
	rm -f $(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc
	$$(call sdc_session,$(1),$(3),constraints/$(CONFIG_$(1))_$(2).sdc,$(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3)_committed.log, \
	  OUT=$(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc \
	  SDC_FROM="constraints/$(CONFIG_$(1))_$(2).sdc on the routed netlist of layout $$$$(cat $(HANDOFF_LOGS)/$(1)/layout_def.txt) and its sign-off extraction") \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3)_committed.log; exit 1; }
	$$(call sdc_session,$(1),$(3),$(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc,$(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3)_handoff.log) \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3)_handoff.log; exit 1; }
	$$(call compare_slack,$(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3)_committed.log,$(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3)_handoff.log) \
	  > $(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3).txt || { cat $(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3).txt; \
	  echo "handoff: $(1) $(2) times differently at $(3) from the hand-off SDC"; exit 1; }
	@echo "$(1) $(2) $(3): $$$$(cat $(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3).txt)"
	touch $$@
endef

# Timing model of one level, mode and corner, from the hand-off SDC of that
# mode and corner without the clock ports' driving cells, which the model
# would count into every arc. The top links the slice's model of the same
# mode and corner.
define handoff_model
$(HANDOFF_LOGS)/$(1)/model_$(2)_$(3).sha256: $(HANDOFF_LOGS)/$(1)/parasitics.sha256 $(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3).done \
		$(if $(filter colfax_tbu,$(1)),$(HANDOFF_LOGS)/tbu_slice/model_$(2)_$(3).sha256) FORCE
	$$(call content_stamp,$$(filter %.sha256,$$^) $(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc flow/scripts/handoff_model.tcl)

$(HANDOFF_LOGS)/$(1)/model_$(2)_$(3).done: $(HANDOFF_LOGS)/$(1)/model_$(2)_$(3).sha256 $(HANDOFF_LOGS)/$(1)/sdc_$(2)_$(3).done \
		$(if $(filter colfax_tbu,$(1)),$(HANDOFF_LOGS)/tbu_slice/model_$(2)_$(3).done)
	rm -f $(HANDOFF)/lib/$(1)_$(2)_$(3).lib
	grep -vE '^set_driving_cell .*\[get_ports \{clk_(tbu|fab)\}\]$$$$' $(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc \
	  > $(HANDOFF_LOGS)/$(1)/model_$(2)_$(3).sdc
	@removed=$$$$(( $$$$(wc -l < $(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc) - $$$$(wc -l < $(HANDOFF_LOGS)/$(1)/model_$(2)_$(3).sdc) )); \
	clocks=$$$$(grep -c '^create_clock' $(HANDOFF_LOGS)/$(1)/model_$(2)_$(3).sdc); \
	[ $$$$removed -eq $$$$clocks ] || { echo "handoff: $$$$removed driving cells removed for $$$$clocks clocks"; exit 1; }
	LEVEL=$(1) MODE=$(2) CORNER_NAME=$(3) CELL_LIBS="$(call corner_cell_libs,$(CORNER_CODE_$(3)))" \
	  VIEW_LIBS="$(if $(filter colfax_tbu,$(1)),$(HANDOFF)/lib/tbu_slice_$(2)_$(3).lib)" DB=$(HANDOFF_RESULTS_$(1))/6_final.odb \
	  SPEF=$(HANDOFF)/spef/$(1)_$(3).spef SDC=$(HANDOFF_LOGS)/$(1)/model_$(2)_$(3).sdc OUT=$(HANDOFF)/lib/$(1)_$(2)_$(3).lib \
	  $(OPENROAD_EXE) -threads $(HANDOFF_THREADS) -exit flow/scripts/handoff_model.tcl > $(HANDOFF_LOGS)/$(1)/model_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)/model_$(2)_$(3).log; echo "handoff: no model of $(1) in $(2) at $(3)"; exit 1; }
	grep -q 'cell ("\?$(1)"\?)' $(HANDOFF)/lib/$(1)_$(2)_$(3).lib \
	  || { echo "handoff: $(HANDOFF)/lib/$(1)_$(2)_$(3).lib holds no cell $(1)"; exit 1; }
	touch $$@

# The model against the netlist it came from: the worst setup and hold slack
# at each port, with the same parasitics, drive and load, within 5 ps
$(HANDOFF_LOGS)/$(1)/boundary_$(2)_$(3).sha256: $(HANDOFF_LOGS)/$(1)/model_$(2)_$(3).sha256 FORCE
	$$(call content_stamp,$$< flow/scripts/handoff_boundary.tcl scripts/handoff_boundary.py signoff/pending)

$(HANDOFF_LOGS)/$(1)/boundary_$(2)_$(3).done: $(HANDOFF_LOGS)/$(1)/boundary_$(2)_$(3).sha256 \
		$(HANDOFF_LOGS)/$(1)/model_$(2)_$(3).done
	@mkdir -p $(HANDOFF_LOGS)/$(1)/boundary
	python3 scripts/handoff_boundary.py sdc --sdc $(HANDOFF_LOGS)/$(1)/model_$(2)_$(3).sdc \
	  --netlist-sdc $(HANDOFF_LOGS)/$(1)/boundary/netlist_$(2)_$(3).sdc --model-sdc $(HANDOFF_LOGS)/$(1)/boundary/model_$(2)_$(3).sdc \
	  --exceptions $(HANDOFF_LOGS)/$(1)/boundary/exceptions_$(2)_$(3).txt
	python3 scripts/handoff_boundary.py wrapper --netlist $(HANDOFF)/netlist/$(1).v --level $(1) \
	  --out $(HANDOFF_LOGS)/$(1)/boundary/wrapper_$(2)_$(3).v
	$$(call boundary_session,$(call corner_cell_libs,$(CORNER_CODE_$(3))) $(if $(filter colfax_tbu,$(1)),$(HANDOFF)/lib/tbu_slice_$(2)_$(3).lib), \
	  $(HANDOFF)/netlist/$(1).v,$(1),$(HANDOFF_LOGS)/$(1)/boundary/netlist_$(2)_$(3).sdc,$(HANDOFF_LOGS)/$(1)/boundary/netlist_$(2)_$(3).log, \
	  SPEF=$(HANDOFF)/spef/$(1)_$(3).spef) & netlist=$$$$!; \
	$$(call boundary_session,$(call corner_cell_libs,$(CORNER_CODE_$(3))) $(HANDOFF)/lib/$(1)_$(2)_$(3).lib, \
	  $(HANDOFF_LOGS)/$(1)/boundary/wrapper_$(2)_$(3).v,$(1)_boundary,$(HANDOFF_LOGS)/$(1)/boundary/model_$(2)_$(3).sdc, \
	  $(HANDOFF_LOGS)/$(1)/boundary/model_$(2)_$(3).log); model=$$$$?; wait $$$$netlist; netlist=$$$$?; \
	[ $$$$netlist -eq 0 ] && [ $$$$model -eq 0 ] || { tail -5 $(HANDOFF_LOGS)/$(1)/boundary/*_$(2)_$(3).log; \
	  echo "handoff: a boundary session of $(1) $(2) $(3) failed"; exit 1; }
	python3 scripts/handoff_boundary.py compare --label "$(1) $(2) $(3)" \
	  --netlist-log $(HANDOFF_LOGS)/$(1)/boundary/netlist_$(2)_$(3).log --model-log $(HANDOFF_LOGS)/$(1)/boundary/model_$(2)_$(3).log \
	  --exceptions $(HANDOFF_LOGS)/$(1)/boundary/exceptions_$(2)_$(3).txt --table $(HANDOFF_LOGS)/$(1)/boundary_$(2)_$(3).tsv \
	  --pending signoff/pending --level $(CONFIG_$(1)) --mode $(2) --corner $(3) \
	  > $(HANDOFF_LOGS)/$(1)/boundary_$(2)_$(3).txt || { cat $(HANDOFF_LOGS)/$(1)/boundary_$(2)_$(3).txt; exit 1; }
	@cat $(HANDOFF_LOGS)/$(1)/boundary_$(2)_$(3).txt
	touch $$@
endef

# Read-back of one level at one corner in one mode. The top links its slices
# to the slice's model of the same mode and corner.
define handoff_readback
$(HANDOFF_LOGS)/$(1)/readback_$(2)_$(3).sha256: $(HANDOFF_LOGS)/$(1)/model_$(3)_$(2).sha256 $(HANDOFF_LOGS)/$(1)/lef.done \
		$(HANDOFF_LOGS)/$(1)/sdc_$(3)_$(2).done FORCE
	$$(call content_stamp,$$(filter %.sha256,$$^) $(HANDOFF)/sdc/$(1)_$(3)_$(2).sdc $(HANDOFF_LOGS)/$(1)/lef_pins.txt \
	  flow/scripts/handoff_readback.tcl)

$(HANDOFF_LOGS)/$(1)/readback_$(2)_$(3).done: $(HANDOFF_LOGS)/$(1)/readback_$(2)_$(3).sha256 $(HANDOFF_LOGS)/$(1)/lef.done \
		$(HANDOFF_LOGS)/$(1)/model_$(3)_$(2).done
	$$(call readback_session,$(1),$(2),$(3),$(call handoff_models,$(1),$(3),$(2)),$(HANDOFF_LOGS)/$(1)/readback_$(2)_$(3).log) \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)/readback_$(2)_$(3).log; echo "handoff: $(1) does not read back at $(2) in $(3)"; exit 1; }
	touch $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_collect,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call handoff_sdc,$(level),$(mode),$(corner))) $(eval $(call handoff_model,$(level),$(mode),$(corner))))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	$(eval $(call handoff_readback,$(level),$(corner),$(mode))))))

# Crossings of the top as the sign-off command's crossing check finds them on
# this layout, each with its row of the inventory
HANDOFF_CROSSINGS_RUN := $(HANDOFF_LOGS)/crossings_run

$(HANDOFF_LOGS)/crossings.sha256: $(HANDOFF_LOGS)/colfax_tbu/collect.sha256 $(HANDOFF_LOGS)/tbu_slice/collect.sha256 FORCE
	$(call content_stamp,$(filter %.sha256,$^) doc/crossings.rst scripts/signoff/crossing_inventory.py \
	  signoff/$(SIGNOFF_colfax_tbu).toml signoff/$(CONFIG_colfax_tbu).limits.toml)

$(HANDOFF_LOGS)/crossings.done: $(HANDOFF_LOGS)/crossings.sha256 $(HANDOFF_LOGS)/colfax_tbu/collect.done
	rm -f $(HANDOFF)/crossings_found.tsv
	signoff run signoff/$(SIGNOFF_colfax_tbu).toml --only crossings --out $(HANDOFF_CROSSINGS_RUN) > $(HANDOFF_LOGS)/crossings_run.log 2>&1; \
	grep -q '^PASS  crossings' $(HANDOFF_LOGS)/crossings_run.log \
	  || { tail -20 $(HANDOFF_LOGS)/crossings_run.log; echo "handoff: the crossing check of colfax_tbu did not pass"; exit 1; }
	python3 scripts/signoff/crossing_inventory.py --inventory doc/crossings.rst \
	  --found $(HANDOFF_CROSSINGS_RUN)/crossings/crossings.tsv --table $(HANDOFF)/crossings_found.tsv \
	  > $(HANDOFF_LOGS)/crossings.txt || { cat $(HANDOFF_LOGS)/crossings.txt; exit 1; }
	touch $@

.PRECIOUS: $(HANDOFF_LOGS)/%.sha256

HANDOFF_DONE := $(HANDOFF_LOGS)/crossings.done $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_LOGS)/$(level)/,collect.done \
	lef.done gds.done parasitics.done $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),sdc_$(mode)_$(corner).done \
	  model_$(mode)_$(corner).done boundary_$(mode)_$(corner).done readback_$(corner)_$(mode).done))))

# Files of an earlier layout of the folder are removed.
HANDOFF_FILES := crossings.rst crossings_found.tsv $(foreach level,$(HANDOFF_LEVELS),gds/$(level).gds lef/$(level).lef netlist/$(level).v \
	$(foreach corner,$(HANDOFF_CORNERS),spef/$(level)_$(corner).spef \
	  $(foreach mode,$(HANDOFF_MODES),lib/$(level)_$(mode)_$(corner).lib sdc/$(level)_$(mode)_$(corner).sdc)))

$(HANDOFF)/README: $(HANDOFF_DONE) scripts/handoff_manifest.py
	@find $(HANDOFF) -type f $(foreach file,README $(HANDOFF_FILES),! -path $(HANDOFF)/$(file)) -print -delete
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --logs $(HANDOFF_LOGS) --levels $(HANDOFF_LEVELS) \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --period-ps $(GRADE_PERIOD_PS) > $@.new
	mv $@.new $@

handoff-views: $(HANDOFF)/README
	@cat $<

# Damaged views must fail their checks: a Liberty view without one pin, an SDC
# whose port delays lost their reference pin, the slice view that the top's own
# layout reads (layout flow's constraints and extraction) in the boundary
# comparison, and a slice GDS without one of its SRAMs.
HANDOFF_BAD := $(HANDOFF_LOGS)/bad

handoff-check-bad: $(HANDOFF_LOGS)/tbu_slice/lef.done $(HANDOFF_LOGS)/tbu_slice/gds.done $(HANDOFF_LOGS)/tbu_slice/sdc_func_slow.done \
		$(HANDOFF_LOGS)/tbu_slice/sdc_func_fast.done $(HANDOFF_LOGS)/tbu_slice/boundary_func_slow.done \
		$(HANDOFF_SLICE_VIEWS)/views.done
	@mkdir -p $(HANDOFF_BAD)
	@sed '/^    pin("cfg_ack") {/,/^    }$$/d' $(HANDOFF)/lib/tbu_slice_func_slow.lib > $(HANDOFF_BAD)/tbu_slice_func_slow.lib
	@! grep -q 'pin("cfg_ack")' $(HANDOFF_BAD)/tbu_slice_func_slow.lib || { echo "handoff-check-bad: pin not removed"; exit 1; }
	@if $(call readback_session,tbu_slice,slow,func,$(HANDOFF_BAD)/tbu_slice_func_slow.lib,$(HANDOFF_BAD)/readback.log); then \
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
	@$(call boundary_session,$(call corner_cell_libs,SS) $(HANDOFF_SLICE_VIEWS)/tbu_slice_slow.lib, \
	  $(HANDOFF_LOGS)/tbu_slice/boundary/wrapper_func_slow.v,tbu_slice_boundary,$(HANDOFF_LOGS)/tbu_slice/boundary/model_func_slow.sdc, \
	  $(HANDOFF_BAD)/boundary_model.log) || { tail -5 $(HANDOFF_BAD)/boundary_model.log; exit 1; }
	@if python3 scripts/handoff_boundary.py compare --label "tbu_slice func slow, model of the layout flow's constraints and extraction" \
	    --netlist-log $(HANDOFF_LOGS)/tbu_slice/boundary/netlist_func_slow.log --model-log $(HANDOFF_BAD)/boundary_model.log \
	    --exceptions $(HANDOFF_LOGS)/tbu_slice/boundary/exceptions_func_slow.txt --table $(HANDOFF_BAD)/boundary.tsv \
	    --pending signoff/pending --level $(CONFIG_tbu_slice) --mode func --corner slow > $(HANDOFF_BAD)/boundary.txt; then \
	  cat $(HANDOFF_BAD)/boundary.txt; echo "handoff-check-bad: the layout flow's model passed the comparison"; exit 1; \
	fi
	@grep -m 4 'BOUNDARY FAIL' $(HANDOFF_BAD)/boundary.txt
	@python3 scripts/handoff_gds_damage.py --gds $(HANDOFF)/gds/tbu_slice.gds --out $(HANDOFF_BAD)/tbu_slice.gds \
	  --remove-instance fakeram_256x64
	@if $(call gds_session,tbu_slice,$(HANDOFF_BAD)/tbu_slice.gds,$(HANDOFF_BAD)/gds.log); then \
	  echo "handoff-check-bad: the GDS without an SRAM read back"; exit 1; \
	fi
	@grep 'FAIL' $(HANDOFF_BAD)/gds.log
	@echo "handoff-check-bad: all four damaged views failed, as they must"
endif
