source flow/common/kit.tcl
source flow/common/cts.tcl

# START DATABASE
# The reset ECO edits the spare stage's routed cluster of its grade. The tile views are the
# spare stage's, whose abstract equals release 1.2's, and the constraints the released level's.
set start $::env(FC_START)
set tile_views $::env(FC_TILE_VIEWS)
set constraints $::env(FC_SDC)
set reports [report_stage 11_reset]

proc read_constraints_of_start {} {
  set ::clock_tree_built 1
  read_sdc $::constraints
  set_propagated_clock [all_clocks]
  derate_srams
}

read_kit_liberty {slow fast}
read_db $start
read_constraints_of_start
set_kit_rc
set_dont_use $dont_use_cells
array set clock_layers {tile M5-M6 cluster M5-M7}
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
set block [ord::get_db_block]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints_of_start
report_timing_summary $reports _before

# START CELLS
# Every cell of the start database keeps its place and master; fillers are taken out for the
# new cells and put back where they still fit.
set start_cells [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_nets [$block getNets]
puts "eco: [dict size $start_cells] start cells, [llength $start_nets] nets"

# REGISTERS BY RTL NAME
# Synthesis names a register after its RTL signal with a suffix for its kind of flop, and the
# database escapes the brackets of a bus bit.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^([^$]+)\$_[A-Z0-9_]+_$} $name -> base]} {
    dict lappend registers $base $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name in the start database"
  }
  set found [dict get $::registers $name]
  if {[llength $found] != 1} {
    error "eco: register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}
proc location {inst} {
  return [lmap value [$inst getLocation] {expr {$value / 1000.0}}]
}
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# RESET TREE
# The nets of the synchronized reset's buffer and inverter tree, each with its polarity:
# 1 carries reset_n, 0 its complement (the synchronizer's QN).
proc tree_nets {net {polarity 1}} {
  set found [list [list $net $polarity]]
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set next [expr {[string match INV* $master] ? !$polarity : $polarity}]
      lappend found {*}[tree_nets [pin_net $inst Y] $next]
    }
  }
  return $found
}
set reset_tree [tree_nets [pin_net [register u_reset_ctrl.u_clk_reset_sync.stage2] QN] 0]
set reset_polarity [dict create]
foreach item $reset_tree {
  dict set reset_polarity [[lindex $item 0] getName] [lindex $item 1]
}
proc nearest_reset {x y {want 1}} {
  set best ""
  set best_distance 1e9
  foreach item $::reset_tree {
    lassign $item net polarity
    set driver [$net getFirstOutput]
    if {$polarity != $want || $driver eq "NULL"} {
      continue
    }
    lassign [location [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: the reset tree has no net of polarity $want"
  }
  return $best
}
puts "eco: [llength $reset_tree] nets in the reset tree"

# NETLIST EDIT
remove_fillers
global_route -start_incremental
set added {}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  return $net
}
proc new_cell {master name anchor pins} {
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name exists"
  }
  lassign $anchor x y
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  return $inst
}

# TILES READY
# tiles_ready is release_count == 10 (binary 1010), built from the count's QN outputs.
set count_n {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend count_n [pin_net [register "u_reset_ctrl.release_count\[$bit\]"] QN]
}
set count_anchor [location [register {u_reset_ctrl.release_count[0]}]]
set odd_clear [new_net u_reset_ctrl.ready_odd_clear]
new_cell NOR2x1_ASAP7_75t_R ready_odd_clear $count_anchor \
  [dict create A [lindex $count_n 1] B [lindex $count_n 3] Y $odd_clear]
set tiles_ready [new_net u_reset_ctrl.tiles_ready_copy]
new_cell AND3x1_ASAP7_75t_R ready_gate $count_anchor \
  [dict create A $odd_clear B [lindex $count_n 0] C [lindex $count_n 2] Y $tiles_ready]

# REQUESTS SETTLED
# A new register beside the register file, low in reset and loaded with release_count != 0,
# so it is high from the second cycle after the release. Its QN is requests_settled's
# complement, one gate from the write decode, whose paths from the count would miss setup.
# The count's own QN nets take their new loads beside the count, since they also time the
# inbound credit return.
set answer_anchor [location [register u_regfile.acknowledge]]
set settled_d [new_net u_reset_ctrl.requests_settled.d]
set settled_n [new_net u_reset_ctrl.requests_settled_n]
set settled_register [new_cell SDFHx1_ASAP7_75t_R {u_reset_ctrl.requests_settled$_SDFF_PP0_} $answer_anchor \
  [dict create D $settled_d QN $settled_n]]
set count_zero [new_net u_reset_ctrl.release_count_zero]
new_cell AND4x1_ASAP7_75t_R settled_count $count_anchor \
  [dict create A [lindex $count_n 0] B [lindex $count_n 1] C [lindex $count_n 2] D [lindex $count_n 3] Y $count_zero]
set count_any [new_net u_reset_ctrl.release_count_any]
new_cell INVx1_ASAP7_75t_R settled_count_any $answer_anchor [dict create A $count_zero Y $count_any]
set answer_reset [nearest_reset {*}$answer_anchor]
new_cell AND2x2_ASAP7_75t_R settled_reset $answer_anchor [dict create A $answer_reset B $count_any Y $settled_d]
set settled [new_net u_reset_ctrl.requests_settled]
new_cell INVx2_ASAP7_75t_R settled_inverter $answer_anchor [dict create A $settled_n Y $settled]

# The register joins the clock leaf and the scan chain of the nearest clk-domain scan flop of
# the start database, just ahead of it.
set scan_tree [tree_nets [[$block findBTerm scan_en] getNet] 1]
proc nearest_tree_net {tree x y} {
  set best ""
  set best_distance 1e9
  foreach item $tree {
    lassign $item net polarity
    set driver [$net getFirstOutput]
    if {$polarity != 1 || $driver eq "NULL"} {
      continue
    }
    lassign [location [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
set neighbour ""
set best_distance 1e9
lassign $answer_anchor x y
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $start_cells [$inst getName]] ||
      [string match *sync* [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set link [[$inst findITerm SI] getNet]
  if {$clock eq "NULL" || $link eq "NULL" || ![string match *_clk [$clock getName]]} {
    continue
  }
  lassign [location $inst] ix iy
  set distance [expr {abs($ix - $x) + abs($iy - $y)}]
  if {$distance < $best_distance} {
    set neighbour $inst
    set best_distance $distance
  }
}
if {$neighbour eq ""} {
  error "eco: no clk-domain scan flop near the register file"
}
set enable [nearest_tree_net $scan_tree $x $y]
if {$enable eq ""} {
  error "eco: no scan_en net near the register file"
}
[$settled_register findITerm CLK] connect [pin_net $neighbour CLK]
[$settled_register findITerm SE] connect $enable
[$settled_register findITerm SI] connect [pin_net $neighbour SI]
[$neighbour findITerm SI] disconnect
[$neighbour findITerm SI] connect $settled_n
puts "eco: requests_settled on [[pin_net $neighbour CLK] getName], ahead of [$neighbour getName] in its chain"

# TILE OUTPUT REGISTERS
# Each register's D is the AND of its tile input with reset_n. A gate beside the register
# ANDs that reset_n pin with tiles_ready, so the tile input's own path keeps its cells. One
# gate a register keeps the reset_n path's added delay to a lightly loaded gate, since that
# path carries the thinnest setup margins at the tile ports.
proc reset_pin_of {flop} {
  set net [pin_net $flop D]
  while {1} {
    if {[llength [input_loads $net]] != 1} {
      error "eco: [$flop getName]/D shares its net [$net getName]"
    }
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set net [pin_net $driver A]
  }
  set master [[$driver getMaster] getName]
  if {![string match AND* $master]} {
    error "eco: [$flop getName]/D is driven by $master, not an AND"
  }
  set found {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [[$iterm getNet] getName]
    if {[dict exists $::reset_polarity $name] && [dict get $::reset_polarity $name] == 1} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "eco: [$driver getName] ($master) has [llength $found] reset_n inputs"
  }
  return [lindex $found 0]
}
set moved_pins 0
for {set port 0} {$port < 4} {incr port} {
  set index 0
  foreach signal {read_rvalid busy overflow {triplets[0]} {triplets[1]}} {
    set flop [register "g_port\[$port\].u_port.$signal"]
    set iterm [reset_pin_of $flop]
    set reset [$iterm getNet]
    set gated [new_net "port_incoming_reset_n_${port}_$index"]
    $iterm disconnect
    $iterm connect $gated
    new_cell AND2x2_ASAP7_75t_L "port_reset_gate_${port}_$index" [location $flop] \
      [dict create A $reset B $tiles_ready Y $gated]
    incr moved_pins
    incr index
  }
}

# APB ACCESSES BEFORE THE REQUESTS SETTLE
# Such an access is refused. Every clk-side reader of request_write but the scan link takes
# request_write & requests_settled, so no write is performed, and the answer registers
# below load the error answer.
set write_register [register u_apb_slave.request_write]
set write_n [pin_net $write_register QN]
set write_loads {}
foreach iterm [input_loads $write_n] {
  if {[[$iterm getMTerm] getName] ne "SI"} {
    lappend write_loads $iterm
  }
}
set settled_write_n [new_net u_regfile.settled_write_n]
foreach iterm $write_loads {
  $iterm disconnect
  $iterm connect $settled_write_n
}
new_cell OR2x2_ASAP7_75t_R settled_write $answer_anchor [dict create A $write_n B $settled_n Y $settled_write_n]
puts "eco: [llength $write_loads] readers of request_write moved behind the settled gate"

# APB ANSWER
# While reset_n is low with the acknowledge high, each answer register loads its own value
# (hold). Its clock gate opens in reset, so the hold goes into D, and before the requests
# settle the error answer does: a data bit loads (D & settled) | (hold & Q), and the error
# bit (D | ~settled) & (~hold | Q), both from QN.
set acknowledge_n [pin_net [register u_regfile.acknowledge] QN]
set hold [new_net u_regfile.answer_hold]
new_cell NOR2x1_ASAP7_75t_R answer_hold $answer_anchor [dict create A $answer_reset B $acknowledge_n Y $hold]
set hold_n [new_net u_regfile.answer_hold_n]
new_cell OR2x2_ASAP7_75t_R answer_hold_n $answer_anchor [dict create A $answer_reset B $acknowledge_n Y $hold_n]
proc rewire_d {flop net} {
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $net
}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [register "u_regfile.response_data\[$bit\]"]
  set anchor [location $flop]
  set d_old [pin_net $flop D]
  set kept [new_net "u_regfile.answer_kept_$bit"]
  new_cell NOR2x1_ASAP7_75t_R "answer_kept_$bit" $anchor [dict create A $hold_n B [pin_net $flop QN] Y $kept]
  set d_new [new_net "u_regfile.answer_next_$bit"]
  rewire_d $flop $d_new
  new_cell AO21x1_ASAP7_75t_R "answer_next_$bit" $anchor [dict create A1 $d_old A2 $settled B $kept Y $d_new]
}
set flop [register u_regfile.response_error]
set anchor [location $flop]
set d_old [pin_net $flop D]
set kept_n [new_net u_regfile.error_kept_n]
new_cell NAND2x1_ASAP7_75t_R error_kept $anchor [dict create A $hold B [pin_net $flop QN] Y $kept_n]
set d_new [new_net u_regfile.error_next]
rewire_d $flop $d_new
new_cell OA21x2_ASAP7_75t_R error_next $anchor [dict create A1 $d_old A2 $settled_n B $kept_n Y $d_new]
puts "eco: [llength $added] cells added by the edit, $moved_pins reset inputs gated"

# PLACEMENT
# The start cells are locked while the new cells are legalized into free sites beside them.
proc lock_start_cells {lock} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      $inst setPlacementStatus [expr {$lock ? "LOCKED" : [dict get $::start_status $name]}]
    }
  }
}
lock_start_cells 1
detailed_placement -max_displacement {40 20}

# REPAIR OF THE NEW NETS
# Every start net and cell is untouchable here, so repair buffers and sizes only the new
# nets: tiles_ready runs from the reset controller to the four tile ports.
proc start_dont_touch {value} {
  foreach net $::start_nets {
    $net setDoNotTouch $value
  }
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
}
start_dont_touch 1
set before_repair [llength [$block getInsts]]
estimate_parasitics -placement
read_constraints_of_start
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 5
detailed_placement -max_displacement {40 20}
puts "eco: [expr {[llength [$block getInsts]] - $before_repair}] cells added by repair"
start_dont_touch 0
lock_start_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    continue
  }
  if {$inst ni $added} {
    lappend added $inst
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# DETAILED ROUTE OF THE CHANGED NETS
detailed_route -output_drc $reports/drc.rpt -verbose 1
set markers 0
if {[file exists $reports/drc.rpt]} {
  set file [open $reports/drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "eco: $markers router violations"

# FILL AND SUPPLIES
filler_placement $filler_masters
check_placement -verbose -report_file_name $reports/check_placement.rpt
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# FROZEN CELLS
set changed 0
dict for {name record} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco: start cell $name removed"
    incr changed
    continue
  }
  if {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $record} {
    puts "eco: start cell $name moved or resized"
    incr changed
  }
}
if {$changed} {
  error "eco: $changed start cells changed"
}
puts "eco: every start cell in place, [llength $added] cells added"

# FINAL DATABASE AND NETLIST
save_stage 11_reset
write_verilog -remove_cells $filler_masters $build/11_reset.v

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints_of_start
report_timing_summary $reports
report_timing_paths $reports
