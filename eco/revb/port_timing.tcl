# Revision B port timing at one corner

# One corner a session, as sign-off times them: with both corners loaded
# the port budgets count from another reference register. A routed
# database is read with its extracted corner file (SPEF), a moved one is
# estimated from placement with the flow's wire RC.
set role $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $role]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $role]
# Read the cells from the kit, as the flow does, or with CELLS=signoff from
# the flow platform's copy, as sign-off does. The kit's copy is a later
# release whose input pin capacitance ranges make early paths faster and
# late ones slower, so it reads the inputs up to 0.13 ns lower than
# sign-off. Revision B's ECO sizes on the kit's copy.
if {[info exists ::env(CELLS)] && $::env(CELLS) eq "signoff"} {
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
} else {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
}
foreach master {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}
read_db $::env(ODB)
set rc_corner_scale [list default [dict get {slow 1.12 typ 1.0 fast 0.88} $role]]
source $::env(FLOW)/etching_acd/rc.tcl
set estimated [expr {![info exists ::env(SPEF)] || $::env(SPEF) eq ""}]
if {$estimated} {
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}

# Read the constraints after the parasitics, because the port budgets
# take their reference register from the clock arrivals at that moment
set ::clock_tree_built 1
foreach sdc [split $::env(SDC) ":"] {
  read_sdc $sdc
}

# Worst slack and failing endpoints of a group of paths
proc summary {args} {
  set worst ""
  set count 0
  set failing 0
  foreach path [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    incr count
    if {$slack < 0} {
      incr failing
    }
  }
  if {$count == 0} {
    error "no timed path for $args"
  }
  return [list $worst $count $failing]
}

proc port_lines {} {
  set samples [get_ports {sample_valid sample_data[*]}]
  set decisions [get_ports {dec_valid dec_data[*]}]
  set ready [get_ports dec_ready]
  set lines [list [format "%-22s %.3f" mean_clock_arrival_ns [mean_clock_arrival clk]]]
  foreach {name side args} [list \
      samples setup [list -path_delay max -from $samples] \
      samples hold [list -path_delay min -from $samples] \
      decisions setup [list -path_delay max -to $decisions] \
      decisions hold [list -path_delay min -to $decisions] \
      dec_ready setup [list -path_delay max -from $ready] \
      dec_ready hold [list -path_delay min -from $ready]] {
    lassign [summary {*}$args] worst count failing
    lappend lines [format "%-22s %7.3f ns  %d endpoints, %d failing" ${name}_$side $worst $count $failing]
  }
  lappend lines [format "%-22s %7.3f ns" design_setup [sta::worst_slack -max]]
  lappend lines [format "%-22s %7.3f ns" design_hold [sta::worst_slack -min]]
  return $lines
}

# Next drive strength of the same cell, or nothing
proc larger_master {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> stem drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells ${stem}_*] {
    set name [get_name $cell]
    if {[regexp {^(.*)_(\d+)$} $name -> other size] && $other eq $stem && $size > $drive
        && ($best eq "" || $size < $best_drive)} {
      set best $name
      set best_drive $size
    }
  }
  return $best
}

# Combinational cells on the dec_ready paths below the target slack
proc ready_cells {target} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -from [get_ports dec_ready] -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $target] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [[sta::sta_to_db_inst $cell] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      dict set cells [get_full_name $cell] [get_property $cell ref_name]
    }
  }
  return $cells
}

set label [file rootname [file tail $::env(REPORT)]]
set lines [port_lines]
foreach line $lines {
  puts "FLOW $label $line"
}

# Size the dec_ready fan-out one drive step a pass, on the cells of the
# paths that still miss the target, while the worst slack improves. A
# pass that makes it worse is taken back, because larger inputs can load
# the gates before them more than the drive gains.
set sized [dict create]
if {[info exists ::env(SIZING)] && $::env(SIZING) ne ""} {
  set target [expr {[info exists ::env(SIZING_TARGET)] ? $::env(SIZING_TARGET) : 0.0}]
  set worst [lindex [summary -path_delay max -from [get_ports dec_ready]] 0]
  for {set pass 1} {$pass <= 4 && $worst < $target} {incr pass} {
    set cells [ready_cells $target]
    set grown [dict create]
    dict for {name master} $cells {
      set larger [larger_master $master]
      if {$larger ne ""} {
        replace_cell [get_cells $name] $larger
        dict set grown $name [list $master $larger]
      }
    }
    if {[dict size $grown] == 0} {
      break
    }
    estimate_parasitics -placement
    lassign [summary -path_delay max -from [get_ports dec_ready]] after count failing
    puts [format "FLOW $label sizing pass %d: %d cells below %.2f ns, %d grown, dec_ready setup %.3f ns (%d failing)" \
      $pass [dict size $cells] $target [dict size $grown] $after $failing]
    if {$after < $worst + 0.01} {
      dict for {name masters} $grown {
        replace_cell [get_cells $name] [lindex $masters 0]
      }
      estimate_parasitics -placement
      puts "FLOW $label sizing pass $pass taken back"
      break
    }
    set worst $after
    dict for {name masters} $grown {
      if {[dict exists $sized $name]} {
        dict set sized $name [list [lindex [dict get $sized $name] 0] [lindex $masters 1]]
      } else {
        dict set sized $name $masters
      }
    }
  }
  set file [open $::env(SIZING) w]
  dict for {name masters} $sized {
    puts $file "$name [join $masters { }]"
  }
  close $file
  lappend lines [format "%-22s %d" cells_sized [dict size $sized]]
  lappend lines {*}[lmap line [port_lines] {string cat "sized_" $line}]
}

set report [open $::env(REPORT) w]
puts $report "Port timing at $role, [expr {$estimated ? "placement estimate" : "extracted"}], $::env(ODB)"
foreach line $lines {
  puts $report $line
}
close $report
