# Etching-ACD release 1.2 ECO: area recovery after the repair rounds
#
# The edit and its repairs add standard-cell area, and the floorplan check
# (scripts/check_floorplan.py) holds the routed utilization to 55 to 57%,
# around the 56% of *Etching-ACD specification*, section *Floorplan*. Where the repaired database lies
# above TARGET_PCT, this step takes combinational cells one drive strength
# down, largest saving first, until it is back at the target:
#
# - no clock cell, no cell on a clock net and no driver of an SRAM input
#   (whose slew limit is 0.6 ns) changes;
# - the cell's output has at least SETUP_MIN_NS of setup slack in the
#   function mode's case analysis, read on the last round's extraction,
#   and still has after the change; a cell with no constrained path there
#   is left as it is, since it serves only the test modes;
# - the drivers of its inputs have at least SETUP_MIN_NS too, or no
#   constrained path, since their nets are routed again and their loads
#   change; a cell on a net from an input port is left as it is;
# - with the test enables free, after the change, the output and the
#   drivers of the inputs have at least HOLD_MIN_NS of hold slack, so that
#   neither the smaller cell nor its lighter input load brings a hold path
#   near its limit;
# - the output's slew at the slow corner stays under SLEW_MAX_NS after the
#   change, and no slew, capacitance or fanout limit is broken.
#
# Each smaller cell keeps its origin, so it lies inside its old footprint
# and nothing moves. The nets on the changed cells are routed again, the
# rows filled, and the stage is extracted in a session of its own. A
# database at or under the target passes through unchanged. The worst
# extracted setup and hold slack must each stay at or above the last round's
# figure or 0.05 ns, whichever is lower, less REROUTE_NS; 0.05 ns is the
# margin under which a repair round repairs setup or hold, so the step leaves
# nothing that a round would take up. REROUTE_NS allows for the routing,
# which moves wires of nearby nets too and with them the coupling of paths
# that the step did not choose: on revision B the worst hold at fast went from
# 0.0505 to 0.0499 ns, and on the base revision the net of the worst setup
# path, none of whose cells changed, gained 15 fF (run replaywords-3). No
# slew, capacitance or fanout limit may be broken; the step fails otherwise.

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/lib/checks.tcl
source $::env(FLOW)/etching_acd/setup.tcl

set TARGET_PCT 56.9
set SETUP_MIN_NS 2.0
set HOLD_MIN_NS 0.15
set SLEW_MAX_NS 1.0
set REROUTE_NS 0.005

set ::clock_tree_built 1
set build $::env(BUILD)
load_stage eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
detailed_route_set_default_via Via2_YX_wire
foreach {layer adjustment} {Metal2 0.45 Metal3 0.30 Metal4 0.05 Metal5 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macros}]
  return [list $cells $free]
}
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

lassign [cell_area] area_before free
set target [expr {$TARGET_PCT / 100.0 * $free}]
set excess [expr {$area_before - $target}]
puts [format "FLOW area before %.0f um2, %.3f%%, target %.0f um2 at %.1f%%" \
  $area_before [expr {100.0 * $area_before / $free}] $target $TARGET_PCT]

set changed {}
set recovered 0.0
if {$excess > 0} {
  # The last round's extraction, made again here if that round had
  # nothing to repair and passed its database through unextracted
  if {![file exists $build/eco.extracted.tcl] || [file mtime $build/eco.extracted.tcl] < [file mtime $build/eco.odb]} {
    set ::env(EXTRACT_STAGE) eco
    exec [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}] -exit -no_splash \
      $::env(FLOW)/etching_acd/extract.tcl >@ stdout 2>@ stderr
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build/eco.$corner.spef
  }
  # Its figures, which the step's own extraction is held to
  source $build/eco.extracted.tcl
  set before $::extracted
  set setup_before [expr {min([dict get $before setup_slow], [dict get $before setup_fast])}]
  set hold_before [expr {min([dict get $before hold_slow], [dict get $before hold_fast])}]
  puts [format "FLOW area extracted worst setup %.3f ns, worst hold %.3f ns before" $setup_before $hold_before]

  # Combinational cells with a smaller drive of the same function
  set families {buf inv nand2 nand2b nand3 nand3b nand4 nor2 nor2b nor3 nor4 and2 and3 and4 or2 or3 or4
    a21o a21oi a22oi a221oi o21ai xnor2 xor2 mux2}
  set sizes {16 8 4 2 1}
  set dont_use [dict create]
  foreach name $::dont_use_cells {
    dict set dont_use $name 1
  }
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_([a-z0-9]+)_([0-9]+)$} $master -> family size] || [lsearch -exact $families $family] < 0} {
      continue
    }
    set smaller ""
    foreach next [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end] {
      set name sg13g2_${family}_$next
      if {[[ord::get_db] findMaster $name] ne "NULL" && ![dict exists $dont_use $name]} {
        set smaller $name
        break
      }
    }
    set name [$inst getName]
    if {$smaller eq "" || [$inst isDoNotTouch] || [string match {*[\\\[\]]*} $name]} {
      continue
    }
    set clock 0
    set macro 0
    set output ""
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set clock 1
      }
      if {[$iterm isOutputSignal]} {
        set output [[$iterm getMTerm] getName]
        foreach load [$net getITerms] {
          if {[[[$load getInst] getMaster] isBlock]} {
            set macro 1
          }
        }
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $net
      }
    }
    # SRAM inputs have a slew limit of 0.6 ns, and their drivers were sized for it
    if {$clock || $macro || $output eq ""} {
      continue
    }
    lappend candidates [list $name $master $smaller [expr {[master_area $master] - [master_area $smaller]}] $output $inputs]
  }

  # Setup slack in the function mode's case analysis; the test enables are
  # freed only at the end, for the hold check after the change
  set chosen {}
  foreach candidate $candidates {
    lassign $candidate name master smaller gain output inputs
    set slack [get_property [get_pins $name/$output] slack_max]
    if {![string is double -strict $slack] || $slack < $SETUP_MIN_NS || $slack >= 1e6} {
      continue
    }
    # The input nets are routed again too, which changes their drivers'
    # loads, so their drivers need the same slack to spare; an input port
    # is not taken
    set spare 1
    foreach net $inputs {
      if {[llength [$net getBTerms]] > 0} {
        set spare 0
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
          if {[string is double -strict $driver] && $driver < $SETUP_MIN_NS} {
            set spare 0
          }
        }
      }
    }
    if {$spare} {
      lappend chosen [list {*}$candidate $slack]
    }
  }
  puts "FLOW area candidates [llength $candidates], [llength $chosen] with setup slack to spare"

  # Largest saving first, then most setup slack (lsort keeps the order of
  # equals). Downsize until the target and a tenth more are met, for the
  # cells that the hold check gives back, then give back each cell that
  # drives a net that breaks a slew, capacitance or fanout limit, and go on
  # down the list while the target is not met.
  set chosen [lsort -real -decreasing -index 6 $chosen]
  set chosen [lsort -real -decreasing -index 3 $chosen]
  set aim [expr {1.1 * $excess}]
  set drivers [dict create]
  set next 0
  while {$recovered < $aim && $next < [llength $chosen]} {
    while {$recovered < $aim && $next < [llength $chosen]} {
      lassign [lindex $chosen $next] name master smaller gain output inputs
      incr next
      set cell [get_cells $name]
      set pin [get_pins $name/$output]
      replace_cell $cell $smaller
      set slew [get_property $pin slew_max]
      set slack [get_property $pin slack_max]
      if {$slew > $SLEW_MAX_NS || $slack < $SETUP_MIN_NS} {
        replace_cell $cell $master
        continue
      }
      dict set drivers $name [list $name $master $smaller $output $inputs]
      set recovered [expr {$recovered + $gain}]
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+/\S+)\s} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [get_name [get_cells -of_objects $driver]]
        if {[dict exists $drivers $inst]} {
          lassign [dict get $drivers $inst] name master smaller
          replace_cell [get_cells $name] $master
          set recovered [expr {$recovered - ([master_area $master] - [master_area $smaller])}]
          dict unset drivers $inst
          puts "FLOW area $name back to $master: $line"
        }
      }
    }
  }
  # No worst setup slack is read here: after a few hundred changes in one
  # session, OpenSTA's worst slack read -7.1 ns while report_checks in the
  # same session, and a fresh session, read +0.110 ns (run replaywords-2).
  # The step's own extraction judges the result.

  # Hold with the test enables free: give back each cell whose output or
  # whose inputs' drivers have less than HOLD_MIN_NS
  set held [free_case_ports]
  set hold_backs 0
  dict for {inst entry} $drivers {
    lassign $entry name master smaller output inputs
    set hold [get_property [get_pins $name/$output] slack_min]
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set slack [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_min]
          set hold [expr {min($hold, $slack)}]
        }
      }
    }
    if {$hold < $HOLD_MIN_NS} {
      replace_cell [get_cells $name] $master
      set recovered [expr {$recovered - ([master_area $master] - [master_area $smaller])}]
      dict unset drivers $inst
      incr hold_backs
    }
  }
  set changed [lmap entry [dict values $drivers] {lrange $entry 0 2}]
  foreach entry $changed {
    puts "area: downsized [join $entry { }]"
  }
  puts [format "FLOW area %d cells downsized, %d given back for hold, %.0f um2" \
    [llength $changed] $hold_backs $recovered]
  if {$recovered < $excess} {
    puts [format "FLOW FAIL area: %.0f um2 recovered of the %.0f um2 over the target" $recovered $excess]
    exit 1
  }

  # Route the nets on the changed cells again
  remove_fillers
  global_route -start_incremental
  set nets [dict create]
  foreach entry $changed {
    foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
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
  puts "FLOW area nets unrouted [dict size $nets]"
  global_route -end_incremental -congestion_report_file $build/reports/area_congestion.rpt
  set route_args [list -verbose 1 -output_drc $build/reports/area_drc.rpt]
  detailed_route {*}$route_args
  # a diode beside each violating gate, in a free place, as the repair rounds
  # place them: the router's repair_antennas crashes on the edited database
  # (Signal 11 in RepairAntennas::setDiodeLoc)
  source $::env(ECO)/place.tcl
  set rounds 0
  set diodes 0
  while {[check_antennas -report_file $build/reports/area_antennas_$rounds.txt] > 0 && $rounds < 3} {
    set gates {}
    set gate ""
    set file [open $build/reports/area_antennas_$rounds.txt]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> name pin]} {
        set gate [list $name $pin]
      } elseif {[string match "*(VIOLATED)*" $line] && $gate ne ""} {
        lappend gates $gate
      }
    }
    close $file
    if {[llength $gates] == 0} {
      error "area: check_antennas counts violations that its report does not name"
    }
    incr rounds
    global_route -start_incremental
    foreach gate [lsort -unique $gates] {
      lassign $gate name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "area: the antenna report names $name, which the database does not hold"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      incr diodes
      set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] replaywords_area_antenna_$diodes]
      [$diode findITerm A] connect $net
      $diode setPlacementStatus PLACED
      if {[[$inst getMaster] isBlock]} {
        # an SRAM input: beside the pin, on the macro's edge, since rows may lie
        # nowhere near the macro's origin
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lassign [$inst getLocation] x y
      }
      settle $diode $x $y
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "FLOW area antenna round $rounds: [llength [lsort -unique $gates]] diodes"
    global_route -end_incremental
    detailed_route {*}$route_args
  }
  # the legalizer learns the diodes, every cell locked, before the fill
  if {$diodes > 0} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  puts "FLOW area antenna rounds $rounds"
}
set antennas [check_antennas -report_file $build/reports/area_antennas.txt]
save_stage area

set markers 0
if {[file exists $build/reports/area_drc.rpt]} {
  set file [open $build/reports/area_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
}

lassign [cell_area] area_after free
set lines [list [format "%-28s %d" area_cells_downsized [llength $changed]] \
  [format "%-28s %.0f" area_recovered_um2 [expr {$area_before - $area_after}]] \
  [format "%-28s %.3f" area_utilization_pct [expr {100.0 * $area_after / $free}]] \
  [format "%-28s %d" area_router_markers $markers] \
  [format "%-28s %d" area_antenna_violations $antennas]]
set failed 0
if {[llength $changed] > 0} {
  # The changed database on a fresh extraction, in a session of its own
  set ::env(EXTRACT_STAGE) area
  file delete $build/area.extracted.tcl
  exec [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}] -exit -no_splash \
    $::env(FLOW)/etching_acd/extract.tcl >@ stdout 2>@ stderr
  source $build/area.extracted.tcl
  set after $::extracted
  foreach corner {slow fast} {
    foreach kind {setup hold} {
      lappend lines [format "%-28s %.3f" area_${kind}_wns_${corner}_ns [dict get $after ${kind}_$corner]]
    }
  }
  foreach kind {slew capacitance fanout} {
    lappend lines [format "%-28s %d" area_${kind}_violations [dict get $after ${kind}_violations]]
    incr failed [dict get $after ${kind}_violations]
  }
  set setup_now [expr {min([dict get $after setup_slow], [dict get $after setup_fast])}]
  set hold_now [expr {min([dict get $after hold_slow], [dict get $after hold_fast])}]
  if {$setup_now < min($setup_before, 0.05) - $REROUTE_NS
      || $hold_now < min($hold_before, 0.05) - $REROUTE_NS} {
    puts [format "FLOW FAIL area: worst setup %.4f ns and hold %.4f ns after, %.4f and %.4f before" \
      $setup_now $hold_now $setup_before $hold_before]
    incr failed
  }
}
foreach line $lines {
  puts "FLOW $line"
}
write_stage_report area {*}$lines
incr failed [check_stage area]
incr failed [expr {$markers + $antennas}]
if {$failed > 0} {
  exit 1
}
