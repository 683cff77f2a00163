// ----------------------------------------------------------------------
// quagga_tile_scan_tb.sv  Scan shift through every chain of the tile
// ----------------------------------------------------------------------

module quagga_tile_scan_tb;

    timeunit 1ps;
    timeprecision 1ps;

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------

    localparam int  CHAINS       = 6;
    localparam int  MAX_LENGTH   = 1000;
    localparam int  PASSES       = 3;
    localparam int  REPORT_LIMIT = 3;
    localparam time CLK_HALF     = 5000ps;

    // ------------------------------------------------------------------
    // Tile with every functional input held low
    // ------------------------------------------------------------------

    logic               clk = 1'b0;
    logic [CHAINS-1:0]  scan_in = '0;
    logic [CHAINS-1:0]  scan_out;
    logic               part_valid;
    logic [31:0]        part_data;
    logic [63:0]        drain_data;

    quagga_tile dut (
        .clk         (clk),
        .rst         (1'b0),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .tile_id     (3'd0),
        .stall       (1'b0),
        .wb_valid    (1'b0),
        .wb_kind     (3'd0),
        .wb_tiles    (8'd0),
        .wb_bank     (1'b0),
        .wb_addr     (8'd0),
        .wb_data     (256'd0),
        .cmd_valid   (1'b0),
        .cmd_phase_b (1'b0),
        .cmd_addr    (8'd0),
        .cmd_bank    (1'b0),
        .bc_valid    (1'b0),
        .bc_p        (16'd0),
        .bc_ds       (16'd0),
        .part_valid  (part_valid),
        .part_data   (part_data),
        .drain_valid (1'b0),
        .drain_tile  (3'd0),
        .drain_bank  (1'b0),
        .drain_word  (3'd0),
        .drain_data  (drain_data)
    );

    always #CLK_HALF clk = ~clk;

    // ------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------

    // Each chain must repeat its scan input unchanged after exactly as
    // many cycles as it has flops (+length0=N and so on).
    int   length [CHAINS];
    logic sent   [CHAINS][$];
    int   compared [CHAINS];
    int   failed   [CHAINS];
    int   longest;
    int   cycles;
    int   errors;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $fatal(1, "scan shift FAIL: no +length%0d given", chain);
            end
            if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $fatal(1, "scan shift FAIL: chain %0d of %0d flops", chain, length[chain]);
            end
            longest = (length[chain] > longest) ? length[chain] : longest;
            compared[chain] = 0;
            failed[chain] = 0;
        end
        cycles = PASSES * longest;
        errors = 0;

        // After edge n the output holds the bit sent for edge
        // n - length + 1, so it is checked before the next edge.
        for (int edge_count = 0; edge_count < cycles; edge_count++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edge_count >= length[chain]) begin
                    logic expected;
                    expected = sent[chain][edge_count - length[chain]];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        failed[chain]++;
                        if (failed[chain] <= REPORT_LIMIT) begin
                            $error("scan_out[%0d] is %b after %0d cycles, expected %b",
                                   chain, scan_out[chain], edge_count, expected);
                        end
                    end
                end
                scan_in[chain] = $urandom_range(1, 0);
                sent[chain].push_back(scan_in[chain]);
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d wrong",
                     chain, length[chain], compared[chain], failed[chain]);
            errors += failed[chain];
        end
        if (errors) begin
            $error("scan shift FAIL: %0d bits wrong", errors);
        end else begin
            $display("scan shift PASS: %0d chains, %0d cycles", CHAINS, cycles);
        end
        $finish;
    end

endmodule
