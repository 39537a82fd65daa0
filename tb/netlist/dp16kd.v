// ECP5 DP16KD block RAM for netlist simulation
`default_nettype none

module DP16KD #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter INIT_DATA = "STATIC",
    parameter integer WID = 0,
    parameter [319:0] INITVAL_00 = 320'h0,
    parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0,
    parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0,
    parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0,
    parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0,
    parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0,
    parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0,
    parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0,
    parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0,
    parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0,
    parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0,
    parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0,
    parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0,
    parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0,
    parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0,
    parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0,
    parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0,
    parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0,
    parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0,
    parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0,
    parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0,
    parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0
) (
    input  wire DIA17,
    input  wire DIA16,
    input  wire DIA15,
    input  wire DIA14,
    input  wire DIA13,
    input  wire DIA12,
    input  wire DIA11,
    input  wire DIA10,
    input  wire DIA9,
    input  wire DIA8,
    input  wire DIA7,
    input  wire DIA6,
    input  wire DIA5,
    input  wire DIA4,
    input  wire DIA3,
    input  wire DIA2,
    input  wire DIA1,
    input  wire DIA0,
    input  wire ADA13,
    input  wire ADA12,
    input  wire ADA11,
    input  wire ADA10,
    input  wire ADA9,
    input  wire ADA8,
    input  wire ADA7,
    input  wire ADA6,
    input  wire ADA5,
    input  wire ADA4,
    input  wire ADA3,
    input  wire ADA2,
    input  wire ADA1,
    input  wire ADA0,
    input  wire CEA,
    input  wire OCEA,
    input  wire CLKA,
    input  wire WEA,
    input  wire RSTA,
    input  wire CSA2,
    input  wire CSA1,
    input  wire CSA0,
    output wire DOA17,
    output wire DOA16,
    output wire DOA15,
    output wire DOA14,
    output wire DOA13,
    output wire DOA12,
    output wire DOA11,
    output wire DOA10,
    output wire DOA9,
    output wire DOA8,
    output wire DOA7,
    output wire DOA6,
    output wire DOA5,
    output wire DOA4,
    output wire DOA3,
    output wire DOA2,
    output wire DOA1,
    output wire DOA0,
    input  wire DIB17,
    input  wire DIB16,
    input  wire DIB15,
    input  wire DIB14,
    input  wire DIB13,
    input  wire DIB12,
    input  wire DIB11,
    input  wire DIB10,
    input  wire DIB9,
    input  wire DIB8,
    input  wire DIB7,
    input  wire DIB6,
    input  wire DIB5,
    input  wire DIB4,
    input  wire DIB3,
    input  wire DIB2,
    input  wire DIB1,
    input  wire DIB0,
    input  wire ADB13,
    input  wire ADB12,
    input  wire ADB11,
    input  wire ADB10,
    input  wire ADB9,
    input  wire ADB8,
    input  wire ADB7,
    input  wire ADB6,
    input  wire ADB5,
    input  wire ADB4,
    input  wire ADB3,
    input  wire ADB2,
    input  wire ADB1,
    input  wire ADB0,
    input  wire CEB,
    input  wire OCEB,
    input  wire CLKB,
    input  wire WEB,
    input  wire RSTB,
    input  wire CSB2,
    input  wire CSB1,
    input  wire CSB0,
    output wire DOB17,
    output wire DOB16,
    output wire DOB15,
    output wire DOB14,
    output wire DOB13,
    output wire DOB12,
    output wire DOB11,
    output wire DOB10,
    output wire DOB9,
    output wire DOB8,
    output wire DOB7,
    output wire DOB6,
    output wire DOB5,
    output wire DOB4,
    output wire DOB3,
    output wire DOB2,
    output wire DOB1,
    output wire DOB0
);

    // Collect the pins
    wire [17:0] di_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] di_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ad_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] ad_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [2:0]  cs_a = {CSA2, CSA1, CSA0};
    wire [2:0]  cs_b = {CSB2, CSB1, CSB0};

    // Every INITVAL holds sixteen 18-bit words, each in a 20-bit slot
    localparam [20479:0] INIT_ALL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    // Check the configuration once
    initial begin
        if (!((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36) &&
              (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36)))
            $fatal(1, "DP16KD %m: data widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "DP16KD %m: output registers are not modelled");
        if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
            $fatal(1, "DP16KD %m: a 36-bit read needs the 36-bit write port");
    end

    // Stop on a read reset, which the synthesized core ties low
    always @(posedge RSTA or posedge RSTB)
        $fatal(1, "DP16KD %m: the output reset is not modelled");

    wire clk_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire clk_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;
    wire select_a = cs_a == csdecode(CSDECODE_A);
    wire select_b = cs_b == csdecode(CSDECODE_B);

    function [2:0] csdecode(input [8*5-1:0] text);
        csdecode = {text[16] == 1'b1, text[8] == 1'b1, text[0] == 1'b1};
    endfunction

    // Array as 1,024 words of 18 bits, two 9-bit bytes each
    reg [17:0] memory [0:1023];
    reg [17:0] do_a = 18'd0;
    reg [17:0] do_b = 18'd0;
    reg [17:0] do_b_low = 18'd0;
    integer    word;

    initial
        for (word = 0; word < 1024; word = word + 1)
            memory[word] = INIT_ALL[20*word +: 18];

    // Byte mask of a write to one 18-bit word
    function [17:0] byte_mask(input integer width, input [13:0] address, input high);
        case (width)
            36:      byte_mask = {{9{address[2*high+1]}}, {9{address[2*high]}}};
            18:      byte_mask = {{9{address[1]}}, {9{address[0]}}};
            default: byte_mask = address[3] ? {{9{1'b1}}, 9'd0} : {9'd0, {9{1'b1}}};
        endcase
    endfunction

    function [9:0] word_of(input integer width, input [13:0] address, input high);
        word_of = (width == 36) ? {address[13:5], high} : address[13:4];
    endfunction

    function [17:0] narrow(input integer width, input [13:0] address, input [17:0] value);
        narrow = (width == 9) ? {9'd0, address[3] ? value[17:9] : value[8:0]} : value;
    endfunction

    function [17:0] widen(input integer width, input [17:0] value);
        widen = (width == 9) ? {value[8:0], value[8:0]} : value;
    endfunction

    // Port A, the write port of a 36-bit pair
    reg [17:0] merged_a_low, merged_a_high;

    always @(posedge clk_a) begin
        if (CEA && select_a) begin
            if (WEA) begin
                merged_a_low = memory[word_of(DATA_WIDTH_A, ad_a, 1'b0)];
                merged_a_low = (merged_a_low & ~byte_mask(DATA_WIDTH_A, ad_a, 1'b0)) |
                               (widen(DATA_WIDTH_A, di_a) & byte_mask(DATA_WIDTH_A, ad_a, 1'b0));
                memory[word_of(DATA_WIDTH_A, ad_a, 1'b0)] <= merged_a_low;
                if (DATA_WIDTH_A == 36) begin
                    merged_a_high = memory[word_of(DATA_WIDTH_A, ad_a, 1'b1)];
                    merged_a_high = (merged_a_high & ~byte_mask(DATA_WIDTH_A, ad_a, 1'b1)) |
                                    (di_b & byte_mask(DATA_WIDTH_A, ad_a, 1'b1));
                    memory[word_of(DATA_WIDTH_A, ad_a, 1'b1)] <= merged_a_high;
                end else if (WRITEMODE_A == "WRITETHROUGH") begin
                    do_a <= narrow(DATA_WIDTH_A, ad_a, merged_a_low);
                end else if (WRITEMODE_A == "READBEFOREWRITE") begin
                    do_a <= narrow(DATA_WIDTH_A, ad_a, memory[word_of(DATA_WIDTH_A, ad_a, 1'b0)]);
                end
            end else if (DATA_WIDTH_A != 36) begin
                do_a <= narrow(DATA_WIDTH_A, ad_a, memory[word_of(DATA_WIDTH_A, ad_a, 1'b0)]);
            end
        end
    end

    // Port B, the read port of a 36-bit pair, which then drives both halves
    reg [17:0] merged_b;

    always @(posedge clk_b) begin
        if (CEB && select_b) begin
            if (WEB) begin
                if (DATA_WIDTH_B == 36 || DATA_WIDTH_A == 36)
                    $fatal(1, "DP16KD %m: write on the read port of a 36-bit pair");
                merged_b = memory[word_of(DATA_WIDTH_B, ad_b, 1'b0)];
                merged_b = (merged_b & ~byte_mask(DATA_WIDTH_B, ad_b, 1'b0)) |
                           (widen(DATA_WIDTH_B, di_b) & byte_mask(DATA_WIDTH_B, ad_b, 1'b0));
                memory[word_of(DATA_WIDTH_B, ad_b, 1'b0)] <= merged_b;
                if (WRITEMODE_B == "WRITETHROUGH")
                    do_b <= narrow(DATA_WIDTH_B, ad_b, merged_b);
                else if (WRITEMODE_B == "READBEFOREWRITE")
                    do_b <= narrow(DATA_WIDTH_B, ad_b, memory[word_of(DATA_WIDTH_B, ad_b, 1'b0)]);
            end else if (DATA_WIDTH_B == 36) begin
                do_b_low <= memory[word_of(36, ad_b, 1'b0)];
                do_b <= memory[word_of(36, ad_b, 1'b1)];
            end else begin
                do_b <= narrow(DATA_WIDTH_B, ad_b, memory[word_of(DATA_WIDTH_B, ad_b, 1'b0)]);
            end
        end
    end

    // Drive the pins
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = (DATA_WIDTH_B == 36) ? do_b_low : do_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = do_b;

endmodule

`default_nettype wire
