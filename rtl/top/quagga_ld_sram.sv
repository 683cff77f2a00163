// ----------------------------------------------------------------------
// quagga_ld_sram.sv  L/D SRAM wrapper, load writes and compute reads
// ----------------------------------------------------------------------

module quagga_ld_sram (
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_early,

    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [63:0] wr_data,

    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [63:0] rd_data
);

    logic [7:0] ram_addr;
    logic       ram_enable;

    assign ram_addr   = wr_en ? wr_addr : rd_addr;
    assign ram_enable = wr_en | rd_en;

    fakeram_256x64 u_ram (
        .rd_out  (rd_data),
        .addr_in (ram_addr),
        .we_in   (wr_en),
        .wd_in   (wr_data),
        .clk     (clk),
        .ce_in   (ram_enable)
    );

    a_one_access: assert property (@(posedge clk) disable iff (rst | rst_early)
        ##1 ~(wr_en & rd_en))
        else $error("L/D SRAM read and write in one cycle");

endmodule
