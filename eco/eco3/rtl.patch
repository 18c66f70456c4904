--- a/rtl/chan/rx_crc.sv
+++ b/rtl/chan/rx_crc.sv
@@ -1,4 +1,5 @@
-// CRC check of a reassembled frame {d, crc}
+// CRC check of a reassembled frame {d, crc}: the received CRC against the
+// CRC of d with the same start as the transmit side (0xFF)
 
 module rx_crc (
     input  logic [263:0] frame,
--- a/rtl/chan/tx_crc.sv
+++ b/rtl/chan/tx_crc.sv
@@ -1,10 +1,15 @@
-// CRC-8 (0x07) of a 256-bit burst, d[255] first, in parallel form
+// CRC-8 (0x07) of a 256-bit burst, d[255] first, started at 0xFF, in
+// parallel form
 
 module tx_crc (
     input  logic [255:0] data,
     output logic [7:0]   crc
 );
 
+    // the serial register's value before d[255] (the plan, section Symbol
+    // coding, CRC)
+    localparam logic [7:0] START = 8'hFF;
+
     // Each CRC bit is the XOR of a fixed set of data bits. The sets are found
     // by running the serial register on masks instead of bits.
     function automatic logic [7:0][255:0] crc_masks();
@@ -22,11 +27,29 @@
         return state;
     endfunction
 
+    // The start value's share of the CRC: the serial register run from START
+    // over 256 zero bits. The frame length is fixed, so it is one constant
+    // that is XORed onto the data bits' sets.
+    function automatic logic [7:0] start_term();
+        logic [7:0] state;
+        logic       feedback;
+        state = START;
+        for (int i = 255; i >= 0; i--) begin
+            feedback = state[7];
+            state[7:3] = state[6:2];
+            state[2] = state[1] ^ feedback;
+            state[1] = state[0] ^ feedback;
+            state[0] = feedback;
+        end
+        return state;
+    endfunction
+
     localparam logic [7:0][255:0] CRC_MASK = crc_masks();
+    localparam logic [7:0]        START_TERM = start_term();
 
     always_comb begin
         for (int b = 0; b < 8; b++) begin
-            crc[b] = ^(data & CRC_MASK[b]);
+            crc[b] = START_TERM[b] ^ (^(data & CRC_MASK[b]));
         end
     end
 
