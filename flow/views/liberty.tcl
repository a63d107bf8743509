# Etching-ACD timing model at one corner

if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}
set top $::env(TOP)
set out $::env(OUT)
set corner $::env(CORNER)
read_db $::env(FROM)/final.odb
puts "views: read $::env(FROM)/final.odb"

# Load the kit's views of this corner alone, because with a second corner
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
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells_corner.lib
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach macro [dict keys $macros] {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
puts "views: read the $cells_corner views of the cells and [dict size $macros] SRAMs"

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

write_timing_model -library_name ${top}_$cells_corner -cell_name $top $out/${top}_$cells_corner.lib
puts "views: wrote $out/${top}_$cells_corner.lib"
