ECO revision: the route fix and route clean keep every clock net's wires but the joined leaves, and the repair swaps no clock buffer

diff -ru a/flow/route_clean.tcl b/flow/route_clean.tcl
--- a/flow/route_clean.tcl
+++ b/flow/route_clean.tcl
@@ -28,6 +28,18 @@
 # route's own (ROUTE_FIX_RAW_DRC names it for the ECO revision).
 
 source flow/common.tcl
+
+# Read the clock leaves that the ECO's new flops join
+# Every other clock net keeps the base's wires: a route session leaves it
+# out of its nets and gives it no guide.
+set handle [open $build_dir/clock_leaves.txt]
+set clock_leaves [split [string trim [read $handle]] "\n"]
+close $handle
+proc kept_clock_net {net} {
+    global clock_leaves
+    return [expr {[$net getSigType] eq "CLOCK" && [lsearch -exact $clock_leaves [$net getName]] < 0}]
+}
+
 set mode [expr {[info exists ::env(ROUTE_CLEAN_MODE)] ? $::env(ROUTE_CLEAN_MODE) : "main"}]
 set raw_drc [expr {[info exists ::env(ROUTE_FIX_RAW_DRC)] ? $::env(ROUTE_FIX_RAW_DRC) : "$report_dir/route_drc.rpt"}]
 set base_guide [expr {[info exists ::env(ROUTE_FIX_GUIDE)] ? $::env(ROUTE_FIX_GUIDE) : "$build_dir/11_global_route.guide"}]
@@ -89,7 +101,7 @@
         if {$net eq "NULL"} {
             error "net $name is not in the database"
         }
-        if {[$net getSigType] in {POWER GROUND}} {
+        if {[$net getSigType] in {POWER GROUND} || [kept_clock_net $net]} {
             continue
         }
         if {[$net getWire] ne "NULL"} {
@@ -161,6 +173,9 @@
         }
         set handle [open $merged a]
         foreach name $named {
+            if {[kept_clock_net [$block findNet $name]]} {
+                error "detailed route failed with DRT-1231 on a pin of the kept clock net $name"
+            }
             if {[lsearch -exact $route_nets $name] < 0} {
                 if {![dict exists $guides $name]} {
                     error "net $name has no guide in $::env(ROUTE_CLEAN_GUIDES)"
diff -ru a/flow/route_fix.tcl b/flow/route_fix.tcl
--- a/flow/route_fix.tcl
+++ b/flow/route_fix.tcl
@@ -22,6 +22,26 @@
 # stage writes 12_route.odb.
 
 source flow/common.tcl
+
+# Read the clock leaves that the ECO's new flops join
+# Every other clock net keeps the base's wires: it is never dropped, its
+# driver is never sized, and the router gets no guide for it.
+set handle [open $build_dir/clock_leaves.txt]
+set clock_leaves [split [string trim [read $handle]] "\n"]
+close $handle
+proc kept_clock_net {net} {
+    global clock_leaves
+    return [expr {[$net getSigType] eq "CLOCK" && [lsearch -exact $clock_leaves [$net getName]] < 0}]
+}
+proc on_kept_clock {inst} {
+    foreach iterm [$inst getITerms] {
+        if {[$iterm getNet] ne "NULL" && [kept_clock_net [$iterm getNet]]} {
+            return 1
+        }
+    }
+    return 0
+}
+
 set mode [expr {[info exists ::env(ROUTE_FIX_MODE)] ? $::env(ROUTE_FIX_MODE) : "main"}]
 # The edit's files carry the round's name
 set round fix
@@ -202,17 +222,25 @@
     # which ended at 0 markers on every base since run rel-6.
     set block [ord::get_db_block]
     set dropped 0
+    set kept {}
     foreach net [$block getNets] {
-        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
+        if {[kept_clock_net $net]} {
+            lappend kept $net
+        } elseif {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
             odb::dbWire_destroy [$net getWire]
             incr dropped
         }
     }
     read_guides $merged
+    foreach net $kept {
+        $net clearGuides
+    }
+    puts "[llength $kept] clock nets keep their wires"
     set unguided {}
     set route_nets 0
     foreach net [$block getNets] {
-        if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
+        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
+            [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
             if {[llength [$net getGuides]]} {
                 incr route_nets
             } else {
@@ -401,6 +429,10 @@
     }
     set old [[$inst getMaster] getName]
     set new [next_size $old]
+    if {$new ne "" && [on_kept_clock $inst]} {
+        puts "$cell_name is clocked by a kept clock wire, which a larger cell's pin would leave open; it is not sized"
+        set new ""
+    }
     set load_count [expr {[llength [$net getITerms]] - 1}]
     if {$load_count > $route_fix_split_loads || ($new eq "" && $load_count >= 2)} {
         lassign [split_net $net $inst] new_insts new_nets
@@ -491,7 +523,9 @@
 set crossing 0
 if {[llength $cell_boxes]} {
     foreach name [nets_with_wires_in $cell_boxes {M1 M2 M3}] {
-        if {![dict exists $touched $name]} {
+        if {[kept_clock_net [$block findNet $name]]} {
+            puts "The kept clock net $name crosses a new or resized cell and keeps its wires"
+        } elseif {![dict exists $touched $name]} {
             dict set touched $name 1
             incr crossing
         }
@@ -533,6 +567,9 @@
 # Drop the touched nets' wires and route them globally again
 dict for {name unused} $touched {
     set net [$block findNet $name]
+    if {[kept_clock_net $net]} {
+        error "the route fix touches the clock net $name, which keeps its wires"
+    }
     if {[$net getWire] ne "NULL"} {
         odb::dbWire_destroy [$net getWire]
     }
diff -ru a/flow/route_repair.tcl b/flow/route_repair.tcl
--- a/flow/route_repair.tcl
+++ b/flow/route_repair.tcl
@@ -275,7 +275,7 @@
 
 # The ECO revision's copy of this script sets this to 0: its clock tree is
 # the base's, and frozen
-set route_port_swaps 1
+set route_port_swaps 0
 set route_port_limit 30.0
 if {$route_port_swaps} {
     puts "Swapped [swap_for_port_window $route_port_limit] clock buffers for the port window"
