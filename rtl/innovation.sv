// Phase prediction over the gap and phase error of one record
// The predicted phase is kept as 20.20 fixed point inside the pipeline, so
// that the update can round once, back to the 20.12 state word. The phase
// error is taken against the rounded integer phase.
module innovation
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
    input  logic [31:0]        nominal_s5,

    // Cycles 6 and 7
    input  logic [5:0]         gap_s6,
    input  logic [31:0]        phase_s6,
    input  logic signed [31:0] deviation_s7,

    // Cycle 9
    input  logic [19:0]        timestamp_s9,
    input  logic               released_s9,
    output logic [39:0]        phase_dithered_s9,

    // Cycle 10
    output logic signed [17:0] innovation_s10
);

    localparam int GAP_NOMINAL = STATE_READ + 1;
    localparam int BASE        = STATE_USE;
    localparam int GAP_PRODUCT = STATE_USE + 1;
    localparam int PHASE_SUM   = STATE_USE + 2;
    localparam int ERROR       = STATE_USE + 3;

    // Gap times nominal interval
    logic [37:0] gap_nominal;
    logic [35:0] gap_nominal_s6;

    gap_multiply #(.GAP_WIDTH(6), .VALUE_WIDTH(32), .PRODUCT_WIDTH(38), .SIGNED_VALUE(1'b0)) u_gap_nominal (
        .gap     (gap_s5),
        .value   (nominal_s5),
        .addend  ('0),
        .product (gap_nominal)
    );

    always_ff @(posedge stage_clock[GAP_NOMINAL]) begin
        gap_nominal_s6 <= gap_nominal[35:0];
    end

    // Phase plus gap times nominal, 20.16 modulo 2^20 ticks
    logic [35:0] base_tap [1];
    logic [5:0]  gap_s7;

    record_store #(.WIDTH(36), .FIRST(BASE), .TAPS(1), .TAP0(PHASE_SUM),
                   .ISSUE_INTERVAL(ISSUE_INTERVAL)) u_base (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stage_valid (stage_valid),
        .data_in     ({phase_s6, 4'd0} + gap_nominal_s6),
        .data_out    (base_tap)
    );

    // The prediction registers the same gap for its own product. Both
    // registers are kept, because synthesis would merge them into one that
    // sits between the two units and drives both products over a long wire.
    (* keep *) always_ff @(posedge stage_clock[BASE]) begin
        gap_s7 <= gap_s6;
    end

    // Gap times deviation. Its bits below 2^-20 ticks fall away in the
    // rounding down to 20.20.
    logic [37:0]        gap_deviation;
    logic signed [29:0] gap_deviation_s8;

    gap_multiply #(.GAP_WIDTH(6), .VALUE_WIDTH(32), .PRODUCT_WIDTH(38), .SIGNED_VALUE(1'b1)) u_gap_deviation (
        .gap     (gap_s7),
        .value   (deviation_s7),
        .addend  ('0),
        .product (gap_deviation)
    );

    always_ff @(posedge stage_clock[GAP_PRODUCT]) begin
        gap_deviation_s8 <= gap_deviation[37:8];
    end

    // Predicted phase, 20.20 modulo 2^20 ticks
    logic [39:0] phase_pred_s9;

    always_ff @(posedge stage_clock[PHASE_SUM]) begin
        phase_pred_s9 <= {base_tap[0], 4'd0} + 40'(gap_deviation_s8);
    end

    // Phase error against the rounded integer phase
    logic [20:0]        phase_rounded;
    logic [19:0]        phase_error;
    logic signed [17:0] error_saturated;

    assign phase_rounded = phase_pred_s9[39:19] + 21'd1;
    assign phase_error = timestamp_s9 - phase_rounded[20:1];

    always_comb begin
        if (released_s9) begin
            error_saturated = 18'($signed(phase_error[15:0]));
        end else if (phase_error[19] && phase_error[18:17] != 2'b11) begin
            error_saturated = {1'b1, 17'd0};
        end else if (!phase_error[19] && phase_error[18:17] != 2'b00) begin
            error_saturated = {1'b0, {17{1'b1}}};
        end else begin
            error_saturated = phase_error[17:0];
        end
    end

    always_ff @(posedge stage_clock[ERROR]) begin
        innovation_s10 <= error_saturated;
    end

    // The timestamp's low byte dithers the rounding of the new phase to
    // 20.12, so that a constant fraction of the increment does not bias the
    // frequency. It is added here, ahead of the update.
    assign phase_dithered_s9 = phase_pred_s9 + 40'(timestamp_s9[7:0]);

endmodule
