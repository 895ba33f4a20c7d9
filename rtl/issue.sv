// Record issue: pending pool, same-channel scoreboard and state read addresses
//
// Decided records that can't issue at once wait in a pool kept in decision
// order. A decision's group is held in a register for one cycle and then joins
// the pool. Each cycle the oldest eligible entry issues: it is the oldest
// pending entry of its channel, its window data has arrived, and its channel's
// last issue is far enough back for the state write-back. Otherwise a new
// decision whose group begins with its own record issues that record directly.
// Every entry counts the cycles since its channel last issued, which also tells
// whether the state comes from the SRAM or from the write-back history.
module issue
    import dcr_pkg::*;
#(
    parameter int ISSUE_INTERVAL = 2,
    parameter int POOL_ENTRIES   = pool_entries(ISSUE_INTERVAL)
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    // Decision from the intake, valid in CONTEXT_USE
    input  logic                    decide_valid,
    input  logic [CHANNEL_BITS-1:0] decide_channel,
    input  logic [PROFILE_BITS-1:0] decide_profile,
    input  logic [31:0]             decide_timestamp,
    input  logic                    decide_restart,
    input  logic                    decide_direct,
    input  logic [2:0]              decide_lanes,
    input  logic [4:0]              decide_lane_window,
    input  logic [9:0]              decide_lane_slot,
    input  logic [29:0]             decide_lane_gap,
    input  logic [4:0]              decide_lane_gap_reset,
    output logic [$clog2(POOL_ENTRIES + 1)-1:0] pool_free,

    // Window read data, three cycles after the decision
    input  logic [63:0]             window_read_data,

    // Profiles from axi_regs
    input  logic [PROFILES*128-1:0] profile_table,

    // Issue to the filter, valid in STATE_READ
    output logic                    issue_valid,
    output logic [CHANNEL_BITS-1:0] issue_channel,
    output logic [31:0]             issue_timestamp,
    output logic                    issue_released,
    output logic                    issue_restart,
    output logic [5:0]              issue_gap,
    output logic                    issue_gap_reset,
    output logic                    issue_forward,
    output logic [23:0]             issue_q_phase,
    output logic [23:0]             issue_q_freq,
    output logic [23:0]             issue_meas_noise,
    output logic [23:0]             issue_init_var,
    output logic [31:0]             issue_nominal,

    // Read port of the phase, frequency and covariance SRAMs
    output logic                    state_read_enable,
    output logic [CHANNEL_BITS-1:0] state_read_address
);

    // A record waits while its channel issued fewer than WAIT_LIMIT cycles
    // before it, and takes the write-back history up to FORWARD_LIMIT
    localparam int WAIT_LIMIT    = STATE_WRITE - STATE_USE;
    localparam int FORWARD_LIMIT = STATE_WRITE - STATE_READ;
    localparam int AGE_MAX       = FORWARD_LIMIT + 1;
    localparam int AGE_BITS      = $clog2(AGE_MAX + 1);
    localparam int INDEX_BITS    = $clog2(POOL_ENTRIES);
    localparam int COUNT_BITS    = $clog2(POOL_ENTRIES + 1);
    localparam int LANES         = 5;

    typedef struct packed {
        logic [CHANNEL_BITS-1:0] channel;
        logic [PROFILE_BITS-1:0] profile;
        logic [31:0]             timestamp;
        logic                    released;
        logic                    restart;
        logic [5:0]              gap;
        logic                    gap_reset;
        logic [1:0]              slot;
        logic [1:0]              pending;
        logic [AGE_BITS-1:0]     age;
        logic                    head;
    } entry_t;

    // The entries are a packed array, so that synthesis keeps each one as
    // registers behind its own clock gate: written entry by entry under
    // separate clocks, an unpacked array becomes a memory that it can't map.
    logic   entry_valid [0:POOL_ENTRIES-1];
    entry_t [0:POOL_ENTRIES-1] entry;

    // Issue history: channel of the issue 1 to FORWARD_LIMIT cycles before the next one
    logic                    history_valid   [1:FORWARD_LIMIT];
    logic [CHANNEL_BITS-1:0] history_channel [1:FORWARD_LIMIT];

    assign history_valid[1]   = issue_valid;
    assign history_channel[1] = issue_channel;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int k = 2; k <= FORWARD_LIMIT; k++) begin
                history_valid[k] <= 1'b0;
            end
        end else begin
            for (int k = 2; k <= FORWARD_LIMIT; k++) begin
                history_valid[k] <= history_valid[k-1];
            end
        end
    end

    // A history channel is read only beside its valid bit, so each stage is
    // clocked only when the stage before it holds an issue
    for (genvar k = 2; k <= FORWARD_LIMIT; k++) begin : g_history
        logic history_clock;

        clock_gate u_history_gate (
            .clk         (clk),
            .enable      (history_valid[k-1]),
            .test_enable (scan_en),
            .gated_clk   (history_clock)
        );

        always_ff @(posedge history_clock) begin
            history_channel[k] <= history_channel[k-1];
        end
    end

    // Held group: the decision of the cycle before, joining the pool now
    logic                    held_valid;
    logic                    held_skip;
    logic [CHANNEL_BITS-1:0] held_channel;
    logic [PROFILE_BITS-1:0] held_profile;
    logic [31:0]             held_timestamp;
    logic                    held_restart;
    logic [2:0]              held_lanes;
    logic [4:0]              held_lane_window;
    logic [9:0]              held_lane_slot;
    logic [29:0]             held_lane_gap;
    logic [4:0]              held_lane_gap_reset;

    // Cycles since a channel issued, seen from an issue in the next cycle
    logic [AGE_BITS-1:0] decide_age;
    logic [AGE_BITS-1:0] held_age;

    always_comb begin
        decide_age = AGE_BITS'(AGE_MAX);
        held_age   = AGE_BITS'(AGE_MAX);
        for (int k = FORWARD_LIMIT; k >= 1; k--) begin
            if (history_valid[k] && history_channel[k] == decide_channel) begin
                decide_age = AGE_BITS'(k);
            end
            if (history_valid[k] && history_channel[k] == held_channel) begin
                held_age = AGE_BITS'(k);
            end
        end
    end

    // Eligible entries and the oldest of them
    logic [COUNT_BITS-1:0] count;
    logic                  eligible [0:POOL_ENTRIES-1];
    logic                  just_issued [0:POOL_ENTRIES-1];
    logic                  same_channel_pending;
    logic                  pick_entry;
    logic [INDEX_BITS-1:0] pick_index;
    logic                  slot_open;
    logic [1:0]            slot_wait;

    assign slot_open = slot_wait == 2'd0;

    // An entry is the oldest of its channel (head) by a bit that the pool
    // update writes from the channel compares of this cycle, so the compares
    // stay off the pick. The bit lags one cycle behind the issue of an older
    // entry of the channel, which costs nothing: that issue sets the entry's
    // age to 2, and it waits until WAIT_LIMIT anyway.
    logic head_now [0:POOL_ENTRIES-1];
    logic held_behind;

    always_comb begin
        held_behind = 1'b0;
        for (int i = 0; i < POOL_ENTRIES; i++) begin
            head_now[i] = 1'b1;
            for (int j = 0; j < i; j++) begin
                if (entry_valid[j] && entry[j].channel == entry[i].channel) begin
                    head_now[i] = 1'b0;
                end
            end
            if (entry_valid[i] && entry[i].channel == held_channel) begin
                held_behind = 1'b1;
            end
        end
    end

    always_comb begin
        same_channel_pending = 1'b0;
        for (int i = 0; i < POOL_ENTRIES; i++) begin
            just_issued[i] = issue_valid && issue_channel == entry[i].channel;
            eligible[i]    = entry_valid[i] && entry[i].head && entry[i].pending == 2'd0
                             && entry[i].age >= AGE_BITS'(WAIT_LIMIT) && !just_issued[i];
            if (entry_valid[i] && entry[i].channel == decide_channel) begin
                same_channel_pending = 1'b1;
            end
        end
        if (held_valid && held_channel == decide_channel) begin
            same_channel_pending = 1'b1;
        end
    end

    // Valid entries counted by a tree of adders: counted one entry after the
    // other, the chain of increments set the pool's critical path after routing
    logic [COUNT_BITS-1:0] partial_count [0:2*POOL_ENTRIES-2];

    always_comb begin
        for (int i = 0; i < POOL_ENTRIES; i++) begin
            partial_count[POOL_ENTRIES - 1 + i] = COUNT_BITS'(entry_valid[i]);
        end
        for (int k = POOL_ENTRIES - 2; k >= 0; k--) begin
            partial_count[k] = partial_count[2*k + 1] + partial_count[2*k + 2];
        end
        count = partial_count[0];
    end

    always_comb begin
        pick_entry = 1'b0;
        pick_index = '0;
        for (int i = POOL_ENTRIES - 1; i >= 0; i--) begin
            if (eligible[i]) begin
                pick_entry = slot_open;
                pick_index = INDEX_BITS'(i);
            end
        end
    end

    // Free entries, with the held group counted as taken
    logic [2:0] held_count;

    assign held_count = held_valid ? held_lanes - 3'(held_skip) : 3'd0;
    assign pool_free  = COUNT_BITS'(POOL_ENTRIES) - count - COUNT_BITS'(held_count);

    // A group that begins with its own record issues it directly when nothing older is eligible
    logic   take_new;
    entry_t direct_entry;

    assign take_new = slot_open && !pick_entry && decide_direct
                      && !same_channel_pending && decide_age >= AGE_BITS'(WAIT_LIMIT);

    always_comb begin
        direct_entry.channel   = decide_channel;
        direct_entry.profile   = decide_profile;
        direct_entry.timestamp = decide_timestamp;
        direct_entry.released  = 1'b0;
        direct_entry.restart   = decide_restart;
        direct_entry.gap       = decide_lane_gap[5:0];
        direct_entry.gap_reset = decide_lane_gap_reset[0];
        direct_entry.slot      = 2'd0;
        direct_entry.pending   = 2'd0;
        direct_entry.age       = decide_age;
        direct_entry.head      = 1'b1;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= decide_valid && !(take_new && decide_lanes == 3'd1);
        end
    end

    always_ff @(posedge clk) begin
        held_skip           <= take_new;
        held_channel        <= decide_channel;
        held_profile        <= decide_profile;
        held_timestamp      <= decide_timestamp;
        held_restart        <= decide_restart;
        held_lanes          <= decide_lanes;
        held_lane_window    <= decide_lane_window;
        held_lane_slot      <= decide_lane_slot;
        held_lane_gap       <= decide_lane_gap;
        held_lane_gap_reset <= decide_lane_gap_reset;
    end

    // Lanes of the held group as pool entries, window data two cycles on
    entry_t lane_entry [0:LANES-1];
    logic   lane_used  [0:LANES-1];

    always_comb begin
        logic [AGE_BITS-1:0] age;

        age = (held_age < AGE_BITS'(AGE_MAX)) ? held_age + 1'b1 : held_age;
        for (int l = 0; l < LANES; l++) begin
            lane_used[l]            = held_valid && 3'(l) < held_lanes && !(l == 0 && held_skip);
            lane_entry[l].channel   = held_channel;
            lane_entry[l].profile   = held_profile;
            lane_entry[l].timestamp = held_timestamp;
            lane_entry[l].released  = held_lane_window[l];
            lane_entry[l].restart   = held_restart && !held_lane_window[l];
            lane_entry[l].gap       = held_lane_gap[6*l +: 6];
            lane_entry[l].gap_reset = held_lane_gap_reset[l];
            lane_entry[l].slot      = held_lane_slot[2*l +: 2];
            lane_entry[l].pending   = held_lane_window[l] ? 2'd2 : 2'd0;
            lane_entry[l].age       = age;
            lane_entry[l].head      = 3'(l) == 3'(held_skip) && !held_behind;
        end
    end

    // Pool update: close the gap of the pick, age, load window data, append the lanes
    logic   next_valid [0:POOL_ENTRIES-1];
    entry_t next_entry [0:POOL_ENTRIES-1];

    always_comb begin
        logic                  from_above;
        entry_t                kept;
        logic                  kept_valid;
        logic                  kept_issued;
        logic [COUNT_BITS-1:0] base;
        logic [COUNT_BITS:0]   position;
        logic [15:0]           window_word;

        for (int i = 0; i < POOL_ENTRIES; i++) begin
            from_above = pick_entry && INDEX_BITS'(i) >= pick_index;
            if (from_above && i + 1 < POOL_ENTRIES) begin
                kept        = entry[i+1];
                kept.head   = head_now[i+1];
                kept_valid  = entry_valid[i+1];
                kept_issued = just_issued[i+1];
            end else if (from_above) begin
                kept        = entry[i];
                kept_valid  = 1'b0;
                kept_issued = 1'b0;
            end else begin
                kept        = entry[i];
                kept.head   = head_now[i];
                kept_valid  = entry_valid[i];
                kept_issued = just_issued[i];
            end

            if (kept_issued) begin
                kept.age = AGE_BITS'(2);
            end else if (kept.age < AGE_BITS'(AGE_MAX)) begin
                kept.age = kept.age + 1'b1;
            end

            // Window data arrive in the cycle in which pending is 1
            case (kept.slot)
                2'd0:    window_word = window_read_data[15:0];
                2'd1:    window_word = window_read_data[31:16];
                2'd2:    window_word = window_read_data[47:32];
                default: window_word = window_read_data[63:48];
            endcase
            if (kept.pending == 2'd1) begin
                kept.timestamp = {16'd0, window_word};
            end
            if (kept.pending != 2'd0) begin
                kept.pending = kept.pending - 1'b1;
            end

            next_valid[i] = kept_valid;
            next_entry[i] = kept;
        end

        base = count - COUNT_BITS'(pick_entry);
        for (int l = 0; l < LANES; l++) begin
            position = (COUNT_BITS + 1)'(base) + (COUNT_BITS + 1)'(l) - (COUNT_BITS + 1)'(held_skip);
            for (int i = 0; i < POOL_ENTRIES; i++) begin
                if (lane_used[l] && position == (COUNT_BITS + 1)'(i)) begin
                    next_valid[i] = 1'b1;
                    next_entry[i] = lane_entry[l];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < POOL_ENTRIES; i++) begin
                entry_valid[i] <= 1'b0;
            end
        end else begin
            for (int i = 0; i < POOL_ENTRIES; i++) begin
                entry_valid[i] <= next_valid[i];
            end
        end
    end

    // Entry clocks
    // An entry takes a new value only if it or the entry above it is valid
    // (it keeps, ages or closes the gap) or a held group is there to append
    // (every lane needs held_valid); otherwise its next valid bit is 0 and its
    // fields are read nowhere, so its clock stops. The enables come straight
    // from registers. The workload never fills the pool.
    for (genvar i = 0; i < POOL_ENTRIES; i++) begin : g_entry
        logic entry_enable;
        logic entry_clock;

        if (i + 1 < POOL_ENTRIES) begin : g_inner
            assign entry_enable = held_valid | entry_valid[i] | entry_valid[i+1];
        end else begin : g_last
            assign entry_enable = held_valid | entry_valid[i];
        end

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_enable),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry[i] <= next_entry[i];
        end
    end

    // Issue registers
    entry_t                  chosen;
    logic [AGE_BITS-1:0]     chosen_age;
    logic                    chosen_forward;
    logic                    issue_now;
    logic [PROFILE_BITS-1:0] issue_profile;
    logic [127:0]            issue_fields;
    logic                    issue_clock;

    assign issue_now = pick_entry | take_new;

    always_comb begin
        if (pick_entry) begin
            chosen = entry[pick_index];
        end else begin
            chosen = direct_entry;
        end
        chosen_age     = chosen.age;
        chosen_forward = chosen_age <= AGE_BITS'(FORWARD_LIMIT);
    end

    clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue_now | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (issue_clock)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid       <= 1'b0;
            state_read_enable <= 1'b0;
            slot_wait         <= 2'd0;
        end else begin
            issue_valid       <= issue_now;
            state_read_enable <= issue_now & !chosen_forward & !chosen.restart;
            if (issue_now) begin
                slot_wait <= 2'(ISSUE_INTERVAL - 1);
            end else if (slot_wait != 2'd0) begin
                slot_wait <= slot_wait - 1'b1;
            end
        end
    end

    always_ff @(posedge issue_clock) begin
        issue_channel    <= chosen.channel;
        issue_timestamp  <= chosen.timestamp;
        issue_released   <= chosen.released;
        issue_restart    <= chosen.restart;
        issue_gap        <= chosen.gap;
        issue_gap_reset  <= chosen.gap_reset;
        issue_forward    <= chosen_forward;
        issue_profile    <= chosen.profile;
    end

    // Profile fields by the registered profile number, sampled by the filter at the end of STATE_READ
    assign issue_fields     = profile_table[128*issue_profile +: 128];
    assign issue_q_phase    = issue_fields[23:0];
    assign issue_q_freq     = issue_fields[47:24];
    assign issue_meas_noise = issue_fields[71:48];
    assign issue_init_var   = issue_fields[95:72];
    assign issue_nominal    = issue_fields[127:96];

    assign state_read_address = issue_channel;

endmodule
