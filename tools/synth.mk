# Synthesis (gatesyn) and equivalence (eqcheck)

.PHONY: synth synth-slice synth-top equiv-slice FORCE

SYNTH_DIR := $(GRADE_BUILD)/synth
LIB_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Parameters of tbu_slice, as NAME=VALUE words, for trial counts only:
# the hand-off is built from the RTL's defaults
SLICE_PARAMETERS ?=

# The GPU derivative (GRADE=gpu) is synthesized inside its derived copy of
# the sources, whose stamp stands for their content
ifeq ($(GRADE),gpu)
SYNTH_ROOT := $(GPU_SRC)
SYNTH_SOURCES_tbu_slice := $(GPU_SRC)/copy.sha256
SYNTH_SOURCES_colfax_tbu := $(GPU_SRC)/copy.sha256
else
SYNTH_ROOT := .
SYNTH_SOURCES_tbu_slice := $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))
SYNTH_SOURCES_colfax_tbu := $(SYNTH_SOURCES_tbu_slice) $(sort $(wildcard rtl/top/*.sv))
endif
SYNTH_MODULE_tbu_slice := $(GRADE_SLICE_MODULE)
SYNTH_MODULE_colfax_tbu := $(GRADE_TOP_MODULE)
# The functional constraints that a level is synthesized to, the grade's
# own unless the grade names others (GRADE_SLICE_SYNTH_CONFIG), and every
# file that they source
SYNTH_CONFIG_tbu_slice := $(or $(GRADE_SLICE_SYNTH_CONFIG),$(CONFIG_tbu_slice))
SYNTH_CONFIG_colfax_tbu := $(CONFIG_colfax_tbu)
synth_sdc = $(sort $(wildcard constraints/grade_*.sdc)) constraints/$(1)_body.sdc \
	constraints/$(SYNTH_CONFIG_$(1))_func.sdc constraints/$(SYNTH_CONFIG_$(1))_flow.sdc
SYNTH_INPUTS_tbu_slice := $(SYNTH_SOURCES_tbu_slice) $(call synth_sdc,tbu_slice)
SYNTH_INPUTS_colfax_tbu := $(SYNTH_SOURCES_colfax_tbu) $(call synth_sdc,colfax_tbu)
SYNTH_WORDS_tbu_slice := $(SLICE_PARAMETERS)
SYNTH_WORDS_colfax_tbu :=

synth: synth-slice synth-top
synth-slice: $(SYNTH_DIR)/tbu_slice/synth.v
synth-top: $(SYNTH_DIR)/colfax_tbu/synth.v

# The stamp holds a hash of every input's content and of the settings. It is
# rewritten only when that hash changes, so a netlist is remade when an input
# changes and not when a file is merely touched.
$(SYNTH_DIR)/%/inputs.sha256: $(if $(filter gpu,$(GRADE)),$(GPU_SRC)/copy.done) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS_$*) tools/synth.tcl tools/synth.mk /opt/signoff/sdc.tcl; \
	   echo "$* $(SYNTH_WORDS_$*) $(FLOW_HOME) grade $(GRADE)"; gatesyn --version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(SYNTH_DIR)/%/inputs.sha256

$(SYNTH_DIR)/%/synth.v: $(SYNTH_DIR)/%/inputs.sha256
	rm -rf $(@D)/stages $@
ifeq ($(GRADE),gpu)
	cd $(SYNTH_ROOT) && SYNTH_SDC=constraints/$(SYNTH_CONFIG_$*)_func.sdc gatesyn --run-record $(abspath $(@D))/run.json \
	  $(abspath tools/synth.tcl) $(SYNTH_MODULE_$*) $(abspath $(@D)) $(SYNTH_WORDS_$*) > $(abspath $(@D))/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
else
	SYNTH_SDC=constraints/$(SYNTH_CONFIG_$*)_func.sdc gatesyn --run-record $(@D)/run.json tools/synth.tcl $* $(@D) $(SYNTH_WORDS_$*) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
endif
	@grep -h "FLOW-040\|FLOW-046" $(@D)/synth.log
	@grep -h "^cells\|^registers\|^worst slack" $(@D)/results.txt

FORCE:

# Equivalence of a slice netlist with the RTL
# NETLIST is the synthesized netlist or a placed one. A netlist with scan flops
# is compared in functional mode: scan_en is held at 0, and scan_out is taken
# off the reference and off a copy of the netlist. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real folder
# with its inputs in in/.
EQUIV_DIR := $(GRADE_BUILD)/equiv/tbu_slice
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(LIB_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(LIB_NLDM)/fakeram_256x64.lib $(LIB_NLDM)/fakeram7_128x64.lib
EQUIV_STAGES ?= $(SYNTH_DIR)/tbu_slice/stages

# The synthesized netlist is brought up to date with the RTL first
equiv-slice: $(filter $(SYNTH_DIR)/tbu_slice/synth.v,$(NETLIST))
	@test -n "$(NETLIST)" && test -f "$(NETLIST)" || { echo "equiv-slice: NETLIST=<netlist> is missing"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	@set -e; work=$$(realpath $(EQUIV_DIR)); \
	if grep -q "SDFH" $(NETLIST); then \
	  scan="constants: {scan_en: 0}"; remove="--remove-port scan_out"; \
	  python3 tools/equiv/drop_port.py tbu_slice scan_out $(NETLIST) $$work/in/net.v; \
	else \
	  scan=""; remove=""; cp $(NETLIST) $$work/in/net.v; \
	fi; \
	hints=""; \
	if [ -d $(EQUIV_STAGES) ]; then cp -r $(EQUIV_STAGES) $$work/in/stages; hints="hints: ['in/stages']"; fi; \
	gatesyn ref --top tbu_slice $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -G ,$(SLICE_PARAMETERS)) $$remove \
	  --findings $$work/in/ref.findings -o $$work/in/ref.v $(SYNTH_SOURCES_tbu_slice) > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; exit 1; }; \
	libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	sed -e "s|@LIBS@|$${libs%, }|" -e "s|@SCAN@|$$scan|" -e "s|@HINTS@|$$hints|" tools/equiv/tbu_slice.yaml.in > $$work/job.yaml; \
	cd $$work; eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; \
	tail -5 run.log; \
	if [ $$status -ne 0 ]; then echo "equiv-slice: FAIL (eqcheck exit $$status)"; exit 1; fi; \
	echo "equiv-slice: PASS"
