East stream ahead of core loads at a DMEM bank conflict

--- a/rtl/kdsp_dmem_arbiter.sv
+++ b/rtl/kdsp_dmem_arbiter.sv
@@ -8,5 +8,7 @@
   input  logic core_hit,
   input  logic core_full_write,
+  input  logic core_write,
   input  logic held_hit,
+  input  logic held_write,
   input  logic held_full_write,
   input  logic east_hit,
@@ -46,9 +48,10 @@
 
   // Decide core against east stream.
-  // This cone is kept separate because a later stepping reverses it with spare cells.
+  // The east stream goes ahead of a core load, new or held. A store keeps its place, because a held store
+  // must be written before a resync can start.
   // A held core request and a new one never come together, because the new one is ignored while a request is held.
-  assign core_wins = core_hit;
-  assign held_wins = held_hit;
-  assign east_wins = east_hit & ~core_hit & ~held_hit;
+  assign core_wins = core_hit & (core_write | ~east_hit);
+  assign held_wins = held_hit & (held_write | ~east_hit);
+  assign east_wins = east_hit & ~(core_hit & core_write) & ~(held_hit & held_write);
 
   // Grant in priority order
--- a/rtl/kdsp_dmem.sv
+++ b/rtl/kdsp_dmem.sv
@@ -240,5 +240,7 @@
       .core_hit       (core_hit[bank]),
       .core_full_write(core_full_write),
+      .core_write     (req_write),
       .held_hit       (held_hit[bank]),
+      .held_write     (held_write),
       .held_full_write(held_full),
       .east_hit       (east_hit[bank]),
