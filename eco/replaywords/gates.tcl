# Etching-ACD release 1.2 ECO: clock gate enables proved against the new netlist
#
# The edit (eco.tcl) matches a clock gate of the layout whose name the new
# netlist lacks by the random-simulation signature of its enable. Three
# gates of the replay's address and length counters (25 registers) kept
# their release 1.1 enable that way, which differs from release 1.2's only
# when the formatter's fold count meets a rare value. This step runs the
# patch finder again on the area step's database, with each gate matched
# to the gate of the new netlist that clocks the same registers and its
# enable proved equal by SAT or else rewired (gate_patch.py, made from
# cone_patch.py by eco/replaywords/gates.patch). It places the new cells,
# routes the touched nets again, places antenna diodes as the edit does,
# and is held to the area step's extracted setup and hold like that step.
# It repairs nothing: a new path that misses fails the step.

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/lib/checks.tcl
source $::env(FLOW)/etching_acd/setup.tcl

# Read the area step's database with the tree built
set ::clock_tree_built 1
set eco $::env(ECO)
set build $::env(BUILD)
load_stage area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]

set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
if {[$block findVia Via2_YX_wire] ne "NULL"} {
  detailed_route_set_default_via Via2_YX_wire
}
foreach {layer adjustment} {Metal2 0.45 Metal3 0.30 Metal4 0.05 Metal5 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Record every instance of the area step's database
set base [dict create]
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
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
source $eco/place.tcl

# Write the layout's netlist and cell places for the patch
write_verilog $build/gates_base.v
set file [open $build/gates_base_places.txt w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $file "[$inst getName] [[$inst getMaster] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]"
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        set box [$iterm getBBox]
        puts $file "[$inst getName]/[[$iterm getMTerm] getName] pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]"
      }
    }
  }
}
close $file

# Compute the edit from the changed RTL's netlist, with the edit's scan
# chain list, which this step must leave as it is
set liberty [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib]
exec $python $eco/gate_patch.py --layout $build/gates_base.v --places $build/gates_base_places.txt \
  --new $::env(NETLIST) --chains $build/reports/scan_chains.txt --liberty {*}$liberty \
  --out $build/reports/gates_edit.tcl --chains-out $build/reports/gates_scan_chains.txt \
  --report $build/reports/gates_patch.txt --inserted scan_out* >@ stdout 2>@ stderr
if {[exec cat $build/reports/scan_chains.txt] ne [exec cat $build/reports/gates_scan_chains.txt]} {
  puts "FLOW FAIL gates: the patch changed the scan chain list"
  exit 1
}

# Global routes of the area step, which the incremental route then changes
global_route -start_incremental

# Apply the edit
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}
proc wf_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "net $name is already in the database"
  }
  odb::dbNet_create [ord::get_db_block] $name
}
proc wf_cell {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name of $master"
  }
}
proc wf_connect {name pin net_name} {
  set inst [[ord::get_db_block] findInst $name]
  set net [[ord::get_db_block] findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "wf_connect $name $pin $net_name: missing instance or net"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}
proc wf_disconnect {name pin} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
}
set targets [dict create]
proc wf_place {name x y} {
  dict set ::targets $name [list $x $y]
}
source $build/reports/gates_edit.tcl

# Remove the logic that the edit leaves without loads, back to registers
set removed {}
set sweep [dict keys $touched]
while {[llength $sweep] > 0} {
  set next {}
  foreach name $sweep {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]
        || [dict exists $base_clock_cells [$driver getName]]} {
      continue
    }
    set outputs_loaded 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set outputs_loaded 1
      }
    }
    if {$outputs_loaded} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $driver} {
        lappend removed [$inst getName]
        vacate $inst
        odb::dbInst_destroy $inst
      }
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![$input isSpecial] && [$iterm isInputSignal]} {
        lappend next [$input getName]
      }
    }
    lappend removed [$driver getName]
    vacate $driver
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set sweep [lsort -unique $next]
}
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}
puts "FLOW gates removed [llength $removed] cells without loads"

# Settle the new cells at their places, registers first
set new_cells {}
foreach name [concat $wf_new_registers $wf_new_cells] {
  set inst [$block findInst $name]
  lassign [dict get $targets $name] x y
  $inst setPlacementStatus PLACED
  settle $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  lappend new_cells $inst
}
puts "FLOW gates placed [llength $new_cells] new cells"

# Legalize with every cell of the area step locked, so that only the new
# cells move, as the edit does after its repairs
proc refresh_legalizer {{lock_all 0}} {
  global block base
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ($lock_all || [dict exists $base [$inst getName]])} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  dict for {name place} $::settled {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] ne $place} {
      incr moved
    }
  }
  puts "FLOW gates legalizer moved $moved new cells"
}
set repaired {}
refresh_legalizer

# Unroute every touched net and every net on a new or changed cell, and route them again
foreach inst [concat $new_cells $repaired] {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set nets [dict create]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  dict set nets $name $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "FLOW gates unrouted [dict size $nets] nets"
global_route -end_incremental -congestion_report_file $build/reports/gates_congestion.rpt
set route_args [list -verbose 1 -output_drc $build/reports/gates_drc.rpt]
detailed_route {*}$route_args

# Repair antennas with a diode at each violating gate, in a free place
# beside it, at most three rounds. The router's own repair crashed here
# (Signal 11 in RepairAntennas::setDiodeLoc) on this database, whose fill
# the settling above had cut.
set rounds 0
set diodes {}
while {[check_antennas -report_file $build/reports/gates_antennas_$rounds.txt] > 0 && $rounds < 3} {
  set gates {}
  set gate ""
  set file [open $build/reports/gates_antennas_$rounds.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> name pin]} {
      set gate [list $name $pin]
    } elseif {[string match "*(VIOLATED)*" $line] && $gate ne ""} {
      lappend gates $gate
    }
  }
  close $file
  incr rounds
  global_route -start_incremental
  foreach gate [lsort -unique $gates] {
    lassign $gate name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "antenna report names $name, which the database does not hold"
    }
    set net [[$inst findITerm $pin] getNet]
    if {[$net getSigType] eq "CLOCK"} {
      error "antenna violation on clock net [$net getName] at $name/$pin"
    }
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] REPLAYWORDS_GATES_ANTENNA_[expr {[llength $diodes] + 1}]]
    [$diode findITerm A] connect $net
    $diode setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    settle $diode $x $y
    lappend diodes $diode
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set nets [$net getName] $net
  }
  puts "FLOW gates antenna round $rounds: [llength [lsort -unique $gates]] diodes"
  global_route -end_incremental
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $build/reports/gates_antennas.txt]

# Router markers left after the last iteration
set markers 0
set file [open $build/reports/gates_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $file

# Fill the freed sites and connect the new cells to the rails, with the
# legalizer first brought up to date, since it does not know the diodes
# and placed fill over one of them. Every cell is locked then, since a
# cell that moved now would leave its routed wires behind.
refresh_legalizer 1
filler_placement -prefix REPLAYWORDS_GATES_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

save_stage gates

# The changed database on a fresh extraction, in a session of its own,
# held to the area step's extraction as that step is held to the last
# round's: worst setup and hold each at or above that figure or 0.05 ns,
# whichever is lower, less REROUTE_NS
set REROUTE_NS 0.005
source $build/area.extracted.tcl
set before $::extracted
set ::env(EXTRACT_STAGE) gates
file delete $build/gates.extracted.tcl
exec $openroad -exit -no_splash $::env(FLOW)/etching_acd/extract.tcl >@ stdout 2>@ stderr
source $build/gates.extracted.tcl
set after $::extracted
set lines [list [format "%-28s %d" gates_new_cells [llength $new_cells]] \
  [format "%-28s %d" gates_removed_cells [llength $removed]] \
  [format "%-28s %d" gates_nets_rerouted [dict size $nets]] \
  [format "%-28s %d" gates_router_markers $markers] \
  [format "%-28s %d" gates_antenna_rounds $rounds] \
  [format "%-28s %d" gates_antenna_violations $antennas]]
set failed [expr {$markers + $antennas}]
foreach corner {slow fast} {
  foreach kind {setup hold} {
    lappend lines [format "%-28s %.3f" gates_${kind}_wns_${corner}_ns [dict get $after ${kind}_$corner]]
  }
}
foreach kind {slew capacitance fanout} {
  lappend lines [format "%-28s %d" gates_${kind}_violations [dict get $after ${kind}_violations]]
  incr failed [dict get $after ${kind}_violations]
}
set setup_before [expr {min([dict get $before setup_slow], [dict get $before setup_fast])}]
set hold_before [expr {min([dict get $before hold_slow], [dict get $before hold_fast])}]
set setup_now [expr {min([dict get $after setup_slow], [dict get $after setup_fast])}]
set hold_now [expr {min([dict get $after hold_slow], [dict get $after hold_fast])}]
if {$setup_now < min($setup_before, 0.05) - $REROUTE_NS
    || $hold_now < min($hold_before, 0.05) - $REROUTE_NS} {
  puts [format "FLOW FAIL gates: worst setup %.4f ns and hold %.4f ns after, %.4f and %.4f before" \
    $setup_now $hold_now $setup_before $hold_before]
  incr failed
}
foreach line $lines {
  puts "FLOW $line"
}
write_stage_report gates {*}$lines
incr failed [check_stage gates]
if {$failed > 0} {
  exit 1
}
