# Etching-ACD release 1.3 ECO: antenna diodes at the SRAMs' nets
#
# check_antennas sees of an SRAM only what its LEF states, and counts none
# of the SRAM's own metal against the gate behind an input pin. The LEF
# gives that metal as the pin's ANTENNAMAXAREACAR. This step estimates the
# cumulative ratio that each SRAM input pin's gate sees in the GDS as that
# figure plus the largest cumulative ratio that check_antennas reports for
# the pin on the routed wires at a metal where no diffusion joins it, and
# the ratio of each gate that an SRAM output drives as check_antennas
# reports it there.
#
# Each SRAM input estimated at or above SELECT_RATIO gets an
# sg13g2_antennanp beside it, at the nearest free place where only fill
# lies, unless the diode would take the net's driver over MAX_FANOUT loads
# or the net is a clock net (the clock tree is frozen). A gate that an SRAM
# output drives takes no diode, since it would load the SRAM output, whose
# capacitance the release 1.0 ECO keeps within 10% of its limit. A pin left
# without a diode stops the step if it is estimated at or above
# REQUIRED_RATIO. reports/diode_candidates.txt lists every candidate with
# its estimate and what the step did. The diodes' nets are routed again,
# the rows filled, and the database saved as diodes.odb. The strict copy of
# the kit's antenna deck (scripts/strict_antenna.py) judges the GDS.
#
# The stage is then extracted in a session of its own, and its worst setup
# and hold slack at both corners must each stay at or above the released
# figure or 0.05 ns, whichever is lower, less REROUTE_NS, with no slew,
# capacitance or fanout miss.

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/lib/checks.tcl
source $::env(FLOW)/etching_acd/setup.tcl

set SELECT_RATIO 100.0
set REQUIRED_RATIO 180.0
set MAX_FANOUT 8
set REROUTE_NS 0.005
# The technology LEF's cumulative area ratio of each metal, without a diode
set PLAIN_LIMIT 200.0

set ::clock_tree_built 1
set build $::env(BUILD)
load_stage base
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]

set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
detailed_route_set_default_via Via2_YX_wire
foreach {layer adjustment} {Metal2 0.45 Metal3 0.30 Metal4 0.05 Metal5 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Every instance of the released database, and its clock cells, for the
# count of the final step
set base [dict create]
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc clock_cells {} {
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set cells [[$iterm getInst] getName] 1
        }
      }
    }
  }
  return $cells
}
set base_clock_cells [clock_cells]
source $::env(ECO)/place.tcl

# The SRAMs' own cumulative ratio of each input pin, from their LEFs
set own [dict create]
foreach lef $macro_lefs {
  set file [open $lef]
  set macro ""
  set pin ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {ANTENNAMAXAREACAR\s+([0-9.eE+-]+)} $line -> ratio]} {
      set key $macro/$pin
      if {![dict exists $own $key] || [dict get $own $key] < $ratio} {
        dict set own $key $ratio
      }
    }
  }
  close $file
}
if {[dict size $own] == 0} {
  error "no ANTENNAMAXAREACAR in the SRAM LEFs $macro_lefs"
}

# Largest cumulative ratio of each gate pin on the routed wires at a metal
# where no diffusion joins it, from the verbose report of check_antennas
set violations [check_antennas -verbose -report_file $build/reports/base_antennas.txt]
set ratios [dict create]
set file [open $build/reports/base_antennas.txt]
set pin ""
set ratio ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    set ratio ""
  } elseif {[regexp {Cumulative area ratio:\s+([0-9.eE+-]+)} $line -> ratio]} {
  } elseif {[regexp {Required ratio:\s+([0-9.eE+-]+)\s+\(Cumulative area\)} $line -> required]} {
    # the ratio just read is the cumulative area ratio, not the side
    # area's; it counts where the limit is the LEF's plain 200, that is
    # where no diffusion joins the gate's wire by that metal (a joined
    # diffusion raises the limit to thousands)
    if {$pin eq "" || $ratio eq ""} {
      error "the verbose antenna report has a cumulative area limit without its pin and ratio: $line"
    }
    if {$required > 0 && $required <= $PLAIN_LIMIT} {
      if {![dict exists $ratios $pin] || [dict get $ratios $pin] < $ratio} {
        dict set ratios $pin $ratio
      }
    } elseif {![dict exists $ratios $pin]} {
      dict set ratios $pin 0.0
    }
    set ratio ""
  }
}
close $file
if {[dict size $ratios] == 0} {
  error "the verbose antenna report $build/reports/base_antennas.txt gives no cumulative ratio"
}
puts "FLOW diodes released database: $violations antenna violations, [dict size $ratios] gate pins with a cumulative ratio"

# Candidates: every SRAM signal input on a net, and every gate on a net that
# an SRAM output drives
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      set key [$master getName]/$pin
      if {![dict exists $own $key]} {
        error "the LEF of [$master getName] gives no ANTENNAMAXAREACAR for its input $pin"
      }
      set inside [dict get $own $key]
      set name [$inst getName]/$pin
      if {![dict exists $ratios $name]} {
        error "check_antennas reports no ratio for the SRAM input $name"
      }
      set outside [dict get $ratios $name]
      lappend candidates [list [expr {$inside + $outside}] $inside $outside $iterm]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          set name [[$load getInst] getName]/[[$load getMTerm] getName]
          if {![dict exists $ratios $name]} {
            error "check_antennas reports no ratio for $name, which an SRAM output drives"
          }
          set outside [dict get $ratios $name]
          lappend candidates [list $outside 0.0 $outside $load]
        }
      }
    }
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]

# Loads on each net, for the fanout limit that a diode counts against
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
set targets {}
set skipped {}
set added [dict create]
set file [open $build/reports/diode_candidates.txt w]
puts $file [format "%-64s %-5s %9s %9s %9s  %-34s %s" pin kind estimate sram wires net choice]
foreach candidate $candidates {
  lassign $candidate estimate inside outside iterm
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "load"}]
  set name [$inst getName]/[[$iterm getMTerm] getName]
  set choice ""
  if {$kind eq "load"} {
    # a diode would load the SRAM output, whose capacitance the release 1.0
    # ECO keeps within 10% of its limit
    if {$estimate >= $REQUIRED_RATIO} {
      lappend skipped $name
      set choice "no diode (SRAM output): stops the step"
    }
  } elseif {$estimate >= $SELECT_RATIO} {
    set fanout [expr {[net_loads $net] + ([dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0) + 1}]
    if {[$net getSigType] eq "CLOCK" || $fanout > $MAX_FANOUT} {
      set why [expr {[$net getSigType] eq "CLOCK" ? "clock net" : "fanout $fanout"}]
      if {$estimate >= $REQUIRED_RATIO} {
        lappend skipped $name
        set choice "no diode ($why): stops the step"
      } else {
        set choice "no diode ($why)"
      }
    } else {
      lappend targets $iterm
      dict incr added [$net getName]
      set choice diode
    }
  }
  puts $file [format "%-64s %-5s %9.2f %9.2f %9.2f  %-34s %s" $name $kind $estimate $inside $outside [$net getName] $choice]
}
close $file
puts "FLOW diodes candidates [llength $candidates], [llength $targets] diodes"
if {[llength $skipped] > 0} {
  puts "FLOW FAIL diodes: pins at or above $REQUIRED_RATIO that can take no diode: $skipped"
  exit 1
}

# A diode beside each target: for an SRAM pin at the pin, on the macro's
# edge, for a gate at its cell
global_route -start_incremental
set nets [dict create]
set diodes 0
foreach iterm $targets {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  incr diodes
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] DIODES_ANTENNA_$diodes]
  [$diode findITerm A] connect $net
  $diode setPlacementStatus PLACED
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$inst getLocation] x y
  }
  settle $diode $x $y
  puts "diodes: DIODES_ANTENNA_$diodes at [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "FLOW diodes placed $diodes, nets unrouted [dict size $nets]"
global_route -end_incremental -congestion_report_file $build/reports/diodes_congestion.rpt
set route_args [list -verbose 1 -output_drc $build/reports/diodes_drc.rpt]
detailed_route {*}$route_args

# Gates that the new routes break by check_antennas: a diode beside each,
# at most three rounds, as the release 1.1 ECO places them
set rounds 0
set repairs 0
while {[check_antennas -report_file $build/reports/diodes_antennas_$rounds.txt] > 0 && $rounds < 3} {
  set gates {}
  set gate ""
  set file [open $build/reports/diodes_antennas_$rounds.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> name pin]} {
      set gate [list $name $pin]
    } elseif {[string match "*(VIOLATED)*" $line] && $gate ne ""} {
      lappend gates $gate
    }
  }
  close $file
  if {[llength $gates] == 0} {
    error "check_antennas counts violations that its report does not name"
  }
  incr rounds
  global_route -start_incremental
  foreach gate [lsort -unique $gates] {
    lassign $gate name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "the antenna report names $name, which the database does not hold"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      error "antenna violation on clock net [$net getName] at $name/$pin"
    }
    incr repairs
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] DIODES_REPAIR_$repairs]
    [$diode findITerm A] connect $net
    $diode setPlacementStatus PLACED
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$inst getLocation] x y
    }
    settle $diode $x $y
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set nets [$net getName] $net
  }
  puts "FLOW diodes antenna round $rounds: [llength [lsort -unique $gates]] diodes"
  global_route -end_incremental
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $build/reports/diodes_antennas.txt]

# Router markers left after the last iteration
set markers 0
set file [open $build/reports/diodes_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $file

# Fill the freed sites and connect the diodes to the rails. The legalizer
# is first brought up to date with every cell locked, since it does not
# know the diodes and would place fill over them; a cell that moved now
# would leave its routed wires behind, so the step fails if one did.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
dict for {name place} $::settled {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] ne $place} {
    incr moved
    puts "FLOW FAIL diodes: the legalizer moved $name"
  }
}
filler_placement -prefix DIODES_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

set edit_lines [list [format "%-28s %d" diodes_selected $diodes] \
  [format "%-28s %d" diodes_repair $repairs] [format "%-28s %d" diodes_nets_rerouted [dict size $nets]] \
  [format "%-28s %d" diodes_router_markers $markers] [format "%-28s %d" diodes_antenna_rounds $rounds] \
  [format "%-28s %d" diodes_antenna_violations $antennas]]
set file [open $build/reports/base_cells.tcl w]
puts $file [list set base $base]
puts $file [list set base_clock_cells $base_clock_cells]
puts $file [list set edit_lines $edit_lines]
close $file
save_stage diodes

# The stage on a fresh extraction, in a session of its own, against the
# released database's extracted figures
set ::env(EXTRACT_STAGE) diodes
file delete $build/diodes.extracted.tcl
exec $openroad -exit -no_splash $::env(FLOW)/etching_acd/extract.tcl >@ stdout 2>@ stderr
source $::env(BASE)/final.extracted.tcl
set before $::extracted
source $build/diodes.extracted.tcl
set after $::extracted
set failed [expr {$markers + $antennas + $moved}]
set lines {}
foreach corner {slow fast} {
  foreach kind {setup hold} {
    set was [dict get $before ${kind}_$corner]
    set now [dict get $after ${kind}_$corner]
    lappend lines [format "%-28s %.3f (released %.3f)" diodes_${kind}_wns_${corner}_ns $now $was]
    if {$now < min($was, 0.05) - $REROUTE_NS} {
      puts [format "FLOW FAIL diodes: %s at %s %.4f ns, released %.4f ns" $kind $corner $now $was]
      incr failed
    }
  }
}
foreach kind {slew capacitance fanout} {
  lappend lines [format "%-28s %d" diodes_${kind}_violations [dict get $after ${kind}_violations]]
  incr failed [dict get $after ${kind}_violations]
}
foreach line $lines {
  puts "FLOW $line"
}
write_stage_report diodes {*}$edit_lines {*}$lines
incr failed [check_stage diodes]
if {$failed > 0} {
  exit 1
}
