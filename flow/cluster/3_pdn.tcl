source flow/common/kit.tcl

open_stage 2_floorplan slow

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps as in the tile, for the spine and the bands. M7 straps run up
# the die and M8 straps across it, the supply pins, which the chip's M9 straps feed
# where they cross. Cut pitches above M6 keep the via arrays to the deck's spacing.
#
# Sign-off loads each tile at the middle of its M6 supply pins, so a tile's whole
# current enters on its centre line. The M7 pitch is set so that one VSS and VDD pair
# straddles the centre line of both tile columns, which keeps the M6 run from the load
# to a via short. M8 straps are as dense as the M8 spacing rules let 1.5 um straps be,
# because the drop builds up along M8 between the chip's feeds and the tile centres.
set centres {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fc_tile"} {
    set box [$inst getBBox]
    lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
lassign [lsort -real -unique $centres] west_centre east_centre
set m7_width 0.544
set m7_spacing 0.448
set m7_count [expr {round(($east_centre - $west_centre) / 5.5)}]
set m7_pitch [expr {round(($east_centre - $west_centre) / $m7_count * 1000) / 1000.0}]
set m7_offset [expr {fmod($west_centre - ($m7_width + $m7_spacing) / 2, $m7_pitch)}]
puts "M7 straps: pitch $m7_pitch um, offset $m7_offset um, pairs centred on x = $west_centre and $east_centre um"

define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078

# TILE GRIDS
# Each tile's M6 supply pins meet the core's M7 straps.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells fc_tile -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# The rails touch the die edge, where pdngen makes them pins too; only the M8 straps stay pins.
foreach name {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set straps {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M8"} {
          lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
      set pin [odb::dbBPin_create $bterm]
      foreach strap $straps {
        odb::dbBox_create $pin {*}$strap
      }
      $pin setPlacementStatus FIRM
    }
  }
}

# REPORTS
set reports [report_stage 3_pdn]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -error_file $reports/$net.connectivity.rpt \
    -voltage_file $reports/$net.voltage.csv -source_type STRAPS
}

save_stage 3_pdn
