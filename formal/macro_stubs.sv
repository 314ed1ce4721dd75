// memories, the sensor and the clock gate cell with free outputs; contents and read data are not modelled
module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output wire [63:0] rd_out
);
endmodule

module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output wire [127:0] rd_out
);
endmodule

module fakeregfile_64x64 (
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output wire [63:0] rdata_out
);
endmodule

module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);
endmodule
