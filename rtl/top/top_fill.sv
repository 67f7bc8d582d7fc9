// Fill register, broadcast to all four slices

module top_fill (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load,
    input  logic        capture,
    input  logic [1:0]  load_slice,
    input  logic [2:0]  load_tag,
    input  logic [63:0] load_desc,
    input  logic        load_stale,
    output logic        fill_valid,
    output logic [1:0]  fill_slice,
    output logic [2:0]  fill_tag,
    output logic [63:0] fill_desc,
    output logic        fill_stale
);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_valid <= 1'b0;
        end else begin
            fill_valid <= load;
        end
    end

    // The fields are taken for every lookup result, hit or not, so that the
    // late hit decision drives the valid bit alone. They are read only under
    // fill_valid, so they need no reset.
    logic [39:0] desc;

    always_ff @(posedge clk) begin
        if (capture) begin
            fill_slice <= load_slice;
            fill_tag   <= load_tag;
            desc       <= load_desc[39:0];
            fill_stale <= load_stale;
        end
    end

    // Descriptor bits 63:40 are reserved
    assign fill_desc = {24'd0, desc};

endmodule
