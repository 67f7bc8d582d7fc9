# The project's own sign-off scripts, for the targets that the sign-off command does not judge

BUILD ?= build
OWN_DIR ?= $(GRADE_BUILD)/signoff_own
OWN_SCRIPTS := scripts/signoff
OWN_PLATFORM := $(FLOW_HOME)/platforms/asap7
OWN_STA ?= sta
OWN_VERILATOR ?= verilator
OWN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: signoff-own signoff-own-bad

# Inputs
# Every input can be pointed elsewhere, for example at placed netlists while
# no routed level exists yet.
OWN_FINAL_tbu_slice ?= $(BUILD)/signoff/$(SIGNOFF_tbu_slice)/layout/final.v
OWN_FINAL_colfax_tbu ?= $(BUILD)/signoff/$(SIGNOFF_colfax_tbu)/layout/final.v
OWN_SPEF_tbu_slice_slow ?= $(BUILD)/signoff/$(SIGNOFF_tbu_slice)/parasitics/SS.spef
OWN_SPEF_tbu_slice_fast ?= $(BUILD)/signoff/$(SIGNOFF_tbu_slice)/parasitics/FF.spef
OWN_SPEF_colfax_tbu_slow ?= $(BUILD)/signoff/$(SIGNOFF_colfax_tbu)/parasitics/SS.spef
OWN_SPEF_colfax_tbu_fast ?= $(BUILD)/signoff/$(SIGNOFF_colfax_tbu)/parasitics/FF.spef
OWN_DEF_tbu_slice ?= $(GRADE_BUILD)/flow/tbu_slice/final.def
OWN_DEF_colfax_tbu ?= $(GRADE_BUILD)/flow/colfax_tbu/final.def
OWN_PLAN_tbu_slice ?= $(GRADE_BUILD)/flow/tbu_slice/floorplan/floorplan.json
OWN_PLAN_colfax_tbu ?= $(GRADE_BUILD)/flow/colfax_tbu/floorplan/floorplan.json
OWN_SLICE_LEF ?= $(GRADE_BUILD)/flow/tbu_slice/tbu_slice.lef
OWN_CROSSINGS ?= $(BUILD)/signoff/$(SIGNOFF_colfax_tbu)/crossings/crossings.tsv
OWN_GDS_tbu_slice ?= $(GRADE_BUILD)/flow/tbu_slice/final.gds
OWN_GDS_colfax_tbu ?= $(GRADE_BUILD)/flow/colfax_tbu/final.gds
OWN_GAPS_THREADS ?= 4

OWN_CELL_LEFS := $(OWN_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(OWN_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(OWN_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(OWN_PLATFORM)/lef/fakeram_256x64.lef \
	$(OWN_PLATFORM)/lef/fakeram7_128x64.lef
OWN_MODEL_LIBS = $(wildcard $(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*) \
	$(wildcard $(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*) \
	$(wildcard $(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*)
OWN_MODELS := tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv
OWN_SETTINGS = flow/flow.mk flow/grade_$(GRADE).mk flow/tbu_slice/config.mk flow/colfax_tbu/config.mk \
	signoff/$(SIGNOFF_tbu_slice).toml signoff/$(SIGNOFF_colfax_tbu).toml designs/$(SIGNOFF_tbu_slice).json \
	designs/$(SIGNOFF_colfax_tbu).json
OWN_NETLISTS = $(GRADE_BUILD)/synth/tbu_slice/synth.v $(GRADE_BUILD)/synth/colfax_tbu/synth.v \
	$(GRADE_BUILD)/flow/tbu_slice/tbu_slice_placed.v $(GRADE_BUILD)/flow/colfax_tbu/colfax_tbu_placed.v \
	$(OWN_FINAL_tbu_slice) $(OWN_FINAL_colfax_tbu)

# 38 SRAMs: nine in each slice and two in the top
OWN_SRAMS := 38

# Checks
OWN_CHECKS := flat_timing clock_insertion scan_shift_slice scan_shift_top floorplan_slice floorplan_top \
	slvt_share no_256x128 crossing_inventory xcheck metal_gaps_slice metal_gaps_top

# Each check's log keeps its whole output; the summary shows the verdict lines.
signoff-own:
	@mkdir -p $(OWN_DIR)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(OWN_MAKE) own-$$check > $(OWN_DIR)/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=PASS; else failed=$$((failed + 1)); verdict=FAIL; fi; \
	  line=$$(grep -E '^[a-z_0-9]+: (PASS|FAIL|pass)' $(OWN_DIR)/$$check.log | tail -n 1); \
	  printf '%-4s %-20s %s\n' $$verdict $$check "$${line:-no verdict line, see $(OWN_DIR)/$$check.log}"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: $(addprefix own-,$(OWN_CHECKS))

own-flat_timing:
	PLATFORM_DIR=$(OWN_PLATFORM) python3 $(OWN_SCRIPTS)/flat_timing.py --sta $(OWN_STA) --top $(GRADE_TOP_MODULE) \
	  --top-netlist $(OWN_FINAL_colfax_tbu) --block-netlist $(OWN_FINAL_tbu_slice) \
	  --instances u_slice0 u_slice1 u_slice2 u_slice3 \
	  --spef top_slow=$(OWN_SPEF_colfax_tbu_slow) top_fast=$(OWN_SPEF_colfax_tbu_fast) \
	    block_slow=$(OWN_SPEF_tbu_slice_slow) block_fast=$(OWN_SPEF_tbu_slice_fast) \
	  --mode func=constraints/$(CONFIG_colfax_tbu)_func.sdc shift=constraints/$(CONFIG_colfax_tbu)_shift.sdc \
	  --out $(OWN_DIR)/flat

# Read from the slow-corner session of the flat timing run
own-clock_insertion:
	python3 $(OWN_SCRIPTS)/clock_insertion.py --report $(OWN_DIR)/flat/func_slow.rpt --macros $(OWN_SRAMS)

own-scan_shift_slice:
	python3 $(OWN_SCRIPTS)/scan_shift.py --level $(GRADE_SLICE_MODULE) --netlist $(OWN_FINAL_tbu_slice) --chains 4 \
	  --liberty $(OWN_MODEL_LIBS) --models $(OWN_MODELS) --verilator $(OWN_VERILATOR) --out $(OWN_DIR)/scan_tbu_slice

own-scan_shift_top:
	python3 $(OWN_SCRIPTS)/scan_shift.py --level $(GRADE_TOP_MODULE) --netlist $(OWN_FINAL_colfax_tbu) $(OWN_FINAL_tbu_slice) \
	  --chains 19 --liberty $(OWN_MODEL_LIBS) --models $(OWN_MODELS) --verilator $(OWN_VERILATOR) \
	  --out $(OWN_DIR)/scan_colfax_tbu

own-floorplan_slice:
	python3 $(OWN_SCRIPTS)/floorplan_targets.py --level tbu_slice --def $(OWN_DEF_tbu_slice) \
	  --plan $(OWN_PLAN_tbu_slice) --config flow/tbu_slice/config.mk --lef $(OWN_CELL_LEFS)

own-floorplan_top:
	python3 $(OWN_SCRIPTS)/floorplan_targets.py --level colfax_tbu --def $(OWN_DEF_colfax_tbu) \
	  --plan $(OWN_PLAN_colfax_tbu) --config flow/colfax_tbu/config.mk --lef $(OWN_CELL_LEFS) $(OWN_SLICE_LEF)

own-slvt_share:
	python3 $(OWN_SCRIPTS)/slvt_share.py $(GRADE_SLICE_MODULE)=$(OWN_FINAL_tbu_slice) $(GRADE_TOP_MODULE)=$(OWN_FINAL_colfax_tbu)

# The flow's resolved settings list the LEFs that it really read. The placed
# netlists are written only on demand, so a clean build asks for them here.
own-no_256x128: $(WORK_tbu_slice)/placed.done $(WORK_colfax_tbu)/placed.done
	python3 $(OWN_SCRIPTS)/no_256x128.py --netlist $(OWN_NETLISTS) \
	  --config $(OWN_SETTINGS) $(GRADE_BUILD)/flow/tbu_slice/settings.txt $(GRADE_BUILD)/flow/colfax_tbu/settings.txt

own-crossing_inventory:
	python3 $(OWN_SCRIPTS)/crossing_inventory.py --inventory doc/crossings.rst --found $(OWN_CROSSINGS)

# Gaps on M1 to M3, M8 and M9 at every edge length, over the whole die, which
# the sign-off command's deck does not judge (signoff/pending)
own-metal_gaps_slice:
	python3 $(OWN_SCRIPTS)/metal_gaps.py --gds $(OWN_GDS_tbu_slice) --level $(SIGNOFF_tbu_slice) \
	  --out $(OWN_DIR)/gaps_tbu_slice --threads $(OWN_GAPS_THREADS)

own-metal_gaps_top:
	python3 $(OWN_SCRIPTS)/metal_gaps.py --gds $(OWN_GDS_colfax_tbu) --level $(SIGNOFF_colfax_tbu) \
	  --out $(OWN_DIR)/gaps_colfax_tbu --threads $(OWN_GAPS_THREADS)

# Four-state run of the bench on the sources of the levels judged
own-xcheck: $(if $(filter gpu,$(GRADE)),$(GPU_SRC)/copy.done)
	$(OWN_MAKE) xcheck \
	  $(if $(filter gpu,$(GRADE)),BENCH_SOURCES="$(GPU_BENCH_SOURCES)" XCHECK_DEFINES="$(GPU_BENCH_DEFINES)")

# Bad cases
# Each runs a script on its input in tests/cases and passes only when the
# script fails for the reason that the case was made for.
OWN_CASES := tests/cases
OWN_BAD := flat_timing clock_insertion scan_shift floorplan_targets slvt_share no_256x128 crossing_inventory \
	metal_gaps

signoff-own-bad:
	@mkdir -p $(OWN_DIR)/bad
	@passed=0; failed=0; \
	for case in $(OWN_BAD); do \
	  if $(OWN_MAKE) own-bad-$$case > $(OWN_DIR)/bad/$$case.log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass $$case: the bad case failed as it must"; \
	  else failed=$$((failed + 1)); echo "FAIL $$case: see $(OWN_DIR)/bad/$$case.log"; tail -n 5 $(OWN_DIR)/bad/$$case.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# $(call own_expect_fail,COMMAND,TEXT): the command must fail and print TEXT
own_expect_fail = log=$(OWN_DIR)/bad/$@.out; \
	if $(1) > $$log 2>&1; then cat $$log; echo "$@: the bad case passed"; exit 1; fi; \
	cat $$log; grep -q -e '$(2)' $$log || { echo "$@: failed, but not with '$(2)'"; exit 1; }

.PHONY: $(addprefix own-bad-,$(OWN_BAD))

OWN_FLAT_CASE = PLATFORM_DIR=$(OWN_PLATFORM) python3 $(OWN_SCRIPTS)/flat_timing.py --sta $(OWN_STA) \
	--top-netlist $(1)/top.v --block-netlist $(1)/slice.v --instances u_slice0 u_slice1 \
	--spef top_slow=$(1)/top.spef top_fast=$(1)/top.spef block_slow=$(1)/slice.spef block_fast=$(1)/slice.spef \
	--mode func=$(1)/func.sdc --out $(OWN_DIR)/bad/$(2)

own-bad-flat_timing:
	@mkdir -p $(OWN_DIR)/bad
	@$(call own_expect_fail,$(call OWN_FLAT_CASE,$(OWN_CASES)/signoff_flat_timing,flat),worst setup -)

own-bad-clock_insertion:
	@mkdir -p $(OWN_DIR)/bad
	@$(call OWN_FLAT_CASE,$(OWN_CASES)/signoff_clock_insertion,insertion) > $(OWN_DIR)/bad/insertion.log 2>&1 || true
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/clock_insertion.py --report $(OWN_DIR)/bad/insertion/func_slow.rpt \
	  --macros 0,pins over)

own-bad-scan_shift:
	@mkdir -p $(OWN_DIR)/bad
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/scan_shift.py --level tbu_slice \
	  --netlist $(OWN_CASES)/signoff_scan_shift/chain.v --chains 2 --liberty $(OWN_MODEL_LIBS) \
	  --models tb/models/ICGx2_ASAP7_75t_R.sv --verilator $(OWN_VERILATOR) --out $(OWN_DIR)/bad/scan,chain 1: .* bits wrong)

own-bad-floorplan_targets:
	@mkdir -p $(OWN_DIR)/bad
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/floorplan_targets.py --level colfax_tbu \
	  --def $(OWN_CASES)/signoff_floorplan_targets/placed.def --plan $(OWN_CASES)/signoff_floorplan_targets/floorplan.json \
	  --config $(OWN_CASES)/signoff_floorplan_targets/config.mk --lef $(OWN_CASES)/signoff_floorplan_targets/slice.lef,channel of 20.000 um)
	@grep -q 'aspect 3.000 is outside' $(OWN_DIR)/bad/$@.out && grep -q 'pin m0_req_valid on N, not S' $(OWN_DIR)/bad/$@.out \
	  || { echo "$@: the aspect or pin-side miss is not reported"; exit 1; }

own-bad-slvt_share:
	@mkdir -p $(OWN_DIR)/bad
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/slvt_share.py tbu_slice=$(OWN_CASES)/signoff_slvt_share/netlist.v,share 66.7%)

own-bad-no_256x128:
	@mkdir -p $(OWN_DIR)/bad
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/no_256x128.py --netlist $(OWN_CASES)/signoff_no_256x128/netlist.v \
	  --config $(OWN_CASES)/signoff_no_256x128/config.mk,2 uses of the 256x128)

own-bad-crossing_inventory:
	@mkdir -p $(OWN_DIR)/bad
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/crossing_inventory.py --inventory doc/crossings.rst \
	  --found $(OWN_CASES)/signoff_crossing_inventory/bad.tsv,1 outside the inventory)
	@grep -q 'row X5' $(OWN_DIR)/bad/$@.out || { echo "$@: the missing row X5 is not reported"; exit 1; }
	@python3 $(OWN_SCRIPTS)/crossing_inventory.py --inventory doc/crossings.rst \
	  --found $(OWN_CASES)/signoff_crossing_inventory/good.tsv || { echo "$@: the matching table failed too"; exit 1; }

# The layouts are written at each run: the bad one must fail on its M3, M5
# and M8 gaps, and its good twin must pass
own-bad-metal_gaps:
	@mkdir -p $(OWN_DIR)/bad
	@python3 $(OWN_CASES)/signoff_metal_gaps/make_case.py --out $(OWN_DIR)/bad/gaps_case
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/metal_gaps.py --gds $(OWN_DIR)/bad/gaps_case/bad.gds --level case \
	  --out $(OWN_DIR)/bad/gaps_bad,3 places with a gap under)
	@grep -q 'gap M3 14.0 nm' $(OWN_DIR)/bad/$@.out && grep -q 'gap M5 30.0 nm' $(OWN_DIR)/bad/$@.out \
	  && grep -q 'gap M8 30.0 nm' $(OWN_DIR)/bad/$@.out || { echo "$@: the M3, M5 or M8 gap is not reported"; exit 1; }
	@python3 $(OWN_SCRIPTS)/metal_gaps.py --gds $(OWN_DIR)/bad/gaps_case/good.gds --level case \
	  --out $(OWN_DIR)/bad/gaps_good || { echo "$@: the good twin failed too"; exit 1; }
