// Register port handshake
module dprx_reg_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    output reg  [15:0] address,
    output reg         write,
    output reg  [31:0] write_data,
    output wire        decode,
    output reg         access,
    input  wire [31:0] read_data
);

    wire request;
    wire start;

    reg  request_low;
    reg  captured;
    reg  done;
    reg  ack;
    reg  [31:0] rdata;

    dprx_sync u_req_sync (
        .clk (clk),
        .d   (reg_req),
        .q   (request)
    );

    // Serve a request only after it has been seen low. The core clock runs
    // in reset, so a request seen low during the reset is served after it,
    // and one that the port had already started is not served again.
    always @(posedge clk) begin
        if (!rst_n) begin
            if (!request) begin
                request_low <= 1'b1;
            end
        end else if (start) begin
            request_low <= 1'b0;
        end else if (!request) begin
            request_low <= 1'b1;
        end
    end

    assign start = request & request_low & ~captured & ~access & ~done & ~ack;

    // Capture the access, which the master holds stable until reg_ack rises
    always @(posedge clk) begin
        if (start) begin
            address <= reg_addr;
            write <= reg_we;
            write_data <= reg_wdata;
        end
    end

    // Step through decode and access
    always @(posedge clk) begin
        if (!rst_n) begin
            captured <= 1'b0;
            access <= 1'b0;
            done <= 1'b0;
        end else begin
            captured <= start;
            access <= captured;
            done <= access;
        end
    end

    // Load read data, 0 for a write
    always @(posedge clk) begin
        if (!rst_n) begin
            rdata <= 32'd0;
        end else if (access) begin
            rdata <= write ? 32'd0 : read_data;
        end
    end

    // Raise the acknowledge a cycle after the data, drop it when the request falls
    always @(posedge clk) begin
        if (!rst_n) begin
            ack <= 1'b0;
        end else if (done) begin
            ack <= 1'b1;
        end else if (!request) begin
            ack <= 1'b0;
        end
    end

    assign decode = captured;
    assign reg_ack = ack & rst_n;
    assign reg_rdata = rdata;

endmodule
