# Pages prefetched from a learned run, on tbu_slice, run by the simulator

BUILD ?= build
VERILATOR ?= verilator
RUN_FILL_DIR := $(BUILD)/units/run_fill
RUN_FILL_BAD_DIR := $(BUILD)/units/run_fill_bad
RUN_FILL_FLAGS := --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Itests/units
RUN_FILL_TIMEOUT := 120
RUN_FILL_TB := tests/units/run_fill_tb.sv
RUN_FILL_HARNESS := tests/units/slice_harness.svh
RUN_FILL_ARB := rtl/slice/slice_arb.sv
RUN_FILL_RTL := $(wildcard rtl/common/*.sv) $(filter-out $(RUN_FILL_ARB),$(wildcard rtl/slice/*.sv)) \
                $(wildcard tb/models/*.sv)
RUN_FILL_BAD_ARB := $(RUN_FILL_BAD_DIR)/slice_arb.sv

.PHONY: unit-run-fill unit-run-fill-bad

# Build the bench into $(1) with slice_arb from $(2)
define run_fill_build
	@mkdir -p $(1)
	@command -v $(VERILATOR) > /dev/null || { echo "unit-run-fill: $(VERILATOR) not found"; exit 1; }
	$(VERILATOR) $(RUN_FILL_FLAGS) --top-module run_fill_tb -Mdir $(1)/obj -o Vrun_fill_tb \
	    $(RUN_FILL_RTL) $(2) $(RUN_FILL_TB) > $(1)/build.log 2>&1 \
	    || { tail -40 $(1)/build.log; echo "unit-run-fill: build in $(1) failed"; exit 1; }
	@test -x $(1)/obj/Vrun_fill_tb || { echo "unit-run-fill: no binary in $(1)/obj"; exit 1; }
endef

# Run the bench in $(1). Sets status, last (the last line without the
# simulator's closing report) and verdict: pass, fail (UNIT FAIL with ERROR
# lines), unreached (UNIT FAIL: case not reached) or none. A time-out, a crash
# or output without a verdict line gives none.
define run_fill_run
	log=$(1)/run_fill.log; \
	rm -f $$log; \
	timeout $(RUN_FILL_TIMEOUT) $(1)/obj/Vrun_fill_tb > $$log 2>&1; status=$$?; \
	last=$$(grep -v -e '^- ' -e '^ *$$' $$log | tail -n 1); \
	errors=$$(grep -c -e '%Error' -e '%Fatal' -e 'Assertion failed' $$log); \
	fails=$$(grep -c '^UNIT FAIL' $$log); \
	if [ $$status -ne 0 ] || [ $$errors -ne 0 ]; then \
	    verdict=none; \
	elif [ "$$last" = "UNIT PASS" ] && [ $$fails -eq 0 ]; then \
	    verdict=pass; \
	elif [ $$fails -eq 1 ] && [ "$${last#UNIT FAIL: case not reached}" != "$$last" ]; then \
	    verdict=unreached; \
	elif [ $$fails -eq 1 ] && [ "$${last#UNIT FAIL: }" != "$$last" ] && grep -q '^ERROR ' $$log; then \
	    verdict=fail; \
	else \
	    verdict=none; \
	fi
endef

$(RUN_FILL_DIR)/obj/Vrun_fill_tb: $(RUN_FILL_RTL) $(RUN_FILL_ARB) $(RUN_FILL_TB) $(RUN_FILL_HARNESS)
	$(call run_fill_build,$(RUN_FILL_DIR),$(RUN_FILL_ARB))

unit-run-fill: $(RUN_FILL_DIR)/obj/Vrun_fill_tb
	@$(call run_fill_run,$(RUN_FILL_DIR)); \
	grep '^trial ' $$log; \
	echo "$$last"; \
	if [ $$verdict != pass ]; then \
	    echo "unit-run-fill: FAIL ($$verdict, exit status $$status, see $$log)"; exit 1; \
	fi; \
	echo "unit-run-fill: pass"

# The mutant: a page written from its tracker's run gets the run-slot flag,
# so its own slot holds a run copy that no lookup of the page matches.
# Exactly one line must change.
$(RUN_FILL_BAD_ARB): $(RUN_FILL_ARB) tests/units/run_fill.mk
	@mkdir -p $(dir $@)
	@rm -f $@
	sed -e "s/^\([[:space:]]*write_copy <= \)1'b0;\$$/\11'b1;/" $(RUN_FILL_ARB) > $@.tmp
	@changed=$$(diff $(RUN_FILL_ARB) $@.tmp | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then \
	    echo "unit-run-fill-bad: the mutation changed $$changed lines of $(RUN_FILL_ARB), not 1"; rm -f $@.tmp; exit 1; \
	fi; \
	diff $(RUN_FILL_ARB) $@.tmp || true
	@mv $@.tmp $@

$(RUN_FILL_BAD_DIR)/obj/Vrun_fill_tb: $(RUN_FILL_RTL) $(RUN_FILL_BAD_ARB) $(RUN_FILL_TB) $(RUN_FILL_HARNESS)
	$(call run_fill_build,$(RUN_FILL_BAD_DIR),$(RUN_FILL_BAD_ARB))

unit-run-fill-bad: $(RUN_FILL_BAD_DIR)/obj/Vrun_fill_tb
	@$(call run_fill_run,$(RUN_FILL_BAD_DIR)); \
	case $$verdict in \
	    fail) grep -m 5 '^ERROR' $$log; echo "$$last"; \
	          echo "unit-run-fill-bad: pass, the bench fails on the mutated slice_arb";; \
	    pass) echo "unit-run-fill-bad: FAIL, the bench passes on the mutated slice_arb"; exit 1;; \
	    *) echo "$$last"; echo "unit-run-fill-bad: FAIL, no verdict ($$verdict, exit status $$status, see $$log)"; exit 1;; \
	esac
