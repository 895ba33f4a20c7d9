// Shared sizes and pipeline stage numbers
package dcr_pkg;

    localparam int CHANNELS      = 512;
    localparam int CHANNEL_BITS  = 9;
    localparam int PROFILES      = 8;
    localparam int PROFILE_BITS  = 3;

    // Stage numbers counted from the record port register (cycle 0)
    localparam int CONTEXT_READ  = 1;
    localparam int CONTEXT_USE   = 3;
    localparam int CONTEXT_WRITE = 4;
    localparam int STATE_READ    = 4;
    localparam int STATE_USE     = 6;
    localparam int STATE_WRITE   = 22;

    // Pending pool entries by issue interval
    function automatic int pool_entries(int interval);
        return (interval == 1) ? 14 : (interval == 2) ? 18 : 26;
    endfunction

endpackage
