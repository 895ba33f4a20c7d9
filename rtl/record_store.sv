// Record fields held from cycle FIRST to their uses (up to four taps, in order)
// Records are at least ISSUE_INTERVAL cycles apart, so ceil((last tap -
// FIRST) / ISSUE_INTERVAL) entries hold every record in flight. An entry is
// written again only in the cycle its record leaves the last tap. Each tap
// has its own read pointer. At interval 1 the store is a register chain.
module record_store
    import dcr_pkg::*;
#(
    parameter int WIDTH          = 1,
    parameter int FIRST          = STATE_USE,
    parameter int TAPS           = 1,
    parameter int TAP0           = STATE_USE + 1,
    parameter int TAP1           = 0,
    parameter int TAP2           = 0,
    parameter int TAP3           = 0,
    parameter int ISSUE_INTERVAL = 2
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            scan_en,
    input  logic [STATE_WRITE-1:STATE_READ] stage_valid,
    input  logic [WIDTH-1:0]                data_in,
    output logic [WIDTH-1:0]                data_out [TAPS]
);

    localparam int TAP [4] = '{TAP0, TAP1, TAP2, TAP3};
    localparam int LAST = TAP[TAPS - 1];
    localparam int DEPTH = (LAST - FIRST + ISSUE_INTERVAL - 1) / ISSUE_INTERVAL;
    localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;

    if (ISSUE_INTERVAL == 1) begin : g_chain
        for (genvar stage = 0; stage < LAST - FIRST; stage++) begin : g_stage
            logic             stage_clock;
            logic [WIDTH-1:0] held;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_valid[FIRST + stage] || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (stage_clock)
            );

            if (stage == 0) begin : g_first
                always_ff @(posedge stage_clock) begin
                    held <= data_in;
                end
            end else begin : g_next
                always_ff @(posedge stage_clock) begin
                    held <= g_stage[stage - 1].held;
                end
            end
        end

        for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
            assign data_out[tap] = g_stage[TAP[tap] - FIRST - 1].held;
        end
    end else begin : g_file
        // Write pointer
        logic [POINTER_WIDTH-1:0] write_pointer;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                write_pointer <= '0;
            end else if (stage_valid[FIRST]) begin
                write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end
        end

        // Entries, each behind its own clock gate
        logic [WIDTH-1:0] entry_data [DEPTH];

        for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
            logic             entry_clock;
            logic [WIDTH-1:0] held;

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((stage_valid[FIRST] && write_pointer == POINTER_WIDTH'(entry)) || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always_ff @(posedge entry_clock) begin
                held <= data_in;
            end

            assign entry_data[entry] = held;
        end

        // Read taps
        for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
            logic [POINTER_WIDTH-1:0] read_pointer;

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    read_pointer <= '0;
                end else if (stage_valid[TAP[tap]]) begin
                    read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
                end
            end

            if (DEPTH == 1) begin : g_single
                assign data_out[tap] = entry_data[0];
            end else begin : g_select
                assign data_out[tap] = entry_data[read_pointer];
            end
        end
    end

endmodule
