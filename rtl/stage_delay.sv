// Data carried unchanged from cycle FIRST to cycle LAST on the stage clocks
module stage_delay
    import dcr_pkg::*;
#(
    parameter int WIDTH = 1,
    parameter int FIRST = STATE_READ,
    parameter int LAST  = STATE_READ + 1
) (
    input  logic [STATE_WRITE-1:STATE_READ] stage_clock,
    input  logic [WIDTH-1:0]                data_in,
    output logic [WIDTH-1:0]                data_out
);

    localparam int DEPTH = LAST - FIRST;

    for (genvar index = 0; index < DEPTH; index++) begin : g_stage
        logic [WIDTH-1:0] held;

        if (index == 0) begin : g_first
            always_ff @(posedge stage_clock[FIRST]) begin
                held <= data_in;
            end
        end else begin : g_next
            always_ff @(posedge stage_clock[FIRST + index]) begin
                held <= g_stage[index - 1].held;
            end
        end
    end

    assign data_out = g_stage[DEPTH - 1].held;

endmodule
