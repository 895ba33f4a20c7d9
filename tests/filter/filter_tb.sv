// Filter unit testbench: issue stream from a file, SRAMs as arrays, write-backs against the model
module filter_tb;

    import dcr_pkg::*;

    parameter int ISSUE_INTERVAL = 2;
    localparam int MAX_RECORDS = 20000;
    localparam int LATENCY = STATE_WRITE - STATE_READ;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // Issue stream and expected write-backs
    logic [31:0] issue_cycle [MAX_RECORDS];
    logic [8:0]  issue_channel_list [MAX_RECORDS];
    logic [31:0] issue_timestamp_list [MAX_RECORDS];
    logic        issue_released_list [MAX_RECORDS];
    logic        issue_restart_list [MAX_RECORDS];
    logic [5:0]  issue_gap_list [MAX_RECORDS];
    logic        issue_gap_reset_list [MAX_RECORDS];
    logic        issue_forward_list [MAX_RECORDS];
    logic [23:0] issue_q_phase_list [MAX_RECORDS];
    logic [23:0] issue_q_freq_list [MAX_RECORDS];
    logic [23:0] issue_meas_noise_list [MAX_RECORDS];
    logic [23:0] issue_init_var_list [MAX_RECORDS];
    logic [31:0] issue_nominal_list [MAX_RECORDS];
    logic [8:0]  expected_channel [MAX_RECORDS];
    logic [31:0] expected_phase [MAX_RECORDS];
    logic [31:0] expected_freq [MAX_RECORDS];
    logic [63:0] expected_cov [MAX_RECORDS];
    logic [31:0] expected_word [MAX_RECORDS];
    int records;

    // SRAM contents
    logic [31:0] phase_memory [512];
    logic [31:0] freq_memory [512];
    logic [63:0] cov_memory [512];

    // Filter ports
    logic        issue_valid;
    logic [8:0]  issue_channel;
    logic [31:0] issue_timestamp;
    logic        issue_released;
    logic        issue_restart;
    logic [5:0]  issue_gap;
    logic        issue_gap_reset;
    logic        issue_forward;
    logic [23:0] issue_q_phase;
    logic [23:0] issue_q_freq;
    logic [23:0] issue_meas_noise;
    logic [23:0] issue_init_var;
    logic [31:0] issue_nominal;
    logic [31:0] phase_read_data;
    logic [31:0] freq_read_data;
    logic [63:0] cov_read_data;
    logic        wb_valid;
    logic [8:0]  wb_channel;
    logic [31:0] wb_phase;
    logic [31:0] wb_freq;
    logic [63:0] wb_cov;
    logic        out_valid;
    logic [8:0]  out_channel;
    logic [31:0] out_word;

    filter #(.ISSUE_INTERVAL(ISSUE_INTERVAL)) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .issue_valid      (issue_valid),
        .issue_channel    (issue_channel),
        .issue_timestamp  (issue_timestamp),
        .issue_released   (issue_released),
        .issue_restart    (issue_restart),
        .issue_gap        (issue_gap),
        .issue_gap_reset  (issue_gap_reset),
        .issue_forward    (issue_forward),
        .issue_q_phase    (issue_q_phase),
        .issue_q_freq     (issue_q_freq),
        .issue_meas_noise (issue_meas_noise),
        .issue_init_var   (issue_init_var),
        .issue_nominal    (issue_nominal),
        .phase_read_data  (phase_read_data),
        .freq_read_data   (freq_read_data),
        .cov_read_data    (cov_read_data),
        .wb_valid         (wb_valid),
        .wb_channel       (wb_channel),
        .wb_phase         (wb_phase),
        .wb_freq          (wb_freq),
        .wb_cov           (wb_cov),
        .out_valid        (out_valid),
        .out_channel      (out_channel),
        .out_word         (out_word)
    );

    // SRAM timing: address sampled at the end of cycle STATE_READ, data in
    // the capture register in cycle STATE_USE, write at the end of STATE_WRITE
    logic        read_enable;
    logic [8:0]  read_address;
    logic [31:0] macro_phase;
    logic [31:0] macro_freq;
    logic [63:0] macro_cov;

    assign read_enable = issue_valid & !issue_forward & !issue_restart;
    assign read_address = issue_channel;

    always_ff @(posedge clk) begin
        if (read_enable) begin
            macro_phase <= phase_memory[read_address];
            macro_freq <= freq_memory[read_address];
            macro_cov <= cov_memory[read_address];
        end else begin
            macro_phase <= 'x;
            macro_freq <= 'x;
            macro_cov <= 'x;
        end
        phase_read_data <= macro_phase;
        freq_read_data <= macro_freq;
        cov_read_data <= macro_cov;
        if (wb_valid) begin
            phase_memory[wb_channel] <= wb_phase;
            freq_memory[wb_channel] <= wb_freq;
            cov_memory[wb_channel] <= wb_cov;
        end
    end

    // Load vectors
    string directory;
    int handle;
    int fields;

    initial begin
        if (!$value$plusargs("vectors=%s", directory)) begin
            $fatal(1, "no +vectors= directory");
        end
        $readmemh({directory, "/phase.hex"}, phase_memory);
        $readmemh({directory, "/freq.hex"}, freq_memory);
        $readmemh({directory, "/cov.hex"}, cov_memory);
        handle = $fopen({directory, "/issue.hex"}, "r");
        if (handle == 0) begin
            $fatal(1, "cannot open issue.hex");
        end
        records = 0;
        while (!$feof(handle) && records < MAX_RECORDS) begin
            fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                             issue_cycle[records], issue_channel_list[records],
                             issue_timestamp_list[records], issue_released_list[records],
                             issue_restart_list[records], issue_gap_list[records],
                             issue_gap_reset_list[records], issue_forward_list[records],
                             issue_q_phase_list[records], issue_q_freq_list[records],
                             issue_meas_noise_list[records], issue_init_var_list[records],
                             issue_nominal_list[records]);
            if (fields == 13) begin
                records++;
            end
        end
        $fclose(handle);
        handle = $fopen({directory, "/expected.hex"}, "r");
        for (int index = 0; index < records; index++) begin
            fields = $fscanf(handle, "%h %h %h %h %h\n", expected_channel[index],
                             expected_phase[index], expected_freq[index],
                             expected_cov[index], expected_word[index]);
        end
        $fclose(handle);
    end

    // Drive the issue stream and check the write-backs
    int cycle;
    int next_issue;
    int next_check;
    int passed;
    int failed;
    int issued_at [MAX_RECORDS];

    initial begin
        issue_valid = 1'b0;
        cycle = 0;
        next_issue = 0;
        next_check = 0;
        passed = 0;
        failed = 0;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        forever begin
            @(negedge clk);
            cycle++;
            issue_valid = 1'b0;
            issue_channel = 'x;
            issue_timestamp = 'x;
            issue_forward = 1'b0;
            issue_restart = 1'b0;
            if (next_issue < records && issue_cycle[next_issue] == cycle) begin
                issue_valid = 1'b1;
                issue_channel = issue_channel_list[next_issue];
                issue_timestamp = issue_timestamp_list[next_issue];
                issue_released = issue_released_list[next_issue];
                issue_restart = issue_restart_list[next_issue];
                issue_gap = issue_gap_list[next_issue];
                issue_gap_reset = issue_gap_reset_list[next_issue];
                issue_forward = issue_forward_list[next_issue];
                issue_q_phase = issue_q_phase_list[next_issue];
                issue_q_freq = issue_q_freq_list[next_issue];
                issue_meas_noise = issue_meas_noise_list[next_issue];
                issue_init_var = issue_init_var_list[next_issue];
                issue_nominal = issue_nominal_list[next_issue];
                issued_at[next_issue] = cycle;
                next_issue++;
            end
            if (wb_valid !== 1'b0) begin
                if (next_check >= records || wb_valid !== 1'b1) begin
                    $display("FAIL unexpected write-back in cycle %0d", cycle);
                    failed++;
                end else begin
                    if (wb_channel !== expected_channel[next_check]
                        || wb_phase !== expected_phase[next_check]
                        || wb_freq !== expected_freq[next_check]
                        || wb_cov !== expected_cov[next_check]
                        || out_valid !== 1'b1
                        || out_channel !== expected_channel[next_check]
                        || out_word !== expected_word[next_check]
                        || cycle - issued_at[next_check] != LATENCY) begin
                        if (failed < 10) begin
                            $display("FAIL record %0d channel %0d: phase %h/%h freq %h/%h cov %h/%h word %h/%h latency %0d",
                                     next_check, wb_channel, wb_phase, expected_phase[next_check],
                                     wb_freq, expected_freq[next_check], wb_cov, expected_cov[next_check],
                                     out_word, expected_word[next_check], cycle - issued_at[next_check]);
                        end
                        failed++;
                    end else begin
                        passed++;
                    end
                    next_check++;
                end
            end
            if (next_check >= records && next_issue >= records) begin
                break;
            end
            if (cycle > 40 + issue_cycle[records - 1]) begin
                $display("FAIL %0d write-backs missing", records - next_check);
                failed += records - next_check;
                break;
            end
        end
        $display("interval %0d: %0d passed, %0d failed", ISSUE_INTERVAL, passed, failed);
        if (failed != 0 || passed == 0) begin
            $fatal(1, "filter test failed");
        end
        $finish;
    end

endmodule
