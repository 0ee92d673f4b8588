// Partition power windows

`timescale 1ns/1ps

module power_phase_tb;

    localparam real HALF_PERIOD = 0.45211;
    localparam int GROUPS = 256;
    localparam int WINDOW_FIRST = 16;
    localparam int WINDOW_LAST = 240;
    localparam int DRAIN = 24;

    // Clocks as the top makes them, with clk_h and clk_q rising on clk_f edges
    logic clk_f_root = 1'b0;
    logic clk_f_gated = 1'b0;
    logic clk_h = 1'b0;
    logic clk_q = 1'b0;

    logic        reset = 1'b1;
    logic [47:0] in_data = '0;
    logic        in_valid = 1'b0;
    logic [23:0] ring_in_x = '0;
    logic [31:0] ring_in_xx2 = '0;
    logic        ring_in_valid = 1'b0;
    logic [63:0] coef_a_data = '0;
    logic [63:0] coef_b_data = '0;
    logic        coef_word = 1'b0;
    logic        coef_load_a = 1'b0;
    logic        coef_load_b = 1'b0;
    logic        ctl_swap = 1'b0;
    logic [1:0]  ctl_take = '0;

    wire  [23:0] ring_out_x;
    wire  [31:0] ring_out_xx2;
    wire         ring_out_valid;
    wire  [27:0] out_a_data;
    wire  [27:0] out_b_data;
    wire         out_valid;
    wire  [1:0]  scan_out;

    dpd_phase dut (
        .clk_f          (clk_f_gated),
        .clk_h          (clk_h),
        .clk_q          (clk_q),
        .rst_f          (reset),
        .rst_h          (reset),
        .rst_q          (reset),
        .in_data        (in_data),
        .in_valid       (in_valid),
        .ring_in_x      (ring_in_x),
        .ring_in_xx2    (ring_in_xx2),
        .ring_in_valid  (ring_in_valid),
        .ring_out_x     (ring_out_x),
        .ring_out_xx2   (ring_out_xx2),
        .ring_out_valid (ring_out_valid),
        .out_a_data     (out_a_data),
        .out_b_data     (out_b_data),
        .out_valid      (out_valid),
        .coef_a_data    (coef_a_data),
        .coef_b_data    (coef_b_data),
        .coef_word      (coef_word),
        .coef_load_a    (coef_load_a),
        .coef_load_b    (coef_load_b),
        .ctl_swap_a     (ctl_swap),
        .ctl_swap_b     (ctl_swap),
        .ctl_take       (ctl_take),
        .scan_en        (1'b0),
        .scan_in        (2'b00),
        .scan_out       (scan_out)
    );

    // Workload vectors: {slot, valid, data} for each group, and the first set
    logic [391:0] groups [0:GROUPS-1];
    logic [63:0]  coefficients [0:3];

    string window;
    string saif;
    bit    gate_forced_open = 0;
    int    burst;
    int    edge_count = 0;
    int    group = 0;
    int    valid_outputs = 0;
    bit    valid_h = 0;
    int    drain = DRAIN;
    bit    gate_enable = 1;
    int    window_start = -1;
    int    window_end = -1;
    realtime start_time;

    initial begin
        if (!$value$plusargs("window=%s", window) || !(window inside {"load", "idle", "idle_open"}))
            $fatal(1, "power_phase_tb: +window=load|idle|idle_open needed");
        if (!$value$plusargs("saif=%s", saif))
            $fatal(1, "power_phase_tb: +saif=FILE needed");
        $readmemh("tests/cases/workload/groups.hex", groups);
        $readmemh("tests/cases/workload/coef.hex", coefficients);
        if (groups[GROUPS-1] == '0 || coefficients[3] == '0)
            $fatal(1, "power_phase_tb: the workload vectors did not load");
        gate_forced_open = window == "idle_open";
        burst = window == "load" ? GROUPS : 32;
        $display("power_phase_tb: window %s, burst of %0d groups", window, burst);
    end

    // Step the clocks every half period and change inputs between rising edges
    always begin
        #(HALF_PERIOD);
        clk_f_root = 1'b1;
        clk_f_gated = gate_enable;
        clk_h = edge_count % 2 == 0;
        clk_q = edge_count % 4 <= 1;
        #(HALF_PERIOD);
        clk_f_root = 1'b0;
        clk_f_gated = 1'b0;
        after_edge();
        edge_count++;
    end

    // Track the gate as the top does: valid_h, then a drain of 24 edges
    task automatic update_gate();
        if (edge_count % 2 == 0)
            valid_h = in_valid;
        if (valid_h || reset)
            drain = DRAIN;
        else if (drain > 0)
            drain--;
        gate_enable = gate_forced_open || reset || valid_h || drain > 0;
    endtask

    // Present the inputs for the cycle that ends at the next rising edge
    task automatic after_edge();
        if (out_valid === 1'b1)
            valid_outputs++;
        update_gate();
        ring_in_x = ring_out_x;
        ring_in_xx2 = ring_out_xx2;
        ring_in_valid = ring_out_valid;
        ctl_swap = 1'b0;

        // reset, then one coefficient set into both shadow banks on clk_q
        if (edge_count == 16)
            reset = 1'b0;
        if (edge_count % 4 == 0 && edge_count >= 20 && edge_count < 28) begin
            coef_word = edge_count >= 24;
            coef_load_a = 1'b1;
            coef_load_b = 1'b1;
            coef_a_data = coefficients[coef_word];
            coef_b_data = coefficients[2 + coef_word];
        end else if (edge_count % 4 == 0) begin
            coef_load_a = 1'b0;
            coef_load_b = 1'b0;
        end
        if (edge_count == 33)
            ctl_swap = 1'b1;

        // take strobes for the two cycles after each clk_h edge
        ctl_take = edge_count % 2 == 0 ? 2'b01 : 2'b10;

        // a new group after each clk_h edge from edge 40 on
        if (edge_count % 2 == 0 && edge_count >= 40) begin
            if (group < burst) begin
                in_data = {groups[group][215:192], groups[group][23:0]};
                in_valid = groups[group][384];
            end else begin
                in_data = '0;
                in_valid = 1'b0;
            end
            group++;
        end
        schedule_window();
    endtask

    // Dump activity over the window only
    task automatic schedule_window();
        if (window_start < 0) begin
            if (window == "load" && group == WINDOW_FIRST + 1)
                window_start = edge_count + 2;
            if (window != "load" && group == burst + 1)
                window_start = edge_count + 2 * DRAIN + 16;
            if (window_start >= 0)
                window_end = window_start + 2 * (WINDOW_LAST - WINDOW_FIRST);
        end
        if (edge_count == window_start) begin
            $display("power_phase_tb: window from edge %0d (%0.3f ns), gate %s, %0d valid outputs so far",
                     edge_count, $realtime, gate_enable ? "open" : "closed", valid_outputs);
            start_time = $realtime;
            $dumpfile(saif);
            $dumpvars(0, dut);
        end
        if (edge_count == window_end) begin
            $display("power_phase_tb: window to edge %0d (%0.3f ns), %0.3f ns long, gate %s, %0d valid outputs",
                     edge_count, $realtime, (window_end - window_start) * 2 * HALF_PERIOD,
                     gate_enable ? "open" : "closed", valid_outputs);
            $display("WINDOW_NS %0.3f %0.3f", start_time, $realtime);
            $display("POWER BENCH DONE");
            $finish;
        end
    endtask

endmodule
