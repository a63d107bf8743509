# Etching-ACD extraction of a routed stage, in a session of its own
#
# extract_parasitics rewrites the routed wires it reads (it drops the
# router's patches), and the detailed router then stops on them with
# DRT-1010. A stage that extracts and routes again therefore extracts in
# this separate session and reads the SPEF.

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/etching_acd/setup.tcl

set ::clock_tree_built 1
set stage $::env(EXTRACT_STAGE)
load_stage $stage
set build $::env(BUILD)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/$stage.spef
puts "FLOW extracted $build/$stage.spef"
