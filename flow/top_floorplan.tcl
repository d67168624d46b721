source [file dirname [info script]]/config.tcl

set out $::env(RTR_OUT)
set port_dir $::env(RTR_PORT)
set sdc_files $::env(RTR_SDC)

# keep-out around each partition, in um; sideways it leaves the partition's link pins room for access
set port_keepout_x 4.8
set port_keepout_y 3.78

# the core reaches into the side margins, less two sites, so that each link port's buffer has rows
# between its die pin and its partition's pin
set margin_row_inset 0.96

set port_liberty [dict create]
foreach corner $corners {
  dict set port_liberty $corner $port_dir/rtr_port_$corner.lib
}
read_kit $corners [list $port_dir/rtr_port_top.lef] $port_liberty
read_verilog $out/synth.v
link_design rtr_top
read_constraints $sdc_files
set_wire_parasitics
check_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set port_master [[ord::get_db] findMaster rtr_port]
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]

# scan flops before the grid exists
set_dft_config -max_chains $scan_chains(rtr_top) -clock_mixing no_mix
scan_replace

# the band holds every cell of the top, so it grows beyond its planned height when they need it
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set band_needed [expr {$cell_area * (1.0 + $placement_growth) / $band_utilization / $port_width + 2 * $port_keepout_y}]
set band_height [expr {max($band_height, $band_needed)}]

# outline on the row grid: u_port0, channel, u_port1, band, u_port2, channel, u_port3 from north to south
proc on_grid {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# the channels round down to the row grid, since they must stay within port_channel
proc below_on_grid {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
set port_x [on_grid $die_margin_x $track_pitch_x]
set die_width [expr {2 * $port_x + $port_width}]
set row_height 3.78
set port3_y [on_grid $die_margin_y $row_height]
set port2_y [below_on_grid [expr {$port3_y + $port_height + $port_channel}] $row_height]
set band_y0 [expr {$port2_y + $port_height}]
set port1_y [on_grid [expr {$band_y0 + $band_height}] $row_height]
set band_y1 $port1_y
set port0_y [below_on_grid [expr {$port1_y + $port_height + $port_channel}] $row_height]
set die_height [on_grid [expr {$port0_y + $port_height + $die_margin_y}] $track_pitch_y]
puts [format "floorplan: cells %.0f um2, partitions %.3f x %.3f um, die %.3f x %.3f um, band %.3f to %.3f um" \
  $cell_area $port_width $port_height $die_width $die_height $band_y0 $band_y1]

# rows span the partitions' columns and the side margins, and the partitions cut them back to the band,
# the channels and the margins
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_row_inset $port3_y [expr {$die_width - $margin_row_inset}] [expr {$port0_y + $port_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# partitions: the inner edge of each faces the band
foreach {name y orient} [list u_port0 $port0_y R0 u_port1 $port1_y R0 u_port2 $port2_y MX u_port3 $port3_y MX] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "rtr_port"} {
    utl::error FLW 30 "$name is not an instance of rtr_port"
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($port_x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $port_keepout_x -halo_width_y $port_keepout_y

# Metal5 over each partition, which the top's copy of the abstract leaves out to keep the corridor open
foreach name {u_port0 u_port1 u_port2 u_port3} {
  set box [[$block findInst $name] getBBox]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal5] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the channels stay plain: no rows, so no cells, between the partitions of each half
set channels [list [list [expr {$port3_y + $port_height}] $port2_y] [list [expr {$port1_y + $port_height}] $port0_y]]
foreach row [$block getRows] {
  set y [expr {[[$row getBBox] yMin] / double($dbu)}]
  foreach channel $channels {
    if {$y >= [lindex $channel 0] - $row_height && $y < [lindex $channel 1]} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# pins of a link face the partition that serves it, each at the height of the partition pin that it drives
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_facing_pins {patterns edge} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  foreach name [take_pins $patterns] {
    set bterm [$block findBTerm $name]
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "rtr_port"} {
        set target $iterm
      }
    }
    if {$target eq ""} {
      utl::error FLW 31 "$name does not reach a partition pin directly"
    }
    lassign [pin_center $target] x y
    set y [expr {round($y / double($dbu) / $::track_pitch_y) * $::track_pitch_y}]
    set x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
    place_pin -pin_name $name -layer Metal3 -location [list [expr {$x / double($dbu)}] $y] \
      -pin_size {1.0 0.2} -force_to_die_boundary -placed_status
  }
}

for {set link 0} {$link < 4} {incr link} {
  place_facing_pins [list rx${link}_*] west
  place_facing_pins [list tx${link}_*] east
}

# local port, clock, reset and test at the band, the clock in its middle
set band_middle [on_grid [expr {($band_y0 + $band_y1) / 2.0}] $track_pitch_y]
place_pin -pin_name clk -layer Metal3 -location [list 0 $band_middle] -pin_size {1.0 0.2} \
  -force_to_die_boundary -placed_status
set pin_taken(clk) 1
set band_clearance 10.0
place_edge_pins [take_pins {inj_* rst_n scan_en test_mode scan_in*}] west Metal3 \
  [expr {$band_y0 + $band_clearance}] [expr {$band_y1 - $band_clearance}] $track_pitch_y
place_edge_pins [take_pins {ej_* scan_out*}] east Metal3 \
  [expr {$band_y0 + $band_clearance}] [expr {$band_y1 - $band_clearance}] $track_pitch_y

# APB on the north edge, over the corridors that lead it to the band
set port_corridor [list [expr {$port_x + [lindex [corridor_span_of_master $port_master] 0]}] \
  [expr {$port_x + [lindex [corridor_span_of_master $port_master] 1]}]]
place_edge_pins [take_pins {apb_* pclk presetn}] north Metal2 {*}$port_corridor $track_pitch_x

set unplaced [take_pins {*}]
if {[llength $unplaced] > 0} {
  utl::error FLW 32 "pins without a side: $unplaced"
}

check_macros

set report [open $out/floorplan.txt w]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "band_um %.2f %.2f" $band_y0 $band_y1]
foreach name {u_port0 u_port1 u_port2 u_port3} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $report [format "%s %.2f %.2f %s" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
close $report

write_db $out/2_floorplan.odb
