set top   $::env(VIEW_TOP)
set sdc   $::env(VIEW_SDC)
set out   $::env(VIEW_PATHS)

# LIBERTY
suppress_msg 1212
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}

# NETLIST AND PARASITICS
read_verilog $::env(VIEW_NETLIST)
link_design $top
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The check fails on any message between these two lines.
puts "view_sdc: reading $sdc"
read_sdc $sdc
puts "view_sdc: read"

# ANALYSIS
# Sign-off times with on-chip variation and with recovery, removal and gated clock checks.
# None of these is an SDC command, so the session sets them as sign-off does.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PATHS
# The worst path at every endpoint, as sign-off lists them; the check picks the port paths.
set file [open $out.part w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set pin [get_property $end endpoint]
    set start [get_property $end startpoint]
    set slack [format %.6f [expr {[$end slack] * 1e9}]]
    puts $file [join [list path $side [$end check_role] [$pin is_top_level_port] $slack \
                        [get_full_name $pin] [get_full_name $start] [$start is_top_level_port]] \t]
  }
}
puts $file end
close $file
file rename -force $out.part $out
