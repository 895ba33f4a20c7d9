// Core side of the channel port for the axi_regs unit test.
// It keeps enable, profile and loss count of every channel, takes a request only when
// it shows neither busy nor acknowledge, answers after a set number of cycles and
// checks the request side of the four-phase protocol. A reset clears the context and
// holds core_ready low for a short sweep.
module core_responder #(
    parameter int SWEEP_CYCLES = 40
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        chan_req,
    input  logic        chan_write,
    input  logic        chan_subtract,
    input  logic [8:0]  chan_channel,
    input  logic [31:0] chan_wdata,
    output logic        chan_ack,
    output logic        chan_busy,
    output logic [31:0] chan_rdata,
    output logic        core_ready,

    // Test controls
    input  logic [7:0]  latency,
    input  logic        hold_off,
    input  logic        loss_valid,
    input  logic [8:0]  loss_channel,

    // Observation
    output int          performed,
    output int          protocol_errors,
    output logic [8:0]  last_channel,
    output logic        last_write
);

    logic [31:0] context_word [512];

    logic        request_seen;
    logic        done;
    logic [7:0]  countdown;
    int          sweep;
    int          performed_count = 0;
    int          error_count = 0;

    logic        taken_write;
    logic        taken_subtract;
    logic [8:0]  taken_channel;
    logic [31:0] taken_wdata;

    function automatic logic [31:0] updated(input logic [31:0] old_word, input logic [31:0] data, input logic subtract);
        logic [6:0]  count;
        logic [31:0] word;
        count = old_word[22:16];
        if (subtract) begin
            count = count > data[22:16] ? count - data[22:16] : 7'd0;
        end
        word        = old_word;
        word[3:0]   = data[3:0];
        word[22:16] = count;
        return word;
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chan_ack     <= 1'b0;
            chan_busy    <= 1'b0;
            chan_rdata   <= '0;
            core_ready   <= 1'b0;
            request_seen <= 1'b0;
            done         <= 1'b0;
            countdown    <= '0;
            sweep        <= 0;
            for (int channel = 0; channel < 512; channel++) begin
                context_word[channel] <= '0;
            end
        end else begin
            request_seen <= chan_req;

            // Sweep after reset
            if (!core_ready) begin
                sweep <= sweep + 1;
                if (sweep == SWEEP_CYCLES - 1) begin
                    core_ready <= 1'b1;
                end
            end

            // Request side of the protocol
            if (chan_req && !request_seen && (chan_busy || chan_ack || !core_ready)) begin
                $display("ERROR responder: request raised with busy %0b ack %0b ready %0b", chan_busy, chan_ack, core_ready);
                error_count <= error_count + 1;
            end
            if (chan_req && chan_busy && !done && (chan_write != taken_write || chan_channel != taken_channel || chan_wdata != taken_wdata || chan_subtract != taken_subtract)) begin
                $display("ERROR responder: command changed while requested");
                error_count <= error_count + 1;
            end

            // Take, perform, acknowledge, release
            if (core_ready && chan_req && !chan_busy && !chan_ack && !hold_off) begin
                chan_busy      <= 1'b1;
                countdown      <= latency;
                taken_write    <= chan_write;
                taken_subtract <= chan_subtract;
                taken_channel  <= chan_channel;
                taken_wdata    <= chan_wdata;
            end
            if (chan_busy && !done) begin
                if (countdown != 0) begin
                    countdown <= countdown - 1;
                end else begin
                    chan_rdata   <= context_word[taken_channel];
                    chan_ack     <= 1'b1;
                    done         <= 1'b1;
                    performed_count <= performed_count + 1;
                    last_channel <= taken_channel;
                    last_write   <= taken_write;
                    if (taken_write) begin
                        context_word[taken_channel] <= updated(context_word[taken_channel], taken_wdata, taken_subtract);
                    end
                end
            end
            if (chan_ack && !chan_req) begin
                chan_ack <= 1'b0;
            end
            if (chan_busy && done && !chan_ack) begin
                chan_busy <= 1'b0;
                done      <= 1'b0;
            end

            // Loss counting (the test never aims it at a word that a command is writing)
            if (loss_valid && context_word[loss_channel][22:16] != 7'h7F) begin
                context_word[loss_channel][22:16] <= context_word[loss_channel][22:16] + 7'd1;
            end
        end
    end

    assign performed       = performed_count;
    assign protocol_errors = error_count;

endmodule
