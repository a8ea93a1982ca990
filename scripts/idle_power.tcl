set nldm $::env(FC_PLATFORM)/lib/NLDM
set tag $::env(POWER_LIBRARY_CORNER)

# LIBRARIES
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $nldm/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_*.lib*]]
    if {![llength $files]} {
      error "no $group $flavor $tag library in $nldm"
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

# PARASITICS
# POWER_SPEF pairs an instance path with its SPEF, the top's with an empty path.
# A file that stops early is an error here, and the nets it lacks show below.
foreach {path spef} $::env(POWER_SPEF) {
  if {$path eq ""} {
    set failed [catch {read_spef $spef} message]
  } else {
    set failed [catch {read_spef -path $path $spef} message]
  }
  if {$failed} {
    puts "SPEF_ERROR {$path} $spef $message"
    exit 1
  }
  puts "SPEF {$path} $spef"
}

# ANNOTATION OF THE PARASITICS
# Drivers of nets without a load (unused adder carries, tie cells) have no
# parasitics in any extraction, so only loaded drivers count against the SPEF.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set loaded {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $outputs]} {
    lappend loaded $name
  }
}
set drivers [llength [get_pins -hierarchical * -filter "direction == output"]]
puts "PARASITICS drivers $drivers unannotated $unannotated partial $partial loaded_unannotated [llength $loaded]"
foreach name [lrange $loaded 0 19] {
  puts "UNANNOTATED $name"
}

# CELLS OF EACH LEVEL
# The spine's cells sit at the top, each tile's one level down; memories are left out.
set levels [list spine [get_cells * -filter "is_hierarchical == false && is_memory == false"]]
foreach block [get_cells * -filter "is_hierarchical == true"] {
  set name [get_full_name $block]
  lappend levels $name [get_cells $name/* -filter "is_hierarchical == false && is_memory == false"]
}

# ACTIVITY AND POWER OF EACH WINDOW
# Both windows annotate the same pins, so the second read replaces every figure of the first.
foreach {window saif} $::env(POWER_SAIF) {
  puts "WINDOW $window"
  read_saif -scope $::env(POWER_SCOPE) $saif
  report_activity_annotation
  report_power -digits 4
  foreach {level cells} $levels {
    report_power -instances $cells -digits 4 -format json > $window.$level.json
    puts "LEVEL $level [llength $cells] $window.$level.json"
  }
}
