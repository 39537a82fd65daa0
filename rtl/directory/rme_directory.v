// Object directory
`default_nettype none

module rme_directory (
    input  wire        clk,
    input  wire        rst,

    // clear every entry (power-up or HyperRAM array lost)
    input  wire        clear,
    output wire        busy,
    // the clear walk has written its mark, so a core reset can no longer cut it short
    output reg         clear_marked,
    // a clear walk starts where none was running (a clear, or a sweep that found the mark)
    output reg         clear_started,

    // download port
    input  wire        d_req_valid,
    output wire        d_req_ready,
    input  wire [2:0]  d_req_op,
    input  wire [10:0] d_req_object,
    input  wire [20:0] d_req_address,
    input  wire [20:0] d_req_size,
    output wire        d_rsp_valid,
    output wire        d_rsp_ok,
    output wire [71:0] d_rsp_entry,

    // scheduler port
    input  wire        s_req_valid,
    output wire        s_req_ready,
    input  wire [2:0]  s_req_op,
    input  wire [10:0] s_req_object,
    input  wire [20:0] s_req_address,
    input  wire [20:0] s_req_size,
    output wire        s_rsp_valid,
    output wire        s_rsp_ok,
    output wire [71:0] s_rsp_entry,

    // fetcher port
    input  wire        f_req_valid,
    output wire        f_req_ready,
    input  wire [2:0]  f_req_op,
    input  wire [10:0] f_req_object,
    input  wire [20:0] f_req_address,
    input  wire [20:0] f_req_size,
    output wire        f_rsp_valid,
    output wire        f_rsp_ok,
    output wire [71:0] f_rsp_entry
);

    localparam [2:0] OP_LOOKUP = 3'd0;
    localparam [2:0] OP_PIN    = 3'd1;
    localparam [2:0] OP_UNPIN  = 3'd2;
    localparam [2:0] OP_START  = 3'd3;
    localparam [2:0] OP_END    = 3'd4;
    localparam [2:0] OP_FREE   = 3'd5;

    // Walk operations, on the internal port only
    localparam [2:0] WALK_SWEEP = 3'd0;
    localparam [2:0] WALK_CLEAR = 3'd1;
    localparam [2:0] WALK_MARK  = 3'd2;

    localparam [1:0] STATE_FREE     = 2'd0;
    localparam [1:0] STATE_LOADING  = 2'd1;
    localparam [1:0] STATE_RESIDENT = 2'd2;

    localparam [12:0] PIN_LIMIT = 13'd8191;

    localparam [1:0] PORT_INTERNAL = 2'd0;
    localparam [1:0] PORT_D        = 2'd1;
    localparam [1:0] PORT_S        = 2'd2;
    localparam [1:0] PORT_F        = 2'd3;

    // Sweep and clear walk
    // A clear walk sets bit 71 of entry 0 at its first step and writes entry 0 to zero
    // at its last (step 2048). The RAM keeps the mark across a core reset, and a sweep
    // that reads it turns into a clear walk, so a core reset after the mark's write
    // cannot cut a clear short. clear_marked pulses in the clock after that write, four
    // clocks after clear, and the requester of the clear holds its request until then.
    // A clear restarts the walk at once, even in the middle of a sweep.
    // clear_started is given once for a clear and the mark that a reset left of it,
    // which can arrive in either order a clock apart after the release.
    reg        walk_active;
    reg        walk_clear;
    reg [11:0] walk_step;
    wire       mark_seen;

    wire walk_last = walk_clear ? walk_step == 12'd2048 : walk_step == 12'd2047;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            walk_active <= 1'b1;
            walk_clear  <= 1'b0;
            walk_step   <= 12'd0;
        end else if (clear || mark_seen) begin
            walk_active <= 1'b1;
            walk_clear  <= 1'b1;
            walk_step   <= 12'd0;
        end else if (walk_active) begin
            walk_step <= walk_step + 12'd1;
            if (walk_last)
                walk_active <= 1'b0;
        end
    end

    // Stage 0: select and read
    assign busy = walk_active;

    wire grant_d = !busy && d_req_valid;
    wire grant_s = !busy && !d_req_valid && s_req_valid;
    wire grant_f = !busy && !d_req_valid && !s_req_valid && f_req_valid;

    assign d_req_ready = !busy;
    assign s_req_ready = !busy && !d_req_valid;
    assign f_req_ready = !busy && !d_req_valid && !s_req_valid;

    reg        issue_valid;
    reg [1:0]  issue_port;
    reg [2:0]  issue_op;
    reg [10:0] issue_object;
    reg [20:0] issue_address;
    reg [20:0] issue_size;

    always @(*) begin
        issue_valid   = 1'b1;
        issue_port    = PORT_INTERNAL;
        issue_op      = !walk_clear ? WALK_SWEEP : walk_step == 12'd0 ? WALK_MARK : WALK_CLEAR;
        issue_object  = walk_step[10:0];
        issue_address = 21'd0;
        issue_size    = 21'd0;
        if (walk_active) begin
            issue_valid = 1'b1;
        end else if (grant_d) begin
            issue_port    = PORT_D;
            issue_op      = d_req_op;
            issue_object  = d_req_object;
            issue_address = d_req_address;
            issue_size    = d_req_size;
        end else if (grant_s) begin
            issue_port    = PORT_S;
            issue_op      = s_req_op;
            issue_object  = s_req_object;
            issue_address = s_req_address;
            issue_size    = s_req_size;
        end else if (grant_f) begin
            issue_port    = PORT_F;
            issue_op      = f_req_op;
            issue_object  = f_req_object;
            issue_address = f_req_address;
            issue_size    = f_req_size;
        end else begin
            issue_valid = 1'b0;
        end
    end

    wire [71:0] ram_read_data;
    wire        write_enable;
    wire [10:0] write_object;
    wire [71:0] write_entry;

    rme_sram_1r1w #(
        .ADDR_WIDTH (11),
        .DATA_WIDTH (72)
    ) entries (
        .clk     (clk),
        .wr_en   (write_enable),
        .wr_addr (write_object),
        .wr_data (write_entry),
        .rd_en   (issue_valid),
        .rd_addr (issue_object),
        .rd_data (ram_read_data)
    );

    // Stage 1: read data
    reg        read_valid;
    reg [1:0]  read_port;
    reg [2:0]  read_op;
    reg [10:0] read_object;
    reg [20:0] read_address;
    reg [20:0] read_size;

    always @(posedge clk or posedge rst) begin
        if (rst)
            read_valid <= 1'b0;
        else
            read_valid <= issue_valid;
    end

    always @(posedge clk) begin
        read_port    <= issue_port;
        read_op      <= issue_op;
        read_object  <= issue_object;
        read_address <= issue_address;
        read_size    <= issue_size;
    end

    // Stage 2: modify and write
    reg        modify_valid;
    reg [1:0]  modify_port;
    reg [2:0]  modify_op;
    reg [10:0] modify_object;
    reg [20:0] modify_address;
    reg [20:0] modify_size;
    reg [71:0] modify_entry;

    // The write of the previous cycle is kept too, because the RAM read issued in the
    // same cycle as that write returns undefined data for its entry.
    reg        written_valid;
    reg [10:0] written_object;
    reg [71:0] written_entry;

    reg [71:0] new_entry;
    reg        new_ok;
    reg        new_write;

    // Bypass from the write stage, then from last cycle's write
    wire bypass_modify  = modify_valid && new_write && modify_object == read_object;
    wire bypass_written = written_valid && written_object == read_object;
    wire [71:0] read_entry = bypass_modify  ? new_entry :
                             bypass_written ? written_entry : ram_read_data;

    always @(posedge clk or posedge rst) begin
        if (rst)
            modify_valid <= 1'b0;
        else
            modify_valid <= read_valid;
    end

    always @(posedge clk) begin
        modify_port    <= read_port;
        modify_op      <= read_op;
        modify_object  <= read_object;
        modify_address <= read_address;
        modify_size    <= read_size;
        modify_entry   <= read_entry;
    end

    wire [20:0] entry_base  = modify_entry[20:0];
    wire [1:0]  entry_state = modify_entry[22:21];
    wire [12:0] entry_pins  = modify_entry[35:23];
    wire [20:0] entry_size  = modify_entry[56:36];

    wire       keep_mark   = modify_object == 11'd0 && modify_entry[71];
    wire [1:0] swept_state = entry_state == STATE_RESIDENT ? STATE_RESIDENT : STATE_FREE;

    // Every operation but lookup writes its entry back, changed only when its check passes
    reg [71:0] changed_entry;

    always @(*) begin
        changed_entry = modify_entry;
        new_ok        = 1'b1;
        new_write     = 1'b1;
        if (modify_port == PORT_INTERNAL) begin
            case (modify_op)
                WALK_SWEEP: changed_entry = {keep_mark, 14'd0, entry_size, 13'd0, swept_state, entry_base};
                WALK_MARK:  changed_entry = {1'b1, 71'd0};
                default:    changed_entry = 72'd0;
            endcase
        end else begin
            case (modify_op)
                OP_LOOKUP: begin
                    new_write = 1'b0;
                end
                OP_PIN: begin
                    new_ok = entry_state == STATE_RESIDENT && entry_pins != PIN_LIMIT;
                    changed_entry[35:23] = entry_pins + 13'd1;
                end
                OP_UNPIN: begin
                    new_ok = entry_pins != 13'd0;
                    changed_entry[35:23] = entry_pins - 13'd1;
                end
                OP_START: begin
                    new_ok = entry_pins == 13'd0;
                    changed_entry = {15'd0, modify_size, 13'd0, STATE_LOADING, modify_address};
                end
                OP_END: begin
                    new_ok = entry_state == STATE_LOADING;
                    changed_entry[22:21] = STATE_RESIDENT;
                end
                OP_FREE: begin
                    new_ok = entry_pins == 13'd0;
                    changed_entry[22:21] = STATE_FREE;
                end
                default: begin
                    new_ok    = 1'b0;
                    new_write = 1'b0;
                end
            endcase
        end
        new_entry = new_ok ? changed_entry : modify_entry;
    end

    assign mark_seen = modify_valid && modify_port == PORT_INTERNAL && modify_op == WALK_SWEEP && keep_mark;

    assign write_enable = modify_valid && new_write;
    assign write_object = modify_object;
    assign write_entry  = new_entry;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            written_valid <= 1'b0;
            clear_marked  <= 1'b0;
            clear_started <= 1'b0;
        end else begin
            written_valid <= write_enable;
            clear_marked  <= write_enable && modify_port == PORT_INTERNAL && modify_op == WALK_MARK;
            clear_started <= (clear || mark_seen) && !(walk_active && walk_clear);
        end
    end

    always @(posedge clk) begin
        written_object <= modify_object;
        written_entry  <= new_entry;
    end

    // Responses, one per request in order
    assign d_rsp_valid = modify_valid && modify_port == PORT_D;
    assign s_rsp_valid = modify_valid && modify_port == PORT_S;
    assign f_rsp_valid = modify_valid && modify_port == PORT_F;
    assign d_rsp_ok    = new_ok;
    assign s_rsp_ok    = new_ok;
    assign f_rsp_ok    = new_ok;
    assign d_rsp_entry = modify_entry;
    assign s_rsp_entry = modify_entry;
    assign f_rsp_entry = modify_entry;

endmodule

`default_nettype wire
