// ----------------------------------------------------------------------
// quagga_cfg_receiver.sv  Pending configuration set and status snapshot
// ----------------------------------------------------------------------

module quagga_cfg_receiver (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        cfg_req,
    output logic        cfg_ack,
    input  logic        apb_ready,
    input  logic        set_mask_en,
    input  logic [31:0] set_scale_c,
    input  logic [31:0] set_scale_g,
    input  logic [15:0] set_q_base,
    input  logic [15:0] set_k_base,

    input  logic        loaded,
    input  logic        protocol_error,
    input  logic        stall,
    input  logic [15:0] rows_done,
    output logic        config_taken,
    output logic [19:0] status_held,

    output logic        cfg_ready,
    output logic        cfg_mask_en,
    output logic [31:0] cfg_scale_c,
    output logic [31:0] cfg_scale_g,
    output logic [15:0] cfg_q_base,
    output logic [15:0] cfg_k_base
);

    // ------------------------------------------------------------------
    // Synchronizers from the pclk domain
    // ------------------------------------------------------------------

    logic req_sync;
    logic apb_ready_sync;

    // The request synchronizer has no reset, so that it follows the
    // request through a compute reset.
    quagga_sync2 u_req_sync (
        .clk      (clk),
        .rst      (1'b0),
        .async_in (cfg_req),
        .sync_out (req_sync)
    );

    quagga_sync2 u_apb_ready_sync (
        .clk      (clk),
        .rst      (rst),
        .async_in (apb_ready),
        .sync_out (apb_ready_sync)
    );

    // ------------------------------------------------------------------
    // Handshake receiver
    // ------------------------------------------------------------------

    // The set and the status word are both taken on the edge where the
    // acknowledge rises. The acknowledge and the status word keep their
    // state through a compute reset, so that a handshake that the
    // compute side has answered ends with the word that it returned: in
    // reset nothing is taken and the acknowledge can only fall, with the
    // request. A request that arrives in reset is taken after it.
    logic take;
    logic take_clk;

    assign take = req_sync & ~cfg_ack & ~rst;

    always_ff @(posedge clk) begin
        cfg_ack <= req_sync & (cfg_ack | ~rst);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            config_taken <= 1'b0;
        end else if (take) begin
            config_taken <= 1'b1;
        end
    end

    quagga_clock_gate u_take_gate (
        .clk       (clk),
        .enable    (rst | take),
        .scan_en   (scan_en),
        .gated_clk (take_clk)
    );

    always_ff @(posedge take_clk) begin
        if (rst) begin
            cfg_mask_en <= 1'b1;
            cfg_scale_c <= 32'h3f80_0000;
            cfg_scale_g <= 32'h3f80_0000;
            cfg_q_base  <= '0;
            cfg_k_base  <= '0;
        end else begin
            cfg_mask_en <= set_mask_en;
            cfg_scale_c <= set_scale_c;
            cfg_scale_g <= set_scale_g;
            cfg_q_base  <= set_q_base;
            cfg_k_base  <= set_k_base;
        end
    end

    // In reset the word stays while the acknowledge is high and is
    // cleared once it is low.
    always_ff @(posedge take_clk) begin
        if (take) begin
            status_held <= {rows_done, stall, protocol_error, config_taken, loaded};
        end else if (~cfg_ack) begin
            status_held <= '0;
        end
    end

    assign cfg_ready = config_taken & apb_ready_sync;

endmodule
