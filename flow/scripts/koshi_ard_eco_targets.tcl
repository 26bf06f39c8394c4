# ECO edits of the routed top, sourced by flow/scripts/top_eco.tcl after the final extraction
# is read for each corner. Every amount comes from the database's own figures: those of
# scripts/top_eco_measure.sh (one corner and one mode a session, with sign-off's SDC and the
# final extraction, in ECO_MEASURE) and the slews of this session. Cells are found by their
# function or by the names that the RTL, synthesis or the top's own clock scripts give them,
# never by names that the placer or the tree builder chose.
#
# The edits answer the misses that sign-off found on run H (runs/koshi_ard_route.rst, "ECO"):
#   1. clk_reg against clk_core (the project's bar: the means within 30 ps at each corner)
#   2. the packer's gated branch early against the other clk_core registers
#   3. test_mode, a port net without a buffer over the slew limit
#   4. long clock trunks and data nets over the slew limit
#   5. shift-mode removal from the reset pins, which the tester drives like data
#   6. hold at the fast and typical corners in the functional mode, endpoint by endpoint
# The clock mux's test input, which run H's ECO took off a 16-buffer chain, is now placed by the
# tree's own scripts (flow/scripts/top_pre_cts.tcl, top_post_cts.tcl).

set eco_block [ord::get_db_block]
if { ![info exists ::env(ECO_MEASURE)] || ![file exists $::env(ECO_MEASURE)] } {
  utl::error FLW 993 "ECO: no figures from scripts/top_eco_measure.sh (ECO_MEASURE)."
}
source $::env(ECO_MEASURE)
foreach name {eco_hold(fast,func) eco_hold(fast,shift) eco_hold(typ,func) eco_hold(typ,shift)
              eco_offset(slow) eco_offset(fast) eco_packer(slow) eco_packer(fast)} {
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

# 1. clk_reg against clk_core. The tree's script sets the number of BUFx4 at the clk_reg root
# from placement estimates (clkbuf_register_delay_*), and on run H's extraction each took 33 ps at
# SS and 20 ps at FF, where the two clocks' trees differ. The count that brings the worse of the
# two corners' offsets closest to zero is taken, from 4 more to all of the tree's removed.
# The step estimates are run H's; a change must gain at least 5 ps on the worse corner.
set ss_step 33.0
set ff_step 20.0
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
# The tree's script may also have put BUFx4 ahead of the divider flop, for its shift-mode skew
# (clkbuf_divider_delay_*); they delay clk_reg as much, and come out after the root's
set divider_buffers {}
set divider_net [get_nets -of_objects [get_pins {u_clock_div.divided$_DFF_P_/CLK}]]
while { 1 } {
  set driver [get_pins -quiet -of_objects $divider_net -filter "direction == output"]
  if { [llength $driver] != 1 || ![string match clkbuf_divider_delay_* [get_full_name [get_cells -of_objects $driver]]] } {
    break
  }
  set buffer [get_cells -of_objects $driver]
  lappend divider_buffers [get_full_name $buffer]
  set divider_net [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
}
set removable [concat $root_buffers $divider_buffers]
set best_count 0
set best_offset [expr {max(abs($::eco_offset(slow)), abs($::eco_offset(fast)))}]
for { set count [expr {-[llength $removable]}] } { $count <= 4 } { incr count } {
  set worse [expr {max(abs($::eco_offset(slow) + $count * $ss_step), abs($::eco_offset(fast) + $count * $ff_step))}]
  if { $worse < $best_offset - 5.0 } {
    set best_count $count
    set best_offset $worse
  }
}
utl::info FLW 983 [format "ECO: clk_reg %+.1f ps at SS and %+.1f ps at FF from clk_core, %d root and %d divider buffers; %+d BUFx4 expected to leave at most %.1f ps." \
  $::eco_offset(slow) $::eco_offset(fast) [llength $root_buffers] [llength $divider_buffers] $best_count $best_offset]
if { $best_count > 0 } {
  set loads [get_pins -of_objects $root_net -filter "direction == input"]
  for { set index 0 } { $index < $best_count } { incr index } {
    set loads [get_pins [eco_buffer BUFx4_ASAP7_75t_R $loads -buffer_name eco_register_delay -net_name eco_register_delay]/A]
  }
} else {
  foreach name [lrange $removable 0 [expr {-$best_count - 1}]] {
    eco_remove_buffer [eco_inst $name]
  }
}

# 2. Packer clock gate. The tree's script balances the packer's gated branch on placement
# estimates (clkbuf_gate_delay_* ahead of the gate). When the extraction finds the packer's
# registers more than 15 ps from the other clk_core registers at either corner, BUFx4 beside the gate's
# clock pin delay the branch; when it finds them late (run I: +55 ps at SS, -1 ps at FF, with
# its input registers into the buffer entries 19.5 ps short of hold at FF on 461 endpoints), the
# tree's gate buffers come out.
set gate_buffers {}
set gate_net [get_nets -of_objects [get_pins u_packer.u_clock_gate.u_icg/CLK]]
while { 1 } {
  set driver [get_pins -quiet -of_objects $gate_net -filter "direction == output"]
  if { [llength $driver] != 1 || ![string match clkbuf_gate_delay_* [get_full_name [get_cells -of_objects $driver]]] } {
    break
  }
  set buffer [get_cells -of_objects $driver]
  lappend gate_buffers [get_full_name $buffer]
  set gate_net [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
}
# The count is chosen as for clk_reg: the one that brings the worse of the two corners closest to
# zero, a change gaining at least 5 ps, from 4 more to all of the tree's gate buffers removed.
set packer_count 0
set packer_best [expr {max(abs($::eco_packer(slow)), abs($::eco_packer(fast)))}]
if { $packer_best > 15.0 } {
  for { set count [expr {-[llength $gate_buffers]}] } { $count <= 4 } { incr count } {
    set worse [expr {max(abs($::eco_packer(slow) + $count * $ss_step), abs($::eco_packer(fast) + $count * $ff_step))}]
    if { $worse < $packer_best - 5.0 } {
      set packer_count $count
      set packer_best $worse
    }
  }
}
for { set index 0 } { $index < $packer_count } { incr index } {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins u_packer.u_clock_gate.u_icg/CLK] \
    -buffer_name eco_gate_delay -net_name eco_gate_delay
}
foreach name [lrange $gate_buffers 0 [expr {-$packer_count - 1}]] {
  eco_remove_buffer [eco_inst $name]
}
utl::info FLW 984 [format "ECO: packer registers %+.1f ps at SS and %+.1f ps at FF from the other clk_core registers, %d gate buffers; %+d BUFx4 ahead of its gate." \
  $::eco_packer(slow) $::eco_packer(fast) [llength $gate_buffers] $packer_count]

# 3. test_mode. The flow's repair skips a port net under case analysis, and on run H its 230 um
# of wire reached 574 ps of slew. Buffers: one beside the port for the south strip and lane 0,
# one in the spine for lane 1 and the walk, one for lanes 2 and 3 and the register reset's
# bypass, and one half-way ahead of each of the last two. The loads that are not partition pins
# are the test bypasses of the clock mux and the reset synchronizers, found by position: those in
# the north half go with lanes 2 and 3, the rest with lane 0.
set north_loads [get_pins {u_lane2/test_mode u_lane3/test_mode}]
set south_loads [get_pins {u_lane0/test_mode}]
set middle_loads [get_pins {u_lane1/test_mode u_walk/test_mode}]
set partition_pins [concat $north_loads $south_loads $middle_loads]
set half [expr {[[$eco_block getDieArea] yMax] / 2}]
foreach pin [get_pins -of_objects [get_nets test_mode] -filter "direction == input"] {
  if { [lsearch -exact [lmap p $partition_pins {get_full_name $p}] [get_full_name $pin]] >= 0 } {
    continue
  }
  lassign [eco_location [[sta::sta_to_db_pin $pin] getInst]] x y
  if { $y > $half } {
    lappend north_loads $pin
  } else {
    lappend south_loads $pin
  }
}
set north [eco_buffer BUFx6f_ASAP7_75t_R $north_loads -location {66.0 195.0} -buffer_name eco_test_mode_2 -net_name eco_test_mode_2]
set north_feed [eco_buffer BUFx6f_ASAP7_75t_R [get_pins $north/A] -location {66.0 141.0} \
  -buffer_name eco_test_mode_12 -net_name eco_test_mode_12]
set middle [eco_buffer BUFx6f_ASAP7_75t_R [concat $middle_loads [get_pins $north_feed/A]] -location {66.0 88.0} \
  -buffer_name eco_test_mode_1 -net_name eco_test_mode_1]
set middle_feed [eco_buffer BUFx6f_ASAP7_75t_R [get_pins $middle/A] -location {50.0 46.0} \
  -buffer_name eco_test_mode_01 -net_name eco_test_mode_01]
eco_buffer BUFx6f_ASAP7_75t_R [concat $south_loads [get_pins $middle_feed/A]] -location {33.0 4.0} \
  -buffer_name eco_test_mode_0 -net_name eco_test_mode_0
if { [llength [get_pins -of_objects [get_nets test_mode]]] != 1 } {
  utl::error FLW 991 "ECO: test_mode still drives more than its first buffer."
}
utl::info FLW 985 "ECO: test_mode buffered by 5 BUFx6f ([llength $north_loads] loads north, [llength $south_loads] south)."

# 4. Long nets over 140 ps of slew at SS on the final extraction: clock trunks get a BUFx24 at
# the centre of their far loads, those within 80% of the worst load's slew, and data nets a
# BUFx6f half-way to them.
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
  set name eco_split_$::eco_split_count
  incr ::eco_split_count
  insert_buffer -buffer_cell $cell -load_pins $far -location [list $x $y] -buffer_name $name -net_name $name
  utl::info FLW 981 [format "ECO: %s (%s) at (%.1f, %.1f) ahead of %d loads of %s, worst slew %.1f ps." \
    $name $cell $x $y [llength $far] [get_full_name $net] $worst]
}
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
  if { $worst <= 140.0 } {
    continue
  }
  if { [string match clknet_* [get_full_name $net]] } {
    lappend split_clock $net
  } else {
    lappend split_data $net
  }
}
foreach net $split_clock {
  eco_split $net BUFx24_ASAP7_75t_R 0.8 centre
}
foreach net $split_data {
  eco_split $net BUFx6f_ASAP7_75t_L 0.8 half-way
}
utl::info FLW 986 "ECO: [llength $split_clock] clock nets and [llength $split_data] data nets split."

# Hold figures of both modes at the fast and typical corners, by endpoint: the largest lack
# against each session's margin, and the reset pin that starts it, if any
set margins {fast 5.0 typ 3.0}
set lacks [dict create]
set reset_lacks [dict create rst_core_n 0.0 rst_reg_n 0.0]
# Shift-mode endpoints are read for the reset pins only: on run I the measure's shift sessions
# found far more and far worse misses than sign-off (worst -150 ps against -85 ps removal and
# -51 ps hold at FF), so they are not buffered one by one. When the packer's gate buffers moved,
# its buffer entries are left to that edit.
foreach corner {fast typ} {
  foreach mode {func shift} {
    foreach end [set ::eco_hold($corner,$mode)] {
      lassign $end pin slack start
      if { $mode eq "shift" && ![dict exists $reset_lacks $start] } {
        continue
      }
      if { $packer_count != 0 && [string match u_packer.u_buffer.entries* $pin] } {
        continue
      }
      set lack [expr {[dict get $margins $corner] - $slack}]
      if { [dict exists $reset_lacks $start] } {
        if { $corner eq "fast" } {
          dict set reset_lacks $start [expr {max([dict get $reset_lacks $start], $lack)}]
        }
        continue
      }
      set key [list $pin $corner]
      if { ![dict exists $lacks $key] || [dict get $lacks $key] < $lack } {
        dict set lacks $key $lack
      }
    }
  }
}

# 5. Reset pins in shift mode. The tester drives rst_core_n and rst_reg_n like data, and they
# reach the reset synchronizers too early for removal, because those flops are clocked well after
# the mean arrival that the budget counts from. BUFx2 after the pin's input buffer delay every
# load at once: about 13 ps each at FF on run H's extraction. In the functional mode the pins are
# asynchronous, bounded at one core period.
foreach port {rst_core_n rst_reg_n} {
  set lack [dict get $reset_lacks $port]
  if { $lack <= 0.0 } {
    continue
  }
  set count [expr {int(ceil($lack / 13.0))}]
  set input_loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
  if { [llength $input_loads] != 1 } {
    utl::error FLW 995 "ECO: $port has [llength $input_loads] loads, not one input buffer."
  }
  set input_buffer [get_full_name [get_cells -of_objects $input_loads]]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $input_buffer/Y]] -filter "direction == input"]
  for { set index 0 } { $index < $count } { incr index } {
    set delay [eco_buffer BUFx2_ASAP7_75t_R $loads -buffer_name eco_${port}_delay -net_name eco_${port}_delay]
    set loads [get_pins $delay/A]
  }
  utl::info FLW 987 [format "ECO: %d BUFx2 after %s's input buffer %s, %.1f ps short at FF." $count $port $input_buffer $lack]
}

# 6. Hold by endpoint. Each endpoint short of its margin gets BUFx2 ahead of it, as many as the
# worse corner needs (about 8 ps each at FF and 11 ps at TT, with their wire), unless its setup
# slack in this session can't spare 30 ps a buffer, or the endpoint is a port.
set steps {fast 8.0 typ 11.0}
set counts [dict create]
dict for {key lack} $lacks {
  lassign $key pin corner
  set count [expr {int(ceil($lack / [dict get $steps $corner]))}]
  if { ![dict exists $counts $pin] || [dict get $counts $pin] < $count } {
    dict set counts $pin $count
  }
}
set hold_count 0
set hold_pins 0
dict for {name count} $counts {
  if { [llength [get_ports -quiet $name]] } {
    utl::warn FLW 996 "ECO: output port $name is short of hold, and no buffer goes ahead of a port."
    continue
  }
  if { $count > 8 } {
    utl::warn FLW 997 "ECO: $name needs $count hold buffers; 8 are put in."
    set count 8
  }
  set setup [get_property [get_pins $name] slack_max]
  if { $setup < 30.0 * $count } {
    utl::warn FLW 990 [format "ECO: %s needs %d hold buffers, but has only %.1f ps of setup." $name $count $setup]
    continue
  }
  set loads [get_pins $name]
  for { set index 0 } { $index < $count } { incr index } {
    set loads [get_pins [eco_buffer BUFx2_ASAP7_75t_R $loads -buffer_name eco_hold -net_name eco_hold]/A]
    incr hold_count
  }
  incr hold_pins
}
utl::info FLW 988 "ECO: $hold_count hold buffers on $hold_pins endpoints."
