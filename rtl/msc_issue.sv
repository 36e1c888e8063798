// Warp issue stage

module msc_issue #(
    parameter int CREDITS = 8
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_mode,

    input  logic            pair_valid,
    input  logic            pair_last,
    input  logic [1:0][5:0] pair_x0,
    input  logic [1:0][4:0] pair_ax,
    input  logic [1:0][5:0] pair_y0,
    input  logic [1:0][4:0] pair_ay,
    input  logic            tile_half,
    input  logic            tile_feather,
    input  logic            credit_return,

    output logic            hold,
    output logic            stall_stepper,
    output logic            stall_interpolation,
    output logic            stall_coordinate,
    output logic            stall_cycle,

    output logic [3:0]      tile_port1_enable,
    output logic [3:0][8:0] tile_port1_address,

    output logic            half_released,
    output logic            released_half,

    output logic            read_valid,
    output logic            read_first,
    output logic            read_split,
    output logic            read_last,
    output logic            read_feather,
    output logic [1:0][2:0] read_column,
    output logic [1:0][1:0] read_row,
    output logic [1:0][4:0] read_ax,
    output logic [1:0][4:0] read_ay
);

    // Words of one pixel's taps, bank by bank: {used, address}
    function automatic logic [3:0][8:0] pixel_words(input logic [5:0] column, input logic [5:0] row);
        logic [4:0] row_below;
        logic [4:0] bank_row;
        logic [2:0] right_pair;
        logic       two_words;
        logic       wanted;
        row_below  = row[5:1] + {4'd0, row[0]};
        right_pair = column[5:3] + {2'd0, column[2]};
        two_words  = column[1:0] == 2'd3;
        for (int bank = 0; bank < 4; bank++) begin
            bank_row = bank[0] == row[0] ? row[5:1] : row_below;
            wanted   = bank[1] ^ bank_row[0];
            if (column[2] == wanted) begin
                pixel_words[bank] = {1'b1, bank_row, column[5:3]};
            end else begin
                pixel_words[bank] = {two_words, bank_row, right_pair};
            end
        end
    endfunction

    // Conflict check on the pair entering
    logic [3:0][8:0] words0;
    logic [3:0][8:0] words1;
    logic [3:0]      first_enable;
    logic [3:0][7:0] first_address;
    logic [3:0]      second_enable;
    logic            conflict;
    logic            stall_set;

    assign words0 = pixel_words(pair_x0[0], pair_y0[0]);
    assign words1 = pixel_words(pair_x0[1], pair_y0[1]);

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            first_enable[bank]  = words0[bank][8] || words1[bank][8];
            first_address[bank] = words0[bank][8] ? words0[bank][7:0] : words1[bank][7:0];
            second_enable[bank] = words0[bank][8] && words1[bank][8] && words0[bank][7:0] != words1[bank][7:0];
        end
    end

    assign conflict  = |second_enable;
    assign stall_set = pair_valid && !hold && conflict;

    // Stall register, one copy for each bank and each generator region
    // Every copy has the same next-state function, so they agree in every
    // cycle. The copies are kept apart so that each stays beside its loads.
    (* keep *) logic stall_bank0;
    (* keep *) logic stall_bank1;
    (* keep *) logic stall_bank2;
    (* keep *) logic stall_bank3;
    (* keep *) logic stall_issue;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall_bank0         <= 1'b0;
            stall_bank1         <= 1'b0;
            stall_bank2         <= 1'b0;
            stall_bank3         <= 1'b0;
            stall_stepper       <= 1'b0;
            stall_interpolation <= 1'b0;
            stall_coordinate    <= 1'b0;
            stall_issue         <= 1'b0;
        end else begin
            stall_bank0         <= !stall_bank0 && stall_set;
            stall_bank1         <= !stall_bank1 && stall_set;
            stall_bank2         <= !stall_bank2 && stall_set;
            stall_bank3         <= !stall_bank3 && stall_set;
            stall_stepper       <= !stall_stepper && stall_set;
            stall_interpolation <= !stall_interpolation && stall_set;
            stall_coordinate    <= !stall_coordinate && stall_set;
            stall_issue         <= !stall_issue && stall_set;
        end
    end

    assign stall_cycle = stall_issue;

    // Issue register
    logic            issue_clock;
    logic            issue_full;
    logic            issue_second;
    logic            issue_last;
    logic            issue_feather;
    logic [3:0]      issue_second_enable;
    logic [3:0][7:0] issue_second_address;
    logic [1:0][2:0] issue_column;
    logic [1:0][1:0] issue_row;
    logic [1:0][4:0] issue_ax;
    logic [1:0][4:0] issue_ay;
    logic            entering;

    assign entering = pair_valid && !hold && !stall_issue;

    msc_clock_gate issue_gate (
        .clk_in      (clk),
        .enable      (!(stall_issue || hold)),
        .test_enable (scan_mode),
        .clk_out     (issue_clock)
    );

    always_ff @(posedge issue_clock) begin
        issue_last           <= pair_last;
        issue_feather        <= tile_feather;
        issue_second_enable  <= second_enable;
        issue_second_address <= {words1[3][7:0], words1[2][7:0], words1[1][7:0], words1[0][7:0]};
        for (int pixel = 0; pixel < 2; pixel++) begin
            issue_column[pixel] <= pair_x0[pixel][2:0];
            issue_row[pixel]    <= pair_y0[pixel][1:0];
            issue_ax[pixel]     <= pair_ax[pixel];
            issue_ay[pixel]     <= pair_ay[pixel];
        end
    end

    // Track the pair held in the issue register and its second cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_full   <= 1'b0;
            issue_second <= 1'b0;
        end else begin
            issue_full   <= stall_issue ? issue_full : entering;
            issue_second <= stall_issue;
        end
    end

    // Bank read enables and addresses
    // In the stall cycle each bank loads the word that it still owes
    // pixel 1, otherwise the first-cycle word of the pair entering.
    logic [3:0]      stall_bank;
    logic [3:0]      bank_enable;
    logic [3:0][7:0] bank_address;

    assign stall_bank = {stall_bank3, stall_bank2, stall_bank1, stall_bank0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= 4'd0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                bank_enable[bank] <= stall_bank[bank] ? issue_second_enable[bank] : pair_valid && !hold && first_enable[bank];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_address[bank] <= stall_bank[bank] ? issue_second_address[bank] : first_address[bank];
        end
    end

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            tile_port1_enable[bank]  = bank_enable[bank];
            tile_port1_address[bank] = {tile_half, bank_address[bank]};
        end
    end

    // Output buffer credits and hold
    localparam int COUNT_WIDTH = $clog2(CREDITS + 1);

    logic [COUNT_WIDTH-1:0] credits;
    logic [COUNT_WIDTH-1:0] credits_next;

    assign credits_next = credits - COUNT_WIDTH'(entering) + COUNT_WIDTH'(credit_return);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= COUNT_WIDTH'(CREDITS);
            hold    <= 1'b0;
        end else begin
            credits <= credits_next;
            hold    <= credits_next == '0;
        end
    end

    // Pass the pair to the sampler once its last read is issued
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid    <= 1'b0;
            read_first    <= 1'b0;
            read_split    <= 1'b0;
            read_last     <= 1'b0;
            half_released <= 1'b0;
            released_half <= 1'b0;
        end else begin
            read_valid    <= issue_full && !stall_issue;
            read_first    <= issue_full && stall_issue;
            read_split    <= issue_full && issue_second;
            read_last     <= issue_full && !stall_issue && issue_last;
            half_released <= issue_full && !stall_issue && issue_last;
            released_half <= tile_half;
        end
    end

    always_ff @(posedge clk) begin
        read_feather <= issue_feather;
        read_column  <= issue_column;
        read_row     <= issue_row;
        read_ax      <= issue_ax;
        read_ay      <= issue_ay;
    end

endmodule
