// Frequency word port register on the east edge
module freq_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        out_valid,
    input  logic [8:0]  out_channel,
    input  logic [31:0] out_word,
    output logic        freq_valid,
    output logic [8:0]  freq_channel,
    output logic [31:0] freq_word
);

    logic gated_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            freq_valid <= 1'b0;
        end else begin
            freq_valid <= out_valid;
        end
    end

    // Channel and word hold their last update
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (out_valid | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
        if (!rst_n) begin
            freq_channel <= '0;
            freq_word    <= '0;
        end else begin
            freq_channel <= out_channel;
            freq_word    <= out_word;
        end
    end

endmodule
