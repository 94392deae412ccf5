// Status crossing and register read
module wse_ctrl_status (
    // clk domain state
    input  wire         clk,
    input  wire         rst_n,
    input  wire         state_changed,
    input  wire         job_ended,
    input  wire         job_tag,
    input  wire         job_running,
    input  wire         job_finished,
    input  wire         job_rd_error,
    input  wire         job_fmt_error,
    input  wire         job_wr_error,
    input  wire [31:0]  job_starve_cycles,
    output reg          flush,

    // pclk domain events
    input  wire         pclk,
    input  wire         presetn,
    input  wire         start_accept,
    input  wire         refuse,
    input  wire         irq_clear,
    input  wire         start_idle,
    output reg          busy,
    output reg          host_tag,
    output reg          irq_done,

    // register read
    input  wire [9:0]   read_index,
    input  wire         irq_enable,
    input  wire [31:11] cur_base,
    input  wire [31:11] prev_base,
    input  wire [31:11] vel_base,
    input  wire [31:11] out_base,
    input  wire [7:0]   tiles_x,
    input  wire [7:0]   tiles_y,
    input  wire [11:0]  nz,
    input  wire [7:0]   scale,
    input  wire [7:0]   vel_scale,
    input  wire [8:0]   budget,
    input  wire [19:0]  coef0,
    input  wire [19:0]  coef1,
    input  wire [19:0]  coef2,
    input  wire [19:0]  coef3,
    input  wire [19:0]  coef4,
    output reg  [31:0]  read_data,
    output reg          read_hit
);

    localparam WORD_BITS = 39;

    // clk side: word register and request
    // The word register has no reset. It is loaded only while the channel
    // is idle, which after a clk reset means once the pclk side has
    // confirmed that it sees the request low, and pclk samples it only while
    // the request is high. So a clk reset never changes it under a capture.
    reg  [WORD_BITS-1:0] word;
    reg                  request;
    reg                  send_pending;
    reg                  report_pending;
    wire                 acknowledge_sync;
    wire                 synced_sync;
    wire                 flush_acknowledge_sync;
    reg                  synced;

    // Flush the channel after a clk reset
    // The reset drops the request, but an acknowledge of the dropped request
    // can still be on its way back. The clk side therefore sends nothing
    // until pclk has seen the request low, acknowledged that on a line of
    // its own, and dropped that line again.
    always @(posedge clk) begin
        if (!rst_n) begin
            flush <= 1'b1;
        end else if (flush_acknowledge_sync) begin
            flush <= 1'b0;
        end
    end

    wire channel_idle = !request && !acknowledge_sync && !flush && !flush_acknowledge_sync;
    wire load_word    = channel_idle && send_pending && !state_changed;

    // A completion stays pending until a word carrying it is acknowledged,
    // so that a completion during a pclk reset still sets DONE afterwards.
    always @(posedge clk) begin
        if (!rst_n) begin
            report_pending <= 1'b0;
        end else if (job_ended) begin
            report_pending <= 1'b1;
        end else if (request && acknowledge_sync && word[38]) begin
            report_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            request      <= 1'b0;
            send_pending <= 1'b1;
        end else begin
            if (state_changed || !synced_sync) begin
                send_pending <= 1'b1;
            end
            if (request && acknowledge_sync) begin
                request <= 1'b0;
            end else if (load_word) begin
                request      <= 1'b1;
                send_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && load_word) begin
            word <= {report_pending, job_starve_cycles, job_wr_error, job_fmt_error, job_rd_error,
                     job_finished, job_running, job_tag};
        end
    end

    // pclk side: capture and acknowledge
    wire request_sync;
    reg  acknowledge;
    wire capture = request_sync && !acknowledge && start_idle;

    wse_sync #(.WIDTH(1)) u_request_sync (
        .clk (pclk),
        .d   (request),
        .q   (request_sync)
    );

    // The clk side repeats its state until pclk reports it synced, which
    // covers a pclk reset while the clk side has nothing new to send.
    wse_sync #(.WIDTH(2)) u_acknowledge_sync (
        .clk (clk),
        .d   ({synced, acknowledge}),
        .q   ({synced_sync, acknowledge_sync})
    );

    always @(posedge pclk) begin
        if (!presetn) begin
            acknowledge <= 1'b0;
        end else if (capture) begin
            acknowledge <= 1'b1;
        end else if (!request_sync) begin
            acknowledge <= 1'b0;
        end
    end

    // Acknowledge the flush once the request is seen low
    // The acknowledge of any earlier request falls at the same edge.
    wire flush_sync;
    reg  flush_acknowledge;

    wse_sync #(.WIDTH(1)) u_flush_sync (
        .clk (pclk),
        .d   (flush),
        .q   (flush_sync)
    );

    always @(posedge pclk) begin
        if (!presetn) begin
            flush_acknowledge <= 1'b0;
        end else begin
            flush_acknowledge <= flush_sync && !request_sync;
        end
    end

    wse_sync #(.WIDTH(1)) u_flush_acknowledge_sync (
        .clk (clk),
        .d   (flush_acknowledge),
        .q   (flush_acknowledge_sync)
    );

    // Decode the received word
    wire        word_tag       = word[0];
    wire        word_running   = word[1];
    wire        word_finished  = word[2];
    wire        word_rd_error  = word[3];
    wire        word_fmt_error = word[4];
    wire        word_wr_error  = word[5];
    wire [31:0] word_starve    = word[37:6];
    wire        word_report    = word[38];
    wire        own_job        = synced && busy && (word_tag == host_tag);
    wire        late_done      = capture && !synced && word_finished && word_report;
    wire        job_done       = (capture && own_job && word_finished) || late_done;
    wire        job_aborted    = capture && own_job && !word_finished && !word_running;

    // STATUS bits
    reg        done;
    reg        rd_error;
    reg        fmt_error;
    reg        wr_error;
    reg        aborted;
    reg        refused;
    reg [31:0] starve_cycles;

    always @(posedge pclk) begin
        if (!presetn) begin
            busy          <= 1'b1;
            synced        <= 1'b0;
            host_tag      <= 1'b0;
            done          <= 1'b0;
            rd_error      <= 1'b0;
            fmt_error     <= 1'b0;
            wr_error      <= 1'b0;
            aborted       <= 1'b0;
            refused       <= 1'b0;
            irq_done      <= 1'b0;
            starve_cycles <= 32'd0;
        end else begin
            // Adopt the clk side's state after a pclk reset
            if (capture && !synced) begin
                synced   <= 1'b1;
                host_tag <= word_tag;
                busy     <= word_running;
            end

            // Start a job
            if (start_accept) begin
                busy      <= 1'b1;
                host_tag  <= ~host_tag;
                done      <= 1'b0;
                rd_error  <= 1'b0;
                fmt_error <= 1'b0;
                wr_error  <= 1'b0;
                aborted   <= 1'b0;
                refused   <= 1'b0;
            end else if (refuse) begin
                refused <= 1'b1;
            end

            // Complete or abort
            if (job_done) begin
                busy          <= 1'b0;
                done          <= 1'b1;
                rd_error      <= word_rd_error;
                fmt_error     <= word_fmt_error;
                wr_error      <= word_wr_error;
                starve_cycles <= word_starve;
            end
            if (job_aborted) begin
                busy    <= 1'b0;
                aborted <= 1'b1;
            end

            // Interrupt pending, set wins over clear
            if (job_done || job_aborted) begin
                irq_done <= 1'b1;
            end else if (irq_clear) begin
                irq_done <= 1'b0;
            end
        end
    end

    // Read multiplexer
    wire [31:0] status_word = {24'd0, synced, refused, aborted, wr_error,
                               fmt_error, rd_error, done, busy};

    always @(*) begin
        read_hit = 1'b1;
        case (read_index)
            10'd0:   read_data = {30'd0, irq_enable, 1'b0};
            10'd1:   read_data = status_word;
            10'd2:   read_data = {31'd0, irq_done};
            10'd3:   read_data = starve_cycles;
            10'd4:   read_data = {cur_base, 11'd0};
            10'd5:   read_data = {prev_base, 11'd0};
            10'd6:   read_data = {vel_base, 11'd0};
            10'd7:   read_data = {out_base, 11'd0};
            10'd8:   read_data = {4'd0, nz, tiles_y, tiles_x};
            10'd9:   read_data = {16'd0, vel_scale, scale};
            10'd10:  read_data = {23'd0, budget};
            10'd11:  read_data = {{12{coef0[19]}}, coef0};
            10'd12:  read_data = {{12{coef1[19]}}, coef1};
            10'd13:  read_data = {{12{coef2[19]}}, coef2};
            10'd14:  read_data = {{12{coef3[19]}}, coef3};
            10'd15:  read_data = {{12{coef4[19]}}, coef4};
            10'd16:  read_data = 32'h5753_0001;
            default: begin
                read_data = 32'd0;
                read_hit  = 1'b0;
            end
        endcase
    end

endmodule
