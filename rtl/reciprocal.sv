// Reciprocal of the innovation variance
// The variance is normalized to [1, 2), a 128-entry table gives a seed with
// nine significant bits, and one Newton step r1 = r0 + r0 * (1 - s * r0)
// brings it to about 15 bits. At ISSUE_INTERVAL 3 both products share one
// multiplier, since they are two cycles apart.
module reciprocal
    import dcr_pkg::*;
#(
    parameter int ISSUE_INTERVAL = 2
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            scan_en,
    input  logic [STATE_WRITE-1:STATE_READ] stage_clock,
    input  logic [STATE_WRITE-1:STATE_READ] stage_valid,

    // Cycle 9
    input  logic [41:0]                     variance_s9,
    input  logic [5:0]                      variance_lead_s9,

    // Cycle 14
    output logic signed [17:0]              reciprocal_s14
);

    localparam int NORMALIZE = STATE_USE + 3;
    localparam int FIRST     = STATE_USE + 4;
    localparam int SECOND    = STATE_USE + 6;
    localparam int RESULT    = STATE_USE + 8;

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

    assign variance_wide = {variance_s9, 16'd0} >> variance_lead_s9;
    assign mantissa = variance_wide[16:0] | 17'h10000;

    always_comb begin
        seed_value = '0;
        for (int index = 0; index < 128; index++) begin
            if (mantissa[15:9] == 7'(index)) begin
                seed_value = seed(index);
            end
        end
    end

    logic [16:0] mantissa_s10;
    logic [8:0]  seed_s10;

    always_ff @(posedge stage_clock[NORMALIZE]) begin
        mantissa_s10 <= mantissa;
        seed_s10 <= seed_value;
    end

    // Seed carried to the second product and the sum
    logic [8:0] seed_s12;
    logic [8:0] seed_s14;

    stage_delay #(.WIDTH(9), .FIRST(FIRST), .LAST(SECOND)) u_seed_second (
        .stage_clock (stage_clock),
        .data_in     (seed_s10),
        .data_out    (seed_s12)
    );

    stage_delay #(.WIDTH(9), .FIRST(SECOND), .LAST(RESULT)) u_seed_result (
        .stage_clock (stage_clock),
        .data_in     (seed_s12),
        .data_out    (seed_s14)
    );

    // Newton step products
    logic signed [17:0] first_a;
    logic signed [17:0] first_b;
    logic signed [17:0] second_a;
    logic signed [17:0] second_b;
    logic signed [35:0] first_product;
    logic signed [35:0] second_product;
    logic [35:0]        first_inverted;

    assign first_a = {1'b0, seed_s10, 8'd0};
    assign first_b = {1'b0, mantissa_s10};
    assign first_inverted = ~first_product;
    assign second_a = {1'b0, seed_s12, 8'd0};
    assign second_b = first_inverted[26:9];

    if (ISSUE_INTERVAL >= 3) begin : g_shared
        logic signed [35:0] product;

        mult18 u_mult (
            .clk      (clk),
            .rst_n    (rst_n),
            .scan_en  (scan_en),
            .in_valid (stage_valid[FIRST] | stage_valid[SECOND]),
            .a        (stage_valid[SECOND] ? second_a : first_a),
            .b        (stage_valid[SECOND] ? second_b : first_b),
            .product  (product)
        );

        assign first_product = product;
        assign second_product = product;
    end else begin : g_separate
        mult18 u_first (
            .clk      (clk),
            .rst_n    (rst_n),
            .scan_en  (scan_en),
            .in_valid (stage_valid[FIRST]),
            .a        (first_a),
            .b        (first_b),
            .product  (first_product)
        );

        mult18 u_second (
            .clk      (clk),
            .rst_n    (rst_n),
            .scan_en  (scan_en),
            .in_valid (stage_valid[SECOND]),
            .a        (second_a),
            .b        (second_b),
            .product  (second_product)
        );
    end

    // r1 = r0 + round(r0 * error / 2^24)
    logic signed [17:0] correction;

    assign correction = 18'(second_product >>> 24);
    assign reciprocal_s14 = $signed({1'b0, seed_s14, 8'd0}) + correction + 18'(second_product[23]);

endmodule
