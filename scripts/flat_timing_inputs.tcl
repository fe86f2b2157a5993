# Flat timing inputs from a placed database

# Placed database in, a folder laid out as sign-off writes its own out
set database $::env(INPUT_ODB)
set out_dir $::env(INPUT_OUT)
puts "flat_timing_inputs: reading $database"
if {![file exists $database]} {
  puts "flat_timing_inputs: FAIL no database at $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
puts "flat_timing_inputs: [$block getName], [llength [$block getInsts]] instances"

# Slow corner views, which the wire estimate needs for pin capacitance
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach flavour {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
foreach lib [split [expr {[info exists ::env(INPUT_LIBS)] ? $::env(INPUT_LIBS) : ""}]] {
  if {$lib ne ""} {
    read_liberty $lib
  }
}

# Netlist without the cells that have no timing view
# Taps and other physical-only cells are left out, as in sign-off's own netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_ANTENNACELL CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
file mkdir $out_dir/layout $out_dir/parasitics
write_verilog -remove_cells $physical $out_dir/layout/final.v
puts "flat_timing_inputs: wrote $out_dir/layout/final.v without [llength $physical] physical-only masters"

# Estimated parasitics, one set for both corners, named as sign-off names its corners
# The platform's wire figures hold for every corner, so the fast copy equals the slow one.
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out_dir/parasitics/SS.spef
file copy -force $out_dir/parasitics/SS.spef $out_dir/parasitics/FF.spef
puts "flat_timing_inputs: wrote estimated parasitics to $out_dir/parasitics/SS.spef and FF.spef"
