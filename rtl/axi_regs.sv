// AXI4-Lite register slave with the noise profiles and the channel port.
// Write address, write data and read address are each held in their own register
// until the response is taken, and one engine performs the held accesses one at a
// time, a complete write before a waiting read. Profiles and identification are
// answered in one cycle. A channel word access is passed to the core over the
// four-phase channel port and answered when the core acknowledges it.
module axi_regs
    import dcr_pkg::*;
#(
    parameter int ISSUE_INTERVAL = 2
) (
    input  logic                      axi_clk,
    input  logic                      axi_rst_n,
    input  logic                      scan_en,

    // AXI4-Lite slave
    input  logic                      s_axi_awvalid,
    output logic                      s_axi_awready,
    input  logic [11:0]               s_axi_awaddr,
    input  logic [2:0]                s_axi_awprot,
    input  logic                      s_axi_wvalid,
    output logic                      s_axi_wready,
    input  logic [31:0]               s_axi_wdata,
    input  logic [3:0]                s_axi_wstrb,
    output logic                      s_axi_bvalid,
    input  logic                      s_axi_bready,
    output logic [1:0]                s_axi_bresp,
    input  logic                      s_axi_arvalid,
    output logic                      s_axi_arready,
    input  logic [11:0]               s_axi_araddr,
    input  logic [2:0]                s_axi_arprot,
    output logic                      s_axi_rvalid,
    input  logic                      s_axi_rready,
    output logic [31:0]               s_axi_rdata,
    output logic [1:0]                s_axi_rresp,

    // Channel port to the intake
    output logic                      chan_req,
    output logic                      chan_write,
    output logic                      chan_subtract,
    output logic [CHANNEL_BITS-1:0]   chan_channel,
    output logic [31:0]               chan_wdata,
    input  logic                      chan_ack,
    input  logic                      chan_busy,
    input  logic [31:0]               chan_rdata,
    input  logic                      core_ready,

    // Profiles to issue
    output logic [PROFILES*128-1:0]   profile_table
);

    localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
    localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
    localparam logic [1:0] RESPONSE_DECERR = 2'b11;

    localparam logic [31:0] IDENT_VALUE  = 32'h4443_5201;
    localparam logic [31:0] CONFIG_VALUE = {8'd0, 4'(ISSUE_INTERVAL), 4'(PROFILES), 16'(CHANNELS)};

    // Reset value of each profile register, 32 bits per offset
    localparam logic [159:0] PROFILE_RESET = '0;

    typedef enum logic [1:0] {
        AREA_INFO,
        AREA_PROFILE,
        AREA_CHANNEL,
        AREA_NONE
    } area_t;

    typedef enum logic [1:0] {
        ENGINE_IDLE,
        ENGINE_WAIT,
        ENGINE_REQUEST
    } engine_t;

    // Address word is byte address bits 11 to 2
    function automatic area_t area_of(input logic [9:0] word);
        if (word[9]) begin
            return AREA_CHANNEL;
        end
        if (word[9:6] == 4'b0001 && word[2:0] < 3'd5) begin
            return AREA_PROFILE;
        end
        if (word < 10'd3) begin
            return AREA_INFO;
        end
        return AREA_NONE;
    endfunction

    function automatic logic [31:0] merge_bytes(
        input logic [31:0] old_value,
        input logic [31:0] data,
        input logic [3:0]  strobe
    );
        logic [31:0] merged;
        for (int lane = 0; lane < 4; lane++) begin
            merged[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : old_value[8*lane +: 8];
        end
        return merged;
    endfunction

    logic        write_address_held;
    logic [9:0]  write_word;
    logic        write_data_held;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        read_address_held;
    logic [9:0]  read_word;

    engine_t     engine;

    logic [31:0] profile_value [PROFILES][5];
    logic [31:0] info_value;
    logic [31:0] register_read_value;

    // Handshakes
    logic write_address_take;
    logic write_data_take;
    logic read_address_take;
    logic write_response_done;
    logic read_response_done;

    assign write_address_take  = s_axi_awvalid & s_axi_awready;
    assign write_data_take     = s_axi_wvalid & s_axi_wready;
    assign read_address_take   = s_axi_arvalid & s_axi_arready;
    assign write_response_done = s_axi_bvalid & s_axi_bready;
    assign read_response_done  = s_axi_rvalid & s_axi_rready;

    // Engine start
    logic  write_waiting;
    logic  read_waiting;
    logic  start_write;
    logic  start_read;
    area_t write_area;
    area_t read_area;

    assign write_waiting = write_address_held & write_data_held & !s_axi_bvalid;
    assign read_waiting  = read_address_held & !s_axi_rvalid;
    assign start_write   = engine == ENGINE_IDLE && write_waiting;
    assign start_read    = engine == ENGINE_IDLE && read_waiting && !write_waiting;
    assign write_area    = area_of(write_word);
    assign read_area     = area_of(read_word);

    // Write address and data holding
    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            write_address_held <= 1'b0;
            write_data_held    <= 1'b0;
            s_axi_awready      <= 1'b0;
            s_axi_wready       <= 1'b0;
        end else if (write_response_done) begin
            write_address_held <= 1'b0;
            write_data_held    <= 1'b0;
            s_axi_awready      <= 1'b1;
            s_axi_wready       <= 1'b1;
        end else begin
            if (write_address_take) begin
                write_address_held <= 1'b1;
            end
            if (write_data_take) begin
                write_data_held <= 1'b1;
            end
            s_axi_awready <= !(write_address_held | write_address_take);
            s_axi_wready  <= !(write_data_held | write_data_take);
        end
    end

    always_ff @(posedge axi_clk) begin
        if (write_address_take) begin
            write_word <= s_axi_awaddr[11:2];
        end
    end

    // Write data gate
    logic write_data_clock;

    clock_gate u_write_data_gate (
        .clk         (axi_clk),
        .enable      (write_data_take),
        .test_enable (scan_en),
        .gated_clk   (write_data_clock)
    );

    always_ff @(posedge write_data_clock) begin
        write_data   <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
    end

    // Read address holding
    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            read_address_held <= 1'b0;
            s_axi_arready     <= 1'b0;
        end else if (read_response_done) begin
            read_address_held <= 1'b0;
            s_axi_arready     <= 1'b1;
        end else begin
            if (read_address_take) begin
                read_address_held <= 1'b1;
            end
            s_axi_arready <= !(read_address_held | read_address_take);
        end
    end

    always_ff @(posedge axi_clk) begin
        if (read_address_take) begin
            read_word <= s_axi_araddr[11:2];
        end
    end

    // Identification, configuration and status
    always_comb begin
        case (read_word[1:0])
            2'd0:    info_value = IDENT_VALUE;
            2'd1:    info_value = CONFIG_VALUE;
            default: info_value = {30'd0, chan_busy | chan_ack, core_ready};
        endcase
    end

    assign register_read_value = read_area == AREA_PROFILE ? profile_value[read_word[5:3]][read_word[2:0]] : info_value;

    // Access engine
    // A channel access starts only once the core shows neither busy nor acknowledge,
    // because after a reset of this domain alone the core may still be finishing a
    // command whose acknowledge must not complete the new access.
    logic channel_start;
    logic channel_finish;
    logic channel_abort;

    assign channel_start  = (start_write && write_area == AREA_CHANNEL && write_strobe == 4'hF && core_ready)
                          || (start_read && read_area == AREA_CHANNEL && core_ready);
    assign channel_abort  = engine != ENGINE_IDLE && !core_ready;
    assign channel_finish = engine == ENGINE_REQUEST && core_ready && chan_ack;

    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            engine   <= ENGINE_IDLE;
            chan_req <= 1'b0;
        end else begin
            case (engine)
                ENGINE_IDLE: begin
                    if (channel_start) begin
                        engine <= ENGINE_WAIT;
                    end
                end
                ENGINE_WAIT: begin
                    if (channel_abort) begin
                        engine <= ENGINE_IDLE;
                    end else if (!chan_busy && !chan_ack) begin
                        engine   <= ENGINE_REQUEST;
                        chan_req <= 1'b1;
                    end
                end
                default: begin
                    if (channel_abort || channel_finish) begin
                        engine   <= ENGINE_IDLE;
                        chan_req <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Channel command gate
    // channel_start already requires an idle engine, so it is the command's
    // whole load condition.
    logic command_clock;

    clock_gate u_command_gate (
        .clk         (axi_clk),
        .enable      (channel_start | !axi_rst_n),
        .test_enable (scan_en),
        .gated_clk   (command_clock)
    );

    always_ff @(posedge command_clock) begin
        if (!axi_rst_n) begin
            chan_write    <= 1'b0;
            chan_subtract <= 1'b0;
            chan_channel  <= '0;
            chan_wdata    <= '0;
        end else begin
            chan_write    <= start_write;
            chan_subtract <= start_write & write_data[31];
            chan_channel  <= start_write ? write_word[8:0] : read_word[8:0];
            chan_wdata    <= start_write ? write_data : 32'd0;
        end
    end

    // Write response
    logic       channel_write_done;
    logic       channel_read_done;
    logic [1:0] channel_response;

    assign channel_write_done = (channel_abort || channel_finish) && chan_write;
    assign channel_read_done  = (channel_abort || channel_finish) && !chan_write;
    assign channel_response   = channel_abort ? RESPONSE_SLVERR : RESPONSE_OKAY;

    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp  <= RESPONSE_OKAY;
        end else if (write_response_done) begin
            s_axi_bvalid <= 1'b0;
        end else if (channel_write_done) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= channel_response;
        end else if (start_write && !channel_start) begin
            s_axi_bvalid <= 1'b1;
            case (write_area)
                AREA_PROFILE: s_axi_bresp <= RESPONSE_OKAY;
                AREA_NONE:    s_axi_bresp <= RESPONSE_DECERR;
                default:      s_axi_bresp <= RESPONSE_SLVERR;
            endcase
        end
    end

    // Read response gate
    // A read response starts, completes and is taken only while its read
    // address is held, and the address is released by the same edge that
    // takes the response, so the holding bit opens the gate.
    logic read_response_clock;

    clock_gate u_read_response_gate (
        .clk         (axi_clk),
        .enable      (read_address_held | !axi_rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_response_clock)
    );

    always_ff @(posedge read_response_clock) begin
        if (!axi_rst_n) begin
            s_axi_rvalid <= 1'b0;
            s_axi_rresp  <= RESPONSE_OKAY;
            s_axi_rdata  <= '0;
        end else if (read_response_done) begin
            s_axi_rvalid <= 1'b0;
        end else if (channel_read_done) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= channel_response;
            s_axi_rdata  <= channel_abort ? 32'd0 : chan_rdata;
        end else if (start_read && !channel_start) begin
            s_axi_rvalid <= 1'b1;
            case (read_area)
                AREA_INFO, AREA_PROFILE: begin
                    s_axi_rresp <= RESPONSE_OKAY;
                    s_axi_rdata <= register_read_value;
                end
                AREA_CHANNEL: begin
                    s_axi_rresp <= RESPONSE_SLVERR;
                    s_axi_rdata <= 32'd0;
                end
                default: begin
                    s_axi_rresp <= RESPONSE_DECERR;
                    s_axi_rdata <= 32'd0;
                end
            endcase
        end
    end

    // Profile registers
    // Each register has its own clock gate, opened by its write strobe and held open
    // during reset so that the synchronous reset reaches it.
    logic profile_write;

    assign profile_write = start_write && write_area == AREA_PROFILE;

    for (genvar profile = 0; profile < PROFILES; profile++) begin : g_profile
        for (genvar offset = 0; offset < 5; offset++) begin : g_register
            localparam int WIDTH = offset == 4 ? 32 : 24;

            logic             strobe;
            logic             gated_clock;
            logic [WIDTH-1:0] value;
            logic [31:0]      merged;

            assign strobe = profile_write && write_word[5:3] == 3'(profile) && write_word[2:0] == 3'(offset);
            assign merged = merge_bytes(32'(value), write_data, write_strobe);

            clock_gate u_clock_gate (
                .clk         (axi_clk),
                .enable      (strobe | !axi_rst_n),
                .test_enable (scan_en),
                .gated_clk   (gated_clock)
            );

            always_ff @(posedge gated_clock) begin
                if (!axi_rst_n) begin
                    value <= PROFILE_RESET[32*offset +: WIDTH];
                end else begin
                    value <= merged[WIDTH-1:0];
                end
            end

            assign profile_value[profile][offset] = 32'(value);
        end

        assign profile_table[128*profile +: 128] = {
            g_register[4].value,
            g_register[3].value,
            g_register[2].value,
            g_register[1].value,
            g_register[0].value
        };
    end

endmodule
