`timescale 1ns/1ps

// Top-level testbench of dcr_bank, driven by the scripts in tests/cases
module dcr_bank_tb;

    // Script operations
    localparam logic [7:0] OP_END        = 8'h00;
    localparam logic [7:0] OP_RECORD     = 8'h01;
    localparam logic [7:0] OP_WAIT       = 8'h02;
    localparam logic [7:0] OP_MARK       = 8'h03;
    localparam logic [7:0] OP_CORE_RESET = 8'h04;
    localparam logic [7:0] OP_AXI_RESET  = 8'h05;
    localparam logic [7:0] OP_WRITE      = 8'h06;
    localparam logic [7:0] OP_READ       = 8'h07;
    localparam logic [7:0] OP_POLL       = 8'h08;
    localparam logic [7:0] OP_HEADER     = 8'h09;

    // Wait conditions
    localparam logic [7:0] WAIT_NONE           = 8'h00;
    localparam logic [7:0] WAIT_ACCEPTED       = 8'h01;
    localparam logic [7:0] WAIT_AXI_DONE       = 8'h02;
    localparam logic [7:0] WAIT_OUTPUTS        = 8'h03;
    localparam logic [7:0] WAIT_CORE_ASSERTED  = 8'h04;
    localparam logic [7:0] WAIT_CORE_RELEASED  = 8'h05;
    localparam logic [7:0] WAIT_AXI_ASSERTED   = 8'h06;
    localparam logic [7:0] WAIT_AXI_RELEASED   = 8'h07;
    localparam logic [7:0] WAIT_RECORD_EDGE    = 8'h08;

    // Markers
    localparam int MARK_RATE_START    = 1;
    localparam int MARK_RATE_END      = 2;
    localparam int MARK_LATENCY_START = 3;
    localparam int MARK_LATENCY_END   = 4;
    localparam int MARK_PACED_START   = 5;
    localparam int MARK_PACED_END     = 6;
    localparam int MARK_CHECK_START   = 7;
    localparam int MARK_CHECK_END     = 8;

    localparam int SCRIPT_SIZE   = 16384;
    localparam int EXPECT_SIZE   = 16384;
    localparam int RECORD_SIZE   = 16384;
    localparam int ACCURACY_SIZE = 16;
    localparam int CHANNELS      = 512;
    localparam int HISTORY       = 1 << 16;
    // rec_ready rises at edge 514 after the release, edge 1 being the first
    // that samples rst_n high
    localparam int SWEEP_EDGE    = 514;
    localparam int AXI_TIMEOUT   = 4000;
    localparam int DRAIN_TIMEOUT = 4000;
    localparam int QUIET_CYCLES  = 200;
    localparam int REPORT_LIMIT  = 20;
    localparam int LATENCY_LIMIT = 24;
    localparam string CASE_DIRECTORY = "tests/cases/";

    // Clocks and resets
    real period_ns;
    real half_ns;
    logic clk = 1'b0;
    logic axi_clk = 1'b0;
    logic rst_n = 1'b0;
    logic axi_aresetn = 1'b0;

    // Record port
    logic        rec_valid;
    logic        rec_ready;
    logic [63:0] rec_data;

    // Frequency port
    logic        freq_valid;
    logic [8:0]  freq_channel;
    logic [31:0] freq_word;

    // Register port
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [11:0] s_axi_awaddr;
    logic [2:0]  s_axi_awprot;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [11:0] s_axi_araddr;
    logic [2:0]  s_axi_arprot;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;

    // Scan, held off
    logic       scan_en;
    logic       test_mode;
    logic [7:0] scan_in;
    logic [7:0] scan_out;

    dcr_bank dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .rec_valid     (rec_valid),
        .rec_ready     (rec_ready),
        .rec_data      (rec_data),
        .freq_valid    (freq_valid),
        .freq_channel  (freq_channel),
        .freq_word     (freq_word),
        .axi_clk       (axi_clk),
        .axi_aresetn   (axi_aresetn),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awprot  (s_axi_awprot),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arprot  (s_axi_arprot),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Scripts and expected words
    logic [255:0] record_script [SCRIPT_SIZE];
    logic [255:0] axi_script [SCRIPT_SIZE];
    logic [127:0] expected [EXPECT_SIZE];
    int expected_count;
    int channel_start [CHANNELS + 1];
    int channel_position [CHANNELS];
    string test_name;
    longint max_cycles = 0;

    // Double-precision reference of the accuracy runs, one entry per channel
    logic [191:0] accuracy [ACCURACY_SIZE];
    int accuracy_count;
    int accuracy_entry [CHANNELS];
    real accuracy_sum [ACCURACY_SIZE];
    int accuracy_seen [ACCURACY_SIZE];

    // Progress counters, read by the wait conditions
    longint cycle = 0;
    longint axi_cycle = 0;
    int records_accepted = 0;
    int axi_done = 0;
    int outputs_seen = 0;
    int epoch = 0;
    int core_resets_asserted = 0;
    int core_resets_released = 0;
    int axi_resets_asserted = 0;
    int axi_resets_released = 0;
    bit record_stream_done = 1'b0;
    bit axi_stream_done = 1'b0;
    bit checking = 1'b0;
    int record_position = 0;
    int axi_position = 0;

    // Accept edge of every record, and the reset inputs at every edge
    longint accept_edge [RECORD_SIZE];
    bit latency_record [RECORD_SIZE];
    bit rst_n_at_edge [HISTORY];
    bit axi_aresetn_at_edge [HISTORY];
    longint core_reset_fall_edge;
    longint drop_window;
    longint core_release_edge;

    // Figures
    int rate_first_index;
    int rate_last_index;
    int paced_first_index;
    int paced_last_index;
    int paced_spacing;
    int check_first_index;
    int check_minimum;
    int check_phases;
    longint steady_edge;
    bit latency_phase;
    int latency_max;
    int latency_min;
    int latency_samples;

    int failures = 0;
    bit finished = 1'b0;

    task automatic fail(input string message);
        if (finished) begin
            return;
        end
        failures++;
        if (failures <= REPORT_LIMIT) begin
            $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
        end
    endtask

    task automatic finish_run();
        if (finished) begin
            return;
        end
        finished = 1'b1;
        if (failures > REPORT_LIMIT) begin
            $display("%0d further failures not shown", failures - REPORT_LIMIT);
        end
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
        end
        $finish;
    endtask

    // Clocks
    // axi_clk toggles at every rising clk edge, so that its rising edges
    // fall on every other rising clk edge, as at the divider outside.
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 8.474;
        end
        half_ns = period_ns / 2.0;
        clk = 1'b0;
        axi_clk = 1'b0;
        forever begin
            #(half_ns);
            clk = 1'b1;
            axi_clk = !axi_clk;
            #(half_ns);
            clk = 1'b0;
        end
    end

    // Edges are numbered from 1, and a counter holds k from edge k on
    always @(posedge clk) begin
        if (cycle < HISTORY) begin
            rst_n_at_edge[cycle[15:0]] <= rst_n;
        end
        cycle <= cycle + 1;
    end

    always @(posedge axi_clk) begin
        if (axi_cycle < HISTORY) begin
            axi_aresetn_at_edge[axi_cycle[15:0]] <= axi_aresetn;
        end
        axi_cycle <= axi_cycle + 1;
    end

    // Logic is in reset at edge k when its two-flop synchronizer sampled
    // the reset input low at edge k - 2.
    function automatic bit core_in_reset(input longint edge_number);
        if (edge_number < 3) begin
            return 1'b1;
        end
        return !rst_n_at_edge[edge_number - 3];
    endfunction

    function automatic bit axi_in_reset(input longint edge_number);
        if (edge_number < 3) begin
            return 1'b1;
        end
        return !axi_aresetn_at_edge[edge_number - 3];
    endfunction

    // Between a falling clk edge and the next rising one, whether that rising
    // edge is also a rising axi_clk edge
    function automatic bit next_edge_is_axi();
        return !axi_clk;
    endfunction

    // Bits 23:0 name a record and bits 31:24 an offset. The condition holds
    // once the next rising clk edge is at least that many edges after the
    // one that took the record.
    function automatic bit record_edge_reached(input int value);
        int index;
        index = value & 32'h00FF_FFFF;
        if (index >= RECORD_SIZE || accept_edge[index] < 0) begin
            return 1'b0;
        end
        return cycle + 1 >= accept_edge[index] + longint'((value >> 24) & 32'hFF);
    endfunction

    function automatic bit condition_met(input logic [7:0] kind, input int value);
        case (kind)
            WAIT_NONE:          return 1'b1;
            WAIT_ACCEPTED:      return records_accepted >= value;
            WAIT_AXI_DONE:      return axi_done >= value;
            WAIT_OUTPUTS:       return outputs_seen >= value;
            WAIT_CORE_ASSERTED: return core_resets_asserted >= value;
            WAIT_CORE_RELEASED: return core_resets_released >= value;
            WAIT_AXI_ASSERTED:  return axi_resets_asserted >= value;
            WAIT_AXI_RELEASED:  return axi_resets_released >= value;
            WAIT_RECORD_EDGE:   return record_edge_reached(value);
            default:            return 1'b0;
        endcase
    endfunction

    // Case files
    task automatic load_case();
        string path;
        int last_channel;
        for (int index = 0; index < SCRIPT_SIZE; index++) begin
            record_script[index] = '0;
            axi_script[index] = '0;
        end
        for (int index = 0; index < EXPECT_SIZE; index++) begin
            expected[index] = '1;
        end
        path = {CASE_DIRECTORY, test_name, "_rec.hex"};
        $readmemh(path, record_script);
        path = {CASE_DIRECTORY, test_name, "_axi.hex"};
        $readmemh(path, axi_script);
        path = {CASE_DIRECTORY, test_name, "_freq.hex"};
        $readmemh(path, expected);
        if (record_script[0][255:248] != OP_HEADER) begin
            fail({"no header line in the record script of test ", test_name});
            finish_run();
            return;
        end
        max_cycles = longint'(record_script[0][191:160]);

        // The header gives the number of accuracy entries, so that a missing
        // or short reference file fails the run
        for (int index = 0; index < ACCURACY_SIZE; index++) begin
            accuracy[index] = '1;
            accuracy_sum[index] = 0.0;
            accuracy_seen[index] = 0;
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            accuracy_entry[channel] = -1;
        end
        accuracy_count = 0;
        if (record_script[0][159:128] != '0) begin
            path = {CASE_DIRECTORY, test_name, "_acc.hex"};
            $readmemh(path, accuracy);
            while (accuracy_count < ACCURACY_SIZE && accuracy[accuracy_count] != '1) begin
                accuracy_entry[int'(accuracy[accuracy_count][8:0])] = accuracy_count;
                accuracy_count++;
            end
            if (accuracy_count != int'(record_script[0][159:128])) begin
                fail($sformatf("%0d accuracy entries read from %s, %0d expected", accuracy_count, path,
                               record_script[0][159:128]));
                finish_run();
                return;
            end
        end

        // Expected words are sorted by channel, then by order within it
        expected_count = 0;
        while (expected_count < EXPECT_SIZE && expected[expected_count] != '1) begin
            expected_count++;
        end
        last_channel = 0;
        channel_start[0] = 0;
        for (int index = 0; index < expected_count; index++) begin
            int channel;
            channel = int'(expected[index][104:96]);
            if (channel < last_channel) begin
                fail("expected words are not sorted by channel");
                finish_run();
                return;
            end
            while (last_channel < channel) begin
                last_channel++;
                channel_start[last_channel] = index;
            end
        end
        while (last_channel < CHANNELS) begin
            last_channel++;
            channel_start[last_channel] = expected_count;
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            channel_position[channel] = channel_start[channel];
        end
        for (int index = 0; index < RECORD_SIZE; index++) begin
            accept_edge[index] = -1;
            latency_record[index] = 1'b0;
        end
        $display("test %s: %0d expected frequency words, watchdog at %0d cycles",
                 test_name, expected_count, max_cycles);
    endtask

    always @(posedge clk) begin
        if (max_cycles > 0 && cycle > max_cycles) begin
            fail($sformatf("watchdog: %s at record line %0d, register line %0d, %0d records, %0d words in epoch %0d",
                           test_name, record_position, axi_position, records_accepted, outputs_seen, epoch));
            finish_run();
        end
    end

    // Reset timing
    // Reference 0 is a rising clk edge that is also a rising axi_clk edge,
    // 1 a rising clk edge at a falling axi_clk edge, 2 a falling clk edge.
    // The offset from it is in picoseconds, of either sign, and never zero
    // at a rising edge, so that the bench's own sampling has no race.
    task automatic wait_reset_time(input int reference, input int offset_ps);
        real wait_ns;
        @(negedge clk);
        while ((reference == 0 && !next_edge_is_axi()) || (reference == 1 && next_edge_is_axi())) begin
            @(negedge clk);
        end
        wait_ns = (reference == 2 ? period_ns : half_ns) + real'(offset_ps) / 1000.0;
        #(wait_ns);
    endtask

    // Both resets run beside the scripts, so that traffic goes on while
    // they act. The monitor moves to the next epoch of the expected words
    // four edges after the core reset input falls.
    task automatic core_reset(input logic [255:0] entry);
        int low_cycles;
        int reference;
        int offset_ps;
        low_cycles = int'(entry[191:160]);
        reference = int'(entry[159:128]);
        offset_ps = int'($signed(entry[127:96]));
        repeat (int'(entry[95:64])) @(negedge clk);
        wait_reset_time(reference, offset_ps);
        rst_n = 1'b0;
        core_resets_asserted++;
        core_reset_fall_edge = cycle + 1;
        drop_window = longint'(entry[31:0]);

        // With no low cycles the input is low across exactly one rising
        // edge, the shortest reset that the synchronizer passes on
        if (low_cycles == 0) begin
            #(period_ns);
            rst_n = 1'b1;
        end
        repeat (4) @(posedge clk);
        @(negedge clk);
        switch_epoch();
        if (low_cycles != 0) begin
            repeat (low_cycles) @(negedge clk);
            wait_reset_time(reference, offset_ps);
            rst_n = 1'b1;
        end
        core_resets_released++;
    endtask

    task automatic axi_reset(input logic [255:0] entry);
        int low_cycles;
        int reference;
        int offset_ps;
        low_cycles = int'(entry[191:160]);
        reference = int'(entry[159:128]);
        offset_ps = int'($signed(entry[127:96]));
        repeat (int'(entry[95:64])) @(negedge clk);
        wait_reset_time(reference, offset_ps);
        axi_aresetn = 1'b0;
        axi_resets_asserted++;
        repeat (low_cycles) @(posedge axi_clk);
        wait_reset_time(reference, offset_ps);
        axi_aresetn = 1'b1;
        axi_resets_released++;
    endtask

    // Record driver
    // Inputs change at falling clk edges. A record is taken at the next
    // rising edge when rec_valid and rec_ready are both high, and rec_ready
    // changes only at rising edges, so the driver knows it in advance.
    // With decoy set, a different record is offered in every cycle in which
    // rec_ready is 0, which the block must not take.
    // With between set, the record is offered only for a rising clk edge
    // that is not a rising axi_clk edge, so that register accesses can be
    // placed at a known edge after it.
    // With steady set, the spacing counts from the last steady record's own
    // slot and not from the edge that took it, as at a source that queues
    // its records, so a record held back is followed by others at once.
    task automatic present_record(input logic [63:0] data, input int spacing, input bit decoy,
                                  input bit between, input bit steady);
        longint earliest_edge;
        if (steady) begin
            earliest_edge = steady_edge;
        end else begin
            earliest_edge = records_accepted > 0 ? accept_edge[records_accepted - 1] + spacing : -1000;
        end
        while (cycle + 1 < earliest_edge) begin
            rec_valid = decoy && !rec_ready;
            rec_data = data ^ 64'h0201_0000_8000_5A5A;
            @(negedge clk);
        end
        while (between && (next_edge_is_axi() || !rec_ready)) begin
            rec_valid = 1'b0;
            @(negedge clk);
        end
        rec_valid = 1'b1;
        while (!rec_ready) begin
            rec_data = decoy ? data ^ 64'h0201_0000_8000_5A5A : data;
            @(negedge clk);
        end
        rec_data = data;
        if (records_accepted < RECORD_SIZE) begin
            accept_edge[records_accepted] = cycle + 1;
            latency_record[records_accepted] = latency_phase;
        end
        if (steady) begin
            steady_edge = (steady_edge < 0 ? cycle + 1 : steady_edge) + spacing;
        end
        records_accepted++;
        @(negedge clk);
        rec_valid = 1'b0;
    endtask

    // Each operation starts at a falling clk edge and returns at one
    initial begin
        logic [255:0] entry;
        rec_valid = 1'b0;
        rec_data = '0;
        record_stream_done = 1'b0;
        wait (checking);
        @(negedge clk);
        record_position = 1;
        forever begin
            entry = record_script[record_position];
            if (entry[255:248] == OP_END) begin
                break;
            end
            while (!condition_met(entry[247:240], int'(entry[239:208]))) begin
                rec_valid = 1'b0;
                @(negedge clk);
            end
            repeat (int'(entry[207:192])) begin
                rec_valid = 1'b0;
                @(negedge clk);
            end
            case (entry[255:248])
                OP_RECORD: begin
                    present_record(entry[63:0], int'(entry[191:160]), entry[128], entry[129], entry[130]);
                end
                OP_WAIT: begin
                end
                OP_MARK: begin
                    case (int'(entry[191:160]))
                        MARK_RATE_START:    rate_first_index = records_accepted;
                        MARK_RATE_END:      rate_last_index = records_accepted - 1;
                        MARK_LATENCY_START: latency_phase = 1'b1;
                        MARK_LATENCY_END:   latency_phase = 1'b0;
                        MARK_PACED_START: begin
                            paced_first_index = records_accepted;
                            paced_spacing = int'(entry[159:128]);
                        end
                        MARK_PACED_END:     paced_last_index = records_accepted - 1;
                        MARK_CHECK_START: begin
                            check_first_index = records_accepted;
                            check_minimum = int'(entry[159:128]);
                            steady_edge = -1;
                        end
                        MARK_CHECK_END:     check_rate(check_first_index, records_accepted - 1, check_minimum);
                        default:            fail("unknown marker in the record script");
                    endcase
                end
                OP_CORE_RESET: begin
                    // The copy is taken when the process is forked
                    fork
                        automatic logic [255:0] reset_entry = entry;
                        core_reset(reset_entry);
                    join_none
                end
                default: begin
                    fail($sformatf("unknown record script operation %0h at line %0d", entry[255:248], record_position));
                end
            endcase
            record_position++;
        end
        rec_valid = 1'b0;
        record_stream_done = 1'b1;
    end

    // Frequency words
    // Words are compared per channel, because only the order within a
    // channel is defined. A core reset starts the next epoch of the
    // expected lists. Words of records taken within the reset's window
    // before it may be missing, since the reset drops records in flight.
    task automatic switch_epoch();
        epoch++;
        outputs_seen = 0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            while (channel_position[channel] < channel_start[channel + 1]
                   && int'(expected[channel_position[channel]][119:112]) < epoch) begin
                logic [127:0] word_entry;
                int record_index;
                word_entry = expected[channel_position[channel]];
                record_index = int'(word_entry[63:32]);
                if (accept_edge[record_index] >= 0
                    && accept_edge[record_index] < core_reset_fall_edge - drop_window) begin
                    fail($sformatf("channel %0d: no word for record %0d (expected %08h) before the core reset",
                                   channel, record_index, word_entry[95:64]));
                end
                channel_position[channel]++;
            end
        end
    endtask

    task automatic check_word(input int channel, input logic [31:0] word);
        int position;
        logic [127:0] word_entry;
        int record_index;
        int latency;
        position = channel_position[channel];
        if (position >= channel_start[channel + 1] || int'(expected[position][119:112]) > epoch) begin
            fail($sformatf("channel %0d: unexpected word %08h after %0d expected words",
                           channel, word, position - channel_start[channel]));
            return;
        end
        word_entry = expected[position];
        record_index = int'(word_entry[63:32]);
        if (word != word_entry[95:64]) begin
            fail($sformatf("channel %0d: word %0d (record %0d) is %08h, expected %08h",
                           channel, position - channel_start[channel], record_index, word, word_entry[95:64]));
        end
        if (accuracy_entry[channel] >= 0) begin
            add_error(accuracy_entry[channel], position - channel_start[channel], word);
        end
        if (accept_edge[record_index] < 0) begin
            fail($sformatf("channel %0d: word for record %0d before the record was taken", channel, record_index));
        end else if (latency_record[record_index]) begin
            // Latency counts the edges from the one that takes the record
            // into the port register to the one that raises freq_valid for
            // it, so it is the number of the cycle in which freq_valid is
            // high when the cycle after the accepting edge is cycle 0.
            latency = int'(cycle - accept_edge[record_index]);
            latency_samples++;
            if (latency > latency_max) begin
                latency_max = latency;
            end
            if (latency_min == 0 || latency < latency_min) begin
                latency_min = latency;
            end
        end
        if (word_entry[15:0] != '0 && cycle - accept_edge[record_index] > longint'(word_entry[15:0])) begin
            fail($sformatf("channel %0d: word %0d came %0d cycles after its record was taken, limit %0d",
                           channel, position - channel_start[channel], cycle - accept_edge[record_index],
                           word_entry[15:0]));
        end
        channel_position[channel] = position + 1;
        outputs_seen++;
    endtask

    // Error of a word against the true interval, in units of 2^-16 ticks,
    // for the words of an accuracy entry's range
    task automatic add_error(input int index, input int number, input logic [31:0] word);
        int first;
        real error;
        first = int'(accuracy[index][63:48]);
        if (number < first || number >= first + int'(accuracy[index][47:32])) begin
            return;
        end
        error = (real'(longint'({word, 16'h0000})) - real'(longint'(accuracy[index][127:64]))) / 65536.0;
        accuracy_sum[index] += error * error;
        accuracy_seen[index]++;
    endtask

    task automatic check_accuracy(input int index);
        int channel;
        int first;
        int count;
        real error;
        real reference;
        real limit;
        channel = int'(accuracy[index][8:0]);
        first = int'(accuracy[index][63:48]);
        count = int'(accuracy[index][47:32]);
        if (accuracy_seen[index] != count || count == 0) begin
            fail($sformatf("channel %0d: %0d of %0d words for the accuracy check", channel, accuracy_seen[index],
                           count));
            return;
        end
        error = $sqrt(accuracy_sum[index] / real'(count));
        reference = real'(accuracy[index][159:128]) / 65536.0;
        limit = real'(accuracy[index][191:160]) / 65536.0;
        $display("accuracy, channel %0d: word error %.2f LSB rms over words %0d to %0d", channel, error, first,
                 first + count - 1);
        $display("accuracy, channel %0d: double precision %.2f LSB rms, limit %.2f LSB", channel, reference, limit);
        if (error > limit) begin
            fail($sformatf("channel %0d: word error %.2f LSB rms, above the limit of %.2f LSB", channel, error,
                           limit));
        end
    endtask

    // Accepted records per cycle between the first and the last record of a
    // phase, against a minimum in thousandths
    task automatic check_rate(input int first, input int last, input int minimum);
        longint span;
        real rate;
        check_phases++;
        if (first < 0 || last <= first || last >= RECORD_SIZE) begin
            fail($sformatf("rate phase %0d holds records %0d to %0d", check_phases, first, last));
            return;
        end
        span = accept_edge[last] - accept_edge[first];
        rate = real'(last - first) / real'(span);
        $display("rate phase %0d: %0d records in %0d cycles, %.3f per cycle, minimum %.3f", check_phases,
                 last - first + 1, span, rate, real'(minimum) / 1000.0);
        if (rate * 1000.0 < real'(minimum)) begin
            fail($sformatf("rate phase %0d took %.3f records per cycle, below %.3f", check_phases, rate,
                           real'(minimum) / 1000.0));
        end
    endtask

    // Monitor
    // It samples a quarter period after each falling clk edge, when the
    // driver's inputs for the next edge are set and the outputs of the last
    // edge have settled. The issue interval is taken from CONFIG once read.
    int          issue_interval;
    longint      last_word_edge;
    logic [8:0]  previous_freq_channel;
    logic [31:0] previous_freq_word;
    logic        previous_bvalid;
    logic        previous_bready;
    logic [1:0]  previous_bresp;
    logic        previous_rvalid;
    logic        previous_rready;
    logic [31:0] previous_rdata;
    logic [1:0]  previous_rresp;

    // Responses shown last, which the outputs hold while their valid is 0
    logic [1:0]  last_bresp = '0;
    logic [1:0]  last_rresp = '0;
    logic [31:0] last_rdata = '0;

    // Transfers that the slave holds, as the master counts them
    bit write_address_held;
    bit write_data_held;
    bit read_address_held;

    initial begin
        wait (checking);
        forever begin
            @(negedge clk);
            #(half_ns / 2.0);
            check_core_port();
            if (next_edge_is_axi()) begin
                check_axi_port();
            end
        end
    end

    task automatic check_core_port();
        longint last_accept;
        // The release edge is taken once the logic has left reset, two
        // edges on, because a pulse of one cycle resets it after its release
        if (cycle >= 4 && core_in_reset(cycle - 1) && !core_in_reset(cycle)) begin
            core_release_edge = cycle - 2;
        end
        if (core_in_reset(cycle)) begin
            if (freq_valid || freq_channel != '0 || freq_word != '0) begin
                fail("freq_valid, freq_channel or freq_word not 0 while the core is in reset");
            end
            if (rec_ready) begin
                fail("rec_ready high while the core is in reset");
            end
        end else begin
            if (freq_valid) begin
                if (issue_interval > 0 && last_word_edge > 0 && cycle - last_word_edge < issue_interval) begin
                    fail($sformatf("two frequency words %0d cycles apart", cycle - last_word_edge));
                end
                last_word_edge = cycle;
                check_word(int'(freq_channel), freq_word);
            end else if (freq_channel != previous_freq_channel || freq_word != previous_freq_word) begin
                fail($sformatf("freq_channel or freq_word changed to %0d, %08h while freq_valid is 0",
                               freq_channel, freq_word));
            end
            if (rec_ready && cycle < core_release_edge + SWEEP_EDGE - 1) begin
                fail($sformatf("rec_ready high at edge %0d after the core reset, before the context sweep ended",
                               cycle - core_release_edge + 1));
            end
            if (!rec_ready && cycle == core_release_edge + SWEEP_EDGE - 1) begin
                fail($sformatf("rec_ready still 0 at edge %0d after the core reset", SWEEP_EDGE));
            end
            last_accept = records_accepted > 0 && records_accepted <= RECORD_SIZE
                          ? accept_edge[records_accepted - 1] : -1;
            if (rec_ready && last_accept >= 0 && cycle >= last_accept && cycle - last_accept < issue_interval - 1) begin
                fail($sformatf("rec_ready high %0d cycles after a record was taken", cycle - last_accept));
            end
        end
        if (rec_valid && rec_ready && core_in_reset(cycle + 1) && core_in_reset(cycle)) begin
            fail("record port takes a record while the core is in reset");
        end
        previous_freq_channel = freq_channel;
        previous_freq_word = freq_word;
    endtask

    // Once raised, bvalid and rvalid hold with a stable payload until taken,
    // and while they are 0 the payload holds the last response. Each ready is
    // 1 while its transfer is not held and 0 while it is, and every output is
    // 0 while the register logic is in reset.
    task automatic check_axi_port();
        if (axi_in_reset(axi_cycle)) begin
            if (s_axi_bvalid || s_axi_rvalid || s_axi_awready || s_axi_wready || s_axi_arready) begin
                fail("an AXI ready or response valid is 1 while the register logic is in reset");
            end
            if (s_axi_bresp != '0 || s_axi_rresp != '0 || s_axi_rdata != '0) begin
                fail("s_axi_bresp, s_axi_rresp or s_axi_rdata not 0 while the register logic is in reset");
            end
            last_bresp = '0;
            last_rresp = '0;
            last_rdata = '0;
        end else begin
            if (!s_axi_bvalid && s_axi_bresp != last_bresp) begin
                fail($sformatf("s_axi_bresp changed to %0d while s_axi_bvalid is 0", s_axi_bresp));
            end
            if (!s_axi_rvalid && (s_axi_rdata != last_rdata || s_axi_rresp != last_rresp)) begin
                fail($sformatf("s_axi_rdata or s_axi_rresp changed to %08h, %0d while s_axi_rvalid is 0",
                               s_axi_rdata, s_axi_rresp));
            end
            if (s_axi_bvalid) begin
                last_bresp = s_axi_bresp;
            end
            if (s_axi_rvalid) begin
                last_rresp = s_axi_rresp;
                last_rdata = s_axi_rdata;
            end
            if (previous_bvalid && !previous_bready && (!s_axi_bvalid || s_axi_bresp != previous_bresp)) begin
                fail("write response changed or fell before it was taken");
            end
            if (previous_rvalid && !previous_rready
                && (!s_axi_rvalid || s_axi_rdata != previous_rdata || s_axi_rresp != previous_rresp)) begin
                fail("read data changed or fell before it was taken");
            end
            if (axi_aresetn) begin
                if (s_axi_awready == write_address_held) begin
                    fail($sformatf("s_axi_awready is %0d with %0s write address held", s_axi_awready,
                                   write_address_held ? "a" : "no"));
                end
                if (s_axi_wready == write_data_held) begin
                    fail($sformatf("s_axi_wready is %0d with %0s write data held", s_axi_wready,
                                   write_data_held ? "" : "no"));
                end
                if (s_axi_arready == read_address_held) begin
                    fail($sformatf("s_axi_arready is %0d with %0s read address held", s_axi_arready,
                                   read_address_held ? "a" : "no"));
                end
            end
        end
        if (axi_in_reset(axi_cycle + 1) && axi_in_reset(axi_cycle)
            && ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready)
                || (s_axi_arvalid && s_axi_arready))) begin
            fail("register port takes a transfer while the register logic is in reset");
        end
        previous_bvalid = s_axi_bvalid && !axi_in_reset(axi_cycle);
        previous_bready = s_axi_bready;
        previous_bresp = s_axi_bresp;
        previous_rvalid = s_axi_rvalid && !axi_in_reset(axi_cycle);
        previous_rready = s_axi_rready;
        previous_rdata = s_axi_rdata;
        previous_rresp = s_axi_rresp;
    endtask

    // Register master
    // Inputs change at the falling clk edge before each rising axi_clk edge,
    // three quarters into the axi_clk cycle, where outputs are read too.
    task automatic axi_step();
        @(negedge clk);
        while (!next_edge_is_axi()) begin
            @(negedge clk);
        end
    endtask

    // A master raises valid only after an edge that saw axi_aresetn high
    function automatic bit axi_reset_seen();
        return !axi_aresetn || axi_cycle < 1 || !axi_aresetn_at_edge[axi_cycle - 1];
    endfunction

    // A register other than a channel word answers at the edge after the
    // one at which its access became complete, unless the other direction
    // had an access waiting too.
    task automatic check_answer_time(input logic [255:0] entry, input longint complete_edge,
                                     input longint answer_edge);
        logic [11:0] address;
        address = entry[171:160];
        if (address < 12'h800 && !entry[81] && answer_edge != complete_edge + 1) begin
            fail($sformatf("access to %03h answered %0d axi_clk cycles after it was complete",
                           address, answer_edge - complete_edge));
        end
    endtask

    task automatic axi_write(input logic [255:0] entry, output bit aborted, output logic [1:0] response);
        logic [31:0] flags;
        int order;
        bit address_pending;
        bit data_pending;
        bit address_fire;
        bit data_fire;
        int waited;
        longint complete_edge;
        longint answer_edge;
        logic [31:0] unused_data;
        flags = entry[95:64];
        order = int'(flags[5:4]);
        aborted = 1'b0;
        response = 2'b00;
        s_axi_awaddr = entry[171:160];
        s_axi_wdata = entry[159:128];
        s_axi_wstrb = entry[99:96];
        s_axi_awvalid = order != 2;
        s_axi_wvalid = order != 1;
        address_pending = 1'b1;
        data_pending = 1'b1;
        waited = 0;
        while (address_pending || data_pending) begin
            if (axi_reset_seen()) begin
                aborted = 1'b1;
                break;
            end
            if (s_axi_bvalid) begin
                fail("s_axi_bvalid high before the write's address and data were taken");
            end
            address_fire = s_axi_awvalid && s_axi_awready;
            data_fire = s_axi_wvalid && s_axi_wready;
            axi_step();
            waited++;
            if (address_fire) begin
                s_axi_awvalid = 1'b0;
                address_pending = 1'b0;
                write_address_held = 1'b1;
                if (order == 1) begin
                    s_axi_wvalid = data_pending;
                end
            end
            if (data_fire) begin
                s_axi_wvalid = 1'b0;
                data_pending = 1'b0;
                write_data_held = 1'b1;
                if (order == 2) begin
                    s_axi_awvalid = address_pending;
                end
            end
            if (waited > AXI_TIMEOUT) begin
                fail($sformatf("write to %03h not taken in %0d axi_clk cycles", entry[171:160], AXI_TIMEOUT));
                finish_run();
            end
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        if (!aborted) begin
            axi_response(int'(flags[15:8]), 1'b1, aborted, response, unused_data, complete_edge, answer_edge);
            if (!aborted) begin
                check_answer_time(entry, complete_edge, answer_edge);
            end
        end
        if (aborted) begin
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            s_axi_bready = 1'b0;
            write_address_held = 1'b0;
            write_data_held = 1'b0;
        end
    endtask

    task automatic axi_read(input logic [255:0] entry, output bit aborted, output logic [31:0] data,
                            output logic [1:0] response);
        logic [31:0] flags;
        bit address_fire;
        int waited;
        longint complete_edge;
        longint answer_edge;
        flags = entry[95:64];
        aborted = 1'b0;
        data = '0;
        response = 2'b00;
        s_axi_araddr = entry[171:160];
        s_axi_arvalid = 1'b1;
        waited = 0;
        forever begin
            if (axi_reset_seen()) begin
                aborted = 1'b1;
                break;
            end
            if (s_axi_rvalid) begin
                fail("s_axi_rvalid high before the read's address was taken");
            end
            address_fire = s_axi_arready;
            axi_step();
            waited++;
            if (address_fire) begin
                read_address_held = 1'b1;
                break;
            end
            if (waited > AXI_TIMEOUT) begin
                fail($sformatf("read of %03h not taken in %0d axi_clk cycles", entry[171:160], AXI_TIMEOUT));
                finish_run();
            end
        end
        s_axi_arvalid = 1'b0;
        if (!aborted) begin
            axi_response(int'(flags[15:8]), 1'b0, aborted, response, data, complete_edge, answer_edge);
            if (!aborted) begin
                check_answer_time(entry, complete_edge, answer_edge);
            end
        end
        if (aborted) begin
            s_axi_arvalid = 1'b0;
            s_axi_rready = 1'b0;
            read_address_held = 1'b0;
        end
    endtask

    // Ready rises after the given number of axi_clk cycles. The access is
    // complete at the edge before the call, and the answer edge is the first
    // after which the response shows.
    task automatic axi_response(input int ready_delay, input bit write, output bit aborted,
                                output logic [1:0] response, output logic [31:0] data,
                                output longint complete_edge, output longint answer_edge);
        int waited;
        bit seen;
        aborted = 1'b0;
        response = 2'b00;
        data = '0;
        complete_edge = axi_cycle;
        answer_edge = -1;
        seen = 1'b0;
        repeat (ready_delay) begin
            if (axi_reset_seen()) begin
                aborted = 1'b1;
                return;
            end
            if (!seen && (write ? s_axi_bvalid : s_axi_rvalid)) begin
                seen = 1'b1;
                answer_edge = axi_cycle;
            end
            axi_step();
        end
        if (write) begin
            s_axi_bready = 1'b1;
        end else begin
            s_axi_rready = 1'b1;
        end
        waited = 0;
        forever begin
            if (axi_reset_seen()) begin
                aborted = 1'b1;
                break;
            end
            if (write ? s_axi_bvalid : s_axi_rvalid) begin
                if (!seen) begin
                    answer_edge = axi_cycle;
                end
                response = write ? s_axi_bresp : s_axi_rresp;
                data = s_axi_rdata;
                axi_step();
                if (write) begin
                    write_address_held = 1'b0;
                    write_data_held = 1'b0;
                end else begin
                    read_address_held = 1'b0;
                end
                break;
            end
            axi_step();
            waited++;
            if (waited > AXI_TIMEOUT) begin
                fail($sformatf("no %s response in %0d axi_clk cycles", write ? "write" : "read", AXI_TIMEOUT));
                finish_run();
            end
        end
        if (write) begin
            s_axi_bready = 1'b0;
        end else begin
            s_axi_rready = 1'b0;
        end
    endtask

    task automatic check_read(input logic [255:0] entry, input int position, input bit aborted,
                              input logic [31:0] data, input logic [1:0] response);
        logic [31:0] flags;
        flags = entry[95:64];
        if (aborted && !flags[16]) begin
            fail($sformatf("read of %03h cut off by an AXI reset", entry[171:160]));
        end
        if (!aborted && !flags[2] && response != flags[1:0]) begin
            fail($sformatf("read of %03h (operation %0d): response %0d, expected %0d",
                           entry[171:160], position, response, flags[1:0]));
        end
        if (!aborted && response == 2'b00 && entry[171:160] == 12'h004) begin
            issue_interval = int'(data[23:20]);
        end
        if (!aborted && (data & entry[127:96]) != (entry[159:128] & entry[127:96])) begin
            fail($sformatf("read of %03h (operation %0d): %08h, expected %08h under mask %08h",
                           entry[171:160], position, data, entry[159:128], entry[127:96]));
        end
    endtask

    // Each operation starts three quarters into an axi_clk cycle. An access
    // starts only after an edge that saw axi_aresetn high, as a master may.
    initial begin
        logic [255:0] entry;
        bit aborted;
        logic [31:0] data;
        logic [1:0] response;
        logic [31:0] flags;
        int attempts;
        bit paired_aborted;
        logic [31:0] paired_data;
        logic [1:0] paired_response;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = '0;
        s_axi_awprot = '0;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
        s_axi_bready = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = '0;
        s_axi_arprot = '0;
        s_axi_rready = 1'b0;
        axi_stream_done = 1'b0;
        wait (checking);
        axi_step();
        axi_position = 0;
        forever begin
            entry = axi_script[axi_position];
            if (entry[255:248] == OP_END) begin
                break;
            end
            while (!condition_met(entry[247:240], int'(entry[239:208]))) begin
                axi_step();
            end
            repeat (int'(entry[207:192])) axi_step();
            flags = entry[95:64];
            if (entry[255:248] == OP_WRITE || entry[255:248] == OP_READ || entry[255:248] == OP_POLL) begin
                while (axi_reset_seen()) begin
                    axi_step();
                end
            end
            if (entry[255:248] == OP_WRITE && flags[17]) begin
                // A write with a read beside it, both offered in one cycle
                fork
                    axi_write(entry, aborted, response);
                    axi_read(axi_script[axi_position + 1], paired_aborted, paired_data, paired_response);
                join
                check_read(axi_script[axi_position + 1], axi_position + 1, paired_aborted, paired_data, paired_response);
                axi_done++;
                axi_position++;
            end
            case (entry[255:248])
                OP_WRITE: begin
                    if (!flags[17]) begin
                        axi_write(entry, aborted, response);
                    end
                    if (aborted) begin
                        $display("write to %03h cut off by the AXI reset at cycle %0d", entry[171:160], cycle);
                    end
                    if (aborted && !flags[16]) begin
                        fail($sformatf("write to %03h cut off by an AXI reset", entry[171:160]));
                    end
                    if (!aborted && !flags[2] && response != flags[1:0]) begin
                        fail($sformatf("write to %03h (operation %0d): response %0d, expected %0d",
                                       entry[171:160], axi_position, response, flags[1:0]));
                    end
                end
                OP_READ, OP_POLL: begin
                    attempts = 0;
                    forever begin
                        axi_read(entry, aborted, data, response);
                        attempts++;
                        if (entry[255:248] == OP_READ || aborted
                            || (data & entry[127:96]) == (entry[159:128] & entry[127:96])) begin
                            break;
                        end
                        if (attempts >= int'(flags[31:24]) * 16) begin
                            break;
                        end
                    end
                    check_read(entry, axi_position, aborted, data, response);
                end
                OP_WAIT: begin
                end
                OP_AXI_RESET: begin
                    fork
                        automatic logic [255:0] reset_entry = entry;
                        axi_reset(reset_entry);
                    join_none
                end
                default: begin
                    fail($sformatf("unknown AXI script operation %0h at line %0d", entry[255:248], axi_position));
                end
            endcase
            axi_done++;
            axi_position++;
        end
        axi_stream_done = 1'b1;
    end

    // Start, drain and results
    initial begin
        real rate;
        longint span;
        failures = 0;
        cycle = 0;
        axi_cycle = 0;
        records_accepted = 0;
        axi_done = 0;
        outputs_seen = 0;
        epoch = 0;
        core_resets_asserted = 0;
        core_resets_released = 0;
        axi_resets_asserted = 0;
        axi_resets_released = 0;
        core_reset_fall_edge = 0;
        core_release_edge = 0;
        rate_first_index = -1;
        rate_last_index = -1;
        paced_first_index = -1;
        paced_last_index = -1;
        paced_spacing = 0;
        check_first_index = -1;
        check_minimum = 0;
        check_phases = 0;
        steady_edge = -1;
        latency_phase = 1'b0;
        latency_max = 0;
        latency_min = 0;
        latency_samples = 0;
        issue_interval = 0;
        last_word_edge = 0;
        previous_freq_channel = '0;
        previous_freq_word = '0;
        previous_bvalid = 1'b0;
        previous_rvalid = 1'b0;
        write_address_held = 1'b0;
        write_data_held = 1'b0;
        read_address_held = 1'b0;
        checking = 1'b0;
        max_cycles = 0;
        rst_n = 1'b0;
        axi_aresetn = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        for (int index = 0; index < HISTORY; index++) begin
            rst_n_at_edge[index] = 1'b0;
            axi_aresetn_at_edge[index] = 1'b0;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        finished = 1'b0;
        load_case();
        wait (!finished);

        // Both resets from the start, with checks once the reset has acted
        repeat (6) @(negedge clk);
        checking = 1'b1;
        repeat (6) @(negedge clk);
        while (!next_edge_is_axi()) begin
            @(negedge clk);
        end
        #(half_ns / 2.0);
        rst_n = 1'b1;
        axi_aresetn = 1'b1;

        wait (record_stream_done && axi_stream_done);
        span = cycle + DRAIN_TIMEOUT;
        while (cycle < span && !all_words_seen()) begin
            @(negedge clk);
        end
        repeat (QUIET_CYCLES) @(negedge clk);

        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (channel_position[channel] != channel_start[channel + 1]) begin
                fail($sformatf("channel %0d: %0d of %0d expected words seen",
                               channel, channel_position[channel] - channel_start[channel],
                               channel_start[channel + 1] - channel_start[channel]));
            end
        end

        if (rate_first_index >= 0 && rate_last_index > rate_first_index) begin
            span = accept_edge[rate_last_index] - accept_edge[rate_first_index];
            rate = real'(rate_last_index - rate_first_index) * 1000.0 / (real'(span) * period_ns);
            $display("saturated phase: %0d records in %0d cycles", rate_last_index - rate_first_index + 1, span);
            $display("FIGURE throughput_mrps %.3f", rate);
        end
        if (latency_samples > 0) begin
            $display("uncontended phase: %0d words, latency %0d to %0d cycles", latency_samples, latency_min,
                     latency_max);
            $display("FIGURE latency_cycles %0d", latency_max);
            if (latency_min != latency_max) begin
                fail("uncontended records left the block after different latencies");
            end
            if (latency_max > LATENCY_LIMIT) begin
                fail($sformatf("uncontended latency of %0d cycles, above the limit of %0d", latency_max,
                               LATENCY_LIMIT));
            end
        end
        if (paced_first_index >= 0 && paced_last_index > paced_first_index) begin
            span = accept_edge[paced_last_index] - accept_edge[paced_first_index];
            $display("paced phase: %0d records in %0d cycles at one per %0d",
                     paced_last_index - paced_first_index + 1, span, paced_spacing);
            if (span > longint'(paced_spacing) * (paced_last_index - paced_first_index) + paced_spacing) begin
                fail($sformatf("records offered at one per %0d cycles were held back (%0d cycles for %0d records)",
                               paced_spacing, span, paced_last_index - paced_first_index + 1));
            end
        end
        for (int index = 0; index < accuracy_count; index++) begin
            check_accuracy(index);
        end
        $display("%0d records taken, %0d AXI operations, %0d cycles", records_accepted, axi_done, cycle);
        finish_run();
    end

    function automatic bit all_words_seen();
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (channel_position[channel] != channel_start[channel + 1]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

endmodule
