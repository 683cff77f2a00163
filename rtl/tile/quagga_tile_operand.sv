// ----------------------------------------------------------------------
// quagga_tile_operand.sv  Read commands, operand and broadcast registers
// ----------------------------------------------------------------------

module quagga_tile_operand (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         stall,
    input  logic         cmd_valid,
    input  logic         cmd_phase_b,
    input  logic [7:0]   cmd_addr,
    input  logic         cmd_bank,
    input  logic         bc_valid,
    input  logic [15:0]  bc_p,
    input  logic [15:0]  bc_ds,
    output logic         read,
    output logic [7:0]   read_address,
    input  logic [255:0] read_data,
    output logic [255:0] operand,
    output logic         operand_valid,
    output logic         operand_phase_b,
    output logic         operand_bank,
    output logic [3:0]   operand_select,
    output logic [15:0]  broadcast_p,
    output logic [15:0]  broadcast_ds,
    output logic [1:0]   key_value_busy,
    output logic [1:0]   update_busy
);

    // ------------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------------

    logic valid_clk;
    logic address_valid;
    logic read_valid;

    quagga_clock_gate u_valid_gate (
        .clk       (clk),
        .enable    (rst | ~stall),
        .scan_en   (scan_en),
        .gated_clk (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
        if (rst) begin
            address_valid <= 1'b0;
            read_valid    <= 1'b0;
            operand_valid <= 1'b0;
        end else begin
            address_valid <= cmd_valid;
            read_valid    <= address_valid;
            operand_valid <= read_valid;
        end
    end

    // ------------------------------------------------------------------
    // Address register
    // ------------------------------------------------------------------

    logic       address_clk;
    logic [7:0] address_row;
    logic       address_phase_b;
    logic       address_bank;

    quagga_clock_gate u_address_gate (
        .clk       (clk),
        .enable    (rst | (cmd_valid & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk) begin
        if (rst) begin
            address_row     <= '0;
            address_phase_b <= 1'b0;
            address_bank    <= 1'b0;
        end else begin
            address_row     <= cmd_addr;
            address_phase_b <= cmd_phase_b;
            address_bank    <= cmd_bank;
        end
    end

    // ------------------------------------------------------------------
    // Read stage tags
    // ------------------------------------------------------------------

    logic       read_clk;
    logic [7:0] read_row;
    logic       read_phase_b;
    logic       read_bank;

    quagga_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (rst | (address_valid & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (rst) begin
            read_row     <= '0;
            read_phase_b <= 1'b0;
            read_bank    <= 1'b0;
        end else begin
            read_row     <= address_row;
            read_phase_b <= address_phase_b;
            read_bank    <= address_bank;
        end
    end

    // ------------------------------------------------------------------
    // SRAM read port
    // ------------------------------------------------------------------

    // A stall freezes the address register one read ahead of the operand
    // register, so while stalled the SRAM reads the row of the read stage
    // again and the operand register takes that row's word on release.
    // The stall reaches the address and chip enable through one mux, which
    // leaves more slack than its clock-gate enables and costs 8 flops
    // where a held copy of the word would cost 256.
    assign read         = stall ? read_valid : address_valid;
    assign read_address = stall ? read_row   : address_row;

    // ------------------------------------------------------------------
    // Multiplier operand selects
    // ------------------------------------------------------------------

    // Registered one-hot selects, so that no decode sits in front of the
    // multipliers. Bit 0 swaps q and do between the lane halves for phase
    // B, bits 1 and 2 take key/value bank 0 or 1, bit 3 takes P and dS.
    logic [3:0] next_select;

    always_comb begin
        next_select = '0;
        if (read_valid) begin
            next_select[0] = read_phase_b;
            next_select[1] = !read_phase_b && !read_bank;
            next_select[2] = !read_phase_b && read_bank;
            next_select[3] = read_phase_b;
        end
    end

    always_ff @(posedge valid_clk) begin
        if (rst) begin
            operand_select <= '0;
        end else begin
            operand_select <= next_select;
        end
    end

    // ------------------------------------------------------------------
    // Operand register
    // ------------------------------------------------------------------

    logic operand_clk;

    quagga_clock_gate u_operand_gate (
        .clk       (clk),
        .enable    (rst | (read_valid & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        if (rst) begin
            operand         <= '0;
            operand_phase_b <= 1'b0;
            operand_bank    <= 1'b0;
        end else begin
            operand         <= read_data;
            operand_phase_b <= read_phase_b;
            operand_bank    <= read_bank;
        end
    end

    // ------------------------------------------------------------------
    // Broadcast register
    // ------------------------------------------------------------------

    logic broadcast_clk;

    quagga_clock_gate u_broadcast_gate (
        .clk       (clk),
        .enable    (rst | (bc_valid & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (broadcast_clk)
    );

    always_ff @(posedge broadcast_clk) begin
        if (rst) begin
            broadcast_p  <= '0;
            broadcast_ds <= '0;
        end else begin
            broadcast_p  <= bc_p;
            broadcast_ds <= bc_ds;
        end
    end

    // ------------------------------------------------------------------
    // Banks in use
    // ------------------------------------------------------------------

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            key_value_busy[bank] = (address_valid && !address_phase_b && (address_bank == bank[0]))
                                || (read_valid && !read_phase_b && (read_bank == bank[0]))
                                || (operand_valid && !operand_phase_b && (operand_bank == bank[0]));
            update_busy[bank]    = (address_valid && address_phase_b && (address_bank == bank[0]))
                                || (read_valid && read_phase_b && (read_bank == bank[0]))
                                || (operand_valid && operand_phase_b && (operand_bank == bank[0]));
        end
    end

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // A random start state can hold the reset low before the block's
    // reset has reached this level, so the checks wait until the reset
    // has been seen for four cycles in a row.
    logic [2:0] reset_cycles = 3'd0;

    always_ff @(posedge clk) begin
        if (reset_cycles != 3'd4) begin
            reset_cycles <= rst ? reset_cycles + 3'd1 : 3'd0;
        end
    end

    // Row on the SRAM output, for the check that every operand belongs to
    // the row commanded for it
    logic       delivered;
    logic [7:0] delivered_row;

    always_ff @(posedge clk) begin
        delivered     <= read;
        delivered_row <= read_address;
    end

    // The two lane halves and the one-cycle product hold rely on phase A
    // and phase B commands taking turns.
    commands_alternate_phases : assert property (
        @(posedge clk) disable iff ((rst !== 1'b0) || (reset_cycles != 3'd4))
        !(cmd_valid && !stall && address_valid && (cmd_phase_b == address_phase_b))
    );

    operand_of_commanded_row : assert property (
        @(posedge clk) disable iff ((rst !== 1'b0) || (reset_cycles != 3'd4))
        !(read_valid && !stall && !(delivered && (delivered_row == read_row)))
    );

    operand_loads_known_data : assert property (
        @(posedge clk) disable iff ((rst !== 1'b0) || (reset_cycles != 3'd4))
        !(read_valid && !stall && $isunknown(read_data))
    );

endmodule
