// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam CHAINS = 9;
    localparam PATTERN = 128;
    localparam MAX_CYCLES = 4096;
    localparam real SHIFT_PERIOD = 40.0;

    reg clk = 1'b0;
    reg hclk = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    integer length [0:CHAINS-1];
    reg on_hclk [0:CHAINS-1];
    reg [15:0] lfsr [0:CHAINS-1];
    reg in_bits [0:CHAINS*MAX_CYCLES-1];
    reg out_bits [0:CHAINS*MAX_CYCLES-1];
    integer cycles;
    integer clk_cycle = 0;
    integer hclk_cycle = 0;
    integer clk_chain;
    integer hclk_chain;
    integer n;
    integer value;
    integer longest;
    integer failures;
    integer measured;
    integer unknown;
    integer delay;
    integer bit_index;
    reg match;

    // Shift clocks
    // hclk is offset from clk so that the two domains never share an edge.
    always #(SHIFT_PERIOD / 2) clk = ~clk;
    initial begin
        #13;
        forever #(SHIFT_PERIOD / 2) hclk = ~hclk;
    end

    msc dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .hclk          (hclk),
        .hresetn       (1'b1),
        .s_tile_tdata  (32'd0),
        .s_tile_tvalid (1'b0),
        .s_tile_tready (),
        .s_tile_tlast  (1'b0),
        .s_tile_tuser  (2'd0),
        .s_ref_tdata   (32'd0),
        .s_ref_tvalid  (1'b0),
        .s_ref_tready  (),
        .s_ref_tlast   (1'b0),
        .s_ref_tuser   (1'b0),
        .enc_pos       (48'd0),
        .enc_valid     (1'b0),
        .enc_ready     (),
        .m_out_tdata   (),
        .m_out_tvalid  (),
        .m_out_tready  (1'b1),
        .m_out_tlast   (),
        .m_out_tuser   (),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (13'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (),
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .ahb_irq       (),
        .scan_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Read the chain lengths traced from the netlist
    initial begin
        longest = 0;
        for (n = 0; n < CHAINS; n = n + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", n), value)) begin
                $fatal(1, "scan_shift: no +length%0d given", n);
            end
            length[n] = value;
            on_hclk[n] = $test$plusargs($sformatf("hclk%0d=1", n));
            lfsr[n] = 16'hACE1 ^ (16'h1357 * (n + 1));
            if (value > longest) longest = value;
        end
        cycles = longest + PATTERN;
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "scan_shift: %0d cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
        end
        $display("scan_shift: shifting %0d cycles at %0.1f ns, %0d-bit pattern into each chain",
                 cycles, SHIFT_PERIOD, PATTERN);
    end

    // Record scan_out and drive the next scan_in bit between rising edges
    task shift_chain;
        input integer chain;
        input integer cycle;
        begin
            out_bits[chain * MAX_CYCLES + cycle] = scan_out[chain];
            if (cycle < PATTERN) begin
                scan_in[chain] = lfsr[chain][0];
                lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5],
                               lfsr[chain][15:1]};
            end else begin
                scan_in[chain] = 1'b0;
            end
            in_bits[chain * MAX_CYCLES + cycle] = scan_in[chain];
        end
    endtask

    always @(negedge clk) begin
        if (clk_cycle < cycles) begin
            for (clk_chain = 0; clk_chain < CHAINS; clk_chain = clk_chain + 1)
                if (!on_hclk[clk_chain]) shift_chain(clk_chain, clk_cycle);
            clk_cycle = clk_cycle + 1;
            if (clk_cycle % 200 == 0) $display("scan_shift: %0d of %0d clk cycles", clk_cycle, cycles);
        end
    end

    always @(negedge hclk) begin
        if (hclk_cycle < cycles) begin
            for (hclk_chain = 0; hclk_chain < CHAINS; hclk_chain = hclk_chain + 1)
                if (on_hclk[hclk_chain]) shift_chain(hclk_chain, hclk_cycle);
            hclk_cycle = hclk_cycle + 1;
        end
    end

    function [8*4:1] domain_name;
        input integer chain;
        domain_name = on_hclk[chain] ? "hclk" : "clk";
    endfunction

    // Find the delay at which each pattern comes out and compare it with the netlist
    initial begin
        #1;
        wait (clk_cycle == cycles && hclk_cycle == cycles);
        failures = 0;
        for (n = 0; n < CHAINS; n = n + 1) begin
            measured = -1;
            for (delay = 0; delay + PATTERN <= cycles && measured < 0; delay = delay + 1) begin
                match = 1'b1;
                for (bit_index = 0; bit_index < PATTERN && match; bit_index = bit_index + 1)
                    if (out_bits[n * MAX_CYCLES + bit_index + delay] !== in_bits[n * MAX_CYCLES + bit_index])
                        match = 1'b0;
                if (match) measured = delay;
            end

            unknown = 0;
            for (bit_index = 0; bit_index < PATTERN; bit_index = bit_index + 1)
                if (length[n] + bit_index < cycles && out_bits[n * MAX_CYCLES + length[n] + bit_index] !== 1'b0
                        && out_bits[n * MAX_CYCLES + length[n] + bit_index] !== 1'b1)
                    unknown = unknown + 1;

            if (measured == length[n]) begin
                $display("scan_shift: chain %0d on %0s: %0d flops, pattern out after %0d cycles, ok",
                         n, domain_name(n), length[n], measured);
            end else if (measured < 0) begin
                $display("scan_shift: chain %0d on %0s: %0d flops, pattern never came out (%0d of %0d bits X or Z)",
                         n, domain_name(n), length[n], unknown, PATTERN);
                failures = failures + 1;
            end else begin
                $display("scan_shift: chain %0d on %0s: %0d flops, pattern out after %0d cycles, MISMATCH",
                         n, domain_name(n), length[n], measured);
                failures = failures + 1;
            end
        end
        $display("scan_shift: %0d passed, %0d failed", CHAINS - failures, failures);
        if (failures != 0) $fatal(1, "scan_shift: %0d chains failed", failures);
        $finish;
    end

endmodule
