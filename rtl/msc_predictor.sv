// Offset predictor

module msc_predictor (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_mode,

    input  logic             encoder_transfer,
    input  logic [47:0]      enc_pos,
    input  logic [15:0]      scale,
    input  logic [15:0]      step,
    input  logic             new_sequence,

    input  logic             exposure_finish,
    input  logic             finish_aborted,
    input  logic [2:0][9:0]  row_offset_x,
    input  logic [2:0][9:0]  row_offset_y,

    output logic             centre_enable,
    output logic [8:0]       centre_address,
    input  logic [31:0]      centre_read_data,

    output logic             has_predecessor,
    output logic             next_predecessor,
    output logic             parameters_valid,
    output logic [2:0][9:0]  row_prediction_x,
    output logic [2:0][9:0]  row_prediction_y,
    output logic [2:0][15:0] row_centre_grid_x,
    output logic [2:0][15:0] row_centre_grid_y,
    output logic [2:0][9:0]  stored_offset_x,
    output logic [2:0][9:0]  stored_offset_y
);

    typedef enum logic [2:0] {
        IDLE,
        DIFFERENCE,
        SATURATE,
        MULTIPLY,
        COMPRESS,
        CARRY,
        CLAMP,
        PREDICT
    } phase_type;

    // Every partial product carries a bias of 2^23 so that the carry-save
    // sum stays unsigned. After the shift by 16 the bias leaves -2^23 + 128,
    // and the added 1 turns ~STEP into -STEP.
    localparam logic [26:0] DELTA_CONSTANT = 27'h780_0081;

    phase_type   phase;
    logic [3:0]  count;
    logic        start;

    logic [47:0] position;
    logic [47:0] previous_position;
    logic        borrow;
    logic [26:0] partial_sum;
    logic [26:0] partial_carry;
    logic        carry;
    logic        round_bit;
    logic [9:0]  delta;

    logic        predecessor_ready;
    logic        sequence_restart;
    logic [1:0]  centre_count;
    logic [1:0]  centre_pending;

    // Start a cycle after the encoder transfer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start <= 1'b0;
        end else begin
            start <= encoder_transfer;
        end
    end

    // Sequence the arithmetic
    // An end, even one in the start cycle, returns the phase to IDLE, so
    // the phase is always IDLE at the next encoder transfer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            count <= '0;
        end else if (exposure_finish) begin
            phase <= IDLE;
        end else if (start) begin
            phase <= DIFFERENCE;
            count <= '0;
        end else begin
            count <= count + 4'd1;
            case (phase)
                DIFFERENCE: begin
                    if (count == 4'd5) begin
                        phase <= SATURATE;
                    end
                end
                SATURATE: begin
                    phase <= MULTIPLY;
                    count <= '0;
                end
                MULTIPLY: begin
                    if (count == 4'd15) begin
                        phase <= COMPRESS;
                    end
                end
                COMPRESS: begin
                    phase <= CARRY;
                    count <= '0;
                end
                CARRY: begin
                    if (count == 4'd2) begin
                        phase <= CLAMP;
                    end
                end
                CLAMP: begin
                    phase <= PREDICT;
                end
                PREDICT: begin
                    phase <= IDLE;
                end
                default: begin
                    count <= count;
                end
            endcase
        end
    end

    // Subtract the stored position a byte at a time
    logic [8:0] difference_byte;

    assign difference_byte = {1'b0, position[7:0]} - {1'b0, previous_position[7:0]} - {8'd0, borrow};

    always_ff @(posedge clk) begin
        if (start) begin
            borrow <= 1'b0;
        end else if (phase == DIFFERENCE) begin
            borrow <= difference_byte[8];
        end
    end

    // Clamp the difference to 24 bits
    logic [23:0] distance;
    logic        distance_fits;

    assign distance_fits = (&position[47:23]) | ~(|position[47:23]);
    assign distance = distance_fits ? position[23:0] : {position[47], {23{~position[47]}}};

    // Hold the position, then the difference, then the distance
    // The new position rotates into previous_position while the difference
    // is formed, so the stored position is replaced at every start.
    logic position_clk;
    logic previous_clk;

    msc_clock_gate position_gate (
        .clk_in      (clk),
        .enable      (encoder_transfer | (phase == DIFFERENCE) | (phase == SATURATE)),
        .test_enable (scan_mode),
        .clk_out     (position_clk)
    );

    msc_clock_gate previous_gate (
        .clk_in      (clk),
        .enable      (phase == DIFFERENCE),
        .test_enable (scan_mode),
        .clk_out     (previous_clk)
    );

    always_ff @(posedge position_clk) begin
        if (phase == IDLE) begin
            position <= enc_pos;
        end else if (phase == DIFFERENCE) begin
            position <= {difference_byte[7:0], position[47:8]};
        end else begin
            position[23:0] <= distance;
        end
    end

    always_ff @(posedge previous_clk) begin
        previous_position <= {position[7:0], previous_position[47:8]};
    end

    // Multiply the distance by SCALE in carry-save form
    // Inverting the sign bit of each partial product adds the bias.
    logic        scale_bit;
    logic [23:0] partial_product;
    logic [23:0] product_sum;
    logic [23:0] product_carry;

    assign scale_bit = scale[count];
    assign partial_product = {~(scale_bit & position[23]), {23{scale_bit}} & position[22:0]};
    assign product_sum = partial_sum[23:0] ^ partial_carry[23:0] ^ partial_product;
    assign product_carry = (partial_sum[23:0] & partial_carry[23:0])
                         | (partial_sum[23:0] & partial_product)
                         | (partial_carry[23:0] & partial_product);

    // Fold in -STEP and the constant
    logic [26:0] step_inverse;
    logic [26:0] first_sum;
    logic [26:0] first_carry;
    logic [26:0] second_sum;
    logic [26:0] second_carry;

    assign step_inverse = ~{{11{step[15]}}, step};
    assign first_sum = partial_sum ^ partial_carry ^ step_inverse;
    assign first_carry = {(partial_sum[25:0] & partial_carry[25:0])
                        | (partial_sum[25:0] & step_inverse[25:0])
                        | (partial_carry[25:0] & step_inverse[25:0]), 1'b0};
    assign second_sum = first_sum ^ first_carry ^ DELTA_CONSTANT;
    assign second_carry = {(first_sum[25:0] & first_carry[25:0])
                         | (first_sum[25:0] & DELTA_CONSTANT[25:0])
                         | (first_carry[25:0] & DELTA_CONSTANT[25:0]), 1'b0};

    // Resolve the carries nine bits at a time
    logic [9:0] carry_chunk;

    assign carry_chunk = {1'b0, partial_sum[8:0]} + {1'b0, partial_carry[8:0]} + {9'd0, carry};

    logic arithmetic_clk;

    msc_clock_gate arithmetic_gate (
        .clk_in      (clk),
        .enable      ((phase == SATURATE) | (phase == MULTIPLY) | (phase == COMPRESS) | (phase == CARRY)),
        .test_enable (scan_mode),
        .clk_out     (arithmetic_clk)
    );

    always_ff @(posedge arithmetic_clk) begin
        case (phase)
            SATURATE: begin
                partial_sum   <= '0;
                partial_carry <= '0;
            end
            MULTIPLY: begin
                partial_sum   <= {4'd0, product_sum[23:1]};
                partial_carry <= {3'd0, product_carry};
            end
            COMPRESS: begin
                partial_sum   <= second_sum;
                partial_carry <= second_carry;
            end
            default: begin
                partial_sum   <= {carry_chunk[8:0], partial_sum[26:9]};
                partial_carry <= {9'd0, partial_carry[26:9]};
            end
        endcase
    end

    // Keep bit 15 of the product for rounding
    always_ff @(posedge clk) begin
        if (phase == MULTIPLY) begin
            round_bit <= product_sum[0];
        end

        if (phase == COMPRESS) begin
            carry <= round_bit;
        end else if (phase == CARRY) begin
            carry <= carry_chunk[9];
        end
    end

    // Clamp delta to ten bits
    // Any delta outside -512 to 511 saturates every row prediction anyway.
    logic delta_fits;

    assign delta_fits = (&partial_sum[26:9]) | ~(|partial_sum[26:9]);

    always_ff @(posedge clk) begin
        if (phase == CLAMP) begin
            delta <= delta_fits ? partial_sum[9:0] : {partial_sum[26], {9{~partial_sum[26]}}};
        end
    end

    // Add delta to each stored row offset
    logic [2:0][9:0] prediction_x;

    always_comb begin
        for (int row = 0; row < 3; row++) begin
            logic [10:0] total;
            total = {stored_offset_x[row][9], stored_offset_x[row]} + {delta[9], delta};
            if (total[10:8] == 3'b000 || total[10:8] == 3'b111) begin
                prediction_x[row] = total[9:0];
            end else begin
                prediction_x[row] = {total[10], total[10], {8{~total[10]}}};
            end
        end
    end

    // Load the predictions, zero outside the exposure
    logic prediction_clk;

    msc_clock_gate prediction_gate (
        .clk_in      (clk),
        .enable      (exposure_finish | (phase == PREDICT)),
        .test_enable (scan_mode),
        .clk_out     (prediction_clk)
    );

    always_ff @(posedge prediction_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_prediction_x <= '0;
            row_prediction_y <= '0;
        end else if (phase == PREDICT && has_predecessor) begin
            row_prediction_x <= prediction_x;
            row_prediction_y <= stored_offset_y;
        end else begin
            row_prediction_x <= '0;
            row_prediction_y <= '0;
        end
    end

    // Track the predecessor
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            predecessor_ready <= 1'b0;
            sequence_restart  <= 1'b0;
            has_predecessor   <= 1'b0;
        end else begin
            sequence_restart <= new_sequence | (sequence_restart & ~encoder_transfer);

            if (encoder_transfer) begin
                has_predecessor <= predecessor_ready & ~sequence_restart;
            end

            if (exposure_finish) begin
                predecessor_ready <= ~finish_aborted;
            end
        end
    end

    // Tell whether an exposure started now would have a predecessor
    assign next_predecessor = predecessor_ready & ~sequence_restart;

    // Flag the parameters
    // The centre node reads end long before the arithmetic, so the last
    // arithmetic step alone sets the flag.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parameters_valid <= 1'b0;
        end else if (exposure_finish) begin
            parameters_valid <= 1'b0;
        end else if (phase == PREDICT) begin
            parameters_valid <= 1'b1;
        end
    end

    // Store the row offsets used at the end
    logic stored_clk;

    msc_clock_gate stored_gate (
        .clk_in      (clk),
        .enable      (exposure_finish),
        .test_enable (scan_mode),
        .clk_out     (stored_clk)
    );

    always_ff @(posedge stored_clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_offset_x <= '0;
            stored_offset_y <= '0;
        end else begin
            stored_offset_x <= row_offset_x;
            stored_offset_y <= row_offset_y;
        end
    end

    // Read the centre nodes (4, 4), (4, 12) and (4, 20) from grid bank 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            centre_count   <= '0;
            centre_pending <= '0;
        end else begin
            if (start) begin
                centre_count <= 2'd3;
            end else if (centre_enable) begin
                centre_count <= centre_count - 2'd1;
            end

            centre_pending <= {centre_pending[0], centre_enable};
        end
    end

    assign centre_enable = centre_count != 2'd0;

    always_comb begin
        case (centre_count)
            2'd3:    centre_address = 9'd70;
            2'd2:    centre_address = 9'd202;
            default: centre_address = 9'd334;
        endcase
    end

    // Shift the node words in, row 0 first
    logic centre_clk;

    msc_clock_gate centre_gate (
        .clk_in      (clk),
        .enable      (centre_pending[1]),
        .test_enable (scan_mode),
        .clk_out     (centre_clk)
    );

    always_ff @(posedge centre_clk) begin
        row_centre_grid_x <= {centre_read_data[15:0], row_centre_grid_x[2:1]};
        row_centre_grid_y <= {centre_read_data[31:16], row_centre_grid_y[2:1]};
    end

endmodule
