// Four-state reset check of the final netlist
`timescale 1ns/1ps
module reset_4state_sim;

    localparam real CLOCK_HALF = 4.237;
    localparam int RESET_CYCLES = 24;
    localparam int ACTED_CYCLES = 10;
    localparam int RUN_CYCLES = 1200;

    logic clk = 1'b0;
    logic axi_clk = 1'b0;
    logic rst_n = 1'b0;
    logic axi_aresetn = 1'b0;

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
    wire [7:0] scan_out;

    dcr_bank dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .rec_valid     (1'b0),
        .rec_ready     (rec_ready),
        .rec_data      (64'd0),
        .freq_valid    (freq_valid),
        .freq_channel  (freq_channel),
        .freq_word     (freq_word),
        .axi_clk       (axi_clk),
        .axi_aresetn   (axi_aresetn),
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
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // Clocks
    // axi_clk is clk divided by two, rising with every other clk edge.
    always begin
        #(CLOCK_HALF) clk = 1'b1;
        axi_clk = ~axi_clk;
        #(CLOCK_HALF) clk = 1'b0;
    end

    wire [6:0] control = {rec_ready, freq_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
    string names[7] = '{"rec_ready", "freq_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};
    int unknown[7];
    int total_unknown = 0;
    int checked = 0;

    // Each control output is sampled at every falling clk edge once the
    // synchronized resets have reached the registers.
    initial begin
        for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
            @(negedge clk);
            if (cycle == RESET_CYCLES) begin
                rst_n = 1'b1;
                axi_aresetn = 1'b1;
            end
            if (cycle >= ACTED_CYCLES) begin
                checked++;
                for (int i = 0; i < 7; i++) begin
                    if (control[6 - i] !== 1'b0 && control[6 - i] !== 1'b1) begin
                        if (unknown[i] == 0)
                            $display("%s unknown from clk cycle %0d", names[i], cycle);
                        unknown[i]++;
                        total_unknown++;
                    end
                end
            end
        end
        for (int i = 0; i < 7; i++)
            $display("%-14s unknown in %0d of %0d samples, last value %b", names[i], unknown[i], checked, control[6 - i]);
        if (total_unknown == 0)
            $display("RESET 4STATE PASS");
        else
            $display("RESET 4STATE FAIL");
        $finish;
    end

endmodule
