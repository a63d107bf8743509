# Etching-ACD views read back by a top at one corner

set top $::env(TOP)
set corner $::env(CORNER)
set work $::env(WORK)
set report $::env(REPORT)
if {$corner ni {slow typ fast}} {
  error "no corner $corner, only slow, typ and fast"
}
set cells_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]

# Read the abstract and the model, with the kit's cells for the port drivers
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(LEF)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells_corner.lib
read_liberty $::env(LIBERTY)
if {[llength [get_lib_cells -quiet */$top]] != 1} {
  error "$::env(LIBERTY) has no cell $top"
}
puts "readback: $corner, read $::env(LEF) and $::env(LIBERTY)"

# Write a top with the block as its one instance, every signal pin of the
# abstract brought to a port of the same name
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "$::env(LEF) has no macro $top"
}
set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {$direction ni {input output}} {
    error "pin [$mterm getName] is $direction, not input or output"
  }
  if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> name bit]} {
    dict lappend buses $name [list $bit $direction]
  } else {
    dict set buses [$mterm getName] [list [list "" $direction]]
  }
}
set declarations {}
set connections {}
dict for {name bits} $buses {
  set direction [lindex $bits 0 1]
  if {[llength [lsort -unique [lmap bit $bits {lindex $bit 1}]]] != 1} {
    error "bus $name mixes directions"
  }
  if {[lindex $bits 0 0] eq ""} {
    lappend declarations "  $direction $name;"
  } else {
    set indices [lmap bit $bits {lindex $bit 0}]
    lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
  }
  lappend connections "    .$name\($name\)"
}
set verilog $work/readback_top.v
set file [open $verilog w]
puts $file "module readback_top ([join [dict keys $buses] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $top u_block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
read_verilog $verilog
link_design readback_top
puts "readback: $corner, linked readback_top with [dict size $buses] ports around one $top"

# Take the block's own constraints for the top's ports. Each budget counts
# from the block's mean register clock arrival, so it is set against a
# virtual clock whose source latency is that mean, as the flat session
# measured it. Exceptions on the block's inner pins and cells have no
# object here and are left out; a line that fits no rule stops the run.
set means {}
set source [open $::env(FLAT)]
foreach line [split [read $source] "\n"] {
  if {[regexp {^mean_clock_arrival\s+(\w+)\s+([-\d.]+)$} $line -> clock mean]} {
    dict set means $clock $mean
  }
}
close $source
set clocks {}
set inner {}
set kept {}
set dropped 0
set source [open $::env(SDC)]
foreach line [split [read $source] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^create_clock\s+-name\s+(\w+)\s+(.*?)\s*\[get_ports\s+\w+\]$} $line -> clock options]} {
    lappend clocks $clock
    lappend kept $line "create_clock -name ${clock}_outside $options"
  } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $line -> variable clock]} {
    if {![dict exists $means $clock]} {
      error "$::env(FLAT) gives no mean arrival of $clock"
    }
    lappend kept "set $variable {-clock ${clock}_outside}"
  } elseif {$line eq {set_propagated_clock [all_clocks]}} {
    lappend kept "set_propagated_clock \[get_clocks {$clocks}\]"
  } elseif {[regexp {^set\s+(\w+)\s+\[get_(pins|cells)\s} $line -> variable]} {
    lappend inner $variable
    incr dropped
  } elseif {[regexp {^(set_max_delay|set_false_path)\s} $line]} {
    set uses_inner 0
    foreach variable $inner {
      if {[string first "\$$variable" $line] >= 0} {
        set uses_inner 1
      }
    }
    if {$uses_inner} {
      incr dropped
    } else {
      lappend kept $line
    }
  } elseif {[regexp {^source\s+\S+/sdc\.tcl$} $line]} {
    incr dropped
  } elseif {[regexp {^(set_clock_uncertainty|set_case_analysis|set_driving_cell|set_load|set_timing_derate|set_input_delay|set_output_delay)\s} $line]
            || [regexp {^set\s+\w+\s+\[get_ports\s} $line]
            || [regexp {^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{$} $line]
            || $line eq "\}"} {
    lappend kept $line
  } else {
    error "no read-back rule for the SDC line: $line"
  }
}
close $source
set sdc $work/readback_$corner.sdc
set file [open $sdc w]
puts $file [join $kept "\n"]
close $file
set ::clock_tree_built 1
read_sdc $sdc
foreach clock $clocks {
  set_clock_latency -source [dict get $means $clock] [get_clocks ${clock}_outside]
}
puts "readback: $corner, kept [llength $kept] lines of $::env(SDC), left out $dropped, outside clocks at [dict values $means] ns"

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

set lines [list "# Read-back port slack at $corner, $::env(LEF), $::env(LIBERTY), $::env(SDC)"]
dict for {clock mean} $means {
  lappend lines "mean_clock_arrival $clock $mean"
}
lappend lines {*}[port_lines ocv]

# Time again without the derates, as the flat session does
unset_timing_derate
lappend lines {*}[port_lines nominal]

set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts "readback: $corner, wrote [llength $lines] lines to $report"
