source [file dirname [info script]]/config.tcl

set out $::env(RTR_OUT)
set sdc_files $::env(RTR_SDC)
set step $::env(RTR_STEP)
set port_views $::env(RTR_PORT)
set diode_cell sg13g2_antennanp

set port_liberty [dict create]
foreach corner $repair_corners {
  dict set port_liberty $corner $port_views/rtr_port_$corner.lib
}
read_kit $repair_corners [list $port_views/rtr_port.lef] $port_liberty
if {$step eq "global"} {
  read_db $out/5_cts.odb
} else {
  read_db $out/6_grt.odb
}
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
set_wire_parasitics $route_capacitance_scale
set_routing_resources

# Every wire of the partitions' switch ports enters the band's middle. At the usual adjustments the
# router cleared the last overflows there only by detours that cost up to 5 ns, so the top keeps more
# of Metal2 and Metal3.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set port_master [[ord::get_db] findMaster rtr_port]

proc slack_figures {} {
  estimate_parasitics -global_routing
  return [list [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}

# shapes of signal nets above the top routing layer
proc shapes_above {layer_name} {
  set limit [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
  set found 0
  set shapes [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
          incr found
        }
      }
    }
  }
  return $found
}

if {$step eq "global"} {

  # every net across a partition's edge gets a diode at the top: beside each gate that a partition
  # output drives, and beside each partition input that has rows within reach; inputs without rows
  # nearby (the channels) rely on the diode that the partition puts at each of its inputs
  set reach [expr {round(20.0 * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  proc row_near {x y} {
    foreach row $::rows {
      lassign $row x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 - $::reach && $y <= $y1 + $::reach} {
        return [list $x [expr {max($y0, min($y, $y1 - 1))}]]
      }
    }
    return {}
  }
  proc add_diode {net x y} {
    set diode [odb::dbInst_create $::block [[ord::get_db] findMaster $::diode_cell] top_diode_$::diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr ::diodes
  }
  set diodes 0
  set gate_diodes 0
  set pin_diodes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driven_by_port 0
    set port_inputs {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq $port_master} {
        if {[$iterm isOutputSignal]} {
          set driven_by_port 1
        } else {
          lappend port_inputs $iterm
        }
      }
    }
    if {$driven_by_port} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $port_master} {
          lassign [[$iterm getInst] getLocation] x y
          add_diode $net $x $y
          incr gate_diodes
        }
      }
    }
    foreach iterm $port_inputs {
      lassign [$iterm getAvgXY] found x y
      set spot [row_near $x $y]
      if {$spot ne ""} {
        add_diode $net {*}$spot
        incr pin_diodes
      }
    }
  }
  detailed_placement
  check_placement
  connect_supplies
  puts "top diodes: $gate_diodes beside gates that the partitions drive, $pin_diodes beside partition inputs"

  # global route, judged by its overflow before anything else runs on it
  proc route_globally {report} {
    utl::teeStringBegin
    global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $report -verbose
    set messages [utl::teeStringEnd]
    if {![regexp -line {^\s*Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> overflow]} {
      utl::error FLW 81 "no overflow figure from global_route"
    }
    return $overflow
  }
  set overflow [route_globally $out/grt_congestion.rpt]
  set first_overflow $overflow
  lassign [slack_figures] wns tns hold_wns hold_wns_slow
  puts [format "routed globally: overflow %d, WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns at fast" \
    $overflow $wns $tns $hold_wns]

  # repair on the global routes' parasitics, antennas last because the resizer's parasitics do not
  # follow the antenna jumpers, then route again for the final overflow figure. The incremental routes
  # allow congestion: without that the setup repair's own reroutes stopped on GRT-0232 at the
  # allocator's block, whose first route had cleared its overflow in its extra iterations. The final
  # route below counts any overflow that is left, and the stage stops on it.
  if {$overflow == 0} {
    set hold_margin $route_hold_margin
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
    set_case_analysis 0 $test_ports
    global_route -start_incremental -allow_congestion
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $out/grt_congestion_repair.rpt
    estimate_parasitics -global_routing
    repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 100 -max_passes 4
    unset_case_analysis $test_ports
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 $test_ports
    global_route -start_incremental -allow_congestion
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $out/grt_congestion_final.rpt
    repair_antennas $diode_cell -iterations 5 -ratio_margin 20
    check_placement
    connect_supplies
    check_supply_pins
    set overflow [route_globally $out/grt_congestion_repaired.rpt]
  }

  set antennas [check_antennas -report_file $out/grt_antennas.txt]
  lassign [slack_figures] wns tns hold_wns hold_wns_slow
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $out/grt_setup_paths.txt
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $out/grt_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow > $out/grt_drv.txt

  set figures [open $out/grt_figures.txt w]
  puts $figures "first_overflow $first_overflow"
  puts $figures "overflow $overflow"
  puts $figures "antenna_nets $antennas"
  puts $figures "gate_diodes $gate_diodes"
  puts $figures "pin_diodes $pin_diodes"
  puts $figures "setup_wns_ns [format %.3f $wns]"
  puts $figures "setup_tns_ns [format %.3f $tns]"
  puts $figures "hold_wns_fast_ns [format %.3f $hold_wns]"
  puts $figures "hold_wns_slow_ns [format %.3f $hold_wns_slow]"
  puts $figures "instances [llength [$block getInsts]]"
  close $figures
  puts [format "global route: overflow %d, antenna nets %d, WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns at fast, %.3f ns at slow" \
    $overflow $antennas $wns $tns $hold_wns $hold_wns_slow]

  write_db $out/6_grt.odb
  write_guides $out/6_grt.guide
  if {$overflow > 0} {
    utl::error FLW 82 "global route leaves $overflow overflows; see $out/grt_congestion.rpt"
  }

} else {

  # detailed route, then antenna repair until the checker is clean, each round routed again
  set route_args [list -output_drc $out/route_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas $diode_cell -iterations 1 -ratio_margin 20
    check_placement
    connect_supplies
    detailed_route {*}$route_args
    incr rounds
  }
  set antennas [check_antennas -report_file $out/route_antennas.txt]

  set violations 0
  if {[file exists $out/route_drc.rpt]} {
    set channel [open $out/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  write_db $out/7_route.odb
  set above [shapes_above $signal_layer_max]
  check_supply_pins

  set figures [open $out/route_figures.txt w]
  puts $figures "drc_violations $violations"
  puts $figures "antenna_nets $antennas"
  puts $figures "antenna_rounds $rounds"
  puts $figures "shapes_above_${signal_layer_max} $above"
  close $figures
  puts "detailed route: $violations violations, $antennas antenna nets after $rounds repair rounds, $above signal shapes above $signal_layer_max"

  # what the router leaves is the sign-off's drc and antenna checks to judge; the flow goes on to GDS
  if {$above > 0} {
    utl::error FLW 85 "detailed route leaves $above shapes above $signal_layer_max"
  }
  if {$violations > 0 || $antennas > 0} {
    utl::warn FLW 84 "detailed route leaves $violations violations and $antennas antenna nets"
  }
}
