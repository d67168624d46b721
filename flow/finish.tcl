source [file dirname [info script]]/config.tcl

set out $::env(RTR_OUT)
set sdc_files $::env(RTR_SDC)
set level $::env(RTR_LEVEL)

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
read_db $out/7_antenna.odb
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# plain fill only, because the decap cells break M1.b beside the routed wires
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement
connect_supplies
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set antennas [check_antennas -report_file $out/final_antennas.txt]

# a Verilog netlist can't hold a cell and a net of one name, and the trees' own buffers are named
# after the nets that they drive
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
    incr renamed
  }
}
puts "buffers renamed apart from their nets: $renamed"

# final views, written before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v

extract_corners $out/final
foreach corner $repair_corners {
  read_spef -corner $corner $out/final_$corner.spef
}

# timing at the slow corner for setup and at both corners for hold
set wns [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
set hold_wns [sta::worst_slack -min -corner fast]
set hold_wns_slow [sta::worst_slack -min -corner slow]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $out/final_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $out/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow > $out/final_drv.txt
report_clock_latency -clocks clk > $out/final_latency.txt
# slew and capacitance only: the fanout count takes in the antenna diodes, which the sign-off counts as
# capacitance alone
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators -corner slow
set drv_violators [regexp -all -line {\(VIOLATED\)} [utl::redirectStringEnd]]

set latencies [register_latencies]
set insertion [tcl::mathfunc::max {*}$latencies]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$latencies]}]

set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fill_count
  }
}
set figures [open $out/final_figures.txt w]
puts $figures "insertion_delay_ns [format %.3f $insertion]"
puts $figures "skew_ns [format %.3f $skew]"
puts $figures "setup_wns_ns [format %.3f $wns]"
puts $figures "setup_tns_ns [format %.3f $tns]"
puts $figures "hold_wns_fast_ns [format %.3f $hold_wns]"
puts $figures "hold_wns_slow_ns [format %.3f $hold_wns_slow]"
puts $figures "antenna_nets $antennas"
puts $figures "drv_violators $drv_violators"
puts $figures "fill_cells $fill_count"
puts $figures "instances [llength [$block getInsts]]"
close $figures
puts [format "final: WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns at fast, %.3f ns at slow, insertion %.3f ns, skew %.3f ns (extracted), %d antenna nets, %d slew or capacitance pins over their limits" \
  $wns $tns $hold_wns $hold_wns_slow $insertion $skew $antennas $drv_violators]
