// Differential clock-recovery bank, 512 channels
module dcr_bank
    import dcr_pkg::*;
#(
    parameter int ISSUE_INTERVAL = 2
) (
    // Core clock and reset (west)
    input  logic        clk,
    input  logic        rst_n,

    // Records from the packet classifier (west)
    input  logic        rec_valid,
    output logic        rec_ready,
    input  logic [63:0] rec_data,

    // Frequency words to the clock synthesizers (east)
    output logic        freq_valid,
    output logic [8:0]  freq_channel,
    output logic [31:0] freq_word,

    // AXI4-Lite registers (south)
    input  logic        axi_clk,
    input  logic        axi_aresetn,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic [2:0]  s_axi_awprot,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    input  logic [2:0]  s_axi_arprot,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    // Scan (south); chains are stitched after synthesis
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Synchronized resets
    logic core_rst_n;
    logic axi_rst_n;

    reset_sync u_core_reset (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_rst_n)
    );

    reset_sync u_axi_reset (
        .clk         (axi_clk),
        .reset_n_in  (axi_aresetn),
        .test_mode   (test_mode),
        .reset_n_out (axi_rst_n)
    );

    // Channel port between the register and core domains
    logic                    chan_req;
    logic                    chan_write;
    logic                    chan_subtract;
    logic [CHANNEL_BITS-1:0] chan_channel;
    logic [31:0]             chan_wdata;
    logic                    chan_ack;
    logic                    chan_busy;
    logic [31:0]             chan_rdata;
    logic                    core_ready;

    logic [PROFILES*128-1:0] profile_table;

    // State and covariance memories
    logic                    state_read_enable;
    logic [CHANNEL_BITS-1:0] state_read_address;
    logic [31:0]             phase_read_data;
    logic [31:0]             freq_read_data;
    logic [63:0]             cov_read_data;

    logic                    wb_valid;
    logic [CHANNEL_BITS-1:0] wb_channel;
    logic [31:0]             wb_phase;
    logic [31:0]             wb_freq;
    logic [63:0]             wb_cov;


    // Record intake, context and window memories
    localparam int POOL_ENTRIES = pool_entries(ISSUE_INTERVAL);

    logic                    ctx_read_enable;
    logic [CHANNEL_BITS-1:0] ctx_read_address;
    logic [31:0]             ctx_read_data;
    logic                    ctx_write_enable;
    logic [CHANNEL_BITS-1:0] ctx_write_address;
    logic [31:0]             ctx_write_data;
    logic [31:0]             ctx_write_mask;

    logic                    win_read_enable;
    logic [CHANNEL_BITS-1:0] win_read_address;
    logic [63:0]             window_read_data;
    logic                    win0_write_enable;
    logic                    win1_write_enable;
    logic [CHANNEL_BITS-1:0] win_write_address;
    logic [31:0]             win_write_data;
    logic [31:0]             win_write_mask;

    logic                    decide_valid;
    logic [CHANNEL_BITS-1:0] decide_channel;
    logic [PROFILE_BITS-1:0] decide_profile;
    logic [31:0]             decide_timestamp;
    logic                    decide_restart;
    logic                    decide_direct;
    logic [2:0]              decide_lanes;
    logic [4:0]              decide_lane_window;
    logic [9:0]              decide_lane_slot;
    logic [29:0]             decide_lane_gap;
    logic [4:0]              decide_lane_gap_reset;
    logic [$clog2(POOL_ENTRIES + 1)-1:0] pool_free;

    intake #(
        .ISSUE_INTERVAL (ISSUE_INTERVAL),
        .POOL_ENTRIES   (POOL_ENTRIES)
    ) u_intake (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .rec_valid             (rec_valid),
        .rec_ready             (rec_ready),
        .rec_data              (rec_data),
        .chan_req              (chan_req),
        .chan_write            (chan_write),
        .chan_subtract         (chan_subtract),
        .chan_channel          (chan_channel),
        .chan_wdata            (chan_wdata),
        .chan_ack              (chan_ack),
        .chan_busy             (chan_busy),
        .chan_rdata            (chan_rdata),
        .core_ready            (core_ready),
        .ctx_read_enable       (ctx_read_enable),
        .ctx_read_address      (ctx_read_address),
        .ctx_read_data         (ctx_read_data),
        .ctx_write_enable      (ctx_write_enable),
        .ctx_write_address     (ctx_write_address),
        .ctx_write_data        (ctx_write_data),
        .ctx_write_mask        (ctx_write_mask),
        .win_read_enable       (win_read_enable),
        .win_read_address      (win_read_address),
        .win0_write_enable     (win0_write_enable),
        .win1_write_enable     (win1_write_enable),
        .win_write_address     (win_write_address),
        .win_write_data        (win_write_data),
        .win_write_mask        (win_write_mask),
        .decide_valid          (decide_valid),
        .decide_channel        (decide_channel),
        .decide_profile        (decide_profile),
        .decide_timestamp      (decide_timestamp),
        .decide_restart        (decide_restart),
        .decide_direct         (decide_direct),
        .decide_lanes          (decide_lanes),
        .decide_lane_window    (decide_lane_window),
        .decide_lane_slot      (decide_lane_slot),
        .decide_lane_gap       (decide_lane_gap),
        .decide_lane_gap_reset (decide_lane_gap_reset),
        .pool_free             (pool_free)
    );

    sram_2p_512x32 u_ctx_ram (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .read_enable   (ctx_read_enable),
        .read_address  (ctx_read_address),
        .read_data     (ctx_read_data),
        .write_enable  (ctx_write_enable),
        .write_address (ctx_write_address),
        .write_data    (ctx_write_data),
        .write_mask    (ctx_write_mask)
    );

    sram_2p_512x32 u_win_ram0 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .read_enable   (win_read_enable),
        .read_address  (win_read_address),
        .read_data     (window_read_data[31:0]),
        .write_enable  (win0_write_enable),
        .write_address (win_write_address),
        .write_data    (win_write_data),
        .write_mask    (win_write_mask)
    );

    sram_2p_512x32 u_win_ram1 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .read_enable   (win_read_enable),
        .read_address  (win_read_address),
        .read_data     (window_read_data[63:32]),
        .write_enable  (win1_write_enable),
        .write_address (win_write_address),
        .write_data    (win_write_data),
        .write_mask    (win_write_mask)
    );

    // Issue
    logic                    issue_valid;
    logic [CHANNEL_BITS-1:0] issue_channel;
    logic [31:0]             issue_timestamp;
    logic                    issue_released;
    logic                    issue_restart;
    logic [5:0]              issue_gap;
    logic                    issue_gap_reset;
    logic                    issue_forward;
    logic [23:0]             issue_q_phase;
    logic [23:0]             issue_q_freq;
    logic [23:0]             issue_meas_noise;
    logic [23:0]             issue_init_var;
    logic [31:0]             issue_nominal;

    issue #(
        .ISSUE_INTERVAL (ISSUE_INTERVAL),
        .POOL_ENTRIES   (POOL_ENTRIES)
    ) u_issue (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .decide_valid          (decide_valid),
        .decide_channel        (decide_channel),
        .decide_profile        (decide_profile),
        .decide_timestamp      (decide_timestamp),
        .decide_restart        (decide_restart),
        .decide_direct         (decide_direct),
        .decide_lanes          (decide_lanes),
        .decide_lane_window    (decide_lane_window),
        .decide_lane_slot      (decide_lane_slot),
        .decide_lane_gap       (decide_lane_gap),
        .decide_lane_gap_reset (decide_lane_gap_reset),
        .window_read_data      (window_read_data),
        .profile_table         (profile_table),
        .pool_free             (pool_free),
        .issue_valid           (issue_valid),
        .issue_channel         (issue_channel),
        .issue_timestamp       (issue_timestamp),
        .issue_released        (issue_released),
        .issue_restart         (issue_restart),
        .issue_gap             (issue_gap),
        .issue_gap_reset       (issue_gap_reset),
        .issue_forward         (issue_forward),
        .issue_q_phase         (issue_q_phase),
        .issue_q_freq          (issue_q_freq),
        .issue_meas_noise      (issue_meas_noise),
        .issue_init_var        (issue_init_var),
        .issue_nominal         (issue_nominal),
        .state_read_enable     (state_read_enable),
        .state_read_address    (state_read_address)
    );

    sram_2p_512x32 u_phase_ram (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .read_enable   (state_read_enable),
        .read_address  (state_read_address),
        .read_data     (phase_read_data),
        .write_enable  (wb_valid),
        .write_address (wb_channel),
        .write_data    (wb_phase),
        .write_mask    ('1)
    );

    sram_2p_512x32 u_freq_ram (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .read_enable   (state_read_enable),
        .read_address  (state_read_address),
        .read_data     (freq_read_data),
        .write_enable  (wb_valid),
        .write_address (wb_channel),
        .write_data    (wb_freq),
        .write_mask    ('1)
    );

    sram_2p_512x32 u_cov_ram0 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .read_enable   (state_read_enable),
        .read_address  (state_read_address),
        .read_data     (cov_read_data[31:0]),
        .write_enable  (wb_valid),
        .write_address (wb_channel),
        .write_data    (wb_cov[31:0]),
        .write_mask    ('1)
    );

    sram_2p_512x32 u_cov_ram1 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .read_enable   (state_read_enable),
        .read_address  (state_read_address),
        .read_data     (cov_read_data[63:32]),
        .write_enable  (wb_valid),
        .write_address (wb_channel),
        .write_data    (wb_cov[63:32]),
        .write_mask    ('1)
    );

    // Filter
    logic                    out_valid;
    logic [CHANNEL_BITS-1:0] out_channel;
    logic [31:0]             out_word;

    filter #(
        .ISSUE_INTERVAL (ISSUE_INTERVAL)
    ) u_filter (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .issue_valid      (issue_valid),
        .issue_channel    (issue_channel),
        .issue_timestamp  (issue_timestamp),
        .issue_released   (issue_released),
        .issue_restart    (issue_restart),
        .issue_gap        (issue_gap),
        .issue_gap_reset  (issue_gap_reset),
        .issue_forward    (issue_forward),
        .issue_q_phase    (issue_q_phase),
        .issue_q_freq     (issue_q_freq),
        .issue_meas_noise (issue_meas_noise),
        .issue_init_var   (issue_init_var),
        .issue_nominal    (issue_nominal),
        .phase_read_data  (phase_read_data),
        .freq_read_data   (freq_read_data),
        .cov_read_data    (cov_read_data),
        .wb_valid         (wb_valid),
        .wb_channel       (wb_channel),
        .wb_phase         (wb_phase),
        .wb_freq          (wb_freq),
        .wb_cov           (wb_cov),
        .out_valid        (out_valid),
        .out_channel      (out_channel),
        .out_word         (out_word)
    );

    // Registers
    axi_regs #(
        .ISSUE_INTERVAL (ISSUE_INTERVAL)
    ) u_axi_regs (
        .axi_clk       (axi_clk),
        .axi_rst_n     (axi_rst_n),
        .scan_en       (scan_en),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awprot  (s_axi_awprot),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arprot  (s_axi_arprot),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .chan_req      (chan_req),
        .chan_write    (chan_write),
        .chan_subtract (chan_subtract),
        .chan_channel  (chan_channel),
        .chan_wdata    (chan_wdata),
        .chan_ack      (chan_ack),
        .chan_busy     (chan_busy),
        .chan_rdata    (chan_rdata),
        .core_ready    (core_ready),
        .profile_table (profile_table)
    );

    // Frequency port
    freq_output u_freq_output (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .out_valid    (out_valid),
        .out_channel  (out_channel),
        .out_word     (out_word),
        .freq_valid   (freq_valid),
        .freq_channel (freq_channel),
        .freq_word    (freq_word)
    );

    // Chains are stitched after synthesis
    assign scan_out = '0;

endmodule
