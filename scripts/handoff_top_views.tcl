# rpu_top timing view and abstract

# One corner per session, as for the slice's views, so that no view takes another corner's delays
proc stop {message} {
  puts "handoff_top_views: FAIL $message"
  exit 1
}
foreach name {HANDOFF_CORNER HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_SLICE_LIB HANDOFF_OUT_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(HANDOFF_CORNER)
if {![dict exists {SS slow TT typical FF fast} $corner]} {
  stop "unknown corner $corner"
}
foreach path [list $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) $::env(HANDOFF_SLICE_LIB)] {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing input $path"
  }
}
set out_dir $::env(HANDOFF_OUT_DIR)
file mkdir $out_dir

# Libraries of this corner, and the slice's view of it
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
}
read_liberty $::env(HANDOFF_SLICE_LIB)

# Final database, sign-off's parasitics and its record of the functional constraints of this corner
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {[$block getName] ne "rpu_top"} {
  stop "$::env(HANDOFF_ODB) holds [$block getName], not rpu_top"
}
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
puts "handoff_top_views: $corner from $::env(HANDOFF_ODB), $::env(HANDOFF_SPEF) and $::env(HANDOFF_SDC)"

# Timing view of this corner
set_clock_latency -source 0 [all_clocks]
set lib_file $out_dir/rpu_top_$corner.lib
write_timing_model -library_name rpu_top_$corner -cell_name rpu_top $lib_file
puts "handoff_top_views: wrote $lib_file"

# Abstract, once
if {$corner eq "SS"} {
  set lef_file $out_dir/rpu_top.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "handoff_top_views: wrote $lef_file"
}
