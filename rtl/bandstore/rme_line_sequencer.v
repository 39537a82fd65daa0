// Line sequencer
`default_nettype none

module rme_line_sequencer #(
    parameter DEADLINE = 6779,
    parameter COLORS   = 4
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         encoder_trigger,
    input  wire         top_of_form,
    input  wire         print_enable,

    input  wire         page_valid,
    output wire         page_ready,
    input  wire [15:0]  page_number,
    input  wire [12:0]  page_bands,

    input  wire         spoil_valid,
    input  wire [12:0]  spoil_band,
    input  wire [3:0]   spoil_reason,
    input  wire         array_lost,

    output reg          page_done_valid,
    output reg  [15:0]  page_done_number,
    output reg          page_done_spoiled,
    output reg  [3:0]   page_done_reason,
    output reg  [15:0]  page_done_line,

    input  wire [7:0]   merge_handed,
    output reg  [1:0]   merge_release,

    output reg          store_rd_en,
    output reg          store_rd_buffer,
    output reg  [2:0]   store_rd_line,
    output wire [9*COLORS-1:0] store_rd_addr,
    input  wire [127:0] store_rd_data,
    output reg          store_wr_en,
    output reg          store_wr_buffer,
    output reg          store_wr_all,
    output reg  [2:0]   store_wr_line,
    output wire [9*COLORS-1:0] store_wr_addr,

    output wire         left_line_valid,
    input  wire         left_line_ready,
    output wire [15:0]  left_line_page,
    output wire [15:0]  left_line_number,
    output wire         left_line_spoiled,
    output wire         left_line_abort,
    output wire         left_line_last,
    output wire         left_data_valid,
    input  wire         left_data_ready,
    output wire [127:0] left_data_word,
    input  wire         left_line_sent,
    input  wire         left_side_reset,
    input  wire         left_sent_window,

    output wire         right_line_valid,
    input  wire         right_line_ready,
    output wire [15:0]  right_line_page,
    output wire [15:0]  right_line_number,
    output wire         right_line_spoiled,
    output wire         right_line_abort,
    output wire         right_line_last,
    output wire         right_data_valid,
    input  wire         right_data_ready,
    output wire [127:0] right_data_word,
    input  wire         right_line_sent,
    input  wire         right_side_reset,
    input  wire         right_sent_window,

    input  wire         latency_clear,
    output reg  [31:0]  status_lines_sent,
    output reg  [15:0]  status_latency_max,
    output reg  [15:0]  status_page,
    output reg  [15:0]  status_line,
    output reg          status_line_spoiled,
    output reg  [15:0]  status_spoil_page,
    output reg  [3:0]   status_spoil_reason,
    output reg  [15:0]  status_spoil_line,
    output reg  [31:0]  status_trigger_count,
    output reg  [15:0]  status_top_of_form_count,
    output reg  [15:0]  status_triggers_dropped,
    output wire [2:0]   status_pages_queued,
    output wire         status_page_printing
);

    localparam [15:0] NO_SPOIL = 16'hFFFF;
    localparam [3:0]  REASON_LOST  = 4'd3;
    localparam [3:0]  REASON_LATE  = 4'd6;
    localparam [3:0]  REASON_LINK  = 4'd7;
    localparam [3:0]  REASON_EARLY = 4'd8;
    localparam [3:0]  CREDITS = 4'd8;
    localparam        SPOIL_SETTLE = 16;

    integer page_entry, buffer_entry, queue_entry, order, job_entry, job_index, side_index, spoil_entry;
    integer lost_entry, lost_job;
    integer flag_entry;

    reg running;
    always @(posedge clk or posedge rst) begin
        if (rst)
            running <= 1'b0;
        else
            running <= 1'b1;
    end

    // Encoder trigger and top-of-form
    wire [1:0] pins;
    reg  [1:0] pins_last;

    rme_sync_bit #(.STAGES(2), .WIDTH(2)) pin_sync (
        .clk (clk),
        .rst (rst),
        .d   ({top_of_form, encoder_trigger}),
        .q   (pins)
    );

    always @(posedge clk or posedge rst) begin
        if (rst)
            pins_last <= 2'b00;
        else
            pins_last <= pins;
    end

    wire trigger_edge = pins[0] && !pins_last[0];

    // Gate the top-of-form edge rather than the pin with print enable. A gate on
    // the pin turns a print enable written while the pin is high into an edge.
    wire top_of_form_edge     = pins[1] && !pins_last[1] && print_enable;

    // Page queue, oldest page at the head
    reg  [1:0]  queue_head;
    reg  [2:0]  queue_count;
    reg  [15:0] queue_number       [0:3];
    reg  [12:0] queue_bands        [0:3];
    reg  [12:0] queue_handed       [0:3];
    reg  [12:0] queue_released     [0:3];
    reg  [15:0] queue_spoil_line   [0:3];
    reg  [3:0]  queue_spoil_reason [0:3];
    reg  [3:0]  queue_started;
    reg  [3:0]  queue_triggered;
    reg  [3:0]  queue_reported;
    reg  [3:0]  queue_merged;
    reg  [3:0]  queue_spoiled;
    reg  [3:0]  queue_owed;

    wire [1:0] queue_tail = queue_head + queue_count[1:0];

    assign page_ready          = running && (queue_count != 3'd4);
    assign status_pages_queued = queue_count;

    // A retired entry is always reported, so no valid mask is needed
    assign status_page_printing = |(queue_started & ~queue_reported);

    wire page_take = page_valid && page_ready;

    // Find the oldest page still merging, not started and not reported
    reg       merge_found, start_found, done_found, owed_found;
    reg [1:0] merge_order, start_order, done_order, owed_order;

    always @(*) begin
        merge_found = 1'b0;
        start_found = 1'b0;
        done_found  = 1'b0;
        owed_found  = 1'b0;
        merge_order = 2'd0;
        start_order = 2'd0;
        done_order  = 2'd0;
        owed_order  = 2'd0;
        for (order = 3; order >= 0; order = order - 1) begin
            if (order < queue_count) begin
                if (!queue_merged[queue_head + order[1:0]]) begin
                    merge_found = 1'b1;
                    merge_order = order[1:0];
                end
                if (!queue_started[queue_head + order[1:0]]) begin
                    start_found = 1'b1;
                    start_order = order[1:0];
                end
                if (!queue_reported[queue_head + order[1:0]]) begin
                    done_found = 1'b1;
                    done_order = order[1:0];
                end
                if (queue_owed[queue_head + order[1:0]]) begin
                    owed_found = 1'b1;
                    owed_order = order[1:0];
                end
            end
        end
    end

    wire [1:0] merge_slot = queue_head + merge_order;
    wire [1:0] start_slot = queue_head + start_order;
    wire [1:0] done_slot  = queue_head + done_order;
    wire [1:0] owed_slot  = queue_head + owed_order;

    // Compare every entry and select one bit, which is cheaper than selecting
    // the fields first
    reg [3:0] entry_released;
    reg [3:0] entry_empty;
    reg [3:0] entry_multi;

    always @(*)
        for (flag_entry = 0; flag_entry < 4; flag_entry = flag_entry + 1) begin
            entry_released[flag_entry] = (queue_released[flag_entry] == queue_bands[flag_entry]);
            entry_empty[flag_entry]    = (queue_bands[flag_entry] == 13'd0);
            entry_multi[flag_entry]    = (queue_bands[flag_entry] > 13'd1);
        end

    // Scheduler spoils land on one of the three bands that can be in merge
    // or decode: the oldest band not yet handed over and the two after it.
    // A band number that fits more than one of them spoils each of them.
    // The merging page is registered and the spoil with it, so both are
    // compared as they stood one cycle earlier.
    reg        window_found;
    reg [1:0]  window_slot;
    reg [12:0] window_handed;
    reg [12:0] window_bands;
    reg        window_left_one;
    reg        window_left_two;
    reg        window_next_valid;
    reg        window_after_valid;
    reg        window_next_multi;

    reg        spoil_valid_q;
    reg [12:0] spoil_band_q;
    reg [3:0]  spoil_reason_q;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            window_found  <= 1'b0;
            spoil_valid_q <= 1'b0;
        end else begin
            window_found  <= merge_found;
            spoil_valid_q <= spoil_valid;
        end
    end

    always @(posedge clk) begin
        window_slot        <= merge_slot;
        window_handed      <= queue_handed[merge_slot];
        window_bands       <= queue_bands[merge_slot];
        window_left_one    <= (queue_handed[merge_slot] + 13'd1 == queue_bands[merge_slot]);
        window_left_two    <= (queue_handed[merge_slot] + 13'd2 == queue_bands[merge_slot]);
        window_next_valid  <= ({1'b0, merge_order} + 3'd1 < queue_count);
        window_after_valid <= ({1'b0, merge_order} + 3'd2 < queue_count);
        window_next_multi  <= entry_multi[merge_slot + 2'd1];
        spoil_band_q       <= spoil_band;
        spoil_reason_q     <= spoil_reason;
    end

    wire [12:0] window_offset = spoil_band_q - window_handed;
    wire        spoil_first   = (spoil_band_q == 13'd0);
    wire        spoil_second  = (spoil_band_q == 13'd1);

    wire hit_merging = window_found && (spoil_band_q < window_bands) && (window_offset < 13'd3);
    wire hit_next    = window_found && window_next_valid &&
                       ((window_left_one && (spoil_first || (spoil_second && window_next_multi))) ||
                        (window_left_two && spoil_first));
    wire hit_after   = window_found && window_after_valid && window_left_one && !window_next_multi &&
                       spoil_first;

    reg [3:0] scheduler_hit;
    always @(*) begin
        scheduler_hit = 4'd0;
        if (spoil_valid_q) begin
            if (hit_merging)
                scheduler_hit[window_slot] = 1'b1;
            if (hit_next)
                scheduler_hit[window_slot + 2'd1] = 1'b1;
            if (hit_after)
                scheduler_hit[window_slot + 2'd2] = 1'b1;
        end
    end

    wire [15:0] scheduler_line = {spoil_band_q, 3'd0};

    // A spoil that names no band in the window is kept for the next page
    reg        held_spoil_valid;
    reg [12:0] held_spoil_band;
    reg [3:0]  held_spoil_reason;

    // Band buffers handed over by the merge units
    reg [1:0]  handed_all;
    reg [1:0]  armed;
    reg        merge_buffer;
    reg [1:0]  buffer_owned;
    reg [1:0]  buffer_orphan;
    reg [1:0]  buffer_slot [0:1];
    reg [12:0] buffer_band [0:1];
    reg [3:0]  buffer_lines_read [0:1];

    // Take a band only SPOIL_SETTLE cycles after the last merge unit handed it
    // over. A lane may report a corrupt tile two cycles before its band end
    // marker, and the scheduler's spoil path is longer than the hand-over path,
    // so without the wait the spoil could arrive after its band was taken.
    reg [2*SPOIL_SETTLE-1:0] handed_delay;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            handed_delay <= {2*SPOIL_SETTLE{1'b0}};
            handed_all   <= 2'b00;
        end else begin
            handed_delay <= {handed_delay[2*SPOIL_SETTLE-3:0],
                             &{merge_handed[7], merge_handed[5], merge_handed[3], merge_handed[1]},
                             &{merge_handed[6], merge_handed[4], merge_handed[2], merge_handed[0]}};
            handed_all   <= handed_delay[2*SPOIL_SETTLE-1 -: 2];
        end
    end

    // A released buffer's hand-over flags take a few cycles to fall, so a
    // buffer is armed again only after they have been seen low. Both buffers
    // are held as orphans after a reset and cleared before the first band.
    wire hand_over = handed_all[merge_buffer] && armed[merge_buffer];

    // Trigger page
    reg        trigger_page_valid;
    reg [1:0]  trigger_slot;
    reg [15:0] trigger_line;

    wire [15:0] trigger_lines = {queue_bands[trigger_slot], 3'd0};
    wire        trigger_last  = (trigger_line == trigger_lines - 16'd1);
    wire        page_start  = top_of_form_edge && !trigger_page_valid && start_found;
    wire        trigger_take  = trigger_edge && trigger_page_valid;

    // Line jobs in trigger order, each timed from its trigger
    reg  [3:0]  job_valid;
    reg  [1:0]  job_slot [0:3];
    reg  [15:0] job_line [0:3];
    reg  [3:0]  job_last;
    reg  [15:0] job_time [0:3];
    reg         committed;

    wire [2:0] job_count = job_valid[3] ? 3'd4 : job_valid[2] ? 3'd3 :
                           job_valid[1] ? 3'd2 : job_valid[0] ? 3'd1 : 3'd0;

    wire [1:0]  head_slot = job_slot[0];
    wire [15:0] head_line = job_line[0];

    wire expired0 = job_valid[0] && (job_time[0] > DEADLINE);
    wire expired1 = job_valid[1] && (job_time[1] > DEADLINE);

    reg [3:0] lines_done;
    always @(*) begin
        for (page_entry = 0; page_entry < 4; page_entry = page_entry + 1) begin
            lines_done[page_entry] = queue_triggered[page_entry] && !queue_owed[page_entry];
            for (job_entry = 0; job_entry < 4; job_entry = job_entry + 1)
                if (job_valid[job_entry] && job_slot[job_entry] == page_entry[1:0])
                    lines_done[page_entry] = 1'b0;
        end
    end

    // Side ports, seen through the return stages
    wire [1:0] side_free;
    wire [1:0] side_done;
    wire [1:0] side_done_sent;
    wire [1:0] side_credit;
    wire [1:0] side_reset_event;

    // Spoil events that must be recorded before the next line starts
    reg        link_valid [0:1];
    reg [1:0]  link_slot  [0:1];
    reg [15:0] link_line  [0:1];
    reg        early_valid;
    reg [1:0]  early_slot;
    reg        drop_valid;
    reg [1:0]  drop_slot;
    reg [15:0] drop_line;
    reg        held_valid;
    reg [1:0]  held_slot;
    reg [15:0] held_line;

    // Next line to start, for a link reset between lines
    reg        next_valid;
    reg [1:0]  next_slot;
    reg [15:0] next_line;

    always @(*) begin
        next_valid = 1'b1;
        next_slot  = head_slot;
        next_line  = head_line;
        if (job_valid[0] && !committed) begin
            next_slot = head_slot;
            next_line = head_line;
        end else if (job_valid[1]) begin
            next_slot = job_slot[1];
            next_line = job_line[1];
        end else if (trigger_page_valid) begin
            next_slot = trigger_slot;
            next_line = trigger_line;
        end else if (job_valid[0]) begin
            next_slot = head_slot;
            next_line = head_line + 16'd1;
        end else begin
            next_valid = 1'b0;
        end
    end

    wire [15:0] late0_line = committed ? head_line + 16'd1 : head_line;
    wire        late0_need = expired0 && (late0_line < queue_spoil_line[head_slot]);
    wire        late1_need = expired1 && (job_line[1] < queue_spoil_line[job_slot[1]]);

    // A lost HyperRAM array spoils a page whose bands have all been merged from its
    // first line not started. The scheduler spoils the pages still to merge, so such
    // a page waits here until it is merged or a scheduler spoil has reached it.
    reg  [3:0]  lost_wait;
    reg  [3:0]  entry_queued;
    reg         lost_next;
    reg  [1:0]  lost_next_slot;

    always @(*) begin
        lost_next      = 1'b0;
        lost_next_slot = 2'd0;
        for (lost_entry = 3; lost_entry >= 0; lost_entry = lost_entry - 1) begin
            entry_queued[lost_entry] = ({1'b0, lost_entry[1:0] - queue_head} < queue_count);
            if (lost_wait[lost_entry] && queue_merged[lost_entry] && !queue_reported[lost_entry]) begin
                lost_next      = 1'b1;
                lost_next_slot = lost_entry[1:0];
            end
        end
    end

    // Pick the page a clock ahead to keep the pick off the event path
    reg         lost_found;
    reg  [1:0]  lost_slot;
    reg         lost_line_found;
    reg  [15:0] lost_line;
    wire        lost_done;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            lost_found <= 1'b0;
            lost_slot  <= 2'd0;
        end else begin
            lost_found <= lost_next && !lost_done;
            lost_slot  <= lost_next_slot;
        end
    end

    always @(*) begin
        lost_line_found = !queue_started[lost_slot] || (trigger_page_valid && trigger_slot == lost_slot);
        lost_line       = !queue_started[lost_slot] ? 16'd0 : trigger_line;
        for (lost_job = 3; lost_job >= 0; lost_job = lost_job - 1)
            if (job_valid[lost_job] && job_slot[lost_job] == lost_slot && !(lost_job == 0 && committed)) begin
                lost_line_found = 1'b1;
                lost_line       = job_line[lost_job];
            end
    end

    // Record one event a cycle in fixed priority
    reg        event_valid;
    reg [1:0]  event_slot;
    reg [15:0] event_line;
    reg [3:0]  event_reason;
    reg [5:0]  event_grant;

    always @(*) begin
        event_valid  = 1'b1;
        event_slot   = head_slot;
        event_line   = late0_line;
        event_reason = REASON_LATE;
        event_grant  = 6'd0;
        if (drop_valid) begin
            event_slot  = drop_slot;
            event_line  = drop_line;
            event_grant = 6'b010000;
        end else if (link_valid[0]) begin
            event_slot   = link_slot[0];
            event_line   = link_line[0];
            event_reason = REASON_LINK;
            event_grant  = 6'b000001;
        end else if (link_valid[1]) begin
            event_slot   = link_slot[1];
            event_line   = link_line[1];
            event_reason = REASON_LINK;
            event_grant  = 6'b000010;
        end else if (early_valid) begin
            event_slot   = early_slot;
            event_line   = 16'd0;
            event_reason = REASON_EARLY;
            event_grant  = 6'b000100;
        end else if (held_valid) begin
            event_slot  = held_slot;
            event_line  = held_line;
            event_grant = 6'b001000;
        end else if (lost_found && lost_line_found) begin
            event_slot   = lost_slot;
            event_line   = lost_line;
            event_reason = REASON_LOST;
            event_grant  = 6'b100000;
        end else if (late0_need) begin
            event_slot = head_slot;
        end else if (late1_need) begin
            event_slot = job_slot[1];
            event_line = job_line[1];
        end else begin
            event_valid = 1'b0;
        end
    end

    wire spoil_busy = event_valid;

    // A page whose lines have all started takes no spoil
    assign lost_done = lost_found && (event_grant[5] || !lost_line_found);

    // Line engine
    reg        sending_spoiled;
    reg        sending_buffer;
    reg [2:0]  sending_band_line;
    reg [8:0]  left_words, right_words;
    reg [3:0]  left_credit, right_credit;
    reg        turn;
    reg        read_done;
    reg [1:0]  done_seen;
    reg [1:0]  sent_seen;

    reg        clear_busy;
    reg        clear_buffer;
    reg [8:0]  clear_addr;

    wire head_spoiled = head_line >= queue_spoil_line[head_slot];
    wire match0 = buffer_owned[0] && !buffer_orphan[0] && (buffer_slot[0] == head_slot) &&
                  (buffer_band[0] == head_line[15:3]);
    wire match1 = buffer_owned[1] && !buffer_orphan[1] && (buffer_slot[1] == head_slot) &&
                  (buffer_band[1] == head_line[15:3]);

    wire commit = job_valid[0] && !committed && (&side_free) && !spoil_busy &&
                  (head_spoiled || ((match0 || match1) && !clear_busy));

    wire reading     = committed && !read_done;
    wire left_open   = reading && !left_words[8] && (left_credit != 4'd0);
    wire right_open  = reading && !right_words[8] && (right_credit != 4'd0);
    wire issue       = left_open || right_open;
    wire issue_side  = (left_open && right_open) ? turn : right_open;
    wire [7:0] issue_word = issue_side ? right_words[7:0] : left_words[7:0];
    wire read_finish = reading && left_words[8] && right_words[8];

    wire retire = committed && read_done && (&done_seen);

    // An owed last line goes ahead of a trigger in the same clock. A line is
    // owed only while all four positions are held, so it always takes the one
    // position that frees and the trigger is dropped. Both share one write port.
    wire [2:0] free_position = job_count - {2'd0, retire};
    wire       owed_push     = owed_found && (free_position != 3'd4);
    wire [2:0] push_position = free_position + {2'd0, owed_push};
    wire       job_push      = trigger_take && !owed_push && (free_position != 3'd4);
    wire       job_drop      = trigger_take && !job_push;
    wire [15:0] owed_line    = {queue_bands[owed_slot], 3'd0} - 16'd1;

    // An early first trigger already spoils from line 0
    wire       drop_early    = (trigger_line == 16'd0) && (queue_handed[trigger_slot] == 13'd0);

    wire ram_busy = committed && !sending_spoiled && !read_done;

    // Abandon a buffer whose next unread line is spoiled
    reg [1:0] abandon;
    always @(*) begin
        for (buffer_entry = 0; buffer_entry < 2; buffer_entry = buffer_entry + 1)
            abandon[buffer_entry] = buffer_owned[buffer_entry] &&
                                    (buffer_orphan[buffer_entry] ||
                                     (queue_spoil_line[buffer_slot[buffer_entry]] <=
                                      {buffer_band[buffer_entry], buffer_lines_read[buffer_entry][2:0]}));
    end

    wire clear_start = !clear_busy && (|abandon) && !ram_busy && !(commit && !head_spoiled);
    wire clear_pick  = abandon[0] ? 1'b0 : 1'b1;
    wire clear_end   = clear_busy && (clear_addr == 9'd511);

    wire line_release = read_finish && !sending_spoiled &&
                        (buffer_lines_read[sending_buffer] == 4'd7);

    // Page queue and buffer bookkeeping
    reg [15:0] spoil_next_line [0:3];
    reg [3:0]  spoil_next_reason [0:3];
    reg [3:0]  spoil_hit;
    reg [3:0]  event_hit;
    reg [3:0]  scheduler_wins;
    reg [3:0]  event_wins;

    // Keep the earliest spoiled line; on a tie the earlier record stays
    wire scheduler_first = scheduler_line <= event_line;

    always @(*) begin
        for (spoil_entry = 0; spoil_entry < 4; spoil_entry = spoil_entry + 1) begin
            event_hit[spoil_entry]      = event_valid && (event_slot == spoil_entry[1:0]);
            spoil_hit[spoil_entry]      = scheduler_hit[spoil_entry] || event_hit[spoil_entry];
            scheduler_wins[spoil_entry] = scheduler_hit[spoil_entry] &&
                                          (scheduler_line < queue_spoil_line[spoil_entry]) &&
                                          !(event_hit[spoil_entry] && !scheduler_first);
            event_wins[spoil_entry] = event_hit[spoil_entry] &&
                                          (event_line < queue_spoil_line[spoil_entry]) &&
                                          !(scheduler_hit[spoil_entry] && scheduler_first);

            spoil_next_line[spoil_entry] = scheduler_wins[spoil_entry] ? scheduler_line :
                                             event_wins[spoil_entry]     ? event_line     :
                                                                           queue_spoil_line[spoil_entry];
            spoil_next_reason[spoil_entry] = scheduler_wins[spoil_entry] ? spoil_reason_q :
                                             event_wins[spoil_entry]     ? event_reason   :
                                                                           queue_spoil_reason[spoil_entry];
        end
    end

    wire page_done_now = done_found && lines_done[done_slot] && queue_merged[done_slot];
    wire queue_pop = (queue_count != 3'd0) && queue_reported[queue_head] &&
                     entry_released[queue_head];

    reg [1:0] release_now;
    always @(*) begin
        release_now = 2'b00;
        if (line_release)
            release_now[sending_buffer] = 1'b1;
        if (clear_end)
            release_now[clear_buffer] = 1'b1;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            queue_head      <= 2'd0;
            queue_count     <= 3'd0;
            queue_started   <= 4'd0;
            queue_triggered <= 4'd0;
            queue_reported  <= 4'd0;
            queue_merged    <= 4'd0;
            queue_spoiled   <= 4'd0;
            queue_owed      <= 4'd0;
            lost_wait       <= 4'd0;
            for (queue_entry = 0; queue_entry < 4; queue_entry = queue_entry + 1) begin
                queue_number[queue_entry]       <= 16'd0;
                queue_bands[queue_entry]        <= 13'd0;
                queue_handed[queue_entry]       <= 13'd0;
                queue_released[queue_entry]     <= 13'd0;
                queue_spoil_line[queue_entry]   <= NO_SPOIL;
                queue_spoil_reason[queue_entry] <= 4'd0;
            end
            held_spoil_valid  <= 1'b0;
            held_spoil_band   <= 13'd0;
            held_spoil_reason <= 4'd0;
            armed             <= 2'b00;
            merge_buffer      <= 1'b0;
            buffer_owned      <= 2'b11;
            buffer_orphan     <= 2'b11;
            for (queue_entry = 0; queue_entry < 2; queue_entry = queue_entry + 1) begin
                buffer_slot[queue_entry]       <= 2'd0;
                buffer_band[queue_entry]       <= 13'd0;
                buffer_lines_read[queue_entry] <= 4'd0;
            end
            merge_release      <= 2'b00;
            trigger_page_valid <= 1'b0;
            trigger_slot       <= 2'd0;
            trigger_line       <= 16'd0;
            page_done_valid    <= 1'b0;
            page_done_number   <= 16'd0;
            page_done_spoiled  <= 1'b0;
            page_done_reason   <= 4'd0;
            page_done_line     <= 16'd0;
        end else begin
            // Record spoils
            for (queue_entry = 0; queue_entry < 4; queue_entry = queue_entry + 1) begin
                queue_spoil_line[queue_entry]   <= spoil_next_line[queue_entry];
                queue_spoil_reason[queue_entry] <= spoil_next_reason[queue_entry];
                if (spoil_hit[queue_entry])
                    queue_spoiled[queue_entry] <= 1'b1;
            end

            // Mark the pages that a lost array leaves to this unit. A page already
            // spoiled before it was merged keeps that spoil.
            for (queue_entry = 0; queue_entry < 4; queue_entry = queue_entry + 1) begin
                if (scheduler_hit[queue_entry] || (lost_done && lost_slot == queue_entry[1:0]))
                    lost_wait[queue_entry] <= 1'b0;
                if (array_lost && entry_queued[queue_entry] && !queue_reported[queue_entry] &&
                    (queue_merged[queue_entry] || !queue_spoiled[queue_entry]))
                    lost_wait[queue_entry] <= 1'b1;
            end

            if (spoil_valid_q && scheduler_hit == 4'd0) begin
                held_spoil_valid  <= 1'b1;
                held_spoil_band   <= spoil_band_q;
                held_spoil_reason <= spoil_reason_q;
            end

            // Take a page
            if (page_take) begin
                queue_number[queue_tail]       <= page_number;
                queue_bands[queue_tail]        <= page_bands;
                queue_handed[queue_tail]       <= 13'd0;
                queue_released[queue_tail]     <= 13'd0;
                queue_started[queue_tail]      <= 1'b0;
                queue_triggered[queue_tail]    <= 1'b0;
                queue_reported[queue_tail]     <= 1'b0;
                queue_merged[queue_tail]       <= (page_bands == 13'd0);
                queue_spoiled[queue_tail]      <= 1'b0;
                queue_owed[queue_tail]         <= 1'b0;
                lost_wait[queue_tail]          <= 1'b0;
                queue_spoil_line[queue_tail]   <= NO_SPOIL;
                queue_spoil_reason[queue_tail] <= 4'd0;
                if (held_spoil_valid && !(spoil_valid_q && scheduler_hit == 4'd0)) begin
                    held_spoil_valid               <= 1'b0;
                    queue_spoiled[queue_tail]      <= 1'b1;
                    queue_spoil_line[queue_tail]   <= {held_spoil_band, 3'd0};
                    queue_spoil_reason[queue_tail] <= held_spoil_reason;
                end
            end

            // Take a handed-over buffer
            for (queue_entry = 0; queue_entry < 2; queue_entry = queue_entry + 1)
                if (!armed[queue_entry] && !handed_all[queue_entry] && !buffer_owned[queue_entry])
                    armed[queue_entry] <= 1'b1;

            if (hand_over) begin
                armed[merge_buffer]             <= 1'b0;
                buffer_owned[merge_buffer]      <= 1'b1;
                buffer_orphan[merge_buffer]     <= !merge_found;
                buffer_slot[merge_buffer]       <= merge_slot;
                buffer_band[merge_buffer]       <= queue_handed[merge_slot];
                buffer_lines_read[merge_buffer] <= 4'd0;
                merge_buffer                    <= ~merge_buffer;
                if (merge_found) begin
                    queue_handed[merge_slot] <= queue_handed[merge_slot] + 13'd1;
                    if (queue_handed[merge_slot] + 13'd1 == queue_bands[merge_slot])
                        queue_merged[merge_slot] <= 1'b1;
                end
            end

            // Count lines read and release buffers
            if (read_finish && !sending_spoiled)
                buffer_lines_read[sending_buffer] <= buffer_lines_read[sending_buffer] + 4'd1;

            merge_release <= release_now;
            for (queue_entry = 0; queue_entry < 2; queue_entry = queue_entry + 1) begin
                if (release_now[queue_entry]) begin
                    buffer_owned[queue_entry] <= 1'b0;
                    if (!buffer_orphan[queue_entry])
                        queue_released[buffer_slot[queue_entry]] <=
                            queue_released[buffer_slot[queue_entry]] + 13'd1;
                end
            end

            // Start a page at top-of-form
            if (page_start) begin
                queue_started[start_slot] <= 1'b1;
                trigger_slot              <= start_slot;
                trigger_line              <= 16'd0;
                if (entry_empty[start_slot])
                    queue_triggered[start_slot] <= 1'b1;
                else
                    trigger_page_valid <= 1'b1;
            end

            // Assign a trigger to the next line
            if (trigger_take) begin
                trigger_line <= trigger_line + 16'd1;
                if (trigger_last) begin
                    trigger_page_valid            <= 1'b0;
                    queue_triggered[trigger_slot] <= 1'b1;
                end
            end

            // Owe a dropped last line, and send it in the first free position
            if (owed_push)
                queue_owed[owed_slot] <= 1'b0;
            if (job_drop && trigger_last)
                queue_owed[trigger_slot] <= 1'b1;

            // Report a finished page
            page_done_valid <= 1'b0;
            if (page_done_now) begin
                queue_reported[done_slot] <= 1'b1;
                page_done_valid           <= 1'b1;
                page_done_number          <= queue_number[done_slot];
                page_done_spoiled         <= queue_spoiled[done_slot];
                page_done_reason          <= queue_spoiled[done_slot] ? queue_spoil_reason[done_slot] : 4'd0;
                page_done_line            <= !queue_spoiled[done_slot] ? 16'd0 :
                                     (queue_spoil_line[done_slot] < {queue_bands[done_slot], 3'd0}) ?
                                     queue_spoil_line[done_slot] : {queue_bands[done_slot], 3'd0};
            end

            // Retire the oldest page
            queue_count <= queue_count + {2'd0, page_take} - {2'd0, queue_pop};
            if (queue_pop)
                queue_head <= queue_head + 2'd1;
        end
    end

    // Jobs and spoil events

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            job_valid <= 4'd0;
            job_last  <= 4'd0;
            for (job_index = 0; job_index < 4; job_index = job_index + 1) begin
                job_slot[job_index] <= 2'd0;
                job_line[job_index] <= 16'd0;
                job_time[job_index] <= 16'd0;
            end
            early_valid <= 1'b0;
            early_slot  <= 2'd0;
            drop_valid  <= 1'b0;
            drop_slot   <= 2'd0;
            drop_line   <= 16'd0;
            held_valid  <= 1'b0;
            held_slot   <= 2'd0;
            held_line   <= 16'd0;
            for (job_index = 0; job_index < 2; job_index = job_index + 1) begin
                link_valid[job_index] <= 1'b0;
                link_slot[job_index]  <= 2'd0;
                link_line[job_index]  <= 16'd0;
            end
        end else begin
            // Count every waiting line's cycles, saturating
            for (job_index = 0; job_index < 4; job_index = job_index + 1)
                if (job_time[job_index] != 16'hFFFF)
                    job_time[job_index] <= job_time[job_index] + 16'd1;

            // Shift out a retired line
            if (retire) begin
                for (job_index = 0; job_index < 3; job_index = job_index + 1) begin
                    job_valid[job_index] <= job_valid[job_index+1];
                    job_slot[job_index]  <= job_slot[job_index+1];
                    job_line[job_index]  <= job_line[job_index+1];
                    job_last[job_index]  <= job_last[job_index+1];
                    job_time[job_index]  <= (job_time[job_index+1] == 16'hFFFF) ? 16'hFFFF :
                                            job_time[job_index+1] + 16'd1;
                end
                job_valid[3] <= 1'b0;
            end

            // Queue a trigger's line
            if (job_push || owed_push) begin
                job_valid[free_position[1:0]] <= 1'b1;
                job_slot[free_position[1:0]]  <= owed_push ? owed_slot : trigger_slot;
                job_line[free_position[1:0]]  <= owed_push ? owed_line : trigger_line;
                job_last[free_position[1:0]]  <= owed_push || trigger_last;
                job_time[free_position[1:0]]  <= 16'd1;
            end

            // Clear recorded events, then latch new ones
            if (event_grant[0]) link_valid[0] <= 1'b0;
            if (event_grant[1]) link_valid[1] <= 1'b0;
            if (event_grant[2]) early_valid   <= 1'b0;
            if (event_grant[3]) held_valid    <= 1'b0;
            if (event_grant[4]) drop_valid    <= 1'b0;

            // Spoil a dropped trigger's page from its line. Trigger edges are at
            // least two clocks apart and this event goes first, so it is recorded
            // before the next drop.
            if (job_drop && !drop_early) begin
                drop_valid <= 1'b1;
                drop_slot  <= trigger_slot;
                drop_line  <= trigger_line;
            end

            if (trigger_take && trigger_line == 16'd0 && queue_handed[trigger_slot] == 13'd0) begin
                early_valid <= 1'b1;
                early_slot  <= trigger_slot;
            end

            // A second held trigger spoils from the first line not started
            if (trigger_take && push_position >= 3'd2) begin
                held_valid <= 1'b1;
                if (job_valid[0] && !committed && !retire) begin
                    held_slot <= head_slot;
                    held_line <= head_line;
                end else begin
                    held_slot <= job_slot[1];
                    held_line <= job_line[1];
                end
            end

            for (job_index = 0; job_index < 2; job_index = job_index + 1) begin
                if (committed && side_done[job_index] && !side_done_sent[job_index]) begin
                    link_valid[job_index] <= 1'b1;
                    link_slot[job_index]  <= head_slot;
                    link_line[job_index]  <= head_line + 16'd1;
                end else if (side_reset_event[job_index] && next_valid) begin
                    link_valid[job_index] <= 1'b1;
                    link_slot[job_index]  <= next_slot;
                    link_line[job_index]  <= next_line;
                end
            end
        end
    end

    // Read, send and clear
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            committed         <= 1'b0;
            sending_spoiled   <= 1'b0;
            sending_buffer    <= 1'b0;
            sending_band_line <= 3'd0;
            left_words        <= 9'd0;
            right_words       <= 9'd0;
            left_credit       <= CREDITS;
            right_credit      <= CREDITS;
            turn              <= 1'b0;
            read_done         <= 1'b0;
            done_seen         <= 2'b00;
            sent_seen         <= 2'b00;
            clear_busy        <= 1'b0;
            clear_buffer      <= 1'b0;
            clear_addr        <= 9'd0;
        end else begin
            if (commit) begin
                committed         <= 1'b1;
                sending_spoiled   <= head_spoiled;
                sending_buffer    <= match1;
                sending_band_line <= head_line[2:0];
                left_words        <= 9'd0;
                right_words       <= 9'd0;
                read_done         <= 1'b0;
                done_seen         <= 2'b00;
                sent_seen         <= 2'b00;
            end

            // Alternate the halves, one word of every color a cycle
            if (issue) begin
                turn <= ~issue_side;
                if (issue_side)
                    right_words <= right_words + 9'd1;
                else
                    left_words <= left_words + 9'd1;
            end
            left_credit  <= left_credit - {3'd0, issue && !issue_side} + {3'd0, side_credit[0]};
            right_credit <= right_credit - {3'd0, issue && issue_side} + {3'd0, side_credit[1]};

            if (read_finish)
                read_done <= 1'b1;

            for (side_index = 0; side_index < 2; side_index = side_index + 1) begin
                if (committed && side_done[side_index]) begin
                    done_seen[side_index] <= 1'b1;
                    sent_seen[side_index] <= side_done_sent[side_index];
                end
            end

            if (retire)
                committed <= 1'b0;

            // Clear an abandoned buffer
            if (clear_start) begin
                clear_busy   <= 1'b1;
                clear_buffer <= clear_pick;
                clear_addr   <= 9'd0;
            end else if (clear_busy) begin
                clear_addr <= clear_addr + 9'd1;
                if (clear_end)
                    clear_busy <= 1'b0;
            end
        end
    end

    // Band store controls; each word read is cleared in the next cycle
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            store_rd_en     <= 1'b0;
            store_rd_buffer <= 1'b0;
            store_rd_line   <= 3'd0;
            store_wr_en     <= 1'b0;
            store_wr_buffer <= 1'b0;
            store_wr_all    <= 1'b0;
            store_wr_line   <= 3'd0;
        end else begin
            store_rd_en     <= issue && !sending_spoiled;
            store_rd_buffer <= sending_buffer;
            store_rd_line   <= sending_band_line;
            if (clear_busy) begin
                store_wr_en     <= 1'b1;
                store_wr_buffer <= clear_buffer;
                store_wr_all    <= 1'b1;
                store_wr_line   <= 3'd0;
            end else begin
                store_wr_en     <= store_rd_en;
                store_wr_buffer <= store_rd_buffer;
                store_wr_all    <= 1'b0;
                store_wr_line   <= store_rd_line;
            end
        end
    end

    // Band store addresses, one copy for every color
    // Each color's RAMs get their own copy, so that an address bit reaches 16 RAMs
    // instead of 64. The keep on the always block stops Yosys merging the copies,
    // which a keep on the reg does not.
    genvar color;
    generate
        for (color = 0; color < COLORS; color = color + 1) begin : address_copy
            reg [8:0] rd_addr;
            reg [8:0] wr_addr;

            (* keep *)
            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    rd_addr <= 9'd0;
                    wr_addr <= 9'd0;
                end else begin
                    rd_addr <= {issue_side, issue_word};
                    wr_addr <= clear_busy ? clear_addr : rd_addr;
                end
            end

            assign store_rd_addr[9*color +: 9] = rd_addr;
            assign store_wr_addr[9*color +: 9] = wr_addr;
        end
    endgenerate

    // Word tags, matching the band store's two-cycle read
    reg [2:0] tag_valid;
    reg [2:0] tag_side;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            tag_valid <= 3'd0;
            tag_side  <= 3'd0;
        end else begin
            tag_valid <= {tag_valid[1:0], issue};
            tag_side  <= {tag_side[1:0], issue_side};
        end
    end

    // Two register stages each way between the sequencer and each side,
    // because the band store and the link sides sit half a die apart.
    wire [15:0] head_page = queue_number[head_slot];
    wire        withdraw  = expired0;

    wire [1:0]   port_line_valid, port_line_ready, port_line_spoiled, port_line_abort, port_line_last;
    wire [31:0]  port_line_page, port_line_number;
    wire [1:0]   port_data_valid, port_data_ready;
    wire [255:0] port_data_word;
    wire [1:0]   port_line_sent, port_side_reset, port_sent_window;

    assign port_line_ready = {right_line_ready, left_line_ready};
    assign port_data_ready = {right_data_ready, left_data_ready};
    assign port_line_sent  = {right_line_sent, left_line_sent};
    assign port_side_reset = {right_side_reset, left_side_reset};
    assign port_sent_window = {right_sent_window, left_sent_window};

    assign left_line_valid    = port_line_valid[0];
    assign left_line_page     = port_line_page[15:0];
    assign left_line_number   = port_line_number[15:0];
    assign left_line_spoiled  = port_line_spoiled[0];
    assign left_line_abort    = port_line_abort[0];
    assign left_line_last     = port_line_last[0];
    assign left_data_valid    = port_data_valid[0];
    assign left_data_word     = port_data_word[127:0];
    assign right_line_valid   = port_line_valid[1];
    assign right_line_page    = port_line_page[31:16];
    assign right_line_number  = port_line_number[31:16];
    assign right_line_spoiled = port_line_spoiled[1];
    assign right_line_abort   = port_line_abort[1];
    assign right_line_last    = port_line_last[1];
    assign right_data_valid   = port_data_valid[1];
    assign right_data_word    = port_data_word[255:128];

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : side_path
            reg         start_1, start_2;
            reg         withdraw_1, withdraw_2;
            reg [33:0]  line_1, line_2;
            reg         word_valid_1, word_valid_2;
            reg [127:0] word_1, word_2;

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    start_1      <= 1'b0;
                    start_2      <= 1'b0;
                    withdraw_1   <= 1'b0;
                    withdraw_2   <= 1'b0;
                    word_valid_1 <= 1'b0;
                    word_valid_2 <= 1'b0;
                end else begin
                    start_1      <= commit;
                    start_2      <= start_1;
                    withdraw_1   <= withdraw;
                    withdraw_2   <= withdraw_1;
                    word_valid_1 <= tag_valid[2] && (tag_side[2] == side);
                    word_valid_2 <= word_valid_1;
                end
            end

            always @(posedge clk) begin
                line_1 <= {job_last[0], head_spoiled, head_line, head_page};
                line_2 <= line_1;
                word_1 <= store_rd_data;
                word_2 <= word_1;
            end

            wire free, done, done_sent, credit, reset_event;
            reg  [4:0] return_1, return_2;

            rme_line_side_port port (
                .clk              (clk),
                .rst              (rst),
                .cmd_start        (start_2),
                .cmd_page         (line_2[15:0]),
                .cmd_line         (line_2[31:16]),
                .cmd_spoiled      (line_2[32]),
                .cmd_last         (line_2[33]),
                .cmd_withdraw     (withdraw_2),
                .word_valid       (word_valid_2),
                .word             (word_2),
                .port_free        (free),
                .port_done        (done),
                .port_done_sent   (done_sent),
                .port_credit      (credit),
                .port_reset_event (reset_event),
                .line_valid       (port_line_valid[side]),
                .line_ready       (port_line_ready[side]),
                .line_page        (port_line_page[16*side +: 16]),
                .line_number      (port_line_number[16*side +: 16]),
                .line_spoiled     (port_line_spoiled[side]),
                .line_abort       (port_line_abort[side]),
                .line_last        (port_line_last[side]),
                .data_valid       (port_data_valid[side]),
                .data_ready       (port_data_ready[side]),
                .data_word        (port_data_word[128*side +: 128]),
                .line_sent        (port_line_sent[side]),
                .side_reset       (port_side_reset[side]),
                .sent_window      (port_sent_window[side])
            );

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    return_1 <= 5'd0;
                    return_2 <= 5'd0;
                end else begin
                    return_1 <= {reset_event, credit, done_sent, done, free};
                    return_2 <= return_1;
                end
            end

            assign side_free[side]        = return_2[0];
            assign side_done[side]        = return_2[1];
            assign side_done_sent[side]   = return_2[2];
            assign side_credit[side]      = return_2[3];
            assign side_reset_event[side] = return_2[4];
        end
    endgenerate

    // Status
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            status_lines_sent        <= 32'd0;
            status_latency_max       <= 16'd0;
            status_page              <= 16'd0;
            status_line              <= 16'd0;
            status_line_spoiled      <= 1'b0;
            status_spoil_page        <= 16'd0;
            status_spoil_reason      <= 4'd0;
            status_spoil_line        <= 16'd0;
            status_trigger_count     <= 32'd0;
            status_top_of_form_count <= 16'd0;
            status_triggers_dropped  <= 16'd0;
        end else begin
            if (trigger_edge)
                status_trigger_count <= status_trigger_count + 32'd1;
            if (top_of_form_edge)
                status_top_of_form_count <= status_top_of_form_count + 16'd1;
            if (job_drop)
                status_triggers_dropped <= status_triggers_dropped + 16'd1;

            if (commit) begin
                status_page         <= head_page;
                status_line         <= head_line;
                status_line_spoiled <= head_spoiled;
            end

            if (retire && (&sent_seen)) begin
                status_lines_sent <= status_lines_sent + 32'd1;
                if (job_time[0] > status_latency_max)
                    status_latency_max <= job_time[0];
            end
            if (latency_clear)
                status_latency_max <= 16'd0;

            if (page_done_now && queue_spoiled[done_slot]) begin
                status_spoil_page   <= queue_number[done_slot];
                status_spoil_reason <= queue_spoil_reason[done_slot];
                status_spoil_line   <= (queue_spoil_line[done_slot] < {queue_bands[done_slot], 3'd0}) ?
                                       queue_spoil_line[done_slot] : {queue_bands[done_slot], 3'd0};
            end
        end
    end

endmodule

`default_nettype wire
