// ----------------------------------------------------------------------
// quagga_abw_scan_tb.sv  Scan shift through every chain of the block
// ----------------------------------------------------------------------

module quagga_abw_scan_tb;

    timeunit 1ps;
    timeprecision 1ps;

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------

    localparam int  CHAINS       = 64;
    localparam int  MAX_LENGTH   = 1000;
    localparam int  MIN_WINDOW   = 256;
    localparam int  MIN_COMPARED = 64;
    localparam int  REPORT_LIMIT = 3;
    localparam time CLK_HALF     = 5000ps;
    localparam time PCLK_HALF    = 6500ps;

    // ------------------------------------------------------------------
    // Block in shift mode with every functional input held low
    // ------------------------------------------------------------------

    logic               clk     = 1'b0;
    logic               pclk    = 1'b0;
    logic [CHAINS-1:0]  scan_in = '0;
    logic [CHAINS-1:0]  scan_out;

    logic               ql_ready;
    logic               kv_ready;
    logic               gr_valid;
    logic [255:0]       gr_data;
    logic               gr_last;
    logic               sg_valid;
    logic [63:0]        sg_data;
    logic [31:0]        prdata;
    logic               pready;
    logic               pslverr;

    quagga_abw dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .pclk         (pclk),
        .presetn      (1'b1),
        .ql_valid     (1'b0),
        .ql_ready     (ql_ready),
        .ql_data      (512'd0),
        .ql_addr      (11'd0),
        .ql_last      (1'b0),
        .kv_valid     (1'b0),
        .kv_ready     (kv_ready),
        .kv_data      (256'd0),
        .kv_first     (1'b0),
        .kv_block_end (1'b0),
        .kv_last      (1'b0),
        .gr_valid     (gr_valid),
        .gr_ready     (1'b0),
        .gr_data      (gr_data),
        .gr_last      (gr_last),
        .sg_valid     (sg_valid),
        .sg_data      (sg_data),
        .sg_credit    (1'b0),
        .psel         (1'b0),
        .penable      (1'b0),
        .pwrite       (1'b0),
        .paddr        (12'd0),
        .pwdata       (32'd0),
        .prdata       (prdata),
        .pready       (pready),
        .pslverr      (pslverr),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // The two clocks run at different periods, so that a chain shifted
    // by the wrong clock cannot line up with its expected length.
    always #CLK_HALF  clk  = ~clk;
    always #PCLK_HALF pclk = ~pclk;

    // ------------------------------------------------------------------
    // Chains and their clocks
    // ------------------------------------------------------------------

    // +lengthN=L gives the flops found on chain N in the netlist, as far
    // as the chain could be followed there. +pclk_chains=HEX marks the
    // chains whose flops are clocked by pclk.
    int                length   [CHAINS];
    logic [CHAINS-1:0] on_pclk;
    logic              sent     [CHAINS][$];
    logic              received [CHAINS][$];
    int                longest;
    int                cycles;
    int                failed;

    task automatic read_chains();
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $fatal(1, "scan shift FAIL: no +length%0d given", chain);
            end
            longest = (length[chain] > longest) ? length[chain] : longest;
        end
        if (!$value$plusargs("pclk_chains=%h", on_pclk)) begin
            $fatal(1, "scan shift FAIL: no +pclk_chains given");
        end
        longest = (longest > MAX_LENGTH) ? MAX_LENGTH : longest;
        cycles  = longest + ((longest > MIN_WINDOW) ? longest : MIN_WINDOW);
    endtask

    // ------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------

    // Each chain is sampled and driven on the falling edge of its own
    // clock. The output sampled at edge n holds the bit sent at edge
    // n - length.
    task automatic shift(input bit pclk_domain);
        for (int edge_count = 0; edge_count < cycles; edge_count++) begin
            if (pclk_domain) @(negedge pclk);
            else             @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (on_pclk[chain] == pclk_domain) begin
                    received[chain].push_back(scan_out[chain]);
                    scan_in[chain] = 1'($urandom_range(1, 0));
                    sent[chain].push_back(scan_in[chain]);
                end
            end
        end
    endtask

    // First delay at which the output repeats the input over every
    // compared edge, or 0
    function automatic int measured_length(int chain);
        for (int delay = 1; delay <= cycles - MIN_COMPARED; delay++) begin
            bit same = 1'b1;
            for (int edge_count = delay; edge_count < cycles && same; edge_count++) begin
                same = (received[chain][edge_count] === sent[chain][edge_count - delay]);
            end
            if (same) return delay;
        end
        return 0;
    endfunction

    // ------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------

    initial begin
        read_chains();
        fork
            shift(1'b0);
            shift(1'b1);
        join

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int    measured;
            int    wrong;
            string verdict;
            measured = measured_length(chain);
            wrong = 0;
            if (length[chain] > 0) begin
                for (int edge_count = length[chain]; edge_count < cycles; edge_count++) begin
                    if (received[chain][edge_count] !== sent[chain][edge_count - length[chain]]) begin
                        wrong++;
                        if (wrong <= REPORT_LIMIT) begin
                            $display("scan_out[%0d] is %b at edge %0d, expected %b", chain,
                                     received[chain][edge_count], edge_count,
                                     sent[chain][edge_count - length[chain]]);
                        end
                    end
                end
            end
            if (measured == 0)                     verdict = "FAIL open";
            else if (length[chain] < 1)            verdict = "FAIL no flops";
            else if (length[chain] > MAX_LENGTH)   verdict = $sformatf("FAIL over %0d flops", MAX_LENGTH);
            else if (measured != length[chain])    verdict = "FAIL length";
            else if (wrong)                        verdict = "FAIL bits wrong";
            else                                   verdict = "ok";
            $display("chain %0d: %s, netlist %0d flops, shifted %0d, %0d bits wrong, %s",
                     chain, on_pclk[chain] ? "pclk" : "clk", length[chain], measured, wrong, verdict);
            failed += (verdict != "ok");
        end

        if (failed) begin
            $error("scan shift FAIL: %0d of %0d chains, %0d edges", failed, CHAINS, cycles);
        end else begin
            $display("scan shift PASS: %0d chains, %0d edges", CHAINS, cycles);
        end
        $finish;
    end

endmodule
