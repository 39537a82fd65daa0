// HyperRAM port 1 share
`default_nettype none

module rme_scheduler_port_mux #(
    parameter [6:0] QUIET_CYCLES = 7'd64
) (
    input  wire        clk,
    input  wire        rst,

    // client 0: admission and release
    input  wire        a_req_valid,
    output wire        a_req_ready,
    input  wire [20:0] a_req_addr,
    input  wire [7:0]  a_req_words,
    output wire        a_rd_valid,
    input  wire        a_rd_ready,

    // client 1: walker, served first
    input  wire        b_req_valid,
    output wire        b_req_ready,
    input  wire [20:0] b_req_addr,
    input  wire [7:0]  b_req_words,
    output wire        b_rd_valid,
    input  wire        b_rd_ready,

    // shared read data
    output wire [31:0] rd_data,
    output wire        rd_last,
    output wire        rd_error,

    // port 1
    output wire        req_valid,
    input  wire        req_ready,
    output wire        req_write,
    output wire [20:0] req_addr,
    output wire [7:0]  req_words,
    output wire        wr_valid,
    output wire [31:0] wr_data,
    input  wire        port_rd_valid,
    output wire        port_rd_ready,
    input  wire [31:0] port_rd_data,
    input  wire        port_rd_last,
    input  wire        port_rd_error,

    // port 0, the band fetcher, observed
    input  wire        fetch_req_valid,
    input  wire        fetch_req_ready,
    input  wire        fetch_rd_valid,
    input  wire        fetch_rd_ready,
    input  wire        fetch_rd_last,

    // the band's own requesters are in a long wait, and port 1 carries the walker
    output wire        long_wait,
    output wire        req_own
);

    // One burst at a time, so read data always belongs to the owner.
    reg busy;
    reg owner;

    wire pick = b_req_valid;

    assign req_valid   = !busy && (a_req_valid || b_req_valid);
    assign req_write   = 1'b0;
    assign req_addr    = pick ? b_req_addr : a_req_addr;
    assign req_words   = pick ? b_req_words : a_req_words;
    assign wr_valid    = 1'b0;
    assign wr_data     = 32'd0;
    assign a_req_ready = !busy && !pick && req_ready;
    assign b_req_ready = !busy && pick && req_ready;

    assign req_own     = pick;

    assign a_rd_valid    = busy && !owner && port_rd_valid;
    assign b_rd_valid    = busy && owner && port_rd_valid;
    assign port_rd_ready = busy && (owner ? b_rd_ready : a_rd_ready);
    assign rd_data       = port_rd_data;
    assign rd_last       = port_rd_last;
    assign rd_error      = port_rd_error;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            busy  <= 1'b0;
            owner <= 1'b0;
        end else begin
            if (req_valid && req_ready) begin
                busy  <= 1'b1;
                owner <= pick;
            end else if (port_rd_valid && port_rd_ready && port_rd_last) begin
                busy <= 1'b0;
            end
        end
    end

    // Count the fetcher's bursts from request to last word
    reg [4:0] fetch_bursts;
    wire      fetch_start = fetch_req_valid && fetch_req_ready;
    wire      fetch_end   = fetch_rd_valid && fetch_rd_ready && fetch_rd_last;

    always @(posedge clk or posedge rst) begin
        if (rst)
            fetch_bursts <= 5'd0;
        else
            fetch_bursts <= fetch_bursts + {4'd0, fetch_start} - {4'd0, fetch_end};
    end

    // Treat a quiet spell longer than any turnaround or set-up of the fetch as a long
    // wait. The fetcher and walker pause that long only for lane room, between bands
    // and when idle. The flag is registered and may stay high in the first cycle of a
    // new request, which is safe because port 0 and the walker win the arbiter.
    wire      own_active = fetch_req_valid || fetch_bursts != 5'd0 || b_req_valid || (busy && owner);
    reg [6:0] quiet;

    always @(posedge clk or posedge rst) begin
        if (rst)
            quiet <= 7'd0;
        else if (own_active)
            quiet <= 7'd0;
        else if (quiet != QUIET_CYCLES)
            quiet <= quiet + 7'd1;
    end

    assign long_wait = (quiet == QUIET_CYCLES);

endmodule

`default_nettype wire
