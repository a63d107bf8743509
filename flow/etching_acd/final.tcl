# Etching-ACD final database, GDS, pictures and extracted timing

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/lib/checks.tcl
source $::env(FLOW)/etching_acd/setup.tcl

# Read the constraints with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
load_stage eco
set build $::env(BUILD)
set kit_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech

# The database and the DEF are written before extraction, which drops the
# router's patches
save_stage final
write_def $build/final.def
set lefs [join [list $tech_lef $cell_lef {*}$macro_lefs] :]
exec klayout -zz -r $::env(FLOW)/lib/picture.py -rd def=$build/final.def -rd lefs=$lefs \
  -rd out=$build/final.png -rd routed=1 2>@1
set map_lines {}
foreach line [split [exec klayout -zz -r $::env(FLOW)/lib/congestion.py -rd def=$build/final.def -rd lefs=$lefs \
    -rd csv=$build/reports/final_wire_map.csv -rd out=$build/final_congestion.png 2>@1] "\n"] {
  puts $line
  if {[regexp {^FLOW (wire_usage\S+) (.*)$} $line -> name value]} {
    lappend map_lines [format "%-28s %s" $name $value]
  }
}
set gds_files [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  {*}[lmap master $macro_masters {format %s/sg13g2_sram/gds/%s.gds $kit $master}]]
exec klayout -zz -r $::env(FLOW)/lib/stream.py -rd def=$build/final.def \
  -rd lefs=$lefs -rd layer_map=$kit_tech/sg13g2.map \
  -rd gds=[join $gds_files :] -rd top=$::env(DESIGN_TOP) -rd out=$build/final.gds 2>@1

# Extracted timing at both corners, for the flow's own record; sign-off
# extracts and times each corner on its own. The extraction runs in a
# session of its own and is read back, since extract_parasitics alone
# leaves the timer without parasitics.
set_propagated_clock [all_clocks]
set ::env(EXTRACT_STAGE) final
exec [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}] -exit -no_splash \
  $::env(FLOW)/etching_acd/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.$corner.spef
}
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/final_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
set lines {}
foreach corner {slow fast} {
  lappend lines [format "%-28s %.3f" setup_wns_${corner}_ns [sta::worst_slack -max -corner $corner]]
  lappend lines [format "%-28s %.3f" setup_tns_${corner}_ns [sta::total_negative_slack -max -corner $corner]]
  lappend lines [format "%-28s %.3f" hold_wns_${corner}_ns [sta::worst_slack -min -corner $corner]]
  lappend lines [format "%-28s %.3f" hold_tns_${corner}_ns [sta::total_negative_slack -min -corner $corner]]
}
lappend lines {*}$map_lines
foreach line $lines {
  puts "FLOW $line"
}
write_stage_report final {*}$lines
