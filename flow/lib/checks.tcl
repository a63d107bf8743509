# Stage checks: constraints, macros and supplies

# Supply pins off their net, or macro supply pins that no Metal5 strap reaches
proc unconnected_supply_pins {} {
  set block [ord::get_db_block]
  set missing {}

  # Global connections
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName] not on $wanted"
      }
    }
  }

  # Metal4 to Metal5 vias of the macro grids, by net
  set vias [dict create VDD {} VSS {}]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "Metal4"} {
          dict lappend vias $name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }

  # Each macro supply pin needs a via on at least one of its shapes
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set reached 0
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] ne "Metal4"} {
          continue
        }
        foreach box [dict get $vias [$net getName]] {
          lassign $box x0 y0 x1 y1
          if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
            set reached 1
            break
          }
        }
        if {$reached} {
          break
        }
      }
      if {!$reached} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName] reaches no strap"
      }
    }
  }
  return $missing
}

# Macros inside the core, on the grid, in R0 or MX and at least 5 um apart
proc illegal_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set spacing [expr {round(5.0 * $dbu)}]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
      lappend faults "$name is not placed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} {
        continue
      }
      set b [$second getBBox]
      set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      if {max($gap_x, $gap_y) < $spacing} {
        lappend faults "[$first getName] and [$second getName] are closer than 5 um"
      }
    }
  }
  return $faults
}

# Run every check, list the failures and return their number
proc check_stage {stage} {
  global sdc_warnings
  set build $::env(BUILD)
  set failed {}

  # Constraints that match nothing
  foreach line $sdc_warnings {
    lappend failed "sdc: $line"
  }

  # Unconstrained endpoints and other setup faults
  sta::redirect_string_begin
  check_setup -verbose
  set text [string trim [sta::redirect_string_end]]
  foreach line [split $text "\n"] {
    if {[string match Warning* $line] || [string match Error* $line]} {
      lappend failed "check_setup: $line"
    }
  }

  # Legal placement and macros
  if {[catch {check_placement -verbose -report_file_name $build/reports/${stage}_placement.rpt} message]} {
    lappend failed "check_placement: $message"
  }
  foreach fault [illegal_macros] {
    lappend failed "macro: $fault"
  }

  # Supplies
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failed "check_power_grid $net: $message"
    }
  }
  foreach pin [unconnected_supply_pins] {
    lappend failed "supply: $pin"
  }

  set report [open $build/reports/${stage}_checks.txt w]
  puts $report "Checks after $stage: [llength $failed] failed"
  foreach line $failed {
    puts $report $line
    puts "FLOW FAIL $line"
  }
  close $report
  puts "FLOW checks after $stage: [llength $failed] failed"
  return [llength $failed]
}
