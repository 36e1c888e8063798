// Control and status registers

module msc_registers (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_mode,

    input  logic            register_write,
    input  logic [3:0]      register_index,
    input  logic [26:0]     register_write_data,
    output logic [31:0]     register_read_data,

    input  logic            encoder_transfer,
    input  logic            exposure_active,
    input  logic            exposure_finish,
    input  logic            finish_aborted,
    input  logic            next_predecessor,
    input  logic [2:0][9:0] stored_offset_x,
    input  logic [2:0][9:0] stored_offset_y,
    input  logic            stall_cycle,
    input  logic            flat_tile,
    input  logic            tile_error,
    input  logic            reference_error,

    output logic            ctrl_enable,
    output logic            new_sequence,
    output logic [8:0]      deblur_c0,
    output logic [8:0]      deblur_c1,
    output logic [8:0]      deblur_c2,
    output logic [15:0]     scale,
    output logic [15:0]     step,
    output logic [19:0]     flat_threshold,
    output logic [19:0]     curve_threshold,
    output logic            interrupt
);

    localparam logic [3:0] CTRL            = 4'h0;
    localparam logic [3:0] STATUS          = 4'h1;
    localparam logic [3:0] DEBLUR          = 4'h2;
    localparam logic [3:0] SCALE           = 4'h3;
    localparam logic [3:0] STEP            = 4'h4;
    localparam logic [3:0] FLAT_THRESHOLD  = 4'h5;
    localparam logic [3:0] CURVE_THRESHOLD = 4'h6;
    localparam logic [3:0] EXPOSURES       = 4'h7;
    localparam logic [3:0] FLAT_TILES      = 4'h8;
    localparam logic [3:0] ERRORS          = 4'h9;
    localparam logic [3:0] STALLS          = 4'hA;
    localparam logic [3:0] CYCLES          = 4'hB;
    localparam logic [3:0] OFFSET0         = 4'hC;
    localparam logic [3:0] OFFSET1         = 4'hD;
    localparam logic [3:0] OFFSET2         = 4'hE;
    localparam logic [3:0] IRQ_STATUS      = 4'hF;

    logic        done_irq_enable;
    logic        error_irq_enable;
    logic [26:0] deblur_setting;
    logic [15:0] scale_setting;
    logic [15:0] step_setting;
    logic [19:0] flat_setting;
    logic [19:0] curve_setting;

    logic [31:0] exposure_count;
    logic [31:0] flat_tile_count;
    logic [15:0] tile_error_count;
    logic [15:0] reference_error_count;
    logic [15:0] stall_count;
    logic [31:0] cycle_count;
    logic [15:0] running_stalls;
    logic [31:0] running_cycles;
    logic        irq_done;
    logic        irq_error;

    // Increment by bytes to keep each carry chain at eight bits
    function automatic logic [31:0] increment(input logic [31:0] value);
        logic [31:0] result;
        logic        carry;
        carry = 1'b1;
        for (int part = 0; part < 4; part++) begin
            result[8 * part +: 8] = value[8 * part +: 8] + {7'd0, carry};
            carry = carry & (&value[8 * part +: 8]);
        end
        return result;
    endfunction

    // Decode the writes
    logic [15:0] write_select;

    always_comb begin
        write_select = '0;
        write_select[register_index] = register_write;
    end

    assign new_sequence = write_select[CTRL] & register_write_data[1];

    // Write CTRL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_enable      <= 1'b0;
            done_irq_enable  <= 1'b0;
            error_irq_enable <= 1'b0;
        end else if (write_select[CTRL]) begin
            ctrl_enable      <= register_write_data[0];
            done_irq_enable  <= register_write_data[2];
            error_irq_enable <= register_write_data[3];
        end
    end

    // Write the exposure settings
    // DEBLUR and FLAT_THRESHOLD reset to non-zero values on the free clock,
    // so that they also load in a cycle-based simulation whose rst_n is low
    // from time zero and so never falls.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deblur_setting <= 27'h40;
            flat_setting   <= 20'd2304;
        end else begin
            if (write_select[DEBLUR]) begin
                deblur_setting <= register_write_data[26:0];
            end

            if (write_select[FLAT_THRESHOLD]) begin
                flat_setting <= register_write_data[19:0];
            end
        end
    end

    logic scale_clk;
    logic step_clk;
    logic curve_threshold_clk;

    msc_clock_gate scale_gate (
        .clk_in      (clk),
        .enable      (write_select[SCALE]),
        .test_enable (scan_mode),
        .clk_out     (scale_clk)
    );

    msc_clock_gate step_gate (
        .clk_in      (clk),
        .enable      (write_select[STEP]),
        .test_enable (scan_mode),
        .clk_out     (step_clk)
    );

    msc_clock_gate curve_threshold_gate (
        .clk_in      (clk),
        .enable      (write_select[CURVE_THRESHOLD]),
        .test_enable (scan_mode),
        .clk_out     (curve_threshold_clk)
    );

    always_ff @(posedge scale_clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_setting <= '0;
        end else begin
            scale_setting <= register_write_data[15:0];
        end
    end

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_setting <= '0;
        end else begin
            step_setting <= register_write_data[15:0];
        end
    end

    always_ff @(posedge curve_threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            curve_setting <= '0;
        end else begin
            curve_setting <= register_write_data[19:0];
        end
    end

    // Latch the settings at the exposure start
    logic latched_clk;

    msc_clock_gate latched_gate (
        .clk_in      (clk),
        .enable      (encoder_transfer),
        .test_enable (scan_mode),
        .clk_out     (latched_clk)
    );

    always_ff @(posedge latched_clk) begin
        deblur_c0       <= deblur_setting[8:0];
        deblur_c1       <= deblur_setting[17:9];
        deblur_c2       <= deblur_setting[26:18];
        scale           <= scale_setting;
        step            <= step_setting;
        flat_threshold  <= flat_setting;
        curve_threshold <= curve_setting;
    end

    // Count cycles and stalls of the running exposure
    logic [31:0] cycles_next;
    logic [15:0] stalls_next;

    assign cycles_next = increment(running_cycles);
    assign stalls_next = running_stalls + {15'd0, stall_cycle};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_cycles <= '0;
            running_stalls <= '0;
        end else if (exposure_finish) begin
            running_cycles <= '0;
            running_stalls <= '0;
        end else if (exposure_active) begin
            running_cycles <= cycles_next;
            running_stalls <= stalls_next;
        end
    end

    // Record the exposure at its end
    logic finish_clk;

    msc_clock_gate finish_gate (
        .clk_in      (clk),
        .enable      (exposure_finish),
        .test_enable (scan_mode),
        .clk_out     (finish_clk)
    );

    always_ff @(posedge finish_clk or negedge rst_n) begin
        if (!rst_n) begin
            exposure_count <= '0;
            cycle_count    <= '0;
            stall_count    <= '0;
        end else begin
            exposure_count <= increment(exposure_count);
            cycle_count    <= cycles_next;
            stall_count    <= stalls_next;
        end
    end

    // Count flat tiles and stream errors
    logic flat_tiles_clk;

    msc_clock_gate flat_tiles_gate (
        .clk_in      (clk),
        .enable      (flat_tile),
        .test_enable (scan_mode),
        .clk_out     (flat_tiles_clk)
    );

    always_ff @(posedge flat_tiles_clk or negedge rst_n) begin
        if (!rst_n) begin
            flat_tile_count <= '0;
        end else begin
            flat_tile_count <= increment(flat_tile_count);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_error_count      <= '0;
            reference_error_count <= '0;
        end else begin
            if (tile_error && tile_error_count != 16'hffff) begin
                tile_error_count <= tile_error_count + 16'd1;
            end

            if (reference_error && reference_error_count != 16'hffff) begin
                reference_error_count <= reference_error_count + 16'd1;
            end
        end
    end

    // Raise the interrupt
    // An end in the same cycle as a clearing write keeps its flag set.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_done  <= 1'b0;
            irq_error <= 1'b0;
            interrupt <= 1'b0;
        end else begin
            irq_done  <= exposure_finish | (irq_done & ~(write_select[IRQ_STATUS] & register_write_data[0]));
            irq_error <= (exposure_finish & finish_aborted)
                       | (irq_error & ~(write_select[IRQ_STATUS] & register_write_data[1]));
            interrupt <= (irq_done & done_irq_enable) | (irq_error & error_irq_enable);
        end
    end

    // Read back
    function automatic logic [31:0] offset_word(input logic [9:0] x, input logic [9:0] y);
        return {{6{y[9]}}, y, {6{x[9]}}, x};
    endfunction

    always_comb begin
        case (register_index)
            CTRL:            register_read_data = {28'd0, error_irq_enable, done_irq_enable, 1'b0, ctrl_enable};
            STATUS:          register_read_data = {30'd0, next_predecessor & ~exposure_active, exposure_active};
            DEBLUR:          register_read_data = {5'd0, deblur_setting};
            SCALE:           register_read_data = {16'd0, scale_setting};
            STEP:            register_read_data = {16'd0, step_setting};
            FLAT_THRESHOLD:  register_read_data = {12'd0, flat_setting};
            CURVE_THRESHOLD: register_read_data = {12'd0, curve_setting};
            EXPOSURES:       register_read_data = exposure_count;
            FLAT_TILES:      register_read_data = flat_tile_count;
            ERRORS:          register_read_data = {reference_error_count, tile_error_count};
            STALLS:          register_read_data = {16'd0, stall_count};
            CYCLES:          register_read_data = cycle_count;
            OFFSET0:         register_read_data = offset_word(stored_offset_x[0], stored_offset_y[0]);
            OFFSET1:         register_read_data = offset_word(stored_offset_x[1], stored_offset_y[1]);
            OFFSET2:         register_read_data = offset_word(stored_offset_x[2], stored_offset_y[2]);
            default:         register_read_data = {30'd0, irq_error, irq_done};
        endcase
    end

endmodule
