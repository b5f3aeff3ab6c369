Revision 2 of ttr_monitor (design review R46): a byte that arrives while
the consumer takes one from a full stream FIFO is stored, and ID reads
0x54545202.

--- a/rtl/ttr_regs.v
+++ b/rtl/ttr_regs.v
@@ -81,7 +81,7 @@
   output reg                      irq
 );
 
-  localparam [31:0] BLOCK_ID    = 32'h5454_5201;
+  localparam [31:0] BLOCK_ID    = 32'h5454_5202;
   localparam [8:0]  POWER_BANK  = (256 / TONE_COUNT) * TONE_COUNT;
   localparam [31:0] LOG_ENTRIES = {7'd0, POWER_BANK, 16'd256};
   localparam [5:0]  SHADOW_LAST = 4 * TONE_COUNT;
--- a/rtl/ttr_stream_out.v
+++ b/rtl/ttr_stream_out.v
@@ -26,12 +26,16 @@
   wire [7:0] head;
   wire [119:0] storage;
 
-  wire full = (stored == 4'd15);
-  wire push = byte_event & ~full;
-  wire pop  = dec_valid & dec_ready;
-  wire move = (~dec_valid | pop) & (stored != 4'd0);
+  // A byte that arrives while one leaves a full FIFO takes the freed
+  // place. At that edge the place read is the place written, and the
+  // port register takes the old byte as the place takes the new one.
+  wire full     = (stored == 4'd15);
+  wire pop      = dec_valid & dec_ready;
+  wire move     = (~dec_valid | pop) & (stored != 4'd0);
+  wire no_place = full & ~move;
+  wire push     = byte_event & ~no_place;
 
-  assign drop_event = byte_event & full;
+  assign drop_event = byte_event & no_place;
 
   // Storage
   genvar k;
