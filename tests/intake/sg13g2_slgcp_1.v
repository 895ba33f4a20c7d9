// Simulation stand-in for the kit's clock gate cell
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg enable_latch = 1'b0;

    // The enable is taken at the falling edge, which is enough in a zero-delay
    // simulation because enables change only after a rising edge
    always @(negedge CLK) begin
        enable_latch <= GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
