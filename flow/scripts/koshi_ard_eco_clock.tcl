# Clock step of the top's ECO, on the routed top (ECO_STEP=clock): the packer's gated branch,
# test_mode, and every clock net over 100 ps of slew at SS and data net over 130 ps split or
# repeated. The shared procedures and the reasons for two steps are in koshi_ard_eco_common.tcl.
source $::env(PROJECT_DIR)/flow/scripts/koshi_ard_eco_common.tcl

# BUFx4 at SS and FF, from run J's extraction
set ss_step 31.0
set ff_step 16.0

# 1. Packer clock gate. The tree's script balances the packer's gated branch on placement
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

# 2. test_mode. The flow's repair skips a port net under case analysis, and on run H its 230 um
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

eco_long_nets
