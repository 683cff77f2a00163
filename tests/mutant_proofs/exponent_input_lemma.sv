// ----------------------------------------------------------------------
// exponent_input_lemma.sv  Softmax exponent input register, two enables
// ----------------------------------------------------------------------

// The slot and records 8 and 9 follow quagga_scheduler, and the
// subtractor's stage register holds free data. EVERY_EDGE at 1 compares
// the two registers at every edge, which must fail.
module exponent_input_lemma #(
    parameter bit EVERY_EDGE = 1'b0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        stall,
    input  logic        record_in,
    input  logic [31:0] sum_data
);

    // ------------------------------------------------------------------
    // Slot and records
    // ------------------------------------------------------------------

    logic slot;
    logic record_8;
    logic record_9;

    always_ff @(posedge clk) begin
        if (rst) begin
            slot     <= 1'b0;
            record_8 <= 1'b0;
            record_9 <= 1'b0;
        end else if (~stall) begin
            slot <= ~slot;
            if (~slot) begin
                record_8 <= record_in;
                record_9 <= record_8;
            end
        end
    end

    logic stage_17;
    logic stage_18;
    logic stage_19;

    assign stage_17 = record_8 & ~slot;
    assign stage_18 = record_9 & slot;
    assign stage_19 = record_9 & ~slot;

    // ------------------------------------------------------------------
    // Subtractor stage and exponent input registers
    // ------------------------------------------------------------------

    logic [31:0] subtract_stage;
    logic [31:0] exponent_original;
    logic [31:0] exponent_mutant;

    always_ff @(posedge clk) begin
        if (rst | (stage_17 & ~stall)) begin
            subtract_stage <= sum_data;
        end

        if (rst) begin
            exponent_original <= 32'd0;
        end else if (stage_18 & ~stall) begin
            exponent_original <= subtract_stage;
        end

        if (rst) begin
            exponent_mutant <= 32'd0;
        end else begin
            exponent_mutant <= subtract_stage;
        end
    end

    // ------------------------------------------------------------------
    // Equal wherever exp2 takes its input
    // ------------------------------------------------------------------

    logic first = 1'b1;
    logic exp2_load;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    assign exp2_load = EVERY_EDGE | (stage_19 & ~stall & ~rst);

    always_comb begin
        if (first) begin
            assume (rst);
        end else if (exp2_load) begin
            assert (exponent_original == exponent_mutant);
        end
    end

endmodule
