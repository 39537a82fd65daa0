// Core register block
`default_nettype none

module rme_registers (
    input  wire         clk,
    input  wire         rst,

    input  wire         reg_valid,
    output wire         reg_ready,
    input  wire         reg_write,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg          reg_rvalid,
    output reg  [31:0]  reg_rdata,

    // configuration
    output reg          print_enable,
    output wire [47:0]  mac_address,
    output reg          queue_valid,
    output reg  [31:0]  queue_address,
    output reg  [31:0]  queue_bytes,
    output reg  [31:0]  status_interval,

    // status
    input  wire         session_active,
    input  wire         waiting_session,
    input  wire         directory_busy,
    input  wire         link_up,
    input  wire         hyperram_ready,
    input  wire         page_printing,
    input  wire         page_admitted,
    input  wire [1:0]   pages_queued,
    input  wire         queue_full,

    // events
    input  wire         event_page_done,
    input  wire         event_page_spoiled,
    input  wire         event_page_refused,
    input  wire         event_corrupt,
    input  wire         event_array_lost,

    // page results
    input  wire [15:0]  last_page,
    input  wire         last_spoiled,
    input  wire [3:0]   last_reason,
    input  wire [15:0]  spoil_line,
    input  wire [15:0]  refusal_page,
    input  wire [3:0]   refusal_outcome,
    input  wire [3:0]   corrupt_code,
    input  wire [10:0]  corrupt_object,
    input  wire [31:0]  corrupt_where,

    // line and band figures
    input  wire [31:0]  lines_sent,
    input  wire [31:0]  max_latency,
    input  wire [31:0]  triggers,
    input  wire [15:0]  position_line,
    input  wire [15:0]  position_page,
    input  wire [31:0]  band_reads,
    input  wire [31:0]  band_bytes,
    input  wire [31:0]  band_lane_cycles,
    input  wire [31:0]  band_hyperram_wait,
    input  wire [31:0]  finish_overrun,
    input  wire [12:0]  finish_overrun_band,

    // download counters
    input  wire [31:0]  expected_sequence,
    input  wire [31:0]  frames_accepted,
    input  wire [31:0]  frames_refused,
    input  wire [31:0]  frames_dropped,
    input  wire [31:0]  replays_sent,

    // Ethernet MAC counters and HyperRAM status
    input  wire [287:0] mac_counters,
    input  wire [31:0]  hyperram_status
);

    localparam [31:0] ID_VALUE = 32'h524D4501;

    reg        ready;
    // The MAC's receive filter holds the same address as a parameter, so the address
    // is read-only here.
    wire [31:0] mac_low  = 32'h4D450001;
    wire [15:0] mac_high = 16'h0252;
    reg [6:0]  events;

    assign reg_ready   = ready;
    assign mac_address = {mac_high, mac_low};

    wire access = reg_valid && ready;
    wire write  = access && reg_write;

    // Queue overflow is a write of PAGE_QUEUE while the queue is full
    wire queue_write    = write && reg_addr == 16'h0108;
    wire queue_overflow = queue_write && queue_full;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ready           <= 1'b0;
            print_enable    <= 1'b1;
            queue_valid     <= 1'b0;
            queue_address   <= 32'd0;
            queue_bytes     <= 32'd0;
            status_interval <= 32'd500000;
            events          <= 7'b0100000;
        end else begin
            ready       <= 1'b1;
            queue_valid <= queue_write && !queue_full;

            // set events, then clear the bits written as one
            events <= (events & ~((write && reg_addr == 16'h000C) ? reg_wdata[6:0] : 7'd0)) |
                      {queue_overflow, 1'b0, event_array_lost, event_corrupt,
                       event_page_refused, event_page_spoiled, event_page_done};

            if (write) begin
                case (reg_addr)
                    16'h0004: print_enable    <= reg_wdata[0];
                    16'h0100: queue_address   <= reg_wdata;
                    16'h0104: queue_bytes     <= reg_wdata;
                    16'h0314: status_interval <= reg_wdata;
                    default: ;
                endcase
            end
        end
    end

    // Read data
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (reg_addr)
            16'h0000: read_value = ID_VALUE;
            16'h0004: read_value = {31'd0, print_enable};
            16'h0008: read_value = {22'd0, pages_queued, 1'b0, page_admitted, page_printing,
                                    hyperram_ready, link_up, directory_busy, waiting_session,
                                    session_active};
            16'h000C: read_value = {25'd0, events};
            16'h0010: read_value = mac_low;
            16'h0014: read_value = {16'd0, mac_high};
            16'h0100: read_value = queue_address;
            16'h0104: read_value = queue_bytes;
            16'h010C: read_value = {29'd0, queue_full, pages_queued};
            16'h0110: read_value = {8'd0, last_reason, 3'd0, last_spoiled, last_page};
            16'h0114: read_value = {16'd0, spoil_line};
            16'h0118: read_value = {12'd0, refusal_outcome, refusal_page};
            16'h0120: read_value = {5'd0, corrupt_object, 12'd0, corrupt_code};
            16'h0124: read_value = corrupt_where;
            16'h0200: read_value = lines_sent;
            16'h0204: read_value = max_latency;
            16'h0208: read_value = triggers;
            16'h020C: read_value = {position_page, position_line};
            16'h0210: read_value = band_reads;
            16'h0214: read_value = band_bytes;
            16'h0218: read_value = band_lane_cycles;
            16'h021C: read_value = band_hyperram_wait;
            16'h0220: read_value = finish_overrun;
            16'h0224: read_value = {19'd0, finish_overrun_band};
            16'h0300: read_value = expected_sequence;
            16'h0304: read_value = frames_accepted;
            16'h0308: read_value = frames_refused;
            16'h030C: read_value = frames_dropped;
            16'h0310: read_value = replays_sent;
            16'h0314: read_value = status_interval;
            16'h0400: read_value = mac_counters[31:0];
            16'h0404: read_value = mac_counters[63:32];
            16'h0408: read_value = mac_counters[95:64];
            16'h040C: read_value = mac_counters[127:96];
            16'h0410: read_value = mac_counters[159:128];
            16'h0414: read_value = mac_counters[191:160];
            16'h0418: read_value = mac_counters[223:192];
            16'h041C: read_value = mac_counters[255:224];
            16'h0420: read_value = mac_counters[287:256];
            16'h0500: read_value = hyperram_status;
            default:  read_value = 32'd0;
        endcase
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            reg_rvalid <= 1'b0;
        else
            reg_rvalid <= access;
    end

    always @(posedge clk) begin
        reg_rdata <= reg_write ? 32'd0 : read_value;
    end

endmodule

`default_nettype wire
