// Socket mode of the top-level testbench

    import "DPI-C" function int    tb_open_cases(input string root, input string cases, input int seed,
                                                 input string scenario);
    import "DPI-C" function int    tb_sock_open(input string dir);
    import "DPI-C" function int    tb_sock_next(output longint time_ps, output int socket);
    import "DPI-C" function int    tb_sock_payload_size();
    import "DPI-C" function int    tb_sock_payload_byte(input int index);
    import "DPI-C" function string tb_sock_command();
    import "DPI-C" function string tb_sock_argument();
    import "DPI-C" function void   tb_sock_answer(input int socket, input string text, input longint time_ps);
    import "DPI-C" function void   tb_sock_stopped(input int socket, input longint time_ps);
    import "DPI-C" function void   tb_sock_data_byte(input int value);
    import "DPI-C" function void   tb_sock_data_send(input int socket, input longint time_ps);
    import "DPI-C" function void   tb_sock_frame_out(input longint time_ps);
    import "DPI-C" function void   tb_sock_end(input string verdict, input longint time_ps);
    import "DPI-C" function int    tb_sock_next_page();
    import "DPI-C" function void   tb_sock_startup_done();

    localparam int SOCKET_BYTES  = 0;
    localparam int SOCKET_FRAMES = 1;

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    // ------------------------------------------------------------------
    // Lock step with the host
    // ------------------------------------------------------------------

    // A run ends at its time or at the first data sent on its socket
    bit  socket_sent [2];
    bit  socket_reached = 1'b0;
    int  socket_generation = 0;
    int  socket_runs = 0;

    task automatic socket_timer(input real delay_ns, input int generation);
        #(delay_ns);
        if (generation == socket_generation)
            socket_reached = 1'b1;
    endtask

    task automatic socket_run(input longint target, input int socket);
        longint now = now_ps();
        socket_runs++;
        socket_sent[socket] = 1'b0;
        if (target > now) begin
            socket_generation++;
            socket_reached = 1'b0;
            fork
                socket_timer(real'(target - now) / 1000.0, socket_generation);
            join_none
            wait (socket_reached || socket_sent[socket]);
        end
        tb_sock_stopped(socket, now_ps());
    endtask

    // Bytes into the FT232H receive side, or one frame for the PHY to send at wire rate
    int socket_frames_in = 0;
    int socket_frames_dropped = 0;
    int socket_drop_at [$];

    task automatic socket_write(input int socket);
        int size = tb_sock_payload_size();
        if (socket == SOCKET_BYTES) begin
            for (int i = 0; i < size; i++)
                usb.to_device.push_back(8'(tb_sock_payload_byte(i)));
        end else begin
            eth_frame frame = new();
            int drop_index [$];
            for (int i = 0; i < size; i++)
                frame.data.push_back(8'(tb_sock_payload_byte(i)));

            // Pad to the Ethernet minimum as the host's interface does
            while (frame.data.size() < 60)
                frame.data.push_back(8'h00);
            socket_frames_in++;
            drop_index = socket_drop_at.find_first_index(x) with (x == socket_frames_in);
            if (drop_index.size() != 0) begin
                socket_drop_at.delete(drop_index[0]);
                socket_frames_dropped++;
                $display("host frame %0d of %0d bytes dropped at %.3f us", socket_frames_in, size,
                         $realtime / 1000.0);
            end else begin
                frames_on_wire++;
                phy.send_q.push_back(frame);
            end
        end
    endtask

    // FT232H deliveries to the host
    initial begin
        wait (harness_open);
        if (socket_mode)
            forever begin
                wait (usb.to_host.size() != 0);
                while (usb.to_host.size() != 0)
                    tb_sock_data_byte(int'(usb.to_host.pop_front()));
                tb_sock_data_send(SOCKET_BYTES, now_ps());
                socket_sent[SOCKET_BYTES] = 1'b1;
            end
    end

    // Engine frames, after the harness has taken their status events
    task automatic socket_frame_out();
        tb_sock_frame_out(now_ps());
        socket_sent[SOCKET_FRAMES] = 1'b1;
    endtask

    initial begin
        int     kind, socket;
        longint target;
        wait (harness_open);
        if (socket_mode) begin
            if (tb_sock_open(host_sockets) != 0) begin
                $display("FAIL tb_top %s: no host on the sockets", scenario);
                $finish;
            end
            forever begin
                kind = tb_sock_next(target, socket);
                if (kind == 1)
                    socket_write(socket);
                else if (kind == 2)
                    socket_run(target, socket);
                else if (kind == 3)
                    socket_control(socket);
                else begin
                    if (kind == 0)
                        tb_fail("the host closed its sockets without a finish command");
                    $display("socket mode: finish at %.3f us after %0d runs", $realtime / 1000.0, socket_runs);
                    finish(1'b0);
                    break;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Control commands
    // ------------------------------------------------------------------

    task automatic socket_control(input int socket);
        string command = tb_sock_command();
        string argument = tb_sock_argument();
        string answer;
        if (command == "time") begin
            answer = $sformatf("%0d", now_ps());
        end else if (command == "drop_frame") begin
            int count = argument.atoi();
            if (count < 1) begin
                answer = $sformatf("error: drop_frame needs a frame count of 1 or more, not '%s'", argument);
            end else begin
                socket_drop_at.push_back(socket_frames_in + count);
                answer = $sformatf("drop_frame: host frame %0d will be dropped", socket_frames_in + count);
            end
        end else if (command == "usb_reset") begin
            if (socket_usb_resetting) begin
                answer = "error: usb_reset while the last one is still in progress";
            end else begin
                socket_usb_resetting = 1'b1;
                fork
                    socket_usb_reset();
                join_none
                answer = $sformatf("usb_reset: CLKOUT stopped at %0d ps", now_ps());
            end
        end else if (command == "stall_register") begin
`ifdef RTL_HIERARCHY
            socket_stall_armed = 1'b1;
            answer = "stall_register: the next core register access will time out";
`else
            answer = "error: stall_register needs the RTL hierarchy";
`endif
        end else if (command == "probe_record") begin
            socket_probe_record(argument, answer);
        end else begin
            answer = $sformatf("error: unknown control command '%s'", command);
        end
        $display("control at %.3f us: %s %s -> %s", $realtime / 1000.0, command, argument, answer);
        tb_sock_answer(socket, answer, now_ps());
    endtask

    // Stop CLKOUT until the clock monitor has reset the usb domain, as in trace_edges
    bit socket_usb_resetting = 1'b0;

    task automatic socket_usb_reset();
        usb.running = 1'b0;
        wait (usb_rst);
        #(10000.0);
        usb.running = 1'b1;
        wait (!usb_rst);
        usb_meter.restart();
        $display("usb reset released at %.3f us", $realtime / 1000.0);
        socket_usb_resetting = 1'b0;
    endtask

`ifdef RTL_HIERARCHY
    // Hide the register response of the next core access from the bus master until
    // the command engine has timed out, then hand it over, so the host port drops it
    // by its tag
    bit          socket_stall_armed = 1'b0;
    logic [31:0] socket_stall_data;

    always @(posedge core_clk)
        if (socket_stall_armed && dut.reg_valid && dut.reg_ready) begin
            socket_stall_armed = 1'b0;
            force dut.host_port.bus_master.reg_rvalid = 1'b0;
            fork
                socket_stall();
            join_none
        end

    task automatic socket_stall();
        realtime held = $realtime;
        #(1.0);
        socket_stall_data = dut.subsystem.reg_rdata;
        $display("register access at %04x held at %.3f us, response %08x", dut.reg_addr, $realtime / 1000.0,
                 socket_stall_data);
        wait (dut.host_port.command.state == 4'd7 && dut.host_port.command.status == 8'h03);
        repeat (16) @(posedge core_clk);
        #(1.0);
        force dut.host_port.bus_master.reg_rdata = socket_stall_data;
        force dut.host_port.bus_master.reg_rvalid = 1'b1;
        @(posedge core_clk);
        #(1.0);
        release dut.host_port.bus_master.reg_rvalid;
        release dut.host_port.bus_master.reg_rdata;
        $display("held register response handed over at %.3f us, %.3f ms after the access", $realtime / 1000.0,
                 ($realtime - held) / 1.0e6);
    endtask
`endif

    // ------------------------------------------------------------------
    // Top-of-form for each admitted page, in the order of the case list
    // ------------------------------------------------------------------

    int      socket_admitted [$];
    realtime socket_admitted_time [$];
    bit [1:0] socket_ring_last = 2'b00;

`ifdef RTL_HIERARCHY
    always @(posedge core_clk)
        if (socket_mode) begin
            if (dut.core_rst) begin
                socket_admitted.delete();
                socket_admitted_time.delete();
                socket_ring_last = 2'b00;
            end else begin
                for (int slot = 0; slot < 2; slot++)
                    if (dut.subsystem.scheduler.admission.ring_valid[slot] && !socket_ring_last[slot]) begin
                        socket_admitted.push_back(int'(dut.subsystem.scheduler.admission.ring_number[slot]));
                        socket_admitted_time.push_back($realtime);
                    end
                socket_ring_last = {dut.subsystem.scheduler.admission.ring_valid[1],
                                    dut.subsystem.scheduler.admission.ring_valid[0]};
            end
        end

    // A top-of-form asked for before a core reset would start a page the engine no longer has
    always @(posedge dut.core_rst)
        if (socket_mode && encoder.form_request) begin
            encoder.form_request = 1'b0;
            $display("top-of-form request withdrawn at the core reset");
        end

    // The array-lost status frame of the start-up has left within 200 us
    always @(posedge dut.subsystem.hr_array_lost)
        if (socket_mode)
            fork
                begin
                    #(200000.0);
                    tb_sock_startup_done();
                end
            join_none
`endif

    initial begin
        wait (harness_open);
        if (socket_mode)
            forever begin
                #(10000.0);
                socket_form_step();
            end
    end

    task automatic socket_form_step();
        int index, address, bytes, number, admitted, lines;
        if (encoder.form_request || tb_instances_done() == 0 || socket_admitted.size() == 0)
            return;
        index = tb_sock_next_page();
        if (index < 0) begin
            tb_fail($sformatf("page %0d admitted after every page of the case list", socket_admitted[0]));
            void'(socket_admitted.pop_front());
            void'(socket_admitted_time.pop_front());
            return;
        end
        tb_page_info(index, address, bytes, number, admitted, lines);
        if (socket_admitted[0] != number) begin
            tb_fail($sformatf("page %0d admitted where the case list gives page %0d next", socket_admitted[0],
                              number));
            void'(socket_admitted.pop_front());
            void'(socket_admitted_time.pop_front());
            return;
        end
        if ($realtime < socket_admitted_time[0] + form_lead_lines * LINE_NS)
            return;
        void'(socket_admitted.pop_front());
        void'(socket_admitted_time.pop_front());
        form_page = index;
        encoder.form_request = 1'b1;
        $display("top-of-form asked for page %0d at %.1f us", number, $realtime / 1000.0);
    endtask

    // ------------------------------------------------------------------
    // Record of the trace probes as the capture writes them
    // ------------------------------------------------------------------

    // Each ring address keeps the core clock and value of its last write since the
    // arm. The value is checked against the subsystem's probes two clocks earlier,
    // the capture's own register stages.
    longint      record_cycle [8192];
    logic [35:0] record_value [8192];
    int          record_writes = 0;
    int          record_errors = 0;
    logic [35:0] probe_delay [2];

`ifdef RTL_HIERARCHY
    always @(posedge core_clk)
        if (socket_mode) begin
            if (own_arm) begin
                foreach (record_cycle[address])
                    record_cycle[address] = -1;
                record_writes = 0;
            end
            if (dut.trace_capture.writing) begin
                int address = int'(dut.trace_capture.write_address);
                record_cycle[address] = core_cycles;
                record_value[address] = dut.trace_capture.sample;
                record_writes++;
                if (dut.trace_capture.sample !== probe_delay[1]) begin
                    record_errors++;
                    if (record_errors <= 5)
                        tb_fail($sformatf("trace capture wrote %09x at address %0d, the probes were %09x",
                                          dut.trace_capture.sample, address, probe_delay[1]));
                end
            end
            probe_delay[1] = probe_delay[0];
            probe_delay[0] = own_probe;
        end
`endif

    // Write the record oldest first: ring address, core clock, value
    task automatic socket_probe_record(input string path, output string answer);
        int file, written;
        int order [$];
        if (record_writes == 0) begin
            answer = "error: probe_record: no capture has written a sample";
            return;
        end
        file = $fopen(path, "w");
        if (file == 0) begin
            answer = $sformatf("error: probe_record: cannot write %s", path);
            return;
        end
        for (int address = 0; address < 8192; address++)
            if (record_cycle[address] >= 0)
                order.push_back(address);
        order.sort(x) with (record_cycle[x]);
        $fdisplay(file, "# ring_address core_clock value");
        foreach (order[i])
            $fdisplay(file, "%0d %0d %09x", order[i], record_cycle[order[i]], record_value[order[i]]);
        $fclose(file);
        answer = $sformatf("probe_record: %0d samples of %0d writes to %s", order.size(), record_writes, path);
    endtask
