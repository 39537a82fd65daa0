// USB host port testbench
`timescale 1ns/1ps

module tb_rme_host_port;

    localparam RESPONSE_TIMEOUT_BITS = 12;
    localparam SLOW_ADDRESS = 16'h4000;
    localparam SLOW_LATENCY = 6000;
    localparam REGISTERS    = 64;

    // Clocks
    reg  core_clk = 1'b0;
    real core_half = 10.0;

    always begin
        #(core_half) core_clk = ~core_clk;
    end

    wire usb_clk;
    reg  usb_rst = 1'b0;
    reg  core_rst = 1'b0;

    // Closing requests ahead of each reset, as the reset controller raises them
    // four ref clocks (160 ns) before the hold
    reg  usb_closing = 1'b1;
    reg  core_closing = 1'b1;

    // Assert both resets with an edge, so every flop sees them at time zero
    initial begin
        #(0.5);
        usb_rst = 1'b1;
        core_rst = 1'b1;
    end

    // Device under test and the FT232H
    wire [7:0]  data_to_fpga;
    wire [7:0]  data_from_fpga;
    wire        data_oe;
    wire        rxf_n, txe_n, rd_n, wr_n, oe_n, siwu_n;
    wire        reg_valid;
    reg         reg_ready = 1'b0;
    wire        reg_write;
    wire [15:0] reg_addr;
    wire [31:0] reg_wdata;
    reg         reg_rvalid = 1'b0;
    reg  [31:0] reg_rdata = 32'd0;
    wire [6:0]  soft_reset;
    wire        trace_arm, trace_force;
    wire [12:0] trace_post;
    wire [35:0] trace_mask, trace_value;
    wire        trace_read_en;
    wire [12:0] trace_read_address;
    reg  [35:0] trace_read_data = 36'd0;

    // The latency timer is off for the register traffic and set to 1 ms for its own check
    ft232h_model #(.LATENCY_NS(0.0)) ft232h (
        .clkout         (usb_clk),
        .data_to_fpga   (data_to_fpga),
        .data_from_fpga (data_from_fpga),
        .fpga_drives    (data_oe),
        .rxf_n          (rxf_n),
        .txe_n          (txe_n),
        .rd_n           (rd_n),
        .wr_n           (wr_n),
        .oe_n           (oe_n),
        .siwu_n         (siwu_n)
    );

    rme_host_port #(.RESPONSE_TIMEOUT_BITS(RESPONSE_TIMEOUT_BITS)) dut (
        .usb_clk               (usb_clk),
        .usb_rst               (usb_rst),
        .usb_closing           (usb_closing),
        .pad_data_in           (data_to_fpga),
        .pad_data_out          (data_from_fpga),
        .pad_data_oe           (data_oe),
        .pad_rxf_n             (rxf_n),
        .pad_txe_n             (txe_n),
        .pad_rd_n              (rd_n),
        .pad_wr_n              (wr_n),
        .pad_oe_n              (oe_n),
        .pad_siwu_n            (siwu_n),
        .core_clk              (core_clk),
        .core_rst              (core_rst),
        .core_closing          (core_closing),
        .reg_valid             (reg_valid),
        .reg_ready             (reg_ready),
        .reg_write             (reg_write),
        .reg_addr              (reg_addr),
        .reg_wdata             (reg_wdata),
        .reg_rvalid            (reg_rvalid),
        .reg_rdata             (reg_rdata),
        .soft_reset            (soft_reset),
        .status_word           (32'h0000_1234),
        .trace_arm             (trace_arm),
        .trace_force           (trace_force),
        .trace_post            (trace_post),
        .trace_mask            (trace_mask),
        .trace_value           (trace_value),
        .trace_state           (4'b0101),
        .trace_trigger_address (13'h0123),
        .trace_end_address     (13'h1abc),
        .trace_read_en         (trace_read_en),
        .trace_read_address    (trace_read_address),
        .trace_read_data       (trace_read_data)
    );

    task automatic fail(input string reason);
        $display("FAIL tb_rme_host_port: %s (t=%0t)", reason, $time);
        $fatal(1);
    endtask

    // Trace memory stand-in with a registered read
    function automatic [35:0] trace_pattern(input [12:0] address);
        trace_pattern = {address[3:0], address, 6'h2a, address};
    endfunction

    always @(posedge usb_clk) begin
        if (trace_read_en)
            trace_read_data <= trace_pattern(trace_read_address);
    end

    // Register file stand-in on the core bus
    reg [31:0] registers [0:REGISTERS-1];
    integer    pending_count = 0;
    integer    pending_delay [$];
    reg [31:0] pending_data [$];
    integer    bus_accesses = 0;
    integer    bus_writes_seen = 0;
    reg        valid_last = 1'b0;
    reg        ready_last = 1'b0;
    reg [48:0] request_last = 49'd0;
    integer    core_cycle = 0;

    initial begin : clear_registers
        integer i;
        for (i = 0; i < REGISTERS; i = i + 1)
            registers[i] = 32'd0;
    end

    always @(posedge core_clk) begin : register_stub
        reg [31:0] read_value;
        core_cycle = core_cycle + 1;
        if (core_rst) begin
            pending_delay.delete();
            pending_data.delete();
            reg_ready <= 1'b0;
            reg_rvalid <= 1'b0;
            valid_last = 1'b0;
        end else begin
            // Check that a request holds until it is taken
            if (valid_last && !ready_last && (!reg_valid || {reg_write, reg_addr, reg_wdata} != request_last))
                fail("register request changed before it was taken");
            valid_last = reg_valid;
            ready_last = reg_ready;
            request_last = {reg_write, reg_addr, reg_wdata};

            // Take a request
            if (reg_valid && reg_ready) begin
                bus_accesses = bus_accesses + 1;
                if (reg_addr[1:0] != 2'b00)
                    fail("unaligned register address");
                read_value = 32'd0;
                if (reg_addr < REGISTERS * 4) begin
                    if (reg_write) begin
                        registers[reg_addr[7:2]] = reg_wdata;
                        bus_writes_seen = bus_writes_seen + 1;
                    end else begin
                        read_value = registers[reg_addr[7:2]];
                    end
                end
                pending_data.push_back(read_value);
                pending_delay.push_back(reg_addr == SLOW_ADDRESS ? SLOW_LATENCY : $urandom_range(0, 4));
            end

            // Answer in order after each access's latency
            reg_rvalid <= 1'b0;
            if (pending_delay.size() != 0) begin
                if (pending_delay[0] == 0) begin
                    reg_rvalid <= 1'b1;
                    reg_rdata <= pending_data.pop_front();
                    void'(pending_delay.pop_front());
                end else begin
                    pending_delay[0] = pending_delay[0] - 1;
                end
            end
            reg_ready <= ($urandom_range(0, 99) < 60);
        end
    end

    // Host side of the protocol
    function automatic [7:0] crc8(input [7:0] crc, input [7:0] value);
        integer i;
        reg [7:0] c;
        c = crc ^ value;
        for (i = 0; i < 8; i = i + 1)
            c = c[7] ? ((c << 1) ^ 8'h07) : (c << 1);
        return c;
    endfunction

    task automatic send_frame(input byte unsigned frame [$]);
        byte unsigned crc;
        crc = 0;
        foreach (frame[i]) begin
            ft232h.to_device.push_back(frame[i]);
            crc = crc8(crc, frame[i]);
        end
        ft232h.to_device.push_back(crc);
    endtask

    // Wait for a response of the given payload length; status 8'hff means none
    task automatic receive(input integer payload, input integer timeout_cycles,
                           output byte unsigned status, output byte unsigned body [$]);
        integer waited;
        byte unsigned crc;
        byte unsigned value;
        status = 8'hff;
        body.delete();
        waited = 0;
        while (ft232h.to_host.size() < payload + 3 && waited < timeout_cycles) begin
            @(posedge usb_clk);
            waited = waited + 1;
        end
        if (ft232h.to_host.size() < payload + 3)
            return;
        value = ft232h.to_host.pop_front();
        if (value != 8'h5a)
            fail($sformatf("response starts with %h", value));
        crc = crc8(0, value);
        status = ft232h.to_host.pop_front();
        crc = crc8(crc, status);
        repeat (payload) begin
            value = ft232h.to_host.pop_front();
            crc = crc8(crc, value);
            body.push_back(value);
        end
        value = ft232h.to_host.pop_front();
        if (value != crc)
            fail("response CRC mismatch");
    endtask

    task automatic access(input byte unsigned opcode, input [15:0] address, input [31:0] value,
                          input integer timeout_cycles,
                          output byte unsigned status, output [31:0] result);
        byte unsigned frame [$];
        byte unsigned body [$];
        frame = '{8'ha5, opcode, address[15:8], address[7:0]};
        if (opcode == 8'h01 || opcode == 8'h03)
            frame = {frame, value[31:24], value[23:16], value[15:8], value[7:0]};
        send_frame(frame);
        receive(4, timeout_cycles, status, body);
        result = (status == 8'hff) ? 32'd0 : {body[0], body[1], body[2], body[3]};
    endtask

    // Expected register contents
    reg [31:0] expected [0:REGISTERS-1];
    integer    operations = 0;

    task automatic bus_write_checked(input [15:0] address, input [31:0] value);
        byte unsigned status;
        reg [31:0] result;
        access(8'h01, address, value, 20000, status, result);
        if (status != 0)
            fail($sformatf("write %h gave status %h", address, status));
        if (result != 0)
            fail("write response data not zero");
        if (address < REGISTERS * 4)
            expected[address[7:2]] = value;
        operations = operations + 1;
    endtask

    task automatic bus_read_checked(input [15:0] address);
        byte unsigned status;
        reg [31:0] result;
        reg [31:0] want;
        access(8'h02, address, 0, 20000, status, result);
        if (status != 0)
            fail($sformatf("read %h gave status %h", address, status));
        want = (address < REGISTERS * 4) ? expected[address[7:2]] : 32'd0;
        if (result != want)
            fail($sformatf("read %h gave %h, expected %h", address, result, want));
        operations = operations + 1;
    endtask

    task automatic random_traffic(input integer count);
        reg [15:0] address;
        repeat (count) begin
            address = ($urandom_range(0, 9) == 0) ? {$urandom_range(64, 16000), 2'b00}
                                                   : {$urandom_range(0, REGISTERS - 1), 2'b00};
            if ($urandom_range(0, 1))
                bus_write_checked(address, $urandom);
            else
                bus_read_checked(address);
        end
    endtask

    // Realign after a lost command, as the host does after a time-out
    task automatic resync;
        repeat (200) @(posedge usb_clk);
        ft232h.purge_to_host();
        repeat (8) ft232h.to_device.push_back(8'h00);
    endtask

    // Soft reset pulses
    integer soft_pulses [0:6];

    initial begin : clear_pulses
        integer i;
        for (i = 0; i < 7; i = i + 1)
            soft_pulses[i] = 0;
    end

    always @(posedge usb_clk) begin : count_pulses
        integer i;
        for (i = 0; i < 7; i = i + 1)
            if (soft_reset[i])
                soft_pulses[i] = soft_pulses[i] + 1;
    end

    integer usb_cycle = 0;

    always @(posedge usb_clk)
        usb_cycle = usb_cycle + 1;

    // Check the port rules away from the edges: neither register FIFO takes a
    // word while either side is in reset, and the FT232H is not strobed while
    // the usb domain is in reset
    always @(negedge usb_clk) begin
        if ((usb_rst || core_rst) && dut.usb_request_ready)
            fail("request FIFO ready while a side is in reset");
        if (usb_rst && (!rd_n || !wr_n))
            fail("FT232H strobed during the usb reset");
    end

    always @(negedge core_clk)
        if ((usb_rst || core_rst) && dut.core_response_ready)
            fail("response FIFO ready while a side is in reset");

    // Check that a reset of one domain changes neither FIFO's side in the other
    // domain between that domain's own clock edges
    integer usb_edge_faults;
    integer usb_edge_changes;
    integer core_edge_faults;
    integer core_edge_changes;

    tb_edge_check #(.NAME("usb side"), .WIDTH(40), .INPUT_WIDTH(1)) usb_edges (
        .clk     (usb_clk),
        .rst     (usb_rst),
        .watched ({dut.usb_request_ready, dut.usb_request_flush, dut.usb_response_valid,
                   dut.usb_response_data, dut.usb_response_flush}),
        .inputs  (1'b0),
        .faults  (usb_edge_faults),
        .changes (usb_edge_changes)
    );

    tb_edge_check #(.NAME("core side"), .WIDTH(57), .INPUT_WIDTH(1)) core_edges (
        .clk     (core_clk),
        .rst     (core_rst),
        .watched ({dut.core_request_valid, dut.core_request_data, dut.core_request_flush,
                   dut.core_response_ready, dut.core_response_flush}),
        .inputs  (1'b0),
        .faults  (core_edge_faults),
        .changes (core_edge_changes)
    );

    always @(usb_edge_faults)
        if (usb_edge_faults != 0)
            fail("usb-side FIFO output changed between usb clock edges");

    always @(core_edge_faults)
        if (core_edge_faults != 0)
            fail("core-side FIFO output changed between core clock edges");

    // Record what stands at the first usb clock after a release, from values
    // that only change at usb edges and are sampled between them
    reg     watch_core_release = 1'b0;
    reg     watch_usb_release = 1'b0;
    reg     core_released = 1'b0;
    reg     usb_released = 1'b0;
    reg     request_valid_now = 1'b0;
    reg     request_ready_now = 1'b0;
    reg     rxf_n_now = 1'b1;
    reg     rd_n_now = 1'b1;
    integer first_cycle_checks = 0;
    integer release_cycle = -1;
    integer taken_cycle = -1;

    always @(negedge core_rst)
        if (watch_core_release)
            core_released = 1'b1;

    always @(negedge usb_rst)
        if (watch_usb_release)
            usb_released = 1'b1;

    always @(negedge usb_clk) begin
        request_valid_now = dut.usb_request_valid;
        request_ready_now = dut.usb_request_ready;
        rxf_n_now = rxf_n;
        rd_n_now = rd_n;
    end

    always @(posedge usb_clk) begin
        if (core_released) begin
            core_released = 1'b0;
            watch_core_release = 1'b0;
            release_cycle = usb_cycle;
            if (!request_valid_now)
                fail("no register request standing at the first usb clock after the core release");
            first_cycle_checks = first_cycle_checks + 1;
        end
        if (usb_released) begin
            usb_released = 1'b0;
            watch_usb_release = 1'b0;
            release_cycle = usb_cycle;
            if (rxf_n_now)
                fail("no command byte waiting at the first usb clock after the usb release");
            first_cycle_checks = first_cycle_checks + 1;
        end
        if (release_cycle >= 0 && taken_cycle < 0 &&
            ((request_valid_now && request_ready_now) || !rd_n_now))
            taken_cycle = usb_cycle;
    end

    // Reset a domain for some cycles of its clock, asserted off the edge
    task automatic pulse_usb_reset(input integer cycles);
        usb_closing = 1'b1;
        #(170.0 + 3.1);
        usb_rst = 1'b1;
        repeat (cycles) @(posedge usb_clk);
        usb_rst <= 1'b0;
        usb_closing <= 1'b0;
    endtask

    task automatic pulse_core_reset(input integer cycles);
        core_closing = 1'b1;
        #(170.0 + 2.3);
        core_rst = 1'b1;
        repeat (cycles) @(posedge core_clk);
        core_rst <= 1'b0;
        core_closing <= 1'b0;
    endtask

    integer step;
    integer lost_writes;
    integer dropped;
    byte unsigned status;
    reg [31:0] result;
    reg [15:0] address;
    reg [31:0] value;
    reg [31:0] old_value;
    byte unsigned body [$];
    integer written;
    realtime first_written;
    realtime held;

    initial begin : main
        integer i;
        for (i = 0; i < REGISTERS; i = i + 1)
            expected[i] = 32'd0;

        repeat (5) @(posedge core_clk);
        core_rst <= 1'b0;
        core_closing <= 1'b0;
        repeat (8) @(posedge usb_clk);
        usb_rst <= 1'b0;
        usb_closing <= 1'b0;

        // Identify the port
        $display("local registers");
        access(8'h04, 16'h0000, 0, 5000, status, result);
        if (status != 0 || result != 32'h524d4531)
            fail($sformatf("ID read gave status %h value %h", status, result));
        access(8'h04, 16'h0008, 0, 5000, status, result);
        if (result != 32'h0000_1234)
            fail("status word read back wrong");
        access(8'h03, 16'h0014, 32'h0000_0f0f, 5000, status, result);
        access(8'h03, 16'h001c, 32'hffff_fffa, 5000, status, result);
        access(8'h04, 16'h0014, 0, 5000, status, result);
        if (result != 32'h0000_0f0f || trace_post != 13'h0f0f)
            fail("trace post-trigger count read back wrong");
        access(8'h04, 16'h001c, 0, 5000, status, result);
        if (result != 32'h0000_000a || trace_mask[35:32] != 4'ha)
            fail("trace mask high read back wrong");
        access(8'h04, 16'h0028, 0, 5000, status, result);
        if (result != 32'h1abc_0123)
            fail("trace position read back wrong");

        // Ordinary register traffic with drifting clocks
        $display("register traffic");
        for (step = 0; step < 4; step = step + 1) begin
            core_half = 10.0 + 0.3 * step;
            ft232h.half_period = 8.333 - 0.1 * step;
            random_traffic(60);
        end
        $display("  %0d operations, %0d bus accesses", operations, bus_accesses);

        // Trace read-out
        $display("trace read-out");
        send_frame('{8'ha5, 8'h05, 8'h1f, 8'hfe, 8'h00, 8'h04});
        receive(25, 20000, status, body);
        if (status != 0)
            fail("trace read gave no response");
        for (i = 0; i < 5; i = i + 1) begin
            value = {body[5*i+1], body[5*i+2], body[5*i+3], body[5*i+4]};
            if ({body[5*i][3:0], value} != trace_pattern(13'h1ffe + i))
                fail($sformatf("trace sample %0d wrong", i));
        end

        // Slow register: time-out, then the late response must be dropped
        $display("response time-out");
        access(8'h02, SLOW_ADDRESS, 0, 40000, status, result);
        if (status != 8'h03)
            fail($sformatf("slow read gave status %h, expected time-out", status));
        for (i = 0; i < 6; i = i + 1)
            bus_read_checked({$urandom_range(0, REGISTERS - 1), 2'b00});

        // Core reset alone in the middle of accesses
        $display("core reset mid-access");
        dropped = 0;
        for (i = 0; i < 12; i = i + 1) begin
            address = {$urandom_range(0, REGISTERS - 1), 2'b00};
            value = $urandom;
            old_value = expected[address[7:2]];
            fork
                access(8'h01, address, value, 20000, status, result);
                begin
                    repeat ($urandom_range(5, 60)) @(posedge usb_clk);
                    pulse_core_reset($urandom_range(1, 12));
                end
            join
            if (status == 8'h01)
                dropped = dropped + 1;
            else if (status != 8'h00)
                fail($sformatf("write across a core reset gave status %h", status));
            // A dropped write may have been done or not
            access(8'h02, address, 0, 20000, status, result);
            if (status != 0)
                fail("read after core reset failed");
            if (result != value && result != old_value)
                fail($sformatf("register %h holds %h, neither old nor new", address, result));
            expected[address[7:2]] = result;
        end
        $display("  %0d of 12 accesses dropped", dropped);
        if (dropped == 0)
            fail("no access was dropped by a core reset");

        // Command waiting while the core is in reset, standing at the first usb
        // clock after the release
        $display("access in the first cycle after core reset");
        watch_core_release = 1'b1;
        release_cycle = -1;
        taken_cycle = -1;
        fork
            pulse_core_reset(300);
            begin
                wait (core_rst);
                repeat (20) @(posedge usb_clk);
                bus_write_checked(16'h0010, 32'hcafe_0001);
            end
        join
        bus_read_checked(16'h0010);
        $display("  request standing at the release, taken by the request FIFO %0d usb clocks after it",
                 taken_cycle - release_cycle);

        // Core held in reset longer than the push time-out
        $display("core held in reset");
        fork
            pulse_core_reset(2000);
            begin
                wait (core_rst);
                repeat (20) @(posedge usb_clk);
                access(8'h02, 16'h0010, 0, 20000, status, result);
                if (status != 8'h02)
                    fail($sformatf("access to a core in reset gave status %h", status));
            end
        join
        bus_read_checked(16'h0010);

        // USB reset alone in the middle of accesses
        $display("usb reset mid-access");
        lost_writes = 0;
        for (i = 0; i < 16; i = i + 1) begin
            address = {$urandom_range(0, REGISTERS - 1), 2'b00};
            value = $urandom;
            old_value = expected[address[7:2]];
            fork
                access(8'h01, address, value, 3000, status, result);
                begin
                    repeat ($urandom_range(2, 90)) @(posedge usb_clk);
                    pulse_usb_reset($urandom_range(1, 10));
                end
            join
            if (status == 8'hff) begin
                lost_writes = lost_writes + 1;
                resync();
            end else if (status != 8'h00) begin
                fail($sformatf("write across a usb reset gave status %h", status));
            end
            access(8'h02, address, 0, 20000, status, result);
            if (status != 0)
                fail($sformatf("read after usb reset gave status %h", status));
            if (result != value && result != old_value)
                fail($sformatf("register %h holds %h, neither old nor new", address, result));
            expected[address[7:2]] = result;
        end
        $display("  %0d of 16 accesses lost", lost_writes);
        if (lost_writes == 0)
            fail("no access was lost in a usb reset");

        // Command already waiting in the first cycle after usb reset
        $display("access in the first cycle after usb reset");
        watch_usb_release = 1'b1;
        release_cycle = -1;
        taken_cycle = -1;
        fork
            pulse_usb_reset(30);
            begin
                wait (usb_rst);
                repeat (5) @(posedge usb_clk);
                bus_write_checked(16'h0020, 32'h1234_5678);
            end
        join
        bus_read_checked(16'h0020);
        $display("  command byte waiting at the release, first read strobe %0d usb clocks after it",
                 taken_cycle - release_cycle);
        if (first_cycle_checks != 2)
            fail($sformatf("%0d first-cycle checks made, expected 2", first_cycle_checks));

        // Register resets go out only after their response
        $display("soft reset requests");
        access(8'h03, 16'h0004, 32'h0000_0025, 5000, status, result);
        if (status != 0)
            fail("reset register write failed");
        repeat (100) @(posedge usb_clk);
        if (soft_pulses[0] != 1 || soft_pulses[2] != 1 || soft_pulses[5] != 1 ||
            soft_pulses[1] != 0 || soft_pulses[6] != 0)
            fail("soft reset pulses wrong");

        random_traffic(40);

        // Hold a short response for the latency timer, and send a full packet at once
        $display("latency timer");
        ft232h.latency_ns = 1.0e6;
        ft232h.host_buffer_limit = 1024;
        written = ft232h.bytes_to_host;
        send_frame('{8'ha5, 8'h04, 8'h00, 8'h00});
        wait (ft232h.bytes_to_host > written);
        first_written = $realtime;
        wait (ft232h.to_host.size() != 0);
        held = $realtime - first_written;
        $display("  7-byte response delivered %.3f us after its first byte was written", held / 1000.0);
        if (held < 1.0e6 || held > 1.0e6 + 20.0 || ft232h.to_host.size() != 7)
            fail($sformatf("short response of %0d bytes delivered %.3f us after its first byte, expected 7 after 1 ms",
                           ft232h.to_host.size(), held / 1000.0));
        receive(4, 10, status, body);
        if (status != 0 || {body[0], body[1], body[2], body[3]} != 32'h524d4531)
            fail("ID read under the latency timer gave a wrong response");

        written = ft232h.bytes_to_host;
        send_frame('{8'ha5, 8'h05, 8'h00, 8'h00, 8'h00, 8'd119});
        wait (ft232h.bytes_to_host == written + 512);
        first_written = $realtime;
        wait (ft232h.to_host.size() != 0);
        held = $realtime - first_written;
        $display("  first 512 bytes of a 603-byte response delivered %.3f us after the 512th was written",
                 held / 1000.0);
        if (held > 20.0 || ft232h.to_host.size() != 512)
            fail($sformatf("full packet delivered %.3f us after its last byte with %0d bytes, expected 512 at once",
                           held / 1000.0, ft232h.to_host.size()));
        wait (ft232h.bytes_to_host > written + 512);
        first_written = $realtime;
        wait (ft232h.to_host.size() > 512);
        held = $realtime - first_written;
        $display("  last 91 bytes delivered %.3f us after the first of them was written", held / 1000.0);
        if (held < 1.0e6 || held > 1.0e6 + 20.0 || ft232h.to_host.size() != 603)
            fail($sformatf("rest of the response delivered %.3f us after its first byte with %0d bytes in all",
                           held / 1000.0, ft232h.to_host.size()));
        receive(600, 10, status, body);
        if (status != 0)
            fail("trace read under the latency timer gave no response");
        for (i = 0; i < 120; i = i + 1) begin
            value = {body[5*i+1], body[5*i+2], body[5*i+3], body[5*i+4]};
            if ({body[5*i][3:0], value} != trace_pattern(i))
                fail($sformatf("trace sample %0d under the latency timer wrong", i));
        end
        ft232h.latency_ns = 0.0;
        ft232h.host_buffer_limit = 64;

        // Final read-back of every register
        for (i = 0; i < REGISTERS; i = i + 1)
            bus_read_checked(i * 4);

        if (ft232h.errors != 0)
            fail($sformatf("%0d FT232H protocol errors", ft232h.errors));
        if (ft232h.siwu_pulses == 0)
            fail("SIWU# never pulsed");
        $display("%0d operations, %0d bus accesses, %0d bytes in, %0d bytes out",
                 operations, bus_accesses, ft232h.bytes_to_device, ft232h.bytes_to_host);
        $display("PASS tb_rme_host_port");
        $finish;
    end

    initial begin
        #(20.0e6);
        $display("FAIL tb_rme_host_port: time-out");
        $fatal(1);
    end

endmodule
