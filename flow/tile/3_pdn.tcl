source flow/common/kit.tcl

open_stage 2_floorplan slow

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, upright M5 straps and flat M6 straps, which are the supply pins.
# M5 straps are close, because the drop gathers in the via stacks from the rails
# and in the SRAMs' M4 bars, not along the straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRIDS
# The macros' supply bars are flat M4 across the whole macro; the core's M5 straps land on them.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# REPORTS
set reports [report_stage 3_pdn]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -error_file $reports/$net.connectivity.rpt \
    -voltage_file $reports/$net.voltage.csv -source_type STRAPS
}

save_stage 3_pdn
