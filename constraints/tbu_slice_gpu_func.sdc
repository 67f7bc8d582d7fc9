# Slice, GPU derivative, functional mode

# Scan shift is off in functional mode, which holds scan_en at 0
set_case_analysis 0 [get_ports scan_en]

source constraints/tbu_slice_gpu_flow.sdc
