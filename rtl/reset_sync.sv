// Reset synchronizer, both edges synchronous
module reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_n_out
);

    logic stage1;
    logic stage2;

    // Assertion is synchronized too, so that no flop of the domain sees the
    // raw reset change between clock edges. The domain's clock must run for
    // two edges before its logic is in reset.
    always_ff @(posedge clk) begin
        stage1 <= reset_n_in;
        stage2 <= stage1;
    end

    // Scan shift and capture take the port directly
    assign reset_n_out = test_mode ? reset_n_in : stage2;

endmodule
