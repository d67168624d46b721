source [file dirname [info script]]/config.tcl

set out $::env(RTR_OUT)
set level $::env(RTR_LEVEL)
set sdc_files $::env(RTR_SDC)
set activity_file $::env(RTR_ACTIVITY)
set scope $::env(RTR_SCOPE)
set netlist [expr {[info exists ::env(RTR_NETLIST)] ? $::env(RTR_NETLIST) : "$out/synth.v"}]
set corner typ

if {![file exists $activity_file]} {
  utl::error FLW 60 "no activity file $activity_file"
}

if {$level eq "rtr_port"} {
  read_kit [list $corner]
} else {
  read_kit [list $corner] [list $::env(RTR_PORT)/rtr_port.lef] \
    [dict create $corner $::env(RTR_PORT)/rtr_port_$corner.lib]
}
read_verilog $netlist
link_design $level
read_constraints $sdc_files
if {[info exists ::env(RTR_SPEF)]} {
  read_spef $::env(RTR_SPEF)
}
set block [ord::get_db_block]
set period_ps [expr {1000.0 * [get_property [get_clocks clk] period]}]

# share of cycles high and toggles a cycle of one net, averaged over a group of nets
proc net_activity {toggles cycles names} {
  set high 0.0
  set rate 0.0
  set found 0
  foreach name $names {
    set name [string map {\\ {}} $name]
    if {![dict exists $toggles $name]} {
      continue
    }
    lassign [dict get $toggles $name] t0 t1 tc
    set high [expr {$high + ($t0 + $t1 > 0 ? $t1 / double($t0 + $t1) : 0.0)}]
    set rate [expr {$rate + $tc / $cycles}]
    incr found
  }
  if {$found == 0} {
    utl::error FLW 61 "none of [lrange $names 0 2] is in the activity file"
  }
  return [list [expr {$high / $found}] [expr {$rate / $found}] $found]
}

# nets that a cell output or an input port drives, clocks left out, which annotate may cover
proc driven_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driven [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      }
    }
    incr count $driven
  }
  return $count
}

proc pin_nets {inst pattern} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  return $names
}

proc port_nets {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [[$bterm getNet] getName]
    }
  }
  return $names
}

# the window's enables and data, which show whether the activity is the power virus's
proc activity_lines {label toggles cycles} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend srams [list [$inst getName] $inst]
    }
  }
  set lines {}
  foreach entry [lsort -index 0 $srams] {
    set inst [lindex $entry 1]
    lassign [net_activity $toggles $cycles [pin_nets $inst A_MEN]] write_high
    lassign [net_activity $toggles $cycles [pin_nets $inst B_MEN]] read_high
    lassign [net_activity $toggles $cycles [pin_nets $inst A_DIN*]] - din_rate
    lassign [net_activity $toggles $cycles [pin_nets $inst B_DOUT*]] - dout_rate
    lappend lines [format "%s %s write %.3f read %.3f din %.3f dout %.3f" $label [$inst getName] \
      $write_high $read_high $din_rate $dout_rate]
  }
  foreach pattern {rx*_data* tx*_data* inj_data* ej_data*} {
    set names [port_nets $pattern]
    if {[llength $names] > 0} {
      lassign [net_activity $toggles $cycles $names] high rate found
      lappend lines [format "%s port %s bits %d high %.3f toggles %.3f" $label $pattern $found $high $rate]
    }
  }
  return $lines
}

set report [open $out/power.txt w]
set activity_report [open $out/activity.txt w]
if {$level eq "rtr_port"} {

  # every copy of the partition with its own activity
  set total 0.0
  foreach copy {u_port0 u_port1 u_port2 u_port3} {
    unset_power_activity -global
    lassign [read_toggles $activity_file $scope/$copy] duration toggles
    set cycles [expr {$duration / $period_ps}]
    set annotated [annotate $duration $toggles $period_ps]
    report_activity_annotation > $out/annotation_$copy.rpt
    report_power -corner $corner > $out/power_$copy.rpt
    lassign [power_figures $corner $out/power_$copy.json] internal switching leakage power
    puts $report [format "%s_power_mw %.2f" $copy $power]
    puts $report [format "%s_nets_annotated %d" $copy $annotated]
    puts [format "%s: %.2f mW (internal %.2f, switching %.2f, leakage %.3f), %d nets annotated of %d in the workload" \
      $copy $power $internal $switching $leakage $annotated [dict size $toggles]]
    foreach line [activity_lines $copy $toggles $cycles] {
      puts $activity_report $line
    }
    set total [expr {$total + $power}]
  }
  puts $report [format "partitions_power_mw %.2f" $total]

} else {

  # the top's own cells, then the four partitions from their own runs
  lassign [read_toggles $activity_file $scope] duration toggles
  set cycles [expr {$duration / $period_ps}]
  set annotated [annotate $duration $toggles $period_ps]
  report_activity_annotation > $out/annotation_top.rpt
  report_power -corner $corner > $out/power_top.rpt
  lassign [power_figures $corner $out/power_top.json] internal switching leakage power
  foreach line [activity_lines top $toggles $cycles] {
    puts $activity_report $line
  }
  set ports 0.0
  set channel [open $::env(RTR_PORT)/power.txt]
  while {[gets $channel line] >= 0} {
    if {[regexp {^u_port\d_power_mw (\S+)} $line -> value]} {
      set ports [expr {$ports + $value}]
    }
  }
  close $channel
  puts $report [format "top_cells_power_mw %.2f" $power]
  puts $report [format "top_nets_annotated %d" $annotated]
  puts $report [format "partitions_power_mw %.2f" $ports]
  puts $report [format "total_power_mw %.2f" [expr {$power + $ports}]]
  puts [format "top cells: %.2f mW, %d nets annotated; partitions %.2f mW; total %.2f mW" \
    $power $annotated $ports [expr {$power + $ports}]]
}
puts $report [format "nets_driven %d" [driven_nets]]
puts $report [format "window_cycles %.0f" $cycles]
close $report
close $activity_report
