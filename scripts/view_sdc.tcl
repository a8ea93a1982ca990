set level   $::env(VIEW_LEVEL)
set top     $::env(VIEW_TOP)
set source  $::env(VIEW_CONSTRAINTS)
set mode    $::env(VIEW_MODE)
set corner  $::env(VIEW_CORNER)
set signoff $::env(VIEW_SIGNOFF)
set out     $::env(VIEW_OUT)

# LIBERTY
# The session reads the Liberty files of sign-off's own session at this corner alone. Its copies
# of the kit's flop libraries drop the condition on the clock gates' open-gate fall arc. With the
# kit's own files the timer carries no clock through the gates in shift mode, and every clock
# there takes another reference pin than sign-off's.
set session [open $signoff/timing/$mode/$corner/sta.tcl]
if {![regexp -line {^set ::so::libs \[list (.*)\]$} [read $session] -> libraries]} {
  error "no Liberty list in $signoff/timing/$mode/$corner/sta.tcl"
}
close $session
# The kit's SIMPLE libraries put timing groups on output ports, which the timer skips.
suppress_message STA 1212
foreach library [regexp -all -inline {"[^"]+"} $libraries] {
  read_liberty [string trim $library \"]
}

# LAYOUT VIEWS
# The constraints leave the memories and the tiles out of the mean clock arrival by
# their layout class, so the session reads the LEF too. Without it the memories'
# clock pins count as registers, and the tile takes another reference pin.
set platform $::env(FC_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$memory.lef
}
# Tile abstract of the grade
if {$::env(VIEW_TILE_LEF) ne ""} {
  read_lef $::env(VIEW_TILE_LEF)
}

# NETLIST AND PARASITICS
read_verilog $signoff/layout/final.v
link_design $top
read_spef $signoff/parasitics/$corner.spef

# CONSTRAINTS
set ::clock_tree_built 1
source $source
file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 6 $out
set file [open $out]
set lines [split [read $file] \n]
close $file

# COMMANDS
# Every constraint command that the source calls must be in the written file. The readback
# check then holds the values, by the slack at every endpoint.
set commands {}
foreach line $lines {
  dict set commands [lindex [split [string trim $line]] 0] 1
}
set faults 0
set file [open $source]
foreach line [split [read $file] \n] {
  set command [lindex [split [string trim $line]] 0]
  if {[regexp {^(create|set)_\w+$} $command] && ![dict exists $commands $command]} {
    puts "FAIL: $level $mode $corner: $command of the source is not in the written file"
    incr faults
  }
}
close $file

# REFERENCE PINS
# Each clock's port delays must count from one register, the one that sign-off recorded.
set written {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} \
         $line -> direction clock pin]} {
    dict set written $clock $pin 1
  }
}
set recorded {}
foreach line [split [exec grep "^reference\t" $signoff/timing/$mode/$corner/sta.tsv] \n] {
  lassign [split $line \t] kind clock pin
  dict set recorded $clock $pin 1
}
foreach clock [lsort -unique [concat [dict keys $written] [dict keys $recorded]]] {
  set ours [expr {[dict exists $written $clock] ? [dict keys [dict get $written $clock]] : {}}]
  set theirs [expr {[dict exists $recorded $clock] ? [dict keys [dict get $recorded $clock]] : {}}]
  if {[llength $ours] == 1 && $ours eq $theirs} {
    puts "reference $level $mode $corner $clock [lindex $ours 0]"
  } else {
    puts "FAIL: reference $level $mode $corner $clock: written {$ours}, sign-off {$theirs}"
    incr faults
  }
}
if {$faults || ![dict size $written]} {
  file rename -force $out $out.bad
  error "$faults faults in the written constraints, kept as $out.bad"
}
