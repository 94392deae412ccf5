--- a/rtl/wse_ctrl.v
+++ b/rtl/wse_ctrl.v
@@ -13,6 +13,7 @@
     output wire         apb_pready,
     output reg          apb_pslverr,
     output wire         irq,
+    output wire         status_starved,
 
     // job settings on clk
     input  wire         clk,
@@ -39,6 +40,8 @@
     input  wire         rd_error,
     input  wire         fmt_error,
     input  wire [31:0]  starve_cycles,
+    input  wire         starve_any,
+    input  wire         pack_step,
     input  wire         wr_done,
     input  wire         wr_error
 );
@@ -64,6 +67,7 @@
     wire        busy;
     wire        host_tag;
     wire        irq_done;
+    wire        starved_status;
     wire [31:0] read_data;
     wire        read_hit;
 
@@ -116,6 +120,14 @@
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
 
@@ -372,6 +384,9 @@
         .job_fmt_error     (job_fmt_error),
         .job_wr_error      (job_wr_error),
         .job_starve_cycles (job_starve_cycles),
+        .starve_any        (starve_any),
+        .pack_step         (pack_step),
+        .start_request_sync(start_request_sync),
         .pclk              (pclk),
         .presetn           (presetn),
         .start_accept      (start_accept),
@@ -381,6 +396,7 @@
         .busy              (busy),
         .host_tag          (host_tag),
         .irq_done          (irq_done),
+        .starved_status    (starved_status),
         .read_index        (index),
         .irq_enable        (irq_enable),
         .cur_base          (cur_base),
--- a/rtl/wse_ctrl_status.v
+++ b/rtl/wse_ctrl_status.v
@@ -12,6 +12,9 @@
     input  wire         job_fmt_error,
     input  wire         job_wr_error,
     input  wire [31:0]  job_starve_cycles,
+    input  wire         starve_any,
+    input  wire         pack_step,
+    input  wire         start_request_sync,
 
     // pclk domain events
     input  wire         pclk,
@@ -23,6 +26,7 @@
     output reg          busy,
     output reg          host_tag,
     output reg          irq_done,
+    output wire         starved_status,
 
     // register read
     input  wire [9:0]   read_index,
@@ -206,6 +210,45 @@
         end
     end
 
+    // Note the job's first block at the packer
+    // The lanes wait for the job's first planes before any block leaves, and the starve count includes that
+    // wait, so the flag below takes only starves after this. No reset is needed, because no starve comes
+    // before the next start, which clears it.
+    reg output_begun;
+
+    always @(posedge clk) begin
+        if (start_request_sync) begin
+            output_begun <= 1'b0;
+        end else if (pack_step) begin
+            output_begun <= 1'b1;
+        end
+    end
+
+    // Starve flag on clk
+    // Cleared by rst_n, by a start request, and while the pclk side is not synced, which is how a presetn
+    // alone clears it.
+    reg  starved;
+    wire starved_sync;
+
+    always @(posedge clk) begin
+        if (!rst_n || !synced_sync || start_request_sync) begin
+            starved <= 1'b0;
+        end else if (starve_any && output_begun) begin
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
@@ -41,7 +41,8 @@
     output reg           rec_close_slot,
     output reg  [5:0]    rec_close_beats,
     output reg           walk_done,
-    output wire          pack_idle
+    output wire          pack_idle,
+    output wire          pack_step
 );
 
     // Local copy of the start pulse
@@ -388,6 +389,8 @@
     end
 
     wire       rated = rate_valid && !rate_flush;
+
+    assign pack_step = rate_valid;
     wire [4:0] width;
     wire [4:0] cap;
     wire       need_fits;
@@ -481,6 +484,8 @@
     end
 
     // Round stage
+    // A block of need 0 is masked whole, because below the exponent floor the partition sends need 0 with its
+    // mantissas as encoded, and only a need of 0 tells that none of their bits may be stored.
     reg         round_valid;
     reg         round_flush;
     reg         round_wide;
@@ -509,7 +514,7 @@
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
@@ -272,11 +272,14 @@
 
     // APB handshake and interrupt
     // The pin gates them as well, so they fall as soon as presetn falls.
-    wire pready_raw;
-    wire irq_raw;
+    wire        pready_raw;
+    wire        irq_raw;
+    wire [31:0] read_word;
+    wire        read_starved;
 
     assign apb_pready = pready_raw & presetn;
     assign irq        = irq_raw & presetn;
+    assign apb_prdata = read_word | {23'd0, read_starved, 8'd0};
 
     // Registers, crossings and job control
     wse_ctrl u_ctrl (
@@ -288,10 +291,11 @@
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
@@ -314,6 +318,8 @@
         .rd_error       (rd_error),
         .fmt_error      (fmt_error),
         .starve_cycles  (starve_cycles),
+        .starve_any     (starve_any),
+        .pack_step      (pack_step),
         .wr_done        (wr_done),
         .wr_error       (wr_error)
     );
@@ -396,6 +402,7 @@
     wire [2:0]      fifo_count;
     wire            walk_done;
     wire            pack_idle;
+    wire            pack_step;
 
     wse_pack u_pack (
         .clk             (wr_clk),
@@ -431,7 +438,8 @@
         .rec_close_slot  (rec_close_slot),
         .rec_close_beats (rec_close_beats),
         .walk_done       (walk_done),
-        .pack_idle       (pack_idle)
+        .pack_idle       (pack_idle),
+        .pack_step       (pack_step)
     );
 
     wse_wcb u_wcb (
