// Unit testbench of top_regs, with clk_fab and clk_tbu at several ratios

module top_regs_once_tb;

    // Expected behaviour is taken from *Colfax-TBU interface* (Register port,
    // Register map, Resets of one domain) and, for the configuration bus, from
    // *Colfax-TBU plan* (Slice boundary).

    localparam logic [31:0] ID_VALUE = 32'h5442_0100;
    localparam int TRANSFER_WAIT_LIMIT = 400;
    localparam realtime RUN_LIMIT = 2_000_000.0;

    // Clocks
    real  fab_period = 2.0;
    real  tbu_period = 1.0;
    real  tbu_phase = 0.0;
    bit   clocks_on = 1'b0;
    event clocks_start;
    logic clk_fab = 1'b0;
    logic clk_tbu = 1'b0;

    initial begin
        forever begin
            @(clocks_start);
            while (clocks_on) begin
                clk_fab = 1'b1;
                #(fab_period / 2.0);
                clk_fab = 1'b0;
                #(fab_period / 2.0);
            end
        end
    end

    // A zero offset puts the two rising edges in the same time step
    initial begin
        forever begin
            @(clocks_start);
            if (tbu_phase > 0.0) begin
                #(tbu_phase);
            end
            while (clocks_on) begin
                clk_tbu = 1'b1;
                #(tbu_period / 2.0);
                clk_tbu = 1'b0;
                #(tbu_period / 2.0);
            end
        end
    end

    // Resets, synchronized as in the top
    logic rst_fab_in_n = 1'b0;
    logic rst_tbu_in_n = 1'b0;
    logic rst_fab_n;
    logic rst_tbu_n;
    logic rst_slice_n;

    tbu_rst_sync u_fab_rst_sync (
        .clk       (clk_fab),
        .rst_in_n  (rst_fab_in_n),
        .rst_out_n (rst_fab_n)
    );

    tbu_rst_sync u_tbu_rst_sync (
        .clk       (clk_tbu),
        .rst_in_n  (rst_tbu_in_n),
        .rst_out_n (rst_tbu_n)
    );

    // The slices leave reset one clk_tbu edge after the top
    tbu_rst_stage u_slice_rst (
        .clk       (clk_tbu),
        .rst_in_n  (rst_tbu_n),
        .rst_out_n (rst_slice_n)
    );

    // Design under test
    logic             ahb_hsel;
    logic [11:0]      ahb_haddr;
    logic [1:0]       ahb_htrans;
    logic             ahb_hwrite;
    logic [2:0]       ahb_hsize;
    logic [31:0]      ahb_hwdata;
    logic             ahb_hready;
    logic             ahb_hreadyout;
    logic [31:0]      ahb_hrdata;
    logic             ahb_hresp;
    logic [3:0]       cfg_valid;
    logic             cfg_write;
    logic [6:0]       cfg_addr;
    logic [31:0]      cfg_wdata;
    logic [3:0]       cfg_ack;
    logic [3:0][31:0] cfg_rdata;
    logic [3:0]       cfg_error;

    assign ahb_hready = ahb_hreadyout;

    top_regs u_regs (
        .clk_fab       (clk_fab),
        .clk_tbu       (clk_tbu),
        .rst_fab_n     (rst_fab_n),
        .rst_tbu_n     (rst_tbu_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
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

    // Failure
    string config_name = "start";

    // Only the first failure is reported, so that it stays the last line
    bit failed;

    task automatic fail(input string text);
        if (!failed) begin
            failed = 1'b1;
            $display("UNIT FAIL: %s (clocks %s, %0.3f ns)", text, config_name, $realtime);
        end
        $finish;
    endtask

    initial begin
        #(RUN_LIMIT);
        fail("timeout, the run did not finish");
    end

    // Register map of one slice window, by word (byte offset / 4)
    function automatic bit word_mapped(input int word);
        return word < 8'h40 || word == 8'h40 || (word >= 8'h44 && word <= 8'h47);
    endfunction

    function automatic logic [31:0] word_mask(input int word);
        if (word < 8'h40) begin
            case (word % 8)
                0: return 32'hFFFF_FFFF;
                1: return 32'h0000_000F;
                2: return 32'hFFFF_FFFF;
                3: return 32'h0000_000F;
                4: return 32'h0FFF_FFFF;
                5: return 32'h00FF_FFFF;
                6: return 32'h0000_0001;
                default: return 32'h0;
            endcase
        end
        if (word == 8'h40) begin
            return 32'h0000_0003;
        end
        return 32'h0;
    endfunction

    function automatic bit word_writable(input int word);
        return word <= 8'h40 && word_mask(word) != 32'h0;
    endfunction

    function automatic logic [31:0] word_reset(input int word);
        return (word == 8'h40) ? 32'h3 : 32'h0;
    endfunction

    // The counters are fixed in the slice model, one value per slice and word
    function automatic logic [31:0] counter_value(input int slice, input int word);
        return 32'hC0DE_0000 | (slice << 8) | word;
    endfunction

    function automatic string access_name(input bit write);
        return write ? "write" : "read";
    endfunction

    // Reference of the clk_tbu registers, updated in AHB transfer order
    logic [31:0] reference [4][128];
    bit          uncertain [4][128];
    logic [31:0] uncertain_value [4][128];

    function automatic void reference_reset();
        for (int s = 0; s < 4; s++) begin
            for (int w = 0; w < 128; w++) begin
                reference[s][w] = word_reset(w);
                uncertain[s][w] = 1'b0;
            end
        end
    endfunction

    // Accesses that the configuration bus still owes, in transfer order. An
    // AHB transfer to a clk_tbu register must give exactly one cfg_valid
    // cycle at its slice, before the transfer ends. Any other cfg_valid,
    // such as a repeat after the answer, finds no entry here.
    typedef struct {
        int          id;
        bit          optional;
        int          slice;
        bit          write;
        int          word;
        logic [31:0] wdata;
    } access_t;

    access_t expected_accesses [$];
    bit      served [int];
    int      accesses_seen;

    // Slice models on clk_tbu. Each answers cfg_valid with one cfg_ack cycle
    // 2 to 4 cycles later and drives noise on cfg_rdata and cfg_error between
    // answers, so the top must take them only with cfg_ack.
    logic [31:0] slice_words [4][128];
    bit          slice_busy [4];
    int          slice_left [4];
    logic [31:0] slice_result [4];
    bit          slice_fault [4];

    task automatic slice_reset();
        for (int s = 0; s < 4; s++) begin
            for (int w = 0; w < 128; w++) begin
                slice_words[s][w] = word_reset(w);
            end
            slice_busy[s] = 1'b0;
        end
    endtask

    task automatic match_access(input int slice);
        access_t head;

        accesses_seen++;
        while (expected_accesses.size() > 0 && expected_accesses[0].optional
               && !(expected_accesses[0].slice == slice && expected_accesses[0].write == cfg_write
                    && expected_accesses[0].word == int'(cfg_addr)
                    && (!cfg_write || expected_accesses[0].wdata == cfg_wdata))) begin
            void'(expected_accesses.pop_front());
        end
        if (expected_accesses.size() == 0) begin
            fail($sformatf("cfg_valid to slice %0d (%s word 0x%02h) that no AHB transfer asked for (a repeated access)",
                           slice, access_name(cfg_write), cfg_addr));
            return;
        end
        head = expected_accesses.pop_front();
        if (head.slice != slice || head.write != cfg_write || head.word != int'(cfg_addr)
            || (cfg_write && head.wdata != cfg_wdata)) begin
            fail($sformatf("cfg_valid to slice %0d (%s word 0x%02h data 0x%08h) but transfer %0d wants slice %0d (%s word 0x%02h data 0x%08h)",
                           slice, access_name(cfg_write), cfg_addr, cfg_wdata, head.id, head.slice,
                           access_name(head.write), head.word, head.wdata));
            return;
        end
        served[head.id] = 1'b1;
    endtask

    bit slice_was_in_reset;

    always @(posedge clk_tbu) begin
        if (clocks_on) begin
            if ($countones(cfg_valid) > 1) begin
                fail($sformatf("cfg_valid to several slices at once (0x%01h)", cfg_valid));
            end
            for (int s = 0; s < 4; s++) begin
                cfg_ack[s] <= 1'b0;
                cfg_rdata[s] <= $urandom();
                cfg_error[s] <= 1'($urandom());
                // A reset that comes with the edge may cut an access already
                // on the bus, so only the edges after it are checked
                if (!rst_slice_n) begin
                    if (cfg_valid[s] && slice_was_in_reset) begin
                        fail($sformatf("cfg_valid to slice %0d while the slice is in reset", s));
                    end
                    for (int w = 0; w < 128; w++) begin
                        slice_words[s][w] = word_reset(w);
                    end
                    slice_busy[s] = 1'b0;
                    continue;
                end

                // Answer
                if (slice_busy[s]) begin
                    slice_left[s]--;
                    if (slice_left[s] == 0) begin
                        cfg_ack[s] <= 1'b1;
                        cfg_rdata[s] <= slice_result[s];
                        cfg_error[s] <= slice_fault[s];
                        slice_busy[s] = 1'b0;
                    end
                end

                // New access
                if (cfg_valid[s]) begin
                    int word;

                    if (slice_busy[s]) begin
                        fail($sformatf("cfg_valid to slice %0d before its previous access was answered", s));
                    end
                    match_access(s);
                    word = int'(cfg_addr);
                    slice_fault[s] = !word_mapped(word);
                    slice_result[s] = 32'h0;
                    if (cfg_write && word_writable(word)) begin
                        slice_words[s][word] = cfg_wdata & word_mask(word);
                    end else if (!cfg_write && word >= 8'h44 && word <= 8'h47) begin
                        slice_result[s] = counter_value(s, word);
                    end else if (!cfg_write && word_mapped(word)) begin
                        slice_result[s] = slice_words[s][word];
                    end
                    slice_busy[s] = 1'b1;
                    slice_left[s] = 1 + int'($urandom_range(2, 0));
                end
            end
            slice_was_in_reset = !rst_slice_n;
        end
    end

    // AHB-Lite master on clk_fab. A command is a transfer or a number of
    // idle cycles. It is checked when its data phase ends.
    typedef struct {
        int          id;
        int          idle;
        bit          unselected;
        logic [1:0]  trans;
        logic [11:0] addr;
        bit          write;
        logic [2:0]  size;
        logic [31:0] wdata;
        bit          unchecked;
    } command_t;

    typedef struct {
        command_t    command;
        bit          clk_fab_register;
        bit          relaxed;
        bit          any_response;
        bit          leaving;
        bit          expect_error;
        bit          check_data;
        logic [31:0] expect_rdata;
        bit          either_data;
        logic [31:0] other_rdata;
        bit          must_access;
        int          slice;
        int          word;
        logic [31:0] old_value;
        bit          was_uncertain;
    } transfer_t;

    // Around an edge of the clk_tbu reset a transfer may get either answer,
    // but one that ends OKAY must have reached its slice
    typedef enum {
        TBU_RUNNING,
        TBU_ENTERING,
        TBU_IN_RESET,
        TBU_LEAVING
    } tbu_state_t;

    command_t    commands [$];
    transfer_t   address_slot;
    transfer_t   data_slot;
    bit          address_on;
    bit          data_on;
    bit          error_first;
    int          wait_cycles;
    bit          free_wait;
    tbu_state_t  tbu_state = TBU_IN_RESET;
    bit          master_on;
    int          next_id;
    int          done_response [int];
    logic [31:0] done_rdata [int];
    int          tbu_transfers_done;
    int          cut_writes;
    int          release_okay;
    int          release_error;

    function automatic bit master_idle();
        return commands.size() == 0 && !address_on && !data_on;
    endfunction

    // Expected outcome, fixed when the address phase is taken
    function automatic transfer_t expect_transfer(input command_t command);
        transfer_t t;
        int        offset;

        t.command = command;
        t.relaxed = command.unchecked;
        t.any_response = 1'b0;
        t.leaving = tbu_state == TBU_LEAVING;
        t.expect_error = 1'b0;
        t.check_data = !command.write;
        t.expect_rdata = 32'h0;
        t.either_data = 1'b0;
        t.must_access = 1'b0;
        t.clk_fab_register = 1'b0;
        t.slice = -1;
        t.word = -1;
        t.was_uncertain = 1'b0;
        if (command.size != 3'd2 || command.addr[1:0] != 2'b00) begin
            t.expect_error = 1'b1;
        end else if (command.addr == 12'h000 || command.addr == 12'h004) begin
            t.clk_fab_register = 1'b1;
            t.expect_rdata = (command.addr == 12'h000) ? ID_VALUE : {31'b0, tbu_state == TBU_RUNNING};
            if (tbu_state != TBU_RUNNING && tbu_state != TBU_IN_RESET && command.addr == 12'h004) begin
                t.check_data = 1'b0;
            end
        end else if (command.addr < 12'h400 || command.addr >= 12'hC00) begin
            t.expect_error = 1'b1;
        end else begin
            offset = int'(command.addr) - 12'h400;
            t.slice = offset / 512;
            t.word = (offset % 512) / 4;
            if (tbu_state == TBU_IN_RESET) begin
                t.expect_error = 1'b1;
            end else if (!word_mapped(t.word)) begin
                t.expect_error = 1'b1;
                push_access(t, 1'b1);
            end else begin
                t.must_access = 1'b1;
                t.any_response = tbu_state != TBU_RUNNING;
                t.check_data = t.check_data && tbu_state != TBU_ENTERING;
                push_access(t, tbu_state != TBU_RUNNING);
                t.old_value = reference[t.slice][t.word];
                if (t.word >= 8'h44 && t.word <= 8'h47) begin
                    t.expect_rdata = counter_value(t.slice, t.word);
                end else begin
                    t.expect_rdata = reference[t.slice][t.word];
                    t.was_uncertain = uncertain[t.slice][t.word];
                    t.either_data = uncertain[t.slice][t.word];
                    t.other_rdata = uncertain_value[t.slice][t.word];
                end
                if (command.write && word_writable(t.word) && tbu_state == TBU_RUNNING) begin
                    reference[t.slice][t.word] = command.wdata & word_mask(t.word);
                    uncertain[t.slice][t.word] = 1'b0;
                end
            end
        end
        return t;
    endfunction

    function automatic void push_access(input transfer_t t, input bit optional);
        access_t a;

        a.id = t.command.id;
        a.optional = optional || t.relaxed;
        a.slice = t.slice;
        a.write = t.command.write;
        a.word = t.word;
        a.wdata = t.command.wdata;
        expected_accesses.push_back(a);
    endfunction

    task automatic finish_transfer(input transfer_t t, input bit error, input logic [31:0] rdata);
        string what;

        what = $sformatf("transfer %0d (%s 0x%03h size %0d)", t.command.id, access_name(t.command.write),
                         t.command.addr, t.command.size);
        done_response[t.command.id] = error;
        done_rdata[t.command.id] = rdata;

        // The answer comes after the access, so none may follow it
        for (int i = expected_accesses.size() - 1; i >= 0; i--) begin
            if (expected_accesses[i].id == t.command.id) begin
                expected_accesses.delete(i);
            end
        end
        if (t.slice >= 0 && !error) begin
            tbu_transfers_done++;
        end
        if (t.leaving && t.slice >= 0) begin
            if (error) begin
                release_error++;
            end else begin
                release_okay++;
            end
        end
        if (t.was_uncertain && !t.command.write && !error) begin
            uncertain[t.slice][t.word] = 1'b0;
            reference[t.slice][t.word] = rdata;
        end
        if (t.relaxed) begin
            return;
        end
        if (t.any_response && error) begin
            return;
        end
        if (!t.any_response && error != t.expect_error) begin
            fail($sformatf("%s ended with %s, expected %s", what, error ? "ERROR" : "OKAY",
                           t.expect_error ? "ERROR" : "OKAY"));
        end
        if (!error && t.check_data && !t.command.unchecked) begin
            if (!(rdata == t.expect_rdata || (t.either_data && rdata == t.other_rdata))) begin
                fail($sformatf("%s read 0x%08h, expected 0x%08h", what, rdata, t.expect_rdata));
            end
        end
        if (t.must_access && !served.exists(t.command.id)) begin
            fail($sformatf("%s ended before its access reached slice %0d", what, t.slice));
        end
    endtask

    // A transfer cut by a reset of clk_fab may still reach the slice, once
    task automatic abort_transfer(input transfer_t t);
        if (t.slice >= 0 && t.command.write && word_writable(t.word) && tbu_state == TBU_RUNNING) begin
            uncertain[t.slice][t.word] = 1'b1;
            uncertain_value[t.slice][t.word] = t.old_value;
            cut_writes++;
        end
        foreach (expected_accesses[i]) begin
            if (expected_accesses[i].id == t.command.id) begin
                expected_accesses[i].optional = 1'b1;
            end
        end
        done_response[t.command.id] = -1;
    endtask

    // Transfers driven while clk_fab is in reset must be ignored
    task automatic drive_idle(input bit noise);
        ahb_hsel <= 1'($urandom());
        ahb_htrans <= noise ? 2'($urandom()) : 2'b00;
        ahb_haddr <= noise ? slice_address($urandom_range(3, 0), $urandom_range(15, 0)) : 12'($urandom());
        ahb_hwrite <= 1'($urandom());
        ahb_hsize <= noise ? 3'd2 : 3'($urandom());
    endtask

    // Rising edges of clk_fab since rst_fab_in_n was released
    int fab_release_edges;

    always @(posedge clk_fab) begin
        if (!rst_fab_in_n) begin
            fab_release_edges = 0;
        end else if (fab_release_edges < 1000) begin
            fab_release_edges++;
        end
        if (master_on) begin
            serve_ahb();
        end
    end

    task automatic serve_ahb();
        // Reset of clk_fab: outputs forced, transfers cut. The port leaves
        // reset at the second edge after the release, and the first address
        // phase is driven at that edge.
        if (!rst_fab_n) begin
            if (!ahb_hreadyout || ahb_hresp) begin
                fail("ahb_hreadyout low or ERROR while clk_fab is in reset");
            end
            if (data_on) begin
                abort_transfer(data_slot);
            end
            if (address_on) begin
                done_response[address_slot.command.id] = -1;
            end
            data_on = 1'b0;
            address_on = 1'b0;
            error_first = 1'b0;
            free_wait = 1'b1;
            if (fab_release_edges > 2) begin
                fail("clk_fab port still in reset after the second edge after the release");
            end
            if (fab_release_edges < 2) begin
                drive_idle(!rst_fab_in_n);
                ahb_hwdata <= $urandom();
                return;
            end
        end else if (fab_release_edges < 2) begin
            fail("clk_fab port out of reset before the second edge after the release");
        end

        // Response
        if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
            fail("ahb_hreadyout or ahb_hresp unknown");
        end
        if (error_first && !(ahb_hresp && ahb_hreadyout)) begin
            fail("ERROR response did not end in its second cycle");
        end
        if (ahb_hresp && ahb_hreadyout && !error_first) begin
            fail("ERROR response without its first cycle");
        end
        error_first = ahb_hresp && !ahb_hreadyout;
        if (!data_on && (!ahb_hreadyout || ahb_hresp)) begin
            fail("ahb_hreadyout low or ERROR with no transfer in its data phase");
        end

        // Data phase
        if (data_on) begin
            if (!ahb_hreadyout) begin
                wait_cycles++;
                if (wait_cycles > TRANSFER_WAIT_LIMIT) begin
                    fail($sformatf("transfer %0d to 0x%03h still waiting after %0d clk_fab cycles",
                                   data_slot.command.id, data_slot.command.addr, wait_cycles));
                end
                if (data_slot.clk_fab_register && !free_wait && !ahb_hresp) begin
                    fail($sformatf("wait state on clk_fab register 0x%03h", data_slot.command.addr));
                end
            end else begin
                finish_transfer(data_slot, ahb_hresp, ahb_hrdata);
                data_on = 1'b0;
                free_wait = 1'b0;
            end
        end

        // Address phase taken
        if (address_on && ahb_hready) begin
            data_slot = expect_transfer(address_slot.command);
            data_on = 1'b1;
            address_on = 1'b0;
            wait_cycles = 0;
            ahb_hwdata <= data_slot.command.wdata;
        end

        // Next address phase
        if (!address_on) begin
            if (commands.size() > 0 && commands[0].idle > 0) begin
                commands[0].idle--;
                drive_idle(1'b0);
            end else if (commands.size() > 0) begin
                command_t command;

                command = commands.pop_front();
                if (command.unselected) begin
                    ahb_hsel <= 1'b0;
                    ahb_htrans <= command.trans;
                    done_response[command.id] = 0;
                end else begin
                    ahb_hsel <= 1'b1;
                    ahb_htrans <= command.trans;
                    address_slot.command = command;
                    address_on = 1'b1;
                end
                ahb_haddr <= command.addr;
                ahb_hwrite <= command.write;
                ahb_hsize <= command.size;
            end else begin
                drive_idle(1'b0);
            end
        end
    endtask

    // Commands
    function automatic command_t make_command(input logic [11:0] addr, input bit write, input logic [31:0] wdata);
        command_t c;

        c.id = next_id++;
        c.idle = 0;
        c.unselected = 1'b0;
        c.trans = 2'b10;
        c.addr = addr;
        c.write = write;
        c.size = 3'd2;
        c.wdata = wdata;
        c.unchecked = 1'b0;
        return c;
    endfunction

    function automatic logic [11:0] slice_address(input int slice, input int word);
        return 12'(12'h400 + slice * 12'h200 + word * 4);
    endfunction

    // Mostly mapped clk_tbu registers of two range entries, so that reads
    // often return an earlier write
    function automatic command_t random_command();
        command_t c;
        int       pick;
        int       word;

        pick = $urandom_range(99, 0);
        if (pick < 60) begin
            case ($urandom_range(5, 0))
                0: word = 8'h40;
                1: word = 8'h44 + $urandom_range(3, 0);
                default: word = ($urandom_range(1, 0) * 8) + $urandom_range(7, 0);
            endcase
            c = make_command(slice_address($urandom_range(3, 0), word), 1'($urandom()), $urandom());
        end else if (pick < 70) begin
            word = $urandom_range(1, 0) ? $urandom_range(8'h43, 8'h41) : $urandom_range(8'h7F, 8'h48);
            c = make_command(slice_address($urandom_range(3, 0), word), 1'($urandom()), $urandom());
        end else if (pick < 82) begin
            c = make_command($urandom_range(1, 0) ? 12'h004 : 12'h000, 1'($urandom()), $urandom());
        end else if (pick < 88) begin
            c = make_command($urandom_range(1, 0) ? 12'($urandom_range(12'h3FC, 12'h008)) & 12'hFFC
                                                  : 12'($urandom_range(12'hFFC, 12'hC00)) & 12'hFFC,
                             1'($urandom()), $urandom());
        end else if (pick < 94) begin
            c = make_command(slice_address($urandom_range(3, 0), $urandom_range(8'h47, 0)), 1'($urandom()), $urandom());
            if ($urandom_range(1, 0)) begin
                c.size = 3'($urandom_range(1, 0));
            end else begin
                c.addr[1:0] = 2'($urandom_range(3, 1));
            end
        end else begin
            c = make_command(slice_address($urandom_range(3, 0), $urandom_range(8'h47, 0)), 1'($urandom()), $urandom());
            c.unselected = 1'b1;
        end
        c.trans = $urandom_range(1, 0) ? 2'b10 : 2'b11;
        if ($urandom_range(99, 0) >= 45) begin
            c.idle = $urandom_range(4, 1);
        end
        return c;
    endfunction

    task automatic push_random(input int count);
        for (int i = 0; i < count; i++) begin
            commands.push_back(random_command());
        end
    endtask

    task automatic wait_fab(input int cycles);
        repeat (cycles) @(posedge clk_fab);
    endtask

    task automatic wait_idle(input string what);
        int cycles;

        cycles = 0;
        while (!master_idle()) begin
            @(posedge clk_fab);
            cycles++;
            if (cycles > 200_000) begin
                fail($sformatf("AHB traffic did not drain (%s)", what));
            end
        end
    endtask

    // Every owed access must have come, and no late one may follow
    task automatic settle(input string what);
        wait_idle(what);
        wait_fab(40);
        foreach (expected_accesses[i]) begin
            if (!expected_accesses[i].optional) begin
                fail($sformatf("transfer %0d never reached slice %0d (%s)", expected_accesses[i].id,
                               expected_accesses[i].slice, what));
            end
        end
        expected_accesses.delete();
    endtask

    task automatic read_register(input logic [11:0] addr, output logic [31:0] data, output int response);
        command_t c;

        c = make_command(addr, 1'b0, 32'h0);
        c.unchecked = 1'b1;
        commands.push_back(c);
        wait_idle("register read");
        data = done_rdata[c.id];
        response = done_response[c.id];
    endtask

    // Polls STATUS until TBU_RUN is set
    task automatic wait_tbu_run();
        logic [31:0] data;
        int          response;

        for (int i = 0; i < 100; i++) begin
            read_register(12'h004, data, response);
            if (response == 0 && data == 32'h1) begin
                tbu_state = TBU_RUNNING;
                return;
            end
        end
        fail("STATUS.TBU_RUN did not come up after the clk_tbu reset");
    endtask

    real slow_period;

    // Power-on: both resets, then new clocks
    task automatic power_on();
        rst_fab_in_n = 1'b0;
        rst_tbu_in_n = 1'b0;
        master_on = 1'b0;
        #(4.0 * slow_period);
        clocks_on = 1'b0;
        #(20.0);
        commands.delete();
        expected_accesses.delete();
        address_on = 1'b0;
        data_on = 1'b0;
        error_first = 1'b0;
        free_wait = 1'b1;
        tbu_state = TBU_IN_RESET;
        reference_reset();
        slice_reset();
        drive_idle(1'b0);
        ahb_hwdata <= 32'h0;
        cfg_ack <= '0;
        slow_period = (fab_period > tbu_period) ? fab_period : tbu_period;
        clocks_on = 1'b1;
        ->clocks_start;
        #(20.0 * slow_period);
        master_on = 1'b1;
        #(0.37);
        rst_tbu_in_n = 1'b1;
        #(0.81 * slow_period);
        rst_fab_in_n = 1'b1;
        wait_fab(4);
        wait_tbu_run();
    endtask

    // Reset of clk_tbu alone, in mid-traffic
    task automatic tbu_reset_in_traffic();
        push_random(60);
        wait_fab($urandom_range(60, 5));
        #(0.3137 * fab_period);
        rst_tbu_in_n = 1'b0;
        tbu_state = TBU_ENTERING;
        reference_reset();
        if (data_on) begin
            data_slot.any_response = 1'b1;
            data_slot.check_data = 1'b0;
        end
        foreach (expected_accesses[i]) begin
            expected_accesses[i].optional = 1'b1;
        end

        // TBU_RUN falls within a few cycles. From then on clk_tbu registers
        // answer ERROR and reach no slice.
        wait_fab(8);
        tbu_state = TBU_IN_RESET;
        wait_idle("clk_tbu reset");
        push_random(30);
        wait_idle("clk_tbu in reset");
        #(16.0 * slow_period);

        // Reads of SCTRL and writes of its reset value run across the
        // release. Those that end OKAY must see the reset value.
        tbu_state = TBU_LEAVING;
        for (int i = 0; i < 40; i++) begin
            commands.push_back(make_command(slice_address(i % 4, 8'h40), i % 3 == 2, 32'h3));
        end
        wait_fab($urandom_range(20, 0));
        #(0.29 * fab_period);
        rst_tbu_in_n = 1'b1;
        wait_idle("clk_tbu release");
        wait_tbu_run();

        // Reset values after the reset
        for (int s = 0; s < 4; s++) begin
            commands.push_back(make_command(slice_address(s, 8'h40), 1'b0, 32'h0));
            commands.push_back(make_command(slice_address(s, 8 * s + 2), 1'b0, 32'h0));
        end
        settle("after the clk_tbu reset");
    endtask

    // Reset of clk_fab alone, in mid-traffic. A write that was cut may land
    // whole or not at all, so the word is read back and either value is taken.
    task automatic fab_reset_in_traffic();
        for (int i = 0; i < 6; i++) begin
            commands.push_back(make_command(slice_address($urandom_range(3, 0), $urandom_range(15, 0)), 1'b1,
                                            $urandom()));
        end
        push_random(10);
        wait_fab($urandom_range(30, 1));
        #(0.2718 * fab_period);
        rst_fab_in_n = 1'b0;
        wait_fab(1);
        #(0.1);
        commands.delete();
        #(16.0 * slow_period);

        // First transfer at the first cycle after the reset, then every word
        // that a cut write may have changed
        commands.push_back(make_command(slice_address($urandom_range(3, 0), $urandom_range(15, 0)), 1'b1,
                                        $urandom()));
        for (int s = 0; s < 4; s++) begin
            for (int w = 0; w < 16; w++) begin
                if (uncertain[s][w]) begin
                    commands.push_back(make_command(slice_address(s, w), 1'b0, 32'h0));
                end
            end
        end
        #(0.63 * fab_period);
        rst_fab_in_n = 1'b1;
        settle("after the clk_fab reset");
    endtask

    // One set of clocks
    task automatic run_clocks(input string name, input real fab, input real tbu, input real phase);
        int done_before;
        int accesses_before;

        config_name = name;
        done_before = tbu_transfers_done;
        accesses_before = accesses_seen;
        cut_writes = 0;
        release_okay = 0;
        release_error = 0;
        fab_period = fab;
        tbu_period = tbu;
        tbu_phase = phase;
        power_on();

        push_random(250);
        settle("random traffic");

        // Back to back accesses to one slice register, read after write
        for (int i = 0; i < 8; i++) begin
            int slice;
            int word;

            slice = $urandom_range(3, 0);
            word = $urandom_range(15, 0);
            commands.push_back(make_command(slice_address(slice, word), 1'b1, $urandom()));
            commands.push_back(make_command(slice_address(slice, word), 1'b0, 32'h0));
            commands.push_back(make_command(slice_address(slice, word), 1'b0, 32'h0));
        end
        settle("read after write");

        tbu_reset_in_traffic();
        fab_reset_in_traffic();
        push_random(60);
        settle("traffic after the resets");

        $display("clocks %-22s OKAY slice transfers %0d, accesses %0d, across release %0d ERROR %0d OKAY, cut writes %0d",
                 name, tbu_transfers_done - done_before, accesses_seen - accesses_before, release_error,
                 release_okay, cut_writes);
    endtask

    // Clock sets: clk_fab period, clk_tbu period and the clk_tbu offset, in ns
    initial begin
        int only;
        int seed;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        if (!$value$plusargs("only=%d", only)) begin
            only = -1;
        end
        slow_period = 2.0;
        #(1.0);

        if (only < 0 || only == 0) run_clocks("2.0/1.0 offset 0", 2.0, 1.0, 0.0);
        if (only < 0 || only == 1) run_clocks("2.0/1.0 offset 0.25", 2.0, 1.0, 0.25);
        if (only < 0 || only == 2) run_clocks("2.0/1.0 offset 0.5", 2.0, 1.0, 0.5);
        if (only < 0 || only == 3) run_clocks("2.0/1.0 offset 0.9", 2.0, 1.0, 0.9);
        if (only < 0 || only == 4) run_clocks("2.0/1.176 offset 0", 2.0, 1.176, 0.0);
        if (only < 0 || only == 5) run_clocks("2.0/1.176 offset 0.413", 2.0, 1.176, 0.413);
        if (only < 0 || only == 6) run_clocks("2.0/0.937 offset 0.11", 2.0, 0.937, 0.11);
        if (only < 0 || only == 7) run_clocks("2.0/1.618 offset 0.7", 2.0, 1.618, 0.7);
        if (only < 0 || only == 8) run_clocks("2.0/2.0 offset 0", 2.0, 2.0, 0.0);
        if (only < 0 || only == 9) run_clocks("2.0/3.1 offset 1.3", 2.0, 3.1, 1.3);
        if (only < 0 || only == 10) run_clocks("2.13/1.0 offset 0.05", 2.13, 1.0, 0.05);

        if (accesses_seen == 0 || tbu_transfers_done == 0) begin
            fail("no configuration access was made");
        end
        $display("UNIT PASS");
        $finish;
    end

endmodule
