# Run hits from the stream trackers' learned runs, on the trackers alone, run by
# the simulator

BUILD ?= build
VERILATOR ?= verilator
RUN_KNOWN_DIR := $(BUILD)/units/run_known
RUN_KNOWN_BAD_DIR := $(BUILD)/units/run_known_bad
RUN_KNOWN_FLAGS := --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style
RUN_KNOWN_TIMEOUT := 60
RUN_KNOWN_TB := tests/units/run_known_tb.sv
RUN_KNOWN_STRIDE := rtl/slice/slice_stride.sv
RUN_KNOWN_RTL := rtl/common/tbu_clock_gate.sv rtl/slice/slice_set_hash.sv rtl/slice/slice_inv_match.sv \
                 tb/models/ICGx2_ASAP7_75t_R.sv
RUN_KNOWN_BAD_STRIDE := $(RUN_KNOWN_BAD_DIR)/slice_stride.sv

.PHONY: unit-run-known unit-run-known-bad

# Build the bench into $(1) with slice_stride from $(2)
define run_known_build
	@mkdir -p $(1)
	@command -v $(VERILATOR) > /dev/null || { echo "unit-run-known: $(VERILATOR) not found"; exit 1; }
	$(VERILATOR) $(RUN_KNOWN_FLAGS) --top-module run_known_tb -Mdir $(1)/obj -o Vrun_known_tb \
	    $(RUN_KNOWN_RTL) $(2) $(RUN_KNOWN_TB) > $(1)/build.log 2>&1 \
	    || { tail -40 $(1)/build.log; echo "unit-run-known: build in $(1) failed"; exit 1; }
	@test -x $(1)/obj/Vrun_known_tb || { echo "unit-run-known: no binary in $(1)/obj"; exit 1; }
endef

# Run the bench in $(1). Sets status, last (the last line without the
# simulator's closing report) and verdict: pass, fail or none. A time-out, a
# crash or output without a verdict line gives none.
define run_known_run
	log=$(1)/run_known.log; \
	rm -f $$log; \
	timeout $(RUN_KNOWN_TIMEOUT) $(1)/obj/Vrun_known_tb > $$log 2>&1; status=$$?; \
	last=$$(grep -v -e '^- ' -e '^ *$$' $$log | tail -n 1); \
	errors=$$(grep -c -e '%Error' -e '%Fatal' -e 'Assertion failed' $$log); \
	if [ $$status -eq 0 ] && [ "$$last" = "UNIT PASS" ] && [ $$errors -eq 0 ] \
	    && ! grep -q '^UNIT FAIL' $$log; then \
	    verdict=pass; \
	elif [ $$status -eq 0 ] && [ $$errors -eq 0 ] && [ "$${last#UNIT FAIL: }" != "$$last" ] \
	    && [ "$$(grep -c '^UNIT FAIL' $$log)" -eq 1 ] && grep -q '^ERROR ' $$log; then \
	    verdict=fail; \
	else \
	    verdict=none; \
	fi
endef

$(RUN_KNOWN_DIR)/obj/Vrun_known_tb: $(RUN_KNOWN_RTL) $(RUN_KNOWN_STRIDE) $(RUN_KNOWN_TB)
	$(call run_known_build,$(RUN_KNOWN_DIR),$(RUN_KNOWN_STRIDE))

unit-run-known: $(RUN_KNOWN_DIR)/obj/Vrun_known_tb
	@$(call run_known_run,$(RUN_KNOWN_DIR)); \
	echo "$$last"; \
	if [ $$verdict != pass ]; then \
	    echo "unit-run-known: FAIL (exit status $$status, see $$log)"; exit 1; \
	fi; \
	echo "unit-run-known: pass"

# The mutant of the sign-off's draw: the size compare of a known run
# inverted, so that a tracker learns its own run again at every bank hit and
# fill on it. Exactly one line must change.
$(RUN_KNOWN_BAD_STRIDE): $(RUN_KNOWN_STRIDE) tests/units/run_known.mk
	@mkdir -p $(dir $@)
	@rm -f $@
	sed -e 's/(run_size\[t\] == learn_late_run);/(run_size[t] != learn_late_run);/' $(RUN_KNOWN_STRIDE) > $@.tmp
	@changed=$$(diff $(RUN_KNOWN_STRIDE) $@.tmp | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then \
	    echo "unit-run-known-bad: the mutation changed $$changed lines of $(RUN_KNOWN_STRIDE), not 1"; rm -f $@.tmp; exit 1; \
	fi; \
	diff $(RUN_KNOWN_STRIDE) $@.tmp || true
	@mv $@.tmp $@

$(RUN_KNOWN_BAD_DIR)/obj/Vrun_known_tb: $(RUN_KNOWN_RTL) $(RUN_KNOWN_BAD_STRIDE) $(RUN_KNOWN_TB)
	$(call run_known_build,$(RUN_KNOWN_BAD_DIR),$(RUN_KNOWN_BAD_STRIDE))

unit-run-known-bad: $(RUN_KNOWN_BAD_DIR)/obj/Vrun_known_tb
	@$(call run_known_run,$(RUN_KNOWN_BAD_DIR)); \
	case $$verdict in \
	    fail) grep -m 5 '^ERROR' $$log; echo "$$last"; \
	          echo "unit-run-known-bad: pass, the bench fails on the mutated slice_stride";; \
	    pass) echo "unit-run-known-bad: FAIL, the bench passes on the mutated slice_stride"; exit 1;; \
	    *) echo "$$last"; echo "unit-run-known-bad: FAIL, no verdict (exit status $$status, see $$log)"; exit 1;; \
	esac
