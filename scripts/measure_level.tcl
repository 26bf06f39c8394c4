# Level figures from a database, run by measure_level.sh

set failures 0

proc row { figure measured bar result } {
  global failures
  puts [format "MEASURE %-44s %14s %20s  %s" $figure $measured $bar $result]
  if { $result eq "FAIL" } {
    incr failures
  }
}

proc finish {} {
  global failures
  if { $failures } {
    puts "MEASURE FAIL $failures"
  } else {
    puts "MEASURE PASS"
  }
}

foreach name {MEASURE_ODB MEASURE_CONFIG MEASURE_PART MEASURE_STAGE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "MEASURE FAIL $name is not set"
    exit 1
  }
}
if { ![file exists $::env(MEASURE_ODB)] || ![file exists $::env(MEASURE_CONFIG)] } {
  puts "MEASURE FAIL no $::env(MEASURE_ODB) or no $::env(MEASURE_CONFIG)"
  exit 1
}
read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]

proc microns { value } {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc area_um2 { box } {
  expr {[microns [$box getDX]] * [microns [$box getDY]]}
}

# Layout part: utilization, channels, SLVT and hold buffers
if { $::env(MEASURE_PART) eq "layout" } {

  # Utilization target of the config, without make's expansion
  set target ""
  set stream [open $::env(MEASURE_CONFIG)]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^export\s+(CORE_UTILIZATION|TARGET_UTILIZATION)\s*\??=\s*(\S+)} $line -> key value] } {
      set target $value
      set target_key $key
    }
  }
  close $stream

  # Instance classes
  # Fill and decap cells are left out, because fill would count the whole free core.
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set macro_area 0.0
  set tap_area 0.0
  set cell_area 0.0
  set cell_count 0
  set slvt_count 0
  set hold_area 0.0
  set hold_count 0
  set hold_masters [dict create]
  set partitions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [area_um2 [$inst getBBox]]
    if { [$master isBlock] } {
      set macro_area [expr {$macro_area + $area}]
      if { $name in {ard_lane ard_walk} } {
        lappend partitions $inst
      }
    } elseif { [$master getType] eq "CORE_WELLTAP" } {
      set tap_area [expr {$tap_area + $area}]
    } elseif { [$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name] } {
      continue
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
      if { [string match *_SL $name] } {
        incr slvt_count
      }

      # Hold buffers
      # repair_timing -hold names every buffer it inserts hold<N>, the HB cells are delay cells
      # that only hold fixing uses, and the top's ECO names its hold buffers eco_hold<N> and the
      # delay buffers after a reset pin's input buffer (a removal fix) eco_rst_*_delay<N>.
      if { [regexp {^(eco_)?hold[0-9]+$} [$inst getName]] || [regexp {^eco_rst_[a-z_]+_delay[0-9]+$} [$inst getName]]
           || [string match HB* $name] } {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters $name
      }
    }
  }
  if { $cell_count == 0 } {
    row "standard cells" 0 "-" FAIL
    finish
    exit 1
  }

  # Utilization
  # The core is sized from the target, so it is judged at placement. Later stages add the tree and
  # repair buffers, which are shown but not held to it.
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set measured [format "%.1f%%" $utilization]
  if { $target eq "" } {
    row "utilization (cells, taps, macros / core)" $measured "no target" "-"
  } elseif { $::env(MEASURE_STAGE) ne "3_place" } {
    row "utilization (cells, taps, macros / core)" $measured "$target_key $target%" "shown"
  } elseif { abs($utilization - $target) <= 1.0 } {
    row "utilization (cells, taps, macros / core)" $measured "$target_key $target% +-1" pass
  } else {
    row "utilization (cells, taps, macros / core)" $measured "$target_key $target% +-1" FAIL
  }
  row "  core area" [format "%.1f um2" $core_area] "" ""
  row "  standard cells" [format "%d, %.1f um2" $cell_count $cell_area] "" ""
  row "  taps" [format "%.1f um2" $tap_area] "" ""
  row "  macros" [format "%.1f um2" $macro_area] "" ""

  # Channels between partitions, to the nearest partition north and east of each
  if { [llength $partitions] } {
    set limit 12.0
    foreach inst $partitions {
      set box [$inst getBBox]
      foreach direction {east north} {
        set nearest ""
        foreach other $partitions {
          set facing [$other getBBox]
          if { $direction eq "east" } {
            set overlap [expr {min([$box yMax], [$facing yMax]) - max([$box yMin], [$facing yMin])}]
            set gap [expr {[$facing xMin] - [$box xMax]}]
          } else {
            set overlap [expr {min([$box xMax], [$facing xMax]) - max([$box xMin], [$facing xMin])}]
            set gap [expr {[$facing yMin] - [$box yMax]}]
          }
          if { $other ne $inst && $overlap > 0 && $gap >= 0 && ($nearest eq "" || $gap < $nearest_gap) } {
            set nearest $other
            set nearest_gap $gap
          }
        }
        if { $nearest ne "" } {
          set width [microns $nearest_gap]
          row "channel [$inst getName] to [$nearest getName]" [format "%.3f um" $width] "<= $limit um" \
            [expr {$width <= $limit ? "pass" : "FAIL"}]
        }
      }
    }
  }

  # SLVT share of cells
  set share [expr {100.0 * $slvt_count / $cell_count}]
  row "SLVT cells (_SL masters / cells)" [format "%.1f%%" $share] "<= 35%" [expr {$share <= 35.0 ? "pass" : "FAIL"}]
  row "  SLVT cells" $slvt_count "" ""

  # Hold-buffer share of cell area
  set share [expr {100.0 * $hold_area / $cell_area}]
  row "hold buffers (hold<N> or HB* / cell area)" [format "%.2f%%" $share] "< 8%" [expr {$share < 8.0 ? "pass" : "FAIL"}]
  row "  hold buffers" [format "%d, %.1f um2" $hold_count $hold_area] "" ""
  dict for {name count} $hold_masters {
    row "    $name" $count "" ""
  }
  finish
  exit 0
}

# Clock part, one corner a session: insertion delay and skew at the port registers
foreach name {MEASURE_LIBS MEASURE_SDC MEASURE_CORNER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "MEASURE FAIL $name is not set"
    exit 1
  }
}
set corner $::env(MEASURE_CORNER)
foreach library $::env(MEASURE_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne "" } {
  read_spef $::env(MEASURE_SPEF)
  set parasitics "extracted"
} else {
  source $::env(MEASURE_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "MEASURE clock figures at $corner, parasitics $parasitics"

# Port registers and their clock arrivals, as the top's ECO counts them
source [file join [file dirname [file normalize [info script]]] .. flow scripts port_registers.tcl]

set arrivals [register_clock_arrivals [port_register_instances]]
if { [dict size $arrivals] == 0 } {
  row "port registers at $corner" 0 "-" FAIL
  finish
  exit 1
}
dict for {clock values} $arrivals {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  row "$clock port registers at $corner" [llength $values] "" ""
  row "  insertion min / mean / max" [format "%.0f / %.0f / %.0f ps" $low [mean $values] $high] "" ""
  row "  skew" [format "%.0f ps" [expr {$high - $low}]] "" ""
}

# At the top, the mean arrival of clk_reg at its port registers against clk_core's, the
# figure that the plan and the integration notes bound (within 30 ps); the same means over all
# registers are given for information
if { [llength [get_clocks -quiet clk_reg]] } {
  # Mean of clk_reg less mean of clk_core over the given arrivals; a FAIL row and the end of the
  # session when either clock has none
  proc offset { arrivals what } {
    global corner
    foreach clock {clk_core clk_reg} {
      if { ![dict exists $arrivals $clock] } {
        row "$clock $what at $corner" 0 "-" FAIL
        finish
        exit 1
      }
    }
    expr {[mean [dict get $arrivals clk_reg]] - [mean [dict get $arrivals clk_core]]}
  }
  set port_offset [offset $arrivals "port registers"]
  row "port register means clk_reg - clk_core at $corner" [format "%.0f ps" $port_offset] "within 30 ps" \
    [expr {abs($port_offset) <= 30.0 ? "pass" : "FAIL"}]
  set all_offset [offset [register_clock_arrivals [all_registers -edge_triggered]] "registers"]
  row "  the same over all registers" [format "%.0f ps" $all_offset] "" ""
}
finish
