# Etching-ACD extraction of a routed stage, in a session of its own
#
# extract_parasitics rewrites the routed wires it reads (it drops the
# router's patches), and the detailed router then stops on them with
# DRT-1010. A stage that extracts and routes again therefore extracts in
# this separate session and reads the SPEF.
#
# Writes STAGE.spef (nominal) and STAGE.slow.spef and STAGE.fast.spef,
# with the capacitance 12% above and below nominal: the spread of the
# maximum and minimum RC corners that sign-off times this kit at. Then
# reads the corner files back and writes the stage's extracted figures to
# reports/STAGE_extracted.txt and, for the ECO, STAGE.extracted.tcl: slack
# at both corners, slew, capacitance and fanout misses, and the tree
# buffers that drive register clock pins above 0.19 ns of slew at slow
# (about 0.135 ns at typical, where sign-off allows 0.150 ns).

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/etching_acd/setup.tcl
source $::env(FLOW)/lib/sram_outputs.tcl

set ::clock_tree_built 1
set stage $::env(EXTRACT_STAGE)
load_stage $stage
set build $::env(BUILD)

# The platform's RC script sets every via to 2 ohms for the placement
# estimates; extraction takes each cut layer's resistance from the kit's
# technology LEF instead
set lef [open $tech_lef]
set layer ""
set cut 0
set cuts {}
foreach line [split [read $lef] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cuts $layer $ohms
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
    set cut 0
  }
}
close $lef
if {[dict size $cuts] < 6} {
  error "read [dict size $cuts] cut resistances from $tech_lef, expected Cont, Via1 to Via4, TopVia1 and TopVia2"
}
dict for {name ohms} $cuts {
  set tech_layer [[ord::get_db_tech] findLayer $name]
  if {$tech_layer eq "NULL"} {
    error "cut layer $name of the technology LEF is not in the database"
  }
  $tech_layer setResistance $ohms
}
puts "FLOW cut resistances $cuts"

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/$stage.spef

# Corner files: the same network with the capacitance unit scaled
set file [open $build/$stage.spef]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
  if {$count != 1} {
    error "$build/$stage.spef has no '*C_UNIT 1 PF' line to scale"
  }
  set file [open $build/$stage.$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
puts "FLOW extracted $build/$stage.spef, $stage.slow.spef and $stage.fast.spef"

# Timing on the corner files
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/$stage.$corner.spef
}
set figures [dict create]
set lines {}
foreach corner {slow fast} {
  foreach {kind flag} {setup -max hold -min} {
    set slack [sta::worst_slack $flag -corner $corner]
    dict set figures ${kind}_$corner $slack
    lappend lines [format "%-28s %.3f" ${kind}_wns_${corner}_ns $slack]
    lappend lines [format "%-28s %.3f" ${kind}_tns_${corner}_ns [sta::total_negative_slack $flag -corner $corner]]
  }
}

# Electrical misses, counted by the VIOLATED lines of the violators' report
# (the counting commands of this OpenSTA crash on the fanout check)
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [sta::redirect_string_end]
set counts [dict create slew 0 capacitance 0 fanout 0]
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
    set section $kind
  } elseif {[string match "*(VIOLATED)*" $line]} {
    if {$section eq ""} {
      error "a violator before any section of the report: $line"
    }
    dict incr counts $section
  }
}
dict for {kind count} $counts {
  dict set figures ${kind}_violations $count
  lappend lines [format "%-28s %d" ${kind}_violations $count]
}
set report [open $build/reports/${stage}_electrical_extracted.txt w]
puts $report $text
close $report

# Tree buffers of register clock pins with too much slew
set clock_drivers [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" *] -filter "lib_pin_name == CLK"] {
  if {[get_property $pin slew_max] > 0.19} {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set clock_drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
}
dict set figures clock_drivers [dict keys $clock_drivers]
lappend lines [format "%-28s %d" clock_slew_drivers [dict size $clock_drivers]]

# SRAM outputs within 10% of their capacitance limit at slow
set near [sram_outputs_near_limit slow]
dict set figures sram_outputs_near_limit [llength $near]
lappend lines [format "%-28s %d" sram_outputs_near_limit [llength $near]]

report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/${stage}_extracted_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/${stage}_extracted_hold_fast.txt
report_checks -path_delay min -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/${stage}_extracted_hold_slow.txt

set report [open $build/reports/${stage}_extracted.txt w]
foreach line $lines {
  puts $report $line
  puts "FLOW $stage $line"
}
close $report
set file [open $build/$stage.extracted.tcl w]
puts $file [list set ::extracted $figures]
close $file
