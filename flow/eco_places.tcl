# Places of the halted-series change

# Each anchor is {label point}. The edit puts its cells beside these, so the
# stage measures the free sites around them and checks that every new cell
# lands near one.
set ::eco_anchors {}

foreach memory [find_instances {g_lane\[*\].u_lane.u_node_ram.u_ram}] {
  regexp {g_lane\[(\d+)\]} [plain_name $memory] -> lane
  set prefix "g_lane\\\[$lane\\\].u_lane"
  lappend ::eco_anchors [list "lane $lane node_valid" [center [find_instance "$prefix.node_valid*"]]]
  lappend ::eco_anchors [list "lane $lane rd_out\[0\]" [pin_center $memory {rd_out[0]}]]
  lappend ::eco_anchors [list "lane $lane stat_rdata\[0\]" [center [find_instance "$prefix.stat_rdata\\\[0\\\]*"]]]
}
foreach {label pattern} {
  "host write_lane[0]" {u_host_regs.write_lane\[0\]*}
  "host write_ctrl" {u_host_regs.write_ctrl*}
  "host core_rdata_held[8]" {u_host_bridge.core_rdata_held\[8\]*}
  "ahb state[2]" {u_host_ahb.state\[2\]*}
} {
  lappend ::eco_anchors [list $label [center [find_instance $pattern]]]
}
