// Saturating shift: value times 2^(MAX_LEFT - amount), rounded down
// A negative amount is a left shift beyond MAX_LEFT and saturates every
// non-zero value. The caller forms the amount early, off the data path.
module align_shift #(
    parameter int IN_WIDTH    = 24,
    parameter int OUT_WIDTH   = 24,
    parameter int SHIFT_WIDTH = 8,
    parameter int MAX_LEFT    = 23
) (
    input  logic signed [IN_WIDTH-1:0]    value,
    input  logic signed [SHIFT_WIDTH-1:0] amount,
    output logic signed [OUT_WIDTH-1:0]   result
);

    localparam int WIDE = IN_WIDTH + MAX_LEFT;
    localparam int AMOUNT_WIDTH = $clog2(WIDE + 1) + 1;

    logic signed [WIDE-1:0] wide;
    logic signed [WIDE-1:0] shifted;
    logic [AMOUNT_WIDTH-1:0] clamped;
    logic too_far_left;
    logic fits;

    assign wide = WIDE'(value) <<< MAX_LEFT;
    assign too_far_left = amount < 0;

    always_comb begin
        if ((SHIFT_WIDTH + 2)'(amount) > (SHIFT_WIDTH + 2)'(WIDE)) begin
            clamped = AMOUNT_WIDTH'(WIDE);
        end else begin
            clamped = AMOUNT_WIDTH'(amount);
        end
    end

    assign shifted = too_far_left ? WIDE'(0) : wide >>> clamped;

    // Saturation to the output width
    if (WIDE > OUT_WIDTH) begin : g_saturate
        assign fits = (shifted[WIDE-1:OUT_WIDTH-1] == '0) || (shifted[WIDE-1:OUT_WIDTH-1] == '1);
    end else begin : g_no_saturate
        assign fits = 1'b1;
    end

    always_comb begin
        if (too_far_left) begin
            if (value == '0) begin
                result = '0;
            end else if (value[IN_WIDTH-1]) begin
                result = {1'b1, {(OUT_WIDTH - 1){1'b0}}};
            end else begin
                result = {1'b0, {(OUT_WIDTH - 1){1'b1}}};
            end
        end else if (!fits) begin
            result = shifted[WIDE-1] ? {1'b1, {(OUT_WIDTH - 1){1'b0}}} : {1'b0, {(OUT_WIDTH - 1){1'b1}}};
        end else begin
            result = OUT_WIDTH'(shifted);
        end
    end

endmodule
