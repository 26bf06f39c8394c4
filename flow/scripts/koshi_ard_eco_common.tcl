# Shared part of the top's ECO edits (flow/scripts/koshi_ard_eco_clock.tcl and
# koshi_ard_eco_hold.tcl), which flow/scripts/top_eco.tcl sources after the final extraction
# is read for each corner. Every amount comes from the database's own figures: those of
# scripts/top_eco_measure.sh (one corner and one mode a session, with sign-off's SDC and the
# final extraction, in ECO_MEASURE) and the slews of this session. Cells are found by their
# function or by the names that the RTL, synthesis or the top's own clock scripts give them,
# never by names that the placer or the tree builder chose.
#
# The ECO runs in two steps, each routed and extracted before the next is measured (ECO_STEP):
#   clock  on the routed top: the packer's gated branch, test_mode, and every clock net over
#          100 ps of slew at SS and data net over 130 ps split or repeated
#   hold   on the clock step's database: clk_reg against clk_core, port registers far from their
#          clock's mean, data nets over 130 ps, shift-mode removal from the reset pins, and hold
#          endpoint by endpoint
# On run J a single ECO put its hold buffers in from the figures of the routed top, then split
# three clock trunks whose far leaves had 260 ps of slew: the packer's input registers came 30 ps
# earlier, and the entries that they feed, buffered for the old clock, missed hold by 36 ps at FF
# (runs/koshi_ard_route.rst). With the clock nets settled and extracted first, the hold step times
# the clocks that the signed database has.
# The clock mux's test input, which run H's ECO took off a 16-buffer chain, is now placed by the
# tree's own scripts (flow/scripts/top_pre_cts.tcl, top_post_cts.tcl).

set eco_block [ord::get_db_block]
if { ![info exists ::env(ECO_MEASURE)] || ![file exists $::env(ECO_MEASURE)] } {
  utl::error FLW 993 "ECO: no figures from scripts/top_eco_measure.sh (ECO_MEASURE)."
}
source $::env(ECO_MEASURE)
if { ![info exists ::env(ECO_STEP)] || $::env(ECO_STEP) ni {clock hold} } {
  utl::error FLW 992 "ECO: ECO_STEP must be clock or hold."
}
set eco_step $::env(ECO_STEP)
foreach name {eco_hold(fast,func) eco_hold(fast,shift) eco_hold(typ,func) eco_hold(typ,shift)
              eco_offset(slow) eco_offset(fast) eco_root_steps(slow) eco_root_steps(fast)
              eco_packer(slow) eco_packer(fast)} {
  if { ![info exists ::$name] } {
    utl::error FLW 994 "ECO: $::env(ECO_MEASURE) gives no $name."
  }
}

proc eco_inst { name } {
  set inst [$::eco_block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 980 "ECO: no instance $name."
  }
  return $inst
}

proc eco_location { inst } {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns { dbu } {
  expr {$dbu / double([$::eco_block getDbUnitsPerMicron])}
}

# insert_buffer appends a number to the names that it is given: the new buffer is found as the
# driver of its first load
proc eco_buffer { cell loads args } {
  insert_buffer -buffer_cell $cell -load_pins $loads {*}$args
  set net [get_nets -of_objects [lindex $loads 0]]
  get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}

# A buffer taken out: its loads go on its input net
proc eco_remove_buffer { inst } {
  set input [[[$inst findITerm A] getNet] getName]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [$::eco_block findNet $input]
  }
  if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
    odb::dbNet_destroy $output
  }
}

# Port registers, as scripts/measure_level.sh counts them (flow/scripts/port_registers.tcl)
source $::env(PROJECT_DIR)/flow/scripts/port_registers.tcl
proc eco_port_registers {} {
  port_register_instances
}

# 3. Long nets on the final extraction. The specification's limits are 110 ps on clock nets and
# 150 ps on data nets; the ECO acts from 100 ps and 130 ps at SS, since routing the top again moves
# a net's slew by 10 to 20 ps. A clock net (signal type CLOCK) with several far loads gets a BUFx24
# at the centre of its far loads, those within 80% of the worst load's slew (on run J the packer's
# far leaves took 78 ps at FF behind 130 ps of slew, against 40 ps for the others). A clock net with
# one load gets BUFx24 repeaters from its driver to the load, one every 100 um (on run J the clock
# mux's output ran 280 um from an OA21x2 to clk_reg's root, 381 ps of slew). Data nets get a BUFx6f
# half-way to their far loads. The hold step leaves clock nets alone: its figures were timed on them.
proc eco_far_loads { net share } {
  set loads {}
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max_rise]
    lappend loads [list $pin $slew]
    set worst [expr {max($worst, $slew)}]
  }
  set far {}
  foreach load $loads {
    if { [lindex $load 1] >= $share * $worst } {
      lappend far [lindex $load 0]
    }
  }
  list $worst $far
}
set eco_split_count 0
proc eco_split { net cell share where } {
  lassign [eco_far_loads $net $share] worst far
  if { [llength $far] == 0 } {
    return
  }
  set x 0.0
  set y 0.0
  foreach pin $far {
    lassign [eco_location [[sta::sta_to_db_pin $pin] getInst]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set x [expr {$x / [llength $far]}]
  set y [expr {$y / [llength $far]}]
  if { $where eq "half-way" } {
    set driver [sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction == output"]]
    lassign [eco_location [$driver getInst]] dx dy
    set x [expr {($x + $dx) / 2.0}]
    set y [expr {($y + $dy) / 2.0}]
  }
  set x [microns $x]
  set y [microns $y]
  set name eco_split_$::eco_step$::eco_split_count
  incr ::eco_split_count
  insert_buffer -buffer_cell $cell -load_pins $far -location [list $x $y] -buffer_name $name -net_name $name
  utl::info FLW 981 [format "ECO: %s (%s) at (%.1f, %.1f) ahead of %d loads of %s, worst slew %.1f ps." \
    $name $cell $x $y [llength $far] [get_full_name $net] $worst]
}
proc eco_repeat { net cell spacing } {
  set load [get_pins -of_objects $net -filter "direction == input"]
  set driver [sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction == output"]]
  lassign [eco_location [$driver getInst]] dx dy
  lassign [eco_location [[sta::sta_to_db_pin $load] getInst]] lx ly
  set length [microns [expr {abs($lx - $dx) + abs($ly - $dy)}]]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set worst [get_property $load slew_max_rise]
  # From the driver's side: each new buffer goes between the last one and the load
  for { set index 0 } { $index < $count } { incr index } {
    set share [expr {double($index) / $count}]
    set x [microns [expr {$dx + $share * ($lx - $dx)}]]
    set y [microns [expr {$dy + $share * ($ly - $dy)}]]
    set name eco_repeat_$::eco_split_count
    incr ::eco_split_count
    insert_buffer -buffer_cell $cell -load_pins $load -location [list $x $y] -buffer_name $name -net_name $name
    utl::info FLW 989 [format "ECO: %s (%s) at (%.1f, %.1f) on %s, %.0f um from driver to load, slew %.1f ps." \
      $name $cell $x $y [get_full_name $net] $length $worst]
  }
}
proc eco_long_nets {} {
  set split_clock {}
  set split_data {}
  foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    set dbnet [$::eco_block findNet [get_full_name $net]]
    if { $dbnet ne "NULL" && [$dbnet getSigType] eq "CLOCK" } {
      if { $worst > 100.0 && $::eco_step eq "clock" } {
        lappend split_clock $net
      }
    } elseif { $worst > 130.0 } {
      lappend split_data $net
    }
  }
  foreach net $split_clock {
    if { [llength [get_pins -of_objects $net -filter "direction == input"]] == 1 } {
      eco_repeat $net BUFx24_ASAP7_75t_R 100.0
    } else {
      eco_split $net BUFx24_ASAP7_75t_R 0.8 centre
    }
  }
  foreach net $split_data {
    eco_split $net BUFx6f_ASAP7_75t_L 0.8 half-way
  }
  utl::info FLW 986 "ECO: [llength $split_clock] clock nets and [llength $split_data] data nets split."
}
