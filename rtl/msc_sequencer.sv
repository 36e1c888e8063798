// Exposure and tile sequencer

module msc_sequencer (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            ctrl_enable,
    input  logic            enc_valid,
    output logic            enc_ready,
    output logic            encoder_transfer,

    output logic            exposure_active,
    output logic            exposure_finish,
    output logic            finish_aborted,
    input  logic            has_predecessor,
    input  logic [2:0][9:0] row_prediction_x,
    input  logic [2:0][9:0] row_prediction_y,
    output logic [2:0][9:0] row_offset_x,
    output logic [2:0][9:0] row_offset_y,
    output logic [1:0]      half_free,

    input  logic            fill_done,
    input  logic [3:0]      fill_done_tile,
    input  logic            fill_done_feather,
    input  logic            fill_done_offset_valid,
    input  logic [9:0]      fill_done_offset_x,
    input  logic [9:0]      fill_done_offset_y,
    input  logic            source_abort,

    output logic            warp_start_valid,
    input  logic            warp_start_ready,
    output logic [3:0]      warp_tile,
    output logic [9:0]      warp_offset_x,
    output logic [9:0]      warp_offset_y,
    output logic            warp_feather,
    input  logic            warp_half_released,
    input  logic            warp_released_half,
    input  logic            warp_tile_sent
);

    logic            aborting;
    logic [3:0]      filled_count;
    logic [3:0]      sent_count;
    logic [2:0]      row_done;
    logic [2:0][9:0] recorded_x;
    logic [2:0][9:0] recorded_y;

    logic            queued_valid;
    logic [3:0]      queued_tile;
    logic            queued_feather;
    logic [9:0]      queued_offset_x;
    logic [9:0]      queued_offset_y;

    // Accept the encoder transfer
    assign encoder_transfer = enc_valid & enc_ready;

    // Qualify the unit events
    logic fill;
    logic sent;
    logic abort_seen;

    assign fill = exposure_active & fill_done;
    assign sent = exposure_active & warp_tile_sent;
    assign abort_seen = aborting | source_abort;

    // End after tile 11, or once an aborted exposure has sent every filled tile
    logic [3:0] filled_next;
    logic [3:0] sent_next;

    assign filled_next = filled_count + {3'd0, fill};
    assign sent_next = sent_count + {3'd0, sent};
    assign exposure_finish = exposure_active
                           & ((sent & (sent_count == 4'd11)) | (abort_seen & (filled_next == sent_next)));
    assign finish_aborted = abort_seen;

    // Run the exposure
    // The exposure state is cleared at its end rather than at the next
    // start, which keeps the encoder handshake off all but a few loads.
    logic active_next;

    assign active_next = encoder_transfer | (exposure_active & ~exposure_finish);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exposure_active <= 1'b0;
            enc_ready       <= 1'b0;
            aborting        <= 1'b0;
            filled_count    <= '0;
            sent_count      <= '0;
        end else begin
            exposure_active <= active_next;
            enc_ready       <= ctrl_enable & ~active_next;

            if (exposure_finish) begin
                aborting     <= 1'b0;
                filled_count <= '0;
                sent_count   <= '0;
            end else begin
                aborting     <= exposure_active & abort_seen;
                filled_count <= filled_next;
                sent_count   <= sent_next;
            end
        end
    end

    // Pick each row offset
    // A row whose column-0 tile has not filled yet uses its prediction.
    logic [1:0] fill_row;
    logic       fill_column0;
    logic       fill_measured;
    logic [9:0] fill_offset_x;
    logic [9:0] fill_offset_y;

    always_comb begin
        for (int row = 0; row < 3; row++) begin
            row_offset_x[row] = row_done[row] ? recorded_x[row] : row_prediction_x[row];
            row_offset_y[row] = row_done[row] ? recorded_y[row] : row_prediction_y[row];
        end
    end

    assign fill_row = fill_done_tile[3:2];
    assign fill_column0 = fill_done_tile[1:0] == 2'd0;
    assign fill_measured = fill_done_offset_valid & has_predecessor;

    always_comb begin
        fill_offset_x = '0;
        fill_offset_y = '0;
        for (int row = 0; row < 3; row++) begin
            if (fill_row == 2'(row)) begin
                fill_offset_x = fill_column0 && fill_measured ? fill_done_offset_x : row_offset_x[row];
                fill_offset_y = fill_column0 && fill_measured ? fill_done_offset_y : row_offset_y[row];
            end
        end
    end

    // Record the offset of a row at its column-0 fill
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_done <= '0;
        end else if (exposure_finish) begin
            row_done <= '0;
        end else if (fill && fill_column0) begin
            row_done[fill_row] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        for (int row = 0; row < 3; row++) begin
            if (fill && fill_column0 && fill_row == 2'(row)) begin
                recorded_x[row] <= fill_offset_x;
                recorded_y[row] <= fill_offset_y;
            end
        end
    end

    // Queue filled tiles for the warp, head entry on the outputs
    logic pop;

    assign pop = warp_start_valid & warp_start_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            warp_start_valid <= 1'b0;
            queued_valid     <= 1'b0;
        end else if (exposure_finish) begin
            warp_start_valid <= 1'b0;
            queued_valid     <= 1'b0;
        end else if (pop) begin
            warp_start_valid <= queued_valid | fill;
            queued_valid     <= queued_valid & fill;
        end else if (fill) begin
            warp_start_valid <= 1'b1;
            queued_valid     <= warp_start_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (pop && queued_valid) begin
            warp_tile     <= queued_tile;
            warp_feather  <= queued_feather;
            warp_offset_x <= queued_offset_x;
            warp_offset_y <= queued_offset_y;
        end else if (fill && (pop || !warp_start_valid)) begin
            warp_tile     <= fill_done_tile;
            warp_feather  <= fill_done_feather;
            warp_offset_x <= fill_offset_x;
            warp_offset_y <= fill_offset_y;
        end

        if (fill && warp_start_valid && (queued_valid || !pop)) begin
            queued_tile     <= fill_done_tile;
            queued_feather  <= fill_done_feather;
            queued_offset_x <= fill_offset_x;
            queued_offset_y <= fill_offset_y;
        end
    end

    // Track the tile buffer halves
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_free <= 2'b11;
        end else if (exposure_finish) begin
            half_free <= 2'b11;
        end else begin
            for (int half = 0; half < 2; half++) begin
                half_free[half] <= (half_free[half] | (warp_half_released & (warp_released_half == half[0])))
                                 & ~(fill & (fill_done_tile[0] == half[0]));
            end
        end
    end

endmodule
