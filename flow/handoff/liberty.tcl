# Liberty timing model of one level at one corner, in a session that loads
# only that corner

source [file join [file dirname [info script]] kit.tcl]
set_thread_count 2

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set layout_dir $::env(HANDOFF_LAYOUT)

need_file $layout_dir/final.odb
need_file $layout_dir/final.spef
read_kit_liberty $corner $level_macros($level)

# The top reads each bank by the bank's own model at this corner.
if {$level eq "lwaftr_top"} {
  need_file $handoff_dir/lwaftr_bank/lwaftr_bank_$corner.lib
  read_liberty $handoff_dir/lwaftr_bank/lwaftr_bank_$corner.lib
}
read_db $layout_dir/final.odb

need_file $::env(HANDOFF_MODEL_SDC)
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $layout_dir/final.spef

check_annotation $layout_dir/final.spef

file mkdir $handoff_dir/$level
write_timing_model -library_name ${level}_$corner $handoff_dir/$level/${level}_$corner.lib
