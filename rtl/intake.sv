// Record intake: context read-modify-write, sequence check and reorder window
//
// Records and per-channel register commands share one context read-modify-write.
// The word is read in CONTEXT_READ, used in CONTEXT_USE and written in
// CONTEXT_WRITE. An op whose channel is still being written takes the newest
// word from the write history instead, and its SRAM read is not performed. The
// decision goes to issue in CONTEXT_USE, and the window is written (early
// record) or read (release) in CONTEXT_WRITE. After a reset the intake clears
// every context word before rec_ready and core_ready rise.
module intake
    import dcr_pkg::*;
#(
    parameter int ISSUE_INTERVAL = 2,
    parameter int POOL_ENTRIES   = pool_entries(ISSUE_INTERVAL)
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    // Records
    input  logic                    rec_valid,
    output logic                    rec_ready,
    input  logic [63:0]             rec_data,

    // Per-channel access from axi_regs
    input  logic                    chan_req,
    input  logic                    chan_write,
    input  logic                    chan_subtract,
    input  logic [CHANNEL_BITS-1:0] chan_channel,
    input  logic [31:0]             chan_wdata,
    output logic                    chan_ack,
    output logic                    chan_busy,
    output logic [31:0]             chan_rdata,
    output logic                    core_ready,

    // Context SRAM
    output logic                    ctx_read_enable,
    output logic [CHANNEL_BITS-1:0] ctx_read_address,
    input  logic [31:0]             ctx_read_data,
    output logic                    ctx_write_enable,
    output logic [CHANNEL_BITS-1:0] ctx_write_address,
    output logic [31:0]             ctx_write_data,
    output logic [31:0]             ctx_write_mask,

    // Window SRAMs (slots 0 and 1 in ram0, 2 and 3 in ram1)
    output logic                    win_read_enable,
    output logic [CHANNEL_BITS-1:0] win_read_address,
    output logic                    win0_write_enable,
    output logic                    win1_write_enable,
    output logic [CHANNEL_BITS-1:0] win_write_address,
    output logic [31:0]             win_write_data,
    output logic [31:0]             win_write_mask,

    // Decision to issue, valid in CONTEXT_USE
    output logic                    decide_valid,
    output logic [CHANNEL_BITS-1:0] decide_channel,
    output logic [PROFILE_BITS-1:0] decide_profile,
    output logic [31:0]             decide_timestamp,
    output logic                    decide_restart,
    output logic                    decide_direct,
    output logic [2:0]              decide_lanes,
    output logic [4:0]              decide_lane_window,
    output logic [9:0]              decide_lane_slot,
    output logic [29:0]             decide_lane_gap,
    output logic [4:0]              decide_lane_gap_reset,
    input  logic [$clog2(POOL_ENTRIES + 1)-1:0] pool_free
);

    localparam int READ    = CONTEXT_READ;
    localparam int USE     = CONTEXT_USE;
    localparam int WRITE   = CONTEXT_WRITE;
    localparam int HISTORY = CONTEXT_USE - CONTEXT_READ + 1;
    localparam int LAST    = CONTEXT_WRITE + HISTORY - 1;
    localparam int SLOTS   = 4;

    // Payload of an op (a command carries the written channel word as its timestamp)
    typedef struct packed {
        logic                    command;
        logic                    write;
        logic                    subtract;
        logic [CHANNEL_BITS-1:0] channel;
        logic [15:0]             number;
        logic [31:0]             timestamp;
        logic                    restart;
    } op_t;

    // Port register
    logic                    port_valid;
    logic [CHANNEL_BITS-1:0] port_channel;
    logic [15:0]             port_number;
    logic [31:0]             port_timestamp;
    logic                    port_restart;
    logic                    accept;
    logic                    port_clock;

    assign accept = rec_valid & rec_ready;

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (accept | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (port_clock)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= accept;
        end
    end

    always_ff @(posedge port_clock) begin
        port_channel   <= rec_data[56:48];
        port_number    <= rec_data[47:32];
        port_timestamp <= rec_data[31:0];
        port_restart   <= rec_data[57];
    end

    // Command handshake
    logic sweep_active;
    logic sweep_last;
    logic take_command;
    logic command_waiting;
    logic command_done;

    assign command_waiting = chan_req & !chan_busy & !chan_ack & core_ready;
    assign take_command    = command_waiting & !port_valid;

    // Op entering CONTEXT_READ, with its read suppressed while a write of the channel is in flight
    logic op_valid    [READ:USE];
    logic op_read;
    logic use_forward [0:HISTORY-1];
    op_t  op          [READ:USE];
    op_t  entry_op;
    logic entry_valid;
    logic entry_read;

    assign entry_valid = port_valid | take_command;

    always_comb begin
        if (port_valid) begin
            entry_op.command   = 1'b0;
            entry_op.write     = 1'b0;
            entry_op.subtract  = 1'b0;
            entry_op.channel   = port_channel;
            entry_op.number    = port_number;
            entry_op.timestamp = port_timestamp;
            entry_op.restart   = port_restart;
        end else begin
            entry_op.command   = 1'b1;
            entry_op.write     = chan_write;
            entry_op.subtract  = chan_subtract;
            entry_op.channel   = chan_channel;
            entry_op.number    = 16'd0;
            entry_op.timestamp = chan_wdata;
            entry_op.restart   = 1'b0;
        end
    end

    always_comb begin
        entry_read = 1'b1;
        for (int stage = READ; stage <= USE; stage++) begin
            if (op_valid[stage] && op[stage].channel == entry_op.channel) begin
                entry_read = 1'b0;
            end
        end
    end

    // Context write history, stages CONTEXT_WRITE to LAST
    logic                    history_valid   [WRITE:LAST];
    logic [CHANNEL_BITS-1:0] history_channel [WRITE:LAST];
    logic [31:0]             history_word    [WRITE:LAST];

    // Stages from read to use, with forward matches found one cycle ahead
    logic op_moving;
    logic op_clock;

    always_comb begin
        op_moving = entry_valid;
        for (int stage = READ; stage < USE; stage++) begin
            op_moving = op_moving | op_valid[stage];
        end
    end

    clock_gate u_op_gate (
        .clk         (clk),
        .enable      (op_moving | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (op_clock)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int stage = READ; stage <= USE; stage++) begin
                op_valid[stage] <= 1'b0;
            end
        end else begin
            op_valid[READ] <= entry_valid;
            for (int stage = READ + 1; stage <= USE; stage++) begin
                op_valid[stage] <= op_valid[stage-1];
            end
        end
    end

    // Ops that will sit at CONTEXT_WRITE + j when the op now before use reaches it
    always_ff @(posedge op_clock) begin
        op[READ] <= entry_op;
        op_read  <= entry_read;
        for (int stage = READ + 1; stage <= USE; stage++) begin
            op[stage] <= op[stage-1];
        end
        use_forward[0] <= op_valid[USE] && op[USE].channel == op[USE-1].channel;
        for (int j = 1; j < HISTORY; j++) begin
            use_forward[j] <= history_valid[WRITE+j-1] && history_channel[WRITE+j-1] == op[USE-1].channel;
        end
    end

    // Context SRAM read
    assign ctx_read_enable  = op_valid[READ] & op_read;
    assign ctx_read_address = op[READ].channel;

    // Context word in use: newest forward first
    logic [31:0] context_word;

    always_comb begin
        context_word = ctx_read_data;
        for (int j = HISTORY - 1; j >= 0; j--) begin
            if (use_forward[j]) begin
                context_word = history_word[WRITE+j];
            end
        end
    end

    // Context fields
    logic [15:0]             expected;
    logic [SLOTS-1:0]        slot_valid;
    logic                    initialized;
    logic                    enable;
    logic [PROFILE_BITS-1:0] profile;
    logic [6:0]              loss;

    assign expected    = context_word[31:16];
    assign slot_valid  = context_word[15:12];
    assign initialized = context_word[11];
    assign enable      = context_word[10];
    assign profile     = context_word[9:7];
    assign loss        = context_word[6:0];

    // Sequence check
    op_t         use_op;
    logic        use_record;
    logic        use_command;
    logic [15:0] distance;
    logic        is_restart;
    logic        is_in_order;
    logic        is_early;
    logic        is_overflow;
    logic        is_store;
    logic [3:0]  following;
    logic [2:0]  stored_count;
    logic [2:0]  run;

    assign use_op      = op[USE];
    assign use_record  = op_valid[USE] & !use_op.command;
    assign use_command = op_valid[USE] & use_op.command;
    assign distance    = use_op.number - expected;

    assign is_restart  = use_record & enable & (use_op.restart | !initialized);
    assign is_in_order = use_record & enable & !is_restart & use_op.number == expected;
    assign is_early    = use_record & enable & !is_restart & distance != 16'd0 & distance <= 16'd4;
    assign is_overflow = use_record & enable & !is_restart & distance > 16'd4 & !distance[15];
    assign is_store    = is_early & !slot_valid[use_op.number[1:0]];

    // Slots in sequence order, bit i holding sequence number expected + 1 + i
    always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
            following[i] = slot_valid[expected[1:0] + 2'(i + 1)];
        end
    end

    always_comb begin
        stored_count = 3'd0;
        for (int i = 0; i < SLOTS; i++) begin
            stored_count = stored_count + 3'(slot_valid[i]);
        end
    end

    always_comb begin
        run = 3'd0;
        for (int i = SLOTS - 1; i >= 0; i--) begin
            if (following[i]) begin
                run = run + 3'd1;
            end else begin
                run = 3'd0;
            end
        end
    end

    // Release group: lane order is issue order
    logic [2:0]  lanes;
    logic [4:0]  lane_window;
    logic [1:0]  lane_slot      [0:4];
    logic [5:0]  lane_gap       [0:4];
    logic [4:0]  lane_gap_reset;
    logic [3:0]  released_slots;

    always_comb begin
        logic [2:0]  lane;
        logic [15:0] previous;
        logic [1:0]  slot;

        lanes          = 3'd0;
        lane_window    = 5'd0;
        lane_gap_reset = 5'd0;
        released_slots = 4'd0;
        for (int l = 0; l < 5; l++) begin
            lane_slot[l] = 2'd0;
            lane_gap[l]  = 6'd0;
        end
        lane     = 3'd0;
        previous = 16'd0;
        slot     = 2'd0;

        if (is_restart) begin
            lanes = 3'd1;
        end

        // The record, then the stored run behind it
        if (is_in_order) begin
            lanes       = run + 3'd1;
            lane_gap[0] = 6'd1;
            for (int i = 0; i < SLOTS; i++) begin
                slot = expected[1:0] + 2'(i + 1);
                if (3'(i) < run) begin
                    lane_window[i+1]     = 1'b1;
                    lane_slot[i+1]       = slot;
                    lane_gap[i+1]        = 6'd1;
                    released_slots[slot] = 1'b1;
                end
            end
        end

        // Stored records in order, then the record, with offsets from expected - 1
        if (is_overflow) begin
            for (int i = 0; i < SLOTS; i++) begin
                slot = expected[1:0] + 2'(i + 1);
                if (following[i]) begin
                    lane_window[lane]    = 1'b1;
                    lane_slot[lane]      = slot;
                    lane_gap[lane]       = 6'(16'(i + 2) - previous);
                    released_slots[slot] = 1'b1;
                    previous             = 16'(i + 2);
                    lane                 = lane + 3'd1;
                end
            end
            // The gap is above 63 when distance + 1 - previous is, with previous at most 5
            if (distance[15:7] != 9'd0 || distance[6:0] > 7'd62 + 7'(previous)) begin
                lane_gap_reset[lane] = 1'b1;
            end else begin
                lane_gap[lane] = distance[5:0] + 6'd1 - 6'(previous);
            end
            lanes = lane + 3'd1;
        end
    end

    assign decide_valid     = is_restart | is_in_order | is_overflow;
    assign decide_channel   = use_op.channel;
    assign decide_profile   = profile;
    assign decide_timestamp = use_op.timestamp;
    assign decide_restart   = is_restart;
    assign decide_direct    = is_restart | is_in_order | (is_overflow & slot_valid == 4'd0);
    assign decide_lanes     = lanes;
    assign decide_lane_window    = lane_window;
    assign decide_lane_gap_reset = lane_gap_reset;

    for (genvar l = 0; l < 5; l++) begin : g_lane
        assign decide_lane_slot[2*l +: 2] = lane_slot[l];
        assign decide_lane_gap[6*l +: 6]  = lane_gap[l];
    end

    // Loss count: additions saturate at 127, then a subtract stops at 0
    logic       command_disable;
    logic       command_subtract;
    logic [6:0] subtract_count;
    logic [9:0] overflow_sum;
    logic [9:0] overflow_total;
    logic [9:0] restart_sum;
    logic       loss_large;
    logic [9:0] loss_sum;
    logic [6:0] record_loss;
    logic [6:0] command_loss;
    logic [6:0] command_result;
    logic [6:0] loss_new;

    assign command_disable  = use_command & use_op.write & !use_op.timestamp[0];
    assign command_subtract = use_command & use_op.write & use_op.subtract;
    assign subtract_count   = use_op.timestamp[22:16];

    // Overflow: loss + distance[7:0] - stored records, formed beside the
    // distance as one sum of four operands, with 256 added back where the low
    // byte of the subtraction borrows. This keeps the distance's carry chain
    // out of the count, which closes the context write in the decision cycle.
    assign overflow_sum   = 10'(loss) + 10'(use_op.number[7:0]) - 10'(expected[7:0]) - 10'(stored_count);
    assign overflow_total = (use_op.number[7:0] < expected[7:0]) ? overflow_sum + 10'd256 : overflow_sum;
    assign restart_sum    = 10'(loss) + 10'(stored_count);

    // An overflow of 256 or more saturates whatever the window held
    always_comb begin
        loss_sum   = 10'(loss);
        loss_large = 1'b0;
        if (is_restart) begin
            loss_sum = restart_sum;
        end
        if (is_overflow) begin
            loss_sum   = overflow_total;
            loss_large = distance[15:8] != 8'd0;
        end
    end

    assign record_loss = (loss_large || loss_sum > 10'd127) ? 7'd127 : loss_sum[6:0];

    // Commands take no record's distance, so their count is formed apart
    assign command_loss   = (command_disable && restart_sum > 10'd127) ? 7'd127 :
                            command_disable ? restart_sum[6:0] : loss;
    assign command_result = (command_loss > subtract_count) ? command_loss - subtract_count : 7'd0;

    always_comb begin
        loss_new = record_loss;
        if (command_disable) begin
            loss_new = command_loss;
        end
        if (command_subtract) begin
            loss_new = command_result;
        end
    end

    // New context word
    logic [15:0]             expected_new;
    logic [SLOTS-1:0]        slot_valid_new;
    logic                    initialized_new;
    logic                    enable_new;
    logic [PROFILE_BITS-1:0] profile_new;
    logic [31:0]             context_new;

    always_comb begin
        expected_new    = expected;
        slot_valid_new  = slot_valid;
        initialized_new = initialized;
        enable_new      = enable;
        profile_new     = profile;

        if (is_restart | is_overflow) begin
            expected_new    = use_op.number + 16'd1;
            slot_valid_new  = 4'd0;
            initialized_new = 1'b1;
        end

        if (is_in_order) begin
            expected_new   = use_op.number + 16'd1 + 16'(run);
            slot_valid_new = slot_valid & ~released_slots;
        end

        if (is_store) begin
            slot_valid_new[use_op.number[1:0]] = 1'b1;
        end

        if (use_command && use_op.write) begin
            enable_new  = use_op.timestamp[0];
            profile_new = use_op.timestamp[3:1];
        end

        // Disabling discards the window, so the next enable starts with a restart
        if (command_disable) begin
            expected_new    = 16'd0;
            slot_valid_new  = 4'd0;
            initialized_new = 1'b0;
        end
    end

    assign context_new = {expected_new, slot_valid_new, initialized_new, enable_new, profile_new, loss_new};

    // Records held in the window, over all channels
    logic [11:0] stored_total;
    logic [2:0]  stored_removed;

    always_comb begin
        stored_removed = 3'd0;
        if (is_restart | is_overflow | command_disable) begin
            stored_removed = stored_count;
        end
        if (is_in_order) begin
            stored_removed = run;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stored_total <= 12'd0;
        end else if (op_valid[USE]) begin
            stored_total <= stored_total + 12'(is_store) - 12'(stored_removed);
        end
    end

    // Context write and its history
    logic        write_store;
    logic        write_release;
    logic [2:0]  write_stored_before;
    logic [1:0]  write_slot;
    logic [15:0] write_timestamp;
    logic        history_moving;
    logic        history_clock;

    always_comb begin
        history_moving = op_valid[USE];
        for (int stage = WRITE; stage < LAST; stage++) begin
            history_moving = history_moving | history_valid[stage];
        end
    end

    clock_gate u_history_gate (
        .clk         (clk),
        .enable      (history_moving | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (history_clock)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int stage = WRITE; stage <= LAST; stage++) begin
                history_valid[stage] <= 1'b0;
            end
            write_store   <= 1'b0;
            write_release <= 1'b0;
        end else begin
            history_valid[WRITE] <= op_valid[USE];
            for (int stage = WRITE + 1; stage <= LAST; stage++) begin
                history_valid[stage] <= history_valid[stage-1];
            end
            write_store   <= is_store;
            write_release <= (is_in_order && run != 3'd0) || (is_overflow && stored_count != 3'd0);
        end
    end

    always_ff @(posedge history_clock) begin
        history_channel[WRITE] <= use_op.channel;
        history_word[WRITE]    <= context_new;
        write_stored_before    <= stored_count;
        write_slot             <= use_op.number[1:0];
        write_timestamp        <= use_op.timestamp[15:0];
        for (int stage = WRITE + 1; stage <= LAST; stage++) begin
            history_channel[stage] <= history_channel[stage-1];
            history_word[stage]    <= history_word[stage-1];
        end
    end

    // Context sweep after reset
    logic [CHANNEL_BITS-1:0] sweep_channel;

    assign sweep_last = sweep_active && sweep_channel == CHANNEL_BITS'(CHANNELS - 1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sweep_active  <= 1'b1;
            sweep_channel <= '0;
            core_ready    <= 1'b0;
        end else if (sweep_active) begin
            sweep_channel <= sweep_channel + 1'b1;
            if (sweep_last) begin
                sweep_active <= 1'b0;
                core_ready   <= 1'b1;
            end
        end
    end

    // Context SRAM write
    assign ctx_write_enable  = sweep_active | history_valid[WRITE];
    assign ctx_write_address = sweep_active ? sweep_channel : history_channel[WRITE];
    assign ctx_write_data    = sweep_active ? 32'd0 : history_word[WRITE];
    assign ctx_write_mask    = 32'hFFFF_FFFF;

    // Stored records of each channel, written with the context word
    // The counts are kept as three 512-bit planes, so that the port's lookup is
    // three one-bit selects. The sweep clears every count, so they need no reset.
    localparam int GROUPS      = 16;
    localparam int GROUP_BITS  = $clog2(GROUPS);
    localparam int GROUP_SIZE  = CHANNELS / GROUPS;
    localparam int MEMBER_BITS = CHANNEL_BITS - GROUP_BITS;

    logic [2:0][CHANNELS-1:0] stored_bits;
    logic [2:0]               write_stored_after;
    logic [2:0]               stored_written;

    always_comb begin
        write_stored_after = 3'd0;
        for (int i = 0; i < SLOTS; i++) begin
            write_stored_after = write_stored_after + 3'(history_word[WRITE][12+i]);
        end
    end

    assign stored_written = sweep_active ? 3'd0 : write_stored_after;

    for (genvar g = 0; g < GROUPS; g++) begin : g_stored
        logic group_clock;

        clock_gate u_stored_gate (
            .clk         (clk),
            .enable      (ctx_write_enable && ctx_write_address[CHANNEL_BITS-1:MEMBER_BITS] == GROUP_BITS'(g)),
            .test_enable (scan_en),
            .gated_clk   (group_clock)
        );

        always_ff @(posedge group_clock) begin
            for (int m = 0; m < GROUP_SIZE; m++) begin
                if (ctx_write_address[MEMBER_BITS-1:0] == MEMBER_BITS'(m)) begin
                    for (int b = 0; b < 3; b++) begin
                        stored_bits[b][g*GROUP_SIZE+m] <= stored_written[b];
                    end
                end
            end
        end
    end

    // Charge of the port record: what its channel holds, from the context word
    // in the write stage if that is its channel, plus one for each op of its
    // channel ahead of it, since each of those may store one more record before
    // this one is decided. The count shows a context write from the next cycle.
    logic [2:0] port_base;
    logic [2:0] port_ahead;
    logic [2:0] port_charge;
    logic [2:0] op_charge [READ:USE-1];

    always_comb begin
        for (int b = 0; b < 3; b++) begin
            port_base[b] = stored_bits[b][port_channel];
        end
        if (history_valid[WRITE] && history_channel[WRITE] == port_channel) begin
            port_base = write_stored_after;
        end
        port_ahead = 3'd0;
        for (int stage = READ; stage <= USE; stage++) begin
            if (op_valid[stage] && op[stage].channel == port_channel) begin
                port_ahead = port_ahead + 3'd1;
            end
        end
        port_charge = (4'(port_base) + 4'(port_ahead) > 4'(SLOTS)) ? 3'(SLOTS) : port_base + port_ahead;
    end

    always_ff @(posedge op_clock) begin
        op_charge[READ] <= port_charge;
        for (int stage = READ + 1; stage < USE; stage++) begin
            op_charge[stage] <= op_charge[stage-1];
        end
    end

    // Channels holding at least k stored records, k = 1 to 4, counted at the context write
    logic [CHANNEL_BITS:0] level_count [1:SLOTS];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int k = 1; k <= SLOTS; k++) begin
                level_count[k] <= '0;
            end
        end else if (history_valid[WRITE]) begin
            for (int k = 1; k <= SLOTS; k++) begin
                level_count[k] <= level_count[k] + (CHANNEL_BITS + 1)'(write_stored_after >= 3'(k))
                                  - (CHANNEL_BITS + 1)'(write_stored_before >= 3'(k));
            end
        end
    end

    // Most records that any one channel holds, the write stage's channel included
    logic [2:0] level;

    always_comb begin
        level = 3'd0;
        for (int k = 1; k <= SLOTS; k++) begin
            if (level_count[k] != '0) begin
                level = 3'(k);
            end
        end
        if (history_valid[WRITE] && write_stored_after > level) begin
            level = write_stored_after;
        end
    end

    // Window store and release read, both from CONTEXT_WRITE
    assign win0_write_enable = write_store & !write_slot[1];
    assign win1_write_enable = write_store & write_slot[1];
    assign win_write_address = history_channel[WRITE];
    assign win_write_data    = {write_timestamp, write_timestamp};
    assign win_write_mask    = write_slot[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;
    assign win_read_enable   = write_release;
    assign win_read_address  = history_channel[WRITE];

    // Command reply: the channel word as read, before the command changes it
    logic [31:0] reply_word;
    logic        reply_clock;

    assign reply_word = {9'd0, loss, 4'd0, slot_valid, 3'd0, initialized, profile, enable};

    // Reply register gate
    clock_gate u_reply_gate (
        .clk         (clk),
        .enable      (use_command | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (reply_clock)
    );

    always_ff @(posedge reply_clock) begin
        if (!rst_n) begin
            chan_rdata <= 32'd0;
        end else begin
            chan_rdata <= reply_word;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chan_busy    <= 1'b0;
            chan_ack     <= 1'b0;
            command_done <= 1'b0;
        end else begin
            if (take_command) begin
                chan_busy <= 1'b1;
            end
            if (use_command) begin
                chan_ack     <= 1'b1;
                command_done <= 1'b1;
            end
            if (chan_ack && !chan_req) begin
                chan_ack <= 1'b0;
            end
            if (chan_busy && command_done && !chan_ack) begin
                chan_busy    <= 1'b0;
                command_done <= 1'b0;
            end
        end
    end

    // Ready: spacing, waiting request, and room in the pool for every record in flight
    localparam int HOLD_BITS = $clog2(ISSUE_INTERVAL + 1);

    logic [HOLD_BITS-1:0] hold;
    logic [HOLD_BITS-1:0] hold_new;
    logic [3:0]           in_flight;
    logic [5:0]           releases;
    logic [5:0]           need           [0:SLOTS];
    logic [5:0]           need_accepting [0:SLOTS];
    logic [SLOTS:0]       fits;
    logic [SLOTS:0]       fits_accepting;
    logic [2:0]           port_selected;
    logic                 room;
    logic                 room_accepting;

    always_comb begin
        if (accept) begin
            hold_new = HOLD_BITS'(ISSUE_INTERVAL - 1);
        end else if (hold != '0) begin
            hold_new = hold - 1'b1;
        end else begin
            hold_new = '0;
        end
    end

    // Each record not yet decided adds itself and what its channel may release:
    // the exact count at the decision, and before it the charge found at the
    // port. The next record and one being accepted are of unknown channels, so
    // each is charged the most that any channel holds. Together the records
    // release no more than the windows hold.
    always_comb begin
        in_flight = 4'd1 + 4'(port_valid);
        releases  = 6'(level);
        for (int stage = READ; stage < USE; stage++) begin
            if (op_valid[stage] && !op[stage].command) begin
                in_flight = in_flight + 4'd1;
                releases  = releases + 6'(op_charge[stage]);
            end
        end
        if (use_record) begin
            in_flight = in_flight + 4'd1;
            releases  = releases + 6'(stored_count);
        end
    end

    // The port record's charge and rec_valid come late, so they only select
    // among the outcomes: need[c] for a port charge of c, and need_accepting[c]
    // with a record being accepted as well
    always_comb begin
        for (int c = 0; c <= SLOTS; c++) begin
            if (12'(releases) + 12'(c) > stored_total) begin
                need[c] = 6'(in_flight) + 6'(stored_total);
            end else begin
                need[c] = 6'(in_flight) + releases + 6'(c);
            end
            if (12'(releases) + 12'(c) + 12'(level) > stored_total) begin
                need_accepting[c] = 6'(in_flight) + 6'd1 + 6'(stored_total);
            end else begin
                need_accepting[c] = 6'(in_flight) + 6'd1 + releases + 6'(c) + 6'(level);
            end
        end
    end

    for (genvar c = 0; c <= SLOTS; c++) begin : g_room
        assign fits[c]           = 6'(pool_free) >= need[c];
        assign fits_accepting[c] = 6'(pool_free) >= need_accepting[c];
    end

    assign port_selected  = port_valid ? port_charge : 3'd0;
    assign room           = fits[port_selected];
    assign room_accepting = fits_accepting[port_selected];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold      <= '0;
            rec_ready <= 1'b0;
        end else begin
            hold      <= hold_new;
            rec_ready <= (core_ready | sweep_last) && hold_new == '0 && !command_waiting
                         && (accept ? room_accepting : room);
        end
    end

endmodule
