// Gains, state and covariance update, write-back and its history
// The gains k0 and k1 come from the predicted p00' and p01' times the
// reciprocal, and five products update the phase, the frequency deviation
// and the covariance. The result is renormalized, rounded and packed into
// the write-back register. That register and the older write-backs that a
// forward can still need form the history from which a record of the same
// channel takes its state.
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

    // Cycles 9 to 13, the predicted block from the logic of cycle 10
    input  logic [39:0]                     phase_dithered_s9,
    input  logic signed [17:0]              innovation_s10,
    input  logic [22:0]                     p00_s10,
    input  logic signed [23:0]              p01_s10,
    input  logic [22:0]                     p11_s10,
    input  logic signed [7:0]               exponent_s10,
    input  logic signed [7:0]               gain_shift_s10,
    input  logic [3:0]                      scale_s10,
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

    localparam int GAIN0   = STATE_USE + 7;
    localparam int GAIN1   = STATE_USE + 8;
    localparam int UPDATE0 = STATE_USE + 9;
    localparam int UPDATE1 = STATE_USE + 10;
    localparam int ALIGN   = STATE_USE + 11;
    localparam int STATE0  = STATE_USE + 12;
    localparam int STATE1  = STATE_USE + 13;
    localparam int LEADS   = STATE_USE + 14;
    localparam int ROUND   = STATE_USE + 15;

    // Record fields held to their uses
    logic [39:0]        phase_dithered_s18;
    logic [17:0]        innovation_tap [2];
    logic [22:0]        p00_tap [3];
    logic [23:0]        p01_tap [4];
    logic [30:0]        p11_tap [2];
    logic [7:0]         gain_shift_tap [2];
    logic [11:0]        exponent_tap [2];
    logic [39:0]        phase_tap [1];
    logic signed [7:0]  freq_amount_s10;

    assign freq_amount_s10 = gain_shift_s10 + $signed({4'b0, scale_s10});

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

    record_store #(.WIDTH(24), .FIRST(STATE_USE + 4), .TAPS(4),
                   .TAP0(GAIN1), .TAP1(UPDATE0), .TAP2(UPDATE1), .TAP3(STATE0),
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

    // Products and their multipliers
    // Products sharing a multiplier sit in distinct stages within a window
    // of ISSUE_INTERVAL stages, so two records never meet on one multiplier.
    localparam int PRODUCTS = 7;
    localparam int UNITS = (ISSUE_INTERVAL == 1) ? 7 : (ISSUE_INTERVAL == 2) ? 4 : 3;

    function automatic int product_stage(int product);
        case (product)
            0:       return GAIN0;
            1:       return GAIN1;
            2, 3, 4: return UPDATE0;
            default: return UPDATE1;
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
                3, 6:    return 2;
                default: return 3;
            endcase
        end
        case (product)
            0, 1, 2: return 0;
            3, 5:    return 1;
            default: return 2;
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

    assign gain0 = result[0][34:17];
    assign gain1 = result[1][34:17];

    assign operand_a[0] = reciprocal_s13;
    assign operand_b[0] = {1'b0, p00_tap[0][22:6]};
    assign operand_a[1] = reciprocal_s14;
    assign operand_b[1] = p01_tap[0][23:6];
    assign operand_a[2] = gain0;
    assign operand_b[2] = innovation_tap[0];
    assign operand_a[3] = gain0;
    assign operand_b[3] = {1'b0, p00_tap[1][22:6]};
    assign operand_a[4] = gain0;
    assign operand_b[4] = p01_tap[1][23:6];
    assign operand_a[5] = gain1;
    assign operand_b[5] = innovation_tap[1];
    assign operand_a[6] = gain1;
    assign operand_b[6] = p01_tap[2][23:6];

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

    // Aligned k0 products, zero for an initialized record
    logic signed [39:0] phase_step;
    logic signed [25:0] drop00;
    logic signed [25:0] drop01;
    logic signed [39:0] phase_step_s18;
    logic signed [25:0] drop00_s18;
    logic signed [25:0] drop01_s18;

    align_shift #(.IN_WIDTH(36), .OUT_WIDTH(40), .SHIFT_WIDTH(8), .MAX_LEFT(20)) u_phase_step (
        .value  (result[2]),
        .amount (gain_shift_tap[0]),
        .result (phase_step)
    );

    align_shift #(.IN_WIDTH(36), .OUT_WIDTH(26), .SHIFT_WIDTH(8), .MAX_LEFT(6)) u_drop00 (
        .value  (result[3]),
        .amount (gain_shift_tap[0]),
        .result (drop00)
    );

    align_shift #(.IN_WIDTH(36), .OUT_WIDTH(26), .SHIFT_WIDTH(8), .MAX_LEFT(6)) u_drop01 (
        .value  (result[4]),
        .amount (gain_shift_tap[0]),
        .result (drop01)
    );

    always_ff @(posedge stage_clock[ALIGN]) begin
        phase_step_s18 <= init_s17 ? '0 : phase_step;
        drop00_s18 <= init_s17 ? '0 : drop00;
        drop01_s18 <= init_s17 ? '0 : drop01;
    end

    // Phase, p00 and p01
    logic [39:0]        phase_sum;
    logic signed [26:0] difference00;
    logic signed [26:0] difference01;
    logic [22:0]        value00;
    logic signed [25:0] value01;

    assign phase_sum = phase_dithered_s18 + 40'(phase_step_s18);
    assign difference00 = $signed({4'b0, p00_tap[2]}) - 27'(drop00_s18);
    assign difference01 = 27'($signed(p01_tap[3])) - 27'(drop01_s18);
    assign value00 = difference00[26] ? 23'd0 : difference00[22:0];

    always_comb begin
        if (difference01[26:25] == 2'b01) begin
            value01 = {1'b0, {25{1'b1}}};
        end else if (difference01[26:25] == 2'b10) begin
            value01 = {1'b1, 25'd0};
        end else begin
            value01 = difference01[25:0];
        end
    end

    logic [31:0] phase_tail [1];
    logic [48:0] value0_tap [2];

    record_store #(.WIDTH(32), .FIRST(STATE0), .TAPS(1), .TAP0(ROUND),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_phase_new (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (phase_sum[39:8]),
        .data_out    (phase_tail)
    );

    record_store #(.WIDTH(49), .FIRST(STATE0), .TAPS(2), .TAP0(STATE1), .TAP1(LEADS),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_value0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     ({value01, value00}),
        .data_out    (value0_tap)
    );

    // Aligned k1 products
    logic signed [34:0] freq_step;
    logic signed [25:0] drop11;
    logic signed [34:0] freq_step_s19;
    logic signed [25:0] drop11_s19;

    align_shift #(.IN_WIDTH(36), .OUT_WIDTH(35), .SHIFT_WIDTH(8), .MAX_LEFT(29)) u_freq_step (
        .value  (result[5]),
        .amount (p11_tap[0][30:23]),
        .result (freq_step)
    );

    align_shift #(.IN_WIDTH(36), .OUT_WIDTH(26), .SHIFT_WIDTH(8), .MAX_LEFT(6)) u_drop11 (
        .value  (result[6]),
        .amount (gain_shift_tap[1]),
        .result (drop11)
    );

    always_ff @(posedge stage_clock[STATE0]) begin
        freq_step_s19 <= init_s18 ? '0 : freq_step;
        drop11_s19 <= init_s18 ? '0 : drop11;
    end

    // Frequency deviation and p11, leading one of p00
    logic signed [35:0] deviation_sum;
    logic signed [26:0] difference11;
    logic [22:0]        value11;
    logic [4:0]         lead00;

    assign deviation_sum = (36'(deviation_s19) <<< 1) + 36'(freq_step_s19) + 36'sd1;
    assign difference11 = $signed({4'b0, p11_tap[1][22:0]}) - 27'(drop11_s19);
    assign value11 = difference11[26] ? 23'd0 : difference11[22:0];

    leading_one #(.WIDTH(23), .POSITION_WIDTH(5)) u_lead00 (
        .value    (value0_tap[0][22:0]),
        .position (lead00)
    );

    logic signed [35:0] deviation_sum_s20;
    logic [4:0]         lead00_s20;
    logic [22:0]        value11_tap [2];

    always_ff @(posedge stage_clock[STATE1]) begin
        deviation_sum_s20 <= deviation_sum;
        lead00_s20 <= lead00;
    end

    record_store #(.WIDTH(23), .FIRST(STATE1), .TAPS(2), .TAP0(LEADS), .TAP1(ROUND),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_value11 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (value11),
        .data_out    (value11_tap)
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

    // Renormalization shift and scale step
    logic [4:0] lead11;
    logic [4:0] update_lead;
    logic [3:0] scale_s20;
    logic       scale_up;
    logic       scale_down;

    leading_one #(.WIDTH(23), .POSITION_WIDTH(5)) u_lead11 (
        .value    (value11_tap[0]),
        .position (lead11)
    );

    assign scale_s20 = exponent_tap[0][3:0];
    assign update_lead = (lead00_s20 > lead11) ? lead00_s20 : lead11;
    assign scale_up = (6'(lead11) + 6'd2 < 6'(update_lead)) && (scale_s20 != 4'd15);
    assign scale_down = !scale_up && (6'(lead00_s20) + 6'd2 < 6'(update_lead)) && (scale_s20 != 4'd0);

    logic signed [31:0] deviation_s21;
    logic [4:0]         update_shift_s21;
    logic [4:0]         shift01_s21;
    logic [4:0]         shift11_s21;
    logic               scale_down_s21;
    logic [3:0]         scale_new_s21;

    always_ff @(posedge stage_clock[LEADS]) begin
        deviation_s21 <= deviation_new;
        update_shift_s21 <= 5'd22 - update_lead;
        shift01_s21 <= 5'd23 - update_lead + (scale_up ? 5'd1 : 5'd0) - (scale_down ? 5'd1 : 5'd0);
        shift11_s21 <= 5'd24 - update_lead + (scale_up ? 5'd2 : 5'd0) - (scale_down ? 5'd2 : 5'd0);
        scale_down_s21 <= scale_down;
        scale_new_s21 <= scale_s20 + (scale_up ? 4'd1 : 4'd0) - (scale_down ? 4'd1 : 4'd0);
    end

    // Shift with the scale step folded in. A step moves p01 by one bit and
    // p11 by two, so each term has its own amount, biased by one and two to
    // cover the right shift of a step down. After a step down p01 saturates
    // at 25 bits, which is half the 26-bit limit before the step.
    logic [22:0]        value00_s21;
    logic signed [25:0] value01_s21;
    logic [22:0]        norm00;
    logic signed [49:0] shifted01;
    logic               fits01;
    logic signed [25:0] norm01;
    logic [24:0]        shifted11;
    logic [22:0]        norm11;
    logic signed [7:0]  exponent_s21;

    always_ff @(posedge stage_clock[LEADS]) begin
        {value01_s21, value00_s21} <= value0_tap[1];
    end

    assign exponent_s21 = exponent_tap[1][11:4];
    assign norm00 = value00_s21 << update_shift_s21;
    assign shifted01 = (50'(value01_s21) <<< shift01_s21) >>> 1;
    assign shifted11 = (25'(value11_tap[1]) << shift11_s21) >> 2;
    assign norm11 = shifted11[22:0];

    always_comb begin
        if (scale_down_s21) begin
            fits01 = shifted01[49:24] == '0 || shifted01[49:24] == '1;
        end else begin
            fits01 = shifted01[49:25] == '0 || shifted01[49:25] == '1;
        end
        if (fits01) begin
            norm01 = shifted01[25:0];
        end else if (shifted01[49]) begin
            norm01 = scale_down_s21 ? 26'sh3000000 : 26'sh2000000;
        end else begin
            norm01 = scale_down_s21 ? 26'sh0FFFFFF : 26'sh1FFFFFF;
        end
    end

    logic [17:0]        rounded00;
    logic [17:0]        rounded11;
    logic signed [20:0] rounded01;
    logic [17:0]        m00;
    logic signed [17:0] m01;
    logic [17:0]        m11;
    logic [5:0]         exponent_new;
    logic signed [7:0]  exponent_shifted;
    logic [43:0]        word_sum;

    assign rounded00 = 18'((24'(norm00) + 24'd32) >> 6);
    assign rounded11 = 18'((24'(norm11) + 24'd32) >> 6);
    assign rounded01 = 21'((27'(norm01) + 27'sd32) >>> 6);
    assign m00 = rounded00[17] ? 18'h1FFFF : rounded00;
    assign m11 = rounded11[17] ? 18'h1FFFF : rounded11;
    assign exponent_shifted = exponent_s21 - $signed({3'b0, update_shift_s21});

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
        end else if (exponent_shifted > 8'sd63) begin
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
