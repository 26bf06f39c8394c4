# Picture of a routed level: macros, pins and the signal and clock routing
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::image_file $::env(REPORTS_DIR)/$::env(DESIGN_NAME)_routed.png
set die [[ord::get_db_block] getDieArea]
set ::image_resolution [expr {max([ord::dbu_to_microns [$die dx]], [ord::dbu_to_microns [$die dy]]) / 500.0}]
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  foreach layer {M2 M3 M4 M5 M6} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  # The nets that the top's setup ECO step routed again, named in its log, in a second colour
  if { [info exists ::env(IMAGE_ECO_LOG)] } {
    set stream [open $::env(IMAGE_ECO_LOG)]
    while { [gets $stream line] >= 0 } {
      if { [regexp {ECO setup: (\S+), [0-9.]+ ps over [0-9.]+ um, to M4} $line -> net] } {
        gui::highlight_net $net 2
      }
    }
    close $stream
  }
  # A clock port's net and the nets that its loads drive, in a second colour
  if { [info exists ::env(IMAGE_CLOCK_PORTS)] } {
    foreach port $::env(IMAGE_CLOCK_PORTS) {
      set net [[[ord::get_db_block] findBTerm $port] getNet]
      gui::highlight_net [$net getName] 2
      foreach iterm [$net getITerms] {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            gui::highlight_net [[$output getNet] getName] 2
          }
        }
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      gui::highlight_inst [$inst getName] 1
    }
  }
  save_image -resolution $::image_resolution $::image_file
} false
