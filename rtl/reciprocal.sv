// Reciprocal of the innovation variance
// The variance is normalized to [1, 2), a 128-entry table gives a seed with
// nine significant bits, and one Newton step r1 = r0 + r0 * (1 - s * r0)
// brings it to about 15 bits. The seed is a 9-bit number times 2^8, so both
// products are 9-bit by 18-bit and each takes one cycle. The second one also
// adds the seed and the rounding constant, so that r1 is ready at its end.
module reciprocal
    import dcr_pkg::*;
(
    input  logic [STATE_WRITE-1:STATE_READ] stage_clock,

    // Cycle 10
    input  logic [41:0]                     variance_s10,
    input  logic [5:0]                      variance_lead_s10,

    // Cycle 13
    output logic signed [17:0]              reciprocal_s13
);

    localparam int NORMALIZE = STATE_USE + 4;
    localparam int FIRST     = STATE_USE + 5;
    localparam int SECOND    = STATE_USE + 6;

    // Seed table, round(2^17 / midpoint) to a multiple of 2^8
    function automatic logic [8:0] seed(int index);
        int middle;
        middle = 257 + 2 * index;
        return 9'(((1 << 18) + middle) / (2 * middle));
    endfunction

    // Normalization to [2^16, 2^17) and seed
    logic [57:0] variance_wide;
    logic [16:0] mantissa;
    logic [8:0]  seed_value;

    assign variance_wide = {variance_s10, 16'd0} >> variance_lead_s10;
    assign mantissa = variance_wide[16:0] | 17'h10000;

    always_comb begin
        seed_value = '0;
        for (int index = 0; index < 128; index++) begin
            if (mantissa[15:9] == 7'(index)) begin
                seed_value = seed(index);
            end
        end
    end

    logic [16:0] mantissa_s11;
    logic [8:0]  seed_s11;

    always_ff @(posedge stage_clock[NORMALIZE]) begin
        mantissa_s11 <= mantissa;
        seed_s11 <= seed_value;
    end

    // First product s * r0. Only bits 26:9 of it are used, and r0 has eight
    // zero bits at the bottom, so bits 18:1 of s * seed are enough.
    logic [18:0]        first_product;
    logic signed [17:0] error_s12;
    logic [8:0]         seed_s12;

    gap_multiply #(.GAP_WIDTH(9), .VALUE_WIDTH(17), .PRODUCT_WIDTH(19), .SIGNED_VALUE(1'b0)) u_first (
        .gap     (seed_s11),
        .value   (mantissa_s11),
        .addend  ('0),
        .product (first_product)
    );

    always_ff @(posedge stage_clock[FIRST]) begin
        error_s12 <= ~first_product[18:1];
        seed_s12 <= seed_s11;
    end

    // r1 = r0 + round(r0 * e / 2^24) = (seed * e + seed * 2^24 + 2^15) / 2^16
    logic [33:0] second_sum;

    gap_multiply #(.GAP_WIDTH(9), .VALUE_WIDTH(18), .PRODUCT_WIDTH(34), .SIGNED_VALUE(1'b1),
                   .WITH_ADDEND(1'b1)) u_second (
        .gap     (seed_s12),
        .value   (error_s12),
        .addend  ({1'b0, seed_s12, 24'h008000}),
        .product (second_sum)
    );

    always_ff @(posedge stage_clock[SECOND]) begin
        reciprocal_s13 <= second_sum[33:16];
    end

endmodule
