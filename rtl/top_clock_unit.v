// Clock unit

module top_clock_unit (
    input  wire       clk_f,
    input  wire       sync,
    input  wire       scan_mode,
    input  wire       up_valid,
    input  wire       rst_f,
    input  wire       rst_h,
    input  wire       capture_clock_request,
    output wire       clk_f_root,
    output wire       clk_f_gated,
    output wire       clk_h,
    output wire       clk_q,
    output wire       clk_h_capture,
    output reg        phase_h,
    output reg        phase_q,
    output reg  [1:0] ctl_take,
    output wire       clock_on
);

    // Match clk_f to the divided clocks' mux
    clock_mux u_mux_f (
        .clk_main   (clk_f),
        .clk_bypass (clk_f),
        .bypass     (scan_mode),
        .clk_out    (clk_f_root)
    );

    // Synchronize sync and find its rise
    wire sync_level;
    reg  sync_last;

    sync_2ff u_sync (
        .clk      (clk_f_root),
        .data_in  (sync),
        .data_out (sync_level)
    );

    always @(posedge clk_f_root) begin
        sync_last <= sync_level;
    end

    wire sync_rise = sync_level & !sync_last;

    // Run a lead counter one cycle ahead of the dividers
    // State 0 makes clk_h and clk_q rise together at the next edge, and state 3 holds both low.
    // Nothing here is reset, so rst_n never moves the phase that sync has set.
    reg  [1:0] lead;
    reg  [2:0] align;
    wire       align_start = sync_rise && (align == 3'd0);
    wire       saturate    = align_start || align[0] || align[1];
    wire [1:0] lead_step   = (saturate && lead == 2'd3) ? 2'd3 : lead + 2'd1;
    wire [1:0] lead_next   = (align == 3'b100) ? 2'd0 : lead_step;

    always @(posedge clk_f_root) begin
        lead <= lead_next;
    end

    // Count up to state 3 and wait there, then release both clocks 6 edges after the first stage saw sync
    // Three steps reach state 3 from any state, so an aligned chain never waits. The shift register
    // clears itself while sync is low, so an unknown start settles at the first sync.
    always @(posedge clk_f_root) begin
        align <= {align[1:0], align_start};
    end

    // Divide on the clk_f pin
    // The flops take the pin ahead of u_mux_f, because clk_f is delayed there to match their clock-to-output.
    reg clk_h_divider;
    reg clk_q_divider;

    always @(posedge clk_f) begin
        clk_h_divider <= !lead[0];
        clk_q_divider <= !lead[1];
    end

    clock_mux u_mux_h (
        .clk_main   (clk_h_divider),
        .clk_bypass (clk_f),
        .bypass     (scan_mode),
        .clk_out    (clk_h)
    );

    clock_mux u_mux_q (
        .clk_main   (clk_q_divider),
        .clk_bypass (clk_f),
        .bypass     (scan_mode),
        .clk_out    (clk_q)
    );

    // Flag the cycle before each divided rising edge
    always @(posedge clk_f_root) begin
        phase_h <= lead[0] && !lead_next[0];
        phase_q <= lead[1] && !lead_next[1];
    end

    // Take strobes for the two cycles after a clk_h rise
    always @(posedge clk_f_root) begin
        ctl_take[0] <= phase_h;
        ctl_take[1] <= ctl_take[0];
    end

    // Register up_valid beside the gate
    reg valid_h;

    always @(posedge clk_h) begin
        if (rst_h)
            valid_h <= 1'b0;
        else
            valid_h <= up_valid;
    end

    // Count down the drain after the last valid group
    // drain_open is drain_count != 0 in a register of its own, so valid_h meets only one OR before the gate.
    reg [4:0] drain_count;
    reg       drain_open;
    wire      drain_load = valid_h || rst_f;

    always @(posedge clk_f_root) begin
        if (drain_load)
            drain_count <= 5'd24;
        else if (drain_count != 5'd0)
            drain_count <= drain_count - 5'd1;
    end

    always @(posedge clk_f_root) begin
        drain_open <= drain_load || (drain_count > 5'd1);
    end

    assign clock_on = valid_h || drain_open || rst_f;

    // Gate the partitions' clk_f
    clock_gate u_gate_f (
        .clk         (clk_f_root),
        .enable      (clock_on),
        .test_enable (scan_mode),
        .gated_clk   (clk_f_gated)
    );

    // Gate the capture SRAMs' clk_h
    clock_gate u_gate_cap (
        .clk         (clk_h),
        .enable      (capture_clock_request || rst_h),
        .test_enable (scan_mode),
        .gated_clk   (clk_h_capture)
    );

endmodule
