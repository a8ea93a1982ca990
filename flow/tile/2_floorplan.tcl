source flow/common/kit.tcl
source flow/common/scan.tcl

# DESIGN
read_kit_lefs
read_kit_liberty slow
read_verilog $build/synth/netlist.v
link_design fc_tile
read_sdc $build/synth/netlist.sdc
derate_srams
set_kit_rc
set_dont_use $dont_use_cells

# DIE
# 182 um by 242 um, rounded to whole rows and sites inside a margin of four rows.
# The first synthesis gave 16,200 um2 of cells, against the plan's 9,200, so the
# outline grows from the plan's 150 by 210 um to start near 63% with the macros
# counted. The extra width goes to the logic region between the accumulators and
# the tables.
set site_width 0.054
set row_height 0.27
set margin 1.08
set rows  [expr {int(round((242.0 - 2 * $margin) / $row_height))}]
set sites [expr {int(round((182.0 - 2 * $margin) / $site_width))}]
initialize_floorplan -rows $rows -sites $sites -core_space $margin -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
align_tracks

set core [ord::get_core_area]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_height [expr {$core_y1 - $core_y0}]
set middle [expr {($core_y0 + $core_y1) / 2.0}]

# MACROS BY ROLE
# Masters give the role, except for the 256x128 macros, which hold either
# coordinates or function tables and are told apart by their instance path.
proc macros_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match -nocase $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set accumulators [macros_of fakeregfile_128x64]
set lists        [macros_of fakeram_256x64]
set tables       [macros_of fakeram_256x128 *tab*]
set coordinates  [lmap name [macros_of fakeram_256x128] {
  if {$name in $tables} continue
  set name
}]
foreach {role count} {accumulators 8 lists 4 tables 2 coordinates 2} {
  if {[llength [set $role]] != $count} {
    error "floorplan: found [llength [set $role]] $role macros, expected $count: [set $role]"
  }
}

# MACRO COLUMNS
# From the pin edge eastward: port band, two accumulator columns with a logic channel
# between them, scatter, lanes and pair unit, then tables and lists back to back,
# the fetch channel, and the coordinate macros flush with the east core edge.
# Every band beside a macro is at least 14 um of rows after the 2 um halo, so each
# row piece gets a tap.
set grid_x 0.432                        ;# sites and M5 tracks
set grid_y 2.16                         ;# rows and M4 tracks
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

set port_band      17.0
set bank_channel   18.6
set fetch_channel  20.0
set sram_width     16.72
set regfile_width  8.36
set regfile_height 33.6
set list_height    42.0
set wide_height    84.0

set bank_x0  [snap [expr {$core_x0 + $port_band}] $grid_x]
set bank_x1  [snap [expr {$bank_x0 + $regfile_width + $bank_channel}] $grid_x]
set coord_x  [expr {$core_x1 - $sram_width}]
set list_x   [snap [expr {$coord_x - $fetch_channel - $sram_width}] $grid_x]
set table_x  [expr {$list_x - $sram_width}]

set bank_y   [snap [expr {$middle - 2 * $regfile_height}] $grid_y]
set column_y [snap [expr {$middle - 2 * $list_height}] $grid_y]

# Accumulators: bank pairs side by side, both columns MY, pins east toward the scatter.
set index 0
foreach name $accumulators {
  set x [expr {$index % 2 ? $bank_x1 : $bank_x0}]
  set y [expr {$bank_y + ($index / 2) * $regfile_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY
  incr index
}

# Stacked SRAMs that abut break M4 spacing between their edge shapes, so each
# stands two rows above the one below.
set stack_gap 0.54

# Tables R0, pins west toward the pair unit.
foreach name $tables index {0 1} {
  place_macro -macro_name $name -location [list $table_x [expr {$column_y + $index * ($wide_height + $stack_gap)}]] -orientation R0
}

# Lists MY, pins east across the fetch channel.
foreach name $lists index {0 1 2 3} {
  place_macro -macro_name $name -location [list $list_x [expr {$column_y + $index * ($list_height + $stack_gap)}]] -orientation MY
}

# Coordinates R0 at the outer edge, pins west across the fetch channel.
foreach name $coordinates index {0 1} {
  place_macro -macro_name $name -location [list $coord_x [expr {$column_y + $index * ($wide_height + $stack_gap)}]] -orientation R0
}

foreach name [concat $accumulators $tables $lists $coordinates] {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# PINS
# All pins on the west edge, on M4 and M6 in turn, grouped by port in the order of
# the data flow from south to north, with clk at the middle of the edge. The static
# configuration goes to the north end, so both halves of the edge hold about as
# many pins.
# Pins spread over most of the edge, so that the spine's wiring to each tile row
# is not crowded into one band (the denser pitch of 0.192 um overflowed M3 there).
set pin_pitch 0.384                     ;# eight M4 tracks, six M6 tracks
proc ports_like {pattern} {
  set names [lmap port [get_ports $pattern] {get_name $port}]
  lsort -dictionary $names
}
set south {}
foreach pattern {scan_en scan_in* wr_valid wr_kind* wr_addr* wr_mask* wr_data*} {
  lappend south {*}[ports_like $pattern]
}
set north {}
foreach pattern {rst_n ctl_start ctl_busy ctl_overflow ctl_triplets* \
                 fo_valid fo_slot* fo_rvalid fo_rdata* scan_out* \
                 cfg_box_x* cfg_box_y* cfg_box_z* cfg_cutoff2*} {
  lappend north {*}[ports_like $pattern]
}
set placed [expr {[llength $south] + [llength $north] + 1}]
if {$placed != [llength [get_ports *]]} {
  error "floorplan: $placed of [llength [get_ports *]] ports have a place on the pin edge"
}

set die_x0 [lindex [ord::get_die_area] 0]
set layers {M4 M6}
place_pin -pin_name clk -layer M4 -location [list $die_x0 $middle] -force_to_die_boundary
set step 0
foreach port [lreverse $south] {
  incr step
  place_pin -pin_name $port -layer [lindex $layers [expr {$step % 2}]] \
    -location [list $die_x0 [expr {$middle - $step * $pin_pitch}]] -force_to_die_boundary
}
set step 0
foreach port $north {
  incr step
  place_pin -pin_name $port -layer [lindex $layers [expr {$step % 2}]] \
    -location [list $die_x0 [expr {$middle + $step * $pin_pitch}]] -force_to_die_boundary
}

# SCAN FLOPS
swap_scan_flops {}

# REPORTS
set reports [report_stage 2_floorplan]
set out [open $reports/macros.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [format "%-20s %-40s %-4s %9.3f %9.3f" [[$inst getMaster] getName] [$inst getName] \
      [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}
close $out
report_design_area

save_stage 2_floorplan
