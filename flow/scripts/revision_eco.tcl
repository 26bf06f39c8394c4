# Hold and transition revision on a level's routed base database. Writes ECO_RESULTS_DIR/6_1_fill.odb
# and 6_1_fill.sdc for the flow's final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_RESULTS_DIR REVISION_SDC REVISION_MEASURE} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    utl::error FLW 800 "Revision: $name is not set or does not exist."
  }
}
set eco_dir $::env(ECO_RESULTS_DIR)
# The first round reads the base; the second reads the first's routed database and its extraction,
# so that it times every net on its own wire, and counts its edits against the base (REVISION_ORIGIN)
set round [expr {[info exists ::env(REVISION_ROUND)] ? $::env(REVISION_ROUND) : 1}]
if { $round ni {1 2} } {
  utl::error FLW 829 "Revision: REVISION_ROUND is 1 or 2, not $round."
}
set base_odb $::env(RESULTS_DIR)/6_final.odb
set base_spef $::env(RESULTS_DIR)/6_final.spef

# Revision limits and the ECO's margins
set slew_limit 110.0
# Routed slews came out 30% above the flow's estimate (runs/ard_walk_route.rst), and every net that
# an edit touches is routed again, so an edited net must time under 110 / 1.3 ps on its old wire.
set slew_target [expr {$slew_limit / 1.3}]
# An output port's net runs in the bundle of port wires, where the lane's trials routed an upsized
# driver's net 34% and 51% above its old wire (feat_data[15] 79.5 to 106.3 ps, feat_data[18] 76.2
# to 115.0 ps), so such a net must time under 110 / 1.6 ps.
set port_slew_target [expr {$slew_limit / 1.6}]
# Untouched nets keep their wires, but the router pushes them aside: a first trial on the lane that
# took only nets over 100 ps left the port net feat_data[18] at 109.5 ps after routing (92.0 ps
# before), and on the walk's ECO two port nets in a bundle went from 133 to 155 ps. Every data net
# over 110 / 1.2 ps is taken.
set slew_select [expr {$slew_limit / 1.2}]
# The second round times routed wires, so it takes the nets that are still within 10% of the limit
if { $round == 2 } {
  set slew_select [expr {$slew_limit / 1.1}]
}
# Hold is fixed to 8 ps, because the router moves wires that the ECO did not touch (on the lane's
# first trial a register file input lost 4.5 ps that way) and flat timing at the top reads a
# block's hold 4 to 6 ps worse than the block alone (runs/ard_walk_route.rst).
set hold_margin 8.0
# The second round's timing is on routed wires, and its few edits move few wires: 5 ps is kept for
# the router's pushes, and for the top's reroute of every signal net
if { $round == 2 } {
  set hold_margin 5.0
}
set setup_floor 20.0
set edit_share 0.05
set move_share 0.01
set hold_buffer BUFx2_ASAP7_75t_R
set split_buffer BUFx6f_ASAP7_75t_L
set split_buffer_large BUFx12f_ASAP7_75t_L
# The library's hold buffers, which the platform's *xp* pattern keeps from the flow's repairs. They
# drive weakly (about 70 ps of output transition into 3 fF at SS), so each edit that takes one is
# held to the slew target. Their delays against BUFx2_ASAP7_75t_R, read from the RVT Liberty with a
# 20 ps input: early at FF into 1.5 fF, late at SS into 3 fF (the slower edge of each). Each entry
# is cell, width in sites, early ratio, late ratio.
set delay_cells {
  {HB1xp67_ASAP7_75t_R 4 1.20 1.53}
  {HB2xp67_ASAP7_75t_R 5 1.67 1.96}
  {HB3xp67_ASAP7_75t_R 6 2.13 2.64}
  {HB4xp67_ASAP7_75t_R 7 2.64 3.37}
}

# Base database, extraction and the revision's flow SDC
# The extraction goes in before the SDC, whose port budgets take their reference register from the
# clock arrivals that they see, and again after it, as sign-off reads it.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $base_odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base_spef
}
set ::clock_tree_built 1
log_cmd read_sdc $::env(REVISION_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base_spef
}
write_sdc -no_timestamp $eco_dir/6_1_fill.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

report_worst_slack -max
report_worst_slack -min
report_tns -min

# Standard cells of a database, fill, decap, taps and macros aside, as scripts/measure_level.sh counts them
proc is_standard_cell { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
        && ![string match FILLER* $name] && ![string match DECAP* $name]}
}

proc level_figures { label } {
  set cells 0
  set area 0.0
  set slvt 0
  set hold_area 0.0
  foreach inst [$::block getInsts] {
    if { ![is_standard_cell $inst] } {
      continue
    }
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
    if { [regexp {^(eco_)?hold[0-9]+$} [$inst getName]] || [regexp {^eco_rst_[a-z_]+_delay[0-9]+$} [$inst getName]]
         || [string match HB* [$master getName]] } {
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  utl::info FLW 801 [format "Revision %s: %d cells, %.1f um2, SLVT %.1f%% of cells, hold buffers %.2f%% of cell area." \
    $label $cells $area [expr {100.0 * $slvt / $cells}] [expr {100.0 * $hold_area / $area}]]
  return $cells
}
set base_cells [level_figures base]

# The base that the budgets count against: the round's own input in the first round, the level's
# signed-off database in the second, read into a database of its own
proc origin_instances { block } {
  set found [dict create]
  foreach inst [$block getInsts] {
    if { [is_standard_cell $inst] } {
      dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $found
}
if { $round == 2 } {
  if { ![info exists ::env(REVISION_ORIGIN)] || ![file exists $::env(REVISION_ORIGIN)] } {
    utl::error FLW 830 "Revision: the second round needs REVISION_ORIGIN, the level's base database."
  }
  set origin_db [odb::dbDatabase_create]
  odb::read_db $origin_db $::env(REVISION_ORIGIN)
  set origin [origin_instances [[$origin_db getChip] getBlock]]
} else {
  set origin [origin_instances $block]
}
set origin_cells [dict size $origin]
proc origin_figures {} {
  set added 0
  set resized 0
  set present [dict create]
  foreach inst [$::block getInsts] {
    if { ![is_standard_cell $inst] } {
      continue
    }
    set name [$inst getName]
    dict set present $name [$inst getLocation]
    if { ![dict exists $::origin $name] } {
      incr added
    } elseif { [lindex [dict get $::origin $name] 0] ne [[$inst getMaster] getName] } {
      incr resized
    }
  }
  set moved 0
  dict for {name entry} $::origin {
    if { ![dict exists $present $name] || [dict get $present $name] ne [lindex $entry 1] } {
      incr moved
    }
  }
  list $added $resized $moved
}
lassign [origin_figures] origin_added origin_resized origin_moved
utl::info FLW 831 [format "Revision round %d: %d base cells, %d added, %d resized and %d moved before this round." \
  $round $origin_cells $origin_added $origin_resized $origin_moved]

# Cells and net pins before the ECO, taken again before each repair pass of the second round;
# round_before keeps the first, which the table of edits compares against
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  lsort $pins
}
proc take_snapshot {} {
  set ::before [dict create]
  foreach inst [$::block getInsts] {
    dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set ::pins_before [dict create]
  foreach net [$::block getNets] {
    if { ![$net isSpecial] } {
      dict set ::pins_before [$net getName] [net_pins $net]
    }
  }
}
take_snapshot
set round_before $before

# Clock network, frozen
# Every net from each clock's sources through buffers, inverters, clock gates and the divider's
# cells to the register and macro clock pins, and every cell that drives one. The timer's own
# is_clock flag leaves the tree's buffers out, and the tree builder's nets carry signal type CLOCK.
set registers [dict create]
foreach inst [all_registers] {
  dict set registers [get_full_name $inst] 1
}
set clock_nets [dict create]
set waiting {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if { [get_property $source is_port] } {
      lappend waiting [get_nets -quiet [get_full_name $source]]
    } else {
      lappend waiting [get_nets -quiet -of_objects $source]
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    lappend waiting [get_nets -quiet [$net getName]]
  }
}
# A generated clock's source is the output of the cells that make it (at the top, the divider's
# flop, bypass mux and buffer), so the nets ahead of it belong to the tree as well
foreach clock [all_clocks] {
  if { ![get_property $clock is_generated] } {
    continue
  }
  foreach source [get_property $clock sources] {
    foreach cell [get_fanin -to $source -flat -only_cells -levels 4] {
      if { [get_full_name $cell] eq "" } {
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend waiting [get_nets -quiet -of_objects $output]
      }
    }
  }
}
while { [llength $waiting] } {
  set net [lindex $waiting 0]
  set waiting [lrange $waiting 1 end]
  if { [llength $net] != 1 || $net eq "NULL" || [dict exists $clock_nets [get_full_name $net]] } {
    continue
  }
  dict set clock_nets [get_full_name $net] $net
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -quiet -of_objects $load]
    if { [llength $cell] != 1 || $cell eq "NULL" || [get_property $cell is_macro] || (![get_property $cell is_clock_gate]
         && ([get_property $load is_register_clock] || [dict exists $registers [get_full_name $cell]])) } {
      continue
    }
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      lappend waiting [get_nets -quiet -of_objects $output]
    }
  }
}
set clock_cells [dict create]
dict for {name net} $clock_nets {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    dict set clock_cells [get_full_name $cell] $cell
  }
}
set clock_db_nets [dict create]
dict for {name net} $clock_nets {
  dict set clock_db_nets [[sta::sta_to_db_net $net] getName] 1
}
set_dont_touch [dict values $clock_nets]
set_dont_touch [dict values $clock_cells]
utl::info FLW 802 "Revision: [dict size $clock_nets] clock nets and [dict size $clock_cells] clock cells dont_touch."

# Cells that the ECO may change: plain logic, neither registers, macros, clock cells nor dont_touch
proc editable { cell } {
  if { [llength $cell] != 1 } {
    return 0
  }
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  if { $inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] } {
    return 0
  }
  expr {![dict exists $::registers $name] && ![dict exists $::clock_cells $name]
        && ![get_property $cell is_clock_gate]}
}

proc dont_use { name } {
  if { ![info exists ::env(DONT_USE_CELLS)] } {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# A twin master of the same size whose pins have the same shapes
proc shapes { master } {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [lsort $boxes]]
  }
  list [$master getWidth] [$master getHeight] [lsort -index 0 $pins]
}

# Slower twins of a cell, the slowest first: SLVT to RVT or LVT, LVT to RVT
proc slower_twins { name } {
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt] } {
    return {}
  }
  set master [$::db findMaster $name]
  set twins {}
  foreach slower [dict get {SL {R L} L {R} R {}} $vt] {
    set twin [$::db findMaster $stem$slower]
    if { $twin ne "NULL" && ![dont_use $stem$slower] && [shapes $twin] eq [shapes $master]
         && [llength [get_lib_cells -quiet */$stem$slower]] } {
      lappend twins $stem$slower
    }
  }
  return $twins
}

# Stronger cells of the same family and threshold voltage (BUFx2 to BUFx3, BUFx4, BUFx4f, ...),
# the smallest first
proc stronger_cells { name } {
  if { ![regexp {^([A-Z0-9]+?)x([0-9p]+)(f?)_ASAP7_75t_(SL|L|R)$} $name -> family drive fast vt] } {
    return {}
  }
  set master [$::db findMaster $name]
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set found {}
  foreach library [$::db getLibs] {
    foreach other [$library getMasters] {
      set other_name [$other getName]
      if { ![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $other_name] || [dont_use $other_name]
           || [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins
           || ![llength [get_lib_cells -quiet */$other_name]] } {
        continue
      }
      set other_area [expr {[$other getWidth] * [$other getHeight]}]
      if { $other_area > $area } {
        lappend found [list $other_name $other_area]
      }
    }
  }
  lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}
}

# Smaller cells of the same family and threshold voltage, the largest first
proc weaker_cells { name } {
  if { ![regexp {^([A-Z0-9]+?)x([0-9p]+)(f?)_ASAP7_75t_(SL|L|R)$} $name -> family drive fast vt] } {
    return {}
  }
  set master [$::db findMaster $name]
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set found {}
  foreach library [$::db getLibs] {
    foreach other [$library getMasters] {
      set other_name [$other getName]
      if { ![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $other_name] || [dont_use $other_name]
           || [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins
           || ![llength [get_lib_cells -quiet */$other_name]] } {
        continue
      }
      set other_area [expr {[$other getWidth] * [$other getHeight]}]
      if { $other_area < $area } {
        lappend found [list $other_name $other_area]
      }
    }
  }
  lmap entry [lsort -integer -decreasing -index 1 $found] {lindex $entry 0}
}

# Hold buffers no wider than a buffer, the slowest first: a buffer on an early path takes one of the
# same or a smaller footprint, which adds no area and gains more delay than a buffer added after it
proc delay_twins { name } {
  if { ![string match BUF* $name] } {
    return {}
  }
  set width [[$::db findMaster $name] getWidth]
  set twins {}
  foreach entry [lreverse $::delay_cells] {
    set cell [lindex $entry 0]
    set master [$::db findMaster $cell]
    if { $master ne "NULL" && [$master getWidth] <= $width && [llength [get_lib_cells -quiet */$cell]] } {
      lappend twins $cell
    }
  }
  return $twins
}

proc lib_cell { name } {
  lindex [get_lib_cells */$name] 0
}

# Worst slew of a net at its loads and output ports, both corners and both edges
proc pin_slew { pin } {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if { [string is double -strict $slew] } {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# Sign-off reads the driver's pin too, which can be slower than its load: on the lane's second
# trial a hold buffer ahead of a register file's ren_in read 121.9 ps at its output and 91.5 ps
# at the macro's pin
proc net_slew { net } {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set worst [expr {max($worst, [pin_slew $pin])}]
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    set worst [expr {max($worst, [pin_slew [sta::get_port_pin_error port $port]])}]
  }
  return $worst
}

# A pin's own shapes, not its instance's centre: a hold buffer placed by a register file's centre
# was legalized up to 25 um from the pin that it serves
proc pin_location { pin } {
  if { [get_property $pin is_port] } {
    set box [[sta::sta_to_db_port $pin] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set edits [dict create]
proc edit { name kind } {
  if { ![dict exists $::edits $name] } {
    dict set ::edits $name $kind
  }
}

# The global router follows every net that the edits make or change from here on
remove_fillers
global_route -start_incremental

# 1. Transition
# Data nets over the selection at SS, from the worst. A driver goes to the smallest stronger cell of
# its family and threshold voltage that brings the net under the target without taking its input
# nets over it. Failing that, a buffer takes the farther half of the loads, and an input port's net
# gets a buffer at its pin. A split net keeps its old wire in this session, so the first round
# cannot time it: on the lane's first trial the lighter driver brought a register file input 6 ps
# closer to hold than this session could show, and on the top's first revision a split made the
# paths into the packer's entries 23 ps faster. The second round times them on their new wires.
proc data_nets_over { limit } {
  set found {}
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if { [dict exists $::clock_nets $name] } {
      continue
    }
    set dbnet [sta::sta_to_db_net $net]
    if { $dbnet eq "NULL" || [$dbnet isSpecial] || [$dbnet getSigType] ne "SIGNAL" } {
      continue
    }
    set slew [net_slew $net]
    if { $slew > $limit } {
      lappend found [list $name $slew]
    }
  }
  lsort -real -decreasing -index 1 $found
}
set slow_nets [data_nets_over $slew_select]
utl::info FLW 803 [format "Revision: %d data nets over %.1f ps." [llength $slow_nets] $slew_select]

# Room beside each cell in its row, fill removed. A stronger cell that does not fit where it stands
# is legalized elsewhere and counts as moved, so such resizes stop at half the move budget and
# later nets are split instead (the first trial on the lane moved 41 of its 68 resized drivers).
proc cell_rows {} {
  set rows [dict create]
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getType] ni {CORE CORE_WELLTAP} } {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  return $rows
}
set rows [cell_rows]
proc fits_in_place { inst master } {
  set box [$inst getBBox]
  set right [expr {[$box xMin] + [[$::db findMaster $master] getWidth]}]
  foreach other [dict get $::rows [$box yMin]] {
    lassign $other low high name
    if { $name ne [$inst getName] && $low < $right && $high > [$box xMin] } {
      return 0
    }
  }
  return 1
}
set move_allowance [expr {int(($move_share * $origin_cells - $origin_moved) / 2)}]
set expected_moves 0

set resized_for_slew 0
set split_count 0
# Partitions and macros, where no buffer can stand
set block_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_block { x y } {
  foreach box $::block_boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}
# A point outside every block that lies within 2 um of one's edge moves out to 2 um from it, where
# that leaves it clear of the others; returns the point and how far it moved
set block_clearance [expr {2 * $dbu}]
proc clear_of_blocks { x y } {
  set m $::block_clearance
  set x0 $x
  set y0 $y
  foreach box $::block_boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x <= $bx0 - $m || $x >= $bx1 + $m || $y <= $by0 - $m || $y >= $by1 + $m } {
      continue
    }
    set best ""
    foreach exit [list [list [expr {$bx0 - $m}] $y] [list [expr {$bx1 + $m}] $y] [list $x [expr {$by0 - $m}]] [list $x [expr {$by1 + $m}]]] {
      lassign $exit ex ey
      set clear 1
      foreach other $::block_boxes {
        lassign $other ox0 oy0 ox1 oy1
        if { $ex > $ox0 - $m && $ex < $ox1 + $m && $ey > $oy0 - $m && $ey < $oy1 + $m } {
          set clear 0
        }
      }
      set distance [expr {abs($ex - $x) + abs($ey - $y)}]
      if { $clear && ($best eq "" || $distance < [lindex $best 2]) } {
        set best [list $ex $ey $distance]
      }
    }
    if { $best ne "" && [lindex $best 2] <= $m } {
      lassign $best x y
    }
  }
  list $x $y [expr {abs($x - $x0) + abs($y - $y0)}]
}
# 0 in the edits of part 1, the number of the pass in part 4
set repair_pass 0

# One data net over the selection, with its worst slew before the edit: its driver resized, or a
# buffer that takes some or all of its loads
proc repair_slew_net { name worst_before } {
  global block db dbu round slew_target port_slew_target rows move_allowance expected_moves \
    resized_for_slew split_count split_buffer split_buffer_large setup_floor repair_pass slew_select
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set target $slew_target
  if { [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] } {
    set target $port_slew_target
  }
  # A repair pass of the second round times each net on its routed extraction, not on an estimate,
  # so a resized driver is held to the selection of routed wires (part 4)
  if { $repair_pass > 0 } {
    set target $slew_select
  }
  set done 0
  set best {}
  if { [llength $driver] == 1 && [editable [get_cells -of_objects $driver]] } {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set input_net [get_nets -quiet -of_objects $pin]
      if { [llength $input_net] == 1 } {
        lappend inputs [list $input_net [net_slew $input_net]]
      }
    }
    set inst [sta::sta_to_db_inst $cell]
    # A port's net takes the strongest cell that meets the common target when none meets its own
    set fallback {}
    foreach stronger [stronger_cells $master] {
      set moves [expr {![fits_in_place $inst $stronger]}]
      if { $moves && $expected_moves >= $move_allowance } {
        continue
      }
      replace_cell $cell [lib_cell $stronger]
      set after [net_slew $net]
      set upstream_ok 1
      foreach input $inputs {
        lassign $input input_net input_before
        if { [net_slew $input_net] > max($input_before, $slew_target) } {
          set upstream_ok 0
        }
      }
      if { $after <= $target && $upstream_ok } {
        set done 1
        break
      }
      if { $after <= $slew_target && $upstream_ok } {
        set fallback [list $stronger $moves $after]
      }
      if { $upstream_ok && ($best eq "" || $after < [lindex $best 2]) } {
        set best [list $stronger $moves $after]
      }
    }
    if { !$done && [llength $fallback] } {
      lassign $fallback stronger moves after
      replace_cell $cell [lib_cell $stronger]
      set done 1
    }
    if { $done } {
      edit [get_full_name $cell] resized
      incr resized_for_slew
      incr expected_moves $moves
      if { !$moves } {
        set box [$inst getBBox]
        dict set rows [$box yMin] [lmap other [dict get $rows [$box yMin]] {
          expr {[lindex $other 2] eq [$inst getName] ? [list [$box xMin] [$box xMax] [$inst getName]] : $other}
        }]
      }
      utl::info FLW 804 [format "Revision: %s %s to %s, %s %.1f to %.1f ps%s." \
        [get_full_name $cell] $master $stronger $name $worst_before $after [expr {$moves ? ", to be moved" : ""}]]
    } else {
      replace_cell $cell [lib_cell $master]
    }
  }
  if { !$done } {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set input_port [get_ports -quiet -of_objects $net -filter "direction == input"]
    if { [llength $driver] == 0 && [llength $input_port] == 1 && [llength $loads] } {
      # An input port's net has no driver to size: a buffer at the pin takes every load, so that the
      # budget's driving cell sees a short wire (on the walk's first revision five input buffers
      # stood 50 to 64 um from their pins)
      set box [[sta::sta_to_db_port $input_port] getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      insert_buffer -buffer_cell [lib_cell $split_buffer] -load_pins $loads -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
        -buffer_name eco_revision_port -net_name eco_revision_port
      set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]]
      edit $buffer added
      incr split_count
      utl::info FLW 832 [format "Revision: %s (%s) at input port %s ahead of its %d loads, %.1f ps." \
        $buffer $split_buffer $name [llength $loads] $worst_before]
      return
    }
    set output_ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if { [llength $loads] == 0 && [llength $driver] == 1 && [llength $output_ports] == 1 } {
      # An output port's net whose driver stands away from the pin and no stronger cell serves:
      # a buffer at the pin takes the port's load, so that the driver sees the wire and one input
      set bterm [sta::sta_to_db_port $output_ports]
      set box [$bterm getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      insert_buffer -buffer_cell [lib_cell $split_buffer] -net $net -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
        -buffer_name eco_revision_port -net_name eco_revision_port
      set buffer ""
      foreach iterm [[$bterm getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set buffer [[$iterm getInst] getName]
        }
      }
      if { $buffer eq "" || ![string match eco_revision_port* $buffer] } {
        utl::error FLW 833 "Revision: no buffer drives output port $name after its insertion."
      }
      edit $buffer added
      incr split_count
      utl::info FLW 834 [format "Revision: %s (%s) at output port %s, %.1f ps." $buffer $split_buffer $name $worst_before]
      return
    }
    if { [llength $loads] == 0 || [llength $driver] != 1 } {
      utl::warn FLW 805 [format "Revision: %s at %.1f ps has no stronger driver and no load to split off." $name $worst_before]
      return
    }
    # The farther half of the loads goes to a buffer at their centre, and the nearer half stays on
    # the driver. On the walk's first revision a buffer that took every load of a net was left with
    # 57 of them at 145 ps. A single load gets a buffer half-way to it.
    lassign [pin_location $driver] dx dy
    # The second round times routed wires, so a net of a few loads that no stronger driver brings
    # under the target is either its driver's or its wire's. Where the driver's own pin is over the
    # target, the driver is too weak for the load: on the walk's second attempt a split half-way to
    # the farther of two loads left such a weak driver's net at 116.5 ps once routed (102.1 ps
    # before), and a buffer beside the driver that takes every load left no data pin over 110 ps
    # in the flow's final report on that first round's database. Where the driver's pin meets the
    # target and its loads do not, the slew comes from the wire, and a buffer beside the driver
    # drives that same wire again: on the top's revision three such buffers left their loads at
    # 154.8, 128.0 and 118.4 ps on the routed extraction (107.3, 147.7 and 129.8 ps before). That
    # wire is split along its length.
    set driver_slew [pin_slew $driver]
    if { $round == 2 && [llength $loads] <= 3 && $driver_slew <= $slew_target } {
      # A buffer near the middle of the way from the driver to its farthest load takes every load at
      # least as far from the driver, so that each wire is about half the old one and no load is
      # served back along it
      set far_distance -1
      set by_distance {}
      foreach pin $loads {
        lassign [pin_location $pin] px py
        set distance [expr {abs($px - $dx) + abs($py - $dy)}]
        lappend by_distance [list $pin $distance]
        if { $distance > $far_distance } {
          set far_distance $distance
          set fx $px
          set fy $py
        }
      }
      # A buffer can't stand inside a partition or a macro, where the legalizer would take it to the
      # nearest row, at one end of the wire: on the top's revision three such buffers, meant for the
      # middle of a wire across a lane, stood beside their driver or their load, and their nets
      # stayed at 111.0 to 125.8 ps. So the buffer takes the point nearest the middle of the line
      # from the driver to the farthest load that lies outside every block, within its middle half.
      set share ""
      for { set step 0 } { $step <= 12 } { incr step } {
        foreach t [list [expr {0.5 - 0.02 * $step}] [expr {0.5 + 0.02 * $step}]] {
          if { $share eq "" && ![in_block [expr {$dx + $t * ($fx - $dx)}] [expr {$dy + $t * ($fy - $dy)}]] } {
            set share $t
          }
        }
      }
      if { $share eq "" } {
        # The wire crosses a block for more than half its length, so no buffer shortens it much,
        # and its driver takes the stronger cell that leaves the net the lowest slew
        if { [llength $best] && [lindex $best 2] < $worst_before - 1.0 } {
          lassign $best stronger moves after
          set cell [get_cells -of_objects $driver]
          set master [get_property $cell ref_name]
          replace_cell $cell [lib_cell $stronger]
          edit [get_full_name $cell] resized
          incr resized_for_slew
          incr expected_moves $moves
          if { !$moves } {
            set inst [sta::sta_to_db_inst $cell]
            set box [$inst getBBox]
            dict set rows [$box yMin] [lmap other [dict get $rows [$box yMin]] {
              expr {[lindex $other 2] eq [$inst getName] ? [list [$box xMin] [$box xMax] [$inst getName]] : $other}
            }]
          }
          utl::info FLW 850 [format "Revision: the wire of %s crosses a block, so %s goes from %s to %s, %.1f to %.1f ps%s." \
            $name [get_full_name $cell] $master $stronger $worst_before $after [expr {$moves ? ", to be moved" : ""}]]
        } else {
          utl::warn FLW 851 [format "Revision: the wire of %s crosses a block and no stronger driver lowers its %.1f ps." $name $worst_before]
        }
        return
      }
      set x [expr {$dx + $share * ($fx - $dx)}]
      set y [expr {$dy + $share * ($fy - $dy)}]
      # Nor beside a partition's edge: on the top's revision such a buffer, 1 um from a lane's east
      # edge, left its new net an M2 spacing marker against the lane's obstruction that no retry
      # cleared. The point moves out to 2 um from every block's edge where it is nearer.
      lassign [clear_of_blocks $x $y] x y shift
      set taken {}
      foreach entry $by_distance {
        if { [lindex $entry 1] >= $share * $far_distance } {
          lappend taken [lindex $entry 0]
        }
      }
      insert_buffer -buffer_cell [lib_cell $split_buffer] -load_pins $taken -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name eco_revision_wire -net_name eco_revision_wire
      set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $taken 0]] -filter "direction == output"]]]
      edit $buffer added
      incr split_count
      set setup [get_property [get_pins $buffer/Y] slack_max]
      if { $setup < $setup_floor } {
        utl::warn FLW 828 [format "Revision: the split of %s leaves %.1f ps of setup in this session." $name $setup]
      }
      utl::info FLW 844 [format "Revision: %s (%s) along the wire of %s, %.1f um from its driver (%.0f%% of the way to its farthest load%s), takes %d of its %d loads, %.1f ps (%.1f ps at the driver)." \
        $buffer $split_buffer $name [expr {$share * $far_distance / $dbu}] [expr {100.0 * $share}] \
        [expr {$shift > 0 ? [format ", moved %.1f um from a block's edge" [expr {$shift / $dbu}]] : ""}] \
        [llength $taken] [llength $loads] $worst_before $driver_slew]
      return
    }
    if { $round == 2 && [llength $loads] <= 3 } {
      insert_buffer -buffer_cell [lib_cell $split_buffer] -load_pins $loads -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] \
        -buffer_name eco_revision_drive -net_name eco_revision_drive
      set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]]
      edit $buffer added
      incr split_count
      set setup [get_property [get_pins $buffer/Y] slack_max]
      if { $setup < $setup_floor } {
        utl::warn FLW 828 [format "Revision: the split of %s leaves %.1f ps of setup in this session." $name $setup]
      }
      utl::info FLW 840 [format "Revision: %s (%s) beside the driver of %s takes its %d loads, %.1f ps." \
        $buffer $split_buffer $name [llength $loads] $worst_before]
      return
    }
    set by_distance {}
    foreach pin $loads {
      lassign [pin_location $pin] px py
      lappend by_distance [list $pin [expr {abs($px - $dx) + abs($py - $dy)}]]
    }
    set by_distance [lsort -real -decreasing -index 1 $by_distance]
    set far [lmap entry [lrange $by_distance 0 [expr {([llength $by_distance] + 1) / 2 - 1}]] {lindex $entry 0}]
    set x 0.0
    set y 0.0
    foreach pin $far {
      lassign [pin_location $pin] px py
      set x [expr {$x + $px / [llength $far]}]
      set y [expr {$y + $py / [llength $far]}]
    }
    if { [llength $far] == 1 } {
      set x [expr {($x + $dx) / 2.0}]
      set y [expr {($y + $dy) / 2.0}]
    }
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    set buffer_cell [expr {[llength $far] > 12 ? $split_buffer_large : $split_buffer}]
    insert_buffer -buffer_cell [lib_cell $buffer_cell] -load_pins $far -location [list $x $y] \
      -buffer_name eco_revision_split -net_name eco_revision_split
    set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $far 0]] -filter "direction == output"]]]
    edit $buffer added
    incr split_count
    set setup [get_property [get_pins $buffer/Y] slack_max]
    if { $setup < $setup_floor } {
      utl::warn FLW 828 [format "Revision: the split of %s leaves %.1f ps of setup in this session." $name $setup]
    }
    utl::info FLW 806 [format "Revision: %s (%s) at (%.1f, %.1f) takes %d of the %d loads of %s, %.1f ps." \
      $buffer $buffer_cell $x $y [llength $far] [llength $loads] $name $worst_before]
  }
}
foreach entry [lsort -real -decreasing -index 1 $slow_nets] {
  repair_slew_net {*}$entry
}
utl::info FLW 807 "Revision: $resized_for_slew drivers resized ($expected_moves to be moved) and $split_count nets split for slew."
set over_limit 0
set over_target 0
foreach entry $slow_nets {
  set net [get_nets -quiet [lindex $entry 0]]
  if { [llength $net] == 1 } {
    set slew [net_slew $net]
    incr over_limit [expr {$slew > $slew_limit}]
    incr over_target [expr {$slew > $slew_target}]
  }
}
# The second round reads what it leaves over the limit on its routed extraction instead (part 4)
if { $round == 1 } {
  utl::info FLW 827 [format "Revision: of those nets %d stay over %.0f ps and %d over %.1f ps in this session (split nets without their new wires)." \
    $over_limit $slew_limit $over_target $slew_target]
}

# 2. Hold at both corners with the revision's uncertainty
# The endpoints under the margin in this session, which times the flow SDC (the functional mode with
# scan_en free, so that scan shift and capture paths are timed too), and those of the measure
# sessions, which time each mode's own SDC one corner at a time (shift mode bypasses clk_reg and the
# reset synchronizers at the top). Each endpoint needs the largest lack that any of them shows.
set lacks [dict create]
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set lack [expr {$hold_margin - [get_property $path_end slack]}]
  if { $lack > 0 && (![dict exists $lacks $endpoint] || [dict get $lacks $endpoint] < $lack) } {
    dict set lacks $endpoint $lack
  }
}
set session_endpoints [dict size $lacks]
set measured 0
set measure_files [glob -nocomplain $::env(REVISION_MEASURE)/*_hold.tsv]
if { [llength $measure_files] < 4 } {
  utl::error FLW 808 "Revision: $::env(REVISION_MEASURE) lacks the hold lists of func and shift at both corners."
}
foreach file $measure_files {
  set stream [open $file]
  while { [gets $stream line] >= 0 } {
    if { $line eq "" || [string match #* $line] } {
      continue
    }
    lassign [split $line \t] endpoint slack
    set lack [expr {$hold_margin - $slack}]
    if { $lack > 0 && (![dict exists $lacks $endpoint] || [dict get $lacks $endpoint] < $lack) } {
      dict set lacks $endpoint $lack
    }
    if { $lack > 0 } {
      incr measured
    }
  }
  close $stream
}
utl::info FLW 809 "Revision: [dict size $lacks] hold endpoints under $hold_margin ps ($session_endpoints in this session, $measured rows of the measure)."

proc timing_object { name } {
  set port [get_ports -quiet $name]
  if { [llength $port] } {
    return $port
  }
  get_pins -quiet $name
}

proc hold_slack { object } {
  get_property $object slack_min
}

# Cells of an endpoint's worst early path, the largest delay first
proc early_cells { object } {
  set cells {}
  set previous ""
  set path_end [lindex [find_timing_paths -path_delay min -to $object -group_path_count 1 -endpoint_path_count 1] 0]
  if { $path_end eq "" } {
    return {}
  }
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { ![get_property $pin is_port] && [get_property $pin direction] eq "output" && $previous ne "" } {
      set cell [get_cells -of_objects $pin]
      if { [editable $cell] } {
        lappend cells [list [get_full_name $cell] [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  lmap entry [lsort -real -decreasing -index 1 $cells] {lindex $entry 0}
}

# Hold buffer delay, early and late, from the level's own hold buffers (BUFx2 cells if it has
# fewer than ten)
proc buffer_delays {} {
  set hold {}
  set plain {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if { [get_property $cell ref_name] ne $::hold_buffer } {
      continue
    }
    if { [regexp {^(eco_)?hold[0-9]+$} $name] } {
      lappend hold $cell
    } else {
      lappend plain $cell
    }
  }
  if { [llength $hold] < 10 } {
    set hold [concat $hold $plain]
  }
  set early {}
  set late {}
  foreach cell $hold {
    set name [get_full_name $cell]
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    # A buffer on an untimed path has infinite arrivals, whose difference Tcl refuses
    if { [catch {
      set fast [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                          [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
      set slow [expr {max([get_property $output arrival_max_rise] - [get_property $input arrival_max_rise],
                          [get_property $output arrival_max_fall] - [get_property $input arrival_max_fall])}]
    }] } {
      continue
    }
    if { $fast > 0 && $fast < 1000 && $slow > 0 && $slow < 1000 } {
      lappend early $fast
      lappend late $slow
    }
  }
  if { [llength $early] == 0 } {
    utl::error FLW 810 "Revision: no timed $::hold_buffer to measure a hold buffer's delay on."
  }
  set early [lsort -real $early]
  set late [lsort -real $late]
  list [lindex $early [expr {[llength $early] / 2}]] [lindex $late [expr {[llength $late] / 2}]]
}
lassign [buffer_delays] buffer_early buffer_late
utl::info FLW 811 [format "Revision: %s takes %.1f ps early and %.1f ps late (median of the level's own)." \
  $hold_buffer $buffer_early $buffer_late]

set swapped 0
set buffered 0
set hold_cells_used [dict create]
set buffered_endpoints 0
set short {}
dict for {endpoint lack} $lacks {
  set object [timing_object $endpoint]
  if { [llength $object] != 1 } {
    utl::error FLW 812 "Revision: no endpoint $endpoint in this session."
  }
  set start [hold_slack $object]

  # Slower twins on the early path, then smaller cells of the same family, where setup at the
  # cell's output keeps the floor and its net stays under the slew target
  set tried {}
  while { $lack > 0 } {
    set gained 0
    foreach name [early_cells $object] {
      if { $name in $tried || [dict exists $edits $name] && [dict get $edits $name] eq "added" } {
        continue
      }
      lappend tried $name
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set output_net [get_nets -quiet -of_objects $output]
      foreach twin [concat [slower_twins $master] [delay_twins $master] [weaker_cells $master]] {
        set slack [hold_slack $object]
        replace_cell $cell [lib_cell $twin]
        set gain [expr {[hold_slack $object] - $slack}]
        if { $gain > 0.05 && [get_property $output slack_max] >= $setup_floor
             && ([llength $output_net] != 1 || [net_slew $output_net] <= $slew_target) } {
          edit $name resized
          incr swapped
          set lack [expr {$lack - $gain}]
          set gained 1
          utl::info FLW 813 [format "Revision: %s %s to %s for %s, %+.2f ps." $name $master $twin $endpoint $gain]
          break
        }
        replace_cell $cell [lib_cell $master]
      }
      if { $gained } {
        break
      }
    }
    if { !$gained } {
      break
    }
  }
  if { $lack <= 0 } {
    continue
  }

  # Hold buffers ahead of the endpoint, where its setup spares them; never ahead of a port
  if { [get_property $object is_port] } {
    utl::warn FLW 814 [format "Revision: output port %s is %.2f ps short of hold; no buffer goes ahead of a port." $endpoint $lack]
    lappend short $endpoint
    continue
  }
  # One at a time, up to eight. Each is the smallest of the library's hold buffers whose early
  # delay covers what is left, or the largest that setup allows, where setup keeps the floor after
  # its late delay, and a BUFx2 where none does. Each is credited with what this session gains at
  # the endpoint, but at least half its estimated delay: the new wire has no extraction yet, and on
  # the lane a buffer ahead of an SI pin showed +3.9 ps here, where the level's own routed hold
  # buffers take 12 ps each at FF.
  lassign [pin_location $object] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set loads $object
  set count 0
  while { $lack > 0 && $count < 8 } {
    set setup [get_property $object slack_max]
    set choice ""
    foreach entry $delay_cells {
      lassign $entry cell sites early_ratio late_ratio
      if { $setup - $late_ratio * $buffer_late < $setup_floor } {
        break
      }
      set choice [list $cell $early_ratio]
      if { $early_ratio * $buffer_early >= $lack } {
        break
      }
    }
    if { $choice eq "" && $setup - $buffer_late >= $setup_floor } {
      set choice [list $hold_buffer 1.0]
    }
    if { $choice eq "" } {
      break
    }
    lassign $choice cell early_ratio
    set slack [hold_slack $object]
    insert_buffer -buffer_cell [lib_cell $cell] -load_pins $loads -location $location \
      -buffer_name eco_hold -net_name eco_hold
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
    edit [get_full_name $buffer] added
    # A hold buffer drives weakly: where its pin's load takes it over the slew target (a macro's
    # pin of 5 fF), a BUFx2 serves instead
    if { $cell ne $hold_buffer && [net_slew [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]] > $slew_target } {
      replace_cell $buffer [lib_cell $hold_buffer]
      set cell $hold_buffer
      set early_ratio 1.0
    }
    set loads [get_pins [get_full_name $buffer]/A]
    set lack [expr {$lack - max([hold_slack $object] - $slack, 0.5 * $early_ratio * $buffer_early)}]
    incr count
    incr buffered
    dict incr hold_cells_used $cell
  }
  if { $lack > 0 } {
    utl::warn FLW 815 [format "Revision: %s is left %.2f ps short of hold after %d buffers, setup %.1f ps." \
      $endpoint $lack $count [get_property $object slack_max]]
    lappend short $endpoint
  }
  if { $count } {
    incr buffered_endpoints
  }
  utl::info FLW 816 [format "Revision: %s from %.2f ps to %.2f ps, %d hold buffers ahead of it." $endpoint $start [hold_slack $object] $count]
}
utl::info FLW 817 "Revision: $swapped slower twins, $buffered hold buffers on $buffered_endpoints endpoints ($hold_cells_used), [llength $short] endpoints left short."

# The timer's worst slack is kept incrementally and went stale over the trial swaps, so it is
# searched again (on the lane's clock-tree database it read -449.7 ps where no pin was under 0)
sta::arrivals_invalid
report_worst_slack -max
report_worst_slack -min

# 3. Budgets against the base's cells
proc write_edits {} {
  set table [open $::env(REPORTS_DIR)/revision_edits.tsv w]
  puts $table "# instance\tedit\tmaster before this round\tmaster"
  dict for {name kind} $::edits {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set base_master [expr {[dict exists $::round_before [$inst getName]] ? [lindex [dict get $::round_before [$inst getName]] 0] : "-"}]
    puts $table "$name\t$kind\t$base_master\t[[$inst getMaster] getName]"
  }
  close $table
}
write_edits
set added 0
set resized 0
dict for {name kind} $edits {
  if { $kind eq "added" } {
    incr added
  } else {
    incr resized
  }
}
lassign [origin_figures] origin_added origin_resized origin_moved
set edit_budget [expr {int(floor($edit_share * $origin_cells))}]
utl::info FLW 818 [format "Revision round %d: %d added and %d resized; against the %d base cells %d added and %d resized (%.2f%%), budget %d." \
  $round $added $resized $origin_cells $origin_added $origin_resized [expr {100.0 * ($origin_added + $origin_resized) / $origin_cells}] $edit_budget]
if { $origin_added + $origin_resized > $edit_budget } {
  utl::error FLW 819 "Revision: [expr {$origin_added + $origin_resized}] cells added or resized, over the budget of $edit_budget."
}

# Placement of new and resized cells, every other cell locked
proc place_edits {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::before $name] && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]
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
}
place_edits

# Moved cells of the base, a resized or removed one included
lassign [origin_figures] origin_added origin_resized moved
set move_budget [expr {int(floor($move_share * $origin_cells))}]
utl::info FLW 820 [format "Revision: %d base cells moved (%.2f%%), budget %d." $moved [expr {100.0 * $moved / $origin_cells}] $move_budget]
if { $moved > $move_budget } {
  utl::error FLW 821 "Revision: $moved cells moved, over the budget of $move_budget."
}

# Nets to route again: those whose pins changed, and those of new, moved or resized cells, but a
# same-footprint twin in place keeps its wires
proc touched_nets {} {
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::before $name] } {
      lassign [dict get $::before $name] master location
      if { $location eq [$inst getLocation] && ($master eq [[$inst getMaster] getName]
           || [shapes [$::db findMaster $master]] eq [shapes [$inst getMaster]]) } {
        continue
      }
    }
    if { ![is_standard_cell $inst] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if { ![$net isSpecial] && (![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]) } {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if { [dict exists $::clock_db_nets $name] } {
      utl::error FLW 822 "Revision: the ECO changed the clock net $name."
    }
  }
  return $touched
}
set touched [touched_nets]

# REVISION_REROUTE=signal removes every signal wire but the clock nets', for the case where the
# router stops on a pin without access (DRT-1231), as the top's ECO did on nets it had not touched.
# REVISION_REROUTE=partition does the same but keeps the wires of the nets that the round did not
# touch and that reach a hardened partition's pin: every routing marker that the top's revision
# has left stood at a lane's edge, beside its output pins (runs/revision.rst), where the base had
# routed those nets clean. Should the router still stop, every signal wire is removed as for
# "signal" and the route runs again.
set reroute [expr {[info exists ::env(REVISION_REROUTE)] ? $::env(REVISION_REROUTE) : "touched"}]
if { $reroute ni {touched signal partition} } {
  utl::error FLW 843 "Revision: REVISION_REROUTE is touched, signal or partition, not $reroute."
}
proc reaches_partition { net } {
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}
proc remove_signal_wires { keep } {
  set count 0
  foreach net [$::block getNets] {
    set name [$net getName]
    if { [$net isSpecial] || [dict exists $::clock_db_nets $name] || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    if { ![dict exists $::touched $name] && ($keep eq "untouched" || ($keep eq "partition" && [reaches_partition $net])) } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
set wires [remove_signal_wires [dict get {touched untouched signal none partition partition} $reroute]]
utl::info FLW 823 "Revision: [dict size $touched] nets changed, $wires wires removed ($reroute)."

# insert_buffer gives a buffer and its output net the same name, which a Verilog netlist can't hold
proc rename_nets {} {
  set instance_names [dict create]
  foreach inst [$::block getInsts] {
    dict set instance_names [$inst getName] 1
  }
  set renamed 0
  foreach net [$::block getNets] {
    if { [dict exists $instance_names [$net getName]] } {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  utl::info FLW 824 "Revision: $renamed nets renamed apart from their buffers."
}
rename_nets

# Routing
global_route -end_incremental
set route_arguments [list -output_drc $::env(REPORTS_DIR)/revision_route_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# A round that changed no net keeps every wire. The global router's incremental end takes the
# wires of the nets at a resized cell even where its twin has the same footprint (four nets on the
# lane's second round), so the database's wires are counted first.
proc unwired_nets {} {
  set count 0
  foreach net [$::block getNets] {
    if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1
         && [$net getWire] eq "NULL" } {
      incr count
    }
  }
  return $count
}
set unwired [unwired_nets]
set routed [expr {$wires > 0 || [dict size $touched] > 0 || $unwired > 0}]
if { $routed } {
  utl::info FLW 835 "Revision: $unwired nets without a wire are routed."
  if { $reroute eq "partition" } {
    if { [catch { detailed_route {*}$route_arguments } message] } {
      set wires [remove_signal_wires none]
      utl::warn FLW 842 "Revision: the route stopped ($message); $wires more signal wires removed, and every signal net is routed again."
      detailed_route {*}$route_arguments
    }
  } else {
    detailed_route {*}$route_arguments
  }
  if { ![design_is_routed] } {
    utl::error FLW 825 "Revision: the design has unrouted nets."
  }
} else {
  # design_is_routed reads the router's own state, which a round without routing has not set
  utl::info FLW 836 "Revision: no net changed, so no wire is routed again; every net keeps its wire."
}
# The router can end with a violation that its last iterations do not clear: on the top's second
# round one metal spacing marker between net9108's M2 wire and a lane's edge stayed through every
# iteration and through a reroute of that net alone, at a pin of a cell that the round had given
# its RVT twin. So the first retry gives each cell on the nets that the report names its master of
# before this round, where the round resized it, and routes those nets and the cells' nets again;
# the second routes the named nets again. An undone twin's hold is then what it was before.
#
# A third retry, where REVISION_EDGE_STRIP gives a width in um, puts a routing obstruction of that
# width on M2 and M3 outside each edge of each hardened partition for the router alone, and routes
# the named nets again. The top's first round in the fourth clean run stopped on an M2 spacing marker
# between net9108 and u_lane3's edge, whose M2 obstruction ends between two M3 tracks; on that
# round's unclean database, strips of 0.04 um and a new route of net9108 ended with no violation in
# 9 minutes once the global router had given the net new guides, and not on its old guides
# (runs/revision.rst), so this try routes the named nets globally again before the detailed route.
# The strips are taken out again before the database is written.
set edge_strips {}
set max_retries [expr {[env_var_exists_and_non_empty REVISION_EDGE_STRIP] ? 3 : 2}]
set retries 0
while { [detailed_route_num_drvs] > 0 && $retries < $max_retries } {
  incr retries
  if { $retries == 3 } {
    set strip [expr {round($::env(REVISION_EDGE_STRIP) * $dbu)}]
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      set box [$inst getBBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      foreach name {M2 M3} {
        set layer [[ord::get_db_tech] findLayer $name]
        foreach edge [list [list [expr {$x0 - $strip}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $strip}] $y1] \
                          [list $x0 [expr {$y0 - $strip}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + $strip}]]] {
          lappend edge_strips [odb::dbObstruction_create $block $layer {*}$edge]
        }
      }
    }
    utl::warn FLW 841 "Revision: [llength $edge_strips] routing obstructions of $::env(REVISION_EDGE_STRIP) um on M2 and M3 outside the partitions' edges (try 3)."
  }
  set marked [dict create]
  set stream [open $::env(REPORTS_DIR)/revision_route_drc.rpt]
  while { [gets $stream line] >= 0 } {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set marked $name 1
    }
  }
  close $stream
  set undone 0
  if { $retries == 1 } {
    foreach name [dict keys $marked] {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        if { [dict exists $edits $inst_name] && [dict get $edits $inst_name] eq "resized" && [dict exists $before $inst_name] } {
          set master [lindex [dict get $before $inst_name] 0]
          replace_cell [get_cells $inst_name] [lib_cell $master]
          dict unset edits $inst_name
          incr undone
          utl::warn FLW 838 "Revision: $inst_name goes back to $master, at a routing violation on $name."
          foreach other [$inst getITerms] {
            if { [$other getNet] ne "NULL" && ![[$other getNet] isSpecial] } {
              dict set marked [[$other getNet] getName] 1
            }
          }
        }
      }
    }
  }
  # The second retry also takes out each buffer that the round's slew step added as the driver of
  # a named net, and gives its loads back to the buffer's input net: on the top's revision a
  # buffer along a wire, 1 um from a lane's edge, left its new net an M2 spacing marker against
  # the lane through every try, and the round's edits were all lost. That net is then what it
  # was before the round, and it is routed again on new guides.
  set cleared 0
  set taken_out {}
  if { $retries == 2 } {
    foreach name [dict keys $marked] {
      set net [$block findNet $name]
      if { $net eq "NULL" || [$net getBTermCount] > 0 } {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isOutputSignal] && [regexp {^eco_revision_(wire|drive|split)[0-9]+$} [$inst getName]]
             && [dict exists $edits [$inst getName]] && [dict get $edits [$inst getName]] eq "added" } {
          lappend taken_out $inst
        }
      }
    }
  }
  if { $retries == 3 || [llength $taken_out] } {
    global_route -start_incremental
  }
  foreach inst $taken_out {
    set inst_name [$inst getName]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set output_name [$output getName]
    foreach iterm [$output getITerms] {
      if { [$iterm getInst] ne $inst } {
        $iterm disconnect
        $iterm connect $input
      }
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict unset edits $inst_name
    dict unset marked $output_name
    dict set marked [$input getName] 1
    incr undone
    utl::warn FLW 854 "Revision: $inst_name is taken out at a routing violation on $output_name, whose loads go back to [$input getName]."
  }
  foreach name [dict keys $marked] {
    set net [$block findNet $name]
    if { $net ne "NULL" && ![$net isSpecial] && ![dict exists $clock_db_nets $name] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  if { $retries == 3 || [llength $taken_out] } {
    global_route -end_incremental
  }
  utl::warn FLW 837 "Revision: [detailed_route_num_drvs] routing violations left; $undone edits undone and $cleared nets routed again (try $retries)."
  if { $cleared == 0 } {
    break
  }
  file rename -force $::env(REPORTS_DIR)/revision_route_drc.rpt $::env(REPORTS_DIR)/revision_route_drc_$retries.rpt
  detailed_route {*}$route_arguments
}
foreach obstruction $edge_strips {
  odb::dbObstruction_destroy $obstruction
}
write_edits
if { [detailed_route_num_drvs] > 0 } {
  # Kept for a look at the violations; the flow's steps read only 6_1_fill.odb
  write_db $eco_dir/6_1_fill_unclean.odb
  if { $round == 2 } {
    # The second round's input is the first round's routed, clean database, the only one of the two
    # that can be signed off: it stands as the round's result, with none of this round's edits.
    # On the top's second attempt this round stopped on one short beside u_lane3 through every retry.
    set stream [open $::env(REPORTS_DIR)/revision_edits.tsv a]
    puts $stream "# Round 2 left [detailed_route_num_drvs] routing violations (revision_route_drc.rpt): none of the edits above is kept, and 6_1_fill.odb is the round's input, $base_odb."
    close $stream
    file copy -force $base_odb $eco_dir/6_1_fill.odb
    utl::warn FLW 839 "Revision: round 2 left [detailed_route_num_drvs] routing violations, so its input, $base_odb, stands as its result."
    exit 0
  }
  utl::error FLW 826 "Revision: [detailed_route_num_drvs] routing violations are left."
}

# 4. Transition on the routed extraction (second round)
# The edits above are timed without their new wires, and the router moves wires that they did not
# touch: on the top's revision the second round's new wires beside one of the first round's nets
# took it from 16.5 to 22.0 fF, and its load from under 100 ps in this session to 130.5 ps at
# sign-off. So the second round extracts its routed database as the flow's final report does and
# reads every data net on that extraction. Each net still over 110 ps goes through the edits of
# part 1 once more (a driver resized, or a buffer; a net whose slew comes from its wire split along
# it), the new and resized cells are placed, and only the nets that they touch are routed again.
# Where that route stops or leaves a violation, the clean database from before the pass, written
# with fill, stands as the round's result. The pass does not repair hold: its hold is what the
# final report and sign-off read.
#
# The extraction and the reading run in a session of their own on a copy of the database. The
# flow's final report extracts only after it has written its database, since the extractor
# rewrites the wires that it reads into ordered paths: on the lane's second round a database written
# after an extraction in this session differed from the one written without it on M2 to M5 of the
# GDS. And this session's timer did not take the extraction after a pass: on a trial of the top's
# second round it read a net at 121.7 ps, its slew before the pass, where a session of its own read
# 42.5 ps on the same database and extraction. So there is one pass, whose edits are chosen on the
# first extraction, which this session reads correctly (its figures matched a session of its own).
proc read_extraction { label } {
  if { ![env_var_exists_and_non_empty RCX_RULES] } {
    utl::error FLW 845 "Revision: RCX_RULES is not set, so the routed database can't be extracted."
  }
  set stem $::env(OBJECTS_DIR)/revision_extraction_$label
  file delete -force $stem.spef $stem.over
  write_db $stem.odb
  set stream [open $stem.tcl w]
  puts $stream "source \$::env(SCRIPTS_DIR)/util.tcl"
  puts $stream "source_env_var_if_exists PLATFORM_TCL"
  puts $stream "source \$::env(SCRIPTS_DIR)/read_liberty.tcl"
  puts $stream [list read_db $stem.odb]
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $stream [list write_spef $stem.spef]
  # The same timing as this session's: the extraction before and after the revision's flow SDC
  puts $stream "source \$::env(PLATFORM_DIR)/setRC.tcl"
  set read_spef [join [lmap corner $::env(CORNERS) {list read_spef -corner $corner $stem.spef}] \n]
  puts $stream $read_spef
  puts $stream "set ::clock_tree_built 1"
  puts $stream [list read_sdc $::env(REVISION_SDC)]
  puts $stream "set_propagated_clock \[all_clocks\]"
  puts $stream "sta::set_analysis_type_cmd on_chip_variation"
  puts $stream "sta::set_recovery_removal_checks_enabled 1"
  puts $stream "sta::set_gated_clk_checks_enabled 1"
  puts $stream $read_spef
  foreach name {pin_slew net_slew data_nets_over} {
    puts $stream [list proc $name [info args $name] [info body $name]]
  }
  puts $stream [list set ::clock_nets [dict map {name net} $::clock_nets {set net 1}]]
  puts $stream [list set over_file $stem.over]
  puts $stream [list set over_limit $::slew_limit]
  puts $stream {set stream [open $over_file w]}
  puts $stream {foreach entry [data_nets_over $over_limit] { puts $stream [join $entry \t] }}
  puts $stream {close $stream}
  puts $stream "report_worst_slack -max"
  puts $stream "report_worst_slack -min"
  close $stream
  set openroad [expr {[env_var_exists_and_non_empty OPENROAD_EXE] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]
  if { [catch { exec $openroad -no_init -exit $stem.tcl >& $stem.log } message]
       || ![file exists $stem.spef] || [file size $stem.spef] == 0 || ![file exists $stem.over] } {
    utl::error FLW 849 "Revision: the extraction of the routed database ($label) failed; see $stem.log."
  }
  file delete $stem.odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $stem.spef
  }
  # The data nets over the limit, as the session of its own timed them
  set over {}
  set stream [open $stem.over]
  while { [gets $stream line] >= 0 } {
    lassign [split $line \t] name slew
    if { ![string is double -strict $slew] } {
      utl::error FLW 852 "Revision: $stem.over has a line that is not a net and its slew: $line"
    }
    lappend over [list $name $slew]
  }
  close $stream
  return $over
}
proc report_over { pass over } {
  set worst none
  if { [llength $over] } {
    set worst [format "the worst %s at %.1f ps" {*}[lindex $over 0]]
  }
  utl::info FLW 827 [format "Revision round 2, pass %d: %d data nets over %.0f ps on the routed extraction, at either corner (%s)." \
    $pass [llength $over] $::slew_limit $worst]
  foreach entry $over {
    utl::info FLW 846 [format "Revision: %s at %.1f ps on the routed extraction." {*}$entry]
  }
}
if { $round == 2 } {
  set repair_passes 1
  set pass 0
  set over [read_extraction pass0]
  report_over $pass $over
  while { [llength $over] && $pass < $repair_passes } {
    filler_placement $::env(FILL_CELLS)
    global_connect
    set kept $eco_dir/6_1_fill_pass$pass.odb
    orfs_write_db $kept
    file copy -force $::env(REPORTS_DIR)/revision_edits.tsv $::env(REPORTS_DIR)/revision_edits_pass$pass.tsv
    remove_fillers
    incr pass
    set repair_pass $pass
    take_snapshot
    global_route -start_incremental
    set rows [cell_rows]
    lassign [origin_figures] origin_added origin_resized origin_moved
    set move_allowance [expr {int(($move_share * $origin_cells - $origin_moved) / 2)}]
    set expected_moves 0
    set resized_for_slew 0
    set split_count 0
    foreach entry $over {
      # Each net takes at most one cell, added or resized
      lassign [origin_figures] origin_added origin_resized origin_moved
      if { $origin_added + $origin_resized >= $edit_budget } {
        utl::warn FLW 847 "Revision pass $pass: the edit budget of $edit_budget cells is spent; [lindex $entry 0] and the nets after it are left."
        break
      }
      repair_slew_net {*}$entry
    }
    utl::info FLW 807 "Revision pass $pass: $resized_for_slew drivers resized ($expected_moves to be moved) and $split_count nets split for slew."
    if { $resized_for_slew + $split_count == 0 } {
      global_route -end_incremental
      utl::info FLW 853 "Revision pass $pass: no edit serves the nets over the limit, so no net is routed again."
      break
    }
    write_edits
    place_edits
    lassign [origin_figures] origin_added origin_resized moved
    utl::info FLW 818 [format "Revision pass %d: against the %d base cells %d added and %d resized (%.2f%%), budget %d; %d moved (%.2f%%), budget %d." \
      $pass $origin_cells $origin_added $origin_resized [expr {100.0 * ($origin_added + $origin_resized) / $origin_cells}] $edit_budget \
      $moved [expr {100.0 * $moved / $origin_cells}] $move_budget]
    set failed ""
    if { $moved > $move_budget } {
      set failed "$moved cells moved, over the budget of $move_budget"
    } else {
      set touched [touched_nets]
      set wires [remove_signal_wires untouched]
      utl::info FLW 823 "Revision pass $pass: [dict size $touched] nets changed, $wires wires removed (touched)."
      rename_nets
      global_route -end_incremental
      if { [catch { detailed_route {*}$route_arguments } message] } {
        set failed "the route stopped ($message)"
      } elseif { [detailed_route_num_drvs] > 0 } {
        set failed "the route left [detailed_route_num_drvs] violations (revision_route_drc.rpt)"
      } elseif { ![design_is_routed] } {
        set failed "the design has unrouted nets"
      }
    }
    if { $failed ne "" } {
      file copy -force $::env(REPORTS_DIR)/revision_edits_pass[expr {$pass - 1}].tsv $::env(REPORTS_DIR)/revision_edits.tsv
      set stream [open $::env(REPORTS_DIR)/revision_edits.tsv a]
      puts $stream "# Pass $pass of round 2 failed ($failed): none of its edits is kept, and 6_1_fill.odb is the database of pass [expr {$pass - 1}], $kept."
      close $stream
      file copy -force $kept $eco_dir/6_1_fill.odb
      utl::warn FLW 848 "Revision: pass $pass failed ($failed), so the database of pass [expr {$pass - 1}], $kept, stands as the round's result."
      exit 0
    }
    set over [read_extraction pass$pass]
    report_over $pass $over
  }
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
level_figures revision

orfs_write_db $eco_dir/6_1_fill.odb
