# Stage loading and saving

proc load_stage {stage} {
  global tech_lef cell_lef macro_lefs rc_script sdc_files derate dont_use_cells
  set build $::env(BUILD)

  puts "FLOW loading $stage"
  if {$stage eq "netlist"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
      read_lef $lef
    }
    read_verilog $build/synth.v
    link_design $::env(DESIGN_TOP)
  } else {
    read_db $build/$stage.odb
  }

  source $rc_script

  # Keep the warnings of the constraints for the stage checks
  set ::sdc_warnings {}
  foreach sdc $sdc_files {
    utl::teeStringBegin
    read_sdc $sdc
    foreach line [split [utl::teeStringEnd] "\n"] {
      if {[regexp {WARNING|ERROR} $line]} {
        lappend ::sdc_warnings "[file tail $sdc]: $line"
      }
    }
  }

  # Hold every stage to 5% OCV, whatever the SDC says
  set_timing_derate -early [expr {1.0 - $derate}] -cell_delay
  set_timing_derate -late [expr {1.0 + $derate}] -cell_delay
  set_timing_derate -early [expr {1.0 - $derate}] -net_delay
  set_timing_derate -late [expr {1.0 + $derate}] -net_delay
  set_dont_use $dont_use_cells
}

proc save_stage {stage} {
  set build $::env(BUILD)
  write_db $build/$stage.odb
  puts "FLOW saved $build/$stage.odb"
}

# Layout picture of the stage, drawn by KLayout from its DEF
proc write_picture {stage} {
  global tech_lef cell_lef macro_lefs
  set build $::env(BUILD)
  write_def $build/$stage.def
  exec klayout -zz -r $::env(FLOW)/lib/picture.py -rd def=$build/$stage.def \
    -rd lefs=[join [list $tech_lef $cell_lef {*}$macro_lefs] :] -rd out=$build/$stage.png 2>@1
  puts "FLOW picture $build/$stage.png"
}

# Stage report: size and utilization, and the lines the stage adds
proc write_stage_report {stage args} {
  set build $::env(BUILD)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set report [open $build/reports/$stage.txt w]
  puts $report "Stage $stage"
  puts $report [format "%-28s %d" standard_cells $cell_count]
  puts $report [format "%-28s %.0f" cell_area_um2 $cell_area]
  puts $report [format "%-28s %.0f" macro_area_um2 $macro_area]
  puts $report [format "%-28s %.0f" core_area_um2 $core_area]
  puts $report [format "%-28s %.1f" utilization_pct \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
  foreach line $args {
    puts $report $line
  }
  close $report
  puts "FLOW wrote $build/reports/$stage.txt"
}

# Standard-cell density of each plan region kept by the floorplan:
# cell area over the row area inside the region
proc region_densities {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set regions {}
  foreach property [odb::dbProperty_getProperties $block] {
    set name [$property getName]
    if {[string match region_* $name]} {
      lappend regions [string range $name 7 end] [[odb::dbStringProperty_find $block $name] getValue]
    }
  }

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set lines {}
  foreach {name boxes} $regions {
    set free 0.0
    set used 0.0
    foreach {x0 y0 x1 y1} $boxes {
      set x0 [expr {round($x0 * $dbu)}]
      set y0 [expr {round($y0 * $dbu)}]
      set x1 [expr {round($x1 * $dbu)}]
      set y1 [expr {round($y1 * $dbu)}]
      foreach group [list $rows $cells] total {free used} {
        foreach box $group {
          lassign $box a0 b0 a1 b1
          set dx [expr {min($x1, $a1) - max($x0, $a0)}]
          set dy [expr {min($y1, $b1) - max($y0, $b0)}]
          if {$dx > 0 && $dy > 0} {
            set $total [expr {[set $total] + double($dx) * $dy}]
          }
        }
      }
    }
    set percent [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
    lappend lines [format "density_%-20s %5.1f %%  (%.0f of %.0f um2)%s" $name $percent \
      [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] [expr {$percent > 70.0 ? "  over 70%" : ""}]]
  }
  return $lines
}

# Lift case analysis from the ports that the SDC holds constant (the test
# enables), because repair skips constant nets and would leave their
# trees unbuffered; restore it afterwards
proc free_case_ports {} {
  set held {}
  foreach port [get_ports *] {
    set name [get_name $port]
    set value [sta::pin_case_logic_value [sta::find_pin $name]]
    if {$value ne "X"} {
      dict set held $name $value
      unset_case_analysis $port
    }
  }
  return $held
}

proc restore_case_ports {held} {
  dict for {name value} $held {
    set_case_analysis $value [get_ports $name]
  }
}
