# Testbench runs of colfax_tbu

BUILD ?= build
BENCH_DIR := $(BUILD)/bench
BENCH_RTL ?= rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv
BENCH_SOURCES = $(wildcard $(BENCH_RTL)) $(wildcard tb/models/*.sv) $(wildcard model/*.sv) \
                $(wildcard tb/*.sv)
BENCH_PERIOD := 1.176
BENCH_BINARY := $(BENCH_DIR)/obj/Vtbu_tb
VERILATOR ?= verilator

# One entry per run, NAME or NAME:SEED, as +test=NAME [+seed=SEED]
BENCH_RUNS := workload fragmented bank invalidate cases range tbu_reset fab_reset registers \
              crossing random:1 random:2 paired

.PHONY: bench bench-one bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tbu_tb \
	    -Mdir $(BENCH_DIR)/obj -o Vtbu_tb $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# A run passes only when its last line is BENCH PASS and nothing failed before it.
# Verilator's own report after $$finish is left out, as the sign-off does.
define bench_run
	name=$${run%%:*}; args="+test=$$name"; \
	case $$run in *:*) args="$$args +seed=$${run#*:}"; name="$$name-$${run#*:}";; esac; \
	log=$(BENCH_DIR)/$$name.log; \
	start=$$(date +%s.%N); \
	timeout 300 $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	took=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	    && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf '%-14s pass %6.1f s  %s\n' $$name $$took "$$(grep '^FIGURE' $$log | grep -v 'FIGURE cycles' | tr '\n' ' ')"; \
	else \
	    printf '%-14s FAIL %6.1f s  (%s)\n' $$name $$took $$log; grep -m 5 -e ERROR -e '%Error' $$log; failed=1; \
	fi
endef

bench: $(BENCH_BINARY)
	@failed=0; for run in $(BENCH_RUNS); do $(bench_run); done; \
	if [ $$failed -ne 0 ]; then echo "bench: some runs failed"; exit 1; fi; echo "bench: all runs passed"

bench-one: $(BENCH_BINARY)
	@failed=0; run=$(TEST)$(if $(SEED),:$(SEED)); $(bench_run); exit $$failed

include tools/sim.mk
