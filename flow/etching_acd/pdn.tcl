# Etching-ACD power grid

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/etching_acd/setup.tcl

load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply pins, VDDARRAY! of the macros on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Power estimate, 130 mW at the fast corner (1.32 V, 100 mA), as the first
# placement of the full RTL gives at 20% activity: 49 mW in the macros and
# 82 mW in the cells before the clock tree. The drop budget is 3% a rail.
#
# Cell rails: 0.44 um of Metal1 (0.31 ohm/um) carry about 0.25 uA/um at 70%
# local density and are fed at each TopMetal1 strap of their net. The drop
# midway between straps 98.4 um apart is I r P^2 / 8 = 0.1 mV.
#
# Macros: the largest (two-port 512x32, read and write each cycle) draws
# about 10 mA, half on its periphery supply and half on its array. Each half
# comes through one 1.0 um Metal5 strap (0.10 ohm/um) across 685 um, fed by
# TopMetal1 every 98.4 um: 7.3 uA/um x 0.10 ohm/um x 98.4^2 / 8 = 0.9 mV,
# and the strap carries at most 0.4 mA. Two Metal5 pairs a macro, one over
# the periphery and one over the array, are therefore enough, and the rest
# of Metal5 over the macros stays free for signals.
set rail_width 0.44
set top_width 2.2
set top_pitch 98.4
set macro_strap_width 1.0
set macro_strap_spacing 1.0

# Cell rails and TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch \
  -offset [expr {$top_pitch / 4}] -spacing [expr {$top_pitch / 2 - $top_width}] -snap_to_grid
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 pairs over each macro, one pair across the periphery supply
# (VDD!, the short Metal4 stripes along the pin edge) and one across the
# array supply (VDDARRAY!). Their offsets come from the pins' own spans.
proc pin_span {master pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low {}
  set high {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      set y0 [expr {[$box yMin] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      if {$y1 - $y0 < [$master getHeight] / double($dbu) - 1.0} {
        lappend low $y0
        lappend high $y1
      }
    }
  }
  if {[llength $low] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

set pair [expr {2 * $macro_strap_width + $macro_strap_spacing}]
foreach master_name $macro_masters {
  set master [[ord::get_db] findMaster $master_name]
  set height [expr {[$master getHeight] / double($dbu)}]
  lassign [pin_span $master VDD!] periphery_low periphery_high
  lassign [pin_span $master VDDARRAY!] array_low array_high
  set periphery_mid [expr {($periphery_low + $periphery_high) / 2}]
  set array_mid [expr {($array_low + $array_high) / 2}]
  foreach orient {R0 MX} {
    if {$orient eq "R0"} {
      set first $periphery_mid
      set second $array_mid
    } else {
      set first [expr {$height - $array_mid}]
      set second [expr {$height - $periphery_mid}]
    }
    set grid macro_${master_name}_$orient
    define_pdn_grid -name $grid -macro -cells $master_name -orient $orient \
      -voltage_domains CORE -grid_over_boundary -starts_with POWER
    add_pdn_stripe -grid $grid -layer Metal5 -width $macro_strap_width \
      -spacing $macro_strap_spacing -pitch [format %.2f [expr {$second - $first}]] \
      -offset [format %.2f [expr {$first - $pair / 2}]] -number_of_straps 2
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  }
}

pdngen

# Every supply pin on its net, every net in one piece
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage_report pdn
save_stage pdn
