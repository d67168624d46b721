source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/port_antenna.tcl

set out $::env(RTR_OUT)
set sdc_files $::env(RTR_SDC)
set port_views $::env(RTR_PORT)

set port_liberty [dict create]
foreach corner $repair_corners {
  dict set port_liberty $corner $port_views/rtr_port_$corner.lib
}
read_kit $repair_corners [list $port_views/rtr_port.lef] $port_liberty
read_db $out/4_place.odb
read_constraints $sdc_files
set_wire_parasitics
set_routing_resources
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_net [[$block findBTerm clk] getNet]
set port_master [[ord::get_db] findMaster rtr_port]

# the routed partition's antenna figures over those of the abstract that the top was placed on
set taken [take_port_antenna_figures $port_views/rtr_port_top.lef $::env(RTR_PORT_PLACED)/rtr_port_top.lef $port_master]
puts "partition pins: the routed partition's antenna figures on $taken pins"

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc add_buffer {name master input_net x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_buffer]
  set output_net [odb::dbNet_create $::block $name]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $output_net
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# the partition's registers' mean clock latency from its pin, at the slow corner, from its views
set channel [open $port_views/rtr_port_clock_slow.txt]
set port_clock_text [read $channel]
close $channel
if {![regexp -line {^register_mean_latency_ns (\S+)$} $port_clock_text -> port_latency] ||
    ![regexp -line {^clock_pin_transition_ns (\S+)$} $port_clock_text -> port_pin_transition]} {
  utl::error FLW 90 "the partition's views give no register mean latency for clk"
}

# the band between u_port2 and u_port1, and the partitions' clock pins, taken off the tree builder
set band_y0 0.0
set band_y1 0.0
set port_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getMaster] ne $port_master} {
    continue
  }
  lappend port_pins $iterm
  $iterm disconnect
}
if {[llength $port_pins] != 4} {
  utl::error FLW 91 "[llength $port_pins] partition clock pins on clk"
}
foreach name {u_port1 u_port2} edge {yMin yMax} {
  set box [[$block findInst $name] getBBox]
  set band_edge($name) [um [$box $edge]]
}
set band_y0 $band_edge(u_port2)
set band_y1 $band_edge(u_port1)
set band_middle [expr {($band_y0 + $band_y1) / 2.0}]
set row_clearance 6.0

# trunk from the west edge along the band's middle to the partitions' clock pins, which all stand at
# the middle of the die's width
set center_x [mean [lmap iterm $port_pins {um [lindex [$iterm getAvgXY] 1]}]]
set repeater_spacing 300.0
set repeaters [expr {int(ceil($center_x / $repeater_spacing)) - 1}]
set trunk_net $clock_net
for {set step 1} {$step <= $repeaters} {incr step} {
  set x [expr {$center_x * $step / ($repeaters + 1)}]
  set trunk_net [add_buffer clock_trunk_$step sg13g2_buf_16 $trunk_net $x $band_middle]
}
set trunk_net [add_buffer clock_trunk_center sg13g2_buf_16 $trunk_net $center_x $band_middle]

# one buffer for each partition at the band's edge beside its pin; u_port0 and u_port3 are reached
# over Metal4 through the corridors of u_port1 and u_port2, and their larger buffer keeps the pin's
# transition near the one that the partition's views were written at (0.16 ns against 0.22 ns)
foreach iterm $port_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set y [um $y]
  set edge_y [expr {$y > $band_middle ? $band_y1 - $row_clearance : $band_y0 + $row_clearance}]
  set master [expr {abs($y - $edge_y) > 100.0 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
  set branch_net [add_buffer clock_[$inst getName] $master $trunk_net [um $x] $edge_y]
  $iterm connect $branch_net
}

# The registers hang on their own root at the center, which a delay chain moves later so that they
# meet the partitions' registers. The clock gates get a root of their own: as sinks of the registers'
# tree, the registers behind them came 0.76 ns after the rest, since the builder does not balance
# through a gate.
# The allocator's registers, its grant and charge registers and the local ports' two registers that
# take its grant hang on a third root, clocked alloc_offset later than the rest. The switch requests
# leave the partitions about 3.8 ns after their clock pins and cross the whole one-cycle decision to
# these registers, while the paths that these registers start had more than 1.1 ns to spare on the
# routed top of release 1.1.
set alloc_offset 1.0
set alloc_pattern {^(u_alloc\.|gnt_valid|gnt_vc|grant_valid|grant_source|grant_vc|chg_valid|chg_vc|chg_len|u_eject\.charge_valid\$|u_inject\.grant\$)}
set register_net [add_buffer clock_registers sg13g2_buf_16 $trunk_net $center_x $band_middle]
set gate_net [add_buffer clock_gates sg13g2_buf_16 $trunk_net $center_x $band_middle]
set alloc_net [add_buffer clock_alloc sg13g2_buf_16 $trunk_net $center_x $band_middle]
set gated_registers [dict create]
set alloc_registers [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![string match clock_trunk_* [$inst getName]]} {
    $iterm disconnect
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      $iterm connect $gate_net
      foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$sink isInputSignal]} {
          dict set gated_registers [[$sink getInst] getName] 1
        }
      }
    } elseif {[regexp $alloc_pattern [$inst getName]]} {
      $iterm connect $alloc_net
      dict set alloc_registers [$inst getName] 1
    } else {
      $iterm connect $register_net
    }
  }
}
puts "allocator root: [dict size $alloc_registers] registers"
detailed_placement

# tree: Liberty's fanout limit of 8 binds every level; the builder gets the registers' nets alone, so
# that it leaves the trunk as drawn, and without insertion delays, which would set the clock gates on
# a tree of their own and balance it with delay buffers
set tree_nets [list clock_registers clock_gates clock_alloc [[[$block findBTerm pclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets] -no_insertion_delay -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
  -distance_between_buffers 300 -no_obstruction_aware -repair_clock_nets
set_propagated_clock [all_clocks]

# the roots below pclk and the clock gates come out driving 16
set split_buffers [split_clock_fanout 8]
puts "clock nets split to a fanout of 8: $split_buffers buffers"
detailed_placement
estimate_parasitics -placement

# delay chains ahead of the registers' root and the gates' root, so that the mean arrival of each
# group meets the partitions' registers (their pins' mean arrival plus their registers' mean latency):
# delay cells while the gap exceeds half of one, then buffers, each kept only if it brings the group nearer
proc top_latencies {{group all}} {
  set latencies {}
  foreach pin [get_pins -quiet [all_registers -clock_pins -clock clk]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "rtr_port"} {
      continue
    }
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $::gated_registers $name]} {
      set kind gated
    } elseif {[dict exists $::alloc_registers $name]} {
      set kind alloc
    } else {
      set kind ungated
    }
    if {$group eq "all" || $group eq $kind} {
      lappend latencies [get_property $pin arrival_max_rise]
    }
  }
  return $latencies
}
set port_arrivals [lmap iterm $port_pins {pin_arrival [$iterm getInst] clk}]
set target [expr {[mean $port_arrivals] + $port_latency}]
puts [format "tree built: registers' mean %.3f ns, behind the gates %.3f ns, allocator %.3f ns, partition pins %s ns, partition insertion %.3f ns" \
  [mean [top_latencies ungated]] [mean [top_latencies gated]] [mean [top_latencies alloc]] \
  [join [lmap value $port_arrivals {format %.3f $value}]] $port_latency]

set chain 0
foreach root_name {clock_registers_buffer clock_gates_buffer clock_alloc_buffer} group {ungated gated alloc} offset [list 0.0 0.0 $alloc_offset] {
  set root [$block findInst $root_name]
  set error [expr {[mean [top_latencies $group]] - $target - $offset}]
  foreach {master step} {sg13g2_dlygate4sd3_1 0.55 sg13g2_buf_4 0.1} {
    while {$error < -$step / 2.0} {
      set input_net [[$root findITerm A] getNet]
      lassign [$root getLocation] x y
      [$root findITerm A] disconnect
      set chain_net [add_buffer clock_delay_$chain $master $input_net [um $x] [um $y]]
      [$root findITerm A] connect $chain_net
      estimate_parasitics -placement
      set next_error [expr {[mean [top_latencies $group]] - $target - $offset}]
      if {abs($next_error) > abs($error)} {
        [$root findITerm A] disconnect
        [$root findITerm A] connect $input_net
        odb::dbInst_destroy [$block findInst clock_delay_${chain}_buffer]
        odb::dbNet_destroy $chain_net
        estimate_parasitics -placement
        break
      }
      set error $next_error
      incr chain
    }
  }
  puts [format "delay chain of %s: registers %.3f ns from the target" $root_name $error]
}
set error [expr {[mean [top_latencies]] - $target}]
puts [format "delay chain: %d cells, registers %.3f ns from the partitions' mean" $chain $error]
detailed_placement
check_placement
estimate_parasitics -placement

# Registers on the top's port paths must be clocked within 0.5 ns of the registers' mean arrival, and
# the allocator's late root already puts the others about 0.25 ns before that mean. A port register that the
# builder leaves early among the other registers (timeout[11] in release 1.7, 0.52 ns before the mean
# once routed) gets buffers ahead of its clock pin, one at a time, until it is within port_early_limit
# of the mean of the registers off the allocator's root (six at most).
set port_early_limit 0.1
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk pclk}} {
    lappend data_inputs $port
  }
}
set port_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
set clk_pins [dict create]
foreach pin [get_pins -quiet [all_registers -clock_pins -clock clk]] {
  dict set clk_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
}
set clk_mean [mean [concat [top_latencies ungated] [top_latencies gated]]]
set delayed 0
set port_register_count 0
foreach name [dict keys $port_registers] {
  set inst [$block findInst $name]
  if {![dict exists $clk_pins $name] || [$inst getMaster] eq $port_master || [dict exists $alloc_registers $name]} {
    continue
  }
  incr port_register_count
  set clock_pin [dict get $clk_pins $name]
  set clock_iterm [$inst findITerm CLK]
  set early [expr {$clk_mean - [get_property $clock_pin arrival_max_rise]}]
  set added 0
  while {$early > $port_early_limit && $added < 6} {
    set leaf_net [$clock_iterm getNet]
    lassign [$inst getLocation] x y
    $clock_iterm disconnect
    set delay_net [add_buffer clock_port_$delayed sg13g2_buf_1 $leaf_net [um $x] [um $y]]
    $clock_iterm connect $delay_net
    estimate_parasitics -placement
    set next_early [expr {$clk_mean - [get_property $clock_pin arrival_max_rise]}]
    puts [format "port register %s: %.3f ns before the mean, %.3f ns with a buffer" $name $early $next_early]
    set early $next_early
    incr delayed
    incr added
  }
}
puts "port registers: $port_register_count on clk, $delayed clock buffers ahead of early ones"
detailed_placement
check_placement
estimate_parasitics -placement

# port budgets now follow the tree's mean arrival
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]


# setup at the slow corner, then hold at both corners with the test ports free, so that the scan
# shift paths are repaired too
set hold_margin 0.05
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 100 -max_passes 4
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 $test_ports
detailed_placement
check_placement
optimize_mirroring
check_placement
connect_supplies
check_supply_pins

# the tree's figures at the slow corner
estimate_parasitics -placement
set latencies [top_latencies]
set insertion [tcl::mathfunc::max {*}$latencies]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$latencies]}]
set register_mean [mean $latencies]
set port_arrivals [lmap iterm $port_pins {pin_arrival [$iterm getInst] clk}]
set balance [expr {$register_mean - [mean $port_arrivals] - $port_latency}]
set wns [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
set hold_wns [sta::worst_slack -min -corner fast]
set hold_wns_slow [sta::worst_slack -min -corner slow]

report_clock_latency -clocks clk > $out/cts_latency.txt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $out/cts_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $out/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow > $out/cts_drv.txt

set figures [open $out/cts_figures.txt w]
puts $figures "insertion_delay_ns [format %.3f $insertion]"
puts $figures "register_mean_latency_ns [format %.3f $register_mean]"
puts $figures "skew_ns [format %.3f $skew]"
puts $figures "partition_pin_latency_ns [join [lmap value $port_arrivals {format %.3f $value}]]"
puts $figures "partition_insertion_ns [format %.3f $port_latency]"
puts $figures "partition_pin_transition_ns [join [lmap iterm $port_pins {format %.3f [get_property [get_pins [[$iterm getInst] getName]/clk] slew_max_rise]}]] against $port_pin_transition"
puts $figures "balance_ns [format %.3f $balance]"
puts $figures "allocator_mean_latency_ns [format %.3f [mean [top_latencies alloc]]]"
puts $figures "other_mean_latency_ns [format %.3f [mean [concat [top_latencies ungated] [top_latencies gated]]]]"
puts $figures "delay_chain $chain"
puts $figures "setup_wns_ns [format %.3f $wns]"
puts $figures "setup_tns_ns [format %.3f $tns]"
puts $figures "hold_wns_fast_ns [format %.3f $hold_wns]"
puts $figures "hold_wns_slow_ns [format %.3f $hold_wns_slow]"
puts $figures "instances [llength [$block getInsts]]"
close $figures
puts [format "clock tree: insertion %.3f ns, skew %.3f ns, partition pins %.3f to %.3f ns with %.3f ns inside, balance %.3f ns over %d delay buffers; WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns at fast, %.3f ns at slow" \
  $insertion $skew [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] $port_latency \
  $balance $chain $wns $tns $hold_wns $hold_wns_slow]

write_db $out/5_cts.odb
