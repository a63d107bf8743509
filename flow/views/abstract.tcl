# Etching-ACD abstract, netlists and pin list

if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}
set top $::env(TOP)
set out $::env(OUT)
read_db $::env(FROM)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "views: read $::env(FROM)/final.odb"

# Block every layer that the layout uses, except at the pins
write_abstract_lef -bloat_occupied_layers $out/$top.lef
puts "views: wrote $out/$top.lef"

# Leave fill and antenna diodes out of the logic netlist
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[[[ord::get_db] findMaster $master] getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    lappend physical $master
  }
}
puts "views: physical cells $physical"
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd $out/$top.physical.v
puts "views: wrote $out/$top.v and $out/$top.physical.v"

# List the signal pins by edge, each edge from its west or south end
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
      set along $y
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
      set along $y
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
      set along $x
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
      set along $x
    } else {
      error "pin [$bterm getName] at ($x, $y) um is on no edge of the die"
    }
    lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] [$layer getName] $x $y]
  }
}
set file [open $out/$top.pins.txt w]
puts $file [format "%-6s %-16s %-7s %-7s %9s %9s" "# edge" pin direction layer x_um y_um]
foreach pin [lsort -index 0 [lsort -index 1 -real $pins]] {
  lassign $pin edge along name direction layer x y
  puts $file [format "%-6s %-16s %-7s %-7s %9.2f %9.2f" $edge $name $direction $layer $x $y]
}
close $file
puts "views: wrote [llength $pins] pins to $out/$top.pins.txt"
