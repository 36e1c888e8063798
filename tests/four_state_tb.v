// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

    localparam real CLK_PERIOD = 12.0;
    localparam real HCLK_PERIOD = 20.0;
    localparam CHECK_CYCLES = 300;
    localparam OUTPUTS = 8;

    reg clk = 1'b0;
    reg hclk = 1'b0;
    reg rst_n = 1'b1;
    reg hresetn = 1'b1;
    reg checking = 1'b0;

    wire s_tile_tready;
    wire s_ref_tready;
    wire enc_ready;
    wire m_out_tvalid;
    wire m_out_tlast;
    wire ahb_hreadyout;
    wire ahb_hresp;
    wire ahb_irq;
    wire [15:0] m_out_tdata;
    wire [3:0] m_out_tuser;
    wire [31:0] ahb_hrdata;
    wire [8:0] scan_out;

    wire [OUTPUTS-1:0] control = {ahb_irq, ahb_hresp, ahb_hreadyout,
                                  m_out_tlast, m_out_tvalid, enc_ready, s_ref_tready, s_tile_tready};
    reg [8*16:1] names [0:OUTPUTS-1];
    integer unknown [0:OUTPUTS-1];
    realtime first_unknown [0:OUTPUTS-1];
    integer clk_checks = 0;
    integer hclk_checks = 0;
    integer index;
    integer count;
    integer failures;

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(HCLK_PERIOD / 2) hclk = ~hclk;

    msc dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .s_tile_tdata  (32'd0),
        .s_tile_tvalid (1'b0),
        .s_tile_tready (s_tile_tready),
        .s_tile_tlast  (1'b0),
        .s_tile_tuser  (2'd0),
        .s_ref_tdata   (32'd0),
        .s_ref_tvalid  (1'b0),
        .s_ref_tready  (s_ref_tready),
        .s_ref_tlast   (1'b0),
        .s_ref_tuser   (1'b0),
        .enc_pos       (48'd0),
        .enc_valid     (1'b0),
        .enc_ready     (enc_ready),
        .m_out_tdata   (m_out_tdata),
        .m_out_tvalid  (m_out_tvalid),
        .m_out_tready  (1'b1),
        .m_out_tlast   (m_out_tlast),
        .m_out_tuser   (m_out_tuser),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (13'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_irq       (ahb_irq),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (9'd0),
        .scan_out      (scan_out)
    );

    function is_known;
        input value;
        is_known = value === 1'b0 || value === 1'b1;
    endfunction

    // Count the outputs that are X or Z at a sample point
    task check_outputs;
        input integer first;
        input integer last;
        begin
            for (index = first; index <= last; index = index + 1)
                if (!is_known(control[index])) begin
                    if (unknown[index] == 0) first_unknown[index] = $realtime;
                    unknown[index] = unknown[index] + 1;
                end
        end
    endtask

    // Sample each output once a cycle of its own clock
    always @(negedge clk) begin
        if (checking) begin
            check_outputs(0, 4);
            clk_checks = clk_checks + 1;
        end
    end

    always @(negedge hclk) begin
        if (checking) begin
            check_outputs(5, 7);
            hclk_checks = hclk_checks + 1;
        end
    end

    initial begin
        names[0] = "s_tile_tready";
        names[1] = "s_ref_tready";
        names[2] = "enc_ready";
        names[3] = "m_out_tvalid";
        names[4] = "m_out_tlast";
        names[5] = "ahb_hreadyout";
        names[6] = "ahb_hresp";
        names[7] = "ahb_irq";
        for (index = 0; index < OUTPUTS; index = index + 1) unknown[index] = 0;

        // Show that the registers start unknown
        #1;
        count = 0;
        for (index = 0; index < OUTPUTS; index = index + 1)
            if (!is_known(control[index])) count = count + 1;
        $display("four_state: %0d of %0d control outputs are X or Z before reset", count, OUTPUTS);
        if (count == 0) $fatal(1, "four_state: registers do not start at X, so the check would prove nothing");

        // Assert both resets for 8 clk and 4 hclk cycles, then release them
        // between clk edges
        #1;
        rst_n = 1'b0;
        hresetn = 1'b0;
        $display("four_state: resets asserted at %0.1f ns", $realtime);
        fork
            repeat (8) @(posedge clk);
            repeat (4) @(posedge hclk);
        join
        @(negedge clk);
        rst_n = 1'b1;
        hresetn = 1'b1;
        $display("four_state: resets released at %0.1f ns", $realtime);

        // Wait for the reset synchronizers and the clk reset state to reach hclk
        repeat (2) @(posedge clk);
        repeat (4) @(posedge hclk);
        $display("four_state: checking from %0.1f ns for %0d clk cycles", $realtime, CHECK_CYCLES);
        checking = 1'b1;

        repeat (CHECK_CYCLES) @(posedge clk);
        checking = 1'b0;

        // Report each output
        failures = 0;
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            if (unknown[index] == 0) begin
                $display("four_state: %0s = %b, known at all %0d samples", names[index], control[index],
                         index < 5 ? clk_checks : hclk_checks);
            end else begin
                $display("four_state: %0s = %b, X or Z at %0d of %0d samples, first at %0.1f ns",
                         names[index], control[index], unknown[index],
                         index < 5 ? clk_checks : hclk_checks, first_unknown[index]);
                failures = failures + 1;
            end
        end
        $display("four_state: %0d passed, %0d failed", OUTPUTS - failures, failures);
        if (failures != 0) $fatal(1, "four_state: %0d control outputs unknown after reset", failures);
        $finish;
    end

endmodule
