# Unit testbenches of single blocks, run by the simulator

BUILD ?= build
VERILATOR ?= verilator
UNIT_DIR := $(BUILD)/units
UNIT_FLAGS := --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style
UNIT_TIMEOUT := 60
UNIT_SEED ?= 1
UNIT_COMMON := rtl/common/tbu_sync2.sv rtl/common/tbu_rst_sync.sv rtl/common/tbu_rst_stage.sv
UNIT_REGS_TB := tests/units/top_regs_once_tb.sv
UNIT_REGS := rtl/top/top_regs.sv
UNIT_BAD_REGS := $(UNIT_DIR)/bad/top_regs.sv

.PHONY: unit-tests unit-tests-bad

# Build the register block's bench into $(1) with top_regs from $(2)
define unit_build
	@mkdir -p $(1)
	@command -v $(VERILATOR) > /dev/null || { echo "unit: $(VERILATOR) not found"; exit 1; }
	$(VERILATOR) $(UNIT_FLAGS) --top-module top_regs_once_tb -Mdir $(1)/obj -o Vtop_regs_once_tb \
	    $(UNIT_COMMON) $(2) $(UNIT_REGS_TB) > $(1)/build.log 2>&1 \
	    || { tail -40 $(1)/build.log; echo "unit: build in $(1) failed"; exit 1; }
	@test -x $(1)/obj/Vtop_regs_once_tb || { echo "unit: no binary in $(1)/obj"; exit 1; }
endef

# Run the bench in $(1). Sets status, last (the last line without the
# simulator's closing report) and verdict: pass, fail or none. A time-out, a
# crash or output without a verdict line gives none.
define unit_run
	log=$(1)/top_regs_once.log; \
	rm -f $$log; \
	timeout $(UNIT_TIMEOUT) $(1)/obj/Vtop_regs_once_tb +seed=$(UNIT_SEED) > $$log 2>&1; status=$$?; \
	last=$$(grep -v -e '^- ' -e '^ *$$' $$log | tail -n 1); \
	errors=$$(grep -c -e '%Error' -e '%Fatal' -e 'Assertion failed' $$log); \
	if [ $$status -eq 0 ] && [ "$$last" = "UNIT PASS" ] && [ $$errors -eq 0 ] \
	    && ! grep -q '^UNIT FAIL' $$log; then \
	    verdict=pass; \
	elif [ $$status -lt 124 ] && [ "$${last#UNIT FAIL: }" != "$$last" ] \
	    && [ "$$(grep -c '^UNIT FAIL' $$log)" -eq 1 ]; then \
	    verdict=fail; \
	else \
	    verdict=none; \
	fi
endef

$(UNIT_DIR)/good/obj/Vtop_regs_once_tb: $(UNIT_COMMON) $(UNIT_REGS) $(UNIT_REGS_TB)
	$(call unit_build,$(UNIT_DIR)/good,$(UNIT_REGS))

unit-tests: $(UNIT_DIR)/good/obj/Vtop_regs_once_tb
	@$(call unit_run,$(UNIT_DIR)/good); \
	grep '^clocks ' $$log; \
	echo "$$last"; \
	if [ $$verdict != pass ]; then \
	    echo "unit-tests: FAIL (exit status $$status, see $$log)"; exit 1; \
	fi; \
	echo "unit-tests: pass"

# The surviving mutant: the acknowledge falls in the cycle after every answer
# instead of after the request, so the clk_tbu half may start the same access
# again. Exactly one line must change.
$(UNIT_BAD_REGS): $(UNIT_REGS) tests/units/units.mk
	@mkdir -p $(dir $@)
	@rm -f $@
	sed -e 's/^\([[:space:]]*end else\) if (!tbu_request) begin$$/\1 begin/' $(UNIT_REGS) > $@.tmp
	@changed=$$(diff $(UNIT_REGS) $@.tmp | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then \
	    echo "unit-tests-bad: the mutation changed $$changed lines of $(UNIT_REGS), not 1"; rm -f $@.tmp; exit 1; \
	fi; \
	diff $(UNIT_REGS) $@.tmp || true
	@mv $@.tmp $@

$(UNIT_DIR)/bad/obj/Vtop_regs_once_tb: $(UNIT_COMMON) $(UNIT_BAD_REGS) $(UNIT_REGS_TB)
	$(call unit_build,$(UNIT_DIR)/bad,$(UNIT_BAD_REGS))

unit-tests-bad: $(UNIT_DIR)/bad/obj/Vtop_regs_once_tb
	@$(call unit_run,$(UNIT_DIR)/bad); \
	case $$verdict in \
	    fail) echo "$$last"; echo "unit-tests-bad: pass, the bench fails on the mutated top_regs";; \
	    pass) echo "unit-tests-bad: FAIL, the bench passes on the mutated top_regs"; exit 1;; \
	    *) echo "$$last"; echo "unit-tests-bad: FAIL, no verdict (exit status $$status, see $$log)"; exit 1;; \
	esac

# The register block with a reset that reaches its flops on both sides of one
# edge, and its bad case: the block as it was while the synchronized resets
# were terms of the launch and the answer
EDGE_DIR := $(UNIT_DIR)/edge
EDGE_TB := tests/units/regs_reset_edge_tb.sv
EDGE_PATCH := tests/units/regs_reset_edge.patch
EDGE_BAD_REGS := $(EDGE_DIR)/bad/top_regs.sv

.PHONY: unit-regs-edge unit-regs-edge-bad

# Build the reset-edge bench into $(1) with top_regs from $(2)
define edge_build
	@mkdir -p $(1)
	@command -v $(VERILATOR) > /dev/null || { echo "unit-regs-edge: $(VERILATOR) not found"; exit 1; }
	$(VERILATOR) $(UNIT_FLAGS) --top-module regs_reset_edge_tb -Mdir $(1)/obj -o Vregs_reset_edge_tb \
	    rtl/common/tbu_sync2.sv $(2) $(EDGE_TB) > $(1)/build.log 2>&1 \
	    || { tail -40 $(1)/build.log; echo "unit-regs-edge: build in $(1) failed"; exit 1; }
	@test -x $(1)/obj/Vregs_reset_edge_tb || { echo "unit-regs-edge: no binary in $(1)/obj"; exit 1; }
endef

# Run the bench in $(1) with plusargs $(2) into log $(3). Sets status, last
# and verdict: pass, fail (UNIT FAIL with errors), unreached (UNIT FAIL: case
# not reached) or none. A time-out, a crash or output without a verdict line
# gives none.
define edge_run
	log=$(1)/$(3).log; \
	rm -f $$log; \
	timeout $(UNIT_TIMEOUT) $(1)/obj/Vregs_reset_edge_tb +seed=$(UNIT_SEED) $(2) > $$log 2>&1; status=$$?; \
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

$(EDGE_DIR)/good/obj/Vregs_reset_edge_tb: rtl/common/tbu_sync2.sv $(UNIT_REGS) $(EDGE_TB)
	$(call edge_build,$(EDGE_DIR)/good,$(UNIT_REGS))

unit-regs-edge: $(EDGE_DIR)/good/obj/Vregs_reset_edge_tb
	@$(call edge_run,$(EDGE_DIR)/good,,regs_reset_edge); \
	grep '^clk_tbu ' $$log; \
	echo "$$last"; \
	if [ $$verdict != pass ]; then \
	    echo "unit-regs-edge: FAIL ($$verdict, exit status $$status, see $$log)"; exit 1; \
	fi; \
	echo "unit-regs-edge: pass"

# The patch must apply exactly. It writes to standard output because the
# tool refuses an output path through the build link.
$(EDGE_BAD_REGS): $(UNIT_REGS) $(EDGE_PATCH)
	@mkdir -p $(dir $@)
	@rm -f $@ $@.tmp
	patch --fuzz=0 --quiet --no-backup-if-mismatch --reject-file=- --output=- \
	    $(UNIT_REGS) $(EDGE_PATCH) > $@.tmp || { rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

$(EDGE_DIR)/bad/obj/Vregs_reset_edge_tb: rtl/common/tbu_sync2.sv $(EDGE_BAD_REGS) $(EDGE_TB)
	$(call edge_build,$(EDGE_DIR)/bad,$(EDGE_BAD_REGS))

# Each domain's reset alone must make the bench fail
unit-regs-edge-bad: $(EDGE_DIR)/bad/obj/Vregs_reset_edge_tb
	@for domain in fab tbu; do \
	    $(call edge_run,$(EDGE_DIR)/bad,+only=$$domain +show_errors=1000,regs_reset_edge_$$domain); \
	    case $$verdict in \
	        fail) grep -m 1 '^ERROR .*copy 0' $$log; grep -m 1 '^ERROR .*mixed' $$log; \
	              echo "unit-regs-edge-bad: pass for clk_$$domain, the bench fails on the patched top_regs";; \
	        pass) echo "unit-regs-edge-bad: FAIL, the bench passes on the patched top_regs for clk_$$domain"; exit 1;; \
	        *) echo "$$last"; echo "unit-regs-edge-bad: FAIL for clk_$$domain, no verdict ($$verdict, exit status $$status, see $$log)"; exit 1;; \
	    esac; \
	done
