--- a/rtl/wse_ctrl.v
+++ b/rtl/wse_ctrl.v
@@ -13,6 +13,7 @@
     output wire         apb_pready,
     output reg          apb_pslverr,
     output wire         irq,
+    output wire         status_starved,
 
     // job settings on clk
     input  wire         clk,
@@ -39,6 +40,7 @@
     input  wire         rd_error,
     input  wire         fmt_error,
     input  wire [31:0]  starve_cycles,
+    input  wire [3:0]   starve_tile,
     input  wire         wr_done,
     input  wire         wr_error
 );
@@ -64,6 +66,7 @@
     wire        busy;
     wire        host_tag;
     wire        irq_done;
+    wire        starved_status;
     wire [31:0] read_data;
     wire        read_hit;
 
@@ -116,6 +119,14 @@
         end
     end
 
+    // Merge STATUS.STARVED after the read register
+    // The bit is added to the registered read data from the access's registered index and error, so that the
+    // read path needs no decode of the address of its own. Only index 1 among the listed registers has its
+    // low five index bits at 1, and an unlisted index reads with PSLVERR.
+    wire status_read = (write_index[4:0] == 5'd1) && !apb_pslverr;
+
+    assign status_starved = starved_status && status_read;
+
     // Register writes
     wire do_write = access && apb_pready && write_ok;
 
@@ -379,6 +390,8 @@
         .job_wr_error      (job_wr_error),
         .job_starve_cycles (job_starve_cycles),
         .flush             (status_flush),
+        .starve_tile       (starve_tile),
+        .start_request_sync(start_request_sync),
         .pclk              (pclk),
         .presetn           (presetn),
         .start_accept      (start_accept),
@@ -388,6 +401,7 @@
         .busy              (busy),
         .host_tag          (host_tag),
         .irq_done          (irq_done),
+        .starved_status    (starved_status),
         .read_index        (index),
         .irq_enable        (irq_enable),
         .cur_base          (cur_base),
--- a/rtl/wse_ctrl_status.v
+++ b/rtl/wse_ctrl_status.v
@@ -13,6 +13,8 @@
     input  wire         job_wr_error,
     input  wire [31:0]  job_starve_cycles,
     output reg          flush,
+    input  wire [3:0]   starve_tile,
+    input  wire         start_request_sync,
 
     // pclk domain events
     input  wire         pclk,
@@ -24,6 +26,7 @@
     output reg          busy,
     output reg          host_tag,
     output reg          irq_done,
+    output wire         starved_status,
 
     // register read
     input  wire [9:0]   read_index,
@@ -250,6 +253,32 @@
         end
     end
 
+    // Starve flag on clk
+    // Set by a starve in the middle of a partition's tile, and cleared by rst_n, by a start request, and while
+    // the pclk side is not synced, which is how a presetn alone clears it. The partitions' outputs are
+    // registers, so the flag takes them without a register of its own.
+    reg  starved;
+    wire starved_sync;
+
+    always @(posedge clk) begin
+        if (!rst_n || !synced_sync || start_request_sync) begin
+            starved <= 1'b0;
+        end else if (starve_tile != 4'd0) begin
+            starved <= 1'b1;
+        end
+    end
+
+    wse_sync #(.WIDTH(1)) u_starved_sync (
+        .clk (pclk),
+        .d   (starved),
+        .q   (starved_sync)
+    );
+
+    // Hide the flag until synced and while a start is in flight
+    // The clk side clears it only once the start request has crossed, so an older flag would show for a few
+    // cycles after the start without this mask.
+    assign starved_status = starved_sync && synced && start_idle;
+
     // Read multiplexer
     wire [31:0] status_word = {24'd0, synced, refused, aborted, wr_error,
                                fmt_error, rd_error, done, busy};
--- a/rtl/wse_pack.v
+++ b/rtl/wse_pack.v
@@ -481,6 +481,8 @@
     end
 
     // Round stage
+    // A block of need 0 is masked whole, because below the exponent floor the partition sends need 0 with its
+    // mantissas as encoded, and only a need of 0 tells that none of their bits may be stored.
     reg         round_valid;
     reg         round_flush;
     reg         round_wide;
@@ -509,7 +511,7 @@
         round_exp    <= rate_exp;
         round_mant_inverted <= ~rate_mant;
         round_carry  <= need_fits ? 16'd0 : round_up;
-        round_mask   <= need_fits ? 16'hffff : keep_mask;
+        round_mask   <= (need_fits ? 16'hffff : keep_mask) & {16{rate_need != 5'd0}};
         round_offset <= fill_here;
         round_end    <= {2'd0, fill_here} + {1'd0, block_bits};
     end
--- a/rtl/wse_top.v
+++ b/rtl/wse_top.v
@@ -174,8 +174,8 @@
     wire [3:0]      part_out_credit;
     wire [3:0]      part_sts_busy;
     wire [3:0]      part_sts_starve;
-    /* verilator lint_off UNUSEDSIGNAL */
     wire [3:0]      part_sts_starve_tile;
+    /* verilator lint_off UNUSEDSIGNAL */
     wire [3:0]      part_sts_error;
     wire [4*4-1:0]  part_scan_out;
     /* verilator lint_on UNUSEDSIGNAL */
@@ -286,11 +286,14 @@
     // The pin and both synchronizer stages gate them as well, so they fall as
     // soon as presetn falls and an access is held over a pulse that no edge
     // sees.
-    wire pready_raw;
-    wire irq_raw;
+    wire        pready_raw;
+    wire        irq_raw;
+    wire [31:0] read_word;
+    wire        read_starved;
 
     assign apb_pready = pready_raw & apb_open & presetn;
     assign irq        = irq_raw & apb_open & presetn;
+    assign apb_prdata = read_word | {23'd0, read_starved, 8'd0};
 
     // Registers, crossings and job control
     wse_ctrl u_ctrl (
@@ -302,10 +305,11 @@
         .apb_paddr      (apb_paddr[11:2]),
         .apb_pwdata     (apb_pwdata),
         .apb_pstrb      (apb_pstrb),
-        .apb_prdata     (apb_prdata),
+        .apb_prdata     (read_word),
         .apb_pready     (pready_raw),
         .apb_pslverr    (apb_pslverr),
         .irq            (irq_raw),
+        .status_starved (read_starved),
         .clk            (clk),
         .rst_n          (rst_n_sync),
         .job_start      (job_start),
@@ -328,6 +332,7 @@
         .rd_error       (rd_error),
         .fmt_error      (fmt_error),
         .starve_cycles  (starve_cycles),
+        .starve_tile    (part_sts_starve_tile),
         .wr_done        (wr_done),
         .wr_error       (wr_error)
     );
