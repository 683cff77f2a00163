// ----------------------------------------------------------------------
// lane_adder.sv  Multiplier lane into an accumulate adder
// ----------------------------------------------------------------------

// The lane's FP32 form goes only to the b input of quagga_fadd.
module lane_adder_original (
    input  logic        clk,
    input  logic        rst,
    input  logic        enable,
    input  logic [15:0] x,
    input  logic [15:0] y,
    input  logic [31:0] accumulator,
    output logic [31:0] sum
);

    logic [31:0] product;

    quagga_tile_lane u_lane (
        .a           (x),
        .b           (y),
        .encode_fp32 (1'b1),
        .product     (product)
    );

    quagga_fadd u_fadd (
        .clk     (clk),
        .rst     (rst),
        .enable  (enable),
        .scan_en (1'b0),
        .a       (accumulator),
        .b       (product),
        .sum     (sum)
    );

endmodule

module lane_adder_mutant (
    input  logic        clk,
    input  logic        rst,
    input  logic        enable,
    input  logic [15:0] x,
    input  logic [15:0] y,
    input  logic [31:0] accumulator,
    output logic [31:0] sum
);

    logic [31:0] product;

    quagga_tile_lane_mutant u_lane (
        .a           (x),
        .b           (y),
        .encode_fp32 (1'b1),
        .product     (product)
    );

    quagga_fadd u_fadd (
        .clk     (clk),
        .rst     (rst),
        .enable  (enable),
        .scan_en (1'b0),
        .a       (accumulator),
        .b       (product),
        .sum     (sum)
    );

endmodule
