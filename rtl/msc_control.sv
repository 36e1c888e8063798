// Control unit

module msc_control (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             hclk,
    input  logic             hresetn,
    input  logic             scan_mode,

    input  logic [47:0]      enc_pos,
    input  logic             enc_valid,
    output logic             enc_ready,

    input  logic             ahb_hsel,
    input  logic [12:0]      ahb_haddr,
    input  logic [1:0]       ahb_htrans,
    input  logic             ahb_hwrite,
    input  logic [2:0]       ahb_hsize,
    input  logic [31:0]      ahb_hwdata,
    input  logic             ahb_hready,
    output logic [31:0]      ahb_hrdata,
    output logic             ahb_hreadyout,
    output logic             ahb_hresp,
    output logic             ahb_irq,

    output logic             exposure_active,
    output logic             has_predecessor,
    output logic             parameters_valid,
    output logic [2:0][9:0]  row_prediction_x,
    output logic [2:0][9:0]  row_prediction_y,
    output logic [2:0][15:0] row_centre_grid_x,
    output logic [2:0][15:0] row_centre_grid_y,
    output logic [8:0]       deblur_c0,
    output logic [8:0]       deblur_c1,
    output logic [8:0]       deblur_c2,
    output logic [19:0]      flat_threshold,
    output logic [19:0]      curve_threshold,
    output logic [1:0]       half_free,

    input  logic             fill_done,
    input  logic [3:0]       fill_done_tile,
    input  logic             fill_done_feather,
    input  logic             fill_done_offset_valid,
    input  logic [9:0]       fill_done_offset_x,
    input  logic [9:0]       fill_done_offset_y,
    input  logic             source_abort,
    input  logic             tile_error,
    input  logic             reference_error,
    input  logic             flat_tile,

    output logic             warp_start_valid,
    input  logic             warp_start_ready,
    output logic [3:0]       warp_tile,
    output logic [9:0]       warp_offset_x,
    output logic [9:0]       warp_offset_y,
    output logic             warp_feather,
    input  logic             warp_half_released,
    input  logic             warp_released_half,
    input  logic             warp_tile_sent,
    input  logic             stall_cycle,

    output logic [1:0]       grid_port0_enable,
    output logic [1:0]       grid_port0_write,
    output logic [1:0][8:0]  grid_port0_address,
    output logic [31:0]      grid_port0_write_data,
    input  logic [1:0][31:0] grid_port0_read_data
);

    // Bridge handshake
    logic        request;
    logic        request_register;
    logic [9:0]  request_word;
    logic        request_write;
    logic [31:0] request_write_data;
    logic        acknowledge;
    logic        response_error;
    logic [31:0] response_read_data;
    logic        core_ready;
    logic        interrupt;

    // Register access
    logic        register_write;
    logic [31:0] register_read_data;

    // Exposure events and settings
    logic             ctrl_enable;
    logic             new_sequence;
    logic             next_predecessor;
    logic             encoder_transfer;
    logic             exposure_finish;
    logic             finish_aborted;
    logic [15:0]      scale;
    logic [15:0]      step;
    logic [2:0][9:0]  row_offset_x;
    logic [2:0][9:0]  row_offset_y;
    logic [2:0][9:0]  stored_offset_x;
    logic [2:0][9:0]  stored_offset_y;
    logic             centre_enable;
    logic [8:0]       centre_address;

    msc_bridge_ahb bridge_ahb (
        .hclk               (hclk),
        .hresetn            (hresetn),
        .scan_mode          (scan_mode),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hresp          (ahb_hresp),
        .ahb_irq            (ahb_irq),
        .request            (request),
        .request_register   (request_register),
        .request_word       (request_word),
        .request_write      (request_write),
        .request_write_data (request_write_data),
        .acknowledge        (acknowledge),
        .response_error     (response_error),
        .response_read_data (response_read_data),
        .core_ready         (core_ready),
        .interrupt          (interrupt)
    );

    msc_bridge_core bridge_core (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_mode            (scan_mode),
        .request              (request),
        .request_register     (request_register),
        .request_word         (request_word),
        .request_write        (request_write),
        .acknowledge          (acknowledge),
        .response_error       (response_error),
        .response_read_data   (response_read_data),
        .core_ready           (core_ready),
        .register_write       (register_write),
        .register_read_data   (register_read_data),
        .exposure_active      (exposure_active),
        .centre_enable        (centre_enable),
        .centre_address       (centre_address),
        .grid_port0_enable    (grid_port0_enable),
        .grid_port0_write     (grid_port0_write),
        .grid_port0_address   (grid_port0_address),
        .grid_port0_read_data (grid_port0_read_data)
    );

    // Grid writes take their data from the bridge, held while the request is up
    assign grid_port0_write_data = request_write_data;

    msc_registers registers (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_mode           (scan_mode),
        .register_write      (register_write),
        .register_index      (request_word[3:0]),
        .register_write_data (request_write_data[26:0]),
        .register_read_data  (register_read_data),
        .encoder_transfer    (encoder_transfer),
        .exposure_active     (exposure_active),
        .exposure_finish     (exposure_finish),
        .finish_aborted      (finish_aborted),
        .next_predecessor    (next_predecessor),
        .stored_offset_x     (stored_offset_x),
        .stored_offset_y     (stored_offset_y),
        .stall_cycle         (stall_cycle),
        .flat_tile           (flat_tile),
        .tile_error          (tile_error),
        .reference_error     (reference_error),
        .ctrl_enable         (ctrl_enable),
        .new_sequence        (new_sequence),
        .deblur_c0           (deblur_c0),
        .deblur_c1           (deblur_c1),
        .deblur_c2           (deblur_c2),
        .scale               (scale),
        .step                (step),
        .flat_threshold      (flat_threshold),
        .curve_threshold     (curve_threshold),
        .interrupt           (interrupt)
    );

    msc_predictor predictor (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_mode         (scan_mode),
        .encoder_transfer  (encoder_transfer),
        .enc_pos           (enc_pos),
        .scale             (scale),
        .step              (step),
        .new_sequence      (new_sequence),
        .exposure_finish   (exposure_finish),
        .finish_aborted    (finish_aborted),
        .row_offset_x      (row_offset_x),
        .row_offset_y      (row_offset_y),
        .centre_enable     (centre_enable),
        .centre_address    (centre_address),
        .centre_read_data  (grid_port0_read_data[0]),
        .has_predecessor   (has_predecessor),
        .next_predecessor  (next_predecessor),
        .parameters_valid  (parameters_valid),
        .row_prediction_x  (row_prediction_x),
        .row_prediction_y  (row_prediction_y),
        .row_centre_grid_x (row_centre_grid_x),
        .row_centre_grid_y (row_centre_grid_y),
        .stored_offset_x   (stored_offset_x),
        .stored_offset_y   (stored_offset_y)
    );

    msc_sequencer sequencer (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .ctrl_enable            (ctrl_enable),
        .enc_valid              (enc_valid),
        .enc_ready              (enc_ready),
        .encoder_transfer       (encoder_transfer),
        .exposure_active        (exposure_active),
        .exposure_finish        (exposure_finish),
        .finish_aborted         (finish_aborted),
        .has_predecessor        (has_predecessor),
        .row_prediction_x       (row_prediction_x),
        .row_prediction_y       (row_prediction_y),
        .row_offset_x           (row_offset_x),
        .row_offset_y           (row_offset_y),
        .half_free              (half_free),
        .fill_done              (fill_done),
        .fill_done_tile         (fill_done_tile),
        .fill_done_feather      (fill_done_feather),
        .fill_done_offset_valid (fill_done_offset_valid),
        .fill_done_offset_x     (fill_done_offset_x),
        .fill_done_offset_y     (fill_done_offset_y),
        .source_abort           (source_abort),
        .warp_start_valid       (warp_start_valid),
        .warp_start_ready       (warp_start_ready),
        .warp_tile              (warp_tile),
        .warp_offset_x          (warp_offset_x),
        .warp_offset_y          (warp_offset_y),
        .warp_feather           (warp_feather),
        .warp_half_released     (warp_half_released),
        .warp_released_half     (warp_released_half),
        .warp_tile_sent         (warp_tile_sent)
    );

endmodule
