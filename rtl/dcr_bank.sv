// Differential clock-recovery bank, 512 channels
module dcr_bank #(
    parameter int ISSUE_INTERVAL = 2
) (
    // Core clock and reset (west)
    input  logic        clk,
    input  logic        rst_n,

    // Records from the packet classifier (west)
    input  logic        rec_valid,
    output logic        rec_ready,
    input  logic [63:0] rec_data,

    // Frequency words to the clock synthesizers (east)
    output logic        freq_valid,
    output logic [8:0]  freq_channel,
    output logic [31:0] freq_word,

    // AXI4-Lite registers (south)
    input  logic        axi_clk,
    input  logic        axi_aresetn,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic [2:0]  s_axi_awprot,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    input  logic [2:0]  s_axi_arprot,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    // Scan (south); chains are stitched after synthesis
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

endmodule
