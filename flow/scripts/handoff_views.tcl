# Hand-off views of one level at one corner: its Liberty, and at the slow corner its LEF and netlists
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set corner_name $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_ODB)

# The view is written from the flow's SDC without its port drivers, because
# write_timing_model would count the clock port's driver into every arc.
set flow_sdc [open $::env(HANDOFF_FLOW_SDC)]
set model_sdc_file $::env(HANDOFF_WORK)/${design}_model.sdc
set model_sdc [open $model_sdc_file w]
while { [gets $flow_sdc line] >= 0 } {
  if { ![string match "set_driving_cell *" $line] } {
    puts $model_sdc $line
  }
}
close $flow_sdc
close $model_sdc

read_sdc $model_sdc_file
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(HANDOFF_NAME)_$corner_name $out/${design}_$corner_name.lib
if { $corner ne "slow" } {
  exit
}

# LEF with every used layer obstructed over the whole outline. The top's own
# abstracts of the partitions leave M5 and M6 open for its reserved tracks,
# which only the top's floorplan blocks again, so they are not handed off.
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# Netlists: logic only for timing and simulation, every cell with its supply pins for LVS
write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pg.v
