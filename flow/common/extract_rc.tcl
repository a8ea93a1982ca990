# Extraction of a routed DEF in OpenROAD, for the ECO stage's second round.
# The router's own extraction put the 1.6 GHz cluster's link input registers' clock 6 to
# 10 ps earlier at FF than sign-off's extraction of the same layout (run 32), which reads
# the DEF in OpenROAD with the platform's rules and its via resistances. This session does
# the same, so that the ECO can time the layout as sign-off will.
# Environment: FC_RC_DEF, FC_RC_LEFS (a list), FC_RC_SPEF, FC_PLATFORM.
set platform $::env(FC_PLATFORM)
foreach lef $::env(FC_RC_LEFS) {
  read_lef $lef
}
read_def $::env(FC_RC_DEF)

# The technology LEF gives the cuts no resistance; the platform's RC settings give each its own.
set file [open $platform/setRC.tcl]
set text [read $file]
close $file
set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text]
if {![llength $cuts]} {
  error "no via resistance in $platform/setRC.tcl"
}
foreach {line layer kilohms} $cuts {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL"} {
    error "no cut layer $layer"
  }
  $cut setResistance [expr {$kilohms * 1000.0}]
}

# The kit has one set of extraction rules, so the corners share the result.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FC_RC_SPEF)
puts "extract_rc: wrote $::env(FC_RC_SPEF)"
