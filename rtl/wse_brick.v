// Brick buffer
module wse_brick #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,

    // settings
    input  wire                start,
    input  wire [1:0]          part_index,
    input  wire [7:0]          tiles_x,
    input  wire [7:0]          tiles_y,
    input  wire [11:0]         nz,

    // input queues
    input  wire                cur_valid,
    input  wire                cur_keep,
    input  wire [1:0]          cur_mode,
    input  wire [4:0]          cur_amount,
    input  wire [7:0]          cur_upper,
    input  wire [7:0]          cur_lower,
    input  wire [255:0]        cur_mant,
    output wire                cur_pop,
    input  wire                aux_valid,
    input  wire                aux_sel,
    input  wire [1:0]          aux_mode,
    input  wire [4:0]          aux_amount,
    input  wire [7:0]          aux_upper,
    input  wire [7:0]          aux_lower,
    input  wire [255:0]        aux_mant,
    output wire                aux_pop,

    // aligner
    output wire                align_valid,
    input  wire                align_ready,
    output wire [1:0]          align_mode,
    output wire [4:0]          align_amount,
    output wire [255:0]        align_mant,
    output wire [22:0]         align_tag,
    input  wire                aligned_valid,
    output wire                aligned_ready,
    input  wire [127:0]        aligned_upper,
    input  wire [127:0]        aligned_lower,
    input  wire [22:0]         aligned_tag,

    // banks
    output reg  [5:0]          bank_read,
    output reg  [5:0]          bank_write,
    output reg  [6*8-1:0]      bank_address,
    output wire [6*128-1:0]    bank_write_data,
    input  wire [6*128-1:0]    bank_read_data,

    // lanes
    input  wire                encoder_ready,
    output wire                feed_valid,
    output wire [LANES*16-1:0] feed_centre,
    output wire [LANES*128-1:0] feed_x,
    output wire [LANES*128-1:0] feed_y,
    output wire [LANES*128-1:0] feed_z,
    output wire [LANES*16-1:0] feed_prev,
    output wire [LANES*16-1:0] feed_vel,

    // status
    output reg                 job_active,
    output wire                starve,
    output wire                starve_tile,
    output wire                count_error
);

    localparam LAST_PASS = (LANES == 1) ? 1'b1 : 1'b0;

    // Place the words
    // Slot words: columns 1 to 6 use line = word row, columns 0 and 7 use lines 16 to 19.
    // bank = (r + 3 * slot[0] + B(line)) mod 6, address = 20 * slot + line.
    // Previous-field and velocity words of buffer f (the slot parity) sit at 200 + 12 * (2 f + sel) + word row - 2.
    function [2:0] mod6;
        input [4:0] value;
        begin
            // The remainder is below 8, so the low three bits of the difference are exact
            if (value >= 5'd24) begin
                mod6 = value[2:0];
            end else if (value >= 5'd18) begin
                mod6 = value[2:0] - 3'd2;
            end else if (value >= 5'd12) begin
                mod6 = value[2:0] - 3'd4;
            end else if (value >= 5'd6) begin
                mod6 = value[2:0] - 3'd6;
            end else begin
                mod6 = value[2:0];
            end
        end
    endfunction

    function [10:0] slot_word;
        input [3:0] slot;
        input [3:0] word_row;
        input [2:0] word_column;
        reg   [4:0] line;
        reg   [2:0] rotate;
        reg   [2:0] line_bank;
        reg   [3:0] halo_row;
        begin
            halo_row = word_row - 4'd2;
            if (word_column == 3'd0 || word_column == 3'd7) begin
                line = ((word_column == 3'd0) ? 5'd16 : 5'd18) + {4'd0, word_row >= 4'd8};
                rotate = mod6({1'b0, halo_row});
                line_bank = (word_column == 3'd0) ? 3'd1 : 3'd5;
            end else begin
                line = {1'b0, word_row};
                rotate = word_column - 3'd1;
                line_bank = mod6({1'b0, word_row});
            end
            slot_word[10:8] = mod6({2'd0, rotate} + {3'd0, slot[0], slot[0]} + {2'd0, line_bank});
            slot_word[7:0] = {slot, 4'd0} + {2'd0, slot, 2'd0} + {3'd0, line};
        end
    endfunction

    function [10:0] field_word;
        input       buffer;
        input       sel;
        input [3:0] word_row;
        input [2:0] word_column;
        reg   [3:0] line;
        begin
            line = word_row - 4'd2;
            field_word[10:8] = mod6({2'd0, word_column - 3'd1} + {3'd0, buffer, buffer} + {1'b0, word_row}
                                    + (sel ? 5'd5 : 5'd2));
            field_word[7:0] = 8'd200 + {3'd0, buffer, sel, 3'd0} + {4'd0, buffer, sel, 2'd0} + {4'd0, line};
        end
    endfunction

    function [2:0] turn3;
        input [2:0] rotation;
        input       odd;
        begin
            if (!odd) begin
                turn3 = rotation;
            end else if (rotation >= 3'd3) begin
                turn3 = rotation - 3'd3;
            end else begin
                turn3 = rotation + 3'd3;
            end
        end
    endfunction

    function [3:0] slot_step;
        input [3:0] slot;
        input [3:0] step;
        reg   [4:0] sum;
        begin
            sum = {1'b0, slot} + {step[3], step};
            if (sum[4]) begin
                slot_step = sum[3:0] + 4'd10;
            end else if (sum >= 5'd10) begin
                slot_step = sum[3:0] - 4'd10;
            end else begin
                slot_step = sum[3:0];
            end
        end
    endfunction

    // Track the walk over groups and planes of the current-field stream
    wire [7:0] groups_x = {1'b0, tiles_x[7:1]} + {7'd0, tiles_x[0]};
    wire [7:0] groups_y = {1'b0, tiles_y[7:1]} + {7'd0, tiles_y[0]};
    reg  [7:0] token_count;
    reg  [5:0] kept_count;
    reg  [11:0] load_z;
    reg  [7:0] group_x;
    reg  [7:0] group_y;
    reg        input_done;
    reg  [7:0] load_plane;
    reg  [3:0] load_slot;
    reg        load_started;
    reg        cur_drain;
    reg  [7:0] loaded_planes;
    reg  [4:0] cur_in_flight;
    wire       tile_x_inside = ({group_x, 1'b0} + {8'd0, part_index[0]}) < {1'b0, tiles_x};
    wire       tile_y_inside = ({group_y, 1'b0} + {8'd0, part_index[1]}) < {1'b0, tiles_y};
    reg        group_active;
    wire       empty_job = (tiles_x == 8'd0) | (tiles_y == 8'd0) | (nz == 12'd0);

    // Track the aux stream
    reg  [6:0] aux_count;
    reg  [5:0] vel_count;
    reg  [7:0] aux_plane;
    reg        aux_drain;
    reg  [7:0] aux_loaded;
    reg  [4:0] aux_in_flight;

    // Find the slots and buffers that the reads have freed
    reg  [7:0] free_plane;
    reg  [11:0] free_z;
    wire [7:0] oldest_needed = free_plane - ((free_z >= 12'd4) ? 8'd4 : free_z[7:0]);
    wire [7:0] slot_distance = load_plane - oldest_needed;
    wire [7:0] buffer_distance = aux_plane - free_plane;
    reg        slot_free;
    reg        buffer_free;

    // Register the group and space checks
    // The job start and every plane end pause the pops for a cycle, so these are current whenever a
    // token is taken.
    always @(posedge clk) begin
        group_active <= tile_x_inside & tile_y_inside;
        slot_free <= (slot_distance < 8'd10);
        buffer_free <= (buffer_distance < 8'd2);
    end

    // Choose the token that enters the aligner
    wire cur_stray = cur_valid & ~job_active & ~start;
    wire aux_stray = aux_valid & ~job_active & ~start;
    wire cur_open = cur_valid & job_active & ~cur_drain & ~input_done;
    wire cur_drop = cur_open & ~(cur_keep & group_active);
    wire cur_want = cur_open & cur_keep & group_active & slot_free;
    wire aux_want = aux_valid & job_active & ~aux_drain & buffer_free;

    // Current-field tokens go first: they hold up the broadcast to all four partitions, while the aux
    // stream has a whole plane time to fill its buffer.
    wire cur_grant = cur_want & align_ready;
    wire aux_grant = aux_want & align_ready & ~cur_want;

    assign cur_pop = cur_drop | cur_grant | cur_stray;
    assign aux_pop = aux_grant | aux_stray;

    // Finish the placement with the slot or buffer
    // The queue holds each word's line and bank rotation, so only the slot parity and base remain.
    reg  [7:0]  load_base;
    wire [10:0] cur_upper_place = {turn3(cur_upper[2:0], load_slot[0]), load_base + {3'd0, cur_upper[7:3]}};
    wire [10:0] cur_lower_place = {turn3(cur_lower[2:0], load_slot[0]), load_base + {3'd0, cur_lower[7:3]}};
    wire [7:0]  aux_base = aux_plane[0] ? 8'd224 : 8'd200;
    wire [10:0] aux_upper_place = {turn3(aux_upper[2:0], aux_plane[0]), aux_base + {3'd0, aux_upper[7:3]}};
    wire [10:0] aux_lower_place = {turn3(aux_lower[2:0], aux_plane[0]), aux_base + {3'd0, aux_lower[7:3]}};

    assign align_valid = cur_grant | aux_grant;
    assign align_mode = cur_want ? cur_mode : aux_mode;
    assign align_amount = cur_want ? cur_amount : aux_amount;
    assign align_mant = cur_want ? cur_mant : aux_mant;
    assign align_tag = cur_want ? {1'b0, cur_upper_place, cur_lower_place}
                                : {1'b1, aux_upper_place, aux_lower_place};

    // Hold two words for each bank
    reg  [5:0]       hold_valid;
    reg  [5:0]       hold_aux;
    reg  [6*8-1:0]   hold_address;
    reg  [6*128-1:0] hold_data;
    reg  [5:0]       spare_valid;
    reg  [5:0]       spare_aux;
    reg  [6*8-1:0]   spare_address;
    reg  [6*128-1:0] spare_data;
    wire [2:0]       upper_bank = aligned_tag[21:19];
    wire [2:0]       lower_bank = aligned_tag[10:8];
    wire             aligned_aux = aligned_tag[22];

    // A bank takes a new word in the cycle that writes its oldest one, and the two words of a
    // block are handed over separately so that a busy bank holds up only its own word.
    wire [5:0] hold_open = ~spare_valid | bank_write;
    reg        upper_sent;
    reg        lower_sent;
    wire       upper_take = aligned_valid & ~upper_sent & hold_open[upper_bank];
    wire       lower_take = aligned_valid & ~lower_sent & hold_open[lower_bank];

    assign aligned_ready = (upper_sent | hold_open[upper_bank]) & (lower_sent | hold_open[lower_bank]);

    always @(posedge clk) begin
        if (!rst_n || aligned_ready) begin
            upper_sent <= 1'b0;
            lower_sent <= 1'b0;
        end else begin
            upper_sent <= upper_sent | upper_take;
            lower_sent <= lower_sent | lower_take;
        end
    end

    genvar bank;

    generate
        for (bank = 0; bank < 6; bank = bank + 1) begin : holding
            wire         take_upper = upper_take & (upper_bank == bank);
            wire         take = take_upper | (lower_take & (lower_bank == bank));
            wire [7:0]   take_address = take_upper ? aligned_tag[18:11] : aligned_tag[7:0];
            wire [127:0] take_data = take_upper ? aligned_upper : aligned_lower;
            wire         written = bank_write[bank];
            wire         to_head = take & (written ? ~spare_valid[bank] : ~hold_valid[bank]);
            wire         to_spare = take & ~to_head;

            always @(posedge clk) begin
                if (!rst_n) begin
                    hold_valid[bank] <= 1'b0;
                    spare_valid[bank] <= 1'b0;
                end else begin
                    hold_valid[bank] <= (hold_valid[bank] & ~written) | spare_valid[bank] | take;
                    spare_valid[bank] <= (spare_valid[bank] & ~written) | to_spare;
                end
            end

            always @(posedge clk) begin
                if (written & spare_valid[bank]) begin
                    hold_address[8*bank +: 8] <= spare_address[8*bank +: 8];
                    hold_data[128*bank +: 128] <= spare_data[128*bank +: 128];
                    hold_aux[bank] <= spare_aux[bank];
                end else if (to_head) begin
                    hold_address[8*bank +: 8] <= take_address;
                    hold_data[128*bank +: 128] <= take_data;
                    hold_aux[bank] <= aligned_aux;
                end
                if (to_spare) begin
                    spare_address[8*bank +: 8] <= take_address;
                    spare_data[128*bank +: 128] <= take_data;
                    spare_aux[bank] <= aligned_aux;
                end
            end
        end
    endgenerate

    assign bank_write_data = hold_data;

    // Count words on their way to the banks
    reg [2:0] cur_written;
    reg [2:0] aux_written;
    integer   count_index;

    always @(*) begin
        cur_written = 3'd0;
        aux_written = 3'd0;
        for (count_index = 0; count_index < 6; count_index = count_index + 1) begin
            if (bank_write[count_index] & ~hold_aux[count_index]) begin
                cur_written = cur_written + 3'd1;
            end
            if (bank_write[count_index] & hold_aux[count_index]) begin
                aux_written = aux_written + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cur_in_flight <= 5'd0;
            aux_in_flight <= 5'd0;
        end else begin
            cur_in_flight <= cur_in_flight + (cur_grant ? 5'd2 : 5'd0) - {2'd0, cur_written};
            aux_in_flight <= aux_in_flight + (aux_grant ? 5'd2 : 5'd0) - {2'd0, aux_written};
        end
    end

    // Detect the job end
    reg  [4:0] tail;
    wire       reads_done;
    wire       job_done = reads_done & (tail == 5'd31);

    // Walk the current-field tokens
    // The walk moves a cycle after the plane's last token, and the pause that follows covers it and the
    // registered checks that depend on it.
    wire plane_end = cur_open & cur_pop & (token_count == 8'd191);
    reg  plane_done;
    wire last_z = (load_z == nz - 12'd1);
    wire last_group_x = (group_x == groups_x - 8'd1);
    wire last_group_y = (group_y == groups_y - 8'd1);
    reg  kept_error;
    reg  aux_error;
    reg  stray_error;

    always @(posedge clk) begin
        if (!rst_n) begin
            job_active <= 1'b0;
            token_count <= 8'd0;
            kept_count <= 6'd0;
            load_z <= 12'd0;
            group_x <= 8'd0;
            group_y <= 8'd0;
            input_done <= 1'b0;
            load_plane <= 8'd0;
            load_slot <= 4'd0;
            load_base <= 8'd0;
            load_started <= 1'b0;
            cur_drain <= 1'b0;
            plane_done <= 1'b0;
            loaded_planes <= 8'd0;
            kept_error <= 1'b0;
            stray_error <= 1'b0;
        end else if (start) begin
            job_active <= ~empty_job;
            token_count <= 8'd0;
            kept_count <= 6'd0;
            load_z <= 12'd0;
            group_x <= 8'd0;
            group_y <= 8'd0;
            input_done <= 1'b0;
            load_plane <= 8'd0;
            load_slot <= 4'd0;
            load_base <= 8'd0;
            load_started <= 1'b0;
            cur_drain <= 1'b1;
            plane_done <= 1'b0;
            loaded_planes <= 8'd0;
            kept_error <= 1'b0;
            stray_error <= 1'b0;
        end else begin
            if (cur_stray | aux_stray) begin
                stray_error <= 1'b1;
            end
            plane_done <= plane_end;
            if (cur_open & cur_pop) begin
                token_count <= plane_end ? 8'd0 : token_count + 8'd1;
                kept_count <= plane_end ? 6'd0 : kept_count + {5'd0, cur_keep};
                if (cur_grant) begin
                    load_started <= 1'b1;
                end
                if (plane_end) begin
                    if (kept_count + {5'd0, cur_keep} != 6'd60) begin
                        kept_error <= 1'b1;
                    end
                    cur_drain <= 1'b1;
                end
            end
            if (plane_done) begin
                load_z <= last_z ? 12'd0 : load_z + 12'd1;
                if (last_z) begin
                    group_x <= last_group_x ? 8'd0 : group_x + 8'd1;
                    if (last_group_x) begin
                        group_y <= group_y + 8'd1;
                        if (last_group_y) begin
                            input_done <= 1'b1;
                        end
                    end
                end
                if (group_active) begin
                    load_plane <= load_plane + 8'd1;
                    load_slot <= slot_step(load_slot, 4'd1);
                    load_base <= (load_slot == 4'd9) ? 8'd0 : load_base + 8'd20;
                    load_started <= 1'b0;
                end
            end
            if (cur_drain & ~plane_done & (cur_in_flight == 5'd0)) begin
                cur_drain <= 1'b0;
                loaded_planes <= load_plane;
            end
            if (job_done) begin
                job_active <= 1'b0;
            end
        end
    end

    // Walk the previous-field and velocity tokens
    wire aux_end = aux_grant & (aux_count == 7'd71);

    always @(posedge clk) begin
        if (!rst_n || start) begin
            aux_count <= 7'd0;
            vel_count <= 6'd0;
            aux_plane <= 8'd0;
            aux_drain <= start;
            aux_loaded <= 8'd0;
            aux_error <= 1'b0;
        end else begin
            if (aux_grant) begin
                aux_count <= aux_end ? 7'd0 : aux_count + 7'd1;
                vel_count <= aux_end ? 6'd0 : vel_count + {5'd0, aux_sel};
                if (aux_end) begin
                    if (vel_count + {5'd0, aux_sel} != 6'd36) begin
                        aux_error <= 1'b1;
                    end
                    aux_plane <= aux_plane + 8'd1;
                    aux_drain <= 1'b1;
                end
            end
            if (aux_drain & (aux_in_flight == 5'd0)) begin
                aux_drain <= 1'b0;
                aux_loaded <= aux_plane;
            end
        end
    end

    assign count_error = kept_error | aux_error | stray_error;

    // Run the frame engine
    // A sweep is read in seven frames of four cycles: frame 1 reads words 0 and 1 of the centre row,
    // frame k (2 to 7) reads the z, y, previous-field and velocity words of column k - 1 and centre word k.
    // Frame 7 of one sweep is frame 1 of the next when that one is ready. With LANES = 1 every row pair
    // is swept twice, and the second pass keeps the held centre words 0 and 1 instead of reading them again.
    reg  [1:0]  phase;
    reg         sweep_active;
    reg  [2:0]  sweep_frame;
    reg  [3:0]  sweep_slot;
    reg  [3:0]  sweep_row;
    reg  [7:0]  sweep_zero;
    reg         sweep_plane_end;
    reg         sweep_pass;
    reg  [7:0]  read_plane;
    reg  [3:0]  read_slot;
    reg  [11:0] read_z;
    reg  [3:0]  read_sweep;
    reg         read_pass;

    reg         frame_zypv;
    reg  [2:0]  frame_column;
    reg  [7:0]  frame_zero;
    reg         frame_centre;
    reg         frame_plane_end;
    reg         frame_pass;

    wire        boundary = (phase == 2'd3);
    wire [11:0] planes_after = nz - 12'd1 - read_z;
    wire [7:0]  reach = (planes_after >= 12'd4) ? 8'd4 : planes_after[7:0];
    wire [7:0]  loaded_ahead = loaded_planes - read_plane;
    wire [7:0]  aux_ahead = aux_loaded - read_plane;
    reg         data_ready;
    wire        plane_start = (read_sweep == 4'd0) & ~read_pass;
    wire        next_ready = job_active & (read_pass | (encoder_ready & (~plane_start | data_ready)));
    wire        sweep_slot_open = ~sweep_active | (sweep_frame == 3'd7);
    wire        sweep_start = boundary & sweep_slot_open & next_ready;
    wire        last_sweep = (read_sweep == 4'd11) & (read_pass == LAST_PASS);
    wire        last_read_z = (read_z == nz - 12'd1);
    wire [7:0]  start_zero;

    // Flag the planes outside the field, z - 4 to z - 1 and z + 1 to z + 4
    assign start_zero[0] = (read_z < 12'd4);
    assign start_zero[1] = (read_z < 12'd3);
    assign start_zero[2] = (read_z < 12'd2);
    assign start_zero[3] = (read_z < 12'd1);
    assign start_zero[4] = (read_z + 12'd1 >= nz);
    assign start_zero[5] = (read_z + 12'd2 >= nz);
    assign start_zero[6] = (read_z + 12'd3 >= nz);
    assign start_zero[7] = (read_z + 12'd4 >= nz);

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // Register the plane check a cycle ahead, since the read pointer moves only at frame boundaries
    always @(posedge clk) begin
        if (!rst_n || start) begin
            data_ready <= 1'b0;
        end else begin
            data_ready <= (loaded_ahead > reach) & (aux_ahead != 8'd0) & ~sweep_start;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || start) begin
            sweep_active <= 1'b0;
            sweep_frame <= 3'd2;
            read_plane <= 8'd0;
            read_slot <= 4'd0;
            read_z <= 12'd0;
            read_sweep <= 4'd0;
            read_pass <= 1'b0;
            free_plane <= 8'd0;
            free_z <= 12'd0;
            frame_zypv <= 1'b0;
            frame_centre <= 1'b0;
            frame_plane_end <= 1'b0;
        end else if (boundary) begin
            frame_zypv <= sweep_active;
            frame_column <= sweep_frame - 3'd1;
            frame_zero <= sweep_zero;
            frame_pass <= sweep_pass;
            frame_plane_end <= sweep_active & (sweep_frame == 3'd7) & sweep_plane_end;
            frame_centre <= sweep_start & ~read_pass;

            if (frame_plane_end) begin
                free_plane <= free_plane + 8'd1;
                free_z <= (free_z == nz - 12'd1) ? 12'd0 : free_z + 12'd1;
            end

            if (sweep_active) begin
                sweep_frame <= sweep_frame + 3'd1;
                if (sweep_frame == 3'd7) begin
                    sweep_active <= 1'b0;
                end
            end

            if (sweep_start) begin
                sweep_active <= 1'b1;
                sweep_frame <= 3'd2;
                sweep_slot <= read_slot;
                sweep_row <= read_sweep + 4'd2;
                sweep_zero <= start_zero;
                sweep_plane_end <= last_sweep;
                sweep_pass <= read_pass;
                if (read_pass == LAST_PASS) begin
                    read_pass <= 1'b0;
                    read_sweep <= last_sweep ? 4'd0 : read_sweep + 4'd1;
                    if (last_sweep) begin
                        read_plane <= read_plane + 8'd1;
                        read_slot <= slot_step(read_slot, 4'd1);
                        read_z <= last_read_z ? 12'd0 : read_z + 12'd1;
                    end
                end else begin
                    read_pass <= 1'b1;
                end
            end
        end
    end

    // Place every read of the coming frame a frame ahead, so that the bank drive starts from registers
    localparam TYPES = 17;
    wire [2:0]  coming_column = sweep_frame - 3'd1;
    wire [3:0]  coming_next_row = read_sweep + 4'd2;
    wire [2:0]  coming_base = mod6({2'd0, coming_column - 3'd1} + {3'd0, sweep_slot[0], sweep_slot[0]}
                                   + {2'd0, mod6({1'b0, sweep_row})});
    wire [10:0] coming_centre0 = slot_word(read_slot, coming_next_row, 3'd0);
    wire [10:0] coming_centre1 = slot_word(read_slot, coming_next_row, 3'd1);
    wire [10:0] coming_centre = slot_word(sweep_slot, sweep_row, coming_column + 3'd1);
    wire [10:0] coming_prev = field_word(sweep_slot[0], 1'b0, sweep_row, coming_column);
    wire [10:0] coming_vel = field_word(sweep_slot[0], 1'b1, sweep_row, coming_column);
    wire [8*11-1:0] coming_z;
    wire [4*11-1:0] coming_y;

    genvar step;

    generate
        for (step = 0; step < 8; step = step + 1) begin : z_words
            localparam [3:0] OFFSET = (step < 4) ? step - 4 : step - 3;
            assign coming_z[11*step +: 11] = slot_word(slot_step(sweep_slot, OFFSET), sweep_row, coming_column);
        end
        for (step = 0; step < 4; step = step + 1) begin : y_words
            localparam [3:0] OFFSET = (step < 2) ? step - 2 : step - 1;
            assign coming_y[11*step +: 11] = slot_word(sweep_slot, sweep_row + OFFSET, coming_column);
        end
    endgenerate

    // Type list: z-4..z-1, z+1..z+4 (0 to 7), y-2, y-1, y+1, y+2 (8 to 11), previous, velocity,
    // centre word, centre word 0, centre word 1 (12 to 16)
    reg  [2:0]          base_bank;
    reg  [TYPES*11-1:0] type_place;
    wire [TYPES-1:0]    type_read;
    wire                zypv_now = frame_zypv;

    always @(posedge clk) begin
        if (boundary) begin
            base_bank <= coming_base;
            type_place <= {coming_centre1, coming_centre0, coming_centre, coming_vel, coming_prev, coming_y, coming_z};
        end
    end

    // Issue the reads of this cycle, one slot of the frame
    // Phase 0: z-4, z-3. Phase 1: z-2, z-1, centre words 0 and 1 of the next sweep.
    // Phase 2: z+2, z+1, previous field, velocity, centre word k. Phase 3: z+4, z+3, y-2, y-1, y+1, y+2.
    // Even z offsets read bank b0 and odd ones bank b0 + 3, so the eight z words take two banks for a frame.
    assign type_read[0] = zypv_now & ~frame_zero[0] & (phase == 2'd0);
    assign type_read[1] = zypv_now & ~frame_zero[1] & (phase == 2'd0);
    assign type_read[2] = zypv_now & ~frame_zero[2] & (phase == 2'd1);
    assign type_read[3] = zypv_now & ~frame_zero[3] & (phase == 2'd1);
    assign type_read[4] = zypv_now & ~frame_zero[4] & (phase == 2'd2);
    assign type_read[5] = zypv_now & ~frame_zero[5] & (phase == 2'd2);
    assign type_read[6] = zypv_now & ~frame_zero[6] & (phase == 2'd3);
    assign type_read[7] = zypv_now & ~frame_zero[7] & (phase == 2'd3);
    assign type_read[8] = zypv_now & (phase == 2'd3);
    assign type_read[9] = zypv_now & (phase == 2'd3);
    assign type_read[10] = zypv_now & (phase == 2'd3);
    assign type_read[11] = zypv_now & (phase == 2'd3);
    assign type_read[12] = zypv_now & (phase == 2'd2);
    assign type_read[13] = zypv_now & (phase == 2'd2);
    assign type_read[14] = zypv_now & (phase == 2'd2);
    assign type_read[15] = frame_centre & (phase == 2'd1);
    assign type_read[16] = frame_centre & (phase == 2'd1);

    // Drive the banks
    reg [5:0]     read_next;
    reg [6*8-1:0] read_address;
    reg [6*3-1:0] read_claims;
    integer       type_index;
    integer       bank_index;

    always @(*) begin
        read_next = 6'd0;
        read_address = {6*8{1'b0}};
        read_claims = {6*3{1'b0}};
        for (type_index = 0; type_index < TYPES; type_index = type_index + 1) begin
            for (bank_index = 0; bank_index < 6; bank_index = bank_index + 1) begin
                if (type_read[type_index] && type_place[11*type_index+8 +: 3] == bank_index[2:0]) begin
                    read_next[bank_index] = 1'b1;
                    read_address[8*bank_index +: 8] = read_address[8*bank_index +: 8]
                                                      | type_place[11*type_index +: 8];
                    read_claims[3*bank_index +: 3] = read_claims[3*bank_index +: 3] + 3'd1;
                end
            end
        end
    end

    generate
        for (bank = 0; bank < 6; bank = bank + 1) begin : drive
            wire from_spare = bank_write[bank] & spare_valid[bank];
            wire write_next = ((hold_valid[bank] & ~bank_write[bank]) | from_spare) & ~read_next[bank];

            always @(posedge clk) begin
                if (!rst_n) begin
                    bank_read[bank] <= 1'b0;
                    bank_write[bank] <= 1'b0;
                end else begin
                    bank_read[bank] <= read_next[bank];
                    bank_write[bank] <= write_next;
                end
            end

            always @(posedge clk) begin
                if (read_next[bank]) begin
                    bank_address[8*bank +: 8] <= read_address[8*bank +: 8];
                end else if (write_next) begin
                    bank_address[8*bank +: 8] <= from_spare ? spare_address[8*bank +: 8] : hold_address[8*bank +: 8];
                end
            end
        end
    endgenerate

    // Check the schedule: one read a bank, and the offsets that the capture side assumes
    always @(posedge clk) begin
        if (rst_n) begin
            if (aligned_valid) begin
                assert (upper_bank != lower_bank);
            end
            for (bank_index = 0; bank_index < 6; bank_index = bank_index + 1) begin
                assert (read_claims[3*bank_index +: 3] <= 3'd1);
            end
            if (zypv_now) begin
                assert (type_place[11*1+8 +: 3] == mod6({2'd0, base_bank} + 5'd3));
                assert (type_place[11*2+8 +: 3] == base_bank);
                assert (type_place[11*8+8 +: 3] == mod6({2'd0, base_bank} + 5'd4));
                assert (type_place[11*9+8 +: 3] == mod6({2'd0, base_bank} + 5'd5));
                assert (type_place[11*10+8 +: 3] == mod6({2'd0, base_bank} + 5'd1));
                assert (type_place[11*11+8 +: 3] == mod6({2'd0, base_bank} + 5'd2));
                assert (type_place[11*12+8 +: 3] == mod6({2'd0, base_bank} + 5'd2));
                assert (type_place[11*13+8 +: 3] == mod6({2'd0, base_bank} + 5'd5));
            end
        end
    end

    // Delay the frame description to the capture and feed stages
    localparam DELAY_WIDTH = 2 + 1 + 3 + 1 + 8 + 3 + 3 + 3 + 1;
    wire [DELAY_WIDTH-1:0] delay_in = {phase, frame_zypv, frame_column, frame_centre, frame_zero, base_bank,
                                       type_place[11*15+8 +: 3], type_place[11*16+8 +: 3], frame_pass};
    reg  [7*DELAY_WIDTH-1:0] delay_line;

    always @(posedge clk) begin
        if (!rst_n) begin
            delay_line <= {7*DELAY_WIDTH{1'b0}};
        end else begin
            delay_line <= {delay_line[6*DELAY_WIDTH-1:0], delay_in};
        end
    end

    wire [DELAY_WIDTH-1:0] capture_frame = delay_line[2*DELAY_WIDTH +: DELAY_WIDTH];
    wire [1:0] capture_phase = capture_frame[DELAY_WIDTH-1 -: 2];
    wire       capture_zypv = capture_frame[DELAY_WIDTH-3];
    wire [2:0] capture_column = capture_frame[DELAY_WIDTH-4 -: 3];
    wire       capture_centre = capture_frame[DELAY_WIDTH-7];
    wire [7:0] capture_zero = capture_frame[DELAY_WIDTH-8 -: 8];
    wire [2:0] capture_base = capture_frame[7 +: 3];
    wire [2:0] capture_bank0 = capture_frame[4 +: 3];
    wire [2:0] capture_bank1 = capture_frame[1 +: 3];
    wire [DELAY_WIDTH-1:0] window_frame = delay_line[5*DELAY_WIDTH +: DELAY_WIDTH];
    wire       window_load = (window_frame[DELAY_WIDTH-1 -: 2] == 2'd0) & window_frame[DELAY_WIDTH-3]
                             & (window_frame[DELAY_WIDTH-4 -: 3] == 3'd1);
    wire [DELAY_WIDTH-1:0] feed_frame = delay_line[6*DELAY_WIDTH +: DELAY_WIDTH];

    assign feed_valid = feed_frame[DELAY_WIDTH-3];

    // Register the bank outputs
    reg  [5:0]       read_returning;
    reg  [6*128-1:0] captured;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_returning <= 6'd0;
        end else begin
            read_returning <= bank_read;
        end
    end

    generate
        for (bank = 0; bank < 6; bank = bank + 1) begin : capture
            always @(posedge clk) begin
                if (read_returning[bank]) begin
                    captured[128*bank +: 128] <= bank_read_data[128*bank +: 128];
                end
            end
        end
    endgenerate

    // Rotate the captured words so that offset k from b0 sits at position k
    reg [6*128-1:0] rotated;

    always @(*) begin
        case (capture_base)
            3'd1: rotated = {captured[0 +: 128], captured[128 +: 5*128]};
            3'd2: rotated = {captured[0 +: 2*128], captured[2*128 +: 4*128]};
            3'd3: rotated = {captured[0 +: 3*128], captured[3*128 +: 3*128]};
            3'd4: rotated = {captured[0 +: 4*128], captured[4*128 +: 2*128]};
            3'd5: rotated = {captured[0 +: 5*128], captured[5*128 +: 128]};
            default: rotated = captured;
        endcase
    end

    wire [127:0] even_word = rotated[0 +: 128];
    wire [127:0] odd_word = rotated[3*128 +: 128];
    wire [127:0] centre_word = (capture_column == 3'd6) ? rotated[4*128 +: 128] : rotated[1*128 +: 128];
    wire [127:0] centre0_word = captured[128*capture_bank0 +: 128];
    wire [127:0] centre1_word = captured[128*capture_bank1 +: 128];

    // Feed the points through chains
    wire [8*32-1:0] z_head;
    wire [4*32-1:0] y_head;
    wire [31:0]     prev_head;
    wire [31:0]     vel_head;
    wire [31:0]     centre_head;

    generate
        for (step = 0; step < 8; step = step + 1) begin : z_chain
            localparam [1:0] PHASE = (step < 2) ? 2'd0 : (step < 4) ? 2'd1 : (step < 6) ? 2'd2 : 2'd3;
            localparam ODD = (step < 4) ? (step % 2 == 1) : (step % 2 == 0);

            wse_brick_chain #(
                .EXTRA(3 - PHASE)
            ) u_chain (
                .clk (clk),
                .load(capture_zypv & (capture_phase == PHASE)),
                .zero(capture_zero[step]),
                .word(ODD ? odd_word : even_word),
                .head(z_head[32*step +: 32])
            );
        end
        for (step = 0; step < 4; step = step + 1) begin : y_chain
            localparam OFFSET = (step == 0) ? 4 : (step == 1) ? 5 : (step == 2) ? 1 : 2;

            wse_brick_chain #(
                .EXTRA(0)
            ) u_chain (
                .clk (clk),
                .load(capture_zypv & (capture_phase == 2'd3)),
                .zero(1'b0),
                .word(rotated[128*OFFSET +: 128]),
                .head(y_head[32*step +: 32])
            );
        end
    endgenerate

    wse_brick_chain #(
        .EXTRA(1)
    ) u_prev_chain (
        .clk (clk),
        .load(capture_zypv & (capture_phase == 2'd2)),
        .zero(1'b0),
        .word(rotated[2*128 +: 128]),
        .head(prev_head)
    );

    wse_brick_chain #(
        .EXTRA(1)
    ) u_vel_chain (
        .clk (clk),
        .load(capture_zypv & (capture_phase == 2'd2)),
        .zero(1'b0),
        .word(rotated[5*128 +: 128]),
        .head(vel_head)
    );

    wse_brick_chain #(
        .EXTRA(0)
    ) u_centre_chain (
        .clk (clk),
        .load(capture_zypv & (capture_phase == 2'd2)),
        .zero(1'b0),
        .word(centre_word),
        .head(centre_head)
    );

    // Hold centre words 0 and 1 until the sweep starts
    reg [127:0] centre0_hold;
    reg [127:0] centre1_hold;

    always @(posedge clk) begin
        if (capture_centre & (capture_phase == 2'd1)) begin
            centre0_hold <= centre0_word;
            centre1_hold <= centre1_word;
        end
    end

    // Slide the x window over positions x - 4 to x + 4 of both rows
    reg [9*32-1:0] window;

    always @(posedge clk) begin
        if (window_load) begin
            window <= {centre_head, centre1_hold, centre0_hold};
        end else begin
            window <= {centre_head, window[9*32-1:32]};
        end
    end

    // Gather the 25 points of each lane
    wire [2*16-1:0]  lane_centre;
    wire [2*128-1:0] lane_x;
    wire [2*128-1:0] lane_y;
    wire [2*128-1:0] lane_z;
    wire [2*16-1:0]  lane_prev;
    wire [2*16-1:0]  lane_vel;

    genvar row;

    generate
        for (row = 0; row < 2; row = row + 1) begin : rows
            for (step = 0; step < 4; step = step + 1) begin : sides
                assign lane_x[128*row+16*step +: 16] = window[32*step+16*row +: 16];
                assign lane_x[128*row+16*(step+4) +: 16] = window[32*(step+5)+16*row +: 16];
            end
            for (step = 0; step < 8; step = step + 1) begin : planes
                assign lane_z[128*row+16*step +: 16] = z_head[32*step+16*row +: 16];
            end
            assign lane_centre[16*row +: 16] = window[32*4+16*row +: 16];
            assign lane_prev[16*row +: 16] = prev_head[16*row +: 16];
            assign lane_vel[16*row +: 16] = vel_head[16*row +: 16];
        end
    endgenerate

    // Take rows y - 4 to y + 5 around the lane pair from word rows wr - 2 to wr + 2
    wire [10*16-1:0] column_rows = {y_head[32*3 +: 32], y_head[32*2 +: 32], window[32*4 +: 32],
                                    y_head[32*1 +: 32], y_head[32*0 +: 32]};

    generate
        for (row = 0; row < 2; row = row + 1) begin : columns
            for (step = 0; step < 4; step = step + 1) begin : sides
                assign lane_y[128*row+16*step +: 16] = column_rows[16*(row+step) +: 16];
                assign lane_y[128*row+16*(step+4) +: 16] = column_rows[16*(row+step+5) +: 16];
            end
        end
    endgenerate

    generate
        if (LANES == 2) begin : pair
            assign feed_centre = lane_centre;
            assign feed_x = lane_x;
            assign feed_y = lane_y;
            assign feed_z = lane_z;
            assign feed_prev = lane_prev;
            assign feed_vel = lane_vel;
        end else begin : single
            wire feed_pass = feed_frame[0];

            assign feed_centre = feed_pass ? lane_centre[16 +: 16] : lane_centre[0 +: 16];
            assign feed_x = feed_pass ? lane_x[128 +: 128] : lane_x[0 +: 128];
            assign feed_y = feed_pass ? lane_y[128 +: 128] : lane_y[0 +: 128];
            assign feed_z = feed_pass ? lane_z[128 +: 128] : lane_z[0 +: 128];
            assign feed_prev = feed_pass ? lane_prev[16 +: 16] : lane_prev[0 +: 16];
            assign feed_vel = feed_pass ? lane_vel[16 +: 16] : lane_vel[0 +: 16];
        end
    endgenerate

    // End the job once every plane is read and the feed pipeline is empty
    assign reads_done = input_done & ~cur_drain & (free_plane == loaded_planes) & ~sweep_active;

    always @(posedge clk) begin
        if (!rst_n || start || !reads_done) begin
            tail <= 5'd0;
        end else if (tail != 5'd31) begin
            tail <= tail + 5'd1;
        end
    end

    // Flag a starve when the next plane of a begun group waits for its data
    // The plane check is taken before its register, which is forced low in the cycle after each sweep start
    // and would flag a wait at a plane whose data are held.
    wire planes_held = (loaded_ahead > reach) & (aux_ahead != 8'd0);
    wire group_begun = (read_z != 12'd0) | (load_plane != read_plane) | load_started;
    wire waiting = job_active & plane_start & ~planes_held & group_begun & ~(input_done & (read_plane == loaded_planes));

    assign starve = waiting & ~feed_valid;

    // Mark a starve after the tile's first plane has been computed
    assign starve_tile = starve & (read_z != 12'd0);

endmodule
