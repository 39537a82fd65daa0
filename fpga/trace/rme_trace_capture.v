// Trace capture
`default_nettype none

module rme_trace_capture (
    input  wire        clk,
    input  wire        rst,
    input  wire [35:0] probe,

    input  wire        usb_clk,
    input  wire        usb_rst,
    input  wire        usb_closing,
    input  wire        arm,
    input  wire        force_trigger,
    input  wire [12:0] post_count,
    input  wire [35:0] trigger_mask,
    input  wire [35:0] trigger_value,
    output wire [3:0]  state,
    output wire [12:0] trigger_address,
    output wire [12:0] end_address,
    input  wire        read_en,
    input  wire [12:0] read_address,
    output wire [35:0] read_data
);

    localparam IDLE  = 2'd0;
    localparam ARMED = 2'd1;
    localparam POST  = 2'd2;
    localparam DONE  = 2'd3;

    // Bring the settings into the core domain
    // They are static while the capture is armed, because the host writes them
    // before it arms, so plain level synchronizers are enough. A usb reset clears
    // them asynchronously, so they are held while the usb closing request is up.
    wire [12:0] cross_post;
    wire [35:0] cross_mask;
    wire [35:0] cross_value;
    wire        core_closing;
    wire        core_arm;
    wire        core_force;

    rme_sync_bit #(.STAGES(2), .WIDTH(85)) settings_cross (
        .clk (clk),
        .rst (rst),
        .d   ({post_count, trigger_mask, trigger_value}),
        .q   ({cross_post, cross_mask, cross_value})
    );

    rme_sync_bit #(.STAGES(2), .WIDTH(1)) closing_cross (
        .clk (clk),
        .rst (rst),
        .d   (usb_closing),
        .q   (core_closing)
    );

    // Hold the settings through a usb reset
    reg [12:0] core_post;
    reg [35:0] core_mask;
    reg [35:0] core_value;

    always @(posedge clk)
        if (!core_closing) begin
            core_post  <= cross_post;
            core_mask  <= cross_mask;
            core_value <= cross_value;
        end

    rme_pulse_sync arm_cross (
        .src_clk   (usb_clk),
        .src_rst   (usb_rst),
        .src_pulse (arm),
        .dst_clk   (clk),
        .dst_rst   (rst),
        .dst_pulse (core_arm)
    );

    rme_pulse_sync force_cross (
        .src_clk   (usb_clk),
        .src_rst   (usb_rst),
        .src_pulse (force_trigger),
        .dst_clk   (clk),
        .dst_rst   (rst),
        .dst_pulse (core_force)
    );

    // Register the probes and compare them
    reg [35:0] probe_reg;
    reg [35:0] sample;
    reg        match;

    always @(posedge clk) begin
        probe_reg <= probe;
        sample    <= probe_reg;
        match     <= (((probe_reg ^ core_value) & core_mask) == 36'd0);
    end

    // Capture around the trigger
    reg [1:0]  capture_state;
    reg [12:0] write_address;
    reg [12:0] trigger_position;
    reg [12:0] remaining;
    reg        wrapped;
    reg [1:0]  done_delay;
    reg [1:0]  force_age;
    reg        force_first;

    // Keep a force that finds no armed capture for four clocks
    // Arm and force held in their pulse synchronizers, or written together, can
    // reach the core in one clock or a few clocks apart in either order.
    wire force_kept = core_force || (force_age != 2'd0);

    wire writing = (capture_state == ARMED) || (capture_state == POST);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            capture_state    <= IDLE;
            write_address    <= 13'd0;
            trigger_position <= 13'd0;
            remaining        <= 13'd0;
            wrapped          <= 1'b0;
            done_delay       <= 2'b00;
            force_age        <= 2'd0;
            force_first      <= 1'b0;
        end else begin
            done_delay <= {done_delay[0], capture_state == DONE};

            if (writing)
                write_address <= write_address + 1'b1;
            if (writing && write_address == 13'h1fff)
                wrapped <= 1'b1;

            if (core_arm) begin
                capture_state <= ARMED;
                write_address <= 13'd0;
                wrapped       <= 1'b0;
                done_delay    <= 2'b00;
                force_age     <= 2'd0;
                force_first   <= force_kept;
            end else begin
                force_first <= 1'b0;
                if (core_force && (capture_state == IDLE || capture_state == DONE))
                    force_age <= 2'd3;
                else if (force_age != 2'd0)
                    force_age <= force_age - 2'd1;

                case (capture_state)
                    ARMED: begin
                        if (match || core_force || force_first) begin
                            trigger_position <= write_address;
                            remaining        <= core_post;
                            capture_state    <= (core_post == 13'd0) ? DONE : POST;
                        end
                    end
                    POST: begin
                        remaining <= remaining - 1'b1;
                        if (remaining == 13'd1)
                            capture_state <= DONE;
                    end
                    default: ;
                endcase
                end
        end
    end

    rme_sram_2c #(.ADDR_WIDTH(13), .DATA_WIDTH(36)) samples (
        .wr_clk  (clk),
        .wr_en   (writing),
        .wr_addr (write_address),
        .wr_data (sample),
        .rd_clk  (usb_clk),
        .rd_en   (read_en),
        .rd_addr (read_address),
        .rd_data (read_data)
    );

    // Report the state to the host side
    // The addresses are only meaningful once done is seen. Done is delayed by
    // two clocks so that both are settled in their synchronizers by then.
    wire armed_flag     = (capture_state == ARMED) || (capture_state == POST);
    wire triggered_flag = (capture_state == POST) || (capture_state == DONE);

    rme_sync_bit #(.STAGES(2), .WIDTH(30)) status_cross (
        .clk (usb_clk),
        .rst (usb_rst),
        .d   ({wrapped, done_delay[1], triggered_flag, armed_flag, write_address, trigger_position}),
        .q   ({state, end_address, trigger_address})
    );

endmodule

`default_nettype wire
