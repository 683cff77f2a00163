// ----------------------------------------------------------------------
// quagga_reset_xcheck_tb.sv  Four-state reset check of the block outputs
// ----------------------------------------------------------------------

module quagga_reset_xcheck_tb;

    timeunit 1ps;
    timeprecision 1ps;

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------

    localparam time CLK_HIGH         = 556ps;
    localparam time CLK_LOW          = 555ps;
    localparam time PCLK_HALF        = 5000ps;
    localparam time PCLK_OFFSET      = 3737ps;

    // Reset stages from each reset port to the port logic
    localparam int  CLK_DEPTH        = 2;
    localparam int  PCLK_DEPTH       = 1;

    localparam int  CLK_RESET_EDGES  = 16;
    localparam int  PCLK_RESET_EDGES = 4;
    localparam int  IDLE_EDGES       = 300;
    localparam int  TRAFFIC_EDGES    = 20000;
    localparam int  APB_WAIT_EDGES   = 200;
    localparam int  GR_ROW_BEATS     = 16;
    localparam int  SG_ROW_BEATS     = 64;
    localparam int  SG_DEPTH         = 8;
    localparam int  APB_ACCESSES     = 6;
    localparam int  APB_SLAVE_ERRORS = 2;
    localparam int  REPORT_LIMIT     = 3;

    // ------------------------------------------------------------------
    // Block under test
    // ------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         presetn = 1'b0;

    logic         ql_valid = 1'b0;
    logic         ql_ready;
    logic [511:0] ql_data = '0;
    logic [10:0]  ql_addr = '0;
    logic         ql_last = 1'b0;

    logic         kv_valid = 1'b0;
    logic         kv_ready;
    logic [255:0] kv_data = '0;
    logic         kv_first = 1'b0;
    logic         kv_block_end = 1'b0;
    logic         kv_last = 1'b0;

    logic         gr_valid;
    logic         gr_ready = 1'b0;
    logic [255:0] gr_data;
    logic         gr_last;

    logic         sg_valid;
    logic [63:0]  sg_data;
    logic         sg_credit = 1'b0;

    logic         psel = 1'b0;
    logic         penable = 1'b0;
    logic         pwrite = 1'b0;
    logic [11:0]  paddr = '0;
    logic [31:0]  pwdata = '0;
    logic [31:0]  prdata;
    logic         pready;
    logic         pslverr;

    logic         scan_en = 1'b0;
    logic [63:0]  scan_in = '0;
    logic [63:0]  scan_out;

    quagga_abw dut (.*);

    // ------------------------------------------------------------------
    // Clocks, asynchronous to each other
    // ------------------------------------------------------------------

    initial begin
        forever begin
            #CLK_LOW  clk = 1'b1;
            #CLK_HIGH clk = 1'b0;
        end
    end

    initial begin
        #PCLK_OFFSET;
        forever begin
            pclk = 1'b1;
            #PCLK_HALF pclk = 1'b0;
            #PCLK_HALF;
        end
    end

    // ------------------------------------------------------------------
    // Result counters
    // ------------------------------------------------------------------

    int  unknown_errors;
    int  reset_errors;
    int  run_errors;
    int  reports[string];
    int  clk_edges;
    int  pclk_edges;
    int  clk_checked;
    int  pclk_checked;
    int  clk_low_checked;
    int  pclk_low_checked;
    int  gr_beats;
    int  sg_beats;
    int  apb_transfers;
    int  apb_errors_seen;
    int  credits_owed;
    int  start_unknown;

    string phase = "reset";

    function automatic void report_unknown(string port, logic [255:0] value, int edge_number,
                                           string clock_name);
        unknown_errors++;
        if (reports[port] < REPORT_LIMIT) begin
            reports[port]++;
            $error("X check: %s is %0h at %s edge %0d (%0t ps, %s phase)", port, value,
                   clock_name, edge_number, $time, phase);
        end
    endfunction

    function automatic void report_not_low(string port, int edge_number, string clock_name);
        reset_errors++;
        if (reports[port] < REPORT_LIMIT) begin
            reports[port]++;
            $error("reset check: %s is not low at %s edge %0d (%0t ps) while its port is in reset",
                   port, clock_name, edge_number, $time);
        end
    endfunction

    // ------------------------------------------------------------------
    // clk domain checks
    // ------------------------------------------------------------------

    // Edges are counted from the first one that samples rst_n low. The
    // port registers take the distributed reset on the edge after it
    // arrives, so a port is low from edge CLK_DEPTH + 2 up to CLK_DEPTH
    // edges after the first edge that samples rst_n high. Before that
    // window a port may still hold its unknown start value.
    int clk_release_edge;

    always @(posedge clk) begin
        automatic bit in_window;
        automatic bit settled;

        clk_edges++;
        if (rst_n === 1'b1 && clk_release_edge == 0) begin
            clk_release_edge = clk_edges;
        end
        in_window = (clk_edges >= CLK_DEPTH + 2)
                 && (clk_release_edge == 0 || clk_edges <= clk_release_edge + CLK_DEPTH);
        settled   = (clk_release_edge != 0) && (clk_edges > clk_release_edge + CLK_DEPTH);

        if (!in_window && !settled) begin
            start_unknown += $countbits({ql_ready, kv_ready, gr_valid, gr_last, sg_valid}, 1'bx, 1'bz);
        end else begin
            clk_checked++;
            if ($isunknown(ql_ready)) report_unknown("ql_ready", ql_ready, clk_edges, "clk");
            if ($isunknown(kv_ready)) report_unknown("kv_ready", kv_ready, clk_edges, "clk");
            if ($isunknown(gr_valid)) report_unknown("gr_valid", gr_valid, clk_edges, "clk");
            if ($isunknown(gr_last))  report_unknown("gr_last", gr_last, clk_edges, "clk");
            if ($isunknown(sg_valid)) report_unknown("sg_valid", sg_valid, clk_edges, "clk");
        end

        if (in_window) begin
            clk_low_checked++;
            if (ql_ready === 1'b1) report_not_low("ql_ready", clk_edges, "clk");
            if (kv_ready === 1'b1) report_not_low("kv_ready", clk_edges, "clk");
            if (gr_valid === 1'b1) report_not_low("gr_valid", clk_edges, "clk");
            if (sg_valid === 1'b1) report_not_low("sg_valid", clk_edges, "clk");
        end

        // Data of a transfer
        if (gr_valid === 1'b1 && gr_ready === 1'b1) begin
            gr_beats++;
            if ($isunknown(gr_data)) report_unknown("gr_data", gr_data, clk_edges, "clk");
        end
        if (sg_valid === 1'b1) begin
            sg_beats++;
            credits_owed++;
            if ($isunknown(sg_data)) report_unknown("sg_data", sg_data, clk_edges, "clk");
        end
    end

    // ------------------------------------------------------------------
    // pclk domain checks
    // ------------------------------------------------------------------

    int pclk_release_edge;

    always @(posedge pclk) begin
        automatic bit in_window;
        automatic bit settled;

        pclk_edges++;
        if (presetn === 1'b1 && pclk_release_edge == 0) begin
            pclk_release_edge = pclk_edges;
        end
        in_window = (pclk_edges >= PCLK_DEPTH + 2)
                 && (pclk_release_edge == 0 || pclk_edges <= pclk_release_edge + PCLK_DEPTH);
        settled   = (pclk_release_edge != 0) && (pclk_edges > pclk_release_edge + PCLK_DEPTH);

        if (!in_window && !settled) begin
            start_unknown += $countbits({pready, pslverr}, 1'bx, 1'bz);
        end else begin
            pclk_checked++;
            if ($isunknown(pready))  report_unknown("pready", pready, pclk_edges, "pclk");
            if ($isunknown(pslverr)) report_unknown("pslverr", pslverr, pclk_edges, "pclk");
        end

        if (in_window) begin
            pclk_low_checked++;
            if (pready === 1'b1) report_not_low("pready", pclk_edges, "pclk");
        end

        if (psel === 1'b1 && penable === 1'b1 && pready === 1'b1) begin
            apb_transfers++;
            if ($isunknown(prdata)) report_unknown("prdata", prdata, pclk_edges, "pclk");
        end
    end

    // ------------------------------------------------------------------
    // Stimulus helpers
    // ------------------------------------------------------------------

    // A BF16 value between 2^-7 and 2, either sign, keeps every sum finite
    function automatic logic [15:0] small_bf16();
        logic [15:0] value;
        value[15]    = $urandom_range(1);
        value[14:7]  = 8'($urandom_range(127, 120));
        value[6:0]   = 7'($urandom);
        return value;
    endfunction

    function automatic logic [31:0] small_fp32();
        return {small_bf16(), 16'($urandom)};
    endfunction

    task automatic put_query(input logic [10:0] address, input logic [511:0] data,
                             input logic last);
        ql_valid = 1'b1;
        ql_addr  = address;
        ql_data  = data;
        ql_last  = last;
        do @(posedge clk); while (ql_ready !== 1'b1);
        @(negedge clk);
        ql_valid = 1'b0;
        ql_last  = 1'b0;
    endtask

    task automatic put_key_value(input logic [255:0] data, input logic first,
                                 input logic block_end, input logic last);
        kv_valid     = 1'b1;
        kv_data      = data;
        kv_first     = first;
        kv_block_end = block_end;
        kv_last      = last;
        do @(posedge clk); while (kv_ready !== 1'b1);
        @(negedge clk);
        kv_valid     = 1'b0;
        kv_first     = 1'b0;
        kv_block_end = 1'b0;
        kv_last      = 1'b0;
    endtask

    task automatic apb_access(input logic write, input logic [11:0] address,
                              input logic [31:0] data, input logic error_expected);
        int waited;

        @(negedge pclk);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = data;
        @(negedge pclk);
        penable = 1'b1;
        waited  = 0;
        do begin
            @(posedge pclk);
            waited++;
        end while (pready !== 1'b1 && waited < APB_WAIT_EDGES);
        if (pready !== 1'b1) begin
            run_errors++;
            $error("APB %s of 0x%03h not completed in %0d pclk cycles",
                   write ? "write" : "read", address, APB_WAIT_EDGES);
        end else if (pslverr !== error_expected) begin
            run_errors++;
            $error("APB %s of 0x%03h ended with pslverr %b", write ? "write" : "read",
                   address, pslverr);
        end
        if (pslverr === 1'b1) begin
            apb_errors_seen++;
        end
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Receivers
    // ------------------------------------------------------------------

    // The score-gradient receiver returns its depth after the compute
    // reset, starting in the first cycle after rst_n is sampled high, then
    // one credit for every beat. The gradient receiver stalls one cycle in
    // five once traffic runs.
    initial begin
        int initial_credits;

        initial_credits = SG_DEPTH;
        wait (clk_release_edge != 0);
        forever begin
            @(negedge clk);
            if (initial_credits > 0) begin
                sg_credit = 1'b1;
                initial_credits--;
            end else if (credits_owed > 0) begin
                sg_credit = 1'b1;
                credits_owed--;
            end else begin
                sg_credit = 1'b0;
            end
        end
    end

    initial begin
        wait (phase == "traffic");
        forever begin
            @(negedge clk);
            gr_ready = (clk_edges % 5) != 0;
        end
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        repeat (CLK_RESET_EDGES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
    end

    initial begin
        repeat (PCLK_RESET_EDGES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
    end

    initial begin
        // Idle after both resets
        wait (clk_release_edge != 0 && pclk_release_edge != 0);
        phase = "idle";
        repeat (IDLE_EDGES) @(posedge clk);

        // One query block, one key row, and register accesses beside them
        phase = "traffic";
        fork
            begin
                apb_access(1'b1, 12'h004, 32'h3e00_0000, 1'b0);
                apb_access(1'b0, 12'h004, 32'h0, 1'b0);
                apb_access(1'b0, 12'h000, 32'h0, 1'b0);
                apb_access(1'b0, 12'h014, 32'h0, 1'b0);
                apb_access(1'b0, 12'h018, 32'h0, 1'b1);
                apb_access(1'b1, 12'h014, 32'h0, 1'b1);
            end
            begin
                @(negedge clk);
                for (int row = 0; row < 256; row++) begin
                    for (int pair = 0; pair < 4; pair++) begin
                        logic [511:0] beat;
                        for (int lane = 0; lane < 32; lane++) begin
                            beat[16*lane +: 16] = small_bf16();
                        end
                        put_query({1'b0, 8'(row), 2'(pair)}, beat, 1'b0);
                    end
                end
                for (int first = 0; first < 256; first += 8) begin
                    logic [511:0] beat;
                    for (int word = 0; word < 8; word++) begin
                        beat[64*word +: 64] = {small_fp32(), small_fp32()};
                    end
                    put_query({1'b1, 8'(first), 2'b00}, beat, first == 248);
                end
            end
            begin
                @(negedge clk);
                for (int index = 0; index < 24; index++) begin
                    logic [255:0] beat;
                    if (index < 8) begin
                        for (int lane = 0; lane < 16; lane++) begin
                            beat[16*lane +: 16] = small_bf16();
                        end
                    end else begin
                        for (int lane = 0; lane < 8; lane++) begin
                            beat[32*lane +: 32] = small_fp32();
                        end
                    end
                    put_key_value(beat, index == 0, index == 0, index == 23);
                end
            end
        join

        fork
            wait (gr_beats >= GR_ROW_BEATS && sg_beats >= SG_ROW_BEATS);
            repeat (TRAFFIC_EDGES) @(posedge clk);
        join_any
        disable fork;
        repeat (20) @(posedge clk);
        finish_run();
    end

    // A stuck handshake ends the run here
    initial begin
        repeat (CLK_RESET_EDGES + IDLE_EDGES + 2 * TRAFFIC_EDGES) @(posedge clk);
        run_errors++;
        $error("time-out in the %s phase", phase);
        finish_run();
    end

    // ------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------

    task automatic finish_run();
        if (gr_beats != GR_ROW_BEATS || sg_beats != SG_ROW_BEATS) begin
            run_errors++;
            $error("traffic: %0d of %0d gradient and %0d of %0d score-gradient beats seen",
                   gr_beats, GR_ROW_BEATS, sg_beats, SG_ROW_BEATS);
        end
        if (apb_transfers != APB_ACCESSES || apb_errors_seen != APB_SLAVE_ERRORS) begin
            run_errors++;
            $error("traffic: %0d APB transfers with %0d errors, expected %0d with %0d",
                   apb_transfers, apb_errors_seen, APB_ACCESSES, APB_SLAVE_ERRORS);
        end
        if (clk_low_checked == 0 || pclk_low_checked == 0) begin
            run_errors++;
            $error("the reset window of a clock was never checked");
        end
        if (start_unknown == 0) begin
            run_errors++;
            $error("no output was unknown before its reset arrived, so the run did not start in four states");
        end

        $display("reset xcheck %s: %0d unknown, %0d not low in reset, %0d other errors; %0d unknown samples before reset; %0d clk and %0d pclk edges checked (%0d and %0d in reset); %0d gr, %0d sg and %0d APB transfers",
                 (unknown_errors + reset_errors + run_errors == 0) ? "PASS" : "FAIL",
                 unknown_errors, reset_errors, run_errors, start_unknown, clk_checked, pclk_checked,
                 clk_low_checked, pclk_low_checked, gr_beats, sg_beats, apb_transfers);
        $finish;
    endtask

endmodule
