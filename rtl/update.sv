// Gains, state and covariance update, write-back and its history
// The gains k0 and k1 scale the phase error into the phase and deviation
// updates. Each covariance term subtracts its correction, or where that would
// cancel takes a form without the difference (k0 R, k1 R, and for p11 a
// numerator from the stored block divided by S), and the terms are then
// renormalized with a scale that moves as far as their leading ones ask. The
// write-back register and the older write-backs that a forward can still need
// form the history from which a record of the same channel takes its state.
module update
    import dcr_pkg::*;
#(
    parameter int ISSUE_INTERVAL = 2
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            scan_en,
    input  logic [STATE_WRITE-1:STATE_READ] stage_clock,
    input  logic [STATE_WRITE-1:STATE_READ] stage_valid,

    // Forward, cycles 5 and 6
    input  logic [8:0]                      channel_s5,
    input  logic                            forward_s5,
    output logic [31:0]                     forward_phase,
    output logic [31:0]                     forward_freq,
    output logic [63:0]                     forward_cov,

    // Stored mantissas, cycle 6
    input  logic signed [17:0]              stored_m01_s6,
    input  logic signed [17:0]              stored_m11_s6,

    // Cycles 9 to 13, the predicted block from the logic of cycle 10
    input  logic [39:0]                     phase_dithered_s9,
    input  logic                            init_s10,
    input  logic signed [17:0]              innovation_s10,
    input  logic [22:0]                     p00_s10,
    input  logic signed [23:0]              p01_s10,
    input  logic [22:0]                     p11_s10,
    input  logic signed [7:0]               exponent_s10,
    input  logic signed [7:0]               gain_shift_s10,
    input  logic [3:0]                      scale_s10,
    input  logic [5:0]                      variance_lead_s10,
    input  logic                            noise_form_s10,
    input  logic [16:0]                     noise_mantissa_s10,
    input  logic signed [7:0]               noise_exponent_s10,
    input  logic [16:0]                     zero_mantissa_s10,
    input  logic [5:0]                      zero_lead_s10,
    input  logic [5:0]                      lead_c_s10,
    input  logic [29:0]                     noise_freq_s10,
    input  logic [4:0]                      freq_lead_s10,
    input  logic signed [7:0]               block_offset_s10,
    input  logic signed [17:0]              reciprocal_s13,

    // Record fields at their use
    input  logic                            init_s17,
    input  logic                            init_s18,
    input  logic signed [31:0]              deviation_s19,
    input  logic [8:0]                      channel_s21,
    input  logic [31:0]                     nominal_s21,

    // Write-back and output, cycle STATE_WRITE
    output logic                            wb_valid,
    output logic [8:0]                      wb_channel,
    output logic [31:0]                     wb_phase,
    output logic [31:0]                     wb_freq,
    output logic [63:0]                     wb_cov,
    output logic                            out_valid,
    output logic [8:0]                      out_channel,
    output logic [31:0]                     out_word
);

    localparam int OPERANDS  = STATE_USE + 4;
    localparam int SQUARE    = STATE_USE + 5;
    localparam int ZERO      = STATE_USE + 6;
    localparam int GAIN0     = STATE_USE + 7;
    localparam int GAIN1     = STATE_USE + 8;
    localparam int UPDATE0   = STATE_USE + 9;
    localparam int UPDATE1   = STATE_USE + 10;
    localparam int ALIGN     = STATE_USE + 11;
    localparam int STATE0    = STATE_USE + 12;
    localparam int STATE1    = STATE_USE + 13;
    localparam int LEADS     = STATE_USE + 14;
    localparam int ROUND     = STATE_USE + 15;
    localparam int NUMERATOR = GAIN1;
    localparam int DIVIDEND  = UPDATE0;

    // Record fields held to their uses
    logic [39:0]        phase_dithered_s18;
    logic [17:0]        innovation_tap [2];
    logic [22:0]        p00_tap [3];
    logic [23:0]        p01_tap [3];
    logic [30:0]        p11_tap [2];
    logic [7:0]         gain_shift_tap [2];
    logic [11:0]        exponent_tap [2];
    logic [39:0]        phase_tap [1];
    logic [35:0]        stored_tap [2];
    logic [30:0]        leads_tap [2];
    logic [16:0]        noise_mantissa_tap [2];
    logic [29:0]        noise_freq_tap [1];
    logic [7:0]         noise_exponent_tap [1];
    logic [17:0]        reciprocal_tap [1];
    logic signed [7:0]  freq_amount_s10;
    logic               noise_form_s10_valid;

    assign freq_amount_s10 = gain_shift_s10 + $signed({4'b0, scale_s10});
    assign noise_form_s10_valid = noise_form_s10 && !init_s10;

    record_store #(.WIDTH(40), .FIRST(STATE_USE + 3), .TAPS(1), .TAP0(STATE0),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_phase (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (phase_dithered_s9),
        .data_out    (phase_tap)
    );

    assign phase_dithered_s18 = phase_tap[0];

    record_store #(.WIDTH(18), .FIRST(STATE_USE + 4), .TAPS(2), .TAP0(UPDATE0), .TAP1(UPDATE1),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_innovation (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (innovation_s10),
        .data_out    (innovation_tap)
    );

    record_store #(.WIDTH(23), .FIRST(STATE_USE + 4), .TAPS(3), .TAP0(GAIN0), .TAP1(UPDATE0), .TAP2(STATE0),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_p00 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (p00_s10),
        .data_out    (p00_tap)
    );

    record_store #(.WIDTH(24), .FIRST(STATE_USE + 4), .TAPS(3), .TAP0(GAIN1), .TAP1(UPDATE1), .TAP2(STATE1),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_p01 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (p01_s10),
        .data_out    (p01_tap)
    );

    record_store #(.WIDTH(31), .FIRST(STATE_USE + 4), .TAPS(2), .TAP0(STATE0), .TAP1(STATE1),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_p11 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     ({freq_amount_s10, p11_s10}),
        .data_out    (p11_tap)
    );

    record_store #(.WIDTH(8), .FIRST(STATE_USE + 4), .TAPS(2), .TAP0(ALIGN), .TAP1(STATE0),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_gain_shift (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (gain_shift_s10),
        .data_out    (gain_shift_tap)
    );

    record_store #(.WIDTH(12), .FIRST(STATE_USE + 4), .TAPS(2), .TAP0(LEADS), .TAP1(ROUND),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_exponent (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     ({exponent_s10, scale_s10}),
        .data_out    (exponent_tap)
    );

    // Fields of the cancellation-free forms
    record_store #(.WIDTH(36), .FIRST(STATE_USE), .TAPS(2), .TAP0(SQUARE), .TAP1(ZERO),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_stored (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     ({stored_m01_s6, stored_m11_s6}),
        .data_out    (stored_tap)
    );

    record_store #(.WIDTH(31), .FIRST(OPERANDS), .TAPS(2), .TAP0(GAIN0), .TAP1(DIVIDEND),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_leads (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     ({block_offset_s10, freq_lead_s10, lead_c_s10, variance_lead_s10, zero_lead_s10}),
        .data_out    (leads_tap)
    );

    record_store #(.WIDTH(17), .FIRST(OPERANDS), .TAPS(2), .TAP0(UPDATE0), .TAP1(UPDATE1),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_noise_mantissa (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (noise_mantissa_s10),
        .data_out    (noise_mantissa_tap)
    );

    record_store #(.WIDTH(30), .FIRST(OPERANDS), .TAPS(1), .TAP0(STATE0),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_noise_freq (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (noise_freq_s10),
        .data_out    (noise_freq_tap)
    );

    record_store #(.WIDTH(8), .FIRST(OPERANDS), .TAPS(1), .TAP0(STATE1),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_noise_exponent (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (noise_form_s10_valid ? noise_exponent_s10 : 8'sd0),
        .data_out    (noise_exponent_tap)
    );

    record_store #(.WIDTH(18), .FIRST(GAIN0), .TAPS(1), .TAP0(UPDATE1),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_reciprocal (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (reciprocal_s13),
        .data_out    (reciprocal_tap)
    );

    // Form of p00 and p01, k0 R above one half
    logic noise_form_s15;
    logic noise_form_s16;
    logic noise_form_s17;
    logic noise_form_s18;
    logic noise_form_s19;

    stage_delay #(.WIDTH(1), .FIRST(OPERANDS), .LAST(UPDATE0)) u_noise_form (
        .stage_clock (stage_clock),
        .data_in     (noise_form_s10_valid),
        .data_out    (noise_form_s15)
    );

    always_ff @(posedge stage_clock[UPDATE0]) begin
        noise_form_s16 <= noise_form_s15;
    end

    always_ff @(posedge stage_clock[UPDATE1]) begin
        noise_form_s17 <= noise_form_s16;
    end

    always_ff @(posedge stage_clock[ALIGN]) begin
        noise_form_s18 <= noise_form_s17;
    end

    always_ff @(posedge stage_clock[STATE0]) begin
        noise_form_s19 <= noise_form_s18;
    end

    // Products and their multipliers
    // Products sharing a multiplier sit in distinct stages within a window
    // of ISSUE_INTERVAL stages, so two records never meet on one multiplier.
    localparam int PRODUCTS = 9;
    localparam int UNITS = (ISSUE_INTERVAL == 1) ? 9 : (ISSUE_INTERVAL == 2) ? 5 : 4;

    function automatic int product_stage(int product);
        case (product)
            0:       return GAIN0;
            1:       return GAIN1;
            2, 3:    return UPDATE0;
            4, 5, 6: return UPDATE1;
            7:       return ZERO;
            default: return SQUARE;
        endcase
    endfunction

    function automatic int unit_of(int product);
        if (ISSUE_INTERVAL == 1) begin
            return product;
        end
        if (ISSUE_INTERVAL == 2) begin
            case (product)
                0, 1:    return 0;
                2, 5:    return 1;
                3, 4:    return 2;
                7, 8:    return 3;
                default: return 4;
            endcase
        end
        case (product)
            7, 8, 0: return 0;
            1, 2, 5: return 1;
            3, 4:    return 2;
            default: return 3;
        endcase
    endfunction

    function automatic int unit_load(int unit);
        int count;
        count = 0;
        for (int product = 0; product < PRODUCTS; product++) begin
            if (unit_of(product) == unit) begin
                count++;
            end
        end
        return count;
    endfunction

    logic signed [17:0] reciprocal_s14;
    logic signed [17:0] gain0;
    logic signed [17:0] gain1;
    logic signed [17:0] gain0_s16;
    logic [16:0]        zero_mantissa_s11;
    logic [16:0]        zero_mantissa_s12;
    logic               direct_form_s16;
    logic [16:0]        numerator_mantissa_s16;
    logic signed [17:0] operand_a [PRODUCTS];
    logic signed [17:0] operand_b [PRODUCTS];
    logic signed [35:0] result [PRODUCTS];
    logic signed [17:0] unit_a [UNITS];
    logic signed [17:0] unit_b [UNITS];
    logic [UNITS-1:0]   unit_valid;
    logic signed [35:0] unit_product [UNITS];

    always_ff @(posedge stage_clock[GAIN0]) begin
        reciprocal_s14 <= reciprocal_s13;
    end

    always_ff @(posedge stage_clock[OPERANDS]) begin
        zero_mantissa_s11 <= zero_mantissa_s10;
    end

    always_ff @(posedge stage_clock[SQUARE]) begin
        zero_mantissa_s12 <= zero_mantissa_s11;
    end

    always_ff @(posedge stage_clock[UPDATE0]) begin
        gain0_s16 <= gain0;
    end

    assign gain0 = result[0][34:17];
    assign gain1 = result[1][34:17];

    assign operand_a[0] = reciprocal_s13;
    assign operand_b[0] = {1'b0, p00_tap[0][22:6]};
    assign operand_a[1] = reciprocal_s14;
    assign operand_b[1] = p01_tap[0][23:6];
    assign operand_a[2] = gain0;
    assign operand_b[2] = innovation_tap[0];
    assign operand_a[3] = gain0;
    assign operand_b[3] = noise_form_s15 ? {1'b0, noise_mantissa_tap[0]} : {1'b0, p00_tap[1][22:6]};
    assign operand_a[4] = noise_form_s16 ? gain1 : gain0_s16;
    assign operand_b[4] = noise_form_s16 ? {1'b0, noise_mantissa_tap[1]} : p01_tap[1][23:6];
    assign operand_a[5] = gain1;
    assign operand_b[5] = innovation_tap[1];
    assign operand_a[6] = direct_form_s16 ? {1'b0, numerator_mantissa_s16} : gain1;
    assign operand_b[6] = direct_form_s16 ? reciprocal_tap[0] : p01_tap[1][23:6];
    assign operand_a[7] = stored_tap[1][17:0];
    assign operand_b[7] = {1'b0, zero_mantissa_s12};
    assign operand_a[8] = stored_tap[0][35:18];
    assign operand_b[8] = stored_tap[0][35:18];

    always_comb begin
        for (int unit = 0; unit < UNITS; unit++) begin
            unit_a[unit] = '0;
            unit_b[unit] = '0;
            unit_valid[unit] = 1'b0;
            for (int product = 0; product < PRODUCTS; product++) begin
                if (unit_of(product) == unit) begin
                    unit_valid[unit] = unit_valid[unit] | stage_valid[product_stage(product)];
                    if (unit_load(unit) == 1 || stage_valid[product_stage(product)]) begin
                        unit_a[unit] = operand_a[product];
                        unit_b[unit] = operand_b[product];
                    end
                end
            end
        end
    end

    for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
        mult18 u_mult (
            .clk      (clk),
            .rst_n    (rst_n),
            .scan_en  (scan_en),
            .in_valid (unit_valid[unit]),
            .a        (unit_a[unit]),
            .b        (unit_b[unit]),
            .product  (unit_product[unit])
        );
    end

    for (genvar product = 0; product < PRODUCTS; product++) begin : g_result
        assign result[product] = unit_product[unit_of(product)];
    end

    // Numerator of p11 for the direct form,
    // p11 (p00 + g q_phase + R) - p01^2, with the bracket normalized
    logic [5:0]         zero_lead_s13;
    logic signed [36:0] square_aligned;
    logic signed [36:0] square_aligned_s14;
    logic signed [37:0] numerator_difference;
    logic [34:0]        numerator_s15;

    assign zero_lead_s13 = leads_tap[0][5:0];

    align_shift #(.IN_WIDTH(36), .OUT_WIDTH(37), .SHIFT_WIDTH(8), .MAX_LEFT(22)) u_square (
        .value  (result[8]),
        .amount ({2'b0, zero_lead_s13}),
        .result (square_aligned)
    );

    always_ff @(posedge stage_clock[GAIN0]) begin
        square_aligned_s14 <= square_aligned;
    end

    assign numerator_difference = 38'(result[7]) - 38'(square_aligned_s14);

    always_ff @(posedge stage_clock[NUMERATOR]) begin
        numerator_s15 <= numerator_difference[37] ? '0 : numerator_difference[34:0];
    end

    // Normalized numerator, its exponent against the one of Qf, and the
    // choice of the direct form. That form is taken when the leading ones
    // put the new p11 below half of p11', where the difference would cancel.
    logic [5:0]         numerator_lead;
    logic signed [17:0] numerator_normalized;
    logic [5:0]         zero_lead_s15;
    logic [5:0]         variance_lead_s15;
    logic [5:0]         lead_c_s15;
    logic [4:0]         freq_lead_s15;
    logic signed [7:0]  block_offset_s15;
    logic signed [7:0]  numerator_exponent;
    logic signed [7:0]  freq_exponent;
    logic signed [7:0]  common_exponent;
    logic               direct_form;

    assign {block_offset_s15, freq_lead_s15, lead_c_s15, variance_lead_s15, zero_lead_s15} = leads_tap[1];

    leading_one #(.WIDTH(35), .POSITION_WIDTH(6)) u_numerator_lead (
        .value    (numerator_s15),
        .position (numerator_lead)
    );

    align_shift #(.IN_WIDTH(36), .OUT_WIDTH(18), .SHIFT_WIDTH(8), .MAX_LEFT(16)) u_numerator_normalize (
        .value  ({1'b0, numerator_s15}),
        .amount ({2'b0, numerator_lead}),
        .result (numerator_normalized)
    );

    assign numerator_exponent = $signed({2'b0, numerator_lead}) + $signed({2'b0, zero_lead_s15})
                                - $signed({2'b0, variance_lead_s15}) - 8'sd33;
    assign freq_exponent = $signed({3'b0, freq_lead_s15}) - 8'sd23;
    assign common_exponent = (freq_exponent > numerator_exponent) ? freq_exponent : numerator_exponent;
    assign direct_form = noise_form_s15 &&
                         7'(numerator_lead) + 7'(zero_lead_s15) <= 7'(variance_lead_s15) + 7'(lead_c_s15) + 7'd8;

    logic signed [7:0] product11_amount_s16;
    logic signed [7:0] freq_amount_s16;
    logic signed [7:0] exponent11_s16;

    always_ff @(posedge stage_clock[DIVIDEND]) begin
        direct_form_s16 <= direct_form;
        numerator_mantissa_s16 <= numerator_normalized[16:0];
        product11_amount_s16 <= 8'sd16 + common_exponent - numerator_exponent;
        freq_amount_s16 <= 8'sd23 + common_exponent;
        exponent11_s16 <= common_exponent + block_offset_s15;
    end

    logic               direct_form_s17;
    logic signed [7:0]  product11_amount_s17;
    logic signed [7:0]  freq_amount_s17;
    logic signed [7:0]  exponent11_s17;
    logic               direct_form_s18;
    logic signed [7:0]  product11_amount_s18;
    logic signed [7:0]  freq_amount_s18;
    logic signed [7:0]  exponent11_s18;

    always_ff @(posedge stage_clock[UPDATE1]) begin
        direct_form_s17 <= direct_form_s16;
        product11_amount_s17 <= product11_amount_s16;
        freq_amount_s17 <= freq_amount_s16;
        exponent11_s17 <= exponent11_s16;
    end

    always_ff @(posedge stage_clock[ALIGN]) begin
        direct_form_s18 <= direct_form_s17;
        product11_amount_s18 <= product11_amount_s17;
        freq_amount_s18 <= freq_amount_s17;
        exponent11_s18 <= exponent11_s17;
    end

    // Aligned k0 products, zero for an initialized record
    logic signed [39:0] phase_step;
    logic signed [25:0] drop00;
    logic signed [39:0] phase_step_s18;
    logic signed [25:0] drop00_s18;
    logic signed [7:0]  amount00;

    assign amount00 = noise_form_s17 ? 8'sd16 : gain_shift_tap[0];

    align_shift #(.IN_WIDTH(36), .OUT_WIDTH(40), .SHIFT_WIDTH(8), .MAX_LEFT(20)) u_phase_step (
        .value  (result[2]),
        .amount (gain_shift_tap[0]),
        .result (phase_step)
    );

    align_shift #(.IN_WIDTH(36), .OUT_WIDTH(26), .SHIFT_WIDTH(8), .MAX_LEFT(6)) u_drop00 (
        .value  (result[3]),
        .amount (amount00),
        .result (drop00)
    );

    always_ff @(posedge stage_clock[ALIGN]) begin
        phase_step_s18 <= init_s17 ? '0 : phase_step;
        drop00_s18 <= init_s17 ? '0 : drop00;
    end

    // Phase and p00
    logic [39:0]        phase_sum;
    logic signed [26:0] difference00;
    logic [23:0]        value00;

    assign phase_sum = phase_dithered_s18 + 40'(phase_step_s18);
    assign difference00 = $signed({4'b0, p00_tap[2]}) - 27'(drop00_s18);

    always_comb begin
        if (noise_form_s18) begin
            value00 = drop00_s18[23:0];
        end else begin
            value00 = difference00[26] ? 24'd0 : {1'b0, difference00[22:0]};
        end
    end

    logic [31:0] phase_tail [1];
    logic [23:0] value00_tap [2];

    record_store #(.WIDTH(32), .FIRST(STATE0), .TAPS(1), .TAP0(ROUND),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_phase_new (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (phase_sum[39:8]),
        .data_out    (phase_tail)
    );

    record_store #(.WIDTH(24), .FIRST(STATE0), .TAPS(2), .TAP0(STATE1), .TAP1(ROUND),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_value00 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (value00),
        .data_out    (value00_tap)
    );

    // Aligned k1 products and Qf, zero for an initialized record
    logic signed [34:0] freq_step;
    logic signed [25:0] drop01;
    logic signed [25:0] drop11;
    logic signed [25:0] freq_aligned;
    logic signed [7:0]  amount01;
    logic signed [7:0]  amount11;
    logic signed [34:0] freq_step_s19;
    logic signed [25:0] drop01_s19;
    logic signed [25:0] drop11_s19;
    logic signed [25:0] freq_aligned_s19;

    assign amount01 = noise_form_s18 ? 8'sd16 : gain_shift_tap[1];
    assign amount11 = direct_form_s18 ? product11_amount_s18 : gain_shift_tap[1];

    align_shift #(.IN_WIDTH(36), .OUT_WIDTH(35), .SHIFT_WIDTH(8), .MAX_LEFT(29)) u_freq_step (
        .value  (result[5]),
        .amount (p11_tap[0][30:23]),
        .result (freq_step)
    );

    align_shift #(.IN_WIDTH(36), .OUT_WIDTH(26), .SHIFT_WIDTH(8), .MAX_LEFT(6)) u_drop01 (
        .value  (result[4]),
        .amount (amount01),
        .result (drop01)
    );

    align_shift #(.IN_WIDTH(36), .OUT_WIDTH(26), .SHIFT_WIDTH(8), .MAX_LEFT(6)) u_drop11 (
        .value  (result[6]),
        .amount (amount11),
        .result (drop11)
    );

    align_shift #(.IN_WIDTH(31), .OUT_WIDTH(26), .SHIFT_WIDTH(8), .MAX_LEFT(23)) u_freq_aligned (
        .value  ({1'b0, noise_freq_tap[0]}),
        .amount (freq_amount_s18),
        .result (freq_aligned)
    );

    logic               direct_form_s19;
    logic signed [7:0]  exponent11_s19;

    always_ff @(posedge stage_clock[STATE0]) begin
        freq_step_s19 <= init_s18 ? '0 : freq_step;
        drop01_s19 <= init_s18 ? '0 : drop01;
        drop11_s19 <= init_s18 ? '0 : drop11;
        freq_aligned_s19 <= freq_aligned;
        direct_form_s19 <= direct_form_s18;
        exponent11_s19 <= direct_form_s18 ? exponent11_s18 : 8'sd0;
    end

    // Frequency deviation, p01 and p11, levels of p00 and p11
    logic signed [35:0] deviation_sum;
    logic signed [26:0] difference01;
    logic signed [25:0] value01;
    logic signed [26:0] difference11;
    logic [24:0]        value11;
    logic [4:0]         lead00;
    logic [4:0]         lead11;
    logic signed [9:0]  level00;
    logic signed [9:0]  level11;

    assign deviation_sum = (36'(deviation_s19) <<< 1) + 36'(freq_step_s19) + 36'sd1;
    assign difference01 = 27'($signed(p01_tap[2])) - 27'(drop01_s19);
    assign difference11 = $signed({4'b0, p11_tap[1][22:0]}) - 27'(drop11_s19);

    always_comb begin
        if (noise_form_s19) begin
            value01 = drop01_s19;
        end else if (difference01[26:25] == 2'b01) begin
            value01 = {1'b0, {25{1'b1}}};
        end else if (difference01[26:25] == 2'b10) begin
            value01 = {1'b1, 25'd0};
        end else begin
            value01 = difference01[25:0];
        end
    end

    always_comb begin
        if (direct_form_s19) begin
            value11 = 25'(drop11_s19) + 25'(freq_aligned_s19);
        end else begin
            value11 = difference11[26] ? 25'd0 : {2'b0, difference11[22:0]};
        end
    end

    leading_one #(.WIDTH(24), .POSITION_WIDTH(5)) u_lead00 (
        .value    (value00_tap[0]),
        .position (lead00)
    );

    leading_one #(.WIDTH(25), .POSITION_WIDTH(5)) u_lead11 (
        .value    (value11),
        .position (lead11)
    );

    assign level00 = $signed({5'b0, lead00}) + 10'($signed(noise_exponent_tap[0]));
    assign level11 = $signed({5'b0, lead11}) + 10'(exponent11_s19);

    logic signed [35:0] deviation_sum_s20;
    logic signed [9:0]  level00_s20;
    logic signed [9:0]  level11_s20;
    logic               zero00_s20;
    logic               zero11_s20;
    logic signed [7:0]  exponent00_s20;
    logic signed [7:0]  exponent11_s20;
    logic [50:0]        value_tap [1];

    always_ff @(posedge stage_clock[STATE1]) begin
        deviation_sum_s20 <= deviation_sum;
        level00_s20 <= level00;
        level11_s20 <= level11;
        zero00_s20 <= value00_tap[0] == '0;
        zero11_s20 <= value11 == '0;
        exponent00_s20 <= noise_exponent_tap[0];
        exponent11_s20 <= exponent11_s19;
    end

    record_store #(.WIDTH(51), .FIRST(STATE1), .TAPS(1), .TAP0(ROUND),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_values (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     ({value11, value01}),
        .data_out    (value_tap)
    );

    // Deviation saturated
    logic signed [34:0] deviation_half;
    logic signed [31:0] deviation_new;

    assign deviation_half = 35'(deviation_sum_s20 >>> 1);

    always_comb begin
        if (deviation_half[34:31] == '0 || deviation_half[34:31] == '1) begin
            deviation_new = deviation_half[31:0];
        end else if (deviation_half[34]) begin
            deviation_new = {1'b1, 31'd0};
        end else begin
            deviation_new = {1'b0, {31{1'b1}}};
        end
    end

    // Scale step, floor((level00 - level11) / 2) within 0 to 15 for the new
    // scale, and the level of the larger term after the step. The step
    // leaves level11 + 2 step at or below level00 unless it is held at the
    // low limit, so the larger level is chosen by that limit alone.
    logic [3:0]        scale_s20;
    logic signed [9:0] level_difference;
    logic signed [9:0] limit_test;
    logic signed [9:0] scale_low;
    logic signed [9:0] scale_high;
    logic signed [9:0] lowest_level11;
    logic              at_low;
    logic              at_high;
    logic signed [9:0] adjust;
    logic signed [9:0] top;

    assign scale_s20 = exponent_tap[0][3:0];
    assign scale_low = -$signed({6'b0, scale_s20});
    assign scale_high = 10'sd15 - $signed({6'b0, scale_s20});
    assign level_difference = level00_s20 - level11_s20;
    assign limit_test = level_difference + $signed({5'b0, scale_s20, 1'b0});
    assign lowest_level11 = level11_s20 - $signed({5'b0, scale_s20, 1'b0});
    assign at_low = !zero11_s20 && (zero00_s20 || limit_test < 0);
    assign at_high = zero11_s20 || limit_test > 10'sd31;

    always_comb begin
        if (zero00_s20 && zero11_s20) begin
            adjust = '0;
        end else if (at_low) begin
            adjust = scale_low;
        end else if (at_high) begin
            adjust = scale_high;
        end else begin
            adjust = level_difference >>> 1;
        end
    end

    assign top = at_low ? lowest_level11 : level00_s20;

    logic signed [31:0] deviation_s21;
    logic signed [9:0]  shift00_s21;
    logic signed [9:0]  shift01_s21;
    logic signed [9:0]  shift11_s21;
    logic signed [9:0]  top_s21;
    logic [3:0]         scale_new_s21;

    always_ff @(posedge stage_clock[LEADS]) begin
        deviation_s21 <= deviation_new;
        shift00_s21 <= 10'sd2 + top - 10'(exponent00_s20);
        shift01_s21 <= 10'sd3 + top - 10'(exponent00_s20) - adjust;
        shift11_s21 <= 10'sd2 + top - 10'(exponent11_s20) - (adjust <<< 1);
        top_s21 <= top;
        scale_new_s21 <= 4'(scale_s20 + adjust[3:0]);
    end

    // Renormalized terms, rounded to the stored mantissas
    logic signed [25:0] value01_s21;
    logic [24:0]        value11_s21;
    logic signed [24:0] norm00;
    logic signed [25:0] norm01;
    logic signed [24:0] norm11;
    logic signed [7:0]  exponent_s21;

    assign {value11_s21, value01_s21} = value_tap[0];
    assign exponent_s21 = exponent_tap[1][11:4];

    align_shift #(.IN_WIDTH(25), .OUT_WIDTH(25), .SHIFT_WIDTH(10), .MAX_LEFT(24)) u_norm00 (
        .value  ({1'b0, value00_tap[1]}),
        .amount (shift00_s21),
        .result (norm00)
    );

    align_shift #(.IN_WIDTH(26), .OUT_WIDTH(26), .SHIFT_WIDTH(10), .MAX_LEFT(25)) u_norm01 (
        .value  (value01_s21),
        .amount (shift01_s21),
        .result (norm01)
    );

    align_shift #(.IN_WIDTH(26), .OUT_WIDTH(25), .SHIFT_WIDTH(10), .MAX_LEFT(24)) u_norm11 (
        .value  ({1'b0, value11_s21}),
        .amount (shift11_s21),
        .result (norm11)
    );

    logic [18:0]        rounded00;
    logic [18:0]        rounded11;
    logic signed [20:0] rounded01;
    logic [17:0]        m00;
    logic signed [17:0] m01;
    logic [17:0]        m11;
    logic [5:0]         exponent_new;
    logic signed [10:0] exponent_shifted;
    logic [43:0]        word_sum;

    // Round half up: the bits above the sixth plus bit 5, with each sum bit's
    // carry taken as a prefix AND of the bits below it, so that the carry
    // does not ripple through the cycle that follows the shifters.
    function automatic logic [20:0] round_half_up(logic [20:0] upper, logic half);
        logic [20:0] ones;
        logic [20:0] below;
        ones = upper;
        for (int span = 1; span < 21; span = span * 2) begin
            for (int i = 20; i >= span; i--) begin
                ones[i] = ones[i] & ones[i-span];
            end
        end
        below = {ones[19:0], 1'b1};
        return upper ^ ({21{half}} & below);
    endfunction

    assign rounded00 = 19'(round_half_up(21'(norm00[24:6]), norm00[5]));
    assign rounded11 = 19'(round_half_up(21'(norm11[24:6]), norm11[5]));
    assign rounded01 = round_half_up(21'($signed(norm01[25:6])), norm01[5]);
    assign m00 = (rounded00[18:17] != 2'b00) ? 18'h1FFFF : rounded00[17:0];
    assign m11 = (rounded11[18:17] != 2'b00) ? 18'h1FFFF : rounded11[17:0];
    assign exponent_shifted = 11'(exponent_s21) + 11'(top_s21) - 11'sd22;

    // Frequency word, nominal + round(deviation / 2^12)
    assign word_sum = {nominal_s21, 12'd0} + 44'($signed(deviation_s21)) + 44'd2048;

    always_comb begin
        if (rounded01[20:17] == '0 || rounded01[20:17] == '1) begin
            m01 = rounded01[17:0];
        end else if (rounded01[20]) begin
            m01 = {1'b1, 17'd0};
        end else begin
            m01 = {1'b0, {17{1'b1}}};
        end
    end

    always_comb begin
        if (exponent_shifted < 0) begin
            exponent_new = 6'd0;
        end else if (exponent_shifted > 11'sd63) begin
            exponent_new = 6'd63;
        end else begin
            exponent_new = exponent_shifted[5:0];
        end
    end

    // Write-back register and history
    // A forward reaches back at most (STATE_USE - STATE_READ) /
    // ISSUE_INTERVAL write-backs behind the newest, so only that many older
    // entries are kept: two at interval 1, one at 2, none at 3.
    localparam int HISTORY = (STATE_USE - STATE_READ) / ISSUE_INTERVAL;

    logic [8:0]       entry_channel [HISTORY + 1];
    logic [31:0]      entry_phase [HISTORY + 1];
    logic [31:0]      entry_freq [HISTORY + 1];
    logic [63:0]      entry_cov [HISTORY + 1];
    logic [HISTORY:0] entry_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wb_valid <= 1'b0;
            entry_valid <= '0;
        end else begin
            wb_valid <= stage_valid[ROUND];
            if (stage_valid[ROUND]) begin
                entry_valid <= (HISTORY + 1)'({entry_valid, 1'b1});
            end
        end
    end

    always_ff @(posedge stage_clock[ROUND]) begin
        wb_channel <= channel_s21;
        wb_phase <= phase_tail[0];
        wb_freq <= deviation_s21;
        wb_cov <= {scale_new_s21, exponent_new, m11, m01, m00};
        out_word <= word_sum[43:12];
    end

    assign entry_channel[0] = wb_channel;
    assign entry_phase[0] = wb_phase;
    assign entry_freq[0] = wb_freq;
    assign entry_cov[0] = wb_cov;

    for (genvar entry = 1; entry <= HISTORY; entry++) begin : g_history
        always_ff @(posedge stage_clock[ROUND]) begin
            entry_channel[entry] <= entry_channel[entry - 1];
            entry_phase[entry] <= entry_phase[entry - 1];
            entry_freq[entry] <= entry_freq[entry - 1];
            entry_cov[entry] <= entry_cov[entry - 1];
        end
    end

    assign out_valid = wb_valid;
    assign out_channel = wb_channel;

    // Forward of the newest write-back of the channel, cycle STATE_USE
    // The match is taken one cycle early against the history as it will be
    // in cycle STATE_USE, so that only a registered select reaches the state.
    // Without a match the oldest entry is taken, and without a forward the
    // result is zero.
    logic [8:0]       next_channel [HISTORY + 1];
    logic [HISTORY:0] next_valid;
    logic [HISTORY:0] match;
    logic [HISTORY:0] select;
    logic [HISTORY:0] select_s6;

    for (genvar entry = 0; entry <= HISTORY; entry++) begin : g_match
        if (entry == 0) begin : g_newest
            assign next_channel[entry] = stage_valid[ROUND] ? channel_s21 : entry_channel[entry];
            assign next_valid[entry] = stage_valid[ROUND] | entry_valid[entry];
        end else begin : g_older
            assign next_channel[entry] = stage_valid[ROUND] ? entry_channel[entry - 1] : entry_channel[entry];
            assign next_valid[entry] = stage_valid[ROUND] ? entry_valid[entry - 1] : entry_valid[entry];
        end
        assign match[entry] = next_valid[entry] && next_channel[entry] == channel_s5;
    end

    always_comb begin
        select = '0;
        select[HISTORY] = 1'b1;
        for (int entry = HISTORY - 1; entry >= 0; entry--) begin
            if (match[entry]) begin
                select = '0;
                select[entry] = 1'b1;
            end
        end
    end

    always_ff @(posedge stage_clock[STATE_USE - 1]) begin
        select_s6 <= forward_s5 ? select : '0;
    end

    always_comb begin
        forward_phase = '0;
        forward_freq = '0;
        forward_cov = '0;
        for (int entry = 0; entry <= HISTORY; entry++) begin
            if (select_s6[entry]) begin
                forward_phase = forward_phase | entry_phase[entry];
                forward_freq = forward_freq | entry_freq[entry];
                forward_cov = forward_cov | entry_cov[entry];
            end
        end
    end

endmodule
