// Four-state start-up bench

`timescale 1ns/1ps

module xcheck_tb;

    localparam real CLK_F_HALF = 0.45211;
    localparam real CLK_CFG_HALF = 5.0;
    localparam int CYCLES = 600;

    logic         clk_f = 1'b0;
    logic         clk_cfg = 1'b0;
    logic         sync = 1'b0;
    logic         rst_n = 1'b1;
    logic         rst_cfg_n = 1'b1;
    logic [383:0] up_data = '0;
    logic         up_valid = 1'b0;
    logic         up_slot = 1'b0;
    logic [63:0]  adapt_in_data = '0;
    logic         adapt_in_valid = 1'b0;
    logic         adapt_out_ready = 1'b1;
    logic         cfg_req = 1'b0;
    logic         cfg_we = 1'b0;
    logic [11:0]  cfg_addr = '0;
    logic [31:0]  cfg_wdata = '0;

    wire          phase_h;
    wire          phase_q;
    wire [16:0]   scan_out;
    wire [223:0]  dac_a_data;
    wire          dac_a_valid;
    wire [223:0]  dac_b_data;
    wire          dac_b_valid;
    wire          adapt_in_ready;
    wire [63:0]   adapt_out_data;
    wire          adapt_out_valid;
    wire          cfg_ack;
    wire [31:0]   cfg_rdata;

    always #(CLK_F_HALF) clk_f = !clk_f;
    always #(CLK_CFG_HALF) clk_cfg = !clk_cfg;

    thetford_dpd dut (
        .clk_f           (clk_f),
        .clk_cfg         (clk_cfg),
        .sync            (sync),
        .rst_n           (rst_n),
        .rst_cfg_n       (rst_cfg_n),
        .phase_h         (phase_h),
        .phase_q         (phase_q),
        .scan_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (17'd0),
        .scan_out        (scan_out),
        .up_data         (up_data),
        .up_valid        (up_valid),
        .up_slot         (up_slot),
        .dac_a_data      (dac_a_data),
        .dac_a_valid     (dac_a_valid),
        .dac_b_data      (dac_b_data),
        .dac_b_valid     (dac_b_valid),
        .adapt_in_data   (adapt_in_data),
        .adapt_in_valid  (adapt_in_valid),
        .adapt_in_ready  (adapt_in_ready),
        .adapt_out_data  (adapt_out_data),
        .adapt_out_valid (adapt_out_valid),
        .adapt_out_ready (adapt_out_ready),
        .cfg_req         (cfg_req),
        .cfg_we          (cfg_we),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata)
    );

    // Watch every output that is not data
    int  checks = 0;
    int  unknown = 0;
    bit  watching = 0;

    task automatic check_controls(input string clock);
        logic [24:0] controls;
        controls = {phase_h, phase_q, dac_a_valid, dac_b_valid, adapt_in_ready,
                    adapt_out_valid, cfg_ack, scan_out};
        checks++;
        if (^controls === 1'bx) begin
            unknown++;
            if (unknown <= 10)
                $display("XCHECK FAIL at %0.3f ns (%s): phase_h %b phase_q %b dac_a_valid %b dac_b_valid %b adapt_in_ready %b adapt_out_valid %b cfg_ack %b scan_out %b",
                         $realtime, clock, phase_h, phase_q, dac_a_valid, dac_b_valid, adapt_in_ready,
                         adapt_out_valid, cfg_ack, scan_out);
        end
    endtask

    int  edges_watched = 0;

    always @(negedge clk_f)
        if (watching) begin
            check_controls("clk_f");
            edges_watched++;
        end

    always @(negedge clk_cfg)
        if (watching)
            check_controls("clk_cfg");

    // Register access over the four-phase handshake
    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
        int waited;
        @(negedge clk_cfg);
        cfg_we = write;
        cfg_addr = address;
        cfg_wdata = data;
        cfg_req = 1'b1;
        waited = 0;
        while (cfg_ack !== 1'b1 && waited < 40) begin
            @(negedge clk_cfg);
            waited++;
        end
        if (write)
            $display("xcheck_tb: write 0x%03h: acknowledge after %0d clk_cfg cycles", address, waited);
        else
            $display("xcheck_tb: read 0x%03h: acknowledge after %0d clk_cfg cycles, read data %h", address, waited, cfg_rdata);
        cfg_req = 1'b0;
        waited = 0;
        while (cfg_ack !== 1'b0 && waited < 40) begin
            @(negedge clk_cfg);
            waited++;
        end
    endtask

    // Library words over the input stream
    task automatic stream_words(input int count);
        int sent;
        sent = 0;
        while (sent < count) begin
            @(negedge clk_f);
            if (phase_q) begin
                adapt_in_data = {$urandom, $urandom};
                adapt_in_valid = 1'b1;
                @(posedge clk_f);
                if (adapt_in_ready === 1'b1)
                    sent++;
            end else if (adapt_in_valid) begin
                adapt_in_valid = 1'b0;
            end
        end
        @(negedge clk_f);
        adapt_in_valid = 1'b0;
        $display("xcheck_tb: %0d library words taken by %0.3f ns", count, $realtime);
    endtask

    // Groups on the clk_h boundary
    task automatic send_groups(input int count, input bit valid);
        int sent;
        sent = 0;
        while (sent < count) begin
            @(negedge clk_f);
            if (phase_h) begin
                for (int word = 0; word < 12; word++)
                    up_data[32 * word +: 32] = valid ? $urandom : 32'd0;
                up_valid = valid;
                up_slot = valid && sent == 0;
                sent++;
            end
        end
        if (valid)
            $display("xcheck_tb: %0d valid groups sent by %0.3f ns", count, $realtime);
        else
            $display("xcheck_tb: %0d idle groups sent by %0.3f ns", count, $realtime);
    endtask

    // Reset, start-up and some traffic
    // The dividers have no reset, so sync comes inside the resets and the
    // resets stay low for 12 clk_f cycles after S+6 and 5 clk_cfg cycles.
    initial begin
        #2;
        rst_n = 1'b0;
        rst_cfg_n = 1'b0;
        $display("xcheck_tb: both resets low at %0.3f ns", $realtime);
        repeat (4) @(negedge clk_f);
        sync = 1'b1;
        $display("xcheck_tb: sync high at %0.3f ns", $realtime);
        repeat (8 + 12) @(negedge clk_f);
        sync = 1'b0;
        repeat (5) @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
        @(negedge clk_f);
        rst_n = 1'b1;
        watching = 1;
        $display("xcheck_tb: resets released at %0.3f ns, watching from here", $realtime);
        repeat (16) @(negedge clk_f);

        access(1'b0, 12'h000, 32'd0);
        access(1'b1, 12'h008, 32'h0000_0000);
        stream_words(4);
        access(1'b1, 12'h014, 32'h0000_0302);
        send_groups(40, 1'b1);
        send_groups(8, 1'b0);
        access(1'b0, 12'h004, 32'd0);
        wait (edges_watched >= CYCLES);

        $display("xcheck_tb: %0d checks over %0d clk_f cycles after release, %0d with an unknown control output",
                 checks, edges_watched, unknown);
        if (unknown == 0 && edges_watched >= CYCLES)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL");
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #20000;
        $display("XCHECK FAIL: time-out");
        $finish;
    end

endmodule
