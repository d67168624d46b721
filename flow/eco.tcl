source [file dirname [info script]]/config.tcl

set out $::env(RTR_OUT)
set sdc_files $::env(RTR_SDC)
set level $::env(RTR_LEVEL)
set diode_cell sg13g2_antennanp

# rounds run in sessions of their own, each on the last round's routed database
set eco_round $::env(RTR_ROUND)
set eco_rounds $::env(RTR_ROUNDS)
set input [expr {$eco_round == 1 ? "7_route" : "7_eco_[expr {$eco_round - 1}]"}]
set tag [expr {$eco_round == $eco_rounds ? "eco" : "eco_$eco_round"}]
set output [expr {$eco_round == $eco_rounds ? "7_eco" : "7_eco_$eco_round"}]

if {$level eq "rtr_port"} {
  read_kit $repair_corners
} else {
  set port_views $::env(RTR_PORT)
  set port_liberty [dict create]
  foreach corner $repair_corners {
    dict set port_liberty $corner $port_views/rtr_port_$corner.lib
  }
  read_kit $repair_corners [list $port_views/rtr_port.lef] $port_liberty
}
read_db $out/$input.odb
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
set_wire_parasitics $route_capacitance_scale
set_routing_resources
if {$level eq "rtr_top"} {
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.3
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set test_ports [get_ports {scan_en test_mode}]

proc count_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators -corner slow
  set text [utl::redirectStringEnd]
  return [regexp -all -line {\(VIOLATED\)} $text]
}

proc figures {} {
  return [list [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow] [count_violators]]
}

# The SPEF reader takes a node name such as sram_clock_1_0:14 for a pin of the instance of that name, so
# a buffer named like its net loses that net's wire parasitics (STA-1652). The trees' buffers are renamed
# apart from their nets before extraction, and an unresolved node stops the stage.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
    incr renamed
  }
}
puts "$tag: $renamed buffers renamed apart from their nets"

# extracted parasitics over the placement's estimates, which the repairs use for the nets that they
# change; estimates from global routes would replace the extraction on every net
extract_corners $out/$tag

# The antenna diodes of the last route count as loads in the repairs' fanout (the library's and the
# constraints' limit of 8), though the sign-off counts them as capacitance only. With them on their nets,
# repair_design split every net of eight gates and a diode, and in the top's three rounds it put a buffer
# in series on the allocator's path each time. The diodes leave their nets for the repairs between the
# extraction and the reading of its parasitics, so that the nets keep their wires and the diodes' nodes
# (the reader names each such node, STA-1651, and any other instance stops the stage); they go back
# after the global route, and the antenna repair after the new route adds what the new wires need.
set diodes [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $diode_cell} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found diode_x diode_y
    set gate {}
    set gate_distance {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] getName] eq $diode_cell} {
        continue
      }
      lassign [$load getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $diode_x) + abs($load_y - $diode_y)}]
      if {$gate eq {} || $distance < $gate_distance} {
        set gate [list [[$load getInst] getName] [[$load getMTerm] getName]]
        set gate_distance $distance
      }
    }
    lappend diodes [list $iterm [$net getName] $gate]
    $iterm disconnect
  }
}
puts "$tag: [llength $diodes] antenna diodes off their nets for the repairs"
estimate_parasitics -placement
utl::redirectStringBegin
foreach corner $repair_corners {
  read_spef -corner $corner $out/${tag}_$corner.spef
}
set spef_messages [utl::redirectStringEnd]
set unresolved [regexp -all -line {STA-1652} $spef_messages]
if {$unresolved > 0} {
  utl::error FLW 97 "$unresolved SPEF nodes name no pin, first: [lindex [regexp -all -inline -line {^.*STA-1652.*$} $spef_messages] 0]"
}
set diode_names [dict create]
foreach diode $diodes {
  dict set diode_names [[[lindex $diode 0] getInst] getName] 1
}
set unconnected 0
foreach {line name} [regexp -all -inline -line {STA-1651\].* (\S+) not connected to net} $spef_messages] {
  if {![dict exists $diode_names $name]} {
    utl::error FLW 98 "a SPEF node names $name, which is not on its net: $line"
  }
  incr unconnected
}
puts "$tag: $unconnected SPEF nodes at antenna diodes off their nets"
lassign [figures] wns tns hold_wns hold_wns_slow violators
set before [list $wns $tns $hold_wns $hold_wns_slow $violators]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $out/${tag}_setup_paths_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow > $out/${tag}_drv_before.txt

puts [format "$tag extracted: WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns at fast, %.3f ns at slow, %d slew or capacitance violators" \
  $wns $tns $hold_wns $hold_wns_slow $violators]

# The global routes of the routed database stay as they are for every net that the repair leaves
# alone: the incremental global route routes only the nets whose cells were added, resized or moved,
# so that the new detailed route follows the same guides and the extracted timing holds.
if {$level eq "rtr_port"} {
  set corridor_cover [cover_corridor]
}
if {$level eq "rtr_top"} {
  source [file dirname [info script]]/top_eco.tcl
}
global_route -start_incremental

# repair on the extracted parasitics
set old_status [dict create]
foreach inst [$block getInsts] {
  dict set old_status [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# A repeater far from an SRAM drives its pins over the long wire up to them, and repair_design leaves
# those nets alone, so each SRAM input whose slew comes near the macro's limit gets a buffer of its
# own on the logic's side of the SRAM's keep-out.
set sram_slew_threshold 0.5
set sram_pin_buffer sg13g2_buf_4
set sram_buffers 0
if {$level eq "rtr_port"} {
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set outline [$inst getBBox]
    set sram_y_min [expr {[$outline yMin] / double($dbu)}]
    set sram_y_max [expr {[$outline yMax] / double($dbu)}]
    set loads [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $sram_slew_threshold} {
        dict lappend loads [$net getName] $iterm
      }
    }
    dict for {net_name iterms} $loads {
      set x 0.0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double($dbu) / [llength $iterms]}]
      }
      set y [expr {$pin_y / double($dbu)}]
      if {$y - $sram_y_min < $sram_y_max - $y} {
        set y [expr {$sram_y_min - $sram_keepout - 2.0}]
      } else {
        set y [expr {$sram_y_max + $sram_keepout + 2.0}]
      }
      insert_buffer -buffer_cell $sram_pin_buffer -net $net_name \
        -load_pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
        -location [list $x $y] -buffer_name sram_pin_$sram_buffers
      incr sram_buffers
    }
  }
}
puts "$tag: $sram_buffers buffers beside SRAM pins"

# The route after each round moves nets between layers and tracks, and in the partition weak gates on
# long wires (slews up to 1.95 ns) turned that into tenths of a nanosecond. Its repairs hold every slew
# to 1.0 ns (1.25 ns less the repair's margin), and its last round repairs hold to the route stage's
# margin, since the last route took 0.066 ns of hold from a 470 um net. The top's incremental global
# route stopped on congestion with two more hold buffers at the local port, so it keeps the stage's
# margins.
# The larger margin stays off the nets between the partition's pins and their port buffers, which the
# hold repair then leaves for the nets beyond the buffers: with it, one more hold buffer on the input
# cfg_timeout[9], whose pin stands inside the corridor among the configuration pins, made the route take
# Metal4 there (four shorts, FLW-0087).
set hold_margin $eco_hold_margin
set kept_port_nets [list]
if {$level eq "rtr_port"} {
  set_max_transition 1.25 [current_design]
  if {$eco_round == $eco_rounds} {
    set hold_margin $route_hold_margin
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept_port_nets $net
      }
    }
  }
}

# The resizer builds its buffer trees from the global routes, and in the top's second round (make
# signoff at 627fa04) it stopped on a net whose route reached one of its two pin locations:
#   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_38782_/Y' and net '_23602_' at
#   grid (1335600, 1378800): found route to 1 pins, expected 2
# A net so named is kept from the repair, which starts again from where it stopped; any other stop, a
# name that is not a net, or more than ten such nets stop the stage.
proc repair_keeping_unbuilt {tag args} {
  set block [ord::get_db_block]
  set kept [list]
  while 1 {
    utl::redirectStringBegin
    set failed [catch {{*}$args} message]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {!$failed} {
      break
    }
    if {![regexp {RSZ-0074\][^\n]* net '([^']+)'} $text -> net_name]} {
      utl::error FLW 104 "$tag: [lindex $args 0] stopped: $message"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength $kept] >= 10} {
      utl::error FLW 104 "$tag: [lindex $args 0] stopped on $net_name after [llength $kept] nets kept from it: $message"
    }
    $net setDoNotTouch 1
    lappend kept $net
    puts "$tag: RSZ-0074 on $net_name, which is kept from [lindex $args 0] as it starts again"
  }
  foreach net $kept {
    $net setDoNotTouch 0
  }
  return [llength $kept]
}

# The setup repair's moves, margin and passes: the stage's defaults, or those that the Makefile gives a
# level (RTR_ECO_SEQUENCE; RTR_ECO_SETUP_MARGIN and RTR_ECO_PASSES, each one value or one for each
# round); the values in use are printed with the round's figures.
proc round_setting {name default} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    return $default
  }
  set values $::env($name)
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  if {[llength $values] != $::eco_rounds} {
    utl::error FLW 105 "$name gives [llength $values] values for $::eco_rounds rounds"
  }
  return [lindex $values [expr {$::eco_round - 1}]]
}
set setup_sequence [round_setting RTR_ECO_SEQUENCE "sizeup,swap,buffer"]
set setup_margin [round_setting RTR_ECO_SETUP_MARGIN $eco_setup_margin]
set setup_passes [round_setting RTR_ECO_PASSES 4]
if {![string is double -strict $setup_margin] || $setup_margin < 0} {
  utl::error FLW 105 "setup margin '$setup_margin' is not a non-negative number"
}
if {![string is integer -strict $setup_passes] || $setup_passes < 1} {
  utl::error FLW 105 "setup passes '$setup_passes' is not a positive integer"
}
puts "$tag: setup repair with the moves $setup_sequence to a margin of $setup_margin ns in at most $setup_passes passes"

unset_case_analysis $test_ports
repair_keeping_unbuilt $tag repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
set_case_analysis 0 $test_ports
repair_keeping_unbuilt $tag repair_timing -setup -setup_margin $setup_margin -sequence $setup_sequence -repair_tns 100 -max_passes $setup_passes
unset_case_analysis $test_ports
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_keeping_unbuilt $tag repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 $test_ports
set port_hold_buffers 0
foreach net $kept_port_nets {
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {![dict exists $before_hold [[$iterm getInst] getName]]} {
      incr port_hold_buffers
    }
  }
}
puts "$tag: [llength $kept_port_nets] port nets kept from the hold repair, $port_hold_buffers new cells on them"
if {$port_hold_buffers > 0} {
  utl::error FLW 103 "the hold repair put $port_hold_buffers cells on port nets that it was to leave alone"
}

# only new and resized cells move: the rest are locked while the placement is legalized
set changed 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_status $name]} {
    incr added
    continue
  }
  lassign [dict get $old_status $name] master location status
  if {[[$inst getMaster] getName] ne $master} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_status $name]} {
    $inst setPlacementStatus [lindex [dict get $old_status $name] 2]
  }
}
check_placement
connect_supplies

# global route of the nets that the repair changed; the incremental route prints no overflow figure, and
# without -allow_congestion the tool's own error on congestion (GRT-0232) is what stops the stage there
global_route -end_incremental -congestion_report_file $out/${tag}_congestion.rpt
if {$level eq "rtr_port"} {
  odb::dbObstruction_destroy $corridor_cover
}

# The diodes go back after the global route, so that it routes again only the nets that the repair
# changed. Each goes on the net that now holds the gate nearest it: where the repair buffered a net, the
# gates beside a diode can move to the buffer's net, and a diode left on the old one took its wire
# 1.7 mm across the partition and shorted it to the supply straps. A diode with neither goes too.
set diodes_moved 0
set diodes_removed 0
foreach diode $diodes {
  lassign $diode iterm net_name gate
  set net NULL
  if {$gate ne {}} {
    lassign $gate inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm $pin_name] getNet]
    }
  }
  if {$net eq "NULL"} {
    set net [$block findNet $net_name]
  }
  if {$net eq "NULL"} {
    odb::dbInst_destroy [$iterm getInst]
    incr diodes_removed
    continue
  }
  if {[$net getName] ne $net_name} {
    incr diodes_moved
  }
  $iterm connect $net
}
puts "$tag: [expr {[llength $diodes] - $diodes_removed}] antenna diodes back, $diodes_moved of them on their gate's new net, $diodes_removed removed"

# The router neither reads back every wire of its own (DRT-1010 on wires that end in an extended point,
# about 5% of the nets) nor keeps the untouched wires as they are, so every wire is routed again, along
# the guides that the global route keeps.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "$tag: $cleared nets to route again"
puts "$tag: $added cells added, $changed resized"


set route_args [list -output_drc $out/${tag}_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas $diode_cell -iterations 1 -ratio_margin 20
  check_placement
  connect_supplies
  detailed_route {*}$route_args
  incr rounds
}
set antennas [check_antennas -report_file $out/${tag}_antennas.txt]
set violations 0
if {[file exists $out/${tag}_drc.rpt]} {
  set channel [open $out/${tag}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
check_supply_pins
write_db $out/$output.odb
set corridor 0
if {$level eq "rtr_port"} {
  set corridor [corridor_metal4]
}

set figures [open $out/${tag}_figures.txt w]
foreach key {setup_wns_ns setup_tns_ns hold_wns_fast_ns hold_wns_slow_ns drv_violators} value $before {
  puts $figures "before_$key $value"
}
puts $figures "antenna_diodes_set_aside [llength $diodes]"
puts $figures "antenna_diodes_moved $diodes_moved"
puts $figures "antenna_diodes_removed $diodes_removed"
puts $figures "sram_pin_buffers $sram_buffers"
puts $figures "cells_added $added"
puts $figures "cells_resized $changed"
puts $figures "global_route incremental, no overflow figure"
puts $figures "nets_routed_again $cleared"
puts $figures "drc_violations $violations"
puts $figures "antenna_nets $antennas"
puts $figures "antenna_rounds $rounds"
puts $figures "corridor_metal4_shapes $corridor"
close $figures
puts "$tag route: $violations violations, $antennas antenna nets after $rounds repair rounds"
if {$corridor > 0} {
  utl::error FLW 87 "$corridor routed shapes on $corridor_layer inside the corridor"
}
if {$violations > 0 || $antennas > 0} {
  utl::warn FLW 86 "the eco route leaves $violations violations and $antennas antenna nets"
}
