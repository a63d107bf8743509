# Etching-ACD revision B ECO

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/lib/checks.tcl
source $::env(FLOW)/etching_acd/setup.tcl

# Read the copy of the base revision's final database with the
# constraints of revision B and the tree built
set ::clock_tree_built 1
set eco $::env(ECO)
set build $::env(BUILD)
load_stage base
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]

set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
# Keep the route stage's Via2 where the database holds it
if {[$block findVia Via2_YX_wire] ne "NULL"} {
  detailed_route_set_default_via Via2_YX_wire
}
foreach {layer adjustment} {Metal2 0.45 Metal3 0.30 Metal4 0.05 Metal5 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Record every instance of the base revision
set base [dict create]
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Clock cells, the drivers of clock nets, which the ECO must leave alone
proc clock_cells {} {
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set cells [[$iterm getInst] getName] 1
        }
      }
    }
  }
  return $cells
}
set base_clock_cells [clock_cells]

# Rows by their lower edge, for the sites of moved and grown cells
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set site_origin [lindex [lindex [dict get $rows [$core yMin]] 0] 0]

# Occupied sites of each row, every cell but fill, and the fill by row
set occupied [dict create]
set fill [dict create]
proc occupy {inst} {
  set box [$inst getBBox]
  dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
proc vacate {inst} {
  set box [$inst getBBox]
  set kept {}
  foreach span [dict get $::occupied [$box yMin]] {
    if {[lindex $span 2] ne [$inst getName]} {
      lappend kept $span
    }
  }
  dict set ::occupied [$box yMin] $kept
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  } elseif {![[$inst getMaster] isBlock]} {
    occupy $inst
  }
}

# Remove the fill under a span of a row
set fill_removed {}
proc clear_fill {left bottom width} {
  global block fill
  if {![dict exists $fill $bottom]} {
    return
  }
  set kept {}
  foreach span [dict get $fill $bottom] {
    lassign $span x0 x1 name
    if {$x0 < $left + $width && $x1 > $left} {
      lappend ::fill_removed $name
      odb::dbInst_destroy [$block findInst $name]
    } else {
      lappend kept $span
    }
  }
  dict set fill $bottom $kept
}

# Nearest free place for a width near x and y, where only fill lies
# today: within 60 sites and 3 rows, else within 250 sites and 10 rows
proc free_place {width x y} {
  foreach {sites lines} {60 3 250 10} {
    set place [free_place_within $width $x $y $sites $lines]
    if {$place ne ""} {
      return $place
    }
  }
  return ""
}
proc free_place_within {width x y sites lines} {
  global rows occupied site_width row_height site_origin
  set reach [expr {$sites * $site_width}]
  set x [expr {$site_origin + round(double($x - $site_origin) / $site_width) * $site_width}]
  set candidates {}
  for {set step [expr {-$lines}]} {$step <= $lines} {incr step} {
    set row_y [expr {$y + $step * $row_height}]
    if {![dict exists $rows $row_y]} {
      continue
    }
    set near {}
    if {[dict exists $occupied $row_y]} {
      foreach span [dict get $occupied $row_y] {
        if {[lindex $span 1] > $x - $reach - $width && [lindex $span 0] < $x + $reach + $width} {
          lappend near $span
        }
      }
    }
    for {set offset [expr {-$sites}]} {$offset <= $sites} {incr offset} {
      set left [expr {$x + $offset * $site_width}]
      set right [expr {$left + $width}]
      set inside ""
      foreach segment [dict get $rows $row_y] {
        if {$left >= [lindex $segment 0] && $right <= [lindex $segment 1]} {
          set inside [lindex $segment 2]
        }
      }
      if {$inside eq ""} {
        continue
      }
      set clear 1
      foreach span $near {
        if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend candidates [list [expr {abs($offset) * $site_width + abs($step) * $row_height}] $left $row_y $inside]
      }
    }
  }
  if {[llength $candidates] == 0} {
    return ""
  }
  return [lrange [lindex [lsort -integer -index 0 $candidates] 0] 1 end]
}

# Place a cell at the nearest free place and take the fill from under it
proc settle {inst x y} {
  vacate $inst
  set width [[$inst getMaster] getWidth]
  set place [free_place $width $x $y]
  if {$place eq ""} {
    error "no free place for [$inst getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  }
  lassign $place left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  occupy $inst
  clear_fill $left $bottom $width
}

# Global routes of the base, which the incremental route then changes
global_route -start_incremental

# Move the decision pins to the south edge in the frame synchronizer's order
set pins {}
set file [open $eco/pin_order.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name direction layer x y
  lappend pins $name $x
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.20 0.72} -placed_status
}
close $file
puts "FLOW revb moved [expr {[llength $pins] / 2}] pins to the south edge"

# Move each port buffer into the first row beside its pin, and drop the
# antenna diodes that guarded its old routes
set port_buffers {}
set diodes_removed {}
foreach {name x} $pins {
  set iterms [[[$block findBTerm $name] getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "$name has [llength $iterms] instance pins, expected its port buffer alone"
  }
  set buffer [[lindex $iterms 0] getInst]
  lappend port_buffers $buffer
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes_removed [$inst getName]
        vacate $inst
        odb::dbInst_destroy $inst
      }
    }
  }
  set width [[$buffer getMaster] getWidth]
  settle $buffer [expr {round($x * $dbu) - $width / 2}] [$core yMin]
}
puts "FLOW revb moved [llength $port_buffers] port buffers, removed diodes $diodes_removed"

# Size the dec_ready fan-out on the moved database, in a session with the
# slow corner alone, and apply the sizes here
write_db $build/eco_moved.odb
set ::env(ODB) $build/eco_moved.odb
set ::env(CORNER) slow
set ::env(SPEF) ""
set ::env(REPORT) $build/reports/eco_moved_slow.txt
set ::env(SIZING) $build/reports/eco_sizing.txt
exec $openroad -exit -no_splash $eco/port_timing.tcl >@ stdout 2>@ stderr
unset ::env(SIZING)
file delete $build/eco_moved.odb
set sized {}
set file [open $build/reports/eco_sizing.txt]
foreach line [split [read $file] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3} {
    continue
  }
  lassign $fields name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "sizing list names $name as $old, which the database does not hold"
  }
  replace_cell [get_cells $name] $new
  lappend sized $inst
}
close $file

# Grown cells keep their place where the fill beside them gives room,
# else take the nearest free place
foreach inst $sized {
  lassign [$inst getLocation] x y
  settle $inst $x $y
}
puts "FLOW revb sized [llength $sized] cells, removed [llength $fill_removed] fill cells"

# Legalize the moved and grown cells alone, with every other cell locked
set free [dict create]
foreach inst [concat $port_buffers $sized] {
  dict set free [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {20 8}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Unroute every net on a moved or grown cell, and route them again
set nets [dict create]
foreach inst [concat $port_buffers $sized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "FLOW revb unrouted [dict size $nets] nets"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
set route_args [list -verbose 1 -output_drc $build/reports/eco_drc.rpt]
detailed_route {*}$route_args

# Repair antennas, each diode in a place freed from fill beside its gate,
# at most three rounds
set rounds 0
set diodes {}
while {[check_antennas -report_file $build/reports/eco_antennas_$rounds.txt] > 0 && $rounds < 3} {
  set gates {}
  set gate ""
  set file [open $build/reports/eco_antennas_$rounds.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)/\S+} $line -> name]} {
      set gate $name
    } elseif {[string match "*(VIOLATED)*" $line] && $gate ne ""} {
      lappend gates $gate
    }
  }
  close $file
  incr rounds
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  foreach name [lsort -unique $gates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "antenna report names $name, which the database does not hold"
    }
    lassign [$inst getLocation] x y
    set place [free_place [expr {2 * [$diode getWidth]}] $x $y]
    if {$place ne ""} {
      lassign $place left bottom
      clear_fill $left $bottom [expr {2 * [$diode getWidth]}]
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend diodes $inst
      occupy $inst
    }
  }
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $build/reports/eco_antennas.txt]

# Name the new diodes apart once routed, because the repair reuses the
# names of the diodes removed above, which would then pass for moved ones.
# The router keeps its own copy of the names, so this waits for its end.
set index 0
foreach inst $diodes {
  $inst rename REVB_ANTENNA_[incr index]
}

# Fill the freed sites and connect the new cells to the rails
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
filler_placement -prefix REVB_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fill_added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr fill_added
  }
}
global_connect

# Count the changes against the base revision
set counts [dict create base_instances 0 added 0 removed 0 moved 0 resized 0 fill_removed 0 fill_added $fill_added \
  clock_cells_changed 0]
set lists [dict create added {} removed {} moved {} resized {}]
set clock_cells [dict merge $base_clock_cells [clock_cells]]
set current [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set current $name 1
  set filler [[$inst getMaster] isFiller]
  if {![dict exists $base $name]} {
    if {!$filler} {
      dict incr counts added
      dict lappend lists added $name
    }
    set change added
  } else {
    lassign [dict get $base $name] master location orient
    set change ""
    if {$master ne [[$inst getMaster] getName]} {
      dict incr counts resized
      dict lappend lists resized $name
      set change resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict incr counts moved
      dict lappend lists moved $name
      set change moved
    }
  }
  if {$change ne "" && [dict exists $clock_cells $name]} {
    dict incr counts clock_cells_changed
    puts "FLOW FAIL clock cell $name $change"
  }
}
dict for {name record} $base {
  if {[[[ord::get_db] findMaster [lindex $record 0]] isFiller]} {
    if {![dict exists $current $name]} {
      dict incr counts fill_removed
    }
    continue
  }
  dict incr counts base_instances
  if {![dict exists $current $name]} {
    dict incr counts removed
    dict lappend lists removed $name
    if {[dict exists $clock_cells $name]} {
      dict incr counts clock_cells_changed
      puts "FLOW FAIL clock cell $name removed"
    }
  }
}
set disturbed [expr {[dict get $counts added] + [dict get $counts moved] + [dict get $counts removed]}]
set percent [expr {100.0 * $disturbed / [dict get $counts base_instances]}]
set lines {}
dict for {name count} $counts {
  lappend lines [format "%-28s %d" $name $count]
}
lappend lines [format "%-28s %d" nets_rerouted [dict size $nets]]
lappend lines [format "%-28s %d" antenna_rounds $rounds]
lappend lines [format "%-28s %d" antenna_violations $antennas]
lappend lines [format "%-28s %.3f" disturbed_pct $percent]
set report [open $build/reports/eco_changes.txt w]
puts $report "Revision B changes against the base revision"
foreach line $lines {
  puts $report $line
  puts "FLOW revb $line"
}
dict for {kind names} $lists {
  puts $report "$kind: [lsort -dictionary $names]"
}
puts $report "fill removed: [lsort -dictionary $fill_removed]"
close $report

# Final database, DEF, netlist and GDS, written before extraction, which
# drops the router's patches
save_stage final
write_def $build/final.def
write_verilog $build/final.v
set lefs [join [list $tech_lef $cell_lef {*}$macro_lefs] :]
set gds_files [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  {*}[lmap master $macro_masters {format %s/sg13g2_sram/gds/%s.gds $kit $master}]]
puts [exec klayout -zz -r $::env(FLOW)/lib/stream.py -rd def=$build/final.def \
  -rd lefs=$lefs -rd layer_map=$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
  -rd gds=[join $gds_files :] -rd top=$::env(DESIGN_TOP) -rd out=$build/final.gds 2>@1]

# Extraction in a session of its own, then the port timing at each corner,
# one corner a session, on revision B and on the base revision
set ::env(EXTRACT_STAGE) final
exec $openroad -exit -no_splash $::env(FLOW)/etching_acd/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  foreach {revision odb spef} [list revb $build/final.odb $build/final.$corner.spef \
                                 base $build/base.odb $::env(BASE)/final.$corner.spef] {
    set ::env(ODB) $odb
    set ::env(SPEF) $spef
    set ::env(CORNER) $corner
    set ::env(REPORT) $build/reports/port_timing_${revision}_$corner.txt
    exec $openroad -exit -no_splash $eco/port_timing.tcl >@ stdout 2>@ stderr
  }
}

write_stage_report final {*}$lines
set failed [check_stage final]
if {$failed > 0 || [dict get $counts clock_cells_changed] > 0} {
  exit 1
}
