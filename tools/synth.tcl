set level $::env(FC_LEVEL)
set out $::env(FC_BUILD)/synth
set platform $::env(FC_PLATFORM)
set top [dict get {tile fc_tile cluster fc_cluster} $level]
file mkdir $out

# LIBRARIES
# The first file sets the units, so the LVT flops come first and the macros last.
set nldm $platform/lib/NLDM
set flavors {LVT RVT}
if {[info exists ::env(FC_SLVT)] && $::env(FC_SLVT)} { lappend flavors SLVT }
set libraries {}
foreach flavor $flavors {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libraries [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  lappend libraries $nldm/$macro.lib
}
if {$level eq "cluster" && [info exists ::env(FC_TILE_LIB)] && [file exists $::env(FC_TILE_LIB)]} {
  lappend libraries $::env(FC_TILE_LIB)
}
read_liberty $libraries

# The equivalence check reads the same libraries.
set listing [open $out/libraries.txt w]
puts $listing [join $libraries \n]
close $listing

# CELLS
# DFFHQx4 has no scan twin, and the platform bars the xp sizes, scan flops and clock gates.
set clock_gate ICGx2_ASAP7_75t_R
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
unset_dont_use $clock_gate
set_port_buffer BUFx2_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $::env(FC_THREADS)

# SOURCES
set options [list -top $top]
if {$level eq "cluster"} { lappend options -blackbox fc_tile }
read_rtl {*}$options {*}$argv

# REGISTERS
# Registers keep their names and are never joined or inverted, so the sign-off check against the RTL pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [dict get {tile rst_n cluster {rst_n presetn}} $level]

# HIERARCHY
if {$level eq "tile"} {
  set_keep_hierarchy -in_place {fc_front* fc_lane* fc_scatter*}
}

# CLOCK GATING
set_clock_gating -cells $clock_gate -min_bits 8

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(FC_SDC)

synthesize -effort medium -stages $out/stages

# EQUIVALENCE HINTS
# The clock gates and kept registers need hints beside the inner stages.
write_hints $out/hints

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/gates.v
write_register_record -flat $out/registers.tsv
