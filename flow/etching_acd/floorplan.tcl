# Etching-ACD floorplan

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/etching_acd/setup.tcl

load_stage netlist
save_stage synth
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Strip the buffers that ABC added for its own delay model
remove_buffers

# Swap every flop for its scan twin before the grid exists, because
# scan_replace crashes on this kit once the power grid is built.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
set plain_flops [llength [get_cells -quiet -filter "ref_name =~ sg13g2_dfrbp*" *]]
if {$plain_flops > 0} {
  error "$plain_flops flops have no scan twin"
}

# Hold the test pins until the chains are stitched, so that no scan input
# floats. The test enable goes to scan_en and the scan input to the flop's
# own output.
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [[$inst findITerm Q_N] getNet]
  }
  [$inst findITerm SCD] connect $output
  incr scan_flops
}
puts "FLOW scan_flops $scan_flops"

# Size the core for 56% utilization at routing: the macros' 1,181,081 um2
# plus the standard-cell area over 0.56, at a width to height ratio of
# 1.5, rounded down to whole sites and rows. The cell area is the
# 1,017,229 um2 (every cell but fill) of the first routed pass, run
# route-3, with scan flops, clock trees, repair and antenna diodes. The die
# extends about 10 um beyond the core all round, rounded up to the same
# grid because the core origin snaps to it.
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set macro_area 1181081.0
set cell_area 1017229.0
set core_area [expr {$macro_area + $cell_area / 0.56}]
set core_width [expr {floor(sqrt($core_area * 1.5) / $site_width) * $site_width}]
set core_height [expr {floor($core_area / $core_width / $row_height) * $row_height}]
set margin_x [expr {ceil(10.0 / $site_width) * $site_width}]
set margin_y [expr {ceil(10.0 / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
set aspect [expr {$core_width / $core_height}]
puts [format "FLOW core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
if {$aspect < 1.45 || $aspect > 1.55} {
  error "core aspect ratio $aspect is outside 1.45 to 1.55"
}

# Tracks on the cells' own grid, counted from the core origin, so that
# every pin lies on a track
set x_offset [expr {(round($core_x0 * $dbu) % round(0.48 * $dbu)) / double($dbu)}]
set y_offset [expr {(round($core_y0 * $dbu) % round(0.42 * $dbu)) / double($dbu)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the macros of one kind, in the order of their instance index,
# with a low half before a high half
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [string map {_low _0 _high _1} [$inst getName]] [$inst getName]]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

# Round a coordinate up to the site grid
proc on_sites {x} {
  global core_x0 site_width
  return [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
}

set banks [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set table [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set delays [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set survivors [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
puts "FLOW banks $banks"
puts "FLOW table $table"
puts "FLOW delays $delays"
puts "FLOW survivors $survivors"
if {[llength $banks] != 8 || [llength $table] != 1 || [llength $delays] != 2 || [llength $survivors] != 2} {
  error "expected 8 banks, 1 table, 2 delay and 2 survivor macros"
}

# Plan dimensions
set corridor 40.0
set channel 70.0
set spacing 5.0
set halo 5.0

# Scale the band's places with the core width: the phase table over the
# canceller and the east end start where 550 and 1,320 um of a 1,880 um
# core would put them
set canceller_x [expr {$core_x0 + 550.0 * $core_width / 1880.0}]
set east_end_x [expr {$core_x0 + 1320.0 * $core_width / 1880.0}]

# North stack: banks 0-3 on the north edge with pins down, banks 4-7
# mirrored below them with pins up, so both rows face the channel
lassign [master_size RM_IHPSG13_1P_512x32_c2_bm_bist] bank_width bank_height
set north_outer_y [expr {$core_y1 - $bank_height}]
set north_inner_y [expr {$north_outer_y - $channel - $bank_height}]
set x [expr {$core_x0 + $corridor}]
foreach outer [lrange $banks 0 3] inner [lrange $banks 4 7] {
  place_macro -macro_name $outer -location [list $x $north_outer_y] -orientation R0 -exact
  place_macro -macro_name $inner -location [list $x $north_inner_y] -orientation MX -exact
  set x [on_sites [expr {$x + $bank_width + $spacing}]]
}
set north_x1 [expr {$x - $spacing}]

# Phase table under the north stack, pins down, over the canceller
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] table_width table_height
set table_y [expr {$north_inner_y - $spacing - $table_height}]
place_macro -macro_name [lindex $table 0] -location [list [on_sites $canceller_x] $table_y] -orientation R0 -exact

# South stack: delay line on the south edge with pins up, survivors
# above it with pins down
lassign [master_size RM_IHPSG13_2P_512x32_c2_bm_bist] delay_width delay_height
lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] survivor_width survivor_height
set survivor_y [expr {$core_y0 + $delay_height + $channel}]
set x [expr {$core_x0 + $corridor}]
foreach macro $delays {
  place_macro -macro_name $macro -location [list $x $core_y0] -orientation MX -exact
  set x [on_sites [expr {$x + $delay_width + $spacing}]]
}
set south_x1 [expr {$x - $spacing}]
set x [expr {$core_x0 + $corridor}]
foreach macro $survivors {
  place_macro -macro_name $macro -location [list $x $survivor_y] -orientation R0 -exact
  set x [on_sites [expr {$x + $survivor_width + $spacing}]]
}
set south_x1 [expr {max($south_x1, $x - $spacing)}]
set south_y1 [expr {$survivor_y + $survivor_height}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Regions of the plan, kept in the database for the placement report
set regions [dict create \
  band [list $core_x0 $south_y1 $east_end_x $north_inner_y] \
  north_channel [list [expr {$core_x0 + $corridor}] [expr {$north_inner_y + $bank_height}] $north_x1 $north_outer_y] \
  south_channel [list [expr {$core_x0 + $corridor}] [expr {$core_y0 + $delay_height}] $south_x1 $survivor_y] \
  west_corridors [list $core_x0 $core_y0 [expr {$core_x0 + $corridor}] $south_y1 \
                       $core_x0 $north_inner_y [expr {$core_x0 + $corridor}] $core_y1] \
  east_end [list $east_end_x $south_y1 $core_x1 $north_inner_y] \
  south_east_corner [list $south_x1 $core_y0 $core_x1 $south_y1] \
  north_east_corner [list $north_x1 $north_inner_y $core_x1 $core_y1]]
dict for {name box} $regions {
  set box [lmap value $box {format %.2f $value}]
  dict set regions $name $box
  odb::dbStringProperty_create $block region_$name $box
  puts "FLOW region $name $box"
}

# Remove rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep the west corridors beside the stacks free of cells, because all
# traffic between a channel and the band's west end runs through them
foreach {x0 y0 x1 y1} [dict get $regions west_corridors] {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# Cap the channels at half their rows during global placement, which is
# about what the memories' own logic needs, so that band logic does not
# flood them. The placement removes these caps before legalization.
set channel_density 50
foreach name {north_channel south_channel} {
  create_blockage -region [dict get $regions $name] -max_density $channel_density
}

# Pins: samples, clock, reset and test on the west edge within the band,
# the clock in its middle
proc ports_like {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set band_mid [expr {($south_y1 + $north_inner_y) / 2.0}]
place_pin -pin_name clk -layer Metal3 -location [list 0 $band_mid] -pin_size {0.6 0.3} -force_to_die_boundary
set west [ports_like sample_* rst_n scan_* test_mode]
set_io_pin_constraint -pin_names $west -region [format "left:%.2f-%.2f" $south_y1 $north_inner_y]

# Decisions on the east edge near the south-east corner
set east [ports_like dec_*]
set_io_pin_constraint -pin_names $east -region [format "right:%.2f-%.2f" [expr {$core_y0 + 20.0}] $south_y1]

# AHB, its clock and its reset on the north edge in the north-east corner
set north [ports_like ahb_* hclk hresetn]
set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f" [expr {$north_x1 + $halo}] [expr {$core_x1 - 5.0}]]

# Keep the other west pins 2 um clear of the clk pin: the pin placer does
# not space them from a pin placed by hand, and two neighbours 0.17 um from
# it broke M3.b in the routed pass on this outline (run signoff-2a)
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks \
  -exclude [format "left:%.2f-%.2f" [expr {$band_mid - 2.0}] [expr {$band_mid + 2.0}]]

# Report macros and pins by edge
set lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend lines [format "macro %-34s %s %8.2f %8.2f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
set die [$block getDieArea]
set edges [dict create west 0 east 0 south 0 north 0]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} {
      dict incr edges west
    } elseif {[$box xMax] >= [$die xMax]} {
      dict incr edges east
    } elseif {[$box yMin] <= [$die yMin]} {
      dict incr edges south
    } elseif {[$box yMax] >= [$die yMax]} {
      dict incr edges north
    }
  }
}
dict for {edge count} $edges {
  lappend lines [format "pins_%-23s %d" $edge $count]
}
write_stage_report floorplan {*}$lines
save_stage floorplan
