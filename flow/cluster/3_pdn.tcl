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
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 5.76 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M7} -cut_pitch 0.078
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
