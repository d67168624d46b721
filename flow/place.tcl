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

# tie cells next to their loads; the partition buffers its ports, while the top's link pins lead
# straight to the partitions across a margin without rows
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
if {$level eq "rtr_port"} {
  buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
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

  # The top is stitched before it is placed, so that its placement can be timing driven: the stitcher
  # must add and remove no port once a timing graph exists, or the repair that follows reads freed
  # pins. Its registers therefore take stand-in places along the band in name order, which keeps the
  # registers of one unit together in a chain, and its core chains end on scan bits 16 to 19 and the
  # APB chain on bit 20 under the stitcher's own port names.

  # chain lengths from the registers of each clock, found through the clock nets
  proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          foreach input {CLK A} {
            set candidate [[$iterm getInst] findITerm $input]
            if {$candidate ne "NULL" && $next eq ""} {
              set next $candidate
            }
          }
        }
      }
      if {$next eq ""} {
        utl::error FLW 52 "no clock port reaches [$inst getName]"
      }
      set net [$next getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
  }

  array set flops {clk 0 pclk 0}
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr flops([clock_root $inst])
      lappend registers [$inst getName]
    }
  }
  set length [expr {int(ceil($flops(clk) / double($scan_chains($level) - 1)))}]
  if {$flops(pclk) > $length} {
    utl::error FLW 50 "the APB chain of $flops(pclk) flops would exceed $length"
  }

  set core [$block getCoreArea]
  set index 0
  foreach name [lsort -dictionary $registers] {
    set inst [$block findInst $name]
    $inst setLocation [expr {[$core xMin] + int($index * [$core dx] / double([llength $registers]))}] \
      [expr {([$core yMin] + [$core yMax]) / 2}]
    $inst setPlacementStatus PLACED
    incr index
  }

  for {set chain 0} {$chain < $scan_chains($level)} {incr chain} {
    [$block findBTerm [format $bit_format scan_in [expr {16 + $chain}]]] rename stitch_in_$chain
    [$block findBTerm [format $bit_format scan_out [expr {16 + $chain}]]] rename stitch_out_$chain
  }
  set_dft_config -max_length $length -clock_mixing no_mix -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "stitch_in_{}" -scan_out_name_pattern "stitch_out_{}"
  utl::redirectFileBegin $out/scan_chains.txt
  report_dft_plan -verbose
  utl::redirectFileEnd
  execute_dft_plan

  # the netlist writer joins an input port to its loads only through a net of the port's own name
  proc take_port {port net} {
    foreach bterm [$net getBTerms] {
      if {[string match stitch_* [$bterm getName]]} {
        $bterm rename $port
        if {[$bterm getIoType] eq "INPUT" && [$net getName] ne $port} {
          $net rename $port
        }
        return
      }
    }
    utl::error FLW 53 "no stitched port on [$net getName] for $port"
  }

  set next_core 16
  foreach chain [[$block getDft] getScanChains] {
    set insts [[lindex [[lindex [$chain getScanPartitions] 0] getScanLists] 0] getScanInsts]
    set first [[lindex $insts 0] getInst]
    set last [[lindex $insts end] getInst]
    set head_ports {}
    foreach bterm [[[$last findITerm SCD] getNet] getBTerms] {
      lappend head_ports [$bterm getName]
    }
    set order [lmap scan_inst $insts {$scan_inst getInst}]
    if {[lsearch -glob $head_ports stitch_in_*] >= 0} {
      lassign [list $last $first] first last
      set order [lreverse $order]
    }

    # No chain may end on a synchronizer's first stage, so the chain's last other register moves to its
    # end, and the chain's output and its record move with it.
    if {[string match *sync_stage1* [$last getName]]} {
      set index [llength $order]
      while {[incr index -1] >= 0 && [string match *sync_stage1* [[lindex $order $index] getName]]} {}
      if {$index < 0} {
        utl::error FLW 55 "a scan chain holds only synchronizer first stages"
      }
      set moved [lindex $order $index]
      set into_moved [[$moved findITerm SCD] getNet]
      set successor [lindex $order [expr {$index + 1}]]
      [$successor findITerm SCD] disconnect
      [$successor findITerm SCD] connect $into_moved
      [$moved findITerm SCD] disconnect
      [$moved findITerm SCD] connect [[$last findITerm Q] getNet]
      foreach bterm [[[$last findITerm Q] getNet] getBTerms] {
        if {[string match stitch_out_* [$bterm getName]]} {
          $bterm disconnect
          $bterm connect [[$moved findITerm Q] getNet]
        }
      }
      set lines [split [read [set channel [open $out/scan_chains.txt]]] "\n"]
      close $channel
      set names [lmap line $lines {string map {\\ {}} [lindex [split [string trim $line] " "] 0]}]
      set from [lsearch -exact $names [string map {\\ {}} [$moved getName]]]
      set lines [lreplace $lines $from $from]
      set names [lreplace $names $from $from]
      set at [lsearch -exact $names [string map {\\ {}} [$last getName]]]
      if {$from < 0 || $at < 0} {
        utl::error FLW 56 "the chain record does not name [$moved getName] and [$last getName]"
      }
      if {[string trim [lindex $lines [expr {$at + 1}]]] eq "" || [string match "Scan chain*" [lindex $lines [expr {$at + 1}]]]} {
        incr at
      }
      set lines [linsert $lines $at "  [$moved getName]"]
      set channel [open $out/scan_chains.txt w]
      puts -nonewline $channel [join $lines "\n"]
      close $channel
      puts "scan: [$moved getName] moved to the end of its chain, after [$last getName]"
      set last $moved
    }
    if {[[lindex $insts 0] getScanClock] eq "pclk"} {
      set bit 20
    } else {
      set bit $next_core
      incr next_core
    }
    take_port [format $bit_format scan_in $bit] [[$first findITerm SCD] getNet]
    take_port [format $bit_format scan_out $bit] [[$last findITerm Q] getNet]
  }
  if {$next_core != 20} {
    utl::error FLW 51 "the top has [expr {$next_core - 16}] core chains"
  }
  foreach bterm [$block getBTerms] {
    if {[string match stitch_* [$bterm getName]]} {
      utl::error FLW 54 "[$bterm getName] is left over from stitching"
    }
  }
  read_constraints $sdc_files
  foreach name $registers {
    [$block findInst $name] setPlacementStatus NONE
  }

  # Synthesis buffers are removed, since repair buffers the placed nets again.
  remove_buffers

  # The allocator's registers, and the local port's presented descriptors and counts and the ejection
  # room that it reads, are held in a block at the middle of the band, between the partitions' switch
  # pins, while the band is placed, and are released afterwards. Left free, the allocator spread over
  # 1.6 mm of the band and its one-cycle decision crossed it several times.
  set allocator_span 200.0
  set dbu [$block getDefUnits]
  set upper [[$block findInst u_port1] getBBox]
  set lower [[$block findInst u_port2] getBBox]
  lassign [corridor_span_of_master [[$block findInst u_port1] getMaster]] corridor_x0 corridor_x1
  set allocator_x [expr {[$upper xMin] + round(($corridor_x0 + $corridor_x1) / 2.0 * $dbu)}]
  set allocator_x0 [expr {$allocator_x - round($allocator_span * $dbu / 2)}]
  set held {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    # the allocator's output registers take the names of the nets that they drive
    foreach pattern {u_alloc.* gnt_valid* chg_* grant_* inject_hold_q* u_inject.grant* u_eject.charge_valid*} {
      if {[string match $pattern [$inst getName]]} {
        lappend held $inst
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match inject_req_* $name] && ![string match flits* $name] && ![string match eject_room* $name] &&
        ![string match u_inject.desc_count_q* $name]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] &&
          [lsearch -exact $held [$iterm getInst]] < 0} {
        lappend held [$iterm getInst]
      }
    }
  }
  set band_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$lower yMax] && [$box yMax] <= [$upper yMin] && [$box xMin] <= $allocator_x0 &&
        [$box xMax] >= $allocator_x0 + round($allocator_span * $dbu)} {
      lappend band_rows $row
    }
  }
  set per_row [expr {int(ceil([llength $held] / double([llength $band_rows])))}]
  set step [expr {round($allocator_span * $dbu / $per_row)}]
  set index 0
  foreach inst $held {
    set row [lindex $band_rows [expr {$index % [llength $band_rows]}]]
    set site [[$row getSite] getWidth]
    set x [expr {$allocator_x0 + ($index / [llength $band_rows]) * $step}]
    set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts "placement: [llength $held] allocator registers held in $allocator_span um at the band's middle"

  # the band is placed timing driven and without cell padding, because the routability-driven
  # inflation already spreads it and padding made the band too full for the allocator to stay together
  global_placement -density $place_density -routability_driven -timing_driven
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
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
