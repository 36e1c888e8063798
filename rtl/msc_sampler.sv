// Warp sampler

module msc_sampler (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_mode,

    input  logic             read_valid,
    input  logic             read_first,
    input  logic             read_split,
    input  logic             read_last,
    input  logic             read_feather,
    input  logic [1:0][2:0]  read_column,
    input  logic [1:0][1:0]  read_row,
    input  logic [1:0][4:0]  read_ax,
    input  logic [1:0][4:0]  read_ay,

    input  logic [3:0][31:0] tile_port1_read_data,

    output logic             data_valid,
    output logic             data_last,
    output logic             data_feather,

    output logic             sample_valid,
    output logic             sample_last,
    output logic             sample_feather,
    output logic [1:0][7:0]  sample_pixel
);

    // Taps of one pixel from the four bank words: P00, P10, P01, P11
    function automatic logic [3:0][7:0] pixel_taps(
        input logic [3:0][31:0] words,
        input logic [2:0]       column,
        input logic [1:0]       row
    );
        logic [1:0]      left_byte;
        logic [1:0]      right_byte;
        logic            left_parity;
        logic            right_parity;
        logic            below_bit;
        logic [3:0][7:0] left;
        logic [3:0][7:0] right;
        left_byte    = column[1:0];
        right_byte   = column[1:0] + 2'd1;
        left_parity  = column[2];
        right_parity = column[2] ^ (column[1:0] == 2'd3);
        below_bit    = row[1] ^ row[0];
        for (int bank = 0; bank < 4; bank++) begin
            left[bank]  = words[bank][8*left_byte +: 8];
            right[bank] = words[bank][8*right_byte +: 8];
        end
        pixel_taps[0] = left[{row[1] ^ left_parity, row[0]}];
        pixel_taps[1] = right[{row[1] ^ right_parity, row[0]}];
        pixel_taps[2] = left[{below_bit ^ left_parity, !row[0]}];
        pixel_taps[3] = right[{below_bit ^ right_parity, !row[0]}];
    endfunction

    // Align with the read data
    logic            data_first;
    logic            data_split;
    logic [1:0][2:0] data_column;
    logic [1:0][1:0] data_row;
    logic [1:0][4:0] data_ax;
    logic [1:0][4:0] data_ay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
            data_first <= 1'b0;
            data_split <= 1'b0;
            data_last  <= 1'b0;
        end else begin
            data_valid <= read_valid;
            data_first <= read_first;
            data_split <= read_split;
            data_last  <= read_last;
        end
    end

    always_ff @(posedge clk) begin
        data_feather <= read_feather;
        data_column  <= read_column;
        data_row     <= read_row;
        data_ax      <= read_ax;
        data_ay      <= read_ay;
    end

    // Select the taps
    // Pixel 0 takes its taps in the first cycle of a split pair and keeps
    // them, because a bank may read again for pixel 1 in the second cycle.
    logic            tap_valid;
    logic            tap_last;
    logic            tap_feather;
    logic [1:0]      tap_clock;
    logic [1:0]      tap_load;
    logic [3:0][7:0] taps [2];
    logic [1:0][4:0] tap_ax;
    logic [1:0][4:0] tap_ay;

    assign tap_load[0] = data_first || (data_valid && !data_split);
    assign tap_load[1] = data_valid;

    for (genvar pixel = 0; pixel < 2; pixel++) begin : tap
        msc_clock_gate gate (
            .clk_in      (clk),
            .enable      (tap_load[pixel]),
            .test_enable (scan_mode),
            .clk_out     (tap_clock[pixel])
        );

        logic [3:0][7:0] held;
        logic [4:0]      held_ax;
        logic [4:0]      held_ay;

        always_ff @(posedge tap_clock[pixel]) begin
            held    <= pixel_taps(tile_port1_read_data, data_column[pixel], data_row[pixel]);
            held_ax <= data_ax[pixel];
            held_ay <= data_ay[pixel];
        end

        assign taps[pixel]   = held;
        assign tap_ax[pixel] = held_ax;
        assign tap_ay[pixel] = held_ay;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_valid <= 1'b0;
            tap_last  <= 1'b0;
        end else begin
            tap_valid <= data_valid;
            tap_last  <= data_last;
        end
    end

    always_ff @(posedge clk) begin
        tap_feather <= data_feather;
    end

    // Interpolate along x
    logic              row_valid;
    logic              row_last;
    logic              row_feather;
    logic              row_clock;
    logic [1:0][12:0]  row_top;
    logic [1:0][12:0]  row_bottom;
    logic [1:0][4:0]   row_ay;

    // Blend two values by a 5-bit fraction: 32 a + f (b - a)
    function automatic logic [12:0] blend_x(input logic [7:0] left, input logic [7:0] right, input logic [4:0] fraction);
        logic signed [13:0] step;
        step    = (14'(right) - 14'(left)) * 14'(fraction);
        blend_x = 13'(14'({left, 5'd0}) + step);
    endfunction

    msc_clock_gate row_gate (
        .clk_in      (clk),
        .enable      (tap_valid),
        .test_enable (scan_mode),
        .clk_out     (row_clock)
    );

    always_ff @(posedge row_clock) begin
        for (int pixel = 0; pixel < 2; pixel++) begin
            row_top[pixel]    <= blend_x(taps[pixel][0], taps[pixel][1], tap_ax[pixel]);
            row_bottom[pixel] <= blend_x(taps[pixel][2], taps[pixel][3], tap_ax[pixel]);
            row_ay[pixel]     <= tap_ay[pixel];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
            row_last  <= 1'b0;
        end else begin
            row_valid <= tap_valid;
            row_last  <= tap_last;
        end
    end

    always_ff @(posedge clk) begin
        row_feather <= tap_feather;
    end

    // Interpolate along y and round
    logic             sample_clock;
    logic [1:0][18:0] column_sum;

    always_comb begin
        for (int pixel = 0; pixel < 2; pixel++) begin
            column_sum[pixel] = 19'({row_top[pixel], 5'd0}) + (19'(row_bottom[pixel]) - 19'(row_top[pixel])) * 19'(row_ay[pixel]) + 19'd512;
        end
    end

    msc_clock_gate sample_gate (
        .clk_in      (clk),
        .enable      (row_valid),
        .test_enable (scan_mode),
        .clk_out     (sample_clock)
    );

    always_ff @(posedge sample_clock) begin
        for (int pixel = 0; pixel < 2; pixel++) begin
            sample_pixel[pixel] <= column_sum[pixel][17:10];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_last  <= 1'b0;
        end else begin
            sample_valid <= row_valid;
            sample_last  <= row_last;
        end
    end

    always_ff @(posedge clk) begin
        sample_feather <= row_feather;
    end

endmodule
