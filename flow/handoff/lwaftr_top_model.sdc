# lwaftr_top, constraints for its timing models

create_clock -name clk -period 1000 [get_ports clk]

# The scan enable is left free, so that the models keep the shift arcs as well
# as the functional ones. No port gets a driving cell, because
# write_timing_model would count the clock driver's delay into every arc.
# Port delays, loads and derates are set aside by write_timing_model, so they
# are left out here.
