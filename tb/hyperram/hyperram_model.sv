// HyperRAM device and PHY model
`timescale 1ns/1ps

// The model stands for the PHY, the board and the device, and works on beats.
// A read beat reaches the capture registers after delay_ps and is sampled at
// the instant the capture phase sets. A sample within the aperture of a
// transition, or on a beat nobody drives, returns random bits.
//
// The device releases DQ and RWDS when CS# rises, with no board delay on the
// way to the capture registers, which is the worst case of a CS#-high-to-high-Z
// time of 0. A sample taken at or after the instant CS# rose therefore returns
// random bits, whatever the device drove for that beat. Instants are counted
// from the CK rise of clock 0, so CS# changes 2.5 ns before each half-clock
// boundary of the beats.
module hyperram_model (
    input  logic        clk,

    input  logic [1:0]  cs_n,
    input  logic        ck_enable,
    input  logic [15:0] dq_out,
    input  logic        dq_oe,
    input  logic [1:0]  rwds_out,
    input  logic        rwds_oe,
    output logic [15:0] dq_in,
    output logic [1:0]  rwds_in,
    output logic [1:0]  rwds_edge,
    input  logic [7:0]  capture_phase,
    output logic        phase_ready,
    output logic        device_ready
);

    // Device figures
    localparam int   TCSM_BEATS   = 800;    // 4 us
    localparam int   TRWR_BEATS   = 8;      // 40 ns of CS# high
    localparam int   TDSV_BEATS   = 3;      // RWDS valid from the third beat after CS# falls
    localparam logic [15:0] CR0_DEFAULT = 16'h8F1F;
    localparam logic [15:0] ID0_VALUE   = 16'h0C81;

    // Run settings
    int   delay_ps          = 30000;
    int   tap_ps            = 25;
    int   aperture_ps       = 500;
    int   dq_aperture_ps    = 500;
    int   jitter_ps         = 100;
    int   dcd_ps            = 0;
    int   drift_ps          = 0;
    int   drift_cycles      = 100000;
    int   drift_start       = -1;
    bit   drift_back        = 0;
    int   drift_back_ps     = 0;
    int   delay_now_ps      = 30000;
    int   collision_percent = 20;
    int   power_up_cycles   = 1000;
    bit   verbose           = 0;

    // Results seen by the testbench
    int   errors            = 0;
    int   bursts            = 0;
    int   collisions        = 0;
    int   write_collisions  = 0;
    int   last_fall_cycle   = 0;
    int   fall_gap          = 0;
    int   last_burst_words  = 0;
    int   last_hold_clocks  = 0;
    bit   last_burst_read   = 0;
    bit   in_data           = 0;
    bit   in_write_data     = 0;
    logic [15:0] cr0        = CR0_DEFAULT;

    // Read errors armed by the bench: the read that starts at inject_address for the
    // (inject_skip + 1)th time carries the fault, then the model disarms
    localparam int INJECT_NONE    = 0;
    localparam int INJECT_MISSING = 1;  // RWDS held low through the data
    localparam int INJECT_LATE    = 2;  // data and RWDS inject_clocks clocks late
    localparam int INJECT_SHORT   = 3;  // DQ and RWDS undriven from word inject_word on
    localparam int INJECT_GLITCH  = 4;  // RWDS inverted on both beats of word inject_word

    int   inject_kind       = INJECT_NONE;
    int   inject_address    = 0;
    int   inject_skip       = 0;
    int   inject_word       = 0;
    int   inject_clocks     = 1;
    int   injected          = 0;
    int   injected_cycle    = -1;
    int   injected_address  = -1;
    int   injected_kind     = INJECT_NONE;
    int   memory_reads      = 0;
    bit   faulty            = 0;

    logic [15:0] memory [0:(1<<22)-1];

    // Random numbers
    logic [31:0] seed = 32'h1234_5678;

    function automatic logic [31:0] next_random();
        seed = seed ^ (seed << 13);
        seed = seed ^ (seed >> 17);
        seed = seed ^ (seed << 5);
        return seed;
    endfunction

    function automatic int latency_count(logic [15:0] value);
        case (value[7:4])
            4'b0000: return 5;
            4'b0001: return 6;
            4'b1110: return 3;
            4'b1111: return 4;
            default: return 6;
        endcase
    endfunction

    task automatic fail(string text);
        errors++;
        if (errors <= 20)
            $display("model error at cycle %0d: %s", cycle, text);
    endtask

    function automatic string inject_name(int kind);
        case (kind)
            INJECT_MISSING: return "missing RWDS";
            INJECT_LATE:    return "late RWDS";
            INJECT_SHORT:   return "short burst";
            INJECT_GLITCH:  return "RWDS glitch";
            default:        return "none";
        endcase
    endfunction

    // Arm one read error; word counts 16-bit device words from the burst's first
    task automatic arm_error(int kind, int address, int skip = 0, int word = 0, int clocks = 1);
        inject_kind    = kind;
        inject_address = address;
        inject_skip    = skip;
        inject_word    = word;
        inject_clocks  = clocks;
    endtask

    // Lose the array and the configuration, as a pulse on RESET# would
    task automatic device_reset();
        cr0 = CR0_DEFAULT;
        for (int i = 0; i < (1 << 22); i++)
            memory[i] = next_random()[15:0];
        $display("model: device reset, array lost");
    endtask

    initial begin
        void'($value$plusargs("delay_ps=%d", delay_ps));
        void'($value$plusargs("tap_ps=%d", tap_ps));
        void'($value$plusargs("aperture_ps=%d", aperture_ps));
        void'($value$plusargs("dq_aperture_ps=%d", dq_aperture_ps));
        void'($value$plusargs("jitter_ps=%d", jitter_ps));
        void'($value$plusargs("dcd_ps=%d", dcd_ps));
        void'($value$plusargs("drift_ps=%d", drift_ps));
        void'($value$plusargs("drift_cycles=%d", drift_cycles));
        drift_back = $test$plusargs("drift_back_ps");
        void'($value$plusargs("drift_back_ps=%d", drift_back_ps));
        delay_now_ps = delay_ps;
        void'($value$plusargs("collision_percent=%d", collision_percent));
        void'($value$plusargs("seed=%d", seed));
        if (seed == 0)
            seed = 1;
        for (int i = 0; i < (1 << 22); i++)
            memory[i] = 16'hDEAD;
    end

    // ------------------------------------------------------------------
    // Beat history of what the device drives
    // ------------------------------------------------------------------

    localparam int HISTORY = 128;

    logic [7:0] beat_dq     [0:HISTORY-1];
    logic       beat_rwds   [0:HISTORY-1];
    logic       beat_dq_on  [0:HISTORY-1];
    logic       beat_rwds_on[0:HISTORY-1];
    int         beat_select [0:HISTORY-1];

    // CS# rise of each of the last selections, in ps
    localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
    localparam int     SELECT_RING = 16;

    longint      rise_ps [0:SELECT_RING-1];
    int          selection    = -1;
    longint      open_rise_ps = NEVER;
    bit          sample_released;
    longint      sample_instant;
    bit          sample_open;

    // Capture samples taken at or after CS# rose, for the testbench to register
    // beside the capture registers. A sample later than the last clock whose
    // CS# is known is flagged a clock late, in late_released.
    logic [1:0]  released_in   = 2'b11;
    logic [1:0]  late_released = 2'b00;

    int cycle = 0;

    // Transaction state
    bit          selected    = 0;
    int          fall_beat   = 0;
    int          rise_beat   = -1000;
    int          pulses      = 0;
    int          last_pulse_cycle = 0;
    logic [47:0] ca          = 48'd0;
    bit          is_read     = 0;
    bit          read_flag   = 0;
    bit          is_register = 0;
    bit          doubled     = 0;
    bit          ca_done     = 0;
    bit          rwds_flagged = 0;
    int          first_pulse = 0;
    logic [21:0] address     = 22'd0;
    logic [15:0] write_word  = 16'd0;
    int          words       = 0;

    task automatic drive(int beat, bit dq_on, logic [7:0] dq, bit rwds_on, bit rwds);
        beat_dq[beat % HISTORY]      = dq;
        beat_dq_on[beat % HISTORY]   = dq_on;
        beat_rwds[beat % HISTORY]    = rwds;
        beat_rwds_on[beat % HISTORY] = rwds_on;
        beat_select[beat % HISTORY]  = selected ? selection : -1;
    endtask

    // Decode one half of the cycle that just ended
    task automatic half_cycle(int beat, bit cs_low, bit edge_rise, bit edge_fall);
        bit rwds_on = 0;
        bit rwds    = 0;
        bit dq_on   = 0;
        bit rwds_early;
        logic [7:0] dq = 8'h00;

        // CS# edges
        if (cs_low && !selected) begin
            selected = 1;
            if (beat - rise_beat < TRWR_BEATS)
                fail($sformatf("CS# high for %0d beats", beat - rise_beat));
            fall_beat = beat;
            selection++;
            rise_ps[selection % SELECT_RING] = NEVER;
            pulses    = 0;
            words     = 0;
            read_flag = 0;
            ca_done   = 0;
            rwds_flagged = 0;
            faulty    = 0;
            doubled   = cr0[3] || ((next_random() % 100) < collision_percent);
            fall_gap  = cycle - last_fall_cycle;
            last_fall_cycle = cycle;
        end else if (!cs_low && selected) begin
            rise_beat = beat;
            rise_ps[selection % SELECT_RING] = longint'(beat) * 5000 - 2500;
            in_data   = 0;
            in_write_data = 0;
            if (beat - fall_beat > TCSM_BEATS)
                fail($sformatf("CS# low for %0d beats", beat - fall_beat));
            last_burst_words = words;
            last_burst_read  = ca_done && is_read;
            last_hold_clocks = beat / 2 - last_pulse_cycle - 1;
            selected  = 0;
        end

        if (selected) begin
            // Count CK pulses, CA on the first three
            if (edge_rise) begin
                pulses++;
                last_pulse_cycle = beat / 2;
            end
            if ((edge_rise || edge_fall) && pulses >= 1 && pulses <= 3) begin
                if (!dq_oe)
                    fail("CA not driven");
                ca = {ca[39:0], edge_rise ? dq_out[15:8] : dq_out[7:0]};
                if (pulses == 3 && edge_fall) begin
                    is_read     = ca[47];
                    is_register = ca[46];
                    ca_done     = 1;
                    address     = {ca[37:16], ca[2:0]};
                    if (!ca[45])
                        fail("wrapped burst");
                    if (is_register && !is_read)
                        first_pulse = 4;
                    else
                        first_pulse = (doubled ? 2 : 1) * latency_count(cr0) + 3;
                    bursts++;
                    if (doubled && !is_register)
                        collisions++;

                    // Pick the armed read
                    if (is_read && !is_register) begin
                        memory_reads++;
                        if (inject_kind != INJECT_NONE && int'(address) == inject_address) begin
                            if (inject_skip == 0) begin
                                faulty           = 1;
                                injected++;
                                injected_cycle   = cycle;
                                injected_address = int'(address);
                                injected_kind    = inject_kind;
                                inject_kind      = INJECT_NONE;
                                if (injected_kind == INJECT_LATE)
                                    first_pulse = first_pulse + inject_clocks;
                                $display("model: %0s injected into the read at word %06h, clock %0d", inject_name(injected_kind),
                                         address, cycle);
                            end else begin
                                inject_skip--;
                            end
                        end
                    end
                    if (doubled && !is_register && !is_read)
                        write_collisions++;
                end
            end

            // RWDS flags the latency during CA, then stays low for a read
            if (edge_rise && pulses == 1)
                read_flag = dq_out[15];
            if (pulses < 3) begin
                if (beat - fall_beat >= TDSV_BEATS) begin
                    rwds_on = 1;
                    rwds    = doubled;
                end
            end else if (read_flag) begin
                rwds_on = 1;
                rwds    = 0;
            end

            // Data beats
            if ((edge_rise || edge_fall) && pulses > 3 && pulses >= first_pulse) begin
                if (is_read) begin
                    logic [15:0] value;
                    if (is_register)
                        value = (address[11:0] == 12'h800) ? cr0 : ID0_VALUE;
                    else
                        value = memory[address];
                    dq_on   = 1;
                    dq      = edge_rise ? value[15:8] : value[7:0];
                    rwds_on = 1;
                    rwds    = edge_rise;
                    in_data = 1;

                    // Spoil the strobe of an armed read
                    if (faulty) begin
                        if (injected_kind == INJECT_MISSING)
                            rwds = 0;
                        else if (injected_kind == INJECT_GLITCH && words == inject_word)
                            rwds = !edge_rise;
                        else if (injected_kind == INJECT_SHORT && words >= inject_word) begin
                            dq_on   = 0;
                            rwds_on = 0;
                        end
                    end
                    if (dq_oe)
                        fail("DQ driven during read data");
                    if (edge_fall) begin
                        address = address + 22'd1;
                        words++;
                    end
                end else begin
                    if (!dq_oe)
                        fail("DQ not driven during write data");
                    if (is_register) begin
                        if (edge_rise)
                            write_word[15:8] = dq_out[15:8];
                        if (edge_fall && pulses == 4) begin
                            write_word[7:0] = dq_out[7:0];
                            if (address[11:0] == 12'h800) begin
                                cr0 = write_word;
                                if (verbose)
                                    $display("model: CR0 written %h", cr0);
                            end
                        end
                    end else begin
                        if (!rwds_oe)
                            fail("RWDS not driven during write data");
                        in_data = 1;
                        in_write_data = 1;
                        if (edge_rise) begin
                            write_word = memory[address];
                            if (!rwds_out[1])
                                write_word[15:8] = dq_out[15:8];
                        end else begin
                            if (!rwds_out[0])
                                write_word[7:0] = dq_out[7:0];
                            memory[address] = write_word;
                            address = address + 22'd1;
                            words++;
                        end
                    end
                end
            end

            if (rwds_on && rwds_oe)
                fail("RWDS driven by both sides");

            // Let the host drive RWDS only from the clock before the write data
            // The device takes RWDS as the write mask from the first data beat, and
            // one clock of preamble is allowed ahead of it. An earlier drive falls in
            // CA, where the device drives the latency flag, or in the latency count.
            // Each burst is reported once.
            rwds_early = rwds_oe &&
                         (!ca_done || (!is_read && (is_register || pulses < first_pulse - 1)));
            if (rwds_early && !rwds_flagged) begin
                rwds_flagged = 1;
                if (!ca_done)
                    fail("RWDS driven by the host during CA");
                else if (is_register)
                    fail("RWDS driven by the host during a register write");
                else
                    fail($sformatf("RWDS driven by the host from clock %0d of a write, data from clock %0d (%0s latency)",
                                   pulses, first_pulse, doubled ? "doubled" : "single"));
            end
        end

        drive(beat, dq_on, dq, rwds_on, rwds);
    endtask

    // ------------------------------------------------------------------
    // Capture phase and sampling
    // ------------------------------------------------------------------

    logic [7:0] applied_phase = 8'd0;
    int         settle_left   = 0;

    // Start of beat k after duty-cycle distortion: beats from the CK rising
    // edge are shorter by twice dcd_ps, so every beat keeps its middle
    function automatic longint beat_start(longint k);
        return k * 5000 + ((k % 2 == 0) ? dcd_ps : -dcd_ps);
    endfunction

    function automatic logic [8:0] sample(int beat, int half);
        longint instant;
        longint offset;
        longint source;
        int     near;
        logic [8:0] value;

        instant = longint'(beat) * 5000 + half * 2500 + (applied_phase[7] ? 2500 : 0) -
                  longint'(applied_phase[6:0]) * tap_ps +
                  (next_random() % (2 * jitter_ps + 1)) - jitter_ps;
        offset  = instant - delay_now_ps;
        source  = offset / 5000;
        if (offset < 0)
            source = source - 1;
        if (offset < beat_start(source))
            source = source - 1;
        else if (offset >= beat_start(source + 1))
            source = source + 1;
        near    = int'(offset - beat_start(source));
        if (beat_start(source + 1) - offset < near)
            near = int'(beat_start(source + 1) - offset);
        value   = next_random()[8:0];
        sample_released = (source < 0) || released_at(int'(source), instant);
        sample_instant  = instant;
        sample_open     = (source >= 0) && selected && beat_select[source % HISTORY] == selection;
        if (settle_left == 0 && !sample_released) begin
            if (beat_rwds_on[source % HISTORY] && near * 2 >= aperture_ps)
                value[8] = beat_rwds[source % HISTORY];
            if (beat_dq_on[source % HISTORY] && near * 2 >= dq_aperture_ps)
                value[7:0] = beat_dq[source % HISTORY];
        end
        return value;
    endfunction

    // A beat is released from the instant its selection's CS# rose
    function automatic bit released_at(int source, longint instant);
        int owner;
        owner = beat_select[source % HISTORY];
        if (owner < 0)
            return 1;
        if (owner == selection && selected)
            return instant >= open_rise_ps;
        return instant >= rise_ps[owner % SELECT_RING];
    endfunction

    // Ramp the output delay by drift_ps over drift_cycles from drift_start,
    // and with +drift_back_ps back by that much over as many clocks
    function automatic int drifted_delay();
        longint run;
        if (drift_start < 0 || drift_ps == 0)
            return delay_ps;
        run = longint'(cycle - drift_start);
        if (drift_back && run > drift_cycles) begin
            if (run > 2 * drift_cycles)
                run = 2 * drift_cycles;
            return delay_ps + drift_ps -
                   int'(longint'(drift_ps < 0 ? -drift_back_ps : drift_back_ps) * (run - drift_cycles) / drift_cycles);
        end
        if (run > drift_cycles)
            run = drift_cycles;
        return delay_ps + int'(longint'(drift_ps) * run / drift_cycles);
    endfunction

    // Signed distance in ps from the capture instant to the nearest transition
    function automatic int phase_margin(logic [7:0] code);
        longint instant;
        int     phase;
        instant = longint'(code[7] ? 2500 : 0) - longint'(code[6:0]) * tap_ps - delay_now_ps;
        phase = int'(((instant % 5000) + 5000) % 5000);
        return (phase < 5000 - phase) ? phase : 5000 - phase;
    endfunction

    // ------------------------------------------------------------------
    // Clock
    // ------------------------------------------------------------------

    logic [8:0] first_sample;
    logic [8:0] second_sample;
    logic [8:0] first_edge;
    logic [8:0] second_edge;
    bit         first_released;
    bit         second_released;
    longint     horizon_ps       = NEVER;
    longint     first_beyond_ps  = NEVER;
    longint     second_beyond_ps = NEVER;

    initial begin
        phase_ready  = 1'b0;
        device_ready = 1'b0;
        dq_in        = 16'd0;
        rwds_in      = 2'b00;
        rwds_edge    = 2'b00;
        for (int i = 0; i < HISTORY; i++) begin
            beat_dq_on[i]   = 0;
            beat_rwds_on[i] = 0;
            beat_select[i]  = -1;
        end
        for (int i = 0; i < SELECT_RING; i++)
            rise_ps[i] = NEVER;
    end

    always @(posedge clk) begin
        // Decode the cycle that just ended
        half_cycle(2 * cycle,     !cs_n[1], ck_enable, 1'b0);
        half_cycle(2 * cycle + 1, !cs_n[0], 1'b0, ck_enable);
        if (ck_enable && (cs_n != 2'b00) && selected)
            fail("CK pulse while CS# changes");
        cycle++;

        // Move the capture phase
        if (capture_phase != applied_phase) begin
            settle_left   = 3 + ((capture_phase[6:0] > applied_phase[6:0]) ?
                                 capture_phase[6:0] - applied_phase[6:0] :
                                 applied_phase[6:0] - capture_phase[6:0]) / 8;
            applied_phase = capture_phase;
        end else if (settle_left != 0) begin
            settle_left--;
        end
        phase_ready  <= (settle_left == 0) && (capture_phase == applied_phase);
        device_ready <= (cycle >= power_up_cycles);
        delay_now_ps  = drifted_delay();
    end

    // Sample in the middle of the clock, where the CS# halves of the clock
    // that starts at the rising edge are already visible. The capture
    // registers take the samples at the next rising edge, as before.
    always @(negedge clk) begin
        // Find where the open selection's CS# rises in this clock
        open_rise_ps = NEVER;
        if (selected && cs_n[1])
            open_rise_ps = longint'(2 * cycle) * 5000 - 2500;
        else if (selected && cs_n[0])
            open_rise_ps = longint'(2 * cycle + 1) * 5000 - 2500;

        // Flag last clock's samples that fell after a rise in this clock
        // They went out as driven, because that CS# was not yet known.
        late_released <= {first_beyond_ps != NEVER && first_beyond_ps >= open_rise_ps,
                          second_beyond_ps != NEVER && second_beyond_ps >= open_rise_ps};
        horizon_ps = (selected && open_rise_ps == NEVER) ? longint'(2 * cycle + 2) * 5000 - 2500 : NEVER;

        // Present the two capture beats of this clock, and RWDS in the slots
        // half a beat later
        first_sample     = sample(2 * cycle, 0);
        first_released   = sample_released;
        first_beyond_ps  = (sample_open && sample_instant >= horizon_ps) ? sample_instant : NEVER;
        second_sample    = sample(2 * cycle + 1, 0);
        second_released  = sample_released;
        second_beyond_ps = (sample_open && sample_instant >= horizon_ps) ? sample_instant : NEVER;
        first_edge       = sample(2 * cycle - (applied_phase[7] ? 1 : 0), 1);
        second_edge      = sample(2 * cycle + (applied_phase[7] ? 0 : 1), 1);
        dq_in       <= {first_sample[7:0], second_sample[7:0]};
        rwds_in     <= {first_sample[8], second_sample[8]};
        rwds_edge   <= {first_edge[8], second_edge[8]};
        released_in <= {first_released, second_released};
    end

endmodule
