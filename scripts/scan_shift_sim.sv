// Scan shift through every chain of the final netlist
`timescale 1ns/1ps
module scan_shift_sim;

    localparam real CLOCK_HALF = 20.0;
    localparam int EXTRA_CYCLES = 256;

    logic clk = 1'b0;
    logic axi_clk = 1'b0;
    logic [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    wire rec_ready;
    wire freq_valid;
    wire [8:0] freq_channel;
    wire [31:0] freq_word;
    wire s_axi_awready;
    wire s_axi_wready;
    wire s_axi_bvalid;
    wire [1:0] s_axi_bresp;
    wire s_axi_arready;
    wire s_axi_rvalid;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;

    // Shift mode: resets released and passed straight to the registers
    dcr_bank dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .rec_valid     (1'b0),
        .rec_ready     (rec_ready),
        .rec_data      (64'd0),
        .freq_valid    (freq_valid),
        .freq_channel  (freq_channel),
        .freq_word     (freq_word),
        .axi_clk       (axi_clk),
        .axi_aresetn   (1'b1),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (12'd0),
        .s_axi_awprot  (3'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (12'd0),
        .s_axi_arprot  (3'd0),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Both clocks at 25 MHz in phase
    always begin
        #(CLOCK_HALF) clk = 1'b1;
        axi_clk = 1'b1;
        #(CLOCK_HALF) clk = 1'b0;
        axi_clk = 1'b0;
    end

    int length[8];
    int inverted[8];
    int longest = 0;
    int given_length;
    int given_inversion;
    int compared[8];
    int errors[8];
    int total_errors = 0;
    logic [7:0] sent[0:8191];
    logic [7:0] expected;
    logic [31:0] lfsr[8];

    initial begin
        for (int chain = 0; chain < 8; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
                !$value$plusargs($sformatf("inverted%0d=%%d", chain), given_inversion))
                $fatal(1, "no length or inversion given for chain %0d", chain);
            length[chain] = given_length;
            inverted[chain] = given_inversion;
            if (length[chain] < 1 || length[chain] > 8192 - EXTRA_CYCLES)
                $fatal(1, "chain %0d has %0d flops", chain, length[chain]);
            if (length[chain] > longest)
                longest = length[chain];
            lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
        end

        // A pseudo-random bit enters each chain at every falling edge. The
        // bit sent L cycles earlier must then stand at a chain of L flops.
        for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < 8; chain++) begin
                if (cycle >= length[chain]) begin
                    compared[chain]++;
                    expected = sent[cycle - length[chain]];
                    if (scan_out[chain] !== (expected[chain] ^ inverted[chain][0])) begin
                        if (errors[chain] == 0)
                            $display("chain %0d: bit %0d came out as %b", chain, cycle - length[chain], scan_out[chain]);
                        errors[chain]++;
                        total_errors++;
                    end
                end
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                scan_in[chain] = lfsr[chain][0];
            end
            sent[cycle] = scan_in;
        end

        for (int chain = 0; chain < 8; chain++)
            $display("chain %0d: %0d flops, %0d bits compared, %0d errors", chain, length[chain], compared[chain], errors[chain]);
        if (total_errors == 0)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL");
        $finish;
    end

endmodule
