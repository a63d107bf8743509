# Etching-ACD flat port slack at one corner

if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}
set corner $::env(CORNER)
set report $::env(REPORT)

# Load the views of this corner alone, as the models are written
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {$corner ni {slow typ fast}} {
  error "no corner $corner, only slow, typ and fast"
}
set cells_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
# Read the cells from the flow platform's Liberty, as sign-off does, and
# the SRAMs from the kit. The kit's cell Liberty is a later release whose
# input pins have capacitance ranges, which make early paths faster and
# late ones slower, so the inputs would read up to 0.13 ns below sign-off.
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells_corner.lib
read_liberty $cells
read_db $::env(FROM)/final.odb
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach macro [dict keys $macros] {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
puts "readback: flat $corner, read $::env(FROM)/final.odb, $cells and the $sram_corner views of [dict size $macros] SRAMs"

# Read the sign-off constraints after the parasitics, because the port
# budgets take their reference register from the clock arrivals then
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "readback: flat $corner, read $::env(SPEF) and $::env(SDC)"

# Find the ports with a timed path on each side. A port without paths can
# still carry a finite slack of its own, so that slack is read only here.
set timed {}
foreach port [all_inputs] {
  foreach side {max min} {
    if {[llength [find_timing_paths -from $port -path_delay $side -group_path_count 1]]} {
      dict set timed [get_full_name $port] $side 1
    }
  }
}
foreach port [all_outputs] {
  foreach side {max min} {
    if {[llength [find_timing_paths -to $port -path_delay $side -group_path_count 1]]} {
      dict set timed [get_full_name $port] $side 1
    }
  }
}

# List the worst setup and hold slack through each port, or - where none is timed
proc port_lines {derate} {
  set lines {}
  foreach direction {input output} {
    set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
    foreach name [lsort [lmap port $ports {get_full_name $port}]] {
      set line "slack $derate $direction $name"
      foreach side {max min} {
        if {[dict exists $::timed $name $side]} {
          append line [format " %.5f" [get_property [get_ports $name] slack_$side]]
        } else {
          append line " -"
        }
      }
      lappend lines $line
    }
  }
  return $lines
}

set lines [list "# Flat port slack at $corner, $::env(FROM)/final.odb, $::env(SPEF), $::env(SDC)"]
foreach clock {clk hclk} {
  lappend lines [format "mean_clock_arrival %s %.5f" $clock [mean_clock_arrival $clock]]
}
lappend lines {*}[port_lines ocv]

# Time again without the derates, to compare with a model that has none
unset_timing_derate
lappend lines {*}[port_lines nominal]

set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts "readback: flat $corner, wrote [llength $lines] lines to $report"
