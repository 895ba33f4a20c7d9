// Position of the highest set bit, zero for an all-zero value
module leading_one #(
    parameter int WIDTH          = 42,
    parameter int POSITION_WIDTH = 6
) (
    input  logic [WIDTH-1:0]          value,
    output logic [POSITION_WIDTH-1:0] position
);

    localparam int GROUPS = (WIDTH + 7) / 8;

    logic [GROUPS*8-1:0] padded;
    logic [GROUPS-1:0]   any;
    logic [2:0]          local_position [GROUPS];

    assign padded = (GROUPS * 8)'(value);

    // Eight-bit groups first, then the highest group that has a one
    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            any[group] = |padded[group * 8 +: 8];
            local_position[group] = '0;
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                if (padded[group * 8 + bit_index]) begin
                    local_position[group] = 3'(bit_index);
                end
            end
        end
    end

    always_comb begin
        position = '0;
        for (int group = 0; group < GROUPS; group++) begin
            if (any[group]) begin
                position = POSITION_WIDTH'(group * 8 + int'(local_position[group]));
            end
        end
    end

endmodule
