// Correlator SAD lane

module msc_correlator_lane (
    input  logic        clk,
    input  logic        scan_mode,
    input  logic        enable,
    input  logic        clear,

    input  logic [31:0] source,
    input  logic [31:0] reference,
    input  logic [3:0]  mask,

    output logic [19:0] sad
);

    logic        lane_clk;
    logic [8:0]  difference [4];
    logic [3:0][7:0] magnitude;
    logic [3:0]  borrow;
    logic [1:0][9:0] pair;
    logic [9:0]  total;
    logic [10:0] lower;
    logic        lower_carry;

    msc_clock_gate gate (
        .clk_in      (clk),
        .enable      (enable),
        .test_enable (scan_mode),
        .clk_out     (lane_clk)
    );

    // Take absolute differences
    // A negative difference is stored as its one's complement with a borrow
    // flag, and the borrows enter the next adders as carries, so each pixel
    // needs a single subtractor.
    always_comb begin
        for (int pixel = 0; pixel < 4; pixel++) begin
            difference[pixel] = {1'b0, source[8*pixel +: 8]} - {1'b0, reference[8*pixel +: 8]};
        end
    end

    always_ff @(posedge lane_clk) begin
        for (int pixel = 0; pixel < 4; pixel++) begin
            magnitude[pixel] <= mask[pixel] ? difference[pixel][7:0] ^ {8{difference[pixel][8]}} : 8'd0;
            borrow[pixel]    <= mask[pixel] & difference[pixel][8];
        end
    end

    // Add the pixels in pairs, then the pairs
    always_ff @(posedge lane_clk) begin
        pair[0] <= {2'd0, magnitude[0]} + {2'd0, magnitude[1]} + {9'd0, borrow[0]} + {9'd0, borrow[1]};
        pair[1] <= {2'd0, magnitude[2]} + {2'd0, magnitude[3]} + {9'd0, borrow[2]} + {9'd0, borrow[3]};
        total   <= pair[0] + pair[1];
    end

    // Accumulate
    // The upper ten bits take the carry of the lower ten one cycle later, to
    // keep each carry chain at ten bits.
    assign lower = {1'b0, sad[9:0]} + {1'b0, total};

    always_ff @(posedge lane_clk) begin
        if (clear) begin
            sad         <= 20'd0;
            lower_carry <= 1'b0;
        end else begin
            sad[9:0]    <= lower[9:0];
            sad[19:10]  <= sad[19:10] + {9'd0, lower_carry};
            lower_carry <= lower[10];
        end
    end

endmodule
