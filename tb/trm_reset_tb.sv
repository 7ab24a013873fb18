// ============================================================================
// trm_reset_tb.sv
// Unknown control outputs after reset, top and partition
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Top level
// ============================================================================
module trm_reset_tb;

    localparam real CORE_PERIOD_NS = 9.708;
    localparam real DISP_PERIOD_NS = 15.384;
    localparam int  RESET_CYCLES   = 3;
    localparam int  SETTLE_CYCLES  = 8;
    localparam int  CHECK_CYCLES   = 6000;

    logic        clk_core   = 1'b0;
    logic        clk_disp   = 1'b0;
    logic        rst_core_n = 1'b1;
    logic        rst_disp_n = 1'b1;

    logic        stamp_ready;
    logic        pix_valid;
    logic [31:0] pix_data;
    logic        pix_sof;
    logic        pix_frame_ready;
    logic [9:0]  scan_out;
    logic        bist_ready;
    logic [15:0] bist_fail;

    initial forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
    initial forever #(DISP_PERIOD_NS / 2.0) clk_disp = ~clk_disp;

    trm_top dut (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .stamp_valid     (1'b0),
        .stamp_ready     (stamp_ready),
        .stamp_data      (32'h0),
        .clk_disp        (clk_disp),
        .rst_disp_n      (rst_disp_n),
        .pix_valid       (pix_valid),
        .pix_ready       (1'b1),
        .pix_data        (pix_data),
        .pix_sof         (pix_sof),
        .pix_frame       (1'b0),
        .pix_frame_ready (pix_frame_ready),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (10'h0),
        .scan_out        (scan_out),
        .bist_en         (1'b0),
        .bist_ready      (bist_ready),
        .bist_men        (1'b0),
        .bist_wen        (1'b0),
        .bist_ren        (1'b0),
        .bist_addr       (10'h0),
        .bist_data       (8'h0),
        .bist_fail       (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------
    int unsigned unknown_outputs = 0;
    string       reported[$];

    function automatic void unknown(input string port, input string value, input int cycle,
                                    input string clock);
        foreach (reported[i])
            if (reported[i] == port) return;
        reported.push_back(port);
        unknown_outputs++;
        $display("RESET X: %s is %s at %s cycle %0d after release", port, value, clock, cycle);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // Both resets fall together and each is held for the specification's
    // minimum of three cycles of its own clock, then released at a falling
    // edge of that clock.
    event released;

    initial begin
        #1.0;
        rst_core_n = 1'b0;
        rst_disp_n = 1'b0;
        fork
            begin
                repeat (RESET_CYCLES) @(posedge clk_core);
                @(negedge clk_core) rst_core_n = 1'b1;
            end
            begin
                repeat (RESET_CYCLES) @(posedge clk_disp);
                @(negedge clk_disp) rst_disp_n = 1'b1;
            end
        join
        -> released;
    end

    // ------------------------------------------------------------------------
    // Checks in each domain
    // ------------------------------------------------------------------------
    int core_ready_cycle  = -1;
    int frame_ready_cycle = -1;
    bit core_done = 1'b0;
    bit disp_done = 1'b0;

    initial begin
        @released;
        repeat (SETTLE_CYCLES) @(negedge clk_core);
        for (int cycle = SETTLE_CYCLES; cycle < SETTLE_CYCLES + CHECK_CYCLES; cycle++) begin
            @(negedge clk_core);
            if ($isunknown(stamp_ready)) unknown("stamp_ready", $sformatf("%b", stamp_ready), cycle, "core");
            if ($isunknown(bist_ready))  unknown("bist_ready", $sformatf("%b", bist_ready), cycle, "core");
            if ($isunknown(bist_fail))   unknown("bist_fail", $sformatf("%b", bist_fail), cycle, "core");
            if (stamp_ready === 1'b1 && core_ready_cycle < 0) core_ready_cycle = cycle;
        end
        core_done = 1'b1;
    end

    initial begin
        @released;
        repeat (SETTLE_CYCLES) @(negedge clk_disp);
        for (int cycle = SETTLE_CYCLES;
             cycle < SETTLE_CYCLES + int'(CHECK_CYCLES * CORE_PERIOD_NS / DISP_PERIOD_NS); cycle++) begin
            @(negedge clk_disp);
            if ($isunknown(pix_valid))       unknown("pix_valid", $sformatf("%b", pix_valid), cycle, "display");
            if ($isunknown(pix_sof))         unknown("pix_sof", $sformatf("%b", pix_sof), cycle, "display");
            if ($isunknown(pix_frame_ready)) unknown("pix_frame_ready", $sformatf("%b", pix_frame_ready), cycle, "display");
            if (pix_frame_ready === 1'b1 && frame_ready_cycle < 0) frame_ready_cycle = cycle;
        end
        disp_done = 1'b1;
    end

    // scan_out has no defined value outside shift, so it is only reported.
    initial begin
        wait (core_done && disp_done);
        $display("scan_out is %b at the end of the check, not judged", scan_out);
        $display("stamp_ready first high at core cycle %0d, pix_frame_ready at display cycle %0d",
                 core_ready_cycle, frame_ready_cycle);
        if (unknown_outputs != 0)
            $error("RESET X FAIL: trm_top, %0d control outputs unknown", unknown_outputs);
        else
            $display("RESET X PASS: trm_top, control outputs known from cycle %0d to %0d of each clock",
                     SETTLE_CYCLES, SETTLE_CYCLES + CHECK_CYCLES - 1);
        $finish;
    end

endmodule

// ============================================================================
// Partition
// ============================================================================
module trm_part_reset_tb;

    localparam real CORE_PERIOD_NS = 9.708;
    localparam int  RESET_CYCLES   = 3;
    localparam int  SETTLE_CYCLES  = 8;
    localparam int  CHECK_CYCLES   = 2000;

    logic       clk_core   = 1'b0;
    logic       rst_core_n = 1'b1;

    logic [1:0] scan_out;
    logic       fwd_stamp_valid;
    logic       fwd_maint_valid;
    logic       fwd_read_valid;
    logic       credit_stamp;
    logic       credit_maint;
    logic       credit_read;
    logic       rsp_valid;
    logic       rsp_fwd_valid;
    logic [3:0] bist_fail;

    initial forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

    // wake is held high, so the partition's clock runs through the whole check.
    trm_part dut (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (2'b0),
        .scan_out         (scan_out),
        .wake             (1'b1),
        .req_stamp_valid  (1'b0),
        .req_stamp_data   (32'h0),
        .req_maint_valid  (1'b0),
        .req_maint_data   (37'h0),
        .req_read_valid   (1'b0),
        .req_read_data    (26'h0),
        .thru_stamp_valid (1'b0),
        .thru_stamp_data  (32'h0),
        .thru_maint_valid (1'b0),
        .thru_maint_data  (37'h0),
        .thru_read_valid  (1'b0),
        .thru_read_data   (26'h0),
        .fwd_stamp_valid  (fwd_stamp_valid),
        .fwd_stamp_data   (),
        .fwd_maint_valid  (fwd_maint_valid),
        .fwd_maint_data   (),
        .fwd_read_valid   (fwd_read_valid),
        .fwd_read_data    (),
        .credit_stamp     (credit_stamp),
        .credit_maint     (credit_maint),
        .credit_read      (credit_read),
        .rsp_thru_valid   (1'b0),
        .rsp_thru_data    (128'h0),
        .rsp_valid        (rsp_valid),
        .rsp_data         (),
        .rsp_fwd_valid    (rsp_fwd_valid),
        .rsp_fwd_data     (),
        .bist_en          (1'b0),
        .bist_men         (1'b0),
        .bist_wen         (1'b0),
        .bist_ren         (1'b0),
        .bist_addr        (10'h0),
        .bist_data        (8'h0),
        .bist_fail        (bist_fail)
    );

    int unsigned unknown_outputs = 0;
    string       reported[$];

    function automatic void unknown(input string port, input string value, input int cycle);
        foreach (reported[i])
            if (reported[i] == port) return;
        reported.push_back(port);
        unknown_outputs++;
        $display("RESET X: %s is %s at core cycle %0d after release", port, value, cycle);
    endfunction

    initial begin
        #1.0;
        rst_core_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core) rst_core_n = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge clk_core);

        for (int cycle = SETTLE_CYCLES; cycle < SETTLE_CYCLES + CHECK_CYCLES; cycle++) begin
            @(negedge clk_core);
            if ($isunknown(credit_stamp))    unknown("credit_stamp", $sformatf("%b", credit_stamp), cycle);
            if ($isunknown(credit_maint))    unknown("credit_maint", $sformatf("%b", credit_maint), cycle);
            if ($isunknown(credit_read))     unknown("credit_read", $sformatf("%b", credit_read), cycle);
            if ($isunknown(rsp_valid))       unknown("rsp_valid", $sformatf("%b", rsp_valid), cycle);
            if ($isunknown(rsp_fwd_valid))   unknown("rsp_fwd_valid", $sformatf("%b", rsp_fwd_valid), cycle);
            if ($isunknown(fwd_stamp_valid)) unknown("fwd_stamp_valid", $sformatf("%b", fwd_stamp_valid), cycle);
            if ($isunknown(fwd_maint_valid)) unknown("fwd_maint_valid", $sformatf("%b", fwd_maint_valid), cycle);
            if ($isunknown(fwd_read_valid))  unknown("fwd_read_valid", $sformatf("%b", fwd_read_valid), cycle);
            if ($isunknown(bist_fail))       unknown("bist_fail", $sformatf("%b", bist_fail), cycle);
        end

        $display("scan_out is %b at the end of the check, not judged", scan_out);
        if (unknown_outputs != 0)
            $error("RESET X FAIL: trm_part, %0d control outputs unknown", unknown_outputs);
        else
            $display("RESET X PASS: trm_part, control outputs known from cycle %0d to %0d",
                     SETTLE_CYCLES, SETTLE_CYCLES + CHECK_CYCLES - 1);
        $finish;
    end

endmodule
