// Kalman filter pipeline, one record every ISSUE_INTERVAL cycles
// A record enters in cycle STATE_READ with its profile fields, meets its
// state from the SRAMs or the write-back history in cycle STATE_USE and
// leaves as a write-back and a frequency word in cycle STATE_WRITE. Every
// stage register is clocked through a gate that opens for a valid record.
module filter
    import dcr_pkg::*;
#(
    parameter int ISSUE_INTERVAL = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Issue, cycle STATE_READ
    input  logic        issue_valid,
    input  logic [8:0]  issue_channel,
    input  logic [31:0] issue_timestamp,
    input  logic        issue_released,
    input  logic        issue_restart,
    input  logic [5:0]  issue_gap,
    input  logic        issue_gap_reset,
    input  logic        issue_forward,
    input  logic [23:0] issue_q_phase,
    input  logic [23:0] issue_q_freq,
    input  logic [23:0] issue_meas_noise,
    input  logic [23:0] issue_init_var,
    input  logic [31:0] issue_nominal,

    // SRAM read data, cycle STATE_USE
    input  logic [31:0] phase_read_data,
    input  logic [31:0] freq_read_data,
    input  logic [63:0] cov_read_data,

    // Write-back and frequency word, cycle STATE_WRITE
    output logic        wb_valid,
    output logic [8:0]  wb_channel,
    output logic [31:0] wb_phase,
    output logic [31:0] wb_freq,
    output logic [63:0] wb_cov,
    output logic        out_valid,
    output logic [8:0]  out_channel,
    output logic [31:0] out_word
);

    // Stage valid bits and stage clocks
    logic [STATE_WRITE-1:STATE_READ]   stage_valid;
    logic [STATE_WRITE-1:STATE_READ]   stage_clock;
    logic [STATE_WRITE-1:STATE_READ+1] valid_pipe;

    assign stage_valid = {valid_pipe, issue_valid};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= stage_valid[STATE_WRITE-2:STATE_READ];
        end
    end

    for (genvar cycle = STATE_READ; cycle < STATE_WRITE; cycle++) begin : g_stage_clock
        clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_valid[cycle] | !rst_n),
            .test_enable (scan_en),
            .gated_clk   (stage_clock[cycle])
        );
    end

    // Issue fields. A restart or gap reset takes the initial variance in
    // place of the measurement noise, since it skips the update.
    logic [8:0]  channel_s5;
    logic [19:0] timestamp_s5;
    logic        released_s5;
    logic        restart_s5;
    logic        init_s5;
    logic        forward_s5;
    logic [5:0]  gap_s5;
    logic [23:0] q_phase_s5;
    logic [23:0] q_freq_s5;
    logic [23:0] noise_s5;
    logic [31:0] nominal_s5;
    logic        init;

    assign init = issue_restart | issue_gap_reset;

    always_ff @(posedge stage_clock[STATE_READ]) begin
        channel_s5 <= issue_channel;
        timestamp_s5 <= issue_timestamp[19:0];
        released_s5 <= issue_released;
        restart_s5 <= issue_restart;
        init_s5 <= init;
        forward_s5 <= issue_forward;
        gap_s5 <= init ? 6'd0 : issue_gap;
        q_phase_s5 <= issue_q_phase;
        q_freq_s5 <= issue_q_freq;
        noise_s5 <= init ? issue_init_var : issue_meas_noise;
        nominal_s5 <= issue_nominal;
    end

    logic [8:0]  channel_s6;
    logic [19:0] timestamp_s6;
    logic        released_s6;
    logic        restart_s6;
    logic        init_s6;
    logic        forward_s6;
    logic [5:0]  gap_s6;
    logic [23:0] noise_s6;
    logic [31:0] nominal_s6;

    always_ff @(posedge stage_clock[STATE_READ + 1]) begin
        channel_s6 <= channel_s5;
        timestamp_s6 <= timestamp_s5;
        released_s6 <= released_s5;
        restart_s6 <= restart_s5;
        init_s6 <= init_s5;
        forward_s6 <= forward_s5;
        gap_s6 <= gap_s5;
        noise_s6 <= noise_s5;
        nominal_s6 <= nominal_s5;
    end

    // State source: SRAM, write-back history or initial values
    logic [31:0]        forward_phase;
    logic [31:0]        forward_freq;
    logic [63:0]        forward_cov;
    logic [31:0]        source_phase;
    logic [31:0]        source_freq;
    logic [63:0]        source_cov;
    logic [31:0]        phase_s6;
    logic signed [31:0] deviation_s6;
    logic [63:0]        cov_s6;
    logic [5:0]         init_exponent;

    assign source_phase = forward_s6 ? forward_phase : phase_read_data;
    assign source_freq = forward_s6 ? forward_freq : freq_read_data;
    assign source_cov = forward_s6 ? forward_cov : cov_read_data;
    assign init_exponent = (noise_s6[23:18] == 6'd63) ? 6'd63 : noise_s6[23:18] + 6'd1;

    always_comb begin
        phase_s6 = source_phase;
        deviation_s6 = source_freq;
        cov_s6 = source_cov;
        if (init_s6) begin
            if (released_s6) begin
                phase_s6 = {source_phase[31:28], timestamp_s6[15:0], 12'd0};
            end else begin
                phase_s6 = {timestamp_s6, 12'd0};
            end
            if (restart_s6) begin
                deviation_s6 = '0;
            end
            cov_s6 = {4'd0, init_exponent, 1'b0, noise_s6[17:1], 18'd0, 1'b0, noise_s6[17:1]};
        end
    end

    // Datapath units
    logic [39:0]        phase_pred_s8;
    logic [7:0]         dither_s8;
    logic signed [17:0] innovation_s9;
    logic [41:0]        variance_s9;
    logic [5:0]         variance_lead_s9;
    logic [23:0]        p00_s10;
    logic signed [23:0] p01_s10;
    logic [23:0]        p11_s10;
    logic signed [7:0]  exponent_s10;
    logic signed [7:0]  gain_shift_s10;
    logic [3:0]         scale_s10;
    logic signed [17:0] reciprocal_s14;

    innovation u_innovation (
        .stage_clock   (stage_clock),
        .gap_s5        (gap_s5),
        .nominal_s5    (nominal_s5),
        .gap_s6        (gap_s6),
        .phase_s6      (phase_s6),
        .deviation_s6  (deviation_s6),
        .timestamp_s6  (timestamp_s6),
        .released_s6   (released_s6),
        .phase_pred_s8 (phase_pred_s8),
        .dither_s8     (dither_s8),
        .innovation_s9 (innovation_s9)
    );

    prediction u_prediction (
        .stage_clock      (stage_clock),
        .gap_s5           (gap_s5),
        .q_phase_s5       (q_phase_s5),
        .q_freq_s5        (q_freq_s5),
        .gap_s6           (gap_s6),
        .meas_noise_s6    (noise_s6),
        .cov_s6           (cov_s6),
        .variance_s9      (variance_s9),
        .variance_lead_s9 (variance_lead_s9),
        .p00_s10          (p00_s10),
        .p01_s10          (p01_s10),
        .p11_s10          (p11_s10),
        .exponent_s10     (exponent_s10),
        .gain_shift_s10   (gain_shift_s10),
        .scale_s10        (scale_s10)
    );

    reciprocal #(.ISSUE_INTERVAL(ISSUE_INTERVAL)) u_reciprocal (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .stage_clock      (stage_clock),
        .stage_valid      (stage_valid),
        .variance_s9      (variance_s9),
        .variance_lead_s9 (variance_lead_s9),
        .reciprocal_s14   (reciprocal_s14)
    );

    update #(.ISSUE_INTERVAL(ISSUE_INTERVAL)) u_update (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .stage_clock    (stage_clock),
        .stage_valid    (stage_valid),
        .channel_s5     (channel_s5),
        .channel_s6     (channel_s6),
        .init_s6        (init_s6),
        .deviation_s6   (deviation_s6),
        .nominal_s6     (nominal_s6),
        .forward_phase  (forward_phase),
        .forward_freq   (forward_freq),
        .forward_cov    (forward_cov),
        .phase_pred_s8  (phase_pred_s8),
        .dither_s8      (dither_s8),
        .innovation_s9  (innovation_s9),
        .p00_s10        (p00_s10),
        .p01_s10        (p01_s10),
        .p11_s10        (p11_s10),
        .exponent_s10   (exponent_s10),
        .gain_shift_s10 (gain_shift_s10),
        .scale_s10      (scale_s10),
        .reciprocal_s14 (reciprocal_s14),
        .wb_valid       (wb_valid),
        .wb_channel     (wb_channel),
        .wb_phase       (wb_phase),
        .wb_freq        (wb_freq),
        .wb_cov         (wb_cov),
        .out_valid      (out_valid),
        .out_channel    (out_channel),
        .out_word       (out_word)
    );

endmodule
