// Trace settings across a usb reset
`timescale 1ns/1ps

module tb_trace_settings_usb_reset;

    localparam real REF_PERIOD = 40.0;

    reg core_clk = 1'b0;
    reg usb_clk = 1'b0;

    real usb_phase;

    always #(10.0) core_clk = ~core_clk;

    initial begin
        usb_phase = $urandom_range(0, 16666) / 1000.0;
        #(usb_phase);
        forever #(8.333) usb_clk = ~usb_clk;
    end

    reg         core_rst = 1'b0;
    reg         usb_rst = 1'b0;
    reg         usb_closing = 1'b0;
    reg  [31:0] count = 32'd0;
    wire [35:0] probe = {count[3:0] ^ 4'h5, count};
    reg         arm = 1'b0;
    reg         force_trigger = 1'b0;
    reg  [12:0] post_count = 13'd0;
    reg  [35:0] trigger_mask = 36'd0;
    reg  [35:0] trigger_value = 36'd0;
    wire [3:0]  state;
    wire [12:0] trigger_address;
    wire [12:0] end_address;
    reg         read_en = 1'b0;
    reg  [12:0] read_address = 13'd0;
    wire [35:0] read_data;

    always @(posedge core_clk)
        count <= count + 1'b1;

    rme_trace_capture dut (
        .clk             (core_clk),
        .rst             (core_rst),
        .probe           (probe),
        .usb_clk         (usb_clk),
        .usb_rst         (usb_rst),
        .usb_closing     (usb_closing),
        .arm             (arm),
        .force_trigger   (force_trigger),
        .post_count      (post_count),
        .trigger_mask    (trigger_mask),
        .trigger_value   (trigger_value),
        .state           (state),
        .trigger_address (trigger_address),
        .end_address     (end_address),
        .read_en         (read_en),
        .read_address    (read_address),
        .read_data       (read_data)
    );

    task automatic fail(input string reason);
        $display("FAIL tb_trace_settings_usb_reset: %s (t=%0t)", reason, $time);
        $fatal(1);
    endtask

    task automatic pulse_arm;
        @(posedge usb_clk);
        arm <= 1'b1;
        @(posedge usb_clk);
        arm <= 1'b0;
    endtask

    task automatic read_sample(input [12:0] address, output [35:0] value);
        @(negedge usb_clk);
        read_en = 1'b1;
        read_address = address;
        @(negedge usb_clk);
        read_en = 1'b0;
        value = read_data;
    endtask

    // Pick settings that no sample matches, where bit 32 of the probe is the
    // inverse of bit 0 and the high nibble is the low nibble XOR 5
    task automatic pick_settings(input integer round, output [35:0] mask, output [35:0] value,
                                 output [12:0] post);
        reg [3:0] low;
        low = 4'($urandom);
        case (round % 3)
            0: begin
                mask  = 36'hf_ffff_ffff;
                value = {low ^ 4'ha, $urandom};
                value[3:0] = low;
            end
            1: begin
                mask  = 36'h1_0000_0001;
                value = 36'd0;
            end
            default: begin
                mask  = 36'hf_0000_000f;
                value = {low ^ 4'h6, 28'($urandom), low};
            end
        endcase
        case ($urandom_range(0, 3))
            0: post = 13'h1555;
            1: post = 13'h0aaa;
            2: post = 13'h1b6d;
            default: post = 13'h16db;
        endcase
    endtask

    integer    rounds;
    integer    round;
    integer    waited;
    integer    old_post_rounds;
    reg [35:0] old_mask;
    reg [35:0] old_value;
    reg [12:0] old_post;
    reg [35:0] value;
    reg [31:0] count_rise;
    reg [31:0] count_fall;
    reg [12:0] kept;
    integer    hold_cycles;
    integer    closing_tail;

    initial begin
        if (!$value$plusargs("rounds=%d", rounds))
            rounds = 600;
        old_post_rounds = 0;

        #(1.0);
        core_rst = 1'b1;
        usb_rst = 1'b1;
        repeat (4) @(posedge core_clk);
        core_rst <= 1'b0;
        repeat (4) @(posedge usb_clk);
        usb_rst <= 1'b0;
        repeat (20) @(posedge usb_clk);
        if (state != 4'b0000)
            fail("capture not idle after reset");

        for (round = 0; round < rounds; round = round + 1) begin
            // Arm with settings that no sample matches
            pick_settings(round, old_mask, old_value, old_post);
            @(posedge usb_clk);
            trigger_mask <= old_mask;
            trigger_value <= old_value;
            post_count <= old_post;
            repeat (10) @(posedge usb_clk);
            pulse_arm();
            repeat (60 + $urandom_range(0, 200)) @(posedge usb_clk);
            if (state != 4'b0001)
                fail($sformatf("round %0d: state %b before the usb reset, expected armed and waiting", round, state));

            // Run a usb reset as the reset controller does
            #($urandom_range(0, 39999) / 1000.0);
            usb_closing = 1'b1;
            count_rise = count;
            #(4 * REF_PERIOD);
            usb_rst = 1'b1;
            trigger_mask = 36'd0;
            trigger_value = 36'd0;
            post_count = 13'd0;
            hold_cycles = $urandom_range(50, 150);
            #(hold_cycles * REF_PERIOD);

            // Drop the hold, so usb_rst releases three usb clocks later, and drop closing
            // with the hold or up to four ref clocks after it
            closing_tail = $urandom_range(0, 4);
            fork
                begin
                    repeat (3) @(posedge usb_clk);
                    usb_rst <= 1'b0;
                end
                begin
                    #(closing_tail * REF_PERIOD);
                    usb_closing = 1'b0;
                    count_fall = count;
                end
            join

            // The reset settings match every sample, so the capture must now trigger
            waited = 0;
            while (!state[2] && waited < 1200) begin
                @(posedge usb_clk);
                waited = waited + 1;
            end
            if (!state[2])
                fail($sformatf("round %0d: state %b 20 us after the usb reset, the reset settings must trigger",
                               round, state));

            // Check the trigger sample and the samples kept after it
            read_sample(trigger_address, value);
            kept = end_address - trigger_address - 13'd1;
            if (value[31:0] < count_fall)
                fail($sformatf("round %0d: triggered on count %0d, inside the closing window (counts %0d to %0d), on a sample that mask %h value %h do not match",
                               round, value[31:0], count_rise, count_fall, old_mask, old_value));
            if (kept != 13'd0 && kept != old_post)
                fail($sformatf("round %0d: %0d samples kept after the trigger, expected %0d (old) or 0 (reset)",
                               round, kept, old_post));
            if (kept == old_post)
                old_post_rounds = old_post_rounds + 1;
            if (round % 100 == 0)
                $display("round %0d: hold %0d ref clocks, closing fell %0d after it, trigger %0d counts after the fall, %0d kept",
                         round, hold_cycles, closing_tail, value[31:0] - count_fall, kept);
        end

        $display("%0d usb resets, %0d captures kept the old post count", rounds, old_post_rounds);
        $display("PASS tb_trace_settings_usb_reset");
        $finish;
    end

    initial begin
        #(50.0e6);
        $display("FAIL tb_trace_settings_usb_reset: time-out");
        $fatal(1);
    end

endmodule
