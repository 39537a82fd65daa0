// Page-side scenarios of the top-level testbench

    import "DPI-C" function void tb_page_allow_spoil(input int low, input int high, input int reason);
    import "DPI-C" function void tb_page_allow_late(input int allowed);
    import "DPI-C" function void tb_page_form_ignored();
    import "DPI-C" function void tb_page_allow_missing(input int line);

    localparam logic [15:0] LOCAL_TRACE_CONTROL = 16'h0010;
    localparam logic [15:0] LOCAL_TRACE_POST    = 16'h0014;
    localparam logic [15:0] LOCAL_TRACE_MASK    = 16'h0018;
    localparam logic [15:0] LOCAL_TRACE_MASK_HI = 16'h001C;
    localparam logic [15:0] LOCAL_TRACE_VALUE   = 16'h0020;
    localparam logic [15:0] LOCAL_TRACE_VALUE_HI = 16'h0024;
    localparam logic [15:0] LOCAL_TRACE_WHERE   = 16'h0028;
    localparam logic [15:0] REG_POSITION        = 16'h020C;

    localparam int TRACE_SAMPLES = 8192;
    localparam int PROBE_LEFT_LINE_SENT = 14;
    localparam int PROBE_PAGE_DONE = 17;

    int page_extra_done = 0;

    function automatic bit is_page_scenario(input string name);
        return name == "trace_capture" || name == "trace_edges" || name == "late_line" ||
               name == "back_to_back" || name == "form_rules" || name == "early_trigger" ||
               name == "trigger_burst" || name == "trigger_rules" || name == "trigger_drop" ||
               name == "last_band" || name == "spot_mixed" || name == "status_printing" ||
               name == "trace_arm_force";
    endfunction

    // ------------------------------------------------------------------
    // Probe record kept by the testbench
    // ------------------------------------------------------------------

    // The 36 core signals of the trace probe, taken straight from the subsystem
`ifndef RTL_HIERARCHY
    wire [35:0] own_probe = 36'd0;
    wire        own_arm = 1'b0;
    wire        own_left_line_sent = 1'b0;
`else
    wire        own_arm = dut.trace_capture.core_arm;
    wire        own_left_line_sent = dut.subsystem.left_line_sent;
    wire [35:0] own_probe = {dut.subsystem.lane_in_valid, dut.subsystem.lane_in_ready, dut.subsystem.page_valid,
                             dut.subsystem.spoil_valid, dut.subsystem.page_done_valid,
                             dut.subsystem.left_line_valid, dut.subsystem.right_line_valid,
                             dut.subsystem.left_line_sent, dut.subsystem.right_line_sent, dut.subsystem.rx_valid,
                             dut.subsystem.tx_valid, dut.subsystem.hr_req_valid, dut.subsystem.hr_rd_valid,
                             dut.subsystem.dir_busy, dut.subsystem.session_active, dut.subsystem.report_valid,
                             dut.subsystem.refuse_valid, dut.subsystem.band_status_valid};
`endif

    // Samples from the clock before the capture's arm pulse reaches the core
    logic [35:0] probe_log [$];
    logic [35:0] probe_before = 36'd0;
    bit          probe_logging = 1'b0;
    int          probe_log_limit = 0;

    always @(posedge core_clk) begin
        if (own_arm) begin
            probe_log.delete();
            probe_log.push_back(probe_before);
            probe_logging = 1'b1;
        end
        if (probe_logging) begin
            probe_log.push_back(own_probe);
            if (probe_log.size() > probe_log_limit)
                probe_logging = 1'b0;
        end
        probe_before = own_probe;
    end

    // ------------------------------------------------------------------
    // Trace capture through the host port
    // ------------------------------------------------------------------

    // Set the capture up and arm it; the settings go first because they cross as levels
    task automatic trace_setup(input logic [35:0] mask, input logic [35:0] value, input int post);
        local_write(LOCAL_TRACE_POST, 32'(post));
        local_write(LOCAL_TRACE_MASK, mask[31:0]);
        local_write(LOCAL_TRACE_MASK_HI, 32'(mask[35:32]));
        local_write(LOCAL_TRACE_VALUE, value[31:0]);
        local_write(LOCAL_TRACE_VALUE_HI, 32'(value[35:32]));
    endtask

    task automatic trace_arm(input logic [35:0] mask, input logic [35:0] value, input int post,
                             input bit setup = 1'b1);
        logic [31:0] data;
        if (setup)
            trace_setup(mask, value, post);
        probe_log_limit = 3 * TRACE_SAMPLES + 400000;
        local_write(LOCAL_TRACE_CONTROL, 32'h1);
        local_read(LOCAL_TRACE_CONTROL, data);
        $display("trace armed at %.1f us: mask %09x value %09x, %0d samples after the trigger, control %x",
                 $realtime / 1000.0, mask, value, post, data[3:0]);
    endtask

    task automatic trace_wait_done(input real limit_us, output logic [31:0] control, output logic [31:0] where);
        realtime deadline = $realtime + limit_us * 1000.0;
        control = 32'd0;
        while (!control[2] && $realtime < deadline) begin
            #(20000.0);
            local_read(LOCAL_TRACE_CONTROL, control);
        end
        local_read(LOCAL_TRACE_WHERE, where);
        probe_logging = 1'b0;
        $display("trace control %x, trigger sample %0d, end address %0d, at %.1f us", control[3:0], where[12:0],
                 where[28:16], $realtime / 1000.0);
        if (!control[2])
            fail_now("trace capture not done in time");
    endtask

    // Read samples with the trace read command; stop_after > 0 returns once that many
    // have arrived, leaving the rest of the response on its way
    task automatic trace_read(input int first, input int count, ref logic [35:0] samples [$],
                              input int stop_after, output bit complete);
        byte unsigned frame [$];
        byte unsigned crc, value;
        logic [39:0] sample;
        int received, bytes;
        realtime deadline;
        complete = 1'b0;
        frame = '{8'hA5, 8'h05, 8'(first >> 8), 8'(first), 8'((count - 1) >> 8), 8'(count - 1)};
        usb_send(frame);
        crc = 0;
        bytes = 0;
        received = 0;
        deadline = $realtime + 200000.0 + count * 400.0;
        while ($realtime < deadline) begin
            @(posedge usb_clk);
            while (usb.to_host.size() != 0) begin
                value = usb.to_host.pop_front();
                if (bytes == 0 && value != 8'h5A)
                    fail_now($sformatf("trace read: response starts with %02x", value));
                if (bytes == 1 && value != 8'h00)
                    fail_now($sformatf("trace read: status %0d", value));
                if (bytes >= 2 && bytes < 2 + 5 * count) begin
                    sample = {sample[31:0], value};
                    if ((bytes - 2) % 5 == 4) begin
                        if (sample[39:36] != 4'd0)
                            fail_now("trace read: nonzero upper nibble in a sample's first byte");
                        samples.push_back(sample[35:0]);
                        received++;
                    end
                end
                if (bytes == 2 + 5 * count) begin
                    if (value != crc)
                        fail_now("trace read: response CRC mismatch");
                    complete = 1'b1;
                end
                crc = crc8_step(crc, value);
                bytes++;
                if (complete)
                    return;
            end
            if (stop_after > 0 && received >= stop_after)
                return;
        end
        fail_now($sformatf("trace read of %0d samples from %0d: %0d bytes in time", count, first, bytes));
    endtask

    // Compare the samples read, oldest first, with the testbench's own record
    task automatic trace_compare(input string name, input logic [35:0] samples [$], input logic [31:0] control,
                                 input logic [31:0] where, input logic [35:0] mask, input logic [35:0] value,
                                 input int post);
        int trigger = -1;
        int errors = 0;
        int first_index, trigger_sample, end_address;

        // Find the first sample that meets the trigger, counted from the arm
        for (int i = 0; i < probe_log.size() && trigger < 0; i++)
            if (((probe_log[i] ^ value) & mask) == 36'd0)
                trigger = i;
        if (trigger < 0) begin
            fail_now($sformatf("trace %s: the record holds no trigger sample", name));
            return;
        end
        end_address = (trigger + post + 1) % TRACE_SAMPLES;
        if (int'(where[12:0]) != trigger % TRACE_SAMPLES || int'(where[28:16]) != end_address)
            fail_now($sformatf("trace %s: trigger sample %0d and end address %0d, expected %0d and %0d", name,
                               where[12:0], where[28:16], trigger % TRACE_SAMPLES, end_address));
        if (control[3] != (trigger + post >= TRACE_SAMPLES - 1))
            fail_now($sformatf("trace %s: wrapped %0d, expected %0d", name, control[3],
                               trigger + post >= TRACE_SAMPLES - 1));
        if (trigger + post + 1 > probe_log.size()) begin
            fail_now($sformatf("trace %s: the record ends before the capture", name));
            return;
        end

        // Oldest sample read against the record
        first_index = control[3] ? trigger + post + 1 - TRACE_SAMPLES : 0;
        trigger_sample = trigger - first_index;
        foreach (samples[j]) begin
            if (samples[j] !== probe_log[first_index + j]) begin
                errors++;
                if (errors <= 5)
                    fail_now($sformatf("trace %s: sample %0d is %09x, the probes were %09x", name, j, samples[j],
                                       probe_log[first_index + j]));
            end
        end
        $display("trace %s: %0d samples compared with the testbench's record, %0d differ; trigger at sample %0d of the read, %0d before and %0d after it",
                 name, samples.size(), errors, trigger_sample, trigger_sample, int'(samples.size()) - trigger_sample - 1);
    endtask

    task automatic trace_read_all(input logic [31:0] control, input logic [31:0] where, input int chunk,
                                  output logic [35:0] samples [$]);
        int first = control[3] ? int'(where[28:16]) : 0;
        int count = control[3] ? TRACE_SAMPLES : int'(where[28:16]);
        bit complete;
        logic [31:0] data;
        samples.delete();
        for (int done = 0; done < count; done += chunk) begin
            int size = (count - done < chunk) ? count - done : chunk;
            usb_acquire();
            trace_read((first + done) % TRACE_SAMPLES, size, samples, 0, complete);
            usb_busy = 1'b0;
            if (chunk < count) begin
                reg_read(REG_POSITION, data);
                reg_read(REG_LINES_SENT, data);
                $display("trace read-out: %0d samples in, LINES_SENT %0d at %.1f us", samples.size(), data,
                         $realtime / 1000.0);
            end
        end
    endtask

    // Event trigger on a line sent, split 5,191 before and 3,000 after, read out in
    // pieces with register reads between them
    task automatic scenario_trace_capture();
        logic [35:0] mask = 36'(1) << PROBE_LEFT_LINE_SENT;
        logic [31:0] control, where;
        logic [35:0] samples [$];
        longint forms_before = encoder.forms;
        fork
            print_all("trace_capture");
            begin
                // Arm just after a line is sent, so the ring is full when the next one triggers
                wait (encoder.forms > forms_before);
                wait_line(2);
                trace_setup(mask, mask, 3000);
                @(posedge own_left_line_sent);
                trace_arm(mask, mask, 3000, 1'b0);
                trace_wait_done(1000.0, control, where);
                trace_read_all(control, where, 1024, samples);
                trace_compare("on a line sent", samples, control, where, mask, mask, 3000);
                if (samples.size() != TRACE_SAMPLES)
                    fail_now($sformatf("trace: %0d samples read, expected %0d", samples.size(), TRACE_SAMPLES));
            end
        join
    endtask

    // Trigger at the last sample (page done, nothing after) and at the first (mask zero,
    // 8,191 after), then a usb reset during the read-out
    task automatic scenario_trace_edges();
        logic [35:0] done_bit = 36'(1) << PROBE_PAGE_DONE;
        logic [31:0] control, where, data;
        logic [35:0] samples [$];
        logic [35:0] partial [$];
        longint forms_before = encoder.forms;
        bit complete;
        fork
            print_all("trace_edges");
            begin
                wait (encoder.forms > forms_before);
                trace_arm(done_bit, done_bit, 0);
                trace_wait_done(4000.0, control, where);
                trace_read_all(control, where, TRACE_SAMPLES, samples);
                trace_compare("at the last sample", samples, control, where, done_bit, done_bit, 0);
                if (samples.size() != TRACE_SAMPLES || !control[3])
                    fail_now("trace at the last sample: the ring must be full and wrapped");
            end
        join

        trace_arm(36'd0, 36'd0, TRACE_SAMPLES - 1);
        trace_wait_done(1000.0, control, where);
        if (where[12:0] != 13'd0)
            fail_now("trace at the first sample: the trigger sample must be at address 0");

        // Stop CLKOUT part way through the read-out
        usb_acquire();
        trace_read(int'(where[28:16]), TRACE_SAMPLES, partial, 1500, complete);
        $display("usb reset: CLKOUT stopped after %0d samples of the read-out at %.1f us", partial.size(),
                 $realtime / 1000.0);
        usb.running = 1'b0;
        wait (usb_rst);
        #(10000.0);
        usb.running = 1'b1;
        wait (!usb_rst);
        usb_meter.restart();
        $display("usb reset released at %.1f us, %0d response bytes waiting at the host dropped", $realtime / 1000.0,
                 usb.to_host.size());
        usb.purge_to_host();
        repeat (8)
            usb.to_device.push_back(8'h00);
        usb_busy = 1'b0;
        #(20000.0);
        if (usb.to_host.size() != 0)
            fail_now($sformatf("%0d bytes of the cut read-out after the usb reset", usb.to_host.size()));

        // The capture keeps its samples and addresses, and the settings are back at zero
        begin
            logic [31:0] control_after, where_after, post, mask_low, value_low;
            local_read(LOCAL_TRACE_CONTROL, control_after);
            local_read(LOCAL_TRACE_WHERE, where_after);
            local_read(LOCAL_TRACE_POST, post);
            local_read(LOCAL_TRACE_MASK, mask_low);
            local_read(LOCAL_TRACE_VALUE, value_low);
            $display("after the usb reset: control %x, where %08x (before %08x), post %0d, mask %08x, value %08x",
                     control_after[3:0], where_after, where, post, mask_low, value_low);
            if (control_after[3:0] != control[3:0] || where_after != where)
                fail_now("trace state or addresses changed across the usb reset");
            if (post != 0 || mask_low != 0 || value_low != 0)
                fail_now("trace settings not zero after the usb reset");
        end
        trace_read_all(control, where, TRACE_SAMPLES, samples);
        trace_compare("at the first sample, read again after the usb reset", samples, control, where, 36'd0, 36'd0,
                      TRACE_SAMPLES - 1);
        foreach (partial[j])
            if (partial[j] !== samples[j]) begin
                fail_now($sformatf("sample %0d of the cut read-out differs from the read after the usb reset", j));
                break;
            end
    endtask

    // Arm and force in one write of TRACE_CONTROL, with a value that no sample matches
    task automatic scenario_trace_arm_force();
        logic [35:0] never = 36'hf_ffff_ffff;
        logic [31:0] control, where;
        trace_setup(never, never, 10);
        local_write(LOCAL_TRACE_CONTROL, 32'h3);
        $display("trace: arm and force written together at %.1f us", $realtime / 1000.0);
        #(5000.0);
        local_read(LOCAL_TRACE_CONTROL, control);
        local_read(LOCAL_TRACE_WHERE, where);
        $display("trace control %x, trigger sample %0d, end address %0d, 5 us after the write", control[3:0],
                 where[12:0], where[28:16]);
        if (control[3:0] != 4'b0110)
            fail_now($sformatf("trace: control %x 5 us after one write of arm and force, expected triggered and done (6)",
                               control[3:0]));
        else if (where[12:0] > 13'd4 || where[28:16] != where[12:0] + 13'd11)
            fail_now($sformatf("trace: trigger sample %0d and end address %0d, expected the trigger within four samples of the arm and 10 samples after it",
                               where[12:0], where[28:16]));
    endtask

    // ------------------------------------------------------------------
    // Late line: the HyperRAM clock is held for 1.25 ms from line 8's trigger, in the
    // middle of band 2's fetch, so band 2 is not merged when line 16's deadline passes
    // ------------------------------------------------------------------

    task automatic scenario_late_line();
        logic [31:0] data, last_page;
        longint forms_before = encoder.forms;
        tb_page_allow_spoil(16, 17, 6);
        tb_page_allow_late(1);

        // Band 2's fetch waits for the held clock, so its finish monitor must report it
        finish_overruns_expected = 1;
        finish_overrun_band_expected = 2;
        fork
            print_all("late_line");
            begin
                wait (encoder.forms > forms_before);
                wait_line(9);
                #(2000.0);
                $display("late line: HyperRAM clock held at %.1f us", $realtime / 1000.0);
                hyperram_source.running = 1'b0;
                #(1.25e6);
                hyperram_source.running = 1'b1;
                hyperram_meter.restart();
                $display("late line: HyperRAM clock running again at %.1f us", $realtime / 1000.0);
            end
            begin
                logic [31:0] value;
                wait (tb_page_done_events() > 0);
                reg_read(REG_LAST_PAGE, last_page);
                reg_read(REG_MAX_LATENCY, value);
                data = value;
            end
        join
        $display("late line: after page 1 MAX_LATENCY %0d cycles, LAST_PAGE %08x", data, last_page);
        if (data <= 6779)
            fail_now($sformatf("MAX_LATENCY %0d cycles after a late line, must be above 6,779", data));
        if (last_page[23:20] != 4'd6 || !last_page[16] || last_page[15:0] != 16'd1)
            fail_now($sformatf("LAST_PAGE %08x after page 1, expected page 1 spoiled with reason 6", last_page));
    endtask

    // ------------------------------------------------------------------
    // Back to back: page 2's top-of-form right after page 1's last trigger
    // ------------------------------------------------------------------

    task automatic scenario_back_to_back();
        int address, bytes, number, admitted, lines;
        longint form_triggers;
        logic [31:0] status, last_page, spoil_line;
        realtime deadline;
        tb_page_info(0, address, bytes, number, admitted, lines);
        queue_page(0);
        queue_page(1);
        wait_admitted($realtime + 2.0e6);
        while ($realtime < admitted_time + form_lead_lines * LINE_NS)
            #1000;
        form_page = 0;
        encoder.form_request = 1'b1;
        wait (!encoder.form_request);
        form_triggers = encoder.triggers;

        // Page 2 must be admitted while page 1 prints
        wait (encoder.triggers >= form_triggers + lines);
        form_page = 1;
        encoder.form_request = 1'b1;
        reg_read(REG_STATUS, status);
        $display("page 1's last trigger at %.1f us: STATUS %08x", $realtime / 1000.0, status);
        if (!status[STATUS_ADMITTED])
            fail_now("page 2 not admitted by page 1's last trigger");
        wait (!encoder.form_request);
        if (encoder.triggers != form_triggers + lines)
            fail_now("page 2's top-of-form came after the trigger that follows page 1's last line");

        deadline = $realtime + 20 * LINE_NS + 2.0e6;
        while ((tb_instances_done() == 0 || tb_page_done_events() < 2) && $realtime < deadline)
            #1000;
        if (tb_instances_done() == 0 || tb_page_done_events() < 2)
            fail_now("time-out printing the two pages");
        reg_read(REG_LAST_PAGE, last_page);
        reg_read(REG_SPOIL_LINE, spoil_line);
        tb_check_last_page(int'(last_page), int'(spoil_line));
    endtask

    // ------------------------------------------------------------------
    // Spot and release 1.1 pages back to back
    // ------------------------------------------------------------------

    // Every page starts on the trigger after the last line of the page before it, and
    // each is admitted while that page prints, so a page's group table is taken while
    // the bands of the page before it are still in the lanes
    task automatic scenario_spot_mixed();
        int pages = tb_page_count();
        int address, bytes, number, admitted, lines;
        longint form_triggers;
        logic [31:0] status, last_page, spoil_line;
        realtime deadline;
        queue_page(0);
        queue_page(1);
        wait_admitted($realtime + 2.0e6);
        while ($realtime < admitted_time + form_lead_lines * LINE_NS)
            #1000;
        form_page = 0;
        encoder.form_request = 1'b1;
        wait (!encoder.form_request);
        form_triggers = encoder.triggers;

        for (int index = 1; index < pages; index++) begin
            tb_page_info(index - 1, address, bytes, number, admitted, lines);
            if (index + 1 < pages)
                queue_page(index + 1);

            // Give the next top-of-form between this page's last trigger and the next
            wait (encoder.triggers >= form_triggers + lines);
            form_page = index;
            encoder.form_request = 1'b1;
            reg_read(REG_STATUS, status);
            $display("page %0d's last trigger at %.1f us: STATUS %08x", number, $realtime / 1000.0, status);
            if (!status[STATUS_ADMITTED])
                fail_now($sformatf("page %0d not admitted by page %0d's last trigger", number + 1, number));
            wait (!encoder.form_request);
            if (encoder.triggers != form_triggers + lines)
                fail_now($sformatf("top-of-form of queue entry %0d after the trigger that follows the last line before it",
                                   index));
            form_triggers = encoder.triggers;
        end

        deadline = $realtime + 40 * LINE_NS + 2.0e6;
        while ((tb_instances_done() == 0 || tb_page_done_events() < pages) && $realtime < deadline)
            #1000;
        if (tb_instances_done() == 0 || tb_page_done_events() < pages)
            fail_now($sformatf("time-out printing the %0d pages", pages));
        reg_read(REG_LAST_PAGE, last_page);
        reg_read(REG_SPOIL_LINE, spoil_line);
        tb_check_last_page(int'(last_page), int'(spoil_line));
    endtask

    // ------------------------------------------------------------------
    // Last band: every lane reports a corrupt tile at the end of page 1
    // ------------------------------------------------------------------

    // Both pages are queued at once, so the fetcher has page 2 while page 1's last band
    // is merged. Page 1's registers are read between its done frame and page 2's end.
    task automatic scenario_last_band();
        int address, bytes, number, admitted, lines;
        longint form_triggers;
        logic [31:0] last_page, spoil_line, corrupt_code, corrupt_where;
        realtime deadline;
        tb_page_info(0, address, bytes, number, admitted, lines);
        queue_page(0);
        queue_page(1);
        wait_admitted($realtime + 2.0e6);
        while ($realtime < admitted_time + form_lead_lines * LINE_NS)
            #1000;
        form_page = 0;
        encoder.form_request = 1'b1;
        wait (!encoder.form_request);
        form_triggers = encoder.triggers;

        // Start page 2 on the trigger after page 1's last
        wait (encoder.triggers >= form_triggers + lines);
        form_page = 1;
        encoder.form_request = 1'b1;
        wait (!encoder.form_request);

        // Read page 1's registers once its done frame is in
        deadline = $realtime + 4 * LINE_NS + 2.0e6;
        while (tb_page_done_events() < 1 && $realtime < deadline)
            #1000;
        if (tb_page_done_events() < 1)
            fail_now("no page-done frame for page 1");
        reg_read(REG_LAST_PAGE, last_page);
        reg_read(REG_SPOIL_LINE, spoil_line);
        reg_read(REG_CORRUPT_CODE, corrupt_code);
        reg_read(REG_CORRUPT_WHERE, corrupt_where);
        tb_check_page_registers(0, int'(last_page), int'(spoil_line), int'(corrupt_code), int'(corrupt_where));

        deadline = $realtime + 20 * LINE_NS + 2.0e6;
        while ((tb_instances_done() == 0 || tb_page_done_events() < 2) && $realtime < deadline)
            #1000;
        if (tb_instances_done() == 0 || tb_page_done_events() < 2)
            fail_now("time-out printing the two pages");
        reg_read(REG_LAST_PAGE, last_page);
        reg_read(REG_SPOIL_LINE, spoil_line);
        tb_check_last_page(int'(last_page), int'(spoil_line));
    endtask

    // ------------------------------------------------------------------
    // Top-of-form and trigger rules
    // ------------------------------------------------------------------

    // TRIGGERS against the encoder, read between two triggers
    task automatic check_triggers(input string when, inout longint encoder_base, inout longint register_base);
        logic [31:0] count;
        @(negedge encoder.trigger);
        #(10000.0);
        reg_read(REG_TRIGGERS, count);
        if (register_base >= 0 &&
            longint'(count) - register_base != encoder.triggers + encoder.extra_triggers - encoder_base)
            fail_now($sformatf("TRIGGERS rose by %0d %s, the encoder gave %0d", longint'(count) - register_base, when,
                               encoder.triggers + encoder.extra_triggers - encoder_base));
        else if (register_base >= 0)
            $display("TRIGGERS rose by %0d %s, as the encoder gave", longint'(count) - register_base, when);
        encoder_base = encoder.triggers + encoder.extra_triggers;
        register_base = longint'(count);
    endtask

    task automatic scenario_form_rules();
        logic [31:0] status, data;
        longint encoder_base = 0, register_base = -1;
        longint forms_before;

        // Triggers with no page are counted and send nothing
        check_triggers("", encoder_base, register_base);
        wait_line(3);
        check_triggers("with no page", encoder_base, register_base);

        // A top-of-form with no admitted page is ignored
        form_page = 0;
        encoder.form_request = 1'b1;
        wait (!encoder.form_request);
        #(100.0);
        tb_page_form_ignored();
        wait_line(3);
        reg_read(REG_STATUS, status);
        reg_read(REG_LINES_SENT, data);
        if (status[5] || data != 0)
            fail_now($sformatf("top-of-form with no admitted page: STATUS %08x, LINES_SENT %0d", status, data));
        check_triggers("after a top-of-form with no page", encoder_base, register_base);

        // The page admitted later starts at the next top-of-form, and one during the page is ignored
        forms_before = encoder.forms;
        fork
            print_all("form_rules");
            begin
                wait (encoder.forms > forms_before);
                wait_line(4);
                encoder.form_request = 1'b1;
                wait (!encoder.form_request);
                #(100.0);
                $display("top-of-form during the page at %.1f us", $realtime / 1000.0);
                tb_page_form_ignored();
            end
        join
        check_triggers("across the page", encoder_base, register_base);
        reg_read(REG_LINES_SENT, data);
        if (data != 16)
            fail_now($sformatf("LINES_SENT %0d, expected the page's 16", data));
    endtask

    // The first trigger comes before the first band is merged: every line blank, reason 8
    task automatic scenario_early_trigger();
        logic [31:0] last_page;
        int saved = form_lead_lines;
        form_lead_lines = 0;
        tb_page_allow_spoil(0, 0, 8);
        print_all("early_trigger");
        reg_read(REG_LAST_PAGE, last_page);
        $display("early trigger: LAST_PAGE %08x", last_page);
        if (last_page[23:20] != 4'd8 || !last_page[16])
            fail_now($sformatf("LAST_PAGE %08x, expected spoiled with reason 8", last_page));
        form_lead_lines = saved;
        $display("printing the page again with the top-of-form %0d lines after admission", form_lead_lines);
        print_all("");
        page_extra_done = 1;
    endtask

    // Two extra triggers 3 and 6 us after line 3's: the first is held, the second
    // comes while one line is sent and one held, so the page spoils from line 4
    task automatic scenario_trigger_burst();
        longint forms_before = encoder.forms;
        tb_page_allow_spoil(4, 5, 6);
        tb_page_allow_late(1);
        fork
            print_all("trigger_burst");
            begin
                wait (encoder.forms > forms_before);
                wait_line(4);
                #(3000.0);
                encoder.extra_request = 1'b1;
                wait (!encoder.extra_request);
                #(2000.0);
                encoder.extra_request = 1'b1;
                wait (!encoder.extra_request);
                $display("two extra triggers after line 3's, at %.1f us", $realtime / 1000.0);
            end
        join
        tb_page_allow_late(0);
    endtask

    // A top-of-form in the clock of a trigger, first with no page active, then during
    // the page, and a trigger pulse that falls between two core clock edges
    task automatic scenario_trigger_rules();
        longint forms_before = encoder.forms;
        longint encoder_base = 0, register_base = -1;
        int glitch_width = 5;
        void'($value$plusargs("glitch_ns=%d", glitch_width));

        // Line 0 must go on the trigger after the one that shares the top-of-form's clock
        check_triggers("", encoder_base, register_base);
        encoder.form_on_trigger = 1'b1;
        fork
            print_all("trigger_rules");
            begin
                wait (encoder.forms > forms_before);
                $display("top-of-form with a trigger, no page active, at %.1f us", encoder.form_times[$] / 1000.0);

                // Share line 2's trigger with a top-of-form, which the page must ignore
                wait_line(2);
                encoder.form_on_trigger = 1'b1;
                encoder.form_request = 1'b1;
                wait (!encoder.form_request);
                #(100.0);
                $display("top-of-form with line 2's trigger at %.1f us", $realtime / 1000.0);
                tb_page_form_ignored();

                // Raise a pulse shorter than a core clock just after an edge, so no edge samples it high
                wait_line(2);
                check_triggers("from line 4's trigger", encoder_base, register_base);
                #(50000.0);
                @(posedge core_clk);
                #(2.0);
                encoder.glitch_ns = real'(glitch_width);
                encoder.glitch_request = 1'b1;
                wait (!encoder.glitch_request);
                $display("trigger pulse of %0d ns at %.3f us, between two core clock edges", glitch_width,
                         $realtime / 1000.0);
                check_triggers("across the short pulse", encoder_base, register_base);
            end
        join
        check_triggers("across the page", encoder_base, register_base);
        if (encoder.form_on_trigger)
            fail_now("a top-of-form with a trigger was asked for and never given");
    endtask

    // Four extra triggers 2.5 us apart after line 8's, while line 8 is sent: lines 9 to 11
    // wait, the page spoils from line 9, and the fifth trigger is dropped with its line 12
    task automatic scenario_trigger_drop();
        logic [31:0] lines_before, lines_after;
        longint forms_before = encoder.forms;
        longint encoder_base = 0, register_base = -1;
        int dropped_before = 0, dropped_after = 0;
        tb_page_allow_spoil(9, 9, 6);
        tb_page_allow_missing(12);
        tb_page_allow_late(1);
        reg_read(REG_LINES_SENT, lines_before);
        fork
            print_all("trigger_drop");
            begin
                wait (encoder.forms > forms_before);
                wait_line(8);
                check_triggers("to line 7's trigger", encoder_base, register_base);
`ifdef RTL_HIERARCHY
                dropped_before = int'(dut.subsystem.sequencer.status_triggers_dropped);
`endif
                wait_line(1);
                for (int extra = 0; extra < 4; extra++) begin
                    #(1500.0);
                    encoder.extra_request = 1'b1;
                    wait (!encoder.extra_request);
                end
                $display("four extra triggers after line 8's, the last at %.1f us", $realtime / 1000.0);
                check_triggers("across line 8's trigger, four extra and the next", encoder_base, register_base);
`ifdef RTL_HIERARCHY
                dropped_after = int'(dut.subsystem.sequencer.status_triggers_dropped);
                $display("sequencer's dropped trigger count rose by %0d", dropped_after - dropped_before);
                if (dropped_after - dropped_before != 1)
                    fail_now($sformatf("sequencer dropped %0d triggers, expected 1", dropped_after - dropped_before));
`endif
            end
        join
        tb_page_allow_late(0);
        reg_read(REG_LINES_SENT, lines_after);
        $display("LINES_SENT rose by %0d", lines_after - lines_before);
        if (lines_after - lines_before != 15)
            fail_now($sformatf("LINES_SENT rose by %0d, expected the page's 16 less the dropped line",
                               lines_after - lines_before));
    endtask

    // STATUS bit 5 is set from the page's top-of-form until its page-done
    task automatic check_printing(input string when, input bit expected);
        logic [31:0] status;
        reg_read(REG_STATUS, status);
        $display("STATUS %08x %s: printing %0d, admitted %0d", status, when, status[STATUS_PRINTING],
                 status[STATUS_ADMITTED]);
        if (status[STATUS_PRINTING] != expected)
            fail_now($sformatf("STATUS bit 5 is %0d %s, expected %0d", status[STATUS_PRINTING], when, expected));
    endtask

    task automatic scenario_status_printing();
        realtime queued = $realtime;
        longint forms_before = encoder.forms;
        int done_before = tb_page_done_events();

        check_printing("before the page is queued", 1'b0);
        fork
            print_all("status_printing");
            begin
                // Read between admission and top-of-form, which comes form_lead_lines later
                wait (admitted_time > queued);
                check_printing("after admission, before top-of-form", 1'b0);
                if (encoder.forms != forms_before)
                    fail_now("the STATUS read after admission ended after the top-of-form");

                wait (encoder.forms > forms_before);
                wait_line(4);
                check_printing("at line 4 of the page", 1'b1);
                if (tb_page_done_events() != done_before)
                    fail_now("the STATUS read at line 4 ended after the page-done");

                wait (tb_page_done_events() > done_before);
                check_printing("after the page-done", 1'b0);
            end
        join
    endtask

    task automatic run_page_scenario(input string name);
        case (name)
            "trace_capture": scenario_trace_capture();
            "trace_edges":   scenario_trace_edges();
            "late_line":     scenario_late_line();
            "back_to_back":  scenario_back_to_back();
            "form_rules":    scenario_form_rules();
            "early_trigger": scenario_early_trigger();
            "trigger_burst": scenario_trigger_burst();
            "trigger_rules": scenario_trigger_rules();
            "trigger_drop":  scenario_trigger_drop();
            "last_band":     scenario_last_band();
            "spot_mixed":    scenario_spot_mixed();
            "status_printing": scenario_status_printing();
            "trace_arm_force": scenario_trace_arm_force();
            default: fail_now({"unknown page scenario ", name});
        endcase
    endtask
