Layout fix of release 1.1: the partition's tree stage keeps, frozen, a buffer that placement's repair left alone on an input, so that no port is left bare when the partition is laid out again.

diff --git a/flow/chan/cts.tcl b/flow/chan/cts.tcl
index 08ddef8..6b1e884 100644
--- a/flow/chan/cts.tcl
+++ b/flow/chan/cts.tcl
@@ -16,19 +16,27 @@ set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
 # Port buffers
 # Every input that still meets logic directly gets a buffer at the port, so
 # that the top's driver sees one pin (ch_rst_n reaches four reset
-# synchronizer flops straight from synthesis).
+# synchronizer flops straight from synthesis). An input whose loads are all
+# buffers keeps them, frozen: placement's repair can leave one on a port
+# (ch_rst_n in the refresh fix's layout), and the repair below would take it
+# out again and leave the port bare.
 foreach port [get_ports -filter "direction == input"] {
     set net [get_nets -of_objects $port]
     if {[get_name $port] in {ch_clk core_clk scan_clk}} continue
     set bare 0
+    set buffers {}
     foreach pin [get_pins -of_objects $net -filter "direction == input"] {
-        if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} { set bare 1 }
+        set cell [get_cells -of_objects $pin]
+        if {[string match BUF* [get_property $cell ref_name]]} { lappend buffers $cell } else { set bare 1 }
     }
     if {$bare} {
         set name [regsub -all {[^A-Za-z0-9]} [get_name $port] _]
         # Repair would take an unneeded buffer out again
         set_dont_touch [insert_buffer -buffer_cell $port_buffer -net $net -buffer_name port_buffer_$name -net_name port_$name]
         puts "cts: buffer at input [get_name $port]"
+    } else {
+        foreach cell $buffers { set_dont_touch $cell }
+        puts "cts: buffers kept at input [get_name $port]: [llength $buffers]"
     }
 }
 detailed_placement
