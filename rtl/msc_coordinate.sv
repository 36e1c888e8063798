// Warp coordinate generator

module msc_coordinate (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_mode,

    input  logic             start_valid,
    output logic             start_ready,
    input  logic [3:0]       start_tile,
    input  logic [9:0]       start_offset_x,
    input  logic [9:0]       start_offset_y,
    input  logic             start_feather,
    input  logic             tile_issued,
    output logic             tile_half,
    output logic             tile_feather,

    input  logic             hold,
    input  logic             stall_stepper,
    input  logic             stall_interpolation,
    input  logic             stall_coordinate,

    output logic [1:0]       grid_port1_enable,
    output logic [1:0][8:0]  grid_port1_address,
    input  logic [1:0][31:0] grid_port1_read_data,

    output logic             pair_valid,
    output logic             pair_last,
    output logic [1:0][5:0]  pair_x0,
    output logic [1:0][4:0]  pair_ax,
    output logic [1:0][5:0]  pair_y0,
    output logic [1:0][4:0]  pair_ay
);

    // Product of a weight-table entry and a signed value
    // The entries {0, 9, 18, 27, 37, 46, 55} and 64 (code 7) are taken as
    // at most three shifted terms, which is smaller than a multiplier.
    function automatic logic [27:0] weighted(input logic [2:0] code, input logic [27:0] value);
        logic [27:0] first;
        logic [27:0] second;
        logic [27:0] third;
        logic [1:0]  negated;
        first   = '0;
        second  = '0;
        third   = '0;
        negated = 2'd0;
        case (code)
            3'd1: begin
                first  = value << 3;
                second = value;
            end
            3'd2: begin
                first  = value << 4;
                second = value << 1;
            end
            3'd3: begin
                first   = value << 5;
                second  = ~(value << 2);
                third   = ~value;
                negated = 2'd2;
            end
            3'd4: begin
                first  = value << 5;
                second = value << 2;
                third  = value;
            end
            3'd5: begin
                first   = value << 5;
                second  = value << 4;
                third   = ~(value << 1);
                negated = 2'd1;
            end
            3'd6: begin
                first   = value << 6;
                second  = ~(value << 3);
                third   = ~value;
                negated = 2'd2;
            end
            3'd7: begin
                first = value << 6;
            end
            default: begin
            end
        endcase
        weighted = first + second + third + 28'(negated);
    endfunction

    // Source coordinate clamp to [0, 2015]
    function automatic logic [10:0] clamp(input logic signed [16:0] value);
        if (value[16]) begin
            clamp = 11'd0;
        end else if (value[15:11] != 5'd0 || value[10:5] == 6'h3f) begin
            clamp = 11'd2015;
        end else begin
            clamp = value[10:0];
        end
    endfunction

    // Tile parameters
    logic              start_accept;
    logic [1:0]        tile_column;
    logic [1:0]        tile_row;
    logic signed [9:0] offset_x;
    logic signed [9:0] offset_y;

    assign start_accept = start_valid && start_ready;

    // The next tile is taken only once the last pair of this one has
    // issued, so no stage up to the issue register still needs these.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_ready <= 1'b1;
        end else if (start_accept) begin
            start_ready <= 1'b0;
        end else if (tile_issued) begin
            start_ready <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_column  <= 2'd0;
            tile_row     <= 2'd0;
            tile_half    <= 1'b0;
            tile_feather <= 1'b0;
            offset_x     <= '0;
            offset_y     <= '0;
        end else if (start_accept) begin
            tile_column  <= start_tile[1:0];
            tile_row     <= start_tile[3:2];
            tile_half    <= start_tile[0];
            tile_feather <= start_feather;
            offset_x     <= start_offset_x;
            offset_y     <= start_offset_y;
        end
    end

    // Stepper state
    logic       step_enable;
    logic       step_valid;
    logic [4:0] step_pair;
    logic [2:0] step_fraction;
    logic [5:0] step_row;
    logic       tile_waiting;
    logic       first_row;
    logic       next_row;
    logic       tile_end;
    logic       cell_shift;
    logic       stepper_clock;
    logic [2:0] column_count;

    assign step_enable = !(stall_stepper || hold);
    assign first_row   = !step_valid && tile_waiting && column_count >= 3'd2;
    assign next_row    = step_valid && step_pair == 5'd27 && step_row != 6'd55;
    assign tile_end    = step_valid && step_pair == 5'd27 && step_row == 6'd55;
    assign cell_shift  = step_valid && step_pair != 5'd27 && step_fraction >= 3'd5;

    msc_clock_gate stepper_gate (
        .clk_in      (clk),
        .enable      (step_enable),
        .test_enable (scan_mode),
        .clk_out     (stepper_clock)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_waiting <= 1'b0;
        end else if (start_accept) begin
            tile_waiting <= 1'b1;
        end else if (step_enable && first_row) begin
            tile_waiting <= 1'b0;
        end
    end

    // Step two pixels along the row, then to the next row
    always_ff @(posedge stepper_clock or negedge rst_n) begin
        if (!rst_n) begin
            step_valid    <= 1'b0;
            step_pair     <= 5'd0;
            step_fraction <= 3'd0;
            step_row      <= 6'd0;
        end else if (first_row) begin
            step_valid    <= 1'b1;
            step_pair     <= 5'd0;
            step_fraction <= 3'd0;
            step_row      <= 6'd0;
        end else if (step_valid) begin
            if (step_pair == 5'd27) begin
                step_valid    <= !tile_end;
                step_pair     <= 5'd0;
                step_fraction <= 3'd0;
                step_row      <= step_row + 6'd1;
            end else begin
                step_pair     <= step_pair + 5'd1;
                step_fraction <= cell_shift ? step_fraction - 3'd5 : step_fraction + 3'd2;
            end
        end
    end

    // Column values of the grid, interpolated along y, in a ring
    // The stepper holds a cell's left and right node columns and takes the
    // next one from the ring as pixel 0 crosses into the next cell, two at
    // the start of a row. The reader refills the ring ahead of it.
    localparam int RING = 3;

    logic [1:0]       ring_pointer;
    logic [1:0]       ring_pointer_next;
    logic [1:0]       write_pointer;
    logic [2:0]       column_reserved;
    logic [1:0]       column_taken;
    logic [RING-1:0]  entry_clock;
    logic [21:0]      entry_x [RING];
    logic [21:0]      entry_y [RING];
    logic             column_push;

    assign column_taken      = !step_enable ? 2'd0 : (first_row || next_row) ? 2'd2 : {1'b0, cell_shift};
    assign ring_pointer_next = ring_pointer == 2'(RING - 1) ? 2'd0 : ring_pointer + 2'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_pointer  <= 2'd0;
            write_pointer <= 2'd0;
            column_count  <= 3'd0;
        end else begin
            if (column_taken == 2'd1) begin
                ring_pointer <= ring_pointer_next;
            end else if (column_taken == 2'd2) begin
                ring_pointer <= ring_pointer_next == 2'(RING - 1) ? 2'd0 : ring_pointer_next + 2'd1;
            end
            if (column_push) begin
                write_pointer <= write_pointer == 2'(RING - 1) ? 2'd0 : write_pointer + 2'd1;
            end
            column_count <= column_count + 3'(column_push) - 3'(column_taken);
        end
    end

    // Node columns of the current cell
    logic        window_clock;
    logic [21:0] left_x;
    logic [21:0] left_y;
    logic [21:0] right_x;
    logic [21:0] right_y;

    msc_clock_gate window_gate (
        .clk_in      (clk),
        .enable      (column_taken != 2'd0),
        .test_enable (scan_mode),
        .clk_out     (window_clock)
    );

    always_ff @(posedge window_clock) begin
        if (cell_shift) begin
            left_x  <= right_x;
            left_y  <= right_y;
            right_x <= entry_x[ring_pointer];
            right_y <= entry_y[ring_pointer];
        end else begin
            left_x  <= entry_x[ring_pointer];
            left_y  <= entry_y[ring_pointer];
            right_x <= entry_x[ring_pointer_next];
            right_y <= entry_y[ring_pointer_next];
        end
    end

    // Read the node columns of every row in turn while the ring has room
    logic       read_active;
    logic       read_issue;
    logic [3:0] read_column;
    logic [2:0] read_fraction;
    logic [2:0] read_node;
    logic [5:0] read_row;
    logic [3:0] node_pair;
    logic [3:0] bank0_row;
    logic [8:0] bank0_base;
    logic [8:0] bank1_base;
    logic       grid_read;

    assign read_issue = read_active && column_reserved != 3'(RING);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_reserved <= 3'd0;
        end else begin
            column_reserved <= column_reserved + 3'(read_issue) - 3'(column_taken);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active   <= 1'b0;
            read_column   <= 4'd0;
            read_fraction <= 3'd0;
            read_node     <= 3'd0;
            read_row      <= 6'd0;
        end else if (start_accept) begin
            read_active   <= 1'b1;
            read_column   <= 4'd0;
            read_fraction <= 3'd0;
            read_node     <= 3'd0;
            read_row      <= 6'd0;
        end else if (read_issue) begin
            if (read_column == 4'd8) begin
                read_active   <= read_row != 6'd55;
                read_column   <= 4'd0;
                read_fraction <= read_fraction == 3'd6 ? 3'd0 : read_fraction + 3'd1;
                read_node     <= read_node + {2'd0, read_fraction == 3'd6};
                read_row      <= read_row + 6'd1;
            end else begin
                read_column   <= read_column + 4'd1;
            end
        end
    end

    // Locate node rows j and j + 1 in the even and odd grid banks
    assign node_pair  = {tile_row, read_node[2:1]};
    assign bank0_row  = node_pair + {3'd0, read_node[0]};
    assign bank0_base = 9'(bank0_row) * 9'd33 + 9'({tile_column, 3'b000});
    assign bank1_base = 9'(node_pair) * 9'd33 + 9'({tile_column, 3'b000});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_read <= 1'b0;
        end else begin
            grid_read <= read_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (read_issue) begin
            grid_port1_address[0] <= read_column == 4'd0 ? bank0_base : grid_port1_address[0] + 9'd1;
            grid_port1_address[1] <= read_column == 4'd0 ? bank1_base : grid_port1_address[1] + 9'd1;
        end
    end

    assign grid_port1_enable = {2{grid_read}};

    // Carry each read's row weight and row parity to its data
    logic [2:0][2:0] read_code;
    logic [2:0] return_valid;
    logic [2:0] node_code;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_valid <= 3'd0;
        end else begin
            return_valid <= {return_valid[1:0], read_issue};
        end
    end

    always_ff @(posedge clk) begin
        read_code[0] <= read_fraction;
        read_code[1] <= read_code[0];
        read_code[2] <= read_code[1];
    end

    // Split the returned nodes into top and bottom rows
    // Reads are issued from the cycle after the request, so the data of
    // request n are in the capture registers three cycles after it.
    logic               node_valid;
    logic               node_clock;
    logic [2:0]         top_odd;
    logic [31:0]        node_top;
    logic [31:0]        node_bottom;
    logic signed [15:0] top_x;
    logic signed [15:0] top_y;
    logic signed [16:0] step_x;
    logic signed [16:0] step_y;

    always_ff @(posedge clk) begin
        top_odd[0] <= read_node[0];
        top_odd[1] <= top_odd[0];
        top_odd[2] <= top_odd[1];
    end

    assign node_top    = top_odd[2] ? grid_port1_read_data[1] : grid_port1_read_data[0];
    assign node_bottom = top_odd[2] ? grid_port1_read_data[0] : grid_port1_read_data[1];

    msc_clock_gate node_gate (
        .clk_in      (clk),
        .enable      (return_valid[2]),
        .test_enable (scan_mode),
        .clk_out     (node_clock)
    );

    always_ff @(posedge node_clock) begin
        top_x     <= node_top[15:0];
        top_y     <= node_top[31:16];
        step_x    <= 17'(signed'(node_bottom[15:0])) - 17'(signed'(node_top[15:0]));
        step_y    <= 17'(signed'(node_bottom[31:16])) - 17'(signed'(node_top[31:16]));
        node_code <= read_code[2];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            node_valid <= 1'b0;
        end else begin
            node_valid <= return_valid[2];
        end
    end

    // Interpolate along y into the ring
    logic [21:0] column_x;
    logic [21:0] column_y;

    assign column_push = node_valid;
    assign column_x    = 22'(weighted(node_code, 28'(step_x)) + (28'(top_x) << 6));
    assign column_y    = 22'(weighted(node_code, 28'(step_y)) + (28'(top_y) << 6));

    for (genvar entry = 0; entry < RING; entry++) begin : ring
        logic [21:0] value_x;
        logic [21:0] value_y;

        msc_clock_gate gate (
            .clk_in      (clk),
            .enable      (column_push && write_pointer == 2'(entry)),
            .test_enable (scan_mode),
            .clk_out     (entry_clock[entry])
        );

        always_ff @(posedge entry_clock[entry]) begin
            value_x <= column_x;
            value_y <= column_y;
        end

        assign entry_x[entry] = value_x;
        assign entry_y[entry] = value_y;
    end

    // Interpolation stages
    logic                      interpolation_clock;
    logic                      base_valid;
    logic                      base_last;
    logic [2:0]                base_fraction;
    logic signed [21:0]        base_x;
    logic signed [21:0]        base_y;
    logic signed [22:0]        delta_x;
    logic signed [22:0]        delta_y;
    logic signed [12:0]        base_origin_x;
    logic signed [12:0]        base_origin_y;

    msc_clock_gate interpolation_gate (
        .clk_in      (clk),
        .enable      (!(stall_interpolation || hold)),
        .test_enable (scan_mode),
        .clk_out     (interpolation_clock)
    );

    always_ff @(posedge interpolation_clock or negedge rst_n) begin
        if (!rst_n) begin
            base_valid <= 1'b0;
            base_last  <= 1'b0;
        end else begin
            base_valid <= step_valid;
            base_last  <= tile_end;
        end
    end

    // Take the cell's left node column and the step to its right one
    always_ff @(posedge interpolation_clock) begin
        base_fraction <= step_fraction;
        base_x        <= left_x;
        base_y        <= left_y;
        delta_x       <= 23'(signed'(right_x)) - 23'(signed'(left_x));
        delta_y       <= 23'(signed'(right_y)) - 23'(signed'(left_y));
        base_origin_x <= 13'({step_pair, 6'd0}) + 13'sd128 + 13'(offset_x);
        base_origin_y <= 13'({step_row, 5'd0}) + 13'sd128 + 13'(offset_y);
    end

    // Interpolate along x for both pixels
    // Pixel 1 in the next cell takes that cell's left node column, which is
    // the base plus the whole step, so it uses weight 64 on the same step.
    logic [2:0]          pixel_code [2];
    logic signed [27:0]  sum_x [2];
    logic signed [27:0]  sum_y [2];
    logic                grid_valid;
    logic                grid_last;
    logic [1:0][15:0]    grid_x;
    logic [1:0][15:0]    grid_y;
    logic signed [12:0]  grid_origin_x;
    logic signed [12:0]  grid_origin_y;

    assign pixel_code[0] = base_fraction;
    assign pixel_code[1] = base_fraction + 3'd1;

    always_comb begin
        for (int pixel = 0; pixel < 2; pixel++) begin
            sum_x[pixel] = ((28'(base_x) + 28'sd32) <<< 6) + weighted(pixel_code[pixel], 28'(delta_x));
            sum_y[pixel] = ((28'(base_y) + 28'sd32) <<< 6) + weighted(pixel_code[pixel], 28'(delta_y));
        end
    end

    always_ff @(posedge interpolation_clock or negedge rst_n) begin
        if (!rst_n) begin
            grid_valid <= 1'b0;
            grid_last  <= 1'b0;
        end else begin
            grid_valid <= base_valid;
            grid_last  <= base_last;
        end
    end

    always_ff @(posedge interpolation_clock) begin
        for (int pixel = 0; pixel < 2; pixel++) begin
            grid_x[pixel] <= sum_x[pixel][27:12];
            grid_y[pixel] <= sum_y[pixel][27:12];
        end
        grid_origin_x <= base_origin_x;
        grid_origin_y <= base_origin_y;
    end

    // Add the displacement and clamp to the source tile
    logic                coordinate_clock;
    logic signed [16:0]  source_x [2];
    logic signed [16:0]  source_y [2];
    logic [10:0]         clamped_x [2];
    logic [10:0]         clamped_y [2];

    always_comb begin
        for (int pixel = 0; pixel < 2; pixel++) begin
            source_x[pixel]  = 17'(grid_origin_x) + 17'(pixel * 32) + 17'($signed(grid_x[pixel]));
            source_y[pixel]  = 17'(grid_origin_y) + 17'($signed(grid_y[pixel]));
            clamped_x[pixel] = clamp(source_x[pixel]);
            clamped_y[pixel] = clamp(source_y[pixel]);
        end
    end

    msc_clock_gate coordinate_gate (
        .clk_in      (clk),
        .enable      (!(stall_coordinate || hold)),
        .test_enable (scan_mode),
        .clk_out     (coordinate_clock)
    );

    always_ff @(posedge coordinate_clock or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_last  <= 1'b0;
        end else begin
            pair_valid <= grid_valid;
            pair_last  <= grid_last;
        end
    end

    always_ff @(posedge coordinate_clock) begin
        for (int pixel = 0; pixel < 2; pixel++) begin
            pair_x0[pixel] <= clamped_x[pixel][10:5];
            pair_ax[pixel] <= clamped_x[pixel][4:0];
            pair_y0[pixel] <= clamped_y[pixel][10:5];
            pair_ay[pixel] <= clamped_y[pixel][4:0];
        end
    end

endmodule
