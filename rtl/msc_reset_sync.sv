// Reset synchronizer

module msc_reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic [STAGES-1:0] stage;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage <= '0;
        end else begin
            stage <= STAGES'({stage, 1'b1});
        end
    end

    // Bypass the synchronizer in scan mode so that the reset port controls
    // every register directly during test.
    assign rst_n_out = scan_mode ? rst_n_in : stage[STAGES-1];

endmodule
