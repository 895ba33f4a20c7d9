// Covariance prediction over the gap and block renormalization
// The three terms are propagated with their scale k in guard-extended units
// of the block exponent, the process noise is aligned to each term, and the
// innovation variance S = p00' + R is formed for the reciprocal. The
// predicted block is then renormalized so that the larger of p00' and p11'
// has its leading one at bit 22 of a 24-bit mantissa.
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
    output logic [3:0]         scale_s10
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
    logic [9:0]         exponent_tap [2];
    logic [5:0]         exponent_s7;
    logic [3:0]         scale_s7;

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

    record_store #(.WIDTH(10), .FIRST(GAP), .TAPS(2), .TAP0(TERMS), .TAP1(NORMALIZE),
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
    logic signed [35:0] term11;
    logic signed [29:0] term01_cross;
    logic signed [30:0] sum01;

    gap_multiply #(.GAP_WIDTH(6), .VALUE_WIDTH(24), .PRODUCT_WIDTH(30), .SIGNED_VALUE(1'b1)) u_gap_square_m11 (
        .gap     (gap_s7),
        .value   (gap_m11_s7),
        .addend  ('0),
        .product (gap_square_m11)
    );

    assign term01 = $signed({gap_m01_s7, 6'd0}) >>> scale_s7;
    assign term11 = $signed({gap_square_m11, 6'd0}) >>> {scale_s7, 1'b0};
    assign term01_cross = $signed({gap_m11_s7, 6'd0}) >>> scale_s7;
    assign sum01 = 31'($signed({m01_s7, 6'd0})) + 31'(term01_cross);

    logic signed [17:0] m00_s8;
    logic signed [17:0] m11_s8;
    logic signed [30:0] term01_s8;
    logic signed [35:0] term11_s8;
    logic [36:0]        noise_phase_s8;
    logic [29:0]        noise_freq_s8;
    logic [40:0]        noise_meas_s8;
    logic [30:0]        sum01_tap [1];

    assign {m11_s8, m00_s8} = diagonal_tap[0];

    always_ff @(posedge stage_clock[TERMS]) begin
        term01_s8 <= term01;
        term11_s8 <= term11;
        noise_phase_s8 <= noise_phase[36:0];
        noise_freq_s8 <= noise_freq[29:0];
        noise_meas_s8 <= noise_meas[40:0];
    end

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

    // Sums held for the leading ones and the normalization
    logic [153:0]       sums_tap [2];
    logic signed [38:0] sum00_raw [2];
    logic signed [31:0] sum11_raw [2];
    logic [41:0]        variance_raw [2];
    logic [40:0]        noise_meas_raw [2];
    logic [37:0]        sum00_clamped [2];
    logic [30:0]        sum11_clamped [2];
    logic [41:0]        variance_clamped [2];

    record_store #(.WIDTH(154), .FIRST(SUMS), .TAPS(2), .TAP0(LEADS), .TAP1(NORMALIZE),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_sums (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     ({noise_meas_s8, variance_sum, sum11, sum00}),
        .data_out    (sums_tap)
    );

    for (genvar tap = 0; tap < 2; tap++) begin : g_clamp
        assign {noise_meas_raw[tap], variance_raw[tap], sum11_raw[tap], sum00_raw[tap]} = sums_tap[tap];
        assign sum00_clamped[tap] = sum00_raw[tap][38] ? '0 : sum00_raw[tap][37:0];
        assign sum11_clamped[tap] = sum11_raw[tap][31] ? '0 : sum11_raw[tap][30:0];
        assign variance_clamped[tap] = sum00_raw[tap][38] ? 42'(noise_meas_raw[tap]) : variance_raw[tap];
    end

    // Leading ones
    logic [5:0] variance_lead;
    logic [5:0] block_lead;

    leading_one #(.WIDTH(42), .POSITION_WIDTH(6)) u_variance_lead (
        .value    (variance_clamped[0]),
        .position (variance_lead)
    );

    leading_one #(.WIDTH(38), .POSITION_WIDTH(6)) u_block_lead (
        .value    (sum00_clamped[0] | 38'(sum11_clamped[0])),
        .position (block_lead)
    );

    logic [37:0]        sum00_s10;
    logic signed [30:0] sum01_s10;
    logic [30:0]        sum11_s10;
    logic [5:0]         block_lead_s10;
    logic [5:0]         exponent_s10;

    assign sum00_s10 = sum00_clamped[1];
    assign sum11_s10 = sum11_clamped[1];
    assign variance_s10 = variance_clamped[1];
    assign sum01_s10 = sum01_tap[0];
    assign {exponent_s10, scale_s10} = exponent_tap[1];

    always_ff @(posedge stage_clock[LEADS]) begin
        variance_lead_s10 <= variance_lead;
        block_lead_s10 <= block_lead;
    end

    // Block renormalization
    logic [59:0]        wide00;
    logic signed [52:0] wide01;
    logic [52:0]        wide11;
    logic signed [23:0] saturated01;

    assign wide00 = {sum00_s10, 22'd0} >> block_lead_s10;
    assign wide01 = $signed({sum01_s10, 22'd0}) >>> block_lead_s10;
    assign wide11 = {sum11_s10, 22'd0} >> block_lead_s10;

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

endmodule
