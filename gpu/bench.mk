# Bench runs of the GPU derivative, built as the sign-off builds its bench:
#   make gpu-bench GPU_RUNS="workload fragmented random:1"

GPU_BENCH_DIR := $(GPU_DIR)/bench
GPU_BENCH_BINARY := $(GPU_BENCH_DIR)/obj/Vtbu_tb
GPU_BENCH_PERIOD ?= 1.176
GPU_BENCH_TIMEOUT ?= 300
GPU_RUNS ?= $(BENCH_RUNS) range_live

.PHONY: gpu-bench gpu-bench-build

gpu-bench-build: $(GPU_BENCH_BINARY)

$(GPU_BENCH_BINARY): $(GPU_SRC)/copy.done
	@mkdir -p $(GPU_BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tbu_tb \
	    $(addprefix -D,$(GPU_BENCH_DEFINES)) -Mdir $(GPU_BENCH_DIR)/obj -o Vtbu_tb $(GPU_BENCH_SOURCES) \
	    > $(GPU_BENCH_DIR)/build.log 2>&1 || { tail -40 $(GPU_BENCH_DIR)/build.log; exit 1; }

gpu-bench: $(GPU_BENCH_BINARY)
	@failed=0; total=0; for run in $(GPU_RUNS); do \
	  name=$${run%%:*}; args="+test=$$name"; \
	  case $$run in *:*) args="$$args +seed=$${run#*:}"; name="$$name-$${run#*:}";; esac; \
	  log=$(GPU_BENCH_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout $(GPU_BENCH_TIMEOUT) $(GPU_BENCH_BINARY) $$args +period_ns=$(GPU_BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  took=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$took" | bc); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	      && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf '%-14s pass %5.1f s  %s\n' $$name $$took "$$(grep '^FIGURE' $$log | grep -v 'FIGURE cycles' | tr '\n' ' ')"; \
	  else \
	    printf '%-14s FAIL %5.1f s  (%s)\n' $$name $$took $$log; \
	    grep -m 5 -e ERROR -e '%Error' -e 'BENCH FAIL' $$log; failed=1; \
	  fi; \
	done; \
	printf 'gpu-bench: %s, %.1f s in all at %s ns\n' "$(GPU_BENCH_DEFINES)" $$total $(GPU_BENCH_PERIOD); \
	[ $$failed -eq 0 ]
