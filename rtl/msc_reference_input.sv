// Reference tile input

module msc_reference_input (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [31:0] s_ref_tdata,
    input  logic        s_ref_tvalid,
    output logic        s_ref_tready,
    input  logic        s_ref_tlast,
    input  logic        s_ref_tuser,

    input  logic        exposure_active,
    input  logic        abort,
    input  logic        abort_skip,
    input  logic [1:0]  half_free,
    input  logic        fill_done,
    input  logic        fill_done_feather,
    input  logic        fill_done_half,

    input  logic        reference_taken,
    input  logic        reference_wanted,
    input  logic        first_tile_taken,
    output logic        reference_ready,
    output logic        reference_abort,
    output logic        reference_error,

    output logic [1:0]  write_enable,
    output logic [8:0]  write_address,
    output logic [31:0] write_data
);

    typedef enum logic [1:0] {
        DISCARD,
        RUN,
        RECOVER
    } mode_t;

    typedef enum logic [1:0] {
        FREE,
        LOADING,
        READY,
        USED
    } buffer_t;

    mode_t       mode;
    buffer_t     buffer;
    logic        buffer_first;
    logic        buffer_next;
    logic        first_seen;
    logic        first_tile_seen;
    logic [1:0]  skip_count;
    logic        exposure_active_q;
    logic        drop_run;
    logic [5:0]  load_row;
    logic [3:0]  load_word;
    logic [8:0]  load_address;
    logic        release_armed;
    logic        release_half;
    logic        release_low;

    logic [31:0] head_data;
    logic        head_valid;
    logic        head_last;
    logic        head_first;
    logic        head_take;
    logic [1:0]  queue_first;
    logic [1:0]  queue_last;
    logic [1:0]  queue_valid;
    logic [1:0]  capture_flags;
    logic        capture_present;
    logic [2:0]  offered_firsts;
    logic [2:0]  visible_firsts;
    logic        first_leaves;
    logic        own_offered;

    logic        exposure_start;
    logic        exposure_end;
    logic        can_start;
    logic        skip_pending;
    logic        skip_used;
    logic        skip_added;
    logic        loading_head;
    logic        restart_error;
    logic        keep_next;
    logic        own_error;
    logic        start_load;
    logic        first_drop;
    logic        later_error;
    logic        load_beat;
    logic        load_final;
    logic        framing_error;
    logic        head_waits;
    logic        queue_error;
    logic        end_drop;

    msc_skid_buffer #(
        .WIDTH (34)
    ) skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_data     ({s_ref_tdata, s_ref_tuser, s_ref_tlast}),
        .in_valid    (s_ref_tvalid),
        .in_ready    (s_ref_tready),
        .out_data    ({head_data, head_first, head_last}),
        .out_valid   (head_valid),
        .out_ready   (head_take),
        .queue_flags ({queue_first[1], queue_last[1], queue_first[0], queue_last[0]}),
        .queue_valid (queue_valid),
        .capture_flags   (capture_flags),
        .capture_present (capture_present)
    );

    assign exposure_start = exposure_active & ~exposure_active_q;
    assign exposure_end   = ~exposure_active & exposure_active_q;

    // Classify the head beat
    assign skip_pending = skip_count != 2'd0;
    assign can_start    = mode == RUN && buffer == FREE && exposure_active && !exposure_start && !abort && head_valid;
    assign start_load   = can_start && (first_seen ? !head_first : head_first && !skip_pending);
    assign first_drop   = can_start && !first_seen && (!head_first || skip_pending);
    assign later_error  = can_start && first_seen && head_first && reference_wanted;

    // A first beat inside a reference is a restart of the source, so the
    // beat stays at the head for the next exposure.
    assign loading_head  = mode == RUN && buffer == LOADING && !abort && head_valid;
    assign restart_error = loading_head && head_first;
    assign load_beat     = start_load || (loading_head && !head_first);
    assign load_final    = load_row == 6'd55 && load_word == 4'd13;
    assign framing_error = load_beat && head_last != load_final;

    // Check beats 1 and 2 while beat 0 waits for the buffer
    assign head_waits  = mode == RUN && exposure_active && !exposure_start && !abort && head_valid
                      && first_seen && !head_first && (buffer == READY || buffer == USED);
    assign queue_error = head_waits && queue_valid[0]
                      && (queue_first[0] || queue_last[0] || (queue_valid[1] && (queue_first[1] || queue_last[1])));

    assign end_drop = exposure_end && !buffer_first && (buffer == LOADING || buffer == READY);

    // Keep the next exposure's first reference through an abort from the tile input
    // A first reference that began after the exposure's tile 0 was taken
    // belongs to the next exposure, because the exposure's own first
    // reference must begin no later than its tile 0.
    assign own_error = framing_error || later_error || queue_error || restart_error;
    assign keep_next = abort && !own_error && buffer_first && buffer_next && (buffer == LOADING || buffer == READY);

    // Count the first beats offered by the time tile 0 was taken
    // A first beat can wait behind dropped beats or a busy buffer, so the
    // order of the loads alone does not tell which exposure a reference
    // belongs to. Beat 0 of tile 0 is taken at least two cycles after its
    // transfer, so every first reference offered no later than it is in the
    // capture register, the entries or the buffer by then. Before tile 0 is
    // taken, the next exposure's first reference cannot have been offered,
    // so an abort then counts the first beats that it sees.
    assign visible_firsts = 3'(head_valid && head_first) + 3'(queue_valid[0] && queue_first[0])
                          + 3'(queue_valid[1] && queue_first[1]) + 3'(capture_present && capture_flags[1]);
    assign first_leaves   = head_valid && head_take && head_first;

    assign skip_used  = head_valid && head_take && head_first && skip_pending;
    assign own_offered = (first_tile_seen ? offered_firsts : visible_firsts) > 3'(skip_count);
    assign skip_added  = abort && !first_seen && (abort_skip || own_offered);

    always_comb begin
        case (mode)
            DISCARD: head_take = !exposure_start;
            RECOVER: head_take = !exposure_start && (!head_first || skip_pending);
            default: head_take = load_beat || first_drop;
        endcase
    end

    assign reference_ready = buffer == READY;

    // Track the buffer and the recovery
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode              <= DISCARD;
            buffer            <= FREE;
            buffer_first      <= 1'b0;
            buffer_next       <= 1'b0;
            first_seen        <= 1'b0;
            first_tile_seen   <= 1'b0;
            offered_firsts    <= 3'd0;
            skip_count        <= 2'd0;
            exposure_active_q <= 1'b0;
            drop_run          <= 1'b0;
            load_row          <= 6'd0;
            load_word         <= 4'd0;
            load_address      <= 9'd0;
            release_armed     <= 1'b0;
            release_half      <= 1'b0;
            release_low       <= 1'b0;
        end else begin
            exposure_active_q <= exposure_active;

            // Step through the rows of a load
            if (load_beat) begin
                if (load_word == 4'd13) begin
                    load_word <= 4'd0;
                    load_row  <= load_row + 6'd1;
                end else begin
                    load_word <= load_word + 4'd1;
                end
                if (load_word == 4'd13 && !load_row[0]) begin
                    load_address <= load_address - 9'd13;
                end else begin
                    load_address <= load_address + 9'd1;
                end
            end else if (buffer != LOADING) begin
                load_row     <= 6'd0;
                load_word    <= 4'd0;
                load_address <= 9'd0;
            end

            if (first_tile_taken) begin
                first_tile_seen <= 1'b1;
                offered_firsts  <= visible_firsts - 3'(first_leaves);
            end else if (first_leaves && offered_firsts != 3'd0) begin
                offered_firsts <= offered_firsts - 3'd1;
            end
            if (start_load) begin
                buffer       <= LOADING;
                buffer_first <= head_first;
                buffer_next  <= head_first && first_tile_seen && offered_firsts == 3'd0;
                first_seen   <= 1'b1;
            end
            if (load_beat && load_final && !framing_error) begin
                buffer <= READY;
            end

            // Track runs of dropped beats, as the tile input does
            if (exposure_start) begin
                drop_run <= mode == RECOVER && drop_run;
            end else if (head_valid && head_first && mode != DISCARD && !skip_pending) begin
                drop_run <= 1'b0;
            end else if (first_drop || (mode == RECOVER && head_take)) begin
                drop_run <= 1'b1;
            end

            if (reference_taken) begin
                buffer <= USED;
            end

            // Free the buffer once the overlap tile has left its half
            if (fill_done && fill_done_feather) begin
                release_armed <= 1'b1;
                release_half  <= fill_done_half;
                release_low   <= 1'b0;
            end else if (release_armed) begin
                if (!half_free[release_half]) begin
                    release_low <= 1'b1;
                end else if (release_low) begin
                    release_armed <= 1'b0;
                    if (buffer == USED) begin
                        buffer <= FREE;
                    end
                end
            end

            // Follow the exposure
            if (exposure_start) begin
                mode            <= RUN;
                first_seen      <= buffer == LOADING || buffer == READY;
                first_tile_seen <= 1'b0;
                offered_firsts  <= 3'd0;
                buffer_next     <= 1'b0;
                release_armed   <= 1'b0;
                if (buffer == USED) begin
                    buffer <= FREE;
                end
            end
            if (exposure_end) begin
                release_armed <= 1'b0;
                if (end_drop || buffer == USED) begin
                    buffer <= FREE;
                end
                if (end_drop && buffer == LOADING) begin
                    mode <= RECOVER;
                end
            end

            // Drop the aborted exposure's first reference too if it has not begun
            // The skips outlast the start of the next exposure, and aborts can
            // follow each other before the first of those references arrives.
            // The count holds three.
            if (skip_added && !skip_used && skip_count != 2'd3) begin
                skip_count <= skip_count + 2'd1;
            end else if (skip_used && !skip_added) begin
                skip_count <= skip_count - 2'd1;
            end

            // Drop the reference and resynchronize after an error
            if (own_error || (abort && !keep_next)) begin
                mode <= RECOVER;
                if (buffer != USED) begin
                    buffer <= FREE;
                end
            end
        end
    end

    // Report errors
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_error <= 1'b0;
            reference_abort <= 1'b0;
        end else begin
            // The aborted exposure's own first reference was counted with the abort
            reference_error <= own_error || end_drop
                            || (first_drop && !drop_run && !(head_first && skip_pending));
            reference_abort <= ((framing_error || restart_error) && exposure_active) || later_error || queue_error;
        end
    end

    // Write the reference banks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 2'd0;
        end else begin
            write_enable[0] <= load_beat && !framing_error && !load_row[0];
            write_enable[1] <= load_beat && !framing_error && load_row[0];
        end
    end

    always_ff @(posedge clk) begin
        if (load_beat) begin
            write_address <= load_address;
            write_data    <= head_data;
        end
    end

endmodule
