# Scan flops swapped in, run as POST_FLOORPLAN_TCL

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 901 "scan swap: [$block getName] has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# Flops to swap
# The reset synchronizer stages are DFFASRHQN flops, which have no scan twin and stay off the chains.
# Flops named in SCAN_EXCLUDE stay plain as well: at the top, the clock divider's flop, which the
# clock scripts clock from the clk_core port ahead of the tree, so that as a chain member its scan
# output reached the next flop over 600 ps before that flop's clock (run I).
set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded $::env(SCAN_EXCLUDE)
}
foreach name $excluded {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 905 "scan swap: SCAN_EXCLUDE names $name, which is not an instance of [$block getName]"
  }
}
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[lsearch -exact $excluded [$inst getName]] >= 0} {
    utl::info FLW 906 "scan swap: [$inst getName] stays $master_name, off the chains (SCAN_EXCLUDE)"
    continue
  }
  if {[string match DFFHQx* $master_name]} {
    utl::error FLW 902 "scan swap: [$inst getName] is $master_name, which has no scan twin; put DFFHQx4 in DONT_USE_CELLS"
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    lappend plain_flops $inst SDFHx${drive}_ASAP7_75t_$vt
  }
}

# Rebuild each flop as a scan flop
# scan_replace crashes on ASAP7, so each DFFHQN is replaced by hand with the SDFH of the same drive and
# threshold, under the same name. SI stays open until the chains are stitched after global placement.
set swapped 0
foreach {inst scan_master_name} $plain_flops {
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 903 "scan swap: $scan_master_name is not in the loaded libraries"
  }
  set name [$inst getName]
  set module [$inst getModule]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

utl::info FLW 904 "scan swap: $swapped flops of [$block getName] swapped to SDFH"
