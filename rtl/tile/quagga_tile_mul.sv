// ----------------------------------------------------------------------
// quagga_tile_mul.sv  Multiplier lanes, product and held registers
// ----------------------------------------------------------------------

module quagga_tile_mul #(
    parameter int LANES = 16
) (
    input  logic                      clk,
    input  logic                      rst,
    input  logic                      scan_en,
    input  logic                      stall,
    input  logic [255:0]              operand,
    input  logic                      operand_valid,
    input  logic                      operand_phase_b,
    input  logic                      operand_bank,
    input  logic [3:0]                operand_select,
    input  logic [1:0][127:0]         keys,
    input  logic [1:0][127:0]         values,
    input  logic [15:0]               broadcast_p,
    input  logic [15:0]               broadcast_ds,
    output logic                      dot_valid,
    output logic [LANES/2-1:0][31:0]  dot_product,
    output logic                      product_update,
    output logic                      product_bank,
    output logic                      update_valid,
    output logic                      update_dk,
    output logic                      update_bank,
    output logic [LANES/2-1:0][31:0]  update_product
);

    localparam int HALF = LANES / 2;

    // ------------------------------------------------------------------
    // Lane operands
    // ------------------------------------------------------------------

    // Phase A: lanes 0 to 7 form q k for s, lanes 8 to 15 do v for dp.
    // Phase B: lanes 0 to 7 form P do for dV, lanes 8 to 15 dS q for dK.
    logic [LANES-1:0][15:0] lane_a;
    logic [LANES-1:0][15:0] lane_b;
    logic [LANES-1:0][31:0] lane_product;

    always_comb begin
        for (int lane = 0; lane < HALF; lane++) begin
            logic [15:0] query;
            logic [15:0] output_gradient;
            query           = operand[16*lane +: 16];
            output_gradient = operand[128 + 16*lane +: 16];

            lane_a[lane]        = operand_select[0] ? output_gradient : query;
            lane_a[HALF + lane] = operand_select[0] ? query : output_gradient;

            lane_b[lane]        = ({16{operand_select[1]}} & keys[0][16*lane +: 16])
                                | ({16{operand_select[2]}} & keys[1][16*lane +: 16])
                                | ({16{operand_select[3]}} & broadcast_p);
            lane_b[HALF + lane] = ({16{operand_select[1]}} & values[0][16*lane +: 16])
                                | ({16{operand_select[2]}} & values[1][16*lane +: 16])
                                | ({16{operand_select[3]}} & broadcast_ds);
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
    // Valid bits
    // ------------------------------------------------------------------

    // Each half goes to the dot unit after phase A and to the adders after
    // phase B. The second half waits one cycle in the held register.
    logic valid_clk;
    logic product_dot;
    logic held_dot;
    logic held_update;

    quagga_clock_gate u_valid_gate (
        .clk       (clk),
        .enable    (rst | ~stall),
        .scan_en   (scan_en),
        .gated_clk (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
        if (rst) begin
            product_dot    <= 1'b0;
            product_update <= 1'b0;
            held_dot       <= 1'b0;
            held_update    <= 1'b0;
        end else begin
            product_dot    <= operand_valid & ~operand_phase_b;
            product_update <= operand_valid & operand_phase_b;
            held_dot       <= product_dot;
            held_update    <= product_update;
        end
    end

    // ------------------------------------------------------------------
    // Product register
    // ------------------------------------------------------------------

    logic                   product_clk;
    logic [LANES-1:0][31:0] product;

    quagga_clock_gate u_product_gate (
        .clk       (clk),
        .enable    (rst | (operand_valid & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    always_ff @(posedge product_clk) begin
        if (rst) begin
            product      <= '0;
            product_bank <= 1'b0;
        end else begin
            product      <= lane_product;
            product_bank <= operand_bank;
        end
    end

    // ------------------------------------------------------------------
    // Held register, second half one cycle later
    // ------------------------------------------------------------------

    logic                  held_clk;
    logic [HALF-1:0][31:0] held;
    logic                  held_bank;

    quagga_clock_gate u_held_gate (
        .clk       (clk),
        .enable    (rst | ((product_dot | product_update) & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
        if (rst) begin
            held      <= '0;
            held_bank <= 1'b0;
        end else begin
            held      <= product[LANES-1:HALF];
            held_bank <= product_bank;
        end
    end

    // ------------------------------------------------------------------
    // Dot unit and adder operands
    // ------------------------------------------------------------------

    // Phase A and phase B take turns, so in every cycle one of the two
    // registers feeds the dot unit and the other the adders.
    assign dot_valid      = product_dot | held_dot;
    assign dot_product    = held_dot ? held : product[HALF-1:0];
    assign update_valid   = product_update | held_update;
    assign update_dk      = held_update;
    assign update_bank    = held_update ? held_bank : product_bank;
    assign update_product = held_update ? held : product[HALF-1:0];

endmodule
