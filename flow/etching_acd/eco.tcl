# Etching-ACD timing ECO on the routed database

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/lib/checks.tcl
source $::env(FLOW)/etching_acd/setup.tcl

# Read the constraints with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
load_stage route
set build $::env(BUILD)
set block [ord::get_db_block]
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Time the routed block on extracted parasitics, as sign-off does
proc routed_slacks {} {
  set lines {}
  foreach corner {slow fast} {
    foreach {kind flag} {setup -max hold -min} {
      set slack [sta::worst_slack $flag -corner $corner]
      dict set ::slacks ${kind}_$corner $slack
      lappend lines [format "%-28s %.3f" ${kind}_wns_${corner}_ns $slack]
      lappend lines [format "%-28s %.3f" ${kind}_tns_${corner}_ns [sta::total_negative_slack $flag -corner $corner]]
    }
  }
  return $lines
}
extract_parasitics -ext_model_file $rcx_rules
set before [routed_slacks]
foreach line $before {
  puts "FLOW before $line"
}

# Repair only what misses, with a margin for the difference between this
# extraction and sign-off's
set setup_margin 0.05
set hold_margin 0.03
set repair [expr {min([dict get $::slacks setup_slow], [dict get $::slacks setup_fast]) < $setup_margin ||
                  min([dict get $::slacks hold_slow], [dict get $::slacks hold_fast]) < $hold_margin}]
set changed_nets 0
if {$repair} {
  # Note each cell's master and place, to find the nets that the repair touches
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  remove_fillers
  global_route -start_incremental
  set held [free_case_ports]
  repair_timing -setup -setup_margin $setup_margin -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  restore_case_ports $held
  detailed_placement

  # Unroute every net on a new, resized or moved cell
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
      continue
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
  global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

  detailed_route -verbose 1 \
    -output_drc $build/reports/eco_drc.rpt
  set rounds 0
  while {[check_antennas -report_file $build/reports/eco_antennas_$rounds.txt] > 0 && $rounds < 2} {
    incr rounds
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    detailed_route -verbose 1 \
      -output_drc $build/reports/eco_drc.rpt
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}
save_stage eco

# Report the repaired timing on a fresh extraction
set lines [list [format "%-28s %d" eco_nets_rerouted $changed_nets]]
if {$repair} {
  extract_parasitics -ext_model_file $rcx_rules
  lappend lines {*}[routed_slacks]
} else {
  lappend lines {*}$before
}
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/eco_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/eco_hold_paths.txt
foreach line $lines {
  puts "FLOW $line"
}
write_stage_report eco {*}$before {*}$lines

if {[check_stage eco] > 0} {
  exit 1
}
