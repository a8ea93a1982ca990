# ENVIRONMENT
set level    $::env(FC_LEVEL)
set build    $::env(FC_BUILD)
set platform $::env(FC_PLATFORM)
set threads  4
if {[info exists ::env(FC_THREADS)] && $::env(FC_THREADS) ne ""} {
  set threads $::env(FC_THREADS)
}
set_thread_count $threads
file mkdir $build/logs $build/reports

# KIT FILES
set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# GRADE
# The 1.6 GHz grade's levels build in folders named LEVEL_1600 with the same scripts.
set grade [expr {[string match *_1600 [file tail $build]] ? 1600 : 1400}]

# The tile abstract that the cluster places four times, from the tile build of the same grade
# (build/cluster_1600 places build/tile_1600).
set tile_views [file join [file dirname $build] [string map {cluster tile} [file tail $build]] abstract]

# CORNERS
# slow: SS, 0.63 V, 100 C for setup; fast: FF, 0.77 V, 25 C for hold; typical for views
set corner_tags {slow SS fast FF typical TT}

proc liberty_files {tag} {
  set lib $::platform/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
                  $lib/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  $lib/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
                  $lib/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                  $lib/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $::sram_masters {
    lappend files $lib/$master.lib
  }
  return $files
}

proc read_kit_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::sram_masters {
    read_lef $::platform/lef/$master.lef
  }
  if {$::level eq "cluster"} {
    read_lef $::tile_views/fc_tile.lef
  }
}

# Placement stages time at the slow corner alone; the clock tree and routing add the fast one.
proc read_kit_liberty {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set tag [dict get $::corner_tags $corner]
    set views [liberty_files $tag]
    if {$::level eq "cluster"} {
      lappend views $::tile_views/fc_tile_$corner.lib
    }
    foreach file $views {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# SRAM views are typical only, so their delays carry a derate.
proc derate_srams {} {
  foreach master $::sram_masters {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells]} {
      set_timing_derate -cell_delay -late 1.10 $cells
      set_timing_derate -cell_delay -early 0.90 $cells
    }
  }
}

# RC AND LAYERS
proc set_kit_rc {} {
  source $::platform/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # Clock wires estimated on M5, where the tree's trunks run, not at the platform's 51 ohm/um.
  set_wire_rc -clock -layer M5
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}

# Each threshold voltage has its own implant, so its rows take its own fillers.
set filler_masters {}
foreach vt {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

array set signal_layers {tile M2-M6 cluster M2-M7}

# STAGE DATABASES
proc stage_db {stage} {
  return $::build/$stage.odb
}

proc open_stage {stage corners} {
  read_kit_liberty $corners
  read_db [stage_db $stage]
  read_sdc $::build/synth/netlist.sdc
  derate_srams
  set_kit_rc
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers($::level)
}

proc save_stage {stage} {
  write_db [stage_db $stage]
  write_def $::build/$stage.def
}

proc report_stage {stage} {
  set folder $::build/reports/$stage
  file mkdir $folder
  return $folder
}

# TOOL HOOKS
# A tool's own settings, kept with the tool's other files, run at fixed points of each stage.
proc run_hooks {point} {
  foreach hook [list tools/hooks/$point.tcl tools/hooks/$::level/$point.tcl] {
    if {[file exists $hook]} {
      puts "hook: $hook"
      uplevel #0 [list source $hook]
    }
  }
}
