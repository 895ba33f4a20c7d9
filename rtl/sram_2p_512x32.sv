// Two-port 512x32 SRAM with read-capture register
module sram_2p_512x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data,
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,
    input  logic [31:0] write_mask
);

    logic [31:0] macro_read_data;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_enable),
        .A_WEN       (1'b0),
        .A_REN       (read_enable),
        .A_ADDR      (read_address),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (write_enable),
        .B_WEN       (write_enable),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        (write_mask),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // Collision check
    // The macro does not resolve a read and a write of one address in one
    // cycle, and its simulation model does not flag it, so the wrapper does.
    // The check is armed by the first reset, since before it the enables come
    // from registers that no reset has reached. Only the assertion reads the
    // flag, so synthesis removes it.
    logic armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            armed <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (armed && read_enable && write_enable) begin
            assert (read_address != write_address)
                else $error("read and write of address %0d in one cycle", read_address);
        end
    end

    // Capture register at the pins
    // Read data arrives 6.6 to 6.9 ns after the edge at the slow corner, so
    // nothing but this register may load from the macro's outputs. The macro
    // holds its outputs until the next read, so the gate opens only in the
    // cycle after a read, and between reads the register keeps the same word.
    logic read_done;
    logic capture_clock;

    always_ff @(posedge clk) begin
        read_done <= read_enable;
    end

    // Capture clock gate
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
        read_data <= macro_read_data;
    end

endmodule
