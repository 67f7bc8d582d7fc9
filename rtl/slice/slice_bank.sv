// One main-TLB bank. Every 128-bit entry is split over two 256x64 macros:
// the high one holds the tag, context, run and the page's low bits, the low
// one the frame and attributes, so invalidation scans read only the high
// macro. A slot holds a page entry or the copy of a run at its region's run
// slot, and a lookup compares for the kind of slot it reads. The valid bits
// are flops, which reset and "invalidate all" clear in one cycle. The access
// is registered at E2, the macros sample it at E3 and the compare result is
// registered at E4.

module slice_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        access_valid,
    input  logic [1:0]  access_kind,
    input  logic        access_run,
    input  logic [7:0]  access_set,

    input  logic [33:0] write_tag,
    input  logic [1:0]  write_low,
    input  logic        write_copy,
    input  logic [15:0] write_ctx,
    input  logic [2:0]  write_run,
    input  logic [27:0] write_pfn,
    input  logic [7:0]  write_attr,

    input  logic        clear_all,

    input  logic [35:0] demand_vpn,
    input  logic [15:0] demand_ctx,
    input  logic [35:0] prefetch_vpn,
    input  logic [15:0] prefetch_ctx,
    input  logic [1:0]  inv_op,
    input  logic [35:0] inv_vpn,
    input  logic [15:0] inv_ctx,

    output logic        result_valid,
    output logic [1:0]  result_kind,
    output logic        result_hit,
    output logic [27:0] result_pfn,
    output logic [7:0]  result_attr,
    output logic [2:0]  result_run
);

    localparam logic [1:0] KIND_DEMAND   = 2'd0;
    localparam logic [1:0] KIND_PREFETCH = 2'd1;
    localparam logic [1:0] KIND_INV      = 2'd2;
    localparam logic [1:0] KIND_WRITE    = 2'd3;

    // E2 address register
    logic       stage2_valid;
    logic [1:0] stage2_kind;
    logic       stage2_run;
    logic [7:0] stage2_set;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= access_valid;
        end
    end

    // The access fields are used only under the valid bits of their stage, so
    // they need no reset
    always_ff @(posedge clk) begin
        stage2_kind <= access_kind;
        stage2_run <= access_run;
        stage2_set <= access_set;
    end

    logic stage2_write;
    logic low_enable;

    assign stage2_write = stage2_valid & (stage2_kind == KIND_WRITE);
    assign low_enable = stage2_valid & (stage2_kind != KIND_INV);

    // Macros
    logic [63:0] high_wdata;
    logic [63:0] low_wdata;
    logic [63:0] high_rdata;
    logic [63:0] low_rdata;

    assign high_wdata = {6'd0, write_tag[1:0], write_low, write_copy, write_run, write_ctx, write_tag};
    assign low_wdata = {28'd0, write_attr, write_pfn};

    tbu_sram_256x64 u_high (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (stage2_valid),
        .we      (stage2_write),
        .addr    (stage2_set),
        .wdata   (high_wdata),
        .rdata   (high_rdata)
    );

    tbu_sram_256x64 u_low (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (low_enable),
        .we      (stage2_write),
        .addr    (stage2_set),
        .wdata   (low_wdata),
        .rdata   (low_rdata)
    );

    // Valid flops
    logic [255:0] entry_valid;
    logic         clear_pending;
    logic [7:0]   clear_set;

    // A write is newer than the scan clear of its set that follows it, so it
    // wins. In the clear's own cycle it is applied last, and one cycle
    // earlier it cancels the clear as the scan result is registered.
    always_ff @(posedge clk) begin
        if (!rst_n || clear_all) begin
            entry_valid <= '0;
        end else begin
            if (clear_pending) begin
                entry_valid[clear_set] <= 1'b0;
            end
            if (stage2_write) begin
                entry_valid[stage2_set] <= 1'b1;
            end
        end
    end

    // E3
    logic       stage3_valid;
    logic [1:0] stage3_kind;
    logic [7:0] stage3_set;
    logic       stage3_entry_valid;

    // The compare key is chosen by one-hot flops, to keep the kind decode
    // and its fan-out off the path from the macro read
    logic stage3_use_demand;
    logic stage3_use_prefetch;
    logic stage3_use_inv;
    logic stage3_use_page;
    logic stage3_use_run;

    always_ff @(posedge clk) begin
        stage3_kind <= stage2_kind;
        stage3_set <= stage2_set;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
            stage3_entry_valid <= 1'b0;
            stage3_use_demand <= 1'b0;
            stage3_use_prefetch <= 1'b0;
            stage3_use_inv <= 1'b0;
            stage3_use_page <= 1'b0;
            stage3_use_run <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid & ~stage2_write;
            stage3_entry_valid <= entry_valid[stage2_set] & ~(clear_pending & (clear_set == stage2_set));
            stage3_use_demand <= (stage2_kind == KIND_DEMAND) | (stage2_kind == KIND_WRITE);
            stage3_use_prefetch <= stage2_kind == KIND_PREFETCH;
            stage3_use_inv <= stage2_kind == KIND_INV;
            stage3_use_page <= (stage2_kind == KIND_PREFETCH) | ((stage2_kind == KIND_DEMAND) & ~stage2_run);
            stage3_use_run <= (stage2_kind == KIND_DEMAND) & stage2_run;
        end
    end

    // Entry compare
    logic [33:0] entry_tag;
    logic [15:0] entry_ctx;
    logic [2:0]  entry_run;
    logic        entry_copy;
    logic [35:0] key_vpn;
    logic [15:0] key_ctx;
    logic [3:0]  run_mask;
    logic [3:0]  entry_vpn_low;
    logic        ctx_equal;
    logic        tag_equal;
    logic        page_covered;
    logic        lookup_hit;
    logic        run_hit;
    logic        scan_covered;

    assign entry_tag = high_rdata[33:0];
    assign entry_ctx = high_rdata[49:34];
    assign entry_run = high_rdata[52:50];
    assign entry_copy = high_rdata[53];
    assign entry_vpn_low = high_rdata[57:54];

    assign key_vpn = ({36{stage3_use_demand}} & demand_vpn) | ({36{stage3_use_prefetch}} & prefetch_vpn) | ({36{stage3_use_inv}} & inv_vpn);
    assign key_ctx = ({16{stage3_use_demand}} & demand_ctx) | ({16{stage3_use_prefetch}} & prefetch_ctx) | ({16{stage3_use_inv}} & inv_ctx);

    always_comb begin
        case (entry_run)
            3'd1:    run_mask = 4'b0001;
            3'd2:    run_mask = 4'b0011;
            3'd3:    run_mask = 4'b0111;
            3'd4:    run_mask = 4'b1111;
            default: run_mask = 4'b0000;
        endcase
    end

    assign ctx_equal = entry_ctx == key_ctx;
    assign tag_equal = entry_tag == key_vpn[35:2];

    // A page invalidation covers an entry whose page or run holds inv_vpn
    assign page_covered = (entry_tag[33:2] == key_vpn[35:4]) & (((entry_vpn_low ^ key_vpn[3:0]) & ~run_mask) == 4'd0);

    // A page slot matches its own page only, a run slot any page of its run
    assign lookup_hit = stage3_entry_valid & ctx_equal & tag_equal & ~entry_copy;
    assign run_hit = stage3_entry_valid & ctx_equal & entry_copy & page_covered;
    assign scan_covered = stage3_entry_valid & ctx_equal & ((inv_op == 2'd1) | page_covered);

    // E4 result and scan clear
    logic scan_set_written;

    assign scan_set_written = stage2_write & (stage2_set == stage3_set);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_kind <= KIND_DEMAND;
            result_hit <= 1'b0;
            clear_pending <= 1'b0;
        end else begin
            result_valid <= stage3_valid & ~stage3_use_inv;
            result_kind <= stage3_kind;
            result_hit <= (stage3_use_page & lookup_hit) | (stage3_use_run & run_hit);
            clear_pending <= stage3_valid & stage3_use_inv & scan_covered & ~scan_set_written;
        end
    end

    always_ff @(posedge clk) begin
        clear_set <= stage3_set;
        result_pfn <= low_rdata[27:0];
        result_attr <= low_rdata[35:28];
        result_run <= entry_run;
    end

    logic unused_rdata;

    assign unused_rdata = ^{high_rdata[63:58], low_rdata[63:36]};

endmodule
