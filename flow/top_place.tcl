# The top's scan stitching, port buffers and global placement, sourced by place.tcl, whose variables
# and procedures it uses.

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

# registers on the allocator's late clock root
set ::late_pattern {^(u_alloc\.|gnt_valid|gnt_vc|grant_valid|grant_source|grant_vc|chg_valid|chg_vc|chg_len|u_eject\.charge_valid\$|u_inject\.grant\$)}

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

# The chain record lists each chain in either direction: a register that moves to the head or the end
# of its chain in scan order goes next to the register that held that place, on the side that faces
# the chain's header or the blank line after it.
proc move_in_record {file moved neighbour side} {
  set lines [split [read [set channel [open $file]]] "\n"]
  close $channel
  set names [lmap line $lines {string map {\\ {}} [lindex [split [string trim $line] " "] 0]}]
  set from [lsearch -exact $names [string map {\\ {}} [$moved getName]]]
  set lines [lreplace $lines $from $from]
  set names [lreplace $names $from $from]
  set at [lsearch -exact $names [string map {\\ {}} [$neighbour getName]]]
  if {$from < 0 || $at < 0} {
    utl::error FLW 56 "the chain record does not name [$moved getName] and [$neighbour getName]"
  }
  set beside [lindex $lines [expr {$side eq "head" ? $at - 1 : $at + 1}]]
  set outer [expr {[string trim $beside] eq "" || [string match "Scan chain*" $beside]}]
  if {($side eq "head") != $outer} {
    incr at
  }
  set lines [linsert $lines $at "  [$moved getName]"]
  set channel [open $file w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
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

  # The allocator's registers are clocked 1.0 ns after the rest (top_cts.tcl), and the port budgets
  # count from the mean arrival, so no chain may start or end on one: the chain's first other register
  # moves to its head, and the scan input and the chain's record move with it.
  if {[regexp $::late_pattern [$first getName]]} {
    set index 0
    while {[incr index] < [llength $order] - 1 && [regexp $::late_pattern [[lindex $order $index] getName]]} {}
    if {$index >= [llength $order] - 1} {
      utl::error FLW 57 "a scan chain holds only registers of the allocator's clock"
    }
    set moved [lindex $order $index]
    set into_moved [[$moved findITerm SCD] getNet]
    set successor [lindex $order [expr {$index + 1}]]
    set scan_input [[$first findITerm SCD] getNet]
    [$successor findITerm SCD] disconnect
    [$successor findITerm SCD] connect $into_moved
    [$moved findITerm SCD] disconnect
    [$moved findITerm SCD] connect $scan_input
    [$first findITerm SCD] disconnect
    [$first findITerm SCD] connect [[$moved findITerm Q] getNet]
    move_in_record $out/scan_chains.txt $moved $first head
    puts "scan: [$moved getName] moved to the head of its chain, before [$first getName]"
    set first $moved
    set order [linsert [lreplace $order $index $index] 0 $moved]
  }

  # No chain may end on a synchronizer's first stage or on an allocator register, so the chain's last
  # other register moves to its end, and the chain's output and its record move with it.
  if {[string match *sync_stage1* [$last getName]] || [regexp $::late_pattern [$last getName]]} {
    set index [llength $order]
    while {[incr index -1] >= 0 && ([string match *sync_stage1* [[lindex $order $index] getName]] ||
                                    [regexp $::late_pattern [[lindex $order $index] getName]])} {}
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
    move_in_record $out/scan_chains.txt $moved $last end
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

# Synthesis buffers are removed, since repair buffers the placed nets again. Then every port but the
# clocks gets its buffer, which the placer puts beside its pin: a link port's in the side margin's rows
# between its die pin and its partition's pin, so that the link nets can be repaired where they enter.
# The test ports are released from their case analysis, which buffer_ports would skip.
remove_buffers
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
set_case_analysis 0 $test_ports

# The buffers of the ports on the side edges start at the end of the row nearest to their pin and are
# held there while the band is placed; the legalizer spreads them along the rows afterwards. The APB
# ports on the north edge lie over the corridors, with no row within reach, so the placer puts their
# buffers.
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set edge_rows(west) {}
set edge_rows(east) {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$core xMin]} {
    lappend edge_rows(west) $row
  }
  if {[$box xMax] > [$core xMax] - $site_width} {
    lappend edge_rows(east) $row
  }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    continue
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[regexp {^(input|output)\d+$} [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach row $edge_rows($side) {
    set row_box [$row getBBox]
    set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $row
      set nearest_distance $distance
    }
  }
  if {$nearest eq "" || $nearest_distance > round(20.0 * $dbu)} {
    utl::error FLW 57 "no row within 20 um of port [$bterm getName]"
  }
  set row_box [$nearest getBBox]
  set x [expr {$side eq "west" ? [$row_box xMin] : [$row_box xMax] - [[$buffer getMaster] getWidth]}]
  $buffer setOrient [$nearest getOrient]
  $buffer setLocation $x [$row_box yMin]
  $buffer setPlacementStatus FIRM
  lappend port_buffers $buffer
}
puts "placement: [llength $port_buffers] port buffers held at their pins on the side edges"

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
  # the allocator's output registers take the names of the nets that they drive, and so do the
  # registers that it reads; a register that resets to one drives its net through an inverter, since
  # the kit has no set flip-flop, so the nets below miss it and it is taken by name (in release 1.7
  # three of the ejection room's five registers and two of its five less one were left free, landed
  # 800 um east of the allocator, and the decision crossed that distance twice)
  foreach pattern {u_alloc.* gnt_valid* chg_* grant_* inject_hold_q* u_inject.grant* u_eject.charge_valid*
                   eject_room* flits* inject_req_* u_inject.desc_count_q*} {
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

# Each register's place in the block follows a placement without the block: the registers fill the
# block's columns west to east in the order of their x there, and each column south to north in the
# order of their y, so that the block keeps the registers' arrangement around their logic rather than
# the netlist's order. The placed slack still moves by some tenths of a nanosecond with this
# arrangement (run record: Top setup: the allocator's one-cycle decision, After
# release 1.7).
global_placement -density $place_density
set by_x {}
foreach inst $held {
  lassign [$inst getLocation] x y
  lappend by_x [list $inst $x $y]
}
set by_x [lsort -integer -index 1 $by_x]
set rows [llength $band_rows]
set ordered {}
for {set first 0} {$first < [llength $by_x]} {incr first $rows} {
  foreach entry [lsort -integer -index 2 [lrange $by_x $first [expr {$first + $rows - 1}]]] {
    lappend ordered [lindex $entry 0]
  }
}
set held $ordered
set band_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $band_rows]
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

# The allocator's registers hang on a root 1.0 ns after the rest once the tree is built (alloc_offset
# in top_cts.tcl). Placement and its repair see that latency on their clock pins, since with ideal
# clocks the switch requests would look 1.0 ns short and pull the allocator's logic toward the
# partitions, away from its own loop.
set alloc_offset 1.0
set late_clock_pins {}
foreach pin [get_pins -quiet [all_registers -clock_pins -clock clk]] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ne "rtr_port" && [regexp $::late_pattern [[sta::sta_to_db_inst $cell] getName]]} {
    lappend late_clock_pins $pin
  }
}
set_clock_latency $alloc_offset $late_clock_pins
puts "placement: [llength $late_clock_pins] allocator clock pins $alloc_offset ns late"

# the band is placed timing driven and without cell padding, because the routability-driven
# inflation already spreads it and padding made the band too full for the allocator to stay together
global_placement -density $place_density -routability_driven -timing_driven
foreach inst [concat $held $port_buffers] {
  $inst setPlacementStatus PLACED
}
