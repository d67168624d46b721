source [file dirname [info script]]/config.tcl

set out $::env(RTR_OUT)
set sdc_files $::env(RTR_SDC)
set step $::env(RTR_STEP)
set diode_cell sg13g2_antennanp

read_kit $repair_corners
if {$step eq "global"} {
  read_db $out/5_cts.odb
} else {
  read_db $out/6_grt.odb
}
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
# the global routes' parasitics read about 30% below extraction on the routed partition, which left
# weak gates on long wires behind, so the repairs here see that much more capacitance
set_wire_parasitics $route_capacitance_scale
set_routing_resources
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc slack_figures {} {
  estimate_parasitics -global_routing
  return [list [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}

if {$step eq "global"} {

  # a diode beside the first gate of every input, because the top's wires to the pins reach that
  # gate and the abstract carries no antenna figures for them
  set diodes 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set diode [odb::dbInst_create $block [[ord::get_db] findMaster $diode_cell] input_diode_$diodes]
      [$diode findITerm A] connect [$bterm getNet]
      lassign [[$iterm getInst] getLocation] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diodes
      break
    }
  }
  # a diode beside each SRAM input that logic drives, in the nearest row to the pin: the rows end at
  # the SRAMs' keep-out, so the wire from the driver to the pin is at least that long, and the SRAM's
  # own wire behind the pin, which the antenna check does not read, comes on top of it. Inputs tied
  # by a tie cell are left out, since the tie's own diffusion joins the net at the same distance.
  # Each gate that an SRAM output drives gets a diode beside it too, since the SRAM's driver joins
  # the net only through the SRAM's own wire.
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set sram_diodes 0
  set sram_load_diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getIoType] eq "OUTPUT" && [$net getSigType] eq "SIGNAL"} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ni [list $sram_master $diode_cell]} {
            set diode [odb::dbInst_create $block [[ord::get_db] findMaster $diode_cell] sram_load_diode_$sram_load_diodes]
            [$diode findITerm A] connect $net
            lassign [[$load getInst] getLocation] x y
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            incr sram_load_diodes
          }
        }
        continue
      }
      if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"
          || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        utl::error FLW 107 "no shape for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      # the nearest edge of a row across the pin's x; a diode below that edge takes the row under it
      set edge_y {}
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $pin_x || [$box xMax] < $pin_x} {
          continue
        }
        foreach y [list [$box yMin] [$box yMax]] {
          if {$edge_y eq {} || abs($y - $pin_y) < abs($edge_y - $pin_y)} {
            set edge_y $y
          }
        }
      }
      if {$edge_y eq {}} {
        utl::error FLW 108 "no row under [$inst getName]/[[$iterm getMTerm] getName]"
      }
      if {$edge_y < $pin_y} {
        set edge_y [expr {$edge_y - $row_height}]
      }
      set diode [odb::dbInst_create $block [[ord::get_db] findMaster $diode_cell] sram_diode_$sram_diodes]
      [$diode findITerm A] connect $net
      $diode setLocation $pin_x $edge_y
      $diode setPlacementStatus PLACED
      incr sram_diodes
    }
  }
  detailed_placement
  check_placement
  connect_supplies
  puts "input diodes: $diodes"
  puts "SRAM diodes: $sram_diodes beside inputs, $sram_load_diodes beside gates that an output drives"

  set corridor_cover [cover_corridor]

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

  # repair with the global routes' parasitics, then route the whole design again for the final
  # figure, because an incremental route reports no overflow
  if {$overflow == 0} {
    set hold_margin $route_hold_margin
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
    set_case_analysis 0 $test_ports
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/grt_congestion_repair.rpt
    estimate_parasitics -global_routing
    repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 100
    unset_case_analysis $test_ports
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 $test_ports
    detailed_placement
    check_placement
    set overflow [route_globally $out/grt_congestion_repaired.rpt]

    # the fresh routes move the slack a little, so timing is repaired once more on them, and the
    # antennas last, because the resizer's parasitics do not follow the antenna jumpers
    estimate_parasitics -global_routing
    repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 100
    unset_case_analysis $test_ports
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 $test_ports
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/grt_congestion_final.rpt
    repair_antennas $diode_cell -iterations 5 -ratio_margin 20
    check_placement
    connect_supplies
    check_supply_pins
  }

  set antennas [check_antennas -report_file $out/grt_antennas.txt]
  lassign [slack_figures] wns tns hold_wns hold_wns_slow
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $out/grt_setup_paths.txt
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $out/grt_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow > $out/grt_drv.txt

  set latencies [register_latencies]
  set insertion [tcl::mathfunc::max {*}$latencies]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$latencies]}]

  set figures [open $out/grt_figures.txt w]
  puts $figures "insertion_delay_ns [format %.3f $insertion]"
  puts $figures "skew_ns [format %.3f $skew]"
  puts $figures "first_overflow $first_overflow"
  puts $figures "overflow $overflow"
  puts $figures "antenna_nets $antennas"
  puts $figures "input_diodes $diodes"
  puts $figures "setup_wns_ns [format %.3f $wns]"
  puts $figures "setup_tns_ns [format %.3f $tns]"
  puts $figures "hold_wns_fast_ns [format %.3f $hold_wns]"
  puts $figures "hold_wns_slow_ns [format %.3f $hold_wns_slow]"
  puts $figures "instances [llength [$block getInsts]]"
  close $figures
  puts [format "global route: overflow %d, antenna nets %d, WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns at fast, %.3f ns at slow, insertion %.3f ns, skew %.3f ns" \
    $overflow $antennas $wns $tns $hold_wns $hold_wns_slow $insertion $skew]

  odb::dbObstruction_destroy $corridor_cover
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
  set corridor [corridor_metal4]
  check_supply_pins

  set figures [open $out/route_figures.txt w]
  puts $figures "drc_violations $violations"
  puts $figures "antenna_nets $antennas"
  puts $figures "antenna_rounds $rounds"
  puts $figures "corridor_metal4_shapes $corridor"
  close $figures
  puts "detailed route: $violations violations, $antennas antenna nets after $rounds repair rounds, $corridor corridor shapes on $corridor_layer"

  if {$corridor > 0} {
    utl::error FLW 83 "$corridor routed shapes on $corridor_layer inside the corridor"
  }
  # what the router leaves is the sign-off's drc and antenna checks to judge; the flow goes on to GDS
  if {$violations > 0 || $antennas > 0} {
    utl::warn FLW 84 "detailed route leaves $violations violations and $antennas antenna nets"
  }
}
