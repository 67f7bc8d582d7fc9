// Run slot of a 64 KB region, from the set of the region's first page

module slice_run_slot (
    input  logic [7:0] base,
    input  logic       region_low,
    output logic [7:0] run_set,
    output logic       pair
);

    // The region's own pages use base ^ 0 to base ^ 3, never this set. The
    // pair comes from VPN[4] rather than from the set, so that each set holds
    // runs in both pairs of banks.
    assign run_set = base ^ 8'h80;
    assign pair = region_low;

endmodule
