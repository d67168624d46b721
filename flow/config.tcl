package require json

# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef

# corners, slow first
set corners {slow typ fast}
set liberty(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set liberty(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]
set liberty(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set repair_corners {slow fast}

# run
set thread_count [expr {[info exists ::env(RTR_THREADS)] ? $::env(RTR_THREADS) : 8}]
set_thread_count $thread_count

# layers and tracks
set signal_layer_min Metal2
set signal_layer_max Metal5
set supply_layer(rtr_port) TopMetal1
set supply_layer(rtr_top) TopMetal2
set track_pitch_x 0.48
set track_pitch_y 0.42
set routing_layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# floorplan, shared by both levels
set target_utilization 0.53
set utilization_tolerance 0.02
set placement_growth 0.12
set sram_keepout 40.0
set corridor_width 320.0
set corridor_layer Metal4
# the partition's outline in um, declared at RTL freeze
set port_outline {3667.68 483.84}
set die_margin_x 20.0
set die_margin_y 60.0
set port_channel 30.0
set band_height 520.0
set band_utilization 0.60

# scan
set scan_chains(rtr_port) 4
set scan_chains(rtr_top) 5

# placement and repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set place_density 0.62
set setup_repair_margin 0.3
set route_capacitance_scale 1.3
set route_slew_margin 20
set route_hold_margin 0.1
set eco_hold_margin 0.05
set eco_setup_margin 0.1
set timing_derate 0.05
set placed_wns_fraction 0.05

# supply
set supply_voltage 1.2
set ir_budget_pct(rtr_port) 0.6
set ir_budget_pct(rtr_top) 1.0

proc read_kit {{corner_list {}} {extra_lefs {}} {extra_liberty {}}} {
  if {$corner_list eq {}} {
    set corner_list $::corners
  }
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  foreach lef $extra_lefs {
    read_lef $lef
  }
  define_corners {*}$corner_list
  foreach corner $corner_list {
    foreach file $::liberty($corner) {
      read_liberty -corner $corner $file
    }
    if {[dict exists $extra_liberty $corner]} {
      read_liberty -corner $corner [dict get $extra_liberty $corner]
    }
  }
}

# read_sdc fails on any name that matches nothing, since such a constraint silently does nothing
proc read_constraints {files} {
  set unmatched 0
  foreach file $files {
    utl::teeStringBegin
    read_sdc $file
    set messages [utl::teeStringEnd]
    foreach line [split $messages "\n"] {
      if {[regexp {WARNING STA-\d+\].*not found} $line]} {
        incr unmatched
      }
    }
  }
  if {$unmatched > 0} {
    utl::error FLW 1 "$unmatched constraints in $files match nothing"
  }
  set_timing_derate -early [expr {1.0 - $::timing_derate}]
  set_timing_derate -late [expr {1.0 + $::timing_derate}]
}

# the platform's wire parasitics; routing stages scale the layers' capacitance to what extraction gives
proc set_wire_parasitics {{capacitance_scale 1.0}} {
  source $::platform_dir/setRC.tcl
  if {$capacitance_scale == 1.0} {
    return
  }
  set channel [open $::platform_dir/setRC.tcl]
  set text [read $channel]
  close $channel
  foreach {line layer resistance capacitance} [regexp -all -inline -line \
      {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $capacitance_scale}]
  }
}

# parasitics from the kit's nominal rules in PREFIX.spef, and one copy a corner in PREFIX_CORNER.spef;
# the slow corner takes 12% more capacitance and the fast one 12% less, the spread of the kit's other
# rule sets
proc extract_corners {prefix} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  write_spef $prefix.spef
  set capacitance_scale [dict create slow 1.12 typ 1.0 fast 0.88]
  set channel [open $prefix.spef]
  set nominal [read $channel]
  close $channel
  foreach corner $::corners {
    set channel [open ${prefix}_$corner.spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $capacitance_scale $corner] PF"] $nominal]
    close $channel
  }
}

proc set_routing_resources {} {
  set_routing_layers -signal $::signal_layer_min-$::signal_layer_max
  foreach {layer adjustment} $::routing_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# unconstrained endpoints and missing clocks stop the flow; an output without a required time is no
# endpoint to check_setup, so outputs are checked for a slack unless a tie cell drives them
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks
  set messages [utl::teeStringEnd]
  set problems [regexp -all -line {(?i)^Warning: There (is|are) \d+ .*(unconstrained|no clock|multiple clocks|generated clock)} $messages]
  set block [ord::get_db_block]
  set open_outputs {}
  foreach port [all_outputs] {
    if {[get_property $port slack_max] ne "INF"} {
      continue
    }
    set bterm [$block findBTerm [get_name $port]]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm [string map {[ \\[ ] \\]} [get_name $port]]]
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      continue
    }
    lappend open_outputs [get_name $port]
  }
  if {[llength $open_outputs] > 0} {
    puts "outputs without a required time: [lrange $open_outputs 0 9]"
  }
  if {$problems > 0 || [llength $open_outputs] > 0} {
    utl::error FLW 2 "unconstrained or unclocked endpoints: check_setup [expr {$problems > 0}], [llength $open_outputs] outputs"
  }
}

# every cell and SRAM on the two rails, rerun after cells are added
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# every supply pin of every instance must sit on VDD or VSS
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 3 "$open supply pins are not connected"
  }
}

# the corridor is the Metal4 routing obstruction that the floorplan draws
proc corridor_span {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $::corridor_layer} {
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
  utl::error FLW 4 "no $::corridor_layer obstruction marks the corridor"
}

# In the partition's corridor Metal4 is closed and no cell stands in its middle, so Metal2 is the only
# vertical layer for the switch-side pins and serves no pin access there. Metal2 takes a smaller
# adjustment inside the corridor, and region adjustments restore the usual one outside it, since a
# region's adjustment can only take capacity away.
proc cover_corridor {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set corridor_adjustment {Metal2 0.2}
  lassign [corridor_span] corridor_x0 corridor_x1
  set die [$block getDieArea]
  set die_width [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]
  foreach {layer adjustment} $corridor_adjustment {
    set usual [dict get $::routing_layer_adjustment $layer]
    set outside [expr {1.0 - (1.0 - $usual) / (1.0 - $adjustment)}]
    set_global_routing_layer_adjustment $layer $adjustment
    set_global_routing_region_adjustment [list 0 0 $corridor_x0 $die_height] -layer $layer -adjustment $outside
    set_global_routing_region_adjustment [list $corridor_x1 0 $die_width $die_height] -layer $layer -adjustment $outside
  }

  # no via reaches Metal5 inside the corridor without a Metal4 landing, yet the global router changes
  # layers there, and the detailed router then shorts into the Metal4 obstruction; an obstruction on
  # Metal5 over the corridor, one routing cell wider on each side because the router's cells at its
  # edges keep their capacity, holds the global routes to Metal2 and Metal3 there, and it is removed
  # before the database is written; Metal3 takes a smaller adjustment to carry the nets that crossed
  # on Metal5 (at 0.3 the column beside the cover overflowed by one track in 9 cells)
  set_global_routing_layer_adjustment Metal3 0.2
  set routing_cell 7.2
  set corridor_cover [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal5] \
    [expr {round(($corridor_x0 - $routing_cell) * $dbu)}] 0 \
    [expr {round(($corridor_x1 + $routing_cell) * $dbu)}] [$die yMax]]
  return $corridor_cover
}

# the Metal4 obstruction of the corridor must hold no wire, via landing or pin
proc corridor_metal4 {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign [corridor_span] x0 x1
  set lo [expr {round($x0 * $dbu)}]
  set hi [expr {round($x1 * $dbu)}]
  set found 0
  set shapes [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        if {[lsearch $layers $::corridor_layer] >= 0 && [$shape xMin] < $hi && [$shape xMax] > $lo} {
          incr found
        }
      }
    }
  }
  return $found
}

# clock latency of every register but the SRAMs, the latest over the loaded corners
proc register_latencies {} {
  set latencies {}
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::sram_master} {
      lappend latencies [get_property $pin arrival_max_rise]
    }
  }
  return $latencies
}

# every macro inside the core, on the grid, fixed and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 13 "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      utl::error FLW 14 "$name is off the manufacturing grid"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      utl::error FLW 15 "$name is not fixed"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        utl::error FLW 16 "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# pin names by pattern, each taken once
proc take_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ne "SIGNAL" || [info exists ::pin_taken($name)]} {
        continue
      }
      if {[string match $pattern $name]} {
        lappend matched $name
      }
    }
    foreach name [lsort -dictionary $matched] {
      set ::pin_taken($name) 1
      lappend names $name
    }
  }
  return $names
}

# pins spread evenly along one edge between two coordinates, each on a track of its layer
proc place_edge_pins {names edge layer from to pitch} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  if {$step < $pitch} {
    utl::error FLW 11 "$count pins do not fit on the $edge edge between $from and $to um"
  }
  set index 0
  foreach name $names {
    set position [expr {round(($from + ($index + 0.5) * $step) / $pitch) * $pitch}]
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDefUnits]
    switch $edge {
      west { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
    }
    if {$edge eq "west" || $edge eq "east"} {
      set size {1.0 0.2}
    } else {
      set size {0.2 1.0}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

# the corridor of a partition's abstract is the gap in its Metal4 obstruction
proc corridor_span_of_master {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  set edges {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $::corridor_layer} {
      lappend edges [list [$box xMin] [$box xMax]]
    }
  }
  if {[llength $edges] != 2} {
    utl::error FLW 5 "[$master getName] has no $::corridor_layer corridor"
  }
  set edges [lsort -integer -index 0 $edges]
  return [list [expr {[lindex $edges 0 1] / double($dbu)}] [expr {[lindex $edges 1 0] / double($dbu)}]]
}

# the workload's toggles from the bench's SAIF, one record per net, with the hierarchy below a scope
# joined by dots as in the flattened netlist
proc read_toggles {file scope} {
  set channel [open $file]
  set path {}
  set kinds {}
  set toggles [dict create]
  set duration 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\(DURATION (\d+)\)} $line -> duration]} {
      continue
    }
    if {[regexp {^\s*\(INSTANCE (\S+)} $line -> name]} {
      lappend kinds INSTANCE
      lappend path [string map {\\ {}} $name]
      continue
    }
    if {[regexp {^\s*\(NET\s*$} $line]} {
      lappend kinds NET
      continue
    }
    if {[regexp {^\s*\)\s*$} $line]} {
      if {[lindex $kinds end] eq "INSTANCE"} {
        set path [lrange $path 0 end-1]
      }
      set kinds [lrange $kinds 0 end-1]
      continue
    }
    if {[lindex $kinds end] ne "NET"} {
      continue
    }
    if {![regexp {^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)} $line -> name t0 t1 tc]} {
      continue
    }
    set full [join $path /]
    if {$full ne $scope && ![string match $scope/* $full]} {
      continue
    }
    set inner [string range $full [expr {[string length $scope] + 1}] end]
    set name [string map {\\ {}} $name]
    if {$inner ne ""} {
      set name [string map {/ .} $inner].$name
    }
    dict set toggles $name [list $t0 $t1 $tc]
  }
  close $channel
  return [list $duration $toggles]
}

# activity of each net's driver in toggles per clock cycle; clock nets keep the clock's own activity
proc annotate {duration toggles period_ps} {
  set block [ord::get_db_block]
  set cycles [expr {$duration / double($period_ps)}]
  set annotated 0
  dict for {name record} $toggles {
    lassign $record t0 t1 tc
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {$driver ne "" && [llength [get_property $driver clocks]] > 0} {
      continue
    }
    set objects [list -pins $driver]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk pclk}} {
        set driver [get_ports -quiet [$bterm getName]]
        set objects [list -input_ports $driver]
      }
    }
    if {$driver eq "" || [llength $driver] == 0} {
      continue
    }
    set duty [expr {($t0 + $t1) > 0 ? $t1 / double($t0 + $t1) : 0.5}]
    set_power_activity {*}$objects -activity [expr {$tc / $cycles}] -duty $duty -clock [get_clocks clk]
    incr annotated
  }
  return $annotated
}

# total internal, switching and leakage power in mW from the report's JSON form
proc power_figures {corner file} {
  report_power -corner $corner -format json > $file
  set channel [open $file]
  set totals [dict get [json::json2dict [read $channel]] Total]
  close $channel
  set figures {}
  foreach key {internal switching leakage total} {
    lappend figures [expr {1e3 * [dict get $totals $key]}]
  }
  return $figures
}

# loads of a clock net halved along the longer side until each group holds the limit at most
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]]
}

# every clock net over the fanout limit gets a buffer for each group of its loads, at the group's center;
# returns the number of buffers
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    foreach group [split_loads $loads $limit] {
      set name [$net getName]_split_$added
      set group_net [odb::dbNet_create $block $name]
      $group_net setSigType CLOCK
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
      set xs {}
      set ys {}
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $group_net
        lappend xs $x
        lappend ys $y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
      $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  return $added
}
