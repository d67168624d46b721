source [file join [file dirname [info script]] .. flow config.tcl]

# targets
set utilization_target 0.53
set utilization_window 0.02
set keepout_target 40.0
set corridor_target 320.0
set stack_inset_target 120.0
set stack_inset_window 5.0
set chains_target 4
set signal_layers_target {Metal2 Metal5}
set supply_layer_target TopMetal1

set out $::env(RTR_OUT)
set failures 0
proc verdict {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

# the top: plain channels between the partitions of each half, at most 30 um wide
if {[info exists ::env(RTR_LEVEL)] && $::env(RTR_LEVEL) eq "rtr_top"} {
  set channel_limit 30.0
  read_db $::env(RTR_OUT)/2_floorplan.odb
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach {lower upper} {u_port3 u_port2 u_port1 u_port0} {
    set lower_box [[$block findInst $lower] getBBox]
    set upper_box [[$block findInst $upper] getBBox]
    set bottom [$lower_box yMax]
    set top [$upper_box yMin]
    set width [expr {($top - $bottom) / double($dbu)}]
    verdict [expr {$width > 0 && $width <= $channel_limit}] floorplan/channel/$lower-$upper \
      [format "%.2f um against at most %.1f um" $width $channel_limit]
    set rows 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $top && [$box yMax] > $bottom} {
        incr rows
      }
    }
    verdict [expr {$rows == 0}] floorplan/plain/$lower-$upper "$rows rows inside"
  }
  if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
  }
  puts "floorplan check: all passed"
  exit 0
}

# settings of the flow
verdict [expr {$target_utilization == $utilization_target && $utilization_tolerance <= $utilization_window}] \
  settings/utilization "target $target_utilization, tolerance $utilization_tolerance"
verdict [expr {$sram_keepout >= $keepout_target}] settings/keepout "$sram_keepout um"
verdict [expr {$corridor_width == $corridor_target && $corridor_layer eq "Metal4"}] settings/corridor \
  "$corridor_width um on $corridor_layer"
verdict [expr {$scan_chains(rtr_port) == $chains_target}] settings/chains "$scan_chains(rtr_port)"
verdict [expr {[list $signal_layer_min $signal_layer_max] eq $signal_layers_target}] settings/signal_layers \
  "$signal_layer_min to $signal_layer_max"
verdict [expr {$supply_layer(rtr_port) eq $supply_layer_target}] settings/supply_layer $supply_layer(rtr_port)

read_kit
read_db $out/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# utilization: standard cells and SRAMs over the core
set cell_area 0.0
set sram_area 0.0
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $sram_area) / $core_area}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_window}] placed/utilization \
  [format "%.1f%% against %.0f%% +/- %.0f" [expr {100 * $utilization}] [expr {100 * $utilization_target}] \
  [expr {100 * $utilization_window}]]

# stacks: two SRAMs each, lower R0 and upper MX, about 120 um in from the west and east edges
set stacks {}
foreach sram $srams {
  set box [$sram getBBox]
  lappend stacks [list [$box xMin] [$box yMin] [$sram getOrient] [$sram getName] [$box xMax]]
}
set stacks [lsort -integer -index 1 [lsort -integer -index 0 $stacks]]
set columns {}
foreach entry $stacks {
  dict lappend columns [lindex $entry 0] $entry
}
verdict [expr {[dict size $columns] == 2 && [llength $srams] == 4}] placed/stacks "[llength $srams] SRAMs in [dict size $columns] columns"
dict for {x members} $columns {
  set members [lsort -integer -index 1 $members]
  set orients [list [lindex $members 0 2] [lindex $members 1 2]]
  verdict [expr {$orients eq {R0 MX}}] placed/orientation/[um $x] "lower and upper $orients"
  set west_inset [um [expr {$x - [$die xMin]}]]
  set east_inset [um [expr {[$die xMax] - [lindex $members 0 4]}]]
  set inset [expr {min($west_inset, $east_inset)}]
  verdict [expr {abs($inset - $stack_inset_target) <= $stack_inset_window}] placed/stack_inset/[um $x] \
    [format "%.1f um from the nearer edge" $inset]
}

# keep-outs: no standard cell within the keep-out of an SRAM
set intruders 0
set keepout [expr {round($keepout_target * $dbu)}]
foreach sram $srams {
  set box [$sram getBBox]
  set x0 [expr {[$box xMin] - $keepout}]
  set y0 [expr {[$box yMin] - $keepout}]
  set x1 [expr {[$box xMax] + $keepout}]
  set y1 [expr {[$box yMax] + $keepout}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] placed/keepout "$intruders cells inside $keepout_target um of an SRAM"

# corridor: a Metal4 obstruction over the full height, and no Metal4 shape or pin inside it
lassign [corridor_span] corridor_x0 corridor_x1
set middle [expr {([um [$die xMin]] + [um [$die xMax]]) / 2.0}]
verdict [expr {abs(($corridor_x1 - $corridor_x0) - $corridor_target) < 0.5 && abs(($corridor_x0 + $corridor_x1) / 2.0 - $middle) < 1.0}] \
  placed/corridor [format "%.2f to %.2f um" $corridor_x0 $corridor_x1]
set lo [expr {round($corridor_x0 * $dbu)}]
set hi [expr {round($corridor_x1 * $dbu)}]
set metal4 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers {}
        foreach via_box [$via getBoxes] {
          lappend layers [[$via_box getTechLayer] getName]
        }
      } else {
        set layers [[$box getTechLayer] getName]
      }
      if {[lsearch $layers Metal4] >= 0 && [$box xMin] < $hi && [$box xMax] > $lo} {
        incr metal4
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "Metal4" && [$shape xMin] < $hi && [$shape xMax] > $lo} {
        incr metal4
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "Metal4" && [$box xMin] < $hi && [$box xMax] > $lo} {
        incr metal4
      }
    }
  }
}
verdict [expr {$metal4 == 0}] placed/corridor_metal4 "$metal4 Metal4 shapes inside"

# pins: links west and east on Metal3, the switch side on the inner (south) edge on Metal2 inside the
# corridor's span, the clock at its middle, nothing on the north edge, supply on TopMetal1
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    if {$layer ne $supply_layer_target} {
      lappend misplaced "$name on $layer"
    }
    continue
  }
  if {[string match rx_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin] && $layer eq "Metal3"}]
  } elseif {[string match tx_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax] && $layer eq "Metal3"}]
  } else {
    set ok [expr {[$box yMin] == [$die yMin] && $layer eq "Metal2" && [$box xMin] >= $lo && [$box xMax] <= $hi}]
  }
  if {!$ok} {
    lappend misplaced "$name on $layer at [um [$box xMin]] [um [$box yMin]]"
  }
}
verdict [expr {[llength $misplaced] == 0}] placed/pin_sides "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
set clock_box [[$block findBTerm clk] getBBox]
set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
verdict [expr {abs($clock_x - ($corridor_x0 + $corridor_x1) / 2.0) <= 1.0}] placed/clock_pin [format "%.2f um" $clock_x]

# routing layers: pins and any signal wire between Metal2 and Metal5, supply no higher than TopMetal1
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $signal_layer_min] getRoutingLevel]
set highest [[$tech findLayer $signal_layer_max] getRoutingLevel]
set outside 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} {
      continue
    }
    set level [[$shape getTechLayer] getRoutingLevel]
    if {$level < $lowest || $level > $highest} {
      incr outside
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        incr outside
      }
    }
  }
}
set supply_level [[$tech findLayer $supply_layer_target] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
        incr outside
      }
    }
  }
}
verdict [expr {$outside == 0}] placed/routing_layers "$outside shapes outside $signal_layer_min to $signal_layer_max (supply to $supply_layer_target)"

# scan: every register a scan flop, in exactly four chains from scan_in to scan_out
set registers 0
set plain 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr registers
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
verdict [expr {$plain == 0}] scan/replaced "$plain registers without scan"

# the next scan input or scan output behind a net, through any buffers that repair added
proc next_stage {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop $inst]
      }
      if {[string match sg13g2_buf* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return {}
}

set chained 0
set chain_lengths {}
for {set chain 0} {$chain < $chains_target} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    set port [$block findBTerm "scan_in\\\[$chain\\\]"]
  }
  set length 0
  set reached ""
  if {$port ne "NULL"} {
    set net [$port getNet]
    while {$length <= $registers} {
      lassign [next_stage $net] kind object
      if {$kind eq "flop"} {
        incr length
        set net [[$object findITerm Q] getNet]
      } else {
        if {$kind eq "port"} {
          set reached $object
        }
        break
      }
    }
  }
  verdict [expr {$length > 0 && $reached ne ""}] scan/chain_$chain "$length flops, ends at [expr {$reached eq "" ? "nothing" : $reached}]"
  lappend chain_lengths $length
  set chained [expr {$chained + $length}]
}
verdict [expr {$chained == $registers}] scan/coverage "$chained of $registers scan flops in chains ([join $chain_lengths /])"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
