// Cunninghamia-MSC top

module msc #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        hresetn,

    input  logic [31:0] s_tile_tdata,
    input  logic        s_tile_tvalid,
    output logic        s_tile_tready,
    input  logic        s_tile_tlast,
    input  logic [1:0]  s_tile_tuser,

    input  logic [31:0] s_ref_tdata,
    input  logic        s_ref_tvalid,
    output logic        s_ref_tready,
    input  logic        s_ref_tlast,
    input  logic        s_ref_tuser,

    input  logic [47:0] enc_pos,
    input  logic        enc_valid,
    output logic        enc_ready,

    output logic [15:0] m_out_tdata,
    output logic        m_out_tvalid,
    input  logic        m_out_tready,
    output logic        m_out_tlast,
    output logic [3:0]  m_out_tuser,

    input  logic        ahb_hsel,
    input  logic [12:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic        ahb_irq,

    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

    // Resets
    logic core_rst_n;
    logic bus_rst_n;

    msc_reset_sync core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    // hresetn is released just after a rising edge of hclk and is timed as an
    // hclk input, so one stage cannot go metastable, and the bus is served
    // from the second hclk edge after the release.
    msc_reset_sync #(
        .STAGES (1)
    ) bus_reset (
        .clk       (hclk),
        .rst_n_in  (hresetn),
        .scan_mode (scan_mode),
        .rst_n_out (bus_rst_n)
    );

    // Tile buffer ports
    logic [3:0]       tile_port0_enable;
    logic [3:0]       tile_port0_write;
    logic [3:0][8:0]  tile_port0_address;
    logic [3:0][31:0] tile_port0_write_data;
    logic [3:0][31:0] tile_port0_read_data;
    logic [3:0]       tile_port1_enable;
    logic [3:0][8:0]  tile_port1_address;
    logic [3:0][31:0] tile_port1_read_data;

    // Reference buffer ports
    logic [1:0]       reference_port0_enable;
    logic [1:0]       reference_port0_write;
    logic [1:0][8:0]  reference_port0_address;
    logic [1:0][31:0] reference_port0_write_data;
    logic [1:0][31:0] reference_port0_read_data;
    logic [1:0]       reference_port1_enable;
    logic [1:0][8:0]  reference_port1_address;
    logic [1:0][31:0] reference_port1_read_data;
    logic [1:0]       correlator_port1_enable;
    logic [1:0][8:0]  correlator_port1_address;
    logic [1:0]       feather_port1_enable;
    logic [1:0][8:0]  feather_port1_address;
    logic             correlator_busy;

    // Grid ports
    logic [1:0]       grid_port0_enable;
    logic [1:0]       grid_port0_write;
    logic [1:0][8:0]  grid_port0_address;
    logic [31:0]      grid_port0_write_data;
    logic [1:0][31:0] grid_port0_read_data;
    logic [1:0]       grid_port1_enable;
    logic [1:0][8:0]  grid_port1_address;
    logic [1:0][31:0] grid_port1_read_data;

    // Exposure settings and sequencing
    logic             exposure_active;
    logic             has_predecessor;
    logic             parameters_valid;
    logic [2:0][9:0]  row_prediction_x;
    logic [2:0][9:0]  row_prediction_y;
    logic [2:0][15:0] row_centre_grid_x;
    logic [2:0][15:0] row_centre_grid_y;
    logic [8:0]       deblur_c0;
    logic [8:0]       deblur_c1;
    logic [8:0]       deblur_c2;
    logic [19:0]      flat_threshold;
    logic [19:0]      curve_threshold;
    logic [1:0]       half_free;

    logic             fill_done;
    logic [3:0]       fill_done_tile;
    logic             fill_done_feather;
    logic             fill_done_offset_valid;
    logic [9:0]       fill_done_offset_x;
    logic [9:0]       fill_done_offset_y;
    logic             source_abort;
    logic             tile_error;
    logic             reference_error;
    logic             flat_tile;

    logic             warp_start_valid;
    logic             warp_start_ready;
    logic [3:0]       warp_tile;
    logic [9:0]       warp_offset_x;
    logic [9:0]       warp_offset_y;
    logic             warp_feather;
    logic             warp_half_released;
    logic             warp_released_half;
    logic             warp_tile_sent;
    logic             stall_cycle;

    // Source side
    msc_source #(
        .LANES (LANES)
    ) source (
        .clk                        (clk),
        .rst_n                      (core_rst_n),
        .scan_mode                  (scan_mode),
        .s_tile_tdata               (s_tile_tdata),
        .s_tile_tvalid              (s_tile_tvalid),
        .s_tile_tready              (s_tile_tready),
        .s_tile_tlast               (s_tile_tlast),
        .s_tile_tuser               (s_tile_tuser),
        .s_ref_tdata                (s_ref_tdata),
        .s_ref_tvalid               (s_ref_tvalid),
        .s_ref_tready               (s_ref_tready),
        .s_ref_tlast                (s_ref_tlast),
        .s_ref_tuser                (s_ref_tuser),
        .exposure_active            (exposure_active),
        .has_predecessor            (has_predecessor),
        .parameters_valid           (parameters_valid),
        .row_prediction_x           (row_prediction_x),
        .row_prediction_y           (row_prediction_y),
        .row_centre_grid_x          (row_centre_grid_x),
        .row_centre_grid_y          (row_centre_grid_y),
        .deblur_c0                  (deblur_c0),
        .deblur_c1                  (deblur_c1),
        .deblur_c2                  (deblur_c2),
        .flat_threshold             (flat_threshold),
        .curve_threshold            (curve_threshold),
        .half_free                  (half_free),
        .fill_done                  (fill_done),
        .fill_done_tile             (fill_done_tile),
        .fill_done_feather          (fill_done_feather),
        .fill_done_offset_valid     (fill_done_offset_valid),
        .fill_done_offset_x         (fill_done_offset_x),
        .fill_done_offset_y         (fill_done_offset_y),
        .abort                      (source_abort),
        .tile_error                 (tile_error),
        .reference_error            (reference_error),
        .flat_tile                  (flat_tile),
        .tile_port0_enable          (tile_port0_enable),
        .tile_port0_write           (tile_port0_write),
        .tile_port0_address         (tile_port0_address),
        .tile_port0_write_data      (tile_port0_write_data),
        .tile_port0_read_data       (tile_port0_read_data),
        .reference_port0_enable     (reference_port0_enable),
        .reference_port0_write      (reference_port0_write),
        .reference_port0_address    (reference_port0_address),
        .reference_port0_write_data (reference_port0_write_data),
        .reference_port0_read_data  (reference_port0_read_data),
        .reference_port1_enable     (correlator_port1_enable),
        .reference_port1_address    (correlator_port1_address),
        .reference_port1_read_data  (reference_port1_read_data),
        .correlator_busy            (correlator_busy)
    );

    // Warp engine
    msc_warp warp (
        .clk                       (clk),
        .rst_n                     (core_rst_n),
        .scan_mode                 (scan_mode),
        .start_valid               (warp_start_valid),
        .start_ready               (warp_start_ready),
        .start_tile                (warp_tile),
        .start_offset_x            (warp_offset_x),
        .start_offset_y            (warp_offset_y),
        .start_feather             (warp_feather),
        .half_released             (warp_half_released),
        .released_half             (warp_released_half),
        .tile_sent                 (warp_tile_sent),
        .stall_cycle               (stall_cycle),
        .grid_port1_enable         (grid_port1_enable),
        .grid_port1_address        (grid_port1_address),
        .grid_port1_read_data      (grid_port1_read_data),
        .tile_port1_enable         (tile_port1_enable),
        .tile_port1_address        (tile_port1_address),
        .tile_port1_read_data      (tile_port1_read_data),
        .reference_port1_enable    (feather_port1_enable),
        .reference_port1_address   (feather_port1_address),
        .reference_port1_read_data (reference_port1_read_data),
        .m_out_tdata               (m_out_tdata),
        .m_out_tvalid              (m_out_tvalid),
        .m_out_tready              (m_out_tready),
        .m_out_tlast               (m_out_tlast),
        .m_out_tuser               (m_out_tuser)
    );

    // Bridge, registers, predictor and sequencer
    msc_control control (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .hclk                   (hclk),
        .hresetn                (bus_rst_n),
        .scan_mode              (scan_mode),
        .enc_pos                (enc_pos),
        .enc_valid              (enc_valid),
        .enc_ready              (enc_ready),
        .ahb_hsel               (ahb_hsel),
        .ahb_haddr              (ahb_haddr),
        .ahb_htrans             (ahb_htrans),
        .ahb_hwrite             (ahb_hwrite),
        .ahb_hsize              (ahb_hsize),
        .ahb_hwdata             (ahb_hwdata),
        .ahb_hready             (ahb_hready),
        .ahb_hrdata             (ahb_hrdata),
        .ahb_hreadyout          (ahb_hreadyout),
        .ahb_hresp              (ahb_hresp),
        .ahb_irq                (ahb_irq),
        .exposure_active        (exposure_active),
        .has_predecessor        (has_predecessor),
        .parameters_valid       (parameters_valid),
        .row_prediction_x       (row_prediction_x),
        .row_prediction_y       (row_prediction_y),
        .row_centre_grid_x      (row_centre_grid_x),
        .row_centre_grid_y      (row_centre_grid_y),
        .deblur_c0              (deblur_c0),
        .deblur_c1              (deblur_c1),
        .deblur_c2              (deblur_c2),
        .flat_threshold         (flat_threshold),
        .curve_threshold        (curve_threshold),
        .half_free              (half_free),
        .fill_done              (fill_done),
        .fill_done_tile         (fill_done_tile),
        .fill_done_feather      (fill_done_feather),
        .fill_done_offset_valid (fill_done_offset_valid),
        .fill_done_offset_x     (fill_done_offset_x),
        .fill_done_offset_y     (fill_done_offset_y),
        .source_abort           (source_abort),
        .tile_error             (tile_error),
        .reference_error        (reference_error),
        .flat_tile              (flat_tile),
        .warp_start_valid       (warp_start_valid),
        .warp_start_ready       (warp_start_ready),
        .warp_tile              (warp_tile),
        .warp_offset_x          (warp_offset_x),
        .warp_offset_y          (warp_offset_y),
        .warp_feather           (warp_feather),
        .warp_half_released     (warp_half_released),
        .warp_released_half     (warp_released_half),
        .warp_tile_sent         (warp_tile_sent),
        .stall_cycle            (stall_cycle),
        .grid_port0_enable      (grid_port0_enable),
        .grid_port0_write       (grid_port0_write),
        .grid_port0_address     (grid_port0_address),
        .grid_port0_write_data  (grid_port0_write_data),
        .grid_port0_read_data   (grid_port0_read_data)
    );

    // Reference port 1 belongs to the correlator while it runs
    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            reference_port1_enable[bank]  = correlator_busy ? correlator_port1_enable[bank] : feather_port1_enable[bank];
            reference_port1_address[bank] = correlator_busy ? correlator_port1_address[bank] : feather_port1_address[bank];
        end
    end

    // Tile buffer banks
    for (genvar bank = 0; bank < 4; bank++) begin : tile_bank
        msc_sram memory (
            .clk              (clk),
            .scan_mode        (scan_mode),
            .port0_enable     (tile_port0_enable[bank]),
            .port0_write      (tile_port0_write[bank]),
            .port0_byte_mask  (4'hf),
            .port0_address    (tile_port0_address[bank]),
            .port0_write_data (tile_port0_write_data[bank]),
            .port0_read_data  (tile_port0_read_data[bank]),
            .port1_enable     (tile_port1_enable[bank]),
            .port1_address    (tile_port1_address[bank]),
            .port1_read_data  (tile_port1_read_data[bank])
        );
    end

    // Reference banks, even rows in bank 0
    for (genvar bank = 0; bank < 2; bank++) begin : reference_bank
        msc_sram memory (
            .clk              (clk),
            .scan_mode        (scan_mode),
            .port0_enable     (reference_port0_enable[bank]),
            .port0_write      (reference_port0_write[bank]),
            .port0_byte_mask  (4'hf),
            .port0_address    (reference_port0_address[bank]),
            .port0_write_data (reference_port0_write_data[bank]),
            .port0_read_data  (reference_port0_read_data[bank]),
            .port1_enable     (reference_port1_enable[bank]),
            .port1_address    (reference_port1_address[bank]),
            .port1_read_data  (reference_port1_read_data[bank])
        );
    end

    // Grid banks, even node rows in bank 0
    for (genvar bank = 0; bank < 2; bank++) begin : grid_bank
        msc_sram memory (
            .clk              (clk),
            .scan_mode        (scan_mode),
            .port0_enable     (grid_port0_enable[bank]),
            .port0_write      (grid_port0_write[bank]),
            .port0_byte_mask  (4'hf),
            .port0_address    (grid_port0_address[bank]),
            .port0_write_data (grid_port0_write_data),
            .port0_read_data  (grid_port0_read_data[bank]),
            .port1_enable     (grid_port1_enable[bank]),
            .port1_address    (grid_port1_address[bank]),
            .port1_read_data  (grid_port1_read_data[bank])
        );
    end

endmodule
