source flow/common/kit.tcl
source flow/common/cts.tcl

# START DATABASE
# An ECO level builds in its own folder from the routed database of its frozen level, whose
# name does not follow the folder's, so the grade and the tile views come from make.
set start $::env(FC_START)
set grade $::env(FC_GRADE)
set tile_views $::env(FC_TILE_VIEWS)
set reports [report_stage 9_credit]

proc read_constraints_of_start {} {
  set ::clock_tree_built 1
  read_sdc $::start/synth/netlist.sdc
  set_propagated_clock [all_clocks]
  derate_srams
}

read_kit_liberty {slow fast}
read_db $start/8_eco.odb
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
# Synthesis names a register after its RTL signal with a suffix for its kind of flop
# (u_inbound.valid_in$_SDFF_PP0_), and the database escapes the brackets of a bus bit.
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

# TREES OF BUFFERS AND INVERTERS
# The nets of a tree that carry its root's value (polarity 1) or its complement (0).
proc tree_nets {net {polarity 1}} {
  set found [list [list $net $polarity]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set next [expr {[string match INV* $master] ? !$polarity : $polarity}]
      lappend found {*}[tree_nets [pin_net $inst Y] $next]
    }
  }
  return $found
}
proc nearest_net {tree polarity x y} {
  set best ""
  set best_distance 1e9
  foreach item $tree {
    lassign $item net net_polarity
    if {$net_polarity != $polarity || ![clear_of_links $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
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
    error "eco: no net of polarity $polarity in the tree"
  }
  return $best
}

# ANCHORS
# Every existing signal that the new logic reads is the QN of a register, or a net of the
# reset or scan enable trees. Scan flops have only QN, so the new logic works on complements
# where that saves a gate.
set valid_in [register u_inbound.valid_in]
set valid_in_n [pin_net $valid_in QN]
set rx_credit [register u_inbound.rx_credit]
set response_bit [register {u_regfile.response_data[9]}]
set request_write_n [pin_net [register u_apb_slave.request_write] QN]
set wdata9_n [pin_net [register {u_apb_slave.request_wdata[9]}] QN]
set acknowledge_n [pin_net [register u_regfile.acknowledge] QN]
set request_sync_n [pin_net [register u_regfile.u_request_sync.stage2] QN]
set address_n {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address_n [pin_net [register "u_apb_slave.request_addr\[$bit\]"] QN]
}
lassign [location $response_bit] north_x north_y
set reset_tree [tree_nets [pin_net [register u_reset_ctrl.u_clk_reset_sync.stage2] QN] 0]
set scan_tree [tree_nets [[$block findBTerm scan_en] getNet] 1]

# LINK INPUT REGISTERS
# Their paths hold the thinnest margins of the 1.6 GHz grade, so they keep their cells and
# wires. The router reroutes every net that gains or loses a pin, and with it some of their
# neighbours: with the new logic beside valid_in at the south edge, it rerouted six link input
# nets and moved rx_flit[47] by 1 ps. The edit therefore takes no net with a pin in the band of
# the link input paths, and puts no cell there. No new register shares a clock branch or a scan
# link with a link input register.
set link_registers {}
foreach cell [get_fanout -from [get_ports {rx_flit* rx_head rx_valid tx_credit}] -flat -endpoints_only -only_cells] {
  lappend link_registers [get_full_name $cell]
}
set link_set [dict create]
foreach name $link_registers {
  dict set link_set [string map {\\ {}} $name] 1
}
proc link_register {inst} {
  return [dict exists $::link_set [string map {\\ {}} [$inst getName]]]
}
proc band_top {inst} {
  set top [lindex [location $inst] 1]
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set top [expr {max($top, [lindex [location $driver] 1])}]
    set net [[$driver findITerm A] getNet]
  }
  return $top
}
set link_top 0
foreach inst [$block getInsts] {
  if {[link_register $inst]} {
    set link_top [expr {max($link_top, [band_top $inst])}]
  }
}
# Nets may take new pins only where every pin of theirs lies 10 um or more above the band.
set band_limit [expr {$link_top + 10}]
proc clear_of_links {net} {
  foreach iterm [$net getITerms] {
    if {[lindex [location [$iterm getInst]] 1] < $::band_limit} {
      return 0
    }
  }
  foreach bterm [$net getBTerms] {
    return 0
  }
  return 1
}
puts "eco: [dict size $link_set] link input registers, their paths up to y = $link_top um"

# NETLIST EDIT
# The router tracks the nets that change from here on, and the fillers make room.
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
# BUFFER WRITE
# write_in = valid_in & credit_ok is built on the complements as write_in_n = valid_in_n |
# credit_ok_n, one gate from registers. It takes over every load of valid_in in the buffer's
# write, which are all loads but the scan link: it goes on the deepest net of valid_in's buffer
# tree that still reaches every such load, where the tree has left the link band.
proc tree_loads {net} {
  set functional 0
  set scan 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      incr scan
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lassign [tree_loads [pin_net $inst Y]] below_functional below_scan
      incr functional $below_functional
      incr scan $below_scan
    } else {
      incr functional
    }
  }
  return [list $functional $scan]
}
set write_tap $valid_in_n
set write_loads [lindex [tree_loads $write_tap] 0]
while {1} {
  set deeper ""
  foreach iterm [$write_tap getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
        [lindex [tree_loads [pin_net $inst Y]] 0] == $write_loads} {
      set deeper [pin_net $inst Y]
    }
  }
  if {$deeper eq ""} {
    break
  }
  set write_tap $deeper
}
if {$write_loads == 0 || [lindex [tree_loads $write_tap] 1] != 0 || ![clear_of_links $write_tap]} {
  error "eco: valid_in's tree has no net clear of the link band that reaches all $write_loads loads of the write"
}
set moved [lmap iterm [$write_tap getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set iterm
}]
set south [location [[$write_tap getFirstOutput] getInst]]
set north [list $north_x $north_y]
puts "eco: write gate on [$write_tap getName] at $south, before [llength $moved] loads that reach $write_loads"
set south_reset [nearest_net $reset_tree 1 {*}$south]
set north_reset [nearest_net $reset_tree 1 {*}$north]

# New registers, each with its D net, whose QN nets the logic below reads.
set new_registers {}
proc new_register {name anchor {d ""}} {
  if {$d eq ""} {
    set d [new_net "$name.d"]
  }
  set qn [new_net "$name.qn"]
  set inst [new_cell SDFHx1_ASAP7_75t_R "[string map {[ \\[ ] \\]} $name]\$_SDFF_PP0_" $anchor \
    [dict create D $d QN $qn]]
  lappend ::new_registers $inst
  return [list $d $qn]
}
lassign [new_register u_inbound.credit_ok $south] ok_d ok_n
lassign [new_register u_inbound.credit_overrun $south] overrun_d overrun_n
set count_d {}
set count_n {}
for {set bit 0} {$bit < 4} {incr bit} {
  lassign [new_register "u_inbound.credits_out\[$bit\]" $south] d qn
  lappend count_d $d
  lappend count_n $qn
}
lassign [new_register u_regfile.overrun $north] flag_d flag_n

# The credit count reads credit_returned, the RTL's copy of rx_credit, whose register is
# loaded from rx_credit's next value where that net is clear of the link band, since rx_credit
# itself sits among the link input registers.
set chain {}
set net [pin_net $rx_credit D]
while {1} {
  lappend chain [list $net 1]
  set driver [[$net getFirstOutput] getInst]
  if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    break
  }
  set net [pin_net $driver A]
}
set credit_next [nearest_net $chain 1 {*}$south]
lassign [new_register u_inbound.credit_returned $south $credit_next] - rx_credit_n
puts "eco: credit_returned loaded from [$credit_next getName]"

set write_n [new_net u_inbound.write_in_n]
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $write_n
}
new_cell OR2x2_ASAP7_75t_R credit_write_gate $south [dict create A $write_tap B $ok_n Y $write_n]

# CREDIT COUNT
# credits_next = credits_out + rx_credit - write_in. A change comes when exactly one of
# rx_credit and write_in is high, and it counts down when write_in is the one, so bit i
# toggles on a change when every lower bit equals write_in's complement.
set change [new_net u_inbound.credit_change]
new_cell XOR2x1_ASAP7_75t_R credit_change_gate $south [dict create A $rx_credit_n B $write_n Y $change]
set ripple {}
for {set bit 0} {$bit < 3} {incr bit} {
  set net [new_net "u_inbound.credit_ripple_$bit"]
  new_cell XOR2x1_ASAP7_75t_R "credit_ripple_$bit" $south \
    [dict create A [lindex $count_n $bit] B $write_n Y $net]
  lappend ripple $net
}
set toggle [list $change]
set net [new_net u_inbound.credit_toggle_1]
new_cell AND2x2_ASAP7_75t_R credit_toggle_1 $south [dict create A $change B [lindex $ripple 0] Y $net]
lappend toggle $net
set net [new_net u_inbound.credit_toggle_2]
new_cell AND3x1_ASAP7_75t_R credit_toggle_2 $south \
  [dict create A $change B [lindex $ripple 0] C [lindex $ripple 1] Y $net]
lappend toggle $net
set net [new_net u_inbound.credit_toggle_3]
new_cell AND4x1_ASAP7_75t_R credit_toggle_3 $south \
  [dict create A $change B [lindex $ripple 0] C [lindex $ripple 1] D [lindex $ripple 2] Y $net]
lappend toggle $net
set next {}
for {set bit 0} {$bit < 4} {incr bit} {
  set net [new_net "u_inbound.credits_next_$bit"]
  new_cell XNOR2x1_ASAP7_75t_R "credit_next_$bit" $south \
    [dict create A [lindex $count_n $bit] B [lindex $toggle $bit] Y $net]
  lappend next $net
  new_cell AND2x2_ASAP7_75t_R "credit_reset_$bit" $south \
    [dict create A $net B $south_reset Y [lindex $count_d $bit]]
}

# CREDIT FLAG AND OVERRUN PULSE
set any [new_net u_inbound.credits_any]
new_cell OR4x1_ASAP7_75t_R credit_any_gate $south \
  [dict create A [lindex $next 0] B [lindex $next 1] C [lindex $next 2] D [lindex $next 3] Y $any]
new_cell AND2x2_ASAP7_75t_R credit_ok_reset $south [dict create A $any B $south_reset Y $ok_d]
set valid [new_net u_inbound.valid_in_copy]
new_cell INVx1_ASAP7_75t_R credit_valid_inverter $south [dict create A $write_tap Y $valid]
new_cell AND3x1_ASAP7_75t_R credit_overrun_gate $south \
  [dict create A $valid B $ok_n C $south_reset Y $overrun_d]

# STATUS BIT 9
# A STATUS access is performed when the synchronized request is high and the acknowledge
# low, at word address 0x008, which no check refuses. The sticky bit keeps its value unless
# a write of 1 to bit 9 clears it, and the pulse sets it over that write.
lassign $address_n a0 a1 a2 a3 a4 a5 a6 a7 a8 a9
set low [new_net u_regfile.overrun_address_low]
new_cell AND4x1_ASAP7_75t_R overrun_address_low $north [dict create A $a0 B $a1 C $a2 D $a4 Y $low]
set high [new_net u_regfile.overrun_address_high]
new_cell AND4x1_ASAP7_75t_R overrun_address_high $north [dict create A $a5 B $a6 C $a7 D $a8 Y $high]
set request [new_net u_regfile.overrun_request]
new_cell NOR2x1_ASAP7_75t_R overrun_request $north [dict create A $a3 B $request_sync_n Y $request]
set open [new_net u_regfile.overrun_open]
new_cell AND3x1_ASAP7_75t_R overrun_open $north [dict create A $a9 B $acknowledge_n C $request Y $open]
set status [new_net u_regfile.overrun_status]
new_cell AND3x1_ASAP7_75t_R overrun_status $north [dict create A $low B $high C $open Y $status]
set write_one [new_net u_regfile.overrun_write_one]
new_cell NOR2x1_ASAP7_75t_R overrun_write_one $north [dict create A $request_write_n B $wdata9_n Y $write_one]
set clear [new_net u_regfile.overrun_clear]
new_cell AND2x2_ASAP7_75t_R overrun_clear $north [dict create A $status B $write_one Y $clear]
set keep_n [new_net u_regfile.overrun_keep_n]
new_cell OR2x2_ASAP7_75t_R overrun_keep $north [dict create A $flag_n B $clear Y $keep_n]
set set_flag [new_net u_regfile.overrun_set]
new_cell NAND2x1_ASAP7_75t_R overrun_set $north [dict create A $keep_n B $overrun_n Y $set_flag]
new_cell AND2x2_ASAP7_75t_R overrun_reset $north [dict create A $set_flag B $north_reset Y $flag_d]

# The read of STATUS returns the bit. response_data[9] read 0 from STATUS, so the bit is ORed
# into its next value when STATUS is read, out of reset, where the register loads.
set flag [new_net u_regfile.overrun_flag]
new_cell INVx1_ASAP7_75t_R overrun_flag $north [dict create A $flag_n Y $flag]
set read [new_net u_regfile.overrun_read]
new_cell AND4x1_ASAP7_75t_R overrun_read $north \
  [dict create A $status B $request_write_n C $north_reset D $flag Y $read]
set response_d [pin_net $response_bit D]
set response_next [new_net {u_regfile.response_next_9}]
[$response_bit findITerm D] disconnect
[$response_bit findITerm D] connect $response_next
new_cell OR2x2_ASAP7_75t_R overrun_response $north [dict create A $response_d B $read Y $response_next]

# CLOCK, SCAN ENABLE AND SCAN LINKS
# The new registers of each edge go into the scan chain just ahead of the nearest clk-domain
# scan flop whose clock branch reaches no link input register, one after another. The south
# registers get a leaf buffer of their own on that flop's branch, a copy of its leaf buffer:
# six more sinks on the leaf itself made it 20 ps later at SS, for its own registers too, and
# the overrun pulse, which crosses the spine from that leaf, missed setup by 9 ps. The north
# register joins the flop's leaf.
proc clock_reaches_link {net} {
  foreach sink [$net getITerms] {
    if {[$sink isOutputSignal]} {
      continue
    }
    set inst [$sink getInst]
    if {[link_register $inst]} {
      return 1
    }
    if {[string match clkbuf* [$inst getName]] && [clock_reaches_link [pin_net $inst Y]]} {
      return 1
    }
  }
  return 0
}
proc clock_parent {leaf} {
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    return ""
  }
  return [pin_net [$driver getInst] A]
}
proc chain_neighbour {x y own_leaf} {
  set best ""
  set best_distance 1e9
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $::start_cells [$inst getName]] ||
        [string match *sync* [$inst getName]]} {
      continue
    }
    lassign [location $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance >= $best_distance || [link_register $inst]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match *_clk [$clock getName]]} {
      continue
    }
    set branch [expr {$own_leaf ? [clock_parent $clock] : $clock}]
    if {$branch eq "" || [clock_reaches_link $branch] || ![clear_of_links $branch]} {
      continue
    }
    set link [[$inst findITerm SI] getNet]
    if {$link eq "NULL" || ![clear_of_links $link]} {
      continue
    }
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    error "eco: no clk-domain scan flop near $x $y"
  }
  return $best
}
proc join_chain {registers anchor own_leaf} {
  set neighbour [chain_neighbour {*}$anchor $own_leaf]
  set clock [pin_net $neighbour CLK]
  if {$own_leaf} {
    set leaf_buffer [[$clock getFirstOutput] getInst]
    set parent [pin_net $leaf_buffer A]
    set leaf [new_net clknet_credit_clk]
    $leaf setSigType CLOCK
    new_cell [[$leaf_buffer getMaster] getName] clkbuf_credit_clk $anchor [dict create A $parent Y $leaf]
    puts "eco: leaf buffer [[$leaf_buffer getMaster] getName] on [$parent getName], beside [$leaf_buffer getName]"
    set clock $leaf
  }
  set previous [pin_net $neighbour SI]
  lassign $anchor x y
  set enable [nearest_net $::scan_tree 1 $x $y]
  foreach inst $registers {
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }
  [$neighbour findITerm SI] disconnect
  [$neighbour findITerm SI] connect $previous
  puts "eco: [llength $registers] registers on [$clock getName], ahead of [$neighbour getName] in its chain"
}
set north_registers [lsearch -all -inline -glob [lmap inst $new_registers {$inst getName}] u_regfile.*]
set south_registers {}
foreach inst $new_registers {
  if {[$inst getName] ni $north_registers} {
    lappend south_registers $inst
  }
}
join_chain $south_registers $south 1
join_chain [lmap name $north_registers {$block findInst $name}] $north 0
puts "eco: [llength $added] cells added by the edit"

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
# nets: the overrun pulse crosses about 460 um of spine from the south edge to the north band.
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
# The link input paths are left out of this repair, since their cells may not change and
# the repair would otherwise spend its passes on them; the constraints are read again after.
start_dont_touch 1
set before_repair [llength [$block getInsts]]
estimate_parasitics -placement
read_constraints_of_start
set_false_path -from [get_ports {rx_flit* rx_head rx_valid tx_credit step_start}]
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 5
unset_path_exceptions -from [get_ports {rx_flit* rx_head rx_valid tx_credit step_start}]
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
# Every start cell keeps its place, orientation and master.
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
save_stage 9_credit
write_verilog -remove_cells $filler_masters $build/9_credit.v

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints_of_start
report_timing_summary $reports
report_timing_paths $reports
