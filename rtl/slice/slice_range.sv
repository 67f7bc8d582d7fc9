// Range table of eight entries. The base, limit, context and valid bit are
// compared at E1, and the lowest hit selects its frame offset (frame minus
// base) and attributes at E2. The offset is worked out after each field
// write, so the lookup adds it to the page without a subtract of its own.
// The E2 and E3 registers also carry the micro-TLB's frame when no entry
// hits, and take a stream tracker's run frame at E3, so that every early
// hit reaches E4 through them.

module slice_range (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        range_enable,

    input  logic [35:0] lookup_vpn,
    input  logic [15:0] lookup_ctx,
    output logic        hit_e1,

    input  logic [27:0] utlb_pfn_e1,
    input  logic [7:0]  utlb_attr_e1,

    input  logic [27:0] vpn_e2,
    input  logic        run_hit_e2,
    input  logic [27:0] run_pfn_e2,
    input  logic [7:0]  run_attr_e2,
    output logic        hit_e3,
    output logic [27:0] pfn_e3,
    output logic [7:0]  attr_e3,

    input  logic        write_valid,
    input  logic [5:0]  write_word,
    input  logic [31:0] write_data,
    input  logic [5:0]  read_word,
    output logic [31:0] read_data
);

    logic [7:0]        entry_valid;
    logic [7:0][35:0]  entry_base;
    logic [7:0][35:0]  entry_limit;
    logic [7:0][27:0]  entry_pfn;
    logic [7:0][15:0]  entry_ctx;
    logic [7:0][7:0]   entry_attr;
    logic [7:0][27:0]  entry_offset;
    logic [7:0][7:0]   entry_used_attr;
    logic [7:0]        recompute;
    logic [7:0]        recompute_high;

    // Compare at E1
    logic [7:0] entry_hit;
    logic [7:0] hit_vector;

    // Magnitude compare from four 9-bit pieces, so that no carry runs the
    // whole 36 bits
    function automatic logic at_least(input logic [35:0] a, input logic [35:0] b);
        logic [3:0] greater;
        logic [3:0] equal;

        for (int k = 0; k < 4; k++) begin
            greater[k] = a[9 * k +: 9] > b[9 * k +: 9];
            equal[k] = a[9 * k +: 9] == b[9 * k +: 9];
        end
        at_least = greater[3] | (equal[3] & (greater[2] | (equal[2] & (greater[1] | (equal[1] & (greater[0] | equal[0]))))));
    endfunction

    always_comb begin
        for (int e = 0; e < 8; e++) begin
            entry_hit[e] = range_enable & entry_valid[e] & (entry_ctx[e] == lookup_ctx) & at_least(lookup_vpn, entry_base[e]) & at_least(entry_limit[e], lookup_vpn);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hit_vector <= 8'd0;
        end else begin
            hit_vector <= entry_hit;
        end
    end

    assign hit_e1 = |hit_vector;

    // Lowest entry wins at E2. Without a hit the micro-TLB's frame, zero on
    // its miss, is taken as the offset, and the page is not added to it.
    logic [27:0] select_offset;
    logic [7:0]  select_attr;
    logic [27:0] offset_e2;
    logic [7:0]  attr_e2;
    logic        hit_e2;

    always_comb begin
        select_offset = utlb_pfn_e1;
        select_attr = utlb_attr_e1;
        for (int e = 7; e >= 0; e--) begin
            if (hit_vector[e]) begin
                select_offset = entry_offset[e];
                select_attr = entry_used_attr[e];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hit_e2 <= 1'b0;
        end else begin
            hit_e2 <= hit_e1;
        end
    end

    always_ff @(posedge clk) begin
        offset_e2 <= select_offset;
        attr_e2 <= select_attr;
    end

    // Frame at E3, over 28 bits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hit_e3 <= 1'b0;
        end else begin
            hit_e3 <= hit_e2;
        end
    end

    logic [27:0] page_e2;
    logic [14:0] low_sum;
    logic [13:0] high_sum;
    logic [13:0] high_sum_carry;

    assign page_e2 = vpn_e2 & {28{hit_e2}};
    assign low_sum = {1'b0, page_e2[13:0]} + {1'b0, offset_e2[13:0]};
    assign high_sum = page_e2[27:14] + offset_e2[27:14];
    assign high_sum_carry = page_e2[27:14] + offset_e2[27:14] + 14'd1;

    // A run hit never meets a range hit, because a range hit trains no
    // tracker
    always_ff @(posedge clk) begin
        if (run_hit_e2) begin
            pfn_e3 <= run_pfn_e2;
            attr_e3 <= run_attr_e2;
        end else begin
            pfn_e3 <= {low_sum[14] ? high_sum_carry : high_sum, low_sum[13:0]};
            attr_e3 <= attr_e2;
        end
    end

    // Field writes
    logic [2:0] write_entry;
    logic [2:0] write_field;

    assign write_entry = write_word[5:3];
    assign write_field = write_word[2:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            recompute <= 8'd0;
            recompute_high <= 8'd0;
        end else begin
            for (int e = 0; e < 8; e++) begin
                recompute[e] <= write_valid & (write_entry == 3'(e));
            end
            recompute_high <= recompute;
        end
    end

    for (genvar e = 0; e < 8; e++) begin : g_entry
        logic entry_write;
        logic entry_clk;

        assign entry_write = write_valid & (write_entry == 3'(e));

        tbu_clock_gate u_gate (
            .clk       (clk),
            .enable    (entry_write | recompute[e] | recompute_high[e] | ~rst_n),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        logic        valid;
        logic [35:0] base;
        logic [35:0] limit;
        logic [27:0] pfn;
        logic [15:0] ctx;
        logic [7:0]  attr;
        logic [27:0] offset;
        logic [7:0]  used_attr;

        always_ff @(posedge entry_clk) begin
            if (!rst_n) begin
                valid <= 1'b0;
                base <= 36'd0;
                limit <= 36'd0;
                pfn <= 28'd0;
                ctx <= 16'd0;
                attr <= 8'd0;
            end else if (entry_write) begin
                case (write_field)
                    3'd0: base[31:0] <= write_data;
                    3'd1: base[35:32] <= write_data[3:0];
                    3'd2: limit[31:0] <= write_data;
                    3'd3: limit[35:32] <= write_data[3:0];
                    3'd4: pfn <= write_data[27:0];
                    3'd5: begin
                        ctx <= write_data[15:0];
                        attr <= write_data[23:16];
                    end
                    3'd6: valid <= write_data[0];
                    default: ;
                endcase
            end
        end

        // Offset in two steps, the low half first and the upper half with
        // its borrow in the next cycle. The fields are written one access at
        // a time, several cycles apart, so the offset settles long before
        // software sets the entry valid.
        logic [14:0] low_difference;
        logic        borrow;

        assign low_difference = {1'b0, pfn[13:0]} - {1'b0, base[13:0]};

        always_ff @(posedge entry_clk) begin
            if (recompute[e]) begin
                offset[13:0] <= low_difference[13:0];
                borrow <= low_difference[14];
                used_attr <= attr;
            end
            if (recompute_high[e]) begin
                offset[27:14] <= pfn[27:14] - base[27:14] - {13'd0, borrow};
            end
        end

        assign entry_valid[e] = valid;
        assign entry_base[e] = base;
        assign entry_limit[e] = limit;
        assign entry_pfn[e] = pfn;
        assign entry_ctx[e] = ctx;
        assign entry_attr[e] = attr;
        assign entry_offset[e] = offset;
        assign entry_used_attr[e] = used_attr;
    end

    // Register read
    always_comb begin
        case (read_word[2:0])
            3'd0:    read_data = entry_base[read_word[5:3]][31:0];
            3'd1:    read_data = {28'd0, entry_base[read_word[5:3]][35:32]};
            3'd2:    read_data = entry_limit[read_word[5:3]][31:0];
            3'd3:    read_data = {28'd0, entry_limit[read_word[5:3]][35:32]};
            3'd4:    read_data = {4'd0, entry_pfn[read_word[5:3]]};
            3'd5:    read_data = {8'd0, entry_attr[read_word[5:3]], entry_ctx[read_word[5:3]]};
            3'd6:    read_data = {31'd0, entry_valid[read_word[5:3]]};
            default: read_data = 32'd0;
        endcase
    end

endmodule
