# Etching-ACD clock trees

source $::env(FLOW)/lib/stage.tcl
source $::env(FLOW)/lib/checks.tcl
source $::env(FLOW)/etching_acd/setup.tcl

load_stage scan
set build $::env(BUILD)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate the clock wires with a figure of their own. The trunks run on
# Metal4 and Metal5 with fewer neighbours than the signal nets that the
# layer figures were fitted to. With 0.135 fF/um at nominal and the
# layers' 0.44 ohm/um, the register clock arrivals of run route-5 were
# estimated 0.03 ns early on average against its extraction (0.09 ns
# standard deviation), where the layer figures read them 0.27 ns late.
# Leaf nets are estimated and routed as signals.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach {corner scale} {slow 1.12 fast 0.88} {
  set_wire_rc -corner $corner -clock -resistance 4.4e-4 -capacitance [expr {$scale * 1.35e-4}]
}

# Floorplan regions and macro outlines, in dbu
set regions {}
foreach property [odb::dbProperty_getProperties $block] {
  set name [$property getName]
  if {[string match region_* $name]} {
    set boxes {}
    foreach {x0 y0 x1 y1} [[odb::dbStringProperty_find $block $name] getValue] {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
    dict set regions [string range $name 7 end] $boxes
  }
}
foreach name {north_channel south_channel west_corridors} {
  if {![dict exists $regions $name]} {
    error "the floorplan kept no region $name"
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc region_of {x y} {
  global regions
  dict for {name boxes} $regions {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return $name
      }
    }
  }
  return ""
}

# A wire can join two points without going round a macro row when some
# north-south leg between them keeps 20 um from every macro. Metal5 runs
# east-west over the macros but nothing crosses them north to south, and
# the global router does not use the 5 um gaps between macros.
set leg_margin [expr {round(20.0 * $dbu)}]
proc path_clear {x0 y0 x1 y1} {
  global macro_boxes leg_margin
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  set legs [list $x0 $x1]
  foreach box $macro_boxes {
    lassign $box a0 b0 a1 b1
    foreach x [list [expr {$a0 - $leg_margin}] [expr {$a1 + $leg_margin}]] {
      if {$x >= $left && $x <= $right} {
        lappend legs $x
      }
    }
  }
  foreach x $legs {
    set clear 1
    foreach box $macro_boxes {
      lassign $box a0 b0 a1 b1
      if {$x > $a0 - $leg_margin && $x < $a1 + $leg_margin && $high > $b0 && $low < $b1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return 1
    }
  }
  return 0
}

# Take the SRAM clock pins off clk. The tree builder would put the 13
# macros on a tree of their own, balanced to the registers; they are hung
# on the register tree after it is built, at a point that gives the lead.
set clk_net [$block findNet clk]
set sram_pins {}
foreach iterm [$clk_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}
foreach pin $sram_pins {
  lassign $pin inst name
  [$inst findITerm $name] disconnect
}
puts "FLOW sram_clock_pins [llength $sram_pins]"

# Count the clock gates between a gate and the clock pin
proc gate_depth {inst} {
  set depth 0
  set iterm [$inst findITerm CLK]
  while {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] == 0} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] findMTerm GCLK] eq "NULL"} {
      break
    }
    incr depth
    set iterm [$driver findITerm CLK]
  }
  return $depth
}

proc load_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a clock gate in the middle of its loads
proc move_to_loads {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [load_center $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
  }
  if {$loads > 0} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($sum_x / $loads - [$master getWidth] / 2.0)}] \
      [expr {round($sum_y / $loads - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
  }
}

# Split each clock gate whose loads lie in more than one floorplan region
# or 450 um tile into one copy for each, with the same enables, and place
# every gate in the middle of its loads, the deepest gates first. A unit's
# gate would otherwise start a second die-wide branch behind the root's,
# and a leaf net from the band into a channel goes round the macro row
# between them: in run route-5 one such net was routed 1.36 mm long and
# gave a register clock pin 211 ps of slew at typical.
set tile [expr {round(450.0 * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    lappend gates [list [gate_depth $inst] $inst]
  }
}
set copies 0
foreach entry [lsort -integer -decreasing -index 0 $gates] {
  set inst [lindex $entry 1]
  set clusters [dict create]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [load_center $iterm] x y
      dict lappend clusters "[region_of $x $y] [expr {$x / $tile}] [expr {$y / $tile}]" $iterm
    }
  }
  set sizes {}
  dict for {key loads} $clusters {
    lappend sizes [list [llength $loads] $key]
  }
  foreach size [lrange [lsort -integer -decreasing -index 0 $sizes] 1 end] {
    incr copies
    set copy [odb::dbInst_create $block [$inst getMaster] "clock_gate_copy_$copies"]
    set net [odb::dbNet_create $block "clock_gate_copy_${copies}_gclk"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach iterm [dict get $clusters [lindex $size 1]] {
      $iterm disconnect
      $iterm connect $net
    }
    move_to_loads $copy
  }
  move_to_loads $inst
}
puts "FLOW clock_gate_copies $copies"

# Give each channel a tree of its own, rooted in the west corridor beside
# it. The macros block Metal1 to Metal4 and Metal5 runs east-west, so a
# clock wire from the band into a channel goes round through a corridor
# or the east end: run route-5 routed such nets up to 4.5 times as long as
# estimated, and the branch of the capture gate in the north channel
# arrived last. Each channel tree is timed as a clock of its own until it
# is hung on the CLK tree, so that repair leaves its nets to the builder.
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set period $::env(CLOCK_PERIOD_NS)
set channel_roots {}
dict for {name boxes} $regions {
  if {![string match *_channel $name]} {
    continue
  }
  lassign [lindex $boxes 0] x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  set x ""
  foreach box [dict get $regions west_corridors] {
    lassign $box a0 b0 a1 b1
    if {$y >= $b0 && $y <= $b1} {
      set x [expr {($a0 + $a1) / 2}]
    }
  }
  if {$x eq ""} {
    error "no west corridor beside the $name"
  }
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  set root [odb::dbInst_create $block $root_master ${name}_clock_root]
  [$root findITerm X] connect $net
  $root setLocation [expr {$x - [$root_master getWidth] / 2}] $y
  $root setPlacementStatus PLACED
  set moved 0
  foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [load_center $iterm] load_x load_y
    if {[region_of $load_x $load_y] eq $name} {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
  create_clock -name ${name}_clock -period $period [get_pins [$root getName]/X]
  dict set channel_roots $name [list $root $x $y]
  puts "FLOW channel_clock_loads_$name $moved"
}
global_connect
detailed_placement

# Repair the enable nets that now drive the copies
estimate_parasitics -placement
set held [free_case_ports]
repair_design -slew_margin 10 -cap_margin 10
restore_case_ports $held
detailed_placement

# Build the trees from their pins, at most 8 sinks a buffer (the kit's
# fanout limit), with a repeater at least every 200 um on the trunks. The
# builder takes clock gates as macro sinks and by default clusters them
# over 1.4 mm: keep those clusters to 100 um too. Its delay buffers are
# taken out again by the balancing below.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -tree_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 100 \
  -distance_between_buffers 200 \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets

# Put the channel roots back in their corridors. The builder moves the
# driver of a clock that starts on a pin to the middle of its sinks.
set channel_root_insts {}
dict for {name entry} $channel_roots {
  lassign $entry root x y
  delete_clock [get_clocks ${name}_clock]
  $root setLocation [expr {$x - [$root_master getWidth] / 2}] $y
  $root setPlacementStatus PLACED
  lappend channel_root_insts $root
}

# Drive each clock from a buffer at its pin. In run route-5 the clock left
# the tree's root buffer 0.52 ns after the pin, most of it spent by the
# port's own driver on the 1.1 mm of wire to that buffer.
set clock_roots {}
foreach port {clk hclk} {
  set net [$block findNet $port]
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$root_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$root_master getHeight])}]
  set buffer [odb::dbInst_create $block $root_master ${port}_pin_buffer]
  set root_net [odb::dbNet_create $block ${port}_root]
  $root_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $root_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set clock_roots $port $root_net
}

# Hang the channel roots on the CLK pin's buffer until they are balanced
foreach root $channel_root_insts {
  [$root findITerm A] connect [dict get $clock_roots clk]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]}]
}

# List the nets below a net through buffers, and through clock gates too
# when asked
proc nets_below {net through_gates} {
  set nets {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_register $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_gate $inst] && !$through_gates} {
        continue
      }
      set output [output_net $inst]
      if {$output ne ""} {
        lappend pending $output
      }
    }
  }
  return $nets
}

proc registers_below {net} {
  set registers {}
  foreach below [nets_below $net 1] {
    foreach iterm [$below getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        lappend registers [$iterm getInst]
      }
    }
  }
  return $registers
}

# Divide loads {x y iterm} into groups of at most 8 that span at most the
# given half perimeter, by halving along the longer side
proc partition {loads span} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 8 && ($width + $height <= $span || [llength $loads] == 1)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [partition [lrange $sorted 0 [expr {$half - 1}]] $span] [partition [lrange $sorted $half end] $span]]
}

# Move the loads of a net behind new buffers, one a group, and split the
# new buffers again while there are more than 8. With a span given, every
# group gets a buffer, so that no register keeps the long wire.
set split 0
set any_span [expr {1 << 40}]
proc split_loads {net loads span master} {
  global block split any_span
  set groups [partition $loads $span]
  if {[llength $groups] == 1 && $span == $any_span} {
    return
  }
  set buffers {}
  foreach group $groups {
    if {[llength $group] == 1 && $span == $any_span} {
      lappend buffers [lindex $group 0]
      continue
    }
    incr split
    set buffer [odb::dbInst_create $block $master "clock_split_$split"]
    set output [odb::dbNet_create $block "clock_split_${split}_net"]
    $output setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers [list $x $y [$buffer findITerm A]]
  }
  split_loads $net $buffers $any_span $master
}

# Give each clock net with more than 8 loads a level of buffers below its
# driver, and each net with a register clock pin above 0.15 ns of slew at
# slow (about 0.10 ns at typical) a buffer for every group of its loads
# within 100 um. Copies hung beside the driver instead loaded a clock gate
# with up to four buffer inputs: in run route-5 those gates took 0.51 to
# 0.61 ns instead of about 0.22 ns, and their branches arrived last.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow_nets {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" *] -filter "lib_pin_name == CLK"] {
  if {[get_property $pin slew_max_rise] > 0.15} {
    dict set slow_nets [[sta::sta_to_db_pin $pin] getNet] 1
  }
}
foreach root [dict values $clock_roots] {
  foreach net [nets_below $root 1] {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [load_center $iterm] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= 8 && ![dict exists $slow_nets $net]} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[is_gate [$driver getInst]]} {
      set master $root_master
    }
    split_loads $net $loads [expr {[dict exists $slow_nets $net] ? round(100.0 * $dbu) : $any_span}] $master
  }
}
puts "FLOW clock_buffers_split $split"

# Register clock arrivals by instance. With both corners loaded the
# largest arrival of a pin is the slow corner's.
proc register_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" *] -filter "lib_pin_name == CLK"] {
    dict set arrivals [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Latest register arrival at or below a pin
proc latest_below {iterm arrivals} {
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    return [dict get $arrivals [$inst getName]]
  }
  set latest ""
  foreach register [registers_below [output_net $inst]] {
    if {[dict exists $arrivals [$register getName]]} {
      set arrival [dict get $arrivals [$register getName]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}

# Take out the pads, and the tree builder's delay buffers, below a net
proc remove_pads {root_net} {
  set delays {}
  foreach net [nets_below $root_net 1] {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && ([string match clock_pad_* $name] || [string match delaybuf_* $name])} {
        lappend delays [$iterm getInst]
      }
    }
  }
  foreach inst $delays {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# Remove the tree buffers below a net that drive nothing
proc remove_dead_buffers {root_net} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach net [nets_below $root_net 0] {
      set driver [driver_of $net]
      if {$driver eq "" || [sink_count $net] > 0 || [llength [$net getBTerms]] > 0} {
        continue
      }
      set inst [$driver getInst]
      if {[is_gate $inst] || [[$inst getMaster] findMTerm A] eq "NULL"} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}

# Delay loads of one net by a chain of pads beside them
set pad_master [[ord::get_db] findMaster sg13g2_buf_4]
set pad_delay 0.10
set pads 0
proc add_pads {net iterms count} {
  global block pads pad_master
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [load_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  for {set stage 0} {$stage < $count} {incr stage} {
    incr pads
    set buffer [odb::dbInst_create $block $pad_master "clock_pad_$pads"]
    set output [odb::dbNet_create $block "clock_pad_${pads}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Tree nets below a net that drive no registers, outside those given,
# with their driver's place and arrival
proc tree_taps {root_net outside} {
  set taps {}
  foreach net [nets_below $root_net 0] {
    set driver [driver_of $net]
    if {$driver eq "" || [dict exists $outside $net] || [string match clock_pad_* [[$driver getInst] getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        incr registers
      }
    }
    if {$registers == 0} {
      lassign [[$driver getInst] getLocation] x y
      lappend taps [list $net $x $y [pin_arrival $driver]]
    }
  }
  return $taps
}

# The tap that brings a branch nearest a time, a late branch counted
# three times over, and the time that it gives; with a time of 0, the
# earliest. The net that the branch is on is always a candidate.
proc best_tap {iterm own reach taps target} {
  global dbu
  lassign [load_center $iterm] branch_x branch_y
  set best ""
  set best_estimate ""
  set best_error 1e9
  foreach tap $taps {
    lassign $tap net x y arrival
    set distance [expr {(abs($x - $branch_x) + abs($y - $branch_y)) / double($dbu)}]
    if {$net ne [$iterm getNet] && ($distance > $reach || ![path_clear $x $y $branch_x $branch_y])} {
      continue
    }
    set estimate [expr {$arrival + 0.0004 * $distance + $own}]
    set error [expr {$estimate > $target ? 3.0 * ($estimate - $target) : $target - $estimate}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
      set best_estimate $estimate
    }
  }
  if {$best eq ""} {
    error "no clock tree net within reach of [[$iterm getInst] getName]"
  }
  return [list $best $best_estimate]
}

# Branches on the tree below a net, outside the nets given: clock gates,
# and buffers other than the roots that drive only registers, each with
# its input pin and its delay to its latest register
proc branches {root_net outside roots arrivals} {
  set branches {}
  foreach net [nets_below $root_net 0] {
    if {[dict exists $outside $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_register $inst] || [[$inst getMaster] isBlock] || [lsearch -exact $roots $inst] >= 0} {
        continue
      }
      if {![is_gate $inst]} {
        set output [output_net $inst]
        if {$output eq "" || [sink_count $output] == 0} {
          continue
        }
        set only_registers 1
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && ![is_register [$load getInst]]} {
            set only_registers 0
          }
        }
        if {!$only_registers} {
          continue
        }
      }
      set latest [latest_below $iterm $arrivals]
      if {$latest ne ""} {
        lappend branches [list $iterm [expr {$latest - [pin_arrival $iterm]}]]
      }
    }
  }
  return $branches
}

# Balance one clock, counting the delay of every gated subtree as built.
# The time to meet is the latest of the earliest times that the branches
# outside the listed roots can reach on a tree net within 400 um, by a
# wire that clears the macro rows, so that the latest branches are
# shortened rather than the others padded to them. The roots are hung
# nearest that time without pads, which keeps a channel's trunk early
# enough to feed its SRAMs. Then every branch, the longest first, is hung
# on the net that brings it nearest the time, one load of each net kept
# free for an SRAM feed, and padded to within half a pad of the time.
proc balance {root_net roots} {
  global dbu pad_delay
  remove_pads $root_net
  estimate_parasitics -placement
  set arrivals [register_arrivals]

  # Time to meet
  set inside {}
  foreach root $roots {
    foreach net [nets_below [output_net $root] 0] {
      dict set inside $net 1
    }
  }
  set taps [tree_taps $root_net $inside]
  set target 0.0
  foreach branch [branches $root_net $inside $roots $arrivals] {
    lassign $branch iterm own
    set target [expr {max($target, [lindex [best_tap $iterm $own 400.0 $taps 0.0] 1])}]
  }

  # Hang the roots
  foreach root $roots {
    set iterm [$root findITerm A]
    set own [expr {[latest_below $iterm $arrivals] - [pin_arrival $iterm]}]
    set tap [lindex [best_tap $iterm $own 800.0 $taps $target] 0]
    $iterm disconnect
    $iterm connect $tap
  }

  # Hang the branches
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  set taps [tree_taps $root_net {}]
  set rooms {}
  foreach tap $taps {
    dict set rooms [lindex $tap 0] [expr {7 - [sink_count [lindex $tap 0]]}]
  }
  foreach branch [lsort -real -decreasing -index 1 [branches $root_net {} $roots $arrivals]] {
    lassign $branch iterm own
    set free {}
    foreach tap $taps {
      if {[dict get $rooms [lindex $tap 0]] > 0 || [lindex $tap 0] eq [$iterm getNet]} {
        lappend free $tap
      }
    }
    set tap [lindex [best_tap $iterm $own 400.0 $free $target] 0]
    if {$tap ne [$iterm getNet]} {
      if {[dict exists $rooms [$iterm getNet]]} {
        dict incr rooms [$iterm getNet]
      }
      dict incr rooms $tap -1
      $iterm disconnect
      $iterm connect $tap
    }
  }
  remove_dead_buffers $root_net

  # Pad the branches that end early, one chain for the neighbouring
  # branches of a net that need the same
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  set groups {}
  foreach branch [branches $root_net {} $roots $arrivals] {
    lassign $branch iterm own
    set count [expr {int(($target - [pin_arrival $iterm] - $own) / $pad_delay + 0.5)}]
    if {$count > 0} {
      lassign [load_center $iterm] x y
      dict lappend groups [list [$iterm getNet] $count] [list $x $y $iterm]
    }
  }
  dict for {key loads} $groups {
    lassign $key net count
    foreach group [partition $loads [expr {round(100.0 * $dbu)}]] {
      add_pads $net [lmap load $group {lindex $load 2}] $count
    }
  }
  return $target
}

# Balance CLK twice, the second time with the delay of a pad as measured
# after the first, and HCLK once
foreach pass {first second} {
  set target [balance [dict get $clock_roots clk] $channel_root_insts]
  estimate_parasitics -placement
  set by_name [register_arrivals]
  set arrivals {}
  foreach register [registers_below [dict get $clock_roots clk]] {
    lappend arrivals [dict get $by_name [$register getName]]
  }
  set delays {}
  foreach inst [$block getInsts] {
    if {[string match clock_pad_* [$inst getName]]} {
      lappend delays [expr {[pin_arrival [$inst findITerm X]] - [pin_arrival [$inst findITerm A]]}]
    }
  }
  if {[llength $delays] > 0} {
    set pad_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  puts [format "FLOW clk_balance_%s target %.3f ns, latest %.3f ns, mean %.3f ns, %d pads of %.3f ns" \
    $pass $target [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [llength $delays] $pad_delay]
}
balance [dict get $clock_roots hclk] {}
estimate_parasitics -placement

# Take the mean slow-corner arrival at the CLK flops
proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" *] -filter "lib_pin_name == CLK"] {
    if {"clk" in [lmap clock [get_property $pin clocks] {get_property $clock name}]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
set register_arrival [mean_register_arrival]
puts [format "FLOW clk_register_arrival_ns %.3f" $register_arrival]

# List the CLK tree nets ahead of the gates, with room for one more load,
# with their driver's place and slow-corner arrival
set taps {}
foreach net [nets_below [dict get $clock_roots clk] 0] {
  set driver [driver_of $net]
  if {$driver ne "" && [sink_count $net] < 8 && ![string match clock_pad_* [[$driver getInst] getName]]} {
    lassign [[$driver getInst] getLocation] x y
    lappend taps [list $net $x $y [pin_arrival $driver]]
  }
}

# Give each SRAM a buffer of its own beside its clock pins, fed by a
# buffer at the tap so that the feed wire does not load the tree net.
# Taps are sought within 400 um first, and within 800 um only where none
# nearer gives the lead: in the north channel the router sent feeds of
# 800 um on detours three to four times as long.
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set macros {}
foreach pin $sram_pins {
  lassign $pin inst name
  dict lappend macros [$inst getName] $name
}
set buffers {}
dict for {macro names} $macros {
  set inst [$block findInst $macro]
  set pin_box [[$inst findITerm [lindex $names 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set local_net [odb::dbNet_create $block "${macro}_clock"]
  set buffer [odb::dbInst_create $block $sram_buffer "${macro}_clock_buffer"]
  [$buffer findITerm X] connect $local_net
  foreach name $names {
    [$inst findITerm $name] connect $local_net
  }
  set macro_box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set pin_y [expr {[$macro_box yMin] - round(8.0 * $dbu)}]
  } else {
    set pin_y [expr {[$macro_box yMax] + round(6.0 * $dbu)}]
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block "${macro}_clock_feed"]
  set feed [odb::dbInst_create $block $sram_buffer "${macro}_clock_feed_buffer"]
  [$feed findITerm X] connect $feed_net
  [$buffer findITerm A] connect $feed_net
  dict set buffers $macro [list $feed $pin_x $pin_y 0.0]
}

# Hang each feed buffer on the tap whose estimated lead over the registers
# is nearest 0.9 ns at the slow corner, a short lead counted three times
# over since a long one can be padded, counting 0.35 ns for both buffers
# and 0.5 ps a um of wire; then measure against the registers' new mean,
# and pick again twice with the error of the estimate taken out.
set lead_target 0.9
foreach pass {first second third} {
  dict for {macro entry} $buffers {
    lassign $entry buffer pin_x pin_y offset
    set best ""
    foreach reach {400.0 800.0} {
      if {$best ne "" && [lindex $best 1] > $lead_target - $pad_delay / 2} {
        break
      }
      set best_error 1e9
      foreach tap $taps {
        lassign $tap net x y arrival
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > $reach || ![path_clear $x $y $pin_x $pin_y]} {
          continue
        }
        set estimate [expr {$register_arrival - $arrival - 0.35 - $distance * 0.0005 + $offset}]
        set error [expr {$estimate < $lead_target ? 3.0 * ($lead_target - $estimate) : $estimate - $lead_target}]
        if {$error < $best_error} {
          set best_error $error
          set best [list $net $estimate $x $y]
        }
      }
    }
    if {$best eq ""} {
      error "no clock tree net within reach of $macro"
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $best 0]
    $buffer setLocation [lindex $best 2] [lindex $best 3]
    $buffer setPlacementStatus PLACED
    dict set buffers $macro [list $buffer $pin_x $pin_y $offset [lindex $best 1]]
  }
  estimate_parasitics -placement
  set register_arrival [mean_register_arrival]
  dict for {macro entry} $buffers {
    lassign $entry buffer pin_x pin_y offset estimate
    set names [dict get $macros $macro]
    set lead [expr {$register_arrival - [get_property [get_pins $macro/[lindex $names 0]] arrival_max_rise]}]
    dict set buffers $macro [list $buffer $pin_x $pin_y [expr {$offset + $lead - $estimate}]]
  }
}

# Pad the feeds whose lead is more than half a pad long, a pad a round
set padding 1
while {$padding} {
  set padding 0
  set leads {}
  dict for {macro entry} $buffers {
    set input [[lindex $entry 0] findITerm A]
    set names [dict get $macros $macro]
    set lead [expr {$register_arrival - [get_property [get_pins $macro/[lindex $names 0]] arrival_max_rise]}]
    lappend leads [format "sram_lead_%-44s %.3f ns" $macro $lead]
    if {$lead > $lead_target + $pad_delay / 2} {
      add_pads [$input getNet] [list $input] 1
      set padding 1
    }
  }
  estimate_parasitics -placement
  set register_arrival [mean_register_arrival]
}
foreach line $leads {
  puts "FLOW $line"
}

# Legalize the tree, then time the ports against it
detailed_placement
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_timing_derate -early [expr {1.0 - $derate}] -cell_delay
set_timing_derate -late [expr {1.0 + $derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $derate}] -net_delay
set_timing_derate -late [expr {1.0 + $derate}] -net_delay
estimate_parasitics -placement

# Repair setup in the functional mode, then hold with the test enables
# free, so that the shift paths between chain neighbours are repaired too
repair_timing -setup -verbose
set held [free_case_ports]
repair_timing -hold -hold_margin 0.05 -verbose
restore_case_ports $held

# Legalize
detailed_placement
optimize_mirroring
global_connect
save_stage cts
write_picture cts

# Report timing at both corners, the CLK tree and the SRAM leads
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.txt
report_clock_latency > $build/reports/cts_latency.txt
set arrivals {}
set slews {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" *] -filter "lib_pin_name == CLK"] {
  if {"clk" in [lmap clock [get_property $pin clocks] {get_property $clock name}]} {
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max_rise]
  }
}
set pad_count 0
foreach inst [$block getInsts] {
  if {[string match clock_pad_* [$inst getName]]} {
    incr pad_count
  }
}
set lines {}
foreach corner {slow fast} {
  lappend lines [format "%-28s %.3f" setup_wns_${corner}_ns [sta::worst_slack -max -corner $corner]]
  lappend lines [format "%-28s %.3f" setup_tns_${corner}_ns [sta::total_negative_slack -max -corner $corner]]
  lappend lines [format "%-28s %.3f" hold_wns_${corner}_ns [sta::worst_slack -min -corner $corner]]
  lappend lines [format "%-28s %.3f" hold_tns_${corner}_ns [sta::total_negative_slack -min -corner $corner]]
}
lappend lines [format "%-28s %.3f" clk_insertion_slow_ns [tcl::mathfunc::max {*}$arrivals]]
lappend lines [format "%-28s %.3f" clk_mean_slow_ns [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
lappend lines [format "%-28s %.3f" clk_skew_slow_ns [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
lappend lines [format "%-28s %.3f" clk_pin_slew_slow_ns [tcl::mathfunc::max {*}$slews]]
lappend lines [format "%-28s %d" clock_pads $pad_count]
lappend lines {*}$leads
foreach line $lines {
  puts "FLOW $line"
}
write_stage_report cts {*}$lines

# Stop on any failed check
if {[check_stage cts] > 0} {
  exit 1
}
