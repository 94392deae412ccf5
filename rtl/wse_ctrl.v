// Registers and job control
module wse_ctrl (
    // APB4 completer
    input  wire         pclk,
    input  wire         presetn,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:2]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    input  wire [3:0]   apb_pstrb,
    output reg  [31:0]  apb_prdata,
    output wire         apb_pready,
    output reg          apb_pslverr,
    output wire         irq,

    // job settings on clk
    input  wire         clk,
    input  wire         rst_n,
    output reg          job_start,
    output reg          job_active,
    output reg  [31:11] job_cur_base,
    output reg  [31:11] job_prev_base,
    output reg  [31:11] job_vel_base,
    output reg  [31:11] job_out_base,
    output reg  [7:0]   job_tiles_x,
    output reg  [7:0]   job_tiles_y,
    output reg  [11:0]  job_nz,
    output reg  [7:0]   job_scale,
    output reg  [7:0]   job_vel_scale,
    output reg  [8:0]   job_budget,
    output reg  [19:0]  job_coef0,
    output reg  [19:0]  job_coef1,
    output reg  [19:0]  job_coef2,
    output reg  [19:0]  job_coef3,
    output reg  [19:0]  job_coef4,

    // job status on clk
    input  wire         rd_error,
    input  wire         fmt_error,
    input  wire [31:0]  starve_cycles,
    input  wire         wr_done,
    input  wire         wr_error
);

    // Settings
    reg         irq_enable;
    reg [31:11] cur_base;
    reg [31:11] prev_base;
    reg [31:11] vel_base;
    reg [31:11] out_base;
    reg [7:0]   tiles_x;
    reg [7:0]   tiles_y;
    reg [11:0]  nz;
    reg [7:0]   scale;
    reg [7:0]   vel_scale;
    reg [8:0]   budget;
    reg [19:0]  coef0;
    reg [19:0]  coef1;
    reg [19:0]  coef2;
    reg [19:0]  coef3;
    reg [19:0]  coef4;

    wire        busy;
    wire        host_tag;
    wire        irq_done;
    wire [31:0] read_data;
    wire        read_hit;

    // APB phases
    wire       access = apb_psel && apb_penable;
    wire [9:0] index  = apb_paddr[11:2];

    // Ready rises one cycle after reset so that an access held over the
    // reset is decided again before it completes.
    reg ready;

    always @(posedge pclk) begin
        if (!presetn) begin
            ready <= 1'b0;
        end else begin
            ready <= 1'b1;
        end
    end

    assign apb_pready = ready & presetn;

    // Decide each access before its last cycle
    wire pending = apb_psel && !(apb_penable && apb_pready);
    wire is_ctrl    = (index == 10'd0);
    wire is_setting = (index >= 10'd4) && (index <= 10'd15);
    wire is_start   = is_ctrl && apb_pstrb[0] && apb_pwdata[0];
    wire is_refused = apb_pwrite && busy && (is_start || is_setting);
    wire is_unknown = !read_hit;

    reg       write_ok;
    reg       write_start;
    reg       write_refused;
    reg [9:0] write_index;

    always @(posedge pclk) begin
        if (!presetn) begin
            apb_prdata    <= 32'd0;
            apb_pslverr   <= 1'b0;
            write_ok      <= 1'b0;
            write_start   <= 1'b0;
            write_refused <= 1'b0;
            write_index   <= 10'd0;
        end else if (pending) begin
            apb_prdata    <= apb_pwrite ? 32'd0 : read_data;
            apb_pslverr   <= is_unknown || is_refused;
            write_ok      <= apb_pwrite && !is_unknown && !is_refused;
            write_start   <= apb_pwrite && !is_refused && is_start;
            write_refused <= is_refused;
            write_index   <= index;
        end
    end

    // Register writes
    wire do_write = access && apb_pready && write_ok;

    always @(posedge pclk) begin
        if (!presetn) begin
            irq_enable <= 1'b0;
            cur_base   <= 21'd0;
            prev_base  <= 21'd0;
            vel_base   <= 21'd0;
            out_base   <= 21'd0;
            tiles_x    <= 8'd0;
            tiles_y    <= 8'd0;
            nz         <= 12'd0;
            scale      <= 8'd0;
            vel_scale  <= 8'd0;
            budget     <= 9'h060;
            coef0      <= -20'sd139947;
            coef1      <= 20'sd26214;
            coef2      <= -20'sd3277;
            coef3      <= 20'sd416;
            coef4      <= -20'sd29;
        end else if (do_write) begin
            case (write_index)
                10'd0: begin
                    if (apb_pstrb[0]) irq_enable <= apb_pwdata[1];
                end
                10'd4: begin
                    if (apb_pstrb[1]) cur_base[15:11] <= apb_pwdata[15:11];
                    if (apb_pstrb[2]) cur_base[23:16] <= apb_pwdata[23:16];
                    if (apb_pstrb[3]) cur_base[31:24] <= apb_pwdata[31:24];
                end
                10'd5: begin
                    if (apb_pstrb[1]) prev_base[15:11] <= apb_pwdata[15:11];
                    if (apb_pstrb[2]) prev_base[23:16] <= apb_pwdata[23:16];
                    if (apb_pstrb[3]) prev_base[31:24] <= apb_pwdata[31:24];
                end
                10'd6: begin
                    if (apb_pstrb[1]) vel_base[15:11] <= apb_pwdata[15:11];
                    if (apb_pstrb[2]) vel_base[23:16] <= apb_pwdata[23:16];
                    if (apb_pstrb[3]) vel_base[31:24] <= apb_pwdata[31:24];
                end
                10'd7: begin
                    if (apb_pstrb[1]) out_base[15:11] <= apb_pwdata[15:11];
                    if (apb_pstrb[2]) out_base[23:16] <= apb_pwdata[23:16];
                    if (apb_pstrb[3]) out_base[31:24] <= apb_pwdata[31:24];
                end
                10'd8: begin
                    if (apb_pstrb[0]) tiles_x    <= apb_pwdata[7:0];
                    if (apb_pstrb[1]) tiles_y    <= apb_pwdata[15:8];
                    if (apb_pstrb[2]) nz[7:0]    <= apb_pwdata[23:16];
                    if (apb_pstrb[3]) nz[11:8]   <= apb_pwdata[27:24];
                end
                10'd9: begin
                    if (apb_pstrb[0]) scale     <= apb_pwdata[7:0];
                    if (apb_pstrb[1]) vel_scale <= apb_pwdata[15:8];
                end
                10'd10: begin
                    if (apb_pstrb[0]) budget[7:0] <= apb_pwdata[7:0];
                    if (apb_pstrb[1]) budget[8]   <= apb_pwdata[8];
                end
                10'd11: begin
                    if (apb_pstrb[0]) coef0[7:0]   <= apb_pwdata[7:0];
                    if (apb_pstrb[1]) coef0[15:8]  <= apb_pwdata[15:8];
                    if (apb_pstrb[2]) coef0[19:16] <= apb_pwdata[19:16];
                end
                10'd12: begin
                    if (apb_pstrb[0]) coef1[7:0]   <= apb_pwdata[7:0];
                    if (apb_pstrb[1]) coef1[15:8]  <= apb_pwdata[15:8];
                    if (apb_pstrb[2]) coef1[19:16] <= apb_pwdata[19:16];
                end
                10'd13: begin
                    if (apb_pstrb[0]) coef2[7:0]   <= apb_pwdata[7:0];
                    if (apb_pstrb[1]) coef2[15:8]  <= apb_pwdata[15:8];
                    if (apb_pstrb[2]) coef2[19:16] <= apb_pwdata[19:16];
                end
                10'd14: begin
                    if (apb_pstrb[0]) coef3[7:0]   <= apb_pwdata[7:0];
                    if (apb_pstrb[1]) coef3[15:8]  <= apb_pwdata[15:8];
                    if (apb_pstrb[2]) coef3[19:16] <= apb_pwdata[19:16];
                end
                10'd15: begin
                    if (apb_pstrb[0]) coef4[7:0]   <= apb_pwdata[7:0];
                    if (apb_pstrb[1]) coef4[15:8]  <= apb_pwdata[15:8];
                    if (apb_pstrb[2]) coef4[19:16] <= apb_pwdata[19:16];
                end
                default: begin
                end
            endcase
        end
    end

    // Start, refusal and interrupt clear events
    wire start_accept = access && apb_pready && write_start;
    wire refuse       = access && apb_pready && write_refused;
    wire irq_clear    = do_write && (write_index == 10'd2) && apb_pstrb[0] && apb_pwdata[0];

    // Start request towards clk
    // The request is a level held until the clk side acknowledges it, and
    // the job tag beside it is stable while the request is high.
    reg  start_request;
    wire start_acknowledge_sync;

    always @(posedge pclk) begin
        if (!presetn) begin
            start_request <= 1'b0;
        end else if (start_accept) begin
            start_request <= 1'b1;
        end else if (start_acknowledge_sync) begin
            start_request <= 1'b0;
        end
    end

    wire start_idle = !start_request && !start_acknowledge_sync;

    // Interrupt output, held low from the moment presetn falls
    reg irq_level;

    always @(posedge pclk) begin
        if (!presetn) begin
            irq_level <= 1'b0;
        end else begin
            irq_level <= irq_done && irq_enable;
        end
    end

    assign irq = irq_level & presetn;

    // Start request on clk
    wire start_request_sync;
    wire host_tag_sync;
    reg  start_acknowledge;

    wse_sync #(.WIDTH(2)) u_start_sync (
        .clk (clk),
        .d   ({host_tag, start_request}),
        .q   ({host_tag_sync, start_request_sync})
    );

    wse_sync #(.WIDTH(1)) u_start_ack_sync (
        .clk (pclk),
        .d   (start_acknowledge),
        .q   (start_acknowledge_sync)
    );

    wire accept     = start_request_sync && !start_acknowledge;
    wire empty_job  = (tiles_x == 8'd0) || (tiles_y == 8'd0) || (nz == 12'd0);
    wire job_ending = job_active && wr_done;

    // Job state on clk
    // In reset the acknowledge follows the request and the tag follows the
    // host, so a start that meets a clk reset is absorbed and reported as
    // an abort instead of running after the reset. The tag goes on following
    // the host until the status channel is flushed, because pclk can still
    // take a word sent before the reset and adopt its tag after a presetn.
    wire       status_flush;
    reg        job_tag;
    reg        job_finished;
    reg        job_launch;
    reg        job_rd_error;
    reg        job_fmt_error;
    reg        job_wr_error;
    reg [31:0] job_starve_cycles;

    always @(posedge clk) begin
        if (!rst_n) begin
            start_acknowledge <= start_request_sync;
            job_tag           <= start_request_sync ? host_tag : host_tag_sync;
            job_active        <= 1'b0;
            job_finished      <= 1'b0;
            job_launch        <= 1'b0;
            job_start         <= 1'b0;
            job_rd_error      <= 1'b0;
            job_fmt_error     <= 1'b0;
            job_wr_error      <= 1'b0;
            job_starve_cycles <= 32'd0;
        end else begin
            job_start  <= job_launch;
            job_launch <= 1'b0;
            if (!start_request_sync) begin
                start_acknowledge <= 1'b0;
            end
            if (status_flush) begin
                job_tag <= start_request_sync ? host_tag : host_tag_sync;
            end
            // Launch inside the accept branch, like job_active
            // The request can still be unknown when the pclk side's reset acts
            // after this one. The acknowledge copied it in reset, so accept is
            // 0 for either value and the partitions' start must stay 0 as well.
            if (accept) begin
                start_acknowledge <= 1'b1;
                job_tag           <= host_tag;
                job_active        <= !empty_job;
                job_launch        <= !empty_job;
                job_finished      <= empty_job;
                job_rd_error      <= 1'b0;
                job_fmt_error     <= 1'b0;
                job_wr_error      <= 1'b0;
                job_starve_cycles <= 32'd0;
            end
            if (job_ending) begin
                job_active        <= 1'b0;
                job_finished      <= 1'b1;
                job_rd_error      <= rd_error;
                job_fmt_error     <= fmt_error;
                job_wr_error      <= wr_error;
                job_starve_cycles <= starve_cycles;
            end
        end
    end

    // Shadow copy of the settings, stable in pclk while a job is busy
    // The copy is reset so that the partitions' settings inputs are known
    // before the first job.
    always @(posedge clk) begin
        if (!rst_n) begin
            job_cur_base  <= 21'd0;
            job_prev_base <= 21'd0;
            job_vel_base  <= 21'd0;
            job_out_base  <= 21'd0;
            job_tiles_x   <= 8'd0;
            job_tiles_y   <= 8'd0;
            job_nz        <= 12'd0;
            job_scale     <= 8'd0;
            job_vel_scale <= 8'd0;
            job_budget    <= 9'd0;
            job_coef0     <= 20'd0;
            job_coef1     <= 20'd0;
            job_coef2     <= 20'd0;
            job_coef3     <= 20'd0;
            job_coef4     <= 20'd0;
        end else if (accept) begin
            job_cur_base  <= cur_base;
            job_prev_base <= prev_base;
            job_vel_base  <= vel_base;
            job_out_base  <= out_base;
            job_tiles_x   <= tiles_x;
            job_tiles_y   <= tiles_y;
            job_nz        <= nz;
            job_scale     <= scale;
            job_vel_scale <= vel_scale;
            job_budget    <= budget;
            job_coef0     <= coef0;
            job_coef1     <= coef1;
            job_coef2     <= coef2;
            job_coef3     <= coef3;
            job_coef4     <= coef4;
        end
    end

    // Status crossing and read multiplexer
    wse_ctrl_status u_status (
        .clk               (clk),
        .rst_n             (rst_n),
        .state_changed     (accept || job_ending),
        .job_ended         (job_ending || (accept && empty_job)),
        .job_tag           (job_tag),
        .job_running       (job_active),
        .job_finished      (job_finished),
        .job_rd_error      (job_rd_error),
        .job_fmt_error     (job_fmt_error),
        .job_wr_error      (job_wr_error),
        .job_starve_cycles (job_starve_cycles),
        .flush             (status_flush),
        .pclk              (pclk),
        .presetn           (presetn),
        .start_accept      (start_accept),
        .refuse            (refuse),
        .irq_clear         (irq_clear),
        .start_idle        (start_idle),
        .busy              (busy),
        .host_tag          (host_tag),
        .irq_done          (irq_done),
        .read_index        (index),
        .irq_enable        (irq_enable),
        .cur_base          (cur_base),
        .prev_base         (prev_base),
        .vel_base          (vel_base),
        .out_base          (out_base),
        .tiles_x           (tiles_x),
        .tiles_y           (tiles_y),
        .nz                (nz),
        .scale             (scale),
        .vel_scale         (vel_scale),
        .budget            (budget),
        .coef0             (coef0),
        .coef1             (coef1),
        .coef2             (coef2),
        .coef3             (coef3),
        .coef4             (coef4),
        .read_data         (read_data),
        .read_hit          (read_hit)
    );

endmodule
