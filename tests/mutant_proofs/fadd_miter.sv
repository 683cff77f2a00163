// ----------------------------------------------------------------------
// fadd_miter.sv  FP32 adder against its mutated copy
// ----------------------------------------------------------------------

module fadd_miter (
    input  logic        clk,
    input  logic        rst,
    input  logic        enable,
    input  logic        scan_en,
    input  logic [31:0] a,
    input  logic [31:0] b
);

    logic [31:0] sum_original;
    logic [31:0] sum_mutant;

    quagga_fadd u_original (
        .clk     (clk),
        .rst     (rst),
        .enable  (enable),
        .scan_en (scan_en),
        .a       (a),
        .b       (b),
        .sum     (sum_original)
    );

    quagga_fadd_mutant u_mutant (
        .clk     (clk),
        .rst     (rst),
        .enable  (enable),
        .scan_en (scan_en),
        .a       (a),
        .b       (b),
        .sum     (sum_mutant)
    );

    // Reset in the first cycle
    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    always_comb begin
        if (first) begin
            assume (rst);
        end else begin
            assert (sum_original == sum_mutant);
        end
    end

endmodule
