// Gains, state and covariance update, write-back and its history
// The gains k0 and k1 come from the predicted p00' and p01' times the
// reciprocal, and five products update the phase, the frequency deviation
// and the covariance. The result is renormalized, rounded and packed into
// the write-back register. That register and two older write-backs form the
// history from which a record of the same channel takes its state.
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

    // Cycles 5 and 6
    input  logic [8:0]                      channel_s5,
    input  logic [8:0]                      channel_s6,
    input  logic                            init_s6,
    input  logic signed [31:0]              deviation_s6,
    input  logic [31:0]                     nominal_s6,
    output logic [31:0]                     forward_phase,
    output logic [31:0]                     forward_freq,
    output logic [63:0]                     forward_cov,

    // Cycles 8 to 14
    input  logic [39:0]                     phase_pred_s8,
    input  logic [7:0]                      dither_s8,
    input  logic signed [17:0]              innovation_s9,
    input  logic [23:0]                     p00_s10,
    input  logic signed [23:0]              p01_s10,
    input  logic [23:0]                     p11_s10,
    input  logic signed [7:0]               exponent_s10,
    input  logic signed [7:0]               gain_shift_s10,
    input  logic [3:0]                      scale_s10,
    input  logic signed [17:0]              reciprocal_s14,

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

    localparam int GAIN0   = STATE_USE + 8;
    localparam int GAIN1   = STATE_USE + 9;
    localparam int UPDATE0 = STATE_USE + 10;
    localparam int UPDATE1 = STATE_USE + 11;
    localparam int STATE0  = STATE_USE + 12;
    localparam int STATE1  = STATE_USE + 13;
    localparam int RENORM  = STATE_USE + 14;
    localparam int ROUND   = STATE_USE + 15;

    // Record fields carried to their use
    logic [8:0]         channel_s21;
    logic               init_s18;
    logic               init_s19;
    logic signed [31:0] deviation_s19;
    logic [31:0]        nominal_s21;
    logic [39:0]        phase_pred_s18;
    logic [7:0]         dither_s18;
    logic signed [17:0] innovation_s16;
    logic signed [17:0] innovation_s17;
    logic [23:0]        p00_s14;
    logic [23:0]        p00_s16;
    logic [23:0]        p00_s18;
    logic signed [23:0] p01_s15;
    logic signed [23:0] p01_s16;
    logic signed [23:0] p01_s17;
    logic signed [23:0] p01_s18;
    logic [23:0]        p11_s19;
    logic [3:0]         scale_s19;
    logic [3:0]         scale_s20;
    logic signed [7:0]  exponent_s20;

    logic               init_s8;

    record_store #(.WIDTH(41), .FIRST(STATE_USE), .LAST(ROUND), .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_channel (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     ({channel_s6, nominal_s6}),
        .data_out    ({channel_s21, nominal_s21})
    );

    record_store #(.WIDTH(32), .FIRST(STATE_USE), .LAST(STATE1), .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_deviation (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (deviation_s6),
        .data_out    (deviation_s19)
    );

    stage_delay #(.WIDTH(1), .FIRST(STATE_USE), .LAST(STATE_USE + 2)) u_init0 (
        .stage_clock (stage_clock),
        .data_in     (init_s6),
        .data_out    (init_s8)
    );

    record_store #(.WIDTH(49), .FIRST(STATE_USE + 2), .LAST(STATE0), .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_phase (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     ({init_s8, dither_s8, phase_pred_s8}),
        .data_out    ({init_s18, dither_s18, phase_pred_s18})
    );

    stage_delay #(.WIDTH(1), .FIRST(STATE0), .LAST(STATE1)) u_init1 (
        .stage_clock (stage_clock),
        .data_in     (init_s18),
        .data_out    (init_s19)
    );

    record_store #(.WIDTH(18), .FIRST(STATE_USE + 3), .LAST(UPDATE0), .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_innovation0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (innovation_s9),
        .data_out    (innovation_s16)
    );

    stage_delay #(.WIDTH(18), .FIRST(UPDATE0), .LAST(UPDATE1)) u_innovation1 (
        .stage_clock (stage_clock),
        .data_in     (innovation_s16),
        .data_out    (innovation_s17)
    );

    record_store #(.WIDTH(24), .FIRST(STATE_USE + 4), .LAST(GAIN0), .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_p00_gain (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (p00_s10),
        .data_out    (p00_s14)
    );

    stage_delay #(.WIDTH(24), .FIRST(GAIN0), .LAST(UPDATE0)) u_p00_update (
        .stage_clock (stage_clock),
        .data_in     (p00_s14),
        .data_out    (p00_s16)
    );

    stage_delay #(.WIDTH(24), .FIRST(UPDATE0), .LAST(STATE0)) u_p00_state (
        .stage_clock (stage_clock),
        .data_in     (p00_s16),
        .data_out    (p00_s18)
    );

    record_store #(.WIDTH(24), .FIRST(STATE_USE + 4), .LAST(GAIN1), .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_p01_gain (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (p01_s10),
        .data_out    (p01_s15)
    );

    stage_delay #(.WIDTH(24), .FIRST(GAIN1), .LAST(UPDATE0)) u_p01_update0 (
        .stage_clock (stage_clock),
        .data_in     (p01_s15),
        .data_out    (p01_s16)
    );

    stage_delay #(.WIDTH(24), .FIRST(UPDATE0), .LAST(UPDATE1)) u_p01_update1 (
        .stage_clock (stage_clock),
        .data_in     (p01_s16),
        .data_out    (p01_s17)
    );

    stage_delay #(.WIDTH(24), .FIRST(UPDATE1), .LAST(STATE0)) u_p01_state (
        .stage_clock (stage_clock),
        .data_in     (p01_s17),
        .data_out    (p01_s18)
    );

    // Shift amounts of the update products: T for the k0 products and the
    // p11 drop, T + k for k1 y. They are read from the record files one cycle
    // early so that each product's shifter starts from a register.
    logic signed [7:0]  freq_amount_s10;
    logic signed [7:0]  gain_shift_s17;
    logic signed [7:0]  gain_shift_s18;
    logic signed [7:0]  gain_shift_s19;
    logic signed [7:0]  freq_amount_s18;
    logic signed [7:0]  freq_amount_s19;
    logic [3:0]         scale_s18;
    logic [23:0]        p11_s18;

    assign freq_amount_s10 = gain_shift_s10 + $signed({4'b0, scale_s10});

    record_store #(.WIDTH(36), .FIRST(STATE_USE + 4), .LAST(STATE0), .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_p11 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     ({freq_amount_s10, scale_s10, p11_s10}),
        .data_out    ({freq_amount_s18, scale_s18, p11_s18})
    );

    stage_delay #(.WIDTH(36), .FIRST(STATE0), .LAST(STATE1)) u_p11_state (
        .stage_clock (stage_clock),
        .data_in     ({freq_amount_s18, scale_s18, p11_s18}),
        .data_out    ({freq_amount_s19, scale_s19, p11_s19})
    );

    record_store #(.WIDTH(8), .FIRST(STATE_USE + 4), .LAST(UPDATE1), .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_gain_shift (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (gain_shift_s10),
        .data_out    (gain_shift_s17)
    );

    stage_delay #(.WIDTH(8), .FIRST(UPDATE1), .LAST(STATE0)) u_gain_shift_state0 (
        .stage_clock (stage_clock),
        .data_in     (gain_shift_s17),
        .data_out    (gain_shift_s18)
    );

    stage_delay #(.WIDTH(8), .FIRST(STATE0), .LAST(STATE1)) u_gain_shift_state1 (
        .stage_clock (stage_clock),
        .data_in     (gain_shift_s18),
        .data_out    (gain_shift_s19)
    );

    stage_delay #(.WIDTH(4), .FIRST(STATE1), .LAST(RENORM)) u_scale1 (
        .stage_clock (stage_clock),
        .data_in     (scale_s19),
        .data_out    (scale_s20)
    );

    record_store #(.WIDTH(8), .FIRST(STATE_USE + 4), .LAST(RENORM), .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_exponent (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     (exponent_s10),
        .data_out    (exponent_s20)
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

    logic signed [17:0] reciprocal_s15;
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
        reciprocal_s15 <= reciprocal_s14;
    end

    assign gain0 = result[0][34:17];
    assign gain1 = result[1][34:17];

    assign operand_a[0] = reciprocal_s14;
    assign operand_b[0] = $signed(p00_s14[23:6]);
    assign operand_a[1] = reciprocal_s15;
    assign operand_b[1] = p01_s15[23:6];
    assign operand_a[2] = gain0;
    assign operand_b[2] = innovation_s16;
    assign operand_a[3] = gain0;
    assign operand_b[3] = $signed(p00_s16[23:6]);
    assign operand_a[4] = gain0;
    assign operand_b[4] = p01_s16[23:6];
    assign operand_a[5] = gain1;
    assign operand_b[5] = innovation_s17;
    assign operand_a[6] = gain1;
    assign operand_b[6] = p01_s17[23:6];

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

    // Phase, p00 and p01 from the k0 products
    logic signed [39:0] phase_step;
    logic signed [25:0] drop00;
    logic signed [25:0] drop01;
    logic [39:0]        phase_sum;
    logic signed [26:0] difference00;
    logic signed [26:0] difference01;
    logic [22:0]        value00;
    logic signed [25:0] value01;

    align_shift #(.IN_WIDTH(36), .OUT_WIDTH(40), .SHIFT_WIDTH(8), .MAX_LEFT(20)) u_phase_step (
        .value  (result[2]),
        .amount (gain_shift_s18),
        .result (phase_step)
    );

    align_shift #(.IN_WIDTH(36), .OUT_WIDTH(26), .SHIFT_WIDTH(8), .MAX_LEFT(6)) u_drop00 (
        .value  (result[3]),
        .amount (gain_shift_s18),
        .result (drop00)
    );

    align_shift #(.IN_WIDTH(36), .OUT_WIDTH(26), .SHIFT_WIDTH(8), .MAX_LEFT(6)) u_drop01 (
        .value  (result[4]),
        .amount (gain_shift_s18),
        .result (drop01)
    );

    // The timestamp's low byte dithers the rounding to 20.12, so that a
    // constant fraction of the phase increment does not bias the frequency.
    assign phase_sum = phase_pred_s18 + (init_s18 ? 40'd0 : 40'(phase_step)) + 40'(dither_s18);
    assign difference00 = $signed({3'b0, p00_s18}) - (init_s18 ? 27'sd0 : 27'(drop00));
    assign difference01 = 27'(p01_s18) - (init_s18 ? 27'sd0 : 27'(drop01));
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

    logic [31:0]        phase_s19;
    logic [22:0]        value00_s19;
    logic signed [25:0] value01_s19;

    always_ff @(posedge stage_clock[STATE0]) begin
        phase_s19 <= phase_sum[39:8];
        value00_s19 <= value00;
        value01_s19 <= value01;
    end

    // Frequency deviation and p11 from the k1 products
    logic signed [34:0] freq_step;
    logic signed [25:0] drop11;
    logic signed [35:0] deviation_sum;
    logic signed [26:0] difference11;
    logic [22:0]        value11;
    logic [4:0]         lead00;

    align_shift #(.IN_WIDTH(36), .OUT_WIDTH(35), .SHIFT_WIDTH(8), .MAX_LEFT(29)) u_freq_step (
        .value  (result[5]),
        .amount (freq_amount_s19),
        .result (freq_step)
    );

    align_shift #(.IN_WIDTH(36), .OUT_WIDTH(26), .SHIFT_WIDTH(8), .MAX_LEFT(6)) u_drop11 (
        .value  (result[6]),
        .amount (gain_shift_s19),
        .result (drop11)
    );

    assign deviation_sum = (36'(deviation_s19) <<< 1) + (init_s19 ? 36'sd0 : 36'(freq_step)) + 36'sd1;

    assign difference11 = $signed({3'b0, p11_s19}) - (init_s19 ? 27'sd0 : 27'(drop11));
    assign value11 = difference11[26] ? 23'd0 : difference11[22:0];

    leading_one #(.WIDTH(23), .POSITION_WIDTH(5)) u_lead00 (
        .value    (value00_s19),
        .position (lead00)
    );

    logic [31:0]        phase_s20;
    logic signed [35:0] deviation_sum_s20;
    logic [22:0]        value00_s20;
    logic signed [25:0] value01_s20;
    logic [22:0]        value11_s20;
    logic [4:0]         lead00_s20;

    always_ff @(posedge stage_clock[STATE1]) begin
        phase_s20 <= phase_s19;
        deviation_sum_s20 <= deviation_sum;
        value00_s20 <= value00_s19;
        value01_s20 <= value01_s19;
        value11_s20 <= value11;
        lead00_s20 <= lead00;
    end

    // Deviation saturated and rounded for the frequency word
    logic signed [34:0] deviation_half;
    logic signed [31:0] deviation_new;
    logic signed [20:0] deviation_rounded;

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

    assign deviation_rounded = 21'((33'(deviation_new) + 33'sd2048) >>> 12);

    // Renormalization and scale adjustment
    logic [4:0]         lead11;
    logic [4:0]         update_lead;
    logic [4:0]         update_shift;
    logic               scale_up;
    logic               scale_down;
    logic [22:0]        norm00;
    logic signed [48:0] shifted01;
    logic signed [25:0] base01;
    logic signed [25:0] norm01;
    logic [24:0]        base11;
    logic [24:0]        norm11;
    logic [3:0]         scale_new;

    leading_one #(.WIDTH(23), .POSITION_WIDTH(5)) u_lead11 (
        .value    (value11_s20),
        .position (lead11)
    );

    assign update_lead = (lead00_s20 > lead11) ? lead00_s20 : lead11;
    assign update_shift = 5'd22 - update_lead;
    assign scale_up = (6'(lead11) + 6'd2 < 6'(update_lead)) && (scale_s20 != 4'd15);
    assign scale_down = !scale_up && (6'(lead00_s20) + 6'd2 < 6'(update_lead)) && (scale_s20 != 4'd0);
    assign norm00 = value00_s20 << update_shift;
    assign shifted01 = 49'(value01_s20) <<< update_shift;
    assign base11 = 25'(value11_s20) << update_shift;
    assign scale_new = scale_s20 + (scale_up ? 4'd1 : 4'd0) - (scale_down ? 4'd1 : 4'd0);

    always_comb begin
        if (shifted01[48:25] == '0 || shifted01[48:25] == '1) begin
            base01 = shifted01[25:0];
        end else if (shifted01[48]) begin
            base01 = {1'b1, 25'd0};
        end else begin
            base01 = {1'b0, {25{1'b1}}};
        end
    end

    // One scale step moves p01 by one bit and p11 by two
    always_comb begin
        norm01 = base01;
        norm11 = base11;
        if (scale_up) begin
            norm11 = base11 << 2;
            if (base01[25] != base01[24]) begin
                norm01 = base01[25] ? {1'b1, 25'd0} : {1'b0, {25{1'b1}}};
            end else begin
                norm01 = base01 <<< 1;
            end
        end else if (scale_down) begin
            norm11 = base11 >> 2;
            norm01 = base01 >>> 1;
        end
    end

    logic [31:0]        phase_s21;
    logic signed [31:0] deviation_s21;
    logic signed [20:0] deviation_rounded_s21;
    logic [22:0]        norm00_s21;
    logic signed [25:0] norm01_s21;
    logic [22:0]        norm11_s21;
    logic signed [7:0]  exponent_s21;
    logic [3:0]         scale_s21;

    always_ff @(posedge stage_clock[RENORM]) begin
        phase_s21 <= phase_s20;
        deviation_s21 <= deviation_new;
        deviation_rounded_s21 <= deviation_rounded;
        norm00_s21 <= norm00;
        norm01_s21 <= norm01;
        norm11_s21 <= norm11[22:0];
        exponent_s21 <= exponent_s20 - $signed({3'b0, update_shift});
        scale_s21 <= scale_new;
    end

    // Rounding and packing
    logic [17:0]        rounded00;
    logic [17:0]        rounded11;
    logic signed [20:0] rounded01;
    logic [17:0]        m00;
    logic signed [17:0] m01;
    logic [17:0]        m11;
    logic [5:0]         exponent_new;

    assign rounded00 = 18'((24'(norm00_s21) + 24'd32) >> 6);
    assign rounded11 = 18'((24'(norm11_s21) + 24'd32) >> 6);
    assign rounded01 = 21'((27'(norm01_s21) + 27'sd32) >>> 6);
    assign m00 = rounded00[17] ? 18'h1FFFF : rounded00;
    assign m11 = rounded11[17] ? 18'h1FFFF : rounded11;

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
        if (exponent_s21 < 0) begin
            exponent_new = 6'd0;
        end else if (exponent_s21 > 8'sd63) begin
            exponent_new = 6'd63;
        end else begin
            exponent_new = exponent_s21[5:0];
        end
    end

    // Write-back register and history
    logic [31:0] history_phase [2];
    logic [31:0] history_freq [2];
    logic [63:0] history_cov [2];
    logic [8:0]  history_channel [2];
    logic [1:0]  entry_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wb_valid <= 1'b0;
            entry_valid <= '0;
        end else begin
            wb_valid <= stage_valid[ROUND];
            if (stage_valid[ROUND]) begin
                entry_valid <= {entry_valid[0], 1'b1};
            end
        end
    end

    always_ff @(posedge stage_clock[ROUND]) begin
        wb_channel <= channel_s21;
        wb_phase <= phase_s21;
        wb_freq <= deviation_s21;
        wb_cov <= {scale_s21, exponent_new, m11, m01, m00};
        out_word <= nominal_s21 + 32'(deviation_rounded_s21);
        history_channel[0] <= wb_channel;
        history_phase[0] <= wb_phase;
        history_freq[0] <= wb_freq;
        history_cov[0] <= wb_cov;
        history_channel[1] <= history_channel[0];
        history_phase[1] <= history_phase[0];
        history_freq[1] <= history_freq[0];
        history_cov[1] <= history_cov[0];
    end

    assign out_valid = wb_valid;
    assign out_channel = wb_channel;

    // Forward of the newest write-back of the channel, cycle STATE_USE
    // The match is taken one cycle early against the history as it will be
    // in cycle STATE_USE, so that only a registered select reaches the state.
    logic match_newest;
    logic match_middle;
    logic select_newest_s6;
    logic select_middle_s6;

    always_comb begin
        if (stage_valid[ROUND]) begin
            match_newest = channel_s21 == channel_s5;
            match_middle = entry_valid[0] && wb_channel == channel_s5;
        end else begin
            match_newest = entry_valid[0] && wb_channel == channel_s5;
            match_middle = entry_valid[1] && history_channel[0] == channel_s5;
        end
    end

    always_ff @(posedge stage_clock[STATE_USE - 1]) begin
        select_newest_s6 <= match_newest;
        select_middle_s6 <= match_middle;
    end

    always_comb begin
        if (select_newest_s6) begin
            forward_phase = wb_phase;
            forward_freq = wb_freq;
            forward_cov = wb_cov;
        end else if (select_middle_s6) begin
            forward_phase = history_phase[0];
            forward_freq = history_freq[0];
            forward_cov = history_cov[0];
        end else begin
            forward_phase = history_phase[1];
            forward_freq = history_freq[1];
            forward_cov = history_cov[1];
        end
    end

endmodule
