# Etching-ACD clock trees

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/lib/checks.tcl
source $::env(FLOW)/etching_acd/setup.tcl

load_stage scan
set build $::env(BUILD)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate the clock wires on Metal4 and Metal5, where the global router
# is asked to put them, because the platform's clock figure is for the
# lower layers and would overstate the trunk's delay.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layers {Metal5 Metal4}

# Take the SRAM clock pins off clk. The tree builder would put the 13
# macros on a tree of their own, balanced to the registers; they are hung
# on the register tree after it is built, at a point that gives the lead.
set clk_net [$block findNet clk]
set sram_pins {}
foreach iterm [$clk_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}
foreach pin $sram_pins {
  lassign $pin inst name
  [$inst findITerm $name] disconnect
}
puts "FLOW sram_clock_pins [llength $sram_pins]"

# Count the clock gates between a gate and the clock pin
proc gate_depth {inst} {
  set depth 0
  set iterm [$inst findITerm CLK]
  while {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] == 0} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] findMTerm GCLK] eq "NULL"} {
      break
    }
    incr depth
    set iterm [$driver findITerm CLK]
  }
  return $depth
}

proc load_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a clock gate in the middle of its loads
proc move_to_loads {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [load_center $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
  }
  if {$loads > 0} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($sum_x / $loads - [$master getWidth] / 2.0)}] \
      [expr {round($sum_y / $loads - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
  }
}

# Split each clock gate whose loads spread over more than one tile of
# 450 um into one copy a tile, with the same enables, and place every gate
# in the middle of its loads, the deepest gates first. A unit's gate would
# otherwise start a second die-wide branch behind the root's.
set tile [expr {round(450.0 * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    lappend gates [list [gate_depth $inst] $inst]
  }
}
set copies 0
foreach entry [lsort -integer -decreasing -index 0 $gates] {
  set inst [lindex $entry 1]
  set clusters [dict create]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [load_center $iterm] x y
      dict lappend clusters "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
    }
  }
  set sizes {}
  dict for {key loads} $clusters {
    lappend sizes [list [llength $loads] $key]
  }
  foreach size [lrange [lsort -integer -decreasing -index 0 $sizes] 1 end] {
    incr copies
    set copy [odb::dbInst_create $block [$inst getMaster] "clock_gate_copy_$copies"]
    set net [odb::dbNet_create $block "clock_gate_copy_${copies}_gclk"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach iterm [dict get $clusters [lindex $size 1]] {
      $iterm disconnect
      $iterm connect $net
    }
    move_to_loads $copy
  }
  move_to_loads $inst
}
puts "FLOW clock_gate_copies $copies"
global_connect
detailed_placement

# Repair the enable nets that now drive the copies
estimate_parasitics -placement
set held [free_case_ports]
repair_design -slew_margin 10 -cap_margin 10
restore_case_ports $held
detailed_placement

# Build both trees from their pins, at most 8 sinks a buffer (the kit's
# fanout limit), with a repeater at least every 200 um on the trunks. The
# builder takes clock gates as macro sinks and by default clusters them
# over 1.4 mm, which then needs delay buffers: keep those clusters to
# 100 um too.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -tree_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 100 \
  -distance_between_buffers 200 \
  -apply_ndr none \
  -repair_clock_nets

# Split every clock buffer that the tree builder left with more than 8
# sinks into copies of at most 8, fed from the same net
set split 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL" || ([$output getSigType] ne "CLOCK" && ![string match clknet_* [$output getName]])} {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [load_center $iterm] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 8} {$first < [llength $loads]} {incr first 8} {
    incr split
    set copy [odb::dbInst_create $block $master "clock_split_$split"]
    set net [odb::dbNet_create $block "clock_split_${split}_net"]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    set group [lrange $loads $first [expr {$first + 7}]]
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
}
puts "FLOW clock_buffers_split $split"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Take the mean slow-corner arrival at the CLK flops. With both corners
# loaded the largest arrival of a pin is the slow corner's.
proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" *] -filter "lib_pin_name == CLK"] {
    if {"clk" in [lmap clock [get_property $pin clocks] {get_property $clock name}]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
set register_arrival [mean_register_arrival]
puts [format "FLOW clk_register_arrival_ns %.3f" $register_arrival]

# Collect the CLK tree nets ahead of the clock gates
set tree_nets {}
set pending [list $clk_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# List the tree nets with room for one more load, with their driver's
# place and slow-corner arrival
set taps {}
foreach net $tree_nets {
  if {[sink_count $net] >= 8 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      lappend taps [list $net $x $y $arrival]
    }
  }
}

# Give each SRAM a buffer of its own beside its clock pins, fed by a
# small buffer at the tap. A tap is up to 1 mm from its macro, and that wire
# hung straight on a tree net made the branch below it up to 0.2 ns late.
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set feed_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set macros {}
foreach pin $sram_pins {
  lassign $pin inst name
  dict lappend macros [$inst getName] $name
}
set buffers {}
dict for {macro names} $macros {
  set inst [$block findInst $macro]
  set pin_box [[$inst findITerm [lindex $names 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set local_net [odb::dbNet_create $block "${macro}_clock"]
  set buffer [odb::dbInst_create $block $sram_buffer "${macro}_clock_buffer"]
  [$buffer findITerm X] connect $local_net
  foreach name $names {
    [$inst findITerm $name] connect $local_net
  }
  set macro_box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set pin_y [expr {[$macro_box yMin] - round(8.0 * $dbu)}]
  } else {
    set pin_y [expr {[$macro_box yMax] + round(6.0 * $dbu)}]
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block "${macro}_clock_feed"]
  set feed [odb::dbInst_create $block $feed_buffer "${macro}_clock_feed_buffer"]
  [$feed findITerm X] connect $feed_net
  [$buffer findITerm A] connect $feed_net
  dict set buffers $macro [list $feed $pin_x $pin_y 0.0]
}

# Hang each feed buffer on the tap whose estimated lead over the registers
# is nearest 0.9 ns at the slow corner, counting 0.35 ns for both buffers
# and 0.5 ps a um of wire; then measure against the registers' new mean,
# and pick again twice with the error of the estimate taken out.
set lead_target 0.9
set leads {}
foreach pass {first second third} {
  dict for {macro entry} $buffers {
    lassign $entry buffer pin_x pin_y offset
    set best ""
    set best_error 1e9
    foreach tap $taps {
      lassign $tap net x y arrival
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance > 1000.0} {
        continue
      }
      set estimate [expr {$register_arrival - $arrival - 0.35 - $distance * 0.0005 + $offset}]
      if {abs($estimate - $lead_target) < $best_error} {
        set best_error [expr {abs($estimate - $lead_target)}]
        set best [list $net $estimate $x $y]
      }
    }
    if {$best eq ""} {
      error "no clock tree net within reach of $macro"
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $best 0]
    $buffer setLocation [lindex $best 2] [lindex $best 3]
    $buffer setPlacementStatus PLACED
    dict set buffers $macro [list $buffer $pin_x $pin_y $offset [lindex $best 1]]
  }
  estimate_parasitics -placement
  set register_arrival [mean_register_arrival]
  set leads {}
  dict for {macro entry} $buffers {
    lassign $entry buffer pin_x pin_y offset estimate
    set names [dict get $macros $macro]
    set lead [expr {$register_arrival - [get_property [get_pins $macro/[lindex $names 0]] arrival_max_rise]}]
    dict set buffers $macro [list $buffer $pin_x $pin_y [expr {$offset + $lead - $estimate}]]
    lappend leads [format "sram_lead_%-44s %.3f ns (%s pass)" $macro $lead $pass]
  }
}
foreach line $leads {
  puts "FLOW $line"
}

# Legalize the tree, then time the ports against it
detailed_placement
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_timing_derate -early [expr {1.0 - $derate}] -cell_delay
set_timing_derate -late [expr {1.0 + $derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $derate}] -net_delay
set_timing_derate -late [expr {1.0 + $derate}] -net_delay
estimate_parasitics -placement

# Repair setup in the functional mode, then hold with the test enables
# free, so that the shift paths between chain neighbours are repaired too
repair_timing -setup -verbose
set held [free_case_ports]
repair_timing -hold -hold_margin 0.05 -verbose
restore_case_ports $held

# Legalize
detailed_placement
optimize_mirroring
global_connect
save_stage cts
write_picture cts

# Report timing at both corners and the SRAM leads
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.txt
report_clock_latency > $build/reports/cts_latency.txt
set lines {}
foreach corner {slow fast} {
  lappend lines [format "%-28s %.3f" setup_wns_${corner}_ns [sta::worst_slack -max -corner $corner]]
  lappend lines [format "%-28s %.3f" setup_tns_${corner}_ns [sta::total_negative_slack -max -corner $corner]]
  lappend lines [format "%-28s %.3f" hold_wns_${corner}_ns [sta::worst_slack -min -corner $corner]]
  lappend lines [format "%-28s %.3f" hold_tns_${corner}_ns [sta::total_negative_slack -min -corner $corner]]
}
lappend lines {*}$leads
foreach line $lines {
  puts "FLOW $line"
}
write_stage_report cts {*}$lines

# Stop on any failed check
if {[check_stage cts] > 0} {
  exit 1
}
