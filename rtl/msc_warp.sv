// Warp engine

module msc_warp (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_mode,

    input  logic             start_valid,
    output logic             start_ready,
    input  logic [3:0]       start_tile,
    input  logic [9:0]       start_offset_x,
    input  logic [9:0]       start_offset_y,
    input  logic             start_feather,
    output logic             half_released,
    output logic             released_half,
    output logic             tile_sent,
    output logic             stall_cycle,

    output logic [1:0]       grid_port1_enable,
    output logic [1:0][8:0]  grid_port1_address,
    input  logic [1:0][31:0] grid_port1_read_data,

    output logic [3:0]       tile_port1_enable,
    output logic [3:0][8:0]  tile_port1_address,
    input  logic [3:0][31:0] tile_port1_read_data,

    output logic [1:0]       reference_port1_enable,
    output logic [1:0][8:0]  reference_port1_address,
    input  logic [1:0][31:0] reference_port1_read_data,

    output logic [15:0]      m_out_tdata,
    output logic             m_out_tvalid,
    input  logic             m_out_tready,
    output logic             m_out_tlast,
    output logic [3:0]       m_out_tuser
);

    // Size the buffer one entry above the pairs in flight between the issue
    // register and the buffer, so the hold never sets while the sink is ready.
    localparam int OUTPUT_DEPTH = 9;

    // Coordinate generator to issue stage
    logic            tile_half;
    logic            tile_feather;
    logic            pair_valid;
    logic            pair_last;
    logic [1:0][5:0] pair_x0;
    logic [1:0][4:0] pair_ax;
    logic [1:0][5:0] pair_y0;
    logic [1:0][4:0] pair_ay;
    logic            hold;
    logic            stall_stepper;
    logic            stall_interpolation;
    logic            stall_coordinate;

    // Issue stage to sampler
    logic            read_valid;
    logic            read_first;
    logic            read_split;
    logic            read_last;
    logic            read_feather;
    logic [1:0][2:0] read_column;
    logic [1:0][1:0] read_row;
    logic [1:0][4:0] read_ax;
    logic [1:0][4:0] read_ay;

    // Sampler to feather
    logic            data_valid;
    logic            data_last;
    logic            data_feather;
    logic            sample_valid;
    logic            sample_last;
    logic            sample_feather;
    logic [1:0][7:0] sample_pixel;

    // Feather to output buffer
    logic            out_valid;
    logic            out_last;
    logic [15:0]     out_data;
    logic            credit_return;

    msc_coordinate coordinate (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_mode            (scan_mode),
        .start_valid          (start_valid),
        .start_ready          (start_ready),
        .start_tile           (start_tile),
        .start_offset_x       (start_offset_x),
        .start_offset_y       (start_offset_y),
        .start_feather        (start_feather),
        .tile_issued          (half_released),
        .tile_half            (tile_half),
        .tile_feather         (tile_feather),
        .hold                 (hold),
        .stall_stepper        (stall_stepper),
        .stall_interpolation  (stall_interpolation),
        .stall_coordinate     (stall_coordinate),
        .grid_port1_enable    (grid_port1_enable),
        .grid_port1_address   (grid_port1_address),
        .grid_port1_read_data (grid_port1_read_data),
        .pair_valid           (pair_valid),
        .pair_last            (pair_last),
        .pair_x0              (pair_x0),
        .pair_ax              (pair_ax),
        .pair_y0              (pair_y0),
        .pair_ay              (pair_ay)
    );

    msc_issue #(
        .CREDITS (OUTPUT_DEPTH)
    ) issue (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_mode           (scan_mode),
        .pair_valid          (pair_valid),
        .pair_last           (pair_last),
        .pair_x0             (pair_x0),
        .pair_ax             (pair_ax),
        .pair_y0             (pair_y0),
        .pair_ay             (pair_ay),
        .tile_half           (tile_half),
        .tile_feather        (tile_feather),
        .credit_return       (credit_return),
        .hold                (hold),
        .stall_stepper       (stall_stepper),
        .stall_interpolation (stall_interpolation),
        .stall_coordinate    (stall_coordinate),
        .stall_cycle         (stall_cycle),
        .tile_port1_enable   (tile_port1_enable),
        .tile_port1_address  (tile_port1_address),
        .half_released       (half_released),
        .released_half       (released_half),
        .read_valid          (read_valid),
        .read_first          (read_first),
        .read_split          (read_split),
        .read_last           (read_last),
        .read_feather        (read_feather),
        .read_column         (read_column),
        .read_row            (read_row),
        .read_ax             (read_ax),
        .read_ay             (read_ay)
    );

    msc_sampler sampler (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_mode            (scan_mode),
        .read_valid           (read_valid),
        .read_first           (read_first),
        .read_split           (read_split),
        .read_last            (read_last),
        .read_feather         (read_feather),
        .read_column          (read_column),
        .read_row             (read_row),
        .read_ax              (read_ax),
        .read_ay              (read_ay),
        .tile_port1_read_data (tile_port1_read_data),
        .data_valid           (data_valid),
        .data_last            (data_last),
        .data_feather         (data_feather),
        .sample_valid         (sample_valid),
        .sample_last          (sample_last),
        .sample_feather       (sample_feather),
        .sample_pixel         (sample_pixel)
    );

    msc_feather feather (
        .clk                       (clk),
        .rst_n                     (rst_n),
        .data_valid                (data_valid),
        .data_last                 (data_last),
        .data_feather              (data_feather),
        .sample_valid              (sample_valid),
        .sample_last               (sample_last),
        .sample_feather            (sample_feather),
        .sample_pixel              (sample_pixel),
        .reference_port1_enable    (reference_port1_enable),
        .reference_port1_address   (reference_port1_address),
        .reference_port1_read_data (reference_port1_read_data),
        .out_valid                 (out_valid),
        .out_last                  (out_last),
        .out_data                  (out_data)
    );

    msc_output #(
        .DEPTH (OUTPUT_DEPTH)
    ) output_buffer (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .out_valid     (out_valid),
        .out_last      (out_last),
        .out_data      (out_data),
        .start_accept  (start_valid && start_ready),
        .start_tile    (start_tile),
        .credit_return (credit_return),
        .tile_sent     (tile_sent),
        .m_out_tdata   (m_out_tdata),
        .m_out_tvalid  (m_out_tvalid),
        .m_out_tready  (m_out_tready),
        .m_out_tlast   (m_out_tlast),
        .m_out_tuser   (m_out_tuser)
    );

endmodule
