# Halted-series edit

# Cells of the edit are LVT. Registers take the names that synthesis gives the
# patched RTL, so that the equivalence check pairs them.
set and2 AND2x2_ASAP7_75t_L
set and3 AND3x1_ASAP7_75t_L
set and4 AND4x1_ASAP7_75t_L
set and5 AND5x1_ASAP7_75t_L
set nor2 NOR2x1_ASAP7_75t_L
set nor3 NOR3x1_ASAP7_75t_L
set or2 OR2x2_ASAP7_75t_L
set ao22 AO22x1_ASAP7_75t_L
set inverter INVx2_ASAP7_75t_L

# The core reset, high while the core domain is in reset
set core_reset [output_net_of [find_instance u_core_reset_sync.release_sync*] QN]

# host registers

set address [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} \
  {find_instance "u_host_bridge.core_addr\\\[$bit\\\]*"}]
set write_lane [lmap bit {0 1 2} {find_instance "u_host_regs.write_lane\\\[$bit\\\]*"}]
set here [center [lindex $write_lane 0]]

# Decode a lane status address, word address bits 14:6 at 9'h131
set high_ones [eco_gate $nor2 eco_host_lane_status_high $here \
  [list A [register_at [lindex $address 14] 1 $here] B [register_at [lindex $address 11] 1 $here]]]
set low_ones [eco_gate $nor2 eco_host_lane_status_low $here \
  [list A [register_at [lindex $address 10] 1 $here] B [register_at [lindex $address 6] 1 $here]]]
set zeros [eco_gate $and5 eco_host_lane_status_zeros $here [list \
  A [register_at [lindex $address 13] 1 $here] B [register_at [lindex $address 12] 1 $here] \
  C [register_at [lindex $address 9] 1 $here] D [register_at [lindex $address 8] 1 $here] \
  E [register_at [lindex $address 7] 1 $here]]]
set lane_status [eco_gate $and3 eco_host_lane_status $here [list A $high_ones B $low_ones C $zeros]]

# Take a lane status write's lane from address bits 5:3
set taken [eco_gate $and2 eco_host_lane_status_taken $here \
  [list A $lane_status B [signal_at $core_reset 0 1 $here]]]
set other [signal_at $lane_status 0 1 $here eco_host_lane_status_inverted]
foreach bit {0 1 2} {
  set register [lindex $write_lane $bit]
  set lane_in [pin_net $register D]
  eco_connect $register D [eco_gate $ao22 eco_host_write_lane$bit $here [list \
    A1 $taken A2 [register_at [lindex $address [expr {$bit + 3}]] 0 $here] B1 $other B2 $lane_in]]
}

# Stage a LANE_FLAGS write with the other write targets. The load condition
# is the write gate's enable, which is also high in reset.
set write_ctrl [find_instance u_host_regs.write_ctrl*]
set load [pin_net [find_instance u_host_regs.u_write_gate.u_icg] ENA]
set at_ctrl [center $write_ctrl]
set write_flags [eco_flop "u_host_regs.write_flags\$_DFFE_PP_" $write_ctrl]
set flags_write [eco_gate $and5 eco_host_flags_write $at_ctrl [list \
  A $lane_status B [register_at [lindex $address 2] 0 $at_ctrl] \
  C [register_at [lindex $address 1] 1 $at_ctrl] D [register_at [lindex $address 0] 1 $at_ctrl] \
  E [signal_at $core_reset 0 1 $at_ctrl]]]
eco_connect $write_flags D [eco_gate $ao22 eco_host_write_flags $at_ctrl [list \
  A1 $load A2 $flags_write B1 [signal_at $load 0 1 $at_ctrl eco_host_write_load_inverted] B2 [register_at $write_flags 0 $at_ctrl]]]
join_scan_chain [list $write_flags] $write_ctrl $inverter

# Strobe each lane's clear in the write's strobe cycle (state 1). The strobes
# sit with write_ctrl, in pairs on the leaves of the other write target
# registers, and decode the lane from copies of write_lane of their own, so
# that the base's write_lane nets keep their load.
set state [lmap bit {0 1} {find_instance "u_host_regs.state\\\[$bit\\\]*"}]
set clear [eco_gate $and5 eco_host_clear $at_ctrl [list \
  A [register_at [lindex $state 0] 0 $at_ctrl] B [register_at [lindex $state 1] 1 $at_ctrl] \
  C [register_at $write_flags 0 $at_ctrl] \
  D [register_at [find_instance {u_host_regs.write_data\[0\]*}] 0 $at_ctrl] \
  E [signal_at $core_reset 0 1 $at_ctrl]]]
foreach bit {0 1 2} {
  set lane_bit($bit,0) [eco_gate $inverter eco_host_write_lane${bit}_value $at_ctrl \
    [list A [output_net_of [lindex $write_lane $bit] QN]]]
  set lane_bit($bit,1) [eco_gate $inverter eco_host_write_lane${bit}_inverted $at_ctrl [list A $lane_bit($bit,0)]]
}
set targets [lmap name {write_node write_head write_mult write_node_hi} {find_instance "u_host_regs.$name\$*"}]
set pair {}
foreach memory [find_instances {g_lane\[*\].u_lane.u_node_ram.u_ram}] {
  regexp {g_lane\[(\d+)\]} [plain_name $memory] -> lane
  set neighbour [lindex $targets [expr {($lane / 2) % [llength $targets]}]]
  set strobe [eco_flop "u_host_regs.halt_clear\[$lane\]\$_DFF_P_" $neighbour $at_ctrl]
  set inputs [list A $clear]
  foreach bit {0 1 2} pin {B C D} {
    lappend inputs $pin $lane_bit($bit,[expr {!(($lane >> $bit) & 1)}])
  }
  eco_connect $strobe D [eco_gate $and4 eco_host_clear_lane$lane $at_ctrl $inputs]
  lappend pair $strobe
  if {[llength $pair] == 2} {
    join_scan_chain $pair $neighbour $inverter
    set pair {}
  }
}
if {[llength $pair] > 0} {
  join_scan_chain $pair $neighbour $inverter
}

# lanes

foreach memory [find_instances {g_lane\[*\].u_lane.u_node_ram.u_ram}] {
  regexp {g_lane\[(\d+)\]} [plain_name $memory] -> lane
  set prefix "g_lane\\\[$lane\\\].u_lane"
  set node_valid [find_instance "$prefix.node_valid*"]
  set read_valid [find_instance "$prefix.read_valid*"]
  set here [center $node_valid]

  # Gate the node stage's valid bit with the halted bit
  set halted_bit [output_net_of $memory {rd_out[0]}]
  set valid_in [pin_net $node_valid D]
  set gated [eco_gate $and2 eco_lane${lane}_node_valid $here \
    [list A $valid_in B [signal_at $halted_bit 0 1 $here eco_lane${lane}_halted_bit_inverted]]]
  eco_connect $node_valid D $gated

  # Add the sticky flag and its registered clear, on node_valid's leaf
  set halted_clear [eco_flop "g_lane\[$lane\].u_lane.halted_clear\$_DFF_P_" $node_valid]
  set halted [eco_flop "g_lane\[$lane\].u_lane.halted\$_DFF_P_" $node_valid]
  set reset_low [signal_at $core_reset 0 1 $here]

  # Set the flag on a dropped leg and keep it until a clear
  set kept [eco_gate $ao22 eco_lane${lane}_halted_next $here [list \
    A1 [register_at $read_valid 0 $here] A2 $halted_bit \
    B1 [register_at $halted 0 $here] B2 [pin_net $halted_clear QN]]]
  eco_connect $halted D [eco_gate $and2 eco_lane${lane}_halted_reset $here [list A $kept B $reset_low]]

  # Register the clear strobe at the lane
  set strobe [find_instance "u_host_regs.halt_clear\\\[$lane\\\]*"]
  eco_connect $halted_clear D [eco_gate $nor2 eco_lane${lane}_halted_clear $here \
    [list A [signal_at $core_reset 0 0 $here] B [pin_net $strobe QN]]]

  # Stitch the two flags as a pair after node_valid
  join_scan_chain [list $halted_clear $halted] $node_valid $inverter

  # Read the flag as bit 0 of LANE_FLAGS (stat_select 3)
  set status_bit [find_instance "$prefix.stat_rdata\\\[0\\\]*"]
  set at_status [center $status_bit]
  set select [lmap bit {0 1 2} {find_instance "$prefix.stat_select\\\[$bit\\\]*"}]
  set flags_read [eco_gate $and5 eco_lane${lane}_flags_read $at_status [list \
    A [register_at [lindex $select 0] 0 $at_status] \
    B [register_at [lindex $select 1] 0 $at_status] \
    C [register_at [lindex $select 2] 1 $at_status] \
    D [signal_at $core_reset 0 1 $at_status] \
    E [register_at $halted 0 $at_status]]]
  set status_in [pin_net $status_bit D]
  eco_connect $status_bit D [eco_gate $or2 eco_lane${lane}_flags_bit $at_status [list A $status_in B $flags_read]]
}

# Read CONFIG bit 8, the capability bit, as 1 (read_item 5 outside the lane block)
set item [lmap bit {0 1 2 3 4 5} {find_instance "u_host_regs.read_item\\\[$bit\\\]*"}]
set held [find_instance {u_host_bridge.core_rdata_held\[8\]*}]
set at_held [center $held]
set config_zeros [eco_gate $and5 eco_host_config_zeros $at_held [list \
  A [register_at [find_instance u_host_regs.read_lane_block*] 1 $at_held] \
  B [register_at [lindex $item 1] 1 $at_held] C [register_at [lindex $item 3] 1 $at_held] \
  D [register_at [lindex $item 4] 1 $at_held] E [register_at [lindex $item 5] 1 $at_held]]]
set config_read [eco_gate $and3 eco_host_config_read $at_held [list A $config_zeros \
  B [register_at [lindex $item 0] 0 $at_held] C [register_at [lindex $item 2] 0 $at_held]]]
set held_in [pin_net $held D]
eco_connect $held D [eco_gate $or2 eco_host_config_bit $at_held [list A $held_in B $config_read]]

# AHB slave

# Answer a LANE_FLAGS write OKAY. The base revision sends it to the first
# error state (5) and the revision to the write state (1), which differ in
# state bit 2 alone, so that bit is cleared for a word write at byte address
# 0x131x0 (bits 4:2 at 4) when the core is alive.
set ahb_state [lmap bit {0 1 2} {find_instance "u_host_ahb.state\\\[$bit\\\]*"}]
set here [center [lindex $ahb_state 2]]
set next [lmap register $ahb_state {pin_net $register D}]
set ahb_ones_high [eco_gate $and5 eco_ahb_flags_ones_high $here [list \
  A [port_at {ahb_haddr[16]} 0 $here] B [port_at {ahb_haddr[13]} 0 $here] \
  C [port_at {ahb_haddr[12]} 0 $here] D [port_at {ahb_haddr[8]} 0 $here] \
  E [port_at {ahb_haddr[4]} 0 $here]]]
set ahb_ones_low [eco_gate $and5 eco_ahb_flags_ones_low $here [list \
  A [port_at {ahb_hsize[1]} 0 $here] B [port_at ahb_hwrite 0 $here] \
  C [register_at [find_instance {u_host_bridge.u_ack_alive_sync.q\[0\]*}] 0 $here] \
  D [lindex $next 0] E $ahb_ones_high]]
set ahb_zeros {}
foreach group {{{ahb_haddr[15]} {ahb_haddr[14]} {ahb_haddr[11]}} {{ahb_haddr[10]} {ahb_haddr[9]} {ahb_haddr[3]}}
               {{ahb_haddr[2]} {ahb_haddr[1]} {ahb_haddr[0]}}} index {0 1 2} {
  set inputs {}
  foreach name $group pin {A B C} {
    lappend inputs $pin [port_at $name 0 $here]
  }
  lappend ahb_zeros [eco_gate $nor3 eco_ahb_flags_zeros$index $here $inputs]
}
lappend ahb_zeros [eco_gate $nor3 eco_ahb_flags_zeros3 $here [list \
  A [port_at {ahb_hsize[2]} 0 $here] B [port_at {ahb_hsize[0]} 0 $here] C [lindex $next 1]]]
set flags_ok [eco_gate $and5 eco_ahb_flags_write $here [list A $ahb_ones_low \
  B [lindex $ahb_zeros 0] C [lindex $ahb_zeros 1] D [lindex $ahb_zeros 2] E [lindex $ahb_zeros 3]]]
eco_connect [lindex $ahb_state 2] D [eco_gate $and2 eco_ahb_state2 $here \
  [list A [lindex $next 2] B [signal_at $flags_ok 0 1 $here eco_ahb_flags_write_inverted]]]
