# Kit views at several corners in one session, for repair stages that time
# setup and hold at SS and FF together. Timing views are never written from
# such a session: with several corners loaded, a view gets the slow corner's
# clock-to-output.

proc load_kit_corners {corners macros} {
  define_corners {*}$corners
  source $::kit_dir/liberty_suppressions.tcl
  set lib_dir $::kit_dir/lib/NLDM
  foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

# Extraction of routed wires with the kit's OpenRCX rules, one process corner.
proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
}
