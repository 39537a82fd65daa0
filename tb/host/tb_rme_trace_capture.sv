// Trace capture testbench
`timescale 1ns/1ps

module tb_rme_trace_capture;

    reg core_clk = 1'b0;
    reg usb_clk = 1'b0;

    always #(10.0) core_clk = ~core_clk;
    always #(8.333) usb_clk = ~usb_clk;

    reg         core_rst = 1'b0;
    reg         usb_rst = 1'b0;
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
        .usb_closing     (1'b0),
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
        $display("FAIL tb_rme_trace_capture: %s (t=%0t)", reason, $time);
        $fatal(1);
    endtask

    task automatic pulse_arm;
        @(posedge usb_clk);
        arm <= 1'b1;
        @(posedge usb_clk);
        arm <= 1'b0;
    endtask

    task automatic pulse_force;
        @(posedge usb_clk);
        force_trigger <= 1'b1;
        @(posedge usb_clk);
        force_trigger <= 1'b0;
    endtask

    // Drive the read on the falling edge and take the data one clock later, the
    // only clock in which the macro holds it
    task automatic read_sample(input [12:0] address, output [35:0] value);
        @(negedge usb_clk);
        read_en = 1'b1;
        read_address = address;
        @(negedge usb_clk);
        read_en = 1'b0;
        value = read_data;
    endtask

    task automatic wait_done(input integer limit);
        integer waited;
        waited = 0;
        while (!state[2] && waited < limit) begin
            @(posedge usb_clk);
            waited = waited + 1;
        end
        if (!state[2])
            fail("capture never finished");
    endtask

    // Check that a run of samples holds consecutive probe values
    task automatic check_run(input [12:0] first, input integer samples, input [31:0] first_count);
        reg [35:0] value;
        integer i;
        for (i = 0; i < samples; i = i + 1) begin
            read_sample(first + i, value);
            if (value[31:0] != first_count + i || value[35:32] != (value[3:0] ^ 4'h5))
                fail($sformatf("sample %0d at %h is %h, expected count %h", i, first + i[12:0], value, first_count + i));
        end
    endtask

    reg [35:0] value;
    reg [31:0] target;
    integer    pre;

    initial begin
        #(1.0);
        core_rst = 1'b1;
        usb_rst = 1'b1;
        repeat (4) @(posedge core_clk);
        core_rst <= 1'b0;
        repeat (4) @(posedge usb_clk);
        usb_rst <= 1'b0;
        repeat (10) @(posedge usb_clk);
        if (state != 4'b0000)
            fail("capture not idle after reset");

        // Value trigger after the ring has wrapped
        $display("value trigger, wrapped ring");
        target = count + 20000;
        trigger_mask <= 36'hf_ffff_ffff;
        trigger_value <= {target[3:0] ^ 4'h5, target};
        post_count <= 13'd100;
        repeat (10) @(posedge usb_clk);
        pulse_arm();
        wait_done(40000);
        if (state != 4'b1110)
            fail($sformatf("state %b after a wrapped capture", state));
        read_sample(trigger_address, value);
        if (value[31:0] != target)
            fail($sformatf("trigger sample is %h, expected %h", value[31:0], target));
        if (end_address != trigger_address + 13'd101)
            fail("end address is not 101 samples after the trigger");
        pre = 8191 - 100;
        check_run(end_address, 300, target - pre);
        check_run(trigger_address - 13'd50, 151, target - 50);
        $display("  trigger at %h, end at %h", trigger_address, end_address);

        // Forced trigger before the ring wraps
        $display("forced trigger, short ring");
        trigger_mask <= 36'hf_0000_000f;
        trigger_value <= 36'h0_0000_0000;
        post_count <= 13'd0;
        repeat (10) @(posedge usb_clk);
        pulse_arm();
        repeat (200) @(posedge usb_clk);
        if (state[2] || !state[0])
            fail("capture not armed and waiting");
        pulse_force();
        wait_done(100);
        if (state[3])
            fail("wrapped set after a short capture");
        if (end_address != trigger_address + 13'd1)
            fail("post count zero kept more than the trigger sample");
        read_sample(13'd0, value);
        check_run(13'd0, end_address, value[31:0]);

        // Core reset while armed returns to idle
        $display("core reset while armed");
        pulse_arm();
        repeat (50) @(posedge usb_clk);
        #(3.3);
        core_rst = 1'b1;
        repeat (3) @(posedge core_clk);
        core_rst <= 1'b0;
        repeat (20) @(posedge usb_clk);
        if (state != 4'b0000)
            fail($sformatf("state %b after core reset", state));

        $display("PASS tb_rme_trace_capture");
        $finish;
    end

    initial begin
        #(5.0e6);
        $display("FAIL tb_rme_trace_capture: time-out");
        $fatal(1);
    end

endmodule
