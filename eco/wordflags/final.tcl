# Etching-ACD release 1.1 ECO: count and write the final database

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/lib/checks.tcl
source $::env(FLOW)/etching_acd/setup.tcl

# Read the repaired database with the tree built
set ::clock_tree_built 1
set build $::env(BUILD)
load_stage eco
set block [ord::get_db_block]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
source $build/reports/base_cells.tcl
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

# Count the changes against the released database
set counts [dict create base_instances 0 added 0 removed 0 moved 0 resized 0 clock_cells_changed 0]
set lists [dict create added {} removed {} moved {} resized {}]
set clock_cells [dict merge $base_clock_cells [clock_cells]]
set current [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set current $name 1
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set change ""
  if {![dict exists $base $name]} {
    dict incr counts added
    dict lappend lists added $name
    set change added
  } else {
    lassign [dict get $base $name] master location orient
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
  if {$change ne "" && $change ne "added" && [dict exists $clock_cells $name]} {
    dict incr counts clock_cells_changed
    puts "FLOW FAIL clock cell $name $change"
  }
}
dict for {name record} $base {
  if {[[[ord::get_db] findMaster [lindex $record 0]] isFiller]} {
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
foreach inst [dict get $lists added] {
  set inst [$block findInst $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict incr counts clock_cells_changed
      puts "FLOW FAIL new cell [$inst getName] drives a clock net"
    }
  }
}
set disturbed [expr {[dict get $counts added] + [dict get $counts moved]}]
set percent [expr {100.0 * $disturbed / [dict get $counts base_instances]}]
set lines {}
dict for {name count} $counts {
  lappend lines [format "%-28s %d" $name $count]
}
lappend lines {*}$edit_lines
lappend lines [format "%-28s %.3f" disturbed_pct $percent]
set report [open $build/reports/eco_changes.txt w]
puts $report "Release 1.1 changes against the released database"
foreach line $lines {
  puts $report $line
  puts "FLOW wordflags $line"
}
dict for {kind names} $lists {
  puts $report "$kind: [lsort -dictionary $names]"
}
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
exec klayout -zz -r $::env(FLOW)/lib/picture.py -rd def=$build/final.def -rd lefs=$lefs \
  -rd out=$build/final.png -rd routed=1 2>@1

# Extracted figures in a session of their own
set ::env(EXTRACT_STAGE) final
exec $openroad -exit -no_splash $::env(FLOW)/etching_acd/extract.tcl >@ stdout 2>@ stderr

write_stage_report final {*}$lines
set failed [check_stage final]
if {$failed > 0 || [dict get $counts clock_cells_changed] > 0} {
  exit 1
}
