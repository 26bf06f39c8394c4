# ECO on the routed database: the level's own edits from flow/scripts/LEVEL_eco_targets.tcl, then
# incremental routing. Writes ECO_RESULTS_DIR/6_1_fill.odb for the flow's final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set eco_dir $::env(ECO_RESULTS_DIR)

# Parasitics of the final extraction, read for each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# The flow's repairs stay out, because on this database they moved more than they mended.
# Sign-off names the ports and pins, and only their cells are changed.
source $::env(PROJECT_DIR)/flow/scripts/$::env(DESIGN_NAME)_eco_targets.tcl

# Cells before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Port drivers, upsized within their Vt
foreach port $eco_slow_ports {
  set driver ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" || ![regexp {^BUFx[0-9]+f?(_ASAP7_75t_[RLS])$} [[$driver getMaster] getName] -> suffix] } {
    utl::error FLW 973 "ECO: $port is not driven by a buffer."
  }
  set old [[$driver getMaster] getName]
  replace_cell [$driver getName] $eco_port_buffer$suffix
  utl::info FLW 974 "ECO: $port driver [$driver getName] $old to $eco_port_buffer$suffix."
}

# Hold buffers, in series ahead of each pin
foreach {pin count} $eco_hold_pins {
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
  }
  utl::info FLW 975 "ECO: $count $eco_hold_buffer ahead of $pin."
  report_checks -path_delay min_max -through [get_pins $pin] -format end
}
report_check_types -max_slew -max_capacitance -violators

# Placement of new and resized cells. Every other cell is locked, so that only their
# neighbourhood is disturbed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell are removed, so that the router takes them anew
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 970 "ECO: $changed new, resized or moved cells, [dict size $touched] nets to route again."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 971 "ECO: the design has unrouted nets."
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $eco_dir/6_1_fill.odb
