# Bank partition, constraints for the timing views of the top

create_clock -name clk -period 1000 [get_ports clk]

# The scan enable is left free, unlike in the functional mode, so that the
# views keep its arcs and the top can time the shift paths through the bank.
# The port drivers are left out, because write_timing_model would count the
# clock port's driver into every arc.
source [file join [file dirname [info script]] .. .. constraints lwaftr_bank_ports.sdc]
