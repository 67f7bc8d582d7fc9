# Four-state simulation of the testbench with poppy

ifndef SIM_MK_INCLUDED
SIM_MK_INCLUDED := 1

BUILD ?= build
POPPY ?= poppy
XCHECK_DIR := $(GRADE_BUILD)/bench/xcheck
XCHECK_TEST ?= xcheck
XCHECK_SEED ?= 1
# NAME=VALUE defines of the bench, for the derivative's top and tracker count
XCHECK_DEFINES ?=

.PHONY: xcheck

# No control output may be unknown once reset has acted. The bench checks this
# with $$isunknown, which only a four-state simulator can fail. The source list
# BENCH_SOURCES comes from tb/bench.mk.
xcheck: $(BENCH_SOURCES)
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(BENCH_SOURCES) > $(XCHECK_DIR)/files.f
	$(POPPY) sim -f $(XCHECK_DIR)/files.f --top tbu_tb --seed $(XCHECK_SEED) --threads 4 --timescale 1ns/1ps \
	    $(addprefix -D ,$(XCHECK_DEFINES)) \
	    +test=$(XCHECK_TEST) +period_ns=$(GRADE_PERIOD_NS) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	status=$$?; last=$$(grep -v -e '^- ' -e '^poppy: ' -e '^FIGURE ' -e '^ *$$' $(XCHECK_DIR)/xcheck.log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	    grep -m 10 -e ERROR -e rror $(XCHECK_DIR)/xcheck.log; echo "xcheck: FAIL"; exit 1; fi; \
	echo "xcheck: pass"

endif
