// Bridge, clk side

module msc_bridge_core (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_mode,

    input  logic             request,
    input  logic             request_register,
    input  logic [9:0]       request_word,
    input  logic             request_write,
    output logic             acknowledge,
    output logic             response_error,
    output logic [31:0]      response_read_data,
    output logic             core_ready,

    output logic             register_write,
    input  logic [31:0]      register_read_data,

    input  logic             exposure_active,
    input  logic             centre_enable,
    input  logic [8:0]       centre_address,
    output logic [1:0]       grid_port0_enable,
    output logic [1:0]       grid_port0_write,
    output logic [1:0][8:0]  grid_port0_address,
    input  logic [1:0][31:0] grid_port0_read_data
);

    typedef enum logic [2:0] {
        IDLE,
        ISSUE,
        READ_WAIT,
        READ_CAPTURE,
        ACKNOWLEDGE
    } state_type;

    state_type state;

    // Synchronize the request
    // The synchronizer has no reset, so that right after rst_n it already
    // shows whether a request from before the reset is still raised.
    logic request_seen;

    msc_sync request_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (request),
        .sync_out (request_seen)
    );

    // Arm once the request is seen low
    // A request raised before rst_n is never served after it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ready <= 1'b0;
        end else if (!request_seen) begin
            core_ready <= 1'b1;
        end
    end

    // Accept a request
    logic accept;
    logic grid_bank;

    assign accept = (state == IDLE) & core_ready & request_seen;
    assign grid_bank = request_word[9];

    // Check the grid port
    // The centre node reads take bank 0 first, and a grid write goes ahead
    // only in a cycle with no exposure active.
    logic refused;
    logic blocked;
    logic perform;

    assign refused = request_write & exposure_active;
    assign blocked = centre_enable & ~grid_bank;
    assign perform = (state == ISSUE) & ~refused & ~blocked;

    // Drive grid port 0
    assign grid_port0_enable[0] = centre_enable | (perform & ~grid_bank);
    assign grid_port0_enable[1] = perform & grid_bank;
    assign grid_port0_write[0] = perform & ~grid_bank & request_write;
    assign grid_port0_write[1] = perform & grid_bank & request_write;
    assign grid_port0_address[0] = centre_enable ? centre_address : request_word[8:0];
    assign grid_port0_address[1] = request_word[8:0];

    // Write a register
    assign register_write = accept & request_register & request_write;

    // Serve the request
    // A request dropped by hresetn is still performed, and its acknowledge
    // then falls at once. An access ends at most 8 cycles after the
    // request drops, so with the minimum hresetn of 96 ns it is over well
    // before the hclk side can raise a new request.
    logic finish;
    logic finish_error;

    always_comb begin
        finish = 1'b0;
        finish_error = 1'b0;
        case (state)
            IDLE: begin
                finish = accept & request_register;
            end
            ISSUE: begin
                finish = refused | (request_write & ~blocked);
                finish_error = refused;
            end
            READ_CAPTURE: begin
                finish = 1'b1;
            end
            default: begin
                finish = 1'b0;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (accept) begin
                        state <= ISSUE;
                    end
                end
                ISSUE: begin
                    if (!finish && perform) begin
                        state <= READ_WAIT;
                    end
                end
                READ_WAIT: begin
                    state <= READ_CAPTURE;
                end
                ACKNOWLEDGE: begin
                    if (!request_seen) begin
                        state       <= IDLE;
                        acknowledge <= 1'b0;
                    end
                end
                default: begin
                    state <= state;
                end
            endcase

            if (finish) begin
                state       <= ACKNOWLEDGE;
                acknowledge <= 1'b1;
            end
        end
    end

    // Hold the response through rst_n
    // The hclk side can still see the acknowledge for two hclk cycles after
    // rst_n clears it, and must then read the response that went with it.
    always_ff @(posedge clk) begin
        if (finish) begin
            response_error <= finish_error;
        end
    end

    // Capture the read data
    logic read_clk;

    msc_clock_gate read_gate (
        .clk_in      (clk),
        .enable      ((state == READ_CAPTURE) | (accept & request_register & ~request_write)),
        .test_enable (scan_mode),
        .clk_out     (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (state == READ_CAPTURE) begin
            response_read_data <= grid_port0_read_data[grid_bank];
        end else begin
            response_read_data <= register_read_data;
        end
    end

endmodule
