# Kit and macro views for the OpenROAD stages of every level

set ::kit_dir $::env(FLOW_HOME)/platforms/asap7

# Technology, the three Vt libraries and the named macros, with Liberty at one
# corner (SS, TT or FF). Reading one corner per session keeps the timing
# views of a level apart.
proc load_kit {corner macros} {
  set lef_dir $::kit_dir/lef
  set lib_dir $::kit_dir/lib/NLDM

  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $lef_dir/$macro.lef
  }

  source $::kit_dir/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }

  # The macros ship a typical view only, read at every corner.
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }
}

# The platform's barred cells, and DFFHQx4, which has no scan twin. This
# needs a linked design.
proc kit_dont_use {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
}

# Layer and wire parasitics of the kit
proc load_parasitics {} {
  source $::kit_dir/setRC.tcl
}
