// Band finish monitor
`default_nettype none

module rme_scheduler_finish (
    input  wire         clk,
    input  wire         rst,

    // walker
    input  wire         walk_start,
    input  wire [12:0]  walk_band,
    input  wire         walk_done,
    input  wire [15:0]  walk_figure,

    // lanes and band store
    input  wire [31:0]  lane_end_taken,
    input  wire [7:0]   merge_handed,

    // one pulse for every band measured
    output reg          finish_valid,
    output reg  [12:0]  finish_band,
    output reg  [23:0]  finish_cycles,
    output reg  [15:0]  finish_figure,

    output reg  [15:0]  status_overruns,
    output reg  [15:0]  status_worst,
    output reg  [12:0]  status_worst_band
);

    // free-running cycle count for the time stamps
    reg [23:0] now;

    // bands started by the walker and not yet ended by every lane
    reg [23:0] queue_stamp  [0:7];
    reg [12:0] queue_band   [0:7];
    reg [15:0] queue_figure [0:7];
    reg [2:0]  queue_head;
    reg [2:0]  queue_tail;
    reg [3:0]  queue_count;
    reg [2:0]  figure_slot;

    // end markers taken ahead of the band that is complete, per lane and color
    reg [2:0]  ahead [0:31];
    reg [31:0] ended;

    integer i;
    always @* begin
        for (i = 0; i < 32; i = i + 1)
            ended[i] = (ahead[i] != 3'd0);
    end

    wire band_ended = &ended;

    // start of the head band: the walker has started it, every lane has ended the
    // band before and its band store half has been released
    reg        parity;
    reg        previous_ended;
    reg        started;
    reg [23:0] start_stamp;

    wire half_free = parity ? ~|{merge_handed[7], merge_handed[5], merge_handed[3], merge_handed[1]}
                            : ~|{merge_handed[6], merge_handed[4], merge_handed[2], merge_handed[0]};
    wire head_valid = (queue_count != 4'd0);
    wire start_now  = head_valid && !started && previous_ended && half_free;

    wire [23:0] head_stamp = queue_stamp[queue_head];
    wire [23:0] begin_at   = started ? start_stamp : start_now ? now : head_stamp;
    wire [23:0] measured   = now - begin_at;
    wire [16:0] over       = {1'b0, measured[23:16] != 8'd0 ? 16'hFFFF : measured[15:0]} -
                             {1'b0, queue_figure[queue_head]};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            now               <= 24'd0;
            queue_head        <= 3'd0;
            queue_tail        <= 3'd0;
            queue_count       <= 4'd0;
            figure_slot       <= 3'd0;
            parity            <= 1'b0;
            previous_ended    <= 1'b1;
            started           <= 1'b0;
            start_stamp       <= 24'd0;
            finish_valid      <= 1'b0;
            finish_band       <= 13'd0;
            finish_cycles     <= 24'd0;
            finish_figure     <= 16'd0;
            status_overruns   <= 16'd0;
            status_worst      <= 16'd0;
            status_worst_band <= 13'd0;
            for (i = 0; i < 32; i = i + 1)
                ahead[i] <= 3'd0;
        end else begin
            now          <= now + 24'd1;
            finish_valid <= 1'b0;

            // count end markers, and retire one band when every lane has ended it
            for (i = 0; i < 32; i = i + 1)
                ahead[i] <= ahead[i] + {2'd0, lane_end_taken[i]} - {2'd0, band_ended};

            if (start_now) begin
                started     <= 1'b1;
                start_stamp <= now;
            end

            if (band_ended) begin
                parity         <= ~parity;
                previous_ended <= 1'b1;
                started        <= 1'b0;

                // bands that the walker never started (an aborted page) are not measured
                if (head_valid) begin
                    finish_valid  <= 1'b1;
                    finish_band   <= queue_band[queue_head];
                    finish_cycles <= measured;
                    finish_figure <= queue_figure[queue_head];
                    if (!over[16] && over[15:0] != 16'd0) begin
                        if (status_overruns != 16'hFFFF)
                            status_overruns <= status_overruns + 16'd1;
                        if (over[15:0] > status_worst) begin
                            status_worst      <= over[15:0];
                            status_worst_band <= queue_band[queue_head];
                        end
                    end
                end
            end else if (start_now) begin
                previous_ended <= 1'b0;
            end

            // queue of walker starts
            if (walk_start && queue_count != 4'd8) begin
                queue_tail <= queue_tail + 3'd1;
                figure_slot <= queue_tail;
            end
            if (band_ended && head_valid)
                queue_head <= queue_head + 3'd1;
            queue_count <= queue_count + {3'd0, walk_start && queue_count != 4'd8} -
                           {3'd0, band_ended && head_valid};
        end
    end

    always @(posedge clk) begin
        if (walk_start && queue_count != 4'd8) begin
            queue_stamp[queue_tail]  <= now;
            queue_band[queue_tail]   <= walk_band;
            queue_figure[queue_tail] <= 16'hFFFF;
        end
        if (walk_done)
            queue_figure[figure_slot] <= walk_figure;
    end

endmodule

`default_nettype wire
