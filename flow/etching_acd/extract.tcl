# Etching-ACD extraction of a routed stage, in a session of its own
#
# extract_parasitics rewrites the routed wires it reads (it drops the
# router's patches), and the detailed router then stops on them with
# DRT-1010. A stage that extracts and routes again therefore extracts in
# this separate session and reads the SPEF.
#
# Writes STAGE.spef (nominal) and STAGE.slow.spef and STAGE.fast.spef,
# with the capacitance 12% above and below nominal: the spread of the
# maximum and minimum RC corners that sign-off times this kit at.

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/etching_acd/setup.tcl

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
