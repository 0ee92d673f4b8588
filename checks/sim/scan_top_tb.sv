// Top scan shift bench

module scan_top_tb;

    localparam int CHAINS = 17;

    logic clk = 1'b0;
    logic scan_mode = 1'b1;
    logic scan_en = 1'b1;
    logic reset_n = 1'b1;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] done;
    logic [CHAINS-1:0] failed;

    // Shift at 100 MHz on clk_f and clk_cfg
    always #5 clk = !clk;

    // Hold both resets off, so the asynchronous flops stay on their chain
    thetford_dpd dut (
        .clk_f           (clk),
        .clk_cfg         (clk),
        .sync            (1'b0),
        .rst_n           (reset_n),
        .rst_cfg_n       (reset_n),
        .phase_h         (),
        .phase_q         (),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .up_data         (384'd0),
        .up_valid        (1'b0),
        .up_slot         (1'b0),
        .dac_a_data      (),
        .dac_a_valid     (),
        .dac_b_data      (),
        .dac_b_valid     (),
        .adapt_in_data   (64'd0),
        .adapt_in_valid  (1'b0),
        .adapt_in_ready  (),
        .adapt_out_data  (),
        .adapt_out_valid (),
        .adapt_out_ready (1'b0),
        .cfg_req         (1'b0),
        .cfg_we          (1'b0),
        .cfg_addr        (12'd0),
        .cfg_wdata       (32'd0),
        .cfg_ack         (),
        .cfg_rdata       ()
    );

    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        scan_checker #(.CHAIN(chain)) u_checker (
            .clk      (clk),
            .scan_out (scan_out[chain]),
            .scan_in  (scan_in[chain]),
            .done     (done[chain]),
            .failed   (failed[chain])
        );
    end

    // Report once every chain is through
    initial begin
        $display("scan_top_tb: shifting %0d chains", CHAINS);
        wait (&done);
        #1;
        if (|failed)
            $display("SCAN FAIL");
        else
            $display("SCAN PASS");
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #100ms;
        $display("SCAN FAIL: time-out");
        $finish;
    end

endmodule
