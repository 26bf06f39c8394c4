# After the tree, run as POST_CTS_TCL: memory clocks on the register tree, then timing repair

set block [ord::get_db_block]

# Flop clock pins by instance
set ::registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set ::registers [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
}

proc is_buffer { inst } {
  get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer
}

proc buffer_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [$iterm isInputSignal] } {
      return $iterm
    }
  }
}

# Leaf nets below a clock net, each with the flops it clocks.
# The walk follows buffers only, so that no leaf is inverted, and stops at clock gates.
proc clock_leaves { net } {
  set leaves {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      set output [[$inst getFirstOutput] getNet]
      if { $output ne "NULL" } {
        lappend leaves {*}[clock_leaves $output]
      }
    } elseif { [dict exists $::registers [$inst getName]] } {
      lappend sinks $inst
    }
  }
  if { [llength $sinks] } {
    lappend leaves [list $net $sinks]
  }
  return $leaves
}

# Nets above a net in its tree that a tree buffer drives, nearest first. The net of a clock gate's
# own output is left out, because the gate can't be resized and a second load there slows its edge.
proc clock_ancestors { net } {
  set nets {}
  while { 1 } {
    set net [[buffer_input [[$net getFirstOutput] getInst]] getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![is_buffer [$driver getInst]] } {
      return $nets
    }
    lappend nets $net
  }
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# Memory clock pins
# A memory clock pin loads 25 fF, as much as fifty flops, so each memory gets a buffer of its own
# beside its pins, of the leaf buffers' size. Its input goes on the net above the nearest leaf at
# which the memory's clock arrival comes closest to the mean of the flops of its clock. Hung on a
# leaf net itself, the memories were clocked 20 to 26 ps after the flops.
set_propagated_clock [all_clocks]
set memories [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend memories [list $inst_name $net_name] $pin_name
}
set index 0
dict for {key pin_names} $memories {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] - pin_x pin_y

  # Nearest leaf, by its nearest flop
  set nearest ""
  set flop_pins {}
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    foreach sink [lindex $leaf 1] {
      lappend flop_pins [dict get $::registers [$sink getName]]
      lassign [$sink getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if { $nearest eq "" || $distance < $nearest_distance } {
        set nearest [lindex $leaf 0]
        set nearest_distance $distance
      }
    }
  }
  if { $nearest eq "" } {
    utl::error FLW 961 "No register tree below $net_name for $inst_name."
  }
  set flop_arrival [mean_arrival $flop_pins]

  # Memory buffer, first on the branch above the leaf
  set leaf_driver [[$nearest getFirstOutput] getInst]
  set levels [clock_ancestors $nearest]
  set load_pins {}
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect [lindex $levels 0]
    lappend load_pins [sta::find_pin $inst_name/$pin_name]
  }
  estimate_parasitics -placement
  insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] -net [sta::find_net [[lindex $levels 0] getName]] \
    -load_pins $load_pins -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_memory_$index -net_name clknet_memory_$index
  set memory_net [[$inst findITerm [lindex $pin_names 0]] getNet]
  set buffer_input [buffer_input [[$memory_net getFirstOutput] getInst]]

  # Level of the tree
  set best ""
  foreach level $levels {
    $buffer_input disconnect
    $buffer_input connect $level
    estimate_parasitics -placement
    set offset [expr {[mean_arrival $load_pins] - $flop_arrival}]
    if { $best eq "" || abs($offset) < abs($best_offset) } {
      set best $level
      set best_offset $offset
    }
  }
  $buffer_input disconnect
  $buffer_input connect $best
  estimate_parasitics -placement
  utl::info FLW 962 [format "%s clocked from %s, %+.1f ps from the mean of its %d flops." $inst_name \
    [$best getName] $best_offset [llength $flop_pins]]
  incr index
}

# Constraints with the tree
# Port delays count from the mean clock arrival once the tree is built, so the level's SDC is
# read again. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
