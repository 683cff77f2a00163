// ----------------------------------------------------------------------
// quagga_tile_sram.sv  Tile query SRAM, one read or write
// ----------------------------------------------------------------------

module quagga_tile_sram (
    input  logic         clk,
    input  logic         rst,
    input  logic         write,
    input  logic [7:0]   write_address,
    input  logic [255:0] write_data,
    input  logic         read,
    input  logic [7:0]   read_address,
    output logic [255:0] read_data
);

    fakeram7_256x256 u_ram (
        .rd_out  (read_data),
        .addr_in (write ? write_address : read_address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (write | read)
    );

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // A random start state can hold the reset low before the block's
    // reset has reached this level, so the checks wait until the reset
    // has been seen for four cycles in a row.
    logic [2:0] reset_cycles = 3'd0;

    always_ff @(posedge clk) begin
        if (reset_cycles != 3'd4) begin
            reset_cycles <= rst ? reset_cycles + 3'd1 : 3'd0;
        end
    end

    sram_read_write_apart : assert property (
        @(posedge clk) disable iff ((rst !== 1'b0) || (reset_cycles != 3'd4))
        !(write && read)
    );

endmodule
