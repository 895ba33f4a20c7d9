// Covariance prediction over the gap and block renormalization
// The three terms are propagated with their scale k in guard-extended units
// of the block exponent, the process noise is aligned to each term, and the
// innovation variance S = p00' + R is formed for the reciprocal. The scale
// then moves so that p11' has its leading one next to that of p00', and the
// block is renormalized so that the larger has its leading one at bit 22 of a
// 24-bit mantissa. R and p00 + g q_phase + R are normalized beside it for the
// update's forms without a difference.
module prediction
    import dcr_pkg::*;
#(
    parameter int ISSUE_INTERVAL = 2
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            scan_en,
    input  logic [STATE_WRITE-1:STATE_READ] stage_clock,
    input  logic [STATE_WRITE-1:STATE_READ] stage_valid,

    // Cycle 5
    input  logic [5:0]         gap_s5,
    input  logic [23:0]        q_phase_s5,
    input  logic [23:0]        q_freq_s5,

    // Cycle 6. The gap products take the state before the initial values
    // are applied, since the gap of an initialized record is zero.
    input  logic [5:0]         gap_s6,
    input  logic [23:0]        meas_noise_s6,
    input  logic [63:0]        cov_s6,
    input  logic [63:0]        source_cov_s6,

    // Cycle 10: variance for the reciprocal
    output logic [41:0]        variance_s10,
    output logic [5:0]         variance_lead_s10,

    // Cycle 10: predicted block, from the normalization in this cycle
    output logic [22:0]        p00_s10,
    output logic signed [23:0] p01_s10,
    output logic [22:0]        p11_s10,
    output logic signed [7:0]  predicted_exponent_s10,
    output logic signed [7:0]  gain_shift_s10,
    output logic [3:0]         scale_s10,

    // Stored mantissas for the numerator of p11, cycle 6
    output logic signed [17:0] stored_m01_s6,
    output logic signed [17:0] stored_m11_s6,

    // Cycle 10: operands of the cancellation-free forms
    output logic               noise_form_s10,
    output logic [16:0]        noise_mantissa_s10,
    output logic signed [7:0]  noise_exponent_s10,
    output logic [16:0]        zero_mantissa_s10,
    output logic [5:0]         zero_lead_s10,
    output logic [5:0]         lead_c_s10,
    output logic [29:0]        noise_freq_s10,
    output logic [4:0]         freq_lead_s10,
    output logic signed [7:0]  block_offset_s10
);

    localparam int NOISE     = STATE_READ + 1;
    localparam int GAP       = STATE_USE;
    localparam int TERMS     = STATE_USE + 1;
    localparam int SUMS      = STATE_USE + 2;
    localparam int LEADS     = STATE_USE + 3;
    localparam int NORMALIZE = STATE_USE + 4;

    // Gap products of the profile
    logic [5:0]  q_phase_exponent_s6;
    logic [5:0]  q_freq_exponent_s6;
    logic [47:0] gap_noise_tap [1];

    logic [23:0] gap_q_phase;
    logic [23:0] gap_q_freq;

    gap_multiply #(.GAP_WIDTH(6), .VALUE_WIDTH(18), .PRODUCT_WIDTH(24), .SIGNED_VALUE(1'b0)) u_gap_q_phase (
        .gap     (gap_s5),
        .value   (q_phase_s5[17:0]),
        .addend  ('0),
        .product (gap_q_phase)
    );

    gap_multiply #(.GAP_WIDTH(6), .VALUE_WIDTH(18), .PRODUCT_WIDTH(24), .SIGNED_VALUE(1'b0)) u_gap_q_freq (
        .gap     (gap_s5),
        .value   (q_freq_s5[17:0]),
        .addend  ('0),
        .product (gap_q_freq)
    );

    always_ff @(posedge stage_clock[NOISE]) begin
        q_phase_exponent_s6 <= q_phase_s5[23:18];
        q_freq_exponent_s6 <= q_freq_s5[23:18];
    end

    record_store #(.WIDTH(48), .FIRST(NOISE), .TAPS(1), .TAP0(TERMS),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_gap_noise (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     ({gap_q_freq, gap_q_phase}),
        .data_out    (gap_noise_tap)
    );

    // Unpack and gap products of the state
    logic signed [17:0] m00;
    logic signed [17:0] m01;
    logic signed [17:0] m11;
    logic [5:0]         exponent;
    logic [3:0]         scale;
    logic [23:0]        gap_m01;
    logic [23:0]        gap_m11;
    logic signed [17:0] source_m01;
    logic signed [17:0] source_m11;

    assign source_m01 = source_cov_s6[35:18];
    assign source_m11 = source_cov_s6[53:36];
    assign m00 = cov_s6[17:0];
    assign m01 = cov_s6[35:18];
    assign m11 = cov_s6[53:36];
    assign exponent = cov_s6[59:54];
    assign scale = cov_s6[63:60];
    assign stored_m01_s6 = m01;
    assign stored_m11_s6 = m11;

    gap_multiply #(.GAP_WIDTH(6), .VALUE_WIDTH(18), .PRODUCT_WIDTH(24), .SIGNED_VALUE(1'b1)) u_gap_m01 (
        .gap     (gap_s6),
        .value   (source_m01),
        .addend  ('0),
        .product (gap_m01)
    );

    gap_multiply #(.GAP_WIDTH(6), .VALUE_WIDTH(18), .PRODUCT_WIDTH(24), .SIGNED_VALUE(1'b1)) u_gap_m11 (
        .gap     (gap_s6),
        .value   (source_m11),
        .addend  ('0),
        .product (gap_m11)
    );

    logic signed [17:0] m01_s7;
    logic [5:0]         gap_s7;
    logic signed [24:0] gap_m01_s7;
    logic signed [23:0] gap_m11_s7;
    logic [23:0]        gap_q_phase_s7;
    logic signed [7:0]  q_phase_amount_s7;
    logic [23:0]        gap_q_freq_s7;
    logic signed [7:0]  q_freq_amount_s7;
    logic [17:0]        meas_mantissa_s7;
    logic signed [7:0]  meas_amount_s7;
    logic [35:0]        diagonal_tap [1];
    logic [9:0]         exponent_tap [3];
    logic [5:0]         exponent_s7;
    logic [3:0]         scale_s7;
    logic [3:0]         scale_s8;

    assign {gap_q_freq_s7, gap_q_phase_s7} = gap_noise_tap[0];
    assign {exponent_s7, scale_s7} = exponent_tap[0];

    record_store #(.WIDTH(36), .FIRST(GAP), .TAPS(1), .TAP0(SUMS),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_diagonal (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     ({m11, m00}),
        .data_out    (diagonal_tap)
    );

    record_store #(.WIDTH(10), .FIRST(GAP), .TAPS(3), .TAP0(TERMS), .TAP1(LEADS), .TAP2(NORMALIZE),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_exponent (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     ({exponent, scale}),
        .data_out    (exponent_tap)
    );

    // Kept apart from the innovation's copy of the gap
    (* keep *) always_ff @(posedge stage_clock[GAP]) begin
        gap_s7 <= gap_s6;
    end

    always_ff @(posedge stage_clock[GAP]) begin
        m01_s7 <= m01;
        gap_m01_s7 <= {gap_m01, 1'b0};
        gap_m11_s7 <= gap_m11;
        q_phase_amount_s7 <= 8'sd15 - $signed({2'b0, q_phase_exponent_s6}) + $signed({2'b0, exponent});
        q_freq_amount_s7 <= 8'sd8 - $signed({2'b0, q_freq_exponent_s6}) + $signed({2'b0, exponent}) - $signed({3'b0, scale, 1'b0});
        meas_mantissa_s7 <= meas_noise_s6[17:0];
        meas_amount_s7 <= 8'sd19 - $signed({2'b0, meas_noise_s6[23:18]}) + $signed({2'b0, exponent});
    end

    // Noise aligned to each term, with amounts formed in the cycle before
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

    // Predicted terms, scaled to the units of each sum. The square of the
    // gap is applied as a second gap product, since g^2 m11 = g (g m11).
    logic signed [29:0] gap_square_m11;
    logic signed [30:0] term01;
    logic signed [29:0] term01_cross;
    logic signed [30:0] sum01;

    gap_multiply #(.GAP_WIDTH(6), .VALUE_WIDTH(24), .PRODUCT_WIDTH(30), .SIGNED_VALUE(1'b1)) u_gap_square_m11 (
        .gap     (gap_s7),
        .value   (gap_m11_s7),
        .addend  ('0),
        .product (gap_square_m11)
    );

    assign term01 = $signed({gap_m01_s7, 6'd0}) >>> scale_s7;
    assign term01_cross = $signed({gap_m11_s7, 6'd0}) >>> scale_s7;
    assign sum01 = 31'($signed({m01_s7, 6'd0})) + 31'(term01_cross);

    logic signed [17:0] m00_s8;
    logic signed [17:0] m11_s8;
    logic signed [30:0] term01_s8;
    logic signed [29:0] square11_s8;
    logic signed [35:0] term11_s8;
    logic [36:0]        noise_phase_s8;
    logic [29:0]        noise_freq_s8;
    logic [40:0]        noise_meas_s8;
    logic [30:0]        sum01_tap [1];

    assign {m11_s8, m00_s8} = diagonal_tap[0];

    always_ff @(posedge stage_clock[TERMS]) begin
        term01_s8 <= term01;
        square11_s8 <= gap_square_m11;
        scale_s8 <= scale_s7;
        noise_phase_s8 <= noise_phase[36:0];
        noise_freq_s8 <= noise_freq[29:0];
        noise_meas_s8 <= noise_meas[40:0];
    end

    // The square's scale shift runs in the cycle of the sums, since the gap
    // product and the shift together missed the cycle after placement. Its
    // amount comes from a register beside the square's, since through the
    // exponent store's read pointer the path missed the cycle after routing.
    assign term11_s8 = $signed({square11_s8, 6'd0}) >>> {scale_s8, 1'b0};

    record_store #(.WIDTH(31), .FIRST(TERMS), .TAPS(1), .TAP0(NORMALIZE),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_sum01 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (sum01),
        .data_out    (sum01_tap)
    );

    // Sums with the noise and the innovation variance. A and S share a
    // carry-save tree, and the clamps at zero are applied in the next cycle,
    // which keeps the sign of A off the adders.
    function automatic logic [83:0] compress(logic [41:0] x, logic [41:0] y, logic [41:0] z);
        logic [41:0] sum;
        logic [41:0] carry;
        sum = x ^ y ^ z;
        carry = ((x & y) | (x & z) | (y & z)) << 1;
        return {carry, sum};
    endfunction

    logic [41:0]        carry_terms;
    logic [41:0]        sum_terms;
    logic [41:0]        carry_a;
    logic [41:0]        sum_a;
    logic [41:0]        carry_s;
    logic [41:0]        sum_s;
    logic signed [38:0] sum00;
    logic signed [31:0] sum11;
    logic signed [41:0] variance_sum;

    assign {carry_terms, sum_terms} = compress(42'($signed({m00_s8, 6'd0})), 42'(term01_s8), 42'(term11_s8));
    assign {carry_a, sum_a} = compress(carry_terms, sum_terms, 42'(noise_phase_s8));
    assign {carry_s, sum_s} = compress(carry_a, sum_a, 42'(noise_meas_s8));
    assign sum00 = 39'(carry_a) + 39'(sum_a);
    assign sum11 = 32'($signed({m11_s8, 6'd0})) + 32'(noise_freq_s8);
    assign variance_sum = carry_s + sum_s;

    // p00 + g q_phase + R, the variance without the gap terms
    logic signed [43:0] zero_sum;

    assign zero_sum = 44'($signed({m00_s8, 6'd0})) + 44'(noise_phase_s8) + 44'(noise_meas_s8);

    // Sums held for the leading ones and the normalization
    logic [227:0]       sums_tap [2];
    logic signed [38:0] sum00_raw [2];
    logic signed [31:0] sum11_raw [2];
    logic [41:0]        variance_raw [2];
    logic [40:0]        noise_meas_raw [2];
    logic signed [43:0] zero_raw [2];
    logic [29:0]        noise_freq_raw [2];
    logic [37:0]        sum00_clamped [2];
    logic [30:0]        sum11_clamped [2];
    logic [41:0]        variance_clamped [2];
    logic [42:0]        zero_clamped [2];

    record_store #(.WIDTH(228), .FIRST(SUMS), .TAPS(2), .TAP0(LEADS), .TAP1(NORMALIZE),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_sums (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     ({noise_freq_s8, zero_sum, noise_meas_s8, variance_sum, sum11, sum00}),
        .data_out    (sums_tap)
    );

    for (genvar tap = 0; tap < 2; tap++) begin : g_clamp
        assign {noise_freq_raw[tap], zero_raw[tap], noise_meas_raw[tap], variance_raw[tap],
                sum11_raw[tap], sum00_raw[tap]} = sums_tap[tap];
        assign sum00_clamped[tap] = sum00_raw[tap][38] ? '0 : sum00_raw[tap][37:0];
        assign sum11_clamped[tap] = sum11_raw[tap][31] ? '0 : sum11_raw[tap][30:0];
        assign variance_clamped[tap] = sum00_raw[tap][38] ? 42'(noise_meas_raw[tap]) : variance_raw[tap];
        assign zero_clamped[tap] = zero_raw[tap][43] ? '0 : zero_raw[tap][42:0];
    end

    // Leading ones
    logic [5:0] variance_lead;
    logic [5:0] lead_a;
    logic [5:0] lead_c;
    logic [5:0] zero_lead;
    logic [5:0] noise_lead;
    logic [4:0] freq_lead;

    leading_one #(.WIDTH(42), .POSITION_WIDTH(6)) u_variance_lead (
        .value    (variance_clamped[0]),
        .position (variance_lead)
    );

    leading_one #(.WIDTH(38), .POSITION_WIDTH(6)) u_lead_a (
        .value    (sum00_clamped[0]),
        .position (lead_a)
    );

    leading_one #(.WIDTH(31), .POSITION_WIDTH(6)) u_lead_c (
        .value    (sum11_clamped[0]),
        .position (lead_c)
    );

    leading_one #(.WIDTH(43), .POSITION_WIDTH(6)) u_zero_lead (
        .value    (zero_clamped[0]),
        .position (zero_lead)
    );

    leading_one #(.WIDTH(41), .POSITION_WIDTH(6)) u_noise_lead (
        .value    (noise_meas_raw[0]),
        .position (noise_lead)
    );

    leading_one #(.WIDTH(30), .POSITION_WIDTH(5)) u_freq_lead (
        .value    (noise_freq_raw[0]),
        .position (freq_lead)
    );

    // Scale step, floor((lead_a - lead_c) / 2) within 0 to 15 for the new scale
    logic [3:0]        scale_s9;
    logic signed [6:0] lead_difference;
    logic signed [5:0] half_difference;
    logic signed [5:0] scale_step;
    logic [6:0]        scaled_lead_c;
    logic [5:0]        block_lead;

    assign scale_s9 = exponent_tap[1][3:0];
    assign lead_difference = $signed({1'b0, lead_a}) - $signed({1'b0, lead_c});
    assign half_difference = 6'(lead_difference >>> 1);

    always_comb begin
        if (half_difference < -$signed({2'b0, scale_s9})) begin
            scale_step = -$signed({2'b0, scale_s9});
        end else if (half_difference > 6'sd15 - $signed({2'b0, scale_s9})) begin
            scale_step = 6'sd15 - $signed({2'b0, scale_s9});
        end else begin
            scale_step = half_difference;
        end
    end

    assign scaled_lead_c = 7'($signed({1'b0, lead_c}) + (scale_step <<< 1));
    assign block_lead = ($signed(scaled_lead_c) > $signed({1'b0, lead_a})) ? scaled_lead_c[5:0] : lead_a;

    logic [37:0]        sum00_s10;
    logic signed [30:0] sum01_s10;
    logic [30:0]        sum11_s10;
    logic [5:0]         block_lead_s10;
    logic signed [5:0]  scale_step_s10;
    logic [5:0]         noise_lead_s10;
    logic [5:0]         exponent_s10;
    logic [3:0]         stored_scale_s10;

    assign sum00_s10 = sum00_clamped[1];
    assign sum11_s10 = sum11_clamped[1];
    assign variance_s10 = variance_clamped[1];
    assign sum01_s10 = sum01_tap[0];
    assign noise_freq_s10 = noise_freq_raw[1];
    assign {exponent_s10, stored_scale_s10} = exponent_tap[2];

    always_ff @(posedge stage_clock[LEADS]) begin
        variance_lead_s10 <= variance_lead;
        block_lead_s10 <= block_lead;
        scale_step_s10 <= scale_step;
        lead_c_s10 <= lead_c;
        zero_lead_s10 <= zero_lead;
        noise_lead_s10 <= noise_lead;
        freq_lead_s10 <= freq_lead;
        noise_form_s10 <= 41'(sum00_clamped[0]) > noise_meas_raw[0];
    end

    // Block renormalization, p01' and p11' shifted further by the scale step
    logic [5:0]         shift01;
    logic [5:0]         shift11;
    logic [59:0]        wide00;
    logic signed [52:0] wide01;
    logic [52:0]        wide11;
    logic signed [23:0] saturated01;

    assign shift01 = 6'($signed({1'b0, block_lead_s10}) - scale_step_s10);
    assign shift11 = 6'($signed({1'b0, block_lead_s10}) - (scale_step_s10 <<< 1));
    assign wide00 = {sum00_s10, 22'd0} >> block_lead_s10;
    assign wide01 = $signed({sum01_s10, 22'd0}) >>> shift01;
    assign wide11 = {sum11_s10, 22'd0} >> shift11;

    always_comb begin
        if (wide01[52:23] == '0 || wide01[52:23] == '1) begin
            saturated01 = wide01[23:0];
        end else if (wide01[52]) begin
            saturated01 = {1'b1, 23'd0};
        end else begin
            saturated01 = {1'b0, {23{1'b1}}};
        end
    end

    assign p00_s10 = wide00[22:0];
    assign p01_s10 = saturated01;
    assign p11_s10 = wide11[22:0];
    assign predicted_exponent_s10 = $signed({2'b0, exponent_s10}) + $signed({2'b0, block_lead_s10}) - 8'sd22;
    assign gain_shift_s10 = $signed({2'b0, variance_lead_s10}) - $signed({2'b0, block_lead_s10}) + 8'sd16;
    assign scale_s10 = 4'($signed({2'b0, stored_scale_s10}) + scale_step_s10);
    assign block_offset_s10 = 8'sd22 - $signed({2'b0, block_lead_s10}) + 8'(scale_step_s10 <<< 1);

    // Operands of the cancellation-free forms, normalized to [2^16, 2^17)
    logic signed [17:0] noise_normalized;
    logic signed [17:0] zero_normalized;

    align_shift #(.IN_WIDTH(42), .OUT_WIDTH(18), .SHIFT_WIDTH(8), .MAX_LEFT(16)) u_noise_normalize (
        .value  ({1'b0, noise_meas_raw[1]}),
        .amount ({2'b0, noise_lead_s10}),
        .result (noise_normalized)
    );

    align_shift #(.IN_WIDTH(44), .OUT_WIDTH(18), .SHIFT_WIDTH(8), .MAX_LEFT(16)) u_zero_normalize (
        .value  ({1'b0, zero_clamped[1]}),
        .amount ({2'b0, zero_lead_s10}),
        .result (zero_normalized)
    );

    assign noise_mantissa_s10 = noise_normalized[16:0];
    assign zero_mantissa_s10 = zero_normalized[16:0];
    assign noise_exponent_s10 = $signed({2'b0, noise_lead_s10}) - $signed({2'b0, variance_lead_s10});

endmodule
