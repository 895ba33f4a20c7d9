// Shift amount of an align_shift, held to its range
module shift_clamp #(
    parameter int SHIFT_WIDTH  = 8,
    parameter int WIDE         = 47,
    parameter int AMOUNT_WIDTH = $clog2(WIDE + 1) + 1
) (
    input  logic signed [SHIFT_WIDTH-1:0] amount,
    output logic                          too_far_left,
    output logic [AMOUNT_WIDTH-1:0]       clamped
);

    assign too_far_left = amount < 0;

    always_comb begin
        if ((SHIFT_WIDTH + 2)'(amount) > (SHIFT_WIDTH + 2)'(WIDE)) begin
            clamped = AMOUNT_WIDTH'(WIDE);
        end else begin
            clamped = AMOUNT_WIDTH'(amount);
        end
    end

endmodule
