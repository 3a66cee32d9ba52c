diff -ruN a/flow/config.mk b/flow/config.mk
--- a/flow/config.mk
+++ b/flow/config.mk
@@ -48,6 +48,7 @@
 export PIN_ORDER_DIR = $(PROJECT_HOME)/flow/pins
 export NORTH_PIN_LAYER = Metal2
 export WEST_PIN_LAYER = Metal3
+export EAST_PIN_LAYER = Metal3
 export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
 export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl
 export MACRO_PLACE_HALO = 60 60
diff -ruN a/flow/pins/north.order b/flow/pins/north.order
--- a/flow/pins/north.order
+++ b/flow/pins/north.order
@@ -54,42 +54,3 @@
 s_axis_tdata[45]
 s_axis_tdata[46]
 s_axis_tdata[47]
-m_axis_tdata[0]
-m_axis_tdata[1]
-m_axis_tdata[2]
-m_axis_tdata[3]
-m_axis_tdata[4]
-m_axis_tdata[5]
-m_axis_tdata[6]
-m_axis_tdata[7]
-m_axis_tdata[8]
-m_axis_tdata[9]
-m_axis_tdata[10]
-m_axis_tdata[11]
-m_axis_tdata[12]
-m_axis_tdata[13]
-m_axis_tdata[14]
-m_axis_tdata[15]
-m_axis_tdata[16]
-m_axis_tdata[17]
-m_axis_tdata[18]
-m_axis_tdata[19]
-m_axis_tdata[20]
-m_axis_tdata[21]
-m_axis_tdata[22]
-m_axis_tdata[23]
-m_axis_tdata[24]
-m_axis_tdata[25]
-m_axis_tdata[26]
-m_axis_tdata[27]
-m_axis_tdata[28]
-m_axis_tdata[29]
-m_axis_tdata[30]
-m_axis_tdata[31]
-m_axis_tid[0]
-m_axis_tid[1]
-m_axis_tid[2]
-m_axis_tid[3]
-m_axis_tlast
-m_axis_tvalid
-m_axis_tready
diff -ruN a/flow/scripts/check_floorplan.tcl b/flow/scripts/check_floorplan.tcl
--- a/flow/scripts/check_floorplan.tcl
+++ b/flow/scripts/check_floorplan.tcl
@@ -253,7 +253,8 @@
     }
     return {}
 }
-foreach {order edge layer} [list north.order north [dict get $settings NORTH_PIN_LAYER] west.order west [dict get $settings WEST_PIN_LAYER]] {
+foreach {order edge layer} [list north.order north [dict get $settings NORTH_PIN_LAYER] west.order west [dict get $settings WEST_PIN_LAYER] \
+                                east.order east [dict get $settings EAST_PIN_LAYER]] {
     set last -1
     foreach name [read_order $order] {
         set box [pin_box $name]
@@ -262,6 +263,9 @@
         if {$edge eq "north"} {
             set on_edge [expr {$y2 == [$die yMax]}]
             set position $x1
+        } elseif {$edge eq "east"} {
+            set on_edge [expr {$x2 == [$die xMax]}]
+            set position [expr {[$die yMax] - $y1}]
         } else {
             set on_edge [expr {$x1 == [$die xMin]}]
             set position $y1
