# Bank partition, functional mode

create_clock -name clk -period 1000 [get_ports clk]

# Scan shift is off in function.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lwaftr_bank_ports.sdc]
source [file join [file dirname [info script]] lwaftr_bank_drivers.sdc]
