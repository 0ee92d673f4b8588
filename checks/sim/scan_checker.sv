// Scan chain checker

module scan_checker #(
    parameter int CHAIN = 0
) (
    input  logic clk,
    input  logic scan_out,
    output logic scan_in,
    output logic done,
    output logic failed
);

    int length;
    int extra;
    int cycles;
    bit inverted;
    bit applied [$];
    bit seen [$];
    logic [31:0] lfsr;

    // Read the chain's length
    initial begin
        if (!$value$plusargs($sformatf("length%0d=%%d", CHAIN), length) || length < 1)
            $fatal(1, "chain %0d: no +length%0d", CHAIN, CHAIN);
        if (!$value$plusargs("extra=%d", extra))
            extra = 200;
        cycles = length + extra;
        inverted = length % 2;
        lfsr = 32'hace1_0000 ^ (CHAIN * 32'h9e37_79b9) | 1;
        scan_in = 1'b0;
        done = 1'b0;
        failed = 1'b0;
    end

    // Apply a bit and read scan_out ahead of each rising edge
    always @(negedge clk) begin
        if (!done) begin
            seen.push_back(scan_out);
            if (applied.size() < cycles) begin
                scan_in = lfsr[0];
                applied.push_back(lfsr[0]);
                lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
            end
            if (seen.size() > cycles)
                finish_chain();
        end
    end

    // Find the delay at which the chain returns the pattern
    function automatic int match_delay(input bit polarity);
        for (int delay = 1; delay + 64 < seen.size(); delay++) begin
            bit ok = 1;
            for (int index = 0; index + delay < seen.size() && index < applied.size(); index++) begin
                if (seen[index + delay] !== (applied[index] ^ polarity)) begin
                    ok = 0;
                    break;
                end
            end
            if (ok)
                return delay;
        end
        return -1;
    endfunction

    task automatic finish_chain();
        int errors = 0;
        int first = -1;
        int found;
        int found_inverted;
        string polarity;
        for (int index = 0; index + length < seen.size(); index++) begin
            if (seen[index + length] !== (applied[index] ^ inverted)) begin
                errors++;
                if (first < 0)
                    first = index;
            end
        end
        done = 1'b1;
        polarity = inverted ? "inverted" : "not inverted";
        if (errors == 0) begin
            $display("chain %0d: %0d bits arrived %0d cycles later, %s, as expected",
                     CHAIN, cycles - length, length, polarity);
            return;
        end
        failed = 1'b1;
        found = match_delay(1'b0);
        found_inverted = match_delay(1'b1);
        $display("chain %0d: FAIL: %0d of %0d bits wrong after %0d cycles, first at bit %0d",
                 CHAIN, errors, cycles - length, length, first);
        if (found > 0)
            $display("chain %0d: the pattern arrives after %0d cycles", CHAIN, found);
        else if (found_inverted > 0)
            $display("chain %0d: the inverted pattern arrives after %0d cycles", CHAIN, found_inverted);
        else
            $display("chain %0d: the pattern never arrives", CHAIN);
    endtask

endmodule
