source [file join [file dirname [info script]] settings.tcl]
set_thread_count $place_threads

proc read_physical_views {} {
  global platform_dir cell_vts macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $cell_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# Both corners carry the macros' typical view, which the constraints derate by 10%
proc read_timing_views {} {
  global platform_dir cell_vts macro_masters corner_names corner_tags
  set lib_dir $platform_dir/lib/NLDM
  define_corners {*}$corner_names
  foreach corner $corner_names {
    set tag [dict get $corner_tags $corner]
    foreach vt $cell_vts {
      set vt_name [string map {L LVT R RVT SL SLVT} $vt]
      foreach group {INVBUF SIMPLE AO OA} {
        read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt_name}_${tag}_nldm_2*.lib.gz]] 0]
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${tag}_nldm_220123.lib
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

proc read_constraints {{mode func}} {
  global sdc_files platform_dir dont_use_cells
  read_sdc [dict get $sdc_files $mode]
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

proc load_stage {name {mode func}} {
  global build_dir signal_layers clock_layers
  read_db $build_dir/$name.odb
  read_timing_views
  read_constraints $mode
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# Hold repair may use the kit's hold buffers, which the platform otherwise bars. A level on the
# updated kit, which bans them, names none and repairs with the buffers that it allows.
proc repair_hold {} {
  global hold_buffers hold_margin hold_slew_margin
  if {[llength $hold_buffers]} { unset_dont_use $hold_buffers }
  repair_timing -hold -hold_margin $hold_margin
  if {[llength $hold_buffers]} { set_dont_use $hold_buffers }

  # Hold repair takes the smallest buffer that it may, and checks no slew margin. A level that sets
  # hold_slew_margin mends the slews that it leaves near the limit, such as a BUFx2 in front of eight
  # macro pins.
  if {[info exists hold_slew_margin]} { repair_design -slew_margin $hold_slew_margin }
}
