// Trace arm and force testbench
`timescale 1ns/1ps

module tb_trace_arm_force;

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

    // The probe's high nibble is its low nibble XOR 5, so this value never matches
    localparam [35:0] NEVER = 36'hf_ffff_ffff;
    localparam [12:0] POST  = 13'd10;

    task automatic fail(input string reason);
        $display("FAIL tb_trace_arm_force: %s (t=%0t)", reason, $time);
        $fatal(1);
    endtask

    // Send the pulses of one TRACE_CONTROL write, one usb clock long
    task automatic write_control(input bit arm_bit, input bit force_bit);
        @(posedge usb_clk);
        arm <= arm_bit;
        force_trigger <= force_bit;
        @(posedge usb_clk);
        arm <= 1'b0;
        force_trigger <= 1'b0;
    endtask

    // Return the capture to idle with a short core reset, so the next result is not the last one's
    task automatic clear_capture;
        core_rst = 1'b1;
        repeat (3) @(posedge core_clk);
        core_rst <= 1'b0;
        repeat (10) @(posedge usb_clk);
        if (state != 4'b0000)
            fail($sformatf("state %b after a core reset, expected idle", state));
    endtask

    task automatic read_sample(input [12:0] address, output [35:0] value);
        @(negedge usb_clk);
        read_en = 1'b1;
        read_address = address;
        @(negedge usb_clk);
        read_en = 1'b0;
        value = read_data;
    endtask

    // Wait for done, then check that exactly POST consecutive samples follow the trigger
    task automatic check_forced(input string name, input bit near_arm);
        reg [35:0] value;
        reg [31:0] first;
        integer    waited;
        integer    i;
        waited = 0;
        while (!state[2] && waited < 400) begin
            @(posedge usb_clk);
            waited = waited + 1;
        end
        if (state != 4'b0110)
            fail($sformatf("%s: state %b %0d usb clocks after the write, expected triggered and done (0110)",
                           name, state, waited));
        if (end_address != trigger_address + POST + 13'd1)
            fail($sformatf("%s: trigger at %0d and end at %0d, expected %0d samples after the trigger",
                           name, trigger_address, end_address, POST));
        if (near_arm && trigger_address > 13'd4)
            fail($sformatf("%s: trigger sample at address %0d, the force must apply within four clocks of the arm",
                           name, trigger_address));
        read_sample(13'd0, value);
        first = value[31:0];
        for (i = 0; i <= trigger_address + POST; i = i + 1) begin
            read_sample(i[12:0], value);
            if (value[31:0] != first + i || value[35:32] != (value[3:0] ^ 4'h5))
                fail($sformatf("%s: sample %0d is %h, expected count %h", name, i, value, first + i));
        end
        $display("  %s: triggered at address %0d, %0d samples after it", name, trigger_address,
                 end_address - trigger_address - 13'd1);
    endtask

    integer round;
    integer gap;

    initial begin
        #(1.0);
        core_rst = 1'b1;
        usb_rst = 1'b1;
        repeat (4) @(posedge core_clk);
        core_rst <= 1'b0;
        repeat (4) @(posedge usb_clk);
        usb_rst <= 1'b0;
        trigger_mask <= NEVER;
        trigger_value <= NEVER;
        post_count <= POST;
        repeat (20) @(posedge usb_clk);
        if (state != 4'b0000)
            fail("capture not idle after reset");

        // Set arm and force in one write
        $display("arm and force in one write of TRACE_CONTROL");
        for (round = 0; round < 8; round = round + 1) begin
            clear_capture();
            #(2.1 * round);
            write_control(1'b1, 1'b1);
            check_forced($sformatf("one write, round %0d", round), 1'b1);
        end

        // Send arm, then force, while the core is in reset
        $display("arm then force during a core reset, released together");
        for (round = 0; round < 6; round = round + 1) begin
            #(3.7 * round);
            core_rst = 1'b1;
            repeat (10 + round) @(posedge usb_clk);
            write_control(1'b1, 1'b0);
            repeat (9 + 3 * round) @(posedge usb_clk);
            write_control(1'b0, 1'b1);
            repeat (20) @(posedge core_clk);
            core_rst <= 1'b0;
            check_forced($sformatf("core reset, round %0d", round), 1'b1);
        end

        // Send a force well ahead of the arm
        $display("force ahead of the arm");
        for (round = 0; round < 4; round = round + 1) begin
            gap = (round % 2 == 0) ? 20 : 40;
            clear_capture();
            write_control(1'b0, 1'b1);
            repeat (gap) @(posedge core_clk);
            write_control(1'b1, 1'b0);
            repeat (300) @(posedge usb_clk);
            if (state != 4'b0001)
                fail($sformatf("force %0d core clocks ahead of the arm: state %b, expected armed and waiting (0001)",
                               gap, state));
            $display("  force %0d core clocks ahead: capture armed and waiting", gap);

            // Finish the capture with a force of its own
            write_control(1'b0, 1'b1);
            check_forced($sformatf("force after the arm, round %0d", round), 1'b0);
        end

        $display("PASS tb_trace_arm_force");
        $finish;
    end

    initial begin
        #(2.0e6);
        $display("FAIL tb_trace_arm_force: time-out");
        $fatal(1);
    end

endmodule
