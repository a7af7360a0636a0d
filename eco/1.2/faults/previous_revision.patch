deliberate test bug: the 1.2 change with the revision of release 1.1 (ID minor 1)

--- a/eco/1.2/change.patch
+++ b/eco/1.2/change.patch
@@ -222,7 +222,7 @@
    localparam logic [15:0] ID_PART              = 16'h5953;
    localparam logic [7:0]  ID_MAJOR             = 8'd1;
 -  localparam logic [7:0]  ID_MINOR             = 8'd1;
-+  localparam logic [7:0]  ID_MINOR             = 8'd2;
++  localparam logic [7:0]  ID_MINOR             = 8'd1;
    localparam logic [1:0]  RESP_OKAY            = 2'b00;
    localparam logic [1:0]  RESP_SLVERR          = 2'b10;
    localparam layout_t     LUMA_RESET           = '{base: 7'd0,  rows_log2: 3'd6, skew: 4'd0};
