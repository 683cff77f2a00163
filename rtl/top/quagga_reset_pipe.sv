// ----------------------------------------------------------------------
// quagga_reset_pipe.sv  Reset edge register and distribution stages
// ----------------------------------------------------------------------

module quagga_reset_pipe #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic reset_n,
    output logic reset_early,
    output logic reset
);

    logic [STAGES-1:0] stage;

    // Edge register
    always_ff @(posedge clk) begin
        stage[0] <= ~reset_n;
    end

    // Distribution registers
    for (genvar k = 1; k < STAGES; k++) begin : g_stage
        always_ff @(posedge clk) begin
            stage[k] <= stage[k-1];
        end
    end

    assign reset_early = stage[0];
    assign reset       = stage[STAGES-1];

endmodule
