# Etching-ACD release 1.3 ECO: count the changes and write the final database
#
# The ECO adds antenna diodes and fill, and nothing else: a cell of the
# released database that is removed, moved or resized, an added cell that
# is not an sg13g2_antennanp or fill, or an added cell on a clock net stops
# the step.

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/lib/checks.tcl
source $::env(FLOW)/etching_acd/setup.tcl

set ::clock_tree_built 1
set build $::env(BUILD)
load_stage diodes
set block [ord::get_db_block]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
source $build/reports/base_cells.tcl

set counts [dict create base_instances 0 added 0 removed 0 moved 0 resized 0 other_added 0 clock_nets_touched 0]
set lists [dict create added {} removed {} moved {} resized {}]
set current [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set current $name 1
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $base $name]} {
    dict incr counts added
    dict lappend lists added $name
    if {$master ne "sg13g2_antennanp"} {
      dict incr counts other_added
      puts "FLOW FAIL added cell $name is a $master"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict incr counts clock_nets_touched
        puts "FLOW FAIL added cell $name is on clock net [$net getName]"
      }
    }
    continue
  }
  lassign [dict get $base $name] was location orient
  if {$was ne $master} {
    dict incr counts resized
    dict lappend lists resized $name
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    dict incr counts moved
    dict lappend lists moved $name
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
  }
}
set lines {}
dict for {name count} $counts {
  lappend lines [format "%-28s %d" $name $count]
}
lappend lines {*}$edit_lines
set report [open $build/reports/eco_changes.txt w]
puts $report "Release 1.3 changes against release 1.2's final database"
foreach line $lines {
  puts $report $line
  puts "FLOW diodes $line"
}
dict for {kind names} $lists {
  puts $report "$kind: [lsort -dictionary $names]"
}
close $report
set failed 0
foreach kind {removed moved resized other_added clock_nets_touched} {
  if {[dict get $counts $kind] > 0} {
    puts "FLOW FAIL [dict get $counts $kind] cells $kind"
    incr failed
  }
}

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
incr failed [check_stage final]
if {$failed > 0} {
  exit 1
}
