// Source side

module msc_source #(
    parameter int LANES = 15
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_mode,

    input  logic [31:0]      s_tile_tdata,
    input  logic             s_tile_tvalid,
    output logic             s_tile_tready,
    input  logic             s_tile_tlast,
    input  logic [1:0]       s_tile_tuser,

    input  logic [31:0]      s_ref_tdata,
    input  logic             s_ref_tvalid,
    output logic             s_ref_tready,
    input  logic             s_ref_tlast,
    input  logic             s_ref_tuser,

    input  logic             exposure_active,
    input  logic             has_predecessor,
    input  logic             parameters_valid,
    input  logic [2:0][9:0]  row_prediction_x,
    input  logic [2:0][9:0]  row_prediction_y,
    input  logic [2:0][15:0] row_centre_grid_x,
    input  logic [2:0][15:0] row_centre_grid_y,
    input  logic [8:0]       deblur_c0,
    input  logic [8:0]       deblur_c1,
    input  logic [8:0]       deblur_c2,
    input  logic [19:0]      flat_threshold,
    input  logic [19:0]      curve_threshold,
    input  logic [1:0]       half_free,

    output logic             fill_done,
    output logic [3:0]       fill_done_tile,
    output logic             fill_done_feather,
    output logic             fill_done_offset_valid,
    output logic [9:0]       fill_done_offset_x,
    output logic [9:0]       fill_done_offset_y,
    output logic             abort,
    output logic             tile_error,
    output logic             reference_error,
    output logic             flat_tile,

    output logic [3:0]       tile_port0_enable,
    output logic [3:0]       tile_port0_write,
    output logic [3:0][8:0]  tile_port0_address,
    output logic [3:0][31:0] tile_port0_write_data,
    input  logic [3:0][31:0] tile_port0_read_data,

    output logic [1:0]       reference_port0_enable,
    output logic [1:0]       reference_port0_write,
    output logic [1:0][8:0]  reference_port0_address,
    output logic [1:0][31:0] reference_port0_write_data,
    input  logic [1:0][31:0] reference_port0_read_data,
    output logic [1:0]       reference_port1_enable,
    output logic [1:0][8:0]  reference_port1_address,
    input  logic [1:0][31:0] reference_port1_read_data,
    output logic             correlator_busy
);

    logic             beat_valid;
    logic [31:0]      beat_data;
    logic [5:0]       beat_row;
    logic [3:0]       beat_column;
    logic             beat_half;
    logic             beat_last;
    logic             last_written;

    logic             word_strobe;
    logic             word_last;
    logic [31:0]      word_data;
    logic [3:0]       fill_enable;
    logic [8:0]       fill_address;

    logic [1:0]       tile_row;
    logic             correlation_start;
    logic             correlation_done;
    logic             correlation_flat;
    logic             readback;
    logic [3:0]       readback_enable;
    logic [8:0]       readback_address;
    logic [1:0]       correlator_port0_enable;
    logic [1:0][8:0]  correlator_port0_address;

    logic             reference_ready;
    logic             reference_abort;
    logic             abort_skip_reference;
    logic             reference_taken;
    logic             reference_wanted;
    logic             first_tile_taken;
    logic [1:0]       load_enable;
    logic [8:0]       load_address;
    logic [31:0]      load_data;

    msc_tile_input tile_input (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .s_tile_tdata           (s_tile_tdata),
        .s_tile_tvalid          (s_tile_tvalid),
        .s_tile_tready          (s_tile_tready),
        .s_tile_tlast           (s_tile_tlast),
        .s_tile_tuser           (s_tile_tuser),
        .exposure_active        (exposure_active),
        .has_predecessor        (has_predecessor),
        .parameters_valid       (parameters_valid),
        .half_free              (half_free),
        .reference_ready        (reference_ready),
        .reference_abort        (reference_abort),
        .reference_taken        (reference_taken),
        .reference_wanted       (reference_wanted),
        .first_tile_taken       (first_tile_taken),
        .beat_valid             (beat_valid),
        .beat_data              (beat_data),
        .beat_row               (beat_row),
        .beat_column            (beat_column),
        .beat_half              (beat_half),
        .beat_last              (beat_last),
        .last_written           (last_written),
        .tile_row               (tile_row),
        .correlation_start      (correlation_start),
        .correlation_done       (correlation_done),
        .correlation_flat       (correlation_flat),
        .fill_done              (fill_done),
        .fill_done_tile         (fill_done_tile),
        .fill_done_feather      (fill_done_feather),
        .fill_done_offset_valid (fill_done_offset_valid),
        .abort                  (abort),
        .abort_skip_reference   (abort_skip_reference),
        .tile_error             (tile_error),
        .flat_tile              (flat_tile)
    );

    msc_deblur deblur (
        .clk           (clk),
        .rst_n         (rst_n),
        .deblur_c0     (deblur_c0),
        .deblur_c1     (deblur_c1),
        .deblur_c2     (deblur_c2),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_row      (beat_row),
        .beat_column   (beat_column),
        .beat_half     (beat_half),
        .beat_last     (beat_last),
        .word_strobe   (word_strobe),
        .word_last     (word_last),
        .word_data     (word_data),
        .last_written  (last_written),
        .write_enable  (fill_enable),
        .write_address (fill_address)
    );

    msc_reference_input reference_input (
        .clk               (clk),
        .rst_n             (rst_n),
        .s_ref_tdata       (s_ref_tdata),
        .s_ref_tvalid      (s_ref_tvalid),
        .s_ref_tready      (s_ref_tready),
        .s_ref_tlast       (s_ref_tlast),
        .s_ref_tuser       (s_ref_tuser),
        .exposure_active   (exposure_active),
        .abort             (abort),
        .abort_skip        (abort_skip_reference),
        .half_free         (half_free),
        .fill_done         (fill_done),
        .fill_done_feather (fill_done_feather),
        .fill_done_half    (fill_done_tile[0]),
        .reference_taken   (reference_taken),
        .reference_wanted  (reference_wanted),
        .first_tile_taken  (first_tile_taken),
        .reference_ready   (reference_ready),
        .reference_abort   (reference_abort),
        .reference_error   (reference_error),
        .write_enable      (load_enable),
        .write_address     (load_address),
        .write_data        (load_data)
    );

    msc_correlator #(
        .LANES (LANES)
    ) correlator (
        .clk                       (clk),
        .rst_n                     (rst_n),
        .scan_mode                 (scan_mode),
        .start                     (correlation_start),
        .abort                     (abort),
        .tile_row                  (tile_row),
        .tile_half                 (beat_half),
        .row_prediction_x          (row_prediction_x),
        .row_prediction_y          (row_prediction_y),
        .row_centre_grid_x         (row_centre_grid_x),
        .row_centre_grid_y         (row_centre_grid_y),
        .flat_threshold            (flat_threshold),
        .curve_threshold           (curve_threshold),
        .word_strobe               (word_strobe),
        .word_last                 (word_last),
        .word_data                 (word_data),
        .busy                      (correlator_busy),
        .readback                  (readback),
        .tile_read_enable          (readback_enable),
        .tile_read_address         (readback_address),
        .tile_read_data            (tile_port0_read_data),
        .reference_port0_enable    (correlator_port0_enable),
        .reference_port0_address   (correlator_port0_address),
        .reference_port0_read_data (reference_port0_read_data),
        .reference_port1_enable    (reference_port1_enable),
        .reference_port1_address   (reference_port1_address),
        .reference_port1_read_data (reference_port1_read_data),
        .done                      (correlation_done),
        .flat                      (correlation_flat),
        .offset_x                  (fill_done_offset_x),
        .offset_y                  (fill_done_offset_y)
    );

    // Share tile port 0 between the fill and the read-back passes
    assign tile_port0_enable = fill_enable | readback_enable;
    assign tile_port0_write  = fill_enable;

    for (genvar bank = 0; bank < 4; bank++) begin : tile_port
        assign tile_port0_address[bank]    = readback ? readback_address : fill_address;
        assign tile_port0_write_data[bank] = word_data;
    end

    // Share reference port 0 between the load and the correlator
    assign reference_port0_enable = load_enable | correlator_port0_enable;
    assign reference_port0_write  = load_enable;

    for (genvar bank = 0; bank < 2; bank++) begin : reference_port
        assign reference_port0_address[bank]    = correlator_busy ? correlator_port0_address[bank] : load_address;
        assign reference_port0_write_data[bank] = load_data;
    end

endmodule
