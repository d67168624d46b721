source [file dirname [info script]]/config.tcl

set out $::env(RTR_OUT)
set sdc_files $::env(RTR_SDC)

# outline and macro positions, in um, re-derived from the measured area
set core_margin_x 4.80
set core_margin_y 3.78
set stack_inset 120.0
set stack_gap 7.56
set ibuf_pattern *ibuf*
set retry_pattern *retry*

read_kit
read_verilog $out/synth.v
link_design rtr_port
read_constraints $sdc_files
set_wire_parasitics
check_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# scan flops before any supply shape exists, because scan_replace crashes after the grid is built
set_dft_config -max_chains $scan_chains(rtr_port) -clock_mixing clock_mix
scan_replace

# area after scan, with what repair adds during placement
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * (1.0 + $placement_growth) + $sram_area) / $target_utilization}]

# The outline was fixed at RTL freeze from the area measured then, by the die's aspect ratio with four
# partitions stacked between the band and the margins (see the specification, RTL freeze). It stays as
# declared, and the utilization that today's netlist gives is checked against its target instead.
set row_height 3.78
set site_width 0.48
set die_width [lindex $port_outline 0]
set die_height [lindex $port_outline 1]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set utilization [expr {$core_area * $target_utilization / ($core_width * $core_height)}]
if {$utilization > $target_utilization + $utilization_tolerance} {
  utl::error FLW 23 [format "the netlist needs %.1f%% of the frozen outline's core, above %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * ($target_utilization + $utilization_tolerance)}]]
}
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, planned utilization %.1f%%" \
  $cell_area $sram_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] \
    [expr {$core_margin_y + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM stacks, lower R0 and upper MX so that each faces its rows with its pins
proc stack_members {srams pattern} {
  set members {}
  foreach inst $srams {
    if {[string match $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] != 2} {
    utl::error FLW 10 "expected two SRAMs matching $pattern, found [llength $members]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
}

set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set stack_height [expr {2 * $sram_height + $stack_gap}]
set stack_rows [expr {round(($core_height - $stack_height) / 2.0 / $row_height)}]
set stack_y [expr {$core_margin_y + $stack_rows * $row_height}]
set ibuf_x [expr {round($stack_inset / $site_width) * $site_width}]
set retry_x [expr {round(($die_width - $stack_inset - $sram_width) / $site_width) * $site_width}]

foreach {pattern x} [list $ibuf_pattern $ibuf_x $retry_pattern $retry_x] {
  lassign [stack_members $srams $pattern] lower upper
  $lower setOrient R0
  $lower setLocation [expr {round($x * $dbu)}] [expr {round($stack_y * $dbu)}]
  $lower setPlacementStatus FIRM
  $upper setOrient MX
  $upper setLocation [expr {round($x * $dbu)}] [expr {round(($stack_y + $sram_height + $stack_gap) * $dbu)}]
  $upper setPlacementStatus FIRM
}

# keep-outs: no rows within the keep-out of a stack, nor in the gap inside it
cut_rows -halo_width_x $sram_keepout -halo_width_y $sram_keepout

# corridor: the partition draws nothing on Metal4 there, so the top can route through it
set corridor_x0 [expr {round(($die_width - $corridor_width) / 2.0 / $track_pitch_x) * $track_pitch_x}]
set corridor_x1 [expr {$corridor_x0 + $corridor_width}]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $corridor_layer] \
  [expr {round($corridor_x0 * $dbu)}] 0 [expr {round($corridor_x1 * $dbu)}] [expr {round($die_height * $dbu)}]

# no cells in the corridor's middle: its rails are fed along Metal1 from the corridor's edges alone
set corridor_rows_reach 60.0
odb::dbBlockage_create $block [expr {round(($corridor_x0 + $corridor_rows_reach) * $dbu)}] \
  [expr {round($core_margin_y * $dbu)}] [expr {round(($corridor_x1 - $corridor_rows_reach) * $dbu)}] \
  [expr {round(($core_margin_y + $core_height) * $dbu)}]

# pins
set edge_clearance 20.0
place_edge_pins [take_pins {rx_*}] west Metal3 $edge_clearance [expr {$die_height - $edge_clearance}] $track_pitch_y
place_edge_pins [take_pins {tx_*}] east Metal3 $edge_clearance [expr {$die_height - $edge_clearance}] $track_pitch_y

# inner edge: the input buffer's side to the west of the clock, the transmitter's to the east
set corridor_middle [expr {round(($corridor_x0 + $corridor_x1) / 2.0 / $track_pitch_x) * $track_pitch_x}]
place_pin -pin_name clk -layer Metal2 -location [list $corridor_middle 0] -pin_size {0.2 1.0} \
  -force_to_die_boundary -placed_status
set pin_taken(clk) 1
set west_pins [take_pins {sw_rd_* sw_flits* sw_req_* sw_gnt_* ev_packet ev_crc_error ev_nak ev_route_error
  st_* bist_* scan_in* scan_en test_mode rst_n}]
set east_pins [take_pins {cfg_* scan_out* sw_in_* sw_chg_* sw_cred_* sw_retry_free* sw_table_free* ev_*}]
place_edge_pins $west_pins south Metal2 $corridor_x0 [expr {$corridor_middle - $track_pitch_x}] $track_pitch_x
place_edge_pins $east_pins south Metal2 [expr {$corridor_middle + $track_pitch_x}] $corridor_x1 $track_pitch_x

set unplaced [take_pins {*}]
if {[llength $unplaced] > 0} {
  utl::error FLW 12 "pins without a side: $unplaced"
}

# macro legality
check_macros

# figures for the floorplan check
set report [open $out/floorplan.txt w]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "sram_area_um2 %.0f" $sram_area]
puts $report [format "core_area_um2 %.0f" [expr {$core_width * $core_height}]]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "corridor_um %.2f %.2f" $corridor_x0 $corridor_x1]
close $report

write_db $out/2_floorplan.odb
