source constraints/urbino_fpu.func.sdc

# SCAN
# The flow leaves scan_en free, so that repair also sees the serial connections between
# flops (hold) and the scan_en tree. scan_en changes only around shift at 100 MHz, so its
# paths get the shift budget (nine functional cycles less a quarter of the shift period).
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 2500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold 8 -from [get_ports scan_en]
