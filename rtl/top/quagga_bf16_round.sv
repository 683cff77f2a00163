// ----------------------------------------------------------------------
// quagga_bf16_round.sv  FP32 to BF16, nearest even
// ----------------------------------------------------------------------

module quagga_bf16_round (
    input  logic [31:0] value,
    output logic [15:0] rounded
);

    logic [7:0]  exponent;
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic [15:0] incremented;

    assign exponent = value[30:23];
    assign guard    = value[15];
    assign sticky   = (value[14:0] != 15'd0);
    assign round_up = guard && (sticky || value[16]);

    // A carry out of the significand moves into the exponent, and from the
    // largest exponent it leaves infinity.
    assign incremented = value[31:16] + 16'(round_up);

    always_comb begin
        if ((exponent == 8'hff) && (value[22:0] != 23'd0)) begin
            rounded = 16'h7fc0;
        end else if (exponent == 8'hff) begin
            rounded = value[31:16];
        end else if (exponent == 8'd0) begin
            rounded = 16'h0000;
        end else begin
            rounded = incremented;
        end
    end

endmodule
