// ----------------------------------------------------------------------
// quagga_tile_mul.sv  Multiplier lanes and product register
// ----------------------------------------------------------------------

module quagga_tile_mul (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,
    input  logic                  stall,
    input  logic [255:0]          operand,
    input  logic                  operand_first,
    input  logic                  operand_second,
    input  logic                  operand_phase_b,
    input  logic                  operand_bank,
    input  logic [6:0]            operand_select,
    input  logic [1:0][127:0]     keys,
    input  logic [1:0][127:0]     values,
    input  logic [15:0]           broadcast_p,
    input  logic [15:0]           broadcast_ds,
    output logic [7:0][31:0]      product,
    output logic                  product_valid,
    output logic                  product_phase_b,
    output logic                  product_second,
    output logic                  product_bank
);

    localparam int LANES = 8;

    // ------------------------------------------------------------------
    // Operand selection per slot use
    // ------------------------------------------------------------------

    logic                   multiply;
    logic [LANES-1:0][15:0] lane_a;
    logic [LANES-1:0][15:0] lane_b;
    logic [LANES-1:0][31:0] lane_product;

    assign multiply = operand_first | operand_second;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_a[lane] = operand_select[0] ? operand[128 + 16*lane +: 16] : operand[16*lane +: 16];
            lane_b[lane] = ({16{operand_select[1]}} & keys[0][16*lane +: 16])
                         | ({16{operand_select[2]}} & keys[1][16*lane +: 16])
                         | ({16{operand_select[3]}} & values[0][16*lane +: 16])
                         | ({16{operand_select[4]}} & values[1][16*lane +: 16])
                         | ({16{operand_select[5]}} & broadcast_p)
                         | ({16{operand_select[6]}} & broadcast_ds);
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        quagga_tile_lane u_lane (
            .a           (lane_a[lane]),
            .b           (lane_b[lane]),
            .encode_fp32 (operand_phase_b),
            .product     (lane_product[lane])
        );
    end

    // ------------------------------------------------------------------
    // Product register
    // ------------------------------------------------------------------

    logic valid_clk;
    logic product_clk;

    quagga_clock_gate u_valid_gate (
        .clk       (clk),
        .enable    (rst | ~stall),
        .scan_en   (scan_en),
        .gated_clk (valid_clk)
    );

    quagga_clock_gate u_product_gate (
        .clk       (clk),
        .enable    (rst | (multiply & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    always_ff @(posedge valid_clk) begin
        if (rst) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= multiply;
        end
    end

    always_ff @(posedge product_clk) begin
        if (rst) begin
            product         <= '0;
            product_phase_b <= 1'b0;
            product_second  <= 1'b0;
            product_bank    <= 1'b0;
        end else begin
            product         <= lane_product;
            product_phase_b <= operand_phase_b;
            product_second  <= operand_second;
            product_bank    <= operand_bank;
        end
    end

endmodule
