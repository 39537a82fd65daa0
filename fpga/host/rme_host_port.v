// USB host port
`default_nettype none

module rme_host_port #(
    parameter RESPONSE_TIMEOUT_BITS = 20
) (
    input  wire        usb_clk,
    input  wire        usb_rst,
    input  wire        usb_closing,

    input  wire [7:0]  pad_data_in,
    output wire [7:0]  pad_data_out,
    output wire        pad_data_oe,
    input  wire        pad_rxf_n,
    input  wire        pad_txe_n,
    output wire        pad_rd_n,
    output wire        pad_wr_n,
    output wire        pad_oe_n,
    output wire        pad_siwu_n,

    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        core_closing,
    output wire        reg_valid,
    input  wire        reg_ready,
    output wire        reg_write,
    output wire [15:0] reg_addr,
    output wire [31:0] reg_wdata,
    input  wire        reg_rvalid,
    input  wire [31:0] reg_rdata,

    output wire [6:0]  soft_reset,
    input  wire [31:0] status_word,

    output wire        trace_arm,
    output wire        trace_force,
    output wire [12:0] trace_post,
    output wire [35:0] trace_mask,
    output wire [35:0] trace_value,
    input  wire [3:0]  trace_state,
    input  wire [12:0] trace_trigger_address,
    input  wire [12:0] trace_end_address,
    output wire        trace_read_en,
    output wire [12:0] trace_read_address,
    input  wire [35:0] trace_read_data
);

    // Byte streams to and from the FT232H
    wire       rx_valid;
    wire       rx_ready;
    wire [7:0] rx_data;
    wire       tx_valid;
    wire       tx_ready;
    wire [7:0] tx_data;
    wire       tx_idle;

    rme_ft232h_bridge bridge (
        .clk          (usb_clk),
        .rst          (usb_rst),
        .pad_data_in  (pad_data_in),
        .pad_data_out (pad_data_out),
        .pad_data_oe  (pad_data_oe),
        .pad_rxf_n    (pad_rxf_n),
        .pad_txe_n    (pad_txe_n),
        .pad_rd_n     (pad_rd_n),
        .pad_wr_n     (pad_wr_n),
        .pad_oe_n     (pad_oe_n),
        .pad_siwu_n   (pad_siwu_n),
        .rx_valid     (rx_valid),
        .rx_ready     (rx_ready),
        .rx_data      (rx_data),
        .tx_valid     (tx_valid),
        .tx_ready     (tx_ready),
        .tx_data      (tx_data),
        .tx_idle      (tx_idle)
    );

    // Commands and local registers
    wire        usb_request_valid;
    wire        usb_request_ready;
    wire [52:0] usb_request_data;
    wire        usb_request_flush;
    wire        usb_response_valid;
    wire        usb_response_ready;
    wire [35:0] usb_response_data;
    wire        usb_response_flush;

    rme_host_command #(.RESPONSE_TIMEOUT_BITS(RESPONSE_TIMEOUT_BITS)) command (
        .clk                   (usb_clk),
        .rst                   (usb_rst),
        .rx_valid              (rx_valid),
        .rx_ready              (rx_ready),
        .rx_data               (rx_data),
        .tx_valid              (tx_valid),
        .tx_ready              (tx_ready),
        .tx_data               (tx_data),
        .tx_idle               (tx_idle),
        .request_valid         (usb_request_valid),
        .request_ready         (usb_request_ready),
        .request_data          (usb_request_data),
        .request_flush         (usb_request_flush),
        .response_valid        (usb_response_valid),
        .response_ready        (usb_response_ready),
        .response_data         (usb_response_data),
        .response_flush        (usb_response_flush),
        .soft_reset            (soft_reset),
        .status_word           (status_word),
        .trace_arm             (trace_arm),
        .trace_force           (trace_force),
        .trace_post            (trace_post),
        .trace_mask            (trace_mask),
        .trace_value           (trace_value),
        .trace_state           (trace_state),
        .trace_trigger_address (trace_trigger_address),
        .trace_end_address     (trace_end_address),
        .trace_read_en         (trace_read_en),
        .trace_read_address    (trace_read_address),
        .trace_read_data       (trace_read_data)
    );

    // Cross to the core domain and back
    /* verilator lint_off PINCONNECTEMPTY */
    wire        core_request_valid;
    wire        core_request_ready;
    wire [52:0] core_request_data;
    wire        core_request_flush;
    wire        core_response_valid;
    wire        core_response_ready;
    wire [35:0] core_response_data;
    wire        core_response_flush;

    rme_async_fifo #(.DATA_WIDTH(53), .ADDR_WIDTH(4)) request_fifo (
        .wr_clk   (usb_clk),
        .wr_rst   (usb_rst),
        .wr_closing (usb_closing),
        .wr_valid (usb_request_valid),
        .wr_ready (usb_request_ready),
        .wr_data  (usb_request_data),
        .wr_first (1'b1),
        .wr_level (),
        .wr_flush (usb_request_flush),
        .rd_clk   (core_clk),
        .rd_rst   (core_rst),
        .rd_closing (core_closing),
        .rd_valid (core_request_valid),
        .rd_ready (core_request_ready),
        .rd_data  (core_request_data),
        .rd_first (),
        .rd_level (),
        .rd_flush (core_request_flush)
    );

    rme_async_fifo #(.DATA_WIDTH(36), .ADDR_WIDTH(4)) response_fifo (
        .wr_clk   (core_clk),
        .wr_rst   (core_rst),
        .wr_closing (core_closing),
        .wr_valid (core_response_valid),
        .wr_ready (core_response_ready),
        .wr_data  (core_response_data),
        .wr_first (1'b1),
        .wr_level (),
        .wr_flush (core_response_flush),
        .rd_clk   (usb_clk),
        .rd_rst   (usb_rst),
        .rd_closing (usb_closing),
        .rd_valid (usb_response_valid),
        .rd_ready (usb_response_ready),
        .rd_data  (usb_response_data),
        .rd_first (),
        .rd_level (),
        .rd_flush (usb_response_flush)
    );

    /* verilator lint_on PINCONNECTEMPTY */

    rme_host_bus_master bus_master (
        .clk            (core_clk),
        .rst            (core_rst),
        .request_valid  (core_request_valid),
        .request_ready  (core_request_ready),
        .request_data   (core_request_data),
        .request_flush  (core_request_flush),
        .response_valid (core_response_valid),
        .response_ready (core_response_ready),
        .response_data  (core_response_data),
        .response_flush (core_response_flush),
        .reg_valid      (reg_valid),
        .reg_ready      (reg_ready),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rvalid     (reg_rvalid),
        .reg_rdata      (reg_rdata)
    );

endmodule

`default_nettype wire
