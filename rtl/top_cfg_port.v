// Register port

module top_cfg_port (
    input  wire        clk_cfg,
    input  wire        clk_q,
    input  wire        rst_cfg,
    input  wire        rst_q,
    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [11:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output reg  [31:0] cfg_rdata,
    output wire        access,
    output reg         access_write,
    output reg  [9:0]  access_word,
    output reg  [11:0] access_data,
    input  wire [31:0] read_data
);

    // Take a request on clk_cfg
    reg  request;
    wire acknowledged;
    wire request_start = cfg_req && !request && !acknowledged;

    always @(posedge clk_cfg) begin
        if (rst_cfg)
            request <= 1'b0;
        else if (request_start)
            request <= 1'b1;
        else if (!cfg_req && acknowledged)
            request <= 1'b0;
    end

    // Hold the fields for the clk_q side
    always @(posedge clk_cfg) begin
        if (request_start) begin
            access_write <= cfg_we;
            access_word  <= cfg_addr[11:2];
            access_data  <= cfg_wdata[11:0];
        end
    end

    // Carry the request to clk_q
    wire request_q;
    reg  served;

    sync_2ff u_sync_request (
        .clk      (clk_q),
        .data_in  (request),
        .data_out (request_q)
    );

    // Serve once per request, outside the clk_q reset
    // rst_n leaves the handshake alone, so a request pending at reset is served after release,
    // and one served before it completes with its own acknowledge and read data.
    assign access = request_q && !served && !rst_q;

    always @(posedge clk_q) begin
        if (access)
            served <= 1'b1;
        else if (!request_q)
            served <= 1'b0;
    end

    // Hold read data until the next read
    always @(posedge clk_q) begin
        if (access && !access_write)
            cfg_rdata <= read_data;
    end

    // Return the acknowledge to clk_cfg
    sync_2ff u_sync_acknowledge (
        .clk      (clk_cfg),
        .data_in  (served),
        .data_out (acknowledged)
    );

    // Drop the acknowledge with the port reset
    assign cfg_ack = acknowledged && request && !rst_cfg;

endmodule
