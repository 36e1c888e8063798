// Reset synchronizer

module msc_reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic first_stage;
    logic last_stage;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            first_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
        end
    end

    if (STAGES == 1) begin : single
        assign last_stage = first_stage;
    end else begin : chain
        logic [STAGES-2:0] later_stage;

        always_ff @(posedge clk or negedge rst_n_in) begin
            if (!rst_n_in) begin
                later_stage <= '0;
            end else begin
                later_stage <= (STAGES-1)'({later_stage, first_stage});
            end
        end

        assign last_stage = later_stage[STAGES-2];
    end

    // Bypass the synchronizer in scan mode so that the reset port controls
    // every register directly during test.
    assign rst_n_out = scan_mode ? rst_n_in : last_stage;

endmodule
