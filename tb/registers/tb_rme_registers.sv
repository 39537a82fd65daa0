// Core register block testbench
`timescale 1ns/1ps

module tb_rme_registers;

    reg clk = 1'b0;
    reg rst = 1'b0;

    always #10 clk = ~clk;

    // Register bus
    reg         reg_valid = 1'b0;
    wire        reg_ready;
    reg         reg_write = 1'b0;
    reg  [15:0] reg_addr  = 16'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_rvalid;
    wire [31:0] reg_rdata;

    // Status inputs, all at their reset values unless a phase sets them
    reg         session_active, waiting_session, directory_busy, link_up, hyperram_ready;
    reg         page_printing, page_admitted, queue_full;
    reg  [1:0]  pages_queued;
    reg         event_page_done, event_page_spoiled, event_page_refused, event_corrupt, event_array_lost;
    reg  [15:0] last_page, spoil_line, refusal_page, position_line, position_page;
    reg         last_spoiled;
    reg  [3:0]  last_reason, refusal_outcome, corrupt_code;
    reg  [10:0] corrupt_object;
    reg  [31:0] corrupt_where, lines_sent, max_latency, triggers;
    reg  [31:0] band_reads, band_bytes, band_lane_cycles, band_hyperram_wait;
    reg  [31:0] expected_sequence, frames_accepted, frames_refused, frames_dropped, replays_sent;
    reg  [287:0] mac_counters;
    reg  [31:0] hyperram_status;

    wire        print_enable;
    wire [47:0] mac_address;
    wire        queue_valid;
    wire [31:0] queue_address, queue_bytes, status_interval;

    rme_registers dut (
        .clk                (clk),
        .rst                (rst),
        .reg_valid          (reg_valid),
        .reg_ready          (reg_ready),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_rvalid         (reg_rvalid),
        .reg_rdata          (reg_rdata),
        .print_enable       (print_enable),
        .mac_address        (mac_address),
        .queue_valid        (queue_valid),
        .queue_address      (queue_address),
        .queue_bytes        (queue_bytes),
        .status_interval    (status_interval),
        .session_active     (session_active),
        .waiting_session    (waiting_session),
        .directory_busy     (directory_busy),
        .link_up            (link_up),
        .hyperram_ready     (hyperram_ready),
        .page_printing      (page_printing),
        .page_admitted      (page_admitted),
        .pages_queued       (pages_queued),
        .queue_full         (queue_full),
        .event_page_done    (event_page_done),
        .event_page_spoiled (event_page_spoiled),
        .event_page_refused (event_page_refused),
        .event_corrupt      (event_corrupt),
        .event_array_lost   (event_array_lost),
        .last_page          (last_page),
        .last_spoiled       (last_spoiled),
        .last_reason        (last_reason),
        .spoil_line         (spoil_line),
        .refusal_page       (refusal_page),
        .refusal_outcome    (refusal_outcome),
        .corrupt_code       (corrupt_code),
        .corrupt_object     (corrupt_object),
        .corrupt_where      (corrupt_where),
        .lines_sent         (lines_sent),
        .max_latency        (max_latency),
        .triggers           (triggers),
        .position_line      (position_line),
        .position_page      (position_page),
        .band_reads         (band_reads),
        .band_bytes         (band_bytes),
        .band_lane_cycles   (band_lane_cycles),
        .band_hyperram_wait (band_hyperram_wait),
        .expected_sequence  (expected_sequence),
        .frames_accepted    (frames_accepted),
        .frames_refused     (frames_refused),
        .frames_dropped     (frames_dropped),
        .replays_sent       (replays_sent),
        .mac_counters       (mac_counters),
        .hyperram_status    (hyperram_status)
    );

    integer errors = 0;

    task automatic error(input string text);
        $display("  error: %s (t=%0t)", text, $time);
        errors = errors + 1;
    endtask

    // Register table of the interface document
    localparam [31:0] ID_VALUE       = 32'h524D4501;
    localparam [31:0] MAC_LOW_VALUE  = 32'h4D450001;
    localparam [31:0] MAC_HIGH_VALUE = 32'h00000252;

    reg [31:0] model_control, model_events, model_page_address, model_page_bytes, model_interval;

    task automatic model_reset;
        model_control      = 32'h00000001;
        model_events       = 32'h00000020;
        model_page_address = 32'd0;
        model_page_bytes   = 32'd0;
        model_interval     = 32'd500000;
    endtask

    task automatic model_write(input [15:0] addr, input [31:0] data);
        case (addr)
            16'h0004: model_control      = {31'd0, data[0]};
            16'h000C: model_events       = model_events & ~(data & 32'h7F);
            16'h0100: model_page_address = data;
            16'h0104: model_page_bytes   = data;
            16'h0314: model_interval     = data;
            default: ;
        endcase
    endtask

    function automatic [31:0] model_read(input [15:0] addr);
        case (addr)
            16'h0000: model_read = ID_VALUE;
            16'h0004: model_read = model_control;
            16'h0008: model_read = {22'd0, pages_queued, 1'b0, page_admitted, page_printing, hyperram_ready,
                                    link_up, directory_busy, waiting_session, session_active};
            16'h000C: model_read = model_events;
            16'h0010: model_read = MAC_LOW_VALUE;
            16'h0014: model_read = MAC_HIGH_VALUE;
            16'h0100: model_read = model_page_address;
            16'h0104: model_read = model_page_bytes;
            16'h0108: model_read = 32'd0;
            16'h010C: model_read = {29'd0, queue_full, pages_queued};
            16'h0110: model_read = {8'd0, last_reason, 3'd0, last_spoiled, last_page};
            16'h0114: model_read = {16'd0, spoil_line};
            16'h0118: model_read = {12'd0, refusal_outcome, refusal_page};
            16'h0120: model_read = {5'd0, corrupt_object, 12'd0, corrupt_code};
            16'h0124: model_read = corrupt_where;
            16'h0200: model_read = lines_sent;
            16'h0204: model_read = max_latency;
            16'h0208: model_read = triggers;
            16'h020C: model_read = {position_page, position_line};
            16'h0210: model_read = band_reads;
            16'h0214: model_read = band_bytes;
            16'h0218: model_read = band_lane_cycles;
            16'h021C: model_read = band_hyperram_wait;
            16'h0300: model_read = expected_sequence;
            16'h0304: model_read = frames_accepted;
            16'h0308: model_read = frames_refused;
            16'h030C: model_read = frames_dropped;
            16'h0310: model_read = replays_sent;
            16'h0314: model_read = model_interval;
            16'h0500: model_read = hyperram_status;
            default:
                if (addr >= 16'h0400 && addr <= 16'h0420 && addr[1:0] == 2'b00)
                    model_read = mac_counters[32 * ((addr - 16'h0400) >> 2) +: 32];
                else
                    model_read = 32'd0;
        endcase
    endfunction

    // Every readable address, then a few unmapped ones
    localparam integer READABLE = 45;
    reg [15:0] readable [0:READABLE-1];

    initial begin
        readable[0]  = 16'h0000; readable[1]  = 16'h0004; readable[2]  = 16'h0008; readable[3]  = 16'h000C;
        readable[4]  = 16'h0010; readable[5]  = 16'h0014; readable[6]  = 16'h0100; readable[7]  = 16'h0104;
        readable[8]  = 16'h0108; readable[9]  = 16'h010C; readable[10] = 16'h0110; readable[11] = 16'h0114;
        readable[12] = 16'h0118; readable[13] = 16'h0120; readable[14] = 16'h0124; readable[15] = 16'h0200;
        readable[16] = 16'h0204; readable[17] = 16'h0208; readable[18] = 16'h020C; readable[19] = 16'h0210;
        readable[20] = 16'h0214; readable[21] = 16'h0218; readable[22] = 16'h021C; readable[23] = 16'h0300;
        readable[24] = 16'h0304; readable[25] = 16'h0308; readable[26] = 16'h030C; readable[27] = 16'h0310;
        readable[28] = 16'h0314; readable[29] = 16'h0400; readable[30] = 16'h0404; readable[31] = 16'h0408;
        readable[32] = 16'h040C; readable[33] = 16'h0410; readable[34] = 16'h0414; readable[35] = 16'h0418;
        readable[36] = 16'h041C; readable[37] = 16'h0420; readable[38] = 16'h0500; readable[39] = 16'h0018;
        readable[40] = 16'h011C; readable[41] = 16'h0220; readable[42] = 16'h0424; readable[43] = 16'h0504;
        readable[44] = 16'hFFFC;
    end

    // Bus monitor
    // Every edge checks the port rule in reset and the answer to the access
    // taken at the edge before. A reset drops the answer in flight.
    integer    edge_after_release = 0;
    integer    taken_edge = -1;
    integer    accesses = 0;
    integer    answers_dropped = 0;
    integer    accesses_before;
    reg        answer_due = 1'b0;
    reg        answer_write;
    reg [15:0] answer_addr;
    reg [31:0] answer_value;

    always @(posedge clk) begin
        if (rst) begin
            edge_after_release = 0;
            if (reg_ready) error("reg_ready high at an edge during the core reset");
            if (reg_rvalid) error("reg_rvalid high at an edge during the core reset");
            if (print_enable !== 1'b1 || status_interval !== 32'd500000 || queue_valid)
                error("register outputs left their reset values during the core reset");
            if (answer_due) answers_dropped = answers_dropped + 1;
            answer_due = 1'b0;
        end else begin
            edge_after_release = edge_after_release + 1;

            if (answer_due) begin
                if (!reg_rvalid)
                    error($sformatf("no reg_rvalid for the access to 0x%04h", answer_addr));
                else if (reg_rdata !== answer_value)
                    error($sformatf("%0s 0x%04h answered 0x%08h, expected 0x%08h", answer_write ? "write" : "read",
                                    answer_addr, reg_rdata, answer_value));
            end else if (reg_rvalid) begin
                error("reg_rvalid without an access");
            end

            answer_due = reg_valid && reg_ready;
            if (answer_due) begin
                accesses = accesses + 1;
                taken_edge = edge_after_release;
                answer_write = reg_write;
                answer_addr = reg_addr;
                answer_value = reg_write ? 32'd0 : model_read(reg_addr);
                if (reg_write) model_write(reg_addr, reg_wdata);
            end
        end
    end

    // Bus driver, changing inputs between edges
    task automatic present(input bit write, input [15:0] addr, input [31:0] data);
        reg_valid = 1'b1;
        reg_write = write;
        reg_addr  = addr;
        reg_wdata = data;
    endtask

    task automatic access(input bit write, input [15:0] addr, input [31:0] data);
        integer waited;
        @(negedge clk);
        present(write, addr, data);
        waited = 0;
        do begin
            @(posedge clk);
            #1;
            waited = waited + 1;
        end while (!(taken_edge == edge_after_release && !rst) && waited < 20);
        if (waited >= 20) error($sformatf("access to 0x%04h not taken in 20 clocks", addr));
        @(negedge clk);
        reg_valid = 1'b0;
    endtask

    task automatic read_all(input string what);
        integer i;
        for (i = 0; i < READABLE; i = i + 1)
            access(1'b0, readable[i], 32'd0);
        @(negedge clk);
        @(negedge clk);
        $display("  %s: %0d addresses read", what, READABLE);
    endtask

    task automatic clear_inputs;
        {session_active, waiting_session, directory_busy, link_up, hyperram_ready} = 5'd0;
        {page_printing, page_admitted, queue_full, pages_queued} = 5'd0;
        {event_page_done, event_page_spoiled, event_page_refused, event_corrupt, event_array_lost} = 5'd0;
        {last_page, spoil_line, refusal_page, position_line, position_page} = 80'd0;
        {last_spoiled, last_reason, refusal_outcome, corrupt_code, corrupt_object} = 24'd0;
        {corrupt_where, lines_sent, max_latency, triggers} = 128'd0;
        {band_reads, band_bytes, band_lane_cycles, band_hyperram_wait} = 128'd0;
        {expected_sequence, frames_accepted, frames_refused, frames_dropped, replays_sent} = 160'd0;
        mac_counters = 288'd0;
        hyperram_status = 32'd0;
    endtask

    task automatic pattern_inputs;
        integer i;
        {session_active, waiting_session, directory_busy, link_up, hyperram_ready} = 5'b10110;
        {page_printing, page_admitted, queue_full, pages_queued} = 5'b01110;
        {last_page, spoil_line, refusal_page, position_line, position_page} = {$urandom, $urandom, 16'h5A3C};
        {last_spoiled, last_reason, refusal_outcome, corrupt_code, corrupt_object} = $urandom;
        {corrupt_where, lines_sent, max_latency, triggers} = {$urandom, $urandom, $urandom, $urandom};
        {band_reads, band_bytes, band_lane_cycles, band_hyperram_wait} = {$urandom, $urandom, $urandom, $urandom};
        {expected_sequence, frames_accepted, frames_refused, frames_dropped, replays_sent} =
            {$urandom, $urandom, $urandom, $urandom, $urandom};
        for (i = 0; i < 9; i = i + 1)
            mac_counters[32 * i +: 32] = $urandom;
        hyperram_status = $urandom;
    endtask

    // Assert the reset between edges and release it just after an edge, as the
    // reset synchronizer does
    task automatic core_reset(input integer clocks, input real offset);
        #(offset);
        rst = 1'b1;
        model_reset();
        repeat (clocks) @(posedge clk);
        rst <= 1'b0;
    endtask

    // Present an access in the first cycle after the release and check that it
    // is taken at the second edge, the first at which reg_ready is high
    task automatic first_cycle(input string what, input bit write, input [15:0] addr, input [31:0] data,
                               input bit held);
        if (!held) begin
            #1;
            present(write, addr, data);
        end
        wait (edge_after_release >= 2 || taken_edge > 0);
        #1;
        if (taken_edge != 2)
            error($sformatf("%s: access presented in the first cycle after the release not taken at edge 2 (%0d)",
                            what, taken_edge));
        @(negedge clk);
        reg_valid = 1'b0;
        @(negedge clk);
        $display("  %s: %0s 0x%04h presented in the first cycle after the release, taken at edge %0d",
                 what, write ? "write" : "read", addr, taken_edge);
    endtask

    initial begin
        clear_inputs();
        model_reset();

        // Power-up with a read held through the reset
        $display("phase power-up: ID read held through the reset");
        #1;
        present(1'b0, 16'h0000, 32'd0);
        taken_edge = -1;
        core_reset(6, 0.0);
        @(negedge clk);
        first_cycle("power-up", 1'b0, 16'h0000, 32'd0, 1'b1);
        read_all("reset values");

        // Writes and read-back of every writable register
        $display("phase writes");
        access(1'b1, 16'h0004, 32'hFFFFFFFE);
        access(1'b0, 16'h0004, 32'd0);
        if (print_enable !== 1'b0) error("print_enable did not follow CONTROL");
        access(1'b1, 16'h0100, 32'h007A_BCD4);
        access(1'b1, 16'h0104, 32'h00C3_5A11);
        access(1'b1, 16'h0314, 32'h0012_3456);
        access(1'b1, 16'h000C, 32'h0000_0020);
        access(1'b1, 16'h0000, 32'hFFFF_FFFF);
        access(1'b1, 16'h0010, 32'hFFFF_FFFF);
        read_all("after writes");
        if (queue_address !== 32'h007A_BCD4 || queue_bytes !== 32'h00C3_5A11 || status_interval !== 32'h0012_3456)
            error("configuration outputs differ from the registers written");

        // Field placement of the read-only registers
        $display("phase status fields");
        pattern_inputs();
        read_all("status fields");
        clear_inputs();

        // Core reset with a write held through it and dropped before the release
        $display("phase core reset, write dropped before the release");
        @(negedge clk);
        present(1'b1, 16'h0004, 32'd0);
        taken_edge = -1;
        fork
            core_reset(5, 7.0);
            begin
                #(7.0 + 60.0);
                reg_valid = 1'b0;
            end
        join
        repeat (3) @(negedge clk);
        if (taken_edge != -1) error("the write held in the reset was taken");
        read_all("reset values after a core reset");

        // Core reset in mid-traffic, write held into the first cycle after it
        $display("phase core reset in mid-traffic, write held into the first cycle");
        access(1'b1, 16'h0100, 32'h0000_1234);
        accesses_before = accesses;
        fork
            repeat (8) access(1'b0, 16'h000C, 32'd0);
        join_none
        wait (accesses == accesses_before + 3);
        #(3.0);
        rst = 1'b1;
        model_reset();
        disable fork;
        #(5.0);
        present(1'b1, 16'h0004, 32'd0);
        taken_edge = -1;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        @(negedge clk);
        if (answers_dropped != 1) error("the reset did not cut exactly one answer in flight");
        first_cycle("mid-traffic", 1'b1, 16'h0004, 32'd0, 1'b1);
        access(1'b0, 16'h0004, 32'd0);
        read_all("after the first-cycle write");

        // Read and write presented only in the first cycle after the release
        $display("phase read presented in the first cycle only");
        taken_edge = -1;
        core_reset(3, 12.0);
        first_cycle("first-cycle read", 1'b0, 16'h000C, 32'd0, 1'b0);
        $display("phase write presented in the first cycle only");
        taken_edge = -1;
        core_reset(3, 5.0);
        first_cycle("first-cycle write", 1'b1, 16'h0314, 32'h0000_0A0B, 1'b0);
        access(1'b0, 16'h0314, 32'd0);
        read_all("after the first-cycle read and write");

        $display("%0d accesses taken, %0d answers cut by a reset", accesses, answers_dropped);
        if (errors != 0) begin
            $display("FAIL tb_rme_registers: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS tb_rme_registers");
        $finish;
    end

    initial begin
        #1000000;
        $display("FAIL tb_rme_registers: time-out");
        $fatal(1);
    end

endmodule
