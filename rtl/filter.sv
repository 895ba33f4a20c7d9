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
        nominal_s5 <= issue_nominal;
    end

    logic [19:0] timestamp_s6;
    logic        released_s6;
    logic        restart_s6;
    logic        init_s6;
    logic        forward_s6;
    logic [5:0]  gap_s6;
    logic [23:0] noise_tap [1];
    logic [23:0] noise_s6;

    always_ff @(posedge stage_clock[STATE_READ + 1]) begin
        restart_s6 <= restart_s5;
        init_s6 <= init_s5;
        forward_s6 <= forward_s5;
        gap_s6 <= gap_s5;
    end

    // Fields held to their uses
    record_store #(.WIDTH(24), .FIRST(STATE_READ), .TAPS(1), .TAP0(STATE_USE),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_noise (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (init ? issue_init_var : issue_meas_noise),
        .data_out    (noise_tap)
    );

    assign noise_s6 = noise_tap[0];

    logic [20:0] timestamp_tap [2];
    logic [40:0] record_tap [1];
    logic [19:0] timestamp_s9;
    logic        released_s9;
    logic [8:0]  channel_s21;
    logic [31:0] nominal_s21;
    logic        init_s17;
    logic        init_s18;

    record_store #(.WIDTH(21), .FIRST(STATE_READ + 1), .TAPS(2), .TAP0(STATE_USE), .TAP1(STATE_USE + 3),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_timestamp (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     ({released_s5, timestamp_s5}),
        .data_out    (timestamp_tap)
    );

    assign {released_s6, timestamp_s6} = timestamp_tap[0];
    assign {released_s9, timestamp_s9} = timestamp_tap[1];

    record_store #(.WIDTH(41), .FIRST(STATE_READ + 1), .TAPS(1), .TAP0(STATE_WRITE - 1),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_record (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     ({channel_s5, nominal_s5}),
        .data_out    (record_tap)
    );

    assign {channel_s21, nominal_s21} = record_tap[0];

    logic init_s10;

    stage_delay #(.WIDTH(1), .FIRST(STATE_USE), .LAST(STATE_USE + 4)) u_init_operands (
        .stage_clock (stage_clock),
        .data_in     (init_s6),
        .data_out    (init_s10)
    );

    stage_delay #(.WIDTH(1), .FIRST(STATE_USE + 4), .LAST(STATE_USE + 11)) u_init_align (
        .stage_clock (stage_clock),
        .data_in     (init_s10),
        .data_out    (init_s17)
    );

    always_ff @(posedge stage_clock[STATE_USE + 11]) begin
        init_s18 <= init_s17;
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

    // The forward is zero unless the record takes it, so one AND-OR level selects
    assign source_phase = forward_phase | (phase_read_data & {32{!forward_s6}});
    assign source_freq = forward_freq | (freq_read_data & {32{!forward_s6}});
    assign source_cov = forward_cov | (cov_read_data & {64{!forward_s6}});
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

    // Deviation held for the phase prediction and the update
    logic signed [31:0] deviation_s7;
    logic [31:0]        deviation_tap [1];

    always_ff @(posedge stage_clock[STATE_USE]) begin
        deviation_s7 <= deviation_s6;
    end

    record_store #(.WIDTH(32), .FIRST(STATE_USE + 1), .TAPS(1), .TAP0(STATE_USE + 13),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_deviation (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (deviation_s7),
        .data_out    (deviation_tap)
    );

    // Datapath units
    logic [39:0]        phase_dithered_s9;
    logic signed [17:0] innovation_s10;
    logic [41:0]        variance_s10;
    logic [5:0]         variance_lead_s10;
    logic [22:0]        p00_s10;
    logic signed [23:0] p01_s10;
    logic [22:0]        p11_s10;
    logic signed [7:0]  exponent_s10;
    logic signed [7:0]  gain_shift_s10;
    logic [3:0]         scale_s10;
    logic signed [17:0] stored_m01_s6;
    logic signed [17:0] stored_m11_s6;
    logic               noise_form_s10;
    logic [16:0]        noise_mantissa_s10;
    logic signed [7:0]  noise_exponent_s10;
    logic [16:0]        zero_mantissa_s10;
    logic [5:0]         zero_lead_s10;
    logic [5:0]         lead_c_s10;
    logic [29:0]        noise_freq_s10;
    logic [4:0]         freq_lead_s10;
    logic signed [7:0]  block_offset_s10;
    logic signed [17:0] reciprocal_s13;

    innovation #(.ISSUE_INTERVAL(ISSUE_INTERVAL)) u_innovation (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .stage_clock       (stage_clock),
        .stage_valid       (stage_valid),
        .gap_s5            (gap_s5),
        .nominal_s5        (nominal_s5),
        .gap_s6            (gap_s6),
        .phase_s6          (phase_s6),
        .deviation_s7      (deviation_s7),
        .timestamp_s9      (timestamp_s9),
        .released_s9       (released_s9),
        .phase_dithered_s9 (phase_dithered_s9),
        .innovation_s10    (innovation_s10)
    );

    prediction #(.ISSUE_INTERVAL(ISSUE_INTERVAL)) u_prediction (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .stage_clock       (stage_clock),
        .stage_valid       (stage_valid),
        .gap_s5            (gap_s5),
        .q_phase_s5        (q_phase_s5),
        .q_freq_s5         (q_freq_s5),
        .gap_s6            (gap_s6),
        .meas_noise_s6     (noise_s6),
        .cov_s6            (cov_s6),
        .source_cov_s6     (source_cov),
        .variance_s10      (variance_s10),
        .variance_lead_s10 (variance_lead_s10),
        .p00_s10           (p00_s10),
        .p01_s10           (p01_s10),
        .p11_s10           (p11_s10),
        .predicted_exponent_s10 (exponent_s10),
        .gain_shift_s10    (gain_shift_s10),
        .scale_s10         (scale_s10),
        .stored_m01_s6     (stored_m01_s6),
        .stored_m11_s6     (stored_m11_s6),
        .noise_form_s10    (noise_form_s10),
        .noise_mantissa_s10 (noise_mantissa_s10),
        .noise_exponent_s10 (noise_exponent_s10),
        .zero_mantissa_s10 (zero_mantissa_s10),
        .zero_lead_s10     (zero_lead_s10),
        .lead_c_s10        (lead_c_s10),
        .noise_freq_s10    (noise_freq_s10),
        .freq_lead_s10     (freq_lead_s10),
        .block_offset_s10  (block_offset_s10)
    );

    reciprocal u_reciprocal (
        .stage_clock       (stage_clock),
        .variance_s10      (variance_s10),
        .variance_lead_s10 (variance_lead_s10),
        .reciprocal_s13    (reciprocal_s13)
    );

    update #(.ISSUE_INTERVAL(ISSUE_INTERVAL)) u_update (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .stage_clock       (stage_clock),
        .stage_valid       (stage_valid),
        .channel_s5        (channel_s5),
        .forward_s5        (forward_s5),
        .forward_phase     (forward_phase),
        .forward_freq      (forward_freq),
        .forward_cov       (forward_cov),
        .stored_m01_s6     (stored_m01_s6),
        .stored_m11_s6     (stored_m11_s6),
        .phase_dithered_s9 (phase_dithered_s9),
        .init_s10          (init_s10),
        .innovation_s10    (innovation_s10),
        .p00_s10           (p00_s10),
        .p01_s10           (p01_s10),
        .p11_s10           (p11_s10),
        .exponent_s10      (exponent_s10),
        .gain_shift_s10    (gain_shift_s10),
        .scale_s10         (scale_s10),
        .variance_lead_s10 (variance_lead_s10),
        .noise_form_s10    (noise_form_s10),
        .noise_mantissa_s10 (noise_mantissa_s10),
        .noise_exponent_s10 (noise_exponent_s10),
        .zero_mantissa_s10 (zero_mantissa_s10),
        .zero_lead_s10     (zero_lead_s10),
        .lead_c_s10        (lead_c_s10),
        .noise_freq_s10    (noise_freq_s10),
        .freq_lead_s10     (freq_lead_s10),
        .block_offset_s10  (block_offset_s10),
        .reciprocal_s13    (reciprocal_s13),
        .init_s17          (init_s17),
        .init_s18          (init_s18),
        .deviation_s19     (deviation_tap[0]),
        .channel_s21       (channel_s21),
        .nominal_s21       (nominal_s21),
        .wb_valid          (wb_valid),
        .wb_channel        (wb_channel),
        .wb_phase          (wb_phase),
        .wb_freq           (wb_freq),
        .wb_cov            (wb_cov),
        .out_valid         (out_valid),
        .out_channel       (out_channel),
        .out_word          (out_word)
    );

endmodule
