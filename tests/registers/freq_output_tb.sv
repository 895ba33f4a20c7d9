// Unit test of freq_output: one-cycle valid, held channel and word, reset
`timescale 1ns / 1ps

module freq_output_tb;

    logic        clk = 1'b0;
    logic        rst_n_pin = 1'b0;
    logic        rst_n;
    logic        out_valid = 1'b0;
    logic [8:0]  out_channel = '0;
    logic [31:0] out_word = '0;
    logic        freq_valid;
    logic [8:0]  freq_channel;
    logic [31:0] freq_word;

    always #4.237 clk = ~clk;

    reset_sync u_reset (
        .clk         (clk),
        .reset_n_in  (rst_n_pin),
        .test_mode   (1'b0),
        .reset_n_out (rst_n)
    );

    freq_output dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .out_valid    (out_valid),
        .out_channel  (out_channel),
        .out_word     (out_word),
        .freq_valid   (freq_valid),
        .freq_channel (freq_channel),
        .freq_word    (freq_word)
    );

    // Reference port register
    logic        expected_valid   = 1'b0;
    logic [8:0]  expected_channel = '0;
    logic [31:0] expected_word    = '0;
    logic        reset_seen       = 1'b0;
    int          errors           = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            expected_valid   <= 1'b0;
            expected_channel <= '0;
            expected_word    <= '0;
            reset_seen       <= 1'b1;
        end else begin
            expected_valid <= out_valid;
            if (out_valid) begin
                expected_channel <= out_channel;
                expected_word    <= out_word;
            end
        end
    end

    always @(negedge clk) begin
        if (reset_seen && {freq_valid, freq_channel, freq_word} !== {expected_valid, expected_channel, expected_word}) begin
            $display("ERROR %0t: port %0b %0d %08h, expected %0b %0d %08h", $time, freq_valid, freq_channel, freq_word,
                     expected_valid, expected_channel, expected_word);
            errors++;
        end
    end

    // Random updates, a reset in mid-traffic, updates again
    initial begin
        repeat (5) @(negedge clk);
        rst_n_pin = 1'b1;
        for (int step = 0; step < 2000; step++) begin
            @(negedge clk);
            out_valid   = $urandom_range(2) == 0;
            out_channel = 9'($urandom());
            out_word    = $urandom();
            if (step == 1000) begin
                rst_n_pin = 1'b0;
            end
            if (step == 1004) begin
                rst_n_pin = 1'b1;
            end
        end
        $display("freq_output: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
        $finish;
    end

endmodule
