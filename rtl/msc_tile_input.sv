// Source tile input

module msc_tile_input (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [31:0] s_tile_tdata,
    input  logic        s_tile_tvalid,
    output logic        s_tile_tready,
    input  logic        s_tile_tlast,
    input  logic [1:0]  s_tile_tuser,

    input  logic        exposure_active,
    input  logic        has_predecessor,
    input  logic        parameters_valid,
    input  logic [1:0]  half_free,

    input  logic        reference_ready,
    input  logic        reference_abort,
    output logic        reference_taken,
    output logic        reference_wanted,
    output logic        first_tile_taken,

    output logic        beat_valid,
    output logic [31:0] beat_data,
    output logic [5:0]  beat_row,
    output logic [3:0]  beat_column,
    output logic        beat_half,
    output logic        beat_last,
    input  logic        last_written,

    output logic [1:0]  tile_row,
    output logic        correlation_start,
    input  logic        correlation_done,
    input  logic        correlation_flat,

    output logic        fill_done,
    output logic [3:0]  fill_done_tile,
    output logic        fill_done_feather,
    output logic        fill_done_offset_valid,
    output logic        abort,
    output logic        abort_skip_reference,
    output logic        tile_error,
    output logic        flat_tile
);

    typedef enum logic [2:0] {
        DISCARD,
        WAIT_FIRST,
        RUN,
        HOLD,
        RECOVER
    } mode_t;

    mode_t       mode;
    logic        exposure_active_q;
    logic [3:0]  tile_index;
    logic        in_tile;
    logic        tile_pending;
    logic        tile_overlap;
    logic        tile_correlate;
    logic        overlap_seen;
    logic        overlap_reached;
    logic [1:0]  skip_count;
    logic        drop_run;

    logic [31:0] head_data;
    logic        head_valid;
    logic        head_last;
    logic [1:0]  head_user;
    logic        head_take;
    logic [1:0]  queue_first;
    logic [1:0]  queue_last;
    logic [1:0]  queue_valid;

    logic        exposure_start;
    logic        exposure_end;
    logic        boundary;
    logic        head_overlap;
    logic        resources_ready;
    logic        start_error;
    logic        body_error;
    logic        head_waits;
    logic        queue_error;
    logic        queue_restart;
    logic        framing_error;
    logic        restart;
    logic        first_drop;
    logic        first_misplaced;
    logic        first_taken;
    logic        skip_pending;
    logic        skip_used;
    logic        skip_added;
    logic        overlap_arrival;
    logic        tile_accept;
    logic        body_take;
    logic        external_abort;
    logic        tile_complete;

    msc_skid_buffer #(
        .WIDTH (35)
    ) skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_data     ({s_tile_tuser[1], s_tile_tdata, s_tile_tuser[0], s_tile_tlast}),
        .in_valid    (s_tile_tvalid),
        .in_ready    (s_tile_tready),
        .out_data    ({head_user[1], head_data, head_user[0], head_last}),
        .out_valid   (head_valid),
        .out_ready   (head_take),
        .queue_flags ({queue_first[1], queue_last[1], queue_first[0], queue_last[0]}),
        .queue_valid (queue_valid),
        .capture_flags   (),
        .capture_present ()
    );

    assign exposure_start = exposure_active & ~exposure_active_q;
    assign exposure_end   = ~exposure_active & exposure_active_q;

    // Classify the head beat
    assign boundary     = (mode == WAIT_FIRST || mode == RUN) && !in_tile && !tile_pending && !exposure_start;
    assign head_overlap = head_user[1] && tile_index[1:0] == 2'd0;

    assign resources_ready = half_free[tile_index[0]]
                           && (!head_overlap || (reference_ready && (!has_predecessor || parameters_valid)));

    // Drop the aborted exposure's own first beat when it comes after the abort
    assign skip_pending = skip_count != 2'd0;
    assign first_drop   = boundary && head_valid && mode == WAIT_FIRST && (!head_user[0] || skip_pending);
    assign start_error = boundary && head_valid && !first_drop
                      && ((mode == RUN && head_user[0]) || ((mode == RUN || head_user[0]) && head_last));
    assign body_error  = in_tile && head_valid
                      && (head_user[0] || head_last != (beat_row == 6'd63 && beat_column == 4'd15));

    // Check beats 1 and 2 while beat 0 waits for its resources
    // These beats have left the port already, so waiting for the head to
    // move would leave their errors unseen for as long as the wait lasts.
    assign head_waits    = boundary && head_valid && !first_drop && !start_error && !resources_ready;
    assign queue_error   = head_waits && queue_valid[0]
                        && (queue_first[0] || queue_last[0] || (queue_valid[1] && (queue_first[1] || queue_last[1])));
    assign queue_restart = head_waits && queue_valid[0]
                        && (queue_first[0] || (!queue_last[0] && queue_valid[1] && queue_first[1]));

    assign framing_error = start_error | body_error | queue_error;

    assign external_abort = reference_abort && exposure_active
                         && (mode == WAIT_FIRST || mode == RUN || mode == HOLD);

    assign skip_used  = head_valid && head_take && head_user[0] && skip_pending;
    assign skip_added = (framing_error || external_abort) && !exposure_start && mode == WAIT_FIRST && !first_taken;

    assign tile_accept = boundary && head_valid && !start_error && !first_drop && resources_ready && !external_abort;
    assign body_take   = in_tile && head_valid && !body_error;

    // Keep a beat for the next exposure only when its first flag is the error
    assign first_misplaced = head_user[0] && !(boundary && mode == WAIT_FIRST);
    assign restart         = (framing_error && first_misplaced) || queue_restart;

    // Note what the exposure has met of its own
    assign first_taken     = head_valid && head_take && head_user[0] && !skip_pending;
    assign overlap_arrival = boundary && head_valid && head_overlap && !first_drop;

    // Take, drop or hold the head beat
    always_comb begin
        case (mode)
            DISCARD: head_take = !exposure_start;
            RECOVER: head_take = !exposure_start && (!head_user[0] || skip_pending);
            WAIT_FIRST, RUN: head_take = first_drop || tile_accept || body_take
                                      || (framing_error && !first_misplaced);
            default: head_take = 1'b0;
        endcase
    end

    // Feed the deblur filter
    assign beat_valid  = tile_accept | body_take;
    assign beat_data   = head_data;
    assign beat_half   = tile_index[0];
    assign beat_last   = beat_row == 6'd63 && beat_column == 4'd15;
    assign tile_row    = tile_index[3:2];

    assign reference_taken   = tile_accept && head_overlap;
    assign correlation_start = tile_accept && head_overlap && has_predecessor;
    assign reference_wanted  = boundary && head_valid && head_overlap && overlap_seen && !start_error;
    assign first_tile_taken  = tile_accept && mode == WAIT_FIRST;

    assign tile_complete = tile_pending && (tile_correlate ? correlation_done : last_written);

    // Track the exposure and its tiles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode              <= DISCARD;
            exposure_active_q <= 1'b0;
            tile_index        <= 4'd0;
            beat_row          <= 6'd0;
            beat_column       <= 4'd0;
            in_tile           <= 1'b0;
            tile_pending      <= 1'b0;
            tile_overlap      <= 1'b0;
            tile_correlate    <= 1'b0;
            overlap_seen      <= 1'b0;
            overlap_reached   <= 1'b0;
            skip_count        <= 2'd0;
            drop_run          <= 1'b0;
        end else begin
            exposure_active_q <= exposure_active;

            // Count the beats of a tile
            if (beat_valid) begin
                {beat_row, beat_column} <= {beat_row, beat_column} + 10'd1;
            end
            if (tile_accept) begin
                in_tile        <= 1'b1;
                tile_overlap   <= head_overlap;
                tile_correlate <= head_overlap && has_predecessor;
                if (head_overlap) begin
                    overlap_seen <= 1'b1;
                end
                if (mode == WAIT_FIRST) begin
                    mode <= RUN;
                end
            end
            if (body_take && beat_last) begin
                in_tile      <= 1'b0;
                tile_pending <= 1'b1;
            end

            // Track runs of dropped beats
            // Beats dropped after an error belong to that error, so a run that
            // started in recovery is not counted again by the next exposure.
            if (exposure_start) begin
                drop_run <= mode == RECOVER && drop_run;
            end else if (head_valid && head_user[0] && mode != DISCARD && !skip_pending) begin
                drop_run <= 1'b0;
            end else if (first_drop || (mode == RECOVER && head_take)) begin
                drop_run <= 1'b1;
            end

            // Close the tile and move to the next one
            if (tile_complete) begin
                tile_pending <= 1'b0;
                if (tile_index == 4'd11) begin
                    mode <= HOLD;
                end else begin
                    tile_index <= tile_index + 4'd1;
                end
            end

            if (overlap_arrival) begin
                overlap_reached <= 1'b1;
            end
            // Count the first beats still owed to aborted exposures
            // Each exposure aborted before its own tile 0 leaves one first
            // beat to drop, and aborts can follow each other before the first
            // of those beats arrives. The count holds three.
            if (skip_added && !skip_used && skip_count != 2'd3) begin
                skip_count <= skip_count + 2'd1;
            end else if (skip_used && !skip_added) begin
                skip_count <= skip_count - 2'd1;
            end

            // Start, end or abort the exposure
            // An exposure aborted before it met its own first beat leaves
            // that beat to be dropped whenever it arrives.
            if (exposure_start) begin
                mode            <= WAIT_FIRST;
                tile_index      <= 4'd0;
                overlap_seen    <= 1'b0;
                overlap_reached <= 1'b0;
            end else if (framing_error || external_abort) begin
                mode <= RECOVER;
            end else if (exposure_end && (mode == WAIT_FIRST || mode == RUN)) begin
                mode <= HOLD;
            end
            if (exposure_start || exposure_end || framing_error || external_abort) begin
                in_tile      <= 1'b0;
                tile_pending <= 1'b0;
                beat_row     <= 6'd0;
                beat_column  <= 4'd0;
            end
        end
    end

    // Report completed tiles and errors
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_done              <= 1'b0;
            fill_done_tile         <= 4'd0;
            fill_done_feather      <= 1'b0;
            fill_done_offset_valid <= 1'b0;
            flat_tile              <= 1'b0;
            abort                  <= 1'b0;
            abort_skip_reference   <= 1'b0;
            tile_error             <= 1'b0;
        end else begin
            fill_done  <= tile_complete && !external_abort;
            flat_tile  <= tile_complete && !external_abort && tile_correlate && correlation_flat;
            abort      <= framing_error || external_abort;

            // Let the reference input drop a first reference that has not begun
            // A restart of the tile source is taken as a restart of both sources.
            abort_skip_reference <= (framing_error || external_abort)
                                  && (overlap_reached || overlap_arrival) && !restart;
            tile_error <= framing_error || (first_drop && !drop_run);
            if (tile_complete) begin
                fill_done_tile         <= tile_index;
                fill_done_feather      <= tile_overlap;
                fill_done_offset_valid <= tile_correlate;
            end
        end
    end

endmodule
