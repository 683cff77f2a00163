// ----------------------------------------------------------------------
// quagga_compute_checks.sv  Triple timing scoreboard of the compute path
// ----------------------------------------------------------------------

// Nothing here drives an output, so synthesis removes it with the
// assertions.
module quagga_compute_checks (
    input  logic       clk,
    input  logic       rst,
    input  logic       port_reset,
    input  logic       stall,
    input  logic       cmd_valid,
    input  logic       cmd_phase_b,
    input  logic [7:0] cmd_addr,
    input  logic       cmd_bank,
    input  logic [7:0] part_valid,
    input  logic       bc_valid,
    input  logic       kv_bank_release,
    input  logic       kv_bank_release_bank,
    input  logic       acc_done,
    input  logic       acc_done_bank,
    input  logic       block_reads_done
);

    // ------------------------------------------------------------------
    // Edges counted from the phase A command register
    // ------------------------------------------------------------------

    // The dK update at edge 2t + 31 is 34 edges after the phase A command
    // and 32 after the phase A SRAM read.
    localparam int ENTRIES          = 32;
    localparam int PARTIAL_S_EDGE   = 7;
    localparam int PARTIAL_DP_EDGE  = 8;
    localparam int RELEASE_EDGE     = 4;
    localparam int PHASE_B_EDGE     = 27;
    localparam int BROADCAST_EDGE   = 28;
    localparam int READS_DONE_EDGE  = 30;
    localparam int DK_UPDATE_EDGE   = 34;
    localparam int SLOT_EDGES       = 2;

    // ------------------------------------------------------------------
    // Free edges and the triples in flight
    // ------------------------------------------------------------------

    // A register of the frozen pipeline takes a new value only in a cycle
    // that follows a cycle without stall.
    logic                     fresh;
    logic                     stall_before;
    logic [15:0]              free_edges;
    logic [ENTRIES-1:0]       entry_valid;
    logic [ENTRIES-1:0][7:0]  entry_address;
    logic [ENTRIES-1:0]       entry_bank;
    logic [ENTRIES-1:0][15:0] entry_edge;
    logic [4:0]               write_index;
    logic                     issue_a;
    logic [15:0]              last_issue_edge;
    logic                     issued_before;

    assign fresh   = !stall_before;
    assign issue_a = fresh && cmd_valid && !cmd_phase_b;

    always_ff @(posedge clk) begin
        if (rst) begin
            stall_before    <= 1'b0;
            free_edges      <= 16'd0;
            entry_valid     <= '0;
            entry_address   <= '0;
            entry_bank      <= '0;
            entry_edge      <= '0;
            write_index     <= 5'd0;
            last_issue_edge <= 16'd0;
            issued_before   <= 1'b0;
        end else begin
            stall_before <= stall;
            free_edges   <= free_edges + 16'(!stall);
            for (int index = 0; index < ENTRIES; index++) begin
                if (fresh && entry_valid[index]
                    && (16'(free_edges - entry_edge[index]) == 16'(DK_UPDATE_EDGE))) begin
                    entry_valid[index] <= 1'b0;
                end
            end
            if (issue_a) begin
                entry_valid[write_index]   <= 1'b1;
                entry_address[write_index] <= cmd_addr;
                entry_bank[write_index]    <= cmd_bank;
                entry_edge[write_index]    <= free_edges;
                write_index                <= write_index + 5'd1;
                last_issue_edge            <= free_edges;
                issued_before              <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Events due in this cycle
    // ------------------------------------------------------------------

    logic       due_partial_s;
    logic       due_partial_dp;
    logic       due_phase_b;
    logic [7:0] due_phase_b_address;
    logic       due_phase_b_bank;
    logic       due_broadcast;
    logic       due_release;
    logic       due_release_bank;
    logic       due_last_read;
    logic       due_dk_update;
    logic       due_dk_update_bank;
    logic       slot_taken;

    always_comb begin
        due_partial_s       = 1'b0;
        due_partial_dp      = 1'b0;
        due_phase_b         = 1'b0;
        due_phase_b_address = 8'd0;
        due_phase_b_bank    = 1'b0;
        due_broadcast       = 1'b0;
        due_release         = 1'b0;
        due_release_bank    = 1'b0;
        due_last_read       = 1'b0;
        due_dk_update       = 1'b0;
        due_dk_update_bank  = 1'b0;
        slot_taken          = 1'b0;
        for (int index = 0; index < ENTRIES; index++) begin
            automatic logic [15:0] age  = 16'(free_edges - entry_edge[index]);
            automatic logic        last = (entry_address[index] == 8'hff);
            if (entry_valid[index]) begin
                if (age == 16'(PARTIAL_S_EDGE)) begin
                    due_partial_s = 1'b1;
                end
                if (age == 16'(PARTIAL_DP_EDGE)) begin
                    due_partial_dp = 1'b1;
                end
                if (age == 16'(PHASE_B_EDGE)) begin
                    due_phase_b         = 1'b1;
                    due_phase_b_address = entry_address[index];
                    due_phase_b_bank    = entry_bank[index];
                end
                if (age == 16'(BROADCAST_EDGE)) begin
                    due_broadcast = 1'b1;
                end
                if ((age == 16'(RELEASE_EDGE)) && last) begin
                    due_release      = 1'b1;
                    due_release_bank = entry_bank[index];
                end
                if ((age == 16'(READS_DONE_EDGE)) && last) begin
                    due_last_read = 1'b1;
                end
                if ((age == 16'(DK_UPDATE_EDGE)) && last) begin
                    due_dk_update      = 1'b1;
                    due_dk_update_bank = entry_bank[index];
                end
                if (index == 32'(write_index)) begin
                    slot_taken = 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Arming
    // ------------------------------------------------------------------

    // From a random start state the reset pipeline can read low before the
    // port's reset has reached it, so the checks wait for the pipelined
    // reset to follow a reset seen at the port.
    logic armed;

    always_ff @(posedge clk) begin
        if (port_reset) begin
            armed <= 1'b0;
        end else if (rst) begin
            armed <= 1'b1;
        end
    end

    logic checks_off;

    assign checks_off = (rst !== 1'b0) || (port_reset !== 1'b0) || (armed !== 1'b1);

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    a_scoreboard_room: assert property (@(posedge clk) disable iff (checks_off)
        issue_a |-> !slot_taken)
        else $error("more triples in flight than the scoreboard holds");

    a_phase_b_edge: assert property (@(posedge clk) disable iff (checks_off)
        fresh |-> ((cmd_valid && cmd_phase_b) == due_phase_b))
        else $error("phase B command not 27 edges after its phase A command");

    a_phase_b_row: assert property (@(posedge clk) disable iff (checks_off)
        (fresh && due_phase_b) |-> ((cmd_addr == due_phase_b_address) && (cmd_bank == due_phase_b_bank)))
        else $error("phase B command names another row or bank than its phase A command");

    a_partial_s: assert property (@(posedge clk) disable iff (checks_off)
        due_partial_s |-> (part_valid == 8'hff))
        else $error("tile s partials missing at edge 2t + 4");

    a_partial_idle: assert property (@(posedge clk) disable iff (checks_off)
        (!due_partial_s && !due_partial_dp) |-> (part_valid == 8'h00))
        else $error("tile partial outside the slot of a triple");

    a_broadcast_edge: assert property (@(posedge clk) disable iff (checks_off)
        fresh |-> (bc_valid == due_broadcast))
        else $error("broadcast not 28 edges after the phase A command");

    a_slot_spacing: assert property (@(posedge clk) disable iff (checks_off)
        (issue_a && issued_before) |-> (16'(free_edges - last_issue_edge) >= 16'(SLOT_EDGES)))
        else $error("phase A commands closer than one slot");

    a_release_edge: assert property (@(posedge clk) disable iff (checks_off)
        kv_bank_release == (fresh && due_release))
        else $error("K/V bank release not at the last phase A products");

    a_release_bank: assert property (@(posedge clk) disable iff (checks_off)
        kv_bank_release |-> (kv_bank_release_bank == due_release_bank))
        else $error("K/V bank release names the wrong bank");

    a_dk_latency: assert property (@(posedge clk) disable iff (checks_off)
        acc_done == (fresh && due_dk_update))
        else $error("accumulator done not 32 edges after the last phase A read");

    a_dk_bank: assert property (@(posedge clk) disable iff (checks_off)
        acc_done |-> (acc_done_bank == due_dk_update_bank))
        else $error("accumulator done names the wrong bank");

    a_reads_done_edge: assert property (@(posedge clk) disable iff (checks_off)
        block_reads_done |-> (fresh && due_last_read))
        else $error("block reads done not at the load of the last phase B operands");

endmodule
