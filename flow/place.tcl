source [file dirname [info script]]/config.tcl

set out $::env(RTR_OUT)
set sdc_files $::env(RTR_SDC)
set level $::env(RTR_LEVEL)

# the top's placement holds the allocator's registers in a block, and where each lands follows the
# placer's thread count; it met timing on 4 threads (8 gave -7.2 ns), so the top is pinned to 4
if {$level eq "rtr_top"} {
  set_thread_count 4
}

if {$level eq "rtr_port"} {
  read_kit
} else {
  set port_dir $::env(RTR_PORT)
  set port_liberty [dict create]
  foreach corner $corners {
    dict set port_liberty $corner $port_dir/rtr_port_$corner.lib
  }
  read_kit $corners [list $port_dir/rtr_port.lef] $port_liberty
}
read_db $out/3_pdn.odb
read_constraints $sdc_files
set_wire_parasitics
set_routing_resources
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# free the scan outputs that the RTL ties low until the chains are stitched
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match scan_out* [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    continue
  }
  $bterm disconnect
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}

# tie cells next to their loads; the partition buffers its ports here, the top once its chains are
# stitched (top_place.tcl)
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
if {$level eq "rtr_port"} {
  buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

  # The outputs into the top's logic (the constraints' top_outputs) drive up to 0.37 pF of the top's
  # wire each, where a buf_2 takes over 1 ns more than at no load; the repairs leave a port buffer's
  # size alone while the port meets its budget, so these take the strongest size.
  if {![info exists ::top_outputs]} {
    utl::error FLW 112 "the constraints define no top_outputs"
  }
  set strong 0
  foreach port [get_ports $::top_outputs] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1 || [[[[lindex $drivers 0] getInst] getMaster] getName] ne "sg13g2_buf_2"} {
      utl::error FLW 113 "[get_full_name $port] has no port buffer of its own"
    }
    replace_cell [[[lindex $drivers 0] getInst] getName] sg13g2_buf_16
    incr strong
  }
  puts "place: $strong port buffers of outputs into the top sized to sg13g2_buf_16"
}

# the top is placed once its chains are stitched (below)
if {$level eq "rtr_port"} {
  global_placement -density $place_density -routability_driven -pad_left 1 -pad_right 1
}

# scan chains stitched by location, then every endpoint must be constrained; a netlist with split
# ports names each bit with escaped brackets
if {[$block findBTerm {scan_in\[0\]}] ne "NULL"} {
  set bit_format {%s\[%s\]}
} else {
  set bit_format {%s[%s]}
}
if {$level eq "rtr_port"} {
  set_dft_config -max_chains $scan_chains($level) -clock_mixing clock_mix -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern [format $bit_format scan_in "{}"] -scan_out_name_pattern [format $bit_format scan_out "{}"]
  utl::redirectFileBegin $out/scan_chains.txt
  report_dft_plan -verbose
  utl::redirectFileEnd
  execute_dft_plan

  # the stitcher hangs each scan output on its last register's functional net, after the ports were
  # buffered, so the top's wire to the pin would load that net; each scan output gets its own buffer
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set name [string map {\[ _ \] _ \\ {}} [$bterm getName]]
    set port_net [odb::dbNet_create $block ${name}_port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${name}_buffer]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
  }

  # scan inputs that no register read when the ports were buffered reach their first flip-flop
  # straight from the pin, so they get their buffer here
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set name [string map {\[ _ \] _ \\ {}} [$bterm getName]]
    set load_net [odb::dbNet_create $block ${name}_load]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${name}_buffer]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $load_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $load_net
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
    puts "scan: [$bterm getName] buffered"
  }
} else {
  source [file dirname [info script]]/top_place.tcl
}

# repair and legalize; scan_en and test_mode are released from their functional case analysis for
# repair_design, which leaves constant nets unbuffered, and held low again afterwards
estimate_parasitics -placement
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
detailed_placement
check_placement
estimate_parasitics -placement
# repair with margin: the tree and the routed wires take back a few hundred ps, and repair to zero
# slack left most paths between 0 and 0.3 ns
if {$level eq "rtr_port"} {
  repair_timing -setup -setup_margin $setup_repair_margin -sequence "unbuffer,sizeup,swap,buffer" -max_passes 4 -repair_tns 50
} else {
  repair_timing -setup -setup_margin $setup_repair_margin -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 100

  # setup repair leaves strings of single-load buffers that only add delay; they are removed and the
  # band is sized again without new buffers
  set strung {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {![string match rebuffer* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      lappend strung [$inst getName]
    }
  }
  if {[llength $strung] > 0} {
    remove_buffers {*}$strung
  }
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_repair_margin -sequence "unbuffer,sizeup,swap" -repair_tns 100
}
detailed_placement
check_placement
optimize_mirroring
check_placement
connect_supplies
check_constraints
check_supply_pins

# placed timing at the slow corner
estimate_parasitics -placement
set period [get_property [get_clocks clk] period]
set wns [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
set hold_wns [sta::worst_slack -min -corner fast]
set wns_limit [expr {-$placed_wns_fraction * $period}]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $out/place_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $out/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow > $out/place_drv.txt

set cell_area 0.0
set macro_area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

set figures [open $out/place_figures.txt w]
puts $figures "period_ns $period"
puts $figures "setup_wns_ns [format %.3f $wns]"
puts $figures "setup_tns_ns [format %.3f $tns]"
puts $figures "setup_wns_limit_ns [format %.3f $wns_limit]"
puts $figures "hold_wns_fast_ns [format %.3f $hold_wns]"
puts $figures "cell_area_um2 [format %.0f $cell_area]"
puts $figures "macro_area_um2 [format %.0f $macro_area]"
puts $figures "core_area_um2 [format %.0f $core_area]"
puts $figures "utilization [format %.4f $utilization]"
puts $figures "instances [llength [$block getInsts]]"
close $figures
puts [format "placed: WNS %.3f ns (limit %.3f), TNS %.2f ns, hold WNS %.3f ns at fast, utilization %.1f%%" \
  $wns $wns_limit $tns $hold_wns [expr {100 * $utilization}]]
if {$wns < $wns_limit} {
  puts "placed timing misses the limit of [format %.3f $wns_limit] ns"
}

write_db $out/4_place.odb
write_verilog $out/4_place.v
