// Capture buffer and readout

module top_capture (
    input  wire         clk_h_capture,
    input  wire         clk_q,
    input  wire         rst_h,
    input  wire         rst_q,
    input  wire [383:0] up_data,
    input  wire         up_valid,
    input  wire         up_slot,
    input  wire         capture_arm,
    input  wire         readout_start,
    input  wire         adapt_out_ready,
    output wire [63:0]  adapt_out_data,
    output wire         adapt_out_valid,
    output reg          capture_pending,
    output reg          capture_busy,
    output reg          capture_done,
    output wire         readout_busy,
    output wire         clock_request
);

    // Hold the arm for one clk_q cycle
    reg arm_held;

    always @(posedge clk_q) begin
        if (rst_q)
            arm_held <= 1'b0;
        else
            arm_held <= capture_arm;
    end

    // Track the readout
    reg        readout_waiting;
    reg        read_active;
    reg        out_valid;
    reg [7:0]  read_address;
    reg [2:0]  read_bank;
    reg [63:0] out_data;

    wire readout_running = read_active || out_valid;

    // Write groups on the gated clk_h
    // A capture writes from its slot-start group on, and never at an edge where rst_h acts.
    // The address is on the write side from the arm on, so up_slot reaches only the enables.
    reg  [7:0] write_address;
    wire       write_side    = (capture_pending && !readout_running) || capture_busy;
    wire       capture_start = capture_pending && !readout_running && up_valid && up_slot;
    wire       writing       = (capture_start || capture_busy) && !rst_h;

    always @(posedge clk_h_capture) begin
        if (rst_h) begin
            capture_pending <= 1'b0;
            capture_busy    <= 1'b0;
            capture_done    <= 1'b0;
            write_address   <= 8'd0;
        end else begin
            if (arm_held && !capture_pending && !capture_busy) begin
                capture_pending <= 1'b1;
                capture_done    <= 1'b0;
            end else if (capture_start) begin
                capture_pending <= 1'b0;
                capture_busy    <= 1'b1;
                write_address   <= 8'd1;
            end

            if (capture_busy) begin
                write_address <= write_address + 8'd1;
                if (write_address == 8'd255) begin
                    capture_busy <= 1'b0;
                    capture_done <= 1'b1;
                end
            end
        end
    end

    // Store one 64-bit slice per SRAM
    wire [7:0]   sram_address = write_side ? write_address : read_address;
    wire [383:0] group_data   = up_data & {384{up_valid}};
    wire [383:0] bank_data;

    // Read one bank at a time
    wire [5:0] read_enable = {6{read_active}} & (6'd1 << read_bank);

    sram_256x64 u_sram0 (
        .clk          (clk_h_capture),
        .chip_enable  (writing || read_enable[0]),
        .write_enable (writing),
        .address      (sram_address),
        .write_data   (group_data[63:0]),
        .read_data    (bank_data[63:0])
    );

    sram_256x64 u_sram1 (
        .clk          (clk_h_capture),
        .chip_enable  (writing || read_enable[1]),
        .write_enable (writing),
        .address      (sram_address),
        .write_data   (group_data[127:64]),
        .read_data    (bank_data[127:64])
    );

    sram_256x64 u_sram2 (
        .clk          (clk_h_capture),
        .chip_enable  (writing || read_enable[2]),
        .write_enable (writing),
        .address      (sram_address),
        .write_data   (group_data[191:128]),
        .read_data    (bank_data[191:128])
    );

    sram_256x64 u_sram3 (
        .clk          (clk_h_capture),
        .chip_enable  (writing || read_enable[3]),
        .write_enable (writing),
        .address      (sram_address),
        .write_data   (group_data[255:192]),
        .read_data    (bank_data[255:192])
    );

    sram_256x64 u_sram4 (
        .clk          (clk_h_capture),
        .chip_enable  (writing || read_enable[4]),
        .write_enable (writing),
        .address      (sram_address),
        .write_data   (group_data[319:256]),
        .read_data    (bank_data[319:256])
    );

    sram_256x64 u_sram5 (
        .clk          (clk_h_capture),
        .chip_enable  (writing || read_enable[5]),
        .write_enable (writing),
        .address      (sram_address),
        .write_data   (group_data[383:320]),
        .read_data    (bank_data[383:320])
    );

    // Take a word when the output register is free
    // The read address stays put until then, so the SRAM repeats the read and no skid buffer is needed.
    wire take      = read_active && (!out_valid || adapt_out_ready);
    wire last_word = (read_address == 8'd255) && (read_bank == 3'd5);

    always @(posedge clk_q) begin
        if (rst_q) begin
            readout_waiting <= 1'b0;
            read_active     <= 1'b0;
            out_valid       <= 1'b0;
            read_address    <= 8'd0;
            read_bank       <= 3'd0;
        end else begin
            if (readout_start) begin
                readout_waiting <= 1'b1;
            end else if (readout_waiting && !capture_pending && !capture_busy) begin
                readout_waiting <= 1'b0;
                read_active     <= 1'b1;
            end

            if (take) begin
                out_valid <= 1'b1;
                if (read_bank == 3'd5) begin
                    read_bank    <= 3'd0;
                    read_address <= read_address + 8'd1;
                end else begin
                    read_bank <= read_bank + 3'd1;
                end
                if (last_word)
                    read_active <= 1'b0;
            end else if (adapt_out_ready) begin
                out_valid <= 1'b0;
            end
        end
    end

    // Select the bank that was read
    always @(posedge clk_q) begin
        if (take)
            out_data <= bank_data[64*read_bank +: 64];
    end

    // Drop the stream at once in reset
    assign adapt_out_data  = out_data;
    assign adapt_out_valid = out_valid && !rst_q;

    assign readout_busy  = readout_waiting || readout_running;
    assign clock_request = arm_held || capture_pending || capture_busy || readout_busy;

endmodule
