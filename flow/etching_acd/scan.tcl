# Etching-ACD scan chains

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/lib/checks.tcl
source $::env(FLOW)/etching_acd/setup.tcl

load_stage place
set build $::env(BUILD)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a flop, through clock gates and buffers
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] findMTerm GCLK] ne "NULL"} {
      set iterm [$cell findITerm CLK]
    } else {
      set iterm ""
      foreach candidate [$cell getITerms] {
        if {[$candidate isInputSignal]} {
          set iterm $candidate
          break
        }
      }
      if {$iterm eq ""} {
        return ""
      }
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
set domains [dict create clk {} hclk {}]
foreach inst $flops {
  set port [clock_port $inst]
  if {$port ni {clk hclk}} {
    error "[$inst getName] is clocked by '$port', not by clk or hclk"
  }
  dict lappend domains $port $inst
}

# Keep each synchronizer's first stage directly ahead of its second, so
# that the first stage drives nothing but the second and never ends a chain.
set second_stage [dict create]
foreach inst $flops {
  if {![regexp {_sync\.meta\M} [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  set next ""
  foreach load [$output getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] findMTerm SCD] ne "NULL"} {
      set next [$load getInst]
    }
  }
  if {$next eq "" || [clock_port $next] ne [clock_port $inst]} {
    error "synchronizer stage [$inst getName] has no second stage in its domain"
  }
  dict set second_stage [$inst getName] $next
}

# Group each domain into units: a first stage with its second, or one flop
proc units_of {insts} {
  global second_stage
  set followers {}
  dict for {first next} $second_stage {
    lappend followers [$next getName]
  }
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {$name in $followers} {
      continue
    }
    if {[dict exists $second_stage $name]} {
      lappend units [list {*}[center $inst] [list $inst [dict get $second_stage $name]]]
    } else {
      lappend units [list {*}[center $inst] [list $inst]]
    }
  }
  return $units
}

# Split units into pieces of nearly equal flop counts, in the order given
proc split_units {units pieces} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set result {}
  set piece {}
  set count 0
  set index 1
  foreach unit $units {
    lappend piece $unit
    incr count [llength [lindex $unit 2]]
    if {$index < $pieces && $count >= round(double($total) * $index / $pieces)} {
      lappend result $piece
      set piece {}
      incr index
    }
  }
  lappend result $piece
  return $result
}

# Order a band of units as a serpentine of an even number of stripes, about
# 30 um high, so that the chain starts and ends at the west side
proc serpentine {units} {
  global dbu
  set units [lsort -integer -index 1 $units]
  set height [expr {([lindex $units end 1] - [lindex $units 0 1]) / double($dbu)}]
  set stripes [expr {max(2, 2 * round($height / 60.0))}]
  set order {}
  set stripe 0
  foreach piece [split_units $units $stripes] {
    if {$stripe % 2 == 0} {
      set piece [lsort -integer -increasing -index 0 $piece]
    } else {
      set piece [lsort -integer -decreasing -index 0 $piece]
    }
    foreach unit $piece {
      lappend order {*}[lindex $unit 2]
    }
    incr stripe
  }
  return $order
}

# Give the CLK bands from south to north to chains 0 to 6 in the order of
# their scan inputs on the west edge, and all HCLK flops to chain 7
proc port_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set clk_chains {}
foreach index {0 1 2 3 4 5 6} {
  lappend clk_chains [list $index [port_y "scan_in\[$index\]"]]
}
set clk_chains [lsort -integer -index 1 $clk_chains]
set chains [dict create]
set clk_units [lsort -integer -index 1 [units_of [dict get $domains clk]]]
foreach band [split_units $clk_units 7] chain $clk_chains {
  dict set chains [lindex $chain 0] [serpentine $band]
}
dict set chains 7 [serpentine [units_of [dict get $domains hclk]]]

# Buffer each scan port at the core edge beside its pin
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

set scan_nets 0
dict for {index order} [lsort -stride 2 -integer -index 0 $chains] {
  if {[llength $order] == 0} {
    error "scan chain $index is empty"
  }
  if {[regexp {_sync\.meta\M} [[lindex $order end] getName]]} {
    error "scan chain $index ends on a synchronizer's first stage"
  }

  # Buffer the scan input
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set chain_net [odb::dbNet_create $block "scan_chain_${index}_in"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$buffer findITerm A] connect [$in_port getNet]
  [$buffer findITerm X] connect $chain_net
  $buffer setLocation [expr {[$core xMin]}] [port_y "scan_in\[$index\]"]
  $buffer setPlacementStatus PLACED

  # Link each flop's scan input to the output of the flop before it
  foreach inst $order {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $chain_net
    set chain_net [[$inst findITerm Q] getNet]
    incr scan_nets
  }

  # Drive the scan output from the last flop through a buffer, in place
  # of the tie cell that held it low
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm X] connect $out_net
  $buffer setLocation [expr {[$core xMin]}] [port_y "scan_out\[$index\]"]
  $buffer setPlacementStatus PLACED
}
puts "FLOW scan_links $scan_nets"

# Report the chains
set lines {}
dict for {index order} [lsort -stride 2 -integer -index 0 $chains] {
  set domain [expr {$index == 7 ? "hclk" : "clk"}]
  lappend lines [format "scan_chain_%d %5d flops on %-4s first %s last %s" $index [llength $order] $domain \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
foreach line $lines {
  puts "FLOW $line"
}
set file [open $build/reports/scan_chains.txt w]
dict for {index order} [lsort -stride 2 -integer -index 0 $chains] {
  puts $file "chain $index [llength $order]"
  foreach inst $order {
    puts $file "  [$inst getName]"
  }
}
close $file

# Repair the longer scan nets and the extra fanout on the flop outputs
estimate_parasitics -placement
set held [free_case_ports]
repair_design -slew_margin 10 -cap_margin 10
restore_case_ports $held

# Legalize
detailed_placement
optimize_mirroring
global_connect
save_stage scan

# Report timing at the slow corner
estimate_parasitics -placement
lappend lines [format "%-28s %.3f" setup_wns_ns [sta::worst_slack -max -corner slow]]
lappend lines [format "%-28s %.3f" setup_tns_ns [sta::total_negative_slack -max -corner slow]]
puts "FLOW [lindex $lines end-1]"
write_stage_report scan {*}$lines

# Stop on any failed check
if {[check_stage scan] > 0} {
  exit 1
}
