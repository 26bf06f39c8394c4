# ECO on the routed top: the edits of flow/scripts/koshi_ard_eco_targets.tcl, then incremental
# routing. Writes ECO_RESULTS_DIR/6_1_fill.odb for the flow's final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set eco_dir $::env(ECO_RESULTS_DIR)

# Parasitics of the final extraction, read for each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Cells and the pins of each net before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  lsort $pins
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

source $::env(PROJECT_DIR)/flow/scripts/$::env(DESIGN_NAME)_eco_targets.tcl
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

# Wires of every net that changed its pins, or that has a new, resized or moved cell, are
# removed, so that the router takes them anew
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
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] } {
    dict set touched $name $net
  }
}
# The router can find no access point on a pin beside a new cell whose net kept its old wire
# (DRT-1231, seen here on a scan enable pin next to a hold buffer). Nets of every cell within
# 2 um of a changed cell are taken anew as well.
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set areas {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  set box [$inst getBBox]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if { [$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1 } {
      continue
    }
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
    break
  }
}
utl::info FLW 992 "ECO: $neighbours cells near the changed ones."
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
