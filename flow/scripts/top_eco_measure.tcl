# Figures for the top's ECO from the routed database, one corner and one mode a session, the
# way sign-off times it: the mode's own SDC, one corner's Liberty, the final extraction and
# propagated clocks. Run by scripts/top_eco_measure.sh, which gathers the sessions' figures into
# one Tcl file that the ECO steps (flow/scripts/koshi_ard_eco_clock.tcl, koshi_ard_eco_hold.tcl) source.
#
# Each session writes to ECO_OUT:
#   hold        endpoints whose hold slack is under ECO_HOLD_MARGIN ps, with their slack
#   setup       at the slow corner, endpoints under 0 ps of setup slack, with the cells of the path
#   offset      mean clk_reg less mean clk_core at the top's own port registers (functional mode),
#               the figure that scripts/measure_level.sh checks
#   root_steps  what one BUFx4 at the clk_reg root, a second BUFx4 ahead of it and a BUFx2 ahead
#               of both add to that offset, tried on this session's copy (functional mode)
#   packer      mean of the packer's clk_core registers less that of the other clk_core registers

foreach name {ECO_ODB ECO_LIBS ECO_SDC ECO_SPEF ECO_CORNER ECO_MODE ECO_OUT ECO_HOLD_MARGIN} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "ECO MEASURE FAIL $name is not set"
    exit 1
  }
}
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set margin $::env(ECO_HOLD_MARGIN)

read_db $::env(ECO_ODB)
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

set out [open $::env(ECO_OUT) w]
puts $out "# $corner corner, $mode mode: [file tail $::env(ECO_ODB)], [file tail $::env(ECO_SDC)], [file tail $::env(ECO_SPEF)]"

# Hold
set ends {}
set worst 1e9
foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  lappend ends [list [get_full_name $pin] [format %.2f $slack] $start]
  set worst [expr {min($worst, $slack)}]
}
puts $out "set ::eco_hold($corner,$mode) [list $ends]"
puts "ECO MEASURE $corner $mode: [llength $ends] endpoints under $margin ps of hold slack, worst [expr {[llength $ends] ? [format %.1f $worst] : "none"}] ps"

# Setup at the slow corner: each endpoint under 0 ps, with its slack and the cells that drive
# its worst path
if { $corner eq "slow" } {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if { [sta::is_object $pin] && [sta::object_type $pin] eq "Pin" && [get_property $pin direction] eq "output" } {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    lappend ends [list [get_full_name [get_property $path_end endpoint]] [format %.2f [get_property $path_end slack]] $cells]
  }
  puts $out "set ::eco_setup($corner,$mode) [list $ends]"
  puts "ECO MEASURE $corner $mode: [llength $ends] endpoints under 0 ps of setup slack"
}

# Clock offsets, from the rising clock edge at the registers' clock pins
source [file join [file dirname [file normalize [info script]]] port_registers.tcl]
if { $mode eq "func" } {
  # The packer's branch against the other clk_core registers, all registers counted
  set blocks [block_masters]
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if { [get_property $inst ref_name] in $blocks } {
      continue
    }
    set name [get_full_name $inst]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    if { $clock ne "clk_core" || $name eq {u_clock_div.divided$_DFF_P_} } {
      continue
    }
    dict lappend arrivals [expr {[string match u_packer.* $name] ? "packer" : "clk_core"}] \
      [get_property $pin arrival_max_rise]
  }
  foreach group {clk_core packer} {
    if { ![dict exists $arrivals $group] } {
      puts "ECO MEASURE FAIL no $group registers"
      exit 1
    }
  }
  set packer [expr {[mean [dict get $arrivals packer]] - [mean [dict get $arrivals clk_core]]}]

  # clk_reg against clk_core at the port registers, the plan's figure
  if { [catch { port_clock_offset } offset] } {
    puts "ECO MEASURE FAIL $offset"
    exit 1
  }

  # The steps that the hold step chooses from, tried here on the database in memory, which is not
  # written: a BUFx4 driving the root's loads, a BUFx4 driving that one, and a BUFx2 driving the
  # second, in the order in which the hold step puts them in. The new nets carry no parasitics,
  # as the buffers stand side by side. On the layout of b31c1a5 the fixed steps that the hold step
  # used before (31 and 20 ps at SS) fell 23 ps short of what three BUFx4 and two BUFx2 added.
  lassign [clk_reg_root] root_net root_buffers
  set loads [get_pins -of_objects $root_net -filter "direction == input"]
  set steps {}
  set last $offset
  foreach {cell name} {BUFx4_ASAP7_75t_R eco_trial_4a BUFx4_ASAP7_75t_R eco_trial_4b BUFx2_ASAP7_75t_R eco_trial_2} {
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name $name
    set net [get_nets -of_objects [lindex $loads 0]]
    set buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if { [get_property $buffer ref_name] ne $cell } {
      puts "ECO MEASURE FAIL no $cell found ahead of [get_full_name [lindex $loads 0]]"
      exit 1
    }
    set loads [get_pins [get_full_name $buffer]/A]
    set now [port_clock_offset]
    lappend steps [format %.2f [expr {$now - $last}]]
    set last $now
  }
  foreach step $steps {
    if { $step < 5.0 } {
      puts "ECO MEASURE FAIL a trial buffer at the clk_reg root adds $step ps"
      exit 1
    }
  }
  puts $out [format "set ::eco_offset(%s) %.2f" $corner $offset]
  puts $out "set ::eco_root_steps($corner) [list $steps]"
  puts $out [format "set ::eco_packer(%s) %.2f" $corner $packer]
  puts [format "ECO MEASURE %s: clk_reg %+.1f ps from clk_core at the port registers, root steps %s ps (BUFx4, BUFx4, BUFx2), packer %+.1f ps from the other clk_core registers" \
    $corner $offset [join $steps " / "] $packer]
}
close $out
puts "ECO MEASURE DONE"
