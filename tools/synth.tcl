# Synthesis of one level with gatesyn: SYNTH_SDC=FILE gatesyn tools/synth.tcl LEVEL OUT_DIR [NAME=VALUE ..]
# Run from the project root. The words after OUT_DIR are parameters of the level's top module.

lassign $argv level out
set parameters [lrange $argv 2 end]
file mkdir $out

# Slow corner, RVT then LVT; the first library sets ps and fF
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT} {
    lappend cell_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty {*}$cell_libs

# SRAM macros, typical view only
read_liberty $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib

# Cells kept out of the netlist
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops and clock gates
# come only from the scan step and the RTL's own tbu_clock_gate.
set_dont_use {*DFFHQx4_ASAP7* *DFFLQx4_ASAP7* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
unset_dont_use ICGx2_ASAP7_75t_R

# Registers as written
# The sign-off RTL check pairs registers by name, so none may be merged, and
# none may hold its complement.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 4

# Port budgets count from the mean clock arrival at the registers, as at
# sign-off, so the estimated clock tree must not shift them
set_layout_estimate -figures {latency 0 latency_growth 0}

# Sources
set sources [lsort [glob rtl/common/*.sv rtl/slice/*.sv]]
set options [list -top $level]
foreach parameter $parameters {
    lappend options -parameter $parameter
}
set resets rst_tbu_n
if {[string match colfax_tbu* $level]} {
    # The slice is a hardened block at the top: tbu_slice, or the
    # derivative's tbu_slice_gpu under colfax_tbu_gpu
    lappend sources {*}[lsort [glob rtl/top/*.sv]]
    lappend options -blackbox [string map {colfax_tbu tbu_slice} $level]
    lappend resets rst_fab_n
}
set_reset_inputs $resets
read_rtl {*}$options {*}$sources

# Functional constraints of the grade, named by the caller
if {![info exists ::env(SYNTH_SDC)]} {
    error "SYNTH_SDC names no functional constraints"
}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates in place of load-enable multiplexers
# Registers that load together from one enable of eight bits or more share a
# gate, which removes about one cell for every such flop.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 8

synthesize -stages $out/stages

# Netlist and reports
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 30 > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
