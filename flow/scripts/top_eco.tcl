# ECO on the routed top: the edits of one step (ECO_STEP: flow/scripts/koshi_ard_eco_clock.tcl or
# koshi_ard_eco_hold.tcl), then routing. Writes ECO_RESULTS_DIR/6_1_fill.odb for the flow's final report and GDS.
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

source $::env(PROJECT_DIR)/flow/scripts/$::env(DESIGN_NAME)_eco_$::env(ECO_STEP).tcl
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

# Nets that changed their pins, or that have a new, resized or moved cell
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
# Every signal wire but the untouched clock nets' is removed, and the top is routed again on the
# global routes. With only the changed nets and their neighbours taken anew, run I's ECO stopped
# twice in the router's second round with DRT-1231 (no access point on a scan-enable pin, 10 um from
# any new cell). The clock wires stay, because the ECO's amounts were measured on them: with them
# routed again too, run J's packer leaves came 30 ps later at FF and its entries missed hold by 36 ps.
set wires 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { [$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr wires
  }
}
utl::info FLW 970 "ECO: $changed new, resized or moved cells, [dict size $touched] nets changed, $wires wires removed."

# insert_buffer gives a new buffer and its output net the same name, which a Verilog netlist cannot
# hold (run J's ECO netlist stopped the scan simulation, and sign-off's extraction lost 277 nets)
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if { [dict exists $instance_names [$net getName]] } {
    $net rename [$net getName]_net
    incr renamed
  }
}
utl::info FLW 994 "ECO: $renamed nets renamed apart from their buffers."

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
