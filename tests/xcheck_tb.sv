// ============================================================================
// xcheck_tb.sv  Control outputs known after reset
// ============================================================================
`timescale 1ns/1ps

module xcheck_tb;

    localparam int RESET_CYCLES    = 32;
    localparam int CHECK_CYCLES    = 2600;
    localparam int CONTROL_OUTPUTS = 22;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    logic         core_clk = 1'b0;
    logic         dec_clk  = 1'b0;
    logic         core_rst_n;
    logic         dec_rst_n;
    logic         test_mode;
    logic         scan_en;
    logic [15:0]  scan_in;
    wire  [15:0]  scan_out;

    logic         vdec_valid;
    wire          vdec_ready;
    logic         vdec_config;
    logic [63:0]  vdec_data;

    wire          axi_awvalid;
    logic         axi_awready;
    wire          axi_awid;
    wire  [31:0]  axi_awaddr;
    wire  [7:0]   axi_awlen;
    wire          axi_wvalid;
    logic         axi_wready;
    wire  [255:0] axi_wdata;
    wire  [31:0]  axi_wstrb;
    wire          axi_wlast;
    logic         axi_bvalid;
    wire          axi_bready;
    logic         axi_bid;
    logic [1:0]   axi_bresp;
    wire          axi_arvalid;
    logic         axi_arready;
    wire  [4:0]   axi_arid;
    wire  [31:0]  axi_araddr;
    wire  [7:0]   axi_arlen;
    logic         axi_rvalid;
    wire          axi_rready;
    logic [4:0]   axi_rid;
    logic [255:0] axi_rdata;
    logic [1:0]   axi_rresp;
    logic         axi_rlast;

    logic         disp_req_valid;
    wire          disp_req_ready;
    logic [15:0]  disp_req_tile;
    logic [2:0]   disp_req_segment;
    logic [7:0]   disp_req_tag;
    wire          disp_rsp_valid;
    wire  [255:0] disp_rsp_data;
    wire  [7:0]   disp_rsp_tag;
    wire          disp_rsp_last;
    wire          disp_rsp_final;
    wire  [13:0]  disp_rsp_head;
    wire  [2:0]   disp_rsp_status;
    logic         disp_rsp_credit;

    hoiho_ctw dut (.*);

    always #0.4685 core_clk = ~core_clk;
    always #0.625  dec_clk  = ~dec_clk;

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------
    // Every output but the two data buses. Addresses and strobes are held
    // to the same rule, because the block registers them from reset.
    int unknown_cycles [string];

    function automatic void check(string name, logic [31:0] value);
        if ($isunknown(value)) begin
            if (!unknown_cycles.exists(name)) begin
                unknown_cycles[name] = 0;
                $display("[%0t] %s unknown: %b", $time, name, value);
            end
            unknown_cycles[name]++;
        end
    endfunction

    task automatic check_outputs();
        check("scan_out", scan_out);
        check("vdec_ready", vdec_ready);
        check("axi_awvalid", axi_awvalid);
        check("axi_awid", axi_awid);
        check("axi_awaddr", axi_awaddr);
        check("axi_awlen", axi_awlen);
        check("axi_wvalid", axi_wvalid);
        check("axi_wstrb", axi_wstrb);
        check("axi_wlast", axi_wlast);
        check("axi_bready", axi_bready);
        check("axi_arvalid", axi_arvalid);
        check("axi_arid", axi_arid);
        check("axi_araddr", axi_araddr);
        check("axi_arlen", axi_arlen);
        check("axi_rready", axi_rready);
        check("disp_req_ready", disp_req_ready);
        check("disp_rsp_valid", disp_rsp_valid);
        check("disp_rsp_tag", disp_rsp_tag);
        check("disp_rsp_last", disp_rsp_last);
        check("disp_rsp_final", disp_rsp_final);
        check("disp_rsp_head", disp_rsp_head);
        check("disp_rsp_status", disp_rsp_status);
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    // Every handshake input is idle and every payload input is unknown, so
    // an output that depends on payload without its valid shows up too.
    initial begin
        core_rst_n       = 1'b0;
        dec_rst_n        = 1'b0;
        test_mode        = 1'b0;
        scan_en          = 1'b0;
        scan_in          = 'x;
        vdec_valid       = 1'b0;
        vdec_config      = 'x;
        vdec_data        = 'x;
        axi_awready      = 1'b0;
        axi_wready       = 1'b0;
        axi_bvalid       = 1'b0;
        axi_bid          = 'x;
        axi_bresp        = 'x;
        axi_arready      = 1'b0;
        axi_rvalid       = 1'b0;
        axi_rid          = 'x;
        axi_rdata        = 'x;
        axi_rresp        = 'x;
        axi_rlast        = 'x;
        disp_req_valid   = 1'b0;
        disp_req_tile    = 'x;
        disp_req_segment = 'x;
        disp_req_tag     = 'x;
        disp_rsp_credit  = 1'b0;

        // Both resets held for the minimum length of either clock, then checked
        repeat (RESET_CYCLES) @(posedge dec_clk);
        for (int cycle = 0; cycle < 8; cycle++) begin
            @(negedge core_clk);
            check_outputs();
        end

        @(negedge dec_clk);
        core_rst_n = 1'b1;
        dec_rst_n  = 1'b1;
        for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
            @(negedge core_clk);
            check_outputs();
        end

        foreach (unknown_cycles[name])
            $display("%s unknown in %0d checked cycles", name, unknown_cycles[name]);
        if (unknown_cycles.size() != 0)
            $error("XCHECK FAIL: %0d control outputs unknown after reset", unknown_cycles.size());
        else
            $display("XCHECK PASS: %0d control outputs known over %0d core_clk cycles after reset",
                     CONTROL_OUTPUTS, CHECK_CYCLES + 8);
        $finish;
    end

endmodule
