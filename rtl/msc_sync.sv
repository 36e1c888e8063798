// Two-stage synchronizer

module msc_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] async_in,
    output logic [WIDTH-1:0] sync_out
);

    logic [WIDTH-1:0] first_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= '0;
            sync_out    <= '0;
        end else begin
            first_stage <= async_in;
            sync_out    <= first_stage;
        end
    end

endmodule
