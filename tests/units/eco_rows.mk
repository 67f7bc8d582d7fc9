# Unit benches of the cases of the functional review of release 1.2, and of
# short clk_tbu resets, run by the simulator. The benches of rows 41 to 43
# pass on the checkout's RTL and must still fail on the released RTL, which
# is taken from the history at release 1.3's commit.

BUILD ?= build
VERILATOR ?= verilator
ECO_ROWS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
ECO_ROWS_DIR := $(BUILD)/units/eco_rows
ECO_ROWS_FLAGS := --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Itests/units
ECO_ROWS_TIMEOUT := 120
ECO_ROWS_MODELS := $(wildcard tb/models/*.sv)
ECO_ROWS_SLICE_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv) $(ECO_ROWS_MODELS)
ECO_ROWS_REGS := rtl/top/top_regs.sv
ECO_ROWS_TOP_RTL := $(ECO_ROWS_SLICE_RTL) $(filter-out $(ECO_ROWS_REGS),$(wildcard rtl/top/*.sv))
ECO_ROWS_HARNESS := tests/units/slice_harness.svh
ECO_ROWS_PATCH := tests/units/regs_run_wait.patch
ECO_ROWS_BAD_REGS := $(ECO_ROWS_DIR)/regs_bad/top_regs.sv
ECO_ROWS_RELEASE := 0ecb06c
ECO_ROWS_RELEASED := $(ECO_ROWS_DIR)/released
ECO_ROWS_RELEASED_RTL := $(ECO_ROWS_RELEASED)/rtl/common/*.sv $(ECO_ROWS_RELEASED)/rtl/slice/*.sv $(ECO_ROWS_MODELS)

.PHONY: unit-eco-rows unit-eco-scan-fill unit-eco-scan-fill-released unit-eco-scan-fill-bad \
        unit-eco-prefetch-count unit-eco-prefetch-count-released unit-eco-prefetch-count-bad \
        unit-eco-stream-start unit-eco-stream-start-released unit-eco-stream-start-bad unit-eco-regs \
        unit-eco-regs-bad unit-eco-regs-long

# Build bench $(2) into $(1) from the sources $(3)
define eco_rows_build
	@mkdir -p $(1)
	@command -v $(VERILATOR) > /dev/null || { echo "unit-eco-rows: $(VERILATOR) not found"; exit 1; }
	$(VERILATOR) $(ECO_ROWS_FLAGS) --top-module $(2) -Mdir $(1)/obj -o V$(2) \
	    $(3) tests/units/$(2).sv > $(1)/build.log 2>&1 \
	    || { tail -40 $(1)/build.log; echo "unit-eco-rows: build in $(1) failed"; exit 1; }
	@test -x $(1)/obj/V$(2) || { echo "unit-eco-rows: no binary in $(1)/obj"; exit 1; }
endef

# Run bench $(2) from $(1) with plusargs $(3) into log $(4). Sets status,
# last (the last line without the simulator's closing report), reached (the
# REACHED lines, each a trial that met the case's cycle alignment) and
# verdict: pass, fail (UNIT FAIL with a reason), unreached (UNIT FAIL: case
# not reached) or none. A time-out, a crash or output without a verdict line
# gives none.
define eco_rows_run
	log=$(1)/$(4).log; \
	rm -f $$log; \
	timeout $(ECO_ROWS_TIMEOUT) $(1)/obj/V$(2) $(3) > $$log 2>&1; status=$$?; \
	last=$$(grep -v -e '^- ' -e '^ *$$' $$log | tail -n 1); \
	errors=$$(grep -c -e '%Error' -e '%Fatal' -e 'Assertion failed' $$log); \
	fails=$$(grep -c '^UNIT FAIL' $$log); \
	reached=$$(grep -c '^REACHED' $$log); \
	if [ $$status -ne 0 ] || [ $$errors -ne 0 ]; then \
	    verdict=none; \
	elif [ "$$last" = "UNIT PASS" ] && [ $$fails -eq 0 ]; then \
	    verdict=pass; \
	elif [ $$fails -eq 1 ] && [ "$${last#UNIT FAIL: case not reached}" != "$$last" ]; then \
	    verdict=unreached; \
	elif [ $$fails -eq 1 ] && [ "$${last#UNIT FAIL: }" != "$$last" ]; then \
	    verdict=fail; \
	else \
	    verdict=none; \
	fi
endef

# A fixed review case passes when the bench reaches the case and finds no
# deviation on the checkout's RTL
define eco_rows_fixed
	@$(call eco_rows_run,$(1),$(2),,$(2)); \
	if [ $$verdict = pass ] && [ $$reached -gt 0 ]; then \
	    echo "$(3): pass ($$reached trials reached the case)"; \
	else \
	    echo "$(3): FAIL ($$verdict, $$reached trials reached the case, exit status $$status, see $$log), $$last"; exit 1; \
	fi
endef

# The same bench on the released RTL must reach the case and find the
# deviation
define eco_rows_released
	@$(call eco_rows_run,$(1),$(2),,$(2)); \
	if [ $$verdict = fail ] && [ $$reached -gt 0 ]; then \
	    echo "$(3): pass, the bench fails on the released RTL ($$reached trials reached the case), $$last"; \
	else \
	    echo "$(3): FAIL, the bench did not show the case on the released RTL ($$verdict, $$reached trials reached the case, see $$log), $$last"; exit 1; \
	fi
endef

# rtl/ as released, from the history. A checkout without that commit can't
# run the released targets, and they fail.
$(ECO_ROWS_RELEASED)/copy.done:
	@mkdir -p $(@D)
	@rm -rf $(@D)/rtl $(@D)/rtl.tar
	git archive --format=tar $(ECO_ROWS_RELEASE) rtl > $(@D)/rtl.tar \
	    || { echo "unit-eco-rows: commit $(ECO_ROWS_RELEASE) of release 1.3 is not in this checkout's history"; exit 1; }
	tar -xf $(@D)/rtl.tar -C $(@D)
	@test -f $(@D)/rtl/slice/tbu_slice.sv || { echo "unit-eco-rows: no released RTL in $(@D)"; exit 1; }
	touch $@

# The same bench with its alignment taken away must say that it did not
# reach the case
define eco_rows_unreached
	@$(call eco_rows_run,$(1),$(2),$(3),$(2)_unreached); \
	if [ $$verdict = unreached ] && [ $$reached -eq 0 ]; then \
	    echo "$(4): pass, $$last"; \
	else \
	    echo "$(4): FAIL, the bench did not report the case unreached ($$verdict, see $$log), $$last"; exit 1; \
	fi
endef

# A fill into the set that a context invalidation scans
$(ECO_ROWS_DIR)/scan_fill/obj/Vscan_fill_tb: $(ECO_ROWS_SLICE_RTL) $(ECO_ROWS_HARNESS) tests/units/scan_fill_tb.sv
	$(call eco_rows_build,$(ECO_ROWS_DIR)/scan_fill,scan_fill_tb,$(ECO_ROWS_SLICE_RTL))

unit-eco-scan-fill: $(ECO_ROWS_DIR)/scan_fill/obj/Vscan_fill_tb
	$(call eco_rows_fixed,$(ECO_ROWS_DIR)/scan_fill,scan_fill_tb,$@)

$(ECO_ROWS_DIR)/scan_fill_released/obj/Vscan_fill_tb: $(ECO_ROWS_RELEASED)/copy.done $(ECO_ROWS_HARNESS) tests/units/scan_fill_tb.sv
	$(call eco_rows_build,$(ECO_ROWS_DIR)/scan_fill_released,scan_fill_tb,$(ECO_ROWS_RELEASED_RTL))

unit-eco-scan-fill-released: $(ECO_ROWS_DIR)/scan_fill_released/obj/Vscan_fill_tb
	$(call eco_rows_released,$(ECO_ROWS_DIR)/scan_fill_released,scan_fill_tb,$@)

# Q's fill four cycles early, so the scan reads Q's own entry
unit-eco-scan-fill-bad: $(ECO_ROWS_DIR)/scan_fill/obj/Vscan_fill_tb
	$(call eco_rows_unreached,$(ECO_ROWS_DIR)/scan_fill,scan_fill_tb,+first_offset=27 +last_offset=27,$@)

# CPFI and a prefetch dropped by an invalidation start
$(ECO_ROWS_DIR)/prefetch_count/obj/Vprefetch_count_tb: $(ECO_ROWS_SLICE_RTL) $(ECO_ROWS_HARNESS) tests/units/prefetch_count_tb.sv
	$(call eco_rows_build,$(ECO_ROWS_DIR)/prefetch_count,prefetch_count_tb,$(ECO_ROWS_SLICE_RTL))

unit-eco-prefetch-count: $(ECO_ROWS_DIR)/prefetch_count/obj/Vprefetch_count_tb
	$(call eco_rows_fixed,$(ECO_ROWS_DIR)/prefetch_count,prefetch_count_tb,$@)

$(ECO_ROWS_DIR)/prefetch_count_released/obj/Vprefetch_count_tb: $(ECO_ROWS_RELEASED)/copy.done $(ECO_ROWS_HARNESS) \
        tests/units/prefetch_count_tb.sv
	$(call eco_rows_build,$(ECO_ROWS_DIR)/prefetch_count_released,prefetch_count_tb,$(ECO_ROWS_RELEASED_RTL))

unit-eco-prefetch-count-released: $(ECO_ROWS_DIR)/prefetch_count_released/obj/Vprefetch_count_tb
	$(call eco_rows_released,$(ECO_ROWS_DIR)/prefetch_count_released,prefetch_count_tb,$@)

# No demand holds the prefetch's bank, so every prefetch is looked up at once
unit-eco-prefetch-count-bad: $(ECO_ROWS_DIR)/prefetch_count/obj/Vprefetch_count_tb
	$(call eco_rows_unreached,$(ECO_ROWS_DIR)/prefetch_count,prefetch_count_tb,+blockers=0,$@)

# A new stream in the start cycle of an invalidation
$(ECO_ROWS_DIR)/stream_start/obj/Vstream_start_tb: $(ECO_ROWS_SLICE_RTL) $(ECO_ROWS_HARNESS) tests/units/stream_start_tb.sv
	$(call eco_rows_build,$(ECO_ROWS_DIR)/stream_start,stream_start_tb,$(ECO_ROWS_SLICE_RTL))

unit-eco-stream-start: $(ECO_ROWS_DIR)/stream_start/obj/Vstream_start_tb
	$(call eco_rows_fixed,$(ECO_ROWS_DIR)/stream_start,stream_start_tb,$@)

$(ECO_ROWS_DIR)/stream_start_released/obj/Vstream_start_tb: $(ECO_ROWS_RELEASED)/copy.done $(ECO_ROWS_HARNESS) \
        tests/units/stream_start_tb.sv
	$(call eco_rows_build,$(ECO_ROWS_DIR)/stream_start_released,stream_start_tb,$(ECO_ROWS_RELEASED_RTL))

unit-eco-stream-start-released: $(ECO_ROWS_DIR)/stream_start_released/obj/Vstream_start_tb
	$(call eco_rows_released,$(ECO_ROWS_DIR)/stream_start_released,stream_start_tb,$@)

# The stream's first page 20 cycles before the invalidation
unit-eco-stream-start-bad: $(ECO_ROWS_DIR)/stream_start/obj/Vstream_start_tb
	$(call eco_rows_unreached,$(ECO_ROWS_DIR)/stream_start,stream_start_tb,+first_offset=-20 +last_offset=-20,$@)

# Design review row 39: register accesses raised inside a clk_tbu reset
# shorter than the interface's minimum
$(ECO_ROWS_DIR)/regs/obj/Vregs_short_reset_tb: $(ECO_ROWS_TOP_RTL) $(ECO_ROWS_REGS) tests/units/regs_short_reset_tb.sv
	$(call eco_rows_build,$(ECO_ROWS_DIR)/regs,regs_short_reset_tb,$(ECO_ROWS_TOP_RTL) $(ECO_ROWS_REGS))

unit-eco-regs: $(ECO_ROWS_DIR)/regs/obj/Vregs_short_reset_tb
	@$(call eco_rows_run,$(ECO_ROWS_DIR)/regs,regs_short_reset_tb,,regs_short_reset_tb); \
	grep '^trials ' $$log; \
	if [ $$verdict = pass ] && [ $$reached -gt 0 ]; then \
	    echo "$@: pass ($$reached trials reached the case)"; \
	else \
	    echo "$@: FAIL ($$verdict, exit status $$status, see $$log), $$last"; exit 1; \
	fi

# Resets of the interface's minimum and longer never meet the case
unit-eco-regs-long: $(ECO_ROWS_DIR)/regs/obj/Vregs_short_reset_tb
	$(call eco_rows_unreached,$(ECO_ROWS_DIR)/regs,regs_short_reset_tb,+first_length_ns=32 +last_length_ns=36,$@)

# The deliberate test bug of the patch, on a copy of top_regs.sv. The patch
# must apply exactly and change one line. It writes to standard output
# because the tool refuses an output path through the build link.
$(ECO_ROWS_BAD_REGS): $(ECO_ROWS_REGS) $(ECO_ROWS_PATCH)
	@mkdir -p $(dir $@)
	@rm -f $@ $@.tmp
	patch --fuzz=0 --quiet --no-backup-if-mismatch --reject-file=- --output=- \
	    $(ECO_ROWS_REGS) $(ECO_ROWS_PATCH) > $@.tmp || { rm -f $@.tmp; exit 1; }
	@changed=$$(diff $(ECO_ROWS_REGS) $@.tmp | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then \
	    echo "unit-eco-regs-bad: the patch changed $$changed lines of $(ECO_ROWS_REGS), not 1"; rm -f $@.tmp; exit 1; \
	fi
	@mv $@.tmp $@

$(ECO_ROWS_DIR)/regs_bad/obj/Vregs_short_reset_tb: $(ECO_ROWS_TOP_RTL) $(ECO_ROWS_BAD_REGS) tests/units/regs_short_reset_tb.sv
	$(call eco_rows_build,$(ECO_ROWS_DIR)/regs_bad,regs_short_reset_tb,$(ECO_ROWS_TOP_RTL) $(ECO_ROWS_BAD_REGS))

unit-eco-regs-bad: $(ECO_ROWS_DIR)/regs_bad/obj/Vregs_short_reset_tb
	@$(call eco_rows_run,$(ECO_ROWS_DIR)/regs_bad,regs_short_reset_tb,,regs_short_reset_tb); \
	case $$verdict in \
	    fail) echo "$@: pass, the bench fails on the patched top_regs, $$last";; \
	    pass) echo "$@: FAIL, the bench passes on the patched top_regs"; exit 1;; \
	    *) echo "$@: FAIL, no verdict ($$verdict, exit status $$status, see $$log), $$last"; exit 1;; \
	esac

# Every bench, its run on the released RTL and its bad case, one verdict
# line each; the target fails if any of them fails
ECO_ROWS_TARGETS := unit-eco-scan-fill unit-eco-scan-fill-released unit-eco-scan-fill-bad \
                    unit-eco-prefetch-count unit-eco-prefetch-count-released unit-eco-prefetch-count-bad \
                    unit-eco-stream-start unit-eco-stream-start-released unit-eco-stream-start-bad \
                    unit-eco-regs unit-eco-regs-long unit-eco-regs-bad

unit-eco-rows:
	@failed=0; \
	for target in $(ECO_ROWS_TARGETS); do \
	    $(MAKE) --no-print-directory -s -f $(ECO_ROWS_MAKEFILE) BUILD=$(BUILD) $$target || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "unit-eco-rows: FAIL, $$failed targets failed"; exit 1; fi; \
	echo "unit-eco-rows: pass"
