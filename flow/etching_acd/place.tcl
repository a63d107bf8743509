# Etching-ACD placement

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/lib/checks.tcl
source $::env(FLOW)/etching_acd/setup.tcl

load_stage pdn
set build $::env(BUILD)

# Route signals and the clock on Metal2 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Global placement at a target density of 60%, below the 70% that no plan
# region may exceed
global_placement -density 0.60 -timing_driven

# Lift the channel caps, which the legalizer would take as hard blockages
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Buffer the ports and clone the tie cells next to their loads
estimate_parasitics -placement
set held [free_case_ports]
buffer_ports
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Repair slew, capacitance and the fanout limit of 8, the scan enable tree
# too, with margins because legalization still moves the cells
repair_design -slew_margin 10 -cap_margin 10
restore_case_ports $held

# Repair setup in the functional mode
repair_timing -setup -verbose

# Legalize
detailed_placement
optimize_mirroring
global_connect
save_stage place
write_picture place

# Report timing at the slow corner and density by region
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt
set lines [list \
  [format "%-28s %.3f" setup_wns_ns [sta::worst_slack -max -corner slow]] \
  [format "%-28s %.3f" setup_tns_ns [sta::total_negative_slack -max -corner slow]]]
lappend lines {*}[region_densities]
foreach line $lines {
  puts "FLOW $line"
}
write_stage_report place {*}$lines

# Stop on any failed check
if {[check_stage place] > 0} {
  exit 1
}
