# Scan shift mode
set core_period 10000
set reg_period 10000
source [file join [file dirname [info script]] common.sdc]

# Test controls
# Test mode is high in shift, so the reset ports bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The scan enable is high in shift, which links the flops into chains and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] test_ports.sdc]
