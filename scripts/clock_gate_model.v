// Zero-delay model of sg13g2_slgcp_1, whose Liberty function is a state table
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input GATE;
    input CLK;
    input SCE;

    reg enable;

    always @(*)
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;
endmodule
