// HyperRAM burst sequencer
`default_nettype none

module rme_hyperram_sequencer #(
    parameter        LATENCY      = 6,
    parameter [15:0] CR0_VALUE    = 16'h8F17,
    parameter        TRAIN_WORDS  = 8,
    parameter        FIFO_DEPTH   = 512,
    parameter        LEVEL_WIDTH  = 10,
    parameter        INIT_TRIES   = 3,
    parameter        TRACKING     = 1,
    parameter        TRACK_VOTES  = 64,
    parameter        SETTLE_VOTES = 8,
    parameter [6:0]  HALF_BEAT_TAPS = 7'd100,
    parameter        SETTLE_READS = 48,
    parameter        MOVE_SPACING = 4096,
    parameter        HOP_MOVES    = 8,
    parameter        KEEPALIVE_CLOCKS = 262144,
    parameter        KEEPALIVE_READS  = 2
) (
    input  wire                   clk,
    input  wire                   rst,

    // Commands from the core domain
    input  wire                   cmd_valid,
    output wire                   cmd_ready,
    input  wire [31:0]            cmd_data,
    input  wire                   cmd_first,
    input  wire [LEVEL_WIDTH-1:0] cmd_level,
    input  wire                   cmd_flush,

    // Responses to the core domain
    output reg                    rsp_valid,
    input  wire                   rsp_ready,
    output reg  [34:0]            rsp_data,
    output reg                    rsp_first,
    input  wire [LEVEL_WIDTH-1:0] rsp_level,
    input  wire                   rsp_flush,

    // PHY parallel side
    output reg  [1:0]             phy_cs_n,
    output reg                    phy_ck_enable,
    output reg  [15:0]            phy_dq_out,
    output reg                    phy_dq_oe,
    output reg  [1:0]             phy_rwds_out,
    output reg                    phy_rwds_oe,
    input  wire [15:0]            phy_dq_in,
    input  wire [1:0]             phy_rwds_in,
    input  wire [1:0]             phy_rwds_edge_in,
    output reg  [7:0]             phy_capture_phase,
    input  wire                   phy_phase_ready,
    input  wire                   phy_device_ready,

    // Ports 1 and 2 may start a burst, synchronized from the core domain
    input  wire                   track_window,

    // Status
    output reg                    ready,
    output reg                    device_reset,
    output reg                    init_failed,
    output reg  [7:0]             capture_phase,
    output reg  [3:0]             capture_latency,
    output reg  [7:0]             eye_width,
    output reg                    double_latency,
    output reg                    response_dropped
);

    // Burst timing in clocks, counted from the cycle in which CS# falls
    localparam [8:0] FIRST_SINGLE = LATENCY + 3;
    localparam [8:0] FIRST_DOUBLE = 2 * LATENCY + 3;
    localparam [8:0] REG_WRITE_END = 9'd5;
    localparam [1:0] GAP_LAST     = 2'd3;
    localparam [8:0] CA_SAMPLE    = 9'd2;
    localparam [8:0] LATENCY_SEEN = 9'd8;
    localparam [3:0] LATENCY_MIN  = 4'd4;
    localparam [3:0] LATENCY_MAX  = 4'd11;
    localparam [6:0] BEAT_SINGLE  = 2 * (LATENCY + 3);
    localparam [6:0] BEAT_DOUBLE  = 2 * (2 * LATENCY + 3);

    // Command-address words
    localparam [47:0] CA_CR0_WRITE = 48'h6000_0100_0000;
    localparam [47:0] CA_CR0_READ  = 48'hE000_0100_0000;

    // Transaction kinds
    localparam [2:0] KIND_READ       = 3'd0;
    localparam [2:0] KIND_WRITE      = 3'd1;
    localparam [2:0] KIND_REG_READ   = 3'd2;
    localparam [2:0] KIND_REG_WRITE  = 3'd3;
    localparam [2:0] KIND_TRAIN      = 3'd4;

    // Controller states
    localparam [3:0] ST_POWER       = 4'd0;
    localparam [3:0] ST_SWEEP_SET   = 4'd1;
    localparam [3:0] ST_SWEEP_WAIT  = 4'd2;
    localparam [3:0] ST_SWEEP_READ  = 4'd3;
    localparam [3:0] ST_PICK        = 4'd4;
    localparam [3:0] ST_FINAL_WAIT  = 4'd5;
    localparam [3:0] ST_FINAL_READ  = 4'd6;
    localparam [3:0] ST_CR0_READ    = 4'd7;
    localparam [3:0] ST_CR0_CHECK   = 4'd8;
    localparam [3:0] ST_CR0_WRITE   = 4'd9;
    localparam [3:0] ST_VERIFY_READ = 4'd10;
    localparam [3:0] ST_VERIFY_CHECK = 4'd11;
    localparam [3:0] ST_FAIL        = 4'd12;
    localparam [3:0] ST_READY       = 4'd13;
    localparam [3:0] ST_SETTLE      = 4'd14;

    // ------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------

    wire        capture_word_valid;
    wire [15:0] capture_word_data;
    wire        capture_word_error;
    wire        capture_done;
    wire        capture_pass;
    wire [6:0]  capture_first;
    wire        capture_busy;
    wire        train_start;
    wire        read_start;
    wire [6:0]  read_first_beat;
    wire [8:0]  read_words;
    wire [1:0]  votes_up;
    wire [1:0]  votes_down;
    wire        track_active;

    rme_hyperram_capture #(
        .TRAIN_WORDS (TRAIN_WORDS)
    ) capture (
        .clk         (clk),
        .rst         (rst),
        .rwds_in     (phy_rwds_in),
        .rwds_edge_in (phy_rwds_edge_in),
        .dq_in       (phy_dq_in),
        .edge_late   (phy_capture_phase[7]),
        .track_enable (track_active),
        .train_start (train_start),
        .read_start  (read_start),
        .first_beat  (read_first_beat),
        .words       (read_words),
        .word_valid  (capture_word_valid),
        .word_data   (capture_word_data),
        .word_error  (capture_word_error),
        .done        (capture_done),
        .train_pass  (capture_pass),
        .train_first (capture_first),
        .busy        (capture_busy),
        .votes_up    (votes_up),
        .votes_down  (votes_down)
    );

    // ------------------------------------------------------------------
    // Transaction engine
    // ------------------------------------------------------------------

    reg  [3:0]  read_latency;
    reg         bus_active;
    reg         gap_active;
    reg  [1:0]  gap_count;
    reg  [8:0]  cycle;
    reg  [2:0]  kind;
    reg  [47:0] ca_word;
    reg  [8:0]  words16;
    reg         in_data_now;
    reg  [8:0]  data_left;
    reg         latency_double;
    reg  [1:0]  epoch;
    reg         data_low_half;
    reg         pop_due;
    reg         discard;
    reg         holding;
    reg  [3:0]  hold_left;
    reg  [3:0]  hold_last;

    wire kind_write = (kind == KIND_WRITE) | (kind == KIND_REG_WRITE);
    wire kind_read  = (kind == KIND_READ) | (kind == KIND_REG_READ);

    // The engine takes a start in its last gap clock or when idle
    reg  idle;
    wire can_start = idle;

    // Write data prefetch, two words behind the FIFO head
    reg  [31:0] queue_head;
    reg  [31:0] queue_tail;
    reg  [1:0]  queue_count;
    reg  [7:0]  fetch_left;
    reg         fetch_open;

    wire queue_pop;
    wire write_done;
    reg  write_ended;
    wire queue_fill = fetch_open & cmd_valid & ~cmd_first & (queue_count != 2'd2);

    // Start requests from the controller
    reg         start;
    reg  [2:0]  start_kind;
    reg  [47:0] start_ca;
    reg  [8:0]  start_words16;
    reg  [1:0]  start_epoch;
    reg         header_pop;
    reg         drop_pop;

    assign cmd_ready = header_pop | drop_pop | queue_fill;

    // Next cycle of the running transaction
    // The data cycles are counted down, and every other test compares the
    // cycle count with a constant, to keep the next-cycle logic shallow.
    wire [8:0] next_cycle = cycle + 9'd1;
    wire       data_begins = (kind != KIND_REG_WRITE) & ~in_data_now &
                             (latency_double ? (cycle == FIRST_DOUBLE - 9'd1) :
                                               (cycle == FIRST_SINGLE - 9'd1));
    wire       in_data    = data_begins | (in_data_now & (data_left != 9'd0));
    wire       at_end     = (kind == KIND_REG_WRITE) ? (cycle == REG_WRITE_END - 9'd1) :
                            (in_data_now & (data_left == 9'd0));

    // A write whose data has gone, after a flush, runs to its end masked
    wire       data_short = in_data & (kind == KIND_WRITE) & (queue_count == 2'd0);
    reg        write_short;

    assign write_done = bus_active & at_end & (kind == KIND_WRITE);

    // Pop a word on the low half of each pair
    // The pop is registered from the high half, to keep the cycle compare off
    // the queue multiplexers. A low half always follows, as writes move pairs.
    assign queue_pop = pop_due & (queue_count != 2'd0);

    // Start a read capture once the latency is known
    assign train_start     = start & (start_kind == KIND_TRAIN);
    assign read_start      = bus_active & kind_read & (cycle == LATENCY_SEEN);
    assign read_first_beat = (latency_double ? BEAT_DOUBLE : BEAT_SINGLE) +
                             {3'd0, read_latency};
    assign read_words      = words16;

    // Pick the RWDS sample taken in the second CA clock
    wire [8:0] ca_sample_cycle = CA_SAMPLE + {6'd0, read_latency[3:1]};
    wire       ca_rwds = read_latency[0] ? phy_rwds_in[0] : phy_rwds_in[1];
    wire       ca_sampling = (cycle == ca_sample_cycle) & (kind != KIND_TRAIN);

    // Start a write's RWDS drive one clock before its data
    // At a round trip of 10 or 11 beats the latency flag is sampled in the
    // clock that starts the drive at single latency, so the sample is used
    // directly there, to avoid driving RWDS in a doubled latency count.
    wire       double_now  = ca_sampling ? ca_rwds : latency_double;
    wire       rwds_begins = double_now ? (cycle == FIRST_DOUBLE - 9'd2) :
                                          (cycle == FIRST_SINGLE - 9'd2);

    // Hold CS# low after a read's last data clock
    // The device may release DQ and RWDS as soon as CS# rises, and the last beat
    // is captured R beats after its CK enable, so CS# stays low with CK stopped
    // for ceil(R / 2) + 1 clocks, or 7 until R is measured. The count is
    // registered from read_latency, which changes only between bursts.
    localparam [3:0] HOLD_LAST_UNMEASURED = (LATENCY_MAX + 4'd1) >> 1;

    reg        latency_known;
    wire [3:0] latency_half  = {1'b0, read_latency[3:1]} + {3'd0, read_latency[0]};

    always @(posedge clk or posedge rst) begin
        if (rst)
            hold_last <= HOLD_LAST_UNMEASURED;
        else
            hold_last <= latency_known ? latency_half : HOLD_LAST_UNMEASURED;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            bus_active     <= 1'b0;
            gap_active     <= 1'b0;
            gap_count      <= 2'd0;
            idle           <= 1'b1;
            cycle          <= 9'd0;
            kind           <= KIND_READ;
            ca_word        <= 48'd0;
            words16        <= 9'd0;
            in_data_now    <= 1'b0;
            data_left      <= 9'd0;
            latency_double <= 1'b0;
            epoch          <= 2'd0;
            data_low_half  <= 1'b0;
            pop_due        <= 1'b0;
            discard        <= 1'b0;
            write_short    <= 1'b0;
            holding        <= 1'b0;
            hold_left      <= 4'd0;
            phy_cs_n       <= 2'b11;
            phy_ck_enable  <= 1'b0;
            phy_dq_out     <= 16'd0;
            phy_dq_oe      <= 1'b0;
            phy_rwds_out   <= 2'b00;
            phy_rwds_oe    <= 1'b0;
        end else begin
            pop_due <= 1'b0;
            if (gap_active && gap_count != GAP_LAST)
                gap_count <= gap_count + 2'd1;
            if (gap_active && gap_count == GAP_LAST - 2'd1)
                idle <= 1'b1;

            if (start) begin
                // Load cycle 0, CS# falls in its second half
                bus_active     <= 1'b1;
                gap_active     <= 1'b0;
                idle           <= 1'b0;
                cycle          <= 9'd0;
                kind           <= start_kind;
                ca_word        <= start_ca;
                words16        <= start_words16;
                in_data_now    <= 1'b0;
                latency_double <= (start_kind == KIND_TRAIN);
                epoch          <= start_epoch;
                data_low_half  <= 1'b0;
                discard        <= 1'b0;
                write_short    <= 1'b0;
                phy_cs_n       <= 2'b10;
                phy_ck_enable  <= 1'b0;
                phy_dq_out     <= start_ca[47:32];
                phy_dq_oe      <= 1'b1;
                phy_rwds_oe    <= 1'b0;
            end else if (bus_active) begin
                cycle <= next_cycle;

                // Latch the refresh collision flag from the CA clocks
                if (ca_sampling)
                    latency_double <= ca_rwds;

                if (holding) begin
                    // Raise CS# once the read's last beat is in
                    hold_left <= hold_left - 4'd1;
                    if (hold_left == 4'd0) begin
                        bus_active <= 1'b0;
                        holding    <= 1'b0;
                        gap_active <= 1'b1;
                        gap_count  <= 2'd0;
                        phy_cs_n   <= 2'b11;
                    end
                end else if (at_end) begin
                    // End the data, a write raises CS# at once and a read holds it low
                    in_data_now   <= 1'b0;
                    phy_ck_enable <= 1'b0;
                    phy_dq_oe     <= kind_write;
                    phy_rwds_oe   <= (kind == KIND_WRITE);
                    if (kind_write) begin
                        bus_active <= 1'b0;
                        gap_active <= 1'b1;
                        gap_count  <= 2'd0;
                        phy_cs_n   <= 2'b11;
                    end else begin
                        holding    <= 1'b1;
                        hold_left  <= hold_last;
                    end
                end else begin
                    phy_cs_n      <= 2'b00;
                    phy_ck_enable <= 1'b1;

                    // Drive CA, then data or release the bus
                    case (next_cycle)
                        9'd1:    phy_dq_out <= ca_word[47:32];
                        9'd2:    phy_dq_out <= ca_word[31:16];
                        9'd3:    phy_dq_out <= ca_word[15:0];
                        default: begin
                            if (kind == KIND_REG_WRITE)
                                phy_dq_out <= CR0_VALUE;
                            else if (data_low_half)
                                phy_dq_out <= queue_head[15:0];
                            else
                                phy_dq_out <= queue_head[31:16];
                        end
                    endcase
                    phy_dq_oe    <= kind_write | (cycle <= 9'd3);
                    phy_rwds_oe  <= (kind == KIND_WRITE) & (phy_rwds_oe | rwds_begins);
                    phy_rwds_out <= {2{data_short}};
                    if (data_short)
                        write_short <= 1'b1;

                    // Count the data cycles down from the first
                    in_data_now <= in_data;
                    if (data_begins)
                        data_left <= words16 - 9'd1;
                    else if (in_data)
                        data_left <= data_left - 9'd1;
                    if (in_data)
                        data_low_half <= ~data_low_half;
                    pop_due <= in_data & (kind == KIND_WRITE) & ~data_low_half;
                end
            end else if (gap_active) begin
                phy_dq_oe   <= 1'b0;
                phy_rwds_oe <= 1'b0;
            end

            // Mark the running transaction's entries as lost after a flush
            if (cmd_flush || rsp_flush)
                discard <= 1'b1;
        end
    end

    // Write data queue
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            queue_head  <= 32'd0;
            queue_tail  <= 32'd0;
            queue_count <= 2'd0;
            fetch_left  <= 8'd0;
            fetch_open  <= 1'b0;
        end else if (cmd_flush || write_ended) begin
            // Drop what is left of the frame, the rest is dropped at the head
            queue_count <= 2'd0;
            fetch_left  <= 8'd0;
            fetch_open  <= 1'b0;
        end else begin
            // Keep fetch_open equal to a non-zero fetch_left, to take the
            // count compare off the FIFO's read enable
            if (start && start_kind == KIND_WRITE) begin
                fetch_left <= start_words16[8:1];
                fetch_open <= (start_words16[8:1] != 8'd0);
            end else if (queue_fill) begin
                fetch_left <= fetch_left - 8'd1;
                fetch_open <= (fetch_left != 8'd1);
            end

            case ({queue_fill, queue_pop})
                2'b10: begin
                    if (queue_count == 2'd0)
                        queue_head <= cmd_data;
                    else
                        queue_tail <= cmd_data;
                    queue_count <= queue_count + 2'd1;
                end
                2'b01: begin
                    queue_head  <= queue_tail;
                    queue_count <= queue_count - 2'd1;
                end
                2'b11: begin
                    if (queue_count == 2'd1) begin
                        queue_head <= cmd_data;
                    end else begin
                        queue_head <= queue_tail;
                        queue_tail <= cmd_data;
                    end
                end
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------

    // A read's words are delivered after the next transaction may have begun,
    // so the delivery keeps its own copy of the request's fields.
    reg        deliver_memory;
    reg        deliver_first;
    reg        deliver_sticky;
    reg        deliver_high_valid;
    reg [15:0] deliver_high;
    reg        deliver_high_error;
    reg [1:0]  deliver_epoch;
    reg        deliver_discard;
    reg        done_pending;
    reg        done_error;
    reg [1:0]  done_epoch;
    reg        done_discard;
    reg [9:0]  reserved;
    reg        reg_word_valid;
    reg [15:0] reg_word;
    reg        reg_word_error;

    wire read_pair  = capture_word_valid & deliver_memory & deliver_high_valid;
    wire pair_error = deliver_sticky | deliver_high_error | capture_word_error | init_failed;
    wire done_push  = done_pending & ~capture_busy & ~read_pair;
    wire push       = read_pair | done_push;
    wire push_drop  = read_pair ? deliver_discard : done_discard;


    wire [LEVEL_WIDTH:0] rsp_used  = {1'b0, rsp_level} + {1'b0, reserved};

    reg  [8:0] reserve_words;
    reg        reserve;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rsp_valid          <= 1'b0;
            rsp_data           <= 35'd0;
            rsp_first          <= 1'b0;
            deliver_memory     <= 1'b0;
            deliver_first      <= 1'b0;
            deliver_sticky     <= 1'b0;
            deliver_high_valid <= 1'b0;
            deliver_high       <= 16'd0;
            deliver_high_error <= 1'b0;
            deliver_epoch      <= 2'd0;
            deliver_discard    <= 1'b0;
            done_pending       <= 1'b0;
            done_error         <= 1'b0;
            done_epoch         <= 2'd0;
            done_discard       <= 1'b0;
            reserved           <= 10'd0;
            reg_word_valid     <= 1'b0;
            reg_word           <= 16'd0;
            reg_word_error     <= 1'b0;
            response_dropped   <= 1'b0;
            write_ended        <= 1'b0;
        end else begin
            write_ended <= write_done;

            // Note an entry the FIFO refused, which only a core reset can cause
            if (rsp_valid && !rsp_ready)
                response_dropped <= 1'b1;

            // Present each entry for one cycle
            rsp_valid      <= push & ~push_drop;
            reg_word_valid <= 1'b0;

            // Take over the request fields when its words start
            if (read_start) begin
                deliver_memory     <= (kind == KIND_READ);
                deliver_first      <= 1'b1;
                deliver_sticky     <= 1'b0;
                deliver_high_valid <= 1'b0;
                deliver_epoch      <= epoch;
                deliver_discard    <= discard | cmd_flush | rsp_flush;
            end

            // Pair the 16-bit words into 32-bit entries
            if (capture_word_valid && deliver_memory) begin
                if (!deliver_high_valid) begin
                    deliver_high_valid <= 1'b1;
                    deliver_high       <= capture_word_data;
                    deliver_high_error <= capture_word_error;
                end else begin
                    deliver_high_valid <= 1'b0;
                    deliver_first      <= 1'b0;
                    deliver_sticky     <= pair_error;
                    rsp_data           <= {deliver_epoch, pair_error, deliver_high,
                                           capture_word_data};
                    rsp_first          <= deliver_first;
                end
            end

            // Hand register words to the start-up sequence
            if (capture_word_valid && !deliver_memory) begin
                reg_word_valid <= 1'b1;
                reg_word       <= capture_word_data;
                reg_word_error <= capture_word_error;
            end

            // Confirm a write once its burst has ended
            if (write_done) begin
                done_pending <= 1'b1;
                done_error   <= write_short;
                done_epoch   <= epoch;
                done_discard <= discard | cmd_flush | rsp_flush;
            end else if (done_push) begin
                done_pending <= 1'b0;
                rsp_data     <= {done_epoch, done_error, 32'd0};
                rsp_first    <= 1'b1;
            end

            // Drop the delivered request's entries after a flush
            if (cmd_flush || rsp_flush) begin
                deliver_discard <= 1'b1;
                if (!write_done)
                    done_discard <= 1'b1;
            end

            // Count entries promised to requests but not yet written
            reserved <= reserved + (reserve ? {1'b0, reserve_words} : 10'd0) -
                        {9'd0, push};
        end
    end

    // ------------------------------------------------------------------
    // Start-up and request service
    // ------------------------------------------------------------------

    reg  [3:0]  state;
    reg  [7:0]  code;
    reg  [2:0]  settle;
    reg  [1:0]  tries;
    reg         reset_seen;

    // Decode the FIFO head one clock ahead
    // The head is decoded into registers, and a decode is used only if the
    // head has not moved since. Two starts are always a burst apart, so the
    // space and level figures may be one clock old.
    reg         head_checked;
    reg         head_first;
    reg         head_write;
    reg         head_fits;
    reg  [1:0]  head_epoch;
    reg  [7:0]  head_words;
    reg  [47:0] head_ca;
    reg  [LEVEL_WIDTH:0] rsp_space;

    wire [6:0]  field_count   = cmd_data[27:21];
    wire        field_write   = cmd_data[28];
    wire [20:0] field_address = cmd_data[20:0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            head_checked <= 1'b0;
            head_first   <= 1'b0;
            head_write   <= 1'b0;
            head_fits    <= 1'b0;
            head_epoch   <= 2'd0;
            head_words   <= 8'd0;
            head_ca      <= 48'd0;
            rsp_space    <= {(LEVEL_WIDTH+1){1'b0}};
        end else begin
            rsp_space    <= FIFO_DEPTH - rsp_used;
            head_checked <= cmd_valid & ~cmd_ready & ~cmd_flush;
            head_first   <= cmd_first;
            head_write   <= field_write;
            head_epoch   <= cmd_data[30:29];
            head_words   <= {1'b0, field_count} + 8'd1;
            head_ca      <= {~field_write, 1'b0, 1'b1, 10'd0, field_address[20:2],
                             13'd0, field_address[1:0], 1'b0};
            if (field_write)
                head_fits <= ({1'b0, cmd_level} >= {3'd0, field_count} + 11'd2) &
                             (rsp_space >= 11'd5);
            else
                head_fits <= (rsp_space >= {4'd0, field_count} + 11'd5);
        end
    end

    // Requests are served from the ready state once a write's data is gone
    reg  serve_ok;

    always @(posedge clk or posedge rst) begin
        if (rst)
            serve_ok <= 1'b0;
        else
            serve_ok <= (state == ST_READY) & (fetch_left == 8'd0) & (queue_count == 2'd0);
    end

    // Capture phase tracking
    // Votes from the phase detector are summed, and one tap is moved at an
    // idle point once they pass TRACK_VOTES either way, or SETTLE_VOTES on
    // the settling reads. No burst starts while a move is due or the PHY is
    // still moving the tap. The decisions are registered to keep the vote
    // adder off the start path, so they lag the votes by one clock.
    reg  signed [9:0] votes;
    reg  [5:0]  settle_reads;
    reg         settle_pending;
    reg         track_up;
    reg         track_down;
    reg         track_open;
    reg         keepalive_due;

    assign track_active = (TRACKING != 0) & ~init_failed &
                          ((state == ST_READY) | (state == ST_SETTLE));

    wire signed [9:0] votes_next = votes + $signed({8'd0, votes_up}) -
                                   $signed({8'd0, votes_down});
    wire settling    = (state == ST_SETTLE);
    wire votes_high  = settling ? (votes >= SETTLE_VOTES)  : (votes >= TRACK_VOTES);
    wire votes_low   = settling ? (votes <= -SETTLE_VOTES) : (votes <= -TRACK_VOTES);
    wire track_due   = track_up | track_down;
    wire track_quiet = idle & ~bus_active & ~capture_busy;
    wire track_move  = track_due & track_quiet;

    // Space the moves while requests are served
    // The finish figure counts one hold for every MOVE_SPACING clocks of a
    // band, so no more moves than that may be made. The settling reads are
    // not spaced.
    localparam [12:0] SPACING_LAST = MOVE_SPACING - 1;

    reg  [12:0] spacing;
    reg         spaced;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            spacing <= 13'd0;
            spaced  <= 1'b1;
        end else begin
            if (track_move)
                spacing <= SPACING_LAST;
            else if (spacing != 13'd0)
                spacing <= spacing - 13'd1;
            spaced <= (spacing == 13'd0) & ~track_move;
        end
    end

    // Hop only in the window, and only after a spell past the end of the taps
    // Moves asked for past tap 0 or 127 are counted in beyond, and the phase
    // hops once they reach HOP_MOVES while ports 1 and 2 may start a burst,
    // so a hop falls at a band start or in a long wait. Because the moves are
    // spaced, the phase must have been past the end for HOP_MOVES x
    // MOVE_SPACING clocks, so a short drift back after a hop does not hop
    // again.
    localparam signed [4:0] BEYOND_LAST = HOP_MOVES;

    reg  signed [4:0] beyond;
    reg         hop_due;
    reg  [6:0]  half_taps;

    wire [6:0] hop_tap_top    = 7'd127 - half_taps;

    wire beyond_top    = (beyond == BEYOND_LAST);
    wire beyond_bottom = (beyond == -BEYOND_LAST);
    wire hop_go        = hop_due & ~track_open & track_quiet & ~track_due;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            votes      <= 10'sd0;
            track_up   <= 1'b0;
            track_down <= 1'b0;
            track_open <= 1'b0;
            hop_due    <= 1'b0;
        end else begin
            if (!track_active || track_move || hop_go)
                votes <= 10'sd0;
            else if (votes > -10'sd250 && votes < 10'sd250)
                votes <= votes_next;
            track_up   <= track_active & ~track_move & ~hop_go & votes_high & (settling | spaced);
            track_down <= track_active & ~track_move & ~hop_go & votes_low & (settling | spaced);
            hop_due    <= track_active & ~track_move & ~hop_go & track_window &
                          (beyond_top | beyond_bottom);
            track_open <= ~track_move & ~track_due & ~hop_due & ~hop_go & ~keepalive_due &
                          (settle == 3'd7) & phy_phase_ready;
        end
    end

    // Keep the tracking fed while no read is made
    // Downloads only write, so after KEEPALIVE_CLOCKS without a read the
    // sequencer runs KEEPALIVE_READS settling reads of CR0. They start only
    // while ports 1 and 2 may start a burst, and the finish figure counts
    // them as one more burst at the band start.
    localparam KEEPALIVE_ON = (TRACKING != 0) && (KEEPALIVE_CLOCKS != 0);
    localparam [19:0] KEEPALIVE_LAST = KEEPALIVE_CLOCKS - 1;

    reg  [19:0] read_quiet;

    wire keepalive_go = keepalive_due & ~track_open & serve_ok & track_quiet & ~track_due & ~hop_due;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            read_quiet    <= 20'd0;
            keepalive_due <= 1'b0;
        end else begin
            if (read_start || state != ST_READY)
                read_quiet <= 20'd0;
            else if (read_quiet != KEEPALIVE_LAST)
                read_quiet <= read_quiet + 20'd1;
            keepalive_due <= KEEPALIVE_ON & ~init_failed & ~keepalive_go & ~read_start &
                             (state == ST_READY) & track_window &
                             (read_quiet == KEEPALIVE_LAST);
        end
    end

    wire serving = serve_ok & can_start & head_checked & ~cmd_flush & track_open;

    // Training results
    wire       pick_valid;
    wire [7:0] pick_phase;
    wire [7:0] sweep_eye_width;
    wire [6:0] sweep_half_beat;
    reg        sweep_clear;

    rme_hyperram_training #(
        .HALF_BEAT_TAPS ({1'b0, HALF_BEAT_TAPS})
    ) training (
        .clk          (clk),
        .rst          (rst),
        .clear        (sweep_clear),
        .sweep_valid  ((state == ST_SWEEP_READ) & capture_done),
        .sweep_phase  (code),
        .sweep_pass   (capture_pass),
        .pick_valid   (pick_valid),
        .pick_phase   (pick_phase),
        .eye_width    (sweep_eye_width),
        .half_beat    (sweep_half_beat)
    );
    wire [6:0] over_single = capture_first - BEAT_SINGLE;
    wire [6:0] over_double = capture_first - BEAT_DOUBLE;
    wire       first_double = (capture_first >= BEAT_SINGLE + 7'd14);
    wire [6:0] measured  = first_double ? over_double : over_single;
    wire       measured_ok = (measured >= {3'd0, LATENCY_MIN}) &
                             (measured <= {3'd0, LATENCY_MAX});
    wire       cr0_plausible = reg_word[15] & (reg_word[11:8] == 4'hF) & ~reg_word_error;

    always @(*) begin
        start         = 1'b0;
        start_kind    = KIND_READ;
        start_ca      = head_ca;
        start_words16 = {head_words, 1'b0};
        start_epoch   = head_epoch;
        header_pop    = 1'b0;
        drop_pop      = 1'b0;
        reserve       = 1'b0;
        reserve_words = 9'd0;

        // The start-up bursts set their fields whether or not they start, to
        // keep the conditions off the field multiplexers
        case (state)
            ST_SWEEP_WAIT, ST_FINAL_WAIT: begin
                start         = can_start & (settle == 3'd7) & phy_phase_ready;
                start_kind    = KIND_TRAIN;
                start_ca      = CA_CR0_READ;
                start_words16 = TRAIN_WORDS;
            end
            ST_SETTLE: begin
                start         = can_start & track_open & settle_pending;
                start_kind    = KIND_REG_READ;
                start_ca      = CA_CR0_READ;
                start_words16 = TRAIN_WORDS;
            end
            ST_CR0_READ, ST_VERIFY_READ: begin
                start         = can_start;
                start_kind    = KIND_REG_READ;
                start_ca      = CA_CR0_READ;
                start_words16 = 9'd1;
            end
            ST_CR0_WRITE: begin
                start         = can_start;
                start_kind    = KIND_REG_WRITE;
                start_ca      = CA_CR0_WRITE;
                start_words16 = 9'd1;
            end
            ST_READY: begin
                start_kind = head_write ? KIND_WRITE : KIND_READ;
                if (serving) begin
                    if (!head_first) begin
                        drop_pop = 1'b1;
                    end else if (head_fits) begin
                        start         = 1'b1;
                        header_pop    = 1'b1;
                        reserve       = 1'b1;
                        reserve_words = head_write ? 9'd1 : {1'b0, head_words};
                    end
                end
            end
            default: ;
        endcase
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state             <= ST_POWER;
            code              <= 8'd0;
            settle            <= 3'd0;
            sweep_clear       <= 1'b0;
            tries             <= 2'd0;
            reset_seen        <= 1'b0;
            phy_capture_phase <= 8'd0;
            ready             <= 1'b0;
            device_reset      <= 1'b0;
            init_failed       <= 1'b0;
            capture_phase     <= 8'd0;
            capture_latency   <= 4'd0;
            read_latency      <= 4'd0;
            latency_known     <= 1'b0;
            settle_reads      <= 6'd0;
            settle_pending    <= 1'b0;
            beyond            <= 5'sd0;
            half_taps         <= HALF_BEAT_TAPS;
            eye_width         <= 8'd0;
            double_latency    <= 1'b0;
        end else begin
            device_reset   <= 1'b0;
            double_latency <= 1'b0;
            sweep_clear    <= 1'b0;
            if (settle != 3'd7)
                settle <= settle + 3'd1;

            // Count refresh collisions of memory bursts
            if (bus_active && cycle == LATENCY_SEEN &&
                (kind == KIND_READ || kind == KIND_WRITE))
                double_latency <= latency_double;

            case (state)
                ST_POWER: begin
                    if (phy_device_ready) begin
                        code              <= 8'd0;
                        phy_capture_phase <= 8'd0;
                        sweep_clear       <= 1'b1;
                        settle            <= 3'd0;
                        state             <= ST_SWEEP_WAIT;
                    end
                end

                // Sweep every capture phase with a training read
                ST_SWEEP_SET: begin
                    phy_capture_phase <= code;
                    settle            <= 3'd0;
                    state             <= ST_SWEEP_WAIT;
                end
                ST_SWEEP_WAIT: begin
                    if (start)
                        state <= ST_SWEEP_READ;
                end
                ST_SWEEP_READ: begin
                    if (capture_done) begin
                        code   <= code + 8'd1;
                        settle <= 3'd0;
                        state  <= (code == 8'd255) ? ST_PICK : ST_SWEEP_SET;
                    end
                end

                // Move to the phase chosen from the sweep
                // Wait for the last result to reach the choice
                ST_PICK: begin
                    if (settle != 3'd7) begin
                        state <= ST_PICK;
                    end else if (!pick_valid) begin
                        state <= ST_FAIL;
                    end else begin
                        phy_capture_phase <= pick_phase;
                        capture_phase     <= pick_phase;
                        eye_width         <= sweep_eye_width;
                        half_taps         <= sweep_half_beat;
                        beyond            <= 5'sd0;
                        settle            <= 3'd0;
                        state             <= ST_FINAL_WAIT;
                    end
                end
                ST_FINAL_WAIT: begin
                    if (start)
                        state <= ST_FINAL_READ;
                end
                ST_FINAL_READ: begin
                    if (capture_done) begin
                        capture_latency <= measured[3:0];
                        read_latency    <= measured[3:0];
                        latency_known   <= capture_pass & measured_ok;
                        state <= (capture_pass && measured_ok) ? ST_CR0_READ : ST_FAIL;
                    end
                end

                // Check CR0 for a device reset, then rewrite it
                ST_CR0_READ: begin
                    if (start)
                        state <= ST_CR0_CHECK;
                end
                ST_CR0_CHECK: begin
                    if (reg_word_valid) begin
                        if (!cr0_plausible) begin
                            state <= ST_FAIL;
                        end else begin
                            if (reg_word[3] && !reset_seen) begin
                                device_reset <= 1'b1;
                                reset_seen   <= 1'b1;
                            end
                            state <= ST_CR0_WRITE;
                        end
                    end
                end
                ST_CR0_WRITE: begin
                    if (start)
                        state <= ST_VERIFY_READ;
                end
                ST_VERIFY_READ: begin
                    if (start)
                        state <= ST_VERIFY_CHECK;
                end
                ST_VERIFY_CHECK: begin
                    if (reg_word_valid) begin
                        settle_reads   <= SETTLE_READS;
                        settle_pending <= 1'b1;
                        if (reg_word != CR0_VALUE || reg_word_error)
                            state <= ST_FAIL;
                        else
                            state <= (TRACKING != 0) ? ST_SETTLE : ST_READY;
                    end
                end

                // Let the tracking settle on reads of its own
                ST_SETTLE: begin
                    if (start) begin
                        settle_reads   <= settle_reads - 6'd1;
                        settle_pending <= (settle_reads != 6'd1);
                    end else if (!settle_pending && track_quiet && !track_due) begin
                        state <= ST_READY;
                    end
                end

                // Retry the whole start-up a few times, then report it
                ST_FAIL: begin
                    if (tries == INIT_TRIES - 1) begin
                        init_failed <= 1'b1;
                        state       <= ST_READY;
                    end else begin
                        tries         <= tries + 2'd1;
                        code          <= 8'd0;
                        latency_known <= 1'b0;
                        sweep_clear   <= 1'b1;
                        state         <= ST_SWEEP_SET;
                    end
                end

                ST_READY: begin
                    ready <= 1'b1;
                    if (keepalive_go) begin
                        settle_reads   <= KEEPALIVE_READS;
                        settle_pending <= 1'b1;
                        state          <= ST_SETTLE;
                    end
                end

                default: state <= ST_POWER;
            endcase

            // Move the tap one step, or count a move past either end
            if (track_move) begin
                settle <= 3'd0;
                if (track_up) begin
                    if (beyond < 0 || phy_capture_phase[6:0] == 7'd127) begin
                        if (beyond != BEYOND_LAST)
                            beyond <= beyond + 5'sd1;
                    end else begin
                        phy_capture_phase[6:0] <= phy_capture_phase[6:0] + 7'd1;
                    end
                end else begin
                    if (beyond > 0 || phy_capture_phase[6:0] == 7'd0) begin
                        if (beyond != -BEYOND_LAST)
                            beyond <= beyond - 5'sd1;
                    end else begin
                        phy_capture_phase[6:0] <= phy_capture_phase[6:0] - 7'd1;
                    end
                end
            end

            // Hop to the other slot, by the half beat of the start-up sweep
            // The sample instant can move by a whole beat, and the read latency
            // follows it. The tracking settles on reads of its own before
            // requests are served again.
            if (hop_go) begin
                settle         <= 3'd0;
                beyond         <= 5'sd0;
                settle_reads   <= SETTLE_READS;
                settle_pending <= 1'b1;
                state          <= ST_SETTLE;
                if (beyond_top) begin
                    phy_capture_phase <= {~phy_capture_phase[7], hop_tap_top};
                    if (!phy_capture_phase[7])
                        read_latency <= read_latency - 4'd1;
                end else begin
                    phy_capture_phase <= {~phy_capture_phase[7], half_taps};
                    if (phy_capture_phase[7])
                        read_latency <= read_latency + 4'd1;
                end
            end
        end
    end

endmodule

`default_nettype wire
