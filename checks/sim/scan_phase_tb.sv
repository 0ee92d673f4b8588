// Partition scan shift bench

module scan_phase_tb;

    localparam int CHAINS = 2;

    logic clk = 1'b0;
    logic scan_en = 1'b1;
    logic reset = 1'b0;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] done;
    logic [CHAINS-1:0] failed;

    // Shift at 100 MHz, with the one tester clock on all three clock pins
    always #5 clk = !clk;

    dpd_phase dut (
        .clk_f        (clk),
        .clk_h        (clk),
        .clk_q        (clk),
        .rst_f        (reset),
        .rst_h        (reset),
        .rst_q        (reset),
        .in_data      (48'd0),
        .in_valid     (1'b0),
        .ring_in_x    (24'd0),
        .ring_in_xx2  (32'd0),
        .ring_in_valid(1'b0),
        .ring_out_x   (),
        .ring_out_xx2 (),
        .ring_out_valid(),
        .out_a_data   (),
        .out_b_data   (),
        .out_valid    (),
        .coef_a_data  (64'd0),
        .coef_b_data  (64'd0),
        .coef_word    (1'b0),
        .coef_load_a  (1'b0),
        .coef_load_b  (1'b0),
        .ctl_swap_a   (1'b0),
        .ctl_swap_b   (1'b0),
        .ctl_take     (2'd0),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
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
        $display("scan_phase_tb: shifting %0d chains", CHAINS);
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
