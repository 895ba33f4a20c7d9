// Unit test of axi_regs against a small core-side responder
`timescale 1ns / 1ps

module axi_regs_tb;

    import dcr_pkg::*;

    localparam real HALF_PERIOD = 4.237;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] DECERR = 2'b11;

    // Clocks, axi_clk rising with every other clk edge
    logic clk     = 1'b0;
    logic axi_clk = 1'b0;

    initial begin
        forever begin
            #HALF_PERIOD;
            clk     = 1'b1;
            axi_clk = 1'b1;
            #HALF_PERIOD;
            clk = 1'b0;
            #HALF_PERIOD;
            clk = 1'b1;
            #HALF_PERIOD;
            clk     = 1'b0;
            axi_clk = 1'b0;
        end
    end

    // Resets
    logic rst_n_pin       = 1'b0;
    logic axi_aresetn_pin = 1'b0;
    logic core_rst_n;
    logic axi_rst_n;

    reset_sync u_core_reset (
        .clk         (clk),
        .reset_n_in  (rst_n_pin),
        .test_mode   (1'b0),
        .reset_n_out (core_rst_n)
    );

    reset_sync u_axi_reset (
        .clk         (axi_clk),
        .reset_n_in  (axi_aresetn_pin),
        .test_mode   (1'b0),
        .reset_n_out (axi_rst_n)
    );

    // AXI master side
    logic        awvalid = 1'b0;
    logic        awready;
    logic [11:0] awaddr  = '0;
    logic        wvalid  = 1'b0;
    logic        wready;
    logic [31:0] wdata   = '0;
    logic [3:0]  wstrb   = '0;
    logic        bvalid;
    logic        bready  = 1'b1;
    logic [1:0]  bresp;
    logic        arvalid = 1'b0;
    logic        arready;
    logic [11:0] araddr  = '0;
    logic        rvalid;
    logic        rready  = 1'b1;
    logic [31:0] rdata;
    logic [1:0]  rresp;

    // Channel port
    logic        chan_req;
    logic        chan_write;
    logic        chan_subtract;
    logic [8:0]  chan_channel;
    logic [31:0] chan_wdata;
    logic        chan_ack;
    logic        chan_busy;
    logic [31:0] chan_rdata;
    logic        core_ready;

    logic [PROFILES*128-1:0] profile_table;

    axi_regs #(
        .ISSUE_INTERVAL (2)
    ) dut (
        .axi_clk       (axi_clk),
        .axi_rst_n     (axi_rst_n),
        .scan_en       (1'b0),
        .s_axi_awvalid (awvalid),
        .s_axi_awready (awready),
        .s_axi_awaddr  (awaddr),
        .s_axi_awprot  (3'd0),
        .s_axi_wvalid  (wvalid),
        .s_axi_wready  (wready),
        .s_axi_wdata   (wdata),
        .s_axi_wstrb   (wstrb),
        .s_axi_bvalid  (bvalid),
        .s_axi_bready  (bready),
        .s_axi_bresp   (bresp),
        .s_axi_arvalid (arvalid),
        .s_axi_arready (arready),
        .s_axi_araddr  (araddr),
        .s_axi_arprot  (3'd0),
        .s_axi_rvalid  (rvalid),
        .s_axi_rready  (rready),
        .s_axi_rdata   (rdata),
        .s_axi_rresp   (rresp),
        .chan_req      (chan_req),
        .chan_write    (chan_write),
        .chan_subtract (chan_subtract),
        .chan_channel  (chan_channel),
        .chan_wdata    (chan_wdata),
        .chan_ack      (chan_ack),
        .chan_busy     (chan_busy),
        .chan_rdata    (chan_rdata),
        .core_ready    (core_ready),
        .profile_table (profile_table)
    );

    // Core side
    logic [7:0] latency      = 8'd3;
    logic       hold_off     = 1'b0;
    logic       loss_valid   = 1'b0;
    logic [8:0] loss_channel = '0;
    int         performed;
    int         protocol_errors;
    logic [8:0] last_channel;
    logic       last_write;

    core_responder #(
        .SWEEP_CYCLES (200)
    ) u_core (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .chan_req        (chan_req),
        .chan_write      (chan_write),
        .chan_subtract   (chan_subtract),
        .chan_channel    (chan_channel),
        .chan_wdata      (chan_wdata),
        .chan_ack        (chan_ack),
        .chan_busy       (chan_busy),
        .chan_rdata      (chan_rdata),
        .core_ready      (core_ready),
        .latency         (latency),
        .hold_off        (hold_off),
        .loss_valid      (loss_valid),
        .loss_channel    (loss_channel),
        .performed       (performed),
        .protocol_errors (protocol_errors),
        .last_channel    (last_channel),
        .last_write      (last_write)
    );

    // Expected state
    int          errors = 0;
    logic [31:0] profile_model [PROFILES][5];
    logic [31:0] channel_model [512];

    task automatic fail(input string message);
        $display("ERROR %0t: %s", $time, message);
        errors++;
    endtask

    function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
        logic [31:0] merged;
        for (int lane = 0; lane < 4; lane++) begin
            merged[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : old_value[8*lane +: 8];
        end
        return merged;
    endfunction

    function automatic logic is_profile(input logic [11:0] address);
        return address[11:8] == 4'h1 && address[4:2] < 3'd5;
    endfunction

    function automatic logic [PROFILES*128-1:0] model_table();
        logic [PROFILES*128-1:0] table_value;
        for (int profile = 0; profile < PROFILES; profile++) begin
            table_value[128*profile +: 128] = {
                profile_model[profile][4],
                profile_model[profile][3][23:0],
                profile_model[profile][2][23:0],
                profile_model[profile][1][23:0],
                profile_model[profile][0][23:0]
            };
        end
        return table_value;
    endfunction

    task automatic reset_models();
        for (int profile = 0; profile < PROFILES; profile++) begin
            for (int offset = 0; offset < 5; offset++) begin
                profile_model[profile][offset] = '0;
            end
        end
    endtask

    // Bus tasks, each entered and left just after a falling edge of axi_clk
    task automatic cycles(input int count);
        repeat (count) @(negedge axi_clk);
    endtask

    task automatic send_address(input logic [11:0] address);
        logic taken;
        awaddr  = address;
        awvalid = 1'b1;
        do begin
            taken = awready;
            @(negedge axi_clk);
        end while (!taken);
        awvalid = 1'b0;
    endtask

    task automatic send_data(input logic [31:0] data, input logic [3:0] strobe);
        logic taken;
        wdata  = data;
        wstrb  = strobe;
        wvalid = 1'b1;
        do begin
            taken = wready;
            @(negedge axi_clk);
        end while (!taken);
        wvalid = 1'b0;
    endtask

    task automatic take_write_response(output logic [1:0] response, output int wait_cycles);
        wait_cycles = 0;
        while (!(bvalid && bready)) begin
            @(negedge axi_clk);
            wait_cycles++;
        end
        response = bresp;
        @(negedge axi_clk);
    endtask

    task automatic write_word(
        input  logic [11:0] address,
        input  logic [31:0] data,
        input  logic [3:0]  strobe,
        output logic [1:0]  response,
        output int          wait_cycles
    );
        fork
            send_address(address);
            send_data(data, strobe);
        join
        take_write_response(response, wait_cycles);
    endtask

    task automatic read_word(
        input  logic [11:0] address,
        output logic [31:0] data,
        output logic [1:0]  response,
        output int          wait_cycles
    );
        logic taken;
        araddr  = address;
        arvalid = 1'b1;
        do begin
            taken = arready;
            @(negedge axi_clk);
        end while (!taken);
        arvalid     = 1'b0;
        wait_cycles = 0;
        while (!(rvalid && rready)) begin
            @(negedge axi_clk);
            wait_cycles++;
        end
        data     = rdata;
        response = rresp;
        @(negedge axi_clk);
    endtask

    // Checked accesses
    task automatic check_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected);
        logic [1:0] response;
        int         wait_cycles;
        write_word(address, data, strobe, response, wait_cycles);
        if (response != expected) begin
            fail($sformatf("write 0x%03h response %0d, expected %0d", address, response, expected));
        end
        if (!address[11] && wait_cycles != 1) begin
            fail($sformatf("write 0x%03h answered after %0d cycles, expected 1", address, wait_cycles));
        end
        if (is_profile(address)) begin
            profile_model[address[7:5]][address[4:2]] = merge_bytes(profile_model[address[7:5]][address[4:2]], data, strobe)
                & (address[4:2] == 3'd4 ? 32'hFFFF_FFFF : 32'h00FF_FFFF);
        end
        if (address[11] && response == OKAY) begin
            channel_model[address[10:2]][3:0] = data[3:0];
            if (data[31]) begin
                channel_model[address[10:2]][22:16] = channel_model[address[10:2]][22:16] > data[22:16]
                    ? channel_model[address[10:2]][22:16] - data[22:16] : 7'd0;
            end
        end
        if (profile_table !== model_table()) begin
            fail($sformatf("profile table differs after write 0x%03h", address));
        end
    endtask

    task automatic check_read(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
        logic [31:0] data;
        logic [1:0]  response;
        int          wait_cycles;
        read_word(address, data, response, wait_cycles);
        if (response != expected || data !== expected_data) begin
            fail($sformatf("read 0x%03h gave 0x%08h/%0d, expected 0x%08h/%0d", address, data, response, expected_data, expected));
        end
        if (!address[11] && wait_cycles != 1) begin
            fail($sformatf("read 0x%03h answered after %0d cycles, expected 1", address, wait_cycles));
        end
    endtask

    function automatic logic [11:0] profile_address(input int profile, input int offset);
        return 12'h100 + 12'(32 * profile) + 12'(4 * offset);
    endfunction

    function automatic logic [11:0] channel_address(input int channel);
        return 12'h800 + 12'(4 * channel);
    endfunction

    task automatic check_profiles();
        for (int profile = 0; profile < PROFILES; profile++) begin
            for (int offset = 0; offset < 5; offset++) begin
                check_read(profile_address(profile, offset), profile_model[profile][offset], OKAY);
            end
        end
    endtask

    task automatic wait_core_ready();
        while (!core_ready) begin
            @(negedge axi_clk);
        end
        while (chan_busy || chan_ack) begin
            @(negedge axi_clk);
        end
    endtask

    task automatic add_losses(input int channel, input int count);
        @(negedge clk);
        repeat (count) begin
            loss_valid   = 1'b1;
            loss_channel = 9'(channel);
            @(negedge clk);
        end
        loss_valid = 1'b0;
        if (channel_model[channel][22:16] + 7'(count) < channel_model[channel][22:16]) begin
            channel_model[channel][22:16] = 7'h7F;
        end else begin
            channel_model[channel][22:16] = channel_model[channel][22:16] + 7'(count);
        end
        @(negedge axi_clk);
    endtask

    // Reset behaviour seen from the bus
    // From the third edge at which the synchronized reset is applied, every ready,
    // response valid and the request must be 0.
    logic reset_applied = 1'b0;
    logic checking      = 1'b0;

    always @(posedge axi_clk) begin
        reset_applied <= !axi_rst_n;
    end

    always @(negedge axi_clk) begin
        if (reset_applied && (awready || wready || arready || bvalid || rvalid || chan_req)) begin
            fail("a port is active while its logic is in reset");
        end
        if (checking && $isunknown({awready, wready, arready, bvalid, bresp, rvalid, rresp, rdata, chan_req, chan_write,
                                    chan_subtract, chan_channel, chan_wdata, profile_table})) begin
            fail("an output is unknown");
        end
    end

    // Responses hold while their valid is 0, and are 0 after a reset
    logic [1:0]  held_bresp = '0;
    logic [33:0] held_read  = '0;

    always @(negedge axi_clk) begin
        if (reset_applied) begin
            held_bresp = '0;
            held_read  = '0;
        end
        if (checking && bvalid) begin
            held_bresp = bresp;
        end else if (checking && bresp !== held_bresp) begin
            fail("write response changed while bvalid is 0");
        end
        if (checking && rvalid) begin
            held_read = {rresp, rdata};
        end else if (checking && {rresp, rdata} !== held_read) begin
            fail("read data changed while rvalid is 0");
        end
    end

    task automatic pulse_axi_reset(input int length);
        axi_aresetn_pin = 1'b0;
        awvalid         = 1'b0;
        wvalid          = 1'b0;
        arvalid         = 1'b0;
        cycles(length);
        axi_aresetn_pin = 1'b1;
        reset_models();
    endtask

    // Sections
    int passed = 0;
    int failed = 0;

    task automatic section_done(input string name, input int errors_before);
        if (errors == errors_before) begin
            $display("PASS %s", name);
            passed++;
        end else begin
            $display("FAIL %s", name);
            failed++;
        end
    endtask

    initial begin
        int          mark;
        logic [31:0] data;
        logic [1:0]  response;
        int          wait_cycles;
        int          performed_before;

        reset_models();
        for (int channel = 0; channel < 512; channel++) begin
            channel_model[channel] = '0;
        end

        // Reset and identification
        mark = errors;
        cycles(6);
        checking = 1'b1;
        if (awready || wready || arready) begin
            fail("ready during reset");
        end
        @(posedge axi_clk);
        #1;
        rst_n_pin       = 1'b1;
        axi_aresetn_pin = 1'b1;
        @(negedge axi_clk);
        check_read(12'h000, 32'h4443_5201, OKAY);
        check_read(12'h004, {8'd0, 4'd2, 4'd8, 16'd512}, OKAY);
        check_read(12'h008, 32'd0, OKAY);
        check_read(channel_address(5), 32'd0, SLVERR);
        check_write(channel_address(5), 32'h0000_0001, 4'hF, SLVERR);
        if (performed != 0) begin
            fail("a channel access was performed before the core was ready");
        end
        wait_core_ready();
        check_read(12'h008, 32'd1, OKAY);
        section_done("reset_and_identification", mark);

        // Profile writes and reads with byte strobes
        mark = errors;
        for (int profile = 0; profile < PROFILES; profile++) begin
            for (int offset = 0; offset < 5; offset++) begin
                check_write(profile_address(profile, offset), $urandom(), 4'hF, OKAY);
            end
        end
        check_profiles();
        for (int step = 0; step < 300; step++) begin
            int          profile;
            int          offset;
            logic [3:0]  strobe;
            profile = $urandom_range(PROFILES - 1);
            offset  = $urandom_range(4);
            strobe  = 4'($urandom());
            if ($urandom_range(1) == 1) begin
                check_write(profile_address(profile, offset) | 12'($urandom_range(3)), $urandom(), strobe, OKAY);
            end else begin
                check_read(profile_address(profile, offset), profile_model[profile][offset], OKAY);
            end
        end
        check_write(profile_address(3, 2), 32'hFFFF_FFFF, 4'h0, OKAY);
        check_profiles();
        section_done("profiles", mark);

        // Unmapped and read-only addresses
        mark = errors;
        for (int index = 0; index < 9; index++) begin
            logic [11:0] address;
            case (index)
                0: address = 12'h00C;
                1: address = 12'h0FC;
                2: address = 12'h114;
                3: address = 12'h118;
                4: address = 12'h11C;
                5: address = 12'h1F4;
                6: address = 12'h1FC;
                7: address = 12'h200;
                default: address = 12'h7FC;
            endcase
            check_read(address, 32'd0, DECERR);
            check_write(address, 32'hA5A5_A5A5, 4'hF, DECERR);
        end
        check_write(12'h000, 32'h1234_5678, 4'hF, SLVERR);
        check_write(12'h004, 32'h1234_5678, 4'hF, SLVERR);
        check_write(12'h008, 32'h1234_5678, 4'hF, SLVERR);
        check_read(12'h000, 32'h4443_5201, OKAY);
        check_profiles();
        section_done("unmapped", mark);

        // Write address and data in different cycles
        mark = errors;
        fork
            send_address(profile_address(1, 4));
            begin
                cycles(3);
                if (bvalid) begin
                    fail("response before the write data");
                end
                send_data(32'h0001_8000, 4'hF);
            end
        join
        take_write_response(response, wait_cycles);
        profile_model[1][4] = 32'h0001_8000;
        if (response != OKAY || profile_table !== model_table()) begin
            fail("address before data");
        end
        fork
            send_data(32'h0000_1234, 4'h3);
            begin
                cycles(4);
                if (bvalid) begin
                    fail("response before the write address");
                end
                send_address(profile_address(6, 0));
            end
        join
        take_write_response(response, wait_cycles);
        profile_model[6][0] = merge_bytes(profile_model[6][0], 32'h0000_1234, 4'h3);
        if (response != OKAY || profile_table !== model_table()) begin
            fail("data before address");
        end
        check_profiles();
        section_done("split_write", mark);

        // A read and a write on one address in the same cycle: the write goes first
        mark = errors;
        fork
            check_write(profile_address(2, 1), 32'h00AB_CDEF, 4'hF, OKAY);
            begin
                read_word(profile_address(2, 1), data, response, wait_cycles);
                if (data != 32'h00AB_CDEF || response != OKAY) begin
                    fail($sformatf("read beside a write gave 0x%08h", data));
                end
            end
        join
        section_done("read_write_order", mark);

        // Write response held back by the master
        mark = errors;
        bready = 1'b0;
        fork
            send_address(profile_address(0, 0));
            send_data(32'h0000_0042, 4'hF);
        join
        cycles(5);
        if (!bvalid || awready || wready) begin
            fail("response not held while bready is low");
        end
        bready = 1'b1;
        take_write_response(response, wait_cycles);
        profile_model[0][0] = 32'h0000_0042;
        cycles(1);
        if (!awready || !wready) begin
            fail("readies did not return after the response");
        end
        check_profiles();
        section_done("backpressure", mark);

        // Channel words against the responder
        mark = errors;
        for (int step = 0; step < 40; step++) begin
            int          channel;
            logic [31:0] word;
            channel = $urandom_range(511);
            latency = 8'($urandom_range(12));
            word    = {1'b0, 8'd0, 7'($urandom()), 12'd0, 4'($urandom())};
            if ($urandom_range(1) == 1) begin
                check_write(channel_address(channel), word, 4'hF, OKAY);
            end else begin
                check_read(channel_address(channel), channel_model[channel], OKAY);
            end
        end
        performed_before = performed;
        check_write(channel_address(12), 32'h0000_0003, 4'h1, SLVERR);
        check_write(channel_address(12), 32'h0000_0003, 4'h0, SLVERR);
        cycles(10);
        if (performed != performed_before) begin
            fail("a channel write with a partial strobe was performed");
        end
        check_read(channel_address(12), channel_model[12], OKAY);
        section_done("channel_words", mark);

        // Loss collection by read and write-back with subtract
        mark = errors;
        latency = 8'd2;
        check_write(channel_address(20), 32'h0000_0005, 4'hF, OKAY);
        add_losses(20, 5);
        check_read(channel_address(20), 32'h0005_0005, OKAY);
        add_losses(20, 1);
        check_write(channel_address(20), 32'h8005_0005, 4'hF, OKAY);
        check_read(channel_address(20), 32'h0001_0005, OKAY);
        check_write(channel_address(20), 32'h8007_0005, 4'hF, OKAY);
        check_read(channel_address(20), 32'h0000_0005, OKAY);
        section_done("loss_subtract", mark);

        // AXI reset with a channel write in the core, acknowledge after release
        mark = errors;
        latency = 8'd60;
        check_write(channel_address(9), 32'h0000_0007, 4'hF, OKAY);
        performed_before = performed;
        fork
            send_address(channel_address(7));
            send_data(32'h0000_000B, 4'hF);
        join
        while (!chan_busy) begin
            @(negedge axi_clk);
        end
        pulse_axi_reset(3);
        latency = 8'd3;
        check_read(channel_address(9), 32'h0000_0007, OKAY);
        channel_model[7][3:0] = 4'hB;
        if (performed != performed_before + 2 || last_channel != 9 || last_write) begin
            fail("the old write and the new read were not performed in order");
        end
        check_read(channel_address(7), 32'h0000_000B, OKAY);
        check_profiles();
        section_done("axi_reset_late_ack", mark);

        // AXI reset with the acknowledge arriving before, during and after it
        mark = errors;
        for (int delay = 0; delay < 24; delay++) begin
            int          channel;
            logic [31:0] word;
            channel = 100 + delay;
            word    = {28'd0, 3'(delay), 1'b1};
            latency = 8'(delay);
            fork
                send_address(channel_address(channel));
                send_data(word, 4'hF);
            join
            wait (chan_busy);
            @(negedge axi_clk);
            pulse_axi_reset(3);
            channel_model[channel][3:0] = word[3:0];
            latency = 8'd3;
            if (delay % 2 == 1) begin
                check_write(channel_address(channel + 100), 32'h0000_0009, 4'hF, OKAY);
                check_read(channel_address(channel + 100), channel_model[channel + 100], OKAY);
            end else begin
                check_read(channel_address(channel), channel_model[channel], OKAY);
            end
            check_read(channel_address(channel), channel_model[channel], OKAY);
        end
        section_done("axi_reset_ack_timing", mark);

        // AXI reset before the core takes the request
        mark = errors;
        for (int profile = 0; profile < PROFILES; profile++) begin
            check_write(profile_address(profile, 4), $urandom(), 4'hF, OKAY);
        end
        performed_before = performed;
        hold_off = 1'b1;
        fork
            send_address(channel_address(11));
            send_data(32'h0000_000F, 4'hF);
        join
        cycles(4);
        pulse_axi_reset(3);
        cycles(3);
        hold_off = 1'b0;
        check_read(channel_address(11), channel_model[11], OKAY);
        if (performed != performed_before + 1) begin
            fail("a request that had not reached the core was performed");
        end
        if (profile_table !== '0) begin
            fail("profiles not at reset values after an AXI reset");
        end
        check_profiles();
        section_done("axi_reset_not_taken", mark);

        // Core reset with a channel access in flight, sweep, profiles usable
        mark = errors;
        check_write(profile_address(4, 3), 32'h0012_3456, 4'hF, OKAY);
        check_write(channel_address(40), 32'h0000_0001, 4'hF, OKAY);
        latency = 8'd50;
        fork
            check_read(channel_address(40), 32'd0, SLVERR);
            begin
                while (!chan_busy) begin
                    @(negedge clk);
                end
                rst_n_pin = 1'b0;
                repeat (4) @(negedge clk);
                rst_n_pin = 1'b1;
            end
        join
        for (int channel = 0; channel < 512; channel++) begin
            channel_model[channel] = '0;
        end
        latency = 8'd3;
        check_read(channel_address(40), 32'd0, SLVERR);
        check_read(12'h008, 32'd0, OKAY);
        check_profiles();
        check_write(profile_address(4, 2), 32'h0000_0777, 4'hF, OKAY);
        wait_core_ready();
        check_read(channel_address(40), 32'd0, OKAY);
        check_write(channel_address(40), 32'h0000_0001, 4'hF, OKAY);
        check_read(channel_address(40), 32'h0000_0001, OKAY);
        check_profiles();
        section_done("core_reset", mark);

        // Request side of the channel protocol, checked by the responder throughout
        mark = errors;
        if (protocol_errors != 0) begin
            fail($sformatf("%0d channel protocol errors", protocol_errors));
        end
        section_done("channel_protocol", mark);

        $display("axi_regs: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #2ms;
        $display("ERROR time-out");
        $display("axi_regs: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
