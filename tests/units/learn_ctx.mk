# Run learning across contexts, on the whole top, run by the simulator

BUILD ?= build
VERILATOR ?= verilator
LEARN_DIR := $(BUILD)/units/learn
LEARN_BAD_DIR := $(BUILD)/units/learn_bad
LEARN_FLAGS := --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style
LEARN_TIMEOUT := 120
LEARN_TB := tests/units/learn_ctx_tb.sv
LEARN_SLICE := rtl/slice/tbu_slice.sv
LEARN_RTL := $(wildcard rtl/common/*.sv) $(filter-out $(LEARN_SLICE),$(wildcard rtl/slice/*.sv)) \
             $(wildcard rtl/top/*.sv) $(wildcard tb/models/*.sv)
LEARN_BAD_SLICE := $(LEARN_BAD_DIR)/tbu_slice.sv

.PHONY: unit-learn unit-learn-bad

# Build the bench into $(1) with tbu_slice from $(2)
define learn_build
	@mkdir -p $(1)
	@command -v $(VERILATOR) > /dev/null || { echo "unit-learn: $(VERILATOR) not found"; exit 1; }
	$(VERILATOR) $(LEARN_FLAGS) --top-module learn_ctx_tb -Mdir $(1)/obj -o Vlearn_ctx_tb \
	    $(LEARN_RTL) $(2) $(LEARN_TB) > $(1)/build.log 2>&1 \
	    || { tail -40 $(1)/build.log; echo "unit-learn: build in $(1) failed"; exit 1; }
	@test -x $(1)/obj/Vlearn_ctx_tb || { echo "unit-learn: no binary in $(1)/obj"; exit 1; }
endef

# Run the bench in $(1). Sets status, last (the last line without the
# simulator's closing report) and verdict: pass, fail or none. A time-out, a
# crash or output without a verdict line gives none.
define learn_run
	log=$(1)/learn_ctx.log; \
	rm -f $$log; \
	timeout $(LEARN_TIMEOUT) $(1)/obj/Vlearn_ctx_tb +period_ns=1.0 > $$log 2>&1; status=$$?; \
	last=$$(grep -v -e '^- ' -e '^ *$$' $$log | tail -n 1); \
	errors=$$(grep -c -e '%Error' -e '%Fatal' -e 'Assertion failed' $$log); \
	if [ $$status -eq 0 ] && [ "$$last" = "UNIT PASS" ] && [ $$errors -eq 0 ] \
	    && ! grep -q '^UNIT FAIL' $$log; then \
	    verdict=pass; \
	elif [ $$status -eq 0 ] && [ $$errors -eq 0 ] && [ "$${last#UNIT FAIL: }" != "$$last" ] \
	    && [ "$$(grep -c '^UNIT FAIL' $$log)" -eq 1 ]; then \
	    verdict=fail; \
	else \
	    verdict=none; \
	fi
endef

$(LEARN_DIR)/obj/Vlearn_ctx_tb: $(LEARN_RTL) $(LEARN_SLICE) $(LEARN_TB)
	$(call learn_build,$(LEARN_DIR),$(LEARN_SLICE))

unit-learn: $(LEARN_DIR)/obj/Vlearn_ctx_tb
	@$(call learn_run,$(LEARN_DIR)); \
	echo "$$last"; \
	if [ $$verdict != pass ]; then \
	    echo "unit-learn: FAIL (exit status $$status, see $$log)"; exit 1; \
	fi; \
	echo "unit-learn: pass"

# The mutant: a run learned from a fill write takes the fill's context with
# bit 4 inverted. Exactly one line must change.
$(LEARN_BAD_SLICE): $(LEARN_SLICE) tests/units/learn_ctx.mk
	@mkdir -p $(dir $@)
	@rm -f $@
	sed -e 's/assign learn_ctx = fill_learn ? fill_write_ctx : hit_ctx;/assign learn_ctx = fill_learn ? {fill_write_ctx[15:5], ~fill_write_ctx[4], fill_write_ctx[3:0]} : hit_ctx;/' \
	    $(LEARN_SLICE) > $@.tmp
	@changed=$$(diff $(LEARN_SLICE) $@.tmp | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then \
	    echo "unit-learn-bad: the mutation changed $$changed lines of $(LEARN_SLICE), not 1"; rm -f $@.tmp; exit 1; \
	fi; \
	diff $(LEARN_SLICE) $@.tmp || true
	@mv $@.tmp $@

$(LEARN_BAD_DIR)/obj/Vlearn_ctx_tb: $(LEARN_RTL) $(LEARN_BAD_SLICE) $(LEARN_TB)
	$(call learn_build,$(LEARN_BAD_DIR),$(LEARN_BAD_SLICE))

unit-learn-bad: $(LEARN_BAD_DIR)/obj/Vlearn_ctx_tb
	@$(call learn_run,$(LEARN_BAD_DIR)); \
	case $$verdict in \
	    fail) grep -m 5 '^ERROR' $$log; echo "$$last"; \
	          echo "unit-learn-bad: pass, the bench fails on the mutated tbu_slice";; \
	    pass) echo "unit-learn-bad: FAIL, the bench passes on the mutated tbu_slice"; exit 1;; \
	    *) echo "$$last"; echo "unit-learn-bad: FAIL, no verdict (exit status $$status, see $$log)"; exit 1;; \
	esac
