# Etching-ACD global routing and repair on routed parasitics

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/lib/checks.tcl
source $::env(FLOW)/etching_acd/setup.tcl

# Read the constraints with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
load_stage cts
set build $::env(BUILD)
set block [ord::get_db_block]

set_propagated_clock [all_clocks]

# Signals on Metal2 to Metal5, the clock trees on Metal4 and Metal5 as the
# tree stage estimated them. TopMetal1 and TopMetal2 carry only the grid.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Keep part of Metal2 and Metal3 for pin access and local wiring. Shares of
# 0.65, 0.5 and 0.15 left 1,168 overflows after 50 rounds (run route-1).
# Metal4 and Metal5 carry 10% and 17% of their tracks; at 0.10 on both, 29
# edges overflowed by one track in the north channel between banks 0 and 1
# (run route-4), so they keep 0.05.
set ::grt_adjustments {Metal2 0.45 Metal3 0.30 Metal4 0.05 Metal5 0.05}
dict for {layer adjustment} $::grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Clock trunk nets, those that feed only tree buffers and clock gates, at
# double spacing on Metal4 and Metal5. The tree stage balances on an
# estimate, and in the north channel, where the trunks run beside the
# signal traffic between the banks, detailed routing added 40 to 70% to
# their capacitance (north_channel_clock_root 159 to 226 fF, run route-8):
# that branch arrived 0.21 ns later than estimated and the rest of the
# tree within 0.09 ns, for a routed skew of 0.577 ns at slow. With the
# spacing rule the routed skew was 0.515 ns (run route-9).
create_ndr -name clock_trunk -spacing {Metal4:*2 Metal5:*2}
set trunks 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_slgcp_* [$master getName]]} {
    continue
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {[llength [get_property $pin clocks]] == 0} {
    continue
  }
  set trunk 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set name [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $name] && ![string match sg13g2_slgcp_* $name]} {
      set trunk 0
      break
    }
  }
  if {$trunk && $loads > 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "FLOW clock_trunk_nets $trunks"

pin_access
global_route -congestion_report_file $build/reports/grt_congestion.rpt -verbose

# Repair on the routed estimate, whose layer RC is fitted to the
# extraction. Only the global routes see the detours around the macro
# rows: a net that the placement estimate read at 110 fF had 900 fF
# extracted (runs/rc-1.rst). Slew and capacitance first, with the test
# enables free so that the scan enable's tree is repaired too.
estimate_parasitics -global_routing
global_route -start_incremental
set held [free_case_ports]
repair_design -slew_margin 10 -cap_margin 10
restore_case_ports $held
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair.rpt

# Setup in the function mode's case analysis
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_setup.rpt

# Hold with the test enables free, so that shift paths are repaired too
estimate_parasitics -global_routing
global_route -start_incremental
set held [free_case_ports]
repair_timing -hold -hold_margin 0.03 -verbose
restore_case_ports $held
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_hold.rpt

# Repair slew and capacitance once more on the new routes. Buffers that the
# first round put on wires over a macro row were legalized up to 200 um
# away, which left 26 slew misses of up to 3.7 ns (run route-3).
estimate_parasitics -global_routing
global_route -start_incremental
set held [free_case_ports]
repair_design -slew_margin 5 -cap_margin 5
restore_case_ports $held
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_final.rpt

# Antenna repair waits for the detailed route. Here its 122 diodes left
# the incremental route too congested to finish (run route-2).
check_placement -verbose
global_connect

save_stage grt

# Report timing at both corners on the routed estimate
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/grt_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/grt_electrical.txt
set lines {}
foreach corner {slow fast} {
  lappend lines [format "%-28s %.3f" setup_wns_${corner}_ns [sta::worst_slack -max -corner $corner]]
  lappend lines [format "%-28s %.3f" setup_tns_${corner}_ns [sta::total_negative_slack -max -corner $corner]]
  lappend lines [format "%-28s %.3f" hold_wns_${corner}_ns [sta::worst_slack -min -corner $corner]]
  lappend lines [format "%-28s %.3f" hold_tns_${corner}_ns [sta::total_negative_slack -min -corner $corner]]
}
foreach line $lines {
  puts "FLOW $line"
}
write_stage_report grt {*}$lines

if {[check_stage grt] > 0} {
  exit 1
}
