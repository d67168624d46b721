source [file dirname [info script]]/config.tcl

set out $::env(RTR_OUT)
set sdc_files $::env(RTR_SDC)
set level $::env(RTR_LEVEL)
set diode_cell sg13g2_antennanp
set diode_rounds 3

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
read_db $out/7_eco.odb
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_resources
if {$level eq "rtr_top"} {
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.3
}

# Slew and capacitance on the wires of the last route. The eco's last repair works on the wires of the
# route before it, and its own route and the antenna repair move wires again, so a pin can end over its
# limit. Each pin over its limit with the slow corner's wire capacitance raised by drv_margin (for the
# sign-off's own extraction) gets its net's driver one drive strength up, and the resized cells are
# placed and routed again, in up to drv_rounds rounds.
set drv_margin 0.10
set drv_rounds 2

# driver pins of the nets that break a slew or capacitance limit, from the report's lines
proc drv_drivers {prefix} {
  set block [ord::get_db_block]
  extract_corners $prefix
  set channel [open ${prefix}_slow.spef]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*C_UNIT ([0-9.]+) PF} $text -> unit]} {
    utl::error FLW 109 "no capacitance unit in ${prefix}_slow.spef"
  }
  set channel [open ${prefix}_slow_margin.spef w]
  puts -nonewline $channel [regsub -line {^\*C_UNIT [0-9.]+ PF} $text \
    "*C_UNIT [format %.4f [expr {$unit * (1.0 + $::drv_margin)}]] PF"]
  close $channel
  foreach corner $::repair_corners {
    set file [expr {$corner eq "slow" ? "${prefix}_slow_margin.spef" : "${prefix}_$corner.spef"}]
    read_spef -corner $corner $file
  }
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators -corner slow
  set report [utl::redirectStringEnd]
  set channel [open $prefix.rpt w]
  puts -nonewline $channel $report
  close $channel
  set drivers [dict create]
  set lines 0
  foreach line [split $report "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    incr lines
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      utl::error FLW 110 "unread line in $prefix.rpt: $line"
    }
    # the database keeps a name's brackets escaped, and the report prints them plain
    set names [list $pin_name [string map {"\\" ""} $pin_name] \
      [string map {"[" "\\[" "]" "\\]"} [string map {"\\" ""} $pin_name]]]
    set iterm "NULL"
    set bterm "NULL"
    foreach name $names {
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL"} {
        break
      }
    }
    if {$iterm eq "NULL"} {
      foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
          break
        }
      }
      if {$bterm eq "NULL"} {
        utl::error FLW 110 "$prefix.rpt names $pin_name, which is not in the database"
      }
      set net [$bterm getNet]
    } else {
      set net [$iterm getNet]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      utl::warn FLW 111 "$pin_name is over its limit on [$net getName], which no cell drives"
      dict set drivers [$net getName] {}
    } else {
      dict set drivers [[$driver getInst] getName] $pin_name
    }
  }
  return [list $lines $drivers]
}

# the next drive strength of a cell with the same pins, or nothing
proc stronger_master {master} {
  if {![regexp {^(.+)_([0-9]+)$} [$master getName] -> base strength]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  foreach next {2 4 8 16} {
    if {$next <= $strength} {
      continue
    }
    set candidate [[ord::get_db] findMaster ${base}_$next]
    if {$candidate ne "NULL" && [$candidate getName] ni $::dont_use_cells && [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] eq $pins} {
      return $candidate
    }
  }
  return {}
}

# a buffer named like a net would lose that net's wire parasitics to the SPEF reader (STA-1652)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
  }
}
lassign [drv_drivers $out/antenna_drv_0] drv_pins_before drivers
set drv_pins $drv_pins_before
set drv_round 0
set resized 0
set unmended 0
while {[dict size $drivers] > 0 && $drv_round < $drv_rounds} {
  incr drv_round
  global_route -start_incremental
  set old_status [dict create]
  foreach inst [$block getInsts] {
    dict set old_status [$inst getName] [$inst getPlacementStatus]
  }
  set changed [list]
  dict for {name pin_name} $drivers {
    set inst [$block findInst $name]
    set master [expr {$inst eq "NULL" ? {} : [stronger_master [$inst getMaster]]}]
    if {$master eq {}} {
      utl::warn FLW 111 "no stronger cell for $name, which drives $pin_name"
      incr unmended
      continue
    }
    puts "drv: $name [[$inst getMaster] getName] -> [$master getName] for $pin_name"
    replace_cell $name [$master getName]
    lappend changed $name
    incr resized
  }
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $old_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $old_status [$inst getName]]
    }
  }
  check_placement
  connect_supplies
  if {$level eq "rtr_port"} {
    set corridor_cover [cover_corridor]
  }
  global_route -end_incremental -congestion_report_file $out/antenna_drv_congestion.rpt
  if {$level eq "rtr_port"} {
    odb::dbObstruction_destroy $corridor_cover
  }
  # the router stops on wires of its own that it can't read back (DRT-1010, seen on a trial of this
  # stage on the partition's detailed route), so every wire is routed again along the global route's
  # guides, as in the eco rounds
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $out/antenna_drc.rpt -verbose 1
  lassign [drv_drivers $out/antenna_drv_$drv_round] drv_pins drivers
}
puts "drv: $drv_pins_before pins over their limits with [expr {100 * $drv_margin}]% more wire capacitance, $resized drivers resized in $drv_round rounds, $drv_pins pins left"

# gates that the check still fails, from its report
proc failing_pins {report} {
  set pins {}
  set pin ""
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [string match "*(VIOLATED)*" $line]} {
      lappend pins $pin
      set pin ""
    }
  }
  close $channel
  return [lsort -unique $pins]
}

# free sites within reach_um of the pin across and, in the gate's row and the three rows either side or
# within half that reach, nearest the pin first; cells, SRAMs, partitions and placement blockages count
# as taken
proc diode_site {iterm width reach_um} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDefUnits]}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $pin_x - $reach && [$box xMin] < $pin_x + $reach} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    if {abs($row_y - $pin_y) > max(3.5 * [$row_box dy], $reach / 2)} {
      continue
    }
    set spans {}
    foreach box $taken {
      lassign $box x0 y0 x1 y1
      if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin]} {
        lappend spans [list $x0 $x1]
      }
    }
    lappend spans [list [expr {$pin_x + $reach}] [expr {$pin_x + $reach}]]
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set cursor [expr {max($pin_x - $reach, [$row_box xMin])}]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span span_x0 span_x1
      set free_x0 [expr {$origin + int(ceil(double($cursor - $origin) / $site_width)) * $site_width}]
      set free_x1 [expr {min($span_x0, [$row_box xMax])}]
      if {$free_x1 - $free_x0 >= $width} {
        set x [expr {$origin + int(round(double($pin_x - $width / 2 - $origin) / $site_width)) * $site_width}]
        set x [expr {max($free_x0, min($x, $free_x1 - $width))}]
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs($row_y - $pin_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $x [$row_box yMin] [$row getOrient]]
        }
      }
      set cursor [expr {max($cursor, $span_x1)}]
    }
  }
  return $best
}

# The eco route's own repair puts its diodes where the legalizer finds room, which in the top's
# allocator was 85 um from the gate, at the far end of a 260 um Metal2 run that they joined on Metal3,
# so the run stayed over the ratio. What that repair leaves gets a diode in the free sites nearest each
# failing gate, a global route of its net and a detailed route, in up to three rounds.
set antennas [check_antennas -report_file $out/antenna_0.txt]
set antennas_before $antennas
set diodes 0
set rounds 0
if {$antennas > 0} {
  set_routing_resources
  if {$level eq "rtr_top"} {
    set_global_routing_layer_adjustment Metal2 0.5
    set_global_routing_layer_adjustment Metal3 0.3
  }
  set master [[ord::get_db] findMaster $diode_cell]
  while {$antennas > 0 && $rounds < $diode_rounds} {
    if {$level eq "rtr_port"} {
      set corridor_cover [cover_corridor]
    }
    global_route -start_incremental
    set pins [failing_pins $out/antenna_$rounds.txt]
    if {[llength $pins] == 0} {
      utl::error FLW 102 "$antennas antenna nets, but no failing pin read from antenna_$rounds.txt"
    }
    foreach pin_name $pins {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL"} {
        utl::error FLW 99 "the antenna report names $pin_name, which is not in the database"
      }
      # In the allocator's block a gate can have no free site within 20 um, and its net then stayed
      # over the ratio through every round, so the search widens to 40 and 80 um.
      set site {}
      foreach reach_um {20 40 80} {
        set site [diode_site $iterm [$master getWidth] $reach_um]
        if {$site ne {}} {
          break
        }
      }
      if {$site eq {}} {
        utl::warn FLW 100 "no free sites within 80 um of $pin_name for a diode"
        continue
      }
      lassign $site distance x y orient
      while {[$block findInst antenna_beside_$diodes] ne "NULL"} {
        incr diodes
      }
      set diode [odb::dbInst_create $block $master antenna_beside_$diodes]
      $diode setOrient $orient
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect [$iterm getNet]
      puts [format "antenna: %s beside %s, %.2f um from the pin" [$diode getName] $pin_name [expr {$distance / double($dbu)}]]
      incr diodes
    }
    check_placement
    connect_supplies
    global_route -end_incremental -congestion_report_file $out/antenna_congestion.rpt
    if {$level eq "rtr_port"} {
      odb::dbObstruction_destroy $corridor_cover
    }
    detailed_route -output_drc $out/antenna_drc.rpt -verbose 1
    incr rounds
    set antennas [check_antennas -report_file $out/antenna_$rounds.txt]
  }
}

set violations 0
if {[file exists $out/antenna_drc.rpt]} {
  set channel [open $out/antenna_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set corridor 0
if {$rounds == 0 && $drv_round == 0} {
  file copy -force $out/7_eco.odb $out/7_antenna.odb
} else {
  check_supply_pins
  if {$level eq "rtr_port"} {
    set corridor [corridor_metal4]
  }
  write_db $out/7_antenna.odb
}

set figures [open $out/antenna_figures.txt w]
puts $figures "antenna_nets_before $antennas_before"
puts $figures "diodes_added $diodes"
puts $figures "rounds $rounds"
puts $figures "antenna_nets $antennas"
puts $figures "drc_violations $violations"
puts $figures "corridor_metal4_shapes $corridor"
puts $figures "drv_margin [format %.2f $drv_margin]"
puts $figures "drv_pins_before $drv_pins_before"
puts $figures "drv_drivers_resized $resized"
puts $figures "drv_rounds $drv_round"
puts $figures "drv_pins $drv_pins"
close $figures
puts "antenna: $antennas_before antenna nets after the eco route, $diodes diodes beside their gates in $rounds rounds, $antennas antenna nets and $violations violations left"
if {$corridor > 0} {
  utl::error FLW 87 "$corridor routed shapes on $corridor_layer inside the corridor"
}
if {$violations > 0 || $antennas > 0 || $drv_pins > 0} {
  utl::warn FLW 101 "the antenna stage leaves $violations violations, $antennas antenna nets and $drv_pins pins over their slew or capacitance limits with margin"
}
