# Bank partition, scan shift mode

create_clock -name clk -period 10000 [get_ports clk]

# Shift holds the scan enable high, which also keeps the SRAMs disabled.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] lwaftr_bank_ports.sdc]
source [file join [file dirname [info script]] lwaftr_bank_drivers.sdc]
