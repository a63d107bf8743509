# Etching-ACD detailed routing, antenna repair and fill

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/lib/checks.tcl
source $::env(FLOW)/etching_acd/setup.tcl

# Read the constraints with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
load_stage grt
set build $::env(BUILD)
set block [ord::get_db_block]

if {![grt::have_routes]} {
  error "the global route stage left no routes"
}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Route Via2 with a Metal2 pad as wide as a Metal2 wire. The kit's Via2
# pads are 0.21 um wide, so each leaves 5 nm steps on a 0.20 um wire, and
# the kit's M2.b check reports such a step 45 nm along from a jog's corner
# on the far side of the wire, which the router does not check (run
# route-5, one marker). The pads keep the kit's enclosures of 0.005 um at
# the sides and 0.05 um at the ends.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set via [odb::dbVia_create $block Via2_YX_wire]
foreach {layer x y} {Metal2 0.1 0.145 Via2 0.095 0.095 Metal3 0.145 0.1} {
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  odb::dbBox_create $via [$tech findLayer $layer] [expr {-$x}] [expr {-$y}] $x $y
}
detailed_route_set_default_via Via2_YX_wire

set route_args [list -verbose 1 \
  -output_drc $build/reports/route_drc.rpt]
detailed_route {*}$route_args

# Repair the antennas that the routed wires still break, at most three
# rounds, each followed by an incremental detailed route
set rounds 0
while {[check_antennas -report_file $build/reports/route_antennas_$rounds.txt] > 0 && $rounds < 3} {
  incr rounds
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $build/reports/route_antennas.txt]

# Fill the rows with filler cells, without decoupling cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

save_stage route

# Router markers left after the last iteration
set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set file [open $build/reports/route_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
}
set lines [list \
  [format "%-28s %d" router_markers $markers] \
  [format "%-28s %d" antenna_rounds $rounds] \
  [format "%-28s %d" antenna_violations $antennas]]
foreach line $lines {
  puts "FLOW $line"
}
write_stage_report route {*}$lines

if {[check_stage route] > 0} {
  exit 1
}
