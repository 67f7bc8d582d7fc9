# Run learning from a demand bank hit, on one slice, run by the simulator

BUILD ?= build
VERILATOR ?= verilator
LEARN_HIT_DIR := $(BUILD)/units/learn_hit
LEARN_HIT_BAD_DIR := $(BUILD)/units/learn_hit_bad
LEARN_HIT_FLAGS := --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Itests/units
LEARN_HIT_TIMEOUT := 120
LEARN_HIT_TB := tests/units/learn_hit_tb.sv
LEARN_HIT_HARNESS := tests/units/slice_harness.svh
LEARN_HIT_REQ := rtl/slice/slice_req.sv
LEARN_HIT_RTL := $(wildcard rtl/common/*.sv) $(filter-out $(LEARN_HIT_REQ),$(wildcard rtl/slice/*.sv)) \
                 $(wildcard tb/models/*.sv)
LEARN_HIT_BAD_REQ := $(LEARN_HIT_BAD_DIR)/slice_req.sv

.PHONY: unit-learn-hit unit-learn-hit-bad

# Build the bench into $(1) with slice_req from $(2)
define learn_hit_build
	@mkdir -p $(1)
	@command -v $(VERILATOR) > /dev/null || { echo "unit-learn-hit: $(VERILATOR) not found"; exit 1; }
	$(VERILATOR) $(LEARN_HIT_FLAGS) --top-module learn_hit_tb -Mdir $(1)/obj -o Vlearn_hit_tb \
	    $(LEARN_HIT_RTL) $(2) $(LEARN_HIT_TB) > $(1)/build.log 2>&1 \
	    || { tail -40 $(1)/build.log; echo "unit-learn-hit: build in $(1) failed"; exit 1; }
	@test -x $(1)/obj/Vlearn_hit_tb || { echo "unit-learn-hit: no binary in $(1)/obj"; exit 1; }
endef

# Run the bench in $(1). Sets status, last (the last line without the
# simulator's closing report) and verdict: pass, fail or none. A time-out, a
# crash or output without a verdict line gives none.
define learn_hit_run
	log=$(1)/learn_hit.log; \
	rm -f $$log; \
	timeout $(LEARN_HIT_TIMEOUT) $(1)/obj/Vlearn_hit_tb > $$log 2>&1; status=$$?; \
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

$(LEARN_HIT_DIR)/obj/Vlearn_hit_tb: $(LEARN_HIT_RTL) $(LEARN_HIT_REQ) $(LEARN_HIT_HARNESS) $(LEARN_HIT_TB)
	$(call learn_hit_build,$(LEARN_HIT_DIR),$(LEARN_HIT_REQ))

unit-learn-hit: $(LEARN_HIT_DIR)/obj/Vlearn_hit_tb
	@$(call learn_hit_run,$(LEARN_HIT_DIR)); \
	grep '^trial ' $$log; \
	echo "$$last"; \
	if [ $$verdict != pass ]; then \
	    echo "unit-learn-hit: FAIL (exit status $$status, see $$log)"; exit 1; \
	fi; \
	echo "unit-learn-hit: pass"

# The mutant: a demand bank hit never teaches a tracker its run, so trackers
# learn runs from fill writes alone. Exactly one line must change.
$(LEARN_HIT_BAD_REQ): $(LEARN_HIT_REQ) tests/units/learn_hit.mk
	@mkdir -p $(dir $@)
	@rm -f $@
	sed -e 's/assign learn_valid = check_valid & ~d4_covered & (hit_run != 3'"'"'d0);/assign learn_valid = check_valid \& 1'"'"'b0;/' \
	    $(LEARN_HIT_REQ) > $@.tmp
	@changed=$$(diff $(LEARN_HIT_REQ) $@.tmp | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then \
	    echo "unit-learn-hit-bad: the mutation changed $$changed lines of $(LEARN_HIT_REQ), not 1"; rm -f $@.tmp; exit 1; \
	fi; \
	diff $(LEARN_HIT_REQ) $@.tmp || true
	@mv $@.tmp $@

$(LEARN_HIT_BAD_DIR)/obj/Vlearn_hit_tb: $(LEARN_HIT_RTL) $(LEARN_HIT_BAD_REQ) $(LEARN_HIT_HARNESS) $(LEARN_HIT_TB)
	$(call learn_hit_build,$(LEARN_HIT_BAD_DIR),$(LEARN_HIT_BAD_REQ))

unit-learn-hit-bad: $(LEARN_HIT_BAD_DIR)/obj/Vlearn_hit_tb
	@$(call learn_hit_run,$(LEARN_HIT_BAD_DIR)); \
	case $$verdict in \
	    fail) grep -m 5 '^ERROR' $$log; echo "$$last"; \
	          echo "unit-learn-hit-bad: pass, the bench fails on the mutated slice_req";; \
	    pass) echo "unit-learn-hit-bad: FAIL, the bench passes on the mutated slice_req"; exit 1;; \
	    *) echo "$$last"; echo "unit-learn-hit-bad: FAIL, no verdict (exit status $$status, see $$log)"; exit 1;; \
	esac
