// Memory BIST control

module dice_mbist (
    input  wire        clk,
    input  wire        rst,

    // Request level from the TAP
    input  wire        request_level,

    // Ingress handshake
    output wire        bist_request,
    input  wire        bist_ready,
    output wire        bist_active,

    // Units under test
    output wire        bist_enable,
    output wire        bist_start,
    input  wire        hash_done,
    input  wire [7:0]  hash_fail,
    input  wire        remap_done,
    input  wire        remap_fail,
    input  wire [3:0]  gather_done,
    input  wire [31:0] gather_fail,

    // Result for the TAP
    output wire        done,
    output wire [40:0] fail
);

    // Request level in the core clock
    wire request;

    dice_sync u_request (
        .clk(clk),
        .async_in(request_level),
        .sync_out(request)
    );

    reg        armed;
    reg        running;
    reg        start_q;
    reg [3:0]  settle;
    reg        done_q;
    reg [40:0] fail_q;

    wire want = armed & request & ~running;
    wire start = want & bist_ready;

    // Arm only on a request seen at 0 since reset or since the last start, so a reset of either side never starts a run
    always @(posedge clk) begin
        if (rst || start) begin
            armed <= 1'b0;
        end else if (!request) begin
            armed <= 1'b1;
        end
    end

    // Ignore the units' done flags until the start has reached every partition and their old flags have fallen
    wire units_done = hash_done & remap_done & (&gather_done) & (settle == 4'd15);
    wire finish = running & units_done;

    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            start_q <= 1'b0;
            settle <= 4'd0;
            done_q <= 1'b0;
        end else begin
            start_q <= start;
            if (start) begin
                running <= 1'b1;
                settle <= 4'd0;
                done_q <= 1'b0;
            end else if (finish) begin
                running <= 1'b0;
                done_q <= 1'b1;
            end else if (running && settle != 4'd15) begin
                settle <= settle + 4'd1;
            end
        end
    end

    // Hold the fail map from the end of a run until the end of the next. A start may follow a finish within
    // a few cycles, and the TCK side loads the map as late as two TCK periods after done rises.
    always @(posedge clk) begin
        if (rst) begin
            fail_q <= 41'd0;
        end else if (finish) begin
            fail_q <= {remap_fail, hash_fail, gather_fail};
        end
    end

    assign bist_request = want;
    assign bist_active = running;
    assign bist_enable = running;
    assign bist_start = start_q;
    assign done = done_q;
    assign fail = fail_q;

endmodule
