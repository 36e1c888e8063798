// Correlator best offset and fit

module msc_correlator_fit (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              start,
    input  logic              abort,
    input  logic [14:0][19:0] sad,

    input  logic signed [3:0] centre_x,
    input  logic signed [3:0] centre_y,
    input  logic [9:0]        prediction_x,
    input  logic [9:0]        prediction_y,
    input  logic [15:0]       grid_x,
    input  logic [15:0]       grid_y,
    input  logic [19:0]       flat_threshold,
    input  logic [19:0]       curve_threshold,

    output logic              done,
    output logic              flat,
    output logic [9:0]        offset_x,
    output logic [9:0]        offset_y
);

    typedef enum logic [4:0] {
        IDLE,
        SCAN,
        SPREAD,
        FLAT_TEST,
        FETCH_MINUS,
        FETCH_PLUS,
        NUMERATOR,
        LOWER,
        DENOMINATOR,
        MAGNITUDE,
        CHECK,
        DIVIDE,
        SELECT,
        ROUND,
        TERM,
        OFFSET,
        LIMIT
    } state_t;

    state_t             state;
    logic [3:0]         index;
    logic               axis;
    logic [1:0]         phase;

    logic [19:0]        value;
    logic [3:0]         value_rank;
    logic               value_valid;
    logic [19:0]        minimum;
    logic [19:0]        maximum;
    logic [3:0]         best;
    logic [19:0]        minus;

    logic [23:0]        operand_a;
    logic [23:0]        operand_b;
    logic               carry_in;
    logic [6:0]         slice_sum;
    logic               slice_carry;
    logic [23:0]        result;
    logic [23:0]        denominator;
    logic [23:0]        remainder;
    logic               negative;
    logic               skip;
    logic [5:0]         quotient;
    logic signed [5:0]  fraction;

    logic               arithmetic;
    logic signed [2:0]  best_x;
    logic signed [1:0]  best_y;
    logic [3:0]         rank_minus;
    logic [3:0]         rank_plus;
    logic               axis_edge;
    logic               shallow;
    logic [3:0]         select;
    logic [4:0]         rounded;
    logic signed [4:0]  whole;
    logic [9:0]         limited;

    // Look up the rank of a candidate offset
    function automatic logic [3:0] rank_of(input logic signed [3:0] dx, input logic signed [2:0] dy);
        logic [3:0] rank;
        case ({dx, dy})
            {4'sd0,  3'sd0}:  rank = 4'd0;
            {-4'sd1, 3'sd0}:  rank = 4'd1;
            {4'sd1,  3'sd0}:  rank = 4'd2;
            {4'sd0,  -3'sd1}: rank = 4'd3;
            {4'sd0,  3'sd1}:  rank = 4'd4;
            {-4'sd1, -3'sd1}: rank = 4'd5;
            {4'sd1,  -3'sd1}: rank = 4'd6;
            {-4'sd1, 3'sd1}:  rank = 4'd7;
            {4'sd1,  3'sd1}:  rank = 4'd8;
            {-4'sd2, 3'sd0}:  rank = 4'd9;
            {4'sd2,  3'sd0}:  rank = 4'd10;
            {-4'sd2, -3'sd1}: rank = 4'd11;
            {4'sd2,  -3'sd1}: rank = 4'd12;
            {-4'sd2, 3'sd1}:  rank = 4'd13;
            default:          rank = 4'd14;
        endcase
        return rank;
    endfunction

    // Compare 20-bit values in groups of five bits
    function automatic logic less_than(input logic [19:0] a, input logic [19:0] b);
        logic less;
        less = 1'b0;
        for (int group = 0; group < 4; group++) begin
            less = a[5*group +: 5] < b[5*group +: 5] || (a[5*group +: 5] == b[5*group +: 5] && less);
        end
        return less;
    endfunction

    // Decode the best rank into its offset
    always_comb begin
        case (best)
            4'd0:    {best_x, best_y} = {3'sd0,  2'sd0};
            4'd1:    {best_x, best_y} = {-3'sd1, 2'sd0};
            4'd2:    {best_x, best_y} = {3'sd1,  2'sd0};
            4'd3:    {best_x, best_y} = {3'sd0,  -2'sd1};
            4'd4:    {best_x, best_y} = {3'sd0,  2'sd1};
            4'd5:    {best_x, best_y} = {-3'sd1, -2'sd1};
            4'd6:    {best_x, best_y} = {3'sd1,  -2'sd1};
            4'd7:    {best_x, best_y} = {-3'sd1, 2'sd1};
            4'd8:    {best_x, best_y} = {3'sd1,  2'sd1};
            4'd9:    {best_x, best_y} = {-3'sd2, 2'sd0};
            4'd10:   {best_x, best_y} = {3'sd2,  2'sd0};
            4'd11:   {best_x, best_y} = {-3'sd2, -2'sd1};
            4'd12:   {best_x, best_y} = {3'sd2,  -2'sd1};
            4'd13:   {best_x, best_y} = {-3'sd2, 2'sd1};
            default: {best_x, best_y} = {3'sd2,  2'sd1};
        endcase
    end

    // Select the neighbours of the best offset on the current axis
    always_comb begin
        if (axis) begin
            rank_minus = rank_of(4'(best_x), -3'sd1);
            rank_plus  = rank_of(4'(best_x), 3'sd1);
            axis_edge  = best_y != 2'sd0;
        end else begin
            rank_minus = rank_of(4'(best_x) - 4'sd1, 3'(best_y));
            rank_plus  = rank_of(4'(best_x) + 4'sd1, 3'(best_y));
            axis_edge  = best_x == -3'sd2 || best_x == 3'sd2;
        end
    end

    always_comb begin
        case (state)
            FETCH_MINUS: select = rank_minus;
            FETCH_PLUS:  select = rank_plus;
            default:     select = index;
        endcase
    end

    // Choose the adder operands of each step
    always_comb begin
        operand_a = remainder;
        operand_b = ~denominator;
        carry_in  = 1'b1;
        case (state)
            SPREAD: begin
                operand_a = 24'(maximum);
                operand_b = ~24'(minimum);
            end
            NUMERATOR: begin
                operand_a = 24'(minus);
                operand_b = ~24'(value);
            end
            LOWER: begin
                operand_a = 24'(minus);
                operand_b = ~24'({minimum, 1'b0});
            end
            DENOMINATOR: begin
                operand_a = result;
                operand_b = 24'(value);
                carry_in  = 1'b0;
            end
            MAGNITUDE: begin
                operand_a = 24'd0;
                operand_b = negative ? ~remainder : remainder;
                carry_in  = negative;
            end
            OFFSET: begin
                operand_b = ~24'($signed(axis ? grid_y : grid_x));
            end
            default: begin
            end
        endcase
    end

    // Add six bits per cycle
    // Every sum of the fit takes four cycles, to keep the carry chains short.
    // An operand may be the result itself, because each slice is read before
    // it is replaced.
    assign arithmetic = state == SPREAD || state == NUMERATOR || state == LOWER || state == DENOMINATOR
                     || state == MAGNITUDE || state == DIVIDE || state == OFFSET;
    assign slice_sum  = {1'b0, operand_a[6*phase +: 6]} + {1'b0, operand_b[6*phase +: 6]}
                      + 7'(phase == 2'd0 ? carry_in : slice_carry);

    // Write the slice of this phase
    // Keep the base of the written slice constant. Yosys writes a store to
    // result[6*phase +: 6] back out as a part-select with a negative base,
    // which Verilator misreads, so only the lowest slice would be updated.
    always_ff @(posedge clk) begin
        if (arithmetic) begin
            for (int slice = 0; slice < 4; slice++) begin
                if (phase == 2'(slice)) begin
                    result[6*slice +: 6] <= slice_sum[5:0];
                end
            end
            slice_carry <= slice_sum[6];
        end
    end

    // Skip the division at the edge of the range or on a shallow curve
    assign shallow = axis_edge || (denominator[23:20] == 4'd0 && !less_than(curve_threshold, denominator[19:0]));

    assign rounded = 5'((quotient + 6'd1) >> 1);
    assign whole   = axis ? 5'(centre_y) + 5'(best_y) : 5'(centre_x) + 5'(best_x);
    assign limited = $signed(result) < -24'sd256 ? 10'h300 : $signed(result) > 24'sd255 ? 10'h0ff : result[9:0];

    // Sequence the scan, the flat test and the two axis fits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            index       <= 4'd0;
            axis        <= 1'b0;
            phase       <= 2'd0;
            value_valid <= 1'b0;
            done        <= 1'b0;
            flat        <= 1'b0;
        end else begin
            done        <= 1'b0;
            value_valid <= 1'b0;
            phase       <= arithmetic ? phase + 2'd1 : 2'd0;
            case (state)
                IDLE: begin
                    index <= 4'd0;
                    axis  <= 1'b0;
                    if (start) begin
                        state <= SCAN;
                    end
                end
                SCAN: begin
                    if (index == 4'd15) begin
                        state <= SPREAD;
                    end else begin
                        value_valid <= 1'b1;
                        index       <= index + 4'd1;
                    end
                end
                FLAT_TEST: begin
                    flat <= !less_than(flat_threshold, result[19:0]);
                    if (!less_than(flat_threshold, result[19:0])) begin
                        done  <= 1'b1;
                        state <= IDLE;
                    end else begin
                        state <= FETCH_MINUS;
                    end
                end
                FETCH_MINUS: begin
                    state <= FETCH_PLUS;
                end
                FETCH_PLUS: begin
                    state <= NUMERATOR;
                end
                CHECK: begin
                    index <= 4'd0;
                    state <= shallow ? ROUND : DIVIDE;
                end
                SELECT: begin
                    index <= index + 4'd1;
                    state <= index == 4'd5 ? ROUND : DIVIDE;
                end
                ROUND: begin
                    state <= TERM;
                end
                TERM: begin
                    state <= OFFSET;
                end
                LIMIT: begin
                    axis <= 1'b1;
                    if (axis) begin
                        done  <= 1'b1;
                        state <= IDLE;
                    end else begin
                        state <= FETCH_MINUS;
                    end
                end
                default: begin
                    if (phase == 2'd3) begin
                        case (state)
                            SPREAD:      state <= FLAT_TEST;
                            NUMERATOR:   state <= LOWER;
                            LOWER:       state <= DENOMINATOR;
                            DENOMINATOR: state <= MAGNITUDE;
                            MAGNITUDE:   state <= CHECK;
                            DIVIDE:      state <= SELECT;
                            OFFSET:      state <= LIMIT;
                            default:     state <= IDLE;
                        endcase
                    end
                end
            endcase
            if (abort) begin
                state <= IDLE;
                phase <= 2'd0;
                done  <= 1'b0;
            end
        end
    end

    // Keep the values of each step
    // The remainder holds Sm - Sp until its magnitude is taken, then the
    // division remainder, then the unclamped offset term.
    always_ff @(posedge clk) begin
        case (state)
            SCAN: begin
                if (index != 4'd15) begin
                    value      <= sad[select];
                    value_rank <= index;
                end
            end
            FLAT_TEST: begin
                offset_x <= prediction_x;
                offset_y <= prediction_y;
            end
            FETCH_MINUS: begin
                value <= sad[select];
            end
            FETCH_PLUS: begin
                minus <= value;
                value <= sad[select];
            end
            LOWER: begin
                if (phase == 2'd0) begin
                    remainder <= result;
                    negative  <= result[23];
                end
            end
            MAGNITUDE: begin
                if (phase == 2'd0) begin
                    denominator <= result;
                end
            end
            CHECK: begin
                remainder <= result;
                skip      <= shallow;
                quotient  <= 6'd0;
            end
            SELECT: begin
                remainder <= (result[23] ? remainder : result) << 1;
                quotient  <= {quotient[4:0], !result[23]};
            end
            ROUND: begin
                fraction <= skip ? 6'sd0 : negative ? -$signed({1'b0, rounded}) : $signed({1'b0, rounded});
            end
            TERM: begin
                remainder <= 24'($signed(11'($signed({whole, 5'd0})) + 11'(fraction)));
            end
            LIMIT: begin
                if (axis) begin
                    offset_y <= limited;
                end else begin
                    offset_x <= limited;
                end
            end
            default: begin
            end
        endcase
    end

    // Track the smallest and largest SAD
    // Candidates arrive in rank order and only a strictly smaller SAD
    // replaces the best one, so ties resolve towards the centre.
    always_ff @(posedge clk) begin
        if (value_valid) begin
            if (value_rank == 4'd0 || less_than(value, minimum)) begin
                minimum <= value;
                best    <= value_rank;
            end
            if (value_rank == 4'd0 || less_than(maximum, value)) begin
                maximum <= value;
            end
        end
    end

endmodule
