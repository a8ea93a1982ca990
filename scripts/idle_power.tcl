set nldm $::env(FC_PLATFORM)/lib/NLDM

# LIBRARIES
# Power is read at the typical corner, as sign-off reads it.
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $nldm/asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib*]]
    if {![llength $files]} {
      error "no $group $flavor TT library in $nldm"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $nldm/$macro.lib
}

# DESIGN
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)
# POWER_SPEF pairs an instance path with its SPEF, the top's with an empty path.
foreach {path spef} $::env(POWER_SPEF) {
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# ACTIVITY AND POWER OF EACH WINDOW
# Both windows annotate the same pins, so the second read replaces every figure of the first.
foreach {window saif} $::env(POWER_SAIF) {
  puts "WINDOW $window"
  read_saif -scope $::env(POWER_SCOPE) $saif
  report_activity_annotation
  report_power
}
