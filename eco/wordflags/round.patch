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
