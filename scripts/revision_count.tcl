# Cells of a revision database against its base, by instance name, master and location, run by revision_count.sh

proc fail { message } {
  puts "REVISION COUNT FAIL $message"
  exit 1
}

foreach name {COUNT_BASE COUNT_REVISION} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    fail "$name is not set or does not exist"
  }
}
set edit_share 0.05
set move_share 0.01

proc load { file } {
  set db [odb::dbDatabase_create]
  if { [catch {odb::read_db $db $file} message] || [$db getChip] eq "NULL" } {
    fail "can't read $file: $message"
  }
  [$db getChip] getBlock
}
set base [load $::env(COUNT_BASE)]
set revision [load $::env(COUNT_REVISION)]
if { [$base getName] ne [$revision getName] } {
  fail "the base is [$base getName] and the revision [$revision getName]"
}

# Fill and decap are placed again with every route, so they are left out
proc counted { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  expr {[$master getType] ne "CORE_SPACER" && ![string match FILLER* $name] && ![string match DECAP* $name]}
}

# name {master x y orient} of every counted instance, and the base's standard cells as
# scripts/measure_level.sh counts them (taps and macros aside)
proc instances { block } {
  set found [dict create]
  foreach inst [$block getInsts] {
    if { [counted $inst] } {
      dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $found
}
set before [instances $base]
set after [instances $revision]
set cells 0
foreach inst [$base getInsts] {
  set master [$inst getMaster]
  if { [counted $inst] && ![$master isBlock] && [$master getType] ne "CORE_WELLTAP" } {
    incr cells
  }
}
if { $cells == 0 } {
  fail "no standard cells in $::env(COUNT_BASE)"
}

# Clock tree of the base: every net of signal type CLOCK, its driver and its sinks
set clock_cells [dict create]
set clock_nets [dict create]
proc net_pins { net } {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
foreach net [$base getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  dict set clock_nets [$net getName] [net_pins $net]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}
if { [dict size $clock_nets] == 0 } {
  fail "no clock net in $::env(COUNT_BASE)"
}

set added {}
set removed {}
set resized {}
set moved {}
dict for {name entry} $after {
  if { ![dict exists $before $name] } {
    lappend added $name
  }
}
dict for {name entry} $before {
  if { ![dict exists $after $name] } {
    lappend removed $name
    continue
  }
  set now [dict get $after $name]
  if { [lindex $entry 0] ne [lindex $now 0] } {
    lappend resized $name
  }
  if { [lrange $entry 1 end] ne [lrange $now 1 end] } {
    lappend moved $name
  }
}

# Frozen objects: clock cells and macros as they were, clock nets with the same pins
set frozen {}
dict for {name entry} $before {
  set inst [$base findInst $name]
  if { [dict exists $clock_cells $name] || [[$inst getMaster] isBlock] } {
    if { ![dict exists $after $name] || [dict get $after $name] ne $entry } {
      lappend frozen $name
    }
  }
}
dict for {name pins} $clock_nets {
  set net [$revision findNet $name]
  if { $net eq "NULL" || [net_pins $net] ne $pins } {
    lappend frozen "net $name"
  }
}

# Resized and moved at once counts in both. A removed cell counts with the moved ones, as the
# sign-off's frozen placement counts it.
set edits [llength [lsort -unique [concat $added $resized]]]
set displaced [expr {[llength [lsort -unique $moved]] + [llength $removed]}]
set resized_moved [llength [lmap name $resized {expr {$name in $moved ? $name : [continue]}}]]
set edit_budget [expr {int(floor($edit_share * $cells))}]
set move_budget [expr {int(floor($move_share * $cells))}]
puts [format "REVISION COUNT base %s: %d cells" $::env(COUNT_BASE) $cells]
puts [format "REVISION COUNT revision %s" $::env(COUNT_REVISION)]
puts [format "REVISION COUNT added %d" [llength $added]]
puts [format "REVISION COUNT resized %d (%d of them moved too)" [llength $resized] $resized_moved]
puts [format "REVISION COUNT moved %d" [llength $moved]]
puts [format "REVISION COUNT removed %d" [llength $removed]]
puts [format "REVISION COUNT added or resized %d, %.2f%% of the base's cells (at most %d, 5%%)" \
  $edits [expr {100.0 * $edits / $cells}] $edit_budget]
puts [format "REVISION COUNT moved or removed %d, %.2f%% of the base's cells (at most %d, 1%%)" \
  $displaced [expr {100.0 * $displaced / $cells}] $move_budget]
puts [format "REVISION COUNT clock cells %d, clock nets %d, frozen objects changed %d" \
  [dict size $clock_cells] [dict size $clock_nets] [llength $frozen]]
foreach name [lrange $frozen 0 19] {
  puts "REVISION COUNT changed $name"
}
foreach name [lrange [lsort $moved] 0 9] {
  puts "REVISION COUNT moved $name [dict get $before $name] to [dict get $after $name]"
}

set failures {}
if { $edits > $edit_budget } {
  lappend failures "$edits cells added or resized, over $edit_budget"
}
if { $displaced > $move_budget } {
  lappend failures "$displaced cells moved or removed, over $move_budget"
}
if { [llength $frozen] } {
  lappend failures "[llength $frozen] clock-tree cells, clock nets or macros changed"
}
if { [llength $failures] } {
  fail [join $failures "; "]
}
puts "REVISION COUNT PASS"
