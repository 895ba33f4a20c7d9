// 18x18 signed multiplier, two pipeline stages
// The first stage recodes b in radix-4 Booth digits and reduces the nine
// partial products to two rows with carry-save adders; the second stage adds
// the rows. The product appears two cycles after in_valid.
module mult18 (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               in_valid,
    input  logic signed [17:0] a,
    input  logic signed [17:0] b,
    output logic signed [35:0] product
);

    // Constant that replaces the sign extension of the nine partial products
    function automatic logic [35:0] sign_constant();
        logic [35:0] total;
        total = '0;
        for (int digit = 0; digit < 9; digit++) begin
            total = total - (36'd1 << (18 + 2 * digit));
        end
        return total;
    endfunction

    localparam logic [35:0] SIGN_CONSTANT = sign_constant();

    // Booth digits and partial product rows
    logic [18:0] recode_b;
    logic [35:0] rows [10];
    logic [35:0] correction;

    assign recode_b = {b, 1'b0};

    always_comb begin
        correction = SIGN_CONSTANT;
        for (int digit = 0; digit < 9; digit++) begin
            logic [2:0] bits;
            logic [18:0] magnitude;
            logic [18:0] partial;
            bits = recode_b[2 * digit +: 3];
            case (bits)
                3'b001, 3'b010, 3'b101, 3'b110: magnitude = {a[17], a};
                3'b011, 3'b100:                 magnitude = {a, 1'b0};
                default:                        magnitude = '0;
            endcase
            partial = bits[2] ? ~magnitude : magnitude;
            rows[digit] = 36'({~partial[18], partial[17:0]}) << (2 * digit);
            correction[2 * digit] = bits[2];
        end
        rows[9] = correction;
    end

    // Carry-save reduction, ten rows to two
    function automatic logic [71:0] compress(logic [35:0] x, logic [35:0] y, logic [35:0] z);
        logic [35:0] sum;
        logic [35:0] carry;
        sum = x ^ y ^ z;
        carry = ((x & y) | (x & z) | (y & z)) << 1;
        return {carry, sum};
    endfunction

    logic [35:0] level1 [7];
    logic [35:0] level2 [5];
    logic [35:0] level3 [4];
    logic [35:0] level4 [3];
    logic [35:0] level5 [2];

    assign {level1[0], level1[1]} = compress(rows[0], rows[1], rows[2]);
    assign {level1[2], level1[3]} = compress(rows[3], rows[4], rows[5]);
    assign {level1[4], level1[5]} = compress(rows[6], rows[7], rows[8]);
    assign level1[6] = rows[9];

    assign {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    assign {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    assign level2[4] = level1[6];

    assign {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    assign level3[2] = level2[3];
    assign level3[3] = level2[4];

    assign {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    assign level4[2] = level3[3];

    assign {level5[0], level5[1]} = compress(level4[0], level4[1], level4[2]);

    // Stage registers
    logic        valid1;
    logic        clock1;
    logic        clock2;
    logic [35:0] carry_row;
    logic [35:0] sum_row;

    clock_gate u_gate1 (
        .clk         (clk),
        .enable      (in_valid | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (clock1)
    );

    clock_gate u_gate2 (
        .clk         (clk),
        .enable      (valid1 | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (clock2)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
        end else begin
            valid1 <= in_valid;
        end
    end

    always_ff @(posedge clock1) begin
        carry_row <= level5[0];
        sum_row <= level5[1];
    end

    always_ff @(posedge clock2) begin
        product <= carry_row + sum_row;
    end

endmodule
