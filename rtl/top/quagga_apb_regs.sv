// ----------------------------------------------------------------------
// quagga_apb_regs.sv  APB registers and configuration handshake sender
// ----------------------------------------------------------------------

module quagga_apb_regs (
    input  logic        pclk,
    input  logic        prst,
    input  logic        scan_en,

    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    output logic        cfg_req,
    input  logic        cfg_ack,
    input  logic        config_taken,
    input  logic [19:0] status_held,
    output logic        apb_ready,

    output logic        mask_en,
    output logic [31:0] scale_c,
    output logic [31:0] scale_g,
    output logic [15:0] q_base,
    output logic [15:0] k_base
);

    // ------------------------------------------------------------------
    // Boundary registers
    // ------------------------------------------------------------------

    logic        bus_psel;
    logic        bus_penable;
    logic        bus_pwrite;
    logic [9:0]  bus_offset;
    logic [31:0] bus_pwdata;
    logic        bus_clk;

    always_ff @(posedge pclk) begin
        if (prst) begin
            bus_psel    <= 1'b0;
            bus_penable <= 1'b0;
        end else begin
            bus_psel    <= psel;
            bus_penable <= penable;
        end
    end

    quagga_clock_gate u_bus_gate (
        .clk       (pclk),
        .enable    (prst | psel),
        .scan_en   (scan_en),
        .gated_clk (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
        if (prst) begin
            bus_pwrite <= 1'b0;
            bus_offset <= '0;
            bus_pwdata <= '0;
        end else begin
            bus_pwrite <= pwrite;
            bus_offset <= paddr[11:2];
            bus_pwdata <= pwdata;
        end
    end

    // ------------------------------------------------------------------
    // Synchronizers from the clk domain
    // ------------------------------------------------------------------

    logic ack_sync;
    logic taken_sync;

    quagga_sync2 u_ack_sync (
        .clk      (pclk),
        .rst      (prst),
        .async_in (cfg_ack),
        .sync_out (ack_sync)
    );

    quagga_sync2 u_taken_sync (
        .clk      (pclk),
        .rst      (prst),
        .async_in (config_taken),
        .sync_out (taken_sync)
    );

    // ------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------

    localparam logic [9:0] OFFSET_CONTROL = 10'h000;
    localparam logic [9:0] OFFSET_SCALE_C = 10'h001;
    localparam logic [9:0] OFFSET_SCALE_G = 10'h002;
    localparam logic [9:0] OFFSET_Q_BASE  = 10'h003;
    localparam logic [9:0] OFFSET_K_BASE  = 10'h004;
    localparam logic [9:0] OFFSET_STATUS  = 10'h005;

    logic select_control;
    logic select_scale_c;
    logic select_scale_g;
    logic select_q_base;
    logic select_k_base;
    logic select_status;
    logic access_error;
    logic needs_handshake;

    assign select_control  = (bus_offset == OFFSET_CONTROL);
    assign select_scale_c  = (bus_offset == OFFSET_SCALE_C);
    assign select_scale_g  = (bus_offset == OFFSET_SCALE_G);
    assign select_q_base   = (bus_offset == OFFSET_Q_BASE);
    assign select_k_base   = (bus_offset == OFFSET_K_BASE);
    assign select_status   = (bus_offset == OFFSET_STATUS);
    assign access_error    = (bus_offset > OFFSET_STATUS) | (select_status & bus_pwrite);
    assign needs_handshake = ~access_error & (bus_pwrite | select_status);

    // ------------------------------------------------------------------
    // Transfer control
    // ------------------------------------------------------------------

    // A setup phase arms the control, so the access phase that the
    // boundary registers still show after a completed transfer is ignored.
    typedef enum logic [1:0] {
        IDLE    = 2'd0,
        WAITING = 2'd1,
        SENDING = 2'd2
    } apb_state_t;

    apb_state_t state;
    logic       armed;
    logic       access;
    logic       handshake_idle;
    logic       operation_start;
    logic       refresh_needed;
    logic       refresh_start;
    logic       handshake_done;
    logic       operation_done;
    logic       post_reset;

    assign access          = armed & bus_psel & bus_penable & (state == IDLE);
    assign handshake_idle  = ~cfg_req & ~ack_sync;
    assign operation_start = (state == WAITING) & handshake_idle;
    assign refresh_needed  = post_reset | ~taken_sync;
    assign refresh_start   = (state == IDLE) & ~access & handshake_idle & refresh_needed;
    assign handshake_done  = cfg_req & ack_sync;
    assign operation_done  = (state == SENDING) & handshake_done;

    always_ff @(posedge pclk) begin
        if (prst) begin
            armed <= 1'b0;
        end else if (bus_psel & ~bus_penable) begin
            armed <= 1'b1;
        end else if (access) begin
            armed <= 1'b0;
        end
    end

    always_ff @(posedge pclk) begin
        if (prst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (access & needs_handshake) begin
                        state <= WAITING;
                    end
                end
                WAITING: begin
                    if (handshake_idle) begin
                        state <= SENDING;
                    end
                end
                SENDING: begin
                    if (handshake_done) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Handshake sender
    // ------------------------------------------------------------------

    always_ff @(posedge pclk) begin
        if (prst) begin
            cfg_req <= 1'b0;
        end else if (operation_start | refresh_start) begin
            cfg_req <= 1'b1;
        end else if (handshake_done) begin
            cfg_req <= 1'b0;
        end
    end

    always_ff @(posedge pclk) begin
        if (prst) begin
            post_reset <= 1'b1;
        end else if (operation_start | refresh_start) begin
            post_reset <= 1'b0;
        end
    end

    always_ff @(posedge pclk) begin
        if (prst) begin
            apb_ready <= 1'b0;
        end else if (handshake_done) begin
            apb_ready <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------

    // A write lands when its handshake starts, so the set only changes
    // while the request is low.
    logic write_start;
    logic control_clk;
    logic scale_c_clk;
    logic scale_g_clk;
    logic q_base_clk;
    logic k_base_clk;

    assign write_start = operation_start & bus_pwrite;

    quagga_clock_gate u_control_gate (
        .clk       (pclk),
        .enable    (prst | (write_start & select_control)),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

    quagga_clock_gate u_scale_c_gate (
        .clk       (pclk),
        .enable    (prst | (write_start & select_scale_c)),
        .scan_en   (scan_en),
        .gated_clk (scale_c_clk)
    );

    quagga_clock_gate u_scale_g_gate (
        .clk       (pclk),
        .enable    (prst | (write_start & select_scale_g)),
        .scan_en   (scan_en),
        .gated_clk (scale_g_clk)
    );

    quagga_clock_gate u_q_base_gate (
        .clk       (pclk),
        .enable    (prst | (write_start & select_q_base)),
        .scan_en   (scan_en),
        .gated_clk (q_base_clk)
    );

    quagga_clock_gate u_k_base_gate (
        .clk       (pclk),
        .enable    (prst | (write_start & select_k_base)),
        .scan_en   (scan_en),
        .gated_clk (k_base_clk)
    );

    always_ff @(posedge control_clk) begin
        if (prst) begin
            mask_en <= 1'b1;
        end else begin
            mask_en <= bus_pwdata[0];
        end
    end

    always_ff @(posedge scale_c_clk) begin
        if (prst) begin
            scale_c <= 32'h3f80_0000;
        end else begin
            scale_c <= bus_pwdata;
        end
    end

    always_ff @(posedge scale_g_clk) begin
        if (prst) begin
            scale_g <= 32'h3f80_0000;
        end else begin
            scale_g <= bus_pwdata;
        end
    end

    always_ff @(posedge q_base_clk) begin
        if (prst) begin
            q_base <= '0;
        end else begin
            q_base <= bus_pwdata[15:0];
        end
    end

    always_ff @(posedge k_base_clk) begin
        if (prst) begin
            k_base <= '0;
        end else begin
            k_base <= bus_pwdata[15:0];
        end
    end

    // ------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------

    logic [31:0] register_value;
    logic [31:0] status_value;
    logic        direct_done;

    assign direct_done  = access & ~needs_handshake;
    assign status_value = {status_held[19:4], 12'd0, status_held[3:0]};

    always_comb begin
        register_value = '0;
        if (select_control) begin
            register_value = {31'd0, mask_en};
        end
        if (select_scale_c) begin
            register_value = scale_c;
        end
        if (select_scale_g) begin
            register_value = scale_g;
        end
        if (select_q_base) begin
            register_value = {16'd0, q_base};
        end
        if (select_k_base) begin
            register_value = {16'd0, k_base};
        end
    end

    // The status word is held by the clk side while its acknowledge is
    // high, and is taken here only in that window.
    always_ff @(posedge pclk) begin
        if (prst) begin
            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= '0;
        end else begin
            pready  <= direct_done | operation_done;
            pslverr <= direct_done & access_error;
            if (direct_done & ~access_error & ~bus_pwrite) begin
                prdata <= register_value;
            end else if (operation_done & ~bus_pwrite) begin
                prdata <= status_value;
            end else begin
                prdata <= '0;
            end
        end
    end

endmodule
