// ----------------------------------------------------------------------
// quagga_cfg_crossing_tb.sv  STATUS reads across a compute reset
// ----------------------------------------------------------------------

module quagga_cfg_crossing_tb;

    timeunit 1ps;
    timeprecision 1ps;

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------

    localparam time         CLK_HIGH           = 556ps;
    localparam time         CLK_LOW            = 555ps;
    localparam time         CLK_PERIOD         = CLK_HIGH + CLK_LOW;
    localparam time         PCLK_HALF          = 5000ps;
    localparam time         PCLK_PERIOD        = 2 * PCLK_HALF;
    localparam time         PCLK_OFFSET        = 3737ps;
    localparam time         RESET_DELAY        = 100ps;
    localparam time         RUN_LIMIT          = 5ms;

    localparam int          RESET_LENGTHS[2]   = '{4, 40};
    localparam int          OFFSET_FIRST       = -6;
    localparam int          OFFSET_LAST        = 32;
    localparam int          PCLK_RESET_EDGES   = 4;
    localparam int          READ_LIMIT_EDGES   = 200;
    localparam int          SETTLE_LIMIT_EDGES = 200;
    localparam int          QUIET_EDGES        = 4;
    localparam int          IDLE_EDGES         = 137;
    localparam int          STATUS_SETUP_EDGES = 2;
    localparam int          PLANNED_CASES      = $size(RESET_LENGTHS) * (OFFSET_LAST - OFFSET_FIRST + 1);

    localparam logic [11:0] STATUS_ADDRESS     = 12'h014;

    // ------------------------------------------------------------------
    // Both sides of the crossing
    // ------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst = 1'b1;
    logic        prst = 1'b1;
    logic        scan_en = 1'b0;

    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [11:0] paddr = '0;
    logic [31:0] pwdata = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    logic        loaded = 1'b0;
    logic        protocol_error = 1'b0;
    logic        stall = 1'b0;
    logic [15:0] rows_done = '0;

    logic        cfg_req;
    logic        cfg_ack;
    logic        config_taken;
    logic [19:0] status_held;
    logic        apb_ready;
    logic        set_mask_en;
    logic [31:0] set_scale_c;
    logic [31:0] set_scale_g;
    logic [15:0] set_q_base;
    logic [15:0] set_k_base;

    logic        cfg_ready;
    logic        cfg_mask_en;
    logic [31:0] cfg_scale_c;
    logic [31:0] cfg_scale_g;
    logic [15:0] cfg_q_base;
    logic [15:0] cfg_k_base;

    quagga_apb_regs u_apb_regs (
        .pclk         (pclk),
        .prst         (prst),
        .scan_en      (scan_en),
        .psel         (psel),
        .penable      (penable),
        .pwrite       (pwrite),
        .paddr        (paddr),
        .pwdata       (pwdata),
        .prdata       (prdata),
        .pready       (pready),
        .pslverr      (pslverr),
        .cfg_req      (cfg_req),
        .cfg_ack      (cfg_ack),
        .config_taken (config_taken),
        .status_held  (status_held),
        .apb_ready    (apb_ready),
        .mask_en      (set_mask_en),
        .scale_c      (set_scale_c),
        .scale_g      (set_scale_g),
        .q_base       (set_q_base),
        .k_base       (set_k_base)
    );

    quagga_cfg_receiver u_cfg_receiver (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .cfg_req        (cfg_req),
        .cfg_ack        (cfg_ack),
        .apb_ready      (apb_ready),
        .set_mask_en    (set_mask_en),
        .set_scale_c    (set_scale_c),
        .set_scale_g    (set_scale_g),
        .set_q_base     (set_q_base),
        .set_k_base     (set_k_base),
        .loaded         (loaded),
        .protocol_error (protocol_error),
        .stall          (stall),
        .rows_done      (rows_done),
        .config_taken   (config_taken),
        .status_held    (status_held),
        .cfg_ready      (cfg_ready),
        .cfg_mask_en    (cfg_mask_en),
        .cfg_scale_c    (cfg_scale_c),
        .cfg_scale_g    (cfg_scale_g),
        .cfg_q_base     (cfg_q_base),
        .cfg_k_base     (cfg_k_base)
    );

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
    // Records of the case in progress
    // ------------------------------------------------------------------

    time         last_clk_rise;
    time         last_pclk_rise;

    time         ack_times[$];
    logic [19:0] ack_words[$];
    time         status_changes[$];
    time         request_rise_time;
    time         sync_rise_time;
    time         load_time;

    logic        ack_before = 1'b0;
    logic        request_before = 1'b0;
    logic        sync_before = 1'b0;
    logic        pready_before = 1'b0;

    always @(posedge clk) begin
        last_clk_rise = $time;
    end

    always @(posedge pclk) begin
        last_pclk_rise = $time;
    end

    // Rises are sampled on the falling edge after them, where the word
    // taken on the rising edge has settled.
    always @(negedge clk) begin
        if (cfg_ack === 1'b1 && ack_before !== 1'b1) begin
            ack_times.push_back(last_clk_rise);
            ack_words.push_back(status_held);
        end
        ack_before = cfg_ack;
    end

    always @(negedge pclk) begin
        if (cfg_req === 1'b1 && request_before !== 1'b1 && request_rise_time == 0) begin
            request_rise_time = last_pclk_rise;
        end
        if (u_apb_regs.ack_sync === 1'b1 && sync_before !== 1'b1 && sync_rise_time == 0) begin
            sync_rise_time = last_pclk_rise;
        end
        if (pready === 1'b1 && pready_before !== 1'b1 && load_time == 0) begin
            load_time = last_pclk_rise;
        end
        request_before = cfg_req;
        sync_before    = u_apb_regs.ack_sync;
        pready_before  = pready;
    end

    always @(status_held) begin
        status_changes.push_back($time);
    end

    function automatic void clear_records();
        ack_times.delete();
        ack_words.delete();
        status_changes.delete();
        request_rise_time = 0;
        sync_rise_time    = 0;
        load_time         = 0;
    endfunction

    // ------------------------------------------------------------------
    // Case in progress and results
    // ------------------------------------------------------------------

    int cases_done;
    int cases_failed;
    int case_errors;
    int reset_length;
    int reset_offset;

    // ------------------------------------------------------------------
    // APB read
    // ------------------------------------------------------------------

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                            output logic error, output bit done);
        int waited;

        @(negedge pclk);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = 1'b0;
        paddr   = address;
        pwdata  = '0;
        @(negedge pclk);
        penable = 1'b1;
        waited  = 0;
        do begin
            @(posedge pclk);
            waited++;
        end while (pready !== 1'b1 && waited < READ_LIMIT_EDGES);
        done  = (pready === 1'b1);
        data  = prdata;
        error = pslverr;
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Compute reset at C + N
    // ------------------------------------------------------------------

    time predicted_request;
    time predicted_ack;
    time reset_release;
    bit  reset_placed;

    // The request rises on the pclk edge after operation_start, and the
    // acknowledge C on the third clk edge after that, so C is known a
    // pclk period ahead and the reset can come before it. The reset is
    // driven RESET_DELAY after edge C + N, as from a flop, so edge
    // C + N + 1 is the first one that samples it.
    task automatic compute_reset(input int length, input int offset,
                                 input logic [15:0] rows_after);
        int edges_to_request;
        int edges_to_reset;

        reset_placed      = 1'b0;
        predicted_request = 0;
        predicted_ack     = 0;
        fork
            wait (u_apb_regs.operation_start === 1'b1);
            repeat (READ_LIMIT_EDGES) @(posedge pclk);
        join_any
        disable fork;
        if (u_apb_regs.operation_start !== 1'b1) begin
            return;
        end

        predicted_request = $time + PCLK_PERIOD;
        edges_to_request  = 1;
        while (last_clk_rise + edges_to_request * CLK_PERIOD <= predicted_request) begin
            edges_to_request++;
        end
        predicted_ack  = last_clk_rise + (edges_to_request + 2) * CLK_PERIOD;
        edges_to_reset = edges_to_request + 2 + offset;
        if (edges_to_reset < 1) begin
            return;
        end

        repeat (edges_to_reset) @(posedge clk);
        #RESET_DELAY;
        rst            = 1'b1;
        reset_placed   = 1'b1;
        rows_done      = rows_after;
        loaded         = 1'b0;
        stall          = 1'b1;
        protocol_error = 1'b0;

        repeat (length) @(posedge clk);
        #RESET_DELAY;
        rst           = 1'b0;
        reset_release = $time;
    endtask

    // ------------------------------------------------------------------
    // Checks of one read
    // ------------------------------------------------------------------

    function automatic logic [31:0] status_value(logic [19:0] word);
        return {word[19:4], 12'd0, word[3:0]};
    endfunction

    function automatic void case_error(string message);
        case_errors++;
        $error("L %0d N %0d: %s", reset_length, reset_offset, message);
    endfunction

    function automatic void check_read(logic [31:0] data, logic error, bit done);
        int          acted;
        logic [19:0] acted_word;
        time         capture_edge;

        if (!reset_placed) begin
            case_error($sformatf("the reset could not be placed at C + N (C predicted at %0t ps)",
                                 predicted_ack));
        end
        if (request_rise_time != predicted_request) begin
            case_error($sformatf("cfg_req rose at %0t ps, predicted at %0t ps", request_rise_time,
                                 predicted_request));
        end
        if (!done) begin
            case_error($sformatf("read of STATUS not complete after %0d pclk cycles",
                                 READ_LIMIT_EDGES));
            return;
        end
        if (error !== 1'b0) begin
            case_error($sformatf("read of STATUS ended with pslverr %b", error));
        end
        if ($isunknown(data)) begin
            case_error($sformatf("prdata is %h at pready", data));
            return;
        end

        // The first synchronizer stage took the acknowledge a pclk period
        // before the synchronized acknowledge rose, and a rise at that
        // same edge is not seen by it.
        if (sync_rise_time == 0) begin
            case_error("pready rose without a synchronized acknowledge");
            return;
        end
        capture_edge = sync_rise_time - PCLK_PERIOD;
        acted        = -1;
        foreach (ack_times[i]) begin
            if (ack_times[i] < capture_edge) begin
                acted = i;
            end
        end
        if (acted < 0) begin
            case_error($sformatf("no acknowledge rose before the pclk edge at %0t ps that synchronized it",
                                 capture_edge));
            return;
        end
        acted_word = ack_words[acted];
        if (data !== status_value(acted_word)) begin
            case_error($sformatf("prdata %h, but the acknowledge that the APB side took (at %0t ps) carried %h",
                                 data, ack_times[acted], status_value(acted_word)));
        end

        foreach (status_changes[i]) begin
            if (status_changes[i] > load_time - CLK_PERIOD && status_changes[i] <= load_time) begin
                case_error($sformatf("status_held changed at %0t ps, within a clk period of the load edge at %0t ps",
                                     status_changes[i], load_time));
            end
        end

        // Acknowledged before the reset
        if (reset_offset >= 0) begin
            if (ack_times.size() == 0 || ack_times[0] != predicted_ack) begin
                case_error($sformatf("no acknowledge at the predicted edge C (%0t ps)", predicted_ack));
            end else if (data !== status_value(ack_words[0])) begin
                case_error($sformatf("acknowledged at C (%0t ps) before the reset, but returned %h instead of %h",
                                     ack_times[0], data, status_value(ack_words[0])));
            end
        end

        // Request reached the compute side in reset
        if (reset_offset < 0 && reset_offset >= -reset_length && reset_placed) begin
            if (ack_times[acted] <= reset_release) begin
                case_error($sformatf("the request came in reset, but was taken at %0t ps, before the release at %0t ps",
                                     ack_times[acted], reset_release));
            end
            if (acted_word[1] !== 1'b0) begin
                case_error($sformatf("the word taken after the reset, %h, has config_taken set",
                                     status_value(acted_word)));
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Settling between cases
    // ------------------------------------------------------------------

    function automatic bit handshake_quiet();
        return rst === 1'b0 && prst === 1'b0 && psel === 1'b0 && pready === 1'b0
            && cfg_req === 1'b0 && cfg_ack === 1'b0 && config_taken === 1'b1
            && u_apb_regs.ack_sync === 1'b0 && u_apb_regs.taken_sync === 1'b1
            && u_apb_regs.post_reset === 1'b0 && !$isunknown(status_held);
    endfunction

    task automatic settle(output bit quiet);
        int stable;
        int waited;

        stable = 0;
        waited = 0;
        while (stable < QUIET_EDGES && waited < SETTLE_LIMIT_EDGES) begin
            @(posedge pclk);
            waited++;
            stable = handshake_quiet() ? stable + 1 : 0;
        end
        quiet = (stable >= QUIET_EDGES);
    endtask

    task automatic reset_both();
        @(negedge pclk);
        prst = 1'b1;
        rst  = 1'b1;
        repeat (PCLK_RESET_EDGES) @(posedge pclk);
        @(negedge clk);
        rst = 1'b0;
        @(negedge pclk);
        prst = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // One case
    // ------------------------------------------------------------------

    task automatic run_case(input int length, input int offset);
        logic [15:0] rows_before;
        logic [15:0] rows_after;
        logic [31:0] data;
        logic        error;
        bit          done;
        bit          quiet;

        reset_length = length;
        reset_offset = offset;
        case_errors  = 0;

        // Status before and after the reset
        rows_before = 16'h1234 + 16'(cases_done * 16'h0111);
        rows_after  = ~rows_before;
        @(negedge clk);
        rows_done      = rows_before;
        loaded         = 1'b1;
        stall          = 1'b0;
        protocol_error = 1'b0;
        repeat (STATUS_SETUP_EDGES) @(posedge pclk);

        clear_records();
        fork
            apb_read(STATUS_ADDRESS, data, error, done);
            compute_reset(length, offset, rows_after);
        join
        check_read(data, error, done);

        settle(quiet);
        if (!quiet) begin
            case_error($sformatf("handshake not settled %0d pclk cycles after the read",
                                 SETTLE_LIMIT_EDGES));
            reset_both();
            settle(quiet);
            if (!quiet) begin
                $error("no refresh handshake after resetting both sides");
                finish_run();
            end
        end
        if (case_errors > 0) begin
            cases_failed++;
        end
        cases_done++;
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    // Each pclk period is nine clk periods and 1 ps, so the idle between
    // cases steps the phase of the next read against clk by IDLE_EDGES ps
    // beside the varying length of the case itself.
    initial begin
        bit quiet;

        reset_both();
        settle(quiet);
        if (!quiet) begin
            $error("no refresh handshake after the first reset");
            finish_run();
        end

        foreach (RESET_LENGTHS[i]) begin
            for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
                run_case(RESET_LENGTHS[i], offset);
                repeat (IDLE_EDGES) @(posedge pclk);
            end
        end
        finish_run();
    end

    initial begin
        #RUN_LIMIT;
        $error("time-out after %0t ps in case L %0d N %0d", RUN_LIMIT, reset_length, reset_offset);
        finish_run();
    end

    // ------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------

    // Cases that never ended count as failed, so a run cut short fails.
    task automatic finish_run();
        int failed;

        failed = cases_failed + (PLANNED_CASES - cases_done);
        if (failed == 0) begin
            $display("cfg crossing PASS: %0d cases", PLANNED_CASES);
            $finish;
        end else begin
            $display("cfg crossing FAIL: %0d of %0d cases", failed, PLANNED_CASES);
            $fatal(1, "STATUS read across a compute reset failed");
        end
    endtask

endmodule
