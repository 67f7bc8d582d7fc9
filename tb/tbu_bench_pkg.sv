// Random numbers and stream generators of the Colfax-TBU testbench

// Top of the level under test, instantiated by tbu_tb
`ifndef TBU_TOP
`define TBU_TOP colfax_tbu
`endif

package tbu_bench_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    // xorshift64* generator, so that a seed gives the same run in every simulator
    class tbu_random;
        logic [63:0] state;

        function new(longint seed);
            state = 64'h2545_F491_4F6C_DD1D ^ 64'(seed);
            if (state == 64'h0) begin
                state = 64'h1;
            end
        endfunction

        function logic [63:0] next();
            state = state ^ (state >> 12);
            state = state ^ (state << 25);
            state = state ^ (state >> 27);
            return state * 64'h2545_F491_4F6C_DD1D;
        endfunction

        function int below(int limit);
            logic [63:0] value;
            if (limit <= 0) begin
                return 0;
            end
            value = next();
            return int'(value[62:32] % 31'(limit));
        endfunction

        function int range(int low, int high);
            return low + below(high - low + 1);
        endfunction

        function bit chance(int percent);
            return below(100) < percent;
        endfunction
    endclass

    // Two-page streams of the tracker turns for a slice of N trackers: 3N-6,
    // so six on four. With more than four trackers the replacement pointer
    // wraps while some streams that it passed still hold their trackers, so a
    // pointer that wraps early or late takes a tracker whose stream steps again.
    function automatic int turn_streams(int trackers);
        return 3 * trackers - 6;
    endfunction

    // Streams of one master port. Each stream walks up through its pages with a
    // fixed number of requests per page, and the port picks a stream at random.
    class tbu_stream_set;
        logic [15:0] ctx[$];
        logic [47:0] address[$];
        logic [47:0] first[$];
        logic [47:0] span[$];
        int          stride[$];
        bit          scatter[$];
        tbu_random   rng;

        function new(longint seed);
            rng = new(seed);
        endfunction

        function void clear();
            ctx.delete();
            address.delete();
            first.delete();
            span.delete();
            stride.delete();
            scatter.delete();
        endfunction

        function void add(logic [15:0] stream_ctx, logic [35:0] first_vpn, int requests_per_page);
            add_stream(stream_ctx, {first_vpn, 12'h000}
                       + 48'(rng.below(requests_per_page) * (4096 / requests_per_page)),
                       4096 / requests_per_page, 48'h0, 1'b0);
        endfunction

        // Cycles through span bytes from the first address
        function void add_cycle(logic [15:0] stream_ctx, logic [35:0] first_vpn, int step_bytes,
                                int pages);
            add_stream(stream_ctx, {first_vpn, 12'h000}, step_bytes, 48'(pages) << 12, 1'b0);
        endfunction

        // Jumps to a random page of the span at every request
        function void add_scatter(logic [15:0] stream_ctx, logic [35:0] first_vpn, int pages);
            add_stream(stream_ctx, {first_vpn, 12'h000}, 0, 48'(pages) << 12, 1'b1);
        endfunction

        function void add_stream(logic [15:0] stream_ctx, logic [47:0] start, int step_bytes,
                                 logic [47:0] span_bytes, bit jump);
            ctx.push_back(stream_ctx);
            address.push_back(start);
            first.push_back(start);
            span.push_back(span_bytes);
            stride.push_back(step_bytes);
            scatter.push_back(jump);
        endfunction

        function int count();
            return ctx.size();
        endfunction

        function void next(output logic [15:0] request_ctx, output logic [47:0] request_va);
            int pick;
            pick = rng.below(ctx.size());
            request_ctx = ctx[pick];
            if (scatter[pick]) begin
                request_va = first[pick] + (48'(rng.next()) % span[pick]);
                return;
            end
            request_va = address[pick];
            address[pick] = address[pick] + 48'(stride[pick]);
            if (span[pick] != 48'h0 && address[pick] >= first[pick] + span[pick]) begin
                address[pick] = address[pick] - span[pick];
            end
        endfunction

        function logic [35:0] page_of(int stream);
            return address[stream][47:12];
        endfunction
    endclass

endpackage
