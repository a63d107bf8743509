# Etching-ACD timing ECO on the routed database
#
# One round on extracted parasitics: repair slew, capacitance, setup and
# hold, place the new and resized cells with every other cell locked,
# unroute the nets whose pins changed, route them again globally and in
# detail, repair antennas and fill the rows again. Round 1 reads the
# routed database and writes eco_1; round 2 reads eco_1 and writes eco.
# The repair sees the new nets without wires, so the second round repairs
# what the first round's routes leave. A round with nothing to repair
# passes its database through.

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/lib/checks.tcl
source $::env(FLOW)/etching_acd/setup.tcl

# Read the constraints with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
set input [dict get {1 route 2 eco_1} $round]
set output [dict get {1 eco_1 2 eco} $round]
load_stage $input
set build $::env(BUILD)
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layers {Metal5 Metal4}
# The global route stage's layer shares, so that the new routes keep its
# room for pin access
foreach {layer adjustment} {Metal2 0.45 Metal3 0.30 Metal4 0.10 Metal5 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Slack at both corners and the electrical misses on the parasitics that
# are loaded
proc routed_figures {} {
  set lines {}
  foreach corner {slow fast} {
    foreach {kind flag} {setup -max hold -min} {
      set slack [sta::worst_slack $flag -corner $corner]
      dict set ::slacks ${kind}_$corner $slack
      lappend lines [format "%-28s %.3f" ${kind}_wns_${corner}_ns $slack]
      lappend lines [format "%-28s %.3f" ${kind}_tns_${corner}_ns [sta::total_negative_slack $flag -corner $corner]]
    }
  }
  # The violators' report, counted by its VIOLATED lines (the counting
  # commands of this OpenSTA crash on the fanout check)
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set ::electrical 0
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      set section $kind
    } elseif {[string match "*(VIOLATED)*" $line]} {
      dict incr counts $section
      incr ::electrical
    }
  }
  foreach kind {slew capacitance fanout} {
    set count [expr {[info exists counts] && [dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    lappend lines [format "%-28s %d" ${kind}_violations $count]
  }
  return $lines
}

# Time the routed block on extracted parasitics, as sign-off does. The
# extraction runs in a session of its own, since it changes the wires that
# the detailed router reads here.
proc extract_and_read {stage} {
  set ::env(EXTRACT_STAGE) $stage
  exec [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}] -exit -no_splash \
    $::env(FLOW)/etching_acd/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD)/$stage.$corner.spef
  }
}
extract_and_read $input
set before [routed_figures]
foreach line $before {
  puts "FLOW before $line"
}
report_checks -path_delay min -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/${output}_before_hold_slow.txt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/${output}_before_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${output}_before_electrical.txt
set antennas_before [check_antennas -report_file $build/reports/${output}_before_antennas.txt]

# Repair only what misses, with a margin for the difference between this
# extraction and sign-off's
set setup_margin 0.05
set hold_margin 0.05
set setup_misses [expr {min([dict get $::slacks setup_slow], [dict get $::slacks setup_fast]) < $setup_margin}]
set hold_misses [expr {min([dict get $::slacks hold_slow], [dict get $::slacks hold_fast]) < $hold_margin}]

# Register clock pins above 0.19 ns of slew at slow, about 0.135 ns at
# typical, where sign-off allows 0.150 ns: their tree buffer is upsized
set clock_slew_limit 0.19
set upsize {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set slow_clock_drivers {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" *] -filter "lib_pin_name == CLK"] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set slow_clock_drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
}
puts "FLOW before clock_slew_drivers [dict size $slow_clock_drivers]"
set repair [expr {$setup_misses || $hold_misses || $::electrical > 0 || $antennas_before > 0
                  || [dict size $slow_clock_drivers] > 0}]
set changed_nets 0
set rounds 0
set upsized 0
if {$repair} {
  # Each cell's master, place and status, to lock the unchanged cells and
  # to find the nets that the repair touches
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }

  remove_fillers
  global_route -start_incremental
  # Nets that the repair adds or changes have no extracted wires: estimate
  # them from the incremental global route, and keep the extraction on
  # every other net. Without the estimate the repair took each new net as
  # wireless and put 1x buffers on wires of up to 0.8 pF.
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$input.$corner.spef
  }
  foreach name [dict keys $slow_clock_drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {[dict exists $upsize $master]} {
      replace_cell $cell [dict get $upsize $master]
      puts "FLOW clock driver $name $master -> [dict get $upsize $master]"
      incr upsized
    } else {
      puts "FLOW clock driver $name $master has no larger size"
    }
  }
  # Slew, capacitance and fanout with the test enables free, so that the
  # scan enable's tree is repaired too; setup in the function mode's case
  # analysis; hold with the test enables free, for the shift paths
  set held [free_case_ports]
  repair_design -slew_margin 5 -cap_margin 5
  restore_case_ports $held
  if {$setup_misses} {
    repair_timing -setup -setup_margin $setup_margin -verbose
  }
  set held [free_case_ports]
  repair_timing -hold -hold_margin $hold_margin -verbose
  restore_case_ports $held

  # Only new and resized cells move: lock every other placed cell, place,
  # then give each its status back
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Unroute every net on a new, resized or moved cell
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      if {[lrange [dict get $cells $name] 0 2] eq $now} {
        continue
      }
    }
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
  set changed_nets [dict size $nets]
  puts "FLOW eco nets unrouted $changed_nets"
  global_route -end_incremental -congestion_report_file $build/reports/${output}_congestion.rpt

  set route_args [list -verbose 1 -output_drc $build/reports/${output}_drc.rpt]
  detailed_route {*}$route_args
  while {[check_antennas -report_file $build/reports/${output}_antennas_$rounds.txt] > 0 && $rounds < 3} {
    incr rounds
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    detailed_route {*}$route_args
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}
set antennas [check_antennas -report_file $build/reports/${output}_antennas.txt]
save_stage $output

# Router markers left after the last iteration
set markers 0
if {$repair && [file exists $build/reports/${output}_drc.rpt]} {
  set file [open $build/reports/${output}_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
}

# Report the repaired timing on a fresh extraction, read back as SPEF,
# since extract_parasitics alone leaves the timer without parasitics
set lines [list [format "%-28s %d" eco_nets_rerouted $changed_nets] \
  [format "%-28s %d" clock_drivers_upsized $upsized] \
  [format "%-28s %d" router_markers $markers] \
  [format "%-28s %d" antenna_rounds $rounds] \
  [format "%-28s %d" antenna_violations $antennas]]
if {$repair} {
  extract_and_read $output
  lappend lines {*}[routed_figures]
} else {
  lappend lines {*}$before
}
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/${output}_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/${output}_hold_paths.txt
report_checks -path_delay min -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/${output}_hold_paths_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${output}_electrical.txt
foreach line $lines {
  puts "FLOW $line"
}
write_stage_report $output {*}[lmap line $before {string cat "before_" $line}] {*}$lines

if {[check_stage $output] > 0} {
  exit 1
}
