# After the top's tree, run as POST_CTS_TCL: clk_reg against clk_core, then the partitions' steps

# The tree as built, for the clock scripts' trials
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Register clock
# clk_reg starts at the divider flop, which the tree builder clocks as one more clk_core sink, and
# its own tree is left out of the latency balancing (CTS-0179). If clk_reg comes early, buffers after
# the divider delay it. If it comes late, the divider is clocked from the clk_core port instead of its
# leaf, and the buffers then make up the rest.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_pins [all_registers -clock clk_core -edge_triggered -clock_pins]
set reg_pins [all_registers -clock clk_reg -edge_triggered -clock_pins]

proc register_clock_offset { core_pins reg_pins } {
  foreach name {core reg} {
    set total 0.0
    set pins [set ${name}_pins]
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set mean($name) [expr {$total / [llength $pins]}]
  }
  expr {$mean(reg) - $mean(core)}
}

set offset [register_clock_offset $core_pins $reg_pins]
utl::info FLW 965 [format "clk_reg %+.1f ps from clk_core after the tree." $offset]

if { $offset > 15.0 } {
  set divider_clock [[[ord::get_db_block] findInst {u_clock_div.divided$_DFF_P_}] findITerm CLK]
  $divider_clock disconnect
  $divider_clock connect [[ord::get_db_block] findNet clk_core]
  estimate_parasitics -placement
  set offset [register_clock_offset $core_pins $reg_pins]
  utl::info FLW 966 [format "Divider on the clk_core port: clk_reg %+.1f ps from clk_core." $offset]
}

# The clock mux's test input, which top_pre_cts.tcl took out of the tree, goes on the clk_core
# port net through one BUFx4, which stands for most of the divider's clock-to-output; so it did
# in run H's second ECO round, after which the register domain met hold and removal in shift mode.
lassign $::clock_mux_test_pin mux_name mux_pin_name
set mux_pin [[[ord::get_db_block] findInst $mux_name] findITerm $mux_pin_name]
$mux_pin connect [[ord::get_db_block] findNet clk_core]
estimate_parasitics -placement
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $mux_name/$mux_pin_name] \
  -buffer_name clkbuf_test_clock -net_name clknet_test_clock
utl::info FLW 944 "Clock mux test input $mux_name/$mux_pin_name on clk_core through one BUFx4."

# One BUFx4 adds about 15 ps at SS
set buffers [expr {$offset < -15.0 ? int(round(-$offset / 15.0)) : 0}]
if { $buffers > 8 } {
  utl::error FLW 945 [format "clk_reg %+.1f ps from clk_core would take %d buffers: the tree is not as planned." $offset $buffers]
}
set root_pin [get_pins u_clock_div.u_clock_buffer/Y]
for { set index 0 } { $index < $buffers } { incr index } {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $root_pin] \
    -buffer_name clkbuf_register_delay_$index -net_name clknet_register_delay_$index
}
if { $buffers > 0 } {
  estimate_parasitics -placement
  set offset [register_clock_offset $core_pins $reg_pins]
}
utl::info FLW 967 [format "%d delay buffers after the divider: clk_reg %+.1f ps from clk_core." $buffers $offset]

# Packer clock gate
# The tree builder balances the packer's gated branch only coarsely against the free one, and its
# flops came 57 ps ahead of the other clk_core flops. Buffers ahead of the gate's clock pin delay
# the whole branch, so the packer keeps its own skew.
proc mean_pin_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc packer_offset {} {
  set packer {}
  set others {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { [[$inst getMaster] isBlock] || [$inst getName] eq {u_clock_div.divided$_DFF_P_} } {
      continue
    }
    if { [string match {u_packer.*} [$inst getName]] } {
      lappend packer $pin
    } else {
      lappend others $pin
    }
  }
  expr {[mean_pin_arrival $packer] - [mean_pin_arrival $others]}
}

set gate_clock [get_pins u_packer.u_clock_gate.u_icg/CLK]
set offset [packer_offset]
set gate_buffers 0
while { $offset < -10.0 && $gate_buffers < 8 } {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $gate_clock \
    -buffer_name clkbuf_gate_delay_$gate_buffers -net_name clknet_gate_delay_$gate_buffers
  incr gate_buffers
  estimate_parasitics -placement
  set offset [packer_offset]
}
utl::info FLW 977 [format "%d buffers ahead of the packer's clock gate: packer flops %+.1f ps from the other clk_core flops." \
  $gate_buffers $offset]

# Port registers
# Port budgets count from the mean clock arrival at the port registers, and sign-off holds each of
# them within 30 ps of that mean. The early port registers of each leaf net get a string of BUFx4
# to bring them to the mean, in two passes: the first from a delay per buffer that errs long, the
# second from the delay the first measured. Late leaves are left as they are.
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_name $port]
    if { ![string match scan_* $name] && ![string match rst_* $name] && $name ne "test_mode" } {
      lappend inputs $port
    }
  }
  set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] {get_name $port}] scan_*]
  set registers [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to [get_ports $outputs] -flat -startpoints_only -only_cells]]
  set pins [dict create]
  foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
      if { [get_property $pin is_register_clock] } {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $pins]
}

set port_pins [port_register_clock_pins]
set delay_buffers 0
foreach clock {clk_core clk_reg} {
  set pins {}
  foreach pin $port_pins {
    if { [get_name [lindex [get_property $pin clocks] 0]] eq $clock } {
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    continue
  }
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set target [mean_pin_arrival $pins]
  utl::info FLW 973 [format "%s port registers: %d, %.0f to %.0f ps before balancing, mean %.0f ps." $clock \
    [llength $pins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]

  set leaves [dict create]
  foreach pin $pins {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set step 40.0
  foreach pass {1 2} {
    set added 0
    set gained 0.0
    set groups {}
    dict for {net_name leaf_pins} $leaves {
      set deficit [expr {$target - [mean_pin_arrival $leaf_pins]}]
      set count [expr {int(round($deficit / $step))}]
      if { $count < 1 } {
        continue
      }
      lappend groups [list $leaf_pins $count [mean_pin_arrival $leaf_pins]]
      for { set index 0 } { $index < $count } { incr index } {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $leaf_pins \
          -buffer_name clkbuf_port_delay_$delay_buffers -net_name clknet_port_delay_$delay_buffers
        incr delay_buffers
        incr added
      }
    }
    estimate_parasitics -placement
    foreach group $groups {
      lassign $group leaf_pins count before
      set gained [expr {$gained + [mean_pin_arrival $leaf_pins] - $before}]
    }
    if { $added > 0 } {
      set step [expr {$gained / $added}]
    }
    set leaves [dict create]
    foreach pin $pins {
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    utl::info FLW 974 [format "Pass %d: %d buffers, %.1f ps each." $pass $added $step]
  }

  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  utl::info FLW 975 [format "%s port registers: %.0f to %.0f ps after balancing." $clock \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
utl::info FLW 976 "$delay_buffers delay buffers before port registers."

source $::env(PROJECT_DIR)/flow/scripts/post_cts.tcl
