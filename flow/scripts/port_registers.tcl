# The port registers of a level, as the project's own measures count them: flops whose data comes
# from an input or goes to an output, reset, scan and test ports aside, partitions and memories
# left out. Sourced by scripts/measure_level.tcl, flow/scripts/top_eco_measure.tcl and
# flow/scripts/koshi_ard_eco_common.tcl, so that the clock figure that the top's ECO balances is
# the one that the level measure checks.

# Masters of the hardened partitions and the memories
proc block_masters {} {
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [$master isBlock] } {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

# Every instance whose data pins face a functional port, the partitions and memories among them
proc port_register_instances {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_name $port]
    if { ![string match scan_* $name] && ![string match rst_* $name] && $name ne "test_mode" } {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if { ![string match scan_* [get_name $port]] } {
      lappend outputs $port
    }
  }
  set registers [dict create]
  foreach inst [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                       [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
    dict set registers [get_full_name $inst] $inst
  }
  dict values $registers
}

# Arrival of the rising clock edge at the clock pins of the given instances, by clock, as a dict
# of lists; partitions and memories are left out
proc register_clock_arrivals { instances } {
  set blocks [block_masters]
  set arrivals [dict create]
  foreach inst $instances {
    if { [get_property $inst ref_name] in $blocks } {
      continue
    }
    foreach pin [get_pins -of_objects $inst] {
      if { ![get_property $pin is_register_clock] } {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      foreach clock [get_property $pin clocks] {
        dict lappend arrivals [get_name $clock] $arrival
      }
    }
  }
  return $arrivals
}

proc mean { values } {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean arrival of clk_reg at the top's own port registers less that of clk_core, in ps; an error
# when either clock has none
proc port_clock_offset {} {
  set arrivals [register_clock_arrivals [port_register_instances]]
  foreach clock {clk_core clk_reg} {
    if { ![dict exists $arrivals $clock] } {
      error "no $clock port registers"
    }
  }
  expr {[mean [dict get $arrivals clk_reg]] - [mean [dict get $arrivals clk_core]]}
}

# The net at the root of clk_reg's tree on which the top's ECO trims the clock: the clock
# divider's buffer output, after any BUFx4 that the tree's script put there
# (clkbuf_register_delay_*). Returns the net and the names of those buffers.
proc clk_reg_root {} {
  set root_net [get_nets -of_objects [get_pins u_clock_div.u_clock_buffer/Y]]
  set root_buffers {}
  while { 1 } {
    set loads [get_pins -of_objects $root_net -filter "direction == input"]
    if { [llength $loads] != 1 || ![string match clkbuf_register_delay_* [get_full_name [get_cells -of_objects $loads]]] } {
      break
    }
    set buffer [get_cells -of_objects $loads]
    lappend root_buffers [get_full_name $buffer]
    set root_net [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
  }
  list $root_net $root_buffers
}
