# Bank partition views at one corner from the global-route database, with
# parasitics estimated from the global route. These stand in for the top
# until the routed bank's views exist (make bank-views).

source flow/bank/settings.tcl
source flow/common/load.tcl
set corner $::env(BANK_CORNER)
load_kit $corner $bank_macros
read_db $bank_dir/grt.odb
read_sdc $abstract_sdc
set_propagated_clock [all_clocks]
load_parasitics
estimate_parasitics -global_routing
write_timing_model -library_name lwaftr_bank_$corner views/lwaftr_bank/lwaftr_bank_$corner.lib
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers views/lwaftr_bank/lwaftr_bank.lef
}
