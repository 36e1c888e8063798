// Bridge, AHB-Lite side

module msc_bridge_ahb (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        scan_mode,

    input  logic        ahb_hsel,
    input  logic [12:0] ahb_haddr,
    // NONSEQ and SEQ are served alike, so bit 0 is not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  ahb_htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic        ahb_irq,

    output logic        request,
    output logic        request_register,
    output logic [9:0]  request_word,
    output logic        request_write,
    output logic [31:0] request_write_data,
    input  logic        acknowledge,
    input  logic        response_error,
    input  logic [31:0] response_read_data,
    input  logic        core_ready,
    input  logic        interrupt
);

    // Synchronize the clk side
    // These synchronizers have no reset, so that right after hresetn they
    // already show a pending acknowledge and the clk reset state.
    logic acknowledge_seen;
    logic ready_seen;
    logic interrupt_seen;

    msc_sync #(
        .WIDTH (3)
    ) response_sync (
        .clk      (hclk),
        .rst_n    (1'b1),
        .async_in ({interrupt, core_ready, acknowledge}),
        .sync_out ({interrupt_seen, ready_seen, acknowledge_seen})
    );

    // Decode the address phase
    logic select;
    logic legal;
    logic grid_address;
    logic register_address;

    assign select = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign grid_address = ~ahb_haddr[12] & (ahb_haddr[11:2] <= 10'd824);
    assign register_address = ahb_haddr[12] & (ahb_haddr[11:6] == 6'd0);
    assign legal = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & (grid_address | register_address);

    // Name the states held in the response registers
    logic idle;
    logic data_phase;
    logic waiting;

    assign idle = ahb_hreadyout;
    assign data_phase = ~ahb_hreadyout & ~ahb_hresp & ~request;
    assign waiting = ~ahb_hreadyout & ~ahb_hresp & request;

    // Run the transfer
    // After an OKAY the next request waits for the old acknowledge to drop.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
            request       <= 1'b0;
        end else if (idle) begin
            ahb_hreadyout <= ~select;
            ahb_hresp     <= select & ~legal;
        end else if (data_phase) begin
            if (!ready_seen) begin
                ahb_hresp <= 1'b1;
            end else if (!acknowledge_seen) begin
                request <= 1'b1;
            end
        end else if (waiting) begin
            if (!ready_seen || acknowledge_seen) begin
                request       <= 1'b0;
                ahb_hreadyout <= ready_seen & ~response_error;
                ahb_hresp     <= ~ready_seen | response_error;
            end
        end else begin
            ahb_hreadyout <= 1'b1;
        end
    end

    // Find the grid bank and the word address of a node
    // Node n = 33 j + i lies in bank j[0] at 33 (j / 2) + i, which is
    // n - 33 ((j + 1) / 2).
    logic       node_bank;
    logic [8:0] node_base;

    always_comb begin
        node_bank = 1'b0;
        node_base = '0;
        for (int row = 0; row < 25; row++) begin
            if (request_word >= 10'(33 * row) && (row == 24 || request_word < 10'(33 * (row + 1)))) begin
                node_bank = node_bank | row[0];
                node_base = node_base | 9'(33 * ((row + 1) / 2));
            end
        end
    end

    // Hold the access for the clk side
    // request_word takes the node number in the address phase and is
    // turned into the bank and word address as the request is raised.
    always_ff @(posedge hclk) begin
        if (idle && select) begin
            request_register <= ahb_haddr[12];
            request_word     <= ahb_haddr[11:2];
            request_write    <= ahb_hwrite;
        end else if (data_phase && ready_seen && !acknowledge_seen && !request_register) begin
            request_word <= {node_bank, 9'(request_word - {1'b0, node_base})};
        end
    end

    // Hold the write data
    logic write_data_clk;

    msc_clock_gate write_data_gate (
        .clk_in      (hclk),
        .enable      (data_phase & ready_seen & ~acknowledge_seen & request_write),
        .test_enable (scan_mode),
        .clk_out     (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
        request_write_data <= ahb_hwdata;
    end

    // Return the read data
    logic read_data_clk;

    msc_clock_gate read_data_gate (
        .clk_in      (hclk),
        .enable      (waiting & ready_seen & acknowledge_seen & ~response_error & ~request_write),
        .test_enable (scan_mode),
        .clk_out     (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        ahb_hrdata <= response_read_data;
    end

    // Register the interrupt
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            ahb_irq <= 1'b0;
        end else begin
            ahb_irq <= interrupt_seen;
        end
    end

endmodule
