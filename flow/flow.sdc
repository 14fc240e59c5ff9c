source constraints/urbino_fpu.func.sdc

# SCAN
# The flow leaves scan_en free and times shift at the functional clock, so that repair
# also sees the serial connections between flops (hold) and the scan_en tree (setup).
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 278 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
