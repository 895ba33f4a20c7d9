// Phase prediction over the gap and phase error of one record
// The predicted phase is kept as 20.20 fixed point inside the pipeline, so
// that the update can round once, back to the 20.12 state word. The phase
// error is taken against the rounded integer phase.
module innovation
    import dcr_pkg::*;
(
    input  logic [STATE_WRITE-1:STATE_READ] stage_clock,

    // Cycle 5
    input  logic [5:0]         gap_s5,
    input  logic [31:0]        nominal_s5,

    // Cycle 6
    input  logic [5:0]         gap_s6,
    input  logic [31:0]        phase_s6,
    input  logic signed [31:0] deviation_s6,
    input  logic [19:0]        timestamp_s6,
    input  logic               released_s6,

    // Cycle 8 and 9
    output logic [39:0]        phase_pred_s8,
    output logic [7:0]         dither_s8,
    output logic signed [17:0] innovation_s9
);

    localparam int GAP_NOMINAL = STATE_READ + 1;
    localparam int GAP_PRODUCT = STATE_USE;
    localparam int PHASE_SUM   = STATE_USE + 1;
    localparam int ERROR       = STATE_USE + 2;

    // Gap times nominal interval
    logic [37:0] gap_nominal;
    logic [37:0] gap_nominal_s6;

    gap_multiply #(.GAP_WIDTH(6), .VALUE_WIDTH(32), .PRODUCT_WIDTH(38), .SIGNED_VALUE(1'b0)) u_gap_nominal (
        .gap     (gap_s5),
        .value   (nominal_s5),
        .product (gap_nominal)
    );

    always_ff @(posedge stage_clock[GAP_NOMINAL]) begin
        gap_nominal_s6 <= gap_nominal;
    end

    // Predicted phase, 20.20 modulo 2^20 ticks
    logic [37:0]        gap_deviation;
    logic [31:0]        phase_s7;
    logic [37:0]        gap_nominal_s7;
    logic signed [37:0] gap_deviation_s7;
    logic [19:0]        timestamp_s7;
    logic               released_s7;

    gap_multiply #(.GAP_WIDTH(6), .VALUE_WIDTH(32), .PRODUCT_WIDTH(38), .SIGNED_VALUE(1'b1)) u_gap_deviation (
        .gap     (gap_s6),
        .value   (deviation_s6),
        .product (gap_deviation)
    );

    always_ff @(posedge stage_clock[GAP_PRODUCT]) begin
        phase_s7 <= phase_s6;
        gap_nominal_s7 <= gap_nominal_s6;
        gap_deviation_s7 <= gap_deviation;
        timestamp_s7 <= timestamp_s6;
        released_s7 <= released_s6;
    end

    logic [47:0] phase_sum;
    logic [19:0] timestamp_s8;
    logic        released_s8;

    assign phase_sum = {phase_s7, 16'd0} + {gap_nominal_s7[35:0], 12'd0} + 48'(gap_deviation_s7);

    always_ff @(posedge stage_clock[PHASE_SUM]) begin
        phase_pred_s8 <= phase_sum[47:8];
        timestamp_s8 <= timestamp_s7;
        released_s8 <= released_s7;
    end

    // Phase error against the rounded integer phase
    logic [20:0] phase_rounded;
    logic [19:0] phase_error;
    logic signed [17:0] error_saturated;

    assign phase_rounded = phase_pred_s8[39:19] + 21'd1;
    assign phase_error = timestamp_s8 - phase_rounded[20:1];

    always_comb begin
        if (released_s8) begin
            error_saturated = 18'($signed(phase_error[15:0]));
        end else if (phase_error[19] && phase_error[18:17] != 2'b11) begin
            error_saturated = {1'b1, 17'd0};
        end else if (!phase_error[19] && phase_error[18:17] != 2'b00) begin
            error_saturated = {1'b0, {17{1'b1}}};
        end else begin
            error_saturated = phase_error[17:0];
        end
    end

    assign dither_s8 = timestamp_s8[7:0];

    always_ff @(posedge stage_clock[ERROR]) begin
        innovation_s9 <= error_saturated;
    end

endmodule
