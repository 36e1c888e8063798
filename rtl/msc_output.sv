// Warp output buffer

module msc_output #(
    parameter int DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    input  logic        out_valid,
    input  logic        out_last,
    input  logic [15:0] out_data,

    input  logic        start_accept,
    input  logic [3:0]  start_tile,

    output logic        credit_return,
    output logic        tile_sent,

    output logic [15:0] m_out_tdata,
    output logic        m_out_tvalid,
    input  logic        m_out_tready,
    output logic        m_out_tlast,
    output logic [3:0]  m_out_tuser
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);

    // Buffer entries
    // Credits taken at the issue stage keep the buffer from overflowing,
    // so a write never checks for space.
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH:0]   count;
    logic [DEPTH-1:0]         entry_clock;
    logic [15:0]              entry_data [DEPTH];
    logic                     entry_last [DEPTH];
    logic                     pop;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : buffer
        msc_clock_gate gate (
            .clk_in      (clk),
            .enable      (out_valid && write_pointer == POINTER_WIDTH'(entry)),
            .test_enable (scan_mode),
            .clk_out     (entry_clock[entry])
        );

        logic [15:0] data;
        logic        last;

        always_ff @(posedge entry_clock[entry]) begin
            data <= out_data;
            last <= out_last;
        end

        assign entry_data[entry] = data;
        assign entry_last[entry] = last;
    end

    assign pop           = count != '0 && (!m_out_tvalid || m_out_tready);
    assign credit_return = pop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (out_valid) begin
                write_pointer <= write_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
            end
            count         <= count + (POINTER_WIDTH + 1)'(out_valid) - (POINTER_WIDTH + 1)'(pop);
        end
    end

    // Tile index of the next tile to leave
    logic [3:0] next_tile;
    logic       tile_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_tile <= 4'd0;
        end else if (start_accept) begin
            next_tile <= start_tile;
        end
    end

    // Output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_out_tvalid <= 1'b0;
            m_out_tlast  <= 1'b0;
            m_out_tuser  <= 4'd0;
            tile_open    <= 1'b0;
        end else if (pop) begin
            m_out_tvalid <= 1'b1;
            m_out_tlast  <= entry_last[read_pointer];
            tile_open    <= !entry_last[read_pointer];
            if (!tile_open) begin
                m_out_tuser <= next_tile;
            end
        end else if (m_out_tready) begin
            m_out_tvalid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            m_out_tdata <= entry_data[read_pointer];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_sent <= 1'b0;
        end else begin
            tile_sent <= m_out_tvalid && m_out_tready && m_out_tlast;
        end
    end

endmodule
