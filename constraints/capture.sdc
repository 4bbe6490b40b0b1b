# Scan capture mode
set core_period 10000
set reg_period 10000
source [file join [file dirname [info script]] common.sdc]

# Test controls
# Test mode stays high in capture, so the reset ports still bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The scan enable is low in capture, so the flops load their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] test_ports.sdc]
