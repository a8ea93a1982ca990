source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/common/cts.tcl

# DESIGN
read_kit_lefs
read_kit_liberty slow
read_verilog $build/synth/netlist.v
link_design fc_cluster
read_sdc $build/synth/netlist.sdc
derate_srams
set_kit_rc
set_dont_use $dont_use_cells

# DIE
# Two tile columns around a 30 um spine, 4 um channels, a 14 um south band,
# 6 um between tile rows and an 8 um north band. Rows run to the east and west die
# edges; two rows of space at the south and north edges keep the ends of the
# upright supply straps inside the die.
set tile_master [[ord::get_db] findMaster fc_tile]
set tile_width  [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set spine_width   30.0
set channel        4.0
set south_band    14.0
set row_gap        6.0
set north_band     8.0
set site_width  0.054
set row_height  0.27
set width  [expr {2 * ($tile_width + $channel) + $spine_width}]
set height [expr {$south_band + 2 * $tile_height + $row_gap + $north_band - 1.08}]
initialize_floorplan -rows [expr {int(round($height / $row_height))}] \
  -sites [expr {int(round($width / $site_width))}] -core_space {0.54 0.54 0 0} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
align_tracks

lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set centre [expr {($die_x0 + $die_x1) / 2.0}]

# TILES
# West tiles are mirrored, so every tile's pin edge faces the spine. Tile origins
# sit on a 0.192 um grid, where the M4 and M6 tracks of tile and cluster agree.
set track_grid 0.192
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}
set south_y [snap [expr {$die_y0 + $south_band}] $track_grid]
set north_y [snap [expr {$south_y + $tile_height + $row_gap}] $track_grid]
set west_x  $die_x0
set east_x  [expr {$die_x1 - $tile_width}]

set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    lappend tiles [$inst getName]
  }
}
foreach {suffix x y orient} [list sw $west_x $south_y MY se $east_x $south_y R0 \
                                  nw $west_x $north_y MY ne $east_x $north_y R0] {
  set found [lsearch -all -inline -glob $tiles *u_tile_$suffix]
  if {[llength $found] != 1} {
    error "floorplan: expected one tile u_tile_$suffix, found [llength $found]"
  }
  place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst [lindex $found 0]] setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows beside a tile end at its edge, so the channels hold no rows at all.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $channel -halo_width_y 0.54 -row_min_width 14

# PINS
# Flit links on the south edge, inbound west of the centreline and outbound east,
# each walked outward from clk in the order of the data flow. APB, handshake,
# resets and scan on the north edge. Vertical layers M5 and M7 in turn.
set pin_pitch 0.576                     ;# twelve M5 tracks, nine M7 tracks
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
  }
  return $names
}
proc place_row {ports x0 direction y pitch} {
  set layers {M5 M7}
  set step 0
  foreach port $ports {
    incr step
    place_pin -pin_name $port -layer [lindex $layers [expr {$step % 2}]] \
      -location [list [expr {$x0 + $direction * $step * $pitch}] $y] -force_to_die_boundary
  }
}
place_pin -pin_name clk -layer M5 -location [list $centre $die_y0] -force_to_die_boundary
place_row [ports_like {rx_valid rx_head rx_credit rx_flit*}] $centre -1 $die_y0 $pin_pitch
place_row [ports_like {tx_valid tx_head tx_credit tx_flit*}] $centre 1 $die_y0 $pin_pitch

set north_west [ports_like {step_start step_done rst_n scan_en scan_in*}]
set north_east [ports_like {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* \
                            apb_prdata* apb_pready apb_pslverr scan_out*}]
place_row $north_west $centre -1 $die_y1 $pin_pitch
place_row $north_east $centre 1 $die_y1 $pin_pitch
set placed [expr {[llength [ports_like {rx_* tx_*}]] + [llength $north_west] + [llength $north_east] + 1}]
if {$placed != [llength [get_ports *]]} {
  error "floorplan: $placed of [llength [get_ports *]] ports have a place on an edge"
}

# SCAN FLOPS
# A synchronizer's first stage keeps its plain flop.
swap_scan_flops {*sync*stage1* *stage1_reg*}

# PORT REGISTER REGIONS
# The spine's registers for a tile's ports are held in a strip beside that tile's pin
# edge, one region for each band of the pin column, so that every crossing is a short
# wire and the tile's port budgets hold in all four placed contexts. A cell joins the
# band of the tile pin that its nets reach, directly or through one other cell, over
# nets of at most eight pins, which leaves out the clock, resets and enables. The root
# clock gate is left to the clock tree stage.
set strip_width 6.0
set band_height 16.0
set block [ord::get_db_block]
proc microns {value} {
  ord::microns_to_dbu $value
}
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc row_edge {y} {
  expr {$::row_origin + round(double($y - $::row_origin) / $::row_height) * $::row_height}
}
proc site_edge {x} {
  expr {$::site_origin + round(double($x - $::site_origin) / $::site_width) * $::site_width}
}
proc net_cells {net skip} {
  set cells {}
  if {[llength [$net getITerms]] > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $skip && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}
set region_cells 0
foreach tile_name $tiles {
  set tile [$block findInst $tile_name]
  set box [$tile getBBox]
  if {[$tile getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] + [microns $channel]}]
    set x1 [expr {$x0 + [microns $strip_width]}]
  } else {
    set x1 [expr {[$box xMin] - [microns $channel]}]
    set x0 [expr {$x1 - [microns $strip_width]}]
  }

  # Cells on a tile pin's net (a port register, or the inverter or enable mux in front
  # of one), then the port registers one net further in.
  set band_of [dict create]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set y [lindex [iterm_location $iterm] 1]
    set band [expr {int(($y - [$box yMin]) / [microns $band_height])}]
    foreach inst [net_cells $net $tile] {
      if {![dict exists $band_of [$inst getName]]} {
        dict set band_of [$inst getName] $band
      }
    }
  }
  foreach name [dict keys $band_of] {
    set band [dict get $band_of $name]
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach inst [net_cells $net $tile] {
        if {[string match {g_port*u_port.*} [$inst getName]] && ![dict exists $band_of [$inst getName]]} {
          dict set band_of [$inst getName] $band
        }
      }
    }
  }
  if {![dict size $band_of]} {
    error "floorplan: no spine cells meet the pins of $tile_name"
  }

  # One region and group for each band, over the band's rows. Regions must not
  # overlap, since a cell in the shared rows would sit inside a fence of another group.
  set members [dict create]
  dict for {name band} $band_of {
    dict lappend members $band $name
  }
  dict for {band names} $members {
    set y0 [row_edge [expr {[$box yMin] + $band * [microns $band_height]}]]
    set y1 [row_edge [expr {min([$box yMax], [$box yMin] + ($band + 1) * [microns $band_height])}]]
    set region_name ports_[string range $tile_name [string last _ $tile_name]+1 end]_$band
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [site_edge $x0] $y0 [site_edge $x1] $y1
    set group [odb::dbGroup_create $region $region_name]
    foreach name $names {
      $group addInst [$block findInst $name]
      incr region_cells
    }
  }
}
puts "floorplan: $region_cells spine port cells in regions beside the tile pins"

# LINK REGISTER REGIONS
# The flit links' registers stay in the south band under their pins, so that the
# router's 290 ps reaches them over a short wire. Timing alone pulled the outbound
# registers 270 um north, toward the tiles that feed them. A cell joins when it sits
# on a link port's net, or is a register on a net of such a cell.
set link_cells 0
set link_boxes [dict create]
foreach {side ports} [list inbound [get_ports rx_*] outbound [get_ports tx_*]] {
  set names [dict create]
  set xs {}
  foreach port $ports {
    set bterm [$block findBTerm [get_name $port]]
    set pin_box [$bterm getBBox]
    lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach inst [net_cells [$bterm getNet] NULL] {
      dict set names [$inst getName] 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach next [net_cells $net $inst] {
          if {[[$next getMaster] isSequential]} {
            dict set names [$next getName] 1
          }
        }
      }
    }
  }
  if {![dict size $names]} {
    error "floorplan: no $side link cells found"
  }
  dict set link_boxes $side [list [expr {[tcl::mathfunc::min {*}$xs] - [microns 4.0]}] \
    [expr {[tcl::mathfunc::max {*}$xs] + [microns 4.0]}] [dict keys $names]]
}

# The inbound pins lie west of the outbound ones. The two regions meet halfway between
# the pin rows, so that neither fence covers the other's cells.
lassign [dict get $link_boxes inbound] inbound_x0 inbound_x1
lassign [dict get $link_boxes outbound] outbound_x0 outbound_x1
if {$inbound_x1 > $outbound_x0} {
  set middle [site_edge [expr {($inbound_x1 + $outbound_x0 - [microns 8.0]) / 2}]]
  dict set link_boxes inbound [lreplace [dict get $link_boxes inbound] 1 1 $middle]
  dict set link_boxes outbound [lreplace [dict get $link_boxes outbound] 0 0 $middle]
}
dict for {side entry} $link_boxes {
  lassign $entry x0 x1 names
  set region [odb::dbRegion_create $block links_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [site_edge $x0] [microns $die_y0] [site_edge $x1] [row_edge [expr {[microns $south_y] - [microns 1.08]}]]
  set group [odb::dbGroup_create $region links_$side]
  foreach name $names {
    $group addInst [$block findInst $name]
    incr link_cells
  }
}
puts "floorplan: $link_cells link cells in regions under the south pins"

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
