# Figures for the top's ECO from the routed database, one corner and one mode a session, the
# way sign-off times it: the mode's own SDC, one corner's Liberty, the final extraction and
# propagated clocks. Run by scripts/top_eco_measure.sh, which gathers the sessions' figures into
# one Tcl file that the ECO steps (flow/scripts/koshi_ard_eco_clock.tcl, koshi_ard_eco_hold.tcl) source.
#
# Each session writes to ECO_OUT:
#   hold        endpoints whose hold slack is under ECO_HOLD_MARGIN ps, with their slack
#   setup       at the slow corner, endpoints under 0 ps of setup slack, with the cells of the path
#   offset      mean clk_reg less mean clk_core over all registers (functional mode)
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

# Clock offsets, from the rising clock edge at every register's clock pin
proc mean { values } {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master isBlock] } {
      lappend block_masters [$master getName]
    }
  }
}
if { $mode eq "func" } {
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if { [get_property $inst ref_name] in $block_masters } {
      continue
    }
    set name [get_full_name $inst]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set group $clock
    if { $clock eq "clk_core" && [string match u_packer.* $name] } {
      set group packer
    } elseif { $clock eq "clk_core" && $name eq {u_clock_div.divided$_DFF_P_} } {
      continue
    }
    dict lappend arrivals $group [get_property $pin arrival_max_rise]
  }
  foreach group {clk_core clk_reg packer} {
    if { ![dict exists $arrivals $group] } {
      puts "ECO MEASURE FAIL no $group registers"
      exit 1
    }
    set means($group) [mean [dict get $arrivals $group]]
  }
  # clk_core's mean counts the packer's registers too, as the balance of the two clocks does
  set core_all [mean [concat [dict get $arrivals clk_core] [dict get $arrivals packer]]]
  set offset [expr {$means(clk_reg) - $core_all}]
  set packer [expr {$means(packer) - $means(clk_core)}]
  puts $out [format "set ::eco_offset(%s) %.2f" $corner $offset]
  puts $out [format "set ::eco_packer(%s) %.2f" $corner $packer]
  puts [format "ECO MEASURE %s: clk_reg %+.1f ps from clk_core, packer %+.1f ps from the other clk_core registers" \
    $corner $offset $packer]
}
close $out
puts "ECO MEASURE DONE"
