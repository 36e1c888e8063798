// Overlap correlator

module msc_correlator #(
    parameter int LANES = 15
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_mode,

    input  logic             start,
    input  logic             abort,
    input  logic [1:0]       tile_row,
    input  logic             tile_half,

    input  logic [2:0][9:0]  row_prediction_x,
    input  logic [2:0][9:0]  row_prediction_y,
    input  logic [2:0][15:0] row_centre_grid_x,
    input  logic [2:0][15:0] row_centre_grid_y,
    input  logic [19:0]      flat_threshold,
    input  logic [19:0]      curve_threshold,

    input  logic             word_strobe,
    input  logic             word_last,
    input  logic [31:0]      word_data,

    output logic             busy,
    output logic             readback,
    output logic [3:0]       tile_read_enable,
    output logic [8:0]       tile_read_address,
    input  logic [3:0][31:0] tile_read_data,

    output logic [1:0]       reference_port0_enable,
    output logic [1:0][8:0]  reference_port0_address,
    input  logic [1:0][31:0] reference_port0_read_data,
    output logic [1:0]       reference_port1_enable,
    output logic [1:0][8:0]  reference_port1_address,
    input  logic [1:0][31:0] reference_port1_read_data,

    output logic             done,
    output logic             flat,
    output logic [9:0]       offset_x,
    output logic [9:0]       offset_y
);

    localparam bit TWO_PASSES = LANES < 15;

    // List the candidates in rank order
    localparam int RANK_DX [15] = '{0, -1, 1, 0, 0, -1, 1, -1, 1, -2, 2, -2, 2, -2, 2};
    localparam int RANK_DY [15] = '{0, 0, 0, -1, 1, -1, -1, 1, 1, 0, 0, -1, -1, 1, 1};

    typedef enum logic [1:0] {
        IDLE,
        PASS,
        DRAIN,
        FIT
    } state_t;

    state_t             state;
    logic               pass;
    logic [3:0]         drain_count;
    logic [1:0]         clear_count;
    logic               lane_enable;
    logic               lane_clear;
    logic               last_pass;
    logic               fit_start;
    logic               saved_load;

    logic [9:0]         prediction_x;
    logic [9:0]         prediction_y;
    logic [15:0]        grid_x;
    logic [15:0]        grid_y;
    logic [5:0]         centre_low_x;
    logic [5:0]         centre_low_y;
    logic [6:0]         centre_grid_x;
    logic [6:0]         centre_grid_y;
    logic               centre_negative_x;
    logic               centre_negative_y;
    logic signed [11:0] centre_coarse_x;
    logic signed [11:0] centre_coarse_y;
    logic signed [3:0]  centre_x;
    logic signed [3:0]  centre_y;
    logic signed [3:0]  window_lead;
    logic [1:0]         span_select;
    logic [5:0]         first_row;

    logic [5:0]         source_row;
    logic [3:0]         source_column;
    logic               active;
    logic [5:0]         row_index;
    logic signed [5:0]  word;
    logic [8:0]         base_minus;
    logic [8:0]         base_zero;
    logic [8:0]         base_plus;
    logic               valid_minus;
    logic               valid_zero;
    logic               valid_plus;

    logic               strobe;
    logic               last_strobe;
    logic               word_in_range;
    logic               flag_minus;
    logic               flag_zero;
    logic               flag_plus;
    logic               enter_first_row;

    logic [4:1]         stage_valid;
    logic [3:1][2:0]    stage_flags;
    logic [3:1]         stage_parity;
    logic [3:1][1:0]    stage_bank;

    logic               window_clk;
    logic [31:0]        source_word;
    logic [2:0][31:0]   window_input;
    logic [2:0][31:0]   newest;
    logic [2:0]         newest_flag;
    logic [2:0][63:0]   span;
    logic [2:0][7:0]    span_flags;
    logic [2:0][3:0]    upper_flags;

    logic [14:0][19:0]  sad_by_rank;

    // Register the row parameters of the overlap tile
    always_ff @(posedge clk) begin
        case (tile_row)
            2'd1: begin
                prediction_x <= row_prediction_x[1];
                prediction_y <= row_prediction_y[1];
                grid_x       <= row_centre_grid_x[1];
                grid_y       <= row_centre_grid_y[1];
            end
            2'd2: begin
                prediction_x <= row_prediction_x[2];
                prediction_y <= row_prediction_y[2];
                grid_x       <= row_centre_grid_x[2];
                grid_y       <= row_centre_grid_y[2];
            end
            default: begin
                prediction_x <= row_prediction_x[0];
                prediction_y <= row_prediction_y[0];
                grid_x       <= row_centre_grid_x[0];
                grid_y       <= row_centre_grid_y[0];
            end
        endcase
    end

    // Compute the search centre
    // The sum prediction + grid + 16 is formed in two parts, the lower nine
    // bits first, to keep the carry chains short. The lower sum reaches 1,038,
    // so its quotient needs six bits and carries up to two into the upper
    // part. Its value settles long before the first source row that meets
    // the reference.
    always_ff @(posedge clk) begin
        centre_low_x      <= 6'(({2'b0, prediction_x[8:0]} + {2'b0, grid_x[8:0]} + 11'd16) >> 5);
        centre_low_y      <= 6'(({2'b0, prediction_y[8:0]} + {2'b0, grid_y[8:0]} + 11'd16) >> 5);
        centre_grid_x     <= grid_x[15:9];
        centre_grid_y     <= grid_y[15:9];
        centre_negative_x <= prediction_x[9];
        centre_negative_y <= prediction_y[9];
        centre_coarse_x   <= {8'($signed(centre_grid_x)) - 8'(centre_negative_x) + 8'(centre_low_x[5:4]), centre_low_x[3:0]};
        centre_coarse_y   <= {8'($signed(centre_grid_y)) - 8'(centre_negative_y) + 8'(centre_low_y[5:4]), centre_low_y[3:0]};
        centre_x          <= centre_coarse_x < -12'sd5 ? -4'sd5 : centre_coarse_x > 12'sd5 ? 4'sd5 : 4'(centre_coarse_x);
        centre_y          <= centre_coarse_y < -12'sd5 ? -4'sd5 : centre_coarse_y > 12'sd5 ? 4'sd5 : 4'(centre_coarse_y);
    end

    // Place the reference window
    // The newest reference word of a row runs window_lead words ahead of the
    // source word, and the five x candidates start at byte span_select + 1
    // of the last three reference words.
    always_ff @(posedge clk) begin
        window_lead <= (4'sd1 - centre_x) >>> 2;
        span_select <= 2'(4'sd1 - centre_x);
        first_row   <= 6'(7 + centre_y);
    end

    // Sequence the passes
    assign last_pass   = !TWO_PASSES || pass;
    assign fit_start   = state == DRAIN && drain_count == 4'd0 && last_pass;
    assign saved_load  = state == DRAIN && drain_count == 4'd0 && !last_pass;
    assign lane_enable = state == PASS || state == DRAIN;
    assign lane_clear  = clear_count != 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            pass        <= 1'b0;
            drain_count <= 4'd0;
            clear_count <= 2'd0;
            busy        <= 1'b0;
            readback    <= 1'b0;
        end else begin
            if (clear_count != 2'd0) begin
                clear_count <= clear_count - 2'd1;
            end
            case (state)
                IDLE: begin
                    if (start) begin
                        state       <= PASS;
                        pass        <= 1'b0;
                        clear_count <= 2'd3;
                        busy        <= 1'b1;
                    end
                end
                PASS: begin
                    if (strobe && last_strobe) begin
                        state       <= DRAIN;
                        drain_count <= 4'd8;
                    end
                end
                DRAIN: begin
                    if (drain_count != 4'd0) begin
                        drain_count <= drain_count - 4'd1;
                    end else if (!last_pass) begin
                        state       <= PASS;
                        pass        <= 1'b1;
                        clear_count <= 2'd3;
                        readback    <= 1'b1;
                    end else begin
                        state    <= FIT;
                        busy     <= 1'b0;
                        readback <= 1'b0;
                    end
                end
                default: begin
                    if (done) begin
                        state <= IDLE;
                    end
                end
            endcase
            if (abort) begin
                state       <= IDLE;
                clear_count <= 2'd0;
                busy        <= 1'b0;
                readback    <= 1'b0;
            end
        end
    end

    // Schedule the source words
    // Pass 0 follows the filter output. Later passes read back the rows that
    // meet the central reference rows, one word a cycle.
    assign strobe        = state == PASS && (pass || word_strobe);
    assign last_strobe   = pass ? active && row_index == 6'd49 && source_column == 4'd15 : word_last;
    assign word_in_range = word >= 6'sd1 && word <= 6'sd12;
    assign flag_minus    = active && valid_minus && word_in_range;
    assign flag_zero     = active && valid_zero && word_in_range;
    assign flag_plus     = active && valid_plus && word_in_range;

    assign enter_first_row = saved_load
                          || (strobe && source_column == 4'd15 && !active && !pass && source_row + 6'd1 == first_row);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            source_row    <= 6'd0;
            source_column <= 4'd0;
            active        <= 1'b0;
            row_index     <= 6'd0;
            word          <= 6'sd0;
            base_minus    <= 9'd0;
            base_zero     <= 9'd0;
            base_plus     <= 9'd0;
            valid_minus   <= 1'b0;
            valid_zero    <= 1'b0;
            valid_plus    <= 1'b0;
        end else begin
            if (state == IDLE) begin
                source_row    <= 6'd0;
                source_column <= 4'd0;
                active        <= 1'b0;
            end

            // Step along the row
            if (strobe) begin
                source_column <= source_column + 4'd1;
                word          <= word + 6'sd1;
            end

            // Move to the next row
            if (strobe && source_column == 4'd15) begin
                source_row <= source_row + 6'd1;
                word       <= 6'(window_lead);
                if (active) begin
                    if (row_index == 6'd49) begin
                        active <= 1'b0;
                    end
                    row_index   <= row_index + 6'd1;
                    valid_minus <= row_index + 6'd1 <= 6'd47;
                    valid_zero  <= row_index + 6'd1 <= 6'd48;
                    valid_plus  <= row_index + 6'd1 >= 6'd2;
                    if (row_index[0]) begin
                        base_minus <= base_minus + 9'd14;
                        base_plus  <= base_plus + 9'd14;
                    end else begin
                        base_zero <= base_zero + 9'd14;
                    end
                end
            end

            // Start the first row that meets the central reference rows
            if (enter_first_row) begin
                active      <= 1'b1;
                row_index   <= 6'd0;
                base_minus  <= 9'd28;
                base_zero   <= 9'd14;
                base_plus   <= 9'd14;
                valid_minus <= 1'b1;
                valid_zero  <= 1'b0;
                valid_plus  <= 1'b0;
            end
            if (saved_load) begin
                source_row    <= first_row;
                source_column <= 4'd0;
                word          <= 6'(window_lead);
            end
        end
    end

    // Issue the reference and read-back reads
    // The three reference rows of a source word are consecutive, so two of
    // them share a bank. The upper row of that bank is read on port 1.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_port0_enable <= 2'd0;
            reference_port1_enable <= 2'd0;
            tile_read_enable       <= 4'd0;
        end else begin
            reference_port0_enable[0] <= strobe && (row_index[0] ? flag_zero : flag_plus);
            reference_port0_enable[1] <= strobe && (row_index[0] ? flag_plus : flag_zero);
            reference_port1_enable[0] <= strobe && !row_index[0] && flag_minus;
            reference_port1_enable[1] <= strobe && row_index[0] && flag_minus;
            for (int bank = 0; bank < 4; bank++) begin
                tile_read_enable[bank] <= strobe && pass
                                       && {source_row[1] ^ source_column[0], source_row[0]} == bank[1:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        reference_port0_address[0] <= (row_index[0] ? base_zero : base_plus) + 9'(word);
        reference_port0_address[1] <= (row_index[0] ? base_plus : base_zero) + 9'(word);
        reference_port1_address[0] <= base_minus + 9'(word);
        reference_port1_address[1] <= base_minus + 9'(word);
        tile_read_address          <= {tile_half, source_row[5:1], source_column[3:1]};
    end

    // Follow the reads to the data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid  <= '0;
            stage_flags  <= '0;
            stage_parity <= '0;
            stage_bank   <= '0;
        end else begin
            stage_valid  <= {stage_valid[3:1], strobe};
            stage_flags  <= {stage_flags[2:1], {flag_plus, flag_zero, flag_minus}};
            stage_parity <= {stage_parity[2:1], row_index[0]};
            stage_bank   <= {stage_bank[2:1], {source_row[1] ^ source_column[0], source_row[0]}};
            if (abort) begin
                stage_valid <= '0;
            end
        end
    end

    // Shift the reference words into the windows
    // Each row keeps the eight bytes that the x candidates use, already
    // aligned, plus the newest word, so the lanes see register outputs.
    assign window_input[0] = stage_parity[3] ? reference_port1_read_data[1] : reference_port1_read_data[0];
    assign window_input[1] = stage_parity[3] ? reference_port0_read_data[0] : reference_port0_read_data[1];
    assign window_input[2] = stage_parity[3] ? reference_port0_read_data[1] : reference_port0_read_data[0];

    always_comb begin
        for (int row = 0; row < 3; row++) begin
            for (int pixel = 0; pixel < 4; pixel++) begin
                upper_flags[row][pixel] = pixel + int'(span_select) + 1 < 4 ? newest_flag[row] : stage_flags[3][row];
            end
        end
    end

    msc_clock_gate window_gate (
        .clk_in      (clk),
        .enable      (stage_valid[3]),
        .test_enable (scan_mode),
        .clk_out     (window_clk)
    );

    always_ff @(posedge window_clk) begin
        source_word <= pass ? tile_read_data[stage_bank[3]] : word_data;
        for (int row = 0; row < 3; row++) begin
            span[row]   <= {32'({window_input[row], newest[row]} >> (8 * span_select + 8)), span[row][63:32]};
            newest[row] <= window_input[row];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            span_flags  <= '0;
            newest_flag <= '0;
        end else if ((start && state == IDLE) || saved_load) begin
            span_flags  <= '0;
            newest_flag <= '0;
        end else if (stage_valid[3]) begin
            for (int row = 0; row < 3; row++) begin
                span_flags[row]  <= {upper_flags[row], span_flags[row][7:4]};
                newest_flag[row] <= stage_flags[3][row];
            end
        end
    end

    // Score the candidates
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_slot
        localparam int FIRST_DX  = RANK_DX[lane];
        localparam int FIRST_ROW = RANK_DY[lane] + 1;

        logic [31:0] reference;
        logic [3:0]  mask;
        logic [19:0] lane_sad;

        if (lane + LANES < 15) begin : shared
            localparam int SECOND_DX  = RANK_DX[lane + LANES];
            localparam int SECOND_ROW = RANK_DY[lane + LANES] + 1;

            (* keep *) logic second;
            logic        saved_clk;
            logic [19:0] saved;

            // Copy the pass for each lane
            // The copies keep the fanout of the candidate select low. They
            // settle long before the first word of a pass reaches the lane.
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    second <= 1'b0;
                end else begin
                    second <= pass;
                end
            end

            assign reference = second ? span[SECOND_ROW][8 * (2 - SECOND_DX) +: 32] : span[FIRST_ROW][8 * (2 - FIRST_DX) +: 32];
            assign mask      = {4{stage_valid[4]}}
                             & (second ? span_flags[SECOND_ROW][(2 - SECOND_DX) +: 4] : span_flags[FIRST_ROW][(2 - FIRST_DX) +: 4]);

            // Keep the first-pass SAD while the lane scores its second candidate
            msc_clock_gate saved_gate (
                .clk_in      (clk),
                .enable      (saved_load),
                .test_enable (scan_mode),
                .clk_out     (saved_clk)
            );

            always_ff @(posedge saved_clk) begin
                saved <= lane_sad;
            end

            assign sad_by_rank[lane]         = saved;
            assign sad_by_rank[lane + LANES] = lane_sad;
        end else begin : single
            assign reference         = span[FIRST_ROW][8 * (2 - FIRST_DX) +: 32];
            assign mask              = {4{stage_valid[4]}} & span_flags[FIRST_ROW][(2 - FIRST_DX) +: 4];
            assign sad_by_rank[lane] = lane_sad;
        end

        msc_correlator_lane lane_unit (
            .clk       (clk),
            .scan_mode (scan_mode),
            .enable    (lane_enable),
            .clear     (lane_clear),
            .source    (source_word),
            .reference (reference),
            .mask      (mask),
            .sad       (lane_sad)
        );
    end

    // Find the best offset and fit it
    msc_correlator_fit fit (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (fit_start),
        .abort           (abort),
        .sad             (sad_by_rank),
        .centre_x        (centre_x),
        .centre_y        (centre_y),
        .prediction_x    (prediction_x),
        .prediction_y    (prediction_y),
        .grid_x          (grid_x),
        .grid_y          (grid_y),
        .flat_threshold  (flat_threshold),
        .curve_threshold (curve_threshold),
        .done            (done),
        .flat            (flat),
        .offset_x        (offset_x),
        .offset_y        (offset_y)
    );

endmodule
