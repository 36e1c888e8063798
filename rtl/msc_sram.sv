// Tile, reference and grid bank

module msc_sram (
    input  logic        clk,
    input  logic        scan_mode,

    input  logic        port0_enable,
    input  logic        port0_write,
    input  logic [3:0]  port0_byte_mask,
    input  logic [8:0]  port0_address,
    input  logic [31:0] port0_write_data,
    output logic [31:0] port0_read_data,

    input  logic        port1_enable,
    input  logic [8:0]  port1_address,
    output logic [31:0] port1_read_data
);

    logic [31:0] port0_dout;
    logic [31:0] port1_dout;
    logic        port0_read_pending;
    logic        port1_read_pending;
    logic        port0_capture_clk;
    logic        port1_capture_clk;

    sky130_sram_2kbyte_1rw1r_32x512_8 macro (
        .clk0   (clk),
        .csb0   (~port0_enable),
        .web0   (~port0_write),
        .wmask0 (port0_byte_mask),
        .addr0  (port0_address),
        .din0   (port0_write_data),
        .dout0  (port0_dout),
        .clk1   (clk),
        .csb1   (~port1_enable),
        .addr1  (port1_address),
        .dout1  (port1_dout)
    );

    // Track reads issued in the last cycle
    always_ff @(posedge clk) begin
        port0_read_pending <= port0_enable & ~port0_write;
        port1_read_pending <= port1_enable;
    end

    // Capture read data at the edge after the address edge
    // The data settle after the falling edge, so the capture registers take
    // the macro pins directly and only their clocks are gated.
    msc_clock_gate port0_gate (
        .clk_in      (clk),
        .enable      (port0_read_pending),
        .test_enable (scan_mode),
        .clk_out     (port0_capture_clk)
    );

    msc_clock_gate port1_gate (
        .clk_in      (clk),
        .enable      (port1_read_pending),
        .test_enable (scan_mode),
        .clk_out     (port1_capture_clk)
    );

    always_ff @(posedge port0_capture_clk) begin
        port0_read_data <= port0_dout;
    end

    always_ff @(posedge port1_capture_clk) begin
        port1_read_data <= port1_dout;
    end

endmodule
