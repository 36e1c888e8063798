// Deblur filter

module msc_deblur (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [8:0]  deblur_c0,
    input  logic [8:0]  deblur_c1,
    input  logic [8:0]  deblur_c2,

    input  logic        beat_valid,
    input  logic [31:0] beat_data,
    input  logic [5:0]  beat_row,
    input  logic [3:0]  beat_column,
    input  logic        beat_half,
    input  logic        beat_last,

    output logic        word_strobe,
    output logic        word_last,
    output logic [31:0] word_data,
    output logic        last_written,

    output logic [3:0]  write_enable,
    output logic [8:0]  write_address
);

    localparam int          PARTIALS = 14;
    localparam logic [19:0] BIAS     = 20'(32 - 1024 * (85 + 341 + 341));

    logic [31:0]        current;
    logic [15:0]        previous_high;
    logic [5:0]         current_row;
    logic               current_half;
    logic               row_end_pending;
    logic               row_end_last;

    logic               trigger;
    logic               trigger_last;
    logic [7:0]         window [8];
    logic [5:0]         trigger_row;
    logic [3:0]         trigger_column;
    logic               trigger_half;

    logic [3:0][2:0][8:0] tap_sum;
    logic               added_valid;
    logic               added_last;
    logic [1:0]         added_bank;
    logic [8:0]         added_address;

    logic [2:0][8:0]    coefficient;
    logic [2:0][10:0]   triple;
    logic [10:0]        multiple [3][4];
    logic [19:0]        partial [4][15];
    logic [19:0]        reduced [4][2];
    logic [3:0][19:0]   tree_sum;
    logic [3:0][19:0]   tree_carry;
    logic               tree_valid;
    logic               tree_last;
    logic [1:0]         tree_bank;
    logic [8:0]         tree_address;

    logic [10:0]        lower [4];
    logic [3:0][3:0]    low_bits;
    logic [3:0]         low_carry;
    logic [3:0][9:0]    high_sum;
    logic [3:0][9:0]    high_carry;
    logic               split_valid;
    logic               split_last;
    logic [1:0]         split_bank;
    logic [8:0]         split_address;

    logic signed [13:0] scaled [4];
    logic [31:0]        filtered;

    // Trigger the next word
    // Word w of a row is ready once beat w + 1 arrives. The last word of a
    // row is issued in the cycle after its beat, which is free because beat 0
    // of a row never completes a word.
    assign trigger      = (beat_valid && beat_column != 4'd0) || row_end_pending;
    assign trigger_last = row_end_pending && row_end_last;

    always_comb begin
        window[0] = previous_high[7:0];
        window[1] = previous_high[15:8];
        window[2] = current[7:0];
        window[3] = current[15:8];
        window[4] = current[23:16];
        window[5] = current[31:24];
        if (row_end_pending) begin
            window[6]     = current[31:24];
            window[7]     = current[31:24];
            trigger_row    = current_row;
            trigger_column = 4'd15;
            trigger_half   = current_half;
        end else begin
            window[6]     = beat_data[7:0];
            window[7]     = beat_data[15:8];
            trigger_row    = beat_row;
            trigger_column = beat_column - 4'd1;
            trigger_half   = beat_half;
        end
    end

    // Slide the beat window
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_end_pending <= 1'b0;
            row_end_last    <= 1'b0;
        end else begin
            row_end_pending <= beat_valid && beat_column == 4'd15;
            row_end_last    <= beat_last;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            current      <= beat_data;
            current_row  <= beat_row;
            current_half <= beat_half;
            if (beat_column == 4'd0) begin
                previous_high <= {2{beat_data[7:0]}};
            end else begin
                previous_high <= current[31:16];
            end
        end
    end

    // Add the symmetric taps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            added_valid <= 1'b0;
        end else begin
            added_valid <= trigger;
        end
    end

    always_ff @(posedge clk) begin
        for (int pixel = 0; pixel < 4; pixel++) begin
            tap_sum[pixel][0] <= {1'b0, window[pixel + 2]};
            tap_sum[pixel][1] <= {1'b0, window[pixel + 1]} + {1'b0, window[pixel + 3]};
            tap_sum[pixel][2] <= {1'b0, window[pixel]} + {1'b0, window[pixel + 4]};
        end
        added_last    <= trigger_last;
        added_bank    <= {trigger_row[1] ^ trigger_column[0], trigger_row[0]};
        added_address <= {trigger_half, trigger_row[5:1], trigger_column[3:1]};
    end

    // Form the partial products
    // Each tap sum is split into radix-4 digits that select 0, c, 2c or 3c.
    // The multiples carry an inverted sign bit, which adds 1024 to each, and
    // BIAS takes these offsets back off along with the rounding constant.
    // The centre tap is a single pixel and has no fifth digit.
    always_ff @(posedge clk) begin
        coefficient[0] <= deblur_c0;
        coefficient[1] <= deblur_c1;
        coefficient[2] <= deblur_c2;
        for (int tap = 0; tap < 3; tap++) begin
            triple[tap] <= 11'($signed(coefficient[tap])) + 11'($signed(coefficient[tap]) <<< 1);
        end
    end

    always_comb begin
        for (int tap = 0; tap < 3; tap++) begin
            multiple[tap][0] = 11'h400;
            multiple[tap][1] = 11'($signed(coefficient[tap])) ^ 11'h400;
            multiple[tap][2] = 11'($signed(coefficient[tap]) <<< 1) ^ 11'h400;
            multiple[tap][3] = triple[tap] ^ 11'h400;
        end
        for (int pixel = 0; pixel < 4; pixel++) begin
            for (int digit = 0; digit < 4; digit++) begin
                partial[pixel][digit]     = 20'(multiple[0][tap_sum[pixel][0][2*digit +: 2]]) << (2 * digit);
                partial[pixel][digit + 4] = 20'(multiple[1][tap_sum[pixel][1][2*digit +: 2]]) << (2 * digit);
                partial[pixel][digit + 8] = 20'(multiple[2][tap_sum[pixel][2][2*digit +: 2]]) << (2 * digit);
            end
            partial[pixel][12] = 20'(multiple[1][{1'b0, tap_sum[pixel][1][8]}]) << 8;
            partial[pixel][13] = 20'(multiple[2][{1'b0, tap_sum[pixel][2][8]}]) << 8;
            partial[pixel][PARTIALS] = BIAS;
        end
    end

    // Reduce the partial products to a sum and a carry word
    for (genvar pixel = 0; pixel < 4; pixel++) begin : reduction
        msc_carry_save_tree #(
            .WIDTH  (20),
            .INPUTS (PARTIALS + 1)
        ) tree (
            .operand (partial[pixel]),
            .sum     (reduced[pixel][0]),
            .carry   (reduced[pixel][1])
        );
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tree_valid  <= 1'b0;
            split_valid <= 1'b0;
        end else begin
            tree_valid  <= added_valid;
            split_valid <= tree_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int pixel = 0; pixel < 4; pixel++) begin
            tree_sum[pixel]   <= reduced[pixel][0];
            tree_carry[pixel] <= reduced[pixel][1];
        end
        tree_last    <= added_last;
        tree_bank    <= added_bank;
        tree_address <= added_address;
    end

    // Add the lower ten bits
    always_comb begin
        for (int pixel = 0; pixel < 4; pixel++) begin
            lower[pixel] = {1'b0, tree_sum[pixel][9:0]} + {1'b0, tree_carry[pixel][9:0]};
        end
    end

    always_ff @(posedge clk) begin
        for (int pixel = 0; pixel < 4; pixel++) begin
            low_bits[pixel]   <= lower[pixel][9:6];
            low_carry[pixel]  <= lower[pixel][10];
            high_sum[pixel]   <= tree_sum[pixel][19:10];
            high_carry[pixel] <= tree_carry[pixel][19:10];
        end
        split_last    <= tree_last;
        split_bank    <= tree_bank;
        split_address <= tree_address;
    end

    // Add the upper bits, scale and clamp
    always_comb begin
        for (int pixel = 0; pixel < 4; pixel++) begin
            scaled[pixel] = {high_sum[pixel] + high_carry[pixel] + 10'(low_carry[pixel]), low_bits[pixel]};
            if (scaled[pixel] < 0) begin
                filtered[8*pixel +: 8] = 8'd0;
            end else if (scaled[pixel] > 14'sd255) begin
                filtered[8*pixel +: 8] = 8'd255;
            end else begin
                filtered[8*pixel +: 8] = scaled[pixel][7:0];
            end
        end
    end

    // Announce each word three cycles before its write
    assign word_strobe = added_valid;
    assign word_last   = added_last;

    // Write the tile buffer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 4'd0;
            last_written <= 1'b0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                write_enable[bank] <= split_valid && split_bank == bank[1:0];
            end
            last_written <= split_valid && split_last;
        end
    end

    always_ff @(posedge clk) begin
        word_data     <= filtered;
        write_address <= split_address;
    end

endmodule
