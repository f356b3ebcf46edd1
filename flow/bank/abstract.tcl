# Bank partition abstract and timing view at one corner, from the routed
# database and its extracted wires

source flow/bank/settings.tcl
source flow/common/load.tcl

set corner $::env(BANK_CORNER)
load_kit $corner $bank_macros
read_db $bank_dir/final.odb
read_sdc $abstract_sdc
set_propagated_clock [all_clocks]
read_spef $bank_dir/final.spef

report_parasitic_annotation
write_timing_model -library_name lwaftr_bank_$corner $bank_dir/lwaftr_bank_$corner.lib

if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $bank_dir/lwaftr_bank.lef
}
