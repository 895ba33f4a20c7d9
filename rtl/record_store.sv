// Record fields held from cycle FIRST to cycle LAST in a small register file
// Records are at least ISSUE_INTERVAL cycles apart, so ceil((LAST - FIRST) /
// ISSUE_INTERVAL) entries hold every record in flight; an entry is written
// again only in the cycle its record is read. This takes fewer flops than a
// stage-by-stage delay when the distance is long.
module record_store
    import dcr_pkg::*;
#(
    parameter int WIDTH          = 1,
    parameter int FIRST          = STATE_USE,
    parameter int LAST           = STATE_USE + 1,
    parameter int ISSUE_INTERVAL = 2
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            scan_en,
    input  logic [STATE_WRITE-1:STATE_READ] stage_valid,
    input  logic [WIDTH-1:0]                data_in,
    output logic [WIDTH-1:0]                data_out
);

    localparam int DEPTH = (LAST - FIRST + ISSUE_INTERVAL - 1) / ISSUE_INTERVAL;
    localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;

    // Write and read pointers advance with the records
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
        end else begin
            if (stage_valid[FIRST]) begin
                write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (stage_valid[LAST]) begin
                read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            end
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

    assign data_out = entry_data[read_pointer];

endmodule
