// Unit test of intake and issue against a reference of the intake rules
`timescale 1ns/1ps

module intake_tb;
    import dcr_pkg::*;

    parameter int ISSUE_INTERVAL = 2;
    parameter int POOL_ENTRIES   = pool_entries(ISSUE_INTERVAL);

    localparam int WAIT_LIMIT    = STATE_WRITE - STATE_USE;
    localparam int FORWARD_LIMIT = STATE_WRITE - STATE_READ;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = !clk;

    // Design under test
    logic                    rec_valid = 1'b0;
    logic                    rec_ready;
    logic [63:0]             rec_data = '0;
    logic                    chan_req = 1'b0;
    logic                    chan_write = 1'b0;
    logic                    chan_subtract = 1'b0;
    logic [8:0]              chan_channel = '0;
    logic [31:0]             chan_wdata = '0;
    logic                    chan_ack;
    logic                    chan_busy;
    logic [31:0]             chan_rdata;
    logic                    core_ready;
    logic                    ctx_read_enable;
    logic [8:0]              ctx_read_address;
    logic [31:0]             ctx_read_data;
    logic                    ctx_write_enable;
    logic [8:0]              ctx_write_address;
    logic [31:0]             ctx_write_data;
    logic [31:0]             ctx_write_mask;
    logic                    win_read_enable;
    logic [8:0]              win_read_address;
    logic                    win0_write_enable;
    logic                    win1_write_enable;
    logic [8:0]              win_write_address;
    logic [31:0]             win_write_data;
    logic [31:0]             win_write_mask;
    logic [31:0]             win0_read_data;
    logic [31:0]             win1_read_data;
    logic                    decide_valid;
    logic [8:0]              decide_channel;
    logic [2:0]              decide_profile;
    logic [31:0]             decide_timestamp;
    logic                    decide_restart;
    logic                    decide_direct;
    logic [2:0]              decide_lanes;
    logic [4:0]              decide_lane_window;
    logic [9:0]              decide_lane_slot;
    logic [29:0]             decide_lane_gap;
    logic [4:0]              decide_lane_gap_reset;
    logic [$clog2(POOL_ENTRIES + 1)-1:0] pool_free;
    logic [PROFILES*128-1:0] profile_table;
    logic                    issue_valid;
    logic [8:0]              issue_channel;
    logic [31:0]             issue_timestamp;
    logic                    issue_released;
    logic                    issue_restart;
    logic [5:0]              issue_gap;
    logic                    issue_gap_reset;
    logic                    issue_forward;
    logic [23:0]             issue_q_phase;
    logic [23:0]             issue_q_freq;
    logic [23:0]             issue_meas_noise;
    logic [23:0]             issue_init_var;
    logic [31:0]             issue_nominal;
    logic                    state_read_enable;
    logic [8:0]              state_read_address;

    intake #(.ISSUE_INTERVAL(ISSUE_INTERVAL), .POOL_ENTRIES(POOL_ENTRIES)) u_intake (
        .clk, .rst_n, .scan_en(1'b0),
        .rec_valid, .rec_ready, .rec_data,
        .chan_req, .chan_write, .chan_subtract, .chan_channel, .chan_wdata,
        .chan_ack, .chan_busy, .chan_rdata, .core_ready,
        .ctx_read_enable, .ctx_read_address, .ctx_read_data,
        .ctx_write_enable, .ctx_write_address, .ctx_write_data, .ctx_write_mask,
        .win_read_enable, .win_read_address, .win0_write_enable, .win1_write_enable,
        .win_write_address, .win_write_data, .win_write_mask,
        .decide_valid, .decide_channel, .decide_profile, .decide_timestamp, .decide_restart, .decide_direct,
        .decide_lanes, .decide_lane_window, .decide_lane_slot, .decide_lane_gap, .decide_lane_gap_reset,
        .pool_free
    );

    issue #(.ISSUE_INTERVAL(ISSUE_INTERVAL), .POOL_ENTRIES(POOL_ENTRIES)) u_issue (
        .clk, .rst_n, .scan_en(1'b0),
        .decide_valid, .decide_channel, .decide_profile, .decide_timestamp, .decide_restart, .decide_direct,
        .decide_lanes, .decide_lane_window, .decide_lane_slot, .decide_lane_gap, .decide_lane_gap_reset,
        .pool_free,
        .window_read_data({win1_read_data, win0_read_data}),
        .profile_table,
        .issue_valid, .issue_channel, .issue_timestamp, .issue_released, .issue_restart,
        .issue_gap, .issue_gap_reset, .issue_forward, .issue_q_phase, .issue_q_freq,
        .issue_meas_noise, .issue_init_var, .issue_nominal,
        .state_read_enable, .state_read_address
    );

    sram_2p_512x32 u_ctx_ram (
        .clk, .rst_n, .scan_en(1'b0), .read_enable(ctx_read_enable), .read_address(ctx_read_address), .read_data(ctx_read_data),
        .write_enable(ctx_write_enable), .write_address(ctx_write_address),
        .write_data(ctx_write_data), .write_mask(ctx_write_mask)
    );

    sram_2p_512x32 u_win_ram0 (
        .clk, .rst_n, .scan_en(1'b0), .read_enable(win_read_enable), .read_address(win_read_address), .read_data(win0_read_data),
        .write_enable(win0_write_enable), .write_address(win_write_address),
        .write_data(win_write_data), .write_mask(win_write_mask)
    );

    sram_2p_512x32 u_win_ram1 (
        .clk, .rst_n, .scan_en(1'b0), .read_enable(win_read_enable), .read_address(win_read_address), .read_data(win1_read_data),
        .write_enable(win1_write_enable), .write_address(win_write_address),
        .write_data(win_write_data), .write_mask(win_write_mask)
    );

    // Profiles: every field tells its profile and field number
    for (genvar p = 0; p < PROFILES; p++) begin : g_profile
        assign profile_table[128*p +: 128] = {32'h5000_0000 + 32'(p), 24'h40_0000 + 24'(p),
                                              24'h30_0000 + 24'(p), 24'h20_0000 + 24'(p), 24'h10_0000 + 24'(p)};
    end

    // Errors and time
    int errors = 0;
    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endfunction

    // Reference of the intake rules
    typedef struct {
        int         number;
        logic [31:0] timestamp;
        logic       released;
        logic       restart;
        int         gap;
        int         profile;
        int         deadline;
    } expected_t;

    expected_t expected_issue [CHANNELS][$];

    bit          ref_enable      [CHANNELS];
    bit          ref_initialized [CHANNELS];
    int          ref_expected    [CHANNELS];
    bit          ref_slot_valid  [CHANNELS][4];
    int          ref_slot_number [CHANNELS][4];
    logic [15:0] ref_slot_time   [CHANNELS][4];
    int          ref_loss        [CHANNELS];
    int          ref_profile     [CHANNELS];
    int          pending_total = 0;

    // Issue cycle limit of the records accepted now: port register cycle plus
    // the limit, or -1 for none
    int          latency_limit = -1;
    int          latency_deadline = -1;

    function automatic void add_loss(int ch, int n);
        ref_loss[ch] = (ref_loss[ch] + n > 127) ? 127 : ref_loss[ch] + n;
    endfunction

    function automatic int stored(int ch);
        int n = 0;
        for (int i = 0; i < 4; i++) begin
            n += ref_slot_valid[ch][i];
        end
        return n;
    endfunction

    function automatic void clear_window(int ch);
        for (int i = 0; i < 4; i++) begin
            ref_slot_valid[ch][i] = 1'b0;
        end
    endfunction

    function automatic void expect_issue(int ch, int number, logic [31:0] timestamp, logic released,
                                         logic restart, int gap);
        expected_t e;
        e.number    = number;
        e.timestamp = timestamp;
        e.released  = released;
        e.restart   = restart;
        e.gap       = gap;
        e.profile   = ref_profile[ch];
        e.deadline  = latency_deadline;
        expected_issue[ch].push_back(e);
        pending_total++;
    endfunction

    function automatic void release_slot(int ch, int number, int gap);
        int slot = number % 4;
        if (!ref_slot_valid[ch][slot] || ref_slot_number[ch][slot] != number) begin
            fail($sformatf("reference: release of %0d on channel %0d finds no record", number, ch));
        end
        expect_issue(ch, number, {16'd0, ref_slot_time[ch][slot]}, 1'b1, 1'b0, gap);
        ref_slot_valid[ch][slot] = 1'b0;
    endfunction

    function automatic void ref_record(int ch, int number, logic [31:0] timestamp, bit flag);
        int distance = (number - ref_expected[ch]) & 16'hFFFF;
        int last;
        int n;
        if (!ref_enable[ch]) begin
            return;
        end
        if (flag || !ref_initialized[ch]) begin
            add_loss(ch, stored(ch));
            clear_window(ch);
            expect_issue(ch, number, timestamp, 1'b0, 1'b1, 0);
            ref_expected[ch]    = (number + 1) & 16'hFFFF;
            ref_initialized[ch] = 1'b1;
        end else if (distance == 0) begin
            expect_issue(ch, number, timestamp, 1'b0, 1'b0, 1);
            ref_expected[ch] = (number + 1) & 16'hFFFF;
            while (ref_slot_valid[ch][ref_expected[ch] % 4]) begin
                release_slot(ch, ref_expected[ch], 1);
                ref_expected[ch] = (ref_expected[ch] + 1) & 16'hFFFF;
            end
        end else if (distance <= 4) begin
            if (!ref_slot_valid[ch][number % 4]) begin
                ref_slot_valid[ch][number % 4]  = 1'b1;
                ref_slot_number[ch][number % 4] = number;
                ref_slot_time[ch][number % 4]   = timestamp[15:0];
            end
        end else if (distance < 32768) begin
            n = stored(ch);
            add_loss(ch, distance - n);
            last = (ref_expected[ch] - 1) & 16'hFFFF;
            for (int k = 1; k <= 4; k++) begin
                automatic int q = (ref_expected[ch] + k) & 16'hFFFF;
                if (ref_slot_valid[ch][q % 4]) begin
                    release_slot(ch, q, (q - last) & 16'hFFFF);
                    last = q;
                end
            end
            expect_issue(ch, number, timestamp, 1'b0, 1'b0, (number - last) & 16'hFFFF);
            ref_expected[ch] = (number + 1) & 16'hFFFF;
        end
    endfunction

    function automatic void ref_command(int ch, bit write, bit subtract, logic [31:0] word);
        if (write) begin
            if (!word[0]) begin
                add_loss(ch, stored(ch));
                clear_window(ch);
                ref_initialized[ch] = 1'b0;
                ref_expected[ch]    = 0;
            end
            ref_enable[ch]  = word[0];
            ref_profile[ch] = int'(word[3:1]);
            if (subtract) begin
                ref_loss[ch] = (ref_loss[ch] > int'(word[22:16])) ? ref_loss[ch] - int'(word[22:16]) : 0;
            end
        end
    endfunction

    function automatic logic [31:0] ref_word(int ch);
        logic [31:0] word = '0;
        word[0]     = ref_enable[ch];
        word[3:1]   = 3'(ref_profile[ch]);
        word[4]     = ref_initialized[ch];
        for (int i = 0; i < 4; i++) begin
            word[8+i] = ref_slot_valid[ch][i];
        end
        word[22:16] = 7'(ref_loss[ch]);
        return word;
    endfunction

    // Record port rule: ops by cycle from the port register, with each channel's
    // stored records as the decisions so far have left them
    bit rule_valid   [0:3];
    bit rule_record  [0:3];
    int rule_channel [0:3];
    int rule_after   [0:3];
    int rule_charge  [0:3];
    bit rule_write_valid = 1'b0;
    int rule_write_before;
    int rule_stored  [CHANNELS];
    int rule_total = 0;
    int rule_checks = 0;
    int rule_accept_cycle = -100;
    int rule_command_after;
    int rule_record_after;
    bit rule_expect_valid = 1'b0;
    bit rule_expect;
    string rule_state;

    // Called at every edge after the reference has taken the edge's command and record
    function automatic void ready_rule();
        bit accept = rec_valid && rec_ready;
        int records;
        int releases;
        int level = 0;
        int need;

        rule_checks += int'(rule_expect_valid);
        if (rule_expect_valid && rec_ready != rule_expect) begin
            fail($sformatf("rec_ready %0d, rule gives %0d (%s)", rec_ready, rule_expect, rule_state));
        end

        // Charge found in cycle 0
        if (rule_valid[0]) begin
            rule_charge[0] = rule_stored[rule_channel[0]];
            for (int stage = 1; stage <= 3; stage++) begin
                if (rule_valid[stage] && rule_channel[stage] == rule_channel[0]) begin
                    rule_charge[0]++;
                end
            end
            rule_charge[0] = (rule_charge[0] > 4) ? 4 : rule_charge[0];
        end

        // L also takes the old count of the channel in cycle 4, because the level
        // counts take that write only at the end of the cycle
        for (int c = 0; c < CHANNELS; c++) begin
            level = (rule_stored[c] > level) ? rule_stored[c] : level;
        end
        if (rule_write_valid && rule_write_before > level) begin
            level = rule_write_before;
        end

        // n and R
        records  = 1 + int'(accept);
        releases = level * (1 + int'(accept));
        for (int stage = 0; stage <= 2; stage++) begin
            if (rule_valid[stage] && rule_record[stage]) begin
                records++;
                releases += rule_charge[stage];
            end
        end
        if (rule_valid[3] && rule_record[3]) begin
            records++;
            releases += rule_stored[rule_channel[3]];
        end
        need = records + ((rule_total < releases) ? rule_total : releases);

        rule_expect_valid = core_ready;
        rule_expect = core_ready && cycle + 1 - (accept ? cycle : rule_accept_cycle) >= ISSUE_INTERVAL
                      && !(chan_req && !chan_busy && !chan_ack) && int'(pool_free) >= need;
        rule_state = $sformatf("free %0d, n %0d, S %0d, R %0d, L %0d", pool_free, records, rule_total, releases,
                               level);

        // Advance: the decision in cycle 3 shows from cycle 4 on
        if (accept) begin
            rule_accept_cycle = cycle;
        end
        rule_write_valid = rule_valid[3];
        if (rule_valid[3]) begin
            rule_write_before = rule_stored[rule_channel[3]];
            rule_total += rule_after[3] - rule_stored[rule_channel[3]];
            rule_stored[rule_channel[3]] = rule_after[3];
        end
        for (int stage = 3; stage >= 2; stage--) begin
            rule_valid[stage]   = rule_valid[stage-1];
            rule_record[stage]  = rule_record[stage-1];
            rule_channel[stage] = rule_channel[stage-1];
            rule_after[stage]   = rule_after[stage-1];
            rule_charge[stage]  = rule_charge[stage-1];
        end
        rule_valid[1]   = rule_valid[0] || u_intake.take_command;
        rule_record[1]  = rule_valid[0];
        rule_channel[1] = rule_valid[0] ? rule_channel[0] : int'(chan_channel);
        rule_after[1]   = rule_valid[0] ? rule_after[0] : rule_command_after;
        rule_charge[1]  = rule_charge[0];
        rule_valid[0]   = accept;
        rule_record[0]  = 1'b1;
        rule_channel[0] = int'(rec_data[56:48]);
        rule_after[0]   = rule_record_after;
    endfunction

    // A core reset drops every record in flight, and the sweep leaves every
    // channel disabled and uninitialized with e = 0
    function automatic void reset_reference();
        for (int c = 0; c < CHANNELS; c++) begin
            expected_issue[c].delete();
            ref_enable[c]      = 1'b0;
            ref_initialized[c] = 1'b0;
            ref_expected[c]    = 0;
            ref_loss[c]        = 0;
            ref_profile[c]     = 0;
            rule_stored[c]     = 0;
            clear_window(c);
        end
        pending_total = 0;

        for (int stage = 0; stage <= 3; stage++) begin
            rule_valid[stage] = 1'b0;
        end
        rule_write_valid  = 1'b0;
        rule_total        = 0;
        rule_accept_cycle = -100;
        rule_expect_valid = 1'b0;
    endfunction

    // Reference updates in the order the context pipeline sees them: a command
    // taken at an edge goes ahead of the record accepted at that edge
    always @(posedge clk) begin
        if (rst_n) begin
            if (u_intake.take_command) begin
                ref_command(int'(chan_channel), chan_write, chan_subtract, chan_wdata);
                rule_command_after = stored(int'(chan_channel));
            end
            if (rec_valid && rec_ready) begin
                latency_deadline = (latency_limit < 0) ? -1 : cycle + 1 + latency_limit;
                ref_record(int'(rec_data[56:48]), int'(rec_data[47:32]), rec_data[31:0], rec_data[57]);
                rule_record_after = stored(int'(rec_data[56:48]));
            end
            ready_rule();
        end else begin
            reset_reference();
        end
    end

    // Issue checks
    int last_issue_cycle = -100;
    int channel_issue_cycle [CHANNELS];
    int issued_total = 0;

    initial begin
        for (int c = 0; c < CHANNELS; c++) begin
            channel_issue_cycle[c] = -1000;
        end
    end

    always @(posedge clk) begin
        if (rst_n && issue_valid) begin
            automatic int ch = int'(issue_channel);
            automatic int d = cycle - channel_issue_cycle[ch];
            logic [127:0] fields;
            expected_t e;
            if (cycle - last_issue_cycle < ISSUE_INTERVAL) begin
                fail($sformatf("issues %0d cycles apart", cycle - last_issue_cycle));
            end
            if (d < WAIT_LIMIT) begin
                fail($sformatf("channel %0d issues %0d cycles after its last issue", ch, d));
            end
            if (issue_forward != (d <= FORWARD_LIMIT)) begin
                fail($sformatf("channel %0d issue_forward %0d at distance %0d", ch, issue_forward, d));
            end
            if (state_read_enable != (!issue_forward && !issue_restart) || state_read_address != issue_channel) begin
                fail($sformatf("channel %0d state read enable %0d address %0d", ch, state_read_enable, state_read_address));
            end
            if (expected_issue[ch].size() == 0) begin
                fail($sformatf("channel %0d issues timestamp %h with nothing expected", ch, issue_timestamp));
            end else begin
                e = expected_issue[ch].pop_front();
                pending_total--;
                fields = profile_table[128*e.profile +: 128];
                if (issue_timestamp != e.timestamp || issue_released != e.released || issue_restart != e.restart) begin
                    fail($sformatf("channel %0d record %0d: timestamp %h released %0d restart %0d, expected %h %0d %0d",
                                   ch, e.number, issue_timestamp, issue_released, issue_restart,
                                   e.timestamp, e.released, e.restart));
                end
                if (e.gap > 63) begin
                    if (!issue_gap_reset || issue_gap != 6'd0) begin
                        fail($sformatf("channel %0d record %0d: gap %0d reset %0d, expected reset for %0d",
                                       ch, e.number, issue_gap, issue_gap_reset, e.gap));
                    end
                end else if (issue_gap_reset || int'(issue_gap) != e.gap) begin
                    fail($sformatf("channel %0d record %0d: gap %0d reset %0d, expected %0d",
                                   ch, e.number, issue_gap, issue_gap_reset, e.gap));
                end
                if (e.deadline >= 0 && cycle > e.deadline) begin
                    fail($sformatf("channel %0d record %0d issues at cycle %0d, limit %0d",
                                   ch, e.number, cycle - e.deadline + latency_limit, latency_limit));
                end
                if ({issue_nominal, issue_init_var, issue_meas_noise, issue_q_freq, issue_q_phase} != fields) begin
                    fail($sformatf("channel %0d record %0d: profile fields of another profile", ch, e.number));
                end
            end
            last_issue_cycle         = cycle;
            channel_issue_cycle[ch]  = cycle;
            issued_total++;
        end
    end

    // The pool never has more entries than it holds
    always @(posedge clk) begin
        if (rst_n && int'(u_issue.count) - int'(u_issue.pick_entry) + int'(u_issue.held_count) > POOL_ENTRIES) begin
            fail("pending pool overflow");
        end
    end

    // A pool entry whose clock is stopped takes no record (rtl/issue.sv, entry clocks)
    for (genvar i = 0; i < POOL_ENTRIES; i++) begin : g_entry_clock_check
        always @(posedge clk) begin
            if (rst_n && !u_issue.g_entry[i].entry_enable && u_issue.next_valid[i]) begin
                fail($sformatf("pool entry %0d takes a record while its clock is stopped", i));
            end
        end
    end

    // SRAM ports never read an address that the other port writes in the same cycle
    always @(posedge clk) begin
        if (ctx_read_enable && ctx_write_enable && ctx_read_address == ctx_write_address) begin
            fail($sformatf("context read and write of channel %0d in one cycle", ctx_read_address));
        end
        if (win_read_enable && (win0_write_enable || win1_write_enable) && win_read_address == win_write_address) begin
            fail($sformatf("window read and write of channel %0d in one cycle", win_read_address));
        end
    end

    // Record port: registered ready, one accept per ISSUE_INTERVAL cycles
    int last_accept_cycle = -100;

    always @(posedge clk) begin
        if (rst_n && rec_ready) begin
            if (!core_ready) begin
                fail("rec_ready high before core_ready");
            end
            if (cycle - last_accept_cycle < ISSUE_INTERVAL) begin
                fail($sformatf("rec_ready high %0d cycles after an accept", cycle - last_accept_cycle));
            end
        end
        if (rst_n && rec_valid && rec_ready) begin
            last_accept_cycle = cycle;
        end
    end

    // Drivers change inputs just after a rising edge, and accepted is the port's view of that edge
    int wait_cycles = 0;
    bit accepted = 1'b0;

    always @(posedge clk) begin
        accepted = rec_valid && rec_ready;
    end

    task automatic tick();
        @(posedge clk);
        #1;
    endtask

    task automatic send(int ch, int number, logic [31:0] timestamp, bit flag = 1'b0);
        rec_data  <= {6'd0, flag, 9'(ch), 16'(number), timestamp};
        rec_valid <= 1'b1;
        tick();
        while (!accepted) begin
            wait_cycles++;
            tick();
        end
        rec_valid <= 1'b0;
    endtask

    task automatic idle(int n);
        repeat (n) begin
            tick();
        end
    endtask

    // One record every `spacing` cycles at best
    task automatic send_spaced(int ch, int number, logic [31:0] timestamp, int spacing, bit flag = 1'b0);
        send(ch, number, timestamp, flag);
        idle(spacing - 1);
    endtask

    task automatic command(int ch, bit write, bit subtract, logic [31:0] word, output logic [31:0] reply);
        while (chan_busy || chan_ack) begin
            tick();
        end
        chan_channel  <= 9'(ch);
        chan_write    <= write;
        chan_subtract <= subtract;
        chan_wdata    <= word;
        tick();
        chan_req <= 1'b1;
        tick();
        while (!chan_ack) begin
            tick();
        end
        reply = chan_rdata;
        chan_req <= 1'b0;
        tick();
        while (chan_busy || chan_ack) begin
            tick();
        end
    endtask

    task automatic set_channel(int ch, bit enable, int profile);
        logic [31:0] reply;
        command(ch, 1'b1, 1'b0, {28'd0, 3'(profile), enable}, reply);
    endtask

    task automatic check_word(int ch);
        logic [31:0] reply;
        command(ch, 1'b0, 1'b0, 32'd0, reply);
        if (reply != ref_word(ch)) begin
            fail($sformatf("channel %0d word %h, expected %h", ch, reply, ref_word(ch)));
        end
    endtask

    task automatic drain(string name);
        int n = 0;
        while (pending_total != 0 && n < 4000) begin
            tick();
            n++;
        end
        if (pending_total != 0) begin
            fail($sformatf("%s: %0d records never issued", name, pending_total));
        end
        idle(30);
        $display("%s: done at cycle %0d, %0d issued so far, %0d errors", name, cycle, issued_total, errors);
    endtask

    function automatic logic [31:0] stamp(int ch, int number);
        return {7'(ch), 9'd0, 16'(number)} ^ 32'h0123_4567;
    endfunction

    // In-order records over channels 0 to 47, offered in every cycle; the port
    // must take them at one every `interval` cycles
    task automatic port_rate(string name, int records, int interval, int slack);
        int first;
        int elapsed;
        first = cycle;
        for (int k = 0; k < records; k++) begin
            automatic int c = k % 48;
            send(c, next_number[c], stamp(c, next_number[c]));
            next_number[c] = (next_number[c] + 1) & 16'hFFFF;
        end
        elapsed = cycle - first;
        $display("%s: %0d records in %0d cycles", name, records, elapsed);
        if (elapsed > records * interval + slack) begin
            fail($sformatf("%s: %0d records took %0d cycles, limit %0d", name, records, elapsed,
                           records * interval + slack));
        end
    endtask

    // Classifier at its own rate: the records in offer_channel and offer_number
    // become due one every three cycles, and a due record waits at the port until
    // taken. By the end of the run the port must have taken every due record but
    // the last one, or with take_when_due set, every record in the cycle it falls
    // due. Records still due afterwards are sent, so no channel is left holding
    // half a swap.
    int offer_channel [$];
    int offer_number  [$];

    task automatic offer_run(string name, int cycles, bit take_when_due = 1'b0);
        int due = 0;
        int taken = 0;
        int waiting = 0;
        bit offering;
        for (int t = 0; t < cycles; t++) begin
            if (t % 3 == 0 && due < offer_channel.size()) begin
                due++;
            end
            offering = taken < due;
            if (offering) begin
                rec_data  <= {6'd0, 1'b0, 9'(offer_channel[taken]), 16'(offer_number[taken]),
                              stamp(offer_channel[taken], offer_number[taken])};
                rec_valid <= 1'b1;
            end else begin
                rec_valid <= 1'b0;
            end
            tick();
            if (accepted) begin
                taken++;
            end else if (offering) begin
                waiting++;
            end
        end
        rec_valid <= 1'b0;
        $display("%s: %0d of %0d due records taken in %0d cycles (%0.3f per cycle), %0d cycles waiting",
                 name, taken, due, cycles, real'(taken) / real'(cycles), waiting);
        if (take_when_due) begin
            if (waiting > 0) begin
                fail($sformatf("%s: a due record waited in %0d cycles, limit 0 (%0d of %0d taken)", name, waiting,
                               taken, due));
            end
        end else if (due - taken > 1) begin
            fail($sformatf("%s: %0d of %0d due records taken", name, taken, due));
        end
        for (int k = taken; k < offer_channel.size(); k++) begin
            send(offer_channel[k], offer_number[k], stamp(offer_channel[k], offer_number[k]));
        end
        offer_channel.delete();
        offer_number.delete();
    endtask

    // Cycles that swaps at one record every three cycles may take. A channel
    // takes one record per WAIT_LIMIT cycles, so repeated swaps on n channels run at
    // n records per WAIT_LIMIT cycles when 3n is less. Swaps of up to 16 channels
    // overlapping run at the classifier's rate at every interval. With 32 and 64
    // channels the limits at intervals 2 and 3 are the design's figures as built.
    function automatic int repeated_swap_limit(int n, int records);
        if (3 * n < WAIT_LIMIT) begin
            return records * WAIT_LIMIT / n + 16;
        end
        if (n <= 16 || ISSUE_INTERVAL == 1) begin
            return records * 3 + 8;
        end
        return records * 3 * ((ISSUE_INTERVAL == 2) ? 113 : 135) / 100;
    endfunction

    // Case runs
    int          next_number [CHANNELS];
    int          start_cycle;
    logic [31:0] reply;
    string       test_name;
    bit          inject;

    // Next in-order records of channels 4 to 51 in turn, for an offer run
    int in_order_turn = 0;

    function automatic void offer_in_order(int records);
        for (int k = 0; k < records; k++) begin
            automatic int c = 4 + in_order_turn % 48;
            offer_channel.push_back(c);
            offer_number.push_back(next_number[c]);
            next_number[c] = (next_number[c] + 1) & 16'hFFFF;
            in_order_turn++;
        end
    endfunction

    initial begin
        if (!$value$plusargs("inject=%d", inject)) begin
            inject = 1'b0;
        end

        // Reset and sweep
        idle(4);
        rst_n <= 1'b1;
        start_cycle = cycle;
        while (!core_ready) begin
            tick();
        end
        if (cycle - start_cycle < CHANNELS || cycle - start_cycle > CHANNELS + 4) begin
            fail($sformatf("sweep took %0d cycles", cycle - start_cycle));
        end
        if (!rec_ready) begin
            fail("rec_ready low after the sweep");
        end

        // Disabled channels drop every record
        send(3, 5, stamp(3, 5));
        idle(40);
        drain("disabled");

        // Enable channels 0 to 63, profiles cycling
        for (int c = 0; c < 64; c++) begin
            set_channel(c, 1'b1, c % 8);
        end

        // In order on 64 channels at the full rate, first records restart at scattered numbers
        for (int c = 0; c < 64; c++) begin
            next_number[c] = (c * 7919 + 40000) & 16'hFFFF;
        end
        for (int round = 0; round < 6; round++) begin
            for (int c = 0; c < 64; c++) begin
                send(c, next_number[c], stamp(c, next_number[c]));
                next_number[c] = (next_number[c] + 1) & 16'hFFFF;
            end
        end
        drain("in order");

        // Decision 8 first case: channel 7 records 10, 11, 13, 12 at cycles 0, 3, 6, 9
        send(7, 9, stamp(7, 9), 1'b1);
        drain("channel 7 restart");
        if (inject) begin
            // A wrong expectation must fail the test
            expect_issue(7, 12, stamp(7, 12), 1'b0, 1'b0, 1);
        end
        send_spaced(7, 10, stamp(7, 10), 3);
        send_spaced(7, 11, stamp(7, 11), 3);
        send_spaced(7, 13, stamp(7, 13), 3);
        send_spaced(7, 12, stamp(7, 12), 3);
        drain("channel 7 swap");
        next_number[7] = 14;

        // Reorder: swaps, early records, releases, duplicates and late records on 16 channels
        for (int c = 16; c < 32; c++) begin
            automatic int e = next_number[c];
            send(c, (e + 2) & 16'hFFFF, stamp(c, e + 2));
            send(c, (e + 1) & 16'hFFFF, stamp(c, e + 1));
            send(c, (e + 2) & 16'hFFFF, stamp(c, e + 2));
            send(c, e, stamp(c, e));
            send(c, (e + 1) & 16'hFFFF, stamp(c, e + 1));
            send(c, (e - 9) & 16'hFFFF, stamp(c, e - 9));
            send(c, (e + 4) & 16'hFFFF, stamp(c, e + 4));
            send(c, (e + 3) & 16'hFFFF, stamp(c, e + 3));
            next_number[c] = (e + 5) & 16'hFFFF;
        end
        drain("reorder");

        // In order with holes in the window: only the run behind the record is released
        for (int c = 24; c < 32; c++) begin
            automatic int e = next_number[c];
            send(c, (e + 2) & 16'hFFFF, stamp(c, e + 2));
            send(c, (e + 4) & 16'hFFFF, stamp(c, e + 4));
            send(c, e, stamp(c, e));
            send(c, (e + 1) & 16'hFFFF, stamp(c, e + 1));
            send(c, (e + 3) & 16'hFFFF, stamp(c, e + 3));
            next_number[c] = (e + 5) & 16'hFFFF;
        end
        drain("holes in the window");

        // R2: single loss followed by a full window
        for (int c = 32; c < 36; c++) begin
            automatic int e = next_number[c];
            for (int k = 1; k <= 4; k++) begin
                send(c, (e + k) & 16'hFFFF, stamp(c, e + k));
            end
            send(c, (e + 5) & 16'hFFFF, stamp(c, e + 5));
            next_number[c] = (e + 6) & 16'hFFFF;
        end
        drain("R2 single loss then full window");

        // Overflow with holes and a gap beyond 63
        begin
            automatic int e = next_number[36];
            send(36, (e + 1) & 16'hFFFF, stamp(36, e + 1));
            send(36, (e + 3) & 16'hFFFF, stamp(36, e + 3));
            send(36, (e + 100) & 16'hFFFF, stamp(36, e + 100));
            send(36, (e + 101) & 16'hFFFF, stamp(36, e + 101));
            send(36, (e + 5000) & 16'hFFFF, stamp(36, e + 5000));
            next_number[36] = (e + 5001) & 16'hFFFF;
        end
        drain("overflow with holes");

        // R1: enable with a far first number, flag 0 arriving early with records stored
        set_channel(100, 1'b1, 5);
        send(100, 40000, stamp(100, 40000));
        send(100, 40002, stamp(100, 40002));
        send(100, 40003, stamp(100, 40003));
        send(100, 40004, stamp(100, 40004), 1'b1);
        send(100, 40005, stamp(100, 40005));
        set_channel(101, 1'b1, 6);
        send(101, 1000, stamp(101, 1000));
        send(101, 1001, stamp(101, 1001));
        next_number[100] = 40006;
        next_number[101] = 1002;
        drain("R1 restart");

        // R3: releases of five on two channels, then their records at the full rate
        for (int c = 40; c < 42; c++) begin
            automatic int e = next_number[c];
            for (int k = 1; k <= 4; k++) begin
                send(c, (e + k) & 16'hFFFF, stamp(c, e + k));
            end
        end
        for (int c = 40; c < 42; c++) begin
            send(c, next_number[c], stamp(c, next_number[c]));
        end
        for (int k = 5; k < 9; k++) begin
            for (int c = 40; c < 42; c++) begin
                send(c, (next_number[c] + k) & 16'hFFFF, stamp(c, next_number[c] + k));
            end
        end
        for (int c = 40; c < 42; c++) begin
            next_number[c] = (next_number[c] + 9) & 16'hFFFF;
        end
        drain("R3 releases at full rate");

        // Decision 8 second case: adjacent swaps on 64 channels at one record per three cycles
        wait_cycles = 0;
        start_cycle = cycle;
        for (int pair = 0; pair < 4; pair++) begin
            for (int c = 0; c < 64; c++) begin
                automatic int e = next_number[c];
                send_spaced(c, (e + 1) & 16'hFFFF, stamp(c, e + 1), 3);
                send_spaced(c, e, stamp(c, e), 3);
                next_number[c] = (e + 2) & 16'hFFFF;
            end
        end
        if (wait_cycles > 8) begin
            fail($sformatf("swaps at one record per 3 cycles waited %0d cycles for rec_ready", wait_cycles));
        end
        $display("swaps: 512 records in %0d cycles, %0d waiting", cycle - start_cycle, wait_cycles);
        drain("adjacent swaps");

        // Swaps at the full rate: the pool fills and rec_ready must hold records back
        for (int pair = 0; pair < 4; pair++) begin
            for (int c = 0; c < 64; c++) begin
                automatic int e = next_number[c];
                send(c, (e + 1) & 16'hFFFF, stamp(c, e + 1));
                send(c, e, stamp(c, e));
                next_number[c] = (e + 2) & 16'hFFFF;
            end
        end
        drain("adjacent swaps at full rate");

        // R5: read, a loss, write back with subtract, read, with records in flight
        check_word(32);
        begin
            logic [31:0] word;
            command(32, 1'b0, 1'b0, 32'd0, word);
            send(32, (next_number[32] + 1) & 16'hFFFF, stamp(32, next_number[32] + 1));
            send(32, (next_number[32] + 7) & 16'hFFFF, stamp(32, next_number[32] + 7));
            send(33, next_number[33], stamp(33, next_number[33]));
            command(32, 1'b1, 1'b1, word, reply);
            next_number[32] = (next_number[32] + 8) & 16'hFFFF;
            next_number[33] = (next_number[33] + 1) & 16'hFFFF;
        end
        drain("R5 subtract");
        check_word(32);

        // Disable with stored records, then enable again: the first record restarts
        send(34, (next_number[34] + 2) & 16'hFFFF, stamp(34, next_number[34] + 2));
        send(34, (next_number[34] + 3) & 16'hFFFF, stamp(34, next_number[34] + 3));
        set_channel(34, 1'b0, 2);
        check_word(34);
        send(34, next_number[34], stamp(34, next_number[34]));
        set_channel(34, 1'b1, 2);
        send(34, 12345, stamp(34, 12345));
        drain("disable and enable");

        // Commands between records of the same channel at the full rate
        fork
            begin
                for (int k = 0; k < 24; k++) begin
                    send(50, next_number[50], stamp(50, next_number[50]));
                    next_number[50] = (next_number[50] + 1) & 16'hFFFF;
                end
            end
            begin
                for (int k = 0; k < 6; k++) begin
                    logic [31:0] word;
                    command(50, 1'b0, 1'b0, 32'd0, word);
                    command(50, 1'b1, 1'b1, {9'd0, 7'd0, 12'd0, 3'(k % 8), 1'b1}, word);
                end
            end
        join
        drain("commands with records");

        // Overflow with an empty window issues in cycle 4, gap reset included
        send(60, 1000, stamp(60, 1000), 1'b1);
        drain("overflow latency restart");
        latency_limit = 4;
        begin
            automatic int e = 1001;
            automatic int distances [6] = '{5, 10, 62, 63, 1000, 32767};
            foreach (distances[k]) begin
                idle(30);
                send(60, (e + distances[k]) & 16'hFFFF, stamp(60, e + distances[k]));
                e = (e + distances[k] + 1) & 16'hFFFF;
                idle(30);
                send(60, e, stamp(60, e));
                e = (e + 1) & 16'hFFFF;
            end
            idle(30);
            send(60, 7, stamp(60, 7), 1'b1);
        end
        drain("overflow latency");
        latency_limit = -1;

        // Records parked in five windows, in-order traffic on 48 other channels offered every cycle
        for (int c = 0; c < 64; c++) begin
            next_number[c] = (c * 311 + 5000) & 16'hFFFF;
            send(c, next_number[c], stamp(c, next_number[c]), 1'b1);
            next_number[c] = (next_number[c] + 1) & 16'hFFFF;
        end
        drain("parked records, restarts");
        for (int round = 0; round < 2; round++) begin
            for (int c = 56; c < 61; c++) begin
                send(c, (next_number[c] + 1) & 16'hFFFF, stamp(c, next_number[c] + 1));
            end
            idle(20);
            port_rate("five records parked", 480, ISSUE_INTERVAL, 1);

            // Four more in one full window
            for (int k = 1; k <= 4; k++) begin
                send(62, (next_number[62] + k) & 16'hFFFF, stamp(62, next_number[62] + k));
            end
            idle(20);
            port_rate("nine records parked", 480, ISSUE_INTERVAL, 1);
            send(62, next_number[62], stamp(62, next_number[62]));
            next_number[62] = (next_number[62] + 5) & 16'hFFFF;
            for (int c = 56; c < 61; c++) begin
                send(c, next_number[c], stamp(c, next_number[c]));
                next_number[c] = (next_number[c] + 2) & 16'hFFFF;
            end
            drain("parked records");
        end

        // Swaps on n channels, the later record of each and then the earlier, repeated on the same channels
        for (int n = 4; n <= 64; n = n * 2) begin
            wait_cycles = 0;
            start_cycle = cycle;
            for (int round = 0; round < ((n < 32) ? 256 / n : 8); round++) begin
                for (int c = 0; c < n; c++) begin
                    send_spaced(c, (next_number[c] + 1) & 16'hFFFF, stamp(c, next_number[c] + 1), 3);
                end
                for (int c = 0; c < n; c++) begin
                    send_spaced(c, next_number[c], stamp(c, next_number[c]), 3);
                    next_number[c] = (next_number[c] + 2) & 16'hFFFF;
                end
            end
            begin
                automatic int records = 2 * n * ((n < 32) ? 256 / n : 8);
                $display("repeated swaps on %0d channels: %0d records in %0d cycles, %0d waiting", n,
                         records, cycle - start_cycle, wait_cycles);
                if (cycle - start_cycle > repeated_swap_limit(n, records)) begin
                    fail($sformatf("repeated swaps on %0d channels: %0d cycles, limit %0d", n, cycle - start_cycle,
                                   repeated_swap_limit(n, records)));
                end
            end
            drain("repeated swaps");
        end

        // Swaps in groups of n channels, each group on other channels of the 64, one record every three cycles
        for (int n = 1; n <= 16; n = n * 2) begin
            wait_cycles = 0;
            start_cycle = cycle;
            for (int group = 0; group < 512 / (2 * n); group++) begin
                for (int k = 0; k < n; k++) begin
                    automatic int c = (group * n + k) % 64;
                    send_spaced(c, (next_number[c] + 1) & 16'hFFFF, stamp(c, next_number[c] + 1), 3);
                end
                for (int k = 0; k < n; k++) begin
                    automatic int c = (group * n + k) % 64;
                    send_spaced(c, next_number[c], stamp(c, next_number[c]), 3);
                    next_number[c] = (next_number[c] + 2) & 16'hFFFF;
                end
            end
            $display("swap groups of %0d channels: 512 records in %0d cycles, %0d waiting", n,
                     cycle - start_cycle, wait_cycles);
            if (cycle - start_cycle > 512 * 3 + 8) begin
                fail($sformatf("swap groups of %0d channels: %0d cycles, limit %0d", n, cycle - start_cycle,
                               512 * 3 + 8));
            end
            drain("swap groups");
        end

        // Classifier's rate with interleaved swaps: e + 1 of n channels, then e of the
        // same n, the groups in turn over the 64 channels, 4,800 cycles for each n
        for (int c = 0; c < 64; c++) begin
            send(c, next_number[c], stamp(c, next_number[c]), 1'b1);
            next_number[c] = (next_number[c] + 1) & 16'hFFFF;
        end
        drain("restarts before interleaved swaps");
        for (int n = 4; n <= 16; n = n * 2) begin
            for (int group = 0; offer_channel.size() < 1600; group++) begin
                for (int k = 0; k < n; k++) begin
                    automatic int c = (group * n + k) % 64;
                    offer_channel.push_back(c);
                    offer_number.push_back((next_number[c] + 1) & 16'hFFFF);
                end
                for (int k = 0; k < n; k++) begin
                    automatic int c = (group * n + k) % 64;
                    offer_channel.push_back(c);
                    offer_number.push_back(next_number[c]);
                    next_number[c] = (next_number[c] + 2) & 16'hFFFF;
                end
            end
            offer_run($sformatf("interleaved swaps on %0d channels", n), 4800);
            drain("interleaved swaps");
        end

        // Classifier's rate with same-channel pairs of 48 channels, beside one and
        // then four other channels that each hold four early records
        for (int parked = 1; parked <= 4; parked = parked + 3) begin
            for (int c = 64 - parked; c < 64; c++) begin
                for (int k = 1; k <= 4; k++) begin
                    send(c, (next_number[c] + k) & 16'hFFFF, stamp(c, next_number[c] + k));
                end
            end
            idle(20);
            for (int pair = 0; pair < 500; pair++) begin
                automatic int c = pair % 48;
                offer_channel.push_back(c);
                offer_number.push_back(next_number[c]);
                offer_channel.push_back(c);
                offer_number.push_back((next_number[c] + 1) & 16'hFFFF);
                next_number[c] = (next_number[c] + 2) & 16'hFFFF;
            end
            offer_run($sformatf("same-channel pairs, %0d of the other channels holding four", parked), 3000);
            for (int c = 64 - parked; c < 64; c++) begin
                send(c, next_number[c], stamp(c, next_number[c]));
                next_number[c] = (next_number[c] + 5) & 16'hFFFF;
            end
            drain("same-channel pairs");
        end

        // Every channel in order
        for (int c = 0; c < 64; c++) begin
            if (!ref_enable[c] || !ref_initialized[c] || stored(c) != 0 || next_number[c] != ref_expected[c]) begin
                fail($sformatf("channel %0d expects %0d with %0d stored, bench has %0d", c, ref_expected[c],
                               stored(c), next_number[c]));
            end
        end

        // Classifier's rate with interleaved swaps of 16 and then 8 channels, the
        // groups in turn over channels 0 to 59, beside one and then four channels
        // that hold four early records each and send nothing more during the run
        for (int parked = 1; parked <= 4; parked = parked + 3) begin
            for (int n = 16; n >= 8; n = n / 2) begin
                for (int c = 64 - parked; c < 64; c++) begin
                    for (int k = 1; k <= 4; k++) begin
                        send(c, (next_number[c] + k) & 16'hFFFF, stamp(c, next_number[c] + k));
                    end
                end
                idle(20);
                for (int group = 0; offer_channel.size() < 1600; group++) begin
                    for (int k = 0; k < n; k++) begin
                        automatic int c = (group * n + k) % 60;
                        offer_channel.push_back(c);
                        offer_number.push_back((next_number[c] + 1) & 16'hFFFF);
                    end
                    for (int k = 0; k < n; k++) begin
                        automatic int c = (group * n + k) % 60;
                        offer_channel.push_back(c);
                        offer_number.push_back(next_number[c]);
                        next_number[c] = (next_number[c] + 2) & 16'hFFFF;
                    end
                end
                offer_run($sformatf("interleaved swaps on %0d channels, %0d of the other channels holding four",
                                    n, parked), 4800, 1'b1);

                // Release the held channels
                for (int c = 64 - parked; c < 64; c++) begin
                    send(c, next_number[c], stamp(c, next_number[c]));
                    next_number[c] = (next_number[c] + 5) & 16'hFFFF;
                end
                drain("interleaved swaps beside held records");
            end
        end

        // Random reordering on four channels at the full rate: the pool must never overflow
        for (int k = 0; k < 6000; k++) begin
            automatic int c = $urandom_range(0, 3);
            automatic int r = $urandom_range(0, 99);
            automatic int offset;
            if (r < 50) begin
                offset = 0;
            end else if (r < 80) begin
                offset = $urandom_range(1, 4);
            end else if (r < 92) begin
                offset = $urandom_range(5, 70);
            end else begin
                offset = -$urandom_range(1, 3);
            end
            begin
                automatic int number = (ref_expected[c] + offset) & 16'hFFFF;
                send(c, number, stamp(c, number), r == 99);
            end
        end
        drain("random reordering");

        // The same on two channels with random spacing
        for (int k = 0; k < 6000; k++) begin
            automatic int c = $urandom_range(0, 1);
            automatic int r = $urandom_range(0, 99);
            automatic int offset;
            if (r < 45) begin
                offset = 0;
            end else if (r < 85) begin
                offset = $urandom_range(1, 4);
            end else if (r < 95) begin
                offset = $urandom_range(5, 70);
            end else begin
                offset = -$urandom_range(1, 3);
            end
            begin
                automatic int number = (ref_expected[c] + offset) & 16'hFFFF;
                send(c, number, stamp(c, number), r == 99);
                idle($urandom_range(0, 3));
            end
        end
        drain("random reordering, two channels");
        for (int c = 0; c < 4; c++) begin
            next_number[c] = (ref_expected[c] + 5) & 16'hFFFF;
        end

        // Classifier's rate with channels 62 and 63 filling their windows and then
        // releasing them two records apart, among in-order records of channels 4 to 51
        for (int round = 0; round < 16; round++) begin
            for (int k = 1; k <= 4; k++) begin
                for (int held = 62; held < 64; held++) begin
                    offer_channel.push_back(held);
                    offer_number.push_back((next_number[held] + k) & 16'hFFFF);
                    offer_in_order(1);
                end
            end
            offer_in_order(6);
            offer_channel.push_back(62);
            offer_number.push_back(next_number[62]);
            offer_in_order(1);
            offer_channel.push_back(63);
            offer_number.push_back(next_number[63]);
            offer_in_order(12);
            next_number[62] = (next_number[62] + 5) & 16'hFFFF;
            next_number[63] = (next_number[63] + 5) & 16'hFFFF;
        end
        offer_run("windows filled and released among in-order records", offer_channel.size() * 3 + 30);
        drain("windows filled and released");

        // Every channel word as the reference has it
        for (int c = 0; c < 64; c++) begin
            check_word(c);
        end
        check_word(100);
        check_word(101);
        check_word(3);

        // Core reset low at exactly one edge, at which a record of channel 62 is in
        // cycle 3: a store of its fourth record, a release of four, then an in-order
        // record with nothing to release. That edge loads the write stage with the
        // decision, and the level counts must not take it during the sweep.
        for (int trigger = 0; trigger < 3; trigger++) begin
            automatic int e = next_number[62];
            automatic int window = (trigger == 0) ? 3 : (trigger == 1) ? 4 : 0;
            automatic int number = (trigger == 0) ? e + 4 : e;
            automatic int taken = 0;
            bit hit;

            for (int k = 1; k <= window; k++) begin
                send(62, (e + k) & 16'hFFFF, stamp(62, e + k));
            end
            send(62, number & 16'hFFFF, stamp(62, number));

            // Records of channels 0 to 2 follow until the reset edge
            for (int t = 0; t < 3; t++) begin
                rec_data  <= {6'd0, 1'b0, 9'(taken), 16'(next_number[taken]), stamp(taken, next_number[taken])};
                rec_valid <= 1'b1;
                tick();
                taken += int'(accepted);
            end
            case (trigger)
                0:       hit = u_intake.is_store;
                1:       hit = u_intake.is_in_order && u_intake.run == 3'd4;
                default: hit = u_intake.is_in_order && u_intake.run == 3'd0;
            endcase
            if (!hit || u_intake.use_op.channel != 9'd62) begin
                fail($sformatf("core reset %0d: channel 62's record is not in cycle 3 at the reset edge", trigger));
            end
            rec_valid <= 1'b0;
            rst_n     <= 1'b0;
            tick();
            rst_n <= 1'b1;

            // Sweep, then a record in the first cycle of the port
            start_cycle = cycle;
            while (!core_ready) begin
                tick();
            end
            if (cycle - start_cycle < CHANNELS || cycle - start_cycle > CHANNELS + 4) begin
                fail($sformatf("sweep after a one-edge reset took %0d cycles", cycle - start_cycle));
            end
            if (!rec_ready) begin
                fail("rec_ready low after the sweep of a one-edge reset");
            end
            send(62, 5, stamp(62, 5));

            // Channels 0 to 63 enabled and restarted
            for (int c = 0; c < 64; c++) begin
                set_channel(c, 1'b1, c % 8);
            end
            for (int c = 0; c < 64; c++) begin
                next_number[c] = (c * 4099 + trigger * 1000 + 20000) & 16'hFFFF;
                send(c, next_number[c], stamp(c, next_number[c]));
                next_number[c] = (next_number[c] + 1) & 16'hFFFF;
            end
            drain("restarts after a one-edge core reset");

            // Swaps at the full rate, the later record of channels 0 to 47 and then the
            // earlier. The releases fill the pool while many channels hold one record
            // and none holds more, so rec_ready turns on L = 1.
            for (int round = 0; round < 2; round++) begin
                for (int c = 0; c < 48; c++) begin
                    send(c, (next_number[c] + 1) & 16'hFFFF, stamp(c, next_number[c] + 1));
                end
                for (int c = 0; c < 48; c++) begin
                    send(c, next_number[c], stamp(c, next_number[c]));
                    next_number[c] = (next_number[c] + 2) & 16'hFFFF;
                end
            end
            drain("swaps after a one-edge core reset");
        end

        // Channel words after the one-edge core resets
        for (int c = 0; c < 64; c++) begin
            check_word(c);
        end

        if (rule_checks == 0) begin
            fail("record port rule never checked");
        end
        if (errors == 0) begin
            $display("PASS intake unit test: %0d records issued", issued_total);
        end else begin
            $display("FAIL intake unit test: %0d errors", errors);
        end
        $finish;
    end

    // Time-out
    initial begin
        #2_000_000;
        $display("FAIL intake unit test: time-out");
        $finish;
    end

endmodule
