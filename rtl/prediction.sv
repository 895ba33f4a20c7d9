// Covariance prediction over the gap and block renormalization
// The three terms are propagated with their scale k in guard-extended units
// of the block exponent, the process noise is aligned to each term, and the
// innovation variance S = p00' + R is formed for the reciprocal. The
// predicted block is then renormalized so that the larger of p00' and p11'
// has its leading one at bit 22 of a 24-bit mantissa.
module prediction
    import dcr_pkg::*;
(
    input  logic [STATE_WRITE-1:STATE_READ] stage_clock,

    // Cycle 5
    input  logic [5:0]         gap_s5,
    input  logic [23:0]        q_phase_s5,
    input  logic [23:0]        q_freq_s5,

    // Cycle 6
    input  logic [5:0]         gap_s6,
    input  logic [23:0]        meas_noise_s6,
    input  logic [63:0]        cov_s6,

    // Cycle 9: variance for the reciprocal
    output logic [41:0]        variance_s9,
    output logic [5:0]         variance_lead_s9,

    // Cycle 10: predicted block
    output logic [23:0]        p00_s10,
    output logic signed [23:0] p01_s10,
    output logic [23:0]        p11_s10,
    output logic signed [7:0]  exponent_s10,
    output logic signed [7:0]  gain_shift_s10,
    output logic [3:0]         scale_s10
);

    localparam int NOISE     = STATE_READ + 1;
    localparam int GAP       = STATE_USE;
    localparam int SUMS      = STATE_USE + 1;
    localparam int LEADS     = STATE_USE + 2;
    localparam int NORMALIZE = STATE_USE + 3;

    // Gap products of the profile
    logic [11:0] gap_square_s6;
    logic [23:0] gap_q_phase_s6;
    logic [5:0]  q_phase_exponent_s6;
    logic [23:0] gap_q_freq_s6;
    logic [5:0]  q_freq_exponent_s6;

    logic [23:0] gap_q_phase;
    logic [23:0] gap_q_freq;

    gap_multiply #(.GAP_WIDTH(6), .VALUE_WIDTH(18), .PRODUCT_WIDTH(24), .SIGNED_VALUE(1'b0)) u_gap_q_phase (
        .gap     (gap_s5),
        .value   (q_phase_s5[17:0]),
        .product (gap_q_phase)
    );

    gap_multiply #(.GAP_WIDTH(6), .VALUE_WIDTH(18), .PRODUCT_WIDTH(24), .SIGNED_VALUE(1'b0)) u_gap_q_freq (
        .gap     (gap_s5),
        .value   (q_freq_s5[17:0]),
        .product (gap_q_freq)
    );

    always_ff @(posedge stage_clock[NOISE]) begin
        gap_square_s6 <= gap_s5 * gap_s5;
        gap_q_phase_s6 <= gap_q_phase;
        q_phase_exponent_s6 <= q_phase_s5[23:18];
        gap_q_freq_s6 <= gap_q_freq;
        q_freq_exponent_s6 <= q_freq_s5[23:18];
    end

    // Unpack and gap products of the state
    logic signed [17:0] m00;
    logic signed [17:0] m01;
    logic signed [17:0] m11;
    logic [5:0]         exponent;
    logic [3:0]         scale;
    logic [23:0]        gap_m01;
    logic [23:0]        gap_m11;
    logic [29:0]        gap_square_m11;

    assign m00 = cov_s6[17:0];
    assign m01 = cov_s6[35:18];
    assign m11 = cov_s6[53:36];
    assign exponent = cov_s6[59:54];
    assign scale = cov_s6[63:60];

    gap_multiply #(.GAP_WIDTH(6), .VALUE_WIDTH(18), .PRODUCT_WIDTH(24), .SIGNED_VALUE(1'b1)) u_gap_m01 (
        .gap     (gap_s6),
        .value   (m01),
        .product (gap_m01)
    );

    gap_multiply #(.GAP_WIDTH(6), .VALUE_WIDTH(18), .PRODUCT_WIDTH(24), .SIGNED_VALUE(1'b1)) u_gap_m11 (
        .gap     (gap_s6),
        .value   (m11),
        .product (gap_m11)
    );

    gap_multiply #(.GAP_WIDTH(12), .VALUE_WIDTH(18), .PRODUCT_WIDTH(30), .SIGNED_VALUE(1'b1)) u_gap_square_m11 (
        .gap     (gap_square_s6),
        .value   (m11),
        .product (gap_square_m11)
    );

    logic signed [17:0] m00_s7;
    logic signed [17:0] m01_s7;
    logic signed [17:0] m11_s7;
    logic [5:0]         exponent_s7;
    logic [3:0]         scale_s7;
    logic signed [24:0] gap_m01_s7;
    logic signed [23:0] gap_m11_s7;
    logic signed [29:0] gap_square_m11_s7;
    logic [23:0]        gap_q_phase_s7;
    logic signed [7:0]  q_phase_amount_s7;
    logic [23:0]        gap_q_freq_s7;
    logic signed [7:0]  q_freq_amount_s7;
    logic [17:0]        meas_mantissa_s7;
    logic signed [7:0]  meas_amount_s7;

    always_ff @(posedge stage_clock[GAP]) begin
        m00_s7 <= m00;
        m01_s7 <= m01;
        m11_s7 <= m11;
        exponent_s7 <= exponent;
        scale_s7 <= scale;
        gap_m01_s7 <= {gap_m01, 1'b0};
        gap_m11_s7 <= gap_m11;
        gap_square_m11_s7 <= gap_square_m11;
        gap_q_phase_s7 <= gap_q_phase_s6;
        q_phase_amount_s7 <= 8'sd15 - $signed({2'b0, q_phase_exponent_s6}) + $signed({2'b0, exponent});
        gap_q_freq_s7 <= gap_q_freq_s6;
        q_freq_amount_s7 <= 8'sd8 - $signed({2'b0, q_freq_exponent_s6}) + $signed({2'b0, exponent}) - $signed({3'b0, scale, 1'b0});
        meas_mantissa_s7 <= meas_noise_s6[17:0];
        meas_amount_s7 <= 8'sd19 - $signed({2'b0, meas_noise_s6[23:18]}) + $signed({2'b0, exponent});
    end

    // Noise aligned to each term; the amounts are formed in the cycle before
    logic signed [37:0] noise_phase;
    logic signed [30:0] noise_freq;
    logic signed [41:0] noise_meas;

    align_shift #(.IN_WIDTH(25), .OUT_WIDTH(38), .SHIFT_WIDTH(8), .MAX_LEFT(21)) u_noise_phase (
        .value  ({1'b0, gap_q_phase_s7}),
        .amount (q_phase_amount_s7),
        .result (noise_phase)
    );

    align_shift #(.IN_WIDTH(25), .OUT_WIDTH(31), .SHIFT_WIDTH(8), .MAX_LEFT(14)) u_noise_freq (
        .value  ({1'b0, gap_q_freq_s7}),
        .amount (q_freq_amount_s7),
        .result (noise_freq)
    );

    align_shift #(.IN_WIDTH(19), .OUT_WIDTH(42), .SHIFT_WIDTH(8), .MAX_LEFT(25)) u_noise_meas (
        .value  ({1'b0, meas_mantissa_s7}),
        .amount (meas_amount_s7),
        .result (noise_meas)
    );

    // Predicted terms; the noise is added in the next cycle
    logic signed [30:0] term01;
    logic signed [35:0] term11;
    logic signed [29:0] term01_cross;
    logic signed [37:0] base00;
    logic signed [30:0] sum01;

    assign term01 = $signed({gap_m01_s7, 6'd0}) >>> scale_s7;
    assign term11 = $signed({gap_square_m11_s7, 6'd0}) >>> {scale_s7, 1'b0};
    assign term01_cross = $signed({gap_m11_s7, 6'd0}) >>> scale_s7;
    assign base00 = 38'($signed({m00_s7, 6'd0})) + 38'(term01) + 38'(term11);
    assign sum01 = 31'($signed({m01_s7, 6'd0})) + 31'(term01_cross);

    logic signed [37:0] base00_s8;
    logic [36:0]        noise_phase_s8;
    logic signed [17:0] m11_s8;
    logic [29:0]        noise_freq_s8;
    logic signed [30:0] sum01_s8;
    logic [40:0]        noise_meas_s8;
    logic [5:0]         exponent_s8;
    logic [3:0]         scale_s8;

    always_ff @(posedge stage_clock[SUMS]) begin
        base00_s8 <= base00;
        noise_phase_s8 <= noise_phase[36:0];
        m11_s8 <= m11_s7;
        noise_freq_s8 <= noise_freq[29:0];
        sum01_s8 <= sum01;
        noise_meas_s8 <= noise_meas[40:0];
        exponent_s8 <= exponent_s7;
        scale_s8 <= scale_s7;
    end

    // Noise added, clamped at zero
    logic signed [38:0] sum00;
    logic signed [31:0] sum11;
    logic [37:0]        sum00_s8;
    logic [30:0]        sum11_s8;

    assign sum00 = 39'(base00_s8) + 39'(noise_phase_s8);
    assign sum11 = 32'($signed({m11_s8, 6'd0})) + 32'(noise_freq_s8);
    assign sum00_s8 = sum00[38] ? '0 : sum00[37:0];
    assign sum11_s8 = sum11[31] ? '0 : sum11[30:0];

    // Innovation variance and leading ones
    logic [41:0] variance;
    logic [5:0]  variance_lead;
    logic [5:0]  block_lead;

    logic [41:0] variance_sum;

    assign variance_sum = 42'(base00_s8) + 42'(noise_phase_s8) + 42'(noise_meas_s8);
    assign variance = sum00[38] ? 42'(noise_meas_s8) : variance_sum;

    leading_one #(.WIDTH(42), .POSITION_WIDTH(6)) u_variance_lead (
        .value    (variance),
        .position (variance_lead)
    );

    leading_one #(.WIDTH(38), .POSITION_WIDTH(6)) u_block_lead (
        .value    (sum00_s8 | 38'(sum11_s8)),
        .position (block_lead)
    );

    logic [37:0]        sum00_s9;
    logic signed [30:0] sum01_s9;
    logic [30:0]        sum11_s9;
    logic [5:0]         block_lead_s9;
    logic [5:0]         exponent_s9;
    logic [3:0]         scale_s9;

    always_ff @(posedge stage_clock[LEADS]) begin
        variance_s9 <= variance;
        variance_lead_s9 <= variance_lead;
        sum00_s9 <= sum00_s8;
        sum01_s9 <= sum01_s8;
        sum11_s9 <= sum11_s8;
        block_lead_s9 <= block_lead;
        exponent_s9 <= exponent_s8;
        scale_s9 <= scale_s8;
    end

    // Block renormalization
    logic [59:0]        wide00;
    logic signed [52:0] wide01;
    logic [52:0]        wide11;
    logic signed [23:0] saturated01;

    assign wide00 = {sum00_s9, 22'd0} >> block_lead_s9;
    assign wide01 = $signed({sum01_s9, 22'd0}) >>> block_lead_s9;
    assign wide11 = {sum11_s9, 22'd0} >> block_lead_s9;

    always_comb begin
        if (wide01[52:23] == '0 || wide01[52:23] == '1) begin
            saturated01 = wide01[23:0];
        end else if (wide01[52]) begin
            saturated01 = {1'b1, 23'd0};
        end else begin
            saturated01 = {1'b0, {23{1'b1}}};
        end
    end

    always_ff @(posedge stage_clock[NORMALIZE]) begin
        p00_s10 <= wide00[23:0];
        p01_s10 <= saturated01;
        p11_s10 <= wide11[23:0];
        exponent_s10 <= $signed({2'b0, exponent_s9}) + $signed({2'b0, block_lead_s9}) - 8'sd22;
        gain_shift_s10 <= $signed({2'b0, variance_lead_s9}) - $signed({2'b0, block_lead_s9}) + 8'sd16;
        scale_s10 <= scale_s9;
    end

endmodule
