--- a/flow/etching_acd/eco.tcl
+++ b/flow/etching_acd/eco.tcl
@@ -263,8 +263,10 @@
       list $load [[[sta::sta_to_db_pin $load] getBBox] xCenter] [[[sta::sta_to_db_pin $load] getBBox] yCenter]
     }]]
     set half [lrange $loads [expr {[llength $loads] / 2}] end]
-    set x [expr {([join [lmap load $half {lindex $load 1}] +]) / double([llength $half]) / $dbu}]
-    set y [expr {([join [lmap load $half {lindex $load 2}] +]) / double([llength $half]) / $dbu}]
+    # release 1.1: the sum of the coordinates, where release 1.0's braced
+    # expression took the joined text as one operand and stopped on it
+    set x [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 1}]] / double([llength $half]) / $dbu}]
+    set y [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 2}]] / double([llength $half]) / $dbu}]
     insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins [lmap load $half {lindex $load 0}] \
       -location [list $x $y] -buffer_name eco${round}_split_$split_buffers -net_name eco${round}_split_net_$split_buffers
     incr split_buffers
@@ -330,11 +332,60 @@
 
   set route_args [list -verbose 1 -output_drc $build/reports/${output}_drc.rpt]
   detailed_route {*}$route_args
+  # release 1.1: a diode beside each violating gate, in a free place, as the
+  # release 1.1 edit places them, since the router's repair crashed on the
+  # edited database (Signal 11 in RepairAntennas::setDiodeLoc)
+  source $::env(ECO)/place.tcl
+  set diodes 0
   while {[check_antennas -report_file $build/reports/${output}_antennas_$rounds.txt] > 0 && $rounds < 3} {
+    set gates {}
+    set gate ""
+    set file [open $build/reports/${output}_antennas_$rounds.txt]
+    foreach line [split [read $file] "\n"] {
+      if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> name pin]} {
+        set gate [list $name $pin]
+      } elseif {[string match "*(VIOLATED)*" $line] && $gate ne ""} {
+        lappend gates $gate
+      }
+    }
+    close $file
     incr rounds
-    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
+    global_route -start_incremental
+    foreach gate [lsort -unique $gates] {
+      lassign $gate name pin
+      set inst [$block findInst $name]
+      if {$inst eq "NULL"} {
+        error "antenna report names $name, which the database does not hold"
+      }
+      set net [[$inst findITerm $pin] getNet]
+      incr diodes
+      set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] eco${round}_antenna_$diodes]
+      [$diode findITerm A] connect $net
+      $diode setPlacementStatus PLACED
+      lassign [$inst getLocation] x y
+      settle $diode $x $y
+      if {[$net getWire] ne "NULL"} {
+        odb::dbWire_destroy [$net getWire]
+      }
+    }
+    puts "FLOW eco antenna round $rounds: [llength [lsort -unique $gates]] diodes"
+    global_route -end_incremental
     detailed_route {*}$route_args
   }
+  # the legalizer learns the diodes, every cell locked, before the fill
+  if {$diodes > 0} {
+    set locked {}
+    foreach inst [$block getInsts] {
+      if {[$inst getPlacementStatus] eq "PLACED"} {
+        $inst setPlacementStatus LOCKED
+        lappend locked $inst
+      }
+    }
+    detailed_placement
+    foreach inst $locked {
+      $inst setPlacementStatus PLACED
+    }
+  }
   filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
   global_connect
 }
