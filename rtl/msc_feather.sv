// Warp feather

module msc_feather (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             data_valid,
    input  logic             data_last,
    input  logic             data_feather,

    input  logic             sample_valid,
    input  logic             sample_last,
    input  logic             sample_feather,
    input  logic [1:0][7:0]  sample_pixel,

    output logic [1:0]       reference_port1_enable,
    output logic [1:0][8:0]  reference_port1_address,
    input  logic [1:0][31:0] reference_port1_read_data,

    output logic             out_valid,
    output logic             out_last,
    output logic [15:0]      out_data
);

    // Output position of the pair whose tile words have just arrived
    logic [4:0] position_pair;
    logic [5:0] position_row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_pair <= 5'd0;
            position_row  <= 6'd0;
        end else if (data_valid) begin
            if (data_last) begin
                position_pair <= 5'd0;
                position_row  <= 6'd0;
            end else if (position_pair == 5'd27) begin
                position_pair <= 5'd0;
                position_row  <= position_row + 6'd1;
            end else begin
                position_pair <= position_pair + 5'd1;
            end
        end
    end

    // Read the reference word two cycles ahead of the blend
    // A word holds two pairs, so only the even pair reads it and the odd
    // pair finds it still in the capture register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_port1_enable <= 2'd0;
        end else begin
            for (int bank = 0; bank < 2; bank++) begin
                reference_port1_enable[bank] <= data_valid && data_feather && !position_pair[0] && position_row[0] == bank[0];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            reference_port1_address[bank] <= 9'(position_row[5:1]) * 9'd14 + 9'(position_pair[4:1]);
        end
    end

    // Carry the position to the blend
    logic [1:0][4:0] window_pair;
    logic [1:0]      window_bank;
    logic [1:0][6:0] blend_weight;
    logic            blend_word_half;
    logic            blend_bank;

    always_ff @(posedge clk) begin
        window_pair[0]  <= position_pair;
        window_bank[0]  <= position_row[0];
        window_pair[1]  <= window_pair[0];
        window_bank[1]  <= window_bank[0];
        for (int pixel = 0; pixel < 2; pixel++) begin
            blend_weight[pixel] <= 7'((13'({window_pair[1], 1'b0} + 6'(pixel)) * 13'd75) >> 6);
        end
        blend_word_half <= window_pair[1][0];
        blend_bank      <= window_bank[1];
    end

    // Blend with the reference, weighted along travel
    logic [31:0]     reference_word;
    logic [1:0][7:0] reference_pixel;
    logic [1:0][7:0] blended;

    assign reference_word     = reference_port1_read_data[blend_bank];
    assign reference_pixel[0] = blend_word_half ? reference_word[23:16] : reference_word[7:0];
    assign reference_pixel[1] = blend_word_half ? reference_word[31:24] : reference_word[15:8];

    always_comb begin
        for (int pixel = 0; pixel < 2; pixel++) begin
            blended[pixel] = 8'((14'({reference_pixel[pixel], 6'd0}) + 14'd32
                               + (14'(sample_pixel[pixel]) - 14'(reference_pixel[pixel])) * 14'(blend_weight[pixel])) >> 6);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_last  <= 1'b0;
        end else begin
            out_valid <= sample_valid;
            out_last  <= sample_last;
        end
    end

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            out_data <= sample_feather ? blended : sample_pixel;
        end
    end

endmodule
