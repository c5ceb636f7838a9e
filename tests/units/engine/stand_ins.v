// KIT CELLS
module sg13g2_mux2_1 (
    input  wire A0,
    input  wire A1,
    input  wire S,
    output wire X
);

    assign X = S ? A1 : A0;

endmodule

// The gated clock and the read data are left free, because no property depends on the
// registers behind them.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    assign GCLK = $anyseq;

endmodule

// MEMORIES
module sram_1p_1024x32 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [9:0]  address,
    input  wire [31:0] write_data,
    output wire [31:0] read_data
);

    assign read_data = $anyseq;

endmodule

module sram_1p_512x16 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [15:0] write_data,
    output wire [15:0] read_data
);

    assign read_data = $anyseq;

endmodule

module sram_1p_512x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [63:0] write_data,
    input  wire [63:0] bit_mask,
    output wire [63:0] read_data
);

    assign read_data = $anyseq;

endmodule

module sram_2p_512x32 (
    input  wire        clk,
    input  wire        a_enable,
    input  wire        a_write,
    input  wire [8:0]  a_address,
    input  wire [31:0] a_write_data,
    output wire [31:0] a_read_data,
    input  wire        b_enable,
    input  wire        b_write,
    input  wire [8:0]  b_address,
    input  wire [31:0] b_write_data,
    output wire [31:0] b_read_data
);

    assign a_read_data = $anyseq;
    assign b_read_data = $anyseq;

endmodule
