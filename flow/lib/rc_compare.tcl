# Net delays on estimated or extracted parasitics
#
# Reads a routed database at the slow corner and prints, for each of the
# nets of a list, the routed length, the wire capacitance and the
# delay from the driver's latest input to its latest load, on estimated
# or extracted parasitics. Inputs come from the environment: COMPARE_DB,
# COMPARE_NETS (a net and its routed length in um a line, as
# flow/lib/fit_rc.py --longest writes them), and either COMPARE_SPEF or COMPARE_RC with
# COMPARE_ESTIMATE (placement or global_routing).

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $::env(COMPARE_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
                RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc

# Parasitics
if {[info exists ::env(COMPARE_SPEF)]} {
  read_spef $::env(COMPARE_SPEF)
  set source "extracted"
} else {
  # the one corner of this session is the slow one
  set rc_corner_scale {default 1.12}
  source $::env(COMPARE_RC)
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  if {$::env(COMPARE_ESTIMATE) eq "global_routing"} {
    global_route -start_incremental
  }
  estimate_parasitics -$::env(COMPARE_ESTIMATE)
  set source "$::env(COMPARE_ESTIMATE)"
}

# Arrivals of unclocked pins read as empty or infinite
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Nets and their routed lengths
set file [open $::env(COMPARE_NETS)]
set routed [split [string trim [read $file]] "\n"]
close $file

# Delay from the driver's latest input to the latest load
foreach item $routed {
  lassign $item name length
  set net [get_nets $name]
  if {$net eq ""} {
    error "net $name is not in the database"
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "net $name has [llength $driver] drivers"
  }
  set start ""
  foreach pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[finite $arrival] && ($start eq "" || $arrival > $start)} {
      set start $arrival
    }
  }
  set end ""
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[finite $arrival] && ($end eq "" || $arrival > $end)} {
      set end $arrival
    }
  }
  set delay [expr {$start eq "" || $end eq "" ? "untimed" : [format %.3f [expr {$end - $start}]]}]
  sta::redirect_string_begin
  report_net -digits 5 $name
  set text [sta::redirect_string_end]
  set number {[0-9.]+(?:[eE][+-]?[0-9]+)?}
  if {![regexp "Wire capacitance: (?:$number-)?($number)\\s" $text -> wire_max]} {
    error "no wire capacitance for $name"
  }
  puts [format "COMPARE %s %s %.0f %.1f %s" $source $name $length [expr {$wire_max * 1000.0}] $delay]
}
