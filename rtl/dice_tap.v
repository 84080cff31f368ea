// Test access port

module dice_tap (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,

    // Memory BIST
    output wire        bist_request,
    input  wire        bist_done,
    input  wire [40:0] bist_fail
);

    localparam [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam [3:0] RUN_TEST_IDLE = 4'd1;
    localparam [3:0] SELECT_DR = 4'd2;
    localparam [3:0] CAPTURE_DR = 4'd3;
    localparam [3:0] SHIFT_DR = 4'd4;
    localparam [3:0] EXIT1_DR = 4'd5;
    localparam [3:0] PAUSE_DR = 4'd6;
    localparam [3:0] EXIT2_DR = 4'd7;
    localparam [3:0] UPDATE_DR = 4'd8;
    localparam [3:0] SELECT_IR = 4'd9;
    localparam [3:0] CAPTURE_IR = 4'd10;
    localparam [3:0] SHIFT_IR = 4'd11;
    localparam [3:0] EXIT1_IR = 4'd12;
    localparam [3:0] PAUSE_IR = 4'd13;
    localparam [3:0] EXIT2_IR = 4'd14;
    localparam [3:0] UPDATE_IR = 4'd15;

    localparam [3:0]  IR_IDCODE = 4'b0010;
    localparam [3:0]  IR_BIST_CTRL = 4'b1000;
    localparam [3:0]  IR_BIST_STATUS = 4'b1001;
    localparam [31:0] IDCODE = 32'h0D1CE001;

    reg [3:0]  state;
    reg [3:0]  state_next;
    reg [3:0]  ir_shift;
    reg [41:0] dr_shift;
    reg [3:0]  instruction;
    reg        request;
    reg        tdo_q;
    reg        done_seen;
    reg [40:0] fail_map;

    // Controller
    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // Instruction shift register
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= 4'b0001;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    // Data shift register, sized by the instruction
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= 42'd0;
        end else if (state == CAPTURE_DR) begin
            case (instruction)
                IR_IDCODE:      dr_shift <= {10'd0, IDCODE};
                IR_BIST_CTRL:   dr_shift <= {41'd0, request};
                IR_BIST_STATUS: dr_shift <= {fail_map, done_seen};
                default:        dr_shift <= 42'd0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IR_IDCODE:      dr_shift <= {10'd0, tdi, dr_shift[31:1]};
                IR_BIST_STATUS: dr_shift <= {tdi, dr_shift[41:1]};
                default:        dr_shift <= {41'd0, tdi};
            endcase
        end
    end

    // Update on the falling edge
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IR_IDCODE;
            request <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IR_IDCODE;
            request <= 1'b0;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end else if (state == UPDATE_DR && instruction == IR_BIST_CTRL) begin
            request <= dr_shift[0];
        end
    end

    // Launch TDO on the falling edge
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo_q <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo_q <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo_q <= dr_shift[0];
        end else begin
            tdo_q <= 1'b0;
        end
    end

    // BIST result in the TCK domain
    wire done_sync;

    dice_sync u_done (
        .clk(tck),
        .async_in(bist_done),
        .sync_out(done_sync)
    );

    // Load the fail map once, as done rises, so a later core reset cannot show a clean map as done. Both
    // registers stay clear in Test-Logic-Reset, so after trst_n rises the load comes on a timed edge once tms
    // leaves that state, and no register leaves its reset at an edge of its own.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            done_seen <= 1'b0;
            fail_map <= 41'd0;
        end else if (state == TEST_LOGIC_RESET) begin
            done_seen <= 1'b0;
            fail_map <= 41'd0;
        end else begin
            done_seen <= done_sync;
            if (done_sync && !done_seen) begin
                fail_map <= bist_fail;
            end
        end
    end

    assign tdo = tdo_q;
    assign bist_request = request;

endmodule
