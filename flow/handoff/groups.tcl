# Port groups and their budgets (ps) at both levels

# name, direction, ports, budget
set port_groups(lwaftr_top) {
  requests in {us_req_valid us_req_ip6_src* us_req_ip4_src* us_req_port* us_req_tag*
               ds_req_valid ds_req_ip4_dst* ds_req_port* ds_req_tag*} 400
  readies out {us_req_ready ds_req_ready} 400
  results out {us_vdt_* ds_res_*} 450
  configuration in {rst_n cfg_in_valid cfg_in_data* cfg_in_last cfg_out_ready} 550
  configuration out {cfg_in_ready cfg_out_valid cfg_out_data* cfg_out_last} 550
  scan in {scan_en scan_in*} 40%
  scan out {scan_out*} 40%
}
set port_groups(lwaftr_bank) {
  lookups in {up_req_* dn_req_*} 600
  table in {wr_*} 600
  reset in {rst_n} 600
  results out {up_res_* dn_res_*} 550
  scan in {scan_en scan_in*} 40%
  scan out {scan_out*} 40%
}

# The filter of paths from or to a group's ports, or through the pins of one
# bank instance.
proc group_filter {direction names {instance ""}} {
  if {$instance ne ""} {
    set pins [get_pins [lmap name $names {string cat $instance/ $name}]]
    return [list -through $pins]
  }
  set ports [get_ports $names]
  if {$direction eq "in"} {
    return [list -from $ports]
  }
  return [list -to $ports]
}
