// Stream skid buffer

module msc_skid_buffer #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [WIDTH-1:0] in_data,
    input  logic             in_valid,
    output logic             in_ready,

    output logic [WIDTH-1:0] out_data,
    output logic             out_valid,
    input  logic             out_ready
);

    logic [WIDTH-1:0] spare_data;
    logic             spare_valid;
    logic             in_fire;
    logic             head_free;

    assign in_fire   = in_valid & in_ready;
    assign head_free = out_ready | ~out_valid;

    // Track the head and spare entries
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
            in_ready    <= 1'b0;
        end else begin
            if (head_free) begin
                out_valid   <= spare_valid | in_fire;
                spare_valid <= 1'b0;
                in_ready    <= 1'b1;
            end else if (in_fire) begin
                spare_valid <= 1'b1;
                in_ready    <= 1'b0;
            end else begin
                in_ready    <= ~spare_valid;
            end
        end
    end

    // Move the beats
    always_ff @(posedge clk) begin
        if (head_free) begin
            out_data <= spare_valid ? spare_data : in_data;
        end
        if (!head_free && in_fire) begin
            spare_data <= in_data;
        end
    end

endmodule
