// Stream skid buffer

module msc_skid_buffer #(
    parameter int WIDTH = 32,
    parameter int FLAGS = 2
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [WIDTH-1:0] in_data,
    input  logic             in_valid,
    output logic             in_ready,

    output logic [WIDTH-1:0] out_data,
    output logic             out_valid,
    input  logic             out_ready,

    output logic [1:0][FLAGS-1:0] queue_flags,
    output logic [1:0]            queue_valid,
    output logic [FLAGS-1:0]      capture_flags,
    output logic                  capture_present
);

    logic [WIDTH-1:0] capture_data;
    logic             capture_valid;
    logic             capture_ready;
    logic [2:0][WIDTH-1:0] entry;
    logic [1:0]       read_pointer;
    logic [1:0]       write_pointer;
    logic [1:0]       count;
    logic [1:0]       count_next;
    logic             push;
    logic             pop;

    // Capture the stream ports
    // The beat is registered before anything depends on it, so a beat that
    // is sent while tready is high reaches the entries one cycle later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_ready <= 1'b0;
        end else begin
            capture_valid <= in_valid;
            capture_ready <= in_ready;
        end
    end

    always_ff @(posedge clk) begin
        capture_data <= in_data;
    end

    assign push       = capture_valid & capture_ready;
    assign pop        = out_valid & out_ready;
    assign count_next = count + 2'(push) - 2'(pop);
    assign out_valid  = count != 2'd0;
    assign out_data   = entry[read_pointer];

    // Show the low bits of the entries behind the head
    assign queue_flags[0] = entry[read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1][FLAGS-1:0];
    assign queue_flags[1] = entry[read_pointer == 2'd0 ? 2'd2 : read_pointer - 2'd1][FLAGS-1:0];
    assign queue_valid[0] = count >= 2'd2;
    assign queue_valid[1] = count == 2'd3;

    // Show the beat offered in the cycle before, taken or not
    assign capture_flags   = capture_data[FLAGS-1:0];
    assign capture_present = capture_valid;

    // Keep three entries and lower tready early enough to hold every beat
    // that can still arrive
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer  <= 2'd0;
            write_pointer <= 2'd0;
            count         <= 2'd0;
            in_ready      <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
            end
            count    <= count_next;
            in_ready <= 3'(count_next) + 3'(in_ready) <= 3'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= capture_data;
        end
    end

endmodule
