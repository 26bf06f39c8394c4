# Port budget references of the top as sign-off chooses them, for flat_timing.sh

foreach name {FLAT_ODB FLAT_LIBS FLAT_SPEF FLAT_SDC FLAT_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FLAT FAIL $name is not set"
    exit 1
  }
}

read_db $::env(FLAT_ODB)
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_spef $::env(FLAT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# One line per clock that the SDC referenced: clock, then the register clock pin
if { ![array exists ::clock_arrival::chosen] } {
  puts "FLAT FAIL the SDC chose no reference register"
  exit 1
}
set out [open $::env(FLAT_OUT) w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  puts $out [list $clock $pin]
  puts "FLAT reference $clock $pin"
}
close $out
puts "FLAT DONE"
