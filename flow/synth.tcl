# Etching-ACD synthesis

yosys -import
package require json

set out $::env(BUILD)
file mkdir $out/reports
set root $::env(ROOT)
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
set period_ps [expr {round($::env(CLOCK_PERIOD_NS) * 1000)}]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [glob $kit/sg13g2_sram/lib/RM_IHPSG13_*P_*x32_c2_bm_bist_slow_1p08V_125C.lib]
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Read cells and macros as black boxes
read_liberty -lib $cell_lib
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# Read the RTL
set slang_args [list --ignore-assertions --top $top]
if {[dict exists $design inc]} {
  foreach dir [dict get $design inc] {
    lappend slang_args -I $root/$dir
  }
}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
  foreach define [dict get $design defines] {
    lappend slang_args -D $define
  }
}
if {[info exists ::env(PARAMETERS)]} {
  foreach parameter [split [string trim $::env(PARAMETERS)]] {
    if {$parameter ne ""} {
      lappend slang_args -G $parameter
    }
  }
}
foreach file [dict get $design files] {
  lappend slang_args $root/$file
}
read_slang {*}$slang_args
setattr -unset init
hierarchy -check -top $top

# Elaborate and flatten
synth -flatten -top $top -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Gate register banks that share an enable, only where they are clocked
# straight from clk or hclk. A gate behind a unit's own gate would put two
# gates in series and cost 0.4 ns of insertion. This clockgate ignores a
# partial selection, so the other flops lose their enables first, and
# opt_dff folds them back before the registers are renamed.
setattr -set rtl_gate 1 t:sg13g2_slgcp_1
dffunmap -ce-only w:clk w:hclk %u {%co:+[C]} %n
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 8
opt_dff

# Put the test enable of each inferred gate on scan_en, because a gate whose
# test enable is tied low would stop the scan shift.
set inferred [tee -q -s result.string select -list t:sg13g2_slgcp_1 a:rtl_gate %d]
set inferred [split [string trim $inferred] "\n"]
foreach cell $inferred {
  set name [lindex [split $cell /] 1]
  connect -port $name SCE scan_en
}
puts "FLOW inferred_clock_gates [llength $inferred]"

# Keep register names for the equivalence checks
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map flops, then logic. ABC's area script is chosen on purpose, since on
# this kit it maps for delay and gives faster logic than its speed script.
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use_args \
  -constr $constraints -D $period_ps

# Tidy and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Count cells
tee -o $out/reports/synth_stat.txt stat -liberty $cell_lib
proc count_cells {args} {
  set names [tee -q -s result.string select -list {*}$args]
  return [llength [split [string trim $names] "\n"]]
}
set all_cells [count_cells t:*]
set support [count_cells t:sg13g2_buf_* t:sg13g2_tiehi t:sg13g2_tielo]
set macros [count_cells t:RM_IHPSG13_*]
set flops [count_cells t:sg13g2_dfrbp*]
set gates [count_cells t:sg13g2_slgcp_1]
set report [open $out/reports/synth.txt w]
foreach {key value} [list \
    top $top \
    period_ps $period_ps \
    synth_cells $all_cells \
    logic_cells [expr {$all_cells - $support}] \
    buffers_and_ties $support \
    macros $macros \
    flops $flops \
    clock_gates $gates \
    inferred_clock_gates [llength $inferred]] {
  puts $report [format "%-22s %s" $key $value]
  puts "FLOW $key $value"
}
close $report

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
