# Etching-ACD timing ECO on the routed database
#
# One round: time the routed database on extracted parasitics (in a session
# of its own, flow/etching_acd/extract.tcl), and where anything misses,
# upsize the tree buffers of slow register clock pins, repair slew,
# capacitance and setup, then hold, place the new and resized cells with
# every other cell locked, unroute the nets whose pins changed, route them
# again globally and in detail, repair antennas and fill the rows again.
# Round 1 reads the routed database and writes eco_1; round 2 reads eco_1
# and writes eco. A round with nothing to repair passes its database
# through.
#
# The repair itself runs on estimates from the incremental global route:
# OpenROAD cannot mix them with read parasitics (EST-0104), and on read
# parasitics alone it took each new net as wireless and put 1x buffers on
# wires of up to 0.8 pF. The estimates read the slew of long nets lower
# than the extraction (3 slew misses at global route, 163 extracted on the
# outline at RTL freeze), so the repair keeps wide margins, and the next
# round's extraction judges it.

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
foreach {layer adjustment} {Metal2 0.45 Metal3 0.30 Metal4 0.05 Metal5 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Extracted figures of a stage, from a session of its own: extraction
# rewrites the routed wires that the detailed router reads here
proc extracted_figures {stage} {
  set ::env(EXTRACT_STAGE) $stage
  file delete $::env(BUILD)/$stage.extracted.tcl
  exec [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}] -exit -no_splash \
    $::env(FLOW)/etching_acd/extract.tcl >@ stdout 2>@ stderr
  source $::env(BUILD)/$stage.extracted.tcl
  return $::extracted
}
proc figure_lines {figures} {
  set lines {}
  foreach corner {slow fast} {
    foreach kind {setup hold} {
      lappend lines [format "%-28s %.3f" ${kind}_wns_${corner}_ns [dict get $figures ${kind}_$corner]]
    }
  }
  foreach kind {slew capacitance fanout} {
    lappend lines [format "%-28s %d" ${kind}_violations [dict get $figures ${kind}_violations]]
  }
  lappend lines [format "%-28s %d" clock_slew_drivers [llength [dict get $figures clock_drivers]]]
  return $lines
}

set before [extracted_figures $input]
set antennas_before [check_antennas -report_file $build/reports/${output}_before_antennas.txt]

# Repair only what misses
set setup_misses [expr {min([dict get $before setup_slow], [dict get $before setup_fast]) < 0.05}]
set hold_misses [expr {min([dict get $before hold_slow], [dict get $before hold_fast]) < 0.05}]
set electrical [expr {[dict get $before slew_violations] + [dict get $before capacitance_violations]
                      + [dict get $before fanout_violations]}]
set repair [expr {$setup_misses || $hold_misses || $electrical > 0 || $antennas_before > 0
                  || [llength [dict get $before clock_drivers]] > 0}]
set changed_nets 0
set rounds 0
set upsized 0
if {$repair} {
  # Each cell's master and place, to lock the unchanged cells and to find
  # the nets that the repair touches
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # Tree buffers of register clock pins with too much slew, one size up,
  # before the estimate (a cell replaced after it left the estimator
  # inconsistent, EST-0104)
  set upsize {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  foreach name [dict get $before clock_drivers] {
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

  # The estimate comes from the global routes that the database keeps
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -global_routing

  # Slew and capacitance with 30% margin, since the estimate reads long
  # nets low, and with the test enables free, so that the scan enable's
  # tree is repaired too; setup in the function mode's case analysis with
  # 0.3 ns margin; hold with the test enables free, for the shift paths,
  # with 0.1 ns margin (the estimate read fast hold 0.09 ns above the
  # extraction at the routed outline)
  set held [free_case_ports]
  repair_design -slew_margin 30 -cap_margin 30
  restore_case_ports $held
  if {$setup_misses || $electrical > 0} {
    repair_timing -setup -setup_margin 0.3 -verbose
  }
  set held [free_case_ports]
  repair_timing -hold -hold_margin 0.1 -verbose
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
    if {[dict exists $cells $name] && [dict get $cells $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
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

# The repaired database on a fresh extraction
set after [expr {$repair ? [extracted_figures $output] : $before}]
set lines [list [format "%-28s %d" eco_nets_rerouted $changed_nets] \
  [format "%-28s %d" clock_drivers_upsized $upsized] \
  [format "%-28s %d" router_markers $markers] \
  [format "%-28s %d" antenna_rounds $rounds] \
  [format "%-28s %d" antenna_violations $antennas] \
  {*}[figure_lines $after]]
foreach line $lines {
  puts "FLOW $line"
}
write_stage_report $output {*}[lmap line [figure_lines $before] {string cat "before_" $line}] {*}$lines

if {[check_stage $output] > 0} {
  exit 1
}
