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

    typedef enum logic [3:0] {
        IDLE,
        SCAN,
        SPREAD,
        FLAT_TEST,
        FETCH_MINUS,
        FETCH_PLUS,
        TERMS,
        PREPARE,
        DIVIDE,
        ROUND,
        OFFSET
    } state_t;

    state_t             state;
    logic [3:0]         index;
    logic               axis;

    logic [19:0]        value;
    logic [3:0]         value_rank;
    logic               value_valid;
    logic [19:0]        minimum;
    logic [19:0]        maximum;
    logic [3:0]         best;

    logic signed [21:0] denominator;
    logic signed [22:0] remainder;
    logic [5:0]         quotient;
    logic               negative;
    logic               skip;
    logic signed [5:0]  fraction;

    logic signed [2:0]  best_x;
    logic signed [1:0]  best_y;
    logic [3:0]         rank_minus;
    logic [3:0]         rank_plus;
    logic               axis_edge;
    logic [3:0]         select;
    logic signed [23:0] difference;
    logic [4:0]         rounded;
    logic signed [4:0]  whole;
    logic signed [16:0] shifted;
    logic [9:0]         limited;

    // Rank of a candidate offset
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

    assign difference = 24'(remainder) - 24'(denominator);
    assign rounded    = 5'((quotient + 6'd1) >> 1);
    assign whole      = axis ? 5'(centre_y) + 5'(best_y) : 5'(centre_x) + 5'(best_x);
    assign shifted    = 17'($signed({whole, 5'd0})) + 17'(fraction) - 17'($signed(axis ? grid_y : grid_x));
    assign limited    = shifted < -17'sd256 ? 10'h300 : shifted > 17'sd255 ? 10'h0ff : shifted[9:0];

    // Sequence the scan, the flat test and the two axis fits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            index       <= 4'd0;
            axis        <= 1'b0;
            value_valid <= 1'b0;
            done        <= 1'b0;
            flat        <= 1'b0;
        end else begin
            done        <= 1'b0;
            value_valid <= 1'b0;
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
                SPREAD: begin
                    state <= FLAT_TEST;
                end
                FLAT_TEST: begin
                    flat <= value <= flat_threshold;
                    if (value <= flat_threshold) begin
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
                    state <= TERMS;
                end
                TERMS: begin
                    state <= PREPARE;
                end
                PREPARE: begin
                    index <= 4'd0;
                    state <= DIVIDE;
                end
                DIVIDE: begin
                    index <= index + 4'd1;
                    if (index == 4'd5) begin
                        state <= ROUND;
                    end
                end
                ROUND: begin
                    state <= OFFSET;
                end
                OFFSET: begin
                    axis <= 1'b1;
                    if (axis) begin
                        done  <= 1'b1;
                        state <= IDLE;
                    end else begin
                        state <= FETCH_MINUS;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
            if (abort) begin
                state <= IDLE;
                done  <= 1'b0;
            end
        end
    end

    // Compute the values of each step
    // The remainder register holds Sm - Sp until the division starts, and
    // the denominator collects Sm - 2 * S0 + Sp over two cycles. The
    // remainder stays below twice the denominator, which needs 23 bits.
    always_ff @(posedge clk) begin
        case (state)
            SCAN: begin
                if (index != 4'd15) begin
                    value      <= sad[select];
                    value_rank <= index;
                end
            end
            SPREAD: begin
                value <= maximum - minimum;
            end
            FLAT_TEST: begin
                offset_x <= prediction_x;
                offset_y <= prediction_y;
            end
            FETCH_MINUS: begin
                value <= sad[select];
            end
            FETCH_PLUS: begin
                value       <= sad[select];
                denominator <= 22'(value) - 22'({minimum, 1'b0});
                remainder   <= 23'(value);
            end
            TERMS: begin
                denominator <= denominator + 22'(value);
                remainder   <= remainder - 23'(value);
            end
            PREPARE: begin
                negative  <= remainder < 0;
                remainder <= remainder < 0 ? -remainder : remainder;
                skip      <= axis_edge || denominator <= 22'(curve_threshold);
                quotient  <= 6'd0;
            end
            DIVIDE: begin
                remainder <= (difference < 0 ? remainder : 23'(difference)) <<< 1;
                quotient  <= {quotient[4:0], difference >= 0};
            end
            ROUND: begin
                fraction <= skip ? 6'sd0 : negative ? -$signed({1'b0, rounded}) : $signed({1'b0, rounded});
            end
            OFFSET: begin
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
            if (value_rank == 4'd0 || value < minimum) begin
                minimum <= value;
                best    <= value_rank;
            end
            if (value_rank == 4'd0 || value > maximum) begin
                maximum <= value;
            end
        end
    end

endmodule
