module window_formal (
    input wire        clk,
    input wire        rst_n,
    input wire        axi_clk,
    input wire        axi_rst_n,
    input wire        req_valid,
    input wire [79:0] req_data,
    input wire        res_ready,
    input wire [11:0] s_axi_awaddr,
    input wire        s_axi_awvalid,
    input wire [31:0] s_axi_wdata,
    input wire [3:0]  s_axi_wstrb,
    input wire        s_axi_wvalid,
    input wire        s_axi_bready,
    input wire [11:0] s_axi_araddr,
    input wire        s_axi_arvalid,
    input wire        s_axi_rready,
    input wire        scan_en,
    input wire [15:0] scan_in
);

    // reset at the first edge, functional mode throughout
    reg first = 1'b1;

    always @(posedge clk)
        first <= 1'b0;

    always @(*) begin
        if (first)
            assume (!rst_n);
        assume (!scan_en);
    end

    // the ingress, which the proof cuts off, never gives the hash a command of kind 3
    always @(*)
        assume (dut.command_kind != 2'd3);

`ifdef REACH
    // Entry 8 taken shows that the bound is reached within the depth, so a bounded pass is not vacuous. The
    // reach task must fail on this assertion.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!dut.core_reset_n_q)
            reset_seen <= 1'b1;
        if (reset_seen && dut.core_reset_n_q)
            entry_8_free: assert (dut.u_splitter.entry_free_q[8]);
    end
`endif

    clutha_hle dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .axi_clk       (axi_clk),
        .axi_rst_n     (axi_rst_n),
        .req_valid     (req_valid),
        .req_data      (req_data),
        .req_ready     (),
        .res_valid     (),
        .res_data      (),
        .res_ready     (res_ready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (),
        .s_axi_bresp   (),
        .s_axi_bvalid  (),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .s_axi_rvalid  (),
        .s_axi_rready  (s_axi_rready),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      ()
    );

endmodule
