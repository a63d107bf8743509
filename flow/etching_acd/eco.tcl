# Etching-ACD timing ECO on the routed database
#
# One round: extract the routed database in a session of its own
# (flow/etching_acd/extract.tcl), read its corner files here, and where
# anything misses, upsize the tree buffers of slow register clock pins,
# repair slew, capacitance and setup, then hold, on those parasitics,
# place the new and resized cells with every other cell locked, unroute
# the nets whose pins changed, route them again globally and in detail,
# repair antennas and fill the rows again. Round 1 reads the routed
# database and writes eco_1; round 2 reads eco_1 and writes eco. A round
# with nothing to repair passes its database through.
#
# The repair reads the extraction for every routed net and the global
# route's estimate, with the layer RC fitted to the extraction, for the
# nets that it creates. The next round's extraction judges them.

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/lib/checks.tcl
source $::env(FLOW)/lib/sram_outputs.tcl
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
set dbu [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
# Keep the route stage's Via2, which the database holds
detailed_route_set_default_via Via2_YX_wire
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
  lappend lines [format "%-28s %d" sram_outputs_near_limit [dict get $figures sram_outputs_near_limit]]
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
                  || [dict get $before sram_outputs_near_limit] > 0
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

  # Tree buffers of register clock pins with too much slew, one size up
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

  # Parasitics: the extraction's corner files for every routed net, and
  # the incremental global route's estimate for the nets that the repair
  # creates. Estimating first and reading the SPEF over it keeps both; on
  # the SPEF alone the repair took each new net as wireless (EST-0027) and
  # hung small buffers on long wires, which made setup worse by 1.6 ns
  # (run route-6, first ECO).
  remove_fillers

  global_route -start_incremental
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$input.$corner.spef
  }

  # Buffer SRAM outputs within 10% of their capacitance limit at slow
  # (sram_outputs_near_limit in flow/lib/sram_outputs.tcl); the repair below
  # leaves a macro's output net as it is
  set sram_buffers 0
  set sram_pins [sram_outputs_near_limit slow]
  foreach name $sram_pins {
    puts "FLOW eco sram_output $name"
  }

  # The buffer command legalizes each buffer and crashed with the legalizer
  # not yet set up: a first legalization of the placed rows sets it up and
  # moves nothing
  detailed_placement
  foreach name $sram_pins {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    # just outside the macro's pin edge, where the legalizer finds a row
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    if {[$box yCenter] - [$macro yMin] < [$macro yMax] - [$box yCenter]} {
      set y [expr {[$macro yMin] / double($dbu) - 3.0}]
    } else {
      set y [expr {[$macro yMax] / double($dbu) + 3.0}]
    }
    set location [list [expr {[$box xCenter] / double($dbu)}] $y]
    # name the buffer and its net: without names the command crashed
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $location \
      -buffer_name eco${round}_sram_out_$sram_buffers -net_name eco${round}_sram_out_net_$sram_buffers
    incr sram_buffers
  }
  puts "FLOW eco sram_output_buffers $sram_buffers"

  # Loads that the extraction's own session read over their slew limit,
  # each with its net now. In round 2 of run route-9 this session's report
  # listed none of them after the repair stopped, while the extraction read
  # an SRAM data input at 0.61 ns against 0.60 ns; they join the split
  # below where the repair has left their net as it was.
  set extracted_slew_loads {}
  set file [open $build/reports/${input}_electrical_extracted.txt]
  set section ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      set section $kind
    } elseif {$section eq "slew" && [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "the extraction's slew violator $name is not a pin of the design"
      }
      if {[get_property $pin direction] eq "input"} {
        lappend extracted_slew_loads [list $name [get_full_name [get_nets -of_objects $pin]]]
      }
    }
  }
  close $file
  puts "FLOW eco extracted_slew_loads [llength $extracted_slew_loads]"

  # Slew and capacitance with 10% margin, with the test enables free, so
  # that the scan enable's tree is repaired too; setup in the function
  # mode's case analysis with 0.1 ns margin; hold with the test enables
  # free, for the shift paths, with 0.05 ns margin
  # In a second round the global router can miss a pin of a net that the
  # first round changed (EST-0026), and the repair then stops on that net
  # (RSZ-0074, run route-7). The round goes on without that repair, and its
  # extraction shows what is left.
  set held [free_case_ports]
  if {[catch {repair_design -slew_margin 10 -cap_margin 10} error]} {
    puts "FLOW eco repair_design stopped: $error"
  }
  restore_case_ports $held

  # Split the routed nets whose loads still see too much slew. The repair
  # can resize the driver of a net that has read parasitics but cannot
  # buffer it (RSZ-0075), which left SRAM data inputs at up to 1.8 ns
  # against 0.6 ns (run route-7). One buffer takes the violating loads of a
  # net, halfway between the driver and them, or just outside an SRAM's
  # pin edge when they are SRAM pins.
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set split_loads [dict create]
  set split_names [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    dict lappend split_loads [get_full_name [get_nets -of_objects $pin]] $pin
    dict set split_names $name 1
  }
  foreach entry $extracted_slew_loads {
    lassign $entry name net_name
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [dict exists $split_names $name]
        || [get_full_name [get_nets -of_objects $pin]] ne $net_name} {
      continue
    }
    dict lappend split_loads $net_name $pin
    dict set split_names $name 1
  }
  set split_buffers 0
  dict for {net_name loads} $split_loads {
    set net [get_nets $net_name]
    set driver [sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction == output"]]
    set x 0.0
    set y 0.0
    foreach load $loads {
      set iterm [sta::sta_to_db_pin $load]
      set box [$iterm getBBox]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro [[$iterm getInst] getBBox]
        set load_y [expr {[$box yCenter] - [$macro yMin] < [$macro yMax] - [$box yCenter]
                          ? [$macro yMin] - 3.0 * $dbu : [$macro yMax] + 3.0 * $dbu}]
      } else {
        set load_y [$box yCenter]
      }
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + $load_y}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set x [expr {($x + [[$driver getBBox] xCenter]) / 2.0}]
      set y [expr {($y + [[$driver getBBox] yCenter]) / 2.0}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name eco${round}_split_$split_buffers -net_name eco${round}_split_net_$split_buffers
    incr split_buffers
  }
  # Split the loads of a driver over the fanout limit in two. A repair that
  # stopped (above) can leave one, such as a fanout buffer of the first
  # round that a later buffer gave a ninth load (run route-7).
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\d+\s+\d+\s+.*\(VIOLATED\)} $line -> name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    set loads [lsort -real -index 1 [lmap load [get_pins -of_objects $net -filter "direction == input"] {
      list $load [[[sta::sta_to_db_pin $load] getBBox] xCenter] [[[sta::sta_to_db_pin $load] getBBox] yCenter]
    }]]
    set half [lrange $loads [expr {[llength $loads] / 2}] end]
    set x [expr {([join [lmap load $half {lindex $load 1}] +]) / double([llength $half]) / $dbu}]
    set y [expr {([join [lmap load $half {lindex $load 2}] +]) / double([llength $half]) / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins [lmap load $half {lindex $load 0}] \
      -location [list $x $y] -buffer_name eco${round}_split_$split_buffers -net_name eco${round}_split_net_$split_buffers
    incr split_buffers
  }
  puts "FLOW eco split_buffers $split_buffers"
  if {$split_buffers > 0} {
    set held [free_case_ports]
    if {[catch {repair_design -slew_margin 10 -cap_margin 10} error]} {
      puts "FLOW eco repair_design stopped: $error"
    }
    restore_case_ports $held
  }
  if {$setup_misses || $electrical > 0} {
    if {[catch {repair_timing -setup -setup_margin 0.1 -verbose} error]} {
      puts "FLOW eco repair_timing -setup stopped: $error"
    }
  }
  set held [free_case_ports]
  if {[catch {repair_timing -hold -hold_margin 0.05 -verbose} error]} {
    puts "FLOW eco repair_timing -hold stopped: $error"
  }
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
