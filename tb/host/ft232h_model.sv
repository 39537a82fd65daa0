// FT232H synchronous FIFO model
`timescale 1ns/1ps

module ft232h_model #(
    parameter real CLOCK_HALF = 8.333,
    parameter real OUTPUT_DELAY = 5.0,
    parameter real LATENCY_NS = 1.0e6
) (
    output reg        clkout,
    output reg  [7:0] data_to_fpga,
    input  wire [7:0] data_from_fpga,
    input  wire       fpga_drives,
    output reg        rxf_n,
    output reg        txe_n,
    input  wire       rd_n,
    input  wire       wr_n,
    input  wire       oe_n,
    input  wire       siwu_n
);

    byte unsigned to_device [$];
    byte unsigned to_host [$];
    byte unsigned tx_buffer [$];

    integer rxf_stall_percent = 5;
    integer txe_stall_percent = 10;
    integer host_buffer_limit = 64;
    integer tx_buffer_bytes = 1024;
    integer packet_bytes = 512;
    real    latency_ns = LATENCY_NS;
    integer errors = 0;
    integer bytes_to_device = 0;
    integer bytes_to_host = 0;
    integer packets_to_host = 0;
    integer siwu_pulses = 0;
    real    half_period = CLOCK_HALF;

    initial begin
        clkout = 1'b0;
        rxf_n = 1'b1;
        txe_n = 1'b1;
        data_to_fpga = 8'h00;
    end

    // CLKOUT stops low while running is clear, as when the USB side suspends
    bit running = 1'b1;

    always begin
        #(half_period);
        if (running || clkout)
            clkout = ~clkout;
    end

    task automatic report(input string message);
        $display("ft232h_model: %s (t=%0t)", message, $time);
        errors = errors + 1;
    endtask

    // Empty both buffers, as a host purge does
    task automatic purge;
        to_device.delete();
        to_host.delete();
        tx_buffer.delete();
    endtask

    // Drop every byte on its way to the host, as the host does when it empties its receive side
    task automatic purge_to_host;
        to_host.delete();
        tx_buffer.delete();
    endtask

    // Send full packets at once and a short one when the latency timer runs out.
    // The device restarts its timer at every packet it sends, so a short response
    // waits between zero and the timer there. The model holds it for the whole
    // timer from its first byte, the longest wait a host must allow for.
    realtime short_since = 0;

    task automatic deliver;
        while (tx_buffer.size() >= packet_bytes) begin
            repeat (packet_bytes)
                to_host.push_back(tx_buffer.pop_front());
            packets_to_host = packets_to_host + 1;
        end
        if (tx_buffer.size() != 0 && $realtime - short_since >= latency_ns) begin
            while (tx_buffer.size() != 0)
                to_host.push_back(tx_buffer.pop_front());
            packets_to_host = packets_to_host + 1;
        end
    endtask

    reg oe_n_last = 1'b1;
    reg rxf_n_now;
    reg txe_n_now;

    always @(posedge clkout) begin
        rxf_n_now = rxf_n;
        txe_n_now = txe_n;

        // Check the strobes against the bus direction
        if (!rd_n && oe_n_last)
            report("RD# low without OE# low a clock earlier");
        if (!wr_n && !oe_n)
            report("WR# low while OE# is low");
        if (!oe_n && fpga_drives)
            report("bus contention: FPGA drives while OE# is low");
        if (!wr_n && !fpga_drives)
            report("WR# low while the FPGA does not drive the bus");

        // Move a byte on each strobe that meets its flag
        if (!rd_n && !rxf_n_now && !oe_n) begin
            if (to_device.size() == 0)
                report("read with an empty buffer");
            else
                void'(to_device.pop_front());
            bytes_to_device = bytes_to_device + 1;
        end
        if (!wr_n && !txe_n_now) begin
            if (tx_buffer.size() == 0)
                short_since = $realtime;
            tx_buffer.push_back(data_from_fpga);
            bytes_to_host = bytes_to_host + 1;
        end
        if (!siwu_n)
            siwu_pulses = siwu_pulses + 1;
        oe_n_last = oe_n;
        if (tx_buffer.size() != 0)
            deliver();

        // Update the flags and data after the output delay
        #(OUTPUT_DELAY);
        rxf_n = (to_device.size() == 0) || ($urandom_range(0, 99) < rxf_stall_percent);
        txe_n = (tx_buffer.size() >= tx_buffer_bytes) || (to_host.size() >= host_buffer_limit) ||
                ($urandom_range(0, 99) < txe_stall_percent);
        if (!oe_n && to_device.size() != 0)
            data_to_fpga = to_device[0];
        else
            data_to_fpga = $urandom_range(0, 255);
    end

endmodule
