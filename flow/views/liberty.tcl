# Etching-ACD timing model at one corner

if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}
set top $::env(TOP)
set out $::env(OUT)
set corner $::env(CORNER)
read_db $::env(FROM)/final.odb
puts "views: read $::env(FROM)/final.odb"

# Load the views of this corner alone, because with a second corner
# loaded the model takes the slow clock to output at every corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set cells_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  typ {
    set cells_corner typ_1p20V_25C
    set sram_corner typ_1p20V_25C
  }
  fast {
    set cells_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "no corner $corner, only slow, typ and fast"
  }
}
# The flow's nominal extraction is the typical corner's
if {$corner eq "typ"} {
  set spef $::env(FROM)/final.spef
} else {
  set spef $::env(FROM)/final.$corner.spef
}
# Read the cells from the flow platform's Liberty, as sign-off does, and
# the SRAMs from the kit. The kit's cell Liberty is a later release whose
# input pins have capacitance ranges, which make early paths faster and
# late ones slower than sign-off times them.
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells_corner.lib
read_liberty $cells
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach macro [dict keys $macros] {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
puts "views: read $cells and the $sram_corner views of [dict size $macros] SRAMs"

# Read the main mode's constraints without the port driving cell, which
# the model would otherwise count into every arc
set ::clock_tree_built 1
set sdc $out/logs/model_$corner.sdc
set source [open $::env(SDC)]
set target [open $sdc w]
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
if {$dropped == 0} {
  error "$::env(SDC) has no set_driving_cell line to leave out"
}
read_sdc $sdc
read_spef $spef
puts "views: read $::env(SDC) without its driving cell and $spef"

set model $out/${top}_$cells_corner.lib
write_timing_model -library_name ${top}_$cells_corner -cell_name $top $model

# Declare the supply pins as power and ground. The model writer lists them
# as signal inputs, which a top's tools would expect to drive.
set file [open $model]
set text [read $file]
close $file
if {![regexp {\n *nom_voltage *: *([\d.]+) *;} $text -> voltage]} {
  error "$model has no nominal voltage"
}
set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  switch [$bterm getSigType] {
    POWER {
      set type primary_power
    }
    GROUND {
      set type primary_ground
    }
    default {
      continue
    }
  }
  set name [$bterm getName]
  set group "\n( *)pin\\(\"$name\"\\) *\\{\[^\{\}\]*\\}"
  if {[regsub $group $text "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1}" text] != 1} {
    error "$model has no single plain pin group for the supply $name"
  }
  lappend maps "  voltage_map ($name, [expr {$type eq "primary_power" ? $voltage : 0.0}]);"
}
if {[llength $maps] == 0} {
  error "the database has no supply pins"
}
regsub {(\n *nom_voltage *:[^\n]*\n)} $text "\\1[join $maps "\n"]\n" text
set file [open $model w]
puts -nonewline $file $text
close $file
puts "views: wrote $model with [llength $maps] supply pins"
