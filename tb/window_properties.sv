// segments of one lookup at the window's inputs
module window_segment_check #(
    parameter WINDOW_ENTRIES = 24,
    parameter ENTRY_BITS = $clog2(WINDOW_ENTRIES)
) (
    input wire                    clk,
    input wire                    reset_n,
    input wire                    allocate_valid,
    input wire [ENTRY_BITS-1:0]   allocate_entry,
    input wire [4:0]              allocate_expected,
    input wire [7:0]              result_valid,
    input wire [8*ENTRY_BITS-1:0] result_entry,
    input wire [8*3-1:0]          result_index
);

    reg armed = 1'b0;

    always @(posedge clk)
        if (!reset_n)
            armed <= 1'b1;

    // expected segments of each entry, and whether none of them has arrived yet
    reg [4:0]                expected [0:WINDOW_ENTRIES-1];
    reg [WINDOW_ENTRIES-1:0] waiting;

    reg [4:0]                arriving [0:WINDOW_ENTRIES-1];
    reg [WINDOW_ENTRIES-1:0] together;
    integer entry;
    integer bank;

    always @(*) begin
        for (entry = 0; entry < WINDOW_ENTRIES; entry = entry + 1) begin
            arriving[entry] = 5'd0;
            for (bank = 0; bank < 8; bank = bank + 1)
                if (result_valid[bank] && result_entry[ENTRY_BITS*bank +: ENTRY_BITS] == entry)
                    arriving[entry] = arriving[entry] | (5'd1 << result_index[3*bank +: 3]);
            together[entry] = (arriving[entry] == 5'd0) || (waiting[entry] && arriving[entry] == expected[entry]);
        end
    end

    always @(posedge clk) begin
        if (!reset_n)
            waiting <= {WINDOW_ENTRIES{1'b0}};
        else begin
            for (entry = 0; entry < WINDOW_ENTRIES; entry = entry + 1)
                if (arriving[entry] != 5'd0)
                    waiting[entry] <= 1'b0;
            if (allocate_valid) begin
                waiting[allocate_entry] <= 1'b1;
                expected[allocate_entry] <= allocate_expected;
            end
        end
    end

    always @(posedge clk)
        if (armed && reset_n)
            segments_together: assert (&together)
                else $error("window property segments_together: a lookup's segments arrived on different edges");

endmodule

// candidates of the resolver
module window_candidate_check #(
    parameter WINDOW_ENTRIES = 24
) (
    input wire                      clk,
    input wire                      reset_n,
    input wire [WINDOW_ENTRIES-1:0] entry_complete,
    input wire [WINDOW_ENTRIES-1:0] released
);

    reg armed = 1'b0;

    always @(posedge clk)
        if (!reset_n)
            armed <= 1'b1;

    // an entry picked on the last edge is still complete until its release reaches the window
    wire [WINDOW_ENTRIES-1:0] candidate = entry_complete & ~released;

    always @(posedge clk)
        if (armed && reset_n)
            one_candidate: assert ((candidate & (candidate - 1'b1)) == {WINDOW_ENTRIES{1'b0}})
                else $error("window property one_candidate: entries %h complete on one edge", candidate);

endmodule

// entries in use at the splitter
module window_occupancy_check #(
    parameter WINDOW_ENTRIES = 24,
    parameter ENTRY_BITS = $clog2(WINDOW_ENTRIES),
    parameter ENTRY_LIMIT = 8
) (
    input wire                      clk,
    input wire                      reset_n,
    input wire [WINDOW_ENTRIES-1:0] entry_free_q,
    input wire                      accept_lookup,
    input wire [ENTRY_BITS-1:0]     free_entry
);

    reg armed = 1'b0;

    always @(posedge clk)
        if (!reset_n)
            armed <= 1'b1;

    reg [ENTRY_BITS:0] in_use;
    integer entry;

    always @(*) begin
        in_use = {(ENTRY_BITS+1){1'b0}};
        for (entry = 0; entry < WINDOW_ENTRIES; entry = entry + 1)
            in_use = in_use + {{ENTRY_BITS{1'b0}}, ~entry_free_q[entry]};
    end

    always @(posedge clk)
        if (armed && reset_n)
            entries_in_use: assert (in_use <= ENTRY_LIMIT && (!accept_lookup || free_entry <= ENTRY_LIMIT))
                else $error("window property entries_in_use: %0d entries in use, entry %0d taken", in_use,
                            accept_lookup ? free_entry : 0);

endmodule

bind probe_window window_segment_check #(
    .WINDOW_ENTRIES (WINDOW_ENTRIES)
) u_segment_check (
    .clk               (clk),
    .reset_n           (reset_n),
    .allocate_valid    (allocate_valid),
    .allocate_entry    (allocate_entry),
    .allocate_expected (allocate_expected),
    .result_valid      (result_valid),
    .result_entry      (result_entry),
    .result_index      (result_index)
);

bind lookup_resolver window_candidate_check #(
    .WINDOW_ENTRIES (WINDOW_ENTRIES)
) u_candidate_check (
    .clk            (clk),
    .reset_n        (reset_n),
    .entry_complete (entry_complete),
    .released       (released)
);

bind run_splitter window_occupancy_check #(
    .WINDOW_ENTRIES (WINDOW_ENTRIES)
) u_occupancy_check (
    .clk           (clk),
    .reset_n       (reset_n),
    .entry_free_q  (entry_free_q),
    .accept_lookup (accept_lookup),
    .free_entry    (free_entry)
);
