# rpu_slice session setup

source $::env(FLOW_DIR)/settings.tcl
set_thread_count 6

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the kit's views; LEF only when starting from the netlist
proc read_views {with_lef} {
  global platform_dir
  set lib_dir $platform_dir/lib/NLDM
  set vt_tags {L R SL}
  set vt_names {LVT RVT SLVT}

  if {$with_lef} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram_256x128.lef
    read_lef $platform_dir/lef/fakeregfile_128x64.lef
  }

  # Slow and fast corners; the macros have one typical view, used at both
  source $platform_dir/liberty_suppressions.tcl
  define_corners WC BC
  foreach vt $vt_names {
    foreach {corner process} {WC SS BC FF} {
      foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
  }
  foreach corner {WC BC} {
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  }
}

# Load a saved stage with its views, constraints and parasitic estimates
proc load_stage {odb_name} {
  global build_dir platform_dir dont_use_cells
  read_views 0
  read_db $build_dir/$odb_name
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}
