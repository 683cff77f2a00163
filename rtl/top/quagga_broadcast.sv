// ----------------------------------------------------------------------
// quagga_broadcast.sv  P and dS register towards the tiles
// ----------------------------------------------------------------------

module quagga_broadcast (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        stall,
    input  logic        load,
    input  logic [15:0] probability,
    input  logic [15:0] score_gradient,
    output logic        bc_valid,
    output logic [15:0] bc_p,
    output logic [15:0] bc_ds
);

    logic        valid_clk;
    logic        data_clk;
    logic [14:0] probability_magnitude;

    quagga_clock_gate u_valid_gate (
        .clk       (clk),
        .enable    (rst | ~stall),
        .scan_en   (scan_en),
        .gated_clk (valid_clk)
    );

    quagga_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (rst | (load & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always_ff @(posedge valid_clk) begin
        if (rst) begin
            bc_valid <= 1'b0;
        end else begin
            bc_valid <= load;
        end
    end

    always_ff @(posedge data_clk) begin
        if (rst) begin
            probability_magnitude <= 15'd0;
            bc_ds                 <= 16'd0;
        end else begin
            probability_magnitude <= probability[14:0];
            bc_ds                 <= score_gradient;
        end
    end

    // P is never negative.
    assign bc_p = {1'b0, probability_magnitude};

endmodule
