source [file dirname [info script]]/config.tcl

set out $::env(RTR_OUT)
set sdc_files $::env(RTR_SDC)
set corner $::env(RTR_CORNER)
set stage $::env(RTR_STAGE)
set views $::env(RTR_VIEWS)
file mkdir $views

read_kit [list $corner]
if {$stage eq "place"} {
  read_db $out/4_place.odb
} else {
  read_db $out/final.odb
  set ::clock_tree_built 1
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the model must not carry the boundary's driving cell into every arc, so that command is skipped here
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $sdc_files
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# placed views see an ideal clock; routed views carry the tree's latency and the corner's extracted
# parasitics, and the top's tree allows for that latency
if {$stage eq "place"} {
  set_wire_parasitics
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef $out/final_$corner.spef
}
set_clock_latency -source 0 [all_clocks]

# The model's arcs take no clock-pin transition, so the routed views are written at the one that the
# top delivers. Over the corridor wire the outer partitions see 0.16 ns at the slow corner and the inner
# ones 0.09 ns, and the tree inside moves by about half the difference. The slow view takes the outer
# figure, since their switch requests start the top's tightest loop; typ and fast take the middle.
set clock_pin_transition [dict create slow 0.16 typ 0.085 fast 0.07]
if {$stage ne "place"} {
  set_input_transition [dict get $clock_pin_transition $corner] [get_ports clk]
}
write_timing_model -library_name rtr_port_$corner -cell_name rtr_port $views/rtr_port_$corner.lib

# the registers' mean clock latency from the pin, which the top's tree meets
if {$stage ne "place"} {
  file copy -force $out/final_$corner.spef $views/rtr_port_$corner.spef
  set latencies [lmap pin [all_registers -clock_pins] {get_property $pin arrival_max_rise}]
  set latencies [lsearch -all -inline -not -exact $latencies -INF]
  if {[llength $latencies] < 1000} {
    utl::error FLW 95 "only [llength $latencies] register clock pins have an arrival"
  }
  set clock_figures [open $views/rtr_port_clock_$corner.txt w]
  puts $clock_figures "clock_pin_transition_ns [dict get $clock_pin_transition $corner]"
  puts $clock_figures "registers [llength $latencies]"
  puts $clock_figures [format "register_mean_latency_ns %.4f" [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
  puts $clock_figures [format "register_latency_range_ns %.4f %.4f" [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
  close $clock_figures
}

if {$corner ne "slow"} {
  exit
}
if {$stage ne "place"} {
  file copy -force $out/final.v $views/rtr_port.v
  write_sdc -no_timestamp $views/rtr_port.sdc
}

# abstract: pins, supply straps, and obstructions on every layer but Metal4 in the corridor
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
lassign [corridor_span] corridor_x0 corridor_x1
set pin_clearance 0.3

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# obstruction rectangles along one edge strip, leaving each pin and its clearance open
proc strip_around_pins {spans low high across0 across1 vertical} {
  set rects {}
  set cursor $low
  foreach span [lsort -real -index 0 $spans] {
    lassign $span from to
    set from [expr {$from - $::pin_clearance}]
    set to [expr {$to + $::pin_clearance}]
    if {$from > $cursor} {
      lappend rects [list $cursor $from]
    }
    set cursor [expr {max($cursor, $to)}]
  }
  if {$cursor < $high} {
    lappend rects [list $cursor $high]
  }
  set boxes {}
  foreach rect $rects {
    lassign $rect from to
    if {$vertical} {
      lappend boxes [list $across0 $from $across1 $to]
    } else {
      lappend boxes [list $from $across0 $to $across1]
    }
  }
  return $boxes
}

# the hand-off abstract, and a copy for the top's own flow without the Metal5 obstruction: the global
# router treats a macro layer that lies between two obstructed layers as closed, which would shut the
# corridor, so the top draws Metal5 over each partition as a routing obstruction of its own
set lef [open $views/rtr_port.lef w]
set top_lef [open $views/rtr_port_top.lef w]
set obstruction_skipped 0
proc emit {text} {
  puts $::lef $text
  if {!$::obstruction_skipped} {
    puts $::top_lef $text
  }
}
emit "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
emit "MACRO rtr_port\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN rtr_port 0 0 ;"
emit "  SIZE [format %.3f $width] BY [format %.3f $height] ;\n  SYMMETRY X Y ;"

# antenna figures of the cells' pins, read from their LEF
proc area_of {areas key kind} {
  if {[dict exists $areas $key $kind]} {
    return [dict get $areas $key $kind]
  }
  return 0.0
}

proc pin_antenna_areas {files} {
  set areas [dict create]
  foreach file $files {
    set channel [open $file]
    set master ""
    set pin ""
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind area]} {
        dict set areas $master/$pin $kind [expr {[area_of $areas $master/$pin $kind] + $area}]
      }
    }
    close $channel
  }
  return $areas
}
set antenna_areas [pin_antenna_areas [list $cell_lef $sram_lef]]

# gate and diffusion area on a pin's net inside the partition, so that the top's antenna check sees the
# gates behind each input and the diodes and drivers on each net
proc net_antenna_areas {net} {
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    set gate [expr {$gate + [area_of $::antenna_areas $key GATE]}]
    set diff [expr {$diff + [area_of $::antenna_areas $key DIFF]}]
  }
  return [list $gate $diff]
}

# signal pins with their antenna figures, and the depth of each edge strip that they occupy
array set edge_spans {}
set strip_depth 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set type [$bterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set direction [string map {INOUT INOUT INPUT INPUT OUTPUT OUTPUT} [$bterm getIoType]]
  set use [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
  if {[$bterm getName] eq "clk"} {
    set use CLOCK
  }
  emit "  PIN [$bterm getName]\n    DIRECTION $direction ;\n    USE $use ;"
  if {$net ne "NULL"} {
    lassign [net_antenna_areas $net] gate diff
    if {$diff > 0.0} {
      emit "    ANTENNADIFFAREA [format %.4f $diff] ;"
    }
    if {$gate > 0.0} {
      emit "    ANTENNAMODEL OXIDE1 ;\n      ANTENNAGATEAREA [format %.4f $gate] ;"
    }
  }
  emit "    PORT"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      emit "      LAYER $layer ;\n        RECT $x0 $y0 $x1 $y1 ;"
      if {$y0 == 0} {
        lappend edge_spans(south,$layer) [list $x0 $x1]
        set strip_depth [expr {max($strip_depth, $y1)}]
      } elseif {$y1 == $height} {
        lappend edge_spans(north,$layer) [list $x0 $x1]
        set strip_depth [expr {max($strip_depth, $height - $y0)}]
      } elseif {$x0 == 0} {
        lappend edge_spans(west,$layer) [list $y0 $y1]
        set strip_depth [expr {max($strip_depth, $x1)}]
      } else {
        lappend edge_spans(east,$layer) [list $y0 $y1]
        set strip_depth [expr {max($strip_depth, $width - $x0)}]
      }
    }
  }
  emit "    END\n  END [$bterm getName]"
}
set strip_depth [expr {$strip_depth + $pin_clearance}]

# supply pins: the TopMetal1 straps
array set strap_spans {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  emit "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        emit "      LAYER $layer ;\n        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
        lappend strap_spans($layer) [list [um [$box xMin]] [um [$box xMax]]]
      }
    }
  }
  emit "    END\n  END $net_name"
}

emit "  OBS"
set tech [ord::get_db_tech]
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
  set type [[$tech findLayer $name] getType]
  set boxes {}
  if {$name eq $corridor_layer} {
    lappend boxes [list 0 0 $corridor_x0 $height] [list $corridor_x1 0 $width $height]
  } elseif {[info exists strap_spans($name)]} {
    foreach box [strip_around_pins $strap_spans($name) 0 $width 0 $height 0] {
      lappend boxes $box
    }
  } elseif {$type eq "ROUTING"} {
    set inner [list $strip_depth $strip_depth [expr {$width - $strip_depth}] [expr {$height - $strip_depth}]]
    lappend boxes $inner
    foreach edge {south north west east} {
      set spans {}
      if {[info exists edge_spans($edge,$name)]} {
        set spans $edge_spans($edge,$name)
      }
      switch $edge {
        south { set strip [strip_around_pins $spans 0 $width 0 $strip_depth 0] }
        north { set strip [strip_around_pins $spans 0 $width [expr {$height - $strip_depth}] $height 0] }
        west { set strip [strip_around_pins $spans $strip_depth [expr {$height - $strip_depth}] 0 $strip_depth 1] }
        east { set strip [strip_around_pins $spans $strip_depth [expr {$height - $strip_depth}] [expr {$width - $strip_depth}] $width 1] }
      }
      foreach box $strip {
        lappend boxes $box
      }
    }
  } else {
    lappend boxes [list 0 0 $width $height]
  }
  set obstruction_skipped [expr {$name eq "Metal5"}]
  emit "    LAYER $name ;"
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    emit [format "      RECT %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
  }
}
set obstruction_skipped 0
emit "  END\nEND rtr_port\n\nEND LIBRARY"
close $lef
close $top_lef
