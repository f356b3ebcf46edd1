# Libraries, corners and wire models for the top's OpenROAD stages

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
# the shared corner procedures (extraction) read the kit from ::kit_dir
set ::kit_dir $platform_dir
set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "$project_dir/views/lwaftr_bank"}]
set_thread_count 4

# Physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_2048x39.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $bank_views/lwaftr_bank.lef

# Timing views
source $platform_dir/liberty_suppressions.tcl
# Hold is judged at FF and setup at SS. The SRAM views exist only at typical,
# so they stand in both corners under the SDC's 10% derate.
define_corners ss ff
set corner_tags {ss SS ff FF}
foreach {corner tag} $corner_tags {
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$file
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_2048x39.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_64x64.lib
  read_liberty -corner $corner $bank_views/lwaftr_bank_$tag.lib
}

# Parasitic estimates
proc set_top_wire_rc {} {
  source $::platform_dir/setRC.tcl
  # The platform's clock estimate assumes thin layers; the tree runs on M5.
  set_wire_rc -clock -layer M5
}

# Cell choices
# DFFHQx4 has no scan twin and the x1p/xp cells crowd pin access.
set top_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set tie_low TIELOx1_ASAP7_75t_L
set tie_high TIEHIx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L

# Result and report folders
set build_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "$project_dir/build/top"}]
set reports_dir $build_dir/reports
file mkdir $reports_dir
