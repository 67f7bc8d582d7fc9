// Unit testbench of top_regs with a reset that reaches its flops on both sides of one clock edge

module regs_reset_edge_tb;

    // A synchronized reset falls at any point of a cycle, because its
    // synchronizer's output stage is cleared without a clock. At the first
    // edge after the fall (L) each flop of the reset's domain sees it or not,
    // depending on its own path. Copy 0 of the block sees the fall before L in
    // every flop, copy 1 after L in every flop. Each further copy starts as
    // copy 0 and takes, bit by bit at random, the value of copy 0 or copy 1
    // in every flop of that domain just after L. Expected outcome: a register
    // write cut by rst_fab_n lands whole or not at all, and an access while
    // clk_tbu is in reset ends with ERROR (*Colfax-TBU interface*, Resets of
    // one domain, Where requests meet). A flop that the reset does not reset
    // must take the same value at L in copies 0 and 1.

    localparam int COPIES = 6;
    localparam int EARLY = 0;
    localparam int LATE = 1;
    localparam int TRANSFER_LIMIT = 200;
    localparam int TRIAL_LIMIT = 600;
    localparam realtime RESET_LENGTH = 40.0;
    localparam realtime RUN_LIMIT = 5_000_000.0;

    // Clocks. clk_tbu starts 0.3 ns after clk_fab, so that no two rising
    // edges come within 1 ps of each other at either period.
    real  tbu_period = 1.176;
    bit   clocks_on = 1'b0;
    event clocks_start;
    logic clk_fab = 1'b0;
    logic clk_tbu = 1'b0;

    initial begin
        forever begin
            @(clocks_start);
            while (clocks_on) begin
                clk_fab = 1'b1;
                #1.0;
                clk_fab = 1'b0;
                #1.0;
            end
        end
    end

    initial begin
        forever begin
            @(clocks_start);
            #0.3;
            while (clocks_on) begin
                clk_tbu = 1'b1;
                #(tbu_period / 2.0);
                clk_tbu = 1'b0;
                #(tbu_period / 2.0);
            end
        end
    end

    // Noise on the slices' read data between answers, the same in every copy
    logic [31:0] noise = 32'hACE1_2468;

    always @(posedge clk_tbu) begin
        noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    end

    // Synchronized resets of each copy, driven as the synchronizers' outputs
    logic rst_fab_n [COPIES];
    logic rst_tbu_n [COPIES];

    // Failures; the first twelve are listed, or as many as +show_errors asks
    string trial_name = "start";
    int    errors = 0;
    int    show_errors = 12;
    string first_error = "";

    function automatic string copy_name(input int copy);
        if (copy == EARLY) begin
            return "copy 0 (reset before the edge)";
        end
        if (copy == LATE) begin
            return "copy 1 (reset after the edge)";
        end
        return $sformatf("copy %0d (mixed)", copy);
    endfunction

    function automatic void report(input int copy, input string text);
        string line;

        line = $sformatf("%s, %s: %s", trial_name, copy_name(copy), text);
        errors++;
        if (errors == 1) begin
            first_error = line;
        end
        if (errors <= show_errors) begin
            $display("ERROR %s", line);
        end
    endfunction

    initial begin
        #(RUN_LIMIT);
        $display("UNIT FAIL: timeout, the run did not finish (%s)", trial_name);
        $finish;
    end

    // Script of one trial, played by every copy's AHB-Lite master
    typedef enum {
        STEP_WRITE,
        STEP_READ,
        STEP_IDLE,
        STEP_RESUME
    } step_kind_t;

    typedef struct {
        step_kind_t  kind;
        int          slice;
        int          word;
        logic [31:0] data;
        int          cycles;
        bit          may_error;
        bit          cut;
    } step_t;

    step_t script [$];
    int    trial_number = 0;
    bit    cut_started;
    bit    resumed;
    bit    master_done [COPIES];

    function automatic logic [11:0] slice_address(input int slice, input int word);
        return 12'(12'h400 + 12'h200 * slice + 4 * word);
    endfunction

    function automatic step_t make_step(input step_kind_t kind, input int slice, input int word,
                                        input logic [31:0] data, input int cycles);
        step_t step;

        step.kind = kind;
        step.slice = slice;
        step.word = word;
        step.data = data;
        step.cycles = cycles;
        step.may_error = 1'b0;
        step.cut = 1'b0;
        return step;
    endfunction

    // Copies of the block, each with its own master and slice model
    for (genvar c = 0; c < COPIES; c++) begin : g_copy
        logic             ahb_hsel = 1'b0;
        logic [11:0]      ahb_haddr = '0;
        logic [1:0]       ahb_htrans = 2'b00;
        logic             ahb_hwrite = 1'b0;
        logic [31:0]      ahb_hwdata = '0;
        logic             ahb_hreadyout;
        logic [31:0]      ahb_hrdata;
        logic             ahb_hresp;
        logic [3:0]       cfg_valid;
        logic             cfg_write;
        logic [6:0]       cfg_addr;
        logic [31:0]      cfg_wdata;
        logic [3:0]       cfg_ack = '0;
        logic [3:0][31:0] cfg_rdata = '0;
        logic [3:0]       cfg_error = '0;
        logic             fab_reset_n;
        logic             tbu_reset_n;

        assign fab_reset_n = rst_fab_n[c];
        assign tbu_reset_n = rst_tbu_n[c];

        top_regs u_regs (
            .clk_fab       (clk_fab),
            .clk_tbu       (clk_tbu),
            .rst_fab_n     (fab_reset_n),
            .rst_tbu_n     (tbu_reset_n),
            .ahb_hsel      (ahb_hsel),
            .ahb_haddr     (ahb_haddr),
            .ahb_htrans    (ahb_htrans),
            .ahb_hwrite    (ahb_hwrite),
            .ahb_hsize     (3'd2),
            .ahb_hwdata    (ahb_hwdata),
            .ahb_hready    (ahb_hreadyout),
            .ahb_hreadyout (ahb_hreadyout),
            .ahb_hrdata    (ahb_hrdata),
            .ahb_hresp     (ahb_hresp),
            .cfg_valid     (cfg_valid),
            .cfg_write     (cfg_write),
            .cfg_addr      (cfg_addr),
            .cfg_wdata     (cfg_wdata),
            .cfg_ack       (cfg_ack),
            .cfg_rdata     (cfg_rdata),
            .cfg_error     (cfg_error)
        );

        // Transfers in address-phase order, and what their slices did
        typedef struct {
            int          id;
            int          slice;
            bit          write;
            int          word;
            logic [31:0] data;
        } issued_t;

        issued_t     issued [$];
        int          next_match;
        bit          served [int];
        logic [31:0] answer [int];

        // Slice model. The slice's reset is a stage cleared with rst_tbu_n
        // and a register after it, as in the top and the slice. An access
        // offered while that register is low is dropped: the real slice may
        // take it one edge later, but its reset then clears whatever the
        // access changed.
        logic        slice_stage;
        logic        slice_rst_n = 1'b0;
        logic [31:0] words [4][128];
        bit          busy [4];
        int          left [4];
        logic [31:0] result [4];
        int          access_count;

        always @(posedge clk_tbu or negedge tbu_reset_n) begin
            if (!tbu_reset_n) begin
                slice_stage <= 1'b0;
            end else begin
                slice_stage <= 1'b1;
            end
        end

        always @(posedge clk_tbu) begin
            slice_rst_n <= slice_stage;
        end

        always @(posedge clk_tbu) begin
            for (int s = 0; s < 4; s++) begin
                cfg_ack[s] <= 1'b0;
                cfg_rdata[s] <= noise ^ (32'h1111_1111 * s);
                cfg_error[s] <= noise[s];
            end
            if (!slice_rst_n) begin
                access_count = 0;
                for (int s = 0; s < 4; s++) begin
                    busy[s] = 1'b0;
                    for (int w = 0; w < 128; w++) begin
                        words[s][w] = '0;
                    end
                end
            end else begin
                if ($countones(cfg_valid) > 1) begin
                    report(c, $sformatf("cfg_valid to several slices at once (0x%01h)", cfg_valid));
                end
                for (int s = 0; s < 4; s++) begin
                    if (busy[s]) begin
                        left[s]--;
                        if (left[s] == 0) begin
                            cfg_ack[s] <= 1'b1;
                            cfg_rdata[s] <= result[s];
                            cfg_error[s] <= 1'b0;
                            busy[s] = 1'b0;
                        end
                    end
                    if (cfg_valid[s]) begin
                        if (busy[s]) begin
                            report(c, $sformatf("cfg_valid to slice %0d before its previous access was answered", s));
                        end
                        take_access(s);
                        result[s] = cfg_write ? 32'h0 : words[s][cfg_addr];
                        if (cfg_write) begin
                            words[s][cfg_addr] = cfg_wdata;
                        end
                        busy[s] = 1'b1;
                        left[s] = 2 + access_count % 3;
                        access_count++;
                    end
                end
            end
        end

        // An access must be one transfer whole, each transfer at most once
        // and in order. A transfer may be skipped only if it does not end
        // OKAY, which its master checks.
        function automatic void take_access(input int slice);
            int    found = -1;
            string kind = "read";

            for (int i = next_match; i < issued.size(); i++) begin
                if (issued[i].slice == slice && issued[i].write == cfg_write && issued[i].word == int'(cfg_addr)
                    && (!cfg_write || issued[i].data == cfg_wdata)) begin
                    found = i;
                    break;
                end
            end
            if (found < 0) begin
                if (cfg_write) begin
                    kind = "write";
                end
                report(c, $sformatf("cfg access to slice %0d (%s word 0x%02h data 0x%08h) that is no transfer issued and not yet served",
                                    slice, kind, cfg_addr, cfg_wdata));
                return;
            end
            next_match = found + 1;
            served[issued[found].id] = 1'b1;
            answer[issued[found].id] = cfg_write ? 32'h0 : words[slice][cfg_addr];
        endfunction

        // AHB-Lite master: single transfers, address phase driven after an edge
        task automatic transfer(input int index, output bit hung);
            step_t   step;
            string   what;
            bit      cut;
            int      waited;

            step = script[index];
            what = $sformatf("read of slice %0d word 0x%02h", step.slice, step.word);
            if (step.kind == STEP_WRITE) begin
                what = $sformatf("write of slice %0d word 0x%02h", step.slice, step.word);
            end
            hung = 1'b0;
            cut = 1'b0;
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr = slice_address(step.slice, step.word);
            ahb_hwrite = step.kind == STEP_WRITE;
            if (c == EARLY && step.cut) begin
                cut_started = 1'b1;
            end
            waited = 0;
            do begin
                @(posedge clk_fab);
                waited++;
                if (!fab_reset_n) begin
                    cut = 1'b1;
                end
                if (waited > TRANSFER_LIMIT) begin
                    report(c, $sformatf("%s not taken after %0d clk_fab cycles", what, TRANSFER_LIMIT));
                    hung = 1'b1;
                    return;
                end
            end while (!ahb_hreadyout);
            issued.push_back('{index, step.slice, step.kind == STEP_WRITE, step.word, step.data});
            #0.1;
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            ahb_hwdata = step.data;
            waited = 0;
            do begin
                @(posedge clk_fab);
                waited++;
                if (!fab_reset_n) begin
                    cut = 1'b1;
                end
                if (waited > TRANSFER_LIMIT) begin
                    report(c, $sformatf("%s not ended after %0d clk_fab cycles", what, TRANSFER_LIMIT));
                    hung = 1'b1;
                    return;
                end
            end while (!ahb_hreadyout);

            // A transfer cut by the clk_fab reset ends with a forced OKAY
            if (cut) begin
            end else if (ahb_hresp) begin
                if (!step.may_error) begin
                    report(c, $sformatf("%s ended with ERROR", what));
                end
            end else if (!served.exists(index)) begin
                report(c, $sformatf("%s ended OKAY but its access never reached slice %0d", what, step.slice));
            end else if (step.kind == STEP_READ && ahb_hrdata !== answer[index]) begin
                report(c, $sformatf("%s ended OKAY with 0x%08h, its slice answered 0x%08h", what, ahb_hrdata,
                                    answer[index]));
            end
            #0.1;
        endtask

        int played = 0;

        initial begin
            forever begin
                bit hung;

                wait (trial_number != played);
                played = trial_number;
                issued.delete();
                served.delete();
                answer.delete();
                next_match = 0;
                hung = 1'b0;
                foreach (script[i]) begin
                    if (hung) begin
                        break;
                    end
                    case (script[i].kind)
                        STEP_IDLE: begin
                            if (script[i].cycles > 0) begin
                                repeat (script[i].cycles) @(posedge clk_fab);
                                #0.1;
                            end
                        end
                        STEP_RESUME: begin
                            wait (resumed);
                            #0.05;
                        end
                        default: begin
                            transfer(i, hung);
                        end
                    endcase
                end
                ahb_hsel = 1'b0;
                ahb_htrans = 2'b00;
                master_done[c] = 1'b1;
            end
        end
    end

    // Copy 0's or copy 1's bit, chosen at random
    function automatic logic [63:0] mix(input logic [63:0] early, input logic [63:0] late);
        logic [63:0] mask;

        mask = {$urandom(), $urandom()};
        return (early & ~mask) | (late & mask);
    endfunction

    `define REGS_MIX(copy, name) \
        g_copy[copy].u_regs.name = type(g_copy[copy].u_regs.name)'(mix(64'(g_copy[EARLY].u_regs.name), \
                                                                        64'(g_copy[LATE].u_regs.name)));

    // Every clk_fab flop of the block. A flop added to the block must be
    // added to its domain's list, or the mixed copies take it from copy 0.
    `define REGS_MIX_FAB(copy) \
        `REGS_MIX(copy, held_kind) \
        `REGS_MIX(copy, held_word) \
        `REGS_MIX(copy, held_write) \
        `REGS_MIX(copy, bus_state) \
        `REGS_MIX(copy, bus_ready) \
        `REGS_MIX(copy, bus_resp) \
        `REGS_MIX(copy, bus_rdata) \
        `REGS_MIX(copy, first_transfer) \
        `REGS_MIX(copy, cross_request) \
        `REGS_MIX(copy, cross_word) \
        `REGS_MIX(copy, cross_write) \
        `REGS_MIX(copy, cross_wdata) \
        `REGS_MIX(copy, u_ack_sync.stage1) \
        `REGS_MIX(copy, u_ack_sync.stage2) \
        `REGS_MIX(copy, u_tbu_run_sync.stage1) \
        `REGS_MIX(copy, u_tbu_run_sync.stage2)

    // Every clk_tbu flop of the block
    `define REGS_MIX_TBU(copy) \
        `REGS_MIX(copy, u_req_sync.stage1) \
        `REGS_MIX(copy, u_req_sync.stage2) \
        `REGS_MIX(copy, tbu_run) \
        `REGS_MIX(copy, tbu_busy) \
        `REGS_MIX(copy, tbu_slice) \
        `REGS_MIX(copy, cfg_valid) \
        `REGS_MIX(copy, cfg_write) \
        `REGS_MIX(copy, cfg_addr) \
        `REGS_MIX(copy, cfg_wdata) \
        `REGS_MIX(copy, tbu_ack) \
        `REGS_MIX(copy, tbu_rdata) \
        `REGS_MIX(copy, tbu_error)

    task automatic mix_fab_flops();
        `REGS_MIX_FAB(2)
        `REGS_MIX_FAB(3)
        `REGS_MIX_FAB(4)
        `REGS_MIX_FAB(5)
    endtask

    task automatic mix_tbu_flops();
        `REGS_MIX_TBU(2)
        `REGS_MIX_TBU(3)
        `REGS_MIX_TBU(4)
        `REGS_MIX_TBU(5)
    endtask

    // Registers that neither reset resets while the other domain runs must
    // not see on which side of the edge the reset fell
    function automatic void compare_fab();
        if (g_copy[EARLY].u_regs.cross_request !== g_copy[LATE].u_regs.cross_request
            || g_copy[EARLY].u_regs.cross_word !== g_copy[LATE].u_regs.cross_word
            || g_copy[EARLY].u_regs.cross_write !== g_copy[LATE].u_regs.cross_write
            || g_copy[EARLY].u_regs.cross_wdata !== g_copy[LATE].u_regs.cross_wdata) begin
            report(EARLY, $sformatf("request, word, write and data %b 0x%03h %b 0x%08h against %b 0x%03h %b 0x%08h in copy 1",
                                    g_copy[EARLY].u_regs.cross_request, g_copy[EARLY].u_regs.cross_word,
                                    g_copy[EARLY].u_regs.cross_write, g_copy[EARLY].u_regs.cross_wdata,
                                    g_copy[LATE].u_regs.cross_request, g_copy[LATE].u_regs.cross_word,
                                    g_copy[LATE].u_regs.cross_write, g_copy[LATE].u_regs.cross_wdata));
        end
    endfunction

    function automatic void compare_tbu();
        if (g_copy[EARLY].u_regs.tbu_ack !== g_copy[LATE].u_regs.tbu_ack
            || g_copy[EARLY].u_regs.tbu_error !== g_copy[LATE].u_regs.tbu_error
            || g_copy[EARLY].u_regs.tbu_rdata !== g_copy[LATE].u_regs.tbu_rdata) begin
            report(EARLY, $sformatf("acknowledge, error and read data %b %b 0x%08h against %b %b 0x%08h in copy 1",
                                    g_copy[EARLY].u_regs.tbu_ack, g_copy[EARLY].u_regs.tbu_error,
                                    g_copy[EARLY].u_regs.tbu_rdata, g_copy[LATE].u_regs.tbu_ack,
                                    g_copy[LATE].u_regs.tbu_error, g_copy[LATE].u_regs.tbu_rdata));
        end
    endfunction

    // Both resets of every copy, as long as the interface asks
    task automatic power_on();
        resumed = 1'b0;
        for (int c = 0; c < COPIES; c++) begin
            rst_fab_n[c] = 1'b0;
            rst_tbu_n[c] = 1'b0;
        end
        #(RESET_LENGTH);
        @(posedge clk_tbu);
        #0.05;
        for (int c = 0; c < COPIES; c++) begin
            rst_tbu_n[c] = 1'b1;
        end
        @(posedge clk_fab);
        #0.05;
        for (int c = 0; c < COPIES; c++) begin
            rst_fab_n[c] = 1'b1;
        end
        repeat (30) @(posedge clk_fab);
    endtask

    int fab_trials;
    int fab_reached;
    int tbu_trials;
    int tbu_reached;
    int cut_landed;

    // One trial: the reset of one domain falls offset ns after the cut
    // transfer's address phase is driven, and each copy plays the script. The
    // offsets keep the fall off both clocks' edges. With no gap before it,
    // the cut write waits in BUS_HOLD for the crossing to finish the write
    // before it.
    task automatic trial(input bit fab, input real offset, input int gap);
        logic [31:0] value;
        bit          request_before;
        bit          waiting;
        int          waited;

        trial_name = $sformatf("clk_tbu %0.3f ns, %s reset %0.3f ns after the cut transfer, gap %0d", tbu_period,
                               fab ? "clk_fab" : "clk_tbu", offset, gap);
        power_on();

        value = $urandom();
        script.delete();
        if (fab) begin
            script.push_back(make_step(STEP_WRITE, 0, 8'h00, value, 0));
            script.push_back(make_step(STEP_IDLE, 0, 0, '0, gap));
            script.push_back(make_step(STEP_WRITE, 3, 8'h3A, ~value, 0));
            script[$].cut = 1'b1;
            script.push_back(make_step(STEP_RESUME, 0, 0, '0, 0));
            script.push_back(make_step(STEP_READ, 3, 8'h3A, '0, 0));
            script.push_back(make_step(STEP_READ, 0, 8'h00, '0, 0));
        end else begin
            script.push_back(make_step(STEP_WRITE, 1, 8'h10, value, 0));
            script.push_back(make_step(STEP_WRITE, 1, 8'h12, ~value, 0));
            script.push_back(make_step(STEP_READ, 1, 8'h10, '0, 0));
            script.push_back(make_step(STEP_IDLE, 0, 0, '0, gap));
            script.push_back(make_step(STEP_READ, 1, 8'h12, '0, 0));
            script[$].cut = 1'b1;
            script[$].may_error = 1'b1;
            script.push_back(make_step(STEP_RESUME, 0, 0, '0, 0));
            script.push_back(make_step(STEP_READ, 1, 8'h10, '0, 0));
            script.push_back(make_step(STEP_READ, 1, 8'h12, '0, 0));
        end
        cut_started = 1'b0;
        for (int c = 0; c < COPIES; c++) begin
            master_done[c] = 1'b0;
        end
        trial_number++;

        wait (cut_started);
        #(offset);

        // The fall, and edge L
        if (fab) begin
            request_before = g_copy[LATE].u_regs.cross_request;
            for (int c = 0; c < COPIES; c++) begin
                if (c != LATE) begin
                    rst_fab_n[c] = 1'b0;
                end
            end
            @(posedge clk_fab);
            #0.001;
            fab_trials++;
            if (!request_before && g_copy[LATE].u_regs.cross_request) begin
                fab_reached++;
            end
            if (g_copy[EARLY].u_regs.fab_tbu_run) begin
                compare_fab();
            end
            mix_fab_flops();
            rst_fab_n[LATE] = 1'b0;
        end else begin
            waiting = g_copy[LATE].u_regs.tbu_request && !g_copy[LATE].u_regs.tbu_ack;
            for (int c = 0; c < COPIES; c++) begin
                if (c != LATE) begin
                    rst_tbu_n[c] = 1'b0;
                end
            end
            @(posedge clk_tbu);
            #0.001;
            tbu_trials++;
            if (waiting) begin
                tbu_reached++;
            end
            compare_tbu();
            mix_tbu_flops();
            rst_tbu_n[LATE] = 1'b0;
        end

        // Release on an edge, as the synchronizers do
        #(RESET_LENGTH);
        if (fab) begin
            @(posedge clk_fab);
            #0.05;
            for (int c = 0; c < COPIES; c++) begin
                rst_fab_n[c] = 1'b1;
            end
        end else begin
            @(posedge clk_tbu);
            #0.05;
            for (int c = 0; c < COPIES; c++) begin
                rst_tbu_n[c] = 1'b1;
            end
            repeat (10) @(posedge clk_fab);
            #0.05;
        end
        resumed = 1'b1;

        waited = 0;
        for (int c = 0; c < COPIES; c++) begin
            while (!master_done[c] && waited < TRIAL_LIMIT) begin
                @(posedge clk_fab);
                waited++;
            end
            if (!master_done[c]) begin
                report(c, "master not done at the end of the trial");
            end
        end
        if (fab && g_copy[EARLY].served.exists(2)) begin
            cut_landed++;
        end
    endtask

    // One clk_tbu period
    task automatic run_clocks(input real period, input bit fab_on, input bit tbu_on);
        int fab_trials_before;
        int fab_before;
        int tbu_trials_before;
        int tbu_before;

        clocks_on = 1'b0;
        #5.0;
        tbu_period = period;
        clocks_on = 1'b1;
        ->clocks_start;
        #1.0;
        fab_trials_before = fab_trials;
        fab_before = fab_reached;
        tbu_trials_before = tbu_trials;
        tbu_before = tbu_reached;
        cut_landed = 0;
        if (fab_on) begin
            for (real offset = 0.1; offset <= 14.1; offset += 0.25) begin
                trial(1'b1, offset, 12);
            end
            for (real offset = 0.1; offset <= 30.1; offset += 0.25) begin
                trial(1'b1, offset, 0);
            end
        end
        if (tbu_on) begin
            for (real offset = 0.113; offset <= 20.113; offset += 0.2) begin
                trial(1'b0, offset, 8);
            end
        end
        $display("clk_tbu %0.3f ns: %0d clk_fab resets, %0d at a launch edge, %0d cut writes landed in copy 0; %0d clk_tbu resets, %0d with a request waiting",
                 period, fab_trials - fab_trials_before, fab_reached - fab_before, cut_landed,
                 tbu_trials - tbu_trials_before, tbu_reached - tbu_before);
    endtask

    initial begin
        string only;
        bit    fab_on;
        bit    tbu_on;
        int    seed;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        void'($value$plusargs("show_errors=%d", show_errors));
        if (!$value$plusargs("only=%s", only)) begin
            only = "all";
        end
        fab_on = only == "all" || only == "fab";
        tbu_on = only == "all" || only == "tbu";
        for (int c = 0; c < COPIES; c++) begin
            rst_fab_n[c] = 1'b0;
            rst_tbu_n[c] = 1'b0;
        end

        run_clocks(1.176, fab_on, tbu_on);
        run_clocks(1.0, fab_on, tbu_on);

        trial_name = "end";
        if (errors > 0) begin
            $display("UNIT FAIL: %0d errors, the first in %s", errors, first_error);
        end else if ((fab_on && fab_reached == 0) || (tbu_on && tbu_reached == 0)) begin
            $display("UNIT FAIL: case not reached, no reset fell at a launch edge or with a request waiting");
        end else begin
            $display("UNIT PASS");
        end
        $finish;
    end

endmodule
