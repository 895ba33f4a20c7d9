// Short unsigned multiplier (the gap or its square) times a wide operand
// The partial products are reduced with carry-save adders to two rows and
// added once: three levels for a 6-bit multiplier, five for a 12-bit one.
// With a 7- to 11-bit multiplier, the twelfth row can carry an addend.
module gap_multiply #(
    parameter int GAP_WIDTH     = 6,
    parameter int VALUE_WIDTH   = 18,
    parameter int PRODUCT_WIDTH = 24,
    parameter bit SIGNED_VALUE  = 1'b1,
    parameter bit WITH_ADDEND   = 1'b0
) (
    input  logic [GAP_WIDTH-1:0]     gap,
    input  logic [VALUE_WIDTH-1:0]   value,
    input  logic [PRODUCT_WIDTH-1:0] addend,
    output logic [PRODUCT_WIDTH-1:0] product
);

    localparam int ROWS = 12;

    function automatic logic [2*PRODUCT_WIDTH-1:0] compress(logic [PRODUCT_WIDTH-1:0] x,
                                                           logic [PRODUCT_WIDTH-1:0] y,
                                                           logic [PRODUCT_WIDTH-1:0] z);
        logic [PRODUCT_WIDTH-1:0] sum;
        logic [PRODUCT_WIDTH-1:0] carry;
        sum = x ^ y ^ z;
        carry = ((x & y) | (x & z) | (y & z)) << 1;
        return {carry, sum};
    endfunction

    // Partial products, unused rows are zero
    logic [PRODUCT_WIDTH-1:0] extended;
    logic [PRODUCT_WIDTH-1:0] rows [ROWS];

    assign extended = SIGNED_VALUE ? PRODUCT_WIDTH'($signed(value)) : PRODUCT_WIDTH'(value);

    always_comb begin
        for (int row = 0; row < ROWS; row++) begin
            if (row < GAP_WIDTH && gap[row % GAP_WIDTH]) begin
                rows[row] = extended << row;
            end else if (WITH_ADDEND && row == ROWS - 1) begin
                rows[row] = addend;
            end else begin
                rows[row] = '0;
            end
        end
    end

    // Carry-save reduction to two rows
    logic [PRODUCT_WIDTH-1:0] sum_row;
    logic [PRODUCT_WIDTH-1:0] carry_row;

    if (GAP_WIDTH <= 6) begin : g_six
        logic [PRODUCT_WIDTH-1:0] level1 [4];
        logic [PRODUCT_WIDTH-1:0] level2 [3];

        assign {level1[0], level1[1]} = compress(rows[0], rows[1], rows[2]);
        assign {level1[2], level1[3]} = compress(rows[3], rows[4], rows[5]);
        assign {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
        assign level2[2] = level1[3];
        assign {carry_row, sum_row} = compress(level2[0], level2[1], level2[2]);
    end else begin : g_twelve
        logic [PRODUCT_WIDTH-1:0] level1 [8];
        logic [PRODUCT_WIDTH-1:0] level2 [6];
        logic [PRODUCT_WIDTH-1:0] level3 [4];
        logic [PRODUCT_WIDTH-1:0] level4 [3];

        assign {level1[0], level1[1]} = compress(rows[0], rows[1], rows[2]);
        assign {level1[2], level1[3]} = compress(rows[3], rows[4], rows[5]);
        assign {level1[4], level1[5]} = compress(rows[6], rows[7], rows[8]);
        assign {level1[6], level1[7]} = compress(rows[9], rows[10], rows[11]);
        assign {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
        assign {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
        assign level2[4] = level1[6];
        assign level2[5] = level1[7];
        assign {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
        assign {level3[2], level3[3]} = compress(level2[3], level2[4], level2[5]);
        assign {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
        assign level4[2] = level3[3];
        assign {carry_row, sum_row} = compress(level4[0], level4[1], level4[2]);
    end

    assign product = sum_row + carry_row;

endmodule
