// Gather bank with its request queue

module dice_gather_bank #(
    parameter QUEUE_DEPTH = 8,
    parameter ROW_BITS = 3
) (
    input  wire                clk,
    input  wire                rst,

    // Reads of the beat in the combining stage
    input  wire                advance,
    input  wire [7:0]          lane_leader,
    input  wire [63:0]         lane_word,
    input  wire [23:0]         lane_rank,
    input  wire [8:0]          lanes,
    input  wire [ROW_BITS-1:0] row,
    output wire                space,

    // Table write
    input  wire                table_write,
    input  wire [7:0]          table_index,
    input  wire [31:0]         table_data,

    // Read in flight
    output wire                read_valid,
    output wire [ROW_BITS-1:0] read_row,
    output wire [2:0]          read_lead,
    output wire [31:0]         read_data,

    // Memory BIST
    input  wire                bist_enable,
    input  wire                bist_ce,
    input  wire                bist_we,
    input  wire [7:0]          bist_addr,
    input  wire [31:0]         bist_wdata,
    output wire [31:0]         bist_rdata
);

    localparam COUNT_BITS = $clog2(QUEUE_DEPTH + 9);
    localparam ENTRY_BITS = 8 + 3 + ROW_BITS;

    reg [COUNT_BITS-1:0] count;

    // Check room against the lane count, which never falls below the reads
    reg space_any;

    always @* begin : room
        integer k;
        space_any = 1'b0;
        for (k = 0; k < 9; k = k + 1) begin
            if (lanes[k] && (count + k <= QUEUE_DEPTH + 1)) begin
                space_any = 1'b1;
            end
        end
    end

    assign space = space_any;

    // Count the reads of the beat
    reg [3:0] reads;

    always @* begin : tally
        integer i;
        reads = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            reads = reads + {3'd0, lane_leader[i]};
        end
    end

    wire [COUNT_BITS-1:0] demand = count + {{(COUNT_BITS-4){1'b0}}, reads};

    // Count queued reads, one leaves each cycle
    wire [COUNT_BITS-1:0] count_hold = (count != {COUNT_BITS{1'b0}}) ? count - 1'b1 : count;
    wire [COUNT_BITS-1:0] count_take = (demand != {COUNT_BITS{1'b0}}) ? demand - 1'b1 : demand;

    always @(posedge clk) begin
        if (rst) begin
            count <= {COUNT_BITS{1'b0}};
        end else if (advance) begin
            count <= count_take;
        end else begin
            count <= count_hold;
        end
    end

    // Place rank k at entry count + k - 1
    reg [8*QUEUE_DEPTH-1:0] select;

    always @* begin : place
        integer i;
        integer p;
        reg [COUNT_BITS-1:0] position;
        for (i = 0; i < 8; i = i + 1) begin
            position = count + {{(COUNT_BITS-3){1'b0}}, lane_rank[3*i +: 3]};
            for (p = 0; p < QUEUE_DEPTH; p = p + 1) begin
                select[8*p+i] = lane_leader[i] && (position == p + 1);
            end
        end
    end

    // Gather the new entries
    reg [ENTRY_BITS*QUEUE_DEPTH-1:0] incoming;

    always @* begin : gather
        integer i;
        integer p;
        incoming = {(ENTRY_BITS*QUEUE_DEPTH){1'b0}};
        for (p = 0; p < QUEUE_DEPTH; p = p + 1) begin
            for (i = 0; i < 8; i = i + 1) begin
                incoming[ENTRY_BITS*p +: ENTRY_BITS] = incoming[ENTRY_BITS*p +: ENTRY_BITS] | ({ENTRY_BITS{select[8*p+i]}} & {lane_word[8*i +: 8], i[2:0], row});
            end
        end
    end

    // Shift the queue and append the new reads
    reg [ENTRY_BITS*QUEUE_DEPTH-1:0] entry;

    genvar e;
    generate
        for (e = 0; e < QUEUE_DEPTH; e = e + 1) begin : g_entry
            wire [ENTRY_BITS-1:0] behind;

            if (e + 1 < QUEUE_DEPTH) begin : g_shift
                assign behind = entry[ENTRY_BITS*(e+1) +: ENTRY_BITS];
            end else begin : g_last
                assign behind = entry[ENTRY_BITS*e +: ENTRY_BITS];
            end

            always @(posedge clk) begin
                if (advance && (select[8*e +: 8] != 8'd0)) begin
                    entry[ENTRY_BITS*e +: ENTRY_BITS] <= incoming[ENTRY_BITS*e +: ENTRY_BITS];
                end else begin
                    entry[ENTRY_BITS*e +: ENTRY_BITS] <= behind;
                end
            end
        end
    endgenerate

    // Pick the first read of the beat for the bypass
    reg [7:0] first_word;
    reg [2:0] first_lead;
    reg       first_valid;

    always @* begin : first
        integer i;
        first_word = 8'd0;
        first_lead = 3'd0;
        first_valid = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
            if (lane_leader[i] && (lane_rank[3*i +: 3] == 3'd0)) begin
                first_word = first_word | lane_word[8*i +: 8];
                first_lead = first_lead | i[2:0];
                first_valid = 1'b1;
            end
        end
    end

    // Load the SRAM address register
    wire queued = (count != {COUNT_BITS{1'b0}});
    wire [ENTRY_BITS-1:0] head = entry[ENTRY_BITS-1:0];

    reg                ce_q;
    reg                we_q;
    reg [7:0]          addr_q;
    reg [31:0]         wdata_q;
    reg [2:0]          lead_q;
    reg [ROW_BITS-1:0] row_q;

    // Finish a table write taken just before the reset, since the
    // partition was idle when it took it
    always @(posedge clk) begin
        if (rst) begin
            ce_q <= table_write;
            we_q <= table_write;
        end else begin
            ce_q <= table_write || queued || (advance && first_valid);
            we_q <= table_write;
        end
    end

    always @(posedge clk) begin
        wdata_q <= table_data;
        if (table_write) begin
            addr_q <= table_index;
        end else if (queued) begin
            addr_q <= head[ENTRY_BITS-1 -: 8];
            lead_q <= head[ROW_BITS +: 3];
            row_q <= head[ROW_BITS-1:0];
        end else begin
            addr_q <= first_word;
            lead_q <= first_lead;
            row_q <= row;
        end
    end

    assign read_valid = ce_q && !we_q;
    assign read_lead = lead_q;
    assign read_row = row_q;

    // Read and write the bank macro
    wire [31:0] rdata;

    dice_sram #(
        .DEPTH(256),
        .WIDTH(32)
    ) u_sram (
        .clk(clk),
        .bist_enable(bist_enable),
        .ce(ce_q),
        .we(we_q),
        .addr(addr_q),
        .wdata(wdata_q),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_wdata(bist_wdata),
        .rdata(rdata)
    );

    assign bist_rdata = rdata;

    // Capture read data at the macro pins
    reg [31:0] data_q;

    always @(posedge clk) begin
        data_q <= rdata;
    end

    assign read_data = data_q;

endmodule
