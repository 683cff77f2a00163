// ----------------------------------------------------------------------
// fakeram_256x64.v  Simulation model of the 256x64 SRAM macro
// ----------------------------------------------------------------------

module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [63:0] rd_out;
    input      [7:0]  addr_in;
    input             we_in;
    input      [63:0] wd_in;
    input             clk;
    input             ce_in;

    reg [63:0] mem [0:255];

    // Unknown controls
    wire addr_unknown;
    wire we_unknown;
    wire ce_unknown;

    assign addr_unknown = (^addr_in !== 1'b0) && (^addr_in !== 1'b1);
    assign we_unknown   = (we_in !== 1'b0) && (we_in !== 1'b1);
    assign ce_unknown   = (ce_in !== 1'b0) && (ce_in !== 1'b1);

    integer row;

    always @(posedge clk) begin
        if (ce_unknown) begin
            rd_out <= {64{1'bx}};
            if (we_in !== 1'b0) begin
                for (row = 0; row < 256; row = row + 1) begin
                    mem[row] <= {64{1'bx}};
                end
            end
        end else if (ce_in) begin
            if (addr_unknown || we_unknown) begin
                rd_out <= {64{1'bx}};
                for (row = 0; row < 256; row = row + 1) begin
                    mem[row] <= {64{1'bx}};
                end
            end else begin
                if (we_in) begin
                    mem[addr_in] <= wd_in;
                end
                rd_out <= mem[addr_in];
            end
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
