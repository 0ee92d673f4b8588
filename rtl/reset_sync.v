// Reset synchronizer

module reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire scan_mode,
    output wire reset
);

    reg stage1;
    reg stage2;

    // Take both edges of the reset on the clock
    // Assertion is synchronized too, so every load of the reset changes only just after an edge of its own clock.
    always @(posedge clk) begin
        stage1 <= reset_n;
        stage2 <= stage1;
    end

    // Bypass the chain in shift mode
    assign reset = scan_mode ? !reset_n : !stage2;

endmodule
