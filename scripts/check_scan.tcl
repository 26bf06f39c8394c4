# Scan chains of a placed level against its chain list (SCAN_CHECK_ODB, SCAN_CHECK_LIST, SCAN_BLOCK_CHAINS,
# and SCAN_EXCLUDE, the flops that the level keeps plain)

set chain_targets {ard_lane 2 ard_walk 4 koshi_ard 12}
set chain_limit 2000
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach name {SCAN_CHECK_ODB SCAN_CHECK_LIST} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name names no file"
    exit 1
  }
}
read_db $::env(SCAN_CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

proc chain_lengths {list_file} {
  set lengths {}
  set stream [open $list_file]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string match "chain\t*" $line]} {
      continue
    }
    dict incr lengths [lindex [split $line "\t"] 0]
  }
  close $stream
  return $lengths
}

# Scan pins reached from a net through buffers and inverters: {kind object inversions}
proc scan_sinks {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list block $iterm $inversions]
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_sinks [$output getNet] [expr {$inversions + [is_inverter $inst]}]]
        }
      }
    }
  }
  return $found
}

# Driver of a net, back through buffers and inverters
proc scan_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            return [scan_source [$input getNet]]
          }
        }
      }
      return [$inst getName]
    }
  }
  return ""
}

# Plain flops left over, but those that the level's configuration keeps off the chains (SCAN_EXCLUDE)
set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded $::env(SCAN_EXCLUDE)
}
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFH} $master_name] && [lsearch -exact $excluded [$inst getName]] < 0} {
    fail "[$inst getName] is a plain $master_name"
  }
  if {[string match SDFH* $master_name]} {
    dict set scan_flops [$inst getName] 0
  }
}

# Scan enable and clock gate test pins
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(SDFH|ICG)} $master_name]} {
    set se [$inst findITerm SE]
    if {[$se getNet] eq "NULL" || [scan_source [$se getNet]] ne "scan_en"} {
      fail "SE of [$inst getName] is not driven from scan_en"
    }
  }
}

# Block chain lengths
set block_lengths {}
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  dict for {master list_file} $::env(SCAN_BLOCK_CHAINS) {
    dict set block_lengths $master [chain_lengths $list_file]
  }
}

# Chain count
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {![dict exists $chain_targets $level] || [dict get $chain_targets $level] != $chain_count} {
  fail "$level has $chain_count chains"
}

# Trace each chain
set stream [open $::env(SCAN_CHECK_LIST)]
set listed_order {}
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string match "chain\t*" $line]} {
    continue
  }
  lassign [split $line "\t"] k position name
  dict lappend listed_order $k $name
}
close $stream

for {set k 0} {$k < $chain_count} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  set net [$port getNet]
  set length 0
  set inversions 0
  set order {}
  set ended ""
  while {$ended eq ""} {
    if {$net eq "NULL"} {
      set ended "an open net"
      break
    }
    set sinks [scan_sinks $net 0]
    if {[llength $sinks] != 1} {
      set ended "a net with [llength $sinks] scan loads"
      break
    }
    lassign [lindex $sinks 0] kind object path_inversions
    incr inversions $path_inversions
    switch $kind {
      port {
        if {[$object getName] ne "scan_out\[$k\]"} {
          set ended "[$object getName]"
        } else {
          set ended done
        }
      }
      flop {
        set name [$object getName]
        if {![dict exists $scan_flops $name]} {
          set ended "$name, which is no scan flop"
          break
        }
        if {[dict get $scan_flops $name]} {
          set ended "$name a second time"
          break
        }
        dict set scan_flops $name 1
        lappend order $name
        incr length
        incr inversions
        set net [[$object findITerm QN] getNet]
      }
      block {
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        regexp {\[(\d+)\]} [[$object getMTerm] getName] -> j
        if {![dict exists $block_lengths $master $j]} {
          set ended "[$inst getName] chain $j, whose length is not given"
          break
        }
        incr length [dict get $block_lengths $master $j]
        incr inversions [dict get $block_lengths $master $j]
        lappend order [$inst getName]
        set net [[$inst findITerm "scan_out\[$j\]"] getNet]
      }
    }
  }
  if {$ended ne "done"} {
    fail "chain $k ends at $ended after $length flops"
    continue
  }
  if {$length > $chain_limit} {
    fail "chain $k holds $length flops"
  }
  if {![dict exists $listed_order $k] || [dict get $listed_order $k] ne $order} {
    fail "chain $k differs from $::env(SCAN_CHECK_LIST)"
  }
  puts "chain $k: $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
}

# Flops on no chain
dict for {name on_chain} $scan_flops {
  if {!$on_chain} {
    fail "$name is on no chain"
  }
}

if {$failures} {
  puts "check_scan: $level FAILED with $failures faults"
  exit 1
}
puts "check_scan: $level passed, [dict size $scan_flops] own scan flops in $chain_count chains"
