// Quiet model of the 512 x 32 kit SRAM

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
    inout  wire         vccd1,
    inout  wire         vssd1,
`endif
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [8:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [8:0]  addr1,
    output logic [31:0] dout1
);

    logic [31:0] memory [512];

    logic        csb0_reg;
    logic        web0_reg;
    logic [3:0]  wmask0_reg;
    logic [8:0]  addr0_reg;
    logic [31:0] din0_reg;
    logic        csb1_reg;
    logic [8:0]  addr1_reg;

    // Register the inputs at the rising edge
    always @(posedge clk0) begin
        csb0_reg   <= csb0;
        web0_reg   <= web0;
        wmask0_reg <= wmask0;
        addr0_reg  <= addr0;
        din0_reg   <= din0;
    end

    always @(posedge clk1) begin
        csb1_reg  <= csb1;
        addr1_reg <= addr1;
    end

    // Write and read at the falling edge
    // A read of a word that port 0 writes at the same edge returns the old word.
    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            for (int lane = 0; lane < 4; lane++)
                if (wmask0_reg[lane]) memory[addr0_reg][8 * lane +: 8] <= din0_reg[8 * lane +: 8];
        end
        if (!csb0_reg && web0_reg) dout0 <= memory[addr0_reg];
    end

    always @(negedge clk1) begin
        if (!csb1_reg) dout1 <= memory[addr1_reg];
    end

    // Flag a port-1 read of the word that port 0 writes at the same edge
    // The kit's macro gives no defined data for it. The check starts once port 0
    // has been deselected, which the design's reset does, so that a random start
    // before reset is not judged.
    logic armed = 0;

    always @(posedge clk0) begin
        if (csb0) armed <= 1;
    end

    always @(negedge clk1) begin
        if (armed && !csb1_reg && !csb0_reg && !web0_reg && addr1_reg == addr0_reg)
            $error("%m: port 1 reads word %0d while port 0 writes it", addr1_reg);
    end

endmodule
