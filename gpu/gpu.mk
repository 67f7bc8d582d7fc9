# GPU derivative: twelve stream trackers in every slice, at 850 MHz
#
# Its sources are derived, not kept: gpu/derive.py copies the RTL, bench,
# reference model and constraints and renames the slice and the top, with
# twelve trackers as their defaults. The copy is remade when the content of a
# source or of the script changes.
# The layout, synthesis and sign-off of the derivative run as GRADE=gpu.

GPU_DIR := $(BUILD)/gpu
GPU_SRC := $(GPU_DIR)/src
# The bench's defines for the derivative's top and tracker count
GPU_BENCH_DEFINES := TBU_TOP=colfax_tbu_gpu TBU_STREAM_TRACKERS=12

.PHONY: gpu-src

gpu-src: $(GPU_SRC)/copy.done

GPU_SOURCES := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.mk tb/models/*.sv model/*.sv constraints/*.sdc))

$(GPU_SRC)/copy.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(GPU_SOURCES) gpu/derive.py | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(GPU_SRC)/copy.sha256

$(GPU_SRC)/copy.done: $(GPU_SRC)/copy.sha256
	python3 gpu/derive.py --from . --out $(GPU_SRC)
	touch $@

# The derivative's bench sources, in the sign-off's order, once derived
GPU_BENCH_SOURCES = $(sort $(wildcard $(GPU_SRC)/rtl/*/*.sv)) $(sort $(wildcard $(GPU_SRC)/tb/models/*.sv)) \
	$(sort $(wildcard $(GPU_SRC)/model/*.sv)) $(sort $(wildcard $(GPU_SRC)/tb/*.sv))
