// Register addresses used by the testbench
localparam logic [15:0] REG_IDENTIFICATION   = 16'h0000;
localparam logic [15:0] REG_STATUS           = 16'h0008;
localparam logic [15:0] REG_EVENTS           = 16'h000C;
localparam logic [15:0] REG_PAGE_ADDRESS     = 16'h0100;
localparam logic [15:0] REG_PAGE_BYTES       = 16'h0104;
localparam logic [15:0] REG_PAGE_QUEUE       = 16'h0108;
localparam logic [15:0] REG_QUEUE_STATUS     = 16'h010C;
localparam logic [15:0] REG_LAST_PAGE        = 16'h0110;
localparam logic [15:0] REG_SPOIL_LINE       = 16'h0114;
localparam logic [15:0] REG_REFUSAL          = 16'h0118;
localparam logic [15:0] REG_CORRUPT_CODE     = 16'h0120;
localparam logic [15:0] REG_CORRUPT_WHERE    = 16'h0124;
localparam logic [15:0] REG_LINES_SENT       = 16'h0200;
localparam logic [15:0] REG_MAX_LATENCY      = 16'h0204;
localparam logic [15:0] REG_TRIGGERS         = 16'h0208;
localparam logic [15:0] REG_BAND_READS       = 16'h0210;
localparam logic [15:0] REG_BAND_BYTES       = 16'h0214;
localparam logic [15:0] REG_BAND_LANE_CYCLES = 16'h0218;
localparam logic [15:0] REG_BAND_WAIT        = 16'h021C;
localparam logic [15:0] REG_FINISH_OVERRUN   = 16'h0220;
localparam logic [15:0] REG_FINISH_BAND      = 16'h0224;
localparam logic [15:0] REG_ACCEPTED         = 16'h0304;
localparam logic [15:0] REG_DROPPED          = 16'h030C;
localparam logic [15:0] REG_REPLAYS          = 16'h0310;
localparam logic [15:0] REG_STATUS_INTERVAL  = 16'h0314;
localparam logic [15:0] REG_HYPERRAM_STATUS  = 16'h0500;

localparam int STATUS_PRINTING = 5;
localparam int STATUS_ADMITTED = 6;

`ifdef STUB_SUBSYSTEM
localparam logic [31:0] IDENTIFICATION_VALUE = 32'h5354_5542;
`else
localparam logic [31:0] IDENTIFICATION_VALUE = 32'h524D_4501;
`endif
