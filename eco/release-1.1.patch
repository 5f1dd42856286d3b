--- a/rtl/top/fce_axi_slave.v
+++ b/rtl/top/fce_axi_slave.v
@@ -29,7 +29,7 @@
   input  [1:0]  rsp_tag
 );
 
-  localparam [31:0] ID_VALUE = 32'h7FCE0001;
+  localparam [31:0] ID_VALUE = 32'h7FCE0002;
 
   localparam [2:0] STATE_IDLE = 3'd0;
   localparam [2:0] STATE_READ_ACCEPT = 3'd1;
--- a/rtl/top/fce_column.v
+++ b/rtl/top/fce_column.v
@@ -261,9 +261,12 @@
   reg [31:0] stat_count [0:13];
   integer counter;
 
+  // clear by a CONTROL write with bit 1 set, in the cycle that it passes
+  wire stat_clear = req_valid && req_write && req_addr == 10'h001 && req_wdata[1];
+
   always @(posedge clk) begin
     for (counter = 0; counter < 14; counter = counter + 1) begin
-      if (!reset_column) begin
+      if (!reset_column || stat_clear) begin
         stat_count[counter] <= 32'd0;
       end else begin
         stat_count[counter] <= stat_count[counter] + {28'd0, stat_increment[counter]};
--- a/rtl/top/fce_tap.v
+++ b/rtl/top/fce_tap.v
@@ -31,7 +31,7 @@
   localparam IR_BIST_STATUS = 4'b0011;
   localparam IR_SCAN_MODE = 4'b0100;
   localparam IR_CAPTURE = 4'b0101;
-  localparam IDCODE = 32'h1FCE0A01;
+  localparam IDCODE = 32'h2FCE0A01;
 
   reg [3:0]  state;
   reg [3:0]  next_state;
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -438,13 +438,14 @@
    * - 0x000
      - ``ID``
      - RO
-     - 0x7FCE0001
+     - 0x7FCE0002
      - design identifier
    * - 0x004
      - ``CONTROL``
      - RW
      - 0x00000001
-     - bit 0 enables the record export
+     - bit 0 enables the record export. Writing bit 1 = 1 clears every
+       ``STAT_*`` counter (see Statistics clear), and bit 1 reads 0.
    * - 0x008
      - ``EPOCH_SHIFT``
      - RW
@@ -634,7 +635,7 @@
      - bypass (EXTEST is not implemented)
    * - IDCODE
      - 0001
-     - 32 bits, 0x1FCE0A01
+     - 32 bits, 0x2FCE0A01
    * - BIST_CTRL
      - 0010
      - 1 bit, bist_run (set on Update-DR)
